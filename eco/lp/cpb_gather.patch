--- a/rtl/cpb_gather.sv
+++ b/rtl/cpb_gather.sv
@@ -13,6 +13,8 @@
   output logic [7:0][255:0] vb_wdata,
   input  logic [7:0][255:0] vb_rdata,
   output logic tb_ce,
+  output logic [7:0] vb_clock_enable,
+  output logic tb_clock_enable,
   output logic tb_we,
   output logic [5:0] tb_addr,
   output logic [255:0] tb_wdata,
@@ -204,9 +206,18 @@
 
   assign vb_wdata = vb_write_data;
 
+  // SRAM clock enables: each bank's clock runs in the cycles in which the coder, the scheduler or
+  // fill asks for the bank, which are the cycles of its chip enable
+  always_comb begin
+    for (int bank = 0; bank < 8; bank++) begin
+      vb_clock_enable[bank] = coder_hold[bank] || bank_want[bank] || vb_write_req[bank];
+    end
+  end
+
   // triangle buffer port
   assign tb_write_grant = tb_write_req && !tb_read;
   assign tb_ce = tb_read || tb_write_req;
+  assign tb_clock_enable = tb_read || tb_write_req;
   assign tb_we = tb_write_grant;
   assign tb_addr = tb_read ? tb_read_addr : tb_write_addr;
   assign tb_wdata = tb_write_data;
