# Chuncheon-RLD

Chuncheon-RLD is the 3D Richardson-Lucy deconvolution engine of a light-sheet
microscope acquisition ASIC, built as a hard macro in IHP SG13G2 at 150 MHz.
One sweep takes a brick of 32 x 32 pixels and 1 to 1,024 planes, streamed plane
by plane over AXI4-Stream, and runs half an iteration over it: the forward
sweep divides the raw image by the blurred estimate, the back sweep multiplies
the estimate by the blurred ratio. Four hardened lane tiles (`rld_tile`) hold
the separable z, y and x filters and the divide-or-multiply stage. The top
(`rld_top`) holds the tiles, a plane window of eight SRAMs, a companion ring of
four, the tap feeders, the sequencer, the output FIFO and the APB registers.

<img src="doc/images/rld_top.png" width="480" alt="routed rld_top: four tiles in the north row, twelve SRAMs in three columns below, stream pins on the south edge">

*The routed top of run 14: four tiles in the north row, twelve SRAMs in three columns below.*

**Status: signed off at both levels.** The tile (tile run 3) and the top (top
run 14) each pass their whole sign-off run: SIGNOFF PASS, with timing in both
modes at every corner, the simulation on the synthesized and final netlists,
equivalence, DRC, LVS, antenna, IR drop, crossings and the project's own fault
checks. Every check of the project's own passes on the same layouts, and
`signoff/pending` is empty. `make signoff` on a clean clone of commit
`0734836` rebuilt both levels and gave SIGNOFF PASS at both, with every
check of the project's own passing. `make handoff` writes the views for chip
integration (interface, *Hand-off views*).

**RTL freeze** is declared on the RTL of commit `a9040a6`, the last change to
`rtl/`. The outline is fixed with it (specification, *Outline at RTL freeze*):
a die of 2,649.4 x 1,892.4 um (5.014 mm2, 1.4:1), tiles of 600 x 910.98 um at
67.6% utilization, channels of 30 um and bands at their sized heights. A later
change to the RTL needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`):
tile run 3 (commit `1130b40`) and top run 14 (commit `4dc6fe8`, the layout that
the whole sign-off of the top judged, equal to that of run 13 with presetn's
input delay added to the constraints).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, tile | 6.666 ns, setup slack >= 0 | +0.423 ns (sign-off) | tile 3 |
| hold, fast corner, tile | >= 0 | +0.058 ns (sign-off) | tile 3 |
| core clock, slow corner, top | 6.666 ns, setup slack >= 0 | +0.411 ns (sign-off), both modes | top 14 |
| hold, top | >= 0 | +0.139 ns (sign-off), both modes | top 14 |
| flat timing across both levels | met at slow and fast, both modes | setup +0.467 ns (slow), hold +0.113 ns (fast) | `make check-flat-timing`, top 14 |
| throughput | plane cycles x lanes <= 1024 | 256 x 4 = 1024 | testbench `workload` |
| lane latency | <= 26 cycles, equal in every lane | 25 a beat in every lane and both sweeps (lane 0's pixels 26) | `make check-latency` |
| static IR drop | 3% a rail, 1.5% a level | tile 0.040%, top 0.545%, 0.586% together (`make check-ir-split`) | tile 3, top 14 |
| idle power | <= 15% of full-load cell power | 2.79% (4.804 mW idle against 171.915 mW of cells at full load, final netlists with parasitics) | `make check-idle`, top 14 |
| outline | 1.4:1 | 2649.4 x 1892.4 um (5.01 mm2), 1.400:1 | top 14 |
| tile utilization | 68% at the floorplan | 67.6% (600 x 910.98 um) | tile 3 |
| channels between tiles | <= 40 um, no cells | 30 um, empty | `make check-floorplan` |
| cells | 27,000 a tile, 22,000 top | 20,155 a tile, 13,201 top, 93,821 in all (synthesis) | *Cell count* |
| testbench | bit-exact, mutants, coverage | 11 runs pass; mutants 29/30 and 19/20 (top), 30/30 and 16/20 (tile); 100% lines and branches | CI |
| netlist simulation | every run on the synthesized and final netlists | 22 of 22 (top) | top 14 |
| antenna | ratio <= 200 | pass (sign-off) | top 14 |

## Known weaknesses

- The layout stages before the top's ECO stage estimate wires with the
  platform's via resistance, a tenth of the kit's; the ECO stage and the
  tile's views extract with the kit's, and the ECO stage carries most of the
  top's repair (run record *Top runs 8 to 13*).
- The tiles' register-level clock gates open with `test_mode`, the top's with
  `scan_en`; in test mode the tiles' gated registers load in every cycle
  (specification, *Test*).
- Six mutants survive the testbench: the root clock gate held open, which
  only the idle power check sees, and five that no port can show, argued in
  *Chuncheon-RLD simulation checks*, section *Mutant survivors*.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rld_pkg.sv` sets `LANES` |
| `tb/` | the self-checking top-level testbench and its reference |
| `model/` | the bit-exact Python reference model, its tests and the vector generator |
| `tests/cases/` | vectors generated by `model/make_cases.py` |
| `tests/faults/` | deliberate faults that each of the project's own checks must catch |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, clock tree, routing and ECO scripts of each level |
| `scripts/`, `checks/` | layout helpers and the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and `pending` |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, design review, floorplan, budgets, checks, cell table |
| `runs/` | the run table, run records and sign-off report excerpts |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool, with versions and the tool of each step |

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, OpenROAD, KLayout, Python 3 with pytest, the tools
listed in the tools' README in `tools/` (synthesis, layout, simulation and equivalence,
with their versions and the tool of each step), and the installed `signoff`
command, which is the project's sign-off. Only SIGNOFF PASS from it counts as
signed off.

| command | result |
|---|---|
| `.ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | model tests, testbench with mutants and coverage, both levels through detailed routing, equivalence, early sign-off and the flow and floorplan checks |
| `make layout-tile abstract-tile layout-top` | both levels to GDS, with the tile's views for the top |
| `make sim TEST=name` | one testbench run in the simulator |
| `make sim-checks layout-checks` | the project's own checks (*Chuncheon-RLD simulation checks* and *Chuncheon-RLD layout checks*) |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and constraints of both levels in `build/handoff` |
| `make signoff` | both levels to GDS, the whole sign-off of the tile and then the top, and the project's own checks |

Make `build/` a link to a folder outside the checkout before the first build.
Stages rerun when the content of their inputs changes.
