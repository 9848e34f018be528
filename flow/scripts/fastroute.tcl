# Metal2 crowds first under the cells' pins
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the clock trunks, nets that reach no register, run on the two upper layers
set_routing_layers -clock Metal4-Metal5
