-- Resequencer rules as atomic messages: arrivals, releases, drops, skips and flow writes.

const
  FLOWS: 2;
  CHANNELS: 2;
  POOL: 3;
  SEQ_MOD: 8;
  HALF: 4;

type
  flow_t: 0..FLOWS-1;
  class_t: 0..FLOWS;                 -- FLOWS means the service ID is in no table entry
  channel_t: 0..CHANNELS-1;
  seq_t: 0..SEQ_MOD-1;
  depth_t: 0..POOL;
  slot_t: 0..POOL-1;

  list_t: record
    count: depth_t;
    seq: array [slot_t] of seq_t;    -- arrival order, slot 0 is the head
  end;

  flow_state_t: record
    enabled: boolean;
    synced: boolean;
    expected: seq_t;
    lists: array [channel_t] of list_t;
    last_released: seq_t;            -- ghost, order check
    has_released: boolean;           -- ghost
  end;

var
  flows: array [flow_t] of flow_state_t;
  head: record                       -- input FIFO head
    valid: boolean;
    class: class_t;
    channel: channel_t;
    seq: seq_t;
  end;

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

function pool_used(): 0..FLOWS*POOL;
var total: 0..FLOWS*POOL;
begin
  total := 0;
  for f: flow_t do
    total := total + flow_held(f);
  endfor;
  return total;
end;

function has_due(f: flow_t): boolean;
begin
  for c: channel_t do
    if flows[f].lists[c].count > 0 & flows[f].lists[c].seq[0] = flows[f].expected then
      return true;
    endif;
  endfor;
  return false;
end;

function has_behind(f: flow_t): boolean;
begin
  for c: channel_t do
    if flows[f].lists[c].count > 0 & behind(flows[f].lists[c].seq[0], flows[f].expected) then
      return true;
    endif;
  endfor;
  return false;
end;

-- A flow takes its next arrival only once its due entries and stale copies are gone.
function accepts(k: class_t): boolean;
begin
  if k = FLOWS then
    return true;
  endif;
  return !flows[k].enabled | (!has_due(k) & !has_behind(k));
end;

-- Lowest held entry of a flow, measured from its expected number.
function lowest_channel(f: flow_t): channel_t;
var best: channel_t;
var found: boolean;
begin
  found := false;
  best := 0;
  for c: channel_t do
    if flows[f].lists[c].count > 0 then
      if !found | distance(flows[f].lists[c].seq[0], flows[f].expected)
                  < distance(flows[f].lists[best].seq[0], flows[f].expected) then
        best := c;
        found := true;
      endif;
    endif;
  endfor;
  assert found "lowest entry of an empty flow";
  return best;
end;

procedure clear_list(f: flow_t; c: channel_t);
begin
  flows[f].lists[c].count := 0;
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
end;

-- ARRIVALS
ruleset k: class_t; c: channel_t; s: seq_t do
  rule "frame arrives"
    !head.valid
  ==>
  begin
    head.valid := true;
    head.class := k;
    head.channel := c;
    head.seq := s;
  end;
endruleset;

rule "head descriptor looked at"
  head.valid & accepts(head.class)
