-- Packer pipeline of one link partition, one rule firing per clock edge.
-- Requests pass the input register, the class queues, the slot grant (G),
-- beat assembly (A) and the transmit register (T), which writes every new data
-- beat into the replay buffer. A NAK finishes the flit on the port, holds the
-- flits behind it and resends from the single-port replay SRAM, through a
-- reader that runs one stored beat ahead of the port. Between two edges the
-- hub and the far side set the inputs of the next cycle.

const
  REQUESTS : 2;
  WINDOW : 2;
  SEQ_SPACE : 4;
  VC0_CREDITS : 2;
  VC1_CREDITS : 9;
  DATA_SLOTS : 8;
  MAX_NAKS : 1;
  MAX_OWED : 1;
  QUEUE_SRAM : 2;
  DATA_LAG : 2;
  READ_LATENCY : 3;
  WRITE_LATENCY : 5;
  NAK_LATENCY : 5;
  NO_REQUEST : REQUESTS;
  AGE_LIMIT : 7;

type
  RequestId : 0..REQUESTS-1;
  RequestRef : 0..REQUESTS;
  Seq : 0..SEQ_SPACE-1;
  BeatIndex : 0..3;
  DataIndex : 0..DATA_SLOTS;
  Age : 0..AGE_LIMIT;
  Class : enum { READ_CLASS, WRITE_CLASS, ORDERED_CLASS };
  SlotKind : enum { EMPTY, FLIT_HEADER, FLIT_TRAILER, READ_SLOT, ORDERED_SLOT, HEADER_SLOT, DATA_SLOT };
  FlitKind : enum { DATA_FLIT, CONTROL_FLIT };

  -- index: 0 for a request slot, 1 to 8 for the data slots of a write
  Slot : record
    kind : SlotKind;
    id : RequestId;
    index : DataIndex;
  end;

  Mask : array [1..14] of boolean;

  Beat : record
    valid : boolean;
    kind : FlitKind;
    seq : Seq;
    beat : BeatIndex;
    replay : boolean;
    slots : array [0..3] of Slot;
    mask : Mask;
  end;

  Stored : record
    slots : array [0..3] of Slot;
    mask : Mask;
  end;

  -- half: which data beat of a write, write data queue only
  Entry : record
    id : RequestId;
    half : 0..1;
  end;

  Queue : record
    head : array [0..1] of Entry;
    head_count : 0..2;
    sram : array [0..QUEUE_SRAM-1] of Entry;
    sram_count : 0..QUEUE_SRAM;
    reading : boolean;
    read_entry : Entry;
  end;

var
  -- environment latches, taken by the next clock edge
  next_request : Class;
  next_request_valid : boolean;
  next_data_valid : boolean;
  next_ack_valid : boolean;
  next_ack : Seq;
  next_nak_valid : boolean;
  next_nak : Seq;
  next_vc0_return : boolean;
  next_vc1_return : 0..4;
  next_owed : boolean;

  -- environment bookkeeping
  issued : RequestRef;
  classes : array [RequestId] of Class;
  data_pending : 0..2;
  data_id : RequestId;
  data_lag : 0..2;
  naks : 0..MAX_NAKS;
  owed_events : 0..MAX_OWED;
  vc0_on_link : 0..VC0_CREDITS;
  vc1_on_link : 0..VC1_CREDITS;

  -- partition input and sideband registers
  input_valid : boolean;
  input_class : Class;
  input_id : RequestId;
  input_data_valid : boolean;
  input_data : Entry;
  ack_valid : boolean;
  ack_seq : Seq;
  nak_valid : boolean;
  nak_seq : Seq;
  vc0_return : boolean;
  vc1_return : 0..4;
  owed : boolean;
  owed_again : boolean;

  -- class queues
  read_queue : Queue;
  header_queue : Queue;
  data_queue : Queue;

  -- slot grant state
  flit_open : boolean;
  flit_kind : FlitKind;
  flit_seq : Seq;
  grant_beat : BeatIndex;
  data_left : 0..DATA_SLOTS;
  write_id : RequestId;
  write_index : DataIndex;
  vc0_credits : 0..VC0_CREDITS;
  vc1_credits : 0..VC1_CREDITS;
  release_marks : array [0..VC1_CREDITS-1] of RequestRef;
  release_count : 0..VC1_CREDITS;

  -- pipeline registers
  grant_reg : Beat;
  assembly_reg : Beat;
  mask_acc : Mask;
  transmit_reg : Beat;

  -- replay buffer and reader
  -- active: the reader holds the stored beat at pointer, read in the last edge
  replay_buffer : array [0..WINDOW-1] of array [BeatIndex] of Stored;
  base : Seq;
  next_seq : Seq;
  port_next : Seq;
  complete_next : Seq;
  request : boolean;
  request_seq : Seq;
  active : boolean;
  pointer_seq : Seq;
  pointer_beat : BeatIndex;

  -- port monitor
  frame_open : boolean;
  frame_kind : FlitKind;
  frame_seq : Seq;
  frame_beat : BeatIndex;
  frame_mask : Mask;
  sent : array [RequestId] of array [DataIndex] of boolean;
  released : array [RequestId] of boolean;
  shadow : array [0..WINDOW-1] of array [BeatIndex] of Stored;
  expect_valid : boolean;
  expect_id : RequestId;
  expect_index : DataIndex;
  last_read : RequestRef;
  last_vc1 : RequestRef;
  head_age : array [RequestId] of Age;
  nak_age : Age;
  nak_first_pending : boolean;
  nak_target : Seq;


