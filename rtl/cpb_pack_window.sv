module cpb_pack_window (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [1:0]            record_valid,
  input  logic [1:0][143:0]     record_data,
  input  logic [1:0]            record_last,
  input  logic [1:0]            take,
  output logic [2:0]            head_valid,
  output logic [2:0]            head_last,
  output logic [2:0][143:0]     head_record
);

  // 18 entries as six rows of three banks, entry 3 * row + bank
  logic [2:0] write_row;
  logic [1:0] write_bank;
  logic [2:0] read_row;
  logic [1:0] read_bank;
  logic [4:0] count;
  logic [17:0] held;

  logic [1:0] write_count;
  logic [2:0] second_row;
  logic [1:0] second_bank;

  always_comb begin
    write_count = {1'b0, record_valid[0]} + {1'b0, record_valid[1]};
    if (write_bank == 2'd2) begin
      second_bank = 2'd0;
      second_row = (write_row == 3'd5) ? 3'd0 : write_row + 3'd1;
    end else begin
      second_bank = write_bank + 2'd1;
      second_row = write_row;
    end
  end

  // entry write enables and data
  logic [17:0] write_first;
  logic [17:0] write_second;
  logic [17:0] write_enable;

  always_comb begin
    for (int entry = 0; entry < 18; entry++) begin
      write_first[entry] = record_valid[0] && entry == 3 * int'(write_row) + int'(write_bank);
      write_second[entry] = record_valid[1] && entry == 3 * int'(second_row) + int'(second_bank);
    end
    write_enable = write_first | write_second;
  end

  logic [17:0][144:0] entry_data;

  for (genvar entry = 0; entry < 18; entry++) begin : g_entry
    logic         entry_clk;
    logic [144:0] stored;

    cpb_clock_gate u_gate (
      .clk(clk),
      .enable(write_enable[entry] | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_second[entry]) begin
        stored <= {record_last[1], record_data[1]};
      end else begin
        stored <= {record_last[0], record_data[0]};
      end
    end

    assign entry_data[entry] = stored;
  end

  // head records, one bank each, then rotated into order
  logic [2:0][144:0] bank_data;
  logic [2:0][144:0] head;
  logic [2:0]        next_row;

  always_comb begin
    next_row = (read_row == 3'd5) ? 3'd0 : read_row + 3'd1;
    for (int bank = 0; bank < 3; bank++) begin
      if (2'(bank) >= read_bank) begin
        bank_data[bank] = entry_data[3 * read_row + bank];
      end else begin
        bank_data[bank] = entry_data[3 * next_row + bank];
      end
    end
    for (int lane = 0; lane < 3; lane++) begin
      head[lane] = bank_data[(int'(read_bank) + lane) % 3];
    end
    for (int lane = 0; lane < 3; lane++) begin
      head_valid[lane] = count > 5'(lane);
      head_last[lane] = head[lane][144];
      head_record[lane] = head[lane][143:0];
    end
  end

  // pointers and occupancy
  logic [17:0] take_mask;
  logic [2:0]  bank_sum;
  logic [2:0]  write_sum;

  always_comb begin
    for (int entry = 0; entry < 18; entry++) begin
      take_mask[entry] = 1'b0;
      for (int lane = 0; lane < 3; lane++) begin
        if (2'(lane) < take && entry == (3 * int'(read_row) + int'(read_bank) + lane) % 18) begin
          take_mask[entry] = 1'b1;
        end
      end
    end
    bank_sum = {1'b0, read_bank} + {1'b0, take};
    write_sum = {1'b0, write_bank} + {1'b0, write_count};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_row <= 3'd0;
      write_bank <= 2'd0;
      read_row <= 3'd0;
      read_bank <= 2'd0;
      count <= 5'd0;
      held <= 18'd0;
    end else begin
      count <= count + {3'd0, write_count} - {3'd0, take};
      held <= (held & ~take_mask) | write_enable;
      if (write_sum >= 3'd3) begin
        write_bank <= 2'(write_sum - 3'd3);
        write_row <= (write_row == 3'd5) ? 3'd0 : write_row + 3'd1;
      end else begin
        write_bank <= write_sum[1:0];
      end
      if (bank_sum >= 3'd3) begin
        read_bank <= 2'(bank_sum - 3'd3);
        read_row <= next_row;
      end else begin
        read_bank <= bank_sum[1:0];
      end
    end
  end

  // no entry is written while it holds an unsent record (R4)
  assert property (@(posedge clk) disable iff (rst) (write_enable & held) == 18'd0);

endmodule
