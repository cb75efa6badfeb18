ECO run 1: the ID register
==========================

Release 1.2 adds a read-only ID register at 0x00C to the APB map (design code
0x524C, major 0x01, minor 0x02) as an ECO of release 1.1's routed top (top run
41 on tile run 12). The start is the ordinary build of the frozen design, whose
final netlist keeps release 1.1's checksum. The ECO adds 19 cells, moves none,
and signs off with the same slack as release 1.1. Figures are from the working
build, a copy of the clean build of release 1.1 (commit ``681ed24``), unless
a line names another run. The clean run of release 1.2 gave the same ECO'd
DEF and netlist, byte for byte.

The change
----------

Only ``rld_apb_regs`` changes in the RTL. The decode gains ``is_id``, which
counts as mapped for reads and refuses writes, and a read of ID loads the ID
into the read data register. No register is added. The testbench reads ID at
reset, around refused writes of ones and zeros (CTRL, STATUS, DEPTH and the
twelve COEFs compared before and after), while BUSY, in the first cycle that
the APB reset lets through, and during a core reset. Its unmapped list keeps
every address but 0x00C and gains four near ID (0x00D, 0x00E, 0x04C, 0x80C).
The model holds no register map, so it needs no change. The RTL and
testbench changes are the patch ``eco/id_register.patch``, which make applies
to a copy of ``rtl/`` and ``tb/`` in ``build/rld_top_eco/src``. On release
1.1's RTL the patched testbench fails at its first ID read (``read of 00c:
pslverr 1``) in the ``registers``, ``apb_reset`` and ``core_reset`` runs.

How the patch was derived
-------------------------

The patched copy is synthesized with the start's settings, so its registers
keep the start's names, and that netlist is the ECO's reference for sign-off.
Its read data cone is built anew by synthesis and would cost hundreds of cells
if copied in, so the patch is taken at the registers' inputs instead. For a
read of ID in the setup phase, release 1.1 refuses the access, so its read data
inputs are 0 and its ``pslverr`` input is 1. The new inputs are therefore the
old ones with the ID's eight ones set and ``pslverr`` cleared (outside the APB
reset). ``eco/rld_id_patch.sv`` states exactly that, with the old inputs as
ports and the ID taken from the patched RTL. Synthesis maps it without a clock,
for area alone. Of its 43 cells, 24 are buffers from an old input straight to
the new one, which ``eco/patch_netlist.py`` drops, and 19 remain. The equivalence
checks of sign-off then prove the ECO'd netlist against the synthesis of the
patched copy and against the patched RTL.

The ECO script (``eco/id_register.tcl``) runs as the hook of the flow's fill
step on a copy of the start's final database. It finds the 32 read data
registers, ``pslverr`` and the APB reset by name, and the request inputs
behind their port buffers. It then adds the cells and nets of the table,
places each cell in the run of filler cells nearest the registers, routes the
touched nets incrementally, fills the gaps again and extracts. It saves a
database after placement, after routing and after fill. The flow's final
report and GDS steps follow, as for any top run.

Cells added
-----------

The registers' centre is at (65.12, 254.75) um. Each new cell took the place
of filler cells, 29 in all (19 ``sg13g2_fill_8``, 9 ``sg13g2_fill_2`` and one
``sg13g2_fill_1``), and the rest of each gap was filled again. No start cell
was removed or resized.

.. list-table:: Cells added (places in um, lower left corner)
   :header-rows: 1

   * - cell
     - type
     - place
     - function
   * - ``eco_id__011_``
     - ``sg13g2_nor4_1``
     - 27.36, 253.26 R0
     - ``paddr[7:4]`` zero
   * - ``eco_id__012_``
     - ``sg13g2_nor4_1``
     - 27.36, 249.48 MX
     - ``paddr[11:8]`` zero
   * - ``eco_id__013_``
     - ``sg13g2_nand2_1``
     - 15.84, 253.26 R0
     - ``paddr[3:2]``
   * - ``eco_id__014_``
     - ``sg13g2_nor3_1``
     - 23.04, 253.26 R0
     - ``paddr[3:0]`` is 0xC
   * - ``eco_id__015_``
     - ``sg13g2_inv_1``
     - 24.00, 264.60 MX
     - ``psel`` inverted
   * - ``eco_id__016_``
     - ``sg13g2_nor3_1``
     - 27.84, 245.70 R0
     - read in the setup phase
   * - ``eco_id__017_``
     - ``sg13g2_nand4_1``
     - 27.36, 260.82 R0
     - no read of ID
   * - ``eco_id__018_``, ``eco_id__022_``
     - ``sg13g2_inv_1``
     - 20.16, 260.82 R0; 16.32, 257.04 MX
     - read of ID, two copies for the fanout
   * - ``eco_id__019_``, ``_020_``, ``_021_``, ``_023_`` to ``_027_``
     - ``sg13g2_or2_1``
     - 20.64, 257.04; 27.84, 264.60; 23.04, 249.48; 19.20, 253.26; 23.04,
       260.82; 27.84, 241.92; 27.84, 268.38; 23.04, 245.70
     - read data bits 1, 8, 18, 19, 22, 25, 28 and 30 set
   * - ``eco_id__028_``
     - ``sg13g2_inv_1``
     - 28.80, 238.14 R0
     - old ``pslverr`` input inverted
   * - ``eco_id__029_``
     - ``sg13g2_a21oi_1``
     - 19.20, 249.48 MX
     - ``pslverr`` cleared on a read of ID

