=======================================
Model checks of the link and the engine
=======================================

1 Models
========

Three Murphi models are checked with Rumur before the RTL that they describe
is written. ``model/link.m`` holds one FPGA and one ASIC link layer joined by
two wires: data, idle and training flits, go-back-N replay with NAK edges and
a replay timer, cumulative per-engine operation credits, the result sequence
limit, CRC loss of any flit in either direction, loss of the forwarded clock,
a transmit reset, a retrain request and an ASIC reset that keeps the host's
sequence state. ``model/engine.m`` holds one engine cycle by cycle: the
operation queue, the posted side with reservations, the waiting list, the
claim check on append and the stop conditions, the bucket side with a linked
list per bucket in RAM, a head entry in registers, a tail image, walks one
entry per cycle and removal with relink, and fallback entry. A linear-list
model of the matching rules runs in the same state and gives the expected
result of every operation when it arrives.

``model/engine_overlap.m`` holds the overlapped bucket side of the
specification's rules E8 to E15 and the slot release of E16 cycle by cycle.
Each lane has its request queue with updates overtaking walks, a bank of
linked entries with head window, tail image and free chain, a pass unit and
an update unit, and passes of several keys with markers, horizons taken from
the lane's tail, per-key match limits, spares and the any-source bound. An
update that needs no bank read is applied in the cycle in which it starts,
while a pass runs too. The engine side holds
the claim mask, the recent inserts with their taken marks, the relink log, the
slots held for deferred release and the resumes, and enough of the posted side
to append a receive without a candidate and offer it to the waiting headers.
One rule is one core cycle. Its parameters are the arriving operation, a stall
of P, a stall of the resolve and a corrected read in one lane, and every unit
that is not stalled takes its step. The switches at the top of the file remove
one mechanism each.

Every flit or field that carries no value is undefined, so idle state does not
multiply the state count. Every model stops on the first flit, result or list
state that the design does not expect.

The sizes checked stand for the design figures as listed in the following
table.

=====================================  ===========  ==============
Quantity                               Model        Design
=====================================  ===========  ==============
Sequence numbers                       4            1,024
Unacknowledged flits                   2            512
Result slots granted by the host       1            up to 511
Engines with credits                   2            4
Operation queue per engine (link)      1            128
Freed-count modulus                    2            1,024
Flits in flight each way               1            several
TS2 flits before going active          1            8
CRC errors per run                     2            any
Retrain events per run                 1            any
Buckets (sources)                      2            8
Entries per bucket                     3            512
Head entries in registers              1            8
Posted store                           3            1,024
Waiting list                           2            16
Operation queue (engine)               4            128
Operations per run                     5            unbounded
Tags                                   2 and any    2^31 and any
Overlapped model: banks                2            8
Overlapped model: entries per bank     3            512
Overlapped model: keys per pass        2            3
Overlapped model: matches per key      2            6
Overlapped model: spare depth          1            5
Overlapped model: receives unresolved  3            6 per lane
Overlapped model: operations per run   5            unbounded
Overlapped model: stored before run    up to 3      any
Overlapped model: tags                 2            2^31 and any
=====================================  ===========  ==============

2 Progress and deadlock
=======================

The link model checks progress with an invariant instead of a liveness
property. In every state with both wires empty, a fixed fault-free schedule
(each side sends and receives in turn, training completes, engines retire,
the host takes results, and a replay timer fires only when its side has sent
everything and both wires are empty) must reach a quiet link within 24 rounds:
both sides active, every flit acknowledged and every queue empty. Every other
state reaches one with empty wires by delivering what is in flight, so this
shows that quiescence is reachable from every reachable state. Rumur's own
``liveness`` property was tried first and did not finish on two million states
within two minutes.

The engine model runs with ``--deadlock-detection=stuck``. A rule that only
fires once every operation has retired keeps the final state from counting as
a deadlock, so any other state without a move is reported.

