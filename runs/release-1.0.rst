Release 1.0: make signoff from a clean checkout, with the release bars
======================================================================

Commit ``73d98e3`` was cloned into a new folder beside the project's
working tree, with a plain, empty ``build/`` and an empty HOME, and

::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

ran there from 12:40 to 16:09 (3 hours 29 minutes). The target removes
both levels' build folders, rebuilds both levels to GDS (``make final``),
writes the partition's views (``make views``) and the hand-off
(``make handoff``), runs the sign-off command whole on each level,
partition first, here with ``--release``, and then every project check
with the pending list held strict. It printed ``make signoff: every step
passed``.

Layouts
-------

Both levels came out byte for byte as the layouts of run 11 of
``top-phy-pins`` and of ``partition-signoff-7``:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF md5
     - GDS md5
   * - ``lane_partition``
     - ``a4f247c2``
     - ``9dd1b6b3``
   * - ``d2d_bist``
     - ``2052412f``
     - ``02be8bef``

The ``make handoff`` step began with the partition's detailed route once
more (39 s, then fill, extraction, views and GDS again), as in
``runs/handoff-2.rst``; its DEF and GDS were the same again. A clone that
was built stage by stage to the same point did not repeat the route in its
own ``make handoff``, so the cause is still not found. It costs under two
minutes and changes no file.

Sign-off, with the release bars
-------------------------------

::

    signoff 1.6d: lane_partition (block, asap7)
    PASS lock, placement, size, structure, grid, design, crossings,
         parasitics, electrical, corners, slack (63 of 63), equiv, lvs,
         bench (16 of 16), coverage, routing, drc, rtl, gatesim (24 of 24),
         mutants, power, ir, clocks, exceptions, constrained, sdc (30 of 30),
         goals, record (20 of 20)
    SIGNOFF PASS lane_partition: 28 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, faults

    signoff 1.6d: d2d_bist (block, asap7)
    PASS lock, size, structure, design, equiv, bench (26 of 26), rtl,
         coverage, gatesim (24 of 24), mutants, lvs, placement, power, drc,
         crossings, grid, parasitics, electrical, slack (63 of 63), corners,
         ir, clocks, exceptions, constrained, macros, sdc (40 of 40), routing,
         levels, goals (3 of 3), record (20 of 20)
    SIGNOFF PASS d2d_bist: 30 passed; not applicable: frozen, antenna,
         rebuilt, faults

Both reports say ``"release": true``. The partition's run took 21 minutes
and the top's 2 hours 25 minutes, most of it in IR drop and the constraint
audits at SS. ``record`` compared each level's main figures with
``runs/signoff.csv`` and found them within 2%; they are the figures of
``partition-signoff-7`` and ``top-signoff-4``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_partition``
     - ``d2d_bist``
   * - setup, worst of every mode and corner
     - +8.2 ps (HI, SS)
     - +8.1 ps (HI, SS)
   * - hold, worst
     - +7.4 ps (FF)
     - +9.6 ps (FF); +21.1 ps in SHIFT at SS
   * - bench, on the RTL
     - 16 of 16, 41 s
     - 26 of 26, 39 s
   * - gate level (``gatesim``)
     - 24 of 24
     - 24 of 24
   * - coverage, lines and branches
     - 100%, 98.0%
     - 100%, 98.8%
   * - mutants, scored and in control
     - 100%, 90% (survivors 90 and 113)
     - 100%, 100%
   * - die
     - 10,251 um2 (84.00 x 122.04 um)
     - 177,519 um2 (716.208 x 247.86 um)
   * - cells after routing, utilization
     - 51,196, 80.9%
     - 55,331, 67.3%
   * - static IR drop, VDD and VSS
     - 0.54% and 0.55% (3.8 mV)
     - 1.60% and 1.66% (11.6 mV)
   * - power at TT in HI on the workload
     - 45.5 mW
     - 692.1 mW, the eight partitions and the SRAMs' estimates included

The partition's two control survivors are the record FIFO's ping compare
(90) and the output register's ready term (113), which
``doc/design_review.rst`` (section Open from the mutant runs) describes.

Project checks
--------------

Each ran on the layouts and sign-off outputs above, in this order, with
``PENDING_STRICT=1``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``
     - every item passes but the partition's utilization and density after
       routing (80.9% against 78%), both listed in ``signoff/pending``
   * - ``equivalence``
     - both final databases equal the RTL
   * - ``xcheck``
     - every watched output known in all 2,641 samples
   * - ``check-clocks``
     - LCLK 591.6 ps from ``tclk_hi`` and 590.1 ps from ``tclk_lo``
       (limit 650), skew across the block 117.8 ps in HI and 118.0 ps in LO
       (limit 120), RCLK 254.0 ps (limit 380); in the partition LCLK skew
       46.3 ps and RCLK skew 49.2 ps (limit 60)
   * - ``check-sram-clocks``
     - SRAM clock offset at most 10.9, 12.3 and 13.9 ps at SS, TT and FF
       (limit 15)
   * - ``check-cells``
     - SLVT 17.5% in the partition and 12.5% at the top (limit 28%)
   * - ``check-flow``
     - every stage complete and legal, no unrouted net, router DRC marker
       or antenna violation, and the flow's final timing met in every mode
       and corner (worst setup +8.2 ps and +8.1 ps, hold +7.4 ps and +9.6 ps,
       the same figures as sign-off's)
   * - ``flat-timing``
     - met in every group at SS and FF in HI, LO and SHIFT; PHY ports at
       their pins: ``phy_tx`` +39.2 ps setup at SS and +20.0 ps hold at FF,
       ``phy_rx`` +11.0 ps setup (LO at SS, the loopback bound; +11.6 ps in
       HI) and +17.7 ps hold, ``phy_ctl`` +130.9 ps and +32.3 ps
   * - ``check-switch``
     - the clock switch's gate enables: setup at least +465.9 ps, hold at
       least +54.7 ps (FF), in HI and LO
   * - ``scan-shift``
     - all 40 chains shift (partition chains 2,744 flops, top chains 1,306
       and 1,303)

The hand-off's model check passed at every corner at both levels
(``runs/handoff-3.rst`` gives the figures, which this run repeated), and
its manifest names ``73d98e3``, clean, with 44 files.

Not run or not judged here
--------------------------

* CI (``.ci/run``) did not run in this folder. It ran on a clean clone of
  ``64d2547``, whose design, constraint, flow and bench files equal
  ``73d98e3``'s (only documents, run records and the clock-insertion
  report target differ), and passed all five steps in 53 minutes: test
  (791 s), flow (1,431 s), flow-results, early (911 s), equivalence and the
  floorplan check, the latter with the two pending rows. A second CI run,
  on a clean clone of ``73d98e3`` itself, passed the same five steps in 55
  minutes (test 832 s, flow 1,470 s, early 908 s, equivalence 61 s).
* ``drc`` ran its deck on 36 of the partition's 117 windows and 360 of the
  top's 1,800, as the sign-off command draws them; the other windows were
  not checked in this run. Markers in the rules that stock blocks break
  too (17,422 and 130,302) are not judged by it.
* SRAM timing and power rest on the kit's typical-only views and the
  specification's power figures, so they are estimates.
