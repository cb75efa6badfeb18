Chuncheon-RLD specification
===========================

Design
------

Chuncheon-RLD is the 3D Richardson-Lucy deconvolution engine of the
light-sheet acquisition ASIC. It takes a brick of 32 x 32 pixels and 1 to
1,024 planes, streamed plane by plane in z, and runs half of one iteration
over it in one sweep. The forward sweep convolves the estimate with a
symmetric, separable point spread function and divides the raw image by the
result. The back sweep convolves that ratio and multiplies the estimate by the
result. Four identical lane tiles (``rld_tile``) each compute one pixel of
each beat per cycle. The top (``rld_top``) holds the tiles, a window of
eight SRAMs that keeps the last eight planes of the window stream, a ring of
four SRAMs that delays the companion stream to the output, the tap feeders,
the sweep sequencer, the output FIFO and the APB registers. The engine is
built in IHP SG13G2 at 150 MHz and takes and delivers one beat of four pixels
per cycle, which is one plane every 256 cycles.

Data format and arithmetic
--------------------------

Pixels are 16-bit unsigned. A coefficient is 12-bit unsigned and stands for
its value divided by 4096. The ratio and the correction are unsigned Q4.12.
Each axis has four coefficients, c0 at the centre and c1 to c3 on either
side, so a kernel is symmetric with up to seven taps, and zero coefficients
give shorter kernels. The same twelve coefficients serve both sweeps because
a symmetric kernel is its own transpose. The results below are bit-exact
against the reference model.

Axis result
~~~~~~~~~~~

The result at centre position p is formed from the taps t(p-3) to t(p+3):

::

   acc = c0*t(p) + c1*(t(p-1) + t(p+1)) + c2*(t(p-2) + t(p+2)) + c3*(t(p-3) + t(p+3))
   out = min(rhe(acc), 0xFFFF)

The sum ``acc`` is exact and needs at most 31 bits. The function ``rhe``
drops 12 bits with round half to even:

::

   q = a >> 12
   f = a & 0xFFF
   rhe(a) = q + 1         if f > 0x800
            q + (q & 1)   if f == 0x800
            q             otherwise

Taps outside the brick read as zero (x or y outside 0 to 31, z outside 0 to
depth - 1). The axes are applied in the order z, y, x. The y axis works on
the rounded and saturated z results, and the x axis on the y results.

Forward sweep
~~~~~~~~~~~~~

The window carries the estimate, the companion carries the raw image and the
result is the ratio. With ``blur`` the x result of the pixel:

::

   if blur == 0:            ratio = 0xFFFF
   elif raw >= 16*blur:     ratio = 0xFFFF
   else:
       q   = floor(raw*4096 / blur)
       rem = raw*4096 - q*blur
       if 2*rem > blur:     q = q + 1
       elif 2*rem == blur:  q = q + (q & 1)
       ratio = min(q, 0xFFFF)

Because saturation is decided before the division, the quotient before
rounding is below 65,536 and only 16 quotient bits are formed.

Back sweep
~~~~~~~~~~

The window carries the ratio, the companion carries the estimate and the
result is the new estimate. With ``corr`` the x result of the pixel in
Q4.12:

::

   p        = estimate * corr          (32 bits)
   estimate = min(rhe(p), 0xFFFF)

Streams and brick order
-----------------------

A beat holds four pixels of one row. Beat b of row y carries x = 4b + k in
bits 16k + 15 to 16k. A plane is 32 rows of 8 beats, 256 beats in all, with
rows in increasing y. Within a brick the word number of a beat is
w = plane * 256 + row * 8 + beat. Each of the three streams carries exactly
depth planes (D x 256 beats), and ``tlast`` is set on word D x 256 - 1 only.

.. list-table::
   :header-rows: 1

   * - sweep (MODE)
     - window stream
     - companion stream
     - result stream
   * - forward (0)
     - estimate
     - raw image
     - ratio
   * - back (1)
     - ratio
     - estimate
     - new estimate

Slots
~~~~~

The pipeline advances in slots. A slot is one cycle that carries one group of
``LANES`` pixels, and lane i of group g handles x = LANES * g + i. At four
lanes a slot is one beat. At two lanes a beat takes two slots (groups 2b and
2b + 1), and its window word is written in the first slot and read in both.
With GPB = 4 / LANES slots per beat, the slots of a brick are numbered in
stream order::

   s = 0 .. (D + 4) * 256 * GPB + 25 * GPB - 1

Slot s carries window word s / GPB (integer division), which lies in plane P.
Slots with P >= D are flush slots, in which no window beat is taken and
nothing is written. At four lanes a brick of depth D takes 256 D + 1049 slots.

Groups are numbered in stream order like slots. Output group m is completed
by slot m + OFFSET::

   OFFSET = 4 * 32 * GPR + 3 * GPR + X_REACH

Here GPR is the number of groups in a row (8 at four lanes, 16 at two) and
X_REACH is the x reach of the kernel in groups (1 at four lanes, 2 at two).
The three terms are the z reach (the z centre is four planes behind the
written plane), the y reach of three rows and the x reach. OFFSET is 1049 at
four lanes and 2098 at two. Output beat n is complete when its last group is,
in the slot that carries window word n + 1049 at either lane count. Slots from
OFFSET on are output slots, and at two lanes the first slot of each output
beat takes that beat's FIFO credit.

Companion lead
~~~~~~~~~~~~~~

Companion word j is taken in the slot of window word j + 511 (at two lanes
the first slot of that word). The companion stream therefore runs 511 beats,
just under two planes, behind the window stream. The ring distance that
follows from this lead is derived under Companion ring.

Lane latency
------------

