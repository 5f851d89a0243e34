-- Transpose buffer reorder pipeline, one rule firing per core clock cycle

const
  ENTRIES : 4;
  COMMANDS : 1;
  PARTS : 2;
  MAX_BEATS : 2;
  LABELS : 4;
  FAULT_LATENCY : 3;
  MARKER_QUIET : 5;
  FLUSH_GAP : 3;
  PIECES : 1;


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
  quiet_t : 0..MARKER_QUIET;
  stage_t : 0..FAULT_LATENCY-1;
  piece_t : 0..PIECES-1;

  beat_r : record
    valid : boolean;
    label : label_t;
    beat : beat_t;
    fault : boolean;
  end;

  request_r : record
    active : boolean;
    beats : count_t;
    sent : count_t;
    length : count_t;
    faulted : boolean;
  end;

  -- load state in the command queue, then in its slot
  load_r : record
    label : label_t;
    beats : count_t;
    read : count_t;
    fault_beat : count_t;
    faulted : boolean;
    quiet : quiet_t;
    partial : boolean;
  end;

  top_slot_r : record
    state : enum { TOP_FREE, TOP_FILLING, TOP_MARKED };
    load : load_r;
    last_sent : boolean;
    done : array[part_t] of boolean;
  end;

  bus_r : record
    line_valid : boolean;
    slot : slot_t;
    label : label_t;
    beat : beat_t;
    last : boolean;
    first : boolean;
    partial : boolean;
    left : piece_t;
    end_line : boolean;
    mark_valid : boolean;
    mark_slot : slot_t;
    mark_label : label_t;
    mark_length : count_t;
  end;

  part_slot_r : record
    state : enum { PART_EMPTY, PART_FILLING, PART_MARKED };
    label : label_t;
    lines : count_t;
    last : boolean;
    length : count_t;
  end;

  drain_r : record
    state : enum { DRAIN_IDLE, DRAIN_READ, DRAIN_DONE };
    slot : slot_t;
    label : label_t;
    left : count_t;
  end;

var
  -- requester and link
  credits : credit_t;
  requests : array[label_t] of request_r;
  next_label : label_t;
  sends : array[command_t] of label_t;
  send_count : command_count_t;
  send_seq : tag_t;
  link : array[tag_t] of beat_r;

  -- top
  rsp_q : beat_r;
  rsp_tag : tag_t;
  rob : array[tag_t] of beat_r;
  head : tag_t;
  credit_q : boolean;
  queue : array[command_t] of load_r;
  queue_count : command_count_t;
  faults : array[stage_t] of beat_r;
  gap : 0..FLUSH_GAP;
  next_slot : slot_t;
  marker_turn : slot_t;
  slots : array[slot_t] of top_slot_r;
  read_q : bus_r;
  chain_q : bus_r;

  -- partitions
  line_q : array[part_t] of bus_r;
  parts : array[part_t] of array[slot_t] of part_slot_r;
  flush : array[part_t] of array[slot_t] of 0..FLUSH_GAP;
  drain : array[part_t] of drain_r;
  drain_done_q : array[part_t] of array[slot_t] of boolean;
  drained : array[part_t] of label_t;
  drained_before : array[part_t] of label_t;

procedure empty_beat(var b : beat_r);
begin
  b.valid := false;
  undefine b.label;
  undefine b.beat;
  undefine b.fault;
end;

procedure empty_bus(var b : bus_r);
begin
  undefine b;
  b.line_valid := false;
  b.mark_valid := false;
end;

procedure empty_top_slot(var s : top_slot_r);
begin
  undefine s;
  s.state := TOP_FREE;
  s.last_sent := false;
  for p : part_t do
    s.done[p] := false;
  end;
end;

procedure empty_part_slot(var s : part_slot_r);
begin
  undefine s;
  s.state := PART_EMPTY;
end;

procedure empty_drain(var d : drain_r);
begin
  undefine d;
  d.state := DRAIN_IDLE;
end;

-- the queued loads cover the beats past the head in command order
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

function slot_of(label : label_t) : 0..2;
begin
  for s : slot_t do
    if slots[s].state != TOP_FREE then
      if slots[s].load.label = label then
        return s;
      end;
    end;
  end;
  return 2;
end;

function queue_of(label : label_t) : command_count_t;
begin
  for i : command_t do
    if i < queue_count then
      if queue[i].label = label then
        return i;
      end;
    end;
  end;
  return COMMANDS;
end;

function marker_ready(s : slot_t) : boolean;
begin
  return slots[s].state = TOP_FILLING & slots[s].load.read = slots[s].load.beats
    & slots[s].last_sent & slots[s].load.quiet >= MARKER_QUIET - 1
    & s = marker_turn & slots[1 - s].state != TOP_MARKED;
