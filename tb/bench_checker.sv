    // CHECKER RELOCK AFTER AN APPLY
    // The counts, flags and logs here are read against fixed values, not the model, since the
    // DUT relocks some words after the model takes a setting.
    snapshot_t relock_result [8][16];

    task relock_read(input logic [7:0] modules);
      request_entry reads [8][16][6];
      for (int lane = 0; lane < 16; lane++)
        for (int n = 0; n < 8; n++)
          if (modules[n]) begin
            write_reg(lane_address(n, REG_SNAPSHOT), lane, STATUS_OK, reads[n][lane][5]);
            for (int k = 0; k < 5; k++)
              read_reg(lane_address(n, REG_SNAP_BITS_LO + k), reads[n][lane][k]);
          end
      sync_host();
      for (int n = 0; n < 8; n++)
        if (modules[n])
          for (int lane = 0; lane < 16; lane++) begin
            relock_result[n][lane].bits = {reads[n][lane][1].answer[1][15:0], reads[n][lane][0].answer[1]};
            relock_result[n][lane].errs = {reads[n][lane][3].answer[1][15:0], reads[n][lane][2].answer[1]};
            relock_result[n][lane].lane = reads[n][lane][4].answer[1][3:0];
            relock_result[n][lane].locked = reads[n][lane][4].answer[1][4];
            relock_result[n][lane].overflow = reads[n][lane][4].answer[1][5];
            relock_result[n][lane].lock_lost = reads[n][lane][4].answer[1][6];
            relock_result[n][lane].drops = reads[n][lane][4].answer[1][31:16];
          end
    endtask

    task relock_expect(input int n, input int lane, input longint errs, input bit lock_lost,
                       input string after);
      snapshot_t result;
      result = relock_result[n][lane];
      checks++;
      if (result.errs != errs || !result.locked || result.lock_lost != lock_lost || result.drops != 0)
        fail($sformatf("module %0d lane %0d after %0s: errors %0d LOCKED %0d LOCK_LOST %0d drops %0d, expected errors %0d LOCKED 1 LOCK_LOST %0d drops 0",
                       n, lane, after, result.errs, result.locked, result.lock_lost, result.drops, errs,
                       lock_lost));
    endtask

    task relock_expect_log(input int n, input int count, input string after);
      logic [31:0] value;
      read_value(top_address(REG_LOG_COUNT + n), value);
      expect_equal(value, count, $sformatf("module %0d LOG_COUNT after %0s", n, after));
    endtask

    // Every lane locked, as a snapshot of lane 0 sees them.
    task relock_expect_locked(input logic [7:0] modules, input logic [15:0] lanes, input string when);
      logic [31:0] value;
      for (int n = 0; n < 8; n++)
        if (modules[n]) begin
          write(lane_address(n, REG_SNAPSHOT), 0, STATUS_OK);
          read_value(lane_address(n, REG_STATUS), value);
          expect_equal(value[31:16], lanes, $sformatf("module %0d lanes LOCKED %0s", n, when));
        end
    endtask

    // bring_up with a slip and deskew of each lane's own, on several modules at once
    int relock_pattern [8][16];
    int relock_slip [8][16];
    int relock_deskew [8][16];

    task relock_bring_up(input logic [7:0] modules);
      for (int n = 0; n < 8; n++)
        blank[n] |= modules[n];
      wait_lclk(12);
      for (int n = 0; n < 8; n++)
        if (modules[n]) begin
          for (int lane = 0; lane < 16; lane++)
            set_lane(n, lane, relock_pattern[n][lane], relock_pattern[n][lane] != PAT_OFF,
                     relock_slip[n][lane], relock_deskew[n][lane]);
          start_generators(n);
          apply(n);
          clear_counts(n);
        end
      sync_host();
      for (int n = 0; n < 8; n++)
        if (modules[n])
          quiet_end(n);
      wait_lclk(40);
      clear_log(modules);
      sync_host();
    endtask

    // Drops on four lanes of module 7: errors in the same words make each lane's slot overflow.
    task relock_drops();
      for (int k = 0; k < 60; k++)
        for (int lane = 2; lane < 16; lane += 4)
          schedule_error(7, 4 + k, lane, 16'h1 << ((k + lane) % 16));
      wait_words(7, 90);
      relock_read(8'h80);
      for (int lane = 2; lane < 16; lane += 4)
        expect_range(relock_result[7][lane].drops, 10, 59, $sformatf("module 7 lane %0d drops", lane));
    endtask

    task test_apply_relock();
      logic [31:0] value;
      logic [63:0] entries [$];
      power_on();
      remote_loopback(8'hFF, 1);

      // module 5 PRBS31 and module 3 PRBS7 with deskew 3 to 7, module 3 slipped; module 1
      // walking ones and zeros; module 7 PRBS15
      for (int lane = 0; lane < 16; lane++) begin
        relock_pattern[5][lane] = PAT_PRBS31;
        relock_slip[5][lane] = 0;
        relock_deskew[5][lane] = 3 + lane % 5;
        relock_pattern[3][lane] = PAT_PRBS7;
        relock_slip[3][lane] = 1 + lane % 15;
        relock_deskew[3][lane] = 3 + lane % 5;
        relock_pattern[1][lane] = lane % 2 == 0 ? PAT_WALK1 : PAT_WALK0;
        relock_slip[1][lane] = 0;
        relock_deskew[1][lane] = lane % 8;
        relock_pattern[7][lane] = PAT_PRBS15;
        relock_slip[7][lane] = 0;
        relock_deskew[7][lane] = lane % 4;
      end
      relock_bring_up(8'hAA);
      relock_expect_locked(8'hAA, 16'hFFFF, "after bring-up");

      // an apply that moves only the slip, with a clear
      for (int lane = 0; lane < 16; lane++)
        set_lane(5, lane, PAT_PRBS31, 1, 1 + lane % 15, relock_deskew[5][lane]);
      write(lane_address(5, REG_COMMAND), 32'h3, STATUS_OK);

      // a receive reset: the settings are 0 until the internal apply as it ends
      write(lane_address(3, REG_CONTROL), part_regs[3].control | 32'h2);
      sync_host();
      wait_lclk(100);
      write(lane_address(3, REG_CONTROL), part_regs[3].control & ~32'h2);

      // the walking streams go on at another word, one lane at a time
      for (int lane = 0; lane < 16; lane++) begin
        lane_delay[1][lane] = 1 + lane % 7;
        wait_lclk(16);
      end
      sync_host();
      wait_lclk(300);
      relock_read(8'h2A);
      for (int lane = 0; lane < 16; lane++) begin
        relock_expect(5, lane, 0, 0, $sformatf("an apply of SLIP %0d", 1 + lane % 15));
        relock_expect(3, lane, 0, 0, $sformatf("RX_RESET with SLIP %0d", relock_slip[3][lane]));
        relock_expect(1, lane, 8, 1, $sformatf("a walking stream moved by %0d words", 1 + lane % 7));
      end
      relock_expect_log(5, 0, "an apply of the slip");
      relock_expect_log(3, 0, "RX_RESET with a slip");
      relock_expect_log(1, 64, "walking streams moved");

      // PRESET, then APPLY and PRESET, each after drops
      write(lane_address(7, REG_PRESET_LO), 32'h0000_1000);
      write(lane_address(7, REG_PRESET_HI), 32'h0000_0000);
      for (int round = 0; round < 2; round++) begin
        relock_drops();
        write(lane_address(7, REG_COMMAND), round == 0 ? 32'h4 : 32'h5, STATUS_OK);
        sync_host();
        wait_lclk(60);
        relock_read(8'h80);
        for (int lane = 2; lane < 16; lane += 4)
          relock_expect(7, lane, 32'h1000, 0, round == 0 ? "PRESET" : "APPLY and PRESET");
      end

      // PATTERN codes 1 to 7 on modules 0 to 6: the record of the word compared before the apply
      // keeps the old code. The stream's change reaches lane 9's compare after the apply, behind
      // a delay of 7 words on the link and a deskew of 7.
      for (int n = 0; n < 7; n++) begin
        tx_settle[n] = 100000;
        write(lane_address(n, REG_CONTROL), part_regs[n].control & ~32'h1);
      end
      sync_host();
      for (int n = 0; n < 7; n++)
        for (int lane = 0; lane < 16; lane++) begin
          relock_pattern[n][lane] = lane == 9 ? PAT_PRBS7 : PAT_OFF;
          relock_slip[n][lane] = 0;
          relock_deskew[n][lane] = 7;
          lane_delay[n][lane] = 7;
        end
      relock_bring_up(8'h7F);
      for (int n = 0; n < 7; n++) begin
        request_entry command;
        for (int k = 0; k < 200; k++)
          schedule_error(n, 2 + k, 9, 16'h1 << (k % 16));
        wait_words(n, 12);
        tx_settle[n] = 100000;
        tx_start_pending[n][9] = 0;
        set_lane(n, 9, n + 1, 1, 0, 7);
        write_reg(lane_address(n, REG_COMMAND), 32'h1, STATUS_OK, command);
        wait_answer(command);
        error_at[n].delete();
        tx_settle[n] = 8;
      end
      wait_lclk(40);
      relock_read(8'h7F);
      for (int n = 0; n < 7; n++) begin
        expect_equal(relock_result[n][9].drops, 0, $sformatf("module %0d lane 9 drops", n));
        read_value(top_address(REG_LOG_COUNT + n), value);
        expect_range(value, 10, 255, $sformatf("module %0d LOG_COUNT over an apply of PATTERN %0d", n, n + 1));
        read_log(n, 0, value > 255 ? 255 : value, entries);
        foreach (entries[k]) begin
          checks++;
          if (entries[k][23:20] != 9 || entries[k][3:0] != PAT_PRBS7 || $countones(entries[k][19:4]) != 1)
            fail($sformatf("module %0d log entry %0d %h over an apply of PATTERN %0d: expected lane 9, a one-bit map and PRBS7's code",
                           n, k, entries[k][23:0], n + 1));
        end
      end
    endtask
