-- Resequencer pipeline, one rule firing per clock cycle.

const
  FLOWS: 2;
  CHANNELS: 2;
  POOL: 3;                           -- fills within the search bound
  SEQ_MOD: 8;
  HALF: 4;
  FIFO_DEPTH: 2;                     -- the second slot fills only in a cycle that spills
  OUT_DEPTH: 3;
  WAIT: 1;                           -- gap wait in prescaler ticks
  DRAIN_CYCLES: 24;
  AGES: FIFO_DEPTH + POOL + 4;
  SCRIPTS: 4;
  SCRIPT_FRAMES: 8;
  SCRIPT_CYCLES: 8;
  SKIP_CYCLES: 12;                   -- from a gap expiry to its skip, arrivals of the flow coming

  -- A single frame behind a loading or waiting arrival spills. The reserve is the RTL's, because it
  -- counts entries and not a share of the pool. A spill from a FIFO one short of full goes ahead of
  -- an arrival that is ready to be stored, and the spill pick does not count that store. With one
  -- entry left, the store would take the last one while arrivals wait on the spill list. A pool of 3
  -- therefore spills only while it is empty, and the spill list holds one entry. The frame rule never
  -- fills the FIFO, so the full level is reached only in the scripted run that sets the backlog.
  SPILL_LEVEL: 1;
  FULL_LEVEL: 2;                     -- FIFO_DEPTH - 1 in the RTL
  SPILL_RESERVE: 2;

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
  age_t: 0..AGES-1;                  -- order of arrival, renumbered every cycle
  script_t: 0..SCRIPTS-1;

  script_frame_t: record             -- a frame of a scripted run and the idle cycles behind it
    valid: boolean;
    sid: sid_t;
    channel: channel_t;
    seq: seq_t;
    idle: 0..2;
  end;

  operation_t: enum {
    DUE, BEHIND, EXPIRE,             -- drain, from the flags
    UNSEQUENCED, SYNC, IN_ORDER, LATE, STORE, SKIP_ARRIVAL, SKIP_HELD, DUE_STORE,
    SPILL, LOAD,
    ARRIVAL_WAIT                     -- arrival held back, never picked
  };

  descriptor_t: record
    sid: sid_t;
    channel: channel_t;
    seq: seq_t;
    age: age_t;                      -- ghost
  end;

  word_t: record                     -- descriptor RAM word and head register
    sid: sid_t;                      -- spill list words only
    channel: channel_t;
    seq: seq_t;
  end;

  list_t: record
    nonempty: boolean;
    known: boolean;                  -- head register loaded
    stale: boolean;                  -- head is a copy of a released number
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
    known: boolean;                  -- every nonempty list has its head loaded
    expire: boolean;
    low: channel_t;                  -- list of the lower head
    same: boolean;                   -- both heads hold the same number
  end;

  state_t: record
    fifo: array [fifo_index_t] of descriptor_t;
    fifo_count: fifo_count_t;
    backlog: boolean;                -- the RTL's FIFO is one short of full, past the frames held here

    arrival_valid: boolean;          -- classified FIFO or spill list head
    arrival_ready: boolean;          -- arrival flags belong to this arrival
    arrival_stalled: boolean;        -- ready and not taken a cycle ago
    arrival: descriptor_t;
    arrival_sequenced: boolean;
    arrival_flow: flow_t;
    head_hot: 0..FLOWS;              -- flow of the next arrival a cycle ago, FLOWS for none

    flags: array [flow_t] of flags_t;

    execute_valid: boolean;          -- picked operation
    execute_op: operation_t;
    execute_flow: flow_t;
    execute_channel: channel_t;
    execute_arrival: descriptor_t;
    execute_same: boolean;
    execute_append: boolean;
    execute_keep: boolean;           -- a skip that leaves the arrival for another look
    execute_load: boolean;           -- load of the spill head, alone or beside an arrival's operation
    execute_entry: entry_t;          -- spill head to load
    execute_tail: entry_t;           -- spill tail to append to
    last_valid: boolean;             -- flow executed in the previous cycle
    last_flow: flow_t;

    refill_valid: boolean;           -- RAM read in flight to a head register
    refill_spill: boolean;
    refill_flow: flow_t;
    refill_channel: channel_t;
    refill_word: word_t;

    spill_nonempty: boolean;
    spill_known: boolean;
    spill_head: entry_t;
    spill_tail: entry_t;
    spill_word: word_t;

    late_valid: boolean;             -- RAM write of an entry appended into a popped entry
    late_flow: flow_t;
    late_entry: entry_t;
    late_word: word_t;

    flows: array [flow_t] of flow_state_t;
    next: array [entry_t] of entry_t;
    free_head: entry_t;
    free_count: free_count_t;
    ram: array [entry_t] of word_t;
    out_count: out_count_t;

    -- ghost state
    owner_seq: array [entry_t] of seq_t;
    spilled: array [entry_t] of descriptor_t;
    judged_age: age_t;               -- last arrival taken
    arrival_spilled: boolean;        -- arrival loaded from the spill list
    execute_forwarded: boolean;      -- load taken from the RAM output
    last_released: array [flow_t] of seq_t;
    has_released: array [flow_t] of boolean;
    script_cycles: 0..SCRIPT_CYCLES; -- left after a scripted start, undefined after reset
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

function holds(var st: state_t; f: flow_t): boolean;
begin
  return st.flows[f].lists[0].nonempty | st.flows[f].lists[1].nonempty;
end;

function held_total(var st: state_t): 0..POOL;
begin
  return POOL - st.free_count;
end;

function releases(op: operation_t): boolean;
begin
  return op = DUE | op = EXPIRE | op = UNSEQUENCED | op = SYNC | op = IN_ORDER
         | op = SKIP_ARRIVAL | op = SKIP_HELD | op = DUE_STORE;
end;

-- A skip of a held entry, or a store that releases a due head, gives the popped entry to the
-- arrival, so it frees nothing, unless a skip's arrival ties with a head and stays in its register.
function execute_frees(var st: state_t): boolean;
var op: operation_t;
begin
  if !st.execute_valid then
    return false;
  endif;
  op := st.execute_op;
  return op = DUE | op = BEHIND | op = EXPIRE | (op = SKIP_HELD & st.execute_keep) | st.execute_load;
end;

-- The operation restarts the gap timer of its flow.
function restarts(var st: state_t; f: flow_t): boolean;
var op: operation_t;
begin
  op := st.execute_op;
  return op = DUE | op = EXPIRE | op = SKIP_HELD | op = SYNC | op = IN_ORDER | op = SKIP_ARRIVAL
         | op = DUE_STORE | (op = STORE & !holds(st, f));
end;

-- The operation takes the descriptor out of the arrival register.
function consumes(op: operation_t; keep: boolean): boolean;
begin
  return op = UNSEQUENCED | op = SYNC | op = IN_ORDER | op = LATE | op = STORE | op = SKIP_ARRIVAL
         | (op = SKIP_HELD & !keep) | op = DUE_STORE;
end;

function execute_takes(var st: state_t): boolean;
begin
  return st.execute_valid & consumes(st.execute_op, st.execute_op = SKIP_HELD & st.execute_keep);
end;

-- The operation executes for a flow, which it locks.
function flow_operation(var st: state_t): boolean;
begin
  return st.execute_valid & st.execute_op != UNSEQUENCED & st.execute_op != SPILL & st.execute_op != LOAD;
end;

