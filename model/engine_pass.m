-- ============================================================================
-- engine_pass.m : batched-pass bucket side, cycle by cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  BANKS        : 2;     -- lanes, one bucket each (8)
  SLOTS        : 3;     -- entries per bank (512)
  TAGS         : 2;
  OPS          : 5;     -- labels in one run, stored headers included
  STORED       : 3;     -- headers that may be stored before the run starts
  QUEUE        : 5;     -- operations arrived and not answered (128)
  WAITING      : 2;     -- waiting list (16)
  K            : 2;     -- receives in one pass (4)

-- ---------------------------------------------------------------- mechanisms
-- Each switch removes one mechanism of the batched pass. Every switch set
-- to false makes the model fail except TAKE_AT_TURN, without which it
-- still passes.
  TAKEN_SKIP       : true;  -- a pass skips the entries TAKEN by the older pass
  FREE_RULE        : true;  -- a key ends at its first FREE match, not its first match
  MATCH_LIMIT      : true;  -- key k ends at its (k+1)-th match, not its k-th
  WINDOW_HEADERS   : true;  -- headers whose insert the pass did not see are candidates
  REMOVE_AT_TURN   : true;  -- REMOVE sent at the turn, not at the resolve
  RELEASE_WAIT     : true;  -- removed slot released once the reading pass has ended
  TAKE_AT_TURN     : true;  -- keys behind the first window choice choose and TAKE at their turn

-- ---------------------------------------------------------------- decisions
-- Points on which the pass rules are silent or wrong, as the model settles
-- them. INSERT_FIRST is a free choice and passes either way. The model
-- fails without INSERT_WAIT or CLOSE_WAIT. STAMP_ORDER and MARK_TO_RELEASE
-- guard cases that need more operations than a run holds, so both pass.
  INSERT_FIRST     : false; -- a pending INSERT goes ahead of a pass start in its lane
  STAMP_ORDER      : true;  -- oldest candidate by stamp, not bank entries first
  INSERT_WAIT      : true;  -- INSERT waits while an open choice can still take the header
  MARK_TO_RELEASE  : true;  -- a TAKEN mark ends when its slot is released, not at CLOSE
  CLOSE_WAIT       : true;  -- CLOSE waits until the slots of the pass are released

-- ---------------------------------------------------------------- fence
-- A double-bit error may fence the engine once a receive has resolved and
-- before its turn.
  FENCES           : 0;

type
  label_t  : 0..OPS-1;
  mark_t   : 0..OPS;                -- v: labels below v
  lane_t   : 0..BANKS-1;
  source_t : 0..BANKS;              -- BANKS is any-source
  tag_t    : 0..TAGS-1;
  slot_t   : 0..SLOTS-1;
  link_t   : 0..SLOTS;              -- SLOTS is no entry
  key_t    : 0..K-1;
  store_t  : 0..1;                  -- record store of a held pass
  index_t  : 0..SLOTS-1;            -- record index within a pass

  kind_t   : enum { HDR, RCV };
  code_t   : enum { HDR_MATCHED, RCV_MATCHED, HDR_STORED, RCV_POSTED,
                    HDR_RETURNED, RCV_RETURNED };
  visit_t  : enum { V_HIT, V_WAIT, V_RESERVED, V_CLAIMED };
  header_t : enum { H_WAITING, H_PENDING, H_INSERTED };
  slot_state_t : enum { FREE, ALLOC, LIVE, HELD };
  walk_state_t : enum { RL_OFF, RL_QUEUED, RL_ACTIVE, RL_ENDED };
  reason_t : enum { END_TAIL, END_BOUND, END_LIMIT };
  pass_state_t : enum { PS_OPEN, PS_READING, PS_RESOLVED };
  choice_kind_t : enum { C_BANK, C_WINDOW, C_NONE, C_DEFERRED };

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
  -- link pointed to when written, so that a read of a reused slot is seen.
  word_t : record
    label      : label_t;
    next       : link_t;
    next_label : label_t;
  end;

  entry_record_t : record
    slot    : slot_t;
    label   : label_t;
    pred    : link_t;               -- SLOTS: the entry is the head
    succ    : link_t;               -- SLOTS: the entry is the tail
    taken   : boolean;
    removed : boolean;
  end;

  -- one key in one lane
  walk_t : record
    state   : walk_state_t;
    found   : array [key_t] of index_t;
    found_n : 0..K;
    free    : boolean;              -- the last match reported was FREE
    reason  : reason_t;
  end;

  pass_t : record
    state : pass_state_t;
    keys  : array [key_t] of label_t;
    key_n : 0..K;
    view  : array [lane_t] of mark_t;    -- inserts seen in each lane
    store : array [lane_t] of store_t;   -- record store in each lane
  end;

  choice_t : record
    kind  : choice_kind_t;
    label : label_t;
    lane  : lane_t;
    index : index_t;
  end;

  lane_rec_t : record
    word       : array [slot_t] of word_t;
    state      : array [slot_t] of slot_state_t;
    free       : array [slot_t] of slot_t;
    free_n     : 0..SLOTS;
    head       : link_t;
    tail       : link_t;
    count      : 0..SLOTS;
    tail_image : word_t;
    inserted   : mark_t;            -- label after the last INSERT
    held       : array [store_t] of label_t;
    records    : array [store_t] of array [index_t] of entry_record_t;
    record_n   : array [store_t] of 0..SLOTS;
    reading    : store_t;           -- undefined when no pass reads
    cursor     : link_t;
    cursor_label : label_t;
    cursor_pred  : link_t;
  end;

  bound_t : array [label_t] of label_t;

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
  header       : array [label_t] of header_t;
  slot_of      : array [label_t] of slot_t;
  reserved     : array [lane_t] of 0..SLOTS;
  append_req   : label_t;

  -- pass side
  issue_next   : mark_t;
  turn_next    : mark_t;
  forming      : label_t;
  passes       : array [label_t] of pass_t;  -- by first receive
  pass_of      : array [label_t] of label_t;
  key_of       : array [label_t] of key_t;
  walk         : array [label_t] of array [lane_t] of walk_t;
  choice       : array [label_t] of choice_t;
  chosen_by    : array [label_t] of label_t; -- window header held by an open choice
  lanes        : array [lane_t] of lane_rec_t;

  -- set by every unit that changes state in a cycle
  moved        : boolean;

  -- fence
  fenced       : boolean;
  fences       : 0..FENCES;
  answered     : array [label_t] of boolean; -- HDR_STORED emitted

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
  if fields[l].kind = HDR then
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

