const
  PORT_COUNT: 2;
  PORT_DEPTH: 2;                -- unanswered requests per port
  REQUEST_LIMIT: 3;             -- unanswered requests in all
  LINE_COUNT: 3;                -- lines of one set
  WAY_COUNT: 2;
  VICTIM_ENTRIES: 1;
  WRITEBACK_ENTRIES: 1;
  SHARE_ENTRIES: 2;             -- miss queue entries of each port
  QUEUE_ENTRIES: 3;
  WRITE_SLOTS: 2;

  -- Rule choices. The values below are the rules taken, and each other value gives
  -- a counterexample that make model-cases checks.
  ONE_COPY_OUTSIDE: true;       -- wait until neither buffer holds a line before moving it out
  REFILL_HOLDS_ENTRY: true;     -- a victim-buffer entry under refill ignores commit and rollback
  ERROR_TURNS_DRAIN: true;      -- an error in a commit drain switches the drain to rollback rules
  DRAIN_ENDS_AT_APPLY: true;    -- drop and early-commit rules end at the apply, not when ckpt_req falls
  MATCH_JOINS_QUEUE: true;      -- a request whose line is queued joins behind it, hit or not

type
  Port: scalarset(PORT_COUNT);
  Slot: 0..PORT_DEPTH-1;
  Line: scalarset(LINE_COUNT);
  Way: 0..WAY_COUNT-1;
  WayCount: 0..WAY_COUNT;
  VictimIndex: 0..VICTIM_ENTRIES-1;
  WritebackIndex: 0..WRITEBACK_ENTRIES-1;
  QueueIndex: 0..QUEUE_ENTRIES-1;
  QueueCount: 0..QUEUE_ENTRIES;
  WriteIndex: 0..WRITE_SLOTS-1;
  WriteCount: 0..WRITE_SLOTS;

  Operation: enum { Load, Store };
  LineState: enum { Invalid, Clean, Dirty, Speculative };
  VictimState: enum { VictimFree, VictimSpeculative, VictimCommitted };
  Source: enum { FromVictim, FromWriteback };
  EnginePhase: enum { EngineIdle, EngineCopyDirty, EngineVictim, EngineSource,
                      EngineReadMemory, EngineReadVictim, EngineFill };
  CheckpointPhase: enum { CheckpointIdle, CheckpointDrain, CheckpointAcknowledge };
  CheckpointResult: enum { ResultDone, ResultFailed, ResultLost };

  -- Ghost value of one copy of a line
  Data: record
    latest: boolean;            -- holds the newest store of the line
    committed: boolean;         -- holds the line as of the last commit
  end;

  Request: record
    valid: boolean;
    operation: Operation;
    line: Line;
    answered: boolean;
  end;

  WayEntry: record
    state: LineState;
    line: Line;
    data: Data;
  end;

  QueueEntry: record
    valid: boolean;
    port: Port;
    slot: Slot;
    parked: boolean;
  end;

  VictimEntry: record
    state: VictimState;
    line: Line;
    data: Data;
    sent: boolean;
    refill: boolean;
  end;

  WritebackEntry: record
    valid: boolean;
    line: Line;
    data: Data;
    sent: boolean;
  end;

  ResponseMessage: record       -- B
    valid: boolean;
    source: Source;
    index: 0..1;
  end;

var
  request: array[Port] of array[Slot] of Request;    -- oldest first
  way: array[Way] of WayEntry;
  queue: array[QueueIndex] of QueueEntry;             -- arrival order
  victim: array[VictimIndex] of VictimEntry;
  writeback: array[WritebackIndex] of WritebackEntry;
  memory: array[Line] of Data;

  engine: record
    phase: EnginePhase;
    entry: QueueIndex;
    way: Way;
    victim: VictimIndex;
    fill: Data;
    fillState: LineState;
  end;

  response: array[WriteIndex] of ResponseMessage;     -- B channel, in order
  read: record valid: boolean; line: Line; end;       -- AR, answered by R in one step

  checkpoint: record
    phase: CheckpointPhase;
    rollback: boolean;          -- ckpt_rollback
    discard: boolean;           -- drain follows rollback rules
    commitVictims: boolean;     -- victims turn Committed at once
    committedEarly: boolean;    -- some victim data was committed before the apply
    failing: boolean;           -- uncorrectable error seen in this drain
    result: CheckpointResult;
  end;