-- Descriptors in the FIFO, the arrival register, the pool and execute. A spill in execute holds the
-- FIFO head that its entry will take, and a load in execute the head that the arrival register holds.
function tokens(var st: state_t): 0..FIFO_DEPTH+3+POOL;
var n: 0..FIFO_DEPTH+3+POOL;
begin
  n := st.fifo_count + (st.arrival_valid ? 1 : 0) + held_total(st) + (execute_takes(st) ? 1 : 0);
  if st.execute_valid then
    if st.execute_op = SPILL then
      n := n + 1;
    endif;
    if st.execute_load then
      n := n - 1;
    endif;
  endif;
  return n;
end;

function busy(var st: state_t; f: flow_t): boolean;
begin
  return holds(st, f)
         | (st.arrival_valid & st.arrival_sequenced & st.arrival_flow = f)
         | (execute_takes(st) & st.execute_flow = f & st.execute_op != UNSEQUENCED);
end;

-- Lower of the two heads of a flow, by the sign of their difference.
function lowest_channel(var st: state_t; f: flow_t): channel_t;
begin
  if !st.flows[f].lists[0].nonempty then
    return 1;
  endif;
  if !st.flows[f].lists[1].nonempty then
    return 0;
  endif;
  if behind(st.flows[f].lists[1].head_word.seq, st.flows[f].lists[0].head_word.seq) then
    return 1;
  endif;
  return 0;
end;

function stale_any(var st: state_t; f: flow_t): boolean;
begin
  return st.flows[f].lists[0].stale | st.flows[f].lists[1].stale;
end;

-- The list holds a stale copy and nothing else.
function stale_only(var st: state_t; f: flow_t; c: channel_t): boolean;
begin
  return st.flows[f].lists[c].stale & st.flows[f].lists[c].head = st.flows[f].lists[c].tail;
end;

function stale_followed(var st: state_t; f: flow_t): boolean;
begin
  return (st.flows[f].lists[0].stale & !stale_only(st, f, 0))
         | (st.flows[f].lists[1].stale & !stale_only(st, f, 1));
end;

-- A head refilled in this cycle is taken from the RAM output.
function flags_of(var st: state_t; f: flow_t): flags_t;
var r: flags_t;
var nonempty: array [channel_t] of boolean;
var known: array [channel_t] of boolean;
var seq: array [channel_t] of seq_t;
begin
  r.known := true;
  for c: channel_t do
    nonempty[c] := st.flows[f].lists[c].nonempty;
    known[c] := st.flows[f].lists[c].known;
    if known[c] then
      seq[c] := st.flows[f].lists[c].head_word.seq;
    endif;
    if st.refill_valid then
      if !st.refill_spill then
        if st.refill_flow = f & st.refill_channel = c then
          known[c] := true;
          seq[c] := st.refill_word.seq;
        endif;
      endif;
    endif;
    r.due[c] := nonempty[c] & known[c] & !st.flows[f].lists[c].stale & seq[c] = st.flows[f].expected;
    if nonempty[c] & !known[c] then
      r.known := false;
    endif;
  endfor;
  r.expire := holds(st, f) & st.flows[f].expired;
  r.low := 0;
  r.same := false;
  if r.known then
    r.low := (nonempty[1] & (!nonempty[0] | behind(seq[1], seq[0]))) ? 1 : 0;
    r.same := nonempty[0] & nonempty[1] & seq[0] = seq[1];
  endif;
  return r;
end;

function any_due(var st: state_t): boolean;
begin
  return exists g: flow_t do st.flags[g].due[0] | st.flags[g].due[1] endexists;
end;

-- The flow holds the number, a stale head aside. Taken from the entries, not the head registers.
function held(var st: state_t; f: flow_t; seq: seq_t): boolean;
var e: entry_t;
var done: boolean;
begin
  for c: channel_t do
    if st.flows[f].lists[c].nonempty then
      e := st.flows[f].lists[c].head;
      done := false;
      if st.flows[f].lists[c].stale then
        done := e = st.flows[f].lists[c].tail;
        if !done then
          e := st.next[e];
        endif;
      endif;
      for k: 1..POOL do
        if !done then
          if st.owner_seq[e] = seq then
            return true;
          endif;
          if e = st.flows[f].lists[c].tail then
            done := true;
          else
            e := st.next[e];
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

-- A head entry holds the expected number, whatever its head register shows.
function due_held(var st: state_t; f: flow_t): boolean;
begin
  return exists c: channel_t do
           st.flows[f].lists[c].nonempty & !st.flows[f].lists[c].stale
           & st.owner_seq[st.flows[f].lists[c].head] = st.flows[f].expected
         endexists;
end;

-- Expected number once the due heads, and the heads they make due, have left.
function next_number(var st: state_t; f: flow_t): seq_t;
var n: seq_t;
begin
  n := st.flows[f].expected;
  for k: 1..POOL do
    if held(st, f, n) then
      n := (n + 1) % SEQ_MOD;
    endif;
  endfor;
  return n;
end;

-- The arrival is not after the tail of its list. A list holding only a stale copy does not bound it.
function before_tail(var st: state_t; f: flow_t; a: descriptor_t): boolean;
begin
  return st.flows[f].lists[a.channel].nonempty & !stale_only(st, f, a.channel)
         & !ahead(a.seq, st.flows[f].lists[a.channel].tail_seq);
end;

function pool_space(var st: state_t): boolean;
begin
  return st.free_count + (execute_frees(st) ? 1 : 0)
         > ((st.execute_valid & (st.execute_op = STORE | st.execute_op = SPILL)) ? 1 : 0);
end;

-- Decision on a ready arrival of a sequenced flow that is not locked, from the flags. The arrival
-- is judged as if its flow's due heads had left.
function arrival_operation(var st: state_t): operation_t;
var f: flow_t;
var a: descriptor_t;
var due: boolean;
var lowest: boolean;
begin
  f := st.arrival_flow;
  a := st.arrival;
  due := st.flags[f].due[0] | st.flags[f].due[1];
  if st.flows[f].unsync then
    return SYNC;
  elsif a.seq = st.flows[f].expected & !due then
    return IN_ORDER;
  elsif a.seq = st.flows[f].expected | behind(a.seq, st.flows[f].expected)
        | (before_tail(st, f, a) & !due & !stale_followed(st, f)) then
    return LATE;
  elsif before_tail(st, f, a) then
    return ARRIVAL_WAIT;
  elsif due then
    return DUE_STORE;
  elsif pool_space(st) then
    return STORE;
  endif;
  lowest := true;
  for k: channel_t do
    if st.flows[f].lists[k].nonempty then
      if !behind(a.seq, st.flows[f].lists[k].head_word.seq) then
        lowest := false;
      endif;
    endif;
  endfor;
  if !holds(st, f) | lowest then
    return SKIP_ARRIVAL;
  endif;
  return SKIP_HELD;
end;

-- A skip, or a store that releases a due head, waits for a stale copy, which would count as the
-- lowest head, and an in-order arrival for a stale copy with entries behind it, one of which may be
-- the expected number. A skip also waits while any flow has a due head, whose drain frees an entry.
-- Once the flow's gap timer has expired, only the expected number goes ahead of the timer's skip.
function arrival_waits(var st: state_t; op: operation_t): boolean;
var f: flow_t;
begin
  f := st.arrival_flow;
  return op = ARRIVAL_WAIT
         | ((op = SKIP_ARRIVAL | op = SKIP_HELD) & any_due(st))
         | (stale_any(st, f) & (op = SKIP_ARRIVAL | op = SKIP_HELD | op = DUE_STORE))
         | (stale_followed(st, f) & op = IN_ORDER)
         | (st.flags[f].expire & st.arrival.seq != st.flows[f].expected);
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

