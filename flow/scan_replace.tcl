# before the power grid, because scan_replace crashes on this kit once the grid exists
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan
  } elseif {[string match sg13g2_df* $name]} {
    incr plain
  }
}
puts "scan replace: $scan scan flops, $plain plain flops left"
if {$plain > 0} {
  error "scan replace left $plain flops without a scan twin"
}
