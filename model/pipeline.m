-- SIZES
const
  RecordLimit: 3;
  MarkerLimit: 2;
  PageCount: 2;
  WordCount: 2;
  EntryCount: 2;
  EntryCapacity: 3;
  SkidDepth: 2;
  HoldCount: 2;

  -- Set to false to let an entry enter the drained-page queue while one of
  -- its bucket writes still waits in the skid. The checker then finds a lane
  -- reading a record that has not been written.
  SkidRule: true;

  -- Set to true for the proposed bank arbitration: in a cycle without a pair
  -- read, each bank takes its oldest waiting write, so the skid head and the
  -- next write of the other bank go to the banks together.
  BankPairDrain: false;

type
  Page: 0..PageCount-1;
  Word: 0..WordCount-1;
  RecordId: 0..RecordLimit-1;
  RecordCount: 0..RecordLimit;
  Value: 0..RecordLimit;
  Entry: 0..EntryCount-1;
  Index: 0..EntryCapacity-1;
  Fill: 0..EntryCapacity;
  SkidFill: 0..SkidDepth;
  QueueFill: 0..EntryCount;
  HoldFill: 0..HoldCount;
  Beat: 0..WordCount;
  Pair: 0..(EntryCapacity + 1) / 2;

  -- Offer kinds: nothing, a record, a close marker.
  OfferKind: 0..2;

  -- R beat taken by the lane this cycle: none, own context, other context.
  ReadBeat: 0..2;
  BeatFill: 0..2;

  TableEntry: record
    state: enum { EntryFree, EntryOpen, EntryClosing, EntryDrained };
    page: Page;
    fill: Fill;
    records: array [Index] of RecordId;
  end;

  SkidEntry: record
    entry: Entry;
    index: Index;
    id: RecordId;
  end;

  TableWrite: record
    valid: boolean;
    entry: Entry;
    index: Index;
    id: RecordId;
  end;

  ApplyStage: record
    valid: boolean;
    own: boolean;
    id: RecordId;
    word: Word;
    forward: boolean;
    data: Value;
  end;


  Context: record
    state: enum { Idle, ReadRecords, WaitLine, Apply, WriteBack };
    entry: Entry;
    page: Page;
    records: array [Index] of RecordId;
    fill: Fill;
    next: Fill;
    pair: Pair;
    taken: Beat;
    beats: Beat;
  end;

var
  -- SOURCE
  offer_valid: boolean;
  offer_marker: boolean;
  offer_id: RecordId;
  source_records: RecordCount;
  source_markers: 0..MarkerLimit;

  -- RECORD CONTENTS
  record_page: array [RecordId] of Page;
  record_word: array [RecordId] of Word;
  record_sequence: array [RecordId] of Value;

  -- TABLE, BUCKET STORE AND SKID
  table: array [Entry] of TableEntry;
  bucket: array [Entry] of array [Index] of RecordId;
  table_write: TableWrite;
  skid: array [0..SkidDepth-1] of SkidEntry;
  skid_fill: SkidFill;
  write_hold: boolean;
  pair_drained: boolean;                   -- two bank writes in the last cycle

  -- CLOSED ENTRIES AND DRAINED-PAGE QUEUE
  closing: array [0..EntryCount-1] of Entry;
  closing_fill: QueueFill;
  drained: array [0..EntryCount-1] of Entry;
  drained_fill: QueueFill;

  -- HOLD TABLE AND WRITE RESPONSES
  held: array [Page] of boolean;
  responses: array [0..HoldCount-1] of Page;
  response_fill: HoldFill;

  -- LANE CONTEXT AND APPLY PIPELINE
  context: Context;
  line: array [Word] of Value;
  apply: ApplyStage;
  result: Value;
  beat_queue: array [0..1] of boolean;     -- own context's beat
  beat_fill: BeatFill;
  beat_write: boolean;
  apply_first: boolean;
  write_first: boolean;
  prefer_other: boolean;

  -- MEMORY
  memory: array [Page] of array [Word] of Value;

