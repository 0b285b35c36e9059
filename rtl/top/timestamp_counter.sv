// Free-running 40-bit LCLK cycle count with a registered Gray copy.
module timestamp_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [39:0] load_value,
  output logic [39:0] count,
  output logic [39:0] ts_gray,
  output logic        wrap
);

  logic [39:0] count_next;
  logic        carry;

  assign {carry, count_next} = load ? {1'b0, load_value} : {1'b0, count} + 41'd1;

  // The Gray register is fed from the next count, so it always equals the count in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      ts_gray <= '0;
      wrap <= 1'b0;
    end else begin
      count <= count_next;
      ts_gray <= count_next ^ (count_next >> 1);
      wrap <= carry;
    end
  end

endmodule
