module cpb_gather_crossbar #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [3*LANES-1:0] grant,
  input  logic [3*LANES-1:0][7:0] grant_bank,
  input  logic [3*LANES-1:0] grant_half,
  input  logic [7:0][255:0] vb_rdata,
  input  logic leave,
  input  logic [1:0] leave_slot,
  input  logic [6:0] leave_first,
  input  logic [2:0] leave_count,
  input  logic leave_last,
  input  logic [LANES-1:0][23:0] leave_index,
  output logic group_valid,
  output logic [1:0] group_slot,
  output logic [6:0] group_first,
  output logic [2:0] group_count,
  output logic group_last,
  output logic [LANES-1:0][2:0][2:0][31:0] group_corner,
  output logic [LANES-1:0][23:0] group_index
);

  localparam int REQUESTS = 3 * LANES;

  logic [REQUESTS-1:0] load;
  logic [REQUESTS-1:0][7:0] select_bank;
  logic [REQUESTS-1:0] select_half;
  logic [REQUESTS-1:0][95:0] operand;
  logic [REQUESTS-1:0] gated_clk_operand;

  // read data return one cycle after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      load <= '0;
    end else begin
      load <= grant;
    end
  end

  always_ff @(posedge clk) begin
    select_bank <= grant_bank;
    select_half <= grant_half;
  end

  // lane operand registers
  for (genvar request = 0; request < REQUESTS; request++) begin : g_operand
    logic [95:0] routed;

    always_comb begin
      logic [255:0] word;
      word = '0;
      for (int bank = 0; bank < 8; bank++) begin
        word = word | ({256{select_bank[request][bank]}} & vb_rdata[bank]);
      end
      routed = select_half[request] ? word[223:128] : word[95:0];
    end

    cpb_clock_gate u_gate (
      .clk(clk),
      .enable(load[request] || rst),
      .test_enable(scan_en),
      .gated_clk(gated_clk_operand[request])
    );

    always_ff @(posedge gated_clk_operand[request]) begin
      operand[request] <= routed;
    end

    assign group_corner[request / 3][request % 3] = operand[request];
  end

  // group fields follow the last grant by two cycles
  logic arrived;
  logic [1:0] arrived_slot;
  logic [6:0] arrived_first;
  logic [2:0] arrived_count;
  logic arrived_last;
  logic [LANES-1:0][23:0] arrived_index;
  logic gated_clk_leave;
  logic gated_clk_arrived;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      arrived <= leave;
      group_valid <= arrived;
    end
  end

  cpb_clock_gate u_gate_leave (
    .clk(clk),
    .enable(leave || rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk_leave)
  );

  cpb_clock_gate u_gate_arrived (
    .clk(clk),
    .enable(arrived || rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk_arrived)
  );

  always_ff @(posedge gated_clk_leave) begin
    arrived_slot <= leave_slot;
    arrived_first <= leave_first;
    arrived_count <= leave_count;
    arrived_last <= leave_last;
    arrived_index <= leave_index;
  end

  always_ff @(posedge gated_clk_arrived) begin
    group_slot <= arrived_slot;
    group_first <= arrived_first;
    group_count <= arrived_count;
    group_last <= arrived_last;
    group_index <= arrived_index;
  end

endmodule