In the overlapped model a cycle is always possible while work is pending, so
Rumur's deadlock check is off. A cycle in which no unit moves although work
is pending, with no stall chosen and nothing arriving, is an error, and so is
a receive that resumes a fourth time. Rules that only stall are not offered
when the unit has nothing to do, and an idle engine with nothing arriving has
no rule, so the end of a run is not reported.

3 Runs
======

``make -C model`` runs every model and every variant in turn. Each run must
finish within 300 s. A model that must pass must report no error, and a
variant that must fail must stop with its own error text. The runs are listed
in the following table, from one run of the target on the model files of
this change (Rumur 2025.02.02, three threads, ``cc -O2 -mcx16``, machine
shared at a load average of about 28).

====================  ======================================  =================  ==========  ===========  =====
Run                   Settings                                Outcome            States      Rules fired  Time
====================  ======================================  =================  ==========  ===========  =====
link_operations       result traffic off                      no error           2,087,304   9,601,712    72 s
link_results          operation traffic off                   no error           105,748     490,906      4 s
link_limit            host grants half the sequence space     no progress        2           2            0 s
link_early            idle or data does not end TRAIN2        no progress        685         1,375        0 s
link_ts1              TS1 in TRAIN2 ignored                   no progress        278         543          0 s
engine                every mechanism in place                no error           20,568,586  44,488,747   169 s
engine_dr1            overlap, successor taken from the walk  DR-1               1,628,913   4,144,167    14 s
engine_dr2            overlap, walks do not skip claims       DR-2               1,392,230   3,631,909    11 s
engine_dr3            overlap, table take without image       DR-3               2,317,938   6,178,709    23 s
engine_walk           overlap with the plan's three repairs   freed slot read    5,823,733   14,417,097   48 s
engine_claim          no claim check on append                late take          262,076     474,436      2 s
engine_stop           no stop at a failed reservation         late commit        654,385     1,398,651    7 s
overlap               every mechanism in place                no error           3,311,607   11,932,940   179 s
overlap_overtake      updates behind walks not started        claim met (DR-15)  424,376     942,890      14 s
overlap_claim_mask    no claim mask                           double take        163,127     301,016      2 s
overlap_recent        no recent inserts                       wrong result       212,568     396,157      4 s
overlap_claimed_mark  no taken mark                           double take        433,067     1,018,055    13 s
overlap_log           relink log entered at apply time        list broken        497,565     1,220,246    17 s
overlap_release       slot freed when its removal applies     freed slot read    625,145     1,706,716    24 s
overlap_resume        no resume                               wrong result       606,565     1,656,949    25 s
overlap_bound         bound kept on a resume                  livelock           2,442,040   8,112,849    105 s
====================  ======================================  =================  ==========  ===========  =====

The whole target took 23 min 37 s, most of it in Rumur and the C compiler,
which needs about two minutes for the generated C of the overlapped model on
the shared machine. An earlier run of the first two models on 15 threads took
8 min 53 s, with the engine model at 113 s. A variant that fails stops after a
number of states that changes from run to run, because the threads reach the
errors in a different order. The counterexamples of section 4 for the first
engine model and its directed tests come from the first complete run of the
target. Those of the overlapped model are the first errors that each variant
reported while the model was written, before the corrected read and the bound
switch were added. Neither change removes a path, so each is still a path of
the model as committed with its variant's switch, except the second bound
case, which needs the intermediate rule described with it in section 4. Every
variant runs with ``--max-errors 100`` so that the expected error is found
even when another error of the same variant is shorter. Rumur exits 0 when it
finds fewer errors than that, so the Makefile was changed after the run above
to judge a variant by the error count and text in its log instead of its exit
status. overlap_claim_mask and engine_claim were run again with the change and
passed, and ``overlap_resume PLANT=RESUME=true`` failed as before (expected
error not reached, 180 s). The good model was also run at S = 0
(``make -C model overlap PLANT=S=0``) and passed with 3,267,879 states in
174 s. The logs of the engine.m variants also list deadlocks. These are states
whose only move is the failing commit, which Rumur reports as stuck once that
move has been cut off as an error.

