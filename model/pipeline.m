-- Supervisor pipeline of bahia-roc, one rule firing per core cycle

const
  COLUMNS: 2;
  DEPTH: 2;
  TRIGGER_SLOTS: 2;
  STATUS_SLOTS: 1;
  DATA_SLOTS: 2;
  MAX_HITS: 1;

  -- Tags, the bound on live plus pending triggers, and front-end lag as in the message model
  TAG_MOD: 8;
  OPEN_LIMIT: 4;
  LAG_LIMIT: 3;
  WINDOW: 8;

  -- Copies of its last event that a faulty front-end sends in a run
  SPURIOUS_EVENTS: 1;

  -- R1 counts a drain_take in its own cycle as draining, and corrects the lookup for a free at the last edge.
  -- Turning either off gives the faults that these rules prevent.
  TAKE_COUNTS_AS_DRAINING: true;
  FREE_CORRECTION: true;

  LOST_MARKER: true;

  -- The drain rule below proves deadlock freedom. It is turned off only to get short traces of other faults.
  DRAIN_CHECK: true;

  DRAIN_CYCLES: 60;

type
  Column: 0..COLUMNS-1;
  Hits: 0..MAX_HITS;
  Slot: 0..DEPTH-1;
  Skip: 0..2*MAX_HITS;
  ExpireMask: 0..(1 << DEPTH) - 1;

  -- Trigger numbers are offsets from the oldest live entry
  Offset: -WINDOW..WINDOW;

  -- Ghost fields: number and index tell which event a word belongs to
  Word: record
    number: Offset;
    index: 0..MAX_HITS-1;
  end;

  StatusRecord: record
    number: Offset;
    hits: Hits;
    spurious: boolean;
  end;

  TriggerEntry: record
    number: Offset;
    lost: boolean;
  end;

  DataQueue: record
    count: 0..DATA_SLOTS;
    words: array [0..DATA_SLOTS-1] of Word;
  end;

  StatusQueue: record
    count: 0..STATUS_SLOTS;
    records: array [0..STATUS_SLOTS-1] of StatusRecord;
  end;

  TriggerQueue: record
    count: 0..TRIGGER_SLOTS;
    entries: array [0..TRIGGER_SLOTS-1] of TriggerEntry;
  end;

  Phase: enum { FREE, OPEN, CLOSED, DRAINING };

  Report: record
    reported: boolean;
    late: boolean;
    hits: Hits;
    discard: Hits;
  end;

  Entry: record
    phase: Phase;
    columns: array [Column] of Report;
  end;

  Class: enum { COUNTED, LATE_STORED, LATE_DISCARDED, DUPLICATE, FUTURE };

  -- Head register (R0) and lookup register of one column
  HeadRecord: record
    valid: boolean;
    content: StatusRecord;
    number: Offset;
  end;

  Position: enum { BEHIND_HEAD, IN_TABLE, NOT_ALLOCATED, NOT_ISSUED };

  Lookup: record
    valid: boolean;
    position: Position;
    entry: Offset;
  end;

  Arbiter: record
    busy: boolean;
    remaining: array [Column] of Hits;
    read: array [Column] of Hits;
    pointer: Column;
  end;

var
  issued: 0..OPEN_LIMIT;
  alloc: 0..DEPTH;
  lost_pending: boolean;
  triggers: TriggerQueue;

  last: array [Column] of Offset;
  table: array [Slot] of Entry;
  r0: array [Column] of HeadRecord;
  lookup: array [Column] of Lookup;
  arbiter: Arbiter;

  next_event: array [Column] of Offset;
  data: array [Column] of DataQueue;
  status: array [Column] of StatusQueue;
  spurious_left: 0..SPURIOUS_EVENTS;

-- Tags and numbers

function tag_of(n: Offset): 0..TAG_MOD-1;
begin
  return (n + 2 * TAG_MOD) % TAG_MOD;
end;

