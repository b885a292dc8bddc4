source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# corner parasitics
# The extraction rules are nominal, so the corner SPEF takes the extracted one with its
# capacitance unit scaled, 1.12 at the slow corner and 0.88 at the fast one, as the ECO
# rounds and the sign-off do. The functional session writes it and the shift session reads it.
set corner $::env(CORNERS)
set mode $::env(UPA_VIEWS_MODE)
set views $::env(UPA_VIEWS_DIR)
if {$mode eq "func"} {
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  set extracted [open $::env(RESULTS_DIR)/6_final.spef]
  set target [open $views/upa_$corner.spef w]
  set found 0
  while {[gets $extracted line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      puts $target "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $target $line
  }
  fcopy $extracted $target
  close $extracted
  close $target
  if {!$found} {
    puts "views: no '*C_UNIT 1 PF' line in $::env(RESULTS_DIR)/6_final.spef"
    exit 1
  }
}
read_spef $views/upa_$corner.spef

# the mode's clocks through the built tree
# The models are written without the ports' driving cells, which write_timing_model would
# otherwise count into every arc. It also leaves out the derates, whatever the constraints set,
# and writes the late paths alone, so scripts/views_guard.py later adds to each arc its measured
# difference to flat timing.
set ::env(SIGNOFF_MODE) $mode
set ::env(UPA_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(UPA_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set name [dict get {slow upa_slow_1p08V_125C fast upa_fast_1p32V_m40C} $corner]
if {$mode eq "shift"} {
  set name [string map {upa_ upa_shift_} $name]
}
file mkdir $views/compare
write_timing_model -scene $corner -library_name $name -cell_name upa $views/compare/$name.lib.raw

# supply pins and area
# write_timing_model lists VDD and VSS as signal inputs, which a chip netlist would have to
# connect, so they become pg_pins at the corner's voltage. Its area is that of the cells; the
# chip's area reports want the outline's.
set stream [open $views/compare/$name.lib.raw]
set text [read $stream]
close $stream
set voltage [dict get {slow 1.08 fast 1.32} $corner]
set count [regsub {\n(\s*)nom_voltage\s*:[^\n]*\n} $text \
  "&\\1voltage_map (VDD, $voltage);\n\\1voltage_map (VSS, 0.0);\n" text]
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $units / $units}]]
incr count [regsub {(\n\s*cell \("upa"\) \{\n\s*area : )[0-9.]+} $text "\\1$area" text]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  incr count [regsub "\n(\\s*)pin\\(\"$supply\"\\) \{\[^\}\]*\}" $text \
    "\n\\1pg_pin(\"$supply\") {\n\\1  voltage_name : $supply;\n\\1  pg_type : $type;\n\\1}" text]
}
if {$count != 4} {
  puts "views: $name.lib.raw lacks nom_voltage, the cell's area or the VDD or VSS pin"
  exit 1
}
set stream [open $views/compare/$name.raw.lib w]
puts -nonewline $stream $text
close $stream
file delete $views/compare/$name.lib.raw

# abstract, once
# write_abstract_lef obstructs the bounding box of the shapes, which stops short of the
# outline, and TopMetal1 over the straps. The obstructions are replaced by the whole outline
# on Metal1 to Metal5, so TopMetal1 holds only the supply pins and TopMetal2 nothing.
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/upa.lef.raw
  set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $units}] \
    [expr {double([$die yMin]) / $units}] [expr {double([$die xMax]) / $units}] \
    [expr {double([$die yMax]) / $units}]]
  set stream [open $views/upa.lef.raw]
  set text [read $stream]
  close $stream
  set obstructions "  OBS\n"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append obstructions "    LAYER $layer ;\n      RECT $outline ;\n"
  }
  append obstructions "  END\n"
  if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
    puts "views: no OBS section in $views/upa.lef.raw"
    exit 1
  }
  set stream [open $views/upa.lef w]
  puts -nonewline $stream $text
  close $stream
  file delete $views/upa.lef.raw
}
