-- Ring stop pipeline model

const
  ENTRIES : 2;
  LINES : 3;
  PRIORITY_MAX : 1;
  TRAIL : 3;
  ROUND_TRIP : 7;
  DRAIN_CYCLES : 7;
  LOCAL_DIE : 1;
  FOREIGN_DIE : 2;

  -- Rule variants. make model runs these values, and Protocol models (Variants) gives what the others show.
  SEARCH_SEES_NEW_ENTRY : true;   -- the snoop in the next slot finds an entry allocated in this cycle
  HEAD_SEES_NEW_ENTRY : true;     -- the head check sees an entry allocated in the previous cycle
  WRITE_BANK_RULE : true;         -- allocation avoids the bank that takes a response write-back
  RETURNED_RETRY : true;          -- a returned entry retries foreign hits
  WINDOW_YIELDS : true;           -- a returned entry still waiting for its response is judged as if in flight
  YIELD_REACHES_PORT : true;      -- a yield formed after the grant still clears the completion's success
  RETRIED_LEAVES_SEARCH : true;   -- an entry whose own response carried retry leaves the search
  FREE_AT_TRANSFER : true;        -- an entry is freed when its completion is transferred, not at the grant
  DRAIN_AT_ENABLE : true;         -- the drain starts when the enable is set, not at reset release

  NO_ENTRY : ENTRIES;
  NO_BANK : 2;
  FT : ROUND_TRIP - 1;

type
  index_t : 0..ENTRIES - 1;
  line_t : 0..LINES - 1;
  priority_t : 0..PRIORITY_MAX;
  bank_t : 0..1;
  position_t : 0..ROUND_TRIP - 1;
  die_t : 0..2;
  phase_t : enum { Free, InFlight, Returned, Waiting, Granted };
  verdict_t : enum { Pass, Retry, Win, Lose, Yield };

  -- An own flit carries its entry and the retry merged so far into its trailing response.
  flit_t : record
    valid : boolean;
    die : die_t;
    line : line_t;
    priority : priority_t;
    index : index_t;
    conflict : boolean;
    stale : boolean;
  end;

  -- The verdict is formed from the table as the search saw it and applied one cycle later.
  probe_t : record
    verdict : verdict_t;
    index : index_t;
  end;

  entry_t : record
    phase : phase_t;
    line : line_t;
    priority : priority_t;
    bank : bank_t;
    written : boolean;
    conflict : boolean;
  end;

  trailing_t : record
    valid : boolean;
    index : index_t;
    conflict : boolean;
  end;

  port_t : record
    valid : boolean;
    index : index_t;
    line : line_t;
    success : boolean;
  end;

  foreign_t : record
    phase : phase_t;
    die : die_t;
    line : line_t;
    priority : priority_t;
    countdown : 0..TRAIL;
    conflict : boolean;
  end;

  head_t : record
    valid : boolean;
    line : line_t;
    priority : priority_t;
  end;

var
  ring : array [position_t] of flit_t;
  probe : probe_t;
  entry : array [index_t] of entry_t;
  trailing : array [0..TRAIL - 1] of trailing_t;
  port : port_t;
  foreign : foreign_t;
  head : head_t;
  enabled : boolean;
  drain : 0..DRAIN_CYCLES;
  allocated_last : 0..ENTRIES;
  local_saw : array [index_t] of boolean;
  foreign_saw : array [index_t] of boolean;

-- Lines 0 and 1 share a partial tag, and line 2 has its own.
function partial_tag(line : line_t) : 0..1;
begin
  if line = 2 then
    return 1;
  else
    return 0;
  end;
end;

function local_wins(own : priority_t; other : priority_t; other_die : die_t) : boolean;
begin
  return own > other | (own = other & LOCAL_DIE < other_die);
end;

function returned_search(phase : phase_t; conflict : boolean) : boolean;
begin
  switch phase
  case Returned:
    return RETURNED_RETRY;
  case Waiting, Granted:
    return RETURNED_RETRY & (!conflict | !RETRIED_LEAVES_SEARCH);
  else
    return false;
  end;
