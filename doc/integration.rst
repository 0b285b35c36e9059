Integration notes
=================

``d2d_bist`` is one hard block of 716.208 x 257.04 um that sits at the
die-to-die beachfront with its PHY side to the south. It contains eight
copies of the hardened ``lane_partition`` (84.00 x 128.52 um), one per
module, and 24 SRAMs. The block routes on M1 to M7, so the chip can route
over it from M8 upwards. The ports themselves are specified in *Interface*.

Unless a row names another run, every figure here comes from the layouts
of run ``repairs-5`` in ``runs/rtl-repairs.rst`` (the design and flow files
of commit ``7627891``, top final DEF md5 ``a0ca2c45``, partition
``4286d020``) and from the hand-off of ``runs/handoff-5.rst`` on them.
The layouts of run ``prbs-seed-4`` in ``runs/generator-prbs.rst`` have
replaced them, with the same outlines, pins and budgets. Their sign-off,
clock, scan and model-check figures are in that record and in the README;
the other figures here were not measured again on them.

Outline and pins
----------------

Every signal pin is on M5, at the south edge (y = 0) or the north edge (y =
257.04 um). The partitions stand in a row along the south edge,
``u_module0`` at the west, each at x = 1.104 + 90N um and y = 4.32 um.
Against release 1.1, every pin keeps its x and the north pins stand
0.54 um further north, since each partition is one row pair taller. The
PHY pins of module ``N`` lie directly south of its partition, in lane order
with lane 0 at the west.

.. list-table::
   :header-rows: 1

   * - edge
     - x of the pins' west edges (um)
     - pins
   * - south, module ``N``
     - 90N + 1.728 to 90N + 84.336
     - ``phy_tx_mN`` and ``phy_rx_mN``, lane by lane
   * - south, centre of module ``N``
     - 90N + 42.240 to 90N + 43.824
     - ``phy_ctl_mN_phase``, ``phy_txclk_mN``, ``rclkN``,
       ``phy_ctl_mN_vref``
   * - south, between modules 3 and 4
     - 357.936 to 358.224
     - ``tclk_hi``, ``rate_lo``, ``tclk_lo``
   * - north, above module ``N``
     - 90N + 79.824 to 90N + 80.832
     - ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]``
   * - north, centre
     - 351.552 to 364.656
     - ``lrst_n``, ``sb_*``, ``sbclk``, ``sbrst_n``, ``scan_en``,
       ``scan_in[39:32]``, ``scan_out[39:32]``, ``shclk``, ``test_mode``

Lane ``L`` of module ``N`` is ``phy_tx_mN[16L+15:16L]`` and
``phy_rx_mN[16L+15:16L]``. Each lane has a slice of about 5 um, in which its
16 transmit bits come first from the west and its 16 receive bits follow,
all at a pitch of 0.144 um. Lane 0 of module 0 starts at x = 1.728 um,
lanes 0 to 7 step by 4.992 to 5.040 um, and lanes 8 to 15 start 3 um
further east, after the gap that holds the controls, ``phy_txclk_mN`` and
``rclkN``.

The block's constraints assume a ``BUFx4_ASAP7_75t_L`` driving each input
and a 5 fF load on each output. Each port has a buffer of the block's own
between the pin and any logic, so the chip sees one cell on every pin.

PHY interface at the pins
-------------------------

The PHY sees its own pins, so every PHY port is timed against a clock edge
at a pin, not against the block's register clocks (*Design plan*, section
PHY interface at the pins). Each module forwards its LCLK to the PHY on
``phy_txclk_mN``, placed beside that module's ``phy_tx`` and ``phy_ctl``
pins. The forwarded clock leaves the LCLK tree at the branch of the
module's transmit registers, so only the skew between it and those
registers, not the insertion, enters the transmit budget. The PHY returns
each module's receive clock on ``rclkN``.

