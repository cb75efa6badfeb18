Chuncheon-RLD layout checks
===========================

The sign-off command times the top with each tile as its Liberty view, judges
each level's IR drop against one limit, leaves the spacing between supply
wires to the kit's DRC deck, whose rule for wide TopMetal2 lines is only a
recommendation, and judges antennas with the router's check on the routed
database, which sees the tiles and SRAMs only through their abstracts. The
kit's antenna deck takes any diffusion on a net as protection at every metal.
The checks below cover what these leave out (the antenna item is open in
``signoff/pending`` with a reason that starts with ``tool:``). Each is a make
target in ``checks/layout.mk``, prints the files it reads and the commands it
runs, ends with a ``PASS`` or ``FAIL`` line and exits non-zero on failure. A
missing input, a tool that stops, or a report line that a check cannot read is
a failure, never a pass. Output goes to ``build/checks-layout``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - target
     - reads
     - fails on
   * - ``check-flat-timing``
     - the final netlists and SPEF of both levels, the top's constraints of
       both modes, slow and fast Liberty
     - negative setup or hold slack in any mode or corner, or driven nets
       without parasitics
   * - ``check-tm2``
     - the top's final GDS, the kit's layer map
     - TopMetal2 lines closer than 5 um
   * - ``check-antenna``
     - the top's final GDS with its tiles and SRAMs, the kit's antenna deck
     - any antenna marker, with protection counted only where joined at or
       below the metal being judged
   * - ``check-ir-split``
     - the last sign-off report of each level
     - a level over 1.5%, or both together over 1.5% on a rail
   * - ``check-flow``
     - each level's flow logs and reports, and the database of the last step
       that ran
     - an unconstrained endpoint, a constraint that matches nothing, an
       illegal macro, an unconnected supply, an unrouted net, a router DRC
       marker or negative slack
   * - ``check-floorplan``
     - both levels' placed DEFs and flow configurations
     - any floorplan or scan target (see Chuncheon-RLD top floorplan,
       section Checks)

``make -k layout-checks`` runs all six, past any that fails.

The constraints limit the slew of data paths only
(``set_max_transition -data_path``), and the slew on the clock tree is held
by the library's limits, which sign-off judges. The project therefore runs no
clock slew check of its own.

Flat timing
-----------

The top's final netlist is linked with the tile's final netlist under each of
the four tile instances, so the tiles are timed by their own cells and wires
rather than by their Liberty views. The top's SPEF is read for the top, and
the tile's SPEF once for each instance with ``read_spef -path``, both with
the capacitance of the corner (1.12 times nominal at the slow corner and 0.88
times at the fast one, as sign-off takes it). Each
combination of mode (``func`` and ``shift``, from ``constraints/rld_top.*.sdc``)
and corner (slow 1.08 V 125 C, fast 1.32 V -40 C, SRAMs at -55 C) runs in a
session of its own, with clocks propagated. The port budgets of the
constraints are then counted from the mean arrival over every register of the
die, those inside the tiles included.

The check reports, for each mode and corner:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - content
   * - slack
     - setup and hold WNS and TNS of the whole design
   * - tile boundary
     - the worst setup and hold path of each group: the x-tap exchange
       (``y_out`` of one tile to ``y_lanes`` of any tile), the feeder and
       control to the tile inputs (``in_*``, ``cfg_*``, ``rst_n``), the
       companion ring to ``cmp_pixel``, and ``out_pixel`` and ``out_valid``
       to the transport register
   * - tile clocks
     - clock arrival at the registers of each tile (count, mean, least and
       most), against the top registers that launch into its inputs and
       those that capture its outputs
   * - SRAM clocks
     - arrival at each SRAM clock pin, against the registers that drive its
       inputs and the read registers on its outputs
   * - top clocks
     - clock arrival at the top's own registers on each clock, SRAMs aside
   * - parasitics
     - driven nets without parasitics, tie cells and unloaded ports aside

Arrivals are taken midway between the early and late arrival of the rising
edge. Each SRAM clock pin is expected about 0.8 ns ahead of its registers (see
Chuncheon-RLD specification, section Memories), and each tile's registers near
the top registers at its ports. These arrivals are reported, not judged.
The final netlist leaves out the antenna diodes, so their pin capacitance
(about a femtofarad each) is not counted, and the session warns of SPEF nodes
without a pin.

The timer is the router's, through OpenROAD's commands. The same script runs
in OpenSTA as a cross-check, at a longer run time::

   make check-flat-timing FLAT_SESSION="sta -no_init -exit checks/flat_timing.tcl"

