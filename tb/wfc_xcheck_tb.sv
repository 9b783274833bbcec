// ----------------------------------------------------------------
// wfc_xcheck_tb.sv    Unknown control outputs after reset
// ----------------------------------------------------------------

module wfc_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------
  // Limits and timing
  // ----------------------------------------------------------------

  localparam real CLK_HALF     = 4.855;
  localparam real PCLK_HALF    = 20.0;
  localparam int  RESET_CYCLES = 20;
  localparam int  APB_LIMIT    = 200;
  localparam int  STREAM_LIMIT = 4000;
  localparam int  ROI_LENGTH   = 8;
  localparam int  CHANNELS     = 16;

  // CTRL, STATUS, CAL_ADDR and CAL_DATA
  localparam logic [11:0] ID       = 12'h000;
  localparam logic [11:0] CTRL     = 12'h004;
  localparam logic [11:0] STATUS   = 12'h008;
  localparam logic [11:0] CAL_ADDR = 12'h030;
  localparam logic [11:0] CAL_DATA = 12'h034;

  // Offset 100, gain 1.0, cell width 100
  localparam logic [31:0] CAL_WORD = {12'd100, 12'h800, 8'd100};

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

  // pclk runs apart from clk, as it does in the system
  initial begin
    #7.3;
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
  // Control outputs, from the first cycle of reset to the end
  // ----------------------------------------------------------------

  bit armed = 1'b0;
  bit reported [string];
  int unknowns = 0;
  int clk_checks = 0;
  int pclk_checks = 0;

  // The first unknown value of each output is printed, and all are counted.
  task automatic report_unknown(string name, logic value);
    if ($isunknown(value)) begin
      if (!reported.exists(name)) begin
        $display("UNKNOWN %s at %0.1f ns", name, $realtime);
        reported[name] = 1'b1;
      end
      unknowns++;
    end
  endtask

  always @(negedge clk) begin
    if (armed) begin
      report_unknown("evt_ready", evt_ready);
      report_unknown("m_axis_tvalid", m_axis_tvalid);
      report_unknown("m_axis_tlast", m_axis_tlast);
      report_unknown("trig_out_valid", trig_out_valid);
      clk_checks++;
    end
  end

  always @(negedge pclk) begin
    if (armed) begin
      report_unknown("apb_pready", apb_pready);
      report_unknown("apb_pslverr", apb_pslverr);
      pclk_checks++;
    end
  end

  // ----------------------------------------------------------------
  // APB transfers
  // ----------------------------------------------------------------

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waited;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > APB_LIMIT) begin
        $error("XCHECK FAIL: no apb_pready for address %h", address);
        $finish;
      end
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    apb_transfer(1'b1, address, wdata, rdata, error);
    if (error !== 1'b0) begin
      $error("XCHECK FAIL: write of %h to %h ends with apb_pslverr %b", wdata, address, error);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_transfer(1'b0, address, '0, rdata, error);
    if (error !== 1'b0) begin
      $error("XCHECK FAIL: read of %h ends with apb_pslverr %b", address, error);
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  logic [31:0] value;
  int          words;
  int          waited;

  initial begin
    // Both resets fall after time 0, so every asynchronous reset sees an edge.
    #1 rst_n = 1'b0;
    #1 presetn = 1'b0;
    #1 armed = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;

    // Registers of both domains
    apb_read(ID, value);
    repeat (4) @(posedge pclk);
    apb_read(STATUS, value);

    // Calibration of the ROI's cells on every channel, in load mode
    apb_write(CTRL, 32'd1);
    waited = 0;
    do begin
      apb_read(STATUS, value);
      waited++;
      if (waited > APB_LIMIT) begin
        $error("XCHECK FAIL: load mode never became active");
        $finish;
      end
    end while (value[0] !== 1'b1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      apb_write(CAL_ADDR, 32'(channel) << 10);
      for (int index = 0; index < ROI_LENGTH; index++) begin
        apb_write(CAL_DATA, CAL_WORD);
      end
    end
    apb_write(CTRL, 32'd0);

    // Pass-through
    @(posedge clk);
    trig_in_valid <= 1'b1;
    trig_in_data  <= {3{32'hA5C3_0F96}};
    @(posedge clk);
    trig_in_valid <= 1'b0;

    // One event of ROI_LENGTH samples on every channel
    waited = 0;
    while (evt_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > STREAM_LIMIT) begin
        $error("XCHECK FAIL: evt_ready never rose");
        $finish;
      end
    end
    evt_start     <= 1'b1;
    evt_roi_start <= '0;
    evt_roi_len   <= 11'(ROI_LENGTH);
    @(posedge clk);
    evt_start <= 1'b0;
    @(posedge clk);
    for (int sample = 0; sample < ROI_LENGTH; sample++) begin
      @(posedge clk);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        adc_sample[channel*12 +: 12] <= 12'(400 + 37 * sample + 5 * channel);
        adc_cell[channel*10 +: 10]   <= 10'(sample);
      end
      adc_valid <= '1;
    end
    @(posedge clk);
    adc_valid <= '0;

    // The stream up to the event's last word
    words  = 0;
    waited = 0;
    forever begin
      @(posedge clk);
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        words++;
        if (m_axis_tlast === 1'b1) begin
          break;
        end
      end
      waited++;
      if (waited > STREAM_LIMIT) begin
        $error("XCHECK FAIL: the event's last word never came");
        $finish;
      end
    end
    repeat (20) @(posedge clk);

    $display("XCHECK %0d words sent, %0d clk and %0d pclk checks, %0d unknown", words, clk_checks,
             pclk_checks, unknowns);
    if (unknowns != 0 || clk_checks == 0 || pclk_checks == 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
