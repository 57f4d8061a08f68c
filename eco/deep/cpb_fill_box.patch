--- a/rtl/cpb_fill_box.sv
+++ b/rtl/cpb_fill_box.sv
@@ -5,13 +5,13 @@
   input  logic                beat_valid,
   input  logic                beat_first,
   input  logic                beat_last,
-  input  logic [1:0]          beat_slot,
+  input  logic [3:0]          beat_slot,
   input  logic [3:1]          record_valid,
   input  logic [511:0]        beat_data,
   output logic                pair_valid,
-  output logic [1:0]          pair_slot,
+  output logic [3:0]          pair_slot,
   output logic                result_valid,
-  output logic [1:0]          result_slot,
+  output logic [3:0]          result_slot,
   output logic [2:0][31:0]    result_min,
   output logic [2:0][31:0]    result_max
 );
