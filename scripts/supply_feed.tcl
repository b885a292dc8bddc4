proc fail {message} {
  puts "supply_feed: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set odb_file [setting FEED_ODB]
set power_file [setting FEED_POWER]
set lef_file [setting FEED_LEF]
set net_name [setting FEED_NET]
set volts [setting FEED_VOLTS]
set out_dir [setting FEED_OUT]
foreach file [list $odb_file $power_file $lef_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $out_dir

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL" || $net eq ""} {
  fail "no net $net_name in $odb_file"
}

# kit resistances
# The routed database carries the flow's set_layer_rc values (Metal1 1.37 ohm/sq, vias 2 ohm),
# so every layer is set again from the kit's technology LEF.
set lef [open $lef_file]
set layer ""
set ohms [dict create]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> unit value]} {
    dict set ohms $layer $value
  }
}
close $lef
foreach name {Cont Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  if {![dict exists $ohms $name]} {
    fail "$lef_file gives no resistance for $name"
  }
  [$tech findLayer $name] setResistance [dict get $ohms $name]
}

# supplies
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}
if {$net_name eq "VSS"} {
  set supply 0.0
} else {
  set supply $volts
}

# instance power
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set scene [sta::cmd_scene]
set table [open $power_file]
if {[gets $table line] < 0 || $line ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$power_file: unexpected header"
}
set powered [dict create]
set count 0
set watts 0.0
set number 1
while {[gets $table line] >= 0} {
  incr number
  set fields [split $line "\t"]
  set total [lindex $fields 5]
  if {[llength $fields] != 6 || ![string is double -strict $total]} {
    fail "$power_file line $number not understood: $line"
  }
  set name [lindex $fields 0]
  if {![dict exists $instances $name]} {
    fail "$power_file line $number: no instance $name in the database"
  }
  psm::set_inst_power [dict get $instances $name] $scene $total
  if {$total > 0} {
    dict set powered $name 1
  }
  set watts [expr {$watts + $total}]
  incr count
}
close $table
if {$count == 0} {
  fail "$power_file has no instances"
}
puts [format "power %d instances %.3f mW" $count [expr {$watts * 1e3}]]

# block straps
# The pins duplicate the TopMetal1 straps, which stay in the special wiring, so the pins can be
# replaced freely by the feed areas.
set straps {}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {[llength $straps] == 0} {
  fail "$net_name has no TopMetal1 pin"
}
set port [lindex [$net getBTerms] 0]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# feed areas
# Chip straps of this net are centred at offset + k * pitch for VDD and shifted by another
# offset (half a pitch unless given) for VSS. A feed is the overlap of a chip strap with a block
# strap of the same net.
proc feed_areas {orientation pitch offset shift width} {
  global straps die_box dbu net_name
  if {$orientation eq "full"} {
    return $straps
  }
  if {$net_name eq "VSS"} {
    set offset [expr {$offset + $shift}]
  }
  if {$orientation eq "across"} {
    set axis 1
  } elseif {$orientation eq "parallel"} {
    set axis 0
  } else {
    fail "unknown orientation $orientation"
  }
  set low [lindex $die_box $axis]
  set high [lindex $die_box [expr {$axis + 2}]]
  set areas {}
  for {set centre [expr {(fmod($offset, $pitch) - $pitch) * $dbu}]} {$centre - $width * $dbu / 2.0 < $high} {set centre [expr {$centre + $pitch * $dbu}]} {
    set from [expr {max($low, round($centre - $width * $dbu / 2.0))}]
    set to [expr {min($high, round($centre + $width * $dbu / 2.0))}]
    foreach strap $straps {
      set area $strap
      lset area $axis [expr {max([lindex $strap $axis], $from)}]
      lset area [expr {$axis + 2}] [expr {min([lindex $strap [expr {$axis + 2}]], $to)}]
      if {[lindex $area 0] < [lindex $area 2] && [lindex $area 1] < [lindex $area 3]} {
        lappend areas $area
      }
    }
  }
  return $areas
}

