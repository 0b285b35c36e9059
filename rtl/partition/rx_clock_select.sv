// Receive clock root: RCLK, or LCLK in near-end loopback and in scan test.
module rx_clock_select (
  input  logic lclk,
  input  logic lrst_n,
  input  logic rclk,
  input  logic test_mode,
  input  logic loopback,
  input  logic rx_reset,
  output logic loopback_on,
  output logic rx_clk
);

  logic rx_reset_seen;
  logic select;

  // The select follows LOOPBACK only once RX_RESET has already been 1 for a
  // cycle, so the receive reset is asserted before the root can glitch.
  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      rx_reset_seen <= 1'b0;
      loopback_on <= 1'b0;
    end else begin
      rx_reset_seen <= rx_reset;
      if (rx_reset && rx_reset_seen)
        loopback_on <= loopback;
    end
  end

  assign select = test_mode | loopback_on;

  clock_mux u_mux (
    .clk0    (rclk),
    .clk1    (lclk),
    .select  (select),
    .clk_out (rx_clk)
  );

endmodule
