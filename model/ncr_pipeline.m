const
  EVENTS: 4;                 -- index space
  SLOTS: 4;                  -- written-word slots, taken from the low index bits
  IN_FLIGHT: 3;              -- events the partition is given at once
  ENTRIES: 2;                -- write-combining entries
  SEEDS: 2;                  -- seed FIFO depth, less than the events in flight
  ANY_INDEX: false;          -- true lets a new event take any free index
  STRICT_SEED: false;        -- true reads only seeds of the closed head
  BUG: 0;                    -- planted fault for the mutation runs, 0 for none

type
  Event: 0..EVENTS-1;
  Slot: 0..SLOTS-1;
  Bank: 0..1;                -- row pair parity, one word of a window each
  Set: 0..1;                 -- event[0], the macro of a bank
  Cell: enum { LEFT, RIGHT, UPPER };   -- LEFT and RIGHT share a word in bank 0
  Value: enum { EMPTY, LOW, HIGH, STALE };
  Phase: enum { FREE, OPEN, CLOSING };
  SeedState: enum { NONE, QUEUED, SEARCHED, DROPPED };
  Input: enum { IDLE, WORD, CLOSE };

  Entry: record
    event: Event;
    bank: Bank;
    value: array[Cell] of Value;     -- EMPTY where the mask is clear
  end;

  Seed: record
    event: Event;
    cell: Cell;
  end;

  EventFifo: record
    count: 0..IN_FLIGHT;
    event: array[0..IN_FLIGHT-1] of Event;
  end;

var
  -- WRITE-COMBINING QUEUE, OLDEST FIRST
  entryCount: 0..ENTRIES;
  entry: array[0..ENTRIES-1] of Entry;
  pendingClose: EventFifo;

  -- SEED AND CLOSED-EVENT FIFOS
  seedCount: 0..SEEDS;
  seed: array[0..SEEDS-1] of Seed;
  closed: EventFifo;

  -- STORE
  written: array[Slot] of array[Bank] of boolean;
  store: array[Event] of array[Cell] of Value;

  -- ENVIRONMENT AND REFERENCE
  phase: array[Event] of Phase;
  nextIndex: Event;
  openOrder: EventFifo;
  observing: boolean;
  observed: Event;
  reference: array[Cell] of Value;
  seedState: array[Cell] of SeedState;
  closeOrder: EventFifo;

-- HELPERS

function BankOf(c: Cell): Bank;
begin
  return (c = UPPER) ? 1 : 0;
end;

function SlotOf(e: Event): Slot;
begin
  return e % SLOTS;
end;

function SetOf(e: Event): Set;
begin
  return e % 2;
end;

procedure Push(var fifo: EventFifo; e: Event);
begin
  assert fifo.count < IN_FLIGHT "event FIFO overflow";
  fifo.event[fifo.count] := e;
  fifo.count := fifo.count + 1;
end;

procedure Pop(var fifo: EventFifo);
begin
  for i := 0 to IN_FLIGHT - 2 do
    if i + 1 < fifo.count then
      fifo.event[i] := fifo.event[i + 1];
    endif;
  endfor;
  fifo.count := fifo.count - 1;
  undefine fifo.event[fifo.count];
end;

function Holds(fifo: EventFifo; e: Event): boolean;
begin
  return exists i: 0..IN_FLIGHT-1 do i < fifo.count & fifo.event[i] = e endexists;
end;

procedure RemoveEntry(k: 0..ENTRIES-1);
begin
  for i := 0 to ENTRIES - 2 do
    if i >= k & i + 1 < entryCount then
      entry[i] := entry[i + 1];
    endif;
  endfor;
  entryCount := entryCount - 1;
  undefine entry[entryCount];
end;

function HasEntry(e: Event): boolean;
begin
  return exists k: 0..ENTRIES-1 do k < entryCount & entry[k].event = e endexists;
end;

function SeedQueued(e: Event; c: Cell): boolean;
begin
  return exists i: 0..SEEDS-1 do i < seedCount & seed[i].event = e & seed[i].cell = c endexists;
end;

function HasSeed(e: Event): boolean;
begin
  return exists i: 0..SEEDS-1 do i < seedCount & seed[i].event = e endexists;
end;

function InFlight(): 0..EVENTS;
var count: 0..EVENTS;
begin
  count := 0;
  for e: Event do
    if phase[e] != FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- The partition is given a new event only within its bound of events in flight.
function MayStart(e: Event): boolean;
begin
  return phase[e] = FREE & InFlight() < IN_FLIGHT & (ANY_INDEX | e = nextIndex);
