module cpb_csr #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic [3:0]  slot_busy,
  input  logic [3:0]  slot_ready,
  input  logic        event_cluster,
  input  logic        event_index_error,
  input  logic        event_leaf,
  input  logic        event_replay,
  input  logic        event_stall,
  input  logic        event_coder,
  input  logic        event_credit_wait
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_ERROR = 16'h000C;
  localparam logic [15:0] ADDRESS_COUNTER = 16'h0010;
  localparam int COUNTERS = 6;

  logic                        count_enable;
  logic                        index_error;
  logic [COUNTERS-1:0]         counter_event;
  logic [COUNTERS-1:0][31:0]   counter;
  logic                        write;

  assign write = reg_req & reg_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_enable <= 1'b1;
      index_error <= 1'b0;
    end else begin
      if (write && reg_addr == ADDRESS_CONTROL) begin
        count_enable <= reg_wdata[0];
      end
      if (event_index_error) begin
        index_error <= 1'b1;
      end else if (write && reg_addr == ADDRESS_ERROR && reg_wdata[0]) begin
        index_error <= 1'b0;
      end
    end
  end

  // counters in address order
  assign counter_event = {event_credit_wait, event_coder, event_stall, event_replay, event_leaf, event_cluster};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_write;
    logic        counter_step;
    logic        counter_clk;
    logic [31:0] count;

    assign counter_write = write & (reg_addr == ADDRESS_COUNTER + 16'(4 * index));
    assign counter_step = count_enable & counter_event[index];

    cpb_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_write | counter_step | rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count <= '0;
      end else if (counter_write) begin
        count <= reg_wdata;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[index] = count;
  end

  // read data from the values before the edge
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDRESS_ID: reg_rdata = 32'h43504200 + 32'(LANES);
      ADDRESS_CONTROL: reg_rdata = {31'd0, count_enable};
      ADDRESS_STATUS: reg_rdata = {24'd0, slot_ready, slot_busy};
      ADDRESS_ERROR: reg_rdata = {31'd0, index_error};
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (reg_addr == ADDRESS_COUNTER + 16'(4 * index)) begin
            reg_rdata = counter[index];
          end
        end
      end
    endcase
  end

endmodule