function extend(previous: Offset; tag: 0..TAG_MOD-1): Offset;
var
  n: -WINDOW..WINDOW+TAG_MOD;
begin
  n := previous + (tag + 2 * TAG_MOD - previous) % TAG_MOD;
  assert n <= WINDOW "number leaves the model window";
  return n;
end;

procedure shift(var n: Offset);
begin
  assert n > -WINDOW "number leaves the model window";
  n := n - 1;
end;

-- Queues

procedure push_word(c: Column; n: Offset; index: Hits);
begin
  assert data[c].count < DATA_SLOTS "data FIFO overrun";
  data[c].words[data[c].count].number := n;
  data[c].words[data[c].count].index := index;
  data[c].count := data[c].count + 1;
end;

procedure pop_word(c: Column);
begin
  assert data[c].count > 0 "read of an empty data FIFO";
  for i: 0..DATA_SLOTS-1 do
    if i + 1 < data[c].count then
      data[c].words[i] := data[c].words[i + 1];
    end;
  end;
  data[c].count := data[c].count - 1;
  undefine data[c].words[data[c].count];
end;

procedure skip_words(c: Column; k: Skip);
begin
  assert data[c].count >= k "skip beyond the data FIFO level";
  for i: 1..2*MAX_HITS do
    if i <= k then
      pop_word(c);
    end;
  end;
end;

procedure pop_record(c: Column);
begin
  for i: 0..STATUS_SLOTS-1 do
    if i + 1 < status[c].count then
      status[c].records[i] := status[c].records[i + 1];
    end;
  end;
  status[c].count := status[c].count - 1;
  undefine status[c].records[status[c].count];
end;

procedure push_trigger(n: Offset; lost: boolean);
begin
  triggers.entries[triggers.count].number := n;
  triggers.entries[triggers.count].lost := lost;
  triggers.count := triggers.count + 1;
end;

procedure pop_trigger();
begin
  for i: 0..TRIGGER_SLOTS-1 do
    if i + 1 < triggers.count then
      triggers.entries[i] := triggers.entries[i + 1];
    end;
  end;
  triggers.count := triggers.count - 1;
  undefine triggers.entries[triggers.count];
end;

-- One core cycle. Every decision is taken from the registered state first, and the edge is applied after.

procedure clock(stall: boolean; expire: ExpireMask);
var
  take: boolean;
  done: boolean;
  grant: boolean;
  grant_column: Column;
  found: boolean;
  g: Column;
  close: array [Slot] of boolean;
  allocate_now: boolean;
  skip: array [Column] of Skip;
  take_counts: array [Column] of Hits;
  class: array [Column] of Class;
  act: array [Column] of boolean;
  holds: boolean;
  k: Offset;
  number: Offset;
  lost: boolean;
