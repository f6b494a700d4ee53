// Chambal-RSB reference model

class chambal_rsb_ref;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  ring_stop_ref rings[4];

  // Accepted requests not yet injected, in order, and tags in use
  local_request requests[$];
  local_request by_tag[int];
  int           serial;

  // Registers
  bit [1:0]  die_number;
  bit [3:0]  enable;
  bit [11:0] drain_cycles;
  bit        write_control;
  bit        write_drain;
  bit [11:0] write_drain_value;
  int        write_capture_ring;
  int        write_lost_capture_ring;
  int        write_prediction;
  bit [1:0]  write_die;
  bit [3:0]  write_enable;

  // Completion port
  bit        last_valid;
  bit        last_ready;
  bit [39:0] last_data;
  longint    last_transfer;
  longint    ready_low_last;
  int        completion_latency_max;
  int        uncontended_completions;
  int        completions_seen;

  // Ring reset
  longint    reset_start;
  longint    reset_end;
  bit        in_reset;

  // Clock periods in ns, and the ring cycles after ring_rst_n rises in which an access may be
  // answered either way
  real       ring_period;
  real       fab_period;
  int        reset_response_either;

  function new();
    for (int r = 0; r < 4; r++)
      rings[r] = new(r);
    completion_latency_max = -1;
    uncontended_completions = 0;
    completions_seen = 0;
    serial = 0;
    reset_start = 0;
    reset_end = NEVER;
    in_reset = 1;
    set_clocks(1.0, 2.0);
    clear_state();
  endfunction

  // The fabric side sees the ring side leave reset two or three fabric edges after it does,
  // five ring edges after ring_rst_n rises. An access started in a ring cycle samples that up
  // to two fabric cycles later, and a ring cycle covers the phase between the clocks.
  function void set_clocks(real ring_ns, real fab_ns);
    ring_period = ring_ns;
    fab_period = fab_ns;
    reset_response_either = 6 + int'($ceil(5.0 * fab_ns / ring_ns));
  endfunction

  function void clear_state();
    requests.delete();
    by_tag.delete();
    die_number = 0;
    enable = 0;
    drain_cycles = 12'hfff;
    write_control = 0;
    write_capture_ring = -1;
    write_lost_capture_ring = -1;
    write_prediction = 0;
    last_valid = 0;
    last_ready = 0;
    last_data = 0;
    last_transfer = 0;
    ready_low_last = 0;
  endfunction

  function void begin_reset(longint c);
    reset_start = c;
    reset_end = NEVER;
    in_reset = 1;
    clear_state();
    for (int r = 0; r < 4; r++)
      rings[r].begin_reset(c);
  endfunction

  function void end_reset(longint c);
    reset_end = c;
    in_reset = 0;
    for (int r = 0; r < 4; r++)
      rings[r].end_reset(c);
  endfunction

  // The top's ports show reset within two cycles, from its own reset stage
  function bit strict_reset(longint c);
    return c >= reset_start + 2 && c < reset_end + 6;
  endfunction

  function bit settling(longint c);
    return c >= reset_start && c < reset_start + 2;
  endfunction

  // Response to an access that starts in ring cycle c, as 0 OKAY, 1 ERROR or 2 either
  function int ring_reset_response(longint c);
    if (in_reset && c >= reset_start + 2)
      return 1;
    if (!in_reset && c < reset_end + 5)
      return 1;
    if (in_reset || c < reset_end + reset_response_either)
      return 2;
    return 0;
  endfunction

  function bit tag_in_use(int tag);
    return by_tag.exists(tag);
  endfunction

  // Request transferred on the local port in cycle c
  function local_request accept_request(longint c, bit [91:0] data);
    local_request request;
    int pending[4];
    bit crowded;
    request = new();
    request.addr = data[45:0];
    request.opcode = data[51:46];
    request.prio = data[53:52];
    request.attr = data[83:54];
    request.tag = data[91:84];
    request.ring = rsb_format::ring_of(request.addr);
    request.serial = serial++;
    request.accept_cycle = c;

    // Readiness is only certain while no queue is near full
    for (int r = 0; r < 4; r++)
      pending[r] = rings[r].queue.size();
    crowded = 0;
    for (int r = 0; r < 4; r++)
      if (pending[r] >= 29)
        crowded = 1;
    request.ready_cycle = crowded ? -1 : c + 8;

    if (by_tag.exists(request.tag))
      check_log::error("req", $sformatf("bench reused tag %0d", request.tag));
    by_tag[request.tag] = request;
    requests.push_back(request);
    rings[request.ring].add_request(request);
    return request;
  endfunction

  // Drop injected requests from the buffer model
  function void purge_requests();
    for (int i = requests.size() - 1; i >= 0; i--)
      if (requests[i].inject_slot >= 0)
        requests.delete(i);
  endfunction

  // Local request port in cycle c, before the transfer is taken
  function void observe_request(longint c, bit valid, bit ready);
    int sure;
    int maybe;
    bit prev_sure;
    bit prev_maybe;
    int ahead[4];
    if (strict_reset(c)) begin
      if (ready)
        check_log::error("req", "req_ready high while the ring domain is in reset");
      return;
    end
    if (settling(c) || in_reset)
      return;

    purge_requests();
    sure = 0;
    maybe = 0;
    prev_sure = 0;
    prev_maybe = 0;
    for (int r = 0; r < 4; r++)
      ahead[r] = 0;
    foreach (requests[i]) begin
      local_request request;
      bit is_sure;
      bit is_maybe;
      request = requests[i];
      is_sure = prev_sure || request.accept_cycle == c - 1 ||
                (ahead[request.ring] >= 32 && rings[request.ring].idle_slots_recent() == 0);
      is_maybe = prev_maybe || c - request.accept_cycle <= 4 || ahead[request.ring] >= 30;
      sure += is_sure;
      maybe += is_maybe;
      prev_sure = is_sure;
      prev_maybe = is_maybe;
      ahead[request.ring]++;
    end
    if (sure >= 2 && ready)
      check_log::error("req", "req_ready high while the request buffer holds two requests");
    if (maybe <= 1 && !ready)
      check_log::error("req", $sformatf("req_ready low with at most %0d request in the buffer", maybe));
  endfunction

  function outstanding_entry find_due(bit [7:0] tag, output int ring);
    for (int r = 0; r < 4; r++)
      foreach (rings[r].due[i])
        if (rings[r].due[i].request.tag == tag) begin
          ring = r;
          return rings[r].due[i];
        end
    ring = -1;
    return null;
  endfunction

  // Completion port in cycle c, giving back the request whose completion was transferred
  function local_request observe_completion(longint c, bit valid, bit ready, bit [39:0] data);
    outstanding_entry entry;
    local_request done;
    int ring;
    int busy_rings;
    done = null;
    if (strict_reset(c)) begin
      if (valid)
        check_log::error("completion", "completion_valid high while the ring domain is in reset");
      last_valid = 0;
      return null;
    end
    if (settling(c) || in_reset) begin
      last_valid = 0;
      return null;
    end
    if (!ready)
      ready_low_last = c;

    // Completions due now with the port free must be on the pins
    for (int r = 0; r < 4; r++)
      foreach (rings[r].due[i]) begin
        outstanding_entry candidate;
        candidate = rings[r].due[i];
        if (candidate.due_cycle != c || candidate.first_present >= 0)
          continue;
        busy_rings = 0;
        for (int s = 0; s < 4; s++)
          foreach (rings[s].due[k])
            if (rings[s].due[k] != candidate && rings[s].due[k].due_cycle <= c)
              busy_rings++;
        candidate.contended = busy_rings > 0 || last_valid;
        if (!candidate.contended && !(valid && data[7:0] == candidate.request.tag))
          check_log::error("completion", $sformatf("completion of tag %0d not on the pins %0d cycles after its own flit",
                                                   candidate.request.tag, c - candidate.return_slot));
      end

    if (valid) begin
      if (last_valid && !last_ready && data != last_data)
        check_log::error("completion", $sformatf("completion_data changed while valid and not ready: %h, then %h",
                                                 last_data, data));
      entry = find_due(data[7:0], ring);
      if (entry == null || entry.due_cycle > c) begin
        check_log::error("completion", $sformatf("completion %h with no completion due for tag %0d",
                                                 data, data[7:0]));
      end else begin
        bit [39:0] expected;
        expected = rsb_format::completion(entry.response, entry.request.opcode, entry.request.attr);
        if (data != expected)
          check_log::error("completion", $sformatf("completion %h, expected %h for %s", data, expected,
                                                   entry.request.describe()));
        if (entry.first_present < 0) begin
          entry.first_present = c;
          if (!entry.contended && c - entry.return_slot > completion_latency_max)
            completion_latency_max = int'(c - entry.return_slot);
          if (!entry.contended)
            uncontended_completions++;
        end
        if (ready) begin
          rings[ring].complete(entry, c);
          entry.request.complete_cycle = c;
          entry.request.completion = data;
          by_tag.delete(entry.request.tag);
          last_transfer = c;
          completions_seen++;
          done = entry.request;
        end
      end
    end else if (last_valid && !last_ready) begin
      check_log::error("completion", "completion withdrawn before it was accepted");
    end

    // Completions that wait with the port ready must leave
    if (c - last_transfer > 48 && c - ready_low_last > 48)
      for (int r = 0; r < 4; r++)
        foreach (rings[r].due[i])
          if (rings[r].due[i].due_cycle < c - 48) begin
            check_log::error("completion", $sformatf("completion of tag %0d waits since cycle %0d",
                                                     rings[r].due[i].request.tag, rings[r].due[i].due_cycle));
            last_transfer = c;
          end

    last_valid = valid;
    last_ready = ready;
    last_data = data;
    return done;
  endfunction

  // Register write, predicted as 0 OKAY, 1 ERROR or 2 either
  function int write_begin(longint c, bit [11:0] addr, bit [31:0] data, bit [2:0] size);
    int response;
    bit table_busy;
    bit table_unsure;
    write_control = 0;
    write_drain = 0;
    write_capture_ring = -1;
    write_lost_capture_ring = -1;
    response = ring_reset_response(c);
    if (size != 3'b010)
      return 1;
    if (response == 1)
      return 1;

    if (addr == 12'h000) begin
      table_busy = 0;
      table_unsure = 0;
      for (int r = 0; r < 4; r++) begin
        int state;
        state = rings[r].table_empty_state(c);
        if (state == 0)
          table_busy = 1;
        if (state == 2)
          table_unsure = 1;
      end
      write_die = data[1:0];
      write_enable = data[11:8];
      if (data[1:0] != die_number && (enable != 0 || table_busy))
        write_prediction = 1;
      else if (data[1:0] != die_number && table_unsure)
        write_prediction = 2;
      else
        write_prediction = 0;
      write_control = 1;
      if (write_prediction != 1)
        for (int r = 0; r < 4; r++)
          rings[r].write_begin(c, data[1:0], data[8 + r], int'(drain_cycles));
      return (response == 2 || write_prediction == 2) ? 2 : write_prediction;
    end
    if (addr == 12'h008) begin
      write_drain = 1;
      write_drain_value = data[11:0];
    end
    if (addr >= 12'h100 && addr < 12'h180 && addr[4:0] == 5'h1c && data[0]) begin
      write_capture_ring = (addr - 12'h100) / 32;
      rings[write_capture_ring].capture_clear_begin();
    end
    if (addr >= 12'h180 && addr < 12'h200 && addr[4:0] == 5'h04 && data[0] && response != 1) begin
      write_lost_capture_ring = (addr - 12'h180) / 32;
      rings[write_lost_capture_ring].lost_capture_clear_begin();
    end
    return response;
  endfunction

  function void write_end(longint c, bit error);
    if (write_control && write_prediction != 1) begin
      for (int r = 0; r < 4; r++)
        rings[r].write_end(c, error);
      if (!error) begin
        die_number = write_die;
        enable = write_enable;
      end
    end
    if (write_capture_ring >= 0)
      rings[write_capture_ring].capture_clear_end();
    if (write_lost_capture_ring >= 0) begin
      if (error)
        rings[write_lost_capture_ring].lost_capture_clearing = 0;
      else
        rings[write_lost_capture_ring].lost_capture_clear_end();
    end
    if (write_drain && !error)
      drain_cycles = write_drain_value;
    write_drain = 0;
    write_control = 0;
    write_capture_ring = -1;
    write_lost_capture_ring = -1;
  endfunction

  // Register value now, with the bits that may read either way
  function bit [31:0] register_value(longint c, bit [11:0] addr, output bit [31:0] either);
    ring_stop_ref stop;
    either = 0;
    if (addr == 12'h000)
      return {20'b0, enable, 6'b0, die_number};
    if (addr == 12'h004) begin
      bit [31:0] value;
      value = 0;
      for (int r = 0; r < 4; r++) begin
        int empty;
        int drain;
        empty = rings[r].table_empty_state(c);
        drain = rings[r].drain_state(c);
        value[r] = empty == 1;
        either[r] = empty == 2;
        value[4 + r] = drain == 1;
        either[4 + r] = drain == 2;
      end
      return value;
    end
    if (addr == 12'h008)
      return {20'b0, drain_cycles};
    if (addr >= 12'h180 && addr < 12'h200) begin
      stop = rings[(addr - 12'h180) / 32];
      if (addr[4:0] == 5'h00)
        return 32'(stop.answers_lost % 65536);
      if (addr[4:0] == 5'h04) begin
        if (stop.lost_capture_uncertain)
          either = 32'h1f;
        return stop.lost_capture_valid ? {27'b0, stop.lost_capture_number, 1'b1} : 0;
      end
      return 0;
    end
    if (addr < 12'h100 || addr >= 12'h180)
      return 0;
    stop = rings[(addr - 12'h100) / 32];
    case (addr[4:0])
      5'h00: return 32'(stop.injected % 65536);
      5'h04: return 32'(stop.completed % 65536);
      5'h08: return 32'(stop.retried % 65536);
      5'h0c: return 32'(stop.snoops_missed % 65536);
      5'h10: return 32'(stop.partials_discarded % 65536);
      5'h14: return 32'(stop.orphans % 65536);
      5'h18: return 32'(stop.parity_errors % 65536);
      5'h1c: begin
        if (stop.capture_uncertain)
          either = 32'h7ff;
        return stop.capture_valid ? {21'b0, stop.capture_value} : 0;
      end
      default: return 0;
    endcase
  endfunction

  // Counts that a counter may hold above its register value
  function int counter_slack(bit [11:0] addr);
    if (addr >= 12'h100 && addr < 12'h180 && addr[4:0] == 5'h0c)
      return rings[(addr - 12'h100) / 32].snoops_missed_either;
    return 0;
  endfunction

  function bit quiet();
    for (int r = 0; r < 4; r++)
      if (!rings[r].quiet())
        return 0;
    return 1;
  endfunction

endclass
