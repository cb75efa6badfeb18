Chuncheon-RLD top floorplan
===========================

The top level ``rld_top`` is a 1.4:1 rectangle of four bands, stacked from
south to north in the order in which data flows through the engine: the
stream logic on the south edge, the twelve SRAMs, the tap feeders and the row
of four lane tiles. Every size below is derived by the floorplan scripts in
``flow/rld_top`` from the LEF views and a few band settings in
``flow/rld_top/config.mk``, so a new tile abstract or a new band height gives
a new outline without hand edits. The figures are those of the run described
under Results.

Outline
-------

The die height is the sum of the bands, the SRAM rows and the tile height.
The width is 1.4 times the height. If that width is too narrow for the SRAM
columns or the tile row, the south band is made taller until it fits. Each
band edge is rounded up to the row grid (3.78 um), and every macro keeps a
keep-out of 10 um (``RLD_KEEPOUT``), inside which the rows are cut.

.. list-table:: Vertical stack of the die (um)
   :header-rows: 1

   * - item
     - from
     - to
     - height
   * - core margin
     - 0.00
     - 11.34
     - 11.34
   * - south band
     - 11.34
     - 171.44
     - 160.10
   * - keep-out
     - 171.44
     - 181.44
     - 10.00
   * - SRAM row 1 (R0, pins south)
     - 181.44
     - 300.22
     - 118.78
   * - gap, rows back to back
     - 300.22
     - 321.30
     - 21.08
   * - SRAM row 2 (MX, pins north)
     - 321.30
     - 440.08
     - 118.78
   * - logic channel
     - 440.08
     - 521.64
     - 81.56
   * - SRAM row 3 (R0, pins south)
     - 521.64
     - 640.42
     - 118.78
   * - gap, rows back to back
     - 640.42
     - 661.50
     - 21.08
   * - SRAM row 4 (MX, pins north)
     - 661.50
     - 780.28
     - 118.78
   * - keep-out
     - 780.28
     - 790.28
     - 10.00
   * - feeder band
     - 790.28
     - 931.22
     - 140.94
   * - keep-out
     - 931.22
     - 941.22
     - 10.00
   * - tile row
     - 941.22
     - 1803.06
     - 861.84
   * - core margin
     - 1803.06
     - 1813.06
     - 10.00

The die is 2538.285 x 1813.06 um (4.60 mm2, ratio 1.4000). The core spans x
10.08 to 2528.16 um. The SRAM band needs at least 3 x 784.48 + 2 x 40 +
2 x (10 + 20) = 2493.44 um of core width (three columns, the smallest column
gaps, and a 20 um strip beside each outer keep-out), and the tile row needs
4 x 600 + 3 x 30 = 2490 um. Both fit in the 2518.08 um of core that the height
gives, so the outline is set by its height, and the spare width widens the
SRAM column gaps.

Band heights
------------

Each band of top logic is sized from the area of its cells at no more than
60% utilization. The synthesized netlist holds 369,262 um2 of standard cells
(19,503 cells). After placement, with the port buffers and the repair
buffers and tie cells that placement adds, the bands hold the following.

.. list-table:: Placed cell area per band
   :header-rows: 1

   * - band
     - cells (um2)
     - free rows (um2)
     - utilization
     - rows needed at 60%
   * - south band
     - 183,278
     - 400,941
     - 45.7%
     - 121 um
   * - SRAM band (channel, strips and gaps)
     - 99,318
     - 198,724
     - 50.0%
     -
   * - feeder band
     - 140,948
     - 344,056
     - 41.0%
     - 93 um

The south band holds the stream slaves with their skid buffers, the
sequencer, the control, the APB registers (in the south-west corner), the
SRAM address and write registers and the output FIFO. Its 160 um leave room
for the scan flops (about 13% more area) and for the clock tree and timing
repair (15 to 20%), which together bring it to about 61%.

The feeder band is set by routing, not by area. The wires of the tap
feeders, the x-tap exchange and the coefficients run east and west in it,
and the read data of rows 2 and 3 arrive from below. Global routing of the
placed design was tried with three heights of the band (see Results), and
140 um is the least that routed.

SRAM band
---------

The twelve ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros stand in three columns
of four rows. A macro has all its signal pins on its south edge in R0, so
rows 1 and 3 stay R0 and rows 2 and 4 are mirrored (MX). Row 1 faces the
south band, rows 2 and 3 face each other across the logic channel, and row 4
faces the feeder band. Rows 1 and 2 and rows 3 and 4 stand back to back,
since their back edges carry no pins.

