-- ============================================================================
-- link.m : go-back-N link, credits and retraining
-- ============================================================================

-- ---------------------------------------------------------------- sizes
-- Each value stands for the link figure given beside it.
const
  SEQ_MOD      : 4;     -- sequence numbers (1024)
  WINDOW       : 2;     -- unacknowledged flits, half the sequence space (512)
  TAG_MOD      : 8;     -- checker label, two laps of the sequence space
  ENGINES      : 2;     -- engines with queues (4)
  QUEUE_DEPTH  : 1;     -- operation queue per engine (128)
  CREDIT_MOD   : 2;     -- cumulative freed count (1024)
  HOST_SLOTS   : 1;     -- host result slots, fewer than half the sequence space
  MERGE_DEPTH  : 1;     -- results waiting for a sequence number
  WIRE_DEPTH   : 1;     -- flits in flight each way
  TS2_MIN      : 1;     -- TS2 flits sent before going active (8)
  TS1_MIN      : 1;     -- TS1 flits sent before a TS2 ends TRAIN1 (32)
  TS1_RUN      : 2;     -- unbroken TS1 run that returns TRAIN2 to TRAIN1 (64)
  OPERATIONS   : true;  -- operation traffic toward the FPGA
  RESULTS      : true;  -- result traffic toward the ASIC
  EARLY_ACTIVE : true;  -- idle or data flit ends TRAIN2
  TS1_RETURN   : true;  -- TS1 in TRAIN2 returns to TRAIN1
  TS2_ENTRY    : true;  -- good TS2 in TRAIN1 moves to TRAIN2
  CRC_ERRORS   : 2;     -- flits corrupted in one run
  RETRAINS     : 1;     -- clock losses, resets and retrain requests in one run
  DRAIN_ROUNDS : 24;    -- rounds allowed for the progress check

type
  seq_t        : 0..SEQ_MOD-1;
  tag_t        : 0..TAG_MOD-1;
  engine_t     : 0..ENGINES-1;
  credit_t     : 0..CREDIT_MOD-1;
  kind_t       : enum { IDLE, DATA, TS1, TS2, BAD };
  state_t      : enum { ACTIVE, TRAIN1, TRAIN2 };

  flit_t : record
    kind   : kind_t;
    nak    : boolean;
    seq    : seq_t;
    ack    : seq_t;
    sel    : engine_t;     -- FPGA to ASIC credit select
    count  : credit_t;     -- FPGA to ASIC cumulative freed count
    limit  : seq_t;        -- ASIC to FPGA result sequence limit
    tag    : tag_t;
    engine : engine_t;
  end;

  wire_t : record
    flit : array [0..WIRE_DEPTH-1] of flit_t;
    used : 0..WIRE_DEPTH;
  end;

  entry_t : record
    tag    : tag_t;
    engine : engine_t;
  end;

  tx_t : record
    una      : seq_t;
    next     : seq_t;
    send     : seq_t;
    buffer   : array [seq_t] of entry_t;
    last_nak : boolean;
  end;

  rx_t : record
    expected : seq_t;
    in_error : boolean;
  end;

  side_t : record
    state    : state_t;
    tx       : tx_t;
    rx       : rx_t;
    ts2_seen : boolean;
    ts2_sent : 0..TS2_MIN;
    ts2_ack  : seq_t;
    ts1_sent : 0..TS1_MIN;
    ts1_run  : 0..TS1_RUN;
    aligned  : boolean;    -- FPGA receiver aligned on TS1 since its reset
  end;

  world_t : record
    fpga            : side_t;
    asic            : side_t;
    to_fpga         : wire_t;
    to_asic         : wire_t;

    -- ASIC and host
    op_tag_next     : tag_t;
    sent            : array [engine_t] of credit_t;
    freed_view      : array [engine_t] of credit_t;
    result_tag_exp  : tag_t;
    host_used       : 0..HOST_SLOTS;
    reset_monitor   : boolean;

    -- FPGA
    op_tag_exp      : tag_t;
    queue           : array [engine_t] of 0..QUEUE_DEPTH;
    freed           : array [engine_t] of credit_t;
    credit_sel      : engine_t;
    merge           : 0..MERGE_DEPTH;
    result_tag_next : tag_t;
    result_limit    : seq_t;

    -- fault budget
    crc_left        : 0..CRC_ERRORS;
    events_left     : 0..RETRAINS;
  end;