end;

function Observed(e: Event): boolean;
begin
  return observing & observed = e;
end;

-- Only one event at a time, chosen when it starts, carries data, written-word bits
-- and reference state. Any event can be the one, so every event is checked.
procedure StartEvent(e: Event; watch: boolean);
begin
  phase[e] := OPEN;
  if watch then
    observing := true;
    observed := e;
    for c: Cell do
      reference[c] := EMPTY;
      seedState[c] := NONE;
    endfor;
  endif;
  nextIndex := (e + 1) % EVENTS;
  Push(openOrder, e);
end;

function ReadCell(e: Event; c: Cell): Value;
begin
  if written[SlotOf(e)][BankOf(c)] then
    return store[e][c];
  else
    return EMPTY;
  endif;
end;

-- ONE CLOCK CYCLE

procedure Cycle(input: Input; e: Event; c: Cell; v: Value);
var release: boolean;
    reading: boolean;
    readSeed: Seed;
    finishing: boolean;
    finished: Event;
    writing: array[0..ENTRIES-1] of boolean;
    readBusy: array[Set] of array[Bank] of boolean;
    taken: array[Set] of array[Bank] of boolean;
    set: Set;
    bank: Bank;
    merged: boolean;
    fullSeeds: boolean;
    whole: boolean;
    k: 0..ENTRIES;
begin
  -- Close token release and seed FIFO fullness, decided on this cycle's state
  release := pendingClose.count > 0 & !HasEntry(pendingClose.event[0]);
  fullSeeds := seedCount = SEEDS;

  -- Scheduler: one window read, else a done marker
  reading := false;
  finishing := false;
  if seedCount > 0 then
    if STRICT_SEED then
      reading := closed.count > 0 & seed[0].event = closed.event[0];
    else
      reading := Holds(closed, seed[0].event) | BUG = 2;
    endif;
  endif;
  if reading then
    readSeed := seed[0];
  elsif closed.count > 0 & !HasSeed(closed.event[0]) then
    finishing := true;
    finished := closed.event[0];
  endif;

  -- Scheduler: oldest entry to each macro that the read leaves free
  for t: Set do
    for b: Bank do
      readBusy[t][b] := reading & SetOf(readSeed.event) = t;
      taken[t][b] := false;
    endfor;
  endfor;
  for i: 0..ENTRIES-1 do
    writing[i] := false;
    if i < entryCount then
      set := SetOf(entry[i].event);
      bank := entry[i].bank;
      if !taken[set][bank] & (!readBusy[set][bank] | BUG = 5) then
        assert !readBusy[set][bank] "read and write of one macro in one cycle";
        writing[i] := true;
        taken[set][bank] := true;
      endif;
    endif;
  endfor;

  -- Window read, with the written-word bits sampled at issue
  if reading then
    alias r: readSeed.event do
      assert phase[r] = CLOSING "window read of an event that is not closed";
      assert !HasEntry(r) "window read before every write of its event";
      assert !exists i: 0..ENTRIES-1 do writing[i] & entry[i].event = r endexists
        "write and read of one event in one cycle";
      if Observed(r) then
        assert seedState[readSeed.cell] = QUEUED "seed searched twice";
        seedState[readSeed.cell] := SEARCHED;
        for x: Cell do
          assert ReadCell(r, x) != STALE "stale cell in a window";
          assert ReadCell(r, x) = reference[x] "window differs from the cells written to its event";
        endfor;
      endif;
    endalias;
    for i := 0 to SEEDS - 2 do
      if i + 1 < seedCount then
        seed[i] := seed[i + 1];
      endif;
    endfor;
    seedCount := seedCount - 1;
    undefine seed[seedCount];
  endif;

  -- Done marker clears the slot
  if finishing then
    assert closeOrder.count > 0 & closeOrder.event[0] = finished "done out of close order";
    assert !Observed(finished) | forall x: Cell do seedState[x] != QUEUED endforall
      "done before every read of its event";
    assert !exists other: Event do other != finished & phase[other] != FREE
                                   & SlotOf(other) = SlotOf(finished) endexists
      "slot cleared while another event using it is in flight";
    if BUG != 6 then
      for b: Bank do
        written[SlotOf(finished)][b] := false;
      endfor;
    endif;
    Pop(closed);
    Pop(closeOrder);
    phase[finished] := FREE;
    for x: Cell do
      store[finished][x] := STALE;
    endfor;
    if Observed(finished) then
      observing := false;
      undefine observed;
      undefine reference;
      undefine seedState;
    endif;
  endif;

  -- Store writes, the first to a word in an event writing every cell
  for i: 0..ENTRIES-1 do
    if writing[i] then
      alias w: entry[i] do
        if Observed(w.event) then
          whole := !written[SlotOf(w.event)][w.bank] & BUG != 4;
          for x: Cell do
            if BankOf(x) = w.bank & (whole | w.value[x] != EMPTY) then
              store[w.event][x] := w.value[x];
            endif;
          endfor;
          written[SlotOf(w.event)][w.bank] := true;
        endif;
      endalias;
    endif;
  endfor;

  -- Input, merging into an entry unless it is being written now
  if input = WORD then
    merged := false;
    for i: 0..ENTRIES-1 do
      if !merged & i < entryCount & entry[i].event = e & entry[i].bank = BankOf(c) then
        if !writing[i] then
          if Observed(e) then
            entry[i].value[c] := v;
          endif;
          merged := true;
        elsif BUG = 1 then
          merged := true;
        endif;
      endif;
    endfor;

    -- Seed FIFO with duplicates refused
    if v = HIGH & (!SeedQueued(e, c) | BUG = 3) then
      if fullSeeds then
        if Observed(e) & seedState[c] != QUEUED then
          seedState[c] := DROPPED;
        endif;
      else
        seed[seedCount].event := e;
        seed[seedCount].cell := c;
        seedCount := seedCount + 1;
        if Observed(e) then
          seedState[c] := QUEUED;
        endif;
      endif;
    endif;
  endif;

  -- Retire written entries
  for i := ENTRIES - 1 to 0 by -1 do
    if writing[i] then
      RemoveEntry(i);
    endif;
  endfor;

  if input = WORD & !merged then
    k := entryCount;
    entry[k].event := e;
    entry[k].bank := BankOf(c);
    if Observed(e) then
      for x: Cell do
        entry[k].value[x] := EMPTY;
      endfor;
      entry[k].value[c] := v;
    endif;
    entryCount := entryCount + 1;
  endif;

  -- Released close token joins the closed-event FIFO
  if release then
    Push(closed, pendingClose.event[0]);
    Pop(pendingClose);
  endif;

  if input = CLOSE then
    Push(pendingClose, e);
    Push(closeOrder, e);
  endif;
