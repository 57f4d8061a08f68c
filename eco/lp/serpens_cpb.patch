--- a/rtl/serpens_cpb.sv
+++ b/rtl/serpens_cpb.sv
@@ -54,6 +54,8 @@
   logic [7:0][255:0]                  vb_wdata;
   logic [7:0][255:0]                  vb_rdata;
   logic                               tb_ce;
+  logic [7:0]                         vb_clock_enable;
+  logic                               tb_clock_enable;
   logic                               tb_we;
   logic [5:0]                         tb_addr;
   logic [255:0]                       tb_wdata;
@@ -161,6 +163,8 @@
     .vb_wdata          (vb_wdata),
     .vb_rdata          (vb_rdata),
     .tb_ce             (tb_ce),
+    .vb_clock_enable   (vb_clock_enable),
+    .tb_clock_enable   (tb_clock_enable),
     .tb_we             (tb_we),
     .tb_addr           (tb_addr),
     .tb_wdata          (tb_wdata),
@@ -321,86 +325,104 @@
     .event_credit_wait (event_credit_wait)
   );
 
-  // vertex banks and triangle buffer
+  // vertex banks and triangle buffer, each clocked through its own clock gate
   cpb_sram_64x256 u_vb0 (
-    .clk   (clk),
-    .ce    (vb_ce[0]),
-    .we    (vb_we[0]),
-    .addr  (vb_addr[0]),
-    .wdata (vb_wdata[0]),
-    .rdata (vb_rdata[0])
+    .clk          (clk),
+    .scan_en      (scan_en),
+    .clock_enable (vb_clock_enable[0]),
+    .ce           (vb_ce[0]),
+    .we           (vb_we[0]),
+    .addr         (vb_addr[0]),
+    .wdata        (vb_wdata[0]),
+    .rdata        (vb_rdata[0])
   );
 
   cpb_sram_64x256 u_vb1 (
-    .clk   (clk),
-    .ce    (vb_ce[1]),
-    .we    (vb_we[1]),
-    .addr  (vb_addr[1]),
-    .wdata (vb_wdata[1]),
-    .rdata (vb_rdata[1])
+    .clk          (clk),
+    .scan_en      (scan_en),
+    .clock_enable (vb_clock_enable[1]),
+    .ce           (vb_ce[1]),
+    .we           (vb_we[1]),
+    .addr         (vb_addr[1]),
+    .wdata        (vb_wdata[1]),
+    .rdata        (vb_rdata[1])
   );
 
   cpb_sram_64x256 u_vb2 (
-    .clk   (clk),
-    .ce    (vb_ce[2]),
-    .we    (vb_we[2]),
-    .addr  (vb_addr[2]),
-    .wdata (vb_wdata[2]),
-    .rdata (vb_rdata[2])
+    .clk          (clk),
+    .scan_en      (scan_en),
+    .clock_enable (vb_clock_enable[2]),
+    .ce           (vb_ce[2]),
+    .we           (vb_we[2]),
+    .addr         (vb_addr[2]),
+    .wdata        (vb_wdata[2]),
+    .rdata        (vb_rdata[2])
   );
 
   cpb_sram_64x256 u_vb3 (
-    .clk   (clk),
-    .ce    (vb_ce[3]),
-    .we    (vb_we[3]),
-    .addr  (vb_addr[3]),
-    .wdata (vb_wdata[3]),
-    .rdata (vb_rdata[3])
+    .clk          (clk),
+    .scan_en      (scan_en),
+    .clock_enable (vb_clock_enable[3]),
+    .ce           (vb_ce[3]),
+    .we           (vb_we[3]),
+    .addr         (vb_addr[3]),
+    .wdata        (vb_wdata[3]),
+    .rdata        (vb_rdata[3])
   );
 
   cpb_sram_64x256 u_vb4 (
-    .clk   (clk),
-    .ce    (vb_ce[4]),
-    .we    (vb_we[4]),
-    .addr  (vb_addr[4]),
-    .wdata (vb_wdata[4]),
-    .rdata (vb_rdata[4])
+    .clk          (clk),
+    .scan_en      (scan_en),
+    .clock_enable (vb_clock_enable[4]),
+    .ce           (vb_ce[4]),
+    .we           (vb_we[4]),
+    .addr         (vb_addr[4]),
+    .wdata        (vb_wdata[4]),
+    .rdata        (vb_rdata[4])
   );
 
   cpb_sram_64x256 u_vb5 (
-    .clk   (clk),
-    .ce    (vb_ce[5]),
-    .we    (vb_we[5]),
-    .addr  (vb_addr[5]),
-    .wdata (vb_wdata[5]),
-    .rdata (vb_rdata[5])
+    .clk          (clk),
+    .scan_en      (scan_en),
+    .clock_enable (vb_clock_enable[5]),
+    .ce           (vb_ce[5]),
+    .we           (vb_we[5]),
+    .addr         (vb_addr[5]),
+    .wdata        (vb_wdata[5]),
+    .rdata        (vb_rdata[5])
   );
 
   cpb_sram_64x256 u_vb6 (
-    .clk   (clk),
-    .ce    (vb_ce[6]),
-    .we    (vb_we[6]),
-    .addr  (vb_addr[6]),
-    .wdata (vb_wdata[6]),
-    .rdata (vb_rdata[6])
+    .clk          (clk),
+    .scan_en      (scan_en),
+    .clock_enable (vb_clock_enable[6]),
+    .ce           (vb_ce[6]),
+    .we           (vb_we[6]),
+    .addr         (vb_addr[6]),
+    .wdata        (vb_wdata[6]),
+    .rdata        (vb_rdata[6])
   );
 
   cpb_sram_64x256 u_vb7 (
-    .clk   (clk),
-    .ce    (vb_ce[7]),
-    .we    (vb_we[7]),
-    .addr  (vb_addr[7]),
-    .wdata (vb_wdata[7]),
-    .rdata (vb_rdata[7])
+    .clk          (clk),
+    .scan_en      (scan_en),
+    .clock_enable (vb_clock_enable[7]),
+    .ce           (vb_ce[7]),
+    .we           (vb_we[7]),
+    .addr         (vb_addr[7]),
+    .wdata        (vb_wdata[7]),
+    .rdata        (vb_rdata[7])
   );
 
   cpb_sram_64x256 u_tb (
-    .clk   (clk),
-    .ce    (tb_ce),
-    .we    (tb_we),
-    .addr  (tb_addr),
-    .wdata (tb_wdata),
-    .rdata (tb_rdata)
+    .clk          (clk),
+    .scan_en      (scan_en),
+    .clock_enable (tb_clock_enable),
+    .ce           (tb_ce),
+    .we           (tb_we),
+    .addr         (tb_addr),
+    .wdata        (tb_wdata),
+    .rdata        (tb_rdata)
   );
 
 endmodule
