set limit 1.0
if {[info exists ::env(BALANCE_LIMIT_NS)] && $::env(BALANCE_LIMIT_NS) ne ""} {
  set limit $::env(BALANCE_LIMIT_NS)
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

source $root/scripts/stage_boundary.tcl
set units $::stage_units
set boundary {}
set inside {}
foreach entry [stage_registers] {
  lassign $entry register unit kind
  set data [get_pins -of_objects $register -filter "lib_pin_name == D"]
  set slack [get_property $data slack_max]
  if {$slack eq "" || $slack > 1e20} {
    continue
  }
  set entry [list $slack [get_full_name $data]]
  if {![dict exists [set $kind] $unit] || $slack < [lindex [dict get [set $kind] $unit] 0]} {
    dict set $kind $unit $entry
  }
  dict incr count_$kind $unit
}

puts "worst setup slack at each transform unit's boundary, func mode, slow corner 1.08 V 125 C,"
puts "parasitics $parasitics; registers inside a unit are shown for reference"
puts [format "%-11s %8s %9s  %-60s %8s %9s" unit boundary "slack/ns" "worst boundary endpoint" inside "slack/ns"]
set failures 0
set slacks {}
foreach unit $units {
  set inner [expr {[dict exists $inside $unit] ? [format "%8d %9.3f" [dict get $count_inside $unit] \
    [lindex [dict get $inside $unit] 0]] : [format "%8d %9s" 0 -]}]
  if {![dict exists $boundary $unit]} {
    puts [format "%-11s %8d %9s  %-60s %s" $unit 0 - "MISS no timed boundary register" $inner]
    incr failures
    continue
  }
  lassign [dict get $boundary $unit] slack name
  lappend slacks $slack
  puts [format "%-11s %8d %9.3f  %-60s %s" $unit [dict get $count_boundary $unit] $slack $name $inner]
}
if {[llength $slacks]} {
  set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
  set good [expr {$spread <= $limit}]
  puts [format "%s spread %.3f ns, limit %.3f ns" [expr {$good ? "ok  " : "MISS"}] $spread $limit]
  if {!$good} {
    incr failures
  }
}
if {$failures} {
  puts "check-balance: FAIL"
  exit 1
}
puts "check-balance: pass"
