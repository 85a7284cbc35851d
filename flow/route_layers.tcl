# ============================================================================
# route_layers.tcl  Signal layers and their global routing capacity
# ============================================================================

# Metal2 carries most pin access and Metal3 most short hops, so the global
# router leaves them room for the detailed router. Set here and not at the
# floorplan, because the placer would read the reduced capacity as crowding.
# Larger reserves left gcell edges over capacity at the mouth of the middle
# golden channel of bank A and between the line memories, where the wires
# have no other way out, while a quarter of the die's tracks is used
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

# The design repair that follows the global route keeps 10% of each
# capacitance limit free. A buffer whose estimate passed read 303.6 fF on its
# extracted net against a limit of 300 fF. Earlier stages keep no margin,
# since their estimates are too rough for one to be worth its buffers
set ::env(CAP_MARGIN) 10