-- Take the head of a list and start the read of the next one. The entry goes to the free list,
-- or stays out of it when a skip of a held entry stores the arrival in it.
procedure pop(f: flow_t; c: channel_t; reuse: boolean);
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
    assert !isundefined(s.ram[n].seq) "read of an entry not yet written";
    s.refill_valid := true;
    s.refill_spill := false;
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
  s.flows[f].lists[c].stale := false;
  if reuse then
    undefine s.next[h];
  else
    if s.free_count > 0 then
      s.next[h] := s.free_head;
    else
      undefine s.next[h];
    endif;
    s.free_head := h;
    s.free_count := s.free_count + 1;
  endif;
  undefine s.ram[h];
  undefine s.owner_seq[h];
end;

-- Put an arrival in entry e, as the head of an empty list or behind the tail. The RAM write of
-- an appended entry waits a cycle when late is set.
procedure place(f: flow_t; a: descriptor_t; e: entry_t; append: boolean; late: boolean);
begin
  assert isundefined(s.owner_seq[e]) "store into an occupied entry";
  assert append = s.flows[f].lists[a.channel].nonempty "append flag does not match the list";
  s.owner_seq[e] := a.seq;
  if !append then
    s.flows[f].lists[a.channel].nonempty := true;
    s.flows[f].lists[a.channel].known := true;
    s.flows[f].lists[a.channel].head := e;
    s.flows[f].lists[a.channel].head_word.channel := a.channel;
    s.flows[f].lists[a.channel].head_word.seq := a.seq;
  else
    -- A lone stale copy may lie any distance behind, because in-order arrivals pass it.
    assert stale_only(s, f, a.channel) | ahead(a.seq, s.flows[f].lists[a.channel].tail_seq)
           "list out of order";
    s.next[s.flows[f].lists[a.channel].tail] := e;
    if late then
      s.late_valid := true;
      s.late_flow := f;
      s.late_entry := e;
      s.late_word.channel := a.channel;
      s.late_word.seq := a.seq;
    else
      s.ram[e].channel := a.channel;
      s.ram[e].seq := a.seq;
    endif;
  endif;
  s.flows[f].lists[a.channel].tail := e;
  s.flows[f].lists[a.channel].tail_seq := a.seq;
end;

-- Take the spill head, which the arrival register holds already, and start the read of the next one.
procedure spill_pop(h: entry_t);
var n: entry_t;
begin
  assert s.spill_nonempty & s.spill_head = h "load of another entry";
  if h != s.spill_tail then
    n := s.next[h];
    s.spill_head := n;
    s.spill_known := false;
    undefine s.spill_word;
    assert !s.refill_valid "two reads in one cycle";
    assert !isundefined(s.ram[n].seq) "read of an entry not yet written";
    s.refill_valid := true;
    s.refill_spill := true;
    s.refill_word := s.ram[n];
  else
    s.spill_nonempty := false;
    s.spill_known := false;
    undefine s.spill_head;
    undefine s.spill_tail;
    undefine s.spill_word;
  endif;
  if s.free_count > 0 then
    s.next[h] := s.free_head;
  else
    undefine s.next[h];
  endif;
  s.free_head := h;
  s.free_count := s.free_count + 1;
  undefine s.ram[h];
  undefine s.spilled[h];
end;

-- Move the FIFO head to a free entry at the end of the spill list. The first entry is kept in the
-- head register only, and the RAM is written for the others.
procedure spill_push(a: descriptor_t; append: boolean; tail: entry_t);
var e: entry_t;
var w: word_t;
begin
  assert s.free_count > 0 "spill into a full pool";
  e := s.free_head;
  if s.free_count > 1 then
    s.free_head := s.next[e];
  else
    undefine s.free_head;
  endif;
  s.free_count := s.free_count - 1;
  undefine s.next[e];
  s.spilled[e] := a;
  w.sid := a.sid;
  w.channel := a.channel;
  w.seq := a.seq;
  if append then
    s.next[tail] := e;
    s.ram[e] := w;
  else
    s.spill_head := e;
    s.spill_known := true;
    s.spill_word := w;
  endif;
  s.spill_tail := e;
  s.spill_nonempty := true;
end;

-- A release from a head leaves the other list's head, if it has the same number, as a copy.
procedure mark_copy(f: flow_t; c: channel_t; seq: seq_t; same: boolean);
begin
  if same then
    assert s.flows[f].lists[1 - c].nonempty & s.flows[f].lists[1 - c].known
           & s.flows[f].lists[1 - c].head_word.seq = seq "copy flag on another number";
    s.flows[f].lists[1 - c].stale := true;
  endif;
end;

procedure restart_timer(f: flow_t);
begin
  s.flows[f].timer := WAIT;
  s.flows[f].expired := false;
end;

-- Every entry is on exactly one list, on the spill list or on the free list.
function ownership_ok(var st: state_t): boolean;
var seen: array [entry_t] of 0..3;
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
  if st.spill_nonempty then
    if isundefined(st.spill_head) | isundefined(st.spill_tail) then
      return false;
    endif;
    e := st.spill_head;
    done := false;
    steps := 0;
    while !done do
      if seen[e] > 0 | steps = POOL | isundefined(st.spilled[e].age) then
        return false;
      endif;
      seen[e] := 3;
      steps := steps + 1;
      if e = st.spill_tail then
        done := true;
      elsif isundefined(st.next[e]) then
        return false;
      else
        e := st.next[e];
      endif;
    endwhile;
  endif;
  for i: entry_t do
    if seen[i] = 0 then
      return false;
    endif;
  endfor;
  return true;
end;

-- Arrivals wait in the FIFO, on the spill list, or in a spill in execute, from oldest to newest:
-- spill list, spill in execute, FIFO. The arrival register holds an older one than all of these,
-- and a newer one than the last arrival taken. A load in execute has put the spill head in the
-- arrival register already.
function arrival_order_ok(var st: state_t): boolean;
var e: entry_t;
var done: boolean;
var steps: 0..POOL;
var previous: age_t;
var loading: boolean;
begin
  previous := st.judged_age;
  loading := st.execute_valid & st.execute_load;
  if st.arrival_valid then
    if st.arrival.age <= previous then
      return false;
    endif;
    previous := st.arrival.age;
  endif;
  if st.spill_nonempty then
    e := st.spill_head;
    done := false;
    steps := 0;
    while !done & steps < POOL do
      if loading & steps = 0 then
        if !st.arrival_valid | st.spilled[e].age != previous then
          return false;
        endif;
      elsif st.spilled[e].age <= previous then
        return false;
      endif;
      previous := st.spilled[e].age;
      steps := steps + 1;
      if e = st.spill_tail then
        done := true;
      else
        e := st.next[e];
      endif;
    endwhile;
  elsif loading then
    return false;
  endif;
  if st.execute_valid then
    if st.execute_op = SPILL then
      if st.execute_arrival.age <= previous then
        return false;
      endif;
      previous := st.execute_arrival.age;
    endif;
  endif;
  for i: fifo_index_t do
    if i < st.fifo_count then
      if st.fifo[i].age <= previous then
        return false;
      endif;
      previous := st.fifo[i].age;
    endif;
  endfor;
  return true;
end;

