// ----------------------------------------------------------------
// wfc_cg_quad_tb.sv    Partition testbench runs with its clock gate check
// ----------------------------------------------------------------

module wfc_cg_quad_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The check reaches into the partition by name, so it runs on the RTL
  // only and stays out of the sign-off runs, which take wfc_quad_tb alone.
  wfc_quad_tb bench ();

  wfc_cg_check_quad #(.PLACE("wfc_quad")) u_check (
    `WFC_CG_CHECK_QUAD_PORTS(bench.dut)
  );

endmodule