Edge E0 is the clock edge at which the window SRAMs sample the read of a
slot. The lane latency of a pixel is the number of cycles from E0 of the slot
whose read holds its last tap (x + 3) to the edge that loads its beat into
the output port register, with the output FIFO empty, ``out_tready`` high and
the window stream at full rate. The specification's limit is 26 cycles for
every pixel, the same in every lane and in both sweeps. From E0 of the slot
that completes a beat to the output port register the design takes 25 cycles
(``LANE_LATENCY``), the per-beat latency. A slot that waits only for its
window beat is issued at the edge after the one that accepts the beat, and
the second slot of a two-lane beat at the edge after that.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - registered at the edge
   * - E-1
     - top
     - SRAM address, write data and enables (slot issued)
   * - E0
     - SRAM
     - window read sampled (write of plane P to W(P mod 8), read of the other seven)
   * - E1
     - top
     - SRAM read data, at the macro pins with no logic between
   * - E2
     - top
     - tap feeder output (taps in order, planes outside the brick zeroed)
   * - E3
     - tile
     - tile input register (``in_valid``, ``in_row``, ``in_group``, ``in_taps``)
   * - E7
     - tile
     - z result (pre-add, two multiply stages, round and saturate)
   * - E11
     - tile
     - y result, tile output ``y_out``
   * - E12
     - tile
     - ``y_lanes`` input register (x-tap exchange)
   * - E16
     - tile
     - x result, and the ``cmp_pixel`` input register
   * - E23
     - tile
     - ``out_pixel`` and ``out_valid`` (six quotient cycles and one rounding cycle)
   * - E24
     - top
     - transport register, lanes assembled into a beat
   * - E25
     - top
     - output port register (``out_tdata``, ``out_tlast``, ``out_tvalid``)

The companion ring is read in the same slot. Its SRAM samples the read at
E14, the data are registered at the macro pins at E15, and the tile registers
the pixel at E16 together with the x result. At two lanes a lane select sits
between E15 and E16.

Pixel k of a beat (x = 4b + k) reads its last tap S - 1 + X_REACH -
floor((k + 3) / LANES) slots before the slot that completes the beat, where S
is the number of slots a beat, and takes the per-beat latency plus one cycle
for each of these slots. At four lanes lane 0 reads it one slot early and
takes 26 cycles, and lanes 1 to 3 take 25, so the per-beat latency may be at
most 25. At two lanes the four pixels of a beat take 27, 26, 26 and 25
cycles, and the pixel at x = 4b misses the limit by one cycle (section Lane
count). The lane latency check judges every pixel.

Every beat queued in the FIFO after back-pressure adds one cycle, which is
why the limit is stated with the FIFO empty.

The ring's read stage and the x-tap exchange are placed from this table, so a
stage added anywhere moves both. The divider must form its 16 quotient bits
in six cycles, 2.67 bits a cycle. A radix-2 step on a 17-bit remainder takes
about 2.1 ns at the slow corner in this kit, which has no full-adder cell, so
radix-4 steps with three parallel subtractors are needed. If the divider
cannot meet this, the three arrays drop to three cycles each by merging the
pre-add with the partial products, and the multiplier path is padded to match.

Memories
--------

All twelve memories are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x
118.78 um, single port, one-cycle access) behind the wrapper ``rld_sram``,
which ties the macro's own BIST inputs off, the byte mask to ones and
``A_DLY`` to 1, and selects between the brick's inputs and those of its
self-test collar (Memory self-test). One plane of 256 words fills one SRAM.

.. list-table::
   :header-rows: 1

   * - memory
     - instances
     - contents
     - address
   * - plane window
     - W0 to W7
     - window plane p in W(p mod 8)
     - word within the plane (row * 8 + beat)
   * - companion ring
     - C0 to C3
     - companion plane q in C(q mod 4)
     - companion word number mod 256

Plane window
~~~~~~~~~~~~

In a slot of window word w in plane P, the incoming word is written to
W(P mod 8) at address w mod 256, and the same address is read from the other
seven SRAMs, which hold planes P - 1 to P - 7. Flush slots read and do not
write. The tap feeder rotates the seven words into tap order, so that tap t
is plane P - 7 + t and the z centre (t = 3) is plane P - 4. It then zeroes
the taps whose plane is outside 0 to D - 1. This also hides the planes left
by the previous brick, so the window is not cleared between bricks.

Companion ring
~~~~~~~~~~~~~~

The ring is addressed in words, not in cycles. The write address is the
number of the companion word being accepted. The read address is the number
of the output beat whose slot reaches the ring's read stage, and it travels
with the slot's valid bit. Gaps on either input and stops for FIFO credits
therefore move the write and the read together, and the ring stays aligned.

The slot that completes beat n carries window word n + 1049 and takes
companion word n + 1049 - 511 = n + 538 when it is issued. The ring is read
at that slot's E14, 15 edges after the issue, and at most about 15 more
companion words can have been taken in between (about 8 at two lanes). The
read therefore trails the write by 538 to about 553 words. For a read at
position r (0 to 255) within its plane, the write lies floor((r + d) / 256)
planes ahead at distance d. The write stays out of the SRAM being read, and
off the planes that still have to be read, if that figure is 1, 2 or 3 for
all r, that is for 256 <= d <= 768. The actual distance of two planes plus
26 to 41 words is more than 200 words inside both bounds, so one ring SRAM is
never read and written in the same cycle.

Read path and SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

SRAM read data are registered at the macro pins with no logic between. With
the SRAM clock balanced to its registers, the read path leaves the following
margin at the slow corner:

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - clock period
     - 6.666
   * - SRAM access (``A_CLK`` to ``A_DOUT``)
     - -5.22
   * - setup uncertainty
     - -0.20
   * - 5% derating of the access
     - -0.26
   * - setup of the scan flop at the pins (``sg13g2_sdfrbp_1``)
     - -0.35
   * - left for wire and clock skew
     - 0.64

The SRAM inputs need up to 1.05 ns of hold at the slow corner (``A_DIN``, and
0.85 ns on ``A_ADDR``). With balanced clocks the 864 data and address pins of
the twelve macros miss hold by 0.60 to 0.74 ns, which would take about 1,000
delay cells. The SRAM clock pins are therefore clocked about 0.8 ns ahead of
the registers around them. This useful skew has three effects:

* the input hold shortfall of up to 0.74 ns is covered,
* the read path gains 0.8 ns, for a margin of about 1.44 ns,
* the input setup loses 0.8 ns of its slack of about 4 ns.

The byte mask and BIST inputs are constants. The memory enables are low and
the SRAM clocks are gated while no brick is in flight.

Flow control
------------

The pipeline never stalls. Once issued, a slot moves one stage per cycle to
the output, and the sequencer decides in each cycle whether to issue the next
slot. It issues a slot only when all of these hold:

* a window beat is held in the window slave, unless the slot is a flush slot
  or the window stream has ended early,
* a companion beat is held in the companion slave, if the slot takes one and
  the companion stream has not ended early,
* an output FIFO credit is free, if the slot is an output slot.

A slot that is not issued leaves a bubble. A valid bit and the slot's
position (row and group) travel with each slot, and the line buffer, the
x-tap registers and the ring's read address advance only on valid slots.

