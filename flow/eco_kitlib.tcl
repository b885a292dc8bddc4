# One round of the ECO for the kit's standard-cell Liberty on the released database: timing
# with the kit's revision on the extraction of eco_extract.tcl, setup repair by sizing and
# buffering, hold repair, then only the new cells placed and their nets rerouted. Every cell
# of the start database keeps its place, and a cell that would have to move to take a larger
# size keeps its old one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set round $::env(UPA_ECO_ROUND)
set setup_margin $::env(UPA_KITLIB_SETUP_MARGIN)
set hold_margin $::env(UPA_KITLIB_HOLD_MARGIN)
set spread_target $::env(UPA_KITLIB_SPREAD)

# the standard cells must be the kit's revision
foreach corner {SLOW FAST} {
  set stdcell [lsearch -inline -glob $::env(${corner}_LIB_FILES) */sg13g2_stdcell_*]
  set stream [open $stdcell]
  set header [read $stream 4000]
  close $stream
  if {![regexp {revision : "\$Revision: ([^ $]+) \$"} $header -> revision]
      || $revision ne $::env(UPA_KITLIB_REVISION)} {
    puts "eco_kitlib: $stdcell is not revision $::env(UPA_KITLIB_REVISION)"
    exit 1
  }
  puts "eco_kitlib: [string tolower $corner] corner timed with $stdcell, revision $revision"
}

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(UPA_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
global_route -start_incremental

# Placement estimates first, so that nets the repair makes have parasitics, then the
# extraction of this round's database at both corners over them.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(UPA_ECO_SPEF)_$corner.spef
}

proc upa_report {tag} {
  puts "eco_kitlib $tag: setup and hold, worst over both corners"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# where a cell stands, what it is and which net each of its pins takes
proc upa_cell_state {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $pins]
}

set before {}
set start_status {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [upa_cell_state $inst]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
# signal nets of the start database without wires, so that the count of nets routed again
# leaves them out
proc upa_bare_nets {block} {
  set bare {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      dict set bare [$net getName] 1
    }
  }
  return $bare
}
set start_bare [upa_bare_nets $block]

# worst setup slack at each transform unit's boundary, as make check-balance reads it
source [file join [file dirname [info script]] .. scripts stage_boundary.tcl]
set boundary_clock_pins {}
set boundary_data_pins {}
foreach entry [stage_registers] {
  lassign $entry register unit kind
  if {$kind eq "boundary"} {
    lappend boundary_clock_pins [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
    dict lappend boundary_data_pins $unit [get_pins -of_objects $register -filter "lib_pin_name == D"]
  }
}
proc upa_boundary_slacks {data_pins} {
  set slacks {}
  dict for {unit pins} $data_pins {
    set worst 1e30
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    dict set slacks $unit $worst
  }
  return $slacks
}
proc upa_report_balance {tag data_pins} {
  set slacks [upa_boundary_slacks $data_pins]
  set values [dict values $slacks]
  set highest [tcl::mathfunc::max {*}$values]
  set lowest [tcl::mathfunc::min {*}$values]
  puts [format "eco_kitlib %s: stage boundaries %.3f to %.3f ns, spread %.3f ns" $tag $lowest $highest \
    [expr {$highest - $lowest}]]
  dict for {unit slack} $slacks {
    puts [format "  %-11s %.3f" $unit $slack]
  }
  return $slacks
}

upa_report "round $round, before repair"

# A net can end over the slew or capacitance limit on its extracted wires after the base ECO's
# last round, which checks the limits only before its own repair (u_tracker/threshold[18] at
# 300.7 fF against 300 after the clean run of 7bee808). Each such net gets a strong buffer
# beside its driver, placed later with the other new cells.
# signal nets over the slew or capacitance limit, by name
proc upa_electrical_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set electrical [sta::redirect_string_end]
  set nets {}
  foreach line [split $electrical "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "eco_kitlib: no pin $pin_name in the design"
      exit 1
    }
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getSigType] eq "CLOCK"} {
      continue
    }
    dict set nets [[$term getNet] getName] [get_nets -of_objects $pin]
  }

  # the report above takes one transition's pin capacitance and misses an SRAM output that
  # sign-off, on the larger one, reads over its limit (64.15 fF against 64 after the restart of
  # abf7afc), so SRAM outputs are held to the limit on the net's largest capacitance
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set net [get_nets -of_objects [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]]
      foreach scene [sta::scenes] {
        if {[$net capacitance [sta::find_scene $scene] max] > $::upa_sram_cap_limit} {
          dict set nets [[$term getNet] getName] $net
        }
      }
    }
  }
  return $nets
}

