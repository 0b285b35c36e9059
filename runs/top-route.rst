Top routing, runs 2 to 4
========================

Each run takes the top from its tree through global route, detailed route,
fill and extraction. The tree of each run is described in the top's clock
tree record. Runs 3 and 4 read the routed partition's views, written with
its extracted wires. The partition's layout is the one routed before the
margin count bound was changed, so its LO figures are not those of the
partition that goes to sign-off.

Stages
------

Global route converges in a few seconds on every run: no gcell edge is
short of tracks, and at most 164 tracks overflow on 161 edges, which the
detailed router resolves. Detailed route ends with no DRC marker and no
antenna violation. On 8 threads, with the machine shared:

.. list-table::
   :header-rows: 1

   * - stage
     - run 3
     - run 4
   * - clock tree and repair
     - 7.0 min
     - 8.3 min
   * - global route and repair
     - 5.7 min
     - 6.3 min
   * - detailed route
     - 44 s
     - 52 s
   * - fill, final database, extraction
     - 37 s
     - 47 s
   * - GDS with the partition merged
     - 30 s
     - 30 s

Slack by stage
--------------

The worst slack over the six scenes; setup TNS is that of the scene with the
worst setup.

.. list-table::
   :header-rows: 1

   * - run, stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS, HI and LO (ps)
     - hold WNS, SHIFT (ps)
     - hold buffers
   * - 2, tree
     - 0.3
     - 0
     - -21.1
     - -30.0
     - 2,128
   * - 2, global route
     - -22.9
     - -990
     - 8.2
     - -47.1
     - 11,635
   * - 2, final
     - -16.6
     - -3,193
     - 8.5
     - -42.1
     - 11,635
   * - 3, tree
     - 0.4
     - 0
     - -21.4
     - -71.5
     - 963
   * - 3, global route
     - -40.9
     - -1,121
     - 7.5
     - -48.4
     - 10,517
   * - 3, final
     - -39.6
     - -111
     - 7.5
     - -88.7
     - 10,517
   * - 4, tree
     - 0.1
     - 0
     - 7.9
     - -13.2
     - 8,022
   * - 4, global route
     - -106.9
     - -32,409
     - 2.4
     - -34.2
     - 10,354
   * - 4, final
     - -53.4
     - -28,961
     - 8.6
     - -11.3
     - 10,354

Clocks on the extracted layout
------------------------------

The project's clock check times a routed database without its wires,
because the router's extraction reaches the timer only once it is written
and read back as SPEF: on run 2 it reads 448.4 ps of insertion, against
593.9 ps with the wires. The figures below are taken with the wires, on run 4:

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
     - TT
     - limit
   * - LCLK insertion from ``tclk_hi`` (``tclk_lo``)
     - 590.2 ps (588.8 ps)
     -
     -
     - 650 ps
   * - LCLK skew across the block
     - 113.0 ps
     -
     -
     - 120 ps
   * - RCLK insertion, worst from ``rclk0``
     - 255.2 ps
     -
     -
     - 380 ps
   * - partition ``lclk`` pins, spread
     - 6.2 ps
     -
     -
     -
   * - SRAM clock offset, worst (``u_log_sram7``)
     - +14.2 ps
     -
     -
     - 15 ps
   * - partition registers against the top's LCLK mean, worst
     - +5.5 ps
     - +11.8 ps
     - +9.5 ps
     - 15 ps
   * - clock pin slew, worst (an SRAM clock pin)
     - 81.4 ps
     - 38.9 ps
     - 53.6 ps
     - 60 ps at TT

Sign-off timing
---------------

Sign-off's slack and electrical checks on run 4, with the routed
partition's views, took 31 minutes on a shared machine. Electrical passes
(19 of 19). Slack passes 59 of 63 items:

.. list-table::
   :header-rows: 1

   * - item
     - worst (ps)
     - ends that miss
     - worst end
   * - setup/HI/SS
     - -67.4
     - 1,980 of 25,081
     - ``phy_rx_m2[152]`` into ``u_module2``
   * - hold/SHIFT/FF
     - -16.3
     - 1,148
     - ``phy_rx_m5[100]`` into ``u_module5``
   * - hold/SHIFT/SS
     - -7.3
     - 5
     - ``u_sb_out_fifo`` write pointer into its synchronizer
   * - hold/SHIFT/TT
     - -0.4
     - 1
     - ``phy_rx_m5[100]``

Setup at SS in HI also lists ``u_register_bus`` response data (-50.1 ps)
and the top's scan inputs (-11.9 ps) among its misses. LO meets setup at SS
(+4.3 ps), and hold passes in HI and LO at every corner (+8.2 ps at FF).
The clock check did not finish. In the combined run it was still auditing
HI at SS when the run reached its 40 minute limit, and run alone it spent
30 minutes on the timing sessions and more than 10 minutes on the same
audit before it was stopped. It therefore stands as failed; the clock
figures above, taken with the extracted wires, are the project's own.

What is open
------------

Run 4 is the flow as committed, and the one that went to sign-off. Its
misses, as the flow's own extracted report gives them:

* Setup at SS in HI, -53.4 ps and -28,961 ps of TNS, almost all on
  ``phy_rx`` (1,946 ends). The inputs now have the budget that the design
  review asks for, 40% of the period from the receive registers' mean
  arrival, less the partition's own path, and nothing to spare. The hold
  repair of SHIFT (next item) puts buffers on the same paths. Run 3, whose
  hold repair stopped early, ended at -39.6 ps and -111 ps of TNS.
* Hold at FF in SHIFT on 1,184 ``phy_rx`` inputs, -18.5 ps. They reach the
  checkers' input registers with only a port buffer, and a hold buffer
  there costs the same path its setup in HI. The inputs' hold in SHIFT
  needs a tester figure, or the partition's receive path a stage; the
  layout alone cannot give both.
* Hold at SS in SHIFT on six sideband FIFO pointers, -11.5 ps. The delay
  after the sideband mux matches SBCLK to LCLK at one corner at a time, and
  the Gray bound of HI and LO leaves the pointers little room for hold
  buffers. With RVT delay buffers, run 3 missed by 88.7 ps at SS.
* ``u_register_bus`` to the far partitions, -48.5 ps, and ``phy_tx`` up to
  -9.1 ps: the register bus crosses half the die in one cycle by the RTL's
  design, as the placement record notes.
