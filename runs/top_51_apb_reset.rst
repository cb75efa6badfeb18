Top runs 51 to 62, grade top runs 13 to 23: the APB reset repair
================================================================

An APB access whose access phase met the APB reset completed with OKAY and
acted, because its accept decision was registered at the setup edge in flops
without reset. A START then raised the start request in the edge at which
the configuration reset, and the core ran a brick on DEPTH 1 and zero
coefficients. The decision flops of ``rld_apb_regs`` now take the APB reset
asynchronously, with ``pslverr`` held high. The change is in the top's RTL
alone, so both tops were laid out again from it in release 1.2's outline and
floorplan, with tile run 12 and grade tile run 3 unchanged. Figures are the
project's own (``make clock-branches``, ``make check-idle``) unless marked as
sign-off's.

First layouts
-------------

Top run 51 and grade top run 13 ran with the scripts of top run 49 and grade
top run 12. Their global routes left 55 and 252 overfull gcells, the 150 MHz
top's ``clk`` registers spread 0.503 ns and its full-load cell power was
155.082 mW, all against the same causes as in record *Top runs 42 to 50,
grade top runs 7 to 12*.

::

    slow: 4932 registers, mean 2.289 ns, 1.974 to 2.478 ns, spread 0.503 ns
      latest registers:
        2.455 u_output.entry[161]$_DFFE_PP_/CLK behind clockgate$_371 at (2146, 854)
        2.478 u_output.entry[160]$_DFFE_PP_/CLK behind clockgate$_371 at (1915, 30)
      register-level gates: 432, 52 with registers more than 400 um apart (x + y)

One gate clocked registers of one FIFO entry in the feeder band and in the
south band, 1,100 um apart. The overflow lay in the east column gap (x 1,717
to 1,825 um), vertical, and its global routes there held 13,273 vertical
guides, 5,800 of them on the output FIFO's nets (entries, write data, read
and write slots).
Of the FIFO's 2,080 entry registers, top run 51 placed 1,453 in the south
band, 333 in the SRAM band's channel and gaps and 294 in the feeder band. The
south band's rows were filled to 48.9% (205,000 um2 of cells on 418,000 um2).

Global route
------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - FIFO entries in the feeder band
     - global route overflow (gcells)
   * - top 51, grade top 13
     - scripts of release 1.4's first layouts
     - 294, 424
     - 55, 252
   * - top 52, grade top 14
     - the FIFO's 65 write registers fixed in two rows in the middle of the
       south band, below the result ports
     - 177 (150 MHz)
     - 83, 256
   * - top 53, grade top 15
     - target density 0.60 in place of 0.55
     - 152, 104
     - 25, 13
   * - top 54, grade top 16
     - 0.60 and the write registers of top 52
     - 118 (150 MHz)
     - 26, 260
   * - top 55, grade top 17
     - 0.60, and soft blockages over both column gaps
     - not counted
     - 792, 34: the FIFO moved to the side strips
   * - top 56, grade top 18
     - target density 0.65
     - not counted
     - 32, 23
   * - top 57, grade top 19
     - 0.60, and far-spread clock gates split (below)
     - 152, 104
     - 52, 12
   * - top 59, grade top 20
     - as top 57, with soft blockages over the north ends of both column
       gaps, beside the top SRAM row
     - not counted
     - 36, 13

The density of 0.60 stays. With it the overflow left the FIFO's wires: in top
run 53 the overfull gcells lay at the north end of the east gap, and their
nets were the window read data of SRAM rows 2 and 3 on their way to the tap
feeders (90 of 283 nets), the coefficient copies (51), the feeder selects and
taps (50) and the FIFO's write data (20), the feeder band's own traffic. The
same placement gave 25 and 52 gcells with two different clock trees (top runs
53 and 57), so the figure moves by about as much from run to run as the
attempts moved it. Keeping logic out of the gaps or their north ends sent it
to the side strips or left the figure where it was. The target of at most 11
gcells stands open, at 52 (150 MHz) and 12 (175 MHz), and detailed routing
leaves no marker in either.

Clock gates and the trim
------------------------

Synthesis gives one register-level gate to each enable, and the placer
spreads an enable's registers where their data lead. The tree builder hangs a
gate's registers on one subtree, so those of a gate whose registers lie far
apart came last. ``flow/rld_top/gate_split.tcl`` now runs before the tree:
a gate whose registers lie more than 400 um apart (x + y) gets a copy for each
group of registers within that reach, placed at the group's centre. Top run 57
split 54 gates into 147 more, grade top run 19 69 into 163, and no gate then
served registers more than 400 um apart.

The ECO stage's trim of top run 57 then swung in its last round:

::

    clock trim round 4: 2 buffers added or sized, clk registers 2.025 to 2.265 ns, spread 0.240 ns
    clock trim round 5: 2 buffers added or sized, clk registers 1.955 to 2.265 ns, spread 0.310 ns

