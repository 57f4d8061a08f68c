--- a/tb/serpens_cpb_tb.sv
+++ b/tb/serpens_cpb_tb.sv
@@ -143,6 +143,9 @@
   longint cfg_align_cycle = 0;
   logic csr_ack_before = 1'b0;
   logic [31:0] csr_rdata_before = '0;
+  bit cfg_release_edge = 1'b0;
+  string csr_context = "";
+  real cfg_align_skew = 0.0;
 
   task automatic fail(input string reason);
     failures++;
@@ -182,8 +185,12 @@
           while (cfg_align_cycle > 0) begin
             @(posedge clk);
             #(CFG_ALIGN_DELAY);
-            if (cycle >= cfg_align_cycle)
+            if (cycle >= cfg_align_cycle) begin
               cfg_align_cycle = 0;
+              if (cfg_align_skew > 0.0)
+                #(cfg_align_skew);
+              cfg_align_skew = 0.0;
+            end
           end
         end
       end
@@ -427,6 +434,7 @@
   // register port checks
   always @(posedge cfg_clk) begin : cfg_tracker
     cfg_req_edge = csr_req;
+    cfg_release_edge = cfg_rst_n && cfg_reset_edges > 0;
     if (!cfg_rst_n)
       cfg_reset_edges++;
     else
@@ -439,21 +447,27 @@
     if (cfg_armed) begin
       assert (!$isunknown(csr_ack))
       else fail("csr_ack unknown after the configuration reset");
