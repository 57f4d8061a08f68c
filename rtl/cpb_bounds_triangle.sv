module cpb_bounds_triangle #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic load_first,
  input  logic load_second,
  input  logic [LANES-1:0][2:0][2:0][31:0] corner,
  output logic [LANES-1:0][2:0][31:0] triangle_min,
  output logic [LANES-1:0][2:0][31:0] triangle_max
);

  // keys compare as signed values, so flip the sign bit for an unsigned compare
  function automatic logic below(input logic [31:0] a, input logic [31:0] b);
    return {~a[31], a[30:0]} < {~b[31], b[30:0]};
  endfunction

  function automatic logic [31:0] order_key(input logic [31:0] value);
    return value ^ {1'b0, {31{value[31]}}};
  endfunction

  logic [LANES-1:0][2:0][31:0] pair_min;
  logic [LANES-1:0][2:0][31:0] pair_max;
  logic [LANES-1:0][2:0][31:0] third;
  logic gated_clk_first;
  logic gated_clk_second;

  cpb_clock_gate u_gate_first (
    .clk(clk),
    .enable(load_first || rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk_first)
  );

  cpb_clock_gate u_gate_second (
    .clk(clk),
    .enable(load_second || rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk_second)
  );

  // corners 0 and 1
  always_ff @(posedge gated_clk_first) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int axis = 0; axis < 3; axis++) begin
        logic [31:0] key0;
        logic [31:0] key1;
        key0 = order_key(corner[lane][0][axis]);
        key1 = order_key(corner[lane][1][axis]);
        pair_min[lane][axis] <= below(key1, key0) ? key1 : key0;
        pair_max[lane][axis] <= below(key0, key1) ? key1 : key0;
        third[lane][axis] <= order_key(corner[lane][2][axis]);
      end
    end
  end

  // corner 2
  always_ff @(posedge gated_clk_second) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int axis = 0; axis < 3; axis++) begin
        triangle_min[lane][axis] <= below(third[lane][axis], pair_min[lane][axis]) ? third[lane][axis] : pair_min[lane][axis];
        triangle_max[lane][axis] <= below(pair_max[lane][axis], third[lane][axis]) ? third[lane][axis] : pair_max[lane][axis];
      end
    end
  end

endmodule
