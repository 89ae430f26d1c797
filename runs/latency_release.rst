.. ============================================================================
.. latency_release.rst : top-level latency tests on the current RTL
.. ============================================================================

=====================================
Top-level latency on the current RTL
=====================================

1. Receives that post
=====================

A run of receives that miss the bucket store and are appended to the posted
store took 12.01 core_clk cycles per operation with the serial store and
8.01 with the lane store, against six. Each receive sent a MATCH to the
bucket store and waited for its miss before the append, although the store
held no header. From commit a913421 on, a receive that reaches the bucket
side while the store's live count is zero is appended at once (rule E20 of
the specification). Every earlier header has retired when the receive
reaches the bucket side, and both stores count an insert no later than the
cycle of its answer, so the registered zero count cannot hide a stored
header. The case engine_rate_posted_receive.txt now takes 4.01 cycles per
operation with both stores and left the lists of misses.

::

   PASS engine_rate_posted_receive (verilator): 11 passed, 0 failed; rate segment 600 ops in 2408 cycles, 4.01 cycles per operation
   104 passed, 0 failed                    (serial store, commit a913421)
   110 passed, 0 failed                    (lane store, commit cd5c412)
   105 passed, 0 failed                    (serial store, commit 01ff098, RTL of a913421)
   111 passed, 0 failed                    (lane store, commit 01ff098, RTL of a913421)

Two altered copies of engine.v were built with the lane store and run on
engine_receive_then_header, engine_stale_successor, engine_rate_alternating,
engine_hl_insert_receive and a random run of 600 operations. The copy that
appends every receive without the walk failed all five (6 passed, 16 failed
in the first). The copy that registers the live count twice passed all
five. It is equivalent: after an insert's answer the bucket side pops the
waiting list and takes no operation in the next cycle (``wait_pop``), so the
count is read at least two cycles after the answer, and a second register
still shows the insert.

2. Latency tests
================

The top-level tests were built with ``tb/run_top_tests.sh`` (Verilator) on
the RTL of commit a913421 and run one at a time by name. The figures are
given in the following table, in ns from the first bit of the header flit at
the receive pins to the last bit of its result flit, against 600 ns. The
earlier figures are those that the specification and the list of misses
held, from older RTL.

==========================================  ===============  ===================  ===========
Test and figure                             Earlier          Commit a913421       Result
==========================================  ===============  ===================  ===========
``latency``, worst of four head lanes       546.0            546.5                pass
``latency_pair``, worst later header        570.2            570.8                pass
``latency_triple``, third header            777.4 to 820.7   788.1 to 800.8       listed, K3
``latency_walk_waiting``, 4 flits apart     not run          359.5                within 600
``latency_walk_waiting``, 1 flit apart      about 6,200      1,047.9              listed, K4
``latency_load``, carried per engine        6.70 M/s         7.98 M/s             listed, K45
``latency_load``, worst hit                 21,500           17,789.3             listed, K45
``latency_load_window``, worst hit          not built        511.9 (14.98 M/s)    pass
``ecc_handle``                              -                88 passed, 0 failed  pass
==========================================  ===============  ===================  ===========

::

   latency_triple: 37 passed, 4 failed (exit 0, 26 s wall)
          header 3 of three, hit at position 61, head in lane 3: 800.8 ns (arrived 33.3 ns after the first)
   latency_walk_waiting: 23 passed, 1 failed (exit 0, 100 s wall)
          posted hit behind the walk: 359.5 ns four flit times apart, 1047.9 ns one flit apart
   latency_load: 13 passed, 1 failed (exit 0, 259 s wall)
          offered 15.00 million operations per second per engine, carried 7.98 (last result 501.3 us after the first operation)
          hit latency mean 15326.3 ns, median 15830, 90% 16690, 99% 17320, worst 17789.3 ns (position 50, 128 operations of its engine in the FPGA)

The third of three headers one flit apart waits for the whole sweep of the
first two, because a sweep serves at most two headers. An engine run with
the three headers two cycles apart gave 26, about 26 and 47 cycles from
acceptance to result, so the third waits about 21 cycles.

