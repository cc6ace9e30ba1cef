-- Link credit protocol

-- Node A sends class 0 packets to C through relay R. Link AR carries them in
-- class 0, link RC carries them in class 1 beside R's own class 0 packets, so
-- both classes share C's pool. The link start follows the port's credit unit.
-- The sizes are scaled down: POOL 4 stands for 256 flits, CLASS_MAX 3 for 224
-- (one largest packet kept for the other class), packets of 2 flits for
-- 8..32, totals mod 5 for mod 2^16 (the modulus must exceed POOL, as 2^16
-- exceeds 256), restart counts mod 4 for mod 8.

const
  POOL: 4;
  CLASS_MAX: 3;
  MAXLEN: 2;
  MOD: 5;
  QLEN: 2;
  NA: 1;
  NR: 2;
  NP: 3;
  NCOUNT: 4;
  FIELD_MAX: 8;
  MAXRESETS: 1;
  MAXFAULTS: 1;

  -- the lowest end that resets can hit (2: link RC only)
  RESET_FROM: 0;

  -- control flits carry the restart counts, and only a START(ack=1) that
  -- echoes the current count brings the link up (false: the ack bit alone)
  COUNTS: true;

  -- START reports the held count at the time it is sent instead of the held
  -- count plus the frees since the restart (must fail)
  HELD_AT_SEND: false;

type
  EndId: 0..3;
  ClassId: 0..1;
  PacketId: 0..NP-1;
  Count: 0..POOL;
  Total: 0..MOD-1;
  Field: 0..FIELD_MAX;
  RestartCount: 0..NCOUNT-1;
  Length: 1..MAXLEN;
  Remaining: 0..MAXLEN;
  Fill: 0..QLEN;
  SeqNo: -1..NP-1;
  LinkState: enum {RESET, SYNC, UP};
  Kind: enum {START, UPDATE, HEAD, BODY, PAD};
  Fate: enum {WAITING, MOVING, FINISHED};

  Word: record
    kind: Kind;
    cls: ClassId;
    pkt: PacketId;
    ack: boolean;
    f0: Field;
    f1: Field;
    own: RestartCount;
    echo: RestartCount;
  end;

  Channel: record
    n: Fill;
    w: array [0..QLEN-1] of Word;
  end;

  Stored: record
    kind: Kind;
    pkt: PacketId;
  end;

var
  -- links and their ends
  chan: array [EndId] of Channel;
  state: array [EndId] of LinkState;
  seen: array [EndId] of boolean;
  cleared: array [EndId] of boolean;
  count: array [EndId] of RestartCount;
  peerCount: array [EndId] of RestartCount;

  -- control flits due: a START, an UPDATE answer, a refresh after a loss
  startDue: array [EndId] of boolean;
  answer: array [EndId] of boolean;
  refresh: array [EndId] of boolean;

  -- sender side of ends 0 (A) and 2 (R)
  used: array [EndId] of array [ClassId] of Count;
  lastTotal: array [EndId] of array [ClassId] of Total;
  txLeft: array [EndId] of array [ClassId] of Remaining;
  txPacket: array [EndId] of array [ClassId] of PacketId;

  -- receiver side of ends 1 (R) and 3 (C); report is held plus frees since
  -- the restart, the value a START carries
  held: array [EndId] of array [ClassId] of Count;
  report: array [EndId] of array [ClassId] of Field;
  freed: array [EndId] of array [ClassId] of Total;
  sentTotal: array [EndId] of array [ClassId] of Total;
  rxLeft: array [EndId] of array [ClassId] of Remaining;
  rxPacket: array [EndId] of array [ClassId] of PacketId;
  cutPacket: array [EndId] of array [ClassId] of SeqNo;
  lastSeq: array [EndId] of array [ClassId] of SeqNo;

  -- relay buffer at R and the cut relay packet still to drain
  relay: array [0..CLASS_MAX-1] of Stored;
  relayCount: 0..CLASS_MAX;
  relayDrain: Remaining;

  -- sources and bookkeeping
  nextA: 0..NA;
  nextR: NA..NP;
  length: array [PacketId] of Length;
  fate: array [PacketId] of Fate;
  resets: 0..MAXRESETS;
  faults: 0..MAXFAULTS;

