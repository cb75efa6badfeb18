Top run 14: the flow check without listed items
===============================================

Run 13 signed off, but the project's flow check still listed two items of
the top in ``signoff/pending``. ``check_setup`` named ``pwdata[12]`` to
``pwdata[31]`` as unconstrained endpoints and ``presetn`` as an input without
delay::

   Warning: There are 20 unconstrained endpoints.
     pwdata[12]
     ...
   Warning: There is 1 input port missing set_input_delay.
     presetn

The 20 write data bits connect to nothing in the synthesized or the final
netlist, since no register of the APB map is wider than 12 bits. No path
passes them, and ``check_setup`` lists them only because their ports have no
fanout. The check now counts input ports that drive no pin apart, and holds
them to the level's declared unread inputs (``pwdata[31:12]`` at the top),
so that a port left without loads by mistake, or a declared one that becomes
read, still fails. A new fault, the output delay of ``out_tvalid`` taken out
of the final constraints, shows that a real unconstrained endpoint fails it.

``presetn`` was bounded only by ``set_max_delay -ignore_clock_latency
6.666``. It now also has an input delay of 0 ns from the mean ``pclk``
arrival, like the APB inputs, and the bound still sets the requirement. On the
layout of run 13 the worst path from it, to the recovery check of the APB
reset synchronizer, went from +6.031 ns to +4.849 ns of slack, since its
arrival now counts from the mean ``pclk`` arrival of 1.189 ns. Sign-off's
constraint check still notes ``presetn`` as timed by ``set_max_delay``
alone, which is how the bound acts.

The constraints feed synthesis, so the top was rebuilt from synthesis. The
netlist and layout came out as in run 13, with the same sign-off figures
(``runs/signoff.csv`` was recorded again and did not change).

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - flow check, top
     - pass with two listed items
     - pass, nothing listed
   * - setup slack, slow (sign-off)
     - +0.411 ns
     - +0.411 ns
   * - hold slack (sign-off)
     - +0.139 ns
     - +0.139 ns
   * - cell area
     - 539,633 um2
     - 539,633 um2

The first whole sign-off of run 14 failed one item of its fault check::

   error flow_unconstrained_output: the command prints 'unconstrained endpoints' without the fault too
   SIGNOFF FAIL rld_top (not signed off): 30 passed; failed: faults

The fault's expected text matched the clean check's own count line. It now
names the failure line, ``check_setup: 1 unconstrained endpoints``, and the
fault check passed 8 of 8 alone. The second whole run passed
(``runs/excerpts/rld_top_run14_signoff.txt``)::

   PASS  faults       8 of 8 items passed, 298 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rld_top: 32 passed; not applicable: frozen, rebuilt

The project's own checks passed on it: flat timing, TopMetal2 spacing, flow,
floorplan, scan flush, latency, four-state and idle power, and the IR drop
split read 0.5856% for both levels together. CI, from a
clean clone with an empty ``HOME`` and a bare ``PATH``, passed in 8 min 40 s.

Placed timing
-------------

The placed databases of tile run 3 and top run 14 were reported again with
``make tile-report top-report`` (slow corner, wires estimated from placement,
ideal clocks, the layout's constraints). Worst setup endpoints::

   tile  clk   scan_en (input)                -> group[5][1]$_DFF_P_                  +0.379
   tile  clk   scan_en (input)                -> z_taps[51]$_DFF_P_                   +0.472
   top   clk   u_core_reset.second$_DFF_PN0_  -> g_lane[3].u_tile                     +0.544
   top   clk   u_output.read_slot[0]$_DFFE_PP1P_ -> u_output.out_tdata[52]$_DFFE_PP_ +0.575
   top   clk   u_output.read_slot[5]$_DFFE_PP0P_ -> u_output.out_tdata[9]$_DFFE_PP_  +0.604

In the tile the 20 worst endpoints of ``clk`` all start at ``scan_en``, which
the layout times with 4.0 ns of input delay so that it gets a buffer tree,
and the 20th has +0.539 ns. No functional path of the placed tile is worse
than +0.379 ns, and none ending elsewhere is worse than +0.539 ns. The top's worst paths are the core reset's release into the
tile views and the output FIFO's read select into the output port register.
The placed hold figure of the top (-0.515 ns at the slow corner) is from
ideal clocks, before the SRAM clocks are advanced and hold is repaired.

make signoff from a clean checkout
----------------------------------

``make signoff`` was then run on a fresh clone of commit ``0734836`` with an
empty build folder. It rebuilt both levels from the RTL to GDS, ran the whole
sign-off of the tile and then of the top, and ran every check of the
project's own, in 45 min 51 s on four threads a stage
(``runs/excerpts/rld_tile_signoff.txt``, ``runs/excerpts/rld_top_signoff.txt``)::

   SIGNOFF PASS rld_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, goals
   SIGNOFF PASS rld_top: 32 passed; not applicable: frozen, rebuilt
   PASS flow: rld_tile rld_top
   PASS flat timing: setup and hold met in every mode and corner
   PASS IR drop split: top 0.5453% and tile 0.0403% of the supply, 0.5856% together

The latency, four-state, scan flush, idle power, floorplan and TopMetal2
checks passed too. Both levels came out with the figures of tile run 3 and
top run 14 (tile setup +0.423 ns and hold +0.058 ns, top setup +0.411 ns and
hold +0.139 ns), and both record checks passed against ``runs/signoff.csv``.
The top's fault check held twelve faults and the tile's two, all caught.
A third fault of the tile, a tile pin moved to the north edge for its
floorplan check, was added afterwards and judged by a run of the tile's fault
check alone on the same build (3 of 3 caught).