-- ---------------------------------------------------------------- bank
procedure release(b : lane_t; s : slot_t);
begin
  lanes[b].state[s] := FREE;
  undefine lanes[b].word[s];
  lanes[b].free[lanes[b].free_n] := s;
  lanes[b].free_n := lanes[b].free_n + 1;
end;

procedure allocate(b : lane_t; var s : slot_t);
begin
  assert lanes[b].free_n > 0 "header found no free slot";
  s := lanes[b].free[lanes[b].free_n - 1];
  lanes[b].free_n := lanes[b].free_n - 1;
  undefine lanes[b].free[lanes[b].free_n];
  assert lanes[b].state[s] = FREE "slot on the free chain in use";
  lanes[b].state[s] := ALLOC;
end;

-- New word and the old tail from the tail image, both on the write port.
-- Records whose entry was the tail take the new successor.
procedure apply_insert(b : lane_t; h : label_t);
var s : slot_t;
var old : link_t;
begin
  s := slot_of[h];
  assert lanes[b].state[s] = ALLOC "INSERT into a slot that was not allocated";
  assert isundefined(lanes[b].reading) "INSERT while a pass reads";
  old := lanes[b].tail;
  lanes[b].word[s].label := h;
  lanes[b].word[s].next := SLOTS;
  undefine lanes[b].word[s].next_label;
  if old = SLOTS then
    lanes[b].head := s;
  else
    lanes[b].word[old] := lanes[b].tail_image;
    lanes[b].word[old].next := s;
    lanes[b].word[old].next_label := h;
    for st : store_t do
      for i : index_t do
        if i < lanes[b].record_n[st] then
          if !lanes[b].records[st][i].removed & lanes[b].records[st][i].slot = old then
            lanes[b].records[st][i].succ := s;
          end;
        end;
      end;
    end;
  end;
  lanes[b].tail := s;
  lanes[b].tail_image := lanes[b].word[s];
  lanes[b].state[s] := LIVE;
  lanes[b].count := lanes[b].count + 1;
  lanes[b].inserted := h + 1;
  header[h] := H_INSERTED;
  undefine slot_of[h];
end;

-- The predecessor of the record gets the current successor, or the head
-- advances. Records of both held passes that named the entry follow it.
procedure apply_remove(b : lane_t; st : store_t; i : index_t);
var x : slot_t;
var pred : link_t;
var succ : link_t;
begin
  x := lanes[b].records[st][i].slot;
  pred := lanes[b].records[st][i].pred;
  succ := lanes[b].records[st][i].succ;
  assert lanes[b].records[st][i].taken "REMOVE of an entry not TAKEN";
  assert !lanes[b].records[st][i].removed "REMOVE of an entry twice";
  if lanes[b].state[x] != LIVE | lanes[b].word[x].label != lanes[b].records[st][i].label then
    error "removal of an entry that is not live";
  end;
  if !isundefined(lanes[b].reading) then
    if lanes[b].cursor_pred = x then
      error "removal of the predecessor that the reading pass holds";
    end;
  end;

  if pred = SLOTS then
    if lanes[b].head != x then error "removal relinks a stale head"; end;
    lanes[b].head := succ;
  else
    if lanes[b].state[pred] != LIVE | lanes[b].word[pred].next != x then
      error "removal relinks a stale predecessor";
    end;
    lanes[b].word[pred].next := succ;
    if succ = SLOTS then
      undefine lanes[b].word[pred].next_label;
    else
      lanes[b].word[pred].next_label := lanes[b].word[succ].label;
    end;
  end;
  if succ = SLOTS then
    if lanes[b].tail != x then error "removal relinks a stale tail"; end;
    lanes[b].tail := pred;
    if pred = SLOTS then
      undefine lanes[b].tail_image;
    else
      lanes[b].tail_image := lanes[b].word[pred];
    end;
  elsif lanes[b].word[x].next != succ then
    error "removal relinks a stale successor";
  end;

  for t : store_t do
    for j : index_t do
      if j < lanes[b].record_n[t] then
        if !lanes[b].records[t][j].removed then
          if lanes[b].records[t][j].pred = x then lanes[b].records[t][j].pred := pred; end;
          if lanes[b].records[t][j].succ = x then lanes[b].records[t][j].succ := succ; end;
        end;
      end;
    end;
  end;
  lanes[b].records[st][i].removed := true;
  lanes[b].count := lanes[b].count - 1;

  -- A pass that started before this removal may still follow its link.
  if RELEASE_WAIT & !isundefined(lanes[b].reading) then
    cover true "removed slot held for the reading pass";
    lanes[b].state[x] := HELD;
  else
    release(b, x);
  end;
