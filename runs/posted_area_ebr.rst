==========================================================================
Waiting list in block RAM
==========================================================================

At commit b4c975a the whole design packed into 78,836 logic cells (94%) and
could not be expected to route, since 93% never finished routing
(runs/full_pnr_fill93.rst). ``make unit-costs`` gave ``posted_unit`` 6,488
LUT4, 350 CCU2C, 3,528 FF and 221 TRELLIS_DPR16X4 an engine against the
requirements' 2,500 LUTs for the posted store and search.

Cause
=====

``posted_unit`` was synthesized alone (flow/synth.tcl) and packed with
``nextpnr-ecp5 --pack-only --out-of-context``, and parts were cut out of
copies that were not committed. The following table gives the logic cells
that each cut removed from the 8,616 of the unit.

==========================================================  ============
Part cut out                                                Logic cells
==========================================================  ============
Claim scan: eight header banks, eight compares, selection   1,897
Shift of rows behind the window                             950
Second header of a sweep                                    529
Scrub write-back                                            489
Append word into the lane write data                        413
Meta banks of the waiting list (figures, claimed flag)      371
Window entries in distributed RAM                           224
==========================================================  ============

The waiting list was the only large part that the rate and order rules do
not need in its form. Its 128 headers sat in eight banks of distributed RAM
(168 TRELLIS_DPR16X4, about six logic cells each when packed) so that eight
could be compared a cycle, and its figures for the bucket side in 32 more.

Fix
===

The headers moved into the upper half of posted lane 0, whose 512 x 36
blocks held only 256 rows of receives (commit 74115a9). A header word has the
posted layout and check bits, so the claim scan reads one entry a cycle
through the lane's read and check stages and compares the corrected header
with the receive in one compare. The live flag is four copies in byte 11 of
the word, which a claim writes alone. One encoder, its input registered,
serves the append and the push.

A scan of n headers takes n + 4 cycles instead of ceil((h + n) / 8) + 1. On
the first try the scan held P, and ``engine_wait_full_queue.txt`` failed its
latency bound: its posted hit waited behind an append over about 85 waiting
headers and took 60 cycles against the bound of 27. A header search now goes
ahead of an append and stops a claim scan, which resumes at its first entry
not yet compared (Waiting list and claims gives the order argument). The hit
then takes 12 cycles.

The figures and the claimed flag moved into one 128 x 36 block of their own
(commit 724703f), stored twice with a parity bit each and the claimed flag as
four copies. The head's figures stay in registers and were loaded at a pop
from the block's read of the entry behind the head.

Placed alone, commit 724703f reached only 96.85, 99.65 and 104.78 MHz on
seeds 1 to 3. The worst path ran from the meta block's output, whose
clock-to-output delay is 4.10 ns, through the parity check into the
uncorrectable flag::

    Info:   clk-to-q  4.10  4.10 Source u_meta.mem.0.0.DOA9
    Info:      setup  0.00 10.32 Source ecc_uncorrected_TRELLIS_FF_Q.DI
    Info: 5.36 ns logic, 4.97 ns routing

The block's output is now registered, which B's pops allow because they are
at least two cycles apart. A push of the entry behind the head in the two
cycles before a pop is held for it in registers, and a claim of that entry is
held until the pop instead of being written, so a read never meets a claim
write. Simulation checks stop on pops in consecutive cycles and on two held
claims. The next runs showed the scan compare driving the enable of the
claimed-header register, the encoder's check bits behind the lane 0 write
data select and the search finish driving the enable of the finishing key's
bank. The register now follows every scan cycle until the claim, the
encoder's check bits are registered with its input, and each key keeps its
own bank (commit 889b378, RTL as run).

Results
=======

The cost of ``posted_unit`` alone at each commit is given in the following
table, from flow/synth.tcl on the unit and its four common modules, followed
by ``nextpnr-ecp5 --pack-only --out-of-context``.

=============================================  =====  =====  =====  =======  ======  ===========
RTL                                            LUT4   CCU2C  FF     DPR16X4  DP16KD  Logic cells
=============================================  =====  =====  =====  =======  ======  ===========
b4c975a                                        6,272  350    3,532  221      12      8,616
74115a9, headers in lane 0                     5,670  348    3,617  53       12      6,998
724703f, figures in a block                    5,533  352    3,603  21       13      6,681
889b378, timing                                5,655  352    3,655  21       13      6,803
=============================================  =====  =====  =====  =======  ======  ===========

