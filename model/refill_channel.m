const
  ENTRY_COUNT: 2;
  LINE_COUNT: 2;
  CREDIT_LIMIT: 2;

type
  entry_id: 0..ENTRY_COUNT-1;
  line_id: 0..LINE_COUNT-1;
  beat_id: 0..1;
  credit_count: 0..CREDIT_LIMIT;

  entry_state: enum { ENTRY_FREE, ENTRY_RESERVED, ENTRY_REQUESTED, ENTRY_COMPLETE };

  fill_entry: record
    state: entry_state;
    line: line_id;
    beat_seen: array [beat_id] of boolean;
    discarded: boolean;
  end;

  l2_slot: record
    busy: boolean;
    line: line_id;
    beat_sent: array [beat_id] of boolean;
  end;

  request_message: record
    valid: boolean;
    line: line_id;
  end;

  mbist_state: enum { MBIST_IDLE, MBIST_DRAIN, MBIST_RUN };

var
  core_reset: boolean;
  channel_reset: boolean;
  l2_reset: boolean;
  quiet: boolean;

  -- fill unit
  credits: credit_count;
  entry: array [entry_id] of fill_entry;
  mbist: mbist_state;

  -- wires in flight
  request_wire: array [entry_id] of request_message;
  credit_wire: credit_count;
  beat_wire: array [entry_id] of array [beat_id] of boolean;

  -- L2 end
  l2_credits_unused: credit_count;
  l2_credits_owed: credit_count;
  l2_request: array [entry_id] of l2_slot;

procedure clear_entry(var target: fill_entry);
begin
  target.state := ENTRY_FREE;
  undefine target.line;
  undefine target.beat_seen;
  undefine target.discarded;
end;

procedure clear_l2_slot(var target: l2_slot);
begin
  target.busy := false;
  undefine target.line;
  undefine target.beat_sent;
end;

procedure clear_request(var target: request_message);
begin
  target.valid := false;
  undefine target.line;
end;

procedure reset_fill_unit();
begin
  credits := 0;
  for e: entry_id do
    clear_entry(entry[e]);
    clear_request(request_wire[e]);
  end;
  mbist := MBIST_IDLE;
end;

-- the L2 flops and the fill unit input registers are both cleared, so nothing
-- from the L2 to the unit survives
procedure reset_l2_end();
begin
  l2_credits_unused := 0;
  l2_credits_owed := 0;
  credit_wire := 0;
  for e: entry_id do
    clear_l2_slot(l2_request[e]);
    clear_request(request_wire[e]);
    for b: beat_id do
      beat_wire[e][b] := false;
    end;
  end;
end;

procedure discard_all();
begin
  for e: entry_id do
    if entry[e].state = ENTRY_RESERVED | entry[e].state = ENTRY_COMPLETE then
      clear_entry(entry[e]);
    elsif entry[e].state = ENTRY_REQUESTED then
      entry[e].discarded := true;
    endif;
  end;
end;

function line_pending(line: line_id): boolean;
begin
  for e: entry_id do
    if entry[e].state != ENTRY_FREE then
      if entry[e].line = line & !entry[e].discarded then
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

function first_free_entry(): entry_id;
begin
  for e: entry_id do
    if entry[e].state = ENTRY_FREE then
      return e;
    endif;
  end;
  error "no free entry";
end;

function requests_in_flight(): credit_count;
var
  count: credit_count;
begin
  count := 0;
  for e: entry_id do
    if request_wire[e].valid then
      count := count + 1;
    endif;
  end;
  return count;
end;

function l2_busy_slots(): credit_count;
var
  count: credit_count;
begin
  count := 0;
  for e: entry_id do
    if l2_request[e].busy then
      count := count + 1;
    endif;
  end;
  return count;
end;

function unit_listening(): boolean;
begin
  return !core_reset & !channel_reset;
end;

startstate "power on"
begin
  core_reset := true;
  channel_reset := true;
  l2_reset := true;
  quiet := false;
  reset_fill_unit();
  reset_l2_end();
end;

-- resets

rule "core reset asserted"
  !quiet & !core_reset
==>
begin
  core_reset := true;
  reset_fill_unit();
end;

rule "refill_rst_n follows core reset"
  channel_reset != core_reset
==>
begin
  channel_reset := core_reset;
end;

rule "L2 samples refill_rst_n"
  l2_reset != channel_reset
==>
begin
  l2_reset := channel_reset;
  if l2_reset then
    reset_l2_end();
  else
    l2_credits_owed := CREDIT_LIMIT;
  endif;
end;

-- the shortest core reset keeps refill_rst_n low for a cycle, which the L2 samples
rule "core reset released"
  core_reset & channel_reset & l2_reset
==>
begin
  core_reset := false;
end;

rule "environment settles"
  !quiet
==>
begin
  quiet := true;
end;

-- fill unit