end;

function searched(row : entry_t) : boolean;
begin
  switch row.phase
  case InFlight:
    return true;
  case Returned:
    return RETURNED_RETRY;
  case Waiting, Granted:
    return returned_search(row.phase, row.conflict);
  else
    return false;
  end;
end;

-- An entry in flight, or returned and still waiting for its response, is judged by line and priority.
function judged(phase : phase_t) : boolean;
begin
  return phase = InFlight | (WINDOW_YIELDS & phase = Returned);
end;

function foreign_searched(stop : foreign_t) : boolean;
begin
  switch stop.phase
  case Returned:
    return RETURNED_RETRY;
  case Waiting:
    return returned_search(stop.phase, stop.conflict);
  else
    return false;
  end;
end;

procedure clear_flit(var flit : flit_t);
begin
  undefine flit;
  flit.valid := false;
end;

procedure free_entry(e : index_t);
begin
  undefine entry[e];
  entry[e].phase := Free;
  local_saw[e] := false;
  foreign_saw[e] := false;
end;

function local_winner(line : line_t) : boolean;
begin
  return (exists e : index_t do
            (entry[e].phase = Waiting | entry[e].phase = Granted)
            & !entry[e].conflict & entry[e].line = line
          end)
       | (port.valid & port.success & port.line = line);
end;

function foreign_winner(line : line_t) : boolean;
begin
  return foreign.phase = Waiting & !foreign.conflict & foreign.line = line;
end;

ruleset ready : boolean do
rule "cycle"
  ready -> port.valid
==>
var
  old_ring : array [position_t] of flit_t;
  old_entry : array [index_t] of entry_t;
  old_probe : probe_t;
  old_foreign : foreign_t;
  flit : flit_t;
  row : entry_t;
  write_bank : 0..NO_BANK;
  allocated : 0..ENTRIES;
  hit_index : 0..ENTRIES;
  hits : 0..ENTRIES;
  blocked : boolean;
  e : 0..ENTRIES;
  pushed : trailing_t;
