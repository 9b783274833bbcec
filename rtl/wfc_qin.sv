// ----------------------------------------------------------------
// wfc_qin.sv    ADC pin registers, ROI tracking and drops
// ----------------------------------------------------------------

module wfc_qin
  import wfc_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,

  input  logic [QUAD_CHANNELS*SAMPLE_BITS-1:0]            adc_sample,
  input  logic [QUAD_CHANNELS*CELL_BITS-1:0]              adc_cell,
  input  logic [QUAD_CHANNELS-1:0]                        adc_valid,

  input  logic                                            ev_start,
  input  logic [CELL_BITS-1:0]                            ev_roi_start,
  input  logic [ROI_BITS-1:0]                             ev_roi_len,
  input  logic                                            ev_bank,

  output logic                                            event_open,
  output logic                                            event_bank,

  output logic [QUAD_CHANNELS-1:0]                        take_valid,
  output logic [QUAD_CHANNELS-1:0]                        take_first,
  output logic [QUAD_CHANNELS-1:0][SAMPLE_BITS-1:0]       take_sample,
  output logic [QUAD_CHANNELS-1:0][CELL_BITS-1:0]         take_cell,
  output logic [QUAD_CHANNELS-1:0]                        take_close,
  output logic [QUAD_CHANNELS-1:0][ROI_BITS-1:0]          sample_count,

  output logic [15:0]                                     drop_count,
  output logic                                            q_quiet,
  output logic                                            quiet_wait
);

  localparam int IDLE_BITS  = $clog2(ROI_TIMEOUT);
  localparam int QUIET_BITS = $clog2(QUIET_CYCLES) + 1;

  // ---------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------

  logic [QUAD_CHANNELS-1:0][SAMPLE_BITS-1:0] pin_sample;
  logic [QUAD_CHANNELS-1:0][CELL_BITS-1:0]   pin_cell;
  logic [QUAD_CHANNELS-1:0]                  pin_valid;
  logic                                      pin_start;
  logic [CELL_BITS-1:0]                      pin_roi_start;
  logic [ROI_BITS-1:0]                       pin_roi_len;
  logic                                      pin_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= '0;
      pin_start <= 1'b0;
    end else begin
      pin_valid <= adc_valid;
      pin_start <= ev_start;
    end
  end

  // The pin gate's enable is the adc_valid pin itself. Its input path
  // ends at the gate's clock pin, which lies ahead of the registers in
  // the tree.
  logic [QUAD_CHANNELS-1:0] pin_gclk;
  logic                     event_gclk;

  for (genvar c = 0; c < QUAD_CHANNELS; c++) begin : g_pin
    wfc_cg u_cg_pin (.clk(clk), .enable(adc_valid[c]), .test_enable(scan_en), .gclk(pin_gclk[c]));

    always_ff @(posedge pin_gclk[c]) begin
      pin_sample[c] <= adc_sample[c*SAMPLE_BITS +: SAMPLE_BITS];
      pin_cell[c]   <= adc_cell[c*CELL_BITS +: CELL_BITS];
    end
  end

  // Event fields are read only beside pin_start
  wfc_cg u_cg_event (.clk(clk), .enable(ev_start), .test_enable(scan_en), .gclk(event_gclk));

  always_ff @(posedge event_gclk) begin
    pin_roi_start <= ev_roi_start;
    pin_roi_len   <= ev_roi_len;
    pin_bank      <= ev_bank;
  end

  assign event_open = pin_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_bank <= 1'b0;
    end else if (pin_start) begin
      event_bank <= pin_bank;
    end
  end

  // ---------------------------------------------------------------
  // Check register
  // ---------------------------------------------------------------

  // The event reaches the pins one cycle later than the samples that
  // belong to it, so the samples wait here one cycle and are checked
  // against the event register while it is still on its way into the
  // channel state.
  logic [QUAD_CHANNELS-1:0][SAMPLE_BITS-1:0] check_sample;
  logic [QUAD_CHANNELS-1:0][CELL_BITS-1:0]   check_cell;
  logic [QUAD_CHANNELS-1:0]                  check_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= pin_valid;
    end
  end

  logic [QUAD_CHANNELS-1:0] check_gclk;

  for (genvar c = 0; c < QUAD_CHANNELS; c++) begin : g_check
    wfc_cg u_cg_check (.clk(clk), .enable(pin_valid[c]), .test_enable(scan_en), .gclk(check_gclk[c]));

    always_ff @(posedge check_gclk[c]) begin
      check_sample[c] <= pin_sample[c];
      check_cell[c]   <= pin_cell[c];
    end
  end

  // ---------------------------------------------------------------
  // Channel state
  // ---------------------------------------------------------------

  // The ROI length is common to the channels of an event
  logic [QUAD_CHANNELS-1:0]                  open;
  logic [QUAD_CHANNELS-1:0][CELL_BITS-1:0]   expect_cell;
  logic [QUAD_CHANNELS-1:0][ROI_BITS-1:0]    taken;
  logic [ROI_BITS-1:0]                       length;
  logic [QUAD_CHANNELS-1:0][IDLE_BITS-1:0]   idle;
  logic [QUAD_CHANNELS-1:0]                  closing;

  logic [QUAD_CHANNELS-1:0]                  now_open;
  logic [QUAD_CHANNELS-1:0][CELL_BITS-1:0]   now_cell;
  logic [QUAD_CHANNELS-1:0][ROI_BITS-1:0]    now_taken;
  logic [ROI_BITS-1:0]                       now_length;
  logic [QUAD_CHANNELS-1:0][IDLE_BITS-1:0]   now_idle;
  logic [QUAD_CHANNELS-1:0][ROI_BITS-1:0]    taken_next;
  logic [QUAD_CHANNELS-1:0]                  take;
  logic [QUAD_CHANNELS-1:0]                  last;
  logic [QUAD_CHANNELS-1:0]                  timeout;
  logic                                      empty_roi;

  assign empty_roi  = pin_start && (pin_roi_len == '0);
  assign now_length = pin_start ? pin_roi_len : length;

  always_comb begin
    for (int c = 0; c < QUAD_CHANNELS; c++) begin
      now_open[c]   = pin_start ? !empty_roi : open[c];
      now_cell[c]   = pin_start ? pin_roi_start : expect_cell[c];
      now_taken[c]  = pin_start ? '0 : taken[c];
      now_idle[c]   = pin_start ? '0 : idle[c];

      take[c]       = check_valid[c] && now_open[c] && (check_cell[c] == now_cell[c]);
      taken_next[c] = now_taken[c] + 1'b1;
      last[c]       = take[c] && (taken_next[c] == now_length);
      timeout[c]    = now_open[c] && !take[c] && (&now_idle[c]);
    end
  end

  // A channel closes after its last sample, after ROI_TIMEOUT check
  // cycles in a row without a taken sample, or at once for an empty ROI
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open        <= '0;
      expect_cell <= '0;
      taken       <= '0;
      length      <= '0;
      idle        <= '0;
      closing     <= '0;
    end else begin
      length <= now_length;
      for (int c = 0; c < QUAD_CHANNELS; c++) begin
        open[c]    <= now_open[c] && !last[c] && !timeout[c];
        closing[c] <= last[c] || timeout[c] || empty_roi;
        if (take[c]) begin
          expect_cell[c] <= now_cell[c] + 1'b1;
          taken[c]       <= taken_next[c];
          idle[c]        <= '0;
        end else begin
          expect_cell[c] <= now_cell[c];
          taken[c]       <= now_taken[c];
          idle[c]        <= now_idle[c] + IDLE_BITS'(now_open[c]);
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Taken samples
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid <= '0;
      take_first <= '0;
      take_close <= '0;
    end else begin
      for (int c = 0; c < QUAD_CHANNELS; c++) begin
        take_valid[c] <= take[c];
        take_first[c] <= take[c] && (now_taken[c] == '0);
        take_close[c] <= closing[c];
      end
    end
  end

  // The count of a closed channel holds until the next event opens,
  // which waits for every feature word, so the fit reads it here.
  assign sample_count = taken;

  // The take gate opens for every checked sample, taken or dropped,
  // which covers each cycle in which take_sample is read.
  logic [QUAD_CHANNELS-1:0] take_gclk;

  for (genvar c = 0; c < QUAD_CHANNELS; c++) begin : g_take
    wfc_cg u_cg_take (.clk(clk), .enable(check_valid[c]), .test_enable(scan_en), .gclk(take_gclk[c]));

    always_ff @(posedge take_gclk[c]) begin
      take_sample[c] <= check_sample[c];
      take_cell[c]   <= check_cell[c];
    end
  end

  // ---------------------------------------------------------------
  // Drop counter
  // ---------------------------------------------------------------

  logic [QUAD_CHANNELS-1:0] dropped;
  logic [2:0]               drop_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= check_valid & ~take;
    end
  end

  always_comb begin
    drop_sum = '0;
    for (int c = 0; c < QUAD_CHANNELS; c++) begin
      drop_sum = drop_sum + 3'(dropped[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 16'(drop_sum);
    end
  end

  // ---------------------------------------------------------------
  // Quiet ADC
  // ---------------------------------------------------------------

  // The top bit of the run counter is q_quiet. It rises once adc_valid
  // has been low for QUIET_CYCLES pin cycles in a row, and falls with
  // the next valid.
  logic [QUIET_BITS-1:0] quiet_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_run <= '0;
    end else if (pin_valid != '0) begin
      quiet_run <= '0;
    end else if (!quiet_run[QUIET_BITS-1]) begin
      quiet_run <= quiet_run + 1'b1;
    end
  end

  assign q_quiet = quiet_run[QUIET_BITS-1];

  // A timed-out channel's ADC may still be sending. The partition waits
  // for quiet inputs before it reports idle, so that no late sample of
  // the closed channel can match the next event's cells.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_wait <= 1'b0;
    end else if (timeout != '0) begin
      quiet_wait <= 1'b1;
    end else if (q_quiet) begin
      quiet_wait <= 1'b0;
    end
  end

endmodule
