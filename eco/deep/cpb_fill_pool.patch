--- a/rtl/cpb_fill_pool.sv
+++ b/rtl/cpb_fill_pool.sv
@@ -3,26 +3,27 @@
   input  logic              rst,
   input  logic              scan_en,
   input  logic              push,
-  input  logic [5:0]        push_addr,
+  input  logic [7:0]        push_addr,
   input  logic [3:0]        push_bank,
   input  logic [255:0]      push_data,
   input  logic [3:0]        grant,
   output logic [3:0]        request,
-  output logic [3:0][5:0]   bank_addr,
+  output logic [3:0][7:0]   bank_addr,
   output logic [3:0][255:0] bank_data,
   output logic              head_valid,
-  output logic [1:0]        head_slot,
+  output logic [3:0]        head_slot,
   output logic              tail_valid,
-  output logic [1:0]        tail_slot,
+  output logic [3:0]        tail_slot,
   output logic              room,
   output logic              full_next
 );
 
   logic [3:0]   head_bank;
+  logic [3:0]   head_select;
   logic [3:0]   tail_bank;
   logic [3:0]   tail_request;
-  logic [5:0]   head_addr;
-  logic [5:0]   tail_addr;
+  logic [7:0]   head_addr;
+  logic [7:0]   tail_addr;
   logic [255:0] head_data;
   logic [255:0] tail_data;
   logic         head_pop;
@@ -35,8 +36,8 @@
 
   assign head_valid = |head_bank;
   assign tail_valid = |tail_bank;
-  assign head_slot = head_addr[5:4];
-  assign tail_slot = tail_addr[5:4];
+  assign head_slot = head_addr[7:4];
+  assign tail_slot = tail_addr[7:4];
 
   // the tail asks for its own bank so that a blocked head does not hold it back
   assign tail_request = tail_bank & ~head_bank;
@@ -47,8 +48,8 @@
 
   always_comb begin
     for (int bank = 0; bank < 4; bank++) begin
-      bank_addr[bank] = head_bank[bank] ? head_addr : tail_addr;
-      bank_data[bank] = head_bank[bank] ? head_data : tail_data;
+      bank_addr[bank] = head_select[bank] ? head_addr : tail_addr;
+      bank_data[bank] = head_select[bank] ? head_data : tail_data;
     end
   end
 
@@ -58,17 +59,23 @@
   assign tail_load = push & ~head_from_push;
   assign full_next = tail_load | (tail_valid & ~tail_pop & ~head_from_tail);
 
+  // head_select is a copy of head_bank for the 264 word selects, which keeps that load off the
+  // request and so off the SRAM clock enables
   always_ff @(posedge clk) begin
     if (rst) begin
       head_bank <= '0;
+      head_select <= '0;
       tail_bank <= '0;
     end else begin
       if (head_from_tail) begin
         head_bank <= tail_bank;
+        head_select <= tail_bank;
       end else if (head_from_push) begin
         head_bank <= push_bank;
+        head_select <= push_bank;
       end else if (head_pop) begin
         head_bank <= '0;
+        head_select <= '0;
       end
       if (tail_load) begin
         tail_bank <= push_bank;
