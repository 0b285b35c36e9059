    // REQUESTS AT POWER-UP
    // A write and a read behind it are offered from the first SBCLK cycle of a reset, before
    // either sideband FIFO has joined. Whichever FIFO joins first, both must be carried out and
    // answered.
    task offer_through_reset(input int round, output request_entry write_entry,
                             output request_entry read_entry);
      reset_models_main();
      write_reg(top_address(REG_SWEEP_TIMING), 32'h00A5_0000 | round, STATUS_OK, write_entry);
      write_entry.what = $sformatf("round %0d: write offered in the reset", round);
      read_reg(top_address(REG_SWEEP_TIMING), read_entry);
      read_entry.what = $sformatf("round %0d: read offered in the reset", round);
    endtask

    task expect_answers(input int round, input request_entry write_entry,
                        input request_entry read_entry);
      for (int cycle = 0; cycle < 300 && !read_entry.answered; cycle++)
        wait_lclk(1);
      checks++;
      if (!write_entry.answered || !read_entry.answered) begin
        fail($sformatf("round %0d: requests offered in the reset unanswered 300 LCLK cycles after it (write %0d, read %0d)",
                       round, write_entry.answered, read_entry.answered));
        drop_outstanding();
      end
    endtask

    task test_powerup_request();
      request_entry write_entry;
      request_entry read_entry;

      // From the power-on state, sbrst_n rising first. Some start states let the request FIFO
      // join well before the response FIFO (seed 14 of the simulator's random start, for one).
      offer_through_reset(0, write_entry, read_entry);
      #20.0;
      sbrst_n = 1;
      #2.0;
      lrst_n = 1;
      expect_answers(0, write_entry, read_entry);

      // both resets again, sbrst_n rising first
      lrst_n = 0;
      sbrst_n = 0;
      offer_through_reset(1, write_entry, read_entry);
      #20.0;
      sbrst_n = 1;
      #2.0;
      lrst_n = 1;
      expect_answers(1, write_entry, read_entry);

      // lrst_n rising first
      lrst_n = 0;
      sbrst_n = 0;
      offer_through_reset(2, write_entry, read_entry);
      #16.0;
      lrst_n = 1;
      #4.0;
      sbrst_n = 1;
      expect_answers(2, write_entry, read_entry);

      // sbrst_n alone, with the register state kept
      sbrst_n = 0;
      write_reg(top_address(REG_SWEEP_TIMING), 32'h00A5_0003, STATUS_OK, write_entry);
      read_reg(top_address(REG_SWEEP_TIMING), read_entry);
      #20.0;
      sbrst_n = 1;
      expect_answers(3, write_entry, read_entry);

      // sbrst_n falls as the host puts out the data word of a write, half a cycle before the edge
      // that would take it, so the pin refuses the word and the write is dropped
      sync_host();
      @(negedge sbclk);
      send_word({OP_WRITE, 4'h6, 8'h00, top_address(REG_SWEEP_TIMING)}, 1);
      sb_in_data = 32'h00A5_0004;
      sb_in_sop = 0;
      sb_in_valid = 1;
      sbrst_n = 0;
      @(negedge sbclk);
      sb_in_valid = 0;
      #20.0;
      sbrst_n = 1;
      read_reg(top_address(REG_SWEEP_TIMING), read_entry);
      read_entry.what = "SWEEP_TIMING after a write whose data word met sbrst_n";
      expect_answers(4, read_entry, read_entry);
      wait_lclk(20);
      expect_equal(outstanding.size(), 0, "responses outstanding");
    endtask
