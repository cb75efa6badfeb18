Top runs 63 to 68, grade top runs 24 to 26: antenna diodes
==========================================================

A reading of the kit's antenna rule that counts a driver or a diode only
from the metal that joins it, with the metal and gates inside the macros,
gave one gate of a build of commit ``af675b2`` a ratio of 230 on TopMetal1
against 200 (``rebuffer10716/A``, net ``net10712``). The top placed diodes
beside the tiles' inputs and the gates that the tiles drive once, after the
clock tree, so that later repairs could leave a pin or a gate without one;
the SRAMs' inputs had none. These runs keep a diode at every macro edge
through the repairs, add antenna repair with a margin, and let the top's
repair count a tile input's gates as sign-off does. The RTL and the tiles
(tile run 12, grade tile run 3, rebuilt in this build with the same views)
are unchanged. Figures are the flow's and the project's own checks' unless
marked as sign-off's. ``make check-antenna`` is the check of *Chuncheon-RLD
layout checks*, section Antenna ratios.

The layout of ``af675b2`` in this build
---------------------------------------

Top run 63 is ``af675b2`` rebuilt in this build. Its clock trim gave the
rounds that record *Top runs 51 to 62, grade top runs 13 to 23* quotes for
top run 57 (``clk`` registers 2.025 to 2.265 ns after round 4). Its ``net10712`` runs from ``rebuffer10718`` (an
``sg13g2_inv_2`` at 270, 499 um) to ``rebuffer10716`` (an ``sg13g2_inv_1``
at 560, 828 um) on TopMetal1 and TopMetal2, and its driver joins it only on
TopMetal2. Three readings of that gate's ratio agree:

.. list-table::
   :header-rows: 1

   * - reading
     - ``rebuffer10716/A``, TopMetal1
     - whole top
   * - the router's ``check_antennas -verbose``
     - 187.07 against 200
     - no violation
   * - ``make check-antenna`` (16 min 48 s)
     - below its limit, no marker
     - no marker in any of the 31 rules
   * - the same deck with the limit of rule Ant.b lowered to 60 (the other
       ratio rules raised out of the way), run by hand to list ratios
       under the limit
     - 187.1
     - 2,305 cells with a gate over 60; the highest 199.9
       (``rebuffer14361``)

The kit's deck with the three edits of that reading made by ``sed``, which
writes ``"d"`` where the check writes ``'d'`` and differs in nothing else,
found no marker on top run 63 either. The ratio of 230 was not reproduced in this
build. Repair without a margin left gates up to 199.9, just under the limit.

Diodes
------

``flow/rld_top/edge_diodes.tcl`` adds a diode wherever one is missing, beside
every input of a tile or an SRAM and beside every gate that a tile output
drives. It runs after the clock tree, after the repairs of the global route
stage and in each ECO pass.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - top 64
     - top run 63 to detailed routing, then the ECO stage with the missing
       diodes added (a diode counted as beside its pin within 22 um)
     - 3,444 diodes in the first pass and 239 in the second; 57 pins still
       without a diode within 22 um, legalised 22 to 32 um from their
       places in front of the SRAMs' 282 inputs. The reach is now 40 um.
       ``make check-antenna``: no marker
   * - grade top 24
     - the first run of the scripts; stopped, since they changed during it
     -
   * - top 65
     - diodes on every SRAM input
     - the global route stage's repair put 2,480 buffers behind the tie
       cells of the SRAMs' byte masks and self-test inputs, for the wire to
       their diodes, and 2,885 more diodes followed; stopped at detailed
       routing. An SRAM input held by a tie cell within reach now takes that
       cell's output drain as its diffusion and gets no diode
   * - top 66, grade top 25
     - the tie cells' pins without diodes; antenna repair with diodes and a
       margin of 30% after global and detailed routing and in the ECO stage
     - after the tree 2,483 and 2,482 diodes, after the global route
       stage's repairs 95 and 24 more, and repair with the margin gave 714
       and 752 nets a diode at global route and 95 and 93 after detailed
       routing. Grade top run 25: ``make check-antenna`` no marker; with the
       limit lowered to 60 the highest ratio was 199.7 (``_13987_``).
       Top run 66: one load over the slew limit (below)

On the final database of grade top run 25, ``repair_antennas -diode_only
-ratio_margin 30`` added no diode, although the router's own report put 231
gates above 70% of their limit (the highest at 199.7). Without
``-diode_only`` it put 137 jumpers on 160 nets, and with ``-diode_only
-ratio_margin 50`` it added 177 diodes. The repair with the margin, as the
flow runs it, therefore does not hold the margin; the layouts meet the limit
without it.

A detour
--------

In top run 66 a net of 336 um from ``load_slew24077`` (an ``sg13g2_buf_8``
in the channel at 1,345, 491 um) to ``load_slew24076`` (1,364, 809 um), across
two SRAM rows where TopMetal1 is the only vertical layer, found that layer
full and was routed 1,419 um round the east column gap. Its load read
1.02 ns of slew in the flow and 1.137 ns at sign-off, against 1.0 ns:

::

    FAIL  electrical   17 of 19 items passed, 70 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew24076/A 1.137 ns (at most 1)

