Chuncheon-RLD interface
=======================

The engine has three AXI4-Stream ports on the core clock, an APB3 slave and an
interrupt on the APB clock, and the test ports. Software programs a depth,
a sweep mode and twelve coefficients over APB and writes START. The engine
then takes one brick on the window and companion streams and returns the
result brick on the result stream. Beat layout, brick order and arithmetic
are given in Chuncheon-RLD specification, sections Data format and arithmetic
and Streams and brick order.

Top-level ports
---------------

All ports of ``rld_top``. Port timing is given in Chuncheon-RLD
specification, section Timing targets.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - south, centre
     - core clock, 150 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south, centre
     - core reset, active low; asserted at any time, released from a
       register on ``clk`` within 1.0 ns of the clock (the block still
       synchronizes the release)
   * - ``pclk``
     - in
     - 1
     -
     - west
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - west
     - APB reset, active low
   * - ``win_tdata``
     - in
     - 64
     - ``clk``
     - south
     - window stream data
   * - ``win_tvalid``
     - in
     - 1
     - ``clk``
     - south
     - window stream valid
   * - ``win_tready``
     - out
     - 1
     - ``clk``
     - south
     - window stream ready, from a register
   * - ``win_tlast``
     - in
     - 1
     - ``clk``
     - south
     - last beat of the window brick
   * - ``cmp_tdata``
     - in
     - 64
     - ``clk``
     - south
     - companion stream data
   * - ``cmp_tvalid``
     - in
     - 1
     - ``clk``
     - south
     - companion stream valid
   * - ``cmp_tready``
     - out
     - 1
     - ``clk``
     - south
     - companion stream ready, from a register
   * - ``cmp_tlast``
     - in
     - 1
     - ``clk``
     - south
     - last beat of the companion brick
   * - ``out_tdata``
     - out
     - 64
     - ``clk``
     - south
     - result stream data
   * - ``out_tvalid``
     - out
     - 1
     - ``clk``
     - south
     - result stream valid
   * - ``out_tready``
     - in
     - 1
     - ``clk``
     - south
     - result stream ready
   * - ``out_tlast``
     - out
     - 1
     - ``clk``
     - south
     - last beat of the result brick
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - west
     - APB address
   * - ``psel``
     - in
     - 1
     - ``pclk``
     - west
     - APB select
   * - ``penable``
     - in
     - 1
     - ``pclk``
     - west
     - APB enable
   * - ``pwrite``
     - in
     - 1
     - ``pclk``
     - west
     - APB write
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - west
     - APB write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - west
     - APB read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - west
     - tied to 1
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - west
     - APB error response
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - west
     - interrupt, level, from a ``pclk`` register
   * - ``test_mode``
     - in
     - 1
     - static
     - west, north of APB
     - test mode
   * - ``scan_en``
     - in
     - 1
     - shift
     - west, north of APB
     - scan enable
   * - ``scan_in``
     - in
     - 22
     - shift
     - west, north of APB
     - scan chain inputs
   * - ``scan_out``
     - out
     - 22
     - shift
     - west, north of APB
     - scan chain outputs

In the RTL, scan chains 0 to 15 are connected to chain i mod 4 of tile i / 4,
and chains 16 to 21 belong to the top logic. Their ``scan_out`` bits are
tied to 0 in the RTL and connected when the chains are stitched.

Streams
-------

The three streams are AXI4-Stream with ``tdata``, ``tvalid``, ``tready``
and ``tlast`` only. The window and companion ports are slaves with a
registered ``tready`` and a two-entry skid buffer. Both ``tready`` outputs are
low while no brick is in flight and while the core is in reset.

Each stream carries exactly DEPTH planes of 256 beats, and ``tlast`` is set
on the last beat only. The sweep mode selects what the streams carry:

.. list-table::
   :header-rows: 1

   * - MODE
     - window
     - companion
     - result
   * - 0 (forward)
     - estimate
     - raw image
     - ratio
   * - 1 (back)
     - ratio
     - estimate
     - new estimate

