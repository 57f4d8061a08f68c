--- a/rtl/cpb_csr_bridge.sv
+++ b/rtl/cpb_csr_bridge.sv
@@ -1,5 +1,6 @@
 module cpb_csr_bridge (
   input  logic        cfg_clk,
+  input  logic        cfg_rst_n,
   input  logic        cfg_rst,
   input  logic        clk,
   input  logic        rst,
@@ -27,12 +28,14 @@
   logic        request_clk;
   logic        answer_clk;
 
-  // cfg side
-  assign capture = ~cfg_rst & csr_req & ~request_level & ~csr_ack & ~acknowledge_seen;
-  assign answer = ~cfg_rst & request_level & acknowledge_seen & ~csr_ack;
+  // cfg side: cfg_rst_n from the port enters the next state of request_level and csr_ack and blocks
+  // capture and answer, so a configuration reset acts at the first edge that samples it low; the
+  // registered reset holds them through the first edge after it rises
+  assign capture = cfg_rst_n & ~cfg_rst & csr_req & ~request_level & ~csr_ack & ~acknowledge_seen;
+  assign answer = cfg_rst_n & ~cfg_rst & request_level & acknowledge_seen & ~csr_ack;
 
   always_ff @(posedge cfg_clk) begin
-    if (cfg_rst) begin
+    if (cfg_rst || !cfg_rst_n) begin
       request_level <= 1'b0;
       csr_ack <= 1'b0;
     end else begin
@@ -49,9 +52,11 @@
     end
   end
 
+  // the request fields and csr_rdata load only with their qualifying events, never in a reset, so they
+  // are stable while the clk side may act on them and while csr_ack is high
   cpb_clock_gate u_request_gate (
     .clk         (cfg_clk),
-    .enable      (capture | cfg_rst),
+    .enable      (capture),
     .test_enable (scan_en),
     .gated_clk   (request_clk)
   );
@@ -64,7 +69,7 @@
 
   cpb_clock_gate u_answer_gate (
     .clk         (cfg_clk),
-    .enable      (answer | cfg_rst),
+    .enable      (answer),
     .test_enable (scan_en),
     .gated_clk   (answer_clk)
   );
