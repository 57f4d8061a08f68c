--- a/rtl/cpb_csr.sv
+++ b/rtl/cpb_csr.sv
@@ -25,7 +25,10 @@
   localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
   localparam logic [15:0] ADDRESS_ERROR = 16'h000C;
   localparam logic [15:0] ADDRESS_COUNTER = 16'h0010;
+  localparam logic [15:0] ADDRESS_REVISION = 16'h0028;
   localparam int COUNTERS = 6;
+  // revision: bits 15:8 the base layout (2, the compact derivative), bits 7:0 the metal revision (1)
+  localparam logic [31:0] REVISION = 32'h0000_0201;
 
   logic                        count_enable;
   logic                        index_error;
@@ -95,6 +98,7 @@
       ADDRESS_CONTROL: reg_rdata = {31'd0, count_enable};
       ADDRESS_STATUS: reg_rdata = {24'd0, slot_ready, slot_busy};
       ADDRESS_ERROR: reg_rdata = {31'd0, index_error};
+      ADDRESS_REVISION: reg_rdata = REVISION;
       default: begin
         for (int index = 0; index < COUNTERS; index++) begin
           if (reg_addr == ADDRESS_COUNTER + 16'(4 * index)) begin
