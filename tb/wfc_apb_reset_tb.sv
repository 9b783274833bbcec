// ----------------------------------------------------------------
// wfc_apb_reset_tb.sv    APB accesses cut by rst_n
// ----------------------------------------------------------------

module wfc_apb_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------
  // Limits and timing
  // ----------------------------------------------------------------

  localparam real CLK_HALF           = 4.855;
  localparam real PCLK_HALF          = 20.0;
  localparam real PCLK_PHASE         = 13.37;
  // rst_n falls from 5 ns before the setup edge to 360 ns after it, which
  // is past the end of the longest undisturbed access with a margin.
  localparam real FIRST_OFFSET       = -5.0;
  localparam real OFFSET_STEP        = 2.5;
  localparam int  OFFSETS            = 147;
  localparam real MARGIN             = 40.0;
  localparam real LONG_RESET         = 200.0;
  localparam real PULSE_RESET        = 12.0;
  localparam int  ACCESS_LIMIT       = 12;
  localparam int  POLL_LIMIT         = 20;
  localparam int  PRESET_CYCLES      = 4;
  localparam int  RESET_SYNC         = 2;
  localparam int  OUT_OF_RESET_EDGES = 6;
  localparam int  KINDS              = 2;
  localparam int  PARITIES           = 2;
  localparam int  LENGTHS            = 2;
  localparam int  TRIALS             = OFFSETS * KINDS * PARITIES * LENGTHS;
  localparam real TRIAL_BOUND        = 5000.0;

  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CODER  = 12'h00C;

  // gamma0 8, K 12, gamma* 9, Umax 29
  localparam logic [31:0] CODER_VALUE   = 32'h0001_D9C8;
  localparam logic [31:0] CODER_RESET   = 32'h0001_2531;
  // The same with gamma0 0, which is below its range
  localparam logic [31:0] CODER_REFUSED = 32'h0001_D9C0;
  localparam logic [31:0] LOAD_ACTIVE   = 32'h0000_0001;

  typedef enum int {
    KIND_READ,
    KIND_REFUSED
  } access_kind;

  typedef struct {
    logic [31:0] rdata;
    logic        error;
    bit          done;
    int          cycles;
    realtime     setup;
    realtime     finish;
  } transfer_result;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic         clk           = 1'b0;
  logic         pclk          = 1'b0;
  logic         rst_n         = 1'b1;
  logic         presetn       = 1'b1;
  logic [191:0] adc_sample    = '0;
  logic [159:0] adc_cell      = '0;
  logic [15:0]  adc_valid     = '0;
  logic         evt_start     = 1'b0;
  logic [9:0]   evt_roi_start = '0;
  logic [10:0]  evt_roi_len   = '0;
  wire          evt_ready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic [95:0]  trig_in_data  = '0;
  logic         trig_in_valid = 1'b0;
  wire  [95:0]  trig_out_data;
  wire          trig_out_valid;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [11:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [18:0]  scan_out;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  wfc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .adc_sample     (adc_sample),
    .adc_cell       (adc_cell),
    .adc_valid      (adc_valid),
    .evt_start      (evt_start),
    .evt_roi_start  (evt_roi_start),
    .evt_roi_len    (evt_roi_len),
    .evt_ready      (evt_ready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .trig_in_data   (trig_in_data),
    .trig_in_valid  (trig_in_valid),
    .trig_out_data  (trig_out_data),
    .trig_out_valid (trig_out_valid),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (19'd0),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------
  // Trial records
  // ----------------------------------------------------------------

  string   problems;
  string   failures[$];
  int      trials_run = 0;
  int      references_run = 0;
  int      requests;
  int      longest_cycles = 0;
  realtime longest_access [KINDS];
  int      ended_error [KINDS][PARITIES][LENGTHS];
  int      ended_normal [KINDS][PARITIES][LENGTHS];

  function automatic void note(string message);
    problems = problems.len() == 0 ? message : {problems, "; ", message};
  endfunction

  function automatic string kind_name(access_kind kind);
    return kind == KIND_READ ? "read" : "refused write";
  endfunction

  // Parity of the clk-domain requests since presetn, which sets the tag
  function automatic string parity_name(int parity);
    return parity == 0 ? "even" : "odd";
  endfunction

  function automatic string length_name(int length);
    return length == 0 ? "long" : "pulse";
  endfunction

  function automatic bit clean(transfer_result result);
    return result.done && result.error === 1'b0;
  endfunction

  // ----------------------------------------------------------------
  // Held answer monitor
  // ----------------------------------------------------------------

  // Reads at posedge clk see the values from before this edge's updates,
  // so a change is judged by the state, cross_ack and take of the edge
  // before, and a change of the tag also by a time with both synchronized
  // resets low since then.
  localparam int         HELD_REGISTERS = 3;
  localparam int         HELD_RDATA     = 0;
  localparam int         HELD_ERROR     = 1;
  localparam int         HELD_TAG       = 2;
  localparam int         HELD_LINES     = 20;
  localparam logic [1:0] LOAD_TAKE      = 2'd1;
  localparam logic [1:0] LOAD_WAIT      = 2'd2;

  string       held_names    [HELD_REGISTERS] = '{"cross_rdata", "cross_error", "cross_ack_tag"};
  logic [31:0] held_now      [HELD_REGISTERS];
  logic [31:0] held_before   [HELD_REGISTERS];
  bit          held_tracking [HELD_REGISTERS];
  int          held_changes  [HELD_REGISTERS];
  int          held_broken   = 0;
  string       held_trial    = "first reset";
  logic [1:0]  state_before  = 'x;
  logic        ack_before    = 1'bx;
  logic        take_before   = 1'bx;
  bit          reset_seen    = 1'b0;
  bit          both_in_reset = 1'b0;

  function automatic bit both_resets_low();
    return dut.rst_clk_n === 1'b0 && dut.rst_pclk_n === 1'b0;
  endfunction

  function automatic string held_value(int index, logic [31:0] value);
    return index == HELD_RDATA ? $sformatf("%08h", value) : $sformatf("%b", value[0]);
  endfunction

  function automatic void held_break(int index, string reason);
    held_broken++;
    if (held_broken <= HELD_LINES)
      failures.push_back($sformatf("held answer at %0.3f ns (%s): %s %s -> %s %s", $realtime, held_trial,
                                   held_names[index], held_value(index, held_before[index]),
                                   held_value(index, held_now[index]), reason));
  endfunction

  // Resets between the edges
  always @(dut.rst_clk_n or dut.rst_pclk_n) begin
    if (dut.rst_clk_n === 1'b0)
      reset_seen = 1'b1;
    if (both_resets_low())
      both_in_reset = 1'b1;
  end

  // Each register is followed from its first known value after the first
  // reset. The read data and error have no reset, so they become known with
  // the first request.
  always @(posedge clk) begin
    bit allowed;

    held_now[HELD_RDATA] = dut.u_ldpath.cross_rdata;
    held_now[HELD_ERROR] = 32'(dut.u_ldpath.cross_error);
    held_now[HELD_TAG]   = 32'(dut.u_ldpath.cross_ack_tag);

    for (int i = 0; i < HELD_REGISTERS; i++) begin
      if (!held_tracking[i])
        held_tracking[i] = reset_seen && !$isunknown(held_now[i]);
      else if ($isunknown(held_now[i])) begin
        if (!$isunknown(held_before[i]))
          held_break(i, "unknown");
      end
      else if (!$isunknown(held_before[i]) && held_now[i] !== held_before[i]) begin
        held_changes[i]++;
        if (i == HELD_TAG) begin
          allowed = take_before === 1'b1 || both_in_reset || both_resets_low();
          if (!allowed)
            held_break(i, $sformatf("after take %b, without both resets low", take_before));
        end
        else begin
          allowed = (state_before === LOAD_TAKE || state_before === LOAD_WAIT) && ack_before === 1'b0;
          if (!allowed)
            held_break(i, $sformatf("after state %0d, cross_ack %b", state_before, ack_before));
        end
      end
      held_before[i] = held_now[i];
    end

    state_before  = dut.u_ldpath.state;
    ack_before    = dut.u_ldpath.cross_ack;
    take_before   = dut.u_ldpath.take;
    both_in_reset = both_resets_low();
  end

  // A register that never changed was never checked.
  function automatic void held_summary();
    $display("SUMMARY held answer: %0d changes of %s, %0d of %s and %0d of %s judged, %0d broke the rules",
             held_changes[HELD_RDATA], held_names[HELD_RDATA], held_changes[HELD_ERROR], held_names[HELD_ERROR],
             held_changes[HELD_TAG], held_names[HELD_TAG], held_broken);
    if (held_broken > HELD_LINES)
      failures.push_back($sformatf("held answer: %0d more broken rules not listed", held_broken - HELD_LINES));
    for (int i = 0; i < HELD_REGISTERS; i++) begin
      if (held_changes[i] == 0)
        failures.push_back($sformatf("held answer: no change of %s judged", held_names[i]));
    end
  endfunction

  // ----------------------------------------------------------------
  // APB transfers
  // ----------------------------------------------------------------

  // Inputs change on the falling edge of pclk, so the setup edge is the
  // rising edge half a period after the start.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output transfer_result result);
    string name;

    name = $sformatf("%s %03h", write ? "write" : "read", address);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    result.setup  = $realtime;
    result.finish = $realtime;
    @(negedge pclk);
    apb_penable = 1'b1;

    result.done   = 1'b0;
    result.cycles = 0;
    result.rdata  = 'x;
    result.error  = 1'bx;
    while (result.cycles < ACCESS_LIMIT) begin
      @(posedge pclk);
      result.cycles++;
      if (apb_pready === 1'b1) begin
        result.done   = 1'b1;
        result.rdata  = apb_prdata;
        result.error  = apb_pslverr;
        result.finish = $realtime;
        break;
      end
      if (apb_pready !== 1'b0)
        note($sformatf("%s: apb_pready %b in access cycle %0d", name, apb_pready, result.cycles));
    end

    if (!result.done)
      note($sformatf("%s: no apb_pready within %0d pclk cycles", name, ACCESS_LIMIT));
    else begin
      if (result.error !== 1'b0 && result.error !== 1'b1)
        note($sformatf("%s: apb_pslverr %b with apb_pready", name, result.error));
      if (result.error === 1'b1 && result.rdata !== '0)
        note($sformatf("%s: apb_prdata %08h with apb_pslverr", name, result.rdata));
      if (result.cycles > longest_cycles)
        longest_cycles = result.cycles;
    end

    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  endtask

  // A clk-domain access that must complete normally
  task automatic clean_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                input string step, output transfer_result result);
    apb_transfer(write, address, wdata, result);
    if (!clean(result))
      note($sformatf("%s: apb_pslverr %b", step, result.error));
    else
      requests++;
  endtask

  // STATUS reads until LOAD_ACTIVE, which rst_n sets
  task automatic wait_load_active(input string step);
    transfer_result result;
    int polls;

    polls = 0;
    do begin
      clean_transfer(1'b0, STATUS, '0, step, result);
      polls++;
    end while (clean(result) && result.rdata !== LOAD_ACTIVE && polls < POLL_LIMIT);

    if (clean(result) && result.rdata !== LOAD_ACTIVE)
      note($sformatf("%s: STATUS %08h after %0d reads", step, result.rdata, polls));
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  // Each domain's reset is released on a falling edge of its own clock.
  // The wait then covers the clk domain's synchronizer and the edges after
  // which the pclk side sees it out of reset.
  task automatic reset_both();
    @(negedge pclk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (PRESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_SYNC) @(posedge clk);
    repeat (OUT_OF_RESET_EDGES) @(posedge pclk);
    requests = 0;
  endtask

  // rst_n falls at the setup edge plus offset. The long reset ends on a
  // falling edge of clk and the pulse ends exactly on time.
  task automatic reset_pulse(input realtime offset, input int length, output realtime fall);
    @(negedge pclk);
    #(PCLK_HALF + offset);
    rst_n = 1'b0;
    fall  = $realtime;
    if (length == 0) begin
      #(LONG_RESET);
      @(negedge clk);
    end
    else
      #(PULSE_RESET);
    rst_n = 1'b1;
    repeat (RESET_SYNC) @(posedge clk);
    repeat (OUT_OF_RESET_EDGES) @(posedge pclk);
  endtask

  // ----------------------------------------------------------------
  // Trials
  // ----------------------------------------------------------------

  // Both resets, load mode, a valid CODER, then the requests that set the
  // tag parity of the next access
  task automatic prologue(input int parity);
    transfer_result result;

    reset_both();
    wait_load_active("STATUS after both resets");
    clean_transfer(1'b1, CODER, CODER_VALUE, "CODER write", result);
    if (requests % PARITIES != parity)
      clean_transfer(1'b0, STATUS, '0, "STATUS read for the parity", result);
    if (requests % PARITIES != parity)
      note("parity not reached");
  endtask

  task automatic access_under_test(input access_kind kind, output transfer_result result);
    if (kind == KIND_READ)
      apb_transfer(1'b0, CODER, '0, result);
    else
      apb_transfer(1'b1, CODER, CODER_REFUSED, result);
  endtask

  // The outcome that the access rules allow for each kind
  function automatic void check_outcome(access_kind kind, transfer_result result);
    if (!result.done)
      return;
    if (kind == KIND_READ) begin
      if (!(result.error === 1'b1 && result.rdata === '0) &&
          !(result.error === 1'b0 && result.rdata === CODER_VALUE))
        note($sformatf("CODER read ends with apb_pslverr %b, apb_prdata %08h", result.error, result.rdata));
    end
    else if (result.error !== 1'b1)
      note($sformatf("refused CODER write ends with apb_pslverr %b", result.error));
  endfunction

  function automatic void record_failure(string trial);
    if (problems.len() != 0)
      failures.push_back($sformatf("%s: %s", trial, problems));
    problems = "";
  endfunction

  // One access of each kind and parity without a reset gives the length of
  // the undisturbed access that the sweep must cover.
  task automatic reference_trial(input access_kind kind, input int parity);
    transfer_result result;
    transfer_result after;
    string trial;

    trial = $sformatf("reference %s %s", kind_name(kind), parity_name(parity));
    held_trial = trial;
    problems = "";
    prologue(parity);
    access_under_test(kind, result);
    check_outcome(kind, result);
    if (result.done) begin
      if (kind == KIND_READ && result.error !== 1'b0)
        note("CODER read without a reset ends with apb_pslverr");
      if (result.finish - result.setup > longest_access[kind])
        longest_access[kind] = result.finish - result.setup;
    end
    $display("REFERENCE %s %s: apb_pslverr %b, apb_prdata %08h, %0d access cycles, %0.3f ns", kind_name(kind),
             parity_name(parity), result.error, result.rdata, result.cycles, result.finish - result.setup);

    // CODER unchanged by either kind
    clean_transfer(1'b0, CODER, '0, "CODER read after the access", after);
    if (clean(after) && after.rdata !== CODER_VALUE)
      note($sformatf("CODER %08h after the access", after.rdata));

    references_run++;
    record_failure(trial);
  endtask

  task automatic sweep_trial(input access_kind kind, input int parity, input int length, input realtime offset);
    transfer_result result;
    transfer_result after;
    realtime fall;
    realtime skew;
    string trial;

    trial = $sformatf("%s %s %s %+0.1f ns", kind_name(kind), parity_name(parity), length_name(length), offset);
    held_trial = trial;
    problems = "";
    prologue(parity);

    fork
      access_under_test(kind, result);
      reset_pulse(offset, length, fall);
    join

    skew = fall - result.setup - offset;
    if (result.done && (skew > 0.001 || skew < -0.001))
      note($sformatf("rst_n fell at %+0.3f ns from the setup edge", fall - result.setup));
    check_outcome(kind, result);
    if (result.done && offset < 0.0 && result.error !== 1'b1)
      note("rst_n fell before the setup edge and the access ends without apb_pslverr");
    if (result.done && result.error === 1'b1)
      ended_error[kind][parity][length]++;
    else if (clean(result))
      ended_normal[kind][parity][length]++;
    $display("TRIAL %s: apb_pslverr %b, apb_prdata %08h, %0d access cycles", trial, result.error, result.rdata,
             result.cycles);

    // Recovery
    wait_load_active("STATUS after the reset");
    clean_transfer(1'b0, CODER, '0, "CODER read after the reset", after);
    if (clean(after) && after.rdata !== CODER_RESET)
      note($sformatf("CODER %08h after the reset", after.rdata));

    trials_run++;
    record_failure(trial);
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  realtime last_offset;

  initial begin
    last_offset = FIRST_OFFSET + OFFSET_STEP * (OFFSETS - 1);

    // The first reset starts after time 0, so every asynchronous reset sees an edge.
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    for (int kind = 0; kind < KINDS; kind++) begin
      longest_access[kind] = 0.0;
      for (int parity = 0; parity < PARITIES; parity++)
        reference_trial(access_kind'(kind), parity);
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      if (last_offset < longest_access[kind] + MARGIN)
        failures.push_back($sformatf("sweep ends at %+0.1f ns, short of the undisturbed %s (%0.3f ns) and %0.1f ns",
                                     last_offset, kind_name(access_kind'(kind)), longest_access[kind],
                                     MARGIN));
    end

    for (int step = 0; step < OFFSETS; step++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        for (int parity = 0; parity < PARITIES; parity++) begin
          for (int length = 0; length < LENGTHS; length++)
            sweep_trial(access_kind'(kind), parity, length, FIRST_OFFSET + OFFSET_STEP * step);
        end
      end
    end

    finish_run();
  end

  // A run that stops before its end has not checked every trial.
  initial begin
    #(TRIAL_BOUND * (TRIALS + KINDS * PARITIES));
    failures.push_back($sformatf("run stopped at %0.1f ns after %0d of %0d trials", $realtime, trials_run, TRIALS));
    finish_run();
  end

  // ----------------------------------------------------------------
  // Summary
  // ----------------------------------------------------------------

  task automatic finish_run();
    int errors;
    int normals;

    for (int kind = 0; kind < KINDS; kind++) begin
      for (int parity = 0; parity < PARITIES; parity++) begin
        errors  = 0;
        normals = 0;
        for (int length = 0; length < LENGTHS; length++) begin
          errors  += ended_error[kind][parity][length];
          normals += ended_normal[kind][parity][length];
        end
        $display("SUMMARY %s %s: %0d with apb_pslverr, %0d normal (long %0d/%0d, pulse %0d/%0d)",
                 kind_name(access_kind'(kind)), parity_name(parity), errors, normals,
                 ended_error[kind][parity][0], ended_normal[kind][parity][0],
                 ended_error[kind][parity][1], ended_normal[kind][parity][1]);
      end
    end
    $display("SUMMARY %0d of %0d trials and %0d of %0d references run, longest access %0d pclk cycles",
             trials_run, TRIALS, references_run, KINDS * PARITIES, longest_cycles);
    held_summary();

    if (trials_run != TRIALS || references_run != KINDS * PARITIES)
      failures.push_back($sformatf("%0d trials and %0d references run, %0d and %0d expected", trials_run,
                                   references_run, TRIALS, KINDS * PARITIES));
    if (failures.size() == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      foreach (failures[i])
        $display("FAILED %s", failures[i]);
      $error("%0d failures", failures.size());
    end
    $finish;
  endtask

endmodule
