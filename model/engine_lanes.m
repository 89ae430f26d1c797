-- ============================================================================
-- engine_lanes.m : bucket store lanes, write queues and forwarding
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  LANES        : 2;     -- banks, one bucket each (8)
  SLOTS        : 3;     -- entries per bank (512)
  DEPTH        : 2;     -- write queue entries per lane (4)
  TAGS         : 2;
  OPS          : 5;     -- operations in one run
  FLIPS        : 1;     -- single-bit errors in the bank words, per run

-- ---------------------------------------------------------------- mechanisms
-- Each switch removes one mechanism of the bucket store, and the model must
-- fail with any one of them set to false. SCRUB_COMPARE and SCRUB_EMPTY are
-- the exception, because each alone keeps a stale word from the scrub, so
-- only both set to false must fail.
  FORWARD_RELINK   : true;  -- a queued relink is forwarded to a walk
  FORWARD_LINK     : true;  -- an insert's tail link is forwarded to a walk
  FORWARD_LEAVING  : true;  -- the write leaving the queue is forwarded too
  INSERT_WAIT      : true;  -- an insert waits for earlier walks in its lane
  INSERT_CHOICE    : true;  -- and for their choice to be queued
  RELEASE_AT_WRITE : true;  -- a removed slot is freed when its entry leaves
  SCRUB_COMPARE    : true;  -- a scrub read meeting a queued write is dropped
  SCRUB_EMPTY      : true;  -- the scrub reads only with an empty write queue
  SCRUB_COMMAND    : true;  -- a command drops a scrub read not yet written back

type
  label_t   : 0..OPS-1;
  count_t   : 0..OPS;
  partner_t : 0..OPS;               -- OPS is no partner
  lane_t    : 0..LANES-1;
  source_t  : 0..LANES;             -- LANES is any-source
  tag_t     : 0..TAGS;              -- TAGS is any-tag
  slot_t    : 0..SLOTS-1;
  link_t    : 0..SLOTS;             -- SLOTS is no entry
  fill_t    : 0..SLOTS;
  depth_t   : 0..DEPTH;
  position_t : 0..DEPTH-1;
  kind_t    : enum { HDR, RCV };
  write_t   : enum { NEW, LINK, RELINK, FIX, RELEASE };
  ghost_t   : enum { FREE, LIVE, TAKEN };
  command_t : enum { NONE, INSERT, REMOVE };

  op_t : record
    kind   : kind_t;
    source : source_t;
    tag    : tag_t;
  end;

  -- label stands for comm, src, tag and stamp, which are fixed per header
  word_t : record
    label : label_t;
    next  : link_t;
  end;

  entry_t : record
    kind    : write_t;
    slot    : link_t;               -- bank write, SLOTS for none
    word    : word_t;
    release : link_t;               -- slot freed when the entry leaves
  end;

  walk_t : record
    start      : boolean;           -- head read in this cycle
    done       : boolean;           -- lane result registered
    read       : link_t;            -- slot whose word arrives in this cycle
    data       : word_t;
    data_flip  : boolean;
    check      : link_t;            -- slot whose syndrome is checked
    check_word : word_t;
    check_flip : boolean;
    check_last : boolean;
    position   : fill_t;
    pred       : link_t;
    pred_word  : word_t;
    found      : link_t;
    found_word : word_t;
    found_pred : link_t;
    found_pred_word : word_t;
    successor_stamp : label_t;
  end;

  scrub_t : record
    stage : 0..2;                   -- 1 word arrives, 2 syndrome checked
    slot  : slot_t;
    word  : word_t;
    drop  : boolean;
    stale : boolean;                -- RAM word was not the slot's own word
  end;

  lane_rec_t : record
    ram        : array [slot_t] of word_t;
    flipped    : link_t;            -- RAM word holding a single-bit error
    ghost      : array [slot_t] of ghost_t;
    owner      : array [slot_t] of label_t;
    count      : fill_t;
    head       : link_t;
    tail       : link_t;
    head_stamp : label_t;
    tail_image : label_t;
    free       : array [slot_t] of slot_t;   -- free[free_n - 1] is the free head
    free_n     : fill_t;
    queue      : array [position_t] of entry_t;
    queued     : depth_t;
    command    : command_t;         -- registered, taken in the next cycle
    insert_label : label_t;
    walking    : boolean;           -- from the key to the queued choice
    walk       : walk_t;
    scrub      : scrub_t;
  end;

