-- Buffer protocol

const
  CELL_COUNT: 3;
  PACKET_COUNT: 2;
  BEAT_COUNT: 2;
  COPY_COUNT: 2;
  REQUEST_AHEAD: 2;
  FAR_AHEAD: 4;

type
  cell_t: scalarset(CELL_COUNT);
  packet_t: scalarset(PACKET_COUNT);
  beat_t: 0..BEAT_COUNT-1;
  beats_t: 0..BEAT_COUNT;
  sent_t: 0..COPY_COUNT;
  count_t: 0..COPY_COUNT-1;

  -- Epochs are held relative to the service epoch, and -1 stands for every past epoch
  ahead_t: -1..FAR_AHEAD;
  request_ahead_t: 0..REQUEST_AHEAD;

  place_t: enum {
    IDLE,
    WRITING,
    NEAR,
    FAR_LIST,
    SENDING,
    EXTERNAL,
    RETURN_QUEUED,
    RETURNING
  };

  request_t: enum { REQUEST_WAIT, REQUEST_RAISED, REQUEST_DONE };

  data_t: record
    packet: packet_t;
    beat: beat_t;
  end;

  link_t: record
    next: cell_t;
    last: boolean;
  end;

  packet_state_t: record
    place: place_t;
    beats: 1..BEAT_COUNT;
    copies: 1..COPY_COUNT;
    sent: sent_t;
    ahead: ahead_t;
    cell: array [beat_t] of cell_t;
    written: beats_t;
    linked: array [beat_t] of boolean;
    accepted: beats_t;
  end;

var
  packet: array [packet_t] of packet_state_t;

  -- Cell store
  cell_free: array [cell_t] of boolean;
  cell_data: array [cell_t] of data_t;
  cell_link: array [cell_t] of link_t;
  refcount: array [cell_t] of count_t;

  -- Ingress and egress
  ingress_open: boolean;
  ingress_packet: packet_t;
  egress_busy: boolean;
  egress_packet: packet_t;
  egress_cell: cell_t;
  egress_beat: beat_t;
  egress_last: boolean;

  -- Staging out and write channel
  stage_out_busy: boolean;
  stage_out_packet: packet_t;
  stage_out_cell: cell_t;
  stage_out_beat: beats_t;
  write_valid: boolean;
  write_data: data_t;
  write_last: boolean;
  write_ahead: ahead_t;
  write_cell: cell_t;

  -- Epoch requests
  request: array [request_ahead_t] of request_t;

  -- Memory controller
  controller_open: boolean;
  controller_packet: packet_t;
  controller_beat: beats_t;
  controller_ahead: ahead_t;
  external_data: array [packet_t] of array [beat_t] of data_t;
  return_busy: boolean;
  return_packet: packet_t;
  return_beat: beats_t;
  read_valid: boolean;
  read_data: data_t;
  read_last: boolean;

  -- Staging in
  stage_in_open: boolean;
  stage_in_packet: packet_t;

-- Report whether a packet still owns the cell of one beat
function holds(p: packet_t; b: beat_t): boolean;
begin
  if packet[p].place = IDLE | packet[p].place = EXTERNAL | packet[p].place = RETURN_QUEUED then
    return false;
  end;
  if b >= packet[p].beats then
    return false;
  end;
  switch packet[p].place
  case WRITING, RETURNING:
    return b < packet[p].written;
  case NEAR:
    return !(egress_busy & egress_packet = p & egress_last & b < egress_beat);
  case FAR_LIST:
    return true;
  case SENDING:
    return b >= packet[p].accepted;
  else
    return false;
  end;
end;

-- Return a cell to the free list
procedure free_cell(c: cell_t; p: packet_t);
begin
  assert !cell_free[c] "cell freed twice";
  assert cell_data[c].packet = p "cell freed by a packet that does not own it";
  assert refcount[c] = 0 "cell freed with a live reference count";
  cell_free[c] := true;
  undefine cell_data[c];
  undefine cell_link[c];
end;

-- Take a free cell for one beat
procedure take_cell(c: cell_t; p: packet_t; d: data_t);
begin
  assert cell_free[c] "cell taken twice";
  cell_free[c] := false;
  cell_data[c] := d;
  packet[p].cell[packet[p].written] := c;
  packet[p].written := packet[p].written + 1;
