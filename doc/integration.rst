Chuncheon-RLD integration notes
===============================

The engine is delivered as one hard macro, ``rld_top``, in IHP SG13G2. It
holds four lane tiles (``rld_tile``) and twelve SRAMs, runs its core on ``clk``
at 150 MHz and its APB slave on ``pclk`` at 50 MHz, and takes and returns one
64-bit beat a cycle on three AXI4-Stream ports. Its stream pins are on the
south edge, where the port budgets assume the DMA, and its APB, interrupt and
scan pins are on the west edge. Ports and registers are given in Chuncheon-RLD
interface, sections Top-level ports and APB registers.

The figures come from the layouts of release 1.1, tile run 12 and top run 41
(run record *Top runs 24 to 41, tile runs 6 to 12: clock tree, hold repair and
power*), and from the make targets named beside them, run on those layouts.
Release 1.2 is the same top with the ID register added by an ECO, described
below.
Release 1.1 keeps release 1.0's outline, pins and supply grid. A figure marked
as an estimate rests on the tiles' abstract views rather than on the netlists
and parasitics of both levels.

Both levels passed their whole sign-off, with every check of the project's
own, in ``make signoff`` on a clean clone, and the release bars of
``make release`` (run record *Release 1.1*).

Release 1.2
-----------

Release 1.2 (commit ``616cdc4``, run record *Release 1.2*) adds the read-only
ID register at 0x00C (Chuncheon-RLD interface, section APB registers) as an
ECO of release 1.1's routed top. The
tile, the outline, the pins, the supply grid, the clock tree and every cell of
release 1.1 stay where they were. The ECO adds 19 cells beside the APB
register block, in sites that filler cells held, and routes 45 nets: the 19
new ones and 26 of release 1.1, of which one is a ``pclk`` leaf net that the
router moved as a neighbour (run record *ECO run 1: the ID register*). The
``clk`` arrivals at every register are unchanged at both corners, and the
earliest ``pclk`` register moved by 3 ps.

The views of ``rld_top`` in ``make handoff`` now come from the ECO'd layout,
and the figures of this document hold for it unless a section names release
1.1. The chip team must take up these changes:

.. list-table::
   :header-rows: 1

   * - view
     - change in release 1.2
     - action at chip level
   * - ``rld_top.gds``
     - 19 cells and their wires added, one ``pclk`` leaf net rerouted
     - replace the view, and run the chip's DRC and LVS again
   * - ``rld_top.v``
     - 19 cells added, 9 register inputs rewired
     - replace the view, and run gate-level simulation and LVS again
   * - ``rld_top.spef``
     - the added and rerouted nets
     - replace the view for flat timing
   * - ``rld_top_*.lib``
     - ``pclk`` paths from ``paddr``, ``psel``, ``penable`` and ``pwrite``
       into the read data registers
     - replace the views, and time the chip again
   * - ``rld_top.lef``
     - unchanged, byte for byte
     - none
   * - ``rld_top.*.sdc``
     - the same budgets, with ``u_regs.coef[7]`` in place of
       ``u_regs.coef[54]`` as the reference pin of the ``pclk`` ports (the
       register nearest the mean ``pclk`` arrival)
     - replace the views for flat timing
   * - register map and software
     - ID at 0x00C, reading 0x524C_0102
     - add ID to the chip's register description and drivers

The tile's views are those of release 1.1.

Release 1.3: the 175 MHz grade
------------------------------

Release 1.3 (commit ``dae2c64``, run record *Release 1.3*) adds a second
speed grade of the same macro, with ``clk`` at
175 MHz (5.714 ns), for a camera that streams faster. It is a drop-in for the
150 MHz macro: the LEF's ``SIZE`` and every ``PIN`` shape of both levels are
release 1.2's (``make grade-check-dropin``), and so are the tile row, the
SRAM places, the channels and the supply grid. The function is release 1.2's,
ID register included, so software reads the same ID (0x524C_0102) from both
grades. Release 1.2 stays the 150 MHz macro. ``make handoff`` writes the
150 MHz views into ``build/handoff`` and the 175 MHz views into
``build/handoff_175``, under the same file names.