.. list-table:: SRAM slots
   :header-rows: 1

   * - row
     - west column (x 40.32)
     - middle column (x 877.44)
     - east column (x 1714.08)
   * - 4 (MX)
     - W5
     - W6
     - W7
   * - 3 (R0)
     - W2
     - W3
     - W4
   * - 2 (MX)
     - W0
     - W1
     - C3
   * - 1 (R0)
     - C0
     - C1
     - C2

The companion ring C0 to C3 takes row 1 and the east slot of row 2, nearest
the companion stream pins, and the window W0 to W7 takes the slots nearer the
feeder band. The macro hook finds the SRAMs by master name and tells ring
from window by the instance name pattern ``RLD_RING_PATTERN`` (``*ring*``),
ordering each by the last index in its name.

The column gaps are 52.64 and 52.16 um, and the strips beside the outer
columns are 30.24 um (west) and 29.60 um (east), keep-outs included. Over
the macros only Metal5, TopMetal1 and TopMetal2 are free, so every vertical
wire between the bands either climbs to TopMetal1 or runs through a gap. The
west strip also holds the port buffers of the scan pins.

The 64 read data registers of each SRAM are placed before global placement
in the first three rows beyond the keep-out on its pin edge, each as near its
``A_DOUT`` pin as the rows allow, and are fixed there. The registers are found
as the flops that the ``A_DOUT`` nets drive, so nothing else sits between a
macro and its read register.

Tile row
--------

