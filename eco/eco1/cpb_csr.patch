--- a/rtl/cpb_csr.sv
+++ b/rtl/cpb_csr.sv
@@ -57,11 +57,15 @@
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
     logic        counter_write;
     logic        counter_step;
+    logic        counter_full;
     logic        counter_clk;
     logic [31:0] count;
 
     assign counter_write = write & (reg_addr == ADDRESS_COUNTER + 16'(4 * index));
-    assign counter_step = count_enable & counter_event[index];
+    // saturation
+    // a full counter takes no step, so it holds at all ones until a write or a reset
+    assign counter_full = &count;
+    assign counter_step = count_enable & counter_event[index] & !counter_full;
 
     cpb_clock_gate u_gate (
       .clk         (clk),