-- HELPERS

procedure ClearRequest(var r: Request);
begin
  r.valid := false;
  undefine r.operation;
  undefine r.line;
  undefine r.answered;
end;

procedure ClearQueueEntry(var q: QueueEntry);
begin
  q.valid := false;
  undefine q.port;
  undefine q.slot;
  undefine q.parked;
end;

procedure ClearWay(var w: WayEntry);
begin
  w.state := Invalid;
  undefine w.line;
  undefine w.data;
end;

procedure ClearVictim(var v: VictimEntry);
begin
  v.state := VictimFree;
  undefine v.line;
  undefine v.data;
  undefine v.sent;
  undefine v.refill;
end;

procedure ClearWriteback(var b: WritebackEntry);
begin
  b.valid := false;
  undefine b.line;
  undefine b.data;
  undefine b.sent;
end;

procedure ClearResponse(var m: ResponseMessage);
begin
  m.valid := false;
  undefine m.source;
  undefine m.index;
end;

procedure ClearEngine();
begin
  engine.phase := EngineIdle;
  undefine engine.entry;
  undefine engine.way;
  undefine engine.victim;
  undefine engine.fill;
  undefine engine.fillState;
end;

function EntryLine(q: QueueIndex): Line;
begin
  return request[queue[q].port][queue[q].slot].line;
end;

function EntryOperation(q: QueueIndex): Operation;
begin
  return request[queue[q].port][queue[q].slot].operation;
end;

function QueueHolds(l: Line): boolean;
begin
  return exists q: QueueIndex do queue[q].valid & EntryLine(q) = l end;
end;

function QueueCountOf(p: Port): QueueCount;
var n: QueueCount;
begin
  n := 0;
  for q: QueueIndex do
    if queue[q].valid & queue[q].port = p then n := n + 1; end;
  end;
  return n;
end;

function PortParked(p: Port): boolean;
begin
  return exists q: QueueIndex do queue[q].valid & queue[q].port = p & queue[q].parked end;
end;

function AnyParked(): boolean;
begin
  return exists q: QueueIndex do queue[q].valid & queue[q].parked end;
end;

function WayOf(l: Line): WayCount;
begin
  for w: Way do
    if way[w].state != Invalid & way[w].line = l then return w; end;
  end;
  return WAY_COUNT;
end;

function InBank(l: Line): boolean;
begin
  return exists w: Way do way[w].state != Invalid & way[w].line = l end;
end;

function VictimHolds(l: Line): boolean;
begin
  return exists i: VictimIndex do victim[i].state != VictimFree & victim[i].line = l end;
end;

function WritebackHolds(l: Line): boolean;
begin
  return exists i: WritebackIndex do writeback[i].valid & writeback[i].line = l end;
end;

function BufferHolds(l: Line): boolean;
begin
  return VictimHolds(l) | WritebackHolds(l);
end;

function CopiesOutside(l: Line): 0..VICTIM_ENTRIES+WRITEBACK_ENTRIES;
var n: 0..VICTIM_ENTRIES+WRITEBACK_ENTRIES;
begin
  n := 0;
  for i: VictimIndex do
    if victim[i].state != VictimFree & victim[i].line = l then n := n + 1; end;
  end;
  for i: WritebackIndex do
    if writeback[i].valid & writeback[i].line = l then n := n + 1; end;
  end;
  return n;
end;

-- A write is unanswered from its AW until its B frees the buffer entry.
function WriteUnanswered(l: Line): boolean;
begin
  return (exists i: VictimIndex do
            victim[i].state = VictimCommitted & victim[i].line = l & victim[i].sent end)
       | (exists i: WritebackIndex do
            writeback[i].valid & writeback[i].line = l & writeback[i].sent end);
end;

function VictimFreeCount(): 0..VICTIM_ENTRIES;
var n: 0..VICTIM_ENTRIES;
begin
  n := 0;
  for i: VictimIndex do
    if victim[i].state = VictimFree then n := n + 1; end;
  end;
  return n;
