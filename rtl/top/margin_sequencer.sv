// Margin sweep over phase and Vref, with the window handshake to each partition and the map writes.
module margin_sequencer #(
  parameter int CHECKERS = 16
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic [7:0]        sweep_modules,
  input  logic [17:0]       sweep_range,    // last Vref, first Vref, last phase, first phase
  input  logic [31:0]       sweep_timing,
  input  logic [7:0][4:0]   operating_phase,
  input  logic [7:0][3:0]   operating_vref,
  input  logic [7:0][15:0]  pass_lanes,     // lanes of the current pass, used below 16 checkers

  output logic              busy,
  output logic              done,
  output logic [7:0]        skipped,

  output logic [7:0][4:0]   ctl_phase,
  output logic [7:0][3:0]   ctl_vref,
  output logic              win_sweep,
  output logic [7:0]        win_open,
  input  logic [7:0]        win_done,
  input  logic [7:0][127:0] win_counts,
  input  logic [7:0]        rx_idle,

  output logic [7:0]        map_request_valid,
  output logic [7:0]        map_request_write,
  output logic [7:0]        map_request_bank,
  output logic [7:0][7:0]   map_request_addr,
  output logic [7:0][127:0] map_request_data,
  input  logic [7:0]        map_request_ready,
  input  logic [15:0][127:0] map_rdata
);

  // The sweep holds win_sweep this long before the first point and after the last,
  // so that no word checked under a swept point reaches the counters or the records.
  localparam logic [15:0] GUARD = 16'd32;
  localparam logic [7:0]  TIMEOUT = 8'd255;

  typedef enum logic [2:0] {
    SWEEP_IDLE,
    SWEEP_LEAD,
    SWEEP_SETTLE,
    SWEEP_WINDOW,
    SWEEP_RESTORE,
    SWEEP_TRAIL
  } sweep_state_t;

  typedef enum logic [2:0] {
    UNIT_IDLE,
    UNIT_OPEN,
    UNIT_DWELL,
    UNIT_CLOSE,
    UNIT_READ,
    UNIT_LAND,
    UNIT_WRITE
  } unit_state_t;

  sweep_state_t      state_q;
  logic [7:0]        modules_q;
  logic [4:0]        phase_first_q;
  logic [4:0]        phase_last_q;
  logic [3:0]        vref_first_q;
  logic [3:0]        vref_last_q;
  logic [15:0]       dwell_q;
  logic [15:0]       settle_q;
  logic [4:0]        phase_q;
  logic [3:0]        vref_q;
  logic [15:0]       timer_q;
  logic              timer_end;
  logic              driving_q;        // swept modules show the point, not the operating point
  logic [7:0]        win_done_q;
  logic [7:0]        rx_idle_q;
  logic [7:0]        unit_idle;
  logic              launch;
  logic [7:0]        skip_now;

  assign timer_end = timer_q[15:1] == 15'd0;
  assign launch = state_q == SWEEP_SETTLE && timer_end;
  assign busy = state_q != SWEEP_IDLE;

  // PARTITION INPUTS
  always_ff @(posedge clk) begin
    win_done_q <= win_done;
    rx_idle_q <= rx_idle;
  end

  // SWEEP CONTROL
  // Zero settle or dwell counts as one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= SWEEP_IDLE;
      driving_q <= 1'b0;
      win_sweep <= 1'b0;
      done <= 1'b0;
      timer_q <= '0;
    end else begin
      case (state_q)
        SWEEP_IDLE: begin
          if (start) begin
            state_q <= SWEEP_LEAD;
            win_sweep <= 1'b1;
            done <= 1'b0;
            timer_q <= GUARD;
          end
        end
        SWEEP_LEAD: begin
          timer_q <= timer_q - 16'd1;
          if (timer_end) begin
            state_q <= SWEEP_SETTLE;
            driving_q <= 1'b1;
            timer_q <= settle_q;
          end
        end
        SWEEP_SETTLE: begin
          timer_q <= timer_q - 16'd1;
          if (timer_end)
            state_q <= SWEEP_WINDOW;
        end
        SWEEP_WINDOW: begin
          timer_q <= settle_q;
          if (unit_idle == 8'hFF) begin
            if (vref_q != vref_last_q || phase_q != phase_last_q) begin
              state_q <= SWEEP_SETTLE;
            end else begin
              state_q <= SWEEP_RESTORE;
              driving_q <= 1'b0;
            end
          end
        end
        SWEEP_RESTORE: begin
          timer_q <= timer_q - 16'd1;
          if (timer_end) begin
            state_q <= SWEEP_TRAIL;
            timer_q <= GUARD;
          end
        end
        default: begin
          timer_q <= timer_q - 16'd1;
          if (timer_end) begin
            state_q <= SWEEP_IDLE;
            win_sweep <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // A running sweep keeps the settings it started with.
  always_ff @(posedge clk) begin
    if (state_q == SWEEP_IDLE && start) begin
      modules_q <= sweep_modules;
      phase_first_q <= sweep_range[4:0];
      phase_last_q <= sweep_range[9:5];
      vref_first_q <= sweep_range[13:10];
      vref_last_q <= sweep_range[17:14];
      dwell_q <= sweep_timing[15:0];
      settle_q <= sweep_timing[31:16];
    end
  end

  // POINT
  // Both loops count up and wrap, so a last value below the first runs round through zero.
  always_ff @(posedge clk) begin
    if (state_q == SWEEP_LEAD) begin
      phase_q <= phase_first_q;
      vref_q <= vref_first_q;
    end else if (state_q == SWEEP_WINDOW && unit_idle == 8'hFF) begin
      if (vref_q != vref_last_q) begin
        vref_q <= vref_q + 4'd1;
      end else begin
        vref_q <= vref_first_q;
        phase_q <= phase_q + 5'd1;
      end
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_ctl
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctl_phase[m] <= '0;
        ctl_vref[m] <= '0;
      end else if (driving_q && modules_q[m]) begin
        ctl_phase[m] <= phase_q;
        ctl_vref[m] <= vref_q;
      end else begin
        ctl_phase[m] <= operating_phase[m];
        ctl_vref[m] <= operating_vref[m];
      end
    end
  end

  // SKIPPED MODULES
  always_ff @(posedge clk) begin
    if (!rst_n)
      skipped <= '0;
    else if (state_q == SWEEP_IDLE && start)
      skipped <= '0;
    else
      skipped <= skipped | skip_now;
  end

  // WINDOW UNITS
  // Each module runs its own handshake, so one slow module costs no dwell on the others.
  for (genvar m = 0; m < 8; m++) begin : g_unit
    unit_state_t  unit_q;
    logic [15:0]  count_q;
    logic         count_end;
    logic         timed_out;
    logic         skip_launch;
    logic         skip_open;
    logic         skip_close;

    assign count_end = count_q[15:1] == 15'd0;
    assign timed_out = count_q[7:0] == TIMEOUT;
    assign unit_idle[m] = unit_q == UNIT_IDLE;

    // A module with an idle RCLK or a handshake still closing from an earlier point is skipped.
    assign skip_launch = launch && modules_q[m] && (rx_idle_q[m] || !win_done_q[m]);
    assign skip_open = unit_q == UNIT_OPEN && win_done_q[m] && timed_out;
    assign skip_close = unit_q == UNIT_CLOSE && !win_done_q[m] && timed_out;
    assign skip_now[m] = skip_launch | skip_open | skip_close;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unit_q <= UNIT_IDLE;
        win_open[m] <= 1'b0;
        count_q <= '0;
      end else begin
        case (unit_q)
          UNIT_IDLE: begin
            count_q <= '0;
            if (launch && modules_q[m] && !rx_idle_q[m] && win_done_q[m]) begin
              unit_q <= UNIT_OPEN;
              win_open[m] <= 1'b1;
            end
          end
          UNIT_OPEN: begin
            count_q <= count_q + 16'd1;
            if (!win_done_q[m]) begin
              count_q <= dwell_q - 16'd1;
              if (dwell_q[15:1] == 15'd0) begin
                unit_q <= UNIT_CLOSE;
                win_open[m] <= 1'b0;
                count_q <= '0;
              end else begin
                unit_q <= UNIT_DWELL;
              end
            end else if (timed_out) begin
              unit_q <= UNIT_IDLE;
              win_open[m] <= 1'b0;
            end
          end
          UNIT_DWELL: begin
            count_q <= count_q - 16'd1;
            if (count_end) begin
              unit_q <= UNIT_CLOSE;
              win_open[m] <= 1'b0;
              count_q <= '0;
            end
          end
          UNIT_CLOSE: begin
            count_q <= count_q + 16'd1;
            if (win_done_q[m])
              unit_q <= CHECKERS < 16 ? UNIT_READ : UNIT_WRITE;
            else if (timed_out)
              unit_q <= UNIT_IDLE;
          end
          UNIT_READ: begin
            count_q <= '0;
            if (map_request_ready[m])
              unit_q <= UNIT_LAND;
          end
          UNIT_LAND: begin
            count_q <= count_q + 16'd1;
            if (count_q[1])
              unit_q <= UNIT_WRITE;
          end
          default: begin
            if (map_request_ready[m])
              unit_q <= UNIT_IDLE;
          end
        endcase
      end
    end

    assign map_request_valid[m] = unit_q == UNIT_READ || unit_q == UNIT_WRITE;
    assign map_request_write[m] = unit_q == UNIT_WRITE;
    assign map_request_bank[m] = phase_q[4];
    assign map_request_addr[m] = {phase_q[3:0], vref_q};

    // MAP WORD
    if (CHECKERS < 16) begin : g_merge
      // The SRAM has no write mask, so lanes outside this pass keep the word read back.
      logic [127:0] merged_q;
      logic [127:0] old_word;

      assign old_word = phase_q[4] ? map_rdata[2 * m + 1] : map_rdata[2 * m];

      always_ff @(posedge clk) begin
        if (unit_q == UNIT_LAND && count_q[1]) begin
          for (int lane = 0; lane < 16; lane++)
            merged_q[8 * lane +: 8] <= pass_lanes[m][lane] ? win_counts[m][8 * lane +: 8] : old_word[8 * lane +: 8];
        end
      end

      assign map_request_data[m] = merged_q;
    end else begin : g_direct
      // The partition holds its counts until the next window opens.
      assign map_request_data[m] = win_counts[m];
    end
  end

endmodule
