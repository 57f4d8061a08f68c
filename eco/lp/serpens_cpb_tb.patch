--- a/tb/serpens_cpb_tb.sv
+++ b/tb/serpens_cpb_tb.sv
@@ -27,11 +27,11 @@
   localparam logic [15:0] ADDR_CREDIT_WAITS = 16'h0024;
   localparam logic [31:0] STALLS_BASE = 32'h7FFF_FF80;
   localparam logic [31:0] COUNTER_FULL = 32'hFFFF_FFFF;
-  // release 2.1: REVISION, read-only, bits 15:8 the base layout (2) and bits 7:0 the metal revision (1)
+  // release 3.0: REVISION, read-only, bits 15:8 the base layout (3) and bits 7:0 the metal revision (0)
   localparam logic [15:0] ADDR_REVISION = 16'h0028;
-  localparam logic [31:0] REVISION = 32'h0000_0201;
-  // CODER while the addresses one bit from REVISION are read: bits 0 and 9 clear, so that 0x201 ORed in shows
-  localparam logic [31:0] CODER_PATTERN = 32'hFFFF_FDFE;
+  localparam logic [31:0] REVISION = 32'h0000_0300;
+  // CODER while the addresses one bit from REVISION are read: bits 8 and 9 clear, so that 0x300 ORed in shows
+  localparam logic [31:0] CODER_PATTERN = 32'hFFFF_FCFF;
 
   localparam byte KIND_HEADER = 0;
   localparam byte KIND_VERTEX = 1;
@@ -1203,6 +1203,125 @@
       fail($sformatf("%0d of %0d leaves received", leaf_cluster, clusters));
   endtask
 
