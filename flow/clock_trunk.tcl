set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch $::env(UPA_CTS_PITCH)
set port [$block findBTerm clk]
set clock [$port getNet]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc inputs {net} {
  set terms {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend terms $term
    }
  }
  return $terms
}

proc middle {terms} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc place {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu - [[$inst getMaster] getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc clock_buffer {name x y input {master ""}} {
  set block [ord::get_db_block]
  if {$master eq ""} {
    set master $::env(UPA_CTS_BUFFER)
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
  place $inst $x $y
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

proc move {terms net} {
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
}

# SRAM clock pins leave clk while the tree is built, or the builder gives them a macro tree of
# their own; post_cts.tcl hangs them on the register tree
set registers {}
set srams {}
foreach pin [all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {[$term getNet] ne $clock} {
    continue
  }
  if {[[[$term getInst] getMaster] isBlock]} {
    $term disconnect
    lappend srams $term
  } else {
    dict set registers $term 1
  }
}

# floorplan: the strip of cells west of the macro column, and the channels between macros
set west [um [$core xMin]]
set east [um [$core xMax]]
set strip_east $east
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set strip_east [expr {min($strip_east, [um [$box xMin]])}]
    lappend spans [list [um [$box yMin]] [um [$box yMax]]]
  }
}

# a gap between macros is a channel if rows cross it east of the strip; back to back, the halos
# leave none, and beside a narrower macro they reach only part of the way
set channels {}
set floor [um [$core yMin]]
foreach span [concat [lsort -real -index 0 $spans] [list [list [um [$core yMax]] {}]]] {
  lassign $span bottom top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] >= $floor && [um [$box yMax]] <= $bottom && [um [$box xMax]] > ($strip_east + $east) / 2} {
      lappend channels [list $floor $bottom]
      break
    }
  }
  set floor $top
}

# a pin lies in a channel, east of the strip, or else in the strip
proc region {term channels strip_east} {
  lassign [$term getAvgXY] found x y
  set index 0
  foreach channel $channels {
    incr index
    if {[um $x] > $strip_east && [um $y] >= [lindex $channel 0] && [um $y] <= [lindex $channel 1]} {
      return $index
    }
  }
  return strip
}

