-- one slice cycle by cycle, with the east ingress, the top's request queues and the node cache
-- ray r uses stack macro r, line bank r and scan lane r (LANES = 2)

const
  RAYS: 2;
  DEPTH: 2;
  SLOTS: 2;
  RECORDS: 2;
  WBUF: 2;
  PQUEUE: 2;
  -- fixed delays are shortened to fit the run time: the RTL has 3 stages ahead of the lookup and
  -- its line leaves 4 cycles after the lookup
  INGRESS: 1;
  LINE_AT: 2;
  CLEAR_AT: LINE_AT + INGRESS;
  HOLDOFF: INGRESS + 1;
  NONE_RAY: RAYS;
  NONE_TAG: RAYS * SLOTS;
  -- where a lookup finds its line: a write buffer entry, the return register or neither
  COPY_RETURN: WBUF;
  COPY_NONE: WBUF + 1;

type
  Ray: 0..RAYS-1;
  RayOpt: 0..RAYS;
  Index: 0..DEPTH-1;
  Depth: 0..DEPTH;
  Slot: 0..SLOTS-1;
  SlotOpt: 0..SLOTS;
  RecNum: 0..RECORDS-1;
  RecOpt: 0..RECORDS;
  TagNum: 0..RAYS*SLOTS;
  Limit: 1..RECORDS;
  Distance: 1..DEPTH;
  NodeId: enum { Other, Marked };

  RecState: enum { Requested, Arrived, Held };
  LineRecord: record
    valid: boolean;
    state: RecState;
    index: Index;
    slot: Slot;
    popped: boolean;
  end;
  RayRecords: array[RecNum] of LineRecord;
  AllRecords: array[Ray] of RayRecords;

  PendState: enum { Idle, NeedsDemand, Waiting, Ready };
  PendEntry: record
    state: PendState;
    entry: NodeId;
    rec: RecNum;
  end;

  -- traversal unit's own view of each pop, carried with it to the lookup
  PopClass: enum { Good, Early, Empty };
  PopKind: enum { NoPop, Pop, Token };
  PopStage: record
    kind: PopKind;
    ray: Ray;
    class: PopClass;
  end;
  PushStage: record
    valid: boolean;
    ray: Ray;
    id: NodeId;
    full: boolean;
  end;

  WriteReg: record
    valid: boolean;
    ray: Ray;
    index: Index;
    id: NodeId;
  end;

  LineWrite: record
    valid: boolean;
    bank: Ray;
    slot: Slot;
    data: NodeId;
    delivering: boolean;
  end;
  CopyAt: 0..WBUF+1;

  Candidate: record
    valid: boolean;
    index: Index;
    id: NodeId;
    dirty: boolean;
  end;

  TagState: enum { Free, Queued, Taken };
  TagEntry: record
    state: TagState;
    id: NodeId;
  end;

var
  -- traversal unit
  tuStack: array[Ray] of array[Index] of NodeId;
  tuDepth: array[Ray] of Depth;
  tuWait: array[Ray] of boolean;
  tuExpect: array[Ray] of NodeId;

  -- configuration
  limit: Limit;
  distance: Distance;

  -- east ingress, dispatch and slice input registers
  popPipe: array[1..INGRESS] of PopStage;
  pushPipe: array[1..INGRESS] of PushStage;
  tokenNext: boolean;
  holdoff: 0..HOLDOFF;

  -- stack
  depth: array[Ray] of Depth;
  macro: array[Ray] of array[Index] of NodeId;
  writeReg: WriteReg;

  -- ray records and pending table
  recs: AllRecords;
  pend: array[Ray] of PendEntry;
  replayed: Ray;
  flight: array[Ray] of 0..CLEAR_AT;
  replayRequest: boolean;

  -- line store
  bank: array[Ray] of array[Slot] of NodeId;
  returnReg: LineWrite;
  wb: array[0..WBUF-1] of LineWrite;
  wbCount: 0..WBUF;

  -- scan lanes and issue
  eligible: array[Ray] of Depth;
  lastEvent: array[Ray] of boolean;
  lane: array[Ray] of Candidate;
  robin: Ray;
  firstFree: array[Ray] of SlotOpt;

  -- top request queues and node cache
  demandQueue: TagNum;
  prefetchQueue: array[0..PQUEUE-1] of TagNum;
  prefetchCount: 0..PQUEUE;
  tags: array[Ray] of array[Slot] of TagEntry;


