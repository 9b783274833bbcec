// ----------------------------------------------------------------
// wfc_gate_tb.sv    Testbench runs with the channel clock gating check
// ----------------------------------------------------------------

module wfc_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The sign-off runs take wfc_tb alone, which sees only the top's ports.
  // The gated clocks are inside the partitions, so this check reaches in
  // by name and runs on the RTL only.
  wfc_tb bench ();

  // ----------------------------------------------------------------
  // One monitor for each partition
  // ----------------------------------------------------------------

  wfc_gate_monitor #(.NAME("u_quad0")) u_quad0_gates (
    .clk      (bench.dut.u_quad0.clk),
    .rst_n    (bench.dut.u_quad0.rst_n),
    .q_busy   (bench.dut.u_quad0.q_busy),
    .ev_start (bench.dut.u_quad0.ev_start),
    .ld_valid (bench.dut.u_quad0.ld_valid),
    .ld_kind  (bench.dut.u_quad0.ld_kind),
    .ld_addr  (bench.dut.u_quad0.ld_addr),
    .gclk     (bench.dut.u_quad0.gclk)
  );

  wfc_gate_monitor #(.NAME("u_quad1")) u_quad1_gates (
    .clk      (bench.dut.u_quad1.clk),
    .rst_n    (bench.dut.u_quad1.rst_n),
    .q_busy   (bench.dut.u_quad1.q_busy),
    .ev_start (bench.dut.u_quad1.ev_start),
    .ld_valid (bench.dut.u_quad1.ld_valid),
    .ld_kind  (bench.dut.u_quad1.ld_kind),
    .ld_addr  (bench.dut.u_quad1.ld_addr),
    .gclk     (bench.dut.u_quad1.gclk)
  );

  wfc_gate_monitor #(.NAME("u_quad2")) u_quad2_gates (
    .clk      (bench.dut.u_quad2.clk),
    .rst_n    (bench.dut.u_quad2.rst_n),
    .q_busy   (bench.dut.u_quad2.q_busy),
    .ev_start (bench.dut.u_quad2.ev_start),
    .ld_valid (bench.dut.u_quad2.ld_valid),
    .ld_kind  (bench.dut.u_quad2.ld_kind),
    .ld_addr  (bench.dut.u_quad2.ld_addr),
    .gclk     (bench.dut.u_quad2.gclk)
  );

  wfc_gate_monitor #(.NAME("u_quad3")) u_quad3_gates (
    .clk      (bench.dut.u_quad3.clk),
    .rst_n    (bench.dut.u_quad3.rst_n),
    .q_busy   (bench.dut.u_quad3.q_busy),
    .ev_start (bench.dut.u_quad3.ev_start),
    .ld_valid (bench.dut.u_quad3.ld_valid),
    .ld_kind  (bench.dut.u_quad3.ld_kind),
    .ld_addr  (bench.dut.u_quad3.ld_addr),
    .gclk     (bench.dut.u_quad3.gclk)
  );

endmodule
