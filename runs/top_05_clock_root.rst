Top runs 5 to 7: the root gate's net, an inverting tree and slew
=================================================================

Runs 5 to 7 take the top from the constraints of the commit that times ``rst_n`` to ``clk``
(1.0 ns input delay, removal checked) and holds data slew to 1.0 ns. The tile is that of
tile run 3 in all three.

Run 5: the gated registers 3 ns late
------------------------------------

The flow ended 1.758 ns short in setup after the ECO stage, with recovery paths from the core
reset synchronizer to the core's clears at the worst end::

   routed: setup WNS -1.615 ns, hold WNS -0.430 ns, 95 limit violations, 1 nets with router markers, 3 over the antenna ratio
   after repair: setup WNS -1.758 ns, hold WNS 0.071 ns, 13 limit violations, 3089 nets routed again, 0 router markers, 0 over the antenna ratio

The path ran through four hold delay cells (2.5 ns at the slow corner) that hold repair had put on
the reset tree at the fast corner, where the synchronizer was clocked at 1.01 ns and the gated
registers at 2.39 ns. The clock arrivals of the routed top at the slow corner (nominal
extraction) showed two groups: the free-running units (stream slaves, control, sequencer) at
2.6 ns and everything behind the root clock gate (feeder, ring, window, output, slot pipe) at
5.8 to 6.3 ns. The capture path of one of them showed the cause::

   port_buffer23709/X (sg13g2_buf_4)         0.13    6.80
   u_root_gate.u_cell/GCLK (sg13g2_slgcp_1)  2.27    9.07   fanout 10, 0.53 pF, slew 3.28 ns
   clkbuf_0__00915_/X (sg13g2_buf_16)        0.77    9.83

The tree builder had used inverters from the tree's second level on. The step after the tree
hangs each SRAM clock pin, through a buffer beside the pin, on the tree net whose arrival is
nearest 0.8 ns ahead of the SRAM's read registers; it walked the tree through buffers only, so its
only candidates were the root gate's own net and the net below it, and all twelve SRAMs went there.
The gate cell then drove 0.53 pF of wire to the SRAM band. Its three correction rounds moved all
twelve buffers in every round (``cts: round 2 moved 12 SRAM clock buffers``). Top runs 3 and 4
show the same line in every round and the same tree latency (1.21 to 2.39 ns), so their -1.645 ns
most likely had the same cause; run 2, whose tree had no inverters, moved six.

Fix: the tree is built without inverters (``-no_inverters`` in ``CTS_ARGS``), the hookup takes
only nets driven by tree buffers, never the root gate's net, and it stops with an error on an
inverter in the gated tree or when no net qualifies.

Run 6
-----

The SRAMs hung on nets of levels 9 to 11, within 0.07 to 0.31 ns of their targets. The flow met
timing after the ECO stage, with one slew at its limit and one fanout miss that is an antenna
diode on a leaf clock net (sign-off leaves diodes out of the fanout)::

   after repair: setup WNS 0.241 ns, hold WNS 0.137 ns, 1 limit violations, 2514 nets routed again, 0 router markers, 0 over the antenna ratio
   rebuffer10295/A    limit 1.00   slew 1.00   slack -0.00
   clkbuf_leaf_296__00915_/X   limit 8   fanout 9 (8 registers and ANTENNA_39)

Fix: the repairs keep slew and capacitance 10% inside their limits (``SLEW_MARGIN``,
``CAP_MARGIN``, and the same margins in the ECO stage's ``repair_design``), and the ECO stage
counts fanout without antenna diodes.

Run 7
-----

::

   routed: setup WNS -0.643 ns, hold WNS 0.052 ns, 25 limit violations, 0 nets with router markers, 0 over the antenna ratio
   pass 0: setup WNS 0.179 ns, hold WNS 0.132 ns, 0 limit violations
   after repair: setup WNS 0.179 ns, hold WNS 0.132 ns, 0 limit violations, 1736 nets routed again, 0 router markers, 0 over the antenna ratio

Clock arrivals at the slow corner after the tree: the top's registers by the SRAMs at 2.62 to
2.71 ns, the tiles' registers (pin arrival plus the view's insertion delay) at 2.57 to 2.67 ns,
the SRAM clock pins 0.72 to 1.16 ns ahead of their registers (``reports/clock_tree.txt``). The
equivalence check of the final netlist against the RTL passed.

Sign-off's timing groups on run 7 (``--only timing``) passed every item: setup +0.175 ns,
hold +0.137 ns, 24,685 timed endpoints, ``rst_n``'s budget and removal check included. The only
failures were the three pending rows that no longer matched a miss, which were then removed::

   PASS  electrical   19 of 19 items passed
   FAIL  slack        45 of 46 items passed
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   PASS  clocks       16 of 16 items passed
   figures: period_ns=6.666 setup_slack_ns=0.17541 hold_slack_ns=0.13678 timed_endpoints=24685