-- marked id

function MarkedInUse(): boolean;
begin
  for r: Ray do
    for i: Index do
      if !isundefined(tuStack[r][i]) & tuStack[r][i] = Marked then return true; end;
      if !isundefined(macro[r][i]) & macro[r][i] = Marked then return true; end;
    end;
    if !isundefined(tuExpect[r]) & tuExpect[r] = Marked then return true; end;
    if !isundefined(pend[r].entry) & pend[r].entry = Marked then return true; end;
    if lane[r].valid & !isundefined(lane[r].id) & lane[r].id = Marked then return true; end;
    for s: Slot do
      if !isundefined(bank[r][s]) & bank[r][s] = Marked then return true; end;
      if tags[r][s].state != Free & tags[r][s].id = Marked then return true; end;
    end;
  end;
  for k := 1 to INGRESS do
    if pushPipe[k].valid & pushPipe[k].id = Marked then return true; end;
  end;
  if writeReg.valid & writeReg.id = Marked then return true; end;
  if returnReg.valid & returnReg.data = Marked then return true; end;
  for k := 0 to WBUF-1 do
    if k < wbCount & wb[k].data = Marked then return true; end;
  end;
  return false;
end;


-- records

function CreditsInUse(var rr: RayRecords): 0..RECORDS;
var n: 0..RECORDS;
begin
  n := 0;
  for k: RecNum do
    if rr[k].valid then n := n + 1; end;
  end;
  return n;
end;

function FreeRecord(var rr: RayRecords): RecOpt;
begin
  for k: RecNum do
    if !rr[k].valid then return k; end;
  end;
  return RECORDS;
end;

function MatchPop(var rr: RayRecords; i: Index): RecOpt;
begin
  for k: RecNum do
    if rr[k].valid & !rr[k].popped & rr[k].index = i then return k; end;
  end;
  return RECORDS;
end;

-- deepest held, not popped record below index top
function DeepestHeld(var rr: RayRecords; top: Depth): RecOpt;
var best: RecOpt;
begin
  best := RECORDS;
  for k: RecNum do
    if rr[k].valid & !rr[k].popped & rr[k].state = Held & rr[k].index < top then
      if best = RECORDS then
        best := k;
      elsif rr[k].index < rr[best].index then
        best := k;
      end;
    end;
  end;
  return best;
end;

function ScanIndex(var rr: RayRecords; d: Depth): Depth;
begin
  for i := DEPTH-1 to 0 by -1 do
    if i < d & i + distance >= d & MatchPop(rr, i) = RECORDS then
      return i;
    end;
  end;
  return DEPTH;
end;

-- next ready pending pop after the one replayed last, in rotation
function NextReady(): RayOpt;
var r: Ray;
begin
  for n := 1 to RAYS do
    r := (replayed + n) % RAYS;
    if pend[r].state = Ready then return r; end;
  end;
  return NONE_RAY;
end;

function Outstanding(r: Ray): boolean;
begin
  return pend[r].state != Idle | flight[r] != 0;
end;

function StackRead(r: Ray; i: Index): NodeId;
begin
  if writeReg.valid & writeReg.ray = r & writeReg.index = i then
    return writeReg.id;
  end;
  return macro[r][i];
end;

-- Copy of the slot that a lookup may deliver from, youngest first: the return register or a
-- write buffer entry that waits for its bank. An entry already being delivered and the entry
-- that a full buffer writes out by force are not taken.
function CopyOf(b: Ray; s: Slot; forced: boolean): CopyAt;
begin
  if returnReg.valid & returnReg.bank = b & returnReg.slot = s then return COPY_RETURN; end;
  for k := WBUF-1 to 0 by -1 do
    if k < wbCount & !wb[k].delivering & !(forced & k = 0) & wb[k].bank = b & wb[k].slot = s then
      return k;
    end;
  end;
  return COPY_NONE;
end;

