set limit 1.0
if {[info exists ::env(BALANCE_LIMIT_NS)] && $::env(BALANCE_LIMIT_NS) ne ""} {
  set limit $::env(BALANCE_LIMIT_NS)
}
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# slow corner, macros by their own views
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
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
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF [file tail $::env(CHECK_SPEF)]"
} else {
  source $root/flow/clock_rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# the D pins of each transform stage's registers and of each twiddle multiplier's, by the
# hierarchical names the flat netlist keeps
set stages {}
for {set index 1} {$index <= 11} {incr index} {
  lappend stages u_stage$index
}
foreach index {3 6 9} {
  lappend stages u_twiddle$index
}
set worst {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set name [get_full_name $pin]
  if {![regexp {^u_fft/(u_stage\d+|u_twiddle\d+)/} $name -> stage] || $stage ni $stages} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20} {
    continue
  }
  if {![dict exists $worst $stage] || $slack < [lindex [dict get $worst $stage] 0]} {
    dict set worst $stage [list $slack $name]
  }
  dict incr count $stage
}

puts "worst setup slack at each stage boundary, func mode, slow corner 1.08 V 125 C, parasitics $parasitics"
puts [format "%-12s %9s %10s  %s" stage endpoints "slack (ns)" "worst endpoint"]
set failures 0
set slacks {}
foreach stage $stages {
  if {![dict exists $worst $stage]} {
    puts [format "%-12s %9d %10s  MISS no timed endpoint" $stage 0 -]
    incr failures
    continue
  }
  lassign [dict get $worst $stage] slack name
  lappend slacks $slack
  puts [format "%-12s %9d %10.3f  %s" $stage [dict get $count $stage] $slack $name]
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
