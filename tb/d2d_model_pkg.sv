// Reference model of the link BIST: checkers, counters, records, logs, margin counts and registers.
package d2d_model_pkg;

  // PACKET CODES
  localparam logic [3:0] OP_WRITE      = 4'h1;
  localparam logic [3:0] OP_READ       = 4'h2;
  localparam logic [3:0] OP_LOG        = 4'h3;
  localparam logic [3:0] OP_MARGIN     = 4'h4;
  localparam logic [3:0] OP_LOOPBACK   = 4'h5;
  localparam logic [3:0] RSP_WRITE     = 4'h9;
  localparam logic [3:0] RSP_READ      = 4'hA;
  localparam logic [3:0] RSP_LOG       = 4'hB;
  localparam logic [3:0] RSP_MARGIN    = 4'hC;
  localparam logic [3:0] RSP_LOOPBACK  = 4'hD;
  localparam logic [3:0] RSP_ERROR     = 4'hF;

  localparam int STATUS_OK             = 0;
  localparam int STATUS_BAD_ADDRESS    = 1;
  localparam int STATUS_RX_UNAVAILABLE = 2;

  // PARTITION REGISTERS
  localparam logic [7:0] REG_CONTROL      = 8'h00;
  localparam logic [7:0] REG_COMMAND      = 8'h01;
  localparam logic [7:0] REG_STATUS       = 8'h02;
  localparam logic [7:0] REG_USER_WORD    = 8'h03;
  localparam logic [7:0] REG_INJECT       = 8'h04;
  localparam logic [7:0] REG_PRESET_LO    = 8'h05;
  localparam logic [7:0] REG_PRESET_HI    = 8'h06;
  localparam logic [7:0] REG_SNAPSHOT     = 8'h07;
  localparam logic [7:0] REG_SNAP_BITS_LO = 8'h08;
  localparam logic [7:0] REG_SNAP_BITS_HI = 8'h09;
  localparam logic [7:0] REG_SNAP_ERRS_LO = 8'h0A;
  localparam logic [7:0] REG_SNAP_ERRS_HI = 8'h0B;
  localparam logic [7:0] REG_SNAP_STATUS  = 8'h0C;
  localparam logic [7:0] REG_LANE_CONFIG  = 8'h10;

  // TOP REGISTERS
  localparam logic [7:0] REG_TOP_STATUS      = 8'h00;
  localparam logic [7:0] REG_TS_LO           = 8'h01;
  localparam logic [7:0] REG_TS_HI           = 8'h02;
  localparam logic [7:0] REG_TS_LOAD_LO      = 8'h03;
  localparam logic [7:0] REG_TS_LOAD_HI      = 8'h04;
  localparam logic [7:0] REG_LOG_CONTROL     = 8'h08;
  localparam logic [7:0] REG_LOG_CLEAR       = 8'h09;
  localparam logic [7:0] REG_LOG_STATUS      = 8'h10;
  localparam logic [7:0] REG_LOG_COUNT       = 8'h18;
  localparam logic [7:0] REG_LOG_DROPS       = 8'h20;
  localparam logic [7:0] REG_LOG_WRAPS       = 8'h28;
  localparam logic [7:0] REG_OPERATING_POINT = 8'h30;
  localparam logic [7:0] REG_SWEEP_START     = 8'h40;
  localparam logic [7:0] REG_SWEEP_MODULES   = 8'h41;
  localparam logic [7:0] REG_SWEEP_RANGE     = 8'h42;
  localparam logic [7:0] REG_SWEEP_TIMING    = 8'h43;
  localparam logic [7:0] REG_SWEEP_STATUS    = 8'h44;

  // PATTERN CODES
  localparam int PAT_PRBS7  = 0;
  localparam int PAT_PRBS15 = 1;
  localparam int PAT_PRBS23 = 2;
  localparam int PAT_PRBS31 = 3;
  localparam int PAT_WALK1  = 4;
  localparam int PAT_WALK0  = 5;
  localparam int PAT_USER   = 6;
  localparam int PAT_OFF    = 7;

  localparam longint COUNT_MAX = 64'h0000_FFFF_FFFF_FFFF;
  localparam int HISTORY = 2048;   // receive edges kept for snapshot matching

  typedef enum int {UNLOCKED, SEEDED, LOCKED} lock_state_e;

  function automatic logic [15:0] top_address(input logic [7:0] reg_index);
    return {4'h8, 4'h0, reg_index};
  endfunction

  function automatic logic [15:0] lane_address(input int module_index, input logic [7:0] reg_index);
    return {module_index[3:0], 4'h0, reg_index};
  endfunction

  function automatic int popcount16(input logic [15:0] word);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      count += int'(word[i]);
    return count;
  endfunction

  function automatic int prbs_tap_a(input int code);
    case (code)
      PAT_PRBS7:  return 6;
      PAT_PRBS15: return 14;
      PAT_PRBS23: return 18;
      default:    return 28;
    endcase
  endfunction

  function automatic int prbs_tap_b(input int code);
    case (code)
      PAT_PRBS7:  return 7;
      PAT_PRBS15: return 15;
      PAT_PRBS23: return 23;
      default:    return 31;
    endcase
  endfunction

  // Bit 0 of a history is the newest bit b[k-1]; bit 30 is b[k-31].
  function automatic logic [15:0] prbs_word(input int code, ref logic [30:0] history);
    logic [15:0] word;
    logic next_bit;
    int tap_a;
    int tap_b;
    tap_a = prbs_tap_a(code);
    tap_b = prbs_tap_b(code);
    for (int i = 0; i < 16; i++) begin
      next_bit = history[tap_a - 1] ^ history[tap_b - 1];
      word[i] = next_bit;
      history = {history[29:0], next_bit};
    end
    return word;
  endfunction

  function automatic logic [30:0] append_word(input logic [30:0] history, input logic [15:0] word);
    logic [30:0] result;
    result = history;
    for (int i = 0; i < 16; i++)
      result = {result[29:0], word[i]};
    return result;
  endfunction

  // The 31 bits before w[0]: all 1 except b[-1] on even lanes and b[-2] on odd lanes.
  function automatic logic [30:0] generator_seed(input int lane);
    logic [30:0] seed;
    seed = '1;
    if (lane % 2 == 0)
      seed[0] = 1'b0;
    else
      seed[1] = 1'b0;
    return seed;
  endfunction

  // Only the bits that a PRBS of this length keeps matter for seeding.
  function automatic logic [30:0] prbs_mask(input int code);
    return (31'h7FFF_FFFF >> (31 - prbs_tap_b(code)));
  endfunction

  function automatic bit is_one_hot(input logic [15:0] word);
    return popcount16(word) == 1;
  endfunction

  function automatic logic [15:0] rotate_word(input logic [15:0] word);
    return {word[14:0], word[15]};
  endfunction

  // ERROR RECORD
  class error_record;
    int          module_index;
    int          lane;
    logic [15:0] error_map;
    int          pattern;
    longint      word_edge;     // receive edge at which the word reached the input reg_index
    longint      formed_edge;   // word_edge + 4 + deskew
    longint      lclk_formed;   // bench LCLK count at the formed edge, -1 until that edge
    int          epoch;         // timestamp epoch: a reset or a load starts a new one
    bit          near_switch;   // formed while the bench could not count LCLK edges exactly
    longint      stamp;         // as read back from the log
    bit          matched;

    function logic [63:0] packed_without_stamp();
      return {40'h0, lane[3:0], error_map, pattern[3:0]};
    endfunction
  endclass

  // CHECKER OF ONE LANE
  class lane_checker_model;
    int          lane;
    int          pattern;
    bit          check_enable;
    int          slip;
    int          deskew;
    logic [15:0] user_word;

    lock_state_e state;
    logic [15:0] previous_input;
    logic [15:0] delay_line [8];
    logic [30:0] history;
    logic [30:0] prediction_state;
    logic [15:0] prediction;
    int          good_run;
    int          bad_run;

    longint      bits;
    longint      errs;
    bit          overflow;
    bit          lock_lost;
    int          drops;

    // results of the last step
    bit          formed;
    logic [15:0] formed_map;

    function new(int lane_number);
      lane = lane_number;
      pattern = 0;
      check_enable = 0;
      slip = 0;
      deskew = 0;
      user_word = 0;
      reset_receive();
      clear_counts();
    endfunction

    function void reset_receive();
      state = UNLOCKED;
      previous_input = 0;
      foreach (delay_line[i])
        delay_line[i] = 0;
      history = 0;
      prediction_state = 0;
      prediction = 0;
      good_run = 0;
      bad_run = 0;
      formed = 0;
    endfunction

    function void clear_counts();
      bits = 0;
      errs = 0;
      overflow = 0;
      lock_lost = 0;
      drops = 0;
    endfunction

    function void preset_counts(longint value);
      bits = value;
      errs = value;
      overflow = 0;
      lock_lost = 0;
      drops = 0;
    endfunction

    function void apply(int new_pattern, bit new_enable, int new_slip, int new_deskew, logic [15:0] new_user);
      pattern = new_pattern;
      check_enable = new_enable;
      slip = new_slip;
      deskew = new_deskew;
      user_word = new_user;
      state = UNLOCKED;
      good_run = 0;
      bad_run = 0;
    endfunction

    function logic [15:0] next_prediction();
      logic [15:0] word;
      if (pattern <= PAT_PRBS31)
        word = prbs_word(pattern, prediction_state);
      else if (pattern == PAT_USER)
        word = user_word;
      else begin
        word = prediction;
        prediction = rotate_word(prediction);
      end
      return word;
    endfunction

    function void seed(logic [15:0] word);
      logic [30:0] masked;
      case (pattern)
        PAT_PRBS7, PAT_PRBS15, PAT_PRBS23, PAT_PRBS31: begin
          masked = history & prbs_mask(pattern);
          if (masked != 0) begin
            prediction_state = history;
            state = SEEDED;
            good_run = 0;
          end
        end
        PAT_WALK1: begin
          if (is_one_hot(word)) begin
            prediction = rotate_word(word);
            state = SEEDED;
            good_run = 0;
          end
        end
        PAT_WALK0: begin
          if (is_one_hot(~word)) begin
            prediction = rotate_word(word);
            state = SEEDED;
            good_run = 0;
          end
        end
        PAT_USER: begin
          if (word == user_word) begin
            state = SEEDED;
            good_run = 0;
          end
        end
        default: ;
      endcase
    endfunction

    function void count(int errors);
      if (overflow)
        return;
      if (bits + 16 > COUNT_MAX || errs + errors > COUNT_MAX) begin
        overflow = 1;
        return;
      end
      bits += 16;
      errs += errors;
    endfunction

    // One receive edge: word is the lane's 16 bits as they reach the input reg_index.
    function void step(logic [15:0] word, bit sweep);
      logic [31:0] joined;
      logic [15:0] slipped;
      logic [15:0] checked;
      logic [15:0] expected;
      logic [15:0] wrong;
      int errors;

      formed = 0;
      joined = {word, previous_input};
      previous_input = word;
      slipped = 16'(joined >> slip);
      for (int i = 7; i > 0; i--)
        delay_line[i] = delay_line[i - 1];
      delay_line[0] = slipped;
      checked = delay_line[deskew];
      history = append_word(history, checked);

      if (!check_enable || pattern == PAT_OFF) begin
        state = UNLOCKED;
        return;
      end

      errors = 0;
      case (state)
        UNLOCKED: begin
          seed(checked);
        end
        SEEDED: begin
          expected = next_prediction();
          wrong = checked ^ expected;
          errors = popcount16(wrong);
          if (wrong != 0)
            state = UNLOCKED;
          else begin
            good_run++;
            if (good_run == 3)
              state = LOCKED;
          end
          // A walking seed predicts from the word itself, so it is taken afresh here.
        end
        default: begin
          expected = next_prediction();
          wrong = checked ^ expected;
          errors = popcount16(wrong);
          if (!sweep) begin
            count(errors);
            if (errors != 0) begin
              formed = 1;
              formed_map = wrong;
            end
          end
          if (errors >= ((pattern == PAT_WALK1 || pattern == PAT_WALK0) ? 2 : 4))
            bad_run++;
          else
            bad_run = 0;
          if (bad_run == 4) begin
            state = UNLOCKED;
            lock_lost = 1;
            bad_run = 0;
          end
        end
      endcase
    endfunction
  endclass

  // COUNTS OF ONE LANE AT ONE EDGE
  typedef struct {
    longint bits;
    longint errs;
    bit     overflow;
    bit     lock_lost;
    bit     locked;
    int     drops;
  } lane_counts_t;

  // RECEIVE SIDE OF ONE MODULE
  class module_model;
    int                module_index;
    lane_checker_model lanes [16];
    longint            edge_count;           // receive edges seen since the bench started
    longint            lclk_at_edge [HISTORY];
    lane_counts_t      counts_at_edge [16][HISTORY];
    error_record       formed [$];           // every record formed, in order
    error_record       logged [$];           // records in the order they enter the record FIFO
    int                formed_per_lane [16];
    bit                pending [16];
    error_record       slot_record [16];
    int                arbiter_last;
    bit                drops_exact;          // no lane has had records closer than the arbiter can take
    error_record       awaiting [$];         // records whose formed edge is still to come
    int                epoch;
    bit                near_switch;

    function new(int index);
      module_index = index;
      foreach (lanes[i])
        lanes[i] = new(i);
      edge_count = 0;
      arbiter_last = 15;
      drops_exact = 1;
      epoch = 0;
      near_switch = 0;
      foreach (formed_per_lane[i])
        formed_per_lane[i] = 0;
      foreach (pending[i])
        pending[i] = 0;
    endfunction

    function void reset_receive();
      foreach (lanes[i]) begin
        lanes[i].reset_receive();
        lanes[i].clear_counts();
        pending[i] = 0;
      end
      arbiter_last = 15;
    endfunction

    // Records enter a one-deep slot per lane, and one slot a cycle moves on in round-robin order.
    function void arbitrate(longint lclk_count);
      int grant;
      grant = -1;
      for (int k = 1; k <= 16; k++) begin
        int candidate;
        candidate = (arbiter_last + k) % 16;
        if (pending[candidate] && grant < 0)
          grant = candidate;
      end
      if (grant >= 0) begin
        pending[grant] = 0;
        arbiter_last = grant;
        logged.push_back(slot_record[grant]);
      end
    endfunction

    function void step(logic [255:0] word, bit sweep, longint lclk_count);
      int slot;
      slot = int'(edge_count % HISTORY);
      lclk_at_edge[slot] = lclk_count;
      arbitrate(lclk_count);
      while (awaiting.size() > 0) begin
        if (awaiting[0].formed_edge > edge_count)
          break;
        awaiting[0].lclk_formed = lclk_count;
        awaiting[0].near_switch |= near_switch;
        void'(awaiting.pop_front());
      end
      foreach (lanes[i]) begin
        lanes[i].step(word[16 * i +: 16], sweep);
        if (lanes[i].formed) begin
          error_record record;
          record = new();
          record.module_index = module_index;
          record.lane = i;
          record.error_map = lanes[i].formed_map;
          record.pattern = lanes[i].pattern;
          record.word_edge = edge_count - lanes[i].deskew;
          record.formed_edge = edge_count + 4;
          record.lclk_formed = -1;
          record.epoch = epoch;
          record.near_switch = near_switch;
          record.matched = 0;
          formed.push_back(record);
          awaiting.push_back(record);
          formed_per_lane[i]++;
          if (pending[i]) begin
            lanes[i].drops = (lanes[i].drops == 16'hFFFF) ? lanes[i].drops : lanes[i].drops + 1;
            drops_exact = 0;
          end
          else begin
            pending[i] = 1;
            slot_record[i] = record;
          end
        end
        counts_at_edge[i][slot].bits = lanes[i].bits;
        counts_at_edge[i][slot].errs = lanes[i].errs;
        counts_at_edge[i][slot].overflow = lanes[i].overflow;
        counts_at_edge[i][slot].lock_lost = lanes[i].lock_lost;
        counts_at_edge[i][slot].locked = lanes[i].state == LOCKED;
        counts_at_edge[i][slot].drops = lanes[i].drops;
      end
      edge_count++;
    endfunction

    function lane_counts_t counts_at(int lane, longint at_edge);
      return counts_at_edge[lane][int'(at_edge % HISTORY)];
    endfunction

  endclass

  // MARGIN COUNT EXPECTED AT ONE POINT
  typedef enum int {POINT_CLEAN, POINT_CLOSED, POINT_ONE_BIT, POINT_DEAD} point_kind_e;

  // A closed point flips every bit and a dead lane never locks, so both read 255. A point with one
  // wrong bit a word reads the words in the window, which is the dwell give or take the handshake.
  function automatic void margin_expected(input point_kind_e kind, input int dwell, output int low,
                                          output int high);
    case (kind)
      POINT_CLEAN: begin
        low = 0;
        high = 0;
      end
      POINT_ONE_BIT: begin
        low = (dwell - 4 > 255) ? 255 : dwell - 4;
        high = (dwell + 8 > 255) ? 255 : dwell + 8;
      end
      default: begin
        low = 255;
        high = 255;
      end
    endcase
  endfunction

  // ERROR LOG OF ONE MODULE
  // The records that reach the log are those formed since its clear less the arbiter's drops, so
  // the log keeps only where its clear fell in the module's list of formed records.
  class log_model;
    int  first;
    int  wraps;

    function new();
      first = 0;
      wraps = 0;
    endfunction

    function void clear(int formed_so_far);
      first = formed_so_far;
      wraps = 0;
    endfunction
  endclass

  // LCLK-SIDE REGISTERS OF ONE PARTITION
  class partition_registers;
    logic [31:0] control;
    logic [15:0] user_word;
    logic [31:0] preset_lo;
    logic [15:0] preset_hi;
    logic [10:0] lane_config [16];

    function new();
      reset();
    endfunction

    function void reset();
      control = 0;
      user_word = 0;
      preset_lo = 0;
      preset_hi = 0;
      foreach (lane_config[i])
        lane_config[i] = 0;
    endfunction

    function void write(logic [7:0] reg_index, logic [31:0] data);
      case (reg_index) inside
        REG_CONTROL:     control = data & 32'h0000_0F07;
        REG_USER_WORD:   user_word = data[15:0];
        REG_PRESET_LO:   preset_lo = data;
        REG_PRESET_HI:   preset_hi = data[15:0];
        [8'h10:8'h1F]:   lane_config[reg_index - 8'h10] = data[10:0];
        default: ;
      endcase
    endfunction

    // 1 where the read value is known from the writes alone
    function bit read(logic [7:0] reg_index, output logic [31:0] data);
      data = 0;
      case (reg_index) inside
        REG_CONTROL:    data = control;
        REG_COMMAND:    data = 0;
        REG_USER_WORD:  data = {16'h0, user_word};
        REG_INJECT:     data = 0;
        REG_PRESET_LO:  data = preset_lo;
        REG_PRESET_HI:  data = {16'h0, preset_hi};
        REG_SNAPSHOT:   data = 0;
        [8'h10:8'h1F]:  data = {21'h0, lane_config[reg_index - 8'h10]};
        default:        return 0;
      endcase
      return 1;
    endfunction

    function bit is_register(logic [7:0] reg_index);
      return reg_index <= 8'h0C || (reg_index >= 8'h10 && reg_index <= 8'h1F);
    endfunction

    function longint preset_value();
      return {preset_hi, preset_lo};
    endfunction
  endclass

  // TOP REGISTERS THAT READ BACK WHAT WAS WRITTEN
  class top_registers;
    logic [31:0] ts_load_lo;
    logic [31:0] log_control;
    logic [31:0] operating_point [8];
    logic [31:0] sweep_modules;
    logic [31:0] sweep_range;
    logic [31:0] sweep_timing;

    function new();
      reset();
    endfunction

    function void reset();
      ts_load_lo = 0;
      log_control = 0;
      foreach (operating_point[i])
        operating_point[i] = 0;
      sweep_modules = 0;
      sweep_range = 32'h0F00_1F00;
      sweep_timing = 32'h0010_0040;
    endfunction

    function void write(logic [7:0] reg_index, logic [31:0] data);
      case (reg_index) inside
        REG_TS_LOAD_LO:  ts_load_lo = data;
        REG_LOG_CONTROL: log_control = data & 32'h1;
        [8'h30:8'h37]:   operating_point[reg_index - 8'h30] = data & 32'h0000_0F1F;
        REG_SWEEP_MODULES: sweep_modules = data & 32'hFF;
        REG_SWEEP_RANGE: sweep_range = data & 32'h0F0F_1F1F;
        REG_SWEEP_TIMING: sweep_timing = data;
        default: ;
      endcase
    endfunction

    function bit read(logic [7:0] reg_index, output logic [31:0] data);
      data = 0;
      case (reg_index) inside
        REG_TS_LOAD_LO:    data = ts_load_lo;
        REG_TS_LOAD_HI:    data = 0;
        REG_LOG_CONTROL:   data = log_control;
        REG_LOG_CLEAR:     data = 0;
        [8'h30:8'h37]:     data = operating_point[reg_index - 8'h30];
        REG_SWEEP_START:   data = 0;
        REG_SWEEP_MODULES: data = sweep_modules;
        REG_SWEEP_RANGE:   data = sweep_range;
        REG_SWEEP_TIMING:  data = sweep_timing;
        default:           return 0;
      endcase
      return 1;
    endfunction

    function bit is_register(logic [7:0] reg_index);
      case (reg_index) inside
        8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h08, 8'h09: return 1;
        [8'h10:8'h37]: return 1;
        [8'h40:8'h44]: return 1;
        default: return 0;
      endcase
    endfunction
  endclass

  // Status of an access to a 16-bit address, apart from RX_UNAVAILABLE.
  function automatic int address_status(input logic [15:0] address, input partition_registers part,
                                        input top_registers top);
    if (address[11:8] != 0)
      return STATUS_BAD_ADDRESS;
    if (address[15:12] <= 7)
      return part.is_register(address[7:0]) ? STATUS_OK : STATUS_BAD_ADDRESS;
    if (address[15:12] == 8)
      return top.is_register(address[7:0]) ? STATUS_OK : STATUS_BAD_ADDRESS;
    return STATUS_BAD_ADDRESS;
  endfunction

endpackage
