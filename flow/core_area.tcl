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

set margin $::env(UPA_CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "core size: %d flops at scan area, cells %.0f um2, macros %.0f um2" $flops $cell_area $macro_area]
puts [format "core size: %.0f um2 at %.0f%%, %.2f x %.2f um, aspect %.3f" \
  [expr {$width * $height}] [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] \
  $width $height [expr {$height / $width}]]