Ordering between the inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two slaves are independent, and the engine takes the companion about two
planes behind the window. A source must be able to deliver the window at
least 514 beats ahead of the companion, and must never hold the window back
to wait for the companion. A source that alternates window and companion
planes, or keeps the two streams in step, deadlocks the engine. The
companion may be offered from the first cycle of the brick. Gaps on
``win_tvalid``, ``cmp_tvalid`` and ``out_tready`` are allowed in any cycle
and do not change the results.

``tlast`` on the inputs
~~~~~~~~~~~~~~~~~~~~~~~

An input brick whose ``tlast`` comes early ends at that beat. The engine
treats the missing beats as zero and sets WIN_ERR or CMP_ERR. An input brick
without ``tlast`` on its last beat continues to be accepted, and its extra
beats are dropped up to and including the next beat with ``tlast``, with the
same error flag. A brick ends only after both inputs have delivered a beat
with ``tlast``. A source that stops before ``tlast`` keeps the engine busy
until a core reset. The result stream always carries DEPTH planes, except
after an abort.

Result stream on abort
~~~~~~~~~~~~~~~~~~~~~~

After an ABORT the result stream stays legal:

* a beat already offered (``out_tvalid`` high) is held until it is taken,
* the beats still in the FIFO and the pipeline are discarded,
* if the result packet is open, one more beat with zero data and
  ``out_tlast`` closes it,
* a brick aborted before its first result beat sends nothing.

The core samples the abort on the third or fourth ``clk`` edge after the
``pclk`` edge that ends the ABORT access. A beat loaded into the output port
register up to that edge is held until taken, and none is loaded after it.

A core reset drops ``out_tvalid`` at once and leaves the packet open. The
sink and both sources must start the next brick from its first beat after a
core reset.

APB registers
-------------

The slave is APB3 with ``pready`` tied to 1, so an access takes one setup
and one access cycle. The accept-or-reject decision of an access is
registered at the end of its setup phase (``psel`` high, ``penable`` low) and
drives both ``pslverr`` and the effect in the access phase. An APB reset
that meets the access in either phase refuses it. While the APB logic is in
reset, ``pslverr`` is held high and ``prdata`` low. Registers are 32
bits wide and are decoded on the full ``paddr``, so an address with
``paddr[1:0]`` not zero is unmapped. Reserved bits read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - bits
     - field
     - access
     - reset
     - description
   * - 0x000
     - CTRL
     - 0
     - ENABLE
     - rw
     - 0
     - allows START
   * -
     -
     - 1
     - MODE
     - rw
     - 0
     - sweep, 0 forward, 1 back
   * -
     -
     - 2
     - IRQ_EN
     - rw
     - 0
     - interrupt enable
   * -
     -
     - 8
     - START
     - w1, reads 0
     - 0
     - start a brick
   * -
     -
     - 9
     - ABORT
     - w1, reads 0
     - 0
     - abort the brick in flight
   * - 0x004
     - STATUS
     - 0
     - BUSY
     - ro
     - 1
     - a brick is started or in flight
   * -
     -
     - 1
     - DONE
     - w1c
     - 0
     - a brick has ended
   * -
     -
     - 2
     - WIN_ERR
     - w1c
     - 0
     - window ``tlast`` early or late
   * -
     -
     - 3
     - CMP_ERR
     - w1c
     - 0
     - companion ``tlast`` early or late
   * -
     -
     - 4
     - ABORTED
     - w1c
     - 0
     - a brick was aborted
   * -
     -
     - 5
     - LOCK_ERR
     - w1c
     - 0
     - configuration write refused while busy
   * -
     -
     - 6
     - CORE_RESET
     - ro
     - see text
     - the core is in reset
   * - 0x008
     - DEPTH
     - 10:0
     - DEPTH
     - rw
     - 1
     - planes in a brick, 1 to 1024
   * - 0x00C
     - ID
     - 31:16
     - CODE
     - ro
     - 0x524C
     - design code of the engine
   * -
     -
     - 15:8
     - MAJOR
     - ro
     - 0x01
     - major release number
   * -
     -
     - 7:0
     - MINOR
     - ro
     - 0x04
     - minor release number
   * - 0x010 + 4k
     - COEF0 to COEF11
     - 11:0
     - COEF
     - rw
     - 0
     - k = 0 to 3 z c0 to c3, 4 to 7 y c0 to c3, 8 to 11 x c0 to c3
   * - 0x040
     - MBIST_CTRL
     - 0
     - START
     - w1, reads 0
     - 0
     - start a memory self-test
   * - 0x044
     - MBIST_STATUS
     - 0
     - RUNNING
     - ro
     - 1
     - a self-test is started or running
   * -
     -
     - 1
     - DONE
     - w1c
     - 0
     - a self-test has ended
   * -
     -
     - 2
     - STOPPED
     - w1c
     - 0
     - a core reset stopped or cancelled a self-test
   * -
     -
     - 19:8
     - FAIL
     - ro
     - 0
     - bit 8 + k set: SRAM k failed (k = 0 to 7 window planes W0 to W7,
       8 to 11 companion ring C0 to C3)

