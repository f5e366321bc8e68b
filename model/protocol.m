-- Page-cache message protocol

const
  -- 0 for the design, otherwise one of the fault numbers below
  FAULT: 0;

  FAULT_NO_SLOT_CREDITS: 1;
  FAULT_NO_FENCE: 2;
  FAULT_NO_FRAME_ORDER: 3;
  FAULT_CLEAN_INSTALL: 4;
  FAULT_EARLY_INSTALL: 5;
  FAULT_TRIGGER_BYPASS: 6;
  FAULT_NO_TAKEOVER: 7;
  FAULT_REPLAY_TAKES_LINES: 8;
  FAULT_EARLY_REFETCH: 9;

  -- Sizes
  PAGES: 3;
  WAYS: 2;
  ENTRIES: 3;
  SLOTS: 2;
  HOST_TAGS: 3;
  REQUESTS: 5;
  LINES: 1;
  APPEND_DEPTH: 2;
  HIT_DEPTH: 2;
  REPLAY_DEPTH: 2;
  FLASH_DEPTH: 2;
  BACKEND_DEPTH: 2;

type
  Page: scalarset(PAGES);
  Way: scalarset(WAYS);
  Entry: scalarset(ENTRIES);
  HostTag: scalarset(HOST_TAGS);
  Line: 0..LINES-1;
  Value: 0..1;

  HostState: enum { HostIdle, HostQueued, HostAccepted };
  HostRequest: record
    state: HostState;
    write: boolean;
    page: Page;
    line: Line;
    value: Value;
    expected: Value;
  end;

  WayState: enum { WayInvalid, WayValid, WayFilling };
  WayRecord: record
    state: WayState;
    dirty: boolean;
    page: Page;
  end;

  EntryState: enum { EntryFree, EntryEviction, EntryWaiting, EntryFetching, EntryReplaying, EntryInstalling };
  EntryRecord: record
    state: EntryState;
    page: Page;
    way: Way;
    dirty: boolean;
    matching: boolean;
    evictor: Entry;
  end;

  AppendMessage: record
    trigger: boolean;
    entry: Entry;
    write: boolean;
    line: Line;
    value: Value;
    tag: HostTag;
    way: Way;
  end;

  SlotRecord: record
    write: boolean;
    line: Line;
    value: Value;
    tag: HostTag;
  end;

  MissList: record
    count: 0..SLOTS;
    slots: array [0..SLOTS-1] of SlotRecord;
    triggered: boolean;
    way: Way;
  end;

  DramCommand: record
    write: boolean;
    way: Way;
    line: Line;
    value: Value;
    tag: HostTag;
    last: boolean;
    entry: Entry;
  end;

  FlashCommand: record
    evict: boolean;
    page: Page;
    way: Way;
    entry: Entry;
    fence: 0..HIT_DEPTH;
  end;

  FlashCompletion: record
    valid: boolean;
    evict: boolean;
  end;

var
  -- Host and ghost copy
  host: array [HostTag] of HostRequest;
  issued: 0..REQUESTS;
  latest: array [Page] of array [Line] of Value;

  -- Slice
  input_count: 0..HOST_TAGS;
  input_queue: array [0..HOST_TAGS-1] of HostTag;
  ways: array [Way] of WayRecord;
  entries: array [Entry] of EntryRecord;
  slot_credits: 0..SLOTS;

  -- Append channel and miss buffer
  append_count: 0..APPEND_DEPTH;
  append_channel: array [0..APPEND_DEPTH-1] of AppendMessage;
  bypass_trigger: array [Entry] of boolean;
  lists: array [Entry] of MissList;

  -- East port
  hit_count: 0..HIT_DEPTH;
  hit_fifo: array [0..HIT_DEPTH-1] of DramCommand;
  replay_count: 0..REPLAY_DEPTH;
  replay_fifo: array [0..REPLAY_DEPTH-1] of DramCommand;
  dram: array [Way] of array [Line] of Value;

  -- Flash queue and back-end
  flash_count: 0..FLASH_DEPTH;
  flash_queue: array [0..FLASH_DEPTH-1] of FlashCommand;
  backend_count: 0..BACKEND_DEPTH;
  backend: array [0..BACKEND_DEPTH-1] of FlashCommand;
  flash_completions: array [Entry] of FlashCompletion;
  nand: array [Page] of array [Line] of Value;

