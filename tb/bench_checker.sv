    // CHECKER RELOCK AFTER AN APPLY
    // Counts, flags and logs are read against fixed values here, not against the model, which
    // takes a new setting some words before the DUT relocks on it.
    snapshot_t relock_result [8][16];

    // errors, flags and drops of the given lanes of every module
    task relock_read(input logic [15:0] lanes [8]);
      request_entry reads [8][16][3];
      for (int lane = 0; lane < 16; lane++)
        for (int n = 0; n < 8; n++)
          if (lanes[n][lane]) begin
            write_reg(lane_address(n, REG_SNAPSHOT), lane, STATUS_OK, reads[n][lane][0]);
            read_reg(lane_address(n, REG_SNAP_ERRS_LO), reads[n][lane][1]);
            read_reg(lane_address(n, REG_SNAP_STATUS), reads[n][lane][2]);
          end
      sync_host();
      for (int n = 0; n < 8; n++)
        for (int lane = 0; lane < 16; lane++)
          if (lanes[n][lane]) begin
            relock_result[n][lane].errs = reads[n][lane][1].answer[1];
            relock_result[n][lane].lane = reads[n][lane][2].answer[1][3:0];
            relock_result[n][lane].locked = reads[n][lane][2].answer[1][4];
            relock_result[n][lane].overflow = reads[n][lane][2].answer[1][5];
            relock_result[n][lane].lock_lost = reads[n][lane][2].answer[1][6];
            relock_result[n][lane].drops = reads[n][lane][2].answer[1][31:16];
          end
    endtask

    // One line for the lanes of a module that differ, with the first of them.
    task relock_expect(input int n, input logic [15:0] lanes, input longint errs, input bit lock_lost,
                       input string after);
      int    wrong;
      string first;
      wrong = 0;
      for (int lane = 0; lane < 16; lane++)
        if (lanes[lane]) begin
          snapshot_t result;
          result = relock_result[n][lane];
          checks++;
          if (result.errs != errs || !result.locked || result.lock_lost != lock_lost || result.drops != 0) begin
            if (wrong == 0)
              first = $sformatf("lane %0d errors %0d LOCKED %0d LOCK_LOST %0d drops %0d", lane, result.errs,
                                result.locked, result.lock_lost, result.drops);
            wrong++;
          end
        end
      if (wrong != 0)
        fail($sformatf("module %0d after %0s: %0d of %0d lanes differ from errors %0d LOCKED 1 LOCK_LOST %0d drops 0, first %0s",
                       n, after, wrong, $countones(lanes), errs, lock_lost, first));
    endtask

    task relock_expect_log(input int n, input int count, input string after);
      logic [31:0] value;
      read_value(top_address(REG_LOG_COUNT + n), value);
      expect_equal(value, count, $sformatf("module %0d LOG_COUNT after %0s", n, after));
    endtask

    // bring_up with each lane's own slip and deskew, on several modules at once; a lane left at
    // its reset setting is not written
    int relock_pattern [8][16];
    int relock_slip [8][16];
    int relock_deskew [8][16];

    task relock_bring_up(input logic [7:0] modules);
      logic [31:0] value;
      for (int n = 0; n < 8; n++)
        blank[n] |= modules[n];
      wait_lclk(12);
      for (int n = 0; n < 8; n++)
        if (modules[n]) begin
          for (int lane = 0; lane < 16; lane++)
            if (relock_pattern[n][lane] != PAT_OFF)
              set_lane(n, lane, relock_pattern[n][lane], 1, relock_slip[n][lane], relock_deskew[n][lane]);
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
      for (int n = 0; n < 8; n++)
        if (modules[n]) begin
          write(lane_address(n, REG_SNAPSHOT), 0, STATUS_OK);
          read_value(lane_address(n, REG_STATUS), value);
          for (int lane = 0; lane < 16; lane++) begin
            checks++;
            if (value[16 + lane] != (relock_pattern[n][lane] != PAT_OFF))
              fail($sformatf("module %0d lane %0d LOCKED %0d after bring-up", n, lane, value[16 + lane]));
          end
        end
    endtask

    // lane whose PATTERN changes, lane 13 on module 0 for the odd codes 1 and 5
    function int code_lane(input int n);
      return n == 0 ? 13 : 9;
    endfunction

    // A PRBS7 lane with an error in every word takes a new PATTERN code by an apply, from
    // first_code up over the even modules. The record of the word compared before the apply must
    // keep code 0. The new stream reaches the compare after the apply, behind 7 words on the link
    // and a deskew of 7.
    task relock_pattern_codes(input logic [7:0] modules, input int first_code);
      logic [15:0] lanes [8];
      logic [31:0] value;
      logic [63:0] entries [$];
      int          wrong;
      string       first;
      for (int n = 0; n < 8; n++)
        lanes[n] = modules[n] ? 16'h1 << code_lane(n) : 16'h0000;
      for (int n = 0; n < 8; n++)
        if (modules[n]) begin
          request_entry command;
          for (int k = 0; k < 200; k++)
            schedule_error(n, 2 + k, code_lane(n), 16'h1 << (k % 16));
          wait_words(n, 12);
          tx_settle[n] = 100000;
          tx_start_pending[n][code_lane(n)] = 0;
          set_lane(n, code_lane(n), first_code + n / 2, 1, 0, 7);
          write_reg(lane_address(n, REG_COMMAND), 32'h1, STATUS_OK, command);
          wait_answer(command);
          error_at[n].delete();
          tx_settle[n] = 8;
        end
      wait_lclk(30);
      relock_read(lanes);
      for (int n = 0; n < 8; n++)
        if (modules[n]) begin
          expect_equal(relock_result[n][code_lane(n)].drops, 0, $sformatf("module %0d lane %0d drops", n, code_lane(n)));
          read_value(top_address(REG_LOG_COUNT + n), value);
          expect_range(value, 10, 200, $sformatf("module %0d LOG_COUNT over an apply of PATTERN %0d", n,
                                                 first_code + n / 2));
          read_log(n, 0, value > 200 ? 200 : value, entries);
          wrong = 0;
          foreach (entries[k]) begin
            checks++;
            if (entries[k][23:20] != code_lane(n) || entries[k][3:0] != PAT_PRBS7 || $countones(entries[k][19:4]) != 1) begin
              if (wrong == 0)
                first = $sformatf("entry %0d %h", k, entries[k][23:0]);
              wrong++;
            end
          end
          if (wrong != 0)
            fail($sformatf("module %0d over an apply of PATTERN %0d: %0d of %0d log entries differ from lane %0d, a one-bit map and code 0, first %0s",
                           n, first_code + n / 2, wrong, entries.size(), code_lane(n), first));
        end
    endtask

    // Errors on four lanes of module 7 in the same 60 words, so that each lane's slot overflows.
    task relock_drops(input logic [15:0] lanes [8]);
      int earlier [16];
      for (int lane = 2; lane < 16; lane += 4) begin
        earlier[lane] = relock_result[7][lane].drops;
        for (int k = 0; k < 60; k++)
          schedule_error(7, 4 + k, lane, 16'h1 << ((k + lane) % 16));
      end
      wait_words(7, 90);
      relock_read(lanes);
      for (int lane = 2; lane < 16; lane += 4)
        expect_range(relock_result[7][lane].drops - earlier[lane], 10, 59,
                     $sformatf("module 7 lane %0d drops over the errors", lane));
    endtask

    // A burst of 4 checked words with every bit wrong on every lane of modules 1, 3, 5 and 7, around
    // an apply of unchanged settings. A burst reaches the compare position words after it is
    // scheduled, and the apply is sent 24 words after it. A word compared as the apply arrives is
    // skipped, so a lane counts 0 to 4 heavy words and sets LOCK_LOST exactly when it counted all 4.
    task relock_heavy_burst(input int position [8][16], input string what);
      logic [15:0] lanes [8];
      foreach (lanes[n])
        lanes[n] = n % 2 == 1 ? 16'hFFFF : 16'h0000;
      for (int n = 1; n < 8; n += 2)
        write(lane_address(n, REG_COMMAND), 32'h2, STATUS_OK);
      sync_host();
      for (int n = 1; n < 8; n += 2) begin
        request_entry command;
        for (int lane = 0; lane < 16; lane++) begin
          int first;
          int slip;
          first = 8 + position[n][lane] - relock_deskew[n][lane];
          slip = relock_slip[n][lane];
          // the checked word takes bits slip and up of one word and the bits below slip of the next
          schedule_error(n, first, lane, 16'hFFFF << slip);
          for (int k = 1; k < 4; k++)
            schedule_error(n, first + k, lane, 16'hFFFF);
          schedule_error(n, first + 4, lane, 16'((32'h1 << slip) - 1));
        end
        wait_words(n, 24);
        write_reg(lane_address(n, REG_COMMAND), 32'h1, STATUS_OK, command);
        wait_answer(command);
      end
      wait_lclk(60);
      relock_read(lanes);
      for (int n = 1; n < 8; n += 2) begin
        int    wrong;
        string first;
        wrong = 0;
        for (int lane = 0; lane < 16; lane++) begin
          snapshot_t result;
          result = relock_result[n][lane];
          checks++;
          if (result.errs % 16 != 0 || result.lock_lost != (result.errs == 64)) begin
            if (wrong == 0)
              first = $sformatf("lane %0d errors %0d LOCK_LOST %0d", lane, result.errs, result.lock_lost);
            wrong++;
          end
        end
        if (wrong != 0)
          fail($sformatf("module %0d after 4 words with every bit wrong %0s: %0d lanes with errors not a multiple of 16, or LOCK_LOST other than for 64 errors, first %0s",
                         n, what, wrong, first));
      end
    endtask

    // The bursts first reach the compare a word apart from lane to lane and 16 words apart from
    // module to module, so that the fourth heavy word of one lane is compared as the apply
    // arrives. Then every lane is burst at that lane's position, shifted by -1 to 2 words from
    // module to module, because the sideband clock runs at another rate and the next apply can
    // land a word earlier or later. The lanes of a module must read the same count, and every lane
    // of at least one module counts 3 heavy words and keeps LOCK_LOST at 0.
    task relock_heavy_at_apply();
      int position [8][16];
      int at_apply;
      int hit;
      int shift [8];
      for (int n = 1; n < 8; n += 2)
        for (int lane = 0; lane < 16; lane++)
          position[n][lane] = 8 * (n - 1) + lane;
      relock_heavy_burst(position, "around an apply");
      at_apply = 0;
      hit = -1;
      for (int n = 1; n < 8; n += 2)
        for (int lane = 0; lane < 16; lane++)
          if (relock_result[n][lane].errs == 48) begin
            at_apply++;
            if (hit < 0)
              hit = position[n][lane];
          end
      expect_range(at_apply, 1, 2, "lanes whose fourth heavy word was compared as the apply arrived");
      if (hit < 0)
        return;

      // every lane at the position of the first lane that counted 3
      shift[1] = 0;
      shift[3] = 1;
      shift[5] = -1;
      shift[7] = 2;
      for (int n = 1; n < 8; n += 2)
        for (int lane = 0; lane < 16; lane++)
          position[n][lane] = hit + shift[n];
      relock_heavy_burst(position, "at one position on every lane");
      at_apply = 0;
      for (int n = 1; n < 8; n += 2) begin
        int same;
        same = 0;
        for (int lane = 0; lane < 16; lane++)
          if (relock_result[n][lane].errs == relock_result[n][0].errs)
            same++;
        checks++;
        if (same != 16)
          fail($sformatf("module %0d with every lane burst at position %0d: %0d lanes read lane 0's %0d errors",
                         n, hit + shift[n], same, relock_result[n][0].errs));
        if (same == 16 && relock_result[n][0].errs == 48)
          at_apply++;
      end
      expect_range(at_apply, 1, 4, "modules whose every lane compared the fourth heavy word as the apply arrived");
    endtask

    task test_apply_relock();
      logic [15:0] lanes [8];
      power_on();
      remote_loopback(8'hFF, 1);

      // Modules 5 (PRBS31) and 3 (PRBS7, slipped) with deskew 3 to 7, module 1 with walking ones
      // and zeros, module 7 with PRBS15, and one lane of the others with PRBS7.
      for (int n = 0; n < 8; n++)
        for (int lane = 0; lane < 16; lane++) begin
          relock_pattern[n][lane] = PAT_OFF;
          relock_slip[n][lane] = 0;
          relock_deskew[n][lane] = 0;
        end
      for (int lane = 0; lane < 16; lane++) begin
        relock_pattern[5][lane] = PAT_PRBS31;
        relock_deskew[5][lane] = 3 + lane % 5;
        relock_pattern[3][lane] = PAT_PRBS7;
        relock_slip[3][lane] = 1 + lane % 15;
        relock_deskew[3][lane] = 3 + lane % 5;
        relock_pattern[1][lane] = lane % 2 == 0 ? PAT_WALK1 : PAT_WALK0;
        relock_deskew[1][lane] = lane % 8;
        relock_pattern[7][lane] = PAT_PRBS15;
        relock_deskew[7][lane] = lane % 4;
      end
      for (int n = 0; n < 8; n += 2) begin
        relock_pattern[n][code_lane(n)] = PAT_PRBS7;
        relock_deskew[n][code_lane(n)] = 7;
        lane_delay[n][code_lane(n)] = 7;
      end
      relock_bring_up(8'hFF);

      // an apply that moves only the slip, with a clear
      for (int lane = 0; lane < 16; lane++) begin
        relock_slip[5][lane] = 1 + lane % 15;
        set_lane(5, lane, PAT_PRBS31, 1, relock_slip[5][lane], relock_deskew[5][lane]);
      end
      write(lane_address(5, REG_COMMAND), 32'h3, STATUS_OK);

      // a receive reset, after which the settings are 0 until the internal apply
      write(lane_address(3, REG_CONTROL), part_regs[3].control | 32'h2);
      sync_host();
      wait_lclk(100);
      write(lane_address(3, REG_CONTROL), part_regs[3].control & ~32'h2);

      // the walking streams go on from another word, one lane at a time
      for (int lane = 0; lane < 16; lane++) begin
        lane_delay[1][lane] = 1 + lane % 7;
        wait_lclk(16);
      end
      sync_host();
      wait_lclk(100);
      foreach (lanes[n])
        lanes[n] = n == 1 || n == 3 || n == 5 ? 16'hFFFF : 16'h0000;
      relock_read(lanes);
      relock_expect(5, 16'hFFFF, 0, 0, "an apply of SLIP 1 to 15 and CLEAR");
      relock_expect(3, 16'hFFFF, 0, 0, "RX_RESET with SLIP 1 to 15");
      relock_expect(1, 16'hFFFF, 8, 1, "walking streams moved by 1 to 7 words");
      relock_expect_log(5, 0, "an apply of the slip");
      relock_expect_log(3, 0, "RX_RESET with a slip");
      relock_expect_log(1, 64, "walking streams moved");
      relock_heavy_at_apply();

      // PATTERN codes 1 to 4, then 5 to 7 after the lane is back on PRBS7. The generator passes
      // through pattern off on the way, which reloads its seed: PRBS7 taken on from a longer PRBS
      // can start from 7 zeros and send 0 for good.
      relock_pattern_codes(8'h55, 1);
      for (int n = 0; n < 6; n += 2) begin
        tx_settle[n] = 100000;
        set_lane(n, code_lane(n), PAT_OFF, 1, 0, 7);
        set_lane(n, code_lane(n), PAT_PRBS7, 1, 0, 7);
        write(lane_address(n, REG_COMMAND), 32'h1, STATUS_OK);
      end
      sync_host();
      for (int n = 0; n < 6; n += 2)
        tx_settle[n] = 8;
      wait_lclk(40);
      clear_log(8'h15);
      relock_pattern_codes(8'h15, 5);

      // PRESET, then APPLY and PRESET, each after drops
      write(lane_address(7, REG_PRESET_LO), 32'h0000_1000);
      foreach (lanes[n])
        lanes[n] = n == 7 ? 16'h4444 : 16'h0000;
      for (int round = 0; round < 2; round++) begin
        relock_drops(lanes);
        write(lane_address(7, REG_COMMAND), round == 0 ? 32'h4 : 32'h5, STATUS_OK);
        sync_host();
        wait_lclk(40);
        relock_read(lanes);
        relock_expect(7, 16'h4444, 32'h1000, 0, round == 0 ? "PRESET" : "APPLY and PRESET");
      end
    endtask
