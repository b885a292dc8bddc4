set insertion_limit 2.7
set skew_limit 0.6
if {[info exists ::env(INSERTION_LIMIT_NS)] && $::env(INSERTION_LIMIT_NS) ne ""} {
    set insertion_limit $::env(INSERTION_LIMIT_NS)
}
if {[info exists ::env(SKEW_LIMIT_NS)] && $::env(SKEW_LIMIT_NS) ne ""} {
    set skew_limit $::env(SKEW_LIMIT_NS)
}
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# slow corner, macros by their own views
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $macros} {
        lappend macros $master
        read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    }
}

# the constraints as committed, with the tree built
set ::clock_tree_built 1
read_sdc $root/constraints/upa.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $root/flow/clock_rc.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF [file tail $::env(CHECK_SPEF)]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# sinks of clk: walk the nets from the port through buffers and inverters, by database names
set registers {}
foreach pin [all_registers -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    dict set registers [[$term getInst] getName]/[[$term getMTerm] getName] 1
}
set sinks {}
set seen {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set name [$inst getName]/[[$term getMTerm] getName]
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        set out [$inst getFirstOutput]
        if {[[$inst getMaster] isBlock]} {
            dict set sinks $name sram
        } elseif {[dict exists $registers $name]} {
            dict set sinks $name flop
        } elseif {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend nets [$out getNet]
            }
        } else {
            # anything else that passes the clock on is a clock gate, a sink in its own right
            dict set sinks $name gate
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend nets [$out getNet]
            }
        }
    }
}

# every register, SRAM clock pins included, hangs on clk or hclk
set missing {}
foreach name [dict keys $registers] {
    if {![dict exists $sinks $name] && "hclk" ni [lmap clock [get_property [sta::find_pin $name] clocks] {get_name $clock}]} {
        lappend missing $name
    }
}

# arrivals of the rising edge, late and early derates applied
set arrivals {}
set count {flop 0 gate 0 sram 0}
dict for {name kind} $sinks {
    set pin [sta::find_pin $name]
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend missing $name
        continue
    }
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $name $kind]
    dict incr count $kind
}
if {![llength $arrivals]} {
    puts "check-clock: no sink of clk is clocked"
    exit 1
}
set sum 0.0
foreach arrival $arrivals {
    set sum [expr {$sum + [lindex $arrival 0]}]
}
set mean [expr {$sum / [llength $arrivals]}]
set last [lindex [lsort -real -index 0 $arrivals] end]
set first [lindex [lsort -real -index 1 $arrivals] 0]
set latest [lindex $last 0]
set earliest [lindex $first 1]
set skew [expr {$latest - $earliest}]

puts "clock clk, slow corner 1.08 V 125 C, derates early 0.95 late 1.05, parasitics $parasitics"
puts [format "sinks: %d registers, %d clock gates, %d SRAM clock pins, %d in all" \
    [dict get $count flop] [dict get $count gate] [dict get $count sram] [llength $arrivals]]
puts [format "mean arrival    %6.3f ns (late)" $mean]
puts [format "earliest        %6.3f ns (early) %s" $earliest [lindex $first 2]]
puts [format "latest          %6.3f ns (late)  %s" $latest [lindex $last 2]]
foreach kind {flop gate sram} label {registers "clock gates" "SRAM pins"} {
    set times {}
    foreach arrival $arrivals {
        if {[lindex $arrival 3] eq $kind} {
            lappend times [lindex $arrival 0]
        }
    }
    if {[llength $times]} {
        puts [format "  %-12s late %6.3f to %6.3f ns" $label [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
}

set failures 0
foreach name $missing {
    puts "MISS sink not clocked by clk: $name"
    incr failures
}
foreach {label value limit} [list "insertion delay" $latest $insertion_limit "skew" $skew $skew_limit] {
    set good [expr {$value <= $limit}]
    puts [format "%s %s %.3f ns, limit %.3f ns" [expr {$good ? "ok  " : "MISS"}] $label $value $limit]
    if {!$good} {
        incr failures
    }
}
if {$failures} {
    puts "check-clock: FAIL"
    exit 1
}
puts "check-clock: pass"
