// One pending record per checker, taken round-robin into the record FIFO, with drop counts.
module record_arbiter #(
  parameter int CHECKERS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [39:0] timestamp,
  input  logic        record_valid [CHECKERS],
  input  logic [15:0] record_map [CHECKERS],
  input  logic [2:0]  record_pattern [CHECKERS],
  input  logic [3:0]  record_lane [CHECKERS],
  output logic [15:0] drop_count [CHECKERS],
  output logic        fifo_valid,
  output logic [63:0] fifo_data,
  input  logic        fifo_ready
);

  localparam int INDEX_WIDTH = CHECKERS > 1 ? $clog2(CHECKERS) : 1;

  logic [CHECKERS-1:0]    pending;
  logic [63:0]            slot [CHECKERS];
  logic [INDEX_WIDTH-1:0] last_grant;
  logic [INDEX_WIDTH-1:0] grant;
  logic [CHECKERS-1:0]    taken;

  // ROUND-ROBIN PICK
  // The first pending slot after the last grant, else the first pending slot.
  always_comb begin
    logic found;
    found = 1'b0;
    grant = '0;
    for (int k = CHECKERS - 1; k >= 0; k--) begin
      if (pending[k]) begin
        grant = INDEX_WIDTH'(k);
        found = 1'b1;
      end
    end
    for (int k = CHECKERS - 1; k >= 0; k--) begin
      if (pending[k] && k > int'(last_grant)) begin
        grant = INDEX_WIDTH'(k);
        found = 1'b1;
      end
    end
    fifo_valid = found;
  end

  assign fifo_data = slot[grant];

  always_comb begin
    taken = '0;
    if (fifo_valid && fifo_ready)
      taken[grant] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_grant <= INDEX_WIDTH'(CHECKERS - 1);
    else if (fifo_valid && fifo_ready)
      last_grant <= grant;
  end

  // SLOTS
  // A record is stamped as it enters its slot, one edge after it was formed,
  // with the timestamp register loaded at the forming edge. A slot emptied
  // into the FIFO at the same edge takes the new record.
  for (genvar k = 0; k < CHECKERS; k++) begin : g_slot
    logic dropped;

    assign dropped = record_valid[k] && pending[k] && !taken[k];

    always_ff @(posedge clk) begin
      if (!rst_n)
        pending[k] <= 1'b0;
      else if (record_valid[k])
        pending[k] <= 1'b1;
      else if (taken[k])
        pending[k] <= 1'b0;

      if (record_valid[k] && !dropped)
        slot[k] <= {timestamp, record_lane[k], record_map[k], 1'b0, record_pattern[k]};

      if (!rst_n || clear)
        drop_count[k] <= '0;
      else if (dropped && drop_count[k] != 16'hFFFF)
        drop_count[k] <= drop_count[k] + 16'd1;
    end
  end

endmodule
