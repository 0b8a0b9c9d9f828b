-- Miss-handling messages of one bank

const
  LINES: 3;
  WAYS: 2;
  ENTRIES: 2;
  RECORDS: 3;
  LOOKUPS: 4;
  FILL_BUFFERS: 2;
  PIPE_DEPTH: 2;
  APPEND_DEPTH: 2;
  FABRIC_RESETS: 1;

  -- 0 is the design; each other value removes one rule so that make sees the checks fail
  MUTANT: 0;

type
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  record_t: 0..RECORDS-1;
  lookup_t: 0..LOOKUPS-1;
  buffer_t: 0..FILL_BUFFERS-1;

  entry_state_t: enum { ENTRY_FREE, WAIT_REQUEST, REQUESTED, POPPED, FILLED };
  lookup_state_t: enum { NOT_ISSUED, IN_PIPE, WAITING, SERVED };
  buffer_state_t: enum { BUFFER_FREE, LOADED, INSTALLING, INSTALLED };
  item_kind_t: enum { LOOKUP, INSTALL };

  way_word_t: record
    valid: boolean;
    tag: line_t;
    data: line_t;
  end;

  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    pending: 0..APPEND_DEPTH;
    empty: boolean;
    head: record_t;
  end;

  link_rec_t: record
    used: boolean;
    lookup: lookup_t;
    link: record_t;
    last: boolean;
  end;

  lookup_rec_t: record
    state: lookup_state_t;
    line: line_t;
    failed: boolean;
  end;

  buffer_rec_t: record
    state: buffer_state_t;
    entry: entry_t;
    data: line_t;
    failed: boolean;
  end;

  item_t: record
    kind: item_kind_t;
    lookup: lookup_t;
    buffer: buffer_t;
  end;

  append_t: record
    entry: entry_t;
    lookup: lookup_t;
  end;

  beat_t: record
    entry: entry_t;
    data: line_t;
    failed: boolean;
  end;

var
  ways: array [way_t] of way_word_t;
  lru: way_t;
  entries: array [entry_t] of entry_rec_t;
  records: array [record_t] of link_rec_t;
  lookups: array [lookup_t] of lookup_rec_t;
  buffers: array [buffer_t] of buffer_rec_t;

  pipe: array [0..PIPE_DEPTH-1] of item_t;
  pipe_count: 0..PIPE_DEPTH;
  append_queue: array [0..APPEND_DEPTH-1] of append_t;
  append_count: 0..APPEND_DEPTH;

  outstanding: array [entry_t] of boolean;
  outstanding_line: array [entry_t] of line_t;
  r_beat_valid: boolean;
  r_beat: beat_t;
  fabric_resets: 0..FABRIC_RESETS;

  walk_active: boolean;
  walk_entry: entry_t;
  walk_cursor: record_t;

  -- returns of the last walk step
  walked_valid: boolean;
  walked_record: record_t;
  release_valid: boolean;
  release_entry: entry_t;
  release_buffer: buffer_t;

  entry_credits: 0..ENTRIES;
  append_credits: 0..APPEND_DEPTH;
  record_credits: 0..RECORDS;
  next_lookup: 0..LOOKUPS;

-- queue helpers

procedure push_pipe(kind: item_kind_t; lookup: lookup_t; buffer: buffer_t);
begin
  if pipe_count = PIPE_DEPTH then
    error "bank pipeline overflow";
  end;
  undefine pipe[pipe_count];
  pipe[pipe_count].kind := kind;
  if kind = LOOKUP then
    pipe[pipe_count].lookup := lookup;
  else
    pipe[pipe_count].buffer := buffer;
  end;
  pipe_count := pipe_count + 1;
end;