begin
  -- Arbiter
  take := false;
  done := false;
  grant := false;
  undefine grant_column;
  if !stall then
    if !arbiter.busy then
      take := alloc > 0 & table[0].phase = CLOSED;
    else
      found := false;
      for step: 0..COLUMNS-1 do
        g := (arbiter.pointer + step) % COLUMNS;
        if !found & arbiter.remaining[g] > 0 then
          found := true;
          grant_column := g;
        end;
      end;
      grant := found;
      done := !found;
    end;
  end;
  for c: Column do
    skip[c] := 0;
    if take then
      if table[0].columns[c].reported then
        take_counts[c] := table[0].columns[c].hits;
      else
        take_counts[c] := 0;
      end;
      if table[0].columns[c].late then
        skip[c] := table[0].columns[c].discard;
      end;
    end;
  end;

  -- Close by timeout or when every column has reported
  for e: Slot do
    close[e] := e < alloc
              & table[e].phase = OPEN
              & ((expire / (1 << e)) % 2 = 1
                 | forall c: Column do table[e].columns[c].reported endforall);
  end;

  allocate_now := triggers.count > 0 & alloc < DEPTH;

  -- R1: class from the lookup register and the entry flags of this cycle
  for c: Column do
    act[c] := false;
    undefine class[c];
    if r0[c].valid & lookup[c].valid then
      act[c] := true;
      switch lookup[c].position
        case BEHIND_HEAD:
          class[c] := LATE_DISCARDED;
        case IN_TABLE:
          k := lookup[c].entry;
          if k < 0 then
            assert FREE_CORRECTION "record classed against an entry freed at the last edge";
            class[c] := LATE_DISCARDED;
          elsif table[k].columns[c].reported | table[k].columns[c].late then
            class[c] := DUPLICATE;
          elsif table[k].phase = OPEN then
            class[c] := COUNTED;
          elsif table[k].phase = DRAINING | (TAKE_COUNTS_AS_DRAINING & take & k = 0) then
            class[c] := LATE_DISCARDED;
          elsif table[k].phase = CLOSED then
            class[c] := LATE_STORED;
          else
            error "record for a free entry inside the table";
          end;
        case NOT_ALLOCATED:
          act[c] := false;
        case NOT_ISSUED:
          class[c] := FUTURE;
      end;

      -- A duplicate or future record waits until every entry with counted words of its column is freed
      if act[c] & (class[c] = DUPLICATE | class[c] = FUTURE) then
        holds := false;
        for e: Slot do
          if e < alloc & table[e].columns[c].reported & table[e].columns[c].hits > 0 then
            holds := true;
          end;
        end;
        act[c] := !holds;
      end;

      if act[c] & class[c] != COUNTED & class[c] != LATE_STORED then
        skip[c] := skip[c] + r0[c].content.hits;
      end;
    end;
  end;

  -- Edge: table writes and last from R1
  for c: Column do
    if act[c] then
      if class[c] = COUNTED then
        table[lookup[c].entry].columns[c].reported := true;
        table[lookup[c].entry].columns[c].hits := r0[c].content.hits;
      end;
      if class[c] = LATE_STORED then
        table[lookup[c].entry].columns[c].late := true;
        table[lookup[c].entry].columns[c].discard := r0[c].content.hits;
      end;
      if class[c] != FUTURE then
        last[c] := r0[c].number;
      end;
    end;
  end;

  -- Edge: close and take
  for e: Slot do
    if close[e] then
      table[e].phase := CLOSED;
    end;
  end;
  if take then
    table[0].phase := DRAINING;
    arbiter.busy := true;
    arbiter.pointer := 0;
    for c: Column do
      arbiter.remaining[c] := take_counts[c];
      arbiter.read[c] := 0;
    end;
  end;

  -- Edge: the data FIFO reads at the old read pointer, then adds the skip
  if grant then
    assert data[grant_column].count > 0 "word read from an empty data FIFO";
    assert data[grant_column].words[0].number = 0 "drained word belongs to another event";
    assert data[grant_column].words[0].index = arbiter.read[grant_column] "drained word out of order";
    pop_word(grant_column);
    arbiter.remaining[grant_column] := arbiter.remaining[grant_column] - 1;
    arbiter.read[grant_column] := arbiter.read[grant_column] + 1;
    arbiter.pointer := (grant_column + 1) % COLUMNS;
  end;
  for c: Column do
    skip_words(c, skip[c]);
  end;

  -- Edge: lookup register from the pointers of this cycle, and head register from the status FIFO.
  -- A record enters the head register only in a cycle that starts with the column empty, as F0 to F2 take
  -- three cycles after the pop.
  for c: Column do
    if r0[c].valid & !act[c] then
      number := r0[c].number;
      lookup[c].valid := true;
      if number < 0 then
        lookup[c].position := BEHIND_HEAD;
        undefine lookup[c].entry;
      elsif number < alloc then
        lookup[c].position := IN_TABLE;
        lookup[c].entry := number;
      elsif number < issued then
        lookup[c].position := NOT_ALLOCATED;
        undefine lookup[c].entry;
      else
        lookup[c].position := NOT_ISSUED;
        undefine lookup[c].entry;
      end;
    else
      undefine lookup[c];
      lookup[c].valid := false;
      if r0[c].valid then
        undefine r0[c];
        r0[c].valid := false;
      elsif status[c].count > 0 then
        r0[c].valid := true;
        r0[c].content := status[c].records[0];
        r0[c].number := extend(last[c], tag_of(status[c].records[0].number));
        if !r0[c].content.spurious & last[c] <= r0[c].content.number then
          assert r0[c].number = r0[c].content.number "tag extension gives the wrong trigger number";
        end;
        pop_record(c);
      end;
    end;
  end;

  -- Edge: allocation in trigger order, skipped numbers as lost entries
  if allocate_now then
    number := triggers.entries[0].number;
    lost := triggers.entries[0].lost;
    assert table[alloc].phase = FREE "allocation of a busy entry";
    for c: Column do
      table[alloc].columns[c].reported := false;
      table[alloc].columns[c].late := false;
    end;
    if number = alloc then
      if lost then
        table[alloc].phase := CLOSED;
      else
        table[alloc].phase := OPEN;
      end;
      pop_trigger();
    elsif number > alloc then
      table[alloc].phase := CLOSED;
    else
      error "trigger behind the allocation number";
    end;
    alloc := alloc + 1;
  end;

  -- Edge: drain_done frees the oldest entry, and every number moves one step down
  if done then
    undefine arbiter;
    arbiter.busy := false;
    for e: 0..DEPTH-2 do
      table[e] := table[e + 1];
    end;
    undefine table[DEPTH - 1];
    table[DEPTH - 1].phase := FREE;
    alloc := alloc - 1;
    issued := issued - 1;
    for i: 0..TRIGGER_SLOTS-1 do
      if i < triggers.count then
        shift(triggers.entries[i].number);
      end;
    end;
    for c: Column do
      shift(last[c]);
      shift(next_event[c]);
      if r0[c].valid then
        shift(r0[c].number);
        shift(r0[c].content.number);
      end;
      if lookup[c].valid & lookup[c].position = IN_TABLE then
        shift(lookup[c].entry);
      end;
      for i: 0..DATA_SLOTS-1 do
        if i < data[c].count then
          shift(data[c].words[i].number);
        end;
      end;
      for i: 0..STATUS_SLOTS-1 do
        if i < status[c].count then
          shift(status[c].records[i].number);
        end;
      end;
    end;
  end;
