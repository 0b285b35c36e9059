// Partition register file in LCLK, with the command and snapshot handshakes into the receive domain.
module partition_regs #(
  parameter int CHECKERS = 16
) (
  input  logic        lclk,
  input  logic        lrst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata,
  output logic [1:0]  reg_status,
  input  logic        rx_active,
  input  logic        rx_idle,
  input  logic        loopback_on,
  output logic        gen_enable,
  output logic        rx_reset,
  output logic        loopback,
  output logic [2:0]  lane_pattern [16],
  output logic [15:0] user_word,
  output logic        inject,
  output logic [15:0] inject_lanes,
  output logic [3:0]  inject_bit,
  output logic [47:0] preset_value,       // held LCLK register, read in the receive domain on preset
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  output logic [10:0] rx_lane_config [16],
  output logic [15:0] rx_user_word,
  output logic [3:0]  rx_pass,
  output logic        rx_loopback,
  output logic        rx_apply,
  output logic        rx_clear,
  output logic        rx_preset,
  input  logic [47:0] bit_count [CHECKERS],
  input  logic [47:0] error_count [CHECKERS],
  input  logic        overflow [CHECKERS],
  input  logic        lock_lost [CHECKERS],
  input  logic        locked [CHECKERS],
  input  logic [15:0] drop_count [CHECKERS],
  input  logic [3:0]  checker_lane [CHECKERS]
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd1;
  localparam logic [1:0] STATUS_RX_UNAVAILABLE = 2'd2;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_COMMAND = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_USER_WORD = 8'h03;
  localparam logic [7:0] ADDR_INJECT = 8'h04;
  localparam logic [7:0] ADDR_PRESET_LO = 8'h05;
  localparam logic [7:0] ADDR_PRESET_HI = 8'h06;
  localparam logic [7:0] ADDR_SNAPSHOT = 8'h07;
  localparam logic [7:0] ADDR_SNAP_BITS_LO = 8'h08;
  localparam logic [7:0] ADDR_SNAP_BITS_HI = 8'h09;
  localparam logic [7:0] ADDR_SNAP_ERRS_LO = 8'h0A;
  localparam logic [7:0] ADDR_SNAP_ERRS_HI = 8'h0B;
  localparam logic [7:0] ADDR_SNAP_STATUS = 8'h0C;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT_LOW = 2'd1;
  localparam logic [1:0] WAIT_HIGH = 2'd2;

  // LCLK REGISTERS
  logic [3:0]  pass;
  logic [10:0] lane_config [16];
  logic [47:0] snap_bits;
  logic [47:0] snap_errors;
  logic [2:0]  snap_flags;                // lock lost, overflow, locked
  logic [15:0] snap_drops;
  logic [3:0]  snap_lane;
  logic [15:0] snap_locked_lanes;

  for (genvar lane = 0; lane < 16; lane++) begin : g_pattern
    assign lane_pattern[lane] = lane_config[lane][2:0];
  end

  // REQUEST INPUT REGISTER
  // The pins drive this stage alone, and the decode below starts from its flops.
  logic        bus_valid;
  logic        bus_write;
  logic [7:0]  bus_addr;
  logic [31:0] bus_wdata;

  always_ff @(posedge lclk) begin
    if (!lrst_n)
      bus_valid <= 1'b0;
    else
      bus_valid <= reg_valid;
  end

  always_ff @(posedge lclk) begin
    bus_write <= reg_write;
    bus_addr <= reg_addr;
    bus_wdata <= reg_wdata;
  end

  // REQUEST LATCH
  // The top sends one request at a time, so one slot holds it until the
  // handshake in progress, if any, is over.
  logic        pending;
  logic        pending_write;
  logic [7:0]  pending_addr;
  logic [31:0] pending_data;
  logic [8:0]  pending_age;
  logic        pending_late;

  assign pending_late = pending_age[8];

  // HANDSHAKE STATE
  logic [1:0]  state;
  logic        request;
  logic        request_snapshot;          // 0 command, 1 snapshot
  logic [2:0]  request_bits;              // preset, clear, apply
  logic [3:0]  request_lane;              // snapshot lane, to SNAP_STATUS on the answer
  logic        request_internal;          // configuration copy after a receive reset
  logic [8:0]  handshake_age;
  logic        acknowledge;
  logic        acknowledge_lclk;
  logic        need_copy;
  logic        handshake_late;

  assign handshake_late = request_internal ? handshake_age[8] : pending_late;

  // RECEIVE SIDE STATE
  logic        request_rx;
  logic        starting;
  logic [47:0] capture_bits;
  logic [47:0] capture_errors;
  logic [2:0]  capture_flags;
  logic [15:0] capture_drops;
  logic [15:0] capture_locked_lanes;
  logic [15:0] locked_lanes;

  // DECODE
  logic        is_command;
  logic        known_address;
  logic [31:0] read_value;

  assign is_command = pending_write && (pending_addr == ADDR_COMMAND || pending_addr == ADDR_SNAPSHOT);
  assign known_address = pending_addr <= ADDR_SNAP_STATUS || pending_addr[7:4] == 4'h1;

  always_comb begin
    read_value = '0;
    case (pending_addr)
      ADDR_CONTROL: read_value = {20'd0, pass, 5'd0, loopback, rx_reset, gen_enable};
      ADDR_STATUS: read_value = {snap_locked_lanes, 13'd0, loopback_on, rx_idle, rx_active};
      ADDR_USER_WORD: read_value = {16'd0, user_word};
      ADDR_PRESET_LO: read_value = preset_value[31:0];
      ADDR_PRESET_HI: read_value = {16'd0, preset_value[47:32]};
      ADDR_SNAP_BITS_LO: read_value = snap_bits[31:0];
      ADDR_SNAP_BITS_HI: read_value = {16'd0, snap_bits[47:32]};
      ADDR_SNAP_ERRS_LO: read_value = snap_errors[31:0];
      ADDR_SNAP_ERRS_HI: read_value = {16'd0, snap_errors[47:32]};
      ADDR_SNAP_STATUS: read_value = {snap_drops, 9'd0, snap_flags, snap_lane};
      default:
        if (pending_addr[7:4] == 4'h1)
          read_value = {21'd0, lane_config[pending_addr[3:0]]};
    endcase
  end

  // LCLK CONTROL
  always_ff @(posedge lclk) begin
    reg_rvalid <= 1'b0;
    inject <= 1'b0;

    if (bus_valid) begin
      pending_write <= bus_write;
      pending_addr <= bus_addr;
      pending_data <= bus_wdata;
      pending_age <= '0;
    end else if (pending && !pending_late) begin
      pending_age <= pending_age + 9'd1;
    end

    if (state == IDLE)
      handshake_age <= '0;
    else if (!handshake_age[8])
      handshake_age <= handshake_age + 9'd1;

    if (!lrst_n) begin
      pending <= 1'b0;
      reg_rdata <= '0;
      reg_status <= STATUS_OK;
      state <= IDLE;
      request <= 1'b0;
      request_internal <= 1'b0;
      need_copy <= 1'b1;
      gen_enable <= 1'b0;
      rx_reset <= 1'b0;
      loopback <= 1'b0;
      pass <= '0;
      user_word <= '0;
      preset_value <= '0;
      for (int lane = 0; lane < 16; lane++)
        lane_config[lane] <= '0;
      snap_bits <= '0;
      snap_errors <= '0;
      snap_flags <= '0;
      snap_drops <= '0;
      snap_lane <= '0;
      snap_locked_lanes <= '0;
    end else begin
      if (bus_valid)
        pending <= 1'b1;

      case (state)
        IDLE: begin
          if (pending && !is_command) begin
            pending <= 1'b0;
            reg_rvalid <= 1'b1;
            reg_rdata <= pending_write ? 32'd0 : read_value;
            reg_status <= known_address ? STATUS_OK : STATUS_BAD_ADDRESS;
            if (pending_write) begin
              case (pending_addr)
                ADDR_CONTROL: begin
                  gen_enable <= pending_data[0];
                  rx_reset <= pending_data[1];
                  loopback <= pending_data[2];
                  pass <= pending_data[11:8];
                end
                ADDR_USER_WORD: user_word <= pending_data[15:0];
                ADDR_INJECT: begin
                  inject <= 1'b1;
                  inject_lanes <= pending_data[15:0];
                  inject_bit <= pending_data[19:16];
                end
                ADDR_PRESET_LO: preset_value[31:0] <= pending_data;
                ADDR_PRESET_HI: preset_value[47:32] <= pending_data[15:0];
                default:
                  if (pending_addr[7:4] == 4'h1)
                    lane_config[pending_addr[3:0]] <= pending_data[10:0];
              endcase
            end
          end else if (pending) begin
            if (!rx_active || rx_idle) begin
              pending <= 1'b0;
              reg_rvalid <= 1'b1;
              reg_rdata <= '0;
              reg_status <= STATUS_RX_UNAVAILABLE;
            end else begin
              state <= WAIT_LOW;
              request_internal <= 1'b0;
              request_snapshot <= pending_addr == ADDR_SNAPSHOT;
              request_bits <= pending_data[2:0];
              request_lane <= pending_data[3:0];
            end
          end else if (need_copy && rx_active && !rx_idle) begin
            state <= WAIT_LOW;
            request_internal <= 1'b1;
            request_snapshot <= 1'b0;
            request_bits <= 3'b001;
          end
        end

        // An acknowledge left high by a request that timed out is waited out first.
        WAIT_LOW: begin
          if (handshake_late) begin
            state <= IDLE;
          end else if (!acknowledge_lclk) begin
            request <= 1'b1;
            state <= WAIT_HIGH;
          end
        end

        default: begin
          if (acknowledge_lclk || handshake_late) begin
            request <= 1'b0;
            state <= IDLE;
          end
          if (acknowledge_lclk && request_snapshot) begin
            snap_bits <= capture_bits;
            snap_errors <= capture_errors;
            snap_flags <= capture_flags;
            snap_drops <= capture_drops;
            snap_lane <= request_lane;
            snap_locked_lanes <= capture_locked_lanes;
          end
          if (acknowledge_lclk && !request_snapshot && request_bits[0])
            need_copy <= 1'b0;
        end
      endcase

      // An external request that timed out answers RX_UNAVAILABLE.
      if (state != IDLE && !request_internal && (handshake_late || state == WAIT_HIGH && acknowledge_lclk)) begin
        pending <= 1'b0;
        reg_rvalid <= 1'b1;
        reg_rdata <= '0;
        reg_status <= acknowledge_lclk && state == WAIT_HIGH ? STATUS_OK : STATUS_RX_UNAVAILABLE;
      end

      if (!rx_active)
        need_copy <= 1'b1;
    end
  end

  sync_2ff u_sync_acknowledge (
    .clk (lclk),
    .d   (acknowledge),
    .q   (acknowledge_lclk)
  );

  // RECEIVE SIDE
  // The request's kind, bits, lane, preset value and configuration are LCLK
  // registers that do not change while the request is up.

  sync_2ff u_sync_request (
    .clk (rx_clk),
    .d   (request),
    .q   (request_rx)
  );

  assign starting = request_rx && !acknowledge;

  for (genvar lane = 0; lane < 16; lane++) begin : g_locked
    localparam int SERVING = lane % CHECKERS;

    assign locked_lanes[lane] = checker_lane[SERVING] == 4'(lane) && locked[SERVING];
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      acknowledge <= 1'b0;
      rx_apply <= 1'b0;
      rx_clear <= 1'b0;
      rx_preset <= 1'b0;
      rx_user_word <= '0;
      rx_pass <= '0;
      rx_loopback <= 1'b0;
      for (int lane = 0; lane < 16; lane++)
        rx_lane_config[lane] <= '0;
    end else begin
      acknowledge <= request_rx;
      rx_apply <= starting && !request_snapshot && request_bits[0];
      rx_clear <= starting && !request_snapshot && request_bits[1];
      rx_preset <= starting && !request_snapshot && request_bits[2];
      if (starting && !request_snapshot && request_bits[0]) begin
        rx_user_word <= user_word;
        rx_pass <= pass;
        rx_loopback <= loopback_on;
        for (int lane = 0; lane < 16; lane++)
          rx_lane_config[lane] <= lane_config[lane];
      end
    end
  end

  // SNAPSHOT CAPTURE
  // Lane L is served by checker L mod CHECKERS, if that checker is on L in this pass.
  localparam int INDEX_WIDTH = $clog2(CHECKERS);

  logic [4:0]             snap_remainder;
  logic [INDEX_WIDTH-1:0] snap_checker;
  logic                   snap_served;

  assign snap_remainder = {1'b0, request_lane} % 5'(CHECKERS);
  assign snap_checker = snap_remainder[INDEX_WIDTH-1:0];
  assign snap_served = checker_lane[snap_checker] == request_lane;

  always_ff @(posedge rx_clk) begin
    if (starting && request_snapshot) begin
      capture_bits <= snap_served ? bit_count[snap_checker] : '0;
      capture_errors <= snap_served ? error_count[snap_checker] : '0;
      capture_flags <= snap_served ? {lock_lost[snap_checker], overflow[snap_checker], locked[snap_checker]} : '0;
      capture_drops <= snap_served ? drop_count[snap_checker] : '0;
      capture_locked_lanes <= locked_lanes;
    end
  end

endmodule
