// Request packet parsing and response packet generation on the sideband stream.
module packet_decoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [32:0] in_data,         // sop, word
  output logic        in_ready,
  input  logic        in_active,
  output logic        out_valid,
  output logic [32:0] out_data,
  input  logic        out_ready,
  input  logic        out_active,

  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        bus_busy,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic [1:0]  response_status,

  output logic        readback_start,
  output logic        readback_map,
  output logic [2:0]  readback_module,
  output logic [8:0]  readback_first,
  output logic [8:0]  readback_last,
  output logic        readback_abort,
  input  logic        readback_valid,
  input  logic [31:0] readback_data,
  input  logic        readback_end,
  output logic        readback_ready
);

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_LOG_READ = 4'h3;
  localparam logic [3:0] OP_MAP_READ = 4'h4;
  localparam logic [3:0] OP_LOOPBACK = 4'h5;
  localparam logic [3:0] OP_ERROR = 4'hF;

  typedef enum logic [2:0] {
    HEADER,
    DECODE,
    DATA,
    ISSUE,
    WAIT,
    SEND,
    STREAM
  } state_t;

  state_t      state_q;
  logic [31:0] header_q;
  logic [31:0] wdata_q;
  logic [3:0]  opcode;
  logic [3:0]  tag;
  logic        second_q;             // the read data word is still to be sent
  logic [31:0] second_word_q;
  logic        ending_q;             // the last read-back word is in the output register
  logic        abort;
  logic        out_free;
  logic        in_sop;

  assign opcode = header_q[31:28];
  assign tag = header_q[27:24];
  assign in_sop = in_data[32];
  assign out_free = ~out_valid | out_ready;

  // A reset of the SBCLK side of either FIFO drops the request and the response in progress.
  assign abort = ~in_active | ~out_active;

  // REQUEST FRAMING
  // Words without sop are dropped while a header is expected, and a sop
  // in place of the write data starts a new request. While the request FIFO
  // drains after a reset of its write side, every word is dropped. Words
  // that come after its join wait until the response FIFO has joined too.
  assign in_ready = (state_q == HEADER || state_q == DATA) && (out_active || !in_active);

  always_ff @(posedge clk) begin
    if (in_valid && in_ready && in_sop)
      header_q <= in_data[31:0];
  end

  always_ff @(posedge clk) begin
    if (state_q == DATA && in_valid && !in_sop)
      wdata_q <= in_data[31:0];
  end

  // REGISTER ACCESS
  assign request_valid = state_q == ISSUE && !bus_busy;
  assign request_write = opcode == OP_WRITE;
  assign request_addr = header_q[15:0];
  assign request_wdata = wdata_q;

  // READ-BACK
  assign readback_start = state_q == DECODE && (opcode == OP_LOG_READ || opcode == OP_MAP_READ);
  assign readback_map = opcode == OP_MAP_READ;
  assign readback_module = readback_map ? header_q[23:21] : header_q[18:16];
  assign readback_first = readback_map ? header_q[20:12] : {1'b0, header_q[15:8]};
  assign readback_last = readback_map ? header_q[8:0] : {1'b0, header_q[7:0]};
  assign readback_abort = abort;
  assign readback_ready = state_q == STREAM && out_free && !ending_q;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state_q <= HEADER;
      out_valid <= 1'b0;
      second_q <= 1'b0;
      ending_q <= 1'b0;
    end else begin
      case (state_q)
        HEADER: begin
          if (in_valid && in_sop)
            state_q <= DECODE;
        end
        DECODE: begin
          case (opcode)
            OP_WRITE: begin
              state_q <= DATA;
            end
            OP_READ: begin
              state_q <= ISSUE;
            end
            OP_LOG_READ,
            OP_MAP_READ: begin
              state_q <= STREAM;
              out_valid <= 1'b1;
              out_data <= {1'b1, opcode + 4'h8, tag, header_q[23:0]};
            end
            OP_LOOPBACK: begin
              state_q <= SEND;
              out_valid <= 1'b1;
              out_data <= {1'b1, opcode + 4'h8, tag, header_q[23:0]};
            end
            default: begin
              state_q <= SEND;
              out_valid <= 1'b1;
              out_data <= {1'b1, OP_ERROR, tag, 20'd0, opcode};
            end
          endcase
        end
        DATA: begin
          if (in_valid)
            state_q <= in_sop ? DECODE : ISSUE;
        end
        ISSUE: begin
          if (!bus_busy)
            state_q <= WAIT;
        end
        WAIT: begin
          if (response_valid) begin
            state_q <= SEND;
            out_valid <= 1'b1;
            out_data <= {1'b1, opcode + 4'h8, tag, 6'd0, response_status, header_q[15:0]};
            second_q <= opcode == OP_READ;
            second_word_q <= response_status == 2'd0 ? response_rdata : 32'd0;
          end
        end
        SEND: begin
          if (out_ready) begin
            if (second_q) begin
              out_data <= {1'b0, second_word_q};
              second_q <= 1'b0;
            end else begin
              state_q <= HEADER;
              out_valid <= 1'b0;
            end
          end
        end
        default: begin
          if (readback_valid && readback_ready) begin
            out_valid <= 1'b1;
            out_data <= {1'b0, readback_data};
            ending_q <= readback_end;
          end else if (out_ready) begin
            out_valid <= 1'b0;
            if (ending_q) begin
              state_q <= HEADER;
              ending_q <= 1'b0;
            end
          end
        end
      endcase
    end
  end

endmodule
