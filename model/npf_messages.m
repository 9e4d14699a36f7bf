-- traversal unit, one slice and node cache as message-passing agents
-- each ray has its own stack macro row set and its own line bank

const
  RAYS: 2;
  DEPTH: 2;
  SLOTS: 2;
  RECORDS: 2;
  DISTANCE: 2;
  EAST: 3;

type
  Ray: 0..RAYS-1;
  Index: 0..DEPTH-1;
  Depth: 0..DEPTH;
  Slot: 0..SLOTS-1;
  RecNum: 0..RECORDS-1;
  NodeId: enum { Other, Marked };
  Limit: 1..RECORDS;

  RecState: enum { Requested, Held };
  LineRecord: record
    valid: boolean;
    state: RecState;
    index: Index;
    slot: Slot;
    popped: boolean;
  end;

  PendState: enum { Idle, NeedsDemand, Waiting, Ready };
  PendEntry: record
    state: PendState;
    entry: NodeId;
    rec: RecNum;
  end;

  MsgKind: enum { Push, Pop, Token };
  EastMsg: record
    kind: MsgKind;
    ray: Ray;
    id: NodeId;
  end;

  LineMsg: record
    ray: Ray;
    entry: NodeId;
    data: NodeId;
  end;

  TagState: enum { Free, InFlight };
  Tag: record
    state: TagState;
    id: NodeId;
  end;

var
  -- traversal unit
  tuStack: array[Ray] of array[Index] of NodeId;
  tuDepth: array[Ray] of Depth;
  tuWait: array[Ray] of boolean;
  tuExpect: array[Ray] of NodeId;

  -- channels
  east: array[0..EAST-1] of EastMsg;
  eastCount: 0..EAST;
  lineOut: array[Ray] of LineMsg;
  lineCount: 0..RAYS;
  tokenSent: boolean;

  -- configuration
  limit: Limit;

  -- slice
  stack: array[Ray] of array[Index] of NodeId;
  depth: array[Ray] of Depth;
  recs: array[Ray] of array[RecNum] of LineRecord;
  pend: array[Ray] of PendEntry;
  replayed: Ray;
  passed: array[Ray] of 0..RAYS-1;
  bank: array[Ray] of array[Slot] of NodeId;

  -- requests queued at the top or taken by the node cache, by tag
  tags: array[Ray] of array[Slot] of Tag;


-- marked id

function IdInUse(n: NodeId): boolean;
begin
  for r: Ray do
    for i: Index do
      if !isundefined(tuStack[r][i]) & tuStack[r][i] = n then return true; end;
      if !isundefined(stack[r][i]) & stack[r][i] = n then return true; end;
    end;
    if !isundefined(tuExpect[r]) & tuExpect[r] = n then return true; end;
    if !isundefined(pend[r].entry) & pend[r].entry = n then return true; end;
    for s: Slot do
      if !isundefined(bank[r][s]) & bank[r][s] = n then return true; end;
      if !isundefined(tags[r][s].id) & tags[r][s].id = n then return true; end;
    end;
  end;
  for k := 0 to EAST-1 do
    if k < eastCount & !isundefined(east[k].id) & east[k].id = n then return true; end;
  end;
  for k := 0 to RAYS-1 do
    if k < lineCount & (lineOut[k].entry = n | lineOut[k].data = n) then return true; end;
  end;
  return false;
end;


-- channel helpers

procedure EastPush(kind: MsgKind; r: Ray; id: NodeId);
begin
  assert eastCount < EAST "east channel overflow";
  east[eastCount].kind := kind;
  east[eastCount].ray := r;
  if isundefined(id) then undefine east[eastCount].id; else east[eastCount].id := id; end;
  eastCount := eastCount + 1;
end;

procedure EastShift();
begin
  for k := 0 to EAST-2 do
    east[k] := east[k+1];
  end;
  undefine east[EAST-1];
  eastCount := eastCount - 1;
end;

procedure SendLine(r: Ray; entry: NodeId; data: NodeId);
begin
  assert lineCount < RAYS "line channel overflow";
  lineOut[lineCount].ray := r;
  lineOut[lineCount].entry := entry;
  lineOut[lineCount].data := data;
  lineCount := lineCount + 1;
end;


-- records

function CreditsInUse(r: Ray): 0..RECORDS;
var n: 0..RECORDS;
begin
  n := 0;
  for k: RecNum do
    if recs[r][k].valid then n := n + 1; end;
  end;
  return n;
end;

function FreeRecord(r: Ray): RecNum;
begin
  for k: RecNum do
    if !recs[r][k].valid then return k; end;
  end;
  error "no free record";
end;

function SlotFree(r: Ray; s: Slot): boolean;
begin
  for k: RecNum do
    if recs[r][k].valid & recs[r][k].slot = s then return false; end;
  end;
  return true;
end;

function FirstFreeSlot(r: Ray): Slot;
begin
  for s: Slot do
    if SlotFree(r, s) then return s; end;
  end;
  error "bank overflow";
end;

