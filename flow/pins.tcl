proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -unique $names]
}

proc common {first second} {
  return [lmap name $first { if {$name in $second} { set name } else continue }]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]

# every port on exactly one side
set sides {}
foreach side {west south north east} {
  dict set sides $side [ports_matching $::env(UPA_PINS_[string toupper $side])]
}
foreach name [ports_matching *] {
  set count 0
  dict for {side names} $sides {
    incr count [expr {$name in $names}]
  }
  if {$count != 1} {
    utl::error FLW 911 "port $name is named on $count sides"
  }
}

# west edge of the macro column
set column [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column [expr {min($column, [[$inst getBBox] xMin])}]
  }
}
set column [expr {double($column) / $dbu}]

# west: samples, strobes and rst_n in the north quarter beside the front end, clk at the middle
set west [dict get $sides west]
set upper [common $west [ports_matching $::env(UPA_PINS_NEAR_NORTH)]]
set middle [common $west [ports_matching $::env(UPA_PINS_MIDDLE)]]
set rest [lmap name $west { if {$name ni [concat $upper $middle]} { set name } else continue }]

if {[llength $upper]} {
  set_io_pin_constraint -pin_names $upper \
    -region left:[expr {0.75 * $die_height}]-[expr {$die_height - 20.0}]
}
if {[llength $middle]} {
  set_io_pin_constraint -pin_names $middle \
    -region left:[expr {0.5 * $die_height - 20.0}]-[expr {0.5 * $die_height + 20.0}]
}
if {[llength $rest]} {
  set_io_pin_constraint -pin_names $rest -region left:*
}
# south: under the host interface, west of the macro column
if {[llength [dict get $sides south]]} {
  set_io_pin_constraint -pin_names [dict get $sides south] -region bottom:20.0-$column
}
# north: test pins west of the macro column, because the top SRAM is flush with the core edge
# and blocks Metal2 to Metal4 below the rest of the edge
if {[llength [dict get $sides north]]} {
  set_io_pin_constraint -pin_names [dict get $sides north] -region top:20.0-$column
}
if {[llength [dict get $sides east]]} {
  set_io_pin_constraint -pin_names [dict get $sides east] -region right:*
}
