// ----------------------------------------------------------------
// wfc_obuf.sv    Output buffer, two gated SRAMs with posted writes
// ----------------------------------------------------------------

module wfc_obuf
  import wfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Assembler writes
  input  logic                 wr_en,
  input  logic                 wr_sram,
  input  logic [SRAM_BITS-1:0] wr_addr,
  input  logic [WORD_BITS-1:0] wr_data,
  input  logic                 wr_close,

  // Posted-write state
  output logic [SRAMS-1:0]     post_hold,
  output logic                 posted_idle,
  output logic [BANKS-1:0]     bank_close,

  // Stream reads
  input  logic                 rd_en,
  input  logic                 rd_sram,
  input  logic [SRAM_BITS-1:0] rd_addr,
  output logic [WORD_BITS-1:0] rd_data0,
  output logic [WORD_BITS-1:0] rd_data1
);

  localparam int SLOT_BITS  = (POST_DEPTH > 1) ? $clog2(POST_DEPTH) : 1;
  localparam int LAST_SLOT  = POST_DEPTH - 1;
  localparam int FILL_BITS  = $clog2(POST_DEPTH + 1);
  localparam int ENTRY_BITS = SRAM_BITS + WORD_BITS;

  // ---------------------------------------------------------------
  // Port of each SRAM
  // ---------------------------------------------------------------

  // The stream's read wins the port. Otherwise the oldest posted word
  // is written, or the arriving word at once when none is posted.
  logic [SRAMS-1:0][POST_DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [SRAMS-1:0][POST_DEPTH-1:0]                 occupied;
  logic [SRAMS-1:0][SLOT_BITS-1:0]                  write_slot;
  logic [SRAMS-1:0][SLOT_BITS-1:0]                  read_slot;
  logic [SRAMS-1:0][FILL_BITS-1:0]                  fill;

  logic [SRAMS-1:0]                                 arrive;
  logic [SRAMS-1:0]                                 read;
  logic [SRAMS-1:0]                                 pop;
  logic [SRAMS-1:0]                                 bypass;
  logic [SRAMS-1:0]                                 push;
  logic [SRAMS-1:0]                                 write;
  logic [SRAMS-1:0]                                 access;
  logic [SRAMS-1:0][ENTRY_BITS-1:0]                 head;
  logic [SRAMS-1:0][SRAM_BITS-1:0]                  port_addr;
  logic [SRAMS-1:0][WORD_BITS-1:0]                  port_data;

  always_comb begin
    for (int s = 0; s < SRAMS; s++) begin
      arrive[s] = wr_en && (wr_sram == 1'(s));
      read[s]   = rd_en && (rd_sram == 1'(s));
      pop[s]    = !read[s] && (fill[s] != '0);
      bypass[s] = !read[s] && (fill[s] == '0) && arrive[s];
      push[s]   = arrive[s] && !bypass[s];
      write[s]  = pop[s] || bypass[s];
      access[s] = read[s] || write[s];
      head[s]   = entry[s][read_slot[s]];
      if (read[s]) begin
        port_addr[s] = rd_addr;
      end else if (pop[s]) begin
        port_addr[s] = head[s][ENTRY_BITS-1:WORD_BITS];
      end else begin
        port_addr[s] = wr_addr;
      end
      if (pop[s]) begin
        port_data[s] = head[s][WORD_BITS-1:0];
      end else begin
        port_data[s] = wr_data;
      end
    end
  end

  // ---------------------------------------------------------------
  // Posted-write buffers
  // ---------------------------------------------------------------

  // Slots wrap at POST_DEPTH, which need not be a power of two
  logic [SRAMS-1:0][SLOT_BITS-1:0] next_read;
  logic [SRAMS-1:0][SLOT_BITS-1:0] next_write;

  always_comb begin
    for (int s = 0; s < SRAMS; s++) begin
      next_read[s]  = (read_slot[s] == SLOT_BITS'(LAST_SLOT)) ? '0 : read_slot[s] + 1'b1;
      next_write[s] = (write_slot[s] == SLOT_BITS'(LAST_SLOT)) ? '0 : write_slot[s] + 1'b1;
    end
  end

  // Each slot opens for every word that arrives at it, bypassed or not
  logic [SRAMS-1:0][POST_DEPTH-1:0] entry_gclk;

  for (genvar s = 0; s < SRAMS; s++) begin : g_post
    for (genvar i = 0; i < POST_DEPTH; i++) begin : g_slot
      wfc_cg u_cg_entry (
        .clk         (clk),
        .enable      (arrive[s] && write_slot[s] == SLOT_BITS'(i)),
        .test_enable (scan_en),
        .gclk        (entry_gclk[s][i])
      );

      always_ff @(posedge entry_gclk[s][i]) begin
        if (push[s] && write_slot[s] == SLOT_BITS'(i)) begin
          entry[s][i] <= {wr_addr, wr_data};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied   <= '0;
      write_slot <= '0;
      read_slot  <= '0;
      fill       <= '0;
    end else begin
      for (int s = 0; s < SRAMS; s++) begin
        if (pop[s]) begin
          occupied[s][read_slot[s]] <= 1'b0;
          read_slot[s]              <= next_read[s];
        end
        if (push[s]) begin
          occupied[s][write_slot[s]] <= 1'b1;
          write_slot[s]              <= next_write[s];
        end
        fill[s] <= fill[s] + FILL_BITS'(push[s]) - FILL_BITS'(pop[s]);
      end
    end
  end

  // The stream sees the hold in the cycle it issues a read, which takes
  // the port one cycle later, so one more word can arrive before it.
  always_comb begin
    for (int s = 0; s < SRAMS; s++) begin
      post_hold[s] = fill[s] >= FILL_BITS'(POST_HOLD);
    end
  end

  // ---------------------------------------------------------------
  // Bank close
  // ---------------------------------------------------------------

  // A bank's words are spread over both buffers, so its close waits
  // until the 16th feature word has arrived and no word of the bank is
  // left in either buffer. The SRAM address holds the bank in its top
  // bits.
  logic [BANKS-1:0] close_wait;
  logic [BANKS-1:0] waiting;
  logic [BANKS-1:0] left;

  always_comb begin
    left = '0;
    for (int s = 0; s < SRAMS; s++) begin
      for (int i = 0; i < POST_DEPTH; i++) begin
        if (occupied[s][i] && !(pop[s] && read_slot[s] == SLOT_BITS'(i))) begin
          left[entry[s][i][ENTRY_BITS-1 -: BANK_BITS]] = 1'b1;
        end
      end
      if (push[s]) begin
        left[wr_addr[SRAM_BITS-1 -: BANK_BITS]] = 1'b1;
      end
    end
    waiting = close_wait;
    if (wr_en && wr_close) begin
      waiting[wr_addr[SRAM_BITS-1 -: BANK_BITS]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_wait <= '0;
      bank_close <= '0;
    end else begin
      close_wait <= waiting & left;
      bank_close <= waiting & ~left;
    end
  end

  assign posted_idle = fill == '0 && close_wait == '0;

  // ---------------------------------------------------------------
  // SRAM 0
  // ---------------------------------------------------------------

  logic                 clk0;
  logic [WORD_BITS-1:0] mem_data0;

  wfc_cg u_cg0 (
    .clk         (clk),
    .enable      (access[0]),
    .test_enable (scan_en),
    .gclk        (clk0)
  );

  wfc_ram_obuf u_bank0 (
    .clk   (clk0),
    .en    (access[0]),
    .we    (write[0]),
    .addr  (port_addr[0]),
    .wdata (port_data[0]),
    .rdata (mem_data0)
  );

  // ---------------------------------------------------------------
  // SRAM 1
  // ---------------------------------------------------------------

  logic                 clk1;
  logic [WORD_BITS-1:0] mem_data1;

  wfc_cg u_cg1 (
    .clk         (clk),
    .enable      (access[1]),
    .test_enable (scan_en),
    .gclk        (clk1)
  );

  wfc_ram_obuf u_bank1 (
    .clk   (clk1),
    .en    (access[1]),
    .we    (write[1]),
    .addr  (port_addr[1]),
    .wdata (port_data[1]),
    .rdata (mem_data1)
  );

  // ---------------------------------------------------------------
  // Read data registers
  // ---------------------------------------------------------------

  // Each SRAM's read data goes straight into flops at its pin edge,
  // with no enable in front. The sky130 macros keep their output only
  // until their next clock, so these flops take the word in the cycle
  // after the read and the stream uses it in the cycle after that.
  // Their gate opens only in that cycle, from read_done.
  logic [SRAMS-1:0] read_done;
  logic [SRAMS-1:0] rdata_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= read;
    end
  end

  for (genvar s = 0; s < SRAMS; s++) begin : g_rdata
    wfc_cg u_cg_rdata (
      .clk         (clk),
      .enable      (read_done[s]),
      .test_enable (scan_en),
      .gclk        (rdata_gclk[s])
    );
  end

  always_ff @(posedge rdata_gclk[0]) begin
    rd_data0 <= mem_data0;
  end

  always_ff @(posedge rdata_gclk[1]) begin
    rd_data1 <= mem_data1;
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  // A read is issued only below the hold, so a buffer takes every word
  // that arrives. A closing word arrives after every word of its bank.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < SRAMS; s++) begin
        assert (!(push[s] && !pop[s] && (fill[s] == FILL_BITS'(POST_DEPTH))));
        assert ($countones(occupied[s]) == int'(fill[s]));
      end
      if (wr_en && wr_close) begin
        assert (!close_wait[wr_addr[SRAM_BITS-1 -: BANK_BITS]]);
      end
    end
  end

endmodule
