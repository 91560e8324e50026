const
  WAY_COUNT: 2;
  LINE_COUNT: 3;
  ENTRY_COUNT: 2;

type
  way_id: 0..WAY_COUNT-1;
  line_id: 0..LINE_COUNT-1;
  entry_id: 0..ENTRY_COUNT-1;
  beat_id: 0..1;
  redirect_budget: 0..2;
  phase_id: 0..1;
  sweep_id: 0..2;

  tag_word: record
    valid: boolean;
    line: line_id;
  end;

  data_word: record
    written: boolean;
    line: line_id;
  end;

  tag_output: enum { OUT_NONE, OUT_LOOKUP, OUT_FILL_READ, OUT_FILL_WRITE };

  entry_state: enum { ENTRY_FREE, ENTRY_WAIT, ENTRY_COMPLETE, ENTRY_WRITE };

  fill_entry: record
    state: entry_state;
    line: line_id;
    beat_seen: array [beat_id] of boolean;
    discarded: boolean;
  end;

  burst_step: enum { STEP_READ, STEP_CAPTURE, STEP_INVALIDATE, STEP_DATA, STEP_VALID };

  -- one input per edge besides beats and the next pair
  event_kind: enum { EVENT_NONE, EVENT_HOLD, EVENT_REDIRECT, EVENT_SWEEP };

  -- 0 is no beat, else entry (arrival - 1) / 2 and beat (arrival - 1) % 2
  arrival_id: 0..2*ENTRY_COUNT;

var
  -- cache set
  tag: array [way_id] of tag_word;
  data: array [way_id] of data_word;

  -- owner of the tag macro output this cycle
  tag_out_owner: tag_output;

  -- front
  pair_valid: boolean;
  pair_a: line_id;
  pair_b: line_id;
  pair_conflict: boolean;
  pair_phase: phase_id;
  pair_replayed: boolean;
  replay_wait: boolean;
  miss_valid: boolean;
  miss_a_valid: boolean;
  miss_b_valid: boolean;
  discard_all: boolean;
  sweep: sweep_id;
  redirects_left: redirect_budget;
  sweeps_left: 0..1;

  -- fill unit
  entry: array [entry_id] of fill_entry;
  fill_req: boolean;
  fill_idle_q: boolean;
  burst_entry: entry_id;
  step: burst_step;
  victim: way_id;
  row: array [way_id] of tag_word;
  pointer: way_id;

procedure clear_tag(var word: tag_word);
begin
  word.valid := false;
  undefine word.line;
end;

procedure clear_entry(var target: fill_entry);
begin
  target.state := ENTRY_FREE;
  undefine target.line;
  undefine target.beat_seen;
  undefine target.discarded;
end;

procedure clear_burst();
begin
  fill_req := false;
  undefine burst_entry;
  undefine step;
  undefine victim;
  for w: way_id do
    undefine row[w];
  end;
end;

procedure clear_miss();
begin
  miss_valid := false;
  miss_a_valid := false;
  miss_b_valid := false;
end;

function tag_hit(line: line_id): boolean;
begin
  for w: way_id do
    if tag[w].valid then
      if tag[w].line = line then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function hit_way(line: line_id): way_id;
begin
  for w: way_id do
    if tag[w].valid then
      if tag[w].line = line then
        return w;
      endif;
    endif;
  end;
  error "hit way asked for a line that missed";
end;

function line_in_fill_buffer(line: line_id): boolean;
begin
  for e: entry_id do
    if entry[e].state != ENTRY_FREE then
      if !entry[e].discarded & entry[e].line = line then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function all_entries_free(): boolean;
begin
  for e: entry_id do
    if entry[e].state != ENTRY_FREE then
      return false;
    endif;
  end;
  return true;
end;

-- front view of the fill unit
function fill_idle(): boolean;
begin
  return fill_idle_q & !miss_valid;
end;

