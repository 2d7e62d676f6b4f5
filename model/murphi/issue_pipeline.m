const
  UNKNOWNS: 3;
  ENTRIES: 2;                 -- per window
  BLOCKS: 3;
  ROWS: 4;                    -- per solve, which also bounds the versions
  ROW_BEATS: 2;
  LATENCY: 12;                -- last operand read in c, writeback in c + LATENCY
  LIST_DEPTH: 3;
  QUEUE_DEPTH: 2;             -- items waiting for their bank read
  BUFFER_DEPTH: 3;            -- items from bank read start to file write
  READ_PORTS: 2;
  WRITE_PORTS: 2;
  LOOKAHEAD: 2;
  POOL: (LOOKAHEAD + 1) * ENTRIES;
  MASKS: (1 << ENTRIES) - 1;

  -- RULE SWITCHES
  START_SEES_MARK: true;      -- refill start compares with the row marked in the same cycle
  START_TAKES_BROADCAST: true; -- a starting item takes the broadcast of its first cycle
  WRITE_TAKES_UPDATES: true;  -- a refill write carries the same cycle's mark and broadcast
  WRITE_WINS: true;           -- a refill write wins over a mark or broadcast to the old tag
  REMOVE_OWN_ROW: true;       -- a writeback takes its own row off the list, not the head
  EARLY_CHECKS: true;         -- checks on every copy and message, not only on what a beat reads

type
  unknown_t: scalarset(UNKNOWNS);
  version_t: 0..ROWS;
  window_t: 0..1;
  entry_t: 0..ENTRIES-1;
  block_t: 0..BLOCKS-1;
  block_count_t: 0..BLOCKS;
  slot_t: 0..1;
  stage_t: 1..LATENCY;
  item_index_t: 0..POOL-1;
  item_count_t: 0..POOL;
  list_index_t: 0..LIST_DEPTH-1;
  list_count_t: 0..LIST_DEPTH;
  row_count_t: 0..ROWS;
  mask_t: 1..MASKS;
  start_count_t: 0..READ_PORTS;

  value_r: record             -- a word, named by the unknown and row that wrote it
    unknown: unknown_t;
    version: version_t;
  end;

  entry_r: record
    valid: boolean;
    pending: boolean;
    tag: unknown_t;
    value: value_r;
  end;

  phase_t: enum { QUEUED, MACRO, REGISTERED, BUFFERED };

  item_r: record
    phase: phase_t;
    block: block_t;
    entry: entry_t;
    unknown: unknown_t;
    pending: boolean;
    hit: boolean;             -- took a broadcast before its read data was registered
    read: value_r;            -- bank word on its way out of the macro
    value: value_r;
  end;

  carried_r: record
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
  outstanding: array[block_t] of item_count_t;  -- items not yet written

  -- SEQUENCER
  current: block_count_t;
  running: boolean;
  parity: slot_t;
  after_beat: boolean;
  rows: row_count_t;
  slot: array[slot_t] of row_r;
  next: beat_r;

  -- MULTIPLY, ADD AND ACCUMULATE
  pipe: array[stage_t] of value_r;

  flying: array[unknown_t] of 0..2;  -- rows from first beat to writeback

  -- DESTINATION LIST
  list: array[list_index_t] of value_r;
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
  return flying[u] > 0;
end;

function started(i: item_index_t): boolean;
begin
  return i < item_count & items[i].phase != QUEUED;
end;

function count_started(): item_count_t;
var count: item_count_t;
begin
  count := 0;
  for i: item_index_t do
    if started(i) then count := count + 1; end;
  end;
  return count;
end;

function count_queued(): item_count_t;
var count: item_count_t;
begin
  count := 0;
  for i: item_index_t do
    if i < item_count & items[i].phase = QUEUED then count := count + 1; end;
  end;
  return count;
end;

function window_readable(w: window_t; skip: entry_t): boolean;
begin
  return exists e: entry_t do
    file[w][e].valid & !open_dest(e) & e != skip
  end;
end;

function row_available(): boolean;
begin
  return rows + 1 + (BLOCKS - 1 - current) <= ROWS;
end;

function ready_value(v: value_r; u: unknown_t): boolean;
begin
  return v.unknown = u & v.version = sequential[u];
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
  outstanding[b] := outstanding[b] + 1;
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
    flying[u] := 0;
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
  for b: block_t do
    outstanding[b] := 0;
  end;
  current := 0;
  running := false;
  undefine parity;
  after_beat := false;
  rows := 0;
  undefine slot;
  undefine next;
  undefine pipe;
  undefine list;
  list_count := 0;
  finished := false;
end;

-- GATHER: HEADER AND MASK

-- Headers take no cycles here, so a header may land between any two cycles.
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

