// Record FIFO from the receive domain to LCLK, 16 records of 64 bits, with a registered output.
module record_fifo (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        w_valid,
  input  logic [63:0] w_data,
  output logic        w_ready,
  input  logic        lclk,
  input  logic        lrst_n,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,
  output logic        rx_active
);

  logic        read_valid;
  logic [63:0] read_data;
  logic        read_ready;
  logic        read_active;

  async_fifo #(
    .WIDTH      (64),
    .DEPTH_LOG2 (4)
  ) u_fifo (
    .wclk     (rx_clk),
    .wrst_n   (rx_rst_n),
    .w_valid  (w_valid),
    .w_data   (w_data),
    .w_ready  (w_ready),
    .w_active (),
    .rclk     (lclk),
    .rrst_n   (lrst_n),
    .r_valid  (read_valid),
    .r_data   (read_data),
    .r_ready  (read_ready),
    .r_active (read_active)
  );

  // OUTPUT REGISTER
  assign read_ready = !rec_valid || rec_ready;

  always_ff @(posedge lclk) begin
    if (!lrst_n)
      rec_valid <= 1'b0;
    else if (read_ready)
      rec_valid <= read_valid;
    if (read_ready && read_valid)
      rec_data <= read_data;
    rx_active <= lrst_n && read_active;
  end

endmodule
