--- a/rtl/cpb_csr.sv
+++ b/rtl/cpb_csr.sv
@@ -27,8 +27,8 @@
   localparam logic [15:0] ADDRESS_COUNTER = 16'h0010;
   localparam logic [15:0] ADDRESS_REVISION = 16'h0028;
   localparam int COUNTERS = 6;
-  // revision: bits 15:8 the base layout (2, the compact derivative), bits 7:0 the metal revision (1)
-  localparam logic [31:0] REVISION = 32'h0000_0201;
+  // revision: bits 15:8 the base layout (3, the low-power layout), bits 7:0 the metal revision (0)
+  localparam logic [31:0] REVISION = 32'h0000_0300;
 
   logic                        count_enable;
   logic                        index_error;
