// ----------------------------------------------------------------
// wfc_scan_quad_tb.sv    Scan shift through the partition netlist
// ----------------------------------------------------------------

module wfc_scan_quad_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS = 4;
  localparam real HALF   = 20.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;

  always #(HALF) clk = ~clk;

  // ----------------------------------------------------------------
  // Netlist in shift, functional inputs at 0
  // ----------------------------------------------------------------

  wfc_quad dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .adc_sample   (48'd0),
    .adc_cell     (40'd0),
    .adc_valid    (4'd0),
    .ev_start     (1'b0),
    .ev_roi_start (10'd0),
    .ev_roi_len   (11'd0),
    .ev_bank      (1'b0),
    .q_busy       (),
    .q_idle       (),
    .q_low        (),
    .q_quiet      (),
    .ld_valid     (1'b0),
    .ld_write     (1'b0),
    .ld_kind      (2'd0),
    .ld_addr      (12'd0),
    .ld_wdata     (32'd0),
    .ld_done      (),
    .ld_rdata     (),
    .q_valid      (),
    .q_credit     (1'b0),
    .q_data       (),
    .q_chan       (),
    .q_bank       (),
    .q_last       (),
    .q_trunc      ()
  );

  // ----------------------------------------------------------------
  // One pattern source and check a chain
  // ----------------------------------------------------------------

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wfc_scan_chain #(.INDEX(chain)) u_chain (
      .clk      (clk),
      .scan_in  (scan_in[chain]),
      .scan_out (scan_out[chain]),
      .done     (done[chain]),
      .failed   (failed[chain])
    );
  end

  // ----------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------

  // The longest chain is under 4,000 flops, so 8,000 edges end a hung run.
  initial begin
    #(2 * HALF * 8000);
    $error("SCAN FAIL: not every chain finished");
    $finish;
  end

  initial begin
    wait (&done);
    if (|failed) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
