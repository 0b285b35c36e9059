// Registered fan-out of a synchronized reset.
module reset_fanout #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] rst_n_out
);

  logic root_q;

  always_ff @(posedge clk) begin
    root_q <= rst_n;
    rst_n_out <= {COPIES{root_q}};
  end

endmodule
