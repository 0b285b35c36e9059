Hand-off 4: timing models in every mode, a clean hand-off folder
================================================================

The chip is timed in HI, LO and SHIFT, but 1.0 handed off timing models in
HI only (``runs/handoff-3.rst``). Both levels now get a model for each mode
at SS, TT and FF, each checked against its level's netlist in its own mode.
This run wrote the hand-off of the 1.1 layouts (commit ``344befb``, layouts
of ``ffb7489``, partition final DEF md5 ``0ea2a394``, top ``b6ff8781``)
with ``make handoff THREADS=4`` and then ``make clock-insertion``, in a
clone whose build folder was a copy of the main build.

Models
------

Each model is ``LEVEL.MODE.CORNER.lib``, library ``level_mode_corner``,
written in a session of its own from the constraints without their driving
cells, since with several corners loaded the fast model takes the slow
clock-to-output. The top's are written with the partition's model of the
same mode and corner. The model writer follows arcs, not the constraints'
clocks, so at the top each mode cuts the clock path that it holds off:

.. list-table::
   :header-rows: 1

   * - mode
     - arc disabled at the top
     - without it
   * - HI
     - CLK to GCLK of ``u_lclk_switch.u_gate_lo.u_icg``
     - TCLK_LO arcs to LCLK and the forwarded clocks (``handoff-3``)
   * - LO
     - CLK to GCLK of ``u_lclk_switch.u_gate_hi.u_icg``
     - 16 more ``tclk_hi`` arcs through the HI gate in a trial model
   * - SHIFT
     - A1 to Y of ``u_test_mux_lclk.u_mux.u_mux`` and
       ``u_test_mux_sbclk.u_mux.u_mux``
     - the same model in a trial, since ``test_mode`` at 1 already blocks
       them; the cut keeps the model independent of case propagation

The partition has no clock gate to cut. Its HI models equal the views
that the top is built with, apart from the library name, and its LO models
differ from HI only in the ``lclk`` minimum period (604.78 against
594.78 ps at SS). The former names ``LEVEL_ss.lib`` and so on are gone
from the hand-off. The top's own flow and sign-off still read the
partition's views in ``build/lane_partition/views``, which did not change.

Model check
-----------

.. list-table:: Largest difference of model against netlist, every port path compared
   :header-rows: 1

   * - level, mode
     - inputs
     - outputs
   * - ``lane_partition`` HI
     - 1,214 paths, +0.01 ps
     - 994 paths, -0.57 ps (SS)
   * - ``lane_partition`` LO
     - 1,214 paths, -0.01 ps
     - 994 paths, -0.57 ps (SS)
   * - ``lane_partition`` SHIFT
     - 712 paths, -0.01 ps
     - 1,002 paths, -0.60 ps (SS)
   * - ``d2d_bist`` HI
     - 8,262 paths, -2.17 ps (SS)
     - 4,326 paths, -3.49 ps (SS)
   * - ``d2d_bist`` LO
     - 8,262 paths, -2.18 ps (SS)
     - 4,326 paths, -3.52 ps (SS)
   * - ``d2d_bist`` SHIFT
     - 4,248 paths, -2.25 ps (SS)
     - 4,406 paths, -3.54 ps (SS)

All 18 checks pass at the 5 ps tolerance, with every port path on both
sides. ``make check-views-cases`` then gave both bad inputs their verdict::

    FAIL lane_partition.view_timing.hi.ss.inputs  1214 paths, 1176 beyond 5.0 ps;
         model against netlist at most +117.53 ps, at phy_rx[246] lclk setup
    FAIL d2d_bist.view_timing.lo.ss.coverage  16889 paths on one side only:
         phy_txclk_m0 tclk_hi hold (model only), ...

The first reads the partition's FF model at SS, the second the top's HI
model in LO.

Hand-off folder
---------------

Before the manifest is written, any file in ``build/handoff`` and any
folder in ``build/handoff_checks`` that no rule names is removed and
printed, and each check empties its own folder first. Removing the whole
folder on each call would write every session again, about 13 minutes, so
the stamps stay. The manifest now lists exactly the files that the rules
name (68 and itself here) and fails on a missing one. In the development
clone the first run on a build with the 1.0 hand-off removed 17 stale
entries, two planted ones among them.

Detailed route run again
------------------------

The first ``make handoff`` after ``make final views`` ran the partition's
detailed route, fill, extraction and both GDS again with every stamp
unchanged (``release-1.0``). ``.SECONDARY:`` with no prerequisites makes
every file intermediate in GNU make 4.4. For an intermediate prerequisite
that is not newer than its target, make then compares that prerequisite's
own prerequisites with the target's date. Every stage stamp lists
``FORCE``, which never exists, so ``7_route.odb`` was remade with its stamp
unchanged, and ``--trace`` gave "due to: unknown reasons". Make keeps a
file intermediate only when its rule search ran before its date was read,
which happens when the hand-off folder is empty or stale, so a second run
never showed it. The Makefile now declares ``.NOTINTERMEDIATE:`` and stops
on a make older than 4.4. After the change a second ``make handoff``
remade only the manifest, and ``make final views`` nothing. The empty rule
``build/%/8_final.spef: build/%/8_final.odb ;`` beside the extraction rule
is gone too.

Timing
------

``make handoff`` took 12 minutes 57 seconds into an empty hand-off folder
(36 sessions and 18 checks) in the development clone, 7 minutes when only
the checks ran again, and 11 seconds with nothing changed. In this run's
fresh clone the file dates, which the GDS, extraction and views rules go
by, first made those steps run again with the same content.

Not checked
-----------

The model check drives ideal edges, so the models' slew tables are not
exercised. The hand-off SDC was compared with sign-off's own only on the
hand-off of ``runs/handoff-1.rst``.
