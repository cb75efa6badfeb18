Chuncheon-RLD design review
===========================

The architecture plan was reviewed before any design work, against the
requirements, by working concrete cases through it. Every fault below was
shown with its failing case, and the plan was fixed before the specification
was written. A second review of the plan's control corner cases found three
more faults (S1 to S3), and the design takes up their fixes from the start.

Testbench runs are named by the plusarg that selects them, and all of them
pass. The project's own checks are described in *Chuncheon-RLD simulation checks*
and *Chuncheon-RLD layout checks*; the runs named below are those of the run
table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The companion ring was timed as a fixed delay in cycles while the
       pipeline runs in slots, so one cycle of ``win_tvalid`` low, or a
       credit stop after ``out_tready`` falls, paired 537 results with the
       next word's raw pixel.
     - serious
     - The ring is addressed in words. Its read address is the output beat
       number carried with the slot's valid bit, 538 to about 553 words behind
       the write.
     - testbench runs gaps, forward and back
   * - R2
     - Latency was defined per pixel. Lane 0 reads its last tap one slot
       before the other lanes, and each beat queued in the FIFO after
       back-pressure added a cycle, with the FIFO missing from the stage
       table.
     - serious
     - Latency is counted per pixel, as the requirements state it, from the
       read of its last tap to the output port register, with the FIFO empty
       and ``out_tready`` high. The FIFO falls through when empty. The design
       takes 25 cycles a beat from the read in slot n + 1049, so lane 0's
       pixels take 26 at four lanes.
     - lane latency check (``check-latency``: 26 cycles for lane 0's pixels,
       25 for the other lanes), testbench run gaps for loss and recovery after
       back-pressure. At two lanes the first pixel of a beat takes 27
       (``check-latency-lanes2`` fails, listed as a miss).
   * - R3
     - The lane rule picks two lanes for a tile above about 36,000 cells, and
       the goal of 256 cycles a plane then fails although the requirements
       accept two lanes.
     - serious
     - The throughput goal is per lane, plane cycles times lanes at most 1024,
       and the lane rule is stated with its threshold.
     - testbench run workload (``FIGURE plane_cycles``, ``FIGURE lanes``),
       cell table at first synthesis (20,155 cells a tile, four lanes)
   * - R4
     - An early ``tlast`` followed by a stopped source left the engine busy
       with the root clock open. An early or late ``tlast`` with a continuing
       source shifted all later bricks by a plane.
     - serious
     - The engine realigns on ``tlast``. An early one ends that stream with
       zero words and an error flag, beats past the depth are dropped up to
       the stray ``tlast``, and the ABORT bit ends a brick.
     - testbench runs tlast and abort, each followed by a clean brick
   * - R5
     - A core reset between the core's acknowledge and its sampling on the
       APB side left the request high, and the core started a second brick
       after its release. A START written just before the core-in-reset state
       had crossed got no error.
     - serious
     - The core-in-reset flag holds the ``pclk`` half of both handshakes idle
       and refuses START. The core accepts only a request it has seen low
       since its reset.
     - testbench run core_reset (every cycle of the start handshake, START in
       the first cycle after the reset)
   * - R6
     - An APB reset during the start handshake reset the configuration inside
       the core's copy window, so a brick ran with mixed settings. An APB
       reset in the done handshake posted DONE twice.
     - serious
     - Configuration and start request take the APB reset synchronously,
       after a pending handshake completes. After a reset of its domain each side
       treats the other's present request as seen.
     - testbench runs apb_reset and min_resets
   * - R7
     - The south band of 100 um held about 233,000 um2 of cells, 91% of its
       area, with the output FIFO alone at 132,000 um2.
     - serious
     - Bands are sized from synthesized area at no more than 60%. The south
       band is about 160 um, the FIFO may move beside the SRAM band, and the
       die estimate is 2.6 x 1.86 mm.
     - floorplan check (``check-floorplan``), with the placed south band at
       45.7% in top run 23 (top floorplan document)
   * - R8
     - Seven divider cycles could not form 16 quotient bits and the rounding
       with radix-2 steps of about 2.1 ns at the slow corner, which would
       take the latency to 27 cycles.
     - serious
     - The divider forms 2.67 bits a cycle (radix 4 on three parallel
       subtractors), 16 bits in six cycles and the rounding in one. Failing
       that, the arrays drop to three cycles.
     - sign-off slack of the tile (tile run 5, +0.480 ns) and the lane
       latency check
   * - R9
     - With the SRAM clocks balanced to their registers, ``A_DIN`` and
       ``A_ADDR`` missed hold at the slow corner by 0.60 to 0.74 ns on 864
       pins, about 1,000 delay cells.
     - serious
     - The SRAM clock pins are clocked about 0.8 ns ahead of their registers,
       which covers the hold and adds to the read path's margin.
     - sign-off hold at every corner (top run 23, +0.052 ns at the fast
       corner, an estimate), flat timing check with the SRAM clock arrivals
   * - M1
     - If all slots took an output credit, slots 0 to 1048 would never
       return theirs and issue would stop at slot 32.
     - minor
     - Only output slots take a credit.
     - testbench runs workload and gaps
   * - M2
     - The tiles had no row or beat position, so rows 29 to 31 of the
       previous plane and x taps of neighbouring rows leaked into edge
       pixels.
     - minor
     - Each slot carries its position, and the y and x arrays zero the taps
       outside the brick by it.
     - testbench runs vectors, forward and back, with nonzero brick edges
   * - M3
     - A source that alternates window and companion planes, or keeps them in
       step, deadlocks against a companion taken two planes behind.
     - minor
     - The interface specifies independent slaves and the lead of 514 beats.
       The testbench's source offers the companion from the first cycle.
     - testbench runs workload and gaps
   * - M4
     - ``LANES`` = 3 is rejected although the requirements accept 2 to 4.
     - minor
     - Kept, because a 32-pixel row does not divide into three lanes. Listed
       as a deviation in the specification.
     - every testbench run at ``LANES`` = 4 and at 2 (``sim-lanes2``),
       and ``check-lanes-refused`` for 3, all in CI
   * - M5
     - At two lanes the line buffer needs 1,536 bits, not 768.
     - minor
     - Corrected.
     - every testbench run at ``LANES`` = 2 (``sim-lanes2``, in CI)
   * - M6
     - The SRAM read path's margin is about 0.64 ns after uncertainty,
       derating and the scan flop's setup, not 1.2 ns.
     - minor
     - Corrected. The clock advance of R9 adds to it.
     - sign-off slack of top run 23, +1.004 ns on an SRAM read path
   * - M7
     - The drafted limits held a shift-mode port budget that the
       requirements do not state.
     - minor
     - Removed. The shift-mode port budgets are set in the project's
       constraints.
     - sign-off timing in mode shift (top run 23)
   * - M8
     - Scan ports on the north edge had no row for their port buffers, which
       would sit over the tile row.
     - minor
     - Scan ports are on the west edge, north of the APB pins, with a strip
       for their buffers.
     - floorplan check of pin sides (``check-floorplan``)
   * - M9
     - A core reset after the last beat has left, but before DONE has
       crossed, reports a complete brick as aborted.
     - minor
     - Accepted and stated in the specification.
     - testbench run core_reset
   * - N1
     - The cell ceilings of 54,000 and 44,000 are twice the estimates, and
       the size check allows 1.5 times that.
     - not taken
     - The requirements' counts are estimates and synthesis settings alone
       move a count by half, so the ceiling stays. The planned 27,000 and
       22,000 cells are tracked against 130,000, and ``LANES`` follows R3.
     - cell table at first synthesis
   * - S1
     - An abort while ``out_tvalid`` was high and ``out_tready`` low broke the
       output protocol, and later bricks were shifted by one beat without an
       error.
     - serious
     - The offered beat is held until taken, the packet is closed with
       ``out_tlast``, and each input is drained through the aborted brick's
       ``tlast`` before BUSY falls.
     - testbench run abort
   * - S2
     - After an APB reset alone in mid-brick, BUSY read 0, so software could
       start the next brick and take the old brick's DONE as the new brick's.
     - serious
     - The core's busy level is synchronized into ``pclk``, and BUSY with the
       write lock holds after an APB reset until that level is sampled low.
     - testbench run apb_reset
   * - S3
     - The core-in-reset flag, set asynchronously in ``pclk`` logic, could
       drop a START that had already been answered with OKAY.
     - serious
     - The flag passes two ``pclk`` flops before any use, one registered
       accept-or-reject decision drives PSLVERR and START, and an accepted
       start cancelled by a core reset is reported as ABORTED.
     - testbench run core_reset, which asserts the core reset at seven
       points in each of the two ``pclk`` cycles ahead of a START write and
       in its setup and access cycles: the write is refused with PSLVERR,
       or answered OKAY and reported as ABORTED, and never lost

