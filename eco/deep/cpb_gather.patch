--- a/rtl/cpb_gather.sv
+++ b/rtl/cpb_gather.sv
@@ -7,28 +7,29 @@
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
   output logic issue_last,
   output logic [1:0] issue_last_slot,
@@ -49,10 +50,11 @@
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
@@ -66,12 +68,12 @@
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
@@ -95,6 +97,7 @@
     .slot_ready(slot_ready),
     .exp_ready(exp_ready),
     .slot_tlast(slot_tlast),
+    .slot_number(slot_number),
     .tb_read(tb_read),
     .tb_read_addr(tb_read_addr),
     .tb_rdata(tb_rdata),
@@ -102,6 +105,7 @@
     .slot_done(issue_last),
     .group_ready(next_ready),
     .group_slot(next_slot),
+    .group_number(next_number),
     .group_first(next_first),
     .group_count(next_count),
     .group_last(next_last),
@@ -123,6 +127,7 @@
     .scan_en(scan_en),
     .take(take),
     .next_slot(next_slot),
+    .next_number(next_number),
     .next_first(next_first),
     .next_count(next_count),
     .next_last(next_last),
