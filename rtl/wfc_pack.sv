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
  input  logic [CODE_BITS-1:0]  code_bits,
  input  logic [5:0]            code_len,
  input  logic                  code_bank,
  input  logic                  code_close,

  output logic                  word_valid,
  output logic [WORD_BITS-1:0]  word_data,
  output logic                  word_bank,
  output logic                  done,
  output logic                  done_trunc,
  output logic [4:0]            done_count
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

  // allowed(i) exceeds allowed(i-1) by one where i mod 16 = 15, up to 30
  assign step    = (&index) && (credit != CREDIT_MAX);
  assign allowed = code_first ? CREDIT_START : credit + 5'(step);
  assign room    = !cut_start && (words_start < allowed);
  assign keep    = full && room;

  // The padded word at the close is checked against the last sample
  assign pad      = fill != '0;
  assign pad_keep = pad && !cut && (words < credit);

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
  // Placement stage
  // ---------------------------------------------------------------

  logic                    place_valid;
  logic                    place_first;
  logic                    place_full;
  logic                    place_keep;
  logic                    place_pad;
  logic                    place_bank;
  logic                    place_close;
  logic                    place_trunc;
  logic [4:0]              place_count;
  logic [DYN_BITS-1:0]     place_code;
  logic [SHIFT_BITS-1:0]   place_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
      place_first <= 1'b0;
      place_full  <= 1'b0;
      place_keep  <= 1'b0;
      place_pad   <= 1'b0;
      place_bank  <= 1'b0;
      place_close <= 1'b0;
      place_trunc <= 1'b0;
      place_count <= '0;
    end else begin
      place_valid <= code_valid;
      place_first <= code_first;
      place_pad   <= code_close && pad_keep;
      place_close <= code_close;
      if (code_valid) begin
        place_full <= full;
        place_keep <= keep;
      end
      if (code_valid || code_close) begin
        place_bank <= code_bank;
      end
      if (code_close) begin
        place_trunc <= cut || (pad && !pad_keep);
        place_count <= words + 5'(pad_keep);
      end
    end
  end

  // A code has ones only in its low DYN_BITS bits, because its unary
  // part and escape prefix are zeros, so only those bits are placed. The
  // code's last bit goes to window bit WINDOW_BITS - fill - length.
  always_ff @(posedge clk) begin
    if (code_valid) begin
      place_code  <= code_bits[DYN_BITS-1:0];
      place_shift <= SHIFT_BITS'(WINDOW_BITS) - SHIFT_BITS'(fill_sum);
    end
  end

  // ---------------------------------------------------------------
  // Word assembly
  // ---------------------------------------------------------------

  // The window holds the open word in its upper 64 bits and the spill
  // of a code that completes the word below them.
  logic [WORD_BITS-1:0]   acc;
  logic [WORD_BITS-1:0]   acc_base;
  logic [WINDOW_BITS-1:0] placed;
  logic [WINDOW_BITS-1:0] window;

  assign acc_base = place_first ? '0 : acc;
  assign placed   = WINDOW_BITS'(place_code) << place_shift;
  assign window   = {acc_base, CODE_BITS'(0)} | placed;

  always_ff @(posedge clk) begin
    if (place_valid) begin
      if (place_full) begin
        acc <= {window[CODE_BITS-1:0], SPILL_BITS'(0)};
      end else begin
        acc <= window[WINDOW_BITS-1:CODE_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (place_valid && place_full) begin
      word_data <= window[WINDOW_BITS-1:CODE_BITS];
    end else if (place_pad) begin
      word_data <= acc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_bank  <= 1'b0;
    end else begin
      word_valid <= (place_valid && place_full && place_keep) || place_pad;
      if (place_valid || place_close) begin
        word_bank <= place_bank;
      end
    end
  end

  // ---------------------------------------------------------------
  // Close
  // ---------------------------------------------------------------

  // done waits one more cycle, so it always follows the padded word
  logic       flush_close;
  logic       flush_trunc;
  logic [4:0] flush_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_close <= 1'b0;
      flush_trunc <= 1'b0;
      flush_count <= '0;
      done        <= 1'b0;
      done_trunc  <= 1'b0;
      done_count  <= '0;
    end else begin
      flush_close <= place_close;
      done        <= flush_close;
      if (place_close) begin
        flush_trunc <= place_trunc;
        flush_count <= place_count;
      end
      if (flush_close) begin
        done_trunc <= flush_trunc;
        done_count <= flush_count;
      end
    end
  end

endmodule
