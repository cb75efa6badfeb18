Run 1: first route of the tile
==============================

The placed tile (setup WNS +0.56 ns at placement, 70.8% utilization) was taken through the clone
step, the clock tree, global and detailed routing, fill, the ECO stage and the GDS merge with
``make layout-tile``. The stages after placement took about fifteen seconds on four threads, and
the whole flow from the floorplan about half a minute.

Clones
------

No configuration register needed a copy. Synthesis already splits each product into six-bit
halves, so a coefficient bit drives at most 20 loads, and the worst path through any of the 144
coefficient registers has 0.108 ns more slack than the worst path of the tile
(``build/rld_tile/reports/clones.txt``)::

   placed setup WNS 0.563 ns, threshold 0.150 ns
   register                          loads     slack     after  clone
   coef\[68\]$_DFFE_PN0P_                6     0.671            -
   coef\[26\]$_DFFE_PN0P_                7     0.724            -
   coef\[72\]$_DFFE_PN0P_               20     0.789            -
   mode$_DFFE_PN0P_                      1     3.873            -
   no register was cloned: every path through them has at least 0.15 ns of setup slack

The copy itself was tried on a scratch database with the threshold raised to 0.8 ns. Nine
registers were copied, their loads split at the median, and the slack through each rose by 0.02 to
0.87 ns, so the step is ready for a later netlist that needs it.

Results
-------

The clock tree has 2,670 sinks and a mean insertion delay of 1.689 ns at the slow corner and
0.726 ns at the fast corner. Global routing ended without overflow (30.4% of the tracks used,
Metal2 the fullest at 48.9%), and the router left no violation. The ECO stage found nothing to
repair::

   routed: setup WNS 0.847 ns, hold WNS 0.017 ns, 0 limit violations
   nothing to repair

That check did not see the extracted wires, because the extraction was never read back into the
timer. The ECO stage now writes the SPEF and reads it back before it
judges, which gives 0.576 ns and 0.045 ns on this layout, and still nothing to repair.

The final netlist was proved equal to the RTL with ``make equiv-tile``, with ``scan_en`` and
``test_mode`` held at 0 and the scan outputs left out on both sides.

Sign-off
--------

``signoff run signoff/rld_tile.toml --only logic,timing,layout,decks --out build/signoff/tile-back``
passed 18 checks (size, placement, structure, grid, antenna, crossings, equiv, rtl, parasitics,
corners, electrical, slack, constrained, exceptions, clocks, routing, drc, lvs) and failed three::

   FAIL  sdc          12 of 20 items passed, 76 s
           fail input_delay/func: cfg_coef[0], cfg_coef[100], cfg_coef[101] and 265 more: no [[timing.port]] gives input_ns ...
   ERROR power        0 of 1 items passed, 152 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: 8589.141 ns: brick 1 word 0 ...
   ERROR ir           0 of 1 items passed, 152 s

The ``sdc`` check fails because the configuration holds no ``[[timing.port]]`` entries for the
tile's port budgets. This is not a fault of the layout. The workload failed the same way on the RTL
alone (the ``bench`` check at the same time, brick 1 word 0 at 8589 ns), so ``power`` and ``ir``
could not be judged in this run. The early run on the placed DEF passed ``lock``, ``exceptions``
and ``constrained`` and failed ``sdc`` for the same reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Setup WNS, sign-off (ns)
     - +0.529
     - +1.197
   * - Hold WNS, sign-off (ns)
     - +0.151
     - +0.033
   * - Clock latency, skew (ns)
     - 1.671, 0.124
     -
   * - Registers on port paths from the mean arrival (ns)
     - 0.067
     -

The cell area is 364,194 um2 (72.9% of the core) in 22,874 placed cells, with 790,224 um of wire
on Metal2 to Metal5.

Static drop
-----------

With ``power`` unable to run, the routed tile was checked with a vectorless power estimate
(108 mW at the slow corner) fed over the whole of its Metal5 supply pins
(``make tile-final-report``). That gave 2.40% on VDD and 1.23% on VSS, against the tile's share
of 1.5%. The worst points lay on the Metal1 rails at the east edge of the core, which led to
tile run 2 (*Run 2: Metal4 columns at half the pitch*).

Reproduce with ``make layout-tile equiv-tile`` and the Metal4 columns of ``flow/rld_tile/pdn.tcl``
set to a pitch of 50.4 um and an offset of 12.6 um.
