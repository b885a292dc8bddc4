set mode $::env(UPA_CI_MODE)
set failures {}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints as committed, read in this mode
if {$mode ne "flow"} {
  set ::env(SIGNOFF_MODE) $mode
}
utl::redirectStringBegin
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
set text [utl::redirectStringEnd]
if {$read_error} {
  lappend failures "sdc: $message"
}
foreach line [split $text \n] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} {
    lappend failures "sdc: $line"
  }
}

# every endpoint constrained; scan inputs that no chain reaches yet are only counted
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [utl::redirectStringEnd]
set unstitched 0
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    continue
  }
  set pin [sta::find_pin $line]
  if {$pin ne "NULL" && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
    incr unstitched
  } else {
    lappend failures "timing: $line"
  }
}
puts "ci-place: $unstitched scan inputs wait for their chains"
report_tns
report_wns

# macros: placed and fixed, inside the core, on the grid, apart by their halos, upright or mirrored
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name: outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name: off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name: orientation [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] + 2 * $halo_x * $dbu &&
        [$other_box xMin] < [$box xMax] + 2 * $halo_x * $dbu &&
        [$box yMin] < [$other_box yMax] + 2 * $halo_y * $dbu &&
        [$other_box yMin] < [$box yMax] + 2 * $halo_y * $dbu} {
      lappend failures "macro $name: within two halos of $other"
    }
  }
  lappend boxes $name $box
}
puts "ci-place: [expr {[llength $boxes] / 2}] macros checked"

# supplies: every supply pin on VDD or VSS, and both grids joined
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      incr loose
      if {$loose <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net: $message"
  }
}
puts "ci-place: $loose supply pins unconnected"

# clock gates instantiated in the RTL are all still there
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set synthesized [regexp -all {\msg13g2_slgcp_1\s} [read $netlist]]
close $netlist
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr placed
  }
}
puts "ci-place: $placed of $synthesized clock gates"
if {$placed != $synthesized} {
  lappend failures "clock gates: $placed placed, $synthesized synthesized"
}

foreach failure $failures {
  puts "ci-place: FAIL $failure"
}
if {[llength $failures]} {
  puts "ci-place: $mode failed"
  exit 1
}
puts "ci-place: pass ($mode)"
