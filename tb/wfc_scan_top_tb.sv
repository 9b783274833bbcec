// ----------------------------------------------------------------
// wfc_scan_top_tb.sv    Scan shift through the top with its partitions
// ----------------------------------------------------------------

module wfc_scan_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS = 19;
  localparam real HALF   = 20.0;

  // Both clocks shift at 40 ns and in phase, as the tester drives them.
  logic              clk = 1'b0;
  wire               pclk = clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;

  always #(HALF) clk = ~clk;

  // ----------------------------------------------------------------
  // Netlist in shift, functional inputs at 0, resets inactive
  // ----------------------------------------------------------------

  wfc_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
    .adc_sample     (192'd0),
    .adc_cell       (160'd0),
    .adc_valid      (16'd0),
    .evt_start      (1'b0),
    .evt_roi_start  (10'd0),
    .evt_roi_len    (11'd0),
    .evt_ready      (),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tready  (1'b0),
    .trig_in_data   (96'd0),
    .trig_in_valid  (1'b0),
    .trig_out_data  (),
    .trig_out_valid (),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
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
