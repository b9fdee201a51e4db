const
  EVENTS: 4;                 -- index space, small enough that indices are reused
  IN_FLIGHT: 3;              -- events open, or closed and not yet done
  ENTRIES: 2;                -- write-combining entries in the owner
  HALO_ENTRIES: 1;           -- and in the halo partition
  TOKENS: 3;                 -- close tokens that one FIFO can hold
  WORDS: 1;                  -- words sent by both links between two strobes
  JUMP_DRAINS: true;         -- false opens the index of a jump at once
  BUG: 0;                    -- planted fault for the mutation runs, 0 for none

type
  Event: 0..EVENTS-1;
  Link: 0..1;
  Partition: 0..1;           -- 0 owns the seam cell, 1 holds its halo copy
  Cell: enum { SEAM, INNER };
  Value: enum { EMPTY, LOW, HIGH, STALE };
  Phase: enum { FREE, OPEN, CLOSED };
  Delay: 1..2;

  Message: record
    close: boolean;
    event: Event;
    cell: Cell;
    value: Value;
  end;

  Stage: record
    valid: boolean;
    message: Message;
    pending: array[Partition] of boolean;   -- outputs not yet granted
  end;

  Entry: record
    valid: boolean;
    event: Event;
    value: array[Cell] of Value;            -- EMPTY where the mask is clear
  end;

  EventFifo: record
    count: 0..TOKENS;
    event: array[0..TOKENS-1] of Event;
  end;

var
  -- EVENT CONTROL
  anyOpen: boolean;
  newest: Event;
  closeDelay: Delay;
  phase: array[Event] of Phase;
  finished: array[Event] of array[Partition] of boolean;

  -- LINKS, ALIGNERS AND CROSSBAR
  linkHead: array[Link] of Stage;           -- word waiting at the aligner
  closeDue: array[Link] of EventFifo;       -- closes not yet inserted
  aligned: array[Link] of Stage;            -- crossbar input register

  -- PARTITIONS
  entry: array[Partition] of array[0..ENTRIES-1] of Entry;
  closes: array[Partition] of EventFifo;
  written: array[Partition] of array[Event] of boolean;
  store: array[Partition] of array[Event] of array[Cell] of Value;

  -- ENVIRONMENT
  delayChanged: boolean;
  wordsLeft: 0..WORDS;
  resetDone: boolean;

  -- REFERENCE
  observing: boolean;
  observed: Event;
  reference: array[Cell] of Value;          -- last word granted to each cell
  seamSeen: Value;
  expected: array[Partition] of EventFifo;  -- closes in the order they were made

-- FIFO HELPERS

procedure Push(var fifo: EventFifo; e: Event);
begin
  assert fifo.count < TOKENS "close FIFO overflow";
  fifo.event[fifo.count] := e;
  fifo.count := fifo.count + 1;
end;

procedure Pop(var fifo: EventFifo);
begin
  for i := 0 to TOKENS - 2 do
    if i + 1 < fifo.count then
      fifo.event[i] := fifo.event[i + 1];
    endif;
  endfor;
  fifo.count := fifo.count - 1;
  undefine fifo.event[fifo.count];
end;

procedure ClearFifo(var fifo: EventFifo);
begin
  fifo.count := 0;
  undefine fifo.event;
end;

function Holds(fifo: EventFifo; e: Event): boolean;
begin
  return exists i: 0..TOKENS-1 do i < fifo.count & fifo.event[i] = e endexists;
end;

procedure ClearStage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.message;
  undefine stage.pending;
end;

procedure ClearEntry(var slot: Entry);
begin
  slot.valid := false;
  undefine slot.event;
  undefine slot.value;
end;

-- QUERIES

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

function OpenCount(): 0..EVENTS;
var count: 0..EVENTS;
begin
  count := 0;
  for e: Event do
    if phase[e] = OPEN then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function Waits(e: Event): boolean;
begin
  return !anyOpen | e = (newest + 1) % EVENTS;
end;

function Observed(e: Event): boolean;
begin
  return observing & observed = e;
end;

function HasEntry(p: Partition; e: Event): boolean;
begin
  return exists k: 0..ENTRIES-1 do entry[p][k].valid & entry[p][k].event = e endexists;
end;

