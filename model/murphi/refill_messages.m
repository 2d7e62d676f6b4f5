
const
  UNKNOWNS: 3;
  ENTRIES: 2;                 -- per window
  BLOCKS: 3;
  ROWS: 4;                    -- per solve, which also bounds the versions
  ROW_BEATS: 2;
  LIST_DEPTH: 3;
  BUFFER_DEPTH: 2;
  LOOKAHEAD: 2;               -- headers read beyond the issuing block
  POOL: (LOOKAHEAD + 1) * ENTRIES;
  MASKS: (1 << ENTRIES) - 1;

  -- RULE SWITCHES
  START_COMPARE: true;        -- refill start compares with the destination list
  REMOVE_OWN_ROW: true;       -- a writeback takes its own row off the list, not the head
  KEEP_BROADCAST_VALUE: true; -- read data that returns after a broadcast is dropped
  DISTINCT_TAGS: true;        -- a window never holds one unknown twice
  EARLY_CHECKS: true;         -- checks on every copy and message, not only on what a beat reads

type
  unknown_t: scalarset(UNKNOWNS);
  version_t: 0..ROWS;
  window_t: 0..1;
  entry_t: 0..ENTRIES-1;
  block_t: 0..BLOCKS-1;
  block_count_t: 0..BLOCKS;
  slot_t: 0..1;
  item_index_t: 0..POOL-1;
  item_count_t: 0..POOL;
  list_index_t: 0..LIST_DEPTH-1;
  list_count_t: 0..LIST_DEPTH;
  row_count_t: 0..ROWS;
  mask_t: 1..MASKS;

  entry_r: record
    valid: boolean;
    pending: boolean;
    tag: unknown_t;
    version: version_t;
  end;

  phase_t: enum { QUEUED, IN_MACRO, BUFFERED };

  item_r: record
    phase: phase_t;
    block: block_t;
    entry: entry_t;
    unknown: unknown_t;
    pending: boolean;
    hit: boolean;             -- took a broadcast while its read was in the macro
    read_version: version_t;  -- bank word captured by the read
    version: version_t;
  end;

  carried_r: record           -- index item waiting for a beat to carry it
    block: block_t;
    entry: entry_t;
    unknown: unknown_t;
  end;

  row_r: record
    unknown: unknown_t;
    version: version_t;
    entry: entry_t;
    beats: 1..ROW_BEATS;
  end;

  result_r: record
    unknown: unknown_t;
    version: version_t;
  end;

  beat_r: record
    idle: boolean;
    dest: boolean;
    dest_entry: entry_t;
    reads: mask_t;
    row_end: boolean;
    last: boolean;
    carry: boolean;
  end;

var
  -- SEQUENTIAL RESULT AND BANKS
  sequential: array[unknown_t] of version_t;
  bank: array[unknown_t] of version_t;

  -- REGISTER FILE
  file: array[window_t] of array[entry_t] of entry_r;

  -- GATHER
  headers: block_count_t;
  block_window: array[block_t] of window_t;
  plan: array[window_t] of array[entry_t] of unknown_t;
  choosing: boolean;
  choose_entry: entry_t;
  index_chosen: boolean;
  carried: carried_r;
  items: array[item_index_t] of item_r;
  item_count: item_count_t;

  -- SEQUENCER
  current: block_count_t;
  running: boolean;
  parity: slot_t;
  after_beat: boolean;
  rows: row_count_t;
  slot: array[slot_t] of row_r;
  next: beat_r;

  -- ROWS AFTER THEIR LAST BEAT
  closed: array[list_index_t] of result_r;
  closed_count: list_count_t;
  list: array[list_index_t] of result_r;
  list_count: list_count_t;
  finished: boolean;

-- HELPERS

function reads_entry(mask: mask_t; e: entry_t): boolean;
begin
  return ((mask >> e) & 1) = 1;
end;

function slot_open(s: slot_t): boolean;
begin
  return !isundefined(slot[s].unknown);
end;

function open_dest(e: entry_t): boolean;
begin
  return exists s: slot_t do slot_open(s) & slot[s].entry = e end;
end;

function in_list(u: unknown_t): boolean;
begin
  return exists k: list_index_t do k < list_count & list[k].unknown = u end;
end;

