-- Lookup and write stream through the front, the ways, the stash and the merge, cycle by cycle.

const
  WAYS: 2;                  -- 4 in the block, one bucket each here
  SLOTS: 2;
  STASH: 2;                 -- 16 in the block
  -- Stage 0 stands for the front's registers (edges 0 to 5) and stage 1 for the way
  -- pin and top request registers (edge 6). The access is at edge 7.
  TABLE_STAGE: 1;
  STASH_WRITE_STAGE: 1;
  STAGES: STASH_WRITE_STAGE + 1;
  TAGS: 4;

  -- Rules of the merge and of the management CPU
  WAY_PICKS_NEWER: true;
  STASH_PICKS_NEWER: true;
  MERGE_BY_VERSION: true;
  MAX_VERSION_GAP: 3;
  MOVE_OLDER_COPY: false;

type
  key_t: 0..1;              -- key 0 is moved by the CPU, key 1 sits in the last table slot
  version_t: 0..7;
  location_t: 0..WAYS * SLOTS - 1;      -- way x 2 + slot, or a stash index
  tag_t: 0..TAGS-1;

  entry_t: record
    valid: boolean;
    key: key_t;
    version: version_t;
    content: boolean;       -- stands for role, VLAN, policy and key-cache index
  end;

  kind_t: enum { IDLE, LOOKUP, TABLE_WRITE, TABLE_CLEAR, STASH_WRITE, STASH_CLEAR };

  candidate_t: record
    hit: boolean;
    version: version_t;
    content: boolean;
  end;

  slot_t: record
    kind: kind_t;
    location: location_t;
    entry: entry_t;
    fresh: boolean;         -- ADD of new content, as against the new copy of a MOVE
    tag: tag_t;
  end;

  opcode_t: enum { NONE, ADD, DELETE, MOVE, STASH_ADD, STASH_DELETE,
                   MOVE_TO_STASH, MOVE_FROM_STASH };

  command_t: record
    opcode: opcode_t;
    a: location_t;
    b: location_t;
    entry: entry_t;
    fresh: boolean;
  end;

var
  -- PIPELINE AND TABLES
  stage: array [0..STAGES-1] of slot_t;
  table: array [location_t] of entry_t;
  stash: array [0..STASH-1] of entry_t;

  -- STREAM-ORDER REFERENCE, updated when a write passes the table stage
  reference_table: array [location_t] of entry_t;
  reference_stash: array [0..STASH-1] of entry_t;
  reference_content: array [key_t] of boolean;

  -- MANAGEMENT CPU SHADOW AND ENGINE
  shadow_table: array [location_t] of entry_t;
  shadow_stash: array [0..STASH-1] of entry_t;
  shadow_content: array [key_t] of boolean;
  pending: command_t;
  move_second: boolean;

  -- ORDER
  next_tag: tag_t;
  expect_tag: tag_t;
  delivered: boolean;

function newer(a: version_t; b: version_t): boolean;
begin
  return (a + 8 - b) % 8 >= 1 & (a + 8 - b) % 8 <= 3;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.key;
  undefine e.version;
  undefine e.content;
end;

function holds(e: entry_t; k: key_t): boolean;
begin
  if !e.valid then return false; endif;
  return e.key = k;
end;

function copies(t: array [location_t] of entry_t; s: array [0..STASH-1] of entry_t;
                k: key_t): 0..WAYS * SLOTS + STASH;
var n: 0..WAYS * SLOTS + STASH;
begin
  n := 0;
  for l: location_t do if holds(t[l], k) then n := n + 1; endif; endfor;
  for i: 0..STASH-1 do if holds(s[i], k) then n := n + 1; endif; endfor;
  return n;
end;

-- Version of the shadow copy of k that does not hold the current content.
function other_version(k: key_t): version_t;
var v: version_t;
begin
  undefine v;
  for l: location_t do
    if holds(shadow_table[l], k) then
      if shadow_table[l].content != shadow_content[k] then v := shadow_table[l].version; endif;
    endif;
  endfor;
  for i: 0..STASH-1 do
    if holds(shadow_stash[i], k) then
      if shadow_stash[i].content != shadow_content[k] then v := shadow_stash[i].version; endif;
    endif;
  endfor;
  return v;
end;

