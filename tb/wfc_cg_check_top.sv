// ----------------------------------------------------------------
// wfc_cg_check_top.sv    Register group clock gates of the top
// ----------------------------------------------------------------

// Connections of the check to one wfc_top instance, by name
`define WFC_CG_CHECK_TOP_PORTS(top) \
  .clk                (top.u_asm.clk), \
  .rst_n              (top.u_asm.rst_n), \
  .scan_en            (top.scan_en), \
  .slice_ev_start     ({top.u_slice3.ev_start, top.u_slice2.ev_start, \
                        top.u_slice1.ev_start, top.u_slice0.ev_start}), \
  .slice_ld_valid     ({top.u_slice3.ld_valid, top.u_slice2.ld_valid, \
                        top.u_slice1.ld_valid, top.u_slice0.ld_valid}), \
  .slice_ld_done      ({top.u_slice3.quad_ld_done, top.u_slice2.quad_ld_done, \
                        top.u_slice1.quad_ld_done, top.u_slice0.quad_ld_done}), \
  .slice_q_valid      ({top.u_slice3.quad_q_valid, top.u_slice2.quad_q_valid, \
                        top.u_slice1.quad_q_valid, top.u_slice0.quad_q_valid}), \
  .slice_write_ptr    ({top.u_slice3.write_ptr, top.u_slice2.write_ptr, \
                        top.u_slice1.write_ptr, top.u_slice0.write_ptr}), \
  .slice_event_gclk   ({top.u_slice3.event_gclk, top.u_slice2.event_gclk, \
                        top.u_slice1.event_gclk, top.u_slice0.event_gclk}), \
  .slice_load_gclk    ({top.u_slice3.load_gclk, top.u_slice2.load_gclk, \
                        top.u_slice1.load_gclk, top.u_slice0.load_gclk}), \
  .slice_rdata_gclk   ({top.u_slice3.rdata_gclk, top.u_slice2.rdata_gclk, \
                        top.u_slice1.rdata_gclk, top.u_slice0.rdata_gclk}), \
  .slice_entry_gclk   ({top.u_slice3.entry_gclk, top.u_slice2.entry_gclk, \
                        top.u_slice1.entry_gclk, top.u_slice0.entry_gclk}), \
  .word_pop           (top.u_asm.word_pop), \
  .word_valid         (top.u_asm.word_valid), \
  .asm_ev_start       (top.u_asm.ev_start), \
  .asm_ev_bank        (top.u_asm.ev_bank), \
  .word_channel       (top.u_asm.word_channel), \
  .channel_bank       (top.u_asm.channel_bank), \
  .word_gclk          (top.u_asm.word_gclk), \
  .write_gclk         (top.u_asm.write_gclk), \
  .channel_gclk       (top.u_asm.channel_gclk), \
  .header_gclk        (top.u_asm.header_gclk), \
  .count_gclk         (top.u_asm.count_gclk), \
  .wr_en              (top.u_obuf.wr_en), \
  .wr_sram            (top.u_obuf.wr_sram), \
  .rd_en              (top.u_obuf.rd_en), \
  .rd_sram            (top.u_obuf.rd_sram), \
  .write_slot         (top.u_obuf.write_slot), \
  .obuf_entry_gclk    (top.u_obuf.entry_gclk), \
  .obuf_rdata_gclk    (top.u_obuf.rdata_gclk), \
  .issue              (top.u_axis.issue), \
  .a_valid            (top.u_axis.a_valid), \
  .b_valid            (top.u_axis.b_valid), \
  .push               (top.u_axis.push), \
  .axis_write_ptr     (top.u_axis.write_ptr), \
  .a_gclk             (top.u_axis.a_gclk), \
  .b_gclk             (top.u_axis.b_gclk), \
  .c_gclk             (top.u_axis.c_gclk), \
  .axis_entry_gclk    (top.u_axis.entry_gclk)

module wfc_cg_check_top (
  input logic            clk,
  input logic            rst_n,
  input logic            scan_en,

  // Partition slices
  input logic [3:0]      slice_ev_start,
  input logic [3:0]      slice_ld_valid,
  input logic [3:0]      slice_ld_done,
  input logic [3:0]      slice_q_valid,
  input logic [3:0][1:0] slice_write_ptr,
  input logic [3:0]      slice_event_gclk,
  input logic [3:0]      slice_load_gclk,
  input logic [3:0]      slice_rdata_gclk,
  input logic [3:0][3:0] slice_entry_gclk,

  // Assembler
  input logic [3:0]      word_pop,
  input logic            word_valid,
  input logic            asm_ev_start,
  input logic [1:0]      asm_ev_bank,
  input logic [3:0]      word_channel,
  input logic [1:0]      channel_bank [16],
  input logic            word_gclk,
  input logic            write_gclk,
  input logic            channel_gclk,
  input logic [3:0]      header_gclk,
  input logic [3:0]      count_gclk,

  // Output buffer
  input logic            wr_en,
  input logic            wr_sram,
  input logic            rd_en,
  input logic            rd_sram,
  input logic [1:0][2:0] write_slot,
  input logic [1:0][7:0] obuf_entry_gclk,
  input logic [1:0]      obuf_rdata_gclk,

  // Stream output
  input logic            issue,
  input logic            a_valid,
  input logic            b_valid,
  input logic            push,
  input logic [1:0]      axis_write_ptr,
  input logic            a_gclk,
  input logic            b_gclk,
  input logic            c_gclk,
  input logic [3:0]      axis_entry_gclk
);

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------
  // Partition slices
  // ----------------------------------------------------------------

  for (genvar q = 0; q < 4; q++) begin : g_slice

    localparam string PLACE = q == 0 ? "u_slice0" : q == 1 ? "u_slice1" : q == 2 ? "u_slice2" : "u_slice3";

    wfc_cg_check_gate #(.PLACE(PLACE), .GATE("event gate")) u_event (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .condition   (slice_ev_start[q]),
      .source_gclk (1'b0),
      .gclk        (slice_event_gclk[q])
    );

    wfc_cg_check_gate #(.PLACE(PLACE), .GATE("load gate")) u_load (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .condition   (slice_ld_valid[q]),
      .source_gclk (1'b0),
      .gclk        (slice_load_gclk[q])
    );

    wfc_cg_check_gate #(.PLACE(PLACE), .GATE("read-data gate")) u_rdata (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .condition   (slice_ld_done[q]),
      .source_gclk (1'b0),
      .gclk        (slice_rdata_gclk[q])
    );

    for (genvar i = 0; i < 4; i++) begin : g_entry
      wfc_cg_check_gate #(.PLACE(PLACE), .GATE("entry gate"), .INDEX(i)) u_entry (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .condition   (slice_q_valid[q] && slice_write_ptr[q] == 2'(i)),
        .source_gclk (1'b0),
        .gclk        (slice_entry_gclk[q][i])
      );
    end

  end

  // ----------------------------------------------------------------
  // Assembler
  // ----------------------------------------------------------------

  logic [1:0] word_bank;

  assign word_bank = channel_bank[word_channel];

  wfc_cg_check_gate #(.PLACE("u_asm"), .GATE("word gate")) u_word (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .condition   (word_pop != '0),
    .source_gclk (1'b0),
    .gclk        (word_gclk)
  );

  wfc_cg_check_gate #(.PLACE("u_asm"), .GATE("write gate")) u_write (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .condition   (word_valid),
    .source_gclk (1'b0),
    .gclk        (write_gclk)
  );

  wfc_cg_check_gate #(.PLACE("u_asm"), .GATE("channel gate")) u_channel (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .condition   (word_valid),
    .source_gclk (1'b0),
    .gclk        (channel_gclk)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank

    wfc_cg_check_gate #(.PLACE("u_asm"), .GATE("header gate"), .INDEX(b)) u_header (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .condition   (asm_ev_start && asm_ev_bank == 2'(b)),
      .source_gclk (1'b0),
      .gclk        (header_gclk[b])
    );

    wfc_cg_check_gate #(.PLACE("u_asm"), .GATE("count gate"), .INDEX(b)) u_count (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .condition   ((word_valid && word_bank == 2'(b)) || (asm_ev_start && asm_ev_bank == 2'(b))),
      .source_gclk (1'b0),
      .gclk        (count_gclk[b])
    );

  end

  // ----------------------------------------------------------------
  // Output buffer
  // ----------------------------------------------------------------

  for (genvar s = 0; s < 2; s++) begin : g_sram

    logic arrive;
    logic read;
    logic read_before = 1'b0;

    assign arrive = wr_en && wr_sram == 1'(s);
    assign read   = rd_en && rd_sram == 1'(s);

    always @(posedge clk)
      read_before <= read;

    for (genvar i = 0; i < 8; i++) begin : g_entry
      wfc_cg_check_gate #(.PLACE("u_obuf"), .GATE("entry gate"), .INDEX(s), .SLOT(i)) u_entry (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .condition   (arrive && write_slot[s] == 3'(i)),
        .source_gclk (1'b0),
        .gclk        (obuf_entry_gclk[s][i])
      );
    end

    wfc_cg_check_gate #(.PLACE("u_obuf"), .GATE("read-data gate"), .INDEX(s)) u_rdata (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .condition   (read_before),
      .source_gclk (1'b0),
      .gclk        (obuf_rdata_gclk[s])
    );

  end

  // ----------------------------------------------------------------
  // Stream output
  // ----------------------------------------------------------------

  wfc_cg_check_gate #(.PLACE("u_axis"), .GATE("stage gate a")) u_stage_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .condition   (issue),
    .source_gclk (1'b0),
    .gclk        (a_gclk)
  );

  wfc_cg_check_gate #(.PLACE("u_axis"), .GATE("stage gate b")) u_stage_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .condition   (a_valid),
    .source_gclk (1'b0),
    .gclk        (b_gclk)
  );

  wfc_cg_check_gate #(.PLACE("u_axis"), .GATE("stage gate c")) u_stage_c (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .condition   (b_valid),
    .source_gclk (1'b0),
    .gclk        (c_gclk)
  );

  for (genvar i = 0; i < 4; i++) begin : g_fifo
    wfc_cg_check_gate #(.PLACE("u_axis"), .GATE("entry gate"), .INDEX(i)) u_entry (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .condition   (push && axis_write_ptr == 2'(i)),
      .source_gclk (1'b0),
      .gclk        (axis_entry_gclk[i])
    );
  end

endmodule
