-- Link restart of one link, both dies, as messages. Side 0 is this die and
-- side 1 the far die, and both follow the same rules. Each side has its
-- partition, with the restart state and the link enable, and its receiver of
-- the other side's flits. The channels can lose or corrupt any flit.

const
  DATA_FLITS : 2;
  CHANNEL_DEPTH : 2;

type
  Side : 0..1;
  Seq : 0..DATA_FLITS-1;
  Count : 0..DATA_FLITS;
  RestartState : enum { DISABLED, RESTARTING, ENDED };
  ReceiverState : enum { NO_INIT, RESTARTED };
  FlitKind : enum { INIT_FLIT, CONTROL_FLIT, DATA_FLIT };

  Flit : record
    kind : FlitKind;
    nak : boolean;
    seq : Seq;
  end;

  Channel : record
    items : array [0..CHANNEL_DEPTH-1] of Flit;
    count : 0..CHANNEL_DEPTH;
  end;

  -- next_seq: data flits sent since reset
  Partition : record
    restart : RestartState;
    enable : boolean;
    nak_owed : boolean;
    next_seq : Count;
  end;

  -- accepted: data flits accepted since reset, which a restart does not clear
  Receiver : record
    state : ReceiverState;
    expected : Count;
    accepted : Count;
  end;

var
  partitions : array [Side] of Partition;
  receivers : array [Side] of Receiver;
  channels : array [Side] of Channel;


-- flit transport, channels[s] from side s to the other side

procedure send(s : Side; kind : FlitKind; seq : Count);
var f : Flit;
begin
  undefine f;
  f.kind := kind;
  f.nak := partitions[s].nak_owed;
  if kind = DATA_FLIT then
    f.seq := seq;
  end;
  partitions[s].nak_owed := false;
  channels[s].items[channels[s].count] := f;
  channels[s].count := channels[s].count + 1;
end;

procedure pop(s : Side);
begin
  for i : 0..CHANNEL_DEPTH-1 do
    if i + 1 < channels[s].count then
      channels[s].items[i] := channels[s].items[i + 1];
    end;
  end;
  undefine channels[s].items[channels[s].count - 1];
  channels[s].count := channels[s].count - 1;
end;


-- end of a restart, on an answer or on a data or control flit

procedure end_restart(r : Side);
begin
  if partitions[r].enable & partitions[r].restart = RESTARTING then
    assert receivers[1 - r].state = RESTARTED "restart ended before the far receiver restarted";
    partitions[r].restart := ENDED;
  end;
end;

procedure take_fields(r : Side);
begin
  end_restart(r);
end;


startstate
begin
  for s : Side do
    partitions[s].restart := DISABLED;
    partitions[s].enable := false;
    partitions[s].nak_owed := false;
    partitions[s].next_seq := 0;
    receivers[s].state := NO_INIT;
    undefine receivers[s].expected;
    receivers[s].accepted := 0;
    undefine channels[s].items;
    channels[s].count := 0;
  end;
end;


ruleset s : Side do

  -- link enable, set and cleared by software in any order

  rule "enable set"
    !partitions[s].enable
  ==>
  begin
    partitions[s].enable := true;
    if partitions[s].restart = DISABLED then
      partitions[s].restart := RESTARTING;
    end;
  end;

  rule "enable cleared"
    partitions[s].enable
  ==>
  begin
    partitions[s].enable := false;
  end;

  -- transmitter

  rule "init flit"
    partitions[s].enable & partitions[s].restart = RESTARTING & channels[s].count < CHANNEL_DEPTH
  ==>
  begin
    send(s, INIT_FLIT, 0);
  end;

  -- Control flits stand for every reason to send one (acknowledges, credit
  -- returns, the keep-alive), so they may go at any time.
  rule "control flit"
    partitions[s].enable & partitions[s].restart = ENDED & channels[s].count < CHANNEL_DEPTH
  ==>
  begin
    send(s, CONTROL_FLIT, 0);
  end;

  -- A new data flit, or any flit sent before again, as a replay would.
  ruleset q : Seq do
    rule "data flit"
      partitions[s].enable & partitions[s].restart = ENDED & q <= partitions[s].next_seq
      & channels[s].count < CHANNEL_DEPTH
    ==>
    begin
      send(s, DATA_FLIT, q);
      if q = partitions[s].next_seq then
        partitions[s].next_seq := partitions[s].next_seq + 1;
      end;
    end;
  end;

  -- channel and far receiver

  rule "flit lost"
    channels[s].count > 0
  ==>
  begin
    pop(s);
  end;

  rule "flit with a bad CRC"
    channels[s].count > 0
  ==>
  begin
    pop(s);
    if receivers[1 - s].state = RESTARTED then
      partitions[1 - s].nak_owed := true;
    end;
  end;

  rule "flit with a good CRC"
    channels[s].count > 0
  ==>
  var f : Flit;
  var r : Side;
  begin
    f := channels[s].items[0];
    pop(s);
    r := 1 - s;
    alias x : receivers[r] do

      if f.kind = INIT_FLIT then
        assert x.accepted = 0 "receiver restarted after accepting a data flit";
        x.state := RESTARTED;
        x.expected := 0;
        partitions[r].nak_owed := true;
        if f.nak then
          end_restart(r);
        end;

      else
        assert x.state = RESTARTED "data or control flit before the first init flit";
        take_fields(r);
        if f.kind = DATA_FLIT then
          if f.seq = x.expected then
            assert f.seq = x.accepted "data flit accepted out of sequence";
            x.expected := x.expected + 1;
            x.accepted := x.accepted + 1;
          elsif f.seq > x.expected then
            partitions[r].nak_owed := true;
          end;
        end;
      end;

    end;
  end;

end;


-- properties

liveness "both restarts end with both links enabled"
  forall s : Side do
    partitions[s].restart = ENDED & partitions[s].enable
  end;

-- scenarios that must be reached, so that no property above holds vacuously

cover "one restart ended while the other goes on"
  exists s : Side do
    partitions[s].restart = ENDED & partitions[1 - s].restart = RESTARTING
  end;

cover "init flit on its way to a side whose restart has ended"
  exists s : Side do
    partitions[1 - s].restart = ENDED
    & exists i : 0..CHANNEL_DEPTH-1 do
        i < channels[s].count & channels[s].items[i].kind = INIT_FLIT
      end
  end;

cover "data accepted by a side that still restarts"
  exists s : Side do
    receivers[s].accepted > 0 & partitions[s].restart = RESTARTING
  end;

cover "data accepted in both directions"
  receivers[0].accepted = DATA_FLITS & receivers[1].accepted = DATA_FLITS;

cover "receiver restarted while its side is disabled"
  exists s : Side do
    receivers[s].state = RESTARTED & partitions[s].restart = DISABLED
  end;

cover "enable cleared during the restart"
  exists s : Side do
    partitions[s].restart = RESTARTING & !partitions[s].enable
  end;

cover "enable cleared after the restart"
  exists s : Side do
    partitions[s].restart = ENDED & !partitions[s].enable
  end;

cover "NAK owed to a late init flit"
  exists s : Side do
    partitions[s].restart = ENDED & partitions[s].nak_owed & partitions[1 - s].restart = RESTARTING
  end;
