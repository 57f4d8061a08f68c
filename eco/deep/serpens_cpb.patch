--- a/rtl/serpens_cpb.sv
+++ b/rtl/serpens_cpb.sv
@@ -30,42 +30,48 @@
   logic                               cfg_rst;
 
   logic [7:0]                         vb_write_req;
-  logic [7:0][5:0]                    vb_write_addr;
+  logic [7:0][7:0]                    vb_write_addr;
   logic [7:0][255:0]                  vb_write_data;
   logic [7:0]                         vb_write_grant;
   logic                               tb_write_req;
-  logic [5:0]                         tb_write_addr;
+  logic [7:0]                         tb_write_addr;
   logic [255:0]                       tb_write_data;
   logic                               tb_write_grant;
-  logic [3:0]                         slot_ready;
-  logic [3:0]                         slot_busy;
-  logic [3:0][31:0]                   slot_id;
-  logic [3:0][7:0]                    slot_vlast;
-  logic [3:0][6:0]                    slot_tlast;
-  logic [3:0]                         slot_error;
-  logic [3:0][2:0][31:0]              slot_min;
-  logic [3:0][2:0][31:0]              slot_max;
+  logic [15:0]                        slot_ready;
+  logic [15:0]                        slot_busy;
+  logic                               exponent_busy;
+  logic                               entry_load;
+  logic [2:0][31:0]                   load_min;
+  logic [2:0][31:0]                   load_max;
+  logic [3:0]                         entry_ready;
+  logic [3:0][3:0]                    entry_slot;
+  logic [3:0][31:0]                   entry_id;
+  logic [3:0][7:0]                    entry_vlast;
+  logic [3:0][6:0]                    entry_tlast;
+  logic [3:0]                         entry_error;
+  logic [3:0][2:0][31:0]              minimum_copy;
   logic                               slot_free;
   logic [1:0]                         slot_free_index;
 
   logic [7:0]                         vb_ce;
   logic [7:0]                         vb_we;
-  logic [7:0][5:0]                    vb_addr;
+  logic [7:0][7:0]                    vb_addr;
   logic [7:0][255:0]                  vb_wdata;
   logic [7:0][255:0]                  vb_rdata;
   logic                               tb_ce;
   logic [7:0]                         vb_clock_enable;
   logic                               tb_clock_enable;
   logic                               tb_we;
-  logic [5:0]                         tb_addr;
+  logic [7:0]                         tb_addr;
   logic [255:0]                       tb_wdata;
   logic [255:0]                       tb_rdata;
 
   logic [3:0]                         exp_ready;
   logic [3:0][2:0][8:0]               slot_exp;
   logic                               coder_req;
-  logic [1:0]                         coder_slot;
+  logic [3:0]                         coder_slot;
   logic [4:0]                         coder_quad;
+  logic [7:0]                         coder_banks;
   logic                               issue_last;
   logic [1:0]                         issue_last_slot;
   logic                               group_valid;
@@ -136,12 +142,16 @@
     .tb_write_grant    (tb_write_grant),
     .slot_ready        (slot_ready),
     .slot_busy         (slot_busy),
-    .slot_id           (slot_id),
-    .slot_vlast        (slot_vlast),
-    .slot_tlast        (slot_tlast),
-    .slot_error        (slot_error),
-    .slot_min          (slot_min),
-    .slot_max          (slot_max),
+    .exponent_busy     (exponent_busy),
+    .entry_load        (entry_load),
+    .load_min          (load_min),
+    .load_max          (load_max),
+    .entry_ready       (entry_ready),
+    .entry_slot        (entry_slot),
+    .entry_id          (entry_id),
+    .entry_vlast       (entry_vlast),
+    .entry_tlast       (entry_tlast),
+    .entry_error       (entry_error),
     .slot_free         (slot_free),
     .slot_free_index   (slot_free_index),
     .event_cluster     (event_cluster),
@@ -154,9 +164,10 @@
     .clk               (clk),
     .rst               (rst),
     .scan_en           (scan_en),
-    .slot_ready        (slot_ready),
+    .slot_ready        (entry_ready),
     .exp_ready         (exp_ready),
-    .slot_tlast        (slot_tlast),
+    .slot_tlast        (entry_tlast),
+    .slot_number       (entry_slot),
     .vb_ce             (vb_ce),
     .vb_we             (vb_we),
     .vb_addr           (vb_addr),
@@ -180,6 +191,7 @@
     .coder_req         (coder_req),
     .coder_slot        (coder_slot),
     .coder_quad        (coder_quad),
