Top runs 24 to 41, tile runs 6 to 12: clock tree, hold repair and power
=======================================================================

Release 1.0 met every target, with three costs in its clock tree. The top's
``clk`` registers spread 0.597 ns at the slow corner (flat timing of top run
23), the ECO stage padded hold with 446 buffers, and the trees of both levels
took 31.6 mW of the 173.68 mW of full-load cell power. This record covers the
work of release 1.1 on those three. Figures are the project's own
(``make check-flat-timing``, ``make check-idle``, ``make clock-branches``,
``scripts/stage_slacks.py``) unless marked as sign-off's.

The clock tree
--------------

The tree stage's logs of top run 23 and tile run 5 (excerpts in
``tools/logs/release_1_1_clock_tree.txt``) gave the shape of the trees: the
top's 1,553 buffers stood 10 to 19 levels deep with 1,080 leaves, and the
tile's 805 with 571 leaves, most of which drove four or five registers.

Three settings made the trees deep and wide. The buffer spacing of 100 um,
which the tree builder raised to 151 um, chained buffers along every long
branch of the top. The builder's own slew aim of 0.084 ns at the registers
let a leaf drive four or five of them where the fanout limit allows eight.
Without a skew bound the builder allows a tenth of the period, 0.667 ns.

Both levels now build the tree without a buffer spacing, with leaves that aim
at 0.16 ns of slew at the slow corner (about 0.1 ns at the typical corner,
against sign-off's 150 ps) and a skew bound of 0.15 ns in the tile and 0.2 ns
at the top. The registers' clock-pin energy in the library is flat up to an
input slew of 0.33 ns, so the slower leaves cost the registers nothing.

==========================  ============  ============  ============  ============  ============  ============
tree                        tile run 5    tile run 6    tile run 12   top run 23    top run 24    top run 41
==========================  ============  ============  ============  ============  ============  ============
clock buffers               805           485           417           1,553         970           945
leaf buffers                571           361           361           1,080         843           826
levels                      12 to 13      5 to 6        5 to 6        10 to 19      5 to 12       4 to 12
latency, builder's figure   1.11 to 1.18  0.89 to 0.96  0.92 to 1.00  1.57 to 2.76  1.08 to 2.02  0.97 to 1.99
==========================  ============  ============  ============  ============  ============  ============

(ns; the top's latency includes the tiles' clock pins with the views' insertion
delay.)

Four other trees of the tile were tried and not kept (flow only, clock power
of one tile with the timer's default activity, where the clock's own switching
is exact):

=========================================================  ========  ============  ===================================
tile tree                                                  buffers   clock power   outcome
=========================================================  ========  ============  ===================================
run 6, as above                                            485       4.86 mW       kept
run 7, buffers only, no inverters                          409       5.05 mW       more power
run 8, leaves aimed at 0.2 ns                              471       4.75 mW       203 ps at a register (slow)
run 9, register-level gates as leaves of the tree          271       4.56 mW       577 ps at a register
run 10, run 9 with a buffer behind each gate over 0.16 ns  400       4.85 mW       every gate needed one
=========================================================  ========  ============  ===================================

The same leaf gates at the top (top run 27) gave a tree of 2.53 to 3.62 ns of
latency with 3.8 ns of slew at a register, and every one of the 398 gates
needed its buffer back. The kit's only clock gate with a test enable drives
like the smallest buffer, so it cannot drive its registers itself.

The routed spread and the clock trim
------------------------------------

The new tree put the top's registers 0.225 ns apart on the placement estimates
of top run 24 and 0.423 ns apart once routed. Read by register, the extracted
arrival came 0.076 ns later than the estimate on the free-running branch, 0.170
ns on the root gate's and 0.158 ns behind the register-level gates; the clock
port's buffer, which the ECO stage adds for sign-off, accounts for 0.12 ns of
each. The latest registers were output FIFO entries in the logic channel,
behind gates whose registers lie up to 650 um apart, and the earliest the
companion slave's on the free-running branch in the south-east corner.

The ECO stage now trims the routed tree before its repairs
(``flow/rld_top/clock_trim.tcl``). It reads each register's arrival at the slow
corner midway between early and late, as the flat timing check does, gives the
leaves of the latest registers a larger buffer, then puts a buffer in front of
every register that comes more than ``ECO_CLOCK_WINDOW`` (0.24 ns) before the
latest, and in front of a tile's clock pin that comes more than 0.05 ns before
the latest tile's. Each round reroutes and extracts the nets that changed, and
sizes the trim buffers again: larger where their edge passes the leaves' aim
of 0.16 ns or their registers pass the latest, smaller or with a second buffer
where they are still early. SRAM clock pins and clock gates keep their place.

=====  ================================================================  ========  =============
run    trim                                                              changes   spread (flat)
=====  ================================================================  ========  =============
24     none                                                              0         0.423
25     whole leaves, late arrival, window 0.26                           131       0.334
26     midway arrival, window 0.27, second buffer where slowest          46        0.295
29     run 26's trim, window 0.25                                        131       0.253
36     early registers only, sized for span and slew, tile pins, 0.24    152       0.254
41     run 36's trim, with the line buffer change below                  161       0.232
=====  ================================================================  ========  =============

The clean-clone sign-off of run 29 (commit ``876e02d``) passed the tile and
failed the top's clock checks::

   fail slew/func/typ_1p20V_25C: 195.75 ps (at most 150), u_control.u_start_sync.q$_DFF_PP1_/CLK; 16 of 4839 pins over

Those 16 registers hung on trim buffers of the smallest size driving registers
far apart. Run 36 is the ECO stage alone on run 29's routed database with the
trim as it stands, and its clock checks pass (16 of 16 items), as do run 41's.

Hold
----

Only one end of top run 23 was under the ECO stage's 0.05 ns of hold, but the
repair also padded the ends that met it narrowly, with 446 buffers. The ECO
stage's hold repair now pads only the ends under its margin. Hold is repaired
after the tree with the margin of 0.1 ns that the SRAM inputs need, and the
record of estimated against extracted hold supports it: the estimates after the
tree and at global route read 0.04 ns more than the extraction of the routed
top, which then starts above the ECO stage's margin.

=================================  ============  ============  ============
stage (hold, ns)                   top run 23    top run 36    top run 41
=================================  ============  ============  ============
clock tree, after repair           +0.100        +0.101        +0.101
global route (estimated)           +0.103        +0.101        +0.100
routed, extracted                  +0.039        +0.060        +0.056
after the ECO stage                +0.056        +0.064        +0.057
sign-off, fast corner              +0.052        +0.065        +0.051
hold buffers of the ECO stage      446           0             0
=================================  ============  ============  ============

Power
-----

``make check-idle`` now breaks the full-load power down by level and kind of
cell (``checks/power_breakdown.py``), from each instance's power in the busy
window at the slow corner, with the cells whose outputs lie in the clock
network as the tree. The trees alone (tile run 6, top run 36) took the cells
from 173.68 to 166.19 mW, short of the 165.0 mW target. The registers then took
98.5 mW, clocked every cycle at full load, and the tiles' line buffers 23 mW of
it: 3,072 registers that shifted as a whole at every slot.

Power recovery on slack after the tree took 422 cells of the tile down for
0.1 mW. At the top it gave nothing before the repair, whose clock-gate enables
missed by up to 0.373 ns, and nothing measurable after it (top run 28, 166.84
mW), while the global route then left 15 overfull gcells, so it was dropped
there.

Tile run 11 wrote the line buffers one position a slot (``rtl/rld_line_buffer.sv``):
each of the six rows keeps its eight entries in place, a slot writes the entry
at a shared position in every row, and the value that leaves one row enters the
next. Synthesis gates the registers of one position at a time, so a slot clocks
96 of the 768 registers. The taps come out in the same cycles as before. The
bench (all 11 runs, and at two lanes), the lane latency, the four-state check,
the tile's own bench and the mutants (the tile's 30 of 30, the top's 29 of 30
with its known survivors) passed on it. With the outline sized from the netlist's area
the tile grew to 926 um and the die past its area goal (top run 38), so the
tile's rows are now fixed at the outline of RTL freeze, where the netlist
fills 69.0% of the core at the floorplan, and the floorplan stops where a
netlist would leave 68% by more than two points (seen with 200 rows: 81.8%).