The four ``rld_tile`` macros (600 x 861.84 um from the tile's abstract) stand
at the north edge of the core, lanes 0 to 3 from west to east, found by
master name and ordered by the index in their names. They are placed at x
24.48, 654.72, 1284.48 and 1914.72 um in R0, so their pins face the feeder
band. The channels between them are 30.24, 29.76 and 30.24 um. A placement
blockage covers the whole tile row from the keep-out below the tiles to the
core edge, so the channels and the ends of the row hold no cells.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge and layer
     - position
   * - ``win_tdata``, ``win_tvalid``, ``win_tlast``, ``win_tready``
     - south, Metal2
     - x 552.48 to 869.28, 4.8 um pitch
   * - ``clk``, ``rst_n``
     - south, Metal2
     - x 1266.72 and 1271.52, at the centre of the edge
   * - ``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tready``
     - south, Metal2
     - x 1415.52 to 1732.32, 4.8 um pitch
   * - ``cmp_tdata``, ``cmp_tvalid``, ``cmp_tlast``, ``cmp_tready``
     - south, Metal2
     - x 1922.88 to 2239.68, 4.8 um pitch
   * - ``pclk``, ``presetn``, APB, ``irq``
     - west, Metal3
     - y 21.42 to 160.86, 1.68 um pitch
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west, Metal3
     - y 182.28 to 914.76, about 16 um pitch

Each scan chain has its input and output pins side by side. The top's own
chains 16 to 21 come first, and the tile chains 0 to 15 end nearest the
feeder band, through which they reach the tiles. The TopMetal2 supply straps
end in pins on the west and east edges.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - use
   * - Metal1
     - horizontal
     - 0.44 um
     - rows
     - cell rails
   * - Metal5
     - horizontal
     - 2.0 um
     - 12 um, VDD and VSS 6 um apart
     - over each SRAM, across its Metal4 supply pins
   * - TopMetal1
     - vertical
     - 4.0 um
     - 90 um, VDD and VSS 45 um apart
     - over the whole die, to the rails, the SRAM straps and the tiles' Metal5 straps
   * - TopMetal2
     - horizontal
     - 4.5 um
     - 90 um, VDD and VSS 45 um apart
     - supply pins, to the die edge

An SRAM's ``VDD!`` strips (periphery) cover the lower 38.8 um of its Metal4
supply pins in R0 and ``VDDARRAY!`` the upper 73.3 um, so the 12 um pitch puts
several VDD straps across each. Both connect to ``VDD``, and ``VSS!`` to
``VSS``. The tiles bring their own Metal5 straps, which a macro grid joins to
TopMetal1 with connections only. The kit's rule TM2.bR asks 5 um between
TopMetal2 lines where one is wider than 5 um and they run side by side for over
50 um. No TopMetal2 strap is wider than 4.5 um, so the rule never applies,
also not to signal wires beside a strap.

Routing and placement settings
------------------------------

Signals route on Metal2 to TopMetal2. Metal1 to Metal5 use tracks of 0.48 um
in x and 0.42 um in y, on the cells' pin grid. Global routing holds back 50%
of Metal2, 25% of Metal3 and 10% of the layers above, less than a block of
cells alone needs, because the channels and gaps of the SRAM band carry the
wires between the bands.

Global placement is timing and routability driven at a target density of
0.55. The macro placer runs with a halo of zero, because with a halo it adds
soft blockages that fill the channels between the SRAMs. The keep-outs come
from the cut rows instead.

Results
-------

The run placed the synthesized top netlist (``build/rld_top/synth/synth.v``)
with the constraints of ``constraints/rld_top.func.sdc`` and the tile views of
``build/rld_tile/abstract`` (LEF, and Liberty from the tile's placed
database), through global and detailed placement with four threads. Timing is
at the slow corner with placement parasitics and ideal clocks, and therefore
an estimate.

.. list-table:: Placed top
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2538.285 x 1813.06 um, 1.4000:1
   * - placed standard cells
     - 423,544 um2
   * - setup, ``clk``
     - WNS +0.37 ns, TNS 0 (``out_tdata`` into the output port register)
   * - setup, ``clk``, from ``out_tready``
     - +0.91 ns, to the sequencer's credit counter
   * - setup, ``pclk``
     - +4.29 ns
   * - SRAM read path
     - +0.84 ns (``A_DOUT`` to the read register)
   * - tile ``rst_n``
     - +0.68 ns, with the tile's 1.5 ns clock latency not yet balanced
   * - hold, fast corner
     - -0.49 ns at ring SRAM ``A_ADDR``, before the clock tree
   * - global route
     - finished; overflow 8,982 (Metal2 3,378, TopMetal1 4,498), 6.5% of the
       die above capacity, at most 136%
   * - floorplan check
     - passes

No timing repair runs before the clock tree, so these slacks are those of
placement alone. The result stream pins first stood east of the companion
pins, at 0.82 of the die width. There ``out_tready``, which arrives 2.7 ns into
the cycle and passes through the FIFO's credit logic and an adder before the
sequencer's credit register, missed setup by 1.98 ns (TNS -5.50 ns). With the
result pins moved next to the clock pins and the sequencer, the same paths
meet by 0.91 ns. An earlier placement with the pins in the east had met them
by 0.03 ns, so their slack moves by about 2 ns between placements that differ
in little, and they stay the paths to watch at repair.
The hold miss at the SRAM inputs is the macros' own hold time against ideal
clocks. It is to be covered at the clock tree, where the SRAM clocks are
advanced by about 0.8 ns as the specification plans.

The height of the feeder band was chosen from three placements that differed
in that band alone (all three still kept the rows of the tile row). With less
of it the die stays as wide, the south band takes the spare height, and
global routing did not finish.

.. list-table:: Feeder band height against global routing
   :header-rows: 1

   * - feeder band
     - die (um)
     - south band
     - overflow
     - die above capacity
     - global route
   * - 80 um
     - 2517.11 x 1797.94
     - 205.46 um
     - 25,375
     - 17.0%
     - did not finish
   * - 110 um
     - 2517.11 x 1797.94
     - 175.22 um
     - 21,039
     - 14.7%
     - did not finish
   * - 140 um
     - 2538.285 x 1813.06
     - 160.10 um
     - 9,455
     - 6.6%
     - finished

Not yet run: the clock tree, detailed routing, signoff's early check on the
placed top, the static IR drop of the grid and scan insertion at the top
(chains 16 to 21 still end on tie cells).

Checks
------

``scripts/check_floorplan.py`` holds a placed DEF and the level's flow
configuration to the floorplan and scan targets. For the top it checks the
aspect ratio (1.4:1 within 1%), the pin edges, the SRAM rows and their
orientation, the logic channel (at least 60 um), ring and window rows, macro
overlap and keep-outs, the tile order, channels (at most 40 um, no cells) and
pin side, the utilization of each band (at most 60%), the routing layers (up
to TopMetal2) and the scan chains. For the tile it checks the pin side, the
routing layers (up to Metal5), the utilization of its floorplan (68% within
2 points) and its scan chains. A chain must end on the ``scan_out`` port of its
own index and hold at most 1,000 flops of one clock. Chains whose
``scan_out`` is not yet driven by a chain are listed and, with
``--scan required``, fail.

::

   python3 scripts/check_floorplan.py --level top \
       --def build/rld_top/results/ihp-sg13g2/rld_top/base/3_place.def \
       --config flow/rld_top/config.mk
   python3 scripts/check_floorplan.py --level tile \
       --def build/rld_tile/results/ihp-sg13g2/rld_tile/base/3_place.def \
       --floorplan-def build/rld_tile/results/ihp-sg13g2/rld_tile/base/2_floorplan.def \
       --config flow/rld_tile/config.mk

``tests/faults/pin_on_wrong_edge.sh`` moves ``win_tdata[5]`` of a placed top
DEF to the north edge and expects the check to reject it.
