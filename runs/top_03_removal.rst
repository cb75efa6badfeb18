Top run 3: removal check on rst_n
=================================

Sign-off's timing run on top run 2 failed three items besides one setup
endpoint. The shift mode missed hold by up to 1.49 ns on 179 endpoints, all
functional data pins of scan flops between ``clk`` and ``pclk``, because the
mode had lost its crossing exceptions, and chain 19 and 16 were timed against
both clocks (``scan_in[19]`` to an SCD pin, -0.61 ns fast; ``scan_out[16]``,
-0.65 ns slow). The constrained check failed ``port_hold`` on ``rst_n``, which
had an input delay and a hold false path::

   fail input_delay/func: rst_n: [0, 0] ns against the mean clock arrival (max above 0)
   fail port_hold: rst_n timed against a clock for setup, with hold cut

The shift constraints were corrected (crossing bounds restored for the data
pins that scan_en selects away, each chain's ports timed against its own
clock) and a timing-only sign-off run then passed hold in both modes, clocks,
constrained and exceptions. For ``rst_n`` the hold false path was taken off,
so that the port kept its removal check.

That run is this one, and it failed in the flow. The layout's removal check
at the reset synchronizer saw ``rst_n`` arrive at 0.97 ns against a clock
latency of 2.8 ns, because before the tree the input delay counts from the
clock source, and hold repair built a 1.5 ns buffer chain on ``rst_n``. The
flow's setup then read -1.645 ns after the ECO stage, on recovery paths from
``rst_n`` and on paths that the buffer chain lengthened::

   routed: setup WNS -1.516 ns, hold WNS -0.865 ns, 14 limit violations
   after repair: setup WNS -1.645 ns, hold WNS 0.101 ns, 13 limit violations

The hold false path on ``rst_n`` was then put back (top run 4), with the
ECO stage's setup margin raised from 0.15 to 0.3 ns for the ring-to-tile wire
and ``rst_n`` given a 0.1 ns input delay for the budget check. Run 4 ended
with the same flow figures as run 3 (setup -1.645 ns after the ECO stage), so
the removal check was not the only cause, and the cause was not found in the
time left. The settings of run 2 were restored for the committed flow:
``port_hold`` and the ``rst_n`` budget stay listed as open, and the layout of
run 2 remains the best routed top. No sign-off ran on runs 3 and 4.

Top run 5 later showed the likely cause: a clock tree with inverters, under which the SRAM clock
hookup hung all twelve SRAMs on the root clock gate's own net (run record *Top runs 5 to 7: the root gate's net, an inverting tree and slew*).
Runs 3 and 4 have the same signature in their logs.