end;

-- ---------------------------------------------------------------- lane reads
-- A TAKEN mark lasts while its slot can still hold the TAKEN entry.
function taken_mark(b : lane_t; s : slot_t) : boolean;
begin
  if !TAKEN_SKIP then return false; end;
  for st : store_t do
    if st != lanes[b].reading & !isundefined(lanes[b].held[st]) then
      for i : index_t do
        if i < lanes[b].record_n[st] then
          if lanes[b].records[st][i].slot = s & lanes[b].records[st][i].taken then
            if !MARK_TO_RELEASE | !lanes[b].records[st][i].removed | lanes[b].state[s] = HELD then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function match_limit(k : key_t) : 1..K;
begin
  if MATCH_LIMIT then return k + 1; end;
  if k = 0 then return 1; end;
  return k;
end;

procedure end_reading(b : lane_t);
begin
  undefine lanes[b].reading;
  undefine lanes[b].cursor;
  undefine lanes[b].cursor_label;
  undefine lanes[b].cursor_pred;
  for s : slot_t do
    if lanes[b].state[s] = HELD then release(b, s); end;
  end;
end;

procedure end_key(r : label_t; b : lane_t; reason : reason_t);
begin
  walk[r][b].state := RL_ENDED;
  walk[r][b].reason := reason;
end;

-- One entry for every active key of the reading pass.
procedure read_step(b : lane_t; var bound : bound_t);
var s : slot_t;
var e : word_t;
var st : store_t;
var p : label_t;
var r : label_t;
var n : 0..K;
var active : array [key_t] of boolean;
var matched : array [key_t] of boolean;
var made : boolean;
var index : index_t;
var free : boolean;
var more : boolean;
begin
  s := lanes[b].cursor;
  if lanes[b].state[s] = FREE then
    error "walk read a released slot";
  end;
  if lanes[b].word[s].label != lanes[b].cursor_label then
    error "walk followed a link into a reused slot";
  end;
  e := lanes[b].word[s];
  st := lanes[b].reading;
  p := lanes[b].held[st];

  for k : key_t do
    active[k] := false;
    matched[k] := false;
    if k < passes[p].key_n then
      active[k] := walk[passes[p].keys[k]][b].state = RL_ACTIVE;
    end;
  end;

  if !taken_mark(b, s) then
    made := false;
    for k : key_t do
      if active[k] then
        r := passes[p].keys[k];
        n := walk[r][b].found_n;
        if n = 0 & fields[r].source = BANKS & !isundefined(bound[r]) & e.label > bound[r] then
          cover true "any-source key ended at its bound";
          end_key(r, b, END_BOUND);
        elsif satisfies(e.label, r) then
          if !made then
            assert lanes[b].record_n[st] < SLOTS "record store full";
            index := lanes[b].record_n[st];
            lanes[b].records[st][index].slot := s;
            lanes[b].records[st][index].label := e.label;
            lanes[b].records[st][index].pred := lanes[b].cursor_pred;
            lanes[b].records[st][index].succ := e.next;
            lanes[b].records[st][index].taken := false;
            lanes[b].records[st][index].removed := false;
            lanes[b].record_n[st] := index + 1;
            made := true;
          end;
          matched[k] := true;
          free := true;
          for j : key_t do
            if j < k & matched[j] then free := false; end;
          end;
          walk[r][b].found[n] := index;
          walk[r][b].found_n := n + 1;
          walk[r][b].free := free;
          cover !free "match that is not FREE";
          if (free & FREE_RULE) | !FREE_RULE | n + 1 >= match_limit(k) then
            end_key(r, b, END_LIMIT);
          end;
        end;
      end;
    end;
    lanes[b].cursor_pred := s;
  else
    cover true "TAKEN entry skipped";
  end;

  more := false;
  for k : key_t do
    if active[k] then
      r := passes[p].keys[k];
      if walk[r][b].state = RL_ACTIVE then
        if e.next = SLOTS then
          end_key(r, b, END_TAIL);
        else
          more := true;
        end;
      end;
    end;
  end;
  if more then
    lanes[b].cursor := e.next;
    lanes[b].cursor_label := e.next_label;
  else
    end_reading(b);
  end;
end;

