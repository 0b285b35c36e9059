Top sign-off, run 4: SIGNOFF PASS
=================================

The fourth whole run of ``d2d_bist`` read the layouts of run 11 of
``top-phy-pins`` (top final DEF md5 ``2052412f``, GDS ``02be8bef``, commit
``9b3d2f0``; partition DEF ``a4f247c2``, GDS ``9dd1b6b3``, signed off in
``partition-signoff-7``), built by ``make`` from the committed files. It
ran with ``--record`` on the tree of commit ``2321aea`` and took 2 hours 27 minutes,
most of it in the constraint audits of each mode at SS (about 30 minutes
each) and the IR drop.

::

    PASS lock, size, structure, design, placement, equiv, rtl, coverage,
         bench (26 of 26), gatesim (24 of 24), crossings, mutants, lvs, grid,
         drc, parasitics, electrical, slack (63 of 63), corners, power,
         macros, exceptions, clocks, constrained, sdc (40 of 40), ir,
         routing, levels, goals (3 of 3)
    SIGNOFF PASS d2d_bist: 29 passed; not applicable: frozen, antenna,
         rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - setup, worst
     - +3.4 ps
     - +8.1 ps at SS in HI (``u_margin_sequencer``)
   * - hold, worst
     - -15.8 ps at SS in SHIFT, four sideband pointers
     - +9.6 ps at FF; +21.1 ps at SS in SHIFT
   * - ``gatesim``
     - 23 of 24
     - 24 of 24
   * - mutants
     - not scored
     - 30 of 30 (1 more proved equivalent), 20 of 20 in control
   * - die
     - 177,519 um2
     - 177,519 um2 (goal at most 178,300)
   * - cells after routing, utilization
     - 57,767
     - 55,331, 67.3%
   * - static IR drop
     - 1.60% VDD, 1.66% VSS
     - 1.60% VDD, 1.66% VSS (limit 2%)
   * - power at TT in HI on the workload
     - 691.6 mW
     - 692.1 mW
   * - coverage, lines and branches
     - 100%, 98.8%
     - 100%, 98.8%
   * - LCLK port skew, worst
     -
     - 12.0 ps at SS in HI (limit 33.3 ps)

What changed since run 3: the SBCLK sides take their reset without a
fan-out stage and the bench gives the reset pins a falling edge at
power-on (``runs/reset-random-start.rst``), the sideband pointers' Gray
bound is one HI period less both trees' skew, and the trunk gap above the
partitions is 8.64 um (``runs/top-phy-pins.rst``, runs 10 and 11).

The bench changed once more after this run started: the partition's
mutant tests of ``c135b33``. The top's ``bench``, ``coverage`` and
``mutants`` were run again on that bench with ``--only``, without
``--record``: bench 26 of 26 (46 s in all), coverage 100% of lines and
98.8% of branches, mutants 30 of 30 (1 more proved equivalent) and 20 of 20
in control, all as in the whole run (``signoff run --only
bench,coverage,mutants``, on ``cecebd2``). The unit benches pass on that
bench too (``make unit``).

Not judged by this run: the hand-off views (``runs/handoff-2.rst``, whose
top models carry 16 arcs from ``tclk_lo`` that the netlist does not time),
and a rebuild from a clean checkout.