-- Every held number but a stale head is the expected number or ahead of it, and each list rises
-- from the entry after a stale head to its tail.
function order_ok(var st: state_t): boolean;
var e: entry_t;
var done: boolean;
var checked: boolean;                -- previous entry is not a stale head
var previous: seq_t;
begin
  for f: flow_t do
    for c: channel_t do
      if st.flows[f].lists[c].nonempty then
        e := st.flows[f].lists[c].head;
        done := false;
        checked := false;
        if st.flows[f].lists[c].stale then
          previous := st.owner_seq[e];
          done := e = st.flows[f].lists[c].tail;
          if !done then
            e := st.next[e];
          endif;
        endif;
        for k: 1..POOL do
          if !done then
            if !ahead(st.owner_seq[e], st.flows[f].expected)
               & st.owner_seq[e] != st.flows[f].expected then
              return false;
            endif;
            if checked & !ahead(st.owner_seq[e], previous) then
              return false;
            endif;
            checked := true;
            previous := st.owner_seq[e];
            if e = st.flows[f].lists[c].tail then
              done := true;
            else
              e := st.next[e];
            endif;
          endif;
        endfor;
        if previous != st.flows[f].lists[c].tail_seq then
          return false;
        endif;
      endif;
    endfor;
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
    if s.refill_spill then
      if s.refill_word.sid = f then
        s.refill_word.seq := shifted(s.refill_word.seq, d);
      endif;
    elsif s.refill_flow = f then
      s.refill_word.seq := shifted(s.refill_word.seq, d);
    endif;
  endif;
  if s.spill_known then
    if s.spill_word.sid = f then
      s.spill_word.seq := shifted(s.spill_word.seq, d);
    endif;
  endif;
  for i: entry_t do
    if !isundefined(s.spilled[i].sid) then
      if s.spilled[i].sid = f then
        s.spilled[i].seq := shifted(s.spilled[i].seq, d);
        if !isundefined(s.ram[i].seq) then
          s.ram[i].seq := shifted(s.ram[i].seq, d);
        endif;
      endif;
    endif;
  endfor;
  if s.late_valid then
    if s.late_flow = f then
      s.late_word.seq := shifted(s.late_word.seq, d);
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

function locked(var st: state_t; f: flow_t): boolean;
begin
  return (flow_operation(st) & st.execute_flow = f)
         | (st.last_valid & st.last_flow = f);
end;

-- The flow can be picked for a drain in the cycle that starts with this state.
function may_drain(var st: state_t; f: flow_t): boolean;
begin
  return !locked(st, f) & st.flags[f].known
         & (stale_any(st, f) | st.flags[f].due[0] | st.flags[f].due[1] | st.flags[f].expire);
end;

-- The arrival is ready and its flow neither locked nor waiting for a head register.
function arrival_judged(var st: state_t): boolean;
begin
  return st.arrival_valid & st.arrival_ready & st.arrival_sequenced & !locked(st, st.arrival_flow)
         & st.flags[st.arrival_flow].known;
end;

function drained(var st: state_t): boolean;
begin
  return st.fifo_count = 0 & !st.arrival_valid & !st.execute_valid & st.free_count = POOL;
end;

function out_space_of(var st: state_t): boolean;
begin
  return st.out_count + ((st.execute_valid & releases(st.execute_op)) ? 1 : 0) < OUT_DEPTH;
end;

-- Nothing is picked while a pop that appends the arrival in its entry executes, so the RAM
-- write has the next cycle to itself.
function pick_hold(var st: state_t): boolean;
begin
  return st.execute_valid & ((st.execute_op = SKIP_HELD & !st.execute_keep) | st.execute_op = DUE_STORE)
         & st.execute_append;
end;

-- SPILL LIST
function spill_refill(var st: state_t): boolean;
begin
  return st.refill_valid & st.refill_spill;
end;

-- The head refilled after a load is taken from the RAM output.
function spill_ready(var st: state_t): boolean;
begin
  return st.spill_nonempty & (st.spill_known | spill_refill(st));
end;

function spill_view(var st: state_t): word_t;
begin
  if spill_refill(st) then
    return st.refill_word;
  endif;
  return st.spill_word;
end;

function spill_emptied(var st: state_t): boolean;
begin
  if st.execute_valid then
    if st.execute_load then
      return st.execute_entry = st.spill_tail;
    endif;
  endif;
  return false;
end;

-- The FIFO head moves to the spill list while the FIFO holds SPILL_LEVEL or more and the arrival
-- loads or waits, and while it holds FULL_LEVEL or more and anything is ahead of it. A spill in
-- execute has a tail that the pick cannot see yet.
function spill_picks(var st: state_t): boolean;
begin
  if st.execute_valid then
    if st.execute_op = SPILL then
      return false;
    endif;
  endif;
  return !pick_hold(st) & st.free_count > SPILL_RESERVE & out_space_of(st)
         & ((st.fifo_count >= SPILL_LEVEL & st.arrival_valid & st.arrival_sequenced
             & (!st.arrival_ready | st.arrival_stalled))
            | ((st.fifo_count >= FULL_LEVEL | (st.backlog & st.fifo_count > 0))
               & (st.arrival_valid | st.spill_nonempty)));
end;

-- The FIFO loads the arrival register only behind an empty spill list, and not while a spill
-- that starts the list executes.
function fifo_loads(var st: state_t): boolean;
begin
  return !st.arrival_valid & st.fifo_count > 0 & !st.spill_nonempty
         & !(st.execute_valid & st.execute_op = SPILL);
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
  present[s.judged_age] := true;
  if s.arrival_valid then
    present[s.arrival.age] := true;
  endif;
  for e: entry_t do
    if !isundefined(s.spilled[e].age) then
      present[s.spilled[e].age] := true;
    endif;
  endfor;
  if s.execute_valid then
    if s.execute_op = SPILL then
      present[s.execute_arrival.age] := true;
    endif;
  endif;
  for i: fifo_index_t do
    if i < s.fifo_count then
      present[s.fifo[i].age] := true;
    endif;
  endfor;
  n := 0;
  for x: age_t do
    if present[x] then
      rank[x] := n;
      n := n + 1;
    endif;
  endfor;
  s.judged_age := rank[s.judged_age];
  if s.arrival_valid then
    s.arrival.age := rank[s.arrival.age];
  endif;
  for e: entry_t do
    if !isundefined(s.spilled[e].age) then
      s.spilled[e].age := rank[s.spilled[e].age];
    endif;
  endfor;
  if s.execute_valid then
    if s.execute_op = SPILL then
      s.execute_arrival.age := rank[s.execute_arrival.age];
    endif;
  endif;
  for i: fifo_index_t do
    if i < s.fifo_count then
      s.fifo[i].age := rank[s.fifo[i].age];
    endif;
  endfor;
end;

