source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The views are timed without the ports' driving cells, which write_timing_model would
# otherwise count into every arc, so the chip top sees the macro's own delays.
set ::env(SIGNOFF_MODE) func
set ::env(UPA_VIEWS) 1
read_sdc $::env(UPA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(UPA_VIEWS_DIR)/upa_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(UPA_VIEWS_DIR)/upa.lef
}