begin
  old_ring := ring;
  old_entry := entry;
  old_probe := probe;
  old_foreign := foreign;
  allocated := NO_ENTRY;
  undefine pushed;
  pushed.valid := false;

  -- Write the own response back into its row
  write_bank := NO_BANK;
  if trailing[0].valid then
    e := trailing[0].index;
    assert old_entry[e].phase = Returned "own response finds no returned entry";
    entry[e].phase := Waiting;
    entry[e].conflict := old_entry[e].conflict | trailing[0].conflict;
    write_bank := old_entry[e].bank;
  end;

  -- Search, remove an own flit or inject (R1 to R2)
  flit := old_ring[1];
  undefine probe;
  probe.verdict := Pass;
  if enabled then
    if flit.valid & flit.die != LOCAL_DIE then
      hits := 0;
      hit_index := NO_ENTRY;
      for i : index_t do
        if searched(old_entry[i]) & partial_tag(old_entry[i].line) = partial_tag(flit.line)
           & (SEARCH_SEES_NEW_ENTRY | i != allocated_last) then
          hits := hits + 1;
          hit_index := i;
        end;
      end;
      assert hits <= 1 "snoop hits two entries";
      if hits = 1 then
        row := old_entry[hit_index];
        probe.index := hit_index;
        if !judged(row.phase) then
          probe.verdict := Retry;
        elsif !(row.written & row.line = flit.line) then
          probe.verdict := Pass;
        elsif local_wins(row.priority, flit.priority, flit.die) then
          if row.phase = InFlight then
            probe.verdict := Win;
          else
            probe.verdict := Retry;
          end;
        elsif row.phase = InFlight then
          probe.verdict := Lose;
        else
          probe.verdict := Yield;
        end;

        -- Keep the index only where the verdict uses it
        if probe.verdict = Pass | probe.verdict = Retry then
          undefine probe.index;
        end;
      end;
      if allocated_last != NO_ENTRY then
        if partial_tag(old_entry[allocated_last].line) = partial_tag(flit.line) then
          assert hit_index = allocated_last "next slot misses the new entry";
        end;
      end;

    elsif flit.valid & flit.die = LOCAL_DIE then
      if drain = 0 & old_entry[flit.index].phase = InFlight then
        assert !flit.stale "stale flit completes a new entry";
        entry[flit.index].phase := Returned;
        entry[flit.index].conflict := false;
        pushed.valid := true;
        pushed.index := flit.index;
        pushed.conflict := flit.conflict;
      end;
      clear_flit(flit);

    elsif !flit.valid & drain = 0 & head.valid then
      blocked := false;
      for i : index_t do
        if old_entry[i].phase != Free & partial_tag(old_entry[i].line) = partial_tag(head.line)
           & (HEAD_SEES_NEW_ENTRY | i != allocated_last) then
          blocked := true;
        end;
      end;
      e := NO_ENTRY;
      for i : index_t do
        if !blocked & e = NO_ENTRY & old_entry[i].phase = Free then
          e := i;
        end;
      end;
      if e != NO_ENTRY then
        entry[e].phase := InFlight;
        entry[e].line := head.line;
        entry[e].priority := head.priority;
        if WRITE_BANK_RULE & write_bank = 0 then
          entry[e].bank := 1;
        else
          entry[e].bank := 0;
        end;
        -- A write-back in the same bank wins the write port and the new row keeps its old contents.
        entry[e].written := write_bank != entry[e].bank;
        undefine entry[e].conflict;
        local_saw[e] := false;
        foreign_saw[e] := false;
        flit.valid := true;
        flit.die := LOCAL_DIE;
        flit.line := head.line;
        flit.priority := head.priority;
        flit.index := e;
        flit.conflict := false;
        flit.stale := false;
        undefine head;
        head.valid := false;
        allocated := e;
      end;
    end;
  elsif flit.valid & flit.die != LOCAL_DIE then
    -- A disabled stop snoops no agent, so it retries every foreign request
    probe.verdict := Retry;
  end;

  -- Apply the verdict (R2 to R3)
  switch old_probe.verdict
  case Retry, Win:
    assert old_foreign.phase = InFlight "verdict for a foreign request that is not in flight";
    foreign.conflict := true;
  end;

  switch old_probe.verdict
  case Win, Lose:
    local_saw[old_probe.index] := true;
  case Yield:
    e := old_probe.index;
    if old_entry[e].phase != Free then
      entry[e].conflict := true;
    end;
    -- The completion may already be granted, because the last search of the window is judged in the cycle after
    -- the own response arrives.
    if YIELD_REACHES_PORT & port.valid & port.index = e then
      port.success := false;
    end;
  end;

  -- Transfer the completion
  if ready then
    if FREE_AT_TRANSFER then
      free_entry(port.index);
    end;
    undefine port;
    port.valid := false;
  end;

  -- Pass the foreign stops
  ring[0] := old_ring[FT];
  if ring[0].valid & ring[0].die != LOCAL_DIE then
    assert old_foreign.phase = InFlight "foreign flit without its entry";
    foreign.phase := Returned;
    foreign.countdown := TRAIL;
    clear_flit(ring[0]);
  elsif ring[0].valid & ring[0].die = LOCAL_DIE then
    if judged(old_foreign.phase) then
      if old_foreign.line = ring[0].line then
        if old_foreign.phase = InFlight & !ring[0].stale then
          foreign_saw[ring[0].index] := true;
        end;
        if !local_wins(ring[0].priority, old_foreign.priority, old_foreign.die) then
          ring[0].conflict := true;
        elsif old_foreign.phase = Returned then
          foreign.conflict := true;
        end;
      end;
    elsif foreign_searched(old_foreign) then
      if partial_tag(old_foreign.line) = partial_tag(ring[0].line) then
        ring[0].conflict := true;
      end;
    end;
  end;
  if old_foreign.phase = Returned then
    foreign.countdown := old_foreign.countdown - 1;
    if foreign.countdown = 0 then
      foreign.phase := Waiting;
      undefine foreign.countdown;
    end;
  end;

  -- Advance the pipeline
  ring[1] := old_ring[0];
  ring[2] := flit;
  ring[3] := old_ring[2];
  ring[4] := old_ring[3];
  ring[5] := old_ring[4];
  ring[FT] := old_ring[5];
  trailing[0] := trailing[1];
  trailing[1] := trailing[2];
  trailing[2] := pushed;
  allocated_last := allocated;

  if drain > 0 then
    drain := drain - 1;
  end;
