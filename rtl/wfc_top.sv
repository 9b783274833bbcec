// ----------------------------------------------------------------
// wfc_top.sv    Hooghly-WFC top: partitions, assembler, stream, APB
// ----------------------------------------------------------------

module wfc_top
  import wfc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            pclk,
  input  logic                            presetn,

  // ADC channels
  input  logic [CHANNELS*SAMPLE_BITS-1:0] adc_sample,
  input  logic [CHANNELS*CELL_BITS-1:0]   adc_cell,
  input  logic [CHANNELS-1:0]             adc_valid,

  // Event start
  input  logic                            evt_start,
  input  logic [CELL_BITS-1:0]            evt_roi_start,
  input  logic [ROI_BITS-1:0]             evt_roi_len,
  output logic                            evt_ready,

  // Stream
  output logic [WORD_BITS-1:0]            m_axis_tdata,
  output logic                            m_axis_tvalid,
  output logic                            m_axis_tlast,
  input  logic                            m_axis_tready,

  // Pass-through
  input  logic [95:0]                     trig_in_data,
  input  logic                            trig_in_valid,
  output logic [95:0]                     trig_out_data,
  output logic                            trig_out_valid,

  // APB3
  input  logic                            apb_psel,
  input  logic                            apb_penable,
  input  logic                            apb_pwrite,
  input  logic [11:0]                     apb_paddr,
  input  logic [31:0]                     apb_pwdata,
  output logic [31:0]                     apb_prdata,
  output logic                            apb_pready,
  output logic                            apb_pslverr,

  // Scan
  input  logic                            scan_en,
  input  logic                            scan_mode,
  input  logic [18:0]                     scan_in,
  output logic [18:0]                     scan_out
);

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  logic rst_clk_n;
  logic rst_pclk_n;

  wfc_rstsync u_rst_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_clk_n)
  );

  wfc_rstsync u_rst_pclk (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_pclk_n)
  );

  // ---------------------------------------------------------------
  // Nets between the units
  // ---------------------------------------------------------------

  // Event broadcast
  logic                       ev_start;
  logic [CELL_BITS-1:0]       ev_roi_start;
  logic [ROI_BITS-1:0]        ev_roi_len;
  logic [BANK_BITS-1:0]       ev_bank;
  logic [15:0]                event_count;

  // Partition status, registered in the slices
  logic [QUADS-1:0]           busy;
  logic [QUADS-1:0]           idle;
  logic [QUADS-1:0]           queue_low;
  logic [QUADS-1:0]           adc_quiet;

  // Load bus
  logic [QUADS-1:0]           ld_valid;
  logic                       ld_write;
  logic [1:0]                 ld_kind;
  logic [11:0]                ld_addr;
  logic [31:0]                ld_wdata;
  logic [QUADS-1:0]           ld_done;
  logic [QUADS*32-1:0]        ld_rdata;

  // Slice words toward the assembler
  logic [QUADS-1:0]           word_push;
  logic [QUADS-1:0]           word_pop;
  logic [QUADS*WORD_BITS-1:0] word_data;
  logic [QUADS*2-1:0]         word_chan;
  logic [QUADS-1:0]           word_bank;
  logic [QUADS-1:0]           word_last;
  logic [QUADS-1:0]           word_trunc;

  // Partition pins
  logic [QUADS-1:0]           quad_ev_start;
  logic [QUADS*CELL_BITS-1:0] quad_ev_roi_start;
  logic [QUADS*ROI_BITS-1:0]  quad_ev_roi_len;
  logic [QUADS-1:0]           quad_ev_bank;
  logic [QUADS-1:0]           quad_busy;
  logic [QUADS-1:0]           quad_idle;
  logic [QUADS-1:0]           quad_low;
  logic [QUADS-1:0]           quad_quiet;
  logic [QUADS-1:0]           quad_ld_valid;
  logic [QUADS-1:0]           quad_ld_write;
  logic [QUADS*2-1:0]         quad_ld_kind;
  logic [QUADS*12-1:0]        quad_ld_addr;
  logic [QUADS*32-1:0]        quad_ld_wdata;
  logic [QUADS-1:0]           quad_ld_done;
  logic [QUADS*32-1:0]        quad_ld_rdata;
  logic [QUADS-1:0]           quad_q_valid;
  logic [QUADS-1:0]           quad_q_credit;
  logic [QUADS*WORD_BITS-1:0] quad_q_data;
  logic [QUADS*2-1:0]         quad_q_chan;
  logic [QUADS-1:0]           quad_q_bank;
  logic [QUADS-1:0]           quad_q_last;
  logic [QUADS-1:0]           quad_q_trunc;

  // Banks
  logic [BANKS-1:0]           bank_close;
  logic                       bank_free;
  logic [BANK_BITS-1:0]       bank_free_id;
  logic [BANKS-1:0]           bank_open;
  logic [BANK_BITS-1:0]       head_bank;
  logic [1:0]                 head_index;
  logic [WORD_BITS-1:0]       head_word;
  logic [BANK_BITS-1:0]       count_bank;
  logic [CHANNELS*5-1:0]      counts;
  logic                       wr_en;
  logic                       wr_sram;
  logic [SRAM_BITS-1:0]       wr_addr;
  logic [WORD_BITS-1:0]       wr_data;
  logic                       wr_close;
  logic [SRAMS-1:0]           post_hold;
  logic                       posted_idle;
  logic                       rd_en;
  logic                       rd_sram;
  logic [SRAM_BITS-1:0]       rd_addr;
  logic [WORD_BITS-1:0]       rd_data0;
  logic [WORD_BITS-1:0]       rd_data1;

  // Control and status
  logic                       load_mode;
  logic                       stopped;
  logic [17:0]                coder;
  logic                       trunc_seen;

  // Register crossing
  logic                       cross_req;
  logic                       cross_tag;
  logic                       cross_write;
  logic [6:0]                 cross_addr;
  logic [13:0]                cross_cell;
  logic [31:0]                cross_wdata;
  logic                       cross_ack;
  logic                       cross_ack_tag;
  logic [31:0]                cross_rdata;
  logic                       cross_error;
  logic                       cross_alive;

  // ---------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------

  wfc_quad u_quad0 (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .adc_sample   (adc_sample[47:0]),
    .adc_cell     (adc_cell[39:0]),
    .adc_valid    (adc_valid[3:0]),
    .ev_start     (quad_ev_start[0]),
    .ev_roi_start (quad_ev_roi_start[9:0]),
    .ev_roi_len   (quad_ev_roi_len[10:0]),
    .ev_bank      (quad_ev_bank[0]),
    .q_busy       (quad_busy[0]),
    .q_idle       (quad_idle[0]),
    .q_low        (quad_low[0]),
    .q_quiet      (quad_quiet[0]),
    .ld_valid     (quad_ld_valid[0]),
    .ld_write     (quad_ld_write[0]),
    .ld_kind      (quad_ld_kind[1:0]),
    .ld_addr      (quad_ld_addr[11:0]),
    .ld_wdata     (quad_ld_wdata[31:0]),
    .ld_done      (quad_ld_done[0]),
    .ld_rdata     (quad_ld_rdata[31:0]),
    .q_valid      (quad_q_valid[0]),
    .q_credit     (quad_q_credit[0]),
    .q_data       (quad_q_data[63:0]),
    .q_chan       (quad_q_chan[1:0]),
    .q_bank       (quad_q_bank[0]),
    .q_last       (quad_q_last[0]),
    .q_trunc      (quad_q_trunc[0])
  );

  wfc_quad u_quad1 (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .adc_sample   (adc_sample[95:48]),
    .adc_cell     (adc_cell[79:40]),
    .adc_valid    (adc_valid[7:4]),
    .ev_start     (quad_ev_start[1]),
    .ev_roi_start (quad_ev_roi_start[19:10]),
    .ev_roi_len   (quad_ev_roi_len[21:11]),
    .ev_bank      (quad_ev_bank[1]),
    .q_busy       (quad_busy[1]),
    .q_idle       (quad_idle[1]),
    .q_low        (quad_low[1]),
    .q_quiet      (quad_quiet[1]),
    .ld_valid     (quad_ld_valid[1]),
    .ld_write     (quad_ld_write[1]),
    .ld_kind      (quad_ld_kind[3:2]),
    .ld_addr      (quad_ld_addr[23:12]),
    .ld_wdata     (quad_ld_wdata[63:32]),
    .ld_done      (quad_ld_done[1]),
    .ld_rdata     (quad_ld_rdata[63:32]),
    .q_valid      (quad_q_valid[1]),
    .q_credit     (quad_q_credit[1]),
    .q_data       (quad_q_data[127:64]),
    .q_chan       (quad_q_chan[3:2]),
    .q_bank       (quad_q_bank[1]),
    .q_last       (quad_q_last[1]),
    .q_trunc      (quad_q_trunc[1])
  );

  wfc_quad u_quad2 (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .adc_sample   (adc_sample[143:96]),
    .adc_cell     (adc_cell[119:80]),
    .adc_valid    (adc_valid[11:8]),
    .ev_start     (quad_ev_start[2]),
    .ev_roi_start (quad_ev_roi_start[29:20]),
    .ev_roi_len   (quad_ev_roi_len[32:22]),
    .ev_bank      (quad_ev_bank[2]),
    .q_busy       (quad_busy[2]),
    .q_idle       (quad_idle[2]),
    .q_low        (quad_low[2]),
    .q_quiet      (quad_quiet[2]),
    .ld_valid     (quad_ld_valid[2]),
    .ld_write     (quad_ld_write[2]),
    .ld_kind      (quad_ld_kind[5:4]),
    .ld_addr      (quad_ld_addr[35:24]),
    .ld_wdata     (quad_ld_wdata[95:64]),
    .ld_done      (quad_ld_done[2]),
    .ld_rdata     (quad_ld_rdata[95:64]),
    .q_valid      (quad_q_valid[2]),
    .q_credit     (quad_q_credit[2]),
    .q_data       (quad_q_data[191:128]),
    .q_chan       (quad_q_chan[5:4]),
    .q_bank       (quad_q_bank[2]),
    .q_last       (quad_q_last[2]),
    .q_trunc      (quad_q_trunc[2])
  );

  wfc_quad u_quad3 (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .adc_sample   (adc_sample[191:144]),
    .adc_cell     (adc_cell[159:120]),
    .adc_valid    (adc_valid[15:12]),
    .ev_start     (quad_ev_start[3]),
    .ev_roi_start (quad_ev_roi_start[39:30]),
    .ev_roi_len   (quad_ev_roi_len[43:33]),
    .ev_bank      (quad_ev_bank[3]),
    .q_busy       (quad_busy[3]),
    .q_idle       (quad_idle[3]),
    .q_low        (quad_low[3]),
    .q_quiet      (quad_quiet[3]),
    .ld_valid     (quad_ld_valid[3]),
    .ld_write     (quad_ld_write[3]),
    .ld_kind      (quad_ld_kind[7:6]),
    .ld_addr      (quad_ld_addr[47:36]),
    .ld_wdata     (quad_ld_wdata[127:96]),
    .ld_done      (quad_ld_done[3]),
    .ld_rdata     (quad_ld_rdata[127:96]),
    .q_valid      (quad_q_valid[3]),
    .q_credit     (quad_q_credit[3]),
    .q_data       (quad_q_data[255:192]),
    .q_chan       (quad_q_chan[7:6]),
    .q_bank       (quad_q_bank[3]),
    .q_last       (quad_q_last[3]),
    .q_trunc      (quad_q_trunc[3])
  );

  // Top chains are stitched in the layout
  assign scan_out[18:16] = 3'b000;

  // ---------------------------------------------------------------
  // Partition slices
  // ---------------------------------------------------------------

  wfc_slice u_slice0 (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .scan_en           (scan_en),
    .ev_start          (ev_start),
    .ev_roi_start      (ev_roi_start),
    .ev_roi_len        (ev_roi_len),
    .ev_bank           (ev_bank[0]),
    .quad_ev_start     (quad_ev_start[0]),
    .quad_ev_roi_start (quad_ev_roi_start[9:0]),
    .quad_ev_roi_len   (quad_ev_roi_len[10:0]),
    .quad_ev_bank      (quad_ev_bank[0]),
    .quad_busy         (quad_busy[0]),
    .quad_idle         (quad_idle[0]),
    .quad_low          (quad_low[0]),
    .quad_quiet        (quad_quiet[0]),
    .busy              (busy[0]),
    .idle              (idle[0]),
    .queue_low         (queue_low[0]),
    .adc_quiet         (adc_quiet[0]),
    .ld_valid          (ld_valid[0]),
    .ld_write          (ld_write),
    .ld_kind           (ld_kind),
    .ld_addr           (ld_addr),
    .ld_wdata          (ld_wdata),
    .quad_ld_valid     (quad_ld_valid[0]),
    .quad_ld_write     (quad_ld_write[0]),
    .quad_ld_kind      (quad_ld_kind[1:0]),
    .quad_ld_addr      (quad_ld_addr[11:0]),
    .quad_ld_wdata     (quad_ld_wdata[31:0]),
    .quad_ld_done      (quad_ld_done[0]),
    .quad_ld_rdata     (quad_ld_rdata[31:0]),
    .ld_done           (ld_done[0]),
    .ld_rdata          (ld_rdata[31:0]),
    .quad_q_valid      (quad_q_valid[0]),
    .quad_q_data       (quad_q_data[63:0]),
    .quad_q_chan       (quad_q_chan[1:0]),
    .quad_q_bank       (quad_q_bank[0]),
    .quad_q_last       (quad_q_last[0]),
    .quad_q_trunc      (quad_q_trunc[0]),
    .quad_q_credit     (quad_q_credit[0]),
    .word_push         (word_push[0]),
    .word_pop          (word_pop[0]),
    .word_data         (word_data[63:0]),
    .word_chan         (word_chan[1:0]),
    .word_bank         (word_bank[0]),
    .word_last         (word_last[0]),
    .word_trunc        (word_trunc[0])
  );

  wfc_slice u_slice1 (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .scan_en           (scan_en),
    .ev_start          (ev_start),
    .ev_roi_start      (ev_roi_start),
    .ev_roi_len        (ev_roi_len),
    .ev_bank           (ev_bank[0]),
    .quad_ev_start     (quad_ev_start[1]),
    .quad_ev_roi_start (quad_ev_roi_start[19:10]),
    .quad_ev_roi_len   (quad_ev_roi_len[21:11]),
    .quad_ev_bank      (quad_ev_bank[1]),
    .quad_busy         (quad_busy[1]),
    .quad_idle         (quad_idle[1]),
    .quad_low          (quad_low[1]),
    .quad_quiet        (quad_quiet[1]),
    .busy              (busy[1]),
    .idle              (idle[1]),
    .queue_low         (queue_low[1]),
    .adc_quiet         (adc_quiet[1]),
    .ld_valid          (ld_valid[1]),
    .ld_write          (ld_write),
    .ld_kind           (ld_kind),
    .ld_addr           (ld_addr),
    .ld_wdata          (ld_wdata),
    .quad_ld_valid     (quad_ld_valid[1]),
    .quad_ld_write     (quad_ld_write[1]),
    .quad_ld_kind      (quad_ld_kind[3:2]),
    .quad_ld_addr      (quad_ld_addr[23:12]),
    .quad_ld_wdata     (quad_ld_wdata[63:32]),
    .quad_ld_done      (quad_ld_done[1]),
    .quad_ld_rdata     (quad_ld_rdata[63:32]),
    .ld_done           (ld_done[1]),
    .ld_rdata          (ld_rdata[63:32]),
    .quad_q_valid      (quad_q_valid[1]),
    .quad_q_data       (quad_q_data[127:64]),
    .quad_q_chan       (quad_q_chan[3:2]),
    .quad_q_bank       (quad_q_bank[1]),
    .quad_q_last       (quad_q_last[1]),
    .quad_q_trunc      (quad_q_trunc[1]),
    .quad_q_credit     (quad_q_credit[1]),
    .word_push         (word_push[1]),
    .word_pop          (word_pop[1]),
    .word_data         (word_data[127:64]),
    .word_chan         (word_chan[3:2]),
    .word_bank         (word_bank[1]),
    .word_last         (word_last[1]),
    .word_trunc        (word_trunc[1])
  );

  wfc_slice u_slice2 (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .scan_en           (scan_en),
    .ev_start          (ev_start),
    .ev_roi_start      (ev_roi_start),
    .ev_roi_len        (ev_roi_len),
    .ev_bank           (ev_bank[0]),
    .quad_ev_start     (quad_ev_start[2]),
    .quad_ev_roi_start (quad_ev_roi_start[29:20]),
    .quad_ev_roi_len   (quad_ev_roi_len[32:22]),
    .quad_ev_bank      (quad_ev_bank[2]),
    .quad_busy         (quad_busy[2]),
    .quad_idle         (quad_idle[2]),
    .quad_low          (quad_low[2]),
    .quad_quiet        (quad_quiet[2]),
    .busy              (busy[2]),
    .idle              (idle[2]),
    .queue_low         (queue_low[2]),
    .adc_quiet         (adc_quiet[2]),
    .ld_valid          (ld_valid[2]),
    .ld_write          (ld_write),
    .ld_kind           (ld_kind),
    .ld_addr           (ld_addr),
    .ld_wdata          (ld_wdata),
    .quad_ld_valid     (quad_ld_valid[2]),
    .quad_ld_write     (quad_ld_write[2]),
    .quad_ld_kind      (quad_ld_kind[5:4]),
    .quad_ld_addr      (quad_ld_addr[35:24]),
    .quad_ld_wdata     (quad_ld_wdata[95:64]),
    .quad_ld_done      (quad_ld_done[2]),
    .quad_ld_rdata     (quad_ld_rdata[95:64]),
    .ld_done           (ld_done[2]),
    .ld_rdata          (ld_rdata[95:64]),
    .quad_q_valid      (quad_q_valid[2]),
    .quad_q_data       (quad_q_data[191:128]),
    .quad_q_chan       (quad_q_chan[5:4]),
    .quad_q_bank       (quad_q_bank[2]),
    .quad_q_last       (quad_q_last[2]),
    .quad_q_trunc      (quad_q_trunc[2]),
    .quad_q_credit     (quad_q_credit[2]),
    .word_push         (word_push[2]),
    .word_pop          (word_pop[2]),
    .word_data         (word_data[191:128]),
    .word_chan         (word_chan[5:4]),
    .word_bank         (word_bank[2]),
    .word_last         (word_last[2]),
    .word_trunc        (word_trunc[2])
  );

  wfc_slice u_slice3 (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .scan_en           (scan_en),
    .ev_start          (ev_start),
    .ev_roi_start      (ev_roi_start),
    .ev_roi_len        (ev_roi_len),
    .ev_bank           (ev_bank[0]),
    .quad_ev_start     (quad_ev_start[3]),
    .quad_ev_roi_start (quad_ev_roi_start[39:30]),
    .quad_ev_roi_len   (quad_ev_roi_len[43:33]),
    .quad_ev_bank      (quad_ev_bank[3]),
    .quad_busy         (quad_busy[3]),
    .quad_idle         (quad_idle[3]),
    .quad_low          (quad_low[3]),
    .quad_quiet        (quad_quiet[3]),
    .busy              (busy[3]),
    .idle              (idle[3]),
    .queue_low         (queue_low[3]),
    .adc_quiet         (adc_quiet[3]),
    .ld_valid          (ld_valid[3]),
    .ld_write          (ld_write),
    .ld_kind           (ld_kind),
    .ld_addr           (ld_addr),
    .ld_wdata          (ld_wdata),
    .quad_ld_valid     (quad_ld_valid[3]),
    .quad_ld_write     (quad_ld_write[3]),
    .quad_ld_kind      (quad_ld_kind[7:6]),
    .quad_ld_addr      (quad_ld_addr[47:36]),
    .quad_ld_wdata     (quad_ld_wdata[127:96]),
    .quad_ld_done      (quad_ld_done[3]),
    .quad_ld_rdata     (quad_ld_rdata[127:96]),
    .ld_done           (ld_done[3]),
    .ld_rdata          (ld_rdata[127:96]),
    .quad_q_valid      (quad_q_valid[3]),
    .quad_q_data       (quad_q_data[255:192]),
    .quad_q_chan       (quad_q_chan[7:6]),
    .quad_q_bank       (quad_q_bank[3]),
    .quad_q_last       (quad_q_last[3]),
    .quad_q_trunc      (quad_q_trunc[3]),
    .quad_q_credit     (quad_q_credit[3]),
    .word_push         (word_push[3]),
    .word_pop          (word_pop[3]),
    .word_data         (word_data[255:192]),
    .word_chan         (word_chan[7:6]),
    .word_bank         (word_bank[3]),
    .word_last         (word_last[3]),
    .word_trunc        (word_trunc[3])
  );

  // ---------------------------------------------------------------
  // Event control, assembler and output buffer
  // ---------------------------------------------------------------

  wfc_evctl u_evctl (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .evt_start     (evt_start),
    .evt_roi_start (evt_roi_start),
    .evt_roi_len   (evt_roi_len),
    .evt_ready     (evt_ready),
    .busy          (busy),
    .queue_low     (queue_low),
    .adc_quiet     (adc_quiet),
    .load_mode     (load_mode),
    .stopped       (stopped),
    .event_count   (event_count),
    .bank_free     (bank_free),
    .bank_free_id  (bank_free_id),
    .bank_open     (bank_open),
    .posted_idle   (posted_idle),
    .ev_start      (ev_start),
    .ev_roi_start  (ev_roi_start),
    .ev_roi_len    (ev_roi_len),
    .ev_bank       (ev_bank)
  );

  wfc_asm u_asm (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .scan_en       (scan_en),
    .word_push     (word_push),
    .word_pop      (word_pop),
    .word_data     (word_data),
    .word_chan     (word_chan),
    .word_bank     (word_bank),
    .word_last     (word_last),
    .word_trunc    (word_trunc),
    .queue_low     (queue_low),
    .ev_start      (ev_start),
    .ev_roi_start  (ev_roi_start),
    .ev_roi_len    (ev_roi_len),
    .ev_bank       (ev_bank),
    .event_count   (event_count),
    .bank_open     (bank_open),
    .coder         (coder),
    .trunc_seen    (trunc_seen),
    .wr_en         (wr_en),
    .wr_sram       (wr_sram),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_close      (wr_close),
    .head_bank     (head_bank),
    .head_index    (head_index),
    .head_word     (head_word),
    .count_bank    (count_bank),
    .counts        (counts)
  );

  wfc_obuf u_obuf (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .wr_en       (wr_en),
    .wr_sram     (wr_sram),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_close    (wr_close),
    .post_hold   (post_hold),
    .posted_idle (posted_idle),
    .bank_close  (bank_close),
    .rd_en       (rd_en),
    .rd_sram     (rd_sram),
    .rd_addr     (rd_addr),
    .rd_data0    (rd_data0),
    .rd_data1    (rd_data1)
  );

  // ---------------------------------------------------------------
  // Stream output
  // ---------------------------------------------------------------

  wfc_axis u_axis (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .scan_en       (scan_en),
    .bank_close    (bank_close),
    .bank_free     (bank_free),
    .bank_free_id  (bank_free_id),
    .head_bank     (head_bank),
    .head_index    (head_index),
    .head_word     (head_word),
    .count_bank    (count_bank),
    .counts        (counts),
    .post_hold     (post_hold),
    .rd_en         (rd_en),
    .rd_sram       (rd_sram),
    .rd_addr       (rd_addr),
    .rd_data0      (rd_data0),
    .rd_data1      (rd_data1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // ---------------------------------------------------------------
  // Registers and load path
  // ---------------------------------------------------------------

  wfc_apb u_apb (
    .pclk          (pclk),
    .rst_n         (rst_pclk_n),
    .clk_rst_n     (rst_n),
    .apb_psel      (apb_psel),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .cross_req     (cross_req),
    .cross_tag     (cross_tag),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_cell    (cross_cell),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_ack_tag (cross_ack_tag),
    .cross_rdata   (cross_rdata),
    .cross_error   (cross_error),
    .cross_alive   (cross_alive)
  );

  wfc_ldpath u_ldpath (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .pclk_rst_n    (rst_pclk_n),
    .cross_req     (cross_req),
    .cross_tag     (cross_tag),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_cell    (cross_cell),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_ack_tag (cross_ack_tag),
    .cross_rdata   (cross_rdata),
    .cross_error   (cross_error),
    .cross_alive   (cross_alive),
    .evt_ready     (evt_ready),
    .stopped       (stopped),
    .event_count   (event_count),
    .trunc_seen    (trunc_seen),
    .idle          (idle),
    .load_mode     (load_mode),
    .coder         (coder),
    .ld_valid      (ld_valid),
    .ld_write      (ld_write),
    .ld_kind       (ld_kind),
    .ld_addr       (ld_addr),
    .ld_wdata      (ld_wdata),
    .ld_done       (ld_done),
    .ld_rdata      (ld_rdata)
  );

  // ---------------------------------------------------------------
  // Pass-through
  // ---------------------------------------------------------------

  wfc_trig u_trig (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .in_data   (trig_in_data),
    .in_valid  (trig_in_valid),
    .out_data  (trig_out_data),
    .out_valid (trig_out_valid)
  );

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  // Banks whose words the stream has still to read, from their close
  // to their free pulse. Only the checks below use them.
  logic [BANKS-1:0]     bank_unread;
  logic [BANK_BITS-1:0] wr_bank;
  logic [BANK_BITS-1:0] rd_bank;

  assign wr_bank = wr_addr[SRAM_BITS-1 -: BANK_BITS];
  assign rd_bank = rd_addr[SRAM_BITS-1 -: BANK_BITS];

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      bank_unread <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_close[b]) begin
          bank_unread[b] <= 1'b1;
        end else if (bank_free && bank_free_id == BANK_BITS'(b)) begin
          bank_unread[b] <= 1'b0;
        end
      end
    end
  end

  // A word goes only to a bank whose event is open, the closing feature
  // word one cycle after the close, and never to a bank that still holds
  // words the stream has not read. A bank closes only once all its words
  // are in the SRAMs, so the check at the posted-write buffers' input
  // covers every SRAM write. The stream reads only closed banks.
  always @(posedge clk) begin
    if (rst_clk_n) begin
      if (wr_en) begin
        assert (bank_open[wr_bank] || wr_close);
        assert (!bank_unread[wr_bank]);
      end
      if (rd_en) begin
        assert (bank_unread[rd_bank]);
      end
    end
  end

endmodule