end;

function WritebackFreeCount(): 0..WRITEBACK_ENTRIES;
var n: 0..WRITEBACK_ENTRIES;
begin
  n := 0;
  for i: WritebackIndex do
    if !writeback[i].valid then n := n + 1; end;
  end;
  return n;
end;

function ResponseCountOf(): WriteCount;
var n: WriteCount;
begin
  n := 0;
  for i: WriteIndex do
    if response[i].valid then n := n + 1; end;
  end;
  return n;
end;

function PortCount(p: Port): 0..PORT_DEPTH;
var n: 0..PORT_DEPTH;
begin
  n := 0;
  for s: Slot do
    if request[p][s].valid then n := n + 1; end;
  end;
  return n;
end;

function OtherPort(p: Port): Port;
begin
  for o: Port do
    if o != p then return o; end;
  end;
  return p;
end;

function QueueLength(): QueueCount;
var n: QueueCount;
begin
  n := 0;
  for q: QueueIndex do
    if queue[q].valid then n := n + 1; end;
  end;
  return n;
end;

-- GHOST DATA

-- A store makes every other copy of its line stale.
procedure Supersede(l: Line);
begin
  for w: Way do
    if way[w].state != Invalid & way[w].line = l then way[w].data.latest := false; end;
  end;
  for i: VictimIndex do
    if victim[i].state != VictimFree & victim[i].line = l then victim[i].data.latest := false; end;
  end;
  for i: WritebackIndex do
    if writeback[i].valid & writeback[i].line = l then writeback[i].data.latest := false; end;
  end;
  memory[l].latest := false;
end;

procedure CommitData(var d: Data);
begin
  d.committed := d.latest;
end;

procedure RollbackData(var d: Data);
begin
  d.latest := d.committed;
end;

-- PORTS

procedure Answer(p: Port; s: Slot; d: Data);
var count: 0..PORT_DEPTH;
begin
  assert request[p][s].valid & !request[p][s].answered "response for no request";
  for t: Slot do
    if t < s & request[p][t].valid & !request[p][t].answered then
      assert request[p][t].line != request[p][s].line "request passed an older one to its line";
    end;
  end;
  if request[p][s].operation = Load & !checkpoint.discard then
    assert d.latest "load returned stale data";
  end;
  request[p][s].answered := true;

  -- Responses leave in request order.
  while request[p][0].valid & request[p][0].answered do
    for t: Slot do
      if t < PORT_DEPTH - 1 then
        request[p][t] := request[p][t + 1];
      else
        ClearRequest(request[p][t]);
      end;
    end;
    for q: QueueIndex do
      if queue[q].valid & queue[q].port = p then
        assert queue[q].slot > 0 "answered request still queued";
        queue[q].slot := queue[q].slot - 1;
      end;
    end;
  end;
end;

-- BANK

procedure Enqueue(p: Port; s: Slot);
var n: QueueCount;
begin
  assert QueueCountOf(p) < SHARE_ENTRIES "miss queue share overflow";
  n := QueueLength();
  assert n < QUEUE_ENTRIES "miss queue overflow";
  queue[n].valid := true;
  queue[n].port := p;
  queue[n].slot := s;
  queue[n].parked := false;
end;

procedure StoreInto(w: Way);
begin
  Supersede(way[w].line);
  way[w].data.latest := true;
  way[w].data.committed := false;
  way[w].state := Speculative;
end;

-- Serve a request whose line is present and needs no copy.
procedure Perform(p: Port; s: Slot; w: Way);
begin
  if request[p][s].operation = Store then
    StoreInto(w);
  end;
  Answer(p, s, way[w].data);
end;

procedure Complete();
var q: QueueIndex;
begin
  q := engine.entry;
  for i: QueueIndex do
    if i >= q then
      if i < QUEUE_ENTRIES - 1 then
        queue[i] := queue[i + 1];
      else
        ClearQueueEntry(queue[i]);
      end;
    end;
  end;
  ClearEngine();
end;

-- VICTIM BUFFER AND CHECKPOINT ACTIONS