.. list-table::
   :header-rows: 1

   * - item
     - 150 MHz (release 1.2)
     - 175 MHz grade
   * - ``clk``
     - 6.666 ns
     - 5.714 ns; ``pclk`` and the shift clocks as at 150 MHz
   * - port budgets of the streams and the APB
     - 2.7 ns in, 3.0 ns out against ``clk``; 9 ns against ``pclk``
     - the same, in nanoseconds
   * - ``presetn`` spread and crossing bounds
     - one core period, 6.666 ns
     - one core period, 5.714 ns
   * - minimum reset lengths
     - ``rst_n`` 12 ``clk`` cycles, ``presetn`` 30
     - ``rst_n`` 14 ``clk`` cycles, ``presetn`` 35 (80 ns and 200 ns, as at
       150 MHz)
   * - full-load cell power, slow corner
     - 150.81 mW
     - 177.04 mW (grade top run 6)
   * - idle power
     - 3.29% of full-load cell power
     - 3.22%
   * - outline and pins
     - 2,649.415 x 1,892.44 um
     - equal, LEF ``SIZE`` and every ``PIN`` shape

The chip takes the grade's GDS, netlist, SPEF, Liberty views and constraints
in place of the 150 MHz ones; its floorplan, pin connections and supply
straps need no change. The chip must run ``clk`` at 175 MHz or slower and
time its own paths to the macro's stream ports against 5.714 ns.

Release 1.4: memory self-test
-----------------------------

Release 1.4 adds a memory self-test of the twelve SRAMs to both grades. The
tiles, the outline, every pin, the tile row, the SRAM places, the channels and
the supply grid are those of releases 1.2 and 1.3 (``make check-dropin``,
``make grade-check-dropin``), so the chip's floorplan, pin connections and
straps need no change. ``make handoff`` writes the 150 MHz views into
``build/handoff`` and the 175 MHz views into ``build/handoff_175``, as before.

What changes at the ports and registers:

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.2 and 1.3
     - release 1.4
   * - ID at 0x00C
     - 0x524C_0102
     - 0x524C_0104
   * - 0x040 MBIST_CTRL, 0x044 MBIST_STATUS
     - unmapped, refused
     - START; RUNNING, DONE, STOPPED and a FAIL bit for each SRAM
   * - CTRL START
     - refused while BUSY
     - also refused while a self-test runs (RUNNING)
   * - unmapped addresses
     - 0x040 to 0xFFF
     - 0x048 to 0xFFF

The self-test runs a March C- sequence on a solid and a checkerboard
background over all 256 words of all twelve SRAMs at once, at the core clock,
and takes 5,126 ``clk`` cycles from the core's accept to its done request
(34.2 us at 150 MHz, 29.3 us at 175 MHz). The software sequence, the outcome
of each reset during a test and what the test proves are given in
Chuncheon-RLD interface, section Memory self-test. The test raises no
interrupt, destroys the SRAMs' contents, and leaves the configuration
registers as they are. A brick after a test, and a test after a brick, give
the same results as without the other. The chip's tester can run it through
the APB port with both clocks running and ``test_mode`` low.

Releases 1.0 to 1.3 decide an APB access at the end of its setup phase and
act on that decision even if ``presetn`` falls before the access phase ends.
Such an access completes with OKAY, and a START then runs a brick on the
configuration that the reset has just cleared (DEPTH 1, zero coefficients).
Release 1.4 refuses it with ``pslverr`` and no effect (Resets). A chip that
keeps release 1.2 or 1.3 must not assert ``presetn`` alone while an access is
in progress.

Macro
-----

The macro is 2,649.415 x 1,892.44 um (5.014 mm2, top run 41), a LEF macro of
class ``BLOCK`` with its origin at the lower left corner in both the LEF and
the GDS. The LEF declares no symmetry, and the port budgets assume the macro
unrotated. It uses every layer up to TopMetal2. Signals route on Metal2 to
TopMetal2 (126 mm of signal wire on TopMetal2 in the sign-off of top run 41),
the tiles on Metal1 to Metal5 and the SRAMs on Metal1 to Metal4. The chip may
route nothing over the macro, and the LEF obstructs Metal1 to TopMetal2 over
the whole outline.

The project defines no halo for the chip's floorplan. In the GDS of top run 23
(release 1.0, with the same outline, rows and grid)
the macro's cells and wells stay at least 9.8 um inside every edge. Its metal
reaches the south and west edges, where the signal pins are, and comes within
9.17 um of the east edge and 13.85 um of the north edge. Its TopMetal2 supply
straps end on the west and east edges. The chip's shapes therefore need the
kit's spacing to the outline on each metal layer, and its TopMetal2 lines wider
than 5 um need the margin given under Supplies.

