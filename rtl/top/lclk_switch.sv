// Glitch-free switch of the two PLL clocks into LCLK.
module lclk_switch (
  input  logic tclk_hi,
  input  logic tclk_lo,
  input  logic rate_lo,
  input  logic lrst_n,
  output logic lclk
);

  logic hi_request;
  logic hi_meta;
  logic hi_enable;
  logic hi_gated;
  logic lo_request;
  logic lo_meta;
  logic lo_enable;
  logic lo_gated;

  // A branch asks for its clock only while both stages of the other branch are low,
  // so the two gates are never open together and LCLK pauses at a switch. Watching
  // the first stage too keeps this true when rate_lo changes faster than a handover.
  assign hi_request = ~rate_lo & ~lo_meta & ~lo_enable;
  assign lo_request = rate_lo & ~hi_meta & ~hi_enable;

  // HI BRANCH
  // These synchronizers reset asynchronously because LCLK stops while lrst_n is low.
  always_ff @(posedge tclk_hi or negedge lrst_n) begin
    if (!lrst_n) begin
      hi_meta <= 1'b0;
      hi_enable <= 1'b0;
    end else begin
      hi_meta <= hi_request;
      hi_enable <= hi_meta;
    end
  end

  clock_gate u_gate_hi (
    .clk         (tclk_hi),
    .enable      (hi_enable),
    .test_enable (1'b0),
    .gclk        (hi_gated)
  );

  // LO BRANCH
  always_ff @(posedge tclk_lo or negedge lrst_n) begin
    if (!lrst_n) begin
      lo_meta <= 1'b0;
      lo_enable <= 1'b0;
    end else begin
      lo_meta <= lo_request;
      lo_enable <= lo_meta;
    end
  end

  clock_gate u_gate_lo (
    .clk         (tclk_lo),
    .enable      (lo_enable),
    .test_enable (1'b0),
    .gclk        (lo_gated)
  );

  clock_or u_or (
    .clk0    (hi_gated),
    .clk1    (lo_gated),
    .clk_out (lclk)
  );

endmodule
