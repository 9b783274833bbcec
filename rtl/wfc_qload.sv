// ----------------------------------------------------------------
// wfc_qload.sv    Partition load port and parameter registers
// ----------------------------------------------------------------

module wfc_qload
  import wfc_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  input  logic                                     ld_valid,
  input  logic                                     ld_write,
  input  logic [1:0]                               ld_kind,
  input  logic [11:0]                              ld_addr,
  input  logic [31:0]                              ld_wdata,
  output logic                                     ld_done,
  output logic [31:0]                              ld_rdata,

  output logic [QUAD_CHANNELS-1:0]                 cal_select,
  output logic [QUAD_CHANNELS-1:0]                 cal_capture,
  output logic                                     cal_write,
  output logic [CELL_BITS-1:0]                     cal_cell,
  output logic [31:0]                              cal_data,
  input  logic [QUAD_CHANNELS-1:0][31:0]           cal_word,

  input  logic [15:0]                              drop_count,

  output logic [FIT_TAPS-1:0][COEF_BITS-1:0]       coef_a,
  output logic [FIT_TAPS-1:0][COEF_BITS-1:0]       coef_b,
  output logic [CODER_ACC_BITS-1:0]                acc_start,
  output logic [CODER_COUNT_BITS-1:0]              count_start,
  output logic [CODER_COUNT_BITS-1:0]              count_limit,
  output logic [5:0]                               umax
);

  localparam int ACC_BITS   = CODER_ACC_BITS;
  localparam int COUNT_BITS = CODER_COUNT_BITS;

  // With gamma0 <= 8 and K <= 12, S starts below 2^21 and G at most 2^8
  localparam int START_BITS = 21;
  localparam int G_BITS     = 9;

  // ---------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------

  logic        pin_valid;
  logic        pin_write;
  logic [1:0]  pin_kind;
  logic [11:0] pin_addr;
  logic [31:0] pin_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= ld_valid;
    end
  end

  logic load_gclk;

  wfc_cg u_cg_load (.clk(clk), .enable(ld_valid), .test_enable(scan_en), .gclk(load_gclk));

  always_ff @(posedge load_gclk) begin
    pin_write <= ld_write;
    pin_wdata <= ld_wdata;
  end

  // Kind and address hold until the read-back, since a new request
  // only follows ld_done
  always_ff @(posedge clk) begin
    if (ld_valid) begin
      pin_kind <= ld_kind;
      pin_addr <= ld_addr;
    end
  end

  // ---------------------------------------------------------------
  // Calibration memories
  // ---------------------------------------------------------------

  logic is_cal;
  logic is_coef;
  logic is_coder;

  assign is_cal   = pin_valid && (pin_kind == LOAD_CAL);
  assign is_coef  = pin_valid && (pin_kind == LOAD_COEF);
  assign is_coder = pin_valid && (pin_kind == LOAD_CODER);

  always_comb begin
    for (int c = 0; c < QUAD_CHANNELS; c++) begin
      cal_select[c] = is_cal && (pin_addr[11:10] == 2'(c));
    end
  end

  assign cal_write = pin_write;
  assign cal_cell  = pin_addr[CELL_BITS-1:0];
  assign cal_data  = pin_wdata;

  // ---------------------------------------------------------------
  // Coefficients and coder parameters
  // ---------------------------------------------------------------

  // The top forwards only taps below FIT_TAPS
  logic [2:0] tap;
  logic       tap_b;

  assign tap   = pin_addr[2:0];
  assign tap_b = pin_addr[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_a <= '0;
      coef_b <= '0;
    end else if (is_coef && pin_write) begin
      if (tap_b) begin
        coef_b[tap] <= pin_wdata[COEF_BITS-1:0];
      end else begin
        coef_a[tap] <= pin_wdata[COEF_BITS-1:0];
      end
    end
  end

  logic [3:0] gamma0;
  logic [3:0] k_init;
  logic [3:0] gamma_star;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gamma0     <= GAMMA0_RESET;
      k_init     <= K_RESET;
      gamma_star <= GAMMA_STAR_RESET;
      umax       <= UMAX_RESET;
    end else if (is_coder && pin_write) begin
      gamma0     <= pin_wdata[3:0];
      k_init     <= pin_wdata[7:4];
      gamma_star <= pin_wdata[11:8];
      umax       <= pin_wdata[17:12];
    end
  end

  // ---------------------------------------------------------------
  // Coder start state
  // ---------------------------------------------------------------

  // G = 2^gamma0, and S = floor((3 * 2^(K+6) - 49) * G / 128) is formed
  // as 3 * 2^(K+gamma0-1) - ceil(49 * 2^gamma0 / 128). The four coders
  // share these registers, which follow the fields one cycle later.
  function automatic logic [START_BITS-1:0] start_acc(logic [3:0] g0, logic [3:0] k);
    logic [4:0] shift;
    logic [6:0] offset;
    shift  = 5'(k) + 5'(g0) - 5'd1;
    offset = 7'(((15'd49 << g0) + 15'd127) >> 7);
    return (START_BITS'(3) << shift) - START_BITS'(offset);
  endfunction

  localparam logic [START_BITS-1:0] ACC_RESET   = start_acc(GAMMA0_RESET, K_RESET);
  localparam logic [G_BITS-1:0]     COUNT_RESET = G_BITS'(1) << GAMMA0_RESET;
  localparam logic [COUNT_BITS-1:0] LIMIT_RESET = (COUNT_BITS'(1) << GAMMA_STAR_RESET) - COUNT_BITS'(1);

  logic [START_BITS-1:0] start_s;
  logic [G_BITS-1:0]     start_g;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_s     <= ACC_RESET;
      start_g     <= COUNT_RESET;
      count_limit <= LIMIT_RESET;
    end else begin
      start_s     <= start_acc(gamma0, k_init);
      start_g     <= G_BITS'(1) << gamma0;
      count_limit <= (COUNT_BITS'(1) << gamma_star) - COUNT_BITS'(1);
    end
  end

  assign acc_start   = ACC_BITS'(start_s);
  assign count_start = COUNT_BITS'(start_g);

  // ---------------------------------------------------------------
  // Read-back
  // ---------------------------------------------------------------

  // Every request takes the four cycles of a calibration read: pin
  // register, memory, read register in the channel, then ld_rdata.
  logic [31:0] register_word;
  logic [1:0]  stage;

  always_comb begin
    register_word = '0;
    case (pin_kind)
      LOAD_COEF: begin
        if (32'(tap) < FIT_TAPS) begin
          register_word = 32'(tap_b ? coef_b[tap] : coef_a[tap]);
        end
      end
      LOAD_CODER: begin
        register_word = {14'b0, umax, gamma_star, k_init, gamma0};
      end
      LOAD_STATUS: begin
        register_word = {16'b0, drop_count};
      end
      default: begin
        register_word = cal_word[pin_addr[11:10]];
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage   <= '0;
      ld_done <= 1'b0;
    end else begin
      stage   <= {stage[0], pin_valid};
      ld_done <= stage[1];
    end
  end

  // A calibration word reaches the memory pins one cycle after its
  // access, while kind and address still hold. The channel's read
  // register takes it then, through its read gate.
  always_comb begin
    for (int c = 0; c < QUAD_CHANNELS; c++) begin
      cal_capture[c] = stage[0] && (pin_kind == LOAD_CAL) && (pin_addr[11:10] == 2'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_rdata <= '0;
    end else if (stage[1]) begin
      ld_rdata <= register_word;
    end
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  // Kind and address are read until the read-back, and they also steer
  // the read gates, so no request may arrive while one is in flight.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(ld_valid && (pin_valid || (stage != '0))));
    end
  end

endmodule
