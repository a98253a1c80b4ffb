-- SIZES
const
  RecordLimit: 3;
  PageCount: 2;
  BatchCount: 2;
  EntryCount: 2;
  EntryCapacity: 2;
  LaneCount: 2;
  ContextsPerLane: 2;
  QueueDepth: 2;
  WriteDepth: 2;
  HoldCount: 2;
  ReplyDepth: RecordLimit;

  -- Set to false to release a hold at the last W beat instead of the last B.
  -- The checker then finds a lost update, because the memory may perform a
  -- later read of the page before the earlier write.
  HoldToResponse: true;

type
  Page: 0..PageCount-1;
  Batch: 0..BatchCount-1;
  RecordId: 0..RecordLimit-1;
  RecordCount: 0..RecordLimit;
  Value: 0..RecordLimit;
  Entry: 0..EntryCount-1;
  Index: 0..EntryCapacity-1;
  Fill: 0..EntryCapacity;
  Lane: scalarset(LaneCount);
  Slot: 0..ContextsPerLane-1;
  Hold: 0..HoldCount-1;
  WriteFill: 0..WriteDepth;
  ReplyFill: 0..ReplyDepth;
  DrainFill: 0..EntryCount;
  UnitCount: 0..EntryCount + HoldCount;

  QueueItem: record
    marker: boolean;
    batch: Batch;
    id: RecordId;
  end;

  TableEntry: record
    state: enum { EntryFree, EntryOpen, EntryDrained };
    page: Page;
    fill: Fill;
    mask: array [Batch] of boolean;
    records: array [Index] of RecordId;
  end;

  HoldEntry: record
    active: boolean;
    page: Page;
    mask: array [Batch] of boolean;
    records: array [Index] of RecordId;
    fill: Fill;
    written: boolean;
    writes: 0..1;
    replies: RecordCount;
  end;

  Context: record
    state: enum { Idle, ReadRecords, WaitRead, Applied };
    entry: Entry;
    page: Page;
    hold: Hold;
    records: array [Index] of RecordId;
    fill: Fill;
    line: Value;
  end;

  WriteRequest: record
    page: Page;
    data: Value;
    hold: Hold;
  end;

  ReplyWrite: record
    id: RecordId;
    data: Value;
    hold: Hold;
  end;

  Port: record
    read_pending: boolean;
    read_page: Page;
    response_valid: boolean;
    response_data: Value;
    writes: array [0..WriteDepth-1] of WriteRequest;
    write_fill: WriteFill;
    responses: array [0..WriteDepth-1] of Hold;
    response_fill: WriteFill;
  end;

var
  -- SOURCE
  source_batch: Batch;
  source_records: RecordCount;
  source_done: boolean;

  -- RECORD CONTENTS AND TRACKING
  record_page: array [RecordId] of Page;
  record_batch: array [RecordId] of Batch;
  record_fetch: array [RecordId] of boolean;
  record_sequence: array [RecordId] of Value;
  record_retired: array [RecordId] of boolean;
  record_replied: array [RecordId] of boolean;

  -- INGRESS QUEUE
  queue: array [0..QueueDepth-1] of QueueItem;
  queue_fill: 0..QueueDepth;

  -- OPEN-PAGE TABLE AND DRAINED-PAGE QUEUE
  table: array [Entry] of TableEntry;
  drained: array [0..EntryCount-1] of Entry;
  drained_fill: DrainFill;

  -- DISPATCH AND LANES
  holds: array [Hold] of HoldEntry;
  contexts: array [Lane] of array [Slot] of Context;
  bucket_request: array [Lane] of array [Slot] of boolean;
  bucket_response: array [Lane] of array [Slot] of boolean;

  -- MEMORY
  memory: array [Page] of Value;
  ports: array [Lane] of array [Slot] of Port;

  -- REPLY STORE
  replies: array [0..ReplyDepth-1] of ReplyWrite;
  reply_fill: ReplyFill;

  -- BATCH COUNTERS
  units: array [Batch] of UnitCount;
  marker_seen: array [Batch] of boolean;
  done: array [Batch] of boolean;

-- HELPERS

