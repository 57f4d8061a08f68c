--- a/rtl/cpb_quant_plane_coder.sv
+++ b/rtl/cpb_quant_plane_coder.sv
@@ -6,6 +6,7 @@
   input  logic                  scan_en,
   input  logic [3:0][2:0][31:0] minimum_copy,
   input  logic [3:0][2:0][8:0]  slot_exp,
+  input  logic [3:0]            exp_ready,
   input  logic [1:0]            box_valid,
   input  logic [1:0][1:0]       box_slot,
   input  logic [1:0]            box_last,
@@ -19,6 +20,66 @@
 
   logic [1:0][3:0] stage_valid;
 
+  // entry of the next box
+  // boxes come in entry order, and an entry's first box comes several cycles after the last box of
+  // the entry before, so the entry's minimum and exponents are copied ahead. The copy is taken in
+  // the cycle after the entry changes and in the cycle after its exponents become ready, which
+  // keeps the entry select off the difference units. The low and high units each take their own
+  // copy, so that it can be placed beside them.
+  logic [1:0]       entry;
+  logic             entry_moved;
+  logic             entry_was_ready;
+  logic             entry_clk;
+  logic [2:0][31:0] low_minimum;
+  logic [2:0][8:0]  low_exponent;
+  logic [2:0][31:0] high_minimum;
+  logic [2:0][8:0]  high_exponent;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      entry <= 2'd0;
+      entry_moved <= 1'b0;
+      entry_was_ready <= 1'b0;
+    end else begin
+      entry_moved <= |(box_valid & box_last);
+      entry_was_ready <= exp_ready[entry];
+      if (|(box_valid & box_last)) begin
+        entry <= entry + 2'd1;
+      end
+    end
+  end
+
+  cpb_clock_gate u_entry_gate (
+    .clk(clk),
+    .enable(entry_moved | (exp_ready[entry] & ~entry_was_ready) | rst),
+    .test_enable(scan_en),
+    .gated_clk(entry_clk)
+  );
+
+  always_ff @(posedge entry_clk) begin
+    low_minimum <= minimum_copy[entry];
+    low_exponent <= slot_exp[entry];
+    high_minimum <= minimum_copy[entry];
+    high_exponent <= slot_exp[entry];
+  end
+
+  // the copy check starts after the first reset
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reset_seen <= 1'b1;
+    end else if (reset_seen) begin
+      for (int box = 0; box < BOXES; box++) begin
+        if (box_valid[box]) begin
+          assert (box_slot[box] == entry);
+          assert (low_minimum == minimum_copy[entry] && low_exponent == slot_exp[entry]);
+          assert (high_minimum == minimum_copy[entry] && high_exponent == slot_exp[entry]);
+        end
+      end
+    end
+  end
+
   // a second box comes only at lane counts that are not a multiple of four
   for (genvar box = BOXES; box < 2; box++) begin : g_absent
     assign stage_valid[box] = '0;
@@ -59,8 +120,8 @@
         .scan_en(scan_en),
         .load(load),
         .value(box_min[box][axis]),
-        .minimum(minimum_copy[box_slot[box]][axis]),
-        .exponent(slot_exp[box_slot[box]][axis]),
+        .minimum(low_minimum[axis]),
+        .exponent(low_exponent[axis]),
         .frame(unused_low_frame[axis]),
         .frame_exponent(unused_low_exponent[axis]),
         .window(low_window[axis]),
@@ -73,8 +134,8 @@
         .scan_en(scan_en),
         .load(load),
         .value(box_max[box][axis]),
-        .minimum(minimum_copy[box_slot[box]][axis]),
-        .exponent(slot_exp[box_slot[box]][axis]),
+        .minimum(high_minimum[axis]),
+        .exponent(high_exponent[axis]),
         .frame(unused_high_frame[axis]),
         .frame_exponent(unused_high_exponent[axis]),
         .window(high_window[axis]),
