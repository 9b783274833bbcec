// ----------------------------------------------------------------
// wfc_qctl.sv    Channel activity, clock enables and status
// ----------------------------------------------------------------

module wfc_qctl
  import wfc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       event_open,
  input  logic                       feature_valid,
  input  logic [1:0]                 feature_channel,
  input  logic [QUAD_CHANNELS-1:0]   cal_select,
  input  logic                       queues_empty,
  input  logic                       credits_full,
  input  logic                       quiet_wait,

  output logic [QUAD_CHANNELS-1:0]   gate_enable,
  output logic                       q_busy,
  output logic                       q_idle
);

  localparam int HOLD_CYCLES = 4;
  localparam int HOLD_BITS   = $clog2(HOLD_CYCLES + 1);

  // ---------------------------------------------------------------
  // Channel activity
  // ---------------------------------------------------------------

  // A channel stays active from its event until its feature word is
  // queued. The next event is held off for that time, so the peak
  // finder's window is still there when the fit reads it.
  logic [QUAD_CHANNELS-1:0]                active;
  logic [QUAD_CHANNELS-1:0][HOLD_BITS-1:0] hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      hold   <= '0;
    end else begin
      for (int c = 0; c < QUAD_CHANNELS; c++) begin
        if (event_open) begin
          active[c] <= 1'b1;
        end else if (feature_valid && (feature_channel == 2'(c))) begin
          active[c] <= 1'b0;
        end
        if (active[c]) begin
          hold[c] <= HOLD_BITS'(HOLD_CYCLES);
        end else if (hold[c] != '0) begin
          hold[c] <= hold[c] - 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Clock enables
  // ---------------------------------------------------------------

  // The enable stays on a few cycles after the channel goes idle, so
  // that every one-cycle pulse in the gated pipeline has returned to
  // zero before its clock stops. A calibration load needs the clock
  // for the memory's read register. The gated clocks run during reset,
  // so that a simulation that starts with rst_n already low still
  // resets the channel registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= '1;
    end else begin
      for (int c = 0; c < QUAD_CHANNELS; c++) begin
        gate_enable[c] <= event_open || active[c] || (hold[c] != '0) || cal_select[c];
      end
    end
  end

  // ---------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_busy <= 1'b0;
      q_idle <= 1'b0;
    end else begin
      q_busy <= event_open || (active != '0) || quiet_wait;
      q_idle <= !event_open && (active == '0) && queues_empty && credits_full;
    end
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  // The fit reads the windows and sample counts of closed channels in
  // place, so no event may open before every feature word is queued.
  always @(posedge clk) begin
    if (rst_n && event_open) begin
      assert (active == '0);
    end
  end

endmodule
