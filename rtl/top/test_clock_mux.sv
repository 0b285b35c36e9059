// Scan shift clock onto a functional clock root in test mode.
module test_clock_mux (
  input  logic clk,
  input  logic shclk,
  input  logic test_mode,
  output logic clk_out
);

  clock_mux u_mux (
    .clk0    (clk),
    .clk1    (shclk),
    .select  (test_mode),
    .clk_out (clk_out)
  );

endmodule
