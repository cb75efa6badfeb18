# Chuncheon-RLD lane tile: the specification's limits for the hardened tile.
# Port budgets of the tile are derived by the implementation from the top's
# budgets and stand in the project's own configuration.
kind = "block"
kit = "ihp-sg13g2"
cells = 54000                    # ceiling: twice the planned 27,000 cells of one tile

[limits]
ir_drop_pct = 1.5                # the tile's share of the 3% static drop per rail; the top holds the other 1.5

[power]
corner = "slow_1p08V_125C"       # every target is held at the slow corner

[routing]
top_layer = "Metal5"             # tiles route on Metal1 to Metal5
top_supply_layer = "Metal5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666                # 150 MHz core clock
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                 # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]

# outline fixed at RTL freeze: 600 x 910.98 um, from the tiles' 68% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max = 546700
