  // WORKLOAD
  // All 128 lanes run looped at HI. Throughput is read from the bit counters over the timestamp:
  // two passes of snapshots start on the same phase of every clock, so each lane's two snapshots
  // lie exactly as far apart as the two timestamp reads.
  localparam realtime ALIGN_NS = 1665.0;

  task automatic align_clocks();
    realtime now;
    now = $realtime;
    #(ALIGN_NS - (now - ALIGN_NS * $floor(now / ALIGN_NS)));
  endtask

  task automatic bits_pass(output longint bits [8][16], output longint stamp);
    request_entry command [8][16];
    request_entry low [8][16];
    request_entry high [8][16];
    request_entry ts_low;
    request_entry ts_high;
    read_reg(top_address(REG_TS_LO), ts_low);
    read_reg(top_address(REG_TS_HI), ts_high);
    for (int lane = 0; lane < 16; lane++)
      for (int n = 0; n < 8; n++) begin
        write_reg(lane_address(n, REG_SNAPSHOT), lane, STATUS_OK, command[n][lane]);
        read_reg(lane_address(n, REG_SNAP_BITS_LO), low[n][lane]);
        read_reg(lane_address(n, REG_SNAP_BITS_HI), high[n][lane]);
      end
    sync_host();
    stamp = {ts_high.answer[1][7:0], ts_low.answer[1]};
    for (int n = 0; n < 8; n++)
      for (int lane = 0; lane < 16; lane++)
        bits[n][lane] = {high[n][lane].answer[1][15:0], low[n][lane].answer[1]};
  endtask

  task automatic test_workload();
    longint bits_a [8][16];
    longint bits_b [8][16];
    longint stamp_a;
    longint stamp_b;
    longint edges_a;
    longint edges_b;
    longint total;
    longint elapsed;
    longint words;
    longint start_cycle;
    power_on();
    calibrate(3);
    remote_loopback(8'hFF, 1);
    for (int n = 0; n < 8; n++)
      bring_up(n, (n < 4) ? prbs31_all : mixed, no_deskew);
    clear_log(8'hFF);
    wait_lclk(40);
    start_cycle = lclk_edges;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    for (int n = 0; n < 8; n++)
      sprinkle(n, 20, 60, 83);
    align_clocks();
    edges_a = lclk_edges;
    generated_words = 0;
    count_generated = 1;
    bits_pass(bits_a, stamp_a);
    #(ALIGN_NS * 2.0 - ($realtime - ALIGN_NS * $floor($realtime / ALIGN_NS)));
    count_generated = 0;
    words = generated_words;
    edges_b = lclk_edges;
    bits_pass(bits_b, stamp_b);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    elapsed = stamp_b - stamp_a;
    total = 0;
    for (int n = 0; n < 8; n++)
      for (int lane = 0; lane < 16; lane++)
        total += bits_b[n][lane] - bits_a[n][lane];
    expect_equal(elapsed, edges_b - edges_a, "timestamp cycles between the passes");
    $display("FIGURE generated_bits_per_cycle %0d", (16 * words + elapsed / 2) / elapsed);
    $display("FIGURE compared_bits_per_cycle %0d", (total + elapsed / 2) / elapsed);
    expect_equal(total, 2048 * elapsed, "bits compared between the passes");
    wait_lclk(60);
    for (int n = 0; n < 8; n++) begin
      check_lane(n, (3 * n) % 16);
      check_log_exact(n);
    end
    $display("FIGURE cycles %0d", lclk_edges - start_cycle);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      default: fail($sformatf("no test %s", test_name));
    endcase
  endtask