function CopyData(c: CopyAt): NodeId;
begin
  if c = COPY_RETURN then return returnReg.data; end;
  if c = COPY_NONE then error "no copy to deliver from"; end;
  return wb[c].data;
end;

function WaitingWrites(): 0..WBUF;
var n: 0..WBUF;
begin
  n := 0;
  for k := 0 to WBUF-1 do
    if k < wbCount & !wb[k].delivering then n := n + 1; end;
  end;
  return n;
end;

procedure Release(r: Ray; k: RecNum);
begin
  undefine bank[r][recs[r][k].slot];
  undefine recs[r][k];
  recs[r][k].valid := false;
end;


-- one clock cycle

procedure Cycle(push: RayOpt; mark: boolean; pop: RayOpt; ret: TagNum; take: boolean);
var
  recs0: AllRecords;
  depth0: array[Ray] of Depth;
  laneBusy0: array[Ray] of boolean;
  event: array[Ray] of boolean;
  macroRead: array[Ray] of boolean;
  bankRead: array[Ray] of boolean;
  touched: array[Ray] of array[RecNum] of boolean;
  forced: boolean;
  copy: CopyAt;
  taken: array[0..WBUF-1] of boolean;
  returnTaken: boolean;
  written: array[0..WBUF-1] of boolean;
  waits: boolean;
  count: 0..WBUF;
  kept: array[0..WBUF-1] of LineWrite;
  lineRay: RayOpt;
  replay: RayOpt;
  tokenNow: boolean;
  newPop: PopStage;
  newPush: PushStage;
  newWrite: WriteReg;
  r: Ray;
  i: Index;
  top: Depth;
  stage: 0..INGRESS;
  k: RecOpt;
  id: NodeId;
  data: NodeId;
  cls: PopClass;
  found: boolean;
  issued: boolean;
  issueRay: Ray;
  issueRec: RecNum;
  issueRecord: LineRecord;
  issueTag: TagNum;
  issueId: NodeId;
  issueDemand: boolean;
  allocBank: RayOpt;
  allocSlot: Slot;
  victim: RecOpt;
  l: Ray;
  b: Ray;
  s: Slot;