Placed and routed alone at 120 MHz (flow/ooc.sh with every engine source,
``OOC_SEEDS="1 2 3"``), the unit gave the following figures. The RTL of
b4c975a is that of commit cf51e11 for this unit, whose figures are given in
runs/posted_area.rst.

=========================================  ========================  ========================
Figure                                     cf51e11 (b4c975a)         889b378
=========================================  ========================  ========================
Logic cells, nextpnr                       8,643                     6,749
Routed Fmax, seed 1                        127.39 MHz                120.02 MHz (6 levels)
Routed Fmax, seed 2                        120.69 MHz                124.81 MHz (6 levels)
Routed Fmax, seed 3                        125.14 MHz                116.28 MHz (7 levels)
=========================================  ========================  ========================

Seed 3 misses by 0.28 ns. Its worst path runs from the window match copy
through the choice of the first window match and the window RAM's read
address to the hit register, seven LUT levels with 81% routing, a path that
this change did not touch::

    Info:   clk-to-q  0.40  0.40 Source window_seen_TRELLIS_FF_Q_2.Q
    Info:      logic  0.18  7.68 Source u_window.mem.0.2$DPRAM_COMB1.F
    Info:      setup  0.00  8.60 Source hit_hold_data_TRELLIS_FF_Q_9.DI
    Info: 1.65 ns logic, 6.95 ns routing
    ERROR: Max frequency for clock 'clk': 116.28 MHz (FAIL at 120.00 MHz)

Seeds 1 and 2 end at the lane 0 block's read address and read enable, from
the check stage's double flag and the window hit, six levels each.

Seeds 4 and 5 of commit 99e32ca (the same logic with its comments changed)
reached 110.67 and 116.27 MHz, both limited by the window compare into the
window hit register (seven levels). Loading that register in every cycle
outside a search, without the start decision, gave 118.95, 113.74 and
118.85 MHz on seeds 1 to 3 and was not kept. The unit alone therefore meets
120 MHz on two of five seeds, and the misses lie in the window compare and
pick, which this change left as they were.

The whole design and the unit costs are given in the following table, the
unit costs for one engine.

=========================================  ======================  ======================
Figure                                     b4c975a                 889b378
=========================================  ======================  ======================
LUT4, ``make synth pack``                  61,274                  58,423
CCU2C                                      3,728                   3,737
TRELLIS_FF                                 44,591                  45,083
TRELLIS_DPR16X4                            1,280                   480
DP16KD                                     184                     188
Logic cells, nextpnr packing               78,836 (94%)            71,207 (85%)
``posted_unit`` LUT4, ``make unit-costs``  6,488                   5,738
``posted_unit`` CCU2C                      350                     352
``posted_unit`` FF                         3,528                   3,655
``posted_unit`` TRELLIS_DPR16X4            221                     21
``posted_unit`` DP16KD                     12                      13
=========================================  ======================  ======================

The whole design lost 7,629 logic cells, 1,907 an engine, against the 2,000
aimed at, and ``posted_unit`` alone 1,813 (1,894 in the nextpnr count of
flow/ooc.sh). The timing changes of 889b378 gave back 122 of the unit's
cells. Commit 724703f packed into 71,084 logic cells (84%, synthesis key
1432c190ebc4d61e), and 889b378 has synthesis key 794c38082685e24a. The
figures of b4c975a come from the existing build folders of its synthesis key
72dfd27e7c5c576c and unit-cost key a40b03fb4ce59fbc, whose inputs are the
same files, and were not made again here. flow/floorplan.py places the 188
blocks of 889b378, each engine's one more in its inner row.

Checks
======

The unit testbench flips stored bits of the waiting list directly: one bit
of a header's tag and one bit of one copy of the figures behind the head,
which must be corrected and counted twice with every result unchanged, and
then two bits of a header and two of one copy of the figures, which must be
reported twice as uncorrectable. Copies with the scan comparing the
uncorrected word, with the figures taken from the first copy alone, and
without the check that two good copies agree each failed it (wrong claims,
a time-out, one uncorrectable report instead of two). The simulation checks
were seen to stop in Icarus on bad copies: an encoder input without the
push's source (encoder input not settled), a scan that stays open after its
claim (pop during a claim scan), and a testbench that holds the pop for two
cycles (pops in two cycles in a row). The check on a push beside a shifted
row write was not seen to fail.

