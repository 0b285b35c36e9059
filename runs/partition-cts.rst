Partition clock tree, runs 1 to 3
=================================

The clock tree stage builds the tree in HI at SS, reads the constraints
again for the built tree in every mode, and repairs setup and hold in six
scenes (HI, LO and SHIFT at SS and FF). The tree builder makes one tree
from ``lclk`` through the receive root mux, 10,981 sinks under 279 buffers,
and a single buffer on ``rclk`` ahead of the mux.

Run 1: the tree's scene timed twice
-----------------------------------

The tree was built in a mode named HI, and the constraints were then read
into the same mode again. Both sets were kept, so the port delays stood
once against the ideal clock and once against the registers' mean
arrival, and the repair chased -180 ps of setup and -217 ps of hold that a
fresh session did not show (-15 ps of setup there). The tree is now built
in the session's first mode, which the first named mode replaces with its
constraints dropped.

Run 2: budgets without a reference pin
--------------------------------------

The port budgets look up the registers' mean clock arrival in the scenes
that exist when the constraints are read. LO and SHIFT were read before
their own scenes were defined, so their ports stayed on the bare clock. In
SHIFT that put ``scan_in`` 257 ps ahead of the capturing register::

    Startpoint: scan_in[3] (input port clocked by SHCLK)
    Endpoint: u_margin_window.g_lane[12].count[1]$_DFFE_PP_
       0.0    0.0   clock network delay (propagated)
                     -243.2   slack (VIOLATED)

Each mode's scenes are now defined before its constraints are read.

Run 3: the committed stage
--------------------------

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - HI SS
     - 0.9
     - 0
     - 26.6
   * - HI FF
     - 62.5
     - 0
     - 1.2
   * - LO SS
     - -95.5
     - -11,189
     - 26.6
   * - LO FF
     - -43.6
     - -4,979
     - 1.2
   * - SHIFT SS
     - 3,343.8
     - 0
     - 26.6
   * - SHIFT FF
     - 4,028.0
     - 0
     - -1.0

The clock checks pass in HI and LO: LCLK insertion 272.8 ps (limit 325),
LCLK skew 58.0 ps (60), RCLK insertion from ``rclk`` 240.4 ps (340), RCLK
skew 49.5 ps (60). The tree builder itself reports 233 to 242 ps and 9 ps
of skew at SS; the check adds both edges and the 5% derates.

Hold repair added 789 buffers, 779 of them after setup repair. Utilization
rose from 76.7% to 78.4%, over the floorplan check's 78% bound, which is
listed as pending.

What is open:

* Every LO failure is a margin count output. The constraints bound
  ``win_counts`` by one HI period with ``-ignore_clock_latency`` and give
  them an output delay of 65% of the mode's period, so in LO only
  16.7 ps remain for the path::

      Startpoint: u_margin_window.g_lane[15].count[3]$_DFFE_PP_
      Endpoint: win_counts[123] (output port clocked by LCLK)
       666.7  666.7   max_delay
      -650.0   16.7   output external delay
                     -103.6   slack (VIOLATED)

  The repair sets these ends apart and cannot close them; the bound needs
  to follow the mode in the constraints.
* SHIFT at FF misses hold by 1.0 ps at one end, inside the 8 ps margin that
  the repair aims for.
* The SI pins of the scan flops are timed in HI and LO too, as the Liberty
  puts no condition on them. The lockup latch's path into the receive root
  is bounded there as an LCLK to RCLK_RX crossing and meets it.

Times: the stage takes 9.7 minutes on 4 threads, 5.7 of them in setup
repair, most of it on the margin count outputs.
