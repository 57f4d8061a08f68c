--- a/rtl/cpb_gather_scheduler.sv
+++ b/rtl/cpb_gather_scheduler.sv
@@ -6,6 +6,7 @@
   input  logic scan_en,
   input  logic take,
   input  logic [1:0] next_slot,
+  input  logic [3:0] next_number,
   input  logic [6:0] next_first,
   input  logic [2:0] next_count,
   input  logic next_last,
@@ -21,7 +22,7 @@
   output logic leave,
   output logic replay,
   output logic [7:0] bank_want,
-  output logic [7:0][5:0] bank_addr,
+  output logic [7:0][7:0] bank_addr,
   output logic [3*LANES-1:0] grant,
   output logic [3*LANES-1:0][7:0] request_bank,
   output logic [3*LANES-1:0] request_half,
@@ -35,6 +36,7 @@
   localparam int REQUESTS = 3 * LANES;
 
   logic busy;
+  logic [3:0] group_number;
   logic [REQUESTS-1:0] pending;
   logic [REQUESTS-1:0][3:0] request_addr;
   logic [REQUESTS-1:0][REQUESTS-1:0] same_bank;
@@ -57,6 +59,7 @@
 
   always_ff @(posedge gated_clk) begin
     group_slot <= next_slot;
+    group_number <= next_number;
     group_first <= next_first;
     group_count <= next_count;
     group_last <= next_last;
@@ -109,7 +112,7 @@
         bank_want[bank] = bank_want[bank] || (pending[request] && request_bank[request][bank]);
         address = address | ({4{leader[request] && request_bank[request][bank]}} & request_addr[request]);
       end
-      bank_addr[bank] = {group_slot, address};
+      bank_addr[bank] = {group_number, address};
     end
   end
 
