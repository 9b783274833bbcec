// ----------------------------------------------------------------
// wfc_cg_check_quad.sv    Register group clock gates of one partition
// ----------------------------------------------------------------

// Connections of the check to one wfc_quad instance, by name
`define WFC_CG_CHECK_QUAD_PORTS(quad) \
  .clk            (quad.clk), \
  .rst_n          (quad.rst_n), \
  .scan_en        (quad.scan_en), \
  .adc_valid      (quad.u_qin.adc_valid), \
  .pin_valid      (quad.u_qin.pin_valid), \
  .check_valid    (quad.u_qin.check_valid), \
  .ev_start       (quad.u_qin.ev_start), \
  .pin_gclk       (quad.u_qin.pin_gclk), \
  .check_gclk     (quad.u_qin.check_gclk), \
  .take_gclk      (quad.u_qin.take_gclk), \
  .event_gclk     (quad.u_qin.event_gclk), \
  .ld_valid       (quad.u_qload.ld_valid), \
  .load_gclk      (quad.u_qload.load_gclk), \
  .sum_valid      (quad.u_fit.sum_valid), \
  .sum_second     (quad.u_fit.sum_second), \
  .rounds_left    (quad.u_fit.rounds_left), \
  .result_valid   (quad.u_fit.result_valid), \
  .sum_gclk       (quad.u_fit.sum_gclk), \
  .divide_gclk    (quad.u_fit.divide_gclk), \
  .result_gclk    (quad.u_fit.result_gclk), \
  .feature_gclk   (quad.u_fit.feature_gclk), \
  .channel_gclk   ({quad.g_channel[3].u_calib.gclk, quad.g_channel[2].u_calib.gclk, \
                    quad.g_channel[1].u_calib.gclk, quad.g_channel[0].u_calib.gclk}), \
  .take_valid     ({quad.g_channel[3].u_calib.take_valid, quad.g_channel[2].u_calib.take_valid, \
                    quad.g_channel[1].u_calib.take_valid, quad.g_channel[0].u_calib.take_valid}), \
  .access_valid   ({quad.g_channel[3].u_calib.access_valid, quad.g_channel[2].u_calib.access_valid, \
                    quad.g_channel[1].u_calib.access_valid, quad.g_channel[0].u_calib.access_valid}), \
  .read_valid     ({quad.g_channel[3].u_calib.read_valid, quad.g_channel[2].u_calib.read_valid, \
                    quad.g_channel[1].u_calib.read_valid, quad.g_channel[0].u_calib.read_valid}), \
  .load_select    ({quad.g_channel[3].u_calib.load_select, quad.g_channel[2].u_calib.load_select, \
                    quad.g_channel[1].u_calib.load_select, quad.g_channel[0].u_calib.load_select}), \
  .access_gclk    ({quad.g_channel[3].u_calib.access_gclk, quad.g_channel[2].u_calib.access_gclk, \
                    quad.g_channel[1].u_calib.access_gclk, quad.g_channel[0].u_calib.access_gclk}), \
  .read_gclk      ({quad.g_channel[3].u_calib.read_gclk, quad.g_channel[2].u_calib.read_gclk, \
                    quad.g_channel[1].u_calib.read_gclk, quad.g_channel[0].u_calib.read_gclk}), \
  .sample_gclk    ({quad.g_channel[3].u_calib.sample_gclk, quad.g_channel[2].u_calib.sample_gclk, \
                    quad.g_channel[1].u_calib.sample_gclk, quad.g_channel[0].u_calib.sample_gclk})

module wfc_cg_check_quad #(
  parameter string PLACE = "u_quad0"
) (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,

  // Input stage
  input logic [3:0] adc_valid,
  input logic [3:0] pin_valid,
  input logic [3:0] check_valid,
  input logic       ev_start,
  input logic [3:0] pin_gclk,
  input logic [3:0] check_gclk,
  input logic [3:0] take_gclk,
  input logic       event_gclk,

  // Load port
  input logic       ld_valid,
  input logic       load_gclk,

  // Template fit
  input logic       sum_valid,
  input logic       sum_second,
  input logic [7:0] rounds_left,
  input logic       result_valid,
  input logic       sum_gclk,
  input logic       divide_gclk,
  input logic       result_gclk,
  input logic       feature_gclk,

  // Calibration, behind the channel gates
  input logic [3:0] channel_gclk,
  input logic [3:0] take_valid,
  input logic [3:0] access_valid,
  input logic [3:0] read_valid,
  input logic [3:0] load_select,
  input logic [3:0] access_gclk,
  input logic [3:0] read_gclk,
  input logic [3:0] sample_gclk
);

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------
  // Input stage
  // ----------------------------------------------------------------

  for (genvar c = 0; c < 4; c++) begin : g_input

    wfc_cg_check_gate #(.PLACE({PLACE, ".u_qin"}), .GATE("pin gate"), .INDEX(c)) u_pin (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .condition   (adc_valid[c]),
      .source_gclk (1'b0),
      .gclk        (pin_gclk[c])
    );

    wfc_cg_check_gate #(.PLACE({PLACE, ".u_qin"}), .GATE("check gate"), .INDEX(c)) u_check (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .condition   (pin_valid[c]),
      .source_gclk (1'b0),
      .gclk        (check_gclk[c])
    );

    wfc_cg_check_gate #(.PLACE({PLACE, ".u_qin"}), .GATE("take gate"), .INDEX(c)) u_take (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .condition   (check_valid[c]),
      .source_gclk (1'b0),
      .gclk        (take_gclk[c])
    );

  end

  wfc_cg_check_gate #(.PLACE({PLACE, ".u_qin"}), .GATE("event gate")) u_event (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .condition   (ev_start),
    .source_gclk (1'b0),
    .gclk        (event_gclk)
  );

  // ----------------------------------------------------------------
  // Load port
  // ----------------------------------------------------------------

  wfc_cg_check_gate #(.PLACE({PLACE, ".u_qload"}), .GATE("load gate")) u_load (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .condition   (ld_valid),
    .source_gclk (1'b0),
    .gclk        (load_gclk)
  );

  // ----------------------------------------------------------------
  // Template fit
  // ----------------------------------------------------------------

  wfc_cg_check_gate #(.PLACE({PLACE, ".u_fit"}), .GATE("sum gate")) u_sum (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .condition   (sum_valid),
    .source_gclk (1'b0),
    .gclk        (sum_gclk)
  );

  wfc_cg_check_gate #(.PLACE({PLACE, ".u_fit"}), .GATE("divider gate")) u_divide (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .condition   (sum_second || rounds_left != '0),
    .source_gclk (1'b0),
    .gclk        (divide_gclk)
  );

  wfc_cg_check_gate #(.PLACE({PLACE, ".u_fit"}), .GATE("result gate")) u_result (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .condition   (rounds_left == 8'd1),
    .source_gclk (1'b0),
    .gclk        (result_gclk)
  );

  wfc_cg_check_gate #(.PLACE({PLACE, ".u_fit"}), .GATE("feature gate")) u_feature (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .condition   (result_valid),
    .source_gclk (1'b0),
    .gclk        (feature_gclk)
  );

  // ----------------------------------------------------------------
  // Calibration
  // ----------------------------------------------------------------

  // These gates take the channel's gated clock, so an edge is due only
  // in a cycle in which that clock also rose.
  for (genvar c = 0; c < 4; c++) begin : g_calib

    // The read register also takes the word of a load-port access to
    // the memory, which the load port reads back, one cycle after the
    // access. Writes open the gate as reads do, as for the channel gate.
    logic load_access_before = 1'b0;

    always @(posedge clk)
      load_access_before <= load_select[c];

    wfc_cg_check_gate #(.PLACE({PLACE, ".u_calib"}), .GATE("access gate"), .INDEX(c), .BEHIND(1'b1)) u_access (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .condition   (take_valid[c]),
      .source_gclk (channel_gclk[c]),
      .gclk        (access_gclk[c])
    );

    wfc_cg_check_gate #(.PLACE({PLACE, ".u_calib"}), .GATE("read gate"), .INDEX(c), .BEHIND(1'b1)) u_read (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .condition   (access_valid[c] || load_access_before),
      .source_gclk (channel_gclk[c]),
      .gclk        (read_gclk[c])
    );

    wfc_cg_check_gate #(.PLACE({PLACE, ".u_calib"}), .GATE("sample gate"), .INDEX(c), .BEHIND(1'b1)) u_sample (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .condition   (read_valid[c]),
      .source_gclk (channel_gclk[c]),
      .gclk        (sample_gclk[c])
    );

  end

endmodule
