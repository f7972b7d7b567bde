# SETUP REPAIR AT PLACEMENT
# Setup is repaired on placement parasitics before legalization, so the slack read after placement
# already includes sizing and rebuffering. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
