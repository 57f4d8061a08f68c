module cpb_gather_scheduler #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic take,
  input  logic [1:0] next_slot,
  input  logic [6:0] next_first,
  input  logic [2:0] next_count,
  input  logic next_last,
  input  logic [3*LANES-1:0] next_valid,
  input  logic [3*LANES-1:0][7:0] next_bank,
  input  logic [3*LANES-1:0][3:0] next_addr,
  input  logic [3*LANES-1:0] next_half,
  input  logic [3*LANES-1:0][3*LANES-1:0] next_same_bank,
  input  logic [3*LANES-1:0][3*LANES-1:0] next_same_word,
  input  logic [LANES-1:0][23:0] next_index,
  input  logic [7:0] coder_hold,
  output logic free,
  output logic leave,
  output logic replay,
  output logic [7:0] bank_want,
  output logic [7:0][5:0] bank_addr,
  output logic [3*LANES-1:0] grant,
  output logic [3*LANES-1:0][7:0] request_bank,
  output logic [3*LANES-1:0] request_half,
  output logic [1:0] group_slot,
  output logic [6:0] group_first,
  output logic [2:0] group_count,
  output logic group_last,
  output logic [LANES-1:0][23:0] group_index
);

  localparam int REQUESTS = 3 * LANES;

  logic busy;
  logic [REQUESTS-1:0] pending;
  logic [REQUESTS-1:0][3:0] request_addr;
  logic [REQUESTS-1:0][REQUESTS-1:0] same_bank;
  logic [REQUESTS-1:0][REQUESTS-1:0] same_word;

  logic [REQUESTS-1:0] leader;
  logic [REQUESTS-1:0] served;
  logic [REQUESTS-1:0] available;
  logic [REQUESTS-1:0] remaining;
  logic done;
  logic gated_clk;

  // staged group register
  cpb_clock_gate u_gate (
    .clk(clk),
    .enable(take || rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    group_slot <= next_slot;
    group_first <= next_first;
    group_count <= next_count;
    group_last <= next_last;
    group_index <= next_index;
    request_bank <= next_bank;
    request_addr <= next_addr;
    request_half <= next_half;
    same_bank <= next_same_bank;
    same_word <= next_same_word;
  end

  // grant the lowest pending request in each free bank, and every request for its word
  always_comb begin
    for (int request = 0; request < REQUESTS; request++) begin
      leader[request] = pending[request] && !(|(pending & same_bank[request]));
      available[request] = !(|(request_bank[request] & coder_hold));
    end
    for (int request = 0; request < REQUESTS; request++) begin
      served[request] = leader[request] || (|(leader & same_word[request]));
    end
  end

  assign grant = pending & available & served;
  assign remaining = pending & ~grant;
  assign done = !(|remaining);
  assign free = !busy || done;
  assign leave = busy && done;
  assign replay = busy && !done;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      pending <= '0;
    end else if (take) begin
      busy <= 1'b1;
      pending <= next_valid;
    end else begin
      busy <= busy && !done;
      pending <= remaining;
    end
  end

  // bank read requests and word addresses
  always_comb begin
    bank_want = '0;
    for (int bank = 0; bank < 8; bank++) begin
      logic [3:0] address;
      address = '0;
      for (int request = 0; request < REQUESTS; request++) begin
        bank_want[bank] = bank_want[bank] || (pending[request] && request_bank[request][bank]);
        address = address | ({4{leader[request] && request_bank[request][bank]}} & request_addr[request]);
      end
      bank_addr[bank] = {group_slot, address};
    end
  end

endmodule
