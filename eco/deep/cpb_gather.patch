--- a/rtl/cpb_gather.sv
+++ b/rtl/cpb_gather.sv
@@ -7,29 +7,31 @@
   input  logic [3:0] slot_ready,
   input  logic [3:0] exp_ready,
   input  logic [3:0][6:0] slot_tlast,
+  input  logic [3:0][3:0] slot_number,
   output logic [7:0] vb_ce,
   output logic [7:0] vb_we,
-  output logic [7:0][5:0] vb_addr,
+  output logic [7:0][7:0] vb_addr,
   output logic [7:0][255:0] vb_wdata,
   input  logic [7:0][255:0] vb_rdata,
   output logic tb_ce,
   output logic [7:0] vb_clock_enable,
   output logic tb_clock_enable,
   output logic tb_we,
-  output logic [5:0] tb_addr,
+  output logic [7:0] tb_addr,
   output logic [255:0] tb_wdata,
   input  logic [255:0] tb_rdata,
   input  logic [7:0] vb_write_req,
-  input  logic [7:0][5:0] vb_write_addr,
+  input  logic [7:0][7:0] vb_write_addr,
   input  logic [7:0][255:0] vb_write_data,
   output logic [7:0] vb_write_grant,
   input  logic tb_write_req,
-  input  logic [5:0] tb_write_addr,
+  input  logic [7:0] tb_write_addr,
   input  logic [255:0] tb_write_data,
   output logic tb_write_grant,
   input  logic coder_req,
-  input  logic [1:0] coder_slot,
+  input  logic [3:0] coder_slot,
   input  logic [4:0] coder_quad,
+  input  logic [7:0] coder_banks,
   output logic issue_last,
   output logic [1:0] issue_last_slot,
   output logic group_valid,
@@ -49,10 +51,11 @@
   localparam logic [4:0] CREDITS = 5'd18;
 
   logic tb_read;
-  logic [5:0] tb_read_addr;
+  logic [7:0] tb_read_addr;
   logic take;
   logic next_ready;
   logic [1:0] next_slot;
+  logic [3:0] next_number;
   logic [6:0] next_first;
   logic [2:0] next_count;
   logic next_last;
@@ -66,12 +69,12 @@
   logic [LANES-1:0][23:0] next_index;
 
   logic [7:0] coder_hold;
-  logic [5:0] coder_addr;
+  logic [7:0] coder_addr;
   logic scheduler_free;
   logic leave;
   logic replay;
   logic [7:0] bank_want;
-  logic [7:0][5:0] bank_addr;
+  logic [7:0][7:0] bank_addr;
   logic [REQUESTS-1:0] grant;
   logic [REQUESTS-1:0][7:0] grant_bank;
   logic [REQUESTS-1:0] grant_half;
@@ -95,6 +98,7 @@
     .slot_ready(slot_ready),
     .exp_ready(exp_ready),
     .slot_tlast(slot_tlast),
+    .slot_number(slot_number),
     .tb_read(tb_read),
     .tb_read_addr(tb_read_addr),
     .tb_rdata(tb_rdata),
@@ -102,6 +106,7 @@
     .slot_done(issue_last),
     .group_ready(next_ready),
     .group_slot(next_slot),
+    .group_number(next_number),
     .group_first(next_first),
     .group_count(next_count),
     .group_last(next_last),
@@ -123,6 +128,7 @@
     .scan_en(scan_en),
     .take(take),
     .next_slot(next_slot),
+    .next_number(next_number),
     .next_first(next_first),
     .next_count(next_count),
     .next_last(next_last),
@@ -178,12 +184,12 @@
   assign issue_last_slot = leave_slot;
 
   // vertex coder banks, words 4q to 4q+3 share one address
-  always_comb begin
-    logic [7:0] quad_banks;
-    logic [2:0] rotation;
-    quad_banks = coder_quad[0] ? 8'hf0 : 8'h0f;
-    rotation = coder_quad[3:1] + {coder_quad[2:1], 1'b0};
-    coder_hold = coder_req ? 8'((16'({quad_banks, quad_banks}) << rotation) >> 8) : 8'd0;
+  assign coder_hold = coder_req ? coder_banks : 8'd0;
+
+  always_ff @(posedge clk) begin
+    if (!rst && coder_req) begin
+      assert (coder_banks == 8'((16'({2{coder_quad[0] ? 8'hf0 : 8'h0f}}) << (coder_quad[3:1] + {coder_quad[2:1], 1'b0})) >> 8));
+    end
   end
 
   assign coder_addr = {coder_slot, coder_quad[4:1]};
