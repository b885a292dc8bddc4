# SRAM clock pins back on the tree, and pads where branches end early
source [file join [file dirname [info script]] clock_balance.tcl]

# port budgets count from the built tree's mean arrival, so the constraints are read again
# before timing repair, which the stock step skips
set ::clock_tree_built 1
read_sdc $::env(UPA_SDC)
global_connect
estimate_parasitics -placement

# the cloned gates share their enables, which then fan out wider than the kit allows
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
