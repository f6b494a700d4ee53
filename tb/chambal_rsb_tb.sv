// Chambal-RSB top-level testbench

module chambal_rsb_tb;

  localparam int RING_DELAY = 40;
  localparam bit [11:0] CONTROL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] DRAIN_CYCLES = 12'h008;

  // Clocks and resets
  real  ring_period = 1.0;
  real  fab_period = 2.0;
  real  fab_phase;
  real  fab_stretch = 0;
  bit   clocks_set = 0;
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

  // Response of the last register access: 0 OKAY, 1 ERROR, 2 abandoned
  int             last_response;

  // Snoop transfers by ring
  longint         copy_cycle [4][$];
  int             copy_seq [4][$];

  // Answers left waiting for partialR_ready, and freeing cycles, by ring
  bit             answer_held [4];
  bit [11:0]      held_data [4];
  int             held_cycles [4];
  int             freeing_cycles [4];
  bit             late_answer_allowed [4];
  longint         answer_taken [4][16];

  // Cycles with partialR_ready low inside a watched stretch, by ring
  longint         ready_watch_from [4];
  longint         ready_watch_to [4];
  int             ready_low_cycles [4];

  // Clocks, from +period_ns for the ring clock and +fab_period_ns for the fabric clock, which
  // stays at its functional 2.0 ns whatever the ring period. Each half is whole picoseconds, and
  // the two add up to the period exactly, so an odd period such as 0.889 ns does not drift.
  function automatic real high_phase(real period);
    return $floor(period * 500.0) / 1000.0;
  endfunction

  initial begin
    wait (clocks_set);
    forever begin
      #(ring_period - high_phase(ring_period));
      ring_clk = 1;
      #(high_phase(ring_period));
      ring_clk = 0;
    end
  end

  initial begin
    wait (clocks_set);
    #(fab_phase);
    forever begin
      #(fab_period - high_phase(fab_period));
      fab_clk = 1;
      #(high_phase(fab_period));
      fab_clk = 0;

      // Hold the clock low once for longer, which moves its phase against the ring clock
      if (fab_stretch > 0) begin
        #(fab_stretch);
        fab_stretch = 0;
      end
    end
  end

  // Build the model and the agents before the first edge
  initial begin
    int limit;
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
      answer_held[r] = 0;
      held_cycles[r] = 0;
      freeing_cycles[r] = 0;
      late_answer_allowed[r] = 0;
      ready_watch_from[r] = -1;
      ready_watch_to[r] = -1;
      ready_low_cycles[r] = 0;
      search_count[r] = 0;
      tag_hit_count[r] = 0;
    end
    void'($value$plusargs("trace_ring=%d", trace_ring));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if ($value$plusargs("error_limit=%d", limit))
      check_log::error_limit = limit;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    requester = new();

    // Take the periods before the clocks start
    void'($value$plusargs("period_ns=%f", ring_period));
    void'($value$plusargs("fab_period_ns=%f", fab_period));
    fab_phase = 0.15 * fab_period;
    u_ahb.drive_delay = 0.15 * fab_period;
    model.set_clocks(ring_period, fab_period);
    clocks_set = 1;
    for (int r = 0; r < 4; r++) begin
      links[r] = new(r, model.rings[r], RING_DELAY);
      agents[r] = new(r);
    end
  end

  // Watchdog, in ring cycles unless +watchdog_ns gives a time
  initial begin
    int  limit_cycles;
    real limit_ns;
    limit_cycles = 200000;
    void'($value$plusargs("watchdog_cycles=%d", limit_cycles));
    wait (clocks_set);
    limit_ns = limit_cycles * ring_period;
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
      check_answer_port(r, c);
      model.rings[r].observe_timeout(c, snoop_valid[r] && snoop_ready[r], snoop_data[r][87:84], partial_valid[r],
                                     partial_ready[r], partial_data[r]);
      agents[r].partial_done(partial_valid[r] && partial_ready[r], c);
      if (partial_valid[r] && partial_ready[r])
        answer_taken[r][partial_data[r][11:8]] = c;
      if (snoop_valid[r] && snoop_ready[r] && ring_rst_n) begin
        copy_cycle[r].push_back(c);
        copy_seq[r].push_back(int'(snoop_data[r][87:84]));
      end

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

  // Judge the answer port of ring r in cycle c, before the model takes the cycle's freeing
  function automatic void check_answer_port(int r, longint c);
    ring_stop_ref stop;
    int number;
    stop = model.rings[r];
    number = int'(partial_data[r][11:8]);
    if (!ring_rst_n || stop.in_reset || c < stop.reset_end + stop.OPEN_DELAY) begin
      answer_held[r] = 0;
      return;
    end

    // Check that an answer left waiting is offered again unchanged
    if (answer_held[r] && !(partial_valid[r] && partial_data[r] == held_data[r]))
      check_log::error("bench", $sformatf("ring %0d: agent withdrew or changed the answer %h that was not taken", r,
                                          held_data[r]));

    // Check that a new answer to an owed copy comes within 256 cycles of its transfer
    if (partial_valid[r] && !answer_held[r] && !late_answer_allowed[r] && stop.mirror_owed[number] &&
        c - stop.mirror_since[number] > 256)
      check_log::error("bench", $sformatf("ring %0d: agent offered the answer of number %0d %0d cycles after its copy",
                                          r, number, c - stop.mirror_since[number]));

    // Count the freeing cycles that the model predicts
    if (stop.free_now)
      freeing_cycles[r]++;

    // Count cycles with ready low in a stretch that a test watches
    if (c >= ready_watch_from[r] && c <= ready_watch_to[r] && !partial_ready[r])
      ready_low_cycles[r]++;

    // An answer offered while partialR_ready is low is not taken, and must be offered again.
    // Since release 2.0 ready stays high in a freeing cycle, so this only follows the agent.
    held_cycles[r] += partial_valid[r] && !partial_ready[r];
    answer_held[r] = partial_valid[r] && !partial_ready[r];
    held_data[r] = partial_data[r];
  endfunction

  function automatic string name_of_ring(int r);
    return $sformatf("ring%0d", r);
  endfunction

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
    last_response = result;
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
    last_response = result;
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
    if (!match && ((addr >= 12'h100 && addr < 12'h180 && addr[4:0] != 5'h1c) ||
                   (addr >= 12'h180 && addr < 12'h200 && addr[4:0] == 5'h00)))
      match = 16'(value - value_start) <= 16'(value_end + model.counter_slack(addr) - value_start) &&
              value[31:16] == 0;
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

  // The stop merged the agent's answer into the response of the slot of ring-in cycle t and
  // added no miss of its own. The other dies may have set missed upstream.
  function automatic bit merged_answered(int ring, longint t);
    bit [31:0] merged;
    bit [31:0] upstream;
    merged = response_out(ring, t);
    upstream = links[ring].made_rsp[links[ring].slot_index(t)];
    return merged[8 + die] && merged[12] == upstream[12];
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

  // Nothing of this die is still on the ring or waiting to be injected on an enabled ring
  function automatic bit own_flits_home(bit [3:0] enabled);
    for (int r = 0; r < 4; r++) begin
      if (enabled[r] && model.rings[r].queue.size() > 0)
        return 0;
      foreach (model.rings[r].entries[i])
        if (model.rings[r].entries[i].return_slot < 0 && model.rings[r].entries[i].free_cycle < 0)
          return 0;
    end
    return !requester.valid_now && requester.offers.size() == 0;
  endfunction

  task automatic wait_own_flits_home(int limit = 1000, bit [3:0] enabled = 4'hf);
    for (int waited = 0; waited < limit; waited++) begin
      if (own_flits_home(enabled))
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

  // Load entries 0 to count - 1 of one ring with the completion port held, then open it.
  // The design serves them from the lowest up, and the last one is then left waiting alone.
  task automatic hold_entries(int r, int count, int split = 0);
    int tags [$];
    int last_tag;
    int lowest;
    int highest;
    local_request last_request;
    longint opened;
    set_fill(0);
    requester.hold_from = cycle;
    requester.hold_to = cycle + 100000;

    // Give every request its own partial tag, so that no head of queue waits on a held entry
    for (int i = 0; i < count; i++) begin
      bit [45:0] addr;
      bit [91:0] data;

      // Let the first part's responses home before the rest, because a response written to bank 0
      // while an entry is allocated moves that allocation to bank 1
      if (split > 0 && i == split) begin
        wait_own_flits_home();
        ring_cycles(10);
      end
      addr = {$urandom(), $urandom()};
      addr[13:2] = 12'(i);
      data = requester.offer(rsb_format::steer(addr, r), 2'd0);
      tags.push_back(int'(data[91:84]));
    end
    wait_own_flits_home();
    ring_cycles(10);

    // Find the tag that waits in the last entry
    last_tag = -1;
    lowest = 128;
    highest = -1;
    foreach (tags[i]) begin
      int entry;
      entry = entry_of(r, tags[i]);
      if (entry >= 0 && entry < lowest)
        lowest = entry;
      if (entry > highest)
        highest = entry;
      if (entry == count - 1)
        last_tag = tags[i];
    end
    check_log::note($sformatf("ring %0d: entries %0d to %0d wait, tag %0d in entry %0d", r, lowest, highest,
                              last_tag, count - 1));
    if (last_tag < 0)
      check_log::error("bench", $sformatf("ring %0d: no completion waits in entry %0d", r, count - 1));

    // Open the port and take every completion
    last_request = request_of(last_tag);
    opened = cycle;
    requester.hold_to = cycle;
    foreach (tags[i])
      wait_completion(tags[i], 200);
    if (last_request != null && last_request.complete_cycle >= opened)
      check_log::note($sformatf("ring %0d: entry %0d completed %0d cycles after the port opened", r, count - 1,
                                last_request.complete_cycle - opened));
  endtask

  // Completions left waiting alone in entry 28 of every ring, then in entries 80 to 83 and 88 to 91
  task automatic run_completion_alone();
    start_up(0, 64);
    for (int r = 0; r < 4; r++)
      hold_entries(r, 29);

    // Leave entry 56 alone, loaded in two parts
    for (int r = 0; r < 4; r++)
      hold_entries(r, 57, 29);

    // Fill bank 0 and part of bank 1. Write-backs during the fill only move allocations to bank 1 early.
    hold_entries(1, 84);
    hold_entries(2, 92);

    // Repeat the long loads on ring 0, so that a fault in one ring's engine alone is caught
    hold_entries(0, 84);
    hold_entries(0, 92);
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

    // Requests that ring 1 took before its disable wait in its queue until it is enabled again
    wait_own_flits_home(1000, 4'b1101);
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

  // Pass a foreign request for line on ring r, giving back its ring-in cycle and the response
  // that left the stop
  task automatic pass_request(int r, bit [45:0] line, bit [1:0] source, bit [1:0] prio, output longint at,
                              output bit [31:0] merged);
    bit [95:0] flit;
    int id;
    flit = foreign_flit(line, source, prio);
    id = links[r].put(cycle + 2, flit, fresh_response(flit));
    ring_cycles(20);
    at = links[r].placed(id);
    merged = response_out(r, at);
  endtask

  // Read SNOOPS_MISSED of ring r
  task automatic read_missed(int r, output bit [15:0] count);
    bit [31:0] value;
    reg_read(12'h10c + 12'(32 * r), value);
    count = value[15:0];
  endtask

  // Disable ring r after an own request for a line completes, and pass die 1's request for the line
  task automatic disabled_line_case(int r);
    bit [45:0] line;
    bit [31:0] merged;
    bit [15:0] missed_before;
    bit [15:0] missed_after;
    bit [31:0] value;
    local_request own;
    longint at;
    int tag;

    // Complete the own request for the line
    line = line_on(r);
    send_request(line, 2'd0, tag);
    own = request_of(tag);
    wait_completion(tag);
    $display("[%0d] ring %0d: die 0 request for line %h completed, conflict %b, missed %b", cycle, r, line,
             own.completion[8], own.completion[9]);
    if (own.completion[9:8] != 0)
      check_log::error("bench", $sformatf("ring %0d: die 0 request for line %h retried", r, line));

    // Disable ring r and pass die 1's request for the line
    reg_write(CONTROL, {20'b0, 4'hf & ~(4'b1 << r), 6'b0, die});
    reg_read(STATUS, value);
    if (!value[r])
      check_log::error("bench", $sformatf("ring %0d: table not empty after the completion", r));
    read_missed(r, missed_before);
    pass_request(r, line, 2'd1, 2'd0, at, merged);
    read_missed(r, missed_after);
    $display("[%0d] ring %0d: die 1 request past the disabled stop in cycle %0d, response %h, SNOOPS_MISSED +%0d",
             cycle, r, at, merged, 16'(missed_after - missed_before));
    if (!merged[12])
      check_log::error("bench", $sformatf("ring %0d: die 1 request for line %h left the disabled stop without missed",
                                          r, line));
    if (merged[8 + die])
      check_log::error("bench", $sformatf("ring %0d: disabled stop merged an answer of its agent", r));
    if (16'(missed_after - missed_before) != 1)
      check_log::error("bench", $sformatf("ring %0d: SNOOPS_MISSED rose by %0d past a disabled stop", r,
                                          16'(missed_after - missed_before)));

    // Enable the ring again, wait for the drain, and reissue die 1's request with a raised priority
    reg_write(CONTROL, {20'b0, 4'hf, 6'b0, die});
    ring_cycles(int'(model.drain_cycles) + 8);
    reg_read(STATUS, value);
    if (value[4 + r])
      check_log::error("bench", $sformatf("ring %0d: still draining", r));
    pass_request(r, line, 2'd1, 2'd1, at, merged);
    $display("[%0d] ring %0d: die 1 request reissued in cycle %0d, response %h", cycle, r, at, merged);
    if (!(model.rings[r].slots.exists(at) && model.rings[r].slots[at].accepted))
      check_log::error("bench", $sformatf("ring %0d: reissued request of cycle %0d not snooped", r, at));
    if (!merged_answered(r, at) || merged[12])
      check_log::error("bench", $sformatf("ring %0d: reissued request not merged as answered (%h)", r, merged));
  endtask

  // Disable ring r while the own entry for a line waits for the completion port
  task automatic disabled_entry_case(int r);
    bit [45:0] line;
    bit [31:0] merged;
    bit [31:0] value;
    local_request own;
    longint at;
    int tag;

    // Hold the completion port so that the entry stays in the table
    line = line_on(r);
    requester.hold_from = cycle;
    requester.hold_to = cycle + 1000;
    send_request(line, 2'd0, tag);
    own = request_of(tag);
    ring_cycles(2 * RING_DELAY);
    reg_write(CONTROL, {20'b0, 4'hf & ~(4'b1 << r), 6'b0, die});
    reg_read(STATUS, value);
    if (value[r])
      check_log::error("bench", $sformatf("ring %0d: table empty with a completion held", r));

    // Pass die 1's request, which gets the entry's verdict and missed
    pass_request(r, line, 2'd1, 2'd3, at, merged);
    $display("[%0d] ring %0d: die 1 request past the disabled stop with an entry held, response %h", cycle, r,
             merged);
    if (!merged[13] || !merged[12])
      check_log::error("bench", $sformatf("ring %0d: response %h past a disabled stop that holds the line lacks %s",
                                          r, merged, merged[13] ? "missed" : "conflict"));

    // Open the completion port, which empties the table
    requester.hold_to = cycle;
    wait_completion(tag);
    if (own.completion[9:8] != 0)
      check_log::error("bench", $sformatf("ring %0d: die 0 request for line %h retried", r, line));
    ring_cycles(10);
    reg_write(CONTROL, {20'b0, 4'hf, 6'b0, die});
    ring_cycles(int'(model.drain_cycles) + 8);
  endtask

  // Own requests while the other dies' stops are not yet enabled
  task automatic foreign_stops_disabled_case();
    int tags [4];
    local_request own [4];

    // Disable the three other stops, which merge missed into every own request
    for (int r = 0; r < 4; r++)
      links[r].stop_disabled = 4'hf & ~(4'b1 << die);
    for (int r = 0; r < 4; r++) begin
      send_request(line_on(r), 2'd0, tags[r]);
      own[r] = request_of(tags[r]);
    end
    for (int r = 0; r < 4; r++) begin
      wait_completion(tags[r]);
      $display("[%0d] ring %0d: request with the other stops not enabled completed, conflict %b, missed %b", cycle, r,
               own[r].completion[8], own[r].completion[9]);
      if (!own[r].completion[9])
        check_log::error("bench", $sformatf("ring %0d: request completed without missed past stops not enabled", r));
    end

    // Reissue the requests once the other stops are enabled
    for (int r = 0; r < 4; r++)
      links[r].stop_disabled = 0;
    for (int r = 0; r < 4; r++) begin
      send_request(own[r].addr, 2'd1, tags[r]);
      own[r] = request_of(tags[r]);
    end
    for (int r = 0; r < 4; r++) begin
      wait_completion(tags[r]);
      $display("[%0d] ring %0d: reissued request completed, conflict %b, missed %b", cycle, r,
               own[r].completion[8], own[r].completion[9]);
      if (own[r].completion[9:8] != 0)
        check_log::error("bench", $sformatf("ring %0d: reissued request retried with every stop enabled", r));
    end
  endtask

  // Stops that are not enabled retry every request that they pass
  task automatic run_disabled_stop();
    bit [31:0] upstream [4];
    bit [31:0] merged [4];
    bit [95:0] flit;
    int id [4];
    start_up(0, 64);

    // Own a line, disable its ring, and ask for the line from die 1
    check_log::note("one ring disabled after a completion");
    for (int r = 0; r < 4; r++)
      disabled_line_case(r);
    check_log::note("ring disabled with an entry waiting for the completion port");
    for (int r = 0; r < 4; r++)
      disabled_entry_case(r);

    // Pass requests that name die 0 after a ring reset, before the die is programmed
    check_log::note("requests naming die 0 past a die not yet programmed");
    pulse_ring_reset(16);
    ring_cycles(40);
    for (int r = 0; r < 4; r++) begin
      flit = rsb_format::request_flit(line_on(r), 6'h9, 2'd0, 30'h3, 2'd0, 7'(20 + r));
      upstream[r] = rsb_format::response_flit(2'd0, 7'(20 + r), 8'h5a, 0, 0, 0, 0);
      id[r] = links[r].put(cycle + 2, flit, upstream[r]);
    end
    ring_cycles(20);
    for (int r = 0; r < 4; r++) begin
      merged[r] = response_out(r, links[r].placed(id[r]));
      $display("[%0d] ring %0d: die 0 request past the unprogrammed stop in cycle %0d, response %h", cycle, r,
               links[r].placed(id[r]), merged[r]);
      if (!merged[r][12])
        check_log::error("bench", $sformatf("ring %0d: request naming die 0 left the unprogrammed stop without missed",
                                            r));
    end

    // Program the die, whose drain removes the requests as orphans
    configure(0, 4'hf, 64);
    for (int r = 0; r < 4; r++)
      if (model.rings[r].orphans != 1)
        check_log::error("bench", $sformatf("ring %0d: %0d orphans removed by the drain, 1 expected", r,
                                            model.rings[r].orphans));

    // Send own requests past the other dies' stops before they are enabled
    check_log::note("own requests while the other stops are not enabled");
    foreign_stops_disabled_case();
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
    int early;

    // The fabric side raises its request three fabric edges after the access starts, and the
    // ring side takes it at the third ring edge after that. A reset within the ring edges that
    // surely come before, one kept for edges that meet, cuts the access before it arrives.
    early = int'($floor(3.0 * fab_period / ring_period)) + 1;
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
      if (k <= early && result == 0)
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
          #(ring_period * (k + 0.2));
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

  // Move the fabric clock later by delay ns against the ring clock
  task automatic shift_fab_clock(real delay);
    @(posedge fab_clk);
    fab_stretch = delay;
    repeat (2) @(posedge fab_clk);
    fab_phase = fab_phase + delay;
  endtask

  // Start a register access on the next fabric edge, and assert the ring reset offset ns into its
  // data phase unless offset is negative. The reset is held for the minimum length in both clocks.
  task automatic cut_access(bit write, real offset, output int result, output bit [31:0] rdata,
                            output real data_phase);
    realtime start;
    realtime finish;
    fork
      begin
        if (write)
          u_ahb.access(CONTROL, 1, 3'b010, {20'b0, 4'hf, 6'b0, 2'(die + 1)}, 2'b10, rdata, result);
        else
          u_ahb.access(DRAIN_CYCLES, 0, 3'b010, 32'h0, 2'b10, rdata, result);
        finish = $realtime;
      end
      begin
        repeat (2) @(posedge fab_clk);
        start = $realtime;
        if (offset >= 0) begin
          #(offset);
          ring_rst_n = 0;
          #(16.0 * ring_period > 8.0 * fab_period ? 16.0 * ring_period : 8.0 * fab_period);
          release_ring_reset();
        end
      end
    join
    data_phase = finish - start;
  endtask

  // Sweep the ring reset across the data phase of a read of DRAIN_CYCLES or of a refused
  // die-number write, one fresh access a step
  task automatic sweep_cut(bit write, int phase, inout int counts [4]);
    int result;
    bit [31:0] rdata;
    real data_phase;
    int steps;
    int ended_error;
    int ended_okay;
    int wrong;

    // Time the access uncut
    if (!write)
      reg_write(DRAIN_CYCLES, 32'h123);
    cut_access(write, -1.0, result, rdata, data_phase);
    if (result != (write ? 1 : 0) || (!write && rdata != 32'h123))
      check_log::error("ahb", $sformatf("uncut %s answered %s with %h", write ? "die-number write" : "read",
                                        result == 1 ? "ERROR" : "OKAY", rdata));
    steps = int'($ceil((data_phase - 0.01) / 0.1));

    ended_error = 0;
    ended_okay = 0;
    wrong = 0;
    for (int k = 0; k < steps; k++) begin
      real unused;

      // Cut a fresh access, then bring the ring up again
      if (!write)
        reg_write(DRAIN_CYCLES, 32'h123);
      cut_access(write, 0.01 + 0.1 * k, result, rdata, unused);
      ring_cycles(30);
      check_register(DRAIN_CYCLES);
      check_register(CONTROL);
      configure(die, 4'hf, 64);

      // Judge the response
      if (result == 1) begin
        ended_error++;
      end else if (result == 0 && !write && rdata == 32'h123) begin
        ended_okay++;
      end else begin
        wrong++;
        check_log::error("ahb", $sformatf("%s cut by a ring reset %0.2f ns into its data phase %s%s",
                                          write ? "refused die-number write" : "read of DRAIN_CYCLES", 0.01 + 0.1 * k,
                                          result == 2 ? "was abandoned" : "answered OKAY",
                                          (result == 0 && !write) ? $sformatf(" with %h", rdata) : ""));
      end
    end
    $display("[%0d] phase %0d %s: data phase %0.3f ns, %0d steps, %0d ERROR, %0d OKAY%s, %0d wrong", cycle, phase,
             write ? "die-number write" : "read", data_phase, steps, ended_error, ended_okay,
             write ? "" : " with 123", wrong);
    counts[0] += steps;
    counts[1] += ended_error;
    counts[2] += ended_okay;
    counts[3] += wrong;
  endtask

  // Ring reset at every 100 ps of a register access, at four phases of the fabric clock. The
  // phases lie a quarter of 100 ps apart, so no step meets a clock edge.
  task automatic run_register_cut(bit write);
    real shifts [4];
    int counts [4];
    start_up(1, 64);
    shifts = '{0.0, 0.325, 0.225, 0.225};
    counts = '{0, 0, 0, 0};
    for (int phase = 0; phase < 4; phase++) begin
      real lead;
      shift_fab_clock(shifts[phase] * ring_period);
      @(posedge fab_clk);
      lead = $realtime - (ring_period - high_phase(ring_period));
      lead = lead - ring_period * $floor(lead / ring_period);
      check_log::note($sformatf("phase %0d: fabric edges %0.3f ns after ring edges", phase, lead));
      sweep_cut(write, phase, counts);
    end
    if (write)
      $display("refused writes cut: %0d steps, %0d ERROR, %0d wrong", counts[0], counts[1], counts[3]);
    else
      $display("reads cut: %0d steps, %0d ERROR, %0d OKAY with 123, %0d wrong", counts[0], counts[1], counts[2],
               counts[3]);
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

  // Answer time-out

  function automatic bit [11:0] lost_address(int r);
    return 12'h180 + 12'(32 * r);
  endfunction

  function automatic bit [11:0] capture_address(int r);
    return 12'h184 + 12'(32 * r);
  endfunction

  function automatic bit [11:0] discarded_address(int r);
    return 12'h110 + 12'(32 * r);
  endfunction

  // Read a register, judged by the model and against a value the test states
  task automatic expect_register(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(addr, value, 3'b010, 0);
    $display("[%0d] %s reads %h", cycle, what, value);
    if (value != expected)
      check_log::error("bench", $sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  // Agents that take every copy and answer in time
  task automatic timeout_agents();
    for (int r = 0; r < 4; r++) begin
      // Start each time-out test with no withheld answer or freeing on record
      agents[r].silent = 0;
      agents[r].withhold_next = 0;
      agents[r].withheld_seq.delete();
      agents[r].withheld_cycle.delete();
      agents[r].offering = 0;
      agents[r].answer_after = -1;
      agents[r].stall_after_withheld = -1;
      agents[r].stall_from = -1;
      agents[r].stall_to = -1;
      model.rings[r].freed_cycle.delete();
      model.rings[r].freed_number.delete();
      model.rings[r].freed_since.delete();
      late_answer_allowed[r] = 0;
      agents[r].ready_percent = 100;
      agents[r].delay_max = 2;
      agents[r].early_percent = 0;
      agents[r].late_percent = 0;
      agents[r].missing_percent = 0;
      agents[r].stale_percent = 0;
      agents[r].extra_percent = 0;
      links[r].hit_percent = 5;
    end

    // Put no own flits on the rings, because a slot that holds one makes no copy and so hides
    // the cycle of a freeing from the ports
    requester.request_percent = 0;
    requester.completion_ready_percent = 100;
  endtask

  task automatic wait_withheld(int r, int count, int limit = 600);
    for (int waited = 0; waited < limit; waited++) begin
      if (agents[r].withheld_seq.size() >= count)
        return;
      ring_cycles(1);
    end
    check_log::error("bench", $sformatf("ring %0d: only %0d of %0d copies withheld", r,
                                        agents[r].withheld_seq.size(), count));
  endtask

  task automatic wait_copies(int r, int count, int limit = 600);
    for (int waited = 0; waited < limit; waited++) begin
      if (agents[r].accepted_copies >= count)
        return;
      ring_cycles(1);
    end
    check_log::error("bench", $sformatf("ring %0d: only %0d of %0d copies taken", r, agents[r].accepted_copies,
                                        count));
  endtask

  // Wait until the model has freed count more numbers on ring r
  task automatic wait_freed(int r, int count, int limit = 800);
    int target;
    target = model.rings[r].freed_cycle.size() + count;
    for (int waited = 0; waited < limit; waited++) begin
      if (model.rings[r].freed_cycle.size() >= target)
        return;
      ring_cycles(1);
    end
    check_log::error("bench", $sformatf("ring %0d: %0d numbers freed, %0d expected", r,
                                        model.rings[r].freed_cycle.size(), target));
  endtask

  // First snoop transfer on ring r from cycle from, or -1
  function automatic longint first_copy_after(int r, longint from);
    for (int i = 0; i < copy_cycle[r].size(); i++)
      if (copy_cycle[r][i] >= from)
        return copy_cycle[r][i];
    return -1;
  endfunction

  // Freeing cycle shown by the first copy after it, on a ring whose counter waits at the freed
  // number: two cycles before the copy. The slot before the copied one must hold a foreign
  // request that found the number still owed, or the freeing could have come earlier.
  function automatic longint freeing_from_copy(int r, longint first);
    longint slot;
    bit [95:0] previous;
    slot = first - model.rings[r].copy_delay;
    previous = links[r].in_req_history[links[r].slot_index(slot - 1)];
    if (!previous[95] || previous[53:52] == die || first_copy_after(r, slot - 1 + model.rings[r].copy_delay) != first) begin
      check_log::error("bench", $sformatf("ring %0d: the slot before the copy of cycle %0d held no foreign request, so the copy does not show the freeing cycle",
                                          r, first));
      return -1;
    end
    return first - 2;
  endfunction

  task automatic wait_copy_after(int r, longint from, int limit, output longint found);
    found = -1;
    for (int waited = 0; waited < limit && found < 0; waited++) begin
      ring_cycles(1);
      found = first_copy_after(r, from);
    end
    if (found < 0)
      check_log::error("bench", $sformatf("ring %0d: no snoop copy from cycle %0d within %0d cycles", r, from, limit));
  endtask

  function automatic int count_lost(int r);
    int count;
    count = 0;
    for (int number = 0; number < 16; number++)
      count += model.rings[r].mirror_owed[number] && model.rings[r].mirror_age[number] == 3;
    return count;
  endfunction

  // The agent keeps one copy's answer. Once the number is freed it sends the stale answer,
  // which must be discarded, and the next copy with that number gets its own answer.
  task automatic stale_answer(int r);
    int number;
    longint taken;
    longint freed;
    longint reused;
    bit [31:0] lost;
    bit [31:0] discarded;
    bit [31:0] merged;
    ring_slot slot;
    check_log::note($sformatf("ring %0d: one answer withheld, then sent after its time-out", r));
    reg_read(lost_address(r), lost, 3'b010, 0);
    links[r].fill_percent = 60;
    agents[r].withhold_next = 1;
    wait_withheld(r, agents[r].withheld_seq.size() + 1);
    number = agents[r].withheld_seq[$];
    taken = agents[r].withheld_cycle[$];
    wait_copies(r, agents[r].accepted_copies + 5);
    links[r].fill_percent = 0;

    // Let the time-out free the number while the ring carries no copies
    wait_freed(r, 1, 600);
    freed = model.rings[r].freed_cycle[$];
    $display("[%0d] ring %0d: number %0d taken in cycle %0d, freed in cycle %0d (%0d cycles)", cycle, r, number,
             taken, freed, freed - taken);
    ring_cycles(20);
    expect_register(lost_address(r), lost + 1, $sformatf("ANSWERS_LOST(%0d)", r));
    reg_read(discarded_address(r), discarded, 3'b010, 0);

    // Send the stale answer before the number is used again
    agents[r].schedule(cycle + 2, {4'(number), 8'h5a});
    ring_cycles(20);
    if (first_copy_after(r, freed) >= 0)
      check_log::error("bench", $sformatf("ring %0d: a copy was made before the stale answer", r));
    expect_register(discarded_address(r), discarded + 1, $sformatf("PARTIALS_DISCARDED(%0d)", r));
    expect_register(lost_address(r), lost + 1, $sformatf("ANSWERS_LOST(%0d)", r));

    // The next copy with the number must get its own answer
    links[r].fill_percent = 60;
    reused = -1;
    for (int waited = 0; waited < 400 && reused < 0; waited++) begin
      ring_cycles(1);
      for (int i = 0; i < copy_cycle[r].size(); i++)
        if (copy_cycle[r][i] > freed && copy_seq[r][i] == number) begin
          reused = copy_cycle[r][i];
          break;
        end
    end
    ring_cycles(2);
    slot = null;
    foreach (model.rings[r].slots[t])
      if (model.rings[r].slots[t].accepted && model.rings[r].slots[t].accept_cycle == reused)
        slot = model.rings[r].slots[t];
    if (reused < 0 || slot == null) begin
      check_log::error("bench", $sformatf("ring %0d: number %0d not used again", r, number));
      return;
    end
    ring_cycles(20);
    merged = response_out(r, slot.cycle);
    $display("[%0d] ring %0d: number %0d used again in cycle %0d, response %h", cycle, r, number, reused, merged);
    if (!slot.answered || !merged_answered(r, slot.cycle))
      check_log::error("bench", $sformatf("ring %0d: copy that reused number %0d was not merged with its own answer (%h)",
                                          r, number, merged));
  endtask

  // An agent stops answering in mid-traffic and recovers. Requests are merged as missed until
  // the time-out frees its numbers, the count and the capture are read and cleared.
  task automatic run_timeout();
    longint oldest;
    longint newest;
    longint first;
    int missed;
    int copies;
    start_up(1, 64);
    timeout_agents();
    set_fill(60);
    requester.request_percent = 10;
    ring_cycles(300);

    check_log::note("ring 0 agent stops answering");
    agents[0].silent = 1;
    wait_withheld(0, 16, 400);
    ring_cycles(20);
    agents[0].silent = 0;
    oldest = agents[0].withheld_cycle[0];
    newest = agents[0].withheld_cycle[15];
    $display("[%0d] ring 0: 16 copies taken without answer in cycles %0d to %0d, counter held at %0d", cycle, oldest,
             newest, agents[0].withheld_seq[0]);

    // Copies resume only once the oldest number is freed
    wait_copy_after(0, newest + 1, 700, first);
    $display("[%0d] ring 0: first copy after the stop in cycle %0d, %0d cycles after the oldest was taken", cycle,
             first, first - oldest);
    if (first >= 0 && first < oldest + 259 + 2)
      check_log::error("bench", $sformatf("ring 0: copy in cycle %0d, before the oldest number could be freed", first));
    if (first > newest + 401 + 2 + 20)
      check_log::error("bench", $sformatf("ring 0: copies held until cycle %0d", first));
    wait_freed(0, 16 - model.rings[0].freed_cycle.size(), 400);
    ring_cycles(20);
    $display("[%0d] ring 0: numbers freed in cycles %0d to %0d, %0d cycles with an answer not taken", cycle,
             model.rings[0].freed_cycle[0], model.rings[0].freed_cycle[15], held_cycles[0]);
    if (model.rings[0].freed_cycle[15] - model.rings[0].freed_cycle[0] > 15 + 128)
      check_log::error("bench", "ring 0: freeings of one tick not in consecutive cycles");

    check_log::note("ring 0 count and capture");
    expect_register(lost_address(0), 16, "ANSWERS_LOST(0)");
    expect_register(capture_address(0), {27'b0, 4'(model.rings[0].freed_number[0]), 1'b1}, "ANSWER_CAPTURE(0)");
    check_register(discarded_address(0));
    reg_write(capture_address(0), 32'h0);
    expect_register(capture_address(0), {27'b0, 4'(model.rings[0].freed_number[0]), 1'b1}, "ANSWER_CAPTURE(0)");
    reg_write(capture_address(0), 32'hffff_fffe);
    expect_register(capture_address(0), {27'b0, 4'(model.rings[0].freed_number[0]), 1'b1}, "ANSWER_CAPTURE(0)");
    reg_write(capture_address(0), 32'h1);
    expect_register(capture_address(0), 0, "ANSWER_CAPTURE(0)");
    reg_write(lost_address(0), 32'hffff_ffff);
    expect_register(lost_address(0), 16, "ANSWERS_LOST(0)");
    expect_register(lost_address(0) + 12'h8, 0, "word 0x188");

    // Merge normally after the time-out
    check_log::note("ring 0 merges normally");
    missed = model.rings[0].snoops_missed;
    copies = agents[0].accepted_copies;
    ring_cycles(300);
    if (model.rings[0].snoops_missed != missed || agents[0].accepted_copies < copies + 100)
      check_log::error("bench", $sformatf("ring 0: %0d requests missed and %0d copies taken after the time-out",
                                          model.rings[0].snoops_missed - missed, agents[0].accepted_copies - copies));

    stale_answer(1);
    set_fill(40);
    ring_cycles(100);
  endtask

  // Leave 15 copies unanswered on rings 2 and 3 just after a tick, so that they are lost at one
  // tick and freed in a train of 15 cycles. The sixteenth copy is taken in a chosen cycle and
  // answered exactly 256 cycles later, inside the train.
  task automatic capture_train(output longint lost_tick, output longint taken [4]);
    longint tick;
    int offer [4];
    int base [4];
    tick = model.rings[2].next_tick(cycle);
    while (cycle < tick + 2)
      ring_cycles(1);
    lost_tick = tick + 3 * 128;

    // Take the sixteenth copy so that its answer is offered in the first and in the 14th cycle of the train
    offer[2] = 2;
    offer[3] = 15;
    for (int r = 2; r < 4; r++) begin
      taken[r] = lost_tick + offer[r] - 256;
      base[r] = agents[r].withheld_seq.size();
      agents[r].withhold_next = 15;
      agents[r].stall_after_withheld = taken[r] - 1;
      links[r].fill_percent = 100;
    end
    wait_withheld(2, base[2] + 15, 60);
    wait_withheld(3, base[3] + 15, 60);
    set_fill(0);
    ring_cycles(20);
    for (int r = 2; r < 4; r++)
      if (agents[r].withheld_cycle[$] >= tick + 128)
        check_log::error("bench", $sformatf("ring %0d: copies not taken between two ticks", r));
    for (int r = 2; r < 4; r++)
      agents[r].answer_after = 256;
    while (cycle < taken[2] - 30)
      ring_cycles(1);
    set_fill(100);
    while (cycle < taken[3] + 2)
      ring_cycles(1);
    set_fill(0);
    for (int r = 2; r < 4; r++)
      if (copy_cycle[r][$] != taken[r])
        check_log::error("bench", $sformatf("ring %0d: sixteenth copy taken in cycle %0d, not %0d", r,
                                            copy_cycle[r][$], taken[r]));
  endtask

  // The answer given 256 cycles after its copy was taken at once, although a freeing of another
  // number fell in that cycle, and was discarded as late
  task automatic check_answer_at_limit(int r, longint lost_tick, longint taken);
    int number;
    longint answered;
    number = copy_seq[r][$];
    answered = answer_taken[r][number];
    $display("[%0d] ring %0d: copy %0d taken in cycle %0d, answer offered in cycle %0d and taken in cycle %0d", cycle,
             r, number, taken, taken + 256, answered);
    if (answered != taken + 256)
      check_log::error("bench", $sformatf("ring %0d: answer offered in cycle %0d taken in cycle %0d", r, taken + 256,
                                          answered));
    foreach (model.rings[r].freed_number[i])
      if (model.rings[r].freed_number[i] == number && model.rings[r].freed_since[i] == taken)
        check_log::error("bench", $sformatf("ring %0d: number %0d freed by the time-out although answered", r,
                                            number));
  endtask

  // Ring cycle in which the ring side takes a register access that starts now, from the two clock
  // periods and phases. The fabric side raises its request at the third fabric edge of the access
  // and the ring side takes it at the third ring edge after that, so the cycle depends on the phase
  // between the clocks whenever the fabric period is not a whole number of ring periods.
  function automatic longint access_take_cycle();
    longint now_ps;
    longint ring_ps;
    longint ring_first_ps;
    longint fab_ps;
    longint fab_first_ps;
    longint start_ps;
    longint request_ps;
    now_ps = longint'($realtime * 1000.0);
    ring_ps = longint'(ring_period * 1000.0);
    ring_first_ps = ring_ps - longint'(high_phase(ring_period) * 1000.0);
    fab_ps = longint'(fab_period * 1000.0);
    fab_first_ps = longint'(fab_phase * 1000.0) + fab_ps - longint'(high_phase(fab_period) * 1000.0);
    start_ps = (now_ps < fab_first_ps) ? fab_first_ps : fab_first_ps + ((now_ps - fab_first_ps) / fab_ps + 1) * fab_ps;
    request_ps = start_ps + 3 * fab_ps;
    return (request_ps - ring_first_ps) / ring_ps + 1 + 2;
  endfunction

  // Freeings in consecutive cycles across a read of ANSWERS_LOST(2) and across a clearing write of
  // ANSWER_CAPTURE(3). The read shows the cycle in which the ring side takes an access started at a
  // given offset from the tick, and the clear started at the same offset must keep the number freed
  // in that cycle, because the capture wins over the clear.
  task automatic run_timeout_capture();
    longint lost_tick;
    longint taken [4];
    longint start;
    int sample [2];
    longint read_take [2];
    longint take;
    int first_freed;
    int count;
    int held;
    bit [31:0] value;
    bit [31:0] discarded [4];
    start_up(2, 64);
    timeout_agents();
    set_fill(40);
    ring_cycles(200);
    set_fill(0);
    ring_cycles(20);
    count = 0;
    for (int trial = 0; trial < 4; trial++) begin
      int offset;
      offset = (trial < 2) ? 0 : 4;
      check_log::note($sformatf("train %0d: 15 numbers lost on rings 2 and 3, %s at offset %0d", trial,
                                trial % 2 ? "clear of ANSWER_CAPTURE(3)" : "read of ANSWERS_LOST(2)", offset));
      for (int r = 2; r < 4; r++)
        reg_read(discarded_address(r), discarded[r], 3'b010, 0);
      capture_train(lost_tick, taken);
      if (count_lost(2) != 0 || count_lost(3) != 0)
        check_log::error("bench", "rings 2 and 3: numbers lost before their tick");
      first_freed = model.rings[3].freed_cycle.size();
      held = held_cycles[2] + held_cycles[3];
      while (cycle < lost_tick + offset)
        ring_cycles(1);
      start = cycle;
      take = access_take_cycle() - lost_tick;
      if (trial % 2 == 0) begin
        read_take[trial / 2] = take;
        reg_read(lost_address(2), value, 3'b010, 0);
        sample[trial / 2] = int'(value) - count;
        $display("[%0d] ANSWERS_LOST(2) read %0d in an access started in cycle %0d, so taken in cycle %0d", cycle,
                 value, start, lost_tick + 2 + sample[trial / 2]);
        if (value - count < 1 || value - count > 14)
          check_log::error("bench", $sformatf("read of ANSWERS_LOST(2) at offset %0d not inside the train", offset));
      end else begin
        int kept;
        int expected;
        reg_write(capture_address(3), 32'h1);
        ring_cycles(20);
        reg_read(capture_address(3), value, 3'b010, 0);
        expected = sample[trial / 2] + int'(take - read_take[trial / 2]);
        kept = -1;
        for (int i = first_freed; i < model.rings[3].freed_cycle.size(); i++)
          if (value[0] && model.rings[3].freed_number[i] == int'(value[4:1]))
            kept = int'(model.rings[3].freed_cycle[i] - lost_tick - 2);
        $display("[%0d] ANSWER_CAPTURE(3) reads %h after a clear started in cycle %0d: freeing %0d of the train kept, %0d expected",
                 cycle, value, start, kept, expected);
        if (kept != expected)
          check_log::error("bench", $sformatf("clear of ANSWER_CAPTURE(3) kept freeing %0d of the train, not %0d (the one in its cycle)",
                                              kept, expected));
      end
      ring_cycles(30);
      count += 15;
      for (int r = 2; r < 4; r++)
        check_answer_at_limit(r, lost_tick, taken[r]);
      $display("[%0d] rings 2 and 3: %0d cycles with an answer not taken", cycle,
               held_cycles[2] + held_cycles[3] - held);
      expect_register(lost_address(2), count, "ANSWERS_LOST(2)");
      expect_register(lost_address(3), count, "ANSWERS_LOST(3)");
      for (int r = 2; r < 4; r++)
        expect_register(discarded_address(r), discarded[r] + 1, $sformatf("PARTIALS_DISCARDED(%0d)", r));
    end
    if (sample[1] - sample[0] != read_take[1] - read_take[0])
      check_log::error("bench", $sformatf("reads at offsets 0 and 4 taken %0d cycles apart, not %0d", sample[1] - sample[0],
                                          read_take[1] - read_take[0]));
    set_fill(40);
    ring_cycles(200);
  endtask

  // Withhold all 16 numbers between two ticks. They are lost at one tick and freed one per
  // cycle from the lowest, so the copy of the oldest number shows the order.
  task automatic wrap_ring(int r, output longint lost_tick);
    longint tick;
    int oldest;
    tick = model.rings[r].next_tick(cycle);
    while (cycle < tick + 2)
      ring_cycles(1);
    links[r].fill_percent = 100;
    agents[r].silent = 1;
    wait_withheld(r, 16, 100);
    links[r].fill_percent = 0;
    agents[r].silent = 0;
    oldest = agents[r].withheld_seq[0];
    if (agents[r].withheld_cycle[15] >= tick + 128)
      check_log::error("bench", $sformatf("ring %0d: copies not taken between two ticks", r));
    lost_tick = tick + 3 * 128;
    $display("[%0d] ring %0d: 16 copies taken in cycles %0d to %0d, numbers lost at the tick of cycle %0d, oldest %0d",
             cycle, r, agents[r].withheld_cycle[0], agents[r].withheld_cycle[15], lost_tick, oldest);
  endtask

  task automatic run_timeout_wrap();
    longint lost_tick [4];
    longint first;
    int cancelled;
    int lowest;
    start_up(3, 64);
    timeout_agents();
    set_fill(50);
    ring_cycles(200 + $urandom_range(0, 40));
    set_fill(0);
    ring_cycles(20);

    check_log::note("16 numbers owed on rings 0 and 1");
    wrap_ring(0, lost_tick[0]);
    ring_cycles(7);
    wrap_ring(1, lost_tick[1]);

    // On ring 1 the agent offers, in the first freeing cycle, the answer of a lost number that the
    // train has not reached. The offer breaks the 256-cycle limit on purpose. The answer is taken
    // at once and frees its number, which the train then skips. Only when that number is the next
    // one that the unit chooses in the answer's cycle does the train spend a cycle on it.
    cancelled = (agents[1].withheld_seq[0] + 8) % 16;
    if (cancelled == 0)
      cancelled = (agents[1].withheld_seq[0] + 9) % 16;
    late_answer_allowed[1] = 1;
    agents[1].offer_seq = 4'(cancelled);
    agents[1].offer_answer = 8'h3c;
    agents[1].offer_from = lost_tick[1] + 2;

    // Traffic returns before the loss. The oldest number's freeing, as the model makes it from
    // the owed numbers and the offered answer, must show in the first copy.
    set_fill(100);
    for (int r = 0; r < 2; r++) begin
      int oldest;
      longint expected;
      oldest = agents[r].withheld_seq[0];
      wait_copy_after(r, agents[r].withheld_cycle[15] + 1, 600, first);
      expected = model.rings[r].freed_at(oldest, agents[r].withheld_cycle[0]);
      $display("[%0d] ring %0d: first copy after the wrap in cycle %0d, number %0d freed by the model in cycle %0d", cycle,
               r, first, oldest, expected);
      if (expected < lost_tick[r] + 2 || expected > lost_tick[r] + 17)
        check_log::error("bench", $sformatf("ring %0d: model freed number %0d in cycle %0d, outside the train", r, oldest,
                                            expected));
      if (first >= 0 && freeing_from_copy(r, first) != expected)
        check_log::error("bench", $sformatf("ring %0d: first copy in cycle %0d, expected %0d", r, first, expected + 2));
    end
    ring_cycles(60);
    late_answer_allowed[1] = 0;
    $display("[%0d] ring 1: answer of lost number %0d offered in cycle %0d, taken in cycle %0d", cycle, cancelled,
             lost_tick[1] + 2, agents[1].offer_taken);
    if (agents[1].offer_taken != lost_tick[1] + 2)
      check_log::error("bench", $sformatf("ring 1: answer of number %0d taken in cycle %0d, expected %0d",
                                          cancelled, agents[1].offer_taken, lost_tick[1] + 2));
    foreach (model.rings[1].freed_number[i])
      if (model.rings[1].freed_number[i] == cancelled)
        check_log::error("bench", $sformatf("ring 1: number %0d freed by the time-out while its answer was offered",
                                            cancelled));
    set_fill(40);
    ring_cycles(100);

    check_log::note("counts after the wrap");
    expect_register(lost_address(0), 16, "ANSWERS_LOST(0)");
    expect_register(capture_address(0), 32'h1, "ANSWER_CAPTURE(0)");
    expect_register(lost_address(1), 15, "ANSWERS_LOST(1)");
    lowest = (cancelled == 0) ? 1 : 0;
    expect_register(capture_address(1), {27'b0, 4'(lowest), 1'b1}, "ANSWER_CAPTURE(1)");
    check_register(discarded_address(0));
    check_register(discarded_address(1));
  endtask

  // A copy taken in a chosen cycle and never answered, with every slot of the ring full so
  // that the copy after the freeing shows its cycle
  task automatic bound_case(int r, longint taken, int expected);
    longint first;
    longint loss;
    longint due;
    int freed;
    agents[r].stall_from = cycle + 2;
    agents[r].stall_to = taken - 1;
    while (cycle < taken - 3)
      ring_cycles(1);
    agents[r].withhold_next = 1;
    wait_withheld(r, agents[r].withheld_seq.size() + 1, 20);
    if (agents[r].withheld_cycle[$] != taken)
      check_log::error("bench", $sformatf("ring %0d: copy taken in cycle %0d, not %0d", r, agents[r].withheld_cycle[$],
                                          taken));
    // Predict once the copies answered since the withheld one have left the owed numbers
    loss = model.rings[r].loss_tick(agents[r].withheld_seq[$]);
    while (cycle < loss - 20)
      ring_cycles(1);
    due = freeing_due(r, agents[r].withheld_seq[$]);
    wait_copy_after(r, taken + 30, 600, first);
    freed = int'(freeing_from_copy(r, first) - agents[r].withheld_cycle[$]);
    $display("[%0d] ring %0d: copy taken in cycle %0d (next tick %0d), freed %0d cycles later, due after %0d, %0d for a lone number",
             cycle, r, taken, model.rings[r].next_tick(taken), freed, due - taken, expected);
    check_freeing(r, agents[r].withheld_seq[$], agents[r].withheld_cycle[$], due, freed + agents[r].withheld_cycle[$]);
    if (freed < 259 || freed > 386 || (expected > 0 && due - taken != expected))
      check_log::error("bench", $sformatf("ring %0d: number freed %0d cycles after its copy was taken", r, freed));
  endtask

  // The bound of the time-out, and time-outs on a disabled and a draining ring
  task automatic run_timeout_bound();
    longint tick;
    start_up(0, 64);
    timeout_agents();
    set_fill(30);
    links[0].fill_percent = 100;
    ring_cycles(100);

    check_log::note("ring 0 time-out bound");
    tick = model.rings[0].next_tick(cycle + 40);
    bound_case(0, tick, 386);
    tick = model.rings[0].next_tick(cycle + 40);
    bound_case(0, tick - 1, 259);
    tick = model.rings[0].next_tick(cycle + 40);
    bound_case(0, tick + 50, 386 - 50);

    // Withhold one answer on rings 2 and 3, then disable both and re-enable ring 3 with a long drain
    check_log::note("time-outs on a disabled and a draining ring");
    for (int r = 2; r < 4; r++) begin
      links[r].fill_percent = 60;
      agents[r].withhold_next = 1;
    end
    wait_withheld(2, 1);
    wait_withheld(3, 1);
    links[2].fill_percent = 30;
    reg_write(CONTROL, {20'b0, 4'b0011, 6'b0, die});
    reg_write(DRAIN_CYCLES, 800);
    reg_write(CONTROL, {20'b0, 4'b1011, 6'b0, die});
    ring_cycles(20);
    check_register(STATUS);
    for (int waited = 0; waited < 600 && (model.rings[2].freed_cycle.size() == 0 ||
                                          model.rings[3].freed_cycle.size() == 0); waited++)
      ring_cycles(1);
    if (model.rings[2].freed_cycle.size() != 1 || model.rings[3].freed_cycle.size() != 1)
      check_log::error("bench", "rings 2 and 3: withheld numbers not freed");
    else if (model.rings[3].drain_state(model.rings[3].freed_cycle[0]) != 1)
      check_log::error("bench", "ring 3 was not draining at its time-out");
    ring_cycles(20);
    check_register(STATUS);
    expect_register(lost_address(2), 1, "ANSWERS_LOST(2)");
    expect_register(capture_address(2), {27'b0, 4'(agents[2].withheld_seq[0]), 1'b1}, "ANSWER_CAPTURE(2)");
    expect_register(lost_address(3), 1, "ANSWERS_LOST(3)");
    expect_register(capture_address(3), {27'b0, 4'(agents[3].withheld_seq[0]), 1'b1}, "ANSWER_CAPTURE(3)");
    reg_write(DRAIN_CYCLES, 64);
    reg_write(CONTROL, {20'b0, 4'b1111, 6'b0, die});
    ring_cycles(300);
  endtask

  // Each reset alone in the middle of a time-out
  task automatic run_timeout_resets();
    bit [31:0] rdata;
    int result;
    int copies;
    longint lost_tick;
    longint asserted;
    start_up(1, 64);
    timeout_agents();
    set_fill(50);
    ring_cycles(200);

    // Ring reset while 16 numbers age on ring 3
    check_log::note("ring reset in the middle of a time-out");
    agents[3].silent = 1;
    wait_withheld(3, 16, 200);
    agents[3].silent = 0;
    ring_cycles(200);
    $display("[%0d] ring 3: %0d numbers owed, oldest age %0d", cycle, model.rings[3].owed_in_mirror(),
             model.rings[3].mirror_age[agents[3].withheld_seq[0]]);
    fork
      pulse_ring_reset(16);
      begin
        @(posedge ring_clk iff ring_rst_n === 1'b0);
        @(posedge ring_clk iff ring_rst_n === 1'b1);
        access_after_reset();
      end
    join
    ring_cycles(20);
    expect_register(lost_address(3), 0, "ANSWERS_LOST(3)");
    expect_register(capture_address(3), 0, "ANSWER_CAPTURE(3)");
    configure(1, 4'hf, 64);
    copies = agents[3].accepted_copies;
    ring_cycles(500);
    expect_register(lost_address(3), 0, "ANSWERS_LOST(3)");
    if (agents[3].accepted_copies < copies + 100)
      check_log::error("bench", $sformatf("ring 3: only %0d copies after the ring reset", agents[3].accepted_copies - copies));

    // Fabric reset across the freeing of one number on ring 1
    check_log::note("fabric reset in the middle of a time-out");
    agents[1].withhold_next = 1;
    wait_withheld(1, 1);
    lost_tick = model.rings[1].loss_tick(agents[1].withheld_seq[0]);
    while (cycle < lost_tick - 40)
      ring_cycles(1);
    links[1].fill_percent = 0;
    while (cycle < lost_tick - 6)
      ring_cycles(1);
    asserted = cycle;
    pulse_fab_reset(8);
    if (model.rings[1].freed_cycle.size() != 1 || model.rings[1].freed_cycle[0] < asserted ||
        model.rings[1].freed_cycle[0] > cycle)
      check_log::error("bench", "ring 1: the freeing did not fall inside the fabric reset");

    // Read the count in the first cycle that the slave takes
    @(posedge fab_clk);
    u_ahb.access(lost_address(1), 0, 3'b010, 32'h0, 2'b10, rdata, result);
    $display("[%0d] first access after the fabric reset: ANSWERS_LOST(1) reads %h (%s)", cycle, rdata,
             result ? "ERROR" : "OKAY");
    if (result != 0 || rdata != 1)
      check_log::error("ahb", $sformatf("ANSWERS_LOST(1) read %h (%s) in the first access after the fabric reset",
                                        rdata, result ? "ERROR" : "OKAY"));
    expect_register(capture_address(1), {27'b0, 4'(agents[1].withheld_seq[0]), 1'b1}, "ANSWER_CAPTURE(1)");
    set_fill(40);
    ring_cycles(200);
  endtask

  // Time-out in the partition

  // Freeing cycle of the owed number on ring r, as the model predicts it from the owed numbers,
  // their ages and the tick of this cycle
  function automatic longint freeing_due(int r, int number);
    return model.rings[r].predict_freeing(number);
  endfunction

  // Check a freeing measured at the ports against the model's own, counted freeing of that copy
  function automatic void check_freeing(int r, int number, longint taken, longint due, longint freed);
    longint expected;
    expected = model.rings[r].freed_at(number, taken);
    if (expected != due)
      check_log::error("bench", $sformatf("ring %0d: model freed number %0d in cycle %0d, predicted for cycle %0d", r,
                                          number, expected, due));
    if (freed != expected)
      check_log::error("bench", $sformatf("ring %0d: number %0d freed in cycle %0d, due in cycle %0d", r, number,
                                          freed, expected));
  endfunction

  function automatic ring_slot copy_slot(int r, longint taken);
    foreach (model.rings[r].slots[t])
      if (model.rings[r].slots[t].accepted && model.rings[r].slots[t].accept_cycle == taken)
        return model.rings[r].slots[t];
    return null;
  endfunction

  function automatic int copy_number(int r, longint taken);
    for (int i = copy_cycle[r].size() - 1; i >= 0; i--)
      if (copy_cycle[r][i] == taken)
        return copy_seq[r][i];
    return -1;
  endfunction

  // Put one foreign flit on ring r so that its copy is on the pins in cycle at
  function automatic void put_foreign(int r, longint at);
    bit [95:0] flit;
    flit = foreign_flit(line_on(r), die + 2'd1, 2'd0);
    void'(links[r].put(at - model.rings[r].copy_delay, flit, fresh_response(flit)));
  endfunction

  // Check that the copy taken on ring r in cycle taken was merged with an answer in time
  task automatic check_merged(int r, longint taken, string what, input int answer = -1);
    ring_slot slot;
    bit [31:0] merged;
    slot = copy_slot(r, taken);
    if (slot == null) begin
      check_log::error("bench", $sformatf("ring %0d: no copy taken in cycle %0d (%s)", r, taken, what));
      return;
    end
    merged = response_out(r, slot.cycle);
    $display("[%0d] ring %0d: %s, copy taken in cycle %0d, response %h", cycle, r, what, taken, merged);
    if (!slot.answered || !merged_answered(r, slot.cycle))
      check_log::error("bench", $sformatf("ring %0d: %s not merged as answered (%h)", r, what, merged));
    if (answer >= 0 && merged[7:0] != 8'(answer))
      check_log::error("bench", $sformatf("ring %0d: %s merged answer %h, expected %h", r, what, merged[7:0],
                                          8'(answer)));
  endtask

  // One copy on each ring of the mask, taken in the cycle that at gives, whose answer is withheld.
  // The rings carry no other traffic meanwhile.
  task automatic lone_copies(bit [3:0] mask, longint at [4], output int number [4]);
    longint last;
    int base [4];
    last = cycle;
    for (int r = 0; r < 4; r++) begin
      number[r] = -1;
      if (!mask[r])
        continue;
      links[r].fill_percent = 0;
      base[r] = copy_cycle[r].size();
      agents[r].withhold_next = 1;
      put_foreign(r, at[r]);
      if (at[r] > last)
        last = at[r];
    end
    while (cycle < last + 4)
      ring_cycles(1);
    for (int r = 0; r < 4; r++) begin
      if (!mask[r])
        continue;
      if (copy_cycle[r].size() != base[r] + 1 || copy_cycle[r][$] != at[r]) begin
        check_log::error("bench", $sformatf("ring %0d: lone copy not taken in cycle %0d", r, at[r]));
        agents[r].withhold_next = 0;
        continue;
      end
      number[r] = copy_seq[r][$];
      $display("[%0d] ring %0d: copy %0d taken in cycle %0d and never answered, freeing due in cycle %0d", cycle,
               r, number[r], at[r], freeing_due(r, number[r]));
    end
  endtask

  // Take 15 more copies on ring r, each answered in time, so that the counter comes back to the
  // withheld number and waits there
  task automatic wrap_counter(int r);
    int target;
    target = agents[r].accepted_copies + 15;
    links[r].fill_percent = 100;
    for (int waited = 0; waited < 100 && agents[r].accepted_copies < target; waited++)
      ring_cycles(1);
    links[r].fill_percent = 0;
    ring_cycles(10);
    if (agents[r].accepted_copies != target)
      check_log::error("bench", $sformatf("ring %0d: %0d copies taken after the withheld one, not 15", r,
                                          15 + agents[r].accepted_copies - target));
  endtask

  // Fill ring r from shortly before the due freeing. The counter waits at the withheld number,
  // so the first copy after the freeing takes that number two cycles after the freeing. The
  // agent answers that copy in time, and its request must merge the answer.
  task automatic reuse_after_freeing(int r, longint taken, int number, output longint freed);
    longint due;
    longint from;
    longint first;
    int reused;
    freed = -1;
    due = freeing_due(r, number);
    while (cycle < due - 20)
      ring_cycles(1);
    due = freeing_due(r, number);
    from = cycle;
    links[r].fill_percent = 100;
    wait_copy_after(r, from, 450, first);
    links[r].fill_percent = 0;
    if (first < 0)
      return;
    freed = freeing_from_copy(r, first);
    reused = copy_number(r, first);
    $display("[%0d] ring %0d: number %0d freed in cycle %0d, %0d cycles after its copy (due in cycle %0d)", cycle, r,
             number, freed, freed - taken, due);
    if (freed - taken < 259 || freed - taken > 401)
      check_log::error("bench", $sformatf("ring %0d: number freed %0d cycles after its copy, outside 259 to 401", r,
                                          freed - taken));
    check_freeing(r, number, taken, due, freed);
    if (reused != number)
      check_log::error("bench", $sformatf("ring %0d: first copy after the freeing has number %0d, not %0d", r,
                                          reused, number));
    ring_cycles(20);
    check_merged(r, first, $sformatf("copy that reuses number %0d", number));
  endtask

  task automatic reuse_on_all_rings(longint taken [4], int number [4], output longint freed [4]);
    fork
      wrap_counter(0);
      wrap_counter(1);
      wrap_counter(2);
      wrap_counter(3);
    join
    fork
      reuse_after_freeing(0, taken[0], number[0], freed[0]);
      reuse_after_freeing(1, taken[1], number[1], freed[1]);
      reuse_after_freeing(2, taken[2], number[2], freed[2]);
      reuse_after_freeing(3, taken[3], number[3], freed[3]);
    join
  endtask

  // A copy taken and never answered is freed by the partition, counted and captured, and its
  // number serves a later copy. The copies are taken in the cycle of a tick, in the cycle
  // before one, and 50 and 100 cycles after one, so the freeings fall 386, 259, 336 and 286
  // cycles after them.
  task automatic run_timeout_partition();
    longint tick;
    longint taken [4];
    longint freed [4];
    int number [4];
    int offset [4];
    bit [31:0] lost [4];
    bit [31:0] discarded [4];
    start_up(2, 64);
    timeout_agents();
    set_fill(40);
    ring_cycles(200);
    set_fill(0);
    ring_cycles(30);

    // Note the counts and clear the captures
    check_log::note("counts before the time-out, captures cleared");
    for (int r = 0; r < 4; r++) begin
      reg_read(lost_address(r), lost[r], 3'b010, 0);
      reg_read(discarded_address(r), discarded[r], 3'b010, 0);
      reg_write(capture_address(r), 32'h1);
      expect_register(capture_address(r), 0, $sformatf("ANSWER_CAPTURE(%0d)", r));
    end

    // Take one copy a ring and never answer it
    check_log::note("one copy a ring taken and never answered");
    offset = '{0, -1, 50, 100};
    tick = model.rings[0].next_tick(cycle + 20);
    for (int r = 0; r < 4; r++) begin
      taken[r] = tick + offset[r];
      ready_watch_from[r] = taken[r];
      ready_watch_to[r] = taken[r] + 401 + 10;
      ready_low_cycles[r] = 0;
    end
    lone_copies(4'hf, taken, number);
    for (int r = 0; r < 4; r++)
      if (number[r] >= 0)
        ready_watch_to[r] = freeing_due(r, number[r]) + 10;
    reuse_on_all_rings(taken, number, freed);
    ring_cycles(20);

    // Check the registers and the answer port
    check_log::note("counts and captures after the freeings");
    for (int r = 0; r < 4; r++) begin
      $display("[%0d] ring %0d: partialR_ready low in %0d of the cycles from the copy to 10 after the freeing", cycle,
               r, ready_low_cycles[r]);
      if (ready_low_cycles[r] != 0)
        check_log::error("bench", $sformatf("ring %0d: partialR_ready fell around the freeing", r));
      ready_watch_to[r] = -1;
      expect_register(lost_address(r), lost[r] + 1, $sformatf("ANSWERS_LOST(%0d)", r));
      expect_register(capture_address(r), {27'b0, 4'(number[r]), 1'b1}, $sformatf("ANSWER_CAPTURE(%0d)", r));
      expect_register(discarded_address(r), discarded[r], $sformatf("PARTIALS_DISCARDED(%0d)", r));
    end
    set_fill(40);
    ring_cycles(200);
  endtask

  // The answer of a lost number offered around its freeing cycle, one offset per ring in each
  // round. Up to and in the freeing cycle the answer is taken, frees the number and is counted
  // as discarded, and nothing is lost. From the next cycle on the freeing is counted as lost,
  // and the answer, which then finds no copy, as discarded.
  task automatic run_timeout_answer_race();
    int offsets [3][4];
    int number [4];
    longint taken [4];
    longint due [4];
    bit [31:0] lost [4];
    bit [31:0] discarded [4];
    bit [31:0] value;
    int last_won;
    int first_lost;
    last_won = -100;
    first_lost = 100;
    offsets = '{'{-3, -2, -1, 0}, '{1, 2, 3, -1}, '{0, 1, 0, 1}};
    start_up(3, 64);
    timeout_agents();
    set_fill(40);
    ring_cycles(200);
    set_fill(0);
    ring_cycles(30);

    for (int round = 0; round < 3; round++) begin
      longint base;
      longint last;
      check_log::note($sformatf("round %0d: answers offered %0d, %0d, %0d and %0d cycles from the freeing", round,
                                offsets[round][0], offsets[round][1], offsets[round][2], offsets[round][3]));
      for (int r = 0; r < 4; r++) begin
        reg_read(lost_address(r), lost[r], 3'b010, 0);
        reg_read(discarded_address(r), discarded[r], 3'b010, 0);
      end

      // Take one copy a ring at a random distance from a tick
      base = model.rings[0].next_tick(cycle + 20) + $urandom_range(0, 127);
      for (int r = 0; r < 4; r++)
        taken[r] = base + r;
      lone_copies(4'hf, taken, number);

      // Offer each answer once, at its offset from the freeing cycle
      last = 0;
      for (int r = 0; r < 4; r++) begin
        due[r] = freeing_due(r, number[r]);
        late_answer_allowed[r] = 1;
        agents[r].offer_seq = 4'(number[r]);
        agents[r].offer_answer = 8'h30 + 8'(r);
        agents[r].offer_from = due[r] + offsets[round][r];
        if (due[r] + offsets[round][r] > last)
          last = due[r] + offsets[round][r];
      end
      while (cycle < last + 20)
        ring_cycles(1);

      // Judge each ring's counts
      for (int r = 0; r < 4; r++) begin
        int k;
        int lost_step;
        int discarded_step;
        k = offsets[round][r];
        late_answer_allowed[r] = 0;
        if (agents[r].offer_taken != due[r] + k)
          check_log::error("bench", $sformatf("ring %0d: answer offered in cycle %0d taken in cycle %0d", r, due[r] + k,
                                              agents[r].offer_taken));
        reg_read(lost_address(r), value, 3'b010, 0);
        lost_step = int'(value - lost[r]);
        reg_read(discarded_address(r), value, 3'b010, 0);
        discarded_step = int'(value - discarded[r]);
        $display("[%0d] ring %0d: answer of number %0d offered %0d cycles from freeing cycle %0d: ANSWERS_LOST +%0d, PARTIALS_DISCARDED +%0d",
                 cycle, r, number[r], k, due[r], lost_step, discarded_step);
        if (lost_step == 0 && k > last_won)
          last_won = k;
        if (lost_step == 1 && k < first_lost)
          first_lost = k;
        if (lost_step != (k > 0) || discarded_step != 1)
          check_log::error("bench", $sformatf("ring %0d: answer %0d cycles from the freeing counted +%0d lost, +%0d discarded, expected +%0d and +1",
                                              r, k, lost_step, discarded_step, k > 0));
      end
    end

    // The freeing cycle is the last offset at which the answer still wins
    $display("[%0d] freeing cycle found at offset %0d from the due cycle, first lost at offset %0d", cycle, last_won,
             first_lost);
    if (last_won != 0 || first_lost != 1)
      check_log::error("bench", "the answer race does not turn between offsets 0 and 1");
    set_fill(40);
    ring_cycles(200);
  endtask

  // The stale answer comes after the freeing while no copy has the number, so it is discarded.
  // The next copy then takes the number and gets its own answer.
  task automatic stale_without_copy(int r, longint taken, int number);
    longint due;
    longint at;
    due = freeing_due(r, number);
    agents[r].offer_seq = 4'(number);
    agents[r].offer_answer = 8'ha5;
    agents[r].offer_from = due + 5;
    at = due + 20;
    while (cycle < at - 6)
      ring_cycles(1);
    put_foreign(r, at);
    while (cycle < at + 20)
      ring_cycles(1);
    $display("[%0d] ring %0d: stale answer of number %0d offered in cycle %0d, %0d cycles after the freeing, taken in cycle %0d",
             cycle, r, number, due + 5, 5, agents[r].offer_taken);
    if (agents[r].offer_taken != due + 5)
      check_log::error("bench", $sformatf("ring %0d: stale answer not taken in cycle %0d", r, due + 5));
    if (copy_number(r, at) != number)
      check_log::error("bench", $sformatf("ring %0d: copy of cycle %0d has number %0d, not %0d", r, at,
                                          copy_number(r, at), number));
    check_merged(r, at, $sformatf("newer copy with number %0d and its own answer", number));
  endtask

  // A newer copy has the number when the stale answer comes. The stale answer is taken as that
  // copy's answer and merged into its request. The interface states this as the limit of the
  // 256-cycle rule, which the agent breaks here. The agent never gives the newer copy's own answer.
  task automatic stale_with_newer_copy(int r, longint taken, int number);
    longint due;
    longint at;
    due = freeing_due(r, number);
    at = due + 12;
    while (cycle < at - 6)
      ring_cycles(1);
    agents[r].withhold_next = 1;
    put_foreign(r, at);
    agents[r].offer_seq = 4'(number);
    agents[r].offer_answer = 8'ha5;
    agents[r].offer_from = at + 1;
    while (cycle < at + 20)
      ring_cycles(1);
    $display("[%0d] ring %0d: stale answer of number %0d offered in cycle %0d, a cycle after a newer copy took the number, taken in cycle %0d",
             cycle, r, number, at + 1, agents[r].offer_taken);
    if (copy_number(r, at) != number)
      check_log::error("bench", $sformatf("ring %0d: copy of cycle %0d has number %0d, not %0d", r, at,
                                          copy_number(r, at), number));
    if (agents[r].offer_taken != at + 1)
      check_log::error("bench", $sformatf("ring %0d: stale answer not taken in cycle %0d", r, at + 1));
    check_merged(r, at, "limit of the 256-cycle rule: stale answer taken for the newer copy", 8'ha5);
  endtask

  // Late answers that meet a freed number: on rings 0 and 2 no newer copy has it, on rings 1 and
  // 3 a newer copy has it
  task automatic run_timeout_reused();
    longint tick;
    longint taken [4];
    int number [4];
    bit [31:0] lost [4];
    bit [31:0] discarded [4];
    start_up(0, 64);
    timeout_agents();
    set_fill(40);
    ring_cycles(200);
    set_fill(0);
    ring_cycles(30);
    for (int r = 0; r < 4; r++) begin
      reg_read(lost_address(r), lost[r], 3'b010, 0);
      reg_read(discarded_address(r), discarded[r], 3'b010, 0);
      reg_write(capture_address(r), 32'h1);
    end

    check_log::note("one copy a ring never answered, then 15 copies answered");
    tick = model.rings[0].next_tick(cycle + 20);
    for (int r = 0; r < 4; r++)
      taken[r] = tick + 10 + 5 * r;
    lone_copies(4'hf, taken, number);
    fork
      wrap_counter(0);
      wrap_counter(1);
      wrap_counter(2);
      wrap_counter(3);
    join

    check_log::note("stale answers after the freeings");
    for (int r = 0; r < 4; r++)
      late_answer_allowed[r] = 1;
    fork
      stale_without_copy(0, taken[0], number[0]);
      stale_with_newer_copy(1, taken[1], number[1]);
      stale_without_copy(2, taken[2], number[2]);
      stale_with_newer_copy(3, taken[3], number[3]);
    join
    for (int r = 0; r < 4; r++)
      late_answer_allowed[r] = 0;
    ring_cycles(20);

    // A stale answer without a copy is discarded; one that meets a newer copy is not
    check_log::note("counts after the stale answers");
    for (int r = 0; r < 4; r++) begin
      expect_register(lost_address(r), lost[r] + 1, $sformatf("ANSWERS_LOST(%0d)", r));
      expect_register(capture_address(r), {27'b0, 4'(number[r]), 1'b1}, $sformatf("ANSWER_CAPTURE(%0d)", r));
      expect_register(discarded_address(r), discarded[r] + ((r % 2 == 0) ? 1 : 0),
                      $sformatf("PARTIALS_DISCARDED(%0d)", r));
    end
    set_fill(40);
    ring_cycles(200);
  endtask

  // Withhold every number on all four rings between two ticks, so that all sixteen are lost at
  // one tick and freed in consecutive cycles from two cycles after it, lowest first
  task automatic lose_all_numbers(output longint lost_tick);
    longint tick;
    int base [4];
    set_fill(0);
    ring_cycles(20);
    tick = model.rings[0].next_tick(cycle + 1);
    while (cycle < tick + 2)
      ring_cycles(1);
    for (int r = 0; r < 4; r++) begin
      base[r] = agents[r].withheld_seq.size();
      agents[r].silent = 1;
      links[r].fill_percent = 100;
    end
    for (int r = 0; r < 4; r++)
      wait_withheld(r, base[r] + 16, 100);
    set_fill(0);
    for (int r = 0; r < 4; r++) begin
      agents[r].silent = 0;
      if (agents[r].withheld_cycle[$] >= tick + 128)
        check_log::error("bench", $sformatf("ring %0d: copies not taken between two ticks", r));
    end
    lost_tick = tick + 3 * 128;
    $display("[%0d] every number owed on all rings, lost at the tick of cycle %0d, freeings due in cycles %0d to %0d",
             cycle, lost_tick, lost_tick + 2, lost_tick + 17);
  endtask

  function automatic string response_name(int response);
    return response == 0 ? "OKAY" : response == 1 ? "ERROR" : "abandoned";
  endfunction

  // Freeings that the model counted on ring r from cycle from
  function automatic int freed_since(int r, longint from);
    int count;
    count = 0;
    foreach (model.rings[r].freed_cycle[i])
      count += model.rings[r].freed_cycle[i] >= from;
    return count;
  endfunction

  // Copies after a ring reset use every number from 0, so no number stayed owed
  task automatic check_numbers_flow(int first_copy [4]);
    for (int r = 0; r < 4; r++) begin
      bit [15:0] seen;
      int count;
      seen = 0;
      count = copy_cycle[r].size() - first_copy[r];
      for (int i = first_copy[r]; i < copy_cycle[r].size(); i++)
        seen[copy_seq[r][i]] = 1;
      $display("[%0d] ring %0d: %0d copies after the reset, first number %0d, numbers used %h", cycle, r, count,
               count > 0 ? copy_seq[r][first_copy[r]] : -1, seen);
      if (count < 64 || seen != 16'hffff || copy_seq[r][first_copy[r]] != 0)
        check_log::error("bench", $sformatf("ring %0d: copies after the ring reset do not use every number from 0", r));
      if (model.rings[r].held_number_drops != 0)
        check_log::error("bench", $sformatf("ring %0d: %0d requests missed on an owed number after the ring reset", r,
                                            model.rings[r].held_number_drops));
    end
  endtask

  // A ring reset in a train of freeings on every ring, with a read of ANSWERS_LOST and a clear
  // of ANSWER_CAPTURE from the first cycle after it, in either order
  task automatic run_timeout_reset_ring();
    longint taken [4];
    longint freed [4];
    int number [4];
    start_up(1, 64);
    timeout_agents();
    set_fill(40);
    ring_cycles(200);
    for (int round = 0; round < 2; round++) begin
      longint lost_tick;
      int first_copy [4];
      bit [31:0] value;
      check_log::note($sformatf("ring reset in a train of freeings, %s first", round ? "clear of ANSWER_CAPTURE(2)" :
                                "read of ANSWERS_LOST(2)"));
      for (int r = 0; r < 4; r++)
        reg_write(capture_address(r), 32'h1);
      lose_all_numbers(lost_tick);
      set_fill(50);
      while (cycle < lost_tick + 8)
        ring_cycles(1);
      fork
        pulse_ring_reset(16);
        begin
          @(posedge ring_clk iff ring_rst_n === 1'b0);
          for (int r = 0; r < 4; r++) begin
            $display("[%0d] ring %0d: %0d of 16 numbers freed when the ring reset is asserted", cycle, r,
                     freed_since(r, lost_tick));
            if (freed_since(r, lost_tick) == 0 || freed_since(r, lost_tick) >= 16)
              check_log::error("bench", $sformatf("ring %0d: the ring reset missed the train of freeings", r));
          end
          @(posedge ring_clk iff ring_rst_n === 1'b1);
          if (round == 0) begin
            reg_read(lost_address(2), value, 3'b010, 0);
            $display("[%0d] first access after the ring reset: ANSWERS_LOST(2) reads %h (%s)", cycle, value,
                     response_name(last_response));
            reg_write(capture_address(2), 32'h1);
            $display("[%0d] then a clear of ANSWER_CAPTURE(2) (%s)", cycle, response_name(last_response));
          end else begin
            reg_write(capture_address(2), 32'h1);
            $display("[%0d] first access after the ring reset: clear of ANSWER_CAPTURE(2) (%s)", cycle,
                     response_name(last_response));
            reg_read(lost_address(2), value, 3'b010, 0);
            $display("[%0d] then ANSWERS_LOST(2) reads %h (%s)", cycle, value, response_name(last_response));
          end
        end
      join
      set_fill(0);
      ring_cycles(20);

      // Both registers and every counter are clear, and no freeing is left over
      for (int r = 0; r < 4; r++) begin
        expect_register(lost_address(r), 0, $sformatf("ANSWERS_LOST(%0d)", r));
        expect_register(capture_address(r), 0, $sformatf("ANSWER_CAPTURE(%0d)", r));
        expect_register(discarded_address(r), 0, $sformatf("PARTIALS_DISCARDED(%0d)", r));
        first_copy[r] = copy_cycle[r].size();
      end
      configure(1, 4'hf, 64);
      set_fill(60);
      ring_cycles(300);
      check_numbers_flow(first_copy);
      set_fill(0);
      while (cycle < lost_tick + 600)
        ring_cycles(1);
      for (int r = 0; r < 4; r++)
        expect_register(lost_address(r), 0, $sformatf("ANSWERS_LOST(%0d)", r));
      set_fill(40);
      ring_cycles(100);
      set_fill(0);
      ring_cycles(30);
    end

    // The tick counts again from the end of the reset
    check_log::note("freeings after the ring reset follow the new tick phase");
    for (int r = 0; r < 4; r++)
      taken[r] = model.rings[0].next_tick(cycle + 20) + 7 * r;
    lone_copies(4'hf, taken, number);
    reuse_on_all_rings(taken, number, freed);
    ring_cycles(20);
    for (int r = 0; r < 4; r++) begin
      expect_register(lost_address(r), 1, $sformatf("ANSWERS_LOST(%0d)", r));
      expect_register(capture_address(r), {27'b0, 4'(number[r]), 1'b1}, $sformatf("ANSWER_CAPTURE(%0d)", r));
    end
    set_fill(40);
    ring_cycles(200);
  endtask

  // A fabric reset in a train of freeings on every ring, with a read of ANSWERS_LOST or a clear
  // of ANSWER_CAPTURE as the first access that the slave takes after it
  task automatic run_timeout_reset_fabric();
    bit [31:0] lost [4];
    start_up(2, 64);
    timeout_agents();
    set_fill(40);
    ring_cycles(200);
    for (int round = 0; round < 2; round++) begin
      longint lost_tick;
      longint asserted;
      bit [31:0] value;
      int target;
      target = 1 + round;
      check_log::note($sformatf("fabric reset in a train of freeings, %s first", round ?
                                $sformatf("clear of ANSWER_CAPTURE(%0d)", target) :
                                $sformatf("read of ANSWERS_LOST(%0d)", target)));
      for (int r = 0; r < 4; r++) begin
        reg_read(lost_address(r), lost[r], 3'b010, 0);
        reg_write(capture_address(r), 32'h1);
      end
      lose_all_numbers(lost_tick);
      set_fill(50);
      while (cycle < lost_tick + 8)
        ring_cycles(1);
      asserted = cycle;
      pulse_fab_reset(8);
      $display("[%0d] fabric reset from cycle %0d, train of freeings in cycles %0d to %0d", cycle, asserted,
               lost_tick + 2, lost_tick + 17);
      for (int r = 0; r < 4; r++)
        if (freed_since(r, lost_tick) != 16)
          check_log::error("bench", $sformatf("ring %0d: %0d of 16 numbers freed across the fabric reset", r,
                                              freed_since(r, lost_tick)));

      // First access that the slave takes
      @(posedge fab_clk);
      if (round == 0) begin
        reg_read(lost_address(target), value, 3'b010, 0);
        $display("[%0d] first access after the fabric reset: ANSWERS_LOST(%0d) reads %h (%s)", cycle, target, value,
                 response_name(last_response));
        if (last_response != 0 || value != lost[target] + 16)
          check_log::error("ahb", $sformatf("ANSWERS_LOST(%0d) read %h in the first access after the fabric reset",
                                            target, value));
      end else begin
        reg_write(capture_address(target), 32'h1);
        $display("[%0d] first access after the fabric reset: clear of ANSWER_CAPTURE(%0d) (%s)", cycle, target,
                 response_name(last_response));
        if (last_response != 0)
          check_log::error("ahb", $sformatf("clear of ANSWER_CAPTURE(%0d) not answered OKAY after the fabric reset",
                                            target));
      end
      ring_cycles(10);

      // The count and the capture went on through the reset
      for (int r = 0; r < 4; r++) begin
        expect_register(lost_address(r), lost[r] + 16, $sformatf("ANSWERS_LOST(%0d)", r));
        expect_register(capture_address(r), (round == 1 && r == target) ? 0 : 32'h1,
                        $sformatf("ANSWER_CAPTURE(%0d)", r));
      end
      set_fill(40);
      ring_cycles(200);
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
    for (int r = 0; r < 4; r++)
      if (freeing_cycles[r] > 0)
        $display("ring %0d: %0d freeing cycles, %0d cycles with an answer not taken, %0d numbers freed", r,
                 freeing_cycles[r], held_cycles[r], model.rings[r].freed_cycle.size());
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
      "completions": begin
        run_completions();
        quiesce();
        for (int r = 0; r < 4; r++)
          hold_entries(r, 29);
        for (int r = 0; r < 4; r++)
          hold_entries(r, 57, 29);
        hold_entries(1, 84);
        hold_entries(2, 92);
        hold_entries(0, 84);
        hold_entries(0, 92);
      end
      "completion_alone": run_completion_alone();
      "enable":        run_enable();
      "disabled_stop": run_disabled_stop();
      "registers":     run_registers();
      "ring_reset":    run_ring_reset();
      "fabric_reset":  run_fabric_reset();
      "both_resets":   run_both_resets();
      "register_cut_read": run_register_cut(0);
      "register_cut_write": run_register_cut(1);
      "random":        run_random();
      "timeout":       run_timeout();
      "timeout_capture": run_timeout_capture();
      "timeout_wrap":  run_timeout_wrap();
      "timeout_bound": run_timeout_bound();
      "timeout_resets": run_timeout_resets();
      "timeout_partition": run_timeout_partition();
      "timeout_answer_race": run_timeout_answer_race();
      "timeout_reset_ring": run_timeout_reset_ring();
      "timeout_reset_fabric": run_timeout_reset_fabric();
      "timeout_reused": run_timeout_reused();
      "timeout_all": begin
        run_timeout();
        run_timeout_capture();
        run_timeout_wrap();
        run_timeout_bound();
        run_timeout_resets();
      end
      "timeout_sequence": begin
        run_timeout();
        run_timeout_capture();
        run_timeout_wrap();
        run_timeout_bound();
        run_timeout_resets();
        run_timeout_partition();
        run_timeout_answer_race();
        run_timeout_reset_ring();
        run_timeout_reset_fabric();
        run_timeout_reused();
      end
      "enable_sequence": begin
        run_enable();
        quiesce();
        run_disabled_stop();
      end
      "ring_reset_sequence": begin
        run_ring_reset();
        run_register_cut(0);
        run_register_cut(1);
      end
      "timeout_partition_all": begin
        run_timeout_partition();
        run_timeout_answer_race();
        run_timeout_reset_ring();
        run_timeout_reset_fabric();
        run_timeout_reused();
      end
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
