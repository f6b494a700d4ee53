-- Snoop answer time-out model

const
  -- The design has 16 numbers, a window that ends in cycle 6, a tick every 128 cycles and an agent bound of two
  -- ticks. The model keeps the order of these times and the bound of two tick periods at a smaller scale.
  NUMBERS : 2;
  WINDOW_END : 4;
  TICK_PERIOD : 4;
  LOST_AGE : 3;
  AGENT_LATENCY : 8;
  AGENT_COPIES : 3;

  -- Rule variants. make model runs these values, and Protocol models (Variants) gives what the others show.
  TIMEOUT : true;                 -- the partition frees a lost number by clearing its owed bit
  LOST_NEEDS_OWED : true;         -- a number is lost only while it is owed, not at age 3 alone
  FREE_SKIPS_CURRENT : true;      -- the next freeing is never the number being freed in this cycle
  FREE_COUNTS_OWED : true;        -- a freeing counts only when it finds the number still owed
  ANSWER_WINS_FREEING : true;     -- and no answer with that number goes in in the same cycle
  TICK_SKIPS_TRANSFER : true;     -- a tick in the cycle of the snoop transfer does not age the number
  PRESENTED_HOLDS_NUMBER : true;  -- the number of the presented copy is not given to a new copy
  HELD_HOLDS_NUMBER : true;       -- the number of an answer held for its merge is not given to a new copy
  STALE_BEFORE_REUSE : true;      -- the agent may answer past its bound, while no newer copy has its number

  -- A number is lost at the latest at the end of the tick LOST_AGE tick periods after its transfer. Its freeing
  -- is chosen in the next cycle and made in the one after, and each lower number lost at that tick is freed
  -- first, one per cycle.
  FREE_BOUND : LOST_AGE * TICK_PERIOD + 1 + NUMBERS;

  QUEUE_DEPTH : WINDOW_END - 2;
  LAST_WAITING : WINDOW_END - 1;
  MERGE : WINDOW_END + 1;
  PAST : MERGE + 1;
  EXPIRED : AGENT_LATENCY + 1;
  TRANSFERRED : AGENT_COPIES;
  SILENT : AGENT_COPIES + 1;

type
  number_t : 0..NUMBERS - 1;
  stage_t : 2..MERGE;

  -- A copy is named by the stage of its request while that request is still to be merged. The name is ghost state,
  -- and a copy past its merge can never match a request.
  slot_t : 2..PAST;

  copy_t : record
    copied : boolean;
    number : number_t;
    waiting : boolean;
    answered : boolean;
  end;

  presented_t : record
    valid : boolean;
    number : number_t;
    slot : slot_t;
  end;

  taken_t : record
    valid : boolean;
    number : number_t;
    slot : slot_t;
    age : 1..EXPIRED;
    superseded : boolean;
  end;

var
  stage : array [stage_t] of copy_t;
  presented : presented_t;
  next_number : number_t;
  owed : array [number_t] of boolean;
  window_open : array [number_t] of boolean;
  held : array [number_t] of boolean;
  held_slot : array [number_t] of slot_t;
  age : array [number_t] of 0..LOST_AGE;
  tick_count : 0..TICK_PERIOD - 1;
  free_now : boolean;
  free_sequence : number_t;
  taken : array [0..AGENT_COPIES - 1] of taken_t;
  owed_cycles : array [number_t] of 1..FREE_BOUND;

  -- Ghost state of the latest copy of each number, cleared at its transfer
  answered : array [number_t] of boolean;
  counted_lost : array [number_t] of boolean;
  freed : array [number_t] of boolean;

function later(slot : slot_t) : slot_t;
begin
  if slot = PAST then
    return slot;
  else
    return slot + 1;
  end;
end;

function taken_count() : 0..AGENT_COPIES;
var
  count : 0..AGENT_COPIES;
