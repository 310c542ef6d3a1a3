-- Ganderet-ROU slice pipeline, one clock cycle per rule firing
--
-- Every firing of "cycle" is one core_clk edge. The ruleset parameters are the
-- inputs that arrive at that edge: a create from the top, a completion into M0,
-- the head that times out and whether the top takes its release queue head. All slice
-- state is read from s (the flops before the edge) and written to n (after it).
-- Parents 0 and 1 share merge SRAM row 0, so neighbour collisions are covered.

const
  PARENTS     : 2;
  FLOWS       : 2;
  UNITS       : 2;
  PACKETS     : 3;
  CREATE_SLOTS: 1;
  RELEASE_SLOTS: 2;
  TIMEOUTS    : 1;
  DUPLICATES  : 1;
  PROGRESS    : 8;

  -- 0 is the design as decided; 1 to 8 plant one known fault each
  FAULT       : 0;

type
  parent_t : 0..PARENTS-1;
  flow_t   : 0..FLOWS-1;
  unit_t   : 0..UNITS-1;
  count_t  : 0..UNITS-1;
  remain_t : 0..UNITS;
  packet_t : 0..PACKETS-1;
  owner_t  : 0..PACKETS;
  handle_t : 0..2*PACKETS;

  word_t : record
    remain : remain_t;
    count  : count_t;
    mask   : array [unit_t] of boolean;
  end;

  handles_t : array [unit_t] of handle_t;

  create_t : record
    valid  : boolean;
    parent : parent_t;
    flow   : flow_t;
    count  : count_t;
  end;

  m0_t : record
    valid  : boolean;
    parent : parent_t;
    unit   : unit_t;
    count  : count_t;
    handle : handle_t;
  end;

  m1_t : record
    valid     : boolean;
    parent    : parent_t;
    unit      : unit_t;
    count     : count_t;
    handle    : handle_t;
    allocated : boolean;
    fresh     : boolean;
    timing    : boolean;
    pcount    : count_t;
    word      : word_t;
  end;

  m2_t : record
    valid  : boolean;
    parent : parent_t;
    unit   : unit_t;
    handle : handle_t;
    word   : word_t;
  end;

  m3_t : record
    valid  : boolean;
    parent : parent_t;
    word   : word_t;
  end;

  r1_t : record
    valid    : boolean;
    flow     : flow_t;
    parent   : parent_t;
    was_tail : boolean;
    timeout  : boolean;
    fresh    : boolean;
    link     : parent_t;
    word     : word_t;
    results  : handles_t;
  end;

  entry_t : record
    parent : parent_t;
    flow   : flow_t;
  end;

  packet_state_t : enum { UNBORN, LIVE, GONE };

  packet_info_t : record
    state  : packet_state_t;
    flow   : flow_t;
    count  : count_t;
    parent : parent_t;
    sent   : array [unit_t] of 0..2;
  end;

  slice_t : record
    -- per-parent flops
    allocated : array [parent_t] of boolean;
    fresh     : array [parent_t] of boolean;
    done      : array [parent_t] of boolean;
    timing    : array [parent_t] of boolean;
    pcount    : array [parent_t] of count_t;

    -- SRAMs
    copy_a  : array [parent_t] of word_t;
    copy_b  : array [parent_t] of word_t;
    results : array [parent_t] of handles_t;
    link    : array [parent_t] of parent_t;

    -- order lists
    head     : array [flow_t] of parent_t;
    tail     : array [flow_t] of parent_t;
    nonempty : array [flow_t] of boolean;
    popping  : array [flow_t] of boolean;
    pointer  : flow_t;
    pop_turn : boolean;

    -- create input and queue
    new_in     : create_t;
    queue      : array [0..CREATE_SLOTS-1] of entry_t;
    queued     : 0..CREATE_SLOTS;
    new_credit : boolean;

    -- merge pipeline and pop
    m0 : m0_t;
    m1 : m1_t;
    m2 : m2_t;
    m3 : m3_t;
    r1 : r1_t;

    -- release credits
    release_credit : 0..RELEASE_SLOTS;
    credit_in      : boolean;

    -- top side
    top_credit : 0..CREATE_SLOTS;
    top_queue  : array [0..RELEASE_SLOTS-1] of parent_t;
    top_count  : 0..RELEASE_SLOTS;

    -- environment and checker
    owner      : array [parent_t] of owner_t;
    packet     : array [packet_t] of packet_info_t;
    created    : 0..PACKETS;
    duplicates : 0..DUPLICATES;
    timeouts   : 0..TIMEOUTS;
    refused    : boolean;
    waiting    : 0..PROGRESS;
  end;