function peer(e: EndId): EndId;
begin
  if e % 2 = 0 then return e + 1; else return e - 1; endif;
end;

function isSender(e: EndId): boolean;
begin
  return e = 0 | e = 2;
end;

function hasCredit(e: EndId; c: ClassId; n: Length): boolean;
begin
  return POOL - used[e][0] - used[e][1] >= n & used[e][c] + n <= CLASS_MAX;
end;

function sending(e: EndId): boolean;
begin
  return state[e] = UP & !startDue[e];
end;

function controlIn(e: EndId): boolean;
begin
  return exists i: 0..QLEN-1 do
    i < chan[e].n & (chan[e].w[i].kind = START | chan[e].w[i].kind = UPDATE) end;
end;

procedure finish(p: PacketId);
begin
  assert fate[p] = MOVING "packet finished twice";
  fate[p] := FINISHED;
end;

procedure push(e: EndId; w: Word);
begin
  assert chan[e].n < QLEN "channel overflow";
  chan[e].w[chan[e].n] := w;
  chan[e].n := chan[e].n + 1;
end;

procedure pop(e: EndId);
begin
  for i: 0..QLEN-2 do
    if i + 1 < chan[e].n then chan[e].w[i] := chan[e].w[i + 1]; endif;
  endfor;
  chan[e].n := chan[e].n - 1;
  undefine chan[e].w[chan[e].n];
end;

procedure sendData(e: EndId; k: Kind; c: ClassId; p: PacketId);
var w: Word;
begin
  undefine w;
  w.kind := k;
  w.cls := c;
  w.pkt := p;
  push(e, w);
end;

procedure sendControl(e: EndId; k: Kind; a: boolean; v0: Field; v1: Field);
var w: Word;
begin
  undefine w;
  w.kind := k;
  w.ack := a;
  w.f0 := v0;
  w.f1 := v1;
  w.own := count[e];
  w.echo := peerCount[e];
  push(e, w);
end;

procedure store(e: EndId; c: ClassId; k: Kind; p: PacketId);
begin
  assert held[e][0] + held[e][1] < POOL "pool over-committed";
  assert held[e][c] < CLASS_MAX "class over-committed";
  held[e][c] := held[e][c] + 1;
  report[e][c] := report[e][c] + 1;
  if e = 1 then
    relay[relayCount].kind := k;
    relay[relayCount].pkt := p;
    relayCount := relayCount + 1;
  endif;
end;

procedure release(e: EndId; c: ClassId);
begin
  held[e][c] := held[e][c] - 1;
  freed[e][c] := (freed[e][c] + 1) % MOD;
end;

procedure popRelay();
begin
  for i: 0..CLASS_MAX-2 do
    if i + 1 < relayCount then relay[i] := relay[i + 1]; endif;
  endfor;
  relayCount := relayCount - 1;
  undefine relay[relayCount];
  release(1, 0);
end;

-- pad the open packets to their length, the rest of them is dropped later
procedure pad(e: EndId);
begin
  if !isSender(e) then
    for c: ClassId do
      if rxLeft[e][c] > 0 then
        cutPacket[e][c] := rxPacket[e][c];
      endif;
      while rxLeft[e][c] > 0 do
        store(e, c, PAD, rxPacket[e][c]);
        rxLeft[e][c] := rxLeft[e][c] - 1;
      end;
      undefine rxPacket[e][c];
    endfor;
  endif;
end;

-- restart one end: new count, totals from zero, started packets discarded
procedure restart(e: EndId);
begin
  if COUNTS then count[e] := (count[e] + 1) % NCOUNT; endif;
  answer[e] := false;
  refresh[e] := false;
  if isSender(e) then
    for c: ClassId do
      if e = 2 & c = 1 then relayDrain := relayDrain + txLeft[e][c]; endif;
      txLeft[e][c] := 0;
      undefine txPacket[e][c];
    endfor;
  else
    for c: ClassId do
      report[e][c] := held[e][c];
      freed[e][c] := 0;
      sentTotal[e][c] := 0;
    endfor;
  endif;
end;

procedure applyStart(e: EndId; w: Word);
begin
  seen[e] := true;
  peerCount[e] := w.own;
  startDue[e] := true;
  if isSender(e) then
    used[e][0] := w.f0;
    used[e][1] := w.f1;
    lastTotal[e][0] := 0;
    lastTotal[e][1] := 0;
  endif;
