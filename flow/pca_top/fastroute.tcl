# ============================================================================
# fastroute.tcl : global routing layers and capacity of the top
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The top has few cells under its long buses, so Metal2 and Metal3 keep a
# smaller reserve for pin access than in the partition. With the partition's
# reserve the logic column beside the southern banks overflowed.
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
