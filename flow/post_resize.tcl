# TEST CONTROLS
set_case_analysis 0 [get_ports {scan_en test_mode}]

# SETUP REPAIR AT PLACEMENT
# Setup is repaired on placement parasitics before legalization, and the slack read after placement
# already includes sizing and rebuffering. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