-      if (cfg_reset_edges >= 2) begin
+      // csr_ack low from the first reset edge through the first edge after the release
+      if (cfg_reset_edges >= 1) begin
         assert (csr_ack === 1'b0)
-        else fail("csr_ack high during the configuration reset");
+        else fail($sformatf("csr_ack high during the configuration reset, after its edge %0d%0s", cfg_reset_edges,
+                            csr_context));
+      end
+      if (cfg_release_edge) begin
+        assert (csr_ack === 1'b0)
+        else fail({"csr_ack high after the first edge after the configuration reset", csr_context});
       end
       if (csr_ack === 1'b1 && csr_ack_before !== 1'b1) begin
         assert (cfg_req_edge)
-        else fail("csr_ack raised without csr_req");
+        else fail({"csr_ack raised without csr_req", csr_context});
       end
       if (csr_ack === 1'b1 && csr_ack_before === 1'b1) begin
         assert (csr_rdata === csr_rdata_before)
-        else fail("csr_rdata changed while csr_ack was high");
+        else fail({"csr_rdata changed while csr_ack was high", csr_context});
       end
       if (csr_ack === 1'b0 && csr_ack_before === 1'b1 && cfg_reset_edges == 0) begin
         assert (!cfg_req_edge)
-        else fail("csr_ack dropped while csr_req was high");
+        else fail({"csr_ack dropped while csr_req was high", csr_context});
       end
     end
     csr_ack_before = csr_ack;
@@ -771,7 +785,183 @@
       fail("no main reset cut a leaf");
   endtask
 
-  task automatic run_cfg_reset();
+  // configuration reset cases, with edge k the first cfg_clk edge that samples cfg_rst_n low
+  task automatic csr_raise(input bit write, input logic [15:0] address, input logic [31:0] value);
+    csr_we = write;
+    csr_addr = address;
+    csr_wdata = value;
+    csr_req = 1'b1;
+  endtask
+
+  task automatic csr_complete(input string what, output logic [31:0] result);
+    int waited;
+
+    waited = 0;
+    do begin
+      @(negedge cfg_clk);
+      if (rst_n && cfg_rst_n)
+        waited++;
+      if (waited > CSR_TIMEOUT)
+        fail($sformatf("no csr_ack for %0s", what));
+    end while (csr_ack !== 1'b1);
+    result = csr_rdata;
+    csr_req = 1'b0;
+    waited = 0;
+    do begin
+      @(negedge cfg_clk);
+      waited++;
+      if (waited > CSR_TIMEOUT)
+        fail($sformatf("csr_ack not dropped after %0s", what));
+    end while (csr_ack !== 1'b0);
+  endtask
+
+  // case 1: a write raised with the reset, dropped after edge k (a) or held through the reset (b). A write raised
+  // earlier may already have been taken, so it may also land before the reset.
+  task automatic cfg_reset_request_at_first_edge();
+    logic [31:0] value;
+    string trial;
+    int trials;
+
+    trials = 0;
+    csr_write(ADDR_CONTROL, 32'h0);
+    for (int held = 0; held < 2; held++)
+      for (int early = 0; early < 4; early++)
+        for (int length = 1; length <= 4; length++) begin
+          trial = $sformatf("case 1%0s, write raised %0d cycles before the reset's cycle, reset length %0d",
+                            held ? "b" : "a", early, length);
+          csr_write(ADDR_STALLS, 32'h1000);
+          csr_context = {" (", trial, ")"};
+          @(negedge cfg_clk);
+          csr_raise(1'b1, ADDR_STALLS, 32'h7000);
+          repeat (early) @(negedge cfg_clk);
+          cfg_rst_n = 1'b0;
+          @(negedge cfg_clk);
+          if (!held)
+            csr_req = 1'b0;
+          repeat (length - 1) @(negedge cfg_clk);
+          cfg_rst_n = 1'b1;
+          if (held) begin
+            csr_complete({"the write held through the reset, ", trial}, value);
+            if (early == 0 ? value !== 32'h1000 : !(value inside {32'h1000, 32'h7000}))
+              fail($sformatf("%0s: the write's acknowledge returns 0x%08h, expected 0x00001000%0s", trial, value,
+                             early == 0 ? "" : " or 0x00007000"));
+          end
+          csr_read(ADDR_STALLS, value);
+          if (held ? value !== 32'h7000 : early == 0 ? value !== 32'h1000 : !(value inside {32'h1000, 32'h7000}))
+            fail($sformatf("%0s: STALLS reads 0x%08h, expected %0s", trial, value,
+                           held ? "0x00007000" : early == 0 ? "0x00001000" : "0x00001000 or 0x00007000"));
+          csr_context = "";
+          trials++;
+        end
+    $display("info: case 1, a request at the reset's first edge: %0d trials", trials);
+  endtask
+
+  // case 2: a read withdrawn by the reset, then a write raised in the next cycle once csr_ack was seen low
+  task automatic cfg_reset_answer_at_first_edge();
+    logic [31:0] value;
+    string trial;
+    int trials;
+    bit seen_low;
+
+    trials = 0;
+    csr_write(ADDR_CONTROL, 32'h0);
+    for (int delay = 0; delay < 12; delay++)
+      for (int length = 1; length <= 4; length++) begin
+        trial = $sformatf("case 2, delay %0d, reset length %0d", delay, length);
+        csr_write(ADDR_STALLS, 32'h2000);
+        csr_context = {" (", trial, ")"};
+        @(negedge cfg_clk);
+        csr_raise(1'b0, ADDR_ID, 32'h0);
+        repeat (delay) @(negedge cfg_clk);
+        seen_low = csr_ack === 1'b0;
+        csr_req = 1'b0;
+        cfg_rst_n = 1'b0;
+        fork
+          begin
+            repeat (length) @(negedge cfg_clk);
+            cfg_rst_n = 1'b1;
+          end
+          begin
+            do begin
+              @(negedge cfg_clk);
+              seen_low |= csr_ack === 1'b0;
+            end while (!seen_low);
+            csr_raise(1'b1, ADDR_STALLS, 32'h9000);
+            csr_complete({"the write after the reset, ", trial}, value);
+          end
+        join
+        if (value !== 32'h2000)
+          fail($sformatf("%0s: the write's acknowledge returns 0x%08h, expected 0x00002000", trial, value));
+        csr_read(ADDR_STALLS, value);
+        if (value !== 32'h9000)
+          fail($sformatf("%0s: STALLS reads 0x%08h, expected 0x00009000", trial, value));
+        csr_context = "";
+        trials++;
+      end
+    $display("info: case 2, an acknowledge due at the reset's first edge: %0d trials", trials);
+  endtask
+
+  // case 3: a read held on the clk side by a main reset is withdrawn, with a write of 0 to CONTROL left on the port.
+  // The main reset sets CONTROL to 1, so a 0 shows the fields performed.
+  task automatic cfg_reset_fields_left_on_port();
+    logic [31:0] value;
+    string trial;
+    int trials;
+    longint align_cycle;
+    longint release_cycle;
+    longint edge_cycle;
+    real skew;
+    real edge_time;
+
+    trials = 0;
+    for (int phase = 0; phase < 8; phase++)
+      for (int offset = -4; offset <= 3; offset++) begin
+        // edge k - 1 rises CFG_ALIGN_DELAY + skew after the clk edge of align_cycle, and edge k + 1 two cfg_clk
+        // periods later (1 ps short of nine clk periods at 0.889 ns). edge_cycle counts the clk edges from align_cycle
+        // to the last one before edge k + 1, so the offsets keep their meaning at the 1.2 GHz grade.
+        skew = 0.08 * phase;
+        edge_time = CFG_ALIGN_DELAY + skew + 4.0 * CFG_HALF_PERIOD;
+        edge_cycle = longint'($floor(edge_time / period_ns));
+        trial = $sformatf("case 3, rst_n first sampled high %0d clk edges from edge k + 1, edge k + 1 %0.4f ns after a clk edge",
+                          offset, edge_time - real'(edge_cycle) * period_ns);
+        csr_context = {" (", trial, ")"};
+        @(negedge clk);
+        rst_n = 1'b0;
+        @(negedge cfg_clk);
+        csr_raise(1'b0, ADDR_ID, 32'h0);
+        repeat (2) @(negedge cfg_clk);
+
+        align_cycle = cycle + 4;
+        release_cycle = align_cycle + edge_cycle + offset;
+        cfg_align_skew = skew;
+        cfg_align_cycle = align_cycle;
+        fork
+          begin
+            while (cycle < release_cycle - 1)
+              @(negedge clk);
+            rst_n = 1'b1;
+          end
+          begin
+            @(negedge cfg_clk);
+            csr_req = 1'b0;
+            cfg_rst_n = 1'b0;
+            csr_we = 1'b1;
+            csr_addr = ADDR_CONTROL;
+            csr_wdata = 32'h0;
+            repeat (2) @(negedge cfg_clk);
+            cfg_rst_n = 1'b1;
+          end
+        join
+        csr_read(ADDR_CONTROL, value);
+        if (value !== 32'h1)
+          fail($sformatf("%0s: CONTROL reads 0x%08h after both resets, expected 0x00000001", trial, value));
+        csr_context = "";
+        trials++;
+      end
+    $display("info: case 3, fields left on the port in a reset: %0d trials", trials);
+  endtask
+
+  task automatic cfg_reset_in_traffic();
     logic [31:0] value;
     int withdraw_waits [5];
     int acked_withdrawals;
@@ -789,6 +979,7 @@
       if (leaf_cluster >= clusters)
         fail("traffic ended before the configuration resets");
       @(negedge cfg_clk);
+      csr_context = $sformatf(" (withdrawal round %0d)", round);
       csr_we = round[0];
       csr_addr = ADDR_CONTROL;
       csr_wdata = 32'h1;
@@ -811,6 +1002,7 @@
       if (value[31:8] !== 24'h435042)
         fail($sformatf("ID reads 0x%08h after the configuration reset", value));
       csr_expect(ADDR_CONTROL, 32'h1, "CONTROL after the configuration reset");
+      csr_context = "";
     end
     $display("info: %0d of 6 configuration resets hit an access with csr_ack high", acked_withdrawals);
     if (acked_withdrawals == 0)
@@ -818,6 +1010,15 @@
     final_checks();
   endtask
 
+  task automatic run_cfg_reset();
+    cfg_reset_in_traffic();
+
+    // first edge of a configuration reset
+    cfg_reset_request_at_first_edge();
+    cfg_reset_answer_at_first_edge();
+    cfg_reset_fields_left_on_port();
+  endtask
+
   task automatic run_registers();
     logic [31:0] value;
     logic [31:0] pattern;
