// ----------------------------------------------------------------
// wfc_ram_obuf.sv    Output bank memory, two sky130 word macros
// ----------------------------------------------------------------

module wfc_ram_obuf (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macros take the address on the rising edge and read in the
  // low half of the cycle, so the data is there at the next rising
  // edge. Port 1 is unused and kept deselected.
  for (genvar h = 0; h < 2; h++) begin : g_half
    sky130_sram_2kbyte_1rw1r_32x512_8 u_mem (
      .clk0   (clk),
      .csb0   (!en),
      .web0   (!we),
      .wmask0 (4'b1111),
      .addr0  (addr),
      .din0   (wdata[32*h+:32]),
      .dout0  (rdata[32*h+:32]),
      .clk1   (clk),
      .csb1   (1'b1),
      .addr1  (9'b0),
      .dout1  ()
    );
  end

endmodule