-- Queries

function Matched(p: Page): boolean;
begin
  return exists e: Entry do entries[e].matching & entries[e].page = p endexists;
end;

function Cached(p: Page): boolean;
begin
  return exists w: Way do ways[w].state = WayValid & ways[w].page = p endexists;
end;

function Filling(p: Page): boolean;
begin
  return exists w: Way do ways[w].state = WayFilling & ways[w].page = p endexists;
end;

function UsedSlots(): 0..ENTRIES * SLOTS;
var n: 0..ENTRIES * SLOTS;
begin
  n := 0;
  for e: Entry do
    n := n + lists[e].count;
  endfor;
  return n;
end;

function LinesInFlight(): 0..APPEND_DEPTH;
var n: 0..APPEND_DEPTH;
begin
  n := 0;
  for i := 0 to APPEND_DEPTH - 1 do
    if i < append_count & !append_channel[i].trigger then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function CanSendLine(): boolean;
begin
  return append_count < APPEND_DEPTH & (slot_credits > 0 | FAULT = FAULT_NO_SLOT_CREDITS);
end;

function VictimOk(w: Way): boolean;
begin
  return ways[w].state != WayFilling;
end;

function VictimDirty(w: Way): boolean;
begin
  return ways[w].state = WayValid & ways[w].dirty;
end;

function HeadTag(): HostTag;
begin
  return input_queue[0];
end;

function HeadPage(): Page;
begin
  return host[input_queue[0]].page;
end;

function HeadReady(): boolean;
begin
  return input_count > 0;
end;

-- Host side

procedure CompleteWrite(t: HostTag);
begin
  assert host[t].state = HostAccepted & host[t].write "write completion for a request not outstanding";
  undefine host[t];
  host[t].state := HostIdle;
end;

procedure CompleteRead(t: HostTag; v: Value);
begin
  assert host[t].state = HostAccepted & !host[t].write "read completion for a request not outstanding";
  assert v = host[t].expected "read did not return the latest write";
  undefine host[t];
  host[t].state := HostIdle;
end;

-- Slice side

procedure AcceptHead();
var t: HostTag;
begin
  t := input_queue[0];
  for i := 0 to HOST_TAGS - 2 do
    if i + 1 < input_count then
      input_queue[i] := input_queue[i + 1];
    endif;
  endfor;
  input_count := input_count - 1;
  undefine input_queue[input_count];
  host[t].state := HostAccepted;
  if host[t].write then
    latest[host[t].page][host[t].line] := host[t].value;
  else
    host[t].expected := latest[host[t].page][host[t].line];
  endif;
end;

procedure SendLine(e: Entry; t: HostTag);
var m: AppendMessage;
begin
  undefine m;
  m.trigger := false;
  m.entry := e;
  m.write := host[t].write;
  m.line := host[t].line;
  if host[t].write then
    m.value := host[t].value;
    entries[e].dirty := true;
  endif;
  m.tag := t;
  append_channel[append_count] := m;
  append_count := append_count + 1;
  if FAULT != FAULT_NO_SLOT_CREDITS then
    slot_credits := slot_credits - 1;
  endif;
end;

procedure SendTrigger(e: Entry);
var m: AppendMessage;
begin
  if FAULT = FAULT_TRIGGER_BYPASS then
    bypass_trigger[e] := true;
  else
    undefine m;
    m.trigger := true;
    m.entry := e;
    m.way := entries[e].way;
    append_channel[append_count] := m;
    append_count := append_count + 1;
  endif;
end;

procedure QueueFlash(evict: boolean; e: Entry);
var c: FlashCommand;
begin
  c.evict := evict;
  c.page := entries[e].page;
  c.way := entries[e].way;
  c.entry := e;
  c.fence := hit_count;
  flash_queue[flash_count] := c;
  flash_count := flash_count + 1;
end;

procedure FreeEntry(e: Entry);
begin
  undefine entries[e];
  entries[e].state := EntryFree;
  entries[e].matching := false;
end;