# registers in groups of a given size and span at most, split across the longer side
proc clusters {terms size span} {
  set points [lmap term $terms {list {*}[lrange [$term getAvgXY] 1 2] $term}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]}]
  set height [expr {[um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
  if {[llength $terms] <= $size && $width + $height <= $span} {
    return [list $terms]
  }
  set sorted [lmap point [lsort -integer -index [expr {$width > $height ? 0 : 1}] $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [clusters [lrange $sorted $half end] $size $span]]
}

# every clock gate is cloned so that each copy drives a few registers directly; a gate pin is a
# sink of the tree as much as a register, and a copy with a tree of its own below it would stand
# that tree's latency ahead of its registers
set flops {}
set gates {}
set clones 0
set size $::env(UPA_CTS_GATE_FANOUT)
set span $::env(UPA_CTS_GATE_SPAN)
foreach term [inputs $clock] {
  if {[dict exists $registers $term]} {
    lappend flops $term
    continue
  }
  set gate [$term getInst]
  set gated [[$gate getFirstOutput] getNet]
  set groups [clusters [inputs $gated] $size $span]
  place $gate {*}[middle [lindex $groups 0]]
  lappend gates $term
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
    foreach pin [$gate getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
    }
    set output [odb::dbNet_create $block [$gated getName]_$index]
    $output setSigType CLOCK
    [$clone getFirstOutput] connect $output
    move $group $output
    place $clone {*}[middle $group]
    lappend gates [$clone findITerm [[$term getMTerm] getName]]
    incr clones
  }
}

# hclk leaves, each a buffer in the middle of at most eight registers
# Left to itself, the builder clusters only the registers of larger nets and hung these straight
# on its H-tree's end points, which it fills by count, one of them 443 um from its buffer. The
# leaves bound the distance, and the builder makes the tree above their buffers.
set fabric [[$block findBTerm hclk] getNet]
set leaves 0
foreach group [clusters [inputs $fabric] 8 $::env(UPA_CTS_HCLK_SPAN)] {
  move $group [clock_buffer hclk_leaf_$leaves {*}[middle $group] $fabric $::env(UPA_CTS_HCLK_BUFFER)]
  incr leaves
}

# Two copies placed on the same point made the builder drop one of them as a sink, which left
# its clock pin unconnected (u_fft/u_second_entry_gate/u_cell_17), so the copies are legalized
# before the tree is built.
detailed_placement

# how far east each region's sinks reach
set reach {}
foreach term [concat $flops $gates $srams] {
  set region [region $term $channels $strip_east]
  set x [um [lindex [$term getAvgXY] 1]]
  if {![dict exists $reach $region] || $x > [dict get $reach $region]} {
    dict set reach $region $x
  }
}

# root at the pin, trunk east to the junction in the middle of the strip
set pin_y [um [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]]
set spine_x [expr {($west + $strip_east) / 2}]
foreach term [inputs $clock] {
  $term disconnect
}
set feed [clock_buffer clk_root [expr {$west + 5}] $pin_y $clock]
set steps [expr {int(ceil(($spine_x - $west) / $pitch))}]
for {set step 1} {$step < $steps} {incr step} {
  set feed [clock_buffer clk_trunk_$step [expr {$west + $step * ($spine_x - $west) / $steps}] $pin_y $feed]
}
set junction [clock_buffer clk_junction $spine_x $pin_y $feed]

# stations: the spine north and south of the junction at an even pitch, ribs east along the
# channels from their mouths to their last sink
set stations [list junction $spine_x $pin_y strip $junction]
set height [expr {[um [$core yMax]] - [um [$core yMin]]}]
set count [expr {int(ceil($height / $pitch))}]
set north {}
set south {}
for {set index 0} {$index < $count} {incr index} {
  set y [expr {[um [$core yMin]] + ($index + 0.5) * $height / $count}]
  if {$y > $pin_y} {
    lappend north $y
  } else {
    set south [linsert $south 0 $y]
  }
}
foreach side {north south} {
  set feed $junction
  set index 0
  foreach y [set $side] {
    incr index
    set feed [clock_buffer clk_spine_${side}_$index $spine_x $y $feed]
    lappend stations ${side}_$index $spine_x $y strip $feed
  }
}
set index 0
foreach channel $channels {
  incr index
  if {![dict exists $reach $index]} {
    continue
  }
  set y [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
  set best ""
  foreach {name station_x station_y region net} $stations {
    if {$region eq "strip" && ($best eq "" || abs($station_y - $y) < $best)} {
      set feed $net
      set best [expr {abs($station_y - $y)}]
    }
  }
  set step 0
  for {set x [expr {$strip_east + $pitch / 4}]} {$x - $pitch / 2 < [dict get $reach $index]} {set x [expr {$x + $pitch}]} {
    set feed [clock_buffer clk_rib_${index}_$step $x $y $feed]
    lappend stations rib_${index}_$step $x $y $index $feed
    incr step
  }
}

# each flop and gate to the nearest station of its region: along the rib in a channel, along the
# spine in the strip
set assigned {}
foreach term [concat $flops $gates] {
  lassign [$term getAvgXY] found x y
  set region [region $term $channels $strip_east]
  set best ""
  foreach {name station_x station_y station_region net} $stations {
    if {$station_region ne $region} {
      continue
    }
    set distance [expr {$region eq "strip" ? abs($station_y - [um $y]) : abs($station_x - [um $x])}]
    if {$best eq "" || $distance < $best} {
      set nearest $name
      set best $distance
    }
  }
  dict lappend assigned $nearest $term
}

# each station drives the next and a tap for its registers and gates
set tree_nets {}
foreach {name x y region net} $stations {
  if {[dict exists $assigned $name]} {
    set tap [clock_buffer clk_tap_$name {*}[middle [dict get $assigned $name]] $net]
    move [dict get $assigned $name] $tap
    lappend tree_nets [$tap getName]
  }
}

# the builder makes trees below the taps and for hclk, and leaves the trunk as placed; cts.tcl
# reads CTS_ARGS after this hook
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
puts [format "clock trunk: %d stations %.0f um apart, %d channels, %d gates after %d clones, %d hclk leaves, %d nets for the builder" \
  [expr {[llength $stations] / 5}] $pitch [llength $channels] [llength $gates] $clones $leaves [llength $tree_nets]]
