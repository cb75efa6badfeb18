Run 2: Metal4 columns at half the pitch
=======================================

Cause
-----

The static drop estimate of run 1 put the worst points of VDD on the Metal1 rails at the east
edge of the core, between x = 572 um and 595 um, in the rows at y = 261 um and 291 um::

   VDD static drop 2.40% (25.9 mV), vectorless estimate
   VSS static drop 1.23% (13.3 mV), vectorless estimate

The Metal4 columns stood 50.4 um apart for each net, with VSS first. The VDD columns therefore ran
from x = 42.6 um to 546.6 um, and the last 48.6 um of every VDD rail at the east edge (37.8 um at
the west edge) was fed from one side only, while rails elsewhere had a column within 25.2 um on
either side. The drop along a rail grows with the square of that length, which matches a worst
point about seventeen times the average drop.

Fix
---

The Metal4 columns are now 25.2 um apart for each net, starting 6.3 um from the core edge
(``flow/rld_tile/pdn.tcl``). VDD columns run from x = 23.7 um to 578.1 um and VSS columns from
11.1 um to 590.7 um, so no rail is farther than 12.6 um from a column of its own net, or 18.9 um
at the core edges. The Metal5 straps, which are the tile's supply pins, are unchanged. The grid is
part of the floorplan, so the whole layout was run again with ``make layout-tile``, in 44 seconds.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - VDD / VSS drop, vectorless estimate at 108 mW
     - 2.40% / 1.23%
     - 0.46% / 0.45%
   * - Sign-off ``ir`` with the workload (31.3 mW)
     - 0.101% (1.09 mV)
     - 0.044% (0.47 mV)
   * - Setup WNS at slow, sign-off (ns)
     - +0.529
     - +0.612
   * - Hold WNS at fast, sign-off (ns)
     - +0.033
     - +0.053
   * - Clock latency, skew at slow (ns)
     - 1.671, 0.124
     - 1.085, 0.085
   * - Hold buffers (clock tree stage + global route)
     - 206 + 48
     - 93 + 117
   * - Metal4 capacity in global routing (tracks)
     - 108,475
     - 95,790
   * - Metal2 use in global routing
     - 48.9%
     - 58.0%
   * - Overflow, router violations, DRC markers
     - 0, 0, 0
     - 0, 0, 0
   * - Cell area (um2), utilization
     - 364,194, 72.9%
     - 363,259, 72.7%

The sign-off figure for run 1 comes from that layout built again from the old grid in a scratch
folder and judged with ``--only power,ir``, once the workload ran. It shows that the old grid would
also have met the tile's share of 1.5% with the workload's activity. The new grid keeps that margin
for a denser activity than the workload and halves the drop that the tile adds to the top's.
The vias that join the rails to the denser columns take Metal2 and Metal3 tracks, which raised the
use of Metal2 from 48.9% to 58.0% without overflow.

The clock tree differs too. In run 1 the tree was built from one family of buffers, and in run 2
from several, which took 0.59 ns off the insertion delay at the slow corner and 39 ps off the skew.
That follows from the new placement, not from the grid.

Sign-off
--------

``signoff run signoff/rld_tile.toml --only logic,timing,layout,decks --out build/signoff/tile-back``
passed 20 checks, ``power`` and ``ir`` among them, in 4 min 17 s. Only ``sdc`` fails, as in run 1,
because the configuration gives no ``[[timing.port]]`` budgets. With those entries added in a
scratch configuration and ``lane_id`` given an input delay of 0.1 ns in place of 0, ``sdc`` passed
all 20 items. Neither file belongs to the layout. The early run on this placement
(``--early build/rld_tile/results/ihp-sg13g2/rld_tile/base/3_place.def --out build/signoff/tile-early``)
fails only ``sdc`` for the same reason.

The checks that run the top's testbench (``bench``, ``gatesim``, ``coverage``, ``mutants``) and
``lock``, ``design``, ``levels``, ``goals``, ``faults`` and ``record`` were not part of this run.

Reproduce with ``make layout-tile equiv-tile``, then ``make abstract-tile`` (the views follow the
final layout once it exists when make starts), and the sign-off command above.
