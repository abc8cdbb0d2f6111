-- Enqueue and scheduler pipeline, close beside an append

const
  SLOT_COUNT: 4;
  DESC_COUNT: 6;
  MACRO_COUNT: 4;
  BUFFER_COUNT: 4;
  COPY_COUNT: 2;
  GAP_LIMIT: 1;
  HORIZON: 3;
  LAG_LIMIT: 1;

type
  slot_t: 0..SLOT_COUNT-1;
  desc_t: 0..DESC_COUNT-1;
  desc_count_t: 0..DESC_COUNT;
  buffer_count_t: 0..BUFFER_COUNT;
  entry_t: 1..BUFFER_COUNT;
  ahead_t: 0..HORIZON;

  -- Ticks that a copy in flight is ahead of the slot in service, and -1 once its slot has closed
  target_ahead_t: -1..HORIZON;

  content_t: record
    next: desc_t;
    slot: slot_t;
  end;

  write_t: record
    addr: desc_t;
    content: content_t;
  end;

var
  tick_shift: 0..1;
  cycle_in_tick: 0..1;

  -- Ticks by which the time base is past the tick of the slot in service
  lag: 0..LAG_LIMIT;

  -- Scheduler
  service: slot_t;
  walking: boolean;
  cursor: desc_t;

  -- Calendar, tails and non-empty bits
  head: array [slot_t] of desc_t;
  tail: array [slot_t] of desc_t;
  nonempty: array [slot_t] of boolean;

  -- Descriptor store and free list
  desc_free: array [desc_t] of boolean;
  macro: array [desc_t] of content_t;
  buffer_used: buffer_count_t;
  buffer: array [entry_t] of write_t;
  reserved: desc_count_t;

  -- Copy generator
  generate_valid: boolean;
  generate_ahead: ahead_t;
  generate_left: 1..COPY_COUNT;
  generate_gap: 0..GAP_LIMIT;

  -- Append stage
  append_valid: boolean;
  append_slot: slot_t;
  append_ahead: target_ahead_t;

-- Count the free descriptors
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
  error "no free descriptor at append";
end;

-- Read a descriptor through the write buffer
function read_desc(d: desc_t): content_t;
var found: boolean;
var content: content_t;
begin
  found := false;
  for e: entry_t do
    if e <= buffer_used then
      if buffer[e].addr = d then
        found := true;
        content := buffer[e].content;
      end;
    end;
  end;
  if found then
    return content;
  end;
  return macro[d];
end;

-- Check that every descriptor is free or on exactly one list
function lists_hold(): boolean;
var owners: array [desc_t] of desc_count_t;
var p: desc_t;
var content: content_t;
var steps: desc_count_t;
begin
  for d: desc_t do
    owners[d] := 0;
  end;

  -- Follow each list from the walk or its head to the tail
  for s: slot_t do
    if nonempty[s] then
      if s = service & walking then
        p := cursor;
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

ruleset shift: 0..1 do
  startstate "reset"
    begin
    for s: slot_t do
      undefine head[s];
      undefine tail[s];
      nonempty[s] := false;
    end;
    for d: desc_t do
      desc_free[d] := true;
      undefine macro[d];
    end;
    for e: entry_t do
      undefine buffer[e];
    end;
    buffer_used := 0;
    reserved := 0;
    tick_shift := shift;
    cycle_in_tick := 0;
    lag := 0;
    service := 0;
    walking := false;
    undefine cursor;
    generate_valid := false;
    undefine generate_ahead;
    undefine generate_left;
    undefine generate_gap;
    append_valid := false;
    undefine append_slot;
    undefine append_ahead;
  end;
end;

