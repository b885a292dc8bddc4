set root [file normalize [file dirname [info script]]/..]
set netlist $root/build/flow/results/ihp-sg13g2/upa/base/1_2_yosys.v
if {[info exists ::env(STAGE_NETLIST)] && $::env(STAGE_NETLIST) ne ""} {
  set netlist $::env(STAGE_NETLIST)
}

# slow corner, ideal clocks, no wire parasitics
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_slow_1p08V_125C.lib] {
  if {[regexp {_(512x64|256x64|64x64|256x32|512x32)_} [file tail $lib]]} {
    read_liberty $lib
  }
}
read_verilog $netlist
link_design upa
set ::env(SIGNOFF_MODE) func
read_sdc $root/constraints/upa.sdc

set units {}
for {set index 1} {$index <= 11} {incr index} {
  lappend units u_stage$index
  if {$index in {3 6 9}} {
    lappend units u_twiddle$index
  }
}

proc worst_of {pins} {
  set worst {}
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}

set data_pins {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend data_pins $pin
  }
}

puts "worst setup slack per transform unit, func mode, slow corner 1.08 V 125 C, ideal clocks, no parasitics"
puts "netlist $netlist"
puts [format "%-11s %5s %9s %9s  %-58s %9s  %s" unit bound "boundary" "arrival" "boundary endpoint" "unit" "unit endpoint"]
set failures 0
set boundary_slacks {}
# Boundary registers are those of a unit that start a path out of it: the fan-in of the
# unit's output pins, kept to the registers inside the unit.
foreach unit $units {
  set prefix u_fft/$unit/
  set outputs [get_pins -quiet u_fft/$unit/* -filter "direction == output"]
  set boundary {}
  if {![llength $outputs]} {
    puts [format "%-11s MISS no such unit" $unit]
    incr failures
    continue
  }
  foreach cell [get_fanin -to $outputs -flat -startpoints_only -only_cells] {
    if {[string first $prefix [get_full_name $cell]] == 0} {
      lappend boundary [get_full_name $cell]
    }
  }
  set boundary_pins {}
  set unit_pins {}
  foreach pin $data_pins {
    set name [get_full_name $pin]
    if {[string first $prefix $name] != 0} {
      continue
    }
    lappend unit_pins $pin
    if {[file dirname $name] in $boundary} {
      lappend boundary_pins $pin
    }
  }
  set bound [worst_of $boundary_pins]
  set all [worst_of $unit_pins]
  if {$bound eq "" || $all eq ""} {
    puts [format "%-11s MISS no timed boundary register" $unit]
    incr failures
    continue
  }
  lassign $bound slack name
  lappend boundary_slacks $slack
  set path [find_timing_paths -to [get_pins $name] -path_delay max]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts [format "%-11s %5d %9.3f %9.3f  %-58s %9.3f  %s" $unit [llength $boundary_pins] $slack $arrival \
    [string range $name [string length $prefix] end] [lindex $all 0] [string range [lindex $all 1] [string length $prefix] end]]
}
if {[llength $boundary_slacks]} {
  set spread [expr {[tcl::mathfunc::max {*}$boundary_slacks] - [tcl::mathfunc::min {*}$boundary_slacks]}]
  puts [format "boundary slack from %.3f to %.3f ns, spread %.3f ns" \
    [tcl::mathfunc::min {*}$boundary_slacks] [tcl::mathfunc::max {*}$boundary_slacks] $spread]
}
if {$failures} {
  puts "stage-slack: FAIL, $failures of [llength $units] units missing or without a timed boundary register"
  exit 1
}
puts "stage-slack: [llength $units] units measured"
