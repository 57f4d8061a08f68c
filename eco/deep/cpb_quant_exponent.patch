--- a/rtl/cpb_quant_exponent.sv
+++ b/rtl/cpb_quant_exponent.sv
@@ -2,9 +2,10 @@
   input  logic                  clk,
   input  logic                  rst,
   input  logic                  scan_en,
-  input  logic [3:0]            slot_ready,
-  input  logic [3:0][2:0][31:0] slot_min,
-  input  logic [3:0][2:0][31:0] slot_max,
+  input  logic                  load,
+  input  logic [2:0][31:0]      load_min,
+  input  logic [2:0][31:0]      load_max,
+  output logic                  busy,
   input  logic                  slot_free,
   input  logic [1:0]            slot_free_index,
   output logic [3:0]            exp_ready,
@@ -14,11 +15,10 @@
 
   // slot sequencing
   logic [1:0] slot;
-  logic       busy;
   logic       start;
   logic [4:0] stage_valid;
 
-  assign start = !busy && slot_ready[slot] && !exp_ready[slot];
+  assign start = load;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -51,7 +51,7 @@
     logic [2:0][31:0] copy;
 
     always_ff @(posedge copy_clk[index]) begin
-      copy <= slot_min[index];
+      copy <= load_min;
     end
 
     assign minimum_copy[index] = copy;
@@ -64,10 +64,14 @@
     .gated_clk(maximum_clk)
   );
 
+  // the difference units take the minimum from a copy of their own, so the entry select of the
+  // four copies stays off their first stage
   logic [2:0][31:0] maximum;
+  logic [2:0][31:0] minimum;
 
   always_ff @(posedge maximum_clk) begin
-    maximum <= slot_max[slot];
+    maximum <= load_max;
+    minimum <= load_min;
   end
 
   // extent per axis
@@ -83,7 +87,7 @@
       .scan_en(scan_en),
       .load({1'b0, stage_valid[2:0]}),
       .value(maximum[axis]),
-      .minimum(minimum_copy[slot][axis]),
+      .minimum(minimum[axis]),
       .exponent(9'd0),
       .frame(frame[axis]),
       .frame_exponent(frame_exponent[axis]),
@@ -157,4 +161,10 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      assert (!(start && (busy || exp_ready[slot])));
+    end
+  end
+
 endmodule
