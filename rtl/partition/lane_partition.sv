// Lane partition: generators and checkers of one 16-lane module, with its registers and record FIFO.
module lane_partition #(
  parameter int CHECKERS = 16
) (
  input  logic          lclk,
  input  logic          rclk,
  input  logic          lrst_n,
  output logic          phy_txclk,
  output logic [255:0]  phy_tx,
  input  logic [255:0]  phy_rx,
  input  logic [4:0]    ctl_phase,
  input  logic [3:0]    ctl_vref,
  output logic [4:0]    phy_ctl_phase,
  output logic [3:0]    phy_ctl_vref,
  input  logic [39:0]   ts_gray,
  input  logic          reg_valid,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_rvalid,
  output logic [31:0]   reg_rdata,
  output logic [1:0]    reg_status,
  output logic          rec_valid,
  output logic [63:0]   rec_data,
  input  logic          rec_ready,
  input  logic          win_sweep,
  input  logic          win_open,
  output logic          win_done,
  output logic [127:0]  win_counts,
  output logic          rx_active,
  output logic          rx_idle,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  // Chains are stitched in the layout flow, so scan ports only exist here.
  assign scan_out = '0;

  // LCLK RESET FAN-OUT
  logic       lrst_retimed;
  logic [3:0] lrst_tree;                  // registers, generators 0-7 and 8-15, window and activity

  always_ff @(posedge lclk) begin
    lrst_retimed <= lrst_n;
    lrst_tree <= {4{lrst_retimed}};
  end

  // RECEIVE CLOCK ROOT
  logic rx_clk;
  logic rx_reset;
  logic loopback;
  logic loopback_on;

  rx_clock_select u_rx_clock_select (
    .lclk        (lclk),
    .lrst_n      (lrst_tree[0]),
    .rclk        (rclk),
    .test_mode   (test_mode),
    .loopback    (loopback),
    .rx_reset    (rx_reset),
    .loopback_on (loopback_on),
    .rx_clk      (rx_clk)
  );

  // RECEIVE RESET
  // The request is a register, so the synchronizer's asynchronous input never glitches.
  logic       rx_arst_n_q;
  logic       rx_rst_sync;
  logic [3:0] rx_rst_tree;                // checkers 0-7 and 8-15, arbiter and FIFO, registers and window
  logic       rx_line_rst_n;              // lrst_n alone, for the activity toggle

  always_ff @(posedge lclk) begin
    rx_arst_n_q <= lrst_n & ~rx_reset;
  end

  // ROOT SELECT IN RESET
  // The constraints disable the gating checks on the receive root mux, as
  // its select may only move while the receive side is held in reset. The
  // check starts a cycle after the select itself was first reset, since the
  // flops run from their power-up values until then.
  logic       loopback_on_last;
  logic [1:0] select_reset_seen = 2'b00;

  always_ff @(posedge lclk) begin
    loopback_on_last <= loopback_on;
    select_reset_seen <= {select_reset_seen[0], select_reset_seen[0] | !lrst_tree[0]};
  end

  property select_in_reset;
    @(posedge lclk) disable iff (!select_reset_seen[1] || test_mode)
      loopback_on != loopback_on_last |-> !rx_rst_sync;
  endproperty
  assert property (select_in_reset);

  reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .arst_n    (rx_arst_n_q),
    .test_mode (test_mode),
    .rst_n     (rx_rst_sync)
  );

  always_ff @(posedge rx_clk) begin
    rx_rst_tree <= {4{rx_rst_sync}};
  end

  reset_sync u_rx_line_reset_sync (
    .clk       (rx_clk),
    .arst_n    (lrst_retimed),
    .test_mode (test_mode),
    .rst_n     (rx_line_rst_n)
  );

  // REGISTERS
  logic        gen_enable;
  logic [2:0]  lane_pattern [16];
  logic [15:0] user_word;
  logic        inject;
  logic [15:0] inject_lanes;
  logic [3:0]  inject_bit;
  logic [47:0] preset_value;
  logic [10:0] rx_lane_config [16];
  logic [15:0] rx_user_word;
  logic [3:0]  rx_pass;
  logic        rx_loopback;
  logic        rx_apply;
  logic        rx_clear;
  logic        rx_preset;
  logic [47:0] bit_count [CHECKERS];
  logic [47:0] error_count [CHECKERS];
  logic        overflow [CHECKERS];
  logic        lock_lost [CHECKERS];
  logic        locked [CHECKERS];
  logic [15:0] drop_count [CHECKERS];
  logic [3:0]  checker_lane [CHECKERS];

  partition_regs #(.CHECKERS(CHECKERS)) u_regs (
    .lclk           (lclk),
    .lrst_n         (lrst_tree[0]),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rvalid     (reg_rvalid),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status),
    .rx_active      (rx_active),
    .rx_idle        (rx_idle),
    .loopback_on    (loopback_on),
    .gen_enable     (gen_enable),
    .rx_reset       (rx_reset),
    .loopback       (loopback),
    .lane_pattern   (lane_pattern),
    .user_word      (user_word),
    .inject         (inject),
    .inject_lanes   (inject_lanes),
    .inject_bit     (inject_bit),
    .preset_value   (preset_value),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_tree[3]),
    .rx_lane_config (rx_lane_config),
    .rx_user_word   (rx_user_word),
    .rx_pass        (rx_pass),
    .rx_loopback    (rx_loopback),
    .rx_apply       (rx_apply),
    .rx_clear       (rx_clear),
    .rx_preset      (rx_preset),
    .bit_count      (bit_count),
    .error_count    (error_count),
    .overflow       (overflow),
    .lock_lost      (lock_lost),
    .locked         (locked),
    .drop_count     (drop_count),
    .checker_lane   (checker_lane)
  );

  // RECEIVE DELAY
  // Each phy_rx word is captured on the RCLK edge after the one that
  // launched it at the PHY, so every bit passes delay cells that follow the
  // receive registers' RCLK insertion across corners.
  logic [255:0] rx_delayed;

  for (genvar rx_bit = 0; rx_bit < 256; rx_bit++) begin : g_rx_delay
    delay_line #(.STAGES(13)) u_delay (
      .data_in  (phy_rx[rx_bit]),
      .data_out (rx_delayed[rx_bit])
    );
  end

  // FORWARDED TRANSMIT CLOCK
  // The flow hangs this buffer on the LCLK tree beside the transmit
  // registers, so that the PHY captures phy_tx on the forwarded edge.
  clock_buffer u_txclk_buffer (
    .clk_in  (lclk),
    .clk_out (phy_txclk)
  );

  // PHY CONTROL
  always_ff @(posedge lclk) begin
    phy_ctl_phase <= ctl_phase;
    phy_ctl_vref <= ctl_vref;
  end

  // GENERATORS
  for (genvar lane = 0; lane < 16; lane++) begin : g_generator
    lane_generator #(.LANE(lane)) u_generator (
      .clk        (lclk),
      .rst_n      (lrst_tree[1 + lane / 8]),
      .enable     (gen_enable),
      .pattern    (lane_pattern[lane]),
      .user_word  (user_word),
      .inject     (inject & inject_lanes[lane]),
      .inject_bit (inject_bit),
      .tx_word    (phy_tx[16 * lane +: 16])
    );
  end

  // SWEEP HOLD
  logic sweep_lclk;
  logic sweep_rx;

  always_ff @(posedge lclk) begin
    sweep_lclk <= win_sweep;
  end

  sync_2ff u_sync_sweep (
    .clk (rx_clk),
    .d   (sweep_lclk),
    .q   (sweep_rx)
  );

  // CHECKERS
  logic [15:0] checker_word [CHECKERS];
  logic [10:0] checker_config [CHECKERS];
  logic        compared_locked [CHECKERS];
  logic [4:0]  error_weight [CHECKERS];
  logic        record_valid [CHECKERS];
  logic [15:0] record_map [CHECKERS];
  logic [2:0]  record_pattern [CHECKERS];

  checker_select #(.CHECKERS(CHECKERS)) u_checker_select (
    .clk            (rx_clk),
    .rx_lanes       (rx_delayed),
    .tx_lanes       (phy_tx),
    .loopback       (rx_loopback),
    .pass           (rx_pass),
    .lane_config    (rx_lane_config),
    .checker_word   (checker_word),
    .checker_config (checker_config),
    .checker_lane   (checker_lane)
  );

  // APPLY SETTLING
  // Bit D + 3 is set once a checker with deskew D compares a word whose bits,
  // and those of the word before it, were all taken after the last apply.
  logic [10:0] apply_age;

  always_ff @(posedge rx_clk) begin
    apply_age <= rx_apply ? '0 : {apply_age[9:0], 1'b1};
  end

  for (genvar k = 0; k < CHECKERS; k++) begin : g_checker
    lane_checker u_checker (
      .clk             (rx_clk),
      .rst_n           (rx_rst_tree[k < CHECKERS / 2 ? 0 : 1]),
      .rx_word         (checker_word[k]),
      .enable          (checker_config[k][3]),
      .pattern         (checker_config[k][2:0]),
      .slip            (checker_config[k][7:4]),
      .deskew          (checker_config[k][10:8]),
      .user_word       (rx_user_word),
      .apply           (rx_apply),
      .settled         (apply_age[10:3]),
      .clear           (rx_clear),
      .preset          (rx_preset),
      .preset_value    (preset_value),
      .hold            (sweep_rx),
      .bit_count       (bit_count[k]),
      .error_count     (error_count[k]),
      .overflow        (overflow[k]),
      .lock_lost       (lock_lost[k]),
      .locked          (locked[k]),
      .compared_locked (compared_locked[k]),
      .error_weight    (error_weight[k]),
      .record_valid    (record_valid[k]),
      .record_map      (record_map[k]),
      .record_pattern  (record_pattern[k])
    );
  end

  // TIMESTAMP
  logic [39:0] timestamp;

  timestamp_sync u_timestamp_sync (
    .lclk      (lclk),
    .rx_clk    (rx_clk),
    .ts_gray   (ts_gray),
    .ts_binary (timestamp)
  );

  // RECORDS
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_ready;

  record_arbiter #(.CHECKERS(CHECKERS)) u_record_arbiter (
    .clk            (rx_clk),
    .rst_n          (rx_rst_tree[2]),
    .clear          (rx_clear || rx_preset),
    .timestamp      (timestamp),
    .record_valid   (record_valid),
    .record_map     (record_map),
    .record_pattern (record_pattern),
    .record_lane    (checker_lane),
    .drop_count     (drop_count),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_ready     (fifo_ready)
  );

  // The read side takes lrst_n at the pin, at the same edges as the top's log
  // writer. Behind the tree it would still offer a record formed while LCLK was
  // stopped for two cycles after the log writer had left reset.
  record_fifo u_record_fifo (
    .rx_clk    (rx_clk),
    .rx_rst_n  (rx_rst_tree[2]),
    .w_valid   (fifo_valid),
    .w_data    (fifo_data),
    .w_ready   (fifo_ready),
    .lclk      (lclk),
    .lrst_n    (lrst_n),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_ready (rec_ready),
    .rx_active (rx_active)
  );

  // MARGIN WINDOW
  margin_window #(.CHECKERS(CHECKERS)) u_margin_window (
    .lclk            (lclk),
    .lrst_n          (lrst_tree[3]),
    .win_open        (win_open),
    .win_done        (win_done),
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_tree[3]),
    .compared_locked (compared_locked),
    .error_weight    (error_weight),
    .checker_lane    (checker_lane),
    .win_counts      (win_counts)
  );

  // ACTIVITY
  rx_activity_monitor u_rx_activity_monitor (
    .rx_clk   (rx_clk),
    .rx_rst_n (rx_line_rst_n),
    .lclk     (lclk),
    .lrst_n   (lrst_tree[3]),
    .rx_idle  (rx_idle)
  );

endmodule
