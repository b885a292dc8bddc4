# Repair works only on negative slack, so the transform's boundary paths keep whatever slack
# placement leaves them, and their spread follows the wiring between units. While placing and
# repairing, their capture clock pins get UPA_BALANCE_MARGIN of extra setup uncertainty, so
# that each boundary is brought up to that slack. Sign-off and the checks read the project's
# constraints without it.
source [file join [file dirname [info script]] .. scripts stage_boundary.tcl]
set ::balance_pins {}
foreach entry [stage_registers] {
  lassign $entry register unit kind
  if {$kind eq "boundary"} {
    lappend ::balance_pins [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
  }
}
if {[llength $::balance_pins] < 14} {
  puts "balance_margin: only [llength $::balance_pins] boundary clock pins found"
  exit 1
}
set_clock_uncertainty -setup $::env(UPA_BALANCE_MARGIN) $::balance_pins
puts "balance_margin: $::env(UPA_BALANCE_MARGIN) ns of setup margin on [llength $::balance_pins] boundary registers"