procedure CommitVictims();
begin
  checkpoint.commitVictims := true;
  for i: VictimIndex do
    if victim[i].state = VictimSpeculative & !(REFILL_HOLDS_ENTRY & victim[i].refill) then
      victim[i].state := VictimCommitted;
      victim[i].sent := false;
      checkpoint.committedEarly := true;
    end;
  end;
end;

procedure FreeSpeculativeVictims();
begin
  for i: VictimIndex do
    if victim[i].state = VictimSpeculative & !(REFILL_HOLDS_ENTRY & victim[i].refill) then
      ClearVictim(victim[i]);
    end;
  end;
end;

procedure Park();
begin
  queue[engine.entry].parked := true;
  ClearEngine();
  if checkpoint.phase = CheckpointDrain & !checkpoint.discard then
    CommitVictims();
  end;
end;

-- START STATE

startstate
begin
  for p: Port do
    for s: Slot do
      ClearRequest(request[p][s]);
    end;
  end;
  for w: Way do
    ClearWay(way[w]);
  end;
  for q: QueueIndex do
    ClearQueueEntry(queue[q]);
  end;
  for i: VictimIndex do
    ClearVictim(victim[i]);
  end;
  for i: WritebackIndex do
    ClearWriteback(writeback[i]);
  end;
  for l: Line do
    memory[l].latest := true;
    memory[l].committed := true;
  end;
  ClearEngine();
  for i: WriteIndex do
    ClearResponse(response[i]);
  end;
  read.valid := false;
  undefine read.line;
  checkpoint.phase := CheckpointIdle;
  checkpoint.rollback := false;
  checkpoint.discard := false;
  checkpoint.commitVictims := false;
  checkpoint.committedEarly := false;
  checkpoint.failing := false;
  checkpoint.result := ResultDone;
end;

-- PORT REQUESTS

ruleset p: Port; o: Operation; l: Line do
  rule "port issues request"
    checkpoint.phase != CheckpointDrain & !PortParked(p) & PortCount(p) < PORT_DEPTH
    & PortCount(p) + PortCount(OtherPort(p)) < REQUEST_LIMIT
  ==>
  var s: Slot;
      w: WayCount;
  begin
    s := PortCount(p);
    request[p][s].valid := true;
    request[p][s].operation := o;
    request[p][s].line := l;
    request[p][s].answered := false;

    -- A request that matches a queued line waits behind it, hit or not.
    w := WayOf(l);
    if MATCH_JOINS_QUEUE & QueueHolds(l) then
      Enqueue(p, s);
    elsif w = WAY_COUNT then
      Enqueue(p, s);
    elsif o = Store & way[w].state = Dirty then
      Enqueue(p, s);
    else
      Perform(p, s, w);
    end;
  end;
end;

-- MISS ENGINE

ruleset q: QueueIndex do
  rule "engine starts entry"
    engine.phase = EngineIdle & queue[q].valid
    & (!queue[q].parked | VictimFreeCount() > 0 | checkpoint.discard)
    & !(exists r: QueueIndex do r < q & queue[r].valid & EntryLine(r) = EntryLine(q) end)
  ==>
  var p: Port;
      s: Slot;
      w: WayCount;
  begin
    queue[q].parked := false;
    engine.entry := q;
    p := queue[q].port;
    s := queue[q].slot;
    w := WayOf(EntryLine(q));
    if w = WAY_COUNT then
      engine.phase := EngineVictim;
    elsif EntryOperation(q) = Store & way[w].state = Dirty then
      engine.phase := EngineCopyDirty;
    else
      Complete();
      Perform(p, s, w);
    end;
  end;
end;

rule "engine copies Dirty line before store"
  engine.phase = EngineCopyDirty
  & WritebackFreeCount() > 0
  & !(ONE_COPY_OUTSIDE & BufferHolds(EntryLine(engine.entry)))
==>
var w: WayCount;
    i: WritebackIndex;
    p: Port;
    s: Slot;
begin
  w := WayOf(EntryLine(engine.entry));
  assert w != WAY_COUNT & way[w].state = Dirty "Dirty line left during its copy";
  for b: WritebackIndex do
    if !writeback[b].valid then i := b; end;
  end;
  writeback[i].valid := true;
  writeback[i].line := way[w].line;
  writeback[i].data := way[w].data;
  writeback[i].sent := false;
  p := queue[engine.entry].port;
  s := queue[engine.entry].slot;
  Complete();
  Perform(p, s, w);
