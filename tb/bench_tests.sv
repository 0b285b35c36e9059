    // WORKLOAD
    // All 128 lanes run looped at HI. Throughput is read from the bit counters over the timestamp:
    // two passes of snapshots start on the same phase of every clock, so each lane's two snapshots
    // lie exactly as far apart as the two timestamp reads.
    localparam realtime ALIGN_NS = 1665.0;

    task align_clocks(input realtime grid = ALIGN_NS);
      realtime now;
      now = $realtime;
      #(grid - (now - grid * $floor(now / grid)));
    endtask

    // Timestamp read on the same phase of LCLK at HI and of SBCLK (416.25 ns holds a whole number
    // of both periods). The read's own latency is then the same in every epoch, where unaligned
    // reads vary by a cycle now and then.
    localparam realtime SIDEBAND_ALIGN_NS = 416.25;

    longint aligned_offset [int];

    task align_offset();
      request_entry low;
      request_entry high;
      sync_host();
      align_clocks(SIDEBAND_ALIGN_NS);
      read_reg(top_address(REG_TS_LO), low);
      read_reg(top_address(REG_TS_HI), high);
      wait_answer(high);
      aligned_offset[epoch] = longint'({high.answer[1][7:0], low.answer[1]}) - low.taken_lclk;
    endtask

    task bits_pass(output longint bits [8][16], output longint stamp);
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

    task test_workload();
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
      bring_up_modules(8'h0F, prbs31_all);
      bring_up_modules(8'hF0, mixed);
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

    // COMMON STEPS
    task wait_words(input int n, input int words);
      longint target;
      target = rx_sent[n] + words;
      wait (rx_sent[n] >= target);
    endtask

    // Records are judged once every scheduled error has gone out and had time to reach the log.
    task settle_records();
      for (int n = 0; n < 8; n++)
        while (rclk_run[n] && (error_at[n].size() != 0 || burst_words[n] != 0))
          wait_lclk(10);
      wait_lclk(80);
    endtask

    // bring_up on several modules at once, with one quiet interval for all
    task bring_up_modules(input logic [7:0] modules, input int pattern [16]);
      for (int n = 0; n < 8; n++)
        blank[n] |= modules[n];
      wait_lclk(12);
      for (int n = 0; n < 8; n++)
        if (modules[n]) begin
          for (int lane = 0; lane < 16; lane++)
            set_lane(n, lane, pattern[lane]);
          start_generators(n);
          apply(n);
          clear_counts(n);
        end
      sync_host();
      for (int n = 0; n < 8; n++)
        if (modules[n])
          quiet_end(n);
    endtask

    task loop_and_bring_up(input logic [7:0] modules, input int pattern [16]);
      remote_loopback(modules, 1);
      bring_up_modules(modules, pattern);
      clear_log(modules);
      wait_lclk(30);
    endtask

    // New lane settings on a running module go in under a receive reset, so that no checker is
    // LOCKED while the bench's model and the DUT take them at different edges.
    task restart_module(input int n, input int pattern [16]);
      write(lane_address(n, REG_CONTROL), part_regs[n].control | 32'h2);
      sync_host();
      wait_lclk(10);
      blank[n] = 1;
      receive[n].reset_receive();
      tx_settle[n] = 100000;
      write(lane_address(n, REG_CONTROL), part_regs[n].control & ~32'h1);
      for (int lane = 0; lane < 16; lane++)
        set_lane(n, lane, pattern[lane]);
      sync_host();
      wait_lclk(4);
      start_generators(n);
      capture_config(n);
      write(lane_address(n, REG_CONTROL), part_regs[n].control & ~32'h2);
      quiet_end(n);
    endtask

    // INJECT on every lane of each module, at a bit that differs from module to module
    task inject_all(input logic [7:0] modules, input int turn);
      for (int n = 0; n < 8; n++)
        if (modules[n]) begin
          inject_bit[n] = (3 * n + 5 * turn) % 16;
          for (int lane = 0; lane < 16; lane++)
            inject_expected[n][lane] = part_regs[n].lane_config[lane][2:0] != PAT_OFF;
          write(lane_address(n, REG_INJECT), {12'h0, 4'(inject_bit[n]), 16'hFFFF});
        end
      sync_host();
    endtask

    // Both walking patterns on every lane of each module, one turn each, with INJECT and errors.
    task walking_turns(input logic [7:0] modules);
      int pattern [16];
      for (int turn = 0; turn < 2; turn++) begin
        for (int n = 0; n < 8; n++)
          if (modules[n]) begin
            for (int lane = 0; lane < 16; lane++)
              pattern[lane] = ((lane + n + turn) % 2 == 0) ? PAT_WALK0 : PAT_WALK1;
            restart_module(n, pattern);
          end
        clear_log(modules);
        sync_host();
        wait_lclk(40);
        inject_all(modules, turn);
        settle_records();
        for (int n = 0; n < 8; n++)
          if (modules[n])
            sprinkle(n, 10, 12, 11);
        settle_records();
        for (int n = 0; n < 8; n++)
          if (modules[n]) begin
            check_log_exact(n);
            lag_spread(n);
            check_lane(n, (n + 7 * turn) % 16);
          end
      end
    endtask

    // A clear after traffic: the errors counted so far must go, on every module. The bit counts
    // are judged loosely, since the model clears at the request and the DUT a little later.
    task clear_after_traffic(input logic [7:0] modules);
      int lane_with_errors [8];
      for (int n = 0; n < 8; n++) begin
        lane_with_errors[n] = 0;
        for (int lane = 15; lane >= 0; lane--)
          if (receive[n].lanes[lane].errs != 0)
            lane_with_errors[n] = lane;
        if (modules[n])
          clear_counts(n);
      end
      sync_host();
      wait_lclk(20);
      for (int n = 0; n < 8; n++)
        if (modules[n]) begin
          snapshot_t result;
          snapshot(n, lane_with_errors[n], result, STATUS_OK, 1 << 20);
        end
    endtask

    // Counts, flags and drops of every lane of each module, once they no longer change, so that the
    // snapshots can go back to back. With counts the low word of the bit count is read too, and
    // with errors that of the error count, which stops changing once the scheduled errors are in.
    task check_settled(input logic [7:0] modules, input bit counts = 0, input bit errors = 0);
      request_entry command [8][16];
      request_entry bits [8][16];
      request_entry errs [8][16];
      request_entry status [8][16];
      for (int lane = 0; lane < 16; lane++)
        for (int n = 0; n < 8; n++)
          if (modules[n]) begin
            write_reg(lane_address(n, REG_SNAPSHOT), lane, STATUS_OK, command[n][lane]);
            if (counts) begin
              read_reg(lane_address(n, REG_SNAP_BITS_LO), bits[n][lane]);
            end
            if (errors)
              read_reg(lane_address(n, REG_SNAP_ERRS_LO), errs[n][lane]);
            read_reg(lane_address(n, REG_SNAP_STATUS), status[n][lane]);
          end
      sync_host();
      for (int n = 0; n < 8; n++)
        if (modules[n])
          for (int lane = 0; lane < 16; lane++) begin
            logic [31:0] value;
            value = status[n][lane].answer[1];
            expect_equal(value[31:16], receive[n].lanes[lane].drops,
                         $sformatf("module %0d lane %0d drop count", n, lane));
            expect_equal(value[6:4], {receive[n].lanes[lane].lock_lost, receive[n].lanes[lane].overflow,
                                      receive[n].lanes[lane].state == LOCKED},
                         $sformatf("module %0d lane %0d SNAP_STATUS flags", n, lane));
            if (counts) begin
              expect_equal(bits[n][lane].answer[1], receive[n].lanes[lane].bits & 32'hFFFF_FFFF,
                           $sformatf("module %0d lane %0d SNAP_BITS_LO", n, lane));
            end
            if (errors)
              expect_equal(errs[n][lane].answer[1], receive[n].lanes[lane].errs & 32'hFFFF_FFFF,
                           $sformatf("module %0d lane %0d SNAP_ERRS_LO", n, lane));
          end
    endtask

    task send_raw(input logic [31:0] data, input bit sop);
      sync_host();
      @(negedge sbclk);
      send_word(data, sop);
      sb_in_valid = 0;
    endtask

    // RATE SWITCH
    // HI to LO to HI in mid-pattern without a reset: every record must reach its log and every
    // count must match, with the timestamp still counting LCLK cycles across both switches. Each
    // module's errors come before, between and after the switches, and once they are all in, the
    // error counts, flags and drops of all 128 lanes are read against the model.
    function int records_formed();
      int total;
      total = 0;
      foreach (receive[n])
        total += receive[n].formed.size();
      return total;
    endfunction

    task test_rate_switch();
      snapshot_t result;
      int        logged;
      power_on();

      // stamps above 2^32 on every module
      write(top_address(REG_TS_LOAD_LO), 32'h3C96_0000);
      write(top_address(REG_TS_LOAD_HI), 32'h0000_00A5);
      sync_host();
      new_epoch();
      wait_lclk(20);
      calibrate(3);
      loop_and_bring_up(8'hFF, mixed);
      for (int n = 0; n < 8; n++)
        sprinkle(n, 10, 40, 41, 3);
      wait_lclk(250);
      check_lane(1, 4);
      $display("BENCH NOTE HI to LO at LCLK cycle %0d, %0d records formed", lclk_edges, records_formed());
      switch_rate(1);
      wait_lclk(300);
      calibrate(2);
      check_lane(2, 9);
      $display("BENCH NOTE LO to HI at LCLK cycle %0d, %0d records formed", lclk_edges, records_formed());
      switch_rate(0);
      wait_lclk(400);
      calibrate(2);
      settle_records();
      logged = 0;
      for (int n = 0; n < 8; n++) begin
        check_log_exact(n);
        check_lane(n, (5 * n + 2) % 16);
        logged += receive[n].logged.size() - logs[n].first;
      end
      check_settled(8'hFF, 0, 1);
      $display("BENCH NOTE %0d records in the logs against %0d formed, %0d failures so far", logged,
               records_formed(), failures);

      clear_after_traffic(8'hFF);
      walking_turns(8'hFF);
    endtask

    // MARGIN SWEEP
    localparam int SWEEP_DWELL = 64;
    // The rebase takes one lane's count, but a lane that relocks after the sweep meets the ends
    // of the hold window, which lie 32 cycles off the phy_ctl changes that the bench sees, at
    // another point of its own history. Its count is judged within those two ends.
    localparam int SWEEP_EDGE_WORDS = 64;
    localparam int SWEEP_SETTLE = 40;

    function int point_index(input int phase, input int vref);
      return phase * 16 + vref;
    endfunction

    task watch_sweep(input int n, input logic [8:0] operating, output longint start_edge);
      wait ({ctl_phase[n], ctl_vref[n]} != operating);
      start_edge = lclk_edges;
      foreach (model_hold[i])
        model_hold[i] = 1;
    endtask

    localparam logic [7:0] BURST_MODULES = 8'h5A;

    // Module 0's map from phase 2, Vref 5 to phase 4, Vref 7, read back during the sweep. The
    // read-back has the SRAM first, so each swept point reads either its old word or the sweep's
    // new one, and a point outside the sweep reads its old word.
    localparam int SWEEP_FIRST_POINT = 2 * 16 + 5;
    localparam int SWEEP_SPAN = 2 * 16 + 3;

    task check_reads_during(input request_entry reads [$], input logic [31:0] old_words [$],
                            input int low [16][3][3], input int high [16][3][3]);
      foreach (reads[r])
        for (int k = 0; k < SWEEP_SPAN; k++) begin
          int phase;
          int vref;
          phase = (SWEEP_FIRST_POINT + k) / 16;
          vref = (SWEEP_FIRST_POINT + k) % 16;
          for (int lane = 0; lane < 16; lane++) begin
            int count;
            int old;
            bit swept;
            count = int'(reads[r].answer[1 + 4 * k + lane / 4][8 * (lane % 4) +: 8]);
            old = int'(old_words[1 + 4 * k + lane / 4][8 * (lane % 4) +: 8]);
            swept = vref >= 5 && vref <= 7;
            checks++;
            if (count != old && (!swept || count < low[lane][phase - 2][vref - 5]
                                 || count > high[lane][phase - 2][vref - 5]))
              fail($sformatf("module 0 map phase %0d vref %0d lane %0d read %0d during the sweep, old %0d",
                             phase, vref, lane, count, old));
          end
        end
    endtask

    task test_margin_sweep();
      request_entry reads_during [$];
      logic [31:0]  map_before [$];
      logic [8:0]   operating;
      logic [31:0]  value;
      logic [31:0]  count_before [2];
      snapshot_t    held_first;
      snapshot_t    held_second;
      snapshot_t    result;
      request_entry entry;
      longint       start_edge;
      int           low;
      int           high;
      power_on();
      calibrate(3);
      dead_lanes[1] = 16'h0040;
      loop_and_bring_up(8'hFF, prbs31_all);
      operating = {5'd20, 4'd9};
      write(top_address(REG_OPERATING_POINT + 0), 32'h0000_0914);
      write(top_address(REG_OPERATING_POINT + 1), 32'h0000_0914);
      write(top_address(REG_SWEEP_MODULES), 32'hFF);
      write(top_address(REG_SWEEP_RANGE), {4'h0, 4'd7, 4'h0, 4'd5, 3'h0, 5'd4, 3'h0, 5'd2});
      write(top_address(REG_SWEEP_TIMING), {16'(SWEEP_SETTLE), 16'(SWEEP_DWELL)});
      read_reg(top_address(REG_OPERATING_POINT + 0), entry);
      read_reg(top_address(REG_OPERATING_POINT + 1), entry);
      read_reg(top_address(REG_OPERATING_POINT + 2), entry);
      entry = make_request(OP_MARGIN, {3'd0, 9'(SWEEP_FIRST_POINT), 3'h0, 9'(SWEEP_SPAN - 1)},
                           "margin 0 before the sweep");
      post(entry);
      wait_answer(entry);
      map_before = entry.answer;
      wait_lclk(20);
      expect_equal({ctl_phase[0], ctl_vref[0]}, operating, "module 0 phy_ctl at the operating point");

      // closed and marginal points
      point_kind[0][point_index(3, 6)] = POINT_CLOSED;
      point_lanes[0][point_index(3, 6)] = 16'hFFFF;
      point_kind[0][point_index(4, 5)] = POINT_ONE_BIT;
      point_lanes[0][point_index(4, 5)] = 16'h00FF;
      point_kind[1][point_index(2, 7)] = POINT_CLOSED;
      point_lanes[1][point_index(2, 7)] = 16'hFF00;
      point_kind[1][point_index(3, 5)] = POINT_ONE_BIT;
      point_lanes[1][point_index(3, 5)] = 16'hFFFF;
      for (int n = 2; n < 8; n++) begin
        point_kind[n][point_index(2 + n % 3, 5 + n % 2)] = POINT_CLOSED;
        point_lanes[n][point_index(2 + n % 3, 5 + n % 2)] = 16'h0F0F << (n % 4);
        point_kind[n][point_index(4 - n % 3, 7)] = POINT_ONE_BIT;
        point_lanes[n][point_index(4 - n % 3, 7)] = 16'hFFFF;
      end

      sprinkle(0, 5, 6, 23);
      sprinkle(1, 5, 6, 23);
      settle_records();
      check_log_exact(0);
      check_log_exact(1);
      read_value(top_address(REG_LOG_COUNT + 0), count_before[0]);
      read_value(top_address(REG_LOG_COUNT + 1), count_before[1]);
      snapshot(1, 6, result);
      expect_equal(result.locked, 0, "dead lane 6 of module 1 locked before the sweep");

      fork
        watch_sweep(0, operating, start_edge);
      join_none
      write(top_address(REG_SWEEP_START), 32'h1);
      sync_host();
      wait (model_hold[0]);
      read_value(top_address(REG_TOP_STATUS), value);
      expect_equal(value[16], 1, "TOP_STATUS sweep busy during the sweep");
      write(top_address(REG_SWEEP_START), 32'h1);
      snapshot(0, 3, held_first, STATUS_OK, 1 << 20);
      wait_lclk(150);
      snapshot(0, 3, held_second, STATUS_OK, 1 << 20);
      expect_equal(held_second.bits, held_first.bits, "bit count held during the sweep");
      expect_equal(held_second.errs, held_first.errs, "error count held during the sweep");
      read_value(top_address(REG_LOG_COUNT + 0), value);
      expect_equal(value, count_before[0], "module 0 records during the sweep");

      // the operating point returns when the sweep ends, and module 0's map is read back meanwhile
      do begin
        wait_lclk(40);
        entry = make_request(OP_MARGIN, {3'd0, 9'(SWEEP_FIRST_POINT), 3'h0, 9'(SWEEP_SPAN - 1)},
                             "margin 0 during the sweep");
        post(entry);
        reads_during.push_back(entry);
        read_value(top_address(REG_SWEEP_STATUS), value);
      end while (value[0]);
      expect_equal(value[1], 1, "SWEEP_STATUS done");
      expect_equal(value[15:8], 0, "SWEEP_STATUS modules skipped");
      expect_equal({ctl_phase[0], ctl_vref[0]}, operating, "module 0 phy_ctl after the sweep");
      expect_equal({ctl_phase[1], ctl_vref[1]}, operating, "module 1 phy_ctl after the sweep");
      foreach (model_hold[i])
        model_hold[i] = 0;
      read_value(top_address(REG_LOG_COUNT + 0), value);
      expect_equal(value, count_before[0], "module 0 records after the sweep");
      read_value(top_address(REG_LOG_COUNT + 1), value);
      expect_equal(value, count_before[1], "module 1 records after the sweep");

      // maps: a lane that lost lock at a closed point cannot lock again while every word has an
      // error, so a marginal point right after a closed one reads 255 too
      for (int n = 0; n < 8; n++) begin
        bit locked [16];
        int low_count [16][3][3];
        int high_count [16][3][3];
        foreach (locked[lane])
          locked[lane] = 1;
        for (int phase = 2; phase <= 4; phase++)
          for (int vref = 5; vref <= 7; vref++)
            for (int lane = 0; lane < 16; lane++) begin
              int          point;
              point_kind_e kind;
              point = point_index(phase, vref);
              kind = point_lanes[n][point][lane] ? point_kind[n][point] : POINT_CLEAN;
              if (dead_lanes[n][lane] || (kind == POINT_ONE_BIT && !locked[lane]))
                kind = POINT_DEAD;
              if (kind == POINT_CLOSED)
                locked[lane] = 0;
              if (kind == POINT_CLEAN)
                locked[lane] = 1;
              margin_expected(kind, SWEEP_DWELL, low, high);
              low_count[lane][phase - 2][vref - 5] = low;
              high_count[lane][phase - 2][vref - 5] = high;
            end
        for (int phase = 2; phase <= 4; phase++) begin
          entry = make_request(OP_MARGIN, {n[2:0], 9'(point_index(phase, 5)), 3'h0, 9'd2},
                               $sformatf("margin %0d", n));
          post(entry);
          wait_answer(entry);
          for (int vref = 5; vref <= 7; vref++)
            for (int lane = 0; lane < 16; lane++)
              expect_range(int'(entry.answer[1 + 4 * (vref - 5) + lane / 4][8 * (lane % 4) +: 8]),
                           low_count[lane][phase - 2][vref - 5], high_count[lane][phase - 2][vref - 5],
                           $sformatf("module %0d map phase %0d vref %0d lane %0d", n, phase, vref, lane));
        end
        if (n == 0)
          check_reads_during(reads_during, map_before, low_count, high_count);
      end

      // counting and logging go on after the sweep
      snapshot(1, 6, result, STATUS_OK, 1 << 20);
      expect_equal(result.locked, 0, "dead lane 6 of module 1 locked after the sweep");
      rebase_bits(0, 0);
      rebase_bits(1, 0);
      rebase_bits(4, 0);
      sprinkle(0, 10, 4, 19);
      settle_records();
      check_log_exact(0);
      check_log_exact(1);
      check_lane(0, 9, SWEEP_EDGE_WORDS);
      check_lane(1, 12, SWEEP_EDGE_WORDS);

      // a burst on every lane of every module: the arbiter takes one record a cycle and drops the
      // rest, so that each lane's drop count passes 1024 on modules 1 and 4 and lies between 512
      // and 1023 on modules 3 and 6
      clear_log(8'hFF);
      sync_host();
      for (int n = 1; n < 8; n++)
        if (BURST_MODULES[n])
          burst_words[n] = (n % 3 == 0) ? 700 : 1200;
      settle_records();
      for (int n = 0; n < 8; n++) begin
        logic [31:0] value;
        if (!BURST_MODULES[n])
          continue;
        read_value(top_address(REG_LOG_COUNT + n), value);
        expect_equal(value, receive[n].logged.size() - logs[n].first, $sformatf("module %0d LOG_COUNT after the burst", n));
      end
      check_settled(BURST_MODULES);
      check_lane(4, 5, SWEEP_EDGE_WORDS);
    endtask

    // MARGIN SWEEP OVER TWO PASSES
    // Only for a top built with 8 checkers (+checkers=8). Each pass has its own damage at each
    // point, and the map must hold each lane's count from the sweep of its own pass, so the
    // second pass's sweeps must not write over the first pass's lanes, in either map SRAM.
    localparam logic [7:0] PASS_MODULES = 8'h21;

    int checkers;

    // Lanes outside the pass are not checked, so their checker models are disabled. A checker
    // keeps its counts when it moves to another lane, so the counts are cleared at each change.
    function void restrict_to_pass(input int n);
      int pass;
      pass = int'(part_regs[n].control[11:8]);
      for (int lane = 0; lane < 16; lane++)
        if (lane / checkers != pass)
          receive[n].lanes[lane].apply(int'(applied_config[n][lane][2:0]), 0, 0, 0, applied_user[n]);
    endfunction

    task select_pass(input logic [7:0] modules, input int pass);
      for (int n = 0; n < 8; n++)
        blank[n] |= modules[n];
      wait_lclk(12);
      for (int n = 0; n < 8; n++)
        if (modules[n]) begin
          write(lane_address(n, REG_CONTROL), (part_regs[n].control & ~32'hF00) | (pass << 8));
          apply(n);
          clear_counts(n);
        end
      sync_host();
      for (int n = 0; n < 8; n++)
        if (modules[n]) begin
          quiet_end(n);
          restrict_to_pass(n);
        end
    endtask

    // The sweeps of each pass run over phases 2 to 3 and over phases 18 to 19, Vrefs 5 to 7. Phase
    // bit 4 selects the map SRAM (the bank), and phases 2 and 18 share an address, so both SRAMs
    // hold words at the same addresses, with other counts.
    function int bank_first_phase(input int bank);
      return 2 + 16 * bank;
    endfunction

    // Damage at the points of one sweep: a closed point and a one-bit point on each module, over
    // lanes of both halves, placed by turn and shifted by bank so that the four sweeps differ. In
    // pass 0, lanes 0 and 1 read 255 at the closed point of phase 2 and 0 at the same Vref of
    // phase 18, so the two SRAMs hold other counts for the first pass's lanes.
    task damage_points(input int turn, input int bank);
      int base;
      int shift;
      base = bank_first_phase(bank);
      shift = turn + 2 * bank;
      for (int n = 0; n < 8; n++)
        for (int p = 0; p < 512; p++) begin
          point_kind[n][p] = POINT_CLEAN;
          point_lanes[n][p] = 0;
        end
      for (int n = 0; n < 8; n++)
        if (PASS_MODULES[n]) begin
          point_kind[n][point_index(base + turn, 5 + n % 2)] = POINT_CLOSED;
          point_lanes[n][point_index(base + turn, 5 + n % 2)] = 16'h0F0F << shift;
          point_kind[n][point_index(base + 1 - turn, 7)] = POINT_ONE_BIT;
          point_lanes[n][point_index(base + 1 - turn, 7)] = 16'hFFFF;
          point_kind[n][point_index(base, 7 - turn)] = POINT_ONE_BIT;
          point_lanes[n][point_index(base, 7 - turn)] = 16'h3C3C << shift;
        end
    endtask

    // Counts expected at each point of a sweep over two phases from the first phase of bank, Vrefs
    // 5 to 7, from the damage now set. A lane that lost lock at a closed point cannot lock again
    // while every word has an error, so a one-bit point right after a closed one reads 255 too.
    task expected_map(input int n, input int bank, output int low [16][2][3], output int high [16][2][3]);
      bit locked [16];
      int base;
      base = bank_first_phase(bank);
      foreach (locked[lane])
        locked[lane] = 1;
      for (int phase = base; phase <= base + 1; phase++)
        for (int vref = 5; vref <= 7; vref++)
          for (int lane = 0; lane < 16; lane++) begin
            int          point;
            point_kind_e kind;
            point = point_index(phase, vref);
            kind = point_lanes[n][point][lane] ? point_kind[n][point] : POINT_CLEAN;
            if (kind == POINT_ONE_BIT && !locked[lane])
              kind = POINT_DEAD;
            if (kind == POINT_CLOSED)
              locked[lane] = 0;
            if (kind == POINT_CLEAN)
              locked[lane] = 1;
            margin_expected(kind, SWEEP_DWELL, low[lane][phase - base][vref - 5],
                            high[lane][phase - base][vref - 5]);
          end
    endtask

    task pass_sweep(input logic [7:0] modules, input int bank);
      logic [31:0] value;
      logic [4:0]  base;
      base = 5'(bank_first_phase(bank));
      foreach (model_hold[i])
        model_hold[i] = 1;
      write(top_address(REG_SWEEP_MODULES), {24'h0, modules});
      write(top_address(REG_SWEEP_RANGE), {4'h0, 4'd7, 4'h0, 4'd5, 3'h0, base + 5'd1, 3'h0, base});
      write(top_address(REG_SWEEP_TIMING), {16'(SWEEP_SETTLE), 16'(SWEEP_DWELL)});
      write(top_address(REG_SWEEP_START), 32'h1);
      do begin
        wait_lclk(40);
        read_value(top_address(REG_SWEEP_STATUS), value);
      end while (value[0]);
      expect_equal(value[15:8], 0, "SWEEP_STATUS modules skipped");
      wait_lclk(SWEEP_SETTLE + 20);
      foreach (model_hold[i])
        model_hold[i] = 0;
    endtask

    task test_margin_passes();
      int low [8][2][2][16][2][3];
      int high [8][2][2][16][2][3];
      if (!$value$plusargs("checkers=%d", checkers))
        checkers = 16;
      if (checkers != 8) begin
        fail($sformatf("margin_passes needs a top built with 8 checkers, not %0d", checkers));
        return;
      end
      power_on();
      calibrate(3);
      remote_loopback(PASS_MODULES, 1);
      bring_up_modules(PASS_MODULES, prbs31_all);
      for (int n = 0; n < 8; n++)
        if (PASS_MODULES[n])
          restrict_to_pass(n);
      wait_lclk(30);

      // Each pass sweeps phases 2 to 3, then phases 18 to 19. The second pass's sweep of each
      // SRAM comes after the first pass has written both, so the word it reads back for the
      // first pass's lanes differs between the two SRAMs.
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 1)
          select_pass(PASS_MODULES, 1);
        for (int bank = 0; bank < 2; bank++) begin
          wait_lclk(30);
          damage_points(pass, bank);
          for (int n = 0; n < 8; n++)
            if (PASS_MODULES[n])
              expected_map(n, bank, low[n][bank][pass], high[n][bank][pass]);
          pass_sweep(PASS_MODULES, bank);
        end
      end

      // each lane's count comes from the sweep of its own pass, in the SRAM of its own phase
      for (int n = 0; n < 8; n++) begin
        if (!PASS_MODULES[n])
          continue;
        for (int bank = 0; bank < 2; bank++)
          for (int step = 0; step < 2; step++) begin
            request_entry entry;
            int           phase;
            phase = bank_first_phase(bank) + step;
            entry = make_request(OP_MARGIN, {n[2:0], 9'(point_index(phase, 5)), 3'h0, 9'd2},
                                 $sformatf("margin %0d", n));
            post(entry);
            wait_answer(entry);
            for (int vref = 5; vref <= 7; vref++)
              for (int lane = 0; lane < 16; lane++) begin
                int pass;
                pass = lane / checkers;
                expect_range(int'(entry.answer[1 + 4 * (vref - 5) + lane / 4][8 * (lane % 4) +: 8]),
                             low[n][bank][pass][lane][step][vref - 5], high[n][bank][pass][lane][step][vref - 5],
                             $sformatf("module %0d map phase %0d vref %0d lane %0d", n, phase, vref, lane));
              end
          end
      end

      // a lane outside the pass reads 0, and STATUS shows the pass's lanes locked
      for (int n = 0; n < 8; n++)
        if (PASS_MODULES[n]) begin
          snapshot_t   result;
          logic [31:0] value;
          snapshot(n, 3, result);
          snapshot(n, 12, result, STATUS_OK, 1 << 20);
          read_value(lane_address(n, REG_STATUS), value);
          expect_equal(value[31:16], 16'hFF00, $sformatf("module %0d STATUS lanes LOCKED in pass 1", n));
        end
    endtask

    // LOG READ-BACK
    task check_partial_log(input int n);
      logic [31:0] count;
      logic [63:0] entries [$];
      int          written;
      read_value(top_address(REG_LOG_COUNT + n), count);
      written = (count > 64) ? 64 : int'(count);
      if (written == 0)
        return;
      read_log(n, 0, written, entries);
      foreach (entries[k]) begin
        error_record record;
        record = receive[n].logged[logs[n].first + k];
        checks++;
        if (entries[k][23:0] != record.packed_without_stamp())
          fail($sformatf("module %0d log entry %0d %h during writes, model lane %0d map %h", n, k,
                         entries[k], record.lane, record.error_map));
        else
          check_stamp(record, entries[k][63:24], $sformatf("module %0d log entry %0d", n, k));
      end
    endtask

    task test_log_readback();
      int        missing [16];
      snapshot_t result;
      int        drops_before [16];
      int        formed_before [16];
      int        seen [16];
      power_on();
      calibrate(3);
      loop_and_bring_up(8'h24, mixed);

      // wrap mode past 256 records
      sprinkle(2, 10, 300, 3);
      wait_words(2, 920);
      settle_records();
      check_log_exact(2);

      // stop-when-full mode
      write(top_address(REG_LOG_CONTROL), 32'h1);
      clear_log(8'h20);
      sync_host();
      sprinkle(5, 10, 280, 3);
      wait_words(5, 860);
      settle_records();
      check_log_exact(5, 1);

      // read-back while records are being written
      write(top_address(REG_LOG_CONTROL), 32'h0);
      clear_log(8'h04);
      sync_host();
      sprinkle(2, 10, 60, 9);
      repeat (5) begin
        wait_lclk(70);
        check_partial_log(2);
      end
      wait_words(2, 600);
      settle_records();
      check_log_exact(2);

      // The host takes no response word for a while: the sideband FIFO fills, and the reads and
      // the log read-back behind them wait without losing a word.
      begin
        request_entry held;
        request_entry entry;
        logic [63:0]  entries [$];
        out_hold_at = 0;
        for (int k = 0; k < 8; k++)
          read_reg(top_address(REG_SWEEP_TIMING), entry);
        held = make_request(OP_LOG, {5'h0, 3'd2, 8'h0, 8'd47}, "log read while the host holds");
        post(held);
        wait_lclk(300);
        out_hold_at = -1;
        wait_answer(held);
        read_log(2, 0, 48, entries);
        foreach (entries[k])
          expect_equal({held.answer[2 + 2 * k], held.answer[1 + 2 * k]}, entries[k],
                       $sformatf("module 2 log entry %0d read while the host held", k));
      end

      // a burst on every lane at once: the arbiter drops, and each lane's records plus its drops
      // must add up to what was formed
      for (int lane = 0; lane < 16; lane++) begin
        snapshot(2, lane, result);
        drops_before[lane] = result.drops;
        formed_before[lane] = receive[2].formed_per_lane[lane];
      end
      clear_log(8'h04);
      sync_host();
      for (int k = 0; k < 6; k++)
        for (int lane = 0; lane < 16; lane++)
          schedule_error(2, 20 + k, lane, 16'h1 << ((lane + k) % 16));
      wait_words(2, 60);
      settle_records();
      check_log(2, 0, 1, missing, seen);
      for (int lane = 0; lane < 16; lane++) begin
        snapshot(2, lane, result);
        expect_equal(seen[lane] + result.drops - drops_before[lane],
                     receive[2].formed_per_lane[lane] - formed_before[lane],
                     $sformatf("module 2 lane %0d records logged and dropped", lane));
      end
    endtask

    // RESET OF LCLK ALONE
    task after_main_reset();
      reset_models_main();
      drop_outstanding();
    endtask

    // lrst_n alone brings the block out of its power-on state, the SBCLK sides included.
    task power_on_main();
      sbrst_n = 1;
      lrst_n = 0;
      #16.0;
      reset_models_main();
      lrst_n = 1;
      wait_lclk(40);
    endtask

    task bring_up_lane_0();
      remote_loopback(8'h01, 1);
      quiet_begin(0);
      set_lane(0, 0, PAT_PRBS15);
      start_generators(0);
      apply(0);
      clear_counts(0);
      quiet_end(0);
      wait_lclk(20);
    endtask

    // Each round starts the reset a number of LCLK cycles after a request word was taken, so that
    // the reset falls in each cycle of its crossing, and after a record was formed. Both resets
    // are at their minimum lengths, and an access follows in the first cycle after them. The
    // SBCLK side takes lrst_n through its synchronizer, so a response already in the FIFO can
    // still come out in the first SBCLK cycles of the pulse.
    task reset_round(input int round, input bit with_sbrst);
      request_entry entry;
      logic [31:0]  value;
      bring_up_lane_0();
      schedule_error(0, 4, 0, 16'h0100);
      wait_words(0, 4 + round);
      sync_host();
      entry = make_request(OP_WRITE, {8'h00, top_address(REG_SWEEP_TIMING)}, "write before the reset");
      entry.words.push_back(32'h0011_0022);
      post(entry);
      wait (entry.taken_lclk != 0);
      wait_lclk(round);
      response_cut_allowed = 1;
      stop_generator_check();
      lrst_n = 0;
      sbrst_n = !with_sbrst;
      #16.0;
      lrst_n = 1;
      if (with_sbrst)
        #4.0;
      after_main_reset();
      sbrst_n = 1;
      read_reg(top_address(REG_SWEEP_TIMING), entry);
      wait_answer(entry);
      response_cut_allowed = 0;
      read_value(top_address(REG_LOG_COUNT + 0), value);
      expect_equal(value, 0, $sformatf("round %0d: LOG_COUNT after the reset", round));
      if (value != 0) begin
        logic [63:0] stale [$];
        read_log(0, 0, 1, stale);
        $display("BENCH NOTE round %0d: log entry 0 after the reset %h", round, stale[0]);
      end
    endtask

    // lrst_n at its minimum length, with the models reset while it is low
    task pulse_lrst();
      stop_generator_check();
      lrst_n = 0;
      #16.0;
      after_main_reset();
      lrst_n = 1;
    endtask

    // A second lrst_n comes while the FIFOs' handshakes after the first still run, a few cycles
    // later each round, and in every other round RCLK stops over both. No record formed before
    // them may reach the log, and the receive side must come back once RCLK runs.
    task reset_twice(input int round);
      request_entry entry;
      logic [31:0]  value;
      bring_up_lane_0();
      for (int k = 0; k < 6; k++)
        schedule_error(0, 2 + 3 * k, 0, 16'h0001 << k);
      wait_words(0, 14);
      response_cut_allowed = 1;
      rclk_run[0] = round % 2 == 0;
      pulse_lrst();
      wait_lclk(6 * round);
      pulse_lrst();
      read_reg(top_address(REG_SWEEP_TIMING), entry);
      wait_answer(entry);
      response_cut_allowed = 0;
      wait_lclk(40);
      rclk_run[0] = 1;
      wait_lclk(60);
      read_value(top_address(REG_LOG_COUNT + 0), value);
      expect_equal(value, 0, $sformatf("round %0d: LOG_COUNT after two resets", round));
      read_value(top_address(REG_TOP_STATUS), value);
      expect_equal(value[8], 1, $sformatf("round %0d: module 0 RX_ACTIVE after two resets", round));
    endtask

    // RCLK stops at a point of the FIFO's handshake after one lrst_n, and a second lrst_n comes
    // while it is stopped. The receive side has not taken the second, so the read side must not
    // rejoin it before RCLK runs again.
    task reset_rclk_stopped(input int delay);
      logic [31:0] value;
      response_cut_allowed = 1;
      pulse_lrst();
      wait_lclk(delay);
      rclk_run[0] = 0;
      wait_lclk(4);
      pulse_lrst();
      wait_lclk(40);
      response_cut_allowed = 0;
      read_value(top_address(REG_TOP_STATUS), value);
      expect_equal(value[8], 0, $sformatf("RCLK stopped %0d cycles after a reset: module 0 RX_ACTIVE after a second", delay));
      rclk_run[0] = 1;
    endtask

    task test_reset_lrst();
      request_entry entry;
      request_entry lost;
      logic [31:0]  value;

      // RCLK of module 0 stays stopped from power-on through the reset. Its receive side has not
      // left reset, so the record FIFO must not show as joined, whatever the power-on state.
      rclk_run[0] = 0;
      power_on_main();
      wait_lclk(100);
      read_value(top_address(REG_TOP_STATUS), value);
      expect_equal(value[8], 0, "module 0 RX_ACTIVE with RCLK stopped since power-on");
      read_value(top_address(REG_LOG_COUNT + 0), value);
      expect_equal(value, 0, "module 0 LOG_COUNT with RCLK stopped since power-on");
      rclk_run[0] = 1;

      calibrate(3);
      loop_and_bring_up(8'h03, mixed);
      sprinkle(0, 10, 10, 17);
      sprinkle(1, 10, 10, 17);
      wait_lclk(200);

      // mid-packet: the write's header is taken, its data word stays valid across the reset
      sync_host();
      @(negedge sbclk);
      send_word({OP_WRITE, 4'h3, 8'h00, lane_address(0, REG_USER_WORD)}, 1);
      sb_in_data = 32'h0000_BEEF;
      sb_in_sop = 0;
      sb_in_valid = 1;
      stop_generator_check();
      lrst_n = 0;
      #16.0;
      after_main_reset();
      lrst_n = 1;
      while (!sb_in_ready)
        @(negedge sbclk);
      @(negedge sbclk);
      sb_in_valid = 0;
      read_reg(lane_address(0, REG_USER_WORD), entry);
      wait_answer(entry);
      expect_equal(entry.answer[1], 0, "USER_WORD after the reset, with the write's data word held");
      expect_equal(responses_seen, responses_seen, "responses");

      // mid-response: a log read-back is cut by the reset
      calibrate(2);
      loop_and_bring_up(8'h03, mixed);
      sprinkle(0, 10, 20, 7);
      settle_records();
      response_cut_allowed = 1;
      lost = make_request(OP_LOG, {5'h0, 3'd0, 8'h0, 8'd19}, "log read cut by the reset");
      post(lost);
      wait (response_words.size() >= 12);
      stop_generator_check();
      lrst_n = 0;
      #16.0;
      after_main_reset();
      lrst_n = 1;

      // an access in the first cycle after the reset
      read_reg(top_address(REG_SWEEP_TIMING), entry);
      wait_answer(entry);
      response_cut_allowed = 0;
      wait_lclk(100);
      expect_equal(outstanding.size(), 0, "responses outstanding after the reset");

      // mid-traffic, with records on their way
      calibrate(2);
      loop_and_bring_up(8'h03, mixed);
      sprinkle(0, 10, 30, 3);
      wait_words(0, 60);
      stop_generator_check();
      lrst_n = 0;
      #16.0;
      after_main_reset();
      lrst_n = 1;
      read_value(top_address(REG_LOG_COUNT + 0), value);
      expect_equal(value, 0, "module 0 LOG_COUNT right after the reset");

      // in each cycle of a crossing, and twice in a row
      for (int round = 0; round < 8; round++)
        reset_round(round, 0);
      for (int round = 0; round < 6; round++)
        reset_twice(round);
      for (int round = 0; round < 8; round++)
        reset_rclk_stopped(28 + 2 * round);
      wait_lclk(80);
      read_value(top_address(REG_TOP_STATUS), value);
      expect_equal(value[8], 1, "module 0 RX_ACTIVE once RCLK runs after the stopped resets");
      read_value(top_address(REG_LOG_COUNT + 0), value);
      expect_equal(value, 0, "module 0 LOG_COUNT after the stopped resets");

      calibrate(3);
      loop_and_bring_up(8'h03, mixed);
      sprinkle(0, 10, 12, 11);
      sprinkle(1, 10, 12, 11);
      wait_words(0, 200);
      settle_records();
      check_log_exact(0);
      check_log_exact(1);
      check_lane(1, 7);
    endtask

    // RESET OF SBCLK ALONE
    // sbrst_n comes a number of SBCLK cycles after a write's last word was taken, one more each
    // round, so that it meets each cycle of the words' crossing into LCLK and of the response's
    // way back. The write is done whole or not at all, and its response is whole or lost.
    task sbrst_round(input int round);
      request_entry write_entry;
      request_entry read_entry;
      logic [15:0]  data;
      data = 16'hC300 | 16'(round);
      sync_host();
      write_entry = make_request(OP_WRITE, {8'h00, lane_address(1, REG_USER_WORD)}, "write cut by sbrst_n");
      write_entry.words.push_back({16'h0, data});
      post(write_entry);
      wait (write_entry.taken_lclk != 0);
      repeat (round)
        @(negedge sbclk);
      response_cut_allowed = 1;
      sbrst_n = 0;
      #20.0;
      sbrst_n = 1;
      wait_lclk(80);
      if (!write_entry.answered)
        drop_outstanding();
      response_cut_allowed = 0;
      read_entry = make_request(OP_READ, {8'h00, lane_address(1, REG_USER_WORD)}, "USER_WORD after sbrst_n");
      post(read_entry);
      wait_answer(read_entry);
      checks++;
      if (read_entry.answer[1] != {16'h0, data}
          && (write_entry.answered || read_entry.answer[1] != {16'h0, part_regs[1].user_word}))
        fail($sformatf("round %0d: USER_WORD %h after a write of %h cut by sbrst_n, %0s", round,
                       read_entry.answer[1], data, write_entry.answered ? "answered" : "unanswered"));
      part_regs[1].user_word = read_entry.answer[1][15:0];
    endtask

    task test_reset_sbrst();
      request_entry entry;
      request_entry lost;
      power_on();
      calibrate(3);
      loop_and_bring_up(8'h06, mixed);
      write(lane_address(1, REG_USER_WORD), 32'h0000_5A5A);
      write(top_address(REG_SWEEP_TIMING), 32'h0030_0050);
      sprinkle(1, 10, 40, 13);
      sprinkle(2, 10, 40, 13);
      wait_lclk(100);

      // mid-request: the host drops its data word, since its own side is reset too
      sync_host();
      @(negedge sbclk);
      send_word({OP_WRITE, 4'h2, 8'h00, lane_address(1, REG_USER_WORD)}, 1);
      sb_in_valid = 0;
      sbrst_n = 0;
      #20.0;
      sbrst_n = 1;
      read_reg(lane_address(1, REG_USER_WORD), entry);
      wait_answer(entry);

      // mid-response: between the two words of a record of a log read-back
      lost = make_request(OP_LOG, {5'h0, 3'd1, 8'h0, 8'd3}, "log read cut by the reset");
      out_hold_at = 2;
      post(lost);
      wait (response_words.size() == 2);
      #4.0;
      response_cut_allowed = 1;
      sbrst_n = 0;
      drop_outstanding();
      out_hold_at = -1;
      #20.0;
      sbrst_n = 1;
      read_reg(top_address(REG_SWEEP_TIMING), entry);
      wait_answer(entry);
      response_cut_allowed = 0;

      // in each cycle of a write's crossing
      for (int round = 0; round < 12; round++)
        sbrst_round(round);

      // while a snapshot waits on a module whose RCLK has stopped: the snapshot's answer is
      // dropped, and a read sent right after the pulse waits for the register bus
      rclk_run[2] = 0;
      write_reg(lane_address(2, REG_SNAPSHOT), 32'h1, -1, lost);
      wait (lost.taken_lclk != 0);
      wait_lclk(30);
      response_cut_allowed = 1;
      sbrst_n = 0;
      drop_outstanding();
      #20.0;
      sbrst_n = 1;
      read_reg(top_address(REG_SWEEP_TIMING), entry);
      wait_answer(entry);
      response_cut_allowed = 0;
      rclk_run[2] = 1;
      wait_lclk(60);

      // the register state is kept, and the logs go on
      read_reg(lane_address(1, REG_USER_WORD), entry);
      wait_answer(entry);
      wait_words(1, 600);
      settle_records();
      check_log_exact(1);
      check_log_exact(2);
      check_lane(2, 3);
      wait_lclk(50);
      expect_equal(outstanding.size(), 0, "responses outstanding");
    endtask

    // RECEIVE RESET
    // RX_RESET at its minimum length, set by one write and cleared by the next, comes a number of
    // receive words after an error, one more each round, so that it meets each cycle of the
    // record's way from the checker into LCLK. An earlier record must be logged, the later one
    // at most once, and a snapshot follows in the first cycle after the reset.
    task rx_reset_round(input int n, input int round, inout int kept);
      logic [31:0]  count;
      logic [63:0]  entries [$];
      request_entry entry;
      int           first;
      clear_log(8'(1 << n));
      sync_host();
      first = receive[n].formed.size();
      schedule_error(n, 2, 3, 16'h0010);
      schedule_error(n, 26, 6, 16'h0200);
      wait_words(n, 14 + round);
      write(lane_address(n, REG_CONTROL), part_regs[n].control | 32'h2);
      write(lane_address(n, REG_CONTROL), part_regs[n].control & ~32'h2);
      write_reg(lane_address(n, REG_SNAPSHOT), 32'h6, -1, entry);
      sync_host();
      wait_lclk(60);
      read_value(top_address(REG_LOG_COUNT + n), count);
      expect_range(count, 1, 2, $sformatf("round %0d: module %0d LOG_COUNT over a receive reset", round, n));
      if (count < 1 || count > 2)
        return;
      read_log(n, 0, count, entries);
      for (int k = 0; k < count; k++) begin
        checks++;
        if (entries[k][23:0] != receive[n].formed[first + k].packed_without_stamp())
          fail($sformatf("round %0d: module %0d log entry %0d %h, model has %h", round, n, k, entries[k],
                         receive[n].formed[first + k].packed_without_stamp()));
      end
      kept += count - 1;
    endtask

    task test_reset_rx();
      request_entry entry;
      snapshot_t    result;
      logic [31:0]  value;
      power_on();
      calibrate(3);
      loop_and_bring_up(8'h0F, mixed);
      for (int n = 0; n < 4; n++)
        sprinkle(n, 10, 12, 13);
      wait_words(1, 200);
      wait_lclk(40);

      write(lane_address(1, REG_CONTROL), part_regs[1].control | 32'h2);
      sync_host();
      wait_lclk(10);
      blank[1] = 1;
      receive[1].reset_receive();
      wait_lclk(10);
      write(lane_address(1, REG_CONTROL), part_regs[1].control & ~32'h2);
      write_reg(lane_address(1, REG_SNAPSHOT), 32'h4, -1, entry);
      read_reg(lane_address(1, REG_SNAP_STATUS), entry);
      sync_host();
      wait_lclk(20);
      snapshot(1, 4, result);
      expect_equal(result.bits, 0, "module 1 lane 4 bits after the receive reset");
      quiet_end(1);

      for (int n = 0; n < 4; n++)
        sprinkle(n, 10, 12, 13);
      wait_words(1, 220);
      settle_records();
      for (int n = 0; n < 4; n++)
        check_log_exact(n);
      check_lane(1, 9);
      check_lane(0, 9);

      // in each cycle of a record's crossing, at the minimum length
      begin
        int kept;
        kept = 0;
        for (int round = 0; round < 12; round++)
          rx_reset_round(2, round, kept);
        $display("BENCH NOTE the later record was logged in %0d of 12 rounds", kept);
        expect_range(kept, 1, 11, "rounds whose later record was logged");
        clear_log(8'h04);
        restart_module(2, mixed);
        wait_lclk(40);
        sprinkle(2, 10, 12, 13);
        wait_words(2, 220);
        settle_records();
        check_log_exact(2);
        check_lane(2, 6);
      end

      // TEST MODE
      // SHCLK drives every clock root and the resets are held off, so a receive reset or a reset
      // pin asserted in test mode leaves every receive side running and the registers as written.
      // The mode is entered with SHCLK low and both PLL clocks stopped low, so that no root sees
      // a short pulse: the test mux takes SHCLK at once, and a PLL clock that is high there would
      // end LCLK's phase early.
      stop_generator_check();
      shclk_run = 1;
      sync_host();
      pll_hold = 1;
      @(negedge shclk);
      #1.0;
      test_mode = 1;
      #2.0;
      pll_hold = 0;
      repeat (4)
        @(negedge shclk);
      for (int n = 0; n < 8; n++)
        write(lane_address(n, REG_CONTROL), part_regs[n].control | 32'h2);
      sync_host();
      repeat (8)
        @(negedge shclk);
      read_value(top_address(REG_TOP_STATUS), value);
      expect_equal(value[15:0], 16'hFF00, "TOP_STATUS RX_ACTIVE and RX_IDLE after RX_RESET in test mode");
      write_reg(lane_address(4, REG_SNAPSHOT), 32'h3, STATUS_OK, entry);
      sync_host();
      lrst_n = 0;
      sbrst_n = 0;
      repeat (4)
        @(negedge shclk);
      lrst_n = 1;
      sbrst_n = 1;
      repeat (4)
        @(negedge shclk);
      read_reg(lane_address(1, REG_CONTROL), entry);
      read_reg(lane_address(6, REG_CONTROL), entry);
      read_reg(top_address(REG_SWEEP_TIMING), entry);
      read_value(top_address(REG_TOP_STATUS), value);
      expect_equal(value[15:0], 16'hFF00, "TOP_STATUS RX_ACTIVE and RX_IDLE after lrst_n in test mode");
    endtask

    // RESETS TOGETHER
    // RX_RESET held across lrst_n and sbrst_n, which clear it, and then RX_RESET at its minimum
    // length across sbrst_n alone, cleared by the first write after it. Module 0 runs on entry.
    task with_rx_reset();
      request_entry entry;
      logic [31:0]  value;
      sprinkle(0, 10, 20, 5);
      wait_words(0, 40);
      write(lane_address(0, REG_CONTROL), part_regs[0].control | 32'h2);
      sync_host();
      stop_generator_check();
      lrst_n = 0;
      sbrst_n = 0;
      #16.0;
      lrst_n = 1;
      #4.0;
      after_main_reset();
      sbrst_n = 1;
      read_reg(lane_address(0, REG_CONTROL), entry);
      wait_lclk(60);
      read_value(top_address(REG_LOG_COUNT + 0), value);
      expect_equal(value, 0, "LOG_COUNT after RX_RESET, lrst_n and sbrst_n");
      read_value(top_address(REG_TOP_STATUS), value);
      expect_equal(value[8], 1, "module 0 RX_ACTIVE after RX_RESET, lrst_n and sbrst_n");

      calibrate(2);
      loop_and_bring_up(8'h01, mixed);
      sprinkle(0, 10, 12, 9);
      wait_words(0, 150);
      settle_records();
      check_log_exact(0);
      write(lane_address(0, REG_CONTROL), part_regs[0].control | 32'h2);
      sync_host();
      blank[0] = 1;
      receive[0].reset_receive();
      sbrst_n = 0;
      #20.0;
      sbrst_n = 1;
      write(lane_address(0, REG_CONTROL), part_regs[0].control & ~32'h2);
      quiet_end(0);
      wait_lclk(40);
      sprinkle(0, 10, 12, 9);
      wait_words(0, 150);
      settle_records();
      check_log_exact(0);
      check_lane(0, 7);
    endtask

    task test_resets_all();
      power_on();
      for (int round = 0; round < 8; round++)
        reset_round(round, 1);
      calibrate(3);
      loop_and_bring_up(8'h01, mixed);
      sprinkle(0, 10, 12, 9);
      wait_words(0, 150);
      settle_records();
      check_log_exact(0);
      check_lane(0, 2);
      with_rx_reset();
    endtask

    // RCLK STOP
    task one_point_sweep(input logic [7:0] modules, output logic [31:0] status);
      write(top_address(REG_SWEEP_MODULES), {24'h0, modules});
      write(top_address(REG_SWEEP_RANGE), {4'h0, 4'd3, 4'h0, 4'd3, 3'h0, 5'd1, 3'h0, 5'd1});
      write(top_address(REG_SWEEP_TIMING), {16'(SWEEP_SETTLE), 16'(SWEEP_DWELL)});
      write(top_address(REG_SWEEP_START), 32'h1);
      do begin
        wait_lclk(40);
        read_value(top_address(REG_SWEEP_STATUS), status);
      end while (status[0]);
    endtask

    task read_point(input int n, input int point, output logic [127:0] word);
      request_entry entry;
      entry = make_request(OP_MARGIN, {n[2:0], 9'(point), 3'h0, 9'd0}, $sformatf("margin %0d", n));
      post(entry);
      wait_answer(entry);
      word = {entry.answer[4], entry.answer[3], entry.answer[2], entry.answer[1]};
    endtask

    function logic [15:0] locked_lanes(input int n);
      logic [15:0] lanes;
      for (int lane = 0; lane < 16; lane++)
        lanes[lane] = receive[n].lanes[lane].state == LOCKED;
      return lanes;
    endfunction

    // RCLK stops once the sender has handed over the next request.
    task stop_after_send(input int n);
      wait (sender_busy);
      wait (!sender_busy);
      rclk_run[n] = 0;
    endtask

    task pause_after_send(input int n, input int cycles);
      stop_after_send(n);
      wait_lclk(cycles);
      rclk_run[n] = 1;
    endtask

    // A pause shorter than the idle time, over the request's arrival at the partition: the
    // receive side must do the request once RCLK runs again, and answer OK.
    task pause_over_requests(input int n, input int lane);
      snapshot_t result;
      sync_host();
      fork
        pause_after_send(n, 24);
      join_none
      snapshot(n, lane, result);
      wait_lclk(20);
      fork
        pause_after_send(n, 24);
      join_none
      write(lane_address(n, REG_COMMAND), 32'h0, STATUS_OK);
      sync_host();
      wait_lclk(20);
    endtask

    // RCLK gives one or two edges while a snapshot request is up and then stops past its time-out,
    // so that the receive side has taken the request but not answered. That answer must be
    // ignored: the SNAP_* registers and STATUS keep the last completed snapshot. With held set,
    // RCLK gives just the edges that raise the answer and stops again, and a second snapshot then
    // finds the old answer still up and times out as well. The lane goes dead in between, so that
    // a late capture would read differently.
    task late_answer(input int n, input int lane, input bit held);
      snapshot_t    completed;
      request_entry entry;
      request_entry reads [5];
      request_entry status;
      logic [31:0]  locked_before;
      dead_lanes[n][lane] = 0;
      wait_words(n, 30);
      snapshot(n, lane, completed);
      read_value(lane_address(n, REG_STATUS), locked_before);
      dead_lanes[n][lane] = 1;
      wait_words(n, 20);
      fork
        stop_after_send(n);
      join_none
      write_reg(lane_address(n, REG_SNAPSHOT), lane, STATUS_RX_UNAVAILABLE, entry);
      wait (!rclk_run[n]);
      wait_lclk(24);
      rclk_run[n] = 1;
      repeat (held ? 1 : 2)
        @(posedge rclk[n]);
      rclk_run[n] = 0;
      wait_answer(entry);
      rclk_run[n] = 1;
      if (held) begin
        repeat (2)
          @(posedge rclk[n]);
        rclk_run[n] = 0;
        write_reg(lane_address(n, REG_SNAPSHOT), lane, STATUS_RX_UNAVAILABLE, entry);
        wait_answer(entry);
        rclk_run[n] = 1;
      end
      wait_lclk(40);
      for (int k = 0; k < 5; k++)
        read_reg(lane_address(n, REG_SNAP_BITS_LO + k), reads[k]);
      read_reg(lane_address(n, REG_STATUS), status);
      wait_answer(status);
      expect_equal({reads[1].answer[1][15:0], reads[0].answer[1]}, completed.bits,
                   $sformatf("module %0d SNAP_BITS after a late answer", n));
      expect_equal({reads[3].answer[1][15:0], reads[2].answer[1]}, completed.errs,
                   $sformatf("module %0d SNAP_ERRS after a late answer", n));
      expect_equal(reads[4].answer[1], {16'(completed.drops), 9'h0, completed.lock_lost, completed.overflow,
                                        completed.locked, 4'(lane)},
                   $sformatf("module %0d SNAP_STATUS after a late answer", n));
      expect_equal(status.answer[1][31:16], locked_before[31:16],
                   $sformatf("module %0d STATUS lanes LOCKED after a late answer", n));
      dead_lanes[n][lane] = 0;
      wait_words(n, 30);
    endtask

    // RCLK stops the given number of LCLK cycles after the sweep drives module n's point, just
    // before its window opens or during its dwell. The module cannot answer, so it is skipped at
    // that point after the time-out, and its map word keeps the 255s of the first sweep.
    task window_time_out(input int n, input int delay, input string step);
      logic [31:0]  status;
      logic [127:0] word;
      model_hold[n] = 1;
      fork
        begin
          wait ({ctl_phase[n], ctl_vref[n]} == {5'd1, 4'd3});
          wait_lclk(delay);
          rclk_run[n] = 0;
        end
      join_none
      one_point_sweep(8'(1 << n), status);
      expect_equal(status[15:8], 8'(1 << n),
                   $sformatf("SWEEP_STATUS skipped after no answer to the %0s", step));
      rclk_run[n] = 1;
      wait_lclk(60);
      read_point(n, point_index(1, 3), word);
      expect_equal(&word, 1, $sformatf("module %0d map word kept after no answer to the %0s", n, step));
    endtask

    task test_rclk_stop();
      longint       posted_at;
      logic [31:0]  value;
      logic [127:0] word;
      snapshot_t    result;
      request_entry entry;
      power_on();
      calibrate(3);
      loop_and_bring_up(8'h1C, mixed);
      sprinkle(2, 10, 8, 17);
      sprinkle(3, 10, 8, 17);
      sprinkle(4, 10, 8, 17);

      // a first sweep writes 255 into module 3's map at point (1, 3)
      point_kind[3][point_index(1, 3)] = POINT_CLOSED;
      point_lanes[3][point_index(1, 3)] = 16'hFFFF;
      wait_words(3, 200);
      settle_records();
      model_hold[3] = 1;
      model_hold[4] = 1;
      one_point_sweep(8'h18, value);
      wait_lclk(SWEEP_SETTLE + 20);
      model_hold[3] = 0;
      model_hold[4] = 0;
      rebase_bits(3, 0);
      rebase_bits(4, 0);
      point_kind[3][point_index(1, 3)] = POINT_CLEAN;
      read_point(3, point_index(1, 3), word);
      expect_equal(word[63:0], 64'hFFFF_FFFF_FFFF_FFFF, "module 3 map at the closed point");

      // stop module 3's RCLK mid-traffic, just after some records
      sprinkle(3, 5, 3, 7);
      wait_words(3, 30);
      wait_lclk(30);

      // A snapshot that lands before RX_IDLE rises gets no answer from the receive side, so it
      // times out. The acknowledge that comes once RCLK runs again must not disturb the next one.
      rclk_run[3] = 0;
      posted_at = lclk_edges;
      write_reg(lane_address(3, REG_SNAPSHOT), 32'h2, STATUS_RX_UNAVAILABLE, entry);
      wait_answer(entry);
      expect_range(lclk_edges - posted_at, 256, 600, "LCLK cycles to the answer of a snapshot that timed out");
      wait_lclk(60);
      read_value(lane_address(3, REG_STATUS), value);
      expect_equal(value[1], 1, "module 3 STATUS.RX_IDLE with RCLK stopped");
      read_value(top_address(REG_TOP_STATUS), value);
      expect_equal(value[7:0], 8'h08, "TOP_STATUS RX_IDLE with module 3 stopped");
      write_reg(lane_address(3, REG_SNAPSHOT), 32'h2, STATUS_RX_UNAVAILABLE, entry);
      write_reg(lane_address(3, REG_COMMAND), 32'h2, STATUS_RX_UNAVAILABLE, entry);
      check_log_exact(2);
      check_log_exact(3);

      // a sweep skips module 3 and keeps its map word
      model_hold[4] = 1;
      one_point_sweep(8'h18, value);
      expect_equal(value[15:8], 8'h08, "SWEEP_STATUS modules skipped");
      wait_lclk(SWEEP_SETTLE + 20);
      model_hold[4] = 0;
      rebase_bits(4, 0);
      read_point(3, point_index(1, 3), word);
      expect_equal(word[63:0], 64'hFFFF_FFFF_FFFF_FFFF, "module 3 map word kept while skipped");
      read_point(4, point_index(1, 3), word);
      expect_equal(word, 0, "module 4 map at the clean point");

      // RCLK resumes with the words held in the PHY, and checking goes on
      rclk_run[3] = 1;
      wait_lclk(60);
      read_value(lane_address(3, REG_STATUS), value);
      expect_equal(value[1], 0, "module 3 STATUS.RX_IDLE after RCLK resumed");
      check_lane(3, 5);
      read_value(lane_address(3, REG_STATUS), value);
      expect_equal(value[31:16], locked_lanes(3), "module 3 STATUS lanes LOCKED after the snapshot");
      sprinkle(3, 10, 8, 17);
      sprinkle(4, 10, 8, 17);
      wait_words(3, 200);
      settle_records();
      check_log_exact(3);
      check_log_exact(4);
      check_lane(3, 11);

      // requests across a short RCLK pause, and answers that come after the time-out
      loop_and_bring_up(8'h01, mixed);
      pause_over_requests(0, 6);
      late_answer(0, 5, 0);
      late_answer(0, 5, 1);
      late_answer(3, 9, 1);
      check_lane(0, 5);
      check_lane(3, 9);

      // every module's RCLK stops, and each module shows idle until it runs again
      foreach (rclk_run[n])
        rclk_run[n] = 0;
      wait_lclk(60);
      read_value(top_address(REG_TOP_STATUS), value);
      expect_equal(value[7:0], 8'hFF, "TOP_STATUS RX_IDLE with every RCLK stopped");
      foreach (rclk_run[n])
        rclk_run[n] = 1;
      wait_lclk(60);
      read_value(top_address(REG_TOP_STATUS), value);
      expect_equal(value[7:0], 8'h00, "TOP_STATUS RX_IDLE with every RCLK running");

      // windows that get no answer, and a settle and dwell of 0
      window_time_out(3, SWEEP_SETTLE - 8, "open");
      window_time_out(3, SWEEP_SETTLE + 20, "close");
      model_hold[3] = 1;
      write(top_address(REG_SWEEP_TIMING), 32'h0);
      write(top_address(REG_SWEEP_START), 32'h1);
      do begin
        wait_lclk(20);
        read_value(top_address(REG_SWEEP_STATUS), value);
      end while (value[0]);
      expect_equal(value[15:8], 0, "SWEEP_STATUS modules skipped with a settle and dwell of 0");
      read_point(3, point_index(1, 3), word);
      expect_equal(|word, 0, "module 3 map written with a settle and dwell of 0");
    endtask

    // SATURATION AND TIMESTAMP WRAP
    localparam longint PRESET_VALUE = 64'h0000_FFFF_FFFF_FFFF - 16 * 150 - 5;

    localparam logic [7:0] OVERFLOW_MODULES = 8'h51;

    task test_saturation();
      snapshot_t result;
      longint    stamp;
      power_on();
      calibrate(3);
      remote_loopback(OVERFLOW_MODULES, 1);
      for (int n = 0; n < 8; n++)
        blank[n] |= OVERFLOW_MODULES[n];
      wait_lclk(12);
      for (int n = 0; n < 8; n++)
        if (OVERFLOW_MODULES[n]) begin
          for (int lane = 0; lane < 16; lane++)
            set_lane(n, lane, PAT_PRBS31);
          start_generators(n);
          apply(n);
          write(lane_address(n, REG_PRESET_LO), PRESET_VALUE[31:0]);
          write(lane_address(n, REG_PRESET_HI), {16'h0, PRESET_VALUE[47:32]});
          write(lane_address(n, REG_COMMAND), 32'h6, STATUS_OK);
          foreach (receive[n].lanes[lane])
            receive[n].lanes[lane].preset_counts(PRESET_VALUE);
        end
      sync_host();
      for (int n = 0; n < 8; n++)
        if (OVERFLOW_MODULES[n])
          quiet_end(n);
      clear_log(OVERFLOW_MODULES);
      sync_host();
      sprinkle(6, 10, 30, 9, 1);
      wait_words(6, 60);
      check_lane(6, 2);
      wait_words(6, 200);
      settle_records();
      check_log_exact(6);
      check_settled(OVERFLOW_MODULES, 1);

      // the timestamp wraps, and every log counts the wrap
      write(top_address(REG_TS_LOAD_LO), 32'hFFFF_F830);
      write(top_address(REG_TS_LOAD_HI), 32'h0000_00FF);
      sync_host();
      new_epoch();
      wait_lclk(20);
      calibrate(3);
      sprinkle(6, 10, 40, 41, 1);
      sprinkle(0, 10, 40, 41, 1);
      read_timestamp(stamp);
      wait_lclk(int'(64'h100_0000_0000 - stamp) + 100);
      foreach (logs[n])
        logs[n].wraps++;
      calibrate(2);
      wait_words(6, 1000);
      settle_records();
      check_log_exact(6);
      check_log_exact(0);
    endtask

    // At one rate the lag is fixed by the clock phases, so stamp minus formed count is one value
    // within the specification's range of four, whatever the deskew. A spread of one cycle is
    // allowed for the synchronizer, and a low stamp bit that depends on a high one shows as two.
    task lag_range(input int n, input int from_epoch, output longint lowest, output longint highest);
      longint offset;
      offset = aligned_offset.exists(from_epoch) ? aligned_offset[from_epoch] : 0;
      lowest = 64'sd1 <<< 60;
      highest = -(64'sd1 <<< 60);
      for (int k = logs[n].first; k < receive[n].logged.size(); k++) begin
        longint lag;
        if (from_epoch >= 0 && receive[n].logged[k].epoch != from_epoch)
          continue;
        lag = receive[n].logged[k].stamp - receive[n].logged[k].lclk_formed - offset;
        lowest = (lag < lowest) ? lag : lowest;
        highest = (lag > highest) ? lag : highest;
      end
    endtask

    task lag_spread(input int n, input int from_epoch = -1);
      longint lowest;
      longint highest;
      lag_range(n, from_epoch, lowest, highest);
      expect_range(highest - lowest, 0, 1, $sformatf("module %0d spread of stamp lag", n));
    endtask

    // The stamp is the count brought across the crossing, so a load moves it by exactly as much as
    // it moves the count. Each epoch's lag is taken against a timestamp read made on the same phase
    // of every clock, which moves with the count alone.
    task lag_across_load(input int n, input int unloaded, input int loaded);
      longint lowest [2];
      longint highest [2];
      lag_range(n, unloaded, lowest[0], highest[0]);
      lag_range(n, loaded, lowest[1], highest[1]);
      expect_equal(lowest[1], lowest[0], $sformatf("module %0d least stamp lag after a load", n));
      expect_equal(highest[1], highest[0], $sformatf("module %0d greatest stamp lag after a load", n));
    endtask

    // ROTATED LANE SETTINGS
    // Modules 1 to 6 rotate each lane's pattern and deskew from module to module, so that a lane's
    // generator and checker meet most patterns and every delay tap somewhere.
    localparam logic [7:0] ROTATED_MODULES = 8'h7E;

    int rotated_pattern [8][16];
    int rotated_deskew [8][16];

    function logic [15:0] rotated_user(input int n);
      return 16'hA5C3 ^ 16'(n << 8);
    endfunction

    function void rotate_settings();
      for (int n = 1; n < 7; n++)
        for (int lane = 0; lane < 16; lane++) begin
          rotated_pattern[n][lane] = (lane + 3 * n) % 8;
          rotated_deskew[n][lane] = (lane + n + 5) % 8;
        end
      for (int n = 1; n < 7; n += 2)
        rotated_pattern[n][9] = PAT_USER;
      for (int n = 2; n < 7; n += 2) begin
        rotated_pattern[n][12] = PAT_PRBS7;
        rotated_pattern[n][1] = PAT_WALK1;
      end
    endfunction

    task bring_up_rotated();
      for (int n = 1; n < 7; n++)
        blank[n] = 1;
      wait_lclk(12);
      for (int n = 1; n < 7; n++) begin
        write(lane_address(n, REG_USER_WORD), {16'h0, rotated_user(n)});
        for (int lane = 0; lane < 16; lane++)
          set_lane(n, lane, rotated_pattern[n][lane], 1, 0, rotated_deskew[n][lane]);
        start_generators(n);
        apply(n);
        clear_counts(n);
      end
      sync_host();
      for (int n = 1; n < 7; n++)
        quiet_end(n);
    endtask

    // A generator setting that changes while its checker keeps the applied one. The transmit check
    // pauses over the write, since the bench cannot see the edge at which it lands.
    task send_instead(input int n, input int lane, input int pattern);
      tx_settle[n] = 100000;
      tx_start_pending[n][lane] = 0;
      set_lane(n, lane, pattern, 1, 0, rotated_deskew[n][lane]);
      sync_host();
      tx_settle[n] = 8;
    endtask

    task send_user_word(input int n, input logic [15:0] word);
      tx_settle[n] = 100000;
      write(lane_address(n, REG_USER_WORD), {16'h0, word});
      sync_host();
      tx_settle[n] = 8;
    endtask

    // Lock is taken again from words that differ from the checker's seed rule, and from a walk that
    // starts after zeros. The counts then stop with every lane unlocked, so the cycle at which each
    // lane locked shows in its exact bit count.
    task relock_rotated();
      for (int n = 1; n < 7; n += 2)
        for (int round = 0; round < 2; round++) begin
          send_user_word(n, ~rotated_user(n));
          wait_lclk(20 + round);
          send_user_word(n, rotated_user(n));
          wait_lclk(30);
        end

      // lane 1 walks again under a blank of the module's receive words, so that its first one-hot
      // word moves over the bits from one round and module to the next
      for (int round = 0; round < 4; round++)
        for (int k = 0; k < 4; k++) begin
          int n;
          n = (k == 0) ? 1 : 2 * k;
          send_instead(n, 1, PAT_WALK0);
          wait_lclk(10);
          blank[n] = 1;
          send_instead(n, 1, PAT_WALK1);
          wait_lclk(12 + 4 * round + k);
          blank[n] = 0;
          wait_lclk(30);
        end

      // stop every lane: heavy errors unlock each checker, and a PRBS7 checker that saw a
      // constant word before the zeros must refuse them as a seed
      stop_generator_check();
      for (int n = 1; n < 7; n++)
        for (int lane = 0; lane < 16; lane++)
          case (rotated_pattern[n][lane])
            PAT_WALK1: set_lane(n, lane, PAT_WALK0, 1, 0, rotated_deskew[n][lane]);
            PAT_PRBS7: set_lane(n, lane, PAT_USER, 1, 0, rotated_deskew[n][lane]);
            default:   set_lane(n, lane, PAT_OFF, 1, 0, rotated_deskew[n][lane]);
          endcase

      // Module 0 runs PRBS7 on lanes 0, 4, 8 and 12. The last 7 bits of its user word on the wire
      // are zero and some before them are not, so its checkers refuse every word of it and then
      // the zeros after it.
      write(lane_address(0, REG_USER_WORD), 32'h0000_01A5);
      for (int lane = 0; lane < 16; lane++)
        set_lane(0, lane, (mixed[lane] == PAT_PRBS7) ? PAT_USER : PAT_OFF, 1, 0, lane % 8);
      sync_host();
      wait_lclk(30);
      for (int lane = 0; lane < 16; lane++)
        if (mixed[lane] == PAT_PRBS7)
          set_lane(0, lane, PAT_OFF, 1, 0, lane % 8);
      for (int n = 1; n < 7; n++) begin
        for (int lane = 0; lane < 16; lane++)
          if (rotated_pattern[n][lane] == PAT_PRBS7)
            set_lane(n, lane, PAT_OFF, 1, 0, rotated_deskew[n][lane]);
        sync_host();
        wait_lclk(n);
      end
      wait_lclk(60);
      check_settled(ROTATED_MODULES | 8'h01, 1);
    endtask

    // LATENCY
    task test_latency();
      int          deskew [16];
      int          skewed [16];
      int          from_reset;
      int          loaded;
      for (int lane = 0; lane < 16; lane++) begin
        deskew[lane] = lane % 8;
        skewed[lane] = (lane + 4) % 8;
        lane_delay[0][lane] = (3 * lane) % 8;
        lane_delay[7][lane] = (5 * lane + 1) % 8;
      end
      rotate_settings();
      power_on();

      // stamps of the count from reset
      remote_loopback(8'hFF, 1);
      bring_up(0, mixed, deskew);
      bring_up(7, prbs31_all, skewed);
      bring_up_rotated();
      clear_log(8'hFF);
      from_reset = epoch;
      wait_lclk(30);
      for (int n = 0; n < 8; n++)
        sprinkle(n, 10, 12, 7, 3);
      calibrate(3);
      align_offset();
      settle_records();

      // stamps above 2^32, with both values of every low bit
      write(top_address(REG_TS_LOAD_LO), 32'h0F0F_0000);
      write(top_address(REG_TS_LOAD_HI), 32'h0000_005B);
      sync_host();
      new_epoch();
      loaded = epoch;
      wait_lclk(20);
      calibrate(6);
      sprinkle(0, 10, 48, 7, 1);
      sprinkle(7, 10, 48, 7, 1);
      for (int n = 1; n < 7; n++)
        sprinkle(n, 10, 16, 7, 1);
      align_offset();
      calibrate(6);
      wait_words(0, 360);
      settle_records();
      calibrate(4);
      $display("BENCH NOTE timestamp offset bracket %0d to %0d", offset_low[epoch], offset_high[epoch]);
      for (int n = 0; n < 8; n++)
        check_log_exact(n);
      for (int n = 0; n < 8; n++) begin
        lag_spread(n, from_reset);
        lag_spread(n, loaded);
        lag_across_load(n, from_reset, loaded);
      end
      relock_rotated();
    endtask

    // PATTERNS, LOOPBACK AND PACKET HANDLING
    logic [3:0] unknown_opcodes [5] = '{4'h0, 4'h6, 4'h7, 4'h8, 4'hE};

    task test_patterns();
      int           pattern [16];
      request_entry entry;
      snapshot_t    result;
      logic [31:0]  value;
      power_on();
      calibrate(3);

      // each RW register reads back twice, with other data on the bus in between, on every module
      for (int n = 0; n < 8; n++) begin
        write(lane_address(n, REG_USER_WORD), 32'h0000_3C00 | n);
        write(lane_address(n, REG_PRESET_LO), 32'hC3A5_0000 | n);
        write(lane_address(n, REG_PRESET_HI), 32'h0000_5A00 | n);
      end
      for (int k = 0; k < 2; k++)
        for (int n = 0; n < 8; n++) begin
          read_reg(lane_address(n, REG_USER_WORD), entry);
          read_reg(lane_address(n, REG_PRESET_LO), entry);
          read_reg(lane_address(n, REG_PRESET_HI), entry);
          read_reg(lane_address(n, REG_CONTROL), entry);
        end
      sync_host();
      remote_loopback(8'h03, 1);

      // every pattern code on module 0
      quiet_begin(0);
      write(lane_address(0, REG_USER_WORD), 32'h0000_A5C3);
      for (int lane = 0; lane < 16; lane++)
        set_lane(0, lane, lane % 8, 1, 0, lane / 8);
      start_generators(0);
      apply(0);
      clear_counts(0);
      quiet_end(0);

      // bit slip on module 1: the PHY shifts lanes by bits and the checkers slip them back
      for (int lane = 0; lane < 16; lane++)
        bit_shift[1][lane] = (lane * 3) % 16;
      dead_lanes[1] = 16'h8000;
      quiet_begin(1);
      write(lane_address(1, REG_USER_WORD), 32'h0000_A5C3);
      for (int lane = 0; lane < 13; lane++)
        set_lane(1, lane, (lane < 8) ? PAT_USER : lane % 6, 1, (lane == 7) ? 0 : (lane * 3) % 16);
      set_lane(1, 13, PAT_WALK0);
      set_lane(1, 14, PAT_WALK1);
      set_lane(1, 15, PAT_PRBS23);
      start_generators(1);
      apply(1);
      clear_counts(1);

      // the checkers of lanes 13 and 14 keep walking patterns while their generators send PRBS7,
      // which never gives a one-hot or one-cold word
      tx_start_pending[1][13] = 0;
      tx_start_pending[1][14] = 0;
      tx_settle[1] = 100000;
      set_lane(1, 13, PAT_PRBS7);
      set_lane(1, 14, PAT_PRBS7);
      sync_host();
      tx_settle[1] = 8;
      quiet_end(1);
      clear_log(8'h03);
      sync_host();
      wait_lclk(60);

      for (int lane = 0; lane < 16; lane++) begin
        snapshot(0, lane, result);
        expect_equal(result.locked, lane % 8 != PAT_OFF, $sformatf("module 0 lane %0d LOCKED", lane));
      end
      for (int lane = 0; lane < 16; lane++) begin
        snapshot(1, lane, result);
        expect_equal(result.locked, lane != 7 && lane < 13, $sformatf("module 1 lane %0d LOCKED", lane));
      end

      // INJECT on lanes 0, 1 and 9 at bit 7
      inject_bit[0] = 7;
      inject_expected[0][0] = 1;
      inject_expected[0][1] = 1;
      inject_expected[0][9] = 1;
      write(lane_address(0, REG_INJECT), 32'h0007_0203);
      sync_host();
      sprinkle(0, 10, 10, 13, 3);
      sprinkle(1, 10, 10, 13, 3);
      wait_words(0, 200);
      settle_records();
      check_log_exact(0);
      check_log_exact(1);
      check_lane(0, 9);

      // LOOPBACK without RX_RESET must not reach the receive clock root
      for (int n = 2; n < 8; n++)
        write(lane_address(n, REG_CONTROL), 32'h4);
      sync_host();
      wait_lclk(10);
      for (int n = 2; n < 8; n++) begin
        read_value(lane_address(n, REG_STATUS), value);
        expect_equal(value[2], 0, $sformatf("module %0d STATUS.LOOPBACK_ON without RX_RESET", n));
        write(lane_address(n, REG_CONTROL), 32'h0);
      end

      // LOOPBACK and RX_RESET cleared in one write leave the root on LCLK
      for (int n = 5; n < 8; n++) begin
        write(lane_address(n, REG_CONTROL), 32'h2);
        write(lane_address(n, REG_CONTROL), 32'h6);
      end
      sync_host();
      wait_lclk(10);
      for (int n = 5; n < 8; n++)
        write(lane_address(n, REG_CONTROL), 32'h0);
      sync_host();
      wait_lclk(10);
      for (int n = 5; n < 8; n++) begin
        read_value(lane_address(n, REG_STATUS), value);
        expect_equal(value[2], 1, $sformatf("module %0d STATUS.LOOPBACK_ON after both bits cleared together", n));
        write(lane_address(n, REG_CONTROL), 32'h2);
      end
      sync_host();
      wait_lclk(10);
      for (int n = 5; n < 8; n++) begin
        read_value(lane_address(n, REG_STATUS), value);
        expect_equal(value[2], 0, $sformatf("module %0d STATUS.LOOPBACK_ON under RX_RESET alone", n));
        write(lane_address(n, REG_CONTROL), 32'h0);
      end

      // near-end loopback on modules 2 and 4, with no PHY behind them
      for (int n = 2; n <= 4; n += 2) begin
        write(lane_address(n, REG_CONTROL), 32'h2);
        write(lane_address(n, REG_CONTROL), 32'h6);
        for (int lane = 0; lane < 16; lane++)
          set_lane(n, lane, PAT_PRBS15);
      end
      sync_host();
      for (int n = 2; n <= 4; n += 2) begin
        receive[n].reset_receive();
        near_end[n] = 1;
        receive[n].near_switch = 1;
        capture_config(n);
        for (int lane = 0; lane < 16; lane++)
          tx_start_pending[n][lane] = 1;
        write(lane_address(n, REG_CONTROL), 32'h5);
      end
      quiet_end(2);
      quiet_end(4);
      wait_lclk(40);
      for (int n = 2; n <= 4; n += 2) begin
        read_value(lane_address(n, REG_STATUS), value);
        expect_equal(value[2], 1, $sformatf("module %0d STATUS.LOOPBACK_ON", n));
        expect_equal(value[0], 1, $sformatf("module %0d STATUS.RX_ACTIVE", n));
      end
      clear_log(8'h14);
      for (int n = 2; n <= 4; n += 2) begin
        inject_bit[n] = n - 1;
        inject_expected[n][n + 2] = 1;
        write(lane_address(n, REG_INJECT), {12'h0, 4'(n - 1), 16'h1 << (n + 2)});
      end
      sync_host();
      settle_records();
      for (int n = 2; n <= 4; n += 2) begin
        check_log_exact(n);
        snapshot(n, n + 2, result, STATUS_OK, 40);
        expect_equal(result.errs, 1, $sformatf("module %0d lane %0d errors in near-end loopback", n, n + 2));
      end

      // register access rules
      read_reg(16'h9000, entry, STATUS_BAD_ADDRESS);
      read_reg(16'h0102, entry, STATUS_BAD_ADDRESS);
      read_reg(lane_address(2, 8'h0D), entry, STATUS_BAD_ADDRESS);
      read_reg(top_address(8'h05), entry, STATUS_BAD_ADDRESS);
      write(16'hF003, 32'h1, STATUS_BAD_ADDRESS);
      write(top_address(REG_TS_LO), 32'h1234, STATUS_OK);
      write(lane_address(0, REG_STATUS), 32'hFFFF_FFFF, STATUS_OK);
      for (int k = 0; k < 16; k++)
        read_reg(lane_address(0, 8'(k)), entry, part_regs[0].is_register(8'(k)) ? STATUS_OK : STATUS_BAD_ADDRESS);
      read_reg(top_address(REG_TS_LOAD_HI), entry);
      read_reg(top_address(REG_LOG_CLEAR), entry);
      read_reg(top_address(REG_SWEEP_START), entry);
      read_reg(top_address(REG_SWEEP_RANGE), entry);
      read_reg(top_address(REG_SWEEP_TIMING), entry);

      // every module sees the high register bits: with one set, USER_WORD's address is a bad one
      for (int n = 0; n < 8; n++) begin
        for (int b = 5; b < 8; b++) begin
          write(lane_address(n, REG_USER_WORD | 8'(1 << b)), 32'h0000_5A5A, STATUS_BAD_ADDRESS);
          read_reg(lane_address(n, REG_USER_WORD | 8'(1 << b)), entry, STATUS_BAD_ADDRESS);
        end
        read_reg(lane_address(n, REG_USER_WORD), entry);
      end
      sync_host();

      // unknown opcodes get an error packet
      for (int k = 0; k < 5; k++) begin
        logic [3:0] opcode;
        opcode = unknown_opcodes[k];
        entry = make_request(opcode, 24'h00_1234, $sformatf("opcode %h", opcode));
        post(entry);
      end
      sync_host();

      // a word without sop is dropped, and a new sop drops the request in progress
      send_raw(32'h2000_8041, 0);
      send_raw({OP_WRITE, 4'h5, 8'h00, lane_address(0, REG_USER_WORD)}, 1);
      read_reg(lane_address(0, REG_USER_WORD), entry);
      wait_answer(entry);
      expect_equal(entry.answer[1], 32'h0000_A5C3, "USER_WORD after a write cut by a new sop");
      wait_lclk(60);
      expect_equal(outstanding.size(), 0, "responses outstanding");

      // the partner die stops looping when asked
      remote_loopback(8'h02, 0);
      wait_lclk(60);
      snapshot(1, 2, result, STATUS_OK, 0);
    endtask

    // A change from PRBS31 or PRBS23 to PRBS7 while enabled, timed from the kept stream so that it
    // lands where the newest 7 history bits are all zero. A write lands a fixed number of words after
    // it is posted, give or take one or two with the phase of SBCLK, so each change is aimed at a dead
    // history with the most frequent delay so far. The lane must then go on from the seed, and
    // elsewhere from its history.
    task prbs_shorter_change(input int n, input int lane, input int longer, inout int latencies [64],
                             inout int latency, inout int dead, inout int live);
      logic [30:0] history_start;
      logic [30:0] history;
      logic [15:0] predicted [$];
      logic [15:0] word;
      logic [15:0] expected;
      int          start;
      int          target;
      int          posted_at;
      int          landed;
      history_start = tx_history[n][lane];
      history = history_start;
      start = tx_kept[n].size();
      target = -1;
      for (int k = 0; k < 1200; k++) begin
        predicted.push_back(prbs_word(longer, history));
        if (target < 0 && k >= latency + 4 && predicted[k][15:9] == 7'h00)
          target = k + 1;
      end
      if (target < 0) begin
        fail($sformatf("module %0d lane %0d: no dead PRBS7 history ahead", n, lane));
        return;
      end
      while (tx_kept[n].size() < start + target - latency)
        wait_lclk(1);
      tx_settle[n] = 100000;
      posted_at = tx_kept[n].size();
      set_lane(n, lane, PAT_PRBS7, 0);
      sync_host();
      wait_lclk(12);
      landed = -1;
      for (int i = start; i < tx_kept[n].size() && landed < 0; i++)
        if (tx_kept[n][i][16 * lane +: 16] != predicted[i - start])
          landed = i;
      checks++;
      if (landed < 0) begin
        fail($sformatf("module %0d lane %0d: the change to PRBS7 never showed", n, lane));
        return;
      end
      if (landed - posted_at < 64)
        latencies[landed - posted_at]++;
      foreach (latencies[i])
        if (latencies[i] > latencies[latency])
          latency = i;
      while (tx_kept[n].size() < landed + 8)
        wait_lclk(1);
      // history before the first PRBS7 word: the seed where its newest 7 bits are zero
      history = history_start;
      for (int i = start; i < landed; i++)
        history = append_word(history, predicted[i - start]);
      if ((history & prbs_mask(PAT_PRBS7)) == 0) begin
        dead++;
        history = generator_seed(lane);
      end
      else
        live++;
      for (int i = landed; i < landed + 8; i++) begin
        word = tx_kept[n][i][16 * lane +: 16];
        expected = prbs_word(PAT_PRBS7, history);
        checks++;
        if (word != expected) begin
          fail($sformatf("module %0d lane %0d: word %0d after PRBS%0d to PRBS7 is %h, the rule gives %h", n,
                         lane, i - landed, longer == PAT_PRBS31 ? 31 : 23, word, expected));
          break;
        end
      end
      tx_settle[n] = 8;
      wait_lclk(8);
      tx_settle[n] = 100000;
      set_lane(n, lane, longer, 0);
      sync_host();
      wait_lclk(4);
      tx_settle[n] = 8;
      wait_lclk(8);
    endtask

    task test_prbs_shorter();
      int latencies [64];
      int latency;
      int dead;
      int live;
      power_on();
      for (int lane = 0; lane < 16; lane++)
        set_lane(0, lane, lane < 8 ? PAT_PRBS31 : PAT_PRBS23, 0);
      start_generators(0);
      sync_host();
      wait_lclk(20);
      tx_kept[0].delete();
      tx_keep[0] = 1;
      foreach (latencies[i])
        latencies[i] = 0;
      latency = 0;
      dead = 0;
      live = 0;
      for (int k = 0; k < 48 && dead < 6; k++)
        prbs_shorter_change(0, (k % 2) * 8 + (k / 2) % 8, (k % 2) ? PAT_PRBS23 : PAT_PRBS31, latencies, latency,
                            dead, live);
      tx_keep[0] = 0;
      tx_kept[0].delete();
      $display("BENCH NOTE prbs_shorter: %0d changes to PRBS7 on a dead history, %0d on a live one", dead, live);
      checks++;
      if (dead < 6)
        fail($sformatf("prbs_shorter: only %0d changes landed on a dead history", dead));
    endtask

    `include "bench_checker.sv"
    `include "bench_sideband.sv"
    `include "bench_snapshot.sv"

    // A run can take several tests, separated by commas, one after the other.
    task run_test();
      string names [$];
      int    start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      foreach (names[i])
        run_one(names[i]);
    endtask

    task run_one(input string name);
      case (name)
        "workload":     test_workload();
        "rate_switch":  test_rate_switch();
        "margin_sweep": test_margin_sweep();
        "log_readback": test_log_readback();
        "reset_lrst":   test_reset_lrst();
        "reset_sbrst":  test_reset_sbrst();
        "reset_rx":     test_reset_rx();
        "resets_all":   test_resets_all();
        "rclk_stop":    test_rclk_stop();
        "saturation":   test_saturation();
        "latency":      test_latency();
        "patterns":     test_patterns();
        "margin_passes": test_margin_passes();
        "apply_relock": test_apply_relock();
        "powerup_request": test_powerup_request();
        "snapshot_timeout": test_snapshot_timeout();
        "prbs_shorter": test_prbs_shorter();
        default:        fail($sformatf("no test %s", name));
      endcase
    endtask