function earlier_on_page(page: Page; limit: RecordCount): Value;
var
  total: Value;
begin
  total := 0;
  for r: RecordId do
    if r < limit & record_page[r] = page then
      total := total + 1;
    end;
  end;
  return total;
end;

function page_held(page: Page): boolean;
begin
  return exists h: Hold do holds[h].active & holds[h].page = page end;
end;

function quiet(): boolean;
begin
  return source_done
       & queue_fill = 0
       & drained_fill = 0
       & reply_fill = 0
       & (forall e: Entry do table[e].state = EntryFree end)
       & (forall h: Hold do !holds[h].active end)
       & (forall l: Lane do forall s: Slot do
            contexts[l][s].state = Idle
            & !ports[l][s].read_pending
            & !ports[l][s].response_valid
            & ports[l][s].write_fill = 0
            & ports[l][s].response_fill = 0
          end end);
end;

procedure drain(e: Entry);
begin
  assert table[e].state = EntryOpen "drain of an entry that is not open";
  table[e].state := EntryDrained;
  drained[drained_fill] := e;
  drained_fill := drained_fill + 1;
end;

procedure queue_pop();
begin
  for i := 0 to QueueDepth - 2 do
    if i + 1 < queue_fill then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_fill := queue_fill - 1;
  undefine queue[queue_fill];
end;

procedure free_entry(e: Entry);
begin
  undefine table[e];
  table[e].state := EntryFree;
end;

-- SOURCE

ruleset page: Page; fetch: boolean do
  rule "send record"
    !source_done & source_records < RecordLimit & queue_fill < QueueDepth
  ==>
  var
    r: RecordId;
  begin
    r := source_records;
    record_page[r] := page;
    record_batch[r] := source_batch;
    record_fetch[r] := fetch;
    record_sequence[r] := earlier_on_page(page, r);
    record_retired[r] := false;
    record_replied[r] := false;
    queue[queue_fill].marker := false;
    queue[queue_fill].batch := source_batch;
    queue[queue_fill].id := r;
    queue_fill := queue_fill + 1;
    source_records := source_records + 1;
  end;
end;

rule "send close marker"
  !source_done & queue_fill < QueueDepth
==>
begin
  queue[queue_fill].marker := true;
  queue[queue_fill].batch := source_batch;
  undefine queue[queue_fill].id;
  queue_fill := queue_fill + 1;
  if source_batch = BatchCount - 1 then
    source_done := true;
  else
    source_batch := source_batch + 1;
  end;
end;

-- OPEN-PAGE TABLE

rule "table takes close marker"
  queue_fill > 0 & queue[0].marker
==>
var
  b: Batch;
begin
  b := queue[0].batch;
  if marker_seen[b] then
    error "second close marker for a batch";
  end;
  for e: Entry do
    if table[e].state = EntryOpen & table[e].mask[b] then
      drain(e);
    end;
  end;
  marker_seen[b] := true;
  queue_pop();
end;

-- A record matches an open entry of its page, else takes a free entry, else
-- drains the lowest open entry when every entry is open, and stays at the
-- head of the queue. With any entry drained and not yet read, the record
-- waits for it to free.
rule "table takes record"
  queue_fill > 0 & !queue[0].marker
  & ((exists e: Entry do
        table[e].state = EntryFree
        | (table[e].state = EntryOpen & table[e].page = record_page[queue[0].id])
      end)
     | (forall e: Entry do table[e].state = EntryOpen end))
==>
var
  r: RecordId;
  b: Batch;
  found: boolean;
  target: Entry;
begin
  r := queue[0].id;
  b := queue[0].batch;
  found := false;

  for e: Entry do
    if !found & table[e].state = EntryOpen & table[e].page = record_page[r] then
      found := true;
      target := e;
    end;
  end;

  if !found then
    for e: Entry do
      if !found & table[e].state = EntryFree then
        found := true;
        target := e;
        table[e].state := EntryOpen;
        table[e].page := record_page[r];
        table[e].fill := 0;
        for c: Batch do
          table[e].mask[c] := false;
        end;
      end;
    end;
  end;

  if found then
    table[target].records[table[target].fill] := r;
    table[target].fill := table[target].fill + 1;
    if !table[target].mask[b] then
      table[target].mask[b] := true;
      units[b] := units[b] + 1;
    end;
    if table[target].fill = EntryCapacity then
      drain(target);
    end;
    queue_pop();
  else
    for e: Entry do
      if !found & table[e].state = EntryOpen then
        found := true;
        drain(e);
      end;
    end;
  end;
