diff -ruN a/model/ref/chambal_rsb_ref.sv b/model/ref/chambal_rsb_ref.sv
--- a/model/ref/chambal_rsb_ref.sv
+++ b/model/ref/chambal_rsb_ref.sv
@@ -19,6 +19,7 @@
   bit        write_drain;
   bit [11:0] write_drain_value;
   int        write_capture_ring;
+  int        write_lost_capture_ring;
   int        write_prediction;
   bit [1:0]  write_die;
   bit [3:0]  write_enable;
@@ -59,6 +60,7 @@
     drain_cycles = 12'hfff;
     write_control = 0;
     write_capture_ring = -1;
+    write_lost_capture_ring = -1;
     write_prediction = 0;
     last_valid = 0;
     last_ready = 0;
@@ -298,6 +300,7 @@
     write_control = 0;
     write_drain = 0;
     write_capture_ring = -1;
+    write_lost_capture_ring = -1;
     response = ring_reset_response(c);
     if (size != 3'b010)
       return 1;
@@ -337,6 +340,10 @@
       write_capture_ring = (addr - 12'h100) / 32;
       rings[write_capture_ring].capture_clear_begin();
     end
+    if (addr >= 12'h180 && addr < 12'h200 && addr[4:0] == 5'h04 && data[0] && response != 1) begin
+      write_lost_capture_ring = (addr - 12'h180) / 32;
+      rings[write_lost_capture_ring].lost_capture_clear_begin();
+    end
     return response;
   endfunction
 
@@ -351,11 +358,18 @@
     end
     if (write_capture_ring >= 0)
       rings[write_capture_ring].capture_clear_end();
+    if (write_lost_capture_ring >= 0) begin
+      if (error)
+        rings[write_lost_capture_ring].lost_capture_clearing = 0;
+      else
+        rings[write_lost_capture_ring].lost_capture_clear_end();
+    end
     if (write_drain && !error)
       drain_cycles = write_drain_value;
     write_drain = 0;
     write_control = 0;
     write_capture_ring = -1;
+    write_lost_capture_ring = -1;
   endfunction
 
   // Register value now, with the bits that may read either way
@@ -381,6 +395,17 @@
     end
     if (addr == 12'h008)
       return {20'b0, drain_cycles};
+    if (addr >= 12'h180 && addr < 12'h200) begin
+      stop = rings[(addr - 12'h180) / 32];
+      if (addr[4:0] == 5'h00)
+        return 32'(stop.answers_lost % 65536);
+      if (addr[4:0] == 5'h04) begin
+        if (stop.lost_capture_uncertain)
+          either = 32'h1f;
+        return stop.lost_capture_valid ? {27'b0, stop.lost_capture_number, 1'b1} : 0;
+      end
+      return 0;
+    end
     if (addr < 12'h100 || addr >= 12'h180)
       return 0;
     stop = rings[(addr - 12'h100) / 32];
diff -ruN a/model/ref/ring_stop_ref.sv b/model/ref/ring_stop_ref.sv
--- a/model/ref/ring_stop_ref.sv
+++ b/model/ref/ring_stop_ref.sv
@@ -72,6 +72,26 @@
   int       skipped_slots;
   int       idle_in_recent[16];
 
+  // Answer time-out: the top's mirror of the owed numbers, their ages and the lost ones
+  localparam int TICK_PERIOD = 128;
+  localparam int TICK_FIRST = 132;
+  bit       mirror_owed[16];
+  int       mirror_age[16];
+  longint   mirror_since[16];
+  int       answers_lost;
+  bit       free_now;
+  int       free_sequence;
+  bit       lost_capture_valid;
+  bit [3:0] lost_capture_number;
+  bit       lost_capture_uncertain;
+  bit       lost_capture_clearing;
+  bit       lost_capture_in_window;
+
+  // Freeings seen so far, for the tests
+  longint   freed_cycle[$];
+  int       freed_number[$];
+  longint   freed_since[$];
+
   function new(int ring_index);
     ring = ring_index;
     name = $sformatf("ring%0d", ring_index);
@@ -123,6 +143,19 @@
     skipped_slots = 0;
     for (int i = 0; i < 16; i++)
       idle_in_recent[i] = 0;
+    for (int i = 0; i < 16; i++) begin
+      mirror_owed[i] = 0;
+      mirror_age[i] = 0;
+      mirror_since[i] = -1;
+    end
+    answers_lost = 0;
+    free_now = 0;
+    free_sequence = 0;
+    lost_capture_valid = 0;
+    lost_capture_number = 0;
+    lost_capture_uncertain = 0;
+    lost_capture_clearing = 0;
+    lost_capture_in_window = 0;
   endfunction
 
   function void begin_reset(longint c);
@@ -592,8 +625,9 @@
     end
     if (settling(c) || in_reset)
       return;
-    if (!ready)
-      check_log::error(name, "partial_ready low out of reset");
+    if (ready == free_now)
+      check_log::error(name, $sformatf("partial_ready %b out of reset in a%s freeing cycle", ready,
+                                       free_now ? "" : " cycle that is not a"));
     if (!(valid && ready))
       return;
     matched = 0;
@@ -617,6 +651,131 @@
       partials_discarded++;
   endfunction
 
+  // The time-out counter ticks when it reads 127. It counts from the first cycle of the
+  // top's own reset stage, five edges after ring_rst_n rises.
+  function bit tick_at(longint c);
+    if (in_reset || c < reset_end + TICK_FIRST)
+      return 0;
+    return (c - reset_end - TICK_FIRST) % TICK_PERIOD == 0;
+  endfunction
+
+  function longint next_tick(longint c);
+    for (longint t = c; t < c + 2 * TICK_PERIOD; t++)
+      if (tick_at(t))
+        return t;
+    return NEVER;
+  endfunction
+
+  // Lowest number whose answer is lost, or -1
+  function int lowest_lost();
+    for (int number = 0; number < 16; number++)
+      if (mirror_owed[number] && mirror_age[number] == 3)
+        return number;
+    return -1;
+  endfunction
+
+  function int owed_in_mirror();
+    int count;
+    count = 0;
+    for (int number = 0; number < 16; number++)
+      count += mirror_owed[number];
+    return count;
+  endfunction
+
+  // Tick at which an owed number becomes lost, judged after cycle c
+  function longint loss_tick(int number, longint c);
+    longint t;
+    if (!mirror_owed[number])
+      return NEVER;
+    t = c;
+    for (int age = mirror_age[number]; age < 3; age++)
+      t = next_tick(t + 1);
+    return t;
+  endfunction
+
+  // Answer time-out in cycle c, after the snoop and partial ports of that cycle are judged
+  function void observe_timeout(longint c, bit snoop_transfer, bit [3:0] snoop_seq, bit valid, bit ready,
+                                bit [11:0] data);
+    int freeing;
+    int answered;
+    int next_free;
+    bit tick;
+
+    // Clear the mirror while the partition is in reset, as the partition clears its own bits
+    if (in_reset || c < reset_end + OPEN_DELAY - 1) begin
+      for (int number = 0; number < 16; number++)
+        mirror_owed[number] = 0;
+      free_now = 0;
+      return;
+    end
+
+    // Free the number chosen a cycle ahead, if it is still owed
+    freeing = -1;
+    if (free_now && mirror_owed[free_sequence])
+      freeing = free_sequence;
+    answered = (valid && ready && !free_now) ? int'(data[11:8]) : freeing;
+
+    // Choose the next freeing: the lowest lost number, not the one freed now and not the one
+    // whose answer the agent offers
+    next_free = -1;
+    for (int number = 0; number < 16; number++)
+      if (next_free < 0 && mirror_owed[number] && mirror_age[number] == 3 &&
+          !(free_now && free_sequence == number) && !(valid && int'(data[11:8]) == number))
+        next_free = number;
+    free_now = next_free >= 0;
+    free_sequence = next_free;
+    tick = tick_at(c);
+
+    // Update the mirror and the ages
+    for (int number = 0; number < 16; number++) begin
+      if (snoop_transfer && snoop_seq == 4'(number)) begin
+        mirror_age[number] = 0;
+        mirror_since[number] = c;
+      end else if (tick && mirror_owed[number] && mirror_age[number] < 3) begin
+        mirror_age[number]++;
+      end
+      mirror_owed[number] = (mirror_owed[number] || (snoop_transfer && snoop_seq == 4'(number))) &&
+                            answered != number;
+    end
+    if (freeing < 0)
+      return;
+
+    // The partition takes the freeing as a late answer, which the top does not count as discarded
+    answers_lost++;
+    freed_cycle.push_back(c);
+    freed_number.push_back(freeing);
+    freed_since.push_back(mirror_since[freeing]);
+    seq_freed_at[freeing] = c;
+    foreach (owed[i])
+      if (owed[i].seq == freeing) begin
+        owed.delete(i);
+        break;
+      end
+    if (lost_capture_clearing) begin
+      lost_capture_uncertain = 1;
+      lost_capture_in_window = 1;
+    end
+    if (!lost_capture_valid) begin
+      lost_capture_valid = 1;
+      lost_capture_number = 4'(freeing);
+    end
+  endfunction
+
+  function void lost_capture_clear_begin();
+    lost_capture_clearing = 1;
+    lost_capture_in_window = 0;
+  endfunction
+
+  // A freeing in the write's window may fall before or after the clear
+  function void lost_capture_clear_end();
+    lost_capture_clearing = 0;
+    if (!lost_capture_in_window) begin
+      lost_capture_valid = 0;
+      lost_capture_number = 0;
+      lost_capture_uncertain = 0;
+    end
+  endfunction
+
   // Conflict verdict for a foreign flit, as 0, 1 or 2 for either
   function int verdict(ring_slot slot);
     int result;
diff -ruN a/tb/chambal_rsb_tb.sv b/tb/chambal_rsb_tb.sv
--- a/tb/chambal_rsb_tb.sv
+++ b/tb/chambal_rsb_tb.sv
@@ -168,6 +168,18 @@
   // Directed cases
   int             response_slot_cases;
 
+  // Snoop transfers by ring
+  longint         copy_cycle [4][$];
+  int             copy_seq [4][$];
+
+  // Answers that a freeing held back, and freeing cycles, by ring
+  bit             answer_held [4];
+  bit [11:0]      held_data [4];
+  int             held_cycles [4];
+  int             freeing_cycles [4];
+  bit             late_answer_allowed [4];
+  longint         answer_taken [4][16];
+
   // Clocks, from +period_ns for the ring clock
   initial begin
     void'($value$plusargs("period_ns=%f", ring_period));
@@ -211,6 +223,10 @@
       partial_data[r] = 0;
       snoop_count[r] = 0;
       merge_count[r] = 0;
+      answer_held[r] = 0;
+      held_cycles[r] = 0;
+      freeing_cycles[r] = 0;
+      late_answer_allowed[r] = 0;
       search_count[r] = 0;
       tag_hit_count[r] = 0;
     end
@@ -276,7 +292,16 @@
         agents[r].accepted(c, int'(snoop_data[r][87:84]), window_end,
                            agents[r].early_pending && agents[r].early_data[11:8] == snoop_data[r][87:84]);
       model.rings[r].observe_partial(c, partial_valid[r], partial_ready[r], partial_data[r]);
-      agents[r].partial_done(partial_valid[r] && partial_ready[r]);
+      check_answer_port(r, c);
+      model.rings[r].observe_timeout(c, snoop_valid[r] && snoop_ready[r], snoop_data[r][87:84], partial_valid[r],
+                                     partial_ready[r], partial_data[r]);
+      agents[r].partial_done(partial_valid[r] && partial_ready[r], c);
+      if (partial_valid[r] && partial_ready[r])
+        answer_taken[r][partial_data[r][11:8]] = c;
+      if (snoop_valid[r] && snoop_ready[r] && ring_rst_n) begin
+        copy_cycle[r].push_back(c);
+        copy_seq[r].push_back(int'(snoop_data[r][87:84]));
+      end
 
       // Send nothing of the start state round the ring, because it holds no flits
       if (model.rings[r].start_state(c))
@@ -346,6 +371,42 @@
     completion_ready = requester.completion_ready_now;
   end
 
+  // Judge the answer port of ring r in cycle c, before the model takes the cycle's freeing
+  function automatic void check_answer_port(int r, longint c);
+    ring_stop_ref stop;
+    int number;
+    stop = model.rings[r];
+    number = int'(partial_data[r][11:8]);
+    if (!ring_rst_n || stop.in_reset || c < stop.reset_end + stop.OPEN_DELAY) begin
+      answer_held[r] = 0;
+      return;
+    end
+
+    // Check that an answer left waiting is offered again unchanged
+    if (answer_held[r] && !(partial_valid[r] && partial_data[r] == held_data[r]))
+      check_log::error("bench", $sformatf("ring %0d: agent withdrew or changed the answer %h that was not taken", r,
+                                          held_data[r]));
+
+    // Check that a new answer to an owed copy comes within 256 cycles of its transfer
+    if (partial_valid[r] && !answer_held[r] && !late_answer_allowed[r] && stop.mirror_owed[number] &&
+        c - stop.mirror_since[number] > 256)
+      check_log::error("bench", $sformatf("ring %0d: agent offered the answer of number %0d %0d cycles after its copy",
+                                          r, number, c - stop.mirror_since[number]));
+
+    // Count the freeing cycles that the model predicts
+    if (stop.free_now)
+      freeing_cycles[r]++;
+
+    // An answer offered while partialR_ready is low is not taken, and must be offered again
+    held_cycles[r] += partial_valid[r] && !partial_ready[r];
+    answer_held[r] = partial_valid[r] && !partial_ready[r];
+    held_data[r] = partial_data[r];
+  endfunction
+
+  function automatic string name_of_ring(int r);
+    return $sformatf("ring%0d", r);
+  endfunction
+
   // Free the tags of requests that a ring reset removed
   function automatic void free_lost_tags();
     for (int tag = 0; tag < 256; tag++) begin
@@ -431,7 +492,8 @@
       return;
     value_end = model.register_value(check_log::cycle, addr, either_end);
     match = ((value ^ value_start) & ~either_start) == 0 || ((value ^ value_end) & ~either_end) == 0;
-    if (!match && addr >= 12'h100 && addr < 12'h180 && addr[4:0] != 5'h1c)
+    if (!match && ((addr >= 12'h100 && addr < 12'h180 && addr[4:0] != 5'h1c) ||
+                   (addr >= 12'h180 && addr < 12'h200 && addr[4:0] == 5'h00)))
       match = 16'(value - value_start) <= 16'(value_end - value_start) && value[31:16] == 0;
     if (!match)
       check_log::error("ahb", $sformatf("register %h read %h, expected %h (or %h)", addr, value,
@@ -1913,6 +1975,606 @@
     end
   endtask
 
+  // Answer time-out
+
+  function automatic bit [11:0] lost_address(int r);
+    return 12'h180 + 12'(32 * r);
+  endfunction
+
+  function automatic bit [11:0] capture_address(int r);
+    return 12'h184 + 12'(32 * r);
+  endfunction
+
+  function automatic bit [11:0] discarded_address(int r);
+    return 12'h110 + 12'(32 * r);
+  endfunction
+
+  // Read a register, judged by the model and against a value the test states
+  task automatic expect_register(bit [11:0] addr, bit [31:0] expected, string what);
+    bit [31:0] value;
+    reg_read(addr, value, 3'b010, 0);
+    $display("[%0d] %s reads %h", cycle, what, value);
+    if (value != expected)
+      check_log::error("bench", $sformatf("%s reads %h, expected %h", what, value, expected));
+  endtask
+
+  // Agents that take every copy and answer in time
+  task automatic timeout_agents();
+    for (int r = 0; r < 4; r++) begin
+      // Start each time-out test with no withheld answer or freeing on record
+      agents[r].silent = 0;
+      agents[r].withhold_next = 0;
+      agents[r].withheld_seq.delete();
+      agents[r].withheld_cycle.delete();
+      agents[r].offering = 0;
+      agents[r].answer_after = -1;
+      agents[r].stall_after_withheld = -1;
+      model.rings[r].freed_cycle.delete();
+      late_answer_allowed[r] = 0;
+      agents[r].ready_percent = 100;
+      agents[r].delay_max = 2;
+      agents[r].early_percent = 0;
+      links[r].hit_percent = 5;
+    end
+  endtask
+
+  task automatic wait_withheld(int r, int count, int limit = 600);
+    for (int waited = 0; waited < limit; waited++) begin
+      if (agents[r].withheld_seq.size() >= count)
+        return;
+      ring_cycles(1);
+    end
+    check_log::error("bench", $sformatf("ring %0d: only %0d of %0d copies withheld", r,
+                                        agents[r].withheld_seq.size(), count));
+  endtask
+
+  task automatic wait_copies(int r, int count, int limit = 600);
+    for (int waited = 0; waited < limit; waited++) begin
+      if (agents[r].accepted_copies >= count)
+        return;
+      ring_cycles(1);
+    end
+    check_log::error("bench", $sformatf("ring %0d: only %0d of %0d copies taken", r, agents[r].accepted_copies,
+                                        count));
+  endtask
+
+  // Wait until the model has freed count more numbers on ring r
+  task automatic wait_freed(int r, int count, int limit = 800);
+    int target;
+    target = model.rings[r].freed_cycle.size() + count;
+    for (int waited = 0; waited < limit; waited++) begin
+      if (model.rings[r].freed_cycle.size() >= target)
+        return;
+      ring_cycles(1);
+    end
+    check_log::error("bench", $sformatf("ring %0d: %0d numbers freed, %0d expected", r,
+                                        model.rings[r].freed_cycle.size(), target));
+  endtask
+
+  // First snoop transfer on ring r from cycle from, or -1
+  function automatic longint first_copy_after(int r, longint from);
+    for (int i = 0; i < copy_cycle[r].size(); i++)
+      if (copy_cycle[r][i] >= from)
+        return copy_cycle[r][i];
+    return -1;
+  endfunction
+
+  task automatic wait_copy_after(int r, longint from, int limit, output longint found);
+    found = -1;
+    for (int waited = 0; waited < limit && found < 0; waited++) begin
+      ring_cycles(1);
+      found = first_copy_after(r, from);
+    end
+    if (found < 0)
+      check_log::error("bench", $sformatf("ring %0d: no snoop copy from cycle %0d within %0d cycles", r, from, limit));
+  endtask
+
+  function automatic int count_lost(int r);
+    int count;
+    count = 0;
+    for (int number = 0; number < 16; number++)
+      count += model.rings[r].mirror_owed[number] && model.rings[r].mirror_age[number] == 3;
+    return count;
+  endfunction
+
+  // The agent keeps one copy's answer. Once the number is freed it sends the stale answer,
+  // which must be discarded, and the next copy with that number gets its own answer.
+  task automatic stale_answer(int r);
+    int number;
+    longint taken;
+    longint freed;
+    longint reused;
+    bit [31:0] lost;
+    bit [31:0] discarded;
+    bit [31:0] merged;
+    ring_slot slot;
+    check_log::note($sformatf("ring %0d: one answer withheld, then sent after its time-out", r));
+    reg_read(lost_address(r), lost, 3'b010, 0);
+    links[r].fill_percent = 60;
+    agents[r].withhold_next = 1;
+    wait_withheld(r, agents[r].withheld_seq.size() + 1);
+    number = agents[r].withheld_seq[$];
+    taken = agents[r].withheld_cycle[$];
+    wait_copies(r, agents[r].accepted_copies + 5);
+    links[r].fill_percent = 0;
+
+    // Let the time-out free the number while the ring carries no copies
+    wait_freed(r, 1, 600);
+    freed = model.rings[r].freed_cycle[$];
+    $display("[%0d] ring %0d: number %0d taken in cycle %0d, freed in cycle %0d (%0d cycles)", cycle, r, number,
+             taken, freed, freed - taken);
+    ring_cycles(20);
+    expect_register(lost_address(r), lost + 1, $sformatf("ANSWERS_LOST(%0d)", r));
+    reg_read(discarded_address(r), discarded, 3'b010, 0);
+
+    // Send the stale answer before the number is used again
+    agents[r].schedule(cycle + 2, {4'(number), 8'h5a});
+    ring_cycles(20);
+    if (first_copy_after(r, freed) >= 0)
+      check_log::error("bench", $sformatf("ring %0d: a copy was made before the stale answer", r));
+    expect_register(discarded_address(r), discarded + 1, $sformatf("PARTIALS_DISCARDED(%0d)", r));
+    expect_register(lost_address(r), lost + 1, $sformatf("ANSWERS_LOST(%0d)", r));
+
+    // The next copy with the number must get its own answer
+    links[r].fill_percent = 60;
+    reused = -1;
+    for (int waited = 0; waited < 400 && reused < 0; waited++) begin
+      ring_cycles(1);
+      for (int i = 0; i < copy_cycle[r].size(); i++)
+        if (copy_cycle[r][i] > freed && copy_seq[r][i] == number) begin
+          reused = copy_cycle[r][i];
+          break;
+        end
+    end
+    ring_cycles(2);
+    slot = null;
+    foreach (model.rings[r].slots[t])
+      if (model.rings[r].slots[t].accepted && model.rings[r].slots[t].accept_cycle == reused)
+        slot = model.rings[r].slots[t];
+    if (reused < 0 || slot == null) begin
+      check_log::error("bench", $sformatf("ring %0d: number %0d not used again", r, number));
+      return;
+    end
+    ring_cycles(20);
+    merged = response_out(r, slot.cycle);
+    $display("[%0d] ring %0d: number %0d used again in cycle %0d, response %h", cycle, r, number, reused, merged);
+    if (!slot.answered || !merged[8 + die] || merged[12])
+      check_log::error("bench", $sformatf("ring %0d: copy that reused number %0d was not merged with its own answer (%h)",
+                                          r, number, merged));
+  endtask
+
+  // An agent stops answering in mid-traffic and recovers. Requests are merged as missed until
+  // the time-out frees its numbers, the count and the capture are read and cleared.
+  task automatic run_timeout();
+    longint oldest;
+    longint newest;
+    longint first;
+    int missed;
+    int copies;
+    start_up(1, 64);
+    timeout_agents();
+    set_fill(60);
+    requester.request_percent = 10;
+    ring_cycles(300);
+
+    check_log::note("ring 0 agent stops answering");
+    agents[0].silent = 1;
+    wait_withheld(0, 16, 400);
+    ring_cycles(20);
+    agents[0].silent = 0;
+    oldest = agents[0].withheld_cycle[0];
+    newest = agents[0].withheld_cycle[15];
+    $display("[%0d] ring 0: 16 copies taken without answer in cycles %0d to %0d, counter held at %0d", cycle, oldest,
+             newest, agents[0].withheld_seq[0]);
+
+    // Copies resume only once the oldest number is freed
+    wait_copy_after(0, newest + 1, 700, first);
+    $display("[%0d] ring 0: first copy after the stop in cycle %0d, %0d cycles after the oldest was taken", cycle,
+             first, first - oldest);
+    if (first >= 0 && first < oldest + 259 + 2)
+      check_log::error("bench", $sformatf("ring 0: copy in cycle %0d, before the oldest number could be freed", first));
+    if (first > newest + 401 + 2 + 20)
+      check_log::error("bench", $sformatf("ring 0: copies held until cycle %0d", first));
+    wait_freed(0, 16 - model.rings[0].freed_cycle.size(), 400);
+    ring_cycles(20);
+    $display("[%0d] ring 0: numbers freed in cycles %0d to %0d, %0d cycles with an answer held by a freeing", cycle,
+             model.rings[0].freed_cycle[0], model.rings[0].freed_cycle[15], held_cycles[0]);
+    if (model.rings[0].freed_cycle[15] - model.rings[0].freed_cycle[0] > 15 + 128)
+      check_log::error("bench", "ring 0: freeings of one tick not in consecutive cycles");
+
+    check_log::note("ring 0 count and capture");
+    expect_register(lost_address(0), 16, "ANSWERS_LOST(0)");
+    expect_register(capture_address(0), {27'b0, 4'(model.rings[0].freed_number[0]), 1'b1}, "ANSWER_CAPTURE(0)");
+    check_register(discarded_address(0));
+    reg_write(capture_address(0), 32'h0);
+    expect_register(capture_address(0), {27'b0, 4'(model.rings[0].freed_number[0]), 1'b1}, "ANSWER_CAPTURE(0)");
+    reg_write(capture_address(0), 32'hffff_fffe);
+    expect_register(capture_address(0), {27'b0, 4'(model.rings[0].freed_number[0]), 1'b1}, "ANSWER_CAPTURE(0)");
+    reg_write(capture_address(0), 32'h1);
+    expect_register(capture_address(0), 0, "ANSWER_CAPTURE(0)");
+    reg_write(lost_address(0), 32'hffff_ffff);
+    expect_register(lost_address(0), 16, "ANSWERS_LOST(0)");
+    expect_register(lost_address(0) + 12'h8, 0, "word 0x188");
+
+    // Merge normally after the time-out
+    check_log::note("ring 0 merges normally");
+    missed = model.rings[0].snoops_missed;
+    copies = agents[0].accepted_copies;
+    ring_cycles(300);
+    if (model.rings[0].snoops_missed != missed || agents[0].accepted_copies < copies + 100)
+      check_log::error("bench", $sformatf("ring 0: %0d requests missed and %0d copies taken after the time-out",
+                                          model.rings[0].snoops_missed - missed, agents[0].accepted_copies - copies));
+
+    stale_answer(1);
+    set_fill(40);
+    ring_cycles(100);
+  endtask
+
+  // Leave 15 copies unanswered on rings 2 and 3 just after a tick, so that they are lost at one
+  // tick and freed in a train of 15 cycles. The sixteenth copy is taken in a chosen cycle and
+  // answered exactly 256 cycles later, inside the train, so its answer waits for ready.
+  task automatic capture_train(output longint lost_tick, output longint taken [4]);
+    longint tick;
+    int offer [4];
+    int base [4];
+    tick = model.rings[2].next_tick(cycle);
+    while (cycle < tick + 2)
+      ring_cycles(1);
+    lost_tick = tick + 3 * 128;
+
+    // Take the sixteenth copy so that its answer is offered in the first and in the 14th cycle of the train
+    offer[2] = 2;
+    offer[3] = 15;
+    for (int r = 2; r < 4; r++) begin
+      taken[r] = lost_tick + offer[r] - 256;
+      base[r] = agents[r].withheld_seq.size();
+      agents[r].withhold_next = 15;
+      agents[r].stall_after_withheld = taken[r] - 1;
+      links[r].fill_percent = 100;
+    end
+    wait_withheld(2, base[2] + 15, 60);
+    wait_withheld(3, base[3] + 15, 60);
+    set_fill(0);
+    ring_cycles(20);
+    for (int r = 2; r < 4; r++)
+      if (agents[r].withheld_cycle[$] >= tick + 128)
+        check_log::error("bench", $sformatf("ring %0d: copies not taken between two ticks", r));
+    for (int r = 2; r < 4; r++)
+      agents[r].answer_after = 256;
+    while (cycle < taken[2] - 30)
+      ring_cycles(1);
+    set_fill(100);
+    while (cycle < taken[3] + 2)
+      ring_cycles(1);
+    set_fill(0);
+    for (int r = 2; r < 4; r++)
+      if (copy_cycle[r][$] != taken[r])
+        check_log::error("bench", $sformatf("ring %0d: sixteenth copy taken in cycle %0d, not %0d", r,
+                                            copy_cycle[r][$], taken[r]));
+  endtask
+
+  // The answer given 256 cycles after its copy waited through freeings, was taken before its own
+  // number could be freed, and was discarded as late
+  task automatic check_answer_at_limit(int r, longint lost_tick, longint taken);
+    int number;
+    longint answered;
+    number = copy_seq[r][$];
+    answered = answer_taken[r][number];
+    $display("[%0d] ring %0d: copy %0d taken in cycle %0d, answer offered in cycle %0d and taken in cycle %0d", cycle,
+             r, number, taken, taken + 256, answered);
+    if (answered <= taken + 256 || answered > lost_tick + 17)
+      check_log::error("bench", $sformatf("ring %0d: answer offered in cycle %0d taken in cycle %0d", r, taken + 256,
+                                          answered));
+    foreach (model.rings[r].freed_number[i])
+      if (model.rings[r].freed_number[i] == number && model.rings[r].freed_since[i] == taken)
+        check_log::error("bench", $sformatf("ring %0d: number %0d freed by the time-out although answered", r,
+                                            number));
+  endtask
+
+  // Freeings in consecutive cycles across a read of ANSWERS_LOST(2) and across a clearing write of
+  // ANSWER_CAPTURE(3). The read shows the cycle in which the ring side takes an access started at a
+  // given offset from the tick, and the clear started at the same offset must keep the number freed
+  // in that cycle, because the capture wins over the clear.
+  task automatic run_timeout_capture();
+    longint lost_tick;
+    longint taken [4];
+    longint start;
+    int sample [2];
+    int first_freed;
+    int count;
+    int held;
+    bit [31:0] value;
+    bit [31:0] discarded [4];
+    start_up(2, 64);
+    timeout_agents();
+    set_fill(40);
+    ring_cycles(200);
+    set_fill(0);
+    ring_cycles(20);
+    count = 0;
+    for (int trial = 0; trial < 4; trial++) begin
+      int offset;
+      offset = (trial < 2) ? 0 : 4;
+      check_log::note($sformatf("train %0d: 15 numbers lost on rings 2 and 3, %s at offset %0d", trial,
+                                trial % 2 ? "clear of ANSWER_CAPTURE(3)" : "read of ANSWERS_LOST(2)", offset));
+      for (int r = 2; r < 4; r++)
+        reg_read(discarded_address(r), discarded[r], 3'b010, 0);
+      capture_train(lost_tick, taken);
+      if (count_lost(2) != 0 || count_lost(3) != 0)
+        check_log::error("bench", "rings 2 and 3: numbers lost before their tick");
+      first_freed = model.rings[3].freed_cycle.size();
+      held = held_cycles[2] + held_cycles[3];
+      while (cycle < lost_tick + offset)
+        ring_cycles(1);
+      start = cycle;
+      if (trial % 2 == 0) begin
+        reg_read(lost_address(2), value, 3'b010, 0);
+        sample[trial / 2] = int'(value) - count;
+        $display("[%0d] ANSWERS_LOST(2) read %0d in an access started in cycle %0d, so taken in cycle %0d", cycle,
+                 value, start, lost_tick + 2 + sample[trial / 2]);
+        if (value - count < 1 || value - count > 14)
+          check_log::error("bench", $sformatf("read of ANSWERS_LOST(2) at offset %0d not inside the train", offset));
+      end else begin
+        int kept;
+        int expected;
+        reg_write(capture_address(3), 32'h1);
+        ring_cycles(20);
+        reg_read(capture_address(3), value, 3'b010, 0);
+        expected = sample[trial / 2];
+        kept = -1;
+        for (int i = first_freed; i < model.rings[3].freed_cycle.size(); i++)
+          if (value[0] && model.rings[3].freed_number[i] == int'(value[4:1]))
+            kept = int'(model.rings[3].freed_cycle[i] - lost_tick - 2);
+        $display("[%0d] ANSWER_CAPTURE(3) reads %h after a clear started in cycle %0d: freeing %0d of the train kept, %0d expected",
+                 cycle, value, start, kept, expected);
+        if (kept != expected)
+          check_log::error("bench", $sformatf("clear of ANSWER_CAPTURE(3) kept freeing %0d of the train, not %0d (the one in its cycle)",
+                                              kept, expected));
+      end
+      ring_cycles(30);
+      count += 15;
+      for (int r = 2; r < 4; r++)
+        check_answer_at_limit(r, lost_tick, taken[r]);
+      $display("[%0d] rings 2 and 3: %0d cycles with an answer held by a freeing", cycle,
+               held_cycles[2] + held_cycles[3] - held);
+      expect_register(lost_address(2), count, "ANSWERS_LOST(2)");
+      expect_register(lost_address(3), count, "ANSWERS_LOST(3)");
+      for (int r = 2; r < 4; r++)
+        expect_register(discarded_address(r), discarded[r] + 1, $sformatf("PARTIALS_DISCARDED(%0d)", r));
+    end
+    if (sample[1] - sample[0] != 4)
+      check_log::error("bench", $sformatf("reads at offsets 0 and 4 taken %0d cycles apart", sample[1] - sample[0]));
+    set_fill(40);
+    ring_cycles(200);
+  endtask
+
+  // Withhold all 16 numbers between two ticks. They are lost at one tick and freed one per
+  // cycle from the lowest, so the copy of the oldest number shows the order.
+  task automatic wrap_ring(int r, output longint expected, output longint lost_tick);
+    longint tick;
+    int oldest;
+    tick = model.rings[r].next_tick(cycle);
+    while (cycle < tick + 2)
+      ring_cycles(1);
+    links[r].fill_percent = 100;
+    agents[r].silent = 1;
+    wait_withheld(r, 16, 100);
+    links[r].fill_percent = 0;
+    agents[r].silent = 0;
+    oldest = agents[r].withheld_seq[0];
+    if (agents[r].withheld_cycle[15] >= tick + 128)
+      check_log::error("bench", $sformatf("ring %0d: copies not taken between two ticks", r));
+    lost_tick = tick + 3 * 128;
+    expected = lost_tick + 2 + oldest + 2;
+    $display("[%0d] ring %0d: 16 copies taken in cycles %0d to %0d, numbers lost at the tick of cycle %0d, oldest %0d",
+             cycle, r, agents[r].withheld_cycle[0], agents[r].withheld_cycle[15], lost_tick, oldest);
+  endtask
+
+  task automatic run_timeout_wrap();
+    longint expected [4];
+    longint lost_tick [4];
+    longint first;
+    int cancelled;
+    int rank;
+    int lowest;
+    start_up(3, 64);
+    timeout_agents();
+    set_fill(50);
+    ring_cycles(200 + $urandom_range(0, 40));
+    set_fill(0);
+    ring_cycles(20);
+
+    check_log::note("16 numbers owed on rings 0 and 1");
+    wrap_ring(0, expected[0], lost_tick[0]);
+    ring_cycles(7);
+    wrap_ring(1, expected[1], lost_tick[1]);
+
+    // On ring 1 the agent offers, in the first freeing cycle, the answer of a lost number that the
+    // train has not reached. The offer breaks the 256-cycle limit on purpose. Its number is skipped,
+    // and the answer waits for the train to end and frees it itself.
+    cancelled = (agents[1].withheld_seq[0] + 8) % 16;
+    if (cancelled == 0)
+      cancelled = (agents[1].withheld_seq[0] + 9) % 16;
+    late_answer_allowed[1] = 1;
+    agents[1].offer_seq = 4'(cancelled);
+    agents[1].offer_answer = 8'h3c;
+    agents[1].offer_from = lost_tick[1] + 2;
+    rank = 0;
+    for (int number = 0; number < agents[1].withheld_seq[0]; number++)
+      if (number != cancelled)
+        rank++;
+    expected[1] = lost_tick[1] + 2 + rank + 2;
+
+    // Traffic returns before the loss
+    set_fill(100);
+    for (int r = 0; r < 2; r++) begin
+      wait_copy_after(r, agents[r].withheld_cycle[15] + 1, 600, first);
+      $display("[%0d] ring %0d: first copy after the wrap in cycle %0d, expected %0d", cycle, r, first, expected[r]);
+      if (first != expected[r])
+        check_log::error("bench", $sformatf("ring %0d: first copy in cycle %0d, expected %0d", r, first, expected[r]));
+    end
+    ring_cycles(60);
+    late_answer_allowed[1] = 0;
+    $display("[%0d] ring 1: answer of lost number %0d offered in cycle %0d, taken in cycle %0d", cycle, cancelled,
+             lost_tick[1] + 2, agents[1].offer_taken);
+    if (agents[1].offer_taken != lost_tick[1] + 17)
+      check_log::error("bench", $sformatf("ring 1: answer of number %0d taken in cycle %0d, expected %0d after the train",
+                                          cancelled, agents[1].offer_taken, lost_tick[1] + 17));
+    foreach (model.rings[1].freed_number[i])
+      if (model.rings[1].freed_number[i] == cancelled)
+        check_log::error("bench", $sformatf("ring 1: number %0d freed by the time-out while its answer was offered",
+                                            cancelled));
+    set_fill(40);
+    ring_cycles(100);
+
+    check_log::note("counts after the wrap");
+    expect_register(lost_address(0), 16, "ANSWERS_LOST(0)");
+    expect_register(capture_address(0), 32'h1, "ANSWER_CAPTURE(0)");
+    expect_register(lost_address(1), 15, "ANSWERS_LOST(1)");
+    lowest = (cancelled == 0) ? 1 : 0;
+    expect_register(capture_address(1), {27'b0, 4'(lowest), 1'b1}, "ANSWER_CAPTURE(1)");
+    check_register(discarded_address(0));
+    check_register(discarded_address(1));
+  endtask
+
+  // A copy taken in a chosen cycle and never answered, with every slot of the ring full so
+  // that the copy after the freeing shows its cycle
+  task automatic bound_case(int r, longint taken, int expected);
+    longint first;
+    int freed;
+    agents[r].stall_from = cycle + 2;
+    agents[r].stall_to = taken - 1;
+    while (cycle < taken - 3)
+      ring_cycles(1);
+    agents[r].withhold_next = 1;
+    wait_withheld(r, agents[r].withheld_seq.size() + 1, 20);
+    if (agents[r].withheld_cycle[$] != taken)
+      check_log::error("bench", $sformatf("ring %0d: copy taken in cycle %0d, not %0d", r, agents[r].withheld_cycle[$],
+                                          taken));
+    wait_copy_after(r, taken + 30, 600, first);
+    freed = int'(first - 2 - agents[r].withheld_cycle[$]);
+    $display("[%0d] ring %0d: copy taken in cycle %0d (next tick %0d), freed %0d cycles later, expected %0d", cycle,
+             r, taken, model.rings[r].next_tick(taken), freed, expected);
+    if (freed < 259 || freed > 386 || (expected > 0 && freed != expected))
+      check_log::error("bench", $sformatf("ring %0d: number freed %0d cycles after its copy was taken", r, freed));
+  endtask
+
+  // The bound of the time-out, and time-outs on a disabled and a draining ring
+  task automatic run_timeout_bound();
+    longint tick;
+    start_up(0, 64);
+    timeout_agents();
+    set_fill(30);
+    links[0].fill_percent = 100;
+    ring_cycles(100);
+
+    check_log::note("ring 0 time-out bound");
+    tick = model.rings[0].next_tick(cycle + 40);
+    bound_case(0, tick, 386);
+    tick = model.rings[0].next_tick(cycle + 40);
+    bound_case(0, tick - 1, 259);
+    tick = model.rings[0].next_tick(cycle + 40);
+    bound_case(0, tick + 50, 386 - 50);
+
+    // Withhold one answer on rings 2 and 3, then disable both and re-enable ring 3 with a long drain
+    check_log::note("time-outs on a disabled and a draining ring");
+    for (int r = 2; r < 4; r++) begin
+      links[r].fill_percent = 60;
+      agents[r].withhold_next = 1;
+    end
+    wait_withheld(2, 1);
+    wait_withheld(3, 1);
+    links[2].fill_percent = 30;
+    reg_write(CONTROL, {20'b0, 4'b0011, 6'b0, die});
+    reg_write(DRAIN_CYCLES, 800);
+    reg_write(CONTROL, {20'b0, 4'b1011, 6'b0, die});
+    ring_cycles(20);
+    check_register(STATUS);
+    for (int waited = 0; waited < 600 && (model.rings[2].freed_cycle.size() == 0 ||
+                                          model.rings[3].freed_cycle.size() == 0); waited++)
+      ring_cycles(1);
+    if (model.rings[2].freed_cycle.size() != 1 || model.rings[3].freed_cycle.size() != 1)
+      check_log::error("bench", "rings 2 and 3: withheld numbers not freed");
+    else if (model.rings[3].drain_state(model.rings[3].freed_cycle[0]) != 1)
+      check_log::error("bench", "ring 3 was not draining at its time-out");
+    ring_cycles(20);
+    check_register(STATUS);
+    expect_register(lost_address(2), 1, "ANSWERS_LOST(2)");
+    expect_register(capture_address(2), {27'b0, 4'(agents[2].withheld_seq[0]), 1'b1}, "ANSWER_CAPTURE(2)");
+    expect_register(lost_address(3), 1, "ANSWERS_LOST(3)");
+    expect_register(capture_address(3), {27'b0, 4'(agents[3].withheld_seq[0]), 1'b1}, "ANSWER_CAPTURE(3)");
+    reg_write(DRAIN_CYCLES, 64);
+    reg_write(CONTROL, {20'b0, 4'b1111, 6'b0, die});
+    ring_cycles(300);
+  endtask
+
+  // Each reset alone in the middle of a time-out
+  task automatic run_timeout_resets();
+    bit [31:0] rdata;
+    int result;
+    int copies;
+    longint lost_tick;
+    longint asserted;
+    start_up(1, 64);
+    timeout_agents();
+    set_fill(50);
+    ring_cycles(200);
+
+    // Ring reset while 16 numbers age on ring 3
+    check_log::note("ring reset in the middle of a time-out");
+    agents[3].silent = 1;
+    wait_withheld(3, 16, 200);
+    agents[3].silent = 0;
+    ring_cycles(200);
+    $display("[%0d] ring 3: %0d numbers owed, oldest age %0d", cycle, model.rings[3].owed_in_mirror(),
+             model.rings[3].mirror_age[agents[3].withheld_seq[0]]);
+    fork
+      pulse_ring_reset(16);
+      begin
+        @(posedge ring_clk iff ring_rst_n === 1'b0);
+        @(posedge ring_clk iff ring_rst_n === 1'b1);
+        access_after_reset();
+      end
+    join
+    ring_cycles(20);
+    expect_register(lost_address(3), 0, "ANSWERS_LOST(3)");
+    expect_register(capture_address(3), 0, "ANSWER_CAPTURE(3)");
+    configure(1, 4'hf, 64);
+    copies = agents[3].accepted_copies;
+    ring_cycles(500);
+    expect_register(lost_address(3), 0, "ANSWERS_LOST(3)");
+    if (agents[3].accepted_copies < copies + 100)
+      check_log::error("bench", $sformatf("ring 3: only %0d copies after the ring reset", agents[3].accepted_copies - copies));
+
+    // Fabric reset across the freeing of one number on ring 1
+    check_log::note("fabric reset in the middle of a time-out");
+    agents[1].withhold_next = 1;
+    wait_withheld(1, 1);
+    lost_tick = model.rings[1].loss_tick(agents[1].withheld_seq[0], cycle);
+    while (cycle < lost_tick - 40)
+      ring_cycles(1);
+    links[1].fill_percent = 0;
+    while (cycle < lost_tick - 6)
+      ring_cycles(1);
+    asserted = cycle;
+    pulse_fab_reset(8);
+    if (model.rings[1].freed_cycle.size() != 1 || model.rings[1].freed_cycle[0] < asserted ||
+        model.rings[1].freed_cycle[0] > cycle)
+      check_log::error("bench", "ring 1: the freeing did not fall inside the fabric reset");
+
+    // Read the count in the first cycle that the slave takes
+    @(posedge fab_clk);
+    u_ahb.access(lost_address(1), 0, 3'b010, 32'h0, 2'b10, rdata, result);
+    $display("[%0d] first access after the fabric reset: ANSWERS_LOST(1) reads %h (%s)", cycle, rdata,
+             result ? "ERROR" : "OKAY");
+    if (result != 0 || rdata != 1)
+      check_log::error("ahb", $sformatf("ANSWERS_LOST(1) read %h (%s) in the first access after the fabric reset",
+                                        rdata, result ? "ERROR" : "OKAY"));
+    expect_register(capture_address(1), {27'b0, 4'(agents[1].withheld_seq[0]), 1'b1}, "ANSWER_CAPTURE(1)");
+    set_fill(40);
+    ring_cycles(200);
+  endtask
+
   // Drain, compare every register and print the verdict
   task automatic finish_run();
     quiesce();
@@ -1925,6 +2587,10 @@
                model.rings[r].snoops_missed, model.rings[r].partials_discarded, model.rings[r].orphans,
                model.rings[r].parity_errors);
     end
+    for (int r = 0; r < 4; r++)
+      if (freeing_cycles[r] > 0)
+        $display("ring %0d: %0d freeing cycles, %0d cycles with an answer held by a freeing, %0d numbers freed", r,
+                 freeing_cycles[r], held_cycles[r], model.rings[r].freed_cycle.size());
     $display("run %s: %0d cycles, %0d requests, %0d completions, %0d register accesses, %0d mismatches", test_name,
              cycle, requester.accepted_count, model.completions_seen, u_ahb.transfers, check_log::errors);
     if (check_log::errors == 0)
@@ -1953,6 +2619,18 @@
       "fabric_reset":  run_fabric_reset();
       "both_resets":   run_both_resets();
       "random":        run_random();
+      "timeout":       run_timeout();
+      "timeout_capture": run_timeout_capture();
+      "timeout_wrap":  run_timeout_wrap();
+      "timeout_bound": run_timeout_bound();
+      "timeout_resets": run_timeout_resets();
+      "timeout_all": begin
+        run_timeout();
+        run_timeout_capture();
+        run_timeout_wrap();
+        run_timeout_bound();
+        run_timeout_resets();
+      end
       default: begin
         $display("unknown test %s", test_name);
         $display("BENCH FAIL");
diff -ruN a/tb/snoop_agent.sv b/tb/snoop_agent.sv
--- a/tb/snoop_agent.sv
+++ b/tb/snoop_agent.sv
@@ -18,6 +18,28 @@
   int     delay_max;
   int     missing_release;
 
+  // Copies never answered, as an agent that hangs leaves them
+  bit     silent;
+  int     withhold_next;
+  int     withheld_seq[$];
+  longint withheld_cycle[$];
+
+  // One answer with a number of the bench's choice, offered from a chosen cycle until taken
+  longint offer_from;
+  bit [3:0] offer_seq;
+  bit [7:0] offer_answer;
+  longint offer_taken;
+  bit     offering;
+
+  // Cycles after its transfer at which the next copy is answered, or -1
+  int     answer_after;
+
+  // Last cycle of a ready stall that starts after the last copy of withhold_next, or -1
+  longint stall_after_withheld;
+
+  // An answer offered and not yet taken is offered again unchanged
+  bit     holding;
+
   // Answers waiting for the port, by cycle
   longint answer_cycle[$];
   bit [11:0] answer_data[$];
@@ -46,6 +68,16 @@
     early_percent = 0;
     delay_max = 3;
     missing_release = 60;
+    silent = 0;
+    withhold_next = 0;
+    offer_from = -1;
+    offer_seq = 0;
+    offer_answer = 0;
+    offer_taken = -1;
+    offering = 0;
+    answer_after = -1;
+    stall_after_withheld = -1;
+    holding = 0;
     last_seq = 0;
     accepted_copies = 0;
     answers_sent = 0;
@@ -55,6 +87,12 @@
   function void reset();
     answer_cycle.delete();
     answer_data.delete();
+    withheld_seq.delete();
+    withheld_cycle.delete();
+    offer_from = -1;
+    offering = 0;
+    answer_after = -1;
+    holding = 0;
     early_pending = 0;
     ready_now = 0;
     valid_now = 0;
@@ -83,6 +121,25 @@
       last_seq = seq;
       return;
     end
+    if (silent || withhold_next > 0) begin
+      if (withhold_next == 1 && stall_after_withheld >= 0) begin
+        stall_from = c + 1;
+        stall_to = stall_after_withheld;
+        stall_after_withheld = -1;
+      end
+      if (withhold_next > 0)
+        withhold_next--;
+      withheld_seq.push_back(seq);
+      withheld_cycle.push_back(c);
+      last_seq = seq;
+      return;
+    end
+    if (answer_after >= 0) begin
+      schedule(c + answer_after, {4'(seq), answer});
+      answer_after = -1;
+      last_seq = seq;
+      return;
+    end
     roll = $urandom_range(0, 99);
     if (roll < late_percent) begin
       schedule(window_end + $urandom_range(1, 6), {4'(seq), answer});
@@ -111,9 +168,12 @@
     ready_now = $urandom_range(0, 99) < ready_percent;
     if (c >= stall_from && c <= stall_to)
       ready_now = 0;
+    if (holding)
+      return;
 
     // Answer a waiting copy in the cycle it is taken
     early_pending = 0;
+    offering = 0;
     if (copy_waiting && !ready_now && early_percent > 0 && $urandom_range(0, 99) < early_percent &&
         !(c >= stall_from && c <= stall_to)) begin
       ready_now = 1;
@@ -124,6 +184,10 @@
     if (early_pending) begin
       valid_now = 1;
       data_now = early_data;
+    end else if (offer_from >= 0 && c >= offer_from) begin
+      offering = 1;
+      valid_now = 1;
+      data_now = {offer_seq, offer_answer};
     end else if (answer_cycle.size() > 0 && answer_cycle[0] <= c) begin
       valid_now = 1;
       data_now = answer_data[0];
@@ -133,7 +197,8 @@
     end
   endfunction
 
-  function void partial_done(bit transferred);
+  function void partial_done(bit transferred, longint c);
+    holding = valid_now && !transferred;
     if (!transferred)
       return;
     answers_sent++;
@@ -141,6 +206,12 @@
       early_pending = 0;
       return;
     end
+    if (offering) begin
+      offering = 0;
+      offer_from = -1;
+      offer_taken = c;
+      return;
+    end
     if (answer_cycle.size() > 0) begin
       void'(answer_cycle.pop_front());
       void'(answer_data.pop_front());