var
  s : slice_t;

-- Row, word and ready functions

function row(p : parent_t) : 0..PARENTS;
begin
  return p / 2;
end;

-- A same-row read and write return X in the written half only. Fault 7 makes
-- the whole row X, as the behavioural macro model does.
function collides(writer : parent_t; reader : parent_t) : boolean;
begin
  if FAULT = 7 then
    return row(writer) = row(reader);
  end;
  return writer = reader;
end;

function initial_word(c : count_t) : word_t;
var w : word_t;
begin
  w.remain := c + 1;
  w.count := c;
  for u : unit_t do
    w.mask[u] := false;
  end;
  return w;
end;

function drained(p : parent_t) : boolean;
begin
  return !(s.m0.valid & s.m0.parent = p)
       & !(s.m1.valid & s.m1.parent = p)
       & !(s.m2.valid & s.m2.parent = p);
end;

function ready(f : flow_t) : boolean;
var h : parent_t;
begin
  if !s.nonempty[f] | s.popping[f] then
    return false;
  end;
  h := s.head[f];
  if s.done[h] then
    return true;
  end;
  if FAULT = 5 & s.m2.valid & s.m2.parent = h & s.m2.word.remain = 0 then
    return true;
  end;
  if s.timing[h] then
    if FAULT = 3 then
      return true;
    end;
    return drained(h);
  end;
  return false;
end;

procedure clear_m1(var m : m1_t);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_m2(var m : m2_t);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_m3(var m : m3_t);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_r1(var r : r1_t);
begin
  undefine r;
  r.valid := false;
end;

-- Progress: some packet can be released, because all its units and those of
-- the packets ahead of it in its flow have reached M0, or its head timed out
function finished(k : packet_t) : boolean;
begin
  if s.packet[k].state != LIVE then
    return true;
  end;
  if s.timing[s.packet[k].parent] then
    return true;
  end;
  for u : unit_t do
    if u <= s.packet[k].count & s.packet[k].sent[u] = 0 then
      return false;
    end;
  end;
  return true;
end;

function releasable() : boolean;
begin
  return exists k : packet_t do
           s.packet[k].state = LIVE & finished(k)
           & forall j : packet_t do
               (j < k & s.packet[j].state = LIVE & s.packet[j].flow = s.packet[k].flow)
               -> finished(j)
             end
         end;
end;

-- Release checks, at the edge that registers srel

procedure check_release(p : parent_t; w : word_t; h : handles_t; timed : boolean);
var k : owner_t;
begin
  k := s.owner[p];
  if k = PACKETS then
    error "release of a parent that holds no packet";
  end;
  if s.packet[k].state != LIVE then
    error "parent released twice";
  end;
  for j : packet_t do
    if j < k & s.packet[j].state = LIVE & s.packet[j].flow = s.packet[k].flow then
      error "release out of flow order";
    end;
  end;
  if w.count != s.packet[k].count then
    error "merged count differs from the dispatched count";
  end;
  for u : unit_t do
    if u > s.packet[k].count then
      if h[u] != 0 then
        error "handle beyond the count is not zero";
      end;
    elsif timed then
      if h[u] != 0 & h[u] != 2 * k + 1 then
        error "timed-out release carries a foreign handle";
      end;
    else
      if s.packet[k].sent[u] = 0 then
        error "release before its last unit";
      end;
      if h[u] != 2 * k + 1 then
        error "release carries a wrong handle";
      end;
    end;
  end;
