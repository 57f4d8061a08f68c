module serpens_cpb #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ret_valid,
  input  logic [511:0] ret_data,
  output logic         ret_ready,
  output logic         leaf_valid,
  output logic         leaf_last,
  output logic [511:0] leaf_data,
  input  logic         leaf_ready,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // scan_in is connected when the chains are stitched after placement
  input  logic [63:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [63:0]  scan_out
);

  logic                               rst;
  logic                               cfg_rst;

  logic [7:0]                         vb_write_req;
  logic [7:0][5:0]                    vb_write_addr;
  logic [7:0][255:0]                  vb_write_data;
  logic [7:0]                         vb_write_grant;
  logic                               tb_write_req;
  logic [5:0]                         tb_write_addr;
  logic [255:0]                       tb_write_data;
  logic                               tb_write_grant;
  logic [3:0]                         slot_ready;
  logic [3:0]                         slot_busy;
  logic [3:0][31:0]                   slot_id;
  logic [3:0][7:0]                    slot_vlast;
  logic [3:0][6:0]                    slot_tlast;
  logic [3:0]                         slot_error;
  logic [3:0][2:0][31:0]              slot_min;
  logic [3:0][2:0][31:0]              slot_max;
  logic                               slot_free;
  logic [1:0]                         slot_free_index;

  logic [7:0]                         vb_ce;
  logic [7:0]                         vb_we;
  logic [7:0][5:0]                    vb_addr;
  logic [7:0][255:0]                  vb_wdata;
  logic [7:0][255:0]                  vb_rdata;
  logic                               tb_ce;
  logic                               tb_we;
  logic [5:0]                         tb_addr;
  logic [255:0]                       tb_wdata;
  logic [255:0]                       tb_rdata;

  logic [3:0]                         exp_ready;
  logic [3:0][2:0][8:0]               slot_exp;
  logic                               coder_req;
  logic [1:0]                         coder_slot;
  logic [4:0]                         coder_quad;
  logic                               issue_last;
  logic [1:0]                         issue_last_slot;
  logic                               group_valid;
  logic [1:0]                         group_slot;
  logic [6:0]                         group_first;
  logic [2:0]                         group_count;
  logic                               group_last;
  logic [LANES-1:0][2:0][2:0][31:0]   group_corner;
  logic [LANES-1:0][23:0]             group_index;
  logic [1:0]                         credit_return;

  logic [1:0]                         box_valid;
  logic [1:0][1:0]                    box_slot;
  logic [1:0]                         box_last;
  logic [1:0][2:0][31:0]              box_min;
  logic [1:0][2:0][31:0]              box_max;
  logic [1:0][3:0][23:0]              box_index;

  logic [1:0]                         record_valid;
  logic [1:0][143:0]                  record_data;
  logic [1:0]                         record_last;
  logic                               code_valid;
  logic [3:0]                         code_count;
  logic [7:0][47:0]                   code_data;
  logic                               code_last;
  logic [5:0]                         code_space;

  logic                               reg_req;
  logic                               reg_we;
  logic [15:0]                        reg_addr;
  logic [31:0]                        reg_wdata;
  logic [31:0]                        reg_rdata;

  logic                               event_cluster;
  logic                               event_index_error;
  logic                               event_leaf;
  logic                               event_replay;
  logic                               event_stall;
  logic                               event_coder;
  logic                               event_credit_wait;

  // registered resets
  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst <= ~cfg_rst_n;
  end

  assign scan_out = '0;

  cpb_fill u_fill (
    .clk               (clk),
    .rst               (rst),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ret_valid         (ret_valid),
    .ret_data          (ret_data),
    .ret_ready         (ret_ready),
    .vb_write_req      (vb_write_req),
    .vb_write_addr     (vb_write_addr),
    .vb_write_data     (vb_write_data),
    .vb_write_grant    (vb_write_grant),
    .tb_write_req      (tb_write_req),
    .tb_write_addr     (tb_write_addr),
    .tb_write_data     (tb_write_data),
    .tb_write_grant    (tb_write_grant),
    .slot_ready        (slot_ready),
    .slot_busy         (slot_busy),
    .slot_id           (slot_id),
    .slot_vlast        (slot_vlast),
    .slot_tlast        (slot_tlast),
    .slot_error        (slot_error),
    .slot_min          (slot_min),
    .slot_max          (slot_max),
    .slot_free         (slot_free),
    .slot_free_index   (slot_free_index),
    .event_cluster     (event_cluster),
    .event_index_error (event_index_error)
  );

  cpb_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .slot_ready        (slot_ready),
    .exp_ready         (exp_ready),
    .slot_tlast        (slot_tlast),
    .vb_ce             (vb_ce),
    .vb_we             (vb_we),
    .vb_addr           (vb_addr),
    .vb_wdata          (vb_wdata),
    .vb_rdata          (vb_rdata),
    .tb_ce             (tb_ce),
    .tb_we             (tb_we),
    .tb_addr           (tb_addr),
    .tb_wdata          (tb_wdata),
    .tb_rdata          (tb_rdata),
    .vb_write_req      (vb_write_req),
    .vb_write_addr     (vb_write_addr),
    .vb_write_data     (vb_write_data),
    .vb_write_grant    (vb_write_grant),
    .tb_write_req      (tb_write_req),
    .tb_write_addr     (tb_write_addr),
    .tb_write_data     (tb_write_data),
    .tb_write_grant    (tb_write_grant),
    .coder_req         (coder_req),
    .coder_slot        (coder_slot),
    .coder_quad        (coder_quad),
    .issue_last        (issue_last),
    .issue_last_slot   (issue_last_slot),
    .group_valid       (group_valid),
    .group_slot        (group_slot),
    .group_first       (group_first),
    .group_count       (group_count),
    .group_last        (group_last),
    .group_corner      (group_corner),
    .group_index       (group_index),
    .credit_return     (credit_return),
    .event_replay      (event_replay),
    .event_coder       (event_coder),
    .event_credit_wait (event_credit_wait)
  );

  cpb_bounds #(
    .LANES (LANES)
  ) u_bounds (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .group_valid  (group_valid),
    .group_slot   (group_slot),
    .group_first  (group_first),
    .group_count  (group_count),
    .group_last   (group_last),
    .group_corner (group_corner),
    .group_index  (group_index),
    .box_valid    (box_valid),
    .box_slot     (box_slot),
    .box_last     (box_last),
    .box_min      (box_min),
    .box_max      (box_max),
    .box_index    (box_index)
  );

  cpb_quant #(
    .LANES(LANES)
  ) u_quant (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slot_ready      (slot_ready),
    .slot_vlast      (slot_vlast),
    .slot_min        (slot_min),
    .slot_max        (slot_max),
    .slot_free       (slot_free),
    .slot_free_index (slot_free_index),
    .exp_ready       (exp_ready),
    .slot_exp        (slot_exp),
    .box_valid       (box_valid),
    .box_slot        (box_slot),
    .box_last        (box_last),
    .box_min         (box_min),
    .box_max         (box_max),
    .box_index       (box_index),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_last     (record_last),
    .issue_last      (issue_last),
    .issue_last_slot (issue_last_slot),
    .coder_req       (coder_req),
    .coder_slot      (coder_slot),
    .coder_quad      (coder_quad),
    .vb_rdata        (vb_rdata),
    .code_valid      (code_valid),
    .code_count      (code_count),
    .code_data       (code_data),
    .code_last       (code_last),
    .code_space      (code_space)
  );

  cpb_pack u_pack (
    .clk             (clk),
    .rst             (rst),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot_ready      (slot_ready),
    .exp_ready       (exp_ready),
    .slot_id         (slot_id),
    .slot_vlast      (slot_vlast),
    .slot_tlast      (slot_tlast),
    .slot_error      (slot_error),
    .slot_min        (slot_min),
    .slot_exp        (slot_exp),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_last     (record_last),
    .code_valid      (code_valid),
    .code_count      (code_count),
    .code_data       (code_data),
    .code_last       (code_last),
    .code_space      (code_space),
    .credit_return   (credit_return),
    .leaf_valid      (leaf_valid),
    .leaf_last       (leaf_last),
    .leaf_data       (leaf_data),
    .leaf_ready      (leaf_ready),
    .slot_free       (slot_free),
    .slot_free_index (slot_free_index),
    .event_leaf      (event_leaf),
    .event_stall     (event_stall)
  );

  cpb_csr_bridge u_csr_bridge (
    .cfg_clk   (cfg_clk),
    .cfg_rst   (cfg_rst),
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  cpb_csr #(
    .LANES (LANES)
  ) u_csr (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .slot_busy         (slot_busy),
    .slot_ready        (slot_ready),
    .event_cluster     (event_cluster),
    .event_index_error (event_index_error),
    .event_leaf        (event_leaf),
    .event_replay      (event_replay),
    .event_stall       (event_stall),
    .event_coder       (event_coder),
    .event_credit_wait (event_credit_wait)
  );

  // vertex banks and triangle buffer
  cpb_sram_64x256 u_vb0 (
    .clk   (clk),
    .ce    (vb_ce[0]),
    .we    (vb_we[0]),
    .addr  (vb_addr[0]),
    .wdata (vb_wdata[0]),
    .rdata (vb_rdata[0])
  );

  cpb_sram_64x256 u_vb1 (
    .clk   (clk),
    .ce    (vb_ce[1]),
    .we    (vb_we[1]),
    .addr  (vb_addr[1]),
    .wdata (vb_wdata[1]),
    .rdata (vb_rdata[1])
  );

  cpb_sram_64x256 u_vb2 (
    .clk   (clk),
    .ce    (vb_ce[2]),
    .we    (vb_we[2]),
    .addr  (vb_addr[2]),
    .wdata (vb_wdata[2]),
    .rdata (vb_rdata[2])
  );

  cpb_sram_64x256 u_vb3 (
    .clk   (clk),
    .ce    (vb_ce[3]),
    .we    (vb_we[3]),
    .addr  (vb_addr[3]),
    .wdata (vb_wdata[3]),
    .rdata (vb_rdata[3])
  );

  cpb_sram_64x256 u_vb4 (
    .clk   (clk),
    .ce    (vb_ce[4]),
    .we    (vb_we[4]),
    .addr  (vb_addr[4]),
    .wdata (vb_wdata[4]),
    .rdata (vb_rdata[4])
  );

  cpb_sram_64x256 u_vb5 (
    .clk   (clk),
    .ce    (vb_ce[5]),
    .we    (vb_we[5]),
    .addr  (vb_addr[5]),
    .wdata (vb_wdata[5]),
    .rdata (vb_rdata[5])
  );

  cpb_sram_64x256 u_vb6 (
    .clk   (clk),
    .ce    (vb_ce[6]),
    .we    (vb_we[6]),
    .addr  (vb_addr[6]),
    .wdata (vb_wdata[6]),
    .rdata (vb_rdata[6])
  );

  cpb_sram_64x256 u_vb7 (
    .clk   (clk),
    .ce    (vb_ce[7]),
    .we    (vb_we[7]),
    .addr  (vb_addr[7]),
    .wdata (vb_wdata[7]),
    .rdata (vb_rdata[7])
  );

  cpb_sram_64x256 u_tb (
    .clk   (clk),
    .ce    (tb_ce),
    .we    (tb_we),
    .addr  (tb_addr),
    .wdata (tb_wdata),
    .rdata (tb_rdata)
  );

endmodule
