// ----------------------------------------------------------------
// wfc_quad.sv    Four-channel compressor partition
// ----------------------------------------------------------------

module wfc_quad
  import wfc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    scan_mode,
  input  logic [3:0]                              scan_in,
  output logic [3:0]                              scan_out,

  input  logic [QUAD_CHANNELS*SAMPLE_BITS-1:0]    adc_sample,
  input  logic [QUAD_CHANNELS*CELL_BITS-1:0]      adc_cell,
  input  logic [QUAD_CHANNELS-1:0]                adc_valid,

  input  logic                                    ev_start,
  input  logic [CELL_BITS-1:0]                    ev_roi_start,
  input  logic [ROI_BITS-1:0]                     ev_roi_len,
  input  logic                                    ev_bank,

  output logic                                    q_busy,
  output logic                                    q_idle,
  output logic                                    q_low,
  output logic                                    q_quiet,

  input  logic                                    ld_valid,
  input  logic                                    ld_write,
  input  logic [1:0]                              ld_kind,
  input  logic [11:0]                             ld_addr,
  input  logic [31:0]                             ld_wdata,
  output logic                                    ld_done,
  output logic [31:0]                             ld_rdata,

  output logic                                    q_valid,
  input  logic                                    q_credit,
  output logic [WORD_BITS-1:0]                    q_data,
  output logic [1:0]                              q_chan,
  output logic                                    q_bank,
  output logic                                    q_last,
  output logic                                    q_trunc
);

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // ---------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------

  logic                                         event_open;
  logic                                         event_bank;
  logic [QUAD_CHANNELS-1:0]                     take_valid;
  logic [QUAD_CHANNELS-1:0]                     take_first;
  logic [QUAD_CHANNELS-1:0][SAMPLE_BITS-1:0]    take_sample;
  logic [QUAD_CHANNELS-1:0][CELL_BITS-1:0]      take_cell;
  logic [QUAD_CHANNELS-1:0]                     take_close;
  logic [QUAD_CHANNELS-1:0][ROI_BITS-1:0]       sample_count;
  logic [15:0]                                  drop_count;
  logic                                         quiet_wait;

  wfc_qin u_qin (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .adc_sample   (adc_sample),
    .adc_cell     (adc_cell),
    .adc_valid    (adc_valid),
    .ev_start     (ev_start),
    .ev_roi_start (ev_roi_start),
    .ev_roi_len   (ev_roi_len),
    .ev_bank      (ev_bank),
    .event_open   (event_open),
    .event_bank   (event_bank),
    .take_valid   (take_valid),
    .take_first   (take_first),
    .take_sample  (take_sample),
    .take_cell    (take_cell),
    .take_close   (take_close),
    .sample_count (sample_count),
    .drop_count   (drop_count),
    .q_quiet      (q_quiet),
    .quiet_wait   (quiet_wait)
  );

  // ---------------------------------------------------------------
  // Load port
  // ---------------------------------------------------------------

  logic [QUAD_CHANNELS-1:0]                     cal_select;
  logic [QUAD_CHANNELS-1:0]                     cal_capture;
  logic                                         cal_write;
  logic [CELL_BITS-1:0]                         cal_cell;
  logic [31:0]                                  cal_data;
  logic [QUAD_CHANNELS-1:0][31:0]               cal_word;
  logic [FIT_TAPS-1:0][COEF_BITS-1:0]           coef_a;
  logic [FIT_TAPS-1:0][COEF_BITS-1:0]           coef_b;
  logic [CODER_ACC_BITS-1:0]                    acc_start;
  logic [CODER_COUNT_BITS-1:0]                  count_start;
  logic [CODER_COUNT_BITS-1:0]                  count_limit;
  logic [5:0]                                   umax;

  wfc_qload u_qload (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ld_valid     (ld_valid),
    .ld_write     (ld_write),
    .ld_kind      (ld_kind),
    .ld_addr      (ld_addr),
    .ld_wdata     (ld_wdata),
    .ld_done      (ld_done),
    .ld_rdata     (ld_rdata),
    .cal_select   (cal_select),
    .cal_capture  (cal_capture),
    .cal_write    (cal_write),
    .cal_cell     (cal_cell),
    .cal_data     (cal_data),
    .cal_word     (cal_word),
    .drop_count   (drop_count),
    .coef_a       (coef_a),
    .coef_b       (coef_b),
    .acc_start    (acc_start),
    .count_start  (count_start),
    .count_limit  (count_limit),
    .umax         (umax)
  );

  // ---------------------------------------------------------------
  // Activity and clock gates
  // ---------------------------------------------------------------

  logic                                         feature_valid;
  logic [1:0]                                   feature_channel;
  logic [WORD_BITS-1:0]                         feature_word;
  logic                                         queues_empty;
  logic                                         credits_full;
  logic [QUAD_CHANNELS-1:0]                     gate_enable;
  logic [QUAD_CHANNELS-1:0]                     gclk;

  wfc_qctl u_qctl (
    .clk             (clk),
    .rst_n           (rst_n),
    .event_open      (event_open),
    .feature_valid   (feature_valid),
    .feature_channel (feature_channel),
    .cal_select      (cal_select),
    .queues_empty    (queues_empty),
    .credits_full    (credits_full),
    .quiet_wait      (quiet_wait),
    .gate_enable     (gate_enable),
    .q_busy          (q_busy),
    .q_idle          (q_idle)
  );

  // ---------------------------------------------------------------
  // Channel pipelines
  // ---------------------------------------------------------------

  logic [QUAD_CHANNELS-1:0][FIT_TAPS-1:0][DYN_BITS-1:0]     window_sample;
  logic [QUAD_CHANNELS-1:0][FIT_TAPS-1:0][WIDTH_BITS-1:0]   window_width;
  logic [QUAD_CHANNELS-1:0][TIME_BITS-1:0]                  window_time;
  logic [QUAD_CHANNELS-1:0][CELL_BITS-1:0]                  peak_index;
  logic [QUAD_CHANNELS-1:0]                                 word_valid;
  logic [QUAD_CHANNELS-1:0][WORD_BITS-1:0]                  word_data;
  logic [QUAD_CHANNELS-1:0]                                 done;
  logic [QUAD_CHANNELS-1:0]                                 done_trunc;
  logic [QUAD_CHANNELS-1:0]                                 queue_full;

  for (genvar c = 0; c < QUAD_CHANNELS; c++) begin : g_channel

    logic                       smp_valid;
    logic                       smp_first;
    logic signed [DYN_BITS-1:0] smp_y;
    logic [WIDTH_BITS-1:0]      smp_w;
    logic                       close;
    logic                       map_valid;
    logic                       map_first;
    logic [DYN_BITS-1:0]        map_delta;
    logic                       map_close;
    logic                       code_valid;
    logic                       code_first;
    logic [DYN_BITS-1:0]        code_bits;
    logic [5:0]                 code_len;
    logic                       code_close;

    wfc_cg u_gate (
      .clk         (clk),
      .enable      (gate_enable[c]),
      .test_enable (scan_en),
      .gclk        (gclk[c])
    );

    wfc_calib u_calib (
      .clk          (clk),
      .gclk         (gclk[c]),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .take_valid   (take_valid[c]),
      .take_first   (take_first[c]),
      .take_sample  (take_sample[c]),
      .take_cell    (take_cell[c]),
      .take_close   (take_close[c]),
      .load_select  (cal_select[c]),
      .load_write   (cal_write),
      .load_cell    (cal_cell),
      .load_data    (cal_data),
      .load_capture (cal_capture[c]),
      .ram_word     (cal_word[c]),
      .smp_valid    (smp_valid),
      .smp_first    (smp_first),
      .smp_y        (smp_y),
      .smp_w        (smp_w),
      .close        (close)
    );

    wfc_peak u_peak (
      .clk           (gclk[c]),
      .rst_n         (rst_n),
      .smp_valid     (smp_valid),
      .smp_first     (smp_first),
      .smp_y         (smp_y),
      .smp_w         (smp_w),
      .close         (close),
      .window_sample (window_sample[c]),
      .window_width  (window_width[c]),
      .window_time   (window_time[c]),
      .peak_index    (peak_index[c])
    );

    wfc_pred u_pred (
      .clk       (gclk[c]),
      .rst_n     (rst_n),
      .smp_valid (smp_valid),
      .smp_first (smp_first),
      .smp_y     (smp_y),
      .close     (close),
      .map_valid (map_valid),
      .map_first (map_first),
      .map_delta (map_delta),
      .map_close (map_close)
    );

    wfc_coder u_coder (
      .clk         (gclk[c]),
      .rst_n       (rst_n),
      .acc_start   (acc_start),
      .count_start (count_start),
      .count_limit (count_limit),
      .umax        (umax),
      .map_valid   (map_valid),
      .map_first   (map_first),
      .map_delta   (map_delta),
      .map_close   (map_close),
      .code_valid  (code_valid),
      .code_first  (code_first),
      .code_bits   (code_bits),
      .code_len    (code_len),
      .code_close  (code_close)
    );

    wfc_pack u_pack (
      .clk        (gclk[c]),
      .rst_n      (rst_n),
      .code_valid (code_valid),
      .code_first (code_first),
      .code_bits  (code_bits),
      .code_len   (code_len),
      .code_close (code_close),
      .queue_full (queue_full[c]),
      .word_valid (word_valid[c]),
      .word_data  (word_data[c]),
      .done       (done[c]),
      .done_trunc (done_trunc[c])
    );

  end

  // ---------------------------------------------------------------
  // Template fit
  // ---------------------------------------------------------------

  wfc_fit u_fit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (done),
    .coef_a          (coef_a),
    .coef_b          (coef_b),
    .window_sample   (window_sample),
    .window_width    (window_width),
    .window_time     (window_time),
    .peak_index      (peak_index),
    .sample_count    (sample_count),
    .feature_valid   (feature_valid),
    .feature_channel (feature_channel),
    .feature_word    (feature_word)
  );

  // ---------------------------------------------------------------
  // Partition output
  // ---------------------------------------------------------------

  wfc_qout u_qout (
    .clk             (clk),
    .rst_n           (rst_n),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .done_trunc      (done_trunc),
    .feature_valid   (feature_valid),
    .feature_channel (feature_channel),
    .feature_word    (feature_word),
    .event_bank      (event_bank),
    .q_credit        (q_credit),
    .q_valid         (q_valid),
    .q_data          (q_data),
    .q_chan          (q_chan),
    .q_bank          (q_bank),
    .q_last          (q_last),
    .q_trunc         (q_trunc),
    .q_low           (q_low),
    .queue_full      (queue_full),
    .queues_empty    (queues_empty),
    .credits_full    (credits_full)
  );

endmodule
