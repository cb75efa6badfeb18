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
     - 961.46
     - 171.18
   * - keep-out
     - 961.46
     - 971.46
     - 10.00
   * - tile row
     - 971.46
     - 1882.44
     - 910.98
   * - core margin
     - 1882.44
     - 1892.44
     - 10.00

The die is 2649.415 x 1892.44 um (5.01 mm2, ratio 1.4000). The SRAM band
needs at least 3 x 784.48 + 2 x 40 + 2 x (10 + 20) = 2493.44 um of core width
and the tile row 4 x 600 + 3 x 30 = 2490 um. Both fit in the core width that
the height gives, so the outline is set by its height, and the spare width
widens the SRAM column gaps to 107.84 um.

Band heights
------------

Each band of top logic is sized from the area of its cells at no more than
60% utilization. The synthesized netlist of top run 23 holds 325,660 um2 of
standard cells (13,206 cells, 4,838 registers and 398 register-level clock
gates). After placement, with the scan flops, the port buffers and the repair
buffers and tie cells that placement adds, the bands hold the following.

.. list-table:: Placed cell area per band, top run 23
   :header-rows: 1

   * - band
     - cells (um2)
     - free rows (um2)
     - utilization
   * - south band
     - 191,664
     - 419,801
     - 45.7%
   * - SRAM band (channel, strips and gaps)
     - 129,450
     - 265,123
     - 48.8%
   * - feeder band
     - 172,999
     - 440,143
     - 39.3%

The south band holds the stream slaves with their skid buffers, the
sequencer, the control, the SRAM address and write registers and the output
FIFO. Part of the FIFO spreads into the logic channel and the column gaps.
The APB registers sit at the west end of the feeder band, between the APB
pins and the coefficient copies that feed the tiles, since the 144
coefficient wires are more than the APB bus.

The feeder band is set by routing, not by area. The wires of the tap
feeders, the x-tap exchange and the coefficients run east and west in it,
and the read data of rows 2 and 3 arrive from below. At 140 um the global
route of the placed top overflowed by 3,100 on the horizontal layers of the
band and above the SRAM rows. At 170 um (171.18 after rounding), with the
power grid changes below, it overflowed by 587 (run record *Top run 1: scan, clock tree and first route*).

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
     - middle column (x 932.64)
     - east column (x 1824.96)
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

Over the macros only Metal5, TopMetal1 and TopMetal2 are free, so every
vertical wire between the bands either climbs to TopMetal1 or runs through a
column gap or side strip. The west strip also holds the port buffers of the
scan pins.

The 64 read data registers of each SRAM are placed before global placement
in the first three rows beyond the keep-out on its pin edge, each as near its
``A_DOUT`` pin as the rows allow, and are fixed there. The registers are found
as the flops that the ``A_DOUT`` nets drive, so nothing else sits between a
macro and its read register.

Tile row
--------

