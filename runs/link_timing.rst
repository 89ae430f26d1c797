.. ============================================================================
.. link_timing.rst : link PHY logic levels, held crossings, FIFO paths
.. ============================================================================

==========================================
Link PHY logic levels and held crossings
==========================================

The first routed design (full_pnr_window_depth.rst, commit 0d41d17) missed
``rx_clk`` at 135.54 to 142.57 MHz on the framing loop (start, marker check,
lose_frame, six levels) and exceeded the crossing bound twice (K20). This
record covers the RTL of commit 8d045d3, which registers the lane summary in
``rx_clk``, copies the register handshake fields into ``core_clk`` flops and
pipelines the receive framer and lane measurement.

Changes
=======

The changes are listed in the following table.

=====================  ======================================================
Unit                   Change
=====================  ======================================================
link_rx_phy            marker agreement computed a cycle ahead for both
                       choices of the next start, ``complete`` and
                       ``hunt_risk`` registered, lane delay held one-hot in a
                       register, lane compare split over two stages against
                       the previous flit, lane summary counted in two
                       register stages and held in ``rx_clk``
link_core              samples the 8-bit summary register instead of counting
                       32 offset bits from ``rx_clk``
core_regs              copies write flag, address and inject fields once per
                       request, decodes the copy a cycle later
reg_block              names the read-data sample (``answer_take``) for the
                       testbench check
link_tx_phy            unchanged
=====================  ======================================================

The gearbox of ``link_tx_phy`` maps to at most three LUT levels, and its
filler CRC is a constant. Every deeper ``tx_clk`` path lies in the transmit
FIFO's read side (async_fifo.v), which 8d045d3 leaves unchanged.

Logic levels
============

Levels were counted in the synthesized netlists (``synth_ecp5 -nowidelut``)
as LUT4 and CCU2C cells between flops, a carry input counting as no level.
The counter is a script of the build folder and is not in the repository.
The worst paths are given in the following table.

=============================  ============  ============  ================================
Netlist                        0d41d17       8d045d3       Worst path at 8d045d3
=============================  ============  ============  ================================
link_rx_phy alone, rx_clk      5             4             markers_ok, lose_frame, complete
whole design, rx_clk           9             5             markers_ok to frame_state
link_tx_phy alone, tx_clk      4             4             FIFO read to output register
whole design, tx_clk           6             8             FIFO read to output register
=============================  ============  ============  ================================

The whole-design figures depend on how ABC maps the flattened netlist, and
the same ``tx_clk`` RTL gave 6 and 8 levels.

Placed alone
============

Both PHYs and the clock unit were placed and routed on their own pins
(flow/run_ooc.sh, unit ``ooc_link_phy``), with every clock target a third
above its own (``rx_clk`` and ``tx_clk`` 200 MHz, ``core_clk`` 120 MHz). The
received flits are looped back into the transmit PHY. Seed 1 is the
flow/run_ooc.sh run, and seeds 2 and 3 are nextpnr-ecp5 runs with the same
netlist, constraints and options. The routed frequencies are given in the
following table.

=========  ========================  ========================
Clock      0d41d17, seeds 1 to 3     8d045d3, seeds 1 to 3
=========  ========================  ========================
rx_clk     166.69, 127.32, 169.18    157.04, 162.79, 163.99
tx_clk     187.90, 173.25, 162.00    158.78, 162.87, 172.53
core_clk   111.63, 104.58, 110.38    111.04, 111.68, 112.49
=========  ========================  ========================

