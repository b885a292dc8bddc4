# the slow corner's standard cells: the flow's copy, or those of CHECK_LIB_DIR
set library_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
if {[info exists ::env(CHECK_LIB_DIR)] && $::env(CHECK_LIB_DIR) ne ""} {
  set library_dir $::env(CHECK_LIB_DIR)
}
set stdcell $library_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set stream [open $stdcell]
set header [read $stream 4000]
close $stream
if {![regexp {revision : "\$Revision: ([^ $]+) \$"} $header -> revision]} {
  puts "no revision in the header of $stdcell"
  exit 1
}
puts "standard cells: $stdcell, revision $revision"
read_liberty $stdcell
