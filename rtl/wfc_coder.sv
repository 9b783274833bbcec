// ----------------------------------------------------------------
// wfc_coder.sv    Sample-adaptive Golomb power-of-two coder
// ----------------------------------------------------------------

module wfc_coder
  import wfc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [CODER_ACC_BITS-1:0]   acc_start,
  input  logic [CODER_COUNT_BITS-1:0] count_start,
  input  logic [CODER_COUNT_BITS-1:0] count_limit,
  input  logic [5:0]                  umax,

  input  logic                        map_valid,
  input  logic                        map_first,
  input  logic [DYN_BITS-1:0]         map_delta,
  input  logic                        map_close,

  output logic                        code_valid,
  output logic                        code_first,
  output logic [DYN_BITS-1:0]         code_bits,
  output logic [5:0]                  code_len,
  output logic                        code_close
);

  localparam int ACC_BITS   = CODER_ACC_BITS;
  localparam int COUNT_BITS = CODER_COUNT_BITS;
  localparam int BIAS_BITS  = COUNT_BITS - 1;
  localparam int K_MAX      = DYN_BITS - 2;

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
  // Code parameter
  // ---------------------------------------------------------------

  // k comes from the state before this sample, T = S + floor(49 G / 128).
  // G * 2^i <= T is tested as G <= T >> i. The tests are monotonic in
  // i, so the last one that holds gives k.
  logic [ACC_BITS-1:0] target;
  logic [K_MAX:1]      fits;
  logic [3:0]          k;

  assign target = acc + ACC_BITS'(bias);

  always_comb begin
    for (int i = 1; i <= K_MAX; i++) begin
      fits[i] = (|(target >> (i + COUNT_BITS))) || (target[i +: COUNT_BITS] >= count);
    end
  end

  always_comb begin
    k = '0;
    for (int i = 1; i <= K_MAX; i++) begin
      if (fits[i]) begin
        k = 4'(i);
      end
    end
  end

  logic                param_valid;
  logic                param_first;
  logic                param_close;
  logic [3:0]          param_k;
  logic [DYN_BITS-1:0] param_delta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_valid <= 1'b0;
      param_first <= 1'b0;
      param_close <= 1'b0;
    end else begin
      param_valid <= map_valid;
      param_first <= map_first;
      param_close <= map_close;
    end
  end

  always_ff @(posedge clk) begin
    param_k     <= k;
    param_delta <= map_delta;
  end

  // ---------------------------------------------------------------
  // Code word
  // ---------------------------------------------------------------

  // A code carries ones only in its low DYN_BITS bits, since the unary
  // part and the escape prefix are zeros, so only those are passed on.
  logic [DYN_BITS-1:0] quotient;
  logic                in_range;
  logic [DYN_BITS-1:0] remainder_mask;
  logic [DYN_BITS-1:0] golomb_bits;
  logic [5:0]          golomb_len;
  logic [DYN_BITS-1:0] word_bits;
  logic [5:0]          word_len;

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
      code_close <= 1'b0;
    end else begin
      code_valid <= param_valid;
      code_first <= param_first;
      code_close <= param_close;
    end
  end

  always_ff @(posedge clk) begin
    code_bits <= word_bits;
    code_len  <= word_len;
  end

endmodule