-- CLOCK
-- arrive: 0 none, 1 frame; write: FLOWS none, else the flow the register block writes; old_head:
-- flow of the word left in the head slot of an empty FIFO, FLOWS for none.
-- Prescaler ticks and table writes come only in cycles without an arrival, which they do not
-- interact with, to keep the number of rules down. Arrivals carry the expected number, one to
-- three ahead of it or one behind it (the model turns each flow so that the expected number is 0).
-- Three ahead lets the arrival after a skip be ahead of the new expected number.
-- Flow 1 arrives on channel 0 only, never behind and at most two ahead. It shares the pool and
-- the pipeline with flow 0, which carries the duplicates and skips between channels.
procedure cycle(arrive: 0..1; sid: sid_t; channel: channel_t; seq: seq_t;
                ready: boolean; tick: boolean; write: 0..FLOWS; old_head: 0..FLOWS);
  var p: state_t;
  var lock: array [flow_t] of boolean;
  var out_space: boolean;
  var fifo_load: boolean;
  var spill_pick: boolean;
  var reload: boolean;
  var spill_load: boolean;
  var blocked: array [flow_t] of boolean;
  var hold: boolean;
  var picked: boolean;
  var taken: boolean;
  var op: operation_t;
  var op_flow: flow_t;
  var op_channel: channel_t;
  var op_same: boolean;
  var op_append: boolean;
  var op_keep: boolean;
  var fl: flags_t;
  var f: flow_t;
  var c: channel_t;
  var a: descriptor_t;
  var low: channel_t;
  var e: entry_t;
  var w: word_t;
  var loaded: descriptor_t;
  var ram_uses: 0..3;
  var tokens_before: 0..FIFO_DEPTH+3+POOL;
  var tokens_after: 0..FIFO_DEPTH+3+POOL;
  var accepted: 0..1;
  var gone: 0..2;
  var write_effective: boolean;
  begin
    p := s;
    s.refill_valid := false;
    undefine s.refill_spill;
    undefine s.refill_flow;
    undefine s.refill_channel;
    undefine s.refill_word;
    s.late_valid := false;
    undefine s.late_flow;
    undefine s.late_entry;
    undefine s.late_word;
    accepted := 0;
    gone := 0;
    ram_uses := 0;
    tokens_before := tokens(p);

    -- PICK (from the flags and the arrival register, for the next cycle)
    for g: flow_t do
      lock[g] := locked(p, g);
    endfor;
    out_space := out_space_of(p);

    fifo_load := fifo_loads(p);

    -- A drain would lock the flow of the arrival being loaded, or loaded a cycle ago. The flow
    -- of the arrival being loaded is that of the next arrival a cycle ago. A load from the spill
    -- list comes with a pick of its own, so only a load from the FIFO can meet a drain.
    for g: flow_t do
      blocked[g] := (p.arrival_valid & !p.arrival_ready & p.arrival_sequenced & p.arrival_flow = g)
                    | (fifo_load & p.head_hot = g);
    endfor;

    hold := pick_hold(p);

    -- spill and load, then the arrival
    picked := false;
    op_same := false;
    op_append := false;
    op_keep := false;
    spill_pick := spill_picks(p);
    if spill_pick then
      picked := true;
      op := SPILL;
      op_flow := 0;
      op_append := p.spill_nonempty & !spill_emptied(p);
    elsif !hold & !p.arrival_valid & spill_ready(p) then
      picked := true;
      op := LOAD;
      op_flow := 0;
    elsif !hold & p.arrival_valid then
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
        -- The arrival flags are registered a cycle after the load, so an arrival takes three cycles.
        if p.arrival_ready & !lock[f] & fl.known then
          op_flow := f;
          op_same := fl.same;
          op := arrival_operation(p);
          switch op
          case STORE:
            op_append := p.flows[f].lists[a.channel].nonempty;
          case SKIP_HELD:
            for k: channel_t do
              if p.flows[f].lists[k].nonempty then
                if a.seq = p.flows[f].lists[k].head_word.seq then
                  op_keep := true;
                endif;
              endif;
            endfor;
            op_channel := fl.low;
          case DUE_STORE:
            op_channel := fl.due[0] ? 0 : 1;
          endswitch;
          -- The arrival becomes the head when the popped head is the only entry of its own list.
          if op = SKIP_HELD | op = DUE_STORE then
            op_append := p.flows[f].lists[a.channel].nonempty
                         & !(op_channel = a.channel
                             & p.flows[f].lists[a.channel].head = p.flows[f].lists[a.channel].tail);
          endif;
          if !arrival_waits(p, op) then
            picked := !releases(op) | out_space;
          endif;
          if picked & (op = SKIP_ARRIVAL | op = SKIP_HELD) then
            assert !p.spill_nonempty & !(p.execute_valid & p.execute_op = SPILL)
                   "skip while arrivals wait in the pool";
          endif;
        endif;
      endif;
    endif;
    if !picked then
      op_keep := false;
    endif;

    -- then the drains, a stale copy first
    for g: flow_t do
      fl := p.flags[g];
      if !hold & !picked & !lock[g] & !blocked[g] & fl.known then
        if stale_any(p, g) then
          picked := true;
          op := BEHIND;
          op_flow := g;
          op_channel := p.flows[g].lists[0].stale ? 0 : 1;
        elsif (fl.due[0] | fl.due[1]) & out_space then
          picked := true;
          op := DUE;
          op_flow := g;
          op_channel := fl.due[0] ? 0 : 1;
        elsif fl.expire & out_space then
          picked := true;
          op := EXPIRE;
          op_flow := g;
          op_channel := fl.low;
        endif;
        if picked then
          op_same := fl.same;
        endif;
      endif;
    endfor;
    taken := picked & consumes(op, op_keep);

    -- An arrival taken without a list operation loads the next spill head in the same pick.
    reload := taken & spill_ready(p) & !(p.execute_valid & p.execute_load)
              & (op = UNSEQUENCED | !(op = STORE | op = SKIP_HELD | op = DUE_STORE));
    spill_load := (picked & op = LOAD) | reload;

    -- EXECUTE
    if p.late_valid then
      assert s.owner_seq[p.late_entry] = p.late_word.seq "late write to another entry";
      s.ram[p.late_entry] := p.late_word;
      ram_uses := ram_uses + 1;
    endif;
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
        mark_copy(f, c, w.seq, p.execute_same);
        pop(f, c, false);
        restart_timer(f);
        gone := gone + 1;
      case BEHIND:
        c := p.execute_channel;
        assert s.flows[f].lists[c].stale "dropped head is not a copy";
        assert behind(s.flows[f].lists[c].head_word.seq, s.flows[f].expected) "dropped head is not behind";
        pop(f, c, false);
        gone := gone + 1;
      case EXPIRE, SKIP_HELD:
        if p.execute_op = SKIP_HELD then
          assert !exists g: flow_t do due_held(s, g) endexists
                 "skip on a full pool while a due head can free an entry";
        endif;
        low := lowest_channel(s, f);
        assert low = p.execute_channel "lowest head moved after the pick";
        w := s.flows[f].lists[low].head_word;
        assert w.channel = low "head register from the wrong channel";
        assert ahead(w.seq, s.flows[f].expected) "skip to an entry that is not ahead";
        if p.execute_op = SKIP_HELD & p.execute_keep then
          assert p.arrival_valid & p.arrival_flow = f
                 & exists k: channel_t do
                     s.flows[f].lists[k].nonempty & s.flows[f].lists[k].head_word.seq = p.arrival.seq
                   endexists "kept arrival equals no head";
        endif;
        check_release(f, w.seq, distance(w.seq, s.flows[f].expected), false);
        s.flows[f].expected := (w.seq + 1) % SEQ_MOD;
        mark_copy(f, low, w.seq, p.execute_same);
        if p.execute_op = EXPIRE | p.execute_keep then
          pop(f, low, false);
        else
          e := s.flows[f].lists[low].head;
          pop(f, low, true);
          a := p.execute_arrival;
          -- The arrival can be the new expected number, a due head.
          assert !behind(a.seq, s.flows[f].expected) "stored entry is behind";
          place(f, a, e, p.execute_append, true);
        endif;
        restart_timer(f);
        gone := gone + 1;
      case DUE_STORE:
        c := p.execute_channel;
        w := s.flows[f].lists[c].head_word;
        a := p.execute_arrival;
        assert w.seq = s.flows[f].expected "released head is not due";
        assert w.channel = c "head register from the wrong channel";
        assert ahead(a.seq, s.flows[f].expected) "stored entry is not ahead";
        check_release(f, w.seq, 0, false);
        s.flows[f].expected := (w.seq + 1) % SEQ_MOD;
        mark_copy(f, c, w.seq, p.execute_same);
        e := s.flows[f].lists[c].head;
        pop(f, c, true);
        place(f, a, e, p.execute_append, true);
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
        assert !exists g: flow_t do due_held(s, g) endexists
               "skip on a full pool while a due head can free an entry";
        a := p.execute_arrival;
        assert ahead(a.seq, s.flows[f].expected) "skip to an arrival that is not ahead";
        check_release(f, a.seq, distance(a.seq, s.flows[f].expected), false);
        s.flows[f].expected := (a.seq + 1) % SEQ_MOD;
        restart_timer(f);
        gone := gone + 1;
      case LATE:
        -- a copy, behind, or out of its channel's order, and never the number next in line
        a := p.execute_arrival;
        assert a.seq != next_number(s, f) "late drop of the next number";
        assert behind(a.seq, s.flows[f].expected) | held(s, f, a.seq)
               | (before_tail(s, f, a) & ahead(a.seq, next_number(s, f)))
               "late drop of a number neither released, held nor below its channel's tail";
        gone := gone + 1;
      case STORE:
        a := p.execute_arrival;
        assert s.free_count > 0 "store into a full pool";
        assert ahead(a.seq, s.flows[f].expected) "stored entry is not ahead";
        e := s.free_head;
        if s.free_count > 1 then
          s.free_head := s.next[e];
        else
          undefine s.free_head;
        endif;
        s.free_count := s.free_count - 1;
        undefine s.next[e];
        if !holds(s, f) then
          restart_timer(f);
        endif;
        place(f, a, e, p.execute_append, false);
        if p.execute_append then
          ram_uses := ram_uses + 1;
        endif;
      case SPILL:
        spill_push(p.execute_arrival, p.execute_append, p.execute_tail);
        if p.execute_append then
          ram_uses := ram_uses + 1;
        endif;
      endswitch;
      if p.execute_load then
        spill_pop(p.execute_entry);
      endif;

      -- Checked here too, because the drain check rule runs cycles without the invariants.
      if releases(p.execute_op) & p.execute_op != UNSEQUENCED then
        assert order_ok(s) "release moves E past a held entry";
      endif;
    endif;
    if s.refill_valid then
      ram_uses := ram_uses + 1;
    endif;
    assert ram_uses <= 1 "two RAM accesses in one cycle";

    -- REFILL (read data of the previous cycle into the head register)
    if spill_refill(p) then
      assert s.spill_nonempty "refill of an empty spill list";
      assert !s.spill_known "refill over a loaded spill head";
      assert p.refill_word.sid = s.spilled[s.spill_head].sid
             & p.refill_word.channel = s.spilled[s.spill_head].channel
             & p.refill_word.seq = s.spilled[s.spill_head].seq "refill read another entry";
      s.spill_word := p.refill_word;
      s.spill_known := true;
    elsif p.refill_valid then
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
    s.arrival_ready := p.arrival_valid & !taken;
    s.arrival_stalled := p.arrival_ready & !taken;
    if taken then
      s.judged_age := p.arrival.age;
      s.arrival_valid := false;
      undefine s.arrival;
      undefine s.arrival_sequenced;
      undefine s.arrival_flow;
      undefine s.arrival_spilled;
    endif;
    s.last_valid := flow_operation(p);
    if s.last_valid then
      s.last_flow := p.execute_flow;
    else
      undefine s.last_flow;
    endif;
    s.execute_valid := picked;
    if picked then
      s.execute_op := op;
      s.execute_flow := op_flow;
      if op = DUE | op = BEHIND | op = SKIP_HELD | op = EXPIRE | op = DUE_STORE then
        s.execute_channel := op_channel;
      else
        undefine s.execute_channel;
      endif;
      if taken then
        s.execute_arrival := p.arrival;
        undefine s.execute_arrival.age;
      elsif op = SPILL then
        s.execute_arrival := p.fifo[0];
      else
        undefine s.execute_arrival;
      endif;
      if op = DUE | op = SKIP_HELD | op = EXPIRE | op = DUE_STORE then
        s.execute_same := op_same;
      else
        undefine s.execute_same;
      endif;
      if op = STORE | (op = SKIP_HELD & !op_keep) | op = DUE_STORE | op = SPILL then
        s.execute_append := op_append;
      else
        undefine s.execute_append;
      endif;
      if op = SKIP_HELD then
        s.execute_keep := op_keep;
      else
        undefine s.execute_keep;
      endif;
      s.execute_load := spill_load;
      if spill_load then
        s.execute_entry := p.spill_head;
        s.execute_forwarded := spill_refill(p);
      else
        undefine s.execute_entry;
        undefine s.execute_forwarded;
      endif;
      if op = SPILL & op_append then
        s.execute_tail := p.spill_tail;
      else
        undefine s.execute_tail;
      endif;
    else
      undefine s.execute_op;
      undefine s.execute_flow;
      undefine s.execute_channel;
      undefine s.execute_arrival;
      undefine s.execute_same;
      undefine s.execute_append;
      undefine s.execute_keep;
      undefine s.execute_load;
      undefine s.execute_entry;
      undefine s.execute_forwarded;
      undefine s.execute_tail;
    endif;

    -- The late RAM write takes the execute word a cycle later.
    if hold then
      assert !taken "arrival taken over a word still to be written";
    endif;

    -- Spill head, or else FIFO head, to the arrival register through the flow table
    if spill_load | fifo_load then
      if spill_load then
        w := spill_view(p);
        loaded := p.spilled[p.spill_head];
        assert w.sid = loaded.sid & w.channel = loaded.channel & w.seq = loaded.seq
               "spill head register holds another entry";
      else
        loaded := p.fifo[0];
      endif;
      s.arrival_valid := true;
      s.arrival_ready := false;
      s.arrival := loaded;
      s.arrival_spilled := spill_load;
      if p.flows[loaded.sid].enabled then
        s.arrival_sequenced := true;
        s.arrival_flow := loaded.sid;
      else
        s.arrival_sequenced := false;
        undefine s.arrival_flow;
      endif;
    endif;
    if fifo_load | spill_pick then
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
      s.fifo[s.fifo_count].age := AGES - 1;
      s.fifo_count := s.fifo_count + 1;
      accepted := 1;
    endif;

    -- Flow of the next arrival, kept only for a load from the FIFO in the next cycle. It is taken
    -- from the spill head register while the list holds entries. The head slot of an empty FIFO
    -- holds an old word, whose flow is any one or none.
    if fifo_loads(s) then
      if p.spill_nonempty then
        w := spill_view(p);
        s.head_hot := p.flows[w.sid].enabled ? w.sid : FLOWS;
      elsif p.fifo_count > 0 then
        s.head_hot := p.flows[p.fifo[0].sid].enabled ? p.fifo[0].sid : FLOWS;
      else
        s.head_hot := old_head;
      endif;
    else
      undefine s.head_hot;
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
    -- Of a flow locked in the next cycle only whether a head is due is looked at, by a skip, and
    -- the RAM word of a loaded head is not read again, so the rest is cleared to merge states.
    for g: flow_t do
      if locked(s, g) then
        fl := flags_of(p, g);
        s.flags[g].due[0] := fl.due[0] | fl.due[1];
        s.flags[g].due[1] := false;
        s.flags[g].known := true;
        s.flags[g].expire := false;
        s.flags[g].low := 0;
        s.flags[g].same := false;
      else
        s.flags[g] := flags_of(p, g);
      endif;
      for c: channel_t do
        if s.flows[g].lists[c].nonempty & s.flows[g].lists[c].known then
          undefine s.ram[s.flows[g].lists[c].head];
        endif;
      endfor;
    endfor;
    if s.spill_nonempty & s.spill_known then
      undefine s.ram[s.spill_head];
    endif;

    for g: flow_t do
      normalize(g);
    endfor;

    -- The FIFO head flow only holds back a drain.
    if !isundefined(s.head_hot) then
      if s.head_hot != FLOWS then
        if !may_drain(s, s.head_hot) then
          s.head_hot := FLOWS;
        endif;
      endif;
    endif;

    -- Whether the arrival waited is looked at only by a spill, which needs a FIFO entry.
    if s.fifo_count < SPILL_LEVEL then
      s.arrival_stalled := false;
    endif;

    -- Nothing looks at the number or channel of an unsequenced descriptor once it is classified.
    if s.arrival_valid then
      if !s.arrival_sequenced then
        s.arrival.seq := 0;
        s.arrival.channel := 0;
        s.arrival_ready := false;
        s.arrival_stalled := false;
      endif;
    endif;
    if s.execute_valid then
      if s.execute_op = UNSEQUENCED then
        s.execute_arrival.seq := 0;
        s.execute_arrival.channel := 0;
      endif;
    endif;

    renumber_ages();

    -- every descriptor accounted for
    tokens_after := tokens(s);
    assert tokens_after + gone = tokens_before + accepted "descriptor lost or made up";

    if !isundefined(s.script_cycles) then
      if s.script_cycles > 0 then
        s.script_cycles := s.script_cycles - 1;
      endif;
    endif;
