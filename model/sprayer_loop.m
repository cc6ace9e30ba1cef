-- Sprayer credit loop

-- One rule firing is one core clock cycle. Every register takes its next
-- value from the values at the start of the cycle; the rulesets choose the
-- inputs of the cycle (a new packet, each port's grant, and one event at one
-- port: a beat drained to the link, a class 0 return from the link, a class 1
-- start or a class 1 return). Sizes are scaled down: a unit stands for one beat of
-- the injection queue and 4 flits of the pool, so POOL 4 stands for 256 flits,
-- CLASS_MAX 3 for 224, INJ 2 for INJ_BEATS 8, GRANT_MAX 1 for 32 flits per grant,
-- ALLOT_MAX 2 for 64 unspent flits, and packets of 1 or 2 units for 2..8 beats.
-- eff is the weight alone: the depth factor (16 - q) only steers the choice
-- between eligible ports and is left out to keep the state space small.

const
  PORTS: 2;
  DESTS: 2;
  POOL: 4;
  CLASS_MAX: 3;
  INJ: 2;
  MAXLEN: 2;
  GRANT_MAX: 1;
  ALLOT_MAX: 2;
  DELAY: 2;  -- 1 or 2
  DMAX: 8;

  -- two owners of the pool: the sprayer debits its own class 0 count while
  -- the port debits class 1, each seeing the other's count DELAY cycles late
  BUG: false;

type
  PortId: 0..PORTS-1;
  DestId: 0..DESTS-1;
  Units: 0..POOL;
  Allot: 0..ALLOT_MAX;
  Room: 0..INJ;
  Length: 1..MAXLEN;
  Stage: 0..1;
  Deficit: -DMAX..DMAX;
  Weight: 0..2;
  Event: enum {NOTHING, DRAIN, BACK, START1, RETURN1};

  Transfer: record
    valid: boolean;
    port: PortId;
    len: Length;
  end;

var
  -- port side
  use0: array [PortId] of Units;
  use1: array [PortId] of Units;
  unspent: array [PortId] of Allot;
  queue: array [PortId] of Room;
  far0: array [PortId] of Units;
  picked0: array [PortId] of Units;

  -- registered crossings, stage DELAY-1 is seen by the receiving side and
  -- stage 1 stays at reset when DELAY is 1
  grantPipe: array [PortId] of array [Stage] of 0..GRANT_MAX;
  creditPipe: array [PortId] of array [Stage] of 0..1;
  returnPipe: array [PortId] of array [Stage] of 0..1;
  use0Pipe: array [PortId] of array [Stage] of Units;
  use1Pipe: array [PortId] of array [Stage] of Units;
  injPipe: array [Stage] of Transfer;

  -- sprayer tables
  allot: array [PortId] of Allot;
  room: array [PortId] of Room;
  deficit: array [PortId] of Deficit;
  own0: array [PortId] of Units;

  -- packet at the head of s_axis and the registered check
  pending: boolean;
  pendingLen: Length;
  pendingDest: DestId;
  checked: boolean;
  eligible: array [PortId] of boolean;
  cand: array [PortId] of Deficit;
  sum: 0..2 * DMAX;

function weight(d: DestId; p: PortId): Weight;
begin
  -- destination 1 is reached through port 0 only
  if d = 1 & p = 1 then return 0; else return d + 1; endif;
end;

function canPick(p: PortId; n: Length; w: Weight): boolean;
begin
  if BUG then
    return w != 0 & room[p] >= n
      & POOL - own0[p] - use1Pipe[p][DELAY-1] >= n & own0[p] + n <= CLASS_MAX;
  else
    return w != 0 & room[p] >= n & allot[p] >= n;
  endif;
end;

function grantsInFlight(p: PortId): 0..DELAY * GRANT_MAX;
var s: 0..DELAY * GRANT_MAX;
begin
  s := 0;
  for i: Stage do s := s + grantPipe[p][i]; endfor;
  return s;
end;