The posted hit behind the walk does not wait for the walk. It waits for the
17 missed headers ahead of it, each of which takes P five cycles. Copies of
engine_wait_long_walk.txt with the operations 1, 2, 3, 4 and 6 cycles apart
gave the hit 79, 61, 44, 27 and 10 cycles. One flit time is 1.5 cycles, so
the hit starts about 60 cycles late.

At the rated load the posted side cannot keep up when the hits lie deep in
the list. Engine cases of a receive that posts alternating with a header
that hits at a fixed position took 4.52 cycles per operation at positions 0,
4 and 7, 6.02 at 8, 8.51 at 16, 10.51 at 32, 12.51 at 48 and 14.38 at 63,
one cycle more per header for each RAM row searched. The cases at 7 and 32
are committed as engine_rate_posted_window_hits.txt and
engine_rate_posted_deep_hits.txt (the second listed, K45). With hits over 64
positions the operation queue of each engine fills (123.5 operations ahead of
a header on average), so every hit waits for about 124 operations. With the
hits held in the head window (``+load_depth=7``, committed as the test
``latency_load_window``) the engines carry 14.98 million operations a second
and no hit exceeds 600 ns:

::

   offered 15.00 million operations per second per engine, carried 14.98 (last result 267.1 us after the first operation)
   8000 of 8000 headers timed, 0 above 600 ns
   hit latency mean 458.5 ns, median 460, 90% 510, 99% 520, worst 511.9 ns (position 0, 7 operations of its engine in the FPGA)

At half the load with hits over 64 positions (``+load_gap=2``) every
operation was carried (7.49 million a second for each engine), and 951 of
8,000 hits still took more than 600 ns, the worst 1,280.6 ns with nine
operations of its engine ahead of it.

3. Not fixed, not run
=====================

The three remaining misses need a faster posted side: a sweep of more than
two headers (K3), a miss decided in fewer than five cycles (K4), and fewer
read cycles for hits behind the window (K45). Each is a change to
``posted_unit``, which was left as it is, so the tests stay listed with the
figures above.

The top-level tests of section 2 ran with Verilator only, not in Icarus, and
the load tests with one seed. The engine cases at fixed positions other
than 7 and 32 and the half-load run were made with uncommitted copies and
are not part of any list.

4. Full top-level list and the transmit underrun
================================================

The full list of ``tb/run_top_tests.sh`` on commit 01ff098 (RTL of a913421)
gave 1,319 passed and 2 failed besides the three listed misses. Both failures
were in ``reset_tx``, which passed on the RTL before rule E20 (commit
aa72fe5, seeds 1 to 5) and failed on every seed after it:

::

   FAIL at 26804 ns: transmit underrun, no flit ready for the gearbox
   FAIL at 26818 ns: transmit underrun, no flit ready for the gearbox
   underrun check: 3083 flits, 2 underruns

A trace of the link core and the transmit PHY around the tx reset showed the
cause. A result was waiting when the transmit FIFO left reset at 26,732 ns,
and it took over the empty last stage in the first cycle. It reached the
FIFO four stages ahead of the idle flits issued with it, the gearbox started
on it at 26,784 ns, and the next flits were still in the pipeline at the two
following slots, so two fillers were sent. Before E20 no result happened to
wait at that moment. From commit b0e8c78 on, a takeover waits until the FIFO
holds two flits, a registered check of its level, which the level meets in
steady operation (five or six flits in the trace).

With that change the full list gave 1,319 passed and 0 failed besides the
three listed misses (``latency_triple``, ``latency_walk_waiting``,
``latency_load``), ``reset_tx`` 14 passed with 0 underruns, and every
latency figure of section 2 unchanged to 0.1 ns. The unit testbenches
tb_link_core and tb_tx_fill pass, and the whole unit list gives 6 passed
plus the listed tb_bucket_lane. On the same RTL the top-level CI selection
(``tb/run_top_tests.sh ci``) gave 89 passed and 0 failed, and the Icarus
four-state run 24 passed and 0 failed. The engine suites were not run again
after this change, which touches only the link core, and the design was not
synthesized or placed with it.

5. Rerun on the merged RTL
--------------------------

