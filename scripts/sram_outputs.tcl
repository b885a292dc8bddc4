set root [file normalize [file dirname [info script]]/..]
set netlist $root/build/flow/results/ihp-sg13g2/upa/base/1_2_yosys.v
if {[info exists ::env(SRAM_NETLIST)] && $::env(SRAM_NETLIST) ne ""} {
  set netlist $::env(SRAM_NETLIST)
}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_slow_1p08V_125C.lib] {
  if {[regexp {_(512x64|256x64|64x64|256x32|512x32)_} [file tail $lib]]} {
    read_liberty $lib
  }
}
read_verilog $netlist
link_design upa

# Follow each data output through buffers only. A cell that is neither a buffer nor a
# register is logic; the output is listed with the kinds of cell it meets and the registers
# behind them.
proc loads {pin} {
  set found {}
  foreach load [get_fanout -from $pin -flat -levels 1] {
    if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
      lappend found $load
    }
  }
  return $found
}

foreach cell [all_registers -cells] {
  set ::register([get_full_name $cell]) 1
}

proc follow {pin} {
  set registers {}
  set logic {}
  set behind {}
  set pending [list $pin]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach load [loads $current] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[info exists ::register([get_full_name $cell])]} {
        lappend registers [get_full_name $cell]
      } elseif {[regexp {^sg13g2_buf_} $master]} {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend logic $master
        foreach end [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -flat -endpoints_only -only_cells] {
          lappend behind [get_full_name $end]
        }
      }
    }
  }
  return [list $registers $logic $behind]
}

proc ranges {bits} {
  set spans {}
  set first [lindex $bits 0]
  set last $first
  foreach bit [concat [lrange $bits 1 end] {{}}] {
    if {$bit ne "" && $bit == $last + 1} {
      set last $bit
      continue
    }
    lappend spans [expr {$first == $last ? $first : "$last:$first"}]
    set first $bit
    set last $bit
  }
  return [join [lreverse $spans] ,]
}

set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {![llength $macros]} {
  puts "sram-outputs: FAIL, no SRAM macro in $netlist"
  exit 1
}
puts "SRAM data outputs that meet logic before a register, netlist $netlist"
set listed 0
set checked 0
foreach macro $macros {
  set groups {}
  set direct 0
  set unread 0
  set captures {}
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    if {![regexp {^([AB]_DOUT)\[(\d+)\]$} [get_property $pin lib_pin_name] -> port bit]} {
      continue
    }
    incr checked
    lassign [follow $pin] registers logic behind
    if {![llength $registers] && ![llength $logic]} {
      incr unread
      continue
    }
    if {![llength $logic]} {
      incr direct
      foreach name $registers {
        lappend captures [regsub {(\[\d+\])?\$.*$} $name {}]
      }
      continue
    }
    incr listed
    set ends [lsort -unique [lmap name $behind {regsub {(\[\d+\])?\$.*$} $name {}}]]
    set direct_ends [lsort -unique [lmap name $registers {regsub {(\[\d+\])?\$.*$} $name {}}]]
    dict lappend groups [list $port [lsort -unique $logic] $ends $direct_ends] $bit
  }
  puts [format "%s (%s): %d outputs reach registers through buffers only, %d meet logic, %d unread" \
    [get_full_name $macro] [get_property $macro ref_name] $direct [llength [concat {*}[dict values $groups]]] $unread]
  if {[llength $captures]} {
    puts "  captured by [join [lsort -unique $captures] { }]"
  }
  dict for {key bits} $groups {
    lassign $key port kinds ends direct_ends
    set bits [lsort -integer $bits]
    puts [format "  %s\[%s\]: %s before %s" $port [ranges $bits] [join $kinds " "] [join $ends " "]]
    if {[llength $direct_ends]} {
      puts [format "  %s\[%s\]: buffers only before %s" $port [ranges $bits] [join $direct_ends " "]]
    }
  }
}
puts "sram-outputs: $checked data outputs of [llength $macros] macros checked, $listed meet logic before a register"
