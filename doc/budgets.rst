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
clock path. We sized these from the kit's SS Liberty:

* a BUFx4 port buffer driving 5 fF with a 21 ps input slew takes 38 ps,
* the partition pins lie a few um above the top's buffer strip, about 2 ps
  of wire,
* the top's part of the LCLK path is about 350 ps of the 650 ps insertion,
  so 5% OCV on it is about 18 ps.

That is 73 ps for a south-edge output. We round it up to 12% of the period
(80 ps), which leaves a little for the derate on the buffer itself. An input
from the PHY passes the top's buffer and wire too (about 40 ps), and the
top's part of the RCLK path is short (about 100 ps, so 5 ps of OCV). We give
the top 7% (47 ps) there.

.. list-table::
   :header-rows: 1

   * - partition ports
     - top's budget
     - top keeps
     - partition budget
     - partition port delay
   * - ``phy_tx``
     - 35%
     - 12%
     - 23% (153 ps)
     - output 77%
   * - ``phy_ctl_phase``, ``phy_ctl_vref``
     - 50%
     - 12%
     - 38% (253 ps)
     - output 62%
   * - ``phy_rx``, to RCLK on the receive root
     - 40%
     - 7%
     - 33% (220 ps)
     - input 67%
   * - top-facing: ``lrst_n``, ``ctl_*``, ``ts_gray``, ``reg_*``,
       ``rec_*``, ``win_*``, ``rx_*``
     - one period, register to register
     - 65%
     - 35% (233 ps)
     - input and output 65%
   * - every port in SHIFT
     - 50%
     -
     - 50%
     - 50%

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

Every port has a BUFx4 driver and a 5 fF load at both levels, and every
``-min`` delay is 0. The partition's budgets are listed for sign-off as
``[[timing.port]]`` entries.

``phy_rx`` at the top is referred to ``RCLKn`` at the partition's receive
registers. The top has no register on RCLK, so the mean arrival would fall
back to the ``rclkN`` pin edge, and every input would miss hold by the
partition's RCLK insertion. Behind the tree both delays therefore add the
middle of the shortest and longest latency to those registers, the
partition's insertion from its view included (about 228 ps at SS). Where
the flow loads both corners of a mode, the slow corner's latency is taken.
The design review's case C5, on the clock references of the PHY ports, is
still open, and flat timing of the PHY paths stands in for a judgement
across the boundary.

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
* A Gray bus changes one bit per launch cycle. If every bit reaches its first
  stage within half the HI period less the skew between the capture flops,
  one capture edge sees at most one step in flight, so the synchronized value
  is always a neighbour of the true one. The skew limit is 60 ps inside a
  partition and 120 ps for LCLK across the block. We take 120 ps for both of
  the top's trees, since SBCLK has no limit of its own.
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
     - 333.3 - 120 = 213.3 ps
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

We ran ``signoff run signoff/LEVEL.toml --early`` on each level's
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
unconstrained. We saw the latter on the first views, written from the
placed partition.

What is not yet checked:

* the top in SHIFT with a view written after the tree, in a whole run;
* every slack figure after the tree, which only a whole sign-off run judges.
