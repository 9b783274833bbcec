diff --git a/tb/wfc_tb.sv b/tb/wfc_tb.sv
index 3711201..b371801 100644
--- a/tb/wfc_tb.sv
+++ b/tb/wfc_tb.sv
@@ -25,7 +25,10 @@ module wfc_tb;
   localparam int  STALL_CYCLES  = 300;
   localparam int  STALL_LOW     = 400;
   localparam int  STALL_TOGGLE  = 200;
-  localparam logic [11:0] CTRL_ADDR = 12'h004;
+  localparam logic [11:0] CTRL_ADDR       = 12'h004;
+  localparam logic [11:0] ID_ADDR         = 12'h000;
+  localparam logic [31:0] ID_VALUE        = 32'h5746_4302;
+  localparam logic [7:0]  FORMAT_REVISION = 8'd1;
   localparam real PCLK_HALF     = 20.0;
   localparam real PCLK_PHASE    = 7.3;
   localparam real PRESET_TIME   = 173.4;
@@ -115,6 +118,7 @@ module wfc_tb;
   typedef enum {ALIGN_NONE, ALIGN_CLK, ALIGN_PCLK} align_t;
 
   string       test_name = "";
+  string       case_path = "tests/cases/";
   int unsigned seed      = 1;
   real         period_ns = 9.71;
   int          errors    = 0;
@@ -161,11 +165,23 @@ module wfc_tb;
   int unsigned stall_origin  = 0;
 
   bit          apb_busy        = 1'b0;
+  int          apb_waits       = 0;
   bit          background_busy = 1'b0;
   logic [11:0] background_addr;
   logic [31:0] background_data;
   logic        background_err;
 
+  // ID read owed after a reset
+  bit          id_due    = 1'b0;
+  bit          id_access = 1'b0;
+  string       id_reset  = "";
+  int          id_reads  = 0;
+  int          resets    = 0;
+
+  // header revision check
+  int          stream_word     = 0;
+  int          headers_checked = 0;
+
   bit          figure_seen      = 1'b0;
   bit          figure_window    = 1'b0;
   longint      samples_total    = 0;
@@ -238,6 +254,8 @@ module wfc_tb;
     end
     $display("wfc_tb: %0d starts, %0d events whole, %0d cut by rst_n, %0d words, %0d cycles",
              taken_cycle.size(), events_whole, events_cut, words_received, cycle);
+    $display("wfc_tb: %0d header revisions checked, %0d ID reads for the first presetn and %0d resets",
+             headers_checked, id_reads, resets);
     $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
     $finish;
 
@@ -423,6 +441,18 @@ module wfc_tb;
     end
   endfunction
 
+  // The stream is framed by m_axis_tlast alone, apart from the expected
+  // events, so a header is checked even where the comparison is lost.
+  function automatic void check_revision();
+    if (stream_word == 1) begin
+      headers_checked++;
+      if (m_axis_tdata[7:0] !== FORMAT_REVISION)
+        fail($sformatf("header word 1 %016h carries format revision %02h, expected %02h",
+                       m_axis_tdata, m_axis_tdata[7:0], FORMAT_REVISION));
+    end
+    stream_word = m_axis_tlast === 1'b1 ? 0 : stream_word + 1;
+  endfunction
+
   // rst_n sets CTRL.LOAD_MODE
   always @(negedge rst_n) begin
     reset_pulse  = 1'b1;
@@ -543,8 +573,10 @@ module wfc_tb;
     end
 
     // stream
-    if (reset_high_run <= 1)
+    if (reset_high_run <= 1) begin
       hold_pending = 1'b0;
