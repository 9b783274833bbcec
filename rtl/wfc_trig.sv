// ----------------------------------------------------------------
// wfc_trig.sv    Two-stage pass-through of the trigger bus
// ----------------------------------------------------------------

module wfc_trig
  import wfc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [95:0] in_data,
  input  logic        in_valid,
  output logic [95:0] out_data,
  output logic        out_valid
);

  // Bits 31:0 cross in channel 0, 63:32 in channel 1 and 95:64 in channel 2
  localparam int GROUP_BITS = 32;

  logic [95:0] stage1_data;
  logic        stage1_valid;
  logic        stage2_valid;

  // ---------------------------------------------------------------
  // Stage one, at the south mouth of each channel
  // ---------------------------------------------------------------

  wfc_trig_stage #(.WIDTH(GROUP_BITS)) u_stage1_ch0 (
    .clk      (clk),
    .in_data  (in_data[GROUP_BITS-1:0]),
    .out_data (stage1_data[GROUP_BITS-1:0])
  );

  wfc_trig_stage #(.WIDTH(GROUP_BITS)) u_stage1_ch1 (
    .clk      (clk),
    .in_data  (in_data[2*GROUP_BITS-1:GROUP_BITS]),
    .out_data (stage1_data[2*GROUP_BITS-1:GROUP_BITS])
  );

  wfc_trig_stage #(.WIDTH(GROUP_BITS)) u_stage1_ch2 (
    .clk      (clk),
    .in_data  (in_data[3*GROUP_BITS-1:2*GROUP_BITS]),
    .out_data (stage1_data[3*GROUP_BITS-1:2*GROUP_BITS])
  );

  // ---------------------------------------------------------------
  // Stage two, near the north edge above each channel
  // ---------------------------------------------------------------

  wfc_trig_stage #(.WIDTH(GROUP_BITS)) u_stage2_ch0 (
    .clk      (clk),
    .in_data  (stage1_data[GROUP_BITS-1:0]),
    .out_data (out_data[GROUP_BITS-1:0])
  );

  wfc_trig_stage #(.WIDTH(GROUP_BITS)) u_stage2_ch1 (
    .clk      (clk),
    .in_data  (stage1_data[2*GROUP_BITS-1:GROUP_BITS]),
    .out_data (out_data[2*GROUP_BITS-1:GROUP_BITS])
  );

  wfc_trig_stage #(.WIDTH(GROUP_BITS)) u_stage2_ch2 (
    .clk      (clk),
    .in_data  (stage1_data[3*GROUP_BITS-1:2*GROUP_BITS]),
    .out_data (out_data[3*GROUP_BITS-1:2*GROUP_BITS])
  );

  // ---------------------------------------------------------------
  // Valid, placed with channel 2
  // ---------------------------------------------------------------

  // The valid travels beside the east-most group, as the bit above 95,
  // and is the only part of the bus with a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  assign out_valid = stage2_valid;

endmodule
