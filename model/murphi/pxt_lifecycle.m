-- Proxy tag lifecycle at message level, revision B behaviour included

const
  TAG_COUNT: 2;
  SOURCE_COUNT: 2;
  DOMAIN_COUNT: 2;
  SLOT_COUNT: 1;
  PART_COUNT: 2;
  RESERVE: 1;
  RETIRE_AGE: 2;
  QUARANTINE: 8;

  -- A row is freed RETIRE_AGE + QUARANTINE intervals after its take at the
  -- earliest, so a completer must answer within one interval less.
  LATE_LIMIT: RETIRE_AGE + QUARANTINE - 1;
  PORT_DEPTH: 1;
  OUTPUT_DEPTH: 1;

type
  tag_t: scalarset(TAG_COUNT);
  source_t: scalarset(SOURCE_COUNT);
  domain_t: scalarset(DOMAIN_COUNT);
  slot_t: scalarset(SLOT_COUNT);
  part_t: 0..PART_COUNT - 1;
  count_t: 0..TAG_COUNT + PORT_DEPTH;
  row_age_t: 0..QUARANTINE;
  request_age_t: 0..LATE_LIMIT;
  port_fill_t: 0..PORT_DEPTH;
  port_index_t: 0..PORT_DEPTH - 1;
  output_fill_t: 0..OUTPUT_DEPTH;
  output_index_t: 0..OUTPUT_DEPTH - 1;

  row_state_t: enum {
    ROW_FREE,      -- free or waiting in the pool
    ROW_HELD,
    ROW_RETIRING,  -- scanner has chosen it, retired-flag write not issued
    ROW_RETIRED,   -- quarantine
    ROW_POISONED
  };

  entry_t: record
    source: source_t;
    slot: slot_t;
    domain: domain_t;
    pool: boolean;
  end;

  row_t: record
    state: row_state_t;
    entry: entry_t;
    generation: boolean;
    waiting: boolean;
    age: row_age_t;
  end;

  completer_state_t: enum { COMPLETER_IDLE, COMPLETER_OPEN };

  -- One completer record per tag, carrying the request it answers. Its age
  -- is kept only from the retired-flag write on.
  completer_t: record
    state: completer_state_t;
    source: source_t;
    slot: slot_t;
    generation: boolean;
    domain: domain_t;
    part: part_t;
    age: request_age_t;
  end;

  requester_t: record
    active: boolean;
    generation: boolean;
    part: part_t;
  end;

  port_kind_t: enum { PORT_HIT, PORT_RETIRE, PORT_RETIRE_FREE };

  port_message_t: record
    kind: port_kind_t;
    entry: entry_t;
    generation: boolean;
    release: boolean;
    part: part_t;
  end;

  output_kind_t: enum { OUTPUT_COMPLETION, OUTPUT_ABORT };

  output_message_t: record
    kind: output_kind_t;
    source: source_t;
    slot: slot_t;
    generation: boolean;
    final: boolean;
    part: part_t;
  end;

  retire_hold_t: record
    valid: boolean;
    entry: entry_t;
    generation: boolean;
  end;

  outcome_t: enum { OUTCOME_HIT, OUTCOME_NOT_ALLOCATED, OUTCOME_POISONED };

var
  rows: array[tag_t] of row_t;
  completers: array[tag_t] of completer_t;
  requesters: array[source_t] of array[slot_t] of requester_t;
  reserve_used: array[source_t] of count_t;
  pool_used: array[source_t] of count_t;
  port: array[port_index_t] of port_message_t;
  port_fill: port_fill_t;
  output: array[output_index_t] of output_message_t;
  output_fill: output_fill_t;
  slice_retire: retire_hold_t;
  top_retire: retire_hold_t;

-- helpers

procedure clear_row(var row: row_t);
begin
  row.state := ROW_FREE;
  undefine row.entry;
  undefine row.generation;
  undefine row.waiting;
  undefine row.age;
end;

procedure clear_completer(var completer: completer_t);
begin
  completer.state := COMPLETER_IDLE;
  undefine completer.source;
  undefine completer.slot;
  undefine completer.generation;
  undefine completer.domain;
  undefine completer.part;
  undefine completer.age;
end;

procedure clear_retire(var hold: retire_hold_t);
begin
  hold.valid := false;
  undefine hold.entry;
  undefine hold.generation;
end;

procedure port_push(message: port_message_t);
begin
  assert port_fill < PORT_DEPTH "lookup-result port overflow";
  port[port_fill] := message;
  port_fill := port_fill + 1;
end;

procedure port_pop();
begin
  for i: port_index_t do
    if i < port_fill - 1 then
      port[i] := port[i + 1];
    endif;
  endfor;
  port_fill := port_fill - 1;
  undefine port[port_fill];
