// ----------------------------------------------------------------
// wfc_apb.sv    APB3 register block, pclk side of the crossing
// ----------------------------------------------------------------

module wfc_apb
  import wfc_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        clk_rst_n,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Request toward the clk domain, held while cross_req is high
  output logic        cross_req,
  output logic        cross_tag,
  output logic        cross_write,
  output logic [6:0]  cross_addr,
  output logic [13:0] cross_cell,
  output logic [31:0] cross_wdata,

  // Acknowledge and state from the clk domain
  input  logic        cross_ack,
  input  logic        cross_ack_tag,
  input  logic [31:0] cross_rdata,
  input  logic        cross_error,
  input  logic        cross_alive
);

  // Word addresses (byte address bits 11:2)
  localparam logic [9:0] WORD_ID       = 10'h000;
  localparam logic [9:0] WORD_CTRL     = 10'h001;
  localparam logic [9:0] WORD_STATUS   = 10'h002;
  localparam logic [9:0] WORD_CODER    = 10'h003;
  localparam logic [9:0] WORD_EVENTS   = 10'h004;
  localparam logic [9:0] WORD_TRUNCS   = 10'h005;
  localparam logic [7:0] WORD_DROP     = 8'h02;
  localparam logic [9:0] WORD_CAL_ADDR = 10'h00C;
  localparam logic [9:0] WORD_CAL_DATA = 10'h00D;
  localparam logic [6:0] WORD_TAP_A    = 7'h08;
  localparam logic [6:0] WORD_TAP_B    = 7'h0A;

  // ---------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------

  logic ack_sync;
  logic alive_sync;
  logic alive_seen;

  // The acknowledge carries clk-domain state, which this domain's reset
  // does not change, so its synchronizer has no reset.
  wfc_sync u_sync_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (cross_ack),
    .q     (ack_sync)
  );

  // The out-of-reset flag is cleared by the raw rst_n, so that even a
  // pulse shorter than a pclk period is seen here. presetn leaves it
  // alone, and an access right after presetn sees the clk domain as it
  // is. cross_alive is still low when rst_n rises, so the release is
  // clean.
  wfc_sync u_sync_alive (
    .clk   (pclk),
    .rst_n (clk_rst_n),
    .d     (cross_alive),
    .q     (alive_sync)
  );

  // The clear above falls at any time against pclk, so alive_sync is
  // synchronized again before any decision reads it. Every register of
  // the transfer then sees the same value at the same edge. No reset,
  // for the same reason as above.
  wfc_sync u_sync_seen (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (alive_sync),
    .q     (alive_seen)
  );

  // ---------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------

  // Decoded from the pins in the setup cycle, so that registers of
  // this domain and immediate errors answer in the first access cycle.
  logic [9:0] word;
  logic       aligned;
  logic       is_id;
  logic       is_cal_addr;
  logic       is_tap;
  logic       is_clk_ro;
  logic       is_clk_rw;
  logic       is_local;
  logic       is_bad;

  assign word    = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'b00;

  assign is_id       = word == WORD_ID;
  assign is_cal_addr = word == WORD_CAL_ADDR;

  assign is_tap = (word[9:3] == WORD_TAP_A || word[9:3] == WORD_TAP_B)
               && 32'(word[2:0]) < FIT_TAPS;

  assign is_clk_ro = word == WORD_STATUS
                  || word == WORD_EVENTS
                  || word == WORD_TRUNCS
                  || word[9:2] == WORD_DROP;

  assign is_clk_rw = word == WORD_CTRL
                  || word == WORD_CODER
                  || word == WORD_CAL_DATA
                  || is_tap;

  assign is_local = is_id || is_cal_addr;

  assign is_bad = !aligned
               || !(is_local || is_clk_ro || is_clk_rw)
               || (apb_pwrite && (is_id || is_clk_ro));

  // ---------------------------------------------------------------
  // Response capture
  // ---------------------------------------------------------------

  // The acknowledge's tag and error go only into these registers,
  // enabled by the synchronized acknowledge, and are compared one
  // cycle later. The read data goes the same way into apb_prdata, and
  // the clk side returns it as 0 for writes and errors.
  logic ack_held;
  logic response_tag;
  logic response_error;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ack_held <= 1'b0;
    end else begin
      ack_held <= ack_sync;
    end
  end

  always_ff @(posedge pclk) begin
    if (ack_sync) begin
      response_tag   <= cross_ack_tag;
      response_error <= cross_error;
    end
  end

  // ---------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------

  logic        waiting;
  logic        answered;
  logic        start;
  logic        raise;
  logic        own_ack;
  logic [13:0] cal_addr;

  // A transfer is taken in its setup cycle, or in an access cycle whose
  // setup cycle fell into this domain's reset, so apb_penable is not
  // needed.
  assign start = apb_psel && !apb_pready && !waiting;

  // A new request waits until the last acknowledge has fallen
  assign raise = start && !is_bad && !is_local && alive_seen && !ack_sync;

  assign own_ack = ack_held && response_tag == cross_tag;

  // CAL_ADDR steps one cycle after the access, from the response
  // registers.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      waiting     <= 1'b0;
      answered    <= 1'b0;
      cross_req   <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      cal_addr    <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      answered    <= 1'b0;
      if (answered && !apb_pslverr && cross_addr == WORD_CAL_DATA[6:0]) begin
        cal_addr <= cal_addr + 14'd1;
      end
      if (start) begin
        if (is_bad) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
        end else if (is_id) begin
          apb_pready <= 1'b1;
          apb_prdata <= ID_VALUE;
        end else if (is_cal_addr) begin
          apb_pready <= 1'b1;
          apb_prdata <= apb_pwrite ? 32'd0 : 32'(cal_addr);
          if (apb_pwrite) begin
            cal_addr <= apb_pwdata[13:0];
          end
        end else if (!alive_seen) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
        end else if (raise) begin
          waiting   <= 1'b1;
          cross_req <= 1'b1;
        end
      end else if (waiting) begin
        if (!alive_seen) begin
          waiting     <= 1'b0;
          cross_req   <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
        end else if (own_ack) begin
          waiting     <= 1'b0;
          answered    <= 1'b1;
          cross_req   <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= response_error;
        end else if (ack_sync) begin
          apb_prdata <= cross_rdata;
        end
      end
    end
  end

  // Request fields, stable from the rise of cross_req until its fall.
  // The tag is the opposite of the last one that the clk side took, so
  // after presetn the next request never matches a request that the
  // clk side may still be finishing.
  always_ff @(posedge pclk) begin
    if (raise) begin
      cross_tag   <= !cross_ack_tag;
      cross_write <= apb_pwrite;
      cross_addr  <= word[6:0];
      cross_cell  <= cal_addr;
      cross_wdata <= apb_pwdata;
    end
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  always @(posedge pclk) begin
    if (rst_n) begin
      if (raise) begin
        assert (!cross_req);
      end
    end
  end

endmodule