Repair had buffered the net along its straight course, where the router
detoured again. The ECO stage now gives a load still over the slew limit on
a net routed more than twice its ends' distance apart a buffer at the point
of the route's box farthest from both ends, and routes the changed nets
again. Top run 67 is top run 66's ECO stage with that step: no limit
violation left, and ``make check-antenna`` found no marker.

The tile's gate layers
----------------------

Sign-off's antenna check failed top run 67 on two tile inputs, which the
router's check had passed:

::

    FAIL  antenna      0 of 1 items passed, 38 s
            fail nets: 2 nets break an antenna rule: net18961 on Metal3 at g_lane[0].u_tile/cfg_coef[37] (ratio 315.27, at most 200.00), net19866 on Metal3 at g_lane[0].u_tile/y_lanes[45] (ratio 214.22, at most 200.00)

The tile's abstract gives ``cfg_coef[37]``'s gate area on Metal5, where the
tile's own wire reaches the gate, and the diode in front of the pin was
joined through Metal4. The router therefore counted no gate under the 280 um
of Metal3 at the pin, while sign-off counts the gate from the Metal2 pin.
The top's layout now reads ``rld_tile_antenna.lef``, a copy of the tile's LEF
with every gate area on its pin's layer (``scripts/antenna_lef.py``, written
by ``make abstract-tile``). Read with that copy, the router's check listed 7,
5 and 3 such nets on top run 67, grade top run 25 and top run 63.

Top run 68 and grade top run 26 are both tops laid out again with the copy.
At the end of top run 68's ECO stage the router's check, with the copy, still
lists ``net20321`` into tile 0's ``cfg_coef[43]`` at 227.06 on Metal3, which
five rounds of repair and rerouting did not clear; sign-off's antenna check
and ``make check-antenna`` pass the net.

Results
-------

Top run 68 and grade top run 26 are head's layouts. Tile run 12 and grade
tile run 3, rebuilt in this build, gave sign-off figures equal to their
records (``runs/signoff.csv`` unchanged by their runs with ``--record``).

.. list-table::
   :header-rows: 1

   * - figure
     - top run 68 (150 MHz)
     - grade top run 26 (175 MHz)
   * - antenna diodes in the final layout
     - 3,672, of them 2,674 at the macros' edges (top run 63: 1,695)
     - 3,411, of them 2,507 at the macros' edges
   * - ``make check-antenna``
     - no marker (17 min); highest ratio 198.8 of 200 with the limit
       lowered to 60 by hand (``rebuffer20948``)
     - no marker; highest ratio 199.7 (``_13987_``)
   * - sign-off's antenna check
     - pass
     - pass
   * - setup, hold at sign-off (ns)
     - +0.396, +0.066
     - +0.215, +0.052
   * - flat timing: setup slow, hold fast (ns)
     - +0.329, +0.022
     - +0.231, +0.057
   * - ``clk`` registers at the slow corner (``make clock-branches``)
     - 2.206 to 2.469 ns, spread 0.263 ns
     - 1.999 to 2.252 ns, spread 0.254 ns
   * - hold buffers from the ECO stage
     - 1
     - 0
   * - global route overflow, router markers
     - 15, 0
     - 19, 0
   * - full-load cell power of both levels (``make check-idle``)
     - 154.04 mW, over the limit of 153.8 (top's clock buffers 9.86 mW)
     - 179.30 mW (limit 180.6)
   * - idle power
     - 3.71%
     - 3.28%
   * - static IR drop, both levels together
     - 0.464% (top 0.424%)
     - 0.487% (top 0.441%)
   * - during a self-test: power, IR drop together
     - 215.7 mW (top cells 31.9, SRAMs 78.9, tiles 104.9), 0.430%
     - 250.1 mW (top cells 35.3, SRAMs 92.2, tiles 122.6), 0.448%

The full-load cell power at 150 MHz rose by 1.0 mW from top run 62's
153.04 mW and is over its limit (``signoff/pending``). The top's clock
buffers took 9.86 mW against 9.26: the routed ``clk`` registers stood 0.585 ns
apart before the ECO stage's trim, against 0.540 ns in top run 63, and the
trim added more buffers. The diodes' pin capacitance, about a femtofarad
each, adds to the nets that they stand on; it was not measured apart.

Sign-off
--------

Whole sign-off of each level in this build, with ``--record``
(``runs/signoff.csv``; excerpts in ``runs/excerpts/antenna_signoff.txt``):

::

    SIGNOFF PASS rld_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
    SIGNOFF PASS rld_tile_175: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
    SIGNOFF PASS rld_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS rld_top_175: 31 passed; not applicable: frozen, rebuilt, record

The tile's sign-off ran the check's planted fault (an inverter beside the
tile's GDS whose input runs on a 400 um Metal2 line), and the check failed on
it as it should, now naming the place of each marker (the inverter stands
outside the tile's DEF, so no cell is named). Every check of the project's own on both grades (``make checks-150``,
``make grade-checks``, ``make selftest-power``) passed, the IR drop split of
``make checks-150`` once the top's sign-off report existed (its first run
came before it). Not run on these layouts: ``make release``, ``make
handoff``, and a clean clone's ``make signoff``. ``.ci/run`` with an empty
``HOME`` passed on clean clones of ``5e4e149`` (18 min 53 s) and ``5723525``
(17 min 27 s).

.. image:: ../doc/images/rld_top.png
   :width: 600
   :alt: routed top run 68
