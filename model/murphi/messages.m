const
  -- Two slices of one line each.
  -- Tile t lives in slice t, and both surfaces use both tiles, so every slice
  -- evicts one surface's tile to fill the other's, and both surfaces' metadata
  -- words compete for the single metadata cache entry.
  SliceCount: 2;
  SurfaceCount: 2;
  TableSize: 2;              -- reads outstanding
  WriteQueueSize: 1;
  WriteCredits: 1;

  -- fault switches, set only by the model-faults target
  FaultNoMissHold: false;
  FaultNoBusHold: false;
  FaultNoMetaHold: false;
  FaultGrantWithoutBuffer: false;
  FaultEarlyFillCredit: false;
  FaultReservedNoRows: false;
  FaultTagWithoutSurface: false;

type
  SliceId: 0..SliceCount-1;
  SurfaceId: 0..SurfaceCount-1;
  Mode: enum {Raw, Plane, Reserved};     -- Plane stands for every one-sector mode
  SectorId: 0..1;
  SectorCount: 1..2;
  BeatCount: 0..2;
  BufferId: 0..1;
  TableIndex: 0..TableSize-1;
  TableFill: 0..TableSize;
  QueueFill: 0..WriteQueueSize;

  Key: record
    surface: SurfaceId;
    tile: SliceId;
  end;

  -- A copy of a tile's data or metadata byte is current while no later blend
  -- or metadata update of that tile exists.
  MetaByte: record
    mode: Mode;
    current: boolean;
  end;

  MetaWord: array[SliceId] of MetaByte;

  -- SLICE
  LineState: enum {Invalid, Valid, Evicting, FillPending};
  Line: record
    state: LineState;
    key: Key;                -- victim while Evicting, wanted tile while FillPending
    current: boolean;
    dirty: boolean;
    target: Key;             -- Evicting only
  end;

  -- ENCODER
  BufferState: enum {Free, Packing, MetaUpdate};
  Buffer: record
    state: BufferState;
    key: Key;
    current: boolean;
    mode: Mode;
    next: SectorId;
  end;

  BusBeat: record
    valid: boolean;
    slice: SliceId;
    key: Key;
    current: boolean;
  end;

  -- WRITE QUEUE
  WriteKind: enum {SectorWrite, MetaWrite};
  WriteBeat: record
    kind: WriteKind;
    key: Key;                -- surface only for MetaWrite
    sector: SectorId;        -- SectorWrite
    current: boolean;        -- SectorWrite
    word: MetaWord;          -- MetaWrite
  end;

  -- FILL CONTROLLER
  -- A read's sectors are taken from memory when the request is sent, which is
  -- the L2 slice's order rule, and wait in its entry for fill credits.
  ReadKind: enum {TileRead, MetaRead};
  TableEntry: record
    kind: ReadKind;
    key: Key;                -- surface only for MetaRead
    mode: Mode;
    metaCurrent: boolean;
    count: SectorCount;
    granted: boolean;
    delivered: BeatCount;
    sectors: array[SectorId] of boolean;
    word: MetaWord;
  end;

  FillState: enum {Idle, Lookup};
  MetaState: enum {Absent, Present, Pending};

var
  line: array[SliceId] of Line;
  missPosted: array[SliceId] of boolean;

  grantValid: boolean;
  grantSlice: SliceId;
  bus: BusBeat;
  buffer: array[BufferId] of Buffer;
  passOne: BufferId;
  passTwo: BufferId;

  writeQueue: array[0..WriteQueueSize-1] of WriteBeat;
  writeFill: QueueFill;

  fillState: FillState;
  fillKey: Key;

  metaState: MetaState;
  metaSurface: SurfaceId;
  metaWord: MetaWord;
  metaDirty: boolean;
  metaForEncoder: boolean;

  table: array[TableIndex] of TableEntry;
  tableFill: TableFill;

  decoderBusy: boolean;
  decoderKey: Key;
  decoderCurrent: boolean;

  writeCredit: 0..WriteCredits;

  -- memory behind the L2 slice
  memory: array[SurfaceId] of array[SliceId] of array[SectorId] of boolean;
  memoryMeta: array[SurfaceId] of MetaWord;

  -- the reserved-mode tile has been blended since reset
  reservedBlended: boolean;