-- the line record of a pop: at stack index i and not popped
function MatchPop(r: Ray; i: Index): 0..RECORDS;
begin
  for k: RecNum do
    if recs[r][k].valid & !recs[r][k].popped & recs[r][k].index = i then return k; end;
  end;
  return RECORDS;
end;

-- deepest held, not popped record below index top (top = DEPTH for any)
function DeepestHeld(r: Ray; top: Depth): 0..RECORDS;
var best: 0..RECORDS;
begin
  best := RECORDS;
  for k: RecNum do
    if recs[r][k].valid & !recs[r][k].popped & recs[r][k].state = Held & recs[r][k].index < top then
      if best = RECORDS then
        best := k;
      elsif recs[r][k].index < recs[r][best].index then
        best := k;
      end;
    end;
  end;
  return best;
end;

-- topmost index within the scan distance that has no unpopped record
function Candidate(r: Ray): 0..DEPTH;
begin
  for i := DEPTH-1 to 0 by -1 do
    if i < depth[r] & i + DISTANCE >= depth[r] & MatchPop(r, i) = RECORDS then
      return i;
    end;
  end;
  return DEPTH;
end;

-- next ready pending pop after the one replayed last, in rotation
function NextReady(): 0..RAYS;
var r: Ray;
begin
  for n := 1 to RAYS do
    r := (replayed + n) % RAYS;
    if pend[r].state = Ready then return r; end;
  end;
  return RAYS;
end;

procedure Release(r: Ray; k: RecNum);
begin
  undefine bank[r][recs[r][k].slot];
  undefine recs[r][k];
  recs[r][k].valid := false;
end;

procedure Request(r: Ray; s: Slot; id: NodeId);
begin
  assert tags[r][s].state = Free "request with a tag still outstanding";
  tags[r][s].state := InFlight;
  tags[r][s].id := id;
end;

ruleset c: Limit do
startstate "reset"
begin
  undefine tuStack;
  undefine tuExpect;
  undefine east;
  undefine lineOut;
  undefine stack;
  undefine recs;
  undefine pend;
  undefine bank;
  undefine tags;
  for r: Ray do
    tuDepth[r] := 0;
    tuWait[r] := false;
    depth[r] := 0;
    pend[r].state := Idle;
    passed[r] := 0;
    for k: RecNum do recs[r][k].valid := false; end;
    for s: Slot do tags[r][s].state := Free; end;
  end;
  replayed := RAYS - 1;
  eastCount := 0;
  lineCount := 0;
  tokenSent := false;
  limit := c;
end;
endruleset;


-- traversal unit

-- one pushed entry at a time may carry the marked node id, so that any mix-up of
-- two entries shows up in some run with one of them marked
ruleset r: Ray; mark: boolean do
  rule "tu push"
    tuDepth[r] < DEPTH & eastCount < EAST & (mark -> !IdInUse(Marked))
  ==>
  var id: NodeId;
  begin
    id := (mark ? Marked : Other);
    tuStack[r][tuDepth[r]] := id;
    tuDepth[r] := tuDepth[r] + 1;
    EastPush(Push, r, id);
  end;
endruleset;

ruleset r: Ray do
  rule "tu pop"
    tuDepth[r] > 0 & !tuWait[r] & eastCount < EAST
  ==>
  var none: NodeId;
  begin
    undefine none;
    tuDepth[r] := tuDepth[r] - 1;
    tuExpect[r] := tuStack[r][tuDepth[r]];
    undefine tuStack[r][tuDepth[r]];
    tuWait[r] := true;
    EastPush(Pop, r, none);
  end;
endruleset;

rule "tu line"
  lineCount > 0
==>
var r: Ray;
begin
  r := lineOut[0].ray;
  assert tuWait[r] "line for a ray with no pop outstanding";
  assert lineOut[0].entry = tuExpect[r] "line out of pop order";
  assert lineOut[0].data = lineOut[0].entry "line data is not the entry's node";
  tuWait[r] := false;
  undefine tuExpect[r];
  for k := 0 to RAYS-2 do
    lineOut[k] := lineOut[k+1];
  end;
  undefine lineOut[RAYS-1];
  lineCount := lineCount - 1;
end;


-- register writes

ruleset c: Limit do
  rule "write credit limit"
    limit != c
  ==>
  begin
    limit := c;
  end;
endruleset;

-- replay token from the top

rule "replay token"
  !tokenSent & eastCount < EAST & exists r: Ray do pend[r].state = Ready end
==>
var none: NodeId;
begin
  undefine none;
  EastPush(Token, 0, none);
  tokenSent := true;
end;


-- slice: east messages in acceptance order

rule "slice push"
  eastCount > 0 & east[0].kind = Push
==>
var r: Ray;
begin
  r := east[0].ray;
  assert depth[r] < DEPTH "push to a full stack";
  stack[r][depth[r]] := east[0].id;
  depth[r] := depth[r] + 1;
  EastShift();
end;

rule "slice pop"
  eastCount > 0 & east[0].kind = Pop
