// Ring stop reference model

class ring_stop_ref;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // Ports and ring-in open this many edges after ring_rst_n rises
  localparam int OPEN_DELAY = 6;

  // Cycles after ring_rst_n falls before the partition's ports must show reset
  localparam int ASSERT_SETTLE = 5;

  int     ring;
  string  name;
  int     copy_delay;
  int     completion_delay;
  int     entries_min = 96;

  // Requests steered to this ring and not yet injected
  local_request queue[$];

  // Entries seen on the ring, kept a while after they are freed
  outstanding_entry entries[$];
  outstanding_entry due[$];

  // Ring-in slots by cycle
  ring_slot slots[longint];
  ring_slot copies[$];
  ring_slot owed[$];
  ring_slot presented_copy;
  longint   queue_free_from;

  // Sequence numbers
  bit       seq_known;
  int       next_seq;
  longint   seq_freed_at[16];

  // Configuration writes, each taking effect somewhere in its window
  bit [1:0] base_die;
  bit       base_enable;
  longint   change_from[$];
  longint   change_to[$];
  bit [1:0] die_before[$];
  bit [1:0] die_after[$];
  bit       enable_before[$];
  bit       enable_after[$];
  int       drain_length[$];

  // Ring reset
  longint   reset_start;
  longint   reset_end;
  bit       in_reset;
  bit       power_on;

  // Counters and error capture
  int       injected;
  int       completed;
  int       retried;
  int       snoops_missed;
  int       snoops_missed_either;
  int       partials_discarded;
  int       orphans;
  int       parity_errors;
  int       held_number_drops;
  bit       capture_valid;
  longint   capture_slot;
  bit [10:0] capture_value;
  bit       capture_uncertain;
  bit       capture_clearing;
  bit       capture_in_window;

  // Injection liveness
  int       skipped_slots;
  int       idle_in_recent[16];

  // Answer time-out: the partition's owed numbers as the ports show them, their ages and the lost ones
  localparam int TICK_PERIOD = 128;
  localparam int TICK_FIRST = 132;
  bit       mirror_owed[16];
  int       mirror_age[16];
  longint   mirror_since[16];
  int       answers_lost;
  bit       free_now;
  int       free_sequence;
  longint   timeout_judged;
  bit       lost_capture_valid;
  bit [3:0] lost_capture_number;
  bit       lost_capture_uncertain;
  bit       lost_capture_clearing;
  bit       lost_capture_in_window;

  // Freeings seen so far, and every freeing cycle including those that free nothing, for the tests
  int       freeing_attempts;
  longint   last_attempt_cycle;
  int       last_attempt_number;
  longint   freed_cycle[$];
  int       freed_number[$];
  longint   freed_since[$];

  function new(int ring_index);
    ring = ring_index;
    name = $sformatf("ring%0d", ring_index);
    copy_delay = (ring_index % 2 == 0) ? 2 : 3;
    completion_delay = (ring_index % 2 == 0) ? 6 : 7;
    reset_start = 0;
    reset_end = NEVER;
    in_reset = 1;
    power_on = 1;
    clear_state(0);
  endfunction

  // Return to the state after a ring reset
  function void clear_state(longint c);
    queue.delete();
    entries.delete();
    due.delete();
    slots.delete();
    copies.delete();
    owed.delete();
    presented_copy = null;
    queue_free_from = 0;
    seq_known = 0;
    next_seq = 0;
    for (int i = 0; i < 16; i++)
      seq_freed_at[i] = -100;
    base_die = 0;
    base_enable = 0;
    change_from.delete();
    change_to.delete();
    die_before.delete();
    die_after.delete();
    enable_before.delete();
    enable_after.delete();
    drain_length.delete();
    injected = 0;
    completed = 0;
    retried = 0;
    snoops_missed = 0;
    snoops_missed_either = 0;
    partials_discarded = 0;
    orphans = 0;
    parity_errors = 0;
    held_number_drops = 0;
    capture_valid = 0;
    capture_value = 0;
    capture_uncertain = 0;
    capture_clearing = 0;
    capture_in_window = 0;
    skipped_slots = 0;
    for (int i = 0; i < 16; i++)
      idle_in_recent[i] = 0;
    for (int i = 0; i < 16; i++) begin
      mirror_owed[i] = 0;
      mirror_age[i] = 0;
      mirror_since[i] = -1;
    end
    answers_lost = 0;
    freeing_attempts = 0;
    last_attempt_cycle = -1;
    last_attempt_number = -1;
    free_now = 0;
    free_sequence = 0;
    timeout_judged = c;
    lost_capture_valid = 0;
    lost_capture_number = 0;
    lost_capture_uncertain = 0;
    lost_capture_clearing = 0;
    lost_capture_in_window = 0;
  endfunction

  function void begin_reset(longint c);
    reset_start = c;
    reset_end = NEVER;
    in_reset = 1;
    power_on = 0;
    clear_state(c);
  endfunction

  function void end_reset(longint c);
    reset_end = c;
    in_reset = 0;
  endfunction

  // Local ports must show reset conduct in this cycle
  function bit strict_reset(longint c);
    return c >= reset_start + ASSERT_SETTLE && c < reset_end + OPEN_DELAY;
  endfunction

  // Ring outputs must be idle in this cycle
  function bit idle_after_reset(longint c);
    return c >= reset_start + ASSERT_SETTLE && c < reset_end + OPEN_DELAY + 3;
  endfunction

  // Flits of the last three cycles before the stop opens may be dropped or passed on
  function bit opening(longint c);
    return c >= reset_end + OPEN_DELAY + 3 && c < reset_end + OPEN_DELAY + 6;
  endfunction

  // Outputs are not judged in this cycle
  function bit settling(longint c);
    return c >= reset_start && c < reset_start + ASSERT_SETTLE;
  endfunction

  // Outputs still show the random start state, which the first reset has not yet reached
  function bit start_state(longint c);
    return power_on && settling(c);
  endfunction

  // Slots whose handling a reset cut, or that arrived before the stop opened
  function bit zone(longint t);
    return t >= reset_start - 10 && t < reset_end + OPEN_DELAY;
  endfunction

  // Configuration seen by a flit in ring-in cycle t
  function void sample_config(longint t, output int enable_state, output bit [1:0] die,
                              output bit die_uncertain);
    enable_state = base_enable;
    die = base_die;
    die_uncertain = 0;
    for (int i = 0; i < change_from.size(); i++) begin
      if (t > change_to[i]) begin
        enable_state = enable_after[i];
        die = die_after[i];
      end else if (t >= change_from[i]) begin
        if (enable_before[i] != enable_after[i])
          enable_state = 2;
        else
          enable_state = enable_after[i];
        if (die_before[i] != die_after[i])
          die_uncertain = 1;
        die = die_before[i];
        break;
      end else begin
        break;
      end
    end
  endfunction

  function bit current_enable();
    if (enable_after.size() > 0)
      return enable_after[enable_after.size() - 1];
    return base_enable;
  endfunction

  function bit [1:0] current_die();
    if (die_after.size() > 0)
      return die_after[die_after.size() - 1];
    return base_die;
  endfunction

  // Drain state as 0 not draining, 1 draining or 2 either
  function int drain_state(longint t);
    int state;
    state = 0;
    for (int i = 0; i < change_from.size(); i++) begin
      if (drain_length[i] == 0)
        continue;
      if (t < change_from[i])
        continue;
      if (change_to[i] == NEVER) begin
        state = 2;
        continue;
      end
      if (t > change_to[i] + drain_length[i] + 3)
        continue;
      if (t >= change_to[i] && t <= change_from[i] + drain_length[i] - 3) begin
        if (state == 0)
          state = 1;
      end else begin
        state = 2;
      end
    end
    return state;
  endfunction

  function void write_begin(longint c, bit [1:0] die, bit enable, int drain_cycles);
    bit was_enabled;
    was_enabled = current_enable();
    change_from.push_back(c);
    change_to.push_back(NEVER);
    die_before.push_back(current_die());
    enable_before.push_back(was_enabled);
    die_after.push_back(die);
    enable_after.push_back(enable);
    drain_length.push_back((enable && !was_enabled) ? drain_cycles : 0);
  endfunction

  function void write_end(longint c, bit refused);
    int last;
    last = change_from.size() - 1;
    if (last < 0)
      return;
    change_to[last] = c;
    if (refused) begin
      die_after[last] = die_before[last];
      enable_after[last] = enable_before[last];
      drain_length[last] = 0;
    end
  endfunction

  // Fold old configuration windows into the base
  function void fold_config(longint c);
    while (change_from.size() > 1 && change_to[0] != NEVER &&
           change_to[0] + drain_length[0] + 100 < c) begin
      base_die = die_after[0];
      base_enable = enable_after[0];
      void'(change_from.pop_front());
      void'(change_to.pop_front());
      void'(die_before.pop_front());
      void'(die_after.pop_front());
      void'(enable_before.pop_front());
      void'(enable_after.pop_front());
      void'(drain_length.pop_front());
    end
  endfunction

  // Table state as 1 empty, 0 not empty or 2 either
  function int table_empty_state(longint t);
    bit maybe;
    maybe = 0;
    foreach (entries[i]) begin
      if (entries[i].allocated_at(t))
        return 0;
      if (entries[i].maybe_allocated_at(t))
        maybe = 1;
    end
    return maybe ? 2 : 1;
  endfunction

  function int allocated_in_bank(int bank);
    int count;
    count = 0;
    foreach (entries[i])
      if (entries[i].free_cycle < 0 && entries[i].index / 64 == bank)
        count++;
    return count;
  endfunction

  function int allocated_count();
    return allocated_in_bank(0) + allocated_in_bank(1);
  endfunction

  function void add_request(local_request request);
    queue.push_back(request);
  endfunction

  // Keep the first error by slot, a parity error ahead of an orphan in the same slot
  function void capture(bit kind, bit [1:0] die, bit [6:0] entry, longint t);
    if (capture_clearing) begin
      capture_uncertain = 1;
      capture_in_window = 1;
    end
    if (!capture_valid || t < capture_slot || (t == capture_slot && kind && !capture_value[1])) begin
      capture_valid = 1;
      capture_slot = t;
      capture_value = {entry, die, kind, 1'b1};
    end
  endfunction

  function void capture_clear_begin();
    capture_clearing = 1;
    capture_in_window = 0;
  endfunction

  function void capture_clear_end();
    capture_clearing = 0;
    if (!capture_in_window) begin
      capture_valid = 0;
      capture_value = 0;
      capture_uncertain = 0;
    end
  endfunction

  // Flits that the bench drives into ring-in for cycle c
  function void drive_in(longint c, bit [95:0] req, bit [31:0] rsp);
    ring_slot slot;
    int enable_state;
    bit [1:0] die;
    bit die_uncertain;

    if (slots.exists(c - 3))
      slots[c - 3].rsp = rsp;
    idle_in_recent[c % 16] = !req[95];

    slot = new();
    slot.cycle = c;
    slot.req = req;
    slot.in_reset_zone = zone(c) || in_reset;
    sample_config(c, enable_state, die, die_uncertain);
    slot.enable_state = enable_state;
    slot.die_number = die;
    slot.uncertain = die_uncertain || enable_state == 2;
    slots[c] = slot;

    if (!req[95] || slot.in_reset_zone)
      return;

    // Check parity at ring-in
    if (!rsb_format::parity_ok(req)) begin
      parity_errors++;
      capture(1, req[53:52], req[92:86], c);
    end

    // Foreign flits at an enabled stop get a snoop copy
    if (req[53:52] == die || die_uncertain || enable_state == 0)
      return;
    slot.copy_wanted = 1;
    slot.arrive = c + copy_delay;
    slot.window_end = slot.arrive + 4;
    copies.push_back(slot);
  endfunction

  // A copy reaches the snoop queue, judged on the state that the stop saw a cycle earlier
  function void arrive_copy(ring_slot slot, longint c);
    int sure;
    int maybe;
    bit busy_sure;
    bit busy_maybe;
    int due;

    slot.arrived = 1;
    due = seq_known ? next_seq : -1;

    // A number still owed or on the pins is not used again
    busy_sure = 0;
    busy_maybe = 0;
    foreach (owed[i]) begin
      if (due < 0)
        busy_maybe = 1;
      else if (owed[i].seq == due && owed[i].accept_cycle <= c - 3)
        busy_sure = 1;
      else if (owed[i].seq == due)
        busy_maybe = 1;
    end
    if (presented_copy != null) begin
      if (due < 0)
        busy_maybe = 1;
      else if (presented_copy.seq == due && presented_copy.present_cycle <= c - 2)
        busy_sure = 1;
      else if (presented_copy.seq == due)
        busy_maybe = 1;
    end
    for (int number = 0; number < 16; number++)
      if ((due < 0 || due == number) && seq_freed_at[number] >= c - 3)
        busy_maybe = 1;

    // Count the copies ahead that hold a queue place
    sure = 0;
    maybe = 0;
    foreach (copies[i]) begin
      ring_slot ahead;
      ahead = copies[i];
      if (ahead == slot)
        break;
      if (!ahead.arrived || ahead.must_drop)
        continue;
      if (ahead.resolved) begin
        if (ahead.resolve_cycle >= c - 2)
          maybe++;
      end else if (ahead.may_drop || ahead.uncertain) begin
        maybe++;
      end else if (ahead.presented || ahead.window_end >= c) begin
        sure++;
      end else begin
        maybe++;
      end
    end

    held_number_drops += busy_sure;
    if (busy_sure || sure >= 4) begin
      slot.must_drop = 1;
      slot.resolved = 1;
      slot.resolve_cycle = c;
    end else if (busy_maybe || sure + maybe >= 4 || slot.uncertain) begin
      slot.may_drop = 1;
      seq_known = 0;
    end else if (seq_known) begin
      slot.seq = next_seq;
      next_seq = (next_seq + 1) % 16;
    end
  endfunction

  // Mark a copy as gone and remember when the queue ahead of later copies empties
  function void resolve(ring_slot slot, longint c, int extra);
    slot.resolved = 1;
    slot.resolve_cycle = c;
    if (c + 1 + extra > queue_free_from)
      queue_free_from = c + 1 + extra;
  endfunction

  function void purge_copies(longint c);
    while (copies.size() > 0 && copies[0].resolved && copies[0].resolve_cycle < c - 4)
      void'(copies.pop_front());
  endfunction

  // Snoop port in cycle c, giving back the window end of a copy accepted in it, else -1
  function longint observe_snoop(longint c, bit valid, bit ready, bit [87:0] data);
    ring_slot current;
    longint accepted_window;

    accepted_window = -1;
    if (strict_reset(c)) begin
      if (valid)
        check_log::error(name, "snoop_valid high while the ring domain is in reset");
      copies.delete();
      presented_copy = null;
      return -1;
    end
    if (settling(c) || in_reset)
      return -1;

    // Arrivals and expiries
    foreach (copies[i]) begin
      if (!copies[i].arrived && copies[i].arrive <= c)
        arrive_copy(copies[i], c);
      if (copies[i].arrived && !copies[i].resolved && !copies[i].presented &&
          copies[i].window_end < c) begin
        if (copies[i].must_drop && !copies[i].may_drop)
          copies[i].resolved = 1;
        else
          resolve(copies[i], copies[i].window_end, 1);
      end
    end

    current = null;
    if (valid) begin
      if (presented_copy != null) begin
        current = presented_copy;
        if (data != {4'(current.seq), current.copy_body()})
          check_log::error(name, $sformatf("snoop_data changed while valid and not ready: %h, then %h",
                                           {4'(current.seq), current.copy_body()}, data));
      end else begin
        foreach (copies[i]) begin
          ring_slot candidate;
          candidate = copies[i];
          if (!candidate.arrived || candidate.resolved)
            continue;
          if (data[83:0] == candidate.copy_body() &&
              (candidate.seq < 0 || data[87:84] == 4'(candidate.seq)) &&
              c <= candidate.window_end) begin
            current = candidate;
            break;
          end
          if (!(candidate.may_drop || candidate.must_drop || candidate.uncertain))
            check_log::error(name, $sformatf("snoop copy of the flit of cycle %0d was skipped",
                                             candidate.cycle));
          resolve(candidate, c, 0);
        end
        if (current == null) begin
          if (!zone(c))
            check_log::error(name, $sformatf("snoop copy %h matches no foreign flit", data));
        end else begin
          if (current.must_drop && !current.may_drop)
            check_log::error(name, $sformatf("snoop copy of the flit of cycle %0d made although %s",
                                             current.cycle, (current.seq >= 0) ?
                                             "its queue was full or its number owed" : "it was due to be dropped"));
          if (current.seq < 0)
            adopt_seq(current, int'(data[87:84]));
          current.presented = 1;
          current.present_cycle = c;
        end
      end
      if (current != null && ready) begin
        current.accepted = 1;
        current.accept_cycle = c;
        resolve(current, c, 0);
        owed.push_back(current);
        accepted_window = current.window_end;
      end
    end else begin
      if (presented_copy != null && !zone(c))
        check_log::error(name, $sformatf("snoop copy of the flit of cycle %0d withdrawn before it was accepted",
                                         presented_copy.cycle));
      if (presented_copy != null)
        resolve(presented_copy, c, 0);
      check_copy_presented(c);
    end
    presented_copy = (current != null && !ready) ? current : null;
    purge_copies(c);
    return accepted_window;
  endfunction

  // A copy whose queue ahead is empty must be on the pins
  function void check_copy_presented(longint c);
    foreach (copies[i]) begin
      ring_slot head;
      head = copies[i];
      if (!head.arrived)
        return;
      if (head.resolved)
        continue;
      if (head.may_drop || head.must_drop || head.uncertain || zone(head.cycle))
        return;
      if (c >= head.arrive && c <= head.window_end && c >= queue_free_from)
        check_log::error(name, $sformatf("snoop copy of the flit of cycle %0d not presented (due from cycle %0d)",
                                         head.cycle, head.arrive));
      return;
    end
  endfunction

  // Learn the sequence number from a copy after an uncertain stretch
  function void adopt_seq(ring_slot slot, int seq);
    bit found;
    int next;
    found = 0;
    next = seq;
    foreach (copies[i]) begin
      if (copies[i] == slot) begin
        found = 1;
        slot.seq = next;
        next = (next + 1) % 16;
        continue;
      end
      if (!found || !copies[i].arrived || copies[i].must_drop)
        continue;
      if (copies[i].may_drop || copies[i].uncertain)
        return;
      copies[i].seq = next;
      next = (next + 1) % 16;
    end
    seq_known = 1;
    next_seq = next;
  endfunction

  // Partial response port in cycle c
  function void observe_partial(longint c, bit valid, bit ready, bit [11:0] data);
    bit matched;
    // The partition's own flag opens partial_ready one edge before the other ports
    if (c == reset_end + OPEN_DELAY - 1)
      return;
    if (strict_reset(c)) begin
      if (ready)
        check_log::error(name, "partial_ready high while the ring domain is in reset");
      return;
    end
    if (settling(c) || in_reset)
      return;
    if (!ready)
      check_log::error(name, $sformatf("partial_ready low out of reset%s", free_now ? " in a freeing cycle" : ""));
    if (!(valid && ready))
      return;
    matched = 0;
    foreach (owed[i]) begin
      if (owed[i].seq == int'(data[11:8])) begin
        ring_slot copy;
        copy = owed[i];
        owed.delete(i);
        seq_freed_at[data[11:8]] = c;
        if (c <= copy.window_end) begin
          copy.answered = 1;
          copy.answer = data[7:0];
        end else begin
          partials_discarded++;
        end
        matched = 1;
        break;
      end
    end
    if (!matched)
      partials_discarded++;
  endfunction

  // The time-out counter ticks when it reads 127. It counts from the first cycle of the
  // top's own reset stage, five edges after ring_rst_n rises.
  function bit tick_at(longint c);
    if (in_reset || c < reset_end + TICK_FIRST)
      return 0;
    return (c - reset_end - TICK_FIRST) % TICK_PERIOD == 0;
  endfunction

  function longint next_tick(longint c);
    for (longint t = c; t < c + 2 * TICK_PERIOD; t++)
      if (tick_at(t))
        return t;
    return NEVER;
  endfunction

  // Lowest number whose answer is lost, or -1
  function int lowest_lost();
    for (int number = 0; number < 16; number++)
      if (mirror_owed[number] && mirror_age[number] == 3)
        return number;
    return -1;
  endfunction

  function int owed_in_mirror();
    int count;
    count = 0;
    for (int number = 0; number < 16; number++)
      count += mirror_owed[number];
    return count;
  endfunction

  // Tick at which an owed number becomes lost, judged after the last cycle that the model took
  function longint loss_tick(int number);
    longint t;
    if (!mirror_owed[number])
      return NEVER;
    t = timeout_judged;
    for (int age = mirror_age[number]; age < 3; age++)
      t = next_tick(t + 1);
    return t;
  endfunction

  // Next freeing as the unit chooses it from one cycle's registers: the lowest lost number that
  // is not being freed in that cycle, or -1
  function int choose_freeing(bit owed_now[16], int age_now[16], bit freeing, int freeing_number);
    for (int number = 0; number < 16; number++)
      if (owed_now[number] && age_now[number] == 3 && !(freeing && freeing_number == number))
        return number;
    return -1;
  endfunction

  // Cycle in which the unit frees number, judged after the last cycle that the model took, from
  // the owed numbers, their ages, the choice already made and the tick. It holds while no answer
  // and no copy of an owed number comes before then, and is NEVER for a number that is not owed.
  function longint predict_freeing(int number);
    bit     owed_now[16];
    int     age_now[16];
    bit     freeing;
    int     freeing_number;
    int     next_free;
    if (in_reset || !mirror_owed[number])
      return NEVER;
    owed_now = mirror_owed;
    age_now = mirror_age;
    freeing = free_now;
    freeing_number = free_sequence;
    for (longint t = timeout_judged + 1; t <= timeout_judged + 4 * TICK_PERIOD + 32; t++) begin
      if (freeing && freeing_number == number)
        return t;
      next_free = choose_freeing(owed_now, age_now, freeing, freeing_number);
      if (tick_at(t))
        for (int other = 0; other < 16; other++)
          if (owed_now[other] && age_now[other] < 3)
            age_now[other]++;
      if (freeing)
        owed_now[freeing_number] = 0;
      freeing = next_free >= 0;
      freeing_number = next_free;
    end
    return NEVER;
  endfunction

  // Cycle in which the unit freed the copy with number taken in cycle since, counted, or -1
  function longint freed_at(int number, longint since);
    foreach (freed_number[i])
      if (freed_number[i] == number && freed_since[i] == since)
        return freed_cycle[i];
    return -1;
  endfunction

  // Answer time-out in cycle c, after the snoop and partial ports of that cycle are judged
  function void observe_timeout(longint c, bit snoop_transfer, bit [3:0] snoop_seq, bit valid, bit ready,
                                bit [11:0] data);
    int freeing;
    int answered;
    int next_free;
    bit tick;
    timeout_judged = c;

    // Clear the owed numbers while the partition is in reset, as the partition clears its own bits
    if (in_reset || c < reset_end + OPEN_DELAY - 1) begin
      for (int number = 0; number < 16; number++)
        mirror_owed[number] = 0;
      free_now = 0;
      return;
    end

    // Free the number chosen a cycle ahead. The freeing counts only while the number is still
    // owed and no answer with that number is taken in the same cycle, because that answer wins.
    answered = (valid && ready) ? int'(data[11:8]) : -1;
    freeing = -1;
    if (free_now) begin
      freeing_attempts++;
      last_attempt_cycle = c;
      last_attempt_number = free_sequence;
    end
    if (free_now && mirror_owed[free_sequence] && answered != free_sequence)
      freeing = free_sequence;

    // The choice does not look at the answer port, so a number answered in this cycle can still be chosen
    next_free = choose_freeing(mirror_owed, mirror_age, free_now, free_sequence);
    tick = tick_at(c);

    // Update the owed numbers and the ages
    for (int number = 0; number < 16; number++) begin
      if (snoop_transfer && snoop_seq == 4'(number)) begin
        mirror_age[number] = 0;
        mirror_since[number] = c;
      end else if (tick && mirror_owed[number] && mirror_age[number] < 3) begin
        mirror_age[number]++;
      end
      mirror_owed[number] = (mirror_owed[number] || (snoop_transfer && snoop_seq == 4'(number))) &&
                            answered != number && !(free_now && free_sequence == number);
    end
    free_now = next_free >= 0;
    free_sequence = next_free;
    if (freeing < 0)
      return;

    // The partition clears the owed bit itself, and the freeing is not counted as discarded
    answers_lost++;
    freed_cycle.push_back(c);
    freed_number.push_back(freeing);
    freed_since.push_back(mirror_since[freeing]);
    seq_freed_at[freeing] = c;
    foreach (owed[i])
      if (owed[i].seq == freeing) begin
        owed.delete(i);
        break;
      end
    if (lost_capture_clearing) begin
      lost_capture_uncertain = 1;
      lost_capture_in_window = 1;
    end
    if (!lost_capture_valid) begin
      lost_capture_valid = 1;
      lost_capture_number = 4'(freeing);
    end
  endfunction

  function void lost_capture_clear_begin();
    lost_capture_clearing = 1;
    lost_capture_in_window = 0;
  endfunction

  // A freeing in the write's window may fall before or after the clear
  function void lost_capture_clear_end();
    lost_capture_clearing = 0;
    if (!lost_capture_in_window) begin
      lost_capture_valid = 0;
      lost_capture_number = 0;
      lost_capture_uncertain = 0;
    end
  endfunction

  // Conflict verdict for a foreign flit, as 0, 1 or 2 for either
  function int verdict(ring_slot slot);
    int result;
    longint t;
    bit [45:0] addr;
    t = slot.cycle;
    addr = slot.req[45:0];
    result = 0;
    foreach (entries[i]) begin
      outstanding_entry entry;
      int vote;
      bit near_free;
      entry = entries[i];
      if (entry.partial_tag() != addr[13:2] || entry.inject_slot >= t)
        continue;
      near_free = 0;
      if (entry.free_cycle >= 0) begin
        if (t > entry.free_cycle + 3)
          continue;
        if (t >= entry.free_cycle - 3)
          near_free = 1;
      end
      if (entry.return_slot < 0 || t <= entry.return_slot + 3) begin
        vote = entry_wins(entry, slot);
      end else if (entry.retried) begin
        vote = 0;
      end else begin
        vote = 1;
      end
      if (near_free && vote == 1)
        vote = 2;
      if (vote == 1)
        result = 1;
      else if (vote == 2 && result == 0)
        result = 2;
    end
    return result;
  endfunction

  // The entry beats a foreign flit on its full line, as an entry in flight does
  function bit entry_wins(outstanding_entry entry, ring_slot slot);
    return entry.request.addr == slot.req[45:0] &&
           (entry.request.prio > slot.req[85:84] ||
            (entry.request.prio == slot.req[85:84] && slot.die_number < slot.req[53:52]));
  endfunction

  // A foreign flit in the three slots behind the own flit beats the waiting entry
  function bit lost_while_waiting(outstanding_entry entry, longint t);
    for (longint k = t + 1; k <= t + 3; k++) begin
      ring_slot other;
      if (!slots.exists(k))
        continue;
      other = slots[k];
      if (!other.req[95] || other.req[53:52] == other.die_number || other.in_reset_zone)
        continue;
      if (other.req[45:0] == entry.request.addr && !entry_wins(entry, other))
        return 1;
    end
    return 0;
  endfunction

  // An own flit returns or is an orphan
  function void return_own(ring_slot slot);
    bit [6:0] index;
    index = slot.req[92:86];
    slot.own_removed = 1;
    foreach (entries[i]) begin
      outstanding_entry entry;
      entry = entries[i];
      if (entry.index == index && entry.return_slot < 0 && entry.free_cycle < 0 &&
          entry.inject_slot < slot.cycle) begin
        entry.return_slot = slot.cycle;
        entry.lost = lost_while_waiting(entry, slot.cycle);
        entry.response = slot.rsp | {18'b0, entry.lost, 13'b0};
        entry.retried = entry.response[13] | entry.response[12];
        entry.due_cycle = slot.cycle + completion_delay;
        slot.entry = entry;
        due.push_back(entry);
        return;
      end
    end
    orphans++;
    capture(0, slot.req[53:52], index, slot.cycle);
  endfunction

  // Empty slot that the stop may have used
  function void idle_slot_passed(ring_slot slot);
    local_request head;
    longint t;
    bit blocked;
    t = slot.cycle;
    if (queue.size() == 0) begin
      skipped_slots = 0;
      return;
    end
    head = queue[0];
    blocked = 0;
    foreach (entries[i])
      if (entries[i].partial_tag() == head.addr[13:2] && entries[i].maybe_allocated_at(t - 2))
        blocked = 1;
    if (slot.enable_state != 1 || drain_state(t) != 0 || head.ready_cycle < 0 ||
        t < head.ready_cycle || blocked || allocated_in_bank(0) >= 60 ||
        allocated_in_bank(1) >= entries_min - 64 - 4) begin
      skipped_slots = 0;
      return;
    end
    skipped_slots++;
    if (skipped_slots >= 4) begin
      check_log::error(name, $sformatf("%s, taken in cycle %0d, waited through 4 empty slots (last of cycle %0d, %0d entries allocated)",
                                       head.describe(), head.accept_cycle, t, allocated_count()));
      skipped_slots = 0;
    end
  endfunction

  // An injected flit leaves in the slot of ring-in cycle t
  function void injection(ring_slot slot, bit [95:0] flit);
    local_request head;
    outstanding_entry entry;
    bit [95:0] expected;
    bit [6:0] index;
    longint t;

    t = slot.cycle;
    index = flit[92:86];
    if (queue.size() == 0) begin
      check_log::error(name, $sformatf("flit %h injected with no local request waiting", flit));
      return;
    end
    head = queue.pop_front();
    expected = rsb_format::request_flit(head.addr, head.opcode, slot.die_number, head.attr,
                                        head.prio, index);
    if (flit != expected)
      check_log::error(name, $sformatf("injected flit %h, expected %h for %s", flit, expected,
                                       head.describe()));
    if (slot.enable_state == 0)
      check_log::error(name, $sformatf("injection in cycle %0d while the ring is disabled", t));
    if (drain_state(t) == 1)
      check_log::error(name, $sformatf("injection in cycle %0d while the ring drains", t));
    foreach (entries[i]) begin
      if (entries[i].inject_slot >= t)
        continue;
      if (entries[i].partial_tag() == head.addr[13:2] &&
          (entries[i].free_cycle < 0 || t < entries[i].free_cycle - 1))
        check_log::error(name, $sformatf("%s injected while entry %0d holds partial tag %h",
                                         head.describe(), entries[i].index, head.addr[13:2]));
      if (entries[i].index == index && (entries[i].free_cycle < 0 || t < entries[i].free_cycle))
        check_log::error(name, $sformatf("entry %0d allocated again while in use", index));
    end
    entry = new();
    entry.index = index;
    entry.request = head;
    entry.inject_slot = t;
    entries.push_back(entry);
    head.inject_slot = t;
    slot.injected = 1;
    slot.entry = entry;
    injected++;
    skipped_slots = 0;
  endfunction

  // Request flit leaving on ring-out in cycle c, for the slot of cycle c - 6
  function void check_request_out(longint c, bit [95:0] flit);
    ring_slot slot;
    bit own;
    int empty;
    if (!slots.exists(c - 6))
      return;
    slot = slots[c - 6];
    if (slot.in_reset_zone)
      return;

    if (!slot.req[95]) begin
      if (flit == 0)
        idle_slot_passed(slot);
      else if (flit[95] && flit[53:52] == slot.die_number)
        injection(slot, flit);
      else
        check_log::error(name, $sformatf("flit %h leaves an empty slot of cycle %0d", flit, slot.cycle));
      return;
    end

    own = slot.req[53:52] == slot.die_number;
    if (!own) begin
      if (flit != slot.req)
        check_log::error(name, $sformatf("foreign flit of cycle %0d left as %h, expected %h in cycle %0d",
                                         slot.cycle, flit, slot.req, c));
      return;
    end

    // Own flits are removed unless the stop is disabled with an empty table
    empty = table_empty_state(slot.cycle);
    if (slot.enable_state == 1 || empty == 0 || drain_state(slot.cycle) == 1) begin
      if (flit != 0)
        check_log::error(name, $sformatf("own flit of cycle %0d not removed: %h", slot.cycle, flit));
      return_own(slot);
    end else if (slot.enable_state == 0 && empty == 1) begin
      if (flit != slot.req)
        check_log::error(name, $sformatf("disabled stop changed own-die flit of cycle %0d to %h",
                                         slot.cycle, flit));
    end else begin
      if (flit == 0)
        return_own(slot);
      else if (flit != slot.req)
        check_log::error(name, $sformatf("own-die flit of cycle %0d left as %h", slot.cycle, flit));
    end
  endfunction

  // Response flit leaving on ring-out in cycle c, for the slot of cycle c - 9
  function void check_response_out(longint c, bit [31:0] flit);
    ring_slot slot;
    bit [31:0] expected;
    bit [31:0] mask;
    int vote;
    if (!slots.exists(c - 9))
      return;
    slot = slots[c - 9];
    if (slot.in_reset_zone) begin
      missed_unjudged(c, slot);
      return;
    end
    mask = '1;

    if (slot.injected) begin
      expected = rsb_format::response_flit(slot.die_number, 7'(slot.entry.index),
                                           slot.entry.request.tag, 0, 0, 0, 0);
    end else if (!slot.req[95] || slot.own_removed) begin
      expected = 0;
    end else if (slot.req[53:52] == slot.die_number) begin
      // An own-die flit passes only a disabled stop with an empty table, which merges missed
      expected = slot.rsp;
      if (slot.rsp[31]) begin
        expected[12] = 1;
        snoops_missed++;
      end
    end else begin
      expected = slot.rsp;
      vote = verdict(slot);
      if (vote == 1)
        expected[13] = 1;
      else if (vote == 2 && !expected[13])
        mask[13] = 0;
      if (slot.enable_state == 1 || (slot.enable_state == 2 && slot.accepted)) begin
        if (slot.answered) begin
          expected[8 + slot.die_number] = 1;
          expected[7:0] = expected[7:0] | slot.answer;
        end else begin
          expected[12] = 1;
          snoops_missed++;
        end
      end else if (slot.enable_state == 2) begin
        // Enabled without a copy taken or disabled, the stop merges missed either way
        mask[12] = 0;
        snoops_missed += slot.rsp[31];
      end else if (slot.rsp[31]) begin
        // A disabled stop snoops no agent, so it retries the request
        expected[12] = 1;
        snoops_missed++;
      end
    end
    if ((flit & mask) != (expected & mask))
      check_log::error(name, $sformatf("response of the slot of cycle %0d left as %h, expected %h (mask %h)",
                                       slot.cycle, flit, expected, mask));
  endfunction

  // Every stop is disabled after a ring reset, so it may merge missed into a response that leaves
  // once the stop opens, although the flit came too near the reset to be judged
  function void missed_unjudged(longint c, ring_slot slot);
    if (!in_reset && c >= reset_end && slot.req[95] && slot.rsp[31])
      snoops_missed_either++;
  endfunction

  // Ring outputs in cycle c
  function void check_out(longint c, bit [95:0] out_req, bit [31:0] out_rsp);
    if (idle_after_reset(c)) begin
      if (out_req != 0 || out_rsp != 0)
        check_log::error(name, $sformatf("ring output not idle in reset: %h %h", out_req, out_rsp));
      return;
    end
    if (settling(c))
      return;
    if (opening(c)) begin
      if (slots.exists(c - 9))
        missed_unjudged(c, slots[c - 9]);
      if (slots.exists(c - 6) && slots.exists(c - 9) &&
          !((out_req == 0 || out_req == slots[c - 6].req) && (out_rsp == 0 || out_rsp == slots[c - 9].rsp)))
        check_log::error(name, $sformatf("flit changed as the stop opened after reset: %h %h", out_req, out_rsp));
      return;
    end
    check_request_out(c, out_req);
    check_response_out(c, out_rsp);

    // Forget old slots and freed entries
    if (slots.exists(c - 40))
      slots.delete(c - 40);
    for (int i = entries.size() - 1; i >= 0; i--)
      if (entries[i].free_cycle >= 0 && entries[i].free_cycle < c - 64)
        entries.delete(i);
    fold_config(c);
  endfunction

  // Completion of an entry transferred at the top in cycle c
  function void complete(outstanding_entry entry, longint c);
    entry.free_cycle = c;
    completed++;
    if (entry.retried)
      retried++;
    foreach (due[i])
      if (due[i] == entry) begin
        due.delete(i);
        break;
      end
  endfunction

  function int idle_slots_recent();
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      count += idle_in_recent[i];
    return count;
  endfunction

  // Bench queries
  function bit quiet();
    return queue.size() == 0 && due.size() == 0 && allocated_count() == 0;
  endfunction

endclass