ID reads 0x524C_0104 in release 1.4 (0x524C_0102 in releases 1.2 and 1.3),
so software can tell this engine and its revision apart without a side
channel. Release 1.1 has no ID register: there, 0x00C is unmapped, and a read
of it is refused with read data 0. Releases before 1.4 have no self-test, and
0x040 and 0x044 are unmapped there.

BUSY is set by an accepted START and cleared in the cycle DONE is set, or
when the APB side sees a core reset. After an APB reset it also reads the
core's busy level through a synchronizer that resets to 1, until that level
has been sampled low. It therefore reads 1 after an APB reset, for two
``pclk`` edges after the APB logic leaves reset if the core is idle, and
until its done handshake has completed, up to four ``clk`` and four ``pclk``
cycles after DONE is set, if a brick is in flight. CORE_RESET reads the core-in-reset
flag through its two ``pclk`` flops, which the APB reset does not clear.

At the end of a brick DONE is set together with the error flags and ABORTED
that the core reports for it. A core reset sets ABORTED alone, and only if a
START accepted since the last APB reset is still outstanding when the APB
side sees the core in reset. The status flags stay set until they are
cleared by a write of 1.

Error responses
~~~~~~~~~~~~~~~

An access that is refused completes with ``pslverr`` high and has no effect
at all, so a refused CTRL write changes no field and performs no action.
Reads of mapped addresses, writes to STATUS and MBIST_STATUS, and MBIST_CTRL
writes with START low are accepted, except while the APB logic is in reset
(last row).

.. list-table::
   :header-rows: 1

   * - case
     - other effect
   * - read or write of an unmapped address (0x048 to 0xFFF, and any address
       with ``paddr[1:0]`` not zero)
     - read data 0
   * - write to ID
     -
   * - DEPTH write with bits 10:0 equal to 0 or above 1024
     -
   * - START while BUSY reads 1
     -
   * - START with ENABLE written as 0 in the same CTRL write
     -
   * - START while an abort is pending
     -
   * - START while CORE_RESET reads 1
     -
   * - START while RUNNING reads 1
     -
   * - MBIST_CTRL START while BUSY, RUNNING or CORE_RESET reads 1
     -
   * - CTRL write while BUSY that would change MODE
     - sets LOCK_ERR
   * - DEPTH or COEF write while BUSY
     - sets LOCK_ERR
   * - any access whose setup or access phase ends while the APB logic is
       in reset (``presetn`` low, or the first two ``pclk`` edges after it
       rises)
     - read data 0

A write that matches several rows is refused once and sets LOCK_ERR if one
of them does.

START is judged on the ENABLE bit written with it, because both are in
CTRL. Writes to ENABLE and IRQ_EN are accepted while BUSY. ENABLE only
qualifies START, so clearing it does not stop a brick in flight.

Interrupt
~~~~~~~~~

``irq`` is a ``pclk`` register loaded with IRQ_EN and (DONE or WIN_ERR or
CMP_ERR or ABORTED). It follows a change of these bits one ``pclk`` edge
later. LOCK_ERR does not raise ``irq``. The APB reset holds ``irq`` low.

