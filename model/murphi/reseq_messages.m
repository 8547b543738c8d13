-- Resequencer rules as atomic messages: arrivals, releases, drops, skips and flow writes.

const
  FLOWS: 2;
  CHANNELS: 2;
  POOL: 3;
  SEQ_MOD: 8;
  HALF: 4;
  FIFO_DEPTH: 1;
  -- A spill leaves one entry. Steps are atomic here, so this admits the RTL's reserve of two, whose
  -- second entry is for a store that the RTL's spill pick does not see.
  SPILL_RESERVE: 1;
  AGES: FIFO_DEPTH + POOL + 3;

type
  flow_t: 0..FLOWS-1;
  class_t: 0..FLOWS;                 -- FLOWS means the service ID is in no table entry
  channel_t: 0..CHANNELS-1;
  seq_t: 0..SEQ_MOD-1;
  depth_t: 0..POOL;
  slot_t: 0..POOL-1;
  fifo_count_t: 0..FIFO_DEPTH;
  fifo_index_t: 0..FIFO_DEPTH-1;
  age_t: 0..AGES-1;                  -- order of arrival, renumbered after every rule

  outcome_t: enum {
    PASS, SYNC, IN_ORDER, LATE, STORE, SKIP_ARRIVAL, SKIP_HELD, DUE_STORE,
    ARRIVAL_WAIT                     -- not taken while its flow has a due head or a hidden one
  };

  list_t: record
    count: depth_t;
    seq: array [slot_t] of seq_t;    -- arrival order, slot 0 is the head
    stale: boolean;                  -- the head is a copy of a released number
  end;

  flow_state_t: record
    enabled: boolean;
    synced: boolean;
    expected: seq_t;
    lists: array [channel_t] of list_t;
    expired: boolean;                -- gap timer ran out, skip not yet taken
    skip_target: seq_t;              -- ghost, lowest held number when the timer ran out
    last_released: seq_t;            -- ghost, order check
    has_released: boolean;           -- ghost
  end;

var
  flows: array [flow_t] of flow_state_t;
  head: record                       -- arrival register
    valid: boolean;
    class: class_t;
    channel: channel_t;
    seq: seq_t;
    age: age_t;                      -- ghost
  end;

  -- Arrivals waiting behind the arrival register, oldest first. Nothing looks at a waiting
  -- descriptor, so its class, channel and number are chosen when it is loaded.
  fifo: record
    count: fifo_count_t;
    age: array [fifo_index_t] of age_t;
  end;
  spill: record                      -- in pool entries
    count: depth_t;
    age: array [slot_t] of age_t;
  end;
  judged_age: age_t;                 -- ghost, last arrival taken

-- FUNCTIONS
function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function ahead(s: seq_t; e: seq_t): boolean;
begin
  return distance(s, e) >= 1 & distance(s, e) < HALF;
end;

function behind(s: seq_t; e: seq_t): boolean;
begin
  return distance(s, e) >= HALF;
end;

function flow_held(f: flow_t): depth_t;
begin
  return flows[f].lists[0].count + flows[f].lists[1].count;
end;

function pool_used(): 0..FLOWS*POOL+POOL;
var total: 0..FLOWS*POOL+POOL;
begin
  total := spill.count;
  for f: flow_t do
    total := total + flow_held(f);
  endfor;
  return total;
end;

-- A stale head is never due.
function has_due(f: flow_t): boolean;
begin
  for c: channel_t do
    if flows[f].lists[c].count > 0 & !flows[f].lists[c].stale
       & flows[f].lists[c].seq[0] = flows[f].expected then
      return true;
    endif;
  endfor;
  return false;
end;

function any_due(): boolean;
begin
  return exists f: flow_t do has_due(f) endexists;
end;