-- HELPERS

function earlier_to_word(page: Page; word: Word; limit: RecordCount): Value;
var
  total: Value;
begin
  total := 0;
  for r: RecordId do
    if r < limit & record_page[r] = page & record_word[r] = word then
      total := total + 1;
    end;
  end;
  return total;
end;

function quiet(): boolean;
begin
  return source_markers = MarkerLimit
       & !offer_valid
       & skid_fill = 0
       & closing_fill = 0
       & drained_fill = 0
       & response_fill = 0
       & context.state = Idle
       & !table_write.valid
       & !apply.valid
       & beat_fill = 0
       & !beat_write
       & (forall e: Entry do table[e].state = EntryFree end)
       & (forall p: Page do !held[p] end);
end;

procedure free_entry(e: Entry);
begin
  undefine table[e];
  table[e].state := EntryFree;
  undefine bucket[e];
end;

procedure close_entry(e: Entry);
begin
  table[e].state := EntryClosing;
  closing[closing_fill] := e;
  closing_fill := closing_fill + 1;
end;

-- ONE CLOCK CYCLE

-- Every register takes its next value from the values at the start of the
-- cycle. The inputs are the next offer of the ingress FIFO, a pair read of
-- another lane, the R beat taken by the lane, a record of the other context
-- ready to issue, a write-back read of the other context, room in the W
-- queue and a write response.
ruleset kind: OfferKind; page: Page; word: Word; other_read: boolean;
        read_beat: ReadBeat; other_ready: boolean; other_write: boolean;
        write_room: boolean; response: boolean do
  rule "cycle"
    (kind = 1 | (page = 0 & word = 0))
    & (kind = 0 | !offer_valid)
    & (kind != 1 | source_records < RecordLimit)
    & (kind != 2 | source_markers < MarkerLimit)
    & (kind = 0 | source_markers < MarkerLimit)
    & (read_beat = 0 | beat_fill != 2 | beat_write)
    & (read_beat != 1 | (context.state = WaitLine & context.taken < WordCount))
    & (!other_write | context.state != WriteBack)
    & (!response | response_fill > 0)
  ==>
  var
    start_idle: boolean;
    start_drained: QueueFill;
    start_closing: QueueFill;
    start_skid: array [0..SkidDepth-1] of SkidEntry;
    start_skid_fill: SkidFill;
    start_write: TableWrite;
    start_line: array [Word] of Value;
    own_request: boolean;
    read_grant: boolean;
    own_grant: boolean;
    release_entry: boolean;
    released: Entry;
    found: boolean;
    target: Entry;
    taken: boolean;
    write_done: boolean;
    bank: 0..1;
    second: 0..SkidDepth;
    pending: boolean;
    beat_taken: boolean;
    beat_waiting: boolean;
    own_ready: boolean;
    write_want: boolean;
    issue: boolean;
    own_issue: boolean;
    beat_slot: boolean;
    write_read: boolean;
    next_apply: ApplyStage;
    old: Value;
    apply_write: boolean;
    pick: 0..EntryCount-1;
    r: RecordId;
    e: Entry;
    n: Index;
  begin
    start_idle := context.state = Idle;
    start_drained := drained_fill;
    start_closing := closing_fill;
    start_skid := skid;
    start_skid_fill := skid_fill;
    start_write := table_write;
    start_line := line;

    -- BUCKET ARBITRATION
    -- A pair read takes both banks. A full skid stops the reads for a cycle.
    own_request := context.state = ReadRecords;
    read_grant := (other_read | own_request) & skid_fill < SkidDepth;
    own_grant := read_grant & own_request & !other_read;

    -- LANE RECORD READ
    -- A granted request reads records 2p and 2p+1. The entry is released
    -- after its last pair.
    release_entry := false;
    if own_grant then
      e := context.entry;
      for i: Index do
        if i / 2 = context.pair & i < table[e].fill then
          if isundefined(bucket[e][i]) then
            error "lane read a bucket record whose write waits in the skid";
          elsif bucket[e][i] != table[e].records[i] then
            error "lane read a stale bucket record";
          end;
          context.records[i] := bucket[e][i];
        end;
      end;
      context.pair := context.pair + 1;
      if context.pair * 2 >= table[e].fill then
        context.fill := table[e].fill;
        context.next := 0;
        context.taken := 0;
        context.beats := 0;
        undefine context.pair;
        context.state := WaitLine;
        release_entry := true;
        released := e;
        undefine context.entry;
      end;
    end;

    -- BANK WRITES
    -- Without a read the oldest waiting write goes to its bank, and the
    -- table's write of this cycle waits in the skid behind older ones.
    write_done := false;
    pair_drained := false;
    if !read_grant then
      if skid_fill > 0 then
        bank := skid[0].index % 2;
        bucket[skid[0].entry][skid[0].index] := skid[0].id;
        for i := 0 to SkidDepth - 2 do
          if i + 1 < skid_fill then
            skid[i] := skid[i + 1];
          end;
        end;
        skid_fill := skid_fill - 1;
        undefine skid[skid_fill];

        if BankPairDrain then
          second := SkidDepth;
          for i := SkidDepth - 1 to 0 by -1 do
            if i < skid_fill & skid[i].index % 2 != bank then
              second := i;
            end;
          end;
          if second < SkidDepth then
            bucket[skid[second].entry][skid[second].index] := skid[second].id;
            for i := 0 to SkidDepth - 2 do
              if i >= second & i + 1 < skid_fill then
                skid[i] := skid[i + 1];
              end;
            end;
            skid_fill := skid_fill - 1;
            undefine skid[skid_fill];
            pair_drained := true;
          elsif start_write.valid & start_write.index % 2 != bank then
            bucket[start_write.entry][start_write.index] := start_write.id;
            write_done := true;
            pair_drained := true;
          end;
        end;
      elsif start_write.valid then
        bucket[start_write.entry][start_write.index] := start_write.id;
        write_done := true;
      end;
    end;
    if start_write.valid & !write_done then
      skid[skid_fill].entry := start_write.entry;
      skid[skid_fill].index := start_write.index;
      skid[skid_fill].id := start_write.id;
      skid_fill := skid_fill + 1;
    end;

    -- TABLE
    -- An accepted record is written to the bucket store in the next cycle.
    taken := false;
    undefine table_write;
    table_write.valid := false;
    if offer_valid & offer_marker then
      for k: Entry do
        if table[k].state = EntryOpen then
          close_entry(k);
        end;
      end;
      taken := true;
    elsif offer_valid & !write_hold then
      r := offer_id;
      found := false;
      for k: Entry do
        if !found & table[k].state = EntryOpen & table[k].page = record_page[r] then
          found := true;
          target := k;
        end;
      end;
      if !found then
        for k: Entry do
          if !found & table[k].state = EntryFree then
            found := true;
            target := k;
          end;
        end;
        if found then
          table[target].state := EntryOpen;
          table[target].page := record_page[r];
          table[target].fill := 0;
        end;
      end;

      if found then
        n := table[target].fill;
        table_write.valid := true;
        table_write.entry := target;
        table_write.index := n;
        table_write.id := r;
        table[target].records[n] := r;
        table[target].fill := n + 1;
        if n + 1 = EntryCapacity then
          close_entry(target);
        end;
        taken := true;
      else
        -- Table full: with every entry open, the lowest one is closed. A
        -- closed entry frees once it is read, so otherwise the record waits.
        if forall k: Entry do table[k].state = EntryOpen end then
          for k: Entry do
            if !found then
              found := true;
              close_entry(k);
            end;
          end;
        end;
      end;
    end;

    write_hold := skid_fill = SkidDepth & (other_read | own_request);

    -- DRAINED-PAGE QUEUE
    -- The oldest closed entry moves on once none of its writes is pending,
    -- counting the table's write and the skid at the start of the cycle.
    if start_closing > 0 then
      e := closing[0];
      pending := (start_write.valid & start_write.entry = e)
                 | (exists i: 0..SkidDepth-1 do
                      i < start_skid_fill & start_skid[i].entry = e
                    end);
      if !SkidRule | !pending then
        table[e].state := EntryDrained;
        drained[drained_fill] := e;
        drained_fill := drained_fill + 1;
        for i := 0 to EntryCount - 2 do
          if i + 1 < closing_fill then
            closing[i] := closing[i + 1];
          end;
        end;
        closing_fill := closing_fill - 1;
        undefine closing[closing_fill];
      end;
    end;

    -- LINE-BUFFER SCHEDULE
    -- A queued beat holds the apply off once, then they take turns. A
    -- write-back read and the apply take turns in the same way, with the
    -- apply first. The two contexts alternate at issue.
    beat_taken := read_beat != 0;
    beat_waiting := beat_fill + (beat_taken ? 1 : 0) - (beat_write ? 1 : 0) != 0;
    own_ready := context.state = Apply & context.next < context.fill;
    write_want := (context.state = WriteBack & write_room) | other_write;
    issue := (own_ready | other_ready)
             & !(beat_waiting & !apply_first)
             & !(write_want & write_first);
    own_issue := issue & own_ready & (!other_ready | !prefer_other);
    beat_slot := beat_waiting & !issue;
    write_read := write_want & !issue;

    -- APPLY ISSUE
    -- The issue reads its word before this cycle's apply write, so a record
    -- right behind one to the same word takes the result.
    undefine next_apply;
    next_apply.valid := issue;
    if issue then
      next_apply.own := own_issue;
      prefer_other := own_issue;
    end;
    if own_issue then
      r := context.records[context.next];
      next_apply.id := r;
      next_apply.word := record_word[r];
      next_apply.forward := apply.valid & apply.own & apply.word = record_word[r];
      next_apply.data := start_line[record_word[r]];
      context.next := context.next + 1;
    end;
    apply_first := beat_slot & (own_ready | other_ready);
    write_first := write_want & issue;

    -- APPLY
    apply_write := apply.valid;
    if apply.valid & apply.own then
      if apply.forward then
        old := result;
      else
        old := apply.data;
      end;
      if old != record_sequence[apply.id] then
        error "record applied to a value other than the one before it";
      end;
      result := old + 1;
      line[apply.word] := old + 1;
    end;
    apply := next_apply;

    -- BEAT WRITE
    if beat_write then
      if apply_write then
        error "R beat and apply write the line buffer in one cycle";
      end;
      if beat_queue[0] then
        line[context.beats] := memory[context.page][context.beats];
        context.beats := context.beats + 1;
        if context.beats = WordCount then
          context.state := Apply;
        end;
      end;
      if beat_fill = 2 then
        beat_queue[0] := beat_queue[1];
      end;
      beat_fill := beat_fill - 1;
      undefine beat_queue[beat_fill];
    end;
    if beat_taken then
      beat_queue[beat_fill] := read_beat = 1;
      beat_fill := beat_fill + 1;
      if read_beat = 1 then
        context.taken := context.taken + 1;
      end;
    end;
    beat_write := beat_slot;

    -- WRITE-BACK
    -- The context is freed at its last beat read and the page stays held
    -- until the write response.
    if context.state = WriteBack & write_read then
      memory[context.page][context.beats] := start_line[context.beats];
      context.beats := context.beats + 1;
      if context.beats = WordCount then
        responses[response_fill] := context.page;
        response_fill := response_fill + 1;
        undefine context;
        context.state := Idle;
      end;
    elsif context.state = Apply & context.next = context.fill & !(apply.valid & apply.own) then
      context.state := WriteBack;
      context.beats := 0;
    end;

    -- WRITE RESPONSE AND HOLD RELEASE
    if response then
      if !held[responses[0]] then
        error "write response for a page that is not held";
      end;
      held[responses[0]] := false;
      for i := 0 to HoldCount - 2 do
        if i + 1 < response_fill then
          responses[i] := responses[i + 1];
        end;
      end;
      response_fill := response_fill - 1;
      undefine responses[response_fill];
    end;

    -- DISPATCH
    -- The oldest drained entry whose page is not held goes to the context.
    -- An entry that entered the queue in this cycle waits for the next.
    if start_idle then
      found := false;
      for i := 0 to EntryCount - 1 do
        if !found & i < start_drained then
          if !held[table[drained[i]].page] then
            found := true;
            pick := i;
          end;
        end;
      end;
      if found then
        e := drained[pick];
        for i := 0 to EntryCount - 2 do
          if i >= pick & i + 1 < drained_fill then
            drained[i] := drained[i + 1];
          end;
        end;
        drained_fill := drained_fill - 1;
        undefine drained[drained_fill];
        held[table[e].page] := true;
        context.state := ReadRecords;
        context.pair := 0;
        context.entry := e;
        context.page := table[e].page;
      end;
    end;

    -- ENTRY RELEASE
    if release_entry then
      free_entry(released);
    end;

    -- INGRESS OFFER
    if taken then
      offer_valid := false;
      undefine offer_marker;
      undefine offer_id;
    end;
    if kind = 1 & !offer_valid then
      r := source_records;
      record_page[r] := page;
      record_word[r] := word;
      record_sequence[r] := earlier_to_word(page, word, r);
      offer_valid := true;
      offer_marker := false;
      offer_id := r;
      source_records := source_records + 1;
    elsif kind = 2 & !offer_valid then
      offer_valid := true;
      offer_marker := true;
      undefine offer_id;
      source_markers := source_markers + 1;
    end;
  end;