var
  w : world_t;

-- ---------------------------------------------------------------- arithmetic
function dist(a : seq_t; b : seq_t) : 0..SEQ_MOD-1;
begin
  return (b + SEQ_MOD - a) % SEQ_MOD;
end;

function credit_dist(a : credit_t; b : credit_t) : 0..CREDIT_MOD-1;
begin
  return (b + CREDIT_MOD - a) % CREDIT_MOD;
end;

function before_limit(s : seq_t; limit : seq_t) : boolean;
begin
  return dist(s, limit) >= 1 & dist(s, limit) < SEQ_MOD / 2;
end;

-- ---------------------------------------------------------------- wires
procedure push(var w : wire_t; f : flit_t);
begin
  assert w.used < WIRE_DEPTH "wire overfilled";
  w.flit[w.used] := f;
  w.used := w.used + 1;
end;

procedure pop(var w : wire_t);
var i : 0..WIRE_DEPTH;
begin
  i := 1;
  while i < w.used do
    w.flit[i - 1] := w.flit[i];
    i := i + 1;
  end;
  w.used := w.used - 1;
  undefine w.flit[w.used];
end;

procedure clear_wire(var w : wire_t);
begin
  undefine w.flit;
  w.used := 0;
end;

-- ---------------------------------------------------------------- transmitter
procedure release(var tx : tx_t; a : seq_t);
begin
  assert dist(tx.una, a) <= dist(tx.una, tx.next) "acknowledge outside the replay window";
  while tx.una != a do
    undefine tx.buffer[tx.una];
    tx.una := (tx.una + 1) % SEQ_MOD;
  end;
  if !isundefined(tx.send) then
    if dist(tx.una, tx.send) > dist(tx.una, tx.next) then
      tx.send := tx.una;
    end;
  end;
end;

-- ---------------------------------------------------------------- training
procedure enter_training(var me : side_t);
begin
  me.state := TRAIN1;
  me.rx.in_error := false;
  me.tx.last_nak := false;
  undefine me.tx.send;
  undefine me.ts2_seen;
  undefine me.ts2_sent;
  undefine me.ts2_ack;
  undefine me.ts1_run;
  me.ts1_sent := 0;
  me.aligned := false;
end;

procedure enter_ts2(var me : side_t);
begin
  me.state := TRAIN2;
  me.ts2_seen := false;
  me.ts2_sent := 0;
  me.ts1_run := 0;
  undefine me.ts1_sent;
end;

procedure go_active(var me : side_t; a : seq_t);
begin
  release(me.tx, a);
  me.tx.send := a;
  me.state := ACTIVE;
  undefine me.ts2_seen;
  undefine me.ts2_sent;
  undefine me.ts2_ack;
  undefine me.ts1_sent;
  undefine me.ts1_run;
  undefine me.aligned;
end;

-- ---------------------------------------------------------------- receiver
procedure active_receive(var me : side_t; f : flit_t; var accepted : boolean);
begin
  release(me.tx, f.ack);
  if f.nak & !me.tx.last_nak then
    me.tx.send := f.ack;
  end;
  me.tx.last_nak := f.nak;

  if f.kind = DATA then
    if f.seq = me.rx.expected then
      accepted := true;
      me.rx.expected := (me.rx.expected + 1) % SEQ_MOD;
      me.rx.in_error := false;
    else
      me.rx.in_error := true;
    end;
  end;
end;