``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_TILE_NETLIST`` and
``FLAT_TILE_SPEF`` name other inputs, and ``FLAT_MODES`` the modes.
``FLAT_CLOCK_TREE_BUILT=0`` times a top without a clock tree, whose
constraints then count from the clock source.

TopMetal2 spacing
-----------------

Where a TopMetal2 line is wider than 5 um and runs beside another line for
more than 50 um, the two must be at least 5 um apart (the kit's rule TM2.bR).
This holds for supply straps and rings as well as signal wires. The check
reads TopMetal2's drawn layer and datatype from the layer map in the flow
platform (134/0), merges the shapes of the whole hierarchy, and keeps the
parts wider than 5 um by an opening of 2.5 um. Every edge of the metal that
faces such a part closer than 5 um, with a projection longer than 50 um, is a
violation. Each is printed with its corners in um, its space and its run
length.

The straps of the top's grid are 4.5 um wide (see Chuncheon-RLD top
floorplan, section Power grid), so a layout as planned has no wide line. The
check holds the layout to that plan as it changes.

Antenna ratios
--------------

The kit's antenna deck evaluates each net once, with all its metals joined,
and judges it against the limit with a protection diode (a ratio of 20,000)
as soon as any diffusion touches it. A net whose driver is reached only
through a higher metal is therefore passed although its lower metals were
etched with nothing to drain their charge. At the top this is the case for a
net into a tile or SRAM input, whose gate lies inside the macro, for a top
gate driven from a tile output, and for a long net between standard cells
whose driver joins it only on a high metal. The top places a diode beside
each macro input and each gate that a tile drives, and repairs the rest with
a margin (Chuncheon-RLD top floorplan, section Routing and placement
settings); this check shows whether that suffices.

The check writes a copy of the kit's deck into ``build/checks-layout/antenna``
with two changes: at each metal, a net's ratio counts only where no diffusion
of more than 0.16 um2 is joined by that metal or a lower one, and no net is
judged against the limit with a diode. Every other rule and limit of the deck
stays as the kit gives it. The check fails when the kit's deck lacks the text
that a change replaces, when KLayout stops or writes no report, when the
report lacks a rule ``Ant.b`` of any metal, and on any marker. It runs on the
merged GDS of the top, tiles and SRAMs included, and took 17 minutes on top
run 63. ``ANTENNA_GDS`` and ``ANTENNA_TOP`` name another layout. With the
layout's DEF (``ANTENNA_DEF``, by default the GDS's name with ``.def``) and
the LEFs of its cells (``ANTENNA_LEFS``), each marker is printed with the cell
whose outline holds its gate and the nets on that cell's pins; a gate inside
a tile or an SRAM is named by the macro. A DEF or LEF that is named but
missing fails the check, and so does a DEF that cannot be read when there
are markers to name.

IR drop split
-------------

A tile cell sees the drop of the top's grid plus that of the tile's own. Of
the specification's 3% on each rail the chip takes 1.5% up to the macro's
pins (Chuncheon-RLD integration notes, section Supplies), so the macro keeps
to the other 1.5%. Each level is held to 1.5%, and the sum of both levels on
each rail to the macro's 1.5% (``IR_MACRO_LIMIT``). The check reads
``ir_drop_pct`` and the drop of each rail (items ``drop/VDD`` and
``drop/VSS``) from ``build/signoff/rld_top/report.json`` and
``build/signoff/rld_tile/report.json``. It fails when a report, its IR check
or a figure is missing, when a report names another design, or when the
report's recorded GDS differs from the level's present one.

Note that every sign-off run empties its report folder first, so the check
needs both levels' runs to have finished.

Flow check
----------

CI runs ``check-flow`` after each level's flow. The check judges the last
step of an unbroken run. A step counts while its log exists and the build's
stage that runs it finished after that stage's inputs last changed (its
``.done`` stamp at least as new as its stamp of input checksums in
``build/LEVEL/stamps``). A stage that make kept because its inputs' content
was unchanged therefore still counts after a partial rebuild, and the logs of
a stage whose inputs changed after it ran are not mistaken for the present
run. Without stamps (``--stamps`` left out) the logs must follow one another
in time. The check then reads:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - source
   * - constraints matching nothing
     - warnings of a ``port``, ``pin``, ``instance``, ``net`` or ``clock``
       not found, and of an exception left with an empty list, in every step
       log up to the last
   * - unconstrained endpoints
     - ``check_setup`` on the step's database and constraints, which also
       fails on input and output ports without delay and on unclocked
       registers
   * - unread inputs
     - input ports that drive no pin, which ``check_setup`` lists as
       unconstrained endpoints although no path passes them. They are
       counted apart and must equal the level's declared unread inputs
       (``pwdata[31:12]`` at the top, none in the tile), so a port that
       drives nothing unexpectedly, or a declared one that is read, fails
   * - placement
     - ``check_placement``
   * - macros
     - placed, inside the core, and not overlapping one another
   * - supplies
     - every supply pin on a supply net, and ``check_power_grid`` on each
       supply net
   * - unrouted nets
     - signal and clock nets with two or more terminals and no wire, once
       the design is routed
   * - router DRC
     - markers in the newest of ``6_eco_drc.rpt`` and ``5_route_drc.rpt``,
       and the flow's own count of the last detailed route iteration
   * - slack
     - the flow's metrics of that step, and setup and hold WNS at the slow
       and fast corners from the step's database, with its SPEF where the
       flow wrote one, else estimated from placement

