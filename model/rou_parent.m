-- Ganderet-ROU parent life cycle as messages between the dispatcher, the top,
-- one slice, the threads and the queue manager
--
-- Each rule takes one message off a channel and acts on it, so any interleaving
-- of the units' steps is covered. A message that its receiver's state does not
-- expect is an error. Tags are the slice's parents; packets are numbered in
-- dispatch order and each unit's handle names its packet and copy.

const
  PARENTS     : 3;
  FLOWS       : 2;
  UNITS       : 2;
  PACKETS     : 3;
  CREATE_SLOTS: 1;
  RELEASE_SLOTS: 1;
  DUPLICATES  : 1;
  TIMEOUTS    : 1;

  -- 0 is the design as decided; 1 to 3 plant one known fault each
  FAULT       : 0;

type
  parent_t : scalarset(PARENTS);
  flow_t   : scalarset(FLOWS);
  unit_t   : 0..UNITS-1;
  count_t  : 0..UNITS-1;
  packet_t : 0..PACKETS-1;
  owner_t  : 0..PACKETS;
  copy_t   : 0..1;

  -- 0 is a zero handle, 2k+1+copy is copy of a unit of packet k
  handle_t : 0..2*PACKETS;
  handles_t : array [unit_t] of handle_t;

  packet_state_t : enum { UNBORN, ACCEPTED, TAGGED, RELEASED };

  packet_info_t : record
    state  : packet_state_t;
    flow   : flow_t;
    count  : count_t;
    parent : parent_t;
    sent   : array [unit_t] of array [copy_t] of boolean;
    first  : handles_t;
  end;

  create_t : record
    valid  : boolean;
    parent : parent_t;
    flow   : flow_t;
    count  : count_t;
  end;

  parent_slot_t : record
    allocated : boolean;
    timing    : boolean;
    count     : count_t;
    mask      : array [unit_t] of boolean;
    handles   : handles_t;
  end;

  list_t : record
    length  : 0..PARENTS;
    parents : array [0..PARENTS-1] of parent_t;
  end;

  release_t : record
    valid   : boolean;
    parent  : parent_t;
    handles : handles_t;
    timed   : boolean;
  end;

  output_t : record
    valid   : boolean;
    packet  : packet_t;
    handles : handles_t;
    timed   : boolean;
  end;

var
  -- dispatcher and checker
  packet   : array [packet_t] of packet_info_t;
  requested : array [packet_t] of boolean;
  created  : 0..PACKETS;
  duplicates : 0..DUPLICATES;
  timeouts : 0..TIMEOUTS;

  -- top: free map, descriptors, create buffer and credits
  in_use      : array [parent_t] of boolean;
  descriptor  : array [parent_t] of owner_t;
  top_create  : create_t;
  create_credit : 0..CREATE_SLOTS;

  -- channels
  completion    : array [packet_t] of array [unit_t] of array [copy_t] of boolean;
  release_wire  : release_t;
  output        : output_t;

  -- slice
  slot   : array [parent_t] of parent_slot_t;
  queue  : create_t;
  order  : array [flow_t] of list_t;
  release_credit : 0..RELEASE_SLOTS;

function free_parents() : 0..PARENTS;
var free : 0..PARENTS;
begin
  free := 0;
  for p : parent_t do
    if !in_use[p] then
      free := free + 1;
    end;
  end;
  return free;
end;

function unit_in_flight(p : parent_t) : boolean;
begin
  return exists k : packet_t do
           packet[k].state != UNBORN & packet[k].parent = p
           & exists u : unit_t do completion[k][u][0] | completion[k][u][1] end
         end;
end;

function live(k : owner_t) : boolean;
begin
  return k < PACKETS & (packet[k].state = ACCEPTED | packet[k].state = TAGGED);
end;

procedure clear_slot(p : parent_t);
begin
  undefine slot[p];
  slot[p].allocated := false;
  slot[p].timing := false;
end;

-- The create reaches the slice a few cycles after acceptance, well before
-- the first unit can arrive behind the returned tag, so its arrival is taken
-- in the same step as the send.
procedure slice_create(p : parent_t; f : flow_t; c : count_t);
begin
  if slot[p].allocated then
    error "create for a parent still allocated";
  end;
  if queue.valid then
    error "create queue overflow";
  end;
  slot[p].allocated := true;
  slot[p].timing := false;
  slot[p].count := c;
  for u : unit_t do
    slot[p].mask[u] := false;
    slot[p].handles[u] := 0;
  end;
  queue.valid := true;
  queue.parent := p;
  queue.flow := f;
  queue.count := c;
