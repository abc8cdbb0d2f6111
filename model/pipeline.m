-- Enqueue and scheduler pipeline

const
  SLOT_COUNT: 3;
  DESC_COUNT: 6;
  MACRO_COUNT: 2;
  BUFFER_COUNT: 2;
  COPY_COUNT: 1;
  RETURN_COPY_COUNT: 1;
  GAP_LIMIT: 0;
  HORIZON: 1;
  LAG_LIMIT: 3;
  DUE_DEPTH: 2;

  -- Packet stages ahead of the issue stage: the ingress hand-off, skid, input, ceiling, distance and tick
  WAIT_STAGES: 6;

  -- Descriptors promised to a packet beyond two a copy, which a near packet returns once it has issued
  PACKET_EXTRA: 1;

  -- Largest promise of an ingress packet and of a returned packet
  INGRESS_PROMISE: 2 * COPY_COUNT + PACKET_EXTRA;
  RETURN_PROMISE: 2 * RETURN_COPY_COUNT + PACKET_EXTRA;

  -- Headroom for a staging-in hand-off: its own promise and an ingress admission in the same cycle
  STAGE_IN_ROOM: INGRESS_PROMISE + RETURN_PROMISE;

  -- Returns that reach the headroom in one cycle: walk, close, spare and a near packet issued
  CREDIT_LIMIT: 4;

  -- Macro of the staging-out engine's descriptor reads
  STAGE_MACRO: 0;

  -- Hand-offs from the staging-in engine, switched off to keep the run within five minutes
  STAGE_IN: false;

type
  slot_t: 0..SLOT_COUNT-1;
  desc_t: 0..DESC_COUNT-1;
  desc_count_t: 0..DESC_COUNT;
  entry_t: 1..BUFFER_COUNT;
  entry_count_t: 0..BUFFER_COUNT;
  ahead_t: 0..HORIZON;
  offset_t: 0..SLOT_COUNT-1;
  copy_t: 1..COPY_COUNT;
  offer_t: 0..COPY_COUNT;
  gap_t: 0..GAP_LIMIT;
  wait_count_t: 0..WAIT_STAGES;
  headroom_t: -2 * DESC_COUNT..2 * DESC_COUNT;
  promise_t: 0..INGRESS_PROMISE * WAIT_STAGES * COPY_COUNT;

  -- Staging-in engine in a cycle: nothing, a hand-off, or a packet whose links are now written
  return_step_t: enum { RETURN_NONE, RETURN_HANDOFF, RETURN_ARRIVE };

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
  -- Ticks by which the live tick is past the tick of the slot in service
  -- The time base waits at the limit until the slot in service closes, so a lag of SLOT_COUNT stands for a slot
  -- in service that trails the live tick by the whole wheel or more.
  lag: 0..LAG_LIMIT;

  -- Scheduler walk
  service: slot_t;
  cur_valid: boolean;
  cur: desc_t;
  flight: boolean;
  flight_ptr: desc_t;
  flight_content: content_t;
  due_count: 0..DUE_DEPTH;

  -- Calendar heads, tails and non-empty bits, and the clear of a closed slot a cycle late
  head: array [slot_t] of desc_t;
  tail: array [slot_t] of desc_t;
  nonempty: array [slot_t] of boolean;
  clear_valid: boolean;
  clear_slot: slot_t;

  -- Calendar registers of the slot in service and of the slot after it
  service_bit: boolean;
  service_tail: desc_t;
  ahead_bit: boolean;

  -- Descriptor store, write buffer and free list
  desc_free: array [desc_t] of boolean;
  returning: array [desc_t] of boolean;
  macro: array [desc_t] of content_t;
  buffer: array [entry_t] of entry_rec_t;

  -- Admitted packets in the stages ahead of the issue stage, by copy count
  waiting: array [copy_t] of wait_count_t;

  -- Headroom count of the ingress and the returns on their way to it
  headroom: headroom_t;
  credit: 0..CREDIT_LIMIT;
  near_done: boolean;

  -- Staging-in engine: a packet ready to hand over, and the registers between it and the ingress
  return_ready: boolean;
  return_promise: 0..RETURN_PROMISE;
  return_room: boolean;
  return_waiting: boolean;

  -- Staging-out engine's read on port 2, held until it is granted
  stage_read: boolean;

  -- Tick ends of this cycle and the next, drawn in earlier cycles for the copies that issued then
  -- The RTL knows its tick ends ahead because they follow now, and binds a copy to the tick three cycles after
  -- its issue. The model lets a tick end in any cycle, so an issue draws the ends of the next two cycles as well
  -- and keeps them here. Each stays undefined when no copy depends on it.
  step_fixed: boolean;
  step_fixed_later: boolean;

  -- Issue stage, with the next copy's release tick counted from the live tick and 0 for a copy already due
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

