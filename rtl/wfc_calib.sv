// ----------------------------------------------------------------
// wfc_calib.sv    Per-cell offset and gain calibration
// ----------------------------------------------------------------

module wfc_calib
  import wfc_pkg::*;
(
  input  logic                          clk,
  input  logic                          gclk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          take_valid,
  input  logic                          take_first,
  input  logic [SAMPLE_BITS-1:0]        take_sample,
  input  logic [CELL_BITS-1:0]          take_cell,
  input  logic                          take_close,

  input  logic                          load_select,
  input  logic                          load_write,
  input  logic [CELL_BITS-1:0]          load_cell,
  input  logic [31:0]                   load_data,
  input  logic                          load_capture,
  output logic [31:0]                   ram_word,

  output logic                          smp_valid,
  output logic                          smp_first,
  output logic signed [DYN_BITS-1:0]    smp_y,
  output logic [WIDTH_BITS-1:0]         smp_w,
  output logic                          close
);

  localparam int DIFF_BITS    = SAMPLE_BITS + 1;
  localparam int GAIN_BITS    = 12;
  localparam int PRODUCT_BITS = DIFF_BITS + GAIN_BITS;

  // ---------------------------------------------------------------
  // Calibration memory
  // ---------------------------------------------------------------

  // The memory runs on the free clock, because loads reach it while
  // the channel's clock is stopped.
  logic [31:0] ram_rdata;

  wfc_ram_cal u_ram (
    .clk   (clk),
    .en    (take_valid || load_select),
    .we    (load_select && load_write),
    .addr  (load_select ? load_cell : take_cell),
    .wdata (load_data),
    .rdata (ram_rdata)
  );

  // ---------------------------------------------------------------
  // Read stages
  // ---------------------------------------------------------------

  logic                   access_valid;
  logic                   access_first;
  logic                   access_close;
  logic [SAMPLE_BITS-1:0] access_sample;
  logic                   read_valid;
  logic                   read_first;
  logic                   read_close;
  logic [SAMPLE_BITS-1:0] read_sample;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_first <= 1'b0;
      access_close <= 1'b0;
      read_valid   <= 1'b0;
      read_first   <= 1'b0;
      read_close   <= 1'b0;
    end else begin
      access_valid <= take_valid;
      access_first <= take_first;
      access_close <= take_close;
      read_valid   <= access_valid;
      read_first   <= access_first;
      read_close   <= access_close;
    end
  end

  // These gates hang off the channel clock, so each runs only while
  // the channel gate is open too.
  logic access_gclk;
  logic read_gclk;
  logic read_enable;

  wfc_cg u_cg_access (.clk(gclk), .enable(take_valid), .test_enable(scan_en), .gclk(access_gclk));

  always_ff @(posedge access_gclk) begin
    access_sample <= take_sample;
  end

  // The read register also takes the word of a load access, which the
  // load port reads back. Read data go straight into a register, since
  // they arrive late, so the load is made by the gate alone.
  assign read_enable = access_valid || load_capture;

  wfc_cg u_cg_read (.clk(gclk), .enable(read_enable), .test_enable(scan_en), .gclk(read_gclk));

  always_ff @(posedge read_gclk) begin
    read_sample <= access_sample;
    ram_word    <= ram_rdata;
  end

  // ---------------------------------------------------------------
  // Offset, gain and rounding
  // ---------------------------------------------------------------

  logic signed [DIFF_BITS-1:0]    diff;
  logic signed [PRODUCT_BITS-1:0] product;

  assign diff    = $signed({1'b0, read_sample}) - $signed({1'b0, ram_word[31:20]});
  assign product = PRODUCT_BITS'(diff * $signed({1'b0, ram_word[19:8]})) + PRODUCT_BITS'(1024);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
      close     <= 1'b0;
    end else begin
      smp_valid <= read_valid;
      smp_first <= read_first;
      close     <= read_close;
    end
  end

  logic sample_gclk;

  wfc_cg u_cg_sample (.clk(gclk), .enable(read_valid), .test_enable(scan_en), .gclk(sample_gclk));

  always_ff @(posedge sample_gclk) begin
    smp_y <= DYN_BITS'(product >>> 11);
    smp_w <= ram_word[7:0];
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  // The input stage closes a channel at least one cycle after its
  // last sample, which the predictor and packer rely on.
  always @(posedge gclk) begin
    if (rst_n) begin
      assert (!(smp_valid && close));
    end
  end

  // A load access never meets a sample read, so the read register
  // takes one word at a time.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(load_capture && access_valid));
    end
  end

endmodule
