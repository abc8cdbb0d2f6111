-- Enqueue and scheduler pipeline

const
  SLOT_COUNT: 3;
  DESC_COUNT: 5;
  MACRO_COUNT: 2;
  BUFFER_COUNT: 2;
  COPY_COUNT: 2;
  GAP_LIMIT: 1;
  HORIZON: 2;
  LAG_LIMIT: 1;
  DUE_DEPTH: 1;

  -- Packet stages ahead of the issue stage: the ingress hand-off, skid, input, ceiling, distance and tick
  WAIT_STAGES: 6;

  -- Free descriptors that the ingress needs to admit a packet, one packet's worth at this size
  ADMIT_FREE: 2 * COPY_COUNT;

  -- Descriptor reserve scaled to this size: two per copy for every packet stage up to the issue stage
  RESERVE: 2 * COPY_COUNT * (WAIT_STAGES + 1);

type
  slot_t: 0..SLOT_COUNT-1;
  desc_t: 0..DESC_COUNT-1;
  desc_count_t: 0..DESC_COUNT;
  entry_t: 1..BUFFER_COUNT;
  entry_count_t: 0..BUFFER_COUNT;
  ahead_t: 0..HORIZON;
  copy_t: 1..COPY_COUNT;
  gap_t: 0..GAP_LIMIT;
  wait_count_t: 0..WAIT_STAGES;

  content_t: record
    next: desc_t;
    slot: slot_t;
  end;

  entry_rec_t: record
    valid: boolean;
    addr: desc_t;
    content: content_t;
  end;

var
  -- Ticks by which the time base is past the tick of the slot in service, counted up to the limit
  lag: 0..LAG_LIMIT;

  -- Scheduler walk
  service: slot_t;
  cur_valid: boolean;
  cur: desc_t;
  flight: boolean;
  flight_ptr: desc_t;
  flight_content: content_t;
  due_count: 0..DUE_DEPTH;

  -- Calendar heads, tails and non-empty bits
  head: array [slot_t] of desc_t;
  tail: array [slot_t] of desc_t;
  nonempty: array [slot_t] of boolean;

  -- Descriptor store, write buffer and free list
  desc_free: array [desc_t] of boolean;
  returning: array [desc_t] of boolean;
  macro: array [desc_t] of content_t;
  buffer: array [entry_t] of entry_rec_t;

  -- Admitted packets in the stages ahead of the issue stage
  waiting: wait_count_t;

  -- Issue stage
  issue_valid: boolean;
  issue_left: copy_t;
  issue_ahead: ahead_t;
  issue_gap: gap_t;

  -- Lookup stage
  lookup_valid: boolean;
  lookup_slot: slot_t;
  lookup_first: desc_t;
  lookup_second: desc_t;

  -- Write stage
  write_valid: boolean;
  write_slot: slot_t;
  write_nonempty: boolean;
  write_tail: desc_t;
  write_first: desc_t;
  write_second: desc_t;

-- Count the free descriptors, the issue stage's cache included
function free_count(): desc_count_t;
var n: desc_count_t;
begin
  n := 0;
  for d: desc_t do
    if desc_free[d] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Take the lowest free descriptor other than one already taken
function lowest_free(skip: desc_count_t): desc_t;
begin
  for d: desc_t do
    if desc_free[d] & d != skip then
      return d;
    end;
  end;
  error "no free descriptor at issue";
end;

-- Read a descriptor through the write buffer
function read_desc(d: desc_t): content_t;
begin
  for e: entry_t do
    if buffer[e].valid then
      if buffer[e].addr = d then
        return buffer[e].content;
      end;
    end;
  end;
  return macro[d];
end;

-- Tell whether the write buffer has a free entry
function buffer_room(): boolean;
begin
  for e: entry_t do
    if !buffer[e].valid then
      return true;
    end;
  end;
  return false;
end;

-- Count the descriptors that admitted packets may still take
function reserved(): 0..2 * COPY_COUNT * (WAIT_STAGES + 1);
var n: 0..2 * COPY_COUNT * (WAIT_STAGES + 1);
begin
  n := 0;
  n := 2 * COPY_COUNT * waiting;
  if issue_valid then
    n := n + 2 * issue_left;
  end;
  return n;
end;