+      stream_word  = 0;
+    end
     else begin
       if (hold_pending) begin
         if (m_axis_tvalid !== 1'b1)
@@ -555,8 +587,10 @@ module wfc_tb;
       end
       hold_pending = 1'b0;
       if (m_axis_tvalid === 1'b1) begin
-        if (m_axis_tready === 1'b1)
+        if (m_axis_tready === 1'b1) begin
+          check_revision();
           take_word();
+        end
         else begin
           if (!expected_in_epoch())
             fail($sformatf("extra stream word %016h offered after %0d of %0d expected events",
@@ -573,17 +607,22 @@ module wfc_tb;
   // pclk-domain monitor
   // ----------------------------------------------------------------
 
-  int preset_low_run = 0;
+  int preset_low_run  = 0;
+  int preset_high_run = 0;
 
   int pclk_edges = 0;
 
   // The first edge is not judged, for the reason given at the clk monitor.
   always @(posedge pclk) begin
     pclk_edges++;
-    if (presetn === 1'b1)
+    if (presetn === 1'b1) begin
       preset_low_run = 0;
-    else
+      preset_high_run++;
+    end
+    else begin
       preset_low_run++;
+      preset_high_run = 0;
+    end
     if (preset_low_run > 0 && pclk_edges > 1 && apb_pready !== 1'b0)
       fail($sformatf("apb_pready is %b while presetn is low", apb_pready));
   end
@@ -654,6 +693,7 @@ module wfc_tb;
         finish_run(1'b0);
       end
     end
+    apb_waits = waited;
 
     @(negedge pclk);
     junk        = draw(bus_random);
@@ -677,6 +717,41 @@ module wfc_tb;
     background_busy = 1'b0;
   endtask
 
+  // ID is a pclk-domain register and answers without the clk domain. Only
+  // the pclk domain's own reset may delay it. That domain leaves reset at
+  // edge RESET_SYNC after presetn rises, and answers two edges later.
+  task automatic check_id();
+    logic [31:0] rdata;
+    logic        error;
+    bit          aborted;
+    int          latest;
+
+    apb_transfer(1'b0, ID_ADDR, 0, align == ALIGN_PCLK, rdata, error, aborted);
+    align   = ALIGN_PCLK;
+    latest  = (scan_mode === 1'b1 ? 0 : RESET_SYNC) + 2;
+    id_due  = 1'b0;
+    id_reads++;
+    if (aborted)
+      fail($sformatf("ID read after %s abandoned by presetn", id_reset));
+    else begin
+      if (error !== 1'b0 || rdata !== ID_VALUE)
+        fail($sformatf("ID read after %s: prdata %08h, pslverr %b, expected %08h without pslverr",
+                       id_reset, rdata, error, ID_VALUE));
+      if (apb_waits != 0 && preset_high_run > latest)
+        fail($sformatf("ID read after %s waited %0d pclk cycles, to edge %0d after presetn rose (%0d at the latest)",
+                       id_reset, apb_waits, preset_high_run, latest));
+    end
+  endtask
+
+  function automatic void owe_id(string reset);
+    if (id_due)
+      fail($sformatf("ID not read after %s before the next reset", id_reset));
+    id_due    = 1'b1;
+    id_access = 1'b0;
+    id_reset  = $sformatf("%s in cycle %0d", reset, cycle);
+    resets++;
+  endfunction
+
   // ----------------------------------------------------------------
   // Expected stream
   // ----------------------------------------------------------------
@@ -934,6 +1009,7 @@ module wfc_tb;
     repeat (length)
       @(negedge clk);
     rst_n = 1'b1;
+    owe_id("rst_n");
   endtask
 
   task automatic command_rstcns();
@@ -948,6 +1024,7 @@ module wfc_tb;
     #(real'(length));
     rst_n = 1'b1;
     align = ALIGN_NONE;
+    owe_id("rst_n pulse");
   endtask
 
   task automatic command_rstp();
@@ -959,6 +1036,7 @@ module wfc_tb;
     repeat (length)
       @(negedge pclk);
     presetn = 1'b1;
+    owe_id("presetn");
   endtask
 
   task automatic command_end();
@@ -974,6 +1052,10 @@ module wfc_tb;
       fail("ADC schedules still playing at END");
     while (background_busy)
       @(negedge pclk);
+    if (id_due)
+      check_id();
+    if (expected_first.size() != 0 && headers_checked == 0)
+      fail("no header word 1 transferred");
     finish_run(1'b1);
   endtask
 
@@ -993,13 +1075,29 @@ module wfc_tb;
         finish_run(1'b0);
       end
       command_deadline = cycle + COMMAND_LIMIT;
+
+      // The ID read owed after a reset goes before the next command that
+      // takes time. It never goes ahead of the case's own first access,
+      // which may test the first pclk cycle after the reset, nor into a
+      // background access.
+      if (id_due && !background_busy
+          && (id_access || command inside {"IDLE", "PIDLE", "EVT", "WAITADC", "DRAIN",
+                                           "RSTC", "RSTCNS", "RSTP"}))
+        check_id();
+
       case (command)
-        "WR":
+        "WR": begin
           command_wr();
-        "RD":
+          id_access = 1'b1;
+        end
+        "RD": begin
           command_rd();
-        "POLL":
+          id_access = 1'b1;
+        end
+        "POLL": begin
           command_poll();
+          id_access = 1'b1;
+        end
         "IDLE": begin
           length = argument();
           command_deadline += length;
@@ -1050,6 +1148,7 @@ module wfc_tb;
           background_data = argument();
           background_err  = argument() != 0;
           background_busy = 1'b1;
+          id_access       = 1'b1;
           fork
             apb_background();
           join_none
@@ -1100,24 +1199,32 @@ module wfc_tb;
     end
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("cases=%s", case_path));
     stall_random = seed_state(1);
     trig_random  = seed_state(2);
     adc_random   = seed_state(3);
     bus_random   = seed_state(4);
     $display("wfc_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
 
-    load_expected({"tests/cases/", test_name, ".exp"});
+    load_expected({case_path, test_name, ".exp"});
 
     // Both resets are released away from any clock edge and from each other.
+    // ID is read at once after presetn, while the pclk domain still leaves
+    // reset and before the clk domain is seen out of it. The read is not
+    // placed in a fork branch, because Verilator with split C functions
+    // failed to compile the join of such a branch.
     fork
       #(RESET_CYCLES * period_ns) rst_n = 1'b1;
-      #(PRESET_TIME) presetn = 1'b1;
-    join
+    join_none
+    #(PRESET_TIME) presetn = 1'b1;
+    id_reset = "the first presetn";
+    check_id();
+    wait (rst_n === 1'b1);
     repeat (8)
       @(negedge pclk);
     align = ALIGN_PCLK;
 
-    run_commands({"tests/cases/", test_name, ".cmd"});
+    run_commands({case_path, test_name, ".cmd"});
   end
 
 endmodule