-- Take the victim way for page p, with an eviction entry if it is dirty
procedure ClaimWay(w: Way; p: Page; evictor: Entry);
begin
  if VictimDirty(w) then
    entries[evictor].state := EntryEviction;
    entries[evictor].page := ways[w].page;
    entries[evictor].way := w;
    entries[evictor].dirty := false;
    entries[evictor].matching := true;
    QueueFlash(true, evictor);
  endif;
  ways[w].state := WayFilling;
  ways[w].page := p;
  ways[w].dirty := false;
end;

procedure StartFetch(e: Entry; p: Page; w: Way);
begin
  entries[e].state := EntryFetching;
  entries[e].page := p;
  entries[e].way := w;
  entries[e].dirty := false;
  entries[e].matching := true;
  QueueFlash(false, e);
end;

-- East port

procedure ExecuteDram(c: DramCommand);
begin
  if c.write then
    dram[c.way][c.line] := c.value;
  else
    CompleteRead(c.tag, dram[c.way][c.line]);
  endif;
end;

-- Host issues a request

ruleset t: HostTag; p: Page; l: Line; w: boolean; v: Value do
  rule "host request"
    host[t].state = HostIdle & (w | v = 0) & issued < REQUESTS
  ==>
  begin
    issued := issued + 1;
    host[t].state := HostQueued;
    host[t].write := w;
    host[t].page := p;
    host[t].line := l;
    if w then
      host[t].value := v;
    endif;
    input_queue[input_count] := t;
    input_count := input_count + 1;
  endrule;
endruleset;

-- Stage 3 decisions on the head of the input queue. A request that cannot
-- finish is sent back, which here leaves it at the head.

ruleset w: Way do
  rule "hit"
    HeadReady() & ways[w].state = WayValid & ways[w].page = HeadPage() & !Matched(HeadPage())
    & hit_count < HIT_DEPTH
  ==>
  var t: HostTag; c: DramCommand;
  begin
    t := HeadTag();
    undefine c;
    c.write := host[t].write;
    c.way := w;
    c.line := host[t].line;
    c.tag := t;
    if host[t].write then
      c.value := host[t].value;
      ways[w].dirty := true;
    endif;
    hit_fifo[hit_count] := c;
    hit_count := hit_count + 1;
    AcceptHead();
  endrule;
endruleset;

ruleset e: Entry do
  rule "append to entry"
    HeadReady() & entries[e].matching & entries[e].page = HeadPage()
    & (entries[e].state = EntryWaiting | entries[e].state = EntryFetching
       | (FAULT = FAULT_REPLAY_TAKES_LINES & entries[e].state = EntryReplaying))
    & CanSendLine()
  ==>
  var t: HostTag;
  begin
    t := HeadTag();
    AcceptHead();
    SendLine(e, t);
  endrule;
endruleset;

ruleset w: Way; m: Entry; x: Entry do
  rule "miss"
    HeadReady() & !Matched(HeadPage()) & !Cached(HeadPage()) & VictimOk(w)
    & entries[m].state = EntryFree & CanSendLine()
    & (VictimDirty(w) -> (x != m & entries[x].state = EntryFree & flash_count + 2 <= FLASH_DEPTH))
    & (!VictimDirty(w) -> (x = m & flash_count < FLASH_DEPTH))
  ==>
  var t: HostTag; p: Page;
  begin
    t := HeadTag();
    p := host[t].page;
    assert !Filling(p) "filling way without a matching entry";
    ClaimWay(w, p, x);
    StartFetch(m, p, w);
    AcceptHead();
    SendLine(m, t);
  endrule;
endruleset;

