--- a/rtl/cpb_quant_difference.sv
+++ b/rtl/cpb_quant_difference.sv
@@ -143,4 +143,48 @@
     window_sticky <= frame_below != 43'd0;
   end
 
+  // stage clock checks
+  // nothing but the assertions reads these registers, so synthesis removes them. A stage's clock
+  // may rise only in a cycle that loads the stage, resets or shifts, and must rise once in every
+  // cycle that loads it. As in the SRAM wrapper, the checks begin at the first cycle whose sampled
+  // enables are known, and from then on an unknown enable fails.
+  logic [3:0] sampled_load;
+  logic       sampled_rst;
+  logic       sampled_scan_en;
+  logic       sampled_known;
+  logic       checking = 1'b0;
+
+  always_ff @(posedge clk) begin
+    sampled_load <= load;
+    sampled_rst <= rst;
+    sampled_scan_en <= scan_en;
+  end
+
+  assign sampled_known = (^{sampled_load, sampled_rst, sampled_scan_en}) === 1'b0
+                      || (^{sampled_load, sampled_rst, sampled_scan_en}) === 1'b1;
+
+  always_ff @(negedge clk) begin
+    checking <= checking | sampled_known;
+    assert (!checking || sampled_known);
+  end
+
+  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_check
+    logic [1:0] stage_edges = 2'd0;
+    logic [1:0] counted_edges = 2'd0;
+    logic [1:0] cycle_edges;
+
+    always_ff @(posedge stage_clk[stage]) begin
+      stage_edges <= stage_edges + 2'd1;
+    end
+
+    assign cycle_edges = stage_edges - counted_edges;
+
+    always_ff @(negedge clk) begin
+      counted_edges <= stage_edges;
+      assert (!checking || cycle_edges == 2'd0 || sampled_load[stage] || sampled_rst || sampled_scan_en);
+      assert (!checking || !sampled_load[stage] || cycle_edges == 2'd1);
+      assert (!checking || cycle_edges <= 2'd1);
+    end
+  end
+
 endmodule