Only output slots take a credit, because slots 0 to OFFSET - 1 produce no
beat and could not return one. A credit is taken when the slot is issued
(E-1) and returned when its beat leaves the FIFO. The beat reaches the output
stage at E25, 26 cycles after its credit was taken, so at most 26 credited
beats are in the pipeline when ``out_tready`` falls. The FIFO holds 32 beats,
so ``out_tready`` can fall in any cycle without loss. With ``out_tready``
high, the credit loop is those 26 cycles plus the return of the credit, and
the six spare entries keep the sequencer from waiting for credits in steady
state. The FIFO falls through into the output port register when it is
empty, so it adds no latency then.

Both slaves have a registered ``tready`` and a two-entry skid buffer.
``tready`` is low while no brick is in flight and while the core is in reset.

Stream ends and abort
---------------------

The engine realigns on ``tlast`` on each slave separately.

Early ``tlast``
   A ``tlast`` before word D x 256 - 1 ends that stream's brick. Its missing
   words read as zero, so zero words are written to the window SRAMs or to
   the ring in their place, and WIN_ERR or CMP_ERR is set when the brick
   ends. The result stream still carries D planes.

Late ``tlast``
   If word D x 256 - 1 comes without ``tlast``, the following beats are
   accepted and dropped up to and including the next beat with ``tlast``,
   and the stream's error flag is set. The brick ends only when each slave has
   seen its ``tlast``.

Brick end
   A brick ends when its last result beat has been taken (or its abort has
   finished) and both slaves have seen their ``tlast``. The core then raises
   its done request. The root clock gate closes when the brick has ended and
   the output port register is empty. The core raises its done request at
   most three ``clk`` edges after the brick ends, and DONE is set on the
   third or fourth ``pclk`` edge after that.

Abort
   The ABORT bit clears the datapath as a core reset does, but keeps all
   three streams legal. A result beat already offered on the port is held
   until it is taken. If a result packet is open (at least one beat sent
   without ``out_tlast``), it is closed with one beat of zero data carrying
   ``out_tlast``. A brick aborted before its first result beat sends no
   result beat. Each slave that has not yet seen its ``tlast`` accepts and
   drops beats through it. The brick then ends with DONE and ABORTED, and
   BUSY falls only after this drain. An aborted brick ends only after the
   held beat and the closing beat have been taken, so BUSY reads 1 until the
   sink takes them. An early or late ``tlast`` met before the core sampled
   the abort may be reported. Beats dropped in the abort's drain set neither
   flag.

Note that a source that stops without sending ``tlast`` keeps the engine busy
in both the normal and the aborted case, because the brick cannot end. Only
a core reset clears it.

Configuration and control
-------------------------

The APB registers live in the ``pclk`` domain. Their map, reset values and
access rules are given in Chuncheon-RLD interface, section APB registers.
The read-only ID register at 0x00C holds the design code 0x524C and the
release, 1.4. It adds no register: a read of ID sets the read data
register's inputs to the ID, and a write of ID is refused like any other
refused access. Release 1.2 added it as an ECO of release 1.1's routed top,
and release 1.4 carries it in the RTL (Chuncheon-RLD integration notes,
sections Release 1.2 and Release 1.4).
When the core accepts a start, it copies DEPTH, MODE and the twelve
coefficients into shadow registers and pulses ``cfg_load`` to the
tiles, which keep a copy each. The ``pclk`` registers are stable during
the copy because configuration writes are refused while BUSY is set.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing passes a level through ``rld_sync`` (two flops).

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - kind
     - rule
   * - start
     - ``pclk`` to ``clk``
     - four-phase request and acknowledge
     - The core accepts only a request that it has seen low since its
       reset ended, and copies the configuration when it accepts.
   * - done
     - ``clk`` to ``pclk``
     - four-phase request and acknowledge
     - The core holds its flags (win_err, cmp_err, aborted) steady while the
       request is high, and the ``pclk`` side copies them when it sees the
       request.
   * - abort
     - ``pclk`` to ``clk``
     - level
     - Set by an ABORT write while BUSY, cleared when BUSY falls. A brick in
       flight, or one whose start is accepted while the level is high, is
       aborted. Once the core has sampled it, the abort runs to its end.
   * - core busy
     - ``clk`` to ``pclk``
     - level
     - The synchronizer resets to 1.
   * - core in reset
     - ``clk`` to ``pclk``
     - level
     - A ``clk`` register set asynchronously by the core reset and cleared two
       cycles after the core's release. It passes two ``pclk`` flops before
       any use.
   * - self-test start
     - ``pclk`` to ``clk``
     - four-phase request and acknowledge
     - As the brick's start. The core accepts it only while no brick is
       busy, and a brick start only while no test is busy.
   * - self-test done
     - ``clk`` to ``pclk``
     - four-phase request and acknowledge
     - The core holds the fail vector (``u_mbist.fail_vector``) steady while
       the request is high, and the ``pclk`` side copies it into FAIL when it
       sees the request. The vector reads all ones while the core is in
       reset.
   * - self-test busy
     - ``clk`` to ``pclk``
     - level
     - The synchronizer resets to 1, and RUNNING reads it after an APB reset
       as BUSY reads the core busy level.

BUSY is a ``pclk`` flag that is set by an accepted START and cleared in the
cycle DONE is set, or by a core reset. After an APB reset, BUSY also reads
the synchronized core busy level until that level has been sampled low.

Reset rules
~~~~~~~~~~~

Each reset asserts asynchronously and is released through ``rld_reset_sync``
(two flops) in its own domain. These rules keep a reset of one domain from
disturbing the other:

1. The core reset sets the core-in-reset flag. While its synchronized value
   is 1, START is refused with PSLVERR, a start request that has not been
   acknowledged is dropped, and the ``pclk`` half of both handshakes is idle.
2. The core accepts only a start request that it has seen low since its
   reset ended, so a request left high across a core reset never starts a
   second brick.
3. The configuration registers and the start request take the APB reset
   synchronously, and only once a pending start handshake has completed. The
   status, interrupt and handshake acknowledge logic take it asynchronously.
4. After a reset of its domain, each side treats the present request level
   of the other side as already seen, so a done is never posted twice.
5. The core busy level is synchronized into ``pclk``. After an APB reset,
   BUSY and the configuration write lock hold until that level has been
   sampled low, so software cannot start a brick while an earlier one is
   still running and take its DONE for the new brick.