end;

-- Dispatcher to top: accept, allocate, write the descriptor, send the create
-- and return the tag. Ready needs two free parents because it is registered,
-- and a create credit so that a create never waits behind a returned tag.

ruleset p : parent_t do
ruleset f : flow_t do
ruleset c : count_t do
  rule "dispatch"
    created < PACKETS & !in_use[p]
    & free_parents() >= 2
    & (create_credit > 0 | FAULT = 1)
    & !top_create.valid
    & (!unit_in_flight(p) | FAULT = 2)
  ==>
  var k : packet_t;
  begin
    k := created;
    created := created + 1;
    packet[k].state := ACCEPTED;
    packet[k].flow := f;
    packet[k].count := c;
    packet[k].parent := p;
    for u : unit_t do
      packet[k].first[u] := 0;
      for v : copy_t do
        packet[k].sent[u][v] := false;
      end;
    end;

    if in_use[p] then
      error "dispatch accepted with no free parent";
    end;
    in_use[p] := true;
    descriptor[p] := k;

    if create_credit > 0 then
      create_credit := create_credit - 1;
      slice_create(p, f, c);
    else
      top_create.valid := true;
      top_create.parent := p;
      top_create.flow := f;
      top_create.count := c;
    end;
    packet[k].state := TAGGED;
  end;
endruleset;
endruleset;
endruleset;

rule "top sends create"
  top_create.valid & create_credit > 0
==>
begin
  slice_create(top_create.parent, top_create.flow, top_create.count);
  undefine top_create;
  top_create.valid := false;
  create_credit := create_credit - 1;
end;

-- Threads: each unit once, one duplicate per run, in any order and at any
-- time after the tag. A unit is assumed to reach the slice before its tag is
-- handed out again, which the rotating pick makes likely but cannot ensure,
-- so the dispatch and send guards hold back reuse behind a unit in flight.

ruleset k : packet_t do
ruleset u : unit_t do
ruleset v : copy_t do
  rule "thread completes unit"
    (packet[k].state = TAGGED | packet[k].state = RELEASED)
    & u <= packet[k].count
    & !packet[k].sent[u][v]
    & (v = 0 | (packet[k].sent[u][0] & duplicates > 0))
    & (!in_use[packet[k].parent] | descriptor[packet[k].parent] = k
       | FAULT = 2)
  ==>
  begin
    packet[k].sent[u][v] := true;
    if v = 1 then
      duplicates := duplicates - 1;
    end;
    completion[k][u][v] := true;
  end;
endruleset;
endruleset;
endruleset;

rule "slice appends"
  queue.valid
==>
var f : flow_t;
begin
  f := queue.flow;
  order[f].parents[order[f].length] := queue.parent;
  order[f].length := order[f].length + 1;
  undefine queue;
  queue.valid := false;
  if create_credit = CREATE_SLOTS then
    error "create credit overflow";
  end;
  create_credit := create_credit + 1;
end;

-- Slice: completion, in any order from the crossbar

ruleset k : packet_t do
ruleset u : unit_t do
ruleset v : copy_t do
  rule "slice takes completion"
    completion[k][u][v]
  ==>
  var p : parent_t;
  begin
    completion[k][u][v] := false;
    p := packet[k].parent;
    if !slot[p].allocated | slot[p].timing then
      -- dropped as a free parent: only late units may meet this
      if live(k) & !requested[k] & !slot[p].timing & packet[k].first[u] = 0 then
        error "unit of a live packet dropped as a free parent";
      end;
    elsif slot[p].count != packet[k].count | u > slot[p].count then
      -- dropped: wrong count or unit past the count
      if descriptor[p] = k then
        error "count check failed on an own unit";
      end;
    elsif slot[p].mask[u] then
      -- repeated unit, dropped
    else
      if descriptor[p] != k & packet[k].state = RELEASED & FAULT != 2 then
        error "late unit merged into a reused parent";
      end;
      slot[p].mask[u] := true;
      slot[p].handles[u] := 2 * k + 1 + v;
      if descriptor[p] = k & packet[k].first[u] = 0 then
        packet[k].first[u] := 2 * k + 1 + v;
      end;
    end;
  end;
endruleset;
endruleset;
endruleset;

-- Slice: head timeout and release request