-- sequence arithmetic

function offset(q : Seq) : Seq;
begin
  return (q + SEQ_SPACE - base) % SEQ_SPACE;
end;

function plus(q : Seq; n : 0..SEQ_SPACE) : Seq;
begin
  return (q + n) % SEQ_SPACE;
end;


-- queues

function queue_empty(q : Queue) : boolean;
begin
  return q.head_count = 0 & q.sram_count = 0 & !q.reading;
end;

procedure queue_pop(var q : Queue; pops : 0..2);
begin
  for n : 1..2 do
    if n <= pops then
      q.head[0] := q.head[1];
      undefine q.head[1];
      q.head_count := q.head_count - 1;
    end;
  end;
end;

procedure queue_push_head(var q : Queue; e : Entry);
begin
  assert q.head_count < 2 "queue head overrun";
  q.head[q.head_count] := e;
  q.head_count := q.head_count + 1;
end;

-- After the grant's pops: the SRAM read of the last edge lands, a new entry
-- bypasses the SRAM when nothing is queued ahead of it, and the SRAM is read
-- when the head will have room.
procedure queue_step(var q : Queue; arriving : boolean; e : Entry; var bypassed : boolean);
begin
  bypassed := false;
  if q.reading then
    queue_push_head(q, q.read_entry);
    q.reading := false;
    undefine q.read_entry;
  end;
  if arriving then
    if q.sram_count = 0 & q.head_count < 2 then
      queue_push_head(q, e);
      bypassed := true;
    else
      assert q.sram_count < QUEUE_SRAM "queue SRAM overrun";
      q.sram[q.sram_count] := e;
      q.sram_count := q.sram_count + 1;
    end;
  end;
  if q.sram_count > 0 & q.head_count < 2 & !bypassed then
    q.reading := true;
    q.read_entry := q.sram[0];
    for i : 0..QUEUE_SRAM-1 do
      if i + 1 < q.sram_count then
        q.sram[i] := q.sram[i + 1];
      end;
    end;
    undefine q.sram[q.sram_count - 1];
    q.sram_count := q.sram_count - 1;
  end;
end;


-- grant conditions, from registered heads and credits only

function write_ready(id : RequestId) : boolean;
begin
  return data_queue.head_count = 2
       & data_queue.head[0].id = id & data_queue.head[0].half = 0
       & data_queue.head[1].id = id & data_queue.head[1].half = 1;
end;

function vc1_head_grantable() : boolean;
begin
  if header_queue.head_count = 0 then
    return false;
  end;
  if classes[header_queue.head[0].id] = WRITE_CLASS then
    return vc1_credits >= 1 + DATA_SLOTS & write_ready(header_queue.head[0].id);
  end;
  return vc1_credits >= 1;
end;

function data_can_start(busy : boolean) : boolean;
begin
  return !busy & offset(next_seq) < WINDOW
       & (data_left > 0 | (read_queue.head_count > 0 & vc0_credits >= 1) | vc1_head_grantable());
end;

-- startstate

procedure clear_queue(var q : Queue);
begin
  undefine q.head;
  q.head_count := 0;
  undefine q.sram;
  q.sram_count := 0;
  q.reading := false;
  undefine q.read_entry;
end;

procedure clear_beat(var b : Beat);
begin
  undefine b;
  b.valid := false;
end;

