Release 1.3
===========

Release 1.3 of Chuncheon-RLD is commit ``dae2c64``: release 1.2's tile, frozen
top and ECO'd top, rebuilt unchanged as the 150 MHz macro, and the 175 MHz
speed grade beside them (specification, *175 MHz speed grade*; run record
*Grade runs 1*). The later commits change documents, records and the log
excerpts in ``tools/``, and nothing that the build reads. Release 1.2 stays at
commit ``616cdc4``, release 1.1 at ``681ed24`` and release 1.0 at ``1ef7b95``,
each with its own record.

Clean runs
----------

The clone was fresh, with ``build`` a link to an empty folder, and
``make signoff`` built both grades from synthesis before judging them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - time
     - result
   * - ``make signoff``
     - ``dae2c64``
     - 146 min 52 s
     - SIGNOFF PASS for the tile, the frozen top and the ECO'd top of release
       1.2 and for the grade's tile and top; every check of the project's
       own passes on the ECO'd top and on the grade
   * - ``make release`` (``signoff run --release``), in the same clone
     - ``dae2c64``
     - 33 min 24 s
     - SIGNOFF PASS for the tile and the ECO'd top of release 1.2 and for the
       grade's tile and top, nothing open in sign-off's terms
   * - ``make handoff``, in the same clone
     - ``dae2c64``
     - 0 min 21 s
     - every view of both grades, in ``build/handoff`` and
       ``build/handoff_175``
   * - ``.ci/run`` with an empty home folder
     - ``3d6c5fa``
     - 26 min 51 s
     - pass, the grade's bench at 5.714 ns and both of its levels through
       detailed routing included

No 150 MHz stage differs from release 1.2: the tile's, the frozen top's and
the ECO'd top's final netlists and DEFs and the tile's Liberty views have the
checksums of the working build of release 1.2, and the 150 MHz hand-off
views are byte for byte those of release 1.2 but the GDS files (below). The
grade's final netlists and DEFs are byte for byte those of the working build
of grade tile run 3 and top run 6.

Sign-off summaries
------------------

``make signoff``::

   SIGNOFF PASS rld_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS rld_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS rld_top_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS rld_tile_175: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS rld_top_175: 32 passed; not applicable: frozen, rebuilt

The grade's figures, ``signoff run signoff/rld_tile_175.toml`` and
``signoff/rld_top_175.toml``::

   tile: period 5.714 ns, setup +0.151 ns, hold +0.054 ns, power 30.646 mW, cell area 380,367 um2, 21,234 cells at synthesis
   top:  period 5.714 ns, setup +0.053 ns, hold +0.054 ns, power 251.89 mW, cell area 531,960 um2, 13,198 cells at synthesis

The faults passed 4 of 4 in the tile, 13 of 13 at the frozen top and 7 of 7 at
the ECO'd top (each with the new testbench fault), 3 of 3 in the grade's tile
and 9 of 9 at the grade's top. ``make release`` gave SIGNOFF PASS for ``rld_tile``, ``rld_top_eco``,
``rld_tile_175`` and ``rld_top_175`` with the same counts. The lines of the clean runs are
in ``runs/excerpts/release_1_3_signoff.txt``.

Project checks on the grade
---------------------------

Run by ``make grade-checks`` in ``make signoff`` on the clean clone, on the
patched RTL and testbench, the grade's synthesis and final layouts, and the
bench and power timing at 5.714 ns.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``check-latency``
     - pass
     - 25 cycles a beat in every lane and both sweeps
   * - ``check-xprop``
     - pass
     - RTL and synthesized netlists, 2,130 samples each, no control output
       unknown
   * - ``check-scan``
     - pass
     - 2,673 tile flops in 4 chains, 4,838 top flops, 22 top chains through
       both levels; no register copies
   * - ``check-idle``
     - pass
     - 5.705 mW idle against 177.04 mW of cells at full load
       (250.151 mW with 73.110 mW in the SRAMs), 3.22% (limit 15%)
   * - ``check-floorplan``
     - pass
     - both levels of the grade, the tile at 69.8% at the floorplan
   * - ``check-flow``
     - pass
     - both levels clean at the final report
   * - ``check-tm2``
     - pass
     - no TopMetal2 line wider than 5 um
   * - ``check-antenna``
     - pass
     - no marker on the merged GDS of the grade's top
   * - ``check-flat-timing``
     - pass
     - func slow setup +0.069 ns, func fast hold +0.061 ns, shift slow
       +4.092 ns and fast hold +0.070 ns; the top's ``clk`` registers 1.971 to
       2.249 ns at the slow corner
   * - ``check-ir-split``
     - pass
     - top 0.7238%, tile 0.0469%, 0.7706% together (limit 1.5% together)
   * - ``check-dropin``
     - pass
     - both LEFs with release 1.2's ``SIZE`` and pins: 396 pins with 535
       shapes in the tile, 335 with 460 at the top

Targets of release 1.3
----------------------

======================================  ========================  ==================================  =================================
figure                                  release 1.2 (150 MHz)     175 MHz grade                       target
======================================  ========================  ==================================  =================================
core clock period                       6.666 ns                  5.714 ns                            5.714 ns
setup slack at sign-off, slow           +0.556 / +0.627 ns        +0.151 ns tile, +0.053 ns top       at least 0, both levels and modes
hold at sign-off                        +0.051 / +0.051 ns        +0.054 ns tile, +0.054 ns top       at least 0 at every corner and
                                                                                                      mode