var
  -- operations
  arrived      : count_t;
  fields       : array [label_t] of op_t;
  tags_used    : 0..TAGS;
  sources_used : 0..LANES;

  -- linear-list model
  ref_unexp    : array [label_t] of label_t;
  ref_unexp_n  : count_t;
  expected     : array [label_t] of partner_t;
  receives     : count_t;
  answered     : count_t;

  -- store control
  pending      : boolean;           -- command presented and not taken
  pending_op   : label_t;
  matching     : boolean;           -- walk running or its choice not queued
  match_op     : label_t;
  resolving    : boolean;
  resolve_in   : 0..3;
  lanes        : array [lane_t] of lane_rec_t;

  flips        : 0..FLIPS;
  moved        : boolean;

-- ---------------------------------------------------------------- matching rule
function satisfies(h : label_t; r : label_t) : boolean;
begin
  return (fields[r].source = LANES | fields[r].source = fields[h].source)
       & (fields[r].tag = TAGS | fields[r].tag = fields[h].tag);
end;

function uses(r : label_t; b : lane_t) : boolean;
begin
  return fields[r].source = LANES | fields[r].source = b;
end;

-- ---------------------------------------------------------------- linear-list model
procedure reference(l : label_t);
var found : boolean;
begin
  found := false;
  if fields[l].kind = HDR then
    ref_unexp[ref_unexp_n] := l;
    ref_unexp_n := ref_unexp_n + 1;
    return;
  end;

  receives := receives + 1;
  expected[l] := OPS;
  for i : label_t do
    if !found & i < ref_unexp_n then
      if satisfies(ref_unexp[i], l) then
        found := true;
        expected[l] := ref_unexp[i];
      end;
    end;
    if found & i + 1 < ref_unexp_n then
      ref_unexp[i] := ref_unexp[i + 1];
    end;
  end;
  if found then
    ref_unexp_n := ref_unexp_n - 1;
    undefine ref_unexp[ref_unexp_n];
  end;
end;

function reference_fill(b : lane_t) : count_t;
var n : count_t;
begin
  n := 0;
  for i : label_t do
    if i < ref_unexp_n then
      if fields[ref_unexp[i]].source = b then n := n + 1; end;
    end;
  end;
  return n;
end;

-- ---------------------------------------------------------------- bank view
-- Queue position of the newest write to a slot, DEPTH for none
function newest(b : lane_t; s : slot_t) : depth_t;
var n : depth_t;
begin
  n := DEPTH;
  for i : position_t do
    if i < lanes[b].queued then
      if lanes[b].queue[i].slot = s then n := i; end;
    end;
  end;
  return n;
end;

-- The word that the slot holds once every queued write has left
function current(b : lane_t; s : slot_t) : word_t;
var n : depth_t;
begin
  n := newest(b, s);
  if n = DEPTH then return lanes[b].ram[s]; end;
  return lanes[b].queue[n].word;
end;

function same(x : word_t; y : word_t) : boolean;
begin
  if isundefined(x.label) | isundefined(y.label) then
    return isundefined(x.label) & isundefined(y.label);
  end;
  return x.label = y.label & x.next = y.next;
end;

function forwarded(kind : write_t; position : position_t) : boolean;
begin
  return (position > 0 | FORWARD_LEAVING)
       & (kind != RELINK | FORWARD_RELINK)
       & (kind != LINK | FORWARD_LINK);
end;

-- ---------------------------------------------------------------- write queue
procedure stage_entry(var staged : array [0..3] of entry_t; var n : 0..4;
                      kind : write_t; slot : link_t; word : word_t; release : link_t);
begin
  staged[n].kind := kind;
  staged[n].slot := slot;
  if slot = SLOTS then
    undefine staged[n].word;
  else
    staged[n].word := word;
  end;
  staged[n].release := release;
  n := n + 1;
  moved := true;