-- Channel of the due head that a store releases, channel 0 first.
function due_channel(f: flow_t): channel_t;
begin
  if flows[f].lists[0].count > 0 & !flows[f].lists[0].stale
     & flows[f].lists[0].seq[0] = flows[f].expected then
    return 0;
  endif;
  return 1;
end;

-- The number is held by the flow, a stale head aside.
function held(f: flow_t; s: seq_t): boolean;
begin
  for c: channel_t do
    for i: slot_t do
      if i < flows[f].lists[c].count & !(i = 0 & flows[f].lists[c].stale) then
        if flows[f].lists[c].seq[i] = s then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- Lowest held number, a stale head aside.
function lowest_held(f: flow_t): seq_t;
var n: seq_t;
begin
  n := flows[f].expected;
  for k: 1..SEQ_MOD-1 do
    if !held(f, n) then
      n := (n + 1) % SEQ_MOD;
    endif;
  endfor;
  return n;
end;

-- Expected number once the due heads, and the heads they make due, have left.
function next_number(f: flow_t): seq_t;
var n: seq_t;
begin
  n := flows[f].expected;
  for k: 1..POOL do
    if held(f, n) then
      n := (n + 1) % SEQ_MOD;
    endif;
  endfor;
  return n;
end;

-- The arrival is not after the tail of its list. A list holding only a stale copy does not bound it.
function before_tail(f: flow_t; c: channel_t; s: seq_t): boolean;
begin
  return flows[f].lists[c].count > 0 & !(flows[f].lists[c].stale & flows[f].lists[c].count = 1)
         & !ahead(s, flows[f].lists[c].seq[flows[f].lists[c].count - 1]);
end;

function has_stale(f: flow_t): boolean;
begin
  return flows[f].lists[0].stale | flows[f].lists[1].stale;
end;

function stale_followed(f: flow_t): boolean;
begin
  return (flows[f].lists[0].stale & flows[f].lists[0].count > 1)
         | (flows[f].lists[1].stale & flows[f].lists[1].count > 1);
end;

-- The arrival equals a head of its flow.
function ties(f: flow_t; s: seq_t): boolean;
begin
  for c: channel_t do
    if flows[f].lists[c].count > 0 & flows[f].lists[c].seq[0] = s then
      return true;
    endif;
  endfor;
  return false;
end;

-- Lower of the two heads of a flow, by the sign of their difference.
function lowest_channel(f: flow_t): channel_t;
begin
  assert flow_held(f) > 0 "lowest entry of an empty flow";
  if flows[f].lists[0].count = 0 then
    return 1;
  endif;
  if flows[f].lists[1].count > 0 & behind(flows[f].lists[1].seq[0], flows[f].lists[0].seq[0]) then
    return 1;
  endif;
  return 0;
end;

-- Outcome of the head descriptor, with its flow as it is now.
function classify(k: class_t; c: channel_t; s: seq_t): outcome_t;
var f: flow_t;
var lowest: boolean;
begin
  if k = FLOWS then
    return PASS;
  endif;
  if !flows[k].enabled then
    return PASS;
  endif;
  f := k;
  if !flows[f].synced then
    return SYNC;
  elsif s = flows[f].expected & !has_due(f) then
    return IN_ORDER;
  elsif s = flows[f].expected | behind(s, flows[f].expected)
        | (before_tail(f, c, s) & !has_due(f) & !stale_followed(f)) then
    return LATE;
  elsif before_tail(f, c, s) then
    return ARRIVAL_WAIT;
  elsif has_due(f) then
    return DUE_STORE;
  elsif pool_used() < POOL then
    return STORE;
  endif;
  lowest := true;
  for d: channel_t do
    if flows[f].lists[d].count > 0 then
      if !behind(s, flows[f].lists[d].seq[0]) then
        lowest := false;
      endif;
    endif;
  endfor;
  if flow_held(f) = 0 | lowest then
    return SKIP_ARRIVAL;
  endif;
  return SKIP_HELD;
end;

