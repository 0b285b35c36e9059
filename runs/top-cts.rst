Top clock tree, run 1
=====================

The first tree of ``d2d_bist`` was built on partition views written from
the partition's clock tree stage. Views written from its placement had
given the partition's ``lclk`` pin the 969 fF of its 10,981 unbuffered
clock pins, and a first trial on them left a leaf slew of 752 ps. With the
tree in the partition the pin is 13.8 fF, and the views carry its insertion
(233 to 242 ps), which the top's tree balances against.

The tree builder drives 9,393 sinks from ``tclk_hi`` with 339 buffers, at
358 to 583 ps and 225 ps of skew, the partitions' pins being the early end.
The SRAM clock pins were taken off the tree and joined to the leaf net that
clocks most of each SRAM's launching registers.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
   * - LCLK insertion from ``tclk_hi`` (HI)
     - 696.7 ps
     - 650 ps
   * - LCLK insertion from ``tclk_lo`` (LO)
     - 699.4 ps
     - 650 ps
   * - LCLK skew across the block
     - 170.3 ps
     - 120 ps
   * - RCLK insertion, worst from ``rclk0``
     - 259.6 ps
     - 380 ps
   * - SRAM clock against its registers (``u_map_sram1_0``)
     - +72.7 ps
     - 15 ps

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - HI SS
     - -344.0
     - -11,244
     - -159.2
   * - HI FF
     - -96.5
     - -2,021
     - -127.1
   * - LO SS
     - -196.3
     - -4,598
     - -165.6
   * - LO FF
     - 59.6
     - 0
     - -127.7
   * - SHIFT SS
     - 125.0
     - 0
     - -258.8
   * - SHIFT FF
     - 384.6
     - 0
     - -198.7

Hold repair found 5,184 failing ends, inserted 10,674 buffers and stopped
short (RSZ-0064). The worst hold ends are the partitions' scan outputs,
timed in HI from the receive clock of their last flop into a port that
the constraints give to LCLK::

    Startpoint: u_module4 (rising edge-triggered flip-flop clocked by RCLK4)
    Endpoint: scan_out[19] (output port clocked by LCLK)
     349.3  376.5 v u_module4/scan_out[3] (lane_partition)
                      -156.6   slack (VIOLATED)

This run decides nothing on the top's tree yet. The partition's outline is
open (see the partition's global route record), and with it the top's
floorplan, so the top is to be tuned on the routed partition's views. What
it shows:

* The SRAM clock pins hung on an existing leaf come 73 ps late: the leaf's
  buffer drives the long way to the pin on the macro's edge. Each SRAM
  needs a leaf buffer of its own, placed at its clock pin and balanced with
  its registers' leaves.
* Insertion runs 47 ps over the limit. The partitions' pins are reached
  first and everything else waits for them, so the trunk to the partitions
  sets the insertion; a lower partition insertion or a shorter trunk gives
  the room.
* The scan output constraint in HI needs the chain's own clock for the
  partition chains, or a false path where scan is off.