.. table:: Signal pins, top run 41 as in release 1.0 (pin centres in um)

   ====================================  =====  ======  ===================================
   ports                                 edge   layer   position
   ====================================  =====  ======  ===================================
   window stream (``win_*``)             south  Metal2  x 583.20 to 900.00, pitch 4.8
   ``clk``, ``rst_n``                    south  Metal2  x 1,322.40 and 1,327.20
   result stream (``out_*``)             south  Metal2  x 1,484.16 to 1,800.96, pitch 4.8
   companion stream (``cmp_*``)          south  Metal2  x 2,014.08 to 2,330.88, pitch 4.8
   ``pclk``, ``presetn``, APB, ``irq``   west   Metal3  y 21.42 to 160.86, pitch 1.68
   ``test_mode``, ``scan_en``            west   Metal3  y 182.28 and 199.50
   chains 16 to 21, then 0 to 15         west   Metal3  y 216.30 to 944.58, pitch about 17
   ====================================  =====  ======  ===================================

The pins sit on the outline, 0.3 x 1.0 um on the south edge and 1.0 x 0.3 um
on the west edge. Each stream runs ``tdata``, ``tvalid``, ``tlast`` and
``tready`` from west to east. The APB group runs ``pclk``, ``presetn``,
``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``,
``pready``, ``pslverr`` and ``irq`` from south to north, and each chain has
its ``scan_in`` and ``scan_out`` side by side. Bus bits stand in index order
from west to east and from south to north. The north and east edges carry no
signal pin. Every signal pin except the unread ``pwdata[31:12]`` carries
antenna figures in the LEF. Inside the macro, every input of a tile or an
SRAM and every gate that a tile drives has an antenna diode beside it, or, for
an SRAM input held constant, a tie cell. The antenna check of sign-off and
the stricter one of ``make check-antenna``, which counts a driver or a diode
as protection only at the metals that join it, found no marker on top run 68
and grade top run 26 (Chuncheon-RLD layout checks, section Antenna ratios).
That reading leaves little room: gates reach 198.8 and 199.7 of the limit of
200 (top run 68, grade top run 26).

Supplies
--------

The supply pins are horizontal TopMetal2 straps 4.5 um wide that cross the
whole macro and end on its west and east edges. Each net has 21 straps at a
pitch of 90 um, the first VSS strap at y 29.09 um and the first VDD strap at
y 74.09 um (lower edges), so the two nets alternate every 45 um. The chip
connects to each strap at either edge, in line on TopMetal2, and the macro has
no ring. One more VDD strap (y 459.75 to
464.25 um) stops about 10 um inside each edge and cannot be reached by the
chip.

The kit's rule TM2.bR asks 5 um between TopMetal2 lines where one is wider
than 5 um and they run side by side for more than 50 um. The kit's DRC deck
treats it only as a recommendation. The macro keeps its own TopMetal2 lines at
4.5 um (straps) and 2 um (signals), and ``make check-tm2`` found none of its
2,197 merged shapes wider than 5 um in top run 41. The chip must hold its own
straps and rings to the rule at the boundary. The macro's TopMetal2 comes
within 5.0 um of its south edge and 13.85 um of its north edge, so a chip line
wider than 5 um that keeps 5 um from the outline meets the rule on every side.
The pieces that join the straps at the west and east edges can keep the
straps' width of 4.5 um.

The static drop must not exceed 3% of the supply on any rail, counted from the
chip's supply to any cell of the macro. The chip may use 1.5% of it, up to the
macro's TopMetal2 pins.

.. table:: Static drop at full load, slow corner

   ================================  ============  ============  ==================================
   part                              VDD           VSS           source
   ================================  ============  ============  ==================================
   chip grid, up to the macro pins   1.5% at most  1.5% at most  the chip's own analysis
   top grid (estimate)               0.379%        0.353%        sign-off of top run 41
   tile grid                         0.040%        0.036%        sign-off of tile run 12
   macro in all (estimate)           0.419%        0.389%        ``make check-ir-split``, both runs
   ================================  ============  ============  ==================================