begin
  count := 0;
  for i : 0..AGENT_COPIES - 1 do
    if taken[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The agent may answer any copy it took up to its bound. Past the bound it may answer one only while no newer copy
-- has been taken with that number, including in this very cycle.
function may_answer(i : 0..AGENT_COPIES - 1; ready : boolean) : boolean;
begin
  if !taken[i].valid then
    return false;
  elsif taken[i].age <= AGENT_LATENCY then
    return true;
  elsif !STALE_BEFORE_REUSE | taken[i].superseded then
    return false;
  end;
  return !(ready & presented.number = taken[i].number);
end;

function agent_allowed(ready : boolean; answer : 0..SILENT; keep : boolean) : boolean;
var
  room : 0..AGENT_COPIES + 1;
begin
  if ready & !presented.valid then
    return false;
  end;
  if answer < AGENT_COPIES then
    if !may_answer(answer, ready) then
      return false;
    end;
  elsif answer = TRANSFERRED then
    if !ready | keep then
      return false;
    end;
  end;

  -- Keep room for a copy taken to answer later
  if keep then
    room := AGENT_COPIES - taken_count();
    if answer < AGENT_COPIES then
      room := room + 1;
    end;
    return ready & room > 0;
  end;
  return true;
end;

procedure compact_taken(var list : array [0..AGENT_COPIES - 1] of taken_t);
var
  packed : array [0..AGENT_COPIES - 1] of taken_t;
  count : 0..AGENT_COPIES;
begin
  for i : 0..AGENT_COPIES - 1 do
    undefine packed[i];
    packed[i].valid := false;
  end;
  count := 0;
  for i : 0..AGENT_COPIES - 1 do
    if list[i].valid then
      packed[count] := list[i];
      count := count + 1;
    end;
  end;
  list := packed;
end;

procedure drop_taken(var copy : taken_t);
begin
  undefine copy;
  copy.valid := false;
end;

-- One ring clock. due is a foreign request in R1 that asks for a copy, ready the agent's snoopR_ready, answer the
-- copy that the agent answers in this cycle, and keep whether the agent keeps the copy it takes to answer later.
ruleset due : boolean; ready : boolean; answer : 0..SILENT; keep : boolean do
rule "cycle"
  agent_allowed(ready, answer, keep)
==>
var
  old_stage : array [stage_t] of copy_t;
  old_presented : presented_t;
  old_owed : array [number_t] of boolean;
  queued : 0..QUEUE_DEPTH + 1;
  busy : boolean;
  copy_made : boolean;
  output_free : boolean;
  oldest : 0..LAST_WAITING;
  transfer : boolean;
  freeing : boolean;
  answer_freed : boolean;
  counted : boolean;
  lost : boolean;
  free_next : boolean;
  free_next_sequence : number_t;
  partial_valid : boolean;
  partial_number : number_t;
  partial_slot : slot_t;
  accepted : boolean;
  tick : boolean;
  merged : number_t;
  last : 0..AGENT_COPIES;
  live : boolean;
begin
  old_stage := stage;
  old_presented := presented;
  old_owed := owed;
  tick := tick_count = TICK_PERIOD - 1;

  -- Count the queue, the presented copy included
  queued := 0;
  if presented.valid then
    queued := queued + 1;
  end;
  for s := 2 to LAST_WAITING do
    if stage[s].waiting then
      queued := queued + 1;
    end;
  end;

  -- Make a copy only under a free number
  busy := owed[next_number]
        | (HELD_HOLDS_NUMBER & held[next_number])
        | (PRESENTED_HOLDS_NUMBER & presented.valid & presented.number = next_number);
  copy_made := due & queued < QUEUE_DEPTH & !busy;

  -- With 16 numbers the counter cannot come round to a copy still in its window. The check keeps the small sizes
  -- honest.
  if copy_made then
    assert !window_open[next_number] "copy made under a number whose window is open";
  end;

  -- Choose the copy to present next
  output_free := !presented.valid | ready;
  oldest := 0;
  for s := 2 to LAST_WAITING do
    if stage[s].waiting then
      oldest := s;
    end;
  end;
  if oldest = 0 & copy_made then
    oldest := 1;
  end;

  -- Take the agent's answer, which goes in at once
  transfer := ready;
  partial_valid := false;
  if answer < AGENT_COPIES then
    partial_valid := true;
    partial_number := taken[answer].number;
    partial_slot := taken[answer].slot;
  elsif answer = TRANSFERRED then
    partial_valid := true;
    partial_number := presented.number;
    partial_slot := presented.slot;
  end;

  -- Check an answer within the agent's bound against its own copy
  if answer < AGENT_COPIES then
    if taken[answer].age <= AGENT_LATENCY then
      assert !counted_lost[partial_number] "answer within the bound counted lost and discarded";
      assert !taken[answer].superseded & owed[partial_number] "answer within the bound finds its copy not owed";
    end;
  end;

  -- Free the number chosen in the cycle before. The freeing counts in ANSWERS_LOST only when the number is still
  -- owed and its answer does not go in in this cycle.
  freeing := free_now;
  counted := false;
  if freeing then
    answer_freed := partial_valid & partial_number = free_sequence;
    counted := (owed[free_sequence] | !FREE_COUNTS_OWED) & !(ANSWER_WINS_FREEING & answer_freed);
    assert !(transfer & old_presented.number = free_sequence) "freeing clears the next copy of its number";
    assert !freed[free_sequence] "number freed twice";
    if counted then
      assert !answered[free_sequence] & !answer_freed "copy counted both lost and answered";
    else
      assert !owed[free_sequence] | answer_freed "lost copy not counted";
    end;
  end;

  -- Choose the next freeing, the lowest lost number other than the one freed now
  free_next := false;
  for n : number_t do
    lost := false;
    if owed[n] | !LOST_NEEDS_OWED then
      lost := age[n] = LOST_AGE;
    end;
    if !free_next & lost & !(FREE_SKIPS_CURRENT & freeing & free_sequence = n) then
      free_next := true;
      free_next_sequence := n;
    end;
  end;

  -- Judge the answer by its number
  accepted := false;
  if partial_valid then
    if window_open[partial_number] then
      accepted := owed[partial_number] | (transfer & presented.number = partial_number);
    end;
  end;
  if accepted & freeing then
    assert free_sequence != partial_number "answer in its freeing cycle taken in time";
  end;

  -- Merge the request in the last stage
  if old_stage[MERGE].copied then
    merged := old_stage[MERGE].number;
    if held[merged] then
      assert held_slot[merged] = MERGE "answer merged into the request of another copy";
    end;
    if old_stage[MERGE].answered then
      assert held[merged] "answer taken in time is not merged";
    end;
  end;

  -- Update the held answers and close the window
  if accepted then
    held[partial_number] := true;
    held_slot[partial_number] := partial_slot;
  end;
  for n : number_t do
    if held[n] then
      held_slot[n] := later(held_slot[n]);
    end;
  end;
  if old_stage[MERGE].copied then
    held[old_stage[MERGE].number] := false;
    undefine held_slot[old_stage[MERGE].number];
  end;
  if copy_made then
    window_open[next_number] := true;
  end;
  if old_stage[WINDOW_END].copied then
    window_open[old_stage[WINDOW_END].number] := false;
  end;

  -- Set and clear the owed bits
  if transfer then
    owed[old_presented.number] := true;
  end;
  if partial_valid then
    owed[partial_number] := false;
  end;
  if freeing then
    owed[free_sequence] := false;
  end;

  -- Follow the latest copy of each number
  if transfer then
    answered[old_presented.number] := false;
    counted_lost[old_presented.number] := false;
    freed[old_presented.number] := false;
  end;
  if partial_valid then
    answered[partial_number] := true;
  end;
  if freeing then
    freed[free_sequence] := true;
    if counted then
      counted_lost[free_sequence] := true;
    end;
  end;

  -- Age the owed numbers at the tick
  for n : number_t do
    if LOST_NEEDS_OWED & !owed[n] then
      undefine age[n];
    elsif transfer & old_presented.number = n then
      if tick & !TICK_SKIPS_TRANSFER then
        age[n] := 1;
      else
        age[n] := 0;
      end;
    elsif tick & old_owed[n] & age[n] < LOST_AGE then
      age[n] := age[n] + 1;
    end;
  end;

  -- Count the cycles each number stays owed
  for n : number_t do
    if !owed[n] then
      undefine owed_cycles[n];
    elsif !old_owed[n] | (transfer & old_presented.number = n) then
      owed_cycles[n] := 1;
    else
      assert owed_cycles[n] < FREE_BOUND "owed number not freed in time";
      owed_cycles[n] := owed_cycles[n] + 1;
    end;
  end;

  -- Load the presented register
  if output_free then
    undefine presented;
    presented.valid := false;
    if oldest = 1 then
      presented.valid := true;
      presented.number := next_number;
      presented.slot := 2;
    elsif oldest != 0 then
      presented.valid := true;
      presented.number := old_stage[oldest].number;
      presented.slot := oldest + 1;
    end;
  else
    presented.slot := later(presented.slot);
  end;

  -- Advance the stages. A copy still waiting past the last waiting stage is dropped unseen.
  for s := MERGE to 3 by -1 do
    stage[s] := old_stage[s - 1];
    if (s - 1 = oldest & output_free) | s > LAST_WAITING then
      stage[s].waiting := false;
    end;
    if accepted & partial_slot = s - 1 then
      stage[s].answered := true;
    end;
  end;
  undefine stage[2];
  stage[2].copied := copy_made;
  stage[2].answered := false;
  stage[2].waiting := copy_made & !(oldest = 1 & output_free);
  if copy_made then
    stage[2].number := next_number;
    next_number := (next_number + 1) % NUMBERS;
  end;

  -- Update the agent's copies
  if answer < AGENT_COPIES then
    drop_taken(taken[answer]);
  end;
  for i : 0..AGENT_COPIES - 1 do
    if taken[i].valid then
      taken[i].slot := later(taken[i].slot);
      if taken[i].age < EXPIRED then
        taken[i].age := taken[i].age + 1;
      end;
      if transfer & old_presented.number = taken[i].number then
        taken[i].superseded := true;
      end;
      if taken[i].age = EXPIRED & (taken[i].superseded | !STALE_BEFORE_REUSE) then
        drop_taken(taken[i]);
      end;
    end;
  end;
  compact_taken(taken);
  if keep then
    last := taken_count();
    taken[last].valid := true;
    taken[last].number := old_presented.number;
    taken[last].slot := later(old_presented.slot);
    taken[last].age := 1;
    taken[last].superseded := false;
  end;

  -- Register the next freeing
  free_now := TIMEOUT & free_next;
  if free_now then
    free_sequence := free_next_sequence;
  else
    undefine free_sequence;
  end;

  -- Clear the ghost state that no later check can read
  for n : number_t do
    if !owed[n] & !(free_now & free_sequence = n) then
      answered[n] := false;
      if LOST_NEEDS_OWED then
        freed[n] := false;
      end;
    end;
    live := false;
    for i : 0..AGENT_COPIES - 1 do
      if taken[i].valid then
        if taken[i].number = n & taken[i].age <= AGENT_LATENCY & !taken[i].superseded then
          live := true;
        end;
      end;
    end;
    if !live then
      counted_lost[n] := false;
    end;
  end;

  tick_count := (tick_count + 1) % TICK_PERIOD;
end;
end;

startstate
begin
  for s : stage_t do
    undefine stage[s];
    stage[s].copied := false;
    stage[s].waiting := false;
    stage[s].answered := false;
  end;
  undefine presented;
  presented.valid := false;
  next_number := 0;
  for n : number_t do
    owed[n] := false;
    window_open[n] := false;
    held[n] := false;
    undefine held_slot[n];
    if LOST_NEEDS_OWED then
      undefine age[n];
    else
      age[n] := 0;
    end;
    undefine owed_cycles[n];
    answered[n] := false;
    counted_lost[n] := false;
    freed[n] := false;
  end;
  tick_count := 0;
  free_now := false;
  undefine free_sequence;
  for i : 0..AGENT_COPIES - 1 do
    drop_taken(taken[i]);
  end;
end;

liveness "every number free"
  !presented.valid & forall n : number_t do !owed[n] & !held[n] end;
