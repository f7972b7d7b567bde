# GLOBAL ROUTE LAYERS
source $::env(FLOW_DIR)/route_layers.tcl

# The last overflow sat at the east mouth of replay channel D, all of it horizontal on Metal3 and
# Metal5, where the replay read data, the scheduler's delay line and the trunk's branches leave for
# the east band. Both layers keep more of their tracks at global route. Placement still sees the
# settings of route_layers.tcl.
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal5 0.10
