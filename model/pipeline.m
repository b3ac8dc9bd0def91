const
  PORT_COUNT: 2;
  PORT_DEPTH: 2;                -- unanswered requests of port 0
  OTHER_PORT_DEPTH: 1;          -- unanswered requests of port 1
  LINE_COUNT: 3;                -- lines of one set
  WAY_COUNT: 2;
  SHARE_ENTRIES: 1;             -- miss queue entries of each port
  QUEUE_ENTRIES: 2;

  -- Rule choices. The values below are the rules taken, and each other value gives
  -- a counterexample that make model-cases checks.
  SUBWORD_WRITE_DELAY: 2;       -- cycles from a sub-word store's read at M to its write
  SHARE_COUNTS_PIPELINE: true;  -- X counts the port's requests in X, T and M against its share

type
  Port: 0..PORT_COUNT-1;
  Slot: 0..PORT_DEPTH-1;
  Line: scalarset(LINE_COUNT);
  Way: 0..WAY_COUNT-1;
  WayCount: 0..WAY_COUNT;
  QueueIndex: 0..QUEUE_ENTRIES-1;
  QueueCount: 0..QUEUE_ENTRIES;
  Delay: 0..SUBWORD_WRITE_DELAY;

  Operation: enum { Load, StoreWord, StoreByte };    -- StoreByte reads, merges and writes
  LineState: enum { Invalid, Clean, Dirty, Speculative };
  VictimState: enum { VictimFree, VictimSpeculative, VictimCommitted };
  EnginePhase: enum { EngineIdle, EngineAsk, EngineWaitFill, EngineAskFill };
  FillSource: enum { FromMemory, FromVictim, FromWriteback };
  CheckpointPhase: enum { CheckpointIdle, CheckpointDrain, CheckpointAcknowledge };

  -- Ghost value of one copy of a line
  Data: record
    latest: boolean;            -- holds the newest store of the line
    committed: boolean;         -- holds the line as of the last commit
  end;

  Request: record
    valid: boolean;
    operation: Operation;
    line: Line;
    issued: boolean;            -- left the port for X
    performed: boolean;         -- read or wrote the line
    answered: boolean;
  end;

  StageEntry: record
    valid: boolean;
    port: Port;
    slot: Slot;
    way: Way;                   -- StoreByte after M: the way it writes
    stale: boolean;             -- StoreByte after M: a newer store hit its line
    delay: Delay;               -- StoreByte after M: cycles since M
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

var
  request: array[Port] of array[Slot] of Request;    -- oldest first
  stageX: StageEntry;
  stageT: StageEntry;
  stageM: StageEntry;
  stageD: StageEntry;
  stageE: StageEntry;
  late: StageEntry;                                   -- sub-word write after E
  way: array[Way] of WayEntry;
  queue: array[QueueIndex] of QueueEntry;             -- arrival order

  engine: record
    phase: EnginePhase;
    entry: QueueIndex;
    way: Way;
    source: FillSource;
    ready: boolean;             -- fill data has arrived
    fill: Data;
    fillState: LineState;
  end;

  victim: record                -- one entry stands for the full buffer
    state: VictimState;
    line: Line;
    data: Data;
  end;
  writeback: record
    valid: boolean;
    line: Line;
    data: Data;
  end;
  memory: array[Line] of Data;

  checkpoint: record
    phase: CheckpointPhase;
    rollback: boolean;
    commitVictims: boolean;
  end;

-- HELPERS

procedure ClearRequest(var r: Request);
begin
  r.valid := false;
  undefine r.operation;
  undefine r.line;
  undefine r.issued;
  undefine r.performed;
  undefine r.answered;
end;

procedure ClearStage(var s: StageEntry);
begin
  s.valid := false;
  undefine s.port;
  undefine s.slot;
  undefine s.way;
  undefine s.stale;
  undefine s.delay;
end;

procedure ClearWay(var w: WayEntry);
begin
  w.state := Invalid;
  undefine w.line;
  undefine w.data;
end;

procedure ClearQueueEntry(var q: QueueEntry);
begin
  q.valid := false;
  undefine q.port;
  undefine q.slot;
  undefine q.parked;
end;

procedure ClearVictim();
begin
  victim.state := VictimFree;
  undefine victim.line;
  undefine victim.data;
