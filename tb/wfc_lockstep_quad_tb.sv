// ----------------------------------------------------------------
// wfc_lockstep_quad_tb.sv    Port trace of the partition testbench
// ----------------------------------------------------------------

module wfc_lockstep_quad_tb;

  timeunit 1ns;
  timeprecision 1ps;

  wfc_quad_tb bench ();

  // ----------------------------------------------------------------
  // Trace file
  // ----------------------------------------------------------------

  string path;
  int    file = 0;

  initial begin
    if (!$value$plusargs("trace=%s", path))
      $fatal(1, "no +trace=FILE given");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", path);
    $fdisplay(file, "# wfc_quad clk cycle reset ld_valid ld_write scan_en scan_mode q_busy q_idle q_low q_quiet",
              " ld_done ld_rdata q_valid q_data q_chan q_bank q_last q_trunc scan_out");
  end

  final
    if (file != 0)
      $fclose(file);

  // ----------------------------------------------------------------
  // Inputs at the rising edge
  // ----------------------------------------------------------------

  // The bench drives its inputs at the falling edge, so they are taken
  // at the rising edge, where the partition takes them. A reset counts
  // for the cycle when rst_n was low at any time in it, also for a pulse
  // between two edges.
  int unsigned cycle     = 0;
  logic        reset_low = 1'b0;
  logic        reset;
  logic        ld_valid;
  logic        ld_write;
  logic        scan_en;
  logic        scan_mode;

  always @(negedge bench.dut.rst_n)
    reset_low = 1'b1;

  always @(posedge bench.clk) begin
    cycle++;
    reset     = reset_low || !bench.dut.rst_n;
    reset_low = !bench.dut.rst_n;
    ld_valid  = bench.dut.ld_valid;
    ld_write  = bench.dut.ld_write;
    scan_en   = bench.dut.scan_en;
    scan_mode = bench.dut.scan_mode;
  end

  // ----------------------------------------------------------------
  // Outputs at the falling edge
  // ----------------------------------------------------------------

  always @(negedge bench.clk)
    if (file != 0 && cycle != 0)
      $fdisplay(file, "c %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", cycle, reset, ld_valid,
                ld_write, scan_en, scan_mode, bench.dut.q_busy, bench.dut.q_idle, bench.dut.q_low,
                bench.dut.q_quiet, bench.dut.ld_done, bench.dut.ld_rdata, bench.dut.q_valid,
                bench.dut.q_data, bench.dut.q_chan, bench.dut.q_bank, bench.dut.q_last, bench.dut.q_trunc,
                bench.dut.scan_out);

endmodule