end;

-- DISPATCH

-- Hand the oldest drained entry whose page no hold covers to a free context.
ruleset l: Lane; s: Slot do
  rule "dispatch"
    contexts[l][s].state = Idle
    & (exists i: 0..EntryCount-1 do
         i < drained_fill & !page_held(table[drained[i]].page)
       end)
    & (exists h: Hold do !holds[h].active end)
  ==>
  var
    found: boolean;
    pick: 0..EntryCount-1;
    e: Entry;
    h: Hold;
  begin
    found := false;
    for i := 0 to EntryCount - 1 do
      if !found & i < drained_fill then
        if !page_held(table[drained[i]].page) then
          found := true;
          pick := i;
        end;
      end;
    end;
    e := drained[pick];
    for i := 0 to EntryCount - 2 do
      if i >= pick & i + 1 < drained_fill then
        drained[i] := drained[i + 1];
      end;
    end;
    drained_fill := drained_fill - 1;
    undefine drained[drained_fill];

    found := false;
    for k: Hold do
      if !found & !holds[k].active then
        found := true;
        h := k;
      end;
    end;
    holds[h].active := true;
    holds[h].page := table[e].page;
    holds[h].mask := table[e].mask;
    holds[h].fill := 0;
    holds[h].written := false;
    holds[h].writes := 0;
    holds[h].replies := 0;

    contexts[l][s].state := ReadRecords;
    contexts[l][s].entry := e;
    contexts[l][s].page := table[e].page;
    contexts[l][s].hold := h;
    bucket_request[l][s] := true;
  end;
end;

-- BUCKET STORE

-- The entry stays reserved until its records have been read.
ruleset l: Lane; s: Slot do
  rule "bucket store reads entry"
    bucket_request[l][s]
  ==>
  var
    e: Entry;
  begin
    e := contexts[l][s].entry;
    if table[e].state != EntryDrained then
      error "bucket read of an entry that is not drained";
    end;
    contexts[l][s].records := table[e].records;
    contexts[l][s].fill := table[e].fill;
    holds[contexts[l][s].hold].records := table[e].records;
    holds[contexts[l][s].hold].fill := table[e].fill;
    free_entry(e);
    bucket_request[l][s] := false;
    bucket_response[l][s] := true;
  end;
end;

-- LANE CONTEXTS