==>
var r: Ray; i: Index; k: 0..RECORDS;
begin
  r := east[0].ray;
  assert depth[r] > 0 "pop of an empty stack";
  assert pend[r].state = Idle "pop while a pop is pending";
  i := depth[r] - 1;
  k := MatchPop(r, i);
  if k = RECORDS then
    pend[r].state := NeedsDemand;
    pend[r].entry := stack[r][i];
  elsif recs[r][k].state = Requested then
    recs[r][k].popped := true;
    undefine recs[r][k].index;
    pend[r].state := Waiting;
    pend[r].entry := stack[r][i];
    pend[r].rec := k;
  else
    SendLine(r, stack[r][i], bank[r][recs[r][k].slot]);
    Release(r, k);
  end;
  undefine stack[r][i];
  depth[r] := i;
  EastShift();
end;

rule "slice replay"
  eastCount > 0 & east[0].kind = Token
==>
var r: 0..RAYS; k: RecNum;
begin
  r := NextReady();
  assert r != RAYS "replay token with no ready pending pop";
  k := pend[r].rec;
  SendLine(r, pend[r].entry, bank[r][recs[r][k].slot]);
  Release(r, k);
  undefine pend[r];
  pend[r].state := Idle;
  replayed := r;

  -- a ready pop waits for at most RAYS-1 others
  passed[r] := 0;
  for y: Ray do
    if pend[y].state = Ready then
      assert passed[y] < RAYS - 1 "ready pending pop passed over too often";
      passed[y] := passed[y] + 1;
    end;
  end;
  tokenSent := false;
  EastShift();
end;


-- slice: requests

ruleset r: Ray do
  rule "demand"
    pend[r].state = NeedsDemand
    & (CreditsInUse(r) < limit | DeepestHeld(r, DEPTH) != RECORDS)
  ==>
  var k: RecNum; s: Slot;
  begin
    if CreditsInUse(r) < limit then
      k := FreeRecord(r);
      s := FirstFreeSlot(r);
    else
      k := DeepestHeld(r, DEPTH);
      s := recs[r][k].slot;
      undefine bank[r][s];
    end;
    recs[r][k].valid := true;
    recs[r][k].state := Requested;
    undefine recs[r][k].index;
    recs[r][k].slot := s;
    recs[r][k].popped := true;
    pend[r].state := Waiting;
    pend[r].rec := k;
    Request(r, s, pend[r].entry);
  end;

  rule "prefetch"
    Candidate(r) != DEPTH
    & (CreditsInUse(r) < limit | DeepestHeld(r, Candidate(r)) != RECORDS)
  ==>
  var i: Index; k: RecNum; s: Slot;
  begin
    i := Candidate(r);
    if CreditsInUse(r) < limit then
      k := FreeRecord(r);
      s := FirstFreeSlot(r);
    else
      k := DeepestHeld(r, i);
      s := recs[r][k].slot;
      undefine bank[r][s];
    end;
    recs[r][k].valid := true;
    recs[r][k].state := Requested;
    recs[r][k].index := i;
    recs[r][k].slot := s;
    recs[r][k].popped := false;
    Request(r, s, stack[r][i]);
  end;
endruleset;


-- node cache: takes and returns in any order

ruleset b: Ray; s: Slot do
  rule "node cache return"
    tags[b][s].state = InFlight
  ==>
  var found: boolean;
  begin
    found := false;
    for k: RecNum do
      if recs[b][k].valid & recs[b][k].slot = s & recs[b][k].state = Requested then
        recs[b][k].state := Held;
        found := true;
        if recs[b][k].popped then
          assert pend[b].state = Waiting & pend[b].rec = k "popped record without its pending pop";
          pend[b].state := Ready;
        end;
      end;
    end;
    assert found "return to a slot not waiting for a line";
    bank[b][s] := tags[b][s].id;
    undefine tags[b][s];
    tags[b][s].state := Free;
  end;
endruleset;

-- ownership

ruleset r: Ray; s: Slot do
  invariant "slot owned by at most one record"
    forall j: RecNum do forall k: RecNum do
      (j != k & recs[r][j].valid & recs[r][k].valid) -> (recs[r][j].slot != s | recs[r][k].slot != s)
    end end;

  invariant "outstanding tag has a requested record"
    tags[r][s].state != Free ->
      exists k: RecNum do recs[r][k].valid & recs[r][k].slot = s & recs[r][k].state = Requested end;
endruleset;

ruleset r: Ray do
  invariant "at most one unpopped record per stack index"
    forall j: RecNum do forall k: RecNum do
      (j != k & recs[r][j].valid & recs[r][k].valid & !recs[r][j].popped & !recs[r][k].popped)
        -> recs[r][j].index != recs[r][k].index
    end end;

  invariant "unpopped records lie inside the stack"
    forall k: RecNum do
      (recs[r][k].valid & !recs[r][k].popped) -> recs[r][k].index < depth[r]
    end;
endruleset;


-- progress

ruleset r: Ray do
  liveness "no lost pop" !tuWait[r];
endruleset;

liveness "drains"
  eastCount = 0 & lineCount = 0
  & forall r: Ray do !tuWait[r] & pend[r].state = Idle end;
