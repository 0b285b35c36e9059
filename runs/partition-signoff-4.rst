Partition sign-off, run 4: SIGNOFF PASS
=======================================

The fourth whole run of ``lane_partition`` read the partition's signed-off
layout (final DEF md5 ``f53e67d5``, rebuilt byte-identical by the flow of
``5d82e76`` and by a clean clone of ``05a7367``) with the bench of
``ef12845``, whose control inputs reach the block through module copies.
Run with ``-j 4`` beside the top's whole run, it took 44 minutes, and wrote
the main figures to ``runs/signoff.csv`` (``--record``). A run just before
it, without ``--record``, passed every check but ``record``: the new bench
starts the workload at 1,632 ns and ends it at 12,176 ns, where the
recorded run 3 gave 1,531 and 11,921 ns.

::

    PASS lock, placement, size, structure (7 of 7), design, grid, lvs, equiv,
         crossings (16 of 16), routing, bench (16 of 16), parasitics,
         electrical (19 of 19), corners, slack (63 of 63), power, rtl, ir,
         coverage, drc, gatesim (24 of 24), clocks (27 of 27), exceptions,
         constrained, sdc (30 of 30), mutants (2 of 2)
    N/A  record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lane_partition: 26 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - setup slack
     - +2.0 ps
     - +2.0 ps
   * - hold slack
     - +6.0 ps
     - +6.0 ps
   * - mutants, all
     - 29 of 30
     - 29 of 30
   * - mutants, control logic
     - 16 of 20
     - 15 of 20 (4 proved equivalent)
   * - line and branch coverage
     -
     - 100% of 458 lines, 97.1% of 205 branches
   * - workload start and end
     - 1,531 and 11,921 ns
     - 1,632 and 12,176 ns
   * - power
     - 
     - 41.6 mW

The one new control survivor is the PRBS7 case of the refused-seed test
(*Design review*, section Open from the mutant runs).
