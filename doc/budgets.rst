Timing budgets
==============

Each level has one set of constraints, ``constraints/d2d_bist.sdc`` and
``constraints/lane_partition.sdc``, which takes its mode (HI, LO or SHIFT)
from the Tcl or environment variable ``SIGNOFF_MODE``. Sign-off sets it for
each ``[[mode]]`` in ``signoff/LEVEL.modes.toml``, and the flow sets the same
name. The clocks, periods and uncertainties are those of *Design plan*, section
Clocks and modes. This note derives the numbers that the plan leaves to the
constraints: the partition's port budgets, the crossing bounds and the
clock-gating margins of ``lclk_switch``.

All figures are at the HI period of 666.667 ps unless a mode is named. The
constraints write every port delay as a share of the mode's period, so LO
gets the same shares of 1000 ps. Delays count from the clock's mean arrival
at the registers (``at_mean_arrival``), so the same file serves before and
after the clock tree.

Partition port budgets
----------------------

The top's budgets count from the top's LCLK mean, and the partition's port
registers lie within 15 ps of that mean (*Design plan*, section Clock trees). What
the top keeps of each budget is its own port buffer, the wire between the
partition pin and that buffer, those 15 ps and the OCV of its part of the
clock path. These are sized from the kit's SS Liberty:

* a BUFx4 port buffer driving 5 fF with a 21 ps input slew takes 38 ps,
* the partition pins lie a few um above the top's buffer strip, about 2 ps
  of wire,
* the top's part of the LCLK path is about 350 ps of the 650 ps insertion,
  so 5% OCV on it is about 18 ps.

That is 73 ps for a south-edge output that counts from the mean, which is
how the top-facing ports are budgeted.

