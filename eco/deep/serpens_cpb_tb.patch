--- a/tb/serpens_cpb_tb.sv
+++ b/tb/serpens_cpb_tb.sv
@@ -27,11 +27,18 @@
   localparam logic [15:0] ADDR_CREDIT_WAITS = 16'h0024;
   localparam logic [31:0] STALLS_BASE = 32'h7FFF_FF80;
   localparam logic [31:0] COUNTER_FULL = 32'hFFFF_FFFF;
-  // release 3.0: REVISION, read-only, bits 15:8 the base layout (3) and bits 7:0 the metal revision (0)
+  // release 4.0: REVISION, read-only, bits 15:8 the base layout (4) and bits 7:0 the metal revision (0)
   localparam logic [15:0] ADDR_REVISION = 16'h0028;
-  localparam logic [31:0] REVISION = 32'h0000_0300;
-  // CODER while the addresses one bit from REVISION are read: bits 8 and 9 clear, so that 0x300 ORed in shows
-  localparam logic [31:0] CODER_PATTERN = 32'hFFFF_FCFF;
+  localparam logic [31:0] REVISION = 32'h0000_0400;
+  // CODER while the addresses one bit from REVISION are read: bit 10 clear, so that 0x400 ORed in shows
+  localparam logic [31:0] CODER_PATTERN = 32'hFFFF_FBFF;
+
+  // resident slots, busy in STATUS bits 15:0 and ready in bits 31:16
+  localparam int SLOTS = 16;
+  localparam int HELD_OFFERED = 20;
+  localparam int SETTLE_CYCLES = 48;
+  localparam int BLOCKED_CYCLES = 400;
+  localparam int SHIFT_CYCLES = 6;
 
   localparam byte KIND_HEADER = 0;
   localparam byte KIND_VERTEX = 1;
@@ -148,6 +155,14 @@
   longint cfg_align_cycle = 0;
   logic csr_ack_before = 1'b0;
   logic [31:0] csr_rdata_before = '0;
+  bit cfg_release_edge = 1'b0;
+  string csr_context = "";
+  real cfg_align_skew = 0.0;
+
+  // slot tracking
+  int slot_base = 0;
+  int leaf_limit = MAX_CLUSTERS;
+  bit shift_seen = 1'b0;
 
   task automatic fail(input string reason);
     failures++;
@@ -187,8 +202,12 @@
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
@@ -397,7 +416,7 @@
     end
 
     sink_random = shuffle(sink_random);
-    if (!sink_on || sink_hold)
+    if (!sink_on || sink_hold || leaf_cluster >= leaf_limit)
       leaf_ready = 1'b0;
     else if (stall_left > 0) begin
       stall_left--;
@@ -414,10 +433,19 @@
       else
         stall_cycles++;
     end
-    leaf_waiting = main_reset_seen && !main_reset_edge && leaf_valid === 1'b1 && !leaf_ready;
+    leaf_waiting = main_reset_seen && !main_reset_edge && !shift_seen && leaf_valid === 1'b1 && !leaf_ready;
     leaf_waiting_beat = {leaf_last, leaf_data};
   end
 
+  // slot tracker
+  // the first cluster after a main reset takes slot 0, and shift leaves the outputs unchecked up to that reset
+  always @(posedge clk) begin : slot_tracker
+    if (!rst_n) begin
+      slot_base = leaf_cluster;
+      shift_seen = 1'b0;
+    end
+  end
+
   // watchdog
   always @(posedge clk) begin : watchdog
     if (!rst_n || leaf_cluster >= cluster_target)
@@ -432,6 +460,7 @@
   // register port checks
   always @(posedge cfg_clk) begin : cfg_tracker
     cfg_req_edge = csr_req;
+    cfg_release_edge = cfg_rst_n && cfg_reset_edges > 0;
     if (!cfg_rst_n)
       cfg_reset_edges++;
     else
@@ -444,21 +473,27 @@
     if (cfg_armed) begin
       assert (!$isunknown(csr_ack))
       else fail("csr_ack unknown after the configuration reset");