-- A request to a page awaiting eviction waits in a new entry, which takes over
-- the match. Its fetch is queued when the eviction completes.
ruleset y: Entry; w: Way; m: Entry; x: Entry do
  rule "wait behind eviction"
    HeadReady() & entries[y].matching & entries[y].page = HeadPage()
    & entries[y].state = EntryEviction & VictimOk(w)
    & entries[m].state = EntryFree & CanSendLine()
    & (VictimDirty(w) -> (x != m & entries[x].state = EntryFree))
    & (!VictimDirty(w) -> x = m)
    & flash_count + (VictimDirty(w) ? 1 : 0) + (FAULT = FAULT_EARLY_REFETCH ? 1 : 0) <= FLASH_DEPTH
  ==>
  var t: HostTag; p: Page;
  begin
    t := HeadTag();
    p := host[t].page;
    if FAULT != FAULT_NO_TAKEOVER then
      entries[y].matching := false;
    endif;
    ClaimWay(w, p, x);
    if FAULT = FAULT_EARLY_REFETCH then
      StartFetch(m, p, w);
    else
      entries[m].state := EntryWaiting;
      entries[m].page := p;
      entries[m].way := w;
      entries[m].dirty := false;
      entries[m].matching := true;
      entries[m].evictor := y;
    endif;
    AcceptHead();
    SendLine(m, t);
  endrule;
endruleset;

-- Flash completions at the slice

ruleset e: Entry do
  rule "fetch completion"
    flash_completions[e].valid & !flash_completions[e].evict
    & (append_count < APPEND_DEPTH | FAULT = FAULT_TRIGGER_BYPASS)
  ==>
  var w: Way;
  begin
    assert entries[e].state = EntryFetching "fetch completion for an entry not fetching";
    undefine flash_completions[e];
    flash_completions[e].valid := false;
    entries[e].state := EntryReplaying;
    if FAULT = FAULT_EARLY_INSTALL then
      w := entries[e].way;
      ways[w].state := WayValid;
      ways[w].dirty := entries[e].dirty;
    endif;
    SendTrigger(e);
  endrule;
endruleset;

ruleset e: Entry do
  rule "eviction completion"
    flash_completions[e].valid & flash_completions[e].evict
    & (flash_count < FLASH_DEPTH
       | !exists n: Entry do entries[n].state = EntryWaiting & entries[n].evictor = e endexists)
  ==>
  begin
    assert entries[e].state = EntryEviction "eviction completion for an entry not evicting";
    undefine flash_completions[e];
    flash_completions[e].valid := false;
    for n: Entry do
      if entries[n].state = EntryWaiting then
        if entries[n].evictor = e then
          undefine entries[n].evictor;
          entries[n].state := EntryFetching;
          QueueFlash(false, n);
        endif;
      endif;
    endfor;
    FreeEntry(e);
  endrule;
endruleset;

-- Replay done: free the entry and install the way
ruleset e: Entry do
  rule "install"
    entries[e].state = EntryInstalling
  ==>
  var w: Way;
  begin
    w := entries[e].way;
    if FAULT != FAULT_EARLY_INSTALL then
      assert ways[w].state = WayFilling & ways[w].page = entries[e].page "installation into a way that is not filling";
      ways[w].state := WayValid;
      ways[w].dirty := entries[e].dirty & FAULT != FAULT_CLEAN_INSTALL;
    endif;
    FreeEntry(e);
  endrule;
endruleset;

-- Miss buffer input, in the order of the append channel

rule "miss buffer takes append"
  append_count > 0
  & (append_channel[0].trigger | FAULT != FAULT_NO_SLOT_CREDITS | UsedSlots() < SLOTS
     | (append_channel[0].write & lists[append_channel[0].entry].count > 0
        & lists[append_channel[0].entry].slots[lists[append_channel[0].entry].count - 1].write
        & lists[append_channel[0].entry].slots[lists[append_channel[0].entry].count - 1].line = append_channel[0].line))
==>
var m: AppendMessage; e: Entry; n: 0..SLOTS;
begin
  m := append_channel[0];
  for i := 0 to APPEND_DEPTH - 2 do
    if i + 1 < append_count then
      append_channel[i] := append_channel[i + 1];
    endif;
  endfor;
  append_count := append_count - 1;
  undefine append_channel[append_count];

  e := m.entry;
  n := lists[e].count;
  assert !lists[e].triggered "line or trigger after the list's trigger";
  if m.trigger then
    assert n > 0 "trigger for an empty list";
    lists[e].triggered := true;
    lists[e].way := m.way;
  elsif m.write & n > 0 & lists[e].slots[n - 1].write & lists[e].slots[n - 1].line = m.line then
    -- Merge into the tail slot and return its credit at once
    lists[e].slots[n - 1].value := m.value;
    if FAULT != FAULT_NO_SLOT_CREDITS then
      slot_credits := slot_credits + 1;
    endif;
    CompleteWrite(m.tag);
  else
    assert UsedSlots() < SLOTS "line arrived with no free slot";
    lists[e].slots[n].write := m.write;
    lists[e].slots[n].line := m.line;
    if m.write then
      lists[e].slots[n].value := m.value;
      CompleteWrite(m.tag);
    else
      lists[e].slots[n].tag := m.tag;
    endif;
    lists[e].count := n + 1;
  endif;