At 0d41d17 the ``rx_clk`` critical path was the framing loop on every seed,
from start through the completed-word select and the marker check to the
frame_good enable, 5 LUT levels and 5.91 to 7.85 ns. At 8d045d3 the
framer no longer sets ``rx_clk`` on seeds 1 and 2. The worst path there is
the reset fan-out into the receive FIFO's write enable (``rx_rst`` to
``wr_busy`` to the LUT RAM write enable, 2 LUT levels, 6.37 and 6.14 ns,
5.35 ns of it routing on seed 1). On seed 3 it is start to step_agrees, 3 LUT levels and 6.10 ns.
The ``tx_clk`` critical path is the transmit FIFO's read on every run, from
the Gray pointers through the read decision and the read address to the LUT
RAM and the output register, 4 or 5 LUT levels and the RAM, 5.32 to
6.30 ns. The ``tx_clk`` RTL is the same in both columns, so its spread is
placement alone. Routing is three quarters or more of every path.

The units alone used the following resources (``synth_ecp5 -nowidelut``).

=============  ======  ======  =====  ========
Unit           LUT4    CCU2C   FF     DPR16X4
=============  ======  ======  =====  ========
link_rx_phy    988     16      962    40
(0d41d17)      967     10      808    40
link_tx_phy    440     17      634    40
link_core      1,937   199     1,730  (4 DP16KD)
=============  ======  ======  =====  ========

link_core alone (flow/ooc.sh as ``make ooc`` runs it, 120 MHz, seed 1)
routed at 162.42 MHz. Its
critical path runs from the received flit through the CRC check and the
accept decision to the retrain request and the error-cycle counter reset,
7 LUT levels, 6.16 ns.

Latency
=======

The top-level ``latency`` test gives the same figures at 0d41d17 and at
8d045d3: 574.2, 562.4, 550.7 and 572.4 ns for head
lanes 0 to 3. ``latency_pair`` gives 940.9 ns in both (listed miss, K3).
The receive data path keeps its register count, because the new registers
lie beside it.

Register handshake check
========================

tb/check_handshake.v is bound into the top-level testbench. It was seen to
fail on three planted copies of the RTL, each run with ``RTL_DIR`` on the
``registers`` test under Icarus. The outcomes are given in the following
table.

==========================================================  ==============================
Planted fault                                               Result
==========================================================  ==============================
``reg_block`` toggles address bit 2 while the request is    69 handshake errors, test fails
high and the acknowledge is not yet seen
``core_regs`` takes the fields again while the acknowledge  "took the request fields
is high                                                     twice", test fails
``core_regs`` counts the read data up while the             "read data changed while the
acknowledge is held                                         answer is open", test fails
==========================================================  ==============================

A first read-data fault that reloaded the same counter snapshot while the
acknowledge was held was not caught, because the value did not change.

Not run or not checked
======================

* The whole design was not placed and routed at 8d045d3 for this record, so the
  routed ``rx_clk``, ``tx_clk`` and crossing figures (K20) are not known.
* Seeds 2 and 3 were run by hand, not through flow/run_ooc.sh.
* The transmit FIFO's read path (rd_gray to the read decision, the read
  address and the LUT RAM) was not changed.

Dual-clock FIFO paths
=====================

With the framer pipelined, both PHYs placed alone were limited by
async_fifo.v. In ``tx_clk`` the read decision ran from the Gray pointers
through the read address into the LUT RAM and the output register (5 LUT
levels and the RAM, 5.80 to 6.30 ns). In ``rx_clk`` the receive reset
reached the 40 RAM write enables through ``wr_busy`` (2 LUT levels, 6.14 and
6.37 ns, 5.35 ns of it routing on seed 1). This section covers the FIFO of
commit 60c1d1f.

Structure
---------

The changes to the FIFO are listed in the following table.

===============  ==========================================================
Part             Change
===============  ==========================================================
read side        The output register holds the oldest word with its own
                 valid flag, and the RAM read address (``fetch_address``)
                 is a register. The consumer sees a registered valid and
                 registered data. The register loads when the fetch pointer
                 differs from the synchronized write pointer and the
                 register is empty or being read.