Review of the release 1.2 change
--------------------------------

The plan of the ID register, an ECO of release 1.1's routed top, was reviewed
against the requirements and the repository at release 1.1 before it was
built. The faults it showed, and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - With ``rld_apb_regs`` edited in ``rtl/``, the top's synthesis stamp
       reruns and the next build lays out a new top rather than patching
       release 1.1, and a start rebuilt from the repository's history fails
       on a checkout without it.
     - serious
     - The frozen design's sources and scripts stay as they are and build the
       start. The RTL and testbench changes are a patch in ``eco/``, applied
       to a copy.
     - the clean-clone run of release 1.2, whose start netlist has release
       1.1's checksum
   * - E2
     - A testbench check of the root clock gate names an instance inside the
       design, which does not elaborate on the synthesized and final netlists
       that sign-off simulates.
     - minor
     - The testbench stays at the ports. The held-open gate stays a listed
       survivor, caught by the idle power check's fault.
     - mutants of release 1.2, and the idle check's fault
   * - E3
     - Incremental routing of the patch also moves neighbouring wires and
       clock trunks, with +0.051 ns of hold and 0.232 ns of spread left.
     - serious
     - The ECO lists the nets routed again and the clock nets among them, and
       flat timing, the clock branches and hold are read on the extracted
       ECO'd layout, with a hold repair there if needed.
     - ECO run 1 (nets routed again, clock branches, flat timing)
   * - E4
     - A miss that sign-off judges, listed under a key without a colon,
       leaves SIGNOFF FAIL, and one listed under its own key makes
       ``make release`` fail.
     - minor
     - The project's own targets go under keys without a colon, sign-off's
       items under ``NAME:CHECK:ITEM``. The README then says that the ECO'd
       top is not signed off, and the release record says why ``make release``
       fails.
     - release record of 1.2 (nothing open)
   * - E5
     - An ECO script in ``flow/rld_top/`` is an input of the start's floorplan
       stamp, so each edit reruns the whole top.
     - serious
     - The ECO's scripts live in ``eco/``. A rebuild after an ECO edit reruns
       no start stage.
     - ECO run 1 (rebuild after an edit of the ECO script)