The full top-level list (``tb/run_top_tests.sh``, Verilator, four runs at a
time) was run again in the work tree of commit e219c46, which adds to the
RTL above the bucket scrub, the smaller posted store and the engine's
registered operation word, head operations, counts and bucket-side results.
It gave 1,319 passed and 0 failed besides the same three listed misses. The
figures are given in the following table.

=======================================  ==================  ==================
Figure (ns, worst of the head lanes)     Commit a913421      Commit e219c46
=======================================  ==================  ==================
``latency``, single hit                  546.5               560.4
``latency_pair``, later header           570.8               574.9
``latency_triple``, third header         788.1 to 800.8      788.1 to 829.9
``latency_walk_waiting``, 1 flit apart   1,047.9             1,048.0
``latency_load``, carried per engine     7.98 M/s            8.20 M/s
``latency_load``, worst hit              17,789.3            17,405.0
``latency_load_window``, worst hit       511.9 (14.98 M/s)   528.5 (14.98 M/s)
=======================================  ==================  ==================

The registered operation word costs about one flit slot (16.7 ns) on the
hits, and the pairs keep 25.1 ns of margin.

::

   latency, hit at position 63, head in lane 2: 560.4 ns
   worst second header, pair at 63 and 62: 570.9 ns, pair at 60 and 59: 574.9 ns, limit 600 ns
   worst of three at 63, 62 and 61: first 567.5 ns, second 584.2 ns, third 829.9 ns, limit 600 ns
   offered 15.00 million operations per second per engine, carried 8.20 (last result 487.8 us after the first operation)

6. Arrival phases and engine order
==================================

The figures of section 5 came from one arrival phase each and from the
engines sent strictly in turn. A result leaves in a transmit flit slot, so
a figure moves by up to a slot with the time of the header's first bit
within the three core_clk cycles after which the FPGA's clocks repeat, and
with the parity of its flit number. The top-level testbench now moves the
ASIC model's link to a phase by stretching its bits by up to 100 ps each.
``latency_triple`` and the one-flit runs of ``latency_walk_waiting`` take
eight phases at both parities and then five halvings of the phase interval
below the worst point, and ``latency_walk_waiting`` runs the sequence also
without the walking receive. The new test ``latency_load_random`` runs 20
rounds of 60 header and receive pairs for each engine, with hits at
positions 0 to 7 and the engine of each flit slot drawn at random, after one
round with the engines in turn. ``tb/run_top_tests.sh`` builds the lane
store with ``BUCKET_STORE=1``.

The latency tests of the full top-level list were run with both stores on
commit 5f4d10c (RTL of 68cb18d, Verilator, three runs at a time). The worst
figures are given in the following table, in ns from the first bit of the
header at the receive pins to the last bit of its result.

==============================================  ============  ============  ==============
Test and figure                                 Serial store  Lane store    Result
==============================================  ============  ============  ==============
``latency``, worst of four head lanes           560.4         560.4         pass
``latency_pair``, worst later header            574.9         574.9         pass
``latency_triple``, third header, 84 arrivals   844.8         844.8         listed, K3
``latency_walk_waiting``, four flit times       359.6         368.1         within 600
``latency_walk_waiting``, walk, one flit        1,061.3       1,054.0       listed, K4
``latency_walk_waiting``, no walk, one flit     1,065.0       1,072.7       listed, K4
``latency_load``, worst hit                     16,961.4      16,961.4      listed, K45
``latency_load_window``, worst hit              528.5         528.5         pass
``latency_load_random``, engines in turn        425.1         425.1         within 600
``latency_load_random``, random order           1,056.1       1,056.1       listed, K49
==============================================  ============  ============  ==============

