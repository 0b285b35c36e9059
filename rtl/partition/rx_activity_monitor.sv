// RCLK activity seen from LCLK: idle after 32 LCLK cycles without a receive edge.
module rx_activity_monitor (
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic lclk,
  input  logic lrst_n,
  output logic rx_idle
);

  logic       toggle;
  logic       toggle_lclk;
  logic       toggle_previous;
  logic [5:0] quiet_cycles;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n)
      toggle <= 1'b0;
    else
      toggle <= ~toggle;
  end

  sync_2ff u_sync (
    .clk (lclk),
    .d   (toggle),
    .q   (toggle_lclk)
  );

  always_ff @(posedge lclk) begin
    toggle_previous <= toggle_lclk;
    if (!lrst_n || toggle_lclk != toggle_previous)
      quiet_cycles <= '0;
    else if (!quiet_cycles[5])
      quiet_cycles <= quiet_cycles + 6'd1;
    rx_idle <= quiet_cycles[5];
  end

endmodule
