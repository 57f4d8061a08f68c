--- a/rtl/cpb_fill_box.sv
+++ b/rtl/cpb_fill_box.sv
@@ -5,24 +5,36 @@
   input  logic                beat_valid,
   input  logic                beat_first,
   input  logic                beat_last,
-  input  logic [1:0]          beat_slot,
+  input  logic [3:0]          beat_slot,
   input  logic [3:1]          record_valid,
   input  logic [511:0]        beat_data,
   output logic                pair_valid,
-  output logic [1:0]          pair_slot,
+  output logic [3:0]          pair_slot,
   output logic                result_valid,
-  output logic [1:0]          result_slot,
+  output logic [3:0]          result_slot,
   output logic [2:0][31:0]    result_min,
   output logic [2:0][31:0]    result_max
 );
 
-  // unsigned key in ieee total order, with -0 below +0
-  function automatic logic [31:0] order_key(input logic [31:0] value);
-    return value ^ {1'b1, {31{value[31]}}};
+  // magnitude compare, its halves side by side
+  function automatic logic less(input logic [30:0] left, input logic [30:0] right);
+    return (left[30:16] < right[30:16]) | ((left[30:16] == right[30:16]) & (left[15:0] < right[15:0]));
   endfunction
 
+  // ieee total order, with -0 below +0
+  // the magnitudes are compared both ways and the signs choose between the results, which keeps
+  // the sign bits' fanout off the compare
   function automatic logic below(input logic [31:0] left, input logic [31:0] right);
-    return order_key(left) < order_key(right);
+    logic smaller;
+    logic larger;
+    smaller = less(left[30:0], right[30:0]);
+    larger = less(right[30:0], left[30:0]);
+    case ({left[31], right[31]})
+      2'b00:   return smaller;
+      2'b11:   return larger;
+      2'b10:   return 1'b1;
+      default: return 1'b0;
+    endcase
   endfunction
 
   logic               pair_first;
@@ -38,10 +50,20 @@
   logic [2:0][31:0]   next_lower_max;
   logic [2:0][31:0]   next_upper_min;
   logic [2:0][31:0]   next_upper_max;
+  logic               quad_valid;
+  logic               quad_first;
+  logic               quad_last;
+  logic [3:0]         quad_slot;
+  logic [2:0][31:0]   quad_min;
+  logic [2:0][31:0]   quad_max;
+  logic [2:0][31:0]   next_quad_min;
+  logic [2:0][31:0]   next_quad_max;
   logic [2:0][31:0]   merged_min;
   logic [2:0][31:0]   merged_max;
   logic               pair_clk;
+  logic               quad_clk;
   logic               total_clk;
+  logic               result_clk;
 
   // records 0 and 1, records 2 and 3
   always_comb begin
@@ -87,35 +109,51 @@
     upper_max <= next_upper_max;
   end
 
-  // three-way merge with the running box
+  // the four records
+  // a beat's records are reduced in a stage of their own, which leaves a single compare on the loop
+  // through the running box
   always_comb begin
     for (int axis = 0; axis < 3; axis++) begin
-      logic upper_beats_lower;
-      logic total_beats_lower;
-      logic total_beats_upper;
-      logic take_total;
-      logic take_upper;
-
-      upper_beats_lower = below(upper_min[axis], lower_min[axis]);
-      total_beats_lower = below(total_min[axis], lower_min[axis]);
-      total_beats_upper = below(total_min[axis], upper_min[axis]);
-      take_total = ~pair_first & total_beats_lower & (~upper_valid | total_beats_upper);
-      take_upper = ~take_total & upper_valid & upper_beats_lower;
-      merged_min[axis] = take_total ? total_min[axis] : (take_upper ? upper_min[axis] : lower_min[axis]);
-
-      upper_beats_lower = below(lower_max[axis], upper_max[axis]);
-      total_beats_lower = below(lower_max[axis], total_max[axis]);
-      total_beats_upper = below(upper_max[axis], total_max[axis]);
-      take_total = ~pair_first & total_beats_lower & (~upper_valid | total_beats_upper);
-      take_upper = ~take_total & upper_valid & upper_beats_lower;
-      merged_max[axis] = take_total ? total_max[axis] : (take_upper ? upper_max[axis] : lower_max[axis]);
+      next_quad_min[axis] = (upper_valid && below(upper_min[axis], lower_min[axis])) ? upper_min[axis] : lower_min[axis];
+      next_quad_max[axis] = (upper_valid && below(lower_max[axis], upper_max[axis])) ? upper_max[axis] : lower_max[axis];
     end
   end
 
-  cpb_clock_gate u_total_gate (
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      quad_valid <= 1'b0;
+    end else begin
+      quad_valid <= pair_valid;
+    end
+  end
+
+  cpb_clock_gate u_quad_gate (
     .clk         (clk),
     .enable      (pair_valid | rst),
     .test_enable (scan_en),
+    .gated_clk   (quad_clk)
+  );
+
+  always_ff @(posedge quad_clk) begin
+    quad_first <= pair_first;
+    quad_last <= pair_last;
+    quad_slot <= pair_slot;
+    quad_min <= next_quad_min;
+    quad_max <= next_quad_max;
+  end
+
+  // merge with the running box
+  always_comb begin
+    for (int axis = 0; axis < 3; axis++) begin
+      merged_min[axis] = (~quad_first && below(total_min[axis], quad_min[axis])) ? total_min[axis] : quad_min[axis];
+      merged_max[axis] = (~quad_first && below(quad_max[axis], total_max[axis])) ? total_max[axis] : quad_max[axis];
+    end
+  end
+
+  cpb_clock_gate u_total_gate (
+    .clk         (clk),
+    .enable      (quad_valid | rst),
+    .test_enable (scan_en),
     .gated_clk   (total_clk)
   );
 
@@ -124,9 +162,28 @@
     total_max <= merged_max;
   end
 
-  assign result_valid = pair_valid & pair_last;
-  assign result_slot = pair_slot;
-  assign result_min = merged_min;
-  assign result_max = merged_max;
+  // finished box
+  // the box is registered on its way to the sixteen slot registers, which writes them a cycle
+  // later and keeps their load off the merge
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      result_valid <= 1'b0;
+    end else begin
+      result_valid <= quad_valid & quad_last;
+    end
+  end
+
+  cpb_clock_gate u_result_gate (
+    .clk         (clk),
+    .enable      ((quad_valid & quad_last) | rst),
+    .test_enable (scan_en),
+    .gated_clk   (result_clk)
+  );
+
+  always_ff @(posedge result_clk) begin
+    result_slot <= quad_slot;
+    result_min <= merged_min;
+    result_max <= merged_max;
+  end
 
 endmodule
