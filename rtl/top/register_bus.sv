// Register access from the packet decoder to the partitions and to the top's own registers.
module register_bus #(
  parameter int CHECKERS = 16
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              request_valid,
  input  logic              request_write,
  input  logic [15:0]       request_addr,
  input  logic [31:0]       request_wdata,
  output logic              busy,
  output logic              response_valid,
  output logic [31:0]       response_rdata,
  output logic [1:0]        response_status,

  output logic [7:0]        reg_valid,
  output logic              reg_write,
  output logic [7:0]        reg_addr,
  output logic [31:0]       reg_wdata,
  input  logic [7:0]        reg_rvalid,
  input  logic [7:0][31:0]  reg_rdata,
  input  logic [7:0][1:0]   reg_status,
  input  logic [7:0]        rx_idle,
  input  logic [7:0]        rx_active,

  input  logic [39:0]       ts_count,
  output logic              ts_load,
  output logic [39:0]       ts_load_value,

  output logic              stop_when_full,
  output logic [7:0]        log_clear,
  input  logic [7:0][7:0]   log_index,
  input  logic [7:0]        log_wrapped,
  input  logic [7:0]        log_full,
  input  logic [7:0][31:0]  log_count,
  input  logic [7:0][31:0]  log_drops,
  input  logic [7:0][15:0]  log_wraps,

  output logic              sweep_start,
  output logic [7:0]        sweep_modules,
  output logic [17:0]       sweep_range,    // last Vref, first Vref, last phase, first phase
  output logic [31:0]       sweep_timing,
  output logic [7:0][4:0]   operating_phase,
  output logic [7:0][3:0]   operating_vref,
  input  logic              sweep_busy,
  input  logic              sweep_done,
  input  logic [7:0]        sweep_skipped,
  output logic [7:0][15:0]  pass_lanes
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd1;

  logic        valid_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic [7:0]  offset;
  logic [2:0]  module_index;
  logic        to_partition;
  logic        to_top;
  logic        top_known;
  logic        top_write;
  logic        top_read;

  logic        waiting_q;
  logic [7:0]  target_q;
  logic [7:0]  answer_q;
  logic [7:0][31:0] answer_rdata_q;
  logic [7:0][1:0]  answer_status_q;
  logic        partition_hit;
  logic [31:0] partition_rdata;
  logic [1:0]  partition_status;
  logic        gather_valid_q;
  logic [31:0] gather_rdata_q;
  logic [1:0]  gather_status_q;

  logic        read_valid_q;
  logic        read_bad_q;
  logic [4:0]  read_group_q;
  logic [31:0] read_misc_q;
  logic [9:0]  read_log_status_q;
  logic [31:0] read_log_count_q;
  logic [31:0] read_log_drops_q;
  logic [15:0] read_log_wraps_q;
  logic [8:0]  read_operating_q;
  logic [31:0] misc_value;
  logic [31:0] read_value;

  logic [7:0]  rx_idle_q;
  logic [7:0]  rx_active_q;
  logic [7:0]  ts_high_q;
  logic [31:0] ts_load_low_q;
  logic        sweep_start_q;

  // REQUEST STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= request_valid;
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      write_q <= request_write;
      addr_q <= request_addr;
      wdata_q <= request_wdata;
    end
  end

  assign offset = addr_q[7:0];
  assign module_index = addr_q[2:0];
  assign to_partition = addr_q[15] == 1'b0 && addr_q[11:8] == 4'd0;
  assign to_top = addr_q[15:12] == 4'd8 && addr_q[11:8] == 4'd0;

  always_comb begin
    case (offset[7:3])
      5'h00:   top_known = offset[2:0] <= 3'd4;
      5'h01:   top_known = offset[2:1] == 2'd0;
      5'h02,
      5'h03,
      5'h04,
      5'h05,
      5'h06:   top_known = 1'b1;
      5'h08:   top_known = offset[2:0] <= 3'd4;
      default: top_known = 1'b0;
    endcase
  end

  assign top_write = valid_q & to_top & top_known & write_q;
  assign top_read = valid_q & to_top & top_known & ~write_q;
  assign busy = valid_q | read_valid_q | waiting_q | gather_valid_q;

  // PARTITION ACCESS
  // A partition answers in 1 to 300 cycles; the decoder sends nothing new until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_valid <= '0;
      waiting_q <= 1'b0;
    end else begin
      reg_valid <= '0;
      if (valid_q && to_partition) begin
        reg_valid[addr_q[14:12]] <= 1'b1;
        waiting_q <= 1'b1;
      end else if (partition_hit) begin
        waiting_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q && to_partition) begin
      target_q <= 8'd1 << addr_q[14:12];
      reg_write <= write_q;
      reg_addr <= offset;
      reg_wdata <= wdata_q;
    end
  end

  // Each partition's answer is registered at the top before the eight are
  // gathered, so the wire from the partition and the select get a cycle each.
  // The capture zeroes all but the target's answer, and its data unless the
  // status is OK, so the gather is a plain OR.
  for (genvar n = 0; n < 8; n++) begin : g_answer
    logic taken;

    assign taken = waiting_q & reg_rvalid[n] & target_q[n];

    always_ff @(posedge clk) begin
      if (!rst_n)
        answer_q[n] <= 1'b0;
      else
        answer_q[n] <= taken;
    end

    always_ff @(posedge clk) begin
      answer_rdata_q[n] <= taken && reg_status[n] == STATUS_OK ? reg_rdata[n] : 32'd0;
      answer_status_q[n] <= taken ? reg_status[n] : STATUS_OK;
    end
  end

  always_comb begin
    partition_rdata = '0;
    partition_status = '0;
    for (int n = 0; n < 8; n++) begin
      partition_rdata = partition_rdata | answer_rdata_q[n];
      partition_status = partition_status | answer_status_q[n];
    end
  end

  assign partition_hit = waiting_q && answer_q != 8'd0;

  // The gathered answer is registered once more before the response, so the
  // OR across the eight partitions' columns and the response select get a
  // cycle each.
  always_ff @(posedge clk) begin
    if (!rst_n)
      gather_valid_q <= 1'b0;
    else
      gather_valid_q <= partition_hit;
  end

  // The captured answers are zero outside a hit, so no enable is needed.
  always_ff @(posedge clk) begin
    gather_rdata_q <= partition_rdata;
    gather_status_q <= partition_status;
  end

  // TOP REGISTER WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_load_low_q <= '0;
      stop_when_full <= 1'b0;
      sweep_modules <= '0;
      sweep_range <= {4'd15, 4'd0, 5'd31, 5'd0};
      sweep_timing <= 32'h0010_0040;
      operating_phase <= '0;
      operating_vref <= '0;
    end else if (top_write) begin
      case (offset)
        8'h03:   ts_load_low_q <= wdata_q;
        8'h08:   stop_when_full <= wdata_q[0];
        8'h41:   sweep_modules <= wdata_q[7:0];
        8'h42:   sweep_range <= {wdata_q[27:24], wdata_q[19:16], wdata_q[12:8], wdata_q[4:0]};
        8'h43:   sweep_timing <= wdata_q;
        default: begin
          if (offset[7:3] == 5'h06) begin
            operating_phase[module_index] <= wdata_q[4:0];
            operating_vref[module_index] <= wdata_q[11:8];
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_load <= 1'b0;
      log_clear <= '0;
      sweep_start_q <= 1'b0;
    end else begin
      ts_load <= top_write && offset == 8'h04;
      log_clear <= top_write && offset == 8'h09 ? wdata_q[7:0] : 8'd0;
      sweep_start_q <= top_write && offset == 8'h40;
    end
  end

  assign sweep_start = sweep_start_q;

  always_ff @(posedge clk) begin
    if (top_write && offset == 8'h04)
      ts_load_value <= {wdata_q[7:0], ts_load_low_q};
  end

  // TOP REGISTER READS
  always_ff @(posedge clk) begin
    rx_idle_q <= rx_idle;
    rx_active_q <= rx_active;
  end

  // A read of TS_LO copies the high byte of the same count into TS_HI.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ts_high_q <= '0;
    else if (top_read && offset == 8'h01)
      ts_high_q <= ts_count[39:32];
  end

  always_comb begin
    case (offset)
      8'h00:   misc_value = {15'd0, sweep_busy, rx_active_q, rx_idle_q};
      8'h01:   misc_value = ts_count[31:0];
      8'h02:   misc_value = {24'd0, ts_high_q};
      8'h03:   misc_value = ts_load_low_q;
      8'h08:   misc_value = {31'd0, stop_when_full};
      8'h41:   misc_value = {24'd0, sweep_modules};
      8'h42:   misc_value = {4'd0, sweep_range[17:14], 4'd0, sweep_range[13:10], 3'd0, sweep_range[9:5], 3'd0, sweep_range[4:0]};
      8'h43:   misc_value = sweep_timing;
      8'h44:   misc_value = {16'd0, sweep_skipped, 6'd0, sweep_done, sweep_busy};
      default: misc_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid_q <= 1'b0;
    else
      read_valid_q <= valid_q & to_top;
  end

  always_ff @(posedge clk) begin
    if (valid_q) begin
      read_bad_q <= ~top_known;
      read_group_q <= write_q ? 5'h00 : offset[7:3];
      read_misc_q <= write_q ? 32'd0 : misc_value;
      read_log_status_q <= {log_full[module_index], log_wrapped[module_index], log_index[module_index]};
      read_log_count_q <= log_count[module_index];
      read_log_drops_q <= log_drops[module_index];
      read_log_wraps_q <= log_wraps[module_index];
      read_operating_q <= {operating_vref[module_index], operating_phase[module_index]};
    end
  end

  always_comb begin
    case (read_group_q)
      5'h02:   read_value = {22'd0, read_log_status_q};
      5'h03:   read_value = read_log_count_q;
      5'h04:   read_value = read_log_drops_q;
      5'h05:   read_value = {16'd0, read_log_wraps_q};
      5'h06:   read_value = {20'd0, read_operating_q[8:5], 3'd0, read_operating_q[4:0]};
      default: read_value = read_misc_q;
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      if (valid_q && !to_partition && !to_top) begin
        response_valid <= 1'b1;
        response_status <= STATUS_BAD_ADDRESS;
        response_rdata <= '0;
      end else if (read_valid_q) begin
        response_valid <= 1'b1;
        response_status <= read_bad_q ? STATUS_BAD_ADDRESS : STATUS_OK;
        response_rdata <= read_bad_q ? 32'd0 : read_value;
      end else if (gather_valid_q) begin
        response_valid <= 1'b1;
        response_status <= gather_status_q;
        response_rdata <= gather_rdata_q;
      end
    end
  end

  // PASS LANES
  if (CHECKERS < 16) begin : g_pass
    // The partition changes its pass only on an accepted APPLY or when its receive side
    // leaves reset, so the top follows the CONTROL writes and takes them at those points.
    logic [7:0][3:0] written_pass_q;
    logic [7:0][3:0] live_pass_q;
    logic [7:0]      rx_active_seen_q;
    logic            apply_q;

    always_ff @(posedge clk) begin
      if (valid_q && to_partition)
        apply_q <= write_q && offset == 8'h01 && wdata_q[0];
    end

    always_ff @(posedge clk) begin
      rx_active_seen_q <= rx_active_q;
    end

    for (genvar n = 0; n < 8; n++) begin : g_module
      logic applied;

      assign applied = partition_hit && target_q[n] && apply_q && partition_status == STATUS_OK;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          written_pass_q[n] <= '0;
          live_pass_q[n] <= '0;
        end else begin
          if (valid_q && to_partition && write_q && offset == 8'h00 && addr_q[14:12] == 3'(n))
            written_pass_q[n] <= wdata_q[11:8];
          if (applied || (rx_active_q[n] && !rx_active_seen_q[n]))
            live_pass_q[n] <= written_pass_q[n];
        end
      end

      for (genvar lane = 0; lane < 16; lane++) begin : g_lane
        always_ff @(posedge clk) begin
          pass_lanes[n][lane] <= lane / CHECKERS == int'(live_pass_q[n]);
        end
      end
    end
  end else begin : g_all_lanes
    assign pass_lanes = '1;
  end

endmodule