end;

-- Clear a packet that has left
procedure retire(p: packet_t);
begin
  undefine packet[p];
  packet[p].place := IDLE;
end;

startstate
begin
  for p: packet_t do
    retire(p);
    undefine external_data[p];
  end;

  for c: cell_t do
    cell_free[c] := true;
    undefine cell_data[c];
    undefine cell_link[c];
    refcount[c] := 0;
  end;

  -- Treat the first epochs as requested because nothing is outstanding after reset
  for o: request_ahead_t do
    request[o] := REQUEST_DONE;
  end;

  ingress_open := false;
  undefine ingress_packet;
  egress_busy := false;
  undefine egress_packet;
  undefine egress_cell;
  undefine egress_beat;
  undefine egress_last;
  stage_out_busy := false;
  undefine stage_out_packet;
  undefine stage_out_cell;
  undefine stage_out_beat;
  write_valid := false;
  undefine write_data;
  undefine write_last;
  undefine write_ahead;
  undefine write_cell;
  controller_open := false;
  undefine controller_packet;
  undefine controller_beat;
  undefine controller_ahead;
  return_busy := false;
  undefine return_packet;
  undefine return_beat;
  read_valid := false;
  undefine read_data;
  undefine read_last;
  stage_in_open := false;
  undefine stage_in_packet;
end;

-- Ingress

ruleset p: packet_t; b: 1..BEAT_COUNT; n: 1..COPY_COUNT; o: 0..FAR_AHEAD do
  rule "ingress first beat"
    !ingress_open & packet[p].place = IDLE
  ==>
  begin
    packet[p].place := WRITING;
    packet[p].beats := b;
    packet[p].copies := n;
    packet[p].sent := 0;
    packet[p].ahead := o;
    packet[p].written := 0;
    for k: beat_t do
      packet[p].linked[k] := false;
    end;
    ingress_open := true;
    ingress_packet := p;
  end;
end;

ruleset c: cell_t do
  rule "ingress writes cell"
    ingress_open & cell_free[c]
  ==>
  var d: data_t;
  begin
    d.packet := ingress_packet;
    d.beat := packet[ingress_packet].written;
    take_cell(c, ingress_packet, d);
    if packet[ingress_packet].written = packet[ingress_packet].beats then
      ingress_open := false;
      undefine ingress_packet;
    end;
  end;
end;

-- Deferred link writes

ruleset p: packet_t; k: beat_t do
  rule "link written"
    (packet[p].place = WRITING | packet[p].place = RETURNING)
    & k < packet[p].beats
    & !packet[p].linked[k]
    & (k + 1 < packet[p].written | (k + 1 = packet[p].beats & packet[p].written = packet[p].beats))
  ==>
  var c: cell_t;
  begin
    c := packet[p].cell[k];
    assert !cell_free[c] "link written into a free cell";
    if k + 1 = packet[p].beats then
      undefine cell_link[c].next;
      cell_link[c].last := true;
    else
      cell_link[c].next := packet[p].cell[k + 1];
      cell_link[c].last := false;
    end;
    packet[p].linked[k] := true;
  end;
end;

-- Enqueue

ruleset p: packet_t do
  rule "packet complete"
    (packet[p].place = WRITING | packet[p].place = RETURNING)
    & packet[p].written = packet[p].beats
    & forall k: beat_t do k >= packet[p].beats | packet[p].linked[k] end
  ==>
  begin
    if packet[p].place = RETURNING then
      assert packet[p].ahead <= REQUEST_AHEAD "returned packet is not near";
      packet[p].place := NEAR;
    elsif packet[p].ahead <= REQUEST_AHEAD then
      packet[p].place := NEAR;
    else
      packet[p].place := FAR_LIST;
    end;
    undefine packet[p].written;
    undefine packet[p].linked;
  end;
end;

-- Egress

