--- a/rtl/cpb_fill.sv
+++ b/rtl/cpb_fill.sv
@@ -7,21 +7,25 @@
   input  logic [511:0]           ret_data,
   output logic                   ret_ready,
   output logic [7:0]             vb_write_req,
-  output logic [7:0][5:0]        vb_write_addr,
+  output logic [7:0][7:0]        vb_write_addr,
   output logic [7:0][255:0]      vb_write_data,
   input  logic [7:0]             vb_write_grant,
   output logic                   tb_write_req,
-  output logic [5:0]             tb_write_addr,
+  output logic [7:0]             tb_write_addr,
   output logic [255:0]           tb_write_data,
   input  logic                   tb_write_grant,
-  output logic [3:0]             slot_ready,
-  output logic [3:0]             slot_busy,
-  output logic [3:0][31:0]       slot_id,
-  output logic [3:0][7:0]        slot_vlast,
-  output logic [3:0][6:0]        slot_tlast,
-  output logic [3:0]             slot_error,
-  output logic [3:0][2:0][31:0]  slot_min,
-  output logic [3:0][2:0][31:0]  slot_max,
+  output logic [15:0]            slot_ready,
+  output logic [15:0]            slot_busy,
+  input  logic                   exponent_busy,
+  output logic                   entry_load,
+  output logic [2:0][31:0]       load_min,
+  output logic [2:0][31:0]       load_max,
+  output logic [3:0]             entry_ready,
+  output logic [3:0][3:0]        entry_slot,
+  output logic [3:0][31:0]       entry_id,
+  output logic [3:0][7:0]        entry_vlast,
+  output logic [3:0][6:0]        entry_tlast,
+  output logic [3:0]             entry_error,
   input  logic                   slot_free,
   input  logic [1:0]             slot_free_index,
   output logic                   event_cluster,
@@ -38,6 +42,8 @@
   logic                 in_valid;
   logic                 in_valid_next;
   logic [511:0]         in_data;
+  logic [3:0][95:0]     box_records;
+  logic [511:0]         box_data;
   logic                 in_clk;
 
   expect_t              expect_kind;
@@ -45,8 +51,8 @@
   logic [5:0]           vertex_beat;
   logic [2:0]           index_beat;
   logic [2:0]           index_beat_next;
-  logic [1:0]           fill_slot;
-  logic [1:0]           header_slot;
+  logic [3:0]           fill_slot;
+  logic [3:0]           header_slot;
   logic [7:0]           fill_vlast;
   logic [6:0]           fill_tlast;
 
@@ -62,34 +68,34 @@
   logic [1:0]           high_pair;
   logic [1:0]           even_pair;
   logic [1:0]           odd_pair;
-  logic [5:0]           vertex_addr;
+  logic [7:0]           vertex_addr;
   logic [255:0]         even_word;
   logic [255:0]         odd_word;
   logic [3:0]           even_request;
   logic [3:0]           odd_request;
-  logic [3:0][5:0]      even_addr;
-  logic [3:0][5:0]      odd_addr;
+  logic [3:0][7:0]      even_addr;
+  logic [3:0][7:0]      odd_addr;
   logic [3:0][255:0]    even_data;
   logic [3:0][255:0]    odd_data;
-  logic [1:0]           even_head_slot;
-  logic [1:0]           odd_head_slot;
+  logic [3:0]           even_head_slot;
+  logic [3:0]           odd_head_slot;
   logic                 even_room;
   logic                 odd_room;
   logic                 even_head_valid;
   logic                 even_tail_valid;
   logic                 odd_head_valid;
   logic                 odd_tail_valid;
-  logic [1:0]           even_tail_slot;
-  logic [1:0]           odd_tail_slot;
+  logic [3:0]           even_tail_slot;
+  logic [3:0]           odd_tail_slot;
   logic                 even_full_next;
   logic                 odd_full_next;
   logic [3:0]           even_grant;
   logic [3:0]           odd_grant;
 
   logic                 pair_valid;
-  logic [1:0]           pair_slot;
+  logic [3:0]           pair_slot;
   logic                 box_valid;
-  logic [1:0]           box_slot;
+  logic [3:0]           box_slot;
   logic [2:0][31:0]     box_min;
   logic [2:0][31:0]     box_max;
 
@@ -97,7 +103,7 @@
   logic                 index_error;
   logic                 staged_valid;
   logic [511:0]         staged_data;
-  logic [1:0]           staged_slot;
+  logic [3:0]           staged_slot;
   logic [2:0]           staged_beat;
   logic                 staged_final;
   logic                 staged_clk;