The four ``rld_tile`` macros (600 x 910.98 um from the tile's abstract) stand
at the north edge of the core, lanes 0 to 3 from west to east, found by
master name and ordered by the index in their names. They are placed at x
79.68, 709.92, 1339.68 and 1969.92 um in R0, so their pins face the feeder
band. The channels between them are 30.24, 29.76 and 30.24 um. A placement
blockage covers the whole tile row from the keep-out below the tiles to the
core edge, so the channels and the ends of the row hold no cells.

.. figure:: images/rld_tile.png
   :width: 300

   The routed lane tile of tile run 12, signal pins on its south edge.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge and layer
     - position
   * - ``win_tdata``, ``win_tvalid``, ``win_tlast``, ``win_tready``
     - south, Metal2
     - centred at 0.28 of the die width, 4.8 um pitch
   * - ``clk``, ``rst_n``
     - south, Metal2
     - at the centre of the edge
   * - ``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tready``
     - south, Metal2
     - centred at 0.62 of the die width, 4.8 um pitch
   * - ``cmp_tdata``, ``cmp_tvalid``, ``cmp_tlast``, ``cmp_tready``
     - south, Metal2
     - centred at 0.82 of the die width, 4.8 um pitch
   * - ``pclk``, ``presetn``, APB, ``irq``
     - west, Metal3
     - y 21.42 to 160.86, 1.68 um pitch
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west, Metal3
     - from y 182.28 up to the feeder band, about 17 um pitch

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
     - outside the SRAMs, to the rails and the tiles' Metal5 straps
   * - TopMetal1
     - vertical
     - 4.0 um
     - 360 um, VDD and VSS 180 um apart
     - over each SRAM, to its Metal5 straps
   * - TopMetal2
     - horizontal
     - 4.5 um
     - 90 um, VDD and VSS 45 um apart
     - supply pins, to the die edge

An SRAM's ``VDD!`` strips (periphery) cover the lower 38.8 um of its Metal4
supply pins in R0 and ``VDDARRAY!`` the upper 73.3 um, so the 12 um pitch puts
several VDD straps across each. Both connect to ``VDD``, and ``VSS!`` to
``VSS``. The tiles bring their own Metal5 straps, which a macro grid joins to
TopMetal1 with connections only.

TopMetal1 is the only vertical layer over the SRAMs, so the SRAMs have a macro
grid of their own whose TopMetal1 straps replace the core straps there at a
quarter of their density. That frees about a tenth of the TopMetal1 tracks
across the SRAM band. The SRAMs draw little current, and each Metal5 strap
reaches a TopMetal1 strap of its net within 180 um. The stacked vias from the
Metal1 rails to the TopMetal1 straps are two cuts wide rather than the width
of the strap, so that each stack blocks about 1.5 um of Metal2 to Metal5
instead of 4 um.

The kit's rule TM2.bR asks 5 um between TopMetal2 lines where one is wider
than 5 um and they run side by side for over 50 um. No TopMetal2 strap is
wider than 4.5 um and the router draws TopMetal2 signal wires 2 um wide, so
the rule never applies, also not to signal wires beside a strap.

Clock tree
----------

``clk`` enters at the centre of the south edge, and the root clock gate
(``u_root_gate``) is fixed in the first row beside the port. The tree builder
builds one tree for the free-running branch and the branch behind the root
gate, of buffers alone, with leaf clusters of at most eight sinks for the
library's fanout limit. It gets no buffer spacing of its own, a skew bound of
0.2 ns, and leaves that aim at 0.16 ns of slew at the slow corner, so that a
leaf drives eight registers. It balances the tiles' clock pins against the
insertion delay of their slow view (0.94 ns in tile run 12), so that the
top's registers at tile ports see the clock of the tile registers. Only the
root nets keep a non-default rule, because a tree of double-width nets crowds
TopMetal1 over the SRAMs.

The SRAM clock pins are taken off the clock net before the tree is built and
are hung back afterwards (``flow/rld_top/post_cts.tcl``). Each SRAM gets a
buffer of its own beside its clock pin, driven from the tree net that brings
the clock about ``CTS_SRAM_ADVANCE`` (0.8 ns) before the mean arrival at the
SRAM's read registers. Three rounds move a buffer whose pin misses that
target by more than 0.1 ns. The advance covers the SRAMs' input hold of up to
1.05 ns at the slow corner and adds to the read path's margin, at the cost of
the input setup, which has about 4 ns to spare.

The tree is balanced on placement estimates, and the routed wires spread the
registers about twice as far. The ECO stage therefore trims the routed tree
(``flow/rld_top/clock_trim.tcl``). It gives the leaves of the latest registers
a larger buffer, then puts a buffer in front of every register that comes
more than 0.24 ns before the latest at the slow corner and in front of a
tile's clock pin that comes more than 0.05 ns before the latest tile's, and
sizes those buffers again over up to eight rounds of rerouting and extraction.
Trim buffers keep the leaves' slew of 0.16 ns. SRAM clock pins and clock
gates keep their place. A trim buffer once made larger for its slew is
delayed by a buffer in front of it from then on, never by a smaller cell. The
trim ends with the first round that leaves the registers within 0.24 ns and
every trim buffer within the leaves' slew, since a further round sizes the
buffers again and can undo it.

Before the tree is built, a register-level clock gate whose registers lie
more than 400 um apart (x + y) gets a copy for each group of registers
within that reach, placed at the group's centre (``CLONE_GATE_REACH``,
``flow/rld_top/gate_split.tcl``). Without it the tree builder hung the
registers of such a gate on one subtree, and they came last.