read side,       The load decision comes from a register (``ahead_stored``)
``EMPTY_STAGE``  that compares the next fetch address with the synchronized
                 pointer one cycle early. The next fetch address is held in
                 registers of its own, binary and Gray. Used by
                 ``link_tx_phy`` only.
write side       A write stage registers the data, the slot address and the
                 store flag, and the RAM is written one cycle after the word
                 is accepted. The Gray pointer sent to the read half moves
                 at the same edge as that write.
write side       The store flag depends only on the offered word and full,
                 never on the domain reset or the handshake. A word that is
                 not accepted is written into the unpublished free slot and
                 leaves the pointer in place. Acceptance (``wr_ready``, the
                 pointer) keeps its reset term.
write side       The copy of the read pointer is held at zero only while the
                 read half is halted, not during the write reset alone, so
                 full stays exact for the store flag.
===============  ==========================================================

The Gray pointers, their two-flop synchronizers and the reset handshake are
unchanged. The interface keeps first-word fall-through, ``wr_ready``,
``wr_busy`` and ``rd_busy``. The read pointer counts words taken by the
consumer, so the word in the output register still counts in ``wr_level``
(and in ``TX_FILL``) and the capacity stays 16 words. Two things change. A
word written into an empty FIFO shows one write cycle and one read cycle
later than before (one more read cycle with ``EMPTY_STAGE``), and during the
write reset alone ``wr_level`` follows the read pointer instead of showing
the write count. ``link_core`` holds its level copy in reset then.
``link_tx_phy`` sets ``EMPTY_STAGE`` to 1. The transmit FIFO normally holds
about five flits, so its extra read cycle is not seen in the latency.

Placed alone
------------

Every run below is ``ooc_link_phy`` at 200 MHz as flow/run_ooc.sh builds it
(flow/ooc.sh for seed 1, nextpnr-ecp5 by hand with the same netlist,
constraints and options for seeds 2 and 3). The baseline was run again at
commit aabd485 and gave the figures of 8d045d3 above to the hundredth. The
three attempts were taken in turn, each on top of the one before. The routed
frequencies are given in the following table (seeds 1, 2 and 3).

=======================================  ======================  ======================  ======================
RTL                                      rx_clk (MHz)            tx_clk (MHz)            core_clk (MHz)
=======================================  ======================  ======================  ======================
aabd485 (before)                         157.04, 162.79, 163.99  158.78, 162.87, 172.53  111.04, 111.68, 112.49
output register, store without reset     173.58, 147.30, 172.32  213.40, 210.04, 223.46  115.07, 109.64, 137.27
attempt 1, write stage                   194.14, 193.99, 182.62  180.08, 192.12, 212.22  115.94, 118.46, 121.88
attempt 2, ``EMPTY_STAGE`` on tx_fifo    192.09, 173.31, 188.18  232.61, 201.05, 203.92  115.53, 110.16, 110.14
attempt 3, next fetch address held       175.28, 187.20, 186.05  238.44, 239.98, 223.11  104.25, 111.86, 113.35
=======================================  ======================  ======================  ======================

The output register alone raised ``tx_clk`` above 200 MHz on every seed,
although its critical path still lay in the FIFO, from the pointers through
the load decision to the enable of the valid flag (4 LUT levels, 4.47 to
4.76 ns). On seed 3 ``rx_clk`` was still limited by the FIFO, from the read
pointer copy through full to the write pointer enable (4 LUT levels,
5.80 ns). Attempt 1 added the write stage, after which no ``rx_clk`` critical
path lies in the FIFO. With the read side unchanged, ``tx_clk`` fell to
180.08 and 192.12 MHz on seeds 1 and 2, on the load decision into the output
enables (5 and 4 LUT levels, the enable net alone up to 1.50 ns). Attempt 2
moved the pointer compare of the transmit FIFO off the output enables and
left the adder of the next fetch address in front of the registered compare
(4 LUT levels and 2 carry cells, 4.30 to 4.97 ns). Attempt 3 removed that
adder, and no ``tx_clk`` critical path lies in the FIFO since. An earlier
netlist of attempt 3, which still carried an unused bit of the fetch
pointer, gave ``rx_clk`` 176.58, 193.69 and 166.58 MHz and ``tx_clk`` 245.58,
251.89 and 228.52 MHz, which shows how far placement alone moves these
figures.

