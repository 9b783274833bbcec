// ----------------------------------------------------------------
// wfc_clkbuf.sv    Clock buffer, IHP SG13G2 cell
// ----------------------------------------------------------------

module wfc_clkbuf (
  input  logic clk_in,
  output logic clk_out
);

  // The kit has no clock buffer cell, so a plain buffer is used
  sg13g2_buf_8 u_cell (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