function timer_waits(f: flow_t; s: seq_t): boolean;
begin
  return flows[f].expired & s != flows[f].expected;
end;

-- An arrival may go ahead of its flow's due entries, and is judged as if they had left. An arrival
-- below its channel's tail waits until no head is due and no stale copy has entries behind it, one of
-- which may be due. A skip, or a store that releases a due head,
-- waits for a stale copy, and an in-order arrival for a stale copy with entries behind it. A skip
-- on a full pool also waits while any flow has a due head, whose release frees an entry. Once the
-- gap timer of its flow has run out, only an arrival equal to the expected number goes ahead.
function accepts(k: class_t; c: channel_t; s: seq_t): boolean;
var o: outcome_t;
begin
  o := classify(k, c, s);
  return o != ARRIVAL_WAIT
         & !((o = SKIP_ARRIVAL | o = SKIP_HELD | o = DUE_STORE) & has_stale(k))
         & !((o = SKIP_ARRIVAL | o = SKIP_HELD) & any_due())
         & !(o = IN_ORDER & stale_followed(k))
         & !(o != PASS & o != SYNC & timer_waits(k, s));
end;

procedure stop_timer(f: flow_t);
begin
  flows[f].expired := false;
  undefine flows[f].skip_target;
end;

procedure clear_list(f: flow_t; c: channel_t);
begin
  flows[f].lists[c].count := 0;
  flows[f].lists[c].stale := false;
  for i: slot_t do
    undefine flows[f].lists[c].seq[i];
  endfor;
end;

procedure pop(f: flow_t; c: channel_t);
var n: depth_t;
begin
  n := flows[f].lists[c].count;
  assert n > 0 "pop from an empty list";
  for i: slot_t do
    if i + 1 < n then
      flows[f].lists[c].seq[i] := flows[f].lists[c].seq[i + 1];
    endif;
  endfor;
  undefine flows[f].lists[c].seq[n - 1];
  flows[f].lists[c].count := n - 1;
  flows[f].lists[c].stale := false;
  if flow_held(f) = 0 then
    stop_timer(f);
  endif;
end;

-- Ages are kept as ranks, so that they tell only the order.
procedure renumber_ages();
var present: array [age_t] of boolean;
var rank: array [age_t] of age_t;
var n: 0..AGES;
begin
  for x: age_t do
    present[x] := false;
  endfor;
  present[judged_age] := true;
  if head.valid then
    present[head.age] := true;
  endif;
  for i: slot_t do
    if i < spill.count then
      present[spill.age[i]] := true;
    endif;
  endfor;
  for i: fifo_index_t do
    if i < fifo.count then
      present[fifo.age[i]] := true;
    endif;
  endfor;
  n := 0;
  for x: age_t do
    if present[x] then
      rank[x] := n;
      n := n + 1;
    endif;
  endfor;
  judged_age := rank[judged_age];
  if head.valid then
    head.age := rank[head.age];
  endif;
  for i: slot_t do
    if i < spill.count then
      spill.age[i] := rank[spill.age[i]];
    endif;
  endfor;
  for i: fifo_index_t do
    if i < fifo.count then
      fifo.age[i] := rank[fifo.age[i]];
    endif;
  endfor;
end;

-- Judged, arrival register, spill list and FIFO, from oldest to newest.
function arrival_order_ok(): boolean;
var previous: age_t;
begin
  previous := judged_age;
  if head.valid then
    if head.age <= previous then
      return false;
    endif;
    previous := head.age;
  endif;
  for i: slot_t do
    if i < spill.count then
      if spill.age[i] <= previous then
        return false;
      endif;
      previous := spill.age[i];
    endif;
  endfor;
  for i: fifo_index_t do
    if i < fifo.count then
      if fifo.age[i] <= previous then
        return false;
      endif;
      previous := fifo.age[i];
    endif;
  endfor;
  return true;
end;

