Top runs 15 to 23, tile runs 4 and 5: one RC model, the global route and the clock spread
=========================================================================================

Every stage before the top's ECO stage estimated wires with the platform's
wire settings. These give Metal1 to Metal5 about five times the kit's sheet
resistance, and every via 2 ohms where the kit's technology LEF gives 20, and
they write the via resistance into the database, so the flow's own extraction
of ``6_final.spef`` used it too. Only the top's ECO stage and the tile's views
extracted with the kit's values. The routed top of run 14 therefore started
at -0.086 ns of setup with 91 slew and capacitance misses, and the ECO stage
carried the repair.

Wire parasitics
---------------

``scripts/set_rc.tcl`` now replaces the platform's settings in every stage
of both levels (``LAYER_PARASITICS_FILE``, and after detailed placement,
which loads the platform's file again), in every report and view session, in
the extraction of the views and in both ECO stages. It sets:

* each layer's resistance from the technology LEF (sheet resistance over the
  minimum width) and each via's from its ``RESISTANCE`` (20 ohms for Via1 to
  Via4);
* each layer's capacitance per um as the kit's extraction rules read the
  level's routed nets, fitted by least squares over every net with more than
  50 um of wire (``make layer-capacitance``, ``scripts/layer_capacitance.py``);
* at the slow and fast corners the capacitance 1.12 and 0.88 times nominal,
  as sign-off's extraction takes it;
* wires before routing at the mean of Metal2 to Metal5 plus the vias that the
  level's routed wires take a mm (126 in the tile, 43 at the top, from the
  global route of tile run 3 and top run 14), at 20 ohms each.

The fit replaced the platform's own capacitance, which the first runs kept.
On the routed top of run 18 it read Metal5 at 0.193 fF/um against the
platform's 0.086 (the grid's Metal5 straps over the SRAMs lie beside every
Metal5 wire there), and Metal3 at 0.243 against 0.183:

=========  ============  =========  ==========
layer      platform      top        tile
=========  ============  =========  ==========
Metal2     0.169         0.152      0.151
Metal3     0.183         0.243      0.138
Metal4     0.166         0.168      0.141
Metal5     0.086         0.193      0.103
TopMetal1  0.111 (LEF)   0.144      not used
TopMetal2  0.092 (LEF)   0.142      not used
=========  ============  =========  ==========

(fF/um; top run 18 and tile run 4, nets of more than 50 um, 12,399 and 4,492
nets.)

Setup before routing is now repaired with the ECO stage's margin of 0.15 ns,
so that the routed top starts where that stage would end, and the port
buffers, the buffers beside far tile inputs and the antenna diodes are placed
before routing (``flow/rld_top/edge_buffers.tcl``) rather than in the ECO
stage. A port buffer that placement drew more than 50 um from its port goes
back beside it before repair: the buffer of ``scan_out[12]`` stood 1.56 mm
away beside tile 3, where it was kept from repair as a port buffer, and the
port saw 1.041 ns of slew at the slow corner in run 16. The ECO stage runs
each repair only where its own check misses, and keeps 0.05 ns of hold
instead of 0.1, since its extraction reads as sign-off's (top run 14: nets'
resistance within 0.5% and capacitance within 2% at the median). At 0.1 it
padded 1,262 ends to lift the 42 under it (run 19).

Slack at each stage, slow corner setup and fast corner hold (ns). Placement
and the clock tree are estimated from placement, the global route from the
global routes, the routed rows are extracted with the kit's values at the
corner's scale (``scripts/stage_slacks.py``). The tile's clock-tree row of run
3 was not reported, since the report of that stage shows slack from before
its repair.

==================================  =============  =============  =============  =============
stage                               tile run 3     tile run 5     top run 14     top run 23
==================================  =============  =============  =============  =============
placement (estimated)               +0.379         +0.589         +0.544         +0.337
clock tree, after repair            not reported   +0.602 / .050  not reported   +1.039 / .100
global route (estimated)            +0.548 / .063  +0.221 / .053  +0.679 / .101  +0.553 / .103
routed, extracted                   +0.467 / .049  +0.397 / .040  -0.086 / .031  +0.930 / .039
after the ECO stage                 no repair      no repair      +0.327 / .140  +0.918 / .056
sign-off                            +0.423 / .058  +0.480 / .044  +0.411 / .139  +1.004 / .052
==================================  =============  =============  =============  =============

