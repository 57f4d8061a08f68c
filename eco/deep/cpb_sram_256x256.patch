--- /dev/null
+++ b/rtl/cpb_sram_256x256.sv
@@ -0,0 +1,31 @@
+module cpb_sram_256x256 (
+  input  logic         clk,
+  input  logic         scan_en,
+  input  logic         clock_enable,
+  input  logic         ce,
+  input  logic         we,
+  input  logic [7:0]   addr,
+  input  logic [255:0] wdata,
+  output logic [255:0] rdata
+);
+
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
+  fakeram7_256x256 u_ram (
+    .clk     (gated_clk),
+    .ce_in   (ce),
+    .we_in   (we),
+    .addr_in (addr),
+    .wd_in   (wdata),
+    .rd_out  (rdata)
+  );
+
+endmodule
