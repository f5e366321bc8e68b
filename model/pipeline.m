-- Slice pipeline, cycle by cycle

const
  -- 0 for the design, otherwise one of the fault numbers below
  FAULT: 0;

  FAULT_NO_FORWARD: 1;
  FAULT_NO_FORWARD_STAGE1: 2;
  FAULT_NO_MATCH_UPDATE: 3;
  FAULT_FLUSH_INSTALL: 4;
  FAULT_NO_FLUSH: 5;
  FAULT_COMPLETION_BEFORE_ALLOCATION: 6;

  -- Sizes
  PAGES: 3;
  WAYS: 2;
  ENTRIES: 3;
  QUEUE_DEPTH: 4;
  REQUESTS: 6;

  -- Cycles from a replay done to the freed entry: the wait in the install
  -- queue plus stages 1 to 3
  INSTALL_BOUND: ENTRIES + 3;

type
  Page: scalarset(PAGES);
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Index: 0..QUEUE_DEPTH-1;

  WayState: enum { WayInvalid, WayValid, WayFilling };
  WayRecord: record
    state: WayState;
    dirty: boolean;
    page: Page;
  end;
  Row: array [Way] of WayRecord;

  EntryState: enum { EntryFree, EntryEviction, EntryWaiting, EntryFetching, EntryReplaying, EntryInstalling };
  EntryRecord: record
    state: EntryState;
    page: Page;
    way: Way;
    dirty: boolean;
    matching: boolean;
    evictor: Entry;
  end;
  EntryTable: array [Entry] of EntryRecord;

  Request: record
    page: Page;
    write: boolean;
    sequence: 0..REQUESTS-1;
  end;

  OpKind: enum { OpNone, OpRequest, OpInstall };
  Op: record
    kind: OpKind;
    index: Index;
    entry: Entry;
    page: Page;
    write: boolean;
    row: Row;
    plru: Way;
    matched: boolean;
    match: Entry;
  end;

var
  -- Input queue
  queue: array [Index] of Request;
  queue_count: 0..QUEUE_DEPTH;
  read_pointer: 0..QUEUE_DEPTH;
  arrivals: 0..REQUESTS;

  -- Stages
  stage1: Op;
  stage2: Op;
  stage3: Op;

  -- Tables of the one set
  tags: Row;
  plru: Way;
  entries: EntryTable;
  install_count: 0..ENTRIES;
  install_queue: array [0..ENTRIES-1] of Entry;

  -- Ghost state
  truth: Row;
  install_age: array [Entry] of 0..INSTALL_BOUND;

-- Helpers

procedure ClearOp(var o: Op);
begin
  undefine o;
  o.kind := OpNone;
end;

procedure FindMatch(table: EntryTable; p: Page; var matched: boolean; var match: Entry);
begin
  matched := false;
  undefine match;
  for e: Entry do
    if table[e].matching then
      if table[e].page = p then
        matched := true;
        match := e;
      endif;
    endif;
  endfor;
end;

procedure ChooseVictim(r: Row; pointer: Way; var found: boolean; var victim: Way);
begin
  found := true;
  if r[pointer].state != WayFilling then
    victim := pointer;
  elsif r[1 - pointer].state != WayFilling then
    victim := 1 - pointer;
  else
    found := false;
    undefine victim;
  endif;
end;

function FreeEntries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if entries[e].state = EntryFree then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Lowest free entry other than the one given
function FirstFree(other: 0..ENTRIES): Entry;
begin
  for e: Entry do
    if entries[e].state = EntryFree & e != other then
      return e;
    endif;
  endfor;
  error "no free entry";
end;

function SameWay(a: WayRecord; b: WayRecord): boolean;
begin
  if a.state != b.state then
    return false;
  endif;
  if a.state = WayInvalid then
    return true;
  endif;
  return a.page = b.page & a.dirty = b.dirty;
end;

-- One clock cycle. The environment chooses an arrival, whether the output
-- channels can take a request, and at most one entry event: a fetch
-- completion, an eviction completion or a replay done.

