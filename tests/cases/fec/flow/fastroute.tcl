# Routing layers and the capacity cut that placement sees

# Placement's routability estimate reads this cut. Global routing sets its own, steeper one in pre_grt.tcl.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
