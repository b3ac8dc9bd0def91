source $::env(PROJECT_ROOT)/flow/platform/rc.tcl

# ROUTING CAPACITY
# Placement keeps the floorplan's adjustments. The router overflowed on Metal2 and Metal3 alone, at the
# mouths of the data to code channels, beside the victim buffer and in the centre gap, while every such
# edge still had free tracks, so the router is offered more of both layers than placement assumed.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