begin
  undefine newPop;
  undefine newPush;
  undefine newWrite;
  undefine issueRecord;
  undefine id;
  undefine data;
  newWrite.valid := false;
  newPush.valid := false;
  for x: Ray do
    event[x] := false;
    macroRead[x] := false;
    bankRead[x] := false;
    for y: RecNum do touched[x][y] := false; end;
  end;
  for x := 0 to WBUF-1 do
    taken[x] := false;
    written[x] := false;
  end;
  returnTaken := false;

  -- traversal unit: line seen in this cycle counts for pops of later cycles only
  lineRay := NONE_RAY;
  for x: Ray do
    if flight[x] = LINE_AT then
      assert lineRay = NONE_RAY "two lines in one cycle";
      lineRay := x;
    end;
  end;

  tokenNow := tokenNext;
  newPop.kind := NoPop;
  if tokenNow then
    newPop.kind := Token;
  elsif pop != NONE_RAY then
    newPop.kind := Pop;
    newPop.ray := pop;
    if tuWait[pop] then
      cls := Early;
    elsif tuDepth[pop] = 0 then
      cls := Empty;
    else
      cls := Good;
      tuDepth[pop] := tuDepth[pop] - 1;
      tuExpect[pop] := tuStack[pop][tuDepth[pop]];
      undefine tuStack[pop][tuDepth[pop]];
      tuWait[pop] := true;
    end;
    newPop.class := cls;
  end;
  if push != NONE_RAY then
    newPush.valid := true;
    newPush.ray := push;
    newPush.id := (mark ? Marked : Other);
    newPush.full := tuDepth[push] = DEPTH;
    if !newPush.full then
      tuStack[push][tuDepth[push]] := newPush.id;
      tuDepth[push] := tuDepth[push] + 1;
    end;
  end;
  if lineRay != NONE_RAY then
    assert tuWait[lineRay] "line for a ray with no pop outstanding";
    tuWait[lineRay] := false;
    undefine tuExpect[lineRay];
  end;

  -- return register: the owning record counts as arrived from this cycle on
  if returnReg.valid then
    found := false;
    for x: RecNum do
      if recs[returnReg.bank][x].valid & recs[returnReg.bank][x].slot = returnReg.slot
         & recs[returnReg.bank][x].state = Requested then
        recs[returnReg.bank][x].state := Arrived;
        found := true;
        if recs[returnReg.bank][x].popped then
          assert pend[returnReg.bank].state = Waiting & pend[returnReg.bank].rec = x
            "popped record without its pending pop";
          pend[returnReg.bank].state := Ready;
        end;
      end;
    end;
    assert found "return to a slot not waiting for a line";
  end;

  recs0 := recs;
  for x: Ray do
    depth0[x] := depth[x];
    laneBusy0[x] := lane[x].valid;
  end;
  -- a full buffer with a return behind it writes its oldest entry, which therefore is not delivered from
  forced := returnReg.valid & WaitingWrites() = WBUF;

  -- issue decision on the records as they stand at the start of the cycle
  issued := false;
  issueDemand := false;
  allocBank := NONE_RAY;
  if demandQueue = NONE_TAG then
    for x: Ray do
      if !issued & pend[x].state = NeedsDemand then
        victim := DeepestHeld(recs0[x], DEPTH);
        if CreditsInUse(recs0[x]) < limit & firstFree[x] != SLOTS then
          issued := true;
          issueRec := FreeRecord(recs0[x]);
          issueRecord.slot := firstFree[x];
          allocBank := x;
          allocSlot := firstFree[x];
        elsif CreditsInUse(recs0[x]) >= limit & victim != RECORDS then
          issued := true;
          issueRec := victim;
          issueRecord.slot := recs0[x][victim].slot;
        end;
        if issued then
          issueDemand := true;
          issueRay := x;
          issueRecord.valid := true;
          issueRecord.state := Requested;
          undefine issueRecord.index;
          issueRecord.popped := true;
          issueId := pend[x].entry;
        end;
      end;
    end;
  end;

  -- pop lookup and replay token
  if popPipe[INGRESS].kind = Pop then
    r := popPipe[INGRESS].ray;
    event[r] := true;
    macroRead[r] := true;
    if Outstanding(r) then
      assert popPipe[INGRESS].class = Early "early pop not dropped";
    elsif depth[r] = 0 then
      assert popPipe[INGRESS].class = Empty "pop of an empty stack not dropped";
    else
      assert popPipe[INGRESS].class = Good "good pop dropped";
      i := depth[r] - 1;
      id := StackRead(r, i);
      assert id = tuExpect[r] "popped entry is not the traversal unit's top";
      k := MatchPop(recs[r], i);
      if k = RECORDS then
        pend[r].state := NeedsDemand;
        pend[r].entry := id;
      else
        touched[r][k] := true;
        if recs[r][k].state = Requested then
          recs[r][k].popped := true;
          undefine recs[r][k].index;
          pend[r].state := Waiting;
          pend[r].entry := id;
          pend[r].rec := k;
        elsif CopyOf(r, recs[r][k].slot, forced) != COPY_NONE | !(forced & wb[0].bank = r) then
          copy := CopyOf(r, recs[r][k].slot, forced);
          if copy != COPY_NONE then
            data := CopyData(copy);
            if copy = COPY_RETURN then returnTaken := true; else taken[copy] := true; end;
          else
            data := bank[r][recs[r][k].slot];
            bankRead[r] := true;
          end;
          assert data = id "line data is not the entry's node";
          flight[r] := 1;
          Release(r, k);
        else
          -- forced write took the bank: replay later
          recs[r][k].popped := true;
          undefine recs[r][k].index;
          pend[r].state := Ready;
          pend[r].entry := id;
          pend[r].rec := k;
        end;
      end;
      undefine macro[r][i];
      depth[r] := i;
    end;
  elsif popPipe[INGRESS].kind = Token then
    replay := NextReady();
    assert replay != NONE_RAY "replay token found no ready pending pop";
    r := replay;
    k := pend[r].rec;
    touched[r][k] := true;
    -- a token stopped by the forced bank does nothing and leaves the pointer
    if CopyOf(r, recs[r][k].slot, forced) != COPY_NONE | !(forced & wb[0].bank = r) then
      copy := CopyOf(r, recs[r][k].slot, forced);
      if copy != COPY_NONE then
        data := CopyData(copy);
        if copy = COPY_RETURN then returnTaken := true; else taken[copy] := true; end;
      else
        data := bank[r][recs[r][k].slot];
        bankRead[r] := true;
      end;
      assert pend[r].entry = tuExpect[r] "replayed entry is not the popped entry";
      assert data = pend[r].entry "line data is not the entry's node";
      flight[r] := 1;
      Release(r, k);
      undefine pend[r];
      pend[r].state := Idle;
      replayed := r;
    end;
  end;

  -- push lookup, after a pop of the same cycle
  if pushPipe[INGRESS].valid then
    r := pushPipe[INGRESS].ray;
    event[r] := true;
    if depth[r] = DEPTH then
      assert pushPipe[INGRESS].full "push to a full stack not dropped";
    else
      assert !pushPipe[INGRESS].full "good push dropped";
      newWrite.valid := true;
      newWrite.ray := r;
      newWrite.index := depth[r];
      newWrite.id := pushPipe[INGRESS].id;
      depth[r] := depth[r] + 1;
    end;
  end;

  -- a waiting candidate notes every push and pop of its ray, also while demands hold the issue stage
  for x: Ray do
    if lane[x].valid & event[x] then lane[x].dirty := true; end;
  end;

  -- blocked candidates leave the lane whatever the issue stage does
  for x: Ray do
    if lane[x].valid & CreditsInUse(recs0[x]) >= limit & DeepestHeld(recs0[x], lane[x].index) = RECORDS then
      undefine lane[x];
      lane[x].valid := false;
    end;
  end;

  -- prefetch issue when no demand went, lanes in turn
  if !issued then
    for n := 0 to RAYS-1 do
      l := (robin + n) % RAYS;
      if lane[l].valid & lane[l].dirty then
        undefine lane[l];
        lane[l].valid := false;
      elsif lane[l].valid & !issued & prefetchCount < PQUEUE then
        i := lane[l].index;
        victim := DeepestHeld(recs0[l], i);
        if MatchPop(recs0[l], i) != RECORDS then
          undefine lane[l];
          lane[l].valid := false;
        elsif CreditsInUse(recs0[l]) < limit then
          if firstFree[l] != SLOTS then
            issued := true;
            issueRec := FreeRecord(recs0[l]);
            issueRecord.slot := firstFree[l];
            allocBank := l;
            allocSlot := firstFree[l];
          end;
        elsif victim != RECORDS then
          issued := true;
          issueRec := victim;
          issueRecord.slot := recs0[l][victim].slot;
        end;
        if issued then
          issueRay := l;
          issueRecord.valid := true;
          issueRecord.state := Requested;
          issueRecord.index := i;
          issueRecord.popped := false;
          issueId := lane[l].id;
          undefine lane[l];
          lane[l].valid := false;
          robin := (l + 1) % RAYS;
        end;
      end;
    end;
  end;

  -- node cache takes one queue head, demand first
  if take then
    if demandQueue != NONE_TAG then
      tags[demandQueue / SLOTS][demandQueue % SLOTS].state := Taken;
      demandQueue := NONE_TAG;
    else
      tags[prefetchQueue[0] / SLOTS][prefetchQueue[0] % SLOTS].state := Taken;
      for x := 0 to PQUEUE-2 do
        prefetchQueue[x] := prefetchQueue[x+1];
      end;
      prefetchQueue[PQUEUE-1] := NONE_TAG;
      prefetchCount := prefetchCount - 1;
    end;
  end;

  -- issue takes effect
  if issued then
    assert !touched[issueRay][issueRec] "lookup and issue update one line record in one cycle";
    undefine bank[issueRay][issueRecord.slot];
    recs[issueRay][issueRec] := issueRecord;
    issueTag := issueRay * SLOTS + issueRecord.slot;
    assert tags[issueRay][issueRecord.slot].state = Free "request with a tag still outstanding";
    tags[issueRay][issueRecord.slot].state := Queued;
    tags[issueRay][issueRecord.slot].id := issueId;
    if issueDemand then
      pend[issueRay].state := Waiting;
      pend[issueRay].rec := issueRec;
      demandQueue := issueTag;
    else
      prefetchQueue[prefetchCount] := issueTag;
      prefetchCount := prefetchCount + 1;
    end;
  end;

  -- first free slot for the next cycle
  for x: Ray do
    firstFree[x] := SLOTS;
    for y := SLOTS-1 to 0 by -1 do
      found := false;
      for z: RecNum do
        if recs0[x][z].valid & recs0[x][z].slot = y then found := true; end;
      end;
      if !found & !(allocBank = x & allocSlot = y) then firstFree[x] := y; end;
    end;
  end;

  -- scan lanes read a row when no pop reads their macro
  for x: Ray do
    if !laneBusy0[x] & !lane[x].valid & eligible[x] != DEPTH & !macroRead[x] then
      lane[x].valid := true;
      lane[x].index := eligible[x];
      -- a row above the stack top reads as undefined, and its candidate must be dropped at issue
      if (writeReg.valid & writeReg.ray = x & writeReg.index = eligible[x])
         | !isundefined(macro[x][eligible[x]]) then
        lane[x].id := StackRead(x, eligible[x]);
      else
        undefine lane[x].id;
      end;
      lane[x].dirty := lastEvent[x] | event[x];
    end;
  end;

  -- ray eligibility for the next cycle, from the state at the start of this one
  for x: Ray do
    eligible[x] := DEPTH;
    -- ray 0 is not scanned, so it gets its lines by demand only
    if x != 0 & depth0[x] > 0 & !laneBusy0[x] then
      top := ScanIndex(recs0[x], depth0[x]);
      if top != DEPTH then
        if CreditsInUse(recs0[x]) < limit | DeepestHeld(recs0[x], top) != RECORDS then
          eligible[x] := top;
        end;
      end;
    end;
    lastEvent[x] := event[x];
  end;

  -- Line bank write of the oldest entry that waits for its bank. An entry being delivered is
  -- never written: one taken in this cycle stays for the read stage, one taken in the last
  -- cycle leaves now. Then the return register joins the buffer, marked if a lookup took it.
  waits := false;
  for x := 0 to WBUF-1 do
    if !waits & x < wbCount & !wb[x].delivering & !taken[x] then
      waits := true;
      if forced | !bankRead[wb[x].bank] then
        assert !(forced & x != 0) "forced write of an entry that is not the oldest";
        bank[wb[x].bank][wb[x].slot] := wb[x].data;
        for z: RecNum do
          if recs[wb[x].bank][z].valid & recs[wb[x].bank][z].slot = wb[x].slot
             & recs[wb[x].bank][z].state = Arrived then
            recs[wb[x].bank][z].state := Held;
          end;
        end;
        written[x] := true;
      end;
    end;
  end;
  undefine kept;
  count := 0;
  for x := 0 to WBUF-1 do
    if x < wbCount & !wb[x].delivering & !written[x] then
      kept[count] := wb[x];
      kept[count].delivering := taken[x];
      count := count + 1;
    end;
  end;
  if returnReg.valid then
    assert count < WBUF "write buffer overflow";
    kept[count] := returnReg;
    kept[count].delivering := returnTaken;
    count := count + 1;
  end;
  wb := kept;
  wbCount := count;
  undefine returnReg;
  returnReg.valid := false;
  if ret != NONE_TAG then
    b := ret / SLOTS;
    s := ret % SLOTS;
    returnReg.valid := true;
    returnReg.bank := b;
    returnReg.slot := s;
    returnReg.data := tags[b][s].id;
    undefine tags[b][s];
    tags[b][s].state := Free;
  end;

  -- push write register drains into the macro
  if writeReg.valid then
    macro[writeReg.ray][writeReg.index] := writeReg.id;
  end;
  writeReg := newWrite;

  -- delivery pipeline and early-pop window
  for x: Ray do
    if flight[x] != 0 then
      flight[x] := (flight[x] = CLEAR_AT ? 0 : flight[x] + 1);
    end;
  end;

  -- replay request and the top's token
  tokenNext := false;
  if holdoff > 0 then
    holdoff := holdoff - 1;
  elsif replayRequest then
    tokenNext := true;
    holdoff := HOLDOFF;
  end;
  replayRequest := false;
  for x: Ray do
    if pend[x].state = Ready then replayRequest := true; end;
  end;

  -- ingress pipeline
  stage := INGRESS;
  while stage > 1 do
    popPipe[stage] := popPipe[stage-1];
    pushPipe[stage] := pushPipe[stage-1];
    stage := stage - 1;
  end;
  popPipe[1] := newPop;
  pushPipe[1] := newPush;
