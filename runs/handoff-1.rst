Hand-off, run 1: both levels from the current layouts
=====================================================

The first ``make handoff`` wrote every view of both levels into
``build/handoff`` and checked the timing models against the netlists. Its
manifest names commit ``4e347d1``, clean. The stage stamps in the build
folder did not match this checkout, so the flow first rebuilt both levels
from synthesis, in about 30 minutes with 4 threads. The final DEF and GDS
came out
byte-identical to the signed-off partition and the top's sixth routing
(DEF md5 ``f53e67d5`` and ``f45855de``, GDS ``bd839e05`` and ``fbd9210b``).
The hand-off itself then took 4.5 minutes, and a second ``make handoff``
8 seconds, with nothing written again. A clean clone of ``fc502df`` with
the same layouts in its build folder wrote the same 44 files, byte for
byte, in 5 minutes. No stage reran there, only the two GDS merges, whose
rule follows dates and finds the checkout's ``flow/gds.py`` newer.

Final stage written on every call
---------------------------------

Each ``make final views`` reran the final stage of both levels and both
GDS merges, about two minutes, with nothing changed. GNU make 4.4.1 reruns
a pattern rule with several targets when two of them are asked for in one
run, and the GDS asks for the final DEF while the views ask for the final
database. The DEF and netlist now depend on the database, which alone is
the stage's target (``3d93e84``). Touching the constraints, the hand-off
script and the finish script afterwards reran nothing, since every stamp
holds content.

Timing models against the netlists
----------------------------------

The first comparison dropped the derates on both sides, as the model
writer is usually taken to do. Every input then read 14 to 17 ps worse in
the model than in the netlist, for setup and hold alike, while the outputs
agreed within 0.6 ps. The writer keeps the session's 5% OCV in its setup
and hold arcs and leaves it out of its clock-to-output arcs, which the
reader derates. With the constraints' derates on both sides the inputs
agreed within 0.15 ps.

A tolerance built from each path's boundary nets (1.25 times their wire
delay and 0.2 ps) then failed at TT on ``sb_out_valid``, where the top's
model read 1.15 ps pessimistic against 0.89 ps allowed, because a model's
load table is read between its points. The check now allows 5 ps on every
port path, well below what it is there to catch: the partition's FF model
read at SS moves 2,175 of its 2,206 compared port paths by more than 5 ps.

::

    FAIL lane_partition.view_timing.ss.inputs  1214 paths, 1183 beyond 5.0 ps;
         model against netlist at most +51.68 ps, at lrst_n lclk hold
    FAIL lane_partition.view_timing.ss.outputs  992 paths, 992 beyond 5.0 ps;
         model against netlist at most +165.67 ps, at win_counts[5] lclk setup

.. list-table::
   :header-rows: 1

   * - model
     - inputs compared, largest difference (ps)
     - outputs compared, largest difference (ps)
     - port and clock pairs under a bound, not compared
   * - ``lane_partition`` SS, TT, FF
     - 1,214, -0.15 / -0.08 / -0.05 (``rec_ready``)
     - 992, -0.59 / -0.54 / -0.32
     - 143
   * - ``d2d_bist`` SS, TT, FF
     - 8,262, -2.30 / -1.72 / -1.33 (``phy_rx``, LCLK hold)
     - 4,310, -3.22 / -2.90 / -1.96 (``phy_ctl``)
     - 175

The top's largest differences are on the PHY ports, whose paths pass
through the partition's model inside the top's. The first tolerance's
failure is the only failure of the run.

Figures taken for the integration notes
---------------------------------------

* Clock insertion, flat through both netlists and SPEF files with the
  constraints read as sign-off reads them, from ``report_clock_latency`` in
  each mode at SS, TT and FF. LCLK reaches 553.5 ps from ``tclk_hi`` at SS,
  where the project's clock check, through the partition's model, gives
  590.5 ps from ``tclk_lo``.
* Scan chains from the chain trace of the project's netlist check and the
  stitch logs, 2,744 flops in each partition chain and 1,218 or 1,219 in
  the top's. ``make scan-shift`` passed all 40 chains of these netlists,
  chains 32 to 38 inverted.
* The SDC of HI at SS agrees with the one sign-off wrote from its own
  extraction (``top-signoff-2``) to 0.04 ps on the ``phy_rx`` delays of
  module 0 (224.016 against 223.972 ps). Some port budgets refer to another
  register near the mean arrival.
* The router's SPEF of the partition holds 43.1 pF (8.1 pF coupling)
  against 38.8 pF (18.8 pF coupling) in sign-off's own extraction of the
  same layout, with 2% less resistance.

Not checked
-----------

* The models are written in HI only. LO and SHIFT have constraints in the
  hand-off but no model.
* The check drives ideal edges, so the models' slew tables are not read
  away from their first point, and ports under a bound of the constraints
  are not compared.
* No sign-off run reads the hand-off SDC or the top's abstract and model,
  since no level stands above the top.
* These layouts carry no forwarded transmit clocks, so the PHY interface at
  the pins is not measured, and the integration notes leave its table open.
