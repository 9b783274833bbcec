// ----------------------------------------------------------------
// wfc_asm.sv    Event assembler: bank writes, counts and header
// ----------------------------------------------------------------

module wfc_asm
  import wfc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Slices
  input  logic [QUADS-1:0]             word_push,
  output logic [QUADS-1:0]             word_pop,
  input  logic [QUADS*WORD_BITS-1:0]   word_data,
  input  logic [QUADS*2-1:0]           word_chan,
  input  logic [QUADS-1:0]             word_bank,
  input  logic [QUADS-1:0]             word_last,
  input  logic [QUADS-1:0]             word_trunc,
  input  logic [QUADS-1:0]             queue_low,

  // Event control
  input  logic                         ev_start,
  input  logic [CELL_BITS-1:0]         ev_roi_start,
  input  logic [ROI_BITS-1:0]          ev_roi_len,
  input  logic [BANK_BITS-1:0]         ev_bank,
  input  logic [15:0]                  event_count,
  output logic [BANKS-1:0]             bank_open,

  // Load path
  input  logic [17:0]                  coder,
  output logic                         trunc_seen,

  // Posted writes
  output logic                         wr_en,
  output logic                         wr_sram,
  output logic [SRAM_BITS-1:0]         wr_addr,
  output logic [WORD_BITS-1:0]         wr_data,
  output logic                         wr_close,

  // Header words toward the stream
  input  logic [BANK_BITS-1:0]         head_bank,
  input  logic [1:0]                   head_index,
  output logic [WORD_BITS-1:0]         head_word,
  input  logic [BANK_BITS-1:0]         count_bank,
  output logic [CHANNELS*5-1:0]        counts
);

  localparam int         FIELD_BITS = 5;
  localparam int         COUNT_BITS = $clog2(REGION_WORDS + 1);
  localparam logic [8:0] TOTAL_BASE = 9'(HEADER_WORDS + CHANNELS);

  // ---------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------

  // The assembler counts the words that each slice holds, from the
  // slice's push pulses and its own grants. A grant pops the slice's
  // head word in the next cycle, so both directions are flop to flop.
  // Slices of partitions with a queue above the start threshold go
  // first, because their q_low holds back the next start. Slices of
  // equal rank are served in turn.
  logic [2:0]       held [QUADS];
  logic [QUADS-1:0] candidate;
  logic [QUADS-1:0] urgent;
  logic [QUADS-1:0] choice;
  logic [QUADS-1:0] grant;
  logic [1:0]       last_grant;
  logic [1:0]       grant_index;
  logic             grant_any;

  always_comb begin
    for (int s = 0; s < QUADS; s++) begin
      candidate[s] = held[s] != 3'd0 || word_push[s];
    end
    urgent = candidate & ~queue_low;
    choice = (urgent != '0) ? urgent : candidate;
  end

  always_comb begin
    grant       = '0;
    grant_index = last_grant;
    grant_any   = 1'b0;
    for (int offset = 1; offset <= QUADS; offset++) begin
      if (!grant_any && choice[2'(32'(last_grant) + offset)]) begin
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
  logic                 word_bank_low;
  logic                 word_feature;
  logic                 word_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_pop != '0;
    end
  end

  logic word_gclk;

  wfc_cg u_cg_word (
    .clk         (clk),
    .enable      (word_pop != '0),
    .test_enable (scan_en),
    .gclk        (word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    for (int s = 0; s < QUADS; s++) begin
      if (word_pop[s]) begin
        word          <= word_data[s*WORD_BITS +: WORD_BITS];
        word_channel  <= {2'(s), word_chan[s*2 +: 2]};
        word_bank_low <= word_bank[s];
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
  // Bank of each word
  // ---------------------------------------------------------------

  // Every channel sends exactly one feature word per event, as its last
  // word, and events take the banks in turn from reset. The count of a
  // channel's feature words is therefore the bank of its next word.
  logic [BANK_BITS-1:0] channel_bank [CHANNELS];
  logic [BANK_BITS-1:0] bank;

  logic channel_gclk;

  assign bank = channel_bank[word_channel];

  wfc_cg u_cg_channel (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gclk        (channel_gclk)
  );

  always_ff @(posedge channel_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        channel_bank[c] <= '0;
      end
    end else if (feature_word) begin
      channel_bank[word_channel] <= bank + 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Event registers per bank
  // ---------------------------------------------------------------

  // The header fields are kept here and read by the stream while the
  // bank is closed. The next event of a bank starts only once the
  // stream has read it, so ev_start clears the bank's feature marks
  // and total. Every channel writes its word count and truncation bit
  // with its feature word, before the bank can close.
  logic [BANKS-1:0][15:0]          event_number;
  logic [BANKS-1:0][CELL_BITS-1:0] roi_start;
  logic [BANKS-1:0][ROI_BITS-1:0]  roi_len;
  logic [BANKS-1:0][17:0]          event_coder;
  logic [BANKS-1:0]                header_gclk;

  for (genvar b = 0; b < BANKS; b++) begin : g_header
    wfc_cg u_cg_header (
      .clk         (clk),
      .enable      (ev_start && ev_bank == BANK_BITS'(b)),
      .test_enable (scan_en),
      .gclk        (header_gclk[b])
    );

    always_ff @(posedge header_gclk[b]) begin
      if (ev_start && ev_bank == BANK_BITS'(b)) begin
        event_number[b] <= event_count;
        roi_start[b]    <= ev_roi_start;
        roi_len[b]      <= ev_roi_len;
        event_coder[b]  <= coder;
      end
    end
  end

  // A channel's words come in event order, so one count per channel
  // places its data words, and the bank keeps the count from the
  // channel's feature word on.
  logic [COUNT_BITS-1:0] channel_words [CHANNELS];
  logic [COUNT_BITS-1:0] word_count    [BANKS][CHANNELS];
  logic [CHANNELS-1:0]   feature_seen  [BANKS];
  logic [CHANNELS-1:0]   trunc_mask    [BANKS];
  logic [8:0]            total         [BANKS];
  logic [CHANNELS-1:0]   seen_after;
  logic                  closing;

  always_comb begin
    seen_after               = feature_seen[bank];
    seen_after[word_channel] = 1'b1;
  end

  assign closing = feature_word && seen_after == '1;

  always_ff @(posedge channel_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        channel_words[c] <= '0;
      end
    end else begin
      if (data_word) begin
        channel_words[word_channel] <= channel_words[word_channel] + 1'b1;
      end
      if (feature_word) begin
        channel_words[word_channel] <= '0;
      end
    end
  end

  // Counts of each bank, opened by the bank's words and its start
  logic [BANKS-1:0] count_enable;
  logic [BANKS-1:0] count_gclk;

  for (genvar b = 0; b < BANKS; b++) begin : g_count
    assign count_enable[b] = (word_valid && bank == BANK_BITS'(b)) || (ev_start && ev_bank == BANK_BITS'(b));

    wfc_cg u_cg_count (
      .clk         (clk),
      .enable      (count_enable[b]),
      .test_enable (scan_en),
      .gclk        (count_gclk[b])
    );

    always_ff @(posedge count_gclk[b] or negedge rst_n) begin
      if (!rst_n) begin
        for (int c = 0; c < CHANNELS; c++) begin
          word_count[b][c] <= '0;
        end
        feature_seen[b] <= '0;
        trunc_mask[b]   <= '0;
        total[b]        <= TOTAL_BASE;
      end else begin
        if (data_word && bank == BANK_BITS'(b)) begin
          total[b] <= total[b] + 9'd1;
        end
        if (feature_word && bank == BANK_BITS'(b)) begin
          word_count[b][word_channel] <= channel_words[word_channel];
          feature_seen[b]             <= seen_after;
          trunc_mask[b][word_channel] <= word_cut;
        end
        if (ev_start && ev_bank == BANK_BITS'(b)) begin
          feature_seen[b] <= '0;
          total[b]        <= TOTAL_BASE;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open <= '0;
    end else begin
      if (closing) begin
        bank_open[bank] <= 1'b0;
      end
      if (ev_start) begin
        bank_open[ev_bank] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------

  // Data word j of channel c lies at 15c + j of its bank and the feature
  // word at 240 + c. The lowest address bit picks the SRAM, so that the
  // stream's reads of one bank alternate between the two.
  logic [ADDR_BITS-1:0] region_base;
  logic [ADDR_BITS-1:0] word_addr;

  assign region_base = ADDR_BITS'(REGION_WORDS) * ADDR_BITS'(word_channel);

  always_comb begin
    if (word_feature) begin
      word_addr = ADDR_BITS'(FEATURE_AREA) + ADDR_BITS'(word_channel);
    end else begin
      word_addr = region_base + ADDR_BITS'(channel_words[word_channel]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en      <= 1'b0;
      wr_close   <= 1'b0;
      trunc_seen <= 1'b0;
    end else begin
      wr_en      <= word_valid;
      wr_close   <= closing;
      trunc_seen <= feature_word && word_cut;
    end
  end

  logic write_gclk;

  wfc_cg u_cg_write (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gclk        (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    if (word_valid) begin
      wr_sram <= word_addr[0];
      wr_addr <= {bank, word_addr[ADDR_BITS-1:1]};
      wr_data <= word;
    end
  end

  // ---------------------------------------------------------------
  // Header words and counts
  // ---------------------------------------------------------------

  logic [8*FIELD_BITS-1:0] counts_low;
  logic [8*FIELD_BITS-1:0] counts_high;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      counts_low[(7-c)*FIELD_BITS +: FIELD_BITS]  = FIELD_BITS'(word_count[head_bank][c]);
      counts_high[(7-c)*FIELD_BITS +: FIELD_BITS] = FIELD_BITS'(word_count[head_bank][c+8]);
    end
  end

  always_comb begin
    case (head_index)
      2'd0: head_word = {HEADER_MARKER,
                         event_number[head_bank],
                         roi_start[head_bank],
                         roi_len[head_bank],
                         event_coder[head_bank][3:0],
                         event_coder[head_bank][7:4],
                         event_coder[head_bank][11:8],
                         event_coder[head_bank][17:12],
                         1'b0};
      2'd1: head_word = {trunc_mask[head_bank], counts_low, FORMAT_REV};
      default: head_word = {counts_high, total[head_bank], 15'd0};
    endcase
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      counts[c*FIELD_BITS +: FIELD_BITS] = FIELD_BITS'(word_count[count_bank][c]);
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
        assert (word_bank_low == bank[0]);
        assert (bank_open[bank]);
        assert (!feature_seen[bank][word_channel]);
      end
      if (data_word) begin
        assert (channel_words[word_channel] < COUNT_BITS'(REGION_WORDS));
      end
    end
  end

endmodule
