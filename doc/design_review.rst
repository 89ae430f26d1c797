.. |TBD-run| replace:: *not yet run*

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
       One in the replay buffer is a fatal link error.
     - engine_ecc_fence.txt (queue), engine_ecc_fence_store.txt (bucket
       store). engine_ecc_single.txt checks correction in each store. The
       replay buffer case has no test, and the engines are not fenced on it
       (specification, Known issues).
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
     - high, open
     - The shift follows the result and the next search starts two cycles
       after the first resolves. The second header still leaves about 754 ns
       after its first bit by arithmetic, above 600 ns.
     - top-level test ``latency_pair``, a listed miss: 940.9 ns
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
       entries behind it, all drained in stamp order).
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
       operation

The long runs are recorded in runs/rates.rst.

Cases found by the models
=========================

The Murphi models found the cases given in the following table while the
rules were being fixed. Each is kept as a variant of ``make model`` that must
reach its failure, and each engine case is also an engine test.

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