+  // sram idle test
+  localparam int IDLE_CYCLES = 300;
+
+  function automatic int cluster_triangles(input int c);
+    return int'(ret_mem[ret_start[c]][46:40]) + 1;
+  endfunction
+
+  task automatic wait_idle(input longint start);
+    while (cycle - start < longint'(IDLE_CYCLES))
+      @(negedge clk);
+  endtask
+
+  // a stretch of the held sink after the last return beat: no header is taken in it, and the changes of CODER and
+  // CREDIT_WAITS are given with the cycles between their reads
+  task automatic held_stretch(input string when, output int coder_steps, output int credit_waits, output longint span);
+    logic [31:0] clusters_before;
+    logic [31:0] coder_before;
+    logic [31:0] waits_before;
+    logic [31:0] value;
+    longint start;
+
+    while (ret_next < source_stop)
+      @(negedge clk);
+    // fill, gather and the vertex coder stop well inside this wait
+    repeat (200) @(negedge clk);
+    csr_read(ADDR_CLUSTERS, clusters_before);
+    csr_read(ADDR_CODER, coder_before);
+    csr_read(ADDR_CREDIT_WAITS, waits_before);
+    start = cycle;
+    check_revision(when);
+    wait_idle(start);
+    span = cycle - start;
+    csr_read(ADDR_CREDIT_WAITS, value);
+    credit_waits = int'(value - waits_before);
+    csr_read(ADDR_CODER, value);
+    coder_steps = int'(value - coder_before);
+    $display("info: %0d held cycles %0s, CODER up by %0d, CREDIT_WAITS up by %0d", span, when, coder_steps,
+             credit_waits);
+    csr_expect(ADDR_CLUSTERS, clusters_before, {"CLUSTERS over the stretch ", when});
+    if (leaf_cluster >= cluster_target)
+      fail($sformatf("leaf %0d left during the stretch %0s", leaf_cluster, when));
+  endtask
+
+  task automatic run_sram_idle();
+    logic [31:0] value;
+    logic [31:0] coder_before;
+    int coder_steps;
+    int credit_waits;
+    longint span;
+    longint start;
+
+    load_vectors("random");
+    if (clusters < 8 || cluster_vertices(1) != 256 || cluster_triangles(1) != 128 || cluster_vertices(3) != 256
+        || cluster_triangles(3) != 1)
+      fail("clusters 1 and 3 of the random vectors are not the sizes that the idle stretches need");
+    start_up(1'b0);
+
+    // idle from reset with register accesses, then clusters 0 and 1 against a held sink, whose fill writes open
+    // every SRAM
+    start = cycle;
+    check_id();
+    check_revision("with every SRAM idle after reset");
+    wait_idle(start);
+    sink_hold = 1'b1;
+    stream(2);
+
+    // the held leaves keep the record credits, so gather stops in mid-slot with triangle words of cluster 1
+    // (128 triangles) unread, and the release opens the banks with gather reads and the triangle buffer with a
+    // triangle read
+    held_stretch("while gather waits for record credits", coder_steps, credit_waits, span);
+    if (coder_steps != 0 || credit_waits < int'(span))
+      fail($sformatf("CODER rose by %0d and CREDIT_WAITS by %0d over %0d held cycles, expected 0 and every cycle",
+                     coder_steps, credit_waits, span));
+    sink_hold = 1'b0;
+    wait_leaves(2);
+    stream(3);
+    wait_leaves(3);
+
+    // cluster 3 (256 vertices, 1 triangle) is gathered at once and the vertex coder stops on the full code buffer,
+    // so the release opens the banks with coder reads
+    csr_read(ADDR_CODER, coder_before);
+    sink_hold = 1'b1;
+    stream(4);
+    held_stretch("while the vertex coder waits for the code buffer", coder_steps, credit_waits, span);
+    csr_read(ADDR_CODER, value);
+    if (coder_steps != 0 || credit_waits != 0 || value - coder_before >= 32'd32)
+      fail($sformatf("CODER rose by %0d and CREDIT_WAITS by %0d over %0d held cycles, with %0d of 32 coder reads done",
+                     coder_steps, credit_waits, span, value - coder_before));
+    sink_hold = 1'b0;
+    wait_leaves(4);
+    csr_expect(ADDR_CODER, coder_before + 32'd32, "CODER after cluster 3");
+
+    // register accesses and a main reset with every SRAM idle, then an idle stretch and clusters 4 to 7, whose
+    // fill writes come first
+    csr_write(ADDR_REVISION, 32'hFFFF_FFFF);
+    check_revision("after a write to it with every SRAM idle");
+    csr_write(ADDR_CONTROL, 32'h0);
+    csr_write(ADDR_CLUSTERS, 32'h5A5A);
+    csr_expect(ADDR_CLUSTERS, 32'h5A5A, "CLUSTERS after a write with every SRAM idle");
+    main_reset(2 + draw_test(5));
+    start = cycle;
+    csr_expect(ADDR_CONTROL, 32'h1, "CONTROL after a main reset with every SRAM idle");
+    csr_expect(ADDR_CLUSTERS, 32'h0, "CLUSTERS after a main reset with every SRAM idle");
+    check_revision("after a main reset with every SRAM idle");
+    wait_idle(start);
+    gap_percent = 10;
+    stall_percent = 10;
+    stream(8);
+    quiet_traffic();
+    if (leaf_cluster != 8)
+      fail($sformatf("%0d of 8 leaves received", leaf_cluster));
+    csr_expect(ADDR_CLUSTERS, headers_taken, "CLUSTERS");
+    csr_expect(ADDR_LEAVES, leaves_since_reset, "LEAVES");
+    csr_expect(ADDR_ERROR, {31'h0, error_since_reset}, "ERROR");
+    csr_expect(ADDR_STATUS, 32'h0, "STATUS");
+    csr_expect(ADDR_CONTROL, 32'h1, "CONTROL");
+    csr_expect(ADDR_STALLS, stall_cycles, "STALLS");
+  endtask
+
   initial begin : test
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -1232,6 +1351,8 @@
       run_vectors("quant", 10, 10);
     else if (test_name == "counters")
       run_counters();
+    else if (test_name == "sram_idle")
+      run_sram_idle();
     else
       fail($sformatf("unknown test '%0s'", test_name));
 