ruleset arrive: boolean; p: Page; w: boolean; ready: boolean; event: 0..ENTRIES do
  rule "clock"
    (!arrive | (queue_count < QUEUE_DEPTH & arrivals < REQUESTS))
    & (event = 0
       | entries[event - 1].state = EntryFetching
       | entries[event - 1].state = EntryEviction
       | entries[event - 1].state = EntryReplaying)
  ==>
  var
    before: EntryTable;
    row: Row;
    new_row: Row;
    write_row: boolean;
    new_plru: Way;
    write_plru: boolean;
    retire: boolean;
    send_back: boolean;
    index: Index;
    page: Page;
    m: Entry;
    fetch: Entry;
    evict: Entry;
    found: boolean;
    victim: Way;
    needed: 0..2;
    hit: boolean;
    hit_way: Way;
    x: Entry;
    next1: Op;
    next2: Op;
    next3: Op;
    held: Request;
  begin
    before := entries;
    write_row := false;
    write_plru := false;
    retire := false;
    send_back := false;
    undefine new_row;
    undefine new_plru;

    -- Check installation progress
    for e: Entry do
      if entries[e].state = EntryInstalling then
        assert install_age[e] < INSTALL_BOUND "installation did not complete after its replay done";
      endif;
    endfor;

    -- Stage 3: installation
    if stage3.kind = OpInstall then
      m := stage3.entry;
      assert entries[m].state = EntryInstalling "installation for an entry not installing";
      victim := entries[m].way;
      row := stage3.row;
      assert row[victim].state = WayFilling & row[victim].page = entries[m].page
        "installation over a way that is not filling";
      new_row := row;
      new_row[victim].state := WayValid;
      new_row[victim].dirty := entries[m].dirty;
      write_row := true;
      truth[victim].state := WayValid;
      truth[victim].dirty := entries[m].dirty;
      undefine entries[m];
      entries[m].state := EntryFree;
      entries[m].matching := false;
      install_age[m] := 0;
    endif;

    -- Stage 3: request
    if stage3.kind = OpRequest then
      index := stage3.index;
      page := stage3.page;
      row := stage3.row;

      if stage3.matched then
        m := stage3.match;
        assert entries[m].matching & entries[m].page = page "request holds a stale entry match";
        switch entries[m].state
        case EntryWaiting, EntryFetching:
          if ready then
            retire := true;
            if stage3.write then
              entries[m].dirty := true;
            endif;
          else
            send_back := true;
          endif;
        case EntryReplaying, EntryInstalling:
          send_back := true;
        case EntryEviction:
          -- Wait in a new entry, which takes over the match
          ChooseVictim(row, stage3.plru, found, victim);
          if found then
            needed := (row[victim].state = WayValid & row[victim].dirty) ? 2 : 1;
          endif;
          if found & ready & FreeEntries() >= needed then
            fetch := FirstFree(ENTRIES);
            if needed = 2 then
              evict := FirstFree(fetch);
              entries[evict].state := EntryEviction;
              entries[evict].page := row[victim].page;
              entries[evict].way := victim;
              entries[evict].dirty := false;
              entries[evict].matching := true;
            endif;
            entries[m].matching := false;
            entries[fetch].state := EntryWaiting;
            entries[fetch].page := page;
            entries[fetch].way := victim;
            entries[fetch].dirty := stage3.write;
            entries[fetch].matching := true;
            entries[fetch].evictor := m;
            new_row := row;
            new_row[victim].state := WayFilling;
            new_row[victim].page := page;
            new_row[victim].dirty := false;
            write_row := true;
            truth[victim] := new_row[victim];
            new_plru := 1 - victim;
            write_plru := true;
            retire := true;
          else
            send_back := true;
          endif;
        else
          error "request matched a free entry";
        endswitch;

      else
        hit := false;
        for v: Way do
          if row[v].state = WayValid then
            if row[v].page = page then
              hit := true;
              hit_way := v;
            endif;
          endif;
          if row[v].state = WayFilling then
            if row[v].page = page then
              error "request hit a filling way";
            endif;
          endif;
        endfor;

        if hit then
          if ready then
            retire := true;
            new_plru := 1 - hit_way;
            write_plru := true;
            if stage3.write & !row[hit_way].dirty then
              new_row := row;
              new_row[hit_way].dirty := true;
              write_row := true;
              truth[hit_way].dirty := true;
            endif;
          else
            send_back := true;
          endif;
        else
          -- Miss: victim by PLRU among the ways that are not filling
          ChooseVictim(row, stage3.plru, found, victim);
          if found then
            needed := (row[victim].state = WayValid & row[victim].dirty) ? 2 : 1;
          endif;
          if found & ready & FreeEntries() >= needed then
            fetch := FirstFree(ENTRIES);
            if needed = 2 then
              evict := FirstFree(fetch);
              entries[evict].state := EntryEviction;
              entries[evict].page := row[victim].page;
              entries[evict].way := victim;
              entries[evict].dirty := false;
              entries[evict].matching := true;
            endif;
            entries[fetch].state := EntryFetching;
            entries[fetch].page := page;
            entries[fetch].way := victim;
            entries[fetch].dirty := stage3.write;
            entries[fetch].matching := true;
            new_row := row;
            new_row[victim].state := WayFilling;
            new_row[victim].page := page;
            new_row[victim].dirty := false;
            write_row := true;
            truth[victim] := new_row[victim];
            new_plru := 1 - victim;
            write_plru := true;
            retire := true;
          else
            send_back := true;
          endif;
        endif;
      endif;
    endif;

    -- Entry event from outside the pipeline
    if event > 0 then
      x := event - 1;
      switch entries[x].state
      case EntryFetching:
        entries[x].state := EntryReplaying;
      case EntryReplaying:
        entries[x].state := EntryInstalling;
        install_age[x] := 0;
        install_queue[install_count] := x;
        install_count := install_count + 1;
      case EntryEviction:
        for n: Entry do
          if FAULT = FAULT_COMPLETION_BEFORE_ALLOCATION then
            if before[n].state = EntryWaiting then
              if before[n].evictor = x then
                entries[n].state := EntryFetching;
                undefine entries[n].evictor;
              endif;
            endif;
          else
            if entries[n].state = EntryWaiting then
              if entries[n].evictor = x then
                entries[n].state := EntryFetching;
                undefine entries[n].evictor;
              endif;
            endif;
          endif;
        endfor;
        undefine entries[x];
        entries[x].state := EntryFree;
        entries[x].matching := false;
      else
        error "entry event in a state that expects none";
      endswitch;
    endif;

    -- Input queue: retire or send back the request in stage 3
    if retire then
      for j: Index do
        if j < queue_count & j != index then
          if queue[j].page = page then
            assert queue[j].sequence > queue[index].sequence "requests to one page left stage 3 out of order";
          endif;
        endif;
      endfor;
      for j: Index do
        if j >= index & j + 1 < queue_count then
          queue[j] := queue[j + 1];
        endif;
      endfor;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
      read_pointer := read_pointer - 1;
      if stage1.kind = OpRequest then
        if stage1.index > index then
          stage1.index := stage1.index - 1;
        endif;
      endif;
      if stage2.kind = OpRequest then
        if stage2.index > index then
          stage2.index := stage2.index - 1;
        endif;
      endif;
    endif;

    if send_back then
      if FAULT = FAULT_NO_FLUSH then
        -- Requeue at the tail and let younger requests go on
        held := queue[index];
        for j: Index do
          if j >= index & j + 1 < queue_count then
            queue[j] := queue[j + 1];
          endif;
        endfor;
        queue[queue_count - 1] := held;
        read_pointer := read_pointer - 1;
        if stage1.kind = OpRequest then
          if stage1.index > index then
            stage1.index := stage1.index - 1;
          endif;
        endif;
        if stage2.kind = OpRequest then
          if stage2.index > index then
            stage2.index := stage2.index - 1;
          endif;
        endif;
      else
        -- Rewind the read pointer and flush the younger requests
        read_pointer := index;
        if stage1.kind = OpRequest then
          ClearOp(stage1);
        endif;
        if stage2.kind = OpRequest then
          ClearOp(stage2);
        endif;
        if FAULT = FAULT_FLUSH_INSTALL then
          if stage1.kind = OpInstall then
            ClearOp(stage1);
          endif;
          if stage2.kind = OpInstall then
            ClearOp(stage2);
          endif;
        endif;
      endif;
    endif;

    -- Stage 2 to stage 3, with the row that stage 3 writes forwarded
    next3 := stage2;
    if next3.kind != OpNone then
      if write_row & FAULT != FAULT_NO_FORWARD then
        next3.row := new_row;
      endif;
      if write_plru & FAULT != FAULT_NO_FORWARD then
        next3.plru := new_plru;
      endif;
      if next3.kind = OpRequest & FAULT != FAULT_NO_MATCH_UPDATE then
        FindMatch(entries, next3.page, next3.matched, next3.match);
      endif;
    endif;

    -- Stage 1 to stage 2: the row read, or the row that stage 3 writes
    next2 := stage1;
    if next2.kind != OpNone then
      if write_row & FAULT != FAULT_NO_FORWARD & FAULT != FAULT_NO_FORWARD_STAGE1 then
        next2.row := new_row;
      else
        next2.row := tags;
      endif;
      if write_plru & FAULT != FAULT_NO_FORWARD & FAULT != FAULT_NO_FORWARD_STAGE1 then
        next2.plru := new_plru;
      else
        next2.plru := plru;
      endif;
      if next2.kind = OpRequest then
        if FAULT = FAULT_NO_MATCH_UPDATE then
          FindMatch(before, next2.page, next2.matched, next2.match);
        else
          FindMatch(entries, next2.page, next2.matched, next2.match);
        endif;
      endif;
    endif;

    -- Stage 1 input: an installation ahead of the input queue
    ClearOp(next1);
    if install_count > 0 then
      next1.kind := OpInstall;
      next1.entry := install_queue[0];
      for j := 0 to ENTRIES - 2 do
        if j + 1 < install_count then
          install_queue[j] := install_queue[j + 1];
        endif;
      endfor;
      install_count := install_count - 1;
      undefine install_queue[install_count];
    elsif read_pointer < queue_count then
      next1.kind := OpRequest;
      next1.index := read_pointer;
      next1.page := queue[read_pointer].page;
      next1.write := queue[read_pointer].write;
      read_pointer := read_pointer + 1;
    endif;

    -- Arrival at the input queue
    if arrive then
      queue[queue_count].page := p;
      queue[queue_count].write := w;
      queue[queue_count].sequence := arrivals;
      queue_count := queue_count + 1;
      arrivals := arrivals + 1;
    endif;

    -- Clock edge
    stage3 := next3;
    stage2 := next2;
    stage1 := next1;
    if write_row then
      tags := new_row;
    endif;
    if write_plru then
      plru := new_plru;
    endif;
    for e: Entry do
      if entries[e].state = EntryInstalling then
        install_age[e] := install_age[e] + 1;
      else
        install_age[e] := 0;
      endif;
    endfor;
  endrule;
