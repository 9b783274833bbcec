// ----------------------------------------------------------------
// wfc_obuf.sv    Output buffer, two gated 512x64 banks
// ----------------------------------------------------------------

module wfc_obuf
  import wfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  // Assembler writes
  input  logic                 wr_en,
  input  logic                 wr_bank,
  input  logic [8:0]           wr_addr,
  input  logic [WORD_BITS-1:0] wr_data,

  // Stream reads
  input  logic                 rd_en,
  input  logic                 rd_bank,
  input  logic [8:0]           rd_addr,
  output logic [WORD_BITS-1:0] rd_data0,
  output logic [WORD_BITS-1:0] rd_data1
);

  // The assembler writes only open banks and the stream reads only
  // closed ones, so the two ports never meet on one bank.

  // ---------------------------------------------------------------
  // Bank 0
  // ---------------------------------------------------------------

  logic                 write0;
  logic                 access0;
  logic [8:0]           addr0;
  logic                 clk0;
  logic [WORD_BITS-1:0] mem_data0;

  assign write0  = wr_en && !wr_bank;
  assign access0 = write0 || (rd_en && !rd_bank);
  assign addr0   = write0 ? wr_addr : rd_addr;

  wfc_cg u_cg0 (
    .clk         (clk),
    .enable      (access0),
    .test_enable (scan_en),
    .gclk        (clk0)
  );

  wfc_ram_obuf u_bank0 (
    .clk   (clk0),
    .en    (access0),
    .we    (write0),
    .addr  (addr0),
    .wdata (wr_data),
    .rdata (mem_data0)
  );

  // ---------------------------------------------------------------
  // Bank 1
  // ---------------------------------------------------------------

  logic                 write1;
  logic                 access1;
  logic [8:0]           addr1;
  logic                 clk1;
  logic [WORD_BITS-1:0] mem_data1;

  assign write1  = wr_en && wr_bank;
  assign access1 = write1 || (rd_en && rd_bank);
  assign addr1   = write1 ? wr_addr : rd_addr;

  wfc_cg u_cg1 (
    .clk         (clk),
    .enable      (access1),
    .test_enable (scan_en),
    .gclk        (clk1)
  );

  wfc_ram_obuf u_bank1 (
    .clk   (clk1),
    .en    (access1),
    .we    (write1),
    .addr  (addr1),
    .wdata (wr_data),
    .rdata (mem_data1)
  );

  // ---------------------------------------------------------------
  // Read data registers
  // ---------------------------------------------------------------

  // Each bank's read data goes straight into flops at its pin edge,
  // with no enable in front. The sky130 macros keep their output only
  // until their next clock, so these flops take the word in the cycle
  // after the read and the stream uses it in the cycle after that.
  always_ff @(posedge clk) begin
    rd_data0 <= mem_data0;
    rd_data1 <= mem_data1;
  end

endmodule