The budgets below are the specification's, as shares of the LCLK period
outside the block. The windows follow from them with the block's clock
uncertainty of 3% of the period for setup and 8 ps for hold. Every word is
launched on a rising edge and captured on the next rising edge of the same
clock.

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - outside the block, max / min
     - word changes after the reference edge, HI (666.667 ps)
     - same, LO (1000 ps)
     - captured by
   * - ``phy_tx_mN``
     - ``phy_txclk_mN`` rising edge at its pin
     - 65% / 0
     - 8 to 213.3 ps
     - 8 to 320.0 ps
     - the PHY, on the next ``phy_txclk_mN`` edge
   * - ``phy_ctl_mN_phase``, ``phy_ctl_mN_vref``
     - ``phy_txclk_mN`` rising edge at its pin
     - 50% / 0
     - 8 to 313.3 ps
     - 8 to 470.0 ps
     - the PHY, on the next ``phy_txclk_mN`` edge
   * - ``phy_rx_mN``
     - ``rclkN`` rising edge at its pin
     - 60% / 0
     - the PHY may settle the word up to 400.0 ps after the launching
       edge and must hold the previous word until that edge
     - up to 600.0 ps
     - the block, on the next ``rclkN`` edge

The PHY therefore has 65% of the period before the capturing edge for its
own transmit wires and setup, and must need no hold beyond its wire delay.
The forwarded clock ports carry no data budget of their own. In SHIFT the
PHY ports are timed against SHCLK like every other port.

On these layouts flat
timing across both levels (``make flat-timing``) gives these slacks against the windows above, each corner
in a session of its own. The ``phy_rx`` setup slack in LO is that of the
loopback crossing's bound, which the same paths also meet.

.. list-table:: PHY ports at the pins, worst slack against the window
   :header-rows: 1

   * - ports
     - SS, HI
     - FF, HI
     - SS, LO
     - FF, LO
   * - ``phy_tx``, setup and hold
     - +47.6, +50.6 ps
     - +126.2, +22.1 ps
     - +154.3, +50.6 ps
     - +232.9, +22.1 ps
   * - ``phy_ctl``, setup and hold
     - +106.6, +86.1 ps
     - +207.0, +35.7 ps
     - +263.3, +86.1 ps
     - +363.7, +35.7 ps
   * - ``phy_rx``, setup and hold
     - +18.3, +45.0 ps
     - +138.9, +12.7 ps
     - +9.7, +45.0 ps
     - +207.7, +12.7 ps

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - what the chip provides
   * - ``tclk_hi``
     - 1.5 GHz
     - PHY PLL clock for 24 GT/s. It must run whenever the block is in
       functional use, at either rate.
   * - ``tclk_lo``
     - 1.0 GHz
     - PHY PLL clock for 16 GT/s, asynchronous to ``tclk_hi``. It must also
       run at either rate.
   * - ``rclk0`` to ``rclk7``
     - LCLK's rate
     - each module's forwarded receive clock, any phase. It may stop. After
       32 LCLK cycles without an edge the module reads as idle, and no state
       is lost.
   * - ``sbclk``
     - 800 MHz
     - sideband clock, asynchronous to the others
   * - ``shclk``
     - 100 MHz
     - scan shift clock, used only with ``test_mode`` at 1

Both PLL clocks are timed as running in HI and in LO, because the switch
between them must see both. A PLL clock that stops during a rate switch
stops LCLK until it returns.

The insertion runs from the clock pin to the register clock pins, measured
flat through both levels' hand-off netlists and extracted wires, with the
constraints' 5% OCV (early for the minimum, late for the maximum), rising
edges. ``make clock-insertion`` writes the reports, one mode and corner in
each session (``runs/handoff-5.rst``). The
specification's limits are 650 ps for LCLK and 380 ps for RCLK.

