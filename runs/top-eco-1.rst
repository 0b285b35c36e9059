Top ECO, run 1: SRAM clock leaves on the routed top
===================================================

The ECO stage edits the top's routed database before fill (``make eco``,
and ``make final`` through it). It reads ``7_route.odb``, works on the
extracted wires and writes ``8_eco.odb``, which fill, the final DEF, the
GDS and sign-off then take. This run took the top's sixth routing (final
DEF md5 ``f45855de``), whose databases were copied into a build folder of
this checkout and run with the scripts of ``09b69d1``. The stamps of the
copied stages were written anew without running them, since their scripts
and settings are those of ``ce622d4``. The edited top's final DEF has md5
``c5462fb3`` and its GDS ``3e61944e``; the partition's are unchanged
(``f53e67d5``, ``bd839e05``).

Cause
-----

The tree stage gives each SRAM clock pin a leaf buffer of its own and
sizes it for the smallest offset against the SRAM's launching registers on
placement estimates, where ``u_log_sram6`` stood at +11.3 ps. Repair and
routing then moved the registers. On the routed and extracted sixth
routing ``u_log_sram6``'s clock pin came 23.4 ps before
``u_log_sram6.addr_q[3]`` at SS, and ``u_log_sram7``'s 16.1 ps before its
latest register at FF.

``u_log_sram6`` has almost no room. 73 of its 74 launching registers stand
in the columns of ``u_module4`` and ``u_module6`` and are clocked between
514.8 and 522.3 ps at SS, but ``addr_q[3]`` stands 118 um to the west, in
``u_module5``'s column, whose tree reaches it at 542.7 ps. Within 15 ps of
both, the SRAM's pin must lie between 527.7 and 529.8 ps at SS, a window
of 2.1 ps, and between 342.2 and 354.7 ps at FF.

Fix
---

For each SRAM that lies over 15 ps from a launching register at SS or FF
in HI, the stage times the leaf in every size from ``BUFx2`` to
``BUFx16f`` in LVT, SLVT and RVT on the extracted wires, and keeps the one
with the smallest worst offset. The sizes step the edge coarsely at
``u_log_sram6`` (arrival at SS):

::

    BUFx3_ASAP7_75t_L     519.8 ps
    BUFx4_ASAP7_75t_L     519.3 ps   (the tree stage's choice)
    BUFx4f_ASAP7_75t_R    525.4 ps
    BUFx2_ASAP7_75t_SL    527.3 ps   (kept; 341.4 ps at FF, 0.8 ps short)
    BUFx3_ASAP7_75t_R     539.4 ps
    BUFx2_ASAP7_75t_L     543.0 ps

Where no size is enough, the leaf moves along its row toward its driver in
steps of 1.08 um, each step legalized, routed and extracted in a round of
its own. The wire that the move gives the leaf's output delays the edge
about equally at SS and FF, which the sizes cannot do. The stage keeps the
best place seen. Every other cell is locked while the changed ones are
legalized, and only the nets of changed cells lose their wires and are
routed again.

.. list-table::
   :header-rows: 1

   * - SRAM
     - leaf before
     - leaf after
     - moved
   * - ``u_log_sram6``
     - ``BUFx4_ASAP7_75t_L``
     - ``BUFx2_ASAP7_75t_SL``
     - 4.32 um west
   * - ``u_log_sram7``
     - ``BUFx3_ASAP7_75t_L``
     - ``BUFx5_ASAP7_75t_R``
     -

The other 22 leaves are untouched. The search for ``u_log_sram6``, worst
offset over SS and FF after each routed step::

    eco: round 2, u_log_sram6.u_ram: worst offset 15.3 ps with sram_clock_6 at 608.36 um, next at 607.28 um
    eco: round 3, u_log_sram6.u_ram: worst offset 15.1 ps with sram_clock_6 at 607.28 um, next at 606.20 um
    eco: round 4, u_log_sram6.u_ram: worst offset 15.4 ps with sram_clock_6 at 606.20 um, next at 605.12 um
    eco: round 5, u_log_sram6.u_ram: worst offset 15.0 ps with sram_clock_6 at 605.12 um, next at 604.04 um
    eco: round 6, u_log_sram6.u_ram: worst offset 14.6 ps with sram_clock_6 at 604.04 um, next at 602.96 um
    eco: round 7, u_log_sram6.u_ram: worst offset 15.1 ps with sram_clock_6 at 602.96 um, next at 601.88 um
    eco: round 8, u_log_sram6.u_ram: worst offset 15.7 ps with sram_clock_6 at 601.88 um, next at 604.04 um

Results
-------

Offsets and hold come from ``make check-sram-clocks`` (each corner in a
session of its own) and ``make check-clocks``, on the final database
before and after the stage. The flow's figures are its own timer's, from
the fill stage's report.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - largest SRAM offset at SS, TT, FF (``u_log_sram6``)
     - -23.4, -20.9, -19.0 ps
     - +14.2, -14.6, -14.5 ps
   * - ``u_log_sram7`` at SS, TT, FF
     - +7.4, -11.4, -16.1 ps
     - +12.4, -7.6, -13.4 ps
   * - ``check-clocks`` item ``sram_offset``, HI and LO
     - FAIL, 23.4 ps
     - PASS, 14.2 ps
   * - hold buffers on the 2,800 SRAM inputs
     - 5,892 of 9,173 cells between register and pin
     - 5,892 of 9,173
   * - worst hold slack at the SRAM inputs at FF
     - +9.9 ps (``u_map_sram0_0``)
     - +9.9 ps (``u_map_sram0_0``)
   * - hold slack at FF at ``u_log_sram6``, ``u_log_sram7``
     - +16.6, +14.2 ps
     - +12.3, +11.4 ps
   * - router DRC markers, antenna violations
     - 0, 0
     - 0, 0
   * - setup WNS and TNS at SS in HI (flow)
     - -11.3 ps, -177.9 ps
     - -11.3 ps, -177.9 ps
   * - hold WNS in SHIFT at SS and FF (flow)
     - -21.0, -42.4 ps
     - -21.0, -42.4 ps

The stage adds no hold buffer. Later SRAM clocks cost hold at their own
inputs only, and 11.4 ps is left at FF.

Sign-off's timing of the edited layout (``signoff run --only slack``,
30 min with ``-j 4``) reads 48 of its 63 items exactly as the whole run of
the sixth routing did (``top-signoff-2``), and the other 15 within 0.7 ps.
Setup at SS in HI is still -14.8 ps on ``ts_gray[38]`` into
``u_module7``, hold in HI at FF +6.4 ps, and hold in SHIFT -15.5, -30.6
and -38.1 ps on ``phy_rx``, all on the pending list::

    fail setup/HI/SS: -0.01479 ns (at least 0), u_timestamp_counter.ts_gray[38]$_DFF_P_/QN to u_module7/ts_gray[38]
    pass hold/HI/FF: 0.006383 ns (at least 0), u_map_sram4_0.wdata_q[69]$_DFF_P_/QN to u_log_sram7.addr_q[0]$_DFF_P_/SI
    fail hold/SHIFT/FF: -0.038075 ns (at least 0), phy_rx_m1[65] to u_module1/phy_rx[65]; 2054 of 34868 endpoints miss

