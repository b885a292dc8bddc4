# balance repair on the global-route parasitics, with the changed nets routed again
# Repair and buffer removal keep the global routes up to date on their own, as in the stock
# global-route step. Inside a global_route -start_incremental of ours, each change was counted
# twice, and the second repair stopped with an edge usage of 65535 (GRT-0229, run of 7c6f319).
# Only the placement that follows runs inside one.
set ::balance_parasitics -global_routing
estimate_parasitics -global_routing
source [file join [file dirname [info script]] balance_repair.tcl]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
write_guides $::env(RESULTS_DIR)/route.guide
stage_balance_summary "after global route"
