Top routing, runs 5 to 7, and the top's whole sign-off
=====================================================

Each run takes the top from synthesis to GDS with the routed partition's
views. The partition's layout is the signed-off one of
``partition-signoff-3``: rebuilt by the flow after each change to a shared
script, its final DEF stayed byte-identical (md5 ``f53e67d5``).

What each run changed
---------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - reason
   * - 5
     - ``register_bus`` registers the gathered partition answer before the
       response select (RTL, ``af974ab``); the phy_rx port nets are kept as
       placed; scan inputs are bounded by two periods in HI and LO
     - run 4 missed setup at SS in HI by 67.4 ps on ``phy_rx`` (SHIFT hold
       buffers on the same nets), by 50.1 ps on the answer gather and by
       11.9 ps on ``scan_in`` (SHIFT hold buffers again)
   * - 6
     - chains take the SBCLK root first and end on a free LCLK flop; an
       input whose port buffer repair folded away gets one again
     - sign-off's crossings check found chain 39 ending on the outbound
       sideband FIFO's read pointer, and its electrical check ``lrst_n``
       without a port buffer, both on run 5
   * - 7
     - the top repairs setup to a 30 ps margin instead of 10
     - the project's flat timing of run 6 read the register bus and the
       timestamp into ``u_module7`` 15 to 20 ps worse than the partition's
       view (-19.9 and -14.6 ps at SS in HI)

Slack by stage
--------------

The flow's own timer, worst over each mode's two corners; the hold column
is SHIFT's, which is the only mode that misses hold. HI and LO meet hold at
every stage (+6.5 ps at FF on run 6).

.. list-table::
   :header-rows: 1

   * - run, stage
     - setup WNS at SS in HI (ps)
     - setup TNS (ps)
     - hold WNS in SHIFT, SS / FF (ps)
   * - 5, tree
     - +2.1
     - 0
     - -5.0 / -30.2
   * - 5, global route
     - -79.2
     - -4,357.9
     - -22.1 / -69.8
   * - 5, final
     - -3.0
     - -9.5
     - -20.4 / -33.7
   * - 6, tree
     - +3.1
     - 0
     - -13.0 / -35.1
   * - 6, global route
     - -95.4
     - -2,760.8
     - -24.8 / -47.6
   * - 6, final
     - -11.3
     - -177.9
     - -21.0 / -42.4
   * - 7, tree
     - +3.0
     - 0
     - -12.7 / -34.8
   * - 7, global route
     - -22.2
     - -9,171.5
     - -35.9 / -57.3
   * - 7, final
     - -14.6
     - -3,807.4
     - -29.7 / -50.2

Run 7 did not reach its margin at any stage, and ended worse than run 6 on
both setup and SHIFT hold; its worst setup ends are ``phy_tx`` outputs of
``u_module1`` to ``u_module3``. The flow went back to a 10 ps margin, and
rebuilt run 6 from the committed files (run 8, below).

Global route ends each run with no gcell edge short of tracks (147 tracks
overflow on 146 edges on run 6, which the detailed router resolves), and
detailed route with no DRC marker and no antenna violation.

Sign-off's timing of run 5
--------------------------

``signoff run --only slack,electrical`` on run 5 (31 minutes): setup passes
in every mode and corner, worst +2.3 ps (``ts_gray`` into ``u_module7``);
``phy_rx`` has +37.7 ps at SS in HI. Hold fails only in SHIFT and only on
``phy_rx``: -36.5 ps at FF (2,048 ends), -28.1 ps at TT, -12.8 ps at SS (181
ends). Electrical failed on ``lrst_n``, which met its loads with no buffer
(fixed in run 6).

The phy_rx hold in SHIFT
~~~~~~~~~~~~~~~~~~~~~~~~

In SHIFT the partitions' receive registers take SHCLK through the
partition's receive clock select, about 40 ps after the top's mean SHCLK
arrival at FF, while the port's budget counts from that mean. A hold buffer
on the port net gains about 12 ps at FF and costs about 35 ps at SS, and HI
has about 38 ps of setup there, so no layout of these nets meets both; run 4
tried and missed HI setup by 67 ps. The nets are kept as placed, and the
SHIFT hold misses stand as listed misses. In SHIFT scan_en holds every scan
flip-flop on its scan input, so the phy_rx words are not captured there.
A partition whose receive select arrives earlier in SHIFT, or a top-level
test clock into the partitions' ``rclk`` pins, would close it; both change
the partition.

Gate-level simulation
---------------------

Sign-off's gatesim (and with it power and ir, which need the workload's
activity) failed every run on both netlists at the bench's watchdog: the
sideband FIFOs never left reset. ``lrst_n`` and ``sbrst_n`` meet in an AND
ahead of the sideband reset synchronizer, and the simulator never
re-evaluated that gate after the bench's class code changed its inputs. A
five-line case shows the same. The bench now drives its control inputs
through copies that a module process refreshes (``ef12845``); gatesim then
passes 24 of 24.
