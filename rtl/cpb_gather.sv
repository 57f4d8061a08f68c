module cpb_gather #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [3:0] slot_ready,
  input  logic [3:0] exp_ready,
  input  logic [3:0][6:0] slot_tlast,
  output logic [7:0] vb_ce,
  output logic [7:0] vb_we,
  output logic [7:0][5:0] vb_addr,
  output logic [7:0][255:0] vb_wdata,
  input  logic [7:0][255:0] vb_rdata,
  output logic tb_ce,
  output logic tb_we,
  output logic [5:0] tb_addr,
  output logic [255:0] tb_wdata,
  input  logic [255:0] tb_rdata,
  input  logic [7:0] vb_write_req,
  input  logic [7:0][5:0] vb_write_addr,
  input  logic [7:0][255:0] vb_write_data,
  output logic [7:0] vb_write_grant,
  input  logic tb_write_req,
  input  logic [5:0] tb_write_addr,
  input  logic [255:0] tb_write_data,
  output logic tb_write_grant,
  input  logic coder_req,
  input  logic [1:0] coder_slot,
  input  logic [4:0] coder_quad,
  output logic issue_last,
  output logic [1:0] issue_last_slot,
  output logic group_valid,
  output logic [1:0] group_slot,
  output logic [6:0] group_first,
  output logic [2:0] group_count,
  output logic group_last,
  output logic [LANES-1:0][2:0][2:0][31:0] group_corner,
  output logic [LANES-1:0][23:0] group_index,
  input  logic [1:0] credit_return,
  output logic event_replay,
  output logic event_coder,
  output logic event_credit_wait
);

  localparam int REQUESTS = 3 * LANES;
  localparam logic [4:0] CREDITS = 5'd18;

  logic tb_read;
  logic [5:0] tb_read_addr;
  logic take;
  logic next_ready;
  logic [1:0] next_slot;
  logic [6:0] next_first;
  logic [2:0] next_count;
  logic next_last;
  logic [1:0] next_credits;
  logic [REQUESTS-1:0] next_valid;
  logic [REQUESTS-1:0][7:0] next_bank;
  logic [REQUESTS-1:0][3:0] next_addr;
  logic [REQUESTS-1:0] next_half;
  logic [REQUESTS-1:0][REQUESTS-1:0] next_same_bank;
  logic [REQUESTS-1:0][REQUESTS-1:0] next_same_word;
  logic [LANES-1:0][23:0] next_index;

  logic [7:0] coder_hold;
  logic [5:0] coder_addr;
  logic scheduler_free;
  logic leave;
  logic replay;
  logic [7:0] bank_want;
  logic [7:0][5:0] bank_addr;
  logic [REQUESTS-1:0] grant;
  logic [REQUESTS-1:0][7:0] grant_bank;
  logic [REQUESTS-1:0] grant_half;
  logic [1:0] leave_slot;
  logic [6:0] leave_first;
  logic [2:0] leave_count;
  logic leave_last;
  logic [LANES-1:0][23:0] leave_index;

  logic [4:0] credits;
  logic credit_ok;
  logic [1:0] credit_taken;
  logic [6:0] credit_total;

  cpb_gather_fetch #(
    .LANES(LANES)
  ) u_fetch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .slot_ready(slot_ready),
    .exp_ready(exp_ready),
    .slot_tlast(slot_tlast),
    .tb_read(tb_read),
    .tb_read_addr(tb_read_addr),
    .tb_rdata(tb_rdata),
    .take(take),
    .slot_done(issue_last),
    .group_ready(next_ready),
    .group_slot(next_slot),
    .group_first(next_first),
    .group_count(next_count),
    .group_last(next_last),
    .group_credits(next_credits),
    .request_valid(next_valid),
    .request_bank(next_bank),
    .request_addr(next_addr),
    .request_half(next_half),
    .same_bank(next_same_bank),
    .same_word(next_same_word),
    .lane_index(next_index)
  );

  cpb_gather_scheduler #(
    .LANES(LANES)
  ) u_scheduler (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .take(take),
    .next_slot(next_slot),
    .next_first(next_first),
    .next_count(next_count),
    .next_last(next_last),
    .next_valid(next_valid),
    .next_bank(next_bank),
    .next_addr(next_addr),
    .next_half(next_half),
    .next_same_bank(next_same_bank),
    .next_same_word(next_same_word),
    .next_index(next_index),
    .coder_hold(coder_hold),
    .free(scheduler_free),
    .leave(leave),
    .replay(replay),
    .bank_want(bank_want),
    .bank_addr(bank_addr),
    .grant(grant),
    .request_bank(grant_bank),
    .request_half(grant_half),
    .group_slot(leave_slot),
    .group_first(leave_first),
    .group_count(leave_count),
    .group_last(leave_last),
    .group_index(leave_index)
  );

  cpb_gather_crossbar #(
    .LANES(LANES)
  ) u_crossbar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .grant(grant),
    .grant_bank(grant_bank),
    .grant_half(grant_half),
    .vb_rdata(vb_rdata),
    .leave(leave),
    .leave_slot(leave_slot),
    .leave_first(leave_first),
    .leave_count(leave_count),
    .leave_last(leave_last),
    .leave_index(leave_index),
    .group_valid(group_valid),
    .group_slot(group_slot),
    .group_first(group_first),
    .group_count(group_count),
    .group_last(group_last),
    .group_corner(group_corner),
    .group_index(group_index)
  );

  assign issue_last = leave && leave_last;
  assign issue_last_slot = leave_slot;

  // vertex coder banks, words 4q to 4q+3 share one address
  always_comb begin
    logic [7:0] quad_banks;
    logic [2:0] rotation;
    quad_banks = coder_quad[0] ? 8'hf0 : 8'h0f;
    rotation = coder_quad[3:1] + {coder_quad[2:1], 1'b0};
    coder_hold = coder_req ? 8'((16'({quad_banks, quad_banks}) << rotation) >> 8) : 8'd0;
  end

  assign coder_addr = {coder_slot, coder_quad[4:1]};

  // bank ports, coder first, then the scheduler, then fill
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      vb_write_grant[bank] = vb_write_req[bank] && !coder_hold[bank] && !bank_want[bank];
      vb_ce[bank] = coder_hold[bank] || bank_want[bank] || vb_write_req[bank];
      vb_we[bank] = vb_write_grant[bank];
      if (coder_hold[bank]) begin
        vb_addr[bank] = coder_addr;
      end else if (bank_want[bank]) begin
        vb_addr[bank] = bank_addr[bank];
      end else begin
        vb_addr[bank] = vb_write_addr[bank];
      end
    end
  end

  assign vb_wdata = vb_write_data;

  // triangle buffer port
  assign tb_write_grant = tb_write_req && !tb_read;
  assign tb_ce = tb_read || tb_write_req;
  assign tb_we = tb_write_grant;
  assign tb_addr = tb_read ? tb_read_addr : tb_write_addr;
  assign tb_wdata = tb_write_data;

  // record credits
  assign credit_ok = credits >= 5'(next_credits);
  assign take = next_ready && scheduler_free && credit_ok;
  assign credit_taken = take ? next_credits : 2'd0;
  assign credit_total = 7'(credits) + 7'(credit_return);

  // both sums are formed ahead of take, which arrives late from the scheduler
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS;
    end else if (take) begin
      credits <= 5'(credit_total - 7'(next_credits));
    end else begin
      credits <= 5'(credit_total);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (credit_total >= 7'(credit_taken));
      assert (credit_total - 7'(credit_taken) <= 7'(CREDITS));
    end
  end

  // counter events, registered to keep the scheduler path short
  always_ff @(posedge clk) begin
    if (rst) begin
      event_replay <= 1'b0;
      event_coder <= 1'b0;
      event_credit_wait <= 1'b0;
    end else begin
      event_replay <= replay;
      event_coder <= coder_req;
      event_credit_wait <= next_ready && scheduler_free && !credit_ok;
    end
  end

endmodule
