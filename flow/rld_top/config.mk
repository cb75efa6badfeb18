FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
RLD_ROOT := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME = rld_top
export DESIGN_NICKNAME = rld_top
export PLATFORM = ihp-sg13g2

# synthesis is done beforehand: the netlist and the layout's constraints come from build/
export SYNTH_NETLIST_FILES ?= $(RLD_ROOT)/build/rld_top/synth/synth.v
export SDC_FILE ?= $(RLD_ROOT)/build/rld_top/flow.sdc

# macros: the twelve SRAMs and the four lane tiles
export RLD_SRAM_MASTER = RM_IHPSG13_1P_256x64_c2_bm_bist
export RLD_TILE_MASTER = rld_tile
RLD_SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RLD_TILE_DIR ?= $(RLD_ROOT)/build/rld_tile/abstract
export RLD_TILE_LEF ?= $(RLD_TILE_DIR)/rld_tile.lef
# The layout reads a copy of the tile's LEF whose gate areas stand on their pins' layer
# (scripts/antenna_lef.py), so that antenna repair counts a tile input's gates from the pin on, as
# sign-off's antenna check does. With the abstract's own layers (Metal3 to Metal5), the router read
# no violation on two tile inputs of top run 67 where sign-off read ratios of 315.27 and 214.22 on
# Metal3.
export RLD_TILE_ANTENNA_LEF ?= $(RLD_TILE_DIR)/rld_tile_antenna.lef
export RLD_TILE_SLOW_LIB ?= $(RLD_TILE_DIR)/rld_tile_slow.lib
export RLD_TILE_FAST_LIB ?= $(RLD_TILE_DIR)/rld_tile_fast.lib
export RLD_TILE_TYP_LIB ?= $(RLD_TILE_DIR)/rld_tile_typ.lib

