// ----------------------------------------------------------------
// wfc_peak.sv    Time base, running maximum and fit window
// ----------------------------------------------------------------

module wfc_peak
  import wfc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic                                        smp_valid,
  input  logic                                        smp_first,
  input  logic signed [DYN_BITS-1:0]                  smp_y,
  input  logic [WIDTH_BITS-1:0]                       smp_w,
  input  logic                                        close,

  output logic [FIT_TAPS-1:0][DYN_BITS-1:0]           window_sample,
  output logic [FIT_TAPS-1:0][WIDTH_BITS-1:0]         window_width,
  output logic [TIME_BITS-1:0]                        window_time,
  output logic [CELL_BITS-1:0]                        peak_index
);

  localparam int LEAD       = (FIT_TAPS - 1) / 2;
  localparam int TAIL       = FIT_TAPS - 1 - LEAD;
  localparam int AHEAD_BITS = $clog2(FIT_TAPS);

  // ---------------------------------------------------------------
  // Sample index and maximum
  // ---------------------------------------------------------------

  logic [CELL_BITS-1:0]       index;
  logic [CELL_BITS-1:0]       index_now;
  logic signed [DYN_BITS-1:0] peak_value;
  logic                       new_peak;

  assign index_now = smp_first ? '0 : index;
  assign new_peak  = smp_first || (smp_y > peak_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index      <= '0;
      peak_value <= '0;
      peak_index <= '0;
    end else if (smp_valid) begin
      index <= index_now + 1'b1;
      if (new_peak) begin
        peak_value <= smp_y;
        peak_index <= index_now;
      end
    end
  end

  // ---------------------------------------------------------------
  // History of the last FIT_TAPS samples
  // ---------------------------------------------------------------

  // Entry 0 is the oldest, and history_time is its time. Widths start
  // at zero, so the time stays zero until sample 0 reaches entry 0.
  logic [FIT_TAPS-1:0][DYN_BITS-1:0]   history_sample;
  logic [FIT_TAPS-1:0][WIDTH_BITS-1:0] history_width;
  logic [TIME_BITS-1:0]                history_time;
  logic [FIT_TAPS-1:0][DYN_BITS-1:0]   shifted_sample;
  logic [FIT_TAPS-1:0][WIDTH_BITS-1:0] shifted_width;
  logic [TIME_BITS-1:0]                shifted_time;

  always_comb begin
    for (int k = 0; k < FIT_TAPS - 1; k++) begin
      shifted_sample[k] = history_sample[k+1];
      shifted_width[k]  = smp_first ? '0 : history_width[k+1];
    end
    shifted_sample[FIT_TAPS-1] = smp_y;
    shifted_width[FIT_TAPS-1]  = smp_w;
    shifted_time = smp_first ? '0 : history_time + TIME_BITS'(history_width[0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_width <= '0;
      history_time  <= '0;
    end else if (smp_valid) begin
      history_width <= shifted_width;
      history_time  <= shifted_time;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      history_sample <= shifted_sample;
    end
  end

  // ---------------------------------------------------------------
  // Window capture
  // ---------------------------------------------------------------

  // After a new maximum at p, the window is complete when sample
  // max(p - LEAD, 0) + FIT_TAPS - 1 arrives, which is ahead samples
  // later, and it is copied from the history in the next cycle. If the
  // ROI ends first, the window is the last FIT_TAPS samples. A window
  // is pending while ahead is not zero.
  logic [AHEAD_BITS-1:0] ahead;
  logic [AHEAD_BITS-1:0] ahead_start;
  logic                  complete;
  logic                  capture;

  assign ahead_start = (index_now < CELL_BITS'(LEAD))
                     ? AHEAD_BITS'(FIT_TAPS - 1) - AHEAD_BITS'(index_now)
                     : AHEAD_BITS'(TAIL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead    <= '0;
      complete <= 1'b0;
    end else begin
      complete <= smp_valid && !new_peak && (ahead == AHEAD_BITS'(1));
      if (smp_valid) begin
        if (new_peak) begin
          ahead <= ahead_start;
        end else if (ahead != '0) begin
          ahead <= ahead - 1'b1;
        end
      end
    end
  end

  assign capture = complete || (close && (ahead != '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_width <= '0;
      window_time  <= '0;
    end else if (capture) begin
      window_width <= history_width;
      window_time  <= history_time;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      window_sample <= history_sample;
    end
  end

endmodule