function in_flight(u: unknown_t): boolean;
begin
  return (exists s: slot_t do slot_open(s) & slot[s].unknown = u end)
       | (exists k: list_index_t do k < closed_count & closed[k].unknown = u end);
end;

function rows_in_flight(u: unknown_t): 0..LIST_DEPTH + 2;
var count: 0..LIST_DEPTH + 2;
begin
  count := 0;
  for s: slot_t do
    if slot_open(s) & slot[s].unknown = u then count := count + 1; end;
  end;
  for k: list_index_t do
    if k < closed_count & closed[k].unknown = u then count := count + 1; end;
  end;
  return count;
end;

function started(i: item_index_t): boolean;
begin
  return i < item_count & (items[i].phase = IN_MACRO | items[i].phase = BUFFERED);
end;

function buffer_used(): item_count_t;
var count: item_count_t;
begin
  count := 0;
  for i: item_index_t do
    if started(i) then count := count + 1; end;
  end;
  return count;
end;

function block_items(b: block_t): item_count_t;
var count: item_count_t;
begin
  count := 0;
  for i: item_index_t do
    if i < item_count & items[i].block = b then count := count + 1; end;
  end;
  return count;
end;

function window_readable(w: window_t; skip: entry_t): boolean;
begin
  return exists e: entry_t do
    file[w][e].valid & !open_dest(e) & e != skip
  end;
end;

-- A block after the current one needs at least one row of its own.
function row_available(): boolean;
begin
  return rows + 1 + (BLOCKS - 1 - current) <= ROWS;
end;

procedure append_item(b: block_t; e: entry_t; u: unknown_t);
begin
  undefine items[item_count];
  items[item_count].phase := QUEUED;
  items[item_count].block := b;
  items[item_count].entry := e;
  items[item_count].unknown := u;
  items[item_count].pending := false;
  item_count := item_count + 1;
end;

procedure remove_item(i: item_index_t);
begin
  for k: item_index_t do
    if k >= i & k + 1 < item_count then
      items[k] := items[k + 1];
    end;
  end;
  item_count := item_count - 1;
  undefine items[item_count];
end;

procedure remove_list(k: list_index_t);
begin
  for n: list_index_t do
    if n >= k & n + 1 < list_count then
      list[n] := list[n + 1];
    end;
  end;
  list_count := list_count - 1;
  undefine list[list_count];
end;

startstate "solve start"
begin
  for u: unknown_t do
    sequential[u] := 0;
    bank[u] := 0;
  end;
  undefine file;
  for w: window_t do
    for e: entry_t do
      file[w][e].valid := false;
      file[w][e].pending := false;
    end;
  end;
  headers := 0;
  undefine block_window;
  undefine plan;
  choosing := false;
  undefine choose_entry;
  index_chosen := false;
  undefine carried;
  undefine items;
  item_count := 0;
  current := 0;
  running := false;
  undefine parity;
  after_beat := false;
  rows := 0;
  undefine slot;
  undefine next;
  undefine closed;
  closed_count := 0;
  undefine list;
  list_count := 0;
  finished := false;
end;

-- GATHER: HEADER AND MASK

-- Block 0 takes window 0, which loses nothing by symmetry. A header is read
-- once every item of the block before has reached the gather.
ruleset w: window_t do
  rule "read header"
    !choosing
    & headers < BLOCKS
    & headers <= current + LOOKAHEAD
    & isundefined(carried.block)
    & (headers > 0 | w = 0)
  ==>
  begin
    block_window[headers] := w;
    choosing := true;
    choose_entry := 0;
    index_chosen := false;
  end;
end;

-- Entries are decided in ascending order, each distinct from those already decided.
function tag_clash(w: window_t; e: entry_t; u: unknown_t): boolean;
begin
  return DISTINCT_TAGS & exists k: entry_t do
    k < e & !isundefined(plan[w][k]) & plan[w][k] = u
  end;
end;

function window_filled(w: window_t; e: entry_t): boolean;
begin
  return exists k: entry_t do k < e & !isundefined(plan[w][k]) end;
end;

function may_refill(): boolean;
begin
  return headers = 0 | block_window[headers] != block_window[headers - 1];
end;