Negative setup slack, negative hold slack and router DRC markers may be
listed in ``signoff/pending`` under ``flow_setup_LEVEL``, ``flow_hold_LEVEL``
and ``flow_drc_LEVEL`` (for example ``flow_setup_rld_top``). A listed item is
printed with its reason and does not fail, and a listed item that no longer
fails is printed as a note. ``FLOW_LEVELS`` picks the levels.

Floorplan check
---------------

``check-floorplan`` runs ``scripts/check_floorplan.py`` on the placed DEF of
each level with ``--scan required``, with the tile's floorplan DEF for its
utilization, and fails if either level fails.

Faults
------

Each check is seen to fail on a damaged input. The faults stand in
``tests/faults``:

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - fault
     - damage
     - check and its message
   * - ``slow_exchange.py``
     - the tile's ``y_out`` wires made 1,000 times more resistive in its SPEF
     - ``check-flat-timing``, ``FAIL flat timing``
   * - ``tm2_close_lines.py``
     - two TopMetal2 lines 6 um wide and 100 um long, 3 um apart, in a free
       place of the top's GDS
     - ``check-tm2``, ``FAIL TopMetal2 spacing``
   * - ``antenna_driver_above.py``
     - an inverter beside the tile's GDS whose input runs on a 400 um Metal2
       line that its own output joins only through Metal3
     - ``check-antenna`` on the tile's GDS, ``FAIL antenna``
   * - ``ir_over_share.patch``
     - the top's VDD drop raised to 1.62% in the test reports of
       ``tests/faults/ir_split``
     - ``check-ir-split``, ``FAIL IR drop split``
   * - ``flow_unmatched_constraint.sh``
     - a warning of a missing port added to the floorplan log of a level
     - ``check-flow``, ``match nothing``
   * - ``flow_unconstrained_output.sh``
     - the output delay of ``out_tvalid`` taken out of the top's final
       constraints
     - ``check-flow``, ``unconstrained endpoints``
   * - ``tile_out_of_row.py``
     - lane tile 1 moved 20 um south in the top's placed DEF
     - ``check-floorplan``, ``FAIL floorplan``
   * - ``pin_on_wrong_edge.sh``
     - ``win_tdata[5]`` moved to the north edge in the top's placed DEF,
       and ``out_valid`` in the tile's
     - ``check-floorplan``, ``FAIL pin sides`` and ``FAIL tile pin side``

The IR drop fault works on two small reports of its own, since the sign-off
run that judges the faults empties its own report folder.

Results
-------

