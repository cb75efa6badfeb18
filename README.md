# Chuncheon-RLD

Chuncheon-RLD is the 3D Richardson-Lucy deconvolution engine of a light-sheet
microscope acquisition ASIC, a hard macro in IHP SG13G2 at 150 MHz with a
175 MHz speed grade in the same outline. One sweep takes a brick of 32 x 32
pixels and 1 to 1,024 planes over AXI4-Stream and runs half an iteration over
it. Four hardened lane tiles (`rld_tile`) hold the separable z, y and x
filters and the divide-or-multiply stage. The top (`rld_top`) holds the
tiles, a plane window of eight SRAMs, a companion ring of four, the tap
feeders, the sequencer, the output FIFO, the APB registers and a memory
self-test of the twelve SRAMs.

<img src="doc/images/rld_top.png" width="400" alt="routed rld_top: four tiles in the north row, twelve SRAMs in three columns below, stream pins on the south edge">

*The routed top at 150 MHz (top run 68).*

**Status: release 1.3 (`dae2c64`) is the released macro of both grades.**
Head carries release 1.4's work, not yet released: a memory self-test
(March C-, two backgrounds, at speed) of the twelve SRAMs, started over APB,
the ID register (0x524C_0104) in the RTL, and the refusal of an APB access
whose access phase meets the APB reset. Releases 1.0 to 1.3 complete such an
access with OKAY and act on it (*Chuncheon-RLD integration notes*, section
Release 1.4). Both tops were laid out again from head's RTL in release 1.2's
outline, pins and floorplan, with the tiles of releases 1.2 and 1.3, and now
with an antenna diode beside every input of a tile or an SRAM and every gate
that a tile drives, kept through the repairs (top run 68, grade top run 26;
record *Top runs 63 to 68, grade top runs 24 to 26: antenna diodes*,
`runs/top_63_antenna.rst`). In this repository's build every level's whole
sign-off gave SIGNOFF PASS (`rld_tile`, `rld_top`, `rld_tile_175`,
`rld_top_175`), and every check of the project's own passed on both
grades; the full-load cell power at 150 MHz misses its limit (below).
Open: the tops' global route overflow, the two-lane build's lane latency, the
full-load cell power at 150 MHz, and sign-off's antenna check, for which
`make check-antenna` stands in (below). `make release`, `make handoff` and a
release record of 1.4 have not been run or written for these layouts.

## Targets and results

Figures of top run 68 and grade top run 26, with tile run 12 and grade tile
run 3 rebuilt in this build (record *Top runs 63 to 68, grade top runs 24 to
26: antenna diodes*, `runs/top_63_antenna.rst`), from sign-off and the
project's own checks in this build. The last column gives release 1.2's
(150 MHz) and release 1.3's (175 MHz) figures.