function HasFreeEntry(p: Partition): boolean;
begin
  return exists k: 0..ENTRIES-1 do
           !entry[p][k].valid & (p = 0 | k < HALO_ENTRIES)
         endexists;
end;

function CanTake(p: Partition; e: Event): boolean;
begin
  return HasEntry(p, e) | HasFreeEntry(p) | BUG = 7;
end;

-- a word of e still ahead of partition p
function WordUpstream(p: Partition; e: Event): boolean;
begin
  return exists l: Link do
           aligned[l].valid & !aligned[l].message.close & aligned[l].message.event = e
           & aligned[l].pending[p]
         endexists;
end;

-- EVENT CONTROL

procedure OpenEvent(n: Event; watch: boolean);
begin
  assert phase[n] = FREE "index opened while an event of that index is in flight";
  phase[n] := OPEN;
  for p: Partition do
    finished[n][p] := false;
  endfor;
  newest := n;
  anyOpen := true;

  if watch then
    observing := true;
    observed := n;
    for c: Cell do
      reference[c] := EMPTY;
    endfor;
    undefine seamSeen;
  endif;
end;

procedure CloseEvent(e: Event);
begin
  phase[e] := CLOSED;
  for l: Link do
    Push(closeDue[l], e);
  endfor;
  for p: Partition do
    Push(expected[p], e);
  endfor;
end;

procedure RetireEvent(e: Event);
begin
  if Observed(e) then
    observing := false;
    undefine observed;
    undefine reference;
    undefine seamSeen;
  endif;
  phase[e] := FREE;
  undefine finished[e];
end;

-- ALIGNER AND PARTITION ACTIONS

-- Only the observed event carries data, written-word bits and store contents.
-- The others carry LOW and leave the store alone, which keeps the states few.
procedure Align(l: Link; m: Message);
begin
  aligned[l].valid := true;
  aligned[l].message := m;
  if Observed(m.event) & l = 1 then
    aligned[l].message.value := HIGH;
  else
    aligned[l].message.value := LOW;
  endif;
  aligned[l].pending[0] := true;
  aligned[l].pending[1] := m.cell = SEAM;
end;

procedure TakeWord(p: Partition; m: Message);
var merged: boolean;
begin
  assert phase[m.event] != FREE "word of an event not in flight";
  assert !Holds(closes[p], m.event) "word after the close token of its event";

  -- Merge into a queued entry of the same event
  merged := false;
  for k: 0..ENTRIES-1 do
    if !merged & entry[p][k].valid & (entry[p][k].event = m.event | BUG = 7) then
      if Observed(entry[p][k].event) then
        entry[p][k].value[m.cell] := m.value;
      endif;
      merged := true;
    endif;
  endfor;

  -- Otherwise take a free entry
  for k: 0..ENTRIES-1 do
    if !merged & !entry[p][k].valid & (p = 0 | k < HALO_ENTRIES) then
      entry[p][k].valid := true;
      entry[p][k].event := m.event;
      if Observed(m.event) then
        for c: Cell do
          entry[p][k].value[c] := EMPTY;
        endfor;
        entry[p][k].value[m.cell] := m.value;
      endif;
      merged := true;
    endif;
  endfor;
end;

procedure TakeClose(p: Partition; e: Event);
begin
  assert phase[e] = CLOSED "close token of an event that is not closed";
  assert !Holds(closes[p], e) "second close token for one event";
  assert expected[p].count > 0 & expected[p].event[0] = e "close token out of order";
  assert !WordUpstream(p, e) "close token overtook a word of its event";
  Push(closes[p], e);
  Pop(expected[p]);
end;

procedure WriteStore(p: Partition; k: 0..ENTRIES-1);
var e: Event;
    whole: boolean;
begin
  e := entry[p][k].event;

  -- First write of the word in an event writes every cell
  if Observed(e) then
    whole := !written[p][e] & BUG != 4;
    written[p][e] := true;
    for c: Cell do
      if whole | entry[p][k].value[c] != EMPTY then
        store[p][e][c] := entry[p][k].value[c];
      endif;
    endfor;
  endif;

  ClearEntry(entry[p][k]);
end;

function ReadCell(p: Partition; e: Event; c: Cell): Value;
begin
  if written[p][e] then
    return store[p][e][c];
  else
    return EMPTY;
  endif;
end;

