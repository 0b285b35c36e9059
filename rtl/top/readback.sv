// Log and margin map reads for response packets, with the SRAM port arbitration.
module readback (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic              start_map,      // 0 log records, 1 margin points
  input  logic [2:0]        start_module,
  input  logic [8:0]        start_first,
  input  logic [8:0]        start_last,     // count minus 1
  input  logic              abort,

  output logic              word_valid,
  output logic [31:0]       word_data,
  output logic              word_last,
  input  logic              word_ready,

  input  logic [7:0]        log_write_valid,
  input  logic [7:0][7:0]   log_write_addr,
  input  logic [7:0][63:0]  log_write_data,
  output logic [7:0]        log_write_ready,

  input  logic [7:0]        map_request_valid,
  input  logic [7:0]        map_request_write,
  input  logic [7:0]        map_request_bank,
  input  logic [7:0][7:0]   map_request_addr,
  input  logic [7:0][127:0] map_request_data,
  output logic [7:0]        map_request_ready,

  output logic [7:0]        log_ce,
  output logic [7:0]        log_we,
  output logic [7:0][7:0]   log_addr,
  output logic [7:0][63:0]  log_wdata,
  input  logic [7:0][63:0]  log_rdata,

  output logic [15:0]       map_ce,
  output logic [15:0]       map_we,
  output logic [15:0][7:0]  map_addr,
  output logic [15:0][127:0] map_wdata,
  input  logic [15:0][127:0] map_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    LAND,
    EMIT
  } state_t;

  state_t            state_q;
  logic              map_q;
  logic [2:0]        module_q;
  logic [8:0]        point_q;
  logic [8:0]        remaining_q;
  logic [1:0]        word_q;
  logic              wait_q;
  logic [8:0]        point_next;
  logic              last_word;
  logic              issue;
  logic              read_next;

  logic [7:0]        log_read_q;
  logic [15:0]       map_read_q;
  logic [7:0]        read_addr_q;
  logic [15:0]       map_hold;
  logic [15:0]       map_blocked;

  logic              select_valid_q;
  logic              select_last_q;

  logic [7:0][31:0]  module_word_q;
  logic              module_valid_q;
  logic              module_last_q;
  logic [31:0]       gathered_word;

  logic [3:0][32:0]  buffer_q;
  logic [2:0]        write_pointer_q;
  logic [2:0]        read_pointer_q;
  logic [2:0]        used_q;           // buffer entries plus words in flight
  logic              pop;

  // POINT SEQUENCE
  // Logs wrap within 256 records and maps within 512 points.
  assign point_next = map_q ? point_q + 9'd1 : {1'b0, point_q[7:0] + 8'd1};
  assign last_word = map_q ? word_q == 2'd3 : word_q == 2'd1;
  assign issue = state_q == EMIT && !used_q[2];
  assign read_next = issue && last_word && remaining_q != 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state_q <= IDLE;
      wait_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= LAND;
            wait_q <= 1'b1;
          end
        end
        LAND: begin
          wait_q <= 1'b0;
          if (!wait_q)
            state_q <= EMIT;
        end
        default: begin
          if (issue && last_word) begin
            state_q <= read_next ? LAND : IDLE;
            wait_q <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE && start) begin
      map_q <= start_map;
      module_q <= start_module;
      point_q <= start_map ? start_first : {1'b0, start_first[7:0]};
      remaining_q <= start_map ? start_last : {1'b0, start_last[7:0]};
    end else if (read_next) begin
      point_q <= point_next;
      remaining_q <= remaining_q - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q != EMIT)
      word_q <= 2'd0;
    else if (issue)
      word_q <= word_q + 2'd1;
  end

  // READ STROBES
  // A read lands in the wrapper's output register three cycles after its strobe.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      log_read_q <= '0;
      map_read_q <= '0;
    end else begin
      log_read_q <= '0;
      map_read_q <= '0;
      if (state_q == IDLE && start) begin
        if (start_map)
          map_read_q[{start_module, start_first[8]}] <= 1'b1;
        else
          log_read_q[start_module] <= 1'b1;
      end else if (read_next) begin
        if (map_q)
          map_read_q[{module_q, point_next[8]}] <= 1'b1;
        else
          log_read_q[module_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE && start)
      read_addr_q <= start_first[7:0];
    else if (read_next)
      read_addr_q <= point_next[7:0];
  end

  // WORD SELECT
  always_ff @(posedge clk) begin
    if (!rst_n || abort)
      select_valid_q <= 1'b0;
    else
      select_valid_q <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue)
      select_last_q <= last_word && remaining_q == 9'd0;
  end

  // The word is chosen next to each module's SRAMs, and only 32 bits per module travel to the buffer.
  // Each module has its own copy of the select, so the wire from the centre
  // is paid on the way into the copy and the 256 multiplexers are driven locally.
  for (genvar m = 0; m < 8; m++) begin : g_module_word
    logic         select_here_q;
    logic         select_map_q;
    logic         select_bank_q;
    logic [1:0]   select_word_q;
    logic [127:0] map_word;
    logic [31:0]  chosen;

    always_ff @(posedge clk) begin
      if (!rst_n || abort)
        select_here_q <= 1'b0;
      else
        select_here_q <= issue && module_q == 3'(m);
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        select_map_q <= map_q;
        select_bank_q <= point_q[8];
        select_word_q <= word_q;
      end
    end

    assign map_word = select_bank_q ? map_rdata[2 * m + 1] : map_rdata[2 * m];
    assign chosen = select_map_q ? map_word[32 * select_word_q +: 32] : log_rdata[m][32 * select_word_q[0] +: 32];

    always_ff @(posedge clk) begin
      if (select_here_q)
        module_word_q[m] <= chosen;
      else
        module_word_q[m] <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort)
      module_valid_q <= 1'b0;
    else
      module_valid_q <= select_valid_q;
  end

  always_ff @(posedge clk) begin
    module_last_q <= select_last_q;
  end

  always_comb begin
    gathered_word = '0;
    for (int m = 0; m < 8; m++)
      gathered_word = gathered_word | module_word_q[m];
  end

  // WORD BUFFER
  assign word_valid = write_pointer_q != read_pointer_q;
  assign word_data = buffer_q[read_pointer_q[1:0]][31:0];
  assign word_last = buffer_q[read_pointer_q[1:0]][32];
  assign pop = word_valid & word_ready;

  always_ff @(posedge clk) begin
    if (module_valid_q)
      buffer_q[write_pointer_q[1:0]] <= {module_last_q, gathered_word};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      used_q <= '0;
    end else begin
      if (module_valid_q)
        write_pointer_q <= write_pointer_q + 3'd1;
      if (pop)
        read_pointer_q <= read_pointer_q + 3'd1;
      used_q <= used_q + {2'd0, issue} - {2'd0, pop};
    end
  end

  // LOG SRAM PORTS
  // The read-back has each SRAM first; a waiting write keeps its request up.
  for (genvar m = 0; m < 8; m++) begin : g_log_port
    assign log_ce[m] = log_read_q[m] | log_write_valid[m];
    assign log_we[m] = ~log_read_q[m] & log_write_valid[m];
    assign log_addr[m] = log_read_q[m] ? read_addr_q : log_write_addr[m];
    assign log_wdata[m] = log_write_data[m];
    assign log_write_ready[m] = ~log_read_q[m];
  end

  // MAP SRAM PORTS
  // A sequencer read is also held off while a read-back word is still being taken
  // from that SRAM's output register, which the read would overwrite.
  for (genvar n = 0; n < 16; n++) begin : g_map_port
    logic hit;

    assign map_hold[n] = state_q != IDLE && map_q && {module_q, point_q[8]} == 4'(n);
    assign hit = map_request_valid[n / 2] && map_request_bank[n / 2] == 1'(n % 2);
    assign map_blocked[n] = map_read_q[n] | (~map_request_write[n / 2] & map_hold[n]);
    assign map_ce[n] = map_read_q[n] | (hit & ~map_blocked[n]);
    assign map_we[n] = hit & ~map_blocked[n] & map_request_write[n / 2];
    assign map_addr[n] = map_read_q[n] ? read_addr_q : map_request_addr[n / 2];
    assign map_wdata[n] = map_request_data[n / 2];
  end

  for (genvar m = 0; m < 8; m++) begin : g_map_ready
    assign map_request_ready[m] = ~map_blocked[{3'(m), map_request_bank[m]}];
  end

endmodule