end;

procedure output_push(message: output_message_t);
begin
  assert output_fill < OUTPUT_DEPTH "completion output queue overflow";
  output[output_fill] := message;
  output_fill := output_fill + 1;
end;

procedure output_pop();
begin
  for i: output_index_t do
    if i < output_fill - 1 then
      output[i] := output[i + 1];
    endif;
  endfor;
  output_fill := output_fill - 1;
  undefine output[output_fill];
end;

procedure release_count(entry: entry_t);
begin
  if entry.pool then
    assert pool_used[entry.source] > 0 "pool count released twice";
    pool_used[entry.source] := pool_used[entry.source] - 1;
  else
    assert reserve_used[entry.source] > 0 "reserve count released twice";
    reserve_used[entry.source] := reserve_used[entry.source] - 1;
  endif;
end;

function retire_credit(): boolean;
begin
  if top_retire.valid then
    return false;
  endif;
  for i: port_index_t do
    if i < port_fill & port[i].kind = PORT_RETIRE then
      return false;
    endif;
  endfor;
  return true;
end;

-- Nothing is left in the block that could still reach this requester slot.
function drained_for(source: source_t; slot: slot_t): boolean;
begin
  for i: port_index_t do
    if i < port_fill & port[i].kind != PORT_RETIRE_FREE
       & port[i].entry.source = source & port[i].entry.slot = slot then
      return false;
    endif;
  endfor;
  for i: output_index_t do
    if i < output_fill & output[i].source = source & output[i].slot = slot then
      return false;
    endif;
  endfor;
  if slice_retire.valid & slice_retire.entry.source = source & slice_retire.entry.slot = slot then
    return false;
  endif;
  if top_retire.valid & top_retire.entry.source = source & top_retire.entry.slot = slot then
    return false;
  endif;
  return true;
end;

procedure reset_all();
begin
  for t: tag_t do
    clear_row(rows[t]);
    clear_completer(completers[t]);
  endfor;
  for s: source_t do
    for k: slot_t do
      requesters[s][k].active := false;
      undefine requesters[s][k].generation;
      undefine requesters[s][k].part;
    endfor;
    reserve_used[s] := 0;
    pool_used[s] := 0;
  endfor;
  for i: port_index_t do
    undefine port[i];
  endfor;
  port_fill := 0;
  for i: output_index_t do
    undefine output[i];
  endfor;
  output_fill := 0;
  clear_retire(slice_retire);
  clear_retire(top_retire);
end;

-- Slice lookup of one completion. A hit goes onto the result port, and a hit
-- that ends the request frees the row there. Only a hit cancels a retire.
procedure lookup(tag: tag_t; domain: domain_t; release: boolean; part: part_t;
                 generation: boolean; var outcome: outcome_t);
var
  message: port_message_t;
begin
  alias row: rows[tag] do
    switch row.state
    case ROW_FREE, ROW_RETIRED:
      outcome := OUTCOME_NOT_ALLOCATED;
    case ROW_POISONED:
      outcome := OUTCOME_POISONED;
    case ROW_HELD, ROW_RETIRING:
      if row.entry.domain != domain then
        outcome := OUTCOME_NOT_ALLOCATED;
      else
        outcome := OUTCOME_HIT;
        row.state := ROW_HELD;
        message.kind := PORT_HIT;
        message.entry := row.entry;
        message.generation := generation;
        message.release := release;
        message.part := part;
        port_push(message);
        if release then
          clear_row(row);
        endif;
      endif;
    endswitch;
  endalias;
end;

startstate "reset"
begin
  reset_all();
end;

-- pool and allocation

ruleset s: source_t; k: slot_t; d: domain_t; t: tag_t do
  rule "request takes an ID and writes its entry"
    !requesters[s][k].active & rows[t].state = ROW_FREE
  ==>
  begin
    assert completers[t].state = COMPLETER_IDLE "tag given out while a request holds it";

    alias requester: requesters[s][k] do
      requester.active := true;
      if isundefined(requester.generation) then
        requester.generation := false;
      else
        requester.generation := !requester.generation;
      endif;
      requester.part := 0;

      alias row: rows[t] do
        row.state := ROW_HELD;
        row.entry.source := s;
        row.entry.slot := k;
        row.entry.domain := d;
        row.entry.pool := reserve_used[s] >= RESERVE;
        row.generation := requester.generation;
        row.waiting := true;
        row.age := 0;
        if row.entry.pool then
          assert pool_used[s] < TAG_COUNT + PORT_DEPTH "pool count overflow";
          pool_used[s] := pool_used[s] + 1;
        else
          reserve_used[s] := reserve_used[s] + 1;
        endif;
      endalias;

      alias completer: completers[t] do
        completer.state := COMPLETER_OPEN;
        completer.source := s;
        completer.slot := k;
        completer.generation := requester.generation;
        completer.domain := d;
        completer.part := 0;
        undefine completer.age;
      endalias;
    endalias;
  end;