end;

procedure release(b : lane_t; s : slot_t);
begin
  assert lanes[b].ghost[s] = TAKEN "release of a slot that was not taken";
  lanes[b].ghost[s] := FREE;
  undefine lanes[b].owner[s];
  lanes[b].free[lanes[b].free_n] := s;
  lanes[b].free_n := lanes[b].free_n + 1;
end;

-- The oldest entry is written, and a slot that it unlinks goes back to
-- the free chain in the same cycle.
procedure leave(b : lane_t; flip : boolean);
var e : entry_t;
begin
  if lanes[b].queued = 0 then return; end;
  e := lanes[b].queue[0];
  for i : position_t do
    if i + 1 < lanes[b].queued then
      lanes[b].queue[i] := lanes[b].queue[i + 1];
    end;
  end;
  lanes[b].queued := lanes[b].queued - 1;
  undefine lanes[b].queue[lanes[b].queued];

  if e.slot != SLOTS then
    lanes[b].ram[e.slot] := e.word;
    if flip then
      lanes[b].flipped := e.slot;
      flips := flips + 1;
    elsif lanes[b].flipped = e.slot then
      lanes[b].flipped := SLOTS;
    end;
  end;
  if e.release != SLOTS then
    release(b, e.release);
  end;
  moved := true;
end;

-- ---------------------------------------------------------------- walk
-- One read of the walk loop. The forwarding compare is made in the cycle of
-- the address, and the RAM gives the old word when a write to the same slot
-- leaves in that cycle.
procedure walk_read(b : lane_t; s : slot_t);
var n : depth_t;
var word : word_t;
var last : depth_t;
begin
  n := DEPTH;
  for i : position_t do
    if i < lanes[b].queued then
      if lanes[b].queue[i].slot = s & forwarded(lanes[b].queue[i].kind, i) then
        n := i;
      end;
    end;
  end;
  if n != DEPTH then
    word := lanes[b].queue[n].word;
    lanes[b].walk.data_flip := false;
    if n = 0 then
      cover "walk takes the word leaving the queue" true;
    else
      cover "walk takes a queued word" true;
    end;
    if lanes[b].queue[n].kind = RELINK then cover "walk takes a queued relink" true; end;
    if lanes[b].queue[n].kind = LINK then cover "walk takes a queued tail link" true; end;
  else
    word := lanes[b].ram[s];
    lanes[b].walk.data_flip := lanes[b].flipped = s;
  end;

  -- read checks
  assert lanes[b].ghost[s] = LIVE "walk reached a slot that holds no live entry";
  last := newest(b, s);
  if !same(word, current(b, s)) then
    if last = DEPTH then error "walk read a stale word"; end;
    switch lanes[b].queue[last].kind
    case NEW:
      error "walk read the slot of a new entry before its word was written";
    case LINK:
      error "walk read an old tail without its new link";
    case RELINK:
      error "walk read a predecessor without its relink";
    else
      error "walk read a stale word";
    end;
  end;

  lanes[b].walk.read := s;
  lanes[b].walk.data := word;
end;

procedure walk_restart(b : lane_t);
begin
  undefine lanes[b].walk;
  lanes[b].walk.start := true;
  lanes[b].walk.done := false;
  lanes[b].walk.read := SLOTS;
  lanes[b].walk.check := SLOTS;
  lanes[b].walk.position := 0;
  lanes[b].walk.pred := SLOTS;
  lanes[b].walk.found := SLOTS;
end;