end;


ruleset c: Limit do
startstate "reset"
begin
  undefine tuStack;
  undefine tuExpect;
  undefine popPipe;
  undefine pushPipe;
  undefine macro;
  undefine writeReg;
  undefine recs;
  undefine pend;
  undefine bank;
  undefine returnReg;
  undefine wb;
  undefine lane;
  undefine tags;
  limit := c;
  distance := DEPTH;
  for r: Ray do
    tuDepth[r] := 0;
    tuWait[r] := false;
    depth[r] := 0;
    pend[r].state := Idle;
    flight[r] := 0;
    eligible[r] := DEPTH;
    lastEvent[r] := false;
    lane[r].valid := false;
    firstFree[r] := 0;
    for k: RecNum do recs[r][k].valid := false; end;
    for s: Slot do tags[r][s].state := Free; end;
  end;
  for k := 1 to INGRESS do
    popPipe[k].kind := NoPop;
    pushPipe[k].valid := false;
  end;
  tokenNext := false;
  holdoff := 0;
  replayed := RAYS - 1;
  writeReg.valid := false;
  replayRequest := false;
  returnReg.valid := false;
  wbCount := 0;
  robin := 0;
  demandQueue := NONE_TAG;
  for k := 0 to PQUEUE-1 do prefetchQueue[k] := NONE_TAG; end;
  prefetchCount := 0;