The top's estimates are now on the safe side of the routed figures: the
global route's worst setup path, the core reset's recovery into the output
FIFO, read +0.553 ns and +0.930 ns once routed, since the fitted Metal3 and
Metal5 capacitance is that of the crowded buses and the reset tree's nets run
sparse.

What the top's ECO stage still changes:

=========================================  ==================  ===========
change                                     top run 14          top run 23
=========================================  ==================  ===========
setup repair                               -0.086 to +0.327    none
slew and capacitance misses mended         91                  10
repair buffers and resized cells           59 and 320          31 and 49
hold buffers                               873                 446
tile input and port buffers                157 and 2           0 and 3
nets routed again                          2,163               865
=========================================  ==================  ===========

Only one end was under the 0.05 ns of hold (an SRAM data input at +0.039 ns),
but the repair also pads the ends that meet hold narrowly, with 446 buffers
that took the worst hold to +0.099 ns before the nets were routed again and
+0.056 ns after.

Global route
------------

Run 14's global route ended at 563 of overflow, 254 on TopMetal1 and 216 on
Metal2. The overfull Metal2 gcells lay in the east column gap at the logic
channel (x 1,700 to 1,830 um, y 500 to 530 um), and the TopMetal1 ones along
the channel's north edge, where wires from the channel climb over SRAM rows 3
and 4. The nets in them were the timing-driven router's choice of the fastest
layers under the platform's via resistance, and the output FIFO: 129 of the
320 nets in the crowded Metal2 gcells belonged to FIFO registers that
placement had spread from the south band into the channel, the gaps and the
feeder band.

=====  ==========================================================  ======  ======  ======  ======  =========  =========  =====
run    change                                                      Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2  total
=====  ==========================================================  ======  ======  ======  ======  =========  =========  =====
14     before                                                      216     44      14      35      254        0          563
15     output FIFO held in the south band by a region              failed  failed  failed  failed  failed     failed     none
16     the kit's resistances in every stage                        12      32      2       27      95         0          168
17     setup margin, port and tile input buffers before routing    15      36      2       28      78         16         175
18     no reserve on the TopMetal layers                           0       3       1       7       0          0          11
19     fitted capacitance                                          6       4       0       0       0          0          10
20     hold margin 0.17 before routing (not kept)                  66      26      7       31      0          0          130
23     run 21 repeated, the layout signed off                      6       4       0       0       0          0          10
=====  ==========================================================  ======  ======  ======  ======  =========  =========  =====

Run 15 held the FIFO's cells in a region over the south band. Its registers
stayed there, but the band was then full at the placement density, and the
FIFO's unnamed read multiplexer, the memory write registers and the repair
buffers spilled into the column gaps: at placement the global route overflowed
by 27,256, and the flow's global route stopped with 5,596 nets to cross the
line y = 208.8 um over 1,312 tracks. The region was dropped.

With the kit's resistances alone (run 16) the overflow fell to 168. The
TopMetal layers carry one or two tracks in a gcell, and their 5% reserve
rounded a track away, so that TopMetal1 held one wire a gcell. Without it
(run 18) the layer holds 1.6 wires a gcell, and its overflow of 78 went to 0.

Ten gcells stay overfull by one track, six on Metal2 and four on Metal3: at
the mouths of the east column gap where it meets the feeder band (x 1,713 to
1,822 um, y 763 to 864 um) and the south band (x 1,714 um, y 173 um), and in
the logic channel at x 972 um, y 468 um. The global router holds back half of
Metal2 and 15% of Metal3 for pin access, so each of these gcells still has
free tracks for the detailed router, which ended every run with no violation.

Clock spread
------------

