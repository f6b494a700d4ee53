// Caching agent of one ring

class snoop_agent;

  int     ring;

  // Ready policy
  int     ready_percent;
  longint stall_from;
  longint stall_to;

  // Answer policy, in percent of accepted copies
  int     late_percent;
  int     missing_percent;
  int     stale_percent;
  int     extra_percent;
  int     early_percent;
  int     delay_max;
  int     missing_release;

  // Copies never answered, as an agent that hangs leaves them
  bit     silent;
  int     withhold_next;
  int     withheld_seq[$];
  longint withheld_cycle[$];

  // One answer with a number of the bench's choice, offered from a chosen cycle until taken
  longint offer_from;
  bit [3:0] offer_seq;
  bit [7:0] offer_answer;
  longint offer_taken;
  bit     offering;

  // Cycles after its transfer at which the next copy is answered, or -1
  int     answer_after;

  // Last cycle of a ready stall that starts after the last copy of withhold_next, or -1
  longint stall_after_withheld;

  // An answer offered and not yet taken is offered again unchanged
  bit     holding;

  // Answers waiting for the port, by cycle
  longint answer_cycle[$];
  bit [11:0] answer_data[$];
  bit     early_pending;
  bit [11:0] early_data;
  int     last_seq;

  // Drive for the next cycle
  bit     ready_now;
  bit     valid_now;
  bit [11:0] data_now;

  // Statistics
  int     accepted_copies;
  int     answers_sent;

  function new(int ring_index);
    ring = ring_index;
    ready_percent = 100;
    stall_from = -1;
    stall_to = -1;
    late_percent = 0;
    missing_percent = 0;
    stale_percent = 0;
    extra_percent = 0;
    early_percent = 0;
    delay_max = 3;
    missing_release = 60;
    silent = 0;
    withhold_next = 0;
    offer_from = -1;
    offer_seq = 0;
    offer_answer = 0;
    offer_taken = -1;
    offering = 0;
    answer_after = -1;
    stall_after_withheld = -1;
    holding = 0;
    last_seq = 0;
    accepted_copies = 0;
    answers_sent = 0;
    reset();
  endfunction

  function void reset();
    answer_cycle.delete();
    answer_data.delete();
    withheld_seq.delete();
    withheld_cycle.delete();
    offer_from = -1;
    offering = 0;
    answer_after = -1;
    holding = 0;
    early_pending = 0;
    ready_now = 0;
    valid_now = 0;
    data_now = 0;
  endfunction

  function void schedule(longint c, bit [11:0] data);
    int position;
    position = answer_cycle.size();
    for (int i = 0; i < answer_cycle.size(); i++)
      if (answer_cycle[i] > c) begin
        position = i;
        break;
      end
    answer_cycle.insert(position, c);
    answer_data.insert(position, data);
  endfunction

  // Plan the answer to a copy accepted in cycle c, whose window ends in cycle window_end
  function void accepted(longint c, int seq, longint window_end, bit answered_early);
    int roll;
    bit [7:0] answer;
    accepted_copies++;
    answer = 8'($urandom());
    if (answered_early) begin
      last_seq = seq;
      return;
    end
    if (silent || withhold_next > 0) begin
      if (withhold_next == 1 && stall_after_withheld >= 0) begin
        stall_from = c + 1;
        stall_to = stall_after_withheld;
        stall_after_withheld = -1;
      end
      if (withhold_next > 0)
        withhold_next--;
      withheld_seq.push_back(seq);
      withheld_cycle.push_back(c);
      last_seq = seq;
      return;
    end
    if (answer_after >= 0) begin
      schedule(c + answer_after, {4'(seq), answer});
      answer_after = -1;
      last_seq = seq;
      return;
    end
    roll = $urandom_range(0, 99);
    if (roll < late_percent) begin
      schedule(window_end + $urandom_range(1, 6), {4'(seq), answer});
    end else if (roll < late_percent + missing_percent) begin
      // Answer long after the window so that the number is freed again
      schedule(window_end + missing_release, {4'(seq), answer});
    end else if (roll < late_percent + missing_percent + stale_percent) begin
      schedule(c + $urandom_range(0, 2), {4'(last_seq), answer});
      schedule(window_end + missing_release, {4'(seq), answer});
    end else begin
      longint latest;
      latest = window_end - c;
      if (latest > delay_max)
        latest = delay_max;
      if (latest < 0)
        latest = 0;
      schedule(c + $urandom_range(0, int'(latest)), {4'(seq), answer});
    end
    if ($urandom_range(0, 99) < extra_percent)
      schedule(c + $urandom_range(1, 8), {4'($urandom()), 8'($urandom())});
    last_seq = seq;
  endfunction

  // Decide the ready and partial response driven in cycle c
  function void next(longint c, bit copy_waiting, bit [3:0] copy_seq);
    ready_now = $urandom_range(0, 99) < ready_percent;
    if (c >= stall_from && c <= stall_to)
      ready_now = 0;
    if (holding)
      return;

    // Answer a waiting copy in the cycle it is taken
    early_pending = 0;
    offering = 0;
    if (copy_waiting && !ready_now && early_percent > 0 && $urandom_range(0, 99) < early_percent &&
        !(c >= stall_from && c <= stall_to)) begin
      ready_now = 1;
      early_pending = 1;
      early_data = {copy_seq, 8'($urandom())};
    end

    if (early_pending) begin
      valid_now = 1;
      data_now = early_data;
    end else if (offer_from >= 0 && c >= offer_from) begin
      offering = 1;
      valid_now = 1;
      data_now = {offer_seq, offer_answer};
    end else if (answer_cycle.size() > 0 && answer_cycle[0] <= c) begin
      valid_now = 1;
      data_now = answer_data[0];
    end else begin
      valid_now = 0;
      data_now = 12'($urandom());
    end
  endfunction

  function void partial_done(bit transferred, longint c);
    holding = valid_now && !transferred;
    if (!transferred)
      return;
    answers_sent++;
    if (early_pending) begin
      early_pending = 0;
      return;
    end
    if (offering) begin
      offering = 0;
      offer_from = -1;
      offer_taken = c;
      return;
    end
    if (answer_cycle.size() > 0) begin
      void'(answer_cycle.pop_front());
      void'(answer_data.pop_front());
    end
  endfunction

endclass
