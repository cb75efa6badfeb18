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
   * - tile 6
     - GDS, whole sign-off (PASS, clean clone of ``876e02d``)
     - +0.597
     - 0
     - +0.045
     - 0
     - 0 / 0
     - 359,525 (67.6% at the floorplan)
     - :doc:`top_24_clock`
   * - top 24 to 28
     - GDS (flow only; 27 stopped after the clock tree)
     - +0.638, +0.503, not read, not read, +0.692 (flow)
     - 0 (flow)
     - +0.067, +0.057, not read, not read, +0.074 (flow)
     - 10, 10, 10, not read, 15
     - 0 / not run
     - not read
     - :doc:`top_24_clock`
   * - top 29
     - GDS, whole sign-off of both levels (top FAIL: clocks; stopped before DRC and faults)
     - +0.895 (partial)
     - 0
     - +0.056 (partial)
     - 9
     - 0 / not run
     - 527,827
     - :doc:`top_24_clock`
   * - tile 7 to 11
     - GDS (flow only)
     - +0.548, +0.535, +0.598, +0.600, +0.487 (flow)
     - 0
     - +0.044, not read, +0.032, +0.047, +0.040 (flow)
     - 0
     - 0 / not run
     - not read
     - :doc:`top_24_clock`
   * - top 30 to 35
     - GDS (flow only; 34 and 35 stopped)
     - +0.502, +0.635, +0.572, not read, not read, not read (flow)
     - 0 (flow)
     - +0.070, +0.071, +0.056, not read, not read, not read (flow)
     - 21, 21, 21, 21, 19, not read
     - 0 / not run
     - not read
     - :doc:`top_24_clock`
   * - top 36
     - GDS, sign-off timing, clocks, electrical and antenna (PASS)
     - +0.898
     - 0
     - +0.065
     - 9
     - 0 / not run
     - 528,076
     - :doc:`top_24_clock`
   * - top 37 to 40, tile 12
     - GDS (top 38 and tile 12, flow only); 37 stopped in routing, 39 not read, 40 stopped after the global route
     - not read, +0.805, not read, not read; +0.581 (flow)
     - 0 (flow)
     - not read, +0.053, not read, not read; +0.051 (flow)
     - 21, 10, 18, 124; 0
     - 0 / not run
     - not read
     - :doc:`top_24_clock`
   * - top 41 with tile 12
     - GDS, whole sign-off of both (PASS; the first clean run failed the record check alone)
     - +0.627 / +0.556
     - 0
     - +0.051 / +0.051
     - 7 / 0
     - 0 / 0
     - 529,507 / 368,748 (69.0% at the floorplan)
     - :doc:`top_24_clock`
   * - tile 12 and top 41, release 1.1 (``make signoff``, ``make release``)
     - GDS, whole sign-off and release bars of both (PASS)
     - +0.556 / +0.627
     - 0
     - +0.051 / +0.051
     - 0 / 7
     - 0 / 0
     - 368,748 / 529,507
     - :doc:`release_1_1`
   * - ECO run 1 on top 41 (ID register)
     - ECO to GDS, whole sign-off (PASS)
     - +0.627
     - 0
     - +0.051
     - 7 (start)
     - 0 / 0
     - 529,669
     - :doc:`eco_01_id_register`
   * - tile 12, top 41 and its ECO, release 1.2 (``make signoff``, ``make release``)
     - GDS, whole sign-off of the tile, the frozen top and the ECO'd top, release bars of the tile and the ECO'd top (PASS)
     - +0.556 / +0.627 / +0.627
     - 0
     - +0.051 / +0.051 / +0.051
     - 0 / 7 / 7 (start)
     - 0 / 0
     - 368,748 / 529,507 / 529,669
     - :doc:`release_1_2`
   * - grade tile 1 to 3 (175 MHz)
     - 1 refused at the floorplan (70.2%); 2 GDS with pins off release 1.2's; 3 GDS, sign-off without faults (PASS of 28 checks)
     - 3: +0.151
     - 0
     - 3: +0.054
     - 0
     - 0 / 0
     - 3: 380,367 (69.8% at the floorplan)
     - :doc:`grade_01_first_layouts`
   * - grade top 1 to 6 (175 MHz)
     - 1 GDS on grade tile 2; 2 and 3 stopped in routing; 4 GDS, whole sign-off (all but levels and record); 5 ECO stage, not kept; 6 ECO stage
     - 4 and 6: +0.053
     - 0
     - 4 and 6: +0.054
     - 9, 8, 13, 11, 11, 11
     - 0 / 0
     - 531,960
     - :doc:`grade_01_first_layouts`
   * - tile 12, top 41 and its ECO, grade tile 3 and top 6, release 1.3 (``make signoff``, ``make release``)
     - GDS, whole sign-off of all five and release bars of the tile, the ECO'd top and both grade levels (PASS)
     - +0.556 / +0.627 / +0.627 / +0.151 / +0.053
     - 0
     - +0.051 / +0.051 / +0.051 / +0.054 / +0.054
     - 0 / 7 / 7 (start) / 0 / 11
     - 0 / 0
     - 368,748 / 529,507 / 529,669 / 380,367 / 531,960
     - :doc:`release_1_3`
   * - top 42 (self-test, collars placed)
     - detailed routing, 0 markers in pass 19
     -
     -
     -
     - 145
     - 0 / not run
     -
     - :doc:`top_42_self_test`
   * - top 43, 44, 46, 47 (collars free, FIFO regions, placement without timing weights)
     - global route
     -
     -
     -
     - 246 / 397,157 / 10,084 / 133,483
     - not reached
     -
     - :doc:`top_42_self_test`
   * - top 45, 48 (SRAM clock hookup)
     - GDS
     - +0.415 (router)
     - 0
     - +0.055 (router)
     - 199
     - 0 / not run
     -
     - :doc:`top_42_self_test`
   * - top 49 (trim buffers sized for slew), release 1.4 candidate
     - GDS, whole sign-off (PASS)
     - +0.558
     - 0
     - +0.057
     - 199
     - 0 / 0
     - 579,873
     - :doc:`top_42_self_test`
   * - top 50 (trim by smaller leaf drivers, not kept)
     - GDS
     - +0.495 (router)
     - 0
     - +0.051 (router)
     - 199
     - 0 / not run
     -
     - :doc:`top_42_self_test`
   * - grade top 7 (self-test)
     - GDS
     - -0.030 (router)
     - -0.426
     - +0.082 (router)
     - 42
     - 0 / not run
     -
     - :doc:`top_42_self_test`
   * - grade top 8, 9 (collars free; hookup within 0.1 ns)
     - global route; tree
     - -0.010 (9, tree)
     -
     -
     - 147 / not reached
     - not reached
     -
     - :doc:`top_42_self_test`
   * - grade top 10, 11 (hookup keeping each pin's best net)
     - GDS, sign-off of 11 stopped on fanout and clock slew
     - +0.309 (router)
     - 0
     - +0.066 (router)
     - 58
     - 0 / not run
     -
     - :doc:`top_42_self_test`
   * - grade top 12 (fanout and trim slew fixed), release 1.4 candidate
     - GDS, whole sign-off (PASS)
     - +0.251
     - 0
     - +0.066
     - 26
     - 0 / 0
     - 593,497
     - :doc:`top_42_self_test`
   * - top 51, grade top 13 (APB reset repair, first layouts)
     - GDS
     - +0.929, +0.172 (router)
     - 0
     - +0.056, +0.050 (router)
     - 55, 252
     - 0 / not run
     -
     - :doc:`top_51_apb_reset`
   * - top 52 to 56, grade top 14 to 18 (FIFO write registers, density 0.60, gaps blocked, density 0.65)
     - global route
     -
     -
     -
     - 83, 256; 25, 13; 26, 260; 792, 34; 32, 23
     - not reached
     -
     - :doc:`top_51_apb_reset`
   * - top 57, grade top 19 (density 0.60, far-spread clock gates split)
     - GDS
     - +0.465, +0.207 (router)
     - 0
     - +0.052, +0.067 (router)
     - 52, 12
     - 0 / not run
     -
     - :doc:`top_51_apb_reset`
   * - top 58 (trim ended inside its window)
     - GDS
     - +0.465 (router)
     - 0
     - +0.051 (router)
     - 52
     - 0 / not run
     -
     - :doc:`top_51_apb_reset`
   * - top 59, grade top 20 (north ends of the column gaps blocked)
     - global route
     -
     -
     -
     - 36, 13
     - not reached
     -
     - :doc:`top_51_apb_reset`
   * - top 60, grade top 21 (top 58 and grade top 19 from the commit)
     - GDS
     - +0.465, +0.207 (router)
     - 0
     - +0.051, +0.067 (router)
     - 52, 12
     - 0 / not run
     -
     - :doc:`top_51_apb_reset`
   * - top 61, grade top 22 (sharpened trim buffers delayed in front)
     - GDS
     - +0.461, +0.207 (router)
     - 0
     - +0.072, +0.067 (router)
     - 52, 12
     - 0 / not run
     -
     - :doc:`top_51_apb_reset`
   * - top 62
     - GDS, whole sign-off (PASS)
     - +0.649
     - 0
     - +0.069
     - 52
     - 0 / 0
     - 582,036
     - :doc:`top_51_apb_reset`
   * - grade top 23
     - GDS, whole sign-off (PASS)
     - +0.190
     - 0
     - +0.058
     - 12
     - 0 / 0
     - 589,636
     - :doc:`top_51_apb_reset`
   * - top 63 (``af675b2`` rebuilt in this build)
     - GDS
     - +0.461 (router)
     - 0
     - +0.072 (router)
     -
     - 0 / not run
     -
     - :doc:`top_63_antenna`
   * - top 64 (top 63's ECO stage with the missing diodes)
     - GDS
     -
     -
     -
     -
     - 0 / not run
     -
     - :doc:`top_63_antenna`
   * - grade top 24, top 65 (diodes on every SRAM input)
     - stopped
     -
     -
     -
     -
     - not reached
     -
     - :doc:`top_63_antenna`
   * - top 66, grade top 25 (diodes kept through repair, margin repair)
     - GDS
     - +0.380, +0.227 (router)
     - 0
     - +0.066, +0.080 (router)
     -
     - 0 / not run
     -
     - :doc:`top_63_antenna`
   * - top 67 (detour split in the ECO stage)
     - GDS, sign-off's antenna check failed
     - +0.380 (router)
     - 0
     - +0.066 (router)
     -
     - 0 / not run
     -
     - :doc:`top_63_antenna`
   * - top 68 (head; the tile's gate areas on their pins' layer)
     - GDS, whole sign-off (PASS)
     - +0.396
     - 0
     - +0.066
     - 15
     - 0 / 0
     - 597,556
     - :doc:`top_63_antenna`
   * - grade top 26 (head)
     - GDS, whole sign-off (PASS)
     - +0.215
     - 0
     - +0.052
     - 19
     - 0 / 0
     - 598,808
     - :doc:`top_63_antenna`
