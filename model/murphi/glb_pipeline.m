-- Bank pipeline, cycle by cycle

const
  LINES: 3;
  WAYS: 2;
  ENTRIES: 2;
  RECORDS: 3;
  LOOKUPS: 4;
  FILL_BUFFERS: 2;
  APPEND_DEPTH: 2;
  ERROR_RESPONSES: true;

  -- 0 is the design; each other value removes one rule so that make sees the checks fail
  MUTANT: 0;

type
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  record_t: 0..RECORDS-1;
  lookup_t: 0..LOOKUPS-1;
  buffer_t: 0..FILL_BUFFERS-1;
  beat_t: 0..2*ENTRIES;
  start_t: 0..ENTRIES;

  entry_state_t: enum { ENTRY_FREE, WAIT_REQUEST, REQUESTED, POPPED, FILLED };
  lookup_state_t: enum { NOT_ISSUED, IN_PIPE, WAITING, SERVED };
  buffer_state_t: enum { BUFFER_FREE, LOADED, INSTALLING, INSTALLED };
  item_kind_t: enum { EMPTY, LOOKUP, FILL };
  outcome_t: enum { NOTHING, HIT, MERGE, ALLOCATE, INSTALL, ERROR_FILL };

  tag_word_t: record
    valid: array [way_t] of boolean;
    tag: array [way_t] of line_t;
    lru: way_t;
  end;

  item_t: record
    kind: item_kind_t;
    lookup: lookup_t;
    line: line_t;
    buffer: buffer_t;
  end;

  outcome_rec_t: record
    kind: outcome_t;
    lookup: lookup_t;
    way: way_t;
    buffer: buffer_t;
    entry: entry_t;
    line: line_t;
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

  append_t: record
    entry: entry_t;
    lookup: lookup_t;
  end;

  walk_rec_t: record
    active: boolean;
    entry: entry_t;
    address: record_t;
  end;

  bank_t: record
    -- stage registers
    t: item_t;
    c: item_t;
    c_match: array [entry_t] of boolean;
    c_read: tag_word_t;
    bypass_valid: boolean;
    bypass_word: tag_word_t;
    d: outcome_rec_t;

    -- macros
    tags: tag_word_t;
    data: array [way_t] of line_t;
    records: array [record_t] of link_rec_t;

    -- miss handling
    entries: array [entry_t] of entry_rec_t;
    buffers: array [buffer_t] of buffer_rec_t;
    append_queue: array [0..APPEND_DEPTH-1] of append_t;
    append_count: 0..APPEND_DEPTH;
    walk: walk_rec_t;

    -- returns registered at a walk beat
    walked_valid: boolean;
    walked_record: record_t;
    release_valid: boolean;
    release_entry: entry_t;
    release_buffer: buffer_t;

    -- credits held by the allocator
    entry_credits: 0..ENTRIES;
    append_credits: 0..APPEND_DEPTH;
    record_credits: 0..RECORDS;

    -- stimulus and scoreboard
    lookups: array [lookup_t] of lookup_rec_t;
    next_lookup: 0..LOOKUPS;
  end;

var
  bank: bank_t;

-- scoreboard

procedure serve(lookup: lookup_t; data: line_t; failed: boolean);
begin
  if bank.lookups[lookup].state != WAITING & bank.lookups[lookup].state != IN_PIPE then
    error "lane served twice or without a lookup";
  end;
  if data != bank.lookups[lookup].line then
    error "lane served with another line's data";
  end;
  bank.lookups[lookup].state := SERVED;
  bank.lookups[lookup].failed := failed;
end;

function other(way: way_t): way_t;
begin
  return WAYS - 1 - way;
end;

function quiescent(): boolean;
begin
  return (forall l: lookup_t do bank.lookups[l].state = SERVED end)
    & (forall e: entry_t do bank.entries[e].state = ENTRY_FREE end)
    & (forall r: record_t do !bank.records[r].used end)
    & (forall b: buffer_t do bank.buffers[b].state = BUFFER_FREE end)
    & bank.t.kind = EMPTY & bank.c.kind = EMPTY & bank.d.kind = NOTHING
    & bank.append_count = 0 & !bank.walk.active
    & !bank.walked_valid & !bank.release_valid
    & bank.entry_credits = ENTRIES & bank.append_credits = APPEND_DEPTH
    & bank.record_credits = RECORDS;
