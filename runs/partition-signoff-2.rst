Partition sign-off, run 2
=========================

The second whole run read the partition rebuilt at 13:52 on the corrected
margin count bound (``d159aad``) and the lockup latches listed as allowed
(``464823c``), with the bench widened to every module. It took 23 minutes.

::

    PASS  lock, placement, design, size, structure, grid, crossings, lvs,
          equiv, parasitics, electrical, corners, slack (63 of 63), coverage,
          bench, drc, routing, gatesim, rtl, power, ir, clocks, exceptions,
          constrained, sdc
    FAIL  mutants      0 of 2
            all: 80 % (at least 85), 24 of 30 caught
            control: 65 % (at least 70), 13 of 20 caught (4 proved equivalent)
    ERROR record       0 of 1   (no runs/signoff.csv yet)
    SIGNOFF FAIL lane_partition (not signed off): 25 passed;
      failed: mutants, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - worst setup slack
     - -91.2 ps (LO, ``win_counts``)
     - +2.0 ps
   * - worst hold slack
     - +8.6 ps
     - +6.0 ps
   * - cell area
     - 7,764 um2
     - 7,697 um2
   * - power on the workload
     - 42.0 mW
     - 41.6 mW
   * - checks passed
     - 23
     - 25

The flow's own timer had read -6.0 ps in HI at SS on the same layout, on
the transmit and receive port paths; the sign-off extraction meets them by
2.0 ps. The mutant draw over the partition's own modules leaves 13
survivors, among them seed refusal and lock entry on lanes that the bench
seeds only on a few modules, the record FIFO's rejoin, and snapshot flags
judged loosely; they need better tests, and are listed as pending. No
``--record`` run has been made, so ``record`` cannot pass yet.