startstate
begin
  next_request_valid := false;
  undefine next_request;
  next_data_valid := false;
  next_ack_valid := false;
  undefine next_ack;
  next_nak_valid := false;
  undefine next_nak;
  next_vc0_return := false;
  next_vc1_return := 0;
  next_owed := false;

  issued := 0;
  undefine classes;
  data_pending := 0;
  undefine data_id;
  data_lag := 0;
  naks := 0;
  owed_events := 0;
  vc0_on_link := 0;
  vc1_on_link := 0;

  input_valid := false;
  undefine input_class;
  undefine input_id;
  input_data_valid := false;
  undefine input_data;
  ack_valid := false;
  undefine ack_seq;
  nak_valid := false;
  undefine nak_seq;
  vc0_return := false;
  vc1_return := 0;
  owed := false;
  owed_again := false;

  clear_queue(read_queue);
  clear_queue(header_queue);
  clear_queue(data_queue);

  flit_open := false;
  undefine flit_kind;
  undefine flit_seq;
  grant_beat := 0;
  data_left := 0;
  undefine write_id;
  write_index := 0;
  vc0_credits := VC0_CREDITS;
  vc1_credits := VC1_CREDITS;
  undefine release_marks;
  release_count := 0;

  clear_beat(grant_reg);
  clear_beat(assembly_reg);
  undefine mask_acc;
  clear_beat(transmit_reg);

  undefine replay_buffer;
  base := 0;
  next_seq := 0;
  port_next := 0;
  complete_next := 0;
  request := false;
  undefine request_seq;
  active := false;
  undefine pointer_seq;
  undefine pointer_beat;

  frame_open := false;
  undefine frame_kind;
  undefine frame_seq;
  undefine frame_beat;
  undefine frame_mask;
  for i : RequestId do
    for k : DataIndex do
      sent[i][k] := false;
    end;
    released[i] := false;
  end;
  undefine shadow;
  expect_valid := false;
  undefine expect_id;
  undefine expect_index;
  last_read := NO_REQUEST;
  last_vc1 := NO_REQUEST;
  undefine head_age;
  undefine nak_age;
  nak_first_pending := false;
  undefine nak_target;
end;


-- environment: hub

ruleset c : Class do
  rule "hub request"
    !next_request_valid & issued < REQUESTS & (c != WRITE_CLASS | data_pending = 0)
  ==>
  begin
    next_request_valid := true;
    next_request := c;
    classes[issued] := c;
    if c = WRITE_CLASS then
      data_pending := 2;
      data_id := issued;
      data_lag := 0;
    end;
    issued := issued + 1;
  end;
end;

-- The two data beats of a write come in order, one a cycle, from the
-- header's cycle to DATA_LAG cycles after it.
rule "hub write data"
  !next_data_valid & data_pending > 0
==>
begin
  next_data_valid := true;
end;


-- environment: far side and receive sideband

-- A flit can be acknowledged, by an acknowledge or by a NAK naming a later
-- flit, from the second edge after its trailer left. A real round trip is far
-- longer. With one edge, a NAK naming the next new flit could arrive in the
-- cycle in which the first replayed beat of an earlier NAK waits, and push
-- that beat to 6 edges.
function acknowledgeable() : 0..WINDOW;
begin
  if transmit_reg.valid & transmit_reg.kind = DATA_FLIT & !transmit_reg.replay & transmit_reg.beat = 3 then
    return offset(complete_next) - 1;
  end;
  return offset(complete_next);
end;

ruleset i : 0..WINDOW-1 do
  rule "far side acknowledge"
    !next_ack_valid & !next_nak_valid & i < acknowledgeable()
  ==>
  begin
    next_ack_valid := true;
    next_ack := plus(base, i);
  end;
end;

-- A NAK can name any flit from the oldest unacknowledged one to the one
-- after the last flit that can be acknowledged.
ruleset i : 0..WINDOW do
  rule "far side NAK"
    !next_ack_valid & !next_nak_valid & naks < MAX_NAKS & i <= acknowledgeable()
  ==>
  begin
    next_nak_valid := true;
    next_nak := plus(base, i);
    naks := naks + 1;
  end;
end;

rule "VC0 credit return"
  !next_vc0_return & vc0_on_link > 0
==>
begin
  next_vc0_return := true;
end;

rule "VC1 credit return"
  next_vc1_return = 0 & vc1_on_link > 0
==>
begin
  next_vc1_return := (vc1_on_link > 4 ? 4 : vc1_on_link);
end;

rule "acknowledge owed to the far side"
  !next_owed & !owed & owed_events < MAX_OWED
==>
begin
  next_owed := true;
  owed_events := owed_events + 1;
end;


-- slot grant of one beat

procedure mark_vc1(mark : RequestRef);
begin
  assert release_count < VC1_CREDITS "release table overrun";
  release_marks[release_count] := mark;
  release_count := release_count + 1;
end;