The checks of the target were seen to fail on bad input, as listed in the
following table.

=====================================================  ===========================================
Command                                                Result
=====================================================  ===========================================
``make -C model engine PLANT=CLAIM_CHECK=false``       FAIL, error found in a model that must pass
``make -C model engine_claim PLANT=CLAIM_CHECK=true``  FAIL, expected error not reached (120 s)
``make -C model link_operations LIMIT=5``              FAIL, not finished within 5 s
``make -C model engine_claim PLANT=NO_SUCH=1``         FAIL, no constant NO_SUCH in engine.m
``make -C model link_results RUMUR=rumur-missing``     make stops, tool not found (exit 127)
``make -C model overlap PLANT=RESUME=false``           FAIL, error found in a model that must pass
``make -C model overlap_resume PLANT=RESUME=true``     FAIL, expected error not reached (155 s)
``make -C model overlap PLANT=IN_FLIGHT=0``            FAIL, pipeline stopped with work pending
``make -C model overlap PLANT=LANE_QUEUE=2``           FAIL, lane queue overflow
=====================================================  ===========================================

Checks of the overlapped model that no variant reaches were seen to fail
through code faults planted in scratch copies of ``engine_overlap.m``, none
of them committed, as listed in the following table (``--max-errors 20``).

=============================================  ===================================================================
Fault planted                                  Errors reported
=============================================  ===================================================================
append puts the receive at the posted head     stores disagree with the linear-list model when idle, wrong partner
HDR_STORED never emitted                       results out of order, an operation without its result when idle
claimed header's result ahead of its receive   claimed header result not behind its receive
no deferred release, released-slot checks off  resume started from a reused slot
as above, reuse check off too, S = 1           no error (3,315,750 states, 172 s)
as above, S = 0                                8 wrong results (3,274,411 states, 159 s)
=============================================  ===================================================================

The last two rows show that at S = 1 the freed-slot hazard is caught only by
the direct checks. A slot that has been reused holds a newer entry, which ends
the resume at its horizon. At S = 0 a key stops at its first match, and a
resume from the reused slot of that match skips the older entries behind it.
The following checks were not seen to fail, because the variants and faults
stop at an earlier check: a walk following a link into a reused slot, a result
emitted twice, an insert with no free or allocated slot, the removal of an
entry that is not live, a recent insert without its log entry, a header
stored beside a satisfying posted receive, a posted hit taking a receive owed
to a waiting header, and a header resolved before P visited it. With
``LANE_QUEUE`` set to 3 the model passes (3,311,607 states, 165 s).

Runs that failed on the way are listed in the following table.

=========================================  ===========================================  ================================================================
Run                                        Result                                       Change
=========================================  ===========================================  ================================================================
link, both directions, 8 sequence numbers  not finished in 600 s (185 million states)   sizes cut, replay timer bound
link, both directions, 4 sequence numbers  not finished in 295 s (18 million states)    operation and result traffic run separately
link, 2 host slots with 4 numbers          progress failed in the start state           kept as link_limit, rule L1
engine, first run                          later header committed after fallback, 11 s  stop held until the operation retires (E1)
engine, overlap before the walk restart    every variant stopped on a freed-slot read   restart switch added to isolate DR-1 to DR-3
engine, overlap with every repair          not decided in 200 s                         left open, not used by the design
overlap, first run                         bank list broken after 32 s (model fault)    an insert reads the queued tail before its log entry is made
overlap with the plan's bound              receive resumed without end, 7 s             bound restarts from the choice on a resume (E11)
overlap, bound restarted                   resumed without end again, 17 s              taken reports dropped on a resume (E11)
overlap, one corrected read per run        read of an undefined value, 20 s             a key that has ended leaves its pass
overlap, six operations                    not finished in 300 s (25 million states)    runs hold five operations
=========================================  ===========================================  ================================================================

