// ----------------------------------------------------------------
// wfc_tb.sv    Command-driven self-checking testbench of wfc_top
// ----------------------------------------------------------------

module wfc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------
  // Limits and timing
  // ----------------------------------------------------------------

  localparam int  START_LIMIT   = 20000;
  localparam int  DRAIN_LIMIT   = 200000;
  localparam int  POLL_LIMIT    = 2000;
  localparam int  APB_LIMIT     = 1000;
  localparam int  QUIET_CYCLES  = 200;
  localparam int  COMMAND_LIMIT = 300000;
  localparam int  ERROR_LIMIT   = 50;
  localparam int  START_GUARD   = 16;
  localparam int  QUIET_GUARD   = 256;
  localparam int  RESET_SYNC    = 2;
  localparam int  TRIG_BLOCKED  = 4;
  localparam int  STALL_CYCLES  = 300;
  localparam int  STALL_LOW     = 400;
  localparam int  STALL_TOGGLE  = 200;
  localparam logic [11:0] CTRL_ADDR       = 12'h004;
  localparam logic [11:0] ID_ADDR         = 12'h000;
  localparam logic [31:0] ID_VALUE        = 32'h5746_4302;
  localparam logic [7:0]  FORMAT_REVISION = 8'd1;
  localparam real PCLK_HALF     = 20.0;
  localparam real PCLK_PHASE    = 7.3;
  localparam real PRESET_TIME   = 173.4;
  localparam real RESET_CYCLES  = 21.37;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic         clk           = 1'b0;
  logic         pclk          = 1'b0;
  logic         rst_n;
  logic         presetn;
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
  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [18:0]  scan_in       = '0;
  wire  [18:0]  scan_out;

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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------

  typedef struct packed {
    int unsigned cycle;
    logic        valid;
    logic [9:0]  cell_index;
    logic [11:0] sample;
  } adc_entry_t;

  typedef enum {ALIGN_NONE, ALIGN_CLK, ALIGN_PCLK} align_t;

  string       test_name = "";
  string       case_path = "tests/cases/";
  int unsigned seed      = 1;
  real         period_ns = 9.71;
  int          errors    = 0;

  int unsigned cycle            = 0;
  int unsigned command_deadline = COMMAND_LIMIT;
  string       command          = "";
  align_t      align            = ALIGN_NONE;

  logic [31:0] stall_random;
  logic [31:0] trig_random;
  logic [31:0] adc_random;
  logic [31:0] bus_random;

  // expected stream, one entry per event in stream order
  logic [63:0] expected_word [$];
  int          expected_first [$];
  int          expected_length [$];
  bit          expected_cut [$];
  int          event_index    = 0;
  int          word_index     = 0;
  int          epoch_base     = 0;
  int          epoch_consumed = 0;
  int          events_whole   = 0;
  int          events_cut     = 0;
  longint      words_received = 0;

  // taken starts, one entry per start
  int unsigned taken_cycle [$];
  bit          taken_in_window [$];
  logic [9:0]  taken_roi_start [$];
  logic [10:0] taken_roi_length [$];
  bit          start_taken     = 1'b0;

  adc_entry_t  adc_queue [16][$];

  int          reset_low_run  = 0;
  int          reset_high_run = 0;
  bit          reset_pulse    = 1'b0;
  int          sync_cycles    = RESET_SYNC;

  int          stall_mode    = 0;
  int unsigned stall_release = 0;
  int unsigned stall_origin  = 0;

  bit          apb_busy        = 1'b0;
  int          apb_waits       = 0;
  bit          background_busy = 1'b0;
  logic [11:0] background_addr;
  logic [31:0] background_data;
  logic        background_err;

  // ID read owed after a reset
  bit          id_due    = 1'b0;
  bit          id_access = 1'b0;
  string       id_reset  = "";
  int          id_reads  = 0;
  int          resets    = 0;

  // header revision check
  int          stream_word     = 0;
  int          headers_checked = 0;

  bit          figure_seen      = 1'b0;
  bit          figure_window    = 1'b0;
  longint      samples_total    = 0;
  longint      data_words_total = 0;
  int          event_samples    = 0;
  int          event_data_words = 0;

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

  // A run in Verilator stops at the first $error unless its error limit is raised, so
  // every message carries what is needed to find the fault.
  function automatic void fail(string message);
    errors++;
    if (errors > ERROR_LIMIT)
      return;
    $error("%s: cycle %0d, %0.3f ns: %s", test_name, cycle, $realtime, message);
    if (errors == ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run(bit print_figures);
    real event_cycles;
    real ratio;
    int  first;
    int  last;
    int  count;

    if (print_figures && figure_seen) begin
      count = 0;
      foreach (taken_in_window[i]) begin
        if (taken_in_window[i]) begin
          if (count == 0)
            first = i;
          last = i;
          count++;
        end
      end
      if (count < 2)
        fail($sformatf("figure window holds %0d event starts, at least 2 needed", count));
      else begin
        event_cycles = real'(taken_cycle[last] - taken_cycle[first]) / real'(count - 1);
        $display("FIGURE event_cycles %0.2f", event_cycles);
      end
      if (data_words_total == 0)
        fail("figure window events hold no data words");
      else begin
        ratio = (12.0 * real'(samples_total)) / (64.0 * real'(data_words_total));
        $display("FIGURE compression_ratio %0.2f", ratio);
      end
    end
    $display("wfc_tb: %0d starts, %0d events whole, %0d cut by rst_n, %0d words, %0d cycles",
             taken_cycle.size(), events_whole, events_cut, words_received, cycle);
    $display("wfc_tb: %0d header revisions checked, %0d ID reads for the first presetn and %0d resets",
             headers_checked, id_reads, resets);
    $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;

    // $finish may let the calling process run on to the end of the time step
    forever
      @(posedge clk);
  endtask

  task automatic to_clk_fall();
    if (align != ALIGN_CLK)
      @(negedge clk);
    align = ALIGN_CLK;
  endtask

  task automatic to_pclk_fall();
    if (align != ALIGN_PCLK)
      @(negedge pclk);
    align = ALIGN_PCLK;
  endtask

  // Event numbers restart at 0 with every rst_n, so an expected event is tied to its start
  // by the number in its header, counted from the first start after the last reset.
  function automatic int event_number(int index);
    return int'(expected_word[expected_first[index]][55:40]);
  endfunction

  function automatic int start_of(int index);
    return epoch_base + event_number(index);
  endfunction

  // Numbers only rise within an epoch, so a number 0 after received events opens the next one.
  function automatic bit expected_in_epoch();
    if (event_index >= expected_first.size())
      return 1'b0;
    return event_number(event_index) != 0 || epoch_consumed == 0;
  endfunction

  function automatic bit expected_pending();
    return expected_in_epoch() && start_of(event_index) < taken_cycle.size();
  endfunction

  function automatic bit adc_idle();
    for (int c = 0; c < 16; c++)
      if (adc_queue[c].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE);
    forever
      #(PCLK_HALF) pclk = ~pclk;
  end

  // ----------------------------------------------------------------
  // Input drivers
  // ----------------------------------------------------------------

  // Every driver changes its inputs at the falling edge, half a cycle from any sampling edge.
  always @(negedge clk) begin
    logic [31:0] junk;
    adc_entry_t  entry;

    for (int c = 0; c < 16; c++) begin
      junk = draw(adc_random);
      if (adc_queue[c].size() != 0 && adc_queue[c][0].cycle <= cycle) begin
        fail($sformatf("ADC entries of channel %0d from cycle %0d were never driven", c, adc_queue[c][0].cycle));
        while (adc_queue[c].size() != 0 && adc_queue[c][0].cycle <= cycle)
          void'(adc_queue[c].pop_front());
      end
      if (adc_queue[c].size() != 0 && adc_queue[c][0].cycle == cycle + 1) begin
        entry = adc_queue[c].pop_front();
        adc_valid[c]           = entry.valid;
        adc_cell[10*c +: 10]   = entry.cell_index;
        adc_sample[12*c +: 12] = entry.sample;
      end
      else begin
        adc_valid[c]           = 1'b0;
        adc_cell[10*c +: 10]   = junk[9:0];
        adc_sample[12*c +: 12] = junk[21:10];
      end
    end
  end

  // trig_in_valid is held high from rst_n low up to the fourth edge after it
  // rises, so that both the valids dropped in reset and the first one taken
  // after it are seen at the output.
  always @(negedge clk) begin
    trig_in_data  = {draw(trig_random), draw(trig_random), draw(trig_random)};
    trig_in_valid = draw(trig_random) > 32'h7FFF_FFFF || reset_high_run < TRIG_BLOCKED;
  end

  always @(negedge clk) begin
    logic [31:0] chance;
    int unsigned phase;
    chance = draw(stall_random);
    phase  = (cycle + 1 - stall_origin) % (STALL_LOW + STALL_TOGGLE);
    case (stall_mode)
      1:       m_axis_tready = chance[16];
      2, 5:    m_axis_tready = cycle + 1 > stall_release;
      3:       m_axis_tready = chance % 10 == 0;
      4:       m_axis_tready = phase >= STALL_LOW && chance[16];
      default: m_axis_tready = 1'b1;
    endcase
  end

  // ----------------------------------------------------------------
  // clk-domain monitor
  // ----------------------------------------------------------------

  int          adc_quiet_run  = 0;
  bit          adc_quiet_seen = 1'b0;
  bit          guard_failed   = 1'b0;
  bit          load_mode_on   = 1'b1;
  bit          load_failed    = 1'b0;
  logic [95:0] trig_data_1;
  logic [95:0] trig_data_2;
  logic        trig_valid_1;
  logic        trig_valid_2;
  bit          hold_pending = 1'b0;
  logic [63:0] hold_data;
  logic        hold_last;

  function automatic void take_word();
    logic [63:0] expected;
    bit          last;

    if (!expected_in_epoch()) begin
      fail($sformatf("extra stream word %016h (tlast %b) after %0d of %0d expected events",
                     m_axis_tdata, m_axis_tlast, event_index, expected_first.size()));
      return;
    end
    if (start_of(event_index) >= taken_cycle.size()) begin
      fail($sformatf("stream word %016h offered for event %0d (number %0d), whose start was not taken",
                     m_axis_tdata, event_index, event_number(event_index)));
      return;
    end

    expected = expected_word[expected_first[event_index] + word_index];
    last     = word_index == expected_length[event_index] - 1;
    if (m_axis_tdata !== expected)
      fail($sformatf("event %0d word %0d: expected %016h, got %016h",
                     event_index, word_index, expected, m_axis_tdata));
    if (m_axis_tlast !== last)
      fail($sformatf("event %0d word %0d of %0d: m_axis_tlast %b, expected %b",
                     event_index, word_index, expected_length[event_index], m_axis_tlast, last));

    // header counts and feature samples for the figures
    if (word_index == 0) begin
      event_samples    = 0;
      event_data_words = 0;
    end
    if (word_index == 1)
      for (int c = 0; c < 8; c++)
        event_data_words += int'(m_axis_tdata[47 - 5*c -: 5]);
    if (word_index == 2)
      for (int c = 0; c < 8; c++)
        event_data_words += int'(m_axis_tdata[63 - 5*c -: 5]);
    if (word_index >= 3 && word_index < 19)
      event_samples += int'(m_axis_tdata[11:1]);

    word_index++;
    words_received++;
    if (last) begin
      if (taken_in_window[start_of(event_index)]) begin
        samples_total    += longint'(event_samples);
        data_words_total += longint'(event_data_words);
      end
      event_index++;
      epoch_consumed++;
      events_whole++;
      word_index = 0;
    end
  endfunction

  // The stream is framed by m_axis_tlast alone, apart from the expected
  // events, so a header is checked even where the comparison is lost.
  function automatic void check_revision();
    if (stream_word == 1) begin
      headers_checked++;
      if (m_axis_tdata[7:0] !== FORMAT_REVISION)
        fail($sformatf("header word 1 %016h carries format revision %02h, expected %02h",
                       m_axis_tdata, m_axis_tdata[7:0], FORMAT_REVISION));
    end
    stream_word = m_axis_tlast === 1'b1 ? 0 : stream_word + 1;
  endfunction

  // rst_n sets CTRL.LOAD_MODE
  always @(negedge rst_n) begin
    reset_pulse  = 1'b1;
    load_mode_on = 1'b1;
    load_failed  = 1'b0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (cycle > command_deadline) begin
      fail($sformatf("watchdog: command %s did not finish", command));
      finish_run(1'b0);
    end

    // A pulse of rst_n between two edges resets the domain as well, and its
    // synchronizer then counts from this edge.
    if (rst_n !== 1'b1) begin
      reset_low_run++;
      reset_high_run = 0;
    end
    else if (reset_pulse) begin
      reset_low_run  = 0;
      reset_high_run = 1;
    end
    else begin
      reset_high_run++;
      reset_low_run = 0;
    end
    reset_pulse = 1'b0;

    // scan_mode bypasses the synchronizer, so the domain then leaves reset
    // with rst_n itself.
    sync_cycles = scan_mode === 1'b1 ? 0 : RESET_SYNC;

    // outputs held in reset, which asserts asynchronously, and in the
    // synchronizer cycles after it. From a random power-up state a reset
    // net may already be low and see no falling edge, so the first reset
    // is judged from the second clock edge, once it has acted.
    if (reset_high_run <= sync_cycles && cycle > 1) begin
      if (evt_ready !== 1'b0)
        fail($sformatf("evt_ready is %b with the clk domain in reset (edge %0d after rst_n rose)",
                       evt_ready, reset_high_run));
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b with the clk domain in reset (edge %0d after rst_n rose)",
                       m_axis_tvalid, reset_high_run));
      if (trig_out_valid !== 1'b0)
        fail($sformatf("trig_out_valid is %b with the clk domain in reset (edge %0d after rst_n rose)",
                       trig_out_valid, reset_high_run));
    end
    if (reset_high_run > 0) begin
      if ($isunknown(evt_ready))
        fail("evt_ready is unknown");
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid is unknown");
      if ($isunknown(trig_out_valid))
        fail("trig_out_valid is unknown");
    end

    // pass-through
    // A valid sampled while rst_n is low or in the two synchronizer cycles after
    // it rises is dropped, so the output stays low up to the fourth edge after,
    // or up to the second with scan_mode high.
    if (cycle > 2) begin
      if (trig_out_data !== trig_data_2)
        fail($sformatf("trig_out_data %024h, expected %024h from two cycles earlier", trig_out_data, trig_data_2));
      if (reset_high_run > sync_cycles + 2) begin
        if (trig_out_valid !== trig_valid_2)
          fail($sformatf("trig_out_valid %b, expected %b from two cycles earlier (scan_mode %b)",
                         trig_out_valid, trig_valid_2, scan_mode));
      end
      else if (reset_high_run > 0 && trig_out_valid !== 1'b0)
        fail($sformatf("trig_out_valid %b at edge %0d after rst_n rose, expected low up to edge %0d",
                       trig_out_valid, reset_high_run, sync_cycles + 2));
    end
    trig_data_2  = trig_data_1;
    trig_valid_2 = trig_valid_1;
    trig_data_1  = trig_in_data;
    trig_valid_1 = trig_in_valid;

    // start guards
    if (reset_high_run <= 1) begin
      adc_quiet_run  = 0;
      adc_quiet_seen = 1'b0;
    end
    if (reset_high_run > 0) begin
      // one report for each start and each reset
      if (taken_cycle.size() != 0 && cycle - taken_cycle[taken_cycle.size() - 1] < START_GUARD
          && evt_ready !== 1'b0 && !guard_failed) begin
        fail($sformatf("evt_ready is %b %0d cycles after the start taken in cycle %0d",
                       evt_ready, cycle - taken_cycle[taken_cycle.size() - 1],
                       taken_cycle[taken_cycle.size() - 1]));
        guard_failed = 1'b1;
      end
      if (!adc_quiet_seen && evt_ready !== 1'b0) begin
        fail($sformatf("evt_ready is %b %0d cycles after rst_n rose, before adc_valid was low for %0d cycles",
                       evt_ready, reset_high_run, QUIET_GUARD));
        adc_quiet_seen = 1'b1;
      end
      adc_quiet_run = adc_valid == '0 ? adc_quiet_run + 1 : 0;
      if (adc_quiet_run >= QUIET_GUARD)
        adc_quiet_seen = 1'b1;
      if (load_mode_on && evt_ready !== 1'b0 && !load_failed) begin
        fail($sformatf("evt_ready is %b while CTRL.LOAD_MODE is set (%0d cycles after rst_n rose)",
                       evt_ready, reset_high_run));
        load_failed = 1'b1;
      end
    end

    // event start
    if (rst_n === 1'b1 && evt_start === 1'b1 && evt_ready === 1'b1) begin
      taken_cycle.push_back(cycle);
      taken_in_window.push_back(figure_window);
      taken_roi_start.push_back(evt_roi_start);
      taken_roi_length.push_back(evt_roi_length_taken(evt_roi_len));
      start_taken  = 1'b1;
      guard_failed = 1'b0;
    end

    // stream
    if (reset_high_run <= 1) begin
      hold_pending = 1'b0;
      stream_word  = 0;
    end
    else begin
      if (hold_pending) begin
        if (m_axis_tvalid !== 1'b1)
          fail($sformatf("m_axis_tvalid fell before word %016h was transferred", hold_data));
        else if (m_axis_tdata !== hold_data || m_axis_tlast !== hold_last)
          fail($sformatf("stream word changed from %016h (tlast %b) to %016h (tlast %b) before its transfer",
                         hold_data, hold_last, m_axis_tdata, m_axis_tlast));
      end
      hold_pending = 1'b0;
      if (m_axis_tvalid === 1'b1) begin
        if (m_axis_tready === 1'b1) begin
          check_revision();
          take_word();
        end
        else begin
          if (!expected_in_epoch())
            fail($sformatf("extra stream word %016h offered after %0d of %0d expected events",
                           m_axis_tdata, event_index, expected_first.size()));
          hold_pending = 1'b1;
          hold_data    = m_axis_tdata;
          hold_last    = m_axis_tlast;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // pclk-domain monitor
  // ----------------------------------------------------------------

  int preset_low_run  = 0;
  int preset_high_run = 0;

  int pclk_edges = 0;

  // The first edge is not judged, for the reason given at the clk monitor.
  always @(posedge pclk) begin
    pclk_edges++;
    if (presetn === 1'b1) begin
      preset_low_run = 0;
      preset_high_run++;
    end
    else begin
      preset_low_run++;
      preset_high_run = 0;
    end
    if (preset_low_run > 0 && pclk_edges > 1 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b while presetn is low", apb_pready));
  end

  // ----------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------

  // A transfer that meets presetn low is abandoned, as a master reset with the port would do.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit aligned, output logic [31:0] rdata, output logic error,
                              output bit aborted);
    int waited;
    logic [31:0] junk;
    bit load_before;

    while (apb_busy) begin
      @(negedge pclk);
      aligned = 1'b1;
    end
    apb_busy = 1'b1;
    if (!aligned)
      @(negedge pclk);

    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : draw(bus_random);
    // A CTRL write that clears load mode may act before its access ends
    load_before = load_mode_on;
    if (write && address == CTRL_ADDR && !wdata[0])
      load_mode_on = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;

    aborted = 1'b0;
    waited  = 0;
    rdata   = 'x;
    error   = 1'bx;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        if (write && address == CTRL_ADDR && wdata[0] && apb_pslverr === 1'b0) begin
          load_mode_on = 1'b1;
          load_failed  = 1'b0;
        end
        if (write && address == CTRL_ADDR && !wdata[0] && apb_pslverr === 1'b1)
          load_mode_on = load_mode_on | load_before;
        if ($isunknown(apb_pslverr))
          fail($sformatf("apb_pslverr unknown at the end of the access to %03h", address));
        if (apb_pslverr === 1'b1 && apb_prdata !== '0)
          fail($sformatf("apb_prdata %08h at the end of the access to %03h with apb_pslverr",
                         apb_prdata, address));
        break;
      end
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b during the access to %03h", apb_pready, address));
      waited++;
      if (waited > APB_LIMIT) begin
        fail($sformatf("APB access to %03h not done after %0d pclk cycles", address, APB_LIMIT));
        finish_run(1'b0);
      end
    end
    apb_waits = waited;

    @(negedge pclk);
    junk        = draw(bus_random);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = junk[0];
    apb_paddr   = junk[31:20];
    apb_pwdata  = draw(bus_random);
    apb_busy    = 1'b0;
  endtask

  task automatic apb_background();
    logic [31:0] rdata;
    logic        error;
    bit          aborted;

    apb_transfer(1'b1, background_addr, background_data, 1'b0, rdata, error, aborted);
    if (!aborted && error !== background_err)
      fail($sformatf("background WR %03h %08h: pslverr %b, expected %b",
                     background_addr, background_data, error, background_err));
    background_busy = 1'b0;
  endtask

  // ID is a pclk-domain register and answers without the clk domain. Only
  // the pclk domain's own reset may delay it. That domain leaves reset at
  // edge RESET_SYNC after presetn rises, and answers two edges later.
  task automatic check_id();
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    int          latest;

    apb_transfer(1'b0, ID_ADDR, 0, align == ALIGN_PCLK, rdata, error, aborted);
    align   = ALIGN_PCLK;
    latest  = (scan_mode === 1'b1 ? 0 : RESET_SYNC) + 2;
    id_due  = 1'b0;
    id_reads++;
    if (aborted)
      fail($sformatf("ID read after %s abandoned by presetn", id_reset));
    else begin
      if (error !== 1'b0 || rdata !== ID_VALUE)
        fail($sformatf("ID read after %s: prdata %08h, pslverr %b, expected %08h without pslverr",
                       id_reset, rdata, error, ID_VALUE));
      if (apb_waits != 0 && preset_high_run > latest)
        fail($sformatf("ID read after %s waited %0d pclk cycles, to edge %0d after presetn rose (%0d at the latest)",
                       id_reset, apb_waits, preset_high_run, latest));
    end
  endtask

  function automatic void owe_id(string reset);
    if (id_due)
      fail($sformatf("ID not read after %s before the next reset", id_reset));
    id_due    = 1'b1;
    id_access = 1'b0;
    id_reset  = $sformatf("%s in cycle %0d", reset, cycle);
    resets++;
  endfunction

  // ----------------------------------------------------------------
  // Expected stream
  // ----------------------------------------------------------------

  task automatic load_expected(string path);
    int          file;
    int          code;
    string       word;
    logic [31:0] length;
    logic [31:0] cut;
    logic [63:0] value;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run(1'b0);
    end
    forever begin
      code = $fscanf(file, "%s", word);
      if (code != 1) begin
        fail($sformatf("%s ends without END", path));
        finish_run(1'b0);
      end
      if (word == "END")
        break;
      code = $fscanf(file, "%h %h", length, cut);
      if (word != "E" || code != 2 || length == 0) begin
        fail($sformatf("%s: bad event line at event %0d", path, expected_first.size()));
        finish_run(1'b0);
      end
      expected_first.push_back(expected_word.size());
      expected_length.push_back(int'(length));
      expected_cut.push_back(cut[0]);
      for (int i = 0; i < int'(length); i++) begin
        code = $fscanf(file, "%h", value);
        if (code != 1) begin
          fail($sformatf("%s: event %0d is short", path, expected_first.size() - 1));
          finish_run(1'b0);
        end
        expected_word.push_back(value);
      end
    end
    $fclose(file);
  endtask

  function automatic logic [10:0] evt_roi_length_taken(logic [10:0] length);
    return length > 1024 ? 11'd1024 : length;
  endfunction

  // The first expected event of every reset epoch has number 0. An event of number 0 still
  // belongs to the ending epoch only if none of that epoch has been received and its ROI is
  // the one of the epoch's first start.
  function automatic bit in_ending_epoch(int index);
    logic [63:0] header;

    if (event_number(index) != 0)
      return 1'b1;
    if (epoch_consumed != 0 || epoch_base >= taken_cycle.size())
      return 1'b0;
    header = expected_word[expected_first[index]];
    return header[39:30] == taken_roi_start[epoch_base] && header[29:19] == taken_roi_length[epoch_base];
  endfunction

  // An event that a reset may cut is accepted as any prefix. Every other event started
  // before the reset must have arrived whole.
  function automatic void stream_reset();
    while (event_index < expected_first.size() && in_ending_epoch(event_index)) begin
      if (start_of(event_index) >= taken_cycle.size())
        fail($sformatf("event %0d (number %0d) expected before rst_n, but its start was not taken",
                       event_index, event_number(event_index)));
      else if (!expected_cut[event_index])
        fail($sformatf("event %0d (number %0d) not received whole before rst_n (%0d of %0d words)",
                       event_index, event_number(event_index), word_index, expected_length[event_index]));
      else
        events_cut++;
      event_index++;
      epoch_consumed++;
      word_index = 0;
    end
    word_index     = 0;
    epoch_base     = taken_cycle.size();
    epoch_consumed = 0;
  endfunction

  // ----------------------------------------------------------------
  // Commands
  // ----------------------------------------------------------------

  int file;

  function automatic logic [31:0] argument();
    logic [31:0] value;
    if ($fscanf(file, "%h", value) != 1) begin
      fail($sformatf("command %s: missing or bad argument", command));
      return 0;
    end
    return value;
  endfunction

  task automatic command_wr();
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] error_expected;
    logic [31:0] rdata;
    logic        error;
    bit          aborted;

    address        = argument();
    data           = argument();
    error_expected = argument();
    apb_transfer(1'b1, address[11:0], data, align == ALIGN_PCLK, rdata, error, aborted);
    align = ALIGN_PCLK;
    if (aborted)
      fail($sformatf("WR %03h abandoned by presetn", address));
    else if (error !== error_expected[0])
      fail($sformatf("WR %03h %08h: pslverr %b, expected %b", address, data, error, error_expected[0]));
  endtask

  task automatic command_rd();
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] error_expected;
    logic [31:0] rdata;
    logic        error;
    bit          aborted;

    address        = argument();
    data           = argument();
    mask           = argument();
    error_expected = argument();
    apb_transfer(1'b0, address[11:0], 0, align == ALIGN_PCLK, rdata, error, aborted);
    align = ALIGN_PCLK;
    if (aborted)
      fail($sformatf("RD %03h abandoned by presetn", address));
    else begin
      if (error !== error_expected[0])
        fail($sformatf("RD %03h: pslverr %b, expected %b", address, error, error_expected[0]));
      if ((rdata & mask) !== data)
        fail($sformatf("RD %03h: prdata %08h under mask %08h, expected %08h", address, rdata, mask, data));
    end
  endtask

  task automatic command_poll();
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] rdata;
    logic        error;
    bit          aborted;

    address = argument();
    data    = argument();
    mask    = argument();
    for (int reads = 0; reads <= POLL_LIMIT; reads++) begin
      if (reads == POLL_LIMIT) begin
        fail($sformatf("POLL %03h: prdata %08h under mask %08h never became %08h in %0d reads",
                       address, rdata, mask, data, POLL_LIMIT));
        finish_run(1'b0);
      end
      apb_transfer(1'b0, address[11:0], 0, align == ALIGN_PCLK, rdata, error, aborted);
      align = ALIGN_PCLK;
      if (!aborted && error === 1'b0 && (rdata & mask) === data)
        break;
    end
  endtask

  task automatic command_evt();
    logic [31:0] roi_start;
    logic [31:0] roi_length;
    logic [31:0] channel;
    logic [31:0] lines;
    logic [31:0] valid;
    logic [31:0] cell_index;
    logic [31:0] sample;
    logic [31:0] junk;
    int unsigned first;
    string       word;
    adc_entry_t  entry;

    roi_start  = argument();
    roi_length = argument();
    to_clk_fall();
    start_taken   = 1'b0;
    evt_start     = 1'b1;
    evt_roi_start = roi_start[9:0];
    evt_roi_len   = roi_length[10:0];
    for (int waited = 0; !start_taken; waited++) begin
      if (waited == START_LIMIT) begin
        fail($sformatf("EVT %03h %03h not taken in %0d cycles", roi_start, roi_length, START_LIMIT));
        finish_run(1'b0);
      end
      @(negedge clk);
    end
    junk          = draw(bus_random);
    evt_start     = 1'b0;
    evt_roi_start = junk[9:0];
    evt_roi_len   = junk[26:16];

    // ADC schedule of this event
    first = taken_cycle[taken_cycle.size() - 1] + 2;
    forever begin
      if ($fscanf(file, "%s", word) != 1) begin
        fail("EVT without GO");
        finish_run(1'b0);
      end
      if (word == "GO")
        break;
      if (word != "CH") begin
        fail($sformatf("%s after EVT, expected CH or GO", word));
        finish_run(1'b0);
      end
      channel = argument();
      lines   = argument();
      if (channel > 15) begin
        fail($sformatf("CH %0d out of range", channel));
        finish_run(1'b0);
      end
      if (adc_queue[channel].size() != 0)
        fail($sformatf("start taken in cycle %0d while the ADC schedule of channel %0d still plays (%0d entries left)",
                       taken_cycle[taken_cycle.size() - 1], channel, adc_queue[channel].size()));
      for (int i = 0; i < int'(lines); i++) begin
        valid  = argument();
        cell_index = argument();
        sample = argument();
        entry.cycle  = first + i;
        entry.valid  = valid[0];
        entry.cell_index = cell_index[9:0];
        entry.sample = sample[11:0];
        adc_queue[channel].push_back(entry);
      end
    end
  endtask

  task automatic command_drain();
    to_clk_fall();
    for (int waited = 0; expected_pending(); waited++) begin
      if (waited == DRAIN_LIMIT) begin
        fail($sformatf("DRAIN: event %0d at word %0d not received in %0d cycles",
                       event_index, word_index, DRAIN_LIMIT));
        finish_run(1'b0);
      end
      @(negedge clk);
    end
  endtask

  // The ADC is not reset with the clk domain, so its schedules play on.
  task automatic command_rstc();
    int unsigned length;

    length = argument();
    to_clk_fall();
    rst_n = 1'b0;
    stream_reset();
    repeat (length)
      @(negedge clk);
    rst_n = 1'b1;
    owe_id("rst_n");
  endtask

  task automatic command_rstcns();
    int unsigned delay;
    int unsigned length;

    delay  = argument();
    length = argument();
    #(real'(delay));
    rst_n = 1'b0;
    stream_reset();
    #(real'(length));
    rst_n = 1'b1;
    align = ALIGN_NONE;
    owe_id("rst_n pulse");
  endtask

  task automatic command_rstp();
    int unsigned length;

    length = argument();
    to_pclk_fall();
    presetn = 1'b0;
    repeat (length)
      @(negedge pclk);
    presetn = 1'b1;
    owe_id("presetn");
  endtask

  task automatic command_end();
    command_drain();
    repeat (QUIET_CYCLES)
      @(negedge clk);
    if (event_index != expected_first.size())
      fail($sformatf("%0d expected events, %0d received or dropped, next has number %0d",
                     expected_first.size(), event_index, event_number(event_index)));
    if (word_index != 0)
      fail($sformatf("event %0d stopped at word %0d", event_index, word_index));
    if (!adc_idle())
      fail("ADC schedules still playing at END");
    while (background_busy)
      @(negedge pclk);
    if (id_due)
      check_id();
    if (expected_first.size() != 0 && headers_checked == 0)
      fail("no header word 1 transferred");
    finish_run(1'b1);
  endtask

  task automatic run_commands(string path);
    string       name;
    int unsigned length;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run(1'b0);
    end

    forever begin
      if ($fscanf(file, "%s", command) != 1) begin
        fail($sformatf("%s ends without END", path));
        finish_run(1'b0);
      end
      command_deadline = cycle + COMMAND_LIMIT;

      // The ID read owed after a reset goes before the next command that
      // takes time. It never goes ahead of the case's own first access,
      // which may test the first pclk cycle after the reset, nor into a
      // background access.
      if (id_due && !background_busy
          && (id_access || command inside {"IDLE", "PIDLE", "EVT", "WAITADC", "DRAIN",
                                           "RSTC", "RSTCNS", "RSTP"}))
        check_id();

      case (command)
        "WR": begin
          command_wr();
          id_access = 1'b1;
        end
        "RD": begin
          command_rd();
          id_access = 1'b1;
        end
        "POLL": begin
          command_poll();
          id_access = 1'b1;
        end
        "IDLE": begin
          length = argument();
          command_deadline += length;
          to_clk_fall();
          repeat (length)
            @(negedge clk);
        end
        "PIDLE": begin
          length = argument();
          command_deadline += 5 * length;
          to_pclk_fall();
          repeat (length)
            @(negedge pclk);
        end
        "EVT":
          command_evt();
        "WAITADC": begin
          to_clk_fall();
          while (!adc_idle())
            @(negedge clk);
        end
        "DRAIN":
          command_drain();
        "RSTC":
          command_rstc();
        "RSTCNS":
          command_rstcns();
        "RSTP":
          command_rstp();
        "SCANMODE": begin
          length = argument();
          to_clk_fall();
          scan_mode = length[0];
        end
        "STALL": begin
          stall_mode    = int'(argument());
          stall_release = cycle + (stall_mode == 5 ? argument() : STALL_CYCLES);
          stall_origin  = cycle;
          if (stall_mode > 5)
            fail($sformatf("STALL %0d unknown", stall_mode));
        end
        "APBBG": begin
          while (background_busy) begin
            @(negedge pclk);
            align = ALIGN_PCLK;
          end
          background_addr = 12'(argument());
          background_data = argument();
          background_err  = argument() != 0;
          background_busy = 1'b1;
          id_access       = 1'b1;
          fork
            apb_background();
          join_none
        end
        "APBWAIT":
          while (background_busy) begin
            @(negedge pclk);
            align = ALIGN_PCLK;
          end
        "MARK": begin
          void'($fscanf(file, "%s", name));
          $display("MARK %s %0d %0d", name, cycle, words_received);
        end
        "FIGSTART": begin
          figure_seen   = 1'b1;
          figure_window = 1'b1;
        end
        "FIGSTOP":
          figure_window = 1'b0;
        "END":
          command_end();
        default: begin
          fail($sformatf("unknown command %s", command));
          finish_run(1'b0);
        end
      endcase
    end
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  // Both resets fall shortly after time 0, so that every asynchronous reset
  // sees an edge, also behind a clock gate that starts closed.
  initial begin
    rst_n   = 1'b1;
    presetn = 1'b1;
    #0.5;
    rst_n   = 1'b0;
    presetn = 1'b0;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run(1'b0);
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_path));
    stall_random = seed_state(1);
    trig_random  = seed_state(2);
    adc_random   = seed_state(3);
    bus_random   = seed_state(4);
    $display("wfc_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    load_expected({case_path, test_name, ".exp"});

    // Both resets are released away from any clock edge and from each other.
    // ID is read at once after presetn, while the pclk domain still leaves
    // reset and before the clk domain is seen out of it. The read is not
    // placed in a fork branch, because Verilator with split C functions
    // failed to compile the join of such a branch.
    fork
      #(RESET_CYCLES * period_ns) rst_n = 1'b1;
    join_none
    #(PRESET_TIME) presetn = 1'b1;
    id_reset = "the first presetn";
    check_id();
    wait (rst_n === 1'b1);
    repeat (8)
      @(negedge pclk);
    align = ALIGN_PCLK;

    run_commands({case_path, test_name, ".cmd"});
  end

endmodule