procedure grant_beat_slots(var g : Beat; vc1_first : boolean; var read_pops : 0..2; var header_pops : 0..2; var data_pops : 0..2);
var fs : 0..15;
var read_taken : 0..2;
var header_taken : 0..2;
var granted : boolean;
var id : RequestId;
begin
  read_taken := 0;
  header_taken := 0;
  for s : 0..3 do
    fs := 4 * g.beat + s;
    undefine g.slots[s].id;
    undefine g.slots[s].index;
    if g.kind = CONTROL_FLIT then
      g.slots[s].kind := (fs = 0 ? FLIT_HEADER : (fs = 15 ? FLIT_TRAILER : EMPTY));
    elsif fs = 0 then
      g.slots[s].kind := FLIT_HEADER;
    elsif fs = 15 then
      g.slots[s].kind := FLIT_TRAILER;
    elsif data_left > 0 then
      g.slots[s].kind := DATA_SLOT;
      g.slots[s].id := write_id;
      g.slots[s].index := write_index;
      if write_index = 4 | write_index = DATA_SLOTS then
        data_pops := data_pops + 1;
      end;
      if write_index = DATA_SLOTS then
        mark_vc1(write_id);
      else
        mark_vc1(NO_REQUEST);
      end;
      data_left := data_left - 1;
      if data_left = 0 then
        undefine write_id;
        write_index := 0;
      else
        write_index := write_index + 1;
      end;
    else
      granted := false;
      for pass : 0..1 do
        if granted then
        elsif (pass = 0) = !vc1_first then
          if read_taken < read_queue.head_count & vc0_credits >= 1 then
            g.slots[s].kind := READ_SLOT;
            g.slots[s].id := read_queue.head[read_taken].id;
            g.slots[s].index := 0;
            read_taken := read_taken + 1;
            vc0_credits := vc0_credits - 1;
            granted := true;
          end;
        elsif header_taken < header_queue.head_count then
          id := header_queue.head[header_taken].id;
          if classes[id] = ORDERED_CLASS & vc1_credits >= 1 then
            g.slots[s].kind := ORDERED_SLOT;
            g.slots[s].id := id;
            g.slots[s].index := 0;
            header_taken := header_taken + 1;
            vc1_credits := vc1_credits - 1;
            mark_vc1(NO_REQUEST);
            granted := true;
          elsif classes[id] = WRITE_CLASS & vc1_credits >= 1 + DATA_SLOTS & data_pops = 0 & write_ready(id) then
            g.slots[s].kind := HEADER_SLOT;
            g.slots[s].id := id;
            g.slots[s].index := 0;
            header_taken := header_taken + 1;
            vc1_credits := vc1_credits - 1 - DATA_SLOTS;
            mark_vc1(NO_REQUEST);
            data_left := DATA_SLOTS;
            write_id := id;
            write_index := 1;
            granted := true;
          end;
        end;
      end;
      if !granted then
        g.slots[s].kind := EMPTY;
      end;
    end;
  end;
  read_pops := read_taken;
  header_pops := header_taken;
end;


-- port monitor

procedure watch_payload(t : Beat);
var sl : Slot;
begin
  for s : 0..3 do
    sl := t.slots[s];
    if sl.kind != FLIT_HEADER & sl.kind != FLIT_TRAILER then
      if expect_valid then
        assert sl.kind = DATA_SLOT & sl.id = expect_id & sl.index = expect_index "write data not contiguous";
      end;
      if sl.kind != EMPTY then
        assert !sent[sl.id][sl.index] "slot sent twice as new";
        sent[sl.id][sl.index] := true;
      end;
      switch sl.kind
      case READ_SLOT:
        assert classes[sl.id] = READ_CLASS "read slot names another class";
        assert last_read = NO_REQUEST | sl.id > last_read "reads out of order";
        last_read := sl.id;
      case ORDERED_SLOT, HEADER_SLOT:
        assert (sl.kind = ORDERED_SLOT) = (classes[sl.id] = ORDERED_CLASS) "VC1 slot names another class";
        assert last_vc1 = NO_REQUEST | sl.id > last_vc1 "VC1 requests out of order";
        last_vc1 := sl.id;
        if sl.kind = HEADER_SLOT then
          expect_valid := true;
          expect_id := sl.id;
          expect_index := 1;
        end;
      case DATA_SLOT:
        if sl.index = DATA_SLOTS then
          expect_valid := false;
          undefine expect_id;
          undefine expect_index;
        else
          expect_index := sl.index + 1;
        end;
      else
      end;
      if sl.kind != EMPTY & !isundefined(head_age[sl.id]) & sl.index = 0 then
        if classes[sl.id] = WRITE_CLASS then
          assert head_age[sl.id] <= WRITE_LATENCY "unloaded write over its latency";
        else
          assert head_age[sl.id] <= READ_LATENCY "unloaded read over its latency";
        end;
        undefine head_age[sl.id];
      end;
    end;
  end;
