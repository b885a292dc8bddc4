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
source $root/flow/layer_rc.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF [file tail $::env(CHECK_SPEF)]"
} else {
  source $root/flow/clock_rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The boundary of a transform unit is the set of its registers whose output cones end in
# another unit, so the slack at their D pins is the unit's own logic up to the hand-over.
# Registers that only feed their own unit, such as the SRAM read captures of the delay lines
# (a read takes 6.4 ns at this corner), are reported beside it and not compared.
set units {}
for {set index 1} {$index <= 11} {incr index} {
  lappend units u_stage$index
}
foreach index {3 6 9} {
  lappend units u_twiddle$index
}

proc unit_of {name} {
  if {[regexp {^u_fft/(u_stage\d+|u_twiddle\d+)/} $name -> unit]} {
    return $unit
  }
  return ""
}

# units whose registers, clock gates, SRAMs or ports a net reaches through logic, remembered
# per net since the cones overlap
set sequential {}
foreach register [all_registers -cells] {
  dict set sequential [[sta::sta_to_db_inst $register] getName] 1
}
set reach {}
proc units_reached {net} {
  global reach sequential
  set id [$net getId]
  if {[dict exists $reach $id]} {
    return [dict get $reach $id]
  }
  dict set reach $id {}
  set found {}
  if {[llength [$net getBTerms]]} {
    lappend found port
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    # a scan input is the chain's order, not the data flow
    if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] in {SCD SCE}} {
      continue
    }
    if {[dict exists $sequential $name] || [$master isBlock] || [string match *lgcp* [$master getName]]} {
      lappend found [unit_of $name]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[units_reached [$output getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set reach $id $found
  return $found
}

set boundary {}
set inside {}
foreach register [all_registers -cells] {
  set unit [unit_of [get_full_name $register]]
  if {$unit ni $units} {
    continue
  }
  set data [get_pins -quiet -of_objects $register -filter "lib_pin_name == D"]
  if {![llength $data]} {
    continue
  }
  set slack [get_property $data slack_max]
  if {$slack eq "" || $slack > 1e20} {
    continue
  }
  set crossing 0
  set inst [sta::sta_to_db_inst $register]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      foreach other [units_reached [$term getNet]] {
        if {$other ne $unit} {
          set crossing 1
        }
      }
    }
  }
  set kind [expr {$crossing ? "boundary" : "inside"}]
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
