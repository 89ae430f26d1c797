-- ============================================================================
-- engine_overlap.m : overlapped bucket side, cycle by cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  BANKS        : 2;     -- lanes, one bucket each (8)
  SLOTS        : 3;     -- entries per bank (512)
  TAGS         : 2;
  OPS          : 5;     -- labels in one run, stored headers included
  STORED       : 3;     -- headers that may be stored before the run starts
  QUEUE        : 4;     -- operations arrived and not resolved (128)
  IN_FLIGHT    : 3;     -- receives issued and not resolved
  WAITING      : 2;     -- waiting list, recent inserts included (16)
  LANE_QUEUE   : 4;     -- requests queued at one lane
  K            : 2;     -- keys in one pass
  M            : 2;     -- matches reported for one key (4)
  S            : 1;     -- spare depth behind the first match (3)
  RESUMES      : 3;     -- resumes of one receive before it counts as a livelock
  CORRECTIONS  : 1;     -- corrected reads that repeat a walk step, per run
  BOUND_DELAY  : 2;     -- cycles from a report to the bound at the lanes (at most 4)

-- ---------------------------------------------------------------- mechanisms
-- Each switch removes one mechanism of the overlapped bucket side. Every
-- switch set to false must make the model fail, with the rule group below
-- that it belongs to switched on.
  OVERTAKE         : true;  -- inserts and removals overtake walks not started
  CLAIM_MASK       : true;  -- reported slots claimed after the marker are dropped
  RECENT_INSERTS   : true;  -- headers retired after the marker are candidates
  CLAIMED_MARK     : true;  -- a taken recent insert is offered no more
  QUEUE_TIME_LOG   : true;  -- relink log entered at queue time, not at apply time
  DEFERRED_RELEASE : true;  -- slot freed only after earlier walks have resolved
  RESUME           : true;  -- receive with every report taken walks on
  BOUND_RESTART    : true;  -- resume drops taken reports and restarts the bound
  BOUND_CARRY      : true;  -- a RESUME carries the restarted bound to the lane
  TAIL_HORIZON     : true;  -- horizon from the lane's tail when the pass starts
  LANE_LIMIT       : true;  -- issue stops at a receive whose lane counts 2K receives
  RELEASE_WAIT     : true;  -- a failed reservation is retried once the lanes settle
  IDLE_WAIT        : true;  -- a drain starts once the lanes settle
  FENCE_APPLY      : true;  -- a fenced lane applies the updates already queued
  QUEUE_BEFORE_ANSWER : true; -- HDR_STORED leaves once its insert is queued

-- ---------------------------------------------------------------- options
-- Choices that the rules leave to the rate, and parts of E11 and E19 that
-- the model does not need at its size. Each must pass either way.
  OVERLAP_WRITES   : true;  -- updates that need no bank read run beside a pass
  UNDO_LINKS       : false; -- a running pass follows the links that writes replaced
  KEY_LIMITS       : true;  -- match limit per key from the overlapping receives
  BOUND_FLUSH      : true;  -- a pass ignores bounds presented before it started
  LIVE_AT_RESOLVE  : true;  -- live flag cleared when the receive resolves

-- ---------------------------------------------------------------- mode changes
-- FALLBACK lets a header arrive for a full bucket, which sends the engine
-- into fallback. DRAINS is the number of DRAIN operations allowed per run.
  FALLBACK         : false;
  DRAINS           : 0;
  FENCES           : 0;     -- double-bit errors that fence the engine, per run

-- ---------------------------------------------------------------- update numbers
-- With NUMBERED set, markers and the relink log use update numbers counted
-- per lane modulo SEQ_MOD from SEQ_START (8 bits in the design), and
-- SEQ_MODULAR is the mechanism that the wrap needs. Otherwise update order
-- is operation order.
  NUMBERED         : false;
  SEQ_MOD          : 8;
  SEQ_START        : 6;
  SEQ_MODULAR      : true;  -- numbers compared modulo SEQ_MOD, not as integers

type
  label_t  : 0..OPS-1;
  mark_t   : 0..OPS;                -- v: labels below v
  lane_t   : 0..BANKS-1;
  source_t : 0..BANKS;              -- BANKS is any-source
  tag_t    : 0..TAGS-1;
  slot_t   : 0..SLOTS-1;
  link_t   : 0..SLOTS;              -- SLOTS is no entry
  key_t    : 0..K-1;
  match_i  : 0..M-1;
  seq_t    : 0..SEQ_MOD-1;

  kind_t   : enum { HDR, RCV, DRN };
  code_t   : enum { HDR_MATCHED, RCV_MATCHED, HDR_STORED, RCV_POSTED,
                    HDR_RETURNED, RCV_RETURNED, DRAIN_DONE };
  visit_t  : enum { V_HIT, V_WAIT, V_RESERVED, V_CLAIMED, V_FAILED };
  wait_t   : enum { W_WAITING, W_RECENT, W_TAKEN };
  slot_state_t : enum { FREE, ALLOC, LIVE, HELD };
  request_kind_t : enum { REQ_WALK, REQ_RESUME, REQ_INSERT, REQ_REMOVE };
  mode_t   : enum { L_IDLE, L_PASS };
  walk_state_t : enum { RL_OFF, RL_QUEUED, RL_ACTIVE, RL_ENDED, RL_DONE };
  reason_t : enum { END_TAIL, END_HORIZON, END_BOUND, END_LIMIT, END_DEPTH };
  log_state_t : enum { LOG_QUEUED, LOG_APPLIED };

  op_t : record
    kind   : kind_t;
    source : source_t;
    tag    : tag_t;
  end;

  outcome_t : record
    code    : code_t;
    partner : label_t;
  end;

  -- next_label is not stored by the design. It names the entry that the
  -- link pointed to when written, so that a walk into a reused slot is seen.
  word_t : record
    label      : label_t;
    next       : link_t;
    next_label : label_t;
  end;

  request_t : record
    kind  : request_kind_t;
    label : label_t;
  end;

  undo_t : record
    next       : link_t;
    next_label : label_t;
  end;

  match_t : record
    slot  : slot_t;
    label : label_t;
    pred  : link_t;
    succ  : link_t;
  end;

  -- one receive in one lane
  walk_t : record
    state   : walk_state_t;
    marker  : mark_t;
    number  : seq_t;                -- marker as an update number
    horizon : mark_t;
    count   : 0..M;
    found   : array [match_i] of match_t;
    depth   : 0..S;
    reason  : reason_t;
    last    : label_t;              -- stamp of the entry the key stopped at
    bound   : label_t;              -- bound of the key, BOUND_DELAY above 2
    from    : link_t;               -- resume start, SLOTS for the head
    from_label : label_t;
  end;

  lane_rec_t : record
    word       : array [slot_t] of word_t;
    state      : array [slot_t] of slot_state_t;
    held_by    : array [slot_t] of label_t;
    free       : array [slot_t] of slot_t;
    free_n     : 0..SLOTS;
    head       : link_t;
    tail       : link_t;
    count      : 0..SLOTS;
    window     : word_t;
    tail_image : word_t;
    applied    : mark_t;
    number     : seq_t;             -- last update applied
    issued     : seq_t;             -- last update numbered by the engine
    queue      : array [0..LANE_QUEUE-1] of request_t;
    queued     : 0..LANE_QUEUE;
    mode       : mode_t;            -- pass unit
    request    : request_t;         -- update unit, undefined when free
    last_written : link_t;          -- slot of the last word written
    undo       : array [slot_t] of undo_t;
    keys       : array [key_t] of label_t;
    fresh      : boolean;
    cursor     : link_t;
    cursor_label : label_t;
    cursor_pred  : link_t;
    since      : mark_t;            -- receives resolved when the pass started
  end;

  bound_t : array [label_t] of label_t;

  log_t : record
    state : log_state_t;
    number : seq_t;
    lane  : lane_t;
    slot  : slot_t;
    pred  : link_t;
    succ  : link_t;
  end;