The trim now ends with the first round that leaves the registers within its
window (top run 58). In top run 60, the rebuild of top run 58 from the
commit, the trim ended at 0.240 ns, but two of its buffers, made smaller in
that round, had edges slower than the leaves' aim. The repair passes gave
them a larger cell and the registers spread 0.307 ns. A trim buffer once made
larger for its slew is now delayed by a buffer in front of it, never by a
smaller cell again, and the trim ends only when every trim edge is within the
leaves' aim, in up to eight rounds (top run 61, and top run 62 from the
commit):

::

    slow: 4932 registers, mean 2.241 ns, 2.144 to 2.387 ns, spread 0.243 ns
      register-level gates: 579, 0 with registers more than 400 um apart (x + y)

Grade top runs 19, 21, 22 and 23 ended the trim within its window without a
slow edge, at 0.243 ns in ``make clock-branches``.

Power
-----

Fewer trim buffers took the top's clock buffers from 1,725 cells and
11.230 mW (top run 51) to 1,227 and 9.264 mW (top run 62). Full-load cell
power of both levels together at the slow corner:

.. list-table::
   :header-rows: 1

   * - run
     - full-load cell power (mW)
     - top's clock buffers (mW)
     - idle ratio
   * - top 51
     - 155.082
     - 11.230
     - 3.65%
   * - top 57
     - 153.023
     - 9.251
     - 3.57%
   * - top 62
     - 153.043
     - 9.264
     - 3.57%
   * - grade top 19 (and 23)
     - 179.570
     - 10.948
     - 3.29%

The limits are 153.8 mW and 180.6 mW.

Sign-off
--------

Tile run 12, grade tile run 3, top run 62 and grade top run 23 passed their
whole sign-off in this repository's build, with the testbench's new APB
reset cases, the per-pixel lane latency check and its one-stage fault, and
the in-reset level under the synchroniser crossing (excerpts in
``runs/excerpts/apb_reset_signoff.txt``):

::

    SIGNOFF PASS rld_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
    SIGNOFF PASS rld_tile_175: 29 passed; not applicable: frozen, macros, rebuilt, levels, record
    SIGNOFF PASS rld_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS rld_top_175: 31 passed; not applicable: frozen, rebuilt, record

Every check of the project's own passed on both grades (``make checks-150``,
``make grade-checks``), the IR drop split once the tops' sign-off reports
existed, since the first pass of each ran while the sign-off was still
writing them. The tile views that ``make handoff`` wrote (LEF, Liberty,
netlist, SPEF and constraints) are byte for byte those of release 1.3's
hand-off record at both grades. The tiles' GDS carries its date and was not
compared.

.. list-table::
   :header-rows: 1

   * - figure
     - top run 62 (150 MHz)
     - grade top run 23 (175 MHz)
   * - setup, hold at sign-off (ns)
     - +0.649, +0.069
     - +0.190, +0.058
   * - flat timing, setup slow and hold fast (ns)
     - +0.450, +0.058
     - +0.209, +0.062
   * - ``clk`` registers at the slow corner (ns)
     - 2.144 to 2.387, spread 0.243
     - 2.002 to 2.244, spread 0.243
   * - hold buffers of the ECO stage
     - 1
     - 0
   * - full-load cell power, idle ratio
     - 153.043 mW, 3.57%
     - 179.570 mW, 3.29%
   * - IR drop, top and tile together
     - 0.453% (top 0.413%)
     - 0.473% (top 0.426%)
   * - during a self-test: power, IR drop together
     - 214.8 mW (top cells 31.0, SRAMs 78.9), 0.407%
     - 250.2 mW (top cells 35.4, SRAMs 92.2), 0.452%
   * - global route overflow, router markers
     - 52, 0
     - 12, 0
   * - self-test cells at synthesis
     - 3,057 of 16,686
     - 3,061 of 16,690

CI
--

``.ci/run`` stopped on a host whose ``python3`` on the path is not the
distribution's: the distribution's pytest was installed but not seen. It now
installs pytest with that ``python3``'s own pip first. With that, ``.ci/run``
with an empty ``HOME`` passed on clean clones of ``7aca9ff`` and ``5f9d490``,
in 27 minutes 21 seconds and 25 minutes 28 seconds.

Rebuild from a clean clone
--------------------------

``make layout-tile``, ``make abstract-tile``, then ``make layout-top`` and
the grade's ``make layout-tile-175``, ``make abstract-tile-175`` and ``make
layout-top-175``, on a clean clone of ``f9155e1`` with an empty build folder,
gave final netlists and DEFs of all four levels byte for byte those of this
build (global route overflow 52 and 12 gcells, the ECO stage at +0.461 and
+0.207 ns of setup, as above). Sign-off was not run on that clone.

What was not run
----------------

``make signoff``, ``make release`` and ``make handoff`` on a clean clone, and
the release record of 1.4. ``make check-latency-lanes2`` fails as listed in ``signoff/pending``.
The testbench's APB reset cases keep ``test_mode`` low.