-- Oldest FREE match of every any-source key, as B broadcasts it.
procedure sample_bound(var bound : bound_t);
var p : label_t;
var l : label_t;
begin
  undefine bound;
  for r : label_t do
    if r >= turn_next & r < issue_next & fields[r].kind = RCV & fields[r].source = BANKS then
      p := pass_of[r];
      if passes[p].state = PS_READING then
        for b : lane_t do
          if walk[r][b].state = RL_ACTIVE | walk[r][b].state = RL_ENDED then
            if walk[r][b].found_n > 0 then
              if walk[r][b].free then
                l := lanes[b].records[passes[p].store[b]][walk[r][b].found[walk[r][b].found_n - 1]].label;
                if isundefined(bound[r]) then
                  bound[r] := l;
                elsif l < bound[r] then
                  bound[r] := l;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------- choice
-- Bank entries that an earlier key of the same pass took are no candidates.
function bank_taken_earlier(r : label_t; b : lane_t; i : index_t) : boolean;
var p : label_t;
var q : label_t;
begin
  p := pass_of[r];
  for k : key_t do
    if k < key_of[r] then
      q := passes[p].keys[k];
      if !isundefined(choice[q].kind) then
        if choice[q].kind = C_BANK & choice[q].lane = b & choice[q].index = i then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- A window header held by an open choice of an earlier receive, or taken.
function window_taken(h : label_t; r : label_t) : boolean;
begin
  if !isundefined(taken_by[h]) then return true; end;
  if isundefined(chosen_by[h]) then return false; end;
  return chosen_by[h] < r;
end;

function window_candidate(h : label_t; r : label_t) : boolean;
var b : lane_t;
begin
  if !WINDOW_HEADERS | h >= r then return false; end;
  if fields[h].kind != HDR then return false; end;
  if isundefined(header[h]) then return false; end;
  b := bucket_of(h);
  if walk[r][b].state = RL_OFF | !satisfies(h, r) then return false; end;
  if h < passes[pass_of[r]].view[b] then return false; end;
  return !window_taken(h, r);
end;

-- Oldest candidate by stamp. Without STAMP_ORDER every bank entry counts
-- as older than every window header.
function older(label : label_t; bank : boolean; have : boolean; best : label_t; best_bank : boolean) : boolean;
begin
  if !have then return true; end;
  if !STAMP_ORDER & bank != best_bank then return bank; end;
  return label < best;
end;

procedure choose(r : label_t);
var p : label_t;
var st : store_t;
var i : index_t;
var l : label_t;
var have : boolean;
var best : label_t;
var best_bank : boolean;
begin
  p := pass_of[r];
  have := false;
  best := 0;
  best_bank := false;
  undefine choice[r];
  for b : lane_t do
    if walk[r][b].state != RL_OFF then
      st := passes[p].store[b];
      for m : key_t do
        if m < walk[r][b].found_n then
          i := walk[r][b].found[m];
          l := lanes[b].records[st][i].label;
          if !bank_taken_earlier(r, b, i) then
            if older(l, true, have, best, best_bank) then
              have := true;
              best := l;
              best_bank := true;
              choice[r].kind := C_BANK;
              choice[r].label := l;
              choice[r].lane := b;
              choice[r].index := i;
            end;
          end;
        end;
      end;
    end;
  end;
  for h : label_t do
    if window_candidate(h, r) then
      if older(h, false, have, best, best_bank) then
        have := true;
        best := h;
        best_bank := false;
        undefine choice[r];
        choice[r].kind := C_WINDOW;
        choice[r].label := h;
      end;
    end;
  end;
  if !have then
    choice[r].kind := C_NONE;
  elsif !best_bank then
    chosen_by[best] := r;
  end;
end;

-- TAKE to the lane. It must arrive before the next pass of the lane starts.
procedure take(r : label_t);
var b : lane_t;
var st : store_t;
begin
  b := choice[r].lane;
  st := passes[pass_of[r]].store[b];
  for t : store_t do
    if t != st & !isundefined(lanes[b].held[t]) then
      if lanes[b].held[t] > pass_of[r] then
        error "TAKE reached a lane after its next pass started";
      end;
    end;
  end;
  lanes[b].records[st][choice[r].index].taken := true;
  if !REMOVE_AT_TURN then apply_remove(b, st, choice[r].index); end;
end;

-- P4: keys in order. Behind the first key that chose a window header the
-- choice waits for the turn.
procedure resolve_pass(p : label_t);
var r : label_t;
var defer : boolean;
begin
  defer := false;
  for k : key_t do
    if k < passes[p].key_n then
      r := passes[p].keys[k];
      if defer then
        undefine choice[r];
        choice[r].kind := C_DEFERRED;
      else
        choose(r);
        if choice[r].kind = C_BANK then
          take(r);
        elsif choice[r].kind = C_WINDOW & TAKE_AT_TURN then
          defer := true;
        end;
      end;
    end;
  end;
  cover passes[p].key_n = K "pass of K receives resolved";
  passes[p].state := PS_RESOLVED;
end;

function pass_ended(p : label_t) : boolean;
var r : label_t;
begin
  if passes[p].state != PS_READING then return false; end;
  for k : key_t do
    if k < passes[p].key_n then
      r := passes[p].keys[k];
      for b : lane_t do
        if walk[r][b].state != RL_OFF & walk[r][b].state != RL_ENDED then return false; end;
      end;
    end;
  end;
  return true;