end;

-- END OF RUN

rule "finished"
  quiet()
==>
begin
end;

-- START

startstate
begin
  offer_valid := false;
  undefine offer_marker;
  undefine offer_id;
  source_records := 0;
  source_markers := 0;
  undefine record_page;
  undefine record_word;
  undefine record_sequence;

  for e: Entry do
    free_entry(e);
  end;
  undefine table_write;
  table_write.valid := false;
  undefine skid;
  skid_fill := 0;
  pair_drained := false;
  write_hold := false;
  undefine closing;
  closing_fill := 0;
  undefine drained;
  drained_fill := 0;

  for p: Page do
    held[p] := false;
  end;
  undefine responses;
  response_fill := 0;

  undefine context;
  context.state := Idle;
  undefine line;
  undefine apply;
  apply.valid := false;
  undefine result;
  undefine beat_queue;
  beat_fill := 0;
  beat_write := false;
  apply_first := false;
  write_first := false;
  prefer_other := false;

  for p: Page do
    for w: Word do
      memory[p][w] := 0;
    end;
  end;
end;

-- PROPERTIES

invariant "busy context holds its page"
  context.state != Idle -> held[context.page];

invariant "memory equals sequential application"
  quiet() ->
  forall p: Page do forall w: Word do
    memory[p][w] = earlier_to_word(p, w, source_records)
  end end;

liveness "run completes"
  quiet();

-- REACHABILITY
cover "skid full and table held" write_hold;
cover "result forwarded" apply.valid & apply.own & apply.forward;
cover "drained page waits for its hold"
  drained_fill > 0 & held[table[drained[0]].page] & context.state = Idle;
cover "two entries of one page"
  table[0].state != EntryFree & table[1].state != EntryFree & table[0].page = table[1].page;
cover "beat queue full" beat_fill = 2;
cover "beat written after holding off the apply" beat_write & apply_first;
cover "write-back read held off by the apply" write_first;
cover "skid head and a write of the other bank together" !BankPairDrain | pair_drained;