ruleset p: packet_t do
  rule "egress starts copy"
    !egress_busy
    & packet[p].place = NEAR
    & packet[p].ahead <= 0
    & packet[p].sent < packet[p].copies
  ==>
  var head: cell_t;
  var count: count_t;
  begin
    head := packet[p].cell[0];
    count := refcount[head];
    assert count = packet[p].sent "reference count differs from copies sent";
    egress_last := count + 1 = packet[p].copies;
    if egress_last then
      refcount[head] := 0;
    else
      refcount[head] := count + 1;
    end;
    egress_busy := true;
    egress_packet := p;
    egress_cell := head;
    egress_beat := 0;
  end;
end;

rule "egress sends beat"
  egress_busy
==>
var c: cell_t;
var link: link_t;
var p: packet_t;
begin
  c := egress_cell;
  p := egress_packet;
  assert cell_data[c].packet = p & cell_data[c].beat = egress_beat "egress beat carries other data";
  link := cell_link[c];
  assert link.last = (egress_beat + 1 = packet[p].beats) "egress chain length differs from packet";

  -- Free each cell of the last copy as it is read
  if egress_last then
    free_cell(c, p);
  end;

  if link.last then
    packet[p].sent := packet[p].sent + 1;
    if egress_last then
      assert packet[p].sent = packet[p].copies "packet left with copies missing";
      retire(p);
    end;
    egress_busy := false;
    undefine egress_packet;
    undefine egress_cell;
    undefine egress_beat;
    undefine egress_last;
  else
    egress_cell := link.next;
    egress_beat := egress_beat + 1;
  end;
end;

-- Staging out

ruleset p: packet_t do
  rule "stage-out takes far packet"
    !stage_out_busy
    & packet[p].place = FAR_LIST
    & forall q: packet_t do packet[q].place != FAR_LIST | packet[q].ahead >= packet[p].ahead end
  ==>
  begin
    -- Divert a packet whose epoch is already requested
    if packet[p].ahead <= REQUEST_AHEAD then
      packet[p].place := NEAR;
    else
      packet[p].place := SENDING;
      packet[p].accepted := 0;
      stage_out_busy := true;
      stage_out_packet := p;
      stage_out_cell := packet[p].cell[0];
      stage_out_beat := 0;
    end;
  end;
end;

rule "stage-out reads cell"
  stage_out_busy & !write_valid & stage_out_beat < packet[stage_out_packet].beats
==>
var c: cell_t;
var link: link_t;
begin
  c := stage_out_cell;
  assert cell_data[c].packet = stage_out_packet & cell_data[c].beat = stage_out_beat "staged beat carries other data";
  link := cell_link[c];
  write_valid := true;
  write_data := cell_data[c];
  write_last := link.last;
  write_ahead := packet[stage_out_packet].ahead;
  write_cell := c;
  stage_out_beat := stage_out_beat + 1;
  if link.last then
    undefine stage_out_cell;
  else
    stage_out_cell := link.next;
  end;
end;

rule "controller accepts write beat"
  write_valid
==>
var p: packet_t;
begin
  p := write_data.packet;
  if controller_open then
    if p != controller_packet | write_data.beat != controller_beat | write_ahead != controller_ahead then
      error "controller got a beat of another burst";
    end;
  else
    if write_data.beat != 0 then
      error "controller got a burst without its first beat";
    end;
    controller_open := true;
    controller_packet := p;
    controller_ahead := write_ahead;
  end;
  assert p = stage_out_packet "write beat of a packet that stage-out does not hold";

  external_data[p][write_data.beat] := write_data;
  controller_beat := write_data.beat + 1;
  packet[p].accepted := packet[p].accepted + 1;

  -- Free the cell once the controller holds its beat
  free_cell(write_cell, p);

  if write_last then
    assert packet[p].accepted = packet[p].beats "burst closed short";
    packet[p].place := EXTERNAL;
    undefine packet[p].accepted;
    controller_open := false;
    undefine controller_packet;
    undefine controller_beat;
    undefine controller_ahead;
    stage_out_busy := false;
    undefine stage_out_packet;
    undefine stage_out_cell;
    undefine stage_out_beat;
  end;

  write_valid := false;
  undefine write_data;
  undefine write_last;
  undefine write_ahead;
  undefine write_cell;
end;

-- Epoch requests

ruleset o: request_ahead_t do
  rule "block raises epoch request"
    request[o] = REQUEST_WAIT
    & forall e: request_ahead_t do e >= o | request[e] = REQUEST_DONE end
    & !(stage_out_busy & packet[stage_out_packet].ahead = o)
  ==>
  begin
    request[o] := REQUEST_RAISED;
  end;