-- Check that every descriptor is free, returning, held by a stage or on exactly one list
function lists_hold(): boolean;
var owners: array [desc_t] of desc_count_t;
var p: desc_t;
var content: content_t;
var steps: desc_count_t;
begin
  for d: desc_t do
    owners[d] := 0;
    if returning[d] then
      owners[d] := 1;
    end;
  end;

  -- Count the descriptors that the lookup and write stages hold
  if lookup_valid then
    if owners[lookup_first] = DESC_COUNT then
      return false;
    end;
    owners[lookup_first] := owners[lookup_first] + 1;
    if owners[lookup_second] = DESC_COUNT then
      return false;
    end;
    owners[lookup_second] := owners[lookup_second] + 1;
  end;
  if write_valid then
    if owners[write_first] = DESC_COUNT then
      return false;
    end;
    owners[write_first] := owners[write_first] + 1;
    if owners[write_second] = DESC_COUNT then
      return false;
    end;
    owners[write_second] := owners[write_second] + 1;
  end;

  -- Follow each list from the walk or its head to the tail
  for s: slot_t do
    if nonempty[s] then
      if s = service & flight then
        p := flight_ptr;
      elsif s = service & cur_valid then
        p := cur;
      else
        p := head[s];
      end;
      steps := 0;
      while p != tail[s] & steps < DESC_COUNT do
        if owners[p] = DESC_COUNT then
          return false;
        end;
        owners[p] := owners[p] + 1;
        content := read_desc(p);
        p := content.next;
        steps := steps + 1;
      end;
      if p != tail[s] | owners[p] = DESC_COUNT then
        return false;
      end;
      owners[p] := owners[p] + 1;
    end;
  end;

  for d: desc_t do
    if desc_free[d] then
      if owners[d] != 0 then
        return false;
      end;
    elsif owners[d] != 1 then
      return false;
    end;
  end;
  return true;
end;

startstate "reset"
begin
  lag := 0;
  service := 0;
  cur_valid := false;
  undefine cur;
  flight := false;
  undefine flight_ptr;
  undefine flight_content;
  due_count := 0;
  for s: slot_t do
    undefine head[s];
    undefine tail[s];
    nonempty[s] := false;
  end;
  for d: desc_t do
    desc_free[d] := true;
    returning[d] := false;
    undefine macro[d];
  end;
  for e: entry_t do
    buffer[e].valid := false;
    undefine buffer[e].addr;
    undefine buffer[e].content;
  end;
  waiting := 0;
  issue_valid := false;
  undefine issue_left;
  undefine issue_ahead;
  undefine issue_gap;
  lookup_valid := false;
  undefine lookup_slot;
  undefine lookup_first;
  undefine lookup_second;
  write_valid := false;
  undefine write_slot;
  undefine write_nonempty;
  undefine write_tail;
  undefine write_first;
  undefine write_second;
end;

-- Tell whether the issue stage can load a packet in this cycle
function loads(): boolean;
begin
  if waiting = 0 then
    return false;
  elsif !issue_valid then
    return true;
  end;
  return free_count() >= 2 & issue_left = 1 & (!lookup_valid | !write_valid | buffer_room());
end;

-- Run one core cycle with its inputs
procedure cycle(ahead: ahead_t; copies: copy_t; gap: gap_t;
                offer: boolean; step: boolean; due_ready: boolean);
