// Unit bench of lane_partition: lock, injected errors, records, stamps, counters, loopback, applies and resets.
`timescale 1ps/1ps
module lane_partition_tb #(
  parameter int CHECKERS = 16
);

  localparam int LCLK_PERIOD = 666;

  // With fewer checkers the bench runs pass 1, which checks lanes from CHECKERS up.
  localparam int PASS = CHECKERS == 16 ? 0 : 1;
  localparam logic [15:0] SERVED = 16'(((32'd1 << CHECKERS) - 1) << (PASS * CHECKERS));

  logic         lclk = 1'b0;
  logic         rclk = 1'b0;
  logic         lrst_n = 1'b0;
  logic         phy_txclk;
  logic [255:0] phy_tx;
  logic [255:0] phy_rx = '0;
  logic [4:0]   ctl_phase = '0;
  logic [3:0]   ctl_vref = '0;
  logic [4:0]   phy_ctl_phase;
  logic [3:0]   phy_ctl_vref;
  logic [39:0]  ts_gray = '0;
  logic         reg_valid = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_rvalid;
  logic [31:0]  reg_rdata;
  logic [1:0]   reg_status;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         rec_ready = 1'b1;
  logic         win_sweep = 1'b0;
  logic         win_open = 1'b0;
  logic         win_done;
  logic [127:0] win_counts;
  logic         rx_active;
  logic         rx_idle;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  lane_partition #(.CHECKERS(CHECKERS)) dut (.*);

  int errors;
  int rperiod;
  bit rstop;

  // CLOCKS
  always #(LCLK_PERIOD / 2) lclk = ~lclk;

  // The forwarded transmit clock follows LCLK edge for edge.
  always @(lclk) begin
    #1;
    if (phy_txclk !== lclk) begin
      $error("phy_txclk is %b while lclk is %b", phy_txclk, lclk);
      errors++;
    end
  end

  initial begin
    #($urandom_range(0, 600));
    forever begin
      #(rperiod / 2);
      if (!rstop)
        rclk = ~rclk;
    end
  end

  // TIMESTAMP COUNTER
  // As at the top, ts_gray is a Gray register loaded from the count register.
  logic [39:0] count = '0;

  always @(posedge lclk) begin
    count <= count + 40'd1;
    ts_gray <= count ^ (count >> 1);
  end

  // PHY: the receive lanes carry the transmit words a few cycles later,
  // taken on RCLK, which runs at the LCLK rate with its own phase. The bits
  // set in rx_flip are wrong in every word.
  logic [255:0] line [8];
  logic [255:0] rx_flip = '0;

  always @(posedge lclk) begin
    line[0] <= phy_tx;
    for (int i = 1; i < 8; i++)
      line[i] <= line[i - 1];
  end

  always @(posedge rclk) begin
    phy_rx <= line[3] ^ rx_flip;
  end

  // REGISTER ACCESS
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic [1:0] status);
    int cycles = 0;
    @(posedge lclk);
    reg_valid <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    @(posedge lclk);
    reg_valid <= 1'b0;
    while (!reg_rvalid) begin
      @(posedge lclk);
      cycles++;
      if (cycles > 300) begin
        errors++;
        $error("no response to %0h", addr);
        return;
      end
    end
    rdata = reg_rdata;
    status = reg_status;
  endtask

  task automatic write(logic [7:0] addr, logic [31:0] data, logic [1:0] expect_status = 2'd0);
    logic [31:0] rdata;
    logic [1:0]  status;
    access(1'b1, addr, data, rdata, status);
    if (status != expect_status) begin
      errors++;
      $error("write %0h: status %0d, expected %0d", addr, status, expect_status);
    end
  endtask

  task automatic read(logic [7:0] addr, output logic [31:0] rdata);
    logic [1:0] status;
    access(1'b0, addr, 32'd0, rdata, status);
  endtask

  task automatic snapshot(int lane, output logic [47:0] bits, output logic [47:0] errs, output logic [31:0] snap_status);
    logic [31:0] value;
    write(8'h07, lane);
    read(8'h08, value);
    bits[31:0] = value;
    read(8'h09, value);
    bits[47:32] = value[15:0];
    read(8'h0A, value);
    errs[31:0] = value;
    read(8'h0B, value);
    errs[47:32] = value[15:0];
    read(8'h0C, snap_status);
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // RECORDS AND STAMP LAG
  // The lag is T minus the stamp, T being the count at the last LCLK edge at
  // or before the edge that formed the record. The stamp is the timestamp
  // register as loaded at that edge, which the record's slot takes next.
  int          records;
  logic [63:0] last_record;
  int          lag_min = 1000;
  int          lag_max = -1000;

  for (genvar k = 0; k < CHECKERS; k++) begin : g_watch
    always @(posedge rclk) begin
      int lag;
      #1;
      if (dut.g_checker[k].u_checker.record_valid && !test_mode) begin
        lag = int'(count - dut.timestamp);
        if (lag < lag_min)
          lag_min = lag;
        if (lag > lag_max)
          lag_max = lag;
      end
    end
  end

  logic [15:0] record_lanes = '0;

  always @(posedge lclk) begin
    if (rec_valid && rec_ready) begin
      records++;
      last_record <= rec_data;
      record_lanes[rec_data[23:20]] = 1'b1;
    end
  end

  // RELOCK AFTER AN APPLY
  // While watched, a checker with deskew D on a clean PRBS lane must stay
  // UNLOCKED up to RCLK edge 5 + D after the edge that raised the apply and
  // seed at edge 6 + D: the D + 5 words checked from the apply are skipped.
  bit watch_relock = 1'b0;

  for (genvar k = 0; k < CHECKERS; k++) begin : g_relock
    int since = -1;

    always @(posedge rclk) begin
      int deskew;
      int state;
      #1;
      if (dut.rx_apply)
        since = 0;
      else if (since >= 0)
        since++;
      deskew = int'(dut.g_checker[k].u_checker.deskew);
      state = int'(dut.g_checker[k].u_checker.state);
      if (watch_relock && since >= 1 && since <= 5 + deskew && state != 0) begin
        errors++;
        $error("checker %0d with deskew %0d in state %0d at edge %0d after an apply", k, deskew, state, since);
      end
      if (watch_relock && since == 6 + deskew && state != 1) begin
        errors++;
        $error("checker %0d with deskew %0d in state %0d at edge %0d after an apply, not seeded", k, deskew,
               state, since);
      end
    end
  end

  // SEQUENCE
  logic [31:0] value;
  logic [47:0] bits;
  logic [47:0] errs;
  logic [31:0] snap_status;
  int          seed;
  int          injected_served;
  int          records_before;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    rperiod = LCLK_PERIOD;
    repeat (30) @(posedge lclk);
    lrst_n <= 1'b1;
    repeat (60) @(posedge lclk);
    check(rx_active, "receive side not active after reset");
    check(!rx_idle, "RCLK idle while it runs");
    check(!$isunknown({reg_rvalid, reg_status, reg_rdata, rec_valid, win_done, rx_active, rx_idle, phy_tx,
                       phy_ctl_phase, phy_ctl_vref, scan_out}), "an output is unknown after reset");

    // every lane on its own pattern, checked with no slip and no deskew
    for (int lane = 0; lane < 16; lane++)
      write(8'h10 + lane, 32'h8 | (lane % 4));
    write(8'h03, 32'h5A3C);
    write(8'h00, 32'h1 | PASS << 8);
    write(8'h01, 32'h1);
    repeat (40) @(posedge lclk);
    read(8'h02, value);
    snapshot(15, bits, errs, snap_status);
    check(snap_status[4], "lane 15 not locked");
    read(8'h02, value);
    check(value[31:16] == SERVED, $sformatf("locked lanes %h", value[31:16]));
    check(value[0] == 1'b1, "STATUS.RX_ACTIVE low");

    // clear, inject and count
    write(8'h01, 32'h2);
    for (int i = 0; i < 40; i++) begin
      write(8'h04, (($urandom_range(15)) << 16) | (1 << (i % 16)));
      injected_served += SERVED[i % 16];
      repeat ($urandom_range(0, 5)) @(posedge lclk);
    end
    repeat (40) @(posedge lclk);
    check(records == injected_served, $sformatf("%0d records for %0d errors injected on checked lanes", records, injected_served));
    snapshot(13, bits, errs, snap_status);
    check(errs == 48'd2, $sformatf("lane 13 error count %0d", errs));
    check(bits > 48'd1000 && bits[3:0] == 4'd0, $sformatf("lane 13 bit count %0d", bits));
    check(snap_status[3:0] == 4'd13 && snap_status[4], "lane 13 snapshot status");
    snapshot(PASS == 0 ? 0 : 2, bits, errs, snap_status);
    check(CHECKERS == 16 || bits == '0 && snap_status[4] == 1'b0, "a lane outside the pass has counts");

    // preset near saturation: the counts stop together and OVERFLOW is set
    write(8'h05, 32'hFFFF_FF00);
    write(8'h06, 32'hFFFF);
    write(8'h01, 32'h4);
    repeat (40) @(posedge lclk);
    snapshot(12, bits, errs, snap_status);
    check(snap_status[5], "OVERFLOW not set");
    check(bits == 48'hFFFF_FFFF_FFF0, $sformatf("saturated bit count %h", bits));
    write(8'h01, 32'h2);

    // bad address and a read of a write-only register
    write(8'h0D, 32'h0, 2'd1);
    read(8'h01, value);
    check(value == 0, "COMMAND reads back");

    // margin window: all lanes locked and clean
    @(posedge lclk);
    win_open <= 1'b1;
    wait (!win_done);
    repeat (50) @(posedge lclk);
    win_open <= 1'b0;
    wait (win_done);
    @(posedge lclk);
    for (int lane = 0; lane < 16; lane++)
      check(win_counts[8 * lane +: 8] == (SERVED[lane] ? 8'd0 : 8'hFF), $sformatf("margin counts %h", win_counts));

    // receive reset into near-end loopback, then back
    write(8'h00, 32'h7 | PASS << 8);
    write(8'h00, 32'h5 | PASS << 8);
    repeat (60) @(posedge lclk);
    read(8'h02, value);
    check(value[2], "LOOPBACK_ON low");
    check(value[31:16] == SERVED, $sformatf("locked lanes in loopback %h", value[31:16]));
    write(8'h04, 32'h0003_0100);
    repeat (30) @(posedge lclk);
    check(last_record[23:20] == 4'd8 && last_record[19:4] == 16'h0008, $sformatf("loopback record %h", last_record));

    // slip and deskew: the lane is read one bit late, with words deskewed
    write(8'h00, 32'h3 | PASS << 8);
    write(8'h00, 32'h1 | PASS << 8);
    repeat (60) @(posedge lclk);
    write(8'h10 + 9, 32'h0000_0318);
    write(8'h01, 32'h1);
    repeat (60) @(posedge lclk);
    snapshot(9, bits, errs, snap_status);
    check(snap_status[4], "lane 9 not locked with slip 1 and deskew 3");

    // PASS changes on clean PRBS15 lanes with deskew 1 to 7: no word from
    // before an apply is counted or seeds a checker
    for (int lane = 0; lane < 16; lane++)
      write(8'h10 + lane, 32'h9 | (1 + lane % 7) << 8);
    write(8'h01, 32'h1);
    repeat (40) @(posedge lclk);
    write(8'h01, 32'h2);
    records_before = records;
    watch_relock = 1'b1;
    for (int round = 0; round < 4; round++) begin
      write(8'h00, 32'h1 | (round % 2 == 0 ? 1 - PASS : PASS) << 8);
      write(8'h01, 32'h1);
      repeat (40) @(posedge lclk);
      write(8'h07, 32'h0);
      read(8'h02, value);
      check(value[31:16] == (CHECKERS == 16 || round % 2 == 1 ? SERVED : ~SERVED),
            $sformatf("locked lanes %h after a PASS change", value[31:16]));
    end
    watch_relock = 1'b0;
    check(records == records_before, $sformatf("%0d records after PASS changes on clean lanes", records - records_before));
    for (int lane = PASS * CHECKERS; lane < PASS * CHECKERS + CHECKERS; lane += 3) begin
      snapshot(lane, bits, errs, snap_status);
      check(errs == 0 && snap_status[6:4] == 3'b001,
            $sformatf("lane %0d errors %0d status %h after PASS changes", lane, errs, snap_status));
    end

    // a record formed as PASS changes carries the lane its word was checked on
    write(8'h10 + 12, 32'h9);
    write(8'h01, 32'h1);
    repeat (40) @(posedge lclk);
    rx_flip[16 * 12 + 2] = 1'b1;
    repeat (20) @(posedge lclk);
    record_lanes = '0;
    write(8'h00, 32'h1 | (1 - PASS) << 8);
    write(8'h01, 32'h1);
    repeat (40) @(posedge lclk);
    rx_flip = '0;
    check(record_lanes == 16'h1000, $sformatf("records of lanes %h as PASS changed", record_lanes));
    write(8'h00, 32'h1 | PASS << 8);
    write(8'h01, 32'h1);
    repeat (40) @(posedge lclk);

    // RCLK stops: idle, and a snapshot is refused at once
    rstop = 1'b1;
    repeat (60) @(posedge lclk);
    check(rx_idle, "RX_IDLE low with RCLK stopped");
    write(8'h07, 32'h1, 2'd2);
    rstop = 1'b0;
    repeat (60) @(posedge lclk);

    $display("records %0d, stamp lag T-%0d to T-%0d", records, lag_max, lag_min);
    check(lag_min >= 4 && lag_max <= 7, "stamp lag outside T-7 to T-4");
    if (errors == 0)
      $display("PASS");
    else
      $error("FAIL with %0d errors", errors);
    $finish;
  end

endmodule