-- Syndrome stage, compare stage and address stage of one lane's walk
procedure walk_cycle(b : lane_t; var staged : array [0..3] of entry_t; var n : 0..4);
var word : word_t;
var address : link_t;
var r : label_t;
begin
  r := match_op;
  address := SLOTS;
  moved := true;

  -- syndrome
  if lanes[b].walk.check != SLOTS then
    if lanes[b].walk.check_flip then
      cover "walk corrects a word and starts again" true;
      stage_entry(staged, n, FIX, lanes[b].walk.check, lanes[b].walk.check_word, SLOTS);
      walk_restart(b);
      return;
    end;
    if lanes[b].walk.check_last then
      -- the word read after a match is the successor
      if lanes[b].walk.found != SLOTS & lanes[b].walk.read != SLOTS then
        lanes[b].walk.successor_stamp := lanes[b].walk.data.label;
      end;
      lanes[b].walk.done := true;
      lanes[b].walk.read := SLOTS;
      undefine lanes[b].walk.data;
      undefine lanes[b].walk.data_flip;
      lanes[b].walk.check := SLOTS;
      undefine lanes[b].walk.check_word;
      undefine lanes[b].walk.check_flip;
      undefine lanes[b].walk.check_last;
      return;
    end;
  end;

  -- compare on the word as read
  if lanes[b].walk.read != SLOTS then
    word := lanes[b].walk.data;
    lanes[b].walk.position := lanes[b].walk.position + 1;
    lanes[b].walk.check := lanes[b].walk.read;
    lanes[b].walk.check_word := word;
    lanes[b].walk.check_flip := lanes[b].walk.data_flip;
    if satisfies(word.label, r) then
      lanes[b].walk.found := lanes[b].walk.read;
      lanes[b].walk.found_word := word;
      lanes[b].walk.found_pred := lanes[b].walk.pred;
      if lanes[b].walk.pred != SLOTS then
        lanes[b].walk.found_pred_word := lanes[b].walk.pred_word;
      end;
      lanes[b].walk.check_last := true;
      address := word.next;
    else
      lanes[b].walk.pred := lanes[b].walk.read;
      lanes[b].walk.pred_word := word;
      lanes[b].walk.check_last := word.next = SLOTS
                                | lanes[b].walk.position = lanes[b].count;
      if !lanes[b].walk.check_last then address := word.next; end;
    end;
  else
    lanes[b].walk.check := SLOTS;
    undefine lanes[b].walk.check_word;
    undefine lanes[b].walk.check_flip;
    undefine lanes[b].walk.check_last;
  end;

  -- address
  if lanes[b].walk.start then
    lanes[b].walk.start := false;
    if lanes[b].count = 0 then
      lanes[b].walk.done := true;
      return;
    end;
    address := lanes[b].head;
  end;
  if address != SLOTS then
    walk_read(b, address);
  else
    lanes[b].walk.read := SLOTS;
    undefine lanes[b].walk.data;
    undefine lanes[b].walk.data_flip;
  end;
end;

-- ---------------------------------------------------------------- scrub
function acting(b : lane_t) : boolean;
begin
  if lanes[b].command != NONE then return true; end;
  if lanes[b].walking then return lanes[b].walk.start; end;
  return false;
end;

function scrub_idle(b : lane_t) : boolean;
begin
  if acting(b) then return false; end;
  if lanes[b].walking then
    if !lanes[b].walk.done then return false; end;
  end;
  return lanes[b].queued = 0 | !SCRUB_EMPTY;
end;

-- Only a read of the word with the single-bit error can write anything
-- back, so the sweep is reduced to that read, made in any idle cycle.
procedure scrub_cycle(b : lane_t; go : boolean; command : boolean;
                      var staged : array [0..3] of entry_t; var n : 0..4);
var s : slot_t;
var hit : boolean;
begin
  if lanes[b].scrub.stage != 0 & command & SCRUB_COMMAND then
    if !lanes[b].scrub.drop then cover "scrub read dropped at a command" true; end;
    lanes[b].scrub.drop := true;
  end;

  if lanes[b].scrub.stage = 2 then
    if !lanes[b].scrub.drop then
      if lanes[b].scrub.stale then
        error "scrub wrote back a word that a queued write replaces";
      end;
      if !same(lanes[b].scrub.word, current(b, lanes[b].scrub.slot)) then
        error "scrub wrote back over a write queued after its read";
      end;
      cover "scrub writes back a corrected word" true;
      stage_entry(staged, n, FIX, lanes[b].scrub.slot, lanes[b].scrub.word, SLOTS);
    end;
    undefine lanes[b].scrub;
    lanes[b].scrub.stage := 0;
  elsif lanes[b].scrub.stage = 1 then
    lanes[b].scrub.stage := 2;
  elsif go & scrub_idle(b) & lanes[b].flipped != SLOTS then
    s := lanes[b].flipped;
    if lanes[b].ghost[s] = LIVE then
      hit := false;
      for i : position_t do
        if i < lanes[b].queued then
          if lanes[b].queue[i].slot = s then hit := true; end;
        end;
      end;
      lanes[b].scrub.stage := 1;
      lanes[b].scrub.slot := s;
      lanes[b].scrub.word := lanes[b].ram[s];
      lanes[b].scrub.drop := hit & SCRUB_COMPARE;
      lanes[b].scrub.stale := !same(lanes[b].ram[s], current(b, s));
    end;
  end;
