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
  TIMEOUT : true;                 -- the top hands a lost number to the partition as a late answer
  FREE_CHECKS_OWED : true;        -- a freeing hands in nothing when the mirror no longer shows the number owed
  FREE_SKIPS_CURRENT : true;      -- the next freeing is never the number being freed in this cycle
  FREE_SKIPS_OFFERED : true;      -- nor the number whose answer the agent offers in this cycle
  MIRROR_SEES_ANSWERS : true;     -- the mirror clears at every answer into the partition, not only at a freeing
  MIRROR_CLEAR_WINS : true;       -- a transfer and an answer with one number in one cycle leave it clear
  TICK_SKIPS_TRANSFER : true;     -- a tick in the cycle of the snoop transfer does not age the number
  PRESENTED_HOLDS_NUMBER : true;  -- the number of the presented copy is not given to a new copy
  HELD_HOLDS_NUMBER : true;       -- the number of an answer held for its merge is not given to a new copy
  STALE_BEFORE_REUSE : true;      -- the agent may answer past its bound, while no newer copy has its number
  STALE_WHEN_READY : true;        -- and only in a cycle in which partialR_ready is high
  STALE_WHILE_OWED : true;        -- or while its number is owed and not being freed in this cycle
  CHECK_MIRROR : true;            -- the mirror equals the owed bits in every state

  -- A number is lost at the latest at the end of the tick LOST_AGE tick periods after its transfer. Its freeing
  -- is chosen in the next cycle and made in the one after, and each lower number lost at that tick is freed
  -- first, one per cycle.
  FREE_BOUND : LOST_AGE * TICK_PERIOD + 1 + NUMBERS;

  QUEUE_DEPTH : WINDOW_END - 2;
  LAST_WAITING : WINDOW_END - 1;
  MERGE : WINDOW_END + 1;
  NO_SLOT : 0;
  PAST : MERGE + 1;
  EXPIRED : AGENT_LATENCY + 1;
  TRANSFERRED : AGENT_COPIES;
  SILENT : AGENT_COPIES + 1;

type
  number_t : 0..NUMBERS - 1;
  stage_t : 2..MERGE;

  -- A copy is named by the stage of its request while that request is still to be merged. The name is ghost state,
  -- and a copy past its merge, or the top's freeing, can never match a request.
  slot_t : 0..PAST;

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
    offered : boolean;
  end;

var
  stage : array [stage_t] of copy_t;
  presented : presented_t;
  next_number : number_t;
  owed : array [number_t] of boolean;
  window_open : array [number_t] of boolean;
  held : array [number_t] of boolean;
  held_slot : array [number_t] of slot_t;
  mirror : array [number_t] of boolean;
  age : array [number_t] of 0..LOST_AGE;
  tick_count : 0..TICK_PERIOD - 1;
  free_now : boolean;
  free_sequence : number_t;
  taken : array [0..AGENT_COPIES - 1] of taken_t;
  owed_cycles : array [number_t] of 1..FREE_BOUND;

function later(slot : slot_t) : slot_t;
begin
  if slot = NO_SLOT | slot = PAST then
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

-- The agent may start to offer the answer of any copy it took up to its bound. Past the bound it may offer one only
-- while no newer copy has been taken with that number, including in this very cycle. Such an answer must go in at
-- once, because a newer copy can take the number while it waits for partialR_ready. It may also wait while its
-- number is still owed and not being freed, because the top then never chooses that number.
function may_answer(i : 0..AGENT_COPIES - 1; ready : boolean) : boolean;
begin
  if !taken[i].valid then
    return false;
  elsif taken[i].age <= AGENT_LATENCY then
    return true;
  elsif !STALE_BEFORE_REUSE | taken[i].superseded then
    return false;
  elsif ready & presented.number = taken[i].number then
    return false;
  elsif !free_now | !STALE_WHEN_READY then
    return true;
  end;
  return STALE_WHILE_OWED & owed[taken[i].number] & free_sequence != taken[i].number;
end;

-- An answer offered while partialR_ready is low stays offered, unchanged, until it is taken. It may then go in
-- past the agent's bound.
function agent_allowed(ready : boolean; answer : 0..SILENT; keep : boolean) : boolean;
var
  room : 0..AGENT_COPIES + 1;
