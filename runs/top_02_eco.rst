Top run 2: port buffers and sign-off's capacitance in the ECO stage
===================================================================

Cause
-----

Run 1 met setup in the flow (+0.072 ns at nominal extraction) and missed it in sign-off by
0.426 ns, on the wire from a ring read register in the south band to a tile's ``cmp_pixel``
input. Sign-off extracts afresh and takes the slow corner's capacitance 12% above the kit's
nominal rules, which add up over a millimetre of wire. The same run lost the input buffer of
``out_tready`` to timing repair after the tree, which ``electrical`` reported as a port that meets
logic with no buffer.

Fix
---

The ECO stage now writes the SPEF, makes copies with every capacitance scaled by 1.12 and 0.88
(``scripts/scale_spef.py``) and reads one for each corner before it judges and repairs. The port
buffers are marked ``dont_touch`` before the repair after the tree, and the ECO stage puts a
buffer on any input port that lacks one, not counting the antenna diodes on the port nets. With
the scaled copies the routed top read 0.539 ns short. Repaired to zero, sign-off still read the
same wire 0.138 ns short (three endpoints), so the ECO stage repairs setup with 0.15 ns in hand
(``ECO_SETUP_MARGIN``)::

   routed: setup WNS -0.539 ns, hold WNS 0.057 ns, 8 limit violations, 2 nets with router markers, 4 over the antenna ratio
   pass 0: 2 input ports given a buffer
   pass 0: setup WNS 0.174 ns, hold WNS 0.142 ns, 0 limit violations
   after repair: setup WNS 0.174 ns, hold WNS 0.142 ns, 0 limit violations, 1698 nets routed again, 0 router markers, 0 over the antenna ratio

Keeping the port buffers changed the repair after the tree, and global routing then ended with an
overflow of 534 (Metal2 237, TopMetal1 210) against 179 in run 1. Detailed routing left two
markers, which the ECO stage cleared. The ECO stages after the first reroute all ran in under a
minute.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup WNS, sign-off, func, slow (ns)
     - -0.426
     - -0.017
   * - Hold WNS, sign-off, func, worst corner (ns)
     - +0.111
     - +0.222
   * - Global route overflow
     - 179
     - 534
   * - Router markers after the ECO stage
     - 0
     - 0
   * - Ports without a buffer
     - 1 (``out_tready``)
     - 0
   * - Antenna (sign-off)
     - 1 net (ratio 362.5 at a tile input)
     - 0
   * - DRC (kit's deck with the extra rules), LVS
     - pass, pass
     - pass, pass
   * - Clock latency and skew at the top's registers, routed (ns)
     -
     - 3.160, 0.772
   * - Static drop, sign-off
     -
     - 0.50% at 234 mW
   * - Cells, area without fill
     - 24,533, 499,622 um2
     - 25,072, 505,272 um2

The constraints of the shift mode changed between the runs (``scan_en`` held at 1 and no
exceptions between the clocks), and sign-off's shift-mode hold now fails on paths that the layout
never times, because the flow repairs against the functional constraints alone::

   hold/shift/slow_1p08V_125C: -1.4945 ns, u_regs.coef[112]$_DFFE_PP_/Q to u_control.cfg_coef[112]$_DFFE_PP_/D
   hold/shift/fast_1p32V_m40C: -0.6091 ns, scan_in[19] to u_output.entry[1440]$_DFFE_PP_/SCD
   output_hold/shift/slow_1p08V_125C: -0.64996 ns, u_regs.write_accepted$_SDFF_PP0_/Q to scan_out[16]

The first is a hold check on the functional data pin of a scan flop across the two clocks, which
the shift mode selects away. The other two come from scan port delays given against both clocks
while each chain holds flops of one clock. These are for the shift constraints, not the layout.
