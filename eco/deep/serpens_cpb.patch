--- a/rtl/serpens_cpb.sv
+++ b/rtl/serpens_cpb.sv
@@ -326,101 +326,101 @@
   );
 
   // vertex banks and triangle buffer, each clocked through its own clock gate
-  cpb_sram_64x256 u_vb0 (
+  cpb_sram_256x256 u_vb0 (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (vb_clock_enable[0]),
     .ce           (vb_ce[0]),
     .we           (vb_we[0]),
-    .addr         (vb_addr[0]),
+    .addr         ({2'b00, vb_addr[0]}),
     .wdata        (vb_wdata[0]),
     .rdata        (vb_rdata[0])
   );
 
-  cpb_sram_64x256 u_vb1 (
+  cpb_sram_256x256 u_vb1 (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (vb_clock_enable[1]),
     .ce           (vb_ce[1]),
     .we           (vb_we[1]),
-    .addr         (vb_addr[1]),
+    .addr         ({2'b00, vb_addr[1]}),
     .wdata        (vb_wdata[1]),
     .rdata        (vb_rdata[1])
   );
 
-  cpb_sram_64x256 u_vb2 (
+  cpb_sram_256x256 u_vb2 (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (vb_clock_enable[2]),
     .ce           (vb_ce[2]),
     .we           (vb_we[2]),
-    .addr         (vb_addr[2]),
+    .addr         ({2'b00, vb_addr[2]}),
     .wdata        (vb_wdata[2]),
     .rdata        (vb_rdata[2])
   );
 
-  cpb_sram_64x256 u_vb3 (
+  cpb_sram_256x256 u_vb3 (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (vb_clock_enable[3]),
     .ce           (vb_ce[3]),
     .we           (vb_we[3]),
-    .addr         (vb_addr[3]),
+    .addr         ({2'b00, vb_addr[3]}),
     .wdata        (vb_wdata[3]),
     .rdata        (vb_rdata[3])
   );
 
-  cpb_sram_64x256 u_vb4 (
+  cpb_sram_256x256 u_vb4 (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (vb_clock_enable[4]),
     .ce           (vb_ce[4]),
     .we           (vb_we[4]),
-    .addr         (vb_addr[4]),
+    .addr         ({2'b00, vb_addr[4]}),
     .wdata        (vb_wdata[4]),
     .rdata        (vb_rdata[4])
   );
 
-  cpb_sram_64x256 u_vb5 (
+  cpb_sram_256x256 u_vb5 (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (vb_clock_enable[5]),
     .ce           (vb_ce[5]),
     .we           (vb_we[5]),
-    .addr         (vb_addr[5]),
+    .addr         ({2'b00, vb_addr[5]}),
     .wdata        (vb_wdata[5]),
     .rdata        (vb_rdata[5])
   );
 
-  cpb_sram_64x256 u_vb6 (
+  cpb_sram_256x256 u_vb6 (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (vb_clock_enable[6]),
     .ce           (vb_ce[6]),
     .we           (vb_we[6]),
-    .addr         (vb_addr[6]),
+    .addr         ({2'b00, vb_addr[6]}),
     .wdata        (vb_wdata[6]),
     .rdata        (vb_rdata[6])
   );
 
-  cpb_sram_64x256 u_vb7 (
+  cpb_sram_256x256 u_vb7 (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (vb_clock_enable[7]),
     .ce           (vb_ce[7]),
     .we           (vb_we[7]),
-    .addr         (vb_addr[7]),
+    .addr         ({2'b00, vb_addr[7]}),
     .wdata        (vb_wdata[7]),
     .rdata        (vb_rdata[7])
   );
 
-  cpb_sram_64x256 u_tb (
+  cpb_sram_256x256 u_tb (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (tb_clock_enable),
     .ce           (tb_ce),
     .we           (tb_we),
-    .addr         (tb_addr),
+    .addr         ({2'b00, tb_addr}),
     .wdata        (tb_wdata),
     .rdata        (tb_rdata)
   );
