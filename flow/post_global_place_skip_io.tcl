# SCAN STITCHING
set scan_stitch $::env(FLOW_DIR)/scan_stitch.tcl
if { [file exists $scan_stitch] } {
  source $scan_stitch
}

# RESET TREES
# The trees are built here, on the positions of the first placement, because timing-driven global
# placement buffers the reset nets itself.
source $::env(FLOW_DIR)/reset_tree.tcl
