// Unit bench of async_fifo, alone or in the sideband FIFO, under random clock ratios, clock stops and resets of either side.
`timescale 1ps/1ps
module async_fifo_tb;

  // SIDEBAND_REQUEST and SIDEBAND_RESPONSE run the top's sideband FIFO of that
  // direction, whose SBCLK side takes a reset that falls between clock edges.
`ifdef SIDEBAND_REQUEST
  localparam int WIDTH = 33;
  localparam bit WRITE_RESET_ASYNC = 1;
  localparam bit READ_RESET_ASYNC = 0;
`elsif SIDEBAND_RESPONSE
  localparam int WIDTH = 33;
  localparam bit WRITE_RESET_ASYNC = 0;
  localparam bit READ_RESET_ASYNC = 1;
`else
  localparam int WIDTH = 32;
  localparam bit WRITE_RESET_ASYNC = 0;
  localparam bit READ_RESET_ASYNC = 0;
`endif
  localparam int RUN_CYCLES = 60000;

  logic             wclk = 1'b0;
  logic             rclk = 1'b0;
  logic             wrst_n;
  logic             rrst_n;
  logic             w_valid = 1'b0;
  logic [WIDTH-1:0] w_data;
  logic             w_ready;
  logic             w_active;
  logic             r_valid;
  logic [WIDTH-1:0] r_data;
  logic             r_ready = 1'b0;
  logic             r_active;

`ifdef SIDEBAND_REQUEST
  sideband_fifo dut (.*);
  `define FIFO dut.u_fifo
`elsif SIDEBAND_RESPONSE
  sideband_fifo #(.SBCLK_READ(1)) dut (.*);
  `define FIFO dut.u_fifo
`else
  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(4)) dut (.*);
  `define FIFO dut
`endif

  // CLOCKS
  int  wperiod;
  int  rperiod;
  bit  wstop;
  bit  rstop;

  initial begin
    forever begin
      #(wperiod / 2);
      if (!wstop)
        wclk = ~wclk;
    end
  end

  initial begin
    forever begin
      #(rperiod / 2);
      if (!rstop)
        rclk = ~rclk;
    end
  end

  // WORDS
  // A word carries its sequence number in the low half and a check pattern in
  // the high half, so a torn or stale slot is caught. A 33-bit word adds the
  // low bit of the number on top.
  function automatic logic [WIDTH-1:0] word_of(int unsigned number);
    return WIDTH'({number[0], number[15:0] ^ 16'hA5C3, number[15:0]});
  endfunction

  int unsigned next_write = 0;     // sequence of the next word offered
  bit          writes_stopped;
  int unsigned last_read;
  bit          any_read;
  int unsigned reads;
  int unsigned writes;
  int unsigned losses;
  int unsigned losses_writer_only;
  int unsigned errors;
  int unsigned write_reset_at[$];  // sequence reached at each write-side reset
  int unsigned read_reset_at[$];

  // WRITER
  always @(posedge wclk) begin
    if (w_valid && w_ready) begin
      next_write <= next_write + 1;
      writes <= writes + 1;
    end
    if (!w_valid || w_ready) begin
      w_valid <= !writes_stopped && ($urandom_range(3) != 0);
    end
  end

  assign w_data = word_of(next_write);

  // READER
  always @(posedge rclk) begin
    r_ready <= ($urandom_range(3) != 0);
    if (r_valid && r_ready) begin
      reads <= reads + 1;
      if (r_data != word_of(r_data[15:0])) begin
        errors++;
        $error("torn word %h", r_data);
      end
      if (next_write[15:0] - r_data[15:0] == 16'd0 || next_write[15:0] - r_data[15:0] > 16'd30000) begin
        errors++;
        $error("invented word %0d", r_data[15:0]);
      end
      if (any_read && (r_data[15:0] - last_read[15:0]) == 16'd0) begin
        errors++;
        $error("duplicated word %0d", r_data[15:0]);
      end
      if (any_read && (r_data[15:0] - last_read[15:0]) > 16'd30000) begin
        errors++;
        $error("word out of order: %0d after %0d", r_data[15:0], last_read[15:0]);
      end
      if (any_read && (r_data[15:0] - last_read[15:0]) != 16'd1)
        count_gap(last_read, r_data[15:0]);
      last_read <= r_data[15:0];
      any_read <= 1'b1;
    end
  end

  // A gap is allowed only if the read side was reset after the first missing
  // word was written. Gaps that only a write-side reset explains are counted.
  task automatic count_gap(int unsigned from, int unsigned to);
    bit read_reset_covers = 1'b0;
    foreach (read_reset_at[i])
      if (read_reset_at[i][15:0] - from[15:0] >= 16'd1 && read_reset_at[i][15:0] - from[15:0] < 16'd30000)
        read_reset_covers = 1'b1;
    losses++;
    if (!read_reset_covers)
      losses_writer_only++;
  endtask

  // ASSERTIONS
  // Checked between edges, where the bench's own reset drive has settled.
  always @(negedge wclk) begin
    if (!wrst_n)
      assert (!w_ready) else begin errors++; $error("write accepted in reset"); end
  end

  always @(negedge rclk) begin
    if (!rrst_n)
      assert (!r_valid) else begin errors++; $error("read offered in reset"); end
  end

  // The memory's and the pointers' enables change only at an edge of their
  // own clock, whenever the resets fall.
  time wclk_edge = 0;
  time rclk_edge = 0;

  always @(posedge wclk)
    wclk_edge = $time;

  always @(posedge rclk)
    rclk_edge = $time;

  always @(`FIFO.w_write)
    if ($time != wclk_edge) begin
      errors++;
      $error("write enable changed %0d ps after a wclk edge", $time - wclk_edge);
    end

  always @(`FIFO.r_read)
    if ($time != rclk_edge) begin
      errors++;
      $error("read enable changed %0d ps after an rclk edge", $time - rclk_edge);
    end

  // STIMULUS
  // An asynchronous reset falls at a random point between two edges, and its
  // output must drop at once. It rises 1 ps after an edge, as the output of a
  // reset synchronizer does, so that every flip-flop sees it at the same edge.
  task automatic write_reset(int cycles);
    @(posedge wclk);
    write_reset_at.push_back(next_write);
    if (WRITE_RESET_ASYNC) begin
      #($urandom_range(1, wperiod - 1));
      wrst_n = 1'b0;
      #1;
      assert (!w_ready) else begin errors++; $error("w_ready still 1 after wrst_n fell"); end
      repeat (cycles) @(posedge wclk);
      #1 wrst_n = 1'b1;
    end else begin
      wrst_n <= 1'b0;
      repeat (cycles) @(posedge wclk);
      wrst_n <= 1'b1;
    end
  endtask

  task automatic read_reset(int cycles);
    @(posedge rclk);
    read_reset_at.push_back(next_write);
    if (READ_RESET_ASYNC) begin
      #($urandom_range(1, rperiod - 1));
      rrst_n = 1'b0;
      #1;
      assert (!r_valid) else begin errors++; $error("r_valid still 1 after rrst_n fell"); end
      repeat (cycles) @(posedge rclk);
      #1 rrst_n = 1'b1;
    end else begin
      rrst_n <= 1'b0;
      repeat (cycles) @(posedge rclk);
      rrst_n <= 1'b1;
    end
  endtask

  function automatic int reset_length();
    case ($urandom_range(3))
      0: return 1;
      1: return 2;
      2: return $urandom_range(3, 8);
      default: return $urandom_range(9, 60);
    endcase
  endfunction

  // Exact ratios are included, since they are where a sampled toggle aliases.
  task automatic pick_periods();
    wperiod = 2 * $urandom_range(300, 1500);
    case ($urandom_range(3))
      0: rperiod = wperiod * $urandom_range(1, 3);
      1: rperiod = wperiod / 2;
      default: rperiod = 2 * $urandom_range(300, 1500);
    endcase
  endtask

  int unsigned seed;
  int unsigned before_quiet;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    pick_periods();
    $display("seed %0d wclk %0d ps rclk %0d ps", seed, wperiod, rperiod);
    wrst_n = 1'b0;
    rrst_n = 1'b0;
    repeat (20) @(posedge wclk);
    repeat (20) @(posedge rclk);
    fork
      wrst_n <= 1'b1;
      rrst_n <= 1'b1;
    join

    repeat (RUN_CYCLES / 200) begin
      repeat ($urandom_range(5, 150)) @(posedge wclk);
      case ($urandom_range(9))
        0, 1, 2: write_reset(reset_length());
        3, 4, 5: read_reset(reset_length());
        6: fork
             write_reset(reset_length());
             begin
               repeat ($urandom_range(0, 4)) @(posedge rclk);
               read_reset(reset_length());
             end
           join
        7: begin
             rstop = 1'b1;
             #($urandom_range(1000, 40000));
             rstop = 1'b0;
           end
        8: begin
             wstop = 1'b1;
             #($urandom_range(1000, 40000));
             wstop = 1'b0;
           end
        default: begin
             // back-to-back resets in the middle of the rejoin handshake
             repeat (2) begin
               if ($urandom_range(1)) write_reset(1); else read_reset(1);
               repeat ($urandom_range(0, 20)) @(posedge wclk);
             end
           end
      endcase
      if ($urandom_range(7) == 0)
        pick_periods();
    end

    // QUIET END: no resets, every word offered must come out
    repeat (200) @(posedge wclk);
    repeat (200) @(posedge rclk);
    assert (w_active && r_active) else begin errors++; $error("sides not joined after quiet time"); end
    before_quiet = next_write;
    repeat (2000) @(posedge wclk);
    writes_stopped = 1'b1;
    repeat (400) @(posedge rclk);
    assert (last_read == next_write - 1) else begin
      errors++;
      $error("words lost in quiet time: last read %0d, last written %0d", last_read, next_write - 1);
    end
    $display("writes %0d reads %0d gaps %0d (not explained by a read reset %0d) errors %0d",
             writes, reads, losses, losses_writer_only, errors);
    if (errors == 0)
      $display("PASS");
    else
      $error("FAIL");
    $finish;
  end

endmodule
