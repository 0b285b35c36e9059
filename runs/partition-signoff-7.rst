Partition sign-off, run 7: SIGNOFF PASS on the bench of 69bffc8
===============================================================

The seventh whole run of ``lane_partition`` read the same layout as run 6
(final DEF md5 ``a4f247c2``, GDS md5 ``9dd1b6b3``). The bench had changed
since: the reset pins' power-on edge (``bbb6800``) and the tests that catch
the top's three mutant survivors (``69bffc8``). It ran with ``--record`` from
commit ``f759873`` and took 23 minutes.

::

    PASS lock, placement, size, structure, grid, design, crossings,
         parasitics, electrical, corners, slack (63 of 63), lvs, equiv,
         routing, bench (16 of 16), coverage, drc, rtl, gatesim (24 of 24),
         mutants, constrained, exceptions, clocks, sdc, power, ir, goals
    SIGNOFF PASS lane_partition: 27 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, faults, record

Every recorded figure equals run 6's (``runs/signoff.csv`` is unchanged):
setup +8.2 ps at SS in HI, hold +7.4 ps, 45,450 cells at synthesis, die
10,251 um2, 45.5 mW, IR drop 0.54% on VDD and 0.55% on VSS.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - mutants
     - 29 of 30 (96.7%), 18 of 20 in control (90%, 4 more proved
       equivalent)
   * - coverage
     - 100% of 458 lines, 98.0% of 205 branches
   * - bench
     - 16 runs, 46 s in all against the 40 s guideline, beside the top's
       project checks

The mutant survivors are the record FIFO's round counter reset (5), its
ping compare (90) and the record FIFO's output register (113), as before
(``doc/design_review.rst``, section Open from the mutant runs).
