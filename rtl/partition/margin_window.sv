// Margin window handshake in LCLK and the per-lane 8-bit error counts in the receive domain.
module margin_window #(
  parameter int CHECKERS = 16
) (
  input  logic         lclk,
  input  logic         lrst_n,
  input  logic         win_open,
  output logic         win_done,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         compared_locked [CHECKERS],
  input  logic [4:0]   error_weight [CHECKERS],
  input  logic [3:0]   checker_lane [CHECKERS],
  output logic [127:0] win_counts
);

  logic open_lclk;
  logic open_rx;
  logic counting;
  logic counting_lclk;
  logic starting;

  // HANDSHAKE
  always_ff @(posedge lclk) begin
    if (!lrst_n) begin
      open_lclk <= 1'b0;
      win_done <= 1'b1;
    end else begin
      open_lclk <= win_open;
      win_done <= !counting_lclk;
    end
  end

  sync_2ff u_sync_open (
    .clk (rx_clk),
    .d   (open_lclk),
    .q   (open_rx)
  );

  sync_2ff u_sync_counting (
    .clk (lclk),
    .d   (counting),
    .q   (counting_lclk)
  );

  assign starting = open_rx && !counting;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n)
      counting <= 1'b0;
    else
      counting <= open_rx;
  end

  // COUNTS
  // Lane L can only be served by checker L mod CHECKERS. A lane that is not
  // LOCKED in some cycle of the window goes to 255 and stays there.
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    localparam int SERVING = lane % CHECKERS;

    logic       served;
    logic [8:0] sum;
    logic [7:0] count;

    assign served = checker_lane[SERVING] == 4'(lane);
    assign sum = {1'b0, count} + {4'd0, error_weight[SERVING]};

    // A reset reads as the worst count, in case it lands inside a window.
    always_ff @(posedge rx_clk) begin
      if (!rx_rst_n)
        count <= 8'hFF;
      else if (starting)
        count <= '0;
      else if (counting)
        count <= !served || !compared_locked[SERVING] || sum[8] ? 8'hFF : sum[7:0];
    end

    assign win_counts[8 * lane +: 8] = count;
  end

endmodule
