// ----------------------------------------------------------------
// wfc_axis.sv    Stream output of closed banks in event order
// ----------------------------------------------------------------

module wfc_axis
  import wfc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Bank state
  input  logic [BANKS-1:0]      bank_close,
  output logic                  bank_free,
  output logic [BANK_BITS-1:0]  bank_free_id,

  // Header words from the assembler
  output logic [BANK_BITS-1:0]  head_bank,
  output logic [1:0]            head_index,
  input  logic [WORD_BITS-1:0]  head_word,
  output logic [BANK_BITS-1:0]  count_bank,
  input  logic [CHANNELS*5-1:0] counts,

  // SRAM reads
  input  logic [SRAMS-1:0]      post_hold,
  output logic                  rd_en,
  output logic                  rd_sram,
  output logic [SRAM_BITS-1:0]  rd_addr,
  input  logic [WORD_BITS-1:0]  rd_data0,
  input  logic [WORD_BITS-1:0]  rd_data1,

  // Stream
  output logic [WORD_BITS-1:0]  m_axis_tdata,
  output logic                  m_axis_tvalid,
  output logic                  m_axis_tlast,
  input  logic                  m_axis_tready
);

  localparam int         COUNT_BITS = 5;
  localparam int         DEPTH      = 4;
  localparam logic [4:0] LAST_HEAD  = 5'(HEADER_WORDS + CHANNELS - 1);

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_HEAD,
    READ_DATA
  } read_state_t;

  // ---------------------------------------------------------------
  // Closed banks
  // ---------------------------------------------------------------

  logic [BANKS-1:0]     bank_ready;
  logic [BANK_BITS-1:0] read_bank;
  read_state_t          state;
  logic                 closed;
  logic                 begin_event;
  logic                 end_event;

  // The close pulse starts the reads at once, since every word of the
  // bank is already in its SRAM.
  assign closed = bank_ready[read_bank] || bank_close[read_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ready <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (begin_event && read_bank == BANK_BITS'(b)) begin
          bank_ready[b] <= 1'b0;
        end else if (bank_close[b]) begin
          bank_ready[b] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Word counts of the bank being read
  // ---------------------------------------------------------------

  logic [COUNT_BITS-1:0] count [CHANNELS];
  logic [CHANNELS-1:0]   nonzero;
  logic [CHANNELS-1:0]   above;
  logic [3:0]            first_channel;
  logic [3:0]            next_channel;
  logic [3:0]            channel;
  logic [4:0]            offset;

  assign count_bank = read_bank;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      count[c]   = counts[c*COUNT_BITS +: COUNT_BITS];
      nonzero[c] = count[c] != '0;
    end
  end

  // Channels after the current one that have data words
  assign above = nonzero & ~((16'd2 << channel) - 16'd1);

  always_comb begin
    first_channel = '0;
    next_channel  = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (nonzero[c]) begin
        first_channel = 4'(c);
      end
      if (above[c]) begin
        next_channel = 4'(c);
      end
    end
  end

  // ---------------------------------------------------------------
  // Read sequencer
  // ---------------------------------------------------------------

  // The three header words come from the assembler's registers, the
  // feature and data words from the bank. Bank address a lies in SRAM
  // a[0], and no read is issued to an SRAM that holds back posted
  // writes.
  logic                 issue;
  logic                 issue_register;
  logic [1:0]           issue_index;
  logic                 can_issue;
  logic [ADDR_BITS-1:0] issue_addr;
  logic                 issue_last;
  logic                 channel_done;
  logic [4:0]           next_index;
  logic [2:0]           in_flight;
  logic [2:0]           fifo_count;
  logic                 a_valid;
  logic                 b_valid;
  logic                 c_valid;

  assign in_flight = 3'(a_valid) + 3'(b_valid) + 3'(c_valid);
  assign can_issue = 4'(in_flight) + 4'(fifo_count) < 4'(DEPTH);

  assign channel_done = offset == count[channel] - 5'd1;

  always_comb begin
    issue          = 1'b0;
    issue_register = 1'b0;
    issue_index    = '0;
    issue_addr     = '0;
    issue_last     = 1'b0;
    begin_event    = 1'b0;
    end_event      = 1'b0;
    case (state)
      READ_IDLE: begin
        issue          = closed && can_issue;
        issue_register = 1'b1;
        begin_event    = issue;
      end
      READ_HEAD: begin
        issue_register = next_index < 5'(HEADER_WORDS);
        issue_index    = 2'(next_index);
        issue_addr     = ADDR_BITS'(FEATURE_AREA) + ADDR_BITS'(next_index - 5'(HEADER_WORDS));
        issue          = can_issue && (issue_register || !post_hold[issue_addr[0]]);
        issue_last     = next_index == LAST_HEAD && nonzero == '0;
        end_event      = issue && issue_last;
      end
      default: begin
        issue_addr = ADDR_BITS'(REGION_WORDS) * ADDR_BITS'(channel) + ADDR_BITS'(offset);
        issue      = can_issue && !post_hold[issue_addr[0]];
        issue_last = channel_done && above == '0;
        end_event  = issue && issue_last;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= READ_IDLE;
      read_bank  <= '0;
      next_index <= '0;
      channel    <= '0;
      offset     <= '0;
    end else begin
      case (state)
        READ_IDLE: begin
          if (begin_event) begin
            state      <= READ_HEAD;
            next_index <= 5'd1;
          end
        end
        READ_HEAD: begin
          if (issue) begin
            next_index <= next_index + 5'd1;
            if (next_index == LAST_HEAD) begin
              state   <= issue_last ? READ_IDLE : READ_DATA;
              channel <= first_channel;
              offset  <= '0;
            end
          end
        end
        default: begin
          if (issue) begin
            if (!channel_done) begin
              offset <= offset + 5'd1;
            end else if (issue_last) begin
              state <= READ_IDLE;
            end else begin
              channel <= next_channel;
              offset  <= '0;
            end
          end
        end
      endcase
      if (end_event) begin
        read_bank <= read_bank + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------

  // Stage a drives the SRAM or holds the register index. In stage b
  // the SRAM's output is valid for this one cycle only (the sky130
  // macros do not hold it), and both its output register and the
  // register word take their word at the end of stage b.
  logic                 a_register;
  logic                 a_sram;
  logic [BANK_BITS-1:0] a_bank;
  logic [1:0]           a_index;
  logic                 a_last;
  logic                 b_register;
  logic                 b_sram;
  logic [BANK_BITS-1:0] b_bank;
  logic [1:0]           b_index;
  logic                 b_last;
  logic                 c_register;
  logic                 c_sram;
  logic                 c_last;
  logic [WORD_BITS-1:0] c_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      rd_en   <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      a_valid <= issue;
      rd_en   <= issue && !issue_register;
      b_valid <= a_valid;
      c_valid <= b_valid;
    end
  end

  // Stage b and c registers are read only behind a valid, so they hold
  // between words.
  logic a_gclk;
  logic b_gclk;
  logic c_gclk;

  wfc_cg u_cg_a (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (a_gclk)
  );

  wfc_cg u_cg_b (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gclk        (b_gclk)
  );

  wfc_cg u_cg_c (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gclk        (c_gclk)
  );

  always_ff @(posedge a_gclk) begin
    if (issue) begin
      a_register <= issue_register;
      a_sram     <= issue_addr[0];
      a_bank     <= read_bank;
      a_index    <= issue_index;
      a_last     <= issue_last;
      rd_sram    <= issue_addr[0];
      rd_addr    <= {read_bank, issue_addr[ADDR_BITS-1:1]};
    end
  end

  always_ff @(posedge b_gclk) begin
    b_register <= a_register;
    b_sram     <= a_sram;
    b_bank     <= a_bank;
    b_index    <= a_index;
    b_last     <= a_last;
  end

  always_ff @(posedge c_gclk) begin
    c_register <= b_register;
    c_sram     <= b_sram;
    c_last     <= b_last;
    c_word     <= head_word;
  end

  assign head_bank  = b_bank;
  assign head_index = b_index;

  logic [WORD_BITS-1:0] c_data;

  always_comb begin
    if (c_register) begin
      c_data = c_word;
    end else if (c_sram) begin
      c_data = rd_data1;
    end else begin
      c_data = rd_data0;
    end
  end

  // ---------------------------------------------------------------
  // Word buffer
  // ---------------------------------------------------------------

  // A word goes straight to the stream registers when the buffer is
  // empty. Reads are issued only while the buffer has room for every
  // read in flight, and four entries keep one word per cycle.
  localparam int ENTRY_BITS = WORD_BITS + 1;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [1:0]            write_ptr;
  logic [1:0]            read_ptr;
  logic                  load;
  logic                  pop;
  logic                  bypass;
  logic                  push;

  // m_axis_tready is used directly here and in the entry gates, because
  // the stream must hold or advance its word in the cycle after a
  // transfer.
  assign load   = !m_axis_tvalid || m_axis_tready;
  assign pop    = load && fifo_count != 3'd0;
  assign bypass = load && fifo_count == 3'd0 && c_valid;
  assign push   = c_valid && !bypass;

  logic [DEPTH-1:0] entry_gclk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    wfc_cg u_cg_entry (
      .clk         (clk),
      .enable      (push && write_ptr == 2'(i)),
      .test_enable (scan_en),
      .gclk        (entry_gclk[i])
    );

    always_ff @(posedge entry_gclk[i]) begin
      if (push && write_ptr == 2'(i)) begin
        entry[i] <= {c_last, c_data};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  // ---------------------------------------------------------------
  // Stream registers
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else begin
      if (load) begin
        m_axis_tvalid <= pop || bypass;
      end
      if (pop) begin
        m_axis_tlast <= entry[read_ptr][ENTRY_BITS-1];
      end else if (bypass) begin
        m_axis_tlast <= c_last;
      end
    end
  end

  // A bank is free once its last read is issued. That read takes the
  // SRAM port in the next cycle, and the next event of the bank writes
  // its registers four cycles later at the earliest and its words many
  // cycles later, so the words still in the pipeline and the buffer
  // need not hold the bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_free    <= 1'b0;
      bank_free_id <= '0;
    end else begin
      bank_free    <= end_event;
      bank_free_id <= read_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= entry[read_ptr][WORD_BITS-1:0];
    end else if (bypass) begin
      m_axis_tdata <= c_data;
    end
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (in_flight + fifo_count <= 3'(DEPTH));
      if (state == READ_DATA) begin
        assert (offset < count[channel]);
      end
    end
  end

endmodule