function compare_valid(): boolean;
begin
  return pair_valid & sweep = 0 & !replay_wait & tag_out_owner = OUT_LOOKUP;
end;

function data_read(event: event_kind): boolean;
begin
  if event = EVENT_REDIRECT | event = EVENT_SWEEP | !compare_valid() then
    return false;
  endif;
  if pair_phase = 1 then
    return true;
  endif;
  return event != EVENT_HOLD & tag_hit(pair_a) & tag_hit(pair_b);
end;

function loads_new_pair(event: event_kind): boolean;
begin
  if event = EVENT_REDIRECT then
    return true;
  endif;
  return data_read(event) & (!pair_conflict | pair_phase = 1);
end;

-- the front grants only while the stream holds and then keeps granting until fill_req falls
function grant(event: event_kind): boolean;
begin
  if !fill_req | sweep != 0 then
    return false;
  endif;
  return step != STEP_READ | !data_read(event);
end;

procedure check_data(line: line_id);
var
  way: way_id;
begin
  way := hit_way(line);
  assert data[way].written "lookup reads a way that was never written";
  assert data[way].line = line "lookup returns data of another line";
end;

procedure allocate(line: line_id);
begin
  if line_in_fill_buffer(line) then
    return;
  endif;
  for e: entry_id do
    if entry[e].state = ENTRY_FREE then
      entry[e].state := ENTRY_WAIT;
      entry[e].line := line;
      entry[e].discarded := false;
      for b: beat_id do
        entry[e].beat_seen[b] := false;
      end;
      return;
    endif;
  end;
end;

function first_invalid_or_pointer(): way_id;
begin
  for w: way_id do
    if !row[w].valid then
      return w;
    endif;
  end;
  return pointer;
end;

procedure clock_edge(event: event_kind; arrival: arrival_id;
                     next_a: line_id; next_b: line_id; next_conflict: boolean);
var
  granted: boolean;
  reading: boolean;
  loading: boolean;
  missing: boolean;
  hit_a: boolean;
  hit_b: boolean;
  release: boolean;
  old_discard: boolean;
  old_miss_valid: boolean;
  old_miss_a_valid: boolean;
  old_miss_b_valid: boolean;
  old_pair_a: line_id;
  old_pair_b: line_id;
  old_owner: tag_output;
  sweep_write: boolean;
  lookup_read: boolean;
  arrival_entry: entry_id;
  arrival_beat: beat_id;
  started: boolean;
