source flow/scripts/fastroute.tcl

# every wire between the column's north and south halves crosses its middle, which needs
# the vertical layers with little held back; the router's own iterations take up the rest
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.0
