// ----------------------------------------------------------------
// wfc_trig_stage.sv    One pass-through register for a channel
// ----------------------------------------------------------------

module wfc_trig_stage
  import wfc_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