end;

procedure resolve_step();
var done : boolean;
begin
  done := false;
  for p : label_t do
    if !done & !isundefined(passes[p].state) then
      if pass_ended(p) then
        resolve_pass(p);
        done := true;
        moved := true;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------- turns
procedure retire_header(h : label_t);
var b : lane_t;
var s : slot_t;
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
    allocate(b, s);
    reserved[b] := reserved[b] - 1;
    header[h] := H_PENDING;
    slot_of[h] := s;
    emit(h, HDR_STORED, h, false);
  else
    error "header retired before the posted side visited it";
  end;
end;

-- A choice of a window header that an append claimed, or that an earlier
-- receive took at its own turn, is made again from what is left.
procedure turn_receive(r : label_t);
var h : label_t;
var b : lane_t;
var again : boolean;
begin
  if choice[r].kind = C_DEFERRED then
    choose(r);
    if choice[r].kind = C_BANK then take(r); end;
  elsif choice[r].kind = C_WINDOW then
    h := choice[r].label;
    again := visit[h] = V_CLAIMED | isundefined(chosen_by[h]);
    if !again then again := chosen_by[h] != r; end;
    if again then
      cover visit[h] = V_CLAIMED "window choice claimed by an append";
      cover visit[h] != V_CLAIMED "window choice taken by an earlier receive";
      if !isundefined(chosen_by[h]) then
        if chosen_by[h] = r then undefine chosen_by[h]; end;
      end;
      choose(r);
      if choice[r].kind = C_BANK then take(r); end;
    end;
  end;

  switch choice[r].kind
  case C_BANK:
    b := choice[r].lane;
    if !isundefined(taken_by[choice[r].label]) then error "entry taken twice"; end;
    taken_by[choice[r].label] := r;
    if REMOVE_AT_TURN then
      apply_remove(b, passes[pass_of[r]].store[b], choice[r].index);
    end;
    emit(r, RCV_MATCHED, choice[r].label, false);
  case C_WINDOW:
    h := choice[r].label;
    if !isundefined(taken_by[h]) then error "entry taken twice"; end;
    if header[h] = H_INSERTED then error "window header taken after its INSERT"; end;
    assert header[h] = H_PENDING "window header taken before it retired";
    cover true "window header taken at its turn";
    taken_by[h] := r;
    undefine chosen_by[h];
    undefine header[h];
    release(bucket_of(h), slot_of[h]);
    undefine slot_of[h];
    emit(r, RCV_MATCHED, h, false);
  case C_NONE:
    append_req := r;
  else
    error "receive at its turn without a choice";
  end;
end;

function turn_ready() : boolean;
var r : label_t;
begin
  if fenced | turn_next >= arrived | !isundefined(append_req) then return false; end;
  r := turn_next;
  if r >= p_next then return false; end;
  if fields[r].kind = HDR then return true; end;
  if isundefined(pass_of[r]) then return false; end;
  return passes[pass_of[r]].state = PS_RESOLVED;
end;

-- The turn may stall in a cycle in which it is ready, or becomes ready
-- because the pass resolves.
function turn_due() : boolean;
var r : label_t;
begin
  if turn_ready() then return true; end;
  if fenced | turn_next >= arrived | !isundefined(append_req) then return false; end;
  r := turn_next;
  if r >= p_next | fields[r].kind = HDR then return false; end;
  if isundefined(pass_of[r]) then return false; end;
  return pass_ended(pass_of[r]);
end;

procedure turn_step();
begin
  if turn_ready() then
    if fields[turn_next].kind = HDR then
      retire_header(turn_next);
    else
      turn_receive(turn_next);
    end;
    turn_next := turn_next + 1;
    moved := true;
  end;
end;

-- ---------------------------------------------------------------- pass start and inserts
-- Oldest header of the lane whose INSERT is still to be sent, OPS if none.
function next_insert(b : lane_t) : mark_t;
begin
  for h : label_t do
    if !isundefined(header[h]) then
      if header[h] = H_PENDING & bucket_of(h) = b then return h; end;
    end;
  end;
  return OPS;
end;

-- A receive of a started pass that did not see the header and whose
-- choice is still open can take it as a window header.
function window_open(h : label_t) : boolean;
var b : lane_t;
var p : label_t;
begin
  b := bucket_of(h);
  for r : label_t do
    if r > h & r >= turn_next & r < issue_next & fields[r].kind = RCV then
      if in_lane(r, b) & satisfies(h, r) then
        p := pass_of[r];
        if passes[p].state != PS_OPEN & h >= passes[p].view[b] then
          if isundefined(choice[r].kind) then return true; end;
          if choice[r].kind = C_WINDOW | choice[r].kind = C_DEFERRED then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

function insertable(b : lane_t) : boolean;
var h : mark_t;
begin
  if !isundefined(lanes[b].reading) then return false; end;
  h := next_insert(b);
  if h = OPS then return false; end;
  if !isundefined(chosen_by[h]) then return false; end;
  return !(INSERT_WAIT & window_open(h));
end;

