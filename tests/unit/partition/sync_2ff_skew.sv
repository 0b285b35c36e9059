// Bench model of sync_2ff in which a bit that changed since the last edge may resolve a cycle late.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] previous;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++)
      meta[i] <= (d[i] != previous[i] && $urandom_range(1) == 1) ? previous[i] : d[i];
    previous <= d;
    q <= meta;
  end

endmodule
