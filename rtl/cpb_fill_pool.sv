module cpb_fill_pool (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              push,
  input  logic [5:0]        push_addr,
  input  logic [3:0]        push_bank,
  input  logic [255:0]      push_data,
  input  logic [3:0]        grant,
  output logic [3:0]        request,
  output logic [3:0][5:0]   bank_addr,
  output logic [3:0][255:0] bank_data,
  output logic              head_valid,
  output logic [1:0]        head_slot,
  output logic              tail_valid,
  output logic [1:0]        tail_slot,
  output logic              room,
  output logic              full_next
);

  logic [3:0]   head_bank;
  logic [3:0]   tail_bank;
  logic [3:0]   tail_request;
  logic [5:0]   head_addr;
  logic [5:0]   tail_addr;
  logic [255:0] head_data;
  logic [255:0] tail_data;
  logic         head_pop;
  logic         tail_pop;
  logic         head_from_tail;
  logic         head_from_push;
  logic         tail_load;
  logic         head_clk;
  logic         tail_clk;

  assign head_valid = |head_bank;
  assign tail_valid = |tail_bank;
  assign head_slot = head_addr[5:4];
  assign tail_slot = tail_addr[5:4];

  // the tail asks for its own bank so that a blocked head does not hold it back
  assign tail_request = tail_bank & ~head_bank;
  assign request = head_bank | tail_request;
  assign head_pop = |(head_bank & grant);
  assign tail_pop = |(tail_request & grant);
  assign room = ~tail_valid | head_pop | tail_pop;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_addr[bank] = head_bank[bank] ? head_addr : tail_addr;
      bank_data[bank] = head_bank[bank] ? head_data : tail_data;
    end
  end

  // queue state
  assign head_from_tail = head_pop & tail_valid & ~tail_pop;
  assign head_from_push = push & (~head_valid | (head_pop & (~tail_valid | tail_pop)));
  assign tail_load = push & ~head_from_push;
  assign full_next = tail_load | (tail_valid & ~tail_pop & ~head_from_tail);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_bank <= '0;
      tail_bank <= '0;
    end else begin
      if (head_from_tail) begin
        head_bank <= tail_bank;
      end else if (head_from_push) begin
        head_bank <= push_bank;
      end else if (head_pop) begin
        head_bank <= '0;
      end
      if (tail_load) begin
        tail_bank <= push_bank;
      end else if (tail_pop || head_from_tail) begin
        tail_bank <= '0;
      end
    end
  end

  // head word
  cpb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_tail | head_from_push | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_tail) begin
      head_addr <= tail_addr;
      head_data <= tail_data;
    end else begin
      head_addr <= push_addr;
      head_data <= push_data;
    end
  end

  // tail word
  cpb_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load | rst),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_addr <= push_addr;
    tail_data <= push_data;
  end

endmodule
