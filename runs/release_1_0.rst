================
Release 1.0 runs
================

Release 1.0 has not been made. The release list was run a second time on
commit 61b8eaa, in clean clones of the repository with an empty ``build/``,
after the waiting list moved into block RAM and the serial store was made
smaller, which brought the design from 94% to 80% of the logic cells. Other
runs shared the machine throughout. Section 1 gives these runs. The runs on
commit e219c46, the first made, are kept in sections 2 to 6.

1 Runs on commit 61b8eaa
========================

The runs and their results are given in the following table. The time is
the wall time of the whole target.

======================  ==========================  ===========================================  ========
Run                     Commit                      Result                                       Time
======================  ==========================  ===========================================  ========
``bash .ci/run``        61b8eaa                     8 passed, 0 failed                           732 s
``bash .ci/run``        04bd31f                     8 passed, 0 failed                           586 s
``make four-state``     61b8eaa                     24 passed, 0 failed                          53 s
``make model``          61b8eaa                     24 runs pass as judged                       792 s
``make netlist-smoke``  61b8eaa                     16 passed, 0 failed                          818 s
``make coverage``       61b8eaa                     93.90% of 1,968 lines, limit 90%             1,437 s
``make seeds``          61b8eaa                     routing not finished, see below              -
``make bitstream``      not run                     -                                            -
``make rates``          61b8eaa                     passed besides listed misses, see below      8,265 s
``make ooc``            not run on 61b8eaa          -                                            -
======================  ==========================  ===========================================  ========

CI ran with an empty home folder. On 61b8eaa its engine stage gave 111
passed and its top-level stage 89 passed, synthesis and packing gave 67,394
of 83,640 logic cells (80%) and 188 of 208 DP16KD, and the planted faults M1, M2 and M4 were
caught with M3 listed as equivalent. Commit 04bd31f holds the waiting list
fixes of b5ff0e4 (DR-24 to DR-27), and CI was run on it once more. The
other runs of this section were not repeated on it. Coverage now runs the engine suite for
both bucket stores, so every product module is in the figure. The lowest
files are ``bucket_store.v`` (81.18%), ``link_core.v`` (91.10%) and
``bucket_lane.v`` (91.67%).

::

   Info: 	        TRELLIS_COMB:   67394/  83640    80%
   coverage total                              1848   1968   93.90
   PASS line coverage 93.90% against a limit of 90%
   fourstate: 24 passed, 0 failed (exit 0, 44 s wall)
   ops 200, results 200, ASIC: 0 retrains, 0 rewinds, 9 CRC errors seen, 1 torn flits, 0 NAK flits
   16 passed, 0 failed

``make seeds`` (synthesis key b445a71b7b4b7400, static placer, block RAM
floorplan, router1, no allow-fail) placed all four seeds. nextpnr's
estimates of ``core_clk`` after placement were 52.31, 50.82, 51.30 and
49.25 MHz against 90. Routing did not finish on any seed. The arcs still
queued are given in the following table (router1 progress lines, seconds of
routing, flow/route_progress.py), and the last column is the last line read
before the runs were stopped with the end of the work.

=====================  =======  ======  ======  ======  ======  ===============
Netlist, seed          1,800    3,600   5,400   7,200   9,000   last (s)
=====================  =======  ======  ======  ======  ======  ===============
61b8eaa, seed 1        69,714   50,908  37,285  26,063  13,184  11,915 (10,569)
61b8eaa, seed 2        70,999   51,057  37,708  26,151  18,649  12,736 (10,402)
61b8eaa, seed 3        70,830   54,213  38,146  26,725  18,504  12,920 (10,535)
61b8eaa, seed 4        69,171   49,664  35,628  26,144  16,326  12,236 (10,611)
trial merge, seed 1    72,127   52,839  41,947  -       -       39,087 (6,963)
trial merge, seed 2    73,638   52,736  38,571  -       -       34,459 (6,981)
trial merge, seed 3    74,475   48,575  35,323  26,560  19,466  11,523 (12,668)
trial merge, seed 4    76,029   51,515  36,945  -       -       35,313 (6,266)
run D of 9a2a087, 80%  108,169  75,349  51,214  40,708  -       18,934 (12,011)
=====================  =======  ======  ======  ======  ======  ===============

