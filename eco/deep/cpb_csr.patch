--- a/rtl/cpb_csr.sv
+++ b/rtl/cpb_csr.sv
@@ -9,8 +9,8 @@
   input  logic [15:0] reg_addr,
   input  logic [31:0] reg_wdata,
   output logic [31:0] reg_rdata,
-  input  logic [3:0]  slot_busy,
-  input  logic [3:0]  slot_ready,
+  input  logic [15:0] slot_busy,
+  input  logic [15:0] slot_ready,
   input  logic        event_cluster,
   input  logic        event_index_error,
   input  logic        event_leaf,
@@ -27,8 +27,8 @@
   localparam logic [15:0] ADDRESS_COUNTER = 16'h0010;
   localparam logic [15:0] ADDRESS_REVISION = 16'h0028;
   localparam int COUNTERS = 6;
-  // revision: bits 15:8 the base layout (3, the low-power layout), bits 7:0 the metal revision (0)
-  localparam logic [31:0] REVISION = 32'h0000_0300;
+  // revision: bits 15:8 the base layout (4, sixteen slots), bits 7:0 the metal revision (0)
+  localparam logic [31:0] REVISION = 32'h0000_0400;
 
   logic                        count_enable;
   logic                        index_error;
@@ -96,7 +96,7 @@
     case (reg_addr)
       ADDRESS_ID: reg_rdata = 32'h43504200 + 32'(LANES);
       ADDRESS_CONTROL: reg_rdata = {31'd0, count_enable};
-      ADDRESS_STATUS: reg_rdata = {24'd0, slot_ready, slot_busy};
+      ADDRESS_STATUS: reg_rdata = {slot_ready, slot_busy};
       ADDRESS_ERROR: reg_rdata = {31'd0, index_error};
       ADDRESS_REVISION: reg_rdata = REVISION;
       default: begin
