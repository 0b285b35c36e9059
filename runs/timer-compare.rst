Flow timer against sign-off
===========================

The flow's final report read the routed partition at -6.0 ps of setup at SS
in HI, where sign-off reads +2.0 ps on the same layout, and the top at
-11.3 ps where sign-off reads -14.8 ps. Both levels were timed in both ways on
the same layouts (partition final DEF md5 ``f53e67d5``, the top's sixth
routing ``f45855de``), with the parasitics, scripts and reports of the
partition's fifth and the top's second whole sign-off run, and the slack
of every endpoint was compared at SS and FF in HI, LO and SHIFT.

Sign-off extracts the DEF with OpenROAD's extractor, with via resistances set
on the cut layers (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and
V7, 6.3 on V8 and V9), and times each mode at each corner in a session of
its own: the SPEF is read, then the constraints, clocks are propagated, and
the SPEF is read again. Derates come from the constraints, and the timer's
defaults give on-chip variation with CRPR. The same steps in the project's own
OpenROAD sessions reproduce sign-off's slack to 0.01 ps at every endpoint,
in all six scenes of the partition and in HI at SS and FF at the top.

Causes
------

The flow's final report ran in the router's timer, with both corners of
every mode in one session and the router's own extraction. Four
differences came out of the comparison:

* **Port budgets with a -reference_pin.** The router times the reference
  register's clock arrival like a capture clock: the early arrival with a
  CRPR credit for setup, the late one for hold. Sign-off takes the arrival
  on the check's own side with no credit. Every output budget of the
  partition reads 19.7 ps worse at SS in HI, for setup and for hold alike
  (27.5 ps on ``win_counts``, which also have a maximum delay), and the
  top's ``phy_tx`` outputs 31 to 51 ps worse. Inputs lose a CRPR credit on
  hold only (9.4 ps on ``phy_rx[65]``).
* **Gates with several inputs.** The router times inputs as switching
  together, so an ``OA331`` arc read 92.7 ps where sign-off reads 74.0 ps,
  and an ``OA222`` hold arc 26.9 ps against 44.5 ps. Internal ends read up to
  19.8 ps worse for setup and 29.5 ps for hold; at FF in HI the partition's
  worst hold read +1.9 ps against +8.5 ps.
* **Extraction.** The router's extraction against sign-off's, both timed by
  sign-off's method, moves the partition's setup slack by -1.6 ps in the
  median (-14.5 to +4.3 ps) at SS. At the top it read the long wire from the
  timestamp counter to ``u_module7`` 10 ps faster (arrival 971.0 against
  980.9 ps at the pin), so ``ts_gray[38]`` read -6.6 ps where sign-off reads
  -14.8 ps.
* **Both corners in one session.** The port budgets then take a reference
  register near the mean at both corners, which moved the partition's
  ``phy_tx`` budgets by 12.6 ps at SS. The top's ``phy_rx`` delays take the
  SS latency when both corners are loaded, so their hold at FF in HI read
  85 ps better than sign-off's (+121.0 against +36.1 ps).

The router's timer and sign-off's agree elsewhere: on sign-off's parasitics
and in one session, the median difference per endpoint is under 0.03 ps at
both levels. The first two causes make the router pessimistic, the last
two can make it optimistic.

The partition's worst output at SS in HI, required side, from sign-off's
timer and then from the router's::

          35.18    1.65  911.29 ^ g_generator[5].u_generator.history[25]$_DFFE_PP_/CLK
                 -20.00  891.29   clock uncertainty
                   0.00  891.29   clock reconvergence pessimism
                -513.33  377.96   output external delay
                          10.87   slack (MET)

          26.91    0.76  876.13 ^ g_generator[7].u_generator.tx_word[10]$_DFF_P_/CLK
                 -20.00  856.13   clock uncertainty
                  15.39  871.53   clock reconvergence pessimism
                -513.33  358.19   output external delay
                          -8.85   slack (VIOLATED)

Fix
---

``make final`` now extracts each final DEF with OpenROAD as sign-off does
(``flow/extract.tcl``, 17 s for the partition and 34 s for the top), and
times it in six OpenROAD sessions, one for each mode at SS and FF
(``flow/final_timing.tcl``), gathered in ``reports/final_slack.txt``. The
SPEF is sign-off's byte for byte after its header. The six sessions took
8.6 minutes for the partition with one thread each and 11.7 minutes for the
top with four. ``flow/finish.tcl`` keeps fill and the final database only.

The partition's views are timed on that extraction in place of the router's
own (``flow/views.tcl``), still one corner per session and from the
constraints without driving cells. OpenROAD's own timing model was tried and
set aside: it gives no clock tree latency for ``rclk``, which the top's
``phy_rx`` budgets read. ``checks/netlist.tcl`` now hands the final
extraction to flat timing and the other netlist checks.

The repair stages still time in the router with both corners loaded; they
are unchanged and no layout was rebuilt.

Final report against sign-off
-----------------------------

Worst setup and hold slack in ps, sign-off's run against the flow's report
before and after the change, on the same layouts and views.