procedure next_entry();
begin
  if choose_entry = ENTRIES - 1 then
    choosing := false;
    undefine choose_entry;
    index_chosen := false;
    headers := headers + 1;
  else
    choose_entry := choose_entry + 1;
  end;
end;

rule "keep entry"
  choosing
  & (isundefined(plan[block_window[headers]][choose_entry])
     | !tag_clash(block_window[headers], choose_entry, plan[block_window[headers]][choose_entry]))
  & (choose_entry < ENTRIES - 1
     | !isundefined(plan[block_window[headers]][choose_entry])
     | window_filled(block_window[headers], choose_entry))
==>
begin
  next_entry();
end;

ruleset u: unknown_t do
  rule "stream item"
    choosing
    & may_refill()
    & !tag_clash(block_window[headers], choose_entry, u)
  ==>
  begin
    plan[block_window[headers]][choose_entry] := u;
    append_item(headers, choose_entry, u);
    next_entry();
  end;

  rule "index item"
    choosing
    & headers > 0
    & may_refill()
    & !index_chosen
    & !tag_clash(block_window[headers], choose_entry, u)
  ==>
  begin
    plan[block_window[headers]][choose_entry] := u;
    carried.block := headers;
    carried.entry := choose_entry;
    carried.unknown := u;
    index_chosen := true;
    next_entry();
  end;
end;

-- GATHER: BANK READ, RETURN AND FILE WRITE

function first_queued(i: item_index_t): boolean;
begin
  return i < item_count
       & items[i].phase = QUEUED
       & forall k: item_index_t do k >= i | items[k].phase != QUEUED end;
end;

ruleset i: item_index_t do
  rule "bank read start"
    first_queued(i) & buffer_used() < BUFFER_DEPTH
  ==>
  begin
    alias item: items[i] do
      item.phase := IN_MACRO;
      item.read_version := bank[item.unknown];
      item.hit := false;
      if START_COMPARE & in_list(item.unknown) then
        item.pending := true;
      end;
      cover in_list(item.unknown) "refill start meets a listed row";
    end;
  end;

  rule "bank data return"
    i < item_count & items[i].phase = IN_MACRO
  ==>
  begin
    alias item: items[i] do
      item.phase := BUFFERED;
      if !item.hit | !KEEP_BROADCAST_VALUE then
        item.version := item.read_version;
      end;
      if item.pending & !item.hit then
        undefine item.version;
      end;
      undefine item.read_version;
      undefine item.hit;
    end;
  end;

  -- Items of block j wait until block j-2 has issued its last beat.
  rule "file write"
    i < item_count
    & items[i].phase = BUFFERED
    & (items[i].block < 2 | items[i].block - 2 < current)
  ==>
  var w: window_t;
  begin
    alias item: items[i] do
      w := block_window[item.block];
      for b: block_t do
        assert (b < current | b >= item.block | block_window[b] != w)
          "refill write into a window in use";
      end;
      cover item.pending "item written pending";
      file[w][item.entry].valid := true;
      file[w][item.entry].pending := item.pending;
      file[w][item.entry].tag := item.unknown;
      if item.pending then
        undefine file[w][item.entry].version;
      else
        file[w][item.entry].version := item.version;
      end;
    end;
    remove_item(i);
  end;
end;

-- SEQUENCER: FETCH

-- A beat is taken from the program here and then waits at issue, so that a
-- stall cannot be dodged by choosing another program.
function fetch_allowed(): boolean;
begin
  return running & isundefined(next.idle) & !finished;
end;

function carry_allowed(carry: boolean): boolean;
begin
  return !carry | (!isundefined(carried.block) & carried.block = current + 1);
end;

function last_allowed(last: boolean; carry: boolean; closes_all: boolean; more: boolean): boolean;
begin
  if last then
    return closes_all
         & (carry | isundefined(carried.block) | carried.block != current + 1);
  else
    return more;
  end;
end;

function reads_allowed(w: window_t; mask: mask_t): boolean;
begin
  return forall e: entry_t do
    !reads_entry(mask, e) | (file[w][e].valid & !open_dest(e))
  end;
end;

