# SRAM clock pins back on the tree, and pads where branches end early
source [file join [file dirname [info script]] clock_balance.tcl]

# every register, SRAM and clock gate keeps a clock
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
    lappend unclocked [get_full_name $pin]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set term [$inst findITerm CLK]
  if {[string match *lgcp* [[$inst getMaster] getName]] && [$term getNet] eq "NULL"} {
    lappend unclocked [$term getName]
  }
}
if {[llength $unclocked]} {
  puts "post_cts: [llength $unclocked] clock pins without a net after the tree: [lrange $unclocked 0 9]"
  exit 1
}

# port budgets count from the built tree's mean arrival, so the constraints are read again
# before timing repair, which the stock step skips
set ::clock_tree_built 1
read_sdc $::env(UPA_SDC)
global_connect
estimate_parasitics -placement

# the cloned gates share their enables, which then fan out wider than the kit allows
repair_design_helper
repair_timing_helper
set ::balance_parasitics -placement
source [file join [file dirname [info script]] balance_repair.tcl]
detailed_placement
check_placement -verbose
global_connect
