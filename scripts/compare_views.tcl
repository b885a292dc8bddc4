# read_liberty.tcl and the constraints use the names corner and side for their own
set compared $::env(UPA_COMPARE_CORNER)
set subject $::env(UPA_COMPARE_SIDE)
set mode $::env(UPA_COMPARE_MODE)
set views $::env(UPA_VIEWS_DIR)
set label ${compared}_$mode

# the mode's constraints with the budgets counted from the clock pins
# Both sides read this copy of the hand-off SDC. The chip knows no register inside the block,
# so the two -reference_pin lists are the only lines that change.
set stream [open $views/upa_$mode.sdc]
set text [read $stream]
close $stream
set count [regsub -all -line {^set (core|fabric) \[list (-clock \w+) -reference_pin .*$} $text \
  {set \1 [list \2]} text]
if {$count != 2} {
  puts "compare-views: upa_$mode.sdc lacks the reference pins of core and fabric"
  exit 1
}
file mkdir $views/compare
set constraints $views/compare/upa_${mode}_${subject}_$compared.sdc
set stream [open $constraints w]
puts -nonewline $stream $text
close $stream

# ideal edges first, then the ports driven as in the constraints
# A driving cell cannot be taken off again, so the constraints are read without the drivers and
# the project's set_driving_cell line is added for the second pass.
set ::env(UPA_VIEWS) 1
if {![regexp -line {^\s*(set_driving_cell\s.*)$} $text -> driver]} {
  puts "compare-views: no set_driving_cell in upa_$mode.sdc"
  exit 1
}

if {$subject eq "flat"} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $views/upa_$compared.spef
} else {
  # the model alone in a top of its own, with the kit's cells for the drivers
  set library $::env(UPA_COMPARE_LIB)
  set view [file rootname [file tail $library]]
  if {![file exists $library]} {
    puts "compare-views: no $library"
    exit 1
  }
  if {[catch {read_liberty $library} message] || [get_lib_cells -quiet */upa] eq ""} {
    puts "compare-views: $library cannot be read: $message"
    exit 1
  }
  # the earliest clock-to-output of the hand-off is in a library of its own
  if {[info exists ::env(UPA_COMPARE_EARLY_LIB)]} {
    set early $::env(UPA_COMPARE_EARLY_LIB)
    if {![file exists $early] || [catch {read_liberty -min $early} message]} {
      puts "compare-views: $early cannot be read"
      exit 1
    }
  }
  read_liberty $::env(UPA_STDCELL_LIB)
  set stream [open $library]
  set text [read $stream]
  close $stream
  set ports {}
  foreach {line kind name} [regexp -all -inline -line {^    (pin|bus)\("([^"]+)"\)} $text] {
    if {[string first {[} $name] >= 0} {
      continue
    }
    if {$kind eq "bus"} {
      if {![regexp "type \\(\"?$name\"?\\) \{\[^\}\]*bit_from : (\\d+);\[^\}\]*bit_to : (\\d+);" $text -> from to]} {
        puts "compare-views: no type for bus $name in $view.lib"
        exit 1
      }
      lappend ports "\[$from:$to\] $name"
    } else {
      lappend ports $name
    }
  }
  set directions {}
  foreach {line name direction} [regexp -all -inline -line {^    (?:pin|bus)\("([^"]+)"\) \{\n\s+(?:bus_type : \S+\n\s+)?direction : (\w+);} $text] {
    dict set directions $name $direction
  }
  set netlist $views/compare/upa_model_$label.v
  set stream [open $netlist w]
  puts $stream "module upa_model ([join [lmap port $ports {lindex $port end}] {, }]);"
  foreach port $ports {
    puts $stream "  [dict get $directions [lindex $port end]] $port;"
  }
  puts $stream "  upa u_upa ([join [lmap port $ports {format .%s(%s) [lindex $port end] [lindex $port end]}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $netlist
  link_design upa_model
}

# the chip's derates and no other margin
read_sdc $constraints
set_clock_uncertainty 0.0 [all_clocks]

# worst slack of each port by clock, check and edge at the port
# The launch clock names an output's row and the capture clock an input's; an end without a
# clock (an unclocked pin under a bound) gets "-". A port with no constrained end gets a row of
# its own, so that the two sides can be held port by port. A port whose every end is only
# bounded (set_max_delay) has one row for each edge under "bound", its worst end whatever the
# clock, since the model cannot hold an end without a clock.
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach drive {ideal sdc} {
  if {$drive eq "sdc"} {
    eval $driver
  }
  set stream [open $views/compare/${subject}_${label}_$drive.tsv w]
  puts $stream [join {port direction side transition clock slack arrival required bounded} \t]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clocks || $direction ni {input output}} {
      continue
    }
    set found 0
    foreach {path_side transition} {max rise max fall min rise min fall} {
      set way [expr {$direction eq "input" ? "-${transition}_from" : "-${transition}_to"}]
      set ends {}
      set bound 1
      foreach path_end [find_timing_paths $way $port -path_delay $path_side -group_path_count 1000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path_end slack]
        # a bound reaching a pin of the model that has no arc ends on the model's boundary, where
        # flat timing finds no end, so it is no arc of the model
        if {$subject ne "flat" && $direction eq "input" && [$path_end target_clk] in {"" NULL}} {
          continue
        }
        if {![$path_end is_unconstrained] && [string is double -strict $slack]} {
          lappend ends $path_end
          set bound [expr {$bound && [$path_end is_path_delay]}]
        }
      }
      set worst {}
      foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {$direction eq "output"} {
          set clock [get_property $path_end startpoint_clock]
        } else {
          set clock [$path_end target_clk]
        }
        set clock [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
        if {$bound && $path_side eq "max"} {
          set clock bound
        }
        if {[dict exists $worst $clock] && [lindex [dict get $worst $clock] 0] <= $slack} {
          continue
        }
        dict set worst $clock [list $slack [format %.4f [expr {[$path_end data_arrival_time] * 1e9}]] \
          [format %.4f [expr {[$path_end data_required_time] * 1e9}]] [$path_end is_path_delay]]
      }
      dict for {clock row} $worst {
        puts $stream [join [list $name $direction $path_side $transition $clock \
          [format %.4f [lindex $row 0]] {*}[lrange $row 1 end]] \t]
        set found 1
      }
    }
    if {!$found} {
      puts $stream [join [list $name $direction - - - - - - -] \t]
    }
  }
  close $stream
  puts "compare-views: wrote $views/compare/${subject}_${label}_$drive.tsv"
}

# input slews under the constraints' driver, which index the model's input constraints
set stream [open $views/compare/${subject}_${label}_slews.tsv w]
puts $stream [join {port rise_max fall_max rise_min fall_min} \t]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clocks || [get_property $port direction] ne "input"} {
    continue
  }
  set slews [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    format %.5f [get_property $port $property]
  }]
  puts $stream [join [list $name {*}$slews] \t]
}
close $stream
puts "compare-views: wrote $views/compare/${subject}_${label}_slews.tsv"
