# Chuncheon-RLD engine top: the specification's limits for the top level,
# which holds four hardened lane tiles and twelve SRAMs.
kind = "block"
kit = "ihp-sg13g2"
cells = 44000                    # ceiling: twice the planned 22,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                # the top's share of the 3% static drop per rail; each tile holds the other 1.5

[power]
corner = "slow_1p08V_125C"       # every target is held at the slow corner

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666                # 150 MHz core clock
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0                 # 50 MHz APB clock, asynchronous to clk
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                 # scan shift at 25 MHz on both clocks
uncertainty_ns = [0.05, 0.2]

# ports by interface and mode
[[timing.port]]
name = ["win_t*", "cmp_t*", "out_t*"]
modes = ["func"]
input_ns = [0.0, 2.7]            # the DMA sits just south
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]            # the APB bridge is across the die
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 30.0

# drivers and loads of every other port, in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput follows the lane count: one plane every 256 cycles with four lanes
[[goal]]
figure = "plane_lane_cycles"
value = "bench_plane_cycles * bench_lanes"   # FIGURE plane_cycles and FIGURE lanes from the sustained workload
max = 1024

# outline fixed at RTL freeze: a 1.4:1 die of 2,649.4 x 1,892.4 um
[[goal]]
figure = "die_area_um2"
max = 5015000