4 Counterexamples
=================

Each failing variant has a directed test in ``tests/cases`` with the same
operations, the expected result of each written above it.

DR-1 (``model_dr1_stale_successor.txt``). Header H2 (source 0, tag 0) is stored
alone in bucket 0. Header H3 (0, 0) and receive R4 (0, 0) follow. R4's walk reads
H2 from the head register with no successor while H3 is still to commit. H3
inserts and links H2 to itself, and R4 then removes H2 with the successor its
walk read, so the head becomes empty and H3 is lost.

DR-2 (``model_dr2_double_take.txt``). Header H2 (1, 0) is stored. Receives R3
and R4, both (1, 0), walk bucket 1 while neither has committed, and both choose
H2. R3 removes it, and R4 removes a slot that is already free. The linear-list
model posts R4.

DR-3 (``model_dr3_table_take.txt``). Headers H2 (1, 1) and H3 (1, 0) are in
flight when the any-source receive R4 (any, 0) issues. Its walk finds nothing,
and at resolve it takes H3 from the operation table. H3 is then the tail behind
H2, whose image no walk read, so the removal has no predecessor to relink and
the tail register keeps the freed slot.

Freed slot (``model_walk_freed_head.txt``). With the successor read at commit,
claim skipping and table images in place, header H0 (1, 0) is stored and the
receives R1 (any, any) and R2 (1, 0) issue back to back. Both walks start at
H0. R1 takes it and frees the slot, and R2's walk then reads the freed slot.
This is the dead predecessor and tail case of the plan review, and it is why
the engine retires bucket-side operations one at a time.

Claim check (``model_claim_waiting_header.txt``). Receive R2 (any, 1) is still
walking when header H3 (0, 1) misses in the posted store and waits. Without the
claim check R2 is appended, and H4 (0, 1) then hits R2 in the posted store
although H3 is owed it. The linear-list model gives R2 to H3 and stores H4.

Stop at a failed reservation (``model_stop_fallback.txt``). R0 to R2 fill the
posted store and R3 (0, 0) cannot reserve a slot. Without the stop, the posted
side goes on to header H4 (0, 0), which hits R0 and leaves as HDR_MATCHED.
R3 then misses in the bucket store and enters fallback, so H4 has committed
behind a fallback trigger. The test fills the 1,024-entry store with 1,021
receives of another communicator first.

Result limit (link_limit). The host grants two slots with four sequence
numbers. The limit is then two ahead of the next result, which serial
arithmetic reads as not ahead, and no result is ever sent.

TS2 lost (link_early). After a clock loss both sides reach TRAIN2. The FPGA
receives a TS2, sends its one TS2 and goes active. That TS2 is corrupted, and
the ASIC waits in TRAIN2 for a TS2 while only idle flits arrive.

TS1 never sent (link_ts1). The FPGA loses its clock and sends TS1. The ASIC
aligns on the first two and moves to TRAIN2 before sending any TS1 itself, so
the FPGA waits in TRAIN1 for a TS1 that never comes. No CRC error is needed.

The overlapped model's counterexamples are listed below. In each, H and R
name a header and a receive by operation number, with (source, tag), and
"any" is any-source. The headers numbered first may be stored before the run
starts. Each test sends the same operations back to back.

Overtaking (``model_ovl_overtake.txt``, overlap_overtake). H0 (0, 0), R1
(1, 0), H2 (0, 0), R3 (0, 0), R4 (0, 0). R4's walk is queued at lane 0 while
the insert of H2 holds the lane. R3 takes H0, and its removal queues behind
R4's walk, so R4's pass compares H0 in the window although R3 claimed it
before the pass started. The results stay right, because the claim mask drops
H0, but the pass spends its reports on a taken entry, which is DR-15.

