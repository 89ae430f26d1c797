.. ============================================================================
.. latency_bounds.rst : latency of the listed misses over every arrival
.. ============================================================================

==================================
Latency bounds over every arrival
==================================

Cause and fix
=============

K3 gave 844.8 ns for the third of three deep posted hits one flit apart.
That figure was the largest of 84 arrivals, eight phases 4.17 ns apart at
both parities in each head lane and five halvings below the worst. A result
leaves in a transmit flit slot, so the latency falls with a later arrival
and jumps by a slot where the result moves to the next one, and a sample
finds the top of a step only by chance. Arrivals at other phases, with the
two clocks inside their tolerance, left after up to 847.1 ns.

The top-level testbench now measures, for each timed flit, the wait from
the receive FIFO's pointer publication to the ``core_clk`` edge that takes
it, and the waits of the transmit FIFO in both directions. A trial stands
for the cell of arrivals, and of ``core_clk`` phases against ``tx_clk``,
inside which nothing in the FPGA changes, and the latest result of the cell
is its figure plus its early rooms (specification, Latency, Bounds over
every arrival). ``latency_triple`` walks the cells over a six-cycle frame
at both parities with the ASIC's clock 200 ppm above and below the FPGA
oscillator, and make latency-bounds runs it at five phases of ``core_clk``
against ``tx_clk`` with both bucket stores (commit 8766aee).

Findings on the way
===================

* The first walk covered a three-cycle frame. The transmit fill loop
  repeats every six cycles, and start-up decides its place, so a phase of
  the three-cycle frame could stand for two different states. The walk now
  covers six cycles and checks the fill pattern in every trial. The pattern
  stayed put within each run, and the five phases of ``core_clk`` showed
  001111, 100111 and 011110, which are one pattern in three places.
* With the ASIC's clock below the FPGA oscillator the coarse alignment
  could not converge, because each long stretch drifted back past the
  phase asked for. Under Icarus this failed the checks "link moved to the
  arrival phase asked for" and "cells of the walk meet" (serial store,
  three-cycle frame, first version). The alignment now aims 0.45 ns short
  and finishes with a short delay.
* Gaps of 1 to 2 ps appeared between cells, because clock edges fall on
  whole picoseconds. A gap of up to 2.5 ps is now taken as none. The
  narrowest cells, those of clock drift, are about 6 ps wide.
* Idle flits only move the acknowledge, credit and replay counters, so the
  walk checks in each trial that the result window stays open and nothing
  is replayed.
* For the posted hit behind 17 missed headers, taking the cells from the
  first operations and the hit alone is not sound. B fetches each operation
  as it arrives, up to its fetch limit, and takes the queue port from P in
  that cycle, so the arrival of a middle header can move P. The walk
  ``latency_walk_cells`` takes its cells from every operation, which makes
  about 110 cells for each part.

Results
=======