function spendInFlight(p: PortId): 0..DELAY * MAXLEN;
var s: 0..DELAY * MAXLEN;
begin
  s := 0;
  for i: Stage do
    if injPipe[i].valid & injPipe[i].port = p then s := s + injPipe[i].len; endif;
  endfor;
  return s;
end;

startstate "reset"
  undefine injPipe;
  undefine pendingLen;
  undefine pendingDest;
  undefine eligible;
  undefine cand;
  undefine sum;
  for p: PortId do
    use0[p] := 0;
    use1[p] := 0;
    unspent[p] := 0;
    queue[p] := 0;
    far0[p] := 0;
    picked0[p] := 0;
    for i: Stage do
      grantPipe[p][i] := 0;
      creditPipe[p][i] := 0;
      returnPipe[p][i] := 0;
      use0Pipe[p][i] := 0;
      use1Pipe[p][i] := 0;
    endfor;
    allot[p] := 0;
    room[p] := INJ;
    deficit[p] := 0;
    own0[p] := 0;
  endfor;
  for i: Stage do injPipe[i].valid := false; endfor;
  pending := false;
  checked := false;
endstartstate;

ruleset arrive: 0..MAXLEN; dest: DestId; g0: 0..GRANT_MAX; g1: 0..GRANT_MAX;
        event: Event; at: PortId do
rule "clock"
  (arrive = 0 -> dest = 0) & (arrive > 0 -> !pending)
  & (event = NOTHING -> at = 0)
  & (event = DRAIN -> queue[at] > 0)
  & (event = BACK -> far0[at] > 0)
  & (event = RETURN1 -> use1[at] > 0)
  & (event = START1 -> use1[at] < CLASS_MAX)
  & (BUG -> g0 = 0 & g1 = 0)
  & (g0 > 0 -> use0[0] + g0 <= CLASS_MAX & unspent[0] + g0 <= ALLOT_MAX)
  & (g1 > 0 -> use0[1] + g1 <= CLASS_MAX & unspent[1] + g1 <= ALLOT_MAX)
==>
var
  grant: array [PortId] of 0..GRANT_MAX;
  drain: array [PortId] of boolean;
  back: array [PortId] of boolean;
  start1: 0..1;
  free: -POOL..POOL;
  pick: PortId;
  found: boolean;
  total: 0..2 * DMAX;
  inj: Transfer;
  w: Weight;
  nextAllot: array [PortId] of -MAXLEN..ALLOT_MAX + GRANT_MAX;