-- Promise of a packet of c copies
function promise(c: copy_t): promise_t;
begin
  return 2 * c + PACKET_EXTRA;
end;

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

-- Count the descriptors promised to admitted packets that have not issued all their copies
function promised(): promise_t;
var n: promise_t;
begin
  n := 0;
  for c: copy_t do
    n := n + waiting[c] * promise(c);
  end;
  if issue_valid then
    n := n + 2 * issue_left + PACKET_EXTRA;
  end;
  return n;
end;

-- Count the admitted packets ahead of the issue stage
function waiting_count(): 0..WAIT_STAGES * COPY_COUNT;
var n: 0..WAIT_STAGES * COPY_COUNT;
begin
  n := 0;
  for c: copy_t do
    n := n + waiting[c];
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

-- Tell whether a slot holds a list, with a clear still pending taken as done
function listed(s: slot_t): boolean;
begin
  if clear_valid then
    if clear_slot = s then
      return false;
    end;
  end;
  return nonempty[s];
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
    if listed(s) then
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
  clear_valid := false;
  undefine clear_slot;
  service_bit := false;
  undefine service_tail;
  ahead_bit := false;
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
  for c: copy_t do
    waiting[c] := 0;
  end;
  headroom := DESC_COUNT;
  credit := 0;
  near_done := false;
  return_ready := false;
  return_promise := 0;
  return_room := false;
  return_waiting := false;
  stage_read := false;
  undefine step_fixed;
  undefine step_fixed_later;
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

-- Tell whether a copy bound to the slot in service holds its close from the lookup or write stage
function holds_close(): boolean;
var held_open: boolean;
begin
  held_open := false;
  if write_valid then
    held_open := write_slot = service;
  end;
  if lookup_valid then
    held_open := held_open | lookup_slot = service;
  end;
  return held_open;
end;

-- Tell whether a copy bound to the slot after the slot in service holds a jump over it
function holds_jump(): boolean;
var held_open: boolean;
begin
  held_open := false;
  if write_valid then
    held_open := write_slot = (service + 1) % SLOT_COUNT;
  end;
  if lookup_valid then
    held_open := held_open | lookup_slot = (service + 1) % SLOT_COUNT;
  end;
  return held_open;
end;

-- Tell whether a copy in the lookup or write stage is bound to a slot
function bound_to(s: slot_t): boolean;
begin
  if write_valid then
    if write_slot = s then
      return true;
    end;
  end;
  if lookup_valid then
    if lookup_slot = s then
      return true;
    end;
  end;
  return false;
end;

-- Tell whether the walk is at the tail of the slot in service, from the word in flight if there is one
function walk_at_tail(): boolean;
begin
  if flight then
    return flight_content.next = service_tail;
  elsif cur_valid then
    return cur = service_tail;
  elsif service_bit then
    return head[service] = service_tail;
  end;
  return true;
end;

