`timescale 1ps/1ps

module xcheck_tb;

  // CLOCKS
  logic       tclk_hi = 0;
  logic       tclk_lo = 0;
  logic       sbclk = 0;
  logic       shclk = 0;
  logic [7:0] rclk = 0;

  always #333 tclk_hi = ~tclk_hi;
  always #500 tclk_lo = ~tclk_lo;
  always #625 sbclk = ~sbclk;

  // Each forwarded receive clock runs at the HI rate with a phase of its own.
  for (genvar module_index = 0; module_index < 8; module_index++) begin : g_rclk
    initial begin
      #(41 * module_index + 7);
      forever #333 rclk[module_index] = ~rclk[module_index];
    end
  end

  // DESIGN
  logic         lrst_n = 0;
  logic         sbrst_n = 0;
  logic [255:0] phy_tx [8];
  logic [4:0]   phy_phase [8];
  logic [3:0]   phy_vref [8];
  logic         sb_in_ready;
  logic [31:0]  sb_out_data;
  logic         sb_out_sop;
  logic         sb_out_valid;
  logic [39:0]  scan_out;

  d2d_bist dut (
    .tclk_hi          (tclk_hi),
    .tclk_lo          (tclk_lo),
    .rate_lo          (1'b0),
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
    .lrst_n           (lrst_n),
    .sbrst_n          (sbrst_n),
    .phy_tx_m0        (phy_tx[0]),
    .phy_tx_m1        (phy_tx[1]),
    .phy_tx_m2        (phy_tx[2]),
    .phy_tx_m3        (phy_tx[3]),
    .phy_tx_m4        (phy_tx[4]),
    .phy_tx_m5        (phy_tx[5]),
    .phy_tx_m6        (phy_tx[6]),
    .phy_tx_m7        (phy_tx[7]),
    .phy_rx_m0        ('0),
    .phy_rx_m1        ('0),
    .phy_rx_m2        ('0),
    .phy_rx_m3        ('0),
    .phy_rx_m4        ('0),
    .phy_rx_m5        ('0),
    .phy_rx_m6        ('0),
    .phy_rx_m7        ('0),
    .phy_ctl_m0_phase (phy_phase[0]),
    .phy_ctl_m1_phase (phy_phase[1]),
    .phy_ctl_m2_phase (phy_phase[2]),
    .phy_ctl_m3_phase (phy_phase[3]),
    .phy_ctl_m4_phase (phy_phase[4]),
    .phy_ctl_m5_phase (phy_phase[5]),
    .phy_ctl_m6_phase (phy_phase[6]),
    .phy_ctl_m7_phase (phy_phase[7]),
    .phy_ctl_m0_vref  (phy_vref[0]),
    .phy_ctl_m1_vref  (phy_vref[1]),
    .phy_ctl_m2_vref  (phy_vref[2]),
    .phy_ctl_m3_vref  (phy_vref[3]),
    .phy_ctl_m4_vref  (phy_vref[4]),
    .phy_ctl_m5_vref  (phy_vref[5]),
    .phy_ctl_m6_vref  (phy_vref[6]),
    .phy_ctl_m7_vref  (phy_vref[7]),
    .sb_in_data       ('0),
    .sb_in_sop        (1'b0),
    .sb_in_valid      (1'b0),
    .sb_in_ready      (sb_in_ready),
    .sb_out_data      (sb_out_data),
    .sb_out_sop       (sb_out_sop),
    .sb_out_valid     (sb_out_valid),
    .sb_out_ready     (1'b1),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // SAMPLES
  // Unknown samples of each output group, counted at every edge of the
  // three clocks once the resets have settled.
  localparam int GROUPS = 5;
  string group_name [GROUPS] = '{"sb_in_ready", "sb_out_valid", "sb_out_sop", "phy_ctl", "phy_tx"};
  int    unknown [GROUPS] = '{default: 0};
  string first_seen [GROUPS];
  int    samples = 0;
  logic  sampling = 0;

  task automatic note(int group, string where);
    if (unknown[group] == 0)
      first_seen[group] = $sformatf("%s at %0t ps", where, $time);
    unknown[group]++;
  endtask

  always @(tclk_hi or tclk_lo or sbclk) begin
    if (sampling) begin
      samples++;
      if ($isunknown(sb_in_ready))
        note(0, "sb_in_ready");
      if ($isunknown(sb_out_valid))
        note(1, "sb_out_valid");
      if ($isunknown(sb_out_sop))
        note(2, "sb_out_sop");
      for (int module_index = 0; module_index < 8; module_index++) begin
        if ($isunknown(phy_phase[module_index]) || $isunknown(phy_vref[module_index]))
          note(3, $sformatf("phy_ctl_m%0d", module_index));
        if ($isunknown(phy_tx[module_index]))
          note(4, $sformatf("phy_tx_m%0d", module_index));
      end
    end
  end

  // RESET SEQUENCE
  // Both resets are held for 40 ns, beyond their minimum lengths of 16 and
  // 20 ns, and the outputs are watched for 400 ns after 300 ns of settling.
  // The generators are off after reset, so phy_tx must be known as well.
  initial begin
    int failed;
    #40000;
    lrst_n = 1;
    sbrst_n = 1;
    #300000;
    sampling = 1;
    #400000;
    sampling = 0;

    failed = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (unknown[group] == 0) begin
        $display("PASS d2d_bist.xcheck.%s  known in all %0d samples", group_name[group], samples);
      end else begin
        failed++;
        $display("FAIL d2d_bist.xcheck.%s  unknown in %0d of %0d samples, first %s", group_name[group],
                 unknown[group], samples, first_seen[group]);
      end
    end
    if (failed == 0) begin
      $display("xcheck check of d2d_bist: every item passed");
    end else begin
      $display("xcheck check of d2d_bist: %0d items failed", failed);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
