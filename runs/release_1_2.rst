Release 1.2
===========

Release 1.2 of Chuncheon-RLD is commit ``616cdc4``: release 1.1's tile and
frozen top, rebuilt unchanged from the frozen sources, and the ID register
added to the routed top as an ECO (run record *ECO run 1: the ID register*).
Later commits add this record and documents, and nothing that the build
reads.
Release 1.1 stays at commit ``681ed24`` and release 1.0 at ``1ef7b95``, each
with its own record.

A first clean run, on commit ``e4b1e62``, failed the ECO'd top's size,
equivalence and netlist simulation checks: ``make signoff`` laid out the ECO
without synthesizing the patched copy, which is the ECO's reference for those
checks (``files.synth``), because the working build had it from an earlier
step. Commit ``616cdc4`` makes that synthesis with the ECO's layout.

Clean runs
----------

The clone was fresh, with ``build`` a link to an empty folder, and
``make signoff`` rebuilt the tile, the frozen top and the ECO from synthesis
before judging them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - time
     - result
   * - ``make signoff``
     - ``616cdc4``
     - 85 min 29 s
     - SIGNOFF PASS for the tile, the frozen top and the ECO'd top; every
       check of the project's own passes on the ECO'd top
   * - ``make release`` (``signoff run --release``), in the same clone
     - ``616cdc4``
     - 16 min 47 s
     - SIGNOFF PASS for the tile and the ECO'd top, nothing open
   * - ``make handoff``, in the same clone
     - ``616cdc4``
     - 0 min 25 s
     - every view, the top's from the ECO'd layout
   * - ``make signoff``
     - ``e4b1e62``
     - 52 min 43 s, stopped
     - SIGNOFF PASS for the tile and the frozen top; the ECO'd top's
       size, equivalence and netlist simulation had no reference netlist
   * - ``.ci/run`` with an empty home folder
     - ``412d923``
     - 13 min 41 s
     - pass

The start's final netlist has release 1.1's checksum
(``d90b0fc0930290d7241ee39ffe891fafa4cb9415c6f9d9b1d17677251b6f7c56``), and
the ECO'd top's final DEF and netlist are byte for byte those of the working
build of ECO run 1.

Sign-off summaries
------------------

``make signoff``, ``signoff run signoff/rld_tile.toml``::

   SIGNOFF PASS rld_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   setup +0.556 ns, hold +0.051 ns, power 26.224 mW, die 546,588 um2, cell area 368,748 um2

``make signoff``, ``signoff run signoff/rld_top.toml`` (the frozen top)::

   SIGNOFF PASS rld_top: 32 passed; not applicable: frozen, rebuilt
   setup +0.627 ns, hold +0.051 ns, power 215.32 mW, die 5,013,859 um2, cell area 529,507 um2