6. The core-in-reset flag is used only after its two ``pclk`` flops, and
   each APB access has one accept-or-reject decision, registered in the
   setup phase, which drives both PSLVERR and the effect. An APB reset that
   meets either phase of the access clears that decision, so the access ends
   with PSLVERR and no effect. A START answered with OKAY is therefore never
   dropped without a report, and no access acts on a configuration that the
   reset is clearing.
7. An accepted start that a core reset cancels before the core has
   acknowledged it is reported as ABORTED.

A reset of one domain alone has these effects:

Core reset alone
   Any brick is aborted. The pipeline, the FIFO, the sequencer and both
   slaves are cleared, and ``win_tready``, ``cmp_tready`` and ``out_tvalid``
   are low until the release (and the slaves stay closed until the next
   start). The configuration registers keep their values. On the APB side
   BUSY falls, and ABORTED is set for an outstanding START, also for one that
   was accepted but not yet acknowledged. A brick whose last beat has left but whose done has not
   yet crossed is reported as aborted (ABORTED, with DONE if the request was
   already seen), or as complete if the APB side copied its flags before the
   reset reached them. The core's aborted flag reads 1 while the core is in
   reset for this reason. The sources must begin the next brick
   from its first beat, because the engine does not drain the rest of the
   aborted one.

APB reset alone
   The registers return to their reset values and ``irq`` falls. A brick in
   flight runs to its end with the configuration it was started with. Its
   DONE is posted only if its request reaches the APB side after the APB
   logic leaves reset, two ``pclk`` edges after ``presetn`` rises. An
   earlier request is treated as seen. BUSY reads 1 until the core's busy
   level has been seen low.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Both clocks must run during either reset. Each length is given in cycles of
both clocks, and the two figures stand for the same time at the nominal
rates. At other rates (Clocks and clock gating) a reset must last both of
its figures.

.. list-table::
   :header-rows: 1

   * - reset
     - ``pclk`` cycles
     - ``clk`` cycles
     - time
   * - ``rst_n``
     - 4
     - 12
     - 80 ns
   * - ``presetn``
     - 10
     - 30
     - 200 ns

The core reset clears the ``clk`` logic as it asserts, so its length is set
by the ``pclk`` side, which must act on the core-in-reset flag before the
core leaves reset. One ``pclk`` cycle is needed for the flag to be sampled at
all, two for its synchronizer, and one for the registered decision that
drops a pending start, clears BUSY and sets ABORTED. That is 4 ``pclk``
cycles, 80 ns, or 12 ``clk`` cycles.

The APB reset must wait for a start handshake that is still running. In the
worst case a start is accepted just before the reset, and the handshake
still has four transfers to make, each through a two-flop synchronizer and
one register, so each takes at most three cycles of the receiving clock. The
synchronous reset of the configuration and the request then takes one more
``pclk`` edge:

::

   3 clk + 3 pclk + 3 clk + 3 pclk + 1 pclk = 6 clk + 7 pclk = 40 + 140 = 180 ns

This is rounded up to 10 ``pclk`` cycles, 200 ns, or 30 ``clk`` cycles.

Clocks and clock gating
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - port
   * - ``clk``
     - 150 MHz
     - 6.666 ns
     - south edge, centre
   * - ``pclk``
     - 50 MHz, asynchronous to ``clk``
     - 20 ns
     - west edge

Both clocks may run at any rate up to their rated ones, in any ratio.

The core clock passes a root clock gate (``rld_clock_gate``, an
``sg13g2_slgcp_1``) placed next to the ``clk`` port. The gate opens when the
core accepts a start and closes when the brick has ended and the output port
register is empty. It also opens when the core accepts a self-test and closes
after the test's last fail flag has been copied. Synthesis adds
register-level clock gates below it.

.. list-table::
   :header-rows: 1

   * - branch
     - contents
   * - gated
     - the four tiles, the twelve SRAMs, and the top's datapath (window
       control, tap feeders, companion ring, output FIFO and output port
       register)
   * - free-running
     - the sequencer, the stream handshakes and skid buffers, the
       synchronizers, the reset logic, the root gate's enable and the
       self-test's start and done handshakes

The clock tree is balanced against the tiles' insertion delay, so the
top's registers at the tile ports see the clock of the tile registers. The
SRAM clock pins are the exception described under Read path and SRAM clocks.
``test_mode`` opens the root clock gate through its test enable. The
register-level clock gates that synthesis adds at both levels open with
``scan_en``, so that with ``test_mode`` high and ``scan_en`` low both levels
work as in functional mode, as the RTL does.

Idle power
~~~~~~~~~~

The engine is idle when it is enabled (ENABLE set), both clocks run and no
brick is in flight. Only the free-running branch toggles then, and the SRAM
enables are low. The specification's limit is idle power at most 15% of the
full-load standard-cell power, both taken at the slow corner. Idle power
counts the standard cells and the SRAMs. Full load is the sustained workload
of the testbench.

``make check-idle`` takes both figures from the final netlists and
parasitics of both levels at the slow corner, with the activity of the
workload run (``+test=workload``, seed 1). The busy window runs from 1,297.1
to 90,467.6 ns, while bricks stream, and the idle window from 90,677.1 to
179,997.1 ns, after the last brick, with the engine enabled and both clocks
running.

.. list-table:: Idle ratio, top run 41 and tile run 12 (release 1.1)
   :header-rows: 1

   * - figure
     - value
   * - full-load power, all
     - 213.493 mW, of which 62.685 mW in the SRAMs and 0.127 mW leakage
   * - full-load standard-cell power
     - 150.808 mW (173.681 mW in release 1.0)
   * - idle power, cells and SRAMs
     - 4.959 mW, of which 0.016 mW in the SRAMs
   * - idle ratio
     - 3.29% (limit 15%)
   * - lane latency
     - 26 cycles from the last tap for lane 0's pixels, 25 for the other
       lanes, 25 a beat in every lane and both sweeps (``make
       check-latency``, limit 26 for every pixel)
   * - registers cloned from placed timing
     - none: the worst path through a configuration or feeder select
       register had 2.283 ns of placed setup slack at the top and 0.579 ns
       in the tile, above the cloning threshold of 0.150 ns (``clones.txt``
       of each level's reports)

The idle ratio rose from 2.90% in release 1.0 because the full-load power fell
by 23 mW while the idle power stayed near 5 mW. On the ECO'd top of release
1.2 the figures were 213.494 mW in all, 150.809 mW of cells at full load and
4.960 mW idle, 3.29%. Release 1.4's figures, with the self-test, are in the
run record *Top runs 42 to 50, grade top runs 7 to 12*.

175 MHz speed grade
~~~~~~~~~~~~~~~~~~~

Release 1.3 adds a 175 MHz speed grade beside the 150 MHz macro. Its
function is the 150 MHz macro's, built from the same sources (from release
1.4 with the memory self-test), and it is a drop-in for the same place on the
chip: each level keeps release 1.2's outline and pins (LEF
``SIZE`` and every ``PIN`` shape), the tile row, the SRAM places and the
channels. Only the period of ``clk`` moves. ``pclk``, the scan shift clock,
the uncertainty, the derates and the ports' external delays in nanoseconds
are those of the 150 MHz macro. The figures that the constraints derive from
the core period are derived again:

