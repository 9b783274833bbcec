// ----------------------------------------------------------------
// wfc_asm.sv    Event assembler: bank writes, counts and features
// ----------------------------------------------------------------

module wfc_asm
  import wfc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Slices
  input  logic [QUADS-1:0]             word_push,
  output logic [QUADS-1:0]             word_pop,
  input  logic [QUADS*WORD_BITS-1:0]   word_data,
  input  logic [QUADS*2-1:0]           word_chan,
  input  logic [QUADS-1:0]             word_bank,
  input  logic [QUADS-1:0]             word_last,
  input  logic [QUADS-1:0]             word_trunc,

  // Event control
  input  logic                         ev_start,
  input  logic [CELL_BITS-1:0]         ev_roi_start,
  input  logic [ROI_BITS-1:0]          ev_roi_len,
  input  logic                         ev_bank,
  input  logic [15:0]                  event_count,
  output logic                         bank_close,
  output logic                         bank_close_id,
  output logic [1:0]                   bank_open,

  // Load path
  input  logic [17:0]                  coder,
  output logic                         trunc_seen,

  // Bank write port
  output logic                         wr_en,
  output logic                         wr_bank,
  output logic [8:0]                   wr_addr,
  output logic [WORD_BITS-1:0]         wr_data,

  // Header and feature words toward the stream
  input  logic                         head_bank,
  input  logic [4:0]                   head_index,
  output logic [WORD_BITS-1:0]         head_word,
  input  logic                         count_bank,
  output logic [CHANNELS*5-1:0]        counts
);

  localparam int         COUNT_BITS = 5;
  localparam logic [8:0] TOTAL_BASE = 9'(HEADER_WORDS + CHANNELS);

  // ---------------------------------------------------------------
  // Round-robin grant
  // ---------------------------------------------------------------

  // The assembler counts the words that each slice holds, from the
  // slice's push pulses and its own grants. A grant pops the slice's
  // head word in the next cycle, so both directions are flop to flop.
  logic [2:0]       held [QUADS];
  logic [QUADS-1:0] candidate;
  logic [QUADS-1:0] grant;
  logic [1:0]       last_grant;
  logic [1:0]       grant_index;
  logic             grant_any;

  always_comb begin
    for (int s = 0; s < QUADS; s++) begin
      candidate[s] = held[s] != 3'd0 || word_push[s];
    end
  end

  always_comb begin
    grant       = '0;
    grant_index = last_grant;
    grant_any   = 1'b0;
    for (int offset = 1; offset <= QUADS; offset++) begin
      if (!grant_any && candidate[2'(32'(last_grant) + offset)]) begin
        grant_any   = 1'b1;
        grant_index = 2'(32'(last_grant) + offset);
      end
    end
    if (grant_any) begin
      grant[grant_index] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < QUADS; s++) begin
        held[s] <= '0;
      end
      word_pop   <= '0;
      last_grant <= 2'(QUADS - 1);
    end else begin
      for (int s = 0; s < QUADS; s++) begin
        held[s] <= held[s] + 3'(word_push[s]) - 3'(grant[s]);
      end
      word_pop <= grant;
      if (grant_any) begin
        last_grant <= grant_index;
      end
    end
  end

  // ---------------------------------------------------------------
  // Word stage
  // ---------------------------------------------------------------

  // The popped slice shows its head word in the cycle of the pop
  logic                 word_valid;
  logic [WORD_BITS-1:0] word;
  logic [3:0]           word_channel;
  logic                 word_bank_sel;
  logic                 word_feature;
  logic                 word_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_pop != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < QUADS; s++) begin
      if (word_pop[s]) begin
        word          <= word_data[s*WORD_BITS +: WORD_BITS];
        word_channel  <= {2'(s), word_chan[s*2 +: 2]};
        word_bank_sel <= word_bank[s];
        word_feature  <= word_last[s];
        word_cut      <= word_trunc[s];
      end
    end
  end

  logic data_word;
  logic feature_word;

  assign data_word    = word_valid && !word_feature;
  assign feature_word = word_valid && word_feature;

  // ---------------------------------------------------------------
  // Event registers per bank
  // ---------------------------------------------------------------

  // Everything but the data words is kept here and read by the stream
  // while the bank is closed. The next event of a bank starts only once
  // the stream has sent it, so ev_start clears the bank's state.
  logic [15:0]           event_number [2];
  logic [CELL_BITS-1:0]  roi_start    [2];
  logic [ROI_BITS-1:0]   roi_len      [2];
  logic [17:0]           event_coder  [2];
  logic [WORD_BITS-1:0]  feature      [2][CHANNELS];

  always_ff @(posedge clk) begin
    if (ev_start) begin
      event_number[ev_bank] <= event_count;
      roi_start[ev_bank]    <= ev_roi_start;
      roi_len[ev_bank]      <= ev_roi_len;
      event_coder[ev_bank]  <= coder;
    end
    if (feature_word) begin
      feature[word_bank_sel][word_channel] <= word;
    end
  end

  logic [COUNT_BITS-1:0] word_count   [2][CHANNELS];
  logic [CHANNELS-1:0]   feature_seen [2];
  logic [CHANNELS-1:0]   trunc_mask   [2];
  logic [8:0]            total        [2];
  logic [CHANNELS-1:0]   seen_after;
  logic                  closing;

  always_comb begin
    seen_after               = feature_seen[word_bank_sel];
    seen_after[word_channel] = 1'b1;
  end

  assign closing = feature_word && seen_after == '1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          word_count[b][c] <= '0;
        end
        feature_seen[b] <= '0;
        trunc_mask[b]   <= '0;
        total[b]        <= TOTAL_BASE;
      end
      bank_open <= 2'b00;
    end else begin
      if (data_word) begin
        word_count[word_bank_sel][word_channel] <= word_count[word_bank_sel][word_channel] + 5'd1;
        total[word_bank_sel]                    <= total[word_bank_sel] + 9'd1;
      end
      if (feature_word) begin
        feature_seen[word_bank_sel]             <= seen_after;
        trunc_mask[word_bank_sel][word_channel] <= word_cut;
      end
      if (closing) begin
        bank_open[word_bank_sel] <= 1'b0;
      end
      if (ev_start) begin
        for (int c = 0; c < CHANNELS; c++) begin
          word_count[ev_bank][c] <= '0;
        end
        feature_seen[ev_bank] <= '0;
        trunc_mask[ev_bank]   <= '0;
        total[ev_bank]        <= TOTAL_BASE;
        bank_open[ev_bank]    <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------

  // Data words only. Channel c owns addresses 30c to 30c + 29.
  logic [8:0] region_base;

  assign region_base = 9'(REGION_WORDS) * 9'(word_channel);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en      <= 1'b0;
      bank_close <= 1'b0;
      trunc_seen <= 1'b0;
    end else begin
      wr_en      <= data_word;
      bank_close <= closing;
      trunc_seen <= feature_word && word_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (data_word) begin
      wr_bank <= word_bank_sel;
      wr_data <= word;
      wr_addr <= region_base + 9'(word_count[word_bank_sel][word_channel]);
    end
    if (closing) begin
      bank_close_id <= word_bank_sel;
    end
  end

  // ---------------------------------------------------------------
  // Header and feature words
  // ---------------------------------------------------------------

  logic [8*COUNT_BITS-1:0] counts_low;
  logic [8*COUNT_BITS-1:0] counts_high;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      counts_low[(7-c)*COUNT_BITS +: COUNT_BITS]  = word_count[head_bank][c];
      counts_high[(7-c)*COUNT_BITS +: COUNT_BITS] = word_count[head_bank][c+8];
    end
  end

  always_comb begin
    case (head_index)
      5'd0: head_word = {HEADER_MARKER,
                         event_number[head_bank],
                         roi_start[head_bank],
                         roi_len[head_bank],
                         event_coder[head_bank][3:0],
                         event_coder[head_bank][7:4],
                         event_coder[head_bank][11:8],
                         event_coder[head_bank][17:12],
                         1'b0};
      5'd1: head_word = {trunc_mask[head_bank], counts_low, 8'd0};
      5'd2: head_word = {counts_high, total[head_bank], 15'd0};
      default: head_word = feature[head_bank][4'(head_index - 5'(HEADER_WORDS))];
    endcase
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      counts[c*COUNT_BITS +: COUNT_BITS] = word_count[count_bank][c];
    end
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      // The sum is each slice's fill at the end of the last cycle, which
      // the partition's credits keep within its four entries
      for (int s = 0; s < QUADS; s++) begin
        assert (held[s] + 3'(word_push[s]) + 3'(word_pop[s]) <= 3'(SLICE_DEPTH));
      end
      if (ev_start) begin
        assert (!bank_open[ev_bank]);
      end
      if (word_valid) begin
        assert (bank_open[word_bank_sel]);
        assert (!feature_seen[word_bank_sel][word_channel]);
      end
      if (data_word) begin
        assert (word_count[word_bank_sel][word_channel] < 5'(REGION_WORDS));
      end
    end
  end

endmodule
