# Metal2 holds most pin access and Metal3 the short hops, so both keep spare tracks for the
# detailed router; the upper layers carry the long wires
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
