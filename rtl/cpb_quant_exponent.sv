module cpb_quant_exponent (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [3:0]            slot_ready,
  input  logic [3:0][2:0][31:0] slot_min,
  input  logic [3:0][2:0][31:0] slot_max,
  input  logic                  slot_free,
  input  logic [1:0]            slot_free_index,
  output logic [3:0]            exp_ready,
  output logic [3:0][2:0][8:0]  slot_exp,
  output logic [3:0][2:0][31:0] minimum_copy
);

  // slot sequencing
  logic [1:0] slot;
  logic       busy;
  logic       start;
  logic [4:0] stage_valid;

  assign start = !busy && slot_ready[slot] && !exp_ready[slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
      busy <= 1'b0;
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], start};
      if (start) begin
        busy <= 1'b1;
      end else if (stage_valid[4]) begin
        busy <= 1'b0;
        slot <= slot + 2'd1;
      end
    end
  end

  // local copies of the slot bounds
  logic [3:0] copy_clk;
  logic       maximum_clk;

  for (genvar index = 0; index < 4; index++) begin : g_copy
    cpb_clock_gate u_gate (
      .clk(clk),
      .enable((start && slot == 2'(index)) | rst),
      .test_enable(scan_en),
      .gated_clk(copy_clk[index])
    );

    logic [2:0][31:0] copy;

    always_ff @(posedge copy_clk[index]) begin
      copy <= slot_min[index];
    end

    assign minimum_copy[index] = copy;
  end

  cpb_clock_gate u_maximum_gate (
    .clk(clk),
    .enable(start | rst),
    .test_enable(scan_en),
    .gated_clk(maximum_clk)
  );

  logic [2:0][31:0] maximum;

  always_ff @(posedge maximum_clk) begin
    maximum <= slot_max[slot];
  end

  // extent per axis
  logic [2:0][26:0] frame;
  logic [2:0][7:0]  frame_exponent;
  logic [2:0][16:0] unused_window;
  logic [2:0]       unused_sticky;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    cpb_quant_difference u_difference (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load({1'b0, stage_valid[2:0]}),
      .value(maximum[axis]),
      .minimum(minimum_copy[slot][axis]),
      .exponent(9'd0),
      .frame(frame[axis]),
      .frame_exponent(frame_exponent[axis]),
      .window(unused_window[axis]),
      .window_sticky(unused_sticky[axis])
    );
  end

  // leading one and the test against 255 at 2^(e0+8)
  logic [2:0][4:0]  leading_zeros;
  logic [2:0][26:0] normalized;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      leading_zeros[axis] = 5'd26;
      for (int bit_index = 0; bit_index < 27; bit_index++) begin
        if (frame[axis][bit_index]) begin
          leading_zeros[axis] = 5'(26 - bit_index);
        end
      end
      normalized[axis] = frame[axis] << leading_zeros[axis];
    end
  end

  logic [2:0][4:0] normal_leading_zeros;
  logic [2:0]      normal_round_up;
  logic [2:0]      normal_zero;
  logic [2:0][7:0] normal_exponent;

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      normal_leading_zeros[axis] <= leading_zeros[axis];
      normal_round_up[axis] <= (&normalized[axis][26:19]) && (normalized[axis][18:0] != 19'd0);
      normal_zero[axis] <= frame[axis] == 27'd0;
      normal_exponent[axis] <= frame_exponent[axis];
    end
  end

  // e = exponent - 141 - leading zeros, plus one when the top byte overflows
  logic [2:0][9:0] result;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      if (normal_zero[axis]) begin
        result[axis] = -10'sd164;
      end else begin
        result[axis] = {2'b00, normal_exponent[axis]} - 10'd141 - {5'd0, normal_leading_zeros[axis]} + {9'd0, normal_round_up[axis]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      for (int axis = 0; axis < 3; axis++) begin
        slot_exp[slot][axis] <= result[axis][8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      exp_ready <= 4'd0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (stage_valid[4] && slot == 2'(index)) begin
          exp_ready[index] <= 1'b1;
        end else if (slot_free && slot_free_index == 2'(index)) begin
          exp_ready[index] <= 1'b0;
        end
      end
    end
  end

endmodule
