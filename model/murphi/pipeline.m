const
  -- A tile has two quad positions here, so two quads share pixels exactly when
  -- they address the same position of the same tile. A pixel's value counts
  -- the quads blended into it, and a quad carries its place in program order.
  TileCount: 3;
  PositionCount: 2;
  PixelCount: 6;             -- TileCount * PositionCount
  LineCount: 2;
  QuadCount: 5;              -- quads sent over one run
  TopDelay: 1;               -- top registers between the slice's ready and the quad port
  Window: 4;                 -- TopDelay + 3 quads can still reach S1 once ready falls
  QueueSize: 6;              -- Window + 2
  BackgroundMax: 2;
  FillRows: 8;
  FillGap: 7;                -- fill_hold to row 0, the least the contract allows

  -- fault switches, set only by the model-faults target
  FaultShortWindow: false;
  FaultReplaySpacing: false;
  FaultReplayInFill: false;
  FaultEarlyUnpend: false;
  FaultVictimInFlight: false;
  FaultMissBeforeEviction: false;

type
  TileId: 0..TileCount-1;
  PositionId: 0..PositionCount-1;
  LineId: 0..LineCount-1;
  Count: 0..QuadCount;
  QueueIndex: 0..QueueSize-1;
  QueueFill: 0..QueueSize;
  RowId: 0..FillRows-1;
  FillOffset: -9..FillRows;  -- cycle minus the cycle of row 0 on the fill port

  Quad: record
    valid: boolean;
    replay: boolean;
    tile: TileId;
    position: PositionId;
    seq: Count;              -- place in program order among quads to this pixel
    line: LineId;            -- from S1 on
    value: Count;            -- bank data in S3, operand in S4 and S5, result in S6 and WB
  end;

  Entry: record
    tile: TileId;
    position: PositionId;
    seq: Count;
    line: LineId;
  end;

  Line: record
    valid: boolean;
    tile: TileId;
    dirty: boolean;
    pending: boolean;        -- fill outstanding or queue not drained
    filled: boolean;         -- pending, with every fill row written
  end;

  EvictState: enum {EvictIdle, EvictWaiting, EvictRequested, EvictReading};

var
  -- top side
  readyTop: array[1..TopDelay] of boolean;
  port: Quad;
  sent: Count;
  issued: array[TileId] of array[PositionId] of Count;
  missFifo: array[0..1] of record line: LineId; tile: TileId; end;
  missFill: 0..2;
  fillActive: boolean;
  fillOffset: FillOffset;
  fillLine: LineId;
  fillTile: TileId;

  -- slice
  readySlice: boolean;
  lowCount: 0..TopDelay + 1;
  s0: Quad;
  s1: Quad;
  s2: Quad;
  s3: Quad;
  s4: Quad;
  s5: Quad;
  s6: Quad;
  wb: Quad;
  line: array[LineId] of Line;
  lru: LineId;
  queue: array[QueueIndex] of Entry;
  queueFill: QueueFill;
  -- entries of lines outside the model, which free one at a time at any cycle
  background: 0..BackgroundMax;
  replayTail: 0..2;
  evictState: EvictState;   -- of the oldest writeback
  evictions: array[0..LineCount-1] of record line: LineId; tile: TileId; end;
  evictFill: 0..LineCount;
  evictRow: RowId;
  evictValue: array[PositionId] of Count;

  bank: array[LineId] of array[PositionId] of Count;
  memory: array[TileId] of array[PositionId] of Count;

  -- tiles whose quad found no victim, which the slice's 32 lines always have;
  -- such a quad is dropped and its tile leaves the run
  lost: array[TileId] of boolean;

-- HELPERS
function Threshold(): QueueFill;
begin
  if FaultShortWindow then
    return Window - 1;
  else
    return Window;
  end;
end;

function SamePixel(a: Quad; b: Quad): boolean;
begin
  return a.valid & b.valid & a.tile = b.tile & a.position = b.position;
end;

function FillHold(): boolean;
begin
  return fillActive & fillOffset <= FillRows - 1;
end;

function FillWrites(): boolean;
begin
  return fillActive & fillOffset >= 1;
end;

-- a replay knows its line from S0 on, a new quad from S2 on
function InFlight(l: LineId): boolean;
begin
  return (s0.valid & s0.replay & s0.line = l) | (s1.valid & s1.replay & s1.line = l)
       | (s2.valid & s2.line = l) | (s3.valid & s3.line = l) | (s4.valid & s4.line = l)
       | (s5.valid & s5.line = l) | (s6.valid & s6.line = l);
