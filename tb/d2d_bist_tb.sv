`timescale 1ns/1ps

module d2d_bist_tb;
  import d2d_model_pkg::*;

  // RUN SETTINGS
  string  test_name;
  real    period_ns;
  int     seed;
  int     failures;
  longint checks;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.6667;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    failures = 0;
    checks = 0;
  end

  // CLOCKS
  logic       tclk_hi = 0;
  logic       tclk_lo = 0;
  logic       sbclk_pll = 0;
  logic       sbclk;
  logic       shclk = 0;
  bit         shclk_run = 0;
  logic [7:0] rclk = 0;
  logic       rate_lo = 0;

  bit      pll_hold = 0;              // both PLL clocks stop low while set
  realtime hi_half;
  realtime lo_half = 0.5;
  realtime sb_half = 0.625;

  initial begin
    #0.001;
    hi_half = period_ns / 2.0;
    forever #(hi_half) tclk_hi = pll_hold && !tclk_hi ? tclk_hi : ~tclk_hi;
  end

  initial begin
    #0.211;
    forever #(lo_half) tclk_lo = pll_hold && !tclk_lo ? tclk_lo : ~tclk_lo;
  end

  initial begin
    #0.097;
    forever #(sb_half) sbclk_pll = ~sbclk_pll;
  end

  initial
    forever begin
      #5.0;
      shclk = shclk_run ? ~shclk : 1'b0;
    end

  function automatic realtime current_period();
    return rate_lo ? 2.0 * lo_half : 2.0 * hi_half;
  endfunction

  // RESETS AND STATIC INPUTS
  logic        lrst_n = 0;
  logic        sbrst_n = 0;
  logic        test_mode = 0;

  // In test mode SHCLK is the sideband clock root, so the host runs on it too.
  assign sbclk = test_mode ? shclk : sbclk_pll;
  logic        scan_en = 0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  // SIDEBAND
  logic [31:0] sb_in_data = '0;
  logic        sb_in_sop = 0;
  logic        sb_in_valid = 0;
  logic        sb_in_ready;
  logic [31:0] sb_out_data;
  logic        sb_out_sop;
  logic        sb_out_valid;
  logic        sb_out_ready = 1;

  // PHY PORTS
  logic [7:0]   phy_txclk;
  logic [255:0] phy_tx [8];
  logic [255:0] phy_rx [8];
  logic [4:0]   ctl_phase [8];
  logic [3:0]   ctl_vref [8];

  initial
    foreach (phy_rx[i])
      phy_rx[i] = '0;

  // CONTROL INPUT COPIES
  // Logic whose only changing inputs are written by class methods is not
  // re-evaluated in the sign-off simulator: on the gate-level netlist,
  // where lrst_n and sbrst_n meet in a gate ahead of an asynchronous reset,
  // the gate's output kept its first value and the sideband side never left
  // reset. The control inputs therefore reach the block through copies that
  // a module process refreshes every 25 ps. The reset copies start high and
  // fall 1 ps in, because a simulated asynchronous reset acts on its edge,
  // where the flip-flop it stands for is held by the level from power-on.
  logic rate_lo_pin = 0;
  logic lrst_n_pin = 1;
  logic sbrst_n_pin = 1;
  logic test_mode_pin = 0;
  logic scan_en_pin = 0;

  initial begin
    #0.001;
    forever begin
      rate_lo_pin = rate_lo;
      lrst_n_pin = lrst_n;
      sbrst_n_pin = sbrst_n;
      test_mode_pin = test_mode;
      scan_en_pin = scan_en;
      #0.025;
    end
  end

  d2d_bist dut (
    .tclk_hi          (tclk_hi),
    .tclk_lo          (tclk_lo),
    .rate_lo          (rate_lo_pin),
    .rclk0            (rclk[0]),
    .rclk1            (rclk[1]),
    .rclk2            (rclk[2]),
    .rclk3            (rclk[3]),
    .rclk4            (rclk[4]),
    .rclk5            (rclk[5]),
    .rclk6            (rclk[6]),
    .rclk7            (rclk[7]),
    .sbclk            (sbclk),
    .shclk            (shclk),
    .lrst_n           (lrst_n_pin),
    .sbrst_n          (sbrst_n_pin),
    .phy_txclk_m0     (phy_txclk[0]),
    .phy_txclk_m1     (phy_txclk[1]),
    .phy_txclk_m2     (phy_txclk[2]),
    .phy_txclk_m3     (phy_txclk[3]),
    .phy_txclk_m4     (phy_txclk[4]),
    .phy_txclk_m5     (phy_txclk[5]),
    .phy_txclk_m6     (phy_txclk[6]),
    .phy_txclk_m7     (phy_txclk[7]),
    .phy_tx_m0        (phy_tx[0]),
    .phy_tx_m1        (phy_tx[1]),
    .phy_tx_m2        (phy_tx[2]),
    .phy_tx_m3        (phy_tx[3]),
    .phy_tx_m4        (phy_tx[4]),
    .phy_tx_m5        (phy_tx[5]),
    .phy_tx_m6        (phy_tx[6]),
    .phy_tx_m7        (phy_tx[7]),
    .phy_rx_m0        (phy_rx[0]),
    .phy_rx_m1        (phy_rx[1]),
    .phy_rx_m2        (phy_rx[2]),
    .phy_rx_m3        (phy_rx[3]),
    .phy_rx_m4        (phy_rx[4]),
    .phy_rx_m5        (phy_rx[5]),
    .phy_rx_m6        (phy_rx[6]),
    .phy_rx_m7        (phy_rx[7]),
    .phy_ctl_m0_phase (ctl_phase[0]),
    .phy_ctl_m1_phase (ctl_phase[1]),
    .phy_ctl_m2_phase (ctl_phase[2]),
    .phy_ctl_m3_phase (ctl_phase[3]),
    .phy_ctl_m4_phase (ctl_phase[4]),
    .phy_ctl_m5_phase (ctl_phase[5]),
    .phy_ctl_m6_phase (ctl_phase[6]),
    .phy_ctl_m7_phase (ctl_phase[7]),
    .phy_ctl_m0_vref  (ctl_vref[0]),
    .phy_ctl_m1_vref  (ctl_vref[1]),
    .phy_ctl_m2_vref  (ctl_vref[2]),
    .phy_ctl_m3_vref  (ctl_vref[3]),
    .phy_ctl_m4_vref  (ctl_vref[4]),
    .phy_ctl_m5_vref  (ctl_vref[5]),
    .phy_ctl_m6_vref  (ctl_vref[6]),
    .phy_ctl_m7_vref  (ctl_vref[7]),
    .sb_in_data       (sb_in_data),
    .sb_in_sop        (sb_in_sop),
    .sb_in_valid      (sb_in_valid),
    .sb_in_ready      (sb_in_ready),
    .sb_out_data      (sb_out_data),
    .sb_out_sop       (sb_out_sop),
    .sb_out_valid     (sb_out_valid),
    .sb_out_ready     (sb_out_ready),
    .test_mode        (test_mode_pin),
    .scan_en          (scan_en_pin),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // REPORTING
  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL [%0t] %s", $realtime, message);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures");
      $finish;
    end
  endtask

  task automatic expect_equal(input longint actual, input longint expected, input string what);
    checks++;
    if (actual != expected)
      fail($sformatf("%s: read %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected,
                     expected));
  endtask

  task automatic expect_range(input longint actual, input longint low, input longint high,
                              input string what);
    checks++;
    if (actual < low || actual > high)
      fail($sformatf("%s: read %0d, expected %0d to %0d", what, actual, low, high));
  endtask

  // MODEL
  module_model        receive [8];
  log_model           logs [8];
  partition_registers part_regs [8];
  top_registers       top_regs;

  initial begin
    foreach (receive[i])
      receive[i] = new(i);
    foreach (logs[i])
      logs[i] = new();
    foreach (part_regs[i])
      part_regs[i] = new();
    top_regs = new();
  end

  // LCLK COUNT
  // Outside a rate change LCLK is the selected PLL clock, so the bench counts its edges. Across
  // a rate change it counts changes of the transmit words instead, since LCLK pauses there.
  longint lclk_edges = 0;
  bit     switching = 0;
  int     switch_samples = 0;
  event   pll_tick;

  always @(posedge tclk_hi)
    if (!rate_lo) begin
      if (!switching)
        lclk_edges++;
      -> pll_tick;
    end

  always @(posedge tclk_lo)
    if (rate_lo) begin
      if (!switching)
        lclk_edges++;
      -> pll_tick;
    end

  task automatic wait_lclk(input int cycles);
    repeat (cycles) @(pll_tick);
  endtask

  // Timestamp epochs: the offset between the timestamp and the bench's count, bracketed by reads.
  longint offset_low [$];
  longint offset_high [$];
  int     epoch = 0;

  task automatic new_epoch();
    epoch++;
    offset_low.push_back(-(64'sd1 <<< 60));
    offset_high.push_back(64'sd1 <<< 60);
    foreach (receive[i])
      receive[i].epoch = epoch;
  endtask

  initial begin
    offset_low.push_back(-(64'sd1 <<< 60));
    offset_high.push_back(64'sd1 <<< 60);
  end

  // PHY AND PARTNER DIE
  typedef struct {
    logic [255:0] word;
    logic [8:0]   point;
    longint       lclk;
  } phy_word_t;

  typedef enum int {LINK_PARTNER, LINK_LOOPED} link_e;

  link_e        link [8];
  bit           rclk_run [8];
  bit           blank [8];
  bit           near_end [8];
  bit           model_hold [8];
  logic [15:0]  dead_lanes [8];
  int           lane_delay [8][16];
  int           bit_shift [8][16];
  phy_word_t    rx_queue [8][$];
  logic [255:0] delay_line [8][8];
  logic [255:0] previous_sent [8];
  logic [255:0] armed_word [8];
  bit           armed [8];
  longint       rx_sent [8];
  logic [255:0] error_at [8][longint];
  point_kind_e  point_kind [8][512];
  logic [15:0]  point_lanes [8][512];
  logic [255:0] tx_last [8];
  int           tx_same [8];
  int           burst_words [8];
  real          rclk_phase [8];

  initial begin
    foreach (link[i]) begin
      link[i] = LINK_PARTNER;
      rclk_run[i] = 1;
      burst_words[i] = 0;
      blank[i] = 0;
      near_end[i] = 0;
      model_hold[i] = 0;
      dead_lanes[i] = 0;
      armed[i] = 0;
      rx_sent[i] = 0;
      previous_sent[i] = 0;
      tx_last[i] = 0;
      tx_same[i] = 0;
      rclk_phase[i] = 0.04 + 0.05 * i;
      for (int k = 0; k < 8; k++)
        delay_line[i][k] = 0;
      for (int lane = 0; lane < 16; lane++) begin
        lane_delay[i][lane] = 0;
        bit_shift[i][lane] = 0;
      end
      for (int p = 0; p < 512; p++) begin
        point_kind[i][p] = POINT_CLEAN;
        point_lanes[i][p] = 0;
      end
    end
  end

  // GENERATOR CHECK
  // Each lane's transmit stream must follow its rule. Words right after a change of the generator
  // settings are not judged, since the bench cannot see when the write lands.
  logic [30:0] tx_history [8][16];
  logic [15:0] tx_previous [8][16];
  int          tx_settle [8];
  bit          tx_start_pending [8][16];
  int          tx_deviations [8][16];
  int          tx_injected [8][16];
  bit          inject_expected [8][16];
  int          inject_bit [8];
  longint      generated_words;
  bit          count_generated = 0;
  // the words the check takes, kept while a test asks for a module's stream
  bit          tx_keep [8];
  logic [255:0] tx_kept [8][$];

  initial begin
    generated_words = 0;
    for (int n = 0; n < 8; n++) begin
      tx_settle[n] = 100000;
      inject_bit[n] = 0;
      for (int lane = 0; lane < 16; lane++) begin
        tx_history[n][lane] = 0;
        tx_previous[n][lane] = 0;
        tx_start_pending[n][lane] = 0;
        tx_deviations[n][lane] = 0;
        tx_injected[n][lane] = 0;
        inject_expected[n][lane] = 0;
      end
    end
  end

  // A PRBS31 lane's w[0] is 0 from its seed, so a stream is matched from its first word that is
  // not 0, with the history that the rule has by then.
  function automatic logic [15:0] first_word(input int pattern, input int lane, input logic [15:0] user,
                                             output logic [30:0] history);
    logic [15:0] word;
    history = generator_seed(lane);
    case (pattern)
      PAT_PRBS7, PAT_PRBS15, PAT_PRBS23, PAT_PRBS31: begin
        word = 0;
        for (int k = 0; k < 4 && word == 0; k++)
          word = prbs_word(pattern, history);
        return word;
      end
      PAT_WALK1: return 16'h0001;
      PAT_WALK0: return 16'hFFFE;
      PAT_USER:  return user;
      default:   return 16'h0000;
    endcase
  endfunction

  function automatic void check_generators(input int n);
    bit          enabled;
    int          pattern;
    logic [15:0] word;
    logic [15:0] expected;
    logic [30:0] history;
    enabled = part_regs[n].control[0];
    for (int lane = 0; lane < 16; lane++) begin
      pattern = int'(part_regs[n].lane_config[lane][2:0]);
      word = phy_tx[n][16 * lane +: 16];
      if (count_generated && enabled && pattern != PAT_OFF)
        generated_words++;
      if (tx_start_pending[n][lane] && word != 0) begin
        tx_start_pending[n][lane] = 0;
        expected = first_word(pattern, lane, part_regs[n].user_word, history);
        if (word != expected) begin
          tx_deviations[n][lane]++;
          $display("BENCH NOTE module %0d lane %0d first word %h, rule gives %h", n, lane, word,
                   expected);
        end
        tx_history[n][lane] = history;
        tx_previous[n][lane] = word;
        continue;
      end
      if (tx_start_pending[n][lane])
        continue;
      if (!enabled || pattern == PAT_OFF)
        expected = 0;
      else if (pattern <= PAT_PRBS31) begin
        history = tx_history[n][lane];
        // a history with only zeros in the polynomial's degree is no state of it: the seed is taken
        if ((history & prbs_mask(pattern)) == 0)
          history = generator_seed(lane);
        expected = prbs_word(pattern, history);
      end
      else if (pattern == PAT_USER)
        expected = part_regs[n].user_word;
      else
        expected = rotate_word(tx_previous[n][lane]);
      if (tx_settle[n] == 0 && word != expected) begin
        if (inject_expected[n][lane] && (word ^ expected) == (16'h1 << inject_bit[n])) begin
          inject_expected[n][lane] = 0;
          tx_injected[n][lane]++;
          word = expected;
        end
        else begin
          if (tx_deviations[n][lane] < 3)
            $display("BENCH NOTE module %0d lane %0d sent %h, rule gives %h", n, lane, word, expected);
          tx_deviations[n][lane]++;
        end
      end
      tx_history[n][lane] = append_word(tx_history[n][lane], word);
      tx_previous[n][lane] = word;
    end
    if (tx_settle[n] > 0)
      tx_settle[n]--;
  endfunction

  // TRANSMIT SAMPLING
  // phy_tx is sampled half a PLL period after LCLK's edge. Across a rate change both PLL clocks
  // sample, and a word is taken only when it changed or stayed constant for long.
  function automatic void phy_sample(input bit from_lo);
    bit any_changed;
    any_changed = 0;
    for (int n = 0; n < 8; n++) begin
      bit take;
      take = 1;
      if (switching) begin
        if (phy_tx[n] != tx_last[n]) begin
          tx_same[n] = 0;
          any_changed = 1;
        end
        else begin
          tx_same[n]++;
          take = tx_same[n] >= 16;
        end
      end
      tx_last[n] = phy_tx[n];
      if (!take)
        continue;
      check_generators(n);
      if (tx_keep[n])
        tx_kept[n].push_back(phy_tx[n]);
      if (near_end[n])
        receive[n].step(phy_tx[n], model_hold[n], lclk_edges);
      else if (link[n] == LINK_LOOPED)
        rx_queue[n].push_back('{phy_tx[n], {ctl_phase[n], ctl_vref[n]}, lclk_edges});
    end
    if (switching && any_changed)
      lclk_edges++;

    // The window closes on a sample of the new clock, which has judged its word by change like
    // the others, so that the next sample, a whole period later, sees a new word.
    if (switching && from_lo == rate_lo) begin
      switch_samples++;
      if (switch_samples >= 48)
        switching = 0;
    end
  endfunction

  always @(negedge tclk_hi)
    if (!rate_lo || switching)
      phy_sample(0);

  always @(negedge tclk_lo)
    if (rate_lo || switching)
      phy_sample(1);

  // FORWARDED TRANSMIT CLOCK
  // Each phy_txclk_mN runs with LCLK: one rising edge in every period of the selected PLL clock
  // once LCLK has run for 8 periods outside a rate change, and no phase shorter than half an HI
  // period, across a rate change too. Before lrst_n first rises the clock switch's gates hold
  // whatever state they powered up in, so phases are judged from then on.
  int      txclk_rises [8];
  int      txclk_seen [8];
  realtime txclk_last_edge [8];
  int      txclk_settled = 0;
  bit      txclk_armed = 0;

  always @(posedge lrst_n_pin)
    txclk_armed = 1;

  for (genvar n = 0; n < 8; n++) begin : g_txclk
    always @(phy_txclk[n]) begin
      if (txclk_armed && txclk_last_edge[n] > 0 && $realtime - txclk_last_edge[n] < hi_half - 0.002)
        fail($sformatf("phy_txclk_m%0d: a phase of %0.3f ns", n, $realtime - txclk_last_edge[n]));
      txclk_last_edge[n] = $realtime;
      if (phy_txclk[n] === 1'b1)
        txclk_rises[n]++;
    end
  end

  // A call from the PLL clock that is not selected returns at once. Restarting the settling count
  // there would keep the edge count from ever being judged.
  task automatic check_txclk(input bit from_lo);
    if (from_lo != rate_lo)
      return;
    if (switching || !lrst_n_pin || test_mode_pin) begin
      txclk_settled = 0;
      return;
    end
    for (int n = 0; n < 8; n++) begin
      if (txclk_settled >= 8) begin
        checks++;
        if (txclk_rises[n] - txclk_seen[n] != 1)
          fail($sformatf("phy_txclk_m%0d: %0d rising edges in one LCLK period at %s", n,
                         txclk_rises[n] - txclk_seen[n], rate_lo ? "LO" : "HI"));
      end
      txclk_seen[n] = txclk_rises[n];
    end
    txclk_settled++;
  endtask

  always @(negedge tclk_hi)
    check_txclk(0);

  always @(negedge tclk_lo)
    check_txclk(1);

  task automatic switch_rate(input bit to_lo);
    foreach (receive[i])
      receive[i].near_switch = 1;
    switch_samples = 0;
    switching = 1;
    rate_lo = to_lo;
    wait (!switching);
    wait_lclk(8);
    foreach (receive[i])
      receive[i].near_switch = 0;
  endtask

  // RECEIVE WORDS
  // The word on a lane is the looped word of lane_delay words earlier, shifted by bit_shift bits on
  // the wire, with the scheduled errors, the dead lanes and the margin point's damage applied.
  function automatic logic [255:0] shape_word(input int n, input phy_word_t source);
    logic [255:0] word;
    logic [255:0] delayed;
    logic [31:0]  joined;
    for (int k = 7; k > 0; k--)
      delay_line[n][k] = delay_line[n][k - 1];
    delay_line[n][0] = source.word;
    for (int lane = 0; lane < 16; lane++)
      delayed[16 * lane +: 16] = delay_line[n][lane_delay[n][lane]][16 * lane +: 16];
    for (int lane = 0; lane < 16; lane++) begin
      joined = {delayed[16 * lane +: 16], previous_sent[n][16 * lane +: 16]};
      word[16 * lane +: 16] = 16'(joined >> (16 - bit_shift[n][lane]));
    end
    previous_sent[n] = delayed;
    case (point_kind[n][source.point])
      POINT_CLOSED:
        for (int lane = 0; lane < 16; lane++)
          if (point_lanes[n][source.point][lane])
            word[16 * lane +: 16] = ~word[16 * lane +: 16];
      POINT_ONE_BIT:
        for (int lane = 0; lane < 16; lane++)
          if (point_lanes[n][source.point][lane])
            word[16 * lane + 5] = ~word[16 * lane + 5];
      default: ;
    endcase
    return word;
  endfunction

  function automatic void arm(input int n);
    logic [255:0] word;
    armed[n] = 0;
    if (!rclk_run[n])
      return;
    if (link[n] == LINK_LOOPED) begin
      if (rx_queue[n].size() == 0)
        return;
      word = shape_word(n, rx_queue[n].pop_front());
    end
    else
      word = '0;
    if (error_at[n].exists(rx_sent[n])) begin
      word ^= error_at[n][rx_sent[n]];
      error_at[n].delete(rx_sent[n]);
    end
    // a burst puts one wrong bit on every lane of each word
    if (burst_words[n] > 0) begin
      for (int lane = 0; lane < 16; lane++)
        word[16 * lane + int'((rx_sent[n] + lane) % 16)] ^= 1'b1;
      burst_words[n]--;
    end
    for (int lane = 0; lane < 16; lane++)
      if (dead_lanes[n][lane] || blank[n])
        word[16 * lane +: 16] = 16'h0000;
    rx_sent[n]++;
    armed_word[n] = word;
    phy_rx[n] = word;
    armed[n] = 1;
  endfunction

  task automatic rclk_process(input int n);
    realtime period;
    forever begin
      @(pll_tick);
      period = current_period();
      #(rclk_phase[n] * period);
      if (armed[n]) begin
        rclk[n] = 1;
        if (!near_end[n])
          receive[n].step(armed_word[n], model_hold[n], lclk_edges);
      end
      #(period / 2.0);
      rclk[n] = 0;
      arm(n);
    end
  endtask

  initial begin
    for (int n = 0; n < 8; n++) begin
      automatic int index = n;
      fork
        rclk_process(index);
      join_none
    end
  end

  // Errors are placed by receive word number, counted from the next word to be sent.
  task automatic schedule_error(input int n, input int words_ahead, input int lane, input logic [15:0] mask);
    longint at;
    at = rx_sent[n] + words_ahead;
    if (!error_at[n].exists(at))
      error_at[n][at] = '0;
    error_at[n][at][16 * lane +: 16] ^= mask;
  endtask

  // SIDEBAND HOST
  class request_entry;
    logic [31:0] words [$];
    logic [3:0]  opcode;
    logic [3:0]  tag;
    int          expect_status;     // -1: OK or RX_UNAVAILABLE
    bit          check_data;
    logic [31:0] expect_data;
    bit          answered;
    bit          expect_answer;
    logic [31:0] answer [$];
    longint      taken_lclk;
    longint      answer_lclk;
    string       what;
  endclass

  request_entry outstanding [$];
  request_entry send_queue [$];
  longint       posted = 0;
  longint       finished = 0;
  bit           sender_busy = 0;
  logic [31:0]  response_words [$];
  logic [3:0]   next_tag = 0;
  int           responses_seen = 0;
  bit           response_cut_allowed = 0;
  bit           sb_idle_gaps = 0;

  function automatic int response_length(input logic [31:0] header);
    case (header[31:28])
      RSP_READ:   return 2;
      RSP_LOG:    return 1 + 2 * (int'(header[7:0]) + 1);
      RSP_MARGIN: return 1 + 4 * (int'(header[8:0]) + 1);
      default:    return 1;
    endcase
  endfunction

  task automatic answer_packet();
    request_entry entry;
    logic [31:0]  header;
    header = response_words[0];
    responses_seen++;
    if (outstanding.size() == 0) begin
      fail($sformatf("response %h with no request outstanding", header));
      response_words.delete();
      return;
    end
    entry = outstanding.pop_front();
    finished++;
    entry.answer = response_words;
    entry.answer_lclk = lclk_edges;
    entry.answered = 1;
    response_words.delete();
    checks++;
    case (entry.opcode)
      OP_WRITE, OP_READ: begin
        if (header[31:28] != (entry.opcode | 4'h8) || header[27:24] != entry.tag
            || header[15:0] != entry.words[0][15:0]) begin
          fail($sformatf("%s: response header %h to request %h", entry.what, header, entry.words[0]));
          return;
        end
        if (entry.expect_status >= 0 && int'(header[17:16]) != entry.expect_status)
          fail($sformatf("%s: status %0d, expected %0d", entry.what, header[17:16], entry.expect_status));
        if (entry.expect_status < 0 && header[17:16] != STATUS_OK
            && header[17:16] != STATUS_RX_UNAVAILABLE)
          fail($sformatf("%s: status %0d, expected OK or RX_UNAVAILABLE", entry.what, header[17:16]));
        if (entry.opcode == OP_READ && header[17:16] != STATUS_OK && entry.answer[1] != 0)
          fail($sformatf("%s: data %h with status %0d", entry.what, entry.answer[1], header[17:16]));
        if (entry.opcode == OP_READ && entry.check_data && header[17:16] == STATUS_OK)
          expect_equal(entry.answer[1], entry.expect_data, entry.what);
      end
      OP_LOG, OP_MARGIN, OP_LOOPBACK: begin
        if (header[31:28] != (entry.opcode | 4'h8) || header[27:0] != entry.words[0][27:0])
          fail($sformatf("%s: response header %h to request %h", entry.what, header, entry.words[0]));
      end
      default: begin
        if (header != {RSP_ERROR, entry.tag, 20'h0, entry.opcode})
          fail($sformatf("%s: response %h, expected an error packet", entry.what, header));
      end
    endcase
  endtask

  // Both sideband directions are sampled and driven at the falling edge of SBCLK, half a cycle
  // away from the edge at which words are taken, so that no update races the sampling.
  int out_hold_at = -1;   // response words after which the host stops taking them

  always @(negedge sbclk) begin
    sb_out_ready = sbrst_n && response_words.size() != out_hold_at;
    if (sb_out_valid && sb_out_ready) begin
      if (sb_out_sop) begin
        if (response_words.size() != 0 && !response_cut_allowed)
          fail($sformatf("response cut after %0d words", response_words.size()));
        response_words.delete();
        response_words.push_back(sb_out_data);
      end
      else if (response_words.size() == 0)
        fail($sformatf("response word %h without sop", sb_out_data));
      else
        response_words.push_back(sb_out_data);
      if (response_words.size() != 0)
        if (response_words.size() == response_length(response_words[0]))
          answer_packet();
    end
  end

  // A word driven at a falling edge with ready 1 is taken at the next rising edge.
  task automatic send_word(input logic [31:0] data, input bit sop);
    sb_in_data = data;
    sb_in_sop = sop;
    sb_in_valid = 1;
    while (!sb_in_ready)
      @(negedge sbclk);
    @(negedge sbclk);
    if (sb_idle_gaps && ($urandom % 4 == 0)) begin
      sb_in_valid = 0;
      @(negedge sbclk);
    end
  endtask

  // Requests go out from one sender process, so that a test only queues them.

  task automatic post(input request_entry entry, input bit expect_answer = 1);
    entry.expect_answer = expect_answer;
    send_queue.push_back(entry);
    posted++;
  endtask

  initial begin
    request_entry entry;
    forever begin
      wait (send_queue.size() != 0);
      sender_busy = 1;
      entry = send_queue.pop_front();
      if (!sb_in_valid)
        @(negedge sbclk);
      foreach (entry.words[i])
        send_word(entry.words[i], i == 0);
      entry.taken_lclk = lclk_edges;
      if (entry.expect_answer)
        outstanding.push_back(entry);
      else
        finished++;
      if (send_queue.size() == 0)
        sb_in_valid = 0;
      sender_busy = 0;
    end
  end

  // A reset that loses requests and responses ends their wait here.
  task automatic drop_outstanding();
    finished += outstanding.size();
    outstanding.delete();
    response_words.delete();
  endtask

  always @(pll_tick) begin
    request_entry oldest;
    if (outstanding.size() != 0) begin
      oldest = outstanding[0];
      if (lclk_edges - oldest.taken_lclk > 6000) begin
        fail($sformatf("%s: no response", oldest.what));
        oldest.answered = 1;
        oldest.answer.push_back(32'hDEAD_BEEF);
        oldest.answer.push_back(32'hDEAD_BEEF);
        void'(outstanding.pop_front());
        finished++;
      end
    end
  end

  typedef struct {
    longint bits;
    longint errs;
    int     lane;
    bit     locked;
    bit     overflow;
    bit     lock_lost;
    int     drops;
  } snapshot_t;

  // STANDARD PATTERNS
  int prbs31_all [16];
  int mixed [16];
  int no_deskew [16];

  initial begin
    for (int lane = 0; lane < 16; lane++) begin
      prbs31_all[lane] = PAT_PRBS31;
      mixed[lane] = lane % 4;
      no_deskew[lane] = 0;
    end
  end

  // TEST SEQUENCES
  // The steps and tests live in a class, so that each is compiled once rather than at every call.
  class bench_runner;

    function request_entry make_request(input logic [3:0] opcode, input logic [23:0] fields,
                                                  input string what);
      request_entry entry;
      entry = new();
      entry.opcode = opcode;
      entry.tag = next_tag;
      next_tag++;
      entry.words.push_back({opcode, entry.tag, fields});
      entry.expect_status = STATUS_OK;
      entry.check_data = 0;
      entry.answered = 0;
      entry.what = what;
      return entry;
    endfunction

    function int expected_status(input logic [15:0] address);
      return address_status(address, part_regs[address[14:12]], top_regs);
    endfunction

    // Register model updates at the time of posting, as requests run in order.
    task write_reg(input logic [15:0] address, input logic [31:0] data,
                             input int status = -2, output request_entry entry);
      entry = make_request(OP_WRITE, {8'h00, address}, $sformatf("write %h", address));
      entry.words.push_back(data);
      entry.expect_status = (status == -2) ? expected_status(address) : status;
      if (entry.expect_status == STATUS_OK) begin
        if (address[15:12] <= 7)
          part_regs[address[14:12]].write(address[7:0], data);
        else
          top_regs.write(address[7:0], data);
      end
      post(entry);
    endtask

    task write(input logic [15:0] address, input logic [31:0] data, input int status = -2);
      request_entry entry;
      write_reg(address, data, status, entry);
    endtask

    task read_reg(input logic [15:0] address, output request_entry entry, input int status = -2);
      logic [31:0] value;
      entry = make_request(OP_READ, {8'h00, address}, $sformatf("read %h", address));
      entry.expect_status = (status == -2) ? expected_status(address) : status;
      if (entry.expect_status == STATUS_OK) begin
        if (address[15:12] <= 7)
          entry.check_data = part_regs[address[14:12]].read(address[7:0], value);
        else
          entry.check_data = top_regs.read(address[7:0], value);
        entry.expect_data = value;
      end
      post(entry);
    endtask

    task wait_answer(input request_entry entry);
      wait (entry.answered);
    endtask

    task read_value(input logic [15:0] address, output logic [31:0] value, input int status = -2);
      request_entry entry;
      read_reg(address, entry, status);
      wait_answer(entry);
      value = entry.answer[1];
    endtask

    task sync_host();
      wait (finished == posted && !sender_busy);
    endtask

    // TIMESTAMP
    task read_timestamp(output longint value);
      request_entry low;
      request_entry high;
      longint e;
      longint below;
      longint above;
      read_reg(top_address(REG_TS_LO), low);
      read_reg(top_address(REG_TS_HI), high);
      wait_answer(high);
      value = {high.answer[1][7:0], low.answer[1]};
      e = epoch;
      below = value - low.answer_lclk;
      above = value - low.taken_lclk;
      // the count wraps at 2^40, so the offset is taken next to the bracket it already has
      if (offset_low[e] > -(64'sd1 <<< 59)) begin
        while (below < offset_low[e] - (64'sd1 <<< 39)) begin
          below += 64'sd1 <<< 40;
          above += 64'sd1 <<< 40;
        end
        while (below > offset_low[e] + (64'sd1 <<< 39)) begin
          below -= 64'sd1 <<< 40;
          above -= 64'sd1 <<< 40;
        end
      end
      if (below > offset_low[e])
        offset_low[e] = below;
      if (above < offset_high[e])
        offset_high[e] = above;
      checks++;
      if (offset_low[e] > offset_high[e])
        fail($sformatf("timestamp %0d does not count LCLK cycles: offset bracket %0d to %0d", value,
                       offset_low[e], offset_high[e]));
    endtask

    task calibrate(input int reads);
      longint value;
      repeat (reads) begin
        read_timestamp(value);
        wait_lclk($urandom_range(3, 11));
      end
    endtask

    // Stamp of a record against the count of its formed edge, within the specification's lag.
    task check_stamp(input error_record record, input longint stamp, input string what);
      longint low;
      longint high;
      longint tolerance;
      longint difference;
      if (record.lclk_formed < 0 || offset_low[record.epoch] < -(64'sd1 <<< 59)) begin
        fail($sformatf("%s: stamp cannot be judged", what));
        return;
      end
      tolerance = record.near_switch ? 3 : 0;
      low = record.lclk_formed + offset_low[record.epoch] - 7 - tolerance;
      high = record.lclk_formed + offset_high[record.epoch] - 4 + tolerance;
      difference = (stamp - low) & 64'h00FF_FFFF_FFFF;
      checks++;
      if (difference > high - low)
        fail($sformatf("%s: stamp %0d outside %0d to %0d", what, stamp, low & 64'h00FF_FFFF_FFFF,
                       high & 64'h00FF_FFFF_FFFF));
    endtask

    // SNAPSHOT
    // The snapshot comes from one receive edge between the request and the answer. The bench finds
    // that edge in the model's history, so bits, errors, flags and drops must all agree at one edge.

    task snapshot(input int n, input int lane, output snapshot_t result, input int status = STATUS_OK,
                            input int bits_tolerance = 0, input bit check_drops = 1);
      request_entry command;
      request_entry reads [5];
      longint       first_edge;
      longint       last_edge;
      bit           found;
      lane_counts_t counts;
      first_edge = receive[n].edge_count;
      write_reg(lane_address(n, REG_SNAPSHOT), lane, status, command);
      wait_answer(command);
      last_edge = receive[n].edge_count;
      for (int k = 0; k < 5; k++)
        read_reg(lane_address(n, REG_SNAP_BITS_LO + k), reads[k]);
      wait_answer(reads[4]);
      result.bits = {reads[1].answer[1][15:0], reads[0].answer[1]};
      result.errs = {reads[3].answer[1][15:0], reads[2].answer[1]};
      result.lane = reads[4].answer[1][3:0];
      result.locked = reads[4].answer[1][4];
      result.overflow = reads[4].answer[1][5];
      result.lock_lost = reads[4].answer[1][6];
      result.drops = reads[4].answer[1][31:16];
      if (command.answer[0][17:16] != STATUS_OK)
        return;
      expect_equal(result.lane, lane, $sformatf("module %0d snapshot lane", n));
      found = 0;
      for (longint e = first_edge - 16; e <= last_edge && !found; e++) begin
        if (e < 0 || receive[n].edge_count - e >= HISTORY)
          continue;
        counts = receive[n].counts_at(lane, e);
        if (result.errs == counts.errs && result.overflow == counts.overflow
            && result.lock_lost == counts.lock_lost && result.locked == counts.locked
            && (!check_drops || result.drops == counts.drops)
            && result.bits - counts.bits <= 16 * bits_tolerance
            && counts.bits - result.bits <= 16 * bits_tolerance)
          found = 1;
      end
      checks++;
      if (found)
        matched_bits = counts.bits;
      if (!found) begin
        counts = receive[n].counts_at(lane, last_edge);
        fail($sformatf("module %0d lane %0d snapshot bits %0d errs %0d locked %0d overflow %0d lost %0d drops %0d; model at the answer bits %0d errs %0d locked %0d overflow %0d lost %0d drops %0d",
                       n, lane, result.bits, result.errs, result.locked, result.overflow,
                       result.lock_lost, result.drops, counts.bits, counts.errs, counts.locked,
                       counts.overflow, counts.lock_lost, counts.drops));
      end
    endtask

    // A sweep holds the counters over an interval that the bench sees only roughly, so after one
    // the model's bit counts of the module are moved onto the DUT's, by one lane's snapshot.
    longint matched_bits;

    task rebase_bits(input int n, input int lane);
      snapshot_t result;
      longint    shift;
      snapshot(n, lane, result, STATUS_OK, 1 << 20);
      shift = result.bits - matched_bits;
      foreach (receive[n].lanes[i])
        if (receive[n].lanes[i].state == LOCKED)
          receive[n].lanes[i].bits += shift;
    endtask

    task check_lane(input int n, input int lane, input int bits_tolerance = 0);
      snapshot_t result;
      snapshot(n, lane, result, STATUS_OK, bits_tolerance);
    endtask

    // CONFIGURATION
    // The checkers take a new setting at an edge the bench cannot see, so the receive words are held
    // at 0 around it. No checker seeds from zeros, and the model then takes the setting at once.
    task quiet_begin(input int n);
      blank[n] = 1;
      wait_lclk(12);
    endtask

    task quiet_end(input int n);
      sync_host();
      wait_lclk(12);
      for (int lane = 0; lane < 16; lane++)
        receive[n].lanes[lane].apply(int'(applied_config[n][lane][2:0]), applied_config[n][lane][3],
                                     int'(applied_config[n][lane][7:4]),
                                     int'(applied_config[n][lane][10:8]), applied_user[n]);
      blank[n] = 0;
    endtask

    // The checkers copy the settings on an apply and when the receive side leaves reset.
    logic [10:0] applied_config [8][16];
    logic [15:0] applied_user [8];

    function void capture_config(input int n);
      for (int lane = 0; lane < 16; lane++)
        applied_config[n][lane] = part_regs[n].lane_config[lane];
      applied_user[n] = part_regs[n].user_word;
    endfunction

    function logic [31:0] lane_setting(input int pattern, input bit enable, input int slip,
                                                 input int deskew);
      return {21'h0, deskew[2:0], slip[3:0], enable, pattern[2:0]};
    endfunction

    task set_lane(input int n, input int lane, input int pattern, input bit enable = 1,
                            input int slip = 0, input int deskew = 0);
      write(lane_address(n, REG_LANE_CONFIG + lane), lane_setting(pattern, enable, slip, deskew));
    endtask

    task start_generators(input int n);
      tx_settle[n] = 0;
      for (int lane = 0; lane < 16; lane++)
        tx_start_pending[n][lane] = part_regs[n].lane_config[lane][2:0] != PAT_OFF;
      write(lane_address(n, REG_CONTROL), part_regs[n].control | 32'h1);
    endtask

    task apply(input int n);
      capture_config(n);
      write(lane_address(n, REG_COMMAND), 32'h1, STATUS_OK);
    endtask

    task clear_counts(input int n);
      write(lane_address(n, REG_COMMAND), 32'h2, STATUS_OK);
      foreach (receive[n].lanes[lane])
        receive[n].lanes[lane].clear_counts();
      receive[n].drops_exact = 1;
    endtask

    task clear_log(input logic [7:0] modules);
      write(top_address(REG_LOG_CLEAR), {24'h0, modules});
      for (int n = 0; n < 8; n++)
        if (modules[n])
          logs[n].clear(receive[n].logged.size());
    endtask

    // Remote loopback: the partner die loops the named modules once it sees the request packet.
    task remote_loopback(input logic [7:0] modules, input bit enable);
      request_entry entry;
      entry = make_request(OP_LOOPBACK, {15'h0, enable, modules}, "remote loopback");
      post(entry);
      wait_answer(entry);
      for (int n = 0; n < 8; n++)
        if (modules[n]) begin
          rx_queue[n].delete();
          link[n] = enable ? LINK_LOOPED : LINK_PARTNER;
        end
    endtask

    // Bring a module to a known state: loop it, set every lane, start the generators and apply,
    // with the receive words held at 0 meanwhile.
    task bring_up(input int n, input int pattern [16], input int deskew [16],
                            input logic [15:0] user = 16'h0);
      quiet_begin(n);
      if (user != 0)
        write(lane_address(n, REG_USER_WORD), {16'h0, user});
      for (int lane = 0; lane < 16; lane++)
        set_lane(n, lane, pattern[lane], 1, 0, deskew[lane]);
      start_generators(n);
      apply(n);
      clear_counts(n);
      quiet_end(n);
    endtask

    // RESET
    function void stop_generator_check();
      foreach (tx_settle[i])
        tx_settle[i] = 100000;
    endfunction

    task main_reset(input realtime length = 16.0);
      lrst_n = 0;
      #(length);
      lrst_n = 1;
    endtask

    task reset_models_main();
      foreach (part_regs[i])
        part_regs[i].reset();
      top_regs.reset();
      foreach (receive[i]) begin
        receive[i].reset_receive();
        foreach (receive[i].lanes[lane])
          receive[i].lanes[lane].apply(0, 0, 0, 0, 16'h0);
        receive[i].drops_exact = 1;
        logs[i].clear(receive[i].logged.size());
        tx_settle[i] = 80;
        for (int lane = 0; lane < 16; lane++)
          tx_start_pending[i][lane] = 0;
      end
      new_epoch();
    endtask

    // LCLK stops with lrst_n low, and a run of several tests powers on with the generators running.
    task power_on();
      stop_generator_check();
      lrst_n = 0;
      sbrst_n = 0;
      #40;
      reset_models_main();
      lrst_n = 1;
      sbrst_n = 1;
      wait_lclk(40);
    endtask

    // LOG CHECK
    // A log is read back whole and matched against the records formed since its clear. Without
    // drops it must hold them exactly in order; with drops each lane's records must keep their order,
    // and what is missing is returned per lane for the caller to hold against the drop counts.
    task read_log(input int n, input int first, input int count, output logic [63:0] entries [$]);
      request_entry entry;
      int left;
      int index;
      entries.delete();
      left = count;
      index = first;
      while (left > 0) begin
        int chunk;
        chunk = (left > 256) ? 256 : left;
        entry = make_request(OP_LOG, {5'h0, n[2:0], index[7:0], 8'(chunk - 1)}, $sformatf("log %0d", n));
        post(entry);
        wait_answer(entry);
        for (int k = 0; k < chunk; k++)
          entries.push_back({entry.answer[2 + 2 * k], entry.answer[1 + 2 * k]});
        left -= chunk;
        index = (index + chunk) % 256;
      end
    endtask

    task check_log(input int n, input bit stop_mode, input bit allow_drops, output int missing [16],
                   output int seen [16]);
      logic [31:0]  status;
      logic [31:0]  count;
      logic [31:0]  drops;
      logic [31:0]  wraps;
      int           expected_total;
      int           written;
      int           first_index;
      int           start;
      logic [63:0]  entries [$];
      int           cursor;
      int           last_matched [16];
      error_record  record;
      expected_total = receive[n].logged.size() - logs[n].first;
      read_value(top_address(REG_LOG_STATUS + n), status);
      read_value(top_address(REG_LOG_COUNT + n), count);
      read_value(top_address(REG_LOG_DROPS + n), drops);
      read_value(top_address(REG_LOG_WRAPS + n), wraps);
      expect_equal(wraps, logs[n].wraps, $sformatf("module %0d LOG_WRAPS", n));
      foreach (missing[i]) begin
        missing[i] = 0;
        seen[i] = 0;
      end
      if (!allow_drops) begin
        if (stop_mode) begin
          expect_equal(count, (expected_total > 256) ? 256 : expected_total, $sformatf("module %0d LOG_COUNT", n));
          expect_equal(drops, (expected_total > 256) ? expected_total - 256 : 0, $sformatf("module %0d LOG_DROPS", n));
          expect_equal(status[9], expected_total >= 256, $sformatf("module %0d LOG_STATUS.FULL", n));
          if (expected_total < 256)
            expect_equal(status[7:0], expected_total, $sformatf("module %0d LOG_STATUS index", n));
        end
        else begin
          expect_equal(count, expected_total, $sformatf("module %0d LOG_COUNT", n));
          expect_equal(drops, 0, $sformatf("module %0d LOG_DROPS", n));
          expect_equal(status[7:0], expected_total % 256, $sformatf("module %0d LOG_STATUS index", n));
          expect_equal(status[8], expected_total >= 256, $sformatf("module %0d LOG_STATUS.WRAPPED", n));
        end
      end
      written = (count > 256) ? 256 : int'(count);
      first_index = (!stop_mode && count > 256) ? int'(count % 256) : 0;
      start = logs[n].first + ((!stop_mode && count > 256) ? int'(count) - 256 : 0);
      if (written == 0)
        return;
      read_log(n, first_index, written, entries);
      foreach (last_matched[i])
        last_matched[i] = start - 1;
      cursor = start;
      foreach (entries[k]) begin
        int lane;
        int found;
        lane = int'(entries[k][23:20]);
        seen[lane]++;
        found = -1;
        if (!allow_drops) begin
          if (cursor < receive[n].logged.size())
            found = cursor;
        end
        else
          for (int j = last_matched[lane] + 1; j < receive[n].logged.size() && found < 0; j++)
            if (receive[n].logged[j].packed_without_stamp() == entries[k][23:0])
              found = j;
        checks++;
        if (found < 0) begin
          fail($sformatf("module %0d log entry %0d %h has no record in the model", n, k, entries[k]));
          continue;
        end
        record = receive[n].logged[found];
        if (entries[k][23:0] != record.packed_without_stamp()) begin
          fail($sformatf("module %0d log entry %0d %h, model has lane %0d map %h pattern %0d", n, k,
                         entries[k], record.lane, record.error_map, record.pattern));
          cursor++;
          continue;
        end
        record.stamp = entries[k][63:24];
        check_stamp(record, entries[k][63:24], $sformatf("module %0d log entry %0d", n, k));
        if (allow_drops) begin
          for (int j = last_matched[lane] + 1; j < found; j++)
            if (receive[n].logged[j].lane == lane)
              missing[lane]++;
          last_matched[lane] = found;
        end
        cursor = found + 1;
      end
      if (allow_drops)
        for (int j = start; j < receive[n].logged.size(); j++)
          if (j > last_matched[receive[n].logged[j].lane])
            missing[receive[n].logged[j].lane]++;
    endtask

    task check_log_exact(input int n, input bit stop_mode = 0);
      int missing [16];
      int seen [16];
      check_log(n, stop_mode, 0, missing, seen);
    endtask

    task check_generator_streams();
      for (int n = 0; n < 8; n++)
        for (int lane = 0; lane < 16; lane++) begin
          checks++;
          if (tx_deviations[n][lane] != 0)
            fail($sformatf("module %0d lane %0d: %0d transmit words off the rule", n, lane,
                           tx_deviations[n][lane]));
          if (inject_expected[n][lane])
            fail($sformatf("module %0d lane %0d: injected bit never seen", n, lane));
        end
    endtask

    // Errors on one lane every few words, rotating over lanes and bits, so that no slot is still full.
    task sprinkle(input int n, input int first, input int count, input int spacing,
                            input int lane_step = 5);
      for (int k = 0; k < count; k++) begin
        int lane;
        lane = (k * lane_step + n) % 16;
        if (dead_lanes[n][lane])
          continue;
        schedule_error(n, first + k * spacing, lane, 16'h1 << ((k * 3 + n) % 16));
      end
    endtask

    // TESTS
    `include "bench_tests.sv"

  endclass

  // WATCHDOG
  initial begin
    #60000;
    fail("watchdog: the run did not finish");
    $finish;
  end

  bench_runner runner;

  initial begin
    #1;
    $display("BENCH run %s, period %0.4f ns", test_name, period_ns);
    runner = new();
    runner.run_test();
    runner.check_generator_streams();
    $display("BENCH %0d checks, %0d failures", checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