.. list-table:: Insertion, minimum to maximum, and skew (ps)
   :header-rows: 1

   * - clock, mode
     - from
     - SS
     - TT
     - FF
   * - LCLK, HI
     - ``tclk_hi``
     - 442.0 to 554.0, skew 112.0
     - 347.0 to 438.6, skew 91.5
     - 292.8 to 375.0, skew 82.2
   * - LCLK, LO
     - ``tclk_lo``
     - 441.1 to 553.5, skew 112.4
     - 346.3 to 438.1, skew 91.8
     - 292.1 to 374.5, skew 82.4
   * - TCLK_HI, TCLK_LO (the switch's own flops)
     - ``tclk_hi``, ``tclk_lo``
     - 31.9 to 37.7
     - 23.9 to 28.2
     - 19.2 to 22.6
   * - RCLK0 to RCLK7, HI and LO
     - ``rclkN``
     - 200.9 to 250.2, skew 49.2
     - 151.2 to 190.6, skew 39.4
     - 123.6 to 157.4, skew 33.9
   * - SBCLK, HI and LO
     - ``sbclk``
     - 474.9 to 553.1, skew 78.2
     - 345.8 to 400.9, skew 55.2
     - 270.2 to 312.0, skew 41.8
   * - SHCLK, SHIFT
     - ``shclk``
     - 495.4 to 645.5, skew 150.2
     - 395.8 to 494.0, skew 98.2
     - 327.0 to 426.8, skew 99.8

The eight RCLK trees agree within 0.1 ps. SBCLK is delayed after its test
mux on purpose, so that in SHIFT its registers meet LCLK's. SHCLK reaches
every root in SHIFT, the receive roots included, which gives its wider
spread. The project's clock check reads the partitions through their timing
models and gives 589.2 ps for LCLK from ``tclk_hi`` at SS (run
``repairs-5``), 35.2 ps more than the flat figure, and a skew across the
block of 106.1 ps in HI and 106.4 ps in LO (limit 120 ps). The limits leave
60.8 ps of insertion and 13.6 ps of skew, and *Design plan*,
section Top tree as built, explains what sets the skew.

Rate switch
-----------

``rate_lo`` selects the link rate (0 for 24 GT/s, 1 for 16 GT/s). It comes
from link training, may change at any time and needs no relation to any
clock. After a change LCLK stops for a few cycles of each PLL clock and
then runs at the new rate. No reset is needed, and logs, counters and
registers are kept. ``rate_lo`` should stay at its new value until LCLK
runs at the new rate. A change that is undone earlier still leaves LCLK
free of short pulses. The PHY's forwarded clocks follow the rate change on
their own, and a pause in ``rclkN`` during the change is seen only as a
short idle status.

Resets
------

Both resets are asynchronous and active low, and either can be applied
alone and at any time. Their lengths are the specification's (*Interface*,
section Resets).

.. list-table::
   :header-rows: 1

   * - port
     - minimum length
     - what it resets
   * - ``lrst_n``
     - 16 ns (16 TCLK_LO cycles)
     - the LCLK, PLL clock and receive domains, and the SBCLK sides of both
       sideband FIFOs. The SRAM contents stay.
   * - ``sbrst_n``
     - 20 ns (16 SBCLK cycles)
     - the SBCLK sides of both sideband FIFOs. The register state stays.

LCLK stops while ``lrst_n`` is low, and both PLL clocks must run when it
rises, because the LCLK registers take their reset at LCLK's first edges.
The forwarded receive clocks need not run, since the receive sides take the
reset on their first edges. SBCLK must run during ``sbrst_n``. After a
reset of either domain the host must start again with a new packet header
(``sop``), since a partial request or response is dropped. While either
side of a sideband FIFO is in reset, ``sb_in_ready`` and ``sb_out_valid``
are 0.

Test and scan
-------------