-- A side that is still in TRAIN2 and sees idle or data flits knows that the
-- far side went active on one of its TS2 flits, so it goes active at once.
-- Waiting for a TS2 that will never come again would hang the link.
-- Every training of the FPGA starts with a receive reset, which loses its
-- lane alignment, and only TS1 restores it. The FPGA therefore takes a TS2
-- in TRAIN1 only after a return from TRAIN2, and the ASIC takes any.
procedure receive(var me : side_t; f : flit_t; aligning : boolean;
                  var fields : boolean; var accepted : boolean);
begin
  fields := false;
  accepted := false;
  switch me.state
  case TRAIN1:
    if f.kind = TS1 then
      enter_ts2(me);
      me.aligned := aligning;
    elsif f.kind = TS2 & TS2_ENTRY & (me.aligned | !aligning) & me.ts1_sent = TS1_MIN then
      enter_ts2(me);
    end;

  case TRAIN2:
    if f.kind != TS1 then
      me.ts1_run := 0;
    end;
    switch f.kind
    case TS1:
      if TS1_RETURN then
        me.ts1_run := me.ts1_run + 1;
        if me.ts1_run = TS1_RUN then
          enter_training(me);
          me.aligned := aligning;
        end;
      end;
    case TS2:
      fields := true;
      me.ts2_seen := true;
      me.ts2_ack := f.ack;
    case IDLE, DATA:
      if EARLY_ACTIVE then
        fields := true;
        go_active(me, f.ack);
        active_receive(me, f, accepted);
      end;
    case BAD:
    end;

  case ACTIVE:
    switch f.kind
    case TS1:
      enter_training(me);
    case BAD:
      me.rx.in_error := true;
    case TS2, IDLE, DATA:
      fields := true;
      active_receive(me, f, accepted);
    end;
  end;
end;

-- ---------------------------------------------------------------- flit build
procedure header(var f : flit_t; me : side_t);
begin
  f.nak := me.rx.in_error;
  f.ack := me.rx.expected;
end;

-- Returns true when the side has a flit other than idle or new data to send.
function control_flit(var me : side_t; var f : flit_t) : boolean;
begin
  undefine f;
  switch me.state
  case TRAIN1:
    f.kind := TS1;
    if me.ts1_sent < TS1_MIN then
      me.ts1_sent := me.ts1_sent + 1;
    end;
    return true;
  case TRAIN2:
    f.kind := TS2;
    header(f, me);
    f.nak := false;
    if me.ts2_sent < TS2_MIN then
      me.ts2_sent := me.ts2_sent + 1;
    end;
    return true;
  case ACTIVE:
    header(f, me);
    if me.tx.send != me.tx.next then
      f.kind := DATA;
      f.seq := me.tx.send;
      f.tag := me.tx.buffer[me.tx.send].tag;
      if !isundefined(me.tx.buffer[me.tx.send].engine) then
        f.engine := me.tx.buffer[me.tx.send].engine;
      end;
      me.tx.send := (me.tx.send + 1) % SEQ_MOD;
      return true;
    end;
    f.kind := IDLE;
    return false;
  end;
end;

procedure new_data(var me : side_t; var f : flit_t; tag : tag_t);
begin
  me.tx.buffer[me.tx.next].tag := tag;
  f.kind := DATA;
  f.seq := me.tx.next;
  f.tag := tag;
  me.tx.next := (me.tx.next + 1) % SEQ_MOD;
  me.tx.send := me.tx.next;
end;


function host_limit(v : world_t) : seq_t;
begin
  return (v.asic.rx.expected + SEQ_MOD - v.host_used + HOST_SLOTS) % SEQ_MOD;
end;

