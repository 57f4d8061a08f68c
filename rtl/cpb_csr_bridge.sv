module cpb_csr_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic        request_level;
  logic        request_seen;
  logic        acknowledge_level;
  logic        acknowledge_seen;
  logic        capture;
  logic        answer;
  logic [31:0] hold_data;
  logic        request_clk;
  logic        answer_clk;

  // cfg side
  assign capture = ~cfg_rst & csr_req & ~request_level & ~csr_ack & ~acknowledge_seen;
  assign answer = ~cfg_rst & request_level & acknowledge_seen & ~csr_ack;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_level <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      if (capture) begin
        request_level <= 1'b1;
      end else if (csr_ack && !csr_req) begin
        request_level <= 1'b0;
      end
      if (answer) begin
        csr_ack <= 1'b1;
      end else if (!request_level && !acknowledge_seen) begin
        csr_ack <= 1'b0;
      end
    end
  end

  cpb_clock_gate u_request_gate (
    .clk         (cfg_clk),
    .enable      (capture | cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    reg_we <= csr_we;
    reg_addr <= csr_addr;
    reg_wdata <= csr_wdata;
  end

  cpb_clock_gate u_answer_gate (
    .clk         (cfg_clk),
    .enable      (answer | cfg_rst),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    csr_rdata <= hold_data;
  end

  cpb_sync u_acknowledge_sync (
    .clk (cfg_clk),
    .d   (acknowledge_level),
    .q   (acknowledge_seen)
  );

  // clk side, kept out of the main reset so that an access is neither lost nor repeated
  cpb_sync u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_seen)
  );

  assign reg_req = request_seen & ~acknowledge_level & ~rst;

  always_ff @(posedge clk) begin
    if (reg_req) begin
      acknowledge_level <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_level <= 1'b0;
    end
  end

  // a plain load enable, because a gate enable ORed with rst would overwrite the held read data in a main reset
  always_ff @(posedge clk) begin
    if (reg_req) begin
      hold_data <= reg_rdata;
    end
  end

endmodule
