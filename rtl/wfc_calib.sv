// ----------------------------------------------------------------
// wfc_calib.sv    Per-cell offset and gain calibration
// ----------------------------------------------------------------

module wfc_calib
  import wfc_pkg::*;
(
  input  logic                          clk,
  input  logic                          gclk,
  input  logic                          rst_n,

  input  logic                          take_valid,
  input  logic                          take_first,
  input  logic [SAMPLE_BITS-1:0]        take_sample,
  input  logic [CELL_BITS-1:0]          take_cell,
  input  logic                          take_close,
  input  logic [ROI_BITS-1:0]           take_count,
  input  logic                          event_bank,

  input  logic                          load_select,
  input  logic                          load_write,
  input  logic [CELL_BITS-1:0]          load_cell,
  input  logic [31:0]                   load_data,
  output logic [31:0]                   ram_word,

  output logic                          smp_valid,
  output logic                          smp_first,
  output logic signed [DYN_BITS-1:0]    smp_y,
  output logic [WIDTH_BITS-1:0]         smp_w,
  output logic                          smp_bank,
  output logic                          close,
  output logic [ROI_BITS-1:0]           close_count
);

  localparam int DIFF_BITS    = SAMPLE_BITS + 1;
  localparam int GAIN_BITS    = 12;
  localparam int GAIN_LOW     = GAIN_BITS / 2;
  localparam int PART_BITS    = DIFF_BITS + GAIN_LOW;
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
  logic [ROI_BITS-1:0]    access_count;
  logic [SAMPLE_BITS-1:0] access_sample;
  logic                   read_valid;
  logic                   read_first;
  logic                   read_close;
  logic [ROI_BITS-1:0]    read_count;
  logic [SAMPLE_BITS-1:0] read_sample;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_first <= 1'b0;
      access_close <= 1'b0;
      access_count <= '0;
      read_valid   <= 1'b0;
      read_first   <= 1'b0;
      read_close   <= 1'b0;
      read_count   <= '0;
    end else begin
      access_valid <= take_valid;
      access_first <= take_first;
      access_close <= take_close;
      access_count <= take_count;
      read_valid   <= access_valid;
      read_first   <= access_first;
      read_close   <= access_close;
      read_count   <= access_count;
    end
  end

  // Read data goes straight into a register, since it arrives late
  always_ff @(posedge gclk) begin
    access_sample <= take_sample;
    read_sample   <= access_sample;
    ram_word      <= ram_rdata;
  end

  // ---------------------------------------------------------------
  // Offset subtract
  // ---------------------------------------------------------------

  logic                        diff_valid;
  logic                        diff_first;
  logic                        diff_close;
  logic [ROI_BITS-1:0]         diff_count;
  logic signed [DIFF_BITS-1:0] diff;
  logic [GAIN_BITS-1:0]        diff_gain;
  logic [WIDTH_BITS-1:0]       diff_width;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      diff_first <= 1'b0;
      diff_close <= 1'b0;
      diff_count <= '0;
    end else begin
      diff_valid <= read_valid;
      diff_first <= read_first;
      diff_close <= read_close;
      diff_count <= read_count;
    end
  end

  always_ff @(posedge gclk) begin
    diff       <= $signed({1'b0, read_sample}) - $signed({1'b0, ram_word[31:20]});
    diff_gain  <= ram_word[19:8];
    diff_width <= ram_word[7:0];
  end

  // ---------------------------------------------------------------
  // Gain multiply
  // ---------------------------------------------------------------

  // The gain is split into two halves, and each partial product gets
  // its own stage before they are added.
  logic                        part_valid;
  logic                        part_first;
  logic                        part_close;
  logic [ROI_BITS-1:0]         part_count;
  logic signed [PART_BITS-1:0] part_low;
  logic signed [PART_BITS-1:0] part_high;
  logic [WIDTH_BITS-1:0]       part_width;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_close <= 1'b0;
      part_count <= '0;
    end else begin
      part_valid <= diff_valid;
      part_first <= diff_first;
      part_close <= diff_close;
      part_count <= diff_count;
    end
  end

  always_ff @(posedge gclk) begin
    part_low   <= diff * $signed({1'b0, diff_gain[GAIN_LOW-1:0]});
    part_high  <= diff * $signed({1'b0, diff_gain[GAIN_BITS-1:GAIN_LOW]});
    part_width <= diff_width;
  end

  // ---------------------------------------------------------------
  // Rounding and output
  // ---------------------------------------------------------------

  logic signed [PRODUCT_BITS-1:0] product;

  assign product = (PRODUCT_BITS'(part_high) <<< GAIN_LOW) + PRODUCT_BITS'(part_low) + PRODUCT_BITS'(1024);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid   <= 1'b0;
      smp_first   <= 1'b0;
      smp_bank    <= 1'b0;
      close       <= 1'b0;
      close_count <= '0;
    end else begin
      smp_valid   <= part_valid;
      smp_first   <= part_first;
      smp_bank    <= event_bank;
      close       <= part_close;
      close_count <= part_count;
    end
  end

  always_ff @(posedge gclk) begin
    smp_y <= DYN_BITS'(product >>> 11);
    smp_w <= part_width;
  end

endmodule