# every SRAM output's Liberty limit, in farads, less 1% for the coupling that later reroutes of
# its neighbours add
set ::upa_sram_cap_limit [expr {0.064e-12 * 0.99}]

puts "eco_kitlib round $round, before repair: electrical"
set drive_nets [upa_electrical_nets]
set drive_count 0
dict for {net_name net} $drive_nets {
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_16"} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  insert_buffer -net $net -buffer_cell sg13g2_buf_8 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_kitlib_drive_${round}_$drive_count -net_name eco_kitlib_drive_net_${round}_$drive_count
  puts "eco_kitlib: strong buffer on $net_name"
  incr drive_count
}
puts "eco_kitlib round $round: $drive_count strong buffers on nets over the electrical limits"

set slacks [upa_report_balance "round $round, before repair" $boundary_data_pins]

# cells of the start database by row, with macros, their halos and placement blockages apart,
# to find what a larger cell overlaps; new cells are placed later around them
proc upa_placement_index {block before} {
  set rows {}
  set tall {}
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] - [$box yMin] > $row_height} {
      lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    } else {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
  }
  foreach inst [$block getInsts] {
    set halo [$inst getHalo]
    if {[[$inst getMaster] isBlock] && $halo ne "NULL"} {
      set box [$inst getBBox]
      lappend tall [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] ""]
    }
  }
  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return [list $rows $tall $row_spans]
}
proc upa_fits {index inst} {
  lassign $index rows tall row_spans
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {![dict exists $row_spans $y0]} {
    return 0
  }
  set inside 0
  foreach span [dict get $row_spans $y0] {
    lassign $span row_x0 row_x1
    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach entry [dict get $rows $y0] {
    lassign $entry other_x0 other_x1 other
    if {$other ne $inst && $other_x0 < $x1 && $other_x1 > $x0} {
      return 0
    }
  }
  foreach entry $tall {
    lassign $entry other_x0 other_y0 other_x1 other_y1 other
    if {$other ne $inst && $other_x0 < $x1 && $other_x1 > $x0 && $other_y0 < $y1 && $other_y1 > $y0} {
      return 0
    }
  }
  return 1
}

# The last round only mends the electrical limits that the timing rounds' reroutes leave, since
# a net's coupling moves when its neighbours are routed again (an SRAM output at 64.15 fF against
# 64 under revision 0.1.4 after the second round, on the restart of abf7afc).
set timing_round [expr {$round <= $::env(UPA_KITLIB_TIMING_ROUNDS)}]
if {$timing_round} {
  # Repair works only on negative slack, so each boundary register gets setup uncertainty on
  # its clock pin that leaves exactly the floor of the spread target as zero slack. Setup repair
  # then lifts the low units to the floor, and hold repair, which keeps every setup slack it
  # sees, cannot take them below it again. The pin uncertainty's effect is measured on the
  # highest unit, since it replaces the clock's own uncertainty there.
  set highest [tcl::mathfunc::max {*}[dict values $slacks]]
  set floor [expr {$highest - $spread_target}]
  set highest_unit [lindex [dict keys $slacks] [lsearch -exact -real [dict values $slacks] $highest]]
  set_clock_uncertainty -setup 1.0 $boundary_clock_pins
  set probe [dict get [upa_boundary_slacks [dict create $highest_unit [dict get $boundary_data_pins $highest_unit]]] $highest_unit]
  set base [expr {1.0 - ($highest - $probe)}]
  set_clock_uncertainty -setup [expr {$floor + $base}] $boundary_clock_pins
  puts [format "eco_kitlib: stage boundary floor %.3f ns (highest %.3f less %.3f), %d clock pins at %.3f ns of setup uncertainty" \
    $floor $highest $spread_target [llength $boundary_clock_pins] [expr {$floor + $base}]]

  # The loss under the kit's revision is in cell delays behind loads whose upper capacitance
  # bounds add up, so the repair sizes drivers up and splits their loads (flow.mk gives the moves;
  # rebuffering is left out there). Smaller sizes,
  # pin swaps, clones and buffer removal are left out, and a larger cell that does not fit where
  # it stands goes back to its old size, is held, and the next pass repairs round it.
  set held {}
  set sequence $::env(UPA_KITLIB_SEQUENCE)
  for {set pass 1} {$pass <= 4} {incr pass} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence $sequence \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down
    set unfit 0
    set index [upa_placement_index $block $before]
    set over_limit [upa_electrical_nets]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name]} {
        continue
      }
      set master [lindex [dict get $before $name] 1]
      if {[[$inst getMaster] getName] eq $master} {
        continue
      }
      # a larger cell whose input puts its net over the limit is held like one that does not fit
      # (an SRAM output at 64.15 fF against 64 under revision 0.1.4 on the first restart of 8491216)
      set loads_over 0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$term isInputSignal] && [dict exists $over_limit [$net getName]]} {
          set loads_over 1
        }
      }
      if {!$loads_over && [upa_fits $index $inst]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
      set_dont_touch [get_cells $name]
      lappend held $name
      incr unfit
    }
    puts "eco_kitlib: setup pass $pass, $unfit resized cells did not fit in place or overloaded a net and keep their size"
    if {$unfit == 0} {
      break
    }
  }
  puts "eco_kitlib: [llength $held] cells held at their size"
  upa_report "round $round, after setup repair"

  repair_timing -hold -hold_margin $hold_margin
  foreach name $held {
    unset_dont_touch [get_cells $name]
  }
  unset_clock_uncertainty -setup $boundary_clock_pins
}
upa_report "round $round, after hold repair"
puts "eco_kitlib round $round, after repair: [dict size [upa_electrical_nets]] nets over the electrical limits"
upa_report_balance "round $round, after repair" $boundary_data_pins