endruleset;

-- completions

ruleset t: tag_t; final: boolean do
  rule "completer sends a completion"
    completers[t].state = COMPLETER_OPEN
    & (final | completers[t].part < PART_COUNT - 1)
    & port_fill < PORT_DEPTH
  ==>
  var
    outcome: outcome_t;
    state_before: row_state_t;
  begin
    state_before := rows[t].state;
    alias completer: completers[t] do
      if state_before = ROW_HELD | state_before = ROW_RETIRING then
        assert rows[t].entry.source = completer.source & rows[t].entry.slot = completer.slot
          "completion looks up another request's entry";
      endif;
      lookup(t, completer.domain, final, completer.part, completer.generation, outcome);
      if outcome = OUTCOME_NOT_ALLOCATED then
        assert state_before = ROW_RETIRED "completion of an outstanding request not found";
      endif;
      if final then
        clear_completer(completer);
      else
        completer.part := completer.part + 1;
      endif;
    endalias;
  end;
endruleset;

-- Strays name a tag that is free or in the pool, held for another domain, or
-- in quarantine.
ruleset t: tag_t; d: domain_t; final: boolean do
  rule "stray completion"
    port_fill < PORT_DEPTH
    & (rows[t].state = ROW_FREE | rows[t].state = ROW_RETIRED
       | ((rows[t].state = ROW_HELD | rows[t].state = ROW_RETIRING)
          & rows[t].entry.domain != d))
  ==>
  var
    outcome: outcome_t;
    before: row_t;
  begin
    before := rows[t];
    lookup(t, d, final, 0, false, outcome);
    assert outcome = OUTCOME_NOT_ALLOCATED "stray completion not dropped as not allocated";
    assert rows[t] = before "stray completion changed its tag";
  end;
endruleset;

-- top side of the lookup-result port

rule "top takes a lookup result"
  port_fill > 0 & output_fill < OUTPUT_DEPTH
==>
var
  message: output_message_t;
begin
  alias head: port[0] do
    switch head.kind
    case PORT_HIT:
      message.kind := OUTPUT_COMPLETION;
      message.source := head.entry.source;
      message.slot := head.entry.slot;
      message.generation := head.generation;
      message.final := head.release;
      message.part := head.part;
      output_push(message);
      if head.release then
        release_count(head.entry);
      endif;
    case PORT_RETIRE:
      assert !top_retire.valid "retire sent without a credit";
      top_retire.valid := true;
      top_retire.entry := head.entry;
      top_retire.generation := head.generation;
    case PORT_RETIRE_FREE:
      release_count(head.entry);
    endswitch;
  endalias;
  port_pop();
end;

rule "top sends a Completer Abort"
  top_retire.valid & output_fill < OUTPUT_DEPTH
==>
var
  message: output_message_t;
begin
  message.kind := OUTPUT_ABORT;
  message.source := top_retire.entry.source;
  message.slot := top_retire.entry.slot;
  message.generation := top_retire.generation;
  message.final := true;
  output_push(message);
  clear_retire(top_retire);
end;

-- original requesters

rule "requester takes a completion"
  output_fill > 0
==>
begin
  alias head: output[0] do
    alias requester: requesters[head.source][head.slot] do
      assert requester.active "completion for a request that is not outstanding";
      assert requester.generation = head.generation "completion restored to another request";
      if head.kind = OUTPUT_COMPLETION then
        assert head.part = requester.part "completion parts out of order";
        if !head.final then
          requester.part := requester.part + 1;
        endif;
      endif;
      if head.final then
        requester.active := false;
        undefine requester.part;
      endif;
    endalias;
  endalias;
  output_pop();
end;

-- The original requester's own timeout, taken only when nothing can come back.
ruleset s: source_t; k: slot_t; t: tag_t do
  rule "requester gives up on a poisoned request"
    requesters[s][k].active
    & rows[t].state = ROW_POISONED
    & rows[t].entry.source = s & rows[t].entry.slot = k
    & rows[t].waiting
    & completers[t].state = COMPLETER_IDLE
    & drained_for(s, k)
  ==>
  begin
    assert rows[t].generation = requesters[s][k].generation "poisoned entry of another request";
    requesters[s][k].active := false;
    undefine requesters[s][k].part;
    rows[t].waiting := false;
  end;
endruleset;

-- errors and software

