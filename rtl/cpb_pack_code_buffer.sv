module cpb_pack_code_buffer (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             code_valid,
  input  logic [3:0]       code_count,
  input  logic [7:0][47:0] code_data,
  input  logic             code_last,
  input  logic             take,
  input  logic             take_last,
  output logic [9:0]       head_valid,
  output logic [9:0][47:0] head_code,
  output logic [5:0]       code_space
);

  // a slot always starts at entry 0, which keeps every write of eight in one of
  // five fixed groups and every beat of ten in one of four
  logic [2:0] write_group;
  logic [1:0] read_group;
  logic [6:0] used;
  logic [39:0] filled;

  logic [39:0][47:0] entry_code;

  for (genvar group = 0; group < 5; group++) begin : g_group
    logic             group_clk;
    logic [7:0][47:0] stored;

    cpb_clock_gate u_gate (
      .clk(clk),
      .enable((code_valid && write_group == 3'(group)) | rst),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      stored <= code_data;
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign entry_code[8 * group + lane] = stored[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 10; lane++) begin
      head_code[lane] = entry_code[10 * read_group + lane];
      head_valid[lane] = filled[10 * read_group + lane];
    end
  end

  // fill state and free space
  logic [39:0] write_mask;
  logic [39:0] read_mask;
  logic [6:0]  consumed;
  logic [6:0]  freed;
  logic [6:0]  used_next;

  always_comb begin
    for (int entry = 0; entry < 40; entry++) begin
      write_mask[entry] = code_valid && entry / 8 == int'(write_group) && entry % 8 < int'(code_count);
      read_mask[entry] = take && entry / 10 == int'(read_group);
    end
    consumed = 7'd0;
    if (code_valid) begin
      consumed = code_last ? 7'd40 - {1'b0, write_group, 3'd0} : 7'd8;
    end
    freed = 7'd0;
    if (take) begin
      freed = take_last ? 7'd40 - 7'(10 * read_group) : 7'd10;
    end
    used_next = used + consumed - freed;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_group <= 3'd0;
      read_group <= 2'd0;
      used <= 7'd0;
      filled <= 40'd0;
      code_space <= 6'd40;
    end else begin
      used <= used_next;
      filled <= (filled & ~read_mask) | write_mask;
      code_space <= (used_next >= 7'd40) ? 6'd0 : 6'(7'd40 - used_next);
      if (code_valid) begin
        write_group <= (code_last || write_group == 3'd4) ? 3'd0 : write_group + 3'd1;
      end
      if (take) begin
        read_group <= take_last ? 2'd0 : read_group + 2'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) (write_mask & filled) == 40'd0);

endmodule