-- HELPERS
function SectorsOf(m: Mode): SectorCount;
begin
  if m = Raw then
    return 2;
  else
    return 1;
  end;
end;

function SameKey(a: Key; b: Key): boolean;
begin
  return a.surface = b.surface & a.tile = b.tile;
end;

function Hits(s: SliceId; f: SurfaceId): boolean;
begin
  return line[s].state = Valid & (line[s].key.surface = f | FaultTagWithoutSurface);
end;

function InEncoder(k: Key): boolean;
begin
  return exists b: BufferId do
           buffer[b].state != Free & SameKey(buffer[b].key, k)
         end
       | exists i: 0..WriteQueueSize-1 do
           i < writeFill & writeQueue[i].kind = SectorWrite & SameKey(writeQueue[i].key, k)
         end;
end;

function OnBus(k: Key): boolean;
begin
  return bus.valid & SameKey(bus.key, k);
end;

function MissHeld(k: Key): boolean;
begin
  return (!FaultNoMissHold & InEncoder(k)) | (!FaultNoBusHold & OnBus(k));
end;

function MetaHeld(f: SurfaceId): boolean;
begin
  return !FaultNoMetaHold
       & exists i: 0..WriteQueueSize-1 do
           i < writeFill & writeQueue[i].kind = MetaWrite & writeQueue[i].key.surface = f
         end;
end;

-- metadata requesters
function FillNeedsMeta(): boolean;
begin
  return fillState = Lookup;
end;

function EncoderNeedsMeta(): boolean;
begin
  return buffer[passTwo].state = MetaUpdate;
end;

function Quiet(): boolean;
begin
  return (forall s: SliceId do
            (line[s].state = Invalid | line[s].state = Valid) & !missPosted[s]
          end)
       & !grantValid & !bus.valid
       & buffer[0].state = Free & buffer[1].state = Free
       & writeFill = 0 & fillState = Idle & metaState != Pending
       & tableFill = 0 & !decoderBusy;
end;

-- a blend of k leaves every other copy of k behind
procedure MarkStale(k: Key);
begin
  for i: SectorId do
    memory[k.surface][k.tile][i] := false;
  end;
  if bus.valid & SameKey(bus.key, k) then
    bus.current := false;
  end;
  for b: BufferId do
    if buffer[b].state != Free & SameKey(buffer[b].key, k) then
      buffer[b].current := false;
    end;
  end;
  for i: 0..WriteQueueSize-1 do
    if i < writeFill & writeQueue[i].kind = SectorWrite & SameKey(writeQueue[i].key, k) then
      writeQueue[i].current := false;
    end;
  end;
  for i: TableIndex do
    if i < tableFill & table[i].kind = TileRead & SameKey(table[i].key, k) then
      for j: SectorId do
        if j < table[i].count then
          table[i].sectors[j] := false;
        end;
      end;
    end;
  end;
  if decoderBusy & SameKey(decoderKey, k) then
    decoderCurrent := false;
  end;
end;

-- an update of k's metadata byte leaves every other copy of it behind
procedure MarkMetaStale(k: Key);
begin
  memoryMeta[k.surface][k.tile].current := false;
  for i: 0..WriteQueueSize-1 do
    if i < writeFill & writeQueue[i].kind = MetaWrite & writeQueue[i].key.surface = k.surface then
      writeQueue[i].word[k.tile].current := false;
    end;
  end;
  for i: TableIndex do
    if i < tableFill & table[i].kind = MetaRead & table[i].key.surface = k.surface then
      table[i].word[k.tile].current := false;
    end;
    if i < tableFill & table[i].kind = TileRead & SameKey(table[i].key, k) then
      table[i].metaCurrent := false;
    end;
  end;
