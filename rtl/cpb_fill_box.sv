module cpb_fill_box (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic                beat_last,
  input  logic [1:0]          beat_slot,
  input  logic [3:1]          record_valid,
  input  logic [511:0]        beat_data,
  output logic                pair_valid,
  output logic [1:0]          pair_slot,
  output logic                result_valid,
  output logic [1:0]          result_slot,
  output logic [2:0][31:0]    result_min,
  output logic [2:0][31:0]    result_max
);

  // unsigned key in ieee total order, with -0 below +0
  function automatic logic [31:0] order_key(input logic [31:0] value);
    return value ^ {1'b1, {31{value[31]}}};
  endfunction

  function automatic logic below(input logic [31:0] left, input logic [31:0] right);
    return order_key(left) < order_key(right);
  endfunction

  logic               pair_first;
  logic               pair_last;
  logic               upper_valid;
  logic [2:0][31:0]   lower_min;
  logic [2:0][31:0]   lower_max;
  logic [2:0][31:0]   upper_min;
  logic [2:0][31:0]   upper_max;
  logic [2:0][31:0]   total_min;
  logic [2:0][31:0]   total_max;
  logic [2:0][31:0]   next_lower_min;
  logic [2:0][31:0]   next_lower_max;
  logic [2:0][31:0]   next_upper_min;
  logic [2:0][31:0]   next_upper_max;
  logic [2:0][31:0]   merged_min;
  logic [2:0][31:0]   merged_max;
  logic               pair_clk;
  logic               total_clk;

  // records 0 and 1, records 2 and 3
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic [31:0] record0;
      logic [31:0] record1;
      logic [31:0] record2;
      logic [31:0] record3;
      record0 = beat_data[32 * axis +: 32];
      record1 = beat_data[128 + 32 * axis +: 32];
      record2 = beat_data[256 + 32 * axis +: 32];
      record3 = beat_data[384 + 32 * axis +: 32];
      next_lower_min[axis] = (record_valid[1] && below(record1, record0)) ? record1 : record0;
      next_lower_max[axis] = (record_valid[1] && below(record0, record1)) ? record1 : record0;
      next_upper_min[axis] = (record_valid[3] && below(record3, record2)) ? record3 : record2;
      next_upper_max[axis] = (record_valid[3] && below(record2, record3)) ? record3 : record2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= beat_valid;
    end
  end

  cpb_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (beat_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_first <= beat_first;
    pair_last <= beat_last;
    pair_slot <= beat_slot;
    upper_valid <= record_valid[2];
    lower_min <= next_lower_min;
    lower_max <= next_lower_max;
    upper_min <= next_upper_min;
    upper_max <= next_upper_max;
  end

  // three-way merge with the running box
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic upper_beats_lower;
      logic total_beats_lower;
      logic total_beats_upper;
      logic take_total;
      logic take_upper;

      upper_beats_lower = below(upper_min[axis], lower_min[axis]);
      total_beats_lower = below(total_min[axis], lower_min[axis]);
      total_beats_upper = below(total_min[axis], upper_min[axis]);
      take_total = ~pair_first & total_beats_lower & (~upper_valid | total_beats_upper);
      take_upper = ~take_total & upper_valid & upper_beats_lower;
      merged_min[axis] = take_total ? total_min[axis] : (take_upper ? upper_min[axis] : lower_min[axis]);

      upper_beats_lower = below(lower_max[axis], upper_max[axis]);
      total_beats_lower = below(lower_max[axis], total_max[axis]);
      total_beats_upper = below(upper_max[axis], total_max[axis]);
      take_total = ~pair_first & total_beats_lower & (~upper_valid | total_beats_upper);
      take_upper = ~take_total & upper_valid & upper_beats_lower;
      merged_max[axis] = take_total ? total_max[axis] : (take_upper ? upper_max[axis] : lower_max[axis]);
    end
  end

  cpb_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (pair_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_min <= merged_min;
    total_max <= merged_max;
  end

  assign result_valid = pair_valid & pair_last;
  assign result_slot = pair_slot;
  assign result_min = merged_min;
  assign result_max = merged_max;

endmodule
