// ----------------------------------------------------------------
// wfc_cg_check_gate.sv    One gated clock against its enable condition
// ----------------------------------------------------------------

module wfc_cg_check_gate #(
  parameter string PLACE  = "",
  parameter string GATE   = "",
  parameter int    INDEX  = -1,
  parameter int    SLOT   = -1,
  parameter bit    BEHIND = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic condition,
  input logic source_gclk,
  input logic gclk
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ERROR_LIMIT = 10;

  string label;

  initial begin
    label = {PLACE, " ", GATE};
    if (INDEX >= 0)
      label = $sformatf("%s %0d", label, INDEX);
    if (SLOT >= 0)
      label = $sformatf("%s slot %0d", label, SLOT);
  end

  // ----------------------------------------------------------------
  // Edges and the sampled condition
  // ----------------------------------------------------------------

  int unsigned gated_edges  = 0;
  int unsigned source_edges = 0;

  always @(posedge gclk)
    gated_edges++;

  always @(posedge source_gclk)
    source_edges++;

  // A fall of rst_n, also in a pulse between two edges, and any change
  // of scan_en take their cycle out of the check. A rise needs no such
  // rule, because rst_n must then also be high at the rising edge.
  bit disturbed = 1'b1;

  always @(negedge rst_n or posedge scan_en or negedge scan_en)
    disturbed = 1'b1;

  logic condition_at_edge;
  logic rst_n_at_edge;
  logic scan_en_at_edge;
  bit   edge_seen = 1'b0;

  always @(posedge clk) begin
    condition_at_edge = condition;
    rst_n_at_edge     = rst_n;
    scan_en_at_edge   = scan_en;
    edge_seen         = 1'b1;
  end

  // ----------------------------------------------------------------
  // Cycle check
  // ----------------------------------------------------------------

  int unsigned cycles_checked   = 0;
  int unsigned cycles_condition = 0;
  int unsigned edges_checked    = 0;
  int unsigned missed           = 0;
  int unsigned extra            = 0;
  int unsigned doubled          = 0;
  int unsigned unknown          = 0;
  int unsigned source_stopped   = 0;
  int unsigned errors           = 0;
  int unsigned gated_before     = 0;
  int unsigned source_before    = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $error("wfc_cg: %s: %s at %0.3f ns", label, message, $realtime);
  endfunction

  // A cycle runs from one falling edge of clk to the next, around the
  // rising edge at which its condition was sampled.
  always @(negedge clk) begin
    int unsigned opened;
    int unsigned source_opened;
    bit          expected;

    opened        = gated_edges - gated_before;
    source_opened = source_edges - source_before;
    gated_before  = gated_edges;
    source_before = source_edges;

    if (edge_seen && !disturbed && rst_n === 1'b1 && rst_n_at_edge === 1'b1
        && scan_en === 1'b0 && scan_en_at_edge === 1'b0) begin
      cycles_checked++;
      edges_checked += opened;
      if (condition_at_edge !== 1'b0 && condition_at_edge !== 1'b1) begin
        unknown++;
        report("condition unknown out of reset");
      end
      else begin
        expected = condition_at_edge;
        if (expected)
          cycles_condition++;
        if (BEHIND && expected && source_opened == 0) begin
          source_stopped++;
          report("condition high while the source clock stayed still");
        end
        if (BEHIND)
          expected = expected && source_opened != 0;
        if (opened > 1) begin
          doubled++;
          report($sformatf("%0d gated clock edges in one cycle", opened));
        end
        if (expected && opened == 0) begin
          missed++;
          report("no gated clock edge in a cycle with the condition");
        end
        if (!expected && opened != 0) begin
          extra++;
          report("gated clock edge in a cycle without the condition");
        end
      end
    end

    disturbed = 1'b0;
    edge_seen = 1'b0;
  end

  // ----------------------------------------------------------------
  // Summary
  // ----------------------------------------------------------------

  final
    $display("wfc_cg: %s: %0d cycles checked, %0d with the condition, %0d gated edges, %0d missed, %0d extra%s",
             label, cycles_checked, cycles_condition, edges_checked, missed, extra,
             (doubled + unknown + source_stopped) == 0 ? "" :
             $sformatf(", %0d doubled, %0d unknown, %0d with the source clock still",
                       doubled, unknown, source_stopped));

endmodule
