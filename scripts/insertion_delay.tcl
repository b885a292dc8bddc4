source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(CORNERS)
set views $::env(UPA_VIEWS_DIR)
read_spef $views/upa_$corner.spef

# functional mode, the ports driven as signed off or, as for the Liberty views, by no cell
set drive $::env(UPA_INSERTION_DRIVE)
set ::env(SIGNOFF_MODE) func
if {$drive eq "ideal"} {
  set ::env(UPA_VIEWS) 1
}
set ::clock_tree_built 1
read_sdc $::env(UPA_SDC)
set_propagated_clock [all_clocks]

# sinks: register clock pins and the SRAMs' clock pins
# A clock gate is a node of the tree in front of its registers, not a sink, and its cell is
# no register to the timer, so all_registers leaves it out.
set pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend pins [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]
      }
    }
  }
}
set arrivals {}
set seen {}
set unclocked {}
foreach pin $pins {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] || [llength $clocks]} {
      lappend unclocked "$name ([llength $clocks] clocks)"
    }
    continue
  }
  set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "sram" : "register"}]
  dict lappend arrivals [lindex $clocks 0] [list [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise] $kind $name]
}
foreach clock {clk hclk} {
  if {![dict exists $arrivals $clock]} {
    puts "insertion-delay: no sink of $clock is clocked"
    exit 1
  }
}

# figures: earliest early arrival, mean of each sink's midway between early and late, latest
# late arrival, and the skew between the two ends
proc figures {rows} {
  set early [lmap row $rows {lindex $row 0}]
  set late [lmap row $rows {lindex $row 1}]
  set middle [lmap row $rows {expr {([lindex $row 0] + [lindex $row 1]) / 2.0}}]
  set earliest [tcl::mathfunc::min {*}$early]
  set latest [tcl::mathfunc::max {*}$late]
  return [list [llength $rows] $earliest [expr {[tcl::mathop::+ {*}$middle] / [llength $rows]}] \
    $latest [expr {$latest - $earliest}]]
}

set conditions [dict get {slow "1.08 V, 125 C" fast "1.32 V, -40 C"} $corner]
set libraries [lmap file $::env([string toupper $corner]_LIB_FILES) {file rootname [file tail $file]}]
set srams [lsearch -all -inline $libraries RM_IHPSG13_*]
set drives {sdc "clock ports driven as in constraints/upa.sdc" ideal "no driving cell on the ports, as for the Liberty views"}
set stream [open $views/insertion_delay_${corner}_$drive.txt w]
puts $stream "clock arrival at the sinks, rising edge, functional mode, $corner corner ($conditions),"
puts $stream "derates 0.95 early and 1.05 late, [dict get $drives $drive]"
puts $stream "database [file tail $::env(RESULTS_DIR)]/6_final.odb, parasitics upa_$corner.spef"
puts $stream "SRAM clock pins timed with [join $srams {, }]"
puts $stream ""
puts $stream [format "%-6s %-6s %-13s %6s %9s %7s %7s %7s" clock corner sinks count earliest mean latest skew]
foreach clock {clk hclk} {
  set rows [dict get $arrivals $clock]
  set srams [lsearch -all -inline -index 2 $rows sram]
  set registers [lsearch -all -inline -index 2 $rows register]
  foreach {label group} [list all $rows registers $registers "SRAM pins" $srams] {
    if {![llength $group]} {
      continue
    }
    puts $stream [format "%-6s %-6s %-13s %6d %9.3f %7.3f %7.3f %7.3f" $clock $corner $label {*}[figures $group]]
  }
}
foreach clock {clk hclk} {
  set rows [dict get $arrivals $clock]
  set first [lindex [lsort -real -index 0 $rows] 0]
  set last [lindex [lsort -real -index 1 $rows] end]
  puts $stream "$clock earliest at [lindex $first 3], latest at [lindex $last 3]"
}
puts $stream [string trimright "register clock pins on no clock or on several: [llength $unclocked] [lrange $unclocked 0 4]"]
puts $stream ""
close $stream
puts "insertion-delay: wrote $views/insertion_delay_${corner}_$drive.txt"