Time
----

The stage took 55 to 67 s on 8 threads, in nine rounds: one to size, seven
steps of the search and one back to the best place. A round's detailed
route took under a second for its two to four nets, and each extraction of
the whole top about a second. Fill and the final database took 32 s more.

Setup and hold repair (not kept)
--------------------------------

``ECO_REPAIRS="setup hold"`` adds the repairs to the first round. Setup
is repaired by sizing first and only then by buffering, and each repair is
timed before and after; the stage then took 68 s, with 85 cells changed
and 669 nets routed again, 0 DRC markers.

.. list-table::
   :header-rows: 1

   * - step (flow's timer)
     - setup at SS in HI
     - hold at FF in HI
     - setup at SS in LO
   * - before
     - -11.3 ps, TNS -177.9 ps
     - +6.5 ps
     - +5.5 ps
   * - sizing (27 cells)
     - -6.0 ps, TNS -158.0 ps
     - +6.5 ps
     - +5.5 ps
   * - buffering allowed (2 more cells)
     - -6.0 ps, TNS -155.8 ps
     - +6.5 ps
     - +5.5 ps
   * - hold (24 buffers, 6 cells sized)
     - -6.0 ps
     - +8.0 ps
     - +3.3 ps
   * - routed and extracted
     - -6.3 ps, TNS -193.9 ps
     - +8.0 ps
     - +3.3 ps

SHIFT hold did not move (-21.4 and -42.7 ps), as its misses are on the
``phy_rx`` nets, which are kept as placed. The build keeps the stage
without repairs, and the repairs' effect on sign-off's slack is not
measured.

Not done or not checked
-----------------------

* ``u_log_sram6`` keeps 0.4 ps in hand at TT, 0.5 ps at FF and 0.8 ps at
  SS, on the router's extraction. Its window cannot be wider while
  ``addr_q[3]`` is clocked from ``u_module5``'s column; hanging that
  register on ``u_module6``'s tree, or placing it by its SRAM, would widen
  it to about 22 ps.
* Hanging a leaf one level up or down the tree was not tried: a level
  moves the edge by a whole buffer (25 ps at SS, 17 ps at FF), more than
  ten times the window.
* The stage times SS and FF only. A TT scene added after the constraints
  were read gave 267 ps at an SRAM pin where TT alone gives 413, so TT is
  left to ``check-sram-clocks``.
* The router's DRT-1231 stop on untouched nets was not met in any run. A
  full route of every signal net again from its guides, the fallback
  that was tried instead, took 15 s and left no marker, but read -64.3 ps
  of setup at SS in HI, so the stage does not use it.
