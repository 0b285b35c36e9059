Partition sign-off, run 5: SIGNOFF PASS
=======================================

The fifth whole run of ``lane_partition`` read the same layout as run 4
(final DEF md5 ``f53e67d5``) with its GDS written without timestamps
(``df26c9d``), so that a rebuilt GDS has the same bytes as the one judged
here, which the top's ``levels`` check asks for. Bench, constraints and
RTL are those of run 4. It ran with ``-j 6`` beside the top's second
whole run and took 44 minutes.

::

    PASS lock, placement, size, structure, design, lvs, grid, routing,
         equiv, crossings, bench, parasitics, electrical, corners,
         slack (63 of 63), rtl, coverage, power, drc, ir, gatesim, mutants,
         clocks, exceptions, constrained, sdc, record (20 of 20)
    SIGNOFF PASS lane_partition: 27 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, goals, faults

Every figure equals run 4's: setup +2.0 ps, hold +6.0 ps, 43,045 cells at
synthesis, 7,697 um2 of cells, 41.6 mW, and the workload from 1,632 to
12,176 ns; the ``record`` check compared the 20 recorded figures and passed.