end;

-- every resource is free, or is returned at the next edge
function drained(): boolean;
begin
  return (forall e: entry_t do bank.entries[e].state = ENTRY_FREE
            | (bank.release_valid & bank.release_entry = e) end)
    & (forall r: record_t do !bank.records[r].used
         | (bank.walked_valid & bank.walked_record = r) end)
    & (forall b: buffer_t do bank.buffers[b].state = BUFFER_FREE
         | (bank.release_valid & bank.release_buffer = b) end)
    & bank.t.kind = EMPTY & bank.c.kind = EMPTY & bank.d.kind = NOTHING
    & bank.append_count = 0 & !bank.walk.active
    & bank.entry_credits + (bank.release_valid ? 1 : 0) = ENTRIES
    & bank.append_credits = APPEND_DEPTH
    & bank.record_credits + (bank.walked_valid ? 1 : 0) = RECORDS;
end;

procedure push_append(entry: entry_t; lookup: lookup_t);
begin
  if bank.append_count = APPEND_DEPTH then
    error "append queue overflow";
  end;
  bank.append_queue[bank.append_count].entry := entry;
  bank.append_queue[bank.append_count].lookup := lookup;
  bank.append_count := bank.append_count + 1;
  if bank.entries[entry].pending = APPEND_DEPTH then
    error "pending count overflow";
  end;
  bank.entries[entry].pending := bank.entries[entry].pending + 1;
end;

procedure pop_append();
begin
  for i: 0..APPEND_DEPTH-2 do
    bank.append_queue[i] := bank.append_queue[i+1];
  end;
  undefine bank.append_queue[APPEND_DEPTH-1];
  bank.append_count := bank.append_count - 1;
end;

-- one clock edge of the bank with the inputs chosen by the rule

procedure clock(slot: item_kind_t; var slot_line: line_t; beat: beat_t; grant: boolean;
                walk_step: boolean; walk_start: start_t);
var
  old: bank_t;
  word: tag_word_t;
  write_valid: boolean;
  write_word: tag_word_t;
  hit: boolean;
  hit_way: way_t;
  match: array [entry_t] of boolean;
  matches: 0..ENTRIES;
  match_entry: entry_t;
  allocated: boolean;
  victim: way_t;
  entry: entry_t;
  buffer: buffer_t;
  found: boolean;
  written_valid: boolean;
  written_record: record_t;
  current: link_rec_t;
  finished: boolean;