var write_ready: boolean;
var write_fire: boolean;
var lookup_free: boolean;
var issue_ready: boolean;
var issue_fire: boolean;
var issue_done: boolean;
var to_service: boolean;
var idle_valid: boolean;
var idle_ptr: desc_t;
var walk_ptr: desc_t;
var credit: boolean;
var at_tail: boolean;
var close_ready: boolean;
var close: boolean;
var next_slot: slot_t;
var next_nonempty: boolean;
var next_head: desc_t;
var head_read: boolean;
var read_valid: boolean;
var read_ptr: desc_t;
var read_content: content_t;
var read_macro: 0..MACRO_COUNT;
var drained: array [entry_t] of boolean;
var taken: array [0..MACRO_COUNT-1] of boolean;
var target: entry_count_t;
var write_addr: desc_t;
var write_content: content_t;
var new_tail: desc_t;
var forward: boolean;
var load: boolean;
var freed: array [desc_t] of boolean;
var lookup_nonempty: boolean;
var lookup_tail: desc_t;
var old_service: slot_t;
var service_nonempty: boolean;
var service_tail: desc_t;
var appended: boolean;
var appended_slot: slot_t;
var kept: boolean;
var first: desc_t;
var second: desc_t;
var issued_slot: slot_t;
begin
  -- Read the tail flops for the lookup stage and the close before any update
  old_service := service;
  service_nonempty := nonempty[service];
  undefine service_tail;
  if service_nonempty then
    service_tail := tail[service];
  end;
  appended := false;
  undefine appended_slot;
  lookup_nonempty := false;
  undefine lookup_tail;
  if lookup_valid then
    lookup_nonempty := nonempty[lookup_slot];
    if lookup_nonempty then
      lookup_tail := tail[lookup_slot];
    end;
  end;

  -- Decide the write and lookup stages
  write_ready := buffer_room();
  write_fire := write_valid & write_ready;
  lookup_free := !lookup_valid | !write_valid | write_ready;

  -- Decide the issue stage, which waits for two descriptors in the cache
  issue_ready := issue_valid & free_count() >= 2;
  issue_fire := issue_ready & lookup_free;
  issue_done := false;
  if issue_fire then
    issue_done := issue_left = 1;
  end;

  -- Load the issue stage from the packet stages
  load := waiting > 0 & (!issue_valid | issue_done);

  -- Hold the slot in service for a copy that may issue to it or is looked up or written for it
  to_service := false;
  if issue_ready then
    to_service := issue_ahead = 0;
  end;
  if lookup_valid then
    to_service := to_service | lookup_slot = service;
  end;
  if write_valid then
    to_service := to_service | write_slot = service;
  end;

  -- Locate the walk
  if cur_valid then
    idle_valid := true;
    idle_ptr := cur;
  else
    idle_valid := nonempty[service];
    if idle_valid then
      idle_ptr := head[service];
    else
      undefine idle_ptr;
    end;
  end;
  if flight then
    walk_ptr := flight_content.next;
  elsif idle_valid then
    walk_ptr := idle_ptr;
  else
    undefine walk_ptr;
  end;

  -- Decide the walk step from the tail match of the word in flight
  credit := due_count + (flight ? 1 : 0) < DUE_DEPTH;
  if flight then
    at_tail := flight_content.next = tail[service];
  elsif idle_valid then
    at_tail := idle_ptr = tail[service];
  else
    at_tail := true;
  end;
  close_ready := lag >= 1 & !to_service;
  close := close_ready & at_tail;

  -- Offer the head of the next slot, or the next descriptor of the walk
  next_slot := (service + 1) % SLOT_COUNT;
  next_nonempty := nonempty[next_slot];
  if next_nonempty then
    next_head := head[next_slot];
  else
    undefine next_head;
  end;
  head_read := close_ready & next_nonempty & credit;
  if at_tail then
    read_valid := head_read;
    if read_valid then
      read_ptr := next_head;
    else
      undefine read_ptr;
    end;
  else
    read_valid := (flight | idle_valid) & credit;
    if read_valid then
      read_ptr := walk_ptr;
    else
      undefine read_ptr;
    end;
  end;
  read_macro := MACRO_COUNT;
  undefine read_content;
  if read_valid then
    read_content := read_desc(read_ptr);
    read_macro := read_ptr % MACRO_COUNT;
  end;

  -- Place the write, reusing an entry of the same descriptor
  target := 0;
  undefine write_addr;
  undefine write_content;
  undefine new_tail;
  if write_fire then
    if write_nonempty then
      write_addr := write_tail;
      new_tail := write_first;
    else
      write_addr := write_first;
      new_tail := write_second;
    end;
    write_content.next := new_tail;
    write_content.slot := write_slot;
    for e: entry_t do
      if buffer[e].valid then
        if buffer[e].addr = write_addr then
          target := e;
        end;
      end;
    end;
    if target = 0 then
      for e: entry_t do
        if target = 0 & !buffer[e].valid then
          target := e;
        end;
      end;
    end;
  end;

  -- Drain the lowest entry of each macro that the walk is not reading
  for m: 0..MACRO_COUNT-1 do
    taken[m] := false;
  end;
  for e: entry_t do
    drained[e] := false;
    if buffer[e].valid then
      if !taken[buffer[e].addr % MACRO_COUNT] then
        taken[buffer[e].addr % MACRO_COUNT] := true;
        if buffer[e].addr % MACRO_COUNT != read_macro then
          drained[e] := true;
          if isundefined(buffer[e].content.next) then
            undefine macro[buffer[e].addr];
          else
            macro[buffer[e].addr] := buffer[e].content;
          end;
        end;
      end;
    end;
  end;
  for e: entry_t do
    if e = target then
      buffer[e].valid := true;
      buffer[e].addr := write_addr;
      buffer[e].content := write_content;
    elsif drained[e] then
      buffer[e].valid := false;
      undefine buffer[e].addr;
      undefine buffer[e].content;
    end;
  end;

  -- Return last cycle's descriptors to the free list
  for d: desc_t do
    freed[d] := returning[d];
    returning[d] := false;
  end;

  -- Look up the tail, taking the append in the write stage first
  forward := false;
  if lookup_valid & write_fire then
    forward := write_slot = lookup_slot;
  end;

  -- Append in the write stage, and return the spare of a non-empty slot
  if write_fire then
    appended := true;
    appended_slot := write_slot;
    if !write_nonempty then
      head[write_slot] := write_first;
    else
      returning[write_second] := true;
    end;
    tail[write_slot] := new_tail;
    nonempty[write_slot] := true;
    write_valid := false;
    undefine write_slot;
    undefine write_nonempty;
    undefine write_tail;
    undefine write_first;
    undefine write_second;
  end;

  -- Move the lookup stage to the write stage
  if lookup_valid & !write_valid then
    write_valid := true;
    write_slot := lookup_slot;
    if forward then
      write_nonempty := true;
      write_tail := new_tail;
    else
      write_nonempty := lookup_nonempty;
      if write_nonempty then
        write_tail := lookup_tail;
      else
        undefine write_tail;
      end;
    end;
    write_first := lookup_first;
    write_second := lookup_second;
    lookup_valid := false;
    undefine lookup_slot;
    undefine lookup_first;
    undefine lookup_second;
  end;

  -- Issue one copy with two descriptors from the cache
  if issue_fire then
    issued_slot := (service + issue_ahead) % SLOT_COUNT;
    first := lowest_free(DESC_COUNT);
    second := lowest_free(first);
    desc_free[first] := false;
    desc_free[second] := false;
    lookup_valid := true;
    lookup_slot := issued_slot;
    lookup_first := first;
    lookup_second := second;
    if issue_done then
      issue_valid := false;
      undefine issue_left;
      undefine issue_ahead;
      undefine issue_gap;
    else
      issue_left := issue_left - 1;
      issue_ahead := issue_ahead + issue_gap;
    end;
  end;

  -- Move the packet stages, and admit a packet at its first beat while enough descriptors are free
  if load then
    waiting := waiting - 1;
    issue_valid := true;
    issue_left := copies;
    issue_ahead := ahead;
    issue_gap := gap;
  end;
  if offer then
    waiting := waiting + 1;
  end;

  -- Close the slot in service, free its placeholder and move on
  -- The close takes the tail flops as they were at the start of the cycle, and an append in the same cycle wins.
  if close then
    if service_nonempty then
      returning[service_tail] := true;
    end;
    if appended then
      kept := appended_slot = service;
    else
      kept := false;
    end;
    if !kept then
      nonempty[service] := false;
      undefine head[service];
      undefine tail[service];
    end;
    service := next_slot;
    if issue_valid then
      if issue_ahead > 0 then
        issue_ahead := issue_ahead - 1;
      end;
    end;
  end;

  -- Return the walked descriptor and queue its copy for the egress
  if flight then
    assert flight_content.slot = old_service "walk left its slot";
    returning[flight_ptr] := true;
  end;
  due_count := due_count + (flight ? 1 : 0) - (due_ready ? 1 : 0);

  -- Advance the walk
  if close then
    cur_valid := next_nonempty & !head_read;
    if cur_valid then
      cur := next_head;
    else
      undefine cur;
    end;
  elsif at_tail then
    cur_valid := flight | idle_valid;
    if cur_valid then
      cur := walk_ptr;
    else
      undefine cur;
    end;
  else
    cur_valid := !credit;
    if cur_valid then
      cur := walk_ptr;
    else
      undefine cur;
    end;
  end;
  flight := read_valid;
  if read_valid then
    flight_ptr := read_ptr;
    flight_content := read_content;
  else
    undefine flight_ptr;
    undefine flight_content;
  end;

  -- Free the returned descriptors, whose old words are never read again
  for d: desc_t do
    if freed[d] then
      assert !desc_free[d] "descriptor freed twice";
      desc_free[d] := true;
      undefine macro[d];
      for e: entry_t do
        if buffer[e].valid then
          if buffer[e].addr = d then
            undefine buffer[e].content;
          end;
        end;
      end;
    end;
  end;

  -- Count time, and let the lag reach its limit at most
  if close then
    lag := lag - 1;
  end;
  if step & lag < LAG_LIMIT then
    lag := lag + 1;
  end;
