.. ============================================================================
.. full_pnr_signoff.rst : four-seed sign-off runs of the whole design
.. ============================================================================

==============================================
Whole design, four seeds with sign-off settings
==============================================

The whole design was placed and routed on the real pinout with the sign-off
settings for the first time: timing-driven placement, the PLL clock
constraints derived at packing and applied again for routing
(flow/route_clocks.py), router1, the block RAM floorplan ``rows`` and no
``--timing-allow-fail``. Four seeds ran side by side, one nextpnr each
(``make -j4 seeds`` with the flow of the commit given below). Two netlists
were run.

========  =================  ===========================================================
Run       Synthesis key      RTL
========  =================  ===========================================================
A         6ab9f0944016bfd6   commit 0d41d17 (one-entry bucket windows), flow of 6662f28
B         abc3ae5ed6feea76   commit 8d045d3 (lane summary registered in ``rx_clk``,
                             framing loop pipelined, handshake fields copied once)
========  =================  ===========================================================

Placement
=========

Placement took 894 to 1,125 s a seed for run A and 1,148 to 1,537 s for run
B, while simulations shared the machine. nextpnr's estimates after
placement are given in the following table (MHz).

==========  ======  ======  ======  ======  ======  ======  ======  ======
Clock       A1      A2      A3      A4      B1      B2      B3      B4
==========  ======  ======  ======  ======  ======  ======  ======  ======
core_clk    53.48   54.93   55.50   54.19   57.07   56.47   53.30   52.95
rx_clk      126.20  123.14  110.49  104.74  108.99  118.61  116.89  120.38
tx_clk      144.03  144.03  144.03  146.65  149.37  145.84  130.50  141.98
reg_clk     143.62  160.80  150.01  138.64  162.26  158.88  148.50  160.59
==========  ======  ======  ======  ======  ======  ======  ======  ======

Routing
=======

Run A was stopped after 7,634 to 7,884 s of routing, with 15,366 to 22,031
arcs still queued, when every process on the machine whose parent was the
init process was killed by an unrelated command. Run B, whose routing had
just started, was stopped at the same moment and routed again from its
saved placements. The arcs still queued (flow/route_progress.py) are given
in the following table beside seed 1 of the earlier run of the same netlist
as run A placed for wire length (runs/full_pnr_window_depth.rst).

===============================  ======  ======  ======  ======
Run                              1,800   3,600   5,400   7,200
===============================  ======  ======  ======  ======
0d41d17, --no-tmdriv, seed 1     66,657  48,766  34,052  20,525
A, seed 1                        78,776  51,616  35,864  21,982
A, seed 2                        80,855  53,799  36,587  26,040
A, seed 3                        76,594  50,020  32,861  19,274
A, seed 4                        77,302  49,011  31,568  18,235
B, seed 1                        95,532  52,461  29,601  12,558
B, seed 2                        94,118  51,028  28,616  13,584
B, seed 3                        94,384  50,185  29,151  16,270
B, seed 4                        94,776  47,915  28,691  12,646
===============================  ======  ======  ======  ======