function oldest_open() : mark_t;
begin
  for p : label_t do
    if !isundefined(passes[p].state) then
      if passes[p].state = PS_OPEN then return p; end;
    end;
  end;
  return OPS;
end;

function pass_in_lane(p : label_t; b : lane_t) : boolean;
begin
  for k : key_t do
    if k < passes[p].key_n then
      if in_lane(passes[p].keys[k], b) then return true; end;
    end;
  end;
  return false;
end;

-- P2 and P9: no pass reads, a record store is free, and the held pass has
-- resolved with every TAKE sent.
function pass_can_start(p : label_t) : boolean;
var q : label_t;
var stores : 0..2;
begin
  for b : lane_t do
    if pass_in_lane(p, b) then
      if !isundefined(lanes[b].reading) then return false; end;
      if INSERT_FIRST & insertable(b) then return false; end;
      stores := 0;
      for st : store_t do
        if !isundefined(lanes[b].held[st]) then
          stores := stores + 1;
          q := lanes[b].held[st];
          if passes[q].state != PS_RESOLVED then return false; end;
          for k : key_t do
            if k < passes[q].key_n then
              if choice[passes[q].keys[k]].kind = C_DEFERRED then return false; end;
            end;
          end;
        end;
      end;
      if stores = 2 then return false; end;
    end;
  end;
  return true;
end;

procedure start_pass(p : label_t; var busy : array [lane_t] of boolean);
var st : store_t;
var r : label_t;
begin
  if !isundefined(forming) then
    if forming = p then undefine forming; end;
  end;
  passes[p].state := PS_READING;
  for b : lane_t do
    if pass_in_lane(p, b) then
      busy[b] := true;
      if isundefined(lanes[b].held[0]) then st := 0; else st := 1; end;
      lanes[b].held[st] := p;
      lanes[b].record_n[st] := 0;
      undefine lanes[b].records[st];
      passes[p].store[b] := st;
      passes[p].view[b] := lanes[b].inserted;
      for k : key_t do
        if k < passes[p].key_n then
          r := passes[p].keys[k];
          if walk[r][b].state = RL_QUEUED then
            if lanes[b].head = SLOTS then
              end_key(r, b, END_TAIL);
            else
              walk[r][b].state := RL_ACTIVE;
            end;
          end;
        end;
      end;
      cover next_insert(b) != OPS "pass started with an INSERT pending in its lane";
      if lanes[b].head != SLOTS then
        lanes[b].reading := st;
        lanes[b].cursor := lanes[b].head;
        lanes[b].cursor_label := lanes[b].word[lanes[b].head].label;
        lanes[b].cursor_pred := SLOTS;
      end;
    end;
  end;
end;

-- One command per lane and cycle: a PASS, else an INSERT.
procedure start_step();
var p : mark_t;
var busy : array [lane_t] of boolean;
begin
  for b : lane_t do busy[b] := false; end;
  p := oldest_open();
  if p != OPS then
    if pass_can_start(p) then
      start_pass(p, busy);
      moved := true;
    end;
  end;
  for b : lane_t do
    if !busy[b] & insertable(b) then
      apply_insert(b, next_insert(b));
      moved := true;
    elsif !busy[b] & isundefined(lanes[b].reading) & next_insert(b) != OPS then
      cover true "INSERT held back for a window choice";
    end;
  end;
end;

-- P1: receives join the newest pass that has not started, up to K.
procedure issue_step();
var r : label_t;
var p : label_t;
begin
  if fenced then return; end;
  while issue_next < p_next & fields[issue_next].kind != RCV do
    issue_next := issue_next + 1;
  end;
  if issue_next < p_next then
    r := issue_next;
    if isundefined(forming) then
      forming := r;
    elsif passes[forming].key_n = K then
      forming := r;
    end;
    p := forming;
    if p = r then
      undefine passes[p];
      passes[p].state := PS_OPEN;
      passes[p].key_n := 0;
    end;
    passes[p].keys[passes[p].key_n] := r;
    key_of[r] := passes[p].key_n;
    passes[p].key_n := passes[p].key_n + 1;
    pass_of[r] := p;
    for b : lane_t do
      undefine walk[r][b];
      if in_lane(r, b) then
        walk[r][b].state := RL_QUEUED;
        walk[r][b].found_n := 0;
      else
        walk[r][b].state := RL_OFF;
      end;
    end;
    issue_next := issue_next + 1;
    moved := true;
  end;
end;