ruleset d: entry_t; mask: mask_t; row_end: boolean; last: boolean; carry: boolean do
  rule "fetch first beat"
    fetch_allowed()
    & !slot_open(parity)
    & row_available()
    & file[block_window[current]][d].valid
    & !open_dest(d)
    & reads_entry(mask, d)
    & reads_allowed(block_window[current], mask)
    & (row_end | ROW_BEATS > 1)
    & carry_allowed(carry)
    & last_allowed(last, carry, row_end & !slot_open(1 - parity),
                   slot_open(1 - parity) | !row_end
                   | rows + 2 + (BLOCKS - 1 - current) <= ROWS)
    & (row_end | window_readable(block_window[current], d))
  ==>
  begin
    next.idle := false;
    next.dest := true;
    next.dest_entry := d;
    next.reads := mask;
    next.row_end := row_end;
    next.last := last;
    next.carry := carry;
  end;
end;

ruleset mask: mask_t; row_end: boolean; last: boolean; carry: boolean do
  rule "fetch beat"
    fetch_allowed()
    & slot_open(parity)
    & reads_allowed(block_window[current], mask)
    & (row_end | slot[parity].beats + 1 < ROW_BEATS)
    & carry_allowed(carry)
    & last_allowed(last, carry, row_end & !slot_open(1 - parity),
                   !row_end | slot_open(1 - parity) | row_available())
  ==>
  begin
    next.idle := false;
    next.dest := false;
    next.reads := mask;
    next.row_end := row_end;
    next.last := last;
    next.carry := carry;
  end;
end;

rule "fetch idle slot"
  fetch_allowed() & after_beat & (slot_open(1 - parity) | row_available())
==>
begin
  next.idle := true;
end;

-- SEQUENCER: ISSUE

function operands_ready(): boolean;
begin
  return forall e: entry_t do
    !reads_entry(next.reads, e) | !file[block_window[current]][e].pending
  end;
end;

procedure mark(u: unknown_t);
begin
  for w: window_t do
    for e: entry_t do
      if file[w][e].valid & file[w][e].tag = u then
        assert !EARLY_CHECKS | !file[w][e].pending "mark meets a pending entry";
        file[w][e].pending := true;
        undefine file[w][e].version;
      end;
    end;
  end;
  for i: item_index_t do
    if started(i) & items[i].unknown = u then
      assert !EARLY_CHECKS | !items[i].pending "mark meets a pending item";
      items[i].pending := true;
      undefine items[i].version;
    end;
  end;
end;

rule "issue idle slot"
  running & !isundefined(next.idle) & next.idle
==>
begin
  parity := 1 - parity;
  after_beat := false;
  undefine next;
end;

rule "issue beat"
  running
  & !isundefined(next.idle)
  & !next.idle
  & operands_ready()
  & (!next.dest | list_count < LIST_DEPTH)
==>
var w: window_t;
    u: unknown_t;
    v: version_t;
begin
  w := block_window[current];

  for e: entry_t do
    if reads_entry(next.reads, e) then
      assert file[w][e].valid "read of an empty entry";
      assert file[w][e].version = sequential[file[w][e].tag]
        "consumer reads the sequential value";
    end;
  end;

  if next.dest then
    u := file[w][next.dest_entry].tag;
    v := sequential[u] + 1;
    sequential[u] := v;
    rows := rows + 1;
    mark(u);
    slot[parity].unknown := u;
    slot[parity].version := v;
    slot[parity].entry := next.dest_entry;
    slot[parity].beats := 1;
    list[list_count].unknown := u;
    list[list_count].version := v;
    list_count := list_count + 1;
  else
    slot[parity].beats := slot[parity].beats + 1;
  end;

  if next.row_end then
    closed[closed_count].unknown := slot[parity].unknown;
    closed[closed_count].version := slot[parity].version;
    closed_count := closed_count + 1;
    undefine slot[parity];
  end;

  if next.carry then
    append_item(carried.block, carried.entry, carried.unknown);
    undefine carried;
  end;

  if next.last then
    current := current + 1;
    running := false;
    undefine parity;
    after_beat := false;
  else
    parity := 1 - parity;
    after_beat := true;
  end;
  undefine next;
end;

-- A block starts once its refill is written and the next header has been read.
rule "block start"
  !running
  & current < BLOCKS
  & headers > current
  & (headers > current + 1 | current + 1 = BLOCKS)
  & block_items(current) = 0
  & (isundefined(carried.block) | carried.block != current)