=====================  ==========  ==========  ==========  ==========  ==========  ==========
cells (mW)             tiles 1.0   tiles 1.1   top 1.0     top 1.1     all 1.0     all 1.1
=====================  ==========  ==========  ==========  ==========  ==========  ==========
clock buffers          20.97       14.22       10.64       8.59        31.61       22.81
clock gates            1.96        1.54        1.12        1.04        3.08        2.58
registers              78.09       63.08       21.26       21.07       99.35       84.15
hold cells             0.13        0.07        0.32        0.07        0.45        0.14
other buffers          5.28        6.81        13.63       13.71       18.91       20.52
logic                  19.35       19.75       0.92        0.87        20.27       20.62
all cells              125.79      105.47      47.89       45.34       173.68      150.81
=====================  ==========  ==========  ==========  ==========  ==========  ==========

(1.0: tile run 5 and top run 23; 1.1: tile run 12 and top run 41. Leakage is
0.08 mW in the tiles and 0.03 mW at the top in both.)

The tiles' clock buffers still switch 8.8 mW, most of it the wires and clock
pins of the leaves, which the tree cannot shorten.

Global route
------------

=====  ===========================================================  ========
run    change                                                       overflow
=====  ===========================================================  ========
23     release 1.0                                                  10
24     new trees                                                    10
28     power recovery after the repair                              15
29     without it                                                   9
32     tile run 11's views                                          21
34     run 32 at a placement density of 0.52                        19
37     run 32 with three times the global router's congestion runs  21
38     scan enable given the whole cycle in the layout's constraints 10
39     run 38 with the tile's outline fixed                         18
40     run 39 with soft blockages over the SRAM column gaps          124
41     the tile's outline fixed, constraints as in release 1.0       7
=====  ===========================================================  ========

