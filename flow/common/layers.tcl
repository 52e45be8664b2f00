# Signal layers and global-route capacity
# Metal2 takes the most pin access and Metal3 the pin escapes, so the global
# router keeps more room free on them; this about halves detailed routing.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