procedure CheckWindow(p: Partition; e: Event);
var seen: Value;
begin
  assert !HasEntry(p, e) & !WordUpstream(p, e) "window read before every write of its event";

  if Observed(e) then
    if p = 0 then
      seen := ReadCell(p, e, INNER);
      assert seen != STALE "stale inner cell in a window";
      assert seen = reference[INNER] "inner cell differs from the last word written to it";
    endif;

    seen := ReadCell(p, e, SEAM);
    assert seen != STALE "stale seam cell in a window";
    assert seen = reference[SEAM] "seam cell differs from the last word granted to it";

    -- Owner and halo copies agree
    if isundefined(seamSeen) then
      seamSeen := seen;
    else
      assert seamSeen = seen "owner and halo copies of the seam cell differ";
    endif;
  endif;
end;

procedure FinishEvent(p: Partition);
var e: Event;
begin
  e := closes[p].event[0];
  CheckWindow(p, e);

  -- Done marker clears the slot
  Pop(closes[p]);
  if BUG != 5 then
    written[p][e] := false;
  endif;
  for c: Cell do
    store[p][e][c] := STALE;
  endfor;

  finished[e][p] := true;
  if forall q: Partition do finished[e][q] endforall then
    RetireEvent(e);
  endif;
end;

-- RESET

-- A core reset leaves the link FIFOs, the configuration and the store contents alone.
procedure ResetCore();
begin
  anyOpen := false;
  undefine newest;
  for e: Event do
    phase[e] := FREE;
  endfor;
  undefine finished;

  for l: Link do
    ClearFifo(closeDue[l]);
    ClearStage(aligned[l]);
  endfor;

  for p: Partition do
    for k: 0..ENTRIES-1 do
      ClearEntry(entry[p][k]);
    endfor;
    ClearFifo(closes[p]);
    ClearFifo(expected[p]);
    for e: Event do
      written[p][e] := false;
      for c: Cell do
        store[p][e][c] := STALE;
      endfor;
    endfor;
  endfor;

  wordsLeft := WORDS;
  observing := false;
  undefine observed;
  undefine reference;
  undefine seamSeen;
end;

startstate
begin
  ResetCore();
  closeDelay := 1;
  delayChanged := false;
  resetDone := false;
  for l: Link do
    ClearStage(linkHead[l]);
  endfor;
end;

rule "core reset"
  !resetDone
==>
begin
  ResetCore();
  resetDone := true;
endrule;

-- STROBES AND REGISTERS

ruleset n: Event; watch: boolean do
  rule "strobe"
    InFlight() < IN_FLIGHT
    & (anyOpen | InFlight() = 0 | !JUMP_DRAINS)
    & (watch -> !observing)
  ==>
  var e: Event;
  begin
    if !anyOpen then
      OpenEvent(n, watch);

    elsif n = (newest + 1) % EVENTS then
      if BUG = 6 then
        e := (n - closeDelay + EVENTS) % EVENTS;
        if phase[e] = OPEN then
          CloseEvent(e);
        endif;
      else
        for age := EVENTS - 1 to 1 by -1 do
          e := (n - age + EVENTS) % EVENTS;
          if age >= closeDelay & phase[e] = OPEN then
            CloseEvent(e);
          endif;
        endfor;
      endif;
      OpenEvent(n, watch);

    else
      -- Index jump closes every open event, oldest first
      for age := EVENTS - 1 to 0 by -1 do
        e := (newest - age + EVENTS) % EVENTS;
        if phase[e] = OPEN then
          CloseEvent(e);
        endif;
      endfor;

      -- Strobes are then ignored until the closed events are done, so that no index
      -- or written-word slot still in flight is opened again.
      if JUMP_DRAINS then
        anyOpen := false;
        undefine newest;
      else
        OpenEvent(n, watch);
      endif;
    endif;

    delayChanged := false;
    wordsLeft := WORDS;
  endrule;
endruleset;

rule "close delay written"
  !delayChanged
==>
begin
  closeDelay := 3 - closeDelay;
  delayChanged := true;
endrule;

-- LINKS AND ALIGNERS

