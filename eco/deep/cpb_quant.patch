--- a/rtl/cpb_quant.sv
+++ b/rtl/cpb_quant.sv
@@ -4,14 +4,17 @@
   input  logic                  clk,
   input  logic                  rst,
   input  logic                  scan_en,
-  input  logic [3:0]            slot_ready,
+  input  logic                  entry_load,
+  input  logic [2:0][31:0]      load_min,
+  input  logic [2:0][31:0]      load_max,
+  output logic                  exponent_busy,
   input  logic [3:0][7:0]       slot_vlast,
-  input  logic [3:0][2:0][31:0] slot_min,
-  input  logic [3:0][2:0][31:0] slot_max,
+  input  logic [3:0][3:0]       slot_number,
   input  logic                  slot_free,
   input  logic [1:0]            slot_free_index,
   output logic [3:0]            exp_ready,
   output logic [3:0][2:0][8:0]  slot_exp,
+  output logic [3:0][2:0][31:0] minimum_copy,
   input  logic [1:0]            box_valid,
   input  logic [1:0][1:0]       box_slot,
   input  logic [1:0]            box_last,
@@ -24,8 +27,9 @@
   input  logic                  issue_last,
   input  logic [1:0]            issue_last_slot,
   output logic                  coder_req,
-  output logic [1:0]            coder_slot,
+  output logic [3:0]            coder_slot,
   output logic [4:0]            coder_quad,
+  output logic [7:0]            coder_banks,
   input  logic [7:0][255:0]     vb_rdata,
   output logic                  code_valid,
   output logic [3:0]            code_count,
@@ -34,15 +38,14 @@
   input  logic [5:0]            code_space
 );
 
-  logic [3:0][2:0][31:0] minimum_copy;
-
   cpb_quant_exponent u_exponent (
     .clk(clk),
     .rst(rst),
     .scan_en(scan_en),
-    .slot_ready(slot_ready),
-    .slot_min(slot_min),
-    .slot_max(slot_max),
+    .load(entry_load),
+    .load_min(load_min),
+    .load_max(load_max),
+    .busy(exponent_busy),
     .slot_free(slot_free),
     .slot_free_index(slot_free_index),
     .exp_ready(exp_ready),
@@ -55,6 +58,7 @@
     .rst(rst),
     .scan_en(scan_en),
     .slot_vlast(slot_vlast),
+    .slot_number(slot_number),
     .minimum_copy(minimum_copy),
     .slot_exp(slot_exp),
     .issue_last(issue_last),
@@ -62,6 +66,7 @@
     .coder_req(coder_req),
     .coder_slot(coder_slot),
     .coder_quad(coder_quad),
+    .coder_banks(coder_banks),
     .vb_rdata(vb_rdata),
     .code_valid(code_valid),
     .code_count(code_count),
@@ -78,6 +83,7 @@
     .scan_en(scan_en),
     .minimum_copy(minimum_copy),
     .slot_exp(slot_exp),
+    .exp_ready(exp_ready),
     .box_valid(box_valid),
     .box_slot(box_slot),
     .box_last(box_last),