end;

-- ---------------------------------------------------------------- lane commands
procedure insert(b : lane_t; var staged : array [0..3] of entry_t; var n : 0..4);
var h : label_t;
var s : slot_t;
var word : word_t;
begin
  h := lanes[b].insert_label;
  assert lanes[b].free_n > 0 "insert with an empty free chain";
  lanes[b].free_n := lanes[b].free_n - 1;
  s := lanes[b].free[lanes[b].free_n];
  undefine lanes[b].free[lanes[b].free_n];
  assert lanes[b].ghost[s] = FREE "insert into a slot that is not free";
  lanes[b].ghost[s] := LIVE;
  lanes[b].owner[s] := h;

  word.label := h;
  word.next := SLOTS;
  stage_entry(staged, n, NEW, s, word, SLOTS);
  if lanes[b].count > 0 then
    word.label := lanes[b].tail_image;
    word.next := s;
    stage_entry(staged, n, LINK, lanes[b].tail, word, SLOTS);
  else
    lanes[b].head := s;
    lanes[b].head_stamp := h;
  end;
  lanes[b].tail := s;
  lanes[b].tail_image := h;
  lanes[b].count := lanes[b].count + 1;
  undefine lanes[b].insert_label;
end;

procedure remove(b : lane_t; var staged : array [0..3] of entry_t; var n : 0..4);
var x : slot_t;
var pred : link_t;
var word : word_t;
var freed : link_t;
begin
  x := lanes[b].walk.found;
  pred := lanes[b].walk.found_pred;
  assert lanes[b].ghost[x] = LIVE "header taken twice";
  lanes[b].ghost[x] := TAKEN;
  freed := (RELEASE_AT_WRITE ? x : SLOTS);

  if pred = SLOTS then
    assert lanes[b].head = x "head removal of an entry that is not the head";
    cover "head removal" true;
    lanes[b].head := lanes[b].walk.found_word.next;
    if lanes[b].head = SLOTS then
      undefine lanes[b].head_stamp;
    else
      cover "head removal takes the successor's stamp" true;
      lanes[b].head_stamp := lanes[b].walk.successor_stamp;
    end;
    undefine word;
    stage_entry(staged, n, RELEASE, SLOTS, word, freed);
  else
    word := lanes[b].walk.found_pred_word;
    word.next := lanes[b].walk.found_word.next;
    stage_entry(staged, n, RELINK, pred, word, freed);
  end;

  if lanes[b].tail = x then
    lanes[b].tail := pred;
    if pred = SLOTS then
      undefine lanes[b].tail_image;
    else
      lanes[b].tail_image := lanes[b].walk.found_pred_word.label;
    end;
  end;
  lanes[b].count := lanes[b].count - 1;
  if !RELEASE_AT_WRITE then release(b, x); end;

  lanes[b].walking := false;
  undefine lanes[b].walk;
  matching := false;
  undefine match_op;
end;

