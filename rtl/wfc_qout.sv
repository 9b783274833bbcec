// ----------------------------------------------------------------
// wfc_qout.sv    Channel queues and credit-based word port
// ----------------------------------------------------------------

module wfc_qout
  import wfc_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic [QUAD_CHANNELS-1:0]                   word_valid,
  input  logic [QUAD_CHANNELS-1:0][WORD_BITS-1:0]    word_data,
  input  logic [QUAD_CHANNELS-1:0]                   done_trunc,

  input  logic                                       feature_valid,
  input  logic [1:0]                                 feature_channel,
  input  logic [WORD_BITS-1:0]                       feature_word,
  input  logic                                       event_bank,

  input  logic                                       q_credit,
  output logic                                       q_valid,
  output logic [WORD_BITS-1:0]                       q_data,
  output logic [1:0]                                 q_chan,
  output logic                                       q_bank,
  output logic                                       q_last,
  output logic                                       q_trunc,

  output logic                                       q_low,
  output logic [QUAD_CHANNELS-1:0]                   queue_full,
  output logic                                       queues_empty,
  output logic                                       credits_full
);

  localparam int SLOTS      = QUEUE_DEPTH + 1;
  localparam int SLOT_BITS  = $clog2(SLOTS);
  localparam int FILL_BITS  = $clog2(SLOTS + 1);
  localparam int ENTRY_BITS = WORD_BITS + 3;
  localparam int CREDITS    = SLICE_DEPTH;

  // ---------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------

  // An entry is {word, bank, last, trunc}. The feature word is pushed
  // only after the packer is done, so a queue takes one push a cycle.
  // Data words fill at most QUEUE_DEPTH entries, and the one entry
  // beyond them is kept for the feature word. Several full queues of one
  // partition are served in turn, so the feature word can come while
  // its queue still holds every data word.
  // Words of one event leave the pipeline before the next event opens,
  // so every word takes the bank of the open event. The packer holds
  // the truncation flag from done until its next close.
  logic [QUAD_CHANNELS-1:0][SLOTS-1:0][ENTRY_BITS-1:0]       entry;
  logic [QUAD_CHANNELS-1:0][SLOT_BITS-1:0]                   write_slot;
  logic [QUAD_CHANNELS-1:0][SLOT_BITS-1:0]                   read_slot;
  logic [QUAD_CHANNELS-1:0][FILL_BITS-1:0]                   fill;
  logic [QUAD_CHANNELS-1:0]                                  push;
  logic [QUAD_CHANNELS-1:0]                                  pop;
  logic [QUAD_CHANNELS-1:0][ENTRY_BITS-1:0]                  push_entry;
  logic [QUAD_CHANNELS-1:0][ENTRY_BITS-1:0]                  head;

  always_comb begin
    for (int c = 0; c < QUAD_CHANNELS; c++) begin
      push[c] = word_valid[c] || (feature_valid && (feature_channel == 2'(c)));
      if (word_valid[c]) begin
        push_entry[c] = {word_data[c], event_bank, 1'b0, 1'b0};
      end else begin
        push_entry[c] = {feature_word, event_bank, 1'b1, done_trunc[c]};
      end

      // Nine entries leave slot numbers past the end, so the head is
      // chosen by comparison and reads nothing outside the queue.
      head[c] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (read_slot[c] == SLOT_BITS'(slot)) begin
          head[c] = entry[c][slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < QUAD_CHANNELS; c++) begin
      if (push[c]) begin
        entry[c][write_slot[c]] <= push_entry[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      fill       <= '0;
    end else begin
      for (int c = 0; c < QUAD_CHANNELS; c++) begin
        if (push[c]) begin
          write_slot[c] <= (write_slot[c] == SLOT_BITS'(SLOTS - 1)) ? '0 : write_slot[c] + 1'b1;
        end
        if (pop[c]) begin
          read_slot[c] <= (read_slot[c] == SLOT_BITS'(SLOTS - 1)) ? '0 : read_slot[c] + 1'b1;
        end
        fill[c]       <= fill[c] + FILL_BITS'(push[c]) - FILL_BITS'(pop[c]);
      end
    end
  end

  // ---------------------------------------------------------------
  // Deepest queue first and credits
  // ---------------------------------------------------------------

  logic                     credit_pin;
  logic [2:0]               credit;
  logic [1:0]               last_channel;
  logic [1:0]               pick;
  logic [FILL_BITS-1:0]     depth;
  logic                     ready;
  logic                     send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_pin <= 1'b0;
    end else begin
      credit_pin <= q_credit;
    end
  end

  // The deepest queue goes first, so that one busy channel cannot keep
  // q_low down while its neighbours take the port. Equal queues are
  // taken in turn from the channel after the last one served, so a
  // channel wins against each one after it in that turn when it is at
  // least as deep, and against each one before it only when deeper.
  logic [QUAD_CHANNELS-1:0][QUAD_CHANNELS-1:0] deeper;
  logic [QUAD_CHANNELS-1:0]                    wins;

  always_comb begin
    for (int c = 0; c < QUAD_CHANNELS; c++) begin
      for (int j = 0; j < QUAD_CHANNELS; j++) begin
        deeper[c][j] = fill[c] > fill[j];
      end
    end
    for (int c = 0; c < QUAD_CHANNELS; c++) begin
      wins[c] = fill[c] != '0;
      for (int j = 0; j < QUAD_CHANNELS; j++) begin
        if (j != c) begin
          if (2'(c - 32'(last_channel) - 1) < 2'(j - 32'(last_channel) - 1)) begin
            wins[c] = wins[c] && !deeper[j][c];
          end else begin
            wins[c] = wins[c] && deeper[c][j];
          end
        end
      end
    end
    pick  = last_channel;
    depth = '0;
    for (int c = 0; c < QUAD_CHANNELS; c++) begin
      if (wins[c]) begin
        pick  = 2'(c);
        depth = fill[c];
      end
    end
  end

  assign ready = depth != '0;
  assign send  = ready && ((credit != '0) || credit_pin);

  always_comb begin
    for (int c = 0; c < QUAD_CHANNELS; c++) begin
      pop[c] = send && (pick == 2'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit       <= 3'(CREDITS);
      last_channel <= '0;
    end else begin
      credit <= credit + 3'(credit_pin) - 3'(send);
      if (send) begin
        last_channel <= pick;
      end
    end
  end

  // ---------------------------------------------------------------
  // Word port
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      q_chan  <= '0;
      q_bank  <= 1'b0;
      q_last  <= 1'b0;
      q_trunc <= 1'b0;
    end else begin
      q_valid <= send;
      if (send) begin
        q_chan  <= pick;
        q_bank  <= head[pick][2];
        q_last  <= head[pick][1];
        q_trunc <= head[pick][0];
      end
    end
  end

  // The word is only read with q_valid
  always_ff @(posedge clk) begin
    q_data <= head[pick][ENTRY_BITS-1:3];
  end

  // ---------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------

  logic deep;

  always_comb begin
    deep         = 1'b0;
    queues_empty = 1'b1;
    for (int c = 0; c < QUAD_CHANNELS; c++) begin
      queue_full[c] = fill[c] >= FILL_BITS'(QUEUE_DEPTH);
      if (fill[c] > FILL_BITS'(QUEUE_LOW)) begin
        deep = 1'b1;
      end
      if (fill[c] != '0) begin
        queues_empty = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_low <= 1'b0;
    end else begin
      q_low <= !deep;
    end
  end

  assign credits_full = credit == 3'(CREDITS);

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  // A data word that finds QUEUE_DEPTH words in its queue cuts its
  // channel in the packer, so the feature word always finds its entry.
  // The top returns no more credits than it was given, and a feature
  // word never meets a data word of its channel.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < QUAD_CHANNELS; c++) begin
        assert (!(push[c] && !pop[c] && (fill[c] == FILL_BITS'(SLOTS))));
        assert (!(word_valid[c] && queue_full[c]));
        assert (!(word_valid[c] && feature_valid && (feature_channel == 2'(c))));
      end
      assert (credit <= 3'(CREDITS));
      assert (!(credit_pin && (credit == 3'(CREDITS))));
    end
  end

endmodule