end;
endruleset;


-- ray 0 is background traffic: it holds at most one entry, and early pops and marked entries are
-- made on ray 1 only
-- the node cache takes a queue head in every cycle and returns it after any delay
-- a push and a pop in one cycle are of the same ray
ruleset push: RayOpt; mark: boolean; pop: RayOpt; ret: TagNum do
  rule "cycle"
    (push = NONE_RAY -> !mark)
    & (mark -> push = 1)
    & (push != NONE_RAY & pop != NONE_RAY -> push = pop)
    & (!mark | !MarkedInUse())
    & (pop != NONE_RAY -> !tokenNext & (tuDepth[pop] > 0 | tuWait[pop]) & (pop = 0 -> !tuWait[0]))
    & (push != NONE_RAY -> tuDepth[push] < DEPTH | (pop = push & !tuWait[pop]))
    & (push = 0 -> tuDepth[0] = 0 | pop = 0)
    & (ret != NONE_TAG -> tags[ret / SLOTS][ret % SLOTS].state = Taken)
  ==>
  begin
    Cycle(push, mark, pop, ret, demandQueue != NONE_TAG | prefetchCount > 0);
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


-- the return register and the write buffer, delivered entries included, never hold one slot twice
invariant "one copy of a slot in the return register and write buffer"
  forall j: 0..WBUF-1 do
    (j < wbCount & returnReg.valid) -> (wb[j].bank != returnReg.bank | wb[j].slot != returnReg.slot)
  end
  & forall j: 0..WBUF-1 do forall k: 0..WBUF-1 do
    (j < k & k < wbCount) -> (wb[j].bank != wb[k].bank | wb[j].slot != wb[k].slot)
  end end;


-- a full demand queue holds back the demand of a pending pop while the lane has a candidate of that ray
cover "demand queue full with a pending pop and a candidate"
  demandQueue != NONE_TAG & exists r: Ray do pend[r].state = NeedsDemand & lane[r].valid end;


-- progress

-- every accepted pop is delivered, from every reachable state
liveness "no lost pop"
  forall r: Ray do !tuWait[r] end;
