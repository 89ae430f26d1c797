.. ============================================================================
.. full_pnr_routing.rst : whole-design routing attempts
.. ============================================================================

===================================
Whole design on the device, routing
===================================

The whole design was placed and routed again on the real pinout with the
netlists of two commits: d4f0ed0 (synthesis key 550c2f72d06339a4) and
d652f9a (key f75b8568c37cdd28), whose RTL is that of every later commit in
this record. Each run is one ``flow/pnr.sh`` call (``make seeds`` for the
d4f0ed0 netlist, ``make pnr`` with ``ALLOW_FAIL=1`` and the placer, router
or option that the tables give for d652f9a). Every run was given
``--timing-allow-fail``, so that a run that routes writes its configuration
although core_clk fails. None of them is a sign-off run, and since none
finished routing, flow/check_timing.py reports each as unreadable.

Utilisation
===========

The device use after packing, d652f9a netlist, is given in the following
table. The d4f0ed0 netlist differs by less than 0.5%.

============  ======  ======  ====
Resource      Used    Device  Fill
============  ======  ======  ====
TRELLIS_COMB  70,927  83,640  84%
TRELLIS_FF    48,667  83,640  58%
TRELLIS_RAMW  584     10,455  5%
DP16KD        184     208     88%
============  ======  ======  ====

Synthesis gives 59,799 LUT4, 2,910 CCU2C, 584 TRELLIS_DPR16X4 and 48,667 FF.

Clocks after placement
======================

nextpnr's estimates after placement are given in the following table (MHz,
targets core_clk 90, rx_clk and tx_clk 150, reg_clk 50).

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 12 12 12 16

   * - Run
     - Netlist
     - core_clk
     - rx_clk
     - tx_clk
     - reg_clk
     - Placement (s)
   * - static, seed 1
     - d4f0ed0
     - 53.42
     - 83.22
     - 124.08
     - 135.08
     - 1,698
   * - static, seed 2
     - d4f0ed0
     - 50.93
     - 92.70
     - 145.33
     - 138.83
     - 1,551
   * - static, seed 1
     - d652f9a
     - 42.91
     - 73.52
     - 96.70
     - 143.62
     - 1,689
   * - static, seed 1, --no-tmdriv
     - d652f9a
     - 54.12
     - 146.65
     - 131.15
     - 127.70
     - 723
   * - heap, seed 1, --no-tmdriv
     - d652f9a
     - 36.09
     - 99.07
     - 98.84
     - 78.96
     - 2,084

Timing-driven placement gave no better core_clk estimate than placement for
wire length alone, whose rx_clk estimate is close to its target. The heap
placer left about 885,000 units of wire length against 570,000 to 650,000
for the static placer, and its timing-driven run was stopped during
refinement to free the machine.

Routing
=======

No run finished routing. The progress of the router1 runs is given below as
nextpnr's own lines (iterations, arcs rerouted with and without rip-up, arcs
still queued, seconds).

::

   d4f0ed0, static, seed 1
   Info:     420000 |   116063     303499 |  388   612 |    156215|      19.77    4522.16|
   d652f9a, static, seed 1, --no-tmdriv
   Info:     360000 |    72372     287010 |  391   609 |    133412|      11.31    4281.13|
   Info:     552000 |   152050     398999 |  356   644 |    104086|       8.52    9699.42|
   Info:     614000 |   179898     433058 |  396   604 |     95371|      22.05   11839.41|

Both start near 323,000 arcs. Router1 clears arcs quickly at first and then
slows while it rips up more and more of them. The --no-tmdriv run cleared
about 8 arcs a second in its second hour and about 4 in its third, with
95,371 arcs still queued after 11,839 s when it was stopped. Router2, run
with eight threads on the wire-length placement for about 23 minutes (seven
iterations), fell to about 60,000 overused wires and then rose again, as it
did with the default thread count on the timing-driven placement of the
d4f0ed0 netlist (67,214 overused wires at its seventh iteration). Longer
router2 runs are in runs/full_pnr_floorplan.rst:

