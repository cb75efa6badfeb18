# routing resources by layer
# Metal2 carries most pin access and is kept lightly loaded, which more than halves detailed routing
# against a flat reduction. The placement stages keep the flat figure of fastroute.tcl.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