.. list-table::
   :header-rows: 1

   * - figure
     - 150 MHz
     - 175 MHz
     - rule
   * - ``clk`` period
     - 6.666 ns
     - 5.714 ns
     -
   * - ``presetn`` spread and the bounds of both crossings
     - 6.666 ns
     - 5.714 ns
     - one core period
   * - data slew at the top
     - 1.0 ns
     - 0.857 ns
     - 15% of the core period
   * - ``rst_n`` minimum length
     - 12 ``clk`` cycles, 80 ns
     - 14 ``clk`` cycles, 80 ns
     - 4 ``pclk`` cycles (Minimum reset lengths)
   * - ``presetn`` minimum length
     - 30 ``clk`` cycles, 200 ns
     - 35 ``clk`` cycles, 200 ns
     - 10 ``pclk`` cycles; the handshake takes 6 ``clk`` and 7 ``pclk``
       cycles, 174 ns at 5.714 ns
   * - tile port budgets
     - Tile port budgets
     - Tile port budgets at 5.714 ns
     - register-to-register share of 5.514 ns

The lane latency stays 25 cycles a beat and 26 for lane 0's pixels, and no
stage is added to the lane. The grade's constraints are
``constraints/rld_tile_175.*.sdc`` and ``constraints/rld_top_175.*.sdc``, its
layout settings ``flow/rld_tile_175`` and ``flow/rld_top_175``, which include
the 150 MHz levels' settings and use their scripts.

Paths at 5.714 ns
^^^^^^^^^^^^^^^^^

Release 1.2's routed tile and ECO'd top were timed at 5.714 ns with the
grade's constraints and no new layout (``make grade-study`` at release 1.3's
commit; at head it times the 150 MHz levels of the build), at the slow
corner with scan flops, clock gates, 5% derates and 0.2 ns of setup
uncertainty. The tile was timed alone with the grade's port budgets, the top
with the tiles' views, and both flat. Each class gives the worst slack and
the number of failing endpoints. The flat figures count each of the four
tiles.

.. list-table:: Release 1.2 at 5.714 ns (grade study)
   :header-rows: 1

   * - path class
     - tile alone
     - top with tile views
     - flat
   * - coefficient and mode fan-out
     - -0.502 ns, 90
     - met
     - -0.502 ns, 360
   * - multipliers and adder trees
     - -0.431 ns, 65
     - met
     - -0.431 ns, 249
   * - divider steps
     - -0.366 ns, 86
     - met
     - -0.367 ns, 344
   * - companion pixel, ring to tiles
     - +0.088 ns
     - -0.392 ns, 4
     - -0.388 ns, 4
   * - core reset release into the tiles
     - +0.076 ns
     - -0.160 ns, 2
     - -0.160 ns, 14
   * - SRAM read
     - no SRAM
     - +0.078 ns
     - +0.078 ns
   * - SRAM write, x-tap exchange, crossings
     - met
     - met, above +0.3 ns
     - met, above +0.3 ns
   * - stream and APB ports
     - no such port
     - +0.210 ns
     - +0.133 ns

Every failing path inside the tile ends in the datapath of the axis filters
or the divider, and starts at a coefficient register, a filter stage or the
divider's own registers. The top's own paths all meet, but the two that cross
into the tiles: the companion pixel, whose lane select drives the ring's
read mux and then 2 mm of weakly buffered wire (3.3 ns of it in five small
cells), and the core reset, whose synchronizer reaches the four tiles through
a chain of twelve small buffers and then the tile's own reset tree (1.85 ns
of ``buf_1`` and ``buf_2`` cells). The SRAM read meets with 0.08 ns to spare.

SRAM clocks at 5.714 ns
^^^^^^^^^^^^^^^^^^^^^^^

With the SRAM clock balanced to its read register, the read path of Read
path and SRAM clocks leaves -0.31 ns at 5.714 ns (5.714 - 5.22 - 0.20 -
0.26 - 0.35). The read path therefore needs the SRAM clock early by at least
0.31 ns plus the wire and the skew to its read register. The grade keeps
release 1.2's aim of 0.8 ns ahead of the mean arrival at each SRAM's read
registers (``CTS_SRAM_ADVANCE``). The input setup paths, which had about
4 ns at 6.666 ns, keep about 3 ns at 5.714 ns less the advance, and the
advance still covers the inputs' hold shortfall of up to 0.74 ns. What each
SRAM's clock pin gets in the grade's layout is in Grade closure.

Closure plan
^^^^^^^^^^^^

The plan follows the table above, in this order. Each step is judged at
placement and global route at the slow corner, and the layout is routed only
when placed setup is within 5% of the period (no worse than -0.286 ns) and
global routing has no overflow beyond release 1.2's 7 gcells at the top.

.. list-table::
   :header-rows: 1

   * - step
     - classes
     - what it does
   * - tile synthesis
     - coefficient fan-out, multipliers and adder trees, divider
     - synthesis at release 1.2's target with the grade's 0.952 ns taken off
       every path that ends in the filters or the divider
       (``flow/rld_tile_175/synth.sdc``), since synthesis at 5.714 ns for
       all paths grows the tile's cells by 2.1%, beyond the 1.4% that the
       fixed outline allows within two points of 68% at the floorplan
   * - placed repair
     - every class
     - repair of the placed levels at 5.714 ns, as in release 1.2
   * - register cloning
     - coefficient and mode fan-out, companion lane select
     - a copy of a configuration, feeder select or ring lane select
       register beside half of its loads where its worst placed path has
       less than 0.15 ns of setup slack; each copy joins its scan chain
       behind its original
   * - tile budgets
     - companion pixel, core reset
     - the tile's input budgets give the top 4.614 ns for the companion
       pixel and 3.2 ns for the core reset (Tile port budgets at 5.714 ns),
       so that the top's repair sizes the long wires and the tile's the
       reset tree
   * - clock tree
     - SRAM read
     - the SRAM clocks about 0.8 ns ahead of their read registers, the tiles'
       clock pins within 0.05 ns and the top's registers within 0.24 ns, as
       in release 1.2
   * - RTL change
     - none
     - only where no other step reaches; none was needed