var
  -- operations
  arrived      : mark_t;
  fields       : array [label_t] of op_t;
  tags_used    : 0..TAGS;
  sources_used : 0..BANKS;

  -- linear-list model
  ref_unexp    : array [label_t] of label_t;
  ref_unexp_n  : mark_t;
  ref_posted   : array [label_t] of label_t;
  ref_posted_n : mark_t;
  expected     : array [label_t] of outcome_t;
  ref_fallback : boolean;
  drain_unexp  : array [label_t] of label_t;     -- linear-list stores at the drain
  drain_unexp_n : mark_t;
  drain_posted : array [label_t] of label_t;
  drain_posted_n : mark_t;
  drains       : 0..DRAINS;

  -- results
  emitted      : array [label_t] of boolean;
  last_label   : label_t;
  last_code    : code_t;
  taken_by     : array [label_t] of label_t;

  -- posted side
  p_next       : mark_t;
  visit        : array [label_t] of visit_t;
  posted       : array [label_t] of label_t;
  posted_n     : mark_t;
  wait         : array [label_t] of wait_t;
  slot_of      : array [label_t] of slot_t;
  reserved     : array [lane_t] of 0..SLOTS;
  append_req   : label_t;

  -- bucket side
  issue_next   : mark_t;
  resolve_next : mark_t;
  stamp_next   : mark_t;
  walk         : array [label_t] of array [lane_t] of walk_t;
  bound        : bound_t;
  bound_pipe   : array [0..BOUND_DELAY-2] of array [lane_t] of bound_t;
  resumes      : array [label_t] of 0..RESUMES;
  limit        : array [label_t] of 1..M;
  lanes        : array [lane_t] of lane_rec_t;
  log          : array [label_t] of log_t;

  corrections  : 0..CORRECTIONS;

  -- set by every unit that changes state in a cycle
  moved        : boolean;
  fallback     : boolean;

  -- fence
  fenced       : boolean;
  fences       : 0..FENCES;
  live         : array [lane_t] of array [slot_t] of boolean;
  scan         : array [lane_t] of boolean;   -- bucket drained by a slot scan
  bad_pred     : label_t;                     -- removal whose predecessor is uncorrectable
  answered     : array [label_t] of boolean;  -- HDR_STORED emitted
  pending      : label_t;                     -- insert answered but not yet queued

-- ---------------------------------------------------------------- matching rule
function bucket_of(l : label_t) : lane_t;
begin
  return fields[l].source;
end;

function satisfies(h : label_t; r : label_t) : boolean;
begin
  return (fields[r].source = BANKS | fields[r].source = fields[h].source)
       & fields[r].tag = fields[h].tag;
end;

function in_lane(r : label_t; b : lane_t) : boolean;
begin
  return fields[r].source = BANKS | fields[r].source = b;
end;

-- ---------------------------------------------------------------- linear-list model
function ref_overflows(kind : kind_t; source : source_t; tag : tag_t) : boolean;
var count : mark_t;
begin
  if kind = RCV then return false; end;
  for i : label_t do
    if i < ref_posted_n then
      if (fields[ref_posted[i]].source = BANKS | fields[ref_posted[i]].source = source)
       & fields[ref_posted[i]].tag = tag then
        return false;
      end;
    end;
  end;
  count := 0;
  for i : label_t do
    if i < ref_unexp_n then
      if fields[ref_unexp[i]].source = source then count := count + 1; end;
    end;
  end;
  return count >= SLOTS;
end;

procedure reference(l : label_t);
var found : boolean;
begin
  found := false;
  if ref_fallback then
    expected[l].code := (fields[l].kind = HDR ? HDR_RETURNED : RCV_RETURNED);
    undefine expected[l].partner;
  elsif fields[l].kind = DRN then
    expected[l].code := DRAIN_DONE;
    undefine expected[l].partner;
    drain_unexp := ref_unexp;
    drain_unexp_n := ref_unexp_n;
    drain_posted := ref_posted;
    drain_posted_n := ref_posted_n;
    undefine ref_unexp;
    undefine ref_posted;
    ref_unexp_n := 0;
    ref_posted_n := 0;
  elsif fields[l].kind = HDR & ref_overflows(HDR, fields[l].source, fields[l].tag) then
    expected[l].code := HDR_RETURNED;
    undefine expected[l].partner;
    ref_fallback := true;
  elsif fields[l].kind = HDR then
    for i : label_t do
      if !found & i < ref_posted_n then
        if satisfies(l, ref_posted[i]) then
          found := true;
          expected[l].code := HDR_MATCHED;
          expected[l].partner := ref_posted[i];
          for j : label_t do
            if j >= i & j + 1 < ref_posted_n then ref_posted[j] := ref_posted[j+1]; end;
          end;
          ref_posted_n := ref_posted_n - 1;
          undefine ref_posted[ref_posted_n];
        end;
      end;
    end;
    if !found then
      ref_unexp[ref_unexp_n] := l;
      ref_unexp_n := ref_unexp_n + 1;
      expected[l].code := HDR_STORED;
      undefine expected[l].partner;
    end;
  else
    for i : label_t do
      if !found & i < ref_unexp_n then
        if satisfies(ref_unexp[i], l) then
          found := true;
          expected[l].code := RCV_MATCHED;
          expected[l].partner := ref_unexp[i];
          for j : label_t do
            if j >= i & j + 1 < ref_unexp_n then ref_unexp[j] := ref_unexp[j+1]; end;
          end;
          ref_unexp_n := ref_unexp_n - 1;
          undefine ref_unexp[ref_unexp_n];
        end;
      end;
    end;
    if !found then
      ref_posted[ref_posted_n] := l;
      ref_posted_n := ref_posted_n + 1;
      expected[l].code := RCV_POSTED;
      undefine expected[l].partner;
    end;
  end;
end;

-- ---------------------------------------------------------------- results
-- Results leave in operation order, except a header that hit in the posted
-- store and a waiting header claimed by an append (right after that append).
procedure emit(l : label_t; code : code_t; partner : label_t; overtakes : boolean);
begin
  assert !emitted[l] "result emitted twice";
  if fenced & (code = HDR_RETURNED | code = RCV_RETURNED) then
    -- handed back after a fence, which the linear-list model does not know
  elsif expected[l].code != code then
    error "result code differs from the linear-list model";
  elsif code = HDR_MATCHED | code = RCV_MATCHED then
    assert expected[l].partner = partner "matched partner differs from the linear-list model";
  end;
  if !overtakes then
    for j : label_t do
      if j < l then assert emitted[j] "result out of operation order"; end;
    end;
  end;
  if !isundefined(visit[l]) then
    if visit[l] = V_CLAIMED then
      assert last_code = RCV_POSTED & last_label = partner "claimed header result not behind its receive";
    end;
  end;
  if FENCES > 0 & code = HDR_STORED then answered[l] := true; end;
  emitted[l] := true;
  last_label := l;
  last_code := code;
end;

-- ---------------------------------------------------------------- relink log
function logged(l : label_t) : boolean;
begin
  return !isundefined(log[l].state);
end;

-- Without queue-time entry the engine learns of an update only when the
-- lane has applied it.
function log_visible(l : label_t) : boolean;
begin
  if !logged(l) then return false; end;
  return QUEUE_TIME_LOG | log[l].state = LOG_APPLIED;
end;

-- Tail after every update queued at the lane.
function queued_tail(b : lane_t) : link_t;
var tail : link_t;
begin
  tail := lanes[b].tail;
  for l : label_t do
    if log_visible(l) then
      if log[l].lane = b & log[l].state = LOG_QUEUED then
        if fields[l].kind = HDR then
          tail := log[l].slot;
        elsif log[l].slot = tail then
          tail := log[l].pred;
        end;
      end;
    end;
  end;
  return tail;
end;

-- Update l is later than the point given as a label bound and as an update
-- number. The label order is the true one and checks the modular compare.
function later(l : label_t; since : mark_t; since_number : seq_t) : boolean;
var distance : 0..2*SEQ_MOD;
var modular : boolean;
begin
  if !NUMBERED then return l >= since; end;
  distance := log[l].number + SEQ_MOD - since_number;
  if distance >= SEQ_MOD then distance := distance - SEQ_MOD; end;
  modular := distance >= 1 & distance < SEQ_MOD / 2;
  if modular != (l >= since) then
    error "modular compare of update numbers disagrees with update order";
  end;
  if SEQ_MODULAR then return modular; end;
  return log[l].number > since_number;
end;

function next_number(b : lane_t) : seq_t;
begin
  if lanes[b].issued = SEQ_MOD - 1 then return 0; end;
  return lanes[b].issued + 1;
end;

-- Predecessor and successor of slot x as read at `since`, brought up to
-- date by every later update in the log, in order.
procedure relink(b : lane_t; x : slot_t; since : mark_t; since_number : seq_t;
                 var pred : link_t; var succ : link_t);
begin
  for l : label_t do
    if log_visible(l) then
      if log[l].lane = b & later(l, since, since_number) then
        if fields[l].kind = RCV then
          if pred != SLOTS & log[l].slot = pred then
            pred := log[l].pred;
          elsif succ != SLOTS & log[l].slot = succ then
            succ := log[l].succ;
          end;
        elsif succ = SLOTS & log[l].pred = x then
          succ := log[l].slot;
        end;
      end;
    end;
  end;
end;