begin
  old := bank;
  write_valid := false;
  undefine write_word;
  written_valid := false;
  undefine written_record;
  finished := false;

  -- returns of the beat at the last edge: its record, and after the last record the
  -- entry, its fill buffer and the entry credit
  bank.walked_valid := false;
  undefine bank.walked_record;
  if old.walked_valid then
    undefine bank.records[old.walked_record];
    bank.records[old.walked_record].used := false;
    bank.record_credits := bank.record_credits + 1;
  end;
  bank.release_valid := false;
  undefine bank.release_entry;
  undefine bank.release_buffer;
  if old.release_valid then
    undefine bank.entries[old.release_entry];
    bank.entries[old.release_entry].state := ENTRY_FREE;
    bank.entries[old.release_entry].pending := 0;
    bank.entry_credits := bank.entry_credits + 1;
    undefine bank.buffers[old.release_buffer];
    bank.buffers[old.release_buffer].state := BUFFER_FREE;
  end;

  -- stage D: data macro read of the hit way, or fill write
  switch old.d.kind
  case HIT:
    serve(old.d.lookup, old.data[old.d.way], false);
  case INSTALL:
    bank.data[old.d.way] := old.buffers[old.d.buffer].data;
  else
  end;
  undefine bank.d;
  bank.d.kind := NOTHING;

  -- link write of the oldest append, granted by the shared arbiter
  if grant & old.append_count > 0 then
    entry := old.append_queue[0].entry;
    if old.entries[entry].state = ENTRY_FREE then
      error "append to a free entry";
    end;
    if (old.walk.active & old.walk.entry = entry)
       | (old.release_valid & old.release_entry = entry) then
      error "append to a chain under walk";
    end;
    found := false;
    for r: record_t do
      if !found & !old.records[r].used then
        found := true;
        written_valid := true;
        written_record := r;
        bank.records[r].used := true;
        bank.records[r].lookup := old.append_queue[0].lookup;
        bank.records[r].last := old.entries[entry].empty;
        undefine bank.records[r].link;
        if !old.entries[entry].empty then
          bank.records[r].link := old.entries[entry].head;
        end;
        bank.entries[entry].head := r;
        bank.entries[entry].empty := false;
      end;
    end;
    if !found then
      error "link write found no free record although a credit was held";
    end;
    bank.entries[entry].pending := bank.entries[entry].pending - 1;
    bank.append_credits := bank.append_credits + 1;
    pop_append();
  end;

  -- stage C: tag word with the same-edge write bypass
  if old.c.kind != EMPTY then
    if old.bypass_valid & MUTANT != 1 then
      word := old.bypass_word;
    else
      word := old.c_read;
    end;
  end;

  -- stage C: lookup
  if old.c.kind = LOOKUP then
    hit := false;
    for w: way_t do
      if word.valid[w] & word.tag[w] = old.c.line then
        if hit then
          error "line present in two ways";
        end;
        hit := true;
        hit_way := w;
      end;
    end;

    if hit then
      write_valid := true;
      write_word := word;
      write_word.lru := other(hit_way);
      bank.d.kind := HIT;
      bank.d.lookup := old.c.lookup;
      bank.d.way := hit_way;
      bank.entry_credits := bank.entry_credits + 1;
      bank.append_credits := bank.append_credits + 1;
      bank.record_credits := bank.record_credits + 1;
    else
      bank.lookups[old.c.lookup].state := WAITING;

      -- entry search registered at T, masked with entries filled since, plus the allocation ahead
      matches := 0;
      for e: entry_t do
        match[e] := old.c_match[e] & (MUTANT = 2 | (old.entries[e].state != ENTRY_FREE
                     & (old.entries[e].state != FILLED | MUTANT = 5)));
        if MUTANT != 3 & old.d.kind = ALLOCATE then
          if old.d.entry = e & old.d.line = old.c.line then
            match[e] := true;
          end;
        end;
        if match[e] then
          matches := matches + 1;
          match_entry := e;
        end;
      end;

      if matches > 1 then
        error "two entries match one line";
      elsif matches = 1 then
        if old.entries[match_entry].state = ENTRY_FREE then
          error "merge into a free entry";
        end;
        push_append(match_entry, old.c.lookup);
        bank.entry_credits := bank.entry_credits + 1;
        bank.d.kind := MERGE;
        bank.d.lookup := old.c.lookup;
      else
        allocated := false;
        for e: entry_t do
          if !allocated & old.entries[e].state = ENTRY_FREE then
            allocated := true;
            bank.entries[e].state := WAIT_REQUEST;
            bank.entries[e].line := old.c.line;
            bank.entries[e].empty := true;
            bank.entries[e].pending := 0;
            undefine bank.entries[e].head;
            push_append(e, old.c.lookup);
            bank.d.kind := ALLOCATE;
            bank.d.lookup := old.c.lookup;
            bank.d.entry := e;
            bank.d.line := old.c.line;
          end;
        end;
        if !allocated then
          error "miss found no free entry although a credit was held";
        end;
      end;
    end;
  end;

  -- stage C: install, victim by LRU unless a way is invalid
  if old.c.kind = FILL then
    buffer := old.c.buffer;
    entry := old.buffers[buffer].entry;
    if old.buffers[buffer].state != INSTALLING | old.entries[entry].state != POPPED then
      error "install without a popped fill";
    end;
    if old.buffers[buffer].failed then
      bank.d.kind := ERROR_FILL;
    else
      for w: way_t do
        if word.valid[w] & word.tag[w] = old.entries[entry].line then
          error "line installed in two ways";
        end;
      end;
      victim := word.lru;
      for w: way_t do
        if !word.valid[WAYS-1-w] then
          victim := WAYS-1-w;
        end;
      end;
      write_valid := true;
      write_word := word;
      write_word.valid[victim] := true;
      write_word.tag[victim] := old.entries[entry].line;
      write_word.lru := other(victim);
      bank.d.kind := INSTALL;
      bank.d.way := victim;
      bank.d.buffer := buffer;
    end;
    bank.entries[entry].state := FILLED;
    bank.buffers[buffer].state := INSTALLED;
  end;

  -- tag write lands at this edge
  if write_valid then
    bank.tags := write_word;
  end;

  -- stage T to C: tag read and entry search
  bank.c := old.t;
  undefine bank.c_match;
  undefine bank.c_read;
  undefine bank.bypass_word;
  bank.bypass_valid := false;
  if old.t.kind != EMPTY then
    if write_valid then
      bank.bypass_valid := true;
      bank.bypass_word := write_word;
    else
      bank.c_read := bank.tags;
    end;
  end;
  if old.t.kind = LOOKUP then
    for e: entry_t do
      bank.c_match[e] := old.entries[e].state != ENTRY_FREE
        & (old.entries[e].state != FILLED | MUTANT = 5)
        & old.entries[e].line = old.t.line;
    end;
  end;

  -- new stage T: lookup with its credits, fill slot, or hole
  undefine bank.t;
  bank.t.kind := EMPTY;
  if slot = LOOKUP then
    bank.t.kind := LOOKUP;
    bank.t.lookup := old.next_lookup;
    bank.t.line := slot_line;
    bank.lookups[old.next_lookup].state := IN_PIPE;
    bank.lookups[old.next_lookup].line := slot_line;
    bank.next_lookup := old.next_lookup + 1;
    bank.entry_credits := bank.entry_credits - 1;
    bank.append_credits := bank.append_credits - 1;
    bank.record_credits := bank.record_credits - 1;
  elsif slot = FILL then
    found := false;
    for b: buffer_t do
      if !found & old.buffers[b].state = LOADED then
        found := true;
        bank.t.kind := FILL;
        bank.t.buffer := b;
        bank.buffers[b].state := INSTALLING;
      end;
    end;
  end;

  -- AR request of the lowest waiting entry
  found := false;
  for e: entry_t do
    if !found & old.entries[e].state = WAIT_REQUEST then
      found := true;
      bank.entries[e].state := REQUESTED;
    end;
  end;

  -- R beat pop into the lowest free fill buffer
  if beat != 0 then
    entry := (beat - 1) % ENTRIES;
    found := false;
    for b: buffer_t do
      if !found & old.buffers[b].state = BUFFER_FREE then
        found := true;
        bank.buffers[b].state := LOADED;
        bank.buffers[b].entry := entry;
        bank.buffers[b].data := old.entries[entry].line;
        bank.buffers[b].failed := beat > ENTRIES;
        bank.entries[entry].state := POPPED;
      end;
    end;
  end;

  -- walk: record read at the last edge gives a beat, its link is the next read address
  if old.walk.active & walk_step then
    current := old.records[old.walk.address];
    if !current.used then
      error "walk read a free record";
    end;
    entry := old.walk.entry;
    found := false;
    for b: buffer_t do
      if old.buffers[b].state = INSTALLED & old.buffers[b].entry = entry then
        found := true;
        buffer := b;
      end;
    end;
    if !found then
      error "walk without a fill buffer";
    end;
    serve(current.lookup, old.buffers[buffer].data, old.buffers[buffer].failed);
    bank.walked_valid := true;
    bank.walked_record := old.walk.address;
    if current.last then
      finished := true;
      undefine bank.walk;
      bank.walk.active := false;
      bank.release_valid := true;
      bank.release_entry := entry;
      bank.release_buffer := buffer;
    else
      bank.walk.address := current.link;
    end;
  end;

  -- walk start, back to back with the last record: a filled entry with no append
  -- pending, other than the entry under walk or being released
  if walk_start != 0 & (!old.walk.active | finished | MUTANT = 6) then
    entry := walk_start - 1;
    if old.entries[entry].state = FILLED & (old.entries[entry].pending = 0 | MUTANT = 4)
       & !(old.walk.active & old.walk.entry = entry & MUTANT != 8)
       & !(old.release_valid & old.release_entry = entry & MUTANT != 7) then
      if old.entries[entry].empty then
        error "walk of an empty chain";
      end;
      bank.walk.active := true;
      bank.walk.entry := entry;
      bank.walk.address := old.entries[entry].head;
    end;
  end;

  -- the link macro does not define a read of a record written at the same edge
  if bank.walk.active & written_valid then
    if bank.walk.address = written_record then
      error "link read and write of one record at the same edge";
    end;
  end;
