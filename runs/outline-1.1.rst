Outline 1.1: both levels sized with every cell, the top grown north
===================================================================

Version 1.0 started the partition at 75.3% of its core, because its
floorplan left the receive delay line out of the cell count. The line is
3,328 SLVT BUFx4 cells of 0.102 um², 339.7 um² per partition, where earlier
records gave about 260 um². The partition then routed at 80.9%, over the
78% placement density, and two rows stood in ``signoff/pending``. The
current specification sizes each level from every synthesized cell at its
starting utilization, with goals of 10,800 um² for the partition and
184,500 um² for the top.

Changes
-------

* The partition's floorplan counts every synthesized cell. The outline
  becomes 84.00 x 127.98 um (10,750 um²), 71.79% at the start. Pins, grid,
  taps and placement already followed from the outline by query, so
  nothing else in its scripts changed.
* The top's floorplan reads the partition's new size and gives
  716.208 x 256.50 um (183,707 um²), 65.91% at the start. The partition row
  keeps its width, channels and pin order, the SRAM band moves 5.95 um
  north and the north band grows from 27.8 to 30.4 um. *Design plan*,
  section Outlines of version 1.1, derives both outlines.
* ``check-floorplan`` gains a ``start`` item on each level's floorplan
  database, held to 0.5 points below the target. The 1.0 partition
  floorplan reads 75.34% and fails it, and so do the two bad-input cases
  (a second delay line added: 75.03% and 67.40%).
* LCLK trunk. A first build on the new outline (run 1 below) kept the 1.0
  trunk and read 115.0 ps of skew at global route, with the column means
  17 ps apart (524.0 to 541.2 ps against targets of 533 to 534.5 ps),
  since a delay buffer is about 20 ps and the balance stopped within half
  of one. The first-level branches, 180 um long, also reached their
  buffers with 143 and 166 ps slews, and on the routed 1.0 top the two
  halves differed by 9 ps. Each first-level branch now has a repeater at
  its middle, a row below the trunk, and after the coarse count each
  column's delay buffers are sized among nine LVT buffers for the least
  error. Every column then lies within 2.1 ps of its target.
