# Every wire between the bands climbs over the SRAMs or squeezes through the
# column gaps, so less is held back than in a block of cells alone.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