end;

rule "engine takes Invalid way"
  engine.phase = EngineVictim & exists w: Way do way[w].state = Invalid end
==>
begin
  for w: Way do
    if way[w].state = Invalid then engine.way := w; end;
  end;
  engine.phase := EngineSource;
end;

-- LRU order is left free: either valid way may be the victim when no way is Clean.
ruleset w: Way do
  rule "engine evicts victim"
    engine.phase = EngineVictim
    & (forall v: Way do way[v].state != Invalid end)
    & (way[w].state = Clean | !(exists v: Way do way[v].state = Clean end))
  ==>
  var i: VictimIndex;
      b: WritebackIndex;
      blocked: boolean;
  begin
    blocked := ONE_COPY_OUTSIDE & BufferHolds(way[w].line);
    switch way[w].state
    case Clean:
      ClearWay(way[w]);
      engine.way := w;
      engine.phase := EngineSource;
    case Dirty:
      if !blocked & WritebackFreeCount() > 0 then
        for k: WritebackIndex do
          if !writeback[k].valid then b := k; end;
        end;
        writeback[b].valid := true;
        writeback[b].line := way[w].line;
        writeback[b].data := way[w].data;
        writeback[b].sent := false;
        ClearWay(way[w]);
        engine.way := w;
        engine.phase := EngineSource;
      end;
    case Speculative:
      if checkpoint.discard then
        ClearWay(way[w]);
        engine.way := w;
        engine.phase := EngineSource;
      elsif blocked then
        -- wait for the older copy's B
      elsif VictimFreeCount() > 0 then
        for k: VictimIndex do
          if victim[k].state = VictimFree then i := k; end;
        end;
        victim[i].line := way[w].line;
        victim[i].data := way[w].data;
        victim[i].sent := false;
        victim[i].refill := false;
        if checkpoint.commitVictims then
          victim[i].state := VictimCommitted;
          checkpoint.committedEarly := true;
        else
          victim[i].state := VictimSpeculative;
        end;
        ClearWay(way[w]);
        engine.way := w;
        engine.phase := EngineSource;
      else
        Park();
      end;
    else
      error "victim in an unexpected state";
    end;
  end;
end;

rule "engine chooses fill source"
  engine.phase = EngineSource
==>
var l: Line;
begin
  l := EntryLine(engine.entry);
  if VictimHolds(l) then
    for i: VictimIndex do
      if victim[i].state != VictimFree & victim[i].line = l then engine.victim := i; end;
    end;
    victim[engine.victim].refill := true;
    engine.phase := EngineReadVictim;
  elsif WritebackHolds(l) then
    for i: WritebackIndex do
      if writeback[i].valid & writeback[i].line = l then engine.fill := writeback[i].data; end;
    end;
    engine.fillState := Clean;
    engine.phase := EngineFill;
  elsif !WriteUnanswered(l) then
    assert !read.valid "second read in flight";
    read.valid := true;
    read.line := l;
    engine.phase := EngineReadMemory;
  end;
end;

-- The victim buffer answers a refill read a few cycles after the request.
rule "victim buffer answers refill read"
  engine.phase = EngineReadVictim
==>
var i: VictimIndex;
begin
  i := engine.victim;
  assert victim[i].state != VictimFree & victim[i].line = EntryLine(engine.entry)
    "refill read of a freed victim-buffer entry";
  engine.fill := victim[i].data;
  if victim[i].state = VictimSpeculative then
    engine.fillState := Speculative;
    ClearVictim(victim[i]);
  else
    engine.fillState := Clean;
    victim[i].refill := false;
  end;
  engine.phase := EngineFill;
end;

rule "engine writes fill and serves entry"
  engine.phase = EngineFill
==>
var w: Way;
    p: Port;
    s: Slot;
begin
  w := engine.way;
  assert way[w].state = Invalid "fill into a valid way";
  if !checkpoint.discard then
    assert engine.fill.latest "fill of stale data";
  end;
  way[w].state := engine.fillState;
  way[w].line := EntryLine(engine.entry);
  way[w].data := engine.fill;
  p := queue[engine.entry].port;
  s := queue[engine.entry].slot;
  Complete();
  Perform(p, s, w);
