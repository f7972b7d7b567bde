# UNIT HIERARCHY
# The units stay whole modules, so every cell of a unit keeps the unit's instance name as its prefix
# (u_ingress/, u_transmit/, u_reverse/, u_clock_reset/). The floorplan scripts find cells by these prefixes.
setattr -mod -set keep_hierarchy 1 ingress$* transmit$* reverse$* clock_reset$*

# REGISTER IDENTITY
# Register arrays are mapped to flip-flops here and every flip-flop is kept, so that synthesis folds no
# equal registers together. The RTL check pairs each RTL register with a flip-flop of its own name.
memory_collect
memory_map
setattr -set keep 1 t:$*dff*
