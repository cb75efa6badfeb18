Release 1.1
===========

Release 1.1 of Chuncheon-RLD is commit ``681ed24``: the layouts of tile run 12
and top run 41 (run record *Top runs 24 to 41, tile runs 6 to 12: clock tree,
hold repair and power*) and the RTL of the freeze with one unit changed, the
tile's line buffer. Later commits add this record and documents, and nothing
that the build reads. Release 1.0 stays at commit ``1ef7b95`` with its own
record.

Commit ``f885a11`` built the same layouts, byte for byte in every DEF, and
passed the tile's sign-off. The top's failed only the record check, which
holds the figures of ``runs/signoff.csv`` and counted 1,684 endpoints under
the exceptions against the 1,680 recorded for release 1.0: two antenna diodes
that the router placed on reset nets are reached by the shift mode's reset
exceptions, whose sources did not change. Commit ``681ed24`` records the new
counts.

Clean runs
----------

The clone was fresh, with ``build`` a link to an empty folder, and
``make signoff`` rebuilt both levels from synthesis before judging them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - time
     - result
   * - ``make signoff``
     - ``681ed24``
     - 64 min 39 s
     - SIGNOFF PASS at both levels, every check of the project's own passes
   * - ``make release`` (``signoff run --release``), in the same clone
     - ``681ed24``
     - 24 min 31 s
     - SIGNOFF PASS at both levels, nothing open
   * - ``make handoff``, in the same clone
     - ``681ed24``
     - 0 min 29 s
     - every view of both levels
   * - ``make signoff``
     - ``f885a11``
     - 48 min 53 s
     - SIGNOFF PASS for the tile; the top failed the record check alone
   * - ``.ci/run`` with an empty home folder
     - ``f885a11``
     - 11 min 13 s
     - pass

Sign-off summaries
------------------

``make signoff``, ``signoff run signoff/rld_tile.toml``::

   SIGNOFF PASS rld_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   setup +0.556 ns, hold +0.051 ns, power 26.224 mW, die 546,590 um2, cell area 368,748 um2

``make signoff``, ``signoff run signoff/rld_top.toml``::

   SIGNOFF PASS rld_top: 32 passed; not applicable: frozen, rebuilt
   setup +0.627 ns, hold +0.051 ns, power 215.32 mW, die 5,013,900 um2, cell area 529,507 um2

``make release``, ``signoff run signoff/rld_tile.toml --release --out build/signoff/release/rld_tile``::

   SIGNOFF PASS rld_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   setup +0.556 ns, hold +0.051 ns, power 26.224 mW, die 546,590 um2, cell area 368,748 um2

``make release``, ``signoff run signoff/rld_top.toml --release --out build/signoff/release/rld_top``::

   SIGNOFF PASS rld_top: 32 passed; not applicable: frozen, rebuilt
   setup +0.627 ns, hold +0.051 ns, power 215.32 mW, die 5,013,900 um2, cell area 529,507 um2

The lines of the clean runs are in ``runs/excerpts/release_1_1_signoff.txt``.

Project checks
--------------

Run by ``make signoff`` on the clean clone of ``681ed24``, on the final
netlists and layouts.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``check-latency``
     - pass
     - 25 cycles a beat in every lane and both sweeps, lane 0 per pixel 26
   * - ``check-xprop``
     - pass
     - RTL and synthesized netlists, 2,130 samples each, no control output
       unknown
   * - ``check-scan``
     - pass
     - 4 tile chains of 668 and 669 flops, 22 top chains through both levels
   * - ``check-idle``
     - pass
     - 4.959 mW idle against 150.808 mW of cells at full load, 3.29%
       (limit 15%), with the breakdown by level and kind of cell
   * - ``check-floorplan``
     - pass
     - both levels, the tile at 69.0% utilization at the floorplan
   * - ``check-flow``
     - pass
     - both levels clean at the final report, setup +0.581 ns (tile) and
       +0.886 ns (top) by the flow's own report
   * - ``check-tm2``
     - pass
     - 2,197 merged TopMetal2 shapes, none wider than 5 um
   * - ``check-antenna``
     - pass
     - no marker on the merged GDS of the top, tiles and SRAMs included,
       with protection counted only where joined at or below each metal
   * - ``check-flat-timing``
     - pass
     - func slow setup +0.450 ns, func fast hold +0.057 ns, shift slow
       +5.119 ns and fast hold +0.076 ns; the top's ``clk`` registers 1.986
       to 2.218 ns at the slow corner
   * - ``check-ir-split``
     - pass
     - top 0.3793%, tile 0.0396%, 0.4189% together (limit 1.5% together)

