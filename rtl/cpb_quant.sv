module cpb_quant #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [3:0]            slot_ready,
  input  logic [3:0][7:0]       slot_vlast,
  input  logic [3:0][2:0][31:0] slot_min,
  input  logic [3:0][2:0][31:0] slot_max,
  input  logic                  slot_free,
  input  logic [1:0]            slot_free_index,
  output logic [3:0]            exp_ready,
  output logic [3:0][2:0][8:0]  slot_exp,
  input  logic [1:0]            box_valid,
  input  logic [1:0][1:0]       box_slot,
  input  logic [1:0]            box_last,
  input  logic [1:0][2:0][31:0] box_min,
  input  logic [1:0][2:0][31:0] box_max,
  input  logic [1:0][3:0][23:0] box_index,
  output logic [1:0]            record_valid,
  output logic [1:0][143:0]     record_data,
  output logic [1:0]            record_last,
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

  logic [3:0][2:0][31:0] minimum_copy;

  cpb_quant_exponent u_exponent (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .slot_ready(slot_ready),
    .slot_min(slot_min),
    .slot_max(slot_max),
    .slot_free(slot_free),
    .slot_free_index(slot_free_index),
    .exp_ready(exp_ready),
    .slot_exp(slot_exp),
    .minimum_copy(minimum_copy)
  );

  cpb_quant_vertex_coder u_vertex_coder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .slot_vlast(slot_vlast),
    .minimum_copy(minimum_copy),
    .slot_exp(slot_exp),
    .issue_last(issue_last),
    .issue_last_slot(issue_last_slot),
    .coder_req(coder_req),
    .coder_slot(coder_slot),
    .coder_quad(coder_quad),
    .vb_rdata(vb_rdata),
    .code_valid(code_valid),
    .code_count(code_count),
    .code_data(code_data),
    .code_last(code_last),
    .code_space(code_space)
  );

  cpb_quant_plane_coder #(
    .BOXES(LANES % 4 == 0 ? 1 : 2)
  ) u_plane_coder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .minimum_copy(minimum_copy),
    .slot_exp(slot_exp),
    .box_valid(box_valid),
    .box_slot(box_slot),
    .box_last(box_last),
    .box_min(box_min),
    .box_max(box_max),
    .box_index(box_index),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_last(record_last)
  );

endmodule