end;

startstate "reset"
begin
  undefine bank;
  bank.t.kind := EMPTY;
  bank.c.kind := EMPTY;
  bank.bypass_valid := false;
  bank.d.kind := NOTHING;
  for w: way_t do
    bank.tags.valid[w] := false;
  end;
  bank.tags.lru := 0;
  for r: record_t do
    bank.records[r].used := false;
  end;
  for e: entry_t do
    bank.entries[e].state := ENTRY_FREE;
    bank.entries[e].pending := 0;
  end;
  for b: buffer_t do
    bank.buffers[b].state := BUFFER_FREE;
  end;
  bank.append_count := 0;
  bank.walk.active := false;
  bank.walked_valid := false;
  bank.release_valid := false;
  bank.entry_credits := ENTRIES;
  bank.append_credits := APPEND_DEPTH;
  bank.record_credits := RECORDS;
  for l: lookup_t do
    bank.lookups[l].state := NOT_ISSUED;
  end;
  bank.next_lookup := 0;
end;

-- Skip walk inputs that give the same edge as another choice: a step while idle, and a
-- start while a walk goes on and does not end at this edge.
function walk_inputs_differ(walk_step: boolean; walk_start: start_t): boolean;
begin
  if !bank.walk.active then
    return !walk_step;
  end;
  if walk_start = 0 | MUTANT = 6 then
    return true;
  end;
  return walk_step & (!bank.records[bank.walk.address].used
                      | bank.records[bank.walk.address].last);
