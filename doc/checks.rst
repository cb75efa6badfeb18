Chuncheon-RLD simulation checks
===============================

Six targets of the project's own measure by simulation and netlist reading
what sign-off does not: the lane latency, unknown control outputs after
reset, the scan chains, the idle power ratio, the memory self-test against
planted SRAM faults and the self-test's cell count. Each is a make target in ``checks/sim.mk``, with its
harness and scripts in ``checks/``. Each prints the commands it ran and the
files it read, repeats its figures as ``FIGURE name value`` lines, and ends
with a PASS or FAIL line and a matching exit code. A missing input, a
simulation that ends without its own pass line, a crash or a time-out is a
failure. Work files and logs go to ``build/checks/``. The simulator and the
options of each run are set in ``tools/``.

.. list-table::
   :header-rows: 1

   * - target
     - measures
     - limit
     - design
   * - ``check-latency``
     - cycles from the window read of each pixel's last tap to the output
       port register, in every lane and both sweeps, at four lanes
     - 26 (specification, section Lane latency)
     - RTL
   * - ``check-xprop``
     - unknown control outputs after both resets at their minimum lengths
     - none
     - RTL, synthesized netlists
   * - ``check-scan``
     - every chain of both levels returns a random pattern after its length
     - no wrong or unknown bit
     - final netlists
   * - ``check-idle``
     - idle power over full-load standard-cell power at the slow corner
     - 15% (specification, section Idle power)
     - final netlists
   * - ``sim-mbist-faults``
     - FAIL after a self-test with a fault planted in one SRAM, for each of
       the twelve SRAMs
     - exactly the faulty SRAM's bit
     - RTL
   * - ``check-mbist-cells``
     - cells of the self-test in the synthesized top, by unit
     - 4,000 (release 1.4)
     - synthesized netlist

``make sim-checks`` runs all six, and ``make checks-150`` runs them with the
layout checks and the drop-in check on the 150 MHz levels. ``make
grade-checks`` runs the same on the 175 MHz grade: the grade's synthesis and
final layouts, and the bench and power timing at 5.714 ns
(``IDLE_PERIOD``). ``make grade-check-NAME`` runs one of them so.

Two more targets cover the lane counts other than 4, and both run in CI.
``sim-lanes2`` runs every testbench run with ``LANES`` = 2 and fails unless
each ends with its pass line. ``check-lanes-refused`` elaborates the
testbench with ``LANES`` = 3 and fails unless elaboration stops with the
refusal of both ``rld_tile`` and ``rld_top``.

Lane latency
------------

The harness ``latency_tb`` runs the RTL of ``rld_top`` with ``out_tready``
held high and probes the design by hierarchical reference. It numbers the
slots of a brick by the clock edges at which seven window SRAMs sample a read
(``A_MEN`` and ``A_REN`` at the macro pins), and checks that every slot reads
the address of its window word. A beat is loaded into the output port register
at the edge after which ``out_tvalid`` is high while the register was free.
The latency of beat n is the time from the read of the slot that carries
window word n + 1049 to that load, in clock cycles, and the FIFO must be empty
at the load. Pixel k of the beat adds one cycle for each slot by which the
read of its last tap precedes that slot, as the specification's Lane latency
section counts them. Each lane's pixels of every beat are compared with the bench's
reference model, so a lane that runs a cycle late fails on its data.

Four bricks are run: depth 3 without gaps and depth 2 with 20% gaps on both
inputs, in each sweep. Every beat of a sweep must give the same per-beat
figure in every lane, each pixel position the same figure in every beat, and
no pixel may exceed the limit. The depth-2 bricks flush every beat, so no gap
falls between a pixel's last tap and the slot that completes its beat, and
the figures hold at full rate only.

``check-latency-lanes2`` runs the same harness with ``LANES`` = 2. It fails,
because the first pixel of every beat takes 27 cycles from its last tap
(specification, section Lane count), and it is kept out of ``sim-checks`` and
CI as a listed miss.

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``latency_lane<i>_forward``, ``latency_lane<i>_back``
     - per-beat latency of lane i, worst over the sweep's bricks
   * - ``latency_lane<i>_pixel_forward``, ``latency_lane<i>_pixel_back``
     - lane i from the read of its pixels' last taps, worst over the sweep's
       bricks and the lane's pixels

Unknown control outputs
-----------------------

