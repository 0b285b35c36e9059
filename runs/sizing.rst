Sizing: checkers per partition
==============================

The plan puts 16 checkers in each partition and accepts 8 to 16 after trial
synthesis, with the count set to come nearest 36,000 cells. Both ends of
the range were counted on the first complete partition RTL, at SS with the
LVT libraries alone, before the flow's keep-registers setting was in.

.. list-table::
   :header-rows: 1

   * - level
     - CHECKERS
     - cells
     - registers
     - area (um2)
   * - partition
     - 16
     - 40,931
     - 10,491
     - 5,503
   * - partition
     - 8
     - 26,850
     - 7,064
     - 3,638
   * - top, own logic
     - 16
     - 28,363
     - 8,368
     - 31,737 (with the SRAMs)
   * - top, own logic
     - 8
     - 33,751
     - 9,481
     - 32,425 (with the SRAMs)

By cell count alone, 13 or 14 checkers would come nearest 36,000. The design
keeps 16, because with fewer checkers a partition compares only ``CHECKERS``
lanes in each cycle, and the specification asks that every bit be compared in
each cycle: 2,048 compared bits per cycle is one of the top's sign-off
goals, which 13 checkers (1,664 bits) cannot reach. Fewer checkers would
also make the top larger, since the sweep then reads back and merges each
map word.

The flow's own synthesis (registers kept, port budgets in) gives the
partition 43,777 cells with 10,938 registers, 21.6% above the plan's
36,000, and the top 31,442 cells of its own, 12.3% above its 28,000. Both
stay inside the sign-off size bar of 1.5 times the limits' ``cells``
(72,000 and 56,000). Nothing was added or removed to reach a number. The
first count is from a synthesis of the RTL as committed at ``f893eb5`` and
``8e384e6``; the flow's count is from the clean rebuild recorded in
``partition-place.rst``.
