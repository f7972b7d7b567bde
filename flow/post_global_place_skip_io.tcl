# SCAN STITCHING
set scan_stitch $::env(FLOW_DIR)/scan_stitch.tcl
if { [file exists $scan_stitch] } {
  source $scan_stitch
}
