-- Event building of bahia-roc as messages between triggers, front-ends and the supervisor

const
  COLUMNS: 2;
  DEPTH: 2;
  TRIGGER_SLOTS: 2;
  STATUS_SLOTS: 2;
  DATA_SLOTS: 2;
  MAX_HITS: 2;

  -- Tags wrap at TAG_MOD. OPEN_LIMIT bounds live plus pending triggers as 128 does for 256 tags on the chip.
  -- A front-end is at most LAG_LIMIT - 1 events behind the triggers.
  TAG_MOD: 8;
  OPEN_LIMIT: 4;
  LAG_LIMIT: 3;
  WINDOW: 8;

  -- Events that a faulty front-end sends in a run: a copy of its last event, or one for a trigger not yet issued
  SPURIOUS_EVENTS: 1;

  -- A record classed duplicate or future keeps that class while it waits, instead of being classed again
  LATCH_ERROR_CLASS: false;

  -- A trigger lost with no later trigger behind it is written as a lost marker once the trigger FIFO has room.
  -- Without the marker its records wait as ahead for ever.
  LOST_MARKER: true;

  -- The drain rule below proves deadlock freedom. It is turned off only to get short traces of other faults.
  DRAIN_CHECK: true;

  DRAIN_STEPS: 100;

type
  Column: scalarset(COLUMNS);
  Hits: 0..MAX_HITS;
  Slot: 0..DEPTH-1;

  -- Trigger numbers are kept as offsets from the oldest live entry, which makes the model
  -- independent of where the numbers are in their range. A record carries only its tag.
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

  -- Entry k of the table holds trigger head + k
  Entry: record
    phase: Phase;
    columns: array [Column] of Report;
  end;

  Class: enum { COUNTED, LATE_STORED, LATE_DISCARDED, DUPLICATE, AHEAD, FUTURE };

var
  issued: 0..OPEN_LIMIT;
  alloc: 0..DEPTH;
  lost_pending: boolean;
  triggers: TriggerQueue;

  last: array [Column] of Offset;
  table: array [Slot] of Entry;
  drain_read: array [Column] of Hits;

  next_event: array [Column] of Offset;
  data: array [Column] of DataQueue;
  status: array [Column] of StatusQueue;
  spurious_left: 0..SPURIOUS_EVENTS;
  held: array [Column] of Class;

-- Tags and numbers

function tag_of(n: Offset): 0..TAG_MOD-1;
begin
  return (n + 2 * TAG_MOD) % TAG_MOD;
end;

-- Smallest number not below last with the same tag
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

procedure skip_words(c: Column; k: Hits);
begin
  assert data[c].count >= k "skip beyond the data FIFO level";
  for i: 1..MAX_HITS do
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

-- Record rules of the interface specification

function classify(c: Column; n: Offset): Class;
begin
  if n < 0 then
    return LATE_DISCARDED;
  end;
  if n < alloc then
    if table[n].columns[c].reported | table[n].columns[c].late then
      return DUPLICATE;
    end;
    switch table[n].phase
      case OPEN: return COUNTED;
      case CLOSED: return LATE_STORED;
      case DRAINING: return LATE_DISCARDED;
    else
      error "record for a free entry inside the table";
    end;
  end;
  if n < issued then
    return AHEAD;
  end;
  return FUTURE;
end;

function record_number(c: Column): Offset;
begin
  return extend(last[c], tag_of(status[c].records[0].number));
end;

-- An entry that is not yet freed counts words of column c
function holds_counted(c: Column): boolean;
begin
  return exists k: Slot do
    k < alloc & table[k].columns[c].reported & table[k].columns[c].hits > 0
  endexists;
end;

function record_class(c: Column): Class;
begin
  if !isundefined(held[c]) then
    return held[c];
  end;
  return classify(c, record_number(c));
end;

function record_can_move(c: Column): boolean;
var
  class: Class;