With tile run 11's views the repair after the tree rebuilt the scan enable's
buffer tree for 40 ``SCE`` ends 0.279 ns short (1,404 buffers out, 600 in, 5,335
cells resized, top run 32), and the crowded gcells lay at the ends of the east
SRAM column gap as in release 1.0. Run 38 gave ``scan_en`` the whole cycle in
the layout's constraints and came to 10 gcells, but its tile had grown; with
the tile at its frozen outline (run 39) the same setting gave 18. Soft
blockages over the column gaps pushed the cells into the gaps' ends (run 40).
Run 41 is the line buffer change with the tile at its frozen outline and the
constraints of release 1.0, and leaves 7 gcells overfull by one track.

Results
-------

=========================================  ==============  ==============
figure                                     release 1.0     top run 41,
                                           (top run 23,    tile run 12
                                           tile run 5)
=========================================  ==============  ==============
spread of the top's ``clk`` registers      0.597 ns        0.232 ns
spread of the tiles' registers             0.205 ns        0.101 ns
hold buffers of the top's ECO stage        446             0
full-load cell power, slow corner          173.68 mW       150.81 mW
idle ratio                                 2.90%           3.29%
setup slack, sign-off, tile / top          +0.480/+1.004   +0.556/+0.627
hold slack, sign-off, tile / top           +0.044/+0.052   +0.051/+0.051
global route overflow at the top           10              7
flat timing, slow setup / fast hold        +0.550/+0.056   +0.450/+0.057
=========================================  ==============  ==============

(Run 41's sign-off figures come from partial runs of the slack, clocks,
electrical, antenna and power checks; the release record gives the whole
sign-off.)

What was not run or not met
---------------------------

* Top run 35 (run 32 with three times the congestion runs) was stopped before
  it ended; run 37 repeated it.
* Run 40 was stopped after its global route.
* The trim adds buffers to the tree (161 added or resized in run 41), about
  0.5 mW of full-load power (top runs 24 and 36).