# TopVia2 cuts
# The solver did not feed the strap evenly when the sources were small TopMetal1 pins on the long
# straps (one row of crossings at a 400 um pitch fed the grid as if from the bottom edge only).
# Each crossing therefore gets a TopMetal2 pad with the kit's TopVia2 cuts (0.9 um at a 1.96 um
# pitch, 0.5 um enclosure), and the pad is the source. FEED_VIA=ideal takes the cuts' resistance
# out, which puts the source on the TopMetal1 node under the crossing; FEED_VIA=kit keeps the
# kit's 2.2 ohm per cut.
set layer [$tech findLayer TopMetal1]
set top_layer [$tech findLayer TopMetal2]
set cut_via [$tech findVia TopVia2EWNS]
if {$cut_via eq "NULL" || $cut_via eq ""} {
  fail "no TopVia2EWNS via in the technology"
}
set cut_pitch [expr {round(1.96 * $dbu)}]
set cut_size [expr {round(1.9 * $dbu)}]
set via_model [setting FEED_VIA]
switch $via_model {
  ideal { [$tech findLayer TopVia2] setResistance 1e-4 }
  kit {}
  default { fail "FEED_VIA must be ideal or kit" }
}
puts "resistances $ohms, TopVia2 [[$tech findLayer TopVia2] getResistance] as used"
set pads ""

proc cut_centres {low high} {
  global cut_pitch cut_size
  set count [expr {($high - $low - $cut_size) / $cut_pitch + 1}]
  set first [expr {($low + $high - ($count - 1) * $cut_pitch) / 2}]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [expr {$first + $index * $cut_pitch}]
  }
  return $centres
}

# a crossing too narrow for one cut cannot feed
proc with_cuts {areas} {
  global cut_size
  set kept {}
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$x1 - $x0 >= $cut_size && $y1 - $y0 >= $cut_size} {
      lappend kept $area
    }
  }
  return $kept
}
set results [open [file join $out_dir $net_name.tsv] w]
puts $results "net\tcase\torientation\tpitch_um\toffset_um\tshift_um\twidth_um\tvia\tfeeds\tcuts\tfeed_um2\tworst_mv\tworst_pct\tinstance\tx_um\ty_um\tseconds"
set width [setting FEED_WIDTH]
foreach spec [setting FEED_CASES] {
  lassign $spec orientation pitch offset shift
  if {$orientation eq "full"} {
    set pitch 0
    set offset 0
    set shift 0
  } else {
    if {![string is double -strict $pitch] || $pitch <= 0 || ![string is double -strict $offset]} {
      fail "case not understood: $spec"
    }
    if {$shift eq ""} {
      set shift [expr {$pitch / 2.0}]
    } elseif {![string is double -strict $shift]} {
      fail "case not understood: $spec"
    }
  }
  set label [format "%s_%g_%g_%g" $orientation $pitch $offset $shift]
  set start [clock milliseconds]

  set areas [feed_areas $orientation $pitch $offset $shift $width]
  if {$orientation ne "full"} {
    set areas [with_cuts $areas]
  }
  if {[llength $areas] == 0} {
    fail "$net_name $label: no chip strap crosses a strap of $net_name"
  }
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  if {$pads ne ""} {
    odb::dbSWire_destroy $pads
    set pads ""
  }
  set pin [odb::dbBPin_create $port]
  set feed_area 0.0
  set cuts 0
  if {$orientation ne "full"} {
    set pads [odb::dbSWire_create $net ROUTED]
  }
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    set feed_area [expr {$feed_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    if {$orientation eq "full"} {
      odb::dbBox_create $pin $layer {*}$area
      continue
    }
    odb::dbSBox_create $pads $top_layer {*}$area STRIPE
    foreach x [cut_centres $x0 $x1] {
      foreach y [cut_centres $y0 $y1] {
        odb::dbSBox_create $pads $cut_via $x $y STRIPE
        incr cuts
      }
    }
    odb::dbBox_create $pin $top_layer {*}$area
  }
  $pin setPlacementStatus FIRM

  set voltages [file join $out_dir $net_name.$label.voltage.csv]
  file delete $voltages
  analyze_power_grid -net $net_name -voltage_file $voltages

  # worst instance terminal
  set csv [open $voltages]
  gets $csv header
  set worst -1.0
  set where {none 0 0}
  set nodes 0
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] name terminal node_layer x y voltage
    set name [string map {\\ {}} $name]
    if {![string is double -strict $voltage]} {
      fail "$voltages: line not understood: $line"
    }
    set drop [expr {abs($voltage - $supply)}]
    if {$drop > $worst || ($drop == $worst && ![dict exists $powered [lindex $where 0]]
                           && [dict exists $powered $name])} {
      set worst $drop
      set where [list $name $x $y]
    }
    incr nodes
  }
  close $csv
  if {$nodes == 0} {
    fail "$voltages is empty"
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set row [list $net_name $label $orientation $pitch $offset $shift $width $via_model [llength $areas] $cuts \
    [format %.2f $feed_area] [format %.4f [expr {$worst * 1e3}]] \
    [format %.4f [expr {$worst / $volts * 100}]] {*}$where [format %.1f $seconds]]
  puts "RESULT [join $row { }]"
  puts $results [join $row "\t"]
  flush $results
}
close $results
