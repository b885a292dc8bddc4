# port budgets count from the built tree's mean arrival, so the constraints are read again
# before timing repair, which the stock step skips
set ::clock_tree_built 1
read_sdc $::env(UPA_SDC)
global_connect
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