ruleset line: line_id do
  rule "miss allocates an entry"
    !core_reset & mbist = MBIST_IDLE & !line_pending(line)
    & exists e: entry_id do entry[e].state = ENTRY_FREE endexists
  ==>
  var
    chosen: entry_id;
  begin
    chosen := first_free_entry();
    entry[chosen].state := ENTRY_RESERVED;
    entry[chosen].line := line;
    entry[chosen].discarded := false;
  end;
end;

ruleset e: entry_id do
  rule "request sent"
    !core_reset & entry[e].state = ENTRY_RESERVED & credits > 0
  ==>
  begin
    assert !request_wire[e].valid "request id still on the wire";
    credits := credits - 1;
    entry[e].state := ENTRY_REQUESTED;
    for b: beat_id do
      entry[e].beat_seen[b] := false;
    end;
    request_wire[e].valid := true;
    request_wire[e].line := entry[e].line;
  end;
end;

rule "credit received"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if unit_listening() then
    if credits = CREDIT_LIMIT then
      error "credit pulse with the count at its limit";
    endif;
    credits := credits + 1;
  endif;
end;

ruleset e: entry_id; b: beat_id do
  rule "beat received"
    beat_wire[e][b]
  ==>
  begin
    beat_wire[e][b] := false;
    if unit_listening() then
      if entry[e].state != ENTRY_REQUESTED then
        error "beat for an entry with no request outstanding";
      endif;
      if entry[e].beat_seen[b] then
        error "repeated beat";
      endif;
      entry[e].beat_seen[b] := true;
      if entry[e].beat_seen[0] & entry[e].beat_seen[1] then
        if entry[e].discarded then
          clear_entry(entry[e]);
        else
          entry[e].state := ENTRY_COMPLETE;
          undefine entry[e].beat_seen;
        endif;
      endif;
    endif;
  end;
end;

ruleset e: entry_id do
  rule "write burst frees the entry"
    !core_reset & mbist = MBIST_IDLE & entry[e].state = ENTRY_COMPLETE
  ==>
  begin
    clear_entry(entry[e]);
  end;
end;

rule "invalidate-all"
  !quiet & !core_reset & mbist = MBIST_IDLE
==>
begin
  discard_all();
end;

rule "mbist start"
  !quiet & !core_reset & mbist = MBIST_IDLE
==>
begin
  mbist := MBIST_DRAIN;
  discard_all();
end;

rule "mbist takes the macros"
  !core_reset & mbist = MBIST_DRAIN & all_entries_free()
==>
begin
  mbist := MBIST_RUN;
end;

rule "mbist ends"
  !core_reset & mbist = MBIST_RUN
==>
begin
  mbist := MBIST_IDLE;
end;

-- L2 end

rule "L2 grants a credit"
  !l2_reset & l2_credits_owed > 0
==>
begin
  assert credit_wire < CREDIT_LIMIT "credit wire overflow";
  l2_credits_owed := l2_credits_owed - 1;
  l2_credits_unused := l2_credits_unused + 1;
  credit_wire := credit_wire + 1;
end;

ruleset e: entry_id do
  rule "L2 takes a request"
    request_wire[e].valid
  ==>
  begin
    if !l2_reset then
      if l2_credits_unused = 0 then
        error "request without a credit";
      endif;
      if l2_request[e].busy then
        error "request for an id that is still busy";
      endif;
      l2_credits_unused := l2_credits_unused - 1;
      l2_request[e].busy := true;
      l2_request[e].line := request_wire[e].line;
      for b: beat_id do
        l2_request[e].beat_sent[b] := false;
      end;
    endif;
    clear_request(request_wire[e]);
  end;
end;

ruleset e: entry_id; b: beat_id do
  rule "L2 sends a beat"
    !l2_reset & l2_request[e].busy & !l2_request[e].beat_sent[b]
  ==>
  begin
    assert !beat_wire[e][b] "beat wire overflow";
    beat_wire[e][b] := true;
    l2_request[e].beat_sent[b] := true;
    if l2_request[e].beat_sent[0] & l2_request[e].beat_sent[1] then
      clear_l2_slot(l2_request[e]);
      l2_credits_owed := l2_credits_owed + 1;
    endif;
  end;
end;

-- properties

invariant "credits are conserved"
  core_reset | channel_reset | l2_reset
  | (credits + credit_wire + requests_in_flight() = l2_credits_unused
     & l2_credits_unused + l2_busy_slots() + l2_credits_owed = CREDIT_LIMIT);

invariant "one entry per live line"
  forall a: entry_id do forall b: entry_id do
    a = b | entry[a].state = ENTRY_FREE | entry[b].state = ENTRY_FREE
    | entry[a].discarded | entry[b].discarded
    | entry[a].line != entry[b].line
  endforall endforall;

invariant "mbist owns the macros only with the fill buffer empty"
  mbist != MBIST_RUN | all_entries_free();

liveness "the fill buffer drains and mbist completes"
  quiet & all_entries_free() & mbist = MBIST_IDLE;