end;

-- cycles, one per choice of inputs

ruleset x: line_t; beat: beat_t; grant: boolean; walk_step: boolean; walk_start: start_t do
  rule "cycle with lookup"
    walk_inputs_differ(walk_step, walk_start)
    & bank.next_lookup < LOOKUPS
    & bank.entry_credits > 0 & bank.append_credits > 0 & bank.record_credits > 0
    & (beat = 0 | bank.entries[(beat - 1) % ENTRIES].state = REQUESTED)
    & (beat <= ENTRIES | ERROR_RESPONSES)
  ==>
  var
    line: line_t;
  begin
    line := x;
    clock(LOOKUP, line, beat, grant, walk_step, walk_start);
  end;
endruleset;

ruleset beat: beat_t; grant: boolean; walk_step: boolean; walk_start: start_t do
  rule "cycle with fill"
    walk_inputs_differ(walk_step, walk_start)
    & (exists b: buffer_t do bank.buffers[b].state = LOADED end)
    & (beat = 0 | bank.entries[(beat - 1) % ENTRIES].state = REQUESTED)
    & (beat <= ENTRIES | ERROR_RESPONSES)
  ==>
  var
    x: line_t;
  begin
    undefine x;
    clock(FILL, x, beat, grant, walk_step, walk_start);
  end;

  rule "cycle with hole"
    walk_inputs_differ(walk_step, walk_start)
    & (beat = 0 | bank.entries[(beat - 1) % ENTRIES].state = REQUESTED)
    & (beat <= ENTRIES | ERROR_RESPONSES)
  ==>
  var
    x: line_t;
  begin
    undefine x;
    clock(EMPTY, x, beat, grant, walk_step, walk_start);
  end;
endruleset;

-- start a new round with the tags kept

rule "next round"
  quiescent()
==>
begin
  for l: lookup_t do
    undefine bank.lookups[l];
    bank.lookups[l].state := NOT_ISSUED;
  end;
  bank.next_lookup := 0;
end;

invariant "one unfilled entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & bank.entries[e].state != ENTRY_FREE & bank.entries[e].state != FILLED
     & bank.entries[f].state != ENTRY_FREE & bank.entries[f].state != FILLED)
    -> bank.entries[e].line != bank.entries[f].line
  end end;

invariant "no leak when every lane is served"
  (forall l: lookup_t do bank.lookups[l].state = SERVED end) -> drained();

liveness "quiescent state reachable"
  quiescent();