procedure lane_cycle(b : lane_t; flip : boolean; scrub_go : boolean);
var staged : array [0..3] of entry_t;
var n : 0..4;
var command : boolean;
begin
  n := 0;
  undefine staged;
  command := acting(b);

  scrub_cycle(b, scrub_go, command, staged, n);
  if lanes[b].walking then
    if !lanes[b].walk.done then walk_cycle(b, staged, n); end;
  end;
  leave(b, flip);

  switch lanes[b].command
  case INSERT:
    insert(b, staged, n);
    moved := true;
  case REMOVE:
    remove(b, staged, n);
    moved := true;
  else
  end;
  lanes[b].command := NONE;

  for i := 0 to 3 do
    if i < n then
      assert lanes[b].queued < DEPTH "write queue overflow";
      lanes[b].queue[lanes[b].queued] := staged[i];
      lanes[b].queued := lanes[b].queued + 1;
    end;
  end;
  if lanes[b].queued = DEPTH then cover "write queue full" true; end;
end;

-- ---------------------------------------------------------------- store control
function all_done(r : label_t) : boolean;
begin
  for b : lane_t do
    if uses(r, b) & !lanes[b].walk.done then return false; end;
  end;
  return true;
end;

-- The oldest match over the lanes is chosen, its lane gets the removal,
-- and the other lanes of the walk are free at once.
procedure resolve();
var r : label_t;
var best : 0..LANES;
begin
  r := match_op;
  best := LANES;
  for b : lane_t do
    if uses(r, b) then
      if lanes[b].walk.found != SLOTS then
        if best = LANES then
          best := b;
        elsif lanes[b].walk.found_word.label < lanes[best].walk.found_word.label then
          best := b;
        end;
      end;
    end;
  end;
  if best != LANES then
    if lanes[best].command != NONE then return; end;
  end;

  if best = LANES then
    assert expected[r] = OPS "result differs from the linear-list model";
  else
    assert expected[r] = lanes[best].walk.found_word.label
      "result differs from the linear-list model";
  end;
  answered := answered + 1;
  resolving := false;
  undefine resolve_in;
  moved := true;

  for b : lane_t do
    if uses(r, b) & b != best then
      lanes[b].walking := false;
      undefine lanes[b].walk;
    end;
  end;
  if best = LANES then
    matching := false;
    undefine match_op;
  else
    lanes[best].command := REMOVE;
  end;
end;

function insert_may_start(b : lane_t) : boolean;
var room : depth_t;
var need : 1..2;
begin
  if lanes[b].command != NONE then return false; end;
  if INSERT_WAIT & matching & lanes[b].walking then
    if INSERT_CHOICE | !lanes[b].walk.done then return false; end;
  end;
  if lanes[b].free_n = 0 then
    cover "insert held for a released slot" true;
    return false;
  end;
  need := (lanes[b].count > 0 ? 2 : 1);
  room := DEPTH - (lanes[b].queued > 0 ? lanes[b].queued - 1 : 0);
  if need > room then
    cover "insert held for room in the write queue" true;
    return false;
  end;
  return true;
end;

-- A command is taken in the first cycle that the rules allow. The bucket
-- side may present it later, which covers every slower store. A walk starts
-- when the choice of the walk before it is queued, which the lane of a
-- removal marks by clearing matching.
procedure take();
var l : label_t;
var b : lane_t;
begin
  l := pending_op;
  if fields[l].kind = RCV then
    if matching then return; end;
    for c : lane_t do
      if uses(l, c) & lanes[c].command != NONE then return; end;
    end;
    matching := true;
    match_op := l;
    resolving := false;
    for c : lane_t do
      if uses(l, c) then
        lanes[c].walking := true;
        walk_restart(c);
      end;
    end;
  else
    b := fields[l].source;
    if !insert_may_start(b) then return; end;
    if matching then cover "insert taken while a walk runs" true; end;
    lanes[b].command := INSERT;
    lanes[b].insert_label := l;
  end;
  pending := false;
  undefine pending_op;
  moved := true;
end;

function removal_sent() : boolean;
begin
  for b : lane_t do
    if lanes[b].command = REMOVE then return true; end;
  end;
  return false;
end;

procedure store_cycle();
begin
  if matching & !resolving & !removal_sent() then
    if all_done(match_op) then
      resolving := true;
      resolve_in := (fields[match_op].source = LANES ? 3 : 1);
      moved := true;
    end;
  elsif resolving then
    if resolve_in > 0 then
      resolve_in := resolve_in - 1;
      moved := true;
    end;
    if resolve_in = 0 then resolve(); end;
  end;

  if pending then take(); end;
