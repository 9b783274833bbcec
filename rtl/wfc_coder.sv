// ----------------------------------------------------------------
// wfc_coder.sv    Sample-adaptive Golomb power-of-two coder
// ----------------------------------------------------------------

module wfc_coder
  import wfc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            gamma0,
  input  logic [3:0]            k_init,
  input  logic [3:0]            gamma_star,
  input  logic [5:0]            umax,

  input  logic                  map_valid,
  input  logic                  map_first,
  input  logic [DYN_BITS-1:0]   map_delta,
  input  logic                  map_bank,
  input  logic                  map_close,

  output logic                  code_valid,
  output logic                  code_first,
  output logic [CODE_BITS-1:0]  code_bits,
  output logic [5:0]            code_len,
  output logic                  code_bank,
  output logic                  code_close
);

  localparam int ACC_BITS   = 25;
  localparam int COUNT_BITS = 11;
  localparam int BIAS_BITS  = COUNT_BITS - 1;
  localparam int K_MAX      = DYN_BITS - 2;

  // ---------------------------------------------------------------
  // Initial state
  // ---------------------------------------------------------------

  // The parameters only change in load mode, so the start values are
  // decoded without a register. floor((3 * 2^(K+6) - 49) * 2^gamma0 / 128)
  // is formed as 3 * 2^(K+gamma0-1) - ceil(49 * 2^gamma0 / 128).
  logic [4:0]            start_shift;
  logic [6:0]            start_offset;
  logic [ACC_BITS-1:0]   acc_start;
  logic [COUNT_BITS-1:0] count_start;
  logic [COUNT_BITS-1:0] count_limit;

  assign start_shift  = 5'(k_init) + 5'(gamma0) - 5'd1;
  assign start_offset = 7'(((15'd49 << gamma0) + 15'd127) >> 7);
  assign acc_start    = (ACC_BITS'(3) << start_shift) - ACC_BITS'(start_offset);
  assign count_start  = COUNT_BITS'(1) << gamma0;
  assign count_limit  = (COUNT_BITS'(1) << gamma_star) - COUNT_BITS'(1);

  // ---------------------------------------------------------------
  // Accumulator and counter
  // ---------------------------------------------------------------

  // This is the only one-cycle loop. The rescale decision and the bias
  // floor(49 G / 128) are registered with the counter, so the loop holds
  // one adder, whose carry-in gives floor((S + delta + 1) / 2) on a
  // rescale.
  logic [ACC_BITS-1:0]   acc;
  logic [COUNT_BITS-1:0] count;
  logic [BIAS_BITS-1:0]  bias;
  logic                  rescale;
  logic [ACC_BITS:0]     acc_sum;
  logic [ACC_BITS-1:0]   acc_next;
  logic [COUNT_BITS:0]   count_inc;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] count_load;
  logic [COUNT_BITS+5:0] count_49;

  // Next state
  assign acc_sum    = (ACC_BITS + 1)'(acc) + (ACC_BITS + 1)'(map_delta) + (ACC_BITS + 1)'(rescale);
  assign acc_next   = rescale ? acc_sum[ACC_BITS:1] : acc_sum[ACC_BITS-1:0];
  assign count_inc  = (COUNT_BITS + 1)'(count) + 1'b1;
  assign count_next = rescale ? count_inc[COUNT_BITS:1] : count_inc[COUNT_BITS-1:0];
  assign count_load = map_first ? count_start : count_next;
  assign count_49   = ((COUNT_BITS + 6)'(count_load) << 5) + ((COUNT_BITS + 6)'(count_load) << 4) + (COUNT_BITS + 6)'(count_load);

  // Sample 0 loads the start state and is not added. The update after
  // the last sample is made as well, because no later code reads it.
  always_ff @(posedge clk) begin
    if (map_valid) begin
      acc     <= map_first ? acc_start : acc_next;
      count   <= count_load;
      bias    <= BIAS_BITS'(count_49 >> 7);
      rescale <= count_load >= count_limit;
    end
  end

  // ---------------------------------------------------------------
  // Threshold
  // ---------------------------------------------------------------

  logic                  held_valid;
  logic                  held_first;
  logic                  held_bank;
  logic                  held_close;
  logic [ACC_BITS-1:0]   held_target;
  logic [COUNT_BITS-1:0] held_count;
  logic [DYN_BITS-1:0]   held_delta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_first <= 1'b0;
      held_bank  <= 1'b0;
      held_close <= 1'b0;
    end else begin
      held_valid <= map_valid;
      held_first <= map_first;
      held_close <= map_close;
      if (map_valid || map_close) begin
        held_bank <= map_bank;
      end
    end
  end

  // T = S + floor(49 G / 128) from the state before this sample
  always_ff @(posedge clk) begin
    if (map_valid) begin
      held_target <= acc + ACC_BITS'(bias);
      held_count  <= count;
      held_delta  <= map_delta;
    end
  end

  // ---------------------------------------------------------------
  // Code parameter
  // ---------------------------------------------------------------

  // G * 2^i <= T is tested as G <= T >> i. The tests are monotonic in
  // i, so the last one that holds gives k.
  logic [K_MAX:1]      fits;
  logic [3:0]          k_found;
  logic                param_valid;
  logic                param_first;
  logic                param_bank;
  logic                param_close;
  logic [3:0]          param_k;
  logic [DYN_BITS-1:0] param_delta;

  always_comb begin
    for (int i = 1; i <= K_MAX; i++) begin
      fits[i] = (|(held_target >> (i + COUNT_BITS))) || (held_target[i +: COUNT_BITS] >= held_count);
    end
  end

  always_comb begin
    k_found = '0;
    for (int i = 1; i <= K_MAX; i++) begin
      if (fits[i]) begin
        k_found = 4'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_valid <= 1'b0;
      param_first <= 1'b0;
      param_bank  <= 1'b0;
      param_close <= 1'b0;
    end else begin
      param_valid <= held_valid;
      param_first <= held_first;
      param_close <= held_close;
      if (held_valid || held_close) begin
        param_bank <= held_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid) begin
      param_k     <= k_found;
      param_delta <= held_delta;
    end
  end

  // ---------------------------------------------------------------
  // Code word
  // ---------------------------------------------------------------

  // A code carries ones only in its low DYN_BITS bits, since the unary
  // part and the escape prefix are zeros, so the upper bits are tied.
  logic [DYN_BITS-1:0] quotient;
  logic                in_range;
  logic [DYN_BITS-1:0] remainder_mask;
  logic [DYN_BITS-1:0] golomb_bits;
  logic [5:0]          golomb_len;
  logic [DYN_BITS-1:0] word_bits;
  logic [5:0]          word_len;
  logic [DYN_BITS-1:0] code_low;

  assign quotient       = param_delta >> param_k;
  assign in_range       = quotient < DYN_BITS'(umax);
  assign remainder_mask = (DYN_BITS'(1) << param_k) - DYN_BITS'(1);
  assign golomb_bits    = (param_delta & remainder_mask) | (DYN_BITS'(1) << param_k);
  assign golomb_len     = quotient[5:0] + 6'(param_k) + 6'd1;

  // Raw sample 0, Golomb code or escape
  always_comb begin
    if (param_first) begin
      word_bits = param_delta;
      word_len  = 6'(DYN_BITS);
    end else if (in_range) begin
      word_bits = golomb_bits;
      word_len  = golomb_len;
    end else begin
      word_bits = param_delta;
      word_len  = umax + 6'(DYN_BITS);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_first <= 1'b0;
      code_bank  <= 1'b0;
      code_close <= 1'b0;
    end else begin
      code_valid <= param_valid;
      code_first <= param_first;
      code_close <= param_close;
      if (param_valid || param_close) begin
        code_bank <= param_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (param_valid) begin
      code_low <= word_bits;
      code_len <= word_len;
    end
  end

  assign code_bits = CODE_BITS'(code_low);

endmodule