| target | goal | 150 MHz | 175 MHz | releases 1.2 / 1.3 |
|---|---|---|---|---|
| memory self-test | every SRAM, March C-, two backgrounds, at speed; a planted fault caught in every index | 5,120 accesses a SRAM in 5,126 cycles; 12 of 12 planted faults named alone | the same | none |
| self-test cells at synthesis | at most 4,000, by unit | 3,057: controller 122, collars 1,470, SRAM multiplexers 1,381, APB fields 71, shared 13 (top 16,686 cells) | 3,061 | none |
| setup slack at sign-off, slow, both modes | at least +0.30 ns (150 MHz), 0 (175 MHz) | tile +0.556, top +0.396 ns | tile +0.151, top +0.215 ns | +0.556 / +0.627; +0.151 / +0.053 |
| hold slack at sign-off | at least 0, every corner and mode | tile +0.051, top +0.066 ns | tile +0.054, top +0.052 ns | +0.051; +0.054 |
| flat timing across both levels | met, both modes, setup slow and hold fast | setup +0.329, hold +0.022 ns | setup +0.231, hold +0.057 ns | met; met |
| spread of the top's `clk` registers, slow | at most 0.30 ns | 0.263 ns | 0.254 ns | 0.232; 0.278 |
| hold buffers from the top's ECO stage | at most 50 | 1 | 0 | 0; 1 |
| full-load cell power, slow | at most 153.8 mW (150 MHz), 180.6 mW (175 MHz) | 154.04 mW (open) | 179.30 mW | 150.81; 177.04 |
| idle power | at most 15% of full-load cell power | 3.71% | 3.28% | 3.29%; 3.22% |
| power during a self-test | reported, cells and SRAMs | 215.7 mW: top cells 31.9, SRAMs 78.9, tiles 104.9 at their workload power (an upper bound) | 250.1 mW: top cells 35.3, SRAMs 92.2, tiles 122.6 (the same bound) | none |
| static IR drop, both levels together | at most 1.5%, at the workload and during a test | 0.464% (top 0.424%); 0.430% during a test | 0.487% (top 0.441%); 0.448% during a test | 0.419; 0.771 |
| antenna ratios, a diffusion counted only at the metals that join it (`make check-antenna`) | no marker on the merged GDS | none; highest ratio 198.8 of 200 | none; highest ratio 199.7 of 200 | no marker; no marker |
| lane latency, throughput | 26 cycles from a pixel's last tap, every lane; 1024 | 26 for lane 0's pixels, 25 for the others (25 a beat); 256 x 4 = 1024. The two-lane build: 27 for the first pixel of a beat (open) | the same | 25 a beat, 26 for lane 0's pixels |
| outline, pins, tiles | equal to release 1.2; tile views byte for byte, the GDS with its dates masked | equal (`make check-dropin`); the tile's sign-off figures equal to tile run 12's; its views not compared with release 1.3's hand-off record in this build | the same | |
| global route overflow, top | at most 11 gcells, detailed routing with no marker | 15 (open), 0 markers | 19 (open), 0 markers | 7; 11 |
| testbench | bit-exact, mutants, coverage | 12 runs pass on RTL and both netlists; mutants 28 of 30, control 20 of 20; lines and branches 100% | the same | 11 runs |

## Open

- Global route overflow of both tops: 15 and 19 gcells against at most 11
  (`signoff/pending`). Most overfull gcells lie at the north end of the east
  column gap, on the window read data, coefficient and tap feeder wires of
  the feeder band and the output FIFO's. Ten placement changes over two
  records, one of them kept (a target density of 0.60), moved the figure by
  about as much as it moves from run to run, and detailed routing clears
  every one. Record *Top runs 51 to 62, grade top
  runs 13 to 23* gives the maps and attempts.
- The two-lane build takes 27 cycles from the read of the last tap to the
  output port register for the first pixel of every beat, one over the
  limit (`make check-latency-lanes2` fails, `signoff/pending`). The
  four-lane build, the one laid out, meets it.
- Full-load cell power at 150 MHz: 154.04 mW against at most 153.8
  (`signoff/pending`; 153.04 mW in top run 62). The top's clock buffers take
  9.86 mW against 9.26, since the ECO stage's trim added more buffers, and
  the antenna diodes load the nets that they stand on. The 175 MHz grade
  meets its limit (179.30 mW against 180.6).
- Sign-off's antenna check runs the router's `check_antennas` on the routed
  database, which sees the tiles and SRAMs only through their abstracts, and
  the kit's antenna deck takes a net as protected at every metal once any
  diffusion joins it. Neither judges a gate whose driver or diode only a
  higher metal reaches. The item stands open in `signoff/pending` with a
  reason that starts with `tool:`, and `make check-antenna` stands in: the
  kit's deck with a diffusion counted only at the metals that join it, on the
  merged GDS of each grade's top (*Chuncheon-RLD layout checks*, section
  Antenna ratios). It found no marker on top run 68 and grade top run 26.

Further weaknesses:

