module cpb_quant_vertex_coder (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [3:0][7:0]       slot_vlast,
  input  logic [3:0][2:0][31:0] minimum_copy,
  input  logic [3:0][2:0][8:0]  slot_exp,
  input  logic                  issue_last,
  input  logic [1:0]            issue_last_slot,
  output logic                  coder_req,
  output logic [1:0]            coder_slot,
  output logic [4:0]            coder_quad,
  input  logic [7:0][255:0]     vb_rdata,
  output logic                  code_valid,
  output logic [3:0]            code_count,
  output logic [7:0][47:0]      code_data,
  output logic                  code_last,
  input  logic [5:0]            code_space
);

  // read sequencing
  // every slot starts at entry 0 of the packer's 40-entry code buffer, so the
  // last read of a slot also reserves the rest of its 40-entry block
  logic [3:0] pending;
  logic [1:0] slot;
  logic [4:0] quad;
  logic [2:0] block_group;
  logic [6:0] in_flight;
  logic       final_quad;
  logic       read;
  logic [6:0] reserve;
  logic [6:0] release_count;
  logic       output_last;
  logic [2:0] output_group;

  always_comb begin
    final_quad = quad == slot_vlast[slot][7:3];
    read = pending[slot] && ($signed({2'b00, code_space}) - $signed({1'b0, in_flight}) >= 8'sd8);
    reserve = 7'd0;
    if (read) begin
      reserve = final_quad ? 7'd40 - {1'b0, block_group, 3'd0} : 7'd8;
    end
    release_count = 7'd0;
    if (code_valid) begin
      release_count = output_last ? 7'd40 - {1'b0, output_group, 3'd0} : 7'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 4'd0;
      slot <= 2'd0;
      quad <= 5'd0;
      block_group <= 3'd0;
      in_flight <= 7'd0;
    end else begin
      in_flight <= in_flight + reserve - release_count;
      for (int index = 0; index < 4; index++) begin
        if (issue_last && issue_last_slot == 2'(index)) begin
          pending[index] <= 1'b1;
        end else if (read && final_quad && slot == 2'(index)) begin
          pending[index] <= 1'b0;
        end
      end
      if (read) begin
        if (final_quad) begin
          slot <= slot + 2'd1;
          quad <= 5'd0;
          block_group <= 3'd0;
        end else begin
          quad <= quad + 5'd1;
          block_group <= (block_group == 3'd4) ? 3'd0 : block_group + 3'd1;
        end
      end
    end
  end

  // request stage
  logic [3:0][2:0] request_bank;
  logic [3:0]      request_count;
  logic            request_last;
  logic [2:0]      request_group;
  logic [2:0]      bank_base;

  assign bank_base = {quad[0], 2'b00} + 3'(3 * quad[3:1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      coder_req <= 1'b0;
    end else begin
      coder_req <= read;
    end
  end

  always_ff @(posedge clk) begin
    coder_slot <= slot;
    coder_quad <= quad;
    for (int word = 0; word < 4; word++) begin
      request_bank[word] <= bank_base + 3'(word);
    end
    request_count <= final_quad ? {1'b0, slot_vlast[slot][2:0]} + 4'd1 : 4'd8;
    request_last <= final_quad;
    request_group <= block_group;
  end

  // read data stage
  logic            read_valid;
  logic [3:0][2:0] read_bank;
  logic [1:0]      read_slot;
  logic [3:0]      read_count;
  logic            read_last;
  logic [2:0]      read_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= coder_req;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= request_bank;
    read_slot <= coder_slot;
    read_count <= request_count;
    read_last <= request_last;
    read_group <= request_group;
  end

  // vertex operand registers
  logic [3:0]            word_clk;
  logic [3:0][1:0][95:0] vertex;

  for (genvar word = 0; word < 4; word++) begin : g_word
    cpb_clock_gate u_gate (
      .clk(clk),
      .enable(read_valid | rst),
      .test_enable(scan_en),
      .gated_clk(word_clk[word])
    );

    logic [1:0][95:0] pair;

    always_ff @(posedge word_clk[word]) begin
      pair[0] <= vb_rdata[read_bank[word]][95:0];
      pair[1] <= vb_rdata[read_bank[word]][223:128];
    end

    assign vertex[word] = pair;
  end

  // control pipeline from the operand registers to the codes
  logic [4:0]      stage_valid;
  logic [1:0]      operand_slot;
  logic [4:0][3:0] stage_count;
  logic [4:0]      stage_last;
  logic [4:0][2:0] stage_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    operand_slot <= read_slot;
    stage_count <= {stage_count[3:0], read_count};
    stage_last <= {stage_last[3:0], read_last};
    stage_group <= {stage_group[3:0], read_group};
  end

  // 24 axis coders
  logic [7:0][2:0][16:0] window;
  logic [7:0][2:0]       window_sticky;
  logic [7:0][2:0][26:0] unused_frame;
  logic [7:0][2:0][7:0]  unused_frame_exponent;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      cpb_quant_difference u_difference (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .load(stage_valid[3:0]),
        .value(vertex[lane / 2][lane % 2][32 * axis +: 32]),
        .minimum(minimum_copy[operand_slot][axis]),
        .exponent(slot_exp[operand_slot][axis]),
        .frame(unused_frame[lane][axis]),
        .frame_exponent(unused_frame_exponent[lane][axis]),
        .window(window[lane][axis]),
        .window_sticky(window_sticky[lane][axis])
      );
    end
  end

  // round half to even
  logic [7:0][47:0] rounded;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int axis = 0; axis < 3; axis++) begin
        rounded[lane][16 * axis +: 16] = window[lane][axis][16:1]
          + {15'd0, window[lane][axis][0] & (window_sticky[lane][axis] | window[lane][axis][1])};
      end
    end
  end

  logic output_clk;

  cpb_clock_gate u_output_gate (
    .clk(clk),
    .enable(stage_valid[4] | rst),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    code_data <= rounded;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= stage_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    code_count <= stage_count[4];
    output_last <= stage_last[4];
    output_group <= stage_group[4];
  end

  assign code_last = output_last;

endmodule