end;

procedure ClearWriteback();
begin
  writeback.valid := false;
  undefine writeback.line;
  undefine writeback.data;
end;

procedure ClearEngine();
begin
  engine.phase := EngineIdle;
  undefine engine.entry;
  undefine engine.way;
  undefine engine.source;
  undefine engine.ready;
  undefine engine.fill;
  undefine engine.fillState;
end;

function LineOf(p: Port; s: Slot): Line;
begin
  return request[p][s].line;
end;

function OperationOf(p: Port; s: Slot): Operation;
begin
  return request[p][s].operation;
end;

function EntryLine(q: QueueIndex): Line;
begin
  return request[queue[q].port][queue[q].slot].line;
end;

function WayOf(l: Line): WayCount;
begin
  for w: Way do
    if way[w].state != Invalid & way[w].line = l then return w; end;
  end;
  return WAY_COUNT;
end;

function QueueHolds(l: Line): boolean;
begin
  return exists q: QueueIndex do queue[q].valid & EntryLine(q) = l end;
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

function ShareUsed(p: Port): QueueCount;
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

function PortCount(p: Port): 0..PORT_DEPTH;
var n: 0..PORT_DEPTH;
begin
  n := 0;
  for s: Slot do
    if request[p][s].valid then n := n + 1; end;
  end;
  return n;
end;

function BufferHolds(l: Line): boolean;
begin
  return (victim.state != VictimFree & victim.line = l) | (writeback.valid & writeback.line = l);
end;

function PipelineEmpty(): boolean;
begin
  return !stageX.valid & !stageT.valid & !stageM.valid & !stageD.valid & !stageE.valid & !late.valid;
end;

function Discard(): boolean;
begin
  return checkpoint.phase = CheckpointDrain & checkpoint.rollback;
end;

function InStage(s: StageEntry; p: Port): boolean;
begin
  return s.valid & s.port = p;
end;

function Unissued(p: Port): boolean;
begin
  return exists s: Slot do request[p][s].valid & !request[p][s].issued end;
end;

-- GHOST DATA

procedure Supersede(l: Line);
begin
  for w: Way do
    if way[w].state != Invalid & way[w].line = l then way[w].data.latest := false; end;
  end;
  if victim.state != VictimFree & victim.line = l then victim.data.latest := false; end;
  if writeback.valid & writeback.line = l then writeback.data.latest := false; end;
  memory[l].latest := false;

  -- A sub-word store that read the line before this write would merge over it.
  if stageD.valid & LineOf(stageD.port, stageD.slot) = l
     & OperationOf(stageD.port, stageD.slot) = StoreByte then stageD.stale := true; end;
  if stageE.valid & LineOf(stageE.port, stageE.slot) = l
     & OperationOf(stageE.port, stageE.slot) = StoreByte then stageE.stale := true; end;
  if late.valid & LineOf(late.port, late.slot) = l then late.stale := true; end;
end;

procedure WriteWay(w: Way);
begin
  Supersede(way[w].line);
  way[w].data.latest := true;
  way[w].data.committed := false;
  way[w].state := Speculative;
end;

-- PORTS

procedure Perform(p: Port; s: Slot; d: Data);
begin
  assert request[p][s].valid & !request[p][s].performed "request performed twice";
  for t: Slot do
    if t < s & request[p][t].valid & !request[p][t].performed then
      assert request[p][t].line != request[p][s].line "request passed an older one to its line";
    end;
  end;
  if request[p][s].operation = Load & !Discard() then
    assert d.latest "load returned stale data";
  end;
  request[p][s].performed := true;
end;

procedure ShiftSlot(var e: StageEntry; p: Port);
begin
  if e.valid & e.port = p then
    assert e.slot > 0 "answered request still in the pipeline";
    e.slot := e.slot - 1;
  end;
end;

procedure Answer(p: Port; s: Slot);
begin
  assert request[p][s].valid & request[p][s].performed & !request[p][s].answered
    "response for no performed request";
  request[p][s].answered := true;
end;

