--- /dev/null
+++ b/rtl/cpb_sram_256x256.sv
@@ -0,0 +1,65 @@
+module cpb_sram_256x256 (
+  input  logic         clk,
+  input  logic         scan_en,
+  input  logic         clock_enable,
+  input  logic         ce,
+  input  logic         we,
+  input  logic [7:0]   addr,
+  input  logic [255:0] wdata,
+  output logic [255:0] rdata
+);
+
+  logic gated_clk;
+
+  // the array's clock runs only in the cycles that clock_enable opens, and in every cycle of shift
+  cpb_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (scan_en),
+    .gated_clk   (gated_clk)
+  );
+
+  fakeram7_256x256 u_ram (
+    .clk     (gated_clk),
+    .ce_in   (ce),
+    .we_in   (we),
+    .addr_in (addr),
+    .wd_in   (wdata),
+    .rd_out  (rdata)
+  );
+
+  // clock activity checks
+  // nothing but the assertions reads these registers, so synthesis removes them. The start values
+  // let a four-state simulator count edges from time zero. The checks begin at the first cycle whose
+  // sampled enables are known, which is after the reset in four states and at once in two, and
+  // from then on an unknown enable fails.
+  logic [1:0] array_edges = 2'd0;
+  logic [1:0] counted_edges = 2'd0;
+  logic [1:0] cycle_edges;
+  logic       sampled_ce;
+  logic       sampled_scan_en;
+  logic       sampled_known;
+  logic       checking = 1'b0;
+
+  always_ff @(posedge gated_clk) begin
+    array_edges <= array_edges + 2'd1;
+  end
+
+  always_ff @(posedge clk) begin
+    sampled_ce <= ce;
+    sampled_scan_en <= scan_en;
+  end
+
+  assign cycle_edges = array_edges - counted_edges;
+  assign sampled_known = (sampled_ce ^ sampled_scan_en) === 1'b0 || (sampled_ce ^ sampled_scan_en) === 1'b1;
+
+  always_ff @(negedge clk) begin
+    counted_edges <= array_edges;
+    checking <= checking | sampled_known;
+    assert (!checking || sampled_known);
+    assert (!checking || cycle_edges == 2'd0 || sampled_ce || sampled_scan_en);
+    assert (!checking || !sampled_ce || cycle_edges == 2'd1);
+    assert (!checking || cycle_edges <= 2'd1);
+  end
+
+endmodule
