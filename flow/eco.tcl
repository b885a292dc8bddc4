# One ECO round on the routed database: repair on extracted delays, legalize the new and
# resized cells alone, reroute their nets. flow.mk runs the rounds, each after an extraction
# in a session of its own, since the detailed router cannot read wires that extraction has
# reordered in the same session (DRT-1010).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(UPA_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

proc upa_report {tag} {
  puts "eco $tag: setup and hold, worst over both corners"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  puts "eco $tag: electrical"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -or_seed 1 -verbose 1]
set round $::env(UPA_ECO_ROUND)

# where a cell stands, what it is and which net each of its pins takes
proc upa_cell_state {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getId]}]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $pins]
}

# Nets of new, moved, resized or reconnected cells lose their wires, to be routed again. The
# incremental global route stopped with GRT-0703 (no routed segment at a pin) when repair
# started on nets that insert_buffer had changed with their old wires still in place.
proc upa_unroute_changed {block before extra_nets} {
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [upa_cell_state $inst]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  foreach net $extra_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# where every cell stood, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [upa_cell_state $inst]
}

# A leaf buffer of the hclk tree that stands far from its registers drives a long clock wire
# whose far end breaks the clock slew limit (8 hclk pins at 304 ps at the typical corner after
# the first ECO rounds, with the leaf buffer 600 um from its registers). Such a buffer moves to
# the middle of its registers; the clk tree, which is balanced by design, is left alone.
set dbu [$block getDbUnitsPerMicron]
set moved_clock 0
set nets [list [[$block findBTerm hclk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"
        || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [$output getNet]
    lappend nets $leaf
    set xs {}
    set ys {}
    set registers 1
    foreach sink [$leaf getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* [[[$sink getInst] getMaster] getName]]} {
        set registers 0
        break
      }
      set box [[$sink getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {!$registers || [llength $xs] == 0} {
      continue
    }
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
    if {$distance > 100.0} {
      puts [format "eco: hclk leaf buffer %s moved %.0f um to the middle of its %d registers" \
        [$inst getName] $distance [llength $xs]]
      $inst setLocation $cx $cy
      incr moved_clock
    }
  }
}
puts "eco: $moved_clock hclk leaf buffers moved"

# A buffer of either clock tree that drives more than the kit's fanout limit of 8 (one tap's
# tree had a first buffer with 32 loads after the tree was built) gets copies of itself on
# the same input net, each taking a group of at most 8 of its loads, grouped by place. The
# loads keep the same number of buffers above them, so their arrivals change little.
set fanout_limit 8
set split_nets {}
set split_count 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set split_before $split_count
  foreach root {clk hclk} {
    set nets [list [[$block findBTerm $root] getNet]]
    set seen {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set loads {}
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          lappend loads $term
          set output [[$term getInst] getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"
              && ![[[$term getInst] getMaster] isBlock] && [[$output getNet] getSigType] eq "CLOCK"} {
            lappend nets [$output getNet]
          }
        }
      }
      set driver [$net getFirstOutput]
      if {[llength $loads] <= $fanout_limit || $driver eq "NULL"
          || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set inst [$driver getInst]
      set input [[$inst findITerm A] getNet]
      # groups of neighbouring loads: sorted west to east in columns, each column south to north
      set placed {}
      foreach term $loads {
        lassign [$term getAvgXY] found x y
        lappend placed [list $term $x $y]
      }
      set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
      set columns [expr {int(ceil(sqrt($groups)))}]
      set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
      set placed [lsort -integer -index 1 $placed]
      set ordered {}
      for {set start 0} {$start < [llength $placed]} {incr start $per_column} {
        lappend ordered {*}[lsort -integer -index 2 [lrange $placed $start [expr {$start + $per_column - 1}]]]
      }
      for {set group 1} {$group < $groups} {incr group} {
        set members [lrange $ordered [expr {$group * $fanout_limit}] [expr {($group + 1) * $fanout_limit - 1}]]
        set name "[$inst getName]_split$group"
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set copy_net [odb::dbNet_create $block "[$net getName]_split$group"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $copy_net
        set xs {}
        set ys {}
        foreach member $members {
          lassign $member term x y
          $term disconnect
          $term connect $copy_net
          lappend xs $x
          lappend ys $y
        }
        $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $copy setPlacementStatus PLACED
        lappend split_nets $copy_net
        incr split_count
      }
      lappend split_nets $net $input
      puts [format "eco: clock buffer %s drove %d loads; %d copies take groups of at most %d" \
        [$inst getName] [llength $loads] [expr {$groups - 1}] $fanout_limit]
    }
  }
  if {$split_count == $split_before} {
    break
  }
}
puts "eco: $split_count clock buffer copies"

# Placement estimates, then the wires of the database as extracted for this round
# (eco_extract.tcl), slow and fast, over them: nets that the repair makes or changes are then
# estimated from placement, where they would otherwise have no wire at all (EST-0027), and
# long routed nets that the electrical repair buffers are buffered along their length. The
# estimates come after the incremental global route is opened and after the clock edits above:
# either edit made after them stopped repair_design with EST-0104 (inconsistent parasitics
# state).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(UPA_ECO_SPEF)_$corner.spef
}

