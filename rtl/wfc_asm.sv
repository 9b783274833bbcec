// ----------------------------------------------------------------
// wfc_asm.sv    Event assembler: bank writes, counts and header
// ----------------------------------------------------------------

module wfc_asm
  import wfc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Slices
  input  logic [QUADS-1:0]           word_push,
  output logic [QUADS-1:0]           word_pop,
  input  logic [QUADS*WORD_BITS-1:0] word_data,
  input  logic [QUADS*2-1:0]         word_chan,
  input  logic [QUADS-1:0]           word_bank,
  input  logic [QUADS-1:0]           word_last,
  input  logic [QUADS-1:0]           word_trunc,

  // Event control
  input  logic                       ev_start,
  input  logic [CELL_BITS-1:0]       ev_roi_start,
  input  logic [ROI_BITS-1:0]        ev_roi_len,
  input  logic                       ev_bank,
  input  logic [15:0]                event_count,
  output logic                       bank_close,
  output logic                       bank_close_id,

  // Load path
  input  logic [17:0]                coder,
  output logic                       trunc_seen,

  // Bank write port
  output logic                       wr_en,
  output logic                       wr_bank,
  output logic [8:0]                 wr_addr,
  output logic [WORD_BITS-1:0]       wr_data
);

  localparam int          COUNT_BITS = 5;
  localparam logic [8:0]  TOTAL_BASE = 9'(HEADER_WORDS + CHANNELS);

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
  logic             header_hold;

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
      if (!grant_any && !header_hold && candidate[2'(32'(last_grant) + offset)]) begin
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

  // ---------------------------------------------------------------
  // Event state per bank
  // ---------------------------------------------------------------

  logic [15:0]           event_number [2];
  logic [CELL_BITS-1:0]  roi_start    [2];
  logic [ROI_BITS-1:0]   roi_len      [2];

  always_ff @(posedge clk) begin
    if (ev_start) begin
      event_number[ev_bank] <= event_count;
      roi_start[ev_bank]    <= ev_roi_start;
      roi_len[ev_bank]      <= ev_roi_len;
    end
  end

  logic [COUNT_BITS-1:0] word_count    [2][CHANNELS];
  logic [CHANNELS-1:0]   trunc_mask    [2];
  logic [4:0]            feature_count [2];
  logic [8:0]            total         [2];
  logic                  close_bank;
  logic [1:0]            header_index;
  logic                  header_due;
  logic                  header_write;
  logic                  header_done;
  logic [1:0]            holes;

  assign header_due   = feature_count[close_bank] == 5'(CHANNELS);
  assign header_write = header_due && !word_valid;
  assign header_done  = header_write && header_index == 2'd2;

  // Three empty slots are made for the header by holding the grants,
  // counted from the grant side, since a slot reaches the write stage
  // two cycles after its grant.
  assign header_hold = header_due && holes != 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holes <= '0;
    end else if (!header_due || header_done) begin
      holes <= '0;
    end else if (!grant_any && holes != 2'd3) begin
      holes <= holes + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          word_count[b][c] <= '0;
        end
        trunc_mask[b]    <= '0;
        feature_count[b] <= '0;
        total[b]         <= TOTAL_BASE;
      end
      close_bank   <= 1'b0;
      header_index <= '0;
    end else begin
      if (word_valid) begin
        if (word_feature) begin
          feature_count[word_bank_sel]             <= feature_count[word_bank_sel] + 5'd1;
          trunc_mask[word_bank_sel][word_channel]  <= word_cut;
        end else begin
          word_count[word_bank_sel][word_channel] <= word_count[word_bank_sel][word_channel] + 5'd1;
          total[word_bank_sel]                    <= total[word_bank_sel] + 9'd1;
        end
      end
      if (header_write) begin
        header_index <= header_index + 2'd1;
      end
      if (header_done) begin
        for (int c = 0; c < CHANNELS; c++) begin
          word_count[close_bank][c] <= '0;
        end
        trunc_mask[close_bank]    <= '0;
        feature_count[close_bank] <= '0;
        total[close_bank]         <= TOTAL_BASE;
        close_bank                <= ~close_bank;
        header_index              <= '0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Header words
  // ---------------------------------------------------------------

  logic [WORD_BITS-1:0] header_word;
  logic [8*COUNT_BITS-1:0] counts_low;
  logic [8*COUNT_BITS-1:0] counts_high;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      counts_low[(7-c)*COUNT_BITS +: COUNT_BITS]  = word_count[close_bank][c];
      counts_high[(7-c)*COUNT_BITS +: COUNT_BITS] = word_count[close_bank][c+8];
    end
  end

  always_comb begin
    case (header_index)
      2'd0: header_word = {HEADER_MARKER,
                           event_number[close_bank],
                           roi_start[close_bank],
                           roi_len[close_bank],
                           coder[3:0],
                           coder[7:4],
                           coder[11:8],
                           coder[17:12],
                           1'b0};
      2'd1: header_word = {trunc_mask[close_bank], counts_low, 8'd0};
      default: header_word = {counts_high, total[close_bank], 15'd0};
    endcase
  end

  // ---------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------

  logic [8:0] region_base;

  assign region_base = 9'(REGION_BASE) + 9'(REGION_WORDS) * 9'(word_channel);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en         <= 1'b0;
      bank_close    <= 1'b0;
      trunc_seen    <= 1'b0;
    end else begin
      wr_en      <= word_valid || header_write;
      bank_close <= header_done;
      trunc_seen <= word_valid && word_feature && word_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      wr_bank <= word_bank_sel;
      wr_data <= word;
      if (word_feature) begin
        wr_addr <= 9'(FEATURE_BASE) + 9'(word_channel);
      end else begin
        wr_addr <= region_base + 9'(word_count[word_bank_sel][word_channel]);
      end
    end else begin
      wr_bank <= close_bank;
      wr_data <= header_word;
      wr_addr <= 9'(header_index);
    end
    if (header_done) begin
      bank_close_id <= close_bank;
    end
  end

endmodule
