module cpb_gather_fetch #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [3:0] slot_ready,
  input  logic [3:0] exp_ready,
  input  logic [3:0][6:0] slot_tlast,
  output logic tb_read,
  output logic [5:0] tb_read_addr,
  input  logic [255:0] tb_rdata,
  input  logic take,
  input  logic slot_done,
  output logic group_ready,
  output logic [1:0] group_slot,
  output logic [6:0] group_first,
  output logic [2:0] group_count,
  output logic group_last,
  output logic [1:0] group_credits,
  output logic [3*LANES-1:0] request_valid,
  output logic [3*LANES-1:0][7:0] request_bank,
  output logic [3*LANES-1:0][3:0] request_addr,
  output logic [3*LANES-1:0] request_half,
  output logic [3*LANES-1:0][3*LANES-1:0] same_bank,
  output logic [3*LANES-1:0][3*LANES-1:0] same_word,
  output logic [LANES-1:0][23:0] lane_index
);

  localparam int REQUESTS = 3 * LANES;

  logic active;
  logic previous_done;
  logic [3:0] gathered;
  logic [1:0] gather_slot;
  logic [3:0] last_word;
  logic [1:0] last_low;
  logic [3:0] read_word;
  logic read_done;
  logic in_flight;
  logic valid_a;
  logic valid_b;
  logic [255:0] word_a;
  logic [255:0] word_b;
  logic [6:0] next_triangle;
  logic [6:0] remaining;

  typedef struct packed {
    logic last;
    logic [2:0] count;
    logic [1:0] credits;
    logic spans;
    logic leaves_word;
  } extent_t;

  extent_t extent;

  logic start;
  logic [1:0] occupancy;
  logic [6:0] after_group;
  logic shift;
  logic finish;
  logic kept_a;
  logic kept_b;
  logic load_a;
  logic load_b;
  logic gated_clk_a;
  logic gated_clk_b;

  // slot start and triangle buffer reads
  // a slot stays ready until its leaf has left, so each fill is started once
  assign start = !active && previous_done && slot_ready[gather_slot] && exp_ready[gather_slot] && !gathered[gather_slot];
  assign occupancy = 2'(valid_a) + 2'(valid_b) + 2'(in_flight);
  assign tb_read = start || (active && !read_done && occupancy < 2'd2);
  assign tb_read_addr = {gather_slot, start ? 4'd0 : read_word};

  // group extent, measured one group ahead to keep it off the take path
  function automatic extent_t measure(input logic [6:0] first, input logic [6:0] left, input logic [1:0] final_low);
    extent_t result;
    logic [5:0] after;
    result.last = left < 7'(LANES);
    result.count = result.last ? 3'(left + 7'd1) : 3'(LANES);
    after = 6'((8'(first) + 8'(result.count)) >> 2);
    result.spans = 4'((first + 7'(result.count) - 7'd1) >> 3) != first[6:3];
    result.leaves_word = after[5:1] != 5'(first[6:3]);
    result.credits = 2'(after - 6'(first[6:2])) + 2'(result.last && final_low != 2'd3);
    return result;
  endfunction

  assign group_last = extent.last;
  assign group_count = extent.count;
  assign group_credits = extent.credits;
  assign group_ready = active && valid_a && (!extent.spans || valid_b);
  assign group_slot = gather_slot;
  assign group_first = next_triangle;
  assign after_group = next_triangle + 7'(extent.count);

  // lane decode
  logic [15:0][31:0] triplets;
  logic [REQUESTS-1:0][6:0] word;
  logic [REQUESTS-1:0][2:0] bank_number;

  assign triplets = {word_b, word_a};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] triplet;
      logic lane_valid;
      triplet = triplets[4'(next_triangle[2:0]) + 4'(lane)];
      lane_valid = 3'(lane) < group_count;
      lane_index[lane] = lane_valid ? triplet[23:0] : 24'd0;
      for (int corner = 0; corner < 3; corner++) begin
        logic [7:0] vertex;
        int request;
        request = 3 * lane + corner;
        vertex = triplet[8*corner +: 8];
        word[request] = vertex[7:1];
        bank_number[request] = vertex[3:1] + vertex[6:4] + {vertex[5:4], 1'b0};
        request_valid[request] = lane_valid;
        request_bank[request] = 8'd1 << bank_number[request];
        request_addr[request] = vertex[7:4];
        request_half[request] = vertex[0];
      end
    end
  end

  // pairwise matches against lower-numbered requests
  always_comb begin
    same_bank = '0;
    same_word = '0;
    for (int high = 1; high < REQUESTS; high++) begin
      for (int low = 0; low < high; low++) begin
        same_bank[high][low] = bank_number[high] == bank_number[low];
        same_word[high][low] = word[high] == word[low];
      end
    end
  end

  // slot sequencing
  assign finish = take && group_last;
  assign shift = take && extent.leaves_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      previous_done <= 1'b1;
      gathered <= '0;
      gather_slot <= 2'd0;
      read_done <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= tb_read;
      if (start) begin
        active <= 1'b1;
        read_done <= slot_tlast[gather_slot][6:3] == 4'd0;
      end else if (finish) begin
        active <= 1'b0;
        gather_slot <= gather_slot + 2'd1;
      end else if (tb_read && read_word == last_word) begin
        read_done <= 1'b1;
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (!slot_ready[slot]) begin
          gathered[slot] <= 1'b0;
        end
      end
      if (start) begin
        gathered[gather_slot] <= 1'b1;
      end
      if (finish) begin
        previous_done <= 1'b0;
      end else if (slot_done) begin
        previous_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_word <= slot_tlast[gather_slot][6:3];
      last_low <= slot_tlast[gather_slot][1:0];
      read_word <= 4'd1;
      next_triangle <= 7'd0;
      remaining <= slot_tlast[gather_slot];
      extent <= measure(7'd0, slot_tlast[gather_slot], slot_tlast[gather_slot][1:0]);
    end else begin
      if (tb_read) begin
        read_word <= read_word + 4'd1;
      end
      if (take) begin
        next_triangle <= after_group;
        remaining <= remaining - 7'(extent.count);
        extent <= measure(after_group, remaining - 7'(extent.count), last_low);
      end
    end
  end

  // two-word buffer, read data land behind any word kept by a shift
  assign kept_a = shift ? valid_b : valid_a;
  assign kept_b = shift ? 1'b0 : valid_b;
  assign load_a = shift || (in_flight && !valid_a) || rst;
  assign load_b = in_flight || rst;

  always_ff @(posedge clk) begin
    if (rst || finish) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
    end else begin
      valid_a <= kept_a || in_flight;
      valid_b <= kept_b || (in_flight && kept_a);
    end
  end

  cpb_clock_gate u_gate_a (
    .clk(clk),
    .enable(load_a),
    .test_enable(scan_en),
    .gated_clk(gated_clk_a)
  );

  cpb_clock_gate u_gate_b (
    .clk(clk),
    .enable(load_b),
    .test_enable(scan_en),
    .gated_clk(gated_clk_b)
  );

  always_ff @(posedge gated_clk_a) begin
    word_a <= (shift && valid_b) ? word_b : tb_rdata;
  end

  always_ff @(posedge gated_clk_b) begin
    word_b <= tb_rdata;
  end

  // a read never overlaps a full buffer
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_flight && valid_a && valid_b));
    end
  end

endmodule
