// Lane-to-checker map of the receive side, by pass when there are fewer checkers than lanes.
module checker_select #(
  parameter int CHECKERS = 16
) (
  input  logic         clk,
  input  logic [255:0] rx_lanes,
  input  logic [255:0] tx_lanes,                  // generator registers, for near-end loopback
  input  logic         loopback,
  input  logic [3:0]   pass,
  input  logic [10:0]  lane_config [16],
  output logic [15:0]  checker_word [CHECKERS],
  output logic [10:0]  checker_config [CHECKERS],
  output logic [3:0]   checker_lane [CHECKERS]
);

  logic [255:0] source_lanes;

  assign source_lanes = loopback ? tx_lanes : rx_lanes;

  // RECORD PASS
  // The lane is given with a pass three edges old, as late as a checked word
  // reaches the record slot after its settings, so a record formed across a
  // pass change carries the lane its word was checked on.
  logic [3:0] pass_delayed [3];

  if (CHECKERS < 16) begin : g_record_pass
    always_ff @(posedge clk) begin
      pass_delayed[0] <= pass;
      pass_delayed[1] <= pass_delayed[0];
      pass_delayed[2] <= pass_delayed[1];
    end
  end

  // A checker whose lane lies past lane 15 in this pass gets pattern off.
  // The configuration by pass is registered to keep the select off the
  // prediction path. It changes only on an apply, which unlocks every
  // checker anyway.
  for (genvar k = 0; k < CHECKERS; k++) begin : g_checker
    if (CHECKERS == 16) begin : g_direct
      assign checker_word[k] = source_lanes[16 * k +: 16];
      assign checker_config[k] = lane_config[k];
      assign checker_lane[k] = 4'(k);
    end else begin : g_pass
      logic [7:0] lane;
      logic [7:0] record_lane;

      assign lane = 8'(pass) * 8'(CHECKERS) + 8'(k);
      assign record_lane = 8'(pass_delayed[2]) * 8'(CHECKERS) + 8'(k);
      assign checker_word[k] = source_lanes[16 * lane[3:0] +: 16];
      assign checker_lane[k] = record_lane[3:0];

      always_ff @(posedge clk) begin
        checker_config[k] <= lane < 8'd16 ? lane_config[lane[3:0]] : 11'h007;
      end
    end
  end

endmodule