begin
  if status[c].count = 0 then
    return false;
  end;
  class := record_class(c);
  if class = AHEAD then
    return false;
  end;
  if (class = DUPLICATE | class = FUTURE) & holds_counted(c) then
    return false;
  end;
  return true;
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
        if report.reported then
          if table[k].phase = DRAINING then
            total := total + report.hits - drain_read[c];
          else
            total := total + report.hits;
          end;
        end;
        if report.late & table[k].phase != DRAINING then
          total := total + report.discard;
        end;
      end;
    end;
  end;
  for i: 0..STATUS_SLOTS-1 do
    if i < status[c].count then
      total := total + status[c].records[i].hits;
    end;
  end;
  return total;
end;

function finished(): boolean;
begin
  return triggers.count = 0
       & !lost_pending
       & alloc = 0
       & (!LOST_MARKER | issued = 0)
       & forall c: Column do
           next_event[c] = issued
         & status[c].count = 0
         & data[c].count = 0
         endforall;
end;

startstate "reset"
begin
  issued := 0;
  alloc := 0;
  lost_pending := false;
  triggers.count := 0;
  undefine triggers.entries;
  undefine table;
  for s: Slot do
    table[s].phase := FREE;
  end;
  undefine drain_read;
  for c: Column do
    last[c] := -(TAG_MOD / 2);
    next_event[c] := 0;
    data[c].count := 0;
    undefine data[c].words;
    status[c].count := 0;
    undefine status[c].records;
  end;
  spurious_left := SPURIOUS_EVENTS;
  undefine held;
end;

-- Trigger system. It stops while a status FIFO is full, which stands for busy, and keeps live plus pending
-- triggers below the bound. It ignores the trigger FIFO level, so that triggers can be lost.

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

-- Allocation in trigger order, skipped numbers as lost entries

function can_allocate(): boolean;
begin
  return triggers.count > 0 & alloc < DEPTH;
end;

procedure allocate();
var
  n: Offset;
begin
  n := triggers.entries[0].number;
  assert table[alloc].phase = FREE "allocation of a busy entry";
  for c: Column do
    table[alloc].columns[c].reported := false;
    table[alloc].columns[c].late := false;
  end;
  if n = alloc then
    if triggers.entries[0].lost then
      table[alloc].phase := CLOSED;
    else
      table[alloc].phase := OPEN;
    end;
    pop_trigger();
  elsif n > alloc then
    table[alloc].phase := CLOSED;
  else
    error "trigger behind the allocation number";
  end;
  alloc := alloc + 1;
end;

-- Records

procedure take_record(c: Column);
var
  r: StatusRecord;
  n: Offset;
  class: Class;
begin
  r := status[c].records[0];
  n := record_number(c);
  -- A spurious record can move last past the records behind it, which then get other numbers, as on the chip
  if !r.spurious & last[c] <= r.number then
    assert n = r.number "tag extension gives the wrong trigger number";
  end;
  class := record_class(c);
  switch class
    case COUNTED:
      table[n].columns[c].reported := true;
      table[n].columns[c].hits := r.hits;
      last[c] := n;
    case LATE_STORED:
      table[n].columns[c].late := true;
      table[n].columns[c].discard := r.hits;
      last[c] := n;
    case LATE_DISCARDED, DUPLICATE:
      skip_words(c, r.hits);
      last[c] := n;
    case FUTURE:
      skip_words(c, r.hits);
  else
    error "record moved while it must wait";
  end;
  pop_record(c);
  undefine held[c];
end;

-- Drain of the oldest entry

function can_take(): boolean;
begin
  return alloc > 0 & table[0].phase = CLOSED;
end;

procedure take();
begin
  table[0].phase := DRAINING;
  for c: Column do
    if table[0].columns[c].late then
      skip_words(c, table[0].columns[c].discard);
    end;
    drain_read[c] := 0;
  end;
end;

function can_read(c: Column): boolean;
begin
  return alloc > 0
       & table[0].phase = DRAINING
       & table[0].columns[c].reported
       & drain_read[c] < table[0].columns[c].hits;
end;

