.. ============================================================================
.. full_pnr_47e2873_routed.rst : routed sign-off of the netlist of commit 47e2873
.. ============================================================================

=================================================
Routed sign-off of the netlist of commit 47e2873
=================================================

The RTL, flow and constraints of commit 47e2873 are those of every later
commit up to the one that adds this record (``git diff 47e2873`` on rtl/,
flow/, constraints/ and the Makefile is empty). ``make seeds`` was run again
in the clean clone of 47e2873 (synthesis key 83b6edcbd56f8696, place and
route key d50133b213279277: static placer, block RAM floorplan ``rows``,
timing-driven placement, router1, no allow-fail). flow/pnr.sh reused the
four placements of the earlier run (runs/full_pnr_47e2873.rst, same key and
same place command) and routed each seed from the start, with no time
limit. Two more seeds (5 and 6) were placed and routed with the same
settings, and three trials ran beside them (section 4). At most ten nextpnr
processes shared the 15 cores, and no test ran on the machine.

1. Routing
==========

Router1 finished on seeds 2 and 3. The arcs still queued are given in the
following table (flow/route_progress.py marks, router1 seconds), with the
last progress line of each seed that had not finished when it was
stopped.

======  ======  ======  ======  ======  ======  ======  ======  ==================
Seed    1,800   3,600   5,400   7,200   9,000   10,800  12,600  end (s)
======  ======  ======  ======  ======  ======  ======  ======  ==================
1       72,548  48,056  30,836  26,018  18,814  12,841  12,471  12,076 (16,261)
2       75,075  53,096  36,202  26,788  21,775  14,653  12,389  routed (15,211)
3       75,307  51,700  33,676  20,391  12,914  8,799   2,011   routed (14,457)
4       75,443  51,570  36,456  30,955  21,800  18,656  18,431  12,165 (16,448)
5       70,982  47,343  35,259  26,719  20,219  18,440  -       12,560 (12,119)
6       67,740  40,377  30,786  26,442  18,973  12,740  -       12,210 (12,077)
======  ======  ======  ======  ======  ======  ======  ======  ==================

Router1 is deterministic on a given placement: on seeds 1 to 4 every
progress line that both runs reached (up to iteration 964,000 to
1,072,000) gives the same queue in both, and only the seconds differ. The
earlier run was stopped at iteration 1,072,000 of seed 3 with 9,517 arcs
queued, and seed 3 finished at iteration 1,139,579; seed 2 was stopped at
iteration 1,021,000 (12,853 queued) and finished at 1,125,051. Seeds 1 and
4 hold about 12,000 arcs from 12,600 s on and clear almost none; seeds 5
and 6 had reached the same level when they were stopped.

2. Clocks, hold and crossings
=============================

flow/check_timing.py on each routed seed gave the following table (MHz).
Placement took 547 s (seed 2) and 611 s (seed 3), routing 15,244 and
14,484 s of wall time.

==========  ======  ======  ======
Clock       Target  Seed 2  Seed 3
==========  ======  ======  ======
core_clk    90      69.78   74.04
rx_clk      150     175.59  160.72
tx_clk      150     240.56  229.67
reg_clk     50      135.91  121.61
==========  ======  ======  ======

core_clk misses on both seeds (Known issues K15), so ``make seeds`` fails;
every other clock meets its target. On both seeds the worst core_clk path
starts at ``link.next_new`` in the link core, runs through the carry chain
of its TS2 range compare (``ts2_in_range``) and the flit accept into engine
3's operation take, and ends at the operation queue's armed flag (seed 2,
2.93 ns logic and 11.40 ns routing) or its free-list block RAM address
(seed 3, 3.06 ns and 10.45 ns). The link sits at the right edge (tile
column 120) and engine 3 in the lower left quadrant; one net of seed 3
takes 2.63 ns from tile (120,40) to (69,35).

Hold, from the routed delays (flow/check_hold.py): no violation on either
seed, worst slack 0.347 ns on every clock (87,179 core_clk, 2,193 rx_clk,
1,087 tx_clk, 795 reg_clk and 84 osc_clk endpoints). Not covered, as
listed by the check: the global spine of each clock, the IOLOGIC inputs on
edge clocks, and the PLL, divider and edge-clock synchronizer controls.

Every row of flow/crossings.tsv was reached by a routed path on both seeds
and every crossing lies within its bound. The largest figures of seed 3
against their bounds (ns; "figure" is what the bound judges, the skew of a
Gray-coded bus and otherwise the largest routed delay, and "worst" the largest
routed delay of the row):

::

  crossing      from        to  kind    figure   bound   worst  paths  endpoint
  X3     core_clk    tx_clk  sync      3.60    6.67    3.60      1  link_tx.tx_fifo.rd_wr_rst_sync[*]
  X6     core_clk   reg_clk  held      3.28   40.00    3.28     32  bus_rdata[*]
  X10    core_clk    rx_clk  reset     3.31    6.67    3.31      1  rx_rst
  X12         pin   reg_clk  sync      1.34    2.00    1.34      6  qspi.*
  X12     reg_clk       pin  output    3.35    5.00    3.35      8  qspi_io*
  X13         pin  core_clk  sync      7.46   11.11    7.46      1  link.sync_asic.meta
  X14         pin   osc_clk  reset     7.94   40.00    7.94      2  clocks.board_sync*
  X14     osc_clk    rx_clk  reset     5.20    6.67    5.20      1  rx_rst

Seed 2 gives 4.92 ns for the rx_clk reset chain from osc_clk (X14, bound
6.67 ns) and the same QSPI pin figures (1.34 and 3.35 ns), since those
flops sit in the I/O cells.

3. Bitstream and picture
========================

``ecppack --compress`` on the textual configuration of seed 3 wrote a
bitstream of 1,833,045 bytes (not committed). The placement of seed 3 is
drawn in runs/placement_47e2873.png (flow/placement_map.py, 113,756 cells
and 188 block RAMs).

4. Trials beside the sign-off seeds
===================================

None of these is a sign-off run.

* Placement for wire length (``--no-tmdriv``, otherwise the sign-off
  settings, key 944bd45240a1538e), seeds 1 to 4: placement 322 to 393 s,
  routed in 10,763 to 13,344 s (seeds 4, 2, 1) and 11,582 s (seed 3).
  core_clk 53.28 to 59.19 MHz and rx_clk 141.56 to 160.31 MHz, which misses
  on seeds 1 and 4. It routes sooner than timing-driven placement but gives
  lower clocks, and flow/check_timing.py treats ``--no-tmdriv`` as a trial
  setting, so the sign-off settings stay as they are.
* HeAP placer with a density limit of 0.8 (``--placer heap
  --placer-heap-beta 0.8``), seed 1: the placer estimated core_clk at 60.42
  MHz, but router1 had 94,427 arcs queued after 2,400 s against 64,063 to
  67,047 for the sign-off seeds, and the run was stopped at 2,456 s.
* ``synth_ecp5 -abc9`` in place of the default: the netlist has the same
  55,375 LUT4 and 67,959 logic cells, since this Yosys already maps with
  ABC9 by default. No place and route was run on it.

5. Not run or not checked
=========================

* ``make seeds`` ended when seeds 1 and 4 were stopped. Its check read
  those two seeds as unreadable (a fail) and seeds 2 and 3 as in section 2,
  and reported that neither the committed seed (1) nor another seed meets
  timing. The tables of section 2 come from ``flow/check_timing.py`` run by
  hand on each routed seed folder.
* No test, model or coverage run was made for this record; the RTL is that
  of the runs listed in the README.
* The bitstream was not loaded on a board (Known issues K11).