-- Tell whether a tick boundary in this cycle changes the lag
-- At the lag's limit it only changes the lag that a close leaves.
function ticks(): boolean;
begin
  return lag < LAG_LIMIT | lag >= 1 & !holds_close() & walk_at_tail();
end;

-- Tell whether the issue stage issues a copy in this cycle
function issues(): boolean;
begin
  return issue_valid & free_count() >= 2 & (!lookup_valid | !write_valid | buffer_room());
end;

-- Tell whether an issue in this cycle binds its copy with the tick end of the next cycle
-- A write tick the whole wheel ahead binds to the slot before the slot in service whatever the next cycles do.
-- Below that the lag stays short of its limit in the next cycle, so the drawn end is always allowed.
function needs_step_after(step: boolean): boolean;
begin
  return issue_valid & lag + (step ? 1 : 0) < SLOT_COUNT;
end;

-- Tell whether an issue in this cycle binds its copy with the tick end of the cycle after the next
function needs_step_later(step: boolean; step_after: boolean): boolean;
begin
  return issue_valid & lag + (step ? 1 : 0) + (step_after ? 1 : 0) < SLOT_COUNT;
end;

-- Tell whether the tick end of the next cycle is drawn in this one
function draws_after(): boolean;
begin
  return issues() | !isundefined(step_fixed_later);
end;

-- Tell whether the issue stage can load a packet in this cycle
function loads(): boolean;
begin
  if waiting_count() = 0 then
    return false;
  elsif !issue_valid then
    return true;
  end;
  return free_count() >= 2 & issue_left = 1 & (!lookup_valid | !write_valid | buffer_room());
end;

-- Tell whether the ingress admits a first beat of c copies
-- The staging-in engine's promise of the last cycle is not in the headroom yet, so the test leaves it out too.
function ingress_admits(c: copy_t): boolean;
begin
  return headroom >= promise(c) + return_promise & !return_waiting & waiting_count() < WAIT_STAGES;
end;

-- Tell whether the staging-in engine can hand its packet over
function return_hands_off(): boolean;
begin
  return return_ready & return_room & waiting_count() < WAIT_STAGES;
end;

-- Run one core cycle with its inputs
procedure cycle(ahead: ahead_t; copies: copy_t; gap: gap_t;
                offer: offer_t; return_step: return_step_t;
                step: boolean; step_after: boolean; step_later: boolean; due_ready: boolean; stage_request: boolean);