::

   latency_triple: 767 passed, 84 failed (exit 0, 315 s wall)
          worst of three at 63, 62 and 61 over 84 arrivals: first 583.7 ns, second 588.3 ns, third 844.84 ns (lane 2, phase 8.03 ns, parity 0), limit 600 ns
   latency_walk_waiting: 314 passed, 42 failed (exit 0, 252 s wall)
          posted hit behind 17 missed headers: 359.6 ns four flit times apart, worst 1065.00 ns one flit apart, held figure 1065.0 ns
   latency_load_random: 55 passed, 1 failed (exit 0, 75 s wall)
          random order over 20 rounds: 525 of 4800 hits above 600 ns, worst 1056.06 ns, every hit within the limit up to 4 outstanding, held figure 1056.1 ns
   109 passed, 0 failed                     (serial store, listed misses latency_triple, latency_walk_waiting, latency_load, latency_load_random)
   109 passed, 0 failed                     (lane store, the same four listed misses)

The third header of ``latency_triple`` is not fetched by P before the first
has finished, since P fetches at most two operations ahead. In the trace of
its worst arrival it reaches the engine 125.0 ns after its first bit, is
fetched at 425.1 ns after the first sweep, starts its search at 491.7 ns,
hits after 15 rows at 691.8 ns and leaves the pins at 844.6 ns. A start at
the end of the first sweep would still give about 756 ns, so the case needs
a sweep of three headers or a shorter search, both changes to
``posted_unit`` that were not made.

Behind 17 missed headers one flit apart the hit waits 65 cycles in the
operation queue (119.6 ns to 841.9 ns after its first bit), because P takes
five cycles for each missed header. A trace of ``posted_unit`` in a copy of
engine_wait_long_walk.txt with the operations one cycle apart gave the same
five cycles for each header: the start cycle, a cycle in which the
reservation settles, one in which the miss is registered, the push with the
end of the sweep, and a cycle in which the next header is not yet valid in
the fetch registers. The limit needs at most about 2.7 cycles for each
missed header, which takes deciding a miss of a search without RAM rows in
its start cycle and starting the next search in the cycle after, a change
to the search pipeline of ``posted_unit`` that was not made.

With the engines drawn at random, the worst hit (round 4) was sent with 23
operations of its engine outstanding, and 12 of the 16 operations before it
were for its engine. Sorted by the operations of its engine
outstanding when the ASIC sent it (this one included), every hit with at
most four met the limit and every hit with 15 or more missed it, as the
following table gives (serial store; the lane store gave the same counts).

=============================  ======  ==========  =========
Operations outstanding         Hits    Above 600   Worst
=============================  ======  ==========  =========
1 to 4                         416     0           524.0
5 to 8                         2,351   14          687.5
9 to 12                        1,655   192         854.5
13 to 16                       316     257         888.3
17 to 26                       62      62          1,056.1
=============================  ======  ==========  =========

The count of the engine's operations among the 16 flit slots before the
header does not separate the hits as well: a hit with one such operation
left after 603.4 ns, because a backlog from an earlier run had not cleared.

7. Checks and what was not run
==============================

The held figures were seen to fail: ``latency_load_random`` with
``+held_ns=1000`` failed its held check at 1,056.06 ns, and
``tb/run_top_tests.sh`` reported the listed test as failing two checks, one
of them against the limit, and failed the run. The phase check failed in
the first sweep of ``latency_walk_waiting``, when the phase of the walking
receive was computed 20 us after its send from the last core_clk period,
0.4 to 0.5 ns off in three of 16 cases. The phase is now recorded at the
send. The CI selection (``make sim-top``) on commit 271fb17 gave 89 passed
and 0 failed, and the full top-level list (26 tests, serial store) on the
same commit 1,319 passed and 0 failed besides the four listed latency
misses, with the latency figures of the table above.

::

   latency_load_random: 54 passed, 2 failed (exit 0, 79 s wall)
   latency_load_random: listed miss fails 2 checks, of which 1 against the limit
   FAIL at 214500 ns: random engine order at most the held figure of the listed miss
   0 passed, 1 failed
   89 passed, 0 failed                     (make sim-top, commit 271fb17)
   listed misses (known issues): tb_top-latency_triple tb_top-latency_walk_waiting tb_top-latency_load tb_top-latency_load_random
   1319 passed, 0 failed                   (tb/run_top_tests.sh, serial store, commit 271fb17)

The top-level tests ran with Verilator only and the load tests with seed 1
only. The other tests of the full top-level list were not run with the lane
store. The engine suites, synthesis and place and route were not run, as no
RTL changed.
