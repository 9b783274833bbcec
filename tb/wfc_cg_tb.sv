// ----------------------------------------------------------------
// wfc_cg_tb.sv    Top testbench runs with every clock gate check
// ----------------------------------------------------------------

module wfc_cg_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The checks reach into the design by name, so they run on the RTL
  // only and stay out of the sign-off runs, which take wfc_tb alone.
  wfc_gate_tb gates ();

  // ----------------------------------------------------------------
  // Partitions
  // ----------------------------------------------------------------

  wfc_cg_check_quad #(.PLACE("u_quad0")) u_quad0_check (
    `WFC_CG_CHECK_QUAD_PORTS(gates.bench.dut.u_quad0)
  );

  wfc_cg_check_quad #(.PLACE("u_quad1")) u_quad1_check (
    `WFC_CG_CHECK_QUAD_PORTS(gates.bench.dut.u_quad1)
  );

  wfc_cg_check_quad #(.PLACE("u_quad2")) u_quad2_check (
    `WFC_CG_CHECK_QUAD_PORTS(gates.bench.dut.u_quad2)
  );

  wfc_cg_check_quad #(.PLACE("u_quad3")) u_quad3_check (
    `WFC_CG_CHECK_QUAD_PORTS(gates.bench.dut.u_quad3)
  );

  // ----------------------------------------------------------------
  // Top
  // ----------------------------------------------------------------

  wfc_cg_check_top u_top_check (
    `WFC_CG_CHECK_TOP_PORTS(gates.bench.dut)
  );

endmodule
