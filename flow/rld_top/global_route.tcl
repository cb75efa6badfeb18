# routing resources by layer for global and detailed routing
# Metal2 keeps its reserve for pin access. The horizontal layers above it carry
# the long wires between the SRAM band, the feeder band and the tiles and have
# few pins, so less of them is held back than during placement.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.05
# The TopMetal layers keep no reserve: with two tracks or fewer in a gcell, 5% took a whole track
# off the capacity, and TopMetal1 overflowed by 78 where wires drop from it to the SRAM pins and
# the feeder band (top run 17). Without it TopMetal1 held 1.6 wires a gcell against one.
set_global_routing_layer_adjustment TopMetal1-TopMetal2 0.0