@@ -113,12 +119,33 @@
   logic                 tb_low_clk;
   logic                 tb_high_clk;
 
-  logic [1:0]           ready_slot;
-  logic [3:0]           vertex_done;
-  logic [3:0]           index_done;
-  logic [3:0]           pending;
-  logic [3:0]           freed;
-  logic [3:0]           busy_next;
+  logic [3:0]           ready_slot;
+  logic [15:0]          vertex_done;
+  logic [15:0]          index_done;
+  logic                 ready_pending;
+  logic                 ready_now;
+  logic [15:0]          freed;
+  logic [15:0]          busy_next;
+  logic [15:0]          slot_error;
+  logic [15:0][31:0]    slot_id;
+  logic [15:0][7:0]     slot_vlast;
+  logic [15:0][6:0]     slot_tlast;
+  logic [15:0][2:0][31:0] slot_min;
+  logic [15:0][2:0][31:0] slot_max;
+  logic [3:0]           load_slot;
+  logic [15:0]          load_select;
+  logic [15:0]          min_select;
+  logic [15:0]          max_select;
+  logic [2:0][31:0]     table_min;
+  logic [2:0][31:0]     table_max;
+  logic [31:0]          table_id;
+  logic [7:0]           table_vlast;
+  logic [6:0]           table_tlast;
+  logic                 table_error;
+  logic                 loaded;
+  logic                 load_box;
+  logic                 load_clk;
+  logic [3:0]           free_slot;
   logic                 next_is_header;
   logic                 in_leaves;
 
@@ -136,6 +163,22 @@
     in_data <= ret_data;
   end
 
+  // records for the box reduction
+  // the box takes the records' coordinates from a second input register, which can be placed
+  // next to it when the return stream's pins are far from the box
+  always_ff @(posedge in_clk) begin
+    for (int record = 0; record < 4; record++) begin
+      box_records[record] <= ret_data[128 * record +: 96];
+    end
+  end
+
+  always_comb begin
+    box_data = '0;
+    for (int record = 0; record < 4; record++) begin
+      box_data[128 * record +: 96] = box_records[record];
+    end
+  end
+
   // beat decode
   assign vertex_first = vertex_beat == 6'd0;
   assign vertex_last = vertex_beat == fill_vlast[7:2];
@@ -184,7 +227,7 @@
         vertex_beat <= '0;
         index_beat <= '0;
         fill_slot <= header_slot;
-        header_slot <= header_slot + 2'd1;
+        header_slot <= header_slot + 4'd1;
       end else begin
         if (take_vertex) begin
           vertex_beat <= vertex_beat + 6'd1;
@@ -285,7 +328,7 @@
     .beat_last    (vertex_last),
     .beat_slot    (fill_slot),
     .record_valid (record_valid),
-    .beat_data    (in_data),
+    .beat_data    (box_data),
     .pair_valid   (pair_valid),
     .pair_slot    (pair_slot),
     .result_valid (box_valid),
@@ -295,21 +338,30 @@
   );
 
   // index range check
+  // the error is formed for a full beat and for the last beat, and index_last picks one, which
+  // keeps the beat count off the reduction
   always_comb begin
-    index_error = 1'b0;
+    logic full_error;
+    logic last_error;
+    full_error = 1'b0;
+    last_error = 1'b0;
     checked_data = '0;
     for (int triangle = 0; triangle < 16; triangle++) begin
       logic present;
