// Dual-clock FIFO with Gray pointers and a reset handshake that clears both sides.
module async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH_LOG2 = 4,
  parameter bit WRITE_RESET_ASYNC = 0,      // wrst_n may fall between wclk edges
  parameter bit READ_RESET_ASYNC = 0        // rrst_n may fall between rclk edges
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             w_valid,
  input  logic [WIDTH-1:0] w_data,
  output logic             w_ready,
  output logic             w_active,
  input  logic             rclk,
  input  logic             rrst_n,
  output logic             r_valid,
  output logic [WIDTH-1:0] r_data,
  input  logic             r_ready,
  output logic             r_active
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;
  localparam int PTR_WIDTH = DEPTH_LOG2 + 1;

  // A side that leaves reset trusts the peer's acknowledge only after this
  // many round trips of its ping through the peer. The first round only
  // flushes a ping from before the reset. Each later one spans at least three
  // peer edges, and three cover the peer's synchronizer, delay stage, state
  // and acknowledge, then let the acknowledge cross back.
  localparam logic [2:0] ROUND_TRIPS = 3'd4;

  // STORAGE
  logic [WIDTH-1:0] memory [DEPTH];

  // WRITE SIDE STATE
  logic [PTR_WIDTH-1:0] wptr_bin;
  logic [PTR_WIDTH-1:0] wptr_gray;
  logic [PTR_WIDTH-1:0] wptr_next;
  logic [PTR_WIDTH-1:0] wptr_fill;          // Gray pointer that w_full tests
  logic [PTR_WIDTH-1:0] rptr_gray_wclk;     // read pointer seen in wclk
  logic [3:0]           read_state_wclk;    // alive, ack, ping, echo seen in wclk
  logic                 w_alive;
  logic                 w_ack;
  logic                 w_ping;
  logic                 w_echo;             // read side's ping sent back
  logic                 w_ping_wait;
  logic                 w_join;
  logic                 w_clear_step;
  logic                 w_peer_down_q;
  logic                 r_alive_seen;       // extra stage against pointer skew
  logic [2:0]           w_rounds;
  logic                 w_window_done;
  logic                 w_rejoin;
  logic                 w_full;
  logic                 w_open;
  logic                 w_write;
  logic                 w_reset_n;          // wrst_n as seen at wclk edges

  // READ SIDE STATE
  logic [PTR_WIDTH-1:0] rptr_bin;
  logic [PTR_WIDTH-1:0] rptr_gray;
  logic [PTR_WIDTH-1:0] rptr_next;
  logic [PTR_WIDTH-1:0] wptr_gray_rclk;     // write pointer seen in rclk
  logic [3:0]           write_state_rclk;   // alive, ack, ping, echo seen in rclk
  logic                 r_alive;
  logic                 r_ack;
  logic                 r_ping;
  logic                 r_echo;             // write side's ping sent back
  logic                 r_ping_wait;
  logic                 r_clear;
  logic                 r_join;
  logic                 w_alive_seen;       // extra stage against pointer skew
  logic [2:0]           r_rounds;
  logic                 r_window_done;
  logic                 r_rejoin;
  logic                 r_empty;
  logic                 r_show;
  logic                 r_read;
  logic                 r_reset_n;          // rrst_n as seen at rclk edges

  function automatic logic [PTR_WIDTH-1:0] binary_of(logic [PTR_WIDTH-1:0] gray);
    for (int index = 0; index < PTR_WIDTH; index++)
      binary_of[index] = ^(gray >> index);
  endfunction

  // RESETS
  // A reset that may fall between clock edges forces w_ready or r_valid to 0
  // at once and reaches the rest of its side through one register, so that no
  // enable, pointer or memory write changes between edges. The register sees
  // a change between edges only when the reset falls, and has a whole cycle
  // to settle.
  if (WRITE_RESET_ASYNC) begin : g_write_reset
    logic held_n;

    always_ff @(posedge wclk)
      held_n <= wrst_n;

    assign w_reset_n = held_n;
  end else begin : g_write_reset_direct
    assign w_reset_n = wrst_n;
  end

  if (READ_RESET_ASYNC) begin : g_read_reset
    logic held_n;

    always_ff @(posedge rclk)
      held_n <= rrst_n;

    assign r_reset_n = held_n;
  end else begin : g_read_reset_direct
    assign r_reset_n = rrst_n;
  end

  // CROSSINGS
  sync_2ff #(.WIDTH(PTR_WIDTH)) u_sync_rptr (
    .clk (wclk),
    .d   (rptr_gray),
    .q   (rptr_gray_wclk)
  );

  sync_2ff #(.WIDTH(4)) u_sync_read_state (
    .clk (wclk),
    .d   ({r_alive, r_ack, r_ping, r_echo}),
    .q   (read_state_wclk)
  );

  sync_2ff #(.WIDTH(PTR_WIDTH)) u_sync_wptr (
    .clk (rclk),
    .d   (wptr_gray),
    .q   (wptr_gray_rclk)
  );

  sync_2ff #(.WIDTH(4)) u_sync_write_state (
    .clk (rclk),
    .d   ({w_alive, w_ack, w_ping, w_echo}),
    .q   (write_state_rclk)
  );

  // WRITE CONTROL
  assign wptr_next = wptr_bin + 1'b1;
  assign w_full = wptr_fill == {~rptr_gray_wclk[PTR_WIDTH-1:PTR_WIDTH-2], rptr_gray_wclk[PTR_WIDTH-3:0]};
  assign w_open = w_reset_n & w_join & ~w_full;
  assign w_ready = wrst_n & w_open;
  assign w_write = w_valid & w_open;
  assign w_window_done = w_rounds == ROUND_TRIPS;
  assign w_rejoin = ~w_alive & w_window_done & read_state_wclk[2];
  assign w_active = w_join;

  // The write pointer is kept through a write-side reset so that the read
  // side can drain what was written. It is cleared while the read side is
  // down, and once more when this side rejoins after the read side has
  // drained and acknowledged.
  if (WRITE_RESET_ASYNC) begin : g_write_pointer_held
    // A word written at the edge after wrst_n fell was refused at the pin.
    // Every word is therefore shown to the read side one edge after it is
    // written, and the pointer steps back over it if the reset is seen then.
    always_ff @(posedge wclk) begin
      if (!r_alive_seen || w_rejoin) begin
        wptr_bin <= '0;
        wptr_gray <= '0;
      end else if (!w_reset_n) begin
        wptr_bin <= binary_of(wptr_gray);
      end else begin
        if (w_write)
          wptr_bin <= wptr_next;
        wptr_gray <= wptr_fill;
      end
    end

    assign wptr_fill = wptr_bin ^ (wptr_bin >> 1);
  end else begin : g_write_pointer
    always_ff @(posedge wclk) begin
      if (!r_alive_seen || w_rejoin) begin
        wptr_bin <= '0;
        wptr_gray <= '0;
      end else if (w_write) begin
        wptr_bin <= wptr_next;
        wptr_gray <= wptr_next ^ (wptr_next >> 1);
      end
    end

    assign wptr_fill = wptr_gray;
  end

  always_ff @(posedge wclk) begin
    r_alive_seen <= read_state_wclk[3];
    w_echo <= read_state_wclk[1];
    w_peer_down_q <= ~r_alive_seen;
    w_ack <= w_reset_n & ~r_alive_seen & w_peer_down_q;

    if (!w_reset_n) begin
      w_alive <= 1'b0;
      w_ping <= 1'b0;
      w_ping_wait <= 1'b1;
      w_rounds <= '0;
      w_clear_step <= 1'b0;
      w_join <= 1'b0;
    end else begin
      if (!w_ping_wait && !w_window_done) begin
        w_ping <= ~w_ping;
        w_ping_wait <= 1'b1;
      end else if (w_ping_wait && read_state_wclk[0] == w_ping) begin
        w_ping_wait <= 1'b0;
        w_rounds <= w_rounds + 1'b1;
      end
      w_clear_step <= w_rejoin;
      if (w_rejoin && w_clear_step)
        w_alive <= 1'b1;
      w_join <= w_alive & r_alive_seen;
    end
  end

  always_ff @(posedge wclk) begin
    if (w_write)
      memory[wptr_bin[DEPTH_LOG2-1:0]] <= w_data;
  end

  // READ CONTROL
  assign rptr_next = rptr_bin + 1'b1;
  assign r_empty = rptr_gray == wptr_gray_rclk;
  assign r_show = r_reset_n & r_alive & ~r_clear & ~r_empty;
  assign r_valid = rrst_n & r_show;
  assign r_read = r_show & r_ready;
  assign r_data = memory[rptr_bin[DEPTH_LOG2-1:0]];
  assign r_window_done = r_rounds == ROUND_TRIPS;
  assign r_rejoin = ~r_alive & r_window_done & write_state_rclk[2];
  assign r_active = r_join;

  // After a write-side reset the read side goes on reading until it reaches
  // the held write pointer, then clears its own pointer and acknowledges.
  always_ff @(posedge rclk) begin
    w_alive_seen <= write_state_rclk[3];
    r_echo <= write_state_rclk[1];

    if (!r_reset_n) begin
      r_alive <= 1'b0;
      r_ack <= 1'b0;
      r_ping <= 1'b0;
      r_ping_wait <= 1'b1;
      r_rounds <= '0;
      r_clear <= 1'b1;
      r_join <= 1'b0;
      rptr_bin <= '0;
      rptr_gray <= '0;
    end else begin
      if (!r_ping_wait && !r_window_done) begin
        r_ping <= ~r_ping;
        r_ping_wait <= 1'b1;
      end else if (r_ping_wait && write_state_rclk[0] == r_ping) begin
        r_ping_wait <= 1'b0;
        r_rounds <= r_rounds + 1'b1;
      end
      if (r_rejoin)
        r_alive <= 1'b1;
      r_ack <= r_clear & ~w_alive_seen;
      r_join <= r_alive & ~r_clear & w_alive_seen;

      if (r_clear) begin
        if (r_alive && w_alive_seen)
          r_clear <= 1'b0;
      end else if (!w_alive_seen && r_empty) begin
        r_clear <= 1'b1;
        rptr_bin <= '0;
        rptr_gray <= '0;
      end else if (r_read) begin
        rptr_bin <= rptr_next;
        rptr_gray <= rptr_next ^ (rptr_next >> 1);
      end
    end
  end

endmodule
