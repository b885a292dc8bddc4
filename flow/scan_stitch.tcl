source [file join [file dirname [info script]] scan_order.tcl]

proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set block [ord::get_db_block]
set longest $::env(UPA_SCAN_MAX_LENGTH)
set enable [[$block findBTerm scan_en] getNet]
if {[$block findBTerm scan_in_0] ne "NULL"} {
  utl::error FLW 920 "scan chains are stitched already"
}

# scan enables, and scan flops by clock root
set flops {clk {} hclk {}}
set roots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
    utl::error FLW 921 "[$inst getName] ($master) has no scan input"
  }
  set scan_enable [$inst findITerm SCE]
  if {$scan_enable ne "NULL" && [$scan_enable getNet] ne $enable} {
    $scan_enable connect $enable
  }
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $roots $key]} {
    dict set roots $key [clock_root $clock_net]
  }
  set root [dict get $roots $key]
  if {![dict exists $flops $root]} {
    utl::error FLW 922 "[$inst getName]: clock $key reaches neither clk nor hclk"
  }
  dict lappend flops $root $inst
}

# order, then cut into the fewest chains of nearly equal length. A cut that would follow a
# first stage moves past its second.
set chains {}
foreach root {clk hclk} {
  set insts [dict get $flops $root]
  set count [llength $insts]
  if {$count == 0} {
    continue
  }
  set pairs [synchronizer_pairs $insts]
  set order [chain_order $insts $pairs]
  set parts [expr {($count + $longest - 1) / $longest}]
  set start 0
  for {set part 1} {$part <= $parts} {incr part} {
    set end [expr {round(double($part) * $count / $parts)}]
    if {$end < $count && [dict exists $pairs [lindex $order [expr {$end - 1}]]]} {
      incr end
    }
    lappend chains [list $root [lrange $order $start [expr {$end - 1}]]]
    set start $end
  }
}

# stitch, ports from scan_in_0 and scan_out_0
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s %10s  %s" chain clock flops wire_um "first and last flop"]
set number 0
foreach chain $chains {
  lassign $chain root order
  if {[llength $order] > $longest} {
    utl::error FLW 924 "chain $number has [llength $order] flops"
  }

  set input [odb::dbNet_create $block scan_in_$number]
  set port [odb::dbBTerm_create $input scan_in_$number]
  $port setIoType INPUT
  $port setSigType SIGNAL

  set previous $input
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
  }

  set port [odb::dbBTerm_create $previous scan_out_$number]
  $port setIoType OUTPUT
  $port setSigType SIGNAL

  set wire [wire_length $order]
  puts $report [format "%-6d %-6s %7d %10d  %s %s" $number $root [llength $order] $wire \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts "scan stitch: chain $number on $root, [llength $order] flops, $wire um from flop to flop"
  incr number
}
close $report
