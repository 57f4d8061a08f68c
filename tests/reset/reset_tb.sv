`timescale 1ns/1ps

module reset_tb;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         ret_ready;
  logic         leaf_valid;
  logic         leaf_last;
  logic [511:0] leaf_data;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [63:0]  scan_out;
  int           failures = 0;

  serpens_cpb dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ret_valid  (1'b0),
    .ret_data   ('0),
    .ret_ready  (ret_ready),
    .leaf_valid (leaf_valid),
    .leaf_last  (leaf_last),
    .leaf_data  (leaf_data),
    .leaf_ready (1'b0),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .csr_req    (1'b0),
    .csr_we     (1'b0),
    .csr_addr   ('0),
    .csr_wdata  ('0),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // func clocks
  always #0.4445 clk = ~clk;
  always #2.0 cfg_clk = ~cfg_clk;

  task automatic expect_level(string name, logic value, logic wanted);
    if (value !== wanted) begin
      $display("RESET FAIL %s is %b, not %b", name, value, wanted);
      failures++;
    end
  endtask

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      $display("RESET FAIL %s is unknown", name);
      failures++;
    end
  endtask

  task automatic sample(string phase);
    expect_known({phase, " leaf_last"}, leaf_last);
    $display("reset %s: ret_ready %b leaf_valid %b leaf_last %b csr_ack %b, unknown bits: leaf_data %0d csr_rdata %0d",
             phase, ret_ready, leaf_valid, leaf_last, csr_ack, $countbits(leaf_data, 'x, 'z), $countbits(csr_rdata, 'x, 'z));
  endtask

  initial begin
    // both resets over four cfg_clk cycles, then release away from the edges
    repeat (4) @(posedge cfg_clk);
    @(negedge clk);
    sample("in reset");
    expect_level("in reset: ret_ready", ret_ready, 1'b0);
    expect_level("in reset: leaf_valid", leaf_valid, 1'b0);
    expect_level("in reset: csr_ack", csr_ack, 1'b0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    repeat (4) @(posedge cfg_clk);
    @(negedge clk);
    sample("after reset");
    expect_level("after reset: ret_ready", ret_ready, 1'b1);
    expect_level("after reset: leaf_valid", leaf_valid, 1'b0);
    expect_level("after reset: csr_ack", csr_ack, 1'b0);

    if (failures == 0) begin
      $display("RESET PASS");
    end else begin
      $error("%0d reset checks failed", failures);
    end
    $finish;
  end

endmodule