end;

-- ---------------------------------------------------------------- arrival
-- Tags and sources are interchangeable, so an operation uses a new tag or
-- source only if it is the lowest one not yet used.
function arrival_allowed(kind : kind_t; source : source_t; tag : tag_t) : boolean;
begin
  if arrived = OPS | pending then return false; end;
  if kind = HDR & (source = LANES | tag = TAGS) then return false; end;
  if tag < TAGS & tag > tags_used then return false; end;
  if source < LANES & source > sources_used then return false; end;
  if kind = HDR then
    if reference_fill(source) = SLOTS then return false; end;
  end;
  return true;
end;

procedure arrive(kind : kind_t; source : source_t; tag : tag_t);
var l : label_t;
begin
  l := arrived;
  fields[l].kind := kind;
  fields[l].source := source;
  fields[l].tag := tag;
  if tag < TAGS & tag = tags_used then tags_used := tags_used + 1; end;
  if source < LANES & source = sources_used then sources_used := sources_used + 1; end;
  reference(l);
  arrived := arrived + 1;
  pending := true;
  pending_op := l;
  moved := true;
end;

function work_pending() : boolean;
begin
  if pending | matching then return true; end;
  for b : lane_t do
    if lanes[b].queued > 0 | lanes[b].command != NONE | lanes[b].walking then return true; end;
  end;
  return false;
end;

-- ---------------------------------------------------------------- cycle
-- One rule is one core cycle. Its parameters are the operation that the
-- bucket side presents, if any, the lane whose bank write lands with a
-- single-bit error, if any, and whether an idle lane's sweep reaches the
-- word that holds the error.
procedure cycle(arrival : 0..2; source : source_t; tag : tag_t;
                flip : 0..LANES; scrub : boolean);
begin
  moved := false;

  for b : lane_t do
    lane_cycle(b, flip = b, scrub);
  end;

  if arrival = 1 then arrive(HDR, source, tag); end;
  if arrival = 2 then arrive(RCV, source, tag); end;
  store_cycle();

  if !moved & work_pending() then
    error "store stopped with work pending";
  end;
end;

function flip_allowed(flip : 0..LANES) : boolean;
begin
  if flip = LANES then return true; end;
  if flips = FLIPS | lanes[flip].queued = 0 then return false; end;
  return lanes[flip].queue[0].slot != SLOTS;
end;

function scrub_wanted() : boolean;
begin
  for b : lane_t do
    if lanes[b].flipped != SLOTS & lanes[b].scrub.stage = 0 & scrub_idle(b) then
      return true;
    end;
  end;
  return false;
end;

-- ---------------------------------------------------------------- rules
ruleset arrival : 0..2; source : source_t; tag : tag_t; flip : 0..LANES;
        scrub : boolean do
  rule "core cycle"
    (arrival = 0 -> (source = 0 & tag = 0))
  & (arrival = 1 -> arrival_allowed(HDR, source, tag))
  & (arrival = 2 -> arrival_allowed(RCV, source, tag))
  & flip_allowed(flip)
  & (scrub -> scrub_wanted())
  & (arrival != 0 | work_pending() | scrub
     | lanes[0].scrub.stage != 0 | lanes[LANES-1].scrub.stage != 0)
  ==>
  begin
    cycle(arrival, source, tag, flip, scrub);
  end;
end;

-- ---------------------------------------------------------------- start
startstate
begin
  undefine fields;
  undefine ref_unexp;
  undefine expected;
  undefine pending_op;
  undefine match_op;
  undefine resolve_in;
  arrived := 0;
  tags_used := 0;
  sources_used := 0;
  ref_unexp_n := 0;
  receives := 0;
  answered := 0;
  pending := false;
  matching := false;
  resolving := false;
  flips := 0;
  moved := false;
  for b : lane_t do
    undefine lanes[b];
    lanes[b].flipped := SLOTS;
    for s : slot_t do
      lanes[b].ghost[s] := FREE;
      lanes[b].free[s] := SLOTS - 1 - s;
    end;
    lanes[b].free_n := SLOTS;
    lanes[b].count := 0;
    lanes[b].head := SLOTS;
    lanes[b].tail := SLOTS;
    lanes[b].queued := 0;
    lanes[b].command := NONE;
    lanes[b].walking := false;
    lanes[b].scrub.stage := 0;
  end;