end;

ruleset o: request_ahead_t do
  rule "controller accepts epoch request"
    request[o] = REQUEST_RAISED
  ==>
  begin
    for e: request_ahead_t do
      if e < o & request[e] != REQUEST_DONE then
        error "epoch requested out of order";
      end;
    end;
    request[o] := REQUEST_DONE;

    -- Return only bursts whose last beat came before the request
    for p: packet_t do
      if packet[p].place = EXTERNAL & packet[p].ahead = o then
        packet[p].place := RETURN_QUEUED;
      end;
    end;
  end;
end;

-- Returned bursts

ruleset p: packet_t do
  rule "controller starts return burst"
    !return_busy & packet[p].place = RETURN_QUEUED
  ==>
  begin
    return_busy := true;
    return_packet := p;
    return_beat := 0;
    packet[p].place := RETURNING;
    packet[p].written := 0;
    for k: beat_t do
      packet[p].linked[k] := false;
    end;
  end;
end;

rule "controller sends read beat"
  return_busy & !read_valid & return_beat < packet[return_packet].beats
==>
begin
  read_valid := true;
  read_data := external_data[return_packet][return_beat];
  read_last := return_beat + 1 = packet[return_packet].beats;
  undefine external_data[return_packet][return_beat];
  return_beat := return_beat + 1;
  if read_last then
    return_busy := false;
    undefine return_packet;
    undefine return_beat;
  end;
end;

ruleset c: cell_t do
  rule "stage-in writes cell"
    read_valid & cell_free[c]
  ==>
  var p: packet_t;
  begin
    p := read_data.packet;
    if stage_in_open then
      if p != stage_in_packet | read_data.beat != packet[p].written then
        error "stage-in got a beat of another burst";
      end;
    else
      if read_data.beat != 0 | packet[p].place != RETURNING then
        error "stage-in got a burst without its first beat";
      end;
      stage_in_open := true;
      stage_in_packet := p;
    end;

    take_cell(c, p, read_data);
    if read_last then
      if packet[p].written != packet[p].beats then
        error "returned burst differs in length";
      end;
      stage_in_open := false;
      undefine stage_in_packet;
    end;

    read_valid := false;
    undefine read_data;
    undefine read_last;
  end;
end;

-- Service epoch

rule "service epoch advances"
  request[0] = REQUEST_DONE
==>
begin
  for p: packet_t do
    if packet[p].place != IDLE & packet[p].ahead > -1 then
      packet[p].ahead := packet[p].ahead - 1;
    end;
  end;
  if write_valid & write_ahead > -1 then
    write_ahead := write_ahead - 1;
  end;
  if controller_open & controller_ahead > -1 then
    controller_ahead := controller_ahead - 1;
  end;

  for o: request_ahead_t do
    if o < REQUEST_AHEAD then
      request[o] := request[o + 1];
    end;
  end;
  request[REQUEST_AHEAD] := REQUEST_WAIT;
end;

-- Cells

invariant "every cell has exactly one owner"
  forall c: cell_t do
    (cell_free[c] -> forall p: packet_t do forall b: beat_t do !(holds(p, b) & packet[p].cell[b] = c) end end)
    &
    (!cell_free[c] -> exists p: packet_t do exists b: beat_t do
      holds(p, b) & packet[p].cell[b] = c
      & cell_data[c].packet = p & cell_data[c].beat = b end end)
  end;

invariant "a free cell has no reference count"
  forall c: cell_t do cell_free[c] -> refcount[c] = 0 end;

-- Packets

invariant "copies sent never exceed the copy count"
  forall p: packet_t do packet[p].place = IDLE | packet[p].sent <= packet[p].copies end;

invariant "every packet in external memory is still to be requested"
  forall p: packet_t do
    packet[p].place = EXTERNAL ->
      (packet[p].ahead > REQUEST_AHEAD
       | (packet[p].ahead >= 0 & request[packet[p].ahead] != REQUEST_DONE))
  end;

liveness "every packet leaves"
  forall p: packet_t do packet[p].place = IDLE end;