The worst paths of attempt 3, which is the RTL of commit 60c1d1f, are given in
the following table.

====  =======================================================  =======================================================
Seed  rx_clk                                                   tx_clk
====  =======================================================  =======================================================
1     ``start`` to ``step_agrees``, 3 LUT levels, 5.70 ns,     ``phase`` to the gearbox column register,
      4.77 ns of it routing                                    3 LUT levels, 4.19 ns
2     ``start`` to ``flit_word``, 3 LUT levels, 5.34 ns,       ``phase`` to the gearbox column register,
      4.41 ns of it routing                                    3 LUT levels, 4.17 ns
3     lane summary adder (``group_leading`` to ``summary``),   ``tx_rst`` to the output IOLOGIC reset, no LUT,
      1 LUT and 5 carry cells, 5.38 ns                         4.48 ns
====  =======================================================  =======================================================

Counted in the synthesized netlist, the deepest ``rx_clk`` path into the
FIFO now ends at the write pointer enable (4 LUT levels into 10 flops), and
the RAM write enables come straight from the ``stage_store`` flop. The
deepest ``tx_clk`` path into the FIFO ends at ``ahead_stored`` (4 LUT levels
into one flop), and the output enables and the RAM read address are 2 LUT
levels and 0 levels deep. Before the change these were 3 levels into the 40
write enables and 5 levels and the RAM into the output register.

``rx_clk`` still misses 200 MHz, and the cause is the placement of the
received data. ``ooc_link_phy`` loops the receive FIFO's output straight
into the transmit FIFO, so both FIFOs' RAMs sit beside the transmit pins
(columns 89 to 98 on seed 2), and the 160-bit data path of the receive PHY
(``recent``, the completed-word select and ``flit_word``, columns 78 to 87)
is drawn after them. The framer's control (``start``, ``frame_state``,
columns 17 to 51) stays by the receive pins. The long route is then the
start decode that selects the completed word, 2.87 and 2.78 ns for one net
on seeds 1 and 2. To check this, the wrapper was copied into the build
folder with the loopback replaced by an exclusive-OR fold of the received
flits to the status pin and a 160-bit shift register feeding the transmit
FIFO. With the RTL of commit 60c1d1f that copy reached ``rx_clk`` 226.91,
216.40 and 221.53 MHz, ``tx_clk`` 242.95, 256.34 and 250.25 MHz and
``core_clk`` 133.85, 135.98 and 144.43 MHz on seeds 1 to 3, every clock
above its target. Its ``rx_clk`` critical path is the lane summary adder on
every seed (1 LUT and 4 or 5 carry cells, 4.41 to 4.62 ns). The copy is not
in the repository, and flow/ooc_link_phy.v is unchanged.

Resources
---------

The PHYs alone (``synth_ecp5 -nowidelut``) used the following resources
before and after the change. The write stages and the output registers add
about 190 flops per FIFO.

=============  ======  ======  =====  ========
Unit           LUT4    CCU2C   FF     DPR16X4
=============  ======  ======  =====  ========
link_rx_phy    996     19      1,152  40
(aabd485)      988     16      962    40
link_tx_phy    455     20      825    40
(aabd485)      440     17      634    40
=============  ======  ======  =====  ========

Latency
-------