end;

-- One clock cycle

procedure cycle(create : 0..PARENTS*FLOWS*UNITS; complete : 0..PACKETS*UNITS*2;
                expire : 0..FLOWS; take : boolean);
var
  n : slice_t;
  p : parent_t;
  f : flow_t;
  c : count_t;
  k : packet_t;
  u : unit_t;
  h : parent_t;
  w : word_t;
  handles : handles_t;
  append_wants : boolean;
  append_port : boolean;
  append_go : boolean;
  append_flow : flow_t;
  append_parent : parent_t;
  pop_wants : boolean;
  pop_go : boolean;
  pop_flow : flow_t;
  found : boolean;
  accept : boolean;
  timed : boolean;
begin
  n := s;

  -- Top: release queue and its credit
  n.credit_in := false;
  if take then
    p := s.top_queue[0];
    if s.owner[p] = PACKETS then
      error "top frees a parent that it never handed out";
    end;
    if s.packet[s.owner[p]].state != GONE then
      error "parent freed before its release";
    end;
    if s.allocated[p] then
      error "parent freed while the slice still holds it";
    end;
    n.owner[p] := PACKETS;
    for i : 0..RELEASE_SLOTS-1 do
      if i + 1 < s.top_count then
        n.top_queue[i] := s.top_queue[i+1];
      else
        undefine n.top_queue[i];
      end;
    end;
    n.top_count := s.top_count - 1;
    n.credit_in := true;
  end;

  -- Top: create credit returned by the slice
  if s.new_credit then
    if s.top_credit = CREATE_SLOTS then
      error "create credit overflow";
    end;
    n.top_credit := n.top_credit + 1;
  end;

  -- Top: dispatch of the next packet
  undefine n.new_in;
  n.new_in.valid := false;
  if create > 0 then
    p := (create - 1) % PARENTS;
    f := ((create - 1) / PARENTS) % FLOWS;
    c := (create - 1) / (PARENTS * FLOWS);
    k := s.created;
    n.new_in.valid := true;
    n.new_in.parent := p;
    n.new_in.flow := f;
    n.new_in.count := c;
    n.top_credit := n.top_credit - 1;
    n.owner[p] := k;
    n.created := k + 1;
    n.packet[k].state := LIVE;
    n.packet[k].flow := f;
    n.packet[k].count := c;
    n.packet[k].parent := p;
    for v : unit_t do
      n.packet[k].sent[v] := 0;
    end;
  end;

  -- Threads: one completion into M0
  undefine n.m0;
  n.m0.valid := false;
  if complete > 0 then
    k := (complete - 1) % PACKETS;
    u := ((complete - 1) / PACKETS) % UNITS;
    n.m0.valid := true;
    n.m0.parent := s.packet[k].parent;
    n.m0.unit := u;
    n.m0.count := s.packet[k].count;
    if (complete - 1) / (PACKETS * UNITS) = 0 then
      n.m0.handle := 2 * k + 1;
      n.packet[k].sent[u] := 1;
    else
      n.m0.handle := 2 * k + 2;
      n.packet[k].sent[u] := 2;
      n.duplicates := s.duplicates - 1;
    end;
  end;

  -- Release credit returned by the top
  if s.credit_in then
    if s.release_credit = RELEASE_SLOTS then
      error "release credit overflow";
    end;
    n.release_credit := n.release_credit + 1;
  end;

  -- Create arrives: parent state is set at once
  if s.new_in.valid then
    p := s.new_in.parent;
    if s.allocated[p] then
      error "create for a parent still allocated";
    end;
    n.allocated[p] := true;
    n.fresh[p] := true;
    n.done[p] := false;
    n.timing[p] := false;
    n.pcount[p] := s.new_in.count;
  end;

  -- M2: write back both copies and the handle
  clear_m3(n.m3);
  if s.m2.valid then
    p := s.m2.parent;
    n.copy_a[p] := s.m2.word;
    n.copy_b[p] := s.m2.word;
    n.results[p][s.m2.unit] := s.m2.handle;
    n.fresh[p] := false;
    if s.m2.word.remain = 0 then
      n.done[p] := true;
    end;
    n.m3.valid := true;
    n.m3.parent := p;
    n.m3.word := s.m2.word;
  end;

  -- M1: bypass, check and merge
  clear_m2(n.m2);
  if s.m1.valid then
    p := s.m1.parent;
    accept := s.m1.allocated & !s.m1.timing;
    if accept then
      if s.m2.valid & s.m2.parent = p then
        w := s.m2.word;
      elsif s.m3.valid & s.m3.parent = p then
        w := s.m3.word;
      elsif s.m1.fresh then
        w := initial_word(s.m1.pcount);
      else
        w := s.m1.word;
      end;
      if s.m1.count != s.m1.pcount then
        accept := false;
      elsif s.m1.unit > s.m1.pcount then
        accept := false;
      elsif w.mask[s.m1.unit] then
        accept := false;
      end;
    end;
    if accept then
      w.remain := w.remain - 1;
      w.mask[s.m1.unit] := true;
      n.m2.valid := true;
      n.m2.parent := p;
      n.m2.unit := s.m1.unit;
      n.m2.handle := s.m1.handle;
      n.m2.word := w;
    end;
  end;

  -- M0: flag lookup and copy A read
  clear_m1(n.m1);
  if s.m0.valid then
    p := s.m0.parent;
    n.m1.valid := true;
    n.m1.parent := p;
    n.m1.unit := s.m0.unit;
    n.m1.count := s.m0.count;
    n.m1.handle := s.m0.handle;
    n.m1.allocated := s.allocated[p];
    n.m1.fresh := s.fresh[p];
    n.m1.timing := s.timing[p];
    if s.allocated[p] then
      n.m1.pcount := s.pcount[p];
    end;
    if FAULT = 8 & s.allocated[p] then
      n.results[p][s.m0.unit] := s.m0.handle;
    end;
    if s.m2.valid & collides(s.m2.parent, p) then
      undefine n.m1.word;
    else
      n.m1.word := s.copy_a[p];
    end;
  end;

  -- Link port: which append waits
  append_wants := s.queued > 0;
  append_port := false;
  if append_wants then
    append_parent := s.queue[0].parent;
    append_flow := s.queue[0].flow;
    append_port := s.nonempty[append_flow];
  end;

  -- Link port: which pop waits
  pop_wants := false;
  found := false;
  if s.release_credit > 0 then
    for i : 0..FLOWS-1 do
      if !found & ready((s.pointer + i) % FLOWS) then
        found := true;
        pop_flow := (s.pointer + i) % FLOWS;
      end;
    end;
    pop_wants := found;
  end;

  -- Link port: alternate when both wait
  if FAULT = 1 then
    pop_go := pop_wants & !append_port;
  else
    pop_go := pop_wants & (!append_port | s.pop_turn);
  end;
  append_go := append_wants & (!append_port | !pop_go);
  if pop_wants & append_port then
    n.pop_turn := !s.pop_turn;
  end;

  -- Append
  n.new_credit := false;
  if append_go then
    if !s.nonempty[append_flow] then
      n.head[append_flow] := append_parent;
      n.nonempty[append_flow] := true;
    else
      n.link[s.tail[append_flow]] := append_parent;
    end;
    n.tail[append_flow] := append_parent;
    for i : 0..CREATE_SLOTS-1 do
      if i + 1 < s.queued then
        n.queue[i] := s.queue[i+1];
      else
        undefine n.queue[i];
      end;
    end;
    n.queued := s.queued - 1;
    n.new_credit := true;
  end;

  -- Pop R1: new head and release
  clear_r1(n.r1);
  if s.r1.valid then
    h := s.r1.parent;
    f := s.r1.flow;
    timed := s.r1.timeout;

    if s.m2.valid & s.m2.parent = h then
      w := s.m2.word;
    elsif s.m3.valid & s.m3.parent = h then
      w := s.m3.word;
    elsif s.r1.fresh & FAULT != 4 then
      w := initial_word(s.pcount[h]);
    else
      w := s.r1.word;
    end;
    for v : unit_t do
      if v <= w.count & w.mask[v] then
        handles[v] := s.r1.results[v];
      else
        handles[v] := 0;
      end;
    end;
    if !timed & w.remain != 0 then
      error "release of a parent with units outstanding";
    end;

    if FAULT = 2 then
      -- stated tail check: tail register in the decision cycle
      if s.tail[f] = h then
        n.nonempty[f] := false;
        undefine n.head[f];
        undefine n.tail[f];
      else
        n.head[f] := s.r1.link;
      end;
    elsif s.r1.was_tail then
      if append_go & append_flow = f then
        n.head[f] := append_parent;
      else
        n.nonempty[f] := false;
        undefine n.head[f];
        undefine n.tail[f];
      end;
    else
      n.head[f] := s.r1.link;
    end;
    n.popping[f] := false;

    check_release(h, w, handles, timed);
    n.packet[s.owner[h]].state := GONE;
    if n.top_count = RELEASE_SLOTS then
      error "release queue overflow";
    end;
    n.top_queue[n.top_count] := h;
    n.top_count := n.top_count + 1;

    n.allocated[h] := false;
    n.fresh[h] := false;
    n.done[h] := false;
    n.timing[h] := false;
    undefine n.pcount[h];
    undefine n.packet[s.owner[h]].flow;

    -- Rows of a released parent are treated as unknown, so that any later
    -- use of its stale data is reported as a read of an undefined value.
    undefine n.copy_a[h];
    undefine n.copy_b[h];
    undefine n.results[h];
    undefine n.link[h];
  end;

  -- Pop R0: link, unit results and copy B read in one cycle
  if pop_go then
    f := pop_flow;
    h := s.head[f];
    n.pointer := (f + 1) % FLOWS;
    n.popping[f] := true;
    n.release_credit := n.release_credit - 1;
    n.r1.valid := true;
    n.r1.flow := f;
    n.r1.parent := h;
    n.r1.was_tail := s.tail[f] = h;
    n.r1.timeout := !s.done[h];
    n.r1.fresh := s.fresh[h];
    if s.tail[f] = h then
      undefine n.r1.link;
    else
      n.r1.link := s.link[h];
    end;
    if s.m2.valid & s.m2.parent = h then
      undefine n.r1.results;
    else
      n.r1.results := s.results[h];
    end;
    if s.m2.valid & collides(s.m2.parent, h) then
      undefine n.r1.word;
    else
      n.r1.word := s.copy_b[h];
    end;
  end;

  -- Head timeout
  if expire > 0 then
    n.timeouts := s.timeouts - 1;
    n.timing[s.head[expire - 1]] := true;
  end;

  -- Create queue push, after this cycle's append
  if s.new_in.valid then
    if n.queued = CREATE_SLOTS then
      error "create queue overflow";
    end;
    n.queue[n.queued].parent := s.new_in.parent;
    n.queue[n.queued].flow := s.new_in.flow;
    n.queued := n.queued + 1;
  end;

  -- A release must follow within PROGRESS cycles of becoming possible
  n.refused := take = false & s.top_count > 0;
  if s.r1.valid | !releasable() then
    n.waiting := 0;
  elsif s.waiting = PROGRESS then
    error "no release for PROGRESS cycles: deadlock";
  else
    n.waiting := s.waiting + 1;
  end;

  s := n;