end;

function Eligible(l: LineId): boolean;
begin
  return !line[l].pending & (!InFlight(l) | FaultVictimInFlight);
end;

function Victim(): LineId;
begin
  if Eligible(lru) then
    return lru;
  end;
  return 1 - lru;
end;

function QueuedFor(l: LineId): boolean;
begin
  return exists i: QueueIndex do i < queueFill & queue[i].line = l end;
end;

function OldestFilled(): QueueFill;
begin
  for i: QueueIndex do
    if i < queueFill & line[queue[i].line].filled then
      return i;
    end;
  end;
  return QueueSize;
end;

function Quiet(): boolean;
begin
  return sent = QuadCount & !port.valid & !s0.valid & !s1.valid & !s2.valid & !s3.valid
       & !s4.valid & !s5.valid & !s6.valid & !wb.valid & queueFill = 0 & missFill = 0
       & !fillActive & evictState = EvictIdle;
end;

procedure Empty(var q: Quad);
begin
  undefine q;
  q.valid := false;
end;

procedure SendMiss(l: LineId; t: TileId);
begin
  assert missFill < 2 "miss sent without a request credit";
  missFifo[missFill].line := l;
  missFifo[missFill].tile := t;
  missFill := missFill + 1;
end;

procedure Enqueue(q: Quad; l: LineId);
begin
  assert queueFill + background < QueueSize "an accepted quad finds the miss queue full";
  queue[queueFill].tile := q.tile;
  queue[queueFill].position := q.position;
  queue[queueFill].seq := q.seq;
  queue[queueFill].line := l;
  queueFill := queueFill + 1;
end;

procedure Dequeue(i: QueueIndex);
begin
  for j: QueueIndex do
    if j >= i & j + 1 < queueFill then
      queue[j] := queue[j + 1];
    end;
  end;
  queueFill := queueFill - 1;
  undefine queue[queueFill];
end;

-- S1: tag search, then hit, queue behind a pending line, or allocate a victim
procedure TagStage(var q: Quad);
var hit: boolean;
    l: LineId;
    v: LineId;
begin
  if q.replay then
    assert line[q.line].valid & line[q.line].tile = q.tile "replay to a line that lost its tile";
    line[q.line].dirty := true;
    lru := 1 - q.line;
    return;
  end;

  if lost[q.tile] then
    Empty(q);
    return;
  end;

  hit := false;
  for i: LineId do
    if line[i].valid & line[i].tile = q.tile then
      hit := true;
      l := i;
    end;
  end;

  if hit then
    if line[l].pending then
      Enqueue(q, l);
      Empty(q);
    else
      q.line := l;
      line[l].dirty := true;
      lru := 1 - l;
    end;
    return;
  end;

  v := Victim();
  if !Eligible(v) then
    lost[q.tile] := true;
    Empty(q);
  else
    if line[v].valid & line[v].dirty then
      assert evictFill < LineCount "writeback list overrun";
      evictions[evictFill].line := v;
      evictions[evictFill].tile := line[v].tile;
      evictFill := evictFill + 1;
      if evictState = EvictIdle then
        evictState := EvictWaiting;
      end;
      if FaultMissBeforeEviction then
        SendMiss(v, q.tile);
      end;
    else
      SendMiss(v, q.tile);
    end;
    line[v].valid := true;
    line[v].tile := q.tile;
    line[v].dirty := false;
    line[v].pending := true;
    line[v].filled := false;
    lru := 1 - v;
    Enqueue(q, v);
    Empty(q);
  end;
end;

procedure Reset(b: 0..BackgroundMax);
begin
  background := b;
  for i: 1..TopDelay do
    readyTop[i] := true;
  end;
  Empty(port);
  sent := 0;
  for t: TileId do
    for p: PositionId do
      issued[t][p] := 0;
      memory[t][p] := 0;
    end;
    lost[t] := false;
  end;
  undefine missFifo;
  missFill := 0;
  fillActive := false;
  undefine fillOffset;
  undefine fillLine;
  undefine fillTile;
  readySlice := true;
  lowCount := 0;
  Empty(s0);
  Empty(s1);
  Empty(s2);
  Empty(s3);
  Empty(s4);
  Empty(s5);
  Empty(s6);
  Empty(wb);
  -- tiles 0 and 1 cached and clean, tile 2 absent
  for l: LineId do
    line[l].valid := true;
    line[l].tile := l;
    line[l].dirty := false;
    line[l].pending := false;
    line[l].filled := false;
    for p: PositionId do
      bank[l][p] := 0;
    end;
  end;
  lru := 0;
  undefine queue;
  queueFill := 0;
  replayTail := 0;
  evictState := EvictIdle;
  undefine evictions;
  evictFill := 0;
  undefine evictRow;
  undefine evictValue;
