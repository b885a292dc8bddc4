# Boundary registers are brought up to the margin after the ordinary repair. With buffer
# insertion allowed, repair strung up to 36 single-fanout buffers in series on side paths of
# u_twiddle6 within 40 um, which then became the unit's worst paths, so such chains are taken
# out and the rest is repaired by sizing, pin swaps and cloning only.
source [file join [file dirname [info script]] balance_margin.tcl]
repair_timing_helper -setup

# chains of three or more buffers that each drive only the next
set block [ord::get_db_block]
set next {}
set has_prev {}
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set sinks [lmap sink [[$term getNet] getITerms] {expr {[$sink isInputSignal] ? [$sink getInst] : [continue]}}]
      if {[llength $sinks] == 1 && [llength [[$term getNet] getBTerms]] == 0 \
          && [string match *rebuffer* [[lindex $sinks 0] getName]]} {
        dict set next [$inst getName] [[lindex $sinks 0] getName]
        dict set has_prev [[lindex $sinks 0] getName] 1
      }
    }
  }
}
# a chain whose buffers sit within a few rows of each other is no repeater chain
set chained {}
set dbu [$block getDbUnitsPerMicron]
foreach head [dict keys $next] {
  if {[dict exists $has_prev $head]} {
    continue
  }
  set chain [list $head]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }
  if {[llength $chain] < 3} {
    continue
  }
  set distance 0
  set previous {}
  foreach name $chain {
    set location [[$block findInst $name] getLocation]
    if {$previous ne ""} {
      set distance [expr {$distance + abs([lindex $location 0] - [lindex $previous 0]) \
        + abs([lindex $location 1] - [lindex $previous 1])}]
    }
    set previous $location
  }
  if {$distance / double($dbu) / ([llength $chain] - 1) < $::env(UPA_BALANCE_CHAIN_SPACING)} {
    lappend chained {*}$chain
  }
}
puts "balance_repair: [llength $chained] buffers in chains of three or more spaced under $::env(UPA_BALANCE_CHAIN_SPACING) um"
# an empty list would make remove_buffers take out every buffer
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics $::balance_parasitics
}
repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone
source [file join [file dirname [info script]] balance_margin_off.tcl]
