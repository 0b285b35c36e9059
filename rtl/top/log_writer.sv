// Writes one module's error records into its log SRAM and keeps the log's counts.
module log_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  output logic        rec_ready,

  input  logic        stop_when_full,
  input  logic        clear,
  input  logic        ts_wrap,

  output logic        write_valid,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,
  input  logic        write_ready,

  output logic [7:0]  index,
  output logic        wrapped,
  output logic        full,
  output logic [31:0] record_count,
  output logic [31:0] drop_count,
  output logic [15:0] wrap_count
);

  logic [1:0][63:0] slot_q;            // two-entry record buffer
  logic             head_q;
  logic             tail_q;
  logic [1:0]       fill_q;
  logic [1:0]       fill_next;
  logic             ready_q;           // copy of fill_q below two, for the partition's pin
  logic             stop_when_full_q;  // local copy of the mode bit
  logic             take;
  logic             head_valid;
  logic             log_full;
  logic             drop;
  logic             commit;
  logic             pop;

  // RECORD BUFFER
  // Two entries keep rec_ready a flop at full record rate. It has a flop of
  // its own, so the wire to the partition's pin is off the fill count's loop.
  assign rec_ready = ready_q;
  assign take = rec_valid & ready_q;
  assign head_valid = fill_q != 2'd0;
  assign pop = drop | commit;
  assign fill_next = fill_q + {1'b0, take} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (take)
      slot_q[tail_q] <= rec_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 1'b0;
      tail_q <= 1'b0;
      fill_q <= 2'd0;
      ready_q <= 1'b1;
    end else begin
      if (take)
        tail_q <= ~tail_q;
      if (pop)
        head_q <= ~head_q;
      fill_q <= fill_next;
      ready_q <= fill_next != 2'd2;
    end
  end

  // WRITE OR DROP
  // The mode bit comes from the register bus at the north centre. It is
  // registered here, so it takes effect one cycle after the register write.
  always_ff @(posedge clk) begin
    if (!rst_n)
      stop_when_full_q <= 1'b0;
    else
      stop_when_full_q <= stop_when_full;
  end

  // A clear in the same cycle empties the log first, so the head record goes to index 0.
  assign log_full = full & ~clear;
  assign drop = head_valid & stop_when_full_q & log_full;
  assign write_valid = head_valid & ~(stop_when_full_q & log_full);
  assign write_addr = clear ? 8'd0 : index;
  assign write_data = slot_q[head_q];
  assign commit = write_valid & write_ready;

  // LOG STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= 8'd0;
      wrapped <= 1'b0;
      full <= 1'b0;
      record_count <= '0;
      drop_count <= '0;
      wrap_count <= '0;
    end else if (clear) begin
      index <= {7'd0, commit};
      wrapped <= 1'b0;
      full <= 1'b0;
      record_count <= {31'd0, commit};
      drop_count <= '0;
      wrap_count <= '0;
    end else begin
      if (commit) begin
        index <= index + 8'd1;
        if (index == 8'hFF)
          full <= 1'b1;
        if (full)
          wrapped <= 1'b1;
        if (record_count != '1)
          record_count <= record_count + 32'd1;
      end
      if (drop && drop_count != '1)
        drop_count <= drop_count + 32'd1;
      if (ts_wrap && wrap_count != '1)
        wrap_count <= wrap_count + 16'd1;
    end
  end

endmodule
