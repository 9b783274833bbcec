// ----------------------------------------------------------------
// wfc_rstsync.sv    Reset release synchronizer with scan bypass
// ----------------------------------------------------------------

module wfc_rstsync
  import wfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic released;

  wfc_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // In scan mode the pin drives the reset, so the tester controls it
  assign rst_sync_n = scan_mode ? rst_n : released;

endmodule