begin
  grant[0] := g0;
  grant[1] := g1;
  for p: PortId do
    drain[p] := event = DRAIN & at = p;
    back[p] := event = BACK & at = p;
  endfor;

  -- pick cycle: the check of the previous cycle decides
  inj.valid := false;
  for p: PortId do nextAllot[p] := allot[p]; endfor;
  if checked then
    found := false;
    undefine pick;
    for p: PortId do
      if eligible[p] & (!found | cand[p] > cand[pick]) then
        pick := p;
        found := true;
      endif;
    endfor;
    assert found "check registered with no eligible port";
    for p: PortId do
      if eligible[p] then deficit[p] := cand[p]; endif;
    endfor;
    assert cand[pick] - sum >= -DMAX "deficit out of range";
    deficit[pick] := cand[pick] - sum;
    if BUG then
      own0[pick] := own0[pick] + pendingLen;
    else
      assert allot[pick] >= pendingLen "allotment spent beyond the grant";
      nextAllot[pick] := allot[pick] - pendingLen;
    endif;
    assert room[pick] >= pendingLen "injection queue overrun";
    room[pick] := room[pick] - pendingLen;
    picked0[pick] := picked0[pick] + pendingLen;
    inj.valid := true;
    inj.port := pick;
    inj.len := pendingLen;
    checked := false;
    pending := false;
    undefine pendingLen;
    undefine pendingDest;
    undefine eligible;
    undefine cand;
    undefine sum;

  -- check cycle
  elsif pending then
    total := 0;
    found := false;
    for p: PortId do
      w := weight(pendingDest, p);
      eligible[p] := canPick(p, pendingLen, w);
      if eligible[p] then
        found := true;
        assert deficit[p] + w <= DMAX "deficit out of range";
        cand[p] := deficit[p] + w;
        total := total + w;
      else
        undefine cand[p];
      endif;
    endfor;
    if found then
      checked := true;
      sum := total;
    else
      undefine eligible;
      undefine cand;
    endif;
  endif;

  -- new packet on s_axis
  if arrive > 0 then
    pending := true;
    pendingLen := arrive;
    pendingDest := dest;
  endif;

  -- sprayer side of the crossings
  for p: PortId do
    nextAllot[p] := nextAllot[p] + grantPipe[p][DELAY-1];
    assert nextAllot[p] >= 0 "allotment negative";
    assert nextAllot[p] <= ALLOT_MAX "allotment above its maximum";
    allot[p] := nextAllot[p];
    room[p] := room[p] + creditPipe[p][DELAY-1];
    own0[p] := own0[p] - returnPipe[p][DELAY-1];
  endfor;

  -- port side: arrival of picked packets
  if injPipe[DELAY-1].valid then
    queue[injPipe[DELAY-1].port] := queue[injPipe[DELAY-1].port] + injPipe[DELAY-1].len;
    if !BUG then
      unspent[injPipe[DELAY-1].port] := unspent[injPipe[DELAY-1].port] - injPipe[DELAY-1].len;
    endif;
  endif;

  -- port side: one owner of the pool moves free flits into either class
  for p: PortId do
    if event = START1 & at = p then start1 := 1; else start1 := 0; endif;
    if BUG then
      free := POOL - use0Pipe[p][DELAY-1] - use1[p];
    else
      free := POOL - use0[p] - use1[p];
    endif;
    if grant[p] + start1 > free then
      grant[p] := 0;
      if start1 > free then start1 := 0; endif;
    endif;
    use0[p] := use0[p] + grant[p];
    unspent[p] := unspent[p] + grant[p];
    if start1 = 1 then use1[p] := use1[p] + 1; endif;
    if event = RETURN1 & at = p then use1[p] := use1[p] - 1; endif;
    if drain[p] then
      queue[p] := queue[p] - 1;
      far0[p] := far0[p] + 1;
    endif;
    if back[p] then
      far0[p] := far0[p] - 1;
      picked0[p] := picked0[p] - 1;
      if !BUG then use0[p] := use0[p] - 1; endif;
    endif;

    -- shift the crossings by one stage
    if DELAY = 2 then
      grantPipe[p][1] := grantPipe[p][0];
      creditPipe[p][1] := creditPipe[p][0];
      returnPipe[p][1] := returnPipe[p][0];
      use0Pipe[p][1] := use0Pipe[p][0];
      use1Pipe[p][1] := use1Pipe[p][0];
    endif;
    grantPipe[p][0] := grant[p];
    if drain[p] then creditPipe[p][0] := 1; else creditPipe[p][0] := 0; endif;
    if BUG then
      if back[p] then returnPipe[p][0] := 1; else returnPipe[p][0] := 0; endif;
      use0Pipe[p][0] := own0[p];
      use1Pipe[p][0] := use1[p];
    endif;
  endfor;
  if DELAY = 2 then injPipe[1] := injPipe[0]; endif;
  injPipe[0] := inj;
  if !inj.valid then undefine injPipe[0].port; undefine injPipe[0].len; endif;
endrule;
endruleset;

-- safety
invariant "pool never over-committed"
  forall p: PortId do picked0[p] + use1[p] <= POOL end;

invariant "port owns every class 0 flit it let go"
  BUG | forall p: PortId do use0[p] + use1[p] <= POOL & picked0[p] <= use0[p] end;

invariant "no grant lost"
  BUG | forall p: PortId do
    unspent[p] = allot[p] + grantsInFlight(p) + spendInFlight(p)
  end;

-- progress: a waiting packet is always picked in the end
liveness "every packet is picked"
  !pending;
