// Chain of delay cells for a data path that must follow a clock tree across corners.
module delay_line #(
  parameter int STAGES = 13
) (
  input  logic data_in,
  output logic data_out
);

  logic [STAGES:0] tap;

  assign tap[0] = data_in;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    BUFx4_ASAP7_75t_SL u_delay_cell (
      .A (tap[stage]),
      .Y (tap[stage + 1])
    );
  end

  assign data_out = tap[STAGES];

endmodule
