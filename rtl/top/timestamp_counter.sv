// Free-running 40-bit LCLK cycle count with a registered Gray copy that leads it by the broadcast stages.
module timestamp_counter #(
  parameter int LEAD = 1                  // register stages between the Gray copy and the partitions
) (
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
  logic [39:0] lead_count;
  logic [39:0] lead_next;

  assign {carry, count_next} = load ? {1'b0, load_value} : {1'b0, count} + 41'd1;
  assign lead_next = load ? load_value + 40'(LEAD) : lead_count + 40'd1;

  // The Gray register is fed from the count LEAD cycles ahead, so that after
  // LEAD broadcast stages every partition sees the count of its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      lead_count <= 40'(LEAD);
      ts_gray <= 40'(LEAD) ^ (40'(LEAD) >> 1);
      wrap <= 1'b0;
    end else begin
      count <= count_next;
      lead_count <= lead_next;
      ts_gray <= lead_next ^ (lead_next >> 1);
      wrap <= carry;
    end
  end

endmodule