end;

-- Environment guards

function create_allowed(create : 0..PARENTS*FLOWS*UNITS) : boolean;
var p : parent_t;
begin
  if create = 0 then
    return true;
  end;
  p := (create - 1) % PARENTS;
  return s.created < PACKETS & s.top_credit > 0 & s.owner[p] = PACKETS;
end;

function complete_allowed(complete : 0..PACKETS*UNITS*2) : boolean;
var k : packet_t;
    u : unit_t;
    p : parent_t;
    placed : boolean;
begin
  if complete = 0 then
    return true;
  end;
  k := (complete - 1) % PACKETS;
  u := ((complete - 1) / PACKETS) % UNITS;
  if s.packet[k].state = UNBORN then
    return false;
  end;
  if u > s.packet[k].count then
    return false;
  end;
  p := s.packet[k].parent;

  -- a unit reaches the slice after its create and before its tag is reused
  if s.packet[k].state = LIVE then
    placed := s.allocated[p];
  else
    placed := s.owner[p] = k | s.owner[p] = PACKETS;
    if FAULT = 6 then
      placed := true;
    end;
  end;
  if !placed then
    return false;
  end;

  if (complete - 1) / (PACKETS * UNITS) = 0 then
    return s.packet[k].sent[u] = 0;
  else
    return s.packet[k].sent[u] = 1 & s.duplicates > 0;
  end;
