# Extraction of a routed database for an ECO round, in a session of its own, with the kit's
# OpenRCX rules and the cut resistances of the kit's technology LEF. The rules are nominal: the
# slow corner takes 1.12 times their capacitance and the fast corner 0.88 times, the spread
# that the kit gives for maximum and minimum RC. Writes UPA_ECO_SPEF_slow.spef and _fast.spef.
proc upa_cut_resistances {lef} {
  set values {}
  set layer ""
  set type ""
  set stream [open $lef]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
      set type $kind
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set type ""
    }
  }
  close $stream
  return $values
}

read_db $::env(UPA_ECO_ODB)
set cuts [upa_cut_resistances $::env(UPA_TECH_LEF)]
if {[dict size $cuts] < 5} {
  puts "eco_extract: found [dict size $cuts] cut resistances in $::env(UPA_TECH_LEF)"
  exit 1
}
dict for {layer ohms} $cuts {
  set found [[ord::get_db_tech] findLayer $layer]
  if {$found ne "NULL"} {
    $found setResistance $ohms
  }
}
puts "eco_extract: cut resistances $cuts"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(UPA_RCX_RULES)
set nominal $::env(UPA_ECO_SPEF)_nominal.spef
write_spef $nominal

set stream [open $nominal]
set text [read $stream]
close $stream
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub -line {^\*C_UNIT\s+1\s+PF\s*$} $text "*C_UNIT $scale PF" scaled]} {
    puts "eco_extract: no '*C_UNIT 1 PF' line in $nominal"
    exit 1
  }
  set stream [open $::env(UPA_ECO_SPEF)_$corner.spef w]
  puts -nonewline $stream $scaled
  close $stream
}
file delete $nominal
puts "eco_extract: wrote $::env(UPA_ECO_SPEF)_slow.spef and _fast.spef"