-- One core cycle with its inputs
ruleset ahead: ahead_t; copies: 0..COPY_COUNT; gap: 0..GAP_LIMIT; ready: boolean do
  rule "cycle"
    (copies = 0 -> (ahead = 0 & gap = 0))
    & (copies = 1 -> gap = 0)
    & (copies > 0 -> ahead + (copies - 1) * gap <= HORIZON)
  ==>
  var take: boolean;
  var walk: boolean;
  var close: boolean;
  var append: boolean;
  var emit: boolean;
  var accept: boolean;
  var tick_end: boolean;
  var content: content_t;
  var walk_macro: 0..MACRO_COUNT-1;
  var drain: 0..BUFFER_COUNT;
  var filled: desc_t;
  var placeholder: desc_t;
  var next_service: slot_t;
  var freed_walk: boolean;
  var freed_close: boolean;
  var freed_walk_desc: desc_t;
  var freed_close_desc: desc_t;
  var new_slot: slot_t;
  var new_ahead: target_ahead_t;
  begin
    -- Decide the scheduler step
    take := !walking & nonempty[service];
    walk := walking & cursor != tail[service] & ready;
    close := lag >= 1
             & ((walking & cursor = tail[service]) | (!walking & !nonempty[service]));

    -- Decide the enqueue steps and hold a close behind an append to the slot
    append := append_valid & buffer_used < BUFFER_COUNT;
    emit := generate_valid & (!append_valid | append);
    close := close
             & !(emit & generate_ahead = 0);

    -- Decide the packet intake
    accept := copies > 0
              & (!generate_valid | emit & generate_left = 1)
              & free_count() - reserved >= 2 * copies;

    -- Walk one descriptor
    freed_walk := false;
    undefine freed_walk_desc;
    if walk then
      content := read_desc(cursor);
      assert content.slot = service "walk left its slot";
      walk_macro := cursor % MACRO_COUNT;
      freed_walk := true;
      freed_walk_desc := cursor;
      cursor := content.next;
    end;

    -- Drain the oldest write whose macro the walk leaves free
    drain := 0;
    for e: entry_t do
      if drain = 0 & e <= buffer_used then
        if !walk | buffer[e].addr % MACRO_COUNT != walk_macro then
          drain := e;
        end;
      end;
    end;
    -- Leave a free descriptor undefined because its content is never read
    if drain > 0 then
      if !desc_free[buffer[drain].addr] then
        macro[buffer[drain].addr] := buffer[drain].content;
      end;
      for e: entry_t do
        if e >= drain & e < buffer_used then
          buffer[e] := buffer[e + 1];
        end;
      end;
      undefine buffer[buffer_used];
      buffer_used := buffer_used - 1;
    end;

    -- Append one copy
    if append then
      assert append_ahead >= 0 "append to a closed slot";
      if nonempty[append_slot] then
        filled := tail[append_slot];
        placeholder := lowest_free(DESC_COUNT);
      else
        filled := lowest_free(DESC_COUNT);
        placeholder := lowest_free(filled);
        head[append_slot] := filled;
        nonempty[append_slot] := true;
      end;
      desc_free[placeholder] := false;
      desc_free[filled] := false;
      buffer_used := buffer_used + 1;
      buffer[buffer_used].addr := filled;
      buffer[buffer_used].content.next := placeholder;
      buffer[buffer_used].content.slot := append_slot;
      tail[append_slot] := placeholder;
      reserved := reserved - 2;
      append_valid := false;
      undefine append_slot;
      undefine append_ahead;
    end;

    -- Pass one copy from the generator to the append stage
    if emit then
      new_slot := (service + generate_ahead) % SLOT_COUNT;
      new_ahead := generate_ahead;
      append_valid := true;
      append_slot := new_slot;
      append_ahead := new_ahead;
      if generate_left = 1 then
        generate_valid := false;
        undefine generate_ahead;
        undefine generate_left;
        undefine generate_gap;
      else
        generate_left := generate_left - 1;
        generate_ahead := generate_ahead + generate_gap;
      end;
    end;

    -- Accept a packet and reserve two descriptors for each copy
    if accept then
      generate_valid := true;
      generate_ahead := ahead;
      generate_left := copies;
      generate_gap := gap;
      reserved := reserved + 2 * copies;
    end;

    -- Take the head of the slot in service
    if take then
      walking := true;
      cursor := head[service];
    end;

    -- Close the slot in service
    freed_close := false;
    undefine freed_close_desc;
    if close then
      if nonempty[service] then
        freed_close := true;
        freed_close_desc := tail[service];
      end;
      nonempty[service] := false;
      undefine head[service];
      undefine tail[service];
      walking := false;
      undefine cursor;
      next_service := (service + 1) % SLOT_COUNT;
      service := next_service;
      if generate_valid & generate_ahead > 0 then
        generate_ahead := generate_ahead - 1;
      end;
      if append_valid then
        append_ahead := append_ahead - 1;
      end;
    end;

    -- Free walked descriptors and the placeholder
    if freed_walk then
      assert !desc_free[freed_walk_desc] "descriptor freed twice";
      desc_free[freed_walk_desc] := true;
      undefine macro[freed_walk_desc];
    end;
    if freed_close then
      assert !desc_free[freed_close_desc] "descriptor freed twice";
      desc_free[freed_close_desc] := true;
      undefine macro[freed_close_desc];
    end;

    -- Count time, and hold the tick while the scheduler is the limit behind
    tick_end := cycle_in_tick + 1 = (1 << tick_shift);
    if close then
      lag := lag - 1;
    end;
    if tick_end & lag < LAG_LIMIT then
      lag := lag + 1;
      cycle_in_tick := 0;
    elsif !tick_end then
      cycle_in_tick := cycle_in_tick + 1;
    end;
  end;
end;

-- Descriptors

invariant "every descriptor is free or on exactly one list"
  lists_hold();

invariant "reservations cover the copies in flight"
  reserved <= free_count();

liveness "every list drains"
  !generate_valid & !append_valid & forall s: slot_t do !nonempty[s] end;