end;
end;

-- Completion merge, foreign stops, agent and software, between clock edges

ruleset e : index_t do
  rule "grant"
    entry[e].phase = Waiting & !port.valid
  ==>
  begin
    port.valid := true;
    port.index := e;
    port.line := entry[e].line;
    port.success := !entry[e].conflict;
    if FREE_AT_TRANSFER then
      entry[e].phase := Granted;
    else
      free_entry(e);
    end;
  end;
end;

-- The foreign die loses ties, and a foreign request that wins by priority stands for one that wins a tie.
ruleset line : line_t; priority : priority_t do
  rule "foreign request"
    foreign.phase = Free & !ring[0].valid
  ==>
  begin
    foreign.phase := InFlight;
    foreign.die := FOREIGN_DIE;
    foreign.line := line;
    foreign.priority := priority;
    foreign.conflict := false;
    for i : index_t do
      local_saw[i] := false;
      foreign_saw[i] := false;
    end;
    ring[0].valid := true;
    ring[0].die := FOREIGN_DIE;
    ring[0].line := line;
    ring[0].priority := priority;
  end;

  rule "local request"
    !head.valid
  ==>
  begin
    head.valid := true;
    head.line := line;
    head.priority := priority;
  end;
end;

rule "foreign completion"
  foreign.phase = Waiting
==>
begin
  undefine foreign;
  foreign.phase := Free;
end;

rule "enable"
  !enabled
==>
begin
  enabled := true;
  if DRAIN_AT_ENABLE then
    drain := DRAIN_CYCLES;
  end;
end;

-- A flit from before the reset may be on the ring, for either entry
ruleset stale : 0..ENTRIES do
startstate
begin
  for p : position_t do
    clear_flit(ring[p]);
  end;
  if stale != NO_ENTRY then
    ring[0].valid := true;
    ring[0].die := LOCAL_DIE;
    ring[0].line := 0;
    ring[0].priority := 0;
    ring[0].index := stale;
    ring[0].conflict := false;
    ring[0].stale := true;
  end;
  undefine probe;
  probe.verdict := Pass;
  for e : index_t do
    free_entry(e);
  end;
  for k : 0..TRAIL - 1 do
    undefine trailing[k];
    trailing[k].valid := false;
  end;
  undefine port;
  port.valid := false;
  undefine foreign;
  foreign.phase := Free;
  undefine head;
  head.valid := false;
  enabled := false;
  if DRAIN_AT_ENABLE then
    drain := 0;
  else
    drain := DRAIN_CYCLES;
  end;
  allocated_last := NO_ENTRY;
end;
end;

invariant "one live entry per partial tag"
  forall a : index_t do
    forall b : index_t do
      (a != b & entry[a].phase != Free & entry[b].phase != Free) -> partial_tag(entry[a].line) != partial_tag(entry[b].line)
    end
  end;

invariant "one winner per line"
  forall line : line_t do
    !(local_winner(line) & foreign_winner(line))
  end;

-- Once either flight is over, the stop and the foreign stop agree on whether they met.
invariant "mutual visibility"
  forall e : index_t do
    (entry[e].phase = Returned | entry[e].phase = Waiting | entry[e].phase = Granted
     | foreign.phase = Returned | foreign.phase = Waiting)
    -> local_saw[e] = foreign_saw[e]
  end;

liveness "table drains"
  (forall e : index_t do entry[e].phase = Free end) & !head.valid & foreign.phase = Free;
