.. ============================================================================
.. full_pnr_47e2873.rst : sign-off place and route of commit 47e2873
.. ============================================================================

==========================================
Sign-off place and route of commit 47e2873
==========================================

Commit 47e2873 holds the register pins that take the register reset
without a clock edge, the drain order of damaged entries in the serial
store, the packed fit check, the crossing rows that must be reached and the
request copies that keep their names. ``make seeds`` was run on it in a
clean clone (synthesis key 83b6edcbd56f8696, static placer, block RAM
floorplan ``rows``, router1, no allow-fail), the four seeds side by side,
while the tests of the same RTL shared the machine.

1. Fill and placement
=====================

``make synth pack`` in the CI run of the same commit gave the figures in
the following table, beside those of commit 68cb18d.

=============  ==============  ==============
Resource       68cb18d         47e2873
=============  ==============  ==============
LUT4           55,083          55,375
FF             45,223          45,295
CCU2C          3,819           3,815
DP16KD         188 of 208      188 of 208
TRELLIS_COMB   67,683 (80.9%)  67,959 (81.3%)
=============  ==============  ==============

Placement took 547 to 611 s a seed. nextpnr's estimates after placement are
given in the following table (MHz).

==========  ======  ======  ======  ======  ======
Clock       Target  Seed 1  Seed 2  Seed 3  Seed 4
==========  ======  ======  ======  ======  ======
core_clk    90      53.51   51.46   56.51   54.42
rx_clk      150     107.54  119.49  108.99  108.26
tx_clk      150     168.04  168.04  158.15  168.04
reg_clk     50      150.17  139.76  146.22  147.43
==========  ======  ======  ======  ======  ======

The placement of seed 1 was drawn in runs/placement_47e2873.png
(flow/placement_map.py), which now shows seed 3 as routed
(runs/full_pnr_47e2873_routed.rst).

2. Routing
==========

Routing ran for about 11,900 to 12,200 s a seed and did not finish on any
seed. The arcs still queued are given in the following
table (router1 progress lines, seconds of routing), with the last line
read before the runs were stopped and the arcs cleared in its last
1,000 s.

=========  ======  ======  ======  ======  ======  ======  ===============  =======
Seed       1,800   3,600   5,400   7,200   9,000   10,800  last (s)         cleared
=========  ======  ======  ======  ======  ======  ======  ===============  =======
1          67,721  44,603  30,836  26,236  21,191  14,172  12,592 (12,233)  783
2          68,861  50,323  36,168  27,299  26,575  18,756  12,853 (12,087)  5,772
3          72,056  52,734  36,239  26,626  19,184  12,745  9,517 (12,158)   2,888
4          68,228  48,417  36,210  30,996  26,244  20,579  18,735 (11,871)  924
61b8eaa 1  69,714  50,908  37,285  26,063  13,184  -       11,915 (10,569)  -
=========  ======  ======  ======  ======  ======  ======  ===============  =======

The queue falls at the pace of commit 61b8eaa (runs/release_1_0.rst,
section 1) and slows in the same way. In the last 1,000 s seeds 1 and 4
cleared fewer than 1,000 arcs, while router1 routed 23,000 to 62,000 arcs
a seed in that time, so the same arcs are ripped up again and again. At
81.3% of the logic cells router1 did not finish this design within about
12,000 s, and the runs were stopped there.

3. Where routing is crowded
===========================

Router2 was run once on the placement of seed 1 as a trial (three threads,
``timing_driven`` off for routing, so that no net's criticality lowers its
congestion cost, and ``router2/heatmap``). Its overused wires fell from
110,981 to 33,727 by the sixth iteration, rose to 49,360 by the
thirteenth and to 104,727 by the 33rd, when it was stopped, as the
timing-driven runs of earlier netlists did (runs/full_pnr_floorplan.rst).
A first stop meant for the thirteenth iteration missed the nextpnr process,
so the trial ran beside the four seeds for their whole routing, on three
more cores. The heat map of the sixth
iteration places the overuse as the following table gives, summed over
blocks of 8 tile columns (x) and 6 tile rows (y).

