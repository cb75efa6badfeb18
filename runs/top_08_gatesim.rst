Top runs 8 to 13: clock gates in test mode, a stuck marker, the via resistance and the SRAM clocks
==================================================================================================

The whole sign-off of top run 7
-------------------------------

The first whole sign-off of the top on run 7 passed every check but one::

   FAIL  gatesim      21 of 22 items passed
           fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 75589.107 ns:
           output beat ffffffffffffffff last 0 with no brick expecting it
   SIGNOFF FAIL rld_top (not signed off): 30 passed; failed: gatesim

The failing run is the testbench's reset run on the final netlist; it passes on the RTL and on the
synthesized netlist. It fails where the run raises ``test_mode`` to check the reset bypass, releases
``rst_n`` and expects no brick to start. The scan step had tied the test enable of all 398 clock
gates that synthesis added to ``test_mode``, so in test mode every register behind them loaded in
every cycle. In the RTL those gates are register enables, and test mode leaves them working. A
simulation of the same run on the final netlist with those test enables tied low instead passed
(9 bricks, 3,328 result beats), and the unchanged netlist failed at the same point.

Fix: the scan step ties those gates' test enables to ``scan_en``, which opens them for the shift
alone. The root gate keeps ``test_mode`` from the RTL. A first try counted 399 gates, since the root
gate's test enable reaches it through two inverters and so was not recognized as ``test_mode``; the
step now takes over only a test enable that synthesis tied low. The tiles keep ``test_mode`` on
their gates: the tile's whole sign-off (tile run 3) ran the same reset run on the tile's final
netlist, and it passed.

Run 8
-----

The flow met timing, but the ECO stage ended with one router marker and five nets over the antenna
ratio::

   after repair: setup WNS 0.200 ns, hold WNS 0.134 ns, 0 limit violations, 1741 nets routed again, 1 router markers, 5 over the antenna ratio

The five nets end at SRAM data inputs, inside the macros' keep-out, where ``repair_antennas`` finds
no row for a diode (``GRT-0243``, in every round). The marker is a TopMetal1 spacing fault on a net
that crosses SRAM row 2 and drops to a cell in the logic channel, and it stayed through ten router
iterations and three reroutes. Fix: the ECO rounds (now up to five) route anew the nets that the
diodes did not mend, and move the loads of a net whose marker outlives a reroute 10 um east::

   round 1: moved _09414_ off the marker on net17138
   after repair: setup WNS 0.200 ns, hold WNS 0.134 ns, 0 limit violations, 1741 nets routed again, 0 router markers, 0 over the antenna ratio

Sign-off's timing groups on that layout then failed ``electrical`` on two pins, with the
functional simulation on the final netlist passing::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer18748/A 1.181 ns (at most 1), rebuffer10495/A 1.012 ns (at most 1)

Both are single wires of about 1.4 mm between repair buffers, for which the layout read 0.40 ns.

Run 9
-----

Repair after the tree now cuts every wire at 1,000 um (``RLD_MAX_WIRE_LENGTH``; 346 buffers in
345 nets). One pin still read 1.047 ns at sign-off and 0.67 ns in the layout. Its net had 781 ohms
in the layout's extraction and 2,198 in sign-off's: the platform's wire settings set the database's
via resistance to 2 ohms where the technology LEF gives 20, and extraction takes it from the
database. The ECO stage now sets every layer's resistance from the technology LEF before it
extracts (2,186 ohms on that net), and runs up to four passes, since the routed top then reads
worse::

   routed: setup WNS -0.184 ns, hold WNS 0.060 ns, 41 limit violations, 1 nets with router markers, 3 over the antenna ratio
   pass 0: setup WNS -0.231 ns, hold WNS 0.135 ns, 63 limit violations
   pass 1: setup WNS 0.064 ns, hold WNS 0.135 ns, 17 limit violations
   pass 2: setup WNS 0.081 ns, hold WNS 0.139 ns, 10 limit violations
   pass 3: setup WNS 0.156 ns, hold WNS 0.139 ns, 0 limit violations
   after repair: setup WNS 0.156 ns, hold WNS 0.139 ns, 0 limit violations, 3240 nets routed again, 0 router markers, 0 over the antenna ratio

Sign-off's timing groups and the simulation on the netlists passed on run 9, and the equivalence
check of its final netlist against the RTL passed::

   PASS  gatesim      22 of 22 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   figures: period_ns=6.666 setup_slack_ns=0.28272 hold_slack_ns=0.14217 timed_endpoints=24685

The stages before the ECO still estimate with the platform's via resistance, so the ECO stage
carries most of the repair; the flow's own final report (``6_final.spef``) and the project's flat
timing and idle power checks, which read it, also take the platform's lower via resistance.

The whole sign-off of top run 9
-------------------------------

Every check of the layout passed (``runs/excerpts/rld_top_run9_signoff.txt``): gatesim, timing
(+0.283 ns setup, +0.142 ns hold), DRC, LVS, antenna, IR drop, crossings and the rest. The run
failed ``faults`` alone, because the project's flat timing and idle power checks had meanwhile been
pointed at parasitics files that the fault entries did not yet name::

   ERROR faults       5 of 7 items passed
           error slow_exchange: the command fails without the fault ... check-flat-timing
           error idle_root_gate_open: the command fails without the fault ... check-idle

