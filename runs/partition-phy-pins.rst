Partition: PHY ports timed at the pins
======================================

The limits now time the PHY ports at their pins (design review C5). The
partition forwards LCLK on ``phy_txclk`` and times ``phy_tx`` and the PHY
controls against it, and times ``phy_rx`` against its own ``rclk`` pin,
each with a 5 ps allowance for the top (*Timing budgets*, section Partition
port budgets). These runs took the partition from the first RTL with the
new port to a routed layout that meets both at SS and FF. Every run below
is a clock tree stage of the partition flow at 8 threads.

Receive side
------------

Each ``phy_rx`` word is captured on the RCLK edge after the one that
launched it, and the receive registers see that edge about 200 ps after the
pin at SS and 147 ps at FF. The data path from the pin must therefore be
longer than the insertion plus hold at FF and shorter than the insertion
plus 40% of the period, less uncertainty and setup, at SS.

* Hold repair alone found 684 ends short by up to 201 ps at SS and 143 ps
  at FF. It placed 602 buffers and stopped, with the rows at the south edge
  packed (RSZ-9481). In LO the loopback bound of one period also counted
  the 610 ps input delay, which the constraints now bound by two periods.
* Four HB4xp67 RVT delay cells per bit, instantiated in the RTL, missed
  setup by 90.7 ps at SS. In place each took 106 to 112 ps at SS on a
  falling edge, and 34 to 36 ps at FF on a rising one.
* Three of them met setup by 3.8 ps and missed hold by 33.5 ps at FF. Hold
  repair had no setup slack left to spend.
* The RCLK tree's delay changes by a factor of 1.38 from FF to SS, since a
  large part of it is wire, while every chain of cells changes by about 2.
  On the third layout one receive path was tried with ten cells of each
  kind in place of its chain:

.. list-table::
   :header-rows: 1

   * - cells in the chain
     - path from the pin, SS (ps)
     - path from the pin, FF (ps)
   * - 10 x BUFx4, LVT
     - 360
     - 148
   * - 10 x BUFx4, SLVT
     - 307
     - 137
   * - 10 x BUFx4, RVT
     - 463
     - 175
   * - 10 x BUFx2, SLVT
     - 229
     - 95
   * - 10 x HB1xp67, SLVT
     - 235
     - 99

* Ten LVT BUFx4 per bit (30.4 ps each at SS, 13.8 ps at FF) left hold
  23.0 ps short at FF with setup at 0 at SS.
* Thirteen SLVT BUFx4 per bit, with the top's allowance cut from 10 ps to
  the 5 ps that one port buffer and a few um of wire can differ by, met
  setup by 9.7 ps and hold by 7.8 ps at the tree stage.

The chain costs 3,328 cells and 339.7 um2 per partition (0.102 um2 per
BUFx4; this record first gave about 262 um2), and takes SLVT
from 6.6% to 18.7% of the cells (limit 28%).

Transmit side
-------------

The tree stage hangs the forwarded clock's buffer on the tree net and in
the size that puts the transmit data closest to 95 ps behind the forwarded
edge at the pins, at SS. It chose a BUFx6f on a leaf net of the transmit
registers, 90.5 ps.

The first routed layout then showed every ``phy_tx`` bit padded by about
100 ps of hold cells, and the top's timing of it met setup by only 2.1 ps.
With both corners loaded in one session the generated clock's latency
mixes them: at FF the forwarded clock read 50 ps behind its registers,
where 18 ps at SS makes about 10 at FF. The flow now leaves the forwarded
clock's data ports out of repair, and flat timing and sign-off judge them
one corner at a time.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first routed layout
     - with the forwarded ports out of repair
   * - flow, setup HI SS
     - +3.8 ps
     - +8.1 ps
   * - flow, hold HI FF
     - +8.4 ps
     - +8.1 ps
   * - router DRC markers
     - 0
     - 0
   * - cells at placement
     - 49,030
     - 49,075
   * - utilization after the tree
     - 76.5%
     - 77.0%

Not yet run on this layout: sign-off's timing and the whole sign-off run.