end;

procedure watch_port(t : Beat);
begin
  if t.beat = 0 then
    assert !frame_open | frame_kind = CONTROL_FLIT "data flit cut short";
    assert !nak_first_pending | (t.kind = DATA_FLIT & t.replay & t.seq = nak_target)
           "flit between the flit in progress and the named flit";
    frame_open := true;
    frame_kind := t.kind;
    undefine frame_seq;
    if t.kind = DATA_FLIT then
      frame_seq := t.seq;
    end;
    for m : 1..14 do
      frame_mask[m] := false;
    end;
  else
    assert frame_open & frame_beat + 1 = t.beat & frame_kind = t.kind "beat out of place";
    assert frame_kind = CONTROL_FLIT | frame_seq = t.seq "beat of another flit";
  end;
  frame_beat := t.beat;

  for s : 0..3 do
    if 4 * t.beat + s >= 1 & 4 * t.beat + s <= 14 then
      frame_mask[4 * t.beat + s] := t.slots[s].kind != EMPTY;
    end;
  end;

  if t.kind = DATA_FLIT then
    if t.replay then
      assert shadow[t.seq % WINDOW][t.beat].slots = t.slots "replayed beat differs from the first";
    else
      watch_payload(t);
      shadow[t.seq % WINDOW][t.beat].slots := t.slots;
    end;
    if t.replay & t.beat = 0 & nak_first_pending & t.seq = nak_target then
      assert nak_age <= NAK_LATENCY "NAK to first replayed beat over its limit";
      nak_first_pending := false;
      undefine nak_target;
      undefine nak_age;
    end;
  end;

  if t.beat = 3 then
    assert t.mask = frame_mask "valid mask differs from the payload";
    frame_open := false;
    undefine frame_kind;
    undefine frame_seq;
    undefine frame_beat;
    undefine frame_mask;
  end;
end;


-- one clock edge

procedure free_through(last : Seq);
begin
  while base != plus(last, 1) do
    undefine replay_buffer[base % WINDOW];
    undefine shadow[base % WINDOW];
    base := plus(base, 1);
  end;
end;

-- Acknowledges, including the one in a NAK, never free the flit that the
-- replay reads in this edge. The far side acknowledges the replayed flits
-- again. A pending request whose flit is freed moves on to the first flit
-- left, and the port monitor follows it.
procedure release_through(last : Seq);
var limit : Seq;
begin
  if offset(last) >= offset(port_next) then
    return;
  end;
  limit := last;
  if active & offset(last) >= offset(pointer_seq) then
    limit := (pointer_seq + SEQ_SPACE - 1) % SEQ_SPACE;
  end;
  if offset(limit) < offset(port_next) then
    if request & offset(request_seq) <= offset(limit) then
      request_seq := plus(limit, 1);
    end;
    if nak_first_pending & offset(nak_target) <= offset(limit) then
      if plus(limit, 1) = port_next then
        nak_first_pending := false;
        undefine nak_target;
        undefine nak_age;
      else
        nak_target := plus(limit, 1);
      end;
    end;
    free_through(limit);
  end;
end;

