// ----------------------------------------------------------------
// wfc_gate_monitor.sv    Channel clock gating check of one partition
// ----------------------------------------------------------------

// q_busy may rise up to 8 cycles after ev_start, so a channel counts as
// idle only after twice that.
module wfc_gate_monitor #(
  parameter string NAME        = "u_quad0",
  parameter int    IDLE_CYCLES = 16
) (
  input logic        clk,
  input logic        rst_n,
  input logic        q_busy,
  input logic        ev_start,
  input logic        ld_valid,
  input logic [1:0]  ld_kind,
  input logic [11:0] ld_addr,
  input logic [3:0]  gclk
);

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------
  // Gated clock edges
  // ----------------------------------------------------------------

  int unsigned edges [4];
  int unsigned edges_seen [4];
  int unsigned quiet [4];
  int unsigned idle_edges [4];
  int unsigned idle_cycles [4];

  initial
    for (int c = 0; c < 4; c++) begin
      edges[c]       = 0;
      edges_seen[c]  = 0;
      quiet[c]       = 0;
      idle_edges[c]  = 0;
      idle_cycles[c] = 0;
    end

  for (genvar c = 0; c < 4; c++) begin : g_channel
    always @(posedge gclk[c])
      edges[c]++;
  end

  // ----------------------------------------------------------------
  // Idle channels
  // ----------------------------------------------------------------

  // A reset opens every gate, so that the channel registers see a clock
  // edge in it. A pulse of rst_n between two edges of clk is caught here,
  // since it may not be low at any edge.
  bit reset_seen = 1'b0;

  always @(negedge rst_n)
    reset_seen = 1'b1;

  // A channel is idle once, for IDLE_CYCLES cycles in a row, its partition
  // has been out of reset and not busy (every channel closed, its packer
  // flushed and its feature word queued), with no event start and no load
  // of the channel's calibration memory. That memory's read register is
  // clocked through the channel's gate, so a load opens it. Edges are
  // counted from one falling edge of clk to the next, so that they never
  // race its rising edge.
  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (quiet[c] >= IDLE_CYCLES && !reset_seen) begin
        idle_cycles[c]++;
        if (edges[c] != edges_seen[c]) begin
          idle_edges[c]++;
          $error("%s channel %0d: gated clock ran at %0.3f ns while the channel was idle",
                 NAME, c, $realtime);
        end
      end
      edges_seen[c] = edges[c];

      if (reset_seen || rst_n !== 1'b1 || q_busy !== 1'b0 || ev_start !== 1'b0
          || (ld_valid !== 1'b0 && ld_kind === 2'd0 && ld_addr[11:10] === 2'(c)))
        quiet[c] = 0;
      else if (quiet[c] < IDLE_CYCLES)
        quiet[c]++;
    end
    reset_seen = 1'b0;
  end

  // ----------------------------------------------------------------
  // Summary
  // ----------------------------------------------------------------

  final
    for (int c = 0; c < 4; c++)
      $display("wfc_gate_monitor: %s channel %0d, %0d idle cycles, %0d gated clock edges in them",
               NAME, c, idle_cycles[c], idle_edges[c]);

endmodule