==>
var f: flow_t;
var c: channel_t;
var s: seq_t;
var before: 0..FLOWS*POOL;
var low: channel_t;
var low_seq: seq_t;
var outcome: 0..3;                   -- released, dropped, held, still waiting
begin
  c := head.channel;
  s := head.seq;
  before := pool_used();
  if head.class = FLOWS then
    outcome := 0;
  elsif !flows[head.class].enabled then
    outcome := 0;
  else
    f := head.class;
    if !flows[f].synced then
      if flow_held(f) > 0 then
        error "unsynchronized flow holds entries";
      endif;
      flows[f].has_released := false;
      release(f, s, 0);
      outcome := 0;
    elsif s = flows[f].expected then
      release(f, s, 0);
      outcome := 0;
    elsif behind(s, flows[f].expected) then
      outcome := 1;
    elsif flows[f].lists[c].count > 0
          & !ahead(s, flows[f].lists[c].seq[flows[f].lists[c].count - 1]) then
      outcome := 1;
    elsif pool_used() < POOL then
      push(f, c, s);
      outcome := 2;
    elsif flow_held(f) = 0 then
      -- Pool full and nothing of this flow to skip to: the arrival itself goes.
      release(f, s, distance(s, flows[f].expected));
      outcome := 0;
    else
      -- Pool full: skip to the lowest of the arrival and the flow's entries.
      -- A held entry wins a tie, and the arrival waits to be looked at again.
      low := lowest_channel(f);
      low_seq := flows[f].lists[low].seq[0];
      if distance(s, flows[f].expected) < distance(low_seq, flows[f].expected) then
        release(f, s, distance(s, flows[f].expected));
        outcome := 0;
      else
        release(f, low_seq, distance(low_seq, flows[f].expected));
        pop(f, low);
        outcome := 3;
      endif;
    endif;
  endif;

  -- one descriptor in, exactly one outcome
  if outcome = 2 then
    assert pool_used() = before + 1 "held count wrong after store";
  elsif outcome = 3 then
    assert pool_used() + 1 = before "skip released no held entry";
  else
    assert pool_used() = before "held count changed without a store";
  endif;
  if outcome != 3 then
    head.valid := false;
    undefine head.class;
    undefine head.channel;
    undefine head.seq;
  endif;
end;

-- DRAIN
ruleset f: flow_t do
  rule "release due entry"
    flows[f].synced & has_due(f) & !has_behind(f)
  ==>
  var c: channel_t;
  begin
    if flows[f].lists[0].count > 0 & flows[f].lists[0].seq[0] = flows[f].expected then
      c := 0;
    else
      c := 1;
    endif;
    release(f, flows[f].lists[c].seq[0], 0);
    pop(f, c);
  end;

  -- The copy of a released number on the other channel.
  ruleset c: channel_t do
    rule "drop behind entry"
      flows[f].lists[c].count > 0 & behind(flows[f].lists[c].seq[0], flows[f].expected)
    ==>
    begin
      if flows[f].lists[c].seq[0] != (flows[f].expected + SEQ_MOD - 1) % SEQ_MOD then
        error "held entry more than one behind";
      endif;
      pop(f, c);
    end;
  endruleset;

  rule "gap timer expiry"
    flow_held(f) > 0 & !has_due(f) & !has_behind(f)
  ==>
  var low: channel_t;
  var low_seq: seq_t;
  begin
    if !flows[f].synced then
      error "timer expiry on an unsynchronized flow";
    endif;
    for c: channel_t do
      if flows[f].lists[c].count > 0 & behind(flows[f].lists[c].seq[0], flows[f].expected) then
        error "timer expiry with an entry behind";
      endif;
    endfor;
    low := lowest_channel(f);
    low_seq := flows[f].lists[low].seq[0];
    release(f, low_seq, distance(low_seq, flows[f].expected));
    pop(f, low);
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
  end;
endruleset;

-- RESET
startstate
begin
  head.valid := false;
  undefine head.class;
  undefine head.channel;
  undefine head.seq;
  for f: flow_t do
    flows[f].enabled := true;
    flows[f].synced := false;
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

invariant "only synchronized flows hold entries"
  forall f: flow_t do flow_held(f) > 0 -> flows[f].synced endforall;

invariant "lists sorted and ahead of the expected number"
  forall f: flow_t do forall c: channel_t do forall i: slot_t do
    (i < flows[f].lists[c].count ->
       (ahead(flows[f].lists[c].seq[i], flows[f].expected)
        | flows[f].lists[c].seq[i] = flows[f].expected
        | (i = 0 & flows[f].lists[c].seq[i] = (flows[f].expected + SEQ_MOD - 1) % SEQ_MOD)))
    & (i > 0 & i < flows[f].lists[c].count ->
       ahead(flows[f].lists[c].seq[i], flows[f].lists[c].seq[i - 1]))
  endforall endforall endforall;

invariant "expected number follows the last release"
  forall f: flow_t do
    flows[f].synced & flows[f].has_released -> flows[f].expected = (flows[f].last_released + 1) % SEQ_MOD
  endforall;

liveness "the pool can always drain"
  pool_used() = 0;
