# Chuncheon-RLD

Chuncheon-RLD is the 3D Richardson-Lucy deconvolution engine of a light-sheet
microscope acquisition ASIC, built as a hard macro in IHP SG13G2 at 150 MHz,
with a 175 MHz speed grade of the same macro beside it.
One sweep takes a brick of 32 x 32 pixels and 1 to 1,024 planes, streamed plane
by plane over AXI4-Stream, and runs half an iteration over it: the forward
sweep divides the raw image by the blurred estimate, the back sweep multiplies
the estimate by the blurred ratio. Four hardened lane tiles (`rld_tile`) hold
the separable z, y and x filters and the divide-or-multiply stage. The top
(`rld_top`) holds the tiles, a plane window of eight SRAMs, a companion ring of
four, the tap feeders, the sequencer, the output FIFO and the APB registers.

<img src="doc/images/rld_top.png" width="480" alt="routed rld_top of release 1.2: four tiles in the north row, twelve SRAMs in three columns below, stream pins on the south edge">

*The ECO'd top of release 1.2 (ECO run 1 on top run 41): four tiles in the north row, twelve SRAMs in three columns below.*

<img src="doc/images/rld_top_175.png" width="480" alt="routed rld_top of the 175 MHz grade, with the same floorplan">

*The 175 MHz grade's top (grade top run 6 on grade tile run 3), in release 1.2's outline and floorplan.*

**Status: signed off at both levels in both speed grades; release 1.3.** The
tile (tile run 12), the frozen top of release 1.1 (top run 41), the ECO'd top
of release 1.2 (ECO run 1), and the 175 MHz grade's tile and top (grade tile
run 3, grade top run 6) pass their sign-off: SIGNOFF PASS, with timing in both
modes at every corner, the simulation on the synthesized and final netlists,
equivalence, DRC, LVS, antenna, IR drop, crossings and the project's own fault
checks. Every check of the project's own passes on the ECO'd top and on the
grade. One own target of the grade stands open (below).

