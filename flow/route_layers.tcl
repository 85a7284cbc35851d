# ============================================================================
# route_layers.tcl  Signal layers and their global routing capacity
# ============================================================================

# Metal2 carries most pin access and Metal3 most short hops, so the global
# router leaves them room for the detailed router. Set here and not at the
# floorplan, because the placer would read the reduced capacity as crowding
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
