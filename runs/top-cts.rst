Top clock tree, runs 1 to 4
===========================

The first tree of ``d2d_bist`` was built on partition views written from
the partition's clock tree stage. Views written from its placement had
given the partition's ``lclk`` pin the 969 fF of its 10,981 unbuffered
clock pins, and a first trial on them left a leaf slew of 752 ps. With the
tree in the partition the pin is 13.8 fF, and the views carry its insertion
(233 to 242 ps), which the top's tree balances against.

Run 1: the stock tree
---------------------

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
short (RSZ-0064).

Run 2: the project's own trunk
------------------------------

The clock paths of run 1 showed where the insertion went. The placer had
pulled ``lclk_switch`` and the test mux to the north band, after the
registers they clock, so ``tclk_hi`` ran 230 um up from its pin and LCLK
came back down to the partitions: 169 ps of source latency before the
OR gate. Below the mux the builder spent ten levels on the trunk, and the
partitions' pins came at 316 to 368 ps, 52 ps apart, which no register
window can follow.

The floorplan now fences the switch and the mux into the port strip at the
PLL pins. The tree stage builds the trunk itself (``flow/d2d_bist/clock_trunk.tcl``):

* a root buffer at the mux, and a binary trunk along the gap above the
  partitions, 180, 90 and 45 um per level, so that every partition pin is
  315 um of wire and four buffers from the root (BUFx16f, SLVT);
* a tap right above each partition's ``lclk`` pin. Driven from the end of
  the 45 um branch, the pin's 14 fF slowed its edge to 90 ps; from the tap
  it is 19 ps, which also takes 11 ps off the partition's own insertion;
* a column buffer on each tap, whose net carries the top's sinks of that
  column. The builder grows only these nets (``-clk_nets``), and delay
  buffers then go ahead of each column buffer until its registers' mean
  arrival is within half a buffer of the partition pin's arrival plus the
  partition's insertion, read from the view at the pin's slew;
* for each SRAM, a leaf buffer beside its clock pin, tried beside the leaf
  of its launching registers and beside that leaf's parent, in eleven sizes,
  keeping the level and size with the smallest offset.

Three things outside the tree decided the rest of the run:

* 2,048 ``phy_rx`` inputs missed hold by up to 151 ps in HI and LO, and took
  most of the 10,000 hold buffers. RCLK clocks no register of the top, so the
  input delays counted from the ``rclkN`` pin, while the partition's receive
  registers are clocked about 228 ps later at SS. The constraints now refer
  those delays to the receive registers, through the latency to them with
  the partition's insertion included (design review R3). The partitions'
  scan outputs in HI and LO had the same cause on the setup side, -254 ps,
  and their bound now adds the 380 ps insertion limit.
* In SHIFT, SHCLK reaches LCLK's registers through the south mux and the
  whole trunk, and SBCLK's through the sideband's own mux, 340 ps earlier
  at SS. The sideband FIFOs' pointers then missed hold into LCLK by 370 ps,
  which hold buffers cannot take, since the same pointers must meet the
  213 ps Gray bound in HI and LO. Delay buffers after the sideband mux now
  bring SBCLK within 10 ps of LCLK at FF, which leaves it late by at most
  100 ps at SS, where the paths back into SBCLK have the room.
* The views of the routed partition had been written without its wires:
  the router's extraction reaches the timer only once it is written and
  read back as SPEF. The routed view then gave 159 ps of LCLK insertion,
  and 204 ps with the wires. The views are now written with them.

Figures of the tree stage, on placement estimates, with clock wires at M5's
resistance:

.. list-table::
   :header-rows: 1

   * - item
     - run 1
     - run 2
     - run 3
     - run 4
     - limit
   * - LCLK insertion from ``tclk_hi``
     - 696.7 ps
     - 608.4 ps
     - 594.0 ps
     - 594.5 ps
     - 650 ps
   * - LCLK skew across the block
     - 170.3 ps
     - 114.8 ps
     - 107.1 ps
     - 107.2 ps
     - 120 ps
   * - RCLK insertion, worst from ``rclk0``
     - 259.6 ps
     - 260.5 ps
     - 255.2 ps
     - 255.2 ps
     - 380 ps
   * - SRAM clock offset, worst
     - +72.7 ps
     - +14.6 ps
     - +14.3 ps
     - +14.3 ps
     - 15 ps
   * - partition pins, spread
     - 52 ps
     - 1.3 ps
     - 1.3 ps
     - 1.3 ps
     -
   * - hold buffers after the tree
     - 10,674
     - 2,128
     - 963
     - 8,022
     -

Run 2 used the views of the partition's clock tree stage, runs 3 and 4
those of the routed partition. From run 3 on the column trees keep to 30 ps
of skew (60 before). Run 4 delays SBCLK with LVT buffers instead of RVT: an
RVT chain slows down far more at SS than the trunk does, and in run 3 it
left SBCLK 115 ps late at SS while still 14 ps early at FF. With LVT, SBCLK
is 42 ps late at SS and 29 ps early at FF. In runs 2 and 3 the hold repair
after the tree stopped early, when the room it made for its cells took the
worst setup slack to zero; in run 4 it went through. The routed figures are
in the top's routing record.
