Partition global route at 84 um wide
====================================

The first global route of the partition, on the tree of clock tree run 3,
does not converge. After 100 rounds 69% of the die asks for more than
detailed routing can fill, up to 239% at (55.9, 69.5) um, and 32,737 gcell
edges are short of tracks::

    [ERROR GRT-0116] Global routing finished with congestion.

The stage stops there, as it should, so nothing after global route exists
for the committed partition.

Cause
-----

The demand is vertical. The horizontal layers have room and the vertical
ones do not:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - usage
     - overflow (tracks)
   * - M2
     - horizontal
     - 51%
     - 97
   * - M3
     - vertical
     - 127%
     - 141,160
   * - M4
     - horizontal
     - 51%
     - 92
   * - M5
     - vertical
     - 136%
     - 122,109
   * - M6
     - horizontal
     - 23%
     - 30

Summed over all nets, the pins span 456,000 um vertically and 89,000 um
horizontally. 4,254 nets span more than 40 um in height. They are the
receive words and checker state carried from each lane up to the record
arbiter, the record FIFO and the register bank at the north edge, and the
repeaters that repair put on them (1,789 of the long nets). A lane's slice
is 5.25 um wide and about 120 um tall, so almost every wire of the
partition runs along the column.

Trials
------

Each trial uses a copy of the floorplan script in a scratch folder, places
the same netlist with the same placement script and routes it globally
without repair. None of these copies is part of the flow.

.. list-table::
   :header-rows: 1

   * - outline (um)
     - change
     - die over capacity
     - peak
     - gcell edges short
   * - 84 x 123
     - as committed, M2 to M6, no layer adjustment
     - 70%
     - 236%
     - 34,118
   * - 84 x 148
     - 60% utilization
     - 68%
     - 249%
     - 39,830
   * - 84 x 177
     - 50% utilization
     - 68%
     - 252%
     - 47,559
   * - 84 x 123
     - signals up to M7
     - 59%
     - 165%
     - 21,321
   * - 120 x 87
     - wider, 72%
     - 58%
     - 163%
     - 5,017
   * - 140 x 75
     - wider, 72%
     - 51%
     - 148%
     - 0
   * - 168 x 63
     - wider, 72%
     - none reported
     -
     - 0

A taller outline only lengthens the vertical wires, so utilization alone
does not help. An M7 layer helps too little, and would take the layer on
which the top crosses the partitions. The 168 x 63 um outline routes
globally with M3 at 53% and M5 at 55%, and it keeps the row's width at the
top if the eight partitions stand in two rows of four (4 x 168 um and
three 6 um channels is 690 um).

The back end was carried on through the tree and routing on the 168 um
trial outline, to prove its stages, while the outline is decided. That run
is recorded in the table as ``partition-trial168``. The committed
partition stops at global route.

Trial outline through to the GDS
--------------------------------

On the 168 x 63 um trial outline every back-end stage ran to its end, on
4 threads with the machine shared:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - HI SS setup (ps)
     - worst hold (ps)
     - result
   * - clock tree
     - 12.7 min
     - -1.1
     - 0.9
     - LO misses on ``win_counts`` only (-94.1 ps)
   * - global route
     - 4.1 min
     - -85.6
     - 0.8
     - no gcell edge short of tracks, 37% of the die over the fill estimate
   * - detailed route
     - 5.2 min
     - 
     - 
     - 0 markers after the 9th iteration, 0 antenna violations
   * - fill and final
     - 1.2 min
     - -37.4
     - 6.7
     - 84,632 fillers; extracted timing
   * - GDS
     - 6 s
     -
     -
     - 220 cells, 883 pin shapes copied to metal

At global route the worst setup paths are the timestamp's Gray bound
(273 ps) across the wide outline and the partition's own reset tree; the
extracted HI result is -37.4 ps. These figures belong to the trial outline
and say only that the stages work; the outline that is chosen gets its own
run.