procedure pop_pipe();
begin
  for i: 0..PIPE_DEPTH-2 do
    pipe[i] := pipe[i+1];
  end;
  undefine pipe[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;
end;

procedure push_append(entry: entry_t; lookup: lookup_t);
begin
  if append_count = APPEND_DEPTH then
    error "append queue overflow";
  end;
  append_queue[append_count].entry := entry;
  append_queue[append_count].lookup := lookup;
  append_count := append_count + 1;
  if entries[entry].pending = APPEND_DEPTH then
    error "pending count overflow";
  end;
  entries[entry].pending := entries[entry].pending + 1;
end;

procedure pop_append();
begin
  for i: 0..APPEND_DEPTH-2 do
    append_queue[i] := append_queue[i+1];
  end;
  undefine append_queue[APPEND_DEPTH-1];
  append_count := append_count - 1;
end;

procedure serve(lookup: lookup_t; data: line_t; failed: boolean);
begin
  if lookups[lookup].state != WAITING & lookups[lookup].state != IN_PIPE then
    error "lane served twice or without a lookup";
  end;
  if data != lookups[lookup].line then
    error "lane served with another line's data";
  end;
  lookups[lookup].state := SERVED;
  lookups[lookup].failed := failed;
end;

function other(way: way_t): way_t;
begin
  return WAYS - 1 - way;
end;

function unfilled_entry_of(line: line_t): boolean;
begin
  return exists e: entry_t do
    entries[e].state != ENTRY_FREE & entries[e].state != FILLED & entries[e].line = line
  end;
end;

function quiescent(): boolean;
begin
  return (forall l: lookup_t do lookups[l].state = SERVED end)
    & (forall e: entry_t do entries[e].state = ENTRY_FREE end)
    & (forall r: record_t do !records[r].used end)
    & (forall b: buffer_t do buffers[b].state = BUFFER_FREE end)
    & pipe_count = 0 & append_count = 0 & !walk_active & !r_beat_valid
    & !walked_valid & !release_valid
    & entry_credits = ENTRIES & append_credits = APPEND_DEPTH & record_credits = RECORDS;
end;

-- every resource is free, or waits only for the returns of the last walk beat
function drained(): boolean;
begin
  return (forall e: entry_t do entries[e].state = ENTRY_FREE
            | (release_valid & release_entry = e) end)
    & (forall r: record_t do !records[r].used | (walked_valid & walked_record = r) end)
    & (forall b: buffer_t do buffers[b].state = BUFFER_FREE
         | (release_valid & release_buffer = b) end)
    & pipe_count = 0 & append_count = 0 & !walk_active & !r_beat_valid
    & entry_credits + (release_valid ? 1 : 0) = ENTRIES
    & append_credits = APPEND_DEPTH
    & record_credits + (walked_valid ? 1 : 0) = RECORDS;
end;

startstate "reset"
begin
  undefine ways;
  for w: way_t do
    ways[w].valid := false;
  end;
  lru := 0;
  undefine entries;
  for e: entry_t do
    entries[e].state := ENTRY_FREE;
    entries[e].pending := 0;
    outstanding[e] := false;
  end;
  undefine outstanding_line;
  undefine records;
  for r: record_t do
    records[r].used := false;
  end;
  undefine lookups;
  for l: lookup_t do
    lookups[l].state := NOT_ISSUED;
  end;
  undefine buffers;
  for b: buffer_t do
    buffers[b].state := BUFFER_FREE;
  end;
  undefine pipe;
  pipe_count := 0;
  undefine append_queue;
  append_count := 0;
  r_beat_valid := false;
  undefine r_beat;
  fabric_resets := 0;
  walk_active := false;
  undefine walk_entry;
  undefine walk_cursor;
  walked_valid := false;
  undefine walked_record;
  release_valid := false;
  undefine release_entry;
  undefine release_buffer;
  entry_credits := ENTRIES;
  append_credits := APPEND_DEPTH;
  record_credits := RECORDS;
  next_lookup := 0;
end;

-- issue at L with credits

ruleset x: line_t do
  rule "issue lookup"
    next_lookup < LOOKUPS & pipe_count < PIPE_DEPTH
    & entry_credits > 0 & append_credits > 0 & record_credits > 0
  ==>
  begin
    entry_credits := entry_credits - 1;
    append_credits := append_credits - 1;
    record_credits := record_credits - 1;
    lookups[next_lookup].state := IN_PIPE;
    lookups[next_lookup].line := x;
    push_pipe(LOOKUP, next_lookup, 0);
    next_lookup := next_lookup + 1;
  end;
endruleset;

-- stage C of a lookup

rule "lookup at C"
  pipe_count > 0 & pipe[0].kind = LOOKUP
==>
var
  lookup: lookup_t;
  line: line_t;
  hit: boolean;
  merged: boolean;
  allocated: boolean;
begin
  lookup := pipe[0].lookup;
  line := lookups[lookup].line;
  pop_pipe();
  if lookups[lookup].state != IN_PIPE then
    error "lookup at C that was not issued";
  end;

  -- compare ways
  hit := false;
  for w: way_t do
    if ways[w].valid & ways[w].tag = line then
      hit := true;
      serve(lookup, ways[w].data, false);
      lru := other(w);
    end;
  end;

  if hit then
    entry_credits := entry_credits + 1;
    append_credits := append_credits + 1;
    record_credits := record_credits + 1;
  else
    lookups[lookup].state := WAITING;

    -- merge into an unfilled entry of the line
    merged := false;
    for e: entry_t do
      if !merged & entries[e].state != ENTRY_FREE & entries[e].line = line
         & (entries[e].state != FILLED | MUTANT = 1) then
        merged := true;
        push_append(e, lookup);
        entry_credits := entry_credits + 1;
      end;
    end;

    -- allocate the lowest free entry
    if !merged then
      allocated := false;
      for e: entry_t do
        if !allocated & entries[e].state = ENTRY_FREE then
          allocated := true;
          entries[e].state := WAIT_REQUEST;
          entries[e].line := line;
          entries[e].empty := true;
          entries[e].pending := 0;
          push_append(e, lookup);
        end;
      end;
      if !allocated then
        error "miss found no free entry although a credit was held";
      end;
    end;
  end;
end;

-- install at C

rule "install at C"
  pipe_count > 0 & pipe[0].kind = INSTALL
==>
var
  buffer: buffer_t;
  entry: entry_t;
  victim: way_t;
begin
  buffer := pipe[0].buffer;
  pop_pipe();
  if buffers[buffer].state != INSTALLING then
    error "install without a fill buffer";
  end;
  entry := buffers[buffer].entry;
  if entries[entry].state != POPPED then
    error "install of an entry that was not popped";
  end;

  -- write the victim way
  if !buffers[buffer].failed then
    if exists w: way_t do ways[w].valid & ways[w].tag = entries[entry].line end then
      error "line installed in two ways";
    end;
    victim := lru;
    for w: way_t do
      if !ways[w].valid then
        victim := w;
      end;
    end;
    ways[victim].valid := true;
    ways[victim].tag := entries[entry].line;
    ways[victim].data := buffers[buffer].data;
    lru := other(victim);
  end;

  if MUTANT != 2 then
    entries[entry].state := FILLED;
  end;
  buffers[buffer].state := INSTALLED;
end;

-- AR request

ruleset e: entry_t do
  rule "request"
    entries[e].state = WAIT_REQUEST
  ==>
  begin
    if outstanding[e] then
      error "ARID issued while a read with that ID is outstanding";
    end;
    outstanding[e] := true;
    outstanding_line[e] := entries[e].line;
    entries[e].state := REQUESTED;
  end;
endruleset;

-- memory returns any outstanding read, possibly with an error

ruleset e: entry_t; failed: boolean do
  rule "R beat"
    outstanding[e] & !r_beat_valid
  ==>
  begin
    r_beat_valid := true;
    r_beat.entry := e;
    r_beat.data := outstanding_line[e];
    r_beat.failed := failed;
    outstanding[e] := false;
    undefine outstanding_line[e];
  end;
endruleset;

-- lose every read and beat in the fabric domain

rule "fabric reset"
  fabric_resets < FABRIC_RESETS
==>
begin
  fabric_resets := fabric_resets + 1;
  for e: entry_t do
    outstanding[e] := false;
    if entries[e].state = REQUESTED then
      entries[e].state := WAIT_REQUEST;
    end;
  end;
  undefine outstanding_line;
  r_beat_valid := false;
  undefine r_beat;
end;

-- pop the R beat into a fill buffer

ruleset b: buffer_t do
  rule "pop R beat"
    r_beat_valid & buffers[b].state = BUFFER_FREE
  ==>
  var
    entry: entry_t;
  begin
    entry := r_beat.entry;
    if entries[entry].state != REQUESTED then
      error "R beat for an entry that is not waiting for one";
    end;
    buffers[b].state := LOADED;
    buffers[b].entry := entry;
    buffers[b].data := r_beat.data;
    buffers[b].failed := r_beat.failed;
    entries[entry].state := POPPED;
    r_beat_valid := false;
    undefine r_beat;
  end;
endruleset;

-- fill takes a free slot of its bank

ruleset b: buffer_t do
  rule "grant fill slot"
    buffers[b].state = LOADED & pipe_count < PIPE_DEPTH
  ==>
  begin
    buffers[b].state := INSTALLING;
    push_pipe(INSTALL, 0, b);
  end;
endruleset;

-- link write of the oldest append

rule "link write"
  append_count > 0
==>
var
  entry: entry_t;
  taken: boolean;
begin
  entry := append_queue[0].entry;
  if entries[entry].state = ENTRY_FREE then
    error "append to a free entry";
  end;
  if (walk_active & walk_entry = entry) | (release_valid & release_entry = entry) then
    error "append to a chain under walk";
  end;

  -- pop the free list
  taken := false;
  for r: record_t do
    if !taken & !records[r].used then
      taken := true;
      records[r].used := true;
      records[r].lookup := append_queue[0].lookup;
      records[r].last := entries[entry].empty;
      if !entries[entry].empty then
        records[r].link := entries[entry].head;
      end;
      entries[entry].head := r;
      entries[entry].empty := false;
    end;
  end;
  if !taken then
    error "link write found no free record although a credit was held";
  end;

  entries[entry].pending := entries[entry].pending - 1;
  append_credits := append_credits + 1;
  pop_append();
end;

-- walk start, also before the returns of the previous walk's last record

ruleset e: entry_t do
  rule "start walk"
    (!walk_active | MUTANT = 5) & entries[e].state = FILLED
    & (entries[e].pending = 0 | MUTANT = 3)
    & !(release_valid & release_entry = e & MUTANT != 4)
    & !(walk_active & walk_entry = e)
  ==>
  begin
    if entries[e].empty then
      error "walk of an empty chain";
    end;
    walk_active := true;
    walk_entry := e;
    walk_cursor := entries[e].head;
  end;
endruleset;

-- walk one record a step, after the returns of the step before

rule "walk record"
  walk_active & !walked_valid
==>
var
  current: record_t;
  entry: entry_t;
  buffer: buffer_t;
  found: boolean;
begin
  current := walk_cursor;
  entry := walk_entry;
  if !records[current].used then
    error "walk read a free record";
  end;

  -- find the entry's fill buffer
  found := false;
  for b: buffer_t do
    if buffers[b].state = INSTALLED & buffers[b].entry = entry then
      found := true;
      buffer := b;
    end;
  end;
  if !found then
    error "walk without a fill buffer";
  end;

  serve(records[current].lookup, buffers[buffer].data, buffers[buffer].failed);

  walked_valid := true;
  walked_record := current;
  if records[current].last then
    undefine walk_cursor;
    walk_active := false;
    undefine walk_entry;
    release_valid := true;
    release_entry := entry;
    release_buffer := buffer;
  else
    walk_cursor := records[current].link;
  end;
end;

-- return the walked record, and after the last record the entry, its fill buffer and
-- the entry credit

rule "return"
  walked_valid
==>
begin
  undefine records[walked_record];
  records[walked_record].used := false;
  record_credits := record_credits + 1;
  walked_valid := false;
  undefine walked_record;
  if release_valid then
    undefine entries[release_entry];
    entries[release_entry].state := ENTRY_FREE;
    entries[release_entry].pending := 0;
    entry_credits := entry_credits + 1;
    undefine buffers[release_buffer];
    buffers[release_buffer].state := BUFFER_FREE;
    release_valid := false;
    undefine release_entry;
    undefine release_buffer;
  end;
end;

-- start a new round with the tags kept

rule "next round"
  quiescent()
==>
begin
  undefine lookups;
  for l: lookup_t do
    lookups[l].state := NOT_ISSUED;
  end;
  next_lookup := 0;
end;

invariant "one unfilled entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].state != ENTRY_FREE & entries[e].state != FILLED
     & entries[f].state != ENTRY_FREE & entries[f].state != FILLED)
    -> entries[e].line != entries[f].line
  end end;

invariant "no leak when every lane is served"
  (forall l: lookup_t do lookups[l].state = SERVED end) -> drained();

liveness "quiescent state reachable"
  quiescent();
