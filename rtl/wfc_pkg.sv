// ----------------------------------------------------------------
// wfc_pkg.sv    Shared sizes and constants
// ----------------------------------------------------------------

package wfc_pkg;

  // ---------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------

  // Template-fit length, accepted from 4 to 8
  localparam int FIT_TAPS      = 4;

  localparam int CHANNELS      = 16;
  localparam int QUAD_CHANNELS = 4;
  localparam int QUADS         = 4;

  // ---------------------------------------------------------------
  // Sample path
  // ---------------------------------------------------------------

  localparam int SAMPLE_BITS   = 12;
  localparam int CELL_BITS     = 10;
  localparam int CELLS         = 1024;
  localparam int ROI_BITS      = 11;
  localparam int DYN_BITS      = 14;
  localparam int WIDTH_BITS    = 8;
  localparam int TIME_BITS     = 18;
  localparam int COEF_BITS     = 12;
  localparam int ROI_TIMEOUT   = 256;
  localparam int QUIET_CYCLES  = 256;

  // ---------------------------------------------------------------
  // Coder and packer
  // ---------------------------------------------------------------

  localparam int WORD_BITS     = 64;
  localparam int CODE_BITS     = 46;
  localparam int REGION_WORDS  = 15;
  localparam int CREDIT_BURST  = 5;
  localparam int CREDIT_SHIFT  = 4;

  // Coder accumulator S and counter G
  localparam int CODER_ACC_BITS   = 25;
  localparam int CODER_COUNT_BITS = 11;

  localparam logic [3:0] GAMMA0_RESET     = 4'd1;
  localparam logic [3:0] K_RESET          = 4'd3;
  localparam logic [3:0] GAMMA_STAR_RESET = 4'd5;
  localparam logic [5:0] UMAX_RESET       = 6'd18;

  // ---------------------------------------------------------------
  // Queues, slices and banks
  // ---------------------------------------------------------------

  localparam int QUEUE_DEPTH   = 8;
  localparam int QUEUE_LOW     = 3;
  localparam int SLICE_DEPTH   = 4;
  localparam int START_GUARD   = 16;

  localparam int BANKS         = 4;
  localparam int BANK_BITS     = $clog2(BANKS);
  localparam int BANK_WORDS    = 256;
  localparam int ADDR_BITS     = $clog2(BANK_WORDS);
  localparam int FEATURE_AREA  = 240;
  localparam int SRAMS         = 2;
  localparam int SRAM_WORDS    = 512;
  localparam int SRAM_BITS     = $clog2(SRAM_WORDS);
  localparam int POST_DEPTH    = 8;
  localparam int POST_HOLD     = 7;

  localparam int HEADER_WORDS  = 3;
  localparam int FEATURE_BASE  = 3;
  localparam int REGION_BASE   = 19;

  localparam logic [7:0]  HEADER_MARKER = 8'hA5;
  localparam logic [7:0]  FORMAT_REV    = 8'd1;
  localparam logic [31:0] ID_VALUE      = 32'h5746_4302;

  // ---------------------------------------------------------------
  // Partition load port
  // ---------------------------------------------------------------

  localparam logic [1:0] LOAD_CAL    = 2'd0;
  localparam logic [1:0] LOAD_COEF   = 2'd1;
  localparam logic [1:0] LOAD_CODER  = 2'd2;
  localparam logic [1:0] LOAD_STATUS = 2'd3;

endpackage