::

   y\x    0    8   16   24   32   40   48   56   64   72   80   88   96  104  112  120
     0    4   42   28   22   18   16    0    2   32   24   24   44   30   70    2    0
     6    4   38  156   70   83   26   14    8   14   22   76   98  189   75    4    4
    12    4   16  245  300  381  301  139   20   30  252  401  278  264   90    2    6
    18   12   32  143  482  959 1269  871  225  318 1066 1277 1014  372  137   22    8
    24    4    8   98  415  642  994  603   68  275  779  950  537  408  106    4    4
    30   14   64  176  188  346  403  198   10   34  190  359  452  189  161   94    0
    36    0  134  133  170  385  335  126   40  161  135  260  392  150  152   74    8
    42    4   68  422  423  521  436  260  119  300  189  347  535  540  343   34    4
    48   46   10  119  217  176  160   60   40   52   64  148  253  210  116   52   18
    54    8   22   95  153  152  234   36    2    6   76  136  112   83   12   86   55
    60    6   54  256  384  394  346  182  112  152  195  357  252  157   48   56  110
    66   34  250  533  649  534  490  693  504  593  732  599  539  352  208  138   54
    72    6  106  210  714  644  839  610  558  737 1268  792  551  251   68   28   10
    78   20  176  415  742 1216 1498 1124  516 1246 1857 1614  667  236   31   20    8
    84   38  219  172  330  572  739  384  276  659 1241  905  634  369   36    4    0
    90   22   72   70  106  156  130   14   62  244  223  218  224  234   66    6    4

The block RAM rows of the device are tile rows 22, 46, 70 and 82. The
overuse sits along the first row, which holds the outer banks of engines 2
(left) and 0 (right), and above all in the 12 tile rows between the third
and fourth, which hold the inner and outer banks of engines 3 (left) and 1
(right) and the lanes of both.
By net, 66.6% of the overuse is in the serial bucket stores and 24.4% in
the posted stores. The serial lanes (``g_lane``) take 19.7%, the eight
108-bit lane words that meet in the central read select (``lane_word``)
16.9%, the write word broadcast to the banks 5.8% and the search key 5.3%.
A layout that keeps the lane words and the write word beside their banks,
or more room between the two lower block RAM rows, is where the next
attempt has to act. No such change was made here.

4. Tests of the same RTL
========================

The runs in the following table were made on the RTL of commit 47e2873 from
clean clones while the seeds were routing. Commits 6c51019, 7315f6d and
bc0af36 add tests and documents only.

===============================  ========  ========================================  ========
Run                              Commit    Result                                    Time (s)
===============================  ========  ========================================  ========
``bash .ci/run``, empty home     47e2873   8 passed, 0 failed                        526
``make four-state``              47e2873   24 passed, 0 failed                       48
``make netlist-smoke``           47e2873   16 passed, 0 failed                       790
full top-level list (29 tests)   6c51019   1,382 passed, 0 failed, 4 listed          1,066
full top-level list (31 tests)   bc0af36   1,466 passed, 0 failed, 4 listed          1,403
engine suite, lane store         6c51019   116 passed, 0 failed, 16 listed           612
``make coverage``                7315f6d   94.25% of 1,999 lines                     1,183
engine alone at 120 MHz          47e2873   91.01, 92.91, 86.48 MHz (seeds 1 to 3)    380
===============================  ========  ========================================  ========

The engine alone (flow/ooc.sh engine, the target of ``make ooc``) misses
120 MHz on every seed, as at d985ae5 (89.29 to 94.31 MHz), and the worst path
of each seed now passes the select of the bank whose counts change (K46).
The CI run gave the engine suite 119 passed and the top-level CI selection
130 checks passed. The four listed top-level misses are ``latency_triple``
(K3), ``latency_walk_waiting`` (K4), ``latency_load`` (K45) and
``latency_load_random`` (K49).

::

   TRELLIS_COMB       67959   83640   81.3%
   coverage rtl/engine/bucket_unit.v            336    346   97.11
   coverage total                              1884   1999   94.25
   listed misses (known issues): tb_top-latency_triple tb_top-latency_walk_waiting tb_top-latency_load tb_top-latency_load_random
   1382 passed, 0 failed

5. Not run or not checked
=========================

* Routing did not finish on any seed in this run, so it gave no routed
  clock figure, hold figure, crossing delay, worst path or bitstream. The
  same placements were routed again without a time limit, and seeds 2 and
  3 finished; their figures are in runs/full_pnr_47e2873_routed.rst.
* The router2 trial is not a sign-off run and was stopped after 33
  iterations.