::

   iter=4 wires=1540952 overused=62944 overuse=65480
   iter=5 wires=1562992 overused=60530 overuse=62564
   iter=6 wires=1581622 overused=61749 overuse=63818
   iter=7 wires=1600223 overused=64226 overuse=66353

No single net causes it. Apart from the clocks, no net has more than
2,814 sinks (core_rst). A further router2 run with ``--router2-heatmap``
(same placement settings, four threads) shows where the overuse lies at its
third iteration (70,964 overused wires). It is on the general H and V wires
of every length, in every part of the device, with the busiest sixth of the
device about seven times the quietest. By net, 72% of the overuse is on the
bucket stores' nets, 19% on the posted stores' and 5% on the rest of the
engines. Within the bucket store it is shared as the following table gives.

======================================================  =========
Nets in the bucket store                                Share (%)
======================================================  =========
head windows (``u_window``, eight per engine)           20.8
bank lanes (``u_lane``)                                 19.9
lane words to the central logic (``lane_word``)         12.3
key broadcast (``key_tag``, ``key_comm``, ``key_src``)  8.4
window load entry (``win_load_entry``)                  5.6
store write word and address                            4.5
======================================================  =========

The eight 108-bit lane words of each engine meet in its central read,
repair and refill logic, and the search key fans out to 32 window entries,
so the bucket store is more crowded than its 61% share of an engine's LUTs.
Synthesis without -nowidelut gives 59,364 LUT4 and 5,350 PFUMX, so wide
multiplexers do not lower the count.

Placement picture
=================

The picture of the d652f9a run with --no-tmdriv (flow/placement_png.py from
nextpnr's placed.svg) showed logic filling the device evenly and did not tell
the engines apart. It has been replaced by a placement with fixed block RAM
sites coloured by unit (runs/full_pnr_floorplan.rst), now
a picture of the first routed design, since replaced by that of
runs/full_pnr_signoff.rst.

Where the logic is
==================

A synthesis of the same RTL without flattening gives the use of each unit
in the following table. It totals 67,076 LUT4, more than the 59,799 of the
flattened netlist, because no logic is merged across unit boundaries.

=====================  ======  =====  ======  ===  ===
Unit                   LUT4    CCU2C  FF      DPR  EBR
=====================  ======  =====  ======  ===  ===
engine (each of four)  15,379  536    11,152  126  45
  bucket store         9,408   314    8,262   29   30
  posted store         4,818   191    2,403   47   12
link_core              2,230   249    1,975   0    4
core_regs              1,259   467    1,011   0    0
link_rx_phy            981     13     808     40   0
link_tx_phy            763     17     634     40   0
=====================  ======  =====  ======  ===  ===

Within the bucket store, the eight head windows take 3,616 LUT4 and the
eight bank lanes 1,864, so the four engines' windows alone take about a
sixth of the device's 83,640 LUTs.

Units alone
===========

The engine (sequencer, posted store and bucket store) routed alone at
89.31 MHz against 120 MHz (d652f9a RTL). Its critical path runs from the
sequencer's retire pointer through the posted store's waiting-list take to
its window-select enable, 11.20 ns. The bucket store alone routed at
100.35 MHz, with its path from the state register through the insert
count and tail decision to a window load.

What limits timing
==================

With no routed result of the whole design, the limits are known from the
estimates and the units alone. core_clk is about 54 MHz after placement
against 90 MHz, and the units alone reach 89 to 100 MHz against the 120 MHz
that leaves a third for the device. The full device then adds the distance
between the four engines, the dispatch and the result merge, and routing
does not converge at 84% logic fill.

Not checked
===========

No routed timing, hold figure, clock-crossing delay or bitstream exists for
the whole design. The four-seed check has not been run.