Grade closure
^^^^^^^^^^^^^

The grade closed with the plan's first steps and no RTL change (run record
*Grade runs 1*). The tile was synthesized with the failing groups' margin,
repaired at placement to -0.094 ns and routed, and neither level cloned a
register. The top needed two changes of its own: its layout gives ``scan_en``
the whole period and cuts the enable's ``pclk`` copy from the ``clk`` flops,
and its clock trim lets a trim buffer give 0.20 ns of slew at the slow corner,
so that the trim settles.

.. list-table:: Grade tile run 3 and top run 6, slow corner
   :header-rows: 1

   * - figure
     - 150 MHz (release 1.2)
     - 175 MHz grade
   * - tile cells at synthesis, area
     - 20,792, 307,004 um2
     - 21,234, 311,440 um2 (+1.44%)
   * - tile utilization at the floorplan
     - 69.0%
     - 69.8%
   * - placed setup, tile
     - not recorded
     - -0.094 ns
   * - registers cloned from placed timing
     - none
     - none; worst placed slack through a coefficient register 0.172 ns,
       through a configuration or feeder select register of the top
       1.506 ns, both above the threshold of 0.150 ns
   * - sign-off setup, tile and top
     - +0.556 ns, +0.627 ns
     - +0.151 ns, +0.053 ns
   * - sign-off hold
     - +0.051 ns, +0.051 ns
     - +0.054 ns, +0.054 ns
   * - flat timing, setup and hold
     - +0.450 ns, +0.057 ns
     - +0.069 ns, +0.061 ns
   * - spread of the top's ``clk`` registers
     - 0.232 ns
     - 0.278 ns (1.971 to 2.249 ns)

The SRAM clock pins came 0.42 to 0.89 ns ahead of their read registers and
0.36 to 0.86 ns ahead of the registers that drive their inputs at the slow
corner (flat timing), and 0.17 to 0.37 ns and 0.15 to 0.35 ns at the fast
corner. The least advances are those of the ring's third SRAM (0.42 ns) and
the window's eighth (0.42 ns against its read registers on the mean), whose
read sets the grade's worst flat path (+0.069 ns). The input paths keep over
0.3 ns of setup slack, and hold at the SRAM inputs is met at the fast corner.

Tile port budgets at 5.714 ns
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A register-to-register path across the tile's edge has 5.714 - 0.2 =
5.514 ns. The split follows the inside delays of release 1.2's routed tile
(in brackets) and leaves the top the rest.

.. list-table::
   :header-rows: 1

   * - ports
     - outside (ns)
     - inside (ns)
     - argument
   * - ``in_valid``, ``in_row``, ``in_group``, ``in_taps``, ``cfg_load``,
       ``cfg_mode``, ``cfg_coef``
     - 2.5
     - 3.014
     - the feeder register is at most 0.4 mm from the pin; the tile's input
       registers need under 2.0 ns (1.99)
   * - ``rst_n``
     - 3.2
     - 2.314
     - the top's reset tree spans the tile row; the tile's reset tree must
       reach every register (2.24 with small buffers)
   * - ``lane_id``
     - 0.1
     - 5.414
     - tie cells beside the pins
   * - ``y_out``, ``y_lanes``
     - output 4.314, input 4.314
     - 1.2 on each side
     - 1.2 ns in the sending tile (0.84), 3.114 ns in the top and 1.2 ns in
       the receiving tile (0.69)
   * - ``cmp_pixel``
     - 4.614
     - 0.9
     - the ring's read register across the SRAM and feeder bands; the tile
       register sits at the pin (0.81)
   * - ``out_pixel``, ``out_valid``
     - output 4.314
     - 1.2
     - the result register (0.95) to the transport register
   * - ``scan_in``
     - 4.0
     - 1.514
     - static in this mode, as at 150 MHz (0.86)
   * - ``scan_out``
     - output 3.466
     - 2.048
     - static in this mode, as at 150 MHz (1.27)

In the shift mode the scan ports keep 15 ns and the functional ports these
functional budgets, as at 150 MHz.

Test
----

Full scan covers both levels and both clock domains. Every chain holds flops
of one clock domain, and no chain is longer than 1,000 flops. Each tile has
four chains on its scan ports, stitched by location inside the tile. The
top logic has six more chains, which gives 22 chains at the top's scan
ports (``TOP_SCAN_CHAINS``). Top chains 0 to 15 run through tile i / 4, chain
i mod 4, and chains 16 to 21 belong to the top logic.

When ``test_mode`` is high, the reset synchronizers pass the port resets
straight through, the root clock gate is open and the SRAM enables are held
low. The register-level clock gates of both levels open while ``scan_en`` is
high, for the shift. Outside the shift both levels keep their function in
test mode, so a capture cycle loads a gated register only on its own enable,
and the enables and the logic in front of them can be tested. A tile has 129
register-level clock gates in front of 1,025 of its 2,670 registers, and
reads ``test_mode`` nowhere. No chain ends on the first stage of a
synchronizer. Scan shift runs both clocks at 25 MHz (mode ``shift``). The
scan ports are on the west edge, north of the APB pins, with their port
buffers in a strip along that edge, and the tile chains reach them through
the feeder band.

The shift mode holds ``test_mode`` and ``scan_en`` at 1 and times the chains
from the scan ports through the scan inputs of every flop at 40 ns. The
kit's scan flops check setup and hold on their functional input whatever
their scan enable holds, so the same mode also times every path into a
functional input, with the functional ports at their functional budgets and
every clock gate open. This covers the capture cycle at the test clock. The
following are not timed in test mode:

* a capture at the functional clock, since no at-speed test is planned;
* the enables of the register-level clock gates with ``scan_en`` low, which
  only the functional mode times;
* hold from the reset ports, which the tester changes only with both clocks
  stopped (their spread is bounded at 20 ns).

Memory self-test
----------------