The trial merge is the tree of 724703f merged with a2d304c, an earlier state
of both changes that packs into 67,222 logic cells (80%, synthesis key
c36acce78d5ca7a4). It was started about 35 minutes ahead of 61b8eaa, with
``make seeds`` settings, to learn early whether 80% routes. Its seeds 1, 2
and 4 were stopped after about 6,300 to 7,000 s, when the machine was
loaded beyond its cores, to leave the cores to the seeds of 61b8eaa. Both
netlists queue about a third fewer arcs than run D at every mark
(runs/full_pnr_signoff.rst), whose RTL also packed into 80% and did not
finish routing within about 15,000 s. Seed 1 of 61b8eaa cleared about 300
arcs between 10,033 and 10,569 s, so at that pace the 11,915 arcs left
would need several more hours. No clock, hold or crossing figure, bitstream
or routed worst path of the current RTL exists.

The placement of seed 1 was drawn with flow/placement_map.py (188 block
RAMs at their floorplan sites). runs/placement_47e2873.png, the same plan on
commit 47e2873, has replaced that picture.

``make rates`` (serial store) gave 115 passed and 0 failed in its engine
part besides the listed misses, and the top-level ``latency`` (30 passed,
worst hit 560.4 ns against 600 ns) and ``smoke`` (16 passed, 20,000
operations and 20,000 results) with ``+ops=20000``. The replayed rate cases
over at least 20,000 operations are given in the following table in core_clk
cycles per operation. Only the posted hits differ from e219c46 (section 5).

================================  =========  ==========  ===========
Rate case, 20,000 operations      Overall    Worst       e219c46
================================  =========  ==========  ===========
header burst                      4.14       4.14        4.14
receives that post                4.02       4.02        4.02
posted hits within the window     4.03       4.03        4.52
posted hits at position 32        9.52       9.52        10.02
header stored                     9.04       9.04        9.04
alternating                       8.57       8.57        8.57
first entry                       10.04      10.04       10.04
distinct keys                     12.61      15.11       12.61
third entry                       21.04      21.04       21.04
eighth entry                      26.04      26.04       26.04
any-source heads                  21.76      21.76       21.76
any-source eighth (SR-6)          26.03      26.03       26.03
eight sources spread              26.03      26.03       26.03
================================  =========  ==========  ===========

The generators, run for 20,000 operations each, took 5.88 (any-source) to
71.25 (deep single-bucket chains) cycles per operation, against 5.57 to
67.51 at e219c46, because the claim scan now reads one waiting header a
cycle. The lane store was not run in rates mode.

::

   engine_rate_posted_window_hits_20k: 4.03 cycles per operation, worst segment 4.03
   115 passed, 0 failed
   worst latency 560.4 ns against the specification's limit of 600 ns
   ops 20000, results 20000, ASIC: 0 retrains, 0 rewinds, 9 CRC errors seen, 1 torn flits, 0 NAK flits
   46 passed, 0 failed

Not run on 61b8eaa: ``make ooc`` (the units alone), the full top-level
list beyond CI and ``make rates`` (last run whole on e219c46), the lane
store in rates mode, and ``make bitstream``. On 04bd31f only CI was run.

The units alone were not placed on the RTL of 61b8eaa. The engine alone at
commit d985ae5 (serial store changes only) reached 89.29, 91.65 and 94.31 MHz
at 120 (runs/bucket_area.rst), and the posted store alone at commit 889b378
120.02, 124.81 and 116.28 MHz (runs/posted_area_ebr.rst).

2 Runs on commit e219c46
========================

The runs and their results are given in the following table. The time is
the wall time of the whole target.

