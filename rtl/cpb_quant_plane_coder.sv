module cpb_quant_plane_coder #(
  parameter int BOXES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [3:0][2:0][31:0] minimum_copy,
  input  logic [3:0][2:0][8:0]  slot_exp,
  input  logic [1:0]            box_valid,
  input  logic [1:0][1:0]       box_slot,
  input  logic [1:0]            box_last,
  input  logic [1:0][2:0][31:0] box_min,
  input  logic [1:0][2:0][31:0] box_max,
  input  logic [1:0][3:0][23:0] box_index,
  output logic [1:0]            record_valid,
  output logic [1:0][143:0]     record_data,
  output logic [1:0]            record_last
);

  logic [1:0][3:0] stage_valid;

  // a second box comes only at lane counts that are not a multiple of four
  for (genvar box = BOXES; box < 2; box++) begin : g_absent
    assign stage_valid[box] = '0;
    assign record_valid[box] = 1'b0;
    assign record_data[box] = '0;
    assign record_last[box] = 1'b0;
  end

  for (genvar box = 0; box < BOXES; box++) begin : g_box
    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[box] <= '0;
        record_valid[box] <= 1'b0;
      end else begin
        stage_valid[box] <= {stage_valid[box][2:0], box_valid[box]};
        record_valid[box] <= stage_valid[box][3];
      end
    end

    logic [3:0] load;

    assign load = {stage_valid[box][2:0], box_valid[box]};

    // planes at 2^(e+8)
    logic [2:0][16:0] low_window;
    logic [2:0]       low_sticky;
    logic [2:0][16:0] high_window;
    logic [2:0]       high_sticky;
    logic [2:0][26:0] unused_low_frame;
    logic [2:0][7:0]  unused_low_exponent;
    logic [2:0][26:0] unused_high_frame;
    logic [2:0][7:0]  unused_high_exponent;

    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      cpb_quant_difference u_low (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .load(load),
        .value(box_min[box][axis]),
        .minimum(minimum_copy[box_slot[box]][axis]),
        .exponent(slot_exp[box_slot[box]][axis]),
        .frame(unused_low_frame[axis]),
        .frame_exponent(unused_low_exponent[axis]),
        .window(low_window[axis]),
        .window_sticky(low_sticky[axis])
      );

      cpb_quant_difference u_high (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .load(load),
        .value(box_max[box][axis]),
        .minimum(minimum_copy[box_slot[box]][axis]),
        .exponent(slot_exp[box_slot[box]][axis]),
        .frame(unused_high_frame[axis]),
        .frame_exponent(unused_high_exponent[axis]),
        .window(high_window[axis]),
        .window_sticky(high_sticky[axis])
      );
    end

    // indices alongside the planes
    logic [3:0]       index_clk;
    logic [3:0][95:0] stage_index;
    logic [3:0]       stage_last;

    for (genvar stage = 0; stage < 4; stage++) begin : g_stage
      cpb_clock_gate u_gate (
        .clk(clk),
        .enable(load[stage] | rst),
        .test_enable(scan_en),
        .gated_clk(index_clk[stage])
      );
    end

    always_ff @(posedge index_clk[0]) begin
      stage_index[0] <= box_index[box];
      stage_last[0] <= box_last[box];
    end

    for (genvar stage = 1; stage < 4; stage++) begin : g_delay
      logic [95:0] index;
      logic        last;

      always_ff @(posedge index_clk[stage]) begin
        index <= stage_index[stage - 1];
        last <= stage_last[stage - 1];
      end

      assign stage_index[stage] = index;
      assign stage_last[stage] = last;
    end

    logic [47:0] planes;

    always_comb begin
      for (int axis = 0; axis < 3; axis++) begin
        planes[8 * axis +: 8] = low_window[axis][16:9];
        planes[24 + 8 * axis +: 8] = high_window[axis][16:9]
          + {7'd0, (high_window[axis][8:0] != 9'd0) | high_sticky[axis]};
      end
    end

    logic record_clk;

    cpb_clock_gate u_record_gate (
      .clk(clk),
      .enable(stage_valid[box][3] | rst),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    logic [143:0] data;
    logic         last;

    always_ff @(posedge record_clk) begin
      data <= {planes, stage_index[3]};
      last <= stage_last[3];
    end

    assign record_data[box] = data;
    assign record_last[box] = last;

    logic unused_low;

    assign unused_low = ^{low_sticky, low_window[0][8:0], low_window[1][8:0], low_window[2][8:0]};
  end

endmodule