The tree stage's own report of top run 41, estimated from placement at the
slow corner, gives a mean insertion delay of 1.958 ns at the top's ``clk``
registers and 0.792 ns at its ``pclk`` registers. The tree has 945 buffers,
826 of them leaves, at 4 to 12 levels. Every SRAM clock pin came within 0.4
ns of its target, and the tiles' clock pins were reached at 1.28 to 1.29 ns.
The insertion delay at each group of sinks, from the flat timing check on top
run 41 with tile run 12 (mean of the early and late arrival, in ns, with the
spread from the earliest to the latest sink):

.. list-table:: Clock insertion delay, top run 41
   :header-rows: 1

   * - sinks
     - slow corner
     - fast corner
   * - top registers on ``clk`` (4,623)
     - mean 2.059, 1.986 to 2.218 (0.232)
     - mean 0.846, 0.793 to 0.907 (0.114)
   * - tile registers, four tiles (4 x 2,673)
     - mean 2.163, 2.119 to 2.220 (0.101)
     - mean 0.871, 0.846 to 0.899 (0.053)
   * - SRAM clock pins (12)
     - 1.170 to 1.627, each 0.40 to 0.89 ahead of its registers
     - 0.474 to 0.672, each 0.17 to 0.37 ahead
   * - top registers on ``pclk`` (216)
     - mean 0.725, 0.710 to 0.732 (0.022)
     - mean 0.304, 0.297 to 0.308 (0.011)

The top's ``clk`` registers include both branches of the root gate, the
free-running one and the gated one. By branch (``make clock-branches``, mean of
early and late arrival, top run 41):

.. list-table:: ``clk`` arrival by branch, top run 41
   :header-rows: 1

   * - branch
     - registers
     - slow corner
     - fast corner
   * - free-running, from the ``clk`` port
     - 514
     - 1.992 to 2.128
     - 0.839 to 0.907
   * - behind the root gate alone
     - 1,170
     - 2.000 to 2.194
     - 0.810 to 0.887
   * - behind a register-level gate
     - 2,939
     - 1.986 to 2.219
     - 0.793 to 0.902

Synthesis gives each enable one gate of up to eight registers, and placement
spreads the bits of an output FIFO entry along the result bus, so 50 gates
served registers more than 400 um apart in top run 41. Before the trim their registers came
last, 0.40 ns after the free-running branch's earliest (late arrivals at the
slow corner). The latest registers are now the output stage's beat data, and
the earliest FIFO entries in the south-east. Record *Top runs 24 to 41, tile
runs 6 to 12* gives the trees and trims that were tried.

Scan
----

After the floorplan every flop of the top is swapped for its scan twin, with
``SCE`` on ``scan_en`` (``flow/rld_top/scan_replace.tcl``), and the test enable
of every clock gate that synthesis added is tied to ``scan_en``. After the
first global placement the top's flops are stitched by location onto chains
16 to 21 (``flow/rld_top/scan_stitch.tcl``). Chain 16 holds the 216 ``pclk``
flops. The five core chains take the 513 flops of the free-running branch
first and then the 4,109 flops behind the root gate in slabs from south to
north, 925 flops a chain at most. Each chain runs east along the southern half
of its flops and back west along the northern half, so that it starts and
ends near its ports. A lockup latch (``sg13g2_dllrq_1``, open while the
launching clock is low) stands where chain 17 passes from the free-running
branch to the gated one. The second stage of every synchronizer follows its
first stage in the chain, so no chain ends on a first stage and a first
stage feeds no other flop. ``scan_en`` gets its buffer tree from the layout's
repair, for which the layout's constraints (``flow/rld_top/layout.sdc``) free
it from its case analysis.

Routing and placement settings
------------------------------

Signals route on Metal2 to TopMetal2. Metal1 to Metal5 use tracks of 0.48 um
in x and 0.42 um in y, on the cells' pin grid. Placement holds back 50% of
Metal2, 25% of Metal3 and 10% of Metal4 and Metal5. Global and detailed
routing hold back 50% of Metal2, 15% of Metal3 and 5% of Metal4 and Metal5
(``flow/rld_top/global_route.tcl``), because the layers above Metal2 carry
long wires between the bands and have few pins, and global routing gets 100
rounds to remove overflow. The TopMetal layers keep no reserve in either
step. They hold one or two tracks a gcell, so a reserve of 5% took a whole
track and left TopMetal1 overflowed (top run 17).