Run 10: the tile's views from the kit's resistances
---------------------------------------------------

The tile's timing views had been written from the tile flow's own extraction, with the platform's
via resistance. They now come from an extraction of the routed tile with the kit's layer
resistances, scaled by 1.12 for the slow view and 0.88 for the fast one, and the project's checks
read that extraction too. The top's layout stamps did not hold the tile's views, so a first try
reran only synthesis and the ECO stage; every stage of the top now has the views in its stamp.
Laid out anew on them, the top ended 0.377 ns short after four ECO passes. Its worst paths ran
from ``scan_en`` to the scan enables of the ``pclk`` flops (-0.81 ns): the layout times
``scan_en`` against ``clk`` so that it gets a buffer tree, which put it under the one-period bound
between the clocks, and the clock gates' test enables on its tree made it longer. The layout's
constraints now also time ``scan_en`` against ``pclk`` and cut its ``clk`` copy from ``pclk``'s
flops. Sign-off's shift mode, which judges these paths, is unchanged.

Run 11
------

The flow met timing (+0.159 ns setup, +0.139 ns hold, no limit violation or marker), and so did
sign-off's slack, but ``clocks`` failed::

   fail port_skew/func/slow_1p08V_125C/clk: 0.56896 ns (at most 0.5), u_ring.read_data[169]$_DFF_P_/CLK at 3.64, mean 3.071; 2 of 355 port registers over

The clock path to that register ran through ``clkbuf_12_7_0`` (``sg13g2_buf_1``, 0.09 pF, 0.54 ns
of slew, 0.48 ns of delay), whose net the SRAM clock hookup had chosen for ring SRAM 3; that SRAM's
clock also missed its target by 0.72 ns. The hookup now takes only nets driven by
``sg13g2_buf_8`` or ``sg13g2_buf_16``.

Run 12
------

The SRAM clock pins came within 0.12 ns of their targets, and the ECO stage needed one pass::

   routed: setup WNS -0.086 ns, hold WNS 0.031 ns, 91 limit violations, 0 nets with router markers, 0 over the antenna ratio
   pass 0: setup WNS 0.278 ns, hold WNS 0.140 ns, 0 limit violations
   after repair: setup WNS 0.278 ns, hold WNS 0.140 ns, 0 limit violations, 1755 nets routed again, 0 router markers, 0 over the antenna ratio

Sign-off's timing groups and the simulation on the netlists passed (+0.415 ns setup, +0.138 ns
hold), and the final netlist was proved equal to the RTL.

The whole sign-off of top run 12
--------------------------------

The tile's whole sign-off was run again first (its GDS had been rewritten, see tile run 3), and
passed. The top's then passed 30 checks and failed one (``runs/excerpts/rld_top_run12_signoff.txt``)::

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net8787 on Metal3 at g_lane[0].u_tile/y_lanes[34] (ratio 578.89, at most 200.00)
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       7 of 7 items passed
   SIGNOFF FAIL rld_top (not signed off): 30 passed; failed: antenna

The net runs from a repair inverter to the ``y_lanes[34]`` inputs of tiles 0 and 1, and a diode
stands on it beside each of the two pins, placed after the tree. The layout's own antenna check
passes it, since the tile's abstract carries no antenna figures. Sign-off reads the ratio on the
Metal3 piece that reaches tile 0's pin, so the diode most likely joins that piece only through a
higher metal. The miss is listed in ``signoff/pending``; the cure is a diode that the router joins
to the pin's lowest metal, or a route that climbs next to the pin.

Run 13
------

The ECO stage now puts a buffer beside each tile input whose net reaches another tile's input
and whose driver lies over 300 um away (``ECO_TILE_INPUT_REACH``), so that only a short wire stays
on the pin. On the routed top of run 12 that took 157 inputs, in one pass::

   pass 0: 157 tile inputs given a buffer beside the pin
   pass 0: setup WNS 0.327 ns, hold WNS 0.140 ns, 0 limit violations
   after repair: setup WNS 0.327 ns, hold WNS 0.140 ns, 0 limit violations, 2163 nets routed again, 0 router markers, 0 over the antenna ratio

Sign-off's antenna check, its timing groups (+0.411 ns setup, +0.139 ns hold) and the simulation on
the netlists passed, and the final netlist was proved equal to the RTL.

The whole sign-off of top run 13 passed (``runs/excerpts/rld_top_run13_signoff.txt``), and its figures
stand in ``runs/signoff.csv``::

   PASS  antenna      1 of 1 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       7 of 7 items passed
   SIGNOFF PASS rld_top: 31 passed; not applicable: frozen, rebuilt, record

The project's flat timing, TopMetal2 spacing, flow, floorplan, scan flush, latency, four-state and
idle power checks passed on run 13, and the IR drop split read 0.5856% for both levels together.
