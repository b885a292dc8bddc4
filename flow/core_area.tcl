# flops count at the area of their scan twins, which come in after the floorplan, and ABC's
# buffers are left out, since the floorplan step removes them
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  if {[string match sg13g2_df* $name]} {
    set twin [$db findMaster [regsub {^sg13g2_} $name sg13g2_s]]
    if {$twin ne "NULL"} {
      set master $twin
      incr flops
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site ""
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set utilization [expr {$::env(UPA_UTILIZATION) / 100.0}]
set aspect $::env(UPA_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set height [expr {$row_height * round($width * $aspect / $row_height)}]

# The outline is fixed in config.mk at RTL freeze; this reports what the netlist at hand fills
# of it and what a core sized afresh at the same utilization and aspect would measure.
set core [lmap value $::env(CORE_AREA) {expr {double($value)}}]
set core_width [expr {[lindex $core 2] - [lindex $core 0]}]
set core_height [expr {[lindex $core 3] - [lindex $core 1]}]
puts [format "core size: %d flops at scan area, cells %.0f um2, macros %.0f um2" $flops $cell_area $macro_area]
puts [format "core size: frozen core %.2f x %.2f um, %.0f um2, filled to %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "core size: sized afresh at %.0f%% and %.2f:1 it would be %.2f x %.2f um" \
  [expr {100.0 * $utilization}] $aspect $width $height]