end;

function cycles_left(var st: state_t): boolean;
begin
  return isundefined(st.script_cycles) | st.script_cycles > 0;
end;

-- A frame arrives. An old head word is left in an empty FIFO, and only the flow of one that holds
-- entries can have a drain to hold back. A frame joins a FIFO entry only in a cycle that spills the
-- entry, which lets a spill follow a spill without a second FIFO entry in every state.
ruleset sid: sid_t; channel: channel_t; seq: seq_t; ready: boolean; old_head: 0..FLOWS do
  rule "frame arrives"
    (seq <= 3 | seq = 7) & (sid = 0 | (channel = 0 & seq <= 2))
    & (s.fifo_count = 0 | spill_picks(s)) & (!ready | s.out_count > 0)
    & (old_head = FLOWS | (s.fifo_count = 0 & !s.spill_nonempty & holds(s, old_head)))
    & cycles_left(s)
  ==>
  begin
    cycle(1, sid, channel, seq, ready, false, FLOWS, old_head);
  end;
endruleset;

-- A cycle without a frame. Inputs that cannot change the state are left out.
ruleset ready: boolean; tick: boolean; write: 0..FLOWS do
  rule "no frame"
    (!ready | s.out_count > 0) & (!tick | exists f: flow_t do holds(s, f) endexists)
    & (write = FLOWS | !busy(s, write)) & cycles_left(s)
  ==>
  begin
    cycle(0, 0, 0, 0, ready, tick, write, FLOWS);
  end;
