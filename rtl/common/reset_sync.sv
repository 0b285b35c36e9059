// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // scan shift must not reset the flops it shifts through
  assign rst_n = stage[1] | test_mode;

endmodule
