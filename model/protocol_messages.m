-- Transpose buffer messages: requester, reorder buffer, chain driver and partitions

const
  ENTRIES : 3;
  COMMANDS : 2;
  PARTS : 2;
  MAX_BEATS : 2;
  LABELS : 4;
  CHAIN_DEPTH : 1;

  -- 0: marker waits while the other slot has a marker out, 1: while the
  -- other slot holds any load, 2: markers in load order (the specification's)
  MARKER_RULE : 2;

  -- false lets core reset end with beats still on the link
  RELEASE_AFTER_LINK_EMPTY : true;

type
  tag_t : 0..ENTRIES-1;
  credit_t : 0..ENTRIES;
  label_t : 0..LABELS-1;
  beat_t : 0..MAX_BEATS-1;
  count_t : 0..MAX_BEATS;
  slot_t : 0..1;
  part_t : 0..PARTS-1;
  command_t : 0..COMMANDS-1;
  command_count_t : 0..COMMANDS;
  chain_t : 0..CHAIN_DEPTH-1;
  chain_count_t : 0..CHAIN_DEPTH;

  beat_r : record
    valid : boolean;
    label : label_t;
    beat : beat_t;
    fault : boolean;
    epoch : boolean;
  end;

  request_r : record
    active : boolean;
    beats : count_t;
    sent : count_t;
    length : count_t;
    faulted : boolean;
  end;

  -- command queue entry, until the load's last line is read
  command_r : record
    label : label_t;
    beats : count_t;
    read : count_t;
    fault_beat : count_t;
    faulted : boolean;
  end;

  top_slot_r : record
    state : enum { TOP_FREE, TOP_FILLING, TOP_MARKED };
    label : label_t;
    beats : count_t;
    read : count_t;
    fault_beat : count_t;
    faulted : boolean;
    done : array[part_t] of boolean;
  end;

  message_r : record
    kind : enum { LINE, MARKER };
    slot : slot_t;
    label : label_t;
    beat : beat_t;
    last : boolean;
    length : count_t;
    faulted : boolean;
  end;

  part_slot_r : record
    state : enum { PART_EMPTY, PART_FILLING, PART_MARKED };
    label : label_t;
    lines : count_t;
    last : boolean;
    length : count_t;
  end;

var
  -- requester and response sender
  credits : credit_t;
  requests : array[label_t] of request_r;
  next_label : label_t;
  zero_outstanding : command_count_t;
  sends : array[command_t] of label_t;
  send_count : command_count_t;
  send_seq : tag_t;
  epoch : boolean;
  link : array[tag_t] of beat_r;

  -- top
  in_reset : boolean;
  resets_left : 0..1;
  rob : array[tag_t] of beat_r;
  head : tag_t;
  queue : array[command_t] of command_r;
  queue_count : command_count_t;
  next_slot : slot_t;
  marker_turn : slot_t;
  slots : array[slot_t] of top_slot_r;

  -- line bus, read by each partition in turn
  chain : array[chain_t] of message_r;
  chain_count : chain_count_t;
  taken : array[part_t] of chain_count_t;

  -- partitions
  parts : array[part_t] of array[slot_t] of part_slot_r;
  drained : array[part_t] of label_t;
  drain_done : array[part_t] of array[slot_t] of boolean;

-- clearing

procedure empty_beat(var b : beat_r);
begin
  b.valid := false;
  undefine b.label;
  undefine b.beat;
  undefine b.fault;
  undefine b.epoch;
end;

procedure empty_request(var r : request_r);
begin
  r.active := false;
  undefine r.beats;
  undefine r.sent;
  undefine r.length;
  undefine r.faulted;
end;

procedure empty_top_slot(var s : top_slot_r);
begin
  s.state := TOP_FREE;
  undefine s.label;
  undefine s.beats;
  undefine s.read;
  undefine s.fault_beat;
  undefine s.faulted;
  for p : part_t do
    s.done[p] := false;
  end;
end;

procedure empty_part_slot(var s : part_slot_r);
begin
  s.state := PART_EMPTY;
  undefine s.label;
  undefine s.lines;
  undefine s.last;
  undefine s.length;
end;

procedure clear_core();
begin
  for t : tag_t do
    empty_beat(rob[t]);
  end;
  head := 0;
  undefine queue;
  queue_count := 0;
  next_slot := 0;
  marker_turn := 0;
  for s : slot_t do
    empty_top_slot(slots[s]);
  end;
  undefine chain;
  chain_count := 0;
  for p : part_t do
    taken[p] := 0;
    drained[p] := 0;
    for s : slot_t do
      empty_part_slot(parts[p][s]);
      drain_done[p][s] := false;
    end;
  end;
end;

procedure clear_requester();
begin
  credits := ENTRIES;
  for l : label_t do
    empty_request(requests[l]);
  end;
  next_label := 0;
  zero_outstanding := 0;
  undefine sends;
  send_count := 0;
  send_seq := 0;
end;

-- requester side

procedure final_report(label : label_t; length : count_t; faulted : boolean);
begin
  assert requests[label].active "final report for a load that is not outstanding";
  assert requests[label].sent = requests[label].beats "final report before every beat was sent";
  assert requests[label].length = length "final report with the wrong length";
  assert requests[label].faulted = faulted "final report with the wrong fault flag";
  empty_request(requests[label]);
end;

procedure return_credit();
begin
  assert credits < ENTRIES "credit returned above the reset count";
  credits := credits + 1;
end;

-- top side

-- The beat with tag t is (t - head) mod ENTRIES beats past the head, and
-- the queued loads cover the beats past the head in command order.
function owner_entry(t : tag_t) : command_count_t;
var position : 0..ENTRIES * 2;
begin
  position := 0;
  for i : command_t do
    if i < queue_count then
      if (t + ENTRIES - head) % ENTRIES < position + queue[i].beats - queue[i].read then
        return i;
      end;
      position := position + queue[i].beats - queue[i].read;
    end;
  end;
  return COMMANDS;
end;

function owner_beat(t : tag_t; i : command_t) : 0..ENTRIES * 2;
var position : 0..ENTRIES * 2;
begin
  position := 0;
  for j : command_t do
    if j < i then
      position := position + queue[j].beats - queue[j].read;
    end;
  end;
  return queue[i].read + (t + ENTRIES - head) % ENTRIES - position;
end;

function held_beats() : 0..ENTRIES * 2;
var count : 0..ENTRIES * 2;
begin
  count := 0;
  for t : tag_t do
    if link[t].valid then
      count := count + 1;
    end;
    if rob[t].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure remove_entry(i : command_t);
begin
  for j : command_t do
    if j >= i & j + 1 < queue_count then
      queue[j] := queue[j + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure send_message(m : message_r);
begin
  assert chain_count < CHAIN_DEPTH "line bus bound exceeded";
  chain[chain_count] := m;
  chain_count := chain_count + 1;
end;

function marker_allowed(s : slot_t) : boolean;
begin
  if MARKER_RULE = 0 then
    return slots[1 - s].state != TOP_MARKED;
  elsif MARKER_RULE = 1 then
    return slots[1 - s].state = TOP_FREE;
  else
    return s = marker_turn & slots[1 - s].state != TOP_MARKED;
  end;
end;

-- partition side

procedure take_line(p : part_t; m : message_r);
begin
  alias ps : parts[p][m.slot] do
    if ps.state = PART_EMPTY then
      assert m.beat = 0 "first line of a slot is not the load's line 0";
      ps.state := PART_FILLING;
      ps.label := m.label;
      ps.lines := 0;
      ps.last := false;
    elsif ps.state = PART_FILLING then
      assert ps.label = m.label "line of another load in a filling slot";
      assert !ps.last "line after the last line of the slot's load";
    else
      error "line in a slot that has its marker";
    end;
    assert m.beat = ps.lines "line out of stream order";
    ps.lines := ps.lines + 1;
    ps.last := m.last;
  end;
end;

procedure take_marker(p : part_t; m : message_r);
begin
  alias ps : parts[p][m.slot] do
    if ps.state != PART_FILLING then
      error "marker for a slot that is not filling";
    end;
    assert ps.label = m.label "marker of another load";
    assert ps.last "marker before the slot's last line";
    assert parts[p][1 - m.slot].state != PART_MARKED "markers of both slots outstanding";
    ps.state := PART_MARKED;
    ps.length := m.length;
  end;
end;

startstate
begin
  epoch := false;
  in_reset := false;
  resets_left := 1;
  clear_requester();
  for t : tag_t do
    empty_beat(link[t]);
  end;
  clear_core();
end;

-- command handshake

rule "zero-length command"
  !in_reset & queue_count < COMMANDS
==>
begin
  zero_outstanding := zero_outstanding + 1;
  undefine queue[queue_count];
  queue[queue_count].beats := 0;
  queue[queue_count].read := 0;
  queue_count := queue_count + 1;
end;

ruleset beats : 1..MAX_BEATS do
  rule "command"
    !in_reset & queue_count < COMMANDS & !requests[next_label].active
  ==>
  begin
    requests[next_label].active := true;
    requests[next_label].beats := beats;
    requests[next_label].sent := 0;
    requests[next_label].length := beats;
    requests[next_label].faulted := false;

    queue[queue_count].label := next_label;
    queue[queue_count].beats := beats;
    queue[queue_count].read := 0;
    queue[queue_count].fault_beat := beats;
    queue[queue_count].faulted := false;
    sends[send_count] := next_label;
    send_count := send_count + 1;
    queue_count := queue_count + 1;
    next_label := (next_label + 1) % LABELS;
  end;
end;

-- zero-length load, reported out of order

ruleset i : command_t do
  rule "zero-length report"
    !in_reset & i < queue_count & queue[i].beats = 0
  ==>
  begin
    assert zero_outstanding > 0 "zero-length report for no such command";
    zero_outstanding := zero_outstanding - 1;
    remove_entry(i);
  end;
end;

-- response sender

ruleset fault : boolean do
  rule "send beat"
    !in_reset & credits > 0 & send_count > 0
  ==>
  begin
    alias r : requests[sends[0]] do
      if link[send_seq].valid then
        error "two beats of one tag on the link";
      end;
      link[send_seq].valid := true;
      link[send_seq].label := sends[0];
      link[send_seq].beat := r.sent;
      link[send_seq].fault := fault;
      link[send_seq].epoch := epoch;
      if fault & r.sent < r.length then
        r.length := r.sent;
        r.faulted := true;
      end;
      r.sent := r.sent + 1;
      credits := credits - 1;
      send_seq := (send_seq + 1) % ENTRIES;
      if r.sent = r.beats then
        for j : command_t do
          if j + 1 < send_count then
            sends[j] := sends[j + 1];
          end;
        end;
        undefine sends[send_count - 1];
        send_count := send_count - 1;
      end;
    end;
  end;
end;

-- beat handshake and fault unit

ruleset t : tag_t do
  rule "beat"
    !in_reset & link[t].valid
  ==>
  var i : command_count_t;
  var b : count_t;
  begin
    if link[t].epoch != epoch then
      error "beat from before the core reset";
    end;
    if rob[t].valid then
      error "beat on an occupied reorder entry";
    end;

    i := owner_entry(t);
    if i = COMMANDS then
      error "beat that belongs to no queued load";
    end;
    b := owner_beat(t, i);
    assert queue[i].label = link[t].label "beat taken for the wrong load";
    assert b = link[t].beat "beat taken at the wrong stream position";

    if link[t].fault & b < queue[i].fault_beat then
      queue[i].fault_beat := b;
      queue[i].faulted := true;
    end;

    rob[t] := link[t];
    empty_beat(link[t]);
  end;

  rule "beat dropped in reset"
    in_reset & link[t].valid
  ==>
  begin
    empty_beat(link[t]);
  end;
end;

-- reorder head to the line bus

rule "line"
  !in_reset & rob[head].valid & chain_count < CHAIN_DEPTH
  & owner_entry(head) < queue_count
  & (queue[owner_entry(head)].read > 0 | slots[next_slot].state = TOP_FREE)
==>
var i : command_count_t;
var m : message_r;
var s : slot_t;
begin
  -- zero-length entries ahead of the head load are skipped
  i := owner_entry(head);
  assert queue[i].label = rob[head].label "head beat of the wrong load";
  assert queue[i].read = rob[head].beat "head beat out of stream order";

  if queue[i].read = 0 then
    s := next_slot;
    next_slot := 1 - next_slot;
    slots[s].state := TOP_FILLING;
    slots[s].label := queue[i].label;
    slots[s].beats := queue[i].beats;
    for p : part_t do
      slots[s].done[p] := false;
    end;
  else
    s := 1 - next_slot;
    assert slots[s].state = TOP_FILLING & slots[s].label = queue[i].label "line of a load with no slot";
  end;

  undefine m;
  m.kind := LINE;
  m.slot := s;
  m.label := queue[i].label;
  m.beat := queue[i].read;
  m.last := queue[i].read + 1 = queue[i].beats;
  send_message(m);

  queue[i].read := queue[i].read + 1;
  slots[s].read := queue[i].read;
  if m.last then
    slots[s].fault_beat := queue[i].fault_beat;
    slots[s].faulted := queue[i].faulted;
    remove_entry(i);
  end;

  empty_beat(rob[head]);
  head := (head + 1) % ENTRIES;
  return_credit();
end;

-- completion marker

ruleset s : slot_t do
  rule "marker"
    !in_reset & slots[s].state = TOP_FILLING & slots[s].read = slots[s].beats
    & chain_count < CHAIN_DEPTH & marker_allowed(s)
  ==>
  var m : message_r;
  begin
    undefine m;
    m.kind := MARKER;
    m.slot := s;
    m.label := slots[s].label;
    if slots[s].faulted then
      m.length := slots[s].fault_beat;
    else
      m.length := slots[s].beats;
    end;
    m.faulted := slots[s].faulted;
    send_message(m);
    slots[s].state := TOP_MARKED;
    marker_turn := 1 - s;
  end;
end;

-- drain done collection and final report

ruleset p : part_t; s : slot_t do
  rule "drain done"
    !in_reset & drain_done[p][s]
  ==>
  var all_done : boolean;
  begin
    drain_done[p][s] := false;
    if slots[s].state != TOP_MARKED then
      error "drain done for a slot without a marker";
    end;
    if slots[s].done[p] then
      error "second drain done from one partition";
    end;
    slots[s].done[p] := true;

    all_done := true;
    for q : part_t do
      all_done := all_done & slots[s].done[q];
    end;
    if all_done then
      if slots[s].faulted then
        final_report(slots[s].label, slots[s].fault_beat, true);
      else
        final_report(slots[s].label, slots[s].beats, false);
      end;
      empty_top_slot(slots[s]);
    end;
  end;
end;

-- partitions take the bus in chain order

ruleset p : part_t do
  rule "partition takes bus"
    !in_reset & taken[p] < chain_count & (p = 0 | taken[p] < taken[p - 1])
  ==>
  var m : message_r;
  begin
    m := chain[taken[p]];
    if m.kind = LINE then
      take_line(p, m);
    else
      take_marker(p, m);
    end;
    taken[p] := taken[p] + 1;

    if p = PARTS - 1 then
      for j : chain_t do
        if j + 1 < chain_count then
          chain[j] := chain[j + 1];
        end;
      end;
      undefine chain[chain_count - 1];
      chain_count := chain_count - 1;
      for q : part_t do
        taken[q] := taken[q] - 1;
      end;
    end;
  end;
end;

-- Drain of one slot in one partition. Writes of a load must follow every
-- write of the older load in every partition.
ruleset p : part_t; s : slot_t do
  rule "drain"
    !in_reset & parts[p][s].state = PART_MARKED
  ==>
  var o : label_t;
  begin
    o := parts[p][s].label;
    assert drained[p] = o "partition drains loads out of order";
    for q : part_t do
      if drained[q] != o & drained[q] != (o + 1) % LABELS then
        error "write of a load before the older load's writes are complete";
      end;
    end;
    assert requests[parts[p][s].label].active "drain of a load that is not outstanding";
    assert parts[p][s].length = requests[parts[p][s].label].length "drain with the wrong vector length";
    assert parts[p][s].lines = requests[parts[p][s].label].beats "drain with lines missing";

    drained[p] := (o + 1) % LABELS;
    if drain_done[p][s] then
      error "drain done pulse lost";
    end;
    drain_done[p][s] := true;
    empty_part_slot(parts[p][s]);
  end;
end;

-- core reset

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  in_reset := true;
  epoch := !epoch;
  clear_requester();
  clear_core();
end;

rule "core reset ends"
  in_reset & (!RELEASE_AFTER_LINK_EMPTY | forall t : tag_t do !link[t].valid end)
==>
begin
  in_reset := false;
end;

-- properties

invariant "credits, link and reorder entries add up"
  in_reset | credits + held_beats() = ENTRIES;

invariant "at most one slot has a marker out"
  !(slots[0].state = TOP_MARKED & slots[1].state = TOP_MARKED);

liveness "every accepted load completes"
  !in_reset & zero_outstanding = 0 & forall l : label_t do !requests[l].active end;
