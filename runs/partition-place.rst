Partition placement, runs 1 to 7
================================

The first placement of ``lane_partition`` at SS in HI missed setup by
110 ps. Synthesis had reported the clock met, so the first question was why
the two disagreed.

Run 1: ports built against the wrong edge
-----------------------------------------

The worst paths ran from top-facing inputs, such as ``rec_ready`` into the
record FIFO's read pointer, through RVT cells::

    Startpoint: rec_ready (input port clocked by LCLK)
    Endpoint: u_record_fifo.u_fifo.rptr_gray[0]$_DFFE_PP_
      400.0  400.0 v input external delay
      ...
                             -109.6   slack (VIOLATED)

The port budgets count from the mean clock arrival at the registers. With
no latency in the constraints, synthesis counts port delays from the
clock's source, so it credited every input with the depth of the clock tree
(about 155 ps by its estimate) and charged it to every output. The inputs
were therefore built slow and the outputs fast. A zero latency is now set on
all clocks in the synthesis script, which times ports against the
registers' edge as the budgets intend.

Run 2: paths that placement must repair
---------------------------------------

With the ports built correctly the estimate met the clock with 1 ps to
spare, but placement still read -115 ps. The worst path was a checker's
compare and popcount into ``error_weight`` (17 cells, LVT and RVT, a full
adder driving a long wire at 212 ps slew), and the register bus request
``reg_valid`` fanning out to about 400 registers through BUFx2 repeaters.
Neither is a fault of the RTL's depth: both are sizing and threshold
choices. Placement had only global placement's own repair and
``repair_design`` for slew and capacitance, so ``repair_timing
-setup`` was added after ``repair_design``. It resized 19,264 cells, 15,283 of
them by threshold, and placement met with 26 ps to spare.

Run 4: the clean rebuild
------------------------

Run 3 also stored the routing layers (M2 to M6 for signals, M4 to M6 for
clocks) in the floorplan. Run 4 is the whole flow rebuilt from an empty
build folder. Its worst path is a checker's lock state update from the
receive configuration copy, 16 cells with 29 ps to spare::

    Startpoint: u_regs.rx_lane_config[88]$_DFFE_PP_
    Endpoint: g_checker[7].u_checker.state[1]$_DFFE_PP_
                              29.3   slack (MET)

Run 5 drops the placer's option of a virtual clock tree, which OpenROAD
lacks. The worst path is then a checker's compare and popcount, from
``g_checker[4].u_checker.history[2]`` to ``error_weight[3]``, with 17 ps to
spare.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - cells
     - SLVT
   * - 1
     - first placement
     - -109.6
     - -5,751
     - 46,163
     - 8.2%
   * - 2
     - zero latency in synthesis
     - -114.9
     - -12,576
     - 46,341
     - 4.0%
   * - 3
     - setup repair after placement
     - 25.5
     - 0
     - 46,517
     - 7.9%
   * - 4
     - clean rebuild
     - 29.3
     - 0
     - 46,016
     - 8.4%
   * - 5
     - no virtual clock tree in placement
     - 17.0
     - 0
     - 46,275
     - 7.4%
   * - 6
     - top-facing ports keep 35% of the period
     - 25.0
     - 0
     - 50,109
     - 10.1%
   * - 7
     - clean checkout, chains not stitched
     - 25.9
     - 0
     - 46,986
     - 7.6%

Run 6 is the rebuild on the budgets that leave the partition 35% of the
period on its top-facing ports. The worst paths are now the transmit words
at the south edge, with 25 ps to spare.

Run 6 was placed with the scan stitch scripts that were then being written
beside the flow, and it has 3,100 cells more than run 7, which was not
stitched. Run 7 rebuilds from a clean export of the committed files,
with the chains open.

Synthesis gives 43,777 cells (10,938 registers, 6,438 um²). The scan swap
brings the area to 7,235 um², so the outline at 72% is 84.00 x 123.12 um
against the 116 um that the plan assumed. Placement ends at 75.0% (76.7%
with the chains stitched) with port buffers and repairs, under the 78%
placement density.

Notes:

* Hold is reported with ideal clocks and means little before the tree.
  Runs 1 to 3 showed -185 ps to -195 ps on the clock-gating check that the
  timer infers on the receive clock mux select (``u_rx_clock_select``); run 4,
  on the current constraints, shows +17.5 ps.
* The overflow and DRC columns of the table stay empty until routing.
* The scan chains are not stitched yet, so every SI pin is open.