export ADDITIONAL_LEFS = $(RLD_SRAM_VIEWS)/lef/$(RLD_SRAM_MASTER).lef $(RLD_TILE_ANTENNA_LEF)
export ADDITIONAL_SLOW_LIBS = $(RLD_SRAM_VIEWS)/lib/$(RLD_SRAM_MASTER)_slow_1p08V_125C.lib $(RLD_TILE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(RLD_SRAM_VIEWS)/lib/$(RLD_SRAM_MASTER)_fast_1p32V_m55C.lib $(RLD_TILE_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(RLD_SRAM_VIEWS)/lib/$(RLD_SRAM_MASTER)_typ_1p20V_25C.lib $(RLD_TILE_TYP_LIB)
export CORNERS = slow fast

# wire parasitics of every stage: the kit's layer and via resistances, and each layer's
# capacitance as extraction reads it
# Detailed placement loads the platform's own settings after its first hook, so the second loads
# these again before the database is written. Routed wires of the top take 43 vias a mm (global
# route of top run 14: 210,202 vias on 4,844,630 um), which the estimates before routing add to
# the wires' own resistance. The TopMetal layers carry a twentieth of the top's wire (top run 14),
# so they are left out of the mean.
export LAYER_PARASITICS_FILE = $(RLD_ROOT)/scripts/set_rc.tcl
export POST_DETAIL_PLACE_TCL = $(LAYER_PARASITICS_FILE)
# capacitance per um of each layer as the kit's extraction rules read the level's routed nets
# (top run 18, from make layer-capacitance)
export RLD_LAYER_CAPACITANCE = Metal2 0.152 Metal3 0.243 Metal4 0.168 Metal5 0.193 TopMetal1 0.144 TopMetal2 0.142
export RLD_ESTIMATE_LAYERS = Metal2 Metal3 Metal4 Metal5
export RLD_WIRE_VIAS_PER_MM = 43

# floorplan: bands from south to north, sizes in um (top floorplan document, section Band heights)
export RLD_ASPECT = 1.4
export RLD_CORE_MARGIN = 10
export RLD_SOUTH_BAND = 160
export RLD_SRAM_CHANNEL = 80
export RLD_SRAM_COLUMN_GAP = 40
export RLD_FEEDER_BAND = 170
export RLD_TILE_CHANNEL = 30
export RLD_SIDE_STRIP = 20
export RLD_RING_PATTERN = *ring*
export RLD_KEEPOUT = 10
# The macro placer turns halos into soft blockages that fill the channels
# between macros, so the rows are cut by the keep-out instead.
export MACRO_PLACE_HALO = 0 0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# scan: flops swapped after the floorplan, chains 16 to 21 stitched after the first global placement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2

# placement
# At a target density of 0.55, 294 of the output FIFO's 2,080 entry registers went to the feeder band,
# and their reads and writes crowded the east column gap (global route overflow of 55 and 252 gcells,
# top run 51 and grade top run 13). At 0.60, 152 did, and the overflow was 25 and 13 gcells (top run
# 53 and grade top run 15).
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export RLD_READ_ROWS = 3
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/registers.tcl

# configuration registers copied near their loads where placed timing needs it
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export CLONE_REGISTERS = u_control.cfg_coef u_control.cfg_mode u_feeder.select
export CLONE_SLACK = 0.15
# register-level clock gates get a copy for each group of registers within this reach (x + y, um)
export CLONE_GATE_REACH = 400

# clock tree and repair
# Leaf clusters hold at most eight sinks for the library's fanout limit. Timing is repaired after
# the tree, once the SRAM clocks hang on it and the port budgets follow it.
export CTS_CLUSTER_SIZE = 8
# The tiles cover over a quarter of the core, so the tree builder would give every level of the tree
# double width and spacing. The trunks cross the SRAM band on TopMetal1, where that layer is the only
# vertical one, so only the root nets keep the wider rule. The tree is built of buffers alone: the
# SRAM clock pins hang on its nets after it is built (post_cts.tcl), and behind an inverter they
# would take the falling edge. With inverters allowed, a tree came out with inverters from its
# second level, the SRAMs all hung on the root gate's net, and its slew of 3.3 ns put the gated
# registers 3 ns behind the free-running ones (top run 5).
# Without a bound the tree builder allows skew up to a tenth of the period (0.667 ns) and spends it
# on timing: the registers of top run 23 spread 0.597 ns. With buffers at most 151 um apart the tree
# of that run was 10 to 19 levels deep, with 1,080 leaves and 473 buffers above them for 4,627 sinks.
# The tree now has its own buffer spacing, a skew bound, and leaves that aim at 0.16 ns of slew at
# the slow corner (about 0.1 ns at the typical corner, against sign-off's 0.15 ns) in place of the
# builder's 0.084 ns, so that a leaf can drive eight registers.
export CTS_MAX_SLEW = 0.16
export CTS_MAX_SKEW = 0.2
# The router's options for the slew aim and the skew bound come from the tools' make include.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr root_only -no_inverters $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# SRAM clock pins ahead of the registers around them, for the SRAMs' input hold
export CTS_SRAM_ADVANCE = 0.8
# hold into the SRAM inputs needs this margin before routing on this kit
export HOLD_SLACK_MARGIN = 0.1
# Setup is repaired before routing with the ECO stage's margin (ECO_SETUP_MARGIN), so that the
# routed top starts where that stage would end. Repaired to 0 ns, the top was routed at +0.042 ns
# and the ECO stage carried the setup repair; with the margin it was routed at +0.160 ns and left
# setup alone (top runs 16 and 17).
export SETUP_SLACK_MARGIN = 0.15
# Repairs keep slew and capacitance 10% inside their limits, the constraints' 1.0 ns data slew
# included, since sign-off extracts the wires apart from the layout (one pin ended at 1.00 ns in top run 6).
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
# The router's timer reads the slew at the far end of a long wire far below sign-off's (0.40 against
# 1.18 ns on 1.4 mm, top run 8), so repairs after the tree cut every wire at 1,000 um.
export RLD_MAX_WIRE_LENGTH = 1000
# A tile input that shares its net with another tile's and lies farther than this from the driver
# gets a buffer beside the pin (top run 12: antenna ratio 578.89 on such a net at sign-off).
export RLD_TILE_INPUT_REACH = 300
# a port buffer farther than this from its port is moved back beside it before repair
export RLD_PORT_BUFFER_REACH = 50

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# the antenna diodes that the stage's repairs took off a macro pin or a tile-driven gate, again, and
# antenna repair with a margin after global and detailed routing and in the ECO stage (edge_diodes.tcl)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_diodes.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_antennas.tcl
export RLD_ANTENNA_MARGIN = 30
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose

# filler cells only, since decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# repair of the routed top where extracted timing still fails
# The flow clears the repair settings before this stage, so they are passed under names of its own.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
# The routed top's extraction reads as sign-off's (top run 14: nets' resistance within 0.5% and
# capacitance within 2% at the median), so the ECO stage keeps a smaller hold margin than the
# estimates before routing. At 0.1 it padded 1,262 ends to lift 42 (top run 19).
export ECO_HOLD_MARGIN = 0.05
# Hold repair here pads only the ends under the margin: padding ends that met it narrowly took 446
# buffers to lift one end (top run 23). The router's option for it comes from the tools' make include.
export ECO_HOLD_TOOL_ARGS
export ECO_SLEW_MARGIN = $(SLEW_MARGIN)
export ECO_CAP_MARGIN = $(CAP_MARGIN)
export ECO_MAX_WIRE_LENGTH = $(RLD_MAX_WIRE_LENGTH)
# Sign-off's own extraction read the wires from the ring's read registers to the tiles 0.16 to
# 0.19 ns slower than the scaled copies here, so setup is repaired with 0.15 ns in hand.
export ECO_SETUP_MARGIN = 0.15
export ECO_FILL_CELLS = $(FILL_CELLS)
# The routed top's clk registers are brought within this window at the slow corner
# by buffers on early leaf nets (clock_trim.tcl), in rounds that size them again, reading the
# arrivals as the flat timing check does (midway between early and late).
export ECO_CLOCK_WINDOW = 0.24
# the tiles' clock pins among themselves, since the tiles' registers follow them
export ECO_CLOCK_TILE_WINDOW = 0.05
# slew that a trim buffer may give its registers at the slow corner, the leaves' aim
export ECO_CLOCK_MAX_SLEW = $(CTS_MAX_SLEW)
# leaves whose latest register is this near the latest of all get a larger buffer first
export ECO_CLOCK_PULL_IN = 0.04
export ECO_CLOCK_TRIM_ROUNDS = 8
export ECO_ROUTE_ITERATIONS = 64
# Passes of repair and reroute; with the kit's via resistance in the extraction, two passes left
# 17 slew misses and 0.064 ns of setup (top run 9).
export ECO_PASSES = 4


# GDS: the SRAMs' own and the routed tile's
export RLD_TILE_GDS ?= $(RLD_ROOT)/build/rld_tile/results/ihp-sg13g2/rld_tile/base/6_final.gds
export ADDITIONAL_GDS = $(RLD_SRAM_VIEWS)/gds/$(RLD_SRAM_MASTER).gds $(RLD_TILE_GDS)

export NUM_CORES = 4