end;

-- Trigger system and front-ends, which act between core edges

function can_trigger(): boolean;
begin
  return issued + 1 < OPEN_LIMIT
       & forall c: Column do
           issued + 1 - next_event[c] < LAG_LIMIT & status[c].count < STATUS_SLOTS
         endforall;
end;

procedure trigger();
begin
  if triggers.count < TRIGGER_SLOTS then
    push_trigger(issued, false);
    lost_pending := false;
  else
    lost_pending := true;
  end;
  issued := issued + 1;
end;

function can_write_marker(): boolean;
begin
  return LOST_MARKER & lost_pending & triggers.count < TRIGGER_SLOTS;
end;

procedure write_marker();
begin
  push_trigger(issued - 1, true);
  lost_pending := false;
end;

procedure write_event(c: Column; n: Offset; hits: Hits; spurious: boolean);
var
  stored: Hits;
begin
  if status[c].count < STATUS_SLOTS then
    stored := 0;
    for i: 1..MAX_HITS do
      if i <= hits & data[c].count < DATA_SLOTS then
        push_word(c, n, stored);
        stored := stored + 1;
      end;
    end;
    status[c].records[status[c].count].number := n;
    status[c].records[status[c].count].hits := stored;
    status[c].records[status[c].count].spurious := spurious;
    status[c].count := status[c].count + 1;
  end;
