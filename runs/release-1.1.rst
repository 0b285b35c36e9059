Release 1.1: make signoff from a clean checkout, with the release bars
======================================================================

Commit ``dbb2333`` was cloned into a new folder beside the project's
working tree, with a plain, empty ``build/`` and an empty HOME, and

::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

ran there on 27 December 2026 from 03:50 to 07:43 UTC (3 hours 53
minutes). The target removes both levels' build folders, rebuilds both
levels to GDS (``make final``), writes the partition's views (``make
views``) and the hand-off (``make handoff``), runs the sign-off command
whole on each level, partition first, here with ``--release``, and then
every project check with the pending list held strict. It printed ``make
signoff: every step passed``. ``runs/signoff.csv`` in that commit holds
the figures of the whole ``--record`` runs ``partition-1.1-record`` and
``top-1.1-record`` (``runs/outline-1.1.rst``), against which this run's
``record`` compared.

Layouts
-------

Both levels came out byte for byte as the 1.1 layouts of
``runs/outline-1.1.rst`` (built at ``ffb7489``), on which the ``--record``
runs were made:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF md5
     - GDS md5
   * - ``lane_partition``
     - ``0ea2a394``
     - ``a805a25e``
   * - ``d2d_bist``
     - ``b6ff8781``
     - ``b6542147``

Synthesis to GDS of both levels took 13 minutes (03:51 to 04:04), the
partition's views included, and the hand-off 26 minutes (to 04:30). The
log shows one detailed route for each level: the hand-off step no longer
runs the partition's again, as it did in ``release-1.0``
(``runs/handoff-4.rst``).

Sign-off, with the release bars
-------------------------------

::

    signoff 1.6d: lane_partition (block, asap7)
    PASS lock, placement, size, structure, grid, design, crossings, equiv,
         parasitics, electrical, slack (63 of 63), corners, lvs, coverage,
         routing, bench (16 of 16), drc, rtl, gatesim (24 of 24), mutants,
         exceptions, constrained, clocks, sdc (30 of 30), power, ir, goals,
         record (20 of 20)
    SIGNOFF PASS lane_partition: 28 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, faults

    signoff 1.6d: d2d_bist (block, asap7)
    PASS lock, size, structure, design, bench (26 of 26), equiv, rtl,
         coverage, gatesim (24 of 24), mutants, placement, parasitics,
         electrical, slack (63 of 63), corners, crossings, lvs, drc, grid,
         power, ir, clocks, exceptions, macros, constrained, sdc (40 of 40),
         routing, levels, goals (3 of 3), record (20 of 20)
    SIGNOFF PASS d2d_bist: 30 passed; not applicable: frozen, antenna,
         rebuilt, faults

Both reports say ``"release": true`` and list no check as not run. The
partition's run took 28 minutes (04:30 to 04:58) and the top's 2 hours 35
minutes (04:58 to 07:33). By the times at which the top's checks ended,
its longest spans were ``clocks`` (31 minutes after ``ir``), ``power``
(30), ``parasitics`` (24) and ``drc`` (23). ``record`` compared each
level's main figures with ``runs/signoff.csv`` and found them within its
bounds.

