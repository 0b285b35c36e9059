RTL timing fixes after the first placements
===========================================

Run 8 of the top placement missed setup by 31.0 ps at SS in HI, and the
partition met with 25.9 ps, each closing on paths that the RTL packs into
one cycle. That leaves too little for the clock tree and routing, so the
RTL was changed at the paths named in both placement records and both
levels were placed again. Every run below is a clean export of the run 8 flow,
constraints and hooks with only the RTL and the specification changed, with
the scan chains still open. The export of run 8 itself gave -31.0 ps and
+25.9 ps again, so the figures compare like with like.

Register bus answer at the top
------------------------------

The worst top path ran from a partition's register status into the bus
response, across the die and through the eight-way select::

    Startpoint: u_module0 (rising edge-triggered flip-flop clocked by LCLK)
    Endpoint: u_register_bus.response_rdata[12]$_DFFE_PP_
         171.1 v u_module0/reg_status[1] (lane_partition)
      ... five BUFx6f repeaters, then AO332, OR3, OR3, OR2, OA21, AO332
                             -31.0   slack (VIOLATED)

Each partition's answer is now captured at the top, masked to the request's
target and to OK status, and the registered answers are ORed in the next
cycle. A partition answer reaches the decoder one LCLK cycle later, which
the 1 to 300 cycle window of the interface specification allows.

Read-back word select
---------------------

The read-back already registered a masked word next to each module's SRAMs
and ORed the eight words in a second stage. What crossed the die in one
cycle was the select itself: one set of select registers at the centre
drove the 256 word multiplexers. Each module now has its own copy of the
select, loaded from the ``issue`` strobe, so the wire is paid on the way into
the copy. The read-back is cycle for cycle the same as before, so the
outcomes in "Where requests meet" are unchanged and so is the latency.

Log writer
----------

The drop and write decisions of each log writer read ``STOP_WHEN_FULL``
from the register bus at the north centre. Each log writer now keeps a
registered copy, so a change of mode takes effect one cycle after the
register write. No host can see that cycle, because the write's response
comes later still, so the specification is unchanged.

The run with every other change in place then showed one log writer's fill
count missing by 9.8 ps, on a loop that was met in the runs before::

    Startpoint: g_log[6].u_log_writer.fill_q[1]$_DFF_P_
    Endpoint: g_log[6].u_log_writer.fill_q[1]$_DFF_P_
      ... seven BUFx2 and BUFx3 repeaters at 8 fF to 18 fF
                              -9.8   slack (VIOLATED)

``rec_ready`` was the fill count's top bit, so the wire to the partition's
record pins hung on the fill count's own update loop. ``rec_ready`` now
comes from a flop of its own that holds the same condition, so the loop
stays local and the port behaves as before.

Partition parameter
-------------------

The top passed its ``CHECKERS`` to the eight partitions, which a hardened
block cannot take. The partitions now use their default of 16. The top's
``CHECKERS`` is a local constant that must equal that default, and it still
switches the top's read-modify-write of the margin maps for fewer than 16
checkers.

Partition register request
--------------------------

``reg_valid`` and the rest of the request fanned out from the pins to about
400 registers. ``partition_regs`` now registers the request at the pins, and
the decode starts from those flops. Plain reads and writes answer 3 cycles
after their request instead of 2, and the interface specification
(Partition registers) gives the new figure.

Checker compare
---------------

The S3 compare, popcount and lock-state update started from the history
flops, through the pattern select and the PRBS network, 17 cells that
closed only with SLVT::

    Startpoint: g_checker[0].u_checker.history[3]$_DFF_P_
    Endpoint: g_checker[0].u_checker.state[1]$_DFFE_PP_
      ... six cells of prediction, five full adders, three of lock state
                              25.9   slack (MET)

The prediction for the checked word is now made a cycle earlier, from the
history that the same edge loads, and registered. S3 then starts from the
prediction flop with a single XOR before the popcount. The history keeps
only the 15 bits that the next PRBS step needs, so the flop count is the
same. The stages, the record at S4 + D and the pipeline depth assertion are
unchanged. The configuration changes only with an apply, which unlocks the
checker, so a prediction made with the old pattern is never used while
LOCKED.

Paths before and after
----------------------

Worst slack at each group of endpoints, in ps, from the placed databases:

.. list-table::
   :header-rows: 1

   * - level
     - endpoints
     - run 8
     - after
   * - top
     - ``u_register_bus.response_rdata``
     - -31.0
     - 47.2
   * - top
     - ``u_register_bus.answer_*`` (new capture)
     -
     - 104.2
   * - top
     - ``u_readback.module_word_q``
     - 58.8
     - 47.6
   * - top
     - ``u_readback`` select copies (new)
     -
     - 73.7
   * - top
     - ``g_log[*].u_log_writer.fill_q``
     - 57.8
     - 86.5
   * - top
     - ``g_log[*].u_log_writer.ready_q`` (new)
     -
     - 45.4
   * - partition
     - from the ``reg_*`` pins
     - 46.0
     - 96.2
   * - partition
     - checker ``error_weight``
     - 28.3
     - 49.2
   * - partition
     - checker ``state``
     - 25.9
     - 45.7
   * - partition
     - checker ``predicted`` (new)
     -
     - 42.9

The read-back word ends 11 ps lower than in run 8, where it was already off
the worst list. Its path now starts at a local select copy, so the
difference is the placement's spread, not the logic's depth.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - top WNS (ps)
     - top TNS (ps)
     - partition WNS (ps)
     - top cells
     - partition cells
   * - 8
     - as placed in run 8
     - -31.0
     - -89.3
     - 25.9
     - 39,784
     - 46,986
   * - a
     - answer capture, read-back select, mode copy, no override, request
       register
     - 11.2
     - 0
     - 31.5
     - 39,672
     - 46,727
   * - b
     - and the registered prediction
     - -9.8
     - -9.8
     - 28.3
     - 40,148
     - 45,533
   * - rtlfix
     - and the ``rec_ready`` flop
     - 33.3
     - 0
     - 28.3
     - 40,885
     - 45,533

The partition's worst paths are now its ports (``rx_idle`` and
``phy_tx``) at 28 ps to 30 ps, and the checkers have 43 ps or more. SLVT
fell from 7.6% to 6.5% of the partition's cells and from 6.7% to 5.4% of
the top's. The top's worst paths are now local counters (the timestamp's
Gray conversion, a log record count) at 33 ps to 36 ps. Hold with ideal
clocks is +22.5 ps at the top and +17.4 ps in the partition.

Notes:

* Runs a and b differ in the partition alone, yet the top moved by 21 ps.
  The same paths moved over about 30 ps with placement alone in the runs
  before, so a margin of that size is what the flow can hold, no more.
* Each changed top module was compared with its run 8 version in a
  cycle-by-cycle bench of random traffic: the read-back and the
  ``rec_ready`` flop matched in every cycle, and the register bus gave the
  same answers one cycle later. The new checker was compared with the old
  one over 2 million cycles with errors, bursts and applies, with the
  configuration changing on the apply edge and one cycle after it, and
  every output matched. Each bench failed on a deliberately broken copy.
  These benches are not kept in the repository.
* The partition's unit benches pass at 16 and 8 checkers with 8 seeds each.
* The top-level bench was not run on this RTL. Its compile did not finish in
  the time of this work, so nothing here was checked at the top level.
* The clock tree and routing are still to come, and so are the scan chains.