-- Responses leave in request order through the port's response buffer.
procedure Retire();
begin
  for p: Port do
    while request[p][0].valid & request[p][0].answered do
      for t: Slot do
        if t < PORT_DEPTH - 1 then
          request[p][t] := request[p][t + 1];
        else
          ClearRequest(request[p][t]);
        end;
      end;
      ShiftSlot(stageX, p);
      ShiftSlot(stageT, p);
      ShiftSlot(stageM, p);
      ShiftSlot(stageD, p);
      ShiftSlot(stageE, p);
      ShiftSlot(late, p);
      for q: QueueIndex do
        if queue[q].valid & queue[q].port = p then
          assert queue[q].slot > 0 "answered request still queued";
          queue[q].slot := queue[q].slot - 1;
        end;
      end;
    end;
  end;
end;

-- MISS QUEUE

procedure Enqueue(p: Port; s: Slot);
var n: QueueCount;
begin
  assert ShareUsed(p) < SHARE_ENTRIES "miss queue share overflow";
  n := QueueLength();
  queue[n].valid := true;
  queue[n].port := p;
  queue[n].slot := s;
  queue[n].parked := false;
end;

procedure Dequeue(q: QueueIndex);
begin
  for i: QueueIndex do
    if i >= q then
      if i < QUEUE_ENTRIES - 1 then
        queue[i] := queue[i + 1];
      else
        ClearQueueEntry(queue[i]);
      end;
    end;
  end;
end;

-- Oldest entry that may start: not parked unless it can go on, and first for its line
function StartableEntry(): QueueCount;
begin
  for q: QueueIndex do
    if queue[q].valid
       & (!queue[q].parked | victim.state = VictimFree | Discard())
       & !(exists r: QueueIndex do r < q & queue[r].valid & EntryLine(r) = EntryLine(q) end) then
      return q;
    end;
  end;
  return QUEUE_ENTRIES;
end;

procedure CommitVictims();
begin
  checkpoint.commitVictims := true;
  if victim.state = VictimSpeculative then victim.state := VictimCommitted; end;
end;

-- START STATE

startstate
begin
  for p: Port do
    for s: Slot do
      ClearRequest(request[p][s]);
    end;
  end;
  ClearStage(stageX);
  ClearStage(stageT);
  ClearStage(stageM);
  ClearStage(stageD);
  ClearStage(stageE);
  ClearStage(late);
  for w: Way do
    ClearWay(way[w]);
  end;
  for q: QueueIndex do
    ClearQueueEntry(queue[q]);
  end;
  ClearEngine();
  ClearVictim();
  ClearWriteback();
  for l: Line do
    memory[l].latest := true;
    memory[l].committed := true;
  end;
  checkpoint.phase := CheckpointIdle;
  checkpoint.rollback := false;
  checkpoint.commitVictims := false;
end;

-- CORES AND MEMORY

ruleset p: Port; o: Operation; l: Line do
  rule "core request accepted"
    checkpoint.phase != CheckpointDrain & !PortParked(p)
    & PortCount(p) < (p = 0 ? PORT_DEPTH : OTHER_PORT_DEPTH)
    & !Unissued(p)
  ==>
  var s: Slot;
  begin
    s := PortCount(p);
    request[p][s].valid := true;
    request[p][s].operation := o;
    request[p][s].line := l;
    request[p][s].issued := false;
    request[p][s].performed := false;
    request[p][s].answered := false;
  end;
end;

rule "memory returns fill"
  engine.phase = EngineWaitFill & !engine.ready
==>
begin
  engine.ready := true;
  if engine.source = FromMemory then
    assert !BufferHolds(EntryLine(engine.entry)) "read overtook an unanswered write of its line";
    engine.fill := memory[EntryLine(engine.entry)];
    engine.fillState := Clean;
  end;
end;

rule "memory answers victim-buffer write"
  victim.state = VictimCommitted
==>
begin
  memory[victim.line] := victim.data;
  ClearVictim();
end;

rule "memory answers writeback write"
  writeback.valid
==>
begin
  memory[writeback.line] := writeback.data;
  ClearWriteback();
end;

-- CLOCK