# A net that has the name of a cell cannot be written as Verilog, so such nets get a suffix
# (after the parasitics are read, which name the nets as the database had them).
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from cells"

upa_report "round $round, before repair"

# Routed long nets with weak drivers break the slew and capacitance limits first, so the
# electrical limits are mended before setup and hold, all on the extracted delays. Nets that
# the repair makes have no extracted wires until the next round, hence the margins.
repair_design -slew_margin 10 -cap_margin 10

# repair_design sizes its buffering on placement estimates, so a net whose routed wire runs
# round the SRAM column can stay over the limits behind a weak driver (u_regs/_1955_/D at
# 5.4 ns against 2.51 ns after the freeze run's first round). Each net still over the slew or
# capacitance limit on its extracted wires gets a strong buffer beside its driver, or beside
# the load where the load is an SRAM pin. Only nets over the limits are taken, since the main
# flow now repairs on estimates that match extraction. Taking those within a fifth of the
# limits as well (UPA_ECO_NEAR_LIMIT=1) gave 182 strong buffers and 1,512 rerouted nets on the
# clean run of 3319134, and that reroute took setup from -0.30 to -0.47 ns.
set near_limit [expr {[info exists ::env(UPA_ECO_NEAR_LIMIT)] ? $::env(UPA_ECO_NEAR_LIMIT) : 0}]
if {$near_limit} {
  set_max_transition 2.0 [current_design]
  set_max_capacitance 0.24 [current_design]
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -no_line_splits
set electrical [sta::redirect_string_end]
if {$near_limit} {
  set_max_transition 100 [current_design]
  set_max_capacitance 100 [current_design]
}
set drive_nets {}
set drive_loads {}
foreach line [split $electrical "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "eco: no pin $pin_name in the design"
    exit 1
  }
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[$term isInputSignal] && [[[$term getInst] getMaster] isBlock]} {
    dict set drive_loads $pin_name $pin
  } else {
    dict set drive_nets [get_full_name $net] $net
  }
}

set drive_count 0
dict for {net_name net} $drive_nets {
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_16"} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  insert_buffer -net $net -buffer_cell sg13g2_buf_8 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_drive_$drive_count -net_name eco_drive_net_$drive_count
  incr drive_count
}
dict for {pin_name pin} $drive_loads {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_drive_$drive_count -net_name eco_drive_net_$drive_count
  incr drive_count
}
puts "eco: $drive_count strong buffers on nets over the electrical limits"
set touched [upa_unroute_changed $block $before $split_nets]
puts "eco round $round: $touched net wires removed ahead of timing repair"

# pin swaps and buffer removal reconnect nets without moving a cell; they are left out, so that
# every changed net belongs to a new, moved or resized cell
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 0.05

# only new and resized cells are legalized; the rest stay where they are routed
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [upa_cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the split clock nets lost loads without their driver moving
set touched [upa_unroute_changed $block $before $split_nets]
puts "eco round $round: $touched net wires removed for rerouting"

global_route -end_incremental
detailed_route {*}$route_args

# rerouted long nets can break the antenna rules again
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