Memory self-test
~~~~~~~~~~~~~~~~

The self-test writes and reads all twelve SRAMs at once, at the core clock,
and reports a fail flag for each. It runs a March C- sequence over all 256
words: up, write 0; up, read 0 and write 1; up, read 1 and write 0; down,
read 0 and write 1; down, read 1 and write 0; up, read 0. A read and the
write that follows it at the same word take two consecutive cycles. The
sequence runs twice, first on a solid background (every bit of the word equal
to the written value) and then on a checkerboard (bit i of word a is the
written value inverted where i + a is odd). That is 5,120 accesses in 5,120
consecutive ``clk`` cycles for every SRAM. A read that differs from the
expected word in any bit sets the SRAM's FAIL bit, which stays set to the
end of the test.

The test finds every stuck-at bit, every transition fault, the aliasing of
two addresses and coupling faults between neighbouring words in the SRAM
arrays, their decoders and their read and write paths up to the read
registers. It runs at speed, through the same read registers as a brick. It
does not test the SRAMs' BIST inputs, the byte mask or the timing margin of
the read against the period beyond the clock it runs at. A test run with
``test_mode`` high reports every SRAM failed, because the collars then leave
the SRAMs to the brick's inputs with their enables low.

Software sequence:

1. Wait until BUSY and RUNNING read 0 and CORE_RESET reads 0.
2. Write MBIST_CTRL with START set. The write is refused while a brick or
   another test is started or running. An accepted START clears DONE,
   STOPPED and FAIL, and sets RUNNING at once.
3. Poll MBIST_STATUS until DONE or STOPPED reads 1. ``irq`` is not raised.
4. DONE with FAIL equal to 0 is a pass. A set FAIL bit names the failing
   SRAM. STOPPED means that a core reset stopped the test, which then has no
   result.
5. Write 1 to DONE or STOPPED to clear it.

The test destroys the contents of the SRAMs. A brick that follows a test,
and a test that follows a brick, give the same results as without the other,
because a brick never reads a word that it has not written. The engine
accepts no brick while a test is started or running, and no test while a
brick is.

The core accepts the test's request on the third or fourth ``clk`` edge
after the ``pclk`` edge that ends the START access, and raises the test's
done request exactly 5,126 ``clk`` cycles after accepting it. DONE is then
set on the third or fourth ``pclk`` edge after that. DONE is therefore set
between (5,128 ``clk`` + 2 ``pclk``) and (5,130 ``clk`` + 4 ``pclk``)
periods after the ``pclk`` edge that ends the START access: 34.22 us to
34.28 us at 150 MHz and 50 MHz, and 29.34 us to 29.39 us at 175 MHz. A read
of MBIST_STATUS returns the value at the end of its setup phase.

RUNNING reads 1 from the access of an accepted START until the edge that
sets DONE, or until the APB side sees the core in reset. After an APB reset it
also reads the core's test level through a synchronizer that resets to 1,
until that level has been sampled low, as BUSY does for a brick. In that case
RUNNING can still read 1 for up to four ``pclk`` cycles after DONE is set,
while the done handshake completes. Configuration registers (CTRL without
START, DEPTH, COEF) can be written while a test runs, and the test leaves
them as they are. A core reset leaves DONE, STOPPED and FAIL of an earlier
test as they are. FAIL is
loaded together with DONE from a value that the core holds steady while its
done request is high. That value reads as every SRAM failed while the core
is in reset, so a done that crosses during a core reset never reports a
pass.

Requests that meet
------------------

