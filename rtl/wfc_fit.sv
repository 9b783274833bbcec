// ----------------------------------------------------------------
// wfc_fit.sv    Shared template fit and feature word
// ----------------------------------------------------------------

module wfc_fit
  import wfc_pkg::*;
#(
  localparam int TIME_BITS = 18
)
(
  input  logic                                                     clk,
  input  logic                                                     rst_n,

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

  localparam int LOW_BITS      = DYN_BITS / 2;
  localparam int HIGH_BITS     = DYN_BITS - LOW_BITS;
  localparam int PART_LOW      = COEF_BITS + LOW_BITS + 1;
  localparam int PART_HIGH     = COEF_BITS + HIGH_BITS;
  localparam int PAIRS         = (FIT_TAPS + 1) / 2;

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

  localparam int AMP_BITS      = 18;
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
  // Window stage
  // ---------------------------------------------------------------

  logic                                 tap_valid;
  logic [1:0]                           tap_channel;
  logic [FIT_TAPS-1:0][DYN_BITS-1:0]    tap_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid   <= 1'b0;
      tap_channel <= '0;
    end else begin
      tap_valid   <= issue;
      tap_channel <= grant_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tap_sample <= window_sample[grant_channel];
    end
  end

  // ---------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------

  // Each 12 x 14 product is split at bit LOW_BITS of the sample
  logic                                           part_valid;
  logic [1:0]                                     part_channel;
  logic [FIT_TAPS-1:0][PART_LOW-1:0]              part_a_low;
  logic [FIT_TAPS-1:0][PART_HIGH-1:0]             part_a_high;
  logic [FIT_TAPS-1:0][PART_LOW-1:0]              part_b_low;
  logic [FIT_TAPS-1:0][PART_HIGH-1:0]             part_b_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid   <= 1'b0;
      part_channel <= '0;
    end else begin
      part_valid   <= tap_valid;
      part_channel <= tap_channel;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < FIT_TAPS; k++) begin
      part_a_low[k]  <= $signed(coef_a[k]) * $signed({1'b0, tap_sample[k][LOW_BITS-1:0]});
      part_a_high[k] <= $signed(coef_a[k]) * $signed(tap_sample[k][DYN_BITS-1:LOW_BITS]);
      part_b_low[k]  <= $signed(coef_b[k]) * $signed({1'b0, tap_sample[k][LOW_BITS-1:0]});
      part_b_high[k] <= $signed(coef_b[k]) * $signed(tap_sample[k][DYN_BITS-1:LOW_BITS]);
    end
  end

  // ---------------------------------------------------------------
  // Pair sums
  // ---------------------------------------------------------------

  logic                                     pair_valid;
  logic [1:0]                               pair_channel;
  logic [PAIRS-1:0][SUM_BITS-1:0]           pair_a;
  logic [PAIRS-1:0][SUM_BITS-1:0]           pair_b;
  logic [PAIRS-1:0][SUM_BITS-1:0]           pair_a_next;
  logic [PAIRS-1:0][SUM_BITS-1:0]           pair_b_next;

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      pair_a_next[j] = '0;
      pair_b_next[j] = '0;
      for (int k = 2 * j; k < 2 * j + 2 && k < FIT_TAPS; k++) begin
        pair_a_next[j] = pair_a_next[j] + (SUM_BITS'($signed(part_a_high[k])) <<< LOW_BITS) + SUM_BITS'($signed(part_a_low[k]));
        pair_b_next[j] = pair_b_next[j] + (SUM_BITS'($signed(part_b_high[k])) <<< LOW_BITS) + SUM_BITS'($signed(part_b_low[k]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid   <= 1'b0;
      pair_channel <= '0;
    end else begin
      pair_valid   <= part_valid;
      pair_channel <= part_channel;
    end
  end

  always_ff @(posedge clk) begin
    pair_a <= pair_a_next;
    pair_b <= pair_b_next;
  end

  // ---------------------------------------------------------------
  // Sums and fit conditions
  // ---------------------------------------------------------------

  logic signed [SUM_BITS-1:0] sum_a;
  logic signed [SUM_BITS-1:0] sum_b;
  logic                       sum_positive;
  logic                       sum_inside;

  always_comb begin
    sum_a = '0;
    sum_b = '0;
    for (int j = 0; j < PAIRS; j++) begin
      sum_a = sum_a + pair_a[j];
      sum_b = sum_b + pair_b[j];
    end
  end

  // B >> 3 < A keeps the quotient within QUOT_BITS. The window check
  // q < 256 T follows after the division.
  assign sum_positive = (sum_a > 0) && (sum_b >= 0);
  assign sum_inside   = (sum_b >>> 3) < sum_a;

  // ---------------------------------------------------------------
  // Divider
  // ---------------------------------------------------------------

  // Restoring division, STEP_BITS quotient bits a cycle. The remainder
  // stays below the divisor, so it needs DENOM_BITS bits.
  logic [DENOM_BITS-1:0]    remainder;
  logic [DENOM_BITS-1:0]    divisor;
  logic [QUOT_BITS-1:0]     dividend_low;
  logic [QUOT_BITS-1:0]     quotient;
  logic [ROUND_BITS-1:0]    rounds_left;
  logic [1:0]               divide_channel;
  logic [AMP_BITS-1:0]      divide_amp;
  logic                     divide_fit;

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

  // A new channel loads in the cycle of the last round of the one
  // before, whose quotient and result are then complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounds_left <= '0;
    end else if (pair_valid) begin
      rounds_left <= ROUND_BITS'(ROUNDS);
    end else if (rounds_left != '0) begin
      rounds_left <= rounds_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      remainder      <= DENOM_BITS'(sum_b >>> 3);
      divisor        <= sum_a[DENOM_BITS-1:0];
      dividend_low   <= {sum_b[2:0], (QUOT_BITS - 3)'(0)};
      divide_channel <= pair_channel;
      divide_amp     <= AMP_BITS'(sum_a >>> 11);
      divide_fit     <= sum_positive && sum_inside;
    end else if (rounds_left != '0) begin
      remainder      <= remainder_next;
      dividend_low   <= dividend_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rounds_left != '0) begin
      quotient <= quotient_next;
    end
  end

  logic                result_valid;
  logic [1:0]          result_channel;
  logic [AMP_BITS-1:0] result_amp;
  logic                result_fit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid   <= 1'b0;
      result_channel <= '0;
    end else begin
      result_valid   <= rounds_left == ROUND_BITS'(1);
      if (rounds_left == ROUND_BITS'(1)) begin
        result_channel <= divide_channel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rounds_left == ROUND_BITS'(1)) begin
      result_amp <= divide_amp;
      result_fit <= divide_fit;
    end
  end

  // ---------------------------------------------------------------
  // Window sample of the peak time
  // ---------------------------------------------------------------

  // q = quotient >> 1. Its integer part picks window sample m, and the
  // time of m is the window time plus the widths before it.
  logic [OFFSET_BITS-1:0]                offset;
  logic [FRAC_BITS-1:0]                  fraction;
  logic [FIT_TAPS-1:0][WIDTH_BITS-1:0]   widths;
  logic [TIME_BITS-1:0]                  base_time;
  logic [ROI_BITS-1:0]                   count;
  logic                                  offset_inside;
  logic [TIME_BITS-1:0]                  sample_time;
  logic [WIDTH_BITS-1:0]                 sample_width;

  assign offset        = quotient[QUOT_BITS-1:WHOLE_LOW];
  assign fraction      = quotient[WHOLE_LOW-1:1];
  assign widths        = window_width[result_channel];
  assign base_time     = window_time[result_channel];
  assign count         = sample_count[result_channel];
  assign offset_inside = 32'(offset) < FIT_TAPS;

  always_comb begin
    sample_time  = base_time;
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

  logic                     timed_valid;
  logic [1:0]               timed_channel;
  logic                     timed_fit;
  logic [AMP_BITS-1:0]      timed_amp;
  logic [TIME_BITS-1:0]     timed_base;
  logic [WIDTH_BITS-1:0]    timed_width;
  logic [FRAC_BITS-1:0]     timed_fraction;
  logic [CELL_BITS-1:0]     timed_peak;
  logic [ROI_BITS-1:0]      timed_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timed_valid   <= 1'b0;
      timed_channel <= '0;
      timed_fit     <= 1'b0;
    end else begin
      timed_valid   <= result_valid;
      timed_channel <= result_channel;
      timed_fit     <= result_fit && offset_inside && (count >= ROI_BITS'(FIT_TAPS));
    end
  end

  always_ff @(posedge clk) begin
    timed_amp      <= result_amp;
    timed_base     <= sample_time;
    timed_width    <= sample_width;
    timed_fraction <= fraction;
    timed_peak     <= peak_index[result_channel];
    timed_count    <= count;
  end

  // ---------------------------------------------------------------
  // Feature word
  // ---------------------------------------------------------------

  logic [2*WIDTH_BITS-1:0]  partial_time;
  logic [FEATURE_TIME-1:0]  feature_time;

  assign partial_time = timed_fraction * timed_width;
  assign feature_time = {timed_base, 6'b0} + FEATURE_TIME'(partial_time >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feature_valid   <= 1'b0;
      feature_channel <= '0;
      feature_word    <= '0;
    end else begin
      feature_valid   <= timed_valid;
      feature_channel <= timed_channel;
      if (timed_valid) begin
        feature_word <= {timed_fit ? timed_amp : AMP_BITS'(0),
                         timed_fit ? feature_time : FEATURE_TIME'(0),
                         timed_peak,
                         timed_count,
                         !timed_fit};
      end
    end
  end

endmodule