The top's ``clk`` registers of run 14 spread 0.580 ns at the slow corner
(2.762 to 3.342 ns, flat timing). On the layout of run 23 they spread 0.597
ns (2.452 to 3.049 ns, flat timing at the slow corner's scaled capacitance).
Read by branch (late arrivals with derates, slow corner, top run 23):

=================================================  =========  ===========  ===========
branch                                             registers  earliest     latest
=================================================  =========  ===========  ===========
free-running, from the ``clk`` port                513        2.575        2.801
behind the root gate alone                         1,170      2.694        3.078
behind a register-level gate                       2,939      2.704        3.201
=================================================  =========  ===========  ===========

The latest 41 registers are 29 of the output FIFO's entries and 12 of the
tap feeders, behind register-level gates. Synthesis gives each enable one
gate of up to eight registers, and placement spreads a FIFO entry's bits
along the result bus, so 65 gates serve registers more than 400 um apart (up
to 1,434 x 393 um), and their subtrees come last. The earliest are the
companion slave's registers in the south-east, on the free-running branch.

Run 22 gave each such gate a copy for every group of its registers within
200 um (106 gates, 276 copies, in the step before the tree). The gated
registers then came in line with the root gate's branch, but the tree as a
whole came later, and its latest registers were then the read registers in
the logic channel under the east SRAM column, which the tree reaches only
through the column gap. The spread rose from 0.626 to 0.656 ns (derated),
routed setup fell from +0.930 to +0.644 ns and the global route overflowed by
12, so the copies were not kept. The spread stands as a property of this
floorplan and of synthesis's gates, within sign-off's clock checks
(registers on port paths within 500 ps of the mean), and is listed in the
README's known weaknesses.

Sign-off
--------

Tile run 5 passed its whole sign-off (``runs/excerpts/rld_tile_run5_signoff.txt``)
after one failed run. That first run failed two items::

   error flow_unmatched_constraint: the command fails without the fault
   fail wire_length_um: 7.9777e+05, recorded as 7.7165e+05 (within 1.54e+04)

The flow check had been told that ``test_mode`` is an unread input of the
tile, which it now is, but the check finds unread inputs among the
unconstrained endpoints, and the tile's constraints hold ``test_mode`` by
case analysis, so it never lists it. The declaration was dropped, and
sign-off's own structure check lists the port as an allowed unread input. The
record item failed because the figures had moved, and the second run recorded
them::

   PASS  faults       3 of 3 items passed, 26 s
   SIGNOFF PASS rld_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, record

The whole sign-off of top run 23 passed every check but two
(``runs/excerpts/rld_top_run23_signoff.txt``)::

   PASS  slack        45 of 45 items passed, 64 s
   PASS  drc          3 of 3 items passed, 1646 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rld_tile: build/signoff/rld_tile/report.json says FAIL
   ERROR faults       11 of 12 items passed, 291 s
           error flow_unconstrained_output: the command fails without the fault

The tile's report was then the failed one above. The fault's clean run failed
the flow check, which takes the last step of an unbroken run from the dates
of the flow's logs: in that build the floorplan had run again, while make
kept the placement stages, whose inputs had not changed, with their older
logs, so the check judged the floorplan. The top was rebuilt in full, to the
same DEF, and ``levels`` and ``faults`` passed alone::

   PASS  levels       1 of 1 items passed, 6 s
   PASS  faults       12 of 12 items passed, 314 s

The project's own checks passed on both layouts: latency 25 cycles a beat,
the four-state check, the scan flush of all 22 chains, idle power 2.90%
(5.036 mW against 173.681 mW of cells at full load), floorplan, flow, TopMetal2
spacing (1,964 merged shapes, none wider than 5 um), flat timing and the IR
drop split (0.5119% for both levels together, run against the sign-off report
of top run 23 with its GDS match left out, since the rebuilt GDS differs in its
dates alone).

============================  ==================  ==================
figure                        top run 14          top run 23
============================  ==================  ==================
setup slack, slow (sign-off)  +0.411 ns           +1.004 ns
hold slack (sign-off)         +0.139 ns           +0.052 ns
flat timing, func slow        +0.467 ns (nominal  +0.550 ns (scaled
                              capacitance)        capacitance)
flat timing, hold fast        +0.113 ns           +0.056 ns
global route overflow         563                 10
static drop, both levels      0.586%              0.512%
idle ratio                    2.79%               2.90%
cell area (sign-off)          539,633 um2         545,860 um2
power at full load            not read            237.49 mW
============================  ==================  ==================

The hold slack is smaller because the ECO stage now keeps 0.05 ns of hold
rather than 0.1 ns. A whole ``make signoff`` from a clean clone is recorded in
the release record.
