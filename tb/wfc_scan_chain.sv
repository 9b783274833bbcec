// ----------------------------------------------------------------
// wfc_scan_chain.sv    Pattern source and check for one chain
// ----------------------------------------------------------------

module wfc_scan_chain #(
  parameter int INDEX = 0,
  parameter int TAIL  = 64
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic failed
);

  timeunit 1ns;
  timeprecision 1ps;

  int unsigned length;
  int unsigned edges;
  int unsigned errors;
  int unsigned unknown_before;
  logic [31:0] lfsr;
  bit          pattern [$];

  // Pattern bits, a different sequence on every chain
  initial begin
    lfsr    = 32'hACE1_0000 ^ (32'h9E37_79B9 * (INDEX + 1));
    scan_in = lfsr[0];
    pattern.push_back(lfsr[0]);
    edges          = 0;
    errors         = 0;
    unknown_before = 0;
    done           = 1'b0;
    failed         = 1'b0;

    if (!$value$plusargs($sformatf("length%0d=%%d", INDEX), length) || length == 0) begin
      $error("chain %0d: no length given", INDEX);
      failed = 1'b1;
      done   = 1'b1;
    end
  end

  // After edge k, scan_out carries the bit that was given before edge k - length + 1
  always @(negedge clk) begin
    if (!done) begin
      edges = edges + 1;
      if (edges >= length) begin
        if (scan_out !== pattern[edges - length]) begin
          if (errors < 4) begin
            $display("chain %0d: edge %0d gives %b, expected %b", INDEX, edges, scan_out,
                     pattern[edges - length]);
          end
          errors = errors + 1;
        end
      end else if ($isunknown(scan_out)) begin
        unknown_before = unknown_before + 1;
      end

      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in <= lfsr[0];
      pattern.push_back(lfsr[0]);

      if (edges == length + TAIL - 1) begin
        failed = errors != 0;
        done   = 1'b1;
        $display("CHAIN %0d length %0d %s (%0d of %0d bits wrong, %0d unknown before)", INDEX, length,
                 failed ? "FAIL" : "pass", errors, TAIL, unknown_before);
      end
    end
  end

endmodule
