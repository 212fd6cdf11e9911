# ============================================================================
# fastroute.tcl : bank global routing layers and adjustments
# ============================================================================

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The vertical layers carry the data channels' through nets, and cell pins
# reach them only by vias, so they keep less in reserve than M2 and M4.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 $::env(VERTICAL_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 $::env(VERTICAL_LAYER_ADJUSTMENT)