begin
  -- combinational view of the cycle before the edge
  granted := grant(event);
  reading := data_read(event);
  loading := loads_new_pair(event);
  release := replay_wait & fill_idle();
  missing := false;
  hit_a := false;
  hit_b := false;
  if compare_valid() & pair_phase = 0 then
    hit_a := tag_hit(pair_a);
    hit_b := tag_hit(pair_b);
    missing := !hit_a | !hit_b;
  endif;
  old_discard := discard_all;
  old_miss_valid := miss_valid;
  old_miss_a_valid := miss_a_valid;
  old_miss_b_valid := miss_b_valid;
  if miss_valid then
    old_pair_a := pair_a;
    old_pair_b := pair_b;
  else
    undefine old_pair_a;
    undefine old_pair_b;
  endif;
  old_owner := tag_out_owner;

  -- replayed pairs miss only on lines that no fill still holds
  if missing & pair_replayed then
    assert hit_a | !line_in_fill_buffer(pair_a) "replay issued before its fill was written";
    assert hit_b | !line_in_fill_buffer(pair_b) "replay issued before its fill was written";
  endif;

  -- data macros read the hit ways
  if reading then
    if pair_phase = 1 then
      check_data(pair_b);
    elsif pair_conflict then
      check_data(pair_a);
    else
      check_data(pair_a);
      check_data(pair_b);
    endif;
  endif;

  -- macro operations at this edge
  sweep_write := sweep = 1;
  if granted then
    switch step
    case STEP_READ:
      tag_out_owner := OUT_FILL_READ;
    case STEP_CAPTURE:
      tag_out_owner := OUT_NONE;
    case STEP_INVALIDATE:
      for w: way_id do
        tag[w] := row[w];
      end;
      clear_tag(tag[victim]);
      tag_out_owner := OUT_FILL_WRITE;
    case STEP_DATA:
      data[victim].written := true;
      data[victim].line := entry[burst_entry].line;
      tag_out_owner := OUT_NONE;
    case STEP_VALID:
      assert !entry[burst_entry].discarded "discarded line written valid";
      for w: way_id do
        tag[w] := row[w];
      end;
      tag[victim].valid := true;
      tag[victim].line := entry[burst_entry].line;
      tag_out_owner := OUT_FILL_WRITE;
    endswitch;
  elsif sweep_write then
    for w: way_id do
      clear_tag(tag[w]);
    end;
    tag_out_owner := OUT_NONE;
  endif;

  -- front registers
  clear_miss();
  discard_all := false;
  if event = EVENT_SWEEP then
    discard_all := true;
    sweep := 1;
    sweeps_left := 0;
    replay_wait := false;
    pair_phase := 0;
    pair_replayed := false;
  elsif event = EVENT_REDIRECT then
    redirects_left := redirects_left - 1;
    pair_valid := true;
    pair_a := next_a;
    pair_b := next_b;
    pair_conflict := next_conflict;
    pair_phase := 0;
    pair_replayed := false;
    replay_wait := false;
  elsif sweep = 1 then
    sweep := 2;
  elsif sweep = 2 then
    sweep := 0;
  elsif missing then
    miss_valid := true;
    if !hit_a then
      miss_a_valid := true;
    endif;
    if !hit_b then
      miss_b_valid := true;
    endif;
    replay_wait := true;
  elsif release then
    replay_wait := false;
    pair_replayed := true;
  elsif reading & pair_conflict & pair_phase = 0 then
    pair_phase := 1;
  elsif loading then
    pair_a := next_a;
    pair_b := next_b;
    pair_conflict := next_conflict;
    pair_phase := 0;
    pair_replayed := false;
  endif;

  -- the held or new pair reads its tags again unless the macros are taken
  lookup_read := !granted & !sweep_write & pair_valid & sweep = 0;
  if lookup_read then
    tag_out_owner := OUT_LOOKUP;
  elsif !granted & !sweep_write then
    tag_out_owner := OUT_NONE;
  endif;

  -- fill unit: discard, then allocation, then beats, then the burst
  if old_discard then
    for e: entry_id do
      if entry[e].state = ENTRY_WAIT then
        entry[e].discarded := true;
      elsif entry[e].state != ENTRY_FREE then
        clear_entry(entry[e]);
      endif;
    end;
    if fill_req then
      clear_burst();
    endif;
  elsif old_miss_valid then
    if old_miss_a_valid then
      allocate(old_pair_a);
    endif;
    if old_miss_b_valid then
      allocate(old_pair_b);
    endif;
  endif;

  if arrival != 0 then
    arrival_entry := (arrival - 1) / 2;
    arrival_beat := (arrival - 1) % 2;
    assert entry[arrival_entry].state = ENTRY_WAIT "beat for an entry with no request outstanding";
    assert !entry[arrival_entry].beat_seen[arrival_beat] "repeated beat";
    entry[arrival_entry].beat_seen[arrival_beat] := true;
    if entry[arrival_entry].beat_seen[0] & entry[arrival_entry].beat_seen[1] then
      if entry[arrival_entry].discarded then
        clear_entry(entry[arrival_entry]);
      else
        entry[arrival_entry].state := ENTRY_COMPLETE;
        undefine entry[arrival_entry].beat_seen;
      endif;
    endif;
  endif;

  if fill_req & granted & !old_discard then
    switch step
    case STEP_READ:
      step := STEP_CAPTURE;
    case STEP_CAPTURE:
      assert old_owner = OUT_FILL_READ "capture without the burst's own tag read";
      for w: way_id do
        row[w] := tag[w];
      end;
      victim := first_invalid_or_pointer();
      step := STEP_INVALIDATE;
    case STEP_INVALIDATE:
      step := STEP_DATA;
    case STEP_DATA:
      step := STEP_VALID;
    case STEP_VALID:
      clear_entry(entry[burst_entry]);
      pointer := (victim + 1) % WAY_COUNT;
      clear_burst();
    endswitch;
  endif;

  started := false;
  if !fill_req then
    for e: entry_id do
      if !started & entry[e].state = ENTRY_COMPLETE then
        assert !entry[e].discarded "burst for a discarded entry";
        started := true;
        entry[e].state := ENTRY_WRITE;
        fill_req := true;
        burst_entry := e;
        step := STEP_READ;
      endif;
    end;
  endif;

  fill_idle_q := all_entries_free();