end;

-- CLOCK
-- One rule is one core cycle. The parameters are the choices of the top, the
-- encoder and the lines outside the model in that cycle: the pixel of the quad
-- sent (PixelCount for none), whether a fill starts, whether the eviction bus
-- is granted, and whether a background entry frees.
procedure Clock(send: 0..PixelCount; startFill: boolean; grant: boolean; drain: boolean);
var next0: Quad;
    next1: Quad;
    next2: Quad;
    next3: Quad;
    next4: Quad;
    next5: Quad;
    next6: Quad;
    nextWb: Quad;
    nextPort: Quad;
    nextReady: boolean;
    replayFrom: QueueFill;
    replayNow: boolean;
    evictReads: boolean;
begin
  -- bank port checks
  evictReads := evictState = EvictReading;
  assert !(FillWrites() & s6.valid) "a quad or replay writes the banks during fill rows";
  assert !(evictReads & s2.valid) "an eviction read meets a quad in S2";

  -- eviction read, before this cycle's writes land
  for p: PositionId do
    if evictReads & evictRow = 4 * p then
      evictValue[p] := bank[evictions[0].line][p];
    end;
  end;

  -- write-back register and S6
  nextWb := s6;
  if s6.valid then
    bank[s6.line][s6.position] := s6.value;
  end;

  -- S5 result, checked against program order
  next6 := s5;
  if s5.valid then
    next6.value := s5.value + 1;
    assert lost[s5.tile] | next6.value = s5.seq "blend out of program order or on a stale destination";
  end;
  next5 := s4;

  -- S3 operand registers with the same-pixel forward from S6 and WB
  next4 := s3;
  if s3.valid then
    if SamePixel(s6, s3) & s6.line = s3.line then
      next4.value := s6.value;
    elsif SamePixel(wb, s3) & wb.line = s3.line then
      next4.value := wb.value;
    end;
  end;

  -- S2 bank read, before this cycle's writes land
  next3 := s2;
  if s2.valid then
    next3.value := bank[s2.line][s2.position];
  end;

  -- S1 tag search
  next2 := s1;
  if s1.valid then
    TagStage(next2);
  end;
  next1 := s0;

  -- fill rows 0 and 4 hold the two positions
  for p: PositionId do
    if fillActive & fillOffset = 1 + 4 * p then
      bank[fillLine][p] := memory[fillTile][p];
    end;
  end;

  -- S0 takes the port or a replay
  replayFrom := OldestFilled();
  replayNow := replayFrom < QueueSize
             & lowCount > TopDelay & !port.valid
             & (!FillHold() | FaultReplayInFill)
             & evictState = EvictIdle;
  if replayNow & !FaultReplaySpacing then
    for i: QueueIndex do
      if i = replayFrom
         & ((s0.valid & s0.tile = queue[i].tile & s0.position = queue[i].position)
            | (s1.valid & s1.tile = queue[i].tile & s1.position = queue[i].position)) then
        replayNow := false;
      end;
    end;
  end;
  if replayNow then
    undefine next0;
    next0.valid := true;
    next0.replay := true;
    for i: QueueIndex do
      if i = replayFrom then
        next0.tile := queue[i].tile;
        next0.position := queue[i].position;
        next0.seq := queue[i].seq;
        next0.line := queue[i].line;
      end;
    end;
    Dequeue(replayFrom);
    replayTail := 2;
  else
    next0 := port;
    if replayTail > 0 then
      replayTail := replayTail - 1;
    end;
  end;

  -- distributor: ready, forward spacing and fill stop
  Empty(nextPort);
  if send < PixelCount then
    nextPort.valid := true;
    nextPort.replay := false;
    nextPort.tile := send / PositionCount;
    nextPort.position := send % PositionCount;
    alias n: issued[nextPort.tile][nextPort.position] do
      n := n + 1;
      nextPort.seq := n;
    end;
    sent := sent + 1;
  end;

  -- eviction: wait for S2 to be free, then read one row a cycle
  switch evictState
  case EvictWaiting:
    if lowCount > TopDelay & !port.valid & !s0.valid & !s1.valid then
      evictState := EvictRequested;
    end;
  case EvictRequested:
    if grant then
      evictState := EvictReading;
      evictRow := 0;
    end;
  case EvictReading:
    if evictRow = FillRows - 1 then
      memory[evictions[0].tile] := evictValue;
      if !FaultMissBeforeEviction then
        SendMiss(evictions[0].line, line[evictions[0].line].tile);
      end;
      evictions[0] := evictions[1];
      evictFill := evictFill - 1;
      undefine evictions[1];
      if evictFill > 0 then
        evictState := EvictWaiting;
      else
        evictState := EvictIdle;
      end;
      undefine evictRow;
      undefine evictValue;
    else
      evictRow := evictRow + 1;
    end;
  else
  end;

  -- fill timing at the top
  if fillActive then
    if fillOffset = FillRows then
      line[fillLine].filled := true;
      fillActive := false;
      undefine fillOffset;
      undefine fillLine;
      undefine fillTile;
    else
      fillOffset := fillOffset + 1;
    end;
  end;
  if !fillActive & startFill & missFill > 0 then
    fillActive := true;
    fillOffset := -FillGap;
    fillLine := missFifo[0].line;
    fillTile := missFifo[0].tile;
    missFifo[0] := missFifo[1];
    missFill := missFill - 1;
    undefine missFifo[1];
  end;

  -- a line stays pending until its queue drains
  for l: LineId do
    if line[l].filled & !QueuedFor(l) then
      line[l].pending := false;
      line[l].filled := false;
    elsif line[l].filled & FaultEarlyUnpend then
      line[l].pending := false;
    end;
  end;

  -- ready, registered in the slice and again at the top
  if drain & background > 0 then
    background := background - 1;
  end;
  nextReady := queueFill + background + Threshold() < QueueSize
             & evictState = EvictIdle
             & !(exists l: LineId do line[l].filled end)
             & replayTail = 0;
  for i: 1..TopDelay do
    if i = TopDelay then
      readyTop[1] := readySlice;
    else
      readyTop[TopDelay + 1 - i] := readyTop[TopDelay - i];
    end;
  end;
  readySlice := nextReady;
  if readySlice then
    lowCount := 0;
  elsif lowCount < TopDelay + 1 then
    lowCount := lowCount + 1;
  end;

  port := nextPort;
  s0 := next0;
  s1 := next1;
  s2 := next2;
  s3 := next3;
  s4 := next4;
  s5 := next5;
  s6 := next6;
  wb := nextWb;