- The antenna repair with a margin of 30% does not hold the margin: on grade
  top run 25 it added no diode while 231 gates stood above 70% of the limit,
  and gates reach 198.8 and 199.7 of 200 in the strict reading (top run 68,
  grade top run 26). The layouts meet the limit, narrowly.
- A build of `af675b2` elsewhere was measured at 230 on TopMetal1 for
  `rebuffer10716/A`; the same commit rebuilt in this build gave 187.1 on that
  gate and no marker. The layout is repeatable on one machine at a fixed
  thread count, and `make check-antenna` judges only the layout it is given.
- At the end of top run 68's ECO stage the router's own antenna check, with
  the tile's gate areas on their pins' layer, still lists one tile input
  (227.06 on Metal3), which sign-off's check and `make check-antenna` pass.
- Two mutants of the top survive the testbench: the root clock gate held
  open, which only the idle check sees, and one window SRAM's enable held at
  1, which changes only that SRAM's power (*Chuncheon-RLD simulation checks*,
  section *Mutant survivors*).
- The planted-fault bench runs on the RTL only, and the power during a test
  counts the tiles at their workload power.
- The top's scan chains of `clk` hold 983 to 987 flops, near the limit of 1,000.
- The lane latency check runs at full rate only: its bricks with gaps flush
  every beat, so no gap falls between a pixel's last tap and its beat.
- The APB reset test keeps `test_mode` low, so the reset's release in test
  mode, two edges earlier, is not simulated.

## Releases

| release | commit | change | record |
|---|---|---|---|
| 1.4 | not yet released | memory self-test of the twelve SRAMs, both grades; an access that meets the APB reset refused | run records *Top runs 42 to 50, grade top runs 7 to 12* and *Top runs 51 to 62, grade top runs 13 to 23* |
| 1.3 | `dae2c64` | the 175 MHz speed grade | `runs/release_1_3.rst` |
| 1.2 | `616cdc4` | the ID register, as an ECO of release 1.1's routed top | `runs/release_1_2.rst` |
| 1.1 | `681ed24` | the top's clock tree, hold repair and power | `runs/release_1_1.rst` |
| 1.0 | `1ef7b95` | the first signed-off macro | `runs/release_1_0.rst` |

Each release builds from its own commit. Release 1.2's ID register was an
ECO of release 1.1's routed top: its scripts and patch stay in `eco/`, outside
the build and CI, and run at `616cdc4` (and at `dae2c64` for release 1.3).
From release 1.4 the sources in `rtl/` are the only ones.

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, OpenROAD, KLayout, Python 3 with pytest, the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst` (with their versions and the tool of each step), and the
installed `signoff` command, which is the project's sign-off. Only SIGNOFF
PASS from it counts as signed off. Make `build/` a link to a folder outside
the checkout before the first build; a stage reruns when the content of its
inputs changes.

| command | result |
|---|---|
| `.ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | model tests, the testbench with mutants and coverage, the planted-fault bench, every level through detailed routing, equivalence, early sign-off, and the flow, floorplan and drop-in checks |
| `make sim TEST=name`, `make grade-sim TEST=name` | one testbench run at 150 or 175 MHz, failing unless the log ends with `BENCH PASS` |
| `make signoff` | every level from the checkout to GDS, the whole sign-off of each, the project's own checks on both grades, and the power and IR drop during a self-test |
| `make release` | the release bars of every level, after `make signoff` |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and constraints of both levels, in `build/handoff` (150 MHz) and `build/handoff_175` |
| `make checks-150`, `make grade-checks` | the project's own checks on one grade (*Chuncheon-RLD simulation checks*, *Chuncheon-RLD layout checks*) |
| `make sim-mbist-faults` | the self-test against a fault planted in each SRAM |
| `make selftest-power` | power and IR drop of both tops during a self-test |

The documents are in `doc/`: the specification, the interface, the
floorplan, the design review, the checks, the budgets and the integration
notes. `runs/` holds the run table, the run records and excerpts of the
sign-off reports.