The cells lie west of the registers, in the first free runs near them, within
50 um of their centre.

.. figure:: ../doc/images/rld_top_eco_patch.png
   :width: 600

   The patch beside the APB register block, 5 to 45 um by 230 to 272 um
   (``make eco-pictures``): the ``eco_id_`` cells among the filler cells, and
   the ``pclk`` leaf buffer whose net the router moved.

Nets routed again
-----------------

``eco/rerouted_nets.py`` compares the wiring of every net in the start's and
the ECO'd final DEF. Before detailed routing the script took the wires off
the 25 start nets whose pins changed (the 9 old register inputs, the 15
request nets behind their port buffers and the APB reset net), and the 19 new
nets had none. The router then also moved one neighbour.

========================================  =====
nets                                      count
========================================  =====
added                                     19
start nets with new pins, routed again    25
start nets routed again as neighbours     1 (``clknet_leaf_3_pclk``)
clock nets routed again                   1 (``clknet_leaf_3_pclk``)
supply nets changed                       0
========================================  =====

The ``pclk`` leaf net keeps its pins. Its new wire moves the earliest
``pclk`` register by 3 ps at the slow corner and 1 ps at the fast one, with
the mean and the latest unchanged (table below). No ``clk`` net was touched.

Frozen figures
--------------

Sign-off's ``frozen`` check compares the ECO'd DEF with the start's and
passes all six kept items (placement, clock tree, pins, pin order, outline and
ports), with nothing listed under ``except``: cells_added 19, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 45.

Timing
------

Timing of the touched paths, from the router's timer on the extracted wires
in the ECO script (``build/rld_top_eco/reports/id_register.txt``):

==================================================  ==========  ==========
``pclk`` paths into the read data and pslverr        start       ECO
==================================================  ==========  ==========
worst setup slack (``prdata[2]``, then ``[8]``)       5.90 ns     4.98 ns
worst hold slack                                      0.22 ns     0.23 ns
==================================================  ==========  ==========

Both clocks on the extracted layouts (``make check-flat-timing`` and
``make clock-branches`` on the start, ``make eco-checks`` and ``make
eco-clock-branches`` on the ECO'd top):

=======================================================  ===================  ===================
figure                                                   start (top run 41)   ECO
=======================================================  ===================  ===================
flat timing, functional setup at the slow corner         +0.450 ns            +0.450 ns
flat timing, functional hold at the fast corner          +0.057 ns            +0.057 ns
flat timing, shift setup / hold                          +5.119 / +0.076 ns   +5.119 / +0.076 ns
``clk`` registers, slow corner (mean, first, last)       2.059, 1.986, 2.218  2.059, 1.986, 2.218
``clk`` registers, fast corner                           0.846, 0.793, 0.907  0.846, 0.793, 0.907
``pclk`` registers, slow corner                          0.725, 0.710, 0.732  0.725, 0.713, 0.732
``pclk`` registers, fast corner                          0.304, 0.297, 0.308  0.304, 0.298, 0.308
tiles' registers, slow corner (first, last)              2.119, 2.220         2.119, 2.220
clock branches, slow corner spread                       0.233 ns             0.233 ns
=======================================================  ===================  ===================

The ``clk`` branch tables of the start and the ECO'd top are identical at
both corners. Hold needed no repair.

Sign-off
--------

The first whole sign-off of the ECO'd top (``signoff run
signoff/rld_top_eco.toml --record``) gave::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS rld_top_eco: 31 passed; not applicable: rebuilt, faults, record

with setup +0.627 ns and hold +0.051 ns, as release 1.1. The mutants left the
same two survivors as release 1.1. The configuration has since listed six of
the project's checks' faults on the ECO'd files, and the run of release 1.2
judges them (release record *Release 1.2*).

Rebuilds
--------

After an edit of ``eco/id_register.tcl``, ``make eco-layout`` printed
``inputs of layout changed`` for the ECO stage alone and reran it in 34 s.
No stage of the start reran, since the ECO's scripts live in ``eco/`` and no
stamp of the start reads them.

Failed attempts
---------------

The first two runs of the script stopped before any edit. The database keeps
the escaped brackets of the netlist's register names
(``u_regs.prdata\[0\]$_DFFE_PP0P_``), so a pattern without them found no read
data register, and a bracket too many in a port query broke the script's
parse. Both were mended in the script.

Not checked
-----------

The patch's function is proved by sign-off's equivalence checks, not by a
check of the project's own. The ID value comes from the patched RTL, so a
wrong value there would reach the ECO'd layout and fail only in the
testbench, which states the value from the specification.