-- ---------------------------------------------------------------- close
-- A lane drops the records of a pass once every receive of the pass has
-- had its turn and its removals are applied.
procedure close_step();
var answered_all : boolean;
var r : label_t;
var held : boolean;
var open : boolean;
begin
  for p : label_t do
    if !isundefined(passes[p].state) then
      if passes[p].state = PS_RESOLVED then
        answered_all := true;
        for k : key_t do
          if k < passes[p].key_n then
            if passes[p].keys[k] >= turn_next then answered_all := false; end;
            if !isundefined(append_req) then
              if append_req = passes[p].keys[k] then answered_all := false; end;
            end;
          end;
        end;
        if answered_all then
          open := false;
          for b : lane_t do
            if pass_in_lane(p, b) then
              if !isundefined(passes[p].store[b]) then
                held := false;
                for i : index_t do
                  if i < lanes[b].record_n[passes[p].store[b]] then
                    if lanes[b].records[passes[p].store[b]][i].removed
                     & lanes[b].state[lanes[b].records[passes[p].store[b]][i].slot] = HELD then
                      held := true;
                    end;
                  end;
                end;
                if held & CLOSE_WAIT then
                  open := true;
                else
                  undefine lanes[b].held[passes[p].store[b]];
                  undefine lanes[b].records[passes[p].store[b]];
                  lanes[b].record_n[passes[p].store[b]] := 0;
                  undefine passes[p].store[b];
                  moved := true;
                end;
              end;
            end;
          end;
          if !open then
            for k : key_t do
              if k < passes[p].key_n then
                r := passes[p].keys[k];
                undefine walk[r];
                undefine choice[r];
                undefine pass_of[r];
                undefine key_of[r];
              end;
            end;
            undefine passes[p];
          end;
        end;
      end;
    end;
  end;

  -- inserted headers that no open choice can still see as window headers
  for h : label_t do
    if !isundefined(header[h]) then
      if header[h] = H_INSERTED & !window_open(h) then undefine header[h]; end;
    end;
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
    if !isundefined(header[h]) then
      if header[h] = H_WAITING then n := n + 1; end;
    end;
  end;
  return n;
end;

function p_can_move() : boolean;
var l : label_t;
var b : lane_t;
begin
  if fenced then return false; end;
  if !isundefined(append_req) then return true; end;
  if p_next >= arrived then return false; end;
  l := p_next;
  if fields[l].kind = RCV | posted_hit(l) != OPS then return true; end;
  b := bucket_of(l);
  return waiting_count() < WAITING & lanes[b].free_n > reserved[b];
end;

-- E4: the append offers the receive to the waiting list, oldest first.
procedure posted_append(r : label_t);
var h : label_t;
var claimed_header : boolean;
begin
  claimed_header := false;
  for i : label_t do
    if !claimed_header & !isundefined(header[i]) then
      if header[i] = H_WAITING & satisfies(i, r) then
        claimed_header := true;
        h := i;
      end;
    end;
  end;
  emit(r, RCV_POSTED, r, false);
  if claimed_header then
    undefine header[h];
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
  if fields[l].kind = RCV then
    visit[l] := V_RESERVED;
  else
    p := posted_hit(l);
    if p != OPS then
      partner := posted[p];
      for h : label_t do
        if !isundefined(header[h]) then
          if header[h] = H_WAITING & satisfies(h, partner) then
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
      reserved[b] := reserved[b] + 1;
      header[l] := H_WAITING;
      visit[l] := V_WAIT;
    end;
  end;
  p_next := p_next + 1;
end;

-- ---------------------------------------------------------------- fence
-- Every operation not yet answered is handed back in order, TAKEN marks
-- of receives before their turn are cleared (UNTAKE), reading passes are
-- dropped and the inserts of headers already answered HDR_STORED are
-- applied. Nothing else runs after a fence, so these steps are taken at once.
procedure fence();
var h : mark_t;
begin
  fenced := true;
  fences := fences + 1;
  if !isundefined(append_req) then
    posted_append(append_req);
    undefine append_req;
  end;
  for b : lane_t do
    if !isundefined(lanes[b].reading) then end_reading(b); end;
    for st : store_t do
      for i : index_t do
        if i < lanes[b].record_n[st] then
          if !lanes[b].records[st][i].removed then lanes[b].records[st][i].taken := false; end;
        end;
      end;
    end;
  end;
  while turn_next < arrived do
    if !emitted[turn_next] then
      emit(turn_next, (fields[turn_next].kind = HDR ? HDR_RETURNED : RCV_RETURNED), turn_next, false);
    end;
    if fields[turn_next].kind = HDR & !isundefined(header[turn_next]) then
      if header[turn_next] = H_WAITING then
        undefine header[turn_next];
        reserved[bucket_of(turn_next)] := reserved[bucket_of(turn_next)] - 1;
      end;
    end;
    turn_next := turn_next + 1;
  end;
  undefine chosen_by;
  for b : lane_t do
    h := next_insert(b);
    while h != OPS do
      apply_insert(b, h);
      h := next_insert(b);
    end;
  end;
end;

function kept(h : label_t) : boolean;
begin
  if isundefined(answered[h]) then return false; end;
  return answered[h] & isundefined(taken_by[h]);
end;

-- A fenced bucket read through its links holds exactly the headers
-- answered HDR_STORED and not taken, oldest first.
function drain_sound(b : lane_t) : boolean;
var cursor : link_t;
begin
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

-- A receive has resolved and waits for its turn.
function between_resolve_and_turn() : boolean;
begin
  for r : label_t do
    if r >= turn_next & r < issue_next & fields[r].kind = RCV then
      if !isundefined(choice[r].kind) then return true; end;
    end;
  end;
  return false;
end;

-- ---------------------------------------------------------------- arrivals
procedure arrive(kind : kind_t; source : source_t; tag : tag_t);
var l : label_t;
begin
  l := arrived;
  fields[l].kind := kind;
  fields[l].source := source;
  fields[l].tag := tag;
  if tag = tags_used then tags_used := tags_used + 1; end;
  if source < BANKS & source = sources_used then sources_used := sources_used + 1; end;
  reference(l);
  emitted[l] := false;
  arrived := arrived + 1;