end;

procedure takeStart(e: EndId; w: Word);
var fresh: boolean;
begin
  fresh := COUNTS & w.own != peerCount[e];
  if !w.ack | !seen[e] | fresh then pad(e); endif;
  if state[e] = UP & (!w.ack | fresh) then
    restart(e);
    state[e] := SYNC;
    applyStart(e, w);
  elsif state[e] = UP then
    answer[e] := true;
  else
    applyStart(e, w);
    if w.ack & (!COUNTS | w.echo = count[e]) then state[e] := UP; endif;
  endif;
end;

procedure takeUpdate(e: EndId; w: Word);
var d: Total;
begin
  if state[e] = SYNC & seen[e] then
    -- the answer to this end's START was lost: ask again with ack clear
    seen[e] := false;
    startDue[e] := true;
  elsif state[e] = UP & isSender(e) then
    d := (w.f0 + MOD - lastTotal[e][0]) % MOD;
    assert d <= used[e][0] "class 0 credit returned that was never used";
    used[e][0] := used[e][0] - d;
    lastTotal[e][0] := w.f0;
    d := (w.f1 + MOD - lastTotal[e][1]) % MOD;
    assert d <= used[e][1] "class 1 credit returned that was never used";
    used[e][1] := used[e][1] - d;
    lastTotal[e][1] := w.f1;
  endif;
end;

-- a body word with no open packet is dropped and frees its credit at once
procedure dropWord(e: EndId; c: ClassId);
begin
  freed[e][c] := (freed[e][c] + 1) % MOD;
  report[e][c] := report[e][c] + 1;
end;

procedure takeData(e: EndId; w: Word);
var c: ClassId;
begin
  c := w.cls;
  assert e = 3 | c = 0 "class 1 word on link AR";
  if w.kind = HEAD then
    assert rxLeft[e][c] = 0 "head while a packet of its class is open";
    assert w.pkt > lastSeq[e][c] "packet duplicated or out of order";
    lastSeq[e][c] := w.pkt;
    store(e, c, HEAD, w.pkt);
    rxLeft[e][c] := length[w.pkt] - 1;
    if rxLeft[e][c] > 0 then rxPacket[e][c] := w.pkt; endif;
    if e = 3 then finish(w.pkt); endif;
  elsif rxLeft[e][c] = 0 then
    assert w.pkt = cutPacket[e][c] "body word without an open or cut packet";
    dropWord(e, c);
  else
    assert w.pkt = rxPacket[e][c] "body word of another packet";
    assert w.kind = BODY | e = 3 "padded word on link AR";
    store(e, c, w.kind, w.pkt);
    rxLeft[e][c] := rxLeft[e][c] - 1;
    if rxLeft[e][c] = 0 then undefine rxPacket[e][c]; endif;
  endif;
end;

startstate "link up"
  undefine chan;
  undefine txPacket;
  undefine rxPacket;
  undefine relay;
  for e: EndId do
    chan[e].n := 0;
    state[e] := UP;
    seen[e] := true;
    cleared[e] := false;
    count[e] := 0;
    peerCount[e] := 0;
    startDue[e] := false;
    answer[e] := false;
    refresh[e] := false;
    for c: ClassId do
      used[e][c] := 0;
      lastTotal[e][c] := 0;
      txLeft[e][c] := 0;
      held[e][c] := 0;
      report[e][c] := 0;
      freed[e][c] := 0;
      sentTotal[e][c] := 0;
      rxLeft[e][c] := 0;
      cutPacket[e][c] := -1;
      lastSeq[e][c] := -1;
    endfor;
  endfor;
  relayCount := 0;
  relayDrain := 0;
  nextA := 0;
  nextR := NA;
  for p: PacketId do length[p] := MAXLEN; endfor;
  for p: PacketId do fate[p] := WAITING; endfor;
  resets := 0;
  faults := 0;
endstartstate;

-- sources
rule "A starts a packet"
  sending(0) & nextA < NA & txLeft[0][0] = 0 & chan[0].n < QLEN
  & hasCredit(0, 0, length[nextA])