end;

-- the distributor sends a quad only with the top's ready, never to a pixel
-- sent in either of the two previous cycles, and never into the fill stop
function CanSend(send: 0..PixelCount): boolean;
var t: TileId;
    p: PositionId;
begin
  if send = PixelCount then
    return true;
  end;
  t := send / PositionCount;
  p := send % PositionCount;
  return readyTop[TopDelay] & sent < QuadCount & !lost[t]
       & !(port.valid & port.tile = t & port.position = p)
       & !(s0.valid & !s0.replay & s0.tile = t & s0.position = p)
       & !(fillActive & fillOffset >= -7 & fillOffset <= 0);
end;

ruleset b: 0..BackgroundMax do
  startstate "reset"
  begin
    Reset(b);
  end;
end;

ruleset send: 0..PixelCount; startFill: boolean; grant: boolean; drain: boolean do
  rule "clock"
    !Quiet() & CanSend(send)
    & (!startFill | (!fillActive & missFill > 0))
    & (!grant | evictState = EvictRequested)
    & (!drain | background > 0)
  ==>
  begin
    Clock(send, startFill, grant, drain);
  end;
end;

rule "workload done, start again"
  Quiet()
==>
begin
  Reset(background);
end;

-- PROPERTIES
invariant "a pixel never runs ahead of the quads sent to it"
  forall l: LineId do
    forall p: PositionId do
      line[l].valid & !line[l].pending -> bank[l][p] <= issued[line[l].tile][p]
    end
  end;

cover "miss queue full" queueFill + background = QueueSize;
cover "two writebacks waiting" evictFill = 2;
cover "replay forwarded from S6" s3.valid & s3.replay & SamePixel(s6, s3) & s6.line = s3.line;
cover "quad forwarded from the write-back register" s3.valid & !s3.replay & SamePixel(wb, s3) & wb.line = s3.line;
cover "replay waits for fill rows" OldestFilled() < QueueSize & FillHold();
cover "quad written in the cycle before fill row 0" s6.valid & fillActive & fillOffset = 0;
cover "tile lost for want of a line" exists t: TileId do lost[t] end;