flat timing, setup slow / hold fast     +0.450 / +0.057 ns        +0.069 / +0.061 ns                  at least 0, both modes
spread of the top's ``clk`` registers   0.232 ns                  0.278 ns                            at most 0.30 ns
hold buffers added by the ECO stage     0                         1                                   at most 50
full-load cell power                    150.81 mW                 177.04 mW                           at most 190 mW
idle power                              3.29%                     3.22%                               at most 15%
static IR drop, both levels             0.419%                    0.771%                              at most 1.5%
lane latency, throughput                25 / 26; 256 x 4          unchanged, no stage added           unchanged; 1024
tile utilization at the floorplan       69.0%                     69.8%                               at most 70.0%
outline, pins                           release 1.2               equal (``check-dropin``)            equal
global route overflow, top              7 gcells                  11 gcells                           no worse (open)
release 1.2                             signed off                rebuilt unchanged, sign-off PASS    as before
======================================  ========================  ==================================  =================================

Every target but the global route overflow is met. That one stands open in
``signoff/pending`` under ``grade_175_global_route_overflow``, an own target:
the grade top's global route leaves 11 gcells overfull by one track at the
mouths of the channels into the east column gap, which detailed routing
clears, and three attempts did not bring it to 7 (run record *Grade runs 1*).
No sign-off check is open, so both grades' sign-off is SIGNOFF PASS.

Hand-off views
--------------

``make handoff`` on the clean clone. The 150 MHz views in ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - SHA-256
   * - ``rld_tile.gds``
     - 25,301,372
     - ``1e0f54511275f27e9383c878eba90c8f45de981a42fca526eb5d3160f3218b01``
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
     - ``ce9c894fb582b8fba3c050651ee6210ca326e2ff768222140c94fae54f0be81c``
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

The 175 MHz views in ``build/handoff_175``:

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - SHA-256
   * - ``rld_tile.gds``
     - 25,964,618
     - ``df7737661406ae5a3e69b1f86d4cde1046884c0a4e805aa71d3eac75daf63105``
   * - ``rld_tile.lef``
     - 303,977
     - ``cc13be8f96c530a4f1819ec9af81ace25336bea0cfdd6e6159f034d2a8e3ad4a``
   * - ``rld_tile_slow.lib``
     - 1,446,420
     - ``81ea37c7414eadd9909ebfb55f1442df237c6f4284d504002347c944c5655000``
   * - ``rld_tile_typ.lib``
     - 1,447,506
     - ``834dd12551a0e4079dac5f29f805370e3fa902c22ef33e791b1936717e62de32``
   * - ``rld_tile_fast.lib``
     - 1,456,916
     - ``b3b08a58bceeddf97d44f0c0c7f3e1c8ff6d2201347fccf299ef30ffb028c89f``
   * - ``rld_tile.v``
     - 2,723,185
     - ``f2bec9f46d9f3956553ab7d41054c4a7b460a380964f2b77f4f84163b04bd939``
   * - ``rld_tile.spef``
     - 30,327,338
     - ``5c86b6852f723adfcfd236a7e309624b35a7f65d600378451cdcd1716ae1b4b7``
   * - ``rld_tile.func.sdc``
     - 167,491
     - ``1be5ecbe8b4ef936d990e075fa856a7d0b6939a019c822fff68fb994b96a59a7``
   * - ``rld_tile.shift.sdc``
     - 167,500
     - ``25722690cbe90740e550e6d5ca3c9db1909ad673f87eb367313aee1e849c2fe4``
   * - ``rld_top.gds``
     - 72,073,974
     - ``7b22da0800b4218ade6736f33485034d500e3ed624b3a11112378821149318d1``
   * - ``rld_top.lef``
     - 139,330
     - ``993fb922ce7f799fb5d11dabc18b3600e0ead07c8f0fd36240798962fdb24faa``
   * - ``rld_top_slow.lib``
     - 1,019,059
     - ``cef33e2a8e55e43757d35807f687bf3b48678dd2c36b88e627c69ed7d6bbf36f``
   * - ``rld_top_typ.lib``
     - 1,022,049
     - ``31b71bf004e08a97618697a3f70fcc52b90ecc649a3b25a3e8b41adaf571f0bb``
   * - ``rld_top_fast.lib``
     - 1,015,590
     - ``1cdf6dd9073165c4ba31a5e0584e7dd40eac8a00a663a2b7ba84a04d81673b66``
   * - ``rld_top.v``
     - 3,351,222
     - ``4b41593f41a9ea8cbc34793bac21690f723db4b15475d5040bfa23d5ced6be0c``
   * - ``rld_top.spef``
     - 61,143,070
     - ``39de845ce70b42fe091428b95d99f9b1e4d3696c858540eef92cb41c51ec064e``
   * - ``rld_top.func.sdc``
     - 149,963
     - ``7d214536ab8220a3fbe220bec5e6bd1693f0b0f355b7960f7080178ddbadea95``
   * - ``rld_top.shift.sdc``
     - 136,106
     - ``8e607b9e541b3631d8b63e4fd04753dd1cb685432511e404dc23b057ff98ae6e``

Every 150 MHz view but the two GDS files is byte for byte release 1.2's, and
every 175 MHz view but the GDS files is byte for byte that of the working
build of grade tile run 3 and top run 6. The GDS files carry the date of their
writing, so their checksums differ from one build to the next. The grade's
LEFs differ from release 1.2's in their antenna figures alone; their ``SIZE``
and pins are equal (``check-dropin``).