var write_ready: boolean;
var write_fire: boolean;
var write_to: slot_t;
var write_listed: boolean;
var write_end: desc_t;
var lookup_free: boolean;
var issue_ready: boolean;
var issue_fire: boolean;
var issue_done: boolean;
var bound: offset_t;
var write_ends: 0..3;
var write_lag: 0..LAG_LIMIT + 3;
var fix_after: boolean;
var fix_later: boolean;
var idle_valid: boolean;
var idle_ptr: desc_t;
var walk_ptr: desc_t;
var due_credit: boolean;
var at_tail: boolean;
var close_ready: boolean;
var close: boolean;
var jump: boolean;
var next_slot: slot_t;
var after_slot: slot_t;
var land_slot: slot_t;
var next_nonempty: boolean;
var after_nonempty: boolean;
var land_nonempty: boolean;
var land_tail: desc_t;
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
var freed_count: 0..DESC_COUNT;
var lookup_nonempty: boolean;
var lookup_tail: desc_t;
var old_service: slot_t;
var service_nonempty: boolean;
var service_last: desc_t;
var appended: boolean;
var appended_slot: slot_t;
var kept: boolean;
var first: desc_t;
var second: desc_t;
var clearing: boolean;
var cleared_slot: slot_t;
var old_return_ready: boolean;
var old_return_room: boolean;
var new_headroom: headroom_t;
var new_lag: 0..LAG_LIMIT;
var lag_left: -1..LAG_LIMIT;
var append_service: boolean;
var append_next: boolean;
var append_after: boolean;
var append_land: boolean;
var walk_request: boolean;
var stage_granted: boolean;
var stage_busy: 0..MACRO_COUNT;
begin
  -- Take the calendar's registers and the tail flops before any update
  -- Every lookup of a non-empty bit masks the clear that is still pending.
  old_service := service;
  service_nonempty := service_bit;
  undefine service_last;
  if service_nonempty then
    service_last := service_tail;
  end;
  next_slot := (service + 1) % SLOT_COUNT;
  after_slot := (service + 2) % SLOT_COUNT;
  next_nonempty := ahead_bit & listed(next_slot);
  after_nonempty := listed(after_slot);
  clearing := clear_valid;
  undefine cleared_slot;
  if clearing then
    cleared_slot := clear_slot;
  end;
  appended := false;
  undefine appended_slot;
  lookup_nonempty := false;
  undefine lookup_tail;
  if lookup_valid then
    lookup_nonempty := listed(lookup_slot);
    if lookup_nonempty then
      lookup_tail := tail[lookup_slot];
    end;
  end;

  -- Decide the write and lookup stages
  write_ready := buffer_room();
  write_fire := write_valid & write_ready;
  lookup_free := !lookup_valid | !write_valid | write_ready;
  undefine write_to;
  undefine write_listed;
  undefine write_end;
  if write_valid then
    write_to := write_slot;
    write_listed := write_nonempty;
    if write_nonempty then
      write_end := write_tail;
    end;
  end;

  -- Check that the write appends behind the last copy of its slot
  if write_fire then
    if write_listed then
      assert listed(write_to) & tail[write_to] = write_end "copies keep their order within a slot";
    else
      assert !listed(write_to) "copies keep their order within a slot";
    end;
  end;

  -- Decide the issue stage, which takes two descriptors from the cache
  issue_ready := issue_valid & free_count() >= 2;
  issue_fire := issue_ready & lookup_free;
  issue_done := false;
  if issue_fire then
    issue_done := issue_left = 1;
  end;

  -- Find the write tick, three cycles on, as ticks past the slot in service
  write_ends := (step ? 1 : 0) + (step_after ? 1 : 0) + (step_later ? 1 : 0);
  write_lag := lag + write_ends;
  fix_after := issue_fire & needs_step_after(step) | !isundefined(step_fixed_later);
  fix_later := issue_fire & needs_step_later(step, step_after);

  -- Bind the issued copy to a slot, counted from the slot in service
  -- A copy whose tick has begun by the write tick goes to the write tick's slot, any other to its own. Once the
  -- write tick is the whole wheel ahead, its slot can be the slot in service, so the copy takes the slot before.
  -- A write that stalls falls in a later tick than the one bound, and the copy holds that slot open meanwhile.
  undefine bound;
  if issue_fire then
    if issue_ahead > write_ends then
      bound := lag + issue_ahead;
    elsif write_lag >= SLOT_COUNT then
      bound := SLOT_COUNT - 1;
    else
      bound := write_lag;
    end;
  end;

  -- Load the issue stage from the packet stages
  load := waiting_count() > 0 & (!issue_valid | issue_done);

  -- Locate the walk
  if cur_valid then
    idle_valid := true;
    idle_ptr := cur;
  else
    idle_valid := service_nonempty;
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

  -- Decide the close and the jump over an empty slot onto the slot of the next cycle's tick at the latest
  due_credit := due_count + (flight ? 1 : 0) < DUE_DEPTH;
  at_tail := walk_at_tail();
  close_ready := lag >= 1 & !holds_close();
  close := close_ready & at_tail;
  jump := lag + (step ? 1 : 0) >= 2 & !next_nonempty & !holds_jump();
  if jump then
    land_slot := after_slot;
    land_nonempty := after_nonempty;
  else
    land_slot := next_slot;
    land_nonempty := next_nonempty;
  end;
  undefine land_tail;
  if land_nonempty then
    land_tail := tail[land_slot];
  end;

  -- Check that no copy is bound to a slot that this cycle closes or jumps
  if close then
    assert !bound_to(old_service) & !(jump & bound_to(next_slot))
      "no copy is bound to a slot that has closed or been jumped";
  end;
  if issue_fire then
    assert !(close & bound = 0) & !(close & jump & bound = 1)
      "no copy is bound to a slot that has closed or been jumped";
    assert bound <= lag + issue_ahead | bound <= lag + (step ? 1 : 0) + (step_after ? 1 : 0) + (step_later ? 1 : 0)
      "no copy is bound past its own tick and the tick of its write";
  end;

  -- Request a walk read while a read is in flight or the walk at rest is short of the tail
  walk_request := false;
  if flight then
    walk_request := due_credit;
  elsif idle_valid then
    walk_request := due_credit & idle_ptr != service_last;
  end;

  -- Offer the head of the landing slot, or the next descriptor of the walk
  if land_nonempty then
    next_head := head[land_slot];
  else
    undefine next_head;
  end;
  head_read := close_ready & land_nonempty & due_credit;
  if at_tail then
    read_valid := head_read;
    if read_valid then
      read_ptr := next_head;
    else
      undefine read_ptr;
    end;
  else
    read_valid := walk_request;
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

  -- Grant the staging-out read unless port 1 reads its macro
  -- A walk or head read that port 1 offers but does not take holds neither the grant nor a drain.
  stage_granted := false;
  stage_busy := MACRO_COUNT;
  if stage_read then
    stage_granted := read_macro != STAGE_MACRO;
    if stage_granted then
      stage_busy := STAGE_MACRO;
    end;
  end;

  -- Place the write, reusing an entry of the same descriptor
  target := 0;
  undefine write_addr;
  undefine write_content;
  undefine new_tail;
  if write_fire then
    if write_listed then
      write_addr := write_end;
      new_tail := write_first;
    else
      write_addr := write_first;
      new_tail := write_second;
    end;
    write_content.next := new_tail;
    write_content.slot := write_to;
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

  -- Drain the lowest entry of each macro that no read uses
  -- A staging-out request keeps its macro busy whether or not it is granted.
  for m: 0..MACRO_COUNT-1 do
    taken[m] := false;
  end;
  for e: entry_t do
    drained[e] := false;
    if buffer[e].valid then
      if !taken[buffer[e].addr % MACRO_COUNT] then
        taken[buffer[e].addr % MACRO_COUNT] := true;
        if buffer[e].addr % MACRO_COUNT != read_macro & buffer[e].addr % MACRO_COUNT != stage_busy then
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
    forward := write_to = lookup_slot;
  end;

  -- Clear the slot closed in the last cycle, before this cycle's append
  if clearing then
    nonempty[cleared_slot] := false;
    undefine head[cleared_slot];
    undefine tail[cleared_slot];
  end;

  -- Append in the write stage, and return the spare of a non-empty slot
  if write_fire then
    appended := true;
    appended_slot := write_to;
    if !write_listed then
      head[write_to] := write_first;
    else
      returning[write_second] := true;
    end;
    tail[write_to] := new_tail;
    nonempty[write_to] := true;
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
    write_nonempty := forward | lookup_nonempty;
    undefine write_tail;
    if forward then
      write_tail := new_tail;
    elsif lookup_nonempty then
      write_tail := lookup_tail;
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
    first := lowest_free(DESC_COUNT);
    second := lowest_free(first);
    desc_free[first] := false;
    desc_free[second] := false;
    lookup_valid := true;
    lookup_slot := (old_service + bound) % SLOT_COUNT;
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

  -- Count time, and let the lag reach its limit at most
  -- A jump can land on the slot of the tick that begins with this cycle's step, so the close counts first.
  lag_left := lag;
  if close then
    lag_left := lag_left - (jump ? 2 : 1);
  end;
  assert lag_left + (step ? 1 : 0) >= 0 "the slot in service never passes the tick of the next cycle";
  new_lag := lag_left + ((step & lag_left < LAG_LIMIT) ? 1 : 0);

  -- Move the packet in the issue stage a tick nearer
  if step & issue_valid then
    if issue_ahead > 0 then
      issue_ahead := issue_ahead - 1;
    end;
  end;

  -- Move a packet into the issue stage
  -- Its tick may be at most the farthest slot ahead, or the epoch rule would have made it far.
  if load then
    waiting[copies] := waiting[copies] - 1;
    issue_valid := true;
    issue_left := copies;
    issue_ahead := ahead;
    if new_lag + ahead + (copies - 1) * gap > SLOT_COUNT - 1 then
      issue_ahead := 0;
      issue_gap := 0;
    else
      issue_gap := gap;
    end;
  end;

  -- Admit a packet at its first beat, and take one from the staging-in engine
  if offer > 0 then
    waiting[offer] := waiting[offer] + 1;
  end;
  if return_step = RETURN_HANDOFF then
    waiting[RETURN_COPY_COUNT] := waiting[RETURN_COPY_COUNT] + 1;
  end;

  -- Close the slot in service, return its placeholder and move on
  -- The close takes the registers as they were at the start of the cycle, and an append in the same cycle wins.
  kept := false;
  if close then
    if service_nonempty then
      returning[service_last] := true;
    end;
    if appended then
      kept := appended_slot = old_service;
    end;
    service := land_slot;
  end;
  clear_valid := close & !kept;
  if clear_valid then
    clear_slot := old_service;
  else
    undefine clear_slot;
  end;

  -- Load the registers of the new slot in service and of the slot after it
  -- An append in this cycle to either slot is taken as it is written. After a jump the slot after the new one
  -- is the slot just closed, which only a kept append leaves listed.
  append_service := false;
  append_next := false;
  append_after := false;
  if appended then
    append_service := appended_slot = old_service;
    append_next := appended_slot = next_slot;
    append_after := appended_slot = after_slot;
  end;
  if close then
    if jump then
      append_land := append_after;
      ahead_bit := kept;
    else
      append_land := append_next;
      ahead_bit := append_after | after_nonempty;
    end;
    service_bit := append_land | land_nonempty;
    if append_land then
      service_tail := new_tail;
    elsif land_nonempty then
      service_tail := land_tail;
    else
      undefine service_tail;
    end;
  else
    if append_service then
      service_bit := true;
      service_tail := new_tail;
    end;
    ahead_bit := append_next | next_nonempty;
  end;

  -- Return the walked descriptor and queue its copy for the egress
  if flight then
    assert flight_content.slot = old_service "walk left its slot";
    returning[flight_ptr] := true;
  end;
  due_count := due_count + (flight ? 1 : 0) - (due_ready ? 1 : 0);

  -- Advance the walk
  if close then
    cur_valid := land_nonempty & !head_read;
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
    cur_valid := !due_credit;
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
  freed_count := 0;
  for d: desc_t do
    if freed[d] then
      assert !desc_free[d] "descriptor freed twice";
      desc_free[d] := true;
      freed_count := freed_count + 1;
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

  -- Step the staging-out read, which is raised again a cycle after its grant at the earliest
  if stage_granted then
    stage_read := false;
  elsif stage_request then
    stage_read := true;
  end;

  -- Keep the next two cycles' tick ends that issued copies were bound with
  if fix_after then
    step_fixed := step_after;
  else
    undefine step_fixed;
  end;
  if fix_later then
    step_fixed_later := step_later;
  else
    undefine step_fixed_later;
  end;

  -- Count the headroom, with the admission taken at once and every return a cycle after the free list has it
  new_headroom := headroom + credit - return_promise;
  if offer > 0 then
    new_headroom := new_headroom - promise(offer);
  end;
  headroom := new_headroom;
  credit := freed_count + (near_done ? PACKET_EXTRA : 0);
  near_done := issue_done;

  -- Step the staging-in engine's registers
  -- It hands over no packet in the cycle after a hand-off, which the RTL's completion register ensures.
  old_return_ready := return_ready;
  old_return_room := return_room;
  return_room := new_headroom >= STAGE_IN_ROOM;
  return_waiting := old_return_ready & !old_return_room;
  return_promise := (return_step = RETURN_HANDOFF) ? RETURN_PROMISE : 0;
  if return_step = RETURN_HANDOFF then
    return_ready := false;
  elsif return_step = RETURN_ARRIVE then
    return_ready := true;
  end;

  lag := new_lag;