The top's figure is an estimate because each tile enters it as one block at
the 26.22 mW of its own run. Sign-off holds every supply pin shape of a level
at the supply, and each TopMetal2 strap is a pin shape along its whole length.
The drop along the straps from the west and east edges inward is therefore in
neither figure, and the chip's analysis must include it. The project's split
check holds each level to 1.5% and the sum of both levels on each rail to the
1.5% that the chip's share leaves (``IR_MACRO_LIMIT``).

Clocks
------

``clk`` runs at 150 MHz (6.666 ns) and enters at the centre of the south edge.
``pclk`` runs at 50 MHz (20 ns) and enters on the west edge. The two clocks
are asynchronous. Every crossing between them is a handshake or a level
through a two-flop synchronizer, so the chip may take them from unrelated
sources. The macro's constraints bound the crossing paths to one core period
and cut their hold checks.

``clk`` passes a root clock gate (``sg13g2_slgcp_1``) placed beside the port.
It opens when the core accepts a START and closes when the brick has ended and
the output port register is empty. Between bricks only the free-running branch
is clocked (the sequencer, stream handshakes, synchronizers and reset logic).
``test_mode`` holds the gate open.

.. table:: Insertion delay in the Liberty views, rising edge, top run 41 (ns, estimate)

   =====================  ========  ========  ========  ========
   corner                 ``clk``   ``clk``   ``pclk``  ``pclk``
                          earliest  latest    earliest  latest
   =====================  ========  ========  ========  ========
   slow (1.08 V, 125 C)   1.105     2.164     0.628     0.649
   typical (1.2 V, 25 C)  0.673     1.332     0.385     0.399
   fast (1.32 V, -40 C)   0.430     0.856     0.248     0.257
   =====================  ========  ========  ========  ========

The table gives ``min_clock_tree_path`` and ``max_clock_tree_path`` of each
view at an ideal input edge. The delays grow with the input transition, by
0.06 to 0.10 ns at 0.174 ns. The earliest ``clk`` sinks are the SRAM clock
pins, which the tree aims to clock 0.8 ns ahead of their registers. In the
flat timing of top run 41 they came 0.40 to 0.89 ns ahead at the slow corner
(Chuncheon-RLD top floorplan, section Clock tree, which also gives the flat
arrivals of the other sinks). The top's own ``clk`` registers lie within
0.232 ns of each other at the slow corner and the tiles' within 0.101 ns.
Release 1.0 gave 1.788 to 2.958 ns at the slow corner. The views are built on
the tiles' Liberty views, hence the estimate.

Port budgets
------------

Each budget is the delay that the chip may spend outside the macro. It is
counted from the mean clock arrival at the macro's own registers, not from the
clock port, and the ``-min`` delay of every port is 0. In the sign-off of top
run 41 the mean arrival of ``clk`` was 2.017, 1.259 and 0.833 ns at the slow,
typical and fast corners, and that of ``pclk`` 0.700, 0.442 and 0.297 ns,
with the ``sg13g2_buf_4`` that the constraints place on every input
(estimates). The hand-off constraints name the register clock pin that
stands for the mean (``u_output.entry[864]$_DFFE_PP_/CLK`` for ``clk``
and ``u_regs.coef[54]$_DFFE_PP_/CLK`` for ``pclk``).

The chip should therefore clock the DMA's registers near that mean, and treat
the ``clk`` port as a sink with the insertion delay above. The hold arcs of
the views show why. At the slow corner ``win_tdata[0]`` must hold for 1.39 ns
after the edge at the ``clk`` port (top run 41, estimate).

.. table:: Port budgets of the functional mode

   ==========================  ========  ============================================
   ports                       clock     budget outside the macro
   ==========================  ========  ============================================
   stream inputs               ``clk``   input 2.7 ns, with the DMA just south
   stream outputs              ``clk``   output 3.0 ns, with the DMA just south
   APB inputs                  ``pclk``  input 9.0 ns, with the bridge across the die
   APB outputs and ``irq``     ``pclk``  output 9.0 ns
   ``rst_n``                   ``clk``   input 1.0 ns, setup and removal timed
   ``presetn``                 ``pclk``  at most 6.666 ns from the mean, no removal
   ``scan_in``, ``scan_out``   both      1.0 ns in and out, static in this mode
   ``test_mode``, ``scan_en``  none      held at 0
   ==========================  ========  ============================================

