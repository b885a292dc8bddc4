# balance repair on the global-route parasitics, with the changed nets routed again
set ::balance_parasitics -global_routing
global_route -start_incremental
estimate_parasitics -global_routing
source [file join [file dirname [info script]] balance_repair.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
write_guides $::env(RESULTS_DIR)/route.guide
stage_balance_summary "after global route"
