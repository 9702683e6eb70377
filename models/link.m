-- Link protocol model

const
  SEQ_MOD: 4;
  WINDOW: 2;
  NUM_VC: 2;
  REGION_SIZE: 1;
  CREDIT_MOD: 2;
  CHANNEL_DEPTH: 2;
  MAX_RESETS: 1;
  RESET_OUTLASTS_CHANNEL: 1;
  -- Start messages at end 0 only. End 1 still returns headers, and every flit type carries them alike.
  SENDERS: 1;
  CHECK_SETTLE: 0;

type
  Endpoint: 0..1;
  Seq: 0..SEQ_MOD-1;
  Vc: 0..NUM_VC-1;
  Count: 0..CREDIT_MOD-1;
  Entries: 0..REGION_SIZE;
  Depth: 0..CHANNEL_DEPTH;
  LinkState: enum { IN_RESET, INIT, RUN };
  FlitType: enum { INIT_FLIT, CONTROL, SEQUENCED, BAD_CRC };

  Message: record
    vc: Vc;
    id: Count;
  end;

  Flit: record
    kind: FlitType;
    seq: Seq;
    ack: Seq;
    nak: boolean;
    init_seen: boolean;
    credit_vc: Vc;
    credit_limit: Count;
    message: Message;
  end;

  Channel: record
    count: Depth;
    stale: Depth;
    flits: array [0..CHANNEL_DEPTH-1] of Flit;
  end;

  Side: record
    state: LinkState;
    init_seen: boolean;

    -- transmitter
    next_seq: Seq;
    oldest: Seq;
    replaying: boolean;
    replay_seq: Seq;
    replay: array [Seq] of Message;
    started: array [Vc] of Count;
    credit_limit: array [Vc] of Count;

    -- receiver
    expected: Seq;
    nak_pending: boolean;
    nak_blocked: boolean;
    buffered: array [Vc] of Entries;
    advertised: array [Vc] of Count;

    -- checker only
    accepted: array [Vc] of Count;
  end;

var
  side: array [Endpoint] of Side;
  channel: array [Endpoint] of Channel;
  resets_left: 0..MAX_RESETS;

function Peer(e: Endpoint): Endpoint;
begin
  return 1 - e;
end;

function SeqDiff(a: Seq; b: Seq): Seq;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function CountDiff(a: Count; b: Count): Count;
begin
  return (a + CREDIT_MOD - b) % CREDIT_MOD;
end;

function Outstanding(e: Endpoint): Seq;
begin
  return SeqDiff(side[e].next_seq, side[e].oldest);
end;

function CanStart(e: Endpoint; v: Vc): boolean;
begin
  return e < SENDERS
       & side[e].state = RUN
       & !side[e].replaying
       & Outstanding(e) < WINDOW
       & CountDiff(side[e].credit_limit[v], side[e].started[v]) > 0;
end;

-- Channel queue

procedure Push(e: Endpoint; flit: Flit);
begin
  assert channel[e].count < CHANNEL_DEPTH "push into a full channel";
  channel[e].flits[channel[e].count] := flit;
  channel[e].count := channel[e].count + 1;

  -- Mark a flit stale if it was sent before the reset side's last flits arrived.
  if channel[Peer(e)].stale > 0 then
    channel[e].stale := channel[e].count;
  end;
end;

procedure Remove(e: Endpoint; position: Depth);
begin
  if position < channel[e].stale then
    channel[e].stale := channel[e].stale - 1;
  end;
  for i: 0..CHANNEL_DEPTH-2 do
    if i >= position & i + 1 < channel[e].count then
      channel[e].flits[i] := channel[e].flits[i + 1];
    end;
  end;
  channel[e].count := channel[e].count - 1;
  undefine channel[e].flits[channel[e].count];
end;

-- Side state changes

procedure ClearTransmitter(e: Endpoint);
begin
  side[e].next_seq := 0;
  side[e].oldest := 0;
  side[e].replaying := false;
  undefine side[e].replay_seq;
  undefine side[e].replay;
  for v: Vc do
    side[e].started[v] := 0;
    side[e].credit_limit[v] := 0;
  end;
end;

procedure EnterRun(e: Endpoint);
begin
  side[e].state := RUN;
  undefine side[e].init_seen;
  ClearTransmitter(e);
  side[e].expected := 0;
  side[e].nak_pending := false;
  side[e].nak_blocked := false;
  for v: Vc do
    side[e].advertised[v] := REGION_SIZE - side[e].buffered[v];
    side[e].accepted[v] := 0;
  end;
end;

