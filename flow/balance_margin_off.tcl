# the stage files keep the project's constraints
unset_clock_uncertainty -setup $::balance_pins
puts "balance_margin: taken off [llength $::balance_pins] boundary registers"
report_worst_slack -max -digits 3
report_tns -digits 3
stage_balance_summary "after balance repair, $::balance_parasitics"