end;

procedure send_event(c: Column; hits: Hits);
begin
  write_event(c, next_event[c], hits, false);
  next_event[c] := next_event[c] + 1;
end;

function finished(): boolean;
begin
  return triggers.count = 0
       & !lost_pending
       & alloc = 0
       & (!LOST_MARKER | issued = 0)
       & !arbiter.busy
       & forall c: Column do
           next_event[c] = issued
         & status[c].count = 0
         & data[c].count = 0
         & !r0[c].valid
         endforall;
end;

-- Words of column c that an entry counts, that wait to be discarded, or whose record is not yet taken
function owned_words(c: Column): 0..63;
var
  total: 0..63;
begin
  total := 0;
  for k: Slot do
    if k < alloc then
      alias report: table[k].columns[c] do
        if table[k].phase = DRAINING then
          total := total + arbiter.remaining[c];
        else
          if report.reported then
            total := total + report.hits;
          end;
          if report.late then
            total := total + report.discard;
          end;
        end;
      end;
    end;
  end;
  for i: 0..STATUS_SLOTS-1 do
    if i < status[c].count then
      total := total + status[c].records[i].hits;
    end;
  end;
  if r0[c].valid then
    total := total + r0[c].content.hits;
  end;
  return total;
end;

startstate "reset"
begin
  issued := 0;
  alloc := 0;
  lost_pending := false;
  triggers.count := 0;
  undefine triggers.entries;
  undefine table;
  for k: Slot do
    table[k].phase := FREE;
  end;
  undefine arbiter;
  arbiter.busy := false;
  for c: Column do
    last[c] := -(TAG_MOD / 2);
    undefine r0[c];
    r0[c].valid := false;
    undefine lookup[c];
    lookup[c].valid := false;
    next_event[c] := 0;
    data[c].count := 0;
    undefine data[c].words;
    status[c].count := 0;
    undefine status[c].records;
  end;
  spurious_left := SPURIOUS_EVENTS;
end;

-- Rules

ruleset stall: boolean; expire: ExpireMask do
  rule "core cycle"
    true
  ==>
  begin
    clock(stall, expire);
  end;
end;

rule "trigger"
  can_trigger()
==>
begin
  trigger();
end;

rule "lost marker"
  can_write_marker()
==>
begin
  write_marker();
end;

ruleset c: Column; hits: Hits do
  rule "event"
    next_event[c] < issued
  ==>
  begin
    send_event(c, hits);
  end;

  rule "spurious duplicate"
    spurious_left > 0 & next_event[c] = issued
  ==>
  begin
    write_event(c, next_event[c] - 1, hits, true);
    spurious_left := spurious_left - 1;
  end;
end;

-- Deadlock freedom. The triggers stop, and the core runs without stalls with every open entry timing out,
-- until every queue and the table are empty. The rule starts only where every front-end has sent its events,
-- because every other state reaches such a state by the front-end rules alone.

rule "stop triggers and drain"
  DRAIN_CHECK
  & !finished()
  & forall c: Column do next_event[c] = issued endforall
==>
var
  cycles: 0..DRAIN_CYCLES;
begin
  cycles := 0;
  while !finished() do
    if can_write_marker() then
      write_marker();
    else
      assert cycles < DRAIN_CYCLES "events stuck once triggers stop";
      clock(false, (1 << DEPTH) - 1);
      cycles := cycles + 1;
    end;
  end;
end;

-- Properties

invariant "every data word is owned exactly once"
  forall c: Column do owned_words(c) = data[c].count endforall;

invariant "entries are live exactly up to the allocation number"
  forall k: Slot do
    (table[k].phase = FREE) = (k >= alloc)
  endforall;

invariant "only the oldest entry drains, and only while the arbiter holds it"
  forall k: Slot do
    (table[k].phase = DRAINING) = (k = 0 & arbiter.busy)
  endforall;