ruleset l: Lane; s: Slot do
  rule "context takes records and reads line"
    bucket_response[l][s]
  ==>
  begin
    if contexts[l][s].state != ReadRecords then
      error "bucket response to a context that is not reading records";
    end;
    bucket_response[l][s] := false;
    undefine contexts[l][s].entry;
    contexts[l][s].state := WaitRead;
    ports[l][s].read_pending := true;
    ports[l][s].read_page := contexts[l][s].page;
  end;

  -- Records are applied strictly in arrival order. A fetch returns the value
  -- before its own update.
  rule "context applies records"
    ports[l][s].response_valid
  ==>
  var
    r: RecordId;
    line: Value;
  begin
    if contexts[l][s].state != WaitRead then
      error "read response to a context that is not waiting";
    end;
    line := ports[l][s].response_data;
    ports[l][s].response_valid := false;
    undefine ports[l][s].response_data;

    for i: Index do
      if i < contexts[l][s].fill then
        r := contexts[l][s].records[i];
        if line != record_sequence[r] then
          error "record applied out of arrival order";
        end;
        if record_fetch[r] then
          if reply_fill = ReplyDepth then
            error "reply channel overflow";
          end;
          replies[reply_fill].id := r;
          replies[reply_fill].data := line;
          replies[reply_fill].hold := contexts[l][s].hold;
          reply_fill := reply_fill + 1;
          holds[contexts[l][s].hold].replies := holds[contexts[l][s].hold].replies + 1;
        end;
        line := line + 1;
      end;
    end;

    contexts[l][s].line := line;
    contexts[l][s].state := Applied;
  end;

  -- The context is freed at its last W beat. Its hold stays.
  rule "context writes line"
    contexts[l][s].state = Applied & ports[l][s].write_fill < WriteDepth
  ==>
  var
    n: WriteFill;
    h: Hold;
  begin
    n := ports[l][s].write_fill;
    h := contexts[l][s].hold;
    ports[l][s].writes[n].page := contexts[l][s].page;
    ports[l][s].writes[n].data := contexts[l][s].line;
    ports[l][s].writes[n].hold := h;
    ports[l][s].write_fill := n + 1;
    holds[h].written := true;
    holds[h].writes := 1;
    undefine contexts[l][s];
    contexts[l][s].state := Idle;
  end;

  rule "lane takes write response"
    ports[l][s].response_fill > 0
  ==>
  var
    h: Hold;
  begin
    h := ports[l][s].responses[0];
    for i := 0 to WriteDepth - 2 do
      if i + 1 < ports[l][s].response_fill then
        ports[l][s].responses[i] := ports[l][s].responses[i + 1];
      end;
    end;
    ports[l][s].response_fill := ports[l][s].response_fill - 1;
    undefine ports[l][s].responses[ports[l][s].response_fill];

    if HoldToResponse then
      if !holds[h].active | holds[h].writes = 0 then
        error "write response for a hold without an open write";
      end;
      holds[h].writes := 0;
      for i: Index do
        if i < holds[h].fill then
          record_retired[holds[h].records[i]] := true;
        end;
      end;
    end;
  end;
end;

-- HOLD RELEASE

ruleset h: Hold do
  rule "release hold"
    holds[h].active & holds[h].written & holds[h].replies = 0
    & (holds[h].writes = 0 | !HoldToResponse)
  ==>
  begin
    for b: Batch do
      if holds[h].mask[b] then
        if units[b] = 0 then
          error "page unit count below zero";
        end;
        units[b] := units[b] - 1;
      end;
    end;
    if !HoldToResponse then
      for i: Index do
        if i < holds[h].fill then
          record_retired[holds[h].records[i]] := true;
        end;
      end;
    end;
    undefine holds[h];
    holds[h].active := false;
  end;
end;

-- MEMORY

-- Requests of one ID are performed in order. Across IDs any order is allowed.
ruleset l: Lane; s: Slot do
  rule "memory performs read"
    ports[l][s].read_pending & !ports[l][s].response_valid
  ==>
  begin
    ports[l][s].response_valid := true;
    ports[l][s].response_data := memory[ports[l][s].read_page];
    ports[l][s].read_pending := false;
    undefine ports[l][s].read_page;
  end;

  rule "memory performs write"
    ports[l][s].write_fill > 0 & ports[l][s].response_fill < WriteDepth
  ==>
  begin
    memory[ports[l][s].writes[0].page] := ports[l][s].writes[0].data;
    ports[l][s].responses[ports[l][s].response_fill] := ports[l][s].writes[0].hold;
    ports[l][s].response_fill := ports[l][s].response_fill + 1;
    for i := 0 to WriteDepth - 2 do
      if i + 1 < ports[l][s].write_fill then
        ports[l][s].writes[i] := ports[l][s].writes[i + 1];
      end;
    end;
    ports[l][s].write_fill := ports[l][s].write_fill - 1;
    undefine ports[l][s].writes[ports[l][s].write_fill];
  end;
end;

-- REPLY STORE

ruleset i: 0..ReplyDepth-1 do
  rule "reply store takes write"
    i < reply_fill
  ==>
  var
    r: RecordId;
    h: Hold;
  begin
    r := replies[i].id;
    h := replies[i].hold;
    if record_replied[r] then
      error "second reply write for one record";
    end;
    if !holds[h].active | holds[h].replies = 0 then
      error "reply write for a hold without open replies";
    end;
    if replies[i].data != record_sequence[r] then
      error "fetch returned a value other than the one before its update";
    end;
    record_replied[r] := true;
    holds[h].replies := holds[h].replies - 1;
    for k := 0 to ReplyDepth - 2 do
      if k >= i & k + 1 < reply_fill then
        replies[k] := replies[k + 1];
      end;
    end;
    reply_fill := reply_fill - 1;
    undefine replies[reply_fill];
  end;
