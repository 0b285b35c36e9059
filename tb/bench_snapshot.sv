    // SNAPSHOT TIME-OUT
    task expect_snapshot_kept(input int n, input snapshot_t completed, input logic [15:0] locked,
                              input string step);
      request_entry reads [5];
      logic [31:0]  status;
      for (int k = 0; k < 5; k++)
        read_reg(lane_address(n, REG_SNAP_BITS_LO + k), reads[k]);
      wait_answer(reads[4]);
      read_value(lane_address(n, REG_STATUS), status);
      expect_equal({reads[1].answer[1][15:0], reads[0].answer[1]}, completed.bits,
                   $sformatf("module %0d SNAP_BITS after %0s", n, step));
      expect_equal({reads[3].answer[1][15:0], reads[2].answer[1]}, completed.errs,
                   $sformatf("module %0d SNAP_ERRS after %0s", n, step));
      expect_equal(reads[4].answer[1], {16'(completed.drops), 9'h0, completed.lock_lost, completed.overflow,
                                        completed.locked, 4'(completed.lane)},
                   $sformatf("module %0d SNAP_STATUS after %0s", n, step));
      expect_equal(status[31:16], locked, $sformatf("module %0d STATUS lanes LOCKED after %0s", n, step));
    endtask

    task expect_time_out(input request_entry entry, input longint posted_at, input string what);
      wait_answer(entry);
      expect_range(lclk_edges - posted_at, 256, 600, $sformatf("LCLK cycles to the answer of %0s", what));
    endtask

    // RCLK stops once a snapshot of the given lane is sent, so the request times out. Without held,
    // RCLK gives two edges before the time-out and runs on after it, and the receive side answers
    // late. With held, it gives one edge before and two after, which leaves the late answer up, and
    // a snapshot of the next lane waits for that answer until it times out as well.
    task snapshot_time_out(input int n, input int lane, input bit held, input snapshot_t completed,
                           input logic [15:0] locked);
      request_entry entry;
      longint       posted_at;
      fork
        stop_after_send(n);
      join_none
      posted_at = lclk_edges;
      write_reg(lane_address(n, REG_SNAPSHOT), lane, STATUS_RX_UNAVAILABLE, entry);
      wait (!rclk_run[n]);
      wait_lclk(24);
      rclk_run[n] = 1;
      repeat (held ? 1 : 2)
        @(posedge rclk[n]);
      rclk_run[n] = 0;
      expect_time_out(entry, posted_at, $sformatf("a snapshot of lane %0d", lane));
      rclk_run[n] = 1;
      if (held) begin
        repeat (2)
          @(posedge rclk[n]);
        rclk_run[n] = 0;
        posted_at = lclk_edges;
        write_reg(lane_address(n, REG_SNAPSHOT), lane + 1, STATUS_RX_UNAVAILABLE, entry);
        expect_time_out(entry, posted_at, $sformatf("a snapshot of lane %0d behind a late answer", lane + 1));
        rclk_run[n] = 1;
      end
      wait_lclk(40);
      expect_snapshot_kept(n, completed, locked,
                           $sformatf("a snapshot of lane %0d timed out%0s", lane, held ? " with its answer held" : ""));
    endtask

    // Lane 2 carries a few errors and lane 3 goes dead before the time-outs, so a late capture of
    // lane 3 would differ from lane 2's snapshot in every field.
    task test_snapshot_timeout();
      snapshot_t   completed;
      snapshot_t   result;
      logic [31:0] status;
      power_on();
      loop_and_bring_up(8'h02, mixed);
      for (int k = 0; k < 3; k++)
        schedule_error(1, 10 + 12 * k, 2, 16'h1 << (5 * k));
      settle_records();
      snapshot(1, 2, completed);
      expect_equal(completed.errs, 3, "module 1 lane 2 errors before the time-outs");
      read_value(lane_address(1, REG_STATUS), status);

      dead_lanes[1][3] = 1;
      wait_words(1, 20);
      snapshot_time_out(1, 3, 0, completed, status[31:16]);
      snapshot_time_out(1, 3, 1, completed, status[31:16]);

      // the next completed snapshots take their own lanes
      dead_lanes[1][3] = 0;
      wait_words(1, 30);
      snapshot(1, 3, result);
      snapshot(1, 2, result);
    endtask
