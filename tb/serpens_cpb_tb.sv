module serpens_cpb_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam int DEPTH = 8000;
  localparam int MAX_CLUSTERS = 2700;
  localparam int LEAF_TIMEOUT = 5000;
  localparam longint RUN_LIMIT = 300000;
  localparam int CSR_TIMEOUT = 100;

  // this phase keeps every cfg_clk edge 0.2 ps or more away from the edges of a 0.889 ns clk, so no two edges race
  localparam real CFG_HALF_PERIOD = 2.0;
  localparam real CFG_PHASE = 1.3703;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_ERROR = 16'h000C;
  localparam logic [15:0] ADDR_CLUSTERS = 16'h0010;
  localparam logic [15:0] ADDR_LEAVES = 16'h0014;
  localparam logic [15:0] ADDR_REPLAYS = 16'h0018;
  localparam logic [15:0] ADDR_STALLS = 16'h001C;
  localparam logic [15:0] ADDR_CODER = 16'h0020;
  localparam logic [15:0] ADDR_CREDIT_WAITS = 16'h0024;
  localparam logic [31:0] STALLS_BASE = 32'h7FFF_FF80;

  localparam byte KIND_HEADER = 0;
  localparam byte KIND_VERTEX = 1;
  localparam byte KIND_INDEX = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ret_valid = 1'b0;
  logic [511:0] ret_data = '0;
  logic ret_ready;
  logic leaf_valid;
  logic leaf_last;
  logic [511:0] leaf_data;
  logic leaf_ready = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic [63:0] scan_in = '0;
  logic [63:0] scan_out;

  serpens_cpb dut (
    .clk(clk),
    .rst_n(rst_n),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .ret_ready(ret_ready),
    .leaf_valid(leaf_valid),
    .leaf_last(leaf_last),
    .leaf_data(leaf_data),
    .leaf_ready(leaf_ready),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 0.889;
  real clk_high = 0.444;
  real clk_low = 0.445;
  int failures = 0;

  // vectors
  logic [515:0] ret_mem [DEPTH];
  logic [515:0] leaf_mem [DEPTH];
  byte line_kind [DEPTH];
  int ret_start [MAX_CLUSTERS + 1];
  int leaf_start [MAX_CLUSTERS + 1];
  int clusters = 0;
  int ret_lines = 0;
  int leaf_lines = 0;
  int first_vertex_end = 0;

  // main reset tracking
  longint cycle = 0;
  bit main_reset_seen = 1'b0;
  bit main_reset_edge = 1'b0;
  bit main_reset_edge_before = 1'b0;

  // return source
  bit source_on = 1'b0;
  int source_stop = 0;
  int gap_percent = 0;
  int long_gap_mille = 0;
  int source_gap_left = 0;
  int unsigned source_random = 1;
  int ret_next = 0;
  bit ret_transfer = 1'b0;
  int headers_taken = 0;
  int ret_wait_cycles = 0;
  int vertex_wait_cycles = 0;
  int first_cluster_waits = 0;

  // leaf sink
  bit sink_on = 1'b0;
  bit sink_hold = 1'b0;
  int stall_percent = 0;
  int long_stall_mille = 0;
  int stall_left = 0;
  int unsigned sink_random = 2;
  int leaf_next = 0;
  int leaf_cluster = 0;
  int leaves_since_reset = 0;
  bit error_since_reset = 1'b0;
  int stall_cycles = 0;
  int dropped_leaves = 0;
  bit leaf_waiting = 1'b0;
  logic [512:0] leaf_waiting_beat = '0;
  longint leaf_end [MAX_CLUSTERS];
  longint last_progress = 0;
  int cluster_target = 0;

  // register port tracking
  int unsigned test_random = 3;
  bit cfg_armed = 1'b0;
  int cfg_reset_edges = 0;
  bit cfg_req_edge = 1'b0;
  logic csr_ack_before = 1'b0;
  logic [31:0] csr_rdata_before = '0;

  task automatic fail(input string reason);
    failures++;
    $display("BENCH FAIL: %0s (test %0s, clk cycle %0d)", reason, test_name, cycle);
    $fatal(1, "bench stopped");
  endtask

  function automatic int unsigned shuffle(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned draw_test(input int unsigned limit);
    test_random = shuffle(test_random);
    return test_random % limit;
  endfunction

  // clocks
  initial begin : clocks
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high = $floor(period_ns * 5000.0) / 10000.0;
    clk_low = period_ns - clk_high;
    fork
      forever begin
        #(clk_low) clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
      begin
        #(CFG_PHASE);
        forever begin
          cfg_clk = 1'b1;
          #(CFG_HALF_PERIOD) cfg_clk = 1'b0;
          #(CFG_HALF_PERIOD);
        end
      end
    join
  end

  // vector loading
  task automatic load_vectors(input string name);
    int leaves;
    int vertices;
    int triangles;
    int groups;
    int vertex_beats;
    int index_beats;
    logic [3:0] kind;

    $readmemh({"tests/cases/", name, ".ret.hex"}, ret_mem);
    $readmemh({"tests/cases/", name, ".leaf.hex"}, leaf_mem);
    if (ret_mem[0][515:512] !== 4'h1 || $isunknown(leaf_mem[0][515:512]))
      fail($sformatf("the %0s vectors in tests/cases are missing or do not start with a cluster", name));

    clusters = 0;
    ret_lines = -1;
    for (int line = 0; line < DEPTH; line++) begin
      kind = ret_mem[line][515:512];
      if (kind === 4'hF) begin
        ret_lines = line;
        break;
      end
      if (kind === 4'h1) begin
        if (clusters == MAX_CLUSTERS)
          fail($sformatf("%0s.ret.hex holds too many clusters", name));
        ret_start[clusters] = line;
        clusters++;
      end else if (kind !== 4'h0)
        fail($sformatf("%0s.ret.hex line %0d is neither a header nor a beat of a cluster", name, line));
    end
    if (ret_lines < 0)
      fail($sformatf("%0s.ret.hex has no end line", name));
    ret_start[clusters] = ret_lines;

    leaves = 0;
    leaf_lines = -1;
    leaf_start[0] = 0;
    for (int line = 0; line < DEPTH; line++) begin
      kind = leaf_mem[line][515:512];
      if (kind === 4'hF) begin
        leaf_lines = line;
        break;
      end
      if (kind === 4'h1) begin
        if (leaves == MAX_CLUSTERS)
          fail($sformatf("%0s.leaf.hex holds too many leaves", name));
        leaves++;
        leaf_start[leaves] = line + 1;
      end else if (kind !== 4'h0)
        fail($sformatf("%0s.leaf.hex line %0d has an unknown kind", name, line));
    end
    if (leaf_lines < 0 || leaf_start[leaves] != leaf_lines)
      fail($sformatf("%0s.leaf.hex does not end on a last beat and an end line", name));
    if (leaves != clusters || clusters == 0)
      fail($sformatf("%0s vectors hold %0d clusters and %0d leaves", name, clusters, leaves));

    // beat counts from the headers
    for (int c = 0; c < clusters; c++) begin
      vertices = int'(ret_mem[ret_start[c]][39:32]) + 1;
      triangles = int'(ret_mem[ret_start[c]][46:40]) + 1;
      groups = (triangles + 3) / 4;
      vertex_beats = (vertices + 3) / 4;
      index_beats = (triangles + 15) / 16;
      if (ret_start[c + 1] - ret_start[c] != 1 + vertex_beats + index_beats)
        fail($sformatf("%0s.ret.hex cluster %0d has the wrong beat count", name, c));
      if (leaf_start[c + 1] - leaf_start[c] != 1 + (groups + 2) / 3 + (vertices + 9) / 10)
        fail($sformatf("%0s.leaf.hex leaf %0d has the wrong beat count", name, c));
      line_kind[ret_start[c]] = KIND_HEADER;
      for (int beat = 1; beat <= vertex_beats; beat++)
        line_kind[ret_start[c] + beat] = KIND_VERTEX;
      for (int beat = 1 + vertex_beats; beat < ret_start[c + 1] - ret_start[c]; beat++)
        line_kind[ret_start[c] + beat] = KIND_INDEX;
      if (c == 0)
        first_vertex_end = ret_start[0] + 1 + vertex_beats;
    end
    $display("vectors %0s: %0d clusters, %0d return beats, %0d leaf beats", name, clusters, ret_lines, leaf_lines);
  endtask

  // main reset tracker
  always @(posedge clk) begin : main_reset_tracker
    cycle++;
    main_reset_edge_before = main_reset_edge;
    main_reset_edge = !rst_n;
    if (!rst_n)
      main_reset_seen = 1'b1;
  end

  // port state in reset
  always @(negedge clk) begin : reset_checks
    if (main_reset_edge) begin
      assert (ret_ready === 1'b0 && leaf_valid === 1'b0)
      else fail("ret_ready or leaf_valid high while the main reset is active");
    end else if (main_reset_seen) begin
      assert (!$isunknown({ret_ready, leaf_valid}))
      else fail("ret_ready or leaf_valid unknown after the main reset");
      if (main_reset_edge_before) begin
        assert (ret_ready === 1'b1)
        else fail("ret_ready low in the first cycle after the main reset");
      end
    end
  end

  // return source
  always @(negedge clk) begin : source
    bit advanced;

    advanced = ret_transfer;
    if (ret_transfer) begin
      if (!main_reset_edge && line_kind[ret_next] == KIND_HEADER)
        headers_taken++;
      ret_next++;
    end
    ret_transfer = 1'b0;

    // restart with the header of the oldest unfinished leaf
    if (main_reset_edge) begin
      ret_next = ret_start[leaf_cluster];
      headers_taken = 0;
      source_gap_left = 0;
    end

    if (!source_on || ret_next >= source_stop)
      ret_valid = 1'b0;
    else if (main_reset_edge || advanced || !ret_valid) begin
      ret_valid = 1'b1;
      if (!main_reset_edge) begin
        if (source_gap_left > 0) begin
          source_gap_left--;
          ret_valid = 1'b0;
        end else begin
          source_random = shuffle(source_random);
          if (source_random % 1000 < long_gap_mille) begin
            source_gap_left = 8 + source_random / 1000 % 56;
            ret_valid = 1'b0;
          end else if (source_random / 1000 % 100 < gap_percent)
            ret_valid = 1'b0;
        end
      end
      ret_data = ret_mem[ret_next][511:0];
    end

    ret_transfer = ret_valid && ret_ready === 1'b1;
    if (main_reset_seen && !main_reset_edge && ret_valid && ret_ready !== 1'b1) begin
      ret_wait_cycles++;
      if (line_kind[ret_next] == KIND_VERTEX)
        vertex_wait_cycles++;
      if (ret_next < first_vertex_end)
        first_cluster_waits++;
    end
  end

  // leaf checker
  task automatic report_leaf_mismatch(input logic [515:0] expected);
    $display("leaf %0d beat %0d: leaf_last %b, expected %b", leaf_cluster, leaf_next - leaf_start[leaf_cluster],
             leaf_last, expected[512]);
    for (int word = 0; word < 16; word++)
      if (leaf_data[32 * word +: 32] !== expected[32 * word +: 32])
        $display("  leaf_data[%0d:%0d] 0x%08h, expected 0x%08h", 32 * word + 31, 32 * word,
                 leaf_data[32 * word +: 32], expected[32 * word +: 32]);
  endtask

  task automatic take_leaf_beat();
    logic [515:0] expected;

    if (leaf_next >= leaf_lines)
      fail($sformatf("leaf beat after the last expected leaf (%0d leaves)", leaf_cluster));
    expected = leaf_mem[leaf_next];
    assert (leaf_last === expected[512] && leaf_data === expected[511:0])
    else begin
      report_leaf_mismatch(expected);
      fail($sformatf("leaf %0d beat %0d differs from the expected one", leaf_cluster,
                     leaf_next - leaf_start[leaf_cluster]));
    end
    if (leaf_next == leaf_start[leaf_cluster])
      error_since_reset |= leaf_data[47];
    leaf_next++;
    last_progress = cycle;
    if (leaf_last) begin
      leaf_end[leaf_cluster] = cycle;
      leaf_cluster++;
      leaves_since_reset++;
    end
  endtask

  // leaf sink
  always @(negedge clk) begin : sink
    if (main_reset_edge) begin
      if (leaf_next != leaf_start[leaf_cluster]) begin
        $display("info: main reset cut leaf %0d after %0d beats", leaf_cluster, leaf_next - leaf_start[leaf_cluster]);
        dropped_leaves++;
      end
      leaf_next = leaf_start[leaf_cluster];
      leaves_since_reset = 0;
      error_since_reset = 1'b0;
      stall_cycles = 0;
    end else if (leaf_waiting) begin
      assert (leaf_valid === 1'b1 && {leaf_last, leaf_data} === leaf_waiting_beat)
      else fail("leaf beat changed or withdrawn while leaf_ready was low");
    end

    sink_random = shuffle(sink_random);
    if (!sink_on || sink_hold)
      leaf_ready = 1'b0;
    else if (stall_left > 0) begin
      stall_left--;
      leaf_ready = 1'b0;
    end else if (sink_random % 1000 < long_stall_mille) begin
      stall_left = 100 + sink_random / 1000 % 500;
      leaf_ready = 1'b0;
    end else
      leaf_ready = sink_random / 1000 % 100 >= stall_percent;

    if (main_reset_seen && !main_reset_edge && leaf_valid === 1'b1) begin
      if (leaf_ready)
        take_leaf_beat();
      else
        stall_cycles++;
    end
    leaf_waiting = main_reset_seen && !main_reset_edge && leaf_valid === 1'b1 && !leaf_ready;
    leaf_waiting_beat = {leaf_last, leaf_data};
  end

  // watchdog
  always @(posedge clk) begin : watchdog
    if (!rst_n || leaf_cluster >= cluster_target)
      last_progress = cycle;
    if (cycle - last_progress > longint'(LEAF_TIMEOUT))
      fail($sformatf("watchdog: no leaf beat for %0d cycles, %0d of %0d leaves received", LEAF_TIMEOUT, leaf_cluster,
                     cluster_target));
    if (cycle > RUN_LIMIT)
      fail($sformatf("watchdog: run still going after %0d cycles", RUN_LIMIT));
  end

  // register port checks
  always @(posedge cfg_clk) begin : cfg_tracker
    cfg_req_edge = csr_req;
    if (!cfg_rst_n)
      cfg_reset_edges++;
    else
      cfg_reset_edges = 0;
    if (cfg_reset_edges >= 2)
      cfg_armed = 1'b1;
  end

  always @(negedge cfg_clk) begin : csr_checks
    if (cfg_armed) begin
      assert (!$isunknown(csr_ack))
      else fail("csr_ack unknown after the configuration reset");
      if (cfg_reset_edges >= 2) begin
        assert (csr_ack === 1'b0)
        else fail("csr_ack high during the configuration reset");
      end
      if (csr_ack === 1'b1 && csr_ack_before !== 1'b1) begin
        assert (cfg_req_edge)
        else fail("csr_ack raised without csr_req");
      end
      if (csr_ack === 1'b1 && csr_ack_before === 1'b1) begin
        assert (csr_rdata === csr_rdata_before)
        else fail("csr_rdata changed while csr_ack was high");
      end
      if (csr_ack === 1'b0 && csr_ack_before === 1'b1 && cfg_reset_edges == 0) begin
        assert (!cfg_req_edge)
        else fail("csr_ack dropped while csr_req was high");
      end
    end
    csr_ack_before = csr_ack;
    csr_rdata_before = csr_rdata;
  end

  // register driver
  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                            output logic [31:0] result);
    int waited;

    waited = 0;
    while (csr_ack !== 1'b0) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > CSR_TIMEOUT)
        fail($sformatf("csr_ack still high before an access to 0x%04h", address));
    end

    csr_we = write;
    csr_addr = address;
    csr_wdata = value;
    csr_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (rst_n)
        waited++;
      if (waited > CSR_TIMEOUT)
        fail($sformatf("no csr_ack for the %0s of 0x%04h", write ? "write" : "read", address));
    end while (csr_ack !== 1'b1);
    result = csr_rdata;

    // a late release keeps csr_ack high over a few edges
    repeat (draw_test(3)) @(negedge cfg_clk);
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > CSR_TIMEOUT)
        fail($sformatf("csr_ack not dropped after the access to 0x%04h", address));
    end while (csr_ack !== 1'b0);
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] result);
    @(negedge cfg_clk);
    csr_access(1'b0, address, 32'h0, result);
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    @(negedge cfg_clk);
    csr_access(1'b1, address, value, unused);
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    csr_read(address, value);
    if (value !== expected)
      fail($sformatf("%0s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  task automatic check_id();
    logic [31:0] value;
    csr_read(ADDR_ID, value);
    if (value[31:8] !== 24'h435042 || !(value[7:0] inside {8'd3, 8'd4, 8'd5}))
      fail($sformatf("ID reads 0x%08h", value));
  endtask

  // stream control
  task automatic start_up(input bit source_first);
    source_on = source_first;
    source_stop = source_first ? ret_start[clusters] : 0;
    cluster_target = source_first ? clusters : 0;
    sink_on = 1'b1;
    fork
      begin
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic stream(input int cluster_end);
    @(negedge clk);
    source_stop = ret_start[cluster_end];
    cluster_target = cluster_end;
    source_on = 1'b1;
  endtask

  task automatic wait_leaves(input int count);
    while (leaf_cluster < count)
      @(negedge clk);
  endtask

  task automatic wait_partial_leaf();
    int waited;
    waited = 0;
    while (!(leaf_next > leaf_start[leaf_cluster] && leaf_valid === 1'b1) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic main_reset(input int edges);
    @(negedge clk);
    $display("info: main reset for %0d cycles after %0d leaves", edges, leaf_cluster);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic quiet_traffic();
    sink_hold = 1'b0;
    wait_leaves(cluster_target);
    stall_percent = 0;
    long_stall_mille = 0;
    stall_left = 0;
    repeat (64) @(negedge clk);
  endtask

  task automatic final_checks();
    quiet_traffic();
    if (leaf_cluster != clusters)
      fail($sformatf("%0d of %0d leaves received", leaf_cluster, clusters));
    csr_expect(ADDR_CLUSTERS, headers_taken, "CLUSTERS");
    csr_expect(ADDR_LEAVES, leaves_since_reset, "LEAVES");
    csr_expect(ADDR_ERROR, {31'h0, error_since_reset}, "ERROR");
    csr_expect(ADDR_STATUS, 32'h0, "STATUS");
    csr_expect(ADDR_CONTROL, 32'h1, "CONTROL");
    csr_expect(ADDR_STALLS, stall_cycles, "STALLS");
    $display("info: %0d leaves, %0d stall cycles", leaf_cluster, stall_cycles);
  endtask

  // tests
  task automatic run_workload();
    real mean;
    load_vectors("workload");
    start_up(1'b1);
    final_checks();
    if (clusters < 10)
      fail("the workload needs at least ten clusters for the figure");
    mean = real'(leaf_end[clusters - 1] - leaf_end[2]) / real'(clusters - 3);
    $display("info: ret_valid high with ret_ready low in %0d cycles, %0d of them on vertex beats",
             ret_wait_cycles, vertex_wait_cycles);
    if (first_cluster_waits != 0)
      fail($sformatf("the first cluster's header and vertex beats waited %0d cycles", first_cluster_waits));
    $display("FIGURE cycles_per_cluster %0.2f", mean);
  endtask

  task automatic run_random();
    load_vectors("random");
    gap_percent = 25;
    long_gap_mille = 10;
    start_up(1'b1);
    final_checks();
  endtask

  task automatic run_stalls();
    load_vectors("random");
    gap_percent = 20;
    long_gap_mille = 5;
    stall_percent = 40;
    long_stall_mille = 3;
    start_up(1'b1);

    // long stalls in the middle of a leaf
    wait_leaves(4);
    wait_partial_leaf();
    sink_hold = 1'b1;
    repeat (300) @(negedge clk);
    sink_hold = 1'b0;
    wait_leaves(clusters / 2);
    wait_partial_leaf();
    sink_hold = 1'b1;
    repeat (700) @(negedge clk);
    sink_hold = 1'b0;
    final_checks();
  endtask

  task automatic run_vectors(input string name, input int gaps, input int stalls);
    load_vectors(name);
    gap_percent = gaps;
    stall_percent = stalls;
    start_up(1'b1);
    final_checks();
  endtask

  task automatic run_range();
    load_vectors("range");
    gap_percent = 10;
    stall_percent = 10;
    start_up(1'b0);
    csr_expect(ADDR_ERROR, 32'h0, "ERROR before traffic");
    stream(clusters);
    final_checks();
    if (!error_since_reset)
      fail("no expected leaf of the range vectors carries the error flag");
    csr_write(ADDR_ERROR, 32'h0);
    csr_expect(ADDR_ERROR, 32'h1, "ERROR after writing 0");
    csr_write(ADDR_ERROR, 32'h1);
    csr_expect(ADDR_ERROR, 32'h0, "ERROR after writing 1");
  endtask

  function automatic int word_bank(input int word);
    return (word + 3 * (word >> 3)) % 8;
  endfunction

  // each bank serves one word a cycle while no vertex coder holds it, so a group takes as many cycles as the
  // most distinct words that any one bank holds
  function automatic int cluster_replays(input int c, input int lanes);
    int vertices;
    int triangles;
    int index_line;
    int replays;
    int bank_words [8];
    bit [127:0] seen;
    logic [31:0] triplet;
    int vertex;
    int most;

    vertices = int'(ret_mem[ret_start[c]][39:32]) + 1;
    triangles = int'(ret_mem[ret_start[c]][46:40]) + 1;
    index_line = ret_start[c] + 1 + (vertices + 3) / 4;
    replays = 0;
    for (int first = 0; first < triangles; first += lanes) begin
      bank_words = '{default: 0};
      seen = '0;
      for (int t = first; t < first + lanes && t < triangles; t++) begin
        triplet = ret_mem[index_line + t / 16][32 * (t % 16) +: 32];
        for (int corner = 0; corner < 3; corner++) begin
          vertex = int'(triplet[8 * corner +: 8]);
          if (vertex >= vertices)
            vertex = 0;
          if (!seen[vertex >> 1]) begin
            seen[vertex >> 1] = 1'b1;
            bank_words[word_bank(vertex >> 1)]++;
          end
        end
      end
      most = 0;
      foreach (bank_words[bank])
        if (bank_words[bank] > most)
          most = bank_words[bank];
      replays += most - 1;
    end
    return replays;
  endfunction

  task automatic run_conflict();
    logic [31:0] value;
    logic [31:0] replays_before;
    logic [31:0] coder_before;
    int lanes;
    int vertices;
    int expected;

    load_vectors("conflict");
    start_up(1'b0);
    csr_read(ADDR_ID, value);
    lanes = int'(value[7:0]);

    // one cluster at a time, so that no vertex coder of another cluster holds a bank
    for (int c = 0; c < clusters; c++) begin
      csr_read(ADDR_REPLAYS, replays_before);
      csr_read(ADDR_CODER, coder_before);
      stream(c + 1);
      wait_leaves(c + 1);
      expected = cluster_replays(c, lanes);
      csr_read(ADDR_REPLAYS, value);
      $display("info: cluster %0d REPLAYS %0d", c, value - replays_before);
      if (value - replays_before != 32'(expected))
        fail($sformatf("cluster %0d left %0d replays, expected %0d", c, value - replays_before, expected));
      vertices = int'(ret_mem[ret_start[c]][39:32]) + 1;
      csr_read(ADDR_CODER, value);
      if (value - coder_before != 32'((vertices + 7) / 8))
        fail($sformatf("cluster %0d held the banks for the vertex coder in %0d cycles, expected %0d", c,
                       value - coder_before, (vertices + 7) / 8));
    end
    final_checks();
  endtask

  task automatic run_main_reset();
    load_vectors("random");
    gap_percent = 15;
    stall_percent = 15;
    start_up(1'b1);

    // two resets in mid-traffic
    wait_leaves(3);
    wait_partial_leaf();
    repeat (draw_test(3)) @(negedge clk);
    main_reset(2 + draw_test(5));
    wait_leaves(leaf_cluster + 5);
    wait_partial_leaf();
    repeat (draw_test(3)) @(negedge clk);
    main_reset(2 + draw_test(5));
    final_checks();
    if (dropped_leaves == 0)
      fail("no main reset cut a leaf");
  endtask

  task automatic run_cfg_reset();
    logic [31:0] value;
    int withdraw_waits [5];
    int acked_withdrawals;

    withdraw_waits = '{1, 2, 4, 6, 10};
    acked_withdrawals = 0;
    load_vectors("random");
    gap_percent = 15;
    stall_percent = 15;
    start_up(1'b1);

    // withdraw accesses at every point of the handshake, from before the crossing to csr_ack high
    for (int round = 0; round < 6; round++) begin
      repeat (20 + draw_test(80)) @(negedge clk);
      if (leaf_cluster >= clusters)
        fail("traffic ended before the configuration resets");
      @(negedge cfg_clk);
      csr_we = round[0];
      csr_addr = ADDR_CONTROL;
      csr_wdata = 32'h1;
      csr_req = 1'b1;
      repeat (round < 5 ? withdraw_waits[round] : 1 + draw_test(12)) @(negedge cfg_clk);
      if (csr_ack === 1'b1)
        acked_withdrawals++;
      // odd rounds hold csr_req through the reset, which must ignore it
      cfg_rst_n = 1'b0;
      csr_req = round[0];
      repeat (2 + draw_test(3)) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      csr_req = 1'b0;

      // rounds 2 and 3 raise the next request with the release, so the bridge must let it wait one edge
      if (round[1])
        csr_access(1'b0, ADDR_ID, 32'h0, value);
      else
        csr_read(ADDR_ID, value);
      if (value[31:8] !== 24'h435042)
        fail($sformatf("ID reads 0x%08h after the configuration reset", value));
      csr_expect(ADDR_CONTROL, 32'h1, "CONTROL after the configuration reset");
    end
    $display("info: %0d of 6 configuration resets hit an access with csr_ack high", acked_withdrawals);
    if (acked_withdrawals == 0)
      fail("no configuration reset hit an acknowledged access");
    final_checks();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [15:0] counters [6];
    logic [15:0] unmapped [7];
    realtime ack_time;
    realtime release_time;

    counters = '{ADDR_CLUSTERS, ADDR_LEAVES, ADDR_REPLAYS, ADDR_STALLS, ADDR_CODER, ADDR_CREDIT_WAITS};
    unmapped = '{16'h0028, 16'h002C, 16'h0040, 16'h0104, 16'h1010, 16'h8000, 16'hFFFC};
    load_vectors("workload");
    sink_on = 1'b1;

    // a write made during the main reset lands once, after it
    fork
      begin
        repeat (4) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        csr_write(ADDR_CLUSTERS, 32'h100);
        ack_time = $realtime;
      end
      begin
        repeat (60) @(negedge clk);
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    if (ack_time <= release_time)
      fail("a write made during the main reset was answered before the reset ended");
    check_id();
    stream(2);
    wait_leaves(2);
    repeat (32) @(negedge clk);
    csr_expect(ADDR_CLUSTERS, 32'h102, "CLUSTERS after the write made in reset");
    csr_expect(ADDR_LEAVES, 32'h2, "LEAVES");

    // counter enable
    csr_expect(ADDR_CONTROL, 32'h1, "CONTROL at reset");
    csr_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    csr_expect(ADDR_CONTROL, 32'h1, "CONTROL after writing all ones");
    csr_write(ADDR_CONTROL, 32'h0);
    csr_expect(ADDR_CONTROL, 32'h0, "CONTROL after writing 0");
    csr_read(ADDR_CODER, pattern);
    stream(4);
    wait_leaves(4);
    repeat (32) @(negedge clk);
    csr_expect(ADDR_CLUSTERS, 32'h102, "CLUSTERS with the counters off");
    csr_expect(ADDR_LEAVES, 32'h2, "LEAVES with the counters off");
    csr_expect(ADDR_CODER, pattern, "CODER with the counters off");
    csr_write(ADDR_CONTROL, 32'h1);

    // counter write and wrap
    csr_write(ADDR_LEAVES, 32'hFFFF_FFFE);
    stream(7);
    wait_leaves(7);
    repeat (32) @(negedge clk);
    csr_expect(ADDR_LEAVES, 32'h1, "LEAVES after the wrap");
    csr_expect(ADDR_CLUSTERS, 32'h105, "CLUSTERS");

    // counters read back while idle
    foreach (counters[i]) begin
      pattern = 32'h5A00_0000 | 32'(counters[i]) << 8 | 32'(i);
      csr_write(counters[i], pattern);
      csr_expect(counters[i], pattern, "counter after a write");
      csr_write(counters[i], ~pattern);
      csr_expect(counters[i], ~pattern, "counter after a write");
      csr_write(counters[i], 32'h0);
    end

    // STALLS starts below a carry into bit 31, so the held leaf carries through bits 7 to 31
    csr_write(ADDR_STALLS, STALLS_BASE);
    stall_cycles = 0;

    // four slots held by a stalled leaf
    sink_hold = 1'b1;
    stream(11);
    while (ret_next < source_stop)
      @(negedge clk);
    repeat (200) @(negedge clk);
    csr_expect(ADDR_STATUS, 32'hFF, "STATUS with four slots held");
    sink_hold = 1'b0;
    wait_leaves(11);
    repeat (32) @(negedge clk);
    csr_expect(ADDR_STATUS, 32'h0, "STATUS when idle");
    if (stall_cycles < 128)
      fail($sformatf("the held leaf left %0d stall cycles, too few to carry into bit 31", stall_cycles));
    csr_expect(ADDR_STALLS, STALLS_BASE + 32'(stall_cycles), "STALLS after the held leaf");
    csr_read(ADDR_CREDIT_WAITS, value);
    if (value == 0)
      fail("CREDIT_WAITS is zero after a long leaf stall");
    csr_read(ADDR_CODER, value);
    if (value == 0)
      fail("CODER is zero after four clusters");
    csr_read(ADDR_REPLAYS, value);
    $display("info: REPLAYS %0d over four workload clusters", value);

    // unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      csr_expect(unmapped[i], 32'h0, "unmapped address");
      csr_write(unmapped[i], 32'hFFFF_FFFF);
      csr_expect(unmapped[i], 32'h0, "unmapped address after a write");
    end
    csr_write(ADDR_ID, 32'h0);
    csr_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_id();
    csr_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    csr_expect(ADDR_CONTROL, 32'h1, "CONTROL after writes elsewhere");
    csr_expect(ADDR_ERROR, 32'h0, "ERROR after writes elsewhere");
    csr_expect(ADDR_CLUSTERS, 32'h4, "CLUSTERS after writes elsewhere");
    csr_expect(ADDR_LEAVES, 32'h4, "LEAVES after writes elsewhere");

    // main reset alone, then an access in the next cfg_clk cycle
    csr_write(ADDR_CONTROL, 32'h0);
    main_reset(6);
    @(posedge clk);
    csr_expect(ADDR_CONTROL, 32'h1, "CONTROL after the main reset");
    csr_expect(ADDR_CLUSTERS, 32'h0, "CLUSTERS after the main reset");
    csr_expect(ADDR_LEAVES, 32'h0, "LEAVES after the main reset");

    // configuration reset alone, then an access in the next cfg_clk cycle
    csr_write(ADDR_CLUSTERS, 32'h7);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    check_id();
    csr_expect(ADDR_CLUSTERS, 32'h7, "CLUSTERS after the configuration reset");
    csr_expect(ADDR_CONTROL, 32'h1, "CONTROL after the configuration reset");

    stream(12);
    quiet_traffic();
    csr_expect(ADDR_CLUSTERS, 32'h8, "CLUSTERS at the end");
    csr_expect(ADDR_LEAVES, 32'h1, "LEAVES at the end");
  endtask

  initial begin : test
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    source_random = seed * 32'h9E37_79B9 ^ 32'h0BAD_5EED | 32'h1;
    sink_random = seed * 32'h85EB_CA6B ^ 32'h1357_9BDF | 32'h1;
    test_random = seed * 32'hC2B2_AE35 ^ 32'h2468_ACE0 | 32'h1;

    if (test_name == "workload")
      run_workload();
    else if (test_name == "random")
      run_random();
    else if (test_name == "stalls")
      run_stalls();
    else if (test_name == "extremes")
      run_vectors("extremes", 10, 10);
    else if (test_name == "range")
      run_range();
    else if (test_name == "main_reset")
      run_main_reset();
    else if (test_name == "cfg_reset")
      run_cfg_reset();
    else if (test_name == "registers")
      run_registers();
    else if (test_name == "conflict")
      run_conflict();
    else if (test_name == "quant")
      run_vectors("quant", 10, 10);
    else
      fail($sformatf("unknown test '%0s'", test_name));

    repeat (8) @(negedge clk);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
