-- Resequencer pipeline, one rule firing per clock cycle.

const
  FLOWS: 2;
  CHANNELS: 2;
  POOL: 3;
  SEQ_MOD: 8;
  HALF: 4;
  FIFO_DEPTH: 1;
  OUT_DEPTH: 3;
  WAIT: 1;                           -- gap wait in prescaler ticks
  DRAIN_CYCLES: 24;

type
  flow_t: 0..FLOWS-1;
  sid_t: 0..FLOWS-1;                 -- a disabled flow stands for a service ID in no entry
  channel_t: 0..CHANNELS-1;
  seq_t: 0..SEQ_MOD-1;
  entry_t: scalarset(POOL);          -- entries are interchangeable, so symmetry reduction applies
  free_count_t: 0..POOL;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  out_count_t: 0..OUT_DEPTH;
  wait_t: 0..WAIT;

  operation_t: enum {
    DUE, BEHIND, EXPIRE,             -- drain, from the flags
    UNSEQUENCED, SYNC, IN_ORDER, LATE, STORE, SKIP_ARRIVAL, SKIP_HELD
  };

  descriptor_t: record
    sid: sid_t;
    channel: channel_t;
    seq: seq_t;
  end;

  word_t: record                     -- descriptor RAM word and head register
    channel: channel_t;
    seq: seq_t;
  end;

  list_t: record
    nonempty: boolean;
    known: boolean;                  -- head register loaded
    head: entry_t;
    tail: entry_t;
    head_word: word_t;
    tail_seq: seq_t;
  end;

  flow_state_t: record
    enabled: boolean;
    unsync: boolean;
    expected: seq_t;
    timer: wait_t;
    expired: boolean;
    lists: array [channel_t] of list_t;
  end;

  flags_t: record                    -- registered copy, one cycle old
    due: array [channel_t] of boolean;
    behind: array [channel_t] of boolean;
    known: boolean;                  -- every nonempty list has its head loaded
    expire: boolean;
  end;

  state_t: record
    fifo: array [fifo_index_t] of descriptor_t;
    fifo_count: fifo_count_t;

    arrival_valid: boolean;          -- classified FIFO head
    arrival: descriptor_t;
    arrival_sequenced: boolean;
    arrival_flow: flow_t;

    flags: array [flow_t] of flags_t;

    execute_valid: boolean;          -- picked operation
    execute_op: operation_t;
    execute_flow: flow_t;
    execute_channel: channel_t;
    execute_arrival: descriptor_t;
    last_valid: boolean;             -- flow executed in the previous cycle
    last_flow: flow_t;

    refill_valid: boolean;           -- RAM read in flight to a head register
    refill_flow: flow_t;
    refill_channel: channel_t;
    refill_word: word_t;

    flows: array [flow_t] of flow_state_t;
    next: array [entry_t] of entry_t;
    free_head: entry_t;
    free_count: free_count_t;
    ram: array [entry_t] of word_t;
    out_count: out_count_t;

    -- ghost state
    owner_seq: array [entry_t] of seq_t;
    last_released: array [flow_t] of seq_t;
    has_released: array [flow_t] of boolean;
  end;

var
  s: state_t;

