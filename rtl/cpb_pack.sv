module cpb_pack (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            slot_ready,
  input  logic [3:0]            exp_ready,
  input  logic [3:0][31:0]      slot_id,
  input  logic [3:0][7:0]       slot_vlast,
  input  logic [3:0][6:0]       slot_tlast,
  input  logic [3:0]            slot_error,
  input  logic [3:0][2:0][31:0] slot_min,
  input  logic [3:0][2:0][8:0]  slot_exp,
  input  logic [1:0]            record_valid,
  input  logic [1:0][143:0]     record_data,
  input  logic [1:0]            record_last,
  input  logic                  code_valid,
  input  logic [3:0]            code_count,
  input  logic [7:0][47:0]      code_data,
  input  logic                  code_last,
  output logic [5:0]            code_space,
  output logic [1:0]            credit_return,
  output logic                  leaf_valid,
  output logic                  leaf_last,
  output logic [511:0]          leaf_data,
  input  logic                  leaf_ready,
  output logic                  slot_free,
  output logic [1:0]            slot_free_index,
  output logic                  event_leaf,
  output logic                  event_stall
);

  typedef enum logic [1:0] {
    HEADER,
    RECORDS,
    CODES
  } phase_t;

  logic [1:0]  take_records;
  logic [2:0]  head_valid;
  logic [2:0]  head_last;
  logic [2:0][143:0] head_record;

  cpb_pack_window u_window (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_last(record_last),
    .take(take_records),
    .head_valid(head_valid),
    .head_last(head_last),
    .head_record(head_record)
  );

  logic             take_codes;
  logic             take_last;
  logic [9:0]       code_valid_head;
  logic [9:0][47:0] code_head;

  cpb_pack_code_buffer u_code_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .code_valid(code_valid),
    .code_count(code_count),
    .code_data(code_data),
    .code_last(code_last),
    .take(take_codes),
    .take_last(take_last),
    .head_valid(code_valid_head),
    .head_code(code_head),
    .code_space(code_space)
  );

  // leaf formatting
  phase_t     phase;
  logic [1:0] slot;
  logic [8:0] codes_left;
  logic       skid_valid;
  logic       accept;

  assign accept = !skid_valid;

  logic [3:0]   codes_needed;
  logic [9:0]   needed_mask;
  logic         header_push;
  logic         record_push;
  logic         code_push;
  logic         push;
  logic         push_last;
  logic [511:0] push_data;
  logic         records_done;

  always_comb begin
    codes_needed = (codes_left >= 9'd10) ? 4'd10 : codes_left[3:0];
    needed_mask = ~(10'h3FF << codes_needed);

    take_records = 2'd0;
    records_done = 1'b0;
    if (head_valid[0] && head_last[0]) begin
      take_records = 2'd1;
      records_done = 1'b1;
    end else if (head_valid[1] && head_last[1]) begin
      take_records = 2'd2;
      records_done = 1'b1;
    end else if (head_valid[2]) begin
      take_records = 2'd3;
      records_done = head_last[2];
    end

    header_push = phase == HEADER && slot_ready[slot] && exp_ready[slot] && accept;
    record_push = phase == RECORDS && take_records != 2'd0 && accept;
    code_push = phase == CODES && (code_valid_head & needed_mask) == needed_mask && accept;
    push = header_push || record_push || code_push;
    push_last = code_push && codes_left <= 9'd10;
    take_codes = code_push;
    take_last = push_last;
    if (!record_push) begin
      take_records = 2'd0;
    end

    push_data = '0;
    case (phase)
      HEADER: begin
        push_data[31:0] = slot_id[slot];
        push_data[39:32] = slot_vlast[slot];
        push_data[46:40] = slot_tlast[slot];
        push_data[47] = slot_error[slot];
        push_data[56:48] = slot_exp[slot][0];
        push_data[72:64] = slot_exp[slot][1];
        push_data[88:80] = slot_exp[slot][2];
        push_data[127:96] = slot_min[slot][0];
        push_data[159:128] = slot_min[slot][1];
        push_data[191:160] = slot_min[slot][2];
      end
      RECORDS: begin
        for (int lane = 0; lane < 3; lane++) begin
          if (2'(lane) < take_records) begin
            push_data[96 * lane +: 96] = head_record[lane][95:0];
            push_data[288 + 48 * lane +: 48] = head_record[lane][143:96];
          end
        end
      end
      default: begin
        for (int lane = 0; lane < 10; lane++) begin
          if (needed_mask[lane]) begin
            push_data[48 * lane +: 48] = code_head[lane];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= HEADER;
      slot <= 2'd0;
    end else if (header_push) begin
      phase <= RECORDS;
    end else if (record_push && records_done) begin
      phase <= CODES;
    end else if (push_last) begin
      phase <= HEADER;
      slot <= slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_push) begin
      codes_left <= {1'b0, slot_vlast[slot]} + 9'd1;
    end else if (code_push) begin
      codes_left <= codes_left - 9'd10;
    end
  end

  // output and skid registers
  // leaf_ready reaches only the valid flops and the two gate enables, and the
  // formatter waits on the registered skid state
  logic         output_valid;
  logic         output_last;
  logic [1:0]   output_slot;
  logic [1:0]   skid_slot;
  logic         skid_last;
  logic [511:0] skid_data;
  logic         output_free;
  logic         output_clk;
  logic         skid_clk;
  logic         output_load;
  logic         skid_load;

  always_comb begin
    output_free = !output_valid || leaf_ready;
    output_load = output_free && (skid_valid || push);
    skid_load = !output_free && push;
  end

  cpb_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load | rst),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  cpb_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load | rst),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      leaf_data <= skid_data;
      output_last <= skid_last;
      output_slot <= skid_slot;
    end else begin
      leaf_data <= push_data;
      output_last <= push_last;
      output_slot <= slot;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
    skid_last <= push_last;
    skid_slot <= slot;
  end

  // rst_n enters leaf_valid directly so that it drops one edge after rst_n
  always_ff @(posedge clk) begin
    if (!rst_n || rst) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  assign leaf_valid = output_valid;
  assign leaf_last = output_last;

  // credits, slot release and events
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 2'd0;
      slot_free <= 1'b0;
      event_leaf <= 1'b0;
      event_stall <= 1'b0;
    end else begin
      credit_return <= take_records;
      slot_free <= output_valid && leaf_ready && output_last;
      event_leaf <= output_valid && leaf_ready && output_last;
      event_stall <= output_valid && !leaf_ready;
    end
  end

  always_ff @(posedge clk) begin
    slot_free_index <= output_slot;
  end

endmodule