==>
begin
  sendData(0, HEAD, 0, nextA);
  used[0][0] := used[0][0] + length[nextA];
  fate[nextA] := MOVING;
  txLeft[0][0] := length[nextA] - 1;
  if txLeft[0][0] > 0 then txPacket[0][0] := nextA; endif;
  nextA := nextA + 1;
endrule;

rule "R starts a local packet"
  sending(2) & nextR < NP & txLeft[2][0] = 0 & chan[2].n < QLEN
  & hasCredit(2, 0, length[nextR])
==>
begin
  sendData(2, HEAD, 0, nextR);
  used[2][0] := used[2][0] + length[nextR];
  fate[nextR] := MOVING;
  txLeft[2][0] := length[nextR] - 1;
  if txLeft[2][0] > 0 then txPacket[2][0] := nextR; endif;
  if nextR < NP then nextR := nextR + 1; endif;
endrule;

ruleset e: EndId do
rule "continue a local packet"
  (e = 0 | e = 2) & sending(e) & txLeft[e][0] > 0 & chan[e].n < QLEN
==>
begin
  sendData(e, BODY, 0, txPacket[e][0]);
  txLeft[e][0] := txLeft[e][0] - 1;
  if txLeft[e][0] = 0 then undefine txPacket[e][0]; endif;
endrule;
endruleset;

-- relay at R
rule "R starts a relay"
  sending(2) & txLeft[2][1] = 0 & relayDrain = 0 & relayCount > 0
  & relay[0].kind = HEAD & chan[2].n < QLEN
  & hasCredit(2, 1, length[relay[0].pkt])
==>
var p: PacketId;
begin
  p := relay[0].pkt;
  sendData(2, HEAD, 1, p);
  used[2][1] := used[2][1] + length[p];
  txLeft[2][1] := length[p] - 1;
  if txLeft[2][1] > 0 then txPacket[2][1] := p; endif;
  popRelay();
endrule;

rule "R continues a relay"
  sending(2) & txLeft[2][1] > 0 & relayCount > 0 & chan[2].n < QLEN
==>
begin
  assert relay[0].kind != HEAD & relay[0].pkt = txPacket[2][1] "relay runs into another packet";
  sendData(2, relay[0].kind, 1, relay[0].pkt);
  txLeft[2][1] := txLeft[2][1] - 1;
  if txLeft[2][1] = 0 then undefine txPacket[2][1]; endif;
  popRelay();
endrule;

rule "R drains a cut relay"
  relayDrain > 0 & relayCount > 0
==>
begin
  assert relay[0].kind != HEAD "cut relay drain meets a new head";
  relayDrain := relayDrain - 1;
  popRelay();
endrule;

-- a relay head that finds link RC not up is dropped with the rest of its packet
rule "R drops a relay while link RC is not up"
  state[2] != UP & txLeft[2][1] = 0 & relayDrain = 0 & relayCount > 0
  & relay[0].kind = HEAD
==>
var p: PacketId;
begin
  p := relay[0].pkt;
  relayDrain := length[p] - 1;
  finish(p);
  popRelay();
endrule;

-- ejection at C
ruleset c: ClassId do
rule "C frees a flit"
  held[3][c] > 0
==>
begin
  release(3, c);
endrule;
endruleset;

-- control flits; a START is repeated at any time in SYNC
ruleset e: EndId do
rule "send START"
  (state[e] = SYNC | (state[e] = UP & startDue[e])) & chan[e].n < QLEN & !controlIn(e)
==>
begin
  startDue[e] := false;
  if isSender(e) then
    sendControl(e, START, seen[e], 0, 0);
  elsif HELD_AT_SEND then
    sendControl(e, START, seen[e], held[e][0], held[e][1]);
  else
    sendControl(e, START, seen[e], report[e][0], report[e][1]);
  endif;
endrule;

rule "send UPDATE"
  state[e] = UP & !startDue[e] & chan[e].n < QLEN & !controlIn(e)
  & (answer[e] | refresh[e] | freed[e][0] != sentTotal[e][0] | freed[e][1] != sentTotal[e][1])
==>
begin
  answer[e] := false;
  refresh[e] := false;
  if isSender(e) then
    sendControl(e, UPDATE, false, 0, 0);
  else
    sendControl(e, UPDATE, false, freed[e][0], freed[e][1]);
    sentTotal[e][0] := freed[e][0];
    sentTotal[e][1] := freed[e][1];
  endif;