Claim mask (``model_ovl_claim_mask.txt``, overlap_claim_mask). R0 (any, 0),
H1 (0, 1), R2 (0, 1), R3 (0, 1). R2 walked bucket 0 before H1 was inserted and
takes H1 as a recent insert. R3's walk starts after the insert and before
R2's removal is applied, reports H1, and without the mask takes it again.

Recent inserts (``model_ovl_recent_insert.txt``, overlap_recent). H0 (0, 0)
and H1 (0, 1) are stored, then H2 (1, 0) and R3 (1, 0). R3 walks bucket 1
while the resolve is held up and H2 has not retired. Without recent inserts R3
has no candidate and is appended, where the linear-list model matches H2.

Taken mark (``model_ovl_claimed_mark.txt``, overlap_claimed_mark). H0 (0, 0)
is stored, then H1 (1, 0), R2 (1, 0) and R3 (1, 0). Both receives walk bucket
1 before H1 is inserted. R2 takes H1 as a recent insert, and without the mark
R3 takes it again.

Relink log at apply time (``model_ovl_log_successor.txt`` and
``model_ovl_log_adjacent.txt``, overlap_log). The first error reached is R0
(any, 0), H1 (0, 1), H2 (0, 1), R3 (0, 1). R3's walk reads H1 as the tail.
The insert of H2 behind H1 is queued but not applied when R3's removal is
formed, so the removal finds no successor and empties the bucket, and H2 is
lost. With ``--max-errors 40`` the same variant also gave the case of the
design review: H0, H1 and H2 (0, 0) stored, R3 and R4 (0, 0) in one pass. R3
takes H0 and R4 takes H1, and R4's removal is formed before R3's is applied,
so it rewrites H0's dead word and H1 stays linked after it was delivered.

Deferred release (``model_ovl_release.txt``, overlap_release). H0 (0, 0), H1
(1, 1) and H2 (0, 1) are stored, then R3 (0, 0) and R4 (0, 0). Both passes
report H0 and stop at the end of their spare depth at H2. R3 takes H0, whose
slot is freed when the removal is applied, and R4 resumes from that slot.
This is the case behind E7, now reached through a resume.

Resume (``model_ovl_resume.txt``, overlap_resume). H0 (0, 0), H1 (1, 1) and
H2 (0, 1) are stored, then R3 (any, 1) and R4 (any, 1). R4's lane 1 reports
H1, so its lane 0 stops at H2 against the bound. R3 takes H1. Without a resume
R4 is appended, where the linear-list model matches H2.

Bound restart (``model_ovl_bound_stale.txt`` and
``model_ovl_bound_claimed.txt``, overlap_bound). These two were found by the
first runs of the model, before E11 was fixed. In the first, H0 (0, 0) is
stored, then R1 (1, 0), H2 (1, 1), R3 (0, 0) and R4 (any, 0). R4 reports H0
in lane 0, and its lane 1 stops at H2 against that bound. R3 takes H0, R4
resumes lane 1 with the same bound, stops at H2 again, and resumes for ever.
In the second (H0 (0, 0) stored, then H1 (1, 1), H2 (1, 0), R3 (0, 0) and
R4 (any, 0)), an intermediate rule restarted the bound on the resume but kept
the taken reports, and lane 0's report of H0 set the bound back two cycles
later.

The ten overlapped tests were run once in Verilator (``tb_engine``, built
with ``-j 3``) against the engine RTL of commit 8971472, which still makes every
bucket-store access in order, and each passed with 9 checks and 0 failures.
``tb/run_engine_tests.sh`` picks them up with the other model cases, and the
whole script was not run here.

The six engine tests of the first model were run once in Icarus against the
engine RTL then in the tree (``tb_engine``), and each passed. The link
counterexamples need the top-level testbench's link model, and no test file is
written for them here.

5 Decisions for the specification
=================================

The following rules had to be fixed to write the models. Each one is checked
by the runs above.

Every flit kind is defined in every link state. The handling used by both
sides is given in the following table, and any other event is a model error.