``test_mode`` is static. It is 0 in functional use, with ``scan_en`` at 0
and ``scan_in`` at any value. With ``test_mode`` at 1, SHCLK drives every
clock root and the synchronized resets are held off, and ``scan_en`` at 1
shifts the chains. Every chain stage is a flip-flop with only a QN output,
so a chain's polarity follows the number of inverting stages on it, which
the chain trace of the project's checks counts in the netlists.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flip-flops per chain
     - inverting stages
     - ``scan_out`` shows
     - lockup latches
   * - partition ``N``, chains 0 to 2
     - ``scan_in[4N+2:4N]``, ``scan_out[4N+2:4N]``
     - 2,748
     - 2,830, 2,908 and 2,908
     - the bit shifted in
     - one on chain 0, from the LCLK flops to the receive root
   * - partition ``N``, chain 3
     - ``scan_in[4N+3]``, ``scan_out[4N+3]``
     - 2,747
     - 2,841
     - its complement
     -
   * - top, chains 0 to 6
     - ``scan_in[38:32]``, ``scan_out[38:32]``
     - 1,306
     - 1,306
     - the bit shifted in
     - one on chain 0 (``scan_in[32]``), from the SBCLK root to LCLK
   * - top, chain 7
     - ``scan_in[39]``, ``scan_out[39]``
     - 1,305
     - 1,305
     - its complement
     -

That is 40 chains and 98,375 scan flip-flops. Each partition chain runs
between its ``scan_in`` and ``scan_out`` pins through the top's port
buffers alone. The scan inputs and outputs have half the SHCLK period
outside the block in SHIFT. The project's scan shift simulation passes a
pattern through all 40 chains of these netlists with the polarities above,
each after as many SHCLK cycles as it has flip-flops (``make scan-shift``,
run ``repairs-5``).

Power
-----

The block has one supply, VDD and VSS, which the top brings out as
vertical M7 straps (68 VDD and 70 VSS pin shapes at a pitch of 10.8 um,
0.544 um wide but for one VSS shape of 0.160 um at the west edge). The
chip's grid reaches them from M8. The static drop budget is 3% per rail, 1%
inside a partition and 2% at the top, because the two add, and any drop in
the chip's grid comes on top of it. Sign-off feeds each level over all of
its top-layer pin shapes.

.. list-table::
   :header-rows: 1

   * - level
     - power, TT, HI, workload
     - static drop, VDD / VSS
     - limit
     - run
   * - ``lane_partition``
     - 45.5 mW
     - 0.59% / 0.55% (4.2 mV)
     - 1%
     - ``repairs-5-record``
   * - ``d2d_bist``, its own logic and SRAMs
     - 327.6 mW, the total less the eight partitions
     - not measured apart
     - 2%
     - ``repairs-5-top-record`` (power)
   * - ``d2d_bist`` with the eight partitions
     - 691.4 mW
     - 1.53% / 1.60% (11.2 mV)
     - 2%
     - ``repairs-5-top-record``

Sign-off measures the top's drop only with the partitions' currents in it,
so no figure is given for the top's own logic alone. The one in earlier
notes came from the first top sign-off run, on an older layout.

The power and drop analyses take 6 mW for each ``fakeram_256x64`` and
9 mW for each ``fakeram_256x128``, 192 mW for the 24, on top of what their
Liberty views give, so every figure that includes the
SRAMs is an estimate. The cells' activity comes from the bench's sustained
workload.

Hand-off views
--------------

``make handoff`` writes every view from the committed files into
``build/handoff``, with a manifest of the commit (marked dirty if the tree
differs from it) and the md5 of every file. Each session runs again only
when the content of its inputs changes. Any file in the folder that no
rule names is removed before the manifest is written, and the manifest
fails on a named file that is missing.