Targets of release 1.1
----------------------

=========================================  ===============  ================  =================
figure                                     release 1.0      release 1.1       target of 1.1
=========================================  ===============  ================  =================
spread of the top's ``clk`` registers,     0.597 ns         0.232 ns          at most 0.30 ns
slow corner (flat timing)
spread of the tiles' registers, slow       0.205 ns         0.101 ns          no worse
hold buffers of the top's ECO stage        446              0                 at most 50
full-load cell power, slow corner          173.681 mW       150.808 mW        at most 165.0 mW
idle ratio                                 2.90%            3.29%             at most 15%
setup slack at sign-off, slow, tile        +0.480 ns        +0.556 ns         at least +0.30 ns
setup slack at sign-off, slow, top         +1.004 ns        +0.627 ns         at least +0.30 ns
global route overflow at the top           10 gcells        7 gcells          no worse
=========================================  ===============  ================  =================

Every other target of the specification holds as in release 1.0: SIGNOFF PASS
at both levels with both die area goals, every check of the project's own,
the lane latency of 25 cycles, the IR drop share, the outline and the
channels.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - SHA-256
   * - ``rld_tile.gds``
     - 25,301,372
     - ``6943aab8b4a08778687cf16aec390a650c7638c5597bf0dc41057f9452cd6ffc``
   * - ``rld_tile.lef``
     - 306,608
     - ``86613dd410d4dddf2b62dce76b38ac2749b3f3918c486b5a54bec78985ae0979``
   * - ``rld_tile_slow.lib``
     - 1,449,949
     - ``30f086826ddd9248a0f236f5e0f74f06ff9415896fe1fa94ff0147e572fa44cd``
   * - ``rld_tile_typ.lib``
     - 1,452,518
     - ``0d18b43ffdd4e56854095637086241b776a79f635854e641562af1b18e5a93fe``
   * - ``rld_tile_fast.lib``
     - 1,456,410
     - ``274794cc039cfbb373721427d785e9a00b255cbd3288881934337014e445d792``
   * - ``rld_tile.v``
     - 2,621,986
     - ``f507e9655deea43041a41ebbb37c4e7bc461c2da756393730bc22a22c8d5e781``
   * - ``rld_tile.spef``
     - 30,090,476
     - ``3d33b352bc5ebe8583e0849d0ef37a08b092a5b1bf215c61eb60b7d8d9d77501``
   * - ``rld_tile.func.sdc``
     - 169,837
     - ``834ea06f7a5a293e2b8af6aa434fd43abad3999b33adee74a54d7990a3b49e04``
   * - ``rld_tile.shift.sdc``
     - 169,846
     - ``8068255d65697453f490e0cb6c36bfd47079159ab604bfd80d6a1d68d29a3126``
   * - ``rld_top.gds``
     - 70,914,836
     - ``68a7b8e5f6f2fedc88e9da71e3f3907bd34c03ab5dc9eecc908a0b020ce638f2``
   * - ``rld_top.lef``
     - 141,500
     - ``14faf8d070a594f8825c5a08bfa2ae69413f1507637c6087a803661175cfafff``
   * - ``rld_top_slow.lib``
     - 1,025,789
     - ``12508cbde8561a6c08dd7ffd1dd411d9f43d45adc216dc1a1ed94f04c3a81fc3``
   * - ``rld_top_typ.lib``
     - 1,027,651
     - ``fa2dd9dd3738dfa8a2c676ec553aeb7d00b3504fbde87c3a8b5de44e1c252238``
   * - ``rld_top_fast.lib``
     - 1,023,096
     - ``8c8b4ee5688ad3926991c1c7bc43ba366cbcf76139772cfd15d2f5d971456816``
   * - ``rld_top.v``
     - 3,366,506
     - ``d90b0fc0930290d7241ee39ffe891fafa4cb9415c6f9d9b1d17677251b6f7c56``
   * - ``rld_top.spef``
     - 60,456,936
     - ``e5090f8ef0f554d9e239ee2adc94fd097280c1fdd2e1a760d8a2e2bb520751d5``
   * - ``rld_top.func.sdc``
     - 150,951
     - ``27fac834c8aba82315a80383dec3143d1bdcdf7733632c2e60df11a0b97d879c``
   * - ``rld_top.shift.sdc``
     - 137,078
     - ``e4eef47e6ef797b4c8766b2441185ad4bf2b49400e486de641b09396104b365e``

Every view but the two GDS files is byte for byte that of the working build
in which tile run 12 and top run 41 were laid out.

The GDS files carry the date of their writing, so their checksums differ
from one build to the next while the DEF, netlists, views and parasitics
repeat exactly.
