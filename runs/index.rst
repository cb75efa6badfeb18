Runs
====

Layout runs of the lane tile and the top from placement to GDS, newest last. Slack is the
sign-off figure, from extracted parasitics in the functional mode, setup at the slow corner and
hold at the worst corner (the fast one in every run). Overflow is that of the global route, DRC
counts the router's markers and the kit's deck, and area is the standard-cell area without fill,
with the utilization of the tile's core or of the top's fullest band.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile 1
     - GDS, sign-off
     - +0.529
     - 0
     - +0.033
     - 0
     - 0 / 0
     - 364,194 (72.9%)
     - :doc:`tile_01_route`
   * - tile 2
     - GDS, sign-off
     - +0.612
     - 0
     - +0.053
     - 0
     - 0 / 0
     - 363,259 (72.7%)
     - :doc:`tile_02_grid`
   * - tile 3
     - GDS, whole sign-off (PASS)
     - +0.423
     - 0
     - +0.058
     - 0
     - 0 / 0
     - 361,628 (67.6% at the floorplan)
     - :doc:`tile_03_signoff`
   * - top 1
     - GDS, sign-off
     - -0.426
     - -0.426
     - +0.111
     - 179
     - 0 / 0
     - 499,622 (46.4%)
     - :doc:`top_01_route`
   * - top 2
     - GDS, sign-off
     - -0.017
     - -0.017
     - +0.222
     - 534
     - 0 / 0
     - 505,272 (46.4%)
     - :doc:`top_02_eco`
   * - top 3, 4
     - GDS (flow only)
     - -1.645 (flow)
     - not read
     - +0.101 (flow)
     - not read
     - 0 / not run
     - not read
     - :doc:`top_03_removal`
   * - top 5
     - GDS (flow only)
     - -1.758 (flow)
     - not read
     - +0.071 (flow)
     - 436
     - 0 / not run
     - not read
     - :doc:`top_05_clock_root`
   * - top 6
     - GDS (flow only)
     - +0.241 (flow)
     - 0 (flow)
     - +0.137 (flow)
     - 724
     - 0 / not run
     - not read
     - :doc:`top_05_clock_root`
   * - top 7
     - GDS, whole sign-off (FAIL: gatesim)
     - +0.175
     - 0
     - +0.137
     - 240
     - 0 / 0
     - 535,730 (46.4% at the floorplan)
     - :doc:`top_05_clock_root`, :doc:`top_08_gatesim`
   * - top 8
     - GDS, sign-off timing (FAIL: electrical)
     - +0.234
     - 0
     - +0.128
     - 241
     - 0 / not run
     - not read
     - :doc:`top_08_gatesim`
   * - top 9
     - GDS, whole sign-off (FAIL: faults, whose entries named old files)
     - +0.283
     - 0
     - +0.142
     - 407
     - 0 / 0
     - 541,250 (46.4% at the floorplan)
     - :doc:`top_08_gatesim`
   * - top 10
     - GDS (flow only)
     - -0.377 (flow)
     - not read
     - +0.142 (flow)
     - 317
     - 0 / not run
     - not read
     - :doc:`top_08_gatesim`
   * - top 11
     - GDS, sign-off timing (FAIL: clocks)
     - +0.230
     - 0
     - +0.138
     - 587
     - 0 / not run
     - not read
     - :doc:`top_08_gatesim`
   * - top 12
     - GDS, whole sign-off (FAIL: antenna, one net)
     - +0.415
     - 0
     - +0.138
     - 563
     - 0 / 0
     - 538,539 (46.4% at the floorplan)
     - :doc:`top_08_gatesim`
   * - top 13
     - GDS, whole sign-off (PASS)
     - +0.411
     - 0
     - +0.139
     - 563
     - 0 / 0
     - 539,633 (46.4% at the floorplan)
     - :doc:`top_08_gatesim`
   * - top 14
     - GDS, whole sign-off (PASS)
     - +0.411
     - 0
     - +0.139
     - 563
     - 0 / 0
     - 539,633 (46.4% at the floorplan)
     - :doc:`top_14_flow_check`
   * - tile 3 and top 14, ``make signoff``
     - GDS, whole sign-off of both (PASS)
     - +0.423 / +0.411
     - 0
     - +0.058 / +0.139
     - 1 / 563
     - 0 / 0
     - 361,628 / 539,633
     - :doc:`top_14_flow_check`
   * - tile 4
     - GDS (flow only)
     - +0.489 (flow)
     - 0
     - +0.055 (flow)
     - 0
     - 0 / not run
     - not read
     - :doc:`top_15_parasitics`
   * - tile 5
     - GDS, whole sign-off (PASS)
     - +0.480
     - 0
     - +0.044
     - 0
     - 0 / 0
     - 364,430 (67.6% at the floorplan)
     - :doc:`top_15_parasitics`
   * - top 15
     - global route (failed)
     - not read
     - not read
     - not read
     - failed
     - not run
     - not read
     - :doc:`top_15_parasitics`
   * - top 16 to 18
     - GDS (flow only)
     - +0.208, +0.157, +0.259 (flow)
     - 0 (flow)
     - +0.139, +0.138, +0.143 (flow)
     - 168, 175, 11
     - 0 / not run
     - not read
     - :doc:`top_15_parasitics`
   * - top 19 to 22
     - GDS (flow only)
     - +0.917, +0.891, +0.918, +0.591 (flow)
     - 0 (flow)
     - +0.136, +0.150, +0.056, +0.102 (flow)
     - 10, 130, 10, 12
     - 0 / not run
     - not read
     - :doc:`top_15_parasitics`
   * - top 23
     - GDS, whole sign-off (PASS after levels and faults again)
     - +1.004
     - 0
     - +0.052
     - 10
     - 0 / 0
     - 545,860 (46.4% at the floorplan)
     - :doc:`top_15_parasitics`
   * - tile 5 and top 23, release 1.0 (``make signoff``, ``make release``)
     - GDS, whole sign-off and release bars of both (PASS)
     - +0.480 / +1.004
     - 0
     - +0.044 / +0.052
     - 0 / 10
     - 0 / 0
     - 364,430 / 545,860
     - :doc:`release_1_0`
