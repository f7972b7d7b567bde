# BANK GATE TEST ENABLES
# Synthesis ties the test enable of each bank gate low. It is joined to scan_en here, so that shift
# mode clocks every flop behind a bank gate.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set joined 0
foreach inst [$block getInsts] {
  if {[string match *clock_gate_bank_* [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
    set pin [$inst findITerm SCE]
    $pin disconnect
    $pin connect $scan_enable
    incr joined
  }
}
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {[string match sg13g2_tiel* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
      && [llength [[$output getNet] getITerms]] == 1 && [llength [[$output getNet] getBTerms]] == 0} {
    set net [$output getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "post_floorplan: $joined bank gates on scan_en"

# SCAN FLOP REPLACEMENT
# Scan flops are swapped in before the power grid exists, because scan_replace fails on a database with a grid.
set scan_replace $::env(FLOW_DIR)/scan_replace.tcl
if { [file exists $scan_replace] } {
  source $scan_replace
}
