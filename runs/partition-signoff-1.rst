Partition sign-off, run 1
=========================

The first whole sign-off run of ``lane_partition`` read the clean route of
``partition-route-2`` (layout at 12:55, RTL at ``b466918``, constraints
before the LO margin count bound was corrected). It took 33 minutes.

::

    PASS  placement    4 of 4      PASS  lvs          7 of 7
    PASS  size         2 of 2      PASS  equiv        5 of 5
    FAIL  structure    5 of 6      PASS  electrical  19 of 19
    PASS  grid         7 of 7      PASS  parasitics   3 of 3
    PASS  design      14 of 14     PASS  corners     14 of 14
    PASS  crossings   16 of 16     FAIL  slack       59 of 63
    PASS  coverage     3 of 3      PASS  bench       16 of 16
    PASS  rtl          6 of 6      PASS  drc          3 of 3
    PASS  gatesim     24 of 24     PASS  routing      5 of 5
    FAIL  mutants      0 of 2      PASS  power        4 of 4
    PASS  ir           2 of 2      PASS  clocks      27 of 27
    PASS  constrained 26 of 26     PASS  exceptions   3 of 3
    PASS  sdc         30 of 30     ERROR record       0 of 1
    SIGNOFF FAIL lane_partition (not signed off): 23 passed;
      failed: mutants, structure, slack, record

The failures and what followed:

* ``structure``: ``scan_lockup_0`` was not listed as an allowed latch. The
  configurations of both levels now list ``scan_lockup_*`` with the reason.
* ``slack``: setup in HI at SS missed by 1.3 ps on 3 of 21,955 endpoints
  (``reg_addr[6]`` to ``u_regs.bus_addr[6]``, the register request's input
  register at the pins). In LO the 128 ``win_counts`` outputs missed by up
  to 91 ps at SS, because their crossing bound of one HI period was checked
  against an output delay of 65% of the LO period. The bound now follows
  the mode's period, which leaves the outputs 35% of it.
* ``mutants``: the partition's own draw caught 24 of 30 (80%) and 13 of 20
  in control logic (65%), from a bench that exercised most features on
  only a few modules. The bench was widened to every module afterwards.
* ``record``: there is no ``runs/signoff.csv`` yet, since no run has been
  recorded.

Figures of the run: 43,045 synthesized cells, core 10,053 um2, cell area
7,764 um2, wire 244,380 um, power 42.0 mW on the workload, worst setup
-91.2 ps (LO, the outputs above), worst hold +8.6 ps, static drop within
the 1% limit. The DRC deck ran on 36 of the die's 117 windows. ASAP7 has no
LVS deck, so LVS traced the GDS's metal and vias to the cells' pins without
extracting devices.
