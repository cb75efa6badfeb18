export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rld_tile
export DESIGN_NICKNAME = rld_tile
FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))

# synthesis is done beforehand: the netlist and the layout's constraints come from build/
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(WORK_HOME)/flow.sdc
export SYNTH_HIERARCHICAL = 0

# corners: slow for setup, fast for hold
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# wire parasitics of every stage: the kit's layer and via resistances, and each layer's
# capacitance as extraction reads it
# Detailed placement loads the platform's own settings after its first hook, so the second loads
# these again before the database is written. Routed wires of the tile take 126 vias a mm (global
# route of tile run 3: 140,237 vias on 1,114,279 um), which the estimates before routing add to
# the wires' own resistance.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/../../scripts/set_rc.tcl
export POST_DETAIL_PLACE_TCL = $(LAYER_PARASITICS_FILE)
# capacitance per um of each layer as the kit's extraction rules read the level's routed nets
# (tile run 4, from make layer-capacitance)
export RLD_LAYER_CAPACITANCE = Metal2 0.151 Metal3 0.138 Metal4 0.141 Metal5 0.103
export RLD_ESTIMATE_LAYERS = Metal2 Metal3 Metal4 Metal5
export RLD_WIRE_VIAS_PER_MM = 126

# floorplan: 600 um wide, with the rows fixed at RTL freeze
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
# rows of the outline fixed at RTL freeze: 600 x 910.98 um
export RLD_TILE_ROWS = 237
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# scan: flops swapped after the floorplan, chains stitched after the first global placement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_V = Metal2
export IO_PLACER_H = Metal3

# placement
export PLACE_DENSITY = 0.74
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# configuration registers copied near their loads where placed timing needs it
export PRE_CTS_TCL = $(FLOW_DIR)/clone.tcl
export CLONE_REGISTERS = coef mode
export CLONE_SLACK = 0.15

# clock tree
# The library limits every net to a fanout of 8, clock nets too, so leaf clusters hold at most
# eight sinks. The tree builder's own slew aim at the registers, 0.084 ns at the slow corner, let a
# leaf drive four or five of them: 571 leaves and 234 buffers above them for 2,670 registers (tile
# run 5), where eight a leaf need 334. Leaves aim at 0.16 ns (about 0.1 ns at the typical corner,
# against sign-off's 0.15 ns), where the registers' clock-pin energy is still flat. The skew bound
# keeps the tree from spending skew on timing.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SLEW = 0.16
export CTS_MAX_SKEW = 0.15
# The router's options for the slew aim and the skew bound come from the tools' make include.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
# After the tree, cells on paths with slack above this margin are made smaller for power, before the
# repair; sign-off has read setup about 0.12 ns under the tree's estimate (tile run 5: +0.602 after
# the tree, +0.480 at sign-off), and the floor at sign-off is +0.30 ns.
export CTS_RECOVER_POWER_MARGIN = 0.5
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# filler cells only, since decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# repair of the routed tile where extracted timing still fails
# The flow clears the repair settings before this stage, so they are passed under names of its own.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ECO_FILL_CELLS = $(FILL_CELLS)
export ECO_ROUTE_ITERATIONS = 64

export NUM_CORES = 4