procedure push(f: flow_t; c: channel_t; s: seq_t);
var n: depth_t;
begin
  n := flows[f].lists[c].count;
  assert pool_used() < POOL "store into a full pool";
  assert n < POOL "list overflow";
  flows[f].lists[c].seq[n] := s;
  flows[f].lists[c].count := n + 1;
end;

-- Every release of a sequenced flow goes through here: order and skip accounting.
procedure release(f: flow_t; s: seq_t; lost: seq_t);
begin
  if flows[f].synced then
    assert distance(s, flows[f].expected) = lost "skip count does not match";
    if flows[f].has_released then
      -- A skip of HALF - 1 makes a step of exactly HALF, which the half-range rule calls behind.
      assert distance(s, flows[f].last_released) >= 1
             & distance(s, flows[f].last_released) <= HALF "release out of order";
      assert distance(s, flows[f].last_released) = lost + 1 "skipped numbers not counted";
    endif;
  endif;
  flows[f].expected := (s + 1) % SEQ_MOD;
  flows[f].synced := true;
  flows[f].last_released := s;
  flows[f].has_released := true;
  stop_timer(f);
end;

-- A release from a head leaves the other list's head, if it has the same number, as a stale copy.
procedure release_head(f: flow_t; c: channel_t; lost: seq_t);
var s: seq_t;
begin
  s := flows[f].lists[c].seq[0];
  release(f, s, lost);
  if flows[f].lists[1 - c].count > 0 then
    if flows[f].lists[1 - c].seq[0] = s then
      flows[f].lists[1 - c].stale := true;
    endif;
  endif;
  pop(f, c);
end;

function shifted(x: seq_t; d: seq_t): seq_t;
begin
  return (x + SEQ_MOD - d) % SEQ_MOD;
end;

-- Every rule compares sequence numbers only by their difference, so each synchronized flow is
-- turned round until its expected number is 0. The number and channel of a head descriptor that
-- will synchronize its flow or pass are never looked at, so they are set to 0.
procedure normalize();
var d: seq_t;
begin
  for f: flow_t do
    if flows[f].synced then
      d := flows[f].expected;
      flows[f].expected := 0;
      if flows[f].has_released then
        flows[f].last_released := shifted(flows[f].last_released, d);
      endif;
      if flows[f].expired then
        flows[f].skip_target := shifted(flows[f].skip_target, d);
      endif;
      for c: channel_t do
        for i: slot_t do
          if i < flows[f].lists[c].count then
            flows[f].lists[c].seq[i] := shifted(flows[f].lists[c].seq[i], d);
          endif;
        endfor;
      endfor;
      if head.valid then
        if head.class = f then
          head.seq := shifted(head.seq, d);
        endif;
      endif;
    endif;
  endfor;
  if head.valid then
    if head.class = FLOWS then
      head.seq := 0;
      head.channel := 0;
    elsif !flows[head.class].synced then
      head.seq := 0;
      head.channel := 0;
    endif;
  endif;
end;

-- ARRIVALS
rule "frame arrives"
  fifo.count < FIFO_DEPTH
==>
begin
  fifo.age[fifo.count] := AGES - 1;
  fifo.count := fifo.count + 1;
  renumber_ages();
end;

-- The FIFO head moves to the spill list while anything waits ahead of it, and leaves
-- SPILL_RESERVE entries of the pool.
rule "arrival spilled"
  fifo.count > 0 & (head.valid | spill.count > 0) & POOL - pool_used() > SPILL_RESERVE
==>
begin
  spill.age[spill.count] := fifo.age[0];
  spill.count := spill.count + 1;
  for i: fifo_index_t do
    if i + 1 < fifo.count then
      fifo.age[i] := fifo.age[i + 1];
    endif;
  endfor;
  fifo.count := fifo.count - 1;
  undefine fifo.age[fifo.count];
  renumber_ages();
end;