end;

-- BATCH COUNTERS

ruleset b: Batch do
  rule "report done"
    marker_seen[b] & units[b] = 0 & !done[b]
  ==>
  begin
    for r: RecordId do
      if r < source_records & record_batch[r] = b then
        if !record_retired[r] then
          error "done reported before a record of the batch retired";
        end;
        if record_fetch[r] & !record_replied[r] then
          error "done reported before a fetch value reached the reply store";
        end;
      end;
    end;
    done[b] := true;
  end;
end;

-- END OF RUN

rule "finished"
  quiet() & (forall b: Batch do done[b] end)
==>
begin
end;

-- START

startstate
begin
  source_batch := 0;
  source_records := 0;
  source_done := false;
  for r: RecordId do
    undefine record_page[r];
    undefine record_batch[r];
    undefine record_fetch[r];
    undefine record_sequence[r];
    record_retired[r] := false;
    record_replied[r] := false;
  end;

  undefine queue;
  queue_fill := 0;

  for e: Entry do
    free_entry(e);
  end;
  undefine drained;
  drained_fill := 0;

  for h: Hold do
    undefine holds[h];
    holds[h].active := false;
  end;
  for l: Lane do
    for s: Slot do
      undefine contexts[l][s];
      contexts[l][s].state := Idle;
      bucket_request[l][s] := false;
      bucket_response[l][s] := false;
      undefine ports[l][s];
      ports[l][s].read_pending := false;
      ports[l][s].response_valid := false;
      ports[l][s].write_fill := 0;
      ports[l][s].response_fill := 0;
    end;
  end;

  for p: Page do
    memory[p] := 0;
  end;

  undefine replies;
  reply_fill := 0;

  for b: Batch do
    units[b] := 0;
    marker_seen[b] := false;
    done[b] := false;
  end;
end;

-- PROPERTIES

invariant "one hold a page"
  forall h: Hold do forall k: Hold do
    (h != k & holds[h].active & holds[k].active) -> holds[h].page != holds[k].page
  end end;

invariant "busy context holds its page"
  forall l: Lane do forall s: Slot do
    contexts[l][s].state != Idle
    -> (holds[contexts[l][s].hold].active
        & holds[contexts[l][s].hold].page = contexts[l][s].page)
  end end;

invariant "write in flight is held"
  HoldToResponse ->
  forall l: Lane do forall s: Slot do
    (forall i: 0..WriteDepth-1 do
       i < ports[l][s].write_fill
       -> (holds[ports[l][s].writes[i].hold].active
           & holds[ports[l][s].writes[i].hold].page = ports[l][s].writes[i].page)
     end)
    & (forall i: 0..WriteDepth-1 do
         i < ports[l][s].response_fill -> holds[ports[l][s].responses[i]].active
       end)
  end end;

invariant "entry holds one batch"
  forall e: Entry do
    table[e].state != EntryFree -> !(table[e].mask[0] & table[e].mask[1])
  end;

invariant "memory equals sequential application"
  quiet() -> forall p: Page do memory[p] = earlier_on_page(p, source_records) end;

liveness "every batch reported done"
  forall b: Batch do done[b] end;

-- REACHABILITY
cover "drained page waits for its hold"
  drained_fill > 0 & page_held(table[drained[0]].page);
cover "record waits for a free entry"
  (forall e: Entry do table[e].state != EntryFree end) & queue_fill > 0 & !queue[0].marker;
cover "two writes open on one ID"
  exists l: Lane do exists s: Slot do ports[l][s].write_fill = WriteDepth end end;
cover "hold waits for a reply write"
  exists h: Hold do holds[h].active & holds[h].written & holds[h].writes = 0 & holds[h].replies > 0 end;