end;

-- One core cycle in which the issue stage loads a packet with its target
ruleset ahead: ahead_t; copies: copy_t; gap: gap_t; offer: offer_t; return_step: return_step_t;
        step: boolean; step_after: boolean; step_later: boolean; due_ready: boolean; stage_request: boolean do
  rule "cycle with a packet to issue"
    (return_step != RETURN_NONE -> STAGE_IN)
    & (copies = 1 -> gap = 0)
    & ahead + (copies - 1) * gap <= HORIZON
    & (stage_request -> !stage_read)
    & (due_ready -> due_count > 0)
    & (!isundefined(step_fixed) -> step = step_fixed)
    & (!isundefined(step_fixed_later) -> step_after = step_fixed_later)
    & (step_after -> needs_step_after(step) | !isundefined(step_fixed_later))
    & (step_later -> needs_step_later(step, step_after))
    & waiting[copies] > 0
    & loads()
    & (return_step = RETURN_ARRIVE -> !return_ready)
    & (return_step = RETURN_HANDOFF -> return_hands_off())
    & (offer > 0 -> ingress_admits(offer))
    & (step -> ticks())
    & (step_after -> draws_after())
    & (step_later -> issues())
  ==>
  begin
    cycle(ahead, copies, gap, offer, return_step, step, step_after, step_later, due_ready, stage_request);
  end;
