// ----------------------------------------------------------------
// wfc_slice.sv    Register slice and word buffer above a partition
// ----------------------------------------------------------------

module wfc_slice
  import wfc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Event broadcast
  input  logic                  ev_start,
  input  logic [CELL_BITS-1:0]  ev_roi_start,
  input  logic [ROI_BITS-1:0]   ev_roi_len,
  input  logic                  ev_bank,
  output logic                  quad_ev_start,
  output logic [CELL_BITS-1:0]  quad_ev_roi_start,
  output logic [ROI_BITS-1:0]   quad_ev_roi_len,
  output logic                  quad_ev_bank,

  // Status
  input  logic                  quad_roi_busy,
  input  logic                  quad_idle,
  input  logic                  quad_low,
  output logic                  roi_busy,
  output logic                  idle,
  output logic                  queue_low,

  // Load port
  input  logic                  ld_valid,
  input  logic                  ld_write,
  input  logic [1:0]            ld_kind,
  input  logic [11:0]           ld_addr,
  input  logic [31:0]           ld_wdata,
  output logic                  quad_ld_valid,
  output logic                  quad_ld_write,
  output logic [1:0]            quad_ld_kind,
  output logic [11:0]           quad_ld_addr,
  output logic [31:0]           quad_ld_wdata,
  input  logic                  quad_ld_done,
  input  logic [31:0]           quad_ld_rdata,
  output logic                  ld_done,
  output logic [31:0]           ld_rdata,

  // Word port of the partition
  input  logic                  quad_q_valid,
  input  logic [WORD_BITS-1:0]  quad_q_data,
  input  logic [1:0]            quad_q_chan,
  input  logic                  quad_q_bank,
  input  logic                  quad_q_last,
  input  logic                  quad_q_trunc,
  output logic                  quad_q_credit,

  // Words toward the assembler
  output logic                  word_push,
  input  logic                  word_pop,
  output logic [WORD_BITS-1:0]  word_data,
  output logic [1:0]            word_chan,
  output logic                  word_bank,
  output logic                  word_last,
  output logic                  word_trunc
);

  // ---------------------------------------------------------------
  // Event broadcast and load requests
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_ev_start <= 1'b0;
      quad_ld_valid <= 1'b0;
    end else begin
      quad_ev_start <= ev_start;
      quad_ld_valid <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    quad_ev_roi_start <= ev_roi_start;
    quad_ev_roi_len   <= ev_roi_len;
    quad_ev_bank      <= ev_bank;
    quad_ld_write     <= ld_write;
    quad_ld_kind      <= ld_kind;
    quad_ld_addr      <= ld_addr;
    quad_ld_wdata     <= ld_wdata;
  end

  // ---------------------------------------------------------------
  // Status and load responses
  // ---------------------------------------------------------------

  // Status resets to the safe side: not idle, queues not low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      roi_busy  <= 1'b0;
      idle      <= 1'b0;
      queue_low <= 1'b0;
      ld_done   <= 1'b0;
    end else begin
      roi_busy  <= quad_roi_busy;
      idle      <= quad_idle;
      queue_low <= quad_low;
      ld_done   <= quad_ld_done;
    end
  end

  always_ff @(posedge clk) begin
    ld_rdata <= quad_ld_rdata;
  end

  // ---------------------------------------------------------------
  // Word buffer
  // ---------------------------------------------------------------

  // The partition holds one credit per entry, so a word on the pins
  // always finds a free entry and is written straight into it.
  localparam int ENTRY_BITS = WORD_BITS + 5;

  logic [ENTRY_BITS-1:0] entry [SLICE_DEPTH];
  logic [1:0]            write_ptr;
  logic [1:0]            read_ptr;

  always_ff @(posedge clk) begin
    if (quad_q_valid) begin
      entry[write_ptr] <= {quad_q_trunc, quad_q_last, quad_q_bank, quad_q_chan, quad_q_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr     <= '0;
      read_ptr      <= '0;
      word_push     <= 1'b0;
      quad_q_credit <= 1'b0;
    end else begin
      if (quad_q_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (word_pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      word_push     <= quad_q_valid;
      quad_q_credit <= word_pop;
    end
  end

  assign {word_trunc, word_last, word_bank, word_chan, word_data} = entry[read_ptr];

endmodule
