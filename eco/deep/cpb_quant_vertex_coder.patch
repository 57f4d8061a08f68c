--- a/rtl/cpb_quant_vertex_coder.sv
+++ b/rtl/cpb_quant_vertex_coder.sv
@@ -3,13 +3,15 @@
   input  logic                  rst,
   input  logic                  scan_en,
   input  logic [3:0][7:0]       slot_vlast,
+  input  logic [3:0][3:0]       slot_number,
   input  logic [3:0][2:0][31:0] minimum_copy,
   input  logic [3:0][2:0][8:0]  slot_exp,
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
@@ -76,6 +78,7 @@
   end
 
   // request stage
+  logic [1:0]      request_slot;
   logic [3:0][2:0] request_bank;
   logic [3:0]      request_count;
   logic            request_last;
@@ -92,8 +95,22 @@
     end
   end
 
+  // banks of the quad, words 4q to 4q+3
+  // gather's bank arbitration takes these from a register, to keep the rotation off its path to
+  // take
+  logic [7:0] quad_banks;
+  logic [2:0] rotation;
+
+  assign quad_banks = quad[0] ? 8'hf0 : 8'h0f;
+  assign rotation = quad[3:1] + {quad[2:1], 1'b0};
+
+  always_ff @(posedge clk) begin
+    coder_banks <= 8'((16'({quad_banks, quad_banks}) << rotation) >> 8);
+  end
+
   always_ff @(posedge clk) begin
-    coder_slot <= slot;
+    request_slot <= slot;
+    coder_slot <= slot_number[slot];
     coder_quad <= quad;
     for (int word = 0; word < 4; word++) begin
       request_bank[word] <= bank_base + 3'(word);
@@ -121,7 +138,7 @@
 
   always_ff @(posedge clk) begin
     read_bank <= request_bank;
-    read_slot <= coder_slot;
+    read_slot <= request_slot;
     read_count <= request_count;
     read_last <= request_last;
     read_group <= request_group;
@@ -151,7 +168,6 @@
 
   // control pipeline from the operand registers to the codes
   logic [4:0]      stage_valid;
-  logic [1:0]      operand_slot;
   logic [4:0][3:0] stage_count;
   logic [4:0]      stage_last;
   logic [4:0][2:0] stage_group;
@@ -165,12 +181,32 @@
   end
 
   always_ff @(posedge clk) begin
-    operand_slot <= read_slot;
     stage_count <= {stage_count[3:0], read_count};
     stage_last <= {stage_last[3:0], read_last};
     stage_group <= {stage_group[3:0], read_group};
   end
 
+  // the slot's minimum and exponents are selected as the vertex words are read, and registered beside
+  // them, which keeps the four-way select off the coders' first stage. Each word's two lanes take a
+  // copy of their own, which spares the sign bits a net across all eight lanes.
+  logic                  operand_clk;
+  logic [3:0][2:0][31:0] operand_minimum;
+  logic [3:0][2:0][8:0]  operand_exponent;
+
+  cpb_clock_gate u_operand_gate (
+    .clk(clk),
+    .enable(read_valid | rst),
+    .test_enable(scan_en),
+    .gated_clk(operand_clk)
+  );
+
+  always_ff @(posedge operand_clk) begin
+    for (int word = 0; word < 4; word++) begin
+      operand_minimum[word] <= minimum_copy[read_slot];
+      operand_exponent[word] <= slot_exp[read_slot];
+    end
+  end
+
   // 24 axis coders
   logic [7:0][2:0][16:0] window;
   logic [7:0][2:0]       window_sticky;
@@ -185,8 +221,8 @@
         .scan_en(scan_en),
         .load(stage_valid[3:0]),
         .value(vertex[lane / 2][lane % 2][32 * axis +: 32]),
-        .minimum(minimum_copy[operand_slot][axis]),
-        .exponent(slot_exp[operand_slot][axis]),
+        .minimum(operand_minimum[lane / 2][axis]),
+        .exponent(operand_exponent[lane / 2][axis]),
         .frame(unused_frame[lane][axis]),
         .frame_exponent(unused_frame_exponent[lane][axis]),
         .window(window[lane][axis]),