endrule;

ruleset e: Entry do
  rule "miss buffer takes bypassed trigger"
    bypass_trigger[e]
  ==>
  begin
    assert !lists[e].triggered & lists[e].count > 0 "unexpected trigger";
    bypass_trigger[e] := false;
    lists[e].triggered := true;
    lists[e].way := entries[e].way;
  endrule;
endruleset;

-- Replay a list in order, freeing each slot
ruleset e: Entry do
  rule "replay"
    lists[e].triggered & lists[e].count > 0 & replay_count < REPLAY_DEPTH
  ==>
  var c: DramCommand; s: SlotRecord;
  begin
    s := lists[e].slots[0];
    undefine c;
    c.write := s.write;
    c.way := lists[e].way;
    c.line := s.line;
    if s.write then
      c.value := s.value;
    else
      c.tag := s.tag;
    endif;
    c.last := lists[e].count = 1;
    c.entry := e;
    replay_fifo[replay_count] := c;
    replay_count := replay_count + 1;

    for i := 0 to SLOTS - 2 do
      if i + 1 < lists[e].count then
        lists[e].slots[i] := lists[e].slots[i + 1];
      endif;
    endfor;
    lists[e].count := lists[e].count - 1;
    undefine lists[e].slots[lists[e].count];
    if FAULT != FAULT_NO_SLOT_CREDITS then
      slot_credits := slot_credits + 1;
    endif;
    if lists[e].count = 0 then
      lists[e].triggered := false;
      undefine lists[e].way;
    endif;
  endrule;
endruleset;

-- East port arbiter: hit commands and replay commands in their own orders

rule "east port takes hit"
  hit_count > 0
==>
var c: DramCommand;
begin
  c := hit_fifo[0];
  for i := 0 to HIT_DEPTH - 2 do
    if i + 1 < hit_count then
      hit_fifo[i] := hit_fifo[i + 1];
    endif;
  endfor;
  hit_count := hit_count - 1;
  undefine hit_fifo[hit_count];

  -- Count the hit against every waiting flash fence
  for i := 0 to FLASH_DEPTH - 1 do
    if i < flash_count then
      if flash_queue[i].fence > 0 then
        flash_queue[i].fence := flash_queue[i].fence - 1;
      endif;
    endif;
  endfor;

  ExecuteDram(c);
  if c.write then
    CompleteWrite(c.tag);
  endif;
endrule;

rule "east port takes replay"
  replay_count > 0
==>
var c: DramCommand;
begin
  c := replay_fifo[0];
  for i := 0 to REPLAY_DEPTH - 2 do
    if i + 1 < replay_count then
      replay_fifo[i] := replay_fifo[i + 1];
    endif;
  endfor;
  replay_count := replay_count - 1;
  undefine replay_fifo[replay_count];

  ExecuteDram(c);
  if c.last then
    assert entries[c.entry].state = EntryReplaying "replay done for an entry not replaying";
    entries[c.entry].state := EntryInstalling;
  endif;
endrule;

-- Flash queue head leaves once its fence is reached
rule "flash back-end takes command"
  flash_count > 0 & backend_count < BACKEND_DEPTH
  & (flash_queue[0].fence = 0 | FAULT = FAULT_NO_FENCE)
==>
begin
  backend[backend_count] := flash_queue[0];
  backend[backend_count].fence := 0;
  backend_count := backend_count + 1;
  for i := 0 to FLASH_DEPTH - 2 do
    if i + 1 < flash_count then
      flash_queue[i] := flash_queue[i + 1];
    endif;
  endfor;
  flash_count := flash_count - 1;
  undefine flash_queue[flash_count];