ruleset t: tag_t do
  rule "entry becomes uncorrectable"
    rows[t].state = ROW_HELD | rows[t].state = ROW_RETIRED
  ==>
  begin
    rows[t].state := ROW_POISONED;
    undefine rows[t].entry.domain;
    undefine rows[t].age;
  end;

  rule "software frees a poisoned tag"
    rows[t].state = ROW_POISONED & completers[t].state = COMPLETER_IDLE
  ==>
  begin
    release_count(rows[t].entry);
    clear_row(rows[t]);
  end;
endruleset;

-- revision B retire

ruleset t: tag_t do
  rule "scanner chooses an old entry"
    rows[t].state = ROW_HELD & rows[t].age >= RETIRE_AGE
    & !slice_retire.valid
    & !exists u: tag_t do rows[u].state = ROW_RETIRING endexists
  ==>
  begin
    rows[t].state := ROW_RETIRING;
  end;

  -- We take the request to be exactly RETIRE_AGE intervals old here, the
  -- youngest it can be, so its completer may answer for the longest time.
  rule "scanner issues the retired-flag write"
    rows[t].state = ROW_RETIRING
  ==>
  begin
    rows[t].state := ROW_RETIRED;
    rows[t].waiting := false;
    rows[t].age := 0;
    undefine rows[t].entry.domain;
    if completers[t].state != COMPLETER_IDLE then
      completers[t].age := RETIRE_AGE;
    endif;
    slice_retire.valid := true;
    slice_retire.entry := rows[t].entry;
    undefine slice_retire.entry.domain;
    slice_retire.generation := rows[t].generation;
  end;

  rule "scanner frees a row after quarantine"
    rows[t].state = ROW_RETIRED & rows[t].age >= QUARANTINE & port_fill < PORT_DEPTH
  ==>
  var
    message: port_message_t;
  begin
    message.kind := PORT_RETIRE_FREE;
    message.entry := rows[t].entry;
    port_push(message);
    clear_row(rows[t]);
  end;
endruleset;

rule "slice sends its retire on the result port"
  slice_retire.valid & port_fill < PORT_DEPTH & retire_credit()
==>
var
  message: port_message_t;
begin
  message.kind := PORT_RETIRE;
  message.entry := slice_retire.entry;
  message.generation := slice_retire.generation;
  port_push(message);
  clear_retire(slice_retire);
end;

-- Ages saturate instead of wrapping at 16 epochs. A retired request whose
-- completer has not answered within LATE_LIMIT intervals never answers.
rule "epoch advances"
  true
==>
begin
  for t: tag_t do
    alias row: rows[t] do
      if row.state = ROW_HELD & row.age < RETIRE_AGE then
        row.age := row.age + 1;
      elsif row.state = ROW_RETIRED & row.age < QUARANTINE then
        row.age := row.age + 1;
      endif;
    endalias;
    alias completer: completers[t] do
      if completer.state != COMPLETER_IDLE & !isundefined(completer.age) then
        if completer.age = LATE_LIMIT then
          clear_completer(completer);
        else
          completer.age := completer.age + 1;
        endif;
      endif;
    endalias;
  endfor;
end;

rule "core reset"
  true
==>
begin
  reset_all();
end;

-- properties

function held_by(t: tag_t): boolean;
begin
  return rows[t].state = ROW_HELD | rows[t].state = ROW_RETIRING
       | rows[t].state = ROW_RETIRED | rows[t].state = ROW_POISONED;
end;

-- tags held for a source's reserve or pool, with releases still on the port
function charged(source: source_t; pool: boolean): count_t;
var
  total: count_t;
begin
  total := 0;
  for t: tag_t do
    if held_by(t) then
      if rows[t].entry.source = source & rows[t].entry.pool = pool then
        total := total + 1;
      endif;
    endif;
  endfor;
  for i: port_index_t do
    if i < port_fill then
      if port[i].entry.source = source & port[i].entry.pool = pool
         & (port[i].kind = PORT_RETIRE_FREE | (port[i].kind = PORT_HIT & port[i].release)) then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

invariant "counts match the tags charged"
  forall s: source_t do
    reserve_used[s] = charged(s, false) & pool_used[s] = charged(s, true)
  endforall;

invariant "an outstanding request owns its tag"
  forall t: tag_t do
    completers[t].state != COMPLETER_IDLE
    ->
    (held_by(t)
     & rows[t].entry.source = completers[t].source
     & rows[t].entry.slot = completers[t].slot
     & rows[t].generation = completers[t].generation)
  endforall;

liveness "every request can end and every tag return"
  (forall t: tag_t do rows[t].state = ROW_FREE endforall)
  & (forall s: source_t do forall k: slot_t do !requesters[s][k].active endforall endforall)
  & port_fill = 0 & output_fill = 0 & !slice_retire.valid & !top_retire.valid;
