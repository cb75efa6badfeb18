# routing resources by layer for global and detailed routing
# Metal2 keeps its reserve for pin access. The horizontal layers above it carry
# the long wires between the SRAM band, the feeder band and the tiles and have
# few pins, so less of them is held back than during placement.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_global_routing_layer_adjustment TopMetal1-TopMetal2 0.05