-      if (cfg_reset_edges >= 2) begin
+      // csr_ack low from the first reset edge through the first edge after the release
+      if (cfg_reset_edges >= 1) begin
+        assert (csr_ack === 1'b0)
+        else fail($sformatf("csr_ack high during the configuration reset, after its edge %0d%0s", cfg_reset_edges,
+                            csr_context));
+      end
+      if (cfg_release_edge) begin
         assert (csr_ack === 1'b0)
-        else fail("csr_ack high during the configuration reset");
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
@@ -658,6 +693,156 @@
     $display("info: %0d leaves, %0d stall cycles", leaf_cluster, stall_cycles);
   endtask
 
+  // slot checks
+  function automatic int whole_clusters();
+    int c;
+    c = 0;
+    while (c < clusters && ret_start[c + 1] <= ret_next)
+      c++;
+    return c;
+  endfunction
+
+  // the clusters from the oldest unsent leaf up to the source's next line hold slots in order from slot_base, and
+  // each is ready once its last beat is in, so this is STATUS only where no return beat is in flight
+  function automatic logic [31:0] expected_status();
+    logic [SLOTS - 1:0] busy;
+    logic [SLOTS - 1:0] ready;
+    int slot;
+
+    busy = '0;
+    ready = '0;
+    for (int c = leaf_cluster; c < clusters && ret_start[c] < ret_next; c++) begin
+      slot = (c - slot_base) % SLOTS;
+      busy[slot] = 1'b1;
+      ready[slot] = ret_start[c + 1] <= ret_next;
+    end
+    return {ready, busy};
+  endfunction
+
+  task automatic expect_status(input string when);
+    csr_expect(ADDR_STATUS, expected_status(), {"STATUS ", when});
+  endtask
+
+  // offer the return lines up to line_end, then let the fill writes settle
+  task automatic offer_until(input int line_end, input int cluster_end);
+    int blocked;
+
+    @(negedge clk);
+    source_stop = line_end;
+    cluster_target = cluster_end;
+    source_on = 1'b1;
+    blocked = 0;
+    while (ret_next < source_stop) begin
+      @(negedge clk);
+      blocked = ret_valid && ret_ready !== 1'b1 ? blocked + 1 : 0;
+      if (blocked >= BLOCKED_CYCLES)
+        fail($sformatf("ret_ready low for %0d cycles at return line %0d with %0d leaves held", blocked, ret_next,
+                       whole_clusters() - leaf_cluster));
+    end
+    repeat (SETTLE_CYCLES) @(negedge clk);
+  endtask
+
+  // one more leaf leaves, then the sink holds again
+  task automatic release_leaf();
+    leaf_limit = leaf_cluster + 1;
+    wait_leaves(leaf_limit);
+  endtask
+
+  task automatic check_after_reset(input string when);
+    csr_expect(ADDR_STATUS, 32'h0, {"STATUS ", when});
+    csr_expect(ADDR_CONTROL, 32'h1, {"CONTROL ", when});
+    csr_expect(ADDR_ERROR, 32'h0, {"ERROR ", when});
+    csr_expect(ADDR_CLUSTERS, 32'h0, {"CLUSTERS ", when});
+    csr_expect(ADDR_LEAVES, 32'h0, {"LEAVES ", when});
+    check_revision(when);
+  endtask
+
+  // two wraps of the slots with the leaf stream held: each cluster of the first wrap is seen with its header alone
+  // (busy, not ready) and then whole, and in the second wrap each leaf that leaves frees the slot that the next
+  // cluster must take
+  task automatic check_slot_order();
+    int first;
+    int c;
+
+    first = leaf_cluster;
+    if (clusters < first + 2 * SLOTS + 1)
+      fail("too few clusters for two wraps of the slots");
+    leaf_limit = leaf_cluster;
+    for (int n = 0; n <= 2 * SLOTS; n++) begin
+      c = first + n;
+      if (n >= SLOTS) begin
+        release_leaf();
+        expect_status($sformatf("after leaf %0d left", leaf_cluster - 1));
+      end
+      if (n < SLOTS) begin
+        offer_until(ret_start[c] + 1, c + 1);
+        expect_status($sformatf("with the header of cluster %0d alone", c));
+      end
+      offer_until(ret_start[c + 1], c + 1);
+      expect_status($sformatf("with cluster %0d taken, in slot %0d", c, (c - slot_base) % SLOTS));
+    end
+  endtask
+
+  // a main reset with every slot busy empties them all, and the first cluster after it takes slot 0
+  task automatic reset_full_slots();
+    if (whole_clusters() - leaf_cluster != SLOTS)
+      fail($sformatf("%0d clusters resident before the reset with every slot busy", whole_clusters() - leaf_cluster));
+    expect_status("with every slot busy");
+    source_on = 1'b0;
+    main_reset(2 + draw_test(5));
+    check_after_reset("after a main reset with every slot busy");
+    offer_until(ret_start[leaf_cluster] + 1, leaf_cluster + 1);
+    expect_status("with the first header after the main reset");
+    offer_until(ret_start[leaf_cluster + SLOTS], leaf_cluster + SLOTS);
+    expect_status("with every slot busy again");
+  endtask
+
+  // shift opens every clock gate, so the SRAM wrappers see their clocks run with no access. The outputs are left
+  // unchecked from the cycle before scan_en rises up to the main reset, which drops what shift left in the slots.
+  // In a netlist the shift also moves the register bridge's cfg_clk flops, so the register port goes unchecked
+  // until a configuration reset follows the main reset.
+  task automatic shift_then_reset();
+    source_on = 1'b0;
+    @(negedge clk);
+    shift_seen = 1'b1;
+    cfg_armed = 1'b0;
+    @(negedge clk);
+    scan_en = 1'b1;
+    repeat (SHIFT_CYCLES) @(negedge clk);
+    scan_en = 1'b0;
+    @(negedge cfg_clk);
+    cfg_rst_n = 1'b0;
+    main_reset(2 + draw_test(5));
+    repeat (2) @(negedge cfg_clk);
+    cfg_rst_n = 1'b1;
+    check_after_reset("after shift and a main reset");
+  endtask
+
+  // the leaf stream held while HELD_OFFERED clusters are offered
+  task automatic check_held_sink();
+    int first;
+    int held;
+    int blocked;
+
+    first = leaf_cluster;
+    sink_hold = 1'b1;
+    @(negedge clk);
+    source_stop = ret_start[first + HELD_OFFERED];
+    cluster_target = first + HELD_OFFERED;
+    source_on = 1'b1;
+    blocked = 0;
+    while (blocked < BLOCKED_CYCLES && ret_next < source_stop) begin
+      @(negedge clk);
+      blocked = ret_valid && ret_ready !== 1'b1 ? blocked + 1 : 0;
+    end
+    held = whole_clusters() - first;
+    $display("FIGURE clusters_held %0d", held);
+    expect_status("with the leaf stream held");
+    if (held != SLOTS)
+      fail($sformatf("%0d clusters taken whole with the leaf stream held, expected %0d", held, SLOTS));
+    sink_hold = 1'b0;
+  endtask
+
   // tests
   task automatic run_workload();
     real mean;
@@ -674,8 +859,45 @@
     $display("FIGURE cycles_per_cluster %0.2f", mean);
   endtask
 
+  function automatic bit cluster_in_range(input int c);
+    int vertices;
+    int index_line;
+    logic [31:0] triplet;
+
+    vertices = cluster_vertices(c);
+    index_line = ret_start[c] + 1 + (vertices + 3) / 4;
+    for (int t = 0; t < cluster_triangles(c); t++) begin
+      triplet = ret_mem[index_line + t / 16][32 * (t % 16) +: 32];
+      for (int corner = 0; corner < 3; corner++)
+        if (int'(triplet[8 * corner +: 8]) >= vertices)
+          return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // the last triangle of a full last index beat gets i1 = V, the first index out of range, in a cluster with no
+  // other replaced index, so that only the last beat's range check can raise the flag. Its i1 was 0, which the
+  // replacement restores, so the expected leaf differs by the error flag alone.
+  task automatic replace_last_index();
+    int line;
+
+    for (int c = 0; c < clusters; c++) begin
+      line = ret_start[c + 1] - 1;
+      if (cluster_triangles(c) % 16 == 0 && cluster_vertices(c) < 256 && ret_mem[line][488 +: 8] == 8'd0
+          && cluster_in_range(c)) begin
+        ret_mem[line][488 +: 8] = 8'(cluster_vertices(c));
+        leaf_mem[leaf_start[c]][47] = 1'b1;
+        $display("info: cluster %0d carries i1 = %0d in its last triangle, %0d", c, cluster_vertices(c),
+                 cluster_triangles(c) - 1);
+        return;
+      end
+    end
+    fail("no cluster can carry a replaced index in the last triangle of a full last index beat");
+  endtask
+
   task automatic run_random();
     load_vectors("random");
+    replace_last_index();
     gap_percent = 25;
     long_gap_mille = 10;
     start_up(1'b1);
@@ -688,7 +910,11 @@
     long_gap_mille = 5;
     stall_percent = 40;
     long_stall_mille = 3;
-    start_up(1'b1);
+    start_up(1'b0);
+
+    // every slot held, then the leaves in order
+    check_held_sink();
+    stream(clusters);
 
     // long stalls in the middle of a leaf
     wait_leaves(4);
@@ -810,10 +1036,18 @@
     load_vectors("random");
     gap_percent = 15;
     stall_percent = 15;
-    start_up(1'b1);
+    start_up(1'b0);
+    expect_status("after the start-up reset");
+
+    // slot order, then main resets with every slot busy and after shift
+    check_slot_order();
+    reset_full_slots();
+    shift_then_reset();
+    leaf_limit = MAX_CLUSTERS;
+    stream(clusters);
 
     // two resets in mid-traffic
-    wait_leaves(3);
+    wait_leaves(leaf_cluster + 3);
     wait_partial_leaf();
     repeat (draw_test(3)) @(negedge clk);
     main_reset(2 + draw_test(5));
@@ -828,6 +1062,177 @@
       fail("no main reset cut a leaf");
   endtask
 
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
+    real skew;
+
+    trials = 0;
+    for (int phase = 0; phase < 8; phase++)
+      for (int offset = -4; offset <= 3; offset++) begin
+        skew = 0.08 * phase;
+        trial = $sformatf("case 3, rst_n first sampled high %0d clk edges from edge k + 1, edge k + 1 %0.4f ns after a clk edge",
+                          offset, CFG_ALIGN_DELAY - 0.001 + skew);
+        csr_context = {" (", trial, ")"};
+        @(negedge clk);
+        rst_n = 1'b0;
+        @(negedge cfg_clk);
+        csr_raise(1'b0, ADDR_ID, 32'h0);
+        repeat (2) @(negedge cfg_clk);
+
+        // edge k - 1 is aligned to the clk edge of align_cycle. Edge k + 1 follows 8 ns later, 1 ps short of nine clk
+        // periods, so the last clk edge before it is that of align_cycle + 9.
+        align_cycle = cycle + 4;
+        release_cycle = align_cycle + 9 + offset;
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
   task automatic run_cfg_reset();
     logic [31:0] value;
     int withdraw_waits [5];
@@ -846,6 +1251,7 @@
       if (leaf_cluster >= clusters)
         fail("traffic ended before the configuration resets");
       @(negedge cfg_clk);
+      csr_context = $sformatf(" (withdrawal round %0d)", round);
       csr_we = round[0];
       csr_addr = ADDR_CONTROL;
       csr_wdata = 32'h1;
@@ -868,6 +1274,7 @@
       if (value[31:8] !== 24'h435042)
         fail($sformatf("ID reads 0x%08h after the configuration reset", value));
       csr_expect(ADDR_CONTROL, 32'h1, "CONTROL after the configuration reset");
+      csr_context = "";
     end
     $display("info: %0d of 6 configuration resets hit an access with csr_ack high", acked_withdrawals);
     if (acked_withdrawals == 0)
@@ -886,6 +1293,11 @@
       fail($sformatf("REVISION reads 0x%08h as the first access after a configuration reset, expected 0x%08h", value,
                      REVISION));
     final_checks();
+
+    // first edge of a configuration reset
+    cfg_reset_request_at_first_edge();
+    cfg_reset_answer_at_first_edge();
+    cfg_reset_fields_left_on_port();
   endtask
 
   task automatic run_registers();
@@ -968,7 +1380,7 @@
     while (ret_next < source_stop)
       @(negedge clk);
     repeat (200) @(negedge clk);
-    csr_expect(ADDR_STATUS, 32'hFF, "STATUS with four slots held");
+    expect_status("with four slots held");
     sink_hold = 1'b0;
     wait_leaves(11);
     repeat (32) @(negedge clk);
@@ -1009,6 +1421,7 @@
     csr_expect(ADDR_CONTROL, 32'h1, "CONTROL after the main reset");
     csr_expect(ADDR_CLUSTERS, 32'h0, "CLUSTERS after the main reset");
     csr_expect(ADDR_LEAVES, 32'h0, "LEAVES after the main reset");
+    csr_expect(ADDR_STATUS, 32'h0, "STATUS after the main reset");
     check_revision("after the main reset");
 
     // configuration reset alone, then an access in the next cfg_clk cycle
@@ -1150,7 +1563,7 @@
     while (ret_next < source_stop)
       @(negedge clk);
     repeat (200) @(negedge clk);
-    csr_expect(ADDR_STATUS, 32'hFF, "STATUS with four slots held");
+    expect_status("with four slots held");
     sample_stalls(held_cycle, held_stalls);
 
     // saturation and hold under a held event