end;

-- MEMORY

rule "memory answers read"
  read.valid
==>
begin
  assert !WriteUnanswered(read.line) "read overtook an unanswered write of its line";
  assert engine.phase = EngineReadMemory "read data with no fill waiting";
  engine.fill := memory[read.line];
  engine.fillState := Clean;
  engine.phase := EngineFill;
  read.valid := false;
  undefine read.line;
end;

-- Memory takes AW and W as they are sent, and its B comes back later.
ruleset i: VictimIndex do
  rule "victim buffer writes entry"
    victim[i].state = VictimCommitted & !victim[i].sent & ResponseCountOf() < WRITE_SLOTS
  ==>
  var n: WriteCount;
  begin
    memory[victim[i].line] := victim[i].data;
    n := ResponseCountOf();
    response[n].valid := true;
    response[n].source := FromVictim;
    response[n].index := i;
    victim[i].sent := true;
  end;
end;

ruleset i: WritebackIndex do
  rule "writeback buffer writes entry"
    writeback[i].valid & !writeback[i].sent & ResponseCountOf() < WRITE_SLOTS
  ==>
  var n: WriteCount;
  begin
    memory[writeback[i].line] := writeback[i].data;
    n := ResponseCountOf();
    response[n].valid := true;
    response[n].source := FromWriteback;
    response[n].index := i;
    writeback[i].sent := true;
  end;
end;

-- With REFILL_HOLDS_ENTRY the victim buffer takes a B only when no refill reads that entry.
rule "buffer receives write response"
  response[0].valid
  & !(REFILL_HOLDS_ENTRY & response[0].source = FromVictim & victim[response[0].index].refill)
==>
begin
  if response[0].source = FromVictim then
    assert victim[response[0].index].state = VictimCommitted & victim[response[0].index].sent
      "B for a victim-buffer entry with no write";
    ClearVictim(victim[response[0].index]);
  else
    assert writeback[response[0].index].valid & writeback[response[0].index].sent
      "B for a writeback entry with no write";
    ClearWriteback(writeback[response[0].index]);
  end;
  for i: WriteIndex do
    if i < WRITE_SLOTS - 1 then
      response[i] := response[i + 1];
    else
      ClearResponse(response[i]);
    end;
  end;
end;

-- CHECKPOINT CONTROLLER

ruleset r: boolean do
  rule "controller raises ckpt_req"
    checkpoint.phase = CheckpointIdle
  ==>
  begin
    checkpoint.phase := CheckpointDrain;
    checkpoint.rollback := r;
    checkpoint.discard := r;
    checkpoint.commitVictims := false;
    checkpoint.committedEarly := false;
    checkpoint.failing := false;
    checkpoint.result := ResultDone;
    if r then
      FreeSpeculativeVictims();
    elsif AnyParked() then
      CommitVictims();
    end;
  end;
end;

-- Double error in Speculative data, found by a request of the draining epoch
rule "load finds uncorrectable Speculative data"
  checkpoint.phase = CheckpointDrain & !checkpoint.rollback & !checkpoint.failing
  & (exists w: Way do way[w].state = Speculative end)
  & (exists p: Port do PortCount(p) > 0 end)
==>
begin
  checkpoint.failing := true;
  if checkpoint.committedEarly then
    checkpoint.result := ResultLost;
  else
    checkpoint.result := ResultFailed;
    if ERROR_TURNS_DRAIN then
      checkpoint.discard := true;
      checkpoint.commitVictims := false;
      FreeSpeculativeVictims();
    end;
  end;
end;

rule "banks apply operation, ckpt_ack rises"
  checkpoint.phase = CheckpointDrain
  & (forall p: Port do PortCount(p) = 0 end)
  & QueueLength() = 0 & engine.phase = EngineIdle
