// ----------------------------------------------------------------
// wfc_pack.sv    Code packer into 64-bit words with credit cut
// ----------------------------------------------------------------

module wfc_pack
  import wfc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  code_valid,
  input  logic                  code_first,
  input  logic [DYN_BITS-1:0]   code_bits,
  input  logic [5:0]            code_len,
  input  logic                  code_close,
  input  logic                  queue_full,

  output logic                  word_valid,
  output logic [WORD_BITS-1:0]  word_data,
  output logic                  done,
  output logic                  done_trunc
);

  localparam int FILL_BITS   = 6;
  localparam int WINDOW_BITS = WORD_BITS + CODE_BITS;
  localparam int SHIFT_BITS  = 7;
  localparam int SPILL_BITS  = WORD_BITS - CODE_BITS;

  localparam logic [4:0] CREDIT_START = 5'(CREDIT_BURST);
  localparam logic [4:0] CREDIT_MAX   = 5'(REGION_WORDS);

  // ---------------------------------------------------------------
  // Fill level and credit
  // ---------------------------------------------------------------

  logic [FILL_BITS-1:0]    fill;
  logic [4:0]              words;
  logic                    cut;
  logic [4:0]              credit;
  logic [CREDIT_SHIFT-1:0] index;

  logic [FILL_BITS-1:0]    fill_start;
  logic [4:0]              words_start;
  logic                    cut_start;
  logic [FILL_BITS:0]      fill_sum;
  logic                    full;
  logic                    step;
  logic [4:0]              allowed;
  logic                    room;
  logic                    keep;
  logic                    pad;
  logic                    pad_keep;

  // Fill after this code
  assign fill_start  = code_first ? '0 : fill;
  assign words_start = code_first ? '0 : words;
  assign cut_start   = code_first ? 1'b0 : cut;
  assign fill_sum    = (FILL_BITS + 1)'(fill_start) + (FILL_BITS + 1)'(code_len);
  assign full        = fill_sum[FILL_BITS];

  // allowed(i) exceeds allowed(i-1) by one where i mod 16 = 15, up to
  // the region
  assign step    = (&index) && (credit != CREDIT_MAX);
  assign allowed = code_first ? CREDIT_START : credit + 5'(step);
  assign room    = !cut_start && (words_start < allowed) && !queue_full;
  assign keep    = code_valid && full && room;

  // The padded word at the close is checked against the last sample. A
  // word that finds the channel queue full cuts the channel like one
  // beyond the credit, since the credit does not bound a late burst.
  assign pad      = fill != '0;
  assign pad_keep = pad && !cut && (words < credit) && !queue_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill   <= '0;
      words  <= '0;
      cut    <= 1'b0;
      credit <= CREDIT_START;
      index  <= '0;
    end else if (code_valid) begin
      fill   <= fill_sum[FILL_BITS-1:0];
      words  <= words_start + 5'(keep);
      cut    <= cut_start || (full && !room);
      credit <= allowed;
      index  <= code_first ? CREDIT_SHIFT'(1) : index + 1'b1;
    end else if (code_close) begin
      fill   <= '0;
      words  <= '0;
      cut    <= 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Word assembly
  // ---------------------------------------------------------------

  // The window holds the open word in its upper 64 bits and the spill
  // of a code that completes the word below them. A code has ones only
  // in its low DYN_BITS bits, because its unary part and escape prefix
  // are zeros, so only those bits are placed, with the code's last bit
  // at window bit WINDOW_BITS - fill - length. A completed word goes
  // from the window straight into the channel queue.
  logic [WORD_BITS-1:0]   acc;
  logic [WORD_BITS-1:0]   acc_base;
  logic [SHIFT_BITS-1:0]  shift;
  logic [WINDOW_BITS-1:0] placed;
  logic [WINDOW_BITS-1:0] window;

  assign acc_base = code_first ? '0 : acc;
  assign shift    = SHIFT_BITS'(WINDOW_BITS) - SHIFT_BITS'(fill_sum);
  assign placed   = WINDOW_BITS'(code_bits) << shift;
  assign window   = {acc_base, CODE_BITS'(0)} | placed;

  always_ff @(posedge clk) begin
    if (code_valid) begin
      if (full) begin
        acc <= {window[CODE_BITS-1:0], SPILL_BITS'(0)};
      end else begin
        acc <= window[WINDOW_BITS-1:CODE_BITS];
      end
    end
  end

  assign word_valid = keep || (code_close && pad_keep);
  assign word_data  = code_close ? acc : window[WINDOW_BITS-1:CODE_BITS];

  // ---------------------------------------------------------------
  // Close
  // ---------------------------------------------------------------

  // The padded word leaves in the cycle of the close. done_trunc holds
  // until the next close, because the feature word takes it much later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done       <= 1'b0;
      done_trunc <= 1'b0;
    end else begin
      done <= code_close;
      if (code_close) begin
        done_trunc <= cut || (pad && !pad_keep);
      end
    end
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  // The padded word uses the cycle of the close, so no code may share it
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(code_valid && code_close));
    end
  end

endmodule
