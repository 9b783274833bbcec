// ----------------------------------------------------------------
// wfc_qload.sv    Partition load port and parameter registers
// ----------------------------------------------------------------

module wfc_qload
  import wfc_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     ld_valid,
  input  logic                                     ld_write,
  input  logic [1:0]                               ld_kind,
  input  logic [11:0]                              ld_addr,
  input  logic [31:0]                              ld_wdata,
  output logic                                     ld_done,
  output logic [31:0]                              ld_rdata,

  output logic [QUAD_CHANNELS-1:0]                 cal_select,
  output logic                                     cal_write,
  output logic [CELL_BITS-1:0]                     cal_cell,
  output logic [31:0]                              cal_data,
  input  logic [QUAD_CHANNELS-1:0][31:0]           cal_word,

  input  logic [15:0]                              drop_count,

  output logic [FIT_TAPS-1:0][COEF_BITS-1:0]       coef_a,
  output logic [FIT_TAPS-1:0][COEF_BITS-1:0]       coef_b,
  output logic [3:0]                               gamma0,
  output logic [3:0]                               k_init,
  output logic [3:0]                               gamma_star,
  output logic [5:0]                               umax
);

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

  always_ff @(posedge clk) begin
    pin_write <= ld_write;
    pin_kind  <= ld_kind;
    pin_addr  <= ld_addr;
    pin_wdata <= ld_wdata;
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
  // Read-back
  // ---------------------------------------------------------------

  // Every request takes the four cycles of a calibration read: pin
  // register, memory, read register in the channel, then ld_rdata.
  logic [31:0] register_word;
  logic [31:0] held_word;
  logic        held_cal;
  logic [1:0]  held_channel;
  logic [1:0]  stage;

  always_comb begin
    register_word = '0;
    case (pin_kind)
      LOAD_COEF: begin
        register_word = 32'(tap_b ? coef_b[tap] : coef_a[tap]);
      end
      LOAD_CODER: begin
        register_word = {14'b0, umax, gamma_star, k_init, gamma0};
      end
      LOAD_STATUS: begin
        register_word = {16'b0, drop_count};
      end
      default: begin
        register_word = '0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage        <= '0;
      held_cal     <= 1'b0;
      held_channel <= '0;
      ld_done      <= 1'b0;
    end else begin
      stage   <= {stage[0], pin_valid};
      ld_done <= stage[1];
      if (pin_valid) begin
        held_cal     <= is_cal;
        held_channel <= pin_addr[11:10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      held_word <= register_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_rdata <= '0;
    end else if (stage[1]) begin
      ld_rdata <= held_cal ? cal_word[held_channel] : held_word;
    end
  end

endmodule
