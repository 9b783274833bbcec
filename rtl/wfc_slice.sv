// ----------------------------------------------------------------
// wfc_slice.sv    Register slice and word buffer above a partition
// ----------------------------------------------------------------

module wfc_slice
  import wfc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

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
  input  logic                  quad_busy,
  input  logic                  quad_idle,
  input  logic                  quad_low,
  input  logic                  quad_quiet,
  output logic                  busy,
  output logic                  idle,
  output logic                  queue_low,
  output logic                  adc_quiet,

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

  // The partition reads the event fields only with ev_start and the
  // load fields only with ld_valid, so both groups hold between them.
  logic event_gclk;
  logic load_gclk;

  wfc_cg u_cg_event (
    .clk         (clk),
    .enable      (ev_start),
    .test_enable (scan_en),
    .gclk        (event_gclk)
  );

  wfc_cg u_cg_load (
    .clk         (clk),
    .enable      (ld_valid),
    .test_enable (scan_en),
    .gclk        (load_gclk)
  );

  always_ff @(posedge event_gclk) begin
    quad_ev_roi_start <= ev_roi_start;
    quad_ev_roi_len   <= ev_roi_len;
    quad_ev_bank      <= ev_bank;
  end

  always_ff @(posedge load_gclk) begin
    quad_ld_write <= ld_write;
    quad_ld_kind  <= ld_kind;
    quad_ld_addr  <= ld_addr;
    quad_ld_wdata <= ld_wdata;
  end

  // ---------------------------------------------------------------
  // Status and load responses
  // ---------------------------------------------------------------

  // Status resets to the safe side: not idle, queues not low, ADC
  // not quiet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      idle      <= 1'b0;
      queue_low <= 1'b0;
      adc_quiet <= 1'b0;
      ld_done   <= 1'b0;
    end else begin
      busy      <= quad_busy;
      idle      <= quad_idle;
      queue_low <= quad_low;
      adc_quiet <= quad_quiet;
      ld_done   <= quad_ld_done;
    end
  end

  // Read data is taken with the partition's done and read only with
  // the registered done
  logic rdata_gclk;

  wfc_cg u_cg_rdata (
    .clk         (clk),
    .enable      (quad_ld_done),
    .test_enable (scan_en),
    .gclk        (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    ld_rdata <= quad_ld_rdata;
  end

  // ---------------------------------------------------------------
  // Word buffer
  // ---------------------------------------------------------------

  // The partition holds one credit per entry, so a word on the pins
  // always finds a free entry and is written straight into it.
  localparam int ENTRY_BITS = WORD_BITS + 5;

  logic [SLICE_DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [1:0]            write_ptr;
  logic [1:0]            read_ptr;

  logic [SLICE_DEPTH-1:0] entry_gclk;

  for (genvar i = 0; i < SLICE_DEPTH; i++) begin : g_entry
    wfc_cg u_cg_entry (
      .clk         (clk),
      .enable      (quad_q_valid && write_ptr == 2'(i)),
      .test_enable (scan_en),
      .gclk        (entry_gclk[i])
    );

    always_ff @(posedge entry_gclk[i]) begin
      if (quad_q_valid && write_ptr == 2'(i)) begin
        entry[i] <= {quad_q_trunc, quad_q_last, quad_q_bank, quad_q_chan, quad_q_data};
      end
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