The stream inputs are ``tdata``, ``tvalid`` and ``tlast`` of the window and
companion streams and ``out_tready``. The stream outputs are both ``tready``
and ``tdata``, ``tvalid`` and ``tlast`` of the result. The budgets assume a
``sg13g2_buf_4`` driving each input, 10 fF on each output and 30 fF on
``prdata``, ``pready``, ``pslverr`` and ``irq``. Data slew is held to 1.0 ns.
The shift mode's budgets are given under Test.

Resets
------

Both resets are active low and assert asynchronously. Each is released through
a two-flop synchronizer in its own domain, and both clocks must run while
either reset is low. ``rst_n`` must be released from a register on ``clk``,
within the budget above. The minimum lengths are derived in Chuncheon-RLD
specification, section Minimum reset lengths.

===========  ===========  ==========  ======
reset        ``pclk``     ``clk``     time
===========  ===========  ==========  ======
``rst_n``    4 cycles     12 cycles   80 ns
``presetn``  10 cycles    30 cycles   200 ns
===========  ===========  ==========  ======

At power-up the chip should:

#. start both clocks,
#. assert ``rst_n`` and ``presetn`` and hold each for at least its minimum
   length,
#. release them, in either order,
#. poll STATUS.CORE_RESET until it reads 0,
#. program DEPTH, the coefficients and CTRL, and write START.

An APB access whose setup or access phase ends while ``presetn`` is low, or
in the first two ``pclk`` edges after it rises, completes with ``pslverr`` and
no effect. In test mode the APB logic leaves reset as ``presetn`` rises, so
only accesses while it is low are refused.
CORE_RESET falls four ``clk`` edges after ``rst_n`` rises (two in test mode)
and then passes two ``pclk`` flops, and a START while it reads 1 is refused. A
core reset alone aborts any brick, drops ``out_tvalid`` at once and leaves the
result packet open, so the DMA must start every stream of the next brick from
its first beat.

DMA and streams
---------------

Each stream carries exactly DEPTH planes of 256 beats, with ``tlast`` on the
last beat only. A beat holds four pixels of one row, a plane holds 32 rows of
eight beats in increasing y, and the planes follow in z (Chuncheon-RLD
specification, section Streams and brick order). The sweep mode selects what
each stream carries (Chuncheon-RLD interface, section Streams).

The engine takes companion word j in the slot of window word j + 511, just
under two planes behind the window. The DMA must be able to deliver the window
at least 514 beats ahead of the companion and must never hold the window back
to wait for the companion. A DMA that alternates the two streams by plane, or
keeps them in step, deadlocks the engine. The companion may be offered from
the first cycle of the brick, and gaps on either input and on ``out_tready``
are allowed in any cycle.

An input whose ``tlast`` comes early ends there, and its missing beats read as
zero. An input without ``tlast`` on its last beat has its extra beats dropped
through the next beat with ``tlast``. Both set WIN_ERR or CMP_ERR. A brick
ends only after both inputs have sent ``tlast``, so a DMA that stops before
``tlast`` keeps the engine busy until a core reset.

After an ABORT the streams stay legal. A result beat already offered is held
until it is taken, and the beats still in the FIFO and the pipeline are
discarded. An open result packet is closed with one beat of zero data and
``out_tlast``, and a brick aborted before its first result beat sends nothing.
Each input that has not yet sent ``tlast`` accepts and drops beats through it,
so the DMA must finish both input bricks through ``tlast``. BUSY falls after
this drain, with DONE and ABORTED set.

Test
----

Full scan covers both levels and both clocks, and every chain holds flops of
one clock.

.. table:: Scan chains, ``make check-scan`` on top run 68 and tile run 12 (head)

   ========  ========  ============================  ============================
   chains    clock     flops                         contents
   ========  ========  ============================  ============================
   0 to 15   ``clk``   668; 669 in 3, 7, 11, 15      chain i mod 4 of tile i / 4
   16        ``pclk``  241                           the top's ``pclk`` flops
   17 to 20  ``clk``   987 each                      the top's ``clk`` flops
   21        ``clk``   983                           the top's ``clk`` flops
   ========  ========  ============================  ============================

A load therefore takes 987 shift cycles (925 before release 1.4, whose
self-test adds 334 flops to the top). A lockup latch (``sg13g2_dllrq_1``)
stands where chain 17 passes from the free-running branch of ``clk`` to the
gated one, and no chain ends on the first stage of a synchronizer.

