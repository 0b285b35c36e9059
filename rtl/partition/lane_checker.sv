// Self-seeding checker of one receive lane with bit slip, deskew, counters and record forming.
module lane_checker
  import lane_pattern_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rx_word,            // lane word ahead of the input register
  input  logic        enable,
  input  logic [2:0]  pattern,
  input  logic [3:0]  slip,
  input  logic [2:0]  deskew,
  input  logic [15:0] user_word,
  input  logic        apply,
  input  logic [7:0]  settled,            // by deskew: the compare holds no word from before the last apply
  input  logic        clear,
  input  logic        preset,
  input  logic [47:0] preset_value,
  input  logic        hold,               // margin sweep: no counting, no records
  output logic [47:0] bit_count,
  output logic [47:0] error_count,
  output logic        overflow,
  output logic        lock_lost,
  output logic        locked,
  output logic        compared_locked,    // the word in the error map was compared while LOCKED
  output logic [4:0]  error_weight,       // errors in the word in the error map
  output logic        record_valid,
  output logic [15:0] record_map,
  output logic [2:0]  record_pattern
);

  localparam logic [1:0] UNLOCKED = 2'd0;
  localparam logic [1:0] SEEDED = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  // S0 INPUT REGISTER
  logic [15:0] input_word;
  logic [15:0] input_previous;

  always_ff @(posedge clk) begin
    input_word <= rx_word;
    input_previous <= input_word;
  end

  // S1 BIT SLIP
  logic [15:0] slip_window;
  logic [15:0] slipped_word;

  assign slip_window = 16'({input_word, input_previous} >> slip);

  always_ff @(posedge clk) begin
    slipped_word <= slip_window;
  end

  // S2 DESKEW
  logic [15:0] delay_line [7];
  logic [15:0] delay_taps [8];
  logic [15:0] checked_word;
  logic [15:1] checked_previous;

  always_comb begin
    delay_taps[0] = slipped_word;
    for (int i = 1; i < 8; i++)
      delay_taps[i] = delay_line[i - 1];
  end

  always_ff @(posedge clk) begin
    delay_line[0] <= slipped_word;
    for (int i = 1; i < 7; i++)
      delay_line[i] <= delay_line[i - 1];
    checked_word <= delay_taps[deskew];
    checked_previous <= checked_word[15:1];
  end

  // S3 COMPARE AND LOCK STATE
  logic [1:0]  state;
  logic [14:0] history;                   // newest 15 PRBS bits before checked_word
  logic [30:0] history_next;              // PRBS bits, or the walking word in 15:0
  logic [1:0]  good_run;
  logic [1:0]  bad_run;
  logic [15:0] predicted;                 // prediction for checked_word, made from history_next
  logic [15:0] predicted_next;
  logic [15:0] difference;
  logic [4:0]  difference_weight;
  logic        any_error;
  logic        heavy_error;
  logic [30:0] received_history;
  logic        seed_good;
  logic [15:0] error_map;
  logic        lock_dropped;

  assign difference = checked_word ^ predicted;
  assign any_error = difference != '0;
  assign difference_weight = 5'($countones(difference));
  // A walking word at another phase is only 2 bits off, so 2 errors make it heavy.
  assign heavy_error = difference_weight >= (is_walk(pattern) ? 5'd2 : 5'd4);
  always_comb begin
    received_history[15:0] = reverse_word(checked_word);
    for (int j = 0; j < 15; j++)
      received_history[16 + j] = checked_previous[15 - j];
  end

  always_comb begin
    case (pattern)
      PATTERN_WALK_ONES: seed_good = $countones(checked_word) == 1;
      PATTERN_WALK_ZEROS: seed_good = $countones(~checked_word) == 1;
      PATTERN_USER: seed_good = checked_word == user_word;
      default: seed_good = !prbs_history_dead(received_history, pattern[1:0]);
    endcase
  end

  // The word compared as an apply arrives is skipped, and never sets LOCK_LOST.
  assign lock_dropped = state == LOCKED && heavy_error && bad_run == 2'd3 && !apply;

  // NEXT PREDICTION
  // The prediction is registered beside the history it comes from, so the
  // compare and popcount start from a flop. The configuration changes only
  // with an apply, which unlocks the checker, and a prediction made with the
  // old pattern is never used in LOCKED.
  always_comb begin
    if (state == UNLOCKED)
      history_next = is_walk(pattern) ? {15'd0, checked_word} : received_history;
    else if (is_walk(pattern))
      history_next = {15'd0, predicted};
    else
      history_next = prbs_history(history, predicted);
  end

  always_comb begin
    case (pattern)
      PATTERN_WALK_ONES,
      PATTERN_WALK_ZEROS: predicted_next = walk_next(history_next[15:0]);
      PATTERN_USER: predicted_next = user_word;
      default: predicted_next = prbs_word(history_next, pattern[1:0]);
    endcase
  end

  always_ff @(posedge clk) begin
    // Settling holds the state like an apply instead of gating the seed,
    // which is the slowest path into the state. It is low only after an
    // apply, while the checker is UNLOCKED.
    if (!rst_n || !enable || pattern == PATTERN_OFF || apply || !settled[deskew]) begin
      state <= UNLOCKED;
    end else begin
      case (state)
        UNLOCKED:
          if (seed_good)
            state <= SEEDED;
        SEEDED:
          if (any_error)
            state <= UNLOCKED;
          else if (good_run == 2'd2)
            state <= LOCKED;
        default:
          if (lock_dropped)
            state <= UNLOCKED;
      endcase
    end

    history <= history_next[14:0];
    predicted <= predicted_next;

    if (state == SEEDED && !any_error)
      good_run <= good_run + 2'd1;
    else
      good_run <= 2'd0;

    if (state == LOCKED && heavy_error)
      bad_run <= bad_run + 2'd1;
    else
      bad_run <= 2'd0;

    // The weight is needed here for the lock rule, so it is registered with
    // the map and the S4 adder starts from a flop.
    error_map <= difference;
    error_weight <= difference_weight;
    compared_locked <= rst_n && state == LOCKED && !apply;
  end

  assign locked = state == LOCKED;

  // S4 COUNTERS AND RECORD
  logic [47:0] bit_sum;
  logic [47:0] error_sum;
  logic        counting;

  assign bit_sum = bit_count + 48'd16;
  assign error_sum = error_count + {43'd0, error_weight};
  assign counting = compared_locked && !hold;

  // SATURATION
  // The carry out of each sum is taken from a wide AND of its upper bits
  // beside a 5-bit add, off the end of the 48-bit carry chains, since it
  // enables all 96 count flops.
  logic [5:0] error_low_sum;
  logic       bit_full;
  logic       error_full;

  assign error_low_sum = {1'b0, error_count[4:0]} + {1'b0, error_weight};
  assign bit_full = &bit_count[47:4];
  assign error_full = &error_count[47:5] && error_low_sum[5];

  // The two counts saturate together, so a rate read from them stays true.
  always_ff @(posedge clk) begin
    if (!rst_n || clear && !preset) begin
      bit_count <= '0;
      error_count <= '0;
      overflow <= 1'b0;
    end else if (preset) begin
      bit_count <= preset_value;
      error_count <= preset_value;
      overflow <= 1'b0;
    end else if (counting && !overflow) begin
      if (bit_full || error_full) begin
        overflow <= 1'b1;
      end else begin
        bit_count <= bit_sum;
        error_count <= error_sum;
      end
    end

    if (!rst_n || clear || preset)
      lock_lost <= 1'b0;
    else if (lock_dropped)
      lock_lost <= 1'b1;

    record_valid <= counting && error_map != '0;
    record_map <= error_map;

    // The settings change on the apply edge, so the pattern is held over it
    // to stay with the word that was compared before it.
    if (!apply)
      record_pattern <= pattern;
  end

  // PIPELINE DEPTH
  // A record leaves S4 + D exactly 4 + D edges after the newer of its two
  // input words was loaded into S0. Adding or removing a stage fails this.
  // The check starts two edges after the first receive reset, once the
  // record stage holds values made from reset. Until then the pipeline and
  // lock state run from their power-up values, so the flag starts at 0.
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], reset_seen[0] | !rst_n};
  end

  for (genvar depth = 0; depth < 8; depth++) begin : g_depth
    property record_depth;
      @(posedge clk) disable iff (!rst_n || !reset_seen[1])
        record_valid && deskew == depth && $past(deskew, 4 + depth) == depth && $past(slip, 4 + depth) == slip
        |-> record_map == ($past(slip_window, 4 + depth) ^ $past(predicted, 2));
    endproperty
    assert property (record_depth);
  end

endmodule
