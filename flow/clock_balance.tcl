set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [sta::sta_to_db_pin $pin] 1
}

proc sink_inputs {net} {
  set terms {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [$cell is_buffer]}]
}

# the tree below clk: for each net, the buffers and gates it drives and its register pins
proc clock_tree {net registers} {
  set tree {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set children {}
    set sinks {}
    foreach term [sink_inputs $net] {
      if {[dict exists $registers $term]} {
        lappend sinks $term
      } elseif {[[$term getInst] getFirstOutput] ne "NULL" && [[[$term getInst] getFirstOutput] getNet] ne "NULL"} {
        lappend children $term
        lappend nets [[[$term getInst] getFirstOutput] getNet]
      }
    }
    dict set tree $net [list $children $sinks]
  }
  return $tree
}

# SRAM clock pins back on clk, each through a buffer of its own on the pin
# Hung directly on the nearest free leaf, a pin lay up to 521 um from its driver, with a slew of
# 0.42 ns at the typical corner. The buffer takes that wire. Its input may go on any net of the
# builder's trees that has room and is not behind a gate, because behind a leaf the extra stage
# ended after the registers, and the pads bring it up.
set hooks {}
set nets [list $clock]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads [sink_inputs $net]
  foreach term $loads {
    set output [[$term getInst] getFirstOutput]
    if {![dict exists $registers $term] && [is_buffer [$term getInst]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  if {[llength $loads] < 8 && ![string match clk_* [$net getName]] && $net ne $clock} {
    lappend hooks $net
  }
}

set index 0
foreach pin [all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {![[[$term getInst] getMaster] isBlock] || [$term getNet] ne "NULL"} {
    continue
  }
  lassign [$term getAvgXY] found x y
  set best ""
  foreach net $hooks {
    if {[llength [sink_inputs $net]] >= 8} {
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(UPA_CTS_PAD_BUFFER)] clk_sram_${index}_buf]
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clk_sram_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm X] connect $output
  $term connect $output
  incr index
  puts [format "clock balance: %s on %s, %.0f um from its driver" [$term getName] [$nearest getName] \
    [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# the latest register below each net of the tree
proc latest {net tree arrivals} {
  lassign [dict get $tree $net] children sinks
  set times [lmap term $sinks {dict get $arrivals $term}]
  foreach child $children {
    set time [latest [[[$child getInst] getFirstOutput] getNet] $tree $arrivals]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::max {*}$times]
}

# pad buffers in front of a pin, placed on it
proc pad_pin {term pads} {
  lassign [$term getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
  for {set index 0} {$index < $pads} {incr index} {
    insert_buffer -load_pins $pin -buffer_cell $::env(UPA_CTS_PAD_BUFFER) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clk_pad -net_name clk_pad_net
  }
}

# top down, each buffer or gate whose registers all end early gets pad buffers in front of it,
# as many as fit below the latest register, counting those already put in above it; a pad may
# overshoot by a third of its delay, which halves what is left over. An SRAM clock pin shares
# its leaf with registers, so it is padded on its own
proc pad {net tree arrivals target added step} {
  set count 0
  lassign [dict get $tree $net] children sinks
  foreach term $sinks {
    if {[[[$term getInst] getMaster] isBlock]} {
      set pads [expr {int(($target - [dict get $arrivals $term] - $added) / $step + 0.3)}]
      pad_pin $term $pads
      incr count [expr {max($pads, 0)}]
    }
  }
  foreach child $children {
    set below [[[$child getInst] getFirstOutput] getNet]
    set time [latest $below $tree $arrivals]
    if {$time eq ""} {
      continue
    }
    set pads [expr {max(int(($target - $time - $added) / $step + 0.3), 0)}]
    pad_pin $child $pads
    incr count $pads
    incr count [pad $below $tree $arrivals $target [expr {$added + $pads * $step}] $step]
  }
  return $count
}

# padding in rounds, each legalized before the next is timed, since the pads are counted at a
# nominal delay and legalizing moves them; the target stays that of the first round, or the
# overshoot of one round would raise it for the next. Branches are padded up to the target less
# UPA_CTS_PAD_SLACK, which the skew limit can spare, and those within it get no pad.
set_propagated_clock [all_clocks]
set step $::env(UPA_CTS_PAD_STEP)
set slack $::env(UPA_CTS_PAD_SLACK)
set target ""
for {set round 1} {$round <= 3} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set tree [clock_tree $clock $registers]
  set arrivals {}
  dict for {net entry} $tree {
    foreach term [lindex $entry 1] {
      dict set arrivals $term [get_property [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]] arrival_max_rise]
    }
  }
  set latest [latest $clock $tree $arrivals]
  if {$target eq ""} {
    set target $latest
  }
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set count [pad $clock $tree $arrivals [expr {$target - $slack}] 0.0 $step]
  puts [format "clock balance: round %d, registers from %.3f to %.3f ns, %d pad buffers" $round $earliest $latest $count]
  if {$count == 0} {
    break
  }
}