-- ---------------------------------------------------------------- FPGA steps
procedure fpga_send(var v : world_t);
var f : flit_t;
begin
  if !control_flit(v.fpga, f) & v.fpga.state = ACTIVE then
    if v.merge > 0
     & dist(v.fpga.tx.una, v.fpga.tx.next) < WINDOW
     & before_limit(v.fpga.tx.next, v.result_limit) then
      new_data(v.fpga, f, v.result_tag_next);
      v.result_tag_next := (v.result_tag_next + 1) % TAG_MOD;
      v.merge := v.merge - 1;
    end;
  end;

  if f.kind != TS1 then
    f.sel := v.credit_sel;
    f.count := v.freed[v.credit_sel];
    v.credit_sel := (v.credit_sel + 1) % ENGINES;
  end;
  push(v.to_asic, f);
end;

procedure fpga_receive(var v : world_t);
var f : flit_t;
var fields : boolean;
var accepted : boolean;
begin
  f := v.to_fpga.flit[0];
  pop(v.to_fpga);
  receive(v.fpga, f, true, fields, accepted);

  if fields then
    assert dist(v.result_limit, f.limit) < SEQ_MOD / 2 "result limit moved back";
    v.result_limit := f.limit;
  end;

  if accepted then
    assert v.queue[f.engine] < QUEUE_DEPTH "operation queue overrun";
    assert f.tag = v.op_tag_exp "operation lost, duplicated or reordered";
    v.op_tag_exp := (v.op_tag_exp + 1) % TAG_MOD;
    v.queue[f.engine] := v.queue[f.engine] + 1;
  end;
end;

procedure engine_retire(var v : world_t; e : engine_t);
begin
  v.queue[e] := v.queue[e] - 1;
  v.freed[e] := (v.freed[e] + 1) % CREDIT_MOD;
  if RESULTS then
    v.merge := v.merge + 1;
  end;
end;

-- ---------------------------------------------------------------- ASIC steps
procedure asic_send(var v : world_t);
var f : flit_t;
var other : boolean;
begin
  other := control_flit(v.asic, f);
  if f.kind != TS1 then
    f.limit := host_limit(v);
  end;
  push(v.to_fpga, f);
end;

function may_send_operation(v : world_t; e : engine_t) : boolean;
begin
  return OPERATIONS
    & v.to_fpga.used < WIRE_DEPTH
    & v.asic.state = ACTIVE
    & v.asic.tx.send = v.asic.tx.next
    & dist(v.asic.tx.una, v.asic.tx.next) < WINDOW
    & credit_dist(v.freed_view[e], v.sent[e]) < QUEUE_DEPTH;
end;

procedure asic_send_operation(var v : world_t; e : engine_t);
var f : flit_t;
begin
  undefine f;
  header(f, v.asic);
  v.asic.tx.buffer[v.asic.tx.next].engine := e;
  new_data(v.asic, f, v.op_tag_next);
  f.engine := e;
  f.limit := host_limit(v);
  v.op_tag_next := (v.op_tag_next + 1) % TAG_MOD;
  v.sent[e] := (v.sent[e] + 1) % CREDIT_MOD;
  push(v.to_fpga, f);
end;

procedure asic_receive(var v : world_t);
var f : flit_t;
var fields : boolean;
var accepted : boolean;
begin
  f := v.to_asic.flit[0];
  pop(v.to_asic);
  receive(v.asic, f, false, fields, accepted);

  if fields then
    assert credit_dist(f.count, v.sent[f.sel]) <= QUEUE_DEPTH "freed count ahead of operations sent";
    assert credit_dist(v.freed_view[f.sel], f.count) <= QUEUE_DEPTH "freed count moved back";
    v.freed_view[f.sel] := f.count;
  end;

  if accepted then
    assert v.host_used < HOST_SLOTS "host result buffer overrun";
    assert f.tag = v.result_tag_exp "result lost, duplicated or reordered";
    v.result_tag_exp := (v.result_tag_exp + 1) % TAG_MOD;
    v.host_used := v.host_used + 1;
  end;
end;

function training_done(me : side_t) : boolean;
begin
  return me.state = TRAIN2 & me.ts2_seen & me.ts2_sent = TS2_MIN;
