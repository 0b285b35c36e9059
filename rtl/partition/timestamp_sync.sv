// Timestamp crossing from LCLK into the receive domain, Gray code to binary.
module timestamp_sync (
  input  logic        lclk,
  input  logic        rx_clk,
  input  logic [39:0] ts_gray,
  output logic [39:0] ts_binary
);

  logic [39:0] gray_lclk;
  logic [39:0] gray_rx;

  // The input is registered at the pin so only one flop drives each bit across.
  always_ff @(posedge lclk) begin
    gray_lclk <= ts_gray;
  end

  sync_2ff #(.WIDTH(40)) u_sync (
    .clk (rx_clk),
    .d   (gray_lclk),
    .q   (gray_rx)
  );

  // Suffix XOR in six doubling steps instead of a 40-gate chain.
  function automatic logic [39:0] gray_to_binary(logic [39:0] gray);
    logic [39:0] value;
    value = gray;
    for (int step = 1; step < 40; step = step * 2)
      value = value ^ (value >> step);
    return value;
  endfunction

  always_ff @(posedge rx_clk) begin
    ts_binary <= gray_to_binary(gray_rx);
  end

endmodule