Review of the release 1.3 change
--------------------------------

The plan of the 175 MHz speed grade was reviewed against the requirements and
the repository at release 1.2 before it was built. The faults it showed, and
their fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - Cloning a coefficient or mode register copies its scan input too, so
       a chain forks and the scan checks fail; a fix inside ``flow/rld_tile/``
       would rerun release 1.2's stages.
     - serious
     - The grade's step before the tree (``flow/rld_tile_175/pre_cts.tcl``,
       and the top's in ``flow/rld_top_175``) runs the level's cloning and
       then moves each copy behind its original in the chain. The scan check
       lists every copy with its chain and fails on a copy in no chain.
     - scan checks and shift simulation on the grade's layouts
       (``make grade-checks``), which cloned nothing; the stitching on a
       scratch copy of grade tile run 3 with two copies, which passed, and
       without it, which the scan trace failed (run record *Grade runs 1*);
       a rebuild after a grade edit that reran no 150 MHz stage
   * - G2
     - An open item makes the grade's sign-off OPEN and its release bar
       fail, which a done condition of "PASS everywhere" cannot meet.
     - moderate
     - The release record states which bars passed, and an item that three
       attempts miss stands in ``signoff/pending`` with its reason.
     - release record of 1.3
   * - G3
     - A limit of "at most 26" would let a stage be added while lane 0's
       pixels already take 26.
     - serious
     - The lane latency check runs on the grade's sources, with a fault that
       adds one stage.
     - ``make grade-check-latency`` and the fault
       ``grade_latency_extra_stage``
   * - G4
     - The companion pixel and the tiles' reset recovery fail across the tile
       boundary at 5.714 ns and belong to no class of a tile-only plan.
     - serious
     - The classes count flat paths across both levels, and the tile's port
       budgets at 5.714 ns give the top the time of its long wires.
     - the grade's flat timing (``make grade-check-flat-timing``), both at 0
       or better
   * - G5
     - Synthesis at the faster target grows the tile beyond its fixed
       outline's band.
     - serious
     - The grade's tile is synthesized at 5.714 ns only on the failing path
       groups (1.44% more cell area, 69.8% at the floorplan, against 2.1% and
       70.2% for all paths).
     - the floorplan check on the grade's tile, with the fault
       ``grade_tile_cells_grown``