=========  ====================  ===========================  =============================  ===============
State      TS1                   TS2                          Idle or data                   CRC error
=========  ====================  ===========================  =============================  ===============
ACTIVE     enter TRAIN1          acknowledge and credit used  normal handling                error state
TRAIN1     aligned, to TRAIN2    discarded                    discarded                      discarded
TRAIN2     back to TRAIN1        acknowledge kept, TS2 seen   go active at its acknowledge   discarded
=========  ====================  ===========================  =============================  ===============

Link:

* L1. A new result with sequence number s may be sent while
  (limit - s) mod 1024 lies in [1, 512). The host must therefore never grant a
  limit 512 or more ahead of the next new result, because such a limit reads
  as behind and stops the result stream for good.
* L2. A side in TRAIN2 that receives TS1 returns to TRAIN1 and sends TS1 again.
  This rule binds the ASIC as well as the FPGA.
* L3. A good idle or data flit received in TRAIN2 ends training at once. Its
  acknowledge is the rewind point, and the flit is then handled as in the
  active state. The minimum of eight TS2 flits is a margin and is not needed
  for correctness.
* L4. Entering training clears the receive error state and the remembered
  NAK flag. The send pointer is set only from the partner's acknowledge at the
  end of training, which must lie between the oldest unacknowledged and the
  next new flit, or the link is fatal.
* L5. An acknowledge releases every flit before it. A send pointer left behind
  the new oldest flit moves up to it.
* L6. Because NAK rewinds once per rising edge of the received flag, losing
  every NAK-clear flit between two error episodes hides the second episode.
  The replay timer is then the only recovery, so it is needed for correctness.
* L7. An operation uses its credit once, at the first transmission of its
  sequence number, and a replay uses none. The host keeps its per-engine sent
  counts and its last freed counts through an ASIC reset, and a stale freed
  count only holds back operations. The count modulus must exceed the queue
  depth.
* L8. An ASIC reset empties both wires and the ASIC's link state, and the FPGA
  retrains on the reset monitor. With both sequence spaces kept, no operation
  or result is lost, duplicated or reordered.

Engine:

* E1. When a reservation fails, the posted side stops until every earlier
  operation has retired. It then repeats the visit, and a header searches
  again because an append may have landed. If the reservation fails again, the
  posted side stays stopped until that operation has retired too.
* E2. The bucket side retires an operation only after the posted side has
  visited it, receives included, so every reservation is counted first.
* E3. The posted unit runs header searches and appends one at a time. A header
  that misses enters the waiting list when its search ends, before any append
  can run, or an append in between would miss it.
* E4. An append compares the receive with the waiting list oldest first. The
  claimed header leaves the list and gives back its bucket reservation, its
  HDR_MATCHED leaves directly behind the receive's RCV_POSTED, and it later
  retires with no result of its own.
* E5. A header is never stored while a posted receive satisfies it, and a
  header that hits in the posted store never takes a receive that an earlier
  waiting header satisfies.
* E6. In fallback every operation not yet committed is handed back in order,
  and its waiting-list entry and reservations are released.
* E7. Withdrawn. The first overlapped plan failed even with its three
  repairs, so the engine as built keeps every bucket-store access in
  operation order.
* E8 to E19. The rules of the overlapped bucket side are stated once, in the
  specification (Match engine, Sequencing rules).

The plan left the following choices open, and the overlapped model fixes
them as listed.

* An update that needs no bank read runs beside a pass on the write port,
  and a pass starts only when no update is queued or in progress (section
  7). The first model served one request at a time.
* The report of a match carries its successor slot.
* The bound stops only the search for a first match.
* A resume keeps the receive's first marker and horizon, and starts after
  the last match that its lane reported, or from the head when it reported
  nothing.
* The horizon is the stamp of the lane's tail when the pass starts.
* A key's match limit is one more than the unresolved receives before it
  that overlap it, at most M.