-- One rule is one clock cycle. v picks the victim among two ways that are both
-- Dirty or Speculative, standing for the LRU bit.
ruleset v: Way; first: Port do
  rule "clock"
    (v = 0 | engine.phase = EngineAsk)
    & (Unissued(first) | !(exists c: Port do Unissued(c) end))
  ==>
  var newX: StageEntry;
      newD: StageEntry;
      macroBusy: boolean;
      owned: boolean;
      w: WayCount;
      p: Port;
      s: Slot;
      q: QueueCount;
      n: 0..3;
      candidate: Port;
      found: boolean;
      l: Line;
  begin
    ClearStage(newX);
    ClearStage(newD);
    macroBusy := false;
    owned := PipelineEmpty();

    -- SUB-WORD WRITES
    -- A StoreByte writes SUBWORD_WRITE_DELAY cycles after its read at M.
    if late.valid then
      late.delay := late.delay + 1;
      if late.delay = SUBWORD_WRITE_DELAY then
        assert !late.stale "sub-word store merged over a newer store";
        assert way[late.way].state != Invalid & way[late.way].line = LineOf(late.port, late.slot)
          "sub-word store writes a way that changed";
        WriteWay(late.way);
        macroBusy := true;
        Perform(late.port, late.slot, way[late.way].data);
        Answer(late.port, late.slot);
        ClearStage(late);
      end;
    end;

    -- STAGE E
    if stageE.valid then
      p := stageE.port;
      s := stageE.slot;
      if OperationOf(p, s) = StoreByte then
        stageE.delay := stageE.delay + 1;
        if stageE.delay = SUBWORD_WRITE_DELAY then
          assert !stageE.stale "sub-word store merged over a newer store";
          assert way[stageE.way].state != Invalid & way[stageE.way].line = LineOf(p, s)
            "sub-word store writes a way that changed";
          assert !macroBusy "two writes in one cycle";
          WriteWay(stageE.way);
          macroBusy := true;
          Perform(p, s, way[stageE.way].data);
          Answer(p, s);
        else
          assert !late.valid "second sub-word write pending";
          late := stageE;
        end;
      else
        Answer(p, s);
      end;
      ClearStage(stageE);
    end;

    -- STAGE D
    if stageD.valid & OperationOf(stageD.port, stageD.slot) = StoreByte then
      stageD.delay := stageD.delay + 1;
    end;

    -- STAGE M
    -- Tag compare, line state and the match against the miss queue, which
    -- also holds the engine's current entry.
    if stageM.valid then
      p := stageM.port;
      s := stageM.slot;
      l := LineOf(p, s);
      w := WayOf(l);
      if QueueHolds(l) then
        Enqueue(p, s);
      elsif w = WAY_COUNT then
        Enqueue(p, s);
      elsif OperationOf(p, s) != Load & way[w].state = Dirty then
        Enqueue(p, s);
      else
        assert !macroBusy "macro read and write in one cycle";
        macroBusy := true;
        newD := stageM;
        switch OperationOf(p, s)
        case Load:
          Perform(p, s, way[w].data);
        case StoreWord:
          WriteWay(w);
          Perform(p, s, way[w].data);
        case StoreByte:
          way[w].state := Speculative;
          newD.way := w;
          newD.stale := false;
          newD.delay := 0;
        end;
      end;
    end;

    -- MISS ENGINE
    -- The engine asks for the bank, X stops issuing, and it acts once X to E
    -- and the sub-word write are empty.
    switch engine.phase
    case EngineIdle:
      q := StartableEntry();
      if q < QUEUE_ENTRIES then
        queue[q].parked := false;
        engine.entry := q;
        engine.phase := EngineAsk;
      end;

    case EngineAsk:
      if owned & !macroBusy then
        p := queue[engine.entry].port;
        s := queue[engine.entry].slot;
        l := LineOf(p, s);
        w := WayOf(l);
        if w != WAY_COUNT then
          -- Present: served here, a Dirty line copied out first.
          if OperationOf(p, s) = Load | way[w].state != Dirty then
            macroBusy := true;
            if OperationOf(p, s) != Load then
              WriteWay(w);
            end;
            Perform(p, s, way[w].data);
            Dequeue(engine.entry);
            ClearEngine();
            Answer(p, s);
          elsif !writeback.valid & !BufferHolds(l) then
            writeback.valid := true;
            writeback.line := way[w].line;
            writeback.data := way[w].data;
            macroBusy := true;
            WriteWay(w);
            Perform(p, s, way[w].data);
            Dequeue(engine.entry);
            ClearEngine();
            Answer(p, s);
          end;
        else
          found := false;
          if exists u: Way do way[u].state = Invalid end then
            for u: Way do
              if way[u].state = Invalid then w := u; end;
            end;
            found := true;
          elsif exists u: Way do way[u].state = Clean end then
            for u: Way do
              if way[u].state = Clean then w := u; end;
            end;
            ClearWay(way[w]);
            found := true;
          else
            w := v;
            if way[w].state = Dirty then
              if !writeback.valid & !BufferHolds(way[w].line) then
                writeback.valid := true;
                writeback.line := way[w].line;
                writeback.data := way[w].data;
                ClearWay(way[w]);
                found := true;
              end;
            elsif Discard() then
              ClearWay(way[w]);
              found := true;
            elsif BufferHolds(way[w].line) then
              -- wait for the older copy's write
            elsif victim.state = VictimFree then
              victim.line := way[w].line;
              victim.data := way[w].data;
              if checkpoint.commitVictims then
                victim.state := VictimCommitted;
              else
                victim.state := VictimSpeculative;
              end;
              ClearWay(way[w]);
              found := true;
            else
              -- Full victim buffer: park with no state changed and free the engine.
              queue[engine.entry].parked := true;
              ClearEngine();
              if checkpoint.phase = CheckpointDrain & !checkpoint.rollback then
                CommitVictims();
              end;
            end;
          end;
          if found then
            macroBusy := true;
            engine.way := w;
            engine.ready := false;
            if victim.state != VictimFree & victim.line = l then
              engine.source := FromVictim;
              engine.fill := victim.data;
              if victim.state = VictimSpeculative then
                engine.fillState := Speculative;
                ClearVictim();
              else
                engine.fillState := Clean;
              end;
              engine.ready := true;
            elsif writeback.valid & writeback.line = l then
              engine.source := FromWriteback;
              engine.fill := writeback.data;
              engine.fillState := Clean;
              engine.ready := true;
            else
              engine.source := FromMemory;
            end;
            engine.phase := EngineWaitFill;
          end;
        end;
      end;

    case EngineWaitFill:
      if engine.ready then
        engine.phase := EngineAskFill;
      end;

    -- The fill serves its entry and every entry of the same line behind it.
    case EngineAskFill:
      if owned & !macroBusy then
        w := engine.way;
        l := EntryLine(engine.entry);
        assert way[w].state = Invalid "fill into a valid way";
        if !Discard() then
          assert engine.fill.latest "fill of stale data";
        end;
        way[w].state := engine.fillState;
        way[w].line := l;
        way[w].data := engine.fill;
        macroBusy := true;
        q := engine.entry;
        while q < QUEUE_ENTRIES do
          if queue[q].valid & EntryLine(q) = l then
            p := queue[q].port;
            s := queue[q].slot;
            if OperationOf(p, s) != Load then
              WriteWay(w);
            end;
            Perform(p, s, way[w].data);
            Answer(p, s);
            Dequeue(q);
          else
            q := q + 1;
          end;
        end;
        ClearEngine();
      end;
    end;

    -- STAGE X
    -- A port issues only while the engine leaves the bank alone, no StoreByte
    -- is in X or T, and its share has room for its requests in X, T and M.
    if (engine.phase = EngineIdle | engine.phase = EngineWaitFill)
       & !(stageX.valid & OperationOf(stageX.port, stageX.slot) = StoreByte)
       & !(stageT.valid & OperationOf(stageT.port, stageT.slot) = StoreByte) then
      found := false;
      for k: 0..1 do
        for c: Port do
          if !found & ((k = 0 & c = first) | (k = 1 & c != first)) then
            n := 1;
            if SHARE_COUNTS_PIPELINE then
              if InStage(stageX, c) then n := n + 1; end;
              if InStage(stageT, c) then n := n + 1; end;
            end;
            if ShareUsed(c) + n <= SHARE_ENTRIES then
              for t: Slot do
                if !found & request[c][t].valid & !request[c][t].issued then
                  found := true;
                  candidate := c;
                  s := t;
                end;
              end;
            end;
          end;
        end;
      end;
      if found then
        request[candidate][s].issued := true;
        newX.valid := true;
        newX.port := candidate;
        newX.slot := s;
      end;
    end;

    -- SHIFT
    stageE := stageD;
    stageD := newD;
    stageM := stageT;
    stageT := stageX;
    stageX := newX;
    Retire();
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
    checkpoint.commitVictims := false;
    if r then
      if victim.state = VictimSpeculative then ClearVictim(); end;
    elsif AnyParked() then
      CommitVictims();
    end;
  end;
