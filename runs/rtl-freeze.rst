RTL freeze
==========

The RTL is frozen at ``af974ab`` (``register_bus`` registers the gathered
partition answer before the response select). That was the last change the
runs called for: sign-off's timing of the top's fourth routing missed setup
at SS in HI by 50.1 ps on the answer gather, and every later routing met
setup there. Later RTL changes need a reason from a report, a review or a
failing test. The bench and the constraints are not frozen.

Measured areas
--------------

Standard-cell areas are those of synthesis at SS, before the scan swap, the
tree and repair, as the synthesis report gives them (``1_synth``). The
outlines are the ones the floorplans build from those areas at the plan's
starting utilization: 72% of the partition's core, and 66% of the top's
core counting its own cells, the SRAMs and the partitions.

.. list-table::
   :header-rows: 1

   * - level
     - standard-cell area at synthesis
     - macros
     - area the floorplan counts
     - core
     - die
     - utilization at the floorplan
   * - ``lane_partition``
     - 6,420.0 um2 (49.9% in flip-flops)
     - none
     - 7,220.1 um2 (cells after the scan swap)
     - 83.16 x 120.96 um
     - 84.00 x 123.12 um
     - 72%
   * - ``d2d_bist``
     - 4,775.1 um2 of its own (32,077 cells)
     - 24 SRAMs, 27,518.8 um2; 8 partitions at 84.00 x 123.12 um each
     - 116,312 um2 (cells, SRAMs and partitions)
     - 715.13 x 246.78 um
     - 716.21 x 248.94 um
     - 66%

The partition's figures are those of its signed-off layout
(``partition-signoff-3``); its RTL has not changed since. The top's are
those of the synthesis at ``af974ab`` and later, which every top routing of
``top-route-2`` starts from.

After the tree, repair and routing the partition's cells cover 76.6% of its
core (``partition-signoff-3``) and the top's 67% of its own (the flow's
report of the sixth routing).