end;

startstate "after the reset sweep"
begin
  for w: way_id do
    clear_tag(tag[w]);
    data[w].written := false;
    undefine data[w].line;
  end;
  tag_out_owner := OUT_NONE;
  pair_valid := false;
  undefine pair_a;
  undefine pair_b;
  undefine pair_conflict;
  undefine pair_phase;
  pair_replayed := false;
  replay_wait := false;
  clear_miss();
  discard_all := false;
  sweep := 0;
  redirects_left := 2;
  sweeps_left := 1;
  for e: entry_id do
    clear_entry(entry[e]);
  end;
  clear_burst();
  fill_idle_q := true;
  pointer := 0;
end;

ruleset event: event_kind; arrival: arrival_id;
        next_a: line_id; next_b: line_id; next_conflict: boolean do
  rule "clock edge"
    (event != EVENT_REDIRECT | (redirects_left > 0 & sweep = 0))
    & (event != EVENT_SWEEP | (sweeps_left > 0 & sweep = 0 & pair_valid))
    & (event != EVENT_HOLD | (pair_valid & fill_req))
    & (!next_conflict | next_a != next_b)
    & (arrival = 0
       | (entry[(arrival - 1) / 2].state = ENTRY_WAIT
          & !entry[(arrival - 1) / 2].beat_seen[(arrival - 1) % 2]))
    & (loads_new_pair(event) | (next_a = 0 & next_b = 0 & !next_conflict))
  ==>
  begin
    clock_edge(event, arrival, next_a, next_b, next_conflict);
  end;
end;

-- spending the budgets lets the liveness check see every state without further redirects
rule "environment settles"
  redirects_left > 0 | sweeps_left > 0
==>
begin
  redirects_left := 0;
  sweeps_left := 0;
end;

invariant "a valid way holds the data of the line its tag names"
  sweep != 0
  | forall w: way_id do
      !tag[w].valid
      | (data[w].written & data[w].line = tag[w].line)
    endforall;

invariant "a line is valid in one way at most"
  forall w: way_id do forall v: way_id do
    w = v | !tag[w].valid | !tag[v].valid | tag[w].line != tag[v].line
  endforall endforall;

invariant "a line is owned by one live entry at most"
  forall e: entry_id do forall f: entry_id do
    e = f | entry[e].state = ENTRY_FREE | entry[f].state = ENTRY_FREE
    | entry[e].discarded | entry[f].discarded | entry[e].line != entry[f].line
  endforall endforall;

invariant "the fill request follows the burst entry"
  !fill_req | entry[burst_entry].state = ENTRY_WRITE;

-- a state with budget left has a settled twin one rule away, which carries the check
liveness "the stream delivers or falls idle"
  redirects_left > 0 | sweeps_left > 0
  | data_read(EVENT_NONE) | (!pair_valid & all_entries_free());
