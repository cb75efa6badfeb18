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

*The routed top of run 23: four tiles in the north row, twelve SRAMs in three columns below.*

**Status: signed off at both levels; release 1.0.** The tile (tile run 5)
and the top (top run 23) pass their sign-off: SIGNOFF PASS, with timing in
both modes at every corner, the simulation on the synthesized and final
netlists, equivalence, DRC, LVS, antenna, IR drop, crossings and the
project's own fault checks. Every check of the project's own passes on the
same layouts, and `signoff/pending` is empty.

**Release 1.0** is commit `1ef7b95`. On a clean clone of it, `make signoff`
gave SIGNOFF PASS at both levels with every check of the project's own
passing, `make release` (`signoff run --release`) gave SIGNOFF PASS at both
levels with nothing open, and `make handoff` wrote every view of both
levels. The release record (`runs/release_1_0.rst`) gives the runs, their
times and summaries, and each view with its size and checksum. Its layouts
are those of the first cut on commit `db5ea64`, to the byte in every DEF and
netlist. The later commits add the antenna check of the merged top and let
the flow check count stages that make kept. Closed at the
release: every target in the table below. Open: the known weaknesses below,
none of which fails a target.
`make handoff` writes the views for chip integration, which the integration
notes (`doc/integration.rst`) describe.

**RTL freeze** is declared on the RTL of commit `a9040a6`, the last change to
`rtl/`. The outline is fixed with it (specification, *Outline at RTL freeze*):
a die of 2,649.4 x 1,892.4 um (5.014 mm2, 1.4:1), tiles of 600 x 910.98 um at
67.6% utilization, channels of 30 um and bands at their sized heights. A later
change to the RTL needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`):
tile run 5 and top run 23, laid out from commit `92a5b44` (run record *Top runs
15 to 23, tile runs 4 and 5*).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, tile | 6.666 ns, setup slack >= 0 | +0.480 ns (sign-off) | tile 5 |
| hold, fast corner, tile | >= 0 | +0.044 ns (sign-off) | tile 5 |
| core clock, slow corner, top | 6.666 ns, setup slack >= 0 | +1.004 ns (sign-off), both modes | top 23 |
| hold, top | >= 0 | +0.052 ns (sign-off), both modes | top 23 |
| flat timing across both levels | met at slow and fast, both modes | setup +0.550 ns (slow), hold +0.056 ns (fast), each corner at its scaled capacitance | `make check-flat-timing`, top 23 |
| throughput | plane cycles x lanes <= 1024 | 256 x 4 = 1024 | testbench `workload` |
| lane latency | <= 26 cycles, equal in every lane | 25 a beat in every lane and both sweeps (lane 0's pixels 26) | `make check-latency` |
| static IR drop | 3% a rail, 1.5% a level, 1.5% for both levels together (the chip takes the rest) | tile 0.044%, top 0.468%, 0.512% together (`make check-ir-split`) | tile 5, top 23 |
| idle power | <= 15% of full-load cell power | 2.90% (5.036 mW idle against 173.681 mW of cells at full load, final netlists with parasitics) | `make check-idle`, top 23 |
| outline | 1.4:1, die area goals 5,015,000 um2 (top), 546,700 um2 (tile) | 2649.4 x 1892.4 um (5,013,900 um2), 1.400:1; tile 600 x 910.98 um (546,590 um2) | top 23, tile 5 |
| tile utilization | 68% at the floorplan | 67.6% (600 x 910.98 um) | tile 5 |
| channels between tiles | <= 40 um, no cells | 30 um, empty | `make check-floorplan` |
| cells | 27,000 a tile, 22,000 top | 20,155 a tile, 13,206 top, 93,826 in all (synthesis) | *Cell count* |
| testbench | bit-exact, mutants, coverage | 11 runs pass; mutants 29/30 and 19/20 (top), 30/30 and 20/20 (tile, with its own bench; 16/20 without it); 100% lines and branches | CI |
| netlist simulation | every run on the synthesized and final netlists | 22 of 22 (top) | top 23 |
| global route | no overflow | 10 gcells overfull by one track, cleared by detailed routing (563 before) | top 23 |
| antenna | ratio <= 200 | pass (sign-off); no marker with protection counted only where joined at or below each metal, tiles and SRAMs included (`make check-antenna`) | top 23 |

## Known weaknesses

- The top's `clk` registers spread 0.60 ns at the slow corner (2.452 to
  3.049 ns, flat timing of top run 23). The latest are FIFO and feeder
  registers behind synthesis's register-level clock gates, whose registers
  lie up to 1.4 mm apart. Copies of those gates (top run 22) did not shorten
  the spread and were not kept.
- The top's global route leaves 10 gcells overfull by one track on Metal2
  and Metal3 at the mouths of the east column gap. Detailed routing clears
  them, with the tracks that the global router holds back for pin access.
- The ECO stage still pads hold with 446 buffers where one end was under its
  margin (top run 23).
- Two mutants of the top survive the testbench: the root clock gate held
  open, which only the idle power check sees, and the start synchronizer's
  second stage without its reset, equivalent for every reset of the
  specified length (*Chuncheon-RLD simulation checks*, section *Mutant
  survivors*). The tile's four `cfg_load` survivors of the top-level
  testbench are caught by the tile's own bench, which does not count at a
  release.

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
| `make release` | the release bars of both levels (`signoff run --release`), after `make signoff` |
| `make check-tile-bench` | the tile's own configuration testbench |

Make `build/` a link to a folder outside the checkout before the first build.
Stages rerun when the content of their inputs changes.
