module cpb_quant_difference (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  load,
  input  logic [31:0] value,
  input  logic [31:0] minimum,
  input  logic [8:0]  exponent,
  output logic [26:0] frame,
  output logic [7:0]  frame_exponent,
  output logic [16:0] window,
  output logic        window_sticky
);

  logic [3:0] stage_clk;

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_gate
    cpb_clock_gate u_gate (
      .clk(clk),
      .enable(load[stage] | rst),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // operand fields, subnormals at exponent 1
  logic [7:0]  value_exponent;
  logic [7:0]  minimum_exponent;
  logic [23:0] value_significand;
  logic [23:0] minimum_significand;

  always_comb begin
    value_exponent = (value[30:23] == 8'd0) ? 8'd1 : value[30:23];
    minimum_exponent = (minimum[30:23] == 8'd0) ? 8'd1 : minimum[30:23];
    value_significand = {value[30:23] != 8'd0, value[22:0]};
    minimum_significand = {minimum[30:23] != 8'd0, minimum[22:0]};
  end

  // larger operand and alignment
  // the value is never below the minimum, so with equal signs the sign alone
  // tells which magnitude is larger and only an addition compares exponents
  logic              effective_add;
  logic              value_larger;
  logic signed [9:0] value_lead;
  logic signed [9:0] minimum_lead;
  logic signed [9:0] value_window;
  logic signed [9:0] minimum_window;
  logic signed [9:0] distance;
  logic signed [9:0] window_distance;
  logic [4:0]        align_shift;
  logic [5:0]        window_shift;

  always_comb begin
    effective_add = value[31] ^ minimum[31];
    value_lead = $signed({2'b00, value_exponent}) - $signed({2'b00, minimum_exponent});
    minimum_lead = $signed({2'b00, minimum_exponent}) - $signed({2'b00, value_exponent});
    value_larger = effective_add ? !value_lead[9] : !value[31];
    value_window = $signed({exponent[8], exponent}) + 10'sd167 - $signed({2'b00, value_exponent});
    minimum_window = $signed({exponent[8], exponent}) + 10'sd167 - $signed({2'b00, minimum_exponent});
    distance = value_larger ? value_lead : minimum_lead;
    window_distance = value_larger ? value_window : minimum_window;
    align_shift = (distance[9:5] != 5'd0) ? 5'd31 : distance[4:0];
    if (window_distance[9]) begin
      window_shift = 6'd0;
    end else if (window_distance[8:6] != 3'd0) begin
      window_shift = 6'd63;
    end else begin
      window_shift = window_distance[5:0];
    end
  end

  logic [23:0] s1_large;
  logic [23:0] s1_small;
  logic [4:0]  s1_align;
  logic        s1_add;
  logic [7:0]  s1_exponent;
  logic [5:0]  s1_window;

  always_ff @(posedge stage_clk[0]) begin
    s1_large <= value_larger ? value_significand : minimum_significand;
    s1_small <= value_larger ? minimum_significand : value_significand;
    s1_align <= align_shift;
    s1_add <= effective_add;
    s1_exponent <= value_larger ? value_exponent : minimum_exponent;
    s1_window <= window_shift;
  end

  // align the smaller operand with one guard bit and a sticky bit
  logic [24:0] small_guarded;
  logic [24:0] small_lost;
  logic [25:0] small_frame;

  always_comb begin
    small_guarded = {s1_small, 1'b0};
    small_lost = small_guarded & ~({25{1'b1}} << s1_align);
    small_frame = {small_guarded >> s1_align, small_lost != 25'd0};
  end

  logic [23:0] s2_large;
  logic [25:0] s2_small;
  logic        s2_add;
  logic [7:0]  s2_exponent;
  logic [5:0]  s2_window;

  always_ff @(posedge stage_clk[1]) begin
    s2_large <= s1_large;
    s2_small <= small_frame;
    s2_add <= s1_add;
    s2_exponent <= s1_exponent;
    s2_window <= s1_window;
  end

  // exact difference in the larger operand's frame
  logic [26:0] large_frame;
  logic [26:0] small_extended;
  logic [26:0] difference;

  always_comb begin
    large_frame = {1'b0, s2_large, 2'b00};
    small_extended = {1'b0, s2_small};
    difference = s2_add ? large_frame + small_extended : large_frame - small_extended;
  end

  logic [5:0] s3_window;

  always_ff @(posedge stage_clk[2]) begin
    frame <= difference;
    frame_exponent <= s2_exponent;
    s3_window <= s2_window;
  end

  // bits from 2^(e-1) upwards and the sticky below
  logic [42:0] frame_extended;
  logic [42:0] frame_below;

  always_comb begin
    frame_extended = {frame, 16'd0};
    frame_below = frame_extended & ~({43{1'b1}} << s3_window);
  end

  always_ff @(posedge stage_clk[3]) begin
    window <= 17'(frame_extended >> s3_window);
    window_sticky <= frame_below != 43'd0;
  end

endmodule