end;

procedure final_report(load : load_r);
begin
  alias r : requests[load.label] do
    assert r.active "final report for a load that is not outstanding";
    if load.faulted then
      assert r.faulted & r.length = load.fault_beat "final report with the wrong length";
    else
      assert !r.faulted & r.length = load.beats "final report with the wrong length";
    end;
    undefine r;
    r.active := false;
  end;
end;

-- one partition, one cycle
procedure partition_cycle(p : part_t);
var m : bus_r;
var o : label_t;
begin
  -- drain done pulse is one cycle long
  for s : slot_t do
    drain_done_q[p][s] := false;
  end;

  -- drain sequencer
  alias d : drain[p] do
    if d.state = DRAIN_DONE then
      assert !drain_done_q[p][d.slot] "drain done pulse lost";
      drain_done_q[p][d.slot] := true;
      empty_part_slot(parts[p][d.slot]);
      empty_drain(d);
    elsif d.state = DRAIN_READ then
      -- the read of this cycle is the write register's next value
      o := d.label;
      for q : part_t do
        if drained_before[q] != o & drained_before[q] != (o + 1) % LABELS then
          error "write of a load before the older load's writes are complete";
        end;
      end;
      d.left := d.left - 1;
      if d.left = 0 then
        drained[p] := (o + 1) % LABELS;
        d.state := DRAIN_DONE;
      end;
    else
      for s : slot_t do
        if d.state = DRAIN_IDLE & parts[p][s].state = PART_MARKED & flush[p][s] = 0 then
          o := parts[p][s].label;
          assert drained[p] = o "partition drains loads out of order";
          assert parts[p][s].length = requests[o].length "drain with the wrong vector length";
          assert parts[p][s].lines = requests[o].beats "drain with lines missing";
          d.slot := s;
          d.label := o;
          d.left := parts[p][s].length;
          if d.left = 0 then
            drained[p] := (o + 1) % LABELS;
            d.state := DRAIN_DONE;
          else
            d.state := DRAIN_READ;
          end;
        end;
      end;
    end;
  end;

  for s : slot_t do
    if flush[p][s] > 0 then
      flush[p][s] := flush[p][s] - 1;
    end;
  end;

  -- line register contents
  m := line_q[p];
  if m.line_valid then
    alias ps : parts[p][m.slot] do
      if ps.state = PART_EMPTY then
        assert m.first "first line of a slot is not the load's line 0";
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
      for s : slot_t do
        if flush[p][s] > 0 & s != m.slot then
          error "line while the combiner still flushes the other slot";
        end;
      end;
      assert m.beat = ps.lines "line out of stream order";
      if m.left = 0 then
        ps.lines := ps.lines + 1;
      end;
      ps.last := m.last;
      if m.last & m.partial then
        flush[p][m.slot] := FLUSH_GAP;
      end;
    end;
  end;
  if m.mark_valid then
    alias ps : parts[p][m.mark_slot] do
      if ps.state != PART_FILLING then
        error "marker for a slot that is not filling";
      end;
      assert ps.label = m.mark_label "marker of another load";
      assert ps.last "marker before the slot's last line";
      assert parts[p][1 - m.mark_slot].state != PART_MARKED "markers of both slots outstanding";
      ps.state := PART_MARKED;
      ps.length := m.mark_length;
    end;
  end;
end;

startstate
begin
  credits := ENTRIES;
  for l : label_t do
    undefine requests[l];
    requests[l].active := false;
  end;
  next_label := 0;
  undefine sends;
  send_count := 0;
  send_seq := 0;
  for t : tag_t do
    empty_beat(link[t]);
    empty_beat(rob[t]);
  end;
  empty_beat(rsp_q);
  undefine rsp_tag;
  undefine drained_before;
  head := 0;
  credit_q := false;
  undefine queue;
  queue_count := 0;
  for i : stage_t do
    empty_beat(faults[i]);
  end;
  gap := 0;
  next_slot := 0;
  marker_turn := 0;
  for s : slot_t do
    empty_top_slot(slots[s]);
  end;
  empty_bus(read_q);
  empty_bus(chain_q);
  for p : part_t do
    empty_bus(line_q[p]);
    empty_drain(drain[p]);
    drained[p] := 0;
    for s : slot_t do
      empty_part_slot(parts[p][s]);
      flush[p][s] := 0;
      drain_done_q[p][s] := false;
    end;
  end;
end;

