--- a/tb/serpens_cpb_tb.sv
+++ b/tb/serpens_cpb_tb.sv
@@ -12,6 +12,8 @@
   // this phase keeps every cfg_clk edge 0.2 ps or more away from the edges of a 0.889 ns clk, so no two edges race
   localparam real CFG_HALF_PERIOD = 2.0;
   localparam real CFG_PHASE = 1.3703;
+  // an aligned cfg_clk rises this long after a clk edge, on the same sub-picosecond grid as CFG_PHASE
+  localparam real CFG_ALIGN_DELAY = 0.2228;
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_CONTROL = 16'h0004;
@@ -24,6 +26,7 @@
   localparam logic [15:0] ADDR_CODER = 16'h0020;
   localparam logic [15:0] ADDR_CREDIT_WAITS = 16'h0024;
   localparam logic [31:0] STALLS_BASE = 32'h7FFF_FF80;
+  localparam logic [31:0] COUNTER_FULL = 32'hFFFF_FFFF;
 
   localparam byte KIND_HEADER = 0;
   localparam byte KIND_VERTEX = 1;
@@ -137,6 +140,7 @@
   bit cfg_armed = 1'b0;
   int cfg_reset_edges = 0;
   bit cfg_req_edge = 1'b0;
+  longint cfg_align_cycle = 0;
   logic csr_ack_before = 1'b0;
   logic [31:0] csr_rdata_before = '0;
 
@@ -174,6 +178,13 @@
           cfg_clk = 1'b1;
           #(CFG_HALF_PERIOD) cfg_clk = 1'b0;
           #(CFG_HALF_PERIOD);
+          // stretch the low phase up to the clk edge that cfg_align_cycle names
+          while (cfg_align_cycle > 0) begin
+            @(posedge clk);
+            #(CFG_ALIGN_DELAY);
+            if (cycle >= cfg_align_cycle)
+              cfg_align_cycle = 0;
+          end
         end
       end
     join
