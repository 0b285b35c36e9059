// Clock buffer for a clock that leaves the block.
module clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_L u_buffer (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