* An insert's log predecessor is the tail left by the updates already queued.
* The relink corrections are applied in update order.
* A receive counts as resolved once it is handed to P for its append.
* The free chain is last in, first out.
* Slots waiting for release count as used when P reserves a slot.

6 What the models leave out
===========================

The link model runs operation traffic and result traffic separately. Each run
still carries acknowledges, NAK flags, credits and the result limit in both
directions on idle and training flits, but data in both directions at once,
with both replay buffers full during one error episode or one retrain, is not
checked. The combined model did not finish within five minutes at any size
tried. The replay timer fires only once every outstanding flit has been sent,
because the 2,048-cycle count is far longer than sending the model's window.
One flit fits on each wire, a run has at most two CRC errors and one retrain
event, and a clock loss is a single step that empties the wire and starts
training. The sixteen-NAK trigger is one case of the retrain request. Lane
deskew, double-bit errors and the credit-violation path are not modelled, and
the ASIC is assumed to follow the same link rules as the FPGA.

The engine model has one communicator and runs of five operations. The posted
search is one step, because only the posted unit reads and writes the posted
store, so its window and row reads change latency only. The relative speed of
the posted and bucket sides is left free, which covers every search depth and
arbitration order. Drain, re-arm, cancel, arrival stamps and the stamp limit,
error correction and fencing, the any-source stop at an entry newer than the
best match, and the credit return are not modelled.

The overlapped model checks the bucket side only. Fallback, hand-back,
drain, re-arm and the posted store's capacity are left out, and the posted
search is one step whose length the P stall covers. Stamps and update
numbers are operation numbers, so their wrap is not checked, and there is no
any-tag and one communicator. One read per run may be corrected, and
double-bit errors and scrub reads are not modelled. The window refill is
folded into the two cycles of a removal, and the resolve is one cycle where
the design has a two-stage tree. The bank read of an update and the lane's
write stages are not modelled, so the forwarding of a word still in the
write stages is not checked, and the bound reaches the lanes after two
cycles where the design allows four. The engine allows three unresolved
receives, below the lane limit of 2K = 6 (E17), and the reservation wait of
E16, E18 and E19 are not modelled. No rate is checked, and the claim bound
of 2K - 1 appears only as the rule that a new pass never reports an entry
claimed before it started. Runs of six operations did not finish within
five minutes (section 3), so runs hold five. With K = 2, M = 2 and S = 1 the
first model had no receive resume twice (RESUMES = 1 also passed), which was
not tried again on the model of section 7.

Rerun from a clean clone
========================

This rerun predates the overlapped model.

``make model`` was run again in a fresh clone of commit adb9c66. All
twelve runs ended as expected in 7 min 33 s: the
two models that must pass passed (link_operations 2,087,304 states in 16 s,
link_results 105,748 states in 1 s, engine 20,568,586 states in 43 s) and
each of the ten variants that must fail reached its error.

7 Rerun after the review of the overlapped rules
================================================

The review of the overlapped bucket side (design review, OR-1 to OR-10)
showed that the rules could not hold six cycles per operation, because a
lane made every update wait for the running pass, and that the lane took its
horizon when the walk was sent. The rules now let an update that needs no
bank read run beside a pass on the write port (E8), take the horizon from
the lane's tail when the pass starts (E9), and give each key a match limit
of one more than the unresolved receives before it that overlap it (E10).
``model/engine_overlap.m`` was changed to match. Each lane has a pass unit
and an update unit. An insert, or a removal whose predecessor is the head or
the word written last, is applied in the cycle in which it starts, while a
pass runs too. A removal that reads takes two cycles after the pass, and the
switch ``TAIL_HORIZON`` gives back the horizon taken when the walk is sent,
which is the new variant overlap_horizon.