-- A receive still unresolved whose walk in lane b started before update l.
function walk_before(b : lane_t; l : label_t) : boolean;
begin
  for r : label_t do
    if r >= resolve_next & r < issue_next & fields[r].kind = RCV then
      if walk[r][b].state != RL_OFF & !isundefined(walk[r][b].marker) then
        if later(l, walk[r][b].marker, walk[r][b].number) then return true; end;
      end;
    end;
  end;
  return false;
end;

function claimed(b : lane_t; s : slot_t; r : label_t) : boolean;
begin
  if !CLAIM_MASK then return false; end;
  for l : label_t do
    if logged(l) & fields[l].kind = RCV then
      if log[l].lane = b & log[l].slot = s & later(l, walk[r][b].marker, walk[r][b].number) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ---------------------------------------------------------------- lane requests
procedure enqueue(b : lane_t; kind : request_kind_t; l : label_t);
var position : 0..LANE_QUEUE;
var walks : 0..LANE_QUEUE;
begin
  assert lanes[b].queued < LANE_QUEUE "lane queue overflow";
  if kind = REQ_WALK | kind = REQ_RESUME then
    walks := 0;
    for i : 0..LANE_QUEUE-1 do
      if i < lanes[b].queued then
        if lanes[b].queue[i].kind = REQ_WALK | lanes[b].queue[i].kind = REQ_RESUME then
          walks := walks + 1;
        end;
      end;
    end;
    assert walks < 2 * K "walk queue holds more than 2K requests";
  end;
  position := lanes[b].queued;
  if OVERTAKE & (kind = REQ_INSERT | kind = REQ_REMOVE) then
    for i := LANE_QUEUE-1 to 0 by -1 do
      if i < lanes[b].queued then
        if lanes[b].queue[i].kind = REQ_WALK | lanes[b].queue[i].kind = REQ_RESUME then
          position := i;
        end;
      end;
    end;
  end;
  for i := LANE_QUEUE-1 to 1 by -1 do
    if i > position & i <= lanes[b].queued then
      lanes[b].queue[i] := lanes[b].queue[i-1];
    end;
  end;
  lanes[b].queue[position].kind := kind;
  lanes[b].queue[position].label := l;
  lanes[b].queued := lanes[b].queued + 1;
end;

procedure dequeue(b : lane_t);
begin
  for i := 1 to LANE_QUEUE-1 do
    if i < lanes[b].queued then lanes[b].queue[i-1] := lanes[b].queue[i]; end;
  end;
  lanes[b].queued := lanes[b].queued - 1;
  undefine lanes[b].queue[lanes[b].queued];
end;

-- ---------------------------------------------------------------- bank updates
procedure release(b : lane_t; s : slot_t);
begin
  if FENCES > 0 then live[b][s] := false; end;
  lanes[b].state[s] := FREE;
  undefine lanes[b].held_by[s];
  undefine lanes[b].word[s];
  lanes[b].free[lanes[b].free_n] := s;
  lanes[b].free_n := lanes[b].free_n + 1;
end;

function allocate(b : lane_t) : slot_t;
var s : slot_t;
begin
  assert lanes[b].free_n > 0 "insert found no free slot";
  s := lanes[b].free[lanes[b].free_n - 1];
  lanes[b].free_n := lanes[b].free_n - 1;
  undefine lanes[b].free[lanes[b].free_n];
  lanes[b].state[s] := ALLOC;
  return s;
end;

-- A pass that runs while a word is rewritten can keep the link it replaced.
procedure keep_undo(b : lane_t; x : slot_t);
begin
  if UNDO_LINKS & lanes[b].mode = L_PASS & isundefined(lanes[b].undo[x].next) then
    lanes[b].undo[x].next := lanes[b].word[x].next;
    if !isundefined(lanes[b].word[x].next_label) then
      lanes[b].undo[x].next_label := lanes[b].word[x].next_label;
    end;
  end;
  lanes[b].last_written := x;
end;

-- New entry and old tail, both from the write port. The old tail's word
-- comes from the tail image.
procedure apply_insert(b : lane_t; h : label_t; s : slot_t);
begin
  assert lanes[b].state[s] = ALLOC "insert into a slot that was not allocated";
  lanes[b].word[s].label := h;
  lanes[b].word[s].next := SLOTS;
  undefine lanes[b].word[s].next_label;
  if lanes[b].tail = SLOTS then
    lanes[b].head := s;
    lanes[b].window := lanes[b].word[s];
    lanes[b].last_written := s;
  else
    keep_undo(b, lanes[b].tail);
    lanes[b].word[lanes[b].tail] := lanes[b].tail_image;
    lanes[b].word[lanes[b].tail].next := s;
    lanes[b].word[lanes[b].tail].next_label := h;
    if lanes[b].tail = lanes[b].head then
      lanes[b].window := lanes[b].word[lanes[b].tail];
    end;
  end;
  lanes[b].tail := s;
  lanes[b].tail_image := lanes[b].word[s];
  lanes[b].state[s] := LIVE;
  lanes[b].count := lanes[b].count + 1;
  lanes[b].applied := h + 1;
  if NUMBERED then
    if logged(h) then
      lanes[b].number := log[h].number;
    else
      lanes[b].issued := next_number(b);
      lanes[b].number := lanes[b].issued;
    end;
  end;
end;

-- Predecessor rewritten with the successor, or the head advanced and the
-- window refilled. The removed word stays as it was.
procedure apply_remove(b : lane_t; r : label_t);
var x : slot_t;
var pred : link_t;
var succ : link_t;
begin
  x := log[r].slot;
  pred := log[r].pred;
  succ := log[r].succ;
  assert lanes[b].state[x] = LIVE "removal of an entry that is not live";

  if pred = SLOTS then
    lanes[b].head := succ;
    if succ = SLOTS then
      undefine lanes[b].window;
    else
      lanes[b].window := lanes[b].word[succ];
    end;
  elsif !isundefined(bad_pred) & bad_pred = r then
    -- uncorrectable predecessor word left unwritten, bucket to the slot scan
    scan[b] := true;
  else
    keep_undo(b, pred);
    lanes[b].word[pred].next := succ;
    if succ = SLOTS then
      undefine lanes[b].word[pred].next_label;
    else
      lanes[b].word[pred].next_label := lanes[b].word[succ].label;
    end;
    if pred = lanes[b].head then
      lanes[b].window := lanes[b].word[pred];
    end;
  end;

  if succ = SLOTS then
    lanes[b].tail := pred;
    if pred = SLOTS then
      undefine lanes[b].tail_image;
    else
      lanes[b].tail_image := lanes[b].word[pred];
    end;
  end;

  lanes[b].state[x] := HELD;
  lanes[b].held_by[x] := r;
  lanes[b].count := lanes[b].count - 1;
  lanes[b].applied := r + 1;
  if NUMBERED then lanes[b].number := log[r].number; end;
  if !DEFERRED_RELEASE then release(b, x); end;
end;

-- ---------------------------------------------------------------- walk
procedure end_key(b : lane_t; r : label_t; reason : reason_t; last : label_t);
begin
  walk[r][b].state := RL_ENDED;
  walk[r][b].reason := reason;
  if reason = END_TAIL | reason = END_HORIZON then
    undefine walk[r][b].last;
  else
    walk[r][b].last := last;
  end;
  undefine walk[r][b].depth;
end;

-- Up to a delay of two the lanes see the engine's bound directly.
function key_bounded(r : label_t; b : lane_t) : boolean;
begin
  if BOUND_DELAY <= 2 then return !isundefined(bound[r]); end;
  return !isundefined(walk[r][b].bound);
end;

function key_bound(r : label_t; b : lane_t) : label_t;
begin
  if BOUND_DELAY <= 2 then return bound[r]; end;
  return walk[r][b].bound;
end;

