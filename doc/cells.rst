Cell count
==========

The planned sizes were a tile of 27,000 cells and 22,000 cells of the top's own
logic, 130,000 in all with four tiles. The table below holds the synthesized
counts of the committed RTL in tile run 5 and top run 23 (``make synth-tile
synth-top``, read from ``synth_count.txt`` of each level). Counts are
standard cells, without the twelve SRAMs and the four tile instances, and
before scan, the clock tree and repair.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - registers
     - cell area (um2)
   * - ``rld_tile`` (each)
     - 27,000
     - 20,155
     - 2,670
     - 300,628
   * - ``rld_top`` (own logic)
     - 22,000
     - 13,206
     - 4,838
     - 325,660
   * - engine, four lanes
     - 130,000
     - 93,826
     - 15,518
     - 1,528,172

The top's output FIFO takes about 5,000 of its cells (32 beats of 65 bits with
register-level clock gates). The routed tile of run 5 holds 23,118 cells once
its flops are scan flops and the clock tree, tie cells and repair buffers are
added.

Lane count
----------

``LANES`` stays 4. The rule in the specification (Lane count) keeps four lanes
unless the two-lane total lies nearer the planned 130,000 cells than the
four-lane total, which needs a tile above about 36,000 cells. A trial synthesis
of both lane counts without register-level clock gates, the same basis for both,
gave these totals:

.. list-table::
   :header-rows: 1

   * - lanes
     - tile
     - top
     - total
     - distance from 130,000
   * - 4
     - 22,090
     - 19,669
     - 108,029
     - 21,971
   * - 2
     - 24,440
     - 19,276
     - 68,156
     - 61,844

The two-lane tile holds a line buffer of 1,536 bits and a wider x-tap window,
so it is larger than the four-lane tile, and the four-lane engine is nearer the
plan. These trial figures were not rerun after the clock-gating change and are
given for the lane decision only.

The locked cell ceilings (54,000 for the tile and 44,000 for the top) are twice
the planned sizes, and sign-off's size check allows 1.5 times that.