The memory self-test writes and reads all twelve SRAMs at the core clock and
reports one fail flag for each. Software starts it over APB, and its
sequence, registers and outcome are given in Chuncheon-RLD interface,
section Memory self-test. It adds a controller, ``rld_mbist`` (``u_mbist``),
and a collar at each SRAM, ``rld_mbist_collar`` (``u_collar`` beside
``u_sram`` in each plane of the window and each ring position).

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - contents
   * - controller, handshakes
     - ``clk``, free-running
     - start synchronizer and acknowledge, RUNNING level, done request,
       busy level to ``pclk``
   * - controller, sequence
     - ``clk`` behind the root gate
     - March C- element, direction and last-address flag, the broadcast
       step, the drain of the last read and the held fail vector
   * - collar, one for each SRAM
     - ``clk`` behind the root gate
     - step registers, the read check delayed by the read latency, the
       sticky fail flag; the write and expected words are formed from the
       step
   * - ``rld_sram``
     -
     - a multiplexer on ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR`` and
       ``A_DIN``, selected by the collar

The controller broadcasts only the step: active, read or write, address,
background, polarity and a clear at the start of each test, 14 bits in all.
Each collar registers the step once beside its macro and forms from it the
64-bit write word and the expected word, so the 64-bit words stay local to
each SRAM. The collar compares the expected word, delayed by the two cycles
from its step register to the read register, with the window's or the ring's
existing read register of that SRAM. No load is added on ``A_DOUT``, whose
read sets the margin of the 175 MHz grade.

The collar drives its macro through a multiplexer in ``rld_sram`` rather
than through the macro's own BIST port. The kit's timing view times
``A_DOUT`` from ``A_CLK`` only and the ``A_BIST_*`` inputs against
``A_BIST_CLK``, so a read clocked through ``A_BIST_CLK`` would be timed only
if both clock pins shared one net and one clock advance, while the tree and
the SRAM clock advance (Read path and SRAM clocks) handle one clock pin a
macro. The multiplexer is timed as it stands. It lies on the inputs' setup
paths, which keep several ns of slack after the advance (SRAM clocks at
5.714 ns), and adds to their hold margin.

Sequence and timing
~~~~~~~~~~~~~~~~~~~

Edges are counted from E0, the ``clk`` edge at which the core accepts the
test's request (the acknowledge rises). The root gate's enable follows the
accept at once, so the gated branch passes E1 and later edges.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - E0
     - request accepted, RUNNING level and clock request set
   * - E1
     - first gated edge: clear and step 0 broadcast
   * - E2
     - the collars take the clear and step 0
   * - E1 + k
     - step k broadcast, k = 0 to 5,119, one access a cycle with no idle
       cycle between elements or backgrounds
   * - E5121
     - broadcast inactive
   * - E5122 to E5124
     - the last read passes the macro, the read register and the fail flag
   * - E5125
     - the held fail vector is loaded, the clock request falls, last gated
       edge of the test
   * - E5126
     - done request raised

The test therefore takes 5,126 ``clk`` cycles from the accept to the done
request, 29.29 us at 175 MHz and 34.17 us at 150 MHz. The broadcast crosses
the SRAM band in one cycle: its registers stand at the middle of the twelve
collars, at (1,324.9, 480.1) um, 1.22 mm (x plus y) from the farthest
collars' registers in the corners of the SRAM band. The collar's step
register drives the multiplexers along the macro's pin edge, and the
comparison reads the read registers along the same edge.

When ``test_mode`` is high the collars select the brick's inputs, so scan
shift and capture see the macros as without the self-test, with their
enables held low. Every register of the controller and the collars is a scan
flop in a chain of its clock's branch. The sequence registers and the collars
sit behind the root gate and load only while a test runs, so synthesis gates
them with register-level clock gates during bricks, and the root gate stops
them while the engine is idle. The handshake registers run on the
free-running branch, as the brick's do.

Floorplan of the self-test
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout places the self-test from its data flow
(``flow/rld_top/mbist_place.tcl``, which finds each unit by its instance
name). The registers of each collar stand in the first free row beyond its
SRAM's read registers, centred on the macro's pin edge, since the collar
drives the macro's inputs and reads the registers along that edge. The
controller's broadcast registers stand in the free row nearest the mean
position of the twelve collars, in the logic channel between SRAM rows 2 and
3. The placer puts the rest of each unit by its connections.

Lane count
----------

The lane count is the parameter ``LANES`` in ``rld_pkg``, read by both
levels. The planned value is 4. The value 2 is also supported, at two slots
a beat and half the throughput, with a y line buffer of 6 rows x 16 groups x
16 bits = 1,536 bits per tile instead of 768. A second build sets it with
the define ``RLD_LANES``.

``LANES`` stays 4 unless the first synthesis puts the two-lane total nearer
the requirements' 130,000 cells than the four-lane total. With T cells a tile
and 22,000 in the top, and a two-lane tile of about the same size, that
happens when 108,000 - 2T < 4T - 108,000, which is a tile above 36,000
cells. The throughput goal is stated per lane, as
plane cycles times lanes at most 1024 (``FIGURE plane_cycles`` times
``FIGURE lanes`` from the sustained workload). Four lanes give 256 x 4 and
two lanes 512 x 2.

Deviation
~~~~~~~~~

The requirements accept 2 to 4 lanes. ``LANES`` = 3 is rejected at
elaboration, because a 32-pixel row does not divide into groups of three
pixels. Values 2 and 4 are supported and tested. At two lanes the first pixel
of every beat takes 27 cycles from its last tap, one over the lane latency
limit (``make check-latency-lanes2`` fails on it), because its last tap is
read two slots before the slot that completes the beat.

Floorplan
---------

The die is a 1.4:1 rectangle, fixed at RTL freeze from the synthesized area.
The first estimate is 2.6 x 1.86 mm (4.8 mm2). From south to north it holds
four bands, and each band of top logic is sized from the synthesized area
of its contents at no more than 60% utilization.

.. list-table::
   :header-rows: 1

   * - band
     - height (estimate)
     - contents
   * - south band
     - 160 um
     - stream pins, skid buffers, sequencer, SRAM address registers, output FIFO
   * - SRAM band
     - 535 um
     - twelve SRAMs in three columns and four rows, with their read registers
   * - feeder band
     - 80 um
     - tap feeders, x-tap exchange between the tiles
   * - tile row
     - 1,035 um
     - four tiles, lanes 0 to 3 from west to east
   * - core margins
     - 50 um
     - north and south edges together
   * - die
     - 1,860 um
     -

The heights are derived as follows:

* The south band holds about 230,000 um2 of cells, of which the listed units
  take about 180,000. At 60% that needs 383,000 um2, which is 152 um over
  the core width of 2,520 um, rounded up to 160 um. The output FIFO may
  move into a strip beside the SRAM band if that shortens the die.