end;

procedure PushWrite(r: WriteBeat);
begin
  assert writeFill < WriteQueueSize "write queue overrun";
  writeQueue[writeFill] := r;
  writeFill := writeFill + 1;
end;

procedure PushTable(kind: ReadKind; k: Key; m: Mode; mc: boolean; n: SectorCount);
begin
  assert tableFill < TableSize "request table overrun";
  undefine table[tableFill];
  alias e: table[tableFill] do
    e.kind := kind;
    e.key := k;
    e.mode := m;
    e.metaCurrent := mc;
    e.count := n;
    e.granted := false;
    e.delivered := 0;
    if kind = TileRead then
      for i: SectorId do
        if i < n then
          e.sectors[i] := memory[k.surface][k.tile][i];
        end;
      end;
    else
      e.word := memoryMeta[k.surface];
    end;
  end;
  tableFill := tableFill + 1;
end;

procedure PopTable();
begin
  for i: TableIndex do
    if i + 1 < tableFill then
      table[i] := table[i + 1];
    end;
  end;
  tableFill := tableFill - 1;
  undefine table[tableFill];
end;

procedure FreePassTwo();
begin
  undefine buffer[passTwo];
  buffer[passTwo].state := Free;
  passTwo := 1 - passTwo;
end;

procedure EncoderWritesMeta();
begin
  alias b: buffer[passTwo] do
    assert b.state = MetaUpdate & metaState = Present & metaSurface = b.key.surface
      "metadata update without its word";
    MarkMetaStale(b.key);
    metaWord[b.key.tile].mode := b.mode;
    metaWord[b.key.tile].current := true;
    metaDirty := true;
  end;
  FreePassTwo();
end;

procedure FillSendsRead();
begin
  assert fillState = Lookup & metaState = Present & metaSurface = fillKey.surface
    & tableFill < TableSize "tile read without its metadata";
  alias b: metaWord[fillKey.tile] do
    PushTable(TileRead, fillKey, b.mode, b.current, SectorsOf(b.mode));
  end;
  fillState := Idle;
  undefine fillKey;
end;

procedure ReceiveBeat();
var d: boolean;
begin
  alias e: table[0] do
    e.delivered := e.delivered + 1;
    if e.kind = TileRead then
      assert !decoderBusy "fill beat overruns the decoder";
      if e.delivered = e.count then
        assert e.metaCurrent "fill reads with stale metadata";
        if e.mode = Reserved then
          d := !reservedBlended;
        else
          d := true;
          for i: SectorId do
            if i < e.count then
              d := d & e.sectors[i];
            end;
          end;
        end;
        if !(FaultReservedNoRows & e.mode = Reserved) then
          decoderBusy := true;
          decoderKey := e.key;
          decoderCurrent := d;
        end;
        PopTable();
      end;
    else
      assert metaState = Pending & metaSurface = e.key.surface
        "metadata sector that the cache does not expect";
      metaState := Present;
      metaWord := e.word;
      metaDirty := false;
      PopTable();
      if metaForEncoder then
        EncoderWritesMeta();
      else
        FillSendsRead();
      end;
      undefine metaForEncoder;
    end;
  end;
end;

-- START
startstate "reset"
begin
  for s: SliceId do
    undefine line[s];
    line[s].state := Invalid;
    missPosted[s] := false;
  end;
  grantValid := false;
  undefine grantSlice;
  undefine bus;
  bus.valid := false;
  for b: BufferId do
    undefine buffer[b];
    buffer[b].state := Free;
  end;
  passOne := 0;
  passTwo := 0;
  undefine writeQueue;
  writeFill := 0;
  fillState := Idle;
  undefine fillKey;
  metaState := Absent;
  undefine metaSurface;
  undefine metaWord;
  undefine metaDirty;
  undefine metaForEncoder;
  undefine table;
  tableFill := 0;
  decoderBusy := false;
  undefine decoderKey;
  undefine decoderCurrent;
  writeCredit := WriteCredits;

  -- every tile raw, except surface 1 tile 1 whose metadata holds the reserved mode
  for f: SurfaceId do
    for t: SliceId do
      for i: SectorId do
        memory[f][t][i] := true;
      end;
      memoryMeta[f][t].mode := Raw;
      memoryMeta[f][t].current := true;
    end;
  end;
  memoryMeta[1][1].mode := Reserved;
  reservedBlended := false;
