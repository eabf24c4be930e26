# Lower layers carry the cells' pins and the densest local wiring, so the
# router is given less of Metal2 and Metal3 and keeps the detailed router's
# share of Metal2 small.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
