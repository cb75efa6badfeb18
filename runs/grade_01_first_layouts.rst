Grade runs 1: tile runs 1 to 3 and top runs 1 to 6 at 175 MHz
==============================================================

The 175 MHz speed grade lays out release 1.2's patched sources again with the
core clock at 5.714 ns (specification, *175 MHz speed grade*). Its levels
build in folders of their own (``build/rld_tile_175``, ``build/rld_top_175``)
from the grade's constraints and settings, which include the 150 MHz levels'
settings and use their scripts. Slacks below are the project's own path-class
reports (``make grade-study`` on release 1.2, ``make grade-classes`` on the
grade, slow corner, scaled copies of each level's extraction) unless marked as
sign-off's.

Starting point
--------------

Release 1.2's routed tile and ECO'd top, timed at 5.714 ns without a new
layout, fail in five classes (specification, *Paths at 5.714 ns*). Inside the
tile every failing path ends in the filters or the divider, worst -0.502 ns
from a coefficient register. At the top only the two paths into the tiles
fail: the companion pixel by 0.392 ns and the core reset by 0.160 ns.

Tile runs
---------

Tile run 1 synthesized the tile at 5.714 ns on every path. Its cells grew by
2.1% (313,513 against 307,004 um2), and the outline step
(``flow/rld_tile/outline.tcl``) stopped the floorplan, since the frozen
outline then holds the tile more than two points from 68%::

   tile outline: 371522 um2 of cells with scan flops and split ties, 237 rows, die 600.00 x 910.98 um, 70.2% utilization

Tile run 2 kept release 1.2's synthesis target and took the grade's 0.952 ns
off the paths that end in the filters and the divider alone
(``flow/rld_tile_175/synth.sdc``). Its cells grew by 1.44% (311,440 um2), and
the floorplan held 69.8%. Placed setup was -0.136 ns, within 5% of the
period, with no global route overflow, so the tile was routed: +0.208 ns by
the flow's own report. Its pins, however, came from the IO placer on the new
placement, and the drop-in check found 367 pins of 394 away from release
1.2's places.

Tile run 3 places every pin as release 1.2's tile LEF has it
(``flow/rld_tile_175/pins.tcl``), fixed before the IO placer runs. Placed
setup was -0.094 ns, and no register was cloned: the worst path through a
coefficient register had 0.172 ns of placed slack, above the threshold of
0.150 ns. Sign-off timed it at +0.151 ns of setup and +0.054 ns of hold, and
every check but the faults, which needed the grade's top, passed in a run
without them.

Top runs
--------

Top run 1, on tile run 2's views, routed at +0.034 ns by the flow's report,
with 9 gcells of global route overflow.

Top run 2, on tile run 3's views, reached -1.40 ns after the tree on the
layout's own timing of ``scan_en``. The layout times the enable in the
functional mode so that it gets a buffer tree and hold repair, launched against
both clocks. At 5.714 ns its copy against ``pclk`` fell under the one-period
bound from ``pclk`` into ``clk`` at the ring's read registers, and repair
strung 40 ``buf_16`` cells on it without reaching it. The run was stopped in
detailed routing.

Top run 3 cut that copy from the ``clk`` flops (``flow/rld_top_175/layout.sdc``)
and reached -0.94 ns after the tree: the enable's copy against ``clk`` met the
clock gates' test enables and the far scan flops up to 0.9 ns short, since the
gates take their clock ahead of the tree's leaves. It was stopped in detailed
routing too. Sign-off times ``scan_en`` only in the shift mode at 40 ns.

Top run 4 gives the enable the whole period in the layout's constraints. Setup
after the tree was +0.049 ns, the routed top +0.069 ns before the ECO stage
and +0.054 ns after it by the flow's report, and sign-off's timing checks
passed at +0.053 ns of setup and +0.054 ns of hold. No register was cloned at
the top (worst placed slack through a configuration or feeder select register
1.506 ns). The ECO stage added one hold buffer, and its clock trim brought the
``clk`` registers within 0.285 ns by its own reading.

Top runs 5 and 6 changed the ECO stage alone. Flat timing of top run 4 put
the ``clk`` registers 0.316 ns apart at the slow corner (1.933 to 2.249 ns),
over the target of 0.30 ns. Its trim had swung between rounds::

   clock trim round 2: 43 buffers added or sized, clk registers 1.820 to 2.095 ns, spread 0.275 ns
   clock trim round 3: 2 buffers added or sized, clk registers 1.810 to 2.095 ns, spread 0.285 ns
   clock trim round 4: 1 buffers added or sized, clk registers 1.855 to 2.095 ns, spread 0.240 ns
   clock trim round 5: 1 buffers added or sized, clk registers 1.810 to 2.095 ns, spread 0.285 ns

A trim buffer whose slew passed the leaves' aim of 0.16 ns was sized up, its
registers then came under the window and it was sized down again, and the
last round ended on the early side. Top run 5 aimed the trim at 0.20 ns in
place of 0.24 ns. It swung the same way (0.225 and 0.285 ns in rounds 4 and
5), added 224 buffers in its second round instead of 80, and left 3 slew
or capacitance misses after repair, so it was not kept. Top run 6 keeps the
aim of 0.24 ns and lets a trim buffer give 0.20 ns of slew at the slow corner,
about 0.125 ns at the typical corner against sign-off's 0.15 ns. The trim
then settled::

   clock trim round 3: 1 buffers added or sized, clk registers 1.855 to 2.095 ns, spread 0.240 ns
   after repair: setup WNS 0.069 ns, hold WNS 0.061 ns, 0 limit violations, 870 nets routed again, 0 router markers, 0 over the antenna ratio

Flat timing of top run 6 reads 1.971 to 2.249 ns, a spread of 0.278 ns, with
setup +0.069 ns at the slow corner and hold +0.061 ns at the fast one. The ECO
stage added one hold buffer, and sign-off's timing is that of run 4: +0.053 ns
of setup and +0.054 ns of hold.

Path classes
------------

Worst slack in ns at the slow corner, with the number of endpoints under
0 ns in brackets; "met" is above +0.3 ns.

=====================================  =================  ==================  ===============  ===============
class                                  release 1.2, tile  grade tile run 3    release 1.2,     grade top run 6,
                                       alone              alone               flat             flat
=====================================  =================  ==================  ===============  ===============
coefficient and mode fan-out           -0.502 (90)        met                 -0.502 (360)     met
multipliers and adder trees            -0.431 (65)        met                 -0.431 (249)     met
divider steps                          -0.366 (86)        met                 -0.367 (344)     met
companion pixel, ring to tiles         +0.088             +0.165              -0.388 (4)       met
core reset release into the tiles      +0.076             met                 -0.160 (14)      met
SRAM read                              no SRAM            no SRAM             +0.078           +0.069
stream and APB ports                   no such port       no such port        +0.133           met
other paths                            +0.247             +0.279              +0.249           met
=====================================  =================  ==================  ===============  ===============

The SRAM read is now the grade's closest class, as the read path at 5.714 ns
predicts; its margin rests on the SRAM clocks' advance.

Copies of registers in the chains
---------------------------------

Neither level cloned a register, so the chain stitching of copies
(``flow/rld_tile_175/clone_chains.tcl``) was exercised on a scratch copy of tile
run 3's placement with the cloning threshold at 0.3 ns. Two coefficient
registers were copied and stitched behind their originals, and the scan trace
passed with both copies listed::

   scan: rld_tile: 2675 scan flops of its own in the netlist
   scan: rld_tile: 2 register copies: coef[1]$_DFFE_PN0P__clone (chain 2), coef[97]$_DFFE_PN0P__clone (chain 1)

With the tile's cloning script alone, the copy kept its original's scan input
and the trace stopped where the chain forks::

   scan: rld_tile: chain 1: after 30 flops the chain reaches flop coef[97]$_DFFE_PN0P_, flop coef[97]$_DFFE_PN0P__clone

Global route overflow
---------------------

The top's global route ended with 9, 8, 13 and 11 gcells overfull by one
track in runs 1 to 4, against release 1.2's 7, at the mouths of the channels
between SRAM rows where they open into the east column gap (11 in run 6, whose
global route is that of run 4). Detailed routing
cleared every one (0 router markers). Three attempts were made:

* The column gaps held to half of their cell density during placement, so
  that fewer cells take the tracks at the channel mouths (a scratch run from
  top run 4's settings): 58 gcells, with 13% more routing demand, since the
  cells moved out of the gaps and their wires went around. Not kept.
* Metal2's reserve at global routing lowered from 0.5 to 0.45, on top run 4's
  tree database by global routing alone: 10 gcells, against 15 for the same
  database with the top's settings.
* Clock nets routed on Metal4 and above, on the same database: 12 gcells, and
  32 with Metal5 and above.

Global routing alone on release 1.2's own tree database gave 31 gcells, against
its flow's 7, so the count moves by several gcells between runs of equal
settings. None of the attempts brings it to 7, and the target stands open
(``signoff/pending``, ``grade_175_global_route_overflow``).

Sign-off and checks of these runs
---------------------------------

The whole sign-off of top run 4 passed 30 checks, among them the nine faults
of the grade's top, and failed two: ``levels``, since tile run 3 had been
signed off without its faults (a partial run), and ``record``, since
``runs/signoff.csv`` had no row for the grade. Both levels were then run again
with ``--record`` on the checks that give the main figures (tile run 3 and
top run 6). ``make grade-checks`` on top run 4 passed every check but the IR
drop split, which reads the whole sign-off reports of both levels and found
none. The sign-off and the checks on the release commit, with both levels'
whole runs, are in the release record of 1.3.
