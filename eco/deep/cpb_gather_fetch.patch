--- a/rtl/cpb_gather_fetch.sv
+++ b/rtl/cpb_gather_fetch.sv
@@ -7,13 +7,15 @@
   input  logic [3:0] slot_ready,
   input  logic [3:0] exp_ready,
   input  logic [3:0][6:0] slot_tlast,
+  input  logic [3:0][3:0] slot_number,
   output logic tb_read,
-  output logic [5:0] tb_read_addr,
+  output logic [7:0] tb_read_addr,
   input  logic [255:0] tb_rdata,
   input  logic take,
   input  logic slot_done,
   output logic group_ready,
   output logic [1:0] group_slot,
+  output logic [3:0] group_number,
   output logic [6:0] group_first,
   output logic [2:0] group_count,
   output logic group_last,
@@ -33,6 +35,7 @@
   logic previous_done;
   logic [3:0] gathered;
   logic [1:0] gather_slot;
+  logic [3:0] gather_number;
   logic [3:0] last_word;
   logic [1:0] last_low;
   logic [3:0] read_word;
@@ -72,7 +75,7 @@
   assign start = !active && previous_done && slot_ready[gather_slot] && exp_ready[gather_slot] && !gathered[gather_slot];
   assign occupancy = 2'(valid_a) + 2'(valid_b) + 2'(in_flight);
   assign tb_read = start || (active && !read_done && occupancy < 2'd2);
-  assign tb_read_addr = {gather_slot, start ? 4'd0 : read_word};
+  assign tb_read_addr = {gather_number, start ? 4'd0 : read_word};
 
   // group extent, measured one group ahead to keep it off the take path
   function automatic extent_t measure(input logic [6:0] first, input logic [6:0] left, input logic [1:0] final_low);
@@ -92,6 +95,7 @@
   assign group_credits = extent.credits;
   assign group_ready = active && valid_a && (!extent.spans || valid_b);
   assign group_slot = gather_slot;
+  assign group_number = gather_number;
   assign group_first = next_triangle;
   assign after_group = next_triangle + 7'(extent.count);
 
@@ -175,6 +179,14 @@
     end
   end
 
+  // slot number, copied while gather waits so that the first triangle buffer read takes it from a
+  // register. The entry is loaded at least five cycles before its exponents are ready.
+  always_ff @(posedge clk) begin
+    if (!active) begin
+      gather_number <= slot_number[gather_slot];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (start) begin
       last_word <= slot_tlast[gather_slot][6:3];
@@ -237,6 +249,7 @@
   always_ff @(posedge clk) begin
     if (!rst) begin
       assert (!(in_flight && valid_a && valid_b));
+      assert (!(start && gather_number != slot_number[gather_slot]));
     end
   end
 
