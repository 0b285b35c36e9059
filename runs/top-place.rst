Top placement, runs 1 to 9
==========================

The top ``d2d_bist`` was placed with the eight partitions as macros, timed
by the SS model that the partition's placement wrote, and the 24 SRAMs by
their typical Liberty. Figures on paths through an SRAM or a partition are
therefore estimates.

Run 1: a log column without rows
--------------------------------

The first placement met setup within 3 ps, but the floorplan check found
the eight log columns, between margin map 1 and the error log, without rows::

    FAIL d2d_bist.floorplan.channels  plain channels over 10.0 um:
      u_map_sram0_1.u_ram to u_log_sram0.u_ram: 16.00 um without rows; ...

The margin column was 17.84 um wide, which left 16.00 um for the log
column. Less the two 1.08 um halos that is 13.84 um of row, and the tap
insertion drops row pieces under 14 um, so the log writer and its wrapper
had no rows beside the error log's pins. The margin column was narrowed to
17.40 um, which leaves 14.28 um of row in the log column and 15.24 um in
the margin column.

Run 2: repair cut short
-----------------------

With the new columns the worst path missed by 87 ps, from the margin
sequencer at the north centre to ``u_module0``, at the west end::

    Startpoint: u_margin_sequencer.ctl_phase[0]$_DFF_P_
    Endpoint: u_module0 (rising edge-triggered flip-flop clocked by LCLK)
      ... six BUFx2 repeaters over about 360 um
                             -87.0   slack (VIOLATED)

The path has 472 ps for the wire once the partition's own 174 ps of setup
is taken off, enough for a chain of stronger repeaters. The setup repair's
log showed why it stopped with BUFx2: it had taken one end for out of reach
and cut its steps short, so the other ends were left as they were. The repair
was set to close the ends within reach (a setting of the router's own, kept
with the tools), and run 3 met with 18 ps to spare. Run 4 is the clean
rebuild of both levels.

Run 5 drops the placer's option of a virtual clock tree, which OpenROAD
lacks, so that the flow scripts hold OpenROAD's commands alone. The top
then ends 0.3 ps short on one end, within the placed target of -33 ps.

Run 6: the clock switch's gate enables
--------------------------------------

Rebuilt on the next constraints and RTL, the top came out 159 ps short, on
the partitions' register read data into the register bus behind chains of
BUFx2 that the repair had not sized. Both the placer's and the repair's own
worst end was a clock gate enable of ``lclk_switch``, which they read at
-500 ps to -1,070 ps, while the timer gives it +520 ps::

    Startpoint: u_lclk_switch.hi_enable$_DFF_PN0_
    Endpoint: u_lclk_switch.u_gate_hi.u_icg
      (rising clock gating-check end-point clocked by TCLK_HI)
                             522.2   slack (MET)

A miss that large makes the repair take the target for out of reach, so it
took few steps. The two enables are kept out of placement and repair with a
false path that a hook of the router's own sets before global placement and
lifts after the repair, so the reports and the database time the
constraints as committed. The same rebuild then ends at -4.9 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - cells
     - SLVT
   * - 1
     - first placement
     - -2.6
     - -2.6
     - 39,330
     - 8.3%
   * - 2
     - margin column 17.40 um
     - -87.0
     - -444
     - 39,318
     - 8.3%
   * - 3
     - repair closes reachable ends
     - 18.2
     - 0
     - 39,370
     - 5.4%
   * - 4
     - clean rebuild
     - 10.7
     - 0
     - 39,570
     - 7.2%
   * - 5
     - no virtual clock tree in placement
     - -0.3
     - -0.3
     - 39,891
     - 5.5%
   * - 6a
     - next constraints and RTL
     - -158.8
     - -4,298
     - 39,563
     - 4.9%
   * - 6
     - switch enables kept out of the repair
     - -4.9
     - -67
     - 39,494
     - 5.7%
   * - 7a
     - next budgets, scan ports timed in HI
     - -194.0
     - -4,180
     - 40,013
     - 8.3%
   * - 7
     - partition scan pins above their partitions
     - 3.3
     - 0
     - 39,887
     - 7.6%
   * - 8
     - clean checkout, chains not stitched
     - -31.0
     - -89
     - 39,784
     - 6.7%
   * - 9
     - chains in band order, clock root fenced
     - -17.9
     - -18
     - 39,840
     - 4.1%

Run 7: scan pins above their partitions
---------------------------------------

With the top's scan ports now timed in HI on their chain's clock, at half
the period, run 7a missed by 194 ps on the far partitions' chains::

    Startpoint: u_module7 (rising edge-triggered flip-flop clocked by RCLK7)
    Endpoint: scan_out[29] (output port clocked by LCLK)
                            -194.0   slack (VIOLATED)

All 40 scan pins stood at the north centre, about 360 um across and 120 um
up from ``u_module7``'s own scan pins. The floorplan now puts every
north-edge port that feeds a single partition pin straight above that pin,
which takes each partition's four chains to the north edge over its own
column, and keeps only the top's own chains at the centre. Run 7 meets with
3.3 ps to spare, the worst end being the top chain ``scan_out[35]``.

Run 7 was placed with the scan stitch scripts that were then being written
beside the flow, so its chains were stitched. Run 8 rebuilds both levels
from a clean export of the committed files, where the chains are still
open. It ends at -31.0 ps on three bits of the register bus response from
``u_module0`` (the others at +16 ps and better), within the placed target
but with little to spare. Between runs 5 to 8 the same paths moved over
about 30 ps with the placement alone.

The worst functional paths of run 6 ran from the partitions' register read data and
status into ``u_register_bus.response_rdata`` at the north centre, -4.9 ps
for ``u_module0``: 148 ps of clock to output inside the partition, five
BUFx6f repeaters over about 380 um (190 ps) and five gates of the eight-way
select (255 ps). Next is the read-back word select into
``u_readback.module_word_q``, which gathers a 256-bit word from all eight
modules' SRAM wrappers in one cycle (-4.8 ps). Both cross half the die in
one cycle by the RTL's design, so they are noted as RTL risks rather than
left to the flow.

Synthesis gives about 31,000 cells of the top's own (9,400 registers). The outline
comes out at 716.2 x 248.4 um from the cells and macros at 66%, with a north
band of 31.6 um, because the partition is 123.12 um tall rather than 116 um.

Notes:

* Hold is reported with ideal clocks: +22.6 ps.
* The overflow and DRC columns of the table stay empty until routing.
* The scan chains are not stitched yet, so every SI pin is open.

Run 9: chains along their bands, the clock root at its pins
-----------------------------------------------------------

Run 9 places the top with the scan chains ordered along their bands, so
that each chain snakes through its region instead of running column by
column, and with ``lclk_switch`` and the LCLK test mux fenced into the port
strip above the PLL clock pins. Left free, the placer had put them in the
north band, so that ``tclk_hi`` ran the die's height up to the switch and
LCLK came back down to the trunk. One end misses, by 17.9 ps, and
the tree that this placement feeds is described in the top's clock tree
record.