ruleset vc1_first : boolean do
  rule "clock"
    data_pending + data_lag <= DATA_LAG + (next_data_valid ? 1 : 0)
  ==>
  var t : Beat;
  var a : Beat;
  var g : Beat;
  var busy : boolean;
  var freeze : boolean;
  var new_open : boolean;
  var replay_open : boolean;
  var control_open : boolean;
  var ack_taken : boolean;
  var nak_taken : boolean;
  var blocked : boolean;
  var discard : boolean;
  var offer : boolean;
  var advanced_seq : Seq;
  var advanced_beat : BeatIndex;
  var begin_replay : boolean;
  var jump : boolean;
  var finish : boolean;
  var active_next : boolean;
  var drop_request : boolean;
  var move_a : boolean;
  var move_g : boolean;
  var grant : boolean;
  var sram_write : boolean;
  var read_pops : 0..2;
  var header_pops : 0..2;
  var data_pops : 0..2;
  var bypassed : boolean;
  var e : Entry;
  var unloaded : boolean;
  begin
    -- age counters of this edge
    for i : RequestId do
      if !isundefined(head_age[i]) & head_age[i] < AGE_LIMIT then
        head_age[i] := head_age[i] + 1;
      end;
    end;
    if !isundefined(nak_age) & nak_age < AGE_LIMIT then
      nak_age := nak_age + 1;
    end;

    -- registered state of this cycle
    busy := request | active;
    freeze := busy | nak_valid;
    new_open := transmit_reg.valid & transmit_reg.kind = DATA_FLIT & !transmit_reg.replay & transmit_reg.beat < 3;
    replay_open := transmit_reg.valid & transmit_reg.replay & transmit_reg.beat < 3;
    control_open := transmit_reg.valid & transmit_reg.kind = CONTROL_FLIT & transmit_reg.beat < 3;
    ack_taken := ack_valid & offset(ack_seq) < offset(complete_next);
    nak_taken := nak_valid & offset(nak_seq) < offset(port_next);

    -- replay reader
    -- A stored beat 0 has not left yet. It waits out the cycle in which a NAK
    -- is still being registered, and a pending request drops it, so no flit
    -- of an older replay starts ahead of the named one.
    blocked := active & pointer_beat = 0 & nak_valid;
    discard := active & request & request_seq != port_next & pointer_beat = 0;
    offer := active & !blocked & !discard;
    undefine advanced_seq;
    undefine advanced_beat;
    if active then
      advanced_seq := pointer_seq;
      advanced_beat := pointer_beat;
      if offer & pointer_beat = 3 then
        advanced_seq := plus(pointer_seq, 1);
        advanced_beat := 0;
      elsif offer then
        advanced_beat := pointer_beat + 1;
      end;
    end;
    begin_replay := !active & request & request_seq != port_next & !new_open;
    jump := active & request & request_seq != port_next & advanced_beat = 0;
    finish := active & advanced_beat = 0 & (request ? request_seq = port_next : advanced_seq = port_next);
    active_next := begin_replay | (active & !finish);
    drop_request := request & request_seq = port_next & !active_next;

    -- port monitor: a NAK counts from the edge that registered it
    if nak_valid then
      for i : RequestId do
        undefine head_age[i];
      end;
    end;
    if nak_taken then
      nak_first_pending := true;
      nak_target := nak_seq;
      nak_age := 1;
    end;

    -- transmit register
    clear_beat(t);
    move_a := false;
    sram_write := false;
    if offer then
      assert !isundefined(replay_buffer[pointer_seq % WINDOW][pointer_beat].slots[0].kind) "replay of a freed entry";
      t.valid := true;
      t.kind := DATA_FLIT;
      t.seq := pointer_seq;
      t.beat := pointer_beat;
      t.replay := true;
      t.slots := replay_buffer[pointer_seq % WINDOW][pointer_beat].slots;
      t.mask := replay_buffer[pointer_seq % WINDOW][pointer_beat].mask;
    elsif assembly_reg.valid & assembly_reg.beat != 0 then
      move_a := (assembly_reg.kind = DATA_FLIT ? new_open : control_open);
    elsif assembly_reg.valid then
      move_a := !new_open & !replay_open & !freeze;
    end;
    if move_a then
      t := assembly_reg;
    end;
    if t.valid & t.kind = DATA_FLIT & !t.replay then
      sram_write := true;
      if t.beat = 0 then
        assert t.seq = port_next "flit sent out of sequence";
        for b : BeatIndex do
          assert isundefined(replay_buffer[t.seq % WINDOW][b].slots[0].kind) "replay entry still owned";
        end;
        port_next := plus(port_next, 1);
      end;
      replay_buffer[t.seq % WINDOW][t.beat].slots := t.slots;
      if t.beat = 3 then
        replay_buffer[t.seq % WINDOW][t.beat].mask := t.mask;
        complete_next := plus(complete_next, 1);
      end;
    end;
    assert !(sram_write & active_next) "replay SRAM read and write in one edge";
    if t.valid then
      watch_port(t);
    end;

    -- A control flit that does not go on here ends: the replay cut it, or it
    -- could not start behind a NAK.
    if assembly_reg.valid & assembly_reg.kind = CONTROL_FLIT & !move_a then
      clear_beat(assembly_reg);
      if grant_reg.valid & grant_reg.kind = CONTROL_FLIT then
        clear_beat(grant_reg);
      end;
      if flit_open & flit_kind = CONTROL_FLIT then
        flit_open := false;
        undefine flit_kind;
        grant_beat := 0;
      end;
    end;

    -- reader registers, then the request from this edge's NAK
    if active_next & (begin_replay | jump) then
      pointer_seq := request_seq;
      pointer_beat := 0;
    elsif active_next then
      pointer_seq := advanced_seq;
      pointer_beat := advanced_beat;
    else
      undefine pointer_seq;
      undefine pointer_beat;
    end;
    active := active_next;
    if begin_replay | jump | drop_request then
      request := false;
      undefine request_seq;
    end;

    -- acknowledge
    if ack_taken then
      release_through(ack_seq);
    end;

    -- NAK: frees the flits before the named one and registers the request
    if nak_taken then
      release_through((nak_seq + SEQ_SPACE - 1) % SEQ_SPACE);
      request := true;
      request_seq := nak_seq;
    elsif nak_valid & nak_seq = port_next then
      release_through((nak_seq + SEQ_SPACE - 1) % SEQ_SPACE);
    end;

    -- credits returned, in VC1 send order for the release table
    if vc0_return then
      assert vc0_credits < VC0_CREDITS "VC0 credit returned twice";
      vc0_credits := vc0_credits + 1;
    end;
    for n : 1..4 do
      if n <= vc1_return then
      assert release_count > 0 & vc1_credits < VC1_CREDITS "VC1 credit for a slot never sent";
      vc1_credits := vc1_credits + 1;
      if release_marks[0] != NO_REQUEST then
        assert !released[release_marks[0]] "write released twice";
        assert sent[release_marks[0]][DATA_SLOTS] "write released before its last data slot";
        released[release_marks[0]] := true;
      end;
      for i : 0..VC1_CREDITS-1 do
        if i + 1 < release_count then
          release_marks[i] := release_marks[i + 1];
        end;
      end;
      undefine release_marks[release_count - 1];
      release_count := release_count - 1;
      end;
    end;

    -- beat assembly
    a := assembly_reg;
    move_g := false;
    if move_a | !assembly_reg.valid then
      clear_beat(a);
      if grant_reg.valid then
        a := grant_reg;
        move_g := true;
        if a.beat = 0 then
          for m : 1..14 do
            mask_acc[m] := false;
          end;
        end;
        for s : 0..3 do
          if 4 * a.beat + s >= 1 & 4 * a.beat + s <= 14 then
            mask_acc[4 * a.beat + s] := a.slots[s].kind != EMPTY;
          end;
        end;
        if a.beat = 3 then
          a.mask := mask_acc;
          undefine mask_acc;
        end;
      end;
    end;

    -- slot grant
    -- A flit already started is granted to its end, also during a replay.
    g := grant_reg;
    read_pops := 0;
    header_pops := 0;
    data_pops := 0;
    if move_g | !grant_reg.valid then
      clear_beat(g);
      grant := false;
      if flit_open & flit_kind = DATA_FLIT then
        grant := true;
      elsif data_can_start(busy) then
        flit_open := true;
        flit_kind := DATA_FLIT;
        flit_seq := next_seq;
        next_seq := plus(next_seq, 1);
        grant_beat := 0;
        grant := true;
      elsif flit_open & flit_kind = CONTROL_FLIT then
        grant := true;
      elsif !freeze & owed then
        flit_open := true;
        flit_kind := CONTROL_FLIT;
        undefine flit_seq;
        grant_beat := 0;
        grant := true;
      end;
      if grant then
        g.valid := true;
        g.kind := flit_kind;
        g.beat := grant_beat;
        g.replay := false;
        if flit_kind = DATA_FLIT then
          g.seq := flit_seq;
        end;
        grant_beat_slots(g, vc1_first, read_pops, header_pops, data_pops);
        if grant_beat = 3 then
          flit_open := false;
          undefine flit_kind;
          undefine flit_seq;
          grant_beat := 0;
        else
          grant_beat := grant_beat + 1;
        end;
      end;
    end;

    -- class queues: pops, SRAM reads landing, the input register
    queue_pop(read_queue, read_pops);
    queue_pop(header_queue, header_pops);
    queue_pop(data_queue, data_pops);

    unloaded := !request & !active & !nak_first_pending & data_left = 0
              & ((flit_open & flit_kind = DATA_FLIT) | offset(next_seq) < WINDOW);

    undefine e;
    if input_valid then
      e.id := input_id;
    end;
    queue_step(read_queue, input_valid & input_class = READ_CLASS, e, bypassed);
    if bypassed & unloaded & read_queue.head_count = 1 & vc0_credits >= 1 & queue_empty(header_queue) then
      head_age[input_id] := 0;
    end;
    queue_step(header_queue, input_valid & input_class != READ_CLASS, e, bypassed);
    if bypassed & unloaded & header_queue.head_count = 1 & header_pops = 0 & queue_empty(read_queue)
       & vc1_credits >= 1 + DATA_SLOTS then
      head_age[input_id] := 0;
    end;
    undefine e;
    if input_data_valid then
      e := input_data;
    end;
    queue_step(data_queue, input_data_valid, e, bypassed);

    -- pipeline registers
    -- A flit carries what is owed when its header leaves. What becomes owed
    -- after that, a repeated acknowledge too, stays owed past its trailer.
    assembly_reg := a;
    grant_reg := g;
    transmit_reg := t;
    if t.valid then
      if t.beat = 0 then
        owed_again := false;
      end;
      if t.beat = 3 then
        owed := owed_again;
        owed_again := false;
      end;
      if t.kind = DATA_FLIT & !t.replay then
        for s : 0..3 do
          if t.slots[s].kind = READ_SLOT then
            vc0_on_link := vc0_on_link + 1;
          elsif t.slots[s].kind = ORDERED_SLOT | t.slots[s].kind = HEADER_SLOT | t.slots[s].kind = DATA_SLOT then
            vc1_on_link := vc1_on_link + 1;
          end;
        end;
      end;
    end;

    -- input and sideband registers take the latches
    input_valid := next_request_valid;
    if next_request_valid then
      input_class := next_request;
      input_id := issued - 1;
    else
      undefine input_class;
      undefine input_id;
    end;
    input_data_valid := next_data_valid;
    if next_data_valid then
      input_data.id := data_id;
      input_data.half := 2 - data_pending;
      data_pending := data_pending - 1;
    else
      undefine input_data;
    end;
    if data_pending > 0 then
      data_lag := data_lag + 1;
    else
      data_lag := 0;
      undefine data_id;
    end;

    ack_valid := next_ack_valid;
    undefine ack_seq;
    if next_ack_valid then
      ack_seq := next_ack;
    end;
    nak_valid := next_nak_valid;
    undefine nak_seq;
    if next_nak_valid then
      nak_seq := next_nak;
    end;
    vc0_return := next_vc0_return;
    if next_vc0_return then
      vc0_on_link := vc0_on_link - 1;
    end;
    vc1_return := next_vc1_return;
    vc1_on_link := vc1_on_link - next_vc1_return;
    if next_owed then
      owed := true;
      owed_again := owed_again | (t.valid & t.beat < 3);
    end;

    next_request_valid := false;
    undefine next_request;
    next_data_valid := false;
    next_ack_valid := false;
    undefine next_ack;
    next_nak_valid := false;
    undefine next_nak;
    next_vc0_return := false;
    next_vc1_return := 0;
    next_owed := false;
  end;
