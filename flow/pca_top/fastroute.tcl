# ============================================================================
# fastroute.tcl : global routing layers and capacity of the top
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Vertical tracks beside the bank stack bind the top, so Metal2 and Metal4
# keep no reserve there, and Metal3 and Metal5 keep less than in the
# partition. The top's cells are mostly registers and buffers in rows of
# moderate density, and detailed routing ended clean with these reserves.
set_global_routing_layer_adjustment Metal2 0.00
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.00
set_global_routing_layer_adjustment Metal5 0.10
