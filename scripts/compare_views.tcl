# read_liberty.tcl and the constraints use the names corner and side for their own
set compared $::env(UPA_COMPARE_CORNER)
set subject $::env(UPA_COMPARE_SIDE)
set views $::env(UPA_VIEWS_DIR)
set view [dict get {slow upa_slow_1p08V_125C fast upa_fast_1p32V_m40C} $compared]

if {$subject eq "flat"} {
  # the routed block with the constraints of the views, minus the ports' drivers
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $views/upa_$compared.spef
  set ::env(SIGNOFF_MODE) func
  set ::env(UPA_VIEWS) 1
  set ::clock_tree_built 1
  read_sdc $::env(UPA_SDC)
  set_propagated_clock [all_clocks]
  set periods {}
  foreach clock [all_clocks] {
    dict set periods [get_name $clock] [get_property $clock period]
  }
} else {
  # the model in a top of its own, clocks at the pins, each port with a zero budget on its
  # clock in the flat timing, the same load, and no uncertainty or derate of its own
  read_liberty $views/$view.lib
  set stream [open $views/$view.lib]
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
  set stream [open $views/upa_model_$compared.v w]
  puts $stream "module upa_model ([join [lmap port $ports {lindex $port end}] {, }]);"
  foreach port $ports {
    puts $stream "  [dict get $directions [lindex $port end]] $port;"
  }
  puts $stream "  upa u_upa ([join [lmap port $ports {format .%s(%s) [lindex $port end] [lindex $port end]}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $views/upa_model_$compared.v
  link_design upa_model

  set flat [open $views/compare_flat_$compared.tsv]
  gets $flat
  set periods {}
  set budgets {}
  while {[gets $flat line] >= 0} {
    lassign [split $line \t] port direction path_side clock figure
    if {$direction eq "clock"} {
      dict set periods $port [lindex [split $line \t] 5]
    } elseif {$clock ne "-" && $direction ne "clock"} {
      dict set budgets $port $clock 1
    }
  }
  close $flat
  dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  # a port with budgets on both clocks is compared on each alone
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $periods] {list -group $clock}]]
  set_load 0.020 [all_outputs]
  dict for {port clocks} $budgets {
    foreach clock [dict keys $clocks] {
      if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0.0 -clock $clock -add_delay [get_ports $port]
      } else {
        set_output_delay 0.0 -clock $clock -add_delay [get_ports $port]
      }
    }
  }
}

# Each port's figures, referred to the clock edge at the block's clock pin as the model's arcs
# are, from the worst path of each side and clock:
#   setup  delay from the port + setup or recovery time - early clock arrival at the register
#   hold   late clock arrival at the register + hold or removal time - delay from the port
#   clock-to-output  arrival at the port from the launch edge at 0
# Uncertainty is left out of all three, so that it stays the chip's own. The path methods
# give seconds, the properties ns.
set stream [open $views/compare_${subject}_$compared.tsv w]
puts $stream [join {port direction side clock figure value delay margin latency slack bounded} \t]
dict for {clock period} $periods {
  puts $stream [join [list $clock clock - - period $period] \t]
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[dict exists $periods $name] || $direction ni {input output}} {
    continue
  }
  set way [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach path_side {max min} {
    foreach path_end [find_timing_paths $way $port -path_delay $path_side -group_path_count 100 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [get_property $path_end slack]
      if {[$path_end is_unconstrained] || ![string is double -strict $slack]} {
        continue
      }
      set arrival [expr {[$path_end data_arrival_time] * 1e9}]
      set start [get_property [lindex [get_property $path_end points] 0] arrival]
      set margin [expr {[$path_end margin] * 1e9}]
      set latency [expr {[$path_end target_clk_delay] * 1e9}]
      set delay [expr {$arrival - $start}]
      if {$direction eq "output"} {
        set figure clock_to_output_$path_side
        set clock [get_property $path_end startpoint_clock]
        set value $arrival
      } else {
        set figure [expr {$path_side eq "max" ? "setup" : "hold"}]
        set clock [$path_end target_clk]
        set value [expr {$path_side eq "max" ? $delay + $margin - $latency : $latency + $margin - $delay}]
      }
      set clock [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
      puts $stream [join [list $name $direction $path_side $clock $figure [format %.4f $value] \
        [format %.4f $delay] [format %.4f $margin] [format %.4f $latency] $slack \
        [$path_end is_path_delay]] \t]
    }
  }
}
close $stream
puts "compare-views: wrote $views/compare_${subject}_$compared.tsv"
