# Synthesis of the grade's tile: the tile's constraints of release 1.2 (6.666 ns) with the grade's
# 0.952 ns taken off every path that ends in the datapath: the multipliers and adder trees of the three
# axis filters and the divider. These are the path groups that fail at 5.714 ns in the routed tile of
# release 1.2 (specification, Speed grades); every other path keeps release 1.2's target, so that the
# tile's cells grow by at most about 1.4% and its fixed outline stays within two points of 68%.
set_path_margin 0.952 -to [get_cells {u_x.* u_y.* u_z.* u_divmul.*}]
