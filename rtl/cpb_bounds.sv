module cpb_bounds #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic group_valid,
  input  logic [1:0] group_slot,
  input  logic [6:0] group_first,
  input  logic [2:0] group_count,
  input  logic group_last,
  input  logic [LANES-1:0][2:0][2:0][31:0] group_corner,
  input  logic [LANES-1:0][23:0] group_index,
  output logic [1:0] box_valid,
  output logic [1:0][1:0] box_slot,
  output logic [1:0] box_last,
  output logic [1:0][2:0][31:0] box_min,
  output logic [1:0][2:0][31:0] box_max,
  output logic [1:0][3:0][23:0] box_index
);

  localparam int STAGES = 4;

  // boxes are due 9 cycles after the issue cycle, which is one cycle before group_valid
  localparam int BOX_DEADLINE = 8;

  typedef struct packed {
    logic [1:0] slot;
    logic [1:0] offset;
    logic [2:0] count;
    logic last;
    logic [1:0][LANES-1:0] member;
    logic [LANES-1:0][23:0] index;
  } group_info_t;

  logic [STAGES:0] valid;
  group_info_t [STAGES:0] info;
  logic [STAGES-1:0] gated_clk_info;
  logic [1:0] group_offset;
  logic [1:0][LANES-1:0] group_member;
  logic [LANES-1:0][2:0][31:0] triangle_min;
  logic [LANES-1:0][2:0][31:0] triangle_max;
  logic [1:0][2:0][31:0] part_min;
  logic [1:0][2:0][31:0] part_max;

  // group fields travel with the boxes
  assign valid[0] = group_valid;
  assign info[0].slot = group_slot;
  assign group_offset = (LANES == 4) ? 2'd0 : group_first[1:0];
  assign info[0].offset = group_offset;
  assign info[0].count = group_count;
  assign info[0].last = group_last;
  assign info[0].index = group_index;
  assign info[0].member = group_member;

  // lanes split between the record in progress and the next one
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic active;
      logic next_record;
      active = 3'(lane) < group_count;
      next_record = 4'(group_offset) + 4'(lane) >= 4'd4;
      group_member[0][lane] = active && !next_record;
      group_member[1][lane] = active && next_record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[STAGES:1] <= '0;
    end else begin
      valid[STAGES:1] <= valid[STAGES-1:0];
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_info
    group_info_t held;

    cpb_clock_gate u_gate (
      .clk(clk),
      .enable(valid[stage] || rst),
      .test_enable(scan_en),
      .gated_clk(gated_clk_info[stage])
    );

    always_ff @(posedge gated_clk_info[stage]) begin
      held <= info[stage];
    end

    assign info[stage+1] = held;
  end

  // triangle boxes
  cpb_bounds_triangle #(
    .LANES(LANES)
  ) u_triangle (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_first(valid[0]),
    .load_second(valid[1]),
    .corner(group_corner),
    .triangle_min(triangle_min),
    .triangle_max(triangle_max)
  );

  cpb_bounds_tree #(
    .LANES(LANES)
  ) u_tree (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_first(valid[2]),
    .load_second(valid[3]),
    .member(info[2].member),
    .triangle_min(triangle_min),
    .triangle_max(triangle_max),
    .part_min(part_min),
    .part_max(part_max)
  );

  cpb_bounds_accumulator #(
    .LANES(LANES)
  ) u_accumulator (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .valid(valid[STAGES]),
    .slot(info[STAGES].slot),
    .offset(info[STAGES].offset),
    .count(info[STAGES].count),
    .last(info[STAGES].last),
    .lane_index(info[STAGES].index),
    .part_min(part_min),
    .part_max(part_max),
    .box_valid(box_valid),
    .box_slot(box_slot),
    .box_last(box_last),
    .box_min(box_min),
    .box_max(box_max),
    .box_index(box_index)
  );

  // box latency check
  logic [7:0] group_end;
  logic [1:0] group_closes;
  logic [BOX_DEADLINE-1:0][1:0] due;
  logic [5:0] early;
  logic [1:0] box_count;

  assign group_end = 8'(group_first) + 8'(group_count);
  assign group_closes = 2'(group_end[7:2] - 6'(group_first[6:2])) + 2'(group_last && group_end[1:0] != 2'd0);
  assign box_count = 2'(box_valid[0]) + 2'(box_valid[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      due <= '0;
      early <= '0;
    end else begin
      due <= {due[BOX_DEADLINE-2:0], group_valid ? group_closes : 2'd0};
      early <= early + 6'(box_count) - 6'(due[BOX_DEADLINE-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (early + 6'(box_count) >= 6'(due[BOX_DEADLINE-1]));
      assert (box_valid != 2'b10);
    end
  end

endmodule