======================  ==========================  ===========================================  ========
Run                     Commit                      Result                                       Time
======================  ==========================  ===========================================  ========
``bash .ci/run``        e219c46                     8 passed, 0 failed                           634 s
``bash .ci/run``        49c051a                     8 passed, 0 failed                           472 s
``make coverage``       e219c46, script of aa3dece  96.04% of 1,540 lines, limit 90%             496 s
``make netlist-smoke``  e219c46, script of 9f60278  16 passed, 0 failed                          1,014 s
``make four-state``     e219c46                     24 passed, 0 failed                          111 s
``make ooc``            e219c46                     misses at 120 MHz, see section 4             see 4
``make rates``          e219c46                     passed besides listed misses, section 5      5,711 s
``make model``          aa72fe5                     24 runs pass as judged                       757 s
``make seeds``          not run                     -                                            -
``make bitstream``      not run                     -                                            -
======================  ==========================  ===========================================  ========

CI ran with an empty home folder. Its engine stage gave 111 passed and its
top-level stage 89 passed, synthesis and packing gave 78,789 of 83,640 logic
cells (94%) and 184 of 208 DP16KD, and the planted faults M1, M2 and M4 were
caught with M3 listed as equivalent. ``make model`` was run on commit
aa72fe5, and the model files have not changed since commit c85f6de
(runs/model/model_checks.rst, section 10).

::

   Info: 	              DP16KD:     184/    208    88%
   Info: 	        TRELLIS_COMB:   78789/  83640    94%
   coverage total                              1479   1540   96.04
   PASS line coverage 96.04% against a limit of 90%
   fourstate: 24 passed, 0 failed (exit 0, 100 s wall)

Coverage counts the lines of the default build. The lane store
(``bucket_store.v``, ``bucket_lane.v``) is not part of it and shows no lines
in the figure. The lowest files are ``link_core.v`` (91.10%),
``core_regs.v`` (92.54%) and ``link_rx_phy.v`` (92.98%).

3 Script faults found by the runs
=================================

``make coverage`` first failed in its unit stage, although the line figure
was already 96.04%. The bucket unit testbench was built with every file
named ``bucket_*.v``, which since the serial store was restored no longer
includes ``serial_lane.v``, so the build stopped on a missing module. The
script now names the serial store's own files, as the unit test script does
(commit aa3dece), and the run passed.

``make netlist-smoke`` first failed to build. The QSPI buffers became I/O
cells with their registers inside, and the installed ``TRELLIS_IO`` model
tests ``T`` against z, which Verilator rejects as a tristate on a top-level
pin. The script now renames the netlist's I/O cells to a plain bidirectional
model and fails when one is left unrenamed, which was seen on a netlist with
an I/O cell written without parameters (commit 9f60278). The run then gave
16 passed and 0 failed.

::

   %Error-UNSUPPORTED: .../mpo_top_netlist.v:82832:6: Unsupported: tristate in top-level IO: 'T'
   FAIL: a TRELLIS_IO of the netlist was not renamed

4 Units alone
=============

``make ooc`` places and routes each unit alone at a third above its clock.
The results on the RTL of commit e219c46 are given in the following table,
in MHz after routing.

=================  =======  ========  ========  ========
Unit               Target   Seed 1    Seed 2    Seed 3
=================  =======  ========  ========  ========
``engine``         120      82.04     90.99     88.76
``posted_unit``    120      123.30    120.95    120.15
``link_core``      120      130.31    -         -
PHYs, ``rx_clk``   200      185.63    -         -
PHYs, ``tx_clk``   200      252.08    -         -
``bucket_store``   120      62.85     56.06     58.09
=================  =======  ========  ========  ========

