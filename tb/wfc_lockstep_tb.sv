// ----------------------------------------------------------------
// wfc_lockstep_tb.sv    Port trace of the top testbench
// ----------------------------------------------------------------

module wfc_lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  wfc_tb bench ();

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
    $fdisplay(file, "# wfc_top clk cycle reset evt_ready m_axis_tvalid m_axis_tdata m_axis_tlast trig_out_valid",
              " trig_out_data scan_out");
    $fdisplay(file, "# wfc_top pclk cycle reset apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_prdata");
  end

  final
    if (file != 0)
      $fclose(file);

  // ----------------------------------------------------------------
  // clk ports
  // ----------------------------------------------------------------

  // A reset counts for the cycle when rst_n was low at any time in it.
  // Outputs are taken at the falling edge, half a cycle from the edges
  // that change them.
  int unsigned cycle     = 0;
  logic        reset_low = 1'b0;
  logic        reset;

  always @(negedge bench.dut.rst_n)
    reset_low = 1'b1;

  always @(posedge bench.clk) begin
    cycle++;
    reset     = reset_low || !bench.dut.rst_n;
    reset_low = !bench.dut.rst_n;
  end

  always @(negedge bench.clk)
    if (file != 0 && cycle != 0)
      $fdisplay(file, "c %0d %h %h %h %h %h %h %h %h", cycle, reset, bench.dut.evt_ready,
                bench.dut.m_axis_tvalid, bench.dut.m_axis_tdata, bench.dut.m_axis_tlast,
                bench.dut.trig_out_valid, bench.dut.trig_out_data, bench.dut.scan_out);

  // ----------------------------------------------------------------
  // pclk ports
  // ----------------------------------------------------------------

  // The bench moves the APB inputs at the falling edge of pclk. Each
  // record holds the values that the rising edge closes, so a transfer
  // ends in the record with apb_psel, apb_penable and apb_pready high.
  int unsigned pclk_cycle = 0;
  logic        preset_low = 1'b0;
  logic        preset;

  always @(negedge bench.dut.presetn)
    preset_low = 1'b1;

  always @(posedge bench.pclk) begin
    pclk_cycle++;
    preset     = preset_low || !bench.dut.presetn;
    preset_low = !bench.dut.presetn;
    if (file != 0)
      $fdisplay(file, "p %0d %h %h %h %h %h %h %h", pclk_cycle, preset, bench.dut.apb_psel,
                bench.dut.apb_penable, bench.dut.apb_pwrite, bench.dut.apb_pready, bench.dut.apb_pslverr,
                bench.dut.apb_prdata);
  end

endmodule