The top-level ``latency`` test gives 590.8, 579.1, 584.1 and 589.1 ns for
head lanes 0 to 3, against 574.2, 562.4, 550.7 and 572.4 ns before, so the
margin to 600 ns falls from 25.8 to 9.2 ns. ``latency_pair`` gives 957.6 ns
(940.9 ns before, listed miss K3). The receive FIFO now takes one ``rx_clk``
cycle for its write stage and one ``core_clk`` cycle for its output
register. The increases of 16.6 to 33.4 ns are one or two flit times
(16.7 ns), because a result leaves only on a flit slot of the transmit
gearbox.

Unit testbench
--------------

tb/unit/tb_async_fifo.v runs two FIFOs of 160 bits side by side, one with
``EMPTY_STAGE`` 0 and one with 1, for 6 ms each. Each has its own write and
read clocks, whose half-periods drift between 1.5 and 9 ns at different
rates with 40 ps of jitter, so the ratio sweeps from about 1:6 to 6:1.
Writes and reads are offered at random in phases that fill the FIFO, run it
empty or keep it balanced, and words are also offered while the write half
is busy or full. Every 1.5 to 10.5 us a write reset, a read reset, a reset
request or both resets are applied in mid-traffic, each followed by a
full-rate burst.

Each word carries its number, its writer run (the words accepted between
two busy periods of the write half) and its index in that run, with a check
field. Every word read must be the next of its run. The first word after a
halt of the read half must be the first of a run that began after the halt,
so words lost at a reset are counted, and any other gap, repeat or stale
word fails. ``wr_level`` must lie between the words held and the words held
before the pops of the last three write periods, ``wr_ready`` must follow
it, and more than 16 words must never be held. ``rd_valid`` must not stay
low for longer than one write period and three read periods (four with the
empty stage) after a word was accepted, and the data must hold until the
word is taken. A run passes only if each reset kind occurred at least ten
times, full and empty were each seen for at least 1,000 cycles and at least
150,000 words were read. In the run of commit 60c1d1f the two FIFOs read
189,318 and 184,737 words, and resets dropped 7,845 and 7,928.

The check was seen to fail on planted faults, each a one-line change of a
copy of async_fifo.v in the build folder. The outcomes are given in the
following table.

==================================================  ==============================================
Planted fault                                       Result
==================================================  ==============================================
store flag ignores full                             words lost after a halt, test fails
load decision always from the empty stage           ``rd_valid`` low after a write, test fails
empty stage ignores the load of its own cycle       words lost and level outside bounds, fails
output valid not cleared by a reset                 ``rd_valid`` while busy, test fails
writes accepted during the write reset              ``wr_ready`` while ``wr_busy``, test fails
full one word early                                 ``wr_ready`` does not follow the level, fails
read half sees the pointer before the RAM write     order and level errors, test fails
output register overwritten before it is read       data changed before taken, test fails
read pointer copy zeroed in the write reset alone   not caught
==================================================  ==============================================

The last fault can only harm when a full FIFO whose oldest word has not
yet reached the output register meets a write reset, and the run does not
reach that state. The first fault was not caught until the full-rate burst
after each reset was added, because the output register normally holds the
word whose slot the writer would overwrite.

Not run or not checked
----------------------

* The whole design was not synthesized, placed or routed with this change,
  so the full-device ``rx_clk``, ``tx_clk`` and crossing figures (K15, K20)
  and the whole-design LUT and flop totals are not known.
* flow/run_ooc.sh was not run as a whole (the engine, bucket store and link
  core units were not placed again). Its ``ooc_link_phy`` step was run as
  flow/ooc.sh with the same pin file, and seeds 2 and 3 by hand.
* ``rx_clk`` misses 200 MHz in ``ooc_link_phy`` on every seed (175.28 to
  187.20 MHz), on receive PHY paths outside the FIFO.
* The crossing bounds of X1 and X3 were not measured. The data read by the
  output register has been in the RAM for at least two read periods when it
  is loaded.
* The read pointer copy zeroed during the write reset alone is a hazard that
  the unit testbench does not reach (above).
* ``make coverage``, ``make netlist-smoke`` and ``make rates`` were not run.