-      present = ~index_last | (4'(triangle) <= fill_tlast[3:0]);
+      logic in_last;
+      in_last = 4'(triangle) <= fill_tlast[3:0];
+      present = ~index_last | in_last;
       for (int corner = 0; corner < 3; corner++) begin
         logic [7:0] index;
         logic       in_range;
         index = in_data[32 * triangle + 8 * corner +: 8];
         in_range = index <= fill_vlast;
         checked_data[32 * triangle + 8 * corner +: 8] = (present && in_range) ? index : 8'd0;
-        index_error = index_error | (present & ~in_range);
+        full_error = full_error | ~in_range;
+        last_error = last_error | (in_last & ~in_range);
       end
     end
+    index_error = index_last ? last_error : full_error;
   end
 
   // staged index beat
@@ -378,15 +430,21 @@
   end
 
   // slot table
+  assign free_slot = entry_slot[slot_free_index];
+
+  // only the slot next in line can become ready, so only its pending writes are looked for
+  assign ready_pending = (even_head_valid & (even_head_slot == ready_slot))
+                       | (even_tail_valid & (even_tail_slot == ready_slot))
+                       | (odd_head_valid & (odd_head_slot == ready_slot))
+                       | (odd_tail_valid & (odd_tail_slot == ready_slot))
+                       | (pair_valid & (pair_slot == ready_slot));
+  assign ready_now = slot_busy[ready_slot] & vertex_done[ready_slot] & index_done[ready_slot] & ~ready_pending
+                   & ~freed[ready_slot];
+
   always_comb begin
-    for (int slot = 0; slot < 4; slot++) begin
-      freed[slot] = slot_free & (slot_free_index == 2'(slot));
-      pending[slot] = (even_head_valid & (even_head_slot == 2'(slot)))
-                    | (even_tail_valid & (even_tail_slot == 2'(slot)))
-                    | (odd_head_valid & (odd_head_slot == 2'(slot)))
-                    | (odd_tail_valid & (odd_tail_slot == 2'(slot)))
-                    | (pair_valid & (pair_slot == 2'(slot)));
-      busy_next[slot] = (slot_busy[slot] | (take_header & (header_slot == 2'(slot)))) & ~freed[slot];
+    for (int slot = 0; slot < 16; slot++) begin
+      freed[slot] = slot_free & (free_slot == 4'(slot));
+      busy_next[slot] = (slot_busy[slot] | (take_header & (header_slot == 4'(slot)))) & ~freed[slot];
     end
   end
 
@@ -402,33 +460,36 @@
       slot_busy <= busy_next;
 
       // slots become ready in order, because a tail word can reach its bank ahead of an older head
-      if (slot_busy[ready_slot] && vertex_done[ready_slot] && index_done[ready_slot] && !pending[ready_slot] && !freed[ready_slot]) begin
-        ready_slot <= ready_slot + 2'd1;
+      if (ready_now) begin
+        ready_slot <= ready_slot + 4'd1;
       end
-      for (int slot = 0; slot < 4; slot++) begin
-        if (freed[slot] || (take_header && header_slot == 2'(slot))) begin
+      for (int slot = 0; slot < 16; slot++) begin
+        if (freed[slot] || (take_header && header_slot == 4'(slot))) begin
           slot_ready[slot] <= 1'b0;
           vertex_done[slot] <= 1'b0;
           index_done[slot] <= 1'b0;
         end else begin
-          slot_ready[slot] <= slot_ready[slot] | ((ready_slot == 2'(slot)) & slot_busy[slot] & vertex_done[slot] & index_done[slot] & ~pending[slot]);
-          if (take_vertex && vertex_last && fill_slot == 2'(slot)) begin
+          slot_ready[slot] <= slot_ready[slot] | (ready_now & (ready_slot == 4'(slot)));
+          if (take_vertex && vertex_last && fill_slot == 4'(slot)) begin
             vertex_done[slot] <= 1'b1;
           end
-          if (tb_grant && tb_low_final && tb_write_addr[5:4] == 2'(slot)) begin
+          if (tb_grant && tb_low_final && tb_write_addr[7:4] == 4'(slot)) begin
             index_done[slot] <= 1'b1;
           end
         end
-        if (take_header && header_slot == 2'(slot)) begin
+        // an index error marks its slot a cycle late, from the registered event and the staged slot,
+        // to keep the sixteen-way decode off the range check. Nothing reads the flag before the
+        // slot is loaded into a working entry, several cycles after its last index beat.
+        if (take_header && header_slot == 4'(slot)) begin
           slot_error[slot] <= 1'b0;
-        end else if (take_index && index_error && fill_slot == 2'(slot)) begin
+        end else if (event_index_error && staged_slot == 4'(slot)) begin
           slot_error[slot] <= 1'b1;
         end
       end
     end
   end
 
-  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
+  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
     logic             header_clk;
     logic             box_clk;
     logic [31:0]      id;
@@ -439,7 +500,7 @@
 
     cpb_clock_gate u_header_gate (
       .clk         (clk),
-      .enable      ((take_header & (header_slot == 2'(slot))) | rst),
+      .enable      ((take_header & (header_slot == 4'(slot))) | rst),
       .test_enable (scan_en),
       .gated_clk   (header_clk)
     );
@@ -452,7 +513,7 @@
 
     cpb_clock_gate u_box_gate (
       .clk         (clk),
-      .enable      ((box_valid & (box_slot == 2'(slot))) | rst),
+      .enable      ((box_valid & (box_slot == 4'(slot))) | rst),
       .test_enable (scan_en),
       .gated_clk   (box_clk)
     );
@@ -469,6 +530,111 @@
     assign slot_max[slot] = maximum;
   end
 
+  // working entries
+  // ready slots are loaded in order, slot s into entry s mod 4, each one while the exponent unit is
+  // idle, which starts on the same edge and copies the slot's box from load_min and load_max
+  assign entry_load = (|(slot_ready & load_select)) & ~entry_ready[load_slot[1:0]] & ~exponent_busy;
+
+  // slot table read
+  // the table is read through load_select, a one-hot copy of load_slot, which keeps the sixteen-way
+  // decode off these paths. The boxes are read through copies of their own, min_select and
+  // max_select, to split the select's fanout.
+  always_comb begin
+    table_min = '0;
+    table_max = '0;
+    table_id = '0;
+    table_vlast = '0;
+    table_tlast = '0;
+    table_error = 1'b0;
+    for (int slot = 0; slot < 16; slot++) begin
+      table_min = table_min | (min_select[slot] ? slot_min[slot] : '0);
+      table_max = table_max | (max_select[slot] ? slot_max[slot] : '0);
+      table_id = table_id | (load_select[slot] ? slot_id[slot] : '0);
+      table_vlast = table_vlast | (load_select[slot] ? slot_vlast[slot] : '0);
+      table_tlast = table_tlast | (load_select[slot] ? slot_tlast[slot] : '0);
+      table_error = table_error | (load_select[slot] & slot_error[slot]);
+    end
+  end
+
+  // box of the next slot to load
+  // load_min and load_max take the box of load_slot a cycle ahead, in the cycle after a load and
+  // as the box is written, which keeps the sixteen-way select off the exponent unit. Loads are at
+  // least six cycles apart, and a box is written several cycles before its slot is ready.
+  assign load_box = box_valid & (box_slot == load_slot);
+
+  cpb_clock_gate u_load_gate (
+    .clk         (clk),
+    .enable      (loaded | load_box | rst),
+    .test_enable (scan_en),
+    .gated_clk   (load_clk)
+  );
+
+  always_ff @(posedge load_clk) begin
+    if (load_box) begin
+      load_min <= box_min;
+      load_max <= box_max;
+    end else begin
+      load_min <= table_min;
+      load_max <= table_max;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      load_slot <= '0;
+      load_select <= 16'd1;
+      min_select <= 16'd1;
+      max_select <= 16'd1;
+      loaded <= 1'b0;
+      entry_ready <= '0;
+    end else begin
+      loaded <= entry_load;
+      if (entry_load) begin
+        load_slot <= load_slot + 4'd1;
+        load_select <= {load_select[14:0], load_select[15]};
+        min_select <= {min_select[14:0], min_select[15]};
+        max_select <= {max_select[14:0], max_select[15]};
+      end
+      for (int entry = 0; entry < 4; entry++) begin
+        if (entry_load && load_slot[1:0] == 2'(entry)) begin
+          entry_ready[entry] <= 1'b1;
+        end else if (slot_free && slot_free_index == 2'(entry)) begin
+          entry_ready[entry] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
+    logic        entry_clk;
+    logic [3:0]  number;
+    logic [31:0] id;
+    logic [7:0]  vlast;
+    logic [6:0]  tlast;
+    logic        error;
+
+    cpb_clock_gate u_entry_gate (
+      .clk         (clk),
+      .enable      ((entry_load & (load_slot[1:0] == 2'(entry))) | rst),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      number <= load_slot;
+      id <= table_id;
+      vlast <= table_vlast;
+      tlast <= table_tlast;
+      error <= table_error;
+    end
+
+    assign entry_slot[entry] = number;
+    assign entry_id[entry] = id;
+    assign entry_vlast[entry] = vlast;
+    assign entry_tlast[entry] = tlast;
+    assign entry_error[entry] = error;
+  end
+
   // ready for the next beat, counting this cycle's grants to take a vertex beat every cycle
   always_comb begin
     case (expect_next)
@@ -488,10 +654,27 @@
     ret_ready <= rst_n & (rst | ((~in_valid_next | in_leaves) & ~(next_is_header & busy_next[header_slot])));
   end
 
+  // the checks of the working entries start after the first reset
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst) begin
       assert (!(accept && in_valid && !(take_header || take_vertex || take_index)));
       assert (!(take_header && slot_busy[header_slot]));
+      assert (!(entry_load && !slot_busy[load_slot]));
+      assert (!(slot_free && !entry_ready[slot_free_index]));
+    end
+    if (!rst && reset_seen) begin
+      assert (load_select == 16'd1 << load_slot);
+      assert (min_select == load_select && max_select == load_select);
+      assert (!(entry_load && event_index_error && staged_slot == load_slot));
+      assert (!(entry_load && (load_min != slot_min[load_slot] || load_max != slot_max[load_slot])));
     end
   end
 
