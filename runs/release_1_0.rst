Release 1.0
===========

Release 1.0 of Chuncheon-RLD is commit ``1ef7b95``: the RTL of the freeze
(commit ``a9040a6``), the layouts of tile run 5 and top run 23, and the
documents that describe them. Later commits add this record and nothing that
the build reads.

A first cut on commit ``db5ea64`` passed the same runs. Two commits followed,
and neither changes what the layouts are built from. Commit ``14fb56b`` adds
the antenna check of the merged top (Chuncheon-RLD layout checks, section
Antenna ratios) to ``make signoff``, with a fault for it in the tile's
sign-off. Commit ``1ef7b95`` lets the flow check take a level's last step
from the build's stage stamps (same document, section Flow check). The clean
builds of both gave the DEF, netlists, views and parasitics of both levels
byte for byte as on ``db5ea64``.

Clean runs
----------

Each clone was fresh, with ``build`` a link to an empty folder, and
``make signoff`` rebuilt both levels from synthesis before judging them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - time
     - result
   * - ``make signoff``
     - ``1ef7b95``
     - 54 min 40 s
     - SIGNOFF PASS at both levels, every check of the project's own passes
   * - ``make release`` (``signoff run --release``), in the same clone
     - ``1ef7b95``
     - 23 min 7 s
     - SIGNOFF PASS at both levels, nothing open
   * - ``make handoff``, in the same clone
     - ``1ef7b95``
     - 0 min 29 s
     - every view of both levels
   * - ``make signoff``
     - ``14fb56b``
     - 68 min 37 s
     - SIGNOFF PASS at both levels, every check of the project's own passes
   * - ``make release``, in that clone
     - ``14fb56b``
     - 21 min 28 s
     - SIGNOFF PASS at both levels, nothing open
   * - ``make signoff``, the first cut
     - ``db5ea64``
     - 44 min 50 s
     - SIGNOFF PASS at both levels, every check of the project's own passes
   * - ``make release``, in that clone
     - ``db5ea64``
     - 16 min 39 s
     - SIGNOFF PASS at both levels, nothing open

The antenna check adds 10 to 12 minutes to ``make signoff``, and its fault
about 7 to the tile's sign-off, whose fault command reads the tile's GDS once
clean and once with the fault. The runs on ``14fb56b`` and ``1ef7b95`` differ
in time by the load of the machine, not by their work. Commit ``92a5b44``,
before ``db5ea64``, also passed ``make signoff`` on a clean clone (44 min
3 s) and built the same layouts.

Sign-off summaries
------------------

``make signoff``, ``signoff run signoff/rld_tile.toml``::

   SIGNOFF PASS rld_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   setup +0.480 ns, hold +0.044 ns, power 31.167 mW, die 546,590 um2, cell area 364,430 um2

``make signoff``, ``signoff run signoff/rld_top.toml``::

   SIGNOFF PASS rld_top: 32 passed; not applicable: frozen, rebuilt
   setup +1.004 ns, hold +0.052 ns, power 237.49 mW, die 5,013,900 um2, cell area 545,860 um2

``make release``, ``signoff run signoff/rld_tile.toml --release --out build/signoff/release/rld_tile``::

   SIGNOFF PASS rld_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   setup +0.480 ns, hold +0.044 ns, power 31.167 mW, die 546,590 um2, cell area 364,430 um2

``make release``, ``signoff run signoff/rld_top.toml --release --out build/signoff/release/rld_top``::

   SIGNOFF PASS rld_top: 32 passed; not applicable: frozen, rebuilt
   setup +1.004 ns, hold +0.052 ns, power 237.49 mW, die 5,013,900 um2, cell area 545,860 um2


The full lines of the clean runs are in ``runs/excerpts/release_1_0_signoff.txt``.

Project checks
--------------