function newest_version(k: key_t): version_t;
var v: version_t;
begin
  undefine v;
  for l: location_t do
    if holds(shadow_table[l], k) then
      if shadow_table[l].content = shadow_content[k] then v := shadow_table[l].version; endif;
    endif;
  endfor;
  for i: 0..STASH-1 do
    if holds(shadow_stash[i], k) then
      if shadow_stash[i].content = shadow_content[k] then v := shadow_stash[i].version; endif;
    endif;
  endfor;
  return v;
end;

-- The copy being moved must be the newest, and a second copy may only trail it by
-- at most MAX_VERSION_GAP after the move.
function may_move(e: entry_t; k: key_t): boolean;
begin
  if e.content != shadow_content[k] & !MOVE_OLDER_COPY then return false; endif;
  if copies(shadow_table, shadow_stash, k) = 1 then return true; endif;
  if e.content != shadow_content[k] then return true; endif;
  return (e.version + 1 + 8 - other_version(k)) % 8 <= MAX_VERSION_GAP;
end;

-- A delete leaves the newest copy in place while an older one exists.
function may_delete(e: entry_t; k: key_t): boolean;
begin
  if copies(shadow_table, shadow_stash, k) = 1 then return true; endif;
  return e.content != shadow_content[k];
end;

function add_entry(k: key_t): entry_t;
var e: entry_t;
begin
  e.valid := true;
  e.key := k;
  if copies(shadow_table, shadow_stash, k) = 0 then
    e.version := 0;
    e.content := false;
  else
    e.version := (newest_version(k) + 1) % 8;
    e.content := !shadow_content[k];
  endif;
  return e;
end;

function legal(opcode: opcode_t; k: key_t; a: location_t; b: location_t): boolean;
var n: 0..WAYS * SLOTS + STASH;
begin
  n := copies(shadow_table, shadow_stash, k);
  switch opcode
  case NONE:
    return a = 0 & b = 0;
  case ADD:
    return b = 0 & n < 2 & !shadow_table[a].valid;
  case STASH_ADD:
    return b = 0 & a < STASH & n < 2 & !shadow_stash[a].valid;
  case DELETE:
    return b = 0 & holds(shadow_table[a], k) & may_delete(shadow_table[a], k);
  case STASH_DELETE:
    if b != 0 | a >= STASH then return false; endif;
    return holds(shadow_stash[a], k) & may_delete(shadow_stash[a], k);
  case MOVE:
    return a != b & holds(shadow_table[a], k) & !shadow_table[b].valid
           & may_move(shadow_table[a], k);
  case MOVE_TO_STASH:
    if b >= STASH then return false; endif;
    return holds(shadow_table[a], k) & !shadow_stash[b].valid & may_move(shadow_table[a], k);
  case MOVE_FROM_STASH:
    if a >= STASH then return false; endif;
    return holds(shadow_stash[a], k) & !shadow_table[b].valid & may_move(shadow_stash[a], k);
  endswitch;
end;

-- WAY READ
function read_way(w: 0..WAYS-1; k: key_t): candidate_t;
var c: candidate_t; s0: entry_t; s1: entry_t; hit0: boolean; hit1: boolean;
begin
  s0 := table[w * SLOTS];
  s1 := table[w * SLOTS + 1];
  hit0 := holds(s0, k);
  hit1 := holds(s1, k);
  c.hit := hit0 | hit1;
  if hit1 & !hit0 then
    c.version := s1.version; c.content := s1.content;
  elsif hit0 & hit1 & WAY_PICKS_NEWER & newer(s1.version, s0.version) then
    c.version := s1.version; c.content := s1.content;
  elsif hit0 then
    c.version := s0.version; c.content := s0.content;
  else
    undefine c.version; undefine c.content;
  endif;
  return c;
end;

-- STASH COMPARE
function read_stash(k: key_t): candidate_t;
var c: candidate_t;
begin
  c.hit := false;
  undefine c.version;
  undefine c.content;
  for i: 0..STASH-1 do
    if holds(stash[i], k) then
      if !c.hit then
        c.hit := true; c.version := stash[i].version; c.content := stash[i].content;
      elsif STASH_PICKS_NEWER & newer(stash[i].version, c.version) then
        c.version := stash[i].version; c.content := stash[i].content;
      endif;
    endif;
  endfor;
  return c;
