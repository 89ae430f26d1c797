.. ============================================================================
.. link_timing.rst : link PHY logic levels and the two held crossings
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