With ``test_mode`` high:

* the root clock gate is open,
* the register-level clock gates of the top and of the tiles open while
  ``scan_en`` is high, and work on their functional enables while it is low,
* the reset synchronizers pass ``rst_n`` and ``presetn`` straight from the
  ports to every clear,
* the SRAM enables are held low.

Scan does not reach the SRAM arrays. They are tested by the memory self-test
of release 1.4, which software or the tester starts over APB (section Release
1.4). In test mode the self-test's collars leave the SRAMs to the brick's
inputs, so scan sees them as in earlier releases.

A test runs as follows:

#. With the clocks stopped, set ``test_mode`` to 1 and hold ``rst_n`` and
   ``presetn`` high. ``test_mode`` stays at 1 for the whole test, and a reset
   changes only with both clocks stopped.
#. Set ``scan_en`` to 1 and shift with both clocks at 25 MHz. The shift
   constraints define both at 40 ns in phase, and the scan check drives both
   from one clock, changing ``scan_in`` and sampling ``scan_out`` at the
   falling edge.
#. Lower ``scan_en`` for the capture edge and raise it again to unload, which
   loads the next pattern.

The shift mode runs both clocks at 40 ns and holds ``test_mode`` and
``scan_en`` at 1, so every scan flop takes its scan input, every clock gate is
open and the chains are timed at 25 MHz. The scan ports get 10 ns in and out
against the clock of their chain, both resets 20 ns of spread, and the other
ports keep their functional budgets. The functional mode times the functional
paths at 150 MHz with ``test_mode`` and ``scan_en`` at 0.

Note that the kit's scan flops check setup and hold on their functional input
whatever their scan enable holds, so the shift mode also times every path into
a functional input at 40 ns. In the flat timing of top run 41 the shift mode's
worst setup (+5.119 ns at the slow corner) is the recovery of a tile's
configuration register from ``rst_n``, under the 20 ns bound of the resets. The data paths of a capture at the test clock are covered
this way, although no mode of its own times the capture cycle. A capture at
the functional clock is timed by no mode, and neither are the transitions of
``scan_en`` and ``test_mode``, which both modes hold constant. The layout
timed ``scan_en`` at 150 MHz with 1.0 ns of input delay only to give it a
buffer tree and hold repair.

Power
-----

.. table:: Power at the slow corner, ``make check-idle`` on top run 41 and tile run 12

   ==============================  ============================================
   figure                          value
   ==============================  ============================================
   full load, cells and SRAMs      213.493 mW
   full load, standard cells       150.808 mW (tiles 105.47, top 45.34)
   of which the clock network      25.39 mW (buffers 22.81, gates 2.58)
   of which the registers          84.15 mW
   idle, cells and SRAMs           4.959 mW, of which 0.016 mW in the SRAMs
   idle ratio (limit 15%)          3.29%
   ==============================  ============================================

The figures come from the final netlists and parasitics of both levels and
the slow Liberty of the cells and the SRAM. Full load is the testbench's
workload run (seed 1), one forward brick of 48 planes without gaps, busy from
1,297.1 to 90,467.6 ns (13,377 ``clk`` cycles). The idle window followed from
90,677.1 to 179,997.1 ns, with ENABLE set, both clocks running and no brick in
flight. The activity comes from a simulation without cell delays, so glitch
power is left out. ``power_breakdown.txt`` beside the check's report gives the
power by level and kind of cell. Release 1.0 drew 173.681 mW of cells at full
load.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff`` with a
SHA-256 list, after ``make abstract-tile abstract-top``. The final layout of a
level is extracted with the kit's layer and via resistances and scaled to 1.12
times the nominal capacitance for the slow corner and 0.88 times for the fast
one, as sign-off does. Each Liberty view is written in a session with only its
corner's libraries, from the functional constraints without the driving cells.
A session with several corners loaded would give the fast view the slow
clock-to-output delays and hide hold misses at the top. In the views of tile
run 12, the rising clock-to-output arcs of ``y_out`` and ``out_*`` at the least
slew and load run from 1.23 to 1.61 ns (slow), 0.77 to 0.98 ns (typical) and
0.51 to 0.63 ns (fast).
The LEF comes from the slow session, with every used layer obstructed over the
outline. The constraints of each mode are written out on the final netlist
with the slow libraries and the nominal parasitics. The GDS and netlist are
copies of the final layout's.

