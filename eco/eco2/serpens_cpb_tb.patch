--- a/tb/serpens_cpb_tb.sv
+++ b/tb/serpens_cpb_tb.sv
@@ -27,6 +27,11 @@
   localparam logic [15:0] ADDR_CREDIT_WAITS = 16'h0024;
   localparam logic [31:0] STALLS_BASE = 32'h7FFF_FF80;
   localparam logic [31:0] COUNTER_FULL = 32'hFFFF_FFFF;
+  // release 2.1: REVISION, read-only, bits 15:8 the base layout (2) and bits 7:0 the metal revision (1)
+  localparam logic [15:0] ADDR_REVISION = 16'h0028;
+  localparam logic [31:0] REVISION = 32'h0000_0201;
+  // CODER while the addresses one bit from REVISION are read: bits 0 and 9 clear, so that 0x201 ORed in shows
+  localparam logic [31:0] CODER_PATTERN = 32'hFFFF_FDFE;
 
   localparam byte KIND_HEADER = 0;
   localparam byte KIND_VERTEX = 1;
@@ -534,6 +539,56 @@
       fail($sformatf("ID reads 0x%08h", value));
   endtask
 
+  task automatic check_revision(input string when);
+    csr_expect(ADDR_REVISION, REVISION, {"REVISION ", when});
+  endtask
+
+  // a REVISION read while clusters stream
+  task automatic check_revision_streaming(input string when);
+    if (!source_on || leaf_cluster >= cluster_target)
+      fail($sformatf("traffic ended before the REVISION read %0s", when));
+    check_revision(when);
+  endtask
+
+  // a write to REVISION is acknowledged and changes neither REVISION nor any other register (the block is idle)
+  task automatic check_revision_write();
+    logic [15:0] address [10];
+    logic [31:0] snapshot [10];
+    logic [31:0] written [2];
+
+    address = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_ERROR, ADDR_CLUSTERS, ADDR_LEAVES, ADDR_REPLAYS, ADDR_STALLS,
+                ADDR_CODER, ADDR_CREDIT_WAITS};
+    written = '{32'hFFFF_FFFF, 32'h0000_0000};
+    check_revision("before a write to it");
+    foreach (address[i])
+      csr_read(address[i], snapshot[i]);
+    foreach (written[w]) begin
+      csr_write(ADDR_REVISION, written[w]);
+      check_revision($sformatf("after writing 0x%08h to it", written[w]));
+    end
+    foreach (address[i])
+      csr_expect(address[i], snapshot[i], "register after writes to REVISION");
+  endtask
+
+  // the sixteen addresses one bit away from REVISION: STATUS (0x0008) idle, CODER (0x0020) holding CODER_PATTERN with
+  // the counters off, and the rest naming no register, so that a REVISION decode that ignores one address bit shows
+  task automatic check_revision_neighbours();
+    logic [15:0] address;
+
+    csr_write(ADDR_CONTROL, 32'h0);
+    csr_write(ADDR_CODER, CODER_PATTERN);
+    for (int k = 0; k < 16; k++) begin
+      address = ADDR_REVISION ^ (16'h1 << k);
+      if (address == ADDR_CODER)
+        csr_expect(address, CODER_PATTERN, "CODER, one address bit from REVISION");
+      else if (address == ADDR_STATUS)
+        csr_expect(address, 32'h0, "STATUS when idle, one address bit from REVISION");
+      else
+        csr_expect(address, 32'h0, "unmapped address one bit from REVISION");
+    end
+    csr_write(ADDR_CONTROL, 32'h1);
+  endtask
+
   // stream control
   task automatic start_up(input bit source_first);
     source_on = source_first;
@@ -762,10 +817,12 @@
     wait_partial_leaf();
     repeat (draw_test(3)) @(negedge clk);
     main_reset(2 + draw_test(5));
+    check_revision_streaming("as the first access after a main reset in mid-traffic");
     wait_leaves(leaf_cluster + 5);
     wait_partial_leaf();
     repeat (draw_test(3)) @(negedge clk);
     main_reset(2 + draw_test(5));
+    check_revision_streaming("as the first access after a main reset in mid-traffic");
     final_checks();
     if (dropped_leaves == 0)
       fail("no main reset cut a leaf");
@@ -815,6 +872,19 @@
     $display("info: %0d of 6 configuration resets hit an access with csr_ack high", acked_withdrawals);
     if (acked_withdrawals == 0)
       fail("no configuration reset hit an acknowledged access");
+
+    // REVISION in mid-traffic, then as the first access after a configuration reset, raised with the release
+    check_revision_streaming("in mid-traffic");
+    @(negedge cfg_clk);
+    cfg_rst_n = 1'b0;
+    repeat (2 + draw_test(3)) @(negedge cfg_clk);
+    cfg_rst_n = 1'b1;
+    if (leaf_cluster >= cluster_target)
+      fail("traffic ended before the REVISION read after the configuration reset");
+    csr_access(1'b0, ADDR_REVISION, 32'h0, value);
+    if (value !== REVISION)
+      fail($sformatf("REVISION reads 0x%08h as the first access after a configuration reset, expected 0x%08h", value,
+                     REVISION));
     final_checks();
   endtask
 
@@ -827,7 +897,7 @@
     realtime release_time;
 
     counters = '{ADDR_CLUSTERS, ADDR_LEAVES, ADDR_REPLAYS, ADDR_STALLS, ADDR_CODER, ADDR_CREDIT_WAITS};
-    unmapped = '{16'h0028, 16'h002C, 16'h0040, 16'h0104, 16'h1010, 16'h8000, 16'hFFFC};
+    unmapped = '{16'h0030, 16'h002C, 16'h0040, 16'h0104, 16'h1010, 16'h8000, 16'hFFFC};
     load_vectors("workload");
     sink_on = 1'b1;
 
@@ -848,6 +918,7 @@
     if (ack_time <= release_time)
       fail("a write made during the main reset was answered before the reset ended");
     check_id();
+    check_revision("after the start-up resets");
     stream(2);
     wait_leaves(2);
     repeat (32) @(negedge clk);
@@ -920,6 +991,8 @@
       csr_write(unmapped[i], 32'hFFFF_FFFF);
       csr_expect(unmapped[i], 32'h0, "unmapped address after a write");
     end
+    check_revision_write();
+    check_revision_neighbours();
     csr_write(ADDR_ID, 32'h0);
     csr_write(ADDR_STATUS, 32'hFFFF_FFFF);
     check_id();
@@ -936,6 +1009,7 @@
     csr_expect(ADDR_CONTROL, 32'h1, "CONTROL after the main reset");
     csr_expect(ADDR_CLUSTERS, 32'h0, "CLUSTERS after the main reset");
     csr_expect(ADDR_LEAVES, 32'h0, "LEAVES after the main reset");
+    check_revision("after the main reset");
 
     // configuration reset alone, then an access in the next cfg_clk cycle
     csr_write(ADDR_CLUSTERS, 32'h7);
@@ -946,6 +1020,7 @@
     check_id();
     csr_expect(ADDR_CLUSTERS, 32'h7, "CLUSTERS after the configuration reset");
     csr_expect(ADDR_CONTROL, 32'h1, "CONTROL after the configuration reset");
+    check_revision("after the configuration reset");
 
     stream(12);
     quiet_traffic();