Global placement is timing and routability driven at a target density of
0.60. At 0.55 twice as many of the output FIFO's entries went to the feeder
band, and their wires crowded the east column gap (run record *Top runs 51
to 62, grade top runs 13 to 23*). The macro placer runs with a halo of zero, because with a halo it adds
soft blockages that fill the channels between the SRAMs. The keep-outs come
from the cut rows instead.

The kit's antenna rule, as ``make check-antenna`` reads it, counts a gate's
wire layer by layer until a diffusion joins it, and in the GDS the wire and
gates inside the tiles and the SRAMs count with the top's. The router's
antenna check reads only the macros' abstracts. So before global routing an
``sg13g2_antennanp`` diode is placed beside every input of a tile or an SRAM
and beside every gate that a tile output drives
(``flow/rld_top/edge_diodes.tcl``). A diode in front of a macro pin stands
just outside the macro's keep-out. An SRAM input held by a tie cell beside
it, as the byte masks and the self-test inputs are, takes that cell's output
drain as its diffusion and gets no diode. Repairs that put a buffer in front
of a macro pin or behind a tile output leave a pin or a gate without its
diode, so the missing ones are added again after the repairs of the global
route stage (``flow/rld_top/grt_diodes.tcl``) and in each pass of the ECO
stage.

The tile's abstract gives each input's gate area on the layer where the
tile's own wiring reaches the gate (Metal3 to Metal5), while sign-off's
antenna check counts the gate from the Metal2 pin. The top's layout therefore
reads a copy of the tile's LEF with every gate area on its pin's layer
(``rld_tile_antenna.lef``, written by ``scripts/antenna_lef.py`` with the
tile's views), so that its antenna repair counts the tile's gates as sign-off
does. The tile's views themselves are unchanged.

Antenna repair runs with diodes alone and a margin of 30%
(``RLD_ANTENNA_MARGIN``) after global routing, after detailed routing
(``flow/rld_top/route_antennas.tcl``) and in the ECO stage. On nets of
standard cells alone the router's ratio and the deck's agree (187.1 on
TopMetal1 for one net of top run 63 in both). The repair does not hold the
margin, though: on the final database of grade top run 25 it added no diode
while 231 gates stood above 70% of the limit, the highest at 199.7 of 200 in
the deck. Run record *Top runs 63 to 68, grade top runs 24 to 26: antenna
diodes* gives the counts and the checks' results.

Results
-------

The figures below are those of top run 41 (run record *Top runs 24 to 41,
tile runs 6 to 12: clock tree, hold repair and power*), with the tile views of
tile run 12. Slack from the flow is at the kit's extraction at nominal
capacitance, and sign-off's at its own extraction with the capacitance 12%
higher at the slow corner and 12% lower at the fast one. Sign-off times each
tile by its Liberty view, so its slack is an estimate.

.. list-table:: Top layout, run 41
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2649.415 x 1892.44 um, 1.4000:1
   * - clock tree
     - 945 buffers from the tree builder and 161 trim buffers or resized
       cells from the ECO stage (``clk``), 42 buffers (``pclk``)
   * - global route overflow
     - 7 (Metal2 3, Metal3 1, Metal5 3), of 2,123,236 tracks
   * - router markers
     - 0 after detailed routing, 0 after the ECO stage
   * - setup, functional mode, slow corner
     - flow +0.886 ns, sign-off +0.627 ns
   * - hold, fast corner
     - flow +0.070 ns, sign-off +0.051 ns
   * - cells, area
     - 28,587 placed cells with the antenna diodes, 529,507 um2 without fill
       (sign-off)
   * - static drop
     - top 0.379% (VDD) in sign-off, 0.419% on VDD with the tile's own,
       within the 1.5% of both levels together
   * - equivalence with the RTL
     - proved, macros compared at their pins

The seven overfull gcells lie at the ends of the east column gap, where it
meets the feeder band and the south band, and in the logic channel. Each
still has free tracks under the global router's reserve, and detailed
routing ended without a violation.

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

``tests/faults/pin_on_wrong_edge.sh`` moves ``win_tdata[5]`` of the placed top
DEF to the north edge, and the check rejects it (a fault of the top's
sign-off configuration).
