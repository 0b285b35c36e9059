// Error log SRAM with registered inputs and a registered read word.
module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_q;               // the macro read in the last cycle
  logic [63:0] ram_out;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
  end

  fakeram_256x64 u_ram (
    .rd_out  (ram_out),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (clk),
    .ce_in   (ce_q)
  );

  // OUTPUT REGISTER
  // Only a read updates the word, so it holds while writes go on.
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_q <= 1'b0;
    else
      read_q <= ce_q & ~we_q;
  end

  always_ff @(posedge clk) begin
    if (read_q)
      rdata <= ram_out;
  end

endmodule
