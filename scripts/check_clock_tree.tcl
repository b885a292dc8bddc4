set insertion_limit 2.7
set skew_limit 0.6
if {[info exists ::env(INSERTION_LIMIT_NS)] && $::env(INSERTION_LIMIT_NS) ne ""} {
  set insertion_limit $::env(INSERTION_LIMIT_NS)
}
if {[info exists ::env(SKEW_LIMIT_NS)] && $::env(SKEW_LIMIT_NS) ne ""} {
  set skew_limit $::env(SKEW_LIMIT_NS)
}
set root [file normalize [file dirname [info script]]/..]

# slow corner, macros by their own views
source $root/scripts/slow_stdcell.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $macros} {
    lappend macros $master
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  }
}

# functional mode, with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root/constraints/upa.sdc
set_propagated_clock [all_clocks]
source $root/flow/layer_rc.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF [file tail $::env(CHECK_SPEF)]"
} else {
  source $root/flow/clock_rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# pins on clk, from the port through buffers and inverters, and on through every clock gate
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [sta::sta_to_db_pin $pin] $pin
}
set sinks {}
set seen {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    set out [$inst getFirstOutput]
    if {[[$inst getMaster] isBlock]} {
      dict set sinks $term sram
    } elseif {[dict exists $registers $term]} {
      dict set sinks $term flop
    } elseif {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
      dict set sinks $term gate
    }
    if {![dict exists $registers $term] && $out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend nets [$out getNet]
    }
  }
}

# every register, SRAM clock pins included, hangs on clk or hclk
set missing {}
dict for {term pin} $registers {
  if {![dict exists $sinks $term] && "hclk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend missing [get_full_name $pin]
  }
}

# arrivals of the rising edge, late and early derates applied
set arrivals {}
set count {flop 0 gate 0 sram 0}
dict for {term kind} $sinks {
  set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend missing [get_full_name $pin]
    continue
  }
  lappend arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [get_full_name $pin] $kind]
  dict incr count $kind
}
if {![llength $arrivals]} {
  puts "check-clock: no sink of clk is clocked"
  exit 1
}
# The limits hold over the sinks, registers and SRAM clock pins. A clock gate's pin is a node
# of the tree in front of its own registers, so it is reported but not counted.
set counted {}
foreach arrival $arrivals {
  if {[lindex $arrival 3] ne "gate"} {
    lappend counted $arrival
  }
}
set sum 0.0
foreach arrival $counted {
  set sum [expr {$sum + [lindex $arrival 0]}]
}
set mean [expr {$sum / [llength $counted]}]
set last [lindex [lsort -real -index 0 $counted] end]
set first [lindex [lsort -real -index 1 $counted] 0]
set latest [lindex $last 0]
set earliest [lindex $first 1]
set skew [expr {$latest - $earliest}]

puts "clock clk, func mode, slow corner 1.08 V 125 C, derates early 0.95 late 1.05, parasitics $parasitics"
puts [format "sinks: %d registers and %d SRAM clock pins; %d clock gates on the way" \
  [dict get $count flop] [dict get $count sram] [dict get $count gate]]
puts [format "mean arrival   %6.3f ns (late)" $mean]
puts [format "earliest       %6.3f ns (early)  %s" $earliest [lindex $first 2]]
puts [format "latest         %6.3f ns (late)   %s" $latest [lindex $last 2]]
foreach kind {flop gate sram} label {registers "clock gates" "SRAM pins"} {
  set late {}
  set early {}
  foreach arrival $arrivals {
    if {[lindex $arrival 3] eq $kind} {
      lappend late [lindex $arrival 0]
      lappend early [lindex $arrival 1]
    }
  }
  if {[llength $late]} {
    puts [format "  %-12s early from %6.3f, late to %6.3f ns" $label \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
}

# hclk beside, with no limit
set fabric {}
foreach pin [all_registers -clock_pins] {
  if {"hclk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend fabric [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
if {[llength $fabric]} {
  set late [lmap arrival $fabric {lindex $arrival 0}]
  set early [lmap arrival $fabric {lindex $arrival 1}]
  puts [format "clock hclk: %d registers, latest %.3f ns, skew %.3f ns" [llength $fabric] \
    [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
}

set failures 0
foreach name $missing {
  puts "MISS not clocked by clk: $name"
  incr failures
}
foreach {label value limit} [list "insertion delay" $latest $insertion_limit skew $skew $skew_limit] {
  set good [expr {$value <= $limit}]
  puts [format "%s %s %.3f ns, limit %.3f ns" [expr {$good ? "ok  " : "MISS"}] $label $value $limit]
  if {!$good} {
    incr failures
  }
}
if {$failures} {
  puts "check-clock: FAIL"
  exit 1
}
puts "check-clock: pass"
