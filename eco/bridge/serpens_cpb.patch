--- a/rtl/serpens_cpb.sv
+++ b/rtl/serpens_cpb.sv
@@ -283,6 +283,7 @@
 
   cpb_csr_bridge u_csr_bridge (
     .cfg_clk   (cfg_clk),
+    .cfg_rst_n (cfg_rst_n),
     .cfg_rst   (cfg_rst),
     .clk       (clk),
     .rst       (rst),