The runs were made on the model file of commit 5822899 with the settings of
``model/Makefile`` (Rumur 2025.02.02, three threads, ``cc -O2 -mcx16``,
machine shared at a load average of about 19). To save time, the generated C
of three runs at a time was compiled on one core each, and the runs then
went one after another on three threads, judged as the Makefile judges
them. ``make -C model overlap overlap_horizon`` was run afterwards on the
same file and gave the same state counts (113 s and 126 s). The other
targets of ``make model`` were not run through the Makefile, and the link
and engine models were not changed and not run again. The results are given
in the following table, beside those of section 3.

====================  =======================  ==========  =====  ==========  =====
Run                   Outcome                  States      Time   Before      Time
====================  =======================  ==========  =====  ==========  =====
overlap               no error                 2,231,026   111 s  3,311,607   179 s
overlap_overtake      claim met (DR-15)        234,658     8 s    424,376     14 s
overlap_claim_mask    double take              138,804     3 s    163,127     2 s
overlap_recent        wrong result             169,576     6 s    212,568     4 s
overlap_claimed_mark  double take              263,003     11 s   433,067     13 s
overlap_log           list broken              994,875     43 s   497,565     17 s
overlap_release       freed slot read          734,839     28 s   625,145     24 s
overlap_resume        wrong result, 38 errors  2,228,856   111 s  606,565     25 s
overlap_bound         livelock, 16 errors      2,231,146   115 s  2,442,040   105 s
overlap_horizon       wrong result, 32 errors  2,383,370   132 s  new
====================  =======================  ==========  =====  ==========  =====

Every variant reached its own error text. A variant stops after 100 errors,
and overlap_resume, overlap_bound and overlap_horizon found fewer, so they
explored the whole state space. Why overlap_resume and overlap_bound now
find fewer errors than before was not examined. The first traces of the
older variants were not compared with the cases of section 4.

The first change applied every update in two cycles, as the first model did.
With banks of three entries no pass then lasted long enough for an update to
land beside it, and the run with ``UNDO_LINKS`` set gave the same 3,035,611
states as the run without it (152 s), so the overlap of E8 was not reached.
Updates that only write now take effect in the cycle in which they start. A
fault that stops the model when an update is applied while a pass runs
(``update applied beside a running pass``, planted in a scratch copy, not
committed) is then reached after 497,202 states in 15 s.

The first error of overlap_horizon is H0 (0, 0) and H1 (0, 1) stored, then
H2 (0, 1), R3 (0, 1) and R4 (0, 1). Both walks are sent before H2 retires,
so their horizon is H2's stamp. R3's pass reports H1. H2's insert then
overtakes R4's walk, and R4's pass, whose marker already includes the
insert, reports H1 and ends at H2 with HORIZON. R3 takes H1, H2 is no recent
insert for R4, and R4 is posted where the linear-list model matches H2. This
is the case of OR-2. Its engine test (model_ovl_horizon.txt) is not yet
written.

The options at the top of the model file are choices of the rate, and each
was also run the other way on the model of commit 5822899, outside the
Makefile. All three passed, as given in the following table.

==========================  =====================================================  ==========  =====
Setting                     Effect                                                 States      Time
==========================  =====================================================  ==========  =====
``UNDO_LINKS`` = true       a running pass follows the links that writes replaced  2,229,934   113 s
``KEY_LIMITS`` = false      every key reports up to M matches                      2,282,526   118 s
``OVERLAP_WRITES`` = false  every update waits for the running pass                2,228,904   118 s
==========================  =====================================================  ==========  =====

A fault planted in a scratch copy with ``UNDO_LINKS`` set, which stops the
model when a pass reads a word that was rewritten after the pass started
(``pass read a word rewritten after it started``), is reached after
1,648,498 states in 69 s. Passes of the model therefore do read such words,
and the model without the undo links finds no error, which is why E8 needs
no older copy of a rewritten word. The plain design checked by ``overlap``
keeps ``UNDO_LINKS`` off.

The whole ``make model`` target was then run in the working tree at commit
e024dbf (not a fresh clone), while place-and-route runs and simulations
shared the machine. All 22 runs pass, and every failing variant reaches its
error, in 1,663 s.