end;

-- MERGE
function merge(way: array [0..WAYS-1] of candidate_t; stash_hit: candidate_t): candidate_t;
var c: candidate_t;
begin
  c.hit := false;
  undefine c.version;
  undefine c.content;
  for w: 0..WAYS-1 do
    if way[w].hit then
      if !c.hit then
        c := way[w];
      elsif MERGE_BY_VERSION & newer(way[w].version, c.version) then
        c := way[w];
      endif;
    endif;
  endfor;
  if stash_hit.hit then
    if !c.hit then
      c := stash_hit;
    elsif MERGE_BY_VERSION & newer(stash_hit.version, c.version) then
      c := stash_hit;
    endif;
  endif;
  return c;
end;

procedure apply(var t: array [location_t] of entry_t; var s: array [0..STASH-1] of entry_t;
                x: slot_t; do_table: boolean; do_stash: boolean);
begin
  if do_table & x.kind = TABLE_WRITE then t[x.location] := x.entry; endif;
  if do_table & x.kind = TABLE_CLEAR then clear_entry(t[x.location]); endif;
  if do_stash & x.kind = STASH_WRITE then s[x.location] := x.entry; endif;
  if do_stash & x.kind = STASH_CLEAR then clear_entry(s[x.location]); endif;
end;

procedure empty_slot(var x: slot_t);
begin
  undefine x;
  x.kind := LOOKUP;
end;

startstate "tables cleared after init"
begin
  for i: 0..STAGES-1 do
    undefine stage[i];
    stage[i].kind := IDLE;
  endfor;
  for l: location_t do
    clear_entry(table[l]);
  endfor;
  table[WAYS * SLOTS - 1].valid := true;
  table[WAYS * SLOTS - 1].key := 1;
  table[WAYS * SLOTS - 1].version := 0;
  table[WAYS * SLOTS - 1].content := false;
  reference_table := table;
  shadow_table := table;
  for i: 0..STASH-1 do
    clear_entry(stash[i]);
    clear_entry(reference_stash[i]);
    clear_entry(shadow_stash[i]);
  endfor;
  undefine reference_content;
  undefine shadow_content;
  reference_content[1] := false;
  shadow_content[1] := false;
  undefine pending;
  pending.opcode := NONE;
  move_second := false;
  next_tag := 0;
  expect_tag := 0;
  delivered := false;
end;

ruleset inject: boolean do
rule "clock edge"
  (move_second -> inject)
  & (inject -> pending.opcode != NONE)
==>
var
  entering: slot_t;
  x: slot_t;
  ways: array [0..WAYS-1] of candidate_t;
  stash_hit: candidate_t;
  r: candidate_t;
  finished: boolean;