end;

-- INITIAL STATE

startstate
begin
  entryCount := 0;
  undefine entry;
  pendingClose.count := 0;
  undefine pendingClose.event;
  seedCount := 0;
  undefine seed;
  closed.count := 0;
  undefine closed.event;
  closeOrder.count := 0;
  undefine closeOrder.event;
  for s: Slot do
    for b: Bank do
      written[s][b] := false;
    endfor;
  endfor;
  for e: Event do
    phase[e] := FREE;
    for c: Cell do
      store[e][c] := STALE;
    endfor;
  endfor;
  nextIndex := 0;
  openOrder.count := 0;
  undefine openOrder.event;
  observing := false;
  undefine observed;
  undefine reference;
  undefine seedState;
end;

-- CYCLES

rule "idle cycle"
  true
==>
begin
  Cycle(IDLE, 0, LEFT, EMPTY);
endrule;

-- in_ready is low while the write queue is full. HIGH reaches the seed threshold.
ruleset e: Event; c: Cell; v: Value; watch: boolean do
  rule "cycle with cluster"
    (v = LOW | v = HIGH) & entryCount < ENTRIES
    & (phase[e] = OPEN | (MayStart(e) & (watch -> !observing)))
    & (watch -> phase[e] = FREE)
  ==>
  begin
    if phase[e] = FREE then
      StartEvent(e, watch);
    endif;
    if Observed(e) then
      reference[c] := v;
    endif;
    Cycle(WORD, e, c, v);
  endrule;
endruleset;

-- Events are closed in the order they were started
ruleset e: Event; watch: boolean do
  rule "cycle with close token"
    entryCount < ENTRIES
    & ((phase[e] = OPEN & openOrder.event[0] = e & !watch)
       | (MayStart(e) & openOrder.count = 0 & (watch -> !observing)))
  ==>
  begin
    if phase[e] = FREE then
      StartEvent(e, watch);
    endif;
    phase[e] := CLOSING;
    Pop(openOrder);
    Cycle(CLOSE, e, LEFT, EMPTY);
  endrule;
endruleset;

-- PROPERTIES

invariant "store holds data of the observed event only"
  forall e: Event do forall c: Cell do store[e][c] != STALE -> Observed(e) endforall endforall;
