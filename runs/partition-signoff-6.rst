Partition sign-off, run 6: SIGNOFF PASS with the PHY ports at the pins
======================================================================

The sixth whole run of ``lane_partition`` read the layout that times the PHY
ports at the pins (``runs/partition-phy-pins.rst``): final DEF md5
``a4f247c2``, GDS md5 ``9dd1b6b3``, from commit ``1c2f35c`` with the bench
of the merged test work. It ran with ``--record``, since the delay cells, the
forwarded clock and the smaller outline move the recorded figures, and took
22 minutes beside the top's flow.

::

    PASS lock, placement, size, structure, grid, design, crossings, equiv,
         electrical, parasitics, corners, lvs, slack (63 of 63), bench,
         coverage, drc, rtl, routing, gatesim (24 of 24), power, ir,
         mutants, exceptions, clocks, constrained, sdc (30 of 30), goals
    SIGNOFF PASS lane_partition: 27 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - setup, worst (HI SS)
     - +2.0 ps
     - +8.2 ps
   * - hold, worst (HI FF)
     - +6.0 ps
     - +7.4 ps
   * - cells at synthesis
     - 43,045
     - 45,450
   * - cell area
     - 7,697 um2
     - 8,017 um2
   * - die
     - 84.00 x 123.12 um (10,342 um2)
     - 84.00 x 122.04 um (10,251 um2; goal at most 10,350)
   * - utilization after routing
     - 76.6%
     - 80.9%
   * - power at TT
     - 41.6 mW
     - 45.5 mW
   * - static IR drop
     -
     - 0.55% (limit 1%)
   * - mutants caught, all and control
     - 29 of 30, 15 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 97.1%
     - 100%, 98.0%
   * - bench time on the RTL
     -
     - 38.4 s (the guideline is 40 s for all runs together)

The first whole run on the layout before the outline fix
(``so_part_whole``, not kept as a record) failed ``gatesim``, ``goals`` and
``record``. Every gate-level run from all ones failed the new forwarded
clock check on a 44 ps phase at 711 ps, before ``lrst_n`` had first risen,
and the bench now judges phases from then on. ``margin_sweep`` with random
start state 2 missed a lane count by 45 words after the sweep, on the RTL as
well, and the bench now judges post-sweep counts of relocking lanes within
the sweep's hold ends. The die was 10,750 um2 with the receive delay cells
counted into the outline.

The mutant draw caught 28 of 30 where run 5 caught 29, and 18 of 20 in
control logic where run 5 caught 15; the survivors are listed in the design
review's section on the mutant runs, with the reason that each has no test.