Where two requests can meet on one register or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - START while a start is pending or a brick is in flight
     - Refused (BUSY reads 1). LOCK_ERR is not set, unless the write also
       changes MODE.
   * - Configuration write while BUSY
     - Refused with LOCK_ERR. The brick uses the configuration copied when
       it started.
   * - START together with a new MODE in one CTRL write, while idle
     - Accepted, and the brick runs in the new mode.
   * - START together with ENABLE in one write, while ENABLE is 0
     - Accepted, and ENABLE is set.
   * - ABORT while idle (BUSY reads 0)
     - Ignored, completes with OKAY, no flag is set.
   * - START and ABORT in one write
     - While idle, the ABORT is ignored and the START is accepted. While
       BUSY, the whole write is refused.
   * - ABORT during a start handshake
     - The ABORT is accepted (BUSY reads 1). The core accepts the start and
       aborts the brick at once. It drains each input through its ``tlast``,
       sends no result beat, and ends with DONE and ABORTED.
   * - ABORT after the brick has ended (its last result beat taken and both
       inputs' ``tlast`` seen), before DONE is set
     - Accepted with no effect on the ended brick, which reports DONE without
       ABORTED. The abort level is cleared when BUSY falls and does not reach
       the next brick. An ABORT that the core samples before the brick ends,
       also while an input waits for its ``tlast``, aborts the brick.
   * - START in the cycle that DONE is set
     - An access whose setup phase ends at or before the edge that sets DONE
       sees BUSY and is refused. One whose setup phase ends after it is
       accepted. After an APB reset during the brick, BUSY reads 1 until the
       done handshake has completed (APB registers).
   * - Write of 1 to DONE, WIN_ERR, CMP_ERR or ABORTED in the cycle the same
       flag is set again
     - The new event wins and the bit stays set.
   * - Brick START in the access after an accepted MBIST_CTRL START, or
       MBIST_CTRL START in the access after an accepted brick START
     - Refused, because RUNNING and BUSY are set in the access phase of the
       accepted START.
   * - MBIST_CTRL START while DONE of an earlier test is set
     - Accepted. DONE, STOPPED and FAIL are cleared, and the new test reports
       on its own.
   * - Write of 1 to DONE of MBIST_STATUS in the cycle that a test's DONE is
       set
     - The new event wins and DONE stays set.
   * - MBIST_CTRL START accepted just before a core reset is seen on the APB
       side
     - The start completes with OKAY. It is then cancelled, or its test is
       stopped: RUNNING falls and STOPPED is set. A START whose setup edge is
       the one at which CORE_RESET rises is cancelled at its access edge:
       RUNNING does not rise and STOPPED is set there.
   * - Test done request crossing while a core reset arrives
     - Either DONE is set, with the test's FAIL bits or with every FAIL bit
       set, or STOPPED is set alone, depending on which level the APB side
       samples first. The order is free. DONE and STOPPED are never set by
       the same test, and a test cut short never reads as a pass.
   * - START accepted just before a core reset is seen on the APB side
     - The start completes with OKAY. It is then cancelled, or its brick is
       aborted, and BUSY falls with ABORTED set. A START whose setup edge is
       the one at which CORE_RESET rises is cancelled at its access edge:
       BUSY does not rise and ABORTED is set there.
   * - Done request crossing while a core reset arrives
     - The brick is reported either as complete (DONE alone) or as aborted
       (ABORTED, with or without DONE), depending on which level the APB side
       samples first. The order is free. The core's aborted flag reads 1 while
       the core is in reset, so a done that crosses during the reset never
       reports a complete brick with cleared flags.

Resets during handshakes
~~~~~~~~~~~~~~~~~~~~~~~~

The start handshake runs through four phases: S1 request raised and not yet
seen by the core, S2 request accepted by the core and the acknowledge not yet
seen on the APB side, S3 request lowered and the acknowledge still high, S4
acknowledge lowered and not yet seen on the APB side. The done handshake runs
through the same phases in the other direction (D1 to D4), with DONE set on
the APB side at the start of D2. The abort level runs through A1 (set, not
yet sampled by the core), A2 (the core drains the inputs) and A3 (the
aborted brick's done is crossing).

.. list-table::
   :header-rows: 1

   * - reset
     - phase
     - outcome
   * - ``rst_n``
     - S1 to S4, or a brick in flight
     - The brick is aborted, or never starts. BUSY falls and ABORTED is set.
       No brick starts after the release, because the core needs to see the
       request low first.
   * - ``rst_n``
     - D1
     - DONE alone, or ABORTED with or without DONE. The order is free.
   * - ``rst_n``
     - D2 to D4
     - DONE stays set and is not posted again.
   * - ``rst_n``
     - A1, A2
     - The brick ends at once without the drain. BUSY falls and ABORTED is
       set, and the sources restart from a new brick.
   * - ``rst_n``
     - A3
     - ABORTED is set, with DONE if the APB side had sampled the request.
   * - ``presetn``
     - S1 to S4
     - The handshake completes and the brick runs with the configuration it
       was started with. The configuration registers and the request reset
       once the handshake has completed. BUSY reads 1 until the core's busy
       level is seen low, and DONE is posted if it arrives after the
       release.
   * - ``presetn``
     - brick in flight
     - The brick runs to its end. BUSY reads 1 until the core's busy level is
       seen low.
   * - ``presetn``
     - D1
     - A request that reaches the APB side before the APB logic leaves
       reset, two ``pclk`` edges after ``presetn`` rises, is treated as seen,
       so this DONE is not posted. BUSY falls when the core's busy level is
       seen low.
   * - ``presetn``
     - D2 to D4
     - DONE is cleared by the reset and not posted again.
   * - ``presetn``
     - A1
     - The abort takes effect only if the core sampled it first. The order is
       free, and the brick ends either aborted or complete.
   * - ``presetn``
     - A2, A3
     - The abort completes. DONE and ABORTED are posted if the done arrives
       after the release.
   * - both
     - any
     - The brick is aborted and the registers return to their reset values.
       Neither DONE nor ABORTED is set.
   * - ``rst_n``
     - a self-test started or running
     - The test stops at once and the SRAMs return to the brick's control.
       RUNNING falls and STOPPED is set when the APB side sees the core in
       reset. DONE stays clear. A test START accepted before CORE_RESET reads
       1 is cancelled the same way. No test starts after the release, because
       the core needs to see the request low first.
   * - ``presetn``
     - a self-test started or running
     - The test runs to its end. RUNNING reads 1 until the core's test level
       is seen low. DONE and FAIL are posted if the test's done request
       arrives after the release. If it arrives during the reset it is
       treated as seen, and MBIST_STATUS reads 0 with the test's result lost.
   * - both
     - a self-test started or running
     - The test stops and the registers return to their reset values.
       Neither DONE nor STOPPED is set.

The test's start and done handshakes have the same four phases as a brick's
and take each reset in the same way. A test adds no state that a reset must
clear beyond one with the brick's handshakes, so the minimum reset lengths
are unchanged.

After ``rst_n`` rises, START is refused while CORE_RESET reads 1. The flag
clears two ``clk`` cycles after the core leaves reset and then passes two
``pclk`` flops. Software should poll CORE_RESET before the first START.
The minimum length of each reset is given in Chuncheon-RLD specification,
section Minimum reset lengths.

Lane tile integration
---------------------

The lane tile ``rld_tile`` is placed ``LANES`` times (four in the planned
build) in a row, west to east in lane order. All its signal ports are on its south side, facing the feeder
band, and its supply pins are Metal5 straps. Every port is synchronous to
``clk``. The tile is tested where it stands, through the top, by the
top-level testbench, and alone by its configuration testbench
(``tb/rld_tile_cfg_tb.sv``, ``make check-tile-bench``), which drives these
ports as this section allows and changes ``cfg_coef`` and ``cfg_mode`` away
from ``cfg_load``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - gated core clock from the root clock gate
   * - ``rst_n``
     - in
     - 1
     -
     - core reset from the top's synchronizer, asserted asynchronously
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, read nowhere in the tile
   * - ``scan_en``
     - in
     - 1
     -
     - scan enable, which also opens every clock gate of the tile
   * - ``scan_in``
     - in
     - 4
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     -
     - scan chain outputs, tied to 0 in the RTL
   * - ``lane_id``
     - in
     - 2
     -
     - lane number, tied in the top
   * - ``cfg_load``
     - in
     - 1
     - start
     - one-cycle pulse that copies ``cfg_coef`` and ``cfg_mode`` into the
       tile
   * - ``cfg_coef``
     - in
     - 144
     - start
     - twelve 12-bit coefficients, coefficient k at bits 12k + 11 to 12k
       (k as in COEF)
   * - ``cfg_mode``
     - in
     - 1
     - start
     - 0 forward, 1 back
   * - ``in_valid``
     - in
     - 1
     - E3
     - slot valid
   * - ``in_row``
     - in
     - 5
     - E3
     - row of the slot's window word
   * - ``in_group``
     - in
     - 3
     - E3
     - group of the slot within its row (``GROUP_W`` bits, 4 at two lanes)
   * - ``in_taps``
     - in
     - 112
     - E3
     - seven 16-bit taps, tap t at bits 16t + 15 to 16t is plane P - 7 + t,
       zero outside the brick
   * - ``y_out``
     - out
     - 16
     - E11
     - this lane's y result, from a register
   * - ``y_lanes``
     - in
     - 64
     - E12
     - y results of all lanes, lane j at bits 16j + 15 to 16j
       (``16 * LANES`` bits)
   * - ``cmp_pixel``
     - in
     - 16
     - E16
     - companion pixel of the completing slot
   * - ``out_pixel``
     - out
     - 16
     - E23
     - result pixel
   * - ``out_valid``
     - out
     - 1
     - E23
     - ``in_valid`` of the slot, delayed

The edge column gives the stage at which the tile registers an input or
drives an output, as numbered in Chuncheon-RLD specification, section Lane
latency. Each input is driven from a register one edge earlier (the tap
feeder at E2, the ``y_out`` registers of the tiles at E11, the ring's read
register at E15), and each output is taken by a top register one edge later
(the transport register at E24), so each tile port has a full cycle of
wire.

The top connects the tile ports as follows:

* ``lane_id`` of the tile for lane i is tied to i, and lane 0 is the
  west-most tile.
* ``y_lanes`` is the same bus at each tile, built from the ``y_out`` ports
  of all tiles. A tile uses this bus for its lane too, so that all lanes
  see the same delay.
* ``cfg_load`` is pulsed by the sequencer when the core accepts a start.
  ``cfg_coef`` and ``cfg_mode`` come from the core's shadow registers, which
  hold from that pulse to the end of the brick. The tile copies both ports
  on the pulse alone and uses only its copy, so they may change in any other
  cycle, in mid-brick too, without effect on any result. ``cfg_load`` must
  not be pulsed while a slot of a brick is in the tile.
* ``cmp_pixel`` carries the companion pixel at the lane's x position. At
  four lanes this is pixel i of the beat for lane i, and at two lanes the
  lane select picks it from the beat by the slot's group.
* ``scan_in`` and ``scan_out`` of tile k connect to top chains 4k to
  4k + 3.

The result on ``out_pixel`` belongs to output group m = s - OFFSET of the
slot s that the tile received at E3. ``out_valid`` is high for each valid
slot, and the top uses only the output slots (s >= OFFSET) and ignores the
others.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff`` from
their final layouts, with a SHA-256 list of the files.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``LEVEL.gds``
     - final layout with fill; the top's holds the tile's layout and the
       SRAMs'
   * - ``LEVEL.lef``
     - abstract with pins and routing obstructions, supply pins on Metal5
       (tile) or TopMetal2 (top)
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model of the routed level at each corner, each written in a
       session with only that corner loaded, from the functional
       constraints without the driving cells of the ports
   * - ``LEVEL.v``
     - final netlist, with scan chains, clock tree and repair cells
   * - ``LEVEL.spef``
     - parasitics of the final layout, extracted with the kit's layer and
       via resistances at nominal capacitance
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode, written out on the final netlist, so
       that every port budget names the register clock pin from which it is
       counted

The top's timing models and extracted wires are built the same way as the
tile's, which the top's sign-off reads. The top's own views are read by no
check of this project. Their timing model leaves out exceptions given with
``-through`` or ``-to``, so it can be tighter than the block at its ports.
