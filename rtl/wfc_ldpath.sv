// ----------------------------------------------------------------
// wfc_ldpath.sv    Load path, clk side of the register crossing
// ----------------------------------------------------------------

module wfc_ldpath
  import wfc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pclk_rst_n,

  // Request from the pclk domain, held while cross_req is high
  input  logic                 cross_req,
  input  logic                 cross_tag,
  input  logic                 cross_write,
  input  logic [6:0]           cross_addr,
  input  logic [13:0]          cross_cell,
  input  logic [31:0]          cross_wdata,

  // Acknowledge and state toward the pclk domain
  output logic                 cross_ack,
  output logic                 cross_ack_tag,
  output logic [31:0]          cross_rdata,
  output logic                 cross_error,
  output logic                 cross_alive,

  // Block state
  input  logic                 evt_ready,
  input  logic                 stopped,
  input  logic [15:0]          event_count,
  input  logic                 trunc_seen,
  input  logic [QUADS-1:0]     idle,
  output logic                 load_mode,
  output logic [17:0]          coder,

  // Partition load port, through the slices
  output logic [QUADS-1:0]     ld_valid,
  output logic                 ld_write,
  output logic [1:0]           ld_kind,
  output logic [11:0]          ld_addr,
  output logic [31:0]          ld_wdata,
  input  logic [QUADS-1:0]     ld_done,
  input  logic [QUADS*32-1:0]  ld_rdata
);

  // Word addresses (byte address bits 8:2)
  localparam logic [6:0] WORD_CTRL     = 7'h01;
  localparam logic [6:0] WORD_STATUS   = 7'h02;
  localparam logic [6:0] WORD_CODER    = 7'h03;
  localparam logic [6:0] WORD_EVENTS   = 7'h04;
  localparam logic [6:0] WORD_TRUNCS   = 7'h05;
  localparam logic [4:0] WORD_DROP     = 5'h02;
  localparam logic [6:0] WORD_CAL_DATA = 7'h0D;
  localparam logic [1:0] WORD_TAP      = 2'b10;

  localparam logic [17:0] CODER_RESET = {UMAX_RESET, GAMMA_STAR_RESET, K_RESET, GAMMA0_RESET};

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_TAKE,
    LOAD_WAIT,
    LOAD_ACK
  } load_state_t;

  // ---------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------

  logic req_sync;

  // No reset here, so that after a reset of this domain the request is
  // seen as it is, and a request still high is not taken for a new one.
  wfc_sync u_sync_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cross_req),
    .q     (req_sync)
  );

  // Rises one cycle after the synchronized reset ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_alive <= 1'b0;
    end else begin
      cross_alive <= 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Status and counters
  // ---------------------------------------------------------------

  logic        load_active;
  logic [15:0] trunc_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      trunc_count <= '0;
    end else begin
      load_active <= load_mode && stopped && idle == '1;
      if (trunc_seen) begin
        trunc_count <= trunc_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------

  // A request is taken only after it has been seen low, which drops a
  // request left over from before a reset of this domain without
  // carrying it out. The pclk side has ended that access itself.
  load_state_t state;
  logic        armed;
  logic        take;
  logic        tag_now;
  logic        wanted;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [13:0] req_cell;
  logic [31:0] req_wdata;

  assign take = state == LOAD_IDLE && req_sync && armed;

  // The held fields go straight into these registers. The tag is taken
  // again in every cycle of the request, so that a request withdrawn
  // and raised anew is told apart.
  always_ff @(posedge clk) begin
    if (take) begin
      req_write <= cross_write;
      req_addr  <= cross_addr;
      req_cell  <= cross_cell;
      req_wdata <= cross_wdata;
    end
    if (req_sync) begin
      tag_now <= cross_tag;
    end
  end

  // Answer only the request that was taken, still high and never seen
  // low since.
  assign wanted = req_sync && !armed && tag_now == cross_ack_tag;

  // ---------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------

  logic [3:0] gamma0;
  logic [3:0] k_init;
  logic [3:0] gamma_star;
  logic [5:0] umax;
  logic [3:0] gamma_star_min;
  logic       coder_ok;
  logic       is_tap;
  logic       is_drop;
  logic       is_ctrl;
  logic       is_status;
  logic       is_events;
  logic       is_truncs;
  logic       is_coder;
  logic       is_cal;

  assign gamma0     = req_wdata[3:0];
  assign k_init     = req_wdata[7:4];
  assign gamma_star = req_wdata[11:8];
  assign umax       = req_wdata[17:12];

  assign gamma_star_min = (gamma0 < 4'd3) ? 4'd4 : gamma0 + 4'd1;

  assign coder_ok = gamma0 >= 4'd1 && gamma0 <= 4'd8
                 && k_init <= 4'd12
                 && gamma_star >= gamma_star_min && gamma_star <= 4'd11
                 && umax >= 6'd8 && umax <= 6'd32;

  // TAP_A at 0x40 to 0x47 and TAP_B at 0x50 to 0x57, bit 4 telling them apart
  assign is_tap    = req_addr[6:5] == WORD_TAP && !req_addr[3];
  assign is_drop   = req_addr[6:2] == WORD_DROP;
  assign is_ctrl   = req_addr == WORD_CTRL;
  assign is_status = req_addr == WORD_STATUS;
  assign is_events = req_addr == WORD_EVENTS;
  assign is_truncs = req_addr == WORD_TRUNCS;
  assign is_coder  = req_addr == WORD_CODER;
  assign is_cal    = req_addr == WORD_CAL_DATA;

  // ---------------------------------------------------------------
  // Request handling
  // ---------------------------------------------------------------

  // A request that falls while it is carried out is completed here
  // without an acknowledge.
  logic [QUADS-1:0] pending;
  logic [QUADS-1:0] remaining;
  logic [QUADS-1:0] targets;
  logic             needs_load;
  logic             refused;
  logic [31:0]      local_data;
  logic [31:0]      done_data;

  assign remaining = pending & ~ld_done;

  always_comb begin
    done_data = '0;
    for (int q = 0; q < QUADS; q++) begin
      if (ld_done[q]) begin
        done_data = done_data | ld_rdata[q*32 +: 32];
      end
    end
  end

  // Partitions reached by the request
  always_comb begin
    if (is_drop) begin
      targets = QUADS'(1) << req_addr[1:0];
    end else if (is_cal) begin
      targets = QUADS'(1) << req_cell[13:12];
    end else if ((is_tap || is_coder) && !req_write) begin
      targets = QUADS'(1);
    end else begin
      targets = '1;
    end
  end

  // Coefficient and coder writes go to every partition, and their
  // reads come from u_quad0. The top keeps its own coder copy for the
  // header.
  assign needs_load = is_drop || is_tap || is_cal || is_coder;

  // Loads outside load mode and bad coder parameters are refused
  assign refused = ((req_write && (is_tap || is_coder)) || is_cal) && !load_active
                || (is_coder && req_write && !coder_ok);

  always_comb begin
    local_data = '0;
    if (is_ctrl) begin
      local_data = 32'(load_mode);
    end else if (is_status) begin
      local_data = {30'd0, evt_ready, load_active};
    end else if (is_events) begin
      local_data = 32'(event_count);
    end else if (is_truncs) begin
      local_data = 32'(trunc_count);
    end
  end

  // Load mode is on after rst_n. A calibration access cut by the
  // reset's assertion can break the memory's hold time, so software
  // reloads the tables before the next event is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= LOAD_IDLE;
      armed         <= 1'b0;
      pending       <= '0;
      ld_valid      <= '0;
      cross_ack     <= 1'b0;
      load_mode     <= 1'b1;
      coder         <= CODER_RESET;
    end else begin
      ld_valid <= '0;
      if (!req_sync) begin
        armed <= 1'b1;
      end
      case (state)
        LOAD_IDLE: begin
          if (take) begin
            armed <= 1'b0;
            state <= LOAD_TAKE;
          end
        end
        LOAD_TAKE: begin
          if (!refused && is_ctrl && req_write) begin
            load_mode <= req_wdata[0];
          end
          if (!refused && is_coder && req_write) begin
            coder <= req_wdata[17:0];
          end
          if (!refused && needs_load) begin
            state    <= LOAD_WAIT;
            pending  <= targets;
            ld_valid <= targets;
          end else if (wanted) begin
            state     <= LOAD_ACK;
            cross_ack <= 1'b1;
          end else begin
            state <= LOAD_IDLE;
          end
        end
        LOAD_WAIT: begin
          pending <= remaining;
          if (remaining == '0) begin
            if (wanted) begin
              state     <= LOAD_ACK;
              cross_ack <= 1'b1;
            end else begin
              state <= LOAD_IDLE;
            end
          end
        end
        default: begin
          if (!req_sync) begin
            state     <= LOAD_IDLE;
            cross_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // The pclk side takes the answer for up to three of its edges after
  // cross_ack has fallen, also when rst_n has cleared cross_ack. The read
  // data and error therefore have no reset, and change only while the
  // request is high and the acknowledge low.
  always_ff @(posedge clk) begin
    if (state == LOAD_TAKE) begin
      cross_error <= refused;
      cross_rdata <= (req_write || refused) ? 32'd0 : local_data;
    end else if (state == LOAD_WAIT && ld_done != '0 && !ld_write) begin
      cross_rdata <= done_data & read_mask(ld_kind);
    end
  end

  // The tag is also read before every request, so it holds through a
  // reset of either domain alone. It is cleared only while both are in
  // reset, when neither side reads it, which gives it a known value after
  // power-up.
  logic tag_rst_n;

  assign tag_rst_n = rst_n || pclk_rst_n;

  always_ff @(posedge clk or negedge tag_rst_n) begin
    if (!tag_rst_n) begin
      cross_ack_tag <= 1'b0;
    end else if (take) begin
      cross_ack_tag <= cross_tag;
    end
  end

  // Load request fields, held until the next request
  always_ff @(posedge clk) begin
    if (state == LOAD_TAKE) begin
      ld_write <= req_write;
      ld_wdata <= req_wdata;
      if (is_coder) begin
        ld_kind  <= LOAD_CODER;
        ld_addr  <= '0;
        ld_wdata <= 32'(req_wdata[17:0]);
      end else if (is_drop) begin
        ld_kind <= LOAD_STATUS;
        ld_addr <= '0;
      end else if (is_tap) begin
        ld_kind  <= LOAD_COEF;
        ld_addr  <= {8'd0, req_addr[4], req_addr[2:0]};
        ld_wdata <= 32'(req_wdata[COEF_BITS-1:0]);
      end else begin
        ld_kind <= LOAD_CAL;
        ld_addr <= req_cell[11:0];
      end
    end
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert ((ld_done & ~pending) == '0);
      if (cross_ack) begin
        assert (state == LOAD_ACK);
      end
    end
  end

  function automatic logic [31:0] read_mask(input logic [1:0] kind);
    case (kind)
      LOAD_STATUS: read_mask = 32'h0000_FFFF;
      LOAD_COEF:   read_mask = 32'(2 ** COEF_BITS - 1);
      LOAD_CODER:  read_mask = 32'h0003_FFFF;
      default:     read_mask = 32'hFFFF_FFFF;
    endcase
  endfunction

endmodule
