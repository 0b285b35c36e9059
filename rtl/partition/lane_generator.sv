// Pattern generator of one transmit lane, one 16-bit word per LCLK cycle.
module lane_generator
  import lane_pattern_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [2:0]  pattern,
  input  logic [15:0] user_word,
  input  logic        inject,
  input  logic [3:0]  inject_bit,
  output logic [15:0] tx_word
);

  logic        enable_q;
  logic [2:0]  pattern_q;
  logic [15:0] user_word_q;
  logic        inject_q;
  logic [3:0]  inject_bit_q;
  logic [30:0] history;
  logic [30:0] state;
  logic [15:0] walk_word;
  logic        sending;
  logic        walking;
  logic [15:0] word;
  logic [15:0] flip;

  // PATTERN SELECT
  assign sending = enable_q && pattern_q != PATTERN_OFF;
  assign walking = sending && is_walk(pattern_q) && pattern == pattern_q;

  // PRBS STATE
  // A history whose newest bits are all zero in the polynomial's degree is
  // not a state of that PRBS: the word is then made from the seed.
  assign state = prbs_history_dead(history, pattern_q[1:0]) ? prbs_seed(LANE % 2 == 1) : history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      pattern_q <= PATTERN_OFF;
      user_word_q <= '0;
      inject_q <= 1'b0;
      inject_bit_q <= '0;
    end else begin
      enable_q <= enable;
      pattern_q <= pattern;
      user_word_q <= user_word;
      inject_q <= inject;
      inject_bit_q <= inject_bit;
    end
  end

  // NEXT WORD
  always_comb begin
    case (pattern_q)
      PATTERN_WALK_ONES,
      PATTERN_WALK_ZEROS: word = walk_word;
      PATTERN_USER: word = user_word_q;
      default: word = prbs_word(state, pattern_q[1:0]);
    endcase
  end

  assign flip = inject_q ? 16'd1 << inject_bit_q : 16'd0;

  // STATE AND OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || !sending)
      history <= prbs_seed(LANE % 2 == 1);
    else if (!pattern_q[2])
      history <= prbs_history(state[14:0], word);

    if (walking)
      walk_word <= walk_next(walk_word);
    else
      walk_word <= pattern == PATTERN_WALK_ZEROS ? WALK_ZEROS_FIRST : WALK_ONES_FIRST;

    if (!rst_n || !sending)
      tx_word <= '0;
    else
      tx_word <= word ^ flip;
  end

endmodule
