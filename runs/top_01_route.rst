Top run 1: scan, clock tree and first route
===========================================

The placed top was taken through scan insertion, the clock tree, global and detailed routing,
fill, the ECO stage and the GDS merge with the tile and the SRAMs. With four threads the stages
after placement took under three minutes (tree 20 s, global route 9 s, detailed route 45 s, ECO
20 s, final report and merge 16 s), and the whole flow from the netlist about four.

Congestion
----------

With scan flops in place, the global route of the placed top overflowed by 5,462, mostly on
Metal2 (2,027) and TopMetal1 (1,834). A map of the congestion report by band and column put the
vertical overflow over SRAM rows 3 and 4, where TopMetal1 is the only vertical layer, and in the
west strip and the first column gap, and the horizontal overflow in the feeder band. Three causes
were found and mended one after the other, each judged by a global route of the placed top:

1. Each TopMetal1 strap reached the Metal1 rails through a via stack as wide as the strap, so
   every strap blocked a 4 um column of Metal2 to Metal5 in every row. The stacks are now two
   cuts wide.
2. The core's TopMetal1 straps (4 um at 45 um spacing) took a fifth of the TopMetal1 tracks over
   the SRAMs. A macro grid over the SRAMs now carries TopMetal1 straps at a quarter of that
   density. The first attempt used 2 um straps, which left the SRAMs cut off from the grid
   (PDN-0110, no via fits a 2 x 2 um crossing), so the straps stay 4 um wide.
3. The feeder band of 140 um could not carry the horizontal wires between the SRAM band and the
   tiles. It is now 170 um, which makes the die 2649.4 x 1892.4 um and widens the column gaps.

.. list-table:: Global route overflow
   :header-rows: 1

   * - step
     - Metal2
     - TopMetal1
     - total
   * - placed, scan flops in place
     - 2,027
     - 1,834
     - 5,462
   * - via stacks two cuts wide
     - 664
     - 878
     - 3,100
   * - SRAM grid and feeder band of 170 um
     - 62
     - 158
     - 587
   * - global route stage, first run
     - 46
     - 189
     - 508
   * - routing reserves of 15% and 5% above Metal2
     - 91
     - 229
     - 505
   * - SRAM straps at 360 um, 100 rounds
     - 27
     - 127
     - 204
   * - clock tree with root-only rule
     - 20
     - 107
     - 179

The rows from "global route stage" on are the flow's own global route, after the clock tree and
its repair. The netlist changed once between the second and third rows, when synthesis began to
infer register-level clock gates. The last change took the non-default rule off all but the root
nets of the clock tree: the tiles cover more than a quarter of the core, so the tree builder had
given every level double width and spacing, and the trunks cross the SRAM band on TopMetal1.

Detailed routing started from an overflow of 179 and did not wait for zero, since the remaining
overflow lay in single gcells spread over the middle column. It converged in 45 s to three
TopMetal1 spacing markers on two nets and one antenna violation at an SRAM input::

   [INFO DRT-0199]   Number of violations = 3.
   [INFO ANT-0002] Found 1 net violations.

Clock tree
----------

The tree has 4,627 sinks on ``clk`` and 216 on ``pclk``. The SRAM clock pins were taken off the
tree before it was built and hung back about 0.8 ns ahead of their read registers. The first
estimate of each hang point missed by up to 0.45 ns, so three rounds of correction now move the
buffers that miss by more than 0.1 ns (8, 6 and 6 moves). No configuration register needed a
copy (``build/rld_top/reports/clones.txt``)::

   placed setup WNS 0.420 ns, threshold 0.150 ns
   u_control.cfg_coef\[78\]$_DFFE_PP_      4     1.414            -

.. list-table:: Clock arrival at the slow corner (ns)
   :header-rows: 1

   * - sinks
     - arrival
   * - top's registers
     - mean 2.82
   * - SRAM clock pins
     - 1.90 to 2.63, 0.58 to 1.04 ahead of the read registers
   * - tile registers (pin 1.85 to 1.90 and view 1.13 to 1.15)
     - 2.98 to 3.05
   * - ``pclk`` registers
     - mean 1.14, skew 0.12

ECO stage
---------

Extracted timing of the routed top at nominal capacitance was 0.236 ns short of setup. The ECO
stage repaired it, routed the 1,760 touched nets again, mended the markers and antennas, and took
a second pass where the new diodes had cost timing::

   routed: setup WNS -0.236 ns, hold WNS 0.037 ns, 0 limit violations, 2 nets with router markers, 1 over the antenna ratio
   pass 0: setup WNS -0.044 ns, hold WNS 0.138 ns, 3 limit violations
   pass 1: setup WNS 0.072 ns, hold WNS 0.143 ns, 0 limit violations

The final netlist was proved equal to the RTL with ``make equiv-top``, with the tiles and SRAMs
compared at their pins. The merged GDS holds the routed tile (600 x 910.98 um, the same 181,291
shapes as the tile's own ``6_final.gds``) and the SRAMs.

Sign-off
--------

``signoff run signoff/rld_top.toml --only logic,timing,layout,decks --out build/signoff/top-back``
passed size, placement, grid, equiv, macros, parasitics, rtl, corners, clocks, exceptions, power,
routing, ir, lvs and drc (23 minutes, with the extra rules), and failed these::

   FAIL  structure    fail constant_output: pready; fail unread_input: pwdata[12] ... (20)
   FAIL  antenna      net15348 on Metal3 at g_lane[0].u_tile/y_lanes[48] (ratio 362.54, at most 200.00)
   FAIL  crossings    168 crossings (func) and 623 (shift) with no [[crossing]] entry
   FAIL  electrical   slew at _09402_/A 2.508 ns (at most 2.507); out_tready meets logic with no buffer
   FAIL  slack        setup/func/slow -0.426 ns, u_ring.read_data[46] to g_lane[2].u_tile/cmp_pixel[14]
                      setup/shift -9.21 ns, scan_en to u_companion_slave.count[1]/SCE
                      output_setup/shift -7.24 ns, g_lane[3].u_tile/scan_out[2] to scan_out[14]
   FAIL  constrained  rst_n is timed for setup with its hold cut
   FAIL  sdc          no [[timing.port]] for rst_n, scan_in and scan_out in func, and none for shift

The structure and crossings failures needed configuration entries, which now stand in
``signoff/rld_top.toml``. The functional setup miss is the nominal extraction of the flow against
sign-off's 12% higher capacitance at the slow corner, on a wire from the ring's read register in
the south band to a tile. The ECO stage now judges scaled copies of its SPEF. The lost port
buffer of ``out_tready`` was removed by timing repair after the tree. The port buffers are now
kept through repair, and the ECO stage puts back any that is missing. The shift-mode misses come
from the constraints: ``scan_en`` and the chain outputs carry input and output delays against
``pclk`` as well as ``clk``, so the bound of one core period on crossings between the two clocks
applies to them. ``constrained`` and ``sdc`` rest on the constraints and the locked port entries.
