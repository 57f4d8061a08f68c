module cpb_bounds_accumulator #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic valid,
  input  logic [1:0] slot,
  input  logic [1:0] offset,
  input  logic [2:0] count,
  input  logic last,
  input  logic [LANES-1:0][23:0] lane_index,
  input  logic [1:0][2:0][31:0] part_min,
  input  logic [1:0][2:0][31:0] part_max,
  output logic [1:0] box_valid,
  output logic [1:0][1:0] box_slot,
  output logic [1:0] box_last,
  output logic [1:0][2:0][31:0] box_min,
  output logic [1:0][2:0][31:0] box_max,
  output logic [1:0][3:0][23:0] box_index
);

  localparam logic [31:0] KEY_TOP = 32'h7fffffff;
  localparam logic [31:0] KEY_BOTTOM = 32'h80000000;

  function automatic logic below(input logic [31:0] a, input logic [31:0] b);
    return {~a[31], a[30:0]} < {~b[31], b[30:0]};
  endfunction

  // the key transform is its own inverse
  function automatic logic [31:0] order_key(input logic [31:0] value);
    return value ^ {1'b0, {31{value[31]}}};
  endfunction

  logic open;
  logic [2:0][31:0] open_min;
  logic [2:0][31:0] open_max;
  logic [3:0][23:0] open_index;

  logic [3:0] reach;
  logic second;
  logic close_first;
  logic close_second;
  logic [1:0][3:0][23:0] part_index;
  logic [2:0][31:0] merged_min;
  logic [2:0][31:0] merged_max;
  logic [3:0][23:0] merged_index;
  logic gated_clk;
  logic first_valid;
  logic [1:0] first_slot;
  logic first_last;
  logic [3:0][23:0] first_index;
  logic [2:0][31:0] first_min;
  logic [2:0][31:0] first_max;
  logic second_valid;
  logic [1:0] second_slot;
  logic second_last;
  logic [3:0][23:0] second_index;
  logic [2:0][31:0] second_min;
  logic [2:0][31:0] second_max;

  // record positions of the lanes
  assign reach = 4'(offset) + 4'(count);
  // a group of four lanes stays aligned to its record, so it never reaches a second one
  assign second = (LANES % 4 != 0) && reach > 4'd4;
  assign close_first = reach >= 4'd4 || last;
  assign close_second = second && (reach >= 4'd8 || last);

  always_comb begin
    part_index = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] position;
      position = 3'(offset) + 3'(lane);
      if (3'(lane) < count) begin
        part_index[position[2]][position[1:0]] = lane_index[lane];
      end
    end
  end

  // merge the open record with the first part
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [31:0] held_min;
      logic [31:0] held_max;
      held_min = open ? open_min[axis] : KEY_TOP;
      held_max = open ? open_max[axis] : KEY_BOTTOM;
      merged_min[axis] = below(part_min[0][axis], held_min) ? part_min[0][axis] : held_min;
      merged_max[axis] = below(held_max, part_max[0][axis]) ? part_max[0][axis] : held_max;
    end
    merged_index = part_index[0] | (open ? open_index : '0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      first_valid <= 1'b0;
    end else begin
      first_valid <= valid && close_first;
      if (valid) begin
        open <= !close_first || (second && !close_second);
      end
    end
  end

  cpb_clock_gate u_gate (
    .clk(clk),
    .enable(valid || rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (close_first) begin
      open_min <= part_min[1];
      open_max <= part_max[1];
      open_index <= part_index[1];
    end else begin
      open_min <= merged_min;
      open_max <= merged_max;
      open_index <= merged_index;
    end
  end

  // closed boxes
  always_ff @(posedge gated_clk) begin
    first_slot <= slot;
    first_last <= last && !second;
    first_index <= merged_index;
    for (int axis = 0; axis < 3; axis++) begin
      first_min[axis] <= order_key(merged_min[axis]);
      first_max[axis] <= order_key(merged_max[axis]);
    end
  end

  if (LANES % 4 != 0) begin : g_second
    always_ff @(posedge clk) begin
      if (rst) begin
        second_valid <= 1'b0;
      end else begin
        second_valid <= valid && close_second;
      end
    end

    always_ff @(posedge gated_clk) begin
      second_slot <= slot;
      second_last <= last;
      second_index <= part_index[1];
      for (int axis = 0; axis < 3; axis++) begin
        second_min[axis] <= order_key(part_min[1][axis]);
        second_max[axis] <= order_key(part_max[1][axis]);
      end
    end
  end else begin : g_single
    assign second_valid = 1'b0;
    assign second_slot = 2'd0;
    assign second_last = 1'b0;
    assign second_index = '0;
    assign second_min = '0;
    assign second_max = '0;
  end

  assign box_valid = {second_valid, first_valid};
  assign box_slot = {second_slot, first_slot};
  assign box_last = {second_last, first_last};
  assign box_index = {second_index, first_index};
  assign box_min = {second_min, first_min};
  assign box_max = {second_max, first_max};

endmodule