end;

-- SLICES
ruleset s: SliceId; f: SurfaceId do

  rule "quad hits and blends"
    Hits(s, f)
  ==>
  var k: Key;
  begin
    k.surface := f;
    k.tile := s;
    MarkStale(k);
    if f = 1 & s = 1 then
      reservedBlended := true;
    end;
    line[s].current := SameKey(line[s].key, k);
    line[s].dirty := true;
  end;

  rule "quad misses"
    (line[s].state = Invalid | line[s].state = Valid) & !Hits(s, f)
  ==>
  begin
    if line[s].state = Valid & line[s].dirty then
      line[s].state := Evicting;
      line[s].target.surface := f;
      line[s].target.tile := s;
    else
      undefine line[s];
      line[s].state := FillPending;
      line[s].key.surface := f;
      line[s].key.tile := s;
      missPosted[s] := true;
    end;
  end;

end;

ruleset s: SliceId do

  rule "encoder grants the eviction bus"
    line[s].state = Evicting & !grantValid & !bus.valid
    & (buffer[passOne].state = Free | FaultGrantWithoutBuffer)
  ==>
  begin
    grantValid := true;
    grantSlice := s;
  end;

  rule "slice reads its victim onto the eviction bus"
    line[s].state = Evicting & grantValid & grantSlice = s
  ==>
  begin
    assert !bus.valid "eviction bus collision";
    bus.valid := true;
    bus.slice := s;
    bus.key := line[s].key;
    bus.current := line[s].current;
    line[s].key := line[s].target;
    line[s].state := FillPending;
    undefine line[s].current;
    undefine line[s].dirty;
    undefine line[s].target;
    missPosted[s] := true;
    grantValid := false;
    undefine grantSlice;
  end;

  rule "fill controller takes a miss"
    fillState = Idle & missPosted[s] & !MissHeld(line[s].key)
  ==>
  begin
    missPosted[s] := false;
    fillState := Lookup;
    fillKey := line[s].key;
  end;

end;

-- ENCODER
-- Only surface 0 tile 0 may be packed into one sector, which keeps the run
-- short. Every other tile takes two.
ruleset m: Mode do
  rule "encoder pass one takes the rows"
    bus.valid & (m = Raw | (m = Plane & bus.key.surface = 0 & bus.key.tile = 0))
  ==>
  begin
    assert buffer[passOne].state = Free "pass one overwrites a tile that pass two has not packed";
    buffer[passOne].state := Packing;
    buffer[passOne].key := bus.key;
    buffer[passOne].current := bus.current;
    buffer[passOne].mode := m;
    buffer[passOne].next := 0;
    passOne := 1 - passOne;
    undefine bus;
    bus.valid := false;
  end;
end;

rule "encoder pass two packs a sector"
  buffer[passTwo].state = Packing & writeFill < WriteQueueSize
==>
var r: WriteBeat;
begin
  alias b: buffer[passTwo] do
    undefine r;
    r.kind := SectorWrite;
    r.key := b.key;
    r.sector := b.next;
    r.current := b.current;
    PushWrite(r);
    if b.next + 1 = SectorsOf(b.mode) then
      b.state := MetaUpdate;
      undefine b.next;
    else
      b.next := b.next + 1;
    end;
  end;
end;

rule "encoder updates the metadata"
  EncoderNeedsMeta() & metaState = Present & metaSurface = buffer[passTwo].key.surface