-- A word of an open event is judged as the link sends it. A word of the next event
-- waits at the aligner and holds back its link. Only link 0 sends early words.
ruleset l: Link; age: 0..1; c: Cell do
  rule "link sends word"
    anyOpen & wordsLeft > 0 & !linkHead[l].valid & !aligned[l].valid
    & (l = 0 | (c = SEAM & age = 1))
  ==>
  var m: Message;
  begin
    m.close := false;
    m.event := (newest + 1 - age + EVENTS) % EVENTS;
    m.cell := c;
    if age = 0 then
      linkHead[l].valid := true;
      linkHead[l].message := m;
    else
      Align(l, m);
    endif;
    wordsLeft := wordsLeft - 1;
  endrule;
endruleset;

ruleset l: Link do
  rule "aligner judges waiting word"
    linkHead[l].valid
    & !Waits(linkHead[l].message.event)
    & (phase[linkHead[l].message.event] != OPEN | !aligned[l].valid)
  ==>
  begin
    if phase[linkHead[l].message.event] = OPEN then
      Align(l, linkHead[l].message);
    endif;
    ClearStage(linkHead[l]);
  endrule;

  rule "aligner inserts close"
    closeDue[l].count > 0 & !aligned[l].valid
  ==>
  begin
    aligned[l].valid := true;
    aligned[l].message.close := true;
    aligned[l].message.event := closeDue[l].event[0];
    aligned[l].pending[0] := true;
    aligned[l].pending[1] := true;
    Pop(closeDue[l]);
  endrule;
endruleset;

-- CROSSBAR

procedure Note(m: Message);
begin
  if Observed(m.event) then
    reference[m.cell] := m.value;
  endif;
end;

ruleset i: Link do
  rule "crossbar grants word"
    BUG != 1
    & aligned[i].valid & !aligned[i].message.close
    & forall p: Partition do aligned[i].pending[p] -> CanTake(p, aligned[i].message.event) endforall
  ==>
  begin
    for p: Partition do
      if aligned[i].pending[p] then
        TakeWord(p, aligned[i].message);
      endif;
    endfor;
    Note(aligned[i].message);
    ClearStage(aligned[i]);
  endrule;
endruleset;

ruleset i: Link; p: Partition do
  rule "crossbar grants one output"
    BUG = 1
    & aligned[i].valid & !aligned[i].message.close
    & aligned[i].pending[p] & CanTake(p, aligned[i].message.event)
  ==>
  begin
    TakeWord(p, aligned[i].message);
    if p = 0 then
      Note(aligned[i].message);
    endif;
    aligned[i].pending[p] := false;
    if forall q: Partition do !aligned[i].pending[q] endforall then
      ClearStage(aligned[i]);
    endif;
  endrule;
endruleset;

rule "crossbar forwards close"
  BUG != 2
  & forall l: Link do aligned[l].valid & aligned[l].message.close endforall
==>
var e: Event;
begin
  assert aligned[0].message.event = aligned[1].message.event "crossbar inputs disagree on close order";
  e := aligned[0].message.event;
  for l: Link do
    ClearStage(aligned[l]);
  endfor;
  for p: Partition do
    TakeClose(p, e);
  endfor;
endrule;

rule "crossbar forwards first close"
  BUG = 2 & aligned[0].valid & aligned[0].message.close
==>
var e: Event;
begin
  e := aligned[0].message.event;
  ClearStage(aligned[0]);
  for p: Partition do
    TakeClose(p, e);
  endfor;
endrule;

rule "crossbar drops second close"
  BUG = 2 & aligned[1].valid & aligned[1].message.close
==>
begin
  ClearStage(aligned[1]);
endrule;

-- PARTITIONS

ruleset p: Partition; k: 0..ENTRIES-1 do
  rule "write queue drains"
    entry[p][k].valid
  ==>
  begin
    WriteStore(p, k);
  endrule;
endruleset;

-- Release, window reads and done of the oldest close token in one step
ruleset p: Partition do
  rule "partition finishes event"
    closes[p].count > 0 & (BUG = 3 | !HasEntry(p, closes[p].event[0]))
  ==>
  begin
    FinishEvent(p);
  endrule;
endruleset;

-- PROPERTIES

invariant "at most two events open"
  OpenCount() <= 2;

invariant "open events lie in the open range"
  forall e: Event do
    phase[e] = OPEN -> (anyOpen & ((newest - e + EVENTS) % EVENTS) < 2)
  endforall;
