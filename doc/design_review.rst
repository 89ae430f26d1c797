==================================
MPI Matching Offload Design Review
==================================

.. sectnum::
   :suffix: .

Findings
========

The architecture plan was reviewed before design work against the
requirements only. Concrete cases were worked through it, its budgets were
recomputed, and only faults that could be shown with a failing case were
kept (DR-1 to DR-13). A second reading of the plan gave six more cases (SR-1
to SR-6). The plan was then fixed, and the specification describes the
result.

The findings are listed in the following table with their fix, or the reason
for none, and the test or run that covers them. Engine cases
(tests/cases/engine_*.txt) are run by tb/run_engine_tests.sh. Top-level tests
are run by name by tb/run_top_tests.sh, and the ``directed`` test replays
engine_stale_successor.txt, engine_same_side_claims.txt,
engine_take_in_flight.txt and engine_waiting_header_order.txt at the pins.
Murphi runs are targets of ``make model``, and the model traces
(tests/cases/model_*.txt) are written for the engine testbench. Rate runs and
place and route records are kept in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A receive removes the only entry of a bucket with the successor it read
       (none), after a later insert had linked a new entry behind it, so the
       new entry becomes unreachable.
     - high
     - Every insert, walk and removal of an engine's bucket store is made by
       the bucket side in operation order, one at a time. No insert can land
       between a walk and its removal.
     - engine_stale_successor.txt, model_dr1_stale_successor.txt, engine_dr1,
       ``directed``
   * - DR-2
     - Two back-to-back headers both take one posted receive (or two receives
       one header), because the second search runs before the first commits.
     - high
     - Posted searches and removals run one at a time, and the bucket side
       retires receives one at a time.
     - engine_same_side_claims.txt, model_dr2_double_take.txt, engine_dr2,
       ``directed``
   * - DR-3
     - A receive takes a header still in flight and has no predecessor image
       for it, so the tail copy keeps the removed entry and the next insert
       overwrites a live slot.
     - high
     - Headers are inserted before any later receive matches, and every
       removal finds its predecessor in the head window or the walk.
     - engine_take_in_flight.txt, model_dr3_table_take.txt, engine_dr3,
       ``directed``
   * - DR-4
     - A header that hits posted position 0 behind a receive matching at depth
       40 leaves at about 745 ns, because commit is in order.
     - high
     - The posted side runs ahead of the bucket side and emits HDR_MATCHED at
       once. Results of an engine leave in commit order with the two
       exceptions stated in the interface document.
     - engine_latency_deep_walk.txt
   * - DR-5
     - A hit at position 63 with the head in lane 3 left at about 657 ns,
       because the posted shift ran before the result.
     - medium
     - The result leaves at resolve and the shift follows it. With the posted
       window the search reads at most 15 rows, and 549 ns are allocated.
     - ``latency`` (position 63 with the head in each lane)
   * - DR-6
     - Credit deltas on unsequenced flits are lost with a CRC error, a
       modulo-8 count aliases across retraining, and an ASIC reset restarts
       credits while 90 operations are still queued.
     - high
     - Cumulative counts mod 1024, one engine per flit in rotation, a result
       sequence limit, and sequence spaces kept through retraining (SR-3).
     - link_operations, link_results, ``link_errors`` (CRC errors on data and
       idle flits, a drop mid-flit), ``asic_reset``
   * - DR-7
     - A header already acknowledged takes a double-bit upset in its engine
       queue. Replay cannot restore it and the engine is not fenced.
     - medium
     - A double-bit error after the sequence check fences the owning engine.
       One in the replay buffer is a fatal link error and fences every
       engine.
     - engine_ecc_fence.txt (queue), engine_ecc_fence_store.txt (bucket
       store). engine_ecc_single.txt checks correction in each store. The
       top-level tests ecc_bucket, ecc_posted, ecc_handle, ecc_queue and
       ecc_replay flip one and two bits in every bit group of each store,
       the replay buffer included.
   * - DR-8
     - A soft reset clears one side of the register handshake or of a
       dual-clock FIFO. A write then repeats, or a Gray pointer gives a false
       count.
     - medium
     - Both halves of every FIFO and of the handshake are reset together, core
       accesses during a core reset are answered busy, and CRC is checked and
       generated in ``core_clk``.
     - ``reset_rx``, ``reset_tx``, ``reset_core``, ``reset_reg`` (each domain
       alone in mid-traffic, an access right after each reset ends)
   * - DR-9
     - A run of any-source receives, each matching within the first eight
       entries, takes 12 cycles per receive (7.5 million per second).
     - high
     - A head window per bucket (``WINDOW_DEPTH``, one by default), which
       needs no walk within the window, and receives retired one at a time
       without resumes. Matches at entries 2 to 8 still need a walk, and
       their rate is open.
     - engine_rate_eighth_entry.txt (listed miss K19, 27.02 cycles per
       operation); engine_rate_first_entry.txt (listed miss K22, 11.03 cycles
       per operation for hits within the window); engine_rate_third_entry.txt
       (listed miss K2, 22.02 cycles per operation);
       engine_rate_anysource_heads.txt (listed miss K16, 22.75 cycles per
       operation); runs/rates.rst, any-source-heavy generator 7.06 and
       single-bucket generator 72.39 cycles per operation over 20,000
       operations
   * - DR-10
     - A burst of headers hitting posted positions 4 to 7 costs at least 8
       cycles per header (11.25 million per second).
     - high
     - An eight-entry posted window is compared in one cycle and compacted in
       registers with one refill read.
     - engine_rate_header_burst.txt, 4.12 cycles per operation
       (runs/rates.rst)
   * - DR-11
     - Two headers hit positions 60 and 59 back to back, and the second waits
       for the first one's search.
     - high
     - Two headers share one sweep of the posted store, and removals behind
       the window are shifted in read cycles that no search needs (DR-17).
       A new result takes the place of the idle flit in the link core's last
       transmit stage, which saves four cycles. A third header one flit
       behind still waits for the next sweep (Known issues, K3).
     - top-level test ``latency_pair`` (both pairs, head in each lane):
       worst 570.2 ns at 63 and 62, 559.7 ns at 60 and 59, commit 5d3d4e7;
       620.4 ns before the takeover, 940.9 ns before the shared sweep
   * - DR-12
     - A QSPI read nibble launched from the detected falling edge of SCK
       leaves 43 to 63 ns after it, later than the master samples at 40 ns.
     - medium
     - Each read nibble is launched from the detected rising edge. The setup
       margin is 6 ns with the master's figures assumed.
     - tb_qspi (tb/run_unit_tests.sh, worst read setup 12.4 ns), ``registers``,
       interface timing budget
   * - DR-13
     - 600 headers from one source hash to one bucket, and header 513 starts
       fallback with 3,584 slots free.
     - medium, recorded
     - None within the device. Room for 4,096 entries in every bucket needs
       768 blocks against 208. Fallback at the first insert into a full bank
       is specified.
     - engine_bucket_overflow.txt
   * - SR-1
     - With the posted store empty, header H1 misses before receive R1 is
       posted and then waits behind a 500-entry walk. A later H2 finds R1 and
       takes it, so H1 loses the receive that MPI order gives it.
     - high
     - Missed headers wait in a 16-entry waiting list. An appended receive is
       first offered to the oldest waiting header that it satisfies, which
       claims it.
     - engine_waiting_header_order.txt, model_claim_waiting_header.txt,
       engine_claim, ``directed``
   * - SR-2
     - Receive R2 records C as D's predecessor while R1 removes C, so R2
       relinks a freed slot and D stays reachable after it was delivered.
     - high
     - Cannot occur. Removals are made one at a time in operation order, and
       each takes its predecessor and tail from the current state.
     - engine_dead_predecessor.txt, model_walk_freed_head.txt, engine_walk
   * - SR-3
     - The ASIC accepts result 100 and resets before its ack arrives. The new
       reset epoch replays the result under a new number, and the host
       completes the match twice. Operations are duplicated or lost the same
       way.
     - high
     - No sequence restart. Both sequence spaces are kept through an ASIC
       reset, the FPGA replays under the original numbers from the ack in the
       ASIC's TS2, and the ASIC resumes from the FPGA's ack.
     - link_operations, link_results, ``asic_reset``
   * - SR-4
     - A double-bit error in the link field of the third entry of a 400-entry
       bucket leaves 397 intact headers unreachable when the fenced engine is
       drained, or sends the drain into free slots.
     - medium
     - Slot scan recovery. A bucket with an unusable link is drained by
       scanning the live slots of its bank in stamp order, and unreadable
       entries are emitted as DRAIN_HDR_BAD.
     - engine_ecc_fence_store.txt (damaged link at the tail of a 13-entry
       chain) and engine_ecc_fence_middle.txt (damaged link with seven
       entries behind it, all drained in stamp order). The
       engine_drain_bad_*.txt cases check that the bad entries leave after
       every readable header, in slot order.
   * - SR-5
     - A specific-source receive walks 500 entries while seven missed headers
       fill the eight-entry operation table, so a later header that hits a
       posted receive waits about 5 us.
     - high, partly open
     - A 128-entry operation queue with the posted side running ahead, and a
       16-entry waiting list outside the queue. More than 16 missed headers
       behind one walking receive still stop the posted side and delay a later
       hit. This stays open.
     - engine_latency_deep_walk.txt (seven missed headers)
   * - SR-6
     - Receives matching at the eighth entry read six entries plus the reads
       made before the walk can stop, and resume after colliding claims, about
       8 cycles per receive.
     - high, partly open
     - A head window per bucket and receives retired one at a time, so no
       walk resumes. With the default depth of one, a match at the eighth
       entry walks seven entries, and its rate is open.
     - engine_rate_eighth_entry.txt, a listed miss (K19): 27.02 cycles per
       operation, and engine_rate_anysource_eighth.txt for the run of
       identical any-source receives (K19)
   * - DR-14
     - Bucket 3 holds 40 headers from one source with tags 1 to 40. Receives
       for tags 1 and 2 share a pass and match at entries 1 and 2, but
       neither reaches M matches, so the pass reads all 39 entries.
     - high
     - Spare matches are looked for only within the spare depth S behind a
       key's first match, and a receive whose matches are all taken
       resumes.
     - engine_distinct_keys_pass.txt, engine_rate_distinct_keys.txt (listed
       miss K22)
   * - DR-15
     - In a run of tag-5 receives over seven tag-9 entries, a removal waits
       behind two later passes, which then report the entry it removes, and
       six receives take about 50 cycles against 36.
     - high
     - Inserts and removals overtake walks that have not started.
     - engine_identical_run.txt, model_ovl_overtake.txt
   * - DR-16
     - Bucket A, B, C, D. R1 takes B and R2 takes C in one pass. R2's
       removal is formed before R1's is applied, relinks B instead of A, and
       D is lost once C's slot is reused.
     - high
     - Inserts and removals enter the relink log when queued, and log
       entries and deferred slots stay until every removal queued before
       them is applied.
     - engine_adjacent_removals.txt, model_ovl_log_adjacent.txt,
       model_ovl_log_successor.txt
   * - DR-17
     - 64 posted receives, head in lane 3. Headers hitting positions 63 and
       62 arrive back to back, and the second waits for the first one's
       17-row search and shift, about 810 ns after its first bit.
     - high
     - Headers that reach P during a search join its sweep, and the shift
       uses only read cycles that no search needs (Posted side and bucket
       side).
     - top-level ``latency_pair``
   * - DR-18
     - R0 is unresolved on lane 5, then H1, R2 and R3 of one source and tag
       arrive with no such header stored. R2 takes H1 as a recent insert,
       and R3 can take it again.
     - medium
     - A recent insert that is taken is marked claimed, and an append is
       offered only to waiting headers that have not retired.
     - engine_recent_insert_once.txt, model_ovl_claimed_mark.txt
   * - DR-19
     - Bucket 3 holds only X in slot 40. Receive R1 reads X, and the insert
       of header H2 for bucket 3 links slot 40 to slot 41 before R1's
       removal moves the head to X's old successor, which is none. H2 is
       lost. A wildcard R1 over a head it does not match can take H2, which
       arrived after it.
     - high
     - Inserts and removals enter a lane's write queue in operation order,
       each only after every earlier walk in its lane has ended and its
       choice is queued. A walk takes a queued word in place of the RAM
       word.
     - engine_receive_then_header.txt; tb_bucket_lane groups ``forwarding
       of queued writes`` and ``removal behind a removal or an insert``
   * - DR-20
     - R1 walks 500 non-matching headers of bucket 0 for about 5.6 us.
       Sixteen missed headers fill the waiting list, the posted side stops
       at the seventeenth, and a later header that hits posted position 0
       leaves about 4.8 us after its first bit.
     - high
     - The waiting list holds 128 headers, the first 16 in registers, and
       an appended receive is offered to several waiting headers a cycle.
     - engine_wait_long_walk.txt (10 cycles) and top-level test
       ``latency_walk_waiting``: 359.6 ns with the operations four flit
       times apart, up to 1,061.3 ns one flit apart over 21 arrival phases
       (listed, K4), serial store, top-level latency tests on commit
       5f4d10c
   * - DR-21
     - Bucket 5 holds A, X and Y in slots 7, 8 and 9. R1 takes X, and a
       scrub read of slot 7 in the cycle in which its relink is written
       returns the old word. Written back corrected, it links slot 7 to the
       freed slot 8 again.
     - medium
     - Scrub reads pass the lane's forwarding compare. A scrub read that
       meets a queued or leaving write to its slot, or a command before its
       write-back, is dropped without a count and made again on the next
       sweep. The serial store's sweep compares its slot with the write
       stage at the read and with every write issued until its write-back,
       and drops in the same way on a match or a busy write port.
     - Serial store: engine_bucket_scrub_relink.txt (a sweep read of the
       predecessor, with one bit flipped, while its relink is in the write
       stage) and engine_bucket_scrub_tail_link.txt (the same beside an
       insert's tail link), both failing with the drop removed. Lane store:
       tb_bucket_lane group ``scrub read beside a relink`` (listed miss K42),
       and the lanes have no sweep (K29)
   * - DR-22
     - Bank 0 is full. R1 takes an entry of bucket 0 and H2 for bucket 0
       follows. The freed slot reaches its free chain a few cycles after R1
       retires, so H2's retry still finds the bank full and the engine falls
       back. A head removal, which writes no relink, never released its slot.
     - medium
     - The posted side retries only while the store is settled, which
       includes every freed slot being back on its chain. A head removal
       releases its slot when its queue entry leaves.
     - engine_full_bank_retry.txt; tb_bucket_lane groups ``removals at
       head, middle and tail`` and ``settled``
   * - DR-23
     - Bucket 2 holds A (stamp 0) and B (stamp 100,000,000). A receive takes
       A, and no register holds B's stamp, so the engine falls back early at
       2^27 inserts after A or lets B fall more than 2^27 behind and ranks it
       wrongly.
     - medium
     - Each lane keeps a head stamp, loaded from the successor's word on a
       head removal and from the new entry on an insert into an empty
       bucket. The oldest live stamp is the oldest of the eight.
     - engine_stamp_head_removal.txt (``STAMP_BITS`` 6); tb_bucket_lane
       groups ``removals at head, middle and tail`` and ``stamp error behind
       a removed head``
   * - DR-24
     - Bucket 2 holds 100 headers that nothing matches. R1 walks it and
       misses while 120 headers of source 3, six cycles apart, miss the
       posted store. Every search stops R1's claim scan before its first
       compare, and every miss adds an entry, so R1 is answered after 859
       cycles instead of about 240. With 200 missed headers the queue fills
       and a header that hits posted position 0 waits about 4 us.
     - medium
     - While the posted rows are empty a search reads no row, and the scan
       goes on beside it. With receives in the rows a resumed scan compares
       two more entries before a search may stop it again, and a scan with
       at most one entry left to read is not left. A search waits at most
       five cycles for a scan. Built at commit b5ff0e4.
     - engine_wait_scan_stream.txt (158 cycles, bound 240, 859 at commit
       c17655f); engine_wait_scan_rows.txt (272, bound 320, 1,326 at
       c17655f and with the two compares removed);
       engine_wait_long_walk.txt and engine_wait_full_queue.txt (11 and 11
       cycles, bound 27)
   * - DR-25
     - Ha and Hb for (0, 3, 5) wait in the list, R1 for (0, 3, 5) is
       appended, and Ha's list word has a double-bit error. The scan passes
       over Ha as not live and gives R1 to Hb, and Ha is handed back.
     - high, after a double-bit error
     - The scan ends at an entry whose header word or live code cannot be
       corrected, and the append is handed back (RCV_RETURNED) with nothing
       claimed or posted, while the error fences the engine. Built at commit
       b5ff0e4.
     - engine_wait_list_double.txt (``U list`` records, failing at commit
       c17655f); tb_posted_unit double flips of a waiting header
   * - DR-26
     - R1 claims Hc, two entries behind the list head. Two of Hc's four
       claimed copies are then flipped. The pop loads the bad word and
       raises the fence, but B inserts Hc in the same decision, so Hc is
       matched and stored.
     - high, after a double-bit error
     - The claimed flag is nine copies, decided by majority, so it stays
       right up to four flips, and two to seven disagreeing copies still
       fence the engine. The matched header is retired without a result.
       B's start needs no extra cycle. Built at commit b5ff0e4.
     - engine_wait_claimed_double.txt (``U meta`` records, failing at
       commit c17655f)
   * - DR-27
     - During an append the receive holds one of the 128 queue slots, so at
       most 127 headers wait, and the longest scan is 131 cycles, not 132.
       A stop also drops the entry in the compare stage, so each stop costs
       at least four cycles.
     - low
     - Waiting list and claims and K4 give 127 headers and 131 cycles, and
       a stop costs at least four cycles.
     - specification text only

DR-14 to DR-18 were found when the plan was revised for the overlapped bucket
side, and their fixes were rules of that side. It was built, measured and
removed because it does not fit the device (specification, Choice of bucket
store). The engine as built makes every bucket-store access in operation
order, one at a time, as for DR-1 to DR-3, so these cases cannot arise there.
Their engine cases stay and check order and content.

DR-24 to DR-27 were found when the waiting list moved into block RAM and
its claim scan became one entry a cycle, stopped by header searches
(specification, Waiting list and claims).

The long runs are recorded in runs/rates.rst.

Cases found by the models
=========================

The Murphi models found the cases given in the following table while the
rules were being fixed. Each is kept as a variant of ``make model`` that must
reach its failure, except overlap_horizon, whose model was removed with the
overlapped bucket side (specification, Choice of bucket store). Each engine
case is also an engine test.

.. list-table::
   :header-rows: 1
   :widths: 8 38 30 24

   * - Run
     - Failing case
     - Fix
     - Covered by
   * - engine_stop
     - R0 to R2 fill the posted store and R3 cannot reserve a slot. Without a
       stop, header H4 goes on to hit R0 and leaves as HDR_MATCHED, and R3
       then enters fallback, so H4 has committed behind a fallback trigger.
     - The posted side stops at a failed reservation until the operation
       retires (rule E1).
     - model_stop_fallback.txt, engine_posted_overflow.txt
   * - link_limit
     - The host grants a limit half the sequence space ahead. Serial
       arithmetic reads it as behind, and no result is ever sent.
     - The ASIC keeps the limit fewer than 512 ahead (rule L1).
     - link_limit, top-level test ``link_limit``
   * - link_early
     - After a clock loss the FPGA goes active on one TS2 that is then lost,
       and the ASIC waits in TS2 while only idle flits arrive.
     - A good idle or data flit in TS2 ends training (rule L3).
     - link_early, top-level test ``link_early``
   * - link_ts1
     - The ASIC aligns on the FPGA's first two TS1 and moves to TS2 before
       sending any TS1 itself, so the FPGA waits in TS1.
     - TS1 in TS2 returns a side to TS1 (rule L2).
     - link_ts1, top-level test ``link_ts1``
   * - link_run
     - With a TS2 ending TS1 on both sides and L2 applied on a single TS1,
       the FPGA enters TS2 on the first TS1 after an ASIC reset. The FPGA
       then returns on the ASIC's next TS1 while the ASIC takes the FPGA's
       TS2, and the two sides swap states with every flit.
     - A TS2 ends TS1 only after 32 TS1 have been sent, and L2 needs an
       unbroken run of 64 (rule L2 and the TS1 row).
     - link_run, top-level tests ``link_ts1`` and ``link_ts2``
   * - overlap_horizon
     - H0 (tag 0) and H1 (tag 1) of one source are stored, then H2, R3 and
       R4 (tag 1) arrive. Both walks are sent before H2 retires, so their
       horizon is H2's stamp. R3's pass reports H1, H2's insert overtakes
       R4's walk, and R4's pass, whose marker holds the insert, ends at H2.
       R3 takes H1, H2 is no recent insert for R4, and R4 is posted while H2
       satisfies it.
     - The horizon is the stamp of the lane's tail when the pass starts
       (OR-2).
     - model_ovl_horizon.txt, engine_horizon_overtake.txt

The FPGA applies L2 and L3, with a run of 64 TS1 before a return to TS1
and at least 32 TS1 after it, because TS1 is still in flight for about a
round trip after a side enters TS2 (specification, Known issues K12).

The operation queue, waiting list and two-pointer sequencing that replace the
plan's operation table are an architecture change. They are covered by the
engine model, and have not yet had a review of their own.

The bucket head window of ``WINDOW_DEPTH`` entries defaults to one entry,
below the plan's two, because the whole design did not finish routing with
two or four entries, and eight did not fit. This change was reviewed on its
own, with cases worked through the RTL at a depth of one and run in the
engine and bucket unit testbenches (refill of the last chain entry, barriers
in several buckets, removals behind the window, drain and re-arm, stamp
wrap). No wrong order, loss, duplicate or hang was found. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Case
     - Severity
     - Fix
     - Covered by
   * - Any-source receives that each match a bucket head while older heads
       in other buckets do not match take 22.75 cycles per operation, against
       11.03 with four-entry windows, because each older head is a barrier
       that forces a walk of its bucket.
     - medium
     - None at this depth. The rate is listed (K16), and the measures held
       in reserve (Resources) could give room for a second entry.
     - engine_rate_anysource_heads.txt (listed miss K16)
   * - The depth-eight LUT figure in Resources was still derived from the
       four-entry baseline.
     - low
     - Corrected to about 27,200 LUTs added.
     - specification, Resources
   * - The bucket unit testbench kept its own default depth of four, so
       neither it nor the coverage run exercised the delivered depth.
     - low
     - The testbench default is now one entry.
     - tb_bucket_unit

Review of the overlapped bucket side
====================================

The overlapped bucket side was read against the requirements and the
architecture plan in the form in which it was written down: rules E8 to E16
with their parameter table, the description of its model and the section on
its lanes. The store, its rules and its model were later removed, because 32
lanes do not fit the device (specification, Choice of bucket store). The
rule numbers below are those of the specification of commit dc38985. Concrete
cases were worked through these rules by hand, and the rate budget, the claim
bound and the depths of the lane queues, the relink log and the waiting list
were recomputed by arithmetic. No RTL or model file was read, and nothing was
simulated or model-checked for this section. The cases use W = 1, K = 2, M = 4
and S = 3 unless a row says otherwise, and e1, e2 and so on name the entries
of a bucket in list order.

The faults found are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 42 8 32 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OR-1
     - A run of identical specific-source receives each matches at entry 8.
       A pass of two keys takes the window cycle and reads e2 to e11, 11
       cycles. By E8 each of its two removals holds the lane for two more
       cycles, so the lane spends 15 cycles per two receives, 7.5 per receive
       against six. The plan's Rate budget counts read cycles only and lets
       writes overlap later passes, which E8 forbids. With the cycle counts of
       the lane (pass W + n + 3, removal behind the window 6, head removal
       with refill 5) the same run takes 13 cycles per receive, and a run that
       matches in the window takes (7 + 2 x 5) / 2 = 8.5. At K = 3 the third
       key needs six reports (S = 5) to outlast 2K - 1 = 5 claims, and E8's
       figures give (13 + 3 x 2) / 3 = 6.33.
     - high
     - The rules now let every update that needs no bank read run beside a
       pass on the write port (E8), take a removal's predecessor from the
       window or from the word written last, and give each key its own match
       limit and spare depth (E10). With W = 1, K = 3, M = 6 and S = 5 the
       busiest lane needs 5.33 cycles per receive at entry 8, 6.00 per
       operation for receives alternating with stored headers when five
       overlapping receives are in flight, and at most 5.00 in the other rate
       cases. 32 lanes at K = 3 do not fit the device (specification, Choice
       of bucket store).
     - Rate arithmetic only. With the lanes the engine rate cases gave 4.12
       to 8.59 cycles per operation (specification, Choice of bucket
       store).
   * - OR-2
     - R0 walks deep in bucket 5. Header H1 misses the posted store, and R2
       (same source and tag, bucket 3) is visited by P, so its WALK is sent
       with ``req_stamp`` = 100, the stamp counter at that moment. R0
       resolves, H1 retires with stamp 100, and its INSERT overtakes R2's
       walk, which has not started. R2's pass then records a marker that
       includes H1 and ends at H1 with HORIZON, because 100 is not older than
       100. H1 is no recent insert for R2, whose marker does not precede it,
       so R2 is appended while H1 satisfies it. E9 and the plan take the
       horizon when the pass starts (101 here), but the lane has only the
       request's horizon and no stamp counter input.
     - high
     - The lane takes the horizon from its own tail entry when a pass
       starts, returns it in its records, and a RESUME carries it back (E9).
     - engine_horizon_overtake.txt, model_ovl_horizon.txt
   * - OR-3
     - Bucket 3 holds A, X (tag 5), B, C, D and E. Receive R (tag 5) reports
       X with predecessor A, compares B, C and D as spares without a match
       and ends at D with SPARE. The lane sends records for X and D only. E10
       adds X's successor to every match record because the relink of E15
       starts from it, and the lane's REMOVE needs it in ``req_next``, but
       the lane's record has no successor field. The engine has no value for
       B.
     - high
     - Match records carry the successor slot and a tail flag, and the lane
       must add both (E10).
     - engine_spare_successor.txt (relink from the reported successor, and
       from an insert behind a removed tail). The successor and tail flag in
       the lane's records are lane outputs that no engine case sees on their
       own.
   * - OR-4
     - Any-source receive R1 (tag 5). Bucket 5 holds X (tag 5, stamp 40),
       which an earlier receive R0 takes after R1's passes have started.
       Bucket 3 holds e1 to e11 with other tags and older stamps and e12
       (tag 5, stamp 50) as its tail. The other buckets are empty. The bound
       40 reaches lane 3 before e12, so the key ends at e12 with BOUND and
       e12 is not compared. At R1's
       turn X is claimed, and lane 3 resumes "from its last reported entry"
       (E14). The entry of the end record gives RESUME from e12, which does
       not compare e12 and ends there as a tail. R1 is then appended while
       e12 satisfies it. A key that ends with BOUND in the window reported
       no entry and must resume from the head, which RESUME cannot express.
     - high
     - A lane resumes after the last match that it reported, or from the
       head when it reported none, and never from the entry of an end record.
       The lane must accept a RESUME that starts at the head (E14).
     - engine_resume_after_bound.txt
   * - OR-5
     - R1 and R2 are identical any-source receives sharing a pass on every
       lane. R0 takes X (stamp 40) in bucket 5 and resolves after their
       passes started. Lane 3's keys match e2 (stamp 45), and the bound 40
       from lane 5 arrives while they compare the spares e3 to e5 (stamps 46
       to 48, all satisfying). The lane ends both keys at e3 with BOUND,
       because its bound step also applies after a first match. R1 takes e2,
       and R2 finds X claimed, e2 taken and lane 3 stopped at e3, older than
       any candidate left, so R2 resumes. Under E11 the spares are reported
       and R2 takes e3 at its turn. The lane also applies a bound up to four
       cycles after it is presented, where E11 and the model use two. A
       RESUME can start two cycles after it is presented, so a bound
       presented in the cycle before it can land on the resume's pass after
       E11 has restarted the bound.
     - medium
     - The lane applies a bound only to a key without a match, and only to a
       pass that was running when the bound was presented, at most four
       cycles later (E11). The model checks a delay of two cycles.
     - engine_bound_spares.txt, which sweeps the entry at which the bound
       arrives. A key ended early by the bound costs a resume but gives the
       same results, so the case fails on it only through a resume without
       end (a time-out). The four-cycle delay and a bound landing on a resume are
       timing inside the lane, which no engine case can place on a given
       cycle. They are not modelled and not covered.
   * - OR-6
     - E9 numbers updates in resolve order but does not say whether per
       engine or per lane, and the lane carries the numbers in eight bits
       (``SEQ_BITS``). With numbers per engine, lane 3 applies update 5 and
       then gets none while the engine numbers updates 6 to 205 in other
       lanes. R starts a pass in lane 3 with marker 5. An earlier any-source
       receive resolves, takes X in lane 3, and its removal is number 206.
       In eight bits 206 - 5 reads as before the marker, so E12 does not
       mask X and R takes X as well. The model uses operation numbers and
       does not check the wrap.
     - high
     - Updates are numbered per lane, and a receive keeps one marker per
       lane (E9, E12). With the limit of E17, at most 2K - 1 removals and 16
       inserts follow the oldest marker in use, so 8-bit numbers compared
       modulo 256 are exact.
     - engine_sequence_wrap.txt (lane 3 quiet while 140, 200 and 250
       updates go to another lane, and lane 3's own numbers through 256 and
       512 in both parities). Not modelled, the model numbers updates by
       operation.
   * - OR-7
     - No rule limits the receives of one lane that are unresolved at once
       (the parameter table says "not yet sized", and the walk queue holds
       16), and the claim bound of 2K - 1 holds only while the removals of a
       pass are queued before the pass after next starts. R0 walks 300
       entries of bucket 5. Behind it R1 to R16 are identical receives on
       bucket 3, which holds seven other entries and then a run of matching
       ones, so each matches at entry 8 in the linear-list model. Lane 3 runs
       eight passes while R0 is unresolved, and every key reports e8 to e11.
       R1 to R4 take them, R5 to R8 resume once, R9 to R12 twice and R13 to
       R16 three times. The 24 resume passes of at least nine cycles each run
       one at a time at each receive's turn, 18 cycles or more per receive
       against six. The model holds three unresolved receives, below
       2K = 4, and cannot reach this.
     - medium
     - At most 2K receives are counted against a lane, and B stops issue at
       a receive whose lane is full (E17). The walk queue needs 2K entries.
       The limit stalls none of the rate cases (Rates).
     - engine_lane_limit.txt (16 and 32 receives waiting for lane 3)
       checks order and completion. The resume cost itself is a rate matter
       that no case measures. Not modelled at 2K, the model allows three
       unresolved receives in the engine.
   * - OR-8
     - Bank 3 holds 512 entries. R1 takes X in it, and header H2 (bucket 3)
       follows. P's reservation fails because X's slot waits for release
       (E16). P waits until R1 has retired (E1), but R1 retires at its
       resolve and its REMOVE can still wait behind a running pass and then
       take six cycles. The second visit fails again, B retires H2 with the
       bank full and the engine enters fallback (HDR_RETURNED), where the
       linear-list model stores H2. The stamp room check fails the same way
       at the stamp limit, because the oldest live stamp comes from the lane
       heads, which still show a head taken by a resolved receive. The
       overlapped model leaves fallback out.
     - high
     - After a failed reservation P visits again, and B checks the bank and
       the stamp room, only once every earlier operation has retired, every
       lane has applied its updates and every freed slot has been released
       (E16).
     - engine_full_bank_release.txt (a slot of a full bank 3 reused at once
       in seven orders, and fallback when nothing was taken). The stamp room
       half needs 2^27 inserts, which no engine case reaches, and is not
       covered. Not modelled, the overlapped model has no fallback.
   * - OR-9
     - A receive takes the head X of bucket 3, and a DRAIN follows it. The
       drain starts once every earlier operation has retired (Modes, drain
       and re-arm), and a receive counts as retired at its resolve (E14)
       while its REMOVE can still wait behind lane 3's running pass. The
       drain reads ``head_slot`` = X and sends DRAIN for X, which the lane
       serves after the REMOVE from X's unchanged word. X leaves as
       DRAIN_HDR after its RCV_MATCHED. The plan makes drain and re-arm wait
       until every lane queue is empty, but neither E8 to E16 nor the drain
       rule carry that condition, and the overlapped model leaves drain out.
     - medium
     - DRAIN and REARM start only when every lane is idle and every slot
       waiting for release has been released (E18).
     - engine_drain_after_removal.txt (drain and re-arm right behind
       removals and an insert, then a fill of bank 3 to 512 entries without
       fallback). Not modelled.
   * - OR-10
     - Bucket 3 holds A, X and B. R takes X, and its RCV_MATCHED leaves at
       resolve. The REMOVE reads A, finds a double-bit error and leaves A
       unwritten, and the engine fences. The drain then scans bank 3 by live
       handle words (Fenced drain recovery), and no rule says whether X's
       live flag was cleared, since E16 releases a slot only after its
       removal has been applied. If it was not, X is drained after it was
       delivered. The rules also do not say whether the lanes finish the
       updates already queued when the engine fences, and a header answered
       HDR_STORED whose INSERT is dropped is missing from the drain.
     - medium
     - At a fence each lane applies its queued updates and drops its walks
       and resumes. A removal that cannot read its predecessor sends the
       bucket to the slot scan, and a slot's live flag is cleared when its
       receive resolves (E19).
     - engine_ecc_fence_removal.txt (fence while two removals and an insert
       wait behind running passes). The removal that itself meets the error
       has no engine case. Whether the receive's walk read A before the
       damage depends on timing, and the linear-list model needs one place
       for the fence. It is not covered and not modelled.

The engine cases named in the table pass on the engine as built, whose
bucket side makes one access at a time, so there they check order and
content only. Each drives the interleaving of its row, which arises only
when the bucket side overlaps, and a case that depends on where a walk
stands runs its pattern at several depths. With the overlapped bucket side
(commit 04b842d) every case of the table passed except
engine_ecc_fence_removal (OR-10), which failed with three other ECC cases
because the lane applied an armed fault to the wrong write.

No failing case was found in the log corrections of E15, worked through
with adjacent removals, resumes that start from removed entries and an insert
behind a removed tail, as long as log entries are matched to a removal by
slot. Deferred release (E16) held every slot that a resume could reach in the
cases worked, because a slot cannot be released while a receive whose marker
precedes its removal is unresolved. The ready signals of the lane admit at
most 13 + 3 = 16 requests to a queue of 16. The stamp test of the lane agrees
with Arrival stamps for every pair of live stamps and for a horizon 2^27
after the oldest one. Resets were not worked through beyond the lane, the
relink log and the waiting list sharing the ``core_clk`` reset.

Review of the batched-pass bucket side
======================================

The batched-pass bucket side was proposed after the lanes of the overlapped
side did not fit the device. It was built, measured and removed, because it
does not fit either (specification, Choice of bucket store). The modules and
model runs named below are those of commit dc38985. A pass
carries up to four consecutive receives through the lanes that they use, and
every key is compared with every entry read. A key ends at a match that no
earlier key of the pass can take (a free match), at its (k + 1)-th match, at
the tail or at its bound. Each lane runs one pass at a time. The pass is
resolved as a whole when its lanes have ended every key, the entries that it
takes are marked in their lanes so that the next pass skips them, and each
removal is written at its receive's turn. Headers that retire while a pass is
open are offered to its later receives by B (window headers). Claims
therefore reach back one pass, and no relink log, marker or resume is needed.

The proposal (rules P1 to P9 and the lane interface) was read against the
requirements, the plan and the specification's Sequencing rules, and
concrete cases were worked through it by hand. Two scratch scripts, which are
not part of the repository, compared its pass and resolve rules with a
linear-list model on random cases: single passes of up to four receives over
two banks with bound delays of zero to four cycles (200,000 and 300,000
cases), and schedules of several passes with taken marks, inserts and turns
(150,000 cases). The scripts leave out relink words, fences, bounds across
passes, P's stop rule and capacity limits. The faults found are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 42 8 32 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OR-11
     - Bucket 3 is empty. R0, H1, H2, R3 and R4 (comm 1, source 3, tag 1)
       run, and R0, R3 and R4 share a pass. At the resolve R0 has no
       candidate, R3 takes window header H1 and R4 takes H2. At the turns R0
       is appended and claims H1 (E4), R3 resolves again and takes H2, and
       R4 keeps H2, which is delivered twice. The single-pass script found
       60 such cases in 200,000.
     - high
     - The resolve runs in operation order and gives each receive without a
       candidate the waiting header that its append will claim, so no
       choice changes at a turn except by a fence.
     - Model run ``pass`` (window choices made at the turn). ``pass_side``
       took window headers at the turn only.
   * - OR-12
     - Three cases of window headers. R0 (lane 7, deep), H1 and R2 (source
       3, tag 5) with no such header stored: R2's pass resolves before H1
       retires, so H1 is no window header and R2 is posted while H1 is
       stored. With a deep bucket 3, H1's insert lands after R2's pass
       reads and before its resolve, and H1 is given to R2 and also stays
       linked. An any-source pass that starts while H1's insert waits and
       after H2's insert has landed ranks the stored H2 ahead of the older
       H1.
     - high
     - Every header before the receive that P missed, retired or not, whose
       insert the pass did not see, is a window header. An insert waits
       until every pass that holds the header has resolved, and a lane
       starts no pass while an insert of an unchosen retired header waits.
     - Model runs ``pass`` and ``pass_insert_wait`` (fails without the
       insert wait).
   * - OR-13
     - The proposal sends taken marks at the resolve but holds those after a
       key that chose a window header until the turns. R2 takes window
       header H1 and R3 takes X, whose mark waits. The next pass starts and
       R4 takes X as well.
     - medium
     - After OR-11 a key that chose a window header had no bank candidate,
       so no bank choice changes, and every mark goes at the resolve.
     - Model run ``pass_take`` (marks at the resolve for every key pass).
   * - OR-14
     - R2 takes window header H1, which retires HDR_STORED without an
       insert. A fence before R2's turn hands R2 back, and H1 is in neither
       the bank nor the drain. DRAIN also does not wait for pending inserts.
     - high
     - At a fence every retired header not yet delivered is inserted, and
       DRAIN and REARM wait for every insert.
     - Model run ``pass_fence`` (one fence, drain not modelled).
   * - OR-15
     - Bank 3 is full. R1 takes X, and header H2 of bank 3 fails its
       reservation, so P waits for R1 to retire (E1). R1 retires at its
       turn when its removal has only been sent, and P's second visit finds
       the bank still full. H2 is handed back where the linear-list model
       stores it.
     - high
     - P's second visit and B's check wait until every removal sent has been
       written and its slot released.
     - Not modelled (no capacity limits in the model). Not covered.
   * - OR-16
     - R1's turn sends the removal of X, the close of its pass and the next
       pass on consecutive cycles. The relink of X's predecessor is still in
       the lane's write stages, so the new pass reads the old word, follows
       it to X, which is no longer marked, and takes X again.
     - medium
     - A new pass, a close or a release takes effect only after earlier
       writes have reached the bank, or reads forward from every write stage.
     - Model run ``pass_close_wait``. ``pass_lane`` started a pass only
       when its relinks were written.
   * - OR-17
     - The rate table left out the read-to-decision pipeline (three
       cycles), one command per taken mark, and the reads of taken entries.
       Recomputed for the busiest lane: 5.25 cycles per receive at the first
       entry, 5.75 at the third, 6.00 to 7.00 at the eighth, 7.5 for SR-6
       and 6.75 for any-source receives matching at the first entry.
     - high
     - One mark command per record mask, a pass that starts behind taken
       head entries and a resolve of one cycle per key bring SR-6 to about
       6.0, which is still at the limit.
     - Engine rate cases with the batched passes: 4.12 to 7.03 cycles per
       operation (specification, Choice of bucket store).
   * - OR-18
     - The lane target of 800 logic cells is not reachable. An estimate by
       item gives 1,500 to 2,100 cells: four key compares 240, four bound
       compares 150, the free and limit logic 80, decoder 245, encoder 150,
       records of two passes with predecessor words 420, their links and
       compares 450, write path and tail image 150, control 250.
     - high
     - None within the proposal. Fewer lanes than banks or keys outside the
       lanes change the architecture again.
     - ``pass_lane`` placed alone: 1,566 logic cells (specification, Choice
       of bucket store).
   * - OR-19
     - Comparing four keys with up to 16 window headers at the resolve takes
       about 3,800 cells, more than the 2,600 allowed for the central part.
     - medium
     - Compare each window header with every open key once, when it is
       recorded.
     - ``pass_side`` compared the window headers at the turn, one per
       cycle.
   * - OR-20
     - At the targets the design takes 66,561 - 30,400 + 4 x (8 x 800 +
       2,600) = 72,161 logic cells, 86% of the device, where 80% and 84%
       did not finish routing (K1, K15). Staying at 79% leaves about 610
       cells a lane.
     - medium
     - Targets derived from a fill that has been shown to route.
     - Arithmetic only.

No fault was found in the free-match rule, the (k + 1)-match limit, the
skipping of taken entries and the bound within one pass once OR-11 is fixed,
nor in relinks worked by hand for adjacent removals from one pass in both
orders, removals across two passes, a removal one cycle before or after a
later pass reads the predecessor, removal of the tail followed by an insert,
and release against both held passes. Sixteen records per pass suffice (at
most 14 at K = 4).

Review of the head-list bucket store
====================================

The head-list store was proposed as a serial bucket store, with every
decision in operation order (E1 to E7 unchanged), whose decisions are short.
It was built, measured and removed, because it does not fit the device and
misses its clock (specification, Choice of bucket store). ``list_store`` below
is the store of commit dc38985.
Each bucket keeps the slots of its first ten entries in list order with a
12-bit fingerprint of each entry's match fields and the full fields of its
head. A receive compares its fingerprint with the list in one cycle and reads
the oldest candidate by its slot to confirm it (the confirm read), so a
collision costs a read and never a wrong result. The predecessor relink and
the refill of the list follow the decision in the background.

The proposal was read against the requirements, the plan, the specification
and the RTL of ``bucket_unit`` and ``engine``, and cases were worked through
it cycle by cycle by hand. A scratch script, not part of the repository,
checked its decision rules against a linear-list model on 6,000 random runs
with colliding fields (D = 3 and D = 10) and failed on two planted faults, and
a second one estimated the rate cases at operation level. A scratch head list
of D = 10 and F = 12 was synthesized with Yosys (synth_ecp5) beside
``bucket_unit`` at commit 7860dea. The faults found are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 6 42 8 32 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - HL-1
     - A (tag 5) is the head and B (tag 9) follows. R1 (tag 5) takes A and
       the head advances without a write, which leaves A's fields in the
       head registers. R2 (tag 5) hits them and is answered with slot B.
     - high
     - Every head removal reads the new head's word, and the head compare of
       that bucket waits for it.
     - ``list_store`` kept no head fields. Every match was confirmed by a
       read. engine_hl_removal_positions.txt.
   * - HL-2
     - The list holds A, B and C of A, B, C and E (D = 3). R1 takes B, and
       E's refill is pending at position 2. R2 takes A at the head before
       it lands, the list closes to C and E, and the refill then lands at
       position 2 while position 1 holds E's slot with C's fingerprint. E
       is found by no receive.
     - high
     - A pending flag per position moves with the list, and a refill lands
       by slot.
     - ``list_store`` kept entries in place with an order matrix and
       refilled by slot. engine_hl_bucket_resize.txt,
       engine_hl_removal_bursts.txt.
   * - HL-3
     - As HL-2, but H is inserted while E's refill is pending and sets the
       slot behind the list to H. The refill then writes back E's old link,
       and a receive for H walks from the wrong slot.
     - high
     - An insert at a full list marks the slot behind it final.
     - engine_hl_bucket_resize.txt, engine_hl_insert_receive.txt.
   * - HL-4
     - The list holds A, B and C, the whole bucket. R takes the tail C and B
       becomes the tail, but B's word is not in registers, so the next
       insert relinks B from the tail image, which still holds C's fields.
     - high
     - No relink inside the list, whose links are never read. The tail
       image is needed only behind the list.
     - ``list_store`` wrote no relink inside the list.
       engine_hl_removal_positions.txt.
   * - HL-5
     - An any-source receive confirms X (stamp 3) and Y (stamp 4) in two
       buckets in one round. A single-bit flip turns X's stamp into 7 and
       the tree picks Y, whose own word checks clean.
     - high
     - Every word of the round is checked in its lane, and a flagged word
       restarts the decision through the decoder.
     - ``list_store`` kept the stamps of the list, taken from checked
       words, and confirmed only the winner.
       engine_hl_anysource_confirm.txt.
   * - HL-6
     - The XOR fold maps tag 0x55 and tag 0x202 to the same four bits, and
       engine_rate_eighth_entry.txt holds both, so every receive reads a
       false candidate first: 9.0 cycles per receive, and 16.0 in its
       any-source segment.
     - high
     - A CRC of degree F per field, and at least 8 bits for the any-source
       fingerprint.
     - ``list_store`` rotated each chunk before the fold. The rate cases
       showed no false candidate (6.03 cycles). engine_hl_collision_*.txt.
   * - HL-7
     - With the handle read and the engine's command loop, the estimate
       gives 5.0 to 6.0 cycles per operation for specific-source matches
       within the list without collisions, but 8.0 to 16.0 for any-source
       receives and 11.0 for SR-6.
     - high
     - Issuing in the answer cycle and a handle RAM per bank help the
       specific-source cases only.
     - Engine rate cases with the head lists: 6.03 for one source, 10.03
       for any-source (specification, Choice of bucket store).
   * - HL-8
     - Eight head lists of D = 10 and F = 12 synthesize to about 5,900
       LUT4 per engine, so the store takes about 12,000 logic cells per
       engine against today's 7,600, about 84,000 for the device.
     - high
     - None found within the proposal.
     - ``list_store`` placed alone: 10,917 logic cells (specification,
       Choice of bucket store).


No fault was found in the decision rules for MPI order at operation level
(fingerprint candidates, confirm reads, the re-read after a failed confirm,
the stamp bound behind the list and the wildcard masks), and a fingerprint
mismatch always means a field mismatch.