end;

-- One core cycle
ruleset offer: offer_t; return_step: return_step_t; step: boolean; step_after: boolean; step_later: boolean;
        due_ready: boolean; stage_request: boolean do
  rule "cycle"
    (return_step != RETURN_NONE -> STAGE_IN)
    & (stage_request -> !stage_read)
    & (due_ready -> due_count > 0)
    & (!isundefined(step_fixed) -> step = step_fixed)
    & (!isundefined(step_fixed_later) -> step_after = step_fixed_later)
    & (step_after -> needs_step_after(step) | !isundefined(step_fixed_later))
    & (step_later -> needs_step_later(step, step_after))
    & !loads()
    & (return_step = RETURN_ARRIVE -> !return_ready)
    & (return_step = RETURN_HANDOFF -> return_hands_off())
    & (offer > 0 -> ingress_admits(offer))
    & (step -> ticks())
    & (step_after -> draws_after())
    & (step_later -> issues())
  ==>
  begin
    cycle(0, 1, 0, offer, return_step, step, step_after, step_later, due_ready, stage_request);
  end;
end;

-- Descriptors

invariant "every descriptor is free or on exactly one list"
  lists_hold();

invariant "the free descriptors cover every promise"
  free_count() >= promised();

invariant "the headroom is never above the free descriptors less the promises"
  headroom - return_promise <= free_count() - promised();

-- Calendar registers

invariant "the registered next-slot bit follows the calendar"
  ahead_bit = listed((service + 1) % SLOT_COUNT);

invariant "the registers of the slot in service follow the calendar"
  service_bit = listed(service)
  & (service_bit -> service_tail = tail[service]);

liveness "every list drains"
  !issue_valid & !lookup_valid & !write_valid
  & waiting_count() = 0 & !return_ready
  & (forall s: slot_t do !nonempty[s] end);
