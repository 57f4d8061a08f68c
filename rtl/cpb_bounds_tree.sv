module cpb_bounds_tree #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic load_first,
  input  logic load_second,
  input  logic [1:0][LANES-1:0] member,
  input  logic [LANES-1:0][2:0][31:0] triangle_min,
  input  logic [LANES-1:0][2:0][31:0] triangle_max,
  output logic [1:0][2:0][31:0] part_min,
  output logic [1:0][2:0][31:0] part_max
);

  localparam int PAIRS = (LANES + 1) / 2;
  localparam logic [31:0] KEY_TOP = 32'h7fffffff;
  localparam logic [31:0] KEY_BOTTOM = 32'h80000000;

  function automatic logic below(input logic [31:0] a, input logic [31:0] b);
    return {~a[31], a[30:0]} < {~b[31], b[30:0]};
  endfunction

  function automatic logic [31:0] lower(input logic [31:0] a, input logic [31:0] b);
    return below(b, a) ? b : a;
  endfunction

  function automatic logic [31:0] upper(input logic [31:0] a, input logic [31:0] b);
    return below(a, b) ? b : a;
  endfunction

  logic [1:0][LANES-1:0][2:0][31:0] masked_min;
  logic [1:0][LANES-1:0][2:0][31:0] masked_max;
  logic [1:0][PAIRS-1:0][2:0][31:0] pair_min;
  logic [1:0][PAIRS-1:0][2:0][31:0] pair_max;
  logic [1:0][2:0][31:0] reduced_min;
  logic [1:0][2:0][31:0] reduced_max;
  logic gated_clk_first;
  logic gated_clk_second;

  // lanes outside a part take the identity
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int axis = 0; axis < 3; axis++) begin
          masked_min[part][lane][axis] = member[part][lane] ? triangle_min[lane][axis] : KEY_TOP;
          masked_max[part][lane][axis] = member[part][lane] ? triangle_max[lane][axis] : KEY_BOTTOM;
        end
      end
    end
  end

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

  // lane pairs
  always_ff @(posedge gated_clk_first) begin
    for (int part = 0; part < 2; part++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        for (int axis = 0; axis < 3; axis++) begin
          if (2 * pair + 1 < LANES) begin
            pair_min[part][pair][axis] <= lower(masked_min[part][2*pair][axis], masked_min[part][2*pair+1][axis]);
            pair_max[part][pair][axis] <= upper(masked_max[part][2*pair][axis], masked_max[part][2*pair+1][axis]);
          end else begin
            pair_min[part][pair][axis] <= masked_min[part][2*pair][axis];
            pair_max[part][pair][axis] <= masked_max[part][2*pair][axis];
          end
        end
      end
    end
  end

  // two or three pair results, compared side by side
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int axis = 0; axis < 3; axis++) begin
        if (PAIRS == 3) begin
          logic [31:0] a;
          logic [31:0] b;
          logic [31:0] c;
          a = pair_min[part][0][axis];
          b = pair_min[part][1][axis];
          c = pair_min[part][PAIRS-1][axis];
          if (!below(b, a) && !below(c, a)) begin
            reduced_min[part][axis] = a;
          end else if (!below(c, b)) begin
            reduced_min[part][axis] = b;
          end else begin
            reduced_min[part][axis] = c;
          end
          a = pair_max[part][0][axis];
          b = pair_max[part][1][axis];
          c = pair_max[part][PAIRS-1][axis];
          if (!below(a, b) && !below(a, c)) begin
            reduced_max[part][axis] = a;
          end else if (!below(b, c)) begin
            reduced_max[part][axis] = b;
          end else begin
            reduced_max[part][axis] = c;
          end
        end else begin
          reduced_min[part][axis] = lower(pair_min[part][0][axis], pair_min[part][PAIRS-1][axis]);
          reduced_max[part][axis] = upper(pair_max[part][0][axis], pair_max[part][PAIRS-1][axis]);
        end
      end
    end
  end

  always_ff @(posedge gated_clk_second) begin
    part_min <= reduced_min;
    part_max <= reduced_max;
  end

endmodule