end;

-- ---------------------------------------------------------------- progress
function quiet(v : world_t) : boolean;
begin
  return v.fpga.state = ACTIVE & v.asic.state = ACTIVE
    & v.asic.tx.una = v.asic.tx.next & v.fpga.tx.una = v.fpga.tx.next
    & v.merge = 0 & v.host_used = 0 & !v.reset_monitor
    & forall e : engine_t do v.queue[e] = 0 end;
end;

-- Progress check: from the given state, a fault-free round-robin schedule
-- with no new operations reaches a quiet link within DRAIN_ROUNDS rounds.
-- A replay timer fires only when its side has sent everything and both
-- wires are empty, which is the least help the schedule can take.
function drains(start : world_t) : boolean;
var v : world_t;
begin
  v := start;
  for round := 1 to DRAIN_ROUNDS do
    if quiet(v) then
      return true;
    end;

    if v.reset_monitor then
      v.reset_monitor := false;
      if v.fpga.state != TRAIN1 | v.fpga.aligned then
        enter_training(v.fpga);
      end;
    end;

    if v.to_asic.used < WIRE_DEPTH then fpga_send(v); end;
    if v.to_fpga.used < WIRE_DEPTH then asic_send(v); end;
    if v.to_fpga.used > 0 then fpga_receive(v); end;
    if v.to_asic.used > 0 then asic_receive(v); end;
    if training_done(v.fpga) then go_active(v.fpga, v.fpga.ts2_ack); end;
    if training_done(v.asic) then go_active(v.asic, v.asic.ts2_ack); end;

    for e : engine_t do
      if v.queue[e] > 0 & v.merge < MERGE_DEPTH then engine_retire(v, e); end;
    end;
    if v.host_used > 0 then v.host_used := v.host_used - 1; end;

    if v.to_fpga.used = 0 & v.to_asic.used = 0 then
      if v.fpga.state = ACTIVE & v.fpga.tx.send = v.fpga.tx.next & v.fpga.tx.una != v.fpga.tx.next then
        v.fpga.tx.send := v.fpga.tx.una;
      end;
      if v.asic.state = ACTIVE & v.asic.tx.send = v.asic.tx.next & v.asic.tx.una != v.asic.tx.next then
        v.asic.tx.send := v.asic.tx.una;
      end;
    end;
  end;
  return quiet(v);
end;


-- ---------------------------------------------------------------- normal form
-- Every rule looks at sequence numbers and labels only through equality and
-- distance, so each stream is rotated after every step to put the next
-- expected label at zero. This removes the absolute position from the state.
procedure shift_seq(var x : seq_t; r : tag_t);
begin
  if !isundefined(x) then
    x := (x + SEQ_MOD - r % SEQ_MOD) % SEQ_MOD;
  end;
end;

procedure shift_tag(var x : tag_t; r : tag_t);
begin
  if !isundefined(x) then
    x := (x + TAG_MOD - r) % TAG_MOD;
  end;
end;

procedure shift_tx(var tx : tx_t; r : tag_t);
var old : array [seq_t] of entry_t;
begin
  old := tx.buffer;
  for s : seq_t do
    tx.buffer[(s + SEQ_MOD - r % SEQ_MOD) % SEQ_MOD] := old[s];
  end;
  for s : seq_t do
    shift_tag(tx.buffer[s].tag, r);
  end;
  shift_seq(tx.una, r);
  shift_seq(tx.next, r);
  shift_seq(tx.send, r);
end;

procedure shift_wire(var wire : wire_t; data : tag_t; back : tag_t);
begin
  for i : 0..WIRE_DEPTH-1 do
    shift_seq(wire.flit[i].seq, data);
    shift_tag(wire.flit[i].tag, data);
    shift_seq(wire.flit[i].ack, back);
    shift_seq(wire.flit[i].limit, back);
  end;