The harness ``xprop_tb`` drives every input of ``rld_top`` to a known value,
holds ``rst_n`` low for 80 ns and ``presetn`` low for 200 ns from the start,
and runs in four states from an unknown start. From the release of
``presetn`` on, ``win_tready``, ``cmp_tready`` and ``out_tvalid`` are sampled
at every ``clk`` edge, ``out_tlast`` whenever ``out_tvalid`` is high, and
``pready``, ``pslverr`` and ``irq`` at every ``pclk`` edge. ``prdata`` must be
known at the end of every read. The control pins of every SRAM (``A_MEN``,
``A_WEN``, ``A_REN``), which the self-test's collars drive through the SRAM
wrapper, are sampled at every ``clk`` edge by a probe bound into the SRAM
model (``checks/xprop_sram_probe.sv``), so the check reads them at the same
place in the RTL and in the netlists. The run reads the registers, runs a
brick of one plane with the interrupt enabled, runs one self-test, and reads
them again. It runs on the RTL
(``check-xprop-rtl``) and on the synthesized netlists of the top and the tile
(``check-xprop-synth``), with the kit's cell models, their specify blocks off
and the SRAM's functional model.

Scan chains
-----------

``checks/scan_chains.py`` traces each chain of a final netlist from
``scan_in[i]`` through buffers and inverters to the scan input (``SCD``) of
the next flop and on to ``scan_out[i]``, and fails on a fork, a loop or a
chain that ends elsewhere. At the top a tile instance counts with the length
of its own chain, so top chains 0 to 15 run through the four tiles' netlists.
The harness then holds ``test_mode`` and ``scan_en`` high and shifts both
clocks together at 25 MHz. A random pattern of the longest chain's length plus
100 bits is shifted into every chain, and each chain must return it after
exactly its traced length, inverted if the trace found an odd number of
inversions. Every bit from then on is checked.

A copy of a register that layout made from placed timing (``NAME_clone``)
must sit in a chain. The check lists every copy with the chain that holds it,
and fails on a copy in no chain. A copy that kept its original's scan input,
as the cloning step leaves it, forks the chain, and the trace stops there (run
record *Grade runs 1*).

``check-scan-tile`` reads the tile's ``6_final.v``. ``check-scan-top`` reads
the top's ``6_final.v`` with the tile's, and fails with a line that names the
missing file until the top has been routed. ``check-scan`` runs both.

Idle power
----------

``check-idle`` takes the busy and idle windows from the testbench's
``+test=workload`` run on the RTL (``FIGURE busy_start_ns``,
``busy_end_ns``, ``idle_start_ns`` and ``idle_end_ns``). The same run is then
repeated twice on the netlists in the simulator, with the kit's cell models
and the SRAM's functional model, once for the activity of the busy window and
once for the idle window to the end of the run. The second run must pass and
print the same figures as the RTL. ``checks/saif_pins.py`` turns the
simulator's activity of nets into activity of every cell pin, and OpenSTA
(``checks/idle_power.tcl``) reads the netlists with the tile's extracted
parasitics, the slow Liberty of the cells and of the SRAM, and reports power
for each window.

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``idle_power_mw``
     - idle window, standard cells and SRAMs
   * - ``busy_cell_power_mw``
     - busy window, standard cells only
   * - ``idle_ratio_pct``
     - ``idle_power_mw`` over ``busy_cell_power_mw``

The same session writes each instance's power in the busy window, and
``checks/power_breakdown.py`` sums it by level (the tiles together, the top's
own cells) and by kind of cell into ``power_breakdown.txt``: the buffers and
inverters whose outputs lie in the clock network, the clock gates, the
registers with their clock pins, hold delay cells, other buffers and
inverters, the rest of the logic and the SRAMs. A row that it cannot read, or a
cell of no known kind, fails the check; ``checks/test_power_breakdown.py``
shows that on bad tables.

The target reads the top's final netlist and fails while it is missing. Both
levels' parasitics take the kit's layer and via resistances. The top's are
the ECO stage's last extraction, and the tile's are extracted beside its
timing views.
``make check-idle IDLE_TOP=synth`` runs on the synthesized top with the routed
tiles instead and marks its figures as an estimate, because the top then has
neither a clock tree nor parasitics.

Memory self-test against planted faults
---------------------------------------