.. table:: Views of top run 41 and tile run 12 in ``build/handoff``

   ===================================  ==========================================================
   file                                 use
   ===================================  ==========================================================
   ``rld_top.lef``                      floorplan, placement and routing of the chip
   ``rld_top.gds``                      the chip's GDS merge, with the tiles' and SRAMs' layouts
   ``rld_top_*.lib`` (slow, typ, fast)  timing and synthesis of the chip with the macro as one
                                        cell, functional mode only
   ``rld_top.v``, ``rld_tile.v``        the chip's netlist, gate-level simulation with the kit's
                                        cell and SRAM models, and flat timing
   ``rld_top.spef``, ``rld_tile.spef``  flat timing, at nominal capacitance
   ``rld_top.*.sdc`` (func, shift)      flat timing of the macro in each mode, every budget with
                                        its reference pin
   other ``rld_tile`` files             the tile's LEF, Liberty, constraints and GDS, against
                                        which the top was built and signed off
   ===================================  ==========================================================

No SPICE netlist is handed off, so chip LVS must derive one from the Verilog
netlists and the kit's cell and SRAM netlists.

The top's Liberty views rest on the tiles' Liberty views and are estimates.
They leave out exceptions given with ``-through`` or ``-to``, so they can be
tighter than the macro at its ports, and no check of the project reads them.
Shift-mode timing at chip level needs the netlists, parasitics and shift
constraints. Sign-off of top run 41 times each tile by its Liberty view
(setup +0.627 ns at the slow corner and hold +0.051 ns at the fast one,
estimates). Flat timing of the netlists and parasitics of both levels (``make
check-flat-timing`` on top run 41 and tile run 12) met functional setup by
0.450 ns at the slow corner and hold by 0.057 ns at the fast one. The kit's
extraction rules are nominal only, so every slow and fast figure rests on
scaled nominal parasitics. The clock slew (110 ps against a limit of 150 ps,
sign-off of top run 41) was judged at the typical corner only.

What was not checked
--------------------

* Metal density. The GDS holds filler cells but no metal fill, and sign-off
  did not check density.
* The inside of the tiles and the SRAMs in the top's DRC and LVS. The tile
  passed its own in tile run 12, and the SRAM is the kit's.
* Equivalence with ``scan_en`` or ``test_mode`` at 1, and of the scan outputs.
  In the tile, 579 of 8,052 compare points rest on 20,000 random cycles rather
  than on a proof (tile run 12).
* Crossings in the shift mode. The crossing check searched the functional mode,
  by structure only.
* A capture at the functional clock, and the transitions of ``scan_en`` and
  ``test_mode``. No test patterns were generated and no capture was
  simulated, and the scan check only shifts a random pattern through every
  chain.
* Dynamic supply drop. The drop above is static, with ideal supplies on the
  TopMetal2 pins.
* The self-test on the netlists with planted SRAM faults. The planted-fault
  bench runs on the RTL, and the sign-off bench runs the self-test on the
  netlists with the kit's fault-free SRAM model (Chuncheon-RLD simulation
  checks, section Memory self-test against planted faults).
* The SRAMs' own BIST port, the byte mask and the read margin beyond the
  core clock, which the self-test does not exercise.

Known weaknesses
----------------

The project overview (Chuncheon-RLD, section Open) lists these for release
1.4:

* The global route of both tops leaves gcells overfull (52 at 150 MHz, 12 at
  175 MHz, against at most 11) at the north end of the east column gap.
  Detailed routing clears every one (run record *Top runs 51 to 62, grade top
  runs 13 to 23*).
* The two-lane build takes 27 cycles from the read of the last tap for the
  first pixel of every beat, one over the lane latency limit. The four-lane
  build, the one delivered, meets it.
* The top's clock tree carries trim buffers that the ECO stage adds after
  routing, since the tree is balanced on placement estimates.
* Two mutants of the top survive the testbench. One holds the root clock gate
  open, which only ``check-idle`` catches, and the other holds one window
  SRAM's enable at 1, which changes only that SRAM's power. Two control
  mutants of the tile survive the top-level testbench. The tile's own
  testbench catches them, but it does not count at a release
  (Chuncheon-RLD simulation checks, section Mutant survivors).
