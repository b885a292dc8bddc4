# sign-off sets SIGNOFF_MODE to func or shift; the flow leaves it unset and gets the functional
# clocks with test_mode and scan_en free, so that the shift paths get hold repair too
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}
if {$mode ni {flow func shift}} {
    error "upa.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    set clk_period 40.0
    set hclk_period 40.0
} else {
    set clk_period 8.695
    set hclk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test inputs
if {$mode eq "func"} {
    # test_mode is tied low in the application
    set_case_analysis 0 [get_ports test_mode]
    # scan_en is tied low in the application
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # the tester holds test_mode high through the scan test
    set_case_analysis 1 [get_ports test_mode]
    # this mode times the chains while they shift
    set_case_analysis 1 [get_ports scan_en]
}

# port drive and load
# The hand-off views leave the driving cells out, because write_timing_model would count
# them into every arc of the macro's model.
if {![info exists ::env(UPA_VIEWS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 24 [current_design]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set bound 8.0

set samples [get_ports {smp_i[*] smp_q[*] smp_valid}]
set strobes [get_ports {stb_symbol stb_frame}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]

if {$mode ne "shift"} {
    # samples and strobes from the channelizer and the timing block
    set_input_delay {*}$core -max 3.5 $samples
    set_input_delay {*}$core -min 0.0 $samples
    set_input_delay {*}$core -max 4.3 $strobes
    set_input_delay {*}$core -min 0.0 $strobes

    # AHB-Lite slave and interrupt
    set_input_delay {*}$fabric -max 9.0 $ahb_inputs
    set_input_delay {*}$fabric -min 0.0 $ahb_inputs
    set_output_delay {*}$fabric -max 9.0 $fabric_outputs
    set_output_delay {*}$fabric -min 0.0 $fabric_outputs
} else {
    # while the chains shift, every scan flop takes its scan input and the fabric samples no
    # output, so the functional ports only get a bound from the clock edge
    set_input_delay {*}$core 0.0 [concat $samples $strobes]
    set_input_delay {*}$fabric 0.0 $ahb_inputs
    set_output_delay {*}$fabric 0.0 $fabric_outputs
    # the scan flops ignore functional inputs during shift, so these are only bounded
    set_max_delay $bound -from [concat $samples $strobes $ahb_inputs]
    # the fabric samples no output during shift, so these are only bounded
    set_max_delay $bound -to $fabric_outputs
}

# scan chains, once the flow has stitched them. Each port is timed on the clock of its chain.
set core_scan_inputs {}
set core_scan_outputs {}
set fabric_scan_inputs {}
set fabric_scan_outputs {}
set scan_ports [get_ports -quiet {scan_in_* scan_out_*}]
if {[llength $scan_ports]} {
    set fabric_pins [lmap pin [concat [all_registers -clock hclk -data_pins] [all_registers -clock hclk -clock_pins]] {
        get_full_name $pin
    }]
}
foreach port $scan_ports {
    if {[get_property $port direction] eq "input"} {
        set register [get_fanout -from $port -flat -endpoints_only]
        set way inputs
    } else {
        set register [get_fanin -to $port -flat -startpoints_only]
        set way outputs
    }
    # a chain end can reach more than one pin once hold buffers are in, all on one clock
    set side core
    foreach pin $register {
        if {[get_full_name $pin] in $fabric_pins} {
            set side fabric
        }
    }
    lappend ${side}_scan_$way $port
}

# the tester's budgets while the chains shift, and the whole period in the other modes
set scan_budget [expr {$mode eq "shift" ? 16.0 : 0.0}]
foreach {clock inputs outputs} [list $core $core_scan_inputs $core_scan_outputs $fabric $fabric_scan_inputs $fabric_scan_outputs] {
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $scan_budget $inputs
        set_input_delay {*}$clock -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $scan_budget $outputs
        set_output_delay {*}$clock -min 0.0 $outputs
    }
}
set scan_inputs [concat $core_scan_inputs $fabric_scan_inputs]
set scan_outputs [concat $core_scan_outputs $fabric_scan_outputs]
if {$mode eq "func" && [llength $scan_ports]} {
    # the chip ties the scan inputs in the application, so their paths are only bounded
    set_max_delay $bound -from $scan_inputs
    # nothing reads the scan outputs in the application, so these are only bounded
    set_max_delay $bound -to $scan_outputs
}

# test_mode and scan_en settle long before the clocks run, so when free they get no budget of
# their own; the flow keeps them free only so that the shift paths are timed for hold
if {$mode eq "flow"} {
    set_input_delay {*}$core 0.0 [get_ports {test_mode scan_en}]
}

# resets: the bound counts from the port, not from the clock arrival
set_input_delay 0.0 -clock clk [get_ports rst_n]
# rst_n asserts and releases at any time, and only the reset synchronizers sample it, so it is
# only bounded
set_max_delay $bound -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to either clock
set_false_path -hold -from [get_ports rst_n]
if {$mode ne "shift"} {
    # hresetn is an AHB-Lite input, so recovery and removal are timed at every hclk register
    # that it clears
    set_input_delay {*}$fabric -max 9.0 [get_ports hresetn]
    set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]
} else {
    # while the chains shift, the tester holds hresetn released and test_mode takes it straight to
    # every clear, so it is only bounded
    set_input_delay 0.0 -clock hclk [get_ports hresetn]
    set_max_delay $bound -ignore_clock_latency -from [get_ports hresetn]
    # hresetn does not change while the chains shift, so it has no hold relation
    set_false_path -hold -from [get_ports hresetn]
}
if {$mode eq "flow"} {
    # with test_mode free, hresetn also reaches the core side's clears through the scan bypass,
    # a path that only the shift mode times
    set_false_path -from [get_ports hresetn] -to [get_clocks clk]
}

# crossings: clk and hclk are asynchronous, and every crossing goes through a synchronizer or a
# Gray-coded pointer, so its delay is only bounded, below one core period
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# hclk to clk, bounded as above
set_max_delay $bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# a crossing has no hold relation between the two clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# hclk to clk, no hold relation as above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
