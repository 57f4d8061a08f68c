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
@@ -67,7 +67,7 @@
   logic [2:0][31:0] maximum;
 
   always_ff @(posedge maximum_clk) begin
-    maximum <= slot_max[slot];
+    maximum <= load_max;
   end
 
   // extent per axis
@@ -157,4 +157,10 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      assert (!(start && (busy || exp_ready[slot])));
+    end
+  end
+
 endmodule