endruleset;

startstate "reset"
begin
  undefine queue;
  queue_count := 0;
  read_pointer := 0;
  arrivals := 0;
  ClearOp(stage1);
  ClearOp(stage2);
  ClearOp(stage3);
  for v: Way do
    undefine tags[v];
    tags[v].state := WayInvalid;
    tags[v].dirty := false;
  endfor;
  truth := tags;
  plru := 0;
  for e: Entry do
    undefine entries[e];
    entries[e].state := EntryFree;
    entries[e].matching := false;
    install_age[e] := 0;
  endfor;
  install_count := 0;
  undefine install_queue;
endstartstate;

-- Tag row: no lost way or dirty bit

invariant "tag row holds every update"
  forall v: Way do SameWay(tags[v], truth[v]) endforall;

invariant "at most one way holds a page"
  forall a: Way do forall b: Way do
    (a != b & truth[a].state != WayInvalid & truth[b].state != WayInvalid) -> truth[a].page != truth[b].page
  endforall endforall;

-- Entries

invariant "at most one entry matches a page"
  forall a: Entry do forall b: Entry do
    (a != b & entries[a].matching & entries[b].matching) -> entries[a].page != entries[b].page
  endforall endforall;

invariant "a waiting entry waits on an outstanding eviction of its page"
  forall a: Entry do
    entries[a].state = EntryWaiting
    -> (entries[entries[a].evictor].state = EntryEviction
        & entries[entries[a].evictor].page = entries[a].page)
  endforall;

invariant "an entry of a cached page owns a filling way"
  forall a: Entry do
    (entries[a].state = EntryWaiting | entries[a].state = EntryFetching
     | entries[a].state = EntryReplaying | entries[a].state = EntryInstalling)
    -> (truth[entries[a].way].state = WayFilling & truth[entries[a].way].page = entries[a].page)
  endforall;