The PHY ports are timed at the pins (*Design plan*, section PHY interface at
the pins), so their budgets hold no clock insertion. ``phy_tx`` and the PHY
controls count from the forwarded clock at the partition's ``phy_txclk``
pin, and ``phy_rx`` from the partition's ``rclk`` pin. At the top, a data pin
and its clock pin each pass one BUFx4 port buffer and a wire of a few um
straight to the south edge, so what the top adds to the data and to its
clock differs by at most 5 ps at SS, OCV included (``top_skew`` in the
partition's constraints). The partition takes the top's budgets less that difference, at
both ends of the window, and its own timing then carries the OCV of the
forwarded clock's path through the partition.

.. list-table::
   :header-rows: 1

   * - partition ports
     - clock
     - top's budget
     - partition port delay, max
     - partition port delay, min
   * - ``phy_tx``
     - TXCLK at ``phy_txclk``
     - output 65%, 0
     - 65% + 5 ps
     - -5 ps
   * - ``phy_ctl_phase``, ``phy_ctl_vref``
     - TXCLK at ``phy_txclk``
     - output 50%, 0
     - 50% + 5 ps
     - -5 ps
   * - ``phy_rx``
     - RCLK at ``rclk``
     - input 60%, 0
     - 60% + 5 ps
     - -5 ps
   * - top-facing inputs: ``lrst_n``, ``ctl_*``, ``ts_gray``, ``reg_*``,
       ``rec_ready``, ``win_*``
     - LCLK, mean
     - one period, register to register
     - 65%
     - 25 ps
   * - top-facing outputs: ``reg_*``, ``rec_*``, ``win_*``, ``rx_*``
     - LCLK, mean
     - one period, register to register
     - 65%
     - 0
   * - every port in SHIFT
     - SHCLK, mean
     - 50%
     - 50%
     - 0

The forwarded clock leaves the LCLK tree inside the partition. The clock tree
stage hangs its buffer on the tree net and in the size that puts the
transmit data closest to 115 ps behind the forwarded edge at the pins at SS.
That centres the data in the HI window, which runs from 5 + 8 ps (the
top's difference and the hold uncertainty) to 213 - 5 ps after the setup
uncertainty, with about 30 ps of OCV at SS on the unshared 270 ps of tree
and data path taken from each end.

The receive registers see RCLK about 200 ps after the ``rclk`` pin at SS
and 147 ps at FF, so each receive word must reach them after that edge and
before the next: at SS in HI the delay from the pin may be at most about
410 ps, and at FF it must be at least about 175 ps, hold margin included.
The tree's delay changes by a factor of 1.38 between the corners, since
much of it is wire, while a chain of cells changes by 2 or more, so the
window leaves little room. Each ``phy_rx`` bit passes 13 SLVT BUFx4 delay
cells (``delay_line``) ahead of its input register, about 330 ps at SS and
165 ps at FF with the rest of the path. SLVT chains changed least between
the corners among the cells tried (runs/partition-phy-pins.rst). Hold
repair adds what a single bit still lacks.

A top-facing input is launched by a register of the top clocked at most
15 ps ahead of the partition's port registers (*Design plan*, section Clock
trees). An SDFH's clock-to-output at FF is 27 ps into the smallest load and
an inverter follows it, so the top guarantees 25 ps, which is the minimum
input delay. The top's own hold check against the partition's timing model
holds it to that.

The top-facing pins sit at the north edge of each partition, and the
logic that drives or takes them is in the north band or in the module's
column. The farthest pin is about 330 um from the shared logic. A BUFx8
every 50 um of M4 costs about 43 ps a segment at SS (38 ps of buffer and
5 ps of wire, from the platform's RC), so that wire takes about 285 ps and
a flip-flop's clock-to-output another 60 to 100 ps. The first placements of
the top measured about 190 ps of repeated wire and 255 ps of the register
bus's eight-way select on the read data of ``u_module0``, 445 ps in all. The
top therefore keeps 65% (433 ps), and that read path stays an RTL risk even
so. The partition's 35% covers a pin buffer and the 116 um run of ``ctl_*``
down to its south-edge registers, and its register read data took 148 ps of
it in the same placement.

In HI and LO ``scan_en`` and ``test_mode`` are held at 0, so the scan ports
are still, and a chain may start or end on either root. ``scan_in`` and
``scan_out`` then keep a port delay of half the period against the LCLK edge
and are bounded by one period with that delay, with hold cut, instead of
being timed on one clock. Their delays count from the clock edge, not from
the mean arrival, because a reference pin would add the tree's latency to
the bound. The bounds are made only once the netlist has scan flip-flops,
since before the scan swap the ports drive nothing. In SHIFT every port is
timed on SHCLK.

Every port has a BUFx4 driver and a 5 fF load at both levels. The
partition's budgets are listed for sign-off as ``[[timing.port]]`` entries.

The scan outputs of HI and LO are bounded by the period plus the 380 ps
insertion limit, because a partition's chain leaves its view from the
``lclk`` pin with the partition's insertion counted as data. The
partition's ``win_counts`` are bounded by the mode's own period, so that in
LO they keep the 35% that the output delay leaves.

Crossing bounds
---------------

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold`` on the same clock pair, and every asynchronous input
by the same pair of commands from its port.

* Held data, level synchronizers, handshakes and reset synchronizer inputs
  are bounded by one HI period (666.667 ps). The data stay still for at
  least the two capture cycles of the synchronizer that announces them.
* A Gray bus changes one bit per launch cycle, so two steps are at least one
  launch period apart (666.7 ps in HI, the shortest). A capture sees the
  later step on one bit without the earlier step on another only if the
  earlier bit's path is longer than the later bit's by more than that
  period less the skews between the launch flops and between the capture
  flops. A bound B on every bit's delay therefore keeps one step in flight
  at a time when B is below the period less both skews, and the synchronized
  value is then always a neighbour of the true one. The skew limit is 60 ps
  inside a partition and 120 ps for LCLK across the block. The bound takes
  120 ps for both of the top's trees, since SBCLK has no limit of its own, which
  gives the sideband pointers 666.7 - 2 x 120 = 426.7 ps. The partition
  keeps the tighter 333.3 - 60 = 273.3 ps of the first plan, which its
  paths meet. At the top, the half-period bound of that plan (213.3 ps)
  left the sideband pointers too little setup for the delay cells that
  their hold in SHIFT needs (runs/top-phy-pins.rst).
* ``rate_lo``, ``lrst_n`` and ``sbrst_n`` have no input delay and are bounded
  by one HI period from the port.

.. list-table::
   :header-rows: 1

   * - crossing
     - level
     - bound
   * - timestamp ``gray_lclk`` into the receive root
     - partition
     - 333.3 - 60 = 273.3 ps
   * - record FIFO pointers, both ways
     - partition
     - 273.3 ps
   * - sideband FIFO pointers, both ways
     - top
     - 666.7 - 2 x 120 = 426.7 ps
   * - LCLK and the receive root, both ways
     - partition
     - 666.7 ps
   * - TCLK_HI and TCLK_LO (``lclk_switch``), SBCLK and LCLK
     - top
     - 666.7 ps
   * - ``win_counts``, receive registers to the partition pins
     - partition
     - 666.7 ps, less the 65% output delay
   * - ``rclkN`` through the partition's view to LCLK (``win_counts``, and
       ``phy_rx`` against ``lclk``)
     - top
     - 666.7 + 380 = 1046.7 ps
   * - outbound sideband words to ``sb_out_data`` and ``sb_out_sop``
     - top
     - 1250 ps, less the 45% output delay
   * - asynchronous inputs
     - top
     - 666.7 ps

The Gray bound is shared between the levels only where a Gray bus crosses
the boundary. ``timestamp_sync`` registers ``ts_gray`` in LCLK at the
partition pin, so the whole bound lies inside the partition, and the top's
path to the pin is an ordinary LCLK path with the top-facing budget.

``win_counts`` leaves the margin counters on the receive root straight to
the partition pins, and the top registers it in LCLK once it has seen
``win_done``. The counts are still from before ``win_done`` rose, so one HI
period is ample. The partition bounds its part with the output delay of any
top-facing output, which leaves it 35% of the period. The partition's view
starts the same path at its ``rclk`` pin and counts the partition's RCLK
insertion as data, so the top bounds it by one HI period plus the 380 ps
insertion limit. In loopback the view's ``lclk`` arcs keep these paths
ordinary LCLK paths at the top.

A partition view made after the tree also checks ``phy_rx`` against
``lclk``, because the receive root carries LCLK in loopback. In loopback the
checkers take the generator words, so these paths from ``rclkN`` carry no
data that is used. The same bound from ``rclkN`` to LCLK covers them, since
at the top every path that starts on ``rclkN`` and ends on LCLK passes a
partition's view.

The outbound sideband word reaches the port from the FIFO's LCLK storage
through the SBCLK read mux. It is written at least two SBCLK cycles before
``sb_out_valid`` shows it, so it gets the same share of the port as a word
launched on SBCLK.

Receive root
------------

The receive root is a clock mux of ``rclk`` and ``lclk``. Once the tree is
built (``clock_tree_built`` 1), each clock gets a generated copy on the mux
output, RCLK_RX and LCLK_RX, in physically exclusive groups. Loopback paths
are then ordinary LCLK paths. Before the tree only RCLK_RX is made, since
two clocks on one pin stop the tree builder, and the loopback words are
bounded as crossings until then.

The mux select ``loopback_on`` moves only while the receive side is held in
reset, so its inferred clock-gating checks are disabled. With them the
select's launch on the LCLK rising edge would miss the LCLK gating hold by
about 240 ps. Note that this rests on the structure of ``rx_clock_select``
and on its description in *Design plan*; no assertion in the testbench holds it
yet.

Clock-gating checks of the rate switch
--------------------------------------

``hi_enable`` and ``lo_enable`` are rising-edge flip-flops of their own PLL
clock. Each drives its clock gate's enable through one inverter, and the
gate's test enable is tied low, so no case analysis holds the gate open.
The gate's setup and hold count against the next and the same rising edge.
Both PLL clocks run in HI and in LO, so both gates are timed in both modes,
on the synthesized top with ideal clocks:

.. list-table::
   :header-rows: 1

   * - gate
     - corner
     - setup slack
     - hold slack
   * - ``u_gate_hi`` (TCLK_HI)
     - SS
     - 522 ps
     - 68 ps
   * - ``u_gate_lo`` (TCLK_LO)
     - SS
     - 845 ps
     - 68 ps
   * - ``u_gate_hi`` (TCLK_HI)
     - FF
     - 581 ps
     - 33 ps
   * - ``u_gate_lo`` (TCLK_LO)
     - FF
     - 905 ps
     - 33 ps

The enable flip-flops and the gates sit side by side at the root, so the
tree adds little skew between them. The margins are to be read again at
sign-off with the tree and extracted parasitics.

Checks run
----------

``signoff run signoff/LEVEL.toml --early`` was run on each level's
synthesized netlist from the flow, on its placed layout and on its layout
after the clock tree with the scan chains stitched, and the crossings check
on the placed layouts. The top's later runs took the partition's views from
its clock tree stage, which give the receive registers both kinds of arc.

.. list-table::
   :header-rows: 1

   * - level
     - HI
     - LO
     - SHIFT
     - crossings
   * - ``lane_partition``
     - PARTIAL, no failed item
     - PARTIAL, no failed item
     - PARTIAL, no failed item
     - pass in all modes
   * - ``d2d_bist``
     - PARTIAL, no failed item
     - PARTIAL, no failed item
     - PARTIAL, no failed item
     - pass in all modes

Without a partition view the early run cannot trace the top's bounds from
``rclkN`` to LCLK, and notes so. With the views of the placed partition it
finds them on the partitions' ``win_counts`` paths.

``check_setup`` in the layout tool finds no unconstrained endpoint and no
unclocked register on the partition, before and after its tree, nor on the
top in HI and LO after its tree with the partition's views. It lists
``rate_lo``, ``lrst_n`` and ``sbrst_n`` without input delay, as intended,
and after the tree it lists the partition's receive registers under two
clocks, RCLK_RX and LCLK_RX. In SHIFT at the top it also lists the
partitions' ``rclk`` pins as unclocked and their ``phy_rx`` pins as
unconstrained. The view was made in HI and also checks ``phy_rx`` against
``rclk``, which SHIFT holds at 0; the same pins' checks against ``lclk`` are
timed on SHCLK. The sign-off run accepts this.

Partition views
---------------

The top sees each partition through the timing view that the flow writes
from the partition's clock tree stage. The view must be written from the
partition's constraints with ``clock_tree_built`` set to 1, so that LCLK_RX
exists and the receive registers get arcs from ``lclk`` as well as from
``rclk``. A view from before the tree has ``rclk`` arcs only. The top then
times loopback paths from the wrong clock, and in SHIFT, where ``rclkN`` is
held at 0, it leaves the partitions' ``phy_rx`` and ``win_counts`` pins
unconstrained. The first views, written from the placed partition,
showed the latter.

What is not yet checked:

* the top in SHIFT with a view written after the tree, in a whole run;
* every slack figure after the tree, which only a whole sign-off run judges.
