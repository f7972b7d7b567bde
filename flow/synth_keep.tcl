# UNIT HIERARCHY
# The units stay whole modules, so every cell of a unit keeps the unit's instance name as its prefix
# (u_ingress/, u_transmit/, u_reverse/, u_clock_reset/). The floorplan scripts find cells by these prefixes.
setattr -mod -set keep_hierarchy 1 ingress$* transmit$* reverse$* clock_reset$*
