Partition sign-off, run 3: SIGNOFF PASS
=======================================

The third whole run of ``lane_partition`` read the same layout as run 2
(the partition rebuilt at 13:52) with the bench of ``459953b``, whose
checks were widened for the partition's own mutant draw, and wrote the
main figures to ``runs/signoff.csv`` (``--record``). It took 25 minutes.

::

    PASS lock, placement, size, design, structure (7 of 7), grid, crossings,
         lvs, equiv, electrical, parasitics, corners, slack (63 of 63),
         coverage, bench (16 of 16), rtl, drc, routing, gatesim (24 of 24),
         power, mutants (2 of 2), ir, clocks (27 of 27), exceptions,
         constrained, sdc (30 of 30)
    N/A  record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lane_partition: 26 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - mutants, all
     - 24 of 30
     - 29 of 30
   * - mutants, control logic
     - 13 of 20
     - 16 of 20
   * - worst setup slack
     - +2.0 ps
     - +2.0 ps
   * - worst hold slack
     - +6.0 ps
     - +6.0 ps
   * - power on the workload
     - 41.6 mW
     - 41.6 mW

Figures of the run: 43,045 synthesized cells, die 10,342 um2, core
10,053 um2, cell area 7,697 um2, wire 244,240 um, 78,349 timed endpoints.
Notes the run gave and that stand: ASAP7 has no LVS deck, so LVS traced the
GDS's metal and vias to the cells' pins without extracting devices; the DRC
deck ran on a sample of the die's windows, and the markers of the rules
that stock blocks break too are not judged; the rtl check rests 25 of its
33,436 compare points on 20,000 random cycles. This pass is the partition
alone. It does not sign the block off: the top has had no whole run.