begin
  if ready & !presented.valid then
    return false;
  end;
  for i : 0..AGENT_COPIES - 1 do
    if taken[i].valid then
      if taken[i].offered & answer != i then
        return false;
      end;
    end;
  end;
  if answer < AGENT_COPIES then
    if !taken[answer].valid then
      return false;
    elsif !taken[answer].offered & !may_answer(answer, ready) then
      return false;
    end;
  elsif answer = TRANSFERRED then
    if !ready | keep then
      return false;
    end;
  end;

  -- Keep room for a copy taken to answer later, or answered while partialR_ready is low
  room := AGENT_COPIES - taken_count();
  if answer < AGENT_COPIES & !free_now then
    room := room + 1;
  end;
  if keep then
    return ready & room > 0;
  elsif answer = TRANSFERRED & free_now then
    return room > 0;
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
  old_mirror : array [number_t] of boolean;
  queued : 0..QUEUE_DEPTH + 1;
  busy : boolean;
  copy_made : boolean;
  output_free : boolean;
  oldest : 0..LAST_WAITING;
  transfer : boolean;
  freeing : boolean;
  free_next : boolean;
  free_next_sequence : number_t;
  partial_valid : boolean;
  partial_number : number_t;
  partial_slot : slot_t;
  offered : boolean;
  offered_number : number_t;
  accepted : boolean;
  tick : boolean;
  merged : number_t;
  setting : boolean;
  clearing : boolean;
  last : 0..AGENT_COPIES;
begin
  old_stage := stage;
  old_presented := presented;
  old_owed := owed;
  old_mirror := mirror;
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

  -- Find the answer that the agent offers, whether or not it goes in
  offered := false;
  if answer < AGENT_COPIES then
    offered := true;
    offered_number := taken[answer].number;
  elsif answer = TRANSFERRED then
    offered := true;
    offered_number := presented.number;
  end;

  -- Hand in the number chosen in the cycle before, or take the agent's answer. partialR_ready is low in a
  -- freeing cycle, so the agent's answer then waits.
  transfer := ready;
  freeing := free_now;
  partial_valid := false;
  if freeing then
    partial_valid := mirror[free_sequence] | !FREE_CHECKS_OWED;
    partial_number := free_sequence;
    partial_slot := NO_SLOT;
  elsif answer < AGENT_COPIES then
    partial_valid := true;
    partial_number := taken[answer].number;
    partial_slot := taken[answer].slot;
  elsif answer = TRANSFERRED then
    partial_valid := true;
    partial_number := presented.number;
    partial_slot := presented.slot;
  end;

  -- ANSWERS_LOST counts every freeing handed in, so it must free an owed number. An answer in the cycle before
  -- may have freed it already.
  if freeing & partial_valid then
    assert owed[partial_number] "freeing counted for a number that is not owed";
  end;

  -- Choose the next freeing, the lowest lost number other than the one freed now and the one offered now
  free_next := false;
  for n : number_t do
    if !free_next & mirror[n] then
      if age[n] = LOST_AGE
         & !(FREE_SKIPS_CURRENT & freeing & partial_number = n)
         & !(FREE_SKIPS_OFFERED & offered & offered_number = n) then
        free_next := true;
        free_next_sequence := n;
      end;
    end;
  end;

  -- Judge the answer by its number
  accepted := false;
  if partial_valid then
    if window_open[partial_number] then
      accepted := owed[partial_number] | (transfer & presented.number = partial_number);
    end;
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

  -- Set and clear the mirror
  for n : number_t do
    setting := transfer & old_presented.number = n;
    clearing := partial_valid & partial_number = n & (MIRROR_SEES_ANSWERS | freeing);
    if MIRROR_CLEAR_WINS then
      mirror[n] := (old_mirror[n] | setting) & !clearing;
    else
      mirror[n] := (old_mirror[n] & !clearing) | setting;
    end;
  end;

  -- Age the mirrored numbers at the tick
  for n : number_t do
    if !mirror[n] then
      undefine age[n];
    elsif transfer & old_presented.number = n then
      if tick & !TICK_SKIPS_TRANSFER then
        age[n] := 1;
      else
        age[n] := 0;
      end;
    elsif tick & age[n] < LOST_AGE then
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
    if freeing then
      taken[answer].offered := true;
    else
      drop_taken(taken[answer]);
    end;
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
      if taken[i].age = EXPIRED & (taken[i].superseded | !STALE_BEFORE_REUSE) & !taken[i].offered then
        drop_taken(taken[i]);
      end;
    end;
  end;
  compact_taken(taken);
  if keep | (answer = TRANSFERRED & freeing) then
    last := taken_count();
    taken[last].valid := true;
    taken[last].number := old_presented.number;
    taken[last].slot := later(old_presented.slot);
    taken[last].age := 1;
    taken[last].superseded := false;
    taken[last].offered := !keep;
  end;

  -- Register the next freeing
  free_now := TIMEOUT & free_next;
  if free_now then
    free_sequence := free_next_sequence;
  else
    undefine free_sequence;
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
    mirror[n] := false;
    undefine age[n];
    undefine owed_cycles[n];
  end;
  tick_count := 0;
  free_now := false;
  undefine free_sequence;
  for i : 0..AGENT_COPIES - 1 do
    drop_taken(taken[i]);
  end;
end;

invariant "mirror matches the owed bits"
  !CHECK_MIRROR | forall n : number_t do mirror[n] = owed[n] end;

liveness "every number free"
  !presented.valid & forall n : number_t do !owed[n] & !held[n] end;
