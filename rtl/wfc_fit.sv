// ----------------------------------------------------------------
// wfc_fit.sv    Shared template fit and feature word
// ----------------------------------------------------------------

module wfc_fit
  import wfc_pkg::*;
(
  input  logic                                                     clk,
  input  logic                                                     rst_n,
  input  logic                                                     scan_en,

  input  logic [QUAD_CHANNELS-1:0]                                 start,
  input  logic [FIT_TAPS-1:0][COEF_BITS-1:0]                       coef_a,
  input  logic [FIT_TAPS-1:0][COEF_BITS-1:0]                       coef_b,

  input  logic [QUAD_CHANNELS-1:0][FIT_TAPS-1:0][DYN_BITS-1:0]     window_sample,
  input  logic [QUAD_CHANNELS-1:0][FIT_TAPS-1:0][WIDTH_BITS-1:0]   window_width,
  input  logic [QUAD_CHANNELS-1:0][TIME_BITS-1:0]                  window_time,
  input  logic [QUAD_CHANNELS-1:0][CELL_BITS-1:0]                  peak_index,
  input  logic [QUAD_CHANNELS-1:0][ROI_BITS-1:0]                   sample_count,

  output logic                                                     feature_valid,
  output logic [1:0]                                               feature_channel,
  output logic [WORD_BITS-1:0]                                     feature_word
);

  // T products of at most 2^24 each stay inside 28 signed bits for T up to 8
  localparam int SUM_BITS      = 28;
  localparam int DENOM_BITS    = SUM_BITS - 1;

  // floor(512 B / A) is formed and its lowest bit dropped, so that
  // the quotient has a whole number of bits for each cycle
  localparam int QUOT_BITS     = 12;
  localparam int STEP_BITS     = 3;
  localparam int ROUNDS        = QUOT_BITS / STEP_BITS;
  localparam int WHOLE_LOW     = QUOT_BITS - 3;
  localparam int ROUND_BITS    = $clog2(ROUNDS + 1);

  // A fit has 0 < A < 2^27, so its amplitude A >> 11 has 16 bits
  localparam int AMP_BITS      = 18;
  localparam int AMP_LOW       = 11;
  localparam int AMP_USED      = DENOM_BITS - AMP_LOW;
  localparam int FRAC_BITS     = 8;
  localparam int OFFSET_BITS   = 3;
  localparam int FEATURE_TIME  = 24;

  // ---------------------------------------------------------------
  // Channel requests
  // ---------------------------------------------------------------

  // A channel is fitted after its packer is done. By then its window
  // has long been final, and its feature word follows its data words.
  logic [QUAD_CHANNELS-1:0] request;
  logic [QUAD_CHANNELS-1:0] grant;
  logic [1:0]               grant_channel;
  logic [ROUND_BITS-1:0]    spacing;
  logic                     issue;

  always_comb begin
    grant         = '0;
    grant_channel = '0;
    for (int c = QUAD_CHANNELS - 1; c >= 0; c--) begin
      if (request[c]) begin
        grant         = '0;
        grant[c]      = 1'b1;
        grant_channel = 2'(c);
      end
    end
  end

  // One channel enters every ROUNDS cycles, so the divider is free
  // exactly when its sums arrive.
  assign issue = (spacing == '0) && (request != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
      spacing <= '0;
    end else begin
      request <= (request & ~(grant & {QUAD_CHANNELS{issue}})) | start;
      if (issue) begin
        spacing <= ROUND_BITS'(ROUNDS - 1);
      end else if (spacing != '0) begin
        spacing <= spacing - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Sums of products
  // ---------------------------------------------------------------

  // One set of FIT_TAPS products forms A in the first cycle and B in
  // the second, straight from the peak finder's window of the channel.
  logic                                 sum_valid;
  logic                                 sum_second;
  logic [1:0]                           sum_channel;
  logic [FIT_TAPS-1:0][DYN_BITS-1:0]    taps;
  logic [FIT_TAPS-1:0][COEF_BITS-1:0]   coef;
  logic signed [SUM_BITS-1:0]           product_sum;
  logic signed [SUM_BITS-1:0]           sum_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid   <= 1'b0;
      sum_second  <= 1'b0;
      sum_channel <= '0;
    end else begin
      sum_valid  <= issue;
      sum_second <= sum_valid;
      if (issue) begin
        sum_channel <= grant_channel;
      end
    end
  end

  assign taps = window_sample[sum_channel];
  assign coef = sum_second ? coef_b : coef_a;

  always_comb begin
    product_sum = '0;
    for (int k = 0; k < FIT_TAPS; k++) begin
      product_sum = product_sum + SUM_BITS'($signed(coef[k]) * $signed(taps[k]));
    end
  end

  // A stays here for the cycle of B
  logic sum_gclk;

  wfc_cg u_cg_sum (.clk(clk), .enable(sum_valid), .test_enable(scan_en), .gclk(sum_gclk));

  always_ff @(posedge sum_gclk) begin
    sum_a <= product_sum;
  end

  // ---------------------------------------------------------------
  // Divider
  // ---------------------------------------------------------------

  // Restoring division, STEP_BITS quotient bits a cycle. The divider
  // loads B >> 3 as it leaves the products, and the first round checks
  // B >> 3 < A, which keeps the quotient within QUOT_BITS. The window
  // check q < 256 T follows after the division.
  logic [DENOM_BITS-1:0]    remainder;
  logic [DENOM_BITS-1:0]    divisor;
  logic [QUOT_BITS-1:0]     dividend_low;
  logic [QUOT_BITS-1:0]     quotient;
  logic [ROUND_BITS-1:0]    rounds_left;
  logic [1:0]               divide_channel;
  logic                     divide_fit;
  logic                     first_round;

  logic [DENOM_BITS-1:0]    remainder_next;
  logic [QUOT_BITS-1:0]     dividend_next;
  logic [QUOT_BITS-1:0]     quotient_next;
  logic [DENOM_BITS:0]      trial;
  logic [DENOM_BITS:0]      shifted;

  always_comb begin
    remainder_next = remainder;
    dividend_next  = dividend_low;
    quotient_next  = quotient;
    trial          = '0;
    shifted        = '0;
    for (int s = 0; s < STEP_BITS; s++) begin
      shifted        = {remainder_next, dividend_next[QUOT_BITS-1]};
      trial          = shifted - {1'b0, divisor};
      dividend_next  = dividend_next << 1;
      quotient_next  = {quotient_next[QUOT_BITS-2:0], !trial[DENOM_BITS]};
      remainder_next = trial[DENOM_BITS] ? shifted[DENOM_BITS-1:0] : trial[DENOM_BITS-1:0];
    end
  end

  assign first_round = rounds_left == ROUND_BITS'(ROUNDS);

  // A new channel loads in the cycle of the last round of the one
  // before, whose quotient and result are then complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounds_left <= '0;
    end else if (sum_second) begin
      rounds_left <= ROUND_BITS'(ROUNDS);
    end else if (rounds_left != '0) begin
      rounds_left <= rounds_left - 1'b1;
    end
  end

  // The divider's clock runs from the load to the last round. The
  // quotient is read only in the cycle after that round, while it holds.
  logic divide_enable;
  logic divide_gclk;

  assign divide_enable = sum_second || (rounds_left != '0);

  wfc_cg u_cg_divide (.clk(clk), .enable(divide_enable), .test_enable(scan_en), .gclk(divide_gclk));

  always_ff @(posedge divide_gclk) begin
    if (sum_second) begin
      remainder    <= DENOM_BITS'(product_sum >>> 3);
      dividend_low <= {product_sum[2:0], (QUOT_BITS - 3)'(0)};
    end else begin
      remainder    <= remainder_next;
      dividend_low <= dividend_next;
    end
    quotient <= quotient_next;
  end

  always_ff @(posedge divide_gclk) begin
    if (sum_second) begin
      divisor        <= sum_a[DENOM_BITS-1:0];
      divide_channel <= sum_channel;
      divide_fit     <= (sum_a > 0) && !product_sum[SUM_BITS-1];
    end else if (first_round) begin
      divide_fit <= divide_fit && (remainder < divisor);
    end
  end

  // The divisor still holds A in the last round, so the amplitude is
  // taken from it there.
  logic                result_valid;
  logic [1:0]          result_channel;
  logic [AMP_USED-1:0] result_amp;
  logic                result_fit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= rounds_left == ROUND_BITS'(1);
    end
  end

  logic result_enable;
  logic result_gclk;

  assign result_enable = rounds_left == ROUND_BITS'(1);

  wfc_cg u_cg_result (.clk(clk), .enable(result_enable), .test_enable(scan_en), .gclk(result_gclk));

  always_ff @(posedge result_gclk) begin
    result_channel <= divide_channel;
    result_amp     <= divisor[DENOM_BITS-1:AMP_LOW];
    result_fit     <= divide_fit;
  end

  // ---------------------------------------------------------------
  // Peak time
  // ---------------------------------------------------------------

  // q = quotient >> 1. Its integer part picks window sample m, and the
  // time of m is the window time plus the widths before it.
  logic [OFFSET_BITS-1:0]                offset;
  logic [FRAC_BITS-1:0]                  fraction;
  logic [FIT_TAPS-1:0][WIDTH_BITS-1:0]   widths;
  logic [ROI_BITS-1:0]                   count;
  logic                                  fit;
  logic [TIME_BITS-1:0]                  sample_time;
  logic [WIDTH_BITS-1:0]                 sample_width;
  logic [2*WIDTH_BITS-1:0]               partial_time;
  logic [FEATURE_TIME-1:0]               feature_time;
  logic [CELL_BITS-1:0]                  peak;

  assign offset   = quotient[QUOT_BITS-1:WHOLE_LOW];
  assign fraction = quotient[WHOLE_LOW-1:1];
  assign widths   = window_width[result_channel];
  assign count    = sample_count[result_channel];
  assign fit      = result_fit && (32'(offset) < FIT_TAPS) && (count >= ROI_BITS'(FIT_TAPS));

  always_comb begin
    sample_time  = window_time[result_channel];
    sample_width = '0;
    for (int k = 0; k < FIT_TAPS; k++) begin
      if (32'(offset) > k) begin
        sample_time = sample_time + TIME_BITS'(widths[k]);
      end
      if (32'(offset) == k) begin
        sample_width = widths[k];
      end
    end
  end

  assign partial_time = fraction * sample_width;
  assign feature_time = {sample_time, 6'b0} + FEATURE_TIME'(partial_time >> 2);

  // An empty ROI reports peak index 0
  assign peak = (count == '0) ? '0 : peak_index[result_channel];

  // ---------------------------------------------------------------
  // Feature word
  // ---------------------------------------------------------------

  // The word is only read with feature_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feature_valid <= 1'b0;
    end else begin
      feature_valid <= result_valid;
    end
  end

  logic feature_gclk;

  wfc_cg u_cg_feature (.clk(clk), .enable(result_valid), .test_enable(scan_en), .gclk(feature_gclk));

  always_ff @(posedge feature_gclk) begin
    feature_channel <= result_channel;
    feature_word    <= {fit ? AMP_BITS'(result_amp) : AMP_BITS'(0),
                        fit ? feature_time : FEATURE_TIME'(0),
                        peak,
                        count,
                        !fit};
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  // A packer is done once an event, after its channel's last fit, and
  // a channel loads the divider only as the one before it finishes.
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((start & request) == '0);
      assert (!(sum_second && (rounds_left > ROUND_BITS'(1))));
    end
  end

endmodule