endruleset;

-- With no arrivals, the output ready and the prescaler ticking, everything held must leave
-- within DRAIN_CYCLES. The rule runs the cycles and puts the state back.
rule "quiet inputs drain the pipeline"
var saved: state_t;
begin
  saved := s;
  for k: 1..DRAIN_CYCLES do
    if !drained(s) then
      cycle(0, 0, 0, 0, true, true, FLOWS, FLOWS);
    endif;
  endfor;
  assert drained(s) "held entries do not drain";
  s := saved;
end;

-- Once the gap timer of a flow that holds entries has expired, the skip comes within SKIP_CYCLES
-- while frames of that flow, behind its expected number, come as fast as the FIFO takes them and the
-- output is ready. Without the expiry wait each of them would be dropped as late and lock the flow
-- for the two cycles before the next is judged. The rule runs the cycles and puts the state back.
ruleset f: flow_t do
  rule "expired flow skips while its arrivals come"
    holds(s, f) & s.flows[f].expired
  ==>
  var saved: state_t;
  var skipped: boolean;
  begin
    saved := s;
    skipped := false;
    for k: 1..SKIP_CYCLES do
      if !skipped then
        cycle((s.fifo_count = 0 | spill_picks(s)) ? 1 : 0, f, 0, SEQ_MOD - 1, true, false, FLOWS, FLOWS);
        skipped := !(holds(s, f) & s.flows[f].expired);
      endif;
    endfor;
    assert skipped "timer skip starved by arrivals of its flow";
    s := saved;
  end;
endruleset;

-- RESET
procedure reset();
var first: boolean;
var previous: entry_t;
begin
  undefine s;
  s.fifo_count := 0;
  s.arrival_valid := false;
  s.arrival_ready := false;
  s.arrival_stalled := false;
  s.execute_valid := false;
  s.last_valid := false;
  s.refill_valid := false;
  s.late_valid := false;
  s.spill_nonempty := false;
  s.spill_known := false;
  s.backlog := false;
  s.judged_age := 0;
  for f: flow_t do
    s.flows[f].enabled := true;
    s.flows[f].unsync := true;
    s.flows[f].expired := false;
    for c: channel_t do
      s.flows[f].lists[c].nonempty := false;
      s.flows[f].lists[c].known := false;
      s.flows[f].lists[c].stale := false;
    endfor;
    s.flags[f].due[0] := false;
    s.flags[f].due[1] := false;
    s.flags[f].known := true;
    s.flags[f].expire := false;
    s.flags[f].low := 0;
    s.flags[f].same := false;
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

startstate "reset"
begin
  reset();
end;

-- SCRIPTED RUNS
function frame(sid: sid_t; channel: channel_t; seq: seq_t; idle: 0..2): script_frame_t;
var r: script_frame_t;
begin
  r.valid := true;
  r.sid := sid;
  r.channel := channel;
  r.seq := seq;
  r.idle := idle;
  return r;
end;

-- Runs replayed from reset with the output stalled
--   0  both flows synchronize, flow 0 holds E + 1 and E + 3 and flow 1 holds E + 1, which fill the
--      pool, an in-order arrival of flow 0 makes E + 1 due and fills the output queue, and an
--      arrival of flow 1 to be held is loaded
--   1  flow 0 holds E + 1 on both channels and E + 2 behind it on channel 1, which fill the pool,
--      and an in-order arrival of flow 0 is loaded
--   2  three releases of flow 0 fill the output queue, and its next in-order arrival is loaded
--   3  with the FIFO one short of full, flow 0 synchronizes, its next frame is spilled and another
--      waits in the FIFO
-- A number is taken against E when its frame arrives, and turns with the releases before it is judged.
function script_frame(run: script_t; k: 0..SCRIPT_FRAMES-1): script_frame_t;
var none: script_frame_t;
begin
  none.valid := false;
  switch run
  case 0:
    switch k
    case 0: return frame(0, 0, 0, 1);
    case 1: return frame(0, 0, 2, 2);
    case 2: return frame(0, 1, 3, 2);
    case 3: return frame(1, 0, 0, 2);
    case 4: return frame(1, 0, 2, 2);
    case 5: return frame(0, 1, 0, 2);
    case 6: return frame(1, 0, 2, 2);
    endswitch;
  case 1:
    switch k
    case 0: return frame(0, 0, 0, 1);
    case 1: return frame(0, 0, 2, 2);
    case 2: return frame(0, 1, 1, 2);
    case 3: return frame(0, 1, 2, 2);
    case 4: return frame(0, 0, 0, 2);
    endswitch;
  case 2:
    switch k
    case 0: return frame(0, 0, 0, 1);
    case 1: return frame(0, 0, 1, 2);
    case 2: return frame(0, 0, 1, 2);
    case 3: return frame(0, 0, 1, 2);
    endswitch;
  case 3:
    switch k
    case 0: return frame(0, 0, 0, 1);
    case 1: return frame(0, 0, 3, 0);
    case 2: return frame(0, 1, 2, 1);
    endswitch;
  endswitch;
  return none;
