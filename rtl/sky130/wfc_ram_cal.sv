// ----------------------------------------------------------------
// wfc_ram_cal.sv    Calibration memory, four sky130 byte macros
// ----------------------------------------------------------------

module wfc_ram_cal (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // The macros take the address on the rising edge and read in the
  // low half of the cycle, so the data is there at the next rising
  // edge. Port 1 is unused and kept deselected.
  for (genvar b = 0; b < 4; b++) begin : g_byte
    sky130_sram_1kbyte_1rw1r_8x1024_8 u_mem (
      .clk0   (clk),
      .csb0   (!en),
      .web0   (!we),
      .wmask0 (1'b1),
      .addr0  (addr),
      .din0   (wdata[8*b+:8]),
      .dout0  (rdata[8*b+:8]),
      .clk1   (clk),
      .csb1   (1'b1),
      .addr1  (10'b0),
      .dout1  ()
    );
  end

endmodule