Review of the release 1.4 change
--------------------------------

Release 1.4 was opened by a design-for-test reading of release 1.3, which
found that scan reaches the logic but nothing reaches the twelve SRAM arrays
(D0). The plan of the self-test was then reviewed against the requirements,
the repository at release 1.3 and the kit's SRAM views before it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D0
     - The twelve SRAM arrays have no test. Their BIST inputs are tied off
       in the SRAM wrapper, scan does not reach them, and no port lets the
       chip's tester write and read them.
     - serious
     - A memory self-test started over APB: a March C- controller, a collar
       at each SRAM and a fail flag for each SRAM in MBIST_STATUS.
     - the bench's self-test run on the fault-free SRAM model
       (``+test=mbist``) and the planted faults of ``make sim-mbist-faults``,
       which catch a fault in every SRAM index
   * - D1
     - Software writes the test's START and, in the next access, a brick
       START. RUNNING could read 1 only after two ``clk`` flops, an accept
       edge and two ``pclk`` flops, so the brick was accepted: both ran on
       the same SRAMs, or the brick's start handshake held off the
       configuration reset for a whole test (34 us).
     - serious
     - RUNNING is a ``pclk`` flag set at once by an accepted test START, as
       BUSY is by a brick START, and after an APB reset it holds until the
       core's test level is seen low. Each START is refused while BUSY or
       RUNNING reads 1, and the core accepts neither start while the other
       is active.
     - ``+test=mbist``: a brick START in the access right after a test
       START, and in the first access after an APB reset during a test
   * - D2
     - A core reset in mid-test left RUNNING 0, DONE 0 and FAIL 0 for good,
       the reading of a test not yet started. A second START over the first
       test's DONE left RUNNING 0, DONE 1, FAIL 0, the reading of a pass.
     - serious
     - An accepted START clears DONE, STOPPED and FAIL. STOPPED is set when
       a core reset stops or cancels an accepted test. FAIL reads every SRAM
       failed while the core is in reset, so a done that crosses then never
       reads as a pass.
     - ``+test=mbist``: a core reset in mid-test, a START cancelled by a core
       reset, and back-to-back tests
   * - D3
     - The tile's GDS carries the date of its writing, so a tile "byte for
       byte" with releases 1.2 and 1.3 cannot hold for it.
     - minor
     - Every tile view but the GDS is compared byte for byte. The GDS is
       compared with its dates masked.
     - the release record of 1.4
   * - D4
     - The top's global route overflow ran from 7 to 21 gcells over top
       runs 23 to 41 and from 8 to 13 over the grade's top runs, at the
       mouths of the east column gap where the collars and the broadcast add
       wires, so "no worse than 7" would stand open on run-to-run spread.
     - moderate
     - The target is at most 11 gcells at both grades, with detailed routing
       free of markers.
     - the global and detailed routing reports of both grades' tops
   * - D5
     - Sign-off's bench takes twelve runs at most and each design
       description already lists eleven, so a test run, a stopped test, a
       test through an APB reset and a brick after a test do not fit as
       separate runs.
     - moderate
     - The self-test checks form one run, ``+test=mbist``.
     - the run list of each design description
