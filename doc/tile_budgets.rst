Tile port budgets
=================

The lane tile is hardened on its own, so every path that crosses a tile port is split between the
tile and the top. Each budget below is the delay outside the tile, counted from the mean clock
arrival at the tile's registers. It is set as the ``-max`` port delay in
``constraints/rld_tile.func.sdc`` and ``constraints/rld_tile.shift.sdc``. The ``-min`` delay of every
port is 0, so the tile meets hold at its ports without credit from the top.

A register-to-register path gets one clock period (6.666 ns) less the setup uncertainty
(0.2 ns), which leaves 6.466 ns. The shares of a path add up to 6.466 ns, so that the flat path
meets setup whenever the tile and the top each meet their own budgets. The 5% derates apply on
both sides and are not budgeted separately.

Functional mode
---------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Path
     - Outside (ns)
     - Inside (ns)
     - Port delay
   * - ``in_valid``, ``in_row``, ``in_group``, ``in_taps``, ``cfg_load``, ``cfg_mode``, ``cfg_coef``, ``rst_n``
     - Feeder register (E2) to the tile input register (E3), and the configuration copy
     - 3.0
     - 3.466
     - input 3.0
   * - ``lane_id``
     - Tie cells in the top beside the tile pins
     - 0.1
     - 6.366
     - input 0.1
   * - ``y_out``
     - Y result register (E11) of this tile to the exchange register (E12) of every tile
     - 4.966
     - 1.5
     - output 4.966
   * - ``y_lanes``
     - Y result register (E11) of any tile to this tile's exchange register (E12)
     - 4.0
     - 2.466
     - input 4.0
   * - ``cmp_pixel``
     - Companion ring read register (E15) to the tile register (E16)
     - 4.0
     - 2.466
     - input 4.0
   * - ``out_pixel``, ``out_valid``
     - Result register (E23) to the top's transport register (E24)
     - 4.966
     - 1.5
     - output 4.966
   * - ``scan_in``
     - Top scan port across the die, static in this mode
     - 4.0
     - 2.466
     - input 4.0
   * - ``scan_out``
     - Last flop of a chain to the top scan port, static in this mode
     - 3.466
     - 3.0
     - output 3.466

Feeder inputs
   The feeder band (171 um in the built top) lies directly south of the tile row, and each tile pin sits over
   its own logic, so a feeder register is at most about 0.4 mm of wire from the pin. The top keeps
   3.0 ns for the feeder register's clock-to-output, that wire and the clock skew between the
   feeder and the tile. The tile keeps 3.466 ns to reach its input register, which may be placed
   next to its loads rather than at the pin. The reset ``rst_n`` comes from the top's reset
   synchronizer and takes the same split, which gives the tile's reset tree 3.466 ns for
   recovery.

X-tap exchange
   The y result leaves one tile from a register and is captured by a register in every tile. Lane
   0 and lane 3 are about 2 mm apart, which sets the longest crossing. The path is split into
   1.5 ns in the sending tile (clock-to-output and the route to its south edge), 2.5 ns in the top
   (about 2 mm of buffered wire at the slow corner and the clock skew between tiles) and 2.466 ns in
   the receiving tile. So ``y_out`` has an output delay of 2.5 + 2.466 = 4.966 ns, and ``y_lanes``
   an input delay of 1.5 + 2.5 = 4.0 ns.

Companion pixel
   The companion ring sits next to the stream inputs, at the far side of the SRAM band from the
   tiles. Its read register at the macro pins reaches a tile through the SRAM band, the feeder band
   and along the tile row, about 2 mm in the worst lane, with the lane select at two lanes. The top
   keeps 4.0 ns, and the tile register at E16 gets 2.466 ns.

Result pixel
   The result register at E23 drives the top's transport register at E24. The tile keeps 1.5 ns, as
   for ``y_out``, and the top gets 4.966 ns to bring four lanes together into one beat.

Scan ports
   The scan ports carry no data in functional mode but are still timed. The top gives its own scan
   ports 1.0 ns in functional mode and routes them up to about 3 mm from the west edge with the
   remaining time, which gives the tile an input delay of 4.0 ns on ``scan_in``. A chain ends on a
   flop chosen by the chain order, which can be 0.6 mm from the pin, so ``scan_out`` keeps 3.0 ns
   inside the tile and 3.466 ns outside.

Shift mode
----------

Both clocks run at 40 ns in shift mode, with ``test_mode`` held at 1. The tester gets a quarter of
the period at the top's scan ports, 10 ns in and 10 ns out, and the top keeps 5 ns for its own
route from the west edge to the far tile, including the buffer tree of ``scan_en``. The tile
therefore gets:

==================================  ===========  ============  ===========
Ports                               Port delay   Outside (ns)  Inside (ns)
==================================  ===========  ============  ===========
``scan_in``                         input 15.0   15.0          24.8
``scan_out``                        output 15.0  15.0          24.8
==================================  ===========  ============  ===========

``scan_en`` is held at 1 by case analysis in shift mode, so every flop takes its scan input and
every clock gate is open. The kit's scan flops still check setup and hold on their functional
input, so the functional ports keep their functional delays in nanoseconds and the paths into the
functional inputs are timed at the shift clock, which covers the capture cycle at that clock. The
functional mode times the same data paths at six times the shift clock's rate.

The layout is timed in functional mode with ``scan_en`` free and an input delay of 4.0 ns
(``flow/rld_tile/layout.sdc``), so that hold repair covers the shift paths and ``scan_en`` gets a
buffer tree. Sign-off judges each mode with its own constraints.