make latency-bounds ran on commit 8766aee, which still held 844.8 ns, in
the worktree with ``build/`` on the local disk. Every run failed only its
checks against 600 ns and the held figure, so the test fails against
844.8 ns as it should (the runner's lines)::

   latency_triple@shift9544: 4873 passed, 305 failed (exit 0, 3220 s wall)
   latency_triple@shift9544: listed miss fails 305 checks, of which 304 against the limit
   FAIL at 3167835 ns: third header at most the held figure of the listed miss

The figures by phase of ``core_clk`` are given in the following table, in
ns from the first bit of the third header. The cell of each phase is its
range of ``core_clk`` shift against ``tx_clk`` in which the transmit
crossings do not change, and the fill pattern is the transmit issue pattern
of the six-cycle frame.

==========  ================  =======  ====================  =============  ===============  ========
Store       core_clk shift    Cells    Figures               Latest         Cell (ns)        Fill
==========  ================  =======  ====================  =============  ===============  ========
Serial      0 ps              288      780.46 to 850.46      850.92         -0.455, +1.766   001111
Serial      2,878 ps          288      777.58 to 847.59      848.70         -1.110, +1.111   001111
Serial      5,100 ps          289      775.36 to 845.36      846.48         -1.110, +1.111   001111
Serial      7,322 ps          288      778.70 to 848.70      849.81         -1.109, +1.112   100111
Serial      9,544 ps          288      782.03 to 852.03      853.14         -1.109, +1.112   011110
Lanes       0 ps              288      780.46 to 850.46      850.92         -0.455, +1.766   001111
Lanes       2,878 ps          288      777.58 to 847.59      848.70         -1.110, +1.111   001111
Lanes       5,100 ps          289      775.36 to 845.36      846.48         -1.110, +1.111   001111
Lanes       7,322 ps          288      778.70 to 848.70      849.81         -1.109, +1.112   100111
Lanes       9,544 ps          288      782.03 to 852.03      853.14         -1.109, +1.112   011110
==========  ================  =======  ====================  =============  ===============  ========

flow/latency_bounds.py over both folders::

   verilator latency_triple: 5 phases of core_clk against tx_clk, cells -0.455 to 1.766, 1.768 to 3.989,
      3.990 to 6.211, 6.213 to 8.434, 8.435 to 10.656 ns, period 11.112 ns, fill patterns 001111 011110 100111
     third header, latest by head lane: 830.92, 842.03, 853.14, 842.03 ns
     third header: 1441 cells, figures 775.36 to 852.03 ns, latest 853.14 ns (core_clk shifted 9544 ps,
      phase 7.9497 ns, parity 0, head lane 2, link -200 ppm), bound 853.4 ns
   (the same three lines for verilator_lanes)
   latency bounds: failed (10 problems above)

The ten problems are the held-figure checks of the ten runs against
844.8 ns. Each run took 3,192 to 3,220 s (serial) and 4,653 to 4,734 s
(lanes) of wall time, ten at a time on 15 cores beside other runs.

The five cells of ``core_clk`` phase met with gaps of 1 to 2 ps, which
flow/latency_bounds.py first reported as a gap at its tolerance of 2 ps;
the tolerance is now 2.5 ps, as in the walk. The lane store gave the same
figures as the serial store in every cell compared, because the posted
hits do not touch the bucket store.

The arrivals that had shown 847.1 ns (lane store, the second of three
trials on an engine whose head started in lane 3) and 847.0 and 846.1 ns
(third trials, head starting in lane 0), with the ASIC's clock at
+72.7 ppm and the FPGA oscillator at +59.1 ppm, were not rerun. By the rule
that the array head moves one place for each entry that leaves, the three
removals of each earlier trial put the head of both in lane 2, whose latest
cell here is 853.14 ns.

Under Icarus the first version of the walk (three-cycle frame, serial
store, ``core_clk`` unshifted) found 148 cells with figures of 786.00 to
850.46 ns and a latest of 850.92 ns, the same latest as the six-cycle walk
under Verilator. The final walk under Icarus (serial store, ``core_clk``
unshifted, the tree of 8766aee) printed the same 288 cell lines as
Verilator, character for character, with the same result line (4,873
passed, 305 failed).

Four parts of ``latency_walk_cells`` ran from the serial build of
8766aee, ``core_clk`` unshifted.

=====================================  ============  =======  ====================  =========  ======
Part (clock offset, parity, sequence)  Wall time     Cells    Figures               Latest     Result
=====================================  ============  =======  ====================  =========  ======
+200 ppm, parity 0, no walk            1,096 s       108      1,013.80 to 1,067.19  1,067.65   pass
-200 ppm, parity 0, no walk            1,119 s       108      1,011.55 to 1,067.10  1,067.56   pass
+200 ppm, parity 1, behind the walk    1,700 s       114      1,019.61 to 1,058.31  1,058.77   pass
-200 ppm, parity 1, behind the walk    1,766 s       114      1,013.77 to 1,058.21  1,058.67   pass
=====================================  ============  =======  ====================  =========  ======

"pass" means that no check failed besides those against 600 ns. The
latest cell without the walk lies above the sampled 1,065.0 ns that K4
held.

The other 36 serial-store parts then ran from the same binary, 13 at a
time, each under the name and settings that tb/run_latency_bounds.sh
--walk gives it, and flow/latency_bounds.py --walk read the 40 logs with
the five of ``latency_triple``. Every part ended with exit 0 and failed no
check besides those against 600 ns, in 1,008 to 1,766 s of wall time::

   k4serial latency_walk_cells: 5 phases of core_clk against tx_clk, cells -0.455 to 1.766, 1.768 to 3.989,
      3.990 to 6.211, 6.213 to 8.434, 8.435 to 10.656 ns, period 11.112 ns, fill patterns 001111 011110 100111
     behind the walk, one flit apart: 2280 cells, figures 1008.67 to 1063.21 ns, latest 1064.32 ns
      (core_clk shifted 9544 ps, phase 63.5307 ns, parity 0, head lane 0, link 200 ppm), bound 1064.6 ns
     without the walk, one flit apart: 2165 cells, figures 1003.11 to 1068.77 ns, latest 1069.88 ns
      (core_clk shifted 9544 ps, phase 7.9677 ns, parity 0, head lane 0, link 200 ppm), bound 1070.1 ns
   latency bounds: failed (5 problems above)

The five problems are the held checks of the ``latency_triple`` logs of
8766aee against 844.8 ns. With the serial store K4 is therefore 1,070.1 ns,
a bound, against the sampled 1,065.0 ns.

CI in a clean clone of 8766aee with an empty home folder gave 8 passed and
0 failed in 3,468 s, while the ten runs above and the four walk parts ran
on the same machine.


Not run
=======

* The 40 parts of ``latency_walk_cells`` with the lane store (about 15 to
  30 minutes of one core each), so K4 with the lane store still gives the
  sampled 1,072.7 ns. The serial parts ran straight from the binary, not
  through make latency-bounds LATENCY_WALK=1, which would have built it
  again.
* ``latency_triple`` at the four shifted phases and with the lane store on
  commit 95f339a, which sets the held figure to 853.4 ns. The serial run at
  the unshifted phase did run there (``tb/run_top_tests.sh
  latency_triple``): 4,874 passed and 304 failed, every failure against
  600 ns, the held 853.4 ns met, 1,783 s of wall time, and the same 288
  cell lines as on 8766aee.
* The other phase of ``rx_clk`` against the forwarded clock, which was
  read from the RTL of ``link_rx_phy`` (it exchanges the two parities) and
  not simulated.
* The figures of ``latency`` and ``latency_pair``, which still come from
  one arrival each. The second of three headers left within about
  592.0 ns in every cell here, worked out from figures printed to 0.1 ns.
* The netlist smoke test, line coverage and the four-state run, since the
  RTL did not change.