Head's figures, from ``make checks-150`` and ``make grade-checks`` on top
run 68 and grade top run 26, are in the run record *Top runs 63 to 68, grade
top runs 24 to 26: antenna diodes* (those of top run 62 and grade top run 23
in *Top runs 51 to 62, grade top runs 13 to 23*, of top run 49 and grade top run 12 in *Top runs 42
to 50, grade top runs 7 to 12*). The figures below are release 1.2's. Its checks
were run together (``make eco-checks`` at release 1.2's commit, which runs
``make layout-checks`` on the ECO'd files) on the final layouts of tile run 12 and
of the ECO'd top of release 1.2 (ECO run 1 on top run 41), and on the whole
sign-off reports of tile run 12 and of the ECO'd top, in ``make signoff`` on
a clean clone (run record *Release 1.2*). The figures are those that release
1.1 gave on top run 41. For the ECO'd top, the flow check reads the start's
logs and reports up to the fill step and the ECO's own from there. Flat timing reads the top's parasitics from the ECO
stage's last extraction and the tile's from the extraction beside its timing
views, both with the kit's layer and via resistances and scaled to the
corner.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - check
     - result
     - figures
   * - ``check-floorplan``
     - pass
     - both levels, with every scan chain stitched (tile 4 chains of 668 and
       669 flops, top chains 16 to 21 of 216 to 925 flops)
   * - ``check-flow``, tile
     - pass
     - no unconstrained endpoint, unrouted net or router DRC marker, setup
       WNS +0.581 ns (slow), hold WNS +0.051 ns (fast)
   * - ``check-flow``, top
     - pass
     - no unconstrained endpoint and every input delayed. 20 input ports
       drive nothing, ``pwdata[12]`` to ``pwdata[31]`` as declared. No
       unrouted net and no router marker. Setup WNS +0.886 ns (slow), hold
       WNS +0.070 ns (fast), by the flow's own final report
   * - ``check-tm2``
     - pass
     - 2,197 merged TopMetal2 shapes, none wider than 5 um
   * - ``check-antenna``
     - pass
     - no marker in any of the 31 rules on the merged GDS of the top, tiles
       and SRAMs
   * - ``check-ir-split``
     - pass
     - top 0.3793% and tile 0.0396% (both VDD), 0.4189% together, within
       the 1.5% of both levels together, from the whole sign-off reports
   * - ``check-flat-timing``
     - pass
     - setup and hold met in both modes at both corners


.. list-table:: Flat timing of the final layouts, the ECO'd top and tile run 12 (ns), as on top run 41
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - slow
     - +0.450
     - +0.191
   * - func
     - fast
     - +2.674
     - +0.057
   * - shift
     - slow
     - +5.119
     - +0.231
   * - shift
     - fast
     - +6.086
     - +0.076

The worst functional setup path (+0.450 ns at the slow corner) lies inside
tile 1, from a coefficient register to the x filter. Sign-off of top run 41
sees the tiles only through their Liberty views (+0.627 ns, an estimate), and
the tile's own sign-off of run 12 met setup by 0.556 ns.

Every group across the tile boundary met. The worst setup path across it is
the companion pixel, +0.564 ns from the ring's select register to a tile, then
the recovery of a tile's coefficient registers from the core reset
synchronizer, +0.792 ns at the slow corner. The x-tap exchange met setup by
1.988 ns (slow) and hold by 0.382 ns (fast), the tile inputs hold by 0.164 ns
(fast) and the results hold by 0.228 ns (fast). The mean clock
arrival at each tile's registers lay within 0.133 ns of the top registers at
its ports at the slow corner and within 0.030 ns at the fast one, and the
tiles' registers were mostly the later. At the slow corner the SRAM clock
pins were 0.40 to 0.89 ns ahead of the registers on their inputs (0.69 on
average) and 0.42 to 0.98 ns ahead of their read registers (0.72).

In the fault runs of release 1.0, on tile run 5 and top run 23, each fault was
seen to fail, and each failed again in the sign-off of release 1.1 (faults 12
of 12 at the top, 4 of 4 in the tile):
the slowed exchange took ``func`` setup to -27.721 ns, the close lines gave
one violation in a copy of the final GDS, the raised top drop exceeded its
share and took VDD to 2.03% together, the log gained one unmatched
constraint, the removed output delay left one unconstrained endpoint and one
output without delay, and the moved tile failed the tile row and keep-out
checks. The flat timing fault is shown on ``func`` mode alone
(``FLAT_MODES=func``), which passes without it.

Run times: a flat timing session took 3 s with the router's timer (four
sessions a run) and 44 to 52 s in OpenSTA (release 1.0). On top run 23 OpenSTA gave the
same setup and hold WNS in every session, within 1 ps, and the worst paths
across the tile boundary within 0.06 ns. The flow check took 1 to 2 s a
level, and the five checks together 20 s.

Drop-in views
-------------

The 175 MHz grade must take the 150 MHz macro's place on the chip unchanged.
``check-dropin`` (``checks/lef_dropin.py``, run by ``make grade-check-dropin``)
reads each level's LEF of the grade and of release 1.2 and fails unless both
have the same ``SIZE`` and the same pins, each with the same direction, use,
layer and rectangles; antenna figures may differ. It needs the top views of
both grades (``make abstract-top abstract-top-175``). The fault
``grade_pin_moved`` moves one pin of the grade's top LEF by one Metal2 track,
and the check fails on it. On grade tile run 2, whose pins came from the IO
placer, it found 367 pins away from release 1.2's places.

The other layout checks run on the grade through ``make grade-checks``, with
the grade's constraints (``FLAT_LEVEL``), configurations and floorplan DEFs
given to the same targets.

