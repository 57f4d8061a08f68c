`timescale 1ns/1ps

module scan_shift_tb;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [63:0]  scan_in = '0;
  logic [63:0]  scan_out;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         ret_ready;
  logic         leaf_valid;
  logic         leaf_last;
  logic [511:0] leaf_data;
  logic [63:0]  pattern = 64'h9e37_79b9_7f4a_7c15;
  int           cycles = 600;

  serpens_cpb dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (1'b0),
    .ret_valid  (1'b0),
    .ret_data   ('0),
    .ret_ready  (ret_ready),
    .leaf_valid (leaf_valid),
    .leaf_last  (leaf_last),
    .leaf_data  (leaf_data),
    .leaf_ready (1'b0),
    .csr_req    (1'b0),
    .csr_we     (1'b0),
    .csr_addr   ('0),
    .csr_wdata  ('0),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // shift clocks
  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  // xorshift pattern, one bit a chain
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = pattern;
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 7);
      pattern = pattern ^ (pattern << 17);
    end
    $finish;
  end

endmodule
