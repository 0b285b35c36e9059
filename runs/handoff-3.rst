Hand-off: the top's models without the LO branch
================================================

The top's timing models of ``runs/handoff-2.rst`` carried 16 arcs at each
corner, setup and hold from ``tclk_lo`` to ``phy_txclk_m0`` to
``phy_txclk_m7``, that the netlist does not time, and the model check's
three coverage items stood in ``signoff/pending``.

Cause
-----

The models are written in HI, where LCLK is generated from ``tclk_hi``
alone. The model writer follows the netlist's arcs, not the constraints'
clocks: from ``tclk_lo`` it went through the LO clock gate of
``lclk_switch`` and the OR into LCLK, and from there to the forwarded
clocks. In HI that gate is closed, since ``lo_enable`` stays low while HI
runs (*Design plan*, section Rate switch), so no HI path takes it.

Fix
---

The model session of the top (``flow/handoff.tcl``, section Timing model)
disables the gate's CLK to GCLK arc before it writes the model, and stops
with an error if the gate is not found or if a top model is asked for in
another mode. The constraints that sign-off, the flow and the netlist side
of the check read are unchanged.

Run
---

On run 11's layouts (top DEF ``2052412f``, partition ``a4f247c2``), with the
hand-off target run through a make file outside the repository that lets
only the hand-off sessions run (see ``runs/handoff-2.rst``); the manifest
names ``73d98e3``, clean, 48 files.

.. list-table:: Model against netlist, top (``d2d_bist``)
   :header-rows: 1

   * - corner
     - inputs, before and after
     - outputs, before and after
     - coverage, before
     - coverage, after
   * - SS
     - 8,262 paths, at most -2.05 ps, unchanged
     - 4,326 paths, at most -3.14 ps, unchanged
     - 16 paths in the model only
     - every port path on both sides
   * - TT
     - at most -1.51 ps, unchanged
     - at most -2.75 ps, unchanged
     - 16 paths in the model only
     - every port path on both sides
   * - FF
     - at most -1.15 ps, unchanged
     - at most -1.88 ps, unchanged
     - 16 paths in the model only
     - every port path on both sides

The partition's models were not written again (their session is not
changed); their check passes as in ``runs/handoff-2.rst``. The pending rows
``d2d_bist.view_timing.*.coverage`` are gone, and ``make handoff`` reads
"0 items failed, 0 not accounted for".

Not checked
-----------

* The models are still written in HI only. LO and SHIFT have constraints
  in the hand-off but no model.
* The model check drives ideal edges, as before, so the slew tables are
  read at their first point only.