# new cells are legalized around the cells of the start database, which stay where they are
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 1]} {
      incr resized
    }
    $inst setPlacementStatus LOCKED
  } else {
    incr added
  }
}
detailed_placement

# Every net of a new or resized cell loses its wires, to be routed again, and so do both the
# old and the new net of a pin that a split or a hold buffer moved.
set unroute {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [upa_cell_state $inst]
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {$old eq $state} {
      continue
    }
    if {[lindex $old 1] eq [lindex $state 1]} {
      foreach old_net [lindex $old 2] new_net [lindex $state 2] {
        if {$old_net ne $new_net} {
          dict set unroute $old_net 1
          dict set unroute $new_net 1
        }
      }
      continue
    }
  }
  foreach net_name [lindex $state 2] {
    dict set unroute $net_name 1
  }
}
# findNet does not take the hierarchical names of this netlist, so nets are looked up by name here
set unrouted 0
foreach net [$block getNets] {
  if {[dict exists $unroute [$net getName]] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
set kinds {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict incr kinds [[$inst getMaster] getName]
  }
}
# every signal net without wires now is routed again, whether this stage took its wires off,
# the repair did (it does so on the nets that it changes) or it is new
set rerouted 0
dict for {name _} [upa_bare_nets $block] {
  if {![dict exists $start_bare $name]} {
    incr rerouted
  }
}
puts "eco_kitlib round $round: $added cells added ($kinds), $resized resized,\
  $rerouted nets to route again ($unrouted of them unrouted by this stage)"

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_kitlib_drc.rpt -or_seed 1 -verbose 1]
detailed_route {*}$route_args

# rerouted long nets can break the antenna rules again; diodes are placed round the locked cells
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# every start cell stands where it stood
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  if {[$inst getLocation] ne [lindex [dict get $before $name] 0]} {
    puts "eco_kitlib: $name moved from [lindex [dict get $before $name] 0] to [$inst getLocation]"
    incr moved
  }
  $inst setPlacementStatus [dict get $start_status $name]
}
if {$moved} {
  puts "eco_kitlib: $moved cells of the start database moved"
  exit 1
}

# a net that has the name of a cell cannot be written as Verilog
foreach net [$block getNets] {
  if {[dict exists $before [$net getName]]} {
    $net rename "[$net getName]_net"
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