end;


-- properties

function all_sent() : boolean;
begin
  if issued < REQUESTS then
    return false;
  end;
  for i : RequestId do
    if !sent[i][0] then
      return false;
    end;
    if classes[i] = WRITE_CLASS & !released[i] then
      return false;
    end;
  end;
  return true;
end;

invariant "credits and release table agree"
  release_count + vc1_credits + data_left = VC1_CREDITS;

invariant "window never exceeded"
  offset(next_seq) <= WINDOW & offset(port_next) <= offset(next_seq);

liveness "every request sent and every write released"
  all_sent();

-- scenarios that must be reached, so that no property above holds vacuously

cover "flit held behind a replay"
  active & assembly_reg.valid & assembly_reg.kind = DATA_FLIT & assembly_reg.beat = 0;

cover "NAK while a data flit is on the port"
  request & !active & transmit_reg.valid & transmit_reg.kind = DATA_FLIT & !transmit_reg.replay
  & transmit_reg.beat < 3;

cover "control flit cut short by a data flit"
  MAX_OWED = 0
  | grant_reg.valid & grant_reg.kind = DATA_FLIT & grant_reg.beat = 0
  & assembly_reg.valid & assembly_reg.kind = CONTROL_FLIT & assembly_reg.beat < 3;

cover "NAK during a replay"
  MAX_NAKS < 2 | (active & nak_valid);

cover "NAK taken while a replay is in progress"
  MAX_NAKS < 2 | (active & request);

cover "stored beat 0 held in the cycle of a NAK"
  MAX_NAKS < 2 | (active & nak_valid & pointer_beat = 0);

cover "stored beat 0 dropped for a pending request"
  MAX_NAKS < 2 | (active & request & request_seq != port_next & pointer_beat = 0);

cover "acknowledge owed again during a flit"
  MAX_OWED = 0 | owed_again;

cover "write data continued in the next flit"
  transmit_reg.valid & transmit_reg.kind = DATA_FLIT & transmit_reg.beat = 0
  & transmit_reg.slots[1].kind = DATA_SLOT;

cover "queue SRAM in use"
  read_queue.sram_count > 0 | header_queue.sram_count > 0 | data_queue.sram_count > 0;

cover "unloaded read timed"
  exists i : RequestId do !isundefined(head_age[i]) & classes[i] = READ_CLASS end;

cover "unloaded write timed"
  exists i : RequestId do !isundefined(head_age[i]) & classes[i] = WRITE_CLASS end;
