--- a/rtl/cpb_bounds.sv
+++ b/rtl/cpb_bounds.sv
@@ -169,4 +169,18 @@
     end
   end
 
+  // group count checks
+  // the member lanes are set from the count as a group enters and travel beside it, so in every
+  // stage a valid group holds at most LANES triangles and marks exactly as many member lanes
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      for (int stage = 0; stage <= STAGES; stage++) begin
+        if (valid[stage]) begin
+          assert (int'(info[stage].count) <= LANES);
+          assert ($countones(info[stage].member) == int'(info[stage].count));
+        end
+      end
+    end
+  end
+
 endmodule