-- The spill list is taken before the FIFO.
ruleset k: class_t; c: channel_t; s: seq_t do
  rule "arrival loaded"
    !head.valid & (spill.count > 0 | fifo.count > 0)
  ==>
  begin
    head.valid := true;
    head.class := k;
    head.channel := c;
    head.seq := s;
    if spill.count > 0 then
      head.age := spill.age[0];
      for i: slot_t do
        if i + 1 < spill.count then
          spill.age[i] := spill.age[i + 1];
        endif;
      endfor;
      spill.count := spill.count - 1;
      undefine spill.age[spill.count];
    else
      head.age := fifo.age[0];
      for i: fifo_index_t do
        if i + 1 < fifo.count then
          fifo.age[i] := fifo.age[i + 1];
        endif;
      endfor;
      fifo.count := fifo.count - 1;
      undefine fifo.age[fifo.count];
    endif;
    renumber_ages();
    normalize();
  end;
endruleset;

rule "head descriptor looked at"
  head.valid & accepts(head.class, head.channel, head.seq)
==>
var f: flow_t;
var c: channel_t;
var s: seq_t;
var before: 0..FLOWS*POOL+POOL;
var low: channel_t;
var o: outcome_t;
var keep: boolean;
begin
  c := head.channel;
  s := head.seq;
  before := pool_used();
  o := classify(head.class, c, s);
  keep := false;
  if o != PASS then
    f := head.class;
  endif;
  switch o
  case PASS:
  case SYNC:
    if flow_held(f) > 0 then
      error "unsynchronized flow holds entries";
    endif;
    flows[f].has_released := false;
    release(f, s, 0);
  case IN_ORDER:
    release(f, s, 0);
  case LATE:
    -- a copy, behind, or out of its channel's order, and never the number next in line
    assert s != next_number(f) "late drop of the next number";
    assert behind(s, flows[f].expected) | held(f, s)
           | (before_tail(f, c, s) & ahead(s, next_number(f)))
           "late drop of a number neither released, held nor below its channel's tail";
  case ARRIVAL_WAIT:
    error "waiting arrival taken";
  case DUE_STORE:
    -- The due head leaves in order, and the arrival takes its entry.
    release_head(f, due_channel(f), 0);
    push(f, c, s);
  case STORE:
    push(f, c, s);
  case SKIP_ARRIVAL:
    -- Pool full, and the arrival is below every held entry of its flow or the flow holds nothing.
    assert !any_due() "skip on a full pool while a due head can free an entry";
    assert spill.count = 0 "skip while arrivals wait in the pool";
    release(f, s, distance(s, flows[f].expected));
  case SKIP_HELD:
    -- Pool full: skip to the lowest held entry and store the arrival in its place. An arrival
    -- equal to a head is not stored, and is looked at again.
    assert !any_due() "skip on a full pool while a due head can free an entry";
    assert spill.count = 0 "skip while arrivals wait in the pool";
    keep := ties(f, s);
    low := lowest_channel(f);
    release_head(f, low, distance(flows[f].lists[low].seq[0], flows[f].expected));
    if !keep then
      push(f, c, s);
    endif;
  endswitch;

  -- one descriptor in, exactly one outcome
  if o = STORE then
    assert pool_used() = before + 1 "held count wrong after store";
  elsif keep then
    assert pool_used() + 1 = before "skip released no held entry";
  else
    assert pool_used() = before "held count changed without a store";
  endif;
  if !keep then
    judged_age := head.age;
    head.valid := false;
    undefine head.class;
    undefine head.channel;
    undefine head.seq;
    undefine head.age;
    renumber_ages();
  endif;
  normalize();
end;