``make signoff``, ``signoff run signoff/rld_top_eco.toml`` (the ECO'd top)::

   PASS  frozen       6 of 6 items passed
   PASS  faults       6 of 6 items passed
   SIGNOFF PASS rld_top_eco: 33 passed; not applicable: rebuilt
   setup +0.627 ns, hold +0.051 ns, power 215.32 mW, die 5,013,859 um2, cell area 529,669 um2
   cells_added 19, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 45

``make release``, ``signoff run signoff/rld_tile.toml --release --out build/signoff/release/rld_tile``::

   SIGNOFF PASS rld_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels

``make release``, ``signoff run signoff/rld_top_eco.toml --release --out build/signoff/release/rld_top_eco``::

   SIGNOFF PASS rld_top_eco: 33 passed; not applicable: rebuilt

The release bars judge the tile and the ECO'd top, which is the top that goes
to the chip. The frozen top keeps its own configuration and passed its whole
sign-off in the same ``make signoff``.

The lines of the clean runs are in ``runs/excerpts/release_1_2_signoff.txt``.

Project checks
--------------

Run by ``make eco-checks`` in ``make signoff`` on the clean clone of
``616cdc4``, on the patched RTL, testbench and synthesis and on the final
netlists and layouts of the ECO'd top and the tile.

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
     - patched RTL and synthesized netlists, 2,130 samples each, no control
       output unknown
   * - ``check-scan``
     - pass
     - 4 tile chains of 668 and 669 flops, 22 top chains through both levels
   * - ``check-idle``
     - pass
     - 4.960 mW idle against 150.809 mW of cells at full load, 3.29% (limit
       15%)
   * - ``check-floorplan``
     - pass
     - both levels, the ECO'd top from its final DEF
   * - ``check-flow``
     - pass
     - both levels clean at the final report, the ECO'd top with the start's
       logs up to the fill step; setup +0.886 ns and hold +0.070 ns at the top
       by the flow's own report
   * - ``check-tm2``
     - pass
     - no TopMetal2 line wider than 5 um
   * - ``check-antenna``
     - pass
     - no marker on the merged GDS of the ECO'd top, tiles and SRAMs included
   * - ``check-flat-timing``
     - pass
     - func slow setup +0.450 ns, func fast hold +0.057 ns, shift slow
       +5.119 ns and fast hold +0.076 ns; the top's ``clk`` registers 1.986
       to 2.218 ns at the slow corner
   * - ``check-ir-split``
     - pass
     - top 0.3793%, tile 0.0396%, 0.4189% together (limit 1.5% together)

``make eco-report`` and ``make eco-clock-branches`` in the same run listed 19
added nets and 26 routed again, one of them the clock net
``clknet_leaf_3_pclk``, and the same ``clk`` branch tables as top run 41
(spread 0.233 ns by that report at the slow corner, 0.114 ns at the fast one).

Targets of release 1.2
----------------------

==================================================  ================  ===================================  ===========================
figure                                              release 1.1       release 1.2 (ECO'd top)              target for 1.2
==================================================  ================  ===================================  ===========================
start cells moved                                   n/a               0                                    0 (``[frozen]`` placement)
cells added by the patch                            n/a               19, each named in the ECO record     at most 100
start cells removed or resized by the patch         n/a               0                                    at most 100
nets routed again                                   n/a               26 start nets (1 clock net,          reported, with the clock
                                                                      ``clknet_leaf_3_pclk``) and 19 new   nets among them
clock tree, pins, pin order, outline, ports         release 1.1       unchanged (``[frozen]`` passes)      unchanged
the start and the tile                              release 1.1       rebuilt unchanged, netlist and       checksums of the release
                                                                      views with 1.1's checksums           1.1 record
setup slack at sign-off, slow, top                  +0.627 ns         +0.627 ns                            at least +0.30 ns
hold at sign-off, top                               +0.051 ns         +0.051 ns (worst of every corner     at least 0 at every corner
                                                                      and mode)                            and mode
spread of the top's ``clk`` registers, slow         0.232 ns          0.232 ns                             at most 0.30 ns
full-load cell power, slow corner                   150.808 mW        150.809 mW                           at most 165.0 mW
idle ratio                                          3.29%             3.29%                                at most 15%
IR drop, both levels together                       0.419%            0.419%                               at most 1.5%
flat timing, func setup slow / hold fast            +0.450 / +0.057   +0.450 / +0.057 ns                   met
die area goals                                      met               met (5,013,859 um2)                  met
checks of the project's own                         pass              pass on the ECO'd top                pass
==================================================  ================  ===================================  ===========================

Every target is met, and ``signoff/pending`` is empty.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - SHA-256
   * - ``rld_tile.gds``
     - 25,301,372
     - ``ea359b4d5b109fa7874c1e8933f12c7029540d24dd76fb5771a2c027cbe67511``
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
     - 70,954,968
     - ``369b486443ee5777916e168955e7e1e250e4da331c9eba89ff7eeff7e031744e``
   * - ``rld_top.lef``
     - 141,500
     - ``14faf8d070a594f8825c5a08bfa2ae69413f1507637c6087a803661175cfafff``
   * - ``rld_top_slow.lib``
     - 1,025,997
     - ``9640ba07038cb2a654d29976c39da2717f939dc49657e601c67d3e70233ebbe8``
   * - ``rld_top_typ.lib``
     - 1,027,644
     - ``d84ac6140e8cc6a361346be5dcfa632b6fcbbe19deade680d689fd9030c669b0``
   * - ``rld_top_fast.lib``
     - 1,023,004
     - ``7b0cdafb8a9b8cc8909fa47a5899518b958c2f0dcf252733a53643b82852693e``
   * - ``rld_top.v``
     - 3,368,995
     - ``6c3dc2a198a2e413f772fcf3b2f36746f68157743301c7b2072a7e6427891d3c``
   * - ``rld_top.spef``
     - 60,536,637
     - ``e753c5a1cc68a884a41d7aedda5bd1a8706052031c1a0452a9f99160ab859291``
   * - ``rld_top.func.sdc``
     - 150,698
     - ``e0810929ea238d576d24d90b632b054fbdee328a560d7457b0da77c436e1fbb4``
   * - ``rld_top.shift.sdc``
     - 136,910
     - ``822b688755ee59dca2728a168ffb2c0420e2dfa81aba9c5330c6093353b37b55``

Every view but the two GDS files is byte for byte that of the working build
of ECO run 1. The tile's views but its GDS
have release 1.1's checksums, and so has ``rld_top.lef``. The top's
constraints differ from release 1.1's only in the reference pin of the
``pclk`` port budgets (Chuncheon-RLD integration notes, section Release 1.2).
The GDS files carry the date of their writing, so their checksums differ from
one build to the next.
