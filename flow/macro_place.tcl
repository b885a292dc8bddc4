# north to south: instance path, and the edge its pins face (south is N, north is FS)
set column {
  {u_frontend u_window_ram}      south
  {u_fft u_stage1 u_delay_ram}   south
  {u_fft u_stage2 u_delay_ram}   north
  {u_fft u_stage3 u_delay_ram}   south
  {u_fft u_stage4 u_delay_ram}   north
  {u_minislot_acc u_bank0}       south
  {u_minislot_acc u_bank1}       north
  {u_modem_acc u_table_ram}      south
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# find each macro by its hierarchical name, whatever the separators and generate scopes
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set order {}
foreach {path edge} $column {
  set pattern "^[join [concat $path u_macro] {(?:\W+\w+)*\W+}]$"
  set found [lmap inst $macros {
    if {[regexp $pattern [$inst getName]]} { set inst } else continue
  }]
  if {[llength $found] != 1} {
    utl::error FLW 901 "macro [join $path .]: [llength $found] instances match"
  }
  lappend order [lindex $found 0] $edge
}
if {[llength $order] / 2 != [llength $macros]} {
  utl::error FLW 902 "[llength $macros] macros in the netlist, [expr {[llength $order] / 2}] in the column"
}

# the space above each macro holds a channel when a pin edge faces it, else two halos; the
# channels share the height left in proportion to the pin edges that face them
set core [$block getCoreArea]
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
set macro_height 0.0
set facing {}
set previous ""
foreach {inst edge} $order {
  set macro_height [expr {$macro_height + double([[$inst getMaster] getHeight]) / $dbu}]
  lappend facing [expr {($previous eq "south") + ($edge eq "north")}]
  set previous $edge
}
set below [expr {$previous eq "south"}]
set backs [llength [lsearch -all -exact [lrange $facing 1 end] 0]]
set weights [expr {[tcl::mathop::+ {*}$facing] + $below}]
set channel [expr {($core_height - $macro_height - 2.0 * $halo_y * $backs) / $weights}]
puts [format "macro column: %.1f um of macros in %.1f um, channels of %.1f um per pin edge" \
  $macro_height $core_height $channel]
if {$channel < 4.0 * $halo_y} {
  utl::error FLW 903 "the core is too short for the macro column"
}

# rows and sites give the grid that macro edges snap to
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set top [$core yMax]
set index 0
foreach {inst edge} $order {
  set master [$inst getMaster]
  set edges [lindex $facing $index]
  if {$edges == 0 && $index > 0} {
    set space [expr {2.0 * $halo_y}]
  } else {
    set space [expr {$edges * $channel}]
  }
  set bottom [expr {$top - round($space * $dbu) - [$master getHeight]}]
  set bottom [expr {[$core yMin] + $row_height * (($bottom - [$core yMin]) / $row_height)}]
  set left [expr {[$core xMax] - [$master getWidth]}]
  set left [expr {[$core xMin] + $site_width * (($left - [$core xMin]) / $site_width)}]
  set orient [expr {$edge eq "south" ? "R0" : "MX"}]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-2s at (%.2f, %.2f)" [$inst getName] \
    [expr {$edge eq "south" ? "N" : "FS"}] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
  set top $bottom
  incr index
}
