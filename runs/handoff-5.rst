Hand-off 5: the views of the repaired layouts
=============================================

The RTL repairs after release 1.1 gave both levels new layouts (run
``repairs-5`` of ``runs/rtl-repairs.rst``). This run wrote their hand-off
with ``make handoff THREADS=2``, then ``make clock-insertion THREADS=2`` and
``make check-views-cases``, in a clone at commit ``4a8131a`` whose build
folder was a copy of the main build (layouts of the design and flow files
of ``7627891``; final DEF md5 ``a0ca2c45`` for the top and ``4286d020`` for
the partition; ``make final views`` had nothing to do on it). The manifest
gives 68 files, commit ``4a8131a``, clean. The rules, the cut clock paths
and the folder's handling are those of ``runs/handoff-4.rst``, unchanged.

``make handoff`` took 14 minutes 19 seconds (36 sessions and 18 checks),
beside a whole sign-off run of the top and a rebuild of the layouts in
another clone; ``make clock-insertion`` took 5 minutes 37 seconds.

Model check
-----------

.. list-table:: Largest difference of model against netlist, every port path compared
   :header-rows: 1

   * - level, mode
     - inputs
     - outputs
   * - ``lane_partition`` HI
     - 1,214 paths, -0.01 ps
     - 994 paths, -0.78 ps (SS)
   * - ``lane_partition`` LO
     - 1,214 paths, -0.01 ps
     - 994 paths, -0.78 ps (SS)
   * - ``lane_partition`` SHIFT
     - 712 paths, +0.01 ps
     - 1,002 paths, -0.78 ps (SS)
   * - ``d2d_bist`` HI
     - 8,262 paths, -2.24 ps (SS)
     - 4,326 paths, -3.76 ps (SS)
   * - ``d2d_bist`` LO
     - 8,262 paths, -2.25 ps (SS)
     - 4,326 paths, -3.76 ps (SS)
   * - ``d2d_bist`` SHIFT
     - 4,248 paths, -2.59 ps (SS)
     - 4,406 paths, -3.74 ps (SS)

All 18 checks pass at the 5 ps tolerance, with every port path on both
sides; 143 port and clock pairs of the partition and 175 of the top in HI
and LO, and 6 of the top in SHIFT, are under a bound of the constraints and
not compared. The largest differences are at the partition's
``phy_ctl_vref[2]`` and at the top's ``phy_ctl_m2_vref[2]``, ``phy_rx_m3``
and ``scan_in[33]``. ``make check-views-cases`` then gave both bad inputs
their verdict::

    FAIL lane_partition.view_timing.hi.ss.inputs  1214 paths, 1164 beyond 5.0 ps;
         model against netlist at most +113.15 ps, at phy_rx[245] rclk setup
    FAIL d2d_bist.view_timing.lo.ss.coverage  16889 paths on one side only:
         phy_txclk_m0 tclk_hi hold (model only), ...

The first reads the partition's FF model at SS, the second the top's HI
model in LO.

Parasitics
----------

The partition's hand-off SPEF has 52,429 nets and 39.6797 pF of wire
capacitance, the same as the SS file of its whole sign-off run
``repairs-5-record``. The top's has 65,428 nets and 91.5999 pF, the same
as the SS file of ``repairs-5-top-record``.

Clock insertion
---------------

Flat, through both levels' hand-off netlists and SPEF, rising edges, one
mode and corner in each session (ps):

.. list-table::
   :header-rows: 1

   * - clock, mode
     - SS
     - TT
     - FF
   * - LCLK, HI, from ``tclk_hi``
     - 442.0 to 554.0, skew 112.0
     - 347.0 to 438.6, skew 91.5
     - 292.8 to 375.0, skew 82.2
   * - LCLK, LO, from ``tclk_lo``
     - 441.1 to 553.5, skew 112.4
     - 346.3 to 438.1, skew 91.8
     - 292.1 to 374.5, skew 82.4
   * - TCLK_HI and TCLK_LO
     - 31.9 to 37.7
     - 23.9 to 28.2
     - 19.2 to 22.6
   * - RCLK0 to RCLK7
     - 200.9 to 250.2, skew 49.2
     - 151.2 to 190.6, skew 39.4
     - 123.6 to 157.4, skew 33.9
   * - SBCLK
     - 474.9 to 553.1, skew 78.2
     - 345.8 to 400.9, skew 55.2
     - 270.2 to 312.0, skew 41.8
   * - SHCLK, SHIFT
     - 495.4 to 645.5, skew 150.2
     - 395.8 to 494.0, skew 98.2
     - 327.0 to 426.8, skew 99.8

Against the 1.1 layouts, LCLK's latest arrival at SS rose by 3.8 ps and its
spread by 1.7 ps, RCLK's by 2.6 and 2.3 ps, and SHCLK's latest by 18.8 ps.

Not checked
-----------

The model check drives ideal edges, so the models' slew tables are not
exercised. The hand-off SDC was compared with sign-off's own only on the
hand-off of ``runs/handoff-1.rst``. The hand-off itself is not kept: it is
rebuilt by ``make handoff`` from the commit above.
