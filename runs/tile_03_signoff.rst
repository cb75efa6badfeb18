Tile run 3: outline with split ties, whole sign-off
===================================================

The floorplan check measured the tile at 71.6% utilization at the floorplan
against the specification's 68%. The outline was sized from the synthesized
cells with their scan twins, but the floorplan step splits the single tie cell
of synthesis into one ``sg13g2_tiehi`` per tied reset pin (2,504 of them, about
13,600 um2). The outline script now counts one tie cell for each tied pin, and
the tile grew from 600 x 861.84 um to 600 x 910.98 um.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - utilization at the floorplan
     - 71.6%
     - 67.6%
   * - die
     - 600 x 861.84 um
     - 600 x 910.98 um
   * - setup slack, slow (sign-off)
     - +0.612 ns
     - +0.423 ns
   * - hold slack, fast (sign-off)
     - +0.053 ns
     - +0.058 ns
   * - cell area
     - 363,259 um2
     - 361,628 um2
   * - power (workload, busy window)
     - 31.25 mW
     - 30.99 mW

The shift mode now holds ``scan_en`` at 1 by case analysis, so that only the
chains are timed in it. A whole sign-off run of the tile with ``--record`` then
gave SIGNOFF PASS (27 checks passed; frozen, macros, rebuilt, levels, goals and
faults had nothing to judge). The report's lines are in
``runs/excerpts/rld_tile_run3_signoff.txt``. The four mutant survivors of the tile
all sit on the tile's load of its coefficient copy, which the top's shadow
registers hold steady for a whole brick, so no test at the ports can see them.
The run listed no ``[[fault]]`` of the project's own checks yet.

Later changes to the synthesis script's comments and to the layout's stage stamps rebuilt the tile. The new layout
has the same DEF (its hash is the one that the first sign-off recorded); only the GDS differs, by
the dates that it stores. The whole sign-off was run again on it, with the tile's timing views now
written from the kit's layer resistances, and passed with the same figures; the excerpt above is
that second run's, which also judged the tile's two fault entries of the project's own checks (both passed).
