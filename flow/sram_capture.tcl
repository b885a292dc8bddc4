# SRAM read captures beside their macro's output pins
# A read takes up to 7 ns of the 8.7 ns cycle at the slow corner and is captured at the next
# edge, so the capture register is moved next to its pin, just outside the halo, and the
# distance to the logic it feeds goes on its output with a whole cycle. Global placement had
# pulled u_tracker/slope_sum and u_modem_acc/table_read_data toward their logic, 620 um from
# the modem table's A_DOUT pins and round the macro, which left the read 0.59 ns short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(($::env(UPA_MACRO_HALO) + 1.0) * $dbu)}]

proc capture_registers {net} {
  set registers {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend waiting [[$inst getFirstOutput] getNet]
      } elseif {[string match sg13g2_*df* $master] && [[$term getMTerm] getName] eq "D"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach term [$macro getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    lassign [$term getAvgXY] found x y

    # out from the macro edge that the pin is on
    set edges [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clearance}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clearance}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance target_x target_y

    foreach register [capture_registers [$term getNet]] {
      set master [$register getMaster]
      set left [expr {$target_x < [$box xMin] ? $target_x - [$master getWidth] : $target_x}]
      set bottom [expr {$target_y < [$box yMin] ? $target_y - [$master getHeight] : $target_y}]
      $register setLocation $left $bottom
      $register setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "sram capture: $moved registers moved beside their macro's output pins"
if {$moved == 0} {
  puts "sram capture: no SRAM read capture register found"
  exit 1
}