-- Inputs of one cycle: the beat that handshakes (ENTRIES for none), whether
-- the sender puts a beat on the link and whether it faults, and a command
-- with its length and whether it ends inside a chunk.
ruleset arrive : 0..ENTRIES; send : boolean; fault : boolean; command : 0..MAX_BEATS; partial : boolean do
  rule "cycle"
    (arrive = ENTRIES | link[arrive].valid)
    & (send | !fault)
    & (!send | (credits > 0 & send_count > 0))
    & (command = 0 | (queue_count < COMMANDS & !requests[next_label].active))
    & (command > 0 | !partial)
  ==>
  var read : boolean;
  var i : command_count_t;
  var s : 0..2;
  var b : 0..ENTRIES * 2;
  var all_done : boolean;
  var head_label : label_t;
  var new_read : bus_r;
  var marker : bus_r;
  var old_head : tag_t;
  begin
    -- drain done collection and final report
    for t : slot_t do
      for p : part_t do
        if drain_done_q[p][t] then
          if slots[t].state != TOP_MARKED then
            error "drain done for a slot without a marker";
          end;
          if slots[t].done[p] then
            error "second drain done from one partition";
          end;
          slots[t].done[p] := true;
        end;
      end;
    end;

    -- partitions, east first so each takes its neighbour's old register
    drained_before := drained;
    for p : part_t do
      partition_cycle(PARTS - 1 - p);
    end;
    for p : part_t do
      if PARTS - 1 - p > 0 then
        line_q[PARTS - 1 - p] := line_q[PARTS - 2 - p];
      end;
    end;
    line_q[0] := chain_q;
    undefine drained_before;

    -- marker decision from this cycle's slot table
    empty_bus(marker);
    for t : slot_t do
      if marker_ready(t) then
        marker.mark_valid := true;
        marker.mark_slot := t;
        marker.mark_label := slots[t].load.label;
        if slots[t].load.faulted then
          marker.mark_length := slots[t].load.fault_beat;
        else
          marker.mark_length := slots[t].load.beats;
        end;
      end;
    end;

    -- head read decision from this cycle's valid bits and slot table
    read := false;
    old_head := head;
    empty_bus(new_read);
    if read_q.line_valid & read_q.left > 0 then
      -- the chain sends the line's next piece, and the head waits
    elsif rob[head].valid then
      i := owner_entry(head);
      if i = COMMANDS then
        error "valid head beat of no queued load";
      end;
      if i != 0 then
        error "head beat not of the oldest load";
      end;
      if queue[0].read > 0 | (slots[next_slot].state = TOP_FREE & gap = 0) then
        read := true;
      end;
    end;

    -- slot table updates
    for t : slot_t do
      all_done := slots[t].state = TOP_MARKED;
      for p : part_t do
        all_done := all_done & slots[t].done[p];
      end;
      if all_done then
        final_report(slots[t].load);
        empty_top_slot(slots[t]);
      end;
    end;
    if marker.mark_valid then
      slots[marker.mark_slot].state := TOP_MARKED;
      marker_turn := 1 - marker.mark_slot;
    end;

    -- chain register
    if read_q.line_valid then
      s := slot_of(read_q.label);
      if read_q.last then
        slots[read_q.slot].last_sent := true;
      end;
    end;
    chain_q := read_q;
    if marker.mark_valid then
      chain_q.mark_valid := true;
      chain_q.mark_slot := marker.mark_slot;
      chain_q.mark_label := marker.mark_label;
      chain_q.mark_length := marker.mark_length;
    end;

    -- head read, or the next piece of the line in the chain register
    if gap > 0 & !read then
      gap := gap - 1;
    end;
    if read_q.line_valid & read_q.left > 0 then
      new_read := read_q;
      new_read.mark_valid := false;
      undefine new_read.mark_slot;
      undefine new_read.mark_label;
      undefine new_read.mark_length;
      new_read.first := false;
      new_read.left := read_q.left - 1;
      new_read.last := read_q.end_line & new_read.left = 0;
      if new_read.last & read_q.partial then
        gap := FLUSH_GAP;
      end;
    end;
    if read then
      assert rob[head].label = queue[0].label "head beat of the wrong load";
      assert rob[head].beat = queue[0].read "head beat out of stream order";
      new_read.line_valid := true;
      new_read.label := queue[0].label;
      new_read.beat := queue[0].read;
      new_read.first := queue[0].read = 0;
      new_read.end_line := queue[0].read + 1 = queue[0].beats;
      new_read.left := PIECES - 1;
      new_read.last := new_read.end_line & new_read.left = 0;
      new_read.partial := queue[0].partial;
      if new_read.first then
        new_read.slot := next_slot;
        next_slot := 1 - next_slot;
        slots[new_read.slot].state := TOP_FILLING;
        slots[new_read.slot].load := queue[0];
      else
        new_read.slot := 1 - next_slot;
      end;
      queue[0].read := queue[0].read + 1;
      s := slot_of(queue[0].label);
      if s != 2 then
        slots[s].load.read := queue[0].read;
      end;
      if new_read.last & queue[0].partial then
        gap := FLUSH_GAP;
      end;
      if new_read.end_line then
        -- load state moves from the queue to its slot
        if s != 2 then
          slots[s].load := queue[0];
        end;
        for j : command_t do
          if j + 1 < queue_count then
            queue[j] := queue[j + 1];
          end;
        end;
        undefine queue[queue_count - 1];
        queue_count := queue_count - 1;
      end;
      empty_beat(rob[head]);
      head := (head + 1) % ENTRIES;
    end;
    read_q := new_read;

    -- fault unit: kept fault updated FAULT_LATENCY cycles after the handshake
    if faults[FAULT_LATENCY - 1].valid then
      alias f : faults[FAULT_LATENCY - 1] do
        if f.fault then
          i := queue_of(f.label);
          s := slot_of(f.label);
          if i != COMMANDS then
            if f.beat < queue[i].fault_beat then
              queue[i].fault_beat := f.beat;
              queue[i].faulted := true;
            end;
          elsif s != 2 then
            if slots[s].state = TOP_MARKED then
              error "fault after the load's marker";
            end;
            if f.beat < slots[s].load.fault_beat then
              slots[s].load.fault_beat := f.beat;
              slots[s].load.faulted := true;
            end;
          else
            error "fault of a load that has gone";
          end;
        end;
      end;
    end;
    for j : stage_t do
      if FAULT_LATENCY - 1 - j > 0 then
        faults[FAULT_LATENCY - 1 - j] := faults[FAULT_LATENCY - 2 - j];
      end;
    end;
    empty_beat(faults[0]);

    -- quiet counters since each load's latest handshake
    for j : command_t do
      if j < queue_count then
        if queue[j].quiet < MARKER_QUIET then
          queue[j].quiet := queue[j].quiet + 1;
        end;
      end;
    end;
    for t : slot_t do
      if slots[t].state = TOP_FILLING then
        if slots[t].load.quiet < MARKER_QUIET then
          slots[t].load.quiet := slots[t].load.quiet + 1;
        end;
      end;
    end;

    -- reorder write from the input register
    if rsp_q.valid then
      if rob[rsp_tag].valid then
        error "beat on an occupied reorder entry";
      end;
      if read & old_head = rsp_tag then
        error "read and write of one reorder address in a cycle";
      end;
      rob[rsp_tag] := rsp_q;
    end;

    -- beat handshake into the input register
    empty_beat(rsp_q);
    undefine rsp_tag;
    if arrive != ENTRIES then
      i := owner_entry(arrive);
      if i = COMMANDS then
        error "beat that belongs to no queued load";
      end;
      b := owner_beat(arrive, i);
      assert queue[i].label = link[arrive].label "beat taken for the wrong load";
      assert b = link[arrive].beat "beat taken at the wrong stream position";
      queue[i].quiet := 0;
      rsp_q := link[arrive];
      rsp_tag := arrive;
      faults[0] := link[arrive];
      empty_beat(link[arrive]);
    end;

    -- requester
    if credit_q then
      assert credits < ENTRIES "credit returned above the reset count";
      credits := credits + 1;
    end;
    credit_q := read;
    if send then
      alias r : requests[sends[0]] do
        assert !link[send_seq].valid "two beats of one tag on the link";
        link[send_seq].valid := true;
        link[send_seq].label := sends[0];
        link[send_seq].beat := r.sent;
        link[send_seq].fault := fault;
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
    if command > 0 then
      alias r : requests[next_label] do
        r.active := true;
        r.beats := command;
        r.sent := 0;
        r.length := command;
        r.faulted := false;
      end;
      queue[queue_count].label := next_label;
      queue[queue_count].beats := command;
      queue[queue_count].read := 0;
      queue[queue_count].fault_beat := command;
      queue[queue_count].faulted := false;
      queue[queue_count].quiet := MARKER_QUIET;
      queue[queue_count].partial := partial;
      queue_count := queue_count + 1;
      sends[send_count] := next_label;
      send_count := send_count + 1;
      next_label := (next_label + 1) % LABELS;
    end;
  end;
end;

invariant "at most one slot has a marker out"
  !(slots[0].state = TOP_MARKED & slots[1].state = TOP_MARKED);

liveness "every accepted load completes"
  forall l : label_t do !requests[l].active end;
