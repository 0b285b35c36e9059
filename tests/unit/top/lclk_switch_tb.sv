// Unit bench of the LCLK switch under random changes of rate_lo.
`timescale 1ps/1ps
module lclk_switch_tb;

  logic tclk_hi = 1'b0;
  logic tclk_lo = 1'b0;
  logic rate_lo = 1'b0;
  logic lrst_n = 1'b0;
  logic lclk;

  int        spacing_ps_list [4] = '{20000, 5000, 1000, 100};
  int        spacing_ps;
  realtime   last_rise;
  realtime   last_fall;
  realtime   shortest_high = 1.0e9;
  realtime   shortest_low = 1.0e9;
  int        overlaps;
  int        hi_edges;
  int        lo_edges;

  lclk_switch dut (
    .tclk_hi (tclk_hi),
    .tclk_lo (tclk_lo),
    .rate_lo (rate_lo),
    .lrst_n  (lrst_n),
    .lclk    (lclk)
  );

  // PLL CLOCKS
  initial begin
    #137;
    forever #333.333 tclk_hi = ~tclk_hi;
  end

  initial begin
    #59;
    forever #500 tclk_lo = ~tclk_lo;
  end

  // PULSE WIDTHS
  always @(posedge lclk) begin
    if (lrst_n && last_fall > 0 && $realtime - last_fall < shortest_low)
      shortest_low = $realtime - last_fall;
    last_rise = $realtime;
  end

  always @(negedge lclk) begin
    if (lrst_n && last_rise > 0 && $realtime - last_rise < shortest_high)
      shortest_high = $realtime - last_rise;
    last_fall = $realtime;
  end

  always @(dut.hi_gated or dut.lo_gated) begin
    if (dut.hi_gated && dut.lo_gated)
      overlaps++;
  end

  always @(posedge dut.hi_gated) hi_edges++;
  always @(posedge dut.lo_gated) lo_edges++;

  // STIMULUS
  // Slow changes first, as in link training, then changes faster than a handover.
  initial begin
    #20000;
    lrst_n = 1'b1;
    foreach (spacing_ps_list[i]) begin
      spacing_ps = spacing_ps_list[i];
      repeat (500) begin
        #($urandom_range(spacing_ps, 3 * spacing_ps));
        rate_lo = ~rate_lo;
      end
    end

    // the switch must settle on the rate selected last
    rate_lo = 1'b1;
    #50000;
    hi_edges = 0;
    lo_edges = 0;
    #20000;
    if (hi_edges != 0 || lo_edges < 15)
      $error("LCLK not on TCLK_LO after the last change: %0d hi and %0d lo edges", hi_edges, lo_edges);

    if (overlaps != 0)
      $error("both gates open %0d times", overlaps);
    if (shortest_high < 333.0 || shortest_low < 333.0)
      $error("LCLK pulse too short: high %0.0f ps, low %0.0f ps", shortest_high, shortest_low);
    $display("lclk_switch: shortest high %0.0f ps, shortest low %0.0f ps, %0d overlaps", shortest_high, shortest_low, overlaps);
    $finish;
  end

endmodule