+    .coder_banks       (coder_banks),
     .issue_last        (issue_last),
     .issue_last_slot   (issue_last_slot),
     .group_valid       (group_valid),
@@ -222,14 +234,17 @@
     .clk             (clk),
     .rst             (rst),
     .scan_en         (scan_en),
-    .slot_ready      (slot_ready),
-    .slot_vlast      (slot_vlast),
-    .slot_min        (slot_min),
-    .slot_max        (slot_max),
+    .entry_load      (entry_load),
+    .load_min        (load_min),
+    .load_max        (load_max),
+    .exponent_busy   (exponent_busy),
+    .slot_vlast      (entry_vlast),
+    .slot_number     (entry_slot),
     .slot_free       (slot_free),
     .slot_free_index (slot_free_index),
     .exp_ready       (exp_ready),
     .slot_exp        (slot_exp),
+    .minimum_copy    (minimum_copy),
     .box_valid       (box_valid),
     .box_slot        (box_slot),
     .box_last        (box_last),
@@ -244,6 +259,7 @@
     .coder_req       (coder_req),
     .coder_slot      (coder_slot),
     .coder_quad      (coder_quad),
+    .coder_banks     (coder_banks),
     .vb_rdata        (vb_rdata),
     .code_valid      (code_valid),
     .code_count      (code_count),
@@ -257,13 +273,13 @@
     .rst             (rst),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
-    .slot_ready      (slot_ready),
+    .slot_ready      (entry_ready),
     .exp_ready       (exp_ready),
-    .slot_id         (slot_id),
-    .slot_vlast      (slot_vlast),
-    .slot_tlast      (slot_tlast),
-    .slot_error      (slot_error),
-    .slot_min        (slot_min),
+    .slot_id         (entry_id),
+    .slot_vlast      (entry_vlast),
+    .slot_tlast      (entry_tlast),
+    .slot_error      (entry_error),
+    .slot_min        (minimum_copy),
     .slot_exp        (slot_exp),
     .record_valid    (record_valid),
     .record_data     (record_data),
@@ -286,6 +302,7 @@
 
   cpb_csr_bridge u_csr_bridge (
     .cfg_clk   (cfg_clk),
+    .cfg_rst_n (cfg_rst_n),
     .cfg_rst   (cfg_rst),
     .clk       (clk),
     .rst       (rst),
@@ -326,7 +343,7 @@
   );
 
   // vertex banks and triangle buffer, each clocked through its own clock gate
-  cpb_sram_64x256 u_vb0 (
+  cpb_sram_256x256 u_vb0 (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (vb_clock_enable[0]),
@@ -337,7 +354,7 @@
     .rdata        (vb_rdata[0])
   );
 
-  cpb_sram_64x256 u_vb1 (
+  cpb_sram_256x256 u_vb1 (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (vb_clock_enable[1]),
@@ -348,7 +365,7 @@
     .rdata        (vb_rdata[1])
   );
 
-  cpb_sram_64x256 u_vb2 (
+  cpb_sram_256x256 u_vb2 (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (vb_clock_enable[2]),
@@ -359,7 +376,7 @@
     .rdata        (vb_rdata[2])
   );
 
-  cpb_sram_64x256 u_vb3 (
+  cpb_sram_256x256 u_vb3 (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (vb_clock_enable[3]),
@@ -370,7 +387,7 @@
     .rdata        (vb_rdata[3])
   );
 
-  cpb_sram_64x256 u_vb4 (
+  cpb_sram_256x256 u_vb4 (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (vb_clock_enable[4]),
@@ -381,7 +398,7 @@
     .rdata        (vb_rdata[4])
   );
 
-  cpb_sram_64x256 u_vb5 (
+  cpb_sram_256x256 u_vb5 (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (vb_clock_enable[5]),
@@ -392,7 +409,7 @@
     .rdata        (vb_rdata[5])
   );
 
-  cpb_sram_64x256 u_vb6 (
+  cpb_sram_256x256 u_vb6 (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (vb_clock_enable[6]),
@@ -403,7 +420,7 @@
     .rdata        (vb_rdata[6])
   );
 
-  cpb_sram_64x256 u_vb7 (
+  cpb_sram_256x256 u_vb7 (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (vb_clock_enable[7]),
@@ -414,7 +431,7 @@
     .rdata        (vb_rdata[7])
   );
 
-  cpb_sram_64x256 u_tb (
+  cpb_sram_256x256 u_tb (
     .clk          (clk),
     .scan_en      (scan_en),
     .clock_enable (tb_clock_enable),