function tag_clash(w: window_t; e: entry_t; u: unknown_t): boolean;
begin
  return exists k: entry_t do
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

-- SEQUENCER: FETCH

function block_ready(): boolean;
begin
  return current < BLOCKS
       & (running
          | (headers > current
             & (headers > current + 1 | current + 1 = BLOCKS)
             & outstanding[current] = 0
             & (isundefined(carried.block) | carried.block != current)));
end;

function fetch_allowed(): boolean;
begin
  return isundefined(next.idle) & !finished & block_ready();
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

function beat_parity(): slot_t;
begin
  if running then
    return parity;
  else
    return 0;
  end;
end;

ruleset d: entry_t; mask: mask_t; row_end: boolean; last: boolean; carry: boolean do
  rule "fetch first beat"
    fetch_allowed()
    & !slot_open(beat_parity())
    & row_available()
    & file[block_window[current]][d].valid
    & !open_dest(d)
    & reads_entry(mask, d)
    & reads_allowed(block_window[current], mask)
    & (row_end | ROW_BEATS > 1)
    & carry_allowed(carry)
    & last_allowed(last, carry, row_end & !slot_open(1 - beat_parity()),
                   slot_open(1 - beat_parity()) | !row_end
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
    & running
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
  fetch_allowed() & running & after_beat & (slot_open(1 - parity) | row_available())
==>
begin
  next.idle := true;
end;

-- CLOCK

function operands_ready(): boolean;
begin
  return forall e: entry_t do
    !reads_entry(next.reads, e) | !file[block_window[current]][e].pending
  end;
end;

function issue_now(): boolean;
begin
  return block_ready()
       & !isundefined(next.idle)
       & !next.idle
       & operands_ready()
       & (!next.dest | list_count < LIST_DEPTH)
       & (!next.carry | count_queued() < QUEUE_DEPTH);
end;

-- Reads start from the head of the queue, as many as ports and buffer allow.
function start_limit(): start_count_t;
var limit: 0..POOL;
begin
  limit := count_queued();
  if limit > READ_PORTS then
    limit := READ_PORTS;
  end;
  if limit > BUFFER_DEPTH - count_started() then
    limit := BUFFER_DEPTH - count_started();
  end;
  return limit;
end;

function header_possible(): boolean;
begin
  return headers < BLOCKS
       & headers <= current + LOOKAHEAD
       & isundefined(carried.block);
end;

function drained(): boolean;
begin
  return current = BLOCKS & forall k: stage_t do isundefined(pipe[k].unknown) end;
end;

-- Every other rule takes no time. This rule is one rising edge of clk, and
-- all that it reads is the state at the start of the cycle.
rule "clock"
  !finished
  & !drained()
  & !choosing
  & !fetch_allowed()
==>
var
  starts: start_count_t;
  issue: boolean;
  idle: boolean;
  w: window_t;
  mark_on: boolean;
  mark: value_r;
  broadcast_on: boolean;
  broadcast: value_r;
  closes: boolean;
  closing: value_r;
  releases: boolean;
  writes: 0..WRITE_PORTS;
  written: array[item_index_t] of boolean;
  target: array[window_t] of array[entry_t] of boolean;
  launched: 0..READ_PORTS;
  launch: array[item_index_t] of boolean;
  hit: boolean;
  p: slot_t;
  old_valid: boolean;
  old_tag: unknown_t;
  kept: array[item_index_t] of item_r;
  kept_count: item_count_t;
  moves: boolean;
begin
  -- Decisions from the state at the start of the cycle
  starts := start_limit();
  issue := issue_now();
  idle := !isundefined(next.idle) & next.idle & running;
  undefine w;
  if current < headers then
    w := block_window[current];
  end;

  mark_on := issue & next.dest;
  undefine mark;
  if mark_on then
    mark.unknown := file[w][next.dest_entry].tag;
    mark.version := sequential[mark.unknown] + 1;
  end;

  broadcast_on := !isundefined(pipe[LATENCY].unknown);
  undefine broadcast;
  if broadcast_on then
    broadcast := pipe[LATENCY];
  end;
  assert !(mark_on & broadcast_on) | mark.unknown != broadcast.unknown
    "mark and broadcast of one unknown in one cycle";

  releases := issue & next.last;

  -- A cycle in which nothing moves repeats for ever unless a header can
  -- still arrive, so it is a deadlock.
  moves := issue | idle | broadcast_on | starts > 0
         | (exists k: stage_t do !isundefined(pipe[k].unknown) end)
         | (exists i: item_index_t do
              i < item_count & (items[i].phase = MACRO | items[i].phase = REGISTERED)
            end);

  -- Refill writes, oldest first, from the read register at the earliest.
  -- Items of block j write once block j-2 has issued its last beat, which may
  -- be the beat of this cycle.
  writes := 0;
  for i: item_index_t do
    written[i] := false;
    if i < item_count & writes < WRITE_PORTS
       & (items[i].phase = REGISTERED | items[i].phase = BUFFERED) then
      if items[i].block < 2
         | items[i].block - 2 < current
         | (releases & items[i].block - 2 = current) then
        written[i] := true;
        writes := writes + 1;
      end;
    end;
  end;
  for x: window_t do
    for e: entry_t do
      target[x][e] := false;
    end;
  end;
  for i: item_index_t do
    if written[i] then
      alias item: items[i] do
        for b: block_t do
          assert b < current | b >= item.block | (releases & b = current)
               | block_window[b] != block_window[item.block]
            "refill write into a window in use";
        end;
        target[block_window[item.block]][item.entry] := true;
      end;
    end;
  end;

  assert moves | writes > 0 | header_possible() "no progress while work remains";

  launched := 0;
  for i: item_index_t do
    launch[i] := false;
    if i < item_count & launched < starts & items[i].phase = QUEUED then
      launch[i] := true;
      launched := launched + 1;
    end;
  end;

  -- Operand read
  if issue then
    for e: entry_t do
      if reads_entry(next.reads, e) then
        assert file[w][e].valid & !file[w][e].pending "read of an entry not ready";
        assert ready_value(file[w][e].value, file[w][e].tag)
          "consumer reads the sequential value";
      end;
    end;
  end;

  -- Entries
  for x: window_t do
    for e: entry_t do
      alias entry: file[x][e] do
        if !target[x][e] then
          if entry.valid & mark_on then
            if entry.tag = mark.unknown then
              assert !EARLY_CHECKS | !entry.pending "mark meets a pending entry";
              entry.pending := true;
              undefine entry.value;
            end;
          end;
          if entry.valid & broadcast_on then
            if entry.tag = broadcast.unknown then
              assert !EARLY_CHECKS | entry.pending "broadcast to an entry that is not pending";
              entry.pending := false;
              entry.value := broadcast;
            end;
          end;
        end;
      end;
    end;
  end;

  for i: item_index_t do
    if written[i] then
      alias item: items[i] do
        alias entry: file[block_window[item.block]][item.entry] do
          old_valid := entry.valid;
          undefine old_tag;
          if old_valid then
            old_tag := entry.tag;
          end;
          cover mark_on & item.unknown = mark.unknown "refill write in the cycle of its mark";
          cover broadcast_on & item.unknown = broadcast.unknown
            "refill write in the cycle of its broadcast";
          cover old_valid & broadcast_on & old_tag = broadcast.unknown & old_tag != item.unknown
            "refill write in the cycle of a broadcast to the old tag";
          cover old_valid & mark_on & old_tag = mark.unknown & old_tag != item.unknown
            "refill write in the cycle of a mark of the old tag";
          cover releases & item.block >= 2 & item.block - 2 = current
            "refill write in the cycle that releases its window";
          entry.valid := true;
          entry.tag := item.unknown;
          entry.pending := item.pending;
          if item.pending then
            undefine entry.value;
          else
            entry.value := item.value;
          end;
          if WRITE_TAKES_UPDATES & mark_on then
            if item.unknown = mark.unknown then
              assert !EARLY_CHECKS | !item.pending "mark meets a pending item";
              entry.pending := true;
              undefine entry.value;
            end;
          end;
          if WRITE_TAKES_UPDATES & broadcast_on then
            if item.unknown = broadcast.unknown then
              assert !EARLY_CHECKS | item.pending "broadcast to an item that is not pending";
              entry.pending := false;
              entry.value := broadcast;
            end;
          end;
          if !WRITE_WINS & old_valid & mark_on then
            if old_tag = mark.unknown then
              entry.pending := true;
              undefine entry.value;
            end;
          end;
          if !WRITE_WINS & old_valid & broadcast_on then
            if old_tag = broadcast.unknown then
              entry.pending := false;
              entry.value := broadcast;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Items in flight, and items that start this cycle
  for i: item_index_t do
    if i < item_count & !written[i] then
      alias item: items[i] do
        hit := false;
        if item.phase = QUEUED & launch[i] then
          item.read.unknown := item.unknown;
          item.read.version := bank[item.unknown];
          item.hit := false;
          item.pending := in_list(item.unknown);
          if mark_on & START_SEES_MARK then
            if item.unknown = mark.unknown then
              item.pending := true;
            end;
          end;
          if broadcast_on & START_TAKES_BROADCAST then
            if item.unknown = broadcast.unknown then
              item.pending := false;
              item.value := broadcast;
              item.hit := true;
            end;
          end;
          cover mark_on & item.unknown = mark.unknown "refill start in the cycle of its mark";
          cover broadcast_on & item.unknown = broadcast.unknown
            "refill start in the cycle of its writeback";
          item.phase := MACRO;
        elsif item.phase != QUEUED then
          if mark_on then
            if item.unknown = mark.unknown then
              assert !EARLY_CHECKS | !item.pending "mark meets a pending item";
              item.pending := true;
              undefine item.value;
            end;
          end;
          if broadcast_on then
            if item.unknown = broadcast.unknown then
              assert !EARLY_CHECKS | item.pending "broadcast to an item that is not pending";
              item.pending := false;
              item.value := broadcast;
              hit := true;
            end;
          end;
          cover hit & item.phase = MACRO "broadcast before the read data is registered";
          if item.phase = MACRO then
            if !item.hit & !hit then
              if item.pending then
                undefine item.value;
              else
                item.value := item.read;
              end;
            end;
            undefine item.read;
            undefine item.hit;
            item.phase := REGISTERED;
          elsif item.phase = REGISTERED then
            item.phase := BUFFERED;
          end;
        end;
      end;
    end;
  end;

  -- Written items leave the buffer
  undefine kept;
  kept_count := 0;
  for i: item_index_t do
    if i < item_count & !written[i] then
      kept[kept_count] := items[i];
      kept_count := kept_count + 1;
    elsif i < item_count then
      outstanding[items[i].block] := outstanding[items[i].block] - 1;
    end;
  end;
  items := kept;
  item_count := kept_count;

  -- Writeback to the bank and the list
  if broadcast_on then
    assert bank[broadcast.unknown] + 1 = broadcast.version
      "writebacks of one unknown in program order";
    bank[broadcast.unknown] := broadcast.version;
    flying[broadcast.unknown] := flying[broadcast.unknown] - 1;
    if REMOVE_OWN_ROW then
      for k: list_index_t do
        if k < list_count then
          if list[k].unknown = broadcast.unknown & list[k].version = broadcast.version then
            remove_list(k);
          end;
        end;
      end;
    else
      remove_list(0);
    end;
  end;

  -- Issue
  closes := false;
  undefine closing;
  if issue then
    p := beat_parity();
    if !running then
      running := true;
      parity := 0;
    end;
    if next.dest then
      sequential[mark.unknown] := mark.version;
      flying[mark.unknown] := flying[mark.unknown] + 1;
      rows := rows + 1;
      slot[p].unknown := mark.unknown;
      slot[p].version := mark.version;
      slot[p].entry := next.dest_entry;
      slot[p].beats := 1;
      list[list_count] := mark;
      list_count := list_count + 1;
    else
      slot[p].beats := slot[p].beats + 1;
    end;
    if next.row_end then
      closes := true;
      closing.unknown := slot[p].unknown;
      closing.version := slot[p].version;
      undefine slot[p];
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
  elsif idle then
    parity := 1 - parity;
    after_beat := false;
    undefine next;
  end;

  -- Pipeline advance
  for k: stage_t do
    if k < LATENCY then
      pipe[LATENCY - k + 1] := pipe[LATENCY - k];
    end;
  end;
  if closes then
    pipe[1] := closing;
  else
    undefine pipe[1];
  end;
end;

-- END OF SOLVE

function pipe_empty(): boolean;
begin
  return forall k: stage_t do isundefined(pipe[k].unknown) end;
end;

rule "solution out"
  !finished & current = BLOCKS & pipe_empty()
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
  block_ready() & !isundefined(next.idle) & !next.idle & !operands_ready();

cover "first beat waits on a full list"
  block_ready() & !isundefined(next.idle) & !next.idle & next.dest & list_count = LIST_DEPTH;

cover "items wait for their window"
  exists i: item_index_t do
    i < item_count & items[i].phase = BUFFERED & items[i].block >= 2 & items[i].block - 2 >= current
  end;

-- INVARIANTS

invariant "ready entries hold the sequential value"
  !EARLY_CHECKS | forall w: window_t do forall e: entry_t do
    !file[w][e].valid | file[w][e].pending
    | ready_value(file[w][e].value, file[w][e].tag)
  end end;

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

invariant "one row in flight per unknown"
  forall u: unknown_t do flying[u] <= 1 end;

invariant "pending only behind a row in flight"
  !EARLY_CHECKS | (forall w: window_t do forall e: entry_t do
     !file[w][e].valid | !file[w][e].pending | in_flight(file[w][e].tag)
   end end)
  & (forall i: item_index_t do
     !started(i) | !items[i].pending | in_flight(items[i].unknown)
   end);