-- FUNCTIONS
function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function ahead(a: seq_t; b: seq_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < HALF;
end;

function behind(a: seq_t; b: seq_t): boolean;
begin
  return distance(a, b) >= HALF;
end;

function holds(st: state_t; f: flow_t): boolean;
begin
  return st.flows[f].lists[0].nonempty | st.flows[f].lists[1].nonempty;
end;

function held_total(st: state_t): 0..POOL;
begin
  return POOL - st.free_count;
end;

function releases(op: operation_t): boolean;
begin
  return op = DUE | op = EXPIRE | op = UNSEQUENCED | op = SYNC | op = IN_ORDER
         | op = SKIP_ARRIVAL | op = SKIP_HELD;
end;

function pops(op: operation_t): boolean;
begin
  return op = DUE | op = BEHIND | op = EXPIRE | op = SKIP_HELD;
end;

-- The operation restarts the gap timer of its flow.
function restarts(st: state_t; f: flow_t): boolean;
var op: operation_t;
begin
  op := st.execute_op;
  return op = DUE | op = EXPIRE | op = SKIP_HELD | op = SYNC | op = IN_ORDER | op = SKIP_ARRIVAL
         | (op = STORE & !holds(st, f));
end;

-- The operation takes the descriptor out of the arrival register.
function consumes(op: operation_t): boolean;
begin
  return op = UNSEQUENCED | op = SYNC | op = IN_ORDER | op = LATE | op = STORE | op = SKIP_ARRIVAL;
end;

function busy(st: state_t; f: flow_t): boolean;
begin
  return holds(st, f)
         | (st.arrival_valid & st.arrival_sequenced & st.arrival_flow = f)
         | (st.execute_valid & st.execute_flow = f & consumes(st.execute_op)
            & st.execute_op != UNSEQUENCED);
end;

-- Lowest held head of a flow, from its expected number.
function lowest_channel(st: state_t; f: flow_t): channel_t;
begin
  if !st.flows[f].lists[0].nonempty then
    return 1;
  endif;
  if !st.flows[f].lists[1].nonempty then
    return 0;
  endif;
  if distance(st.flows[f].lists[1].head_word.seq, st.flows[f].expected)
     < distance(st.flows[f].lists[0].head_word.seq, st.flows[f].expected) then
    return 1;
  endif;
  return 0;
end;

function flags_of(st: state_t; f: flow_t): flags_t;
var r: flags_t;
var l: list_t;
begin
  r.known := true;
  for c: channel_t do
    l := st.flows[f].lists[c];
    r.due[c] := l.nonempty & l.known & l.head_word.seq = st.flows[f].expected;
    r.behind[c] := l.nonempty & l.known & behind(l.head_word.seq, st.flows[f].expected);
    if l.nonempty & !l.known then
      r.known := false;
    endif;
  endfor;
  r.expire := holds(st, f) & st.flows[f].expired;
  return r;
end;

-- Order, skip count and data of every release of a sequenced flow.
procedure check_release(f: flow_t; seq: seq_t; lost: seq_t; first: boolean);
begin
  if first then
    s.has_released[f] := false;
  endif;
  if s.has_released[f] then
    -- A skip of HALF - 1 gives a step of exactly HALF.
    assert distance(seq, s.last_released[f]) >= 1
           & distance(seq, s.last_released[f]) <= HALF "release out of order";
    assert distance(seq, s.last_released[f]) = lost + 1 "skipped numbers not counted";
  endif;
  s.last_released[f] := seq;
  s.has_released[f] := true;
end;

-- Take the head of a list: free its entry and start the read of the next one.
procedure pop(f: flow_t; c: channel_t; var freed: 0..1);
var h: entry_t;
var n: entry_t;
begin
  h := s.flows[f].lists[c].head;
  assert s.flows[f].lists[c].nonempty & s.flows[f].lists[c].known "pop of an unknown head";
  assert s.owner_seq[h] = s.flows[f].lists[c].head_word.seq "head register holds another entry";
  if h != s.flows[f].lists[c].tail then
    n := s.next[h];
    s.flows[f].lists[c].head := n;
    s.flows[f].lists[c].known := false;
    undefine s.flows[f].lists[c].head_word;
    assert !s.refill_valid "two reads in one cycle";
    s.refill_valid := true;
    s.refill_flow := f;
    s.refill_channel := c;
    s.refill_word := s.ram[n];
  else
    s.flows[f].lists[c].nonempty := false;
    s.flows[f].lists[c].known := false;
    undefine s.flows[f].lists[c].head;
    undefine s.flows[f].lists[c].tail;
    undefine s.flows[f].lists[c].head_word;
    undefine s.flows[f].lists[c].tail_seq;
  endif;
  if s.free_count > 0 then
    s.next[h] := s.free_head;
  else
    undefine s.next[h];
  endif;
  s.free_head := h;
  s.free_count := s.free_count + 1;
  undefine s.ram[h];
  undefine s.owner_seq[h];
  freed := 1;
end;

procedure restart_timer(f: flow_t);
begin
  s.flows[f].timer := WAIT;
  s.flows[f].expired := false;
end;

-- Every entry is on exactly one list or on the free list.
function ownership_ok(st: state_t): boolean;
var seen: array [entry_t] of 0..2;
var e: entry_t;
var steps: 0..POOL+1;
var done: boolean;
begin
  for i: entry_t do
    seen[i] := 0;
  endfor;
  if st.free_count > 0 then
    e := st.free_head;
  endif;
  for k: 1..POOL do
    if k <= st.free_count then
      if seen[e] > 0 then
        return false;
      endif;
      seen[e] := 1;
      if k < st.free_count then
        e := st.next[e];
      endif;
    endif;
  endfor;
  for f: flow_t do
    for c: channel_t do
      if st.flows[f].lists[c].nonempty then
        e := st.flows[f].lists[c].head;
        done := false;
        steps := 0;
        while !done do
          if seen[e] > 0 | steps = POOL then
            return false;
          endif;
          seen[e] := 2;
          steps := steps + 1;
          if e = st.flows[f].lists[c].tail then
            done := true;
          else
            e := st.next[e];
          endif;
        endwhile;
      endif;
    endfor;
  endfor;
  for i: entry_t do
    if seen[i] = 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function shifted(x: seq_t; d: seq_t): seq_t;
begin
  return (x + SEQ_MOD - d) % SEQ_MOD;
end;

-- Every rule compares sequence numbers only by their difference, so each synchronized flow is
-- turned round until its expected number is 0. This divides the states by SEQ_MOD per flow.
procedure normalize(f: flow_t);
var d: seq_t;
var e: entry_t;
var done: boolean;
begin
  if s.flows[f].unsync then
    return;
  endif;
  d := s.flows[f].expected;
  if d = 0 then
    return;
  endif;
  s.flows[f].expected := 0;
  if s.has_released[f] then
    s.last_released[f] := shifted(s.last_released[f], d);
  endif;
  for i: fifo_index_t do
    if i < s.fifo_count then
      if s.fifo[i].sid = f then
        s.fifo[i].seq := shifted(s.fifo[i].seq, d);
      endif;
    endif;
  endfor;
  if s.arrival_valid then
    if s.arrival.sid = f then
      s.arrival.seq := shifted(s.arrival.seq, d);
    endif;
  endif;
  if s.execute_valid then
    if !isundefined(s.execute_arrival.sid) then
      if s.execute_arrival.sid = f then
        s.execute_arrival.seq := shifted(s.execute_arrival.seq, d);
      endif;
    endif;
  endif;
  if s.refill_valid then
    if s.refill_flow = f then
      s.refill_word.seq := shifted(s.refill_word.seq, d);
    endif;
  endif;
  for c: channel_t do
    if s.flows[f].lists[c].nonempty then
      if s.flows[f].lists[c].known then
        s.flows[f].lists[c].head_word.seq := shifted(s.flows[f].lists[c].head_word.seq, d);
      endif;
      s.flows[f].lists[c].tail_seq := shifted(s.flows[f].lists[c].tail_seq, d);
      e := s.flows[f].lists[c].head;
      done := false;
      while !done do
        s.owner_seq[e] := shifted(s.owner_seq[e], d);
        if !isundefined(s.ram[e].seq) then
          s.ram[e].seq := shifted(s.ram[e].seq, d);
        endif;
        if e = s.flows[f].lists[c].tail then
          done := true;
        else
          e := s.next[e];
        endif;
      endwhile;
    endif;
  endfor;
end;

function drained(st: state_t): boolean;
begin
  return st.fifo_count = 0 & !st.arrival_valid & !st.execute_valid & st.free_count = POOL;
end;

-- CLOCK
-- arrive: 0 none, 1 frame; write: FLOWS none, else the flow the register block writes.
-- Prescaler ticks and table writes come only in cycles without an arrival, which they do not
-- interact with, to keep the number of rules down. Arrivals carry the expected number, one or
-- two ahead of it or one behind it (the model turns each flow so that the expected number is 0).
-- Flow 1 arrives on channel 0 only and never behind. It shares the pool and the
-- pipeline with flow 0, which carries the duplicates and skips between channels.
procedure cycle(arrive: 0..1; sid: sid_t; channel: channel_t; seq: seq_t;
                ready: boolean; tick: boolean; write: 0..FLOWS);
  var p: state_t;
  var lock: array [flow_t] of boolean;
  var execute_release: 0..1;
  var execute_frees: 0..1;
  var execute_allocates: 0..1;
  var out_space: boolean;
  var pool_space: boolean;
  var picked: boolean;
  var op: operation_t;
  var op_flow: flow_t;
  var op_channel: channel_t;
  var fl: flags_t;
  var f: flow_t;
  var c: channel_t;
  var a: descriptor_t;
  var low: channel_t;
  var e: entry_t;
  var w: word_t;
  var freed: 0..1;
  var tokens_before: 0..FIFO_DEPTH+2+POOL;
  var tokens_after: 0..FIFO_DEPTH+2+POOL;
  var accepted: 0..1;
  var gone: 0..2;
  var write_effective: boolean;
  begin
    p := s;
    s.refill_valid := false;
    undefine s.refill_flow;
    undefine s.refill_channel;
    undefine s.refill_word;
    accepted := 0;
    gone := 0;
    freed := 0;
    tokens_before := p.fifo_count + (p.arrival_valid ? 1 : 0) + held_total(p)
                     + ((p.execute_valid & consumes(p.execute_op)) ? 1 : 0);

    -- PICK (from the flags and the arrival register, for the next cycle)
    for g: flow_t do
      lock[g] := (p.execute_valid & p.execute_flow = g & p.execute_op != UNSEQUENCED)
                 | (p.last_valid & p.last_flow = g);
    endfor;
    execute_release := (p.execute_valid & releases(p.execute_op)) ? 1 : 0;
    execute_frees := (p.execute_valid & pops(p.execute_op)) ? 1 : 0;
    execute_allocates := (p.execute_valid & p.execute_op = STORE) ? 1 : 0;
    out_space := p.out_count + execute_release < OUT_DEPTH;
    pool_space := p.free_count + execute_frees > execute_allocates;

    picked := false;
    for g: flow_t do
      fl := p.flags[g];
      if !picked & !lock[g] then
        for k: channel_t do
          if !picked & fl.behind[k] then
            picked := true;
            op := BEHIND;
            op_flow := g;
            op_channel := k;
          endif;
        endfor;
        for k: channel_t do
          if !picked & !fl.behind[0] & !fl.behind[1] & fl.due[k] & out_space then
            picked := true;
            op := DUE;
            op_flow := g;
            op_channel := k;
          endif;
        endfor;
        if !picked & fl.expire & fl.known & !fl.behind[0] & !fl.behind[1] & !fl.due[0] & !fl.due[1]
           & out_space then
          picked := true;
          op := EXPIRE;
          op_flow := g;
          op_channel := lowest_channel(p, g);
        endif;
      endif;
    endfor;

    if !picked & p.arrival_valid then
      a := p.arrival;
      if !p.arrival_sequenced then
        if out_space then
          picked := true;
          op := UNSEQUENCED;
          op_flow := 0;
        endif;
      else
        f := p.arrival_flow;
        fl := p.flags[f];
        if !lock[f] & fl.known & !fl.behind[0] & !fl.behind[1] & !fl.due[0] & !fl.due[1] then
          op_flow := f;
          if p.flows[f].unsync then
            op := SYNC;
          elsif a.seq = p.flows[f].expected then
            op := IN_ORDER;
          elsif behind(a.seq, p.flows[f].expected) then
            op := LATE;
          elsif p.flows[f].lists[a.channel].nonempty
                & !ahead(a.seq, p.flows[f].lists[a.channel].tail_seq) then
            op := LATE;
          elsif pool_space then
            op := STORE;
          elsif !holds(p, f) then
            op := SKIP_ARRIVAL;
          else
            low := lowest_channel(p, f);
            if distance(a.seq, p.flows[f].expected)
               < distance(p.flows[f].lists[low].head_word.seq, p.flows[f].expected) then
              op := SKIP_ARRIVAL;
            else
              op := SKIP_HELD;
              op_channel := low;
            endif;
          endif;
          picked := !releases(op) | out_space;
        endif;
      endif;
    endif;

    -- EXECUTE
    if p.execute_valid then
      f := p.execute_flow;
      switch p.execute_op
      case DUE:
        c := p.execute_channel;
        w := s.flows[f].lists[c].head_word;
        assert w.seq = s.flows[f].expected "due entry is not the expected number";
        assert w.channel = c "head register from the wrong channel";
        check_release(f, w.seq, 0, false);
        s.flows[f].expected := (w.seq + 1) % SEQ_MOD;
        pop(f, c, freed);
        restart_timer(f);
        gone := gone + 1;
      case BEHIND:
        c := p.execute_channel;
        assert behind(s.flows[f].lists[c].head_word.seq, s.flows[f].expected) "dropped head is not behind";
        pop(f, c, freed);
        gone := gone + 1;
      case EXPIRE, SKIP_HELD:
        low := lowest_channel(s, f);
        assert low = p.execute_channel "lowest head moved after the pick";
        w := s.flows[f].lists[low].head_word;
        assert w.channel = low "head register from the wrong channel";
        assert ahead(w.seq, s.flows[f].expected) "skip to an entry that is not ahead";
        check_release(f, w.seq, distance(w.seq, s.flows[f].expected), false);
        s.flows[f].expected := (w.seq + 1) % SEQ_MOD;
        pop(f, low, freed);
        restart_timer(f);
        gone := gone + 1;
      case UNSEQUENCED:
        gone := gone + 1;
      case SYNC:
        a := p.execute_arrival;
        assert !holds(s, f) "unsynchronized flow holds entries";
        check_release(f, a.seq, 0, true);
        s.flows[f].unsync := false;
        s.flows[f].expected := (a.seq + 1) % SEQ_MOD;
        restart_timer(f);
        gone := gone + 1;
      case IN_ORDER:
        a := p.execute_arrival;
        assert a.seq = s.flows[f].expected "in-order arrival is not expected";
        check_release(f, a.seq, 0, false);
        s.flows[f].expected := (a.seq + 1) % SEQ_MOD;
        restart_timer(f);
        gone := gone + 1;
      case SKIP_ARRIVAL:
        a := p.execute_arrival;
        assert ahead(a.seq, s.flows[f].expected) "skip to an arrival that is not ahead";
        check_release(f, a.seq, distance(a.seq, s.flows[f].expected), false);
        s.flows[f].expected := (a.seq + 1) % SEQ_MOD;
        restart_timer(f);
        gone := gone + 1;
      case LATE:
        gone := gone + 1;
      case STORE:
        a := p.execute_arrival;
        assert s.free_count > 0 "store into a full pool";
        assert ahead(a.seq, s.flows[f].expected) "stored entry is not ahead";
        e := s.free_head;
        assert isundefined(s.owner_seq[e]) "store into an occupied entry";
        if s.free_count > 1 then
          s.free_head := s.next[e];
        else
          undefine s.free_head;
        endif;
        s.free_count := s.free_count - 1;
        undefine s.next[e];
        s.owner_seq[e] := a.seq;
        if !holds(s, f) then
          restart_timer(f);
        endif;
        if !s.flows[f].lists[a.channel].nonempty then
          s.flows[f].lists[a.channel].nonempty := true;
          s.flows[f].lists[a.channel].known := true;
          s.flows[f].lists[a.channel].head := e;
          s.flows[f].lists[a.channel].head_word.channel := a.channel;
          s.flows[f].lists[a.channel].head_word.seq := a.seq;
        else
          assert ahead(a.seq, s.flows[f].lists[a.channel].tail_seq) "list out of order";
          s.next[s.flows[f].lists[a.channel].tail] := e;
          s.ram[e].channel := a.channel;
          s.ram[e].seq := a.seq;
        endif;
        s.flows[f].lists[a.channel].tail := e;
        s.flows[f].lists[a.channel].tail_seq := a.seq;
      endswitch;
    endif;

    -- REFILL (read data of the previous cycle into the head register)
    if p.refill_valid then
      assert s.flows[p.refill_flow].lists[p.refill_channel].nonempty "refill of an empty list";
      assert !s.flows[p.refill_flow].lists[p.refill_channel].known "refill over a loaded head";
      assert p.refill_word.seq = s.owner_seq[s.flows[p.refill_flow].lists[p.refill_channel].head]
             "refill read another entry";
      s.flows[p.refill_flow].lists[p.refill_channel].head_word := p.refill_word;
      s.flows[p.refill_flow].lists[p.refill_channel].known := true;
    endif;

    -- TIMERS
    for g: flow_t do
      if !holds(s, g) then
        undefine s.flows[g].timer;
        s.flows[g].expired := false;
      elsif tick & !(p.execute_valid & p.execute_flow = g & restarts(p, g)) then
        if s.flows[g].timer = 0 then
          s.flows[g].expired := true;
        else
          s.flows[g].timer := s.flows[g].timer - 1;
        endif;
      endif;
    endfor;

    -- PIPELINE REGISTERS
    if picked & consumes(op) then
      s.arrival_valid := false;
      undefine s.arrival;
      undefine s.arrival_sequenced;
      undefine s.arrival_flow;
    endif;
    s.last_valid := p.execute_valid & p.execute_op != UNSEQUENCED;
    if s.last_valid then
      s.last_flow := p.execute_flow;
    else
      undefine s.last_flow;
    endif;
    s.execute_valid := picked;
    if picked then
      s.execute_op := op;
      s.execute_flow := op_flow;
      if op = DUE | op = BEHIND | op = SKIP_HELD | op = EXPIRE then
        s.execute_channel := op_channel;
      else
        undefine s.execute_channel;
      endif;
      if consumes(op) then
        s.execute_arrival := p.arrival;
      else
        undefine s.execute_arrival;
      endif;
    else
      undefine s.execute_op;
      undefine s.execute_flow;
      undefine s.execute_channel;
      undefine s.execute_arrival;
    endif;

    -- FIFO head to the arrival register through the flow table
    if !p.arrival_valid & p.fifo_count > 0 then
      s.arrival_valid := true;
      s.arrival := p.fifo[0];
      if p.flows[p.fifo[0].sid].enabled then
        s.arrival_sequenced := true;
        s.arrival_flow := p.fifo[0].sid;
      else
        s.arrival_sequenced := false;
        undefine s.arrival_flow;
      endif;
      for i: fifo_index_t do
        if i + 1 < p.fifo_count then
          s.fifo[i] := p.fifo[i + 1];
        else
          undefine s.fifo[i];
        endif;
      endfor;
      s.fifo_count := p.fifo_count - 1;
    endif;

    -- An arrival finding the FIFO full at the start of the cycle is dropped.
    if arrive = 1 & p.fifo_count < FIFO_DEPTH then
      s.fifo[s.fifo_count].sid := sid;
      s.fifo[s.fifo_count].channel := channel;
      s.fifo[s.fifo_count].seq := seq;
      s.fifo_count := s.fifo_count + 1;
      accepted := 1;
    endif;

    -- OUTPUT
    if ready & p.out_count > 0 then
      s.out_count := s.out_count - 1;
    endif;
    if p.execute_valid & releases(p.execute_op) then
      assert s.out_count < OUT_DEPTH "output buffer overflow";
      s.out_count := s.out_count + 1;
    endif;

    -- FLOW TABLE WRITE (refused while busy)
    write_effective := write != FLOWS;
    if write_effective then
      write_effective := !busy(p, write);
    endif;
    if write_effective then
      s.flows[write].enabled := !p.flows[write].enabled;
      s.flows[write].unsync := true;
      undefine s.flows[write].expected;
      s.has_released[write] := false;
      undefine s.last_released[write];
    endif;

    -- FLAGS
    for g: flow_t do
      s.flags[g] := flags_of(p, g);
    endfor;

    for g: flow_t do
      normalize(g);
    endfor;

    -- Nothing looks at the number or channel of an unsequenced descriptor once it is classified.
    if s.arrival_valid then
      if !s.arrival_sequenced then
        s.arrival.seq := 0;
        s.arrival.channel := 0;
      endif;
    endif;
    if s.execute_valid then
      if s.execute_op = UNSEQUENCED then
        s.execute_arrival.seq := 0;
        s.execute_arrival.channel := 0;
      endif;
    endif;

    -- every descriptor accounted for
    tokens_after := s.fifo_count + (s.arrival_valid ? 1 : 0) + held_total(s)
                    + ((s.execute_valid & consumes(s.execute_op)) ? 1 : 0);
    assert tokens_after + gone = tokens_before + accepted "descriptor lost or made up";
end;

ruleset arrive: 0..1; sid: sid_t; channel: channel_t; seq: seq_t;
        ready: boolean; tick: boolean; write: 0..FLOWS do
  rule "cycle"
    (arrive = 1 & !tick & write = FLOWS & (seq <= 2 | seq = 7) & (sid = 0 | (channel = 0 & seq <= 2)))
    | (arrive = 0 & sid = 0 & channel = 0 & seq = 0)
  ==>
  begin
    cycle(arrive, sid, channel, seq, ready, tick, write);
  end;
endruleset;

-- With no arrivals, the output ready and the prescaler ticking, everything held must leave
-- within DRAIN_CYCLES. The rule runs the cycles and puts the state back.
rule "quiet inputs drain the pipeline"
var saved: state_t;
begin
  saved := s;
  for k: 1..DRAIN_CYCLES do
    cycle(0, 0, 0, 0, true, true, FLOWS);
  endfor;
  assert drained(s) "held entries do not drain";
  s := saved;
end;

-- RESET
startstate
var first: boolean;
var previous: entry_t;
begin
  undefine s;
  s.fifo_count := 0;
  s.arrival_valid := false;
  s.execute_valid := false;
  s.last_valid := false;
  s.refill_valid := false;
  for f: flow_t do
    s.flows[f].enabled := true;
    s.flows[f].unsync := true;
    s.flows[f].expired := false;
    for c: channel_t do
      s.flows[f].lists[c].nonempty := false;
      s.flows[f].lists[c].known := false;
    endfor;
    s.flags[f].due[0] := false;
    s.flags[f].due[1] := false;
    s.flags[f].behind[0] := false;
    s.flags[f].behind[1] := false;
    s.flags[f].known := true;
    s.flags[f].expire := false;
    s.has_released[f] := false;
  endfor;
  first := true;
  for i: entry_t do
    if first then
      s.free_head := i;
      first := false;
    else
      s.next[previous] := i;
    endif;
    previous := i;
  endfor;
  s.free_count := POOL;
  s.out_count := 0;
end;

-- PROPERTIES
invariant "entries owned once"
  ownership_ok(s);

invariant "only synchronized flows hold entries"
  forall f: flow_t do holds(s, f) -> !s.flows[f].unsync endforall;

invariant "held entries ahead of the expected number"
  forall f: flow_t do forall c: channel_t do
    (s.flows[f].lists[c].nonempty & s.flows[f].lists[c].known) ->
      (ahead(s.flows[f].lists[c].head_word.seq, s.flows[f].expected)
       | s.flows[f].lists[c].head_word.seq = s.flows[f].expected
       | s.flows[f].lists[c].head_word.seq = (s.flows[f].expected + SEQ_MOD - 1) % SEQ_MOD)
  endforall endforall;
