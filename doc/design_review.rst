Design review
=============

The plan was reviewed twice before design work, against the requirements
and the plan alone. Every finding was shown with a concrete failing case.
Findings R1 to R12 come from the first review and C1 to C5 from the second,
which took the plan with its fixes. No requirement was eased. A finding
stays open until the test or run that covers it passes. Bench runs are
named by their ``+test=`` argument and sign-off checks by their names in the
sign-off command. No covering test or
run has passed yet, so every row is open.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 16 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - An ``RX_RESET`` drops the record FIFO's write pointer from 5 to 0,
       three Gray bits change at once, and the LCLK side pops 27 stale
       entries into the log. With ``lrst_n`` alone, ``sb_in_ready`` stays 1
       while the decoder is in reset, and old commands run again after
       release.
     - serious
     - Either side's reset clears both sides of every FIFO through the
       ``alive`` and ``ack`` handshake. Valid and ready stay 0 until both
       sides are joined. The review also asked that a stopped RCLK hold its
       side in reset, which C3 replaced.
     - ``reset_lrst``, ``reset_sbrst``, ``reset_rx``, ``resets_all``,
       sign-off ``crossings``
     - not yet run
   * - R2
     - One module's RCLK stops and a counter read waits for an answer
       forever. The register bus, decoder and sideband stall, and only
       ``lrst_n`` recovers, which loses the logs.
     - serious
     - Receive configuration lives in LCLK registers and is copied on reset
       exit and on ``APPLY``. ``COMMAND`` and ``SNAPSHOT`` complete with
       ``RX_UNAVAILABLE`` in reset, with RCLK idle, or after 256 LCLK
       cycles. The sequencer skips an idle module.
     - ``rclk_stop``
     - not yet run
   * - R3
     - ``phy_tx`` gets 213 ps from the top's LCLK mean, which leaves out the
       partitions' registers, so a partition clocked 60 ps late passes alone
       and misses by 22 ps at the top. ``phy_rx`` timed from the top's pin
       misses hold at FF on all 4,096 inputs by up to the RCLK insertion.
     - serious
     - Partition port registers within 15 ps of the top's LCLK mean,
       partition output budget about 23% of the period, ``phy_rx`` referred
       through each partition's measured RCLK insertion, flat timing on
       every PHY port, and a pending row starting with ``tool:`` where the
       sign-off command cannot judge a budget across the boundary. C5 is
       still open on the same ports.
     - flat timing script (SS and FF, HI and LO), sign-off ``slack`` at
       the top
     - not yet run
   * - R4
     - At FF an SRAM input needs (28 + s) / 15 hold buffers, with s the
       SRAM clock's lateness against its wrapper registers. Over the 120 ps
       block window that is up to 10 per input, 28,000 buffers on 2,800
       inputs.
     - serious
     - SRAM clock pins hang on their wrapper registers' branch, within
       15 ps. Three buffers per input are budgeted in the top's area.
     - SRAM clock skew script, hold-buffer count in the run record
     - not yet run
   * - R5
     - M5 and M7 both run vertically, so M5 straps over the SRAMs never
       meet M7 and the SRAMs' M4 supply pins are off the grid. Fed from M6
       at the column ends only, a 256x128 at 9 mW drops about 9%.
     - serious
     - Horizontal M6 straps at 8 um pitch or less over the SRAM columns and
       the top's logic, with M6-to-M7 vias at the deck's cut pitch.
     - sign-off ``grid`` and ``ir`` at the top, CI check for unconnected
       supplies
     - not yet run
   * - R6
     - With 8 checkers the second pass writes all 512 map words again and
       erases lanes 0 to 7, since the SRAMs have no write mask.
     - serious if ``CHECKERS`` < 16
     - The sequencer reads each point back and replaces only the current
       pass's lanes.
     - ``margin_sweep`` at the chosen ``CHECKERS``, and a partition run at
       8 if 16 is not chosen
     - not yet run
   * - R7
     - The timer has no data-path-only max delay and stops on it. A bound
       of one HI period plus capture skew lets a synchronizer see two Gray
       steps in one capture.
     - moderate
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path
       -hold``, Gray buses bounded by half the HI period less the capture
       skew, shared between the levels.
     - sign-off ``crossings`` and ``constrained``, the early run in CI
     - not yet run
   * - R8
     - A top chain shifting from an SBCLK-root flip-flop into an LCLK-root
       one misses hold by hundreds of ps in SHIFT at FF.
     - moderate
     - Chains are ordered by clock root with a lockup latch at each change
       of root.
     - sign-off ``slack`` in SHIFT at FF, scan shift simulation
     - not yet run
   * - R9
     - The bit count wraps after 3.3 h at HI while the error count does
       not, the timestamp wraps every 12 minutes, and a split carry lets a
       read be off by 2^24.
     - moderate
     - A lane's two counts saturate together with a sticky ``OVERFLOW``, a
       snapshot takes both halves from one cycle, and each log counts
       timestamp wraps.
     - ``saturation``
     - not yet run
   * - R10
     - A design that stamps at stage 8 passes a bench check of "within 6",
       because the synchronized stamp is already 2 to 3 cycles stale.
     - moderate
     - The specification states the stamp's lag range, an assertion in
       ``lane_checker`` holds the stage count, and the bench checks every
       stamp against the range.
     - ``latency``, and the assertion in every run that logs records
     - not yet run
   * - R11
     - At a closed-eye point every lane errs in every cycle, and a 256-entry
       log is overwritten in 171 ns.
     - moderate
     - No records and held counters during a sweep (see C2).
     - ``margin_sweep``
     - not yet run
   * - R12
     - A repair buffer placed in a 6 um channel lands in a row with no tap
       cell and fails placement.
     - moderate
     - Hard placement blockages over every channel, clock-pin buffers in
       the south strip, clock nets across the partitions on M7.
     - floorplan check script, sign-off ``placement``
     - not yet run
   * - C1
     - A dead lane (stuck at 0 under PRBS31) seeds an all-zero state, locks
       with no errors and reads as the best margin point.
     - serious
     - An all-zero PRBS seed is refused, and a lane not LOCKED in every
       cycle of a window stores 255.
     - ``margin_sweep``, ``patterns``
     - not yet run
   * - C2
     - Records from settling at bad points between windows flood the logs
       during a sweep.
     - moderate
     - ``win_sweep`` is held over the whole sweep, from before the first
       phase or Vref change until the operating points are restored and
       settled. The window gates only the margin counts.
     - ``margin_sweep``
     - not yet run
   * - C3
     - RCLK pauses at a rate change, the activity detector resets the
       receive side, and counters and pending records are lost.
     - serious
     - An idle RCLK is a status only. It blocks ``COMMAND`` and
       ``SNAPSHOT`` and makes the sequencer skip the module. Only
       ``lrst_n`` and ``RX_RESET`` reset the receive side.
     - ``rclk_stop``, ``rate_switch``
     - not yet run
   * - C4
     - Resetting one domain in the middle of a packet misframes every later
       word of the stream.
     - serious
     - Packets are framed by ``sb_in_sop`` and ``sb_out_sop``. After a
       reset of either domain the LCLK side drops the partial request or
       response and then drops words until a ``sop``.
     - ``reset_lrst``, ``reset_sbrst``
     - not yet run
   * - C5
     - The PHY ports are signed off against clock arrivals that the PHY
       does not see. ``phy_rx`` is referred through a measured insertion
       instead of the ``rclkN`` pin edge, and ``phy_tx`` is timed against
       an LCLK that no port gives the PHY.
     - serious
     - Not fixed in this version. The suggested fix is to time ``phy_rx``
       from the ``rclkN`` pin edge with the real insertion, and to forward
       LCLK beside each module's ``phy_tx`` and ``phy_ctl``.
     - the constraints and the flat timing script will show the figures
     - open