end;

-- The age counter is left out: any waiting head may time out, once per run
function expire_allowed(expire : 0..FLOWS) : boolean;
var h : parent_t;
begin
  if expire = 0 then
    return true;
  end;
  if s.timeouts = 0 | !s.nonempty[expire - 1] | s.popping[expire - 1] then
    return false;
  end;
  h := s.head[expire - 1];
  return !s.done[h] & !s.timing[h];
end;

ruleset create : 0..PARENTS*FLOWS*UNITS do
ruleset complete : 0..PACKETS*UNITS*2 do
ruleset expire : 0..FLOWS do
ruleset take : boolean do
  rule "cycle"
    create_allowed(create) & complete_allowed(complete) & expire_allowed(expire)
    & (!take | s.top_count > 0)
    & (take | !s.refused | s.top_count = 0)
  ==>
  begin
    cycle(create, complete, expire, take);
  end;
endruleset;
endruleset;
endruleset;
endruleset;

startstate
begin
  undefine s;
  for p : parent_t do
    s.allocated[p] := false;
    s.fresh[p] := false;
    s.done[p] := false;
    s.timing[p] := false;
    s.owner[p] := PACKETS;
  end;
  for f : flow_t do
    s.nonempty[f] := false;
    s.popping[f] := false;
  end;
  s.pointer := 0;
  s.pop_turn := false;
  s.new_in.valid := false;
  s.queued := 0;
  s.new_credit := false;
  s.m0.valid := false;
  s.m1.valid := false;
  s.m2.valid := false;
  s.m3.valid := false;
  s.r1.valid := false;
  s.release_credit := RELEASE_SLOTS;
  s.credit_in := false;
  s.top_credit := CREATE_SLOTS;
  s.top_count := 0;
  for k : packet_t do
    s.packet[k].state := UNBORN;
  end;
  s.created := 0;
  s.duplicates := DUPLICATES;
  s.timeouts := TIMEOUTS;
  s.refused := false;
  s.waiting := 0;
end;

-- Properties

invariant "a tag is held by one packet"
  forall p : parent_t do
    s.owner[p] = PACKETS
    | (s.packet[s.owner[p]].parent = p & s.packet[s.owner[p]].state != UNBORN)
  end;

invariant "a listed parent is allocated"
  forall f : flow_t do
    s.nonempty[f] -> s.allocated[s.head[f]]
  end;

invariant "no parent is left behind"
  s.created < PACKETS
  | exists k : packet_t do s.packet[k].state = LIVE end
  | (s.queued = 0 & !s.new_in.valid
     & forall f : flow_t do !s.nonempty[f] end
     & forall p : parent_t do !s.allocated[p] end);