end;

rule "banks apply operation, ckpt_ack rises"
  checkpoint.phase = CheckpointDrain
  & (forall p: Port do PortCount(p) = 0 end)
  & QueueLength() = 0 & engine.phase = EngineIdle
  & !stageX.valid & PipelineEmpty()
==>
begin
  if checkpoint.rollback then
    for w: Way do
      if way[w].state = Speculative then ClearWay(way[w]); end;
    end;
    if victim.state = VictimSpeculative then ClearVictim(); end;
    for w: Way do
      if way[w].state != Invalid then way[w].data.latest := way[w].data.committed; end;
    end;
    if victim.state != VictimFree then victim.data.latest := victim.data.committed; end;
    if writeback.valid then writeback.data.latest := writeback.data.committed; end;
    for l: Line do
      memory[l].latest := memory[l].committed;
    end;
  else
    for w: Way do
      if way[w].state = Speculative then way[w].state := Dirty; end;
    end;
    if victim.state = VictimSpeculative then victim.state := VictimCommitted; end;
    for w: Way do
      if way[w].state != Invalid then way[w].data.committed := way[w].data.latest; end;
    end;
    if victim.state != VictimFree then victim.data.committed := victim.data.latest; end;
    if writeback.valid then writeback.data.committed := writeback.data.latest; end;
    for l: Line do
      memory[l].committed := memory[l].latest;
    end;
  end;
  checkpoint.phase := CheckpointAcknowledge;
  checkpoint.rollback := false;
  checkpoint.commitVictims := false;
