Integration notes
=================

``d2d_bist`` is one hard block of about 714 x 240 um that sits at the
die-to-die beachfront with its PHY side to the south. It contains eight
copies of the hardened ``lane_partition``, one per module, and 24 SRAMs.
These notes give what the chip must provide and what it gets back. The ports
themselves are specified in *Interface*.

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

Rate switch
-----------

``rate_lo`` selects the link rate (0 for 24 GT/s, 1 for 16 GT/s). It comes
from link training, may change at any time and needs no relation to any
clock. After a change LCLK stops for a few cycles of each PLL clock and
then runs at the new rate. No reset is needed, and logs, counters and
registers are kept. ``rate_lo`` should stay at its new value until LCLK
runs at the new rate. A change that is undone earlier still leaves LCLK
free of short pulses.

The PHY's forwarded clocks follow the rate change on their own. A pause in
``rclkN`` during the change is seen only as a short idle status.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - minimum length
     - notes
   * - ``lrst_n``
     - 16 ns (16 TCLK_LO cycles)
     - asynchronous, active low, resets the LCLK, PLL clock and receive
       domains and empties both sideband FIFOs. Both PLL clocks must run
       during the reset. The forwarded clocks
       need not, since the receive sides take the reset on their first
       edges.
   * - ``sbrst_n``
     - 20 ns (16 SBCLK cycles)
     - asynchronous, active low, resets the SBCLK side of the sideband.
       SBCLK must run during the reset.

Either reset can be applied alone and at any time. After a reset of either
domain the host must start again with a new packet header (``sop``), since a
partial request or response is dropped. The SRAM contents survive both
resets.

Test
----

``test_mode`` is static. It is 0 in functional use, with ``scan_en`` at 0
and ``scan_in`` at any value. With ``test_mode`` at 1, SHCLK drives every
clock root and the synchronized resets are held inactive. The 40 scan chains
are on ``scan_in[39:0]`` and ``scan_out[39:0]``, 4 per partition and 8 of the
top's own. Every chain stage is a QN flip-flop, so data inverts at each
stage and a chain's parity follows its length, which the netlist gives.

Pins and power
--------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``phy_tx_mN``, ``phy_rx_mN``, ``phy_ctl_mN_phase``,
       ``phy_ctl_mN_vref`` and ``rclkN`` below module ``N``, modules from
       ``m0`` at the west, lanes in order with lane 0 at the west, each
       lane's transmit and receive bits together
   * - south, between modules 3 and 4
     - ``tclk_hi``, ``tclk_lo``, ``rate_lo``
   * - north
     - ``sb_*``, ``sbclk``, ``sbrst_n``, ``lrst_n``, ``scan_*``,
       ``test_mode``, ``shclk``

Signal pins are on M5 at the south and north edges. The block routes on M1
to M7, so the chip can route over it from M8 upwards. VDD and VSS are the
top's vertical M7 straps, which the chip's grid reaches from M8. We take
6 mW for each 256x64 SRAM and 9 mW for each 256x128 in the grid analysis.
The block's own static drop is kept to 3% of the supply, and any drop in the
chip's grid comes on top of that.

The block's constraints assume a ``BUFx4_ASAP7_75t_L`` driving each input
and a 5 fF load on each output. Each port has a buffer of the block's own
between the pin and any logic, so the chip sees one cell on every pin.

Hand-off views
--------------

The Makefile builds every view from a clean checkout and the installed
tools. None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - notes
   * - GDS
     - top, with the partitions and SRAMs merged in
     -
   * - LEF
     - top and partition
     - abstracts with pins and obstructions
   * - Liberty
     - top and partition
     - SS, FF and TT. Paths through the SRAMs rest on the SRAMs' typical
       view and are estimates.
   * - Verilog netlist
     - top and partition
     - final routed netlists
   * - SPEF
     - top and partition
     - extracted parasitics of the routed layouts
   * - SDC
     - top and partition
     - one for each of HI, LO and SHIFT

What is not signed off
----------------------

The README's table of targets against measured results shows each target's
state, and ``signoff/pending`` lists every miss with its figure and cause.
Until a full sign-off run passes at both levels in all three modes, the
views are from the best routed database and are not signed off.

One known gap stays open in this version. The PHY port budgets are signed
off against clock references that the PHY does not see. ``phy_rx`` is
referred through each partition's measured RCLK insertion rather than from
the ``rclkN`` pin edge, and ``phy_tx`` and ``phy_ctl`` are timed against
LCLK, which no port gives the PHY. The chip must close these interfaces
with its own PHY timing model, and the block's constraints and flat timing
report give the figures to start from.