Run by ``make signoff`` on the clean clone of ``1ef7b95``, on the final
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
     - 4 tile chains of 667 and 668 flops, 22 top chains through both levels
   * - ``check-idle``
     - pass
     - 5.036 mW idle against 173.681 mW of cells at full load, 2.90%
       (limit 15%)
   * - ``check-floorplan``
     - pass
     - both levels
   * - ``check-flow``
     - pass
     - both levels clean at the final report, setup +0.459 ns (tile) and
       +1.004 ns (top) by the flow's own report
   * - ``check-tm2``
     - pass
     - no TopMetal2 line wider than 5 um
   * - ``check-antenna``
     - pass
     - no marker on the merged GDS of the top, tiles and SRAMs included,
       with protection counted only where joined at or below each metal
   * - ``check-flat-timing``
     - pass
     - func slow setup +0.550 ns, func fast hold +0.056 ns, shift slow
       +5.204 ns and fast hold +0.100 ns
   * - ``check-ir-split``
     - pass
     - top 0.4681%, tile 0.0439%, 0.5119% together (limit 1.5% together)

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - SHA-256
   * - ``rld_tile.gds``
     - 24,215,302
     - ``dd5b47b6f9a7b13dc47443301bbd6ddb7cde96bfbedd2f78c9597710e0e2e21c``
   * - ``rld_tile.lef``
     - 292,176
     - ``be9b6fec42a02ea5cca36273e27f0a2338030a75d15b7f9346013c01985c8492``
   * - ``rld_tile_slow.lib``
     - 1,443,518
     - ``89d8ffb96f76d70a6734b8941f2ba513c7b59a44a90bf2c5d13b448c6418b69f``
   * - ``rld_tile_typ.lib``
     - 1,443,810
     - ``a99cf9a0ff625297fcd1a4c60a30f0bf1e67c533793aa9401108e9a24046906e``
   * - ``rld_tile_fast.lib``
     - 1,447,950
     - ``4636ecaed96feb22356fd7dbe5af040aff05a8c34418793afc30778896c61463``
   * - ``rld_tile.v``
     - 2,591,709
     - ``077c48bc9d0851a11a90582846d7b47a12d20872634e503d9ebd5281469a40c6``
   * - ``rld_tile.spef``
     - 27,931,566
     - ``6a82677e4dec820f15a6d851ea90b8afdf04fdcb3518292d0f3d4f7122c9b166``
   * - ``rld_tile.func.sdc``
     - 168,273
     - ``c1da838e56288e3cc9de3707956c5c5b35f2fad2d0c9f6a65b3658c8896f2a31``
   * - ``rld_tile.shift.sdc``
     - 168,282
     - ``549d88431ce7b67d223fabdcebd530f74d6d15c333cfa6bc6dc5da1ad3ccfe6c``
   * - ``rld_top.gds``
     - 71,024,170
     - ``edaba45e314d32ab3e9f7c73eba6c7f0f5a38553f3030bef5584e175371601fb``
   * - ``rld_top.lef``
     - 137,377
     - ``8e960cbd73a9e6bacf3a426370a8f6b64e8b80684f5c37066f7dfd3d192bfd1e``
   * - ``rld_top_slow.lib``
     - 1,026,119
     - ``02df29cc14d99472dd5fea591204a6565bfdd03901b2c1e479cb0098c79d58bb``
   * - ``rld_top_typ.lib``
     - 1,029,387
     - ``0053dfcdff79efdadb7d1b4e5f34cedde308a644051a21e0180c630922cfabb6``
   * - ``rld_top_fast.lib``
     - 1,022,657
     - ``5da2b3b0404493274e8fe434a813f0a4ec634d0ce228e2ccf22ed909956606a6``
   * - ``rld_top.v``
     - 3,457,250
     - ``82ebaf2a704aede20e0d7aad847b3075337900228d7c94ba978f1319f25ff092``
   * - ``rld_top.spef``
     - 61,764,794
     - ``40263df20955812f4e1f54fee64f4fb65ff689cacc790f0613cf173af02539a1``
   * - ``rld_top.func.sdc``
     - 153,180
     - ``fddadbf7c63ed182f9115018ca9924881d342812d9af262b7216902874e8eb7a``
   * - ``rld_top.shift.sdc``
     - 139,190
     - ``2b70ad2dbcea4d3af6467c9241b3c37ad1c75c82a702cf3028e5c532115e0b66``

The GDS files carry the date of their writing, so their checksums differ
from one build to the next while the DEF, netlists, views and parasitics
repeat exactly.

