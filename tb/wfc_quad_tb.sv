// ----------------------------------------------------------------
// wfc_quad_tb.sv    Self-checking testbench of wfc_quad at its ports
// ----------------------------------------------------------------

module wfc_quad_tb;

  import wfc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------
  // Port rules and limits
  // ----------------------------------------------------------------

  // Port rules of the partition, as the interface specification gives them
  localparam int LOAD_LIMIT    = 8;
  localparam int BUSY_DELAY    = 8;

  // The top's slice returns a credit two cycles after the assembler
  // serves it, and the assembler serves a partition whose q_low is low
  // in at least one of every QUADS cycles. A partition with q_low high
  // may wait behind the others without a bound. The bench makes it wait
  // up to WAIT_LIMIT cycles, as long as three other partitions take to
  // send four full queues each.
  localparam int CREDIT_DELAY  = 2;
  localparam int WAIT_LIMIT    = (QUADS - 1) * QUAD_CHANNELS * QUEUE_DEPTH;

  // Status outputs are judged once their inputs have held for this long
  localparam int SETTLE        = 3;

  localparam int COMMAND_LIMIT = 200000;
  localparam int ERROR_LIMIT   = 40;
  localparam int END_CYCLES    = 64;
  localparam real RESET_CYCLES = 6.37;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic                                 clk          = 1'b0;
  logic                                 rst_n        = 1'b1;
  logic                                 scan_en      = 1'b0;
  logic                                 scan_mode    = 1'b0;
  logic [3:0]                           scan_in      = '0;
  wire  [3:0]                           scan_out;
  logic [QUAD_CHANNELS*SAMPLE_BITS-1:0] adc_sample   = '0;
  logic [QUAD_CHANNELS*CELL_BITS-1:0]   adc_cell     = '0;
  logic [QUAD_CHANNELS-1:0]             adc_valid    = '0;
  logic                                 ev_start     = 1'b0;
  logic [CELL_BITS-1:0]                 ev_roi_start = '0;
  logic [ROI_BITS-1:0]                  ev_roi_len   = '0;
  logic                                 ev_bank      = 1'b0;
  wire                                  q_busy;
  wire                                  q_idle;
  wire                                  q_low;
  wire                                  q_quiet;
  logic                                 ld_valid     = 1'b0;
  logic                                 ld_write     = 1'b0;
  logic [1:0]                           ld_kind      = '0;
  logic [11:0]                          ld_addr      = '0;
  logic [31:0]                          ld_wdata     = '0;
  wire                                  ld_done;
  wire  [31:0]                          ld_rdata;
  wire                                  q_valid;
  logic                                 q_credit     = 1'b0;
  wire  [WORD_BITS-1:0]                 q_data;
  wire  [1:0]                           q_chan;
  wire                                  q_bank;
  wire                                  q_last;
  wire                                  q_trunc;

  wfc_quad dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .adc_sample   (adc_sample),
    .adc_cell     (adc_cell),
    .adc_valid    (adc_valid),
    .ev_start     (ev_start),
    .ev_roi_start (ev_roi_start),
    .ev_roi_len   (ev_roi_len),
    .ev_bank      (ev_bank),
    .q_busy       (q_busy),
    .q_idle       (q_idle),
    .q_low        (q_low),
    .q_quiet      (q_quiet),
    .ld_valid     (ld_valid),
    .ld_write     (ld_write),
    .ld_kind      (ld_kind),
    .ld_addr      (ld_addr),
    .ld_wdata     (ld_wdata),
    .ld_done      (ld_done),
    .ld_rdata     (ld_rdata),
    .q_valid      (q_valid),
    .q_credit     (q_credit),
    .q_data       (q_data),
    .q_chan       (q_chan),
    .q_bank       (q_bank),
    .q_last       (q_last),
    .q_trunc      (q_trunc)
  );

  // ----------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------

  typedef struct packed {
    int unsigned          cycle;
    logic                 valid;
    logic [CELL_BITS-1:0] cell_index;
    logic [SAMPLE_BITS-1:0] sample;
  } adc_entry_t;

  typedef struct packed {
    logic [WORD_BITS-1:0] data;
    logic                 bank;
    logic                 last;
    logic                 trunc;
    int unsigned          event_index;
  } word_entry_t;

  string       test_name  = "";
  int unsigned seed       = 1;
  real         period_ns  = 9.71;
  int          errors     = 0;
  int unsigned cycle      = 0;
  string       command    = "";
  int unsigned deadline   = COMMAND_LIMIT;
  int          file       = 0;

  logic [31:0] adc_random    = 32'h1;
  logic [31:0] credit_random = 32'h1;
  logic [31:0] bus_random    = 32'h1;

  adc_entry_t  adc_queue [QUAD_CHANNELS][$];
  word_entry_t expect_queue [QUAD_CHANNELS][$];

  // Events from the expectation file, in the order of their starts
  logic [WORD_BITS-1:0] table_data [$];
  logic [1:0]           table_flags [$];
  int unsigned          table_first [$];
  int unsigned          table_count [$];
  logic                 event_bank [$];
  bit                   event_cut [$];
  bit                   event_full [$];
  bit                   event_timeout [$];
  int unsigned          event_busy_until [$];
  int unsigned          event_started_at [$];
  int unsigned          events_started = 0;

  // Latest event, for the status rules
  bit          event_live      = 1'b0;
  int unsigned event_start     = 0;
  int unsigned event_features  = 0;
  int unsigned event_done      = 0;
  bit          event_quiet     = 1'b0;
  int unsigned event_quiet_at  = 0;

  longint      words_received = 0;
  int unsigned busy_high_checks = 0;
  int unsigned busy_low_checks  = 0;
  int unsigned low_high_checks  = 0;
  int unsigned low_low_checks   = 0;
  int unsigned events_whole   = 0;
  int unsigned events_cut     = 0;
  int unsigned queue_cuts     = 0;
  int unsigned order_checks   = 0;
  int unsigned loads_done     = 0;

  // ----------------------------------------------------------------
  // Common functions
  // ----------------------------------------------------------------

  function automatic logic [31:0] draw(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [31:0] seed_state(int unsigned stream);
    logic [31:0] state;
    state = (seed * 32'h9E37_79B9) ^ (stream * 32'h85EB_CA6B) ^ 32'h2545_F491;
    if (state == 0)
      state = 32'h1;
    return state;
  endfunction

  // A run in the simulator stops at the first $error unless its limit is
  // raised, so every message carries what is needed to find the fault.
  function automatic void fail(string message);
    errors++;
    if (errors > ERROR_LIMIT)
      return;
    $error("%s: cycle %0d: %s", test_name, cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("wfc_quad_tb: %0d starts, %0d events whole, %0d cut by rst_n, %0d words, %0d loads, %0d cycles",
             events_started, events_whole, events_cut, words_received, loads_done, cycle);
    $display("wfc_quad_tb: cycles judged q_busy high %0d, low %0d, q_low high %0d, low %0d, words judged for order %0d",
             busy_high_checks, busy_low_checks, low_high_checks, low_low_checks, order_checks);
    $display("wfc_quad_tb: %0d channels cut by a full queue", queue_cuts);
    $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
    forever
      @(posedge clk);
  endtask

  function automatic bit expect_empty();
    for (int c = 0; c < QUAD_CHANNELS; c++)
      if (expect_queue[c].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int expect_most();
    int most;
    most = 0;
    for (int c = 0; c < QUAD_CHANNELS; c++)
      if (expect_queue[c].size() > most)
        most = expect_queue[c].size();
    return most;
  endfunction

  function automatic int expect_head();
    for (int c = 0; c < QUAD_CHANNELS; c++)
      if (expect_queue[c].size() != 0)
        return int'(expect_queue[c][0].event_index);
    return -1;
  endfunction

  function automatic bit adc_idle();
    for (int c = 0; c < QUAD_CHANNELS; c++)
      if (adc_queue[c].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // ----------------------------------------------------------------
  // Clock and power-up reset
  // ----------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns / 2.0) clk = ~clk;
  end

  // rst_n falls just after time 0, so that every asynchronous reset
  // sees an edge, and rises at a falling clock edge.
  initial begin
    #0.5;
    rst_n = 1'b0;
  end

  // ----------------------------------------------------------------
  // Reset tracking
  // ----------------------------------------------------------------

  // A cycle counts as reset when rst_n was low at any time in it, also
  // for a pulse between two edges. Outputs then still hold their reset
  // values at the edge that ends it.
  bit          reset_seen   = 1'b0;
  bit          reset_cycle  = 1'b1;
  int unsigned reset_age    = 0;
  bit          judged       = 1'b0;

  always @(negedge rst_n)
    reset_seen = 1'b1;

  always @(posedge rst_n)
    reset_seen = 1'b1;

  // ----------------------------------------------------------------
  // Top side of the word port
  // ----------------------------------------------------------------

  // The bench stands for the top's slice and assembler. The slice holds
  // the words sent and the assembler serves it one word at a time. The
  // assembler sees q_low one cycle late, as the slice registers it.
  // Mode 0 serves at once, modes 1 and 3 at random and mode 2 only when
  // it must: in the fourth cycle of waiting while q_low is low, and
  // after WAIT_LIMIT cycles while it is high.
  int                      credit_mode  = 0;
  int                      held         = 0;
  int                      urgent_wait  = 0;
  int                      low_wait     = 0;
  bit                      low_seen     = 1'b0;
  logic [CREDIT_DELAY-1:0] credit_line  = '0;

  always @(negedge clk) begin
    logic [31:0] chance;
    bit          urgent;
    bit          must;
    bit          serve;

    chance = draw(credit_random);
    urgent = !low_seen;
    must   = urgent ? urgent_wait >= QUADS - 1 : low_wait >= WAIT_LIMIT;
    serve  = 1'b0;
    if (rst_n === 1'b1 && held > 0) begin
      case (credit_mode)
        1:       serve = must || (urgent ? chance[7] : chance[9:7] == '0);
        2:       serve = must;
        3:       serve = must || (urgent ? chance[3:0] == '0 : chance[5:0] == '0);
        default: serve = 1'b1;
      endcase
    end
    low_wait    = (held > 0 && !urgent) ? low_wait + 1 : 0;
    urgent_wait = (held > 0 && urgent && !serve) ? urgent_wait + 1 : 0;
    if (serve)
      held--;

    // Grant, slice pop, then the slice's credit flop
    q_credit    = credit_line[CREDIT_DELAY-1];
    credit_line = {credit_line[CREDIT_DELAY-2:0], serve};
  end

  // ----------------------------------------------------------------
  // ADC driver
  // ----------------------------------------------------------------

  // Inputs change at the falling edge. Without a sample the cell index
  // and sample carry random values.
  always @(negedge clk) begin
    logic [31:0] junk;
    adc_entry_t  entry;

    for (int c = 0; c < QUAD_CHANNELS; c++) begin
      junk = draw(adc_random);
      while (adc_queue[c].size() != 0 && adc_queue[c][0].cycle <= cycle) begin
        fail($sformatf("ADC entry of channel %0d for cycle %0d was never driven", c, adc_queue[c][0].cycle));
        void'(adc_queue[c].pop_front());
      end
      if (adc_queue[c].size() != 0 && adc_queue[c][0].cycle == cycle + 1) begin
        entry = adc_queue[c].pop_front();
        adc_valid[c]                        = entry.valid;
        adc_cell[CELL_BITS*c +: CELL_BITS]  = entry.cell_index;
        adc_sample[SAMPLE_BITS*c +: SAMPLE_BITS] = entry.sample;
      end
      else begin
        adc_valid[c]                        = 1'b0;
        adc_cell[CELL_BITS*c +: CELL_BITS]  = junk[CELL_BITS-1:0];
        adc_sample[SAMPLE_BITS*c +: SAMPLE_BITS] = junk[31 -: SAMPLE_BITS];
      end
    end
  end

  // ----------------------------------------------------------------
  // Monitor state
  // ----------------------------------------------------------------

  // q_quiet model
  int unsigned quiet_run   = 0;
  bit          pin_valid   = 1'b0;
  bit          quiet_since = 1'b0;

  // load port
  bit          load_open   = 1'b0;
  int unsigned load_cycle  = 0;
  bit          load_read   = 1'b0;
  logic [1:0]  load_kind   = '0;
  logic [11:0] load_addr   = '0;
  logic [31:0] load_data   = '0;
  logic [31:0] load_mask   = '0;
  bit          load_seen   = 1'b0;
  logic [31:0] rdata_last  = '0;

  // word port
  longint      credits_given = 0;
  longint      words_taken   = 0;
  bit          credit_1      = 1'b0;
  bit          credit_2      = 1'b0;
  logic [1:0]  chan_last     = '0;
  logic        bank_last     = 1'b0;
  logic        last_last     = 1'b0;
  logic        trunc_last    = 1'b0;

  // status histories, one bit per cycle, newest in bit 0
  logic [7:0]  low_cond      = '0;
  logic [7:0]  full_cond     = '0;
  logic [7:0]  busy_seen     = '0;
  int unsigned start_last    = 0;
  bit          start_any     = 1'b0;
  bit          start_flag    = 1'b0;

  // ----------------------------------------------------------------
  // Checks at every rising edge
  // ----------------------------------------------------------------

  // Every value read here is the one of the cycle that this edge ends.
  always @(posedge clk) begin
    bit quiet_expected;
    bit idle_expected;

    cycle = cycle + 1;
    if (cycle > deadline) begin
      fail($sformatf("watchdog: command %s did not finish", command));
      finish_run();
    end

    reset_cycle = reset_seen || rst_n !== 1'b1;
    reset_seen  = 1'b0;
    reset_age   = reset_cycle ? 0 : reset_age + 1;

    // From a random power-up state rst_n may see no falling edge, so
    // outputs are judged from the second edge on.
    judged = cycle > 1;

    if (start_flag) begin
      start_last = cycle;
      start_any  = 1'b1;
      start_flag = 1'b0;
    end

    // q_idle follows the ports with two cycles of latency: every word of
    // every event started two cycles before sent by the cycle before, and
    // every credit returned three cycles before
    idle_expected = !words_due(cycle - 2) && credits_given - words_taken == SLICE_DEPTH;

    // -- outputs in reset ----------------------------------------------
    if (reset_cycle && judged) begin
      if ({q_busy, q_idle, q_low, q_quiet, ld_done, q_valid} !== '0)
        fail($sformatf("status in reset: q_busy %b q_idle %b q_low %b q_quiet %b ld_done %b q_valid %b",
                       q_busy, q_idle, q_low, q_quiet, ld_done, q_valid));
      if (ld_rdata !== '0)
        fail($sformatf("ld_rdata %08h in reset", ld_rdata));
      if ({q_chan, q_bank, q_last, q_trunc} !== '0)
        fail($sformatf("word tags %b %b %b %b in reset", q_chan, q_bank, q_last, q_trunc));
    end

    // -- q_quiet -------------------------------------------------------
    // adc_valid low in the 256 cycles that end two cycles earlier, a
    // cycle in reset counting as low
    quiet_expected = quiet_run >= QUIET_CYCLES;
    if (!reset_cycle && judged && q_quiet !== quiet_expected)
      fail($sformatf("q_quiet %b, expected %b (quiet for %0d cycles)", q_quiet, quiet_expected, quiet_run));
    if (reset_cycle) begin
      quiet_run = 0;
      pin_valid = 1'b0;
    end
    if (rst_n === 1'b1) begin
      if (pin_valid)
        quiet_run = 0;
      else if (quiet_run < QUIET_CYCLES)
        quiet_run++;
      pin_valid = adc_valid != '0;
    end
    if (!reset_cycle && q_quiet === 1'b1)
      quiet_since = 1'b1;

    // -- q_idle --------------------------------------------------------
    if (!reset_cycle && judged && q_idle !== idle_expected)
      fail($sformatf("q_idle is %b, expected %b (%0d words due, %0d credits out)", q_idle, idle_expected,
                     expect_most(), SLICE_DEPTH - (credits_given - words_taken)));

    // -- load port -----------------------------------------------------
    if (!reset_cycle && judged) begin
      if (ld_done === 1'b1) begin
        if (!load_open)
          fail($sformatf("ld_done without a request, ld_rdata %08h", ld_rdata));
        else begin
          if (load_read && (ld_rdata & load_mask) !== load_data)
            fail($sformatf("load read kind %0d address %03h: ld_rdata %08h under mask %08h, expected %08h",
                           load_kind, load_addr, ld_rdata, load_mask, load_data));
          load_open = 1'b0;
          load_seen = 1'b1;
          loads_done++;
        end
      end
      else if (ld_done !== 1'b0)
        fail($sformatf("ld_done is %b", ld_done));
      else if (ld_rdata !== rdata_last)
        fail($sformatf("ld_rdata changed from %08h to %08h without ld_done", rdata_last, ld_rdata));
      if (load_open && cycle > load_cycle + LOAD_LIMIT) begin
        fail($sformatf("no ld_done %0d cycles after the request of cycle %0d", LOAD_LIMIT, load_cycle));
        load_open = 1'b0;
      end
    end
    // A request in the cycle in which rst_n rises is taken
    if (reset_cycle && load_cycle < cycle)
      load_open = 1'b0;
    rdata_last = ld_rdata;

    // -- word port -----------------------------------------------------
    if (reset_cycle) begin
      credits_given = SLICE_DEPTH;
      words_taken   = 0;
      credit_1      = 1'b0;
      credit_2      = 1'b0;
      chan_last     = '0;
      bank_last     = 1'b0;
      last_last     = 1'b0;
      trunc_last    = 1'b0;
    end
    else if (judged) begin
      // A credit returned in cycle t carries a word in t + 2 at the earliest
      credits_given += longint'(credit_2);
      credit_2 = credit_1;
      credit_1 = q_credit;
      if (q_valid === 1'b1) begin
        words_taken++;
        if (words_taken > credits_given)
          fail($sformatf("word sent without a credit (%0d words, %0d credits)", words_taken, credits_given));
        take_word();
        held++;
        chan_last  = q_chan;
        bank_last  = q_bank;
        last_last  = q_last;
        trunc_last = q_trunc;
      end
      else if (q_valid !== 1'b0)
        fail($sformatf("q_valid is %b", q_valid));
      else if ({q_chan, q_bank, q_last, q_trunc} !== {chan_last, bank_last, last_last, trunc_last})
        fail($sformatf("word tags changed to %b %b %b %b with q_valid low",
                       q_chan, q_bank, q_last, q_trunc));
    end

    low_seen = q_low === 1'b1;

    // -- q_busy --------------------------------------------------------
    if (!reset_cycle && judged)
      check_busy();

    // -- q_low ---------------------------------------------------------
    // The queues are seen from the ports: a channel holds at most the
    // words still to come, and exactly those once q_busy says that every
    // word is made and no full queue can have cut a channel. q_low is
    // judged once this has held for SETTLE cycles.
    low_cond  = {low_cond[6:0], expect_most() <= QUEUE_LOW};
    full_cond = {full_cond[6:0], q_busy === 1'b0 && !(start_any && cycle <= start_last + BUSY_DELAY)
                                 && counts_exact()};
    if (reset_cycle) begin
      low_cond  = '0;
      full_cond = '0;
    end
    else if (judged && reset_age >= SETTLE) begin
      low_high_checks += int'(&low_cond[SETTLE-1:0]);
      low_low_checks  += int'(low_cond[SETTLE-1:0] == '0 && &full_cond[SETTLE-1:0]);
      if (&low_cond[SETTLE-1:0] && q_low !== 1'b1)
        fail($sformatf("q_low is %b with at most %0d words left on every channel", q_low, QUEUE_LOW));
      if (low_cond[SETTLE-1:0] == '0 && &full_cond[SETTLE-1:0] && q_low !== 1'b0)
        fail($sformatf("q_low is %b with every word made and %0d words queued on one channel",
                       q_low, expect_most()));
    end
  end

  // No word still to come belongs to an event that a full queue may cut
  function automatic bit counts_exact();
    for (int c = 0; c < QUAD_CHANNELS; c++)
      foreach (expect_queue[c][i])
        if (event_full[expect_queue[c][i].event_index])
          return 1'b0;
    return 1'b1;
  endfunction

  // Channel with the most words still to come, ties taken in turn after
  // the given channel
  function automatic int deepest_after(logic [1:0] previous);
    int most;
    int pick;
    int c;

    most = 0;
    pick = -1;
    for (int offset = 1; offset <= QUAD_CHANNELS; offset++) begin
      c = (int'(previous) + offset) % QUAD_CHANNELS;
      if (expect_queue[c].size() > most) begin
        most = expect_queue[c].size();
        pick = c;
      end
    end
    return pick;
  endfunction

  // Words still to come of the events started up to the given cycle
  function automatic bit words_due(int unsigned started_by);
    for (int c = 0; c < QUAD_CHANNELS; c++)
      foreach (expect_queue[c][i])
        if (event_started_at[expect_queue[c][i].event_index] <= started_by)
          return 1'b1;
    return 1'b0;
  endfunction

  // ----------------------------------------------------------------
  // Word check
  // ----------------------------------------------------------------

  function automatic void take_word();
    word_entry_t expected;
    int unsigned index;
    int          pick;

    words_received++;
    if (expect_queue[q_chan].size() == 0) begin
      fail($sformatf("unexpected word %016h on channel %0d (bank %b last %b trunc %b)",
                     q_data, q_chan, q_bank, q_last, q_trunc));
      return;
    end

    // Once every word is queued, the word comes from a channel with the
    // most words left, ties in turn after the channel of the last word.
    // The words of a start in this cycle are already expected.
    if (&full_cond[SETTLE-1:0] && !(start_any && cycle <= start_last + BUSY_DELAY)) begin
      order_checks++;
      pick = deepest_after(chan_last);
      if (int'(q_chan) != pick)
        fail($sformatf("word from channel %0d after channel %0d, expected channel %0d (%0d %0d %0d %0d words left)",
                       q_chan, chan_last, pick, expect_queue[0].size(), expect_queue[1].size(),
                       expect_queue[2].size(), expect_queue[3].size()));
    end

    expected = expect_queue[q_chan][0];
    if (q_last === 1'b1 && !expected.last && event_full[expected.event_index])
      cut_by_queue(expected);
    expected = expect_queue[q_chan].pop_front();
    if ({q_data, q_bank, q_last, q_trunc} !== {expected.data, expected.bank, expected.last, expected.trunc})
      fail($sformatf("event %0d channel %0d: word %016h bank %b last %b trunc %b, expected %016h bank %b last %b trunc %b",
                     expected.event_index, q_chan, q_data, q_bank, q_last, q_trunc,
                     expected.data, expected.bank, expected.last, expected.trunc));
    if (expected.last) begin
      index = expected.event_index;
      if (event_live && index == events_started - 1) begin
        event_features++;
        if (event_features == QUAD_CHANNELS)
          event_done = cycle;
      end
      if (channels_finished(index))
        events_whole++;
    end
  endfunction

  // A feature word that comes before the last data word of the model is
  // a cut by a full queue. The words sent are then a prefix of the
  // model's, and since the queue was full with at most QUEUE_LOW words
  // of earlier events, at least QUEUE_DEPTH - QUEUE_LOW of them are data
  // words of this event. The feature word must carry the truncation flag.
  function automatic void cut_by_queue(word_entry_t head);
    int unsigned index;
    int unsigned total;
    int unsigned left;

    index = head.event_index;
    total = table_count[QUAD_CHANNELS * index + q_chan] - 1;
    left  = 0;
    while (expect_queue[q_chan].size() > 1 && !expect_queue[q_chan][0].last) begin
      void'(expect_queue[q_chan].pop_front());
      left++;
    end
    queue_cuts++;
    $display("CUT event %0d channel %0d after %0d of %0d data words, cycle %0d", index, q_chan, total - left,
             total, cycle);
    if (total - left < QUEUE_DEPTH - QUEUE_LOW)
      fail($sformatf("event %0d channel %0d cut after %0d data words, a full queue needs %0d",
                     index, q_chan, total - left, QUEUE_DEPTH - QUEUE_LOW));
    if (q_trunc !== 1'b1)
      fail($sformatf("event %0d channel %0d sent %0d of its %0d data words without the truncation flag",
                     index, q_chan, total - left, total));
    expect_queue[q_chan][0].trunc = 1'b1;
  endfunction

  function automatic bit channels_finished(int unsigned index);
    for (int c = 0; c < QUAD_CHANNELS; c++)
      foreach (expect_queue[c][i])
        if (expect_queue[c][i].event_index == index)
          return 1'b0;
    return 1'b1;
  endfunction

  // ----------------------------------------------------------------
  // q_busy
  // ----------------------------------------------------------------

  // q_busy is high from BUSY_DELAY cycles after ev_start at least until
  // the last channel can have closed, and after a timeout until q_quiet
  // is high. It is low two cycles after the event's last feature word
  // and, after a timeout, two cycles after q_quiet is high from then on.
  // Without an event it is low.
  bit          quiet_after_done    = 1'b0;
  int unsigned quiet_after_done_at = 0;

  function automatic void check_busy();
    bit          must_high;
    bit          must_low;
    int unsigned index;

    must_high = 1'b0;
    must_low  = 1'b0;
    if (!event_live)
      must_low = !(start_any && cycle <= start_last + 1);
    else begin
      index = events_started - 1;
      if (event_timeout[index] && !event_quiet && cycle >= event_start + event_busy_until[index]
          && q_quiet === 1'b1) begin
        event_quiet    = 1'b1;
        event_quiet_at = cycle;
      end
      if (event_features == QUAD_CHANNELS && !quiet_after_done && q_quiet === 1'b1) begin
        quiet_after_done    = 1'b1;
        quiet_after_done_at = cycle;
      end
      if (cycle >= event_start + BUSY_DELAY) begin
        if (cycle <= event_start + event_busy_until[index])
          must_high = 1'b1;
        if (event_timeout[index] && (!event_quiet || cycle == event_quiet_at))
          must_high = 1'b1;
      end
      if (event_features == QUAD_CHANNELS && cycle >= event_done + 2)
        must_low = !event_timeout[index] || (quiet_after_done && cycle >= quiet_after_done_at + 2);
    end
    busy_high_checks += int'(must_high);
    busy_low_checks  += int'(must_low);
    if (must_high && q_busy !== 1'b1)
      fail($sformatf("q_busy is %b %0d cycles after ev_start of event %0d",
                     q_busy, cycle - event_start, events_started - 1));
    if (must_low && q_busy !== 1'b0)
      fail($sformatf("q_busy is %b with no event in progress", q_busy));
  endfunction

  // ----------------------------------------------------------------
  // Expectation file
  // ----------------------------------------------------------------

  function automatic bit skip_comment(int handle, inout string word);
    string rest;
    while (word.len() > 0 && word[0] == "#") begin
      void'($fgets(rest, handle));
      if ($fscanf(handle, "%s", word) != 1)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_expected(string path);
    int          handle;
    int          code;
    string       word;
    logic [31:0] bank;
    logic [31:0] cut;
    logic [31:0] timeout;
    logic [31:0] busy_until;
    logic [31:0] full;
    logic [31:0] channel;
    logic [31:0] count;
    logic [63:0] value;
    logic [31:0] last;
    logic [31:0] trunc;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    forever begin
      code = $fscanf(handle, "%s", word);
      if (code != 1 || !skip_comment(handle, word)) begin
        fail($sformatf("%s ends without END", path));
        finish_run();
      end
      if (word == "END")
        break;
      code = $fscanf(handle, "%h %h %h %h %h", bank, cut, timeout, busy_until, full);
      if (word != "E" || code != 5) begin
        fail($sformatf("%s: bad event line at event %0d", path, event_bank.size()));
        finish_run();
      end
      event_bank.push_back(bank[0]);
      event_cut.push_back(cut[0]);
      event_full.push_back(full[0]);
      event_timeout.push_back(timeout[0]);
      event_busy_until.push_back(busy_until);
      for (int c = 0; c < QUAD_CHANNELS; c++) begin
        code = $fscanf(handle, "%s %h %h", word, channel, count);
        if (code != 3 || word != "C" || channel != c) begin
          fail($sformatf("%s: bad channel line in event %0d", path, event_bank.size() - 1));
          finish_run();
        end
        table_first.push_back(table_data.size());
        table_count.push_back(count);
        for (int i = 0; i < int'(count); i++) begin
          code = $fscanf(handle, "%h %h %h", value, last, trunc);
          if (code != 3) begin
            fail($sformatf("%s: event %0d channel %0d is short", path, event_bank.size() - 1, c));
            finish_run();
          end
          table_data.push_back(value);
          table_flags.push_back({last[0], trunc[0]});
        end
      end
    end
    $fclose(handle);
  endtask

  // ----------------------------------------------------------------
  // Commands
  // ----------------------------------------------------------------

  function automatic logic [31:0] argument();
    logic [31:0] value;
    if ($fscanf(file, "%h", value) != 1) begin
      fail($sformatf("command %s: missing or bad argument", command));
      return 0;
    end
    return value;
  endfunction

  task automatic next_cycle();
    @(negedge clk);
  endtask

  // rst_n ends every event in progress. An event that the case allows
  // to be cut may have sent any part of its words, and sends no more.
  function automatic void reset_begins();
    bit flushed [int unsigned];

    for (int c = 0; c < QUAD_CHANNELS; c++) begin
      while (expect_queue[c].size() != 0) begin
        if (!event_cut[expect_queue[c][0].event_index])
          fail($sformatf("event %0d channel %0d: %0d words not received before rst_n",
                         expect_queue[c][0].event_index, c, expect_queue[c].size()));
        flushed[expect_queue[c][0].event_index] = 1'b1;
        void'(expect_queue[c].pop_front());
      end
    end
    events_cut += flushed.num();
    event_live  = 1'b0;
    held        = 0;
    urgent_wait = 0;
    low_wait    = 0;
    credit_line = '0;
    q_credit    = 1'b0;
    quiet_since = 1'b0;
  endfunction

  // As the top's load mode, which waits for the event in progress and
  // then for q_idle
  task automatic wait_idle();
    while (!(q_idle === 1'b1 && expect_empty() && (!start_any || cycle > start_last + 2)))
      next_cycle();
  endtask

  task automatic command_load(bit write);
    logic [31:0] kind;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] junk;

    kind    = argument();
    address = argument();
    data    = argument();
    mask    = write ? '0 : argument();

    // Calibration accesses and register writes wait until the partition is idle
    if (kind[1:0] == LOAD_CAL || (write && kind[1:0] != LOAD_STATUS))
      wait_idle();

    load_open  = 1'b1;
    load_read  = !write;
    load_kind  = kind[1:0];
    load_addr  = address[11:0];
    load_data  = data;
    load_mask  = mask;
    load_cycle = cycle + 1;
    load_seen  = 1'b0;
    ld_valid   = 1'b1;
    ld_write   = write;
    ld_kind    = kind[1:0];
    ld_addr    = address[11:0];
    ld_wdata   = data;
    next_cycle();
    junk       = draw(bus_random);
    ld_valid   = 1'b0;
    ld_write   = junk[0];
    while (!load_seen) begin
      if (!load_open) begin
        fail($sformatf("load kind %0d address %03h ended without ld_done", kind, address));
        break;
      end
      next_cycle();
    end
    // Kind, address and data are held until the request is done
    ld_kind  = junk[2:1];
    ld_addr  = junk[14:3];
    ld_wdata = draw(bus_random);
  endtask

  // A load request cut by rst_n before its ld_done
  task automatic command_load_cut();
    logic [31:0] kind;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] delay;
    logic [31:0] length;

    kind    = argument();
    address = argument();
    data    = argument();
    delay   = argument();
    length  = argument();
    wait_idle();
    load_open  = 1'b1;
    load_read  = 1'b0;
    load_cycle = cycle + 1;
    ld_valid   = 1'b1;
    ld_write   = 1'b1;
    ld_kind    = kind[1:0];
    ld_addr    = address[11:0];
    ld_wdata   = data;
    next_cycle();
    ld_valid   = 1'b0;
    repeat (delay)
      next_cycle();
    reset_clk(length);
  endtask

  task automatic read_schedules(int unsigned first);
    string       word;
    logic [31:0] channel;
    logic [31:0] lines;
    logic [31:0] valid;
    logic [31:0] cell_index;
    logic [31:0] sample;
    adc_entry_t  entry;

    forever begin
      if ($fscanf(file, "%s", word) != 1) begin
        fail("schedule without GO");
        finish_run();
      end
      if (word == "GO")
        break;
      channel = argument();
      lines   = argument();
      if (word != "CH" || channel >= QUAD_CHANNELS) begin
        fail($sformatf("%s %0d in a schedule", word, channel));
        finish_run();
      end
      if (adc_queue[channel].size() != 0)
        fail($sformatf("schedule of channel %0d given while %0d entries still play",
                       channel, adc_queue[channel].size()));
      for (int i = 0; i < int'(lines); i++) begin
        valid      = argument();
        cell_index = argument();
        sample     = argument();
        entry.cycle      = first + i;
        entry.valid      = valid[0];
        entry.cell_index = cell_index[CELL_BITS-1:0];
        entry.sample     = sample[SAMPLE_BITS-1:0];
        adc_queue[channel].push_back(entry);
      end
    end
  endtask

  // The first sample may be on the pins one cycle before ev_start. A
  // start waits for the rules of the top: q_busy low and q_low high, seen
  // START_GUARD cycles after the last start, and after rst_n q_quiet seen.
  task automatic command_evt();
    logic [31:0]  roi_start;
    logic [31:0]  roi_length;
    logic [31:0]  bank;
    logic [31:0]  flags;
    int unsigned  index;
    int unsigned  waited;
    word_entry_t  entry;
    logic [31:0]  junk;

    roi_start  = argument();
    roi_length = argument();
    bank       = argument();
    flags      = argument();
    index      = events_started;
    if (index >= event_bank.size()) begin
      fail($sformatf("EVT %0d has no expected event", index));
      finish_run();
    end
    if (bank[0] !== event_bank[index])
      fail($sformatf("EVT %0d: bank %0d, the expectation file gives %0d", index, bank, event_bank[index]));

    if (!flags[0]) begin
      waited = 0;
      while (!(q_busy === 1'b0 && q_low === 1'b1 && quiet_since && reset_age > 0
               && (!start_any || cycle >= start_last + START_GUARD - 2))) begin
        waited++;
        next_cycle();
      end
      read_schedules(cycle + 1);
      next_cycle();
    end
    else begin
      if (reset_age != 0 || rst_n !== 1'b1)
        fail("EVT in the first cycle after rst_n given elsewhere");
      read_schedules(cycle + 1);
    end

    // Expected words of the event, channel by channel
    for (int c = 0; c < QUAD_CHANNELS; c++) begin
      for (int i = 0; i < int'(table_count[QUAD_CHANNELS * index + c]); i++) begin
        entry.data        = table_data[table_first[QUAD_CHANNELS * index + c] + i];
        entry.last        = table_flags[table_first[QUAD_CHANNELS * index + c] + i][1];
        entry.trunc       = table_flags[table_first[QUAD_CHANNELS * index + c] + i][0];
        entry.bank        = event_bank[index];
        entry.event_index = index;
        expect_queue[c].push_back(entry);
      end
    end

    ev_start       = 1'b1;
    ev_roi_start   = roi_start[CELL_BITS-1:0];
    ev_roi_len     = roi_length[ROI_BITS-1:0];
    ev_bank        = bank[0];
    start_flag     = 1'b1;
    events_started++;
    event_started_at.push_back(cycle + 1);
    event_live     = 1'b1;
    event_start    = cycle + 1;
    event_features = 0;
    event_quiet    = 1'b0;
    quiet_after_done = 1'b0;
    next_cycle();
    junk         = draw(bus_random);
    ev_start     = 1'b0;
    ev_roi_start = junk[CELL_BITS-1:0];
    ev_roi_len   = junk[31 -: ROI_BITS];
    ev_bank      = junk[12];
  endtask

  task automatic command_drain();
    while (!expect_empty())
      next_cycle();
  endtask

  task automatic reset_clk(int unsigned length);
    rst_n = 1'b0;
    reset_begins();
    repeat (length)
      next_cycle();
    rst_n = 1'b1;
  endtask

  // A pulse between two edges, as the top's scan_mode bypass passes it
  task automatic command_reset_pulse();
    logic [31:0] delay;
    logic [31:0] length;

    delay  = argument();
    length = argument();
    @(posedge clk);
    scan_mode = 1'b1;
    #(real'(delay) / 10.0);
    rst_n = 1'b0;
    reset_begins();
    #(real'(length) / 10.0);
    rst_n = 1'b1;
    next_cycle();
    scan_mode = 1'b0;
  endtask

  task automatic command_end();
    command_drain();
    while (!adc_idle())
      next_cycle();
    repeat (END_CYCLES)
      next_cycle();
    if (!expect_empty())
      fail("words still expected at END");
    if (load_open)
      fail("load request still open at END");
    if (events_started != event_bank.size())
      fail($sformatf("%0d events expected, %0d started", event_bank.size(), events_started));
    finish_run();
  endtask

  task automatic run_commands(string path);
    logic [31:0] length;
    string       name;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    forever begin
      if ($fscanf(file, "%s", command) != 1 || !skip_comment(file, command)) begin
        fail($sformatf("%s ends without END", path));
        finish_run();
      end
      deadline = cycle + COMMAND_LIMIT;
      case (command)
        "LDW":
          command_load(1'b1);
        "LDR":
          command_load(1'b0);
        "LDCUT":
          command_load_cut();
        "EVT":
          command_evt();
        "ADC": begin
          read_schedules(cycle + 1);
          next_cycle();
        end
        "IDLE": begin
          length = argument();
          deadline += length;
          repeat (length)
            next_cycle();
        end
        "WAITADC":
          while (!adc_idle())
            next_cycle();
        "WAITIDLE":
          wait_idle();
        "DRAIN":
          command_drain();
        "RST": begin
          length = argument();
          reset_clk(length);
        end
        "RSTNS":
          command_reset_pulse();
        "CREDIT": begin
          credit_mode = int'(argument());
          if (credit_mode > 3)
            fail($sformatf("CREDIT %0d unknown", credit_mode));
        end
        "CUTS": begin
          length = argument();
          if (queue_cuts < length)
            fail($sformatf("%0d channels cut by a full queue, the case needs %0d", queue_cuts, length));
        end
        "MARK": begin
          void'($fscanf(file, "%s", name));
          $display("MARK %s %0d", name, cycle);
        end
        "END":
          command_end();
        default: begin
          fail($sformatf("unknown command %s", command));
          finish_run();
        end
      endcase
    end
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    adc_random    = seed_state(1);
    credit_random = seed_state(2);
    bus_random    = seed_state(3);
    $display("wfc_quad_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    load_expected({"tests/cases/quad/", test_name, ".exp"});

    #(RESET_CYCLES * period_ns);
    @(negedge clk);
    rst_n = 1'b1;
    run_commands({"tests/cases/quad/", test_name, ".cmd"});
  end

endmodule
