set root [file normalize [file dirname [info script]]/..]

proc fail {message} {
  puts stderr "library-revision: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# inputs
set library_dir [need LIBREV_LIBRARY_DIR]
set role [need LIBREV_CORNER]
set mode [need LIBREV_MODE]
set parasitics [need LIBREV_PARASITICS]
set out [need LIBREV_OUT]
set results [need RESULTS_DIR]
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
if {$role ni {slow fast}} {
  fail "unknown corner $role"
}
set corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $role]
file mkdir $out

# the flow's views of this corner, with the standard cells from the library under test
set stdcell [readable $library_dir/sg13g2_stdcell_$corner.lib]
set stream [open $stdcell]
set header [read $stream 4000]
close $stream
if {![regexp {revision : "\$Revision: ([^ $]+) \$"} $header -> revision]} {
  fail "no revision in the header of $stdcell"
}
set flow_libraries [need [string toupper $role]_LIB_FILES]
set macros [lsearch -all -inline -not -glob [lmap path $flow_libraries { file tail $path }] sg13g2_stdcell_*]
if {[llength $macros] != [llength $flow_libraries] - 1} {
  fail "expected one standard-cell library among $flow_libraries"
}
if {[catch {read_liberty $stdcell} message]} {
  fail "$stdcell: $message"
}
foreach path $flow_libraries {
  if {[file tail $path] in $macros} {
    read_liberty [readable $path]
  }
}
read_db [readable $results/6_final.odb]

# The extraction uses | as its divider, which the timer must be given while it reads the file.
# The SDC asks for clock arrivals, after which a set_load reaches no reduced net, so the
# parasitics are read again once the constraints are in.
set spef [readable $parasitics/$corner.spef]
proc annotate {spef} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  if {![read_spef $spef]} {
    fail "cannot read $spef"
  }
  sta::set_path_divider /
}
annotate $spef

# constraints as the sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
cd $root
if {[catch {read_sdc $root/constraints/upa.sdc} message]} {
  fail "constraints/upa.sdc: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
annotate $spef
cd $out

# every driven net must carry parasitics
# Clock tree dummy loads, unread macro outputs and the unread ahb_htrans[0] drive no pin and
# are left out by the extractor, so only a driver with a load counts as missing.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set stream [open $out/annotation.rpt]
set annotation [split [read $stream] \n]
close $stream
set counts [lmap line $annotation {
  if {![regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} continue
  set count
}]
if {[llength $counts] != 2} {
  fail "cannot read the parasitic annotation report"
}
if {[lindex $counts 1] > 0} {
  fail "[lindex $counts 1] drivers partially annotated, see $out/annotation.rpt"
}
set unannotated 0
set missing 0
foreach line $annotation {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  incr unannotated
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts stderr "library-revision: no parasitics on $name, which drives [get_full_name $net]"
    incr missing
  }
}
if {$unannotated != [lindex $counts 0]} {
  fail "read $unannotated of [lindex $counts 0] unannotated drivers"
}
if {$missing} {
  fail "$missing loaded nets without parasitics"
}

# worst slack and paths
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach slack [list $setup $hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no constrained path (worst slack $slack)"
  }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $out/hold.rpt

# the hundred worst paths of each side, one per endpoint, for the comparison of where the
# revisions differ
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $out/setup_100.rpt
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $out/hold_100.rpt

# cells on the worst path of each side
set stream [open $out/paths.tsv w]
puts $stream [join {side slack startpoint endpoint pin cell} \t]
foreach side {max min} {
  set path_end [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  set slack [format %.6f [get_property $path_end slack]]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set instance [$pin instance]
    set cell [expr {[$pin is_top_level_port] ? "-" : [get_full_name [$instance cell]]}]
    puts $stream [join [list $side $slack $start $end [get_full_name $pin] $cell] \t]
  }
}
close $stream

# every endpoint, to compare the revisions
set stream [open $out/endpoints.tsv w]
puts $stream [join {side role slack endpoint} \t]
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $stream [join [list $side [$path_end check_role] \
      [format %.6f [expr {[$path_end slack] * 1e9}]] [get_full_name [$path_end pin]]] \t]
  }
}
close $stream

set stream [open $out/summary.tsv w]
puts $stream [join {mode corner revision library setup_slack_ns hold_slack_ns unannotated_drivers} \t]
puts $stream [join [list $mode $corner $revision $stdcell [format %.6f $setup] [format %.6f $hold] $unannotated] \t]
close $stream
puts "library-revision: $mode $corner revision $revision setup [format %.4f $setup] hold [format %.4f $hold]"