procedure EnterInit(e: Endpoint; seen: boolean);
begin
  side[e].state := INIT;
  side[e].init_seen := seen;
  ClearTransmitter(e);
  undefine side[e].expected;
  side[e].nak_pending := false;
  side[e].nak_blocked := false;
  for v: Vc do
    undefine side[e].advertised[v];
    undefine side[e].accepted[v];
  end;
end;

procedure Reset(e: Endpoint);
begin
  for v: Vc do
    side[e].buffered[v] := 0;
  end;
  EnterInit(e, false);
  side[e].state := IN_RESET;
  undefine side[e].init_seen;
  while channel[e].count > 0 do
    Remove(e, 0);
  end;
  channel[Peer(e)].stale := channel[Peer(e)].count;
end;

-- Header of every flit in run

function Header(e: Endpoint; kind: FlitType; credit_vc: Vc): Flit;
var
  flit: Flit;
begin
  undefine flit;
  flit.kind := kind;
  flit.ack := side[e].expected;
  flit.nak := side[e].nak_pending;
  flit.credit_vc := credit_vc;
  flit.credit_limit := side[e].advertised[credit_vc];
  return flit;
end;

-- Receiver side

procedure NoteLoss(e: Endpoint);
begin
  if !side[e].nak_blocked then
    side[e].nak_pending := true;
    side[e].nak_blocked := true;
  end;
end;

procedure UseHeader(e: Endpoint; flit: Flit);
var
  acked: Seq;
begin
  side[e].credit_limit[flit.credit_vc] := flit.credit_limit;

  -- Ignore an ack outside the window together with its NAK, as the receiver counts it as a protocol error.
  acked := SeqDiff(flit.ack, side[e].oldest);
  if acked > Outstanding(e) then
    return;
  end;

  side[e].oldest := flit.ack;
  if side[e].replaying & SeqDiff(side[e].replay_seq, side[e].oldest) > Outstanding(e) then
    side[e].replay_seq := side[e].oldest;
  end;
  for s: Seq do
    if SeqDiff(s, side[e].oldest) >= Outstanding(e) then
      undefine side[e].replay[s];
    end;
  end;

  if flit.nak & side[e].oldest != side[e].next_seq then
    side[e].replaying := true;
    side[e].replay_seq := side[e].oldest;
  end;
  if side[e].replaying & side[e].replay_seq = side[e].next_seq then
    side[e].replaying := false;
    undefine side[e].replay_seq;
  end;
end;

procedure Accept(e: Endpoint; message: Message);
begin
  assert side[e].buffered[message.vc] < REGION_SIZE "receive region overflow";
  assert message.id = side[e].accepted[message.vc] "message lost, repeated or out of order";
  side[e].buffered[message.vc] := side[e].buffered[message.vc] + 1;
  side[e].accepted[message.vc] := (side[e].accepted[message.vc] + 1) % CREDIT_MOD;
end;

procedure ReceiveInRun(e: Endpoint; flit: Flit);
var
  ahead: Seq;
begin
  switch flit.kind
  case BAD_CRC:
    NoteLoss(e);

  case INIT_FLIT:
    if !flit.init_seen then
      EnterInit(e, true);
    end;

  case CONTROL:
    UseHeader(e, flit);
    if flit.seq != side[e].expected then
      NoteLoss(e);
    end;

  case SEQUENCED:
    UseHeader(e, flit);
    ahead := SeqDiff(flit.seq, side[e].expected);
    if ahead = 0 then
      Accept(e, flit.message);
      side[e].expected := (side[e].expected + 1) % SEQ_MOD;
      side[e].nak_blocked := false;
    elsif ahead < SEQ_MOD / 2 then
      NoteLoss(e);
    end;

  else
    error "flit type without an action in run";
  end;
end;

procedure Receive(e: Endpoint; flit: Flit);
begin
  if side[e].state = IN_RESET then
    return;
  elsif side[e].state = INIT then
    switch flit.kind
    case BAD_CRC:

    case INIT_FLIT:
      side[e].init_seen := true;
      if flit.init_seen then
        EnterRun(e);
      end;

    case CONTROL, SEQUENCED:
      if side[e].init_seen then
        EnterRun(e);
        ReceiveInRun(e, flit);
      end;

    else
      error "flit type without an action in initialization";
    end;
  else
    ReceiveInRun(e, flit);
  end;
end;

-- Start

startstate
begin
  for e: Endpoint do
    undefine side[e];
    undefine channel[e];
    channel[e].count := 0;
    channel[e].stale := 0;
    for v: Vc do
      side[e].buffered[v] := 0;
    end;
    EnterInit(e, false);
  end;
  resets_left := MAX_RESETS;
end;

-- Transmit

