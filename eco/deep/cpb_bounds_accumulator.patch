--- a/rtl/cpb_bounds_accumulator.sv
+++ b/rtl/cpb_bounds_accumulator.sv
@@ -23,8 +23,13 @@
   localparam logic [31:0] KEY_TOP = 32'h7fffffff;
   localparam logic [31:0] KEY_BOTTOM = 32'h80000000;
 
+  // the halves are compared side by side, which halves the compare's depth
   function automatic logic below(input logic [31:0] a, input logic [31:0] b);
-    return {~a[31], a[30:0]} < {~b[31], b[30:0]};
+    logic [15:0] high_a;
+    logic [15:0] high_b;
+    high_a = {~a[31], a[30:16]};
+    high_b = {~b[31], b[30:16]};
+    return (high_a < high_b) | ((high_a == high_b) & (a[15:0] < b[15:0]));
   endfunction
 
   // the key transform is its own inverse
@@ -41,6 +46,7 @@
   logic second;
   logic close_first;
   logic close_second;
+  logic keep_second;
   logic [1:0][3:0][23:0] part_index;
   logic [2:0][31:0] merged_min;
   logic [2:0][31:0] merged_max;
@@ -65,6 +71,7 @@
   assign second = (LANES % 4 != 0) && reach > 4'd4;
   assign close_first = reach >= 4'd4 || last;
   assign close_second = second && (reach >= 4'd8 || last);
+  assign keep_second = second && !close_second;
 
   always_comb begin
     part_index = '0;
@@ -78,16 +85,13 @@
   end
 
   // merge the open record with the first part
+  // a closed record holds the identity and no indices, so the merge needs no open flag
   always_comb begin
     for (int axis = 0; axis < 3; axis++) begin
-      logic [31:0] held_min;
-      logic [31:0] held_max;
-      held_min = open ? open_min[axis] : KEY_TOP;
-      held_max = open ? open_max[axis] : KEY_BOTTOM;
-      merged_min[axis] = below(part_min[0][axis], held_min) ? part_min[0][axis] : held_min;
-      merged_max[axis] = below(held_max, part_max[0][axis]) ? part_max[0][axis] : held_max;
+      merged_min[axis] = below(part_min[0][axis], open_min[axis]) ? part_min[0][axis] : open_min[axis];
+      merged_max[axis] = below(open_max[axis], part_max[0][axis]) ? part_max[0][axis] : open_max[axis];
     end
-    merged_index = part_index[0] | (open ? open_index : '0);
+    merged_index = part_index[0] | open_index;
   end
 
   always_ff @(posedge clk) begin
@@ -97,7 +101,7 @@
     end else begin
       first_valid <= valid && close_first;
       if (valid) begin
-        open <= !close_first || (second && !close_second);
+        open <= !close_first || keep_second;
       end
     end
   end
@@ -110,7 +114,11 @@
   );
 
   always_ff @(posedge gated_clk) begin
-    if (close_first) begin
+    if (rst || (close_first && !keep_second)) begin
+      open_min <= {3{KEY_TOP}};
+      open_max <= {3{KEY_BOTTOM}};
+      open_index <= '0;
+    end else if (close_first) begin
       open_min <= part_min[1];
       open_max <= part_max[1];
       open_index <= part_index[1];
@@ -159,6 +167,18 @@
     assign second_max = '0;
   end
 
+  // closed record check
+  // the open flag is kept for this check alone, which starts after the first reset
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reset_seen <= 1'b1;
+    end else if (reset_seen) begin
+      assert (open || (open_min == {3{KEY_TOP}} && open_max == {3{KEY_BOTTOM}} && open_index == '0));
+    end
+  end
+
   assign box_valid = {second_valid, first_valid};
   assign box_slot = {second_slot, first_slot};
   assign box_last = {second_last, first_last};