-- Every active key of the pass compares one entry.
procedure examine(b : lane_t; s : slot_t; e : word_t; pred : link_t);
var r : label_t;
var n : 0..M;
var most : 1..M;
var spare : 0..S;
begin
  for k : key_t do
    if !isundefined(lanes[b].keys[k]) then
      r := lanes[b].keys[k];
      if walk[r][b].state = RL_ACTIVE then
        n := walk[r][b].count;
        if KEY_LIMITS then
          most := limit[r];
          spare := limit[r] - 1;
          if spare > S then spare := S; end;
        else
          most := M;
          spare := S;
        end;
        if e.label >= walk[r][b].horizon then
          end_key(b, r, END_HORIZON, e.label);
        elsif n = 0 then
          -- The bound stops only the search for a first match, so that an
          -- any-source key still reports spares behind its own match.
          if fields[r].source = BANKS & key_bounded(r, b) & e.label > key_bound(r, b) then
            end_key(b, r, END_BOUND, e.label);
          elsif satisfies(e.label, r) then
            walk[r][b].found[0].slot := s;
            walk[r][b].found[0].label := e.label;
            walk[r][b].found[0].pred := pred;
            walk[r][b].found[0].succ := e.next;
            walk[r][b].count := 1;
            walk[r][b].depth := spare;
            if most = 1 then end_key(b, r, END_LIMIT, e.label);
            elsif spare = 0 then end_key(b, r, END_DEPTH, e.label);
            end;
          end;
        else
          if satisfies(e.label, r) then
            walk[r][b].found[n].slot := s;
            walk[r][b].found[n].label := e.label;
            walk[r][b].found[n].pred := pred;
            walk[r][b].found[n].succ := e.next;
            walk[r][b].count := n + 1;
          end;
          if walk[r][b].count = most then
            end_key(b, r, END_LIMIT, e.label);
          elsif walk[r][b].depth = 1 then
            end_key(b, r, END_DEPTH, e.label);
          else
            walk[r][b].depth := walk[r][b].depth - 1;
          end;
        end;

        -- a new pass never meets a claim made before it started
        if lanes[b].fresh & walk[r][b].count > n & !isundefined(taken_by[e.label]) then
          if taken_by[e.label] < lanes[b].since then
            error "pass reported an entry claimed before it started";
          end;
        end;
        if walk[r][b].state != RL_ACTIVE then undefine lanes[b].keys[k]; end;
      end;
    end;
  end;
end;

procedure finish_pass(b : lane_t; e : word_t);
var any : boolean;
begin
  any := false;
  for k : key_t do
    if !isundefined(lanes[b].keys[k]) then
      if e.next = SLOTS then
        end_key(b, lanes[b].keys[k], END_TAIL, e.label);
        undefine lanes[b].keys[k];
      else
        any := true;
      end;
    end;
  end;
  if any then
    lanes[b].cursor := e.next;
    lanes[b].cursor_label := e.next_label;
  else
    lanes[b].mode := L_IDLE;
    undefine lanes[b].undo;
    undefine lanes[b].keys;
    undefine lanes[b].fresh;
    undefine lanes[b].cursor;
    undefine lanes[b].cursor_label;
    undefine lanes[b].cursor_pred;
    undefine lanes[b].since;
  end;
end;

procedure start_pass(b : lane_t);
var r : label_t;
var n : 0..K;
var from : link_t;
var e : word_t;
begin
  lanes[b].mode := L_PASS;
  undefine lanes[b].undo;
  lanes[b].since := resolve_next;
  undefine lanes[b].keys;
  n := 0;
  if lanes[b].queue[0].kind = REQ_RESUME then
    lanes[b].fresh := false;
    lanes[b].keys[0] := lanes[b].queue[0].label;
    dequeue(b);
  else
    lanes[b].fresh := true;
    for k : key_t do
      if lanes[b].queued > 0 then
        if lanes[b].queue[0].kind = REQ_WALK then
          lanes[b].keys[k] := lanes[b].queue[0].label;
          dequeue(b);
        end;
      end;
    end;
  end;

  from := SLOTS;
  for k : key_t do
    if !isundefined(lanes[b].keys[k]) then
      r := lanes[b].keys[k];
      walk[r][b].state := RL_ACTIVE;
      if lanes[b].fresh then
        walk[r][b].marker := lanes[b].applied;
        if NUMBERED then walk[r][b].number := lanes[b].number; end;
        if !TAIL_HORIZON then
          -- taken when the walk was sent
        elsif lanes[b].tail = SLOTS then
          walk[r][b].horizon := 0;
        else
          walk[r][b].horizon := lanes[b].word[lanes[b].tail].label + 1;
        end;
      else
        from := walk[r][b].from;
        if from != SLOTS then
          if lanes[b].state[from] = FREE then
            error "resume started from a released slot";
          end;
          if lanes[b].word[from].label != walk[r][b].from_label then
            error "resume started from a reused slot";
          end;
        end;
      end;
      walk[r][b].count := 0;
      undefine walk[r][b].found;
      undefine walk[r][b].from;
      undefine walk[r][b].from_label;
      if BOUND_DELAY > 2 & BOUND_FLUSH then
        for d : 0..BOUND_DELAY-2 do undefine bound_pipe[d][b][r]; end;
      end;
    end;
  end;

  if from != SLOTS then
    -- resume: read the last reported entry for its link, compare nothing
    lanes[b].cursor_pred := from;
    finish_pass(b, lanes[b].word[from]);
  elsif lanes[b].head = SLOTS then
    for k : key_t do
      if !isundefined(lanes[b].keys[k]) then
        end_key(b, lanes[b].keys[k], END_TAIL, 0);
      end;
    end;
    lanes[b].mode := L_IDLE;
    undefine lanes[b].keys;
    undefine lanes[b].fresh;
    undefine lanes[b].since;
  else
    -- head window compare, no read
    e := lanes[b].window;
    examine(b, lanes[b].head, e, SLOTS);
    lanes[b].cursor_pred := lanes[b].head;
    finish_pass(b, e);
  end;
end;

procedure read_step(b : lane_t);
var s : slot_t;
var e : word_t;
begin
  s := lanes[b].cursor;
  if lanes[b].state[s] = FREE then
    error "walk read a released slot";
  end;
  if lanes[b].word[s].label != lanes[b].cursor_label then
    error "walk followed a link into a reused slot";
  end;
  e := lanes[b].word[s];
  if !isundefined(lanes[b].undo[s].next) then
    e.next := lanes[b].undo[s].next;
    if isundefined(lanes[b].undo[s].next_label) then
      undefine e.next_label;
    else
      e.next_label := lanes[b].undo[s].next_label;
    end;
  end;
  examine(b, s, e, lanes[b].cursor_pred);
  lanes[b].cursor_pred := s;
  finish_pass(b, e);
end;

-- An update that needs the read port (a predecessor word that the lane
-- does not hold, or a window refill) waits for the running pass to end.
function needs_read(b : lane_t; l : label_t) : boolean;
begin
  if fields[l].kind = HDR then return false; end;
  if log[l].pred = SLOTS then return log[l].succ != SLOTS; end;
  return log[l].pred != lanes[b].head & log[l].pred != lanes[b].last_written;
end;

-- One cycle of a lane. An update that reads the bank takes two cycles (the
-- read, then the write that applies it), one that only writes is applied in
-- the cycle it starts, and a pass starts only when no update is queued ahead
-- of it or in progress.
procedure lane_step(b : lane_t; corrected : boolean);
var l : label_t;
var was_idle : boolean;
begin
  was_idle := lanes[b].mode = L_IDLE;

  -- pass unit
  if lanes[b].mode = L_PASS then
    -- a corrected link restarts the walk at the same entry
    if corrected then
      corrections := corrections + 1;
    else
      read_step(b);
    end;
    moved := true;
  end;

  -- update unit
  if !isundefined(lanes[b].request.kind) then
    l := lanes[b].request.label;
    if fields[l].kind = HDR then
      apply_insert(b, l, log[l].slot);
    else
      apply_remove(b, l);
    end;
    log[l].state := LOG_APPLIED;
    undefine lanes[b].request;
    moved := true;
  elsif lanes[b].queued > 0 then
    if lanes[b].queue[0].kind = REQ_INSERT | lanes[b].queue[0].kind = REQ_REMOVE then
      l := lanes[b].queue[0].label;
      if needs_read(b, l) then
        if was_idle then
          lanes[b].request := lanes[b].queue[0];
          dequeue(b);
          moved := true;
        end;
      elsif was_idle | OVERLAP_WRITES then
        dequeue(b);
        if fields[l].kind = HDR then
          apply_insert(b, l, log[l].slot);
        else
          apply_remove(b, l);
        end;
        log[l].state := LOG_APPLIED;
        moved := true;
      end;
    end;
  end;

  -- pass start
  if was_idle & lanes[b].mode = L_IDLE & isundefined(lanes[b].request.kind) & lanes[b].queued > 0 then
    if lanes[b].queue[0].kind = REQ_WALK | lanes[b].queue[0].kind = REQ_RESUME then
      start_pass(b);
      moved := true;
    end;
  end;
end;

-- ---------------------------------------------------------------- resolve
procedure retire_header(h : label_t);
var b : lane_t;
var s : slot_t;
var pred : link_t;
begin
  switch visit[h]
  case V_HIT, V_CLAIMED:
  case V_WAIT:
    b := bucket_of(h);
    for i : label_t do
      if i < posted_n then
        if satisfies(h, posted[i]) then
          error "header stored while a posted receive satisfies it";
        end;
      end;
    end;
    s := allocate(b);
    if FENCES > 0 then live[b][s] := true; end;
    reserved[b] := reserved[b] - 1;
    pred := queued_tail(b);
    log[h].state := LOG_QUEUED;
    log[h].lane := b;
    log[h].slot := s;
    log[h].pred := pred;
    log[h].succ := SLOTS;
    if NUMBERED then
      lanes[b].issued := next_number(b);
      log[h].number := lanes[b].issued;
    end;
    if QUEUE_BEFORE_ANSWER then
      enqueue(b, REQ_INSERT, h);
    else
      pending := h;
    end;
    wait[h] := W_RECENT;
    slot_of[h] := s;
    if !TAIL_HORIZON then stamp_next := h + 1; end;
    emit(h, HDR_STORED, h, false);
  case V_FAILED:
    fallback := true;
    emit(h, HDR_RETURNED, h, false);
  else
    error "header resolved before the posted side visited it";
  end;