procedure read_word(c: Column);
begin
  assert data[c].count > 0 "word read from an empty data FIFO";
  assert data[c].words[0].number = 0 "drained word belongs to another event";
  assert data[c].words[0].index = drain_read[c] "drained word out of order";
  pop_word(c);
  drain_read[c] := drain_read[c] + 1;
end;

function can_free(): boolean;
begin
  return alloc > 0
       & table[0].phase = DRAINING
       & forall c: Column do
           !table[0].columns[c].reported | drain_read[c] = table[0].columns[c].hits
         endforall;
end;

-- Freeing the oldest entry moves every number one step down
procedure free();
begin
  for k: 0..DEPTH-2 do
    table[k] := table[k + 1];
  end;
  undefine table[DEPTH - 1];
  table[DEPTH - 1].phase := FREE;
  undefine drain_read;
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

-- Front-ends and receivers. An event is written whole: its stored hits, then its record.
-- The receiver drops the whole event when the status FIFO is full, and each hit that finds the data FIFO full.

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

-- Rules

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

rule "allocate"
  can_allocate()
==>
begin
  allocate();
end;

ruleset k: Slot do
  rule "timeout"
    table[k].phase = OPEN
  ==>
  begin
    table[k].phase := CLOSED;
  end;

  rule "all reported"
    table[k].phase = OPEN & forall c: Column do table[k].columns[c].reported endforall
  ==>
  begin
    table[k].phase := CLOSED;
  end;
end;

ruleset c: Column do
  rule "record"
    record_can_move(c)
  ==>
  begin
    take_record(c);
  end;

  rule "record held as error"
    LATCH_ERROR_CLASS
    & status[c].count > 0
    & isundefined(held[c])
    & (record_class(c) = DUPLICATE | record_class(c) = FUTURE)
    & holds_counted(c)
  ==>
  begin
    held[c] := record_class(c);
  end;

  rule "drain word"
    can_read(c)
  ==>
  begin
    read_word(c);
  end;
end;

rule "drain take"
  can_take()
==>
begin
  take();
end;

rule "drain done"
  can_free()
==>
begin
  free();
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

  rule "spurious future"
    spurious_left > 0 & next_event[c] = issued
  ==>
  begin
    write_event(c, issued, hits, true);
    spurious_left := spurious_left - 1;
  end;
end;

-- Deadlock freedom. The triggers stop, and the steps below, taken in this order of preference, must empty
-- every queue and the table. The rule starts only where every front-end has sent its events, because every
-- other state reaches such a state by the front-end rules alone.

rule "stop triggers and drain"
  DRAIN_CHECK
  & !finished()
  & forall c: Column do next_event[c] = issued endforall
==>
var
  steps: 0..DRAIN_STEPS;
  moved: boolean;
begin
  steps := 0;
  while !finished() do
    moved := false;
    if can_write_marker() then
      write_marker();
      moved := true;
    end;
    if !moved & can_allocate() then
      allocate();
      moved := true;
    end;
    for c: Column do
      if !moved & record_can_move(c) then
        take_record(c);
        moved := true;
      end;
      if !moved & can_read(c) then
        read_word(c);
        moved := true;
      end;
    end;
    if !moved & can_free() then
      free();
      moved := true;
    end;
    if !moved & can_take() then
      take();
      moved := true;
    end;
    for k: Slot do
      if !moved & table[k].phase = OPEN then
        table[k].phase := CLOSED;
        moved := true;
      end;
    end;
    assert moved "events stuck once triggers stop";
    assert steps < DRAIN_STEPS "drain does not finish once triggers stop";
    steps := steps + 1;
  end;
end;

-- Properties

invariant "every data word is owned exactly once"
  forall c: Column do owned_words(c) = data[c].count endforall;

invariant "entries are live exactly up to the allocation number"
  forall k: Slot do
    (table[k].phase = FREE) = (k >= alloc)
  endforall;

invariant "only the oldest entry drains"
  forall k: Slot do
    table[k].phase != DRAINING | k = 0
  endforall;
