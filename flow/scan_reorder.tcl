source [file join [file dirname [info script]] scan_order.tcl]

# scan inputs and scan outputs that a net reaches through buffers, and the buffers on the way
proc scan_reach {net} {
  set flops {}
  set ports {}
  set buffers {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out_* [$bterm getName]]} {
        lappend ports $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend flops $inst
      } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend waiting [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $flops $ports $buffers]
}

set block [ord::get_db_block]
set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_in_* [$bterm getName]]} continue
  $bterm getName
}]]

# each chain's flops again in order of their places after global placement. The ports, and the
# flops that each chain holds, stay as they were stitched.
set passed {}
set total_before 0
set total_after 0
foreach name $inputs {
  set number [string range $name [string length scan_in_] end]

  set net [[$block findBTerm $name] getNet]
  set order {}
  set head NULL
  while 1 {
    lassign [scan_reach $net] next ends buffers
    lappend passed {*}$buffers
    if {[llength $next] + [llength $ends] != 1} {
      utl::error FLW 925 "chain $number reaches [llength $next] flops and [llength $ends] outputs after [llength $order] flops"
    }
    if {[llength $ends]} {
      break
    }
    set flop [lindex $next 0]
    if {$head eq "NULL"} {
      set head [[$flop findITerm SCD] getNet]
    }
    lappend order $flop
    set net [[$flop findITerm Q] getNet]
  }

  # the port buffer of scan_out_N moves to the new last flop
  set tail NULL
  foreach iterm [[[$block findBTerm scan_out_$number] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set tail [[$iterm getInst] findITerm A]
    }
  }
  if {$tail eq "NULL"} {
    utl::warn FLW 926 "scan_out_$number has no port buffer, chain $number keeps its order"
    continue
  }

  set pairs {}
  dict for {first second} [synchronizer_pairs $order] {
    if {$second in $order} {
      dict set pairs $first $second
    }
  }
  set reordered [chain_order $order $pairs]
  set before [wire_length $order]
  set after [wire_length $reordered]
  incr total_before $before
  if {$after >= $before} {
    incr total_after $before
    continue
  }
  incr total_after $after

  foreach inst $order {
    [$inst findITerm SCD] disconnect
  }
  set previous $head
  foreach inst $reordered {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  $tail disconnect
  $tail connect $previous
  puts "scan reorder: chain $number, $before um to $after um from flop to flop"
}

# buffers that drove nothing but a moved scan input
set removed {}
set idle 1
while {$idle} {
  set idle 0
  foreach buffer [lsort -unique $passed] {
    if {[dict exists $removed $buffer]} {
      continue
    }
    set output [[$buffer findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      dict set removed $buffer 1
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      set idle 1
    }
  }
}
puts "scan reorder: $total_before um to $total_after um in all chains, [dict size $removed] idle buffers removed"