end;

-- Reports that earlier receives have taken are dropped when a receive
-- resumes, so that they no longer feed its bound.
procedure drop_claimed(r : label_t; b : lane_t);
var kept : 0..M;
begin
  kept := 0;
  for i : match_i do
    if i < walk[r][b].count then
      if !claimed(b, walk[r][b].found[i].slot, r) then
        walk[r][b].found[kept] := walk[r][b].found[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i : match_i do
    if i >= kept then undefine walk[r][b].found[i]; end;
  end;
  walk[r][b].count := kept;
end;

procedure resolve_receive(r : label_t; var next_bound : bound_t);
var best : label_t;
var best_lane : lane_t;
var best_slot : slot_t;
var best_pred : link_t;
var best_succ : link_t;
var best_since : mark_t;
var best_number : seq_t;
var best_recent : boolean;
var offers : boolean;
var final : boolean;
var stuck : array [lane_t] of boolean;
var m : match_t;
var masked : 0..M;
begin
  undefine best;

  -- candidates: reported matches less claims, plus recent inserts
  for b : lane_t do
    if walk[r][b].state != RL_OFF then
      for i : match_i do
        if i < walk[r][b].count then
          m := walk[r][b].found[i];
          if !claimed(b, m.slot, r) then
            if isundefined(best) | m.label < best then
              best := m.label;
              best_lane := b;
              best_slot := m.slot;
              best_pred := m.pred;
              best_succ := m.succ;
              best_since := walk[r][b].marker;
              if NUMBERED then best_number := walk[r][b].number; end;
              best_recent := false;
            end;
          end;
        end;
      end;
      if RECENT_INSERTS then
        for h : label_t do
          if h < r & !isundefined(wait[h]) then
            if (wait[h] = W_RECENT | (!CLAIMED_MARK & wait[h] = W_TAKEN))
             & bucket_of(h) = b & satisfies(h, r) then
              assert logged(h) "recent insert without its log entry";
              if later(h, walk[r][b].marker, walk[r][b].number) & (isundefined(best) | h < best) then
                best := h;
                best_lane := b;
                best_slot := slot_of[h];
                best_pred := log[h].pred;
                best_succ := SLOTS;
                best_since := h + 1;
                if NUMBERED then best_number := log[h].number; end;
                best_recent := true;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- claims met by each key
  for b : lane_t do
    if walk[r][b].state != RL_OFF then
      masked := 0;
      for i : match_i do
        if i < walk[r][b].count then
          if claimed(b, walk[r][b].found[i].slot, r) then masked := masked + 1; end;
        end;
      end;
      if masked > 2 * K - 1 then error "key met more than 2K - 1 claims"; end;
    end;
  end;

  -- final only when no lane can still hold an older match
  final := true;
  for b : lane_t do
    stuck[b] := false;
    if walk[r][b].state != RL_OFF then
      offers := false;
      for i : match_i do
        if i < walk[r][b].count then
          if !claimed(b, walk[r][b].found[i].slot, r) then offers := true; end;
        end;
      end;
      if !offers & walk[r][b].reason != END_TAIL & walk[r][b].reason != END_HORIZON then
        if isundefined(best) then
          stuck[b] := true;
        elsif walk[r][b].last < best then
          stuck[b] := true;
        end;
      end;
      if stuck[b] then final := false; end;
    end;
  end;

  if !final & RESUME then
    assert resumes[r] < RESUMES "receive resumed without end";
    resumes[r] := resumes[r] + 1;

    -- The bound may name a match that an earlier receive has since taken,
    -- so it restarts from the current choice.
    if BOUND_RESTART then
      if isundefined(best) then
        undefine next_bound[r];
      else
        next_bound[r] := best;
      end;
    end;
    for b : lane_t do
      if stuck[b] then
        if walk[r][b].count = 0 then
          walk[r][b].from := SLOTS;
          undefine walk[r][b].from_label;
        else
          walk[r][b].from := walk[r][b].found[walk[r][b].count - 1].slot;
          walk[r][b].from_label := walk[r][b].found[walk[r][b].count - 1].label;
        end;
        walk[r][b].state := RL_QUEUED;
        walk[r][b].count := 0;
        undefine walk[r][b].found;
        undefine walk[r][b].reason;
        undefine walk[r][b].last;
        if BOUND_DELAY > 2 & BOUND_CARRY then
          if isundefined(next_bound[r]) then
            undefine walk[r][b].bound;
          else
            walk[r][b].bound := next_bound[r];
          end;
        end;
        enqueue(b, REQ_RESUME, r);
      elsif walk[r][b].state != RL_OFF & BOUND_RESTART then
        drop_claimed(r, b);
      end;
    end;
    return;
  end;

  if isundefined(best) then
    append_req := r;
  else
    if !isundefined(taken_by[best]) then
      error "entry taken twice";
    end;
    taken_by[best] := r;
    if FENCES > 0 & LIVE_AT_RESOLVE then live[best_lane][best_slot] := false; end;
    relink(best_lane, best_slot, best_since, best_number, best_pred, best_succ);
    log[r].state := LOG_QUEUED;
    log[r].lane := best_lane;
    log[r].slot := best_slot;
    log[r].pred := best_pred;
    log[r].succ := best_succ;
    if NUMBERED then
      lanes[best_lane].issued := next_number(best_lane);
      log[r].number := lanes[best_lane].issued;
    end;
    enqueue(best_lane, REQ_REMOVE, r);
    if best_recent then wait[best] := W_TAKEN; end;
    emit(r, RCV_MATCHED, best, false);
  end;
  undefine walk[r];
  undefine bound[r];
  undefine resumes[r];
  undefine limit[r];
  for d : 0..BOUND_DELAY-2 do
    for b : lane_t do undefine bound_pipe[d][b][r]; end;
  end;
  resolve_next := resolve_next + 1;
end;

-- ---------------------------------------------------------------- fence
-- A fenced engine hands back every operation not yet committed, in order,
-- and releases its waiting-list entry and reservation.
procedure hand_back(l : label_t);
begin
  if !emitted[l] then
    emit(l, (fields[l].kind = HDR ? HDR_RETURNED : RCV_RETURNED), l, false);
  end;
  if fields[l].kind = HDR then
    if !isundefined(wait[l]) then
      if wait[l] = W_WAITING then
        undefine wait[l];
        reserved[bucket_of(l)] := reserved[bucket_of(l)] - 1;
      end;
    end;
  elsif fields[l].kind = RCV then
    undefine walk[l];
    undefine bound[l];
    undefine resumes[l];
    undefine limit[l];
    for d : 0..BOUND_DELAY-2 do
      for b : lane_t do undefine bound_pipe[d][b][l]; end;
    end;
  end;
end;

-- Each lane drops its walks, resumes and running pass and keeps its queued
-- updates. With bad naming a lane, the first removal queued there finds its
-- predecessor word uncorrectable.
procedure fence(bad : 0..BANKS);
begin
  fenced := true;
  fences := fences + 1;
  for b : lane_t do
    if bad = b then
      if !isundefined(lanes[b].request.kind) then
        bad_pred := lanes[b].request.label;
      else
        for i := LANE_QUEUE-1 to 0 by -1 do
          if i < lanes[b].queued then
            if lanes[b].queue[i].kind = REQ_REMOVE then bad_pred := lanes[b].queue[i].label; end;
          end;
        end;
      end;
    end;

    for i := LANE_QUEUE-1 to 0 by -1 do
      if i < lanes[b].queued then
        if lanes[b].queue[i].kind = REQ_WALK | lanes[b].queue[i].kind = REQ_RESUME | !FENCE_APPLY then
          for j := 0 to LANE_QUEUE-2 do
            if j >= i & j + 1 < lanes[b].queued then lanes[b].queue[j] := lanes[b].queue[j+1]; end;
          end;
          lanes[b].queued := lanes[b].queued - 1;
          undefine lanes[b].queue[lanes[b].queued];
        end;
      end;
    end;
    if !FENCE_APPLY then undefine lanes[b].request; end;

    if lanes[b].mode = L_PASS then
      lanes[b].mode := L_IDLE;
      undefine lanes[b].undo;
      undefine lanes[b].keys;
      undefine lanes[b].fresh;
      undefine lanes[b].cursor;
      undefine lanes[b].cursor_label;
      undefine lanes[b].cursor_pred;
      undefine lanes[b].since;
    end;
  end;
end;

-- A removal whose predecessor the lane will read or write.
function removal_with_predecessor(b : lane_t) : boolean;
var l : label_t;
begin
  if !isundefined(lanes[b].request.kind) then
    l := lanes[b].request.label;
    return fields[l].kind = RCV & log[l].pred != SLOTS;
  end;
  for i : 0..LANE_QUEUE-1 do
    if i < lanes[b].queued then
      if lanes[b].queue[i].kind = REQ_REMOVE then
        l := lanes[b].queue[i].label;
        return log[l].pred != SLOTS;
      end;
    end;
  end;
  return false;
end;

-- A fence is offered only while an update is queued, in progress or about
-- to be queued, which is when the order of fence and update matters.
function updates_pending() : boolean;
begin
  if !isundefined(pending) then return true; end;
  for b : lane_t do
    if !isundefined(lanes[b].request.kind) then return true; end;
    for i : 0..LANE_QUEUE-1 do
      if i < lanes[b].queued then
        if lanes[b].queue[i].kind = REQ_INSERT | lanes[b].queue[i].kind = REQ_REMOVE then return true; end;
      end;
    end;
  end;
  return false;
end;

-- Every operation handed back and every queued update applied.
function fenced_quiet() : boolean;
begin
  if !fenced | resolve_next < arrived | !isundefined(append_req) | !isundefined(pending) then
    return false;
  end;
  for b : lane_t do
    if lanes[b].queued > 0 | lanes[b].mode != L_IDLE | !isundefined(lanes[b].request.kind) then
      return false;
    end;
    for s : slot_t do
      if lanes[b].state[s] = HELD then return false; end;
    end;
  end;
  return true;
end;

function kept(h : label_t) : boolean;
begin
  if isundefined(answered[h]) then return false; end;
  return answered[h] & isundefined(taken_by[h]);
end;

-- A bucket read through its links, or by its live flags after a bad
-- predecessor, holds exactly the headers answered HDR_STORED and not taken.
function drain_sound(b : lane_t) : boolean;
var cursor : link_t;
var found : boolean;
begin
  if scan[b] then
    for s : slot_t do
      if live[b][s] then
        if lanes[b].state[s] = FREE then return false; end;
        if !kept(lanes[b].word[s].label) then return false; end;
      end;
    end;
    for h : label_t do
      if kept(h) & bucket_of(h) = b then
        found := false;
        for s : slot_t do
          if live[b][s] then
            if lanes[b].word[s].label = h then found := true; end;
          end;
        end;
        if !found then return false; end;
      end;
    end;
    return true;
  end;

  cursor := lanes[b].head;
  for h : label_t do
    if kept(h) & bucket_of(h) = b then
      if cursor = SLOTS then return false; end;
      if lanes[b].word[cursor].label != h then return false; end;
      cursor := lanes[b].word[cursor].next;
    end;
  end;
  return cursor = SLOTS;
end;

-- ---------------------------------------------------------------- drain
-- Every lane has applied its updates and released the slots they free.
function settled() : boolean;
begin
  for b : lane_t do
    if lanes[b].queued > 0 | lanes[b].mode != L_IDLE | !isundefined(lanes[b].request.kind) then
      return false;
    end;
    for s : slot_t do
      if lanes[b].state[s] = HELD then return false; end;
    end;
  end;
  return true;
end;

-- Each bucket is read through its links and the headers leave oldest
-- first, then the posted receives. Both stores and every lane are then
-- empty.
procedure drain(d : label_t);
var cursor : array [lane_t] of link_t;
var oldest : label_t;
var lane : lane_t;
var ok : boolean;
begin
  for b : lane_t do cursor[b] := lanes[b].head; end;
  ok := true;
  for i : label_t do
    undefine oldest;
    for b : lane_t do
      if cursor[b] != SLOTS then
        if isundefined(oldest) then
          oldest := lanes[b].word[cursor[b]].label;
          lane := b;
        elsif lanes[b].word[cursor[b]].label < oldest then
          oldest := lanes[b].word[cursor[b]].label;
          lane := b;
        end;
      end;
    end;
    if i < drain_unexp_n then
      if isundefined(oldest) then
        ok := false;
      elsif oldest != drain_unexp[i] then
        ok := false;
      else
        cursor[lane] := lanes[lane].word[cursor[lane]].next;
      end;
    elsif !isundefined(oldest) then
      ok := false;
    end;
  end;
  if !ok then error "drained headers differ from the linear-list model"; end;
  if posted_n != drain_posted_n then error "drained receives differ from the linear-list model"; end;
  for i : label_t do
    if i < posted_n then
      if posted[i] != drain_posted[i] then error "drained receives differ from the linear-list model"; end;
    end;
  end;

  undefine posted;
  posted_n := 0;
  undefine drain_unexp;
  undefine drain_posted;
  drain_unexp_n := 0;
  drain_posted_n := 0;
  for b : lane_t do
    assert reserved[b] = 0 "drain with a bucket slot reserved";
    for s : slot_t do
      lanes[b].state[s] := FREE;
      lanes[b].free[s] := SLOTS - 1 - s;
      undefine lanes[b].word[s];
      undefine lanes[b].held_by[s];
    end;
    lanes[b].free_n := SLOTS;
    lanes[b].head := SLOTS;
    lanes[b].tail := SLOTS;
    lanes[b].count := 0;
    lanes[b].last_written := SLOTS;
    undefine lanes[b].window;
    undefine lanes[b].tail_image;
  end;
  emit(d, DRAIN_DONE, d, false);
end;

function resolve_ready() : boolean;
var r : label_t;
begin
  if resolve_next >= arrived | !isundefined(append_req) then return false; end;
  r := resolve_next;
  if fallback | fenced then return true; end;
  if fields[r].kind = DRN then return r < p_next & (settled() | !IDLE_WAIT); end;
  if fields[r].kind = HDR then return r < p_next; end;
  if r >= issue_next then return false; end;
  for b : lane_t do
    if walk[r][b].state != RL_OFF & walk[r][b].state != RL_DONE then return false; end;
  end;
  return true;
end;

procedure resolve_step(var next_bound : bound_t);
begin
  if resolve_ready() then
    if fenced then
      hand_back(resolve_next);
      resolve_next := resolve_next + 1;
    elsif fallback then
      emit(resolve_next, (fields[resolve_next].kind = HDR ? HDR_RETURNED : RCV_RETURNED),
           resolve_next, false);
      resolve_next := resolve_next + 1;
    elsif fields[resolve_next].kind = DRN then
      drain(resolve_next);
      resolve_next := resolve_next + 1;
    elsif fields[resolve_next].kind = HDR then
      retire_header(resolve_next);
      resolve_next := resolve_next + 1;
    else
      resolve_receive(resolve_next, next_bound);
    end;
    moved := true;
  end;
end;

-- ---------------------------------------------------------------- issue
function unresolved_receives() : mark_t;
var n : mark_t;
begin
  n := 0;
  for r : label_t do
    if r >= resolve_next & r < issue_next & fields[r].kind = RCV then n := n + 1; end;
  end;
  return n;
end;

-- Receives counted against each lane that r walks, r excluded.
function lane_room(r : label_t) : boolean;
var n : mark_t;
begin
  if !LANE_LIMIT then return true; end;
  for b : lane_t do
    if in_lane(r, b) then
      n := 0;
      for a : label_t do
        if a >= resolve_next & a < r & fields[a].kind = RCV then
          if in_lane(a, b) then n := n + 1; end;
        end;
      end;
      if n >= 2 * K then return false; end;
    end;
  end;
  return true;
end;

-- A header can satisfy both receives.
function overlap(a : label_t; r : label_t) : boolean;
begin
  return fields[a].tag = fields[r].tag
       & (fields[a].source = fields[r].source | fields[a].source = BANKS | fields[r].source = BANKS);
end;

procedure issue_step();
var r : label_t;
var claimers : 0..OPS;
begin
  if fenced then return; end;
  while issue_next < p_next & fields[issue_next].kind != RCV do
    issue_next := issue_next + 1;
  end;
  if issue_next < p_next & unresolved_receives() < IN_FLIGHT & lane_room(issue_next) then
    r := issue_next;
    claimers := 0;
    for a : label_t do
      if a >= resolve_next & a < r & fields[a].kind = RCV then
        if overlap(a, r) then claimers := claimers + 1; end;
      end;
    end;
    if claimers + 1 > M then limit[r] := M; else limit[r] := claimers + 1; end;
    for b : lane_t do
      undefine walk[r][b];
      if in_lane(r, b) then
        walk[r][b].state := RL_QUEUED;
        walk[r][b].count := 0;
        if !TAIL_HORIZON then walk[r][b].horizon := stamp_next; end;
        enqueue(b, REQ_WALK, r);
      else
        walk[r][b].state := RL_OFF;
      end;
    end;
    resumes[r] := 0;
    issue_next := issue_next + 1;
    moved := true;
  end;
end;

-- ---------------------------------------------------------------- posted side
function posted_hit(h : label_t) : mark_t;
begin
  for i : label_t do
    if i < posted_n then
      if satisfies(h, posted[i]) then return i; end;
    end;
  end;
  return OPS;
end;

function waiting_count() : mark_t;
var n : mark_t;
begin
  n := 0;
  for h : label_t do
    if !isundefined(wait[h]) then n := n + 1; end;
  end;
  return n;
end;

function p_can_move() : boolean;
var l : label_t;
var b : lane_t;
begin
  if !isundefined(append_req) then return true; end;
  if p_next >= arrived then return false; end;
  l := p_next;
  if fallback | fenced then return false; end;
  if resolve_next < l then
    if fields[l-1].kind = DRN then return false; end;
  end;
  if fields[l].kind = DRN then return resolve_next = l; end;
  if fields[l].kind = RCV | posted_hit(l) != OPS then return true; end;
  b := bucket_of(l);
  if waiting_count() >= WAITING then return false; end;
  if lanes[b].free_n > reserved[b] | !FALLBACK then return lanes[b].free_n > reserved[b]; end;
  return resolve_next = l & (settled() | !RELEASE_WAIT);
end;

procedure posted_append(r : label_t);
var h : label_t;
var claimed_header : boolean;
begin
  claimed_header := false;
  for i : label_t do
    if !claimed_header & !isundefined(wait[i]) then
      if wait[i] = W_WAITING & satisfies(i, r) then
        claimed_header := true;
        h := i;
      end;
    end;
  end;
  emit(r, RCV_POSTED, r, false);
  if claimed_header then
    undefine wait[h];
    reserved[bucket_of(h)] := reserved[bucket_of(h)] - 1;
    visit[h] := V_CLAIMED;
    emit(h, HDR_MATCHED, r, true);
  else
    posted[posted_n] := r;
    posted_n := posted_n + 1;
  end;
end;

procedure posted_step();
var l : label_t;
var p : mark_t;
var partner : label_t;
var b : lane_t;
begin
  if !p_can_move() then return; end;
  moved := true;
  if !isundefined(append_req) then
    posted_append(append_req);
    undefine append_req;
    return;
  end;

  l := p_next;
  if fields[l].kind = DRN then
    visit[l] := V_RESERVED;
  elsif fields[l].kind = RCV then
    visit[l] := V_RESERVED;
  else
    p := posted_hit(l);
    if p != OPS then
      partner := posted[p];
      for h : label_t do
        if !isundefined(wait[h]) then
          if wait[h] = W_WAITING & satisfies(h, partner) then
            error "later header takes the receive an earlier waiting header is owed";
          end;
        end;
      end;
      for j : label_t do
        if j >= p & j + 1 < posted_n then posted[j] := posted[j+1]; end;
      end;
      posted_n := posted_n - 1;
      undefine posted[posted_n];
      visit[l] := V_HIT;
      emit(l, HDR_MATCHED, partner, true);
    else
      b := bucket_of(l);
      if lanes[b].free_n > reserved[b] then
        reserved[b] := reserved[b] + 1;
        wait[l] := W_WAITING;
        visit[l] := V_WAIT;
      else
        visit[l] := V_FAILED;
      end;
    end;
  end;
  p_next := p_next + 1;
end;

-- ---------------------------------------------------------------- housekeeping
procedure housekeeping();
var r : label_t;
begin
  -- deferred release
  for b : lane_t do
    for s : slot_t do
      if lanes[b].state[s] = HELD then
        if !walk_before(b, lanes[b].held_by[s]) then
          release(b, s);
        end;
      end;
    end;
  end;

  -- recent inserts and log entries no walk can still need
  for l : label_t do
    if !isundefined(wait[l]) then
      if wait[l] != W_WAITING then
        if !later(l, lanes[bucket_of(l)].applied, lanes[bucket_of(l)].number)
         & !walk_before(bucket_of(l), l) then
          undefine wait[l];
          undefine slot_of[l];
        end;
      end;
    end;
    if logged(l) then
      if log[l].state = LOG_APPLIED & !walk_before(log[l].lane, l) then
        undefine log[l];
      end;
    end;
  end;

  -- lane results registered for the resolve
  for r : label_t do
    if r >= resolve_next & r < issue_next & fields[r].kind = RCV then
      for b : lane_t do
        if walk[r][b].state = RL_ENDED then walk[r][b].state := RL_DONE; end;
      end;
    end;
  end;
end;

-- The bound seen by the lanes in a cycle is the oldest first match that
-- the lanes had reported BOUND_DELAY cycles before. A longer delay passes
-- the bound through one stage per cycle, and only to a pass that was
-- running when it was presented.
procedure update_bound(var next_bound : bound_t);
var last : 0..BOUND_DELAY;
begin
  for r : label_t do
    if r >= resolve_next & r < issue_next then
      if isundefined(next_bound[r]) then
        undefine bound[r];
      else
        bound[r] := next_bound[r];
      end;
    end;
  end;
  if BOUND_DELAY > 2 then
    last := BOUND_DELAY - 3;
    for b : lane_t do
      for r : label_t do
        if !isundefined(bound_pipe[last][b][r]) then
          if walk[r][b].state = RL_ACTIVE then
            walk[r][b].bound := bound_pipe[last][b][r];
          end;
        end;
      end;
      for d := BOUND_DELAY to 1 by -1 do
        if d <= last then bound_pipe[d][b] := bound_pipe[d-1][b]; end;
      end;
      undefine bound_pipe[0][b];
      for r : label_t do
        if r >= resolve_next & r < issue_next & fields[r].kind = RCV then
          if !isundefined(bound[r]) & walk[r][b].state = RL_ACTIVE then
            bound_pipe[0][b][r] := bound[r];
          end;
        end;
      end;
    end;
  end;
end;

procedure sample_bound(var next_bound : bound_t);
begin
  undefine next_bound;
  for r : label_t do
    if r >= resolve_next & r < issue_next & fields[r].kind = RCV then
      if fields[r].source = BANKS then
        for b : lane_t do
          if walk[r][b].state != RL_OFF & walk[r][b].state != RL_QUEUED then
            if walk[r][b].count > 0 then
              if isundefined(next_bound[r]) then
                next_bound[r] := walk[r][b].found[0].label;
              elsif walk[r][b].found[0].label < next_bound[r] then
                next_bound[r] := walk[r][b].found[0].label;
              end;
            end;
          end;
        end;
        if !isundefined(bound[r]) & !isundefined(next_bound[r]) then
          if bound[r] < next_bound[r] then next_bound[r] := bound[r]; end;
        end;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------- arrivals
procedure arrive(kind : kind_t; source : source_t; tag : tag_t);
var l : label_t;
begin
  l := arrived;
  fields[l].kind := kind;
  fields[l].source := source;
  fields[l].tag := tag;
  if kind = DRN then
    drains := drains + 1;
  else
    if tag = tags_used then tags_used := tags_used + 1; end;
    if source < BANKS & source = sources_used then sources_used := sources_used + 1; end;
  end;
  reference(l);
  emitted[l] := false;
  arrived := arrived + 1;
end;

-- Tags and sources are interchangeable, so an operation uses a new tag or
-- source only if it is the lowest one not yet used.
function arrival_allowed(kind : kind_t; source : source_t; tag : tag_t) : boolean;
begin
  if arrived >= OPS | arrived - resolve_next >= QUEUE | fenced then return false; end;
  if kind = DRN then return drains < DRAINS & source = 0 & tag = 0; end;
  if kind = HDR & source = BANKS then return false; end;
  if tag > tags_used then return false; end;
  if source < BANKS & source > sources_used then return false; end;
  return FALLBACK | !ref_overflows(kind, source, tag);
end;

function work_pending() : boolean;
begin
  if resolve_next < arrived | !isundefined(append_req) | !isundefined(pending) then return true; end;
  for b : lane_t do
    if lanes[b].queued > 0 | lanes[b].mode != L_IDLE | !isundefined(lanes[b].request.kind) then
      return true;
    end;
  end;
  return false;
end;

function idle() : boolean;
begin
  if work_pending() then return false; end;
  for b : lane_t do
    for s : slot_t do
      if lanes[b].state[s] = HELD | lanes[b].state[s] = ALLOC then return false; end;
    end;
  end;
  return true;
end;

-- After a fence the lanes apply their queued updates in order, P ends a
-- pending append and the resolve hands back the rest, all in one step,
-- because nothing else runs any more and their order does not matter.
procedure settle_fence();
var l : label_t;
begin
  for b : lane_t do
    if !isundefined(lanes[b].request.kind) then
      apply_remove(b, lanes[b].request.label);
      log[lanes[b].request.label].state := LOG_APPLIED;
      undefine lanes[b].request;
    end;
    while lanes[b].queued > 0 do
      l := lanes[b].queue[0].label;
      dequeue(b);
      if fields[l].kind = HDR then
        apply_insert(b, l, log[l].slot);
      else
        apply_remove(b, l);
      end;
      log[l].state := LOG_APPLIED;
    end;
  end;
  undefine pending;
  if !isundefined(append_req) then
    posted_append(append_req);
    undefine append_req;
  end;
  while resolve_next < arrived do
    hand_back(resolve_next);
    resolve_next := resolve_next + 1;
  end;
  housekeeping();
end;

-- ---------------------------------------------------------------- one cycle
-- Lanes step first and the resolve reads results they registered in an
-- earlier cycle. Requests queued in a cycle reach a lane in the next one.
procedure cycle(arrival : 0..3; source : source_t; tag : tag_t; p_go : boolean; r_go : boolean;
                corrected : 0..BANKS);
var next_bound : bound_t;
begin
  moved := false;
  if !isundefined(pending) then
    if !fenced then enqueue(bucket_of(pending), REQ_INSERT, pending); end;
    undefine pending;
    moved := true;
  end;
  sample_bound(next_bound);

  for b : lane_t do lane_step(b, corrected = b); end;
  if r_go then resolve_step(next_bound); end;
  issue_step();
  if p_go then posted_step(); end;
  if arrival = 1 then arrive(HDR, source, tag); moved := true; end;
  if arrival = 2 then arrive(RCV, source, tag); moved := true; end;
  if arrival = 3 then arrive(DRN, source, tag); moved := true; end;
  housekeeping();
  update_bound(next_bound);

  if !moved & p_go & r_go & work_pending() then
    error "pipeline stopped with work pending";
  end;
  moved := false;
end;

-- ---------------------------------------------------------------- rules
ruleset source : source_t; tag : tag_t do
  rule "header stored before the run"
    arrived < STORED & posted_n = 0 & idle() & source < BANKS
  & arrival_allowed(HDR, source, tag)
  ==>
  var b : lane_t;
  var s : slot_t;
  begin
    b := source;
    arrive(HDR, source, tag);
    s := allocate(b);
    if FENCES > 0 then live[b][s] := true; end;
    apply_insert(b, arrived - 1, s);
    if !TAIL_HORIZON then stamp_next := arrived; end;
    p_next := arrived;
    issue_next := arrived;
    resolve_next := arrived;
    visit[arrived - 1] := V_WAIT;
    emit(arrived - 1, HDR_STORED, arrived - 1, false);
  end;
end;

ruleset bad : 0..BANKS do
  rule "double-bit error fences the engine"
    fences < FENCES & !fenced & updates_pending()
  & (bad < BANKS -> removal_with_predecessor(bad))
  ==>
  begin
    fence(bad);
    settle_fence();
  end;
end;

ruleset arrival : 0..3; source : source_t; tag : tag_t; p_go : boolean; r_go : boolean;
        corrected : 0..BANKS do
  rule "core cycle"
    (corrected < BANKS -> corrections < CORRECTIONS & lanes[corrected].mode = L_PASS)
  &     (arrival = 0 -> (source = 0 & tag = 0))
  & (arrival = 1 -> arrival_allowed(HDR, source, tag))
  & (arrival = 2 -> arrival_allowed(RCV, source, tag))
  & (arrival = 3 -> arrival_allowed(DRN, source, tag))
  & (!p_go -> p_can_move())
  & (!r_go -> resolve_ready())
  & (arrival != 0 | work_pending() | resolve_next < arrived)
  ==>
  begin
    cycle(arrival, source, tag, p_go, r_go, corrected);
  end;
end;

-- ---------------------------------------------------------------- start
startstate
begin
  undefine fields;
  undefine ref_unexp;
  undefine ref_posted;
  undefine expected;
  ref_fallback := false;
  undefine drain_unexp;
  undefine drain_posted;
  drain_unexp_n := 0;
  drain_posted_n := 0;
  drains := 0;
  fallback := false;
  fenced := false;
  fences := 0;
  undefine live;
  undefine bad_pred;
  undefine answered;
  undefine pending;
  undefine emitted;
  undefine last_label;
  undefine last_code;
  undefine taken_by;
  undefine visit;
  undefine posted;
  undefine wait;
  undefine slot_of;
  undefine append_req;
  undefine walk;
  undefine bound;
  undefine bound_pipe;
  undefine resumes;
  undefine limit;
  undefine log;
  arrived := 0;
  tags_used := 0;
  sources_used := 0;
  ref_unexp_n := 0;
  ref_posted_n := 0;
  p_next := 0;
  posted_n := 0;
  issue_next := 0;
  resolve_next := 0;
  stamp_next := 0;
  corrections := 0;
  moved := false;
  for b : lane_t do
    reserved[b] := 0;
    scan[b] := false;
    if FENCES > 0 then
      for s : slot_t do live[b][s] := false; end;
    end;
    undefine lanes[b];
    for s : slot_t do
      lanes[b].state[s] := FREE;
      lanes[b].free[s] := SLOTS - 1 - s;
    end;
    lanes[b].free_n := SLOTS;
    lanes[b].head := SLOTS;
    lanes[b].tail := SLOTS;
    lanes[b].count := 0;
    lanes[b].applied := 0;
    if NUMBERED then
      lanes[b].number := SEQ_START;
      lanes[b].issued := SEQ_START;
    end;
    lanes[b].queued := 0;
    lanes[b].mode := L_IDLE;
    lanes[b].last_written := SLOTS;
  end;
end;

-- ---------------------------------------------------------------- properties
function bank_sound(b : lane_t) : boolean;
var cursor : link_t;
var last : link_t;
var seen : 0..SLOTS;
var live : 0..SLOTS;
begin
  cursor := lanes[b].head;
  last := SLOTS;
  seen := 0;
  for k := 1 to SLOTS do
    if cursor != SLOTS then
      if lanes[b].state[cursor] != LIVE then return false; end;
      if last != SLOTS then
        if lanes[b].word[cursor].label <= lanes[b].word[last].label then return false; end;
        if lanes[b].word[last].next_label != lanes[b].word[cursor].label then return false; end;
      end;
      seen := seen + 1;
      last := cursor;
      cursor := lanes[b].word[cursor].next;
    end;
  end;
  if cursor != SLOTS | last != lanes[b].tail then return false; end;
  live := 0;
  for s : slot_t do
    if lanes[b].state[s] = LIVE then live := live + 1; end;
  end;
  if seen != live | live != lanes[b].count then return false; end;
  if lanes[b].head != SLOTS then
    if lanes[b].window.label != lanes[b].word[lanes[b].head].label
     | lanes[b].window.next != lanes[b].word[lanes[b].head].next then
      return false;
    end;
    if lanes[b].tail_image.label != lanes[b].word[lanes[b].tail].label
     | lanes[b].tail_image.next != SLOTS then
      return false;
    end;
  end;
  return true;
end;

invariant "bank lists sound (every live entry linked once, in arrival order)"
  forall b : lane_t do scan[b] | bank_sound(b) end;

function stores_agree() : boolean;
var cursor : array [lane_t] of link_t;
var b : lane_t;
begin
  if posted_n != ref_posted_n then return false; end;
  for i : label_t do
    if i < posted_n then
      if posted[i] != ref_posted[i] then return false; end;
    end;
  end;
  for c : lane_t do cursor[c] := lanes[c].head; end;
  for i : label_t do
    if i < ref_unexp_n then
      b := bucket_of(ref_unexp[i]);
      if cursor[b] = SLOTS then return false; end;
      if lanes[b].word[cursor[b]].label != ref_unexp[i] then return false; end;
      cursor[b] := lanes[b].word[cursor[b]].next;
    end;
  end;
  for c : lane_t do
    if cursor[c] != SLOTS then return false; end;
  end;
  return true;
end;

invariant "stores agree with the linear-list model when idle"
  (idle() & !fenced) -> stores_agree();

invariant "fenced buckets hold exactly the headers stored and not taken"
  fenced_quiet() -> forall b : lane_t do drain_sound(b) end;

invariant "every operation has its result when idle"
  idle() -> forall l : label_t do l < arrived -> emitted[l] end;
