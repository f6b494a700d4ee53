// Chambal-RSB top-level testbench

module chambal_rsb_tb;

  localparam int RING_DELAY = 40;
  localparam bit [11:0] CONTROL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] DRAIN_CYCLES = 12'h008;

  // Clocks and resets
  real  ring_period = 1.0;
  real  fab_period = 2.0;
  real  fab_phase = 0.3;
  logic ring_clk = 0;
  logic fab_clk = 0;
  logic ring_rst_n = 0;
  logic fab_rst_n = 0;

  // Ring ports
  logic [95:0] ring_in_req [4];
  logic [31:0] ring_in_rsp [4];
  wire  [95:0] ring_out_req [4];
  wire  [31:0] ring_out_rsp [4];

  // Local ports
  logic        req_valid;
  wire         req_ready;
  logic [91:0] req_data;
  wire  [3:0]  snoop_valid;
  logic [3:0]  snoop_ready;
  wire  [87:0] snoop_data [4];
  logic [3:0]  partial_valid;
  wire  [3:0]  partial_ready;
  logic [11:0] partial_data [4];
  wire         completion_valid;
  logic        completion_ready;
  wire  [39:0] completion_data;

  // AHB-Lite
  wire         ahb_hsel;
  wire  [11:0] ahb_haddr;
  wire  [1:0]  ahb_htrans;
  wire         ahb_hwrite;
  wire  [2:0]  ahb_hsize;
  wire  [31:0] ahb_hwdata;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  // Test controls
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [18:0] scan_in = 0;
  wire  [18:0] scan_out;

  chambal_rsb dut (
    .ring_clk         (ring_clk),
    .fab_clk          (fab_clk),
    .ring_rst_n       (ring_rst_n),
    .fab_rst_n        (fab_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .ring0_in_req     (ring_in_req[0]),
    .ring0_in_rsp     (ring_in_rsp[0]),
    .ring0_out_req    (ring_out_req[0]),
    .ring0_out_rsp    (ring_out_rsp[0]),
    .ring1_in_req     (ring_in_req[1]),
    .ring1_in_rsp     (ring_in_rsp[1]),
    .ring1_out_req    (ring_out_req[1]),
    .ring1_out_rsp    (ring_out_rsp[1]),
    .ring2_in_req     (ring_in_req[2]),
    .ring2_in_rsp     (ring_in_rsp[2]),
    .ring2_out_req    (ring_out_req[2]),
    .ring2_out_rsp    (ring_out_rsp[2]),
    .ring3_in_req     (ring_in_req[3]),
    .ring3_in_rsp     (ring_in_rsp[3]),
    .ring3_out_req    (ring_out_req[3]),
    .ring3_out_rsp    (ring_out_rsp[3]),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .snoop0_valid     (snoop_valid[0]),
    .snoop0_ready     (snoop_ready[0]),
    .snoop0_data      (snoop_data[0]),
    .snoop1_valid     (snoop_valid[1]),
    .snoop1_ready     (snoop_ready[1]),
    .snoop1_data      (snoop_data[1]),
    .snoop2_valid     (snoop_valid[2]),
    .snoop2_ready     (snoop_ready[2]),
    .snoop2_data      (snoop_data[2]),
    .snoop3_valid     (snoop_valid[3]),
    .snoop3_ready     (snoop_ready[3]),
    .snoop3_data      (snoop_data[3]),
    .partial0_valid   (partial_valid[0]),
    .partial0_ready   (partial_ready[0]),
    .partial0_data    (partial_data[0]),
    .partial1_valid   (partial_valid[1]),
    .partial1_ready   (partial_ready[1]),
    .partial1_data    (partial_data[1]),
    .partial2_valid   (partial_valid[2]),
    .partial2_ready   (partial_ready[2]),
    .partial2_data    (partial_data[2]),
    .partial3_valid   (partial_valid[3]),
    .partial3_ready   (partial_ready[3]),
    .partial3_data    (partial_data[3]),
    .completion_valid (completion_valid),
    .completion_ready (completion_ready),
    .completion_data  (completion_data),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp)
  );

  ahb_master u_ahb (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // Bench state
  chambal_rsb_ref model;
  ring_link       links [4];
  snoop_agent     agents [4];
  local_agent     requester;
  longint         cycle;
  string          test_name;
  int             seed = 1;
  bit [1:0]       die;
  bit             ring_reset_seen;
  bit             ready_at_negedge;
  bit             ready_check;
  int             hop_latency;
  int             trace_ring = -1;
  longint         trace_from = 0;
  longint         trace_to = 0;
  bit [95:0]      next_req [4];
  bit [31:0]      next_rsp [4];

  // Workload measurement
  longint         measure_from;
  longint         measure_to;
  int             snoop_count [4];
  int             merge_count [4];

  // Full-rate window, counted by ring-out cycle
  longint         full_rate_from;
  longint         full_rate_to;
  int             search_count [4];
  int             tag_hit_count [4];

  // Directed cases
  int             response_slot_cases;

  // Clocks, from +period_ns for the ring clock
  initial begin
    void'($value$plusargs("period_ns=%f", ring_period));
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    if (!$value$plusargs("fab_period_ns=%f", fab_period))
      fab_period = 2.0 * ring_period;
    #(fab_phase);
    forever begin
      #(fab_period / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // Build the model and the agents before the first edge
  initial begin
    cycle = 0;
    ring_reset_seen = 1;
    ready_check = 0;
    ready_at_negedge = 0;
    hop_latency = -1;
    measure_from = -1;
    measure_to = -1;
    full_rate_from = -1;
    full_rate_to = -1;
    response_slot_cases = 0;
    die = 0;
    req_valid = 0;
    req_data = 0;
    completion_ready = 0;
    snoop_ready = 0;
    partial_valid = 0;
    for (int r = 0; r < 4; r++) begin
      ring_in_req[r] = 0;
      ring_in_rsp[r] = 0;
      partial_data[r] = 0;
      snoop_count[r] = 0;
      merge_count[r] = 0;
      search_count[r] = 0;
      tag_hit_count[r] = 0;
    end
    void'($value$plusargs("trace_ring=%d", trace_ring));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    requester = new();
    for (int r = 0; r < 4; r++) begin
      links[r] = new(r, model.rings[r], RING_DELAY);
      agents[r] = new(r);
    end
  end

  // Watchdog
  initial begin
    real limit_ns;
    limit_ns = 200000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("watchdog: test %s still running after %0.0f ns", test_name, limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // Change idle req_data in mid-cycle to catch a path to req_ready
  always @(negedge ring_clk) begin
    ready_at_negedge = req_ready;
    if (!req_valid && ready_check)
      req_data = {$urandom(), $urandom(), $urandom()};
  end

  // Judge the outputs of the cycle that ends, then drive the next one
  always @(posedge ring_clk) begin
    longint c;
    local_request done;
    c = cycle;
    check_log::cycle = c;
    if (c == 0)
      seed_process(1);

    // Follow the ring reset
    if (!ring_rst_n && !ring_reset_seen) begin
      model.begin_reset(c);
      ring_reset_seen = 1;
      for (int r = 0; r < 4; r++)
        agents[r].reset();
    end else if (ring_rst_n && ring_reset_seen) begin
      if (trace_ring >= 0) $display("ring reset released in cycle %0d", c);
      model.end_reset(c);
      ring_reset_seen = 0;
      free_lost_tags();
    end

    // Check the ring ports and serve the agents
    for (int r = 0; r < 4; r++) begin
      longint window_end;
      window_end = model.rings[r].observe_snoop(c, snoop_valid[r], snoop_ready[r], snoop_data[r]);
      if (window_end >= 0)
        agents[r].accepted(c, int'(snoop_data[r][87:84]), window_end,
                           agents[r].early_pending && agents[r].early_data[11:8] == snoop_data[r][87:84]);
      model.rings[r].observe_partial(c, partial_valid[r], partial_ready[r], partial_data[r]);
      agents[r].partial_done(partial_valid[r] && partial_ready[r]);

      // Send nothing of the start state round the ring, because it holds no flits
      if (model.rings[r].start_state(c))
        links[r].record_out(c, 0, 0);
      else
        links[r].record_out(c, ring_out_req[r], ring_out_rsp[r]);
      model.rings[r].check_out(c, ring_out_req[r], ring_out_rsp[r]);
      if (c >= measure_from && c < measure_to) begin
        snoop_count[r] += snoop_valid[r] && snoop_ready[r];
        merge_count[r] += ring_out_rsp[r][31] && ring_out_rsp[r][8 + die];
      end
      if (c >= full_rate_from && c < full_rate_to)
        count_search(r, c - 6);
    end

    // Trace one ring on request
    if (trace_ring >= 0 && c >= trace_from && c <= trace_to)
      $display("trace %0d r%0d in %h/%h out %h/%h snoop %b%b %h partial %b%b %h req %b%b cpl %b%b %h",
               c, trace_ring, ring_in_req[trace_ring], ring_in_rsp[trace_ring], ring_out_req[trace_ring],
               ring_out_rsp[trace_ring], snoop_valid[trace_ring], snoop_ready[trace_ring],
               snoop_data[trace_ring], partial_valid[trace_ring], partial_ready[trace_ring],
               partial_data[trace_ring], req_valid, req_ready, completion_valid, completion_ready,
               completion_data);

    // Check the completion and request ports
    done = model.observe_completion(c, completion_valid, completion_ready, completion_data);
    if (done != null)
      requester.completed(done.tag);
    if (ready_check && !req_valid && ring_rst_n && !model.in_reset && req_ready != ready_at_negedge)
      check_log::error("req", "req_ready changed with req_data inside a cycle");
    model.observe_request(c, req_valid, req_ready);
    if (req_valid && req_ready) begin
      requester.request_taken();
      if (model.in_reset)
        requester.completed(int'(req_data[91:84]));
      else
        void'(model.accept_request(c, req_data));
    end

    if (check_log::stop_requested()) begin
      $display("test %s stopped after %0d mismatches", test_name, check_log::errors);
      $display("BENCH FAIL");
      $finish;
    end

    // Plan cycle c + 1
    for (int r = 0; r < 4; r++) begin
      links[r].dut_die = die;
      links[r].next(c + 1, next_req[r], next_rsp[r]);
      model.rings[r].drive_in(c + 1, next_req[r], next_rsp[r]);
      agents[r].next(c + 1, snoop_valid[r] && !snoop_ready[r], snoop_data[r][87:84]);
    end
    requester.next(c + 1);
    cycle = c + 1;

    // Drive it a little after the edge, clear of the design's own clock paths
    #(ring_period * 0.2);
    for (int r = 0; r < 4; r++) begin
      ring_in_req[r] = next_req[r];
      ring_in_rsp[r] = next_rsp[r];
      snoop_ready[r] = agents[r].ready_now;
      partial_valid[r] = agents[r].valid_now;
      partial_data[r] = agents[r].data_now;
    end
    req_valid = requester.valid_now;
    req_data = requester.data_now;
    completion_ready = requester.completion_ready_now;
  end

  // Free the tags of requests that a ring reset removed
  function automatic void free_lost_tags();
    for (int tag = 0; tag < 256; tag++) begin
      bit offered;
      offered = requester.valid_now && requester.data_now[91:84] == tag;
      foreach (requester.offers[i])
        if (requester.offers[i][91:84] == tag)
          offered = 1;
      if (!offered)
        requester.tag_busy[tag] = 0;
    end
  endfunction

  // Count the foreign flit of ring-in cycle t as a search, and as a partial-tag hit when an
  // allocated entry has its tag. The model knows every entry injected before t by now.
  function automatic void count_search(int r, longint t);
    bit [95:0] flit;
    flit = links[r].in_req_history[links[r].slot_index(t)];
    if (!flit[95] || flit[53:52] == die)
      return;
    search_count[r]++;
    foreach (model.rings[r].entries[i]) begin
      outstanding_entry entry;
      entry = model.rings[r].entries[i];
      if (entry.inject_slot < t && (entry.free_cycle < 0 || entry.free_cycle >= t) &&
          entry.partial_tag() == flit[13:2]) begin
        tag_hit_count[r]++;
        return;
      end
    end
  endfunction

  // Seed the calling process as well. Each process draws from its own generator, which
  // $urandom(seed) in another process does not reach.
  function automatic void seed_process(int stream);
    process self;
    self = process::self();
    self.srandom(seed + 1000 * stream);
  endfunction

  // Common steps
  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [2:0] size = 3'b010);
    int predicted;
    int result;
    bit [31:0] rdata;
    predicted = model.write_begin(check_log::cycle, addr, data, size);
    u_ahb.access(addr, 1, size, data, 2'b10, rdata, result);
    model.write_end(check_log::cycle, result == 1);
    if (result == 2)
      return;
    if (predicted != 2 && result != predicted)
      check_log::error("ahb", $sformatf("write %h to %h: response %s, expected %s", data, addr,
                                        result ? "ERROR" : "OKAY", predicted ? "ERROR" : "OKAY"));
  endtask

  // Read and judge against the model before and after the access
  task automatic reg_read(bit [11:0] addr, output bit [31:0] value, input bit [2:0] size = 3'b010,
                          input bit settle = 1);
    int predicted;
    int result;
    bit [31:0] value_start;
    bit [31:0] value_end;
    bit [31:0] either_start;
    bit [31:0] either_end;
    bit match;
    predicted = (size != 3'b010) ? 1 : model.ring_reset_response(check_log::cycle);
    value_start = model.register_value(check_log::cycle, addr, either_start);
    u_ahb.access(addr, 0, size, 0, 2'b10, value, result);
    if (settle)
      ring_cycles(12);
    if (result == 2)
      return;
    if (predicted != 2 && result != predicted) begin
      check_log::error("ahb", $sformatf("read of %h: response %s, expected %s", addr,
                                        result ? "ERROR" : "OKAY", predicted ? "ERROR" : "OKAY"));
      return;
    end
    if (result != 0 || model.in_reset)
      return;
    value_end = model.register_value(check_log::cycle, addr, either_end);
    match = ((value ^ value_start) & ~either_start) == 0 || ((value ^ value_end) & ~either_end) == 0;
    if (!match && addr >= 12'h100 && addr < 12'h180 && addr[4:0] != 5'h1c)
      match = 16'(value - value_start) <= 16'(value_end - value_start) && value[31:16] == 0;
    if (!match)
      check_log::error("ahb", $sformatf("register %h read %h, expected %h (or %h)", addr, value,
                                        value_start, value_end));
  endtask

  task automatic check_register(bit [11:0] addr);
    bit [31:0] value;
    reg_read(addr, value, 3'b010, 0);
  endtask

  // Read every register against the model
  task automatic check_registers();
    check_register(CONTROL);
    check_register(STATUS);
    check_register(DRAIN_CYCLES);
    for (int r = 0; r < 4; r++)
      for (int k = 0; k < 8; k++)
        check_register(12'h100 + 12'(32 * r) + 12'(4 * k));
  endtask

  task automatic set_die(bit [1:0] number);
    die = number;
    for (int r = 0; r < 4; r++)
      links[r].dut_die = number;
  endtask

  task automatic configure(bit [1:0] number, bit [3:0] enables, int drain);
    set_die(number);
    reg_write(DRAIN_CYCLES, drain);
    reg_write(CONTROL, {20'b0, 4'b0, 6'b0, number});
    reg_write(CONTROL, {20'b0, enables, 6'b0, number});
    ring_cycles(drain + 8);
  endtask

  // Both resets from time zero, then configuration
  task automatic start_up(bit [1:0] number, int drain = 64, bit enable_rings = 1);
    ring_rst_n = 0;
    fab_rst_n = 0;
    ring_cycles(20);
    release_fab_reset();
    release_ring_reset();
    ring_cycles(24);
    for (int r = 0; r < 4; r++)
      agents[r].ready_percent = 100;
    requester.completion_ready_percent = 100;
    set_die(number);
    if (enable_rings)
      configure(number, 4'hf, drain);
  endtask

  task automatic set_fill(int percent);
    for (int r = 0; r < 4; r++)
      links[r].fill_percent = percent;
  endtask

  // Stop new traffic and wait until every request is complete
  task automatic quiesce(int limit = 3000);
    int waited;
    set_fill(0);
    requester.request_percent = 0;
    requester.hold_to = -1;
    requester.completion_ready_percent = 100;
    for (int r = 0; r < 4; r++) begin
      agents[r].stall_to = -1;
      agents[r].ready_percent = 100;
    end
    waited = 0;
    while (waited < limit && !(model.quiet() && !requester.valid_now && requester.offers.size() == 0)) begin
      ring_cycles(1);
      waited++;
    end
    if (waited >= limit)
      check_log::error("bench", "traffic did not drain");
    ring_cycles(2 * RING_DELAY + 20);
  endtask

  // Offer one request and wait until it is injected
  task automatic send_request(bit [45:0] addr, bit [1:0] prio, output int tag, input int limit = 400);
    bit [91:0] data;
    data = requester.offer(addr, prio);
    tag = int'(data[91:84]);
    for (int waited = 0; waited < limit; waited++) begin
      if (model.by_tag.exists(tag) && model.by_tag[tag].inject_slot >= 0)
        return;
      ring_cycles(1);
    end
    check_log::error("bench", $sformatf("request with tag %0d was not injected", tag));
  endtask

  function automatic local_request request_of(int tag);
    if (model.by_tag.exists(tag))
      return model.by_tag[tag];
    return null;
  endfunction

  task automatic wait_completion(int tag, int limit = 600);
    for (int waited = 0; waited < limit; waited++) begin
      if (!requester.tag_busy[tag])
        return;
      ring_cycles(1);
    end
    check_log::error("bench", $sformatf("no completion for tag %0d", tag));
  endtask

  function automatic bit [45:0] line_on(int ring);
    return rsb_format::steer({$urandom(), $urandom()}, ring);
  endfunction

  function automatic bit [95:0] foreign_flit(bit [45:0] addr, bit [1:0] source, bit [1:0] prio);
    return rsb_format::request_flit(addr, 6'($urandom()), source, 30'($urandom()), prio, 7'($urandom()));
  endfunction

  function automatic bit [31:0] fresh_response(bit [95:0] flit);
    return rsb_format::response_flit(flit[53:52], flit[92:86], 8'($urandom()), 0, 0, 0, 0);
  endfunction

  // Response that left ring-out for the slot of ring-in cycle t
  function automatic bit [31:0] response_out(int ring, longint t);
    return links[ring].out_rsp_history[links[ring].slot_index(t + 9)];
  endfunction

  function automatic int find_request_out(int ring, longint from, bit [95:0] flit);
    for (longint c = from; c < cycle && c < from + 64; c++)
      if (links[ring].out_req_history[links[ring].slot_index(c)] == flit)
        return int'(c - from);
    return -1;
  endfunction

  function automatic int find_response_out(int ring, longint from, bit [31:0] rsp);
    for (longint c = from; c < cycle && c < from + 64; c++)
      if (links[ring].out_rsp_history[links[ring].slot_index(c)][31:14] == rsp[31:14])
        return int'(c - from);
    return -1;
  endfunction

  // Resets are released on their clocks, a little after the edge
  task automatic release_ring_reset();
    @(posedge ring_clk);
    #(ring_period * 0.2);
    ring_rst_n = 1;
  endtask

  task automatic release_fab_reset();
    @(posedge fab_clk);
    #(fab_period * 0.2);
    fab_rst_n = 1;
  endtask

  task automatic assert_ring_reset();
    @(posedge ring_clk);
    #(ring_period * 0.2);
    ring_rst_n = 0;
  endtask

  // Ring reset in mid-traffic, held for exactly length cycles
  task automatic pulse_ring_reset(int length = 16);
    assert_ring_reset();
    ring_cycles(length - 1);
    release_ring_reset();
  endtask

  task automatic pulse_fab_reset(int length = 8);
    @(posedge fab_clk);
    #(fab_period * 0.2);
    fab_rst_n = 0;
    repeat (length - 1) @(posedge fab_clk);
    release_fab_reset();
  endtask

  // Runs

  // Nothing of this die is still on the ring
  function automatic bit own_flits_home();
    for (int r = 0; r < 4; r++) begin
      if (model.rings[r].queue.size() > 0)
        return 0;
      foreach (model.rings[r].entries[i])
        if (model.rings[r].entries[i].return_slot < 0 && model.rings[r].entries[i].free_cycle < 0)
          return 0;
    end
    return !requester.valid_now && requester.offers.size() == 0;
  endfunction

  task automatic wait_own_flits_home(int limit = 1000);
    for (int waited = 0; waited < limit; waited++) begin
      if (own_flits_home())
        return;
      ring_cycles(1);
    end
    check_log::error("bench", "own flits still on the ring");
  endtask

  // Uncontended hop and completion latency
  task automatic run_latency();
    int tag;
    int worst;
    start_up(1, 64);

    // Measure the hop of one flit and its response on an idle ring
    worst = 0;
    for (int r = 0; r < 4; r++) begin
      bit [95:0] flit;
      bit [31:0] rsp;
      int id;
      longint at;
      int hop_req;
      int hop_rsp;
      flit = foreign_flit(line_on(r), 2'd2, 2'd0);
      rsp = fresh_response(flit);
      id = links[r].put(cycle + 2, flit, rsp);
      ring_cycles(30);
      at = links[r].placed(id);
      hop_req = find_request_out(r, at, flit);
      hop_rsp = find_response_out(r, at + 3, rsp);
      $display("ring %0d: request flit hop %0d cycles, response flit hop %0d cycles", r, hop_req, hop_rsp);
      if (hop_req < 0 || hop_rsp < 0)
        check_log::error("bench", $sformatf("ring %0d: flit of cycle %0d not seen on ring-out", r, at));
      if (hop_req > worst)
        worst = hop_req;
      if (hop_rsp > worst)
        worst = hop_rsp;
    end
    hop_latency = worst;

    // Pass back-to-back foreign flits
    set_fill(100);
    ring_cycles(200);
    set_fill(0);
    ring_cycles(20);

    // Complete one own request at a time
    for (int r = 0; r < 4; r++) begin
      send_request(line_on(r), 2'd0, tag);
      wait_completion(tag);
      ring_cycles(10);
    end
    if (model.uncontended_completions < 4)
      check_log::error("bench", $sformatf("only %0d uncontended completions measured", model.uncontended_completions));

    $display("FIGURE hop_latency_cycles %0d", hop_latency);
    $display("FIGURE completion_latency_cycles %0d", model.completion_latency_max);
  endtask

  // Saturated rings, with a foreign request in every ring-in slot of all four rings
  task automatic run_workload();
    int window;
    real snoops;
    real merges;
    window = 1000;
    start_up(2, 64);

    // Warm up with own requests so that the tables hold entries
    requester.request_percent = 40;
    set_fill(40);
    for (int r = 0; r < 4; r++) begin
      links[r].hit_percent = 10;
      links[r].alias_percent = 5;
      agents[r].delay_max = 0;
    end
    ring_cycles(300);
    requester.request_percent = 0;
    wait_own_flits_home();

    // Hold completions so that returned entries stay in the search through the window
    requester.hold_from = cycle;
    requester.hold_to = cycle + window + 100;
    set_fill(100);
    measure_from = cycle + 20;
    measure_to = measure_from + window;
    check_log::note("every ring-in slot holds a foreign request");

    // Offer requests back to back, which fill the queues because no slot arrives empty
    ring_cycles(40);
    requester.request_percent = 100;
    ring_cycles(window);
    requester.request_percent = 0;
    set_fill(30);
    requester.hold_to = cycle;
    check_log::note("saturated window over");

    // Report the stop's capacity. The bench fills every ring-in slot, so this is not the
    // 0.8 occupancy ceiling of a closed ring.
    snoops = 1.0;
    merges = 1.0;
    for (int r = 0; r < 4; r++) begin
      $display("ring %0d: %0d snoop copies and %0d merged responses in %0d cycles", r, snoop_count[r],
               merge_count[r], window);
      if (real'(snoop_count[r]) / window < snoops)
        snoops = real'(snoop_count[r]) / window;
      if (real'(merge_count[r]) / window < merges)
        merges = real'(merge_count[r]) / window;
    end
    $display("FIGURE snoops_per_ring_cycle %0.3f", snoops);
    $display("FIGURE responses_per_ring_cycle %0.3f", merges);
    run_full_rate(600, 2000);
  endtask

  // Every ring injects as fast as the request port allows, with foreign requests in all other
  // slots. The links refill each slot that leaves empty and empty each foreign request that has
  // gone round, so every empty slot that reaches a stop can take an injection.
  task automatic run_full_rate(int warm_up, int window);
    int injected [4];
    int completed [4];
    int copies [4];
    int retried [4];
    int waiting [4];
    int requests;
    real lowest;

    // Drain the saturated phase
    quiesce();
    check_log::note("full rate on every ring");

    // Aim most foreign requests at allocated entries, on their partial tag or their line
    for (int r = 0; r < 4; r++) begin
      links[r].full_rate = 1;
      links[r].aim_live = 1;
      links[r].alias_percent = 45;
      links[r].hit_percent = 10;
      links[r].foreign_answer_percent = 100;
      agents[r].ready_percent = 100;
      agents[r].delay_max = 0;
    end

    // Offer a request in every cycle, to each ring in turn. Each ring's partial tags follow in
    // sequence so that no head of queue waits for an entry of its own tag.
    requester.ring_mask = 4'hf;
    requester.reuse_percent = 0;
    requester.rotate_rings = 1;
    requester.completion_ready_percent = 100;
    requester.hold_to = -1;
    requester.request_percent = 100;
    ring_cycles(warm_up);

    // Open the window
    for (int r = 0; r < 4; r++) begin
      injected[r] = model.rings[r].injected;
      completed[r] = model.rings[r].completed;
      retried[r] = model.rings[r].retried;
      copies[r] = agents[r].accepted_copies;
      waiting[r] = model.rings[r].due.size();
    end
    requests = requester.accepted_count;
    full_rate_from = cycle;
    full_rate_to = cycle + window;
    $display("FIGURE full_rate_from_ns %0d", $time);
    ring_cycles(window);
    $display("FIGURE full_rate_to_ns %0d", $time);

    // Report each ring's window
    lowest = 1.0;
    for (int r = 0; r < 4; r++) begin
      real rate;
      injected[r] = model.rings[r].injected - injected[r];
      completed[r] = model.rings[r].completed - completed[r];
      retried[r] = model.rings[r].retried - retried[r];
      copies[r] = agents[r].accepted_copies - copies[r];
      rate = real'(injected[r]) / window;
      if (rate < lowest)
        lowest = rate;
      $display("ring %0d: %0d injections (%0.3f a ring cycle), %0d snoop copies, %0d completions (%0d retried), %0d searches, %0d partial-tag hits in %0d cycles",
               r, injected[r], rate, copies[r], completed[r], retried[r], search_count[r], tag_hit_count[r], window);
      $display("ring %0d: %0d returned entries waiting for the completion port at the start, %0d at the end", r,
               waiting[r], model.rings[r].due.size());
    end
    $display("full rate: %0d requests taken in %0d cycles, lowest injection rate %0.3f a ring cycle",
             requester.accepted_count - requests, window, lowest);

    // Stop the full-rate traffic
    requester.request_percent = 0;
    requester.rotate_rings = 0;
    for (int r = 0; r < 4; r++) begin
      links[r].full_rate = 0;
      links[r].aim_live = 0;
      links[r].alias_percent = 0;
      links[r].hit_percent = 0;
    end
    quiesce();
  endtask

  // Two dies on one line, both in flight
  task automatic conflict_pair(int r, bit [1:0] own_prio, bit [1:0] source, bit [1:0] foreign_prio);
    int tag;
    int id;
    local_request request;
    bit [45:0] addr;
    bit [95:0] flit;
    bit [31:0] merged;
    bit own_lost;
    bit dut_wins;
    addr = line_on(r);
    send_request(addr, own_prio, tag);
    request = request_of(tag);
    flit = foreign_flit(addr, source, foreign_prio);
    id = links[r].put(cycle + 1, flit, fresh_response(flit));
    wait_completion(tag);
    ring_cycles(12);
    if (request == null)
      return;
    merged = response_out(r, links[r].placed(id));
    own_lost = request.completion[8];
    dut_wins = own_prio > foreign_prio || (own_prio == foreign_prio && die < source);
    $display("ring %0d: own priority %0d against die %0d priority %0d: own %s, foreign %s", r, own_prio,
             source, foreign_prio, own_lost ? "retried" : "won", merged[13] ? "retried" : "won");
    if (own_lost == merged[13])
      check_log::error("bench", $sformatf("ring %0d: %0d winners on one line", r, own_lost ? 0 : 2));
    else if (own_lost == dut_wins)
      check_log::error("bench", $sformatf("ring %0d: the wrong request won", r));
  endtask

  // The only empty slot is followed at once by a conflicting foreign flit
  task automatic conflict_next_slot(int r);
    bit [45:0] addr;
    bit [91:0] data;
    bit [95:0] flit;
    longint start;
    int id;
    int tag;
    local_request request;
    addr = line_on(r);
    links[r].fill_percent = 100;
    ring_cycles(4);
    data = requester.offer(addr, 2'd2);
    tag = int'(data[91:84]);
    ring_cycles(16);
    start = cycle + 4;
    links[r].hold(start, start);
    flit = foreign_flit(addr, 2'd0, 2'd1);
    id = links[r].put(start + 1, flit, fresh_response(flit));
    ring_cycles(12);
    links[r].fill_percent = 0;
    request = request_of(tag);
    if (request == null || request.inject_slot != start)
      check_log::error("bench", $sformatf("ring %0d: request not injected into the empty slot of cycle %0d", r, start));
    wait_completion(tag);
    ring_cycles(12);
    if (links[r].placed(id) == start + 1 && !response_out(r, start + 1)[13])
      check_log::error("bench", $sformatf("ring %0d: flit right behind a new entry not retried", r));
  endtask

  // Foreign flits around the return of an own flit, with its completion held. The entry wins
  // in flight and while it waits for its own response, then retries everything on its tag.
  task automatic conflict_around_return(int r);
    bit [45:0] addr;
    bit [45:0] alias_addr;
    bit [95:0] flit;
    longint back;
    int tag;
    int ids [5];
    local_request request;
    addr = line_on(r);
    requester.hold_from = cycle;
    requester.hold_to = cycle + 1000;
    send_request(addr, 2'd1, tag);
    request = request_of(tag);
    if (request == null)
      return;
    back = request.inject_slot + 6 + RING_DELAY;
    flit = foreign_flit(addr, 2'd2, 2'd1);
    ids[0] = links[r].put(back - 1, flit, fresh_response(flit));
    flit = foreign_flit(addr, 2'd2, 2'd0);
    ids[1] = links[r].put(back + 2, flit, fresh_response(flit));
    flit = foreign_flit(addr, 2'd0, 2'd3);
    ids[2] = links[r].put(back + 20, flit, fresh_response(flit));
    alias_addr = addr;
    alias_addr[45:30] = ~alias_addr[45:30];
    flit = foreign_flit(rsb_format::steer(alias_addr, r), 2'd0, 2'd3);
    ids[3] = links[r].put(back + 30, flit, fresh_response(flit));
    while (cycle < back + 50)
      ring_cycles(1);
    for (int i = 0; i < 4; i++)
      if (!response_out(r, links[r].placed(ids[i]))[13])
        check_log::error("bench", $sformatf("ring %0d: foreign flit %0d around the return not retried", r, i));
    requester.hold_to = cycle;
    wait_completion(tag);
    if (request.completion[8])
      check_log::error("bench", $sformatf("ring %0d: entry that won every conflict completed with conflict", r));
    flit = foreign_flit(addr, 2'd0, 2'd0);
    ids[4] = links[r].put(cycle + 8, flit, fresh_response(flit));
    ring_cycles(30);
    if (response_out(r, links[r].placed(ids[4]))[13])
      check_log::error("bench", $sformatf("ring %0d: freed entry still retries", r));
  endtask

  // A foreign request beats an entry that waits for its own response
  task automatic conflict_while_waiting(int r);
    bit [45:0] addr;
    bit [95:0] flit;
    longint back;
    int tag;
    int ids [2];
    local_request request;
    addr = line_on(r);
    requester.hold_from = cycle;
    requester.hold_to = cycle + 1000;
    send_request(addr, 2'd0, tag);
    request = request_of(tag);
    if (request == null)
      return;
    back = request.inject_slot + 6 + RING_DELAY;
    flit = foreign_flit(addr, 2'd3, 2'd2);
    ids[0] = links[r].put(back + 1 + r % 3, flit, fresh_response(flit));
    flit = foreign_flit(addr, 2'd2, 2'd0);
    ids[1] = links[r].put(back + 20, flit, fresh_response(flit));
    while (cycle < back + 40)
      ring_cycles(1);
    if (response_out(r, links[r].placed(ids[0]))[13])
      check_log::error("bench", $sformatf("ring %0d: winner retried by an entry waiting for its response", r));
    requester.hold_to = cycle;
    wait_completion(tag);
    if (!request.completion[8])
      check_log::error("bench", $sformatf("ring %0d: entry that lost while waiting completed without conflict", r));
    if (response_out(r, links[r].placed(ids[1]))[13])
      check_log::error("bench", $sformatf("ring %0d: entry that lost while waiting still retries its line", r));
    $display("ring %0d: entry waiting for its response lost in slot %0d after its own flit", r,
             links[r].placed(ids[0]) - back);
  endtask

  // Die 3 beats an own request in flight and is itself retried by a third die. Both reissue
  // with a raised priority. The returned own entry, retried as well, must not retry die 3's
  // reissue, or the two dies can retry each other without end.
  task automatic retried_pair_reissue(int r);
    bit [45:0] addr;
    bit [95:0] flit;
    bit [31:0] rsp;
    longint back;
    int tag;
    int id;
    local_request request;
    addr = line_on(r);
    requester.hold_from = cycle;
    requester.hold_to = cycle + 1000;
    send_request(addr, 2'd0, tag);
    request = request_of(tag);
    if (request == null)
      return;
    back = request.inject_slot + 6 + RING_DELAY;

    // Send die 3's first request, already retried upstream
    flit = foreign_flit(addr, 2'd3, 2'd1);
    rsp = fresh_response(flit);
    rsp[13] = 1;
    void'(links[r].put(request.inject_slot + 20, flit, rsp));

    // Send its reissue while the own entry waits for its completion
    flit = foreign_flit(addr, 2'd3, 2'd2);
    id = links[r].put(back + 12, flit, fresh_response(flit));
    while (cycle < back + 40)
      ring_cycles(1);
    if (response_out(r, links[r].placed(id))[13])
      check_log::error("bench", $sformatf("ring %0d: retried entry retried the other die's reissue", r));
    requester.hold_to = cycle;
    wait_completion(tag);
    if (!request.completion[8])
      check_log::error("bench", $sformatf("ring %0d: request beaten in flight completed without conflict", r));

    // Reissue the own request, which now meets no live entry on its line
    send_request(addr, 2'd1, tag);
    request = request_of(tag);
    wait_completion(tag);
    if (request != null && request.completion[8])
      check_log::error("bench", $sformatf("ring %0d: own reissue retried again", r));
  endtask

  // An entry whose response carried retry leaves the search but still blocks its line
  task automatic retried_entry_leaves(int r);
    bit [45:0] addr;
    bit [45:0] second;
    bit [91:0] data;
    bit [95:0] flit;
    longint back;
    int tag;
    int second_tag;
    int id;
    local_request request;
    local_request blocked;
    addr = line_on(r);
    links[r].foreign_answer_percent = 0;
    requester.hold_from = cycle;
    requester.hold_to = cycle + 1000;
    send_request(addr, 2'd0, tag);
    request = request_of(tag);
    if (request == null)
      return;
    back = request.inject_slot + 6 + RING_DELAY;
    second = addr;
    second[45:20] = ~second[45:20];
    second = rsb_format::steer(second, r);
    data = requester.offer(second, 2'd0);
    second_tag = int'(data[91:84]);
    flit = foreign_flit(addr, 2'd0, 2'd0);
    id = links[r].put(back + 12, flit, fresh_response(flit));
    while (cycle < back + 60)
      ring_cycles(1);
    links[r].foreign_answer_percent = 100;
    if (response_out(r, links[r].placed(id))[13])
      check_log::error("bench", $sformatf("ring %0d: entry retried after its own response carried retry", r));
    blocked = request_of(second_tag);
    if (blocked == null || blocked.inject_slot >= 0)
      check_log::error("bench", $sformatf("ring %0d: request on a blocked partial tag injected early", r));
    requester.hold_to = cycle;
    wait_completion(tag);
    wait_completion(second_tag);
  endtask

  // A foreign request in the third slot behind the own flit arrives with the own response, so
  // its search reads the entry's row at the edge that writes the response into it
  task automatic response_slot_search(int r, string variant, bit same_line, bit [1:0] own_prio,
                                      bit [1:0] source, bit [1:0] foreign_prio, bit hold = 0,
                                      int bank = 0);
    bit [45:0] addr;
    bit [45:0] target;
    bit [95:0] flit;
    bit [31:0] merged;
    longint back;
    longint at;
    int tag;
    int id;
    bit own_retried;
    bit foreign_retried;
    bit own_wins;
    string own_outcome;
    string foreign_outcome;
    int first_tag;
    longint first_back;
    local_request first;
    local_request request;
    addr = line_on(r);
    target = addr;
    if (!same_line) begin
      target[45:30] = ~target[45:30];
      target = rsb_format::steer(target, r);
    end

    // Leave one empty slot, the one that arrives with the own response of an entry in bank 0,
    // so that the write-back there sends the new entry to bank 1
    if (bank == 1) begin
      send_request(line_on(r), 2'd0, first_tag);
      first = request_of(first_tag);
      if (first == null)
        return;
      first_back = first.inject_slot + 6 + RING_DELAY;
      links[r].fill_percent = 100;
      links[r].hold(first_back + 3, first_back + 3);
    end
    send_request(addr, own_prio, tag);
    links[r].fill_percent = 0;
    request = request_of(tag);
    if (request == null)
      return;
    if (bank == 1 && (request.inject_slot != first_back + 3 || entry_of(r, tag) < 64))
      check_log::error("bench", $sformatf("ring %0d: entry %0d allocated in slot %0d, not in bank 1 in slot %0d", r,
                                          entry_of(r, tag), request.inject_slot, first_back + 3));
    back = request.inject_slot + 6 + RING_DELAY;
    flit = foreign_flit(target, source, foreign_prio);
    id = links[r].put(back + 3, flit, fresh_response(flit));

    // Keep the completion waiting in its entry well past the search when asked
    if (hold) begin
      requester.hold_from = cycle;
      requester.hold_to = back + 20;
    end
    wait_completion(tag);
    ring_cycles(12);
    response_slot_cases++;

    // Judge both outcomes by the conflict rule
    at = links[r].placed(id);
    merged = response_out(r, at);
    own_retried = request.completion[8];
    foreign_retried = merged[13];
    own_wins = own_prio > foreign_prio || (own_prio == foreign_prio && die < source);
    own_outcome = own_retried ? "retried" : "won";
    foreign_outcome = foreign_retried ? "retried" : "passed";
    $display("ring %0d: %s in slot %0d after the own flit: own priority %0d, die %0d priority %0d, own %s, foreign %s",
             r, variant, at - back, own_prio, source, foreign_prio, own_outcome, foreign_outcome);
    if (at != back + 3)
      check_log::error("bench", $sformatf("ring %0d: flit placed %0d slots after the own flit, not 3", r, at - back));
    else if (!same_line && (own_retried || foreign_retried))
      check_log::error("bench", $sformatf("ring %0d: partial-tag alias in the response slot retried the %s request",
                                          r, own_retried ? "own" : "foreign"));
    else if (same_line && foreign_retried != own_wins)
      check_log::error("bench", $sformatf("ring %0d: foreign request in the response slot %s", r,
                                          own_wins ? "not retried by the winning entry" : "retried by the losing entry"));
    else if (same_line && own_retried == own_wins)
      check_log::error("bench", $sformatf("ring %0d: entry that %s in the response slot completed %s", r,
                                          own_wins ? "won" : "lost", own_wins ? "with conflict" : "without conflict"));
  endtask

  task automatic run_conflicts();
    start_up(1, 64);
    for (int r = 0; r < 4; r++) begin
      conflict_pair(r, 2'd2, 2'd0, 2'd1);
      conflict_pair(r, 2'd1, 2'd2, 2'd2);
      conflict_pair(r, 2'd1, 2'd0, 2'd1);
      conflict_pair(r, 2'd1, 2'd2, 2'd1);
      conflict_pair(r, 2'd0, 2'd3, 2'd0);
    end
    check_log::note("conflicts at the edges of an entry's life");
    conflict_next_slot(0);
    conflict_next_slot(1);
    conflict_around_return(2);
    conflict_around_return(3);
    for (int r = 0; r < 4; r++)
      conflict_while_waiting(r);
    retried_entry_leaves(0);
    retried_entry_leaves(1);
    retried_pair_reissue(2);
    retried_pair_reissue(3);

    // Fill the tables, with half the entries retried on each ring in turn
    fill_tables(1, 3, -1);
    fill_tables(0, 2, 1);
    fill_tables(1, 3, 0);

    // Mix conflicts into random traffic
    check_log::note("conflicts under random traffic");
    for (int r = 0; r < 4; r++) begin
      links[r].hit_percent = 30;
      links[r].alias_percent = 10;
      links[r].foreign_answer_percent = 90;
    end
    requester.reuse_percent = 20;
    requester.request_percent = 30;
    requester.completion_ready_percent = 70;
    set_fill(50);
    ring_cycles(800);

    // Search each entry in the slot of its own response, on every ring
    quiesce();
    check_log::note("foreign requests in the slot of the own response");
    for (int r = 0; r < 4; r++) begin
      links[r].hit_percent = 0;
      links[r].alias_percent = 0;
      links[r].foreign_answer_percent = 100;
    end
    requester.reuse_percent = 0;
    for (int r = 0; r < 4; r++) begin
      response_slot_search(r, "line, own wins on priority", 1, 2'd2, 2'd0, 2'd1);
      response_slot_search(r, "line, own wins on die", 1, 2'd1, 2'd3, 2'd1);
      response_slot_search(r, "line, foreign wins on priority", 1, 2'd0, 2'd2, 2'd2);
      response_slot_search(r, "line, foreign wins on die", 1, 2'd1, 2'd0, 2'd1);
      response_slot_search(r, "partial-tag alias, higher foreign priority", 0, 2'd0, 2'd2, 2'd3);
      response_slot_search(r, "partial-tag alias, lower foreign priority", 0, 2'd3, 2'd0, 2'd0);
      response_slot_search(r, "line, own wins on priority, completion held", 1, 2'd3, 2'd2, 2'd2, 1);
      response_slot_search(r, "partial-tag alias, completion held", 0, 2'd2, 2'd3, 2'd1, 1);
      response_slot_search(r, "line, own wins on priority, entry in bank 1", 1, 2'd1, 2'd0, 2'd0, 0, 1);
      response_slot_search(r, "line, foreign wins on die, entry in bank 1", 1, 2'd2, 2'd0, 2'd2, 0, 1);
      response_slot_search(r, "partial-tag alias, entry in bank 1", 0, 2'd3, 2'd2, 2'd0, 0, 1);
    end
    $display("directed response-slot searches: %0d", response_slot_cases);
  endtask

  // Late, missing, stale, extra and early partial responses, stalls and number reuse
  task automatic run_partials();
    int held_before;
    int copies_before;
    start_up(3, 64);
    for (int r = 0; r < 4; r++) begin
      agents[r].late_percent = 15;
      agents[r].missing_percent = 5;
      agents[r].stale_percent = 5;
      agents[r].extra_percent = 10;
      agents[r].early_percent = 25;
      agents[r].delay_max = 4;
      agents[r].missing_release = 40;
      links[r].hit_percent = 5;
    end
    check_log::note("answer faults under traffic");
    set_fill(60);
    requester.request_percent = 10;
    ring_cycles(800);

    // Stall snoop_ready so that the queue fills, copies drop and windows expire
    check_log::note("stalled snoop_ready");
    set_fill(100);
    agents[0].stall_from = cycle + 10;
    agents[0].stall_to = cycle + 40;
    agents[1].ready_percent = 30;
    agents[3].ready_percent = 70;
    for (int k = 0; k < 10; k++) begin
      agents[2].stall_from = cycle + 2;
      agents[2].stall_to = cycle + 5;
      ring_cycles(10);
    end
    ring_cycles(60);

    // Leave one copy unanswered so that its number is skipped until a late answer frees it
    check_log::note("sequence number held by an unanswered copy");
    for (int r = 0; r < 4; r++) begin
      agents[r].ready_percent = 100;
      agents[r].late_percent = 0;
      agents[r].missing_percent = 0;
      agents[r].stale_percent = 0;
      agents[r].extra_percent = 0;
      agents[r].early_percent = 0;
    end

    // Run the ring half full so that the model knows every number when the wrap reaches the
    // held one. On a saturated ring with answers owed it cannot tell which copies were made.
    set_fill(50);
    ring_cycles(40);
    agents[3].missing_release = 150;
    held_before = model.rings[3].held_number_drops;
    copies_before = agents[3].accepted_copies;
    agents[3].missing_percent = 100;
    while (agents[3].accepted_copies == copies_before)
      ring_cycles(1);
    agents[3].missing_percent = 0;
    ring_cycles(260);
    if (model.rings[3].held_number_drops == held_before)
      check_log::error("bench", "ring 3: the sequence number never wrapped onto the unanswered copy");
    set_fill(40);
    ring_cycles(100);
  endtask

  task automatic hit_entry(int r, outstanding_entry entry);
    bit [45:0] addr;
    bit [95:0] flit;
    if (entry.free_cycle >= 0)
      return;
    flit = foreign_flit(entry.request.addr, links[r].pick_foreign_die(), 2'($urandom()));
    void'(links[r].put(cycle + 1, flit, fresh_response(flit)));
    addr = entry.request.addr;
    addr[45:30] = ~addr[45:30];
    flit = foreign_flit(rsb_format::steer(addr, r), links[r].pick_foreign_die(), 2'($urandom()));
    void'(links[r].put(cycle + 1, flit, fresh_response(flit)));
  endtask

  // Two rings each load 128 entries with their completions held, under foreign hits while
  // the entries are in flight. With a miss parity of 0 or 1 the other dies miss the answers
  // of every own entry whose index has that parity, so that of two entries whose indices
  // differ in one bit, one leaves the search and the other stays. Without, nearly all stay.
  task automatic fill_tables(int first, int second, int miss_parity);
    int idle;
    int last_allocated;
    bit retries;
    retries = miss_parity >= 0;
    check_log::note($sformatf("tables of rings %0d and %0d filling", first, second));
    requester.hold_from = cycle;
    requester.hold_to = cycle + 100000;
    for (int r = 0; r < 4; r++) begin
      links[r].hit_percent = retries ? 40 : 15;
      links[r].alias_percent = retries ? 20 : 30;
      links[r].foreign_answer_percent = 100;
      links[r].miss_parity = miss_parity;
      links[r].fill_percent = 30;
    end
    for (int i = 0; i < 128; i++) begin
      bit [45:0] addr;
      addr = {$urandom(), $urandom()};
      addr[13:2] = 12'(i);
      void'(requester.offer(rsb_format::steer(addr, first), 2'($urandom())));
      addr[45:14] = 32'($urandom());
      void'(requester.offer(rsb_format::steer(addr, second), 2'($urandom())));
    end

    // Wait until the tables stop growing
    idle = 0;
    last_allocated = 0;
    while (idle < 100) begin
      int allocated;
      ring_cycles(1);
      allocated = model.rings[first].allocated_count() + model.rings[second].allocated_count();
      idle = (allocated == last_allocated) ? idle + 1 : 0;
      last_allocated = allocated;
    end
    check_log::note($sformatf("tables hold %0d and %0d entries", model.rings[first].allocated_count(),
                              model.rings[second].allocated_count()));

    // Hit every entry on its line, then on its partial tag with another line
    foreach (model.rings[first].entries[i])
      hit_entry(first, model.rings[first].entries[i]);
    foreach (model.rings[second].entries[i])
      hit_entry(second, model.rings[second].entries[i]);
    ring_cycles(300);
    requester.hold_to = cycle;
    quiesce();
    for (int r = 0; r < 4; r++) begin
      links[r].hit_percent = 0;
      links[r].alias_percent = 0;
      links[r].miss_parity = -1;
    end
  endtask

  // Find the entry that holds a tag on a ring
  function automatic int entry_of(int ring, int tag);
    foreach (model.rings[ring].entries[i])
      if (model.rings[ring].entries[i].request.tag == tag && model.rings[ring].entries[i].free_cycle < 0)
        return model.rings[ring].entries[i].index;
    return -1;
  endfunction

  // Load entries 0 to count - 1 of ring 0 back to back with the port open, and close the port
  // after the first passed completions. The entries that find the merge full then wait, with
  // none below them and the engine's last entry above them, so the engine must wrap to find them.
  task automatic waiting_after_wrap(int count, int passed);
    int tags [$];
    int done;
    int lowest;
    int highest;
    set_fill(0);
    requester.completion_ready_percent = 100;
    requester.hold_to = -1;
    for (int i = 0; i < count; i++) begin
      bit [91:0] data;
      data = requester.offer(line_on(0), 2'd0);
      tags.push_back(int'(data[91:84]));
    end

    // Close the port after the passed completions
    done = 0;
    lowest = 128;
    highest = -1;
    for (int waited = 0; waited < 400 && done < passed; waited++) begin
      ring_cycles(1);
      done = 0;
      foreach (tags[i]) begin
        int entry;
        entry = entry_of(0, tags[i]);
        if (entry >= 0 && entry < lowest)
          lowest = entry;
        if (entry > highest)
          highest = entry;
        if (!requester.tag_busy[tags[i]])
          done++;
      end
    end
    requester.hold_from = cycle;
    requester.hold_to = cycle + 100000;
    wait_own_flits_home();
    ring_cycles(10);
    requester.hold_to = cycle;
    foreach (tags[i])
      wait_completion(tags[i], 200);
    check_log::note($sformatf("entries %0d to %0d loaded, port closed after %0d completions", lowest,
                              highest, passed));
  endtask

  // Completion port held, shared context banks, four rings at once, write-back, full queue
  task automatic run_completions();
    int tags [8];
    longint start;
    int accepted_before;
    bit [45:0] first;
    bit [45:0] second;
    start_up(0, 64);

    // Leave completions waiting in entries 40 to 47 alone, after entry 47 has completed
    check_log::note("waiting completions after a wrap");
    requester.hold_from = cycle;
    requester.hold_to = cycle + 100000;
    for (int i = 0; i < 48; i++)
      void'(requester.offer(line_on(0), 2'd0));
    wait_own_flits_home();
    ring_cycles(10);
    quiesce();
    for (int passed = 36; passed < 48; passed++)
      waiting_after_wrap(48, passed);
    for (int passed = 32; passed < 44; passed++)
      waiting_after_wrap(44, passed);
    quiesce();

    // Fill ring 0 on empty slots with the port held, so allocations follow each other in both banks
    check_log::note("ring 0 filled back to back");
    requester.hold_from = cycle;
    requester.hold_to = cycle + 100000;
    for (int i = 0; i < 128; i++) begin
      bit [45:0] addr;
      addr = {$urandom(), $urandom()};
      addr[13:2] = 12'(i);
      void'(requester.offer(rsb_format::steer(addr, 0), 2'd0));
    end
    wait_own_flits_home();
    ring_cycles(10);
    check_log::note($sformatf("ring 0 holds %0d entries", model.rings[0].allocated_count()));
    quiesce();

    // Hold the completion port while foreign requests hit the waiting entries
    check_log::note("completion port held");
    requester.hold_from = cycle;
    requester.hold_to = cycle + 400;
    requester.request_percent = 30;
    set_fill(30);
    for (int r = 0; r < 4; r++) begin
      links[r].hit_percent = 25;
      links[r].alias_percent = 10;
    end
    ring_cycles(200);
    requester.request_percent = 0;
    ring_cycles(250);
    quiesce();

    // Fill the tables, with half the entries retried on each ring in turn
    fill_tables(0, 2, -1);
    fill_tables(1, 3, 1);
    fill_tables(0, 2, 0);

    // Complete back to back on rings that share a context bank, port busy
    check_log::note("completions on shared context banks");
    requester.hold_from = cycle;
    requester.hold_to = cycle + 2000;
    for (int i = 0; i < 8; i++) begin
      bit [91:0] data;
      data = requester.offer(line_on(i % 4), 2'($urandom()), 8'h40 + i);
      tags[i] = 8'h40 + i;
    end
    wait_own_flits_home();
    ring_cycles(10);
    requester.hold_to = cycle;
    for (int i = 0; i < 8; i++)
      wait_completion(tags[i]);

    // Complete on four rings at once
    check_log::note("four rings completing at once");
    set_fill(100);
    ring_cycles(4);
    for (int r = 0; r < 4; r++) begin
      bit [91:0] data;
      data = requester.offer(line_on(r), 2'd0);
      tags[r] = int'(data[91:84]);
    end
    ring_cycles(20);
    start = cycle + 4;
    for (int r = 0; r < 4; r++)
      links[r].hold(start, start);
    ring_cycles(12);
    set_fill(0);
    for (int r = 0; r < 4; r++) begin
      local_request request;
      request = request_of(tags[r]);
      if (request == null || request.inject_slot != start)
        check_log::error("bench", $sformatf("ring %0d: request not injected into the empty slot of cycle %0d", r, start));
    end
    for (int r = 0; r < 4; r++)
      wait_completion(tags[r]);

    // Interleave returns and empty slots on one ring, so write-backs meet allocations
    check_log::note("write-back against allocation on ring 0");
    requester.ring_mask = 4'b0001;
    requester.request_percent = 70;
    requester.completion_ready_percent = 40;
    links[0].fill_percent = 40;
    links[0].hit_percent = 30;
    ring_cycles(700);
    requester.ring_mask = 4'hf;
    quiesce();

    // Offer back-to-back requests to a full injection queue
    check_log::note("full injection queue on ring 2");
    links[2].fill_percent = 100;
    ring_cycles(10);
    ready_check = 1;
    accepted_before = requester.accepted_count;
    for (int i = 0; i < 40; i++)
      void'(requester.offer(line_on(2), 2'd0));
    ring_cycles(150);
    $display("ring 2 blocked: %0d requests taken before req_ready fell", requester.accepted_count - accepted_before);
    if (requester.accepted_count - accepted_before != 34)
      check_log::error("bench", $sformatf("%0d requests taken into a 32-entry queue and a 2-entry buffer",
                                          requester.accepted_count - accepted_before));
    links[2].fill_percent = 0;
    ring_cycles(100);
    ready_check = 0;
    quiesce();

    // Offer two requests on one partial tag
    check_log::note("two requests on one partial tag");
    first = line_on(1);
    second = first;
    second[45:30] = ~second[45:30];
    second = rsb_format::steer(second, 1);
    void'(requester.offer(first, 2'd0));
    void'(requester.offer(second, 2'd0));
    requester.completion_ready_percent = 20;
    ring_cycles(300);
    quiesce();

    // Run ring 0 at full rate until its counters pass 1024
    check_log::note("ring 0 at full rate");
    requester.ring_mask = 4'b0001;
    requester.request_percent = 100;
    for (int waited = 0; waited < 400 && model.rings[0].injected < 1100; waited++)
      ring_cycles(10);
    requester.ring_mask = 4'hf;
    requester.request_percent = 0;
  endtask

  // Disable and re-enable a ring in mid-traffic, die number writes
  task automatic run_enable();
    bit [31:0] value;
    bit [95:0] flit;
    int tag;
    start_up(2, 64);
    requester.request_percent = 20;
    set_fill(50);
    for (int r = 0; r < 4; r++)
      links[r].hit_percent = 10;
    ring_cycles(300);

    // Disable ring 1 in mid-traffic
    check_log::note("ring 1 disabled in mid-traffic");
    requester.ring_mask = 4'b1101;
    reg_write(CONTROL, {20'b0, 4'b1101, 6'b0, die});
    ring_cycles(200);
    for (int i = 0; i < 20; i++) begin
      reg_read(STATUS, value);
      if (value[1])
        break;
    end
    if (!value[1])
      check_log::error("bench", "ring 1 table never empty after the disable");

    // Send an own-die flit, which a disabled stop with an empty table forwards
    check_log::note("ring 1 table empty, forwarding untouched");
    flit = rsb_format::request_flit(line_on(1), 6'h11, die, 30'h5, 2'd1, 7'd9);
    void'(links[1].put(cycle + 2, flit, rsb_format::response_flit(die, 7'd9, 8'h77, 0, 0, 0, 0)));
    ring_cycles(150);

    // Change the die number while a ring is enabled, which is refused
    check_log::note("die number writes");
    reg_write(CONTROL, {20'b0, 4'b0010, 6'b0, 2'd3});
    check_register(CONTROL);

    // Change it with every ring disabled but a table not empty, also refused
    requester.request_percent = 0;
    requester.ring_mask = 4'b0001;
    requester.hold_from = cycle;
    requester.hold_to = cycle + 3000;
    wait_own_flits_home();
    send_request(line_on(0), 2'd0, tag);
    ring_cycles(60);
    reg_write(CONTROL, {20'b0, 4'b0000, 6'b0, die});
    ring_cycles(20);
    reg_write(CONTROL, {20'b0, 4'b0000, 6'b0, 2'd3});
    check_register(CONTROL);
    check_register(STATUS);
    requester.hold_to = cycle;
    wait_completion(tag);
    ring_cycles(20);

    // Change it once every table is empty
    reg_write(CONTROL, {20'b0, 4'b0000, 6'b0, 2'd3});
    check_register(CONTROL);
    reg_write(CONTROL, {20'b0, 4'b0000, 6'b0, die});
    check_register(CONTROL);

    // Re-enable with a longer drain, in which the circling own-die flit is an orphan
    check_log::note("rings enabled again, draining");
    reg_write(DRAIN_CYCLES, 150);
    requester.ring_mask = 4'hf;
    requester.request_percent = 20;
    reg_write(CONTROL, {20'b0, 4'b1111, 6'b0, die});
    check_register(STATUS);
    ring_cycles(300);
  endtask

  // Every register through AHB-Lite
  task automatic run_registers();
    bit [31:0] rdata;
    int result;
    bit [95:0] flit;
    bit [11:0] unmapped [7];
    start_up(0, 64, 0);

    // Read the reset values
    check_registers();

    // Write every bit, the drain first because the enables start it
    check_log::note("register bits");
    reg_write(DRAIN_CYCLES, 32'hffff_f040);
    check_register(DRAIN_CYCLES);
    set_die(2);
    reg_write(CONTROL, 32'hffff_fffe);
    check_register(CONTROL);
    ring_cycles(80);

    // Write the read-only registers
    reg_write(STATUS, 32'h0);
    reg_write(12'h100, 32'hffff_ffff);
    reg_write(12'h134, 32'hffff_ffff);
    check_registers();

    // Write and read unmapped addresses
    unmapped = '{12'h00c, 12'h0f8, 12'h0fc, 12'h180, 12'h1fc, 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      check_register(unmapped[i]);
    end

    // Access with sizes other than a word
    reg_write(CONTROL, 32'h0000_0002, 3'b000);
    reg_write(DRAIN_CYCLES, 32'h0000_0123, 3'b001);
    reg_read(CONTROL, rdata, 3'b000, 0);
    reg_read(STATUS, rdata, 3'b001, 0);
    reg_read(DRAIN_CYCLES, rdata, 3'b011, 0);
    check_register(CONTROL);
    check_register(DRAIN_CYCLES);

    // Offer IDLE and BUSY transfers
    u_ahb.access(CONTROL, 1, 3'b010, 32'h0, 2'b00, rdata, result);
    u_ahb.access(DRAIN_CYCLES, 1, 3'b010, 32'h0, 2'b01, rdata, result);
    if (result != 0)
      check_log::error("ahb", "BUSY transfer not answered OKAY");
    check_register(CONTROL);
    check_register(DRAIN_CYCLES);

    // Count parity errors on ring 2, orphans on ring 3 and answer faults everywhere
    check_log::note("counters under traffic");
    links[2].parity_error_percent = 10;
    for (int r = 0; r < 4; r++) begin
      links[r].hit_percent = 10;
      links[r].foreign_answer_percent = 80;
      agents[r].late_percent = 10;
      agents[r].extra_percent = 10;
    end
    for (int i = 0; i < 3; i++) begin
      flit = rsb_format::request_flit(line_on(3), 6'h3, die, 30'h0, 2'd0, 7'(100 + i));
      void'(links[3].put(cycle + 50 + 30 * i, flit, rsb_format::response_flit(die, 7'(100 + i), 8'h0, 0, 0, 0, 0)));
    end
    requester.request_percent = 20;
    set_fill(40);
    ring_cycles(500);
    links[2].parity_error_percent = 0;
    quiesce();
    check_registers();

    // Capture one error on each ring, then clear them one at a time
    check_log::note("error capture");
    for (int r = 0; r < 4; r++) begin
      flit = foreign_flit(line_on(r), 2'd1, 2'd0);
      flit[93 + r % 2] = ~flit[93 + r % 2];
      void'(links[r].put(cycle + 2, flit, fresh_response(flit)));
    end
    ring_cycles(30);
    for (int r = 0; r < 4; r++) begin
      bit [11:0] capture;
      capture = 12'h11c + 12'(32 * r);
      reg_write(capture, 32'h0);
      check_register(capture);
      reg_write(capture, 32'h1);
      for (int k = 0; k < 4; k++)
        check_register(12'h11c + 12'(32 * k));
    end

    // Capture the next error after a clear
    flit = foreign_flit(line_on(2), 2'd1, 2'd0);
    flit[94] = ~flit[94];
    void'(links[2].put(cycle + 2, flit, fresh_response(flit)));
    ring_cycles(30);
    check_register(12'h15c);

    // Access while the ring domain is in reset
    check_log::note("accesses in ring reset");
    assert_ring_reset();
    ring_cycles(4);
    reg_write(DRAIN_CYCLES, 32'h5);
    reg_read(CONTROL, rdata, 3'b010, 0);
    ring_cycles(4);
    release_ring_reset();
    ring_cycles(40);
    check_registers();
    configure(die, 4'hf, 64);
  endtask

  // Accesses in the first cycle after a reset
  task automatic access_after_reset();
    bit [31:0] rdata;
    reg_read(CONTROL, rdata, 3'b010, 0);
  endtask

  // Ring reset asserted in each cycle of a register transfer
  task automatic sweep_ring_reset(int offsets, bit with_fabric);
    for (int k = 0; k < offsets; k++) begin
      bit [31:0] rdata;
      int result;
      fork
        u_ahb.access((k % 2) ? STATUS : DRAIN_CYCLES, !(k % 2), 3'b010, 32'(200 + k), 2'b10, rdata, result);
        begin
          @(posedge fab_clk);
          ring_cycles(k);
          #(ring_period * 0.2);
          ring_rst_n = 0;
          if (with_fabric)
            fab_rst_n = 0;
          ring_cycles(15);
          release_ring_reset();
          if (with_fabric)
            release_fab_reset();
        end
      join
      if (result == 2 && !with_fabric)
        check_log::error("ahb", $sformatf("access cut by a ring reset at offset %0d was not answered", k));

      // A reset this early reaches the ring side before the access does, so it must end in ERROR
      if (k <= 3 && result == 0)
        check_log::error("ahb", $sformatf("access cut by a ring reset at offset %0d answered OKAY", k));
      ring_cycles(30);
      check_register(DRAIN_CYCLES);
      check_register(CONTROL);
    end
  endtask

  task automatic traffic_on();
    requester.request_percent = 30;
    set_fill(50);
    for (int r = 0; r < 4; r++) begin
      links[r].hit_percent = 10;
      agents[r].late_percent = 5;
      agents[r].early_percent = 10;
    end
  endtask

  task automatic run_ring_reset();
    bit [95:0] flit;
    start_up(1, 64);
    traffic_on();
    ring_cycles(300);

    // Reset the ring domain alone at minimum length, offering requests and flits throughout
    check_log::note("ring reset in mid-traffic");
    requester.request_percent = 100;
    fork
      pulse_ring_reset(16);
      begin
        @(posedge ring_clk iff ring_rst_n === 1'b0);
        @(posedge ring_clk iff ring_rst_n === 1'b1);
        access_after_reset();
      end
    join
    requester.request_percent = 0;

    // Return an own flit for entry 0 from before the reset. The stop still has die number 0, so
    // the flit circles until the drain that the enable starts removes it.
    flit = rsb_format::request_flit(line_on(2), 6'h5, die, 30'h0, 2'd0, 7'd0);
    void'(links[2].put(cycle + 4, flit, rsb_format::response_flit(die, 7'd0, 8'h0, 0, 0, 0, 0)));
    ring_cycles(60);
    configure(1, 4'hf, 64);
    if (model.rings[2].orphans == 0)
      check_log::error("bench", "ring 2: own flit from before the reset not removed by the drain");
    check_register(12'h154);
    traffic_on();
    ring_cycles(300);

    // Sweep the reset across the register handshake
    check_log::note("ring reset across the register handshake");
    requester.request_percent = 0;
    sweep_ring_reset(24, 0);
    configure(1, 4'hf, 64);
    traffic_on();
    ring_cycles(300);
  endtask

  task automatic run_fabric_reset();
    bit [31:0] rdata;
    int result;
    start_up(2, 64);
    traffic_on();
    ring_cycles(300);

    // Reset the fabric domain alone in mid-traffic and offer a write during it
    check_log::note("fabric reset in mid-traffic");
    fork
      pulse_fab_reset(8);
      begin
        @(negedge fab_rst_n);
        reg_write(DRAIN_CYCLES, 32'h155);
      end
    join
    model.drain_cycles = 64;

    // Write in the first cycle that the slave takes after the reset
    @(posedge fab_clk);
    u_ahb.access(DRAIN_CYCLES, 1, 3'b010, 32'h0aa, 2'b10, rdata, result);
    if (result != 0)
      check_log::error("ahb", "write in the first cycle after fabric reset not answered OKAY");
    model.drain_cycles = 12'h0aa;
    check_register(DRAIN_CYCLES);
    ring_cycles(100);

    // Sweep the fabric reset across the register handshake in ring-cycle steps
    check_log::note("fabric reset across the register handshake");
    for (int k = 0; k < 24; k++) begin
      bit [11:0] previous;
      previous = model.drain_cycles;
      fork
        u_ahb.access(DRAIN_CYCLES, 1, 3'b010, 32'(300 + k), 2'b10, rdata, result);
        begin
          @(posedge fab_clk);
          #(ring_period * k + 0.2);
          fab_rst_n = 0;
          #(8 * fab_period);
          release_fab_reset();
        end
      join
      @(posedge fab_clk);
      u_ahb.access(DRAIN_CYCLES, 0, 3'b010, 32'h0, 2'b10, rdata, result);
      if (result != 0 || !(rdata == previous || rdata == 32'(300 + k)))
        check_log::error("ahb", $sformatf("after a fabric reset at offset %0d DRAIN_CYCLES reads %h (%s)",
                                          k, rdata, result ? "ERROR" : "OKAY"));
      model.drain_cycles = rdata[11:0];
      ring_cycles(10);
    end
    reg_write(DRAIN_CYCLES, 64);
    check_registers();
  endtask

  task automatic run_both_resets();
    start_up(0, 64);
    traffic_on();
    ring_cycles(300);

    // Reset both domains together in mid-traffic
    check_log::note("both resets in mid-traffic");
    requester.request_percent = 100;
    fork
      pulse_ring_reset(16);
      begin
        @(posedge ring_clk);
        #(ring_period * 0.2);
        fab_rst_n = 0;
        ring_cycles(15);
        release_fab_reset();
      end
      begin
        @(posedge fab_clk iff fab_rst_n === 1'b0);
        @(posedge fab_clk iff fab_rst_n === 1'b1);
        access_after_reset();
      end
    join
    requester.request_percent = 0;
    ring_cycles(60);
    configure(0, 4'hf, 64);
    traffic_on();
    ring_cycles(300);
    requester.request_percent = 0;
    check_log::note("both resets across the register handshake");
    sweep_ring_reset(16, 1);
    configure(0, 4'hf, 64);
    traffic_on();
    ring_cycles(300);
  endtask

  // Random traffic with every fault the agents can make
  task automatic run_random();
    start_up(2'($urandom()), 64 + $urandom_range(0, 32));
    for (int phase = 0; phase < 10; phase++) begin
      check_log::note($sformatf("random phase %0d", phase));
      for (int r = 0; r < 4; r++) begin
        links[r].fill_percent = $urandom_range(0, 100);
        links[r].hit_percent = $urandom_range(0, 30);
        links[r].alias_percent = $urandom_range(0, 15);
        links[r].parity_error_percent = $urandom_range(0, 2);
        links[r].upstream_percent = $urandom_range(0, 60);
        links[r].foreign_answer_percent = $urandom_range(70, 100);
        links[r].foreign_conflict_percent = $urandom_range(0, 5);
        agents[r].ready_percent = $urandom_range(60, 100);
        agents[r].late_percent = $urandom_range(0, 10);
        agents[r].missing_percent = $urandom_range(0, 3);
        agents[r].stale_percent = $urandom_range(0, 3);
        agents[r].extra_percent = $urandom_range(0, 10);
        agents[r].early_percent = $urandom_range(0, 30);
        agents[r].delay_max = $urandom_range(0, 4);
      end
      requester.request_percent = $urandom_range(0, 60);
      requester.reuse_percent = $urandom_range(0, 30);
      requester.completion_ready_percent = $urandom_range(50, 100);
      if (phase == 4) begin
        bit [3:0] enables;
        enables = 4'hf;
        enables[$urandom_range(0, 3)] = 0;
        reg_write(CONTROL, {20'b0, enables, 6'b0, die});
        ring_cycles(200);
        reg_write(CONTROL, {20'b0, 4'hf, 6'b0, die});
      end
      ring_cycles(400);
      check_register(12'h100 + 12'(32 * $urandom_range(0, 3)) + 12'(4 * $urandom_range(0, 6)));
    end
  endtask

  // Drain, compare every register and print the verdict
  task automatic finish_run();
    quiesce();
    check_registers();
    for (int r = 0; r < 4; r++) begin
      $display("ring %0d: %0d foreign flits, %0d own returns, %0d copies taken, %0d answers", r,
               links[r].foreign_sent, links[r].own_returns, agents[r].accepted_copies, agents[r].answers_sent);
      $display("ring %0d: %0d injected, %0d completed, %0d retried, %0d missed, %0d discarded, %0d orphans, %0d parity errors",
               r, model.rings[r].injected, model.rings[r].completed, model.rings[r].retried,
               model.rings[r].snoops_missed, model.rings[r].partials_discarded, model.rings[r].orphans,
               model.rings[r].parity_errors);
    end
    $display("run %s: %0d cycles, %0d requests, %0d completions, %0d register accesses, %0d mismatches", test_name,
             cycle, requester.accepted_count, model.completions_seen, u_ahb.transfers, check_log::errors);
    if (check_log::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    seed_process(0);
    $display("run %s, seed %0d, ring clock %0.3f ns, fabric clock %0.3f ns", test_name, seed,
             ring_period, fab_period);
    case (test_name)
      "workload":      run_workload();
      "latency":       run_latency();
      "conflicts":     run_conflicts();
      "partials":      run_partials();
      "completions":   run_completions();
      "enable":        run_enable();
      "registers":     run_registers();
      "ring_reset":    run_ring_reset();
      "fabric_reset":  run_fabric_reset();
      "both_resets":   run_both_resets();
      "random":        run_random();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
