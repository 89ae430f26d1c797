.. ============================================================================
.. rates.rst : long engine runs and their operation rates
.. ============================================================================

==========================
Engine rates in long runs
==========================

``make rates`` was run at commit 27ac128 (engine RTL of commit d652f9a). Its
engine part builds tb_engine in Verilator and runs every directed case, then
each traffic generator twice with 20,000 operations: once with no result
stalls and no gaps between operations (rate\_), and once with results
stalled 30% and operations spaced 20% of the time (long\_). Every result is
checked against the linear-list reference model.

The rate of each run is given in the following table, in core_clk cycles per
operation over the whole run.

==========  ========================================  ========  ========
Generator   Traffic                                   rate\_    long\_
==========  ========================================  ========  ========
random      mixed headers and receives, small keys    18.47     18.61
anysource   receives, mostly any-source               7.06      6.97
middle      64 deep, removals from the middle         53.78     54.10
bucketovf   bucket store filled past its limit        26.56     26.58
postedovf   posted store filled past its limit        20.74     20.75
drain       drains and re-arms under load             45.25     45.06
wrap        arrival numbers across their wrap         46.02     48.83
chain       one bucket kept 200 to 480 deep           time-out  time-out
==========  ========================================  ========  ========

All runs that finished passed their checks. The two chain runs were stopped
by the one-hour limit of tb/run_engine_tests.sh before they printed a
result. Each of their receives walks a bucket of 200 to 480 entries, and
tb_engine with its reference model runs at roughly 500 to 1,000 core_clk
cycles a second on such lists, so a chain run needs several hours. The
runner counted them as failed (35 passed, 2 failed), which stopped ``make
rates`` before its top-level part. They are now listed misses (K21) in
tests/known_misses.tsv, so a later ``make rates`` reports them and goes on.

The generator figures mix matches at every depth and are not the figure of
the specification's rate target, which holds for matches within the first
eight entries. That target is measured by two directed cases:

::

   PASS engine_rate_header_burst (verilator): 13 passed, 0 failed; rate segment 56 ops in 231 cycles, 4.12 cycles per operation
   FAIL engine_rate_eighth_entry (verilator): exit 1, 11 passed, 2 failed

The eighth-entry case is the listed miss K19 (24.02 cycles per operation
against the bound of six).

The top-level part of ``make rates`` (``tb/run_top_tests.sh latency smoke --
+ops=20000``) was then run on its own. Its smoke run first overflowed the
ASIC model's host queue of 4,096 operations per engine, a testbench limit
(10 checks failed with "host queue overflow"). After the testbench was made
to wait for room in that queue (commit 20a6f0b), both tests passed:

::

   latency: 22 passed, 0 failed (exit 0, 85 s wall)
   smoke: 16 passed, 0 failed (exit 0, 945 s wall)
   ops 20000, results 20000, ASIC: 0 retrains, 0 rewinds, 8 CRC errors seen, 1 torn flits, 0 NAK flits

This run used the testbench and RTL of commit 20a6f0b.

One-entry window
================

``make rates`` was run again with the one-entry bucket window (RTL of commit
0d41d17, the default from then on). Every generator run passes its checks,
with the following rates in core_clk cycles per operation.

==========  ========  ========
Generator   rate\_    long\_
==========  ========  ========
random      21.19     21.17
anysource   7.06      6.97
middle      54.85     55.18
bucketovf   26.76     26.79
postedovf   20.85     20.85
drain       47.87     47.64
wrap        47.06     49.61
chain       72.39     73.60
==========  ========  ========

Both chain runs now finish within the one-hour limit, so they are no longer
listed misses and K21 is closed. The runner reported them as listed misses
that pass (37 passed, 2 failed) until tests/known_misses.tsv was updated.
The directed rate cases give 11.03 cycles per operation at the first entry,
22.02 at the third and 27.02 at the eighth (runs/full_pnr_window_depth.rst).
The top-level part passed on the same RTL:

::

   latency: 22 passed, 0 failed (exit 0, 107 s wall)
   smoke: 16 passed, 0 failed (exit 0, 998 s wall)

