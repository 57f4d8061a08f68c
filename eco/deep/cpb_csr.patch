--- a/rtl/cpb_csr.sv
+++ b/rtl/cpb_csr.sv
@@ -9,8 +9,8 @@
   input  logic [15:0] reg_addr,
   input  logic [31:0] reg_wdata,
   output logic [31:0] reg_rdata,
-  input  logic [3:0]  slot_busy,
-  input  logic [3:0]  slot_ready,
+  input  logic [15:0] slot_busy,
+  input  logic [15:0] slot_ready,
   input  logic        event_cluster,
   input  logic        event_index_error,
   input  logic        event_leaf,
@@ -27,8 +27,8 @@
   localparam logic [15:0] ADDRESS_COUNTER = 16'h0010;
   localparam logic [15:0] ADDRESS_REVISION = 16'h0028;
   localparam int COUNTERS = 6;
-  // revision: bits 15:8 the base layout (3, the low-power layout), bits 7:0 the metal revision (0)
-  localparam logic [31:0] REVISION = 32'h0000_0300;
+  // revision: bits 15:8 the base layout (4, sixteen slots), bits 7:0 the metal revision (0)
+  localparam logic [31:0] REVISION = 32'h0000_0400;
 
   logic                        count_enable;
   logic                        index_error;
@@ -57,12 +57,22 @@
   // counters in address order
   assign counter_event = {event_credit_wait, event_coder, event_stall, event_replay, event_leaf, event_cluster};
 
+  // the counter checks start after the first reset
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
     logic        counter_write;
     logic        counter_step;
     logic        counter_full;
     logic        counter_clk;
     logic [31:0] count;
+    logic        low_full;
 
     assign counter_write = write & (reg_addr == ADDRESS_COUNTER + 16'(4 * index));
     // saturation
@@ -77,13 +87,24 @@
       .gated_clk   (counter_clk)
     );
 
+    // the step into the high half is registered as low_full, set while the low half is all ones,
+    // which splits the increment's carry chain
     always_ff @(posedge counter_clk) begin
       if (rst) begin
         count <= '0;
+        low_full <= 1'b0;
       end else if (counter_write) begin
         count <= reg_wdata;
+        low_full <= &reg_wdata[15:0];
       end else begin
-        count <= count + 32'd1;
+        count <= {count[31:16] + 16'(low_full), count[15:0] + 16'd1};
+        low_full <= count[15:0] == 16'hfffe;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (!rst && reset_seen) begin
+        assert (low_full == &count[15:0]);
       end
     end
 
@@ -96,7 +117,7 @@
     case (reg_addr)
       ADDRESS_ID: reg_rdata = 32'h43504200 + 32'(LANES);
       ADDRESS_CONTROL: reg_rdata = {31'd0, count_enable};
-      ADDRESS_STATUS: reg_rdata = {24'd0, slot_ready, slot_busy};
+      ADDRESS_STATUS: reg_rdata = {slot_ready, slot_busy};
       ADDRESS_ERROR: reg_rdata = {31'd0, index_error};
       ADDRESS_REVISION: reg_rdata = REVISION;
       default: begin
