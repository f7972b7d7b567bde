# GLOBAL ROUTE LAYERS
source $::env(FLOW_DIR)/route_layers.tcl

# The last overflow sat at the mouths of the replay channels, all of it horizontal, so Metal3 keeps
# more of its tracks at global route. Placement still sees the 0.5 of route_layers.tcl.
set_global_routing_layer_adjustment Metal3 0.4
