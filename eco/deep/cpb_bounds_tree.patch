--- a/rtl/cpb_bounds_tree.sv
+++ b/rtl/cpb_bounds_tree.sv
@@ -17,8 +17,13 @@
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
 
   function automatic logic [31:0] lower(input logic [31:0] a, input logic [31:0] b);
@@ -29,6 +34,20 @@
     return below(a, b) ? b : a;
   endfunction
 
+  // a pair compares its lanes' own keys and the member bits pick the result, which keeps the
+  // members off the compare. This equals the compare of masked keys, since a key compared with
+  // the identity always gives that key.
+  function automatic logic [31:0] pick(input logic use_a, input logic use_b, input logic [31:0] a,
+                                       input logic [31:0] b, input logic [31:0] both,
+                                       input logic [31:0] identity);
+    case ({use_a, use_b})
+      2'b11: return both;
+      2'b10: return a;
+      2'b01: return b;
+      default: return identity;
+    endcase
+  endfunction
+
   logic [1:0][LANES-1:0][2:0][31:0] masked_min;
   logic [1:0][LANES-1:0][2:0][31:0] masked_max;
   logic [1:0][PAIRS-1:0][2:0][31:0] pair_min;
@@ -70,8 +89,14 @@
       for (int pair = 0; pair < PAIRS; pair++) begin
         for (int axis = 0; axis < 3; axis++) begin
           if (2 * pair + 1 < LANES) begin
-            pair_min[part][pair][axis] <= lower(masked_min[part][2*pair][axis], masked_min[part][2*pair+1][axis]);
-            pair_max[part][pair][axis] <= upper(masked_max[part][2*pair][axis], masked_max[part][2*pair+1][axis]);
+            pair_min[part][pair][axis] <= pick(member[part][2*pair], member[part][2*pair+1],
+                                               triangle_min[2*pair][axis], triangle_min[2*pair+1][axis],
+                                               lower(triangle_min[2*pair][axis], triangle_min[2*pair+1][axis]),
+                                               KEY_TOP);
+            pair_max[part][pair][axis] <= pick(member[part][2*pair], member[part][2*pair+1],
+                                               triangle_max[2*pair][axis], triangle_max[2*pair+1][axis],
+                                               upper(triangle_max[2*pair][axis], triangle_max[2*pair+1][axis]),
+                                               KEY_BOTTOM);
           end else begin
             pair_min[part][pair][axis] <= masked_min[part][2*pair][axis];
             pair_max[part][pair][axis] <= masked_max[part][2*pair][axis];