end;

rule "controller lowers ckpt_req, ckpt_ack falls"
  checkpoint.phase = CheckpointAcknowledge
==>
begin
  checkpoint.phase := CheckpointIdle;
end;

-- OWNERSHIP

invariant "one copy of a line outside the banks"
  !(victim.state != VictimFree & writeback.valid & victim.line = writeback.line);

invariant "a line in one way at most"
  way[0].state != Invalid & way[1].state != Invalid -> way[0].line != way[1].line;

invariant "requests in X, T and M fit the port's share"
  forall p: Port do
    ShareUsed(p)
    + (InStage(stageX, p) ? 1 : 0)
    + (InStage(stageT, p) ? 1 : 0)
    + (InStage(stageM, p) ? 1 : 0) <= SHARE_ENTRIES
  end;

-- DATA

invariant "Dirty line holds committed data"
  forall w: Way do
    way[w].state = Dirty -> (way[w].data.committed & way[w].data.latest)
  end;

invariant "memory holds a line that no unit holds"
  forall l: Line do
    (WayOf(l) = WAY_COUNT & !BufferHolds(l)
     & !((engine.phase = EngineWaitFill | engine.phase = EngineAskFill) & EntryLine(engine.entry) = l))
    -> ((memory[l].latest | Discard())
        & (memory[l].committed | (checkpoint.phase = CheckpointDrain & checkpoint.commitVictims)))
  end;

-- COVERAGE

cover "full victim buffer, parked miss and full miss queue"
  AnyParked() & QueueLength() = QUEUE_ENTRIES & victim.state != VictimFree;

cover "full miss queue at ckpt_req with a parked miss"
  checkpoint.phase = CheckpointDrain & AnyParked() & QueueLength() = QUEUE_ENTRIES;

cover "sub-word write pending while the engine asks"
  (stageE.valid | late.valid) & engine.phase = EngineAsk;

cover "port stalled by its entry behind another port's parked miss"
  exists q: QueueIndex do exists r: QueueIndex do
    queue[q].valid & !queue[q].parked & queue[r].valid & queue[r].parked
    & queue[q].port != queue[r].port & EntryLine(q) = EntryLine(r)
    & Unissued(queue[q].port) & ShareUsed(queue[q].port) = SHARE_ENTRIES
  end end;

cover "fill serves a second entry of its line"
  engine.phase = EngineAskFill
  & exists q: QueueIndex do queue[q].valid & q != engine.entry & EntryLine(q) = EntryLine(engine.entry) end;
