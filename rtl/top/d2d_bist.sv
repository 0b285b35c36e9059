// Top level of the die-to-die link BIST: eight lane partitions, their logs and margin maps, and the shared logic.
module d2d_bist (
  input  logic         tclk_hi,
  input  logic         tclk_lo,
  input  logic         rate_lo,
  input  logic         rclk0,
  input  logic         rclk1,
  input  logic         rclk2,
  input  logic         rclk3,
  input  logic         rclk4,
  input  logic         rclk5,
  input  logic         rclk6,
  input  logic         rclk7,
  input  logic         sbclk,
  input  logic         shclk,
  input  logic         lrst_n,
  input  logic         sbrst_n,
  output logic         phy_txclk_m0,
  output logic         phy_txclk_m1,
  output logic         phy_txclk_m2,
  output logic         phy_txclk_m3,
  output logic         phy_txclk_m4,
  output logic         phy_txclk_m5,
  output logic         phy_txclk_m6,
  output logic         phy_txclk_m7,
  output logic [255:0] phy_tx_m0,
  output logic [255:0] phy_tx_m1,
  output logic [255:0] phy_tx_m2,
  output logic [255:0] phy_tx_m3,
  output logic [255:0] phy_tx_m4,
  output logic [255:0] phy_tx_m5,
  output logic [255:0] phy_tx_m6,
  output logic [255:0] phy_tx_m7,
  input  logic [255:0] phy_rx_m0,
  input  logic [255:0] phy_rx_m1,
  input  logic [255:0] phy_rx_m2,
  input  logic [255:0] phy_rx_m3,
  input  logic [255:0] phy_rx_m4,
  input  logic [255:0] phy_rx_m5,
  input  logic [255:0] phy_rx_m6,
  input  logic [255:0] phy_rx_m7,
  output logic [4:0]   phy_ctl_m0_phase,
  output logic [4:0]   phy_ctl_m1_phase,
  output logic [4:0]   phy_ctl_m2_phase,
  output logic [4:0]   phy_ctl_m3_phase,
  output logic [4:0]   phy_ctl_m4_phase,
  output logic [4:0]   phy_ctl_m5_phase,
  output logic [4:0]   phy_ctl_m6_phase,
  output logic [4:0]   phy_ctl_m7_phase,
  output logic [3:0]   phy_ctl_m0_vref,
  output logic [3:0]   phy_ctl_m1_vref,
  output logic [3:0]   phy_ctl_m2_vref,
  output logic [3:0]   phy_ctl_m3_vref,
  output logic [3:0]   phy_ctl_m4_vref,
  output logic [3:0]   phy_ctl_m5_vref,
  output logic [3:0]   phy_ctl_m6_vref,
  output logic [3:0]   phy_ctl_m7_vref,
  input  logic [31:0]  sb_in_data,
  input  logic         sb_in_sop,
  input  logic         sb_in_valid,
  output logic         sb_in_ready,
  output logic [31:0]  sb_out_data,
  output logic         sb_out_sop,
  output logic         sb_out_valid,
  input  logic         sb_out_ready,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // The partitions are hardened at their default of 16 checkers and take no
  // override, so this must equal lane_partition's CHECKERS.
  localparam int CHECKERS = 16;

  // CLOCKS AND RESETS
  logic               lclk_switched;
  logic               lclk;                 // LCLK root
  logic               sbclk_root;
  logic               lclk_rst_sync_n;
  logic [8:0]         lclk_rst_n;           // one per module, then the shared logic
  logic               sbclk_arst_n;
  logic               sbclk_rst_sync_n;
  logic               sbclk_rst_n;
  logic               core_rst_n;

  // SIDEBAND
  logic               request_valid;
  logic [32:0]        request_data;
  logic               request_ready;
  logic               request_active;
  logic               response_valid;
  logic [32:0]        response_data;
  logic               response_ready;
  logic               response_active;

  // REGISTER BUS
  logic               bus_request_valid;
  logic               bus_request_write;
  logic [15:0]        bus_request_addr;
  logic [31:0]        bus_request_wdata;
  logic               bus_busy;
  logic               bus_response_valid;
  logic [31:0]        bus_response_rdata;
  logic [1:0]         bus_response_status;
  logic [7:0]         reg_valid;
  logic               reg_write;
  logic [7:0]         reg_addr;
  logic [31:0]        reg_wdata;
  logic [7:0]         reg_rvalid;
  logic [7:0][31:0]   reg_rdata;
  logic [7:0][1:0]    reg_status;
  logic [7:0]         rx_active;
  logic [7:0]         rx_idle;

  // TIMESTAMP
  logic               ts_load;
  logic [39:0]        ts_load_value;
  logic [39:0]        ts_count;
  logic [39:0]        ts_gray;
  logic [7:0][39:0]   module_ts_gray;
  logic [7:0]         module_reg_valid;
  logic [7:0]         module_reg_write;
  logic [7:0][7:0]    module_reg_addr;
  logic [7:0][31:0]   module_reg_wdata;
  logic               ts_wrap;

  // LOGS
  logic [7:0]         rec_valid;
  logic [7:0][63:0]   rec_data;
  logic [7:0]         rec_ready;
  logic               stop_when_full;
  logic [7:0]         log_clear;
  logic [7:0]         log_write_valid;
  logic [7:0][7:0]    log_write_addr;
  logic [7:0][63:0]   log_write_data;
  logic [7:0]         log_write_ready;
  logic [7:0][7:0]    log_index;
  logic [7:0]         log_wrapped;
  logic [7:0]         log_full;
  logic [7:0][31:0]   log_count;
  logic [7:0][31:0]   log_drops;
  logic [7:0][15:0]   log_wraps;

  // MARGIN SWEEP
  logic               sweep_start;
  logic [7:0]         sweep_modules;
  logic [17:0]        sweep_range;
  logic [31:0]        sweep_timing;
  logic [7:0][4:0]    operating_phase;
  logic [7:0][3:0]    operating_vref;
  logic [7:0][15:0]   pass_lanes;
  logic               sweep_busy;
  logic               sweep_done;
  logic [7:0]         sweep_skipped;
  logic [7:0][4:0]    ctl_phase;
  logic [7:0][3:0]    ctl_vref;
  logic               win_sweep;
  logic [7:0]         win_open;
  logic [7:0]         win_done;
  logic [7:0][127:0]  win_counts;
  logic [7:0]         map_request_valid;
  logic [7:0]         map_request_write;
  logic [7:0]         map_request_bank;
  logic [7:0][7:0]    map_request_addr;
  logic [7:0][127:0]  map_request_data;
  logic [7:0]         map_request_ready;

  // READ-BACK
  logic               readback_start;
  logic               readback_map;
  logic [2:0]         readback_module;
  logic [8:0]         readback_first;
  logic [8:0]         readback_last;
  logic               readback_abort;
  logic               readback_valid;
  logic [31:0]        readback_data;
  logic               readback_end;
  logic               readback_ready;

  // SRAM PORTS
  logic [7:0]         log_ce;
  logic [7:0]         log_we;
  logic [7:0][7:0]    log_addr;
  logic [7:0][63:0]   log_wdata;
  logic [7:0][63:0]   log_rdata;
  logic [15:0]        map_ce;
  logic [15:0]        map_we;
  logic [15:0][7:0]   map_addr;
  logic [15:0][127:0] map_wdata;
  logic [15:0][127:0] map_rdata;

  // CLOCK ROOTS
  lclk_switch u_lclk_switch (
    .tclk_hi (tclk_hi),
    .tclk_lo (tclk_lo),
    .rate_lo (rate_lo),
    .lrst_n  (lrst_n),
    .lclk    (lclk_switched)
  );

  test_clock_mux u_test_mux_lclk (
    .clk       (lclk_switched),
    .shclk     (shclk),
    .test_mode (test_mode),
    .clk_out   (lclk)
  );

  test_clock_mux u_test_mux_sbclk (
    .clk       (sbclk),
    .shclk     (shclk),
    .test_mode (test_mode),
    .clk_out   (sbclk_root)
  );

  // RESETS
  reset_sync u_reset_sync_lclk (
    .clk       (lclk),
    .arst_n    (lrst_n),
    .test_mode (test_mode),
    .rst_n     (lclk_rst_sync_n)
  );

  reset_fanout #(
    .COPIES (9)
  ) u_reset_fanout_lclk (
    .clk       (lclk),
    .rst_n     (lclk_rst_sync_n),
    .rst_n_out (lclk_rst_n)
  );

  // LCLK stops while lrst_n is low, so the LCLK sides of the sideband FIFOs take
  // their reset only after it ends. lrst_n also resets the SBCLK sides, to keep
  // sb_in_ready and sb_out_valid low over the whole pulse.
  assign sbclk_arst_n = sbrst_n & lrst_n;

  reset_sync u_reset_sync_sbclk (
    .clk       (sbclk_root),
    .arst_n    (sbclk_arst_n),
    .test_mode (test_mode),
    .rst_n     (sbclk_rst_sync_n)
  );

  // The SBCLK sides take the synchronizer's output directly, so that
  // sb_in_ready and sb_out_valid fall as soon as either reset does, from any
  // power-on state. Behind those two outputs each FIFO registers it once, so
  // that its enables change only at SBCLK edges.
  assign sbclk_rst_n = sbclk_rst_sync_n;

  assign core_rst_n = lclk_rst_n[8];

  // SIDEBAND FIFOS
  sideband_fifo u_sb_in_fifo (
    .wclk     (sbclk_root),
    .wrst_n   (sbclk_rst_n),
    .w_valid  (sb_in_valid),
    .w_data   ({sb_in_sop, sb_in_data}),
    .w_ready  (sb_in_ready),
    .w_active (),
    .rclk     (lclk),
    .rrst_n   (core_rst_n),
    .r_valid  (request_valid),
    .r_data   (request_data),
    .r_ready  (request_ready),
    .r_active (request_active)
  );

  logic out_word_sop;

  sideband_fifo #(
    .SBCLK_READ (1)
  ) u_sb_out_fifo (
    .wclk     (lclk),
    .wrst_n   (core_rst_n),
    .w_valid  (response_valid),
    .w_data   (response_data),
    .w_ready  (response_ready),
    .w_active (response_active),
    .rclk     (sbclk_root),
    .rrst_n   (sbclk_rst_n),
    .r_valid  (sb_out_valid),
    .r_data   ({out_word_sop, sb_out_data}),
    .r_ready  (sb_out_ready),
    .r_active ()
  );

  // the FIFO's memory has no reset, so sop is only defined with valid
  assign sb_out_sop = sb_out_valid & out_word_sop;

  // SHARED LOGIC
  packet_decoder u_packet_decoder (
    .clk             (lclk),
    .rst_n           (core_rst_n),
    .in_valid        (request_valid),
    .in_data         (request_data),
    .in_ready        (request_ready),
    .in_active       (request_active),
    .out_valid       (response_valid),
    .out_data        (response_data),
    .out_ready       (response_ready),
    .out_active      (response_active),
    .request_valid   (bus_request_valid),
    .request_write   (bus_request_write),
    .request_addr    (bus_request_addr),
    .request_wdata   (bus_request_wdata),
    .bus_busy        (bus_busy),
    .response_valid  (bus_response_valid),
    .response_rdata  (bus_response_rdata),
    .response_status (bus_response_status),
    .readback_start  (readback_start),
    .readback_map    (readback_map),
    .readback_module (readback_module),
    .readback_first  (readback_first),
    .readback_last   (readback_last),
    .readback_abort  (readback_abort),
    .readback_valid  (readback_valid),
    .readback_data   (readback_data),
    .readback_end    (readback_end),
    .readback_ready  (readback_ready)
  );

  register_bus #(
    .CHECKERS (CHECKERS)
  ) u_register_bus (
    .clk             (lclk),
    .rst_n           (core_rst_n),
    .request_valid   (bus_request_valid),
    .request_write   (bus_request_write),
    .request_addr    (bus_request_addr),
    .request_wdata   (bus_request_wdata),
    .busy            (bus_busy),
    .response_valid  (bus_response_valid),
    .response_rdata  (bus_response_rdata),
    .response_status (bus_response_status),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rvalid      (reg_rvalid),
    .reg_rdata       (reg_rdata),
    .reg_status      (reg_status),
    .rx_idle         (rx_idle),
    .rx_active       (rx_active),
    .ts_count        (ts_count),
    .ts_load         (ts_load),
    .ts_load_value   (ts_load_value),
    .stop_when_full  (stop_when_full),
    .log_clear       (log_clear),
    .log_index       (log_index),
    .log_wrapped     (log_wrapped),
    .log_full        (log_full),
    .log_count       (log_count),
    .log_drops       (log_drops),
    .log_wraps       (log_wraps),
    .sweep_start     (sweep_start),
    .sweep_modules   (sweep_modules),
    .sweep_range     (sweep_range),
    .sweep_timing    (sweep_timing),
    .operating_phase (operating_phase),
    .operating_vref  (operating_vref),
    .sweep_busy      (sweep_busy),
    .sweep_done      (sweep_done),
    .sweep_skipped   (sweep_skipped),
    .pass_lanes      (pass_lanes)
  );

  timestamp_counter #(
    .LEAD (1)
  ) u_timestamp_counter (
    .clk        (lclk),
    .rst_n      (core_rst_n),
    .load       (ts_load),
    .load_value (ts_load_value),
    .count      (ts_count),
    .ts_gray    (ts_gray),
    .wrap       (ts_wrap)
  );

  margin_sequencer #(
    .CHECKERS (CHECKERS)
  ) u_margin_sequencer (
    .clk               (lclk),
    .rst_n             (core_rst_n),
    .start             (sweep_start),
    .sweep_modules     (sweep_modules),
    .sweep_range       (sweep_range),
    .sweep_timing      (sweep_timing),
    .operating_phase   (operating_phase),
    .operating_vref    (operating_vref),
    .pass_lanes        (pass_lanes),
    .busy              (sweep_busy),
    .done              (sweep_done),
    .skipped           (sweep_skipped),
    .ctl_phase         (ctl_phase),
    .ctl_vref          (ctl_vref),
    .win_sweep         (win_sweep),
    .win_open          (win_open),
    .win_done          (win_done),
    .win_counts        (win_counts),
    .rx_idle           (rx_idle),
    .map_request_valid (map_request_valid),
    .map_request_write (map_request_write),
    .map_request_bank  (map_request_bank),
    .map_request_addr  (map_request_addr),
    .map_request_data  (map_request_data),
    .map_request_ready (map_request_ready),
    .map_rdata         (map_rdata)
  );

  readback u_readback (
    .clk               (lclk),
    .rst_n             (core_rst_n),
    .start             (readback_start),
    .start_map         (readback_map),
    .start_module      (readback_module),
    .start_first       (readback_first),
    .start_last        (readback_last),
    .abort             (readback_abort),
    .word_valid        (readback_valid),
    .word_data         (readback_data),
    .word_last         (readback_end),
    .word_ready        (readback_ready),
    .log_write_valid   (log_write_valid),
    .log_write_addr    (log_write_addr),
    .log_write_data    (log_write_data),
    .log_write_ready   (log_write_ready),
    .map_request_valid (map_request_valid),
    .map_request_write (map_request_write),
    .map_request_bank  (map_request_bank),
    .map_request_addr  (map_request_addr),
    .map_request_data  (map_request_data),
    .map_request_ready (map_request_ready),
    .log_ce            (log_ce),
    .log_we            (log_we),
    .log_addr          (log_addr),
    .log_wdata         (log_wdata),
    .log_rdata         (log_rdata),
    .map_ce            (map_ce),
    .map_we            (map_we),
    .map_addr          (map_addr),
    .map_wdata         (map_wdata),
    .map_rdata         (map_rdata)
  );

  // LOG WRITERS
  for (genvar n = 0; n < 8; n++) begin : g_log
    log_writer u_log_writer (
      .clk            (lclk),
      .rst_n          (lclk_rst_n[n]),
      .rec_valid      (rec_valid[n]),
      .rec_data       (rec_data[n]),
      .rec_ready      (rec_ready[n]),
      .stop_when_full (stop_when_full),
      .clear          (log_clear[n]),
      .ts_wrap        (ts_wrap),
      .write_valid    (log_write_valid[n]),
      .write_addr     (log_write_addr[n]),
      .write_data     (log_write_data[n]),
      .write_ready    (log_write_ready[n]),
      .index          (log_index[n]),
      .wrapped        (log_wrapped[n]),
      .full           (log_full[n]),
      .record_count   (log_count[n]),
      .drop_count     (log_drops[n]),
      .wrap_count     (log_wraps[n])
    );
  end

  // BROADCAST STAGES
  // The timestamp and the register requests take two cycles to cross the
  // row: each module gets a register stage of its own, the same for every
  // module, and the counter leads by that stage.
  for (genvar n = 0; n < 8; n++) begin : g_broadcast
    always_ff @(posedge lclk) begin
      if (!core_rst_n)
        module_reg_valid[n] <= 1'b0;
      else
        module_reg_valid[n] <= reg_valid[n];
    end

    always_ff @(posedge lclk) begin
      module_ts_gray[n] <= ts_gray;
      module_reg_write[n] <= reg_write;
      module_reg_addr[n] <= reg_addr;
      module_reg_wdata[n] <= reg_wdata;
    end
  end

  // LANE PARTITIONS
  lane_partition u_module0 (
    .lclk          (lclk),
    .rclk          (rclk0),
    .lrst_n        (lclk_rst_n[0]),
    .phy_txclk     (phy_txclk_m0),
    .phy_tx        (phy_tx_m0),
    .phy_rx        (phy_rx_m0),
    .ctl_phase     (ctl_phase[0]),
    .ctl_vref      (ctl_vref[0]),
    .phy_ctl_phase (phy_ctl_m0_phase),
    .phy_ctl_vref  (phy_ctl_m0_vref),
    .ts_gray       (module_ts_gray[0]),
    .reg_valid     (module_reg_valid[0]),
    .reg_write     (module_reg_write[0]),
    .reg_addr      (module_reg_addr[0]),
    .reg_wdata     (module_reg_wdata[0]),
    .reg_rvalid    (reg_rvalid[0]),
    .reg_rdata     (reg_rdata[0]),
    .reg_status    (reg_status[0]),
    .rec_valid     (rec_valid[0]),
    .rec_data      (rec_data[0]),
    .rec_ready     (rec_ready[0]),
    .win_sweep     (win_sweep),
    .win_open      (win_open[0]),
    .win_done      (win_done[0]),
    .win_counts    (win_counts[0]),
    .rx_active     (rx_active[0]),
    .rx_idle       (rx_idle[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  lane_partition u_module1 (
    .lclk          (lclk),
    .rclk          (rclk1),
    .lrst_n        (lclk_rst_n[1]),
    .phy_txclk     (phy_txclk_m1),
    .phy_tx        (phy_tx_m1),
    .phy_rx        (phy_rx_m1),
    .ctl_phase     (ctl_phase[1]),
    .ctl_vref      (ctl_vref[1]),
    .phy_ctl_phase (phy_ctl_m1_phase),
    .phy_ctl_vref  (phy_ctl_m1_vref),
    .ts_gray       (module_ts_gray[1]),
    .reg_valid     (module_reg_valid[1]),
    .reg_write     (module_reg_write[1]),
    .reg_addr      (module_reg_addr[1]),
    .reg_wdata     (module_reg_wdata[1]),
    .reg_rvalid    (reg_rvalid[1]),
    .reg_rdata     (reg_rdata[1]),
    .reg_status    (reg_status[1]),
    .rec_valid     (rec_valid[1]),
    .rec_data      (rec_data[1]),
    .rec_ready     (rec_ready[1]),
    .win_sweep     (win_sweep),
    .win_open      (win_open[1]),
    .win_done      (win_done[1]),
    .win_counts    (win_counts[1]),
    .rx_active     (rx_active[1]),
    .rx_idle       (rx_idle[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  lane_partition u_module2 (
    .lclk          (lclk),
    .rclk          (rclk2),
    .lrst_n        (lclk_rst_n[2]),
    .phy_txclk     (phy_txclk_m2),
    .phy_tx        (phy_tx_m2),
    .phy_rx        (phy_rx_m2),
    .ctl_phase     (ctl_phase[2]),
    .ctl_vref      (ctl_vref[2]),
    .phy_ctl_phase (phy_ctl_m2_phase),
    .phy_ctl_vref  (phy_ctl_m2_vref),
    .ts_gray       (module_ts_gray[2]),
    .reg_valid     (module_reg_valid[2]),
    .reg_write     (module_reg_write[2]),
    .reg_addr      (module_reg_addr[2]),
    .reg_wdata     (module_reg_wdata[2]),
    .reg_rvalid    (reg_rvalid[2]),
    .reg_rdata     (reg_rdata[2]),
    .reg_status    (reg_status[2]),
    .rec_valid     (rec_valid[2]),
    .rec_data      (rec_data[2]),
    .rec_ready     (rec_ready[2]),
    .win_sweep     (win_sweep),
    .win_open      (win_open[2]),
    .win_done      (win_done[2]),
    .win_counts    (win_counts[2]),
    .rx_active     (rx_active[2]),
    .rx_idle       (rx_idle[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  lane_partition u_module3 (
    .lclk          (lclk),
    .rclk          (rclk3),
    .lrst_n        (lclk_rst_n[3]),
    .phy_txclk     (phy_txclk_m3),
    .phy_tx        (phy_tx_m3),
    .phy_rx        (phy_rx_m3),
    .ctl_phase     (ctl_phase[3]),
    .ctl_vref      (ctl_vref[3]),
    .phy_ctl_phase (phy_ctl_m3_phase),
    .phy_ctl_vref  (phy_ctl_m3_vref),
    .ts_gray       (module_ts_gray[3]),
    .reg_valid     (module_reg_valid[3]),
    .reg_write     (module_reg_write[3]),
    .reg_addr      (module_reg_addr[3]),
    .reg_wdata     (module_reg_wdata[3]),
    .reg_rvalid    (reg_rvalid[3]),
    .reg_rdata     (reg_rdata[3]),
    .reg_status    (reg_status[3]),
    .rec_valid     (rec_valid[3]),
    .rec_data      (rec_data[3]),
    .rec_ready     (rec_ready[3]),
    .win_sweep     (win_sweep),
    .win_open      (win_open[3]),
    .win_done      (win_done[3]),
    .win_counts    (win_counts[3]),
    .rx_active     (rx_active[3]),
    .rx_idle       (rx_idle[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  lane_partition u_module4 (
    .lclk          (lclk),
    .rclk          (rclk4),
    .lrst_n        (lclk_rst_n[4]),
    .phy_txclk     (phy_txclk_m4),
    .phy_tx        (phy_tx_m4),
    .phy_rx        (phy_rx_m4),
    .ctl_phase     (ctl_phase[4]),
    .ctl_vref      (ctl_vref[4]),
    .phy_ctl_phase (phy_ctl_m4_phase),
    .phy_ctl_vref  (phy_ctl_m4_vref),
    .ts_gray       (module_ts_gray[4]),
    .reg_valid     (module_reg_valid[4]),
    .reg_write     (module_reg_write[4]),
    .reg_addr      (module_reg_addr[4]),
    .reg_wdata     (module_reg_wdata[4]),
    .reg_rvalid    (reg_rvalid[4]),
    .reg_rdata     (reg_rdata[4]),
    .reg_status    (reg_status[4]),
    .rec_valid     (rec_valid[4]),
    .rec_data      (rec_data[4]),
    .rec_ready     (rec_ready[4]),
    .win_sweep     (win_sweep),
    .win_open      (win_open[4]),
    .win_done      (win_done[4]),
    .win_counts    (win_counts[4]),
    .rx_active     (rx_active[4]),
    .rx_idle       (rx_idle[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  lane_partition u_module5 (
    .lclk          (lclk),
    .rclk          (rclk5),
    .lrst_n        (lclk_rst_n[5]),
    .phy_txclk     (phy_txclk_m5),
    .phy_tx        (phy_tx_m5),
    .phy_rx        (phy_rx_m5),
    .ctl_phase     (ctl_phase[5]),
    .ctl_vref      (ctl_vref[5]),
    .phy_ctl_phase (phy_ctl_m5_phase),
    .phy_ctl_vref  (phy_ctl_m5_vref),
    .ts_gray       (module_ts_gray[5]),
    .reg_valid     (module_reg_valid[5]),
    .reg_write     (module_reg_write[5]),
    .reg_addr      (module_reg_addr[5]),
    .reg_wdata     (module_reg_wdata[5]),
    .reg_rvalid    (reg_rvalid[5]),
    .reg_rdata     (reg_rdata[5]),
    .reg_status    (reg_status[5]),
    .rec_valid     (rec_valid[5]),
    .rec_data      (rec_data[5]),
    .rec_ready     (rec_ready[5]),
    .win_sweep     (win_sweep),
    .win_open      (win_open[5]),
    .win_done      (win_done[5]),
    .win_counts    (win_counts[5]),
    .rx_active     (rx_active[5]),
    .rx_idle       (rx_idle[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  lane_partition u_module6 (
    .lclk          (lclk),
    .rclk          (rclk6),
    .lrst_n        (lclk_rst_n[6]),
    .phy_txclk     (phy_txclk_m6),
    .phy_tx        (phy_tx_m6),
    .phy_rx        (phy_rx_m6),
    .ctl_phase     (ctl_phase[6]),
    .ctl_vref      (ctl_vref[6]),
    .phy_ctl_phase (phy_ctl_m6_phase),
    .phy_ctl_vref  (phy_ctl_m6_vref),
    .ts_gray       (module_ts_gray[6]),
    .reg_valid     (module_reg_valid[6]),
    .reg_write     (module_reg_write[6]),
    .reg_addr      (module_reg_addr[6]),
    .reg_wdata     (module_reg_wdata[6]),
    .reg_rvalid    (reg_rvalid[6]),
    .reg_rdata     (reg_rdata[6]),
    .reg_status    (reg_status[6]),
    .rec_valid     (rec_valid[6]),
    .rec_data      (rec_data[6]),
    .rec_ready     (rec_ready[6]),
    .win_sweep     (win_sweep),
    .win_open      (win_open[6]),
    .win_done      (win_done[6]),
    .win_counts    (win_counts[6]),
    .rx_active     (rx_active[6]),
    .rx_idle       (rx_idle[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  lane_partition u_module7 (
    .lclk          (lclk),
    .rclk          (rclk7),
    .lrst_n        (lclk_rst_n[7]),
    .phy_txclk     (phy_txclk_m7),
    .phy_tx        (phy_tx_m7),
    .phy_rx        (phy_rx_m7),
    .ctl_phase     (ctl_phase[7]),
    .ctl_vref      (ctl_vref[7]),
    .phy_ctl_phase (phy_ctl_m7_phase),
    .phy_ctl_vref  (phy_ctl_m7_vref),
    .ts_gray       (module_ts_gray[7]),
    .reg_valid     (module_reg_valid[7]),
    .reg_write     (module_reg_write[7]),
    .reg_addr      (module_reg_addr[7]),
    .reg_wdata     (module_reg_wdata[7]),
    .reg_rvalid    (reg_rvalid[7]),
    .reg_rdata     (reg_rdata[7]),
    .reg_status    (reg_status[7]),
    .rec_valid     (rec_valid[7]),
    .rec_data      (rec_data[7]),
    .rec_ready     (rec_ready[7]),
    .win_sweep     (win_sweep),
    .win_open      (win_open[7]),
    .win_done      (win_done[7]),
    .win_counts    (win_counts[7]),
    .rx_active     (rx_active[7]),
    .rx_idle       (rx_idle[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // Top chains are stitched in the flow.
  assign scan_out[39:32] = 8'd0;

  // ERROR LOG SRAMS
  sram_256x64 u_log_sram0 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[0]),
    .ce    (log_ce[0]),
    .we    (log_we[0]),
    .addr  (log_addr[0]),
    .wdata (log_wdata[0]),
    .rdata (log_rdata[0])
  );

  sram_256x64 u_log_sram1 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[1]),
    .ce    (log_ce[1]),
    .we    (log_we[1]),
    .addr  (log_addr[1]),
    .wdata (log_wdata[1]),
    .rdata (log_rdata[1])
  );

  sram_256x64 u_log_sram2 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[2]),
    .ce    (log_ce[2]),
    .we    (log_we[2]),
    .addr  (log_addr[2]),
    .wdata (log_wdata[2]),
    .rdata (log_rdata[2])
  );

  sram_256x64 u_log_sram3 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[3]),
    .ce    (log_ce[3]),
    .we    (log_we[3]),
    .addr  (log_addr[3]),
    .wdata (log_wdata[3]),
    .rdata (log_rdata[3])
  );

  sram_256x64 u_log_sram4 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[4]),
    .ce    (log_ce[4]),
    .we    (log_we[4]),
    .addr  (log_addr[4]),
    .wdata (log_wdata[4]),
    .rdata (log_rdata[4])
  );

  sram_256x64 u_log_sram5 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[5]),
    .ce    (log_ce[5]),
    .we    (log_we[5]),
    .addr  (log_addr[5]),
    .wdata (log_wdata[5]),
    .rdata (log_rdata[5])
  );

  sram_256x64 u_log_sram6 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[6]),
    .ce    (log_ce[6]),
    .we    (log_we[6]),
    .addr  (log_addr[6]),
    .wdata (log_wdata[6]),
    .rdata (log_rdata[6])
  );

  sram_256x64 u_log_sram7 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[7]),
    .ce    (log_ce[7]),
    .we    (log_we[7]),
    .addr  (log_addr[7]),
    .wdata (log_wdata[7]),
    .rdata (log_rdata[7])
  );

  // MARGIN MAP SRAMS
  // Map SRAM N_P holds the points of module N whose phase bit 4 is P.
  sram_256x128 u_map_sram0_0 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[0]),
    .ce    (map_ce[0]),
    .we    (map_we[0]),
    .addr  (map_addr[0]),
    .wdata (map_wdata[0]),
    .rdata (map_rdata[0])
  );

  sram_256x128 u_map_sram0_1 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[0]),
    .ce    (map_ce[1]),
    .we    (map_we[1]),
    .addr  (map_addr[1]),
    .wdata (map_wdata[1]),
    .rdata (map_rdata[1])
  );

  sram_256x128 u_map_sram1_0 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[1]),
    .ce    (map_ce[2]),
    .we    (map_we[2]),
    .addr  (map_addr[2]),
    .wdata (map_wdata[2]),
    .rdata (map_rdata[2])
  );

  sram_256x128 u_map_sram1_1 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[1]),
    .ce    (map_ce[3]),
    .we    (map_we[3]),
    .addr  (map_addr[3]),
    .wdata (map_wdata[3]),
    .rdata (map_rdata[3])
  );

  sram_256x128 u_map_sram2_0 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[2]),
    .ce    (map_ce[4]),
    .we    (map_we[4]),
    .addr  (map_addr[4]),
    .wdata (map_wdata[4]),
    .rdata (map_rdata[4])
  );

  sram_256x128 u_map_sram2_1 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[2]),
    .ce    (map_ce[5]),
    .we    (map_we[5]),
    .addr  (map_addr[5]),
    .wdata (map_wdata[5]),
    .rdata (map_rdata[5])
  );

  sram_256x128 u_map_sram3_0 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[3]),
    .ce    (map_ce[6]),
    .we    (map_we[6]),
    .addr  (map_addr[6]),
    .wdata (map_wdata[6]),
    .rdata (map_rdata[6])
  );

  sram_256x128 u_map_sram3_1 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[3]),
    .ce    (map_ce[7]),
    .we    (map_we[7]),
    .addr  (map_addr[7]),
    .wdata (map_wdata[7]),
    .rdata (map_rdata[7])
  );

  sram_256x128 u_map_sram4_0 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[4]),
    .ce    (map_ce[8]),
    .we    (map_we[8]),
    .addr  (map_addr[8]),
    .wdata (map_wdata[8]),
    .rdata (map_rdata[8])
  );

  sram_256x128 u_map_sram4_1 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[4]),
    .ce    (map_ce[9]),
    .we    (map_we[9]),
    .addr  (map_addr[9]),
    .wdata (map_wdata[9]),
    .rdata (map_rdata[9])
  );

  sram_256x128 u_map_sram5_0 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[5]),
    .ce    (map_ce[10]),
    .we    (map_we[10]),
    .addr  (map_addr[10]),
    .wdata (map_wdata[10]),
    .rdata (map_rdata[10])
  );

  sram_256x128 u_map_sram5_1 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[5]),
    .ce    (map_ce[11]),
    .we    (map_we[11]),
    .addr  (map_addr[11]),
    .wdata (map_wdata[11]),
    .rdata (map_rdata[11])
  );

  sram_256x128 u_map_sram6_0 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[6]),
    .ce    (map_ce[12]),
    .we    (map_we[12]),
    .addr  (map_addr[12]),
    .wdata (map_wdata[12]),
    .rdata (map_rdata[12])
  );

  sram_256x128 u_map_sram6_1 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[6]),
    .ce    (map_ce[13]),
    .we    (map_we[13]),
    .addr  (map_addr[13]),
    .wdata (map_wdata[13]),
    .rdata (map_rdata[13])
  );

  sram_256x128 u_map_sram7_0 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[7]),
    .ce    (map_ce[14]),
    .we    (map_we[14]),
    .addr  (map_addr[14]),
    .wdata (map_wdata[14]),
    .rdata (map_rdata[14])
  );

  sram_256x128 u_map_sram7_1 (
    .clk   (lclk),
    .rst_n (lclk_rst_n[7]),
    .ce    (map_ce[15]),
    .we    (map_we[15]),
    .addr  (map_addr[15]),
    .wdata (map_wdata[15]),
    .rdata (map_rdata[15])
  );

endmodule
