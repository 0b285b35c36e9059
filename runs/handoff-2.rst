Hand-off of run 11's layouts
============================

The hand-off was written again from the layouts of run 11 of
``top-phy-pins`` and of ``partition-signoff-7`` (the partition's layout is
unchanged since ``597a3a5``). The manifest names commit ``2321aea``,
clean, with 48 files.

A plain ``make handoff`` began the partition's detailed route at once,
although every stage stamp of both levels matched its inputs (each stamp
was computed apart and compared) and a dry run of the same target found
nothing to remake. It was stopped before it wrote a database. The cause
was not found. The hand-off was then written by the same target through
a make file outside the repository that refuses every layout stage and
synthesis, so that only the hand-off sessions ran. These files are
therefore not yet the product of one committed command.

Model check
-----------

.. list-table::
   :header-rows: 1

   * - level, corner
     - inputs
     - outputs
     - coverage
   * - ``lane_partition``, SS / TT / FF
     - 1,214 paths, at most -0.03 ps
     - 994 paths, at most -0.38 ps
     - every port path on both sides
   * - ``d2d_bist``, SS
     - 8,262 paths, at most -2.05 ps
     - 4,326 paths, at most -3.14 ps
     - 16 paths in the model only
   * - ``d2d_bist``, TT
     - at most -1.51 ps
     - at most -2.75 ps
     - 16 paths in the model only
   * - ``d2d_bist``, FF
     - at most -1.15 ps
     - at most -1.88 ps
     - 16 paths in the model only

The top's models, written in HI, hold setup and hold arcs from ``tclk_lo``
to each ``phy_txclk_mN`` that the netlist does not time. The forwarded
clocks leave through the clock switch, and the model writer follows its LO
branch, where the HI constraints derive LCLK from ``tclk_hi`` alone. The
three coverage items stand in ``signoff/pending``. The model is pessimistic
there, not optimistic, since it adds arcs, but an integrator should not
read them. Not fixed.

Not checked
-----------

* The clock insertion figures of the integration notes were not read again
  from these layouts. LCLK insertion and skew from ``make check-clocks`` on
  run 11 are 591.6 ps from ``tclk_hi`` and 117.8 ps.
* The models are written in HI only, as before.
