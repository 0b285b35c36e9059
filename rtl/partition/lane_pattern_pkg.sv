// Pattern codes and the 16-bit pattern steps shared by the lane generators and checkers.
package lane_pattern_pkg;

  // Codes 0 to 3 are PRBS7, PRBS15, PRBS23 and PRBS31, and bits 1:0 select the polynomial.
  localparam logic [2:0] PATTERN_WALK_ONES = 3'd4;
  localparam logic [2:0] PATTERN_WALK_ZEROS = 3'd5;
  localparam logic [2:0] PATTERN_USER = 3'd6;
  localparam logic [2:0] PATTERN_OFF = 3'd7;

  localparam logic [15:0] WALK_ONES_FIRST = 16'h0001;
  localparam logic [15:0] WALK_ZEROS_FIRST = 16'hFFFE;

  // PRBS STEP
  // History bit 0 is the newest bit on the wire, bit 30 the oldest. Word bit 0
  // is sent first.
  function automatic logic [15:0] prbs_taps(logic [30:0] history, int near_tap, int far_tap);
    logic [30:0] bits;
    logic [15:0] word;
    bits = history;
    for (int i = 0; i < 16; i++) begin
      word[i] = bits[near_tap - 1] ^ bits[far_tap - 1];
      bits = {bits[29:0], word[i]};
    end
    return word;
  endfunction

  // Each polynomial gets its own XOR network and the select comes last, so
  // the select is off the deepest XOR path.
  function automatic logic [15:0] prbs_word(logic [30:0] history, logic [1:0] polynomial);
    logic [15:0] word;
    case (polynomial)
      2'd0: word = prbs_taps(history, 6, 7);
      2'd1: word = prbs_taps(history, 14, 15);
      2'd2: word = prbs_taps(history, 18, 23);
      default: word = prbs_taps(history, 28, 31);
    endcase
    return word;
  endfunction

  function automatic logic [15:0] reverse_word(logic [15:0] word);
    logic [15:0] reversed;
    for (int i = 0; i < 16; i++)
      reversed[i] = word[15 - i];
    return reversed;
  endfunction

  // History after a word has been sent or received, from the 15 newest bits before it.
  function automatic logic [30:0] prbs_history(logic [14:0] newest, logic [15:0] word);
    return {newest, reverse_word(word)};
  endfunction

  // The 31 bits before a lane's first word.
  function automatic logic [30:0] prbs_seed(logic odd_lane);
    return odd_lane ? 31'h7FFF_FFFD : 31'h7FFF_FFFE;
  endfunction

  // A PRBS history that holds only zeros in the polynomial's degree never leaves zero.
  function automatic logic prbs_history_dead(logic [30:0] history, logic [1:0] polynomial);
    logic dead;
    case (polynomial)
      2'd0: dead = history[6:0] == '0;
      2'd1: dead = history[14:0] == '0;
      2'd2: dead = history[22:0] == '0;
      default: dead = history == '0;
    endcase
    return dead;
  endfunction

  // WALKING PATTERNS
  function automatic logic [15:0] walk_next(logic [15:0] word);
    return {word[14:0], word[15]};
  endfunction

  function automatic logic is_walk(logic [2:0] pattern);
    return pattern == PATTERN_WALK_ONES || pattern == PATTERN_WALK_ZEROS;
  endfunction

endpackage
