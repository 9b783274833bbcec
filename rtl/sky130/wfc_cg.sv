// ----------------------------------------------------------------
// wfc_cg.sv    Clock gate with scan enable, sky130 cell
// ----------------------------------------------------------------

module wfc_cg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