Rates and latency
=================

``JOBS=3 tb/run_engine_tests.sh short`` passed 111 runs with only the listed
misses at b4c975a (run here on a clean export), 74115a9, 724703f and
889b378, and every run's results match the linear-list model. The figures
that changed are given in the following table, in cycles per operation.
724703f gave the same figures as 74115a9.

=====================================  ==========  ==========  ==========
Run                                    b4c975a     74115a9     889b378
=====================================  ==========  ==========  ==========
engine_rate_posted_window_hits         4.52        4.03        4.03
engine_rate_posted_deep_hits (listed)  10.02       9.52        9.52
engine_wait_claims                     28.35       29.43       29.43
engine_wait_full_queue, marked hit     11 cycles   12 cycles   12 cycles
gen_random                             26.21       35.74       35.98
gen_random_fast                        25.33       34.38       34.90
gen_anysource                          16.43       25.14       25.21
gen_wrap                               28.69       40.61       40.61
gen_drain                              44.61       53.40       53.86
gen_drain_stall                        49.08       58.69       58.74
=====================================  ==========  ==========  ==========

The other rate cases (first, third and eighth entry, any-source, distinct
keys, alternating, spread sources, header bursts and stored headers, posted
receives) are unchanged. Their receives do not meet waiting headers. Posted
hits between appends gain half a cycle because a search no longer waits for
an append. The random runs hold many waiting headers behind stalled results,
and every posted receive then scans them one a cycle. In the posted deep
hits case the bucket scrub made no sweep read in the measured segment (183
before), because B has fewer idle cycles.