The engine misses because of paths inside the serial store (K46). Commit
f0ab945 moved the sweep's write compare a cycle later and formed the counter
steps ahead of the decision, and the engine alone then reached 90.83 and
95.08 MHz on seeds 1 and 3 (runs/engine_ooc.rst, section 7). The receive
PHY reaches 185.63 MHz against 200 (K28). The lane store
(``bucket_store``, built only with ``BUCKET_STORE`` 1) was placed by the
same command as the ``make ooc`` entry but run by hand beside it, because
the target runs it only after the engine's seeds, and seed 2 of the engine
took about 100 minutes to route. Its worst path runs from a lane's free
count through the lane's ready output, the store's choice of the lanes'
command valid and back into the lanes, 15 LUT4 and 12.71 ns of routing in
15.91 ns (K47). The ``make ooc`` lane entry (``bucket_lane``) finished
after this record was first written, at 116.36, 110.90 and 115.73 MHz. It
was placed again from the RTL of commit b4c975a by the same command and gave
the same figures (runs/lane_store_lean.rst).

::

   ERROR: Max frequency for clock 'clk': 82.04 MHz (FAIL at 120.00 MHz)
   Info: Max frequency for clock 'clk': 123.30 MHz (PASS at 120.00 MHz)
   ERROR: Max frequency for clock 'clk': 62.85 MHz (FAIL at 120.00 MHz)
   Info:      setup  0.29  15.91 Source fix_tries_TRELLIS_FF_Q.LSR

5 Rates
=======

``make rates`` first runs the engine suite in its rates mode (serial store,
RTL of commit e219c46): every directed case, every generator for 20,000
operations without and with stalls, and every rate case replayed until its
rate segments hold at least 20,000 operations. This part gave 115 passed and
0 failed besides the listed misses, and every listed miss failed as listed.
The replayed rate cases are given in the following table, in core_clk
cycles per operation against the bound of six.

================================  =========  ==========  ===========  ==========
Rate case, 20,000 operations      Overall    Worst       Against 6    Issue
================================  =========  ==========  ===========  ==========
header burst                      4.14       4.14        met
receives that post                4.02       4.02        met
posted hits within the window     4.52       4.52        met
posted hits at position 32        10.02      10.02       not met      K45
stored headers                    9.04       9.04        not met      K24
alternating                       8.57       8.57        not met      K22
first entry                       10.04      10.04       not met      K22
distinct keys                     12.61      15.11       not met      K22
third entry                       21.04      21.04       not met      K2
eighth entry                      26.04      26.04       not met      K19
any-source heads                  21.76      21.76       not met      K16
any-source, seven ahead (SR-6)    26.03      26.03       not met      K19
eight sources, eighth entry       26.03      26.03       not met      K19
================================  =========  ==========  ===========  ==========

The generators, which mix operations and check order rather than a rate,
gave between 5.57 (any-source receives) and 67.51 (deep single-bucket
chains) cycles per operation over 20,000 operations. The lane store was not
run in rates mode. Its short-suite figures are in the README.

::

   engine_rate_first_entry_20k: rate total 66 segments in 33 passes, 20460 ops in 205326 cycles, 10.04 cycles per operation
   engine_rate_posted_receive_20k: rate total 34 segments in 34 passes, 20400 ops in 81940 cycles, 4.02 cycles per operation
   115 passed, 0 failed

The target then runs the top-level tests ``latency`` and ``smoke`` with
``+ops=20000``. Both passed: ``latency`` 30 passed and 0 failed, worst hit
560.4 ns against 600 ns, and ``smoke`` 16 passed and 0 failed with 20,000
operations and 20,000 results through the link. The whole target took
5,711 s.

::

   worst latency 560.4 ns against the specification's limit of 600 ns
   ops 20000, results 20000, ASIC: 0 retrains, 0 rewinds, 9 CRC errors seen, 1 torn flits, 0 NAK flits
   46 passed, 0 failed

6 Not run or not checked
========================

``make seeds``, ``make bitstream`` and the placement picture of a release
run were not made, so no clock, hold or crossing figure of the current RTL
exists. The release runs other than CI were not repeated on commit f0ab945,
which changed the serial store's sweep compare and counters after e219c46.
The lane store was not run in ``make rates``, ``make coverage`` or the
top-level list.