end;

procedure normalize(var v : world_t);
var op : tag_t;
var res : tag_t;
begin
  op := v.op_tag_exp;
  res := v.result_tag_exp;

  shift_tx(v.asic.tx, op);
  shift_seq(v.asic.ts2_ack, op);
  shift_seq(v.fpga.rx.expected, op);
  shift_tag(v.op_tag_next, op);
  shift_tag(v.op_tag_exp, op);

  shift_tx(v.fpga.tx, res);
  shift_seq(v.fpga.ts2_ack, res);
  shift_seq(v.asic.rx.expected, res);
  shift_seq(v.result_limit, res);
  shift_tag(v.result_tag_next, res);
  shift_tag(v.result_tag_exp, res);

  shift_wire(v.to_fpga, op, res);
  shift_wire(v.to_asic, res, op);
end;

-- ---------------------------------------------------------------- rules
rule "fpga sends"
  w.to_asic.used < WIRE_DEPTH
==>
begin
  fpga_send(w);
  normalize(w);
end;

rule "fpga receives"
  w.to_fpga.used > 0
==>
begin
  fpga_receive(w);
  normalize(w);
end;

rule "fpga training done"
  training_done(w.fpga)
==>
begin
  go_active(w.fpga, w.fpga.ts2_ack);
  normalize(w);
end;

rule "engine answers a local request"
  !OPERATIONS & RESULTS & w.merge < MERGE_DEPTH
==>
begin
  w.merge := w.merge + 1;
  normalize(w);
end;

ruleset e : engine_t do
  rule "engine retires operation"
    w.queue[e] > 0 & w.merge < MERGE_DEPTH
  ==>
  begin
    engine_retire(w, e);
    normalize(w);
  end;
end;

rule "asic sends"
  w.to_fpga.used < WIRE_DEPTH
==>
begin
  asic_send(w);
  normalize(w);
end;

ruleset e : engine_t do
  rule "asic sends operation"
    may_send_operation(w, e)
  ==>
  begin
    asic_send_operation(w, e);
    normalize(w);
  end;
end;

rule "asic receives"
  w.to_asic.used > 0
==>
begin
  asic_receive(w);
  normalize(w);
end;

rule "asic training done"
  training_done(w.asic)
==>
begin
  go_active(w.asic, w.asic.ts2_ack);
  normalize(w);
end;

rule "host takes result"
  w.host_used > 0
==>
begin
  w.host_used := w.host_used - 1;
  normalize(w);
end;

-- ---------------------------------------------------------------- replay timers
-- The timer fires at any time once every outstanding flit has been sent.
-- The 2048-cycle count is far longer than sending the model's window, so a
-- timeout in the middle of a replay is left out.
rule "fpga replay timer"
  w.fpga.state = ACTIVE & w.fpga.tx.una != w.fpga.tx.next & w.fpga.tx.send = w.fpga.tx.next
==>
begin
  w.fpga.tx.send := w.fpga.tx.una;
  normalize(w);
end;

rule "asic replay timer"
  w.asic.state = ACTIVE & w.asic.tx.una != w.asic.tx.next & w.asic.tx.send = w.asic.tx.next
==>
begin
  w.asic.tx.send := w.asic.tx.una;
  normalize(w);
end;

-- ---------------------------------------------------------------- faults
ruleset i : 0..WIRE_DEPTH-1 do
  rule "crc error toward fpga"
    w.crc_left > 0 & i < w.to_fpga.used & w.to_fpga.flit[i].kind != BAD
  ==>
  begin
    w.crc_left := w.crc_left - 1;
    undefine w.to_fpga.flit[i];
    w.to_fpga.flit[i].kind := BAD;
    normalize(w);
  end;

  rule "crc error toward asic"
    w.crc_left > 0 & i < w.to_asic.used & w.to_asic.flit[i].kind != BAD
  ==>
  begin
    w.crc_left := w.crc_left - 1;
    undefine w.to_asic.flit[i];
    w.to_asic.flit[i].kind := BAD;
    normalize(w);
  end;
