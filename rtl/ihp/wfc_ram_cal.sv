// ----------------------------------------------------------------
// wfc_ram_cal.sv    Calibration memory, IHP SG13G2 macro
// ----------------------------------------------------------------

module wfc_ram_cal (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // BIST port tied off, every bit written
  RM_IHPSG13_1P_1024x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en && we),
    .A_REN       (en && !we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'b0),
    .A_BIST_DIN  (32'b0),
    .A_BIST_BM   (32'b0)
  );

endmodule
