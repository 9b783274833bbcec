// ----------------------------------------------------------------
// wfc_evctl.sv    Event start, numbering and bank assignment
// ----------------------------------------------------------------

module wfc_evctl
  import wfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Event start port
  input  logic                 evt_start,
  input  logic [CELL_BITS-1:0] evt_roi_start,
  input  logic [ROI_BITS-1:0]  evt_roi_len,
  output logic                 evt_ready,

  // Partition status, from the slices
  input  logic [QUADS-1:0]     busy,
  input  logic [QUADS-1:0]     queue_low,
  input  logic [QUADS-1:0]     adc_quiet,

  // Load path
  input  logic                 load_mode,
  output logic                 stopped,
  output logic [15:0]          event_count,

  // Bank state
  input  logic                 bank_free,
  input  logic [BANK_BITS-1:0] bank_free_id,
  input  logic [BANKS-1:0]     bank_open,
  input  logic                 posted_idle,

  // Event broadcast
  output logic                 ev_start,
  output logic [CELL_BITS-1:0] ev_roi_start,
  output logic [ROI_BITS-1:0]  ev_roi_len,
  output logic [BANK_BITS-1:0] ev_bank
);

  // Cycles after a taken start during which the partitions' q_busy is
  // not trusted. q_busy shows the event here in T + 6, five cycles after
  // the start is taken, and START_GUARD keeps a wide margin over that.
  localparam int                  GUARD_BITS = $clog2(START_GUARD + 1);
  localparam logic [ROI_BITS-1:0] ROI_MAX    = ROI_BITS'(CELLS);

  // ---------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------

  logic                 start_in;
  logic                 ready_last;
  logic [CELL_BITS-1:0] roi_start_in;
  logic [ROI_BITS-1:0]  roi_len_in;
  logic                 taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_in   <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      start_in   <= evt_start;
      ready_last <= evt_ready;
    end
  end

  always_ff @(posedge clk) begin
    roi_start_in <= evt_roi_start;
    roi_len_in   <= evt_roi_len;
  end

  assign taken = start_in & ready_last;

  // ---------------------------------------------------------------
  // Broadcast and numbering
  // ---------------------------------------------------------------

  // The start leaves here in cycle T + 2 and one slice flop later
  // reaches every partition in cycle T + 3. Banks are taken in turn.
  logic [BANK_BITS-1:0] next_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_start  <= 1'b0;
      next_bank <= '0;
    end else begin
      ev_start <= taken;
      if (taken) begin
        next_bank <= next_bank + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      ev_roi_start <= roi_start_in;
      ev_roi_len   <= (roi_len_in > ROI_MAX) ? ROI_MAX : roi_len_in;
      ev_bank      <= next_bank;
    end
  end

  // The count moves with ev_start, so the assembler reads the number of
  // the event in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= '0;
    end else if (ev_start) begin
      event_count <= event_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------

  // A bank is busy from its start until the stream has issued its last
  // read.
  logic [BANKS-1:0] bank_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_busy <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (taken && next_bank == BANK_BITS'(b)) begin
          bank_busy[b] <= 1'b1;
        end else if (bank_free && bank_free_id == BANK_BITS'(b)) begin
          bank_busy[b] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------

  logic [GUARD_BITS-1:0] guard;
  logic                  quiet_seen;
  logic                  bank_ready;
  logic                  ready_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard <= '0;
    end else if (taken) begin
      guard <= GUARD_BITS'(START_GUARD);
    end else if (guard != '0) begin
      guard <= guard - 1'b1;
    end
  end

  // The ADC is not reset with the block and may still send samples of
  // an event lost to the reset. No start is taken after a reset until
  // every partition has seen its ADC channels quiet for longer than the
  // ADC's longest gap between samples.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_seen <= 1'b0;
    end else if (adc_quiet == '1) begin
      quiet_seen <= 1'b1;
    end
  end

  // The free pulse is used at once, so that ready can rise in the
  // second cycle after the bank's last read was issued.
  assign bank_ready = !bank_busy[next_bank] || (bank_free && bank_free_id == next_bank);

  assign ready_next = quiet_seen
                    && !load_mode
                    && !taken
                    && guard == '0
                    && busy == '0
                    && queue_low == '1
                    && bank_ready;

  // The start pin also clears the ready flop directly, so that ready is
  // low in the cycle after a taken start and a second start is never
  // taken on the same ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_ready <= 1'b0;
    end else begin
      evt_ready <= ready_next && !(evt_start && evt_ready);
    end
  end

  // No start can be taken and no bank is being written. The assembler
  // opens the bank in the cycle after ev_start, so taken and ev_start
  // cover the two cycles before, and a closed bank may still have words
  // in the posted-write buffers.
  assign stopped = !evt_ready && !taken && !ev_start && bank_open == '0 && posted_idle;

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      if (taken) begin
        assert (!bank_busy[next_bank]);
      end
    end
  end

endmodule