endrule;

-- The back-end keeps queue order only between commands on one frame or one
-- NAND page, and reaches DRAM through its own port.
ruleset i: 0..BACKEND_DEPTH-1 do
  rule "flash back-end executes"
    i < backend_count
    & !exists j: 0..BACKEND_DEPTH-1 do
        j < i
        & (backend[j].page = backend[i].page
           | (backend[j].way = backend[i].way & FAULT != FAULT_NO_FRAME_ORDER))
      endexists
  ==>
  var c: FlashCommand;
  begin
    c := backend[i];
    for k := 0 to BACKEND_DEPTH - 2 do
      if k >= i & k + 1 < backend_count then
        backend[k] := backend[k + 1];
      endif;
    endfor;
    backend_count := backend_count - 1;
    undefine backend[backend_count];

    for l: Line do
      if c.evict then
        nand[c.page][l] := dram[c.way][l];
      else
        dram[c.way][l] := nand[c.page][l];
      endif;
    endfor;
    assert !flash_completions[c.entry].valid "second flash completion for one entry";
    flash_completions[c.entry].valid := true;
    flash_completions[c.entry].evict := c.evict;
  endrule;
endruleset;

startstate "reset"
begin
  for t: HostTag do
    undefine host[t];
    host[t].state := HostIdle;
  endfor;
  for p: Page do
    for l: Line do
      latest[p][l] := 0;
      nand[p][l] := 0;
    endfor;
  endfor;

  issued := 0;
  input_count := 0;
  undefine input_queue;
  for w: Way do
    undefine ways[w];
    ways[w].state := WayInvalid;
    ways[w].dirty := false;
    for l: Line do
      dram[w][l] := 0;
    endfor;
  endfor;
  for e: Entry do
    FreeEntry(e);
    undefine lists[e];
    lists[e].count := 0;
    lists[e].triggered := false;
    bypass_trigger[e] := false;
    undefine flash_completions[e];
    flash_completions[e].valid := false;
  endfor;
  slot_credits := SLOTS;

  append_count := 0;
  undefine append_channel;
  hit_count := 0;
  undefine hit_fifo;
  replay_count := 0;
  undefine replay_fifo;
  flash_count := 0;
  undefine flash_queue;
  backend_count := 0;
  undefine backend;
endstartstate;

-- Ownership

invariant "at most one entry matches a page"
  forall a: Entry do forall b: Entry do
    (a != b & entries[a].matching & entries[b].matching) -> entries[a].page != entries[b].page
  endforall endforall;

invariant "at most one way holds a page"
  forall a: Way do forall b: Way do
    (a != b & ways[a].state != WayInvalid & ways[b].state != WayInvalid) -> ways[a].page != ways[b].page
  endforall endforall;

invariant "a valid page has no matching entry"
  FAULT = FAULT_EARLY_INSTALL
  | forall w: Way do forall e: Entry do
      (ways[w].state = WayValid & entries[e].matching) -> ways[w].page != entries[e].page
    endforall endforall;

invariant "no page refetched while its eviction is outstanding"
  forall a: Entry do forall b: Entry do
    (entries[a].state = EntryEviction
     & (entries[b].state = EntryFetching | entries[b].state = EntryReplaying | entries[b].state = EntryInstalling))
    -> entries[a].page != entries[b].page
  endforall endforall;

invariant "a filling way belongs to a matching entry"
  FAULT = FAULT_EARLY_INSTALL
  | forall w: Way do
      ways[w].state = WayFilling
      -> exists e: Entry do
           entries[e].matching & entries[e].way = w & entries[e].page = ways[w].page
           & entries[e].state != EntryEviction
         endexists
    endforall;

invariant "slot credits balance"
  FAULT = FAULT_NO_SLOT_CREDITS
  | slot_credits + UsedSlots() + LinesInFlight() = SLOTS;

-- The check runs without deadlock stutter detection, so a state in which no
-- rule is enabled is an error. Requests are limited in number, and this rule
-- keeps the state in which all of them have completed from counting as one.
rule "every request completed"
  issued = REQUESTS & forall t: HostTag do host[t].state = HostIdle endforall
==>
begin
endrule;