ruleset f : flow_t do
  -- The tag returns within two cycles, long before any timeout
  rule "head times out"
    timeouts > 0 & order[f].length > 0
    & packet[descriptor[order[f].parents[0]]].state = TAGGED
  ==>
  var p : parent_t;
      all : boolean;
  begin
    p := order[f].parents[0];
    all := true;
    for u : unit_t do
      if u <= slot[p].count & !slot[p].mask[u] then
        all := false;
      end;
    end;
    if !all & !slot[p].timing then
      timeouts := timeouts - 1;
      slot[p].timing := true;
    end;
  end;

  rule "slice sends release request"
    order[f].length > 0 & (release_credit > 0 | FAULT = 3)
  ==>
  var p : parent_t;
      all : boolean;
  begin
    p := order[f].parents[0];
    all := true;
    for u : unit_t do
      if u <= slot[p].count & !slot[p].mask[u] then
        all := false;
      end;
    end;
    if all | slot[p].timing then
      if release_wire.valid then
        error "release request with no room at the top";
      end;
      if release_credit > 0 then
        release_credit := release_credit - 1;
      end;
      release_wire.valid := true;
      release_wire.parent := p;
      release_wire.timed := !all;
      for u : unit_t do
        if u <= slot[p].count & slot[p].mask[u] then
          release_wire.handles[u] := slot[p].handles[u];
        else
          release_wire.handles[u] := 0;
        end;
      end;
      for i : 0..PARENTS-2 do
        if i + 1 < order[f].length then
          order[f].parents[i] := order[f].parents[i+1];
        else
          undefine order[f].parents[i];
        end;
      end;
      undefine order[f].parents[PARENTS-1];
      order[f].length := order[f].length - 1;
      requested[descriptor[p]] := true;
      clear_slot(p);
    end;
  end;
endruleset;

-- Queue manager: checks order and data of every release

procedure check_release();
var k : packet_t;
begin
  k := output.packet;
  if !live(k) then
    error "release of a packet that is not outstanding";
  end;
  for j : packet_t do
    if j < k & live(j) & packet[j].flow = packet[k].flow then
      error "release out of flow order";
    end;
  end;
  for u : unit_t do
    if u > packet[k].count then
      if output.handles[u] != 0 then
        error "handle beyond the count is not zero";
      end;
    elsif output.timed then
      if output.handles[u] != 0 & output.handles[u] != packet[k].first[u] then
        error "timed-out release carries a foreign handle";
      end;
    else
      if packet[k].first[u] = 0 then
        error "release before its last unit";
      end;
      if output.handles[u] != packet[k].first[u] then
        error "release carries a wrong handle";
      end;
    end;
  end;
  packet[k].state := RELEASED;
  undefine packet[k].flow;
  undefine packet[k].first;
  undefine output;
  output.valid := false;
end;

-- Top: release merge reads the descriptor, frees the tag once captured and
-- returns the credit

rule "top takes release request"
  release_wire.valid
==>
var p : parent_t;
begin
  p := release_wire.parent;
  if !in_use[p] then
    error "release request for a free tag";
  end;
  output.valid := true;
  output.packet := descriptor[p];
  output.handles := release_wire.handles;
  output.timed := release_wire.timed;
  in_use[p] := false;
  descriptor[p] := PACKETS;
  undefine release_wire;
  release_wire.valid := false;
  if release_credit = RELEASE_SLOTS then
    error "release credit overflow";
  end;
  release_credit := release_credit + 1;
  check_release();
end;

startstate
begin
  for k : packet_t do
    undefine packet[k];
    packet[k].state := UNBORN;
    requested[k] := false;
    for u : unit_t do
      for v : copy_t do
        completion[k][u][v] := false;
      end;
    end;
  end;
  created := 0;
  duplicates := DUPLICATES;
  timeouts := TIMEOUTS;
  for p : parent_t do
    in_use[p] := false;
    descriptor[p] := PACKETS;
    clear_slot(p);
  end;
  undefine top_create;
  top_create.valid := false;
  create_credit := CREATE_SLOTS;
  undefine release_wire;
  release_wire.valid := false;
  undefine output;
  output.valid := false;
  undefine queue;
  queue.valid := false;
  for f : flow_t do
    undefine order[f];
    order[f].length := 0;
  end;
  release_credit := RELEASE_SLOTS;
end;

-- Ownership: a tag in use holds exactly one outstanding packet, and a tag
-- is free in the top's map only once its packet has left the slice
invariant "a tag in use holds one outstanding packet"
  forall p : parent_t do
    in_use[p] -> (descriptor[p] < PACKETS & packet[descriptor[p]].parent = p
                  & live(descriptor[p]))
  end;

invariant "a free tag is not held by the slice"
  forall p : parent_t do
    !in_use[p] -> !slot[p].allocated
  end;

liveness "every packet is released"
  created = PACKETS
  & forall k : packet_t do packet[k].state = RELEASED end;
