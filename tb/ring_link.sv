// Ring link and foreign stops

class ring_link;

  int           ring;
  int           delay;
  bit [1:0]     dut_die;
  ring_stop_ref model;

  // Traffic policy
  int  fill_percent;
  int  hit_percent;
  int  alias_percent;
  int  parity_error_percent;
  int  upstream_percent;
  int  foreign_answer_percent;
  int  foreign_conflict_percent;
  int  miss_parity;
  bit  foreign_verdicts;
  bit  generate_enable;
  bit  full_rate;
  bit  aim_live;

  // Foreign stops not yet enabled, by die
  bit [3:0] stop_disabled;

  // History by cycle, modulo 256
  bit [95:0] out_req_history[256];
  bit [31:0] out_rsp_history[256];
  bit [95:0] in_req_history[256];
  bit [31:0] made_rsp[256];
  int        kind_history[256];

  // Directed flits and slots held empty
  bit [95:0] directed_req[$];
  bit [31:0] directed_rsp[$];
  longint    directed_from[$];
  longint    placed_cycle[int];
  int        directed_id[$];
  int        next_id;
  bit        hold_empty[longint];

  // Foreign requests seen by the stop, for the foreign verdicts
  longint    foreign_cycle[$];
  bit [45:0] foreign_addr[$];
  bit [1:0]  foreign_die[$];
  bit [1:0]  foreign_prio[$];

  // Statistics
  int        own_returns;
  int        foreign_sent;

  function new(int ring_index, ring_stop_ref stop_model, int ring_delay);
    ring = ring_index;
    model = stop_model;
    delay = ring_delay;
    dut_die = 0;
    fill_percent = 0;
    hit_percent = 0;
    alias_percent = 0;
    parity_error_percent = 0;
    upstream_percent = 30;
    foreign_answer_percent = 100;
    foreign_conflict_percent = 0;
    miss_parity = -1;
    foreign_verdicts = 1;
    generate_enable = 1;
    full_rate = 0;
    aim_live = 0;
    stop_disabled = 0;
    next_id = 0;
    own_returns = 0;
    foreign_sent = 0;
    for (int i = 0; i < 256; i++) begin
      out_req_history[i] = 0;
      out_rsp_history[i] = 0;
      in_req_history[i] = 0;
      made_rsp[i] = 0;
      kind_history[i] = 0;
    end
  endfunction

  function int slot_index(longint c);
    return int'(((c % 256) + 256) % 256);
  endfunction

  function void record_out(longint c, bit [95:0] req, bit [31:0] rsp);
    out_req_history[slot_index(c)] = req;
    out_rsp_history[slot_index(c)] = rsp;
  endfunction

  // Queue a bench flit for the first free slot from cycle c, giving back its id
  function int put(longint c, bit [95:0] req, bit [31:0] rsp);
    directed_from.push_back(c);
    directed_req.push_back(req);
    directed_rsp.push_back(rsp);
    directed_id.push_back(next_id);
    return next_id++;
  endfunction

  function longint placed(int id);
    if (placed_cycle.exists(id))
      return placed_cycle[id];
    return -1;
  endfunction

  function void hold(longint from, longint to);
    for (longint c = from; c <= to; c++)
      hold_empty[c] = 1;
  endfunction

  // An own flit occupies ring-in in cycle c
  function bit own_return_at(longint c);
    bit [95:0] back;
    if (c - delay < 0)
      return 0;
    back = out_req_history[slot_index(c - delay)];
    return back[95] && back[53:52] == dut_die;
  endfunction

  // The slot of cycle c left the stop empty
  function bit left_empty(longint c);
    if (c - delay < 0)
      return 1;
    return !out_req_history[slot_index(c - delay)][95];
  endfunction

  // Entry that is still allocated, or null
  function outstanding_entry live_entry();
    outstanding_entry live[$];
    foreach (model.entries[i])
      if (model.entries[i].free_cycle < 0)
        live.push_back(model.entries[i]);
    if (live.size() == 0)
      return null;
    return live[$urandom_range(0, live.size() - 1)];
  endfunction

  function bit [1:0] pick_foreign_die();
    bit [1:0] die;
    die = 2'($urandom_range(0, 2));
    if (die >= dut_die)
      die = die + 1;
    return die;
  endfunction

  // A stop that is not enabled injects nothing
  function bit foreign_source();
    for (int d = 0; d < 4; d++)
      if (d != dut_die && !stop_disabled[d])
        return 1;
    return 0;
  endfunction

  // Line address for a foreign request
  function bit [45:0] pick_address();
    bit [45:0] addr;
    int roll;
    outstanding_entry entry;
    addr = {$urandom(), $urandom()};
    roll = $urandom_range(0, 99);
    if (roll < hit_percent + alias_percent && model.entries.size() > 0) begin
      if (aim_live)
        entry = live_entry();
      else
        entry = model.entries[$urandom_range(0, model.entries.size() - 1)];
      if (entry != null && roll < hit_percent)
        return entry.request.addr;
      if (entry != null) begin
        addr[13:2] = entry.request.addr[13:2];
        if (addr[45:14] == entry.request.addr[45:14])
          addr[45] = ~addr[45];
      end
    end else if (roll < hit_percent && model.queue.size() > 0) begin
      return model.queue[$urandom_range(0, model.queue.size() - 1)].addr;
    end
    return rsb_format::steer(addr, ring);
  endfunction

  // Foreign request flit and the response it starts with
  function void make_foreign(output bit [95:0] req, output bit [31:0] rsp);
    bit [1:0] die;
    bit [45:0] addr;
    bit [3:0] answered;
    bit [6:0] entry;
    bit [1:0] prio;
    die = pick_foreign_die();
    while (stop_disabled[die])
      die = pick_foreign_die();
    addr = pick_address();
    entry = 7'($urandom());
    prio = 2'($urandom());
    req = rsb_format::request_flit(addr, 6'($urandom()), die, 30'($urandom()), prio, entry);
    if ($urandom_range(0, 99) < parity_error_percent) begin
      int bit_index;
      bit_index = 93 + $urandom_range(0, 1);
      req[bit_index] = ~req[bit_index];
    end
    answered = 0;
    for (int d = 0; d < 4; d++)
      if (d != die && d != dut_die && $urandom_range(0, 99) < upstream_percent)
        answered[d] = 1;
    rsp = rsb_format::response_flit(die, entry, 8'($urandom()),
                                    $urandom_range(0, 99) < foreign_conflict_percent,
                                    $urandom_range(0, 99) < upstream_percent / 8,
                                    answered, (answered != 0) ? 8'($urandom()) : 8'h00);

    // Stops upstream that are not enabled answer nothing and merge missed
    if ((answered & stop_disabled) != 0) begin
      rsp[11:8] = answered & ~stop_disabled;
      rsp[12] = 1;
    end
    note_foreign(req);
  endfunction

  function void note_foreign(bit [95:0] req);
    foreign_cycle.push_back(0);
    foreign_addr.push_back(req[45:0]);
    foreign_die.push_back(req[53:52]);
    foreign_prio.push_back(req[85:84]);
  endfunction

  // Verdicts of the other dies' stops on an own request that left in cycle out. A foreign
  // entry is judged by line and priority until three cycles after its own flit returns.
  function bit foreign_verdict(bit [95:0] own, longint out);
    for (int i = 0; i < foreign_cycle.size(); i++) begin
      longint arrival;
      bit retried;
      arrival = foreign_cycle[i];
      if (foreign_addr[i] == own[45:0] && arrival > out - 9 && arrival < out + delay &&
          (foreign_prio[i] > own[85:84] ||
           (foreign_prio[i] == own[85:84] && foreign_die[i] < dut_die)))
        return 1;
      retried = out_rsp_history[slot_index(arrival + 9)][13] | out_rsp_history[slot_index(arrival + 9)][12];
      if (foreign_addr[i][13:2] == own[13:2] && arrival <= out - 9 && arrival > out - 17 && !retried)
        return 1;
    end
    return 0;
  endfunction

  // Merges of the other dies into a returning own response
  function bit [31:0] merge_foreign(bit [31:0] rsp, bit [95:0] own, longint out);
    if (!rsp[31])
      return rsp;
    for (int d = 0; d < 4; d++) begin
      if (d == dut_die)
        continue;

      // A stop that is not enabled snoops no agent and merges missed
      if (stop_disabled[d]) begin
        rsp[12] = 1;
        continue;
      end
      if (miss_parity >= 0 ? (^own[92:86]) != miss_parity[0] : $urandom_range(0, 99) < foreign_answer_percent) begin
        rsp[8 + d] = 1;
        rsp[7:0] = rsp[7:0] | (8'($urandom()) & 8'($urandom()));
      end else begin
        rsp[12] = 1;
      end
    end
    if (foreign_verdicts && foreign_verdict(own, out))
      rsp[13] = 1;
    return rsp;
  endfunction

  // Ring-in flits for cycle c
  function void next(longint c, output bit [95:0] req, output bit [31:0] rsp);
    int index;
    int kind;
    bit [31:0] start_rsp;
    index = slot_index(c);
    req = 0;
    start_rsp = 0;
    kind = 0;

    if (own_return_at(c)) begin
      req = out_req_history[slot_index(c - delay)];
      kind = 1;
      own_returns++;
    end else if (!hold_empty.exists(c)) begin
      if (directed_from.size() > 0 && directed_from[0] <= c) begin
        req = directed_req.pop_front();
        start_rsp = directed_rsp.pop_front();
        void'(directed_from.pop_front());
        placed_cycle[directed_id.pop_front()] = c;
        if (req[95] && req[53:52] != dut_die)
          note_foreign(req);
        kind = 2;
      end else if (!foreign_source()) begin
        req = 0;
      end else if (full_rate) begin
        // Refill a slot that left empty, and take back a foreign request that has gone round
        if (left_empty(c)) begin
          make_foreign(req, start_rsp);
          kind = 2;
        end
      end else if (generate_enable && $urandom_range(0, 99) < fill_percent) begin
        make_foreign(req, start_rsp);
        kind = 2;
      end
    end
    if (hold_empty.exists(c))
      hold_empty.delete(c);
    if (kind == 2 && req[95] && req[53:52] != dut_die) begin
      foreign_cycle[foreign_cycle.size() - 1] = c;
      foreign_sent++;
    end
    in_req_history[index] = req;
    made_rsp[index] = start_rsp;
    kind_history[index] = kind;

    // Response of the slot three cycles back
    index = slot_index(c - 3);
    if (c < 3)
      rsp = 0;
    else if (kind_history[index] == 1)
      rsp = merge_foreign(out_rsp_history[slot_index(c - delay)], in_req_history[index],
                          c - 3 - delay);
    else
      rsp = made_rsp[index];

    // Forget old foreign requests
    while (foreign_cycle.size() > 0 && foreign_cycle[0] < c - delay - 40) begin
      void'(foreign_cycle.pop_front());
      void'(foreign_addr.pop_front());
      void'(foreign_die.pop_front());
      void'(foreign_prio.pop_front());
    end
  endfunction

endclass
