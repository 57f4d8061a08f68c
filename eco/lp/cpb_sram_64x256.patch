--- a/rtl/cpb_sram_64x256.sv
+++ b/rtl/cpb_sram_64x256.sv
@@ -1,5 +1,7 @@
 module cpb_sram_64x256 (
   input  logic         clk,
+  input  logic         scan_en,
+  input  logic         clock_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [5:0]   addr,
@@ -7,8 +9,18 @@
   output logic [255:0] rdata
 );
 
+  logic gated_clk;
+
+  // the array's clock runs only in the cycles that clock_enable opens, and in every cycle of shift
+  cpb_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram7_64x256 u_ram (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