end;

-- One core cycle in which the issue stage loads a packet with its copies and its target
ruleset ahead: ahead_t; copies: copy_t; gap: gap_t;
        offer: boolean; step: boolean; due_ready: boolean do
  rule "cycle with a packet to issue"
    loads()
    & (copies = 1 -> gap = 0)
    & ahead + (copies - 1) * gap <= HORIZON
    & (due_ready -> due_count > 0)
    & (offer -> (free_count() >= ADMIT_FREE & waiting < WAIT_STAGES))
  ==>
  begin
    cycle(ahead, copies, gap, offer, step, due_ready);
  end;
end;

-- One core cycle
ruleset offer: boolean; step: boolean; due_ready: boolean do
  rule "cycle"
    !loads()
    & (due_ready -> due_count > 0)
    & (offer -> (free_count() >= ADMIT_FREE & waiting < WAIT_STAGES))
  ==>
  begin
    cycle(0, 1, 0, offer, step, due_ready);
  end;
end;

-- Descriptors

invariant "every descriptor is free or on exactly one list"
  lists_hold();

invariant "the reserve covers every admitted packet"
  reserved() <= RESERVE;

liveness "every list drains"
  !issue_valid & !lookup_valid & !write_valid
  & waiting = 0
  & (forall s: slot_t do !nonempty[s] end);
