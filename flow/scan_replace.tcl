# SCAN FLOPS
# Each flop takes its scan twin under the same name, and the stitch after global placement wires
# SCD and SCE by location.
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan
  } elseif {[string match sg13g2_df* [$master getName]]} {
    incr plain
  }
}
puts "scan_replace: $scan scan flops, $plain plain flops left"
if {$plain > 0} {
  error "scan_replace left $plain flops without a scan twin"
}
