# SCAN STITCHING
set scan_stitch $::env(FLOW_DIR)/scan_stitch.tcl
if { [file exists $scan_stitch] } {
  source $scan_stitch
}

# RESET TREES
# The trees are built here, on the positions of the first placement. Their buffers are dont-touch
# through the timing-driven global placement, which would otherwise remove them and buffer the reset
# nets as chains of buf_1.
source $::env(FLOW_DIR)/reset_tree.tcl
