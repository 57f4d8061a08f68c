module cpb_fill (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   ret_valid,
  input  logic [511:0]           ret_data,
  output logic                   ret_ready,
  output logic [7:0]             vb_write_req,
  output logic [7:0][5:0]        vb_write_addr,
  output logic [7:0][255:0]      vb_write_data,
  input  logic [7:0]             vb_write_grant,
  output logic                   tb_write_req,
  output logic [5:0]             tb_write_addr,
  output logic [255:0]           tb_write_data,
  input  logic                   tb_write_grant,
  output logic [3:0]             slot_ready,
  output logic [3:0]             slot_busy,
  output logic [3:0][31:0]       slot_id,
  output logic [3:0][7:0]        slot_vlast,
  output logic [3:0][6:0]        slot_tlast,
  output logic [3:0]             slot_error,
  output logic [3:0][2:0][31:0]  slot_min,
  output logic [3:0][2:0][31:0]  slot_max,
  input  logic                   slot_free,
  input  logic [1:0]             slot_free_index,
  output logic                   event_cluster,
  output logic                   event_index_error
);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_VERTEX,
    EXPECT_INDEX
  } expect_t;

  logic                 accept;
  logic                 in_valid;
  logic                 in_valid_next;
  logic [511:0]         in_data;
  logic                 in_clk;

  expect_t              expect_kind;
  expect_t              expect_next;
  logic [5:0]           vertex_beat;
  logic [2:0]           index_beat;
  logic [2:0]           index_beat_next;
  logic [1:0]           fill_slot;
  logic [1:0]           header_slot;
  logic [7:0]           fill_vlast;
  logic [6:0]           fill_tlast;

  logic                 take_header;
  logic                 take_vertex;
  logic                 take_index;
  logic                 vertex_first;
  logic                 vertex_last;
  logic                 index_last;
  logic [3:1]           record_valid;

  logic [2:0]           low_bank;
  logic [1:0]           high_pair;
  logic [1:0]           even_pair;
  logic [1:0]           odd_pair;
  logic [5:0]           vertex_addr;
  logic [255:0]         even_word;
  logic [255:0]         odd_word;
  logic [3:0]           even_request;
  logic [3:0]           odd_request;
  logic [3:0][5:0]      even_addr;
  logic [3:0][5:0]      odd_addr;
  logic [3:0][255:0]    even_data;
  logic [3:0][255:0]    odd_data;
  logic [1:0]           even_head_slot;
  logic [1:0]           odd_head_slot;
  logic                 even_room;
  logic                 odd_room;
  logic                 even_head_valid;
  logic                 even_tail_valid;
  logic                 odd_head_valid;
  logic                 odd_tail_valid;
  logic [1:0]           even_tail_slot;
  logic [1:0]           odd_tail_slot;
  logic                 even_full_next;
  logic                 odd_full_next;
  logic [3:0]           even_grant;
  logic [3:0]           odd_grant;

  logic                 pair_valid;
  logic [1:0]           pair_slot;
  logic                 box_valid;
  logic [1:0]           box_slot;
  logic [2:0][31:0]     box_min;
  logic [2:0][31:0]     box_max;

  logic [511:0]         checked_data;
  logic                 index_error;
  logic                 staged_valid;
  logic [511:0]         staged_data;
  logic [1:0]           staged_slot;
  logic [2:0]           staged_beat;
  logic                 staged_final;
  logic                 staged_clk;
  logic                 tb_load;
  logic                 tb_low_valid;
  logic                 tb_high_valid;
  logic                 tb_low_next;
  logic                 tb_low_final;
  logic                 tb_high_final;
  logic [255:0]         tb_high_data;
  logic                 tb_grant;
  logic                 tb_shift;
  logic                 tb_low_clk;
  logic                 tb_high_clk;

  logic [1:0]           ready_slot;
  logic [3:0]           vertex_done;
  logic [3:0]           index_done;
  logic [3:0]           pending;
  logic [3:0]           freed;
  logic [3:0]           busy_next;
  logic                 next_is_header;
  logic                 in_leaves;

  assign accept = ret_valid & ret_ready;

  // input register
  cpb_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= ret_data;
  end

  // beat decode
  assign vertex_first = vertex_beat == 6'd0;
  assign vertex_last = vertex_beat == fill_vlast[7:2];
  assign index_last = index_beat == fill_tlast[6:4];

  assign take_header = in_valid & (expect_kind == EXPECT_HEADER);
  assign take_vertex = in_valid & (expect_kind == EXPECT_VERTEX) & even_room & odd_room;
  assign take_index = in_valid & (expect_kind == EXPECT_INDEX) & (~staged_valid | tb_load);

  always_comb begin
    for (int record = 1; record < 4; record++) begin
      record_valid[record] = ~vertex_last | (2'(record) <= fill_vlast[1:0]);
    end
  end

  always_comb begin
    expect_next = expect_kind;
    if (take_header) begin
      expect_next = EXPECT_VERTEX;
    end
    if (take_vertex && vertex_last) begin
      expect_next = EXPECT_INDEX;
    end
    if (take_index && index_last) begin
      expect_next = EXPECT_HEADER;
    end
  end

  assign index_beat_next = take_index ? index_beat + 3'd1 : index_beat;
  assign in_valid_next = accept | (in_valid & ~(take_header | take_vertex | take_index));

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      expect_kind <= EXPECT_HEADER;
      vertex_beat <= '0;
      index_beat <= '0;
      fill_slot <= '0;
      header_slot <= '0;
      event_cluster <= 1'b0;
      event_index_error <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      expect_kind <= expect_next;
      if (take_header) begin
        vertex_beat <= '0;
        index_beat <= '0;
        fill_slot <= header_slot;
        header_slot <= header_slot + 2'd1;
      end else begin
        if (take_vertex) begin
          vertex_beat <= vertex_beat + 6'd1;
        end
        index_beat <= index_beat_next;
      end
      event_cluster <= take_header;
      event_index_error <= take_index & index_error;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      fill_vlast <= in_data[39:32];
      fill_tlast <= in_data[46:40];
    end
  end

  // vertex words to the write pools
  assign low_bank = {vertex_beat[1:0], 1'b0} + 3'(3 * vertex_beat[4:2]);
  assign high_pair = 2'((low_bank + 3'd1) >> 1);
  assign vertex_addr = {fill_slot, vertex_beat[5:2]};

  always_comb begin
    if (low_bank[0]) begin
      even_pair = high_pair;
      odd_pair = low_bank[2:1];
      even_word = in_data[511:256];
      odd_word = in_data[255:0];
    end else begin
      even_pair = low_bank[2:1];
      odd_pair = high_pair;
      even_word = in_data[255:0];
      odd_word = in_data[511:256];
    end
  end

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      even_grant[pair] = vb_write_grant[2 * pair];
      odd_grant[pair] = vb_write_grant[2 * pair + 1];
      vb_write_req[2 * pair] = even_request[pair];
      vb_write_req[2 * pair + 1] = odd_request[pair];
      vb_write_addr[2 * pair] = even_addr[pair];
      vb_write_addr[2 * pair + 1] = odd_addr[pair];
      vb_write_data[2 * pair] = even_data[pair];
      vb_write_data[2 * pair + 1] = odd_data[pair];
    end
  end

  cpb_fill_pool u_even_pool (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (take_vertex),
    .push_addr  (vertex_addr),
    .push_bank  (4'b0001 << even_pair),
    .push_data  (even_word),
    .grant      (even_grant),
    .request    (even_request),
    .bank_addr  (even_addr),
    .bank_data  (even_data),
    .head_valid (even_head_valid),
    .head_slot  (even_head_slot),
    .tail_valid (even_tail_valid),
    .tail_slot  (even_tail_slot),
    .room       (even_room),
    .full_next  (even_full_next)
  );

  cpb_fill_pool u_odd_pool (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (take_vertex),
    .push_addr  (vertex_addr),
    .push_bank  (4'b0001 << odd_pair),
    .push_data  (odd_word),
    .grant      (odd_grant),
    .request    (odd_request),
    .bank_addr  (odd_addr),
    .bank_data  (odd_data),
    .head_valid (odd_head_valid),
    .head_slot  (odd_head_slot),
    .tail_valid (odd_tail_valid),
    .tail_slot  (odd_tail_slot),
    .room       (odd_room),
    .full_next  (odd_full_next)
  );

  // box reduction
  cpb_fill_box u_box (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .beat_valid   (take_vertex),
    .beat_first   (vertex_first),
    .beat_last    (vertex_last),
    .beat_slot    (fill_slot),
    .record_valid (record_valid),
    .beat_data    (in_data),
    .pair_valid   (pair_valid),
    .pair_slot    (pair_slot),
    .result_valid (box_valid),
    .result_slot  (box_slot),
    .result_min   (box_min),
    .result_max   (box_max)
  );

  // index range check
  always_comb begin
    index_error = 1'b0;
    checked_data = '0;
    for (int triangle = 0; triangle < 16; triangle++) begin
      logic present;
      present = ~index_last | (4'(triangle) <= fill_tlast[3:0]);
      for (int corner = 0; corner < 3; corner++) begin
        logic [7:0] index;
        logic       in_range;
        index = in_data[32 * triangle + 8 * corner +: 8];
        in_range = index <= fill_vlast;
        checked_data[32 * triangle + 8 * corner +: 8] = (present && in_range) ? index : 8'd0;
        index_error = index_error | (present & ~in_range);
      end
    end
  end

  // staged index beat
  cpb_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (take_index | rst),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_data <= checked_data;
    staged_slot <= fill_slot;
    staged_beat <= index_beat;
    staged_final <= index_last;
  end

  // triangle-buffer words, low half first
  assign tb_grant = tb_write_grant & tb_low_valid;
  assign tb_shift = tb_grant & tb_high_valid;
  assign tb_load = staged_valid & (~tb_low_valid | (~tb_high_valid & tb_grant));
  assign tb_low_next = tb_load | (tb_low_valid & ~(tb_grant & ~tb_high_valid));
  assign tb_write_req = tb_low_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
      tb_low_valid <= 1'b0;
      tb_high_valid <= 1'b0;
    end else begin
      staged_valid <= take_index | (staged_valid & ~tb_load);
      tb_low_valid <= tb_low_next;
      tb_high_valid <= tb_load | (tb_high_valid & ~tb_grant);
    end
  end

  cpb_clock_gate u_tb_low_gate (
    .clk         (clk),
    .enable      (tb_load | tb_shift | rst),
    .test_enable (scan_en),
    .gated_clk   (tb_low_clk)
  );

  always_ff @(posedge tb_low_clk) begin
    if (tb_load) begin
      tb_write_data <= staged_data[255:0];
      tb_write_addr <= {staged_slot, staged_beat, 1'b0};
      tb_low_final <= 1'b0;
    end else begin
      tb_write_data <= tb_high_data;
      tb_write_addr[0] <= 1'b1;
      tb_low_final <= tb_high_final;
    end
  end

  cpb_clock_gate u_tb_high_gate (
    .clk         (clk),
    .enable      (tb_load | rst),
    .test_enable (scan_en),
    .gated_clk   (tb_high_clk)
  );

  always_ff @(posedge tb_high_clk) begin
    tb_high_data <= staged_data[511:256];
    tb_high_final <= staged_final;
  end

  // slot table
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      freed[slot] = slot_free & (slot_free_index == 2'(slot));
      pending[slot] = (even_head_valid & (even_head_slot == 2'(slot)))
                    | (even_tail_valid & (even_tail_slot == 2'(slot)))
                    | (odd_head_valid & (odd_head_slot == 2'(slot)))
                    | (odd_tail_valid & (odd_tail_slot == 2'(slot)))
                    | (pair_valid & (pair_slot == 2'(slot)));
      busy_next[slot] = (slot_busy[slot] | (take_header & (header_slot == 2'(slot)))) & ~freed[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
      slot_ready <= '0;
      slot_error <= '0;
      ready_slot <= '0;
      vertex_done <= '0;
      index_done <= '0;
    end else begin
      slot_busy <= busy_next;

      // slots become ready in order, because a tail word can reach its bank ahead of an older head
      if (slot_busy[ready_slot] && vertex_done[ready_slot] && index_done[ready_slot] && !pending[ready_slot] && !freed[ready_slot]) begin
        ready_slot <= ready_slot + 2'd1;
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (freed[slot] || (take_header && header_slot == 2'(slot))) begin
          slot_ready[slot] <= 1'b0;
          vertex_done[slot] <= 1'b0;
          index_done[slot] <= 1'b0;
        end else begin
          slot_ready[slot] <= slot_ready[slot] | ((ready_slot == 2'(slot)) & slot_busy[slot] & vertex_done[slot] & index_done[slot] & ~pending[slot]);
          if (take_vertex && vertex_last && fill_slot == 2'(slot)) begin
            vertex_done[slot] <= 1'b1;
          end
          if (tb_grant && tb_low_final && tb_write_addr[5:4] == 2'(slot)) begin
            index_done[slot] <= 1'b1;
          end
        end
        if (take_header && header_slot == 2'(slot)) begin
          slot_error[slot] <= 1'b0;
        end else if (take_index && index_error && fill_slot == 2'(slot)) begin
          slot_error[slot] <= 1'b1;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic             header_clk;
    logic             box_clk;
    logic [31:0]      id;
    logic [7:0]       vlast;
    logic [6:0]       tlast;
    logic [2:0][31:0] minimum;
    logic [2:0][31:0] maximum;

    cpb_clock_gate u_header_gate (
      .clk         (clk),
      .enable      ((take_header & (header_slot == 2'(slot))) | rst),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      id <= in_data[31:0];
      vlast <= in_data[39:32];
      tlast <= in_data[46:40];
    end

    cpb_clock_gate u_box_gate (
      .clk         (clk),
      .enable      ((box_valid & (box_slot == 2'(slot))) | rst),
      .test_enable (scan_en),
      .gated_clk   (box_clk)
    );

    always_ff @(posedge box_clk) begin
      minimum <= box_min;
      maximum <= box_max;
    end

    assign slot_id[slot] = id;
    assign slot_vlast[slot] = vlast;
    assign slot_tlast[slot] = tlast;
    assign slot_min[slot] = minimum;
    assign slot_max[slot] = maximum;
  end

  // ready for the next beat, counting this cycle's grants to take a vertex beat every cycle
  always_comb begin
    case (expect_next)
      EXPECT_VERTEX: in_leaves = ~even_full_next & ~odd_full_next;
      EXPECT_INDEX: in_leaves = ~(take_index | (staged_valid & ~tb_load));
      default: in_leaves = 1'b1;
    endcase
    if (in_valid_next) begin
      next_is_header = (expect_next == EXPECT_INDEX) & (index_beat_next == fill_tlast[6:4]);
    end else begin
      next_is_header = expect_next == EXPECT_HEADER;
    end
  end

  // the raw rst_n enters here to drop ret_ready at the first edge that samples the reset
  always_ff @(posedge clk) begin
    ret_ready <= rst_n & (rst | ((~in_valid_next | in_leaves) & ~(next_is_header & busy_next[header_slot])));
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(accept && in_valid && !(take_header || take_vertex || take_index)));
      assert (!(take_header && slot_busy[header_slot]));
    end
  end

endmodule