endrule;
endruleset;

-- delivery and loss
ruleset e: EndId do
rule "deliver a word"
  chan[peer(e)].n > 0
==>
var w: Word;
begin
  w := chan[peer(e)].w[0];
  pop(peer(e));
  if w.kind = START then
    if state[e] != RESET then takeStart(e, w); endif;
  elsif w.kind = UPDATE then
    if state[e] != RESET then takeUpdate(e, w); endif;
  elsif cleared[e] then
    -- the receive FIFO is held cleared, later words of this packet are dropped
    if w.kind = HEAD then finish(w.pkt); endif;
    cutPacket[e][w.cls] := w.pkt;
  else
    takeData(e, w);
  endif;
endrule;

rule "corrupt a control flit"
  faults < MAXFAULTS & chan[e].n > 0
  & (chan[e].w[0].kind = START | chan[e].w[0].kind = UPDATE)
==>
begin
  faults := faults + 1;
  refresh[e] := true;
  pop(e);
endrule;
endruleset;

rule "bad header CRC on link AR"
  faults < MAXFAULTS & chan[0].n > 0 & chan[0].w[0].kind = HEAD & !cleared[1]
==>
var p: PacketId;
begin
  faults := faults + 1;
  p := chan[0].w[0].pkt;
  pop(0);
  assert rxLeft[1][0] = 0 "head while a packet of its class is open";
  cutPacket[1][0] := p;
  dropWord(1, 0);
  finish(p);
endrule;

-- Resets; the last k words of the end's own transmit FIFO are lost. A receive
-- reset also clears the receive FIFO until the end leaves RESET and pads the
-- open packets; a transmit reset alone keeps receiving data.
ruleset e: EndId; k: 0..QLEN; rx: boolean do
rule "reset one end"
  resets < MAXRESETS & e >= RESET_FROM & k <= chan[e].n & (rx | !isSender(e))
==>
begin
  resets := resets + 1;
  for i: 0..QLEN-1 do
    if i < k then
      if chan[e].w[chan[e].n - 1].kind = HEAD then
        finish(chan[e].w[chan[e].n - 1].pkt);
      endif;
      chan[e].n := chan[e].n - 1;
      undefine chan[e].w[chan[e].n];
    endif;
  endfor;
  if state[e] != RESET then restart(e); endif;
  state[e] := RESET;
  seen[e] := false;
  startDue[e] := false;
  if rx then
    cleared[e] := true;
    pad(e);
  endif;
endrule;
endruleset;

-- the reset ends at any time
ruleset e: EndId do
rule "leave RESET"
  state[e] = RESET
==>
begin
  state[e] := SYNC;
  cleared[e] := false;
  startDue[e] := true;
endrule;
endruleset;

-- safety
invariant "pool never over-committed"
  forall e: EndId do held[e][0] + held[e][1] <= POOL end;

invariant "class never over its maximum"
  forall e: EndId do forall c: ClassId do held[e][c] <= CLASS_MAX end end;

invariant "credits conserved on a quiet link"
  forall t: EndId do
    (t = 0 | t = 2) & state[t] = UP & state[t + 1] = UP
    & !startDue[t] & !startDue[t + 1]
    & chan[t].n = 0 & chan[t + 1].n = 0
    & txLeft[t][0] = 0 & txLeft[t][1] = 0
    & lastTotal[t][0] = freed[t + 1][0] & lastTotal[t][1] = freed[t + 1][1]
    ->
    used[t][0] = held[t + 1][0] & used[t][1] = held[t + 1][1]
  end;

function quiet(): boolean;
begin
  return (forall p: PacketId do fate[p] = FINISHED end)
  & (forall e: EndId do
       chan[e].n = 0 & state[e] = UP & !startDue[e]
       & used[e][0] = 0 & used[e][1] = 0 & held[e][0] = 0 & held[e][1] = 0
     end)
  & relayCount = 0 & relayDrain = 0;
end;

-- the end state is the only one allowed to have nothing left to do
rule "stay quiet"
  quiet()
==>
begin
endrule;

-- progress: every packet is delivered or dropped, and all credits come home
liveness "all packets finished and credits home"
  quiet();