.. list-table::
   :header-rows: 1

   * - level, scene
     - sign-off
     - flow before
     - flow after
   * - partition, HI SS
     - +2.0 / +23.4
     - -6.0 / +24.3
     - +2.0 / +23.4
   * - partition, HI FF
     - +68.3 / +8.5
     - +59.4 / +1.9
     - +68.3 / +8.5
   * - partition, LO SS
     - +66.2 / +23.4
     - +60.7 / +24.3
     - +66.2 / +23.4
   * - partition, LO FF
     - +134.9 / +8.5
     - +126.1 / +1.9
     - +134.9 / +8.5
   * - partition, SHIFT SS
     - +3737.6 / +19.8
     - +3725.5 / +19.4
     - +3737.6 / +19.8
   * - partition, SHIFT FF
     - +4201.4 / +6.0
     - +4198.1 / 0.0
     - +4201.4 / +6.0
   * - top, HI SS
     - -14.8 / +27.7
     - -11.3 / +28.0
     - -14.8 / +27.7
   * - top, HI FF
     - +111.0 / +6.4
     - +48.7 / +6.5
     - +111.0 / +6.4
   * - top, LO SS
     - +6.3 / +27.7
     - +5.5 / +28.0
     - +6.3 / +27.7
   * - top, LO FF
     - +111.0 / +6.4
     - +110.5 / +6.5
     - +111.0 / +6.4
   * - top, SHIFT SS
     - +350.6 / -15.5
     - +347.4 / -21.0
     - +350.6 / -15.5
   * - top, SHIFT FF
     - +493.5 / -38.2
     - +492.6 / -42.4
     - +493.5 / -38.2

After the change the two agree in every scene. The top's setup TNS at SS
in HI is -28.6 ps in both (the router read -177.9 ps). Before it, single
ends of the top in HI differed by -85 to +77 ps of setup and -41 to +85 ps
of hold.

With the new views the top's final report reads -13.6 ps (TNS -25.6 ps) at
SS in HI and misses SHIFT hold by 16.1 ps at SS and 39.3 ps at FF; sign-off
has not yet read these views.

Partition views against flat timing
-----------------------------------

Each path between the top's registers and a partition's was timed through
its partition pin (``ts_gray``, ``reg_*``, ``rec_*``, ``win_*``, ``rx_*``;
2,528 pins over the eight partitions) at SS and FF in HI, once on the top
with the views as sign-off reads them and once flat, on sign-off's
parasitics. The flat figures come from the router's timer with joint inputs
off, which agreed with OpenROAD's flat timing within 1.0 ps on a sample of
70 pins. The difference is view minus flat in ps, so a negative figure is a
pessimistic view.

.. list-table::
   :header-rows: 1

   * - check
     - views before (router's extraction)
     - views after (final extraction)
   * - setup at SS
     - -5.5 to +0.9 (median -2.1 on ``ts_gray``)
     - -1.3 to +0.1
   * - hold at SS
     - -1.4 to +3.4
     - -1.0 to +0.6
   * - setup at FF
     - -2.3 to +1.3
     - -0.7 to +1.1
   * - hold at FF
     - -2.0 to +2.1
     - -1.5 to +0.1

.. list-table::
   :header-rows: 1

   * - path
     - check
     - view before
     - view after
     - flat
   * - ``u_module7/ts_gray[38]``
     - setup SS
     - -14.8
     - -13.6
     - -13.1 (OpenROAD -13.3)
   * - ``u_module7/reg_wdata[16]``
     - setup SS
     - -13.9
     - -12.0
     - -11.7 (OpenROAD -11.7)
   * - ``u_module7/ts_gray[29]``
     - setup SS
     - +4.7
     - +7.0
     - +7.4 (OpenROAD +7.3)
   * - ``u_module7/ts_gray[30]``
     - setup SS
     - +8.7
     - +10.8
     - +11.3 (OpenROAD +11.2)
   * - ``u_module0/ts_gray[37]``
     - setup SS
     - +9.7
     - +11.4
     - +11.8 (OpenROAD +11.7)
   * - ``u_module7/ts_gray[38]``
     - setup FF
     - +275.0
     - +276.2
     - +276.6
   * - ``u_module4/rec_ready``
     - hold FF
     - +38.0
     - +36.6
     - +36.5
   * - ``u_module4/reg_valid``
     - hold FF
     - +39.8
     - +38.1
     - +38.0
   * - ``u_module0/rec_data[62]``
     - hold FF
     - +42.1
     - +43.0
     - +43.3

The views were made as the closing notes of sign-off's help ask: from the
constraints without ``set_driving_cell`` and one corner per session. That
was not the whole story, but what was left was small. The views read setup
up to 5.5 ps worse than flat (2.1 ps in the median on ``ts_gray``) and hold
up to 3.4 ps better, and both errors came from the router's extraction.

The views never read these paths 15 to 20 ps better than flat timing. Flat
timing had read -19.9 ps and -14.6 ps on the register bus and the timestamp
because ``checks/netlist.tcl`` fed it the router's extraction, which read
the top's paths into the partitions 5.9 ps slower in the median (up to
38 ps). On sign-off's parasitics flat timing reads -11.7 and -13.1 ps. The
flow's own report of the top hid the miss because it rested on the
extraction in ``flow/finish.tcl``, which read those wires faster. At global
route the router's estimate read the same two paths at -58.7 and -95.4 ps,
so repair saw them and did not close them. The top's miss is its long wire
to the east end.

Not checked
-----------

* The views and flat timing only in HI; LO, SHIFT (``phy_rx`` hold) and TT
  were not compared.
* OpenROAD's flat timing only on 70 pins at SS. The flat design's mean
  LCLK arrival falls on a register behind a partition's receive select, and
  with that reference pin the first path search had not ended after 25
  minutes, so the port budgets counted from the clock edge there. They play
  no part in the paths compared.
* The final report covers SS and FF, not TT, which sign-off also times.
* The repair stages: the router still reads the reference-pin budgets and
  gates with several inputs pessimistically, and the top's ``phy_rx`` hold at
  FF in HI 85 ps optimistically. No layout was rebuilt, and sign-off has not
  been run on the new views.
* The clock checks (``make check-clocks``) still extract with the router.