end;

-- ---------------------------------------------------------------- properties
function bank_sound(b : lane_t) : boolean;
var cursor : link_t;
var last : link_t;
var seen : fill_t;
var live : fill_t;
var word : word_t;
begin
  cursor := lanes[b].head;
  last := SLOTS;
  seen := 0;
  for k := 1 to SLOTS do
    if cursor != SLOTS then
      if lanes[b].ghost[cursor] != LIVE then return false; end;
      word := current(b, cursor);
      if isundefined(word.label) then return false; end;
      if word.label != lanes[b].owner[cursor] then return false; end;
      if last != SLOTS then
        if lanes[b].owner[cursor] <= lanes[b].owner[last] then return false; end;
      end;
      seen := seen + 1;
      last := cursor;
      cursor := word.next;
    end;
  end;
  if cursor != SLOTS | last != lanes[b].tail then return false; end;
  live := 0;
  for s : slot_t do
    if lanes[b].ghost[s] = LIVE then live := live + 1; end;
  end;
  if seen != live | live != lanes[b].count then return false; end;
  if lanes[b].head != SLOTS then
    if lanes[b].head_stamp != lanes[b].owner[lanes[b].head] then return false; end;
    if lanes[b].tail_image != lanes[b].owner[lanes[b].tail] then return false; end;
  end;
  return true;
end;

invariant "bank list broken (every live entry linked once, in arrival order)"
  forall b : lane_t do bank_sound(b) end;

function chain_sound(b : lane_t) : boolean;
var free : fill_t;
begin
  for i : slot_t do
    if i < lanes[b].free_n then
      if lanes[b].ghost[lanes[b].free[i]] != FREE then return false; end;
      for j : slot_t do
        if j < i then
          if lanes[b].free[j] = lanes[b].free[i] then return false; end;
        end;
      end;
    end;
  end;
  free := 0;
  for s : slot_t do
    if lanes[b].ghost[s] = FREE then free := free + 1; end;
  end;
  return free = lanes[b].free_n;
end;

invariant "slot both live and free (free chain)"
  forall b : lane_t do chain_sound(b) end;

-- A live word in the RAM, not waiting for its first write, links no slot
-- of the free chain.
function links_free(b : lane_t) : boolean;
var next : link_t;
var fresh : boolean;
begin
  for s : slot_t do
    if lanes[b].ghost[s] = LIVE then
      fresh := false;
      for i : position_t do
        if i < lanes[b].queued then
          if lanes[b].queue[i].slot = s & lanes[b].queue[i].kind = NEW then fresh := true; end;
        end;
      end;
      if !fresh then
        next := lanes[b].ram[s].next;
        if next != SLOTS then
          if lanes[b].ghost[next] = FREE then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

invariant "free slot still linked in the bank RAM"
  forall b : lane_t do !links_free(b) end;

function stores_agree() : boolean;
var cursor : array [lane_t] of link_t;
var b : lane_t;
var word : word_t;
begin
  for c : lane_t do cursor[c] := lanes[c].head; end;
  for i : label_t do
    if i < ref_unexp_n then
      b := fields[ref_unexp[i]].source;
      if cursor[b] = SLOTS then return false; end;
      if lanes[b].owner[cursor[b]] != ref_unexp[i] then return false; end;
      word := current(b, cursor[b]);
      cursor[b] := word.next;
    end;
  end;
  for c : lane_t do
    if cursor[c] != SLOTS then return false; end;
  end;
  return true;
end;

function quiet() : boolean;
begin
  if pending | matching then return false; end;
  for b : lane_t do
    if lanes[b].command != NONE then return false; end;
  end;
  return true;
end;

invariant "stores differ from the linear-list model when idle"
  quiet() -> stores_agree();

invariant "receive without a result when idle"
  quiet() -> answered = receives;