.. list-table::
   :header-rows: 1

   * - view
     - files, per level
     - notes
   * - GDS
     - ``LEVEL.gds``
     - The top's has the partition's GDS and the cells merged in. The kit
       has no layout for the SRAMs, so they stay empty cells.
   * - LEF
     - ``LEVEL.lef``
     - abstracts with pins and obstructions. The partition's is the one
       the top was built with, the top's is written from its routed layout.
   * - Verilog
     - ``LEVEL.v``, ``LEVEL_sim.v``
     - the routed netlist, and the same without fill and tap cells for
       simulation
   * - SPEF
     - ``LEVEL.SS.spef``, ``LEVEL.TT.spef``, ``LEVEL.FF.spef``
     - The kit has one set of extraction rules, so the three files hold the
       same extraction, as sign-off's own three do.
   * - SDC
     - ``LEVEL.MODE.CORNER.sdc``
     - HI, LO and SHIFT at SS, TT and FF, written by the timer after it
       read the level's constraints in that mode, in ps and fF. The PHY
       data and control ports count from their clock pins, the other port
       budgets from the corner's mean clock arrival, so each corner has its
       own file. The top's are written with the partition's timing
       model of the same corner.
   * - Liberty
     - ``LEVEL.MODE.CORNER.lib``
     - timing models in HI, LO and SHIFT at SS, TT and FF (library
       ``level_mode_corner``), each written in a session of its own from the
       constraints without their driving cells. The top's are written with
       the partition's model of the same mode and corner, and leave out the
       clock path that their mode holds off: the LO clock gate of
       ``lclk_switch`` in HI, its HI clock gate in LO, and the functional
       inputs of both test clock muxes in SHIFT.

The SPEF is the flow's extraction of the final DEF with the kit's rules and
via resistances, made as sign-off makes its own, and the timing models and
SDC were written with it. Its wire capacitance equals that of sign-off's
extraction of the same layouts: 39.68 pF for the partition
(``repairs-5-record``) and 91.60 pF for the top (``repairs-5-top-record``).
The delays of the top's PHY data and control ports in the hand-off SDC do
not change with the corner (``phy_rx_mN`` at most 400.000 ps after the
``rclkN`` edge in HI). The comparison of the hand-off SDC with sign-off's
own (0.04 ps on module 0's ``phy_rx`` delays) was made on the older hand-
off of ``runs/handoff-1.rst`` and has not been repeated.

The models were written with the constraints' 5% OCV. Their setup and
hold arcs hold it already, while their clock-to-output arcs hold none and
take the reader's cell derate, so the chip must time the block with the
same 5% on cell delays.

Each timing model is checked against its level's netlist and parasitics,
the partition's alone and the top's flat with the partitions' netlists in
it. Both sides time every port from each root clock's pin edge, with the
constraints' derates and no port delays. The tolerance is 5 ps. Read at
SS, the partition's FF model moves most port paths by far more (up to
113.2 ps), and it fails the check, as it must. The top's HI model read in LO
fails it too, with paths on one side only. The partition's models came
within 0.78 ps of its netlist in every mode and corner and the top's within
3.76 ps, the largest on ``phy_ctl``, ``phy_rx`` and the scan ports, whose
paths pass through the partition's model (``runs/handoff-5.rst``). Ports under a bound of the constraints (scan
ports and crossings) are not compared, 143 port and clock pairs on the
partition and 175 at the top in HI. The check drives
ideal edges, so the models' slew tables are not exercised.

What is not signed off
----------------------

Both levels give SIGNOFF PASS in HI, LO and SHIFT on these layouts, each
in a whole run with ``--record`` (``repairs-5-record`` for the partition,
``repairs-5-top-record`` for the top). A clean rebuild rebuilt both layouts
byte for byte, and the hand-off's 18 model checks pass (within 0.78 ps and
3.76 ps, ``runs/handoff-5.rst``). These layouts have not been run with the
release bars (``--release``); release 1.1 was, on its own layouts
(``runs/release-1.1.rst``). These items stand open.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - reason
     - run
   * - SRAM timing and power
     - estimates
     - the kit gives the SRAMs a typical Liberty view only and no layout
     -
   * - LCLK skew across the block
     - 106.4 ps in LO, 13.6 ps inside the 120 ps limit
     - the routed trunk's second-level branches reach the partitions at
       different times (13 ps apart on the 1.1 layouts, not measured on
       these), so a rebuild that routes them differently can take much of
       the margin
     - ``make check-clocks``, ``repairs-5``

The SPEF at SS, TT and FF is one extraction, since the kit has one set of
RC rules.