==>
begin
  running := true;
  parity := 0;
  after_beat := false;
end;

-- WRITEBACK

rule "writeback"
  closed_count > 0
==>
var u: unknown_t;
    v: version_t;
begin
  u := closed[0].unknown;
  v := closed[0].version;
  assert bank[u] + 1 = v "writebacks of one unknown in program order";
  bank[u] := v;

  for w: window_t do
    for e: entry_t do
      if file[w][e].valid & file[w][e].tag = u then
        assert !EARLY_CHECKS | file[w][e].pending "broadcast to an entry that is not pending";
        file[w][e].pending := false;
        file[w][e].version := v;
      end;
    end;
  end;
  for i: item_index_t do
    if started(i) & items[i].unknown = u then
      assert !EARLY_CHECKS | items[i].pending "broadcast to an item that is not pending";
      items[i].pending := false;
      items[i].version := v;
      if items[i].phase = IN_MACRO then
        items[i].hit := true;
      end;
      cover items[i].phase = IN_MACRO "broadcast reaches an item in the macro";
    end;
  end;

  cover list[0].unknown != u | list[0].version != v "writeback out of first-beat order";
  if REMOVE_OWN_ROW then
    for k: list_index_t do
      if k < list_count then
        if list[k].unknown = u & list[k].version = v then
          remove_list(k);
        end;
      end;
    end;
  else
    remove_list(0);
  end;

  for k: list_index_t do
    if k + 1 < closed_count then
      closed[k] := closed[k + 1];
    end;
  end;
  closed_count := closed_count - 1;
  undefine closed[closed_count];
end;

-- END OF SOLVE

rule "solution out"
  !finished & current = BLOCKS & closed_count = 0
==>
begin
  assert list_count = 0 "destination list empty after the drain";
  assert item_count = 0 "no refill item left";
  for u: unknown_t do
    assert bank[u] = sequential[u] "bank holds the sequential result";
  end;
  finished := true;
end;

rule "idle after solve"
  finished
==>
begin
end;

-- COVERAGE

cover "beat waits on a pending operand"
  running & !isundefined(next.idle) & !next.idle & !operands_ready();

cover "first beat waits on a full list"
  running & !isundefined(next.idle) & !next.idle & next.dest & list_count = LIST_DEPTH;

cover "items wait for their window"
  exists i: item_index_t do
    i < item_count & items[i].phase = BUFFERED & items[i].block >= 2 & items[i].block - 2 >= current
  end;

cover "pending entry in the idle window"
  running & exists e: entry_t do file[1 - block_window[current]][e].pending end;

-- INVARIANTS

invariant "ready entries hold the sequential value"
  !EARLY_CHECKS | forall w: window_t do forall e: entry_t do
    !file[w][e].valid | file[w][e].pending
    | file[w][e].version = sequential[file[w][e].tag]
  end end;

invariant "ready items hold the sequential value"
  !EARLY_CHECKS | forall i: item_index_t do
    !started(i) | items[i].pending
    | (items[i].phase = BUFFERED & items[i].version = sequential[items[i].unknown])
    | (items[i].phase = IN_MACRO & items[i].hit & items[i].version = sequential[items[i].unknown])
    | (items[i].phase = IN_MACRO & !items[i].hit & items[i].read_version = sequential[items[i].unknown])
  end;

invariant "every copy of an unknown in flight is pending"
  !EARLY_CHECKS | forall u: unknown_t do
    !in_flight(u)
    | ((forall w: window_t do forall e: entry_t do
          !file[w][e].valid | file[w][e].tag != u | file[w][e].pending
        end end)
       & (forall i: item_index_t do
          !started(i) | items[i].unknown != u | items[i].pending
        end))
  end;

invariant "pending only behind a row in flight"
  !EARLY_CHECKS | (forall w: window_t do forall e: entry_t do
     !file[w][e].valid | !file[w][e].pending | in_flight(file[w][e].tag)
   end end)
  & (forall i: item_index_t do
     !started(i) | !items[i].pending | in_flight(items[i].unknown)
   end);

invariant "one row in flight per unknown"
  forall u: unknown_t do rows_in_flight(u) <= 1 end;
