Integration notes
=================

``d2d_bist`` is one hard block of 716.2 x 248.4 um (``top-place``) that sits
at the die-to-die beachfront with its PHY side to the south. The height
follows the cell area, so a later build can move it by a row pair or so. It contains eight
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
       domains and empties both sideband FIFOs. LCLK stops while it is
       low, and both PLL clocks must run when it rises, because the LCLK
       registers take their reset at LCLK's first edges. The forwarded
       clocks need not run, since the receive sides take the reset on
       their first edges.
   * - ``sbrst_n``
     - 20 ns (16 SBCLK cycles)
     - asynchronous, active low, resets the SBCLK side of the sideband.
       SBCLK must run during the reset.

Either reset can be applied alone and at any time. After a reset of either
domain the host must start again with a new packet header (``sop``), since a
partial request or response is dropped. While either side of a sideband
FIFO is in reset, ``sb_in_ready`` and ``sb_out_valid`` are 0. The SRAM
contents survive both resets, and ``sbrst_n`` alone keeps the register
state.

Test
----

``test_mode`` is static. It is 0 in functional use, with ``scan_en`` at 0
and ``scan_in`` at any value. With ``test_mode`` at 1, SHCLK drives every
clock root and the synchronized resets are held inactive. The 40 scan chains
are on ``scan_in[39:0]`` and ``scan_out[39:0]``, 4 per partition
(``scan_in[4N+3:4N]`` for module ``N``) and 8 of the top's own
(``scan_in[39:32]``). Every chain stage is a QN flip-flop, so data inverts
at each stage and a chain's parity follows its length, which the netlist
gives. In the current netlists a partition chain holds 2,744 flops and a
top chain 1,211 to 1,215, and the scan shift simulation passes through all
40 (*Project checks*, section Layout checks on the current databases).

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
     - ``sb_*``, ``sbclk``, ``sbrst_n``, ``lrst_n``, ``scan_en``,
       ``test_mode``, ``shclk``, and the top's own ``scan_in[39:32]`` and
       ``scan_out[39:32]`` at the centre
   * - north, above module ``N``
     - ``scan_in[4N+3:4N]`` and ``scan_out[4N+3:4N]``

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

``make final views`` builds every view from a clean checkout and the
installed tools, as ``make signoff`` does before its sign-off runs. None of
them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - notes
   * - GDS
     - top and partition
     - The top's GDS has the partition's GDS and the cells merged in. The
       kit has no layout for the SRAMs, so they stay empty cells in the
       top's GDS.
   * - LEF
     - partition
     - abstract with pins and obstructions, written from the routed
       partition. No abstract of the top is written yet.
   * - Liberty
     - partition
     - SS, FF and TT, written from the routed partition with its extracted
       wires. No timing model of the top is written yet. Paths through the
       SRAMs rest on the SRAMs' typical view and are estimates.
   * - Verilog netlist
     - top and partition
     - final routed netlists
   * - SPEF
     - top and partition
     - extracted parasitics of the routed layouts, one file for SS and FF,
       since the kit has one set of extraction rules
   * - SDC
     - top and partition
     - one file per level in ``constraints/``, which takes HI, LO or SHIFT
       from ``SIGNOFF_MODE``. No file is written for each mode.

No run record yet covers the top past its first clock tree, so its GDS,
netlist and SPEF have not been inspected in a recorded run.

What is not signed off
----------------------

The design is not signed off. The README's table of targets against
measured results shows each target's state, and ``signoff/pending`` lists
every miss of the project's own checks with its figure and cause. The
views are from the best routed database until a full sign-off run passes
at both levels in all three modes.

.. list-table::
   :header-rows: 1

   * - level
     - state
     - run
   * - ``lane_partition``
     - routed to GDS. The first whole sign-off run passed 23 checks and
       failed ``structure``, ``slack``, ``mutants`` and ``record``. It has
       not been run whole again since the fixes.
     - ``partition-route-2``, ``partition-signoff-1``
   * - ``d2d_bist``
     - placed, with the trunk clock tree built on placement estimates. No
       routed run and no whole sign-off run are recorded, so its timing
       with extracted parasitics, grid, static drop, DRC and LVS are not
       judged.
     - ``top-place``, ``top-cts``, ``8dd943f``

The pending list also holds the top's clock items (the SRAM clock offset is
15.2 ps against 15 ps on the trunk tree), the partition's utilization of
78.4% against the 78% bound after its tree, and the flat timing misses on
the PHY ports measured on the top's first tree.

One known gap stays open in this version (design review C5). The PHY port
budgets are signed off against clock references that the PHY does not see.
``phy_rx`` is referred through each partition's measured RCLK insertion
rather than from the ``rclkN`` pin edge, and ``phy_tx`` and ``phy_ctl`` are
timed against LCLK, which no port gives the PHY. Timed from the pins, the
``phy_tx`` words change 617 to 767 ps after the PLL clock's edge at SS,
against 233.3 ps in HI, and ``phy_rx`` misses hold by 158.3 ps at SS and
117.6 ps at FF. The chip must close these interfaces with its own PHY
timing model, and the block's constraints and the PHY pin check give the
figures to start from.