* The SRAM band is four macro rows of 118.78 um and one logic channel of
  60 um, 4 x 118.78 + 60 = 535 um. Three columns of 784.48 um take 2,353 um
  of the width.
* A tile of 27,000 cells at an estimated 15.6 um2 a cell has 0.42 mm2 of
  cells, which is 0.62 mm2 at 68% utilization. Four tiles and three
  channels of 40 um fit in 2,520 um, so a tile is about 600 um wide and
  0.62 mm2 / 0.6 mm = 1,035 um high.
* The die height is then 1,860 um, and 1.4 x 1.86 mm gives the width of
  2.6 mm.

The layout corrected these estimates (top run 2). The tile synthesized to
20,155 cells and is 600 x 910.98 um at 67.6% utilization at the floorplan.
With the line buffers of release 1.1 it has 20,792 cells and fills the same
outline to 69.0% at the floorplan.
The feeder band had to grow to 170 um, because it carries the horizontal
wires between the SRAM band and the tiles, and global routing did not finish
at 80 or 140 um. The die is 2,649.4 x 1,892.4 um (5.01 mm2, 1.4:1), with
channels of 30 um between the tiles. The document *Chuncheon-RLD top floorplan*
gives every band edge and the runs that fixed them.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze, derived from the synthesized and placed
areas as above:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,649.4 x 1,892.4 um, 5.014 mm2, 1.400:1
   * - tile
     - 600 x 910.98 um, 67.6% utilization at the floorplan
   * - channels between the tiles
     - 30.24, 29.76 and 30.24 um, without cells
   * - south band
     - 160.10 um
   * - SRAM band
     - 598.84 um: four SRAM rows of 118.78 um, two back-to-back gaps of
       21.08 um and a logic channel of 81.56 um
   * - feeder band
     - 171.18 um
   * - tile row
     - 910.98 um

The final layouts, tile run 5 and top run 23, are laid out on this outline.

SRAM band
~~~~~~~~~

The SRAM band has three columns of four rows. Row 1 faces south into the
south band, rows 2 and 3 face each other across the logic channel of at least
60 um, and row 4 faces north into the feeder band. The companion ring is
placed nearest the stream inputs and the window nearest the feeder band. The
read registers of each SRAM sit along its pins.

Tile row
~~~~~~~~

The four tiles are placed west to east in lane order, separated by plain
channels of at most 40 um that contain no cells. Tiles start at 68%
utilization, and their ports face the feeder band.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``clk`` and ``rst_n`` at the centre, the window, companion and result
       streams
   * - west
     - ``pclk``, ``presetn``, APB, ``irq`` (APB registers and synchronizers in
       the south-west corner), then ``test_mode``, ``scan_en``, ``scan_in``
       and ``scan_out`` north of them
   * - north, east
     - none

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Tiles route on Metal1 to Metal5, and their supply pins are Metal5 straps. The
top routes up to TopMetal2. Its grid has TopMetal2 straps as the supply pins,
TopMetal1 straps over the whole die, and Metal5 straps over the SRAMs,
crossing their Metal4 supply pins. TopMetal2 lines wider than 5 um are kept
5 um apart where they run side by side for more than 50 um, in straps and
rings too.

The static IR drop must not exceed 3% of the supply on any rail. A tile cell
sees the drop of the top's grid plus that of the tile's grid, so the limit is
divided as 1.5% for the top and 1.5% for each tile.

Timing targets
--------------

Every target holds at the slow corner (1.08 V, 125 C), and hold is also met
at the fast corner.

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - ``clk``
     - 150 MHz (6.666 ns)
   * - ``pclk``
     - 50 MHz (20 ns), asynchronous to ``clk``
   * - modes
     - ``func``, and ``shift`` with both clocks at 25 MHz
   * - uncertainty
     - 200 ps setup, 50 ps hold
   * - on-chip variation
     - 5% derating
   * - stream inputs, against ``clk``
     - 2.7 ns input delay
   * - stream outputs, against ``clk``
     - 3.0 ns output delay
   * - APB and ``irq``, against ``pclk``
     - 9 ns in and out
   * - ``rst_n``, against ``clk``
     - 1.0 ns input delay, with setup and removal timed: the chip's reset
       controller releases it from a register on ``clk``, and the two-flop
       synchronizer still takes a release that comes without one
   * - ``presetn``
     - asynchronous, at most one core clock period of spread
       (6.666 ns) from the mean ``pclk`` arrival, no removal check
   * - data slew at the top
     - 1.0 ns (15% of the period) at every corner; long wires driven by
       small cells otherwise reach 2.3 ns, where their delay depends on
       the extraction
   * - shift-mode port budgets
     - 10 ns in and out at the top's scan ports, against the clock of each
       chain's flops, a quarter of the 40 ns shift period for the tester;
       the functional ports keep their functional budgets, and both resets
       are bounded by 20 ns, half the period, since the tester changes them
       only with the clocks stopped

Budgets
-------

The plan's sizes, and what synthesis and layout made of them in tile run 5
and top run 23. The first synthesis kept ``LANES`` at 4 by the rule under
Lane count (cell counts in the document *Cell count*).

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - built
   * - tile
     - 27,000 cells, 0.62 mm2 at 68% utilization
     - 20,155 cells at synthesis, 23,118 routed, 600 x 910.98 um
       (0.547 mm2) at 67.6%
   * - top logic
     - 22,000 cells, of which the output FIFO is about 5,000
     - 13,206 cells at synthesis, of which the output FIFO is about 5,000
   * - SRAMs
     - 12 x 0.0932 mm2 = 1.118 mm2
     - as planned
   * - total cells
     - 4 x 27,000 + 22,000 = 130,000
     - 4 x 20,155 + 13,206 = 93,826 at synthesis
   * - die
     - about 4.8 mm2 (2.6 x 1.86 mm)
     - 5.014 mm2 (2,649.4 x 1,892.4 um), see Outline at RTL freeze

Tile port budgets
-----------------

The input and output delays of the tile's ports follow from the clock period,
the stage table under Lane latency and the wire from the feeder band to each
tile port. Each cycle that crosses the tile's edge is split between the tile
and the top, and the document *Tile port budgets* derives the split. The feeder
inputs get 3.0 ns outside the tile, the x-tap exchange 4.966 ns on the sending
side and 4.0 ns on the receiving side, the companion pixel 4.0 ns and the
results 4.966 ns. In the shift mode the scan ports get 15 ns.
