# UNIT HIERARCHY
# The units stay whole modules, and the cells of a unit keep its instance name as their prefix
# (u_ingress/, u_transmit/, u_reverse/, u_clock_reset/). The floorplan scripts find cells by these prefixes.
setattr -mod -set keep_hierarchy 1 ingress$* transmit$* reverse$* clock_reset$*

# REGISTER IDENTITY
# Register arrays are mapped to flip-flops here, and the flip-flops are kept to stop synthesis from
# merging equal registers. The RTL check pairs each RTL register with the flip-flop of the same name.
memory_collect
memory_map
setattr -set keep 1 t:$*dff*