@@ -499,6 +510,16 @@
     csr_access(1'b1, address, value, unused);
   endtask
 
+  // the write crosses the bridge in the same phase from the clk edge that it returns, so two aligned writes
+  // land exactly as many clk edges apart as the edges they return
+  task automatic csr_write_aligned(input logic [15:0] address, input logic [31:0] value, output longint at_cycle,
+                                   output logic [31:0] previous);
+    @(negedge cfg_clk);
+    at_cycle = cycle + longint'($ceil(CFG_HALF_PERIOD / period_ns)) + 2;
+    cfg_align_cycle = at_cycle;
+    csr_access(1'b1, address, value, previous);
+  endtask
+
   task automatic csr_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
     logic [31:0] value;
     csr_read(address, value);
@@ -848,12 +869,12 @@
     csr_expect(ADDR_CODER, pattern, "CODER with the counters off");
     csr_write(ADDR_CONTROL, 32'h1);
 
-    // counter write and wrap
+    // counter write and saturation
     csr_write(ADDR_LEAVES, 32'hFFFF_FFFE);
     stream(7);
     wait_leaves(7);
     repeat (32) @(negedge clk);
-    csr_expect(ADDR_LEAVES, 32'h1, "LEAVES after the wrap");
+    csr_expect(ADDR_LEAVES, COUNTER_FULL, "LEAVES after saturation");
     csr_expect(ADDR_CLUSTERS, 32'h105, "CLUSTERS");
 
     // counters read back while idle
@@ -932,6 +953,181 @@
     csr_expect(ADDR_LEAVES, 32'h1, "LEAVES at the end");
   endtask
 
+  // counters test
+  function automatic int cluster_vertices(input int c);
+    return int'(ret_mem[ret_start[c]][39:32]) + 1;
+  endfunction
+
+  task automatic stream_alone(input int c, input int hold_cycles);
+    sink_hold = hold_cycles > 0;
+    stream(c + 1);
+    if (hold_cycles > 0) begin
+      while (!leaf_waiting)
+        @(negedge clk);
+      repeat (hold_cycles) @(negedge clk);
+      sink_hold = 1'b0;
+    end
+    wait_leaves(c + 1);
+  endtask
+
+  // sampled away from the edges at which the sink and the cycle count change
+  task automatic sample_stalls(output longint at_cycle, output int stalls);
+    @(posedge clk);
+    stalls = stall_cycles;
+    @(negedge clk);
+    at_cycle = cycle;
+  endtask
+
+  // the counters count the events of the edges after enable_cycle up to and including disable_cycle
+  task automatic count_window(output longint enable_cycle, output longint disable_cycle);
+    logic [31:0] unused;
+    csr_write_aligned(ADDR_CONTROL, 32'h1, enable_cycle, unused);
+    csr_write_aligned(ADDR_CONTROL, 32'h0, disable_cycle, unused);
+  endtask
+
+  task automatic run_counters();
+    logic [15:0] address [6];
+    string name [6];
+    int traffic [4];
+    int held [2];
+    logic [31:0] value;
+    logic [31:0] previous;
+    int lanes;
+    int next;
+    int replays;
+    int coder;
+    int stalls_before;
+    longint enable_cycle;
+    longint write_cycle;
+    longint disable_cycle;
+    longint held_cycle;
+    longint end_cycle;
+    int held_stalls;
+    int end_stalls;
+
+    address = '{ADDR_CLUSTERS, ADDR_LEAVES, ADDR_REPLAYS, ADDR_STALLS, ADDR_CODER, ADDR_CREDIT_WAITS};
+    name = '{"CLUSTERS", "LEAVES", "REPLAYS", "STALLS", "CODER", "CREDIT_WAITS"};
+    traffic = '{0, 1, 2, 4};
+    held = '{3, 5};
+    load_vectors("workload");
+    start_up(1'b0);
+    csr_read(ADDR_ID, value);
+    lanes = int'(value[7:0]);
+    next = 0;
+
+    // saturation and hold under traffic, one cluster at a time so that REPLAYS and CODER are exact
+    csr_write(ADDR_CLUSTERS, COUNTER_FULL - 1);
+    csr_write(ADDR_LEAVES, COUNTER_FULL - 1);
+    csr_write(ADDR_REPLAYS, COUNTER_FULL - 2);
+    csr_write(ADDR_CODER, COUNTER_FULL - 2);
+    repeat (2) begin
+      replays = cluster_replays(next, lanes);
+      coder = (cluster_vertices(next) + 7) / 8;
+      if (replays < 3 || coder < 3)
+        fail($sformatf("cluster %0d gives %0d replays and %0d coder cycles, too few to pass saturation", next,
+                       replays, coder));
+      stream_alone(next, 0);
+      next++;
+      foreach (traffic[i])
+        csr_expect(address[traffic[i]], COUNTER_FULL, $sformatf("%0s at saturation after cluster %0d",
+                                                                 name[traffic[i]], next - 1));
+    end
+
+    // restart from 0
+    foreach (traffic[i])
+      csr_write(address[traffic[i]], 32'h0);
+    stream_alone(next, 0);
+    csr_expect(ADDR_CLUSTERS, 32'h1, "CLUSTERS after a restart from 0");
+    csr_expect(ADDR_LEAVES, 32'h1, "LEAVES after a restart from 0");
+    csr_expect(ADDR_REPLAYS, 32'(cluster_replays(next, lanes)), "REPLAYS after a restart from 0");
+    csr_expect(ADDR_CODER, 32'((cluster_vertices(next) + 7) / 8), "CODER after a restart from 0");
+    next++;
+
+    // a written 0xFFFFFFFF holds
+    foreach (address[i]) begin
+      csr_write(address[i], COUNTER_FULL);
+      csr_expect(address[i], COUNTER_FULL, $sformatf("%0s after writing all ones", name[i]));
+    end
+    stalls_before = stall_cycles;
+    stream_alone(next, 40);
+    next++;
+    if (stall_cycles == stalls_before)
+      fail("the held leaf left no stall cycles");
+    foreach (address[i])
+      csr_expect(address[i], COUNTER_FULL, $sformatf("%0s written with all ones, after a cluster", name[i]));
+
+    // counting off
+    csr_write(ADDR_CONTROL, 32'h0);
+    foreach (address[i])
+      csr_write(address[i], COUNTER_FULL - 32'(1 + i));
+    stalls_before = stall_cycles;
+    stream_alone(next, 40);
+    next++;
+    if (stall_cycles == stalls_before)
+      fail("the held leaf left no stall cycles");
+    foreach (address[i])
+      csr_expect(address[i], COUNTER_FULL - 32'(1 + i), $sformatf("%0s with the counters off", name[i]));
+
+    // four slots held by a stalled leaf: no record leaves, so gather runs out of record credits, and STALLS and
+    // CREDIT_WAITS count in every cycle
+    sink_hold = 1'b1;
+    stream(next + 4);
+    while (ret_next < source_stop)
+      @(negedge clk);
+    repeat (200) @(negedge clk);
+    csr_expect(ADDR_STATUS, 32'hFF, "STATUS with four slots held");
+    sample_stalls(held_cycle, held_stalls);
+
+    // saturation and hold under a held event
+    foreach (held[i])
+      csr_write(address[held[i]], COUNTER_FULL - 2);
+    count_window(enable_cycle, disable_cycle);
+    foreach (held[i])
+      csr_expect(address[held[i]], COUNTER_FULL, $sformatf("%0s at saturation after %0d cycles", name[held[i]],
+                                                           disable_cycle - enable_cycle));
+    count_window(enable_cycle, disable_cycle);
+    foreach (held[i])
+      csr_expect(address[held[i]], COUNTER_FULL, $sformatf("%0s held at saturation", name[held[i]]));
+
+    // restart from 0, then counting off again
+    foreach (held[i])
+      csr_write(address[held[i]], 32'h0);
+    count_window(enable_cycle, disable_cycle);
+    foreach (held[i])
+      csr_expect(address[held[i]], 32'(disable_cycle - enable_cycle), $sformatf("%0s after a restart from 0",
+                                                                               name[held[i]]));
+    repeat (100) @(negedge clk);
+    foreach (held[i])
+      csr_expect(address[held[i]], 32'(disable_cycle - enable_cycle), $sformatf("%0s with the counters off",
+                                                                               name[held[i]]));
+
+    // a write in the same edge as an event keeps the written value and loses the event, so the counter ends at
+    // 5 plus the edges after the write. An event that won would leave 0x100 plus the whole window, and a step
+    // after the write would leave one more.
+    foreach (held[i]) begin
+      csr_write(address[held[i]], 32'h100);
+      csr_write_aligned(ADDR_CONTROL, 32'h1, enable_cycle, value);
+      csr_write_aligned(address[held[i]], 32'h5, write_cycle, previous);
+      csr_write_aligned(ADDR_CONTROL, 32'h0, disable_cycle, value);
+      $display("info: %0s 0x%08h before the write of 0x5, %0d event edges after it", name[held[i]], previous,
+               disable_cycle - write_cycle);
+      if (previous !== 32'h100 + 32'(write_cycle - enable_cycle - 1))
+        fail($sformatf("%0s reads 0x%08h before the write, expected 0x%08h", name[held[i]], previous,
+                       32'h100 + 32'(write_cycle - enable_cycle - 1)));
+      csr_expect(address[held[i]], 32'h5 + 32'(disable_cycle - write_cycle),
+                 $sformatf("%0s after a write that met an event", name[held[i]]));
+    end
+
+    sample_stalls(end_cycle, end_stalls);
+    if (end_stalls - held_stalls != int'(end_cycle - held_cycle))
+      fail($sformatf("the held leaf stalled in %0d of %0d cycles", end_stalls - held_stalls, end_cycle - held_cycle));
+    csr_write(ADDR_CONTROL, 32'h1);
+    stream(clusters);
+    quiet_traffic();
+    if (leaf_cluster != clusters)
+      fail($sformatf("%0d of %0d leaves received", leaf_cluster, clusters));
+  endtask
+
   initial begin : test
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -959,6 +1155,8 @@
       run_conflict();
     else if (test_name == "quant")
       run_vectors("quant", 10, 10);
+    else if (test_name == "counters")
+      run_counters();
     else
       fail($sformatf("unknown test '%0s'", test_name));
 
