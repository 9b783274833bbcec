diff --git a/rtl/wfc_asm.sv b/rtl/wfc_asm.sv
index 224e5f1..bbaed78 100644
--- a/rtl/wfc_asm.sv
+++ b/rtl/wfc_asm.sv
@@ -311,7 +311,7 @@ module wfc_asm
                          event_coder[head_bank][11:8],
                          event_coder[head_bank][17:12],
                          1'b0};
-      2'd1: head_word = {trunc_mask[head_bank], counts_low, 8'd0};
+      2'd1: head_word = {trunc_mask[head_bank], counts_low, FORMAT_REV};
       default: head_word = {counts_high, total[head_bank], 15'd0};
     endcase
   end
diff --git a/rtl/wfc_pkg.sv b/rtl/wfc_pkg.sv
index 5542bfe..fc11d15 100644
--- a/rtl/wfc_pkg.sv
+++ b/rtl/wfc_pkg.sv
@@ -74,7 +74,8 @@ package wfc_pkg;
   localparam int REGION_BASE   = 19;
 
   localparam logic [7:0]  HEADER_MARKER = 8'hA5;
-  localparam logic [31:0] ID_VALUE      = 32'h5746_4301;
+  localparam logic [7:0]  FORMAT_REV    = 8'd1;
+  localparam logic [31:0] ID_VALUE      = 32'h5746_4302;
 
   // ---------------------------------------------------------------
   // Partition load port