end;

rule "forwarded clock lost"
  w.events_left > 0 & (w.fpga.state != TRAIN1 | w.fpga.aligned)
==>
begin
  w.events_left := w.events_left - 1;
  clear_wire(w.to_fpga);
  enter_training(w.fpga);
  normalize(w);
end;

rule "fpga transmit reset"
  w.events_left > 0 & (w.fpga.state != TRAIN1 | w.fpga.aligned)
==>
begin
  w.events_left := w.events_left - 1;
  clear_wire(w.to_asic);
  enter_training(w.fpga);
  normalize(w);
end;

rule "retrain request"
  w.events_left > 0 & w.fpga.state = ACTIVE
==>
begin
  w.events_left := w.events_left - 1;
  enter_training(w.fpga);
  normalize(w);
end;

-- The host keeps its sequence state, its replay buffer and its credit
-- counts through an ASIC reset. Only its link layer and the wires restart.
rule "asic reset"
  w.events_left > 0 & !w.reset_monitor
==>
begin
  w.events_left := w.events_left - 1;
  clear_wire(w.to_fpga);
  clear_wire(w.to_asic);
  enter_training(w.asic);
  w.reset_monitor := true;
  normalize(w);
end;

rule "fpga sees asic reset"
  w.reset_monitor
==>
begin
  w.reset_monitor := false;
  if w.fpga.state != TRAIN1 | w.fpga.aligned then
    enter_training(w.fpga);
  end;
  normalize(w);
end;

-- ---------------------------------------------------------------- start
startstate
begin
  undefine w;
  w.fpga.state := ACTIVE;
  w.fpga.tx.una := 0;
  w.fpga.tx.next := 0;
  w.fpga.tx.send := 0;
  w.fpga.tx.last_nak := false;
  w.fpga.rx.expected := 0;
  w.fpga.rx.in_error := false;
  w.asic := w.fpga;

  clear_wire(w.to_fpga);
  clear_wire(w.to_asic);

  w.op_tag_next := 0;
  w.result_tag_exp := 0;
  w.host_used := 0;
  w.reset_monitor := false;
  w.op_tag_exp := 0;
  w.merge := 0;
  w.result_tag_next := 0;
  w.result_limit := HOST_SLOTS;
  w.credit_sel := 0;
  w.crc_left := CRC_ERRORS;
  w.events_left := RETRAINS;
  for e : engine_t do
    w.sent[e] := 0;
    w.freed_view[e] := 0;
    w.queue[e] := 0;
    w.freed[e] := 0;
  end;
end;

-- ---------------------------------------------------------------- properties
invariant "acknowledged operations were delivered"
  (w.op_tag_next + TAG_MOD - w.op_tag_exp) % TAG_MOD <= dist(w.asic.tx.una, w.asic.tx.next);

invariant "acknowledged results were delivered"
  (w.result_tag_next + TAG_MOD - w.result_tag_exp) % TAG_MOD <= dist(w.fpga.tx.una, w.fpga.tx.next);

invariant "credits within queue depth"
  forall e : engine_t do
    credit_dist(w.freed[e], w.sent[e]) <= QUEUE_DEPTH
    & w.queue[e] <= credit_dist(w.freed[e], w.sent[e])
    & credit_dist(w.freed_view[e], w.freed[e]) <= QUEUE_DEPTH
  end;

invariant "results within host slots"
  dist(w.fpga.tx.una, w.fpga.tx.next) <= WINDOW
  & w.host_used + dist(w.asic.rx.expected, w.fpga.tx.next) <= HOST_SLOTS;

-- Checked where both wires are empty, because every other state reaches
-- one of those by delivering what is in flight.
invariant "progress possible"
  w.to_fpga.used > 0 | w.to_asic.used > 0 | drains(w);
