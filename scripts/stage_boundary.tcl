# The boundary of a transform unit is the set of its registers whose output cones end in
# another unit, so the slack at their D pins is the unit's own logic up to the hand-over.
# Registers that only feed their own unit, such as the SRAM read captures of the delay lines
# (a read takes 6.4 ns at the slow corner), are inside it.
set ::stage_units {}
for {set index 1} {$index <= 11} {incr index} {
  lappend ::stage_units u_stage$index
}
foreach index {3 6 9} {
  lappend ::stage_units u_twiddle$index
}

proc stage_unit_of {name} {
  if {[regexp {^u_fft/(u_stage\d+|u_twiddle\d+)/} $name -> unit]} {
    return $unit
  }
  return ""
}

# units whose registers, clock gates, SRAMs or ports a net reaches through logic, remembered
# per net since the cones overlap
proc stage_units_reached {net} {
  set id [$net getId]
  if {[dict exists $::stage_reach $id]} {
    return [dict get $::stage_reach $id]
  }
  dict set ::stage_reach $id {}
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
    if {[dict exists $::stage_sequential $name] || [$master isBlock] || [string match *lgcp* [$master getName]]} {
      lappend found [stage_unit_of $name]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[stage_units_reached [$output getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::stage_reach $id $found
  return $found
}

# every register of a transform unit that has a D pin, as a list of
# {register unit boundary-or-inside}
proc stage_registers {} {
  set ::stage_sequential {}
  set ::stage_reach {}
  set registers [all_registers -cells]
  foreach register $registers {
    dict set ::stage_sequential [[sta::sta_to_db_inst $register] getName] 1
  }
  set result {}
  foreach register $registers {
    set unit [stage_unit_of [get_full_name $register]]
    if {$unit ni $::stage_units} {
      continue
    }
    if {![llength [get_pins -quiet -of_objects $register -filter "lib_pin_name == D"]]} {
      continue
    }
    set kind inside
    foreach term [[sta::sta_to_db_inst $register] getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        foreach other [stage_units_reached [$term getNet]] {
          if {$other ne $unit} {
            set kind boundary
          }
        }
      }
    }
    lappend result [list $register $unit $kind]
  }
  return $result
}

# worst boundary slack of each unit and their spread, on the parasitics at hand
proc stage_balance_summary {label} {
  set worst {}
  foreach entry [stage_registers] {
    lassign $entry register unit kind
    if {$kind ne "boundary"} {
      continue
    }
    set slack [get_property [get_pins -of_objects $register -filter "lib_pin_name == D"] slack_max]
    if {$slack eq "" || $slack > 1e20} {
      continue
    }
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
    }
  }
  set line {}
  foreach unit $::stage_units {
    lappend line [format "%s %.3f" [string map {u_stage s u_twiddle t} $unit] \
      [expr {[dict exists $worst $unit] ? [dict get $worst $unit] : "nan"}]]
  }
  set slacks [dict values $worst]
  puts [format "stage balance %s: spread %.3f ns (%s)" $label \
    [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}] [join $line ", "]]
}
