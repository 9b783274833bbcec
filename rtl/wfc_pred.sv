// ----------------------------------------------------------------
// wfc_pred.sv    Second-order predictor and residual mapper
// ----------------------------------------------------------------

module wfc_pred
  import wfc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       smp_valid,
  input  logic                       smp_first,
  input  logic signed [DYN_BITS-1:0] smp_y,
  input  logic                       close,

  output logic                       map_valid,
  output logic                       map_first,
  output logic        [DYN_BITS-1:0] map_delta,
  output logic                       map_close
);

  localparam int RESID_BITS = DYN_BITS + 1;
  localparam int SUM_BITS   = DYN_BITS + 2;

  localparam logic signed [SUM_BITS-1:0] SAMPLE_MAX = SUM_BITS'(2 ** (DYN_BITS - 1) - 1);
  localparam logic signed [SUM_BITS-1:0] SAMPLE_MIN = -SUM_BITS'(2 ** (DYN_BITS - 1));

  // ---------------------------------------------------------------
  // Prediction
  // ---------------------------------------------------------------

  // The prediction of the next sample is formed as soon as a sample
  // arrives, so the residual of a sample needs only one subtraction.
  logic signed [DYN_BITS-1:0]   last_y;
  logic signed [DYN_BITS-1:0]   next_prediction;
  logic signed [DYN_BITS-1:0]   prediction;
  logic signed [SUM_BITS-1:0]   extrapolated;
  logic signed [DYN_BITS-1:0]   clipped;
  logic signed [RESID_BITS-1:0] residual;
  logic        [DYN_BITS-2:0]   theta;

  // Residual of this sample
  assign prediction = smp_first ? '0 : next_prediction;
  assign residual   = RESID_BITS'(smp_y) - RESID_BITS'(prediction);

  // min(s + 8192, 8191 - s) reduces to the low bits of s, inverted for s >= 0
  assign theta = prediction[DYN_BITS-1] ? prediction[DYN_BITS-2:0] : ~prediction[DYN_BITS-2:0];

  // Prediction of the next sample
  assign extrapolated = (SUM_BITS'(smp_y) <<< 1) - SUM_BITS'(last_y);

  always_comb begin
    if (extrapolated > SAMPLE_MAX) begin
      clipped = SAMPLE_MAX[DYN_BITS-1:0];
    end else if (extrapolated < SAMPLE_MIN) begin
      clipped = SAMPLE_MIN[DYN_BITS-1:0];
    end else begin
      clipped = extrapolated[DYN_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      last_y          <= smp_y;
      next_prediction <= smp_first ? smp_y : clipped;
    end
  end

  // ---------------------------------------------------------------
  // Mapping
  // ---------------------------------------------------------------

  // Both theta + d and theta - d are formed, and the sign of the one
  // that matches the sign of d tells whether |d| exceeds theta.
  logic signed [SUM_BITS-1:0] theta_plus;
  logic signed [SUM_BITS-1:0] theta_minus;
  logic                       negative;
  logic                       beyond;
  logic        [DYN_BITS-1:0] folded;
  logic        [DYN_BITS-1:0] interleaved;
  logic        [DYN_BITS-1:0] delta;

  assign theta_plus  = SUM_BITS'(theta) + SUM_BITS'(residual);
  assign theta_minus = SUM_BITS'(theta) - SUM_BITS'(residual);
  assign negative    = residual[RESID_BITS-1];
  assign beyond      = negative ? theta_plus[SUM_BITS-1] : theta_minus[SUM_BITS-1];
  assign folded      = negative ? theta_minus[DYN_BITS-1:0] : theta_plus[DYN_BITS-1:0];

  // 2|d| - 1 for negative d is the inverse of 2d
  assign interleaved = negative ? {~residual[DYN_BITS-2:0], 1'b1} : {residual[DYN_BITS-2:0], 1'b0};

  assign delta = beyond ? folded : interleaved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
      map_first <= 1'b0;
      map_close <= 1'b0;
    end else begin
      map_valid <= smp_valid;
      map_first <= smp_valid && smp_first;
      map_close <= close;
    end
  end

  always_ff @(posedge clk) begin
    map_delta <= delta;
  end

endmodule