Every figure below equals that of the ``--record`` runs on the same
layouts (``runs/outline-1.1.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_partition``
     - ``d2d_bist``
   * - setup, worst of every mode and corner
     - +10.8 ps (HI, SS; ``phy_rx[246]`` into a checker)
     - +14.7 ps (HI, SS; ``phy_rx_m3[246]`` into ``u_module3``)
   * - hold, worst
     - +7.5 ps (SHIFT, FF)
     - +7.7 ps (output hold at ``phy_tx_m1[167]``, FF); +29.0 ps in SHIFT
       at SS
   * - bench, on the RTL
     - 16 of 16, 61 s
     - 26 of 26, 62 s
   * - gate level (``gatesim``)
     - 24 of 24
     - 24 of 24
   * - coverage, lines and branches
     - 100% (458 of 458), 98.0% (201 of 205)
     - 100% (1,032 of 1,032), 98.8% (503 of 509)
   * - mutants, scored and in control
     - 100% (30 of 30), 90% (18 of 20; survivors 90 and 113)
     - 100% (30 of 30), 100% (20 of 20)
   * - die, core
     - 10,750 um² (84.00 x 127.98 um), 10,456 um²
     - 183,707 um² (716.208 x 256.50 um), 181,884 um²
   * - cell area, wire length
     - 8,039 um², 244,855 um
     - 7,601 um², 580,602 um
   * - static IR drop, VDD and VSS
     - 0.54% and 0.51% (3.8 mV)
     - 1.54% and 1.60% (11.2 mV)
   * - power at TT in HI on the workload
     - 45.6 mW
     - 692.6 mW, the eight partitions and the SRAMs' estimates included

The partition's two control survivors are the record FIFO's ping compare
(90) and the output register's ready term (113), as in 1.0;
``doc/design_review.rst`` (section Open from the mutant runs) describes
them. Sign-off's ``bench`` noted that the RTL runs took 61 s at the
partition and 62 s at the top, over the 40 s that it takes as the point
where ``gatesim`` and ``mutants`` grow slow; both passed.

Project checks
--------------

Each ran on the layouts and sign-off outputs above, in this order, with
``PENDING_STRICT=1`` and ``signoff/pending`` empty; every item passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``
     - every item passes at both levels. At the start 71.79% (partition)
       and 65.91% (top); after routing 77.3% and 67.1% of the core, the
       partition's cells filling 77.3% of its free rows against the 78%
       placement density
   * - ``equivalence``
     - both final databases equal the RTL
   * - ``xcheck``
     - every watched output known in all 2,641 samples
   * - ``check-clocks``
     - LCLK 577.7 ps from ``tclk_hi`` and 577.8 ps from ``tclk_lo`` (limit
       650), skew across the block 109.1 ps in HI and 109.6 ps in LO (limit
       120), RCLK 256.0 ps (limit 380); in the partition LCLK 257.0 ps with
       49.6 ps of skew and RCLK 236.3 ps with 47.8 ps (limits 325, 340 and
       60)
   * - ``check-sram-clocks``
     - SRAM clock offset at most +11.6, -9.3 and -10.5 ps at SS, TT and FF
       (limit 15); worst SRAM input hold +14.0 ps at FF
   * - ``check-cells``
     - SLVT 15.4% of 51,369 cells in the partition and 9.1% of 55,047 at the
       top (limit 28%)
   * - ``check-flow``
     - every stage complete and legal, no unrouted net, router DRC marker
       or antenna violation, and the flow's final timing met in every mode
       and corner (worst setup +10.8 and +14.7 ps, hold +7.5 and +7.8 ps)
   * - ``flat-timing``
     - met in every group at SS and FF in HI, LO and SHIFT. PHY ports at
       their pins: ``phy_tx`` +45.6 ps setup at SS and +20.5 ps hold at FF,
       ``phy_rx`` +12.4 ps setup (LO at SS; +14.6 ps in HI) and +19.2 ps
       hold, ``phy_ctl`` +133.3 ps and +31.7 ps; ``phy_rx`` hold in SHIFT
       +112.0 ps at FF
   * - ``check-switch``
     - the clock switch's gate enables: setup at least +466.3 ps, hold at
       least +55.7 ps (FF), in HI and LO
   * - ``scan-shift``
     - all 40 chains shift (partition chains 2,744 flops, top chains 1,306
       and 1,303)

The hand-off step wrote 68 files and its manifest, which names ``dbb2333``,
clean. Its 18 model checks (each level in HI, LO and SHIFT at SS, TT and
FF) passed, every one on inputs, outputs and coverage: the partition's
models within 0.60 ps of its netlist and the top's within 3.54 ps, as in
``runs/handoff-4.rst``.

Not run or not judged here
--------------------------

* CI (``.ci/run``) did not run in this folder. It ran on main at
  ``dbb2333`` after the stop that landed it and passed (4,132 s), and on a
  clean clone of ``344befb``, whose design files equal ``dbb2333``'s, with
  5 of 5 steps in 86 minutes (``runs/outline-1.1.rst``). After this
  record was written, ``.ci/run`` on a clean clone of ``9ca951a`` (this
  release's documents) passed all five steps in 68 minutes: test (989 s),
  flow (1,968 s, both final DEFs again ``0ea2a394`` and ``b6ff8781``),
  flow-results, early (1,041 s), equivalence (83 s) and the floorplan
  check.
* ``check-floorplan-cases`` and ``check-views-cases``, the bad-input cases
  of two project checks, are not part of ``make signoff`` and did not run
  here. Each case gave its expected verdict on these layouts when run by
  hand before the release (``runs/outline-1.1.rst``,
  ``runs/handoff-4.rst``).
* ``drc`` ran its deck on 36 of the partition's 117 windows and 375 of the
  top's 1,872, as the sign-off command draws them; the other windows were
  not checked in this run. Markers in the rules that stock blocks break
  too (17,846 and 130,126) are not judged by it.
* The FIFO unit bench (``make unit``) and the runs from many random starts
  (``runs/reset-random-start.rst``) are not part of ``make signoff`` and
  did not run here. The RTL and the benches are those of 1.0.
* SRAM timing and power rest on the kit's typical-only views and the
  specification's power figures, so they are estimates.