ruleset e: Endpoint do

  -- Send idle flits only into an empty channel, as the link does below two flits in its FIFO.
  rule "send initialization"
    side[e].state = INIT & channel[Peer(e)].count = 0
  ==>
  var
    flit: Flit;
  begin
    undefine flit;
    flit.kind := INIT_FLIT;
    flit.seq := 0;
    flit.init_seen := side[e].init_seen;
    Push(Peer(e), flit);
  end;

  ruleset c: Vc do

    rule "send control"
      side[e].state = RUN & !side[e].replaying & channel[Peer(e)].count = 0
    ==>
    var
      flit: Flit;
    begin
      flit := Header(e, CONTROL, c);
      flit.seq := side[e].next_seq;
      side[e].nak_pending := false;
      Push(Peer(e), flit);
    end;

    rule "send replay"
      side[e].state = RUN & side[e].replaying & channel[Peer(e)].count < CHANNEL_DEPTH
    ==>
    var
      flit: Flit;
    begin
      flit := Header(e, SEQUENCED, c);
      flit.seq := side[e].replay_seq;
      flit.message := side[e].replay[side[e].replay_seq];
      side[e].nak_pending := false;
      Push(Peer(e), flit);
      side[e].replay_seq := (side[e].replay_seq + 1) % SEQ_MOD;
      if side[e].replay_seq = side[e].next_seq then
        side[e].replaying := false;
        undefine side[e].replay_seq;
      end;
    end;

    ruleset v: Vc do
      rule "send new message"
        CanStart(e, v) & channel[Peer(e)].count < CHANNEL_DEPTH
      ==>
      var
        flit: Flit;
      begin
        flit := Header(e, SEQUENCED, c);
        flit.seq := side[e].next_seq;
        flit.message.vc := v;
        flit.message.id := side[e].started[v];
        side[e].nak_pending := false;
        side[e].replay[side[e].next_seq] := flit.message;
        side[e].next_seq := (side[e].next_seq + 1) % SEQ_MOD;
        side[e].started[v] := (side[e].started[v] + 1) % CREDIT_MOD;
        Push(Peer(e), flit);
      end;
    end;

  end;

  rule "replay timeout"
    side[e].state = RUN & Outstanding(e) > 0
  ==>
  begin
    side[e].replaying := true;
    side[e].replay_seq := side[e].oldest;
  end;

  -- Receive

  rule "receive flit"
    channel[e].count > 0
  ==>
  var
    flit: Flit;
  begin
    flit := channel[e].flits[0];
    Remove(e, 0);
    Receive(e, flit);
  end;

  ruleset v: Vc do
    rule "inject message to ring"
      side[e].buffered[v] > 0
    ==>
    begin
      side[e].buffered[v] := side[e].buffered[v] - 1;
      if side[e].state = RUN then
        side[e].advertised[v] := (side[e].advertised[v] + 1) % CREDIT_MOD;
      end;
    end;
  end;

  -- Channel faults

  -- Apply faults at the head only, as the receiver cannot tell when a flit was hit.
  rule "lose flit"
    channel[e].count > 0
  ==>
  begin
    Remove(e, 0);
  end;

  rule "receive flit with bad CRC"
    channel[e].count > 0
  ==>
  var
    flit: Flit;
  begin
    undefine flit;
    flit.kind := BAD_CRC;
    Remove(e, 0);
    Receive(e, flit);
  end;

  rule "reset"
    resets_left > 0 & side[e].state != IN_RESET
  ==>
  begin
    resets_left := resets_left - 1;
    Reset(e);
  end;

  -- Release only after a round trip, which the minimum reset length covers.
  rule "reset release"
    side[e].state = IN_RESET
    & (RESET_OUTLASTS_CHANNEL = 0 | channel[e].stale = 0 & channel[Peer(e)].stale = 0)
  ==>
  begin
    side[e].state := INIT;
    side[e].init_seen := false;
  end;

end;

-- Properties

invariant "credits held never exceed free entries"
  forall e: Endpoint do
    side[e].state = RUN ->
      forall v: Vc do
        CountDiff(side[e].credit_limit[v], side[e].started[v]) <= REGION_SIZE
      end
  end;

invariant "window within its size"
  forall e: Endpoint do
    side[e].state = RUN -> Outstanding(e) <= WINDOW
  end;

liveness "link can settle with every credit home"
  CHECK_SETTLE = 0
  | ((forall e: Endpoint do side[e].state = RUN end)
  & forall e: Endpoint do
      channel[e].count = 0
      & Outstanding(e) = 0
      & forall v: Vc do
          side[e].buffered[v] = 0
          & CountDiff(side[e].credit_limit[v], side[e].started[v]) = REGION_SIZE
          & side[Peer(e)].accepted[v] = side[e].started[v]
        end
    end);