==>
begin
  if checkpoint.discard | checkpoint.result = ResultFailed then
    for w: Way do
      if way[w].state = Speculative then ClearWay(way[w]); end;
    end;
    for i: VictimIndex do
      assert !(victim[i].state = VictimSpeculative & victim[i].refill) "refill pending at apply";
      if victim[i].state = VictimSpeculative then ClearVictim(victim[i]); end;
    end;
    for w: Way do
      if way[w].state != Invalid then RollbackData(way[w].data); end;
    end;
    for i: VictimIndex do
      if victim[i].state != VictimFree then RollbackData(victim[i].data); end;
    end;
    for i: WritebackIndex do
      if writeback[i].valid then RollbackData(writeback[i].data); end;
    end;
    for l: Line do
      RollbackData(memory[l]);
    end;
  else
    for w: Way do
      if way[w].state = Speculative then way[w].state := Dirty; end;
    end;
    for i: VictimIndex do
      if victim[i].state = VictimSpeculative then
        victim[i].state := VictimCommitted;
        victim[i].sent := false;
      end;
    end;
    for w: Way do
      if way[w].state != Invalid then CommitData(way[w].data); end;
    end;
    for i: VictimIndex do
      if victim[i].state != VictimFree then CommitData(victim[i].data); end;
    end;
    for i: WritebackIndex do
      if writeback[i].valid then CommitData(writeback[i].data); end;
    end;
    for l: Line do
      CommitData(memory[l]);
    end;
  end;

  -- The drain's rules end here, as the ports reopen.
  checkpoint.phase := CheckpointAcknowledge;
  if DRAIN_ENDS_AT_APPLY then
    checkpoint.discard := false;
    checkpoint.commitVictims := false;
    checkpoint.committedEarly := false;
  end;
end;

rule "controller lowers ckpt_req, ckpt_ack falls"
  checkpoint.phase = CheckpointAcknowledge
==>
begin
  checkpoint.phase := CheckpointIdle;
  checkpoint.rollback := false;
  checkpoint.discard := false;
  checkpoint.commitVictims := false;
  checkpoint.committedEarly := false;
  checkpoint.failing := false;
  checkpoint.result := ResultDone;
end;

-- OWNERSHIP

invariant "one copy of a line outside the banks"
  ONE_COPY_OUTSIDE -> forall l: Line do CopiesOutside(l) <= 1 end;

invariant "a line in one way at most"
  forall v: Way do forall w: Way do
    (v < w & way[v].state != Invalid & way[w].state != Invalid) -> way[v].line != way[w].line
  end end;

invariant "an entry under refill has a read waiting"
  forall i: VictimIndex do
    (victim[i].state != VictimFree & victim[i].refill) -> engine.phase = EngineReadVictim
  end;

-- DATA

invariant "Dirty line holds committed data"
  forall w: Way do
    way[w].state = Dirty -> (way[w].data.committed & way[w].data.latest)
  end;

invariant "Clean line equals memory"
  forall w: Way do
    (way[w].state = Clean & !BufferHolds(way[w].line)) -> way[w].data = memory[way[w].line]
  end;

invariant "memory holds a line that no unit holds"
  forall l: Line do
    (!InBank(l) & !BufferHolds(l) & !(engine.phase = EngineFill & EntryLine(engine.entry) = l))
    -> ((memory[l].latest | checkpoint.discard)
        & (memory[l].committed | (checkpoint.phase = CheckpointDrain & checkpoint.committedEarly)))
  end;

-- COVERAGE AND PROGRESS

cover "miss parked on a full victim buffer with a full miss queue"
  AnyParked() & QueueLength() = QUEUE_ENTRIES & VictimFreeCount() = 0;

cover "full victim buffer and full miss queue at ckpt_req"
  checkpoint.phase = CheckpointDrain & AnyParked() & QueueLength() = QUEUE_ENTRIES;

cover "commit turned into a rollback"
  checkpoint.phase = CheckpointAcknowledge & checkpoint.result = ResultFailed;

cover "checkpoint lost"
  checkpoint.phase = CheckpointAcknowledge & checkpoint.result = ResultLost;

cover "miss parked while its own line sits in the victim buffer"
  exists q: QueueIndex do queue[q].valid & queue[q].parked & VictimHolds(EntryLine(q)) end;

cover "refill from a Speculative victim"
  engine.phase = EngineFill & engine.fillState = Speculative;