Run B routed on all four seeds in 8,442 to 8,662 s (nextpnr's figure),
8,485 to 8,708 s of wall time from the restart, and ecppack packed a
bitstream from each. Timing-driven placement routes at about the rate of
placement for wire length, so routing still takes close to two and a half
hours a seed. Router2 (three
threads) was tried on the placement of run B, seed 1. Its overused wires
fell from 99,776 to 24,467 in ten iterations and rose again to 27,845 by
the fifteenth, after 21 minutes, as it did on the earlier netlists, and it
was stopped.

What makes routing slow
=======================

flow/wire_by_unit.py sums the half-perimeter length of every placed net by
unit. On run A, seed 1, the bucket stores take 51.7% of the design's
482,852 tiles of wire and the posted stores 21.7%. Within a bucket store the
nets of its central logic take 181,233 tiles, and of these the eight
108-bit lane words that meet in the central read, repair and refill logic
take 28.6% (about 11% of all wire) and the write word broadcast to the
eight banks 11.6%. This is the congestion that the lane layout of the
overlapped bucket side removes (Known issues K25). No router setting or
floorplan change was found that removes it with the present bucket store,
and none was tried in this record.

Results of run B
================

flow/check_timing.py and flow/check_hold.py judged the four seeds of run B
after flow/routed_delays.py had read each routed design back (the stage that
flow/pnr.sh now runs itself). The routed frequencies are given in the
following table (MHz).

=========  ======  ======  ======  ======  ======
Clock      Target  Seed 1  Seed 2  Seed 3  Seed 4
=========  ======  ======  ======  ======  ======
core_clk   90      76.11   74.31   73.55   71.76
rx_clk     150     168.52  171.88  172.56  176.27
tx_clk     150     140.73  141.90  141.40  139.31
reg_clk    50      128.12  130.70  143.43  141.94
=========  ======  ======  ======  ======  ======

Against the first routed design (commit 0d41d17, placement for wire length,
routing against nextpnr's default target), core_clk rose from 47.48 to
56.89 MHz to 71.76 to 76.11, and rx_clk from 135.54 to 142.57 MHz to 168.52
to 176.27, which meets its target on every seed. tx_clk fell from 134.83 to
151.15 MHz to 139.31 to 141.90.

The worst paths are given below as nextpnr reports them.

::

   core_clk, seed 2: clocks.core_rst -> match[2].engine.res_used
             13.46 ns, 12 cells, 10.95 ns routing
   core_clk, seed 1: match[3].engine.mode_q -> counters[3].matches_seen
             13.14 ns, carry chain of the counter, 8.94 ns routing
   tx_clk,   seed 1: link_tx.tx_fifo.rd_wr_gray -> tx_fifo.out_data
             7.11 ns, 8 cells, 5.27 ns routing
   rx_clk,   seed 1: clocks.rx_rst -> rx_data_p[15] IOLOGIC
             5.93 ns, 5.44 ns routing

The core_clk path of seeds 2 to 4 starts at the core reset register, which
drives 2,819 sinks, and the tx_clk path is the transmit FIFO's read, which
commit 3feabe1 restructures (runs/link_timing.rst). Neither change is in
the netlist of run B.

Hold was met on every seed. 79,854 core_clk, 2,023 rx_clk, 1,191 tx_clk, 795
reg_clk and 84 osc_clk endpoints were checked, with no violation and a worst
slack of 0.347 ns on each clock. The method, and the inputs that it does not
cover (the global spine, edge-clock IOLOGIC inputs and PLL and divider
controls), are given in the specification (Hold and crossing analysis).

Every crossing of flow/crossings.tsv was found in the routed design and is
within its bound, apart from the two below. The rx_clk to core_clk lane
summary (X9) now measures 1.26 ns against 22.29 ns at commit 0d41d17, and
the register handshake fields (X5) 1.43 ns.

::

   X7  registers.active_sync[0]: synchronizer fed by 3+ launching cells through logic
   X12 qspi.*:   sync 2.02 to 2.23 ns over its bound of 2.00 ns (qspi-input)
   X12 qspi_io*: output 5.71 to 6.25 ns over its bound of 5.00 ns (qspi-output)

X7 is the link-active status, which link_core decoded from its state
without a register. It leaves a flop from commit 2a9b869 on. X12 is the
QSPI pin timing, whose input and output paths exceed the allocation of the
interface budget (Known issues K33).

No seed meets every clock, so ``make seeds`` fails. Run B is not the RTL of
the latest commit. From commit 1e50cb3 on the design holds the shared posted
sweep, error injection into every store and the restructured FIFO, and
synthesizes to 54,600 LUT4, 80% of the logic cells as nextpnr packs it
against 71% for run B. It has not been placed and routed.

Runs C and D, the RTL at 80% of the logic cells
===============================================

Two later netlists were run with the same settings (``make seeds``), run C on
four seeds and run D on two, while simulations and other work shared the
machine (load average 20 to 29 on 15 cores, nextpnr at raised priority).

========  =================  ===========================================================
Run       Synthesis key      RTL
========  =================  ===========================================================
C         b6476977c2779c62   commit 60baa13 (the RTL of 1e50cb3: shared posted sweep,
                             error injection into every store, restructured FIFO)
D         2a63b24dfa6a6913   commit 9a2a087, run C with a copy of the core reset
                             for each engine, the link core and the counters
========  =================  ===========================================================

Placement took 1,173 to 1,282 s a seed for run C and 1,502 and 1,291 s for
run D. The estimates after placement are given in the following table (MHz).

==========  ======  ======  ======  ======  ======  ======
Clock       C1      C2      C3      C4      D1      D2
==========  ======  ======  ======  ======  ======  ======
core_clk    54.69   62.32   51.89   50.75   61.10   61.74
rx_clk      115.22  120.38  116.05  119.49  119.49  104.74
tx_clk      149.37  147.99  155.11  144.03  141.50  144.03
reg_clk     159.06  147.51  153.02  152.86  137.02  142.23
==========  ======  ======  ======  ======  ======  ======

Neither run finished routing. The arcs still queued are given in the
following table (flow/route_progress.py). Run C was stopped after about
15,100 s of routing to free the machine for the tests, and run D was still
routing when this record was written. Run D's last figures were
13,757 and 11,346 arcs queued after 14,654 and 14,739 s, and it was
stopped there.

=======  ======  ======  ======  ======  ================
Run      1,800   3,600   5,400   7,200   last (s)
=======  ======  ======  ======  ======  ================
C1       137,760 92,119  77,085  62,140  18,082 (15,096)
C2       147,894 98,798  79,748  65,562  17,623 (15,117)
C3       133,646 90,722  75,150  59,606  14,415 (15,095)
C4       130,245 87,909  74,354  60,460  17,129 (15,137)
D1       108,169 75,349  51,214  40,708  18,934 (12,011)
D2       103,543 73,742  51,243  39,156  14,680 (12,100)
=======  ======  ======  ======  ======  ================

At 80% of the logic cells router1 cleared about 12,000 arcs an hour in the
last hour of run C, so the 14,000 to 18,000 arcs left needed more than
another hour, where run B at 71% routed in full within 8,700 s. Run D, whose only
change is the reset copies, had about a third fewer arcs queued than run C at
every mark, and its placement estimates of core_clk (61.10 and 61.74 MHz)
lie at the top of run C's range. Two seeds are too few to tell this from
seed spread.

Not run or not checked
======================

* Routing of runs C and D, which did not finish, and any run of the RTL of
  commit 2b7b01a or later (posted search pipeline, I/O-cell QSPI registers,
  shorter transmit loop).
* Run A's routing, which was stopped before it finished.
* Placement and routing times were taken from file times and nextpnr's own
  figures, because flow/pnr.sh recorded them only from a later commit.
* The skew of the global clock spine and the edge-clock IOLOGIC timing (K10).

The placement picture of run B, seed 1, is runs/placement_routed.png
(flow/placement_map.py). Each engine has one colour, dark for its bucket
store and light for the rest, the link is orange, and block RAMs are the
bordered squares.