The sign-off testbench runs the self-test only on the kit's fault-free SRAM
model, and it cannot reach inside the design to spoil an SRAM. The harness
``tb/faults/rld_mbist_fault_tb.sv`` therefore runs the RTL with a model of the
project's own in place of the kit's (``tb/faults/rld_sram_fault_model.sv``,
with the macro's name and ports). Each instance of the model finds its SRAM
index from its own path (``g_plane[k]`` is SRAM k, ``g_ring[k]`` SRAM 8 + k)
and plants a fault only when the plusarg ``+fault_sram`` names it. The
harness applies both resets at their minimum lengths, runs one self-test
over APB, and requires MBIST_STATUS to read DONE with exactly the planted
SRAM's FAIL bit.

.. list-table::
   :header-rows: 1

   * - SRAM
     - fault
   * - 0, 7
     - stuck-at-0 (word 0 bit 0, word 128 bit 33)
   * - 1, 8
     - stuck-at-1 (word 255 bit 63, word 1 bit 62)
   * - 2, 3, 9
     - transition: a bit that cannot rise (word 17 bit 5) or cannot fall
       (word 200 bit 40, word 99 bit 0)
   * - 4, 10
     - two addresses reach one word (3 and 130, 250 and 5)
   * - 5, 6, 11
     - coupling: a rising write of a bit in word w sets (word 77 bit 31) or
       inverts (word 254 bit 12, word 0 bit 63) that bit in word w + 1

``make sim-mbist-faults`` runs the twelve on the RTL, in CI and in ``make
signoff``. The bench runs on the RTL only. The self-test's logic is the same
in the netlists, which the sign-off bench simulates with the fault-free
model and equivalence proves against the RTL, and a netlist run of twelve
34 us tests would take longer than the rest of the checks. The model plants
coupling only from a word to the next higher one.

Self-test cell count
--------------------

``check-mbist-cells`` (``scripts/mbist_cells.py``) reads the synthesized top
and counts the self-test's cells by unit. A register belongs to a unit by its
name: the controller (``u_mbist``), the collar of each SRAM, or the APB
fields of the self-test. A gate belongs to the self-test when every
register, clock gate or SRAM input that it reaches belongs to it, where an
SRAM's address, data and control pins count only for gates that a
self-test register also reaches back to, so that the brick's own drivers of
those pins stay out. The limit is 4,000 cells. The top's whole growth at
synthesis (``synth_count.txt``, 13,193 to 16,687 cells at 150 MHz) is larger,
since it also holds gates that the brick shares with the self-test.

Faults
------

Each check is seen to fail once on a deliberate fault in ``tests/faults/``.
A patch is applied with ``patch -p1``. A script damages a built file in place,
and takes the file as its argument.

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - failure
   * - ``check-latency``
     - ``latency_extra_stage.patch``: one more register stage ahead of the
       output FIFO
     - 27 cycles from the last tap for lane 0's pixels, over the limit
   * - ``check-xprop``
     - ``xprop_unreset_flag.patch``: the ABORTED flag loses its APB reset
     - ``irq`` and STATUS reads unknown on the RTL
   * - ``check-scan-tile``
     - ``scan_enable_cut.sh``: one scan flop of the tile with its scan
       enable tied low
     - chain 1 returns wrong bits
   * - ``check-xprop-synth``
     - ``xprop_unreset_netlist.py``: the ABORTED register loses its reset in
       the synthesized top
     - ``irq`` and STATUS read unknown on the netlists
   * - ``check-scan-top``
     - ``scan_enable_cut.sh`` on the top's final netlist: its first scan flop
       with the scan enable tied low
     - one chain of 22 returns wrong bits
   * - ``check-idle``
     - ``idle_root_gate_open.sh``: the root clock gate held open in the top
       netlists
     - idle ratio over the limit
   * - ``check-lanes-refused``
     - ``lanes3_accepted.patch``: both levels let three lanes through their
       elaboration check
     - elaboration accepts three lanes
   * - ``check-xprop-rtl``
     - ``xprop_unreset_mbist.patch``: the self-test controller's step_active
       loses its core reset
     - every SRAM's control pins read unknown on the RTL
   * - ``sim-mbist-faults``
     - ``mbist_expects_wrong_sram.patch``: the run with a fault in SRAM 5
       expects SRAM 6
     - that run fails with FAIL 0x020 against 0x040
   * - ``check-mbist-cells``
     - ``mbist_cells_grown.py``: each collar register of the synthesized top
       appears five times
     - 4,128 cells, over the limit

Mutant survivors
----------------

Sign-off's mutant check runs the testbenches on mutants of each level's
RTL. The top's mutants run under the top-level testbench. The tile's run
under the top-level testbench, where the tile stands, and under the tile's
own configuration testbench (``tb/rld_tile_cfg_tb.sv``, an extra bench of
the tile's sign-off), which drives the tile's ports as its contract allows
(interface, Lane tile integration). In release 1.4 the top's testbench
catches 28 of 30 mutants and 20 of 20 control mutants (the bench's CI run on
the RTL of release 1.4). The tile's benches together catch 30 of 30 and 20 of
20. The top-level testbench alone catches 18 of the tile's 20 control
mutants, which is what counts at a release, since an extra bench does not. The survivors below change no result that the top's ports can
show, for the reasons given. None was removed by a change to the design.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - mutant
     - why the ports cannot show it
     - what catches it
   * - top: ``u_control.clock_enable`` stuck at 1 at the ``GATE`` pin of
       the root clock gate
     - The root clock gate stays open between bricks. Every gated register
       still loads only on its own enable, so each result, flag and
       handshake is unchanged, and only the clock toggles through the idle
       interval.
     - ``check-idle``, whose fault ``idle_root_gate_open.sh`` plants this
       change in the top's netlists and takes the idle ratio over 15%
   * - top: the enable of one window SRAM's wrapper (``enable`` in
       ``rld_sram``, plane 4) stuck at 1, ahead of the self-test's
       multiplexer (release 1.4)
     - The macro is then enabled in every cycle. Where no brick writes it, it
       reads the word at its address register, which changes only with an
       issued slot, so its read register holds the word that the slot read,
       and the tap feeder takes only the read of an issued slot. In a
       self-test the collar enables the macro in every cycle anyway, and in
       test mode the macros are outside the functional check. Only the SRAM's
       power changes.
     - none at the ports; equivalent in function, an SRAM's power alone
   * - top: the second stage of the start request synchronizer
       (``u_control.u_start_sync``) without its reset (drawn in releases 1.0
       to 1.3, not among release 1.4's 30)
     - Its input, the first stage, is held at the reset value 1 while
       ``rst_n`` is low, and ``clk`` runs during the reset (specification,
       Minimum reset lengths). The second stage has therefore taken 1 after
       the first clock edge of any reset that meets the minimum of 12 cycles.
     - none; equivalent for every reset of the specified length
   * - tile: ``cfg_load`` stuck at 1, or inverted, as the load condition of
       the tile's copy of the coefficients (two mutants) and of the sweep
       mode (two mutants)
     - The copy then follows ``cfg_coef`` and ``cfg_mode`` in every cycle,
       or in every cycle but the load pulse. The top's shadow registers
       drive these ports and change only in the cycle before the pulse,
       when a start is accepted. The first slot whose result leaves the
       engine is slot 1049 of the brick, and slots issue at most one a
       cycle, so the copy holds the new values long before any result
       depends on them.
     - the tile's configuration testbench, whose ``change``, ``gaps`` and
       ``reset`` runs change ``cfg_coef`` and ``cfg_mode`` away from
       ``cfg_load`` and fail on each of the four; none at the ports of the
       top, where the copy exists for timing, so that the top's registers
       drive four loads

Results
-------

Head's figures, from ``make checks-150`` and ``make grade-checks`` on top
run 68 and grade top run 26, are in the run record *Top runs 63 to 68, grade
top runs 24 to 26: antenna diodes* (those of top run 62 and grade top run 23
in *Top runs 51 to 62, grade top runs 13 to 23*, of top run 49 and grade top run 12 in *Top runs 42
to 50, grade top runs 7 to 12*). The figures below are release 1.2's, run by ``make
eco-checks`` at its commit on the patched RTL and testbench of release 1.2
and on the final netlists of the ECO'd top (ECO run 1 on top run 41) and of
tile run 12, in ``make signoff`` on a clean clone (run record *Release 1.2*).
Release 1.1's figures, on top run 41, were the same but for the idle power
(4.959 mW idle, 150.808 mW busy in cells).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``check-latency``
     - pass
     - 25 cycles a beat in every lane and both sweeps, 26 from the last tap
       for lane 0's pixels
   * - ``check-xprop``
     - pass
     - RTL and synthesized netlists, 2,130 samples each
   * - ``check-scan-tile``
     - pass
     - chains of 668, 668, 668 and 669 flops, all 2,673 flops of the tile
   * - ``check-scan-top``
     - pass
     - 22 chains through the final netlists of the ECO'd top and tile run 12: the
       16 tile chains of 668 and 669 flops and the top's chains 16 to 21 of
       216 to 925 flops
   * - ``check-idle``
     - pass
     - final netlists and parasitics of the ECO'd top and tile run 12: 4.960 mW
       idle (0.016 mW in SRAMs), 150.809 mW busy in cells (213.494 mW with
       the SRAMs), 3.29%, with the breakdown by level and kind of cell

Testbench verdict
-----------------

``make sim`` and ``make grade-sim`` run one testbench run
and keep its log in the build folder. ``scripts/bench_verdict.py`` then fails
the target unless the log's last line is ``BENCH PASS`` and no line starts
with ``BENCH FAIL``, which is how sign-off reads a run. Each target is seen to
fail on the fault ``tests/faults/bench_result_bit.patch``, which inverts the
lowest bit of every result beat at the output port register (faults
``bench_result_bit`` and ``grade_bench_result_bit``).

