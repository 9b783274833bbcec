// ----------------------------------------------------------------
// wfc_peak.sv    Time base, running maximum and fit window
// ----------------------------------------------------------------

module wfc_peak
  import wfc_pkg::*;
#(
  localparam int TIME_BITS = 18
)
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic                                        smp_valid,
  input  logic                                        smp_first,
  input  logic signed [DYN_BITS-1:0]                  smp_y,
  input  logic [WIDTH_BITS-1:0]                       smp_w,
  input  logic                                        close,
  input  logic [ROI_BITS-1:0]                         close_count,

  output logic [FIT_TAPS-1:0][DYN_BITS-1:0]           window_sample,
  output logic [FIT_TAPS-1:0][WIDTH_BITS-1:0]         window_width,
  output logic [TIME_BITS-1:0]                        window_time,
  output logic [CELL_BITS-1:0]                        peak_index,
  output logic [ROI_BITS-1:0]                         sample_count
);

  localparam int LEAD = (FIT_TAPS - 1) / 2;
  localparam int TAIL = FIT_TAPS - 1 - LEAD;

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
    end else if (close && (close_count == '0)) begin
      peak_index <= '0;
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

  // After a new maximum at p, the window is copied from the history
  // when sample max(p - LEAD, 0) + FIT_TAPS - 1 arrives. If the ROI
  // ends first, the window is the last FIT_TAPS samples.
  logic                pending;
  logic [ROI_BITS-1:0] window_end;
  logic                capture;

  assign capture = smp_valid && !new_peak && pending && (ROI_BITS'(index_now) == window_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      window_end <= '0;
    end else if (smp_valid) begin
      if (new_peak) begin
        pending <= 1'b1;
        if (index_now >= CELL_BITS'(LEAD)) begin
          window_end <= ROI_BITS'(index_now) + ROI_BITS'(TAIL);
        end else begin
          window_end <= ROI_BITS'(FIT_TAPS - 1);
        end
      end else if (capture) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_width <= '0;
      window_time  <= '0;
      sample_count <= '0;
    end else if (capture) begin
      window_width <= shifted_width;
      window_time  <= shifted_time;
    end else if (close) begin
      sample_count <= close_count;
      if (pending) begin
        window_width <= history_width;
        window_time  <= history_time;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      window_sample <= shifted_sample;
    end else if (close && pending) begin
      window_sample <= history_sample;
    end
  end

endmodule