The top-level latency tests were run on a clean export of 889b378
(``tb/run_top_tests.sh latency latency_pair latency_triple
latency_walk_waiting "latency_load +limit_us=20000" "latency_load_window
+limit_us=20000"``, 109 passed, 0 failed, plus the three listed misses). The
figures are given in the following table beside those of the full top-level
list on commit e219c46, in ns from the header's first bit.

===================================================  ==================  ==================
Test                                                 e219c46             889b378
===================================================  ==================  ==================
``latency``, hit at 63, head in lanes 0 to 3         546.5 to 560.4      546.5 to 560.4
``latency_pair``, later of two hits                  542.0 to 574.9      542.0 to 574.9
``latency_triple``, third header (listed, K3)        788.1 to 829.9      788.1 to 829.9
``latency_walk_waiting``, four flit times apart      359.6               359.6
``latency_walk_waiting``, one flit apart (K4)        1,048.0             1,048.1
``latency_load_window``, carried and worst           14.98 M/s, 528.5    14.98 M/s, 528.5
``latency_load``, carried and worst (K45)            8.20 M/s, 17,405.0  8.51 M/s, 16,977.8
===================================================  ==================  ==================

``latency_load`` carries more because a header search goes ahead of an
append, and its mean falls from 14,882.8 to 14,193.0 ns. ``tb/run_top_tests.sh
ci`` passed 89, failed 0 on the same export.

Not run
=======

The whole design was not placed and routed, so the effect of the lower fill
on routing is not known. The lane store (``BUCKET_STORE=1``) suite, the
rest of the full top-level list (reset, ECC and link tests), the rates runs
and the other units of ``make ooc`` were not run. The top-level and unit
runs were not repeated on b4c975a. No injection group reaches the waiting
list, so the top-level ECC tests do not cover it.

Review of the list in block RAM
===============================

The review of the list in block RAM (design review DR-24 to DR-27) showed
that a stream of missed headers six cycles apart stopped every claim scan
before its first compare, so engine_wait_scan_stream.txt answered its
receive after 859 cycles against 240 at commit c17655f. A header word with
a double-bit error was passed over by the scan, which gave the receive to a
younger header, and two flipped copies of four made a claimed header look
unclaimed, so B stored a header that had already matched.

A header search reads no RAM row while the posted store holds all its
receives in the head window, so the scan now goes on reading beside the
search in any state, and a claim found meanwhile is committed when P
returns to ST_CLAIM. With receives in the rows a search still stops the
scan, but a resumed scan compares two more entries first, and a scan with
at most one entry left is never left. The first try with the two compares
alone held engine_wait_full_queue.txt's hit for 213 cycles against 27,
because the slower stream queued it, and letting headers sure to miss wait
for the scan held it for 60. The scan ends at an uncorrectable header word
or live code and hands the receive back. The claimed flag became nine
copies decided by majority (commit b5ff0e4). The engine testbench gained
``U list`` and ``U meta`` records that flip a waiting list word in place
just before its next read (commit 82851f6).

The figures are given in the following table, in cycles from acceptance to
result for the marked operation, from the engine suite (serial store) and
``posted_unit`` placed alone at 120 MHz (flow/ooc.sh with every engine
source).

==============================================  ===============  ===============
Figure                                          c17655f          b5ff0e4
==============================================  ===============  ===============
engine_wait_scan_stream (bound 240)             859 (listed)     158
engine_wait_scan_rows (bound 320)               1,326            272
engine_wait_long_walk, hit (bound 27)           11               11
engine_wait_full_queue, hit (bound 27)          12               11
engine_wait_list_double                         fails            passes
engine_wait_claimed_double                      fails            passes
engine_wait_claims, cycles per operation        29.43            29.14
gen_random, cycles per operation                35.98            34.33
gen_drain_stall, cycles per operation           58.74            56.94
``posted_unit`` LUT4, flow/synth.tcl            5,655            5,640
``posted_unit`` CCU2C                           352              372
``posted_unit`` FF                              3,655            3,666
Logic cells, nextpnr (TRELLIS_COMB)             6,749            6,848
Routed Fmax, seed 1                             120.02 MHz       117.95 MHz
Routed Fmax, seed 2                             124.81 MHz       116.69 MHz
Routed Fmax, seed 3                             116.28 MHz       113.58 MHz
==============================================  ===============  ===============

The c17655f column of ``posted_unit`` is that of 889b378, whose unit
differs from c17655f only in comments. No seed meets 120 MHz now. Seeds 1
and 3 end on the window compare into the window hit register, seven LUT
levels with 80% and 81% routing, the path that also limited seeds 4 and 5
of 99e32ca, and seed 2 on the choice of the first window match through the
window RAM's read address into the hit register, the path of seed 3 at
889b378. This change touches neither path, and the 99 added cells moved the
placement::

    Info:   clk-to-q  0.40  0.40 Source window_key_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  8.48 Source window_hit_TRELLIS_FF_Q.DI
    Info: 1.65 ns logic, 6.82 ns routing
    ERROR: Max frequency for clock 'clk': 117.95 MHz (FAIL at 120.00 MHz)

``JOBS=3 tb/run_engine_tests.sh short`` passed 115 runs with 13 listed
misses, and with ``BUCKET_STORE=1`` 116 runs with 12 listed misses. The lane
store gives 140 and 248 cycles for the two stream cases. The rate cases are
unchanged. engine_wait_list_double.txt and engine_wait_claimed_double.txt
were seen to fail on the RTL of c17655f (RCV_POSTED and HDR_MATCHED for
handle 601, and HDR_STORED for handle 602), engine_wait_scan_rows.txt
failed there and with the two compares removed (1,326 cycles), and
tb_posted_unit fails with the unit of c17655f (no receive handed back).
``make synth pack`` on b5ff0e4 (synthesis key 734c80ec66ecab7a) packs the
whole design into 67,683 logic cells (80%) with 55,083 LUT4, 45,223 FF,
3,819 CCU2C, 408 TRELLIS_DPR16X4 and 188 DP16KD, 289 cells more than the
merge of 889b378 and d985ae5 (67,394), about 72 an engine.

``tb/run_unit_tests.sh`` passed 6 with tb_bucket_lane listed (K42), and
``tb/run_top_tests.sh ci`` passed 89, failed 0. The simulation check that
stops on a list read beside a row read was seen to stop
engine_wait_scan_rows.txt in a copy whose scan read beside every search.
``tb/run_top_tests.sh latency latency_pair latency_walk_waiting directed``
passed 181 with latency_walk_waiting listed (K4): the hit at position 63
leaves 546.5 to 560.4 ns after its first bit, the later of a pair at most
574.9 ns, and the hit behind the walk 359.6 ns four flit times apart and
1,048.1 ns one flit apart, as on 889b378. The rest of the full top-level
list, the rates runs and the other units of ``make ooc`` were not run on
b5ff0e4.