begin
  -- ACCESS, MERGE AND CHECK
  -- Nothing after the access reads a table or the stash, so the merge and its check
  -- are done here, and the stages up to the output register are left out.
  x := stage[TABLE_STAGE];
  delivered := x.kind = LOOKUP;
  if x.kind = LOOKUP then
    assert x.tag = expect_tag "lookup out of order";
    expect_tag := (expect_tag + 1) % TAGS;
    for key: key_t do
      for w: 0..WAYS-1 do
        ways[w] := read_way(w, key);
      endfor;
      stash_hit := read_stash(key);
      r := merge(ways, stash_hit);
      if copies(reference_table, reference_stash, key) > 0 then
        assert r.hit "lookup misses a key that the table holds";
        assert r.content = reference_content[key] "lookup returns an old copy";
      else
        assert !r.hit "lookup hits a key that the table no longer holds";
      endif;
      cover ways[0].hit & ways[1].hit "hits in two ways";
      cover r.hit & stash_hit.hit & (ways[0].hit | ways[1].hit) "hits in a way and the stash";
      cover r.hit & r.version = 0 "hit on a version that wrapped to 0";
    endfor;
  endif;

  -- WRITES
  -- The reference takes every write at the table stage, the point of the stream at
  -- which a lookup reads.
  x := stage[TABLE_STAGE];
  apply(reference_table, reference_stash, x, true, true);
  if x.kind = TABLE_WRITE | x.kind = STASH_WRITE then
    if x.fresh then reference_content[x.entry.key] := x.entry.content; endif;
  endif;
  for key: key_t do
    if copies(reference_table, reference_stash, key) = 0 then
      undefine reference_content[key];
    endif;
  endfor;
  apply(table, stash, stage[TABLE_STAGE], true, false);
  apply(table, stash, stage[STASH_WRITE_STAGE], false, true);

  -- SHIFT
  for i := STAGES-1 to 1 by -1 do
    stage[i] := stage[i-1];
  endfor;

  -- ENGINE SLOT OR LOOKUP
  empty_slot(entering);
  finished := false;
  if inject then
    switch pending.opcode
    case ADD:
      entering.kind := TABLE_WRITE; entering.location := pending.a;
      entering.entry := pending.entry; entering.fresh := pending.fresh;
      finished := true;
    case STASH_ADD:
      entering.kind := STASH_WRITE; entering.location := pending.a;
      entering.entry := pending.entry; entering.fresh := pending.fresh;
      finished := true;
    case DELETE:
      entering.kind := TABLE_CLEAR; entering.location := pending.a;
      finished := true;
    case STASH_DELETE:
      entering.kind := STASH_CLEAR; entering.location := pending.a;
      finished := true;
    case MOVE, MOVE_FROM_STASH:
      if !move_second then
        entering.kind := TABLE_WRITE; entering.location := pending.b;
        entering.entry := pending.entry; entering.fresh := false;
      elsif pending.opcode = MOVE then
        entering.kind := TABLE_CLEAR; entering.location := pending.a;
        finished := true;
      else
        entering.kind := STASH_CLEAR; entering.location := pending.a;
        finished := true;
      endif;
    case MOVE_TO_STASH:
      if !move_second then
        entering.kind := STASH_WRITE; entering.location := pending.b;
        entering.entry := pending.entry; entering.fresh := false;
      else
        entering.kind := TABLE_CLEAR; entering.location := pending.a;
        finished := true;
      endif;
    endswitch;
    move_second := !finished;
    if finished then
      undefine pending;
      pending.opcode := NONE;
    endif;
  else
    entering.tag := next_tag;
    next_tag := (next_tag + 1) % TAGS;
  endif;
  stage[0] := entering;
end;
endruleset;

-- The CPU sends a command whenever the engine is free. Its shadow changes at once,
-- ahead of the stream.
ruleset opcode: opcode_t; a: location_t; b: location_t do
rule "command from the CPU"
  pending.opcode = NONE & opcode != NONE & legal(opcode, 0, a, b)
==>
var
  e: entry_t;
  k: key_t;
begin
  k := 0;
  pending.opcode := opcode;
  pending.a := a;
  pending.b := b;
  pending.fresh := false;
  switch opcode
  case ADD:
    e := add_entry(k);
    pending.entry := e;
    pending.fresh := true;
    shadow_table[a] := e;
    shadow_content[k] := e.content;
  case STASH_ADD:
    e := add_entry(k);
    pending.entry := e;
    pending.fresh := true;
    shadow_stash[a] := e;
    shadow_content[k] := e.content;
  case DELETE:
    undefine pending.entry;
    clear_entry(shadow_table[a]);
    undefine pending.b;
  case STASH_DELETE:
    undefine pending.entry;
    clear_entry(shadow_stash[a]);
    undefine pending.b;
  case MOVE:
    e := shadow_table[a];
    e.version := (e.version + 1) % 8;
    pending.entry := e;
    shadow_table[b] := e;
    clear_entry(shadow_table[a]);
  case MOVE_TO_STASH:
    e := shadow_table[a];
    e.version := (e.version + 1) % 8;
    pending.entry := e;
    shadow_stash[b] := e;
    clear_entry(shadow_table[a]);
  case MOVE_FROM_STASH:
    e := shadow_stash[a];
    e.version := (e.version + 1) % 8;
    pending.entry := e;
    shadow_table[b] := e;
    clear_entry(shadow_stash[a]);
  endswitch;
  if copies(shadow_table, shadow_stash, k) = 0 then
    undefine shadow_content[k];
  endif;
end;
endruleset;

-- CHECKS
liveness "descriptors keep leaving"
  delivered;

liveness "the engine finishes every command"
  pending.opcode = NONE;