==>
begin
  EncoderWritesMeta();
end;

-- METADATA CACHE
rule "metadata victim leaves"
  metaState = Present
  & ((FillNeedsMeta() & fillKey.surface != metaSurface)
     | (EncoderNeedsMeta() & buffer[passTwo].key.surface != metaSurface))
  & (!metaDirty | writeFill < WriteQueueSize)
==>
var r: WriteBeat;
begin
  if metaDirty then
    undefine r;
    r.kind := MetaWrite;
    r.key.surface := metaSurface;
    r.word := metaWord;
    PushWrite(r);
  end;
  metaState := Absent;
  undefine metaSurface;
  undefine metaWord;
  undefine metaDirty;
end;

ruleset forEncoder: boolean do
  rule "metadata read sent"
    metaState = Absent & tableFill < TableSize
    & ((forEncoder & EncoderNeedsMeta() & !MetaHeld(buffer[passTwo].key.surface))
       | (!forEncoder & FillNeedsMeta() & !MetaHeld(fillKey.surface)))
  ==>
  var k: Key;
  begin
    undefine k;
    if forEncoder then
      k.surface := buffer[passTwo].key.surface;
    else
      k.surface := fillKey.surface;
    end;
    PushTable(MetaRead, k, Plane, true, 1);
    metaState := Pending;
    metaSurface := k.surface;
    metaForEncoder := forEncoder;
  end;
end;

-- FILL CONTROLLER
rule "fill controller sends the tile read"
  fillState = Lookup & metaState = Present & metaSurface = fillKey.surface
  & tableFill < TableSize
==>
begin
  FillSendsRead();
end;

rule "fill credits released for the oldest read"
  tableFill > 0 & !table[0].granted
  & (table[0].kind = MetaRead | !decoderBusy | FaultEarlyFillCredit)
==>
begin
  table[0].granted := true;
end;

rule "decoder writes the rows into the line"
  decoderBusy
==>
begin
  alias l: line[decoderKey.tile] do
    assert l.state = FillPending & SameKey(l.key, decoderKey) & !missPosted[decoderKey.tile]
      "fill rows for a line that does not expect them";
    assert decoderCurrent "fill returns data other than the last written";
    l.state := Valid;
    l.current := decoderCurrent;
    l.dirty := false;
  end;
  decoderBusy := false;
  undefine decoderKey;
  undefine decoderCurrent;
end;

-- L2 PORT
rule "write beat sent"
  writeFill > 0 & writeCredit > 0
==>
begin
  alias w: writeQueue[0] do
    if w.kind = SectorWrite then
      memory[w.key.surface][w.key.tile][w.sector] := w.current;
    else
      memoryMeta[w.key.surface] := w.word;
    end;
  end;
  writeCredit := writeCredit - 1;
  for i: 0..WriteQueueSize-1 do
    if i + 1 < writeFill then
      writeQueue[i] := writeQueue[i + 1];
    end;
  end;
  writeFill := writeFill - 1;
  undefine writeQueue[writeFill];
end;

rule "L2 returns a write credit"
  writeCredit < WriteCredits
==>
begin
  writeCredit := writeCredit + 1;
end;

rule "L2 sends a fill beat"
  tableFill > 0 & table[0].granted & table[0].delivered < table[0].count
==>
begin
  ReceiveBeat();
end;

-- PROPERTIES
invariant "a cached tile has no copy on its way to memory"
  forall s: SliceId do
    line[s].state = Valid
    -> !(InEncoder(line[s].key) | OnBus(line[s].key))
  end;

invariant "a valid line holds its tile's last blend"
  forall s: SliceId do
    line[s].state = Valid -> line[s].current
  end;

invariant "a grant goes to an evicting slice while the bus is empty"
  grantValid -> line[grantSlice].state = Evicting & !bus.valid;

liveness "every miss, eviction and write-back completes"
  Quiet();