**Release 1.3** is commit `dae2c64` (release record `runs/release_1_3.rst`).
It adds the 175 MHz speed grade: release 1.2's function, ID
register included, laid out again with `clk` at 5.714 ns as a drop-in for the
same place on the chip. Both levels keep release 1.2's outline and pins (LEF
`SIZE` and every `PIN` shape, `make grade-check-dropin`), the tile row, the
SRAM places and the channels. The grade has its own constraints
(`constraints/*_175.*.sdc`), settings (`flow/rld_tile_175`, `flow/rld_top_175`,
which include the 150 MHz levels' settings and use their scripts), build
folders, sign-off configurations (`signoff/rld_tile_175.toml`,
`signoff/rld_top_175.toml`) and hand-off folder (`build/handoff_175`), so that
no 150 MHz stage reruns for a grade edit. The tile is synthesized at 5.714 ns
only on the path groups that failed (the filters and the divider), which keeps
it within its fixed outline (69.8% at the floorplan). The closure plan and the
paths of release 1.2 at 5.714 ns are in the specification (*175 MHz speed
grade*), the runs in *Grade runs 1* (`runs/grade_01_first_layouts.rst`). One
own target stands open: the grade top's global route leaves 11 gcells
overfull by one track, against release 1.2's 7 (`signoff/pending`). Release
1.2 stays the 150 MHz macro and builds unchanged.

**Release 1.2** is commit `616cdc4` (release record
`runs/release_1_2.rst`). It adds the read-only ID register at 0x00C
(0x524C_0102: the design code, major 1, minor 2) as an ECO of release 1.1's
routed top, so that software can tell the engine and its revision apart. The
frozen design's sources and scripts build release 1.1's layout unchanged. The
RTL and testbench change is a patch in `eco/` that make applies to a copy, the
ECO's gates come from synthesis of the changed register inputs, and
`eco/id_register.tcl` places its 19 cells in free sites beside the register
block and routes only the touched nets (run record *ECO run 1: the ID
register*, `runs/eco_01_id_register.rst`). No start cell moved, the clock
tree, pins and outline are those of release 1.1, and the ECO'd top has its own
sign-off configuration, `signoff/rld_top_eco.toml`, with the same limits and
a `[frozen]` table. The hand-off views of the top come from the ECO'd layout.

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
tile run 12 and top run 41, laid out from commit `681ed24` for release 1.1,
and ECO run 1 on top run 41 for release 1.2. Release 1.0's figures are in the
release record of 1.1.

| target | specification or release goal | release 1.1 | release 1.2 (ECO'd top) | run |
|---|---|---|---|---|
| core clock, slow corner, tile | 6.666 ns, setup slack >= 0 (from release 1.1: >= +0.30 ns) | +0.556 ns (sign-off) | the same tile | tile 12 |
| hold, fast corner, tile | >= 0 | +0.051 ns (sign-off) | the same tile | tile 12 |
| core clock, slow corner, top | 6.666 ns, setup slack >= 0 (from release 1.1: >= +0.30 ns) | +0.627 ns (sign-off), both modes | +0.627 ns (sign-off), both modes | top 41, ECO 1 |
| hold, top | >= 0 at every corner and mode | +0.051 ns (sign-off), both modes | +0.051 ns (sign-off), both modes | top 41, ECO 1 |
| flat timing across both levels | met at slow and fast, both modes | setup +0.450 ns (slow), hold +0.057 ns (fast) | setup +0.450 ns (slow), hold +0.057 ns (fast) | `make check-flat-timing`, `make eco-checks` |
| spread of the top's `clk` registers, slow corner | at most 0.30 ns (from release 1.1) | 0.232 ns (1.986 to 2.218 ns) | 0.232 ns (1.986 to 2.218 ns), every arrival as in 1.1 | flat timing, `make eco-clock-branches` |
| spread of the tiles' registers, slow corner | no worse than 0.205 ns (from release 1.1) | 0.101 ns | 0.101 ns | flat timing |
| hold buffers added by the top's ECO stage | at most 50 (from release 1.1) | 0 | 0, and none added by the ID ECO | top 41, ECO 1 |
| full-load standard-cell power, slow corner | at most 165.0 mW (from release 1.1) | 150.808 mW | 150.809 mW | `make check-idle`, `make eco-checks` |
| idle power | <= 15% of full-load cell power | 3.29% (4.959 mW idle) | 3.29% (4.960 mW idle) | `make check-idle`, `make eco-checks` |
| global route overflow at the top | no worse than release 1.0 (from release 1.1) | 7 gcells by one track, cleared by detailed routing | the start's, with no new global route | top 41 |
| start cells moved by the ECO | 0 (`[frozen]` placement) | | 0 | sign-off `frozen`, ECO 1 |
| cells added by the ECO | at most 100, each named in the ECO record | | 19 | ECO 1 |
| start cells removed or resized by the ECO | at most 100 | | 0 (29 filler cells made room) | sign-off `frozen`, ECO 1 |
| nets routed again | reported, with the clock nets among them | | 26 start nets (one clock net, `clknet_leaf_3_pclk`) and 19 new | ECO 1 |
| clock tree, pins, pin order, outline, ports | as in release 1.1 (`[frozen]`) | | unchanged | sign-off `frozen`, ECO 1 |
| start and tile | rebuilt unchanged from the frozen sources | | top netlist and tile views with release 1.1's checksums | release record of 1.2 |
| throughput | plane cycles x lanes <= 1024 | 256 x 4 = 1024 | 256 x 4 = 1024 | testbench `workload` |
| lane latency | <= 26 cycles, equal in every lane | 25 a beat in every lane and both sweeps (lane 0's pixels 26) | the same | `make check-latency` |
| static IR drop | 3% a rail, 1.5% a level, 1.5% for both levels together (the chip takes the rest) | tile 0.040%, top 0.379%, 0.419% together | tile 0.040%, top 0.379%, 0.419% together | `make check-ir-split` |
| outline | 1.4:1, die area goals 5,015,000 um2 (top), 546,700 um2 (tile) | 2649.4 x 1892.4 um (5,013,900 um2), 1.400:1; tile 600 x 910.98 um (546,590 um2) | unchanged | top 41, tile 12, ECO 1 |
| tile utilization | 68% at the floorplan (within 2 points) | 69.0% (600 x 910.98 um) | the same tile | tile 12 |
| channels between tiles | <= 40 um, no cells | 30 um, empty | 30 um, empty | `make check-floorplan` |
| cells | 27,000 a tile, 22,000 top | 20,792 a tile, 13,203 top, 96,371 in all (synthesis) | 13,193 top in the patched synthesis; the ECO'd layout has the start's cells and 19 more | *Cell count*, ECO 1 |
| testbench | bit-exact, mutants, coverage | 11 runs pass; mutants 29/30 and 19/20 (top), 30/30 and 20/20 (tile); 100% lines and branches | 11 runs of the patched testbench pass; mutants 29/30 and 19/20 (top); 100% lines and branches | CI |
| netlist simulation | every run on the synthesized and final netlists | 22 of 22 | 22 of 22 | top 41, ECO 1 |
| antenna | ratio <= 200 | pass | pass (sign-off and `make eco-checks`) | top 41, ECO 1 |

### 175 MHz grade (release 1.3)

Figures of grade tile run 3 and grade top run 6 (sign-off, flat timing and
`make grade-checks` in `make signoff` on a clean clone of `dae2c64`), against
release 1.2.

| target | goal | release 1.2 | 175 MHz grade | run |
|---|---|---|---|---|
| core clock, slow corner | 5.714 ns, setup slack >= 0 at sign-off, both levels and modes | 6.666 ns: +0.556 / +0.627 ns | +0.151 ns tile, +0.053 ns top | grade tile 3, top 6 |
| hold | >= 0 at every corner and mode, both levels | +0.051 / +0.051 ns | +0.054 ns tile, +0.054 ns top | grade tile 3, top 6 |
| flat timing across both levels | >= 0 at slow and fast, both modes | +0.450 / +0.057 ns | setup +0.069 ns, hold +0.061 ns | `make grade-check-flat-timing` |
| spread of the top's `clk` registers | at most 0.30 ns | 0.232 ns | 0.278 ns (1.971 to 2.249 ns) | flat timing |
| hold buffers added by the top's ECO stage | at most 50 | 0 | 1 | grade top 6 |
| full-load standard-cell power | at most 190 mW | 150.81 mW | 177.04 mW | `make grade-checks` (idle check) |
| idle power | at most 15% of full-load cell power, at 5.714 ns | 3.29% | 3.22% (5.705 mW) | `make grade-checks` |
| static IR drop | at most 1.5% for both levels together | 0.419% | 0.771% (top 0.724%, tile 0.047%) | `make grade-check-ir-split` |
| lane latency, throughput | 25 a beat, 26 for lane 0's pixels; 1024 plane-lane cycles | as stated | unchanged, no stage added; 256 x 4 | `make grade-check-latency`, bench |
| tile utilization at the floorplan | at most 70.0% in the same outline | 69.0% | 69.8% (cells +1.44% at synthesis) | grade tile 3 |
| outline, pins | LEF `SIZE` and `PIN` shapes of both levels equal | | equal | `make grade-check-dropin` |
| global route overflow at the top | no worse than 7 gcells | 7 | 11, open (three attempts in *Grade runs 1*) | grade top 6 |
| registers cloned from placed timing | reported, with their slack | none | none (worst placed slack 0.172 ns tile, 1.506 ns top, threshold 0.150 ns) | `clones.txt` |
| release 1.2 | rebuilt unchanged, every sign-off passing as before | | SIGNOFF PASS for the tile, frozen top and ECO'd top; every hand-off view but the GDS byte for byte release 1.2's | release record of 1.3 |

## Known weaknesses

- The trim of the routed top's tree (ECO stage) adds about 160 buffers and
  resized cells to the tree built on placement estimates, about 0.5 mW. The
  tree builder balances on estimates that put the registers about half as far
  apart as the routed wires do.
- The testbench reads ID in the first cycle that the APB reset lets through
  only with the engine idle, and during a core reset at one point of it. The
  ID value stands in the patched RTL and, from the specification, in the
  testbench, so a new release number needs both and a new ECO.
- The grade's margins are small: +0.053 ns of setup at the top's sign-off,
  set by the SRAM reads of the window's eighth and the ring's third SRAM,
  whose clocks come only 0.42 ns ahead of their read registers.
- The grade top's global route leaves 11 gcells overfull by one track, against
  release 1.2's 7, at the mouths of the channels between SRAM rows into the
  east column gap; 8 was the best of the grade's runs (top run 2). The SRAM
  places and the gaps are fixed by the drop-in, holding cells out of the gaps
  lengthened the wires (58 gcells), and global routing alone moves the count
  by several gcells between runs of equal settings. Detailed routing clears
  every one. Three attempts missed (*Grade runs 1*), and the target stands open
  in `signoff/pending`. It is a target of the release, not a sign-off check,
  so the grade's sign-off is SIGNOFF PASS with it open.
- No level of the grade cloned a register, so the stitching of register
  copies into the scan chains ran only on a scratch copy of the grade's tile
  (*Grade runs 1*).
- `make grade-checks` gives the checks the grade's tile views in place of
  release 1.2's, so its inner make warns that it ignores the first recipe
  for the grade's tile SPEF. The checks build nothing, and their results
  stand (release record of 1.3).
- The grade's layout times `scan_en` with the whole period and cuts its
  `pclk` copy from the `clk` flops. Sign-off times the enable only in the
  shift mode, at 40 ns.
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
| `eco/` | the ID register of release 1.2: the RTL and testbench patch, the patch module, the ECO script and its make include |
| `grade/` | the make include of the 175 MHz grade; its constraints are `constraints/*_175.*.sdc`, its settings and hooks `flow/rld_tile_175` and `flow/rld_top_175` |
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
| `make ci` | model tests, testbench with mutants and coverage, both levels through detailed routing, the ECO's patched testbench and layout, equivalence, early sign-off and the flow and floorplan checks, and the 175 MHz grade's bench and both levels through detailed routing |
| `make layout-tile abstract-tile layout-top` | both levels to GDS, with the tile's views for the top |
| `make sim TEST=name` | one testbench run in the simulator, which fails unless the log ends with `BENCH PASS` |
| `make sim-checks layout-checks` | the project's own checks (*Chuncheon-RLD simulation checks* and *Chuncheon-RLD layout checks*) |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and constraints of the tile and the ECO'd top in `build/handoff`, and of the 175 MHz grade in `build/handoff_175` |
| `make signoff` | both levels and the ECO to GDS, the whole sign-off of the tile, the frozen top and the ECO'd top, and the project's own checks on the ECO'd top; then the same for the 175 MHz grade |
| `make release` | the release bars of the tile and the ECO'd top (`signoff run --release`), then the grade's, after `make signoff` |
| `make eco-layout eco-report` | the ECO of release 1.2 on the routed top, with its timing, clock branches and the nets routed again |
| `make eco-sim TEST=name` | one run of the patched testbench on the patched RTL |
| `make eco-checks` | the project's own checks on the ECO'd top |
| `make check-tile-bench` | the tile's own configuration testbench |
| `make layout-tile-175 abstract-tile-175 layout-top-175` | both levels of the 175 MHz grade to GDS |
| `make grade-sim TEST=name` | one run of the patched testbench at 5.714 ns |
| `make grade-signoff`, `make grade-release` | the grade's layouts, whole sign-off and project checks; its release bars |
| `make grade-checks`, `make grade-check-NAME` | the project's own checks on the grade, with the drop-in check of both LEFs |
| `make grade-study`, `make grade-classes` | failing endpoints at 5.714 ns by path class, on release 1.2's layouts and on the grade's |
| `make clock-branches` | the `clk` arrival at the top's registers by branch of the tree, at the slow and fast corners |

Make `build/` a link to a folder outside the checkout before the first build.
Stages rerun when the content of their inputs changes.
