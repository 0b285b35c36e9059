// Sideband word FIFO between SBCLK and LCLK, 33 bits by 8.
module sideband_fifo #(
  parameter bit SBCLK_READ = 0        // 1: SBCLK reads (responses), 0: SBCLK writes (requests)
) (
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        w_valid,
  input  logic [32:0] w_data,
  output logic        w_ready,
  output logic        w_active,
  input  logic        rclk,
  input  logic        rrst_n,
  output logic        r_valid,
  output logic [32:0] r_data,
  input  logic        r_ready,
  output logic        r_active
);

  // The SBCLK side takes its reset asynchronously.
  async_fifo #(
    .WIDTH             (33),
    .DEPTH_LOG2        (3),
    .WRITE_RESET_ASYNC (!SBCLK_READ),
    .READ_RESET_ASYNC  (SBCLK_READ)
  ) u_fifo (
    .wclk     (wclk),
    .wrst_n   (wrst_n),
    .w_valid  (w_valid),
    .w_data   (w_data),
    .w_ready  (w_ready),
    .w_active (w_active),
    .rclk     (rclk),
    .rrst_n   (rrst_n),
    .r_valid  (r_valid),
    .r_data   (r_data),
    .r_ready  (r_ready),
    .r_active (r_active)
  );

endmodule
