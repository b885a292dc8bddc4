# serpentine through bands about sqrt(3a) high, where a is the area per flop. That height gives
# the shortest path through evenly spread points. The first band is the northmost.
proc serpentine {flops} {
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set north [tcl::mathfunc::max {*}$ys]
  set south [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, double($east - $west)) * max(1.0, double($north - $south))}]
  set band [expr {max(1.0, sqrt(3.0 * $area / [llength $flops]))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(($north - $y) / $band)}]
    set along [expr {$row % 2 ? $east - $x : $x - $west}]
    lappend keyed [list $row $along $inst]
  }
  set sorted [lsort -real -index 1 $keyed]
  return [lmap item [lsort -integer -index 0 $sorted] { lindex $item 2 }]
}

# first stages of upa_sync and upa_reset_sync, the FIFO pointer synchronizers among them, each
# with the flop that it feeds
proc synchronizer_pairs {insts} {
  set pairs {}
  foreach inst $insts {
    set name [$inst getName]
    if {![string match */stage1 $name] && ![string match {*/stage1$*} $name]} {
      continue
    }
    set next {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      utl::error FLW 923 "synchronizer stage $name feeds [llength $next] flops"
    }
    dict set pairs $inst [lindex $next 0]
  }
  return $pairs
}

# flops by location, a first stage followed by its second, so that no chain can end on it
proc chain_order {insts pairs} {
  set seconds [dict values $pairs]
  set places {}
  foreach inst $insts {
    if {$inst ni $seconds} {
      lassign [$inst getLocation] x y
      lappend places [list $inst $x $y]
    }
  }
  set order {}
  foreach inst [serpentine $places] {
    lappend order $inst
    if {[dict exists $pairs $inst]} {
      lappend order [dict get $pairs $inst]
    }
  }
  return $order
}

proc wire_length {order} {
  set length 0
  set last {}
  foreach inst $order {
    lassign [$inst getLocation] x y
    if {[llength $last]} {
      set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set last [list $x $y]
  }
  return [expr {round(double($length) / [[ord::get_db_block] getDbUnitsPerMicron])}]
}