* A third trial also sized the column buffers themselves (BUFx12f, 16f or
  24). It read 102.0 ps of skew at global route, but the global route
  stage's setup repair was then undone by the router for the hold it cost,
  and the stage ended at -186.0 ps in HI at SS (``u_readback``). That step
  was taken out again, and the layout below is from the second trial.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - trunk
     - HI at SS setup at global route
     - skew across the block at global route
   * - 1
     - 1.0 trunk
     - +11.1 ps
     - 115.0 ps (max a register of ``u_module7``'s column, min an SRAM
       clock pin of ``u_module4``'s)
   * - 2
     - repeaters, delay buffers sized
     - +6.3 ps
     - 107.0 ps
   * - 3
     - as 2, column buffers sized too
     - -186.0 ps
     - 102.0 ps

A partition trial with the tree builder's skew bound lowered from 40 to
25 ps (``outline-1.1-partition-skew25``, not kept) gave the same clock
check as the bound of 40: LCLK insertion 257.0 ps and skew 49.6 ps, RCLK
236.3 ps and 47.8 ps. The builder's own skew estimate was already under
25 ps, and most of the 49.6 ps is the check's 5% OCV on a 257 ps
insertion, so the partition's tree was left as it was.

Run 2 was taken to GDS with ``make final THREADS=8`` at commit ``ffb7489``
(partition final DEF md5 ``0ea2a394``, GDS ``a805a25e``; top DEF
``b6ff8781``, GDS ``b6542147``). The router left no DRC marker at either
level. ``.ci/run`` on a clean clone of ``344befb`` (the design files of this
record) rebuilt both DEFs byte for byte and passed all five of its steps in
86 minutes, running beside the top's sign-off at low priority.

Before and after
----------------

1.0 is the release run (``release-1.0``), 1.1 the layouts of ``ffb7489``
with sign-off runs ``partition-1.1-record`` and ``top-1.1-record`` below.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_partition`` 1.0
     - ``lane_partition`` 1.1
     - ``d2d_bist`` 1.0
     - ``d2d_bist`` 1.1
   * - die
     - 10,251 um² (84.00 x 122.04)
     - 10,750 um² (84.00 x 127.98)
     - 177,519 um² (716.208 x 247.86)
     - 183,707 um² (716.208 x 256.50)
   * - utilization at the start
     - 75.3% (72% without the delay line)
     - 71.8%
     - 66%
     - 65.9%
   * - utilization after routing, density
     - 80.9%, 80.9%
     - 77.3%, 77.3%
     - 67.3%, 15.3%
     - 67.1%, 14.6%
   * - setup, worst of every mode and corner
     - +8.2 ps
     - +10.8 ps
     - +8.1 ps
     - +14.7 ps
   * - hold, worst
     - +7.4 ps
     - +7.5 ps
     - +9.6 ps
     - +7.7 ps (+7.75 ps in the flow's report, rounded up there)
   * - LCLK insertion (limit 325 ps in the partition, 650 ps across)
     - 247.2 ps
     - 257.0 ps
     - 591.6 ps
     - 577.7 ps (HI), 577.8 ps (LO)
   * - LCLK skew (limit 60 ps in the partition, 120 ps across)
     - 46.3 ps
     - 49.6 ps
     - 117.8 ps (HI), 118.0 ps (LO)
     - 109.1 ps (HI), 109.6 ps (LO)
   * - RCLK insertion (limit 340 ps in the partition, 380 ps across)
     - 234.3 ps
     - 236.3 ps
     - 254.0 ps
     - 256.0 ps
   * - RCLK skew (limit 60 ps)
     - 49.2 ps
     - 47.8 ps
     - \-
     - \-
   * - ``phy_rx`` at the pins, setup at SS and hold at FF
     - \-
     - \-
     - +11.0 ps (LO), +17.7 ps
     - +12.4 ps (LO), +19.2 ps
   * - static IR drop, VDD and VSS
     - 0.54%, 0.55%
     - 0.54%, 0.51%
     - 1.60%, 1.66%
     - 1.54%, 1.60% (11.2 mV)
   * - power at TT in HI on the workload
     - 45.5 mW
     - 45.6 mW
     - 692.1 mW
     - 692.6 mW
   * - SLVT share
     - 17.5%
     - 15.4%
     - 12.5%
     - 9.1%
   * - cells after routing
     - 51,196
     - 51,369
     - 55,331
     - 55,047

The partition's 1.0 clock figures and the top's 1.0 density come from the
project's checks on a rebuild of ``0eb0d46`` on this machine, whose layouts were
byte for byte those of the release run. A dash marks a figure that the
check does not give at that level.

Margins
-------

LCLK insertion leaves 72.2 ps of the 650 ps limit and the skew across the
block 10.4 ps of 120 ps (LO, the worse mode), against 2.0 ps in 1.0. RCLK
leaves 124.0 ps of 380 ps. The outline review estimated 595 ps of
insertion and 119.5 ps of skew for the 1.0 trunk on this outline. Run 1,
with that trunk, read 115.0 ps at global route.

The skew check reads the early arrival at the earliest sink against the
late arrival at the latest, with the constraints' 5% OCV and no
common-path credit, so about 60 ps of the figure is OCV on the shared
path. What remains is the spread of real arrivals. Its largest term is
now the routed trunk's second level: its four 90 um branches route on
different layers and reach the partition pins 13 ps apart (307.0 to
320.2 ps at SS), where the placement estimate had them within 1.6 ps. A
rebuild that routes these branches differently can move the skew by about
that much, so the 10.4 ps margin is about one such spread. The sinks that
set the figure are ``u_module2``'s latest register (late) and
``u_map_sram4_1``'s clock pin (early, the falling edge).

Sign-off
--------

Both levels were run whole with ``--record`` on these layouts, the
partition first (``partition-1.1-record``, 23:05 to 00:17, with ``-j 4``
beside the top's hand-off work) and then the top (``top-1.1-record``,
00:17 to 02:38)::

    signoff 1.6d: lane_partition (block, asap7)
    SIGNOFF PASS lane_partition: 27 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, faults, record
    signoff 1.6d: d2d_bist (block, asap7)
    PASS lock, size, structure, design, bench (26 of 26), equiv, rtl,
         coverage, gatesim (24 of 24), mutants, crossings, placement, power,
         parasitics, electrical, slack (63 of 63), corners, grid, lvs, drc,
         ir, exceptions, clocks, constrained, sdc (40 of 40), macros,
         routing, levels, goals
    SIGNOFF PASS d2d_bist: 29 passed; not applicable: frozen, antenna,
         rebuilt, faults, record

Each run wrote its 18 main figures to ``runs/signoff.csv`` and did not
compare them, as ``--record`` does, so ``record`` reads N/A. The release
run compares against these figures. The partition's gate-level runs pass
24 of 24, its mutants 100% and 90% in control (survivors 90 and 113, as
before), its coverage 100% of lines and 98.0% of branches; the top's
mutants 100% and 100%, its coverage 100% and 98.8%. The top's wire
capacitance, 90.25 pF, equals that of the hand-off SPEF.

.. list-table:: Figures that moved in ``runs/signoff.csv``
   :header-rows: 1

   * - figure
     - ``lane_partition`` 1.0
     - ``lane_partition`` 1.1
     - ``d2d_bist`` 1.0
     - ``d2d_bist`` 1.1
   * - die
     - 10,251 um²
     - 10,750 um²
     - 177,519 um²
     - 183,707 um²
   * - core
     - 9,963 um²
     - 10,456 um²
     - 175,705 um²
     - 181,884 um²
   * - cell area
     - 8,017 um²
     - 8,039 um²
     - 7,698 um²
     - 7,601 um²
   * - wire length
     - 243,217 um
     - 244,855 um
     - 582,616 um
     - 580,600 um
   * - setup, hold
     - +8.2, +7.4 ps
     - +10.8, +7.5 ps
     - +8.1, +9.6 ps
     - +14.7, +7.7 ps
   * - power
     - 45.5 mW
     - 45.6 mW
     - 692.1 mW
     - 692.6 mW
   * - synthesized cells
     - 45,450
     - 45,450
     - 32,951
     - 33,519

The top's synthesis reads the partition's slow view, which the new
partition layout changed, so it gave 568 more cells of its own (+1.7%).

Project checks
--------------

Each ran on the layouts above in the main build: ``check-floorplan``,
``check-clocks``, ``check-sram-clocks`` (offset at most 11.6 ps at SS,
-9.3 ps at TT, -10.5 ps at FF, limit 15), ``check-cells``, ``check-flow``
(every stage legal, no unrouted net, router marker or antenna violation),
``flat-timing`` (met in every group, mode and corner), ``check-switch``
(setup at least +466.3 ps, hold at least +55.7 ps), ``scan-shift`` (all 40
chains), ``equivalence`` (both final databases equal the RTL) and ``make
early`` (SIGNOFF PARTIAL with 5 of 5 at each level, its best verdict). All
passed with ``signoff/pending`` empty. ``make check-floorplan-cases`` gave
every case its expected verdict; the wire-high case first stopped on the
new layout, since ``phy_tx[0]`` now has a wire of its own, and now clears
it before drawing its M8 path. ``xcheck`` was not run on these layouts; it
reads only the RTL, which did not change.

Not run here: ``make signoff`` from a clean checkout with ``--release``,
which came after this record was committed (``runs/release-1.1.rst``, on
``dbb2333``) and rebuilt these layouts byte for byte.
