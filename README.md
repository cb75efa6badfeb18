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

*The routed top of run 41: four tiles in the north row, twelve SRAMs in three columns below.*

**Status: signed off at both levels; release 1.1.** The tile (tile run 12)
and the top (top run 41) pass their sign-off: SIGNOFF PASS, with timing in
both modes at every corner, the simulation on the synthesized and final
netlists, equivalence, DRC, LVS, antenna, IR drop, crossings and the
project's own fault checks. Every check of the project's own passes on the
same layouts, and `signoff/pending` is empty.

**Release 1.1** is commit `681ed24` (release record
`runs/release_1_1.rst`). It brings the top's clock tree in and takes back
power: the top's `clk` registers spread 0.232 ns at the slow corner instead
of 0.597, the ECO stage adds no hold buffer instead of 446, and the full-load
cell power is 150.81 mW instead of 173.68. The changes since release 1.0 are
the trees of both levels (no buffer spacing, a skew bound and leaves of eight
registers), a trim of the routed top's tree by the ECO stage, hold repair in
the ECO stage only where an end misses its margin, power recovery after the
tile's tree, the tile's line buffers written one position a slot (an RTL
change, below), the tile's rows fixed at the outline of RTL freeze, and a
breakdown of the full-load power by level and kind of cell in
`make check-idle`. The run record *Top runs 24 to 41, tile runs 6 to 12*
(`runs/top_24_clock.rst`) gives the runs behind them. Every target of release
1.1 is met and `signoff/pending` is empty; what stays open is listed under
Known weaknesses.

**Release 1.0** is commit `1ef7b95` (release record `runs/release_1_0.rst`),
buildable from its own checkout. `make handoff` writes the views for chip
integration, which the integration notes (`doc/integration.rst`) describe.

**RTL freeze** was declared on the RTL of commit `a9040a6`. The outline is
fixed with it (specification, *Outline at RTL freeze*): a die of 2,649.4 x
1,892.4 um (5.014 mm2, 1.4:1), tiles of 600 x 910.98 um, channels of 30 um
and bands at their sized heights. Release 1.1 changes one unit after the
freeze, `rld_line_buffer`, for the reason that the power breakdown gave: its
768 registers a tile shifted as a whole at every slot and took 23 mW of the
166 mW of cells. Each of its six rows now keeps its entries in place and a slot
writes one position, with the same taps in the same cycles, so synthesis gates
the buffer one position at a time. The tile's netlist then fills 69.0% of the
frozen outline at the floorplan.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`):
tile run 12 and top run 41, laid out from commit `681ed24`.

| target | specification or release goal | release 1.0 | release 1.1 | run |
|---|---|---|---|---|
| core clock, slow corner, tile | 6.666 ns, setup slack >= 0 (release 1.1: >= +0.30 ns) | +0.480 ns | +0.556 ns (sign-off) | tile 12 |
| hold, fast corner, tile | >= 0 | +0.044 ns | +0.051 ns (sign-off) | tile 12 |
| core clock, slow corner, top | 6.666 ns, setup slack >= 0 (release 1.1: >= +0.30 ns) | +1.004 ns | +0.627 ns (sign-off), both modes | top 41 |
| hold, top | >= 0 | +0.052 ns | +0.051 ns (sign-off), both modes | top 41 |
| flat timing across both levels | met at slow and fast, both modes | setup +0.550 ns, hold +0.056 ns | setup +0.450 ns (slow), hold +0.057 ns (fast), each corner at its scaled capacitance | `make check-flat-timing`, top 41 |
| spread of the top's `clk` registers, slow corner | at most 0.30 ns (release 1.1) | 0.597 ns | 0.232 ns (1.986 to 2.218 ns) | `make check-flat-timing`, top 41 |
| spread of the tiles' registers, slow corner | no worse than 0.205 ns (release 1.1) | 0.205 ns | 0.101 ns | `make check-flat-timing`, top 41 |
| hold buffers added by the top's ECO stage | at most 50 (release 1.1) | 446 | 0 | ECO stage log, top 41 |
| full-load standard-cell power, slow corner | at most 165.0 mW (release 1.1) | 173.681 mW | 150.808 mW | `make check-idle`, top 41 |
| idle power | <= 15% of full-load cell power | 2.90% | 3.29% (4.959 mW idle) | `make check-idle`, top 41 |
| global route overflow at the top | no worse than release 1.0 (release 1.1) | 10 gcells by one track | 7 gcells by one track, cleared by detailed routing | top 41 |
| throughput | plane cycles x lanes <= 1024 | 256 x 4 = 1024 | 256 x 4 = 1024 | testbench `workload` |
| lane latency | <= 26 cycles, equal in every lane | 25 a beat | 25 a beat in every lane and both sweeps (lane 0's pixels 26) | `make check-latency` |
| static IR drop | 3% a rail, 1.5% a level, 1.5% for both levels together (the chip takes the rest) | 0.512% together | tile 0.040%, top 0.379%, 0.419% together | `make check-ir-split`, tile 12, top 41 |
| outline | 1.4:1, die area goals 5,015,000 um2 (top), 546,700 um2 (tile) | 2649.4 x 1892.4 um | 2649.4 x 1892.4 um (5,013,900 um2), 1.400:1; tile 600 x 910.98 um (546,590 um2) | top 41, tile 12 |
| tile utilization | 68% at the floorplan (within 2 points) | 67.6% | 69.0% (600 x 910.98 um) | tile 12 |
| channels between tiles | <= 40 um, no cells | 30 um, empty | 30 um, empty | `make check-floorplan` |
| cells | 27,000 a tile, 22,000 top | 20,155 a tile, 13,206 top | 20,792 a tile, 13,203 top, 96,371 in all (synthesis) | *Cell count* |
| testbench | bit-exact, mutants, coverage | 11 runs pass | 11 runs pass; mutants 29/30 and 19/20 (top), 30/30 and 20/20 (tile); 100% lines and branches | CI |
| netlist simulation | every run on the synthesized and final netlists | 22 of 22 | 22 of 22 | top 41 |
| antenna | ratio <= 200 | pass | pass (sign-off); no marker with protection counted only where joined at or below each metal, tiles and SRAMs included (`make check-antenna`) | top 41 |

## Known weaknesses

- The trim of the routed top's tree (ECO stage) adds about 160 buffers and
  resized cells to the tree built on placement estimates, about 0.5 mW. The
  tree builder balances on estimates that put the registers about half as far
  apart as the routed wires do.
- The top's global route leaves 7 gcells overfull by one track at the mouths
  of the east column gap. Detailed routing clears them, with the tracks that
  the global router holds back for pin access.
- Two mutants of the top survive the testbench: the root clock gate held
  open, which only the idle power check sees, and the start synchronizer's
  second stage without its reset, equivalent for every reset of the
  specified length (*Chuncheon-RLD simulation checks*, section *Mutant
  survivors*). The tile's control mutants are caught 18 of 20 by the top's
  testbench alone and 20 of 20 with the tile's own bench, which does not count
  at a release.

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
| `make clock-branches` | the `clk` arrival at the top's registers by branch of the tree, at the slow and fast corners |

Make `build/` a link to a folder outside the checkout before the first build.
Stages rerun when the content of their inputs changes.
