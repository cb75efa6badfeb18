# Every wire between the bands climbs over the SRAMs or squeezes through the
# column gaps, so less is held back than in a block of cells alone.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1
# a reserve on the TopMetal layers rounds their one or two tracks a gcell down
set_global_routing_layer_adjustment TopMetal1-$::env(MAX_ROUTING_LAYER) 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
