// ----------------------------------------------------------------
// wfc_axis.sv    Stream output of closed banks in event order
// ----------------------------------------------------------------

module wfc_axis
  import wfc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Bank state
  input  logic                  bank_close,
  input  logic                  bank_close_id,
  output logic                  bank_free,
  output logic                  bank_free_id,

  // Header and feature words from the assembler
  output logic                  head_bank,
  output logic [4:0]            head_index,
  input  logic [WORD_BITS-1:0]  head_word,
  output logic                  count_bank,
  input  logic [CHANNELS*5-1:0] counts,

  // Bank reads
  output logic                  rd_en,
  output logic                  rd_bank,
  output logic [8:0]            rd_addr,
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

  logic [1:0]  bank_ready;
  logic        read_bank;
  read_state_t state;
  logic        closed;
  logic        begin_event;
  logic        end_event;

  // The close pulse starts the reads at once, since the bank's last
  // feature word is already in its register.
  assign closed = bank_ready[read_bank] || (bank_close && bank_close_id == read_bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ready <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (begin_event && read_bank == 1'(b)) begin
          bank_ready[b] <= 1'b0;
        end else if (bank_close && bank_close_id == 1'(b)) begin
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

  // The three header words and the 16 feature words come from the
  // assembler's registers, the data words from the bank.
  logic       issue;
  logic       issue_head;
  logic       can_issue;
  logic [4:0] issue_index;
  logic [8:0] issue_addr;
  logic       issue_last;
  logic       channel_done;
  logic [4:0] next_index;
  logic [2:0] in_flight;
  logic [2:0] fifo_count;
  logic       a_valid;
  logic       b_valid;
  logic       c_valid;

  assign in_flight = 3'(a_valid) + 3'(b_valid) + 3'(c_valid);
  assign can_issue = 4'(in_flight) + 4'(fifo_count) < 4'(DEPTH);

  assign channel_done = offset == count[channel] - 5'd1;

  always_comb begin
    issue       = 1'b0;
    issue_head  = 1'b0;
    issue_index = '0;
    issue_addr  = '0;
    issue_last  = 1'b0;
    begin_event = 1'b0;
    end_event   = 1'b0;
    case (state)
      READ_IDLE: begin
        issue       = closed && can_issue;
        issue_head  = 1'b1;
        begin_event = issue;
      end
      READ_HEAD: begin
        issue       = can_issue;
        issue_head  = 1'b1;
        issue_index = next_index;
        issue_last  = next_index == LAST_HEAD && nonzero == '0;
        end_event   = issue && issue_last;
      end
      default: begin
        issue      = can_issue;
        issue_addr = 9'(REGION_WORDS) * 9'(channel) + 9'(offset);
        issue_last = channel_done && above == '0;
        end_event  = issue && issue_last;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= READ_IDLE;
      read_bank  <= 1'b0;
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
        read_bank <= ~read_bank;
      end
    end
  end

  // ---------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------

  // Stage a drives the bank or holds the register index. In stage b
  // the bank's output is valid for this one cycle only (the sky130
  // macros do not hold it), and both its output register and the
  // register word take their word at the end of stage b.
  logic                 a_head;
  logic                 a_bank;
  logic [4:0]           a_index;
  logic                 a_last;
  logic                 b_head;
  logic                 b_bank;
  logic [4:0]           b_index;
  logic                 b_last;
  logic                 c_head;
  logic                 c_bank;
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
      rd_en   <= issue && !issue_head;
      b_valid <= a_valid;
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      a_head  <= issue_head;
      a_bank  <= read_bank;
      a_index <= issue_index;
      a_last  <= issue_last;
      rd_bank <= read_bank;
      rd_addr <= issue_addr;
    end
    b_head  <= a_head;
    b_bank  <= a_bank;
    b_index <= a_index;
    b_last  <= a_last;
    c_head  <= b_head;
    c_bank  <= b_bank;
    c_last  <= b_last;
    c_word  <= head_word;
  end

  assign head_bank  = b_bank;
  assign head_index = b_index;

  logic [WORD_BITS-1:0] c_data;

  always_comb begin
    if (c_head) begin
      c_data = c_word;
    end else if (c_bank) begin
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

  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [1:0]            write_ptr;
  logic [1:0]            read_ptr;
  logic                  load;
  logic                  pop;
  logic                  bypass;
  logic                  push;

  // m_axis_tready is used directly here and nowhere else, because the
  // stream must hold or advance its word in the cycle after a transfer.
  assign load   = !m_axis_tvalid || m_axis_tready;
  assign pop    = load && fifo_count != 3'd0;
  assign bypass = load && fifo_count == 3'd0 && c_valid;
  assign push   = c_valid && !bypass;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= {c_last, c_data};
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

  // A bank is free once its last read is issued. Its last memory word
  // and register word are taken in stage b, two cycles later, and the
  // next event of the bank writes its registers four cycles later at
  // the earliest, so the words still in the pipeline and the buffer
  // need not hold the bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_free    <= 1'b0;
      bank_free_id <= 1'b0;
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