end;

-- Tags and sources are interchangeable, so an operation uses a new tag or
-- source only if it is the lowest one not yet used.
function arrival_allowed(kind : kind_t; source : source_t; tag : tag_t) : boolean;
begin
  if arrived >= OPS | arrived - turn_next >= QUEUE | fenced then return false; end;
  if kind = HDR & source = BANKS then return false; end;
  if tag > tags_used then return false; end;
  if source < BANKS & source > sources_used then return false; end;
  return !ref_overflows(kind, source, tag);
end;

function work_pending() : boolean;
begin
  if turn_next < arrived | !isundefined(append_req) then return true; end;
  for p : label_t do
    if !isundefined(passes[p].state) then return true; end;
  end;
  for h : label_t do
    if !isundefined(header[h]) then
      if header[h] = H_PENDING then return true; end;
    end;
  end;
  for b : lane_t do
    if !isundefined(lanes[b].reading) then return true; end;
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
    for st : store_t do
      if !isundefined(lanes[b].held[st]) then return false; end;
    end;
  end;
  return true;
end;

-- ---------------------------------------------------------------- one cycle
-- Lanes read first. The resolve then sees every key that has ended, the
-- turn answers one operation, B starts a pass or sends INSERTs, and the
-- posted side moves last.
procedure cycle(arrival : 0..2; source : source_t; tag : tag_t; p_go : boolean; r_go : boolean);
var bound : bound_t;
begin
  moved := false;
  sample_bound(bound);
  for b : lane_t do
    if !isundefined(lanes[b].reading) then
      read_step(b, bound);
      moved := true;
    end;
  end;
  resolve_step();
  if r_go then turn_step(); end;
  start_step();
  issue_step();
  if p_go then posted_step(); end;
  if arrival = 1 then arrive(HDR, source, tag); moved := true; end;
  if arrival = 2 then arrive(RCV, source, tag); moved := true; end;
  close_step();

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
  var h : label_t;
  var s : slot_t;
  begin
    b := source;
    h := arrived;
    arrive(HDR, source, tag);
    allocate(b, s);
    slot_of[h] := s;
    apply_insert(b, h);
    undefine header[h];
    p_next := arrived;
    issue_next := arrived;
    turn_next := arrived;
    visit[h] := V_WAIT;
    emit(h, HDR_STORED, h, false);
  end;
end;

rule "double-bit error fences the engine"
  fences < FENCES & !fenced & between_resolve_and_turn()
==>
begin
  fence();
  for b : lane_t do
    if !drain_sound(b) then
      error "fenced buckets hold exactly the headers stored and not taken";
    end;
  end;
end;

ruleset arrival : 0..2; source : source_t; tag : tag_t; p_go : boolean; r_go : boolean do
  rule "core cycle"
    !fenced
  & (arrival = 0 -> (source = 0 & tag = 0))
  & (arrival = 1 -> arrival_allowed(HDR, source, tag))
  & (arrival = 2 -> arrival_allowed(RCV, source, tag))
  & (!p_go -> p_can_move())
  & (!r_go -> turn_due())
  & (arrival != 0 | work_pending() | !idle())
  ==>
  begin
    cycle(arrival, source, tag, p_go, r_go);
  end;
end;

-- ---------------------------------------------------------------- start
startstate
begin
  undefine fields;
  undefine ref_unexp;
  undefine ref_posted;
  undefine expected;
  undefine emitted;
  undefine last_label;
  undefine last_code;
  undefine taken_by;
  undefine visit;
  undefine posted;
  undefine header;
  undefine slot_of;
  undefine append_req;
  undefine forming;
  undefine passes;
  undefine pass_of;
  undefine key_of;
  undefine walk;
  undefine choice;
  undefine chosen_by;
  undefine answered;
  arrived := 0;
  tags_used := 0;
  sources_used := 0;
  ref_unexp_n := 0;
  ref_posted_n := 0;
  p_next := 0;
  posted_n := 0;
  issue_next := 0;
  turn_next := 0;
  moved := false;
  fenced := false;
  fences := 0;
  for b : lane_t do
    reserved[b] := 0;
    undefine lanes[b];
    for s : slot_t do
      lanes[b].state[s] := FREE;
      lanes[b].free[s] := SLOTS - 1 - s;
    end;
    lanes[b].free_n := SLOTS;
    lanes[b].head := SLOTS;
    lanes[b].tail := SLOTS;
    lanes[b].count := 0;
    lanes[b].inserted := 0;
    for st : store_t do lanes[b].record_n[st] := 0; end;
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
    if lanes[b].tail_image.label != lanes[b].word[lanes[b].tail].label
     | lanes[b].tail_image.next != SLOTS then
      return false;
    end;
  end;
  return true;
end;

invariant "bank lists sound (every live entry linked once, in arrival order)"
  forall b : lane_t do bank_sound(b) end;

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

invariant "every operation has its result when idle"
  idle() -> forall l : label_t do l < arrived -> emitted[l] end;