Overlap cases and long rate segments
====================================

The engine cases for the overlapped bucket side, the ``anyheavy`` and
``deepchain`` generators and four more rate cases (the SR-6 run, distinct
keys of DR-14, receives alternating with stored headers, and a run of stored
headers) were added to tb/run_engine_tests.sh. A rate case can be replayed with ``+rateops=N``
until its rate segments hold N operations. Each pass starts from an idle
engine after its own fill, and the figure is the sum of the segments'
cycles over the sum of their operations, the same measure as a single
segment. In ``rates`` mode the runner replays every
tests/cases/engine_rate_*.txt this way with N = 20,000 (runs named
``*_20k``). All runs below used the engine RTL of commit 0d41d17, unchanged
since, and the testbench of commit 678ae61.

``JOBS=3 tb/run_engine_tests.sh short`` made 56 runs. Every run passed
except eight rate cases, which are listed misses. Its rate segments give
9.03 cycles per stored header (engine_rate_header_stored, K24) and 4.12 per
posted hit in a header burst.

::

   listed misses (known issues): engine_rate_alternating-verilator engine_rate_anysource_eighth-verilator engine_rate_anysource_heads-verilator engine_rate_distinct_keys-verilator engine_rate_eighth_entry-verilator engine_rate_first_entry-verilator engine_rate_header_stored-verilator engine_rate_third_entry-verilator
   48 passed, 0 failed

``make rates`` was not run in full, because at about 450 core_clk cycles a
second a full run with three jobs takes about four hours. The long runs in
the following table were started by hand with the runner's own arguments on
its Verilator build, three at a time. Figures are core_clk cycles per
operation.

===================================  ==========  ============  ==========================
Run                                  Operations  Cycles/op     Result
===================================  ==========  ============  ==========================
engine_rate_first_entry_20k          20,460      11.03         bound missed (K22)
engine_rate_third_entry_20k          20,460      22.03         bound missed (K2)
engine_rate_eighth_entry_20k         20,460      27.03         bound missed (K19)
engine_rate_anysource_eighth_20k     20,160      27.02         bound missed (K19)
engine_rate_distinct_keys_20k        20,000      13.58         bound missed (K22)
engine_rate_alternating_20k          20,352      10.05         bound missed (K22, K24)
engine_rate_anysource_heads_20k      20,160      22.75         bound missed (K16)
engine_rate_header_stored_20k        20,460      9.03          bound missed (K24)
rate_anyheavy                        20,000      16.68         pass
rate_deepchain                       20,000      39.71         pass
long_anyheavy                        20,000      16.61         pass
long_deepchain                       20,000      40.04         pass
===================================  ==========  ============  ==========================

In every replayed case the worst segment equals the first pass to two
decimals, so the long runs repeat the short figures. The distinct-keys total
of 13.58 is the mean of its two segments, 11.08 in order and 16.08 in
swapped pairs. Every result of every run matched the reference model, and
the only failed checks were the rate bounds. The generator figures cover the
whole run and mix every match depth, so they are not the rate target.

The first ``rate_deepchain`` run passed at 15.95 cycles per operation, which
was too fast for walks of a deep bucket. Its generator drew a receive as
often as a header, but a receive draw gives about 1.6 receives (runs of
neighbours, a receive after an insert), so the bucket stayed a few entries
deep. A replay of a 2,000-operation trace against a plain list showed the
cause. The fill phase now draws three headers in four, and the same replay
gives a bucket of 23 to 160 entries after the first 500 operations, with
matches at entry 40 on average. The deepchain runs, the header-stored case
and ``long_anyheavy`` were made with that testbench, and the other runs in
the table with the one before, which differs only in this generator. The
same replay of an ``anyheavy`` trace gives buckets of up to 34 entries, with
590 of 912 receives any-source.

Not run: ``engine_rate_header_burst_20k``, the other sixteen
generator runs and the directed cases of ``rates`` mode, and the top-level
part of ``make rates``.