-- DRAIN
ruleset f: flow_t do
  rule "release due entry"
    flows[f].synced & has_due(f) & !has_stale(f)
  ==>
  var c: channel_t;
  begin
    if flows[f].lists[0].count > 0 & flows[f].lists[0].seq[0] = flows[f].expected then
      c := 0;
    else
      c := 1;
    endif;
    release_head(f, c, 0);
    normalize();
  end;

  -- The copy of a released number on the other channel. In-order arrivals can pass it while it
  -- is alone in its list, so its number is not checked.
  ruleset c: channel_t do
    rule "drop stale copy"
      flows[f].lists[c].stale
    ==>
    begin
      pop(f, c);
    end;
  endruleset;

  rule "gap timer runs out"
    flow_held(f) > 0 & !flows[f].expired
  ==>
  begin
    if !flows[f].synced then
      error "timer expiry on an unsynchronized flow";
    endif;
    flows[f].expired := true;
    flows[f].skip_target := lowest_held(f);
  end;

  -- Arrivals of the flow other than the expected number wait for the skip, so it goes to the entry
  -- that was lowest when the timer ran out.
  rule "gap timer expiry"
    flows[f].expired & !has_due(f) & !has_stale(f)
  ==>
  var low: channel_t;
  var low_seq: seq_t;
  begin
    for c: channel_t do
      if flows[f].lists[c].count > 0 & behind(flows[f].lists[c].seq[0], flows[f].expected) then
        error "timer expiry with an entry behind";
      endif;
    endfor;
    low := lowest_channel(f);
    low_seq := flows[f].lists[low].seq[0];
    assert low_seq = flows[f].skip_target "timer skip passed by an arrival";
    release_head(f, low, distance(low_seq, flows[f].expected));
    normalize();
  end;

  -- A write while the flow holds entries is refused, so only an idle flow is written.
  rule "flow table write"
    flow_held(f) = 0
  ==>
  begin
    flows[f].enabled := !flows[f].enabled;
    flows[f].synced := false;
    undefine flows[f].expected;
    undefine flows[f].last_released;
    flows[f].has_released := false;
    normalize();
  end;
endruleset;

-- RESET
startstate
begin
  head.valid := false;
  undefine head.class;
  undefine head.channel;
  undefine head.seq;
  undefine head.age;
  fifo.count := 0;
  undefine fifo.age;
  spill.count := 0;
  undefine spill.age;
  judged_age := 0;
  for f: flow_t do
    flows[f].enabled := true;
    flows[f].synced := false;
    flows[f].expired := false;
    undefine flows[f].skip_target;
    undefine flows[f].expected;
    undefine flows[f].last_released;
    flows[f].has_released := false;
    for c: channel_t do
      clear_list(f, c);
    endfor;
  endfor;
end;

-- PROPERTIES
invariant "pool never over capacity"
  pool_used() <= POOL;

invariant "arrivals judged in arrival order"
  arrival_order_ok();

invariant "only synchronized flows hold entries"
  forall f: flow_t do flow_held(f) > 0 -> flows[f].synced endforall;

-- A stale head is left out, because in-order arrivals can pass it.
invariant "lists sorted and ahead of the expected number"
  forall f: flow_t do forall c: channel_t do forall i: slot_t do
    (i < flows[f].lists[c].count & !(i = 0 & flows[f].lists[c].stale) ->
       (ahead(flows[f].lists[c].seq[i], flows[f].expected)
        | flows[f].lists[c].seq[i] = flows[f].expected))
    & (i > 1 & i < flows[f].lists[c].count ->
       ahead(flows[f].lists[c].seq[i], flows[f].lists[c].seq[i - 1]))
    & (i = 1 & i < flows[f].lists[c].count & !flows[f].lists[c].stale ->
       ahead(flows[f].lists[c].seq[i], flows[f].lists[c].seq[i - 1]))
  endforall endforall endforall;

invariant "expected number follows the last release"
  forall f: flow_t do
    flows[f].synced & flows[f].has_released -> flows[f].expected = (flows[f].last_released + 1) % SEQ_MOD
  endforall;

liveness "the pool can always drain"
  pool_used() = 0;