end;

function script_reached(run: script_t): boolean;
begin
  switch run
  case 0:
    return s.free_count = 0 & s.arrival_valid;
  case 1:
    return s.free_count = 0;
  case 2:
    return s.out_count = OUT_DEPTH & s.arrival_valid;
  case 3:
    return s.spill_nonempty;
  endswitch;
  return false;
end;

ruleset run: script_t do
  startstate "scripted run"
  var fr: script_frame_t;
  begin
    reset();
    s.backlog := run = 3;
    for k: 0..SCRIPT_FRAMES-1 do
      fr := script_frame(run, k);
      if fr.valid then
        cycle(1, fr.sid, fr.channel, fr.seq, false, false, FLOWS, FLOWS);
        for i: 1..2 do
          if i <= fr.idle then
            cycle(0, 0, 0, 0, false, false, FLOWS, FLOWS);
          endif;
        endfor;
      endif;
    endfor;
    assert script_reached(run) "scripted start not reached";
    s.script_cycles := SCRIPT_CYCLES;
  end;
endruleset;

-- PROPERTIES
invariant "entries owned once"
  ownership_ok(s);

invariant "held lists in order"
  order_ok(s);

invariant "arrivals judged in arrival order"
  arrival_order_ok(s);

invariant "spilled arrivals leave a free entry"
  s.spill_nonempty -> s.free_count > 0;

invariant "only synchronized flows hold entries"
  forall f: flow_t do holds(s, f) -> !s.flows[f].unsync endforall;

-- An in-order arrival can pass a lone stale copy, so the copy can be more than one behind.
invariant "held entries ahead of the expected number"
  forall f: flow_t do forall c: channel_t do
    (s.flows[f].lists[c].nonempty & s.flows[f].lists[c].known) ->
      (s.flows[f].lists[c].stale
         -> behind(s.flows[f].lists[c].head_word.seq, s.flows[f].expected))
      & (!s.flows[f].lists[c].stale
         -> (ahead(s.flows[f].lists[c].head_word.seq, s.flows[f].expected)
             | s.flows[f].lists[c].head_word.seq = s.flows[f].expected))
  endforall endforall;

-- REACH
cover "skip of a held entry"
  s.execute_valid & s.execute_op = SKIP_HELD;

cover "appended entry written a cycle late"
  s.late_valid;

cover "copy of a due head dropped"
  s.execute_valid & s.execute_op = LATE
  & s.execute_arrival.seq = s.flows[s.execute_flow].expected;

cover "stale copy held"
  exists f: flow_t do stale_any(s, f) endexists;

cover "tied arrival left for another look"
  s.execute_valid & s.execute_op = SKIP_HELD & s.execute_keep;

cover "in-order arrival passes a stale copy"
  s.execute_valid & s.execute_op = IN_ORDER & stale_any(s, s.execute_flow);

cover "in-order arrival waits for a stale copy with an entry behind it"
  s.arrival_valid & s.arrival_ready & s.arrival_sequenced & !locked(s, s.arrival_flow)
  & s.flags[s.arrival_flow].known & !s.flows[s.arrival_flow].unsync
  & s.arrival.seq = s.flows[s.arrival_flow].expected
  & !s.flags[s.arrival_flow].due[0] & !s.flags[s.arrival_flow].due[1]
  & stale_followed(s, s.arrival_flow);

cover "arrival appended to a lone stale copy"
  s.execute_valid & s.execute_op = STORE & s.execute_append
  & stale_only(s, s.execute_flow, s.execute_arrival.channel);

cover "drain of a loading arrival's flow held back"
  exists f: flow_t do
    ((s.arrival_valid & !s.arrival_ready & s.arrival_sequenced & s.arrival_flow = f)
     | (fifo_loads(s) & s.head_hot = f))
    & stale_any(s, f) & may_drain(s, f)
  endexists;

cover "due head released by a store that appends"
  s.execute_valid & s.execute_op = DUE_STORE & s.execute_append;

cover "due head released by a store that takes its place"
  s.execute_valid & s.execute_op = DUE_STORE & !s.execute_append
  & s.flows[s.execute_flow].lists[s.execute_arrival.channel].nonempty;

cover "due head released by a store that starts a list"
  s.execute_valid & s.execute_op = DUE_STORE & !s.execute_append
  & !s.flows[s.execute_flow].lists[s.execute_arrival.channel].nonempty;

cover "arrival below its channel's tail waits for a due head"
  s.arrival_valid & s.arrival_ready & s.arrival_sequenced & !locked(s, s.arrival_flow)
  & s.flags[s.arrival_flow].known & arrival_operation(s) = ARRIVAL_WAIT;

cover "arrival below its channel's tail waits for a due entry behind a stale copy"
  arrival_judged(s) & arrival_operation(s) = ARRIVAL_WAIT
  & !s.flags[s.arrival_flow].due[0] & !s.flags[s.arrival_flow].due[1];

cover "skip on a full pool waits for a due head"
  s.arrival_valid & s.arrival_ready & s.arrival_sequenced & !locked(s, s.arrival_flow)
  & s.flags[s.arrival_flow].known & !stale_any(s, s.arrival_flow)
  & (arrival_operation(s) = SKIP_ARRIVAL | arrival_operation(s) = SKIP_HELD) & any_due(s);

cover "spill while an arrival waits"
  spill_picks(s) & s.arrival_valid & s.arrival_stalled;

cover "load of the spill head"
  s.execute_valid & s.execute_op = LOAD;

cover "arrival from the spill list waits again"
  spill_picks(s) & s.arrival_valid & s.arrival_spilled & s.arrival_stalled;

cover "spill that leaves the reserve"
  spill_picks(s) & s.free_count = SPILL_RESERVE + 1;

cover "store judged while a spill executes"
  s.execute_valid & s.execute_op = SPILL & arrival_judged(s) & arrival_operation(s) = STORE;

cover "arrival waits for its flow's timer skip"
  arrival_judged(s) & s.flags[s.arrival_flow].expire
  & s.arrival.seq != s.flows[s.arrival_flow].expected;

cover "expected number goes ahead of an expired timer"
  arrival_judged(s) & s.flags[s.arrival_flow].expire
  & s.arrival.seq = s.flows[s.arrival_flow].expected;

cover "timer skip while an arrival of its flow waits"
  s.execute_valid & s.execute_op = EXPIRE & s.arrival_valid & s.arrival_sequenced
  & s.arrival_flow = s.execute_flow & s.arrival.seq != s.flows[s.execute_flow].expected;

