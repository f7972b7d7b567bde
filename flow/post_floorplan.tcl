# SCAN FLOP REPLACEMENT
# Scan flops are swapped in before the power grid exists, because scan_replace fails on a database with a grid.
set scan_replace $::env(FLOW_DIR)/scan_replace.tcl
if { [file exists $scan_replace] } {
  source $scan_replace
}