-- REACH
cover "tied arrival left for another look"
  head.valid & head.class != FLOWS & accepts(head.class, head.channel, head.seq)
  & classify(head.class, head.channel, head.seq) = SKIP_HELD & ties(head.class, head.seq);

cover "in-order arrival passes a stale copy"
  head.valid & head.class != FLOWS & accepts(head.class, head.channel, head.seq)
  & classify(head.class, head.channel, head.seq) = IN_ORDER & has_stale(head.class);

cover "stale copy with an entry behind it"
  exists f: flow_t do stale_followed(f) endexists;

cover "due head released by a store that appends"
  head.valid & head.class != FLOWS & accepts(head.class, head.channel, head.seq)
  & classify(head.class, head.channel, head.seq) = DUE_STORE
  & flows[head.class].lists[head.channel].count > 0
  & !(due_channel(head.class) = head.channel & flows[head.class].lists[head.channel].count = 1);

cover "due head released by a store that takes its place"
  head.valid & head.class != FLOWS & accepts(head.class, head.channel, head.seq)
  & classify(head.class, head.channel, head.seq) = DUE_STORE
  & due_channel(head.class) = head.channel & flows[head.class].lists[head.channel].count = 1;

cover "due head released by a store that starts a list"
  head.valid & head.class != FLOWS & accepts(head.class, head.channel, head.seq)
  & classify(head.class, head.channel, head.seq) = DUE_STORE
  & flows[head.class].lists[head.channel].count = 0;

cover "arrival below its channel's tail waits for a due head"
  head.valid & head.class != FLOWS & classify(head.class, head.channel, head.seq) = ARRIVAL_WAIT;

cover "arrival below its channel's tail waits for a due entry behind a stale copy"
  head.valid & head.class != FLOWS & classify(head.class, head.channel, head.seq) = ARRIVAL_WAIT
  & !has_due(head.class);

cover "skip on a full pool waits for a due head"
  head.valid & head.class != FLOWS & !has_stale(head.class)
  & (classify(head.class, head.channel, head.seq) = SKIP_ARRIVAL
     | classify(head.class, head.channel, head.seq) = SKIP_HELD)
  & any_due();

cover "arrival spilled while the arrival register waits"
  head.valid & head.class != FLOWS & !accepts(head.class, head.channel, head.seq) & spill.count > 0;

cover "spill list takes every entry but the reserve"
  spill.count = POOL - SPILL_RESERVE;

cover "spill list taken while the FIFO holds an arrival"
  !head.valid & spill.count > 0 & fifo.count > 0;

cover "pool filled while arrivals wait on the spill list"
  spill.count > 0 & pool_used() = POOL;

cover "arrival waits for its flow's timer skip"
  head.valid & head.class != FLOWS & flows[head.class].enabled & flows[head.class].synced
  & timer_waits(head.class, head.seq);

cover "arrival below the skip target waits and will be passed"
  head.valid & head.class != FLOWS & flows[head.class].enabled & flows[head.class].synced
  & timer_waits(head.class, head.seq) & ahead(head.seq, flows[head.class].expected)
  & distance(head.seq, flows[head.class].expected)
    < distance(flows[head.class].skip_target, flows[head.class].expected);

cover "in-order arrival goes ahead of an expired timer"
  head.valid & head.class != FLOWS & accepts(head.class, head.channel, head.seq)
  & flows[head.class].expired & classify(head.class, head.channel, head.seq) = IN_ORDER;

cover "copy of a due head goes ahead of an expired timer"
  head.valid & head.class != FLOWS & accepts(head.class, head.channel, head.seq)
  & flows[head.class].expired & classify(head.class, head.channel, head.seq) = LATE
  & head.seq = flows[head.class].expected;

cover "timer skip while an arrival waits for it"
  exists f: flow_t do
    flows[f].expired & !has_due(f) & !has_stale(f)
    & head.valid & head.class = f & timer_waits(f, head.seq)
  endexists;
