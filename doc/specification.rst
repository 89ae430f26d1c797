.. |TBD-run| replace:: *not yet run*

==================================
MPI Matching Offload Specification
==================================

.. sectnum::
   :suffix: .

Design
======

The image is the MPI matching offload of an HPC NIC board, built on an
LFE5U-85F-8 in the CABGA756 package. The NIC ASIC sends flits over an 18-pair
LVDS link into the left side of the device. The link layer checks each flit,
puts it in sequence and passes every operation to one of four match engines
by its engine number. An engine keeps the unexpected headers and the posted
receives of one process and answers every operation with exactly one result
(a drain also emits the entries it removes). The results of the four engines
are merged, sequenced and sent back over an identical 18-pair link on the
right side. The board controller reaches the registers, counters and
interrupts through a QSPI slave on the top banks.

The units and the path of a flit through them are listed in the following
table.

=====================  ===============  ==============================================
Unit                   Clock            Function
=====================  ===============  ==============================================
``link_rx_phy``        ``rx_clk``       LVDS input, IDDRX2F gearing, lane alignment,
                                        framing, flit FIFO into ``core_clk``
``link_core``          ``core_clk``     CRC check and generation, go-back-N, replay
                                        buffer, credits, dispatch, training
``engine`` (four)      ``core_clk``     operation queue, posted side, bucket side,
                                        stores, scrub
``result_merge``       ``core_clk``     merge of the four engines' results
``link_tx_phy``        ``tx_clk``       flit FIFO from ``core_clk``, gearbox,
                                        ODDRX2F output, forwarded clock
``qspi_slave``         ``reg_clk``      QSPI frames, register bus
``reg_block``          ``reg_clk``      identification, control, health, interrupts
``core_regs``          ``core_clk``     link and engine counters, injection control
``clock_reset``        all              PLLs, edge clocks, domain resets
=====================  ===============  ==============================================

The ports, flit formats, result codes, registers and the rules that bind the
ASIC are specified in the interface document. This document gives the sizes,
clocks, resets, budgets and the rules by which the engines and the link work.

Resources
=========

The resource plan by unit is given in the following table. LUT figures for
the units that the requirements list are the requirements' estimates. The
other LUT figures and the EBR counts are derived below, and flip-flop figures
are this plan's estimates. EBR counts are DP16KD sites of 18 Kb, used as
512 x 36 (PDPW16KD) or 2K x 9. The bucket head windows are given for the
default window depth of one entry.

=============================================  =====  ==========  =========  ========  =========
Unit                                           Count  LUTs each   FFs each   EBR each  EBR total
=============================================  =====  ==========  =========  ========  =========
Link PHY, deskew, CRC, go-back-N, replay       1      3,000       2,500      4         4
Dispatch and credits                           1      1,500       800        0         0
Operation queue (128 x 96)                     4      200         150        3         12
Posted store and search (4 lanes, 256 x 108)   4      2,500       1,200      12        48
Posted head window and waiting list            4      2,000       2,300      0         0
Bucket store, walk and relink (8 x 512 x 108)  4      4,000       1,500      24        96
Bucket head windows (8 x 1 entry)              4      970         960        0         0
Any-source compare and oldest tree             4      2,500       1,000      0         0
Handle RAM, free chains, scrub (4096 x 27)     4      800         300        6         24
Result queue, merge and counters               1      2,000       2,000      2         2
Register bus, QSPI, fallback, health           1      2,500       1,200      0         0
Total                                                 60,900      36,100               186
Device (LFE5U-85F)                                    83,640      83,640               208
Synthesized (commit 0d41d17)                          49,105      37,279               184
=============================================  =====  ==========  =========  ========  =========

EBR per engine
--------------

An engine uses 45 blocks. The eight bucket banks hold 512 entries of 108
bits each, which is three 512 x 36 blocks per bank (24). The four posted lanes
hold 256 entries of 108 bits, and a lane still needs three blocks for its
width, which leaves half of each lane unused (12). The handle RAM of 4,096 x 27 bits
takes three 2K x 9 blocks in width and two in depth (6). The operation queue
of 128 x 96 bits takes three 512 x 36 blocks (3). The replay buffer holds 512
result payloads of 109 bits with 8 check bits, which is four blocks, and the
result queue takes two. The total is 4 x 45 + 4 + 2 = 186 of 208 blocks, a
fill of 89%.

The requirements estimate 154 blocks (74%). The difference of 32 blocks has
four causes. Because the posted row carries its buffer handle and check bits,
the lanes take 12 blocks per engine instead of 8 (+16). The handle RAM holds
20-bit handles with a live flag and six check bits, which needs 6 blocks per
engine instead of 4 (+8). The 128-entry operation queue of each engine is
held in EBR, which the estimate does not count (+12). The link needs only the
replay buffer, 4 blocks instead of 8 (-4). No store is padded to reach these
figures.

The EBR sites lie in four rows of 52 blocks (tile rows 22, 46, 70 and 82).
The block RAM sites are fixed by flow/floorplan.py. Each engine takes one
quadrant, the left or right half of two rows (engines 0 and 2 in rows 22 and
46, engines 1 and 3 in rows 70 and 82), because rows 70 and 82 lie only 12
tiles apart and a band around each single row would leave those two engines
little room. The three blocks of each bucket bank, each posted lane, the
handle RAM and the operation queue sit side by side; the plan ``rows``,
which flow/pnr.sh uses by default, puts the eight bucket banks and two handle
blocks in the outer row and the rest in the inner row. The replay buffer
takes 4 of the 28 blocks left over, at the transmit side of engine 1's inner
row. Without fixed sites the placer spread the three blocks of one bank over a
row or over two rows (runs/full_pnr_floorplan.rst).

LUTs and flip-flops
-------------------

The LUT estimate is above the requirements' figure, and the largest new item
is the bucket head window (Match engine, Head windows). Its depth is the
``WINDOW_DEPTH`` parameter of ``bucket_unit``, one entry by default. An
entry of 100 bits (comm, src, tag, stamp, slot) costs 100 flip-flops and one masked 63-bit compare of
about 59 LUTs, with valid bits, order and the registered result on top. A
stand-alone synthesis of an eight-entry window compare and select (Yosys
synth_ecp5) gave about 970 LUTs. At the default depth of one the estimate
is scaled to an eighth, about 120 LUTs and 120 flip-flops per bucket, so
970 LUTs and 960 flip-flops per engine. Depths of four and two were built
first and did not finish routing on the device within a run (K15). At a
depth of eight the engines alone would add about 27,200 LUTs, and the total
of about 88,100 LUTs would exceed the device. The posted window (8 entries of 84 bits) and the waiting list (16
headers of about 100 bits with their order tags and reserved slots) add 24
compares and about 2,300 flip-flops per engine.

The total of about 60,900 LUTs is 73% of the device and 26% above the
requirements' 48,200. Two measures are held in reserve. A window can return
only the slot and stamp of its first match and let the match fields be read
from the bank afterwards, which removes most of its select. The any-source
compare can run over two cycles on shared compares, which removes about
1,900 LUTs per engine. The figures reached by synthesis and placement are
entered in the table above, and the gap to the plan is a known issue
(Known issues).

Clocks
======

The clocks are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 30

   * - Clock
     - MHz
     - Source
     - Used by
   * - ``osc_clk``
     - 25
     - board oscillator on pin A18 (PCLKT1_0, bank 1), primary clock network
     - both PLLs, power-on count, lock monitors
   * - ``rx_eclk``
     - 300
     - forwarded link clock on pin R7 (PCLKT6_0, bank 6), ECLKSYNCB
     - IDDRX2F
   * - ``rx_clk``
     - 150
     - CLKDIVF /2 of ``rx_eclk``
     - ``link_rx_phy``
   * - ``tx_eclk``
     - 300
     - PLL_TX CLKOP, right-side ECLKBRIDGECS, ECLKSYNCB
     - ODDRX2F data and frame in banks 2 and 3
   * - ``tx_eclk90``
     - 300, 90°
     - PLL_TX CLKOS, ECLKSYNCB
     - ODDRX2F forwarded clock in bank 3
   * - ``tx_clk``
     - 150
     - CLKDIVF /2 of ``tx_eclk``
     - ``link_tx_phy``
   * - ``core_clk``
     - 90
     - PLL_CORE CLKOP
     - link layer, engines, merge, counters
   * - ``reg_clk``
     - 50
     - PLL_CORE CLKOS
     - QSPI slave, registers, health

PLL settings
------------

The PLL settings are given in the following table. Each output is the VCO
divided by an integer, with feedback from CLKOP. CLKOP is 25 MHz x CLKFB_DIV /
CLKI_DIV, and the VCO runs at CLKOP x CLKOP_DIV.

==========  ========  =========  ==========  =============  =========  ======================================
PLL         CLKI_DIV  PFD (MHz)  CLKFB_DIV   VCO (MHz)      Output     Divider and phase
==========  ========  =========  ==========  =============  =========  ======================================
PLL_TX      1         25         12          600            CLKOP      CLKOP_DIV 2, 300 MHz
PLL_TX      1         25         12          600            CLKOS      CLKOS_DIV 2, FPHASE 4, 300 MHz at 90°
PLL_CORE    5         5          18          450            CLKOP      CLKOP_DIV 5, 90 MHz
PLL_CORE    5         5          18          450            CLKOS      CLKOS_DIV 9, 50 MHz
==========  ========  =========  ==========  =============  =========  ======================================

The ECP5 PLL allows a VCO of 400 to 800 MHz and a PFD of 3.125 to 400 MHz.
Both PLLs lie inside these ranges. The 90° phase of ``tx_eclk90`` is half a
VCO period (833 ps), which is four FPHASE steps of one eighth of the 1.667 ns
VCO period. A PLL lock is trusted after 64 clean ``osc_clk`` cycles and
dropped on the first low sample, because LOCK can chatter while the loop
settles.

Two PLLs
--------

The requirements' clock sentence asks for one PLL on the 25 MHz oscillator to
give the 150 MHz transmit clock and the core and register clocks. The 150 MHz
transmit domain must be the CLKDIVF output of a 300 MHz edge clock, because
ODDRX2F takes its slow clock from the edge clock divider, so the PLL must
give 300 MHz. One VCO giving 300, 90 and 50 MHz must be a common multiple of
the three, and the least common multiple is 900 MHz, above the 800 MHz limit.
The external figures (25 MHz oscillator, 600 Mb/s a pair, 150, 90 and 50 MHz)
are kept, and a second PLL is used. The device has four.

Edge clocks
-----------

The transmit pairs span banks 2 and 3, and an ECLKSYNCB reaches only its own
bank by dedicated routing. PLL_TX CLKOP therefore enters the right-side
ECLKBRIDGECS, which feeds the edge clock of both banks, and the ECLKSYNCB of
``tx_eclk`` follows the bridge. The second bridge input is left open, because
a tied constant has no dedicated route to it. nextpnr hands out the right-side
edge clocks in the order in which it visits the IOLOGIC cells. The ODDRX2F of
the forwarded clock is named ``serial_clock`` so that it sorts after the data
and frame instances, and ``tx_eclk`` then takes ECLK0 in both banks and
``tx_eclk90`` takes ECLK1 in bank 3. With the earlier name (``clock_out``)
nextpnr gave ECLK0 of bank 3 to ``tx_eclk90`` and stopped.

At start-up ``tx_clk`` leaves its CLKDIVF reset while both transmit edge
clocks are stopped (ECLKSYNCB STOP), so ``tx_clk`` and the ODDRX2F phase
start on the same edge clock cycle.

Divided clocks
--------------

The 150 MHz domains are the CLKDIVF outputs of their edge clocks, so
``rx_clk`` and ``rx_eclk`` (and ``tx_clk`` and ``tx_eclk``) are related and
their paths are timed as one clock family. Every unit on a divided clock takes
that divided clock as a port at its boundary. The gearing and the edge clock
paths themselves are not timed by nextpnr (Known issues).

Clock crossings
===============

All crossings are between unrelated clocks. nextpnr does not time paths
between unrelated clocks, so each crossing has a bound of its own on its
routed delay, derived below, and the routed figures are taken from the
routed design by the method of Hold and crossing analysis.

The FIFO's write stage writes the RAM and moves the Gray write pointer on
the same edge. The output register loads a word only after the synchronized
pointer shows it, so the word has been in the RAM for at least two
read-clock periods when it is read. A word written into an empty FIFO
reaches the reader one write cycle and one read cycle later than the pointer
crossing alone would give, and the transmit FIFO (``EMPTY_STAGE``) adds one
more read cycle.

Every path that starts at a register of one clock, at an input pin or at a
PLL lock output and ends at a register of another clock is a crossing path.
flow/crossings.tsv assigns each path to a row by the name of the capturing
register and gives the row's kind, bound and derivation. The check fails on a
crossing path that no row lists, on a crossing that no routed path reaches, on
a figure above its bound, and on the first flop of a synchronizer (kinds gray
and sync) that more than one launching register feeds through logic, because
such a flop can sample a glitch.

Crossing bounds
---------------

The bounds are derived in the following table. T\ :sub:`src` and
T\ :sub:`dst` are the periods of the launching and capturing clocks. A figure
is the routed data path from the launching clock pin (clock-to-out, cells and
wires) plus the setup time of the capturing input, except for gray, whose
figure is the skew between the bits of one pointer at their first flops,
clock arrivals included.

.. list-table::
   :header-rows: 1
   :widths: 16 8 18 58

   * - Derivation
     - Kind
     - Bound
     - Reason
   * - gray-skew
     - gray
     - min(T\ :sub:`src`, T\ :sub:`dst`)
     - A Gray pointer changes one bit per source edge. While the bits of
       successive values arrive less than one source period apart, and less
       than one destination period apart, a destination sample sees either
       the old or the new value and never a mix of two changes.
   * - fifo-word
     - held
     - T\ :sub:`dst`
     - The word is written at the source edge that moves the pointer. The
       pointer reaches the first synchronizer flop no earlier than that edge,
       and the output register loads the word at the next destination edge
       after the second flop shows it, at least one destination period later.
   * - handshake-fields
     - held
     - 2 T\ :sub:`dst`
     - The register handshake sets its fields one source cycle before the
       request (or the read data on the acknowledge edge). The request passes
       two flops and the fields are used at the following destination edge,
       at least two destination periods after the request reaches the first
       flop.
   * - lane-offsets
     - held
     - 2 T\ :sub:`dst`
     - The lane summary register loads the offsets only while the aligned
       flag is seen after its two flops, and the offsets are fixed before the
       flag rises, so the same count as handshake-fields holds. The
       summary is an ``rx_clk`` register (below).
   * - sync-level
     - sync
     - T\ :sub:`dst`
     - The first flop of a two-flop synchronizer. The bound keeps the wire
       within one destination cycle, so each synchronizer delays by at most
       three destination edges, the figure that the handshake, the FIFO
       resets and the retrain and status paths count on.
   * - reset-assert
     - reset
     - T\ :sub:`dst`
     - The asynchronous assertion of a domain reset reaches every flop of
       the reset chain within one destination cycle. Release is synchronous
       through the chain. Several requests of one source domain may be
       combined in logic here, because an OR of registered requests can only
       glitch towards release, which the chain synchronizes again.
   * - qspi-input
     - sync
     - 2 ns
     - Input buffer and route to the first flop, as the QSPI timing budget
       of the interface document allows.
   * - qspi-output
     - output
     - 5 ns
     - Output register to the pin, buffer included, as the QSPI timing
       budget allows.

Crossing list
-------------

The crossings are listed in the following table. The endpoints of each
crossing are the rows of flow/crossings.tsv that carry its number. The routed figure is the largest over the crossing's rows on
the four routed seeds of the netlist of commit 8d045d3
(runs/full_pnr_signoff.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 11 11 22 22 8 12 8

   * - No.
     - From
     - To
     - Signals
     - Synchronizer
     - Bound (ns)
     - Derivation
     - Routed (ns)
   * - X1
     - ``rx_clk``
     - ``core_clk``
     - received flit words, write pointer, FIFO reset handshake
     - ``async_fifo``, Gray pointer, two flops, distributed RAM
     - 6.67, 11.11
     - gray-skew, fifo-word, sync-level
     - 2.05
   * - X2
     - ``core_clk``
     - ``rx_clk``
     - read pointer of X1, FIFO halt
     - ``async_fifo``, Gray pointer, two flops
     - 6.67
     - gray-skew, sync-level
     - 1.11
   * - X3
     - ``core_clk``
     - ``tx_clk``
     - sent flit words, write pointer, FIFO reset handshake
     - ``async_fifo``, Gray pointer, two flops, distributed RAM
     - 6.67
     - gray-skew, fifo-word, sync-level
     - 5.49
   * - X4
     - ``tx_clk``
     - ``core_clk``
     - read pointer of X3, FIFO halt
     - ``async_fifo``, Gray pointer, two flops
     - 6.67, 11.11
     - gray-skew, sync-level
     - 0.97
   * - X5
     - ``reg_clk``
     - ``core_clk``
     - register request, address, write data
     - request level, two flops, fields held and copied once
     - 11.11, 22.22
     - sync-level, handshake-fields
     - 1.54
   * - X6
     - ``core_clk``
     - ``reg_clk``
     - acknowledge, read data
     - acknowledge level, two flops, data held
     - 20.00, 40.00
     - sync-level, handshake-fields
     - 2.67
   * - X7
     - ``core_clk``
     - ``reg_clk``
     - link active, link fatal, core in reset, interrupt events
     - ``sync_bit`` on levels, toggles for events
     - 20.00
     - sync-level
     - 1.81
   * - X8
     - ``reg_clk``
     - ``rx_clk``
     - DELAYF value (CONTROL[12:8])
     - two flops per bit, used only when the lane delays are loaded
     - 6.67
     - sync-level
     - 1.20
   * - X9
     - ``rx_clk``
     - ``core_clk``
     - activity toggle, aligned flag, lane summary
     - ``sync_bit``, summary register read only while aligned is seen
     - 11.11, 22.22
     - sync-level, lane-offsets
     - 2.08
   * - X10
     - ``core_clk``
     - ``rx_clk``
     - receive reset request
     - reset synchronizer of ``rx_clk``
     - 6.67
     - reset-assert
     - 3.21
   * - X11
     - ``reg_clk``
     - ``core_clk``
     - soft core reset, register reset, retrain request
     - reset synchronizer of ``core_clk`` (reset), toggle and two flops
       (retrain)
     - 11.11
     - reset-assert, sync-level
     - 3.06
   * - X12
     - pins
     - ``reg_clk``
     - ``qspi_sck``, ``qspi_cs_n``, ``qspi_io``
     - two flops each
     - 2.00, 5.00 (outputs)
     - qspi-input, qspi-output
     - 6.25
   * - X13
     - pin
     - ``core_clk``, ``reg_clk``
     - ``asic_reset_n``
     - two flops
     - 11.11, 20.00
     - sync-level
     - 6.58
   * - X14
     - pin, PLL lock, ``osc_clk``
     - every domain
     - ``board_reset_n``, PLL LOCK, domain resets
     - reset synchronizer per domain, asserted asynchronously
     - period of the domain
     - reset-assert, sync-level
     - 8.36
   * - X15
     - ``rx_clk``
     - ``reg_clk``
     - ``rx_clk`` / 16 (receive clock monitor)
     - three flops
     - 20.00
     - sync-level
     - 1.00
   * - X16
     - ``osc_clk``
     - ``reg_clk``
     - PLL locks after the lock filter
     - two flops
     - 20.00
     - sync-level
     - 2.71

Status levels (link active, link fatal, core in reset, PLL locks) cross
through two flops. Interrupt events (fallback or fence entered, link
retrained, link fatal, ECC error corrected) cross as toggles, which carry one
event per two ``reg_clk`` periods. Several events of one kind closer together
than that set the same sticky status bit once, which is all the status needs.
The toggles carry no reset, so a reset of either domain never looks like an
event. Counters cross only inside the register handshake (X5 and X6), as a
snapshot taken in ``core_clk`` when the request arrives.

The register handshake holds its fields on both sides. ``reg_block`` loads
the write flag, address and write data before it raises the request, and
changes them only after the request has been withdrawn. ``core_regs`` copies
them into ``core_clk`` flops in the first cycle in which it sees the request
and serves the access from the copy one cycle later, so the address decode
and the counter multiplexer are ``core_clk`` paths. The read data is loaded
together with the acknowledge and held until the next access or a reset of
``reg_clk``. The testbench module tb/check_handshake.v checks both
directions in every top-level test, under Verilator and Icarus. The request fields must not
change from the edge that raises the request until the request falls after
the acknowledge (or, for a request withdrawn by a reset, until ``core_clk``
no longer sees it), and the copy must be taken exactly once inside that
window. The read data is checked in the same way from the rise of the
acknowledge until ``reg_clk`` has taken it. A violation fails the test.

The lane summary of X9 is an 8-bit register in ``rx_clk`` (leading and
lagging lane counts, each saturated at 15), counted from the lane offsets in
two register stages. It is loaded only between the end of the lane
measurement and the rise of aligned, which comes three flits (at least five
``rx_clk`` cycles) later, so it has settled at least two cycles before
aligned rises. It is then held until the next measurement ends, which takes
at least 16 flits (267 ns) after aligned falls, while ``core_clk`` stops
sampling it within three of its cycles (33 ns). ``link_core`` loads it only
while the synchronized aligned flag is set, so every sample sees a static
register.

Hold and crossing analysis
==========================

nextpnr 0.11 prints no hold analysis for the ECP5 and reports only the worst
path of each clock pair, so hold slack and crossing delays are taken from the
routed design by flow/routed_delays.py. flow/pnr.sh runs it after routing in
a further nextpnr run (``--json routed.json --no-pack --no-place --no-route
--run``), which writes routed_delays.json beside the run. Both
flow/check_hold.py and flow/check_timing.py judge that file.

Every checked input is walked back through LUTs, carry cells and the write
port cells of distributed RAM to the registers, RAM outputs, input pins and
PLL lock outputs that launch it. The checked inputs are the flip-flop inputs
(DI, M, CE, LSR), the write data, address and enable of distributed RAM, the
block RAM inputs and the slow-clock inputs of the IOLOGIC gearboxes (TXDATA,
LSR). The routed delay of a wire is the sum of nextpnr's delays of the pips
bound on the route from the driver to that sink, fastest for hold and slowest
for crossings, because nextpnr keeps the ECP5 wire delay in its pips. Cell
delays, clock-to-out and hold times come from the Trellis timing database of
speed grade 8, read when the check runs. A cell is taken at the fastest or
slowest arc of its type, and the hold time at the largest of its three
values. The figures in force are given in the following table.

=======================================  ==============  ==============
Figure (speed grade 8)                   Fastest (ns)    Slowest (ns)
=======================================  ==============  ==============
LUT input to output                      0.153           0.306
Carry cell, A to D input to output       0.144           0.500
Carry cell, carry input to output        0.050           0.349
Distributed RAM read address to output   0.153           0.180
Distributed RAM write clock to output    0.706           0.717
Flip-flop clock to output                0.328           0.395
Hold time, flip-flop DI and M                            0.232
Hold time, flip-flop CE                                  0.116
Hold time, distributed RAM WD and WAD                    0.224, 0.278
=======================================  ==============  ==============

The hold slack of a path is the launching clock's earliest arrival, plus the
fastest clock-to-out, cells and wires, less the capturing clock's latest
arrival and the hold time. A clock arrival is found by walking the routed
clock net from the pin back through the global buffers (DCCA), edge clock
buffers and any LUT to its root (PLL output, CLKDIVF output or pin), so the
skew between launch and capture on one global clock is part of every slack.
Taken this way, early launch against late capture also takes the shared
part of both clock paths at two different delays. An endpoint that fails is
therefore walked
again launch by launch, and the difference between the slowest and fastest
delay of the shared clock path is credited back, because one edge cannot be
early and late on the same wire. A path whose launch and capture clocks share
a root and an edge is a hold path, and one between different roots is a
crossing path (Clock crossings).

The check covers every register-to-register path within one clock, block
and distributed RAM included. It does not cover the following, which are
listed in routed_delays.json under ``not_covered`` with their counts:

* IOLOGIC inputs on the edge clocks and the DELAYF controls (the IDDRX2F and
  ODDRX2F gearing, K10).
* Paths through the ODDRX2F output to the pin.
* Paths between opposite edges of one clock, which have half a period of
  margin. The design has none.
* IOLOGIC slow-clock inputs without a Trellis hold figure (LSR of the
  gearboxes), which are taken at zero.
* The control inputs of the PLLs and clock cells (PLL reset, ECLKSYNCB
  STOP, CLKDIVF reset), which are asynchronous.

The global clock spine, from the DCCA to the branch wire of each tile, is
bound by nextpnr without pips, and neither nextpnr nor the Trellis database
holds a delay for it. Its delay therefore counts as equal for every sink of
a global clock, and the skew that the check sees on one global clock is that
of the branch and tile pips alone. The skew along the spine is not bounded
by this check. The DCCA has no Trellis figure either and counts as zero,
which is exact when launch and capture pass the same buffer. No derate is
applied beyond the spread of the Trellis values. Output paths are reported from the launching
register to the pad, output buffer included, and judged only where an
interface budget gives a bound (X12). The check fails when routed_delays.json
is missing, was made from an unrouted design, records an extraction error
(a sink that its route does not reach, an unknown cell on a path, a
combinational loop) or holds no hold path for one of the four logic clocks.

``make pnr-selftest`` runs the flow on a small design
(tests/cases/flow_two_clock.v: four clocks from two PLLs, a dual-clock FIFO
and a two-flop synchronizer) on four seeds and expects the checks to fail on
its faulty variants and on damaged results. The variants are a flop captured
by a clock passed through four LUTs (hold), an ``rx_clk`` register sampled
in ``core_clk`` without a synchronizer, a synchronizer fed by two registers
through logic, and a ``core_clk`` path too long for 90 MHz. The damaged
results are a report without its critical paths, delays without their hold
section or missing, a log without the end of routing or with an unparsed
clock line, a missing exit status, delays of an unrouted design, a command
with ``--timing-allow-fail``, a crossing bound cut to 0.1 ns and a listed
crossing that no path reaches.

Resets
======

Each clock domain has its own reset, asserted asynchronously by its sources
and released synchronously to its clock 16 cycles after they end. Every
dual-clock FIFO and the register handshake are reset as a whole when either of
their domains is reset, because clearing one Gray pointer alone gives the
other side a false count. No port accepts a transfer while the logic behind it
is in reset. A soft core reset (CONTROL[0]) and a QSPI reset frame are
``reg_clk`` pulses, stretched to 64 and 16 ``reg_clk`` cycles so that every
neighbour sees the reset that follows. The longer soft reset (1.28 us)
outlasts the address phase of a QSPI frame, so a register access can be
placed across its end.

The effect of a reset of each domain alone is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 38

   * - Domain
     - Sources
     - Cleared
     - Kept, and behaviour at the ports
   * - ``rx_clk``
     - power-on, the link's receive reset request (link state 0, held at
       least 64 ``core_clk`` cycles and while the ASIC reset monitor is
       asserted), a core reset
     - gearing, lane delays, lane alignment, framing, flit FIFO X1
     - sequence state, replay buffer, queues and stores. Flits in the FIFO
       were never accepted, so the ASIC replays them.
   * - ``tx_clk``
     - power-on, PLL_TX unlock
     - gearbox, flit FIFO X3
     - replay buffer and sequence state. The link stays active. The outputs
       send filler flits with a bad CRC until the FIFO refills, the ASIC
       answers with NAK, and the lost results are replayed because they were
       never acknowledged.
   * - ``core_clk``
     - power-on, PLL_CORE unlock, soft reset (CONTROL[0])
     - link layer (sequence numbers to 0, replay buffer empty), queues,
       stores, counters, FIFOs X1 and X3, register handshake, and the
       ``rx_clk`` domain through the receive reset request
     - nothing. Engines hold ``op_ready`` low until their stores are
       initialised. Core register accesses are answered busy. The link
       trains again, and INT_STATUS[10] is set when the reset ends.
   * - ``reg_clk``
     - power-on, PLL_CORE unlock, QSPI reset frame (command byte 0x99 alone)
     - QSPI slave, register bank, interrupt status and enables, register
       handshake
     - engines and link run on. ``qspi_io`` is released, ``irq_n`` is high
       and ``status`` is 0. CONTROL returns to 0, and a DELAYF value of 0
       takes effect at the next receive reset.

A core reset loses all matching state, and the host must treat it as a
restart of the offload. Both sides restart their sequence numbers at 0, and the
operations and results in flight are lost. This is the only event that
restarts the sequence spaces (Link, Training).

A register access in the first cycle after a reset ends is handled as
follows. After a ``reg_clk`` reset, the QSPI slave accepts the first frame
whose CS_N falls after the release. A frame begun while ``reg_clk`` is in
reset is ignored until CS_N rises. After a ``core_clk`` reset, a core register
access is answered busy until the release has passed the synchronizer into
``reg_clk`` (up to three ``reg_clk`` cycles), and served normally after that.
ACCESS_STATUS shows which of the two happened, and it changes only on
core-register accesses. An access is never performed twice and never lost
without a busy answer.

Pins and banks
==============

The pins are chosen by flow/pinout.py from the Trellis I/O database of the
LFE5U-85F in CABGA756, and the script writes constraints/mpo_top.lpf. The LPF
is generated and is changed only by changing the script's rules. The bank plan
is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 54 22

   * - Bank
     - Side
     - VCCIO
     - Signals
     - Pads used
   * - 6
     - left
     - 2.5 V
     - receive data lanes 0 to 15, frame, forwarded clock on R7 (PCLKT6_0)
     - 18 of 32 pairs, A/B and C/D
   * - 7
     - left
     - 2.5 V
     - none (spare receive pairs)
     - 0 of 24 pairs
   * - 3
     - right
     - 2.5 V
     - transmit data lanes 2 to 15, frame, forwarded clock
     - 16 of 16 A/B pairs
   * - 2
     - right
     - 2.5 V
     - transmit data lanes 0 and 1
     - 2 of 12 A/B pairs
   * - 1
     - top
     - 3.3 V
     - oscillator on A18 (PCLKT1_0), QSPI, ``irq_n``
     - 8 of 48
   * - 0
     - top
     - 3.3 V
     - none
     - 0 of 56
   * - 4
     - bottom
     - 3.3 V
     - ``board_reset_n``, ``asic_reset_n``, ``status[3:0]``
     - 6 of 24

The receive pairs take PCLKT6_0 for the forwarded clock and then the true pads
of bank 6 nearest to it, so A/B and C/D pairs are mixed. Every receive lane
is then on the one edge clock of bank 6. IDDRX2F with X2 gearing was placed
and routed on the C/D pairs. Every LVDS input has the on-chip 100 ohm
termination (DIFFRESISTOR=100). True LVDS drivers exist only on A/B pairs, and
bank 3 has 16 of them, so the 18 transmit pairs fill bank 3 and take the two
pads of bank 2 nearest to it. The forwarded transmit clock and the frame sit
in the middle of the transmit group. The oscillator is on PCLKT1_0, whose pad
enters the primary clock network through its own path, and both PLLs take
CLKI from that network. On the GPLL input of the upper right PLL it reached
PLL_CORE only through about 90 rows of general routing, because the
oscillator also clocks the power-on and lock logic. Bank 8 holds the
configuration pins and is not used.

The pin groups and the result of placing and routing them are given in the
following table. Every pin and the complement pin of every LVDS pair are
listed in the interface document (Ports).

.. list-table::
   :header-rows: 1
   :widths: 14 8 36 14 28

   * - Signal group
     - Bank
     - Pins
     - Standard
     - Place and route result
   * - receive
     - 6
     - clock R7, frame R4, data T4 to AB5
     - LVDS, 100 ohm
     - routed with placeholder units behind the I/O, and in the full design
       (commits 0d41d17 and 8d045d3)
   * - transmit
     - 3, 2
     - clock T32, frame R32, data N30 to AB32
     - LVDS
     - routed with placeholder units behind the I/O, and in the full design
       (commits 0d41d17 and 8d045d3)
   * - oscillator
     - 1
     - A18
     - LVCMOS33
     - routed in the full design (commits 0d41d17 and 8d045d3)
   * - QSPI, ``irq_n``
     - 1
     - A19, B19, C19 to F19, A20
     - LVCMOS33
     - routed in the full design (commits 0d41d17 and 8d045d3)
   * - resets, status
     - 4
     - AM28, AM29, AL28, AK28, AK32, AJ32
     - LVCMOS33
     - routed in the full design (commits 0d41d17 and 8d045d3)

Link
====

Flit
----

A flit has 160 bits and takes 10 bit times on 16 data lanes. Bit time k
(0 first on the wire) carries flit[16(9-k)+15 : 16(9-k)], and lane l carries
bit 16(9-k)+l. The frame lane is 1 in bit time 0 and 0 in bit times 1 to 9.
Flits follow each other with no gap, and idle flits fill the link when there
is nothing to send. The fields are given in the interface document (Flits).
TS1 is a fixed pattern with every lane 1 in bit time 0 and 0 in bit times 1
to 9, so each lane shows its own offset to the frame lane.

Go-back-N
---------

The receiver accepts a data flit when its CRC is good and its seq equals the
expected number, and then advances the expected number mod 1024. A flit with
a bad CRC is ignored entirely, including its ack, nak and credit fields. The
control fields of every flit with a good CRC are used, whatever its kind and
seq. A good data flit with the wrong seq, or a flit with a bad CRC, puts the
receiver in the error state, in which every outgoing flit carries nak = 1
until the expected flit is accepted. One entry into the error state is a NAK
episode (LINK_NAKS).

The transmitter keeps every unacknowledged data flit, up to 512, in the replay
buffer. A good incoming flit with ack A releases every flit before A. A good
incoming flit with nak = 1 rewinds the send pointer to A once for each 0-to-1
edge of the received nak flag. A replay timer rewinds to the oldest
unacknowledged flit when the ack has not moved for 2,048 ``core_clk`` cycles
(22.8 us) with flits outstanding.

The replay buffer of 512 flits covers 8.5 us of results at 60 million flits
per second, which is far more than the round trip of an acknowledgment. The
limit of 512 unacknowledged flits is half the sequence space, which keeps
serial comparison mod 1024 unambiguous. Replay words carry SEC-DED. A word
that fails its check is sent with an inverted CRC, so the ASIC drops it, and
the link stops as fatal.

Credits
-------

Operation credits are kept per engine to avoid a slow engine stopping the
others. The ASIC may send an operation for engine e while sent_e - freed_e
(mod 1024) is below 128, the depth of the engine's operation queue. The FPGA
reports freed_e as a cumulative count mod 1024 and rotates credit_sel over 0,
1, 2 and 3 in every flit that it sends except TS1, idle flits included. Every
count is therefore refreshed every four flits (67 ns). A lost or corrupted
flit loses no credit, because the next count for that engine carries the whole
total. An operation that arrives for a full queue is not accepted. It is
treated as lost (NAK and replay) and counted in LINK_CREDIT_VIOL.

Results are limited by the ASIC through credit_count, which is a result
sequence limit. The FPGA sends a new result with sequence s only while s is
before the limit, that is (limit - s) mod 1024 lies in [1, 512), and while
fewer than 512 results are unacknowledged. A limit, unlike a grant of
credits, is not lost with a flit.

Training
--------

The FPGA starts training when any of the following happens while the link is
active: ``rx_clk`` activity is lost for 1 us, the ASIC reset monitor is
asserted, the stuck count reaches 16, TS1 is received, receive alignment is
lost, or CONTROL[1] is written. Loss of alignment retrains because only TS1
can restore it. The stuck count rises once for every NAK episode and once for
every 2,048 cycles spent in the error state, and it is cleared when the
expected flit is accepted. A single long episode, which the episode count
alone would never end, therefore retrains after about 16 x 22.8 us = 365 us.

Training runs through the link states given in the following table. The
state is read in LINK_STATE[2:0].

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Code
     - State
     - Behaviour
   * - 0
     - reset
     - The receive domain is held in reset for at least 64 ``core_clk``
       cycles, and for as long as the ASIC reset monitor is asserted. TS1 is
       sent.
   * - 1
     - TS1
     - TS1 is sent until at least 32 TS1 have been sent since the link entered
       state 0 or came back from state 2, and the receiver is aligned and
       hears TS1 or a good TS2.
   * - 2
     - TS2
     - TS2 is sent until a good TS2 has been received and at least 8 have been
       sent. The send pointer is then set to the ack of the last TS2
       received, and the link goes active. A good idle or data flit ends the
       state at once with its own ack (L3). An unbroken run of 64 TS1 returns
       the link to state 1 (L2). If the ack lies outside the replay window,
       the link is fatal.
   * - 3
     - active
     - Normal operation.
   * - 4
     - fatal
     - Idle flits only, no operation accepted, until a core reset
       (HEALTH[6], INT_STATUS[9]).

In states 1 and 2 a loss of the receive clock, the ASIC reset monitor or
1,048,576 cycles (11.6 ms) without completing training return the link to
state 0. The receive clock monitor is held at zero in state 0, so it gives the
forwarded clock 1 us to show itself after the receive domain leaves reset.
With rules L2 and L3 applied, the time-out is only a last resort. A training
in which every TS2 of one side or every TS1 toward one side is lost must end
within 100 us (``link_early``) and 150 us (``link_ts1``) in the top-level
tests (Protocol rules).

Sequence numbers, the replay buffer, the engine queues and the stores are
kept through training, including training after an ASIC reset. The plan
restarted both sequence spaces with a new reset epoch after an ASIC reset.
That is replaced, because it could duplicate or lose flits. A result that the
ASIC accepted and passed to the host just before its reset, while its
acknowledgment was still on the way, would be replayed under a new number
that the ASIC could not recognise, so the host would complete that match
twice. In the other direction, an operation that the FPGA accepted but whose
acknowledgment was lost could not be told apart from one that never arrived,
so it would be sent twice or not at all. With kept numbers, the ack in each
TS2 tells the far side exactly where to resume.

The top-level tests ``retrain_bits`` and ``retrain_skew`` stop the forwarded
clock for 5 us and then reset the ASIC for 2 us, both in mid-traffic, and
change the lane skews each time, with eight lanes one bit early and eight one
bit late first and a mixed pattern after the reset. They read the lane
summary and the list counts of every engine, and at the end every stored
header and posted receive is matched, with every result checked against the
reference model.

Protocol rules
--------------

The following rules were fixed when the link was modelled (Model checking).
Both sides handle every flit kind in every state as given in the following
table. Anything else is a model error.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 26 18

   * - State
     - TS1
     - TS2
     - Idle or data
     - Bad CRC
   * - active
     - start training
     - ack and credit fields used
     - normal handling
     - error state
   * - TS1
     - aligned, to TS2
     - discarded
     - discarded
     - discarded
   * - TS2
     - back to TS1
     - ack kept, TS2 seen
     - go active at its ack
     - discarded

The further rules are given in the following table, with what the FPGA as
built does. The rules that bind the ASIC are repeated in the interface
document (Link rules for the ASIC).

.. list-table::
   :header-rows: 1
   :widths: 6 56 38

   * - Rule
     - Statement
     - FPGA as built
   * - L1
     - A new result s may be sent while (limit - s) mod 1024 lies in [1, 512).
       A limit granted 512 or more ahead of the next new result reads as
       behind and stops the result stream for good, so the ASIC must keep the
       limit fewer than 512 ahead.
     - as stated
   * - L2
     - A side in TS2 that receives TS1 returns to TS1 and sends TS1 again.
       Otherwise a side that moved on after its partner's first TS1 can leave
       the partner waiting for a TS1 that never comes.
     - applied after an unbroken run of 64 TS1 (``TS1_RETURN``). The link
       then sends at least 32 TS1 (``TS1_MINIMUM``) before it leaves state 1
       again. It leaves state 1 on a good TS2 as well as on TS1.
   * - L3
     - A good idle or data flit received in TS2 ends training at once. Its ack
       is the rewind point, and the flit is then handled as in the active
       state. The minimum of eight TS2 is a margin, not needed for
       correctness.
     - as stated. A flit whose ack lies outside the replay window makes
       the link fatal, as a TS2 ack does.
   * - L4
     - Entering training clears the receive error state and the remembered
       nak flag. The send pointer is set only from the partner's ack at the
       end of training, which must lie between the oldest unacknowledged and
       the next new flit, or the link is fatal.
     - the error state and the nak flag are cleared when the link goes
       active, which has the same effect because only TS1 and TS2 are sent
       in training
   * - L5
     - An ack releases every flit before it. A send pointer left behind the
       new oldest flit moves up to it.
     - as stated
   * - L6
     - Because nak rewinds once per rising edge of the received flag, losing
       every nak-free flit between two error episodes hides the second one.
       The replay timer is then the only recovery, so it is required.
     - replay timer of 2,048 cycles
   * - L7
     - An operation uses its credit once, at the first transmission of its
       sequence number, and a replay uses none. A stale freed count only holds
       operations back. The count modulus must exceed the queue depth.
     - modulus 1024, queue depth 128
   * - L8
     - An ASIC reset empties both wires and the ASIC's link state, and the
       FPGA retrains on the reset monitor. With both sequence spaces kept, no
       operation or result is lost, duplicated or reordered.
     - as stated

The model carries one flit on each wire, but the link holds many flits on a
round trip (the transmit FIFO, both serializers, the receive FIFO and the
pipelines) and the ASIC's own delay on top. A side that enters TS2 on its
partner's first TS1 therefore still receives the partner's TS1 for about a
round trip, and taken literally, L2 would send it back at once. The counts
are added for this reason. The longest such run seen by ``link_core`` in
the top-level tests is 19 TS1 (``link_early``), and a run of 64 TS1
(1.07 us) comes only from a partner that stays in TS1. The
minimum of 32 TS1 after a return gives the partner's receiver enough TS1 to
align, which takes 8 frames for lock and 8 equal offset measurements. Without
the minimum, a partner that leaves TS1 after two TS1 and applies L2 is sent
back and forth with each TS1, and the link never aligns. Leaving state 1 on a
good TS2 keeps two sides from waiting in TS1 in turn, since a side that
returned to TS1 and then hears only TS2 moves on. These counts are not in
the model (Known issues), and the ASIC must apply the same ones (interface
document, Link rules for the ASIC).

The top-level tests that replay the three link counterexamples through the
ASIC model, with the ASIC model following the rules of the interface
document, are given in the following table. Each one also runs traffic
through the training and checks every result against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Test
     - Sequence
     - Outcome checked
   * - ``link_limit``
     - The host raises its result limit to exactly 512 ahead of the next
       result and sends 300 operations, then lowers it to 511 ahead.
     - no result in 40 us while the limit is 512 ahead, every result after
       it is lowered, no retrain (L1)
   * - ``link_early``
     - The forwarded clock stops for 3 us. Every TS2 of the ASIC is lost, so
       the FPGA waits in state 2 while the ASIC goes active, first with
       operations queued and then with none. Then every TS2 of the FPGA is
       lost, so the ASIC waits.
     - the FPGA leaves state 2 on the first data flit and then on the first
       idle flit, the ASIC on the FPGA's first idle or data flit, no
       time-out (L3)
   * - ``link_ts1``
     - The forwarded clock stops, and the ASIC moves to TS2 on the FPGA's
       first two TS1 before sending any TS1. Then the ASIC retrains on its
       own while every TS1 toward it is lost until the first TS2, so it waits
       in TS1 with the FPGA in state 2.
     - the ASIC and then the FPGA return to TS1, training completes, no
       time-out (L2)

Lane alignment
--------------

After every receive reset the DELAYF of every lane, the frame lane included,
is returned to zero and stepped up by the value in CONTROL[12:8], one tap
every four ``rx_clk`` cycles. The register holds 5 bits, which are
zero-extended to the 7-bit tap input of ``link_rx_phy``, so 0 to 31 taps are
used. One value serves every lane, and there is no eye search. Framing then
hunts for the frame marker and locks after 8 good flits in a row. Once locked,
only four bad cycles in a row drop the lock, so a bit error on the frame lane
costs at most one flit.

Each data lane may lead or lag the frame lane by up to one bit time. With every
data lane delayed by two bit times, the receiver measures each lane's offset
on TS1 and needs eight equal measurements in a row. It then delays every lane
by a nominal one bit, plus one bit for a lane that leads or minus one for a
lane that lags, drops the two flits that straddle the change and reports
aligned. An offset larger than one bit leaves the receiver unaligned, and
training continues. A loss of framing lock clears aligned, which retrains an
active link.

Skew budget
-----------

Whole-bit offsets between lanes, up to one bit either way, are removed by
lane alignment. The remaining fraction of a bit and the receiver's sampling
window must fit in one bit time of 1,667 ps, because every lane is sampled by
the one forwarded clock with one static delay. The receive and transmit
budgets, with the ASIC's and the board's figures marked as assumed, are given
in the interface specification (LVDS timing budget), which is where the ASIC
and board figures are to be checked.

Link layer parameters
---------------------

The parameters of ``link_core`` are given in the following table with the
values used in ``mpo_top``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Parameter
     - Value
     - Meaning
   * - ``TX_FILL``
     - 10
     - the transmit FIFO level plus the flits in the five-stage transmit
       pipeline is kept below this value. 10 is the least with which the
       gearbox never runs dry (below).
   * - ``RESET_CYCLES``
     - 64
     - least length of the receive reset request, in ``core_clk`` cycles
   * - ``ACTIVITY_TIMEOUT``
     - 90
     - ``core_clk`` cycles without a receive activity toggle (1 us) before
       the receive clock counts as lost
   * - ``REPLAY_TIMEOUT``
     - 2,048
     - cycles without ack progress before the replay timer rewinds, and the
       period of the stuck count in the error state
   * - ``STUCK_LIMIT``
     - 16
     - stuck count that starts training
   * - ``TRAIN_TIMEOUT``
     - 1,048,576
     - cycles in states 1 and 2 before training restarts from state 0
       (11.6 ms)
   * - ``TS1_MINIMUM``
     - 32
     - TS1 flits sent after entering state 0 or returning from state 2
       before state 1 may end
   * - ``TS1_RETURN``
     - 64
     - unbroken run of TS1 flits received in state 2 that returns the link
       to state 1

The receive path takes 3 ``core_clk`` cycles in ``link_core`` from the FIFO
pop to the operation at the engine. The receive activity toggle changes every
8 ``rx_clk`` cycles (53 ns).

The transmit path takes 6 cycles from the engine's result to the transmit
FIFO, the issue stage and five pipeline stages, of which four serve only the
replay word's read and check. A new result takes the place of the idle flit
in the last stage, or of an empty last stage in a cycle that may issue, when
no data or replay flit lies behind it, and then reaches the FIFO in 2 cycles.
That flit keeps its place in the count below, and its CRC is the idle flit's
CRC corrected by the CRC of the change in kind and payload. An idle flit is issued
whenever the count (FIFO level plus the flits in the pipeline) is below
``TX_FILL``, so a new result queues behind the flits issued before it. The
count must cover a whole loop, or the gearbox runs dry and sends a filler
flit, which the far side counts as a CRC error and answers with NAK. A flit
issued now reaches the gearbox after the pipeline, the FIFO's write stage,
the two flops of the pointer crossing, the empty stage and the output
register, about 96 to 110 ns when nothing waits ahead of it. The read
pointer of a flit taken by the gearbox returns through two ``core_clk``
flops before the count falls. Together this is about nine flit times
(16.7 ns each). The phase of ``tx_clk`` against ``core_clk`` is fixed at each
start-up, but it can take any value, and it decides whether a fill of nine
is enough.

The gearbox takes the next flit straight from the FIFO's output register,
and the count uses the FIFO level without a further register. The unit
testbench tb_tx_fill runs ``link_core`` and ``link_tx_phy`` with the FIFO at
45 phases of ``core_clk`` spread over one of its periods, 4 us each, and
fails when the gearbox finds the FIFO empty once the first flit after a
reset has left. With ``+jitter=1500`` every ``core_clk`` edge also moves at
random by up to 1.5 ns, which mixes the outcomes of the synchronizers. Its
results (Verilator) are given in the following table. The time runs from the
issue decision to the loading of the flit's first bit time. The RTL of
commit 60baa13 held the flit in a further gearbox register first, and for it
a copy of the testbench, which is not part of the repository, took the time
at that later load.

======================================  ==========  ==========  =====================
Design                                  Dry phases  Dry, edges  Issue to first bit
                                                    moved       min, mean, max (ns)
======================================  ==========  ==========  =====================
RTL of commit 60baa13, ``TX_FILL`` 10   3 of 45     5 of 45     116, 130, 149
RTL of commit 60baa13, ``TX_FILL`` 11   0 of 45     0 of 45     134, 145, 155
This design, ``TX_FILL`` 9              17 of 45    26 of 45    96, 112, 129
This design, ``TX_FILL`` 10             0 of 45     0 of 45     112, 123, 133
======================================  ==========  ==========  =====================

The RTL of commit 60baa13 ran dry at some phases with ``TX_FILL`` 10, which
the top-level testbench, at one phase, did not show. A flit now reaches the
wire 5.5 ns earlier than with that RTL at every phase where it did not run
dry, and 20 ns earlier where it did, and 22 ns earlier on average than with
that RTL at ``TX_FILL`` 11, the least fill at which it never ran dry. Every
top-level test also fails on an empty gearbox slot after the first flit of a
FIFO start (tb/check_underrun.v).

Match engine
============

Rules
-----

A header (c, s, t) satisfies a receive (c', s', t', any_tag) when c = c',
s' is 0xFFFF (any-source) or s, and any_tag is set or t' = t. A header takes
the earliest-posted receive that it satisfies. A receive takes the
earliest-arrived unexpected header that satisfies it, any-source included.
Each engine keeps this order among its own operations and is independent of
the others.

Stores and entry formats
------------------------

The bucket of a header or of a specific-source receive is the XOR fold of the
source rank, src[2:0] ^ src[5:3] ^ src[8:6] ^ src[11:9] ^ src[14:12] ^
{2'b0, src[15]}. Bank b holds exactly bucket b, as a singly linked list in
arrival order, with head, tail, count and an image of the tail entry held
outside the bank.

The stored words are given in the following table. Fields are listed from
the most significant bit.

===============================  ========  ==========  ====================================================================
Store                            Depth     Word bits   Layout
===============================  ========  ==========  ====================================================================
bucket bank (8 per engine)       512       108         comm 16, src 16, tag 31, next 9, stamp 28, check 8
posted lane (4 per engine)       256       108         zero 16, comm 16, src 16, tag 31, any_tag 1, buffer handle 20,
                                                       check 8
handle RAM, index {bank, slot}   4,096     27          payload handle 20 (free slot: next free slot in [8:0]), live 1,
                                                       check 6
operation queue                  128       96          opcode 4, comm 16, src 16, tag 31, any_tag 1, handle 20, check 8
===============================  ========  ==========  ====================================================================

The posted store is a dense circular array of 256 rows of four lanes, 1,024
receives in post order. Free bucket slots of each bank are chained through
their handle words, and allocation and release do not use a bank's ports.

Bucket store
------------

The unexpected headers of an engine are held by ``bucket_store``, which
takes the place of the serial store. It consists of eight lanes
(``bucket_lane``), one per bank, a wrap-aware oldest tree, the stamp counter
and the control that takes commands from the bucket side in operation order.
A lane is placed beside its bank's three blocks and its handle block, and
holds everything that touches a bank or handle word, the free chain of its
bank included. Only the key, the insert fields and the
lane commands enter a lane, and only compact results leave it, all through
registers at both ends. No 108-bit bank word is read into central logic.

The store runs one walk at a time. Inserts and removals do not wait for
their bank writes. Each is placed in its lane's write queue when its command
is taken, and the next command starts at once. A walk that reads a slot with
a queued write takes the queued word instead of the RAM word.

Engine port
~~~~~~~~~~~

The store keeps the command and answer port of the serial store, so the
bucket side of ``engine`` sends the same four commands. Answers leave in
command order, one per command, and one per drained entry. The command codes
and answer status values are given in the following table.

==========  =============================================  ==========================================
Command     Status 0                                       Status 1, 2, 3
==========  =============================================  ==========================================
INSERT      stored (HDR_STORED)                            1 bank full, 2 stamp limit, 3 fault (fence)
MATCH       matched, with the header's fields and handle   1 no match, 3 fault (fence)
DRAIN       one header, oldest first, ``rsp_bad`` set      1 store empty, 3 fault entry (DRAIN_HDR_BAD)
            when it is damaged
INIT        store emptied, chains and stamp counter reset  none
==========  =============================================  ==========================================

The store also gives the free slots of each bank (``bank_free``), the stamp
room (``stamp_room``), the live count, corrected and uncorrectable error
pulses, and ``settled``. ``settled`` is high when no command is in progress,
every lane's write queue is empty and every released slot is back on its
free chain. The posted side retries a failed reservation only while
``settled`` is high (Reservations and the stop rule).

The stamp width is the ``STAMP_BITS`` parameter of ``engine`` and
``bucket_store``, 28 by default. The bank word keeps its 28-bit field, and a
smaller width is used only by the engine tests of the stamp limit.

Lane
~~~~

The state of a lane is given in the following table. Count, head, head
stamp, tail and tail image change when a command is taken, in command order,
and never when its writes reach the bank.

================  =====  ==========================================================
Register          Bits   Content
================  =====  ==========================================================
count             10     entries in the bucket, 0 to 512
head              9      slot of the oldest entry
head stamp        28     stamp of the oldest entry
tail              9      slot of the newest entry
tail image        91     comm, src, tag and stamp of the newest entry
key               66     comm, src, tag, any-source, any-tag and match-all flags
broken            1      an uncorrectable word cuts the bucket's links
free head        9      first slot of the free chain, and the slot behind it
free count        10     slots on the free chain, given as ``bank_free``
live              512    one bit per slot, in distributed RAM, for the scrub
write queue       4      per entry: a bank write (slot, 100 data bits), a handle
                         write (slot, 21 data bits) or both, oldest written first
================  =====  ==========================================================

The lane commands are given in the following table.

=========  ===================================  ====================================================
Command    Fields                               Action
=========  ===================================  ====================================================
WALK       key                                  read from the head, one entry per cycle, and stop at
                                                the first match, after ``count`` entries or at a
                                                check error
REMOVE     none                                 remove the entry found by the lane's last walk
INSERT     slot, comm, src, tag, stamp          write the new entry and the old tail's link
READ       slot                                 read one slot through the corrector (drain scan)
CLEAR      none                                 empty the bucket (INIT)
=========  ===================================  ====================================================

A walk is a loop of one RAM read per cycle, in which the next field of the
word read gives the next address through a 2:1 multiplexer. The compare
works on the word as read. The syndrome of every word is checked one stage
later, off the loop, and a walk ends only when its last entry has passed the
check. The walk reads one more entry after a match, because the loop does
not stop at the compare, and that word gives the successor's stamp for a
head removal.

The handle word of every walked slot is read from the lane's handle block
in the same cycle as its bank word and checked with it. The walk result
holds the found flag, the slot, the predecessor slot or a head flag, the
successor slot, the stamp, the src and tag fields (for a wildcard receive),
the payload handle, the position and how the walk ended (match, tail, check
error of the bank word or of the handle word). The predecessor's word, as read or forwarded, stays in the lane for
the removal.

A removal of the head loads head and head stamp from the successor. A
removal behind the head queues one write, the predecessor's word with the
removed entry's successor as its next field. A removal of the tail loads
tail and tail image from the predecessor. An insert queues the new entry and,
when the bucket was not empty, the old tail's word from the tail image with
the new slot as its next field. An insert into an empty bucket loads head and
head stamp from the new entry.

Lane port
~~~~~~~~~

The ports of ``bucket_lane`` are given in the following table. Every input
except ``clk`` and ``rst`` is registered inside the lane before use, and
every output comes from a register. A command is sent only while ``ready``
is high, and a lane that is not ready drops nothing because the store never
sends one.

=====================  ===  =====  ===================================================================
Port                   Dir  Bits   Meaning
=====================  ===  =====  ===================================================================
``clk``, ``rst``       in   1      ``core_clk`` and its reset copy
``cmd_valid``          in   1      command strobe
``cmd_op``             in   3      0 WALK, 1 REMOVE, 2 INSERT, 3 READ, 4 CLEAR
``cmd_slot``           in   9      READ: slot to read
``key_comm``           in   16     WALK: key; INSERT: the new entry's comm
``key_src``            in   16     WALK: key; INSERT: src
``key_tag``            in   31     WALK: key; INSERT: tag
``key_any_src``        in   1      WALK: any-source
``key_any_tag``        in   1      WALK: any-tag
``key_all``            in   1      WALK: every entry matches (drain)
``ins_stamp``          in   28     INSERT: arrival stamp
``ins_handle``         in   20     INSERT: payload handle
``inject_bank``        in   1      INSERT or REMOVE: flip the bank word named under ECC and scrub
``inject_handle``      in   1      INSERT or REMOVE: flip the handle word named there
``inject_double``      in   1      flip two bits instead of one
``inject_group``       in   3      bit group of the flip
``scrub_on``           in   1      sweep the bank in idle cycles
``ready``              out  1      a command can be sent in this cycle
``res_valid``          out  1      one cycle per WALK, READ and INSERT, none for REMOVE and CLEAR
``res_end``            out  2      0 match, 1 no match (tail reached or bucket empty), 2 uncorrectable
                                   bank word, 3 uncorrectable handle word
``res_slot``           out  9      slot of the match, of the READ, of the INSERT or of the bad word
``res_stamp``          out  28     stamp of the match or of the READ
``res_comm``           out  16     comm of the match or of the READ
``res_src``            out  16     src of the match or of the READ
``res_tag``            out  31     tag of the match or of the READ
``res_handle``         out  20     payload handle of the match or of the READ
``res_live``           out  1      READ: the handle word's live flag
``res_position``       out  9      entries read by the walk, the match included
``count``              out  10     entries in the bucket
``free_count``         out  10     slots on the free chain
``head_stamp``         out  28     stamp of the head entry, valid while ``count`` is not zero
``broken``             out  1      a double-bit error was found in this bank since CLEAR
``settled``            out  1      no command in progress, write queue empty
``corrected``          out  1      pulse per corrected bank or handle word
``uncorrected``        out  1      pulse per uncorrectable bank or handle word of a live slot
=====================  ===  =====  ===================================================================

An INSERT is sent only when ``free_count`` is not zero. A REMOVE is sent only
after a WALK of the same lane ended with a match, and before any other
command to that lane. A READ of a slot whose handle word is uncorrectable
answers ``res_end`` 3, and of a slot whose bank word is uncorrectable answers
2. CLEAR takes 512 cycles to rebuild the free chain and leaves ``ready`` low
meanwhile.

Write queue and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes enter the lane's write queue in command order, are encoded in the lane
and leave the queue one per cycle, oldest first, on the bank's write port,
which no read uses. A read of a slot is compared with every write still in the
queue in the cycle of its address, including the write that leaves in that
cycle, and the newest such write supplies the word in the next cycle. This
covers a read and a write of one slot in the same cycle, which the block RAM
does not order. The forwarding decision is registered with the address, so
the loop itself adds only the choice between the registered word and the RAM
word. A lane takes a command only when its queue has room for the command's
writes. A walk starts only after the choice of the walk before it has been
queued in every lane that the earlier walk used, and an insert or removal is
queued only after every earlier walk in its lane has ended. Since one walk
runs at a time and commands are taken in order, both hold by construction.

Handle block and free chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a handle block of 512 words of 27 bits (payload handle 20,
live 1, check 6), one 512 x 36 block. A free slot's word holds the next free
slot in its low nine handle bits. An insert takes the free head, and the
lane keeps the slot behind it in a register, refilled by a handle read, so
that inserts into one lane can follow each other. The insert's handle word
(payload handle, live) is queued with its bank writes.

A removed slot goes back to the free chain when the write that unlinks it
leaves the write queue, or, for a head removal, whose head register unlinks
it, when the removal's queue entry leaves. The slot's handle word is then
written with the old free head, and the slot counts in ``bank_free`` from
that moment.

Check errors
~~~~~~~~~~~~

A walked word with a nonzero syndrome ends the walk. The lane corrects a
single-bit error, queues the corrected word as a write, counts it and starts
the walk again from the head with the same key. A double-bit error in a bank
word ends the walk with a check error. The store then answers the MATCH with
status 3, which fences the engine, and the lane is marked broken, so a drain
recovers that bucket by a slot scan (Fenced drain recovery). A double-bit
error in the handle word of the matched entry also answers status 3 and
fences, but the bucket's links are intact. No removal is queued, and the
entry stays in its bucket, where a drain emits it as DRAIN_HDR_BAD.

Scrub
~~~~~

Each lane sweeps its own bank in cycles in which it has no command, no walk
and an empty write queue. A scrub read takes a slot whose live bit is set,
one slot per idle cycle in slot order. A word with a single-bit error is
written back corrected through the write queue, unless a write to that slot
was queued or was leaving the queue when the scrub read was made, or a
command arrived before the write-back, in which cases the scrub read is
dropped without a count and the slot is read again on the next sweep. A
double-bit error in a live slot fences the engine as any other would. A
scrub read also reads the slot's handle word and treats it the same way. The
posted lanes are swept in their idle read cycles by the posted side.

Timing of a receive
~~~~~~~~~~~~~~~~~~~

The lanes register the command directly from the bucket side's command
registers. The cycles of a specific-source receive that matches at entry n
are given in the following table, counted from the cycle in which the store
takes the MATCH.

=====  ==============================================================
Cycle  Step
=====  ==============================================================
0      command taken, key registered in every lane of the walk
1      head slot read from the bank and the handle block
1 + n  nth entry compared, next entry read
2 + n  syndromes of the nth bank and handle words checked, lane result
       registered
3 + n  answer registered, removal sent to the lane
4 + n  answer seen by the bucket side, which sends the next command
=====  ==============================================================

A receive that matches at entry 1 therefore takes five cycles and the next
command is taken in the sixth. An any-source receive adds two cycles for the
oldest tree. A header's INSERT is answered two cycles after it is taken.
These are the figures that the engine rate cases check (Rates).

Head windows
------------

Each bucket keeps its oldest entries in registers (the head window), ordered
by stamp, with their slots. The depth of the window is the ``WINDOW_DEPTH``
parameter of ``bucket_unit``, one by default and at most eight. A
specific-source match within the first ``WINDOW_DEPTH`` entries of a bucket
is found without a RAM read, and a removal from the window is refilled by one read of the entry
behind it. A match deeper in the bucket is found by a walk of the bank. The
posted store keeps its first eight positions in registers, compares them in
one cycle and compacts them on removal from the registers. Windows, tail
images and the waiting list are registers and carry no check bits.

Bucket lanes
------------

Every bank is served by its own lane (``match_lane``), which is placed beside
the bank's three blocks. The lane holds the bucket's head window, tail slot,
count and tail image, the keys of the running pass, its own SEC-DED decoder
and encoder, and two request queues. The engine sends it walks, resumes and
updates, one key or one update per request, and the lane answers with compact
match records. No bank word leaves the lane except drain data, which uses a
narrow port of its own. The lane has a pass unit, which reads the bank, and an
update unit, which can write beside a running pass (rule E8). The eight lanes
of an engine are instantiated by ``bucket_side`` when ``engine`` is built
with ``BUCKET_SIDE`` = 1 (Resolve stage), and the default build keeps the
serial ``bucket_unit``.

The parameters of the lane are given in the following table.

==================  =======  ====================================================
Parameter           Default  Meaning
==================  =======  ====================================================
``WINDOW_DEPTH``    1        W, entries of the head window. The lane is built for
                             W = 1 only, and another value stops elaboration
``KEYS``            3        K, walk and resume keys compared in one pass, 1 to 4
``OP_BITS``         7        width of an operation tag
``SEQ_BITS``        8        width of an update sequence number, compared modulo
                             2^SEQ_BITS
==================  =======  ====================================================

Each key carries its own match limit and spare depth (rule E10), so the lane
has no parameter for either.

Lane state
~~~~~~~~~~

The bucket is a singly linked list in arrival order. The last entry links to
itself, so every word shows whether it is the tail, and an entry that was
removed as the tail still ends a walk that reaches it. The head window holds a
copy of the first entry with its match fields, stamp, slot, next link and check
bits. The tail image holds the stamp and check bits of the tail entry, whose
slot is ``tail_slot``. The lane also keeps the slot, next link, check bits and
stamp bit 0 of the last word that it wrote to the bank (the last written word). The
head is the slot of the window entry. A window entry loaded from an
uncorrectable word is marked bad.

The marker is the sequence number of the last INSERT, REMOVE or CLEAR that the
lane has applied, and it is 0 after reset. An update counts as applied when
head, tail, count, tail image and window show it and its last bank write has
been issued, and every read that starts after that returns the written words.
A pass records the marker when it starts, and every record of the pass carries
it.

Request port
~~~~~~~~~~~~

The lane registers every input before it uses it. A request is one cycle with
``req_valid`` set, and it carries one key or one update. The request fields
are given in the following table.

========================  ==============  ==========================================================
Port                      Width           Meaning
========================  ==============  ==========================================================
``clk``                   1               ``core_clk``
``rst``                   1               synchronous reset, empties the bucket and both queues
``req_valid``             1               request in this cycle
``req_op``                3               0 WALK, 1 RESUME, 2 INSERT, 3 REMOVE, 4 REFILL, 5 DRAIN,
                                          6 SCRUB, 7 CLEAR
``req_tag_op``            OP_BITS         WALK, RESUME: operation tag of the key, returned in
                                          every record of its pass
``req_all``               1               WALK, RESUME: the key matches every entry (drain order)
``req_comm``              16              WALK, RESUME: communicator of the key. INSERT: of the
                                          new entry
``req_src``               16              WALK, RESUME: source rank of the key. INSERT: of the
                                          new entry
``req_tag``               31              WALK, RESUME: tag of the key. INSERT: of the new entry
``req_any_src``           1               WALK, RESUME: any-source, ``req_src`` ignored
``req_any_tag``           1               WALK, RESUME: any-tag, ``req_tag`` ignored
``req_limit``             3               WALK, RESUME: match limit M of the key, 1 to 7
``req_spare``             3               WALK, RESUME: spare depth S of the key, 0 to 7
``req_bounded``           1               WALK, RESUME: the key starts with a bound
``req_bound``             28              WALK, RESUME: stamp of the bound
``req_head``              1               RESUME: start at the head, ``req_slot`` ignored
``req_stamp``             28              INSERT: stamp of the new entry. RESUME: horizon of the
                                          key in this lane
``req_slot``              9               RESUME: entry to continue after. INSERT: slot of the new
                                          entry. REMOVE: removed entry X. DRAIN, SCRUB: slot read
``req_pred``              9               REMOVE: predecessor P of X
``req_pred_head``         1               REMOVE: X is the head, ``req_pred`` ignored
``req_next``              9               REMOVE: successor of X
``req_next_none``         1               REMOVE: X is the tail, ``req_next`` ignored
``req_seq``               SEQ_BITS        INSERT, REMOVE, CLEAR: sequence number. RESUME: marker
                                          of the key in this lane, returned as ``res_marker``
``bound_valid``           1               lower the bound of a running key
``bound_op``              OP_BITS         operation tag of that key
``bound_stamp``           28              new bound
``inject_arm``            1               corrupt the next bank word written
``inject_double``         1               flip the next higher bit as well
``inject_select``         3               bit flipped: 0, 8, 35, 36, 44, 45, 76 or 92 for the values
                                          0 to 7 (check, stamp, stamp, next, next, tag, src, comm)
========================  ==============  ==========================================================

WALK and RESUME enter the walk queue, every other request enters the update
queue, and each queue holds 16 requests. Up to K walks more leave the walk
queue early and wait as the staged keys of the next pass, so the lane accepts
16 + K walks while no pass starts. The walk queue needs 2K, because the engine
never counts more than 2K receives against one lane (rule E17).
``walk_ready`` and ``update_ready`` are registered, and each is asserted while
its queue and the input register together hold at most 13 requests. A request
may be presented in cycle n only if the ready of its queue was asserted in
cycle n or in cycle n - 1, so the engine can register the ready signal before
using it. Both are negated during reset and in the first cycle after it.

An armed fault is applied to the next full word that the lane writes, which is
the new entry of an INSERT, a predecessor word that was read, or the lane's own
write-back of a corrected word (Errors). Relinks do not take it. A later relink
of the same word rewrites bits 0 to 8 and 36 to 44 with correct values, so it
removes a flipped bit there, and a double fault at positions 8, 35 or 44
(values 1, 2 and 4) becomes a single one. A fault taken by a write-back makes
the restarted read fail again and ends the pass with ERROR.

Service order
~~~~~~~~~~~~~

Updates are applied one after another in the order received. An update
starts when it has been at the head of the update queue for a cycle and the
previous update's last write has left the first write stage. An update that
needs no bank read runs beside a running pass and uses only the write port,
where writes beside a pass are issued one at a time. These are an INSERT, a REMOVE whose predecessor word is held (Updates), a
REMOVE of the head that needs no refill, a CLEAR
(which the engine sends only while the lane is idle) and a REFILL of an empty
bucket. An update that reads the bank, and every update behind it, waits until
the running pass has ended.

A pass starts only when the update queue is empty and no update is in
progress, so every update received before the pass started is in the bank
that it reads. Updates therefore overtake every walk and resume that has not
started. A pass that has started runs to its end.

Passes
~~~~~~

A WALK pass takes up to K WALK requests from the head of the walk queue, as
many as are there and consecutive. A RESUME is always a pass of its own, and a
WALK behind a RESUME waits for the next pass. Key position k of a pass holds
the k-th request taken, key 0 being the oldest. Positions without a request
are unused, and every record carries zero match and end bits for them.

At the start of a WALK pass the lane takes the marker and the horizon of the
pass. The horizon is the stamp of the tail entry at that moment (the tail
image), or none when the bucket is empty. A RESUME takes its horizon from
``req_stamp`` and the marker returned in its records from ``req_seq``. A WALK
of an empty bucket, and a RESUME from the head of an empty bucket, end every
key with reason TAIL on one record without an entry.

A WALK compares the window entry first and then reads the bank from the entry
behind it, one entry per cycle, following next links. A RESUME with
``req_head`` set starts in the same way. A RESUME with ``req_head`` clear
reads the entry given in ``req_slot`` and continues from its next link. That
entry itself is not compared, but if it is a tail, every key ends at it with
reason TAIL. A RESUME may name a removed entry as long as its slot has not
been written since, which the engine's deferred release gives.

A key satisfies an entry when ``req_all`` is set, or when the communicators
are equal, the sources are equal or the key is any-source, and the tags are
equal or the key is any-tag. Stamp a is older than stamp b when bit 27 of
(a - b) mod 2^28 is set, and b is then newer than a. Each key goes through the
entries of the pass in list order and takes the first of the following steps
that applies.

1. An entry newer than the horizon ends the key with reason HORIZON. The entry
   is not compared. The tail entry at the start of a WALK pass has the horizon
   as its stamp, so it is compared.
2. When the key has no match yet and has a bound, an entry newer than the
   bound ends the key with reason BOUND. The entry is not compared.
3. Otherwise the entry is compared, and a satisfied entry is reported as a
   match. The key then ends at this entry with reason TAIL if the entry is
   the tail, LIMIT if it has now reported ``req_limit`` matches, or SPARE if
   ``req_spare`` entries have been compared since its first match.

A key with ``req_spare`` = 0 thus ends at its first match, and a key that has
a match ignores its bound and still reports its spares (rule E11). A key ends
exactly once per pass, and the pass ends when every key has ended.

``bound_valid`` replaces the bound of every key of the running pass whose
operation tag equals ``bound_op``, and the key counts as bounded from then on.
A bound takes effect within four cycles of being presented, and until then
entries are checked against the previous bound. The engine sends only bounds
older than the key's previous bound. A bound that arrives before the pass of
its key has started is ignored, and the key keeps the bound of its request. A
late or ignored bound can only make a key compare more entries.

Results
~~~~~~~

A pass sends one record for every entry at which at least one key matched or
ended, in list order, and records of different passes never interleave. The
record ports and status outputs are given in the following table. All outputs
of the lane are registered.

========================  ==============  ==========================================================
Port                      Width           Meaning
========================  ==============  ==========================================================
``walk_ready``            1               the walk queue accepts a request (Request port)
``update_ready``          1               the update queue accepts a request
``res_valid``             1               record in this cycle
``res_marker``            SEQ_BITS        marker of the pass
``res_resume``            1               the record belongs to a RESUME pass
``res_horizon``           28              horizon of the pass
``res_horizon_none``      1               the pass has no horizon (WALK of an empty bucket)
``res_key_op``            K x OP_BITS     operation tag of key k, key 0 in the least significant
                                          bits
``res_key_match``         K               the entry is a match of key k
``res_key_end``           K               key k ended at this entry
``res_key_reason``        K x 3           reason of the end: 0 TAIL, 1 HORIZON, 2 BOUND, 3 LIMIT,
                                          4 SPARE, 5 ERROR
``res_entry``             1               the record names an entry (0 only for an empty bucket)
``res_slot``              9               slot of the entry
``res_pred``              9               slot of its predecessor in the walk
``res_pred_head``         1               the entry was the head when the pass started
``res_next``              9               successor slot of the entry as read, its own slot when it
                                          is the tail
``res_tail``              1               the entry was the tail as read
``res_stamp``             28              stamp of the entry
``data_valid``            1               drain or scrub beat in this cycle
``data_scrub``            1               the beat answers a SCRUB
``data_beat``             2               beat number, 0 to 2
``data_slot``             9               slot read
``data_word``             36              DRAIN: corrected word, bits 107 to 72 in beat 0, 71 to 36
                                          in beat 1, 35 to 0 in beat 2, check field zero.
                                          SCRUB: zero
``data_single``           1               the word had a corrected error
``data_double``           1               the word is uncorrectable
``marker``                SEQ_BITS        last update applied
``idle``                  1               both queues empty, no pass or update in progress, no
                                          write pending
``count``                 10              entries in the bucket
``head_valid``            1               the bucket is not empty
``head_slot``             9               slot of the head, valid with ``head_valid``
``head_stamp``            28              stamp of the head, valid with ``head_valid`` while the
                                          lane is idle
``tail_slot``             9               slot of the tail, valid while ``count`` is not zero
``tail_stamp``            28              stamp of the tail, valid while ``count`` is not zero
``ecc_corrected``         1               one pulse for every bank read that corrected an error
``ecc_uncorrected``       1               one pulse for every uncorrectable bank read and every bad
                                          window entry compared
========================  ==============  ==========================================================

The predecessor of the window entry is the head flag. The predecessor of the
first entry read after a RESUME from a slot is the entry named in the RESUME,
and the record of that named entry itself, sent only when it is a tail,
carries its own slot as predecessor. A key sends nothing after its end, and a
record whose end bits are all zero carries at least one match. ``res_stamp``
is the stamp as read, which is not checked for an entry that ends the keys
with ERROR. ``res_slot``, ``res_pred``, ``res_next``, ``res_tail`` and
``res_stamp`` are not defined on a record without an entry.

Updates that run beside a pass can change the words that it reads, and the
records of a pass are those of a walk over the list as it stood at its marker,
with the following two exceptions. An entry that an update after the marker
removed can be absent, because the pass read its predecessor's new link, and a
predecessor that became the tail that way can end the keys with TAIL. An entry
that was the tail at the marker can show a successor linked by a later INSERT
(``res_tail`` clear). The pass then goes on to that successor, which is newer
than the horizon and ends the remaining keys with HORIZON. ``res_next`` and
``res_tail`` always describe the word as the pass read it.

Updates
~~~~~~~

The updates are given in the following table. Bank writes go through two
register stages and the encoder. A full write writes the whole word. A relink
writes only the next link and the check field, whose new value follows from
the held check bits of the word and the change of its link, so a relink needs
no read of the word that it changes.

==========  ==============================================================================
Request     Effect
==========  ==============================================================================
INSERT      Writes the new entry, linked to itself, into ``req_slot``. If the bucket was
            not empty, relinks the old tail to the new slot from the tail image.
            Updates tail, count and tail image, and loads the window when the bucket
            was empty. Write-only.
REMOVE      When X is the head, the head advances to ``req_next`` without a write and
            the window is refilled with one read of the new head. The refill is left
            out when the next update in the queue is also a REMOVE of the head, and
            when X was the only entry. Otherwise P is relinked to X's successor, or to
            itself when X is the tail. P's word is held when X is not the tail and P
            is the window entry or the last written word. A held word is relinked,
            and a word that is read is written whole. When X is the tail, P's word is
            read and becomes the tail image. X's word is not written.
REFILL      Reloads the window from the bank with one read of the head.
DRAIN       Reads ``req_slot`` and sends the corrected word in three beats.
SCRUB       Reads ``req_slot``. A word with a corrected error is written back corrected,
            and one beat reports the outcome.
CLEAR       Empties the bucket and the window and sets the marker to ``req_seq``.
==========  ==============================================================================

A read is started only when the first write stage is empty, so it returns
every word written before it, and the bank never sees a read and a write of one
address in the same cycle. A write beside a pass is held for a cycle whenever
the pass may read its slot in that cycle, and the pass then reads the word as
it was.

The engine must keep the following rules, and the lane does not check them.
An INSERT names a slot that is not in the bucket, with a stamp newer than
every entry of the bucket. A REMOVE names an entry X of the bucket, its
current predecessor and its current successor as they stand after every
earlier update, which the engine obtains from its relink log. A CLEAR is sent
only while the lane is idle. Operation tags are distinct among the keys of the
walk queue and the running pass. ``req_limit`` is never 0.

Errors
~~~~~~

The decoder checks every word read from the bank one stage after the read,
off the walk loop. A single-bit error in an entry of a pass stops the pass
before that entry takes effect, the corrected word is written back, and the
pass restarts at that entry, so no record is sent for the faulty read. A word
that was written beside the pass after the faulty read is read again without a
write-back, because the write-back would undo that write. If the
entry shows an error again after the write-back, or the error is
uncorrectable, every running key ends at that entry with reason ERROR. A bad
window entry ends the keys in the same way. An uncorrectable predecessor
word is left unwritten, and an uncorrectable refill word enters the window
as a bad entry. A predecessor word that was read is written whole, so a
corrected error in it is removed, but a corrected refill word is not written
back, and the scrubber finds it again. The engine fences itself on
``ecc_uncorrected``.

Pass timing
~~~~~~~~~~~

The walk loop runs from the bank output through the next field and a 2:1
multiplexer to the read address, with the second input held in a register,
so a pass reads one entry per cycle. The key compares, the stamp checks and
the decoder take one register stage, and the decision another, so a pass
reads up to three entries beyond the entry at which it ends and discards
them. A walk presented in cycle n is staged in cycle n + 2, and its pass can
start in cycle n + 3 at the earliest. An update presented in cycle n can start
in cycle n + 3.

The cycles of each request are given in the following table, where n is the
number of bank entries read up to the one at which the pass ends. The
measured figures are steady-state averages from the smoke testbench
(tb/unit/tb_match_lane_smoke.v) at W = 1 and K = 3 on the RTL of this change,
with walks always waiting. For an update, the measured figure is the growth
of the interval between two pass starts when one such update (or the pair
named) is sent with every pass, which ends at bank entry 8 and takes 12
cycles alone.

=============================================  ==============================  ==========================
Request                                        Cycles                          Measured
=============================================  ==============================  ==========================
WALK pass of up to K keys                      W + n + 3                       4, 5, 12 for n = 0, 1, 8
RESUME from a slot, named entry not in n       n + 5                           13 for n = 8
INSERT                                         0 while a pass runs, 4 alone    2.5
REMOVE with P the window entry                 0 while a pass runs             0.5
two REMOVEs with P the last written word       0 while a pass runs             3.8
REMOVE with P read                             6 after the pass, 7 alone       6.4
REMOVE of the head with refill                 5 after the pass                5.0
two REMOVEs of the head                        5 after the pass                6.4
=============================================  ==============================  ==========================

An update that arrives while no pass runs, or whose writes are not all issued
when the running pass ends, holds the next pass until its last write has left
the first write stage, so a write-only update costs cycles on average although
it costs none beside a pass. A read for an update passes the bank output, the
decoder and the check stage before its write is issued, which takes six cycles
from the end of the pass to the start of the next one for a predecessor read
and five for a refill. Rates, Overlapped bucket side, assumes two and three
(Known issues). Writes beside a pass are issued one at a time, so an INSERT
takes about seven cycles from its arrival to its last write while a pass runs.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The lane was synthesized and placed and routed alone at 120 MHz with
flow/ooc.sh as flow/run_ooc.sh calls it for ``make ooc`` (the other units of
``make ooc`` were not run), on the RTL of this change. The results are given
in the following table.

===============================  ==========================
Figure                           K = 3 (default)
===============================  ==========================
LUT4                             1,618
TRELLIS_FF                       2,026
TRELLIS_DPR16X4 (queues)         68
CCU2C                            91
EBR (DP16KD)                     3
Logic cells, nextpnr             2,270
Routed Fmax, seeds 1, 2, 3       128.17, 126.12, 124.67 MHz
===============================  ==========================

The worst routed path of seed 1 runs from the entry stage through the decoder
to the corrected word of the check stage (eight LUT4, 7.80 ns, of which 5.97 ns
is routing). Seeds 2 and 3 end at the update queue, from its read pointer
through the distributed RAM and the update decode to the enables of the relink
registers (7.93 ns) and back to the read address of the queue (8.02 ns). The
path from the bank output (4.1 ns clock-to-out) through the next-field compare
to the write hold flags has two LUT4. No register-to-register path in the synthesized netlist has more than
eight LUT4 levels, counting a carry chain as one, except the update queue's
read pointer and start flag, which have eight behind a distributed RAM read.

The lane at K = 3 is 23% smaller than the first version (2,953 logic cells),
and 32 lanes would take about 72,600 of the 83,640 logic cells of the device,
so the lane still does not fit beside the rest (Known issues). The logic cells
are shared out as follows: the two request queues in distributed RAM 408 (the
walk queue is 155 bits wide and the update queue 111), the decoder about 245,
the three key compares about 180, the bound checks and the bound multiplexers
of the running keys about 205, the encoder and the relink check bits about
150, the drain beats 74, the write and read-start multiplexers about 145, and
the control, counters and stale-write checks the rest.
The levers applied are one-key requests, queues in distributed RAM, one set of
key compares for the window entry and the bank word, relinks that write only
the next link and the check field from held check bits, no word copy outside
the window, and an update queue read in place.

Resolve stage
-------------

The overlapped bucket side (``bucket_side``) replaces ``bucket_unit`` when
``engine`` is built with ``BUCKET_SIDE`` = 1. It holds the eight lanes, the
handle RAM with the free chains, the stamp counter, the table of receives in
flight, the relink log and the resolve stage. B keeps its sequencer and its
command and answer port (Posted side and bucket side), so headers, appends,
claims, drains and re-arms retire as before. Receives are sent to the lanes
ahead of their turn through a second port, and the MATCH command at a
receive's turn starts its resolve. The rules are E8 to E19 (Sequencing
rules), and the lane is the one of Bucket lanes with the changes that they
bind to it.

Every request to a lane leaves a register of ``bucket_side`` and is
registered again inside the lane, and every record, drain beat and status
output of a lane is registered at the lane and again on arrival. A lane
takes one request per cycle. Updates, drain reads and resumes of the
command in progress take the request register of their lane before walks.

The parameters are given in the following table.

==================  =======  ================================================================
Parameter           Default  Meaning
==================  =======  ================================================================
``KEYS``            3        K, walks batched into one pass of a lane
``MATCH_LIMIT``     6        M = 2K, largest match limit of a key
``SPARE_DEPTH``     5        S = 2K - 1, largest spare depth of a key
``LANE_RECEIVES``   6        receives counted against one lane (E17), 2K
``LOG_DEPTH``       32       entries of the relink log, recent inserts included
==================  =======  ================================================================

The ports that differ from ``bucket_unit`` are given in the following table.

=====================  =====  ===============================================================
Port                   Width  Meaning
=====================  =====  ===============================================================
``issue_valid``        1      a receive is sent to its lanes in this cycle
``issue_ready``        1      the receive at the issue pointer can be sent
``issue_op``           7      operation tag of the receive, its operation queue index
``issue_comm``         16     communicator
``issue_src``          16     source rank, 0xFFFF for any-source
``issue_tag``          31     tag
``issue_any_tag``      1      any-tag
``issue_drop``         1      the oldest receive in flight retires without a MATCH
``issued_valid``       1      a receive is in flight
``issued_op``          7      operation tag of the oldest receive in flight
``cmd_op_tag``         7      MATCH: operation tag of the receive to resolve
``caught_up``          1      P has visited no operation behind the one that B holds
``settled``            1      every lane idle, the log empty and no receive in flight
``recent_count``       6      recent inserts held in the relink log
=====================  =====  ===============================================================

Sending walks
~~~~~~~~~~~~~

``engine`` fetches up to 28 operations ahead of its retire pointer. An
issue pointer runs over them in operation order and skips everything but
receives. A receive is sent once P has visited it, while the engine is in
matching mode, when fewer than ``IN_FLIGHT`` receives are in flight and when
every lane that it walks counts fewer than ``LANE_RECEIVES`` receives. It
is numbered in the order sent, modulo 128, and that number is its tag in the
lanes. It enters the receive table at its number modulo 8 and sends one
WALK to its bank, or one to each of the eight lanes for an any-source
receive, all in the same cycle. A receive counts against each lane that it
walks from then until it resolves. Its removal is queued at the resolve, so
it never counts longer in the lane of its removal.

The walk carries the limit and spare depth of E10. The claimers c are the
receives among the five sent before it that are still in flight and overlap
it, which means that the communicators are equal, the sources are equal or
either is any-source, and the tags are equal or either is any-tag. The key
gets a limit of min(c + 1, 6) and a spare depth of min(c, 5), no bound, and
the lane takes the horizon and the marker itself when its pass starts.

Records
~~~~~~~

Each record names up to three keys by their operation tags. Only a key
position with a match or end bit is read, because the other positions can
hold the tags of an earlier pass, and a key whose receive is not in the
table is ignored. For every receive and lane the
table keeps the marker and horizon of the pass, the matches in list order
(slot, stamp, predecessor, successor and tail flag), a claimed bit for each
match, the end reason and the stamp of the entry where the key ended. Until
the first record of a pass arrives, the marker is taken as the lane's
``marker`` output when the walk was sent, which is never later than the
marker of the pass. A match is marked claimed when it arrives, if the
relink log holds a removal of its slot in that lane after the marker, and
later whenever a removal of its slot in that lane is queued.

The bound of an any-source receive (E11) is the oldest first match among
its lanes, restarted by each resume. When it becomes older, it is sent to
every lane on the bound port, at most one receive per cycle. A bound that
is sent late or not at all only makes a key compare more entries.

Resolve
~~~~~~~

B sends the MATCH of a receive at its turn, after every earlier operation
has retired. The resolve waits until every lane of the receive has ended
its key and decides in that cycle. The candidates are the first
unclaimed match of each lane and every recent insert of its lanes that the
receive satisfies, whose insert comes after the receive's marker in that
lane and that is not yet taken. The choice is the oldest candidate by stamp.
A lane is stuck when it offers no unclaimed match, did not end at its tail
or horizon, and either there is no choice or its key stopped at an entry
older than the choice. The outcomes are given in the following table.

=================================  ==========================================================
Case                               Action
=================================  ==========================================================
Some lane ended with ERROR         answer 3, the receive is handed back and the engine fences
No lane stuck, a choice            removal queued, answer 0 (RCV_MATCHED)
No lane stuck, no choice           answer 1, B appends the receive (E4)
Some lane stuck                    each stuck lane resumes, and the decision is taken again
                                   when they have ended
=================================  ==========================================================

A stuck lane resumes after the last match that it reported, or from the head
when it reported none (``req_head``). The RESUME carries the receive's
marker and horizon in that lane, its limit and spare depth, and for an
any-source receive the current choice as its bound. The reports of a stuck
lane are cleared. The claimed bits of the other lanes stand, which drops
their taken reports as E11 asks, and the bound restarts from the choice.

A matched receive gets the header's payload handle from the handle RAM,
whose word in ``bucket_side`` also holds the header's source rank. The
communicator and tag of the header are the receive's own unless the receive
is any-tag, and the source is the receive's own unless it is any-source. A
recent insert brings its fields from the log. For an any-tag receive the
header's word is read with a DRAIN request to its lane, which waits behind
the removal in the lane's update queue and returns the word unchanged,
because a removal never writes the removed word.

The handle words of the current choices of the oldest receive in flight and
of the one behind it are read ahead in handle RAM cycles that no command
uses. The choice of the second receive is taken as if the first one's choice
were claimed already. When the MATCH finds the handle word of its choice
read, the removal is queued and the answer sent in the cycle after the
decision. A handle write to a slot that has been read ahead discards the
copy.

Removal and the relink log
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every insert and removal enters the relink log when it is queued. An entry
holds the lane, the kind, the slot, its predecessor or the head flag, its
successor or the tail flag, and the update number. An insert entry also
holds the header's match fields, its stamp and a taken mark, so the recent
inserts of E13 are kept in the log. The log is a queue in the order of
queuing, and each lane numbers its updates in 8 bits from 1 after a CLEAR.

A removal of a reported match starts from the predecessor and successor of
the record. A removal of a recent insert starts from the insert's own
predecessor and no successor. Every later log entry of the lane is then
applied in order (E15):

* a removal of the predecessor gives that entry's predecessor, or the head
  flag,
* a removal of the successor gives that entry's successor, or the tail flag,
* an insert whose predecessor is the removed entry gives it a successor.

``bucket_side`` keeps for each lane the tail and count that the queued
updates leave, and an insert takes that tail as its predecessor. A removal
of that tail moves it to the removal's predecessor.

Release and exit
~~~~~~~~~~~~~~~~

The entry at the head of the log leaves it when its lane's ``marker`` has
reached its number and no receive in flight that walks that lane has a
marker before it. A removal's slot is then released: its handle word is
written with the free chain's head and a clear live flag, and the slot
becomes the head of the bank's free chain (E16). The live flag of a removed
slot is therefore cleared at its release, and not when its receive resolves
as E19 states. A drain waits for every release (E18), so the slot scan still
never emits a delivered header. A recent insert leaves with its entry. Entries leave in order, so an entry can wait behind an older one
of another lane, which only delays its release.

The free count of a bank that P reserves against counts a slot waiting for
release as used. While P has visited nothing behind the operation that B
holds (``caught_up``), the waiting slots are counted as free, because no
receive is then in flight that could hold them, and an insert that finds the
free chain empty waits for their release. This gives P's retry after a
failed reservation the wait of E16 without a change to P.

Inserts
~~~~~~~

A header that retires as HDR_STORED takes the head of its bank's free chain,
and the next free slot, read ahead, becomes the new head. The handle word of
the slot is written with the header's source, the payload handle and the
live flag. The handle word of the new head is then read in a free handle RAM
cycle for the next free slot, and a release, which pushes a slot on the
chain, makes the old head the next one without a read. The header gets the
next stamp, enters the log with the queued tail as its predecessor, and its
INSERT is queued at the lane. The answer is sent when the INSERT has been queued, so
a drain always finds the header (E19). An insert refuses with a full bank
when the free chain and the slots waiting for release are both empty, and
with no stamp room when the next stamp lies 2^27 after the oldest live stamp,
which is the oldest of the lanes' head stamps and the stamps of the inserts
in the log.

Drain, re-arm and fence
~~~~~~~~~~~~~~~~~~~~~~~

A DRAIN command is taken only when ``settled`` is set (E18). The oldest head
among the lanes is read with a DRAIN request, its handle word is read, the
header is answered, and a REMOVE of the head with the successor from the
word is queued. The next DRAIN command waits for the lanes to settle again.
A head word that is uncorrectable sends its bank to the slot scan (Fenced
drain recovery). The scan reads the handle word of every slot of the
scanned banks and the bank word of every live one, and keeps the oldest
readable entry as a candidate beside the other lanes' heads. Each entry
drained from a scanned bank costs one scan, and its handle word is written
with a clear live flag. When no readable entry is left, the first unreadable
one in slot order is emitted as DRAIN_HDR_BAD, and when none is left at all,
the scanned lanes are cleared. A re-arm clears every lane, restarts the
update numbers and rebuilds the free chains.

When the engine fences, no receive is sent, and the receives in flight are
dropped as B hands them back. Updates already queued at the lanes are
applied. The lane has no request that drops its queued walks and resumes
(E19), so they run to their end, and their records are ignored.

Limits
~~~~~~

The handle RAM of ``bucket_side`` holds 4,096 words of 44 bits (source 16,
payload handle 20, live 1, check 7), which takes five 2K x 9 blocks in width
and two in depth, ten blocks against the six of the serial store. Four
engines then need 202 of the 208 blocks. Its injection groups (ECC and scrub) are
0 check [6:0], 1 live [7], 2 handle [27:8] and 3 source [43:28].

The sizes follow from the rules as given in the following table.

=================================  ========  ======================================================
Item                               Size      Derivation
=================================  ========  ======================================================
Receives counted against a lane    6         2K (E17), so M = 6 covers every claim a key meets
Walk queue of a lane in use        6         one WALK or RESUME per counted receive
Receives in flight                 8         more than 2K, so that specific-source receives of
                                             several banks overlap
Relink log                         32        7 removals and 16 inserts after the oldest marker
                                             in use, 1 own removal and 8 not yet applied
Recent inserts held                16        each was in P's waiting list when the oldest
                                             receive in flight was sent
Update numbers live in a lane      < 128     the log holds at most 32, so the modulo-256
                                             comparison of E9 holds
=================================  ========  ======================================================

The relink log holds every entry after the oldest marker in use. That marker
belongs to a receive in flight, and while it is in flight B resolves at most
the seven receives sent before it and retires at most the 16 headers that
were waiting when it was sent. B waits at a full log, and because the
entries not yet applied leave on their own, this wait always ends.

The recent inserts are not in P's waiting list, so they take none of its 16
entries. ``recent_count`` gives their number for P to count against the
list (E13), and ``posted_unit`` does not yet take it (Known issues).

Measured rates
~~~~~~~~~~~~~~

The rate cases were run with ``BUCKET_SIDE`` = 1 in the short run of
tb/run_engine_tests.sh (Verilator, RTL of commit f5b57e6 with the second
version of ``match_lane``). The cycles per operation of each rate segment
are given in the following table, against the budget of six. The
20,000-operation replays were not run.

======================================  ======================  ======================
Case                                    Serial bucket store     Lanes
======================================  ======================  ======================
engine_rate_first_entry                 11.03                   7.72 and 7.28
engine_rate_third_entry                 22.02                   5.44 and 5.10
engine_rate_eighth_entry                27.02                   5.79 and 6.12
engine_rate_anysource_heads             22.75                   8.59
engine_rate_anysource_eighth            27.02                   6.68
engine_rate_distinct_keys               11.08 and 16.08         7.63 and 7.63
engine_rate_alternating                 10.05                   4.62 and 4.71
engine_rate_header_stored               9.03                    5.03 and 5.03
engine_rate_header_burst                4.12                    4.12 and 4.12
======================================  ======================  ======================

Five of the nine cases miss the budget: first_entry, eighth_entry (its
second segment), anysource_heads, anysource_eighth and distinct_keys. The
receives of first_entry, anysource_heads and distinct_keys remove the
head of a bucket, which the lane follows with a window refill read before
its next pass can start. How much of their miss this accounts for has not
been measured. The serial figures are those of Rates.

Batched passes
--------------

``pass_side`` replaces ``bucket_unit`` when ``engine`` is built with
``BUCKET_SIDE`` = 2. It has the engine ports of ``bucket_side`` and holds
eight ``pass_lane`` banks, the receive and pass tables, the record queues
and resolve, the window headers, the handle RAM of 27-bit words with the
free chains, the stamp counter, drain, fence handling and slot release. It
was built to find out whether a side whose claims reach back only one pass
fits the device. It does not (Choice of bucket store).

A pass carries up to ``KEYS`` = 4 receives, consecutive in operation order,
through the lanes that they use. Key k is the k-th receive of the pass. A
lane reads one pass at a time from its head, one entry per cycle, and every
key active in the lane is compared with every entry that the older held pass
has not taken. A key ends at a match that no earlier key of the pass still
searching in that lane also matches (a free match), at its (k + 1)-th match,
at the tail, or, for an any-source key without a match yet, at an entry
newer than the bound that B broadcasts. A lane keeps the records of two
passes in distributed RAM, each with the predecessor's check bits, stamp bit
0 and slot, so that a removal relinks without a read.

For the oldest pass B merges the record queues of its lanes oldest entry
first and gives each entry to the first key that matched it and has no
entry yet, which is the oldest match that no earlier key took. Every bank
choice is marked taken in its lane at once, so the lane's next pass can
start. A receive is answered at its turn once its mark is out, and its
removal is sent then. A receive without a bank entry takes the oldest
window header that it satisfies, one compared per cycle, or is appended
(E4). A header answered HDR_STORED waits in a list of 32 window headers
until its insert goes to its lane, which is held while a started receive of
that lane is unresolved or has no bank entry, and a lane starts no pass
while it holds a window header. A mark ends when its slot is released, and a
slot is released once no pass that started before its removal is still
reading. A receive handed back before its turn gets its mark undone when its
pass closes. A drain takes the oldest lane head by a one-key pass and
removes it.

The rules were reviewed before the RTL (design review, Review of the
batched-pass bucket side) and model-checked (Model checking). The lane's
interface is the record of a pass, the commands PASS, TAKE, REMOVE, INSERT,
CLOSE, READ, CLEAR and UNTAKE, and the key and bound buses. Its unit
testbenches are tb_pass_lane_smoke and tb_pass_lane.

Head lists
----------

``list_store`` is a serial bucket store with the ports of ``bucket_unit``,
selected by ``BUCKET_SIDE`` = 3. It keeps rules E1 to E7 and makes every
bucket-store access in operation order, one decision at a time. Each bucket
keeps a head list of its first ten entries: slot and stamp in distributed
RAM, and a 12-bit fingerprint (comm 3, src 3 and tag 6 bits, each the XOR of
the field's chunks rotated by their index) with an order matrix in
registers. Entries stay where they were put, because every put is the newest
entry of its list and a removal only clears it.

A receive compares its fingerprint with every entry of its lists in the
cycle that takes it, and an any-source key ignores the src part, an any-tag
key the tag part. A specific-source receive reads the bank word and the
handle word of its oldest candidate (the confirm read) and decides on the
full fields three cycles later. An any-source receive takes the oldest
candidate of each bucket into the oldest tree and confirms the winner. A
candidate whose word does not match is dropped for that receive, and the
decision is taken again. A bucket without a candidate whose chain continues
is walked as in ``bucket_unit``. A removal clears the entry and frees the
slot, and when the chain continues the list is refilled by one checked read
of the entry behind it. Links of list entries are never read, so a removal
inside the list writes no relink. A receive is removed only after its
confirm read and handle word pass the check. With ``BUCKET_SIDE`` = 3 the
engine sends the next bucket command in the cycle of the answer.

The proposal was reviewed (design review, Review of the head-list bucket
store). The engine cases engine_hl_*.txt cover collisions, removals at
every position and resizes of the list.

Choice of bucket store
----------------------

Each store was placed and routed alone at 120 MHz (runs/bucket_side_fit.rst).
The cells that the device would need with each are given in the following
table, from the whole design with the serial store (66,540 logic cells,
commit cafb75d), so 37,900 for the rest of the design.

====================  ==============================  =======================  =========
Store                 Cells alone                     Design                   Fill
====================  ==============================  =======================  =========
``bucket_unit``       7,162 a store                   66,540                   79%
``list_store``        10,917 a store                  81,570                   98%
``pass_side``         26,994 with its eight lanes     145,900                  174%
``bucket_side``       2,270 a lane, 32 lanes          more than 110,500        over 132%
====================  ==============================  =======================  =========

Only the serial store fits, and the whole design did not finish routing at
80% of the logic cells (K15). It is the default. The engine rate cases of
each store are recorded in runs/bucket_side_fit.rst.

Walk and oldest tree
--------------------

A specific-source receive compares its bucket's window. If the window holds
no match and the bucket has more entries than the window, the receive walks
the bank from the first entry behind the window, one entry per cycle, until
its first match or the tail. An any-source receive compares all eight windows
at once, and a wrap-aware minimum tree over the stamps picks the oldest first
match. Buckets whose windows hold no match but have deeper entries are walked
in lockstep, each lane stopping at its first match, at its tail, or at an
entry newer than the best match so far. A bucket whose window holds an entry
newer than the best match needs no walk, because its deeper entries are newer
still.

Posted side and bucket side
---------------------------

The plan's operation table of eight entries is replaced by a 128-entry
operation queue read by two pointers and a waiting list for missed headers
that is as deep as the queue (Waiting list and claims). With the table, one deep specific-source walk and seven missed
headers behind it filled every entry, and a later header that hit a posted
receive waited about 5 us for the walk. The table also let a later header
take a receive owed to an earlier header that was waiting, and let several
walks and relinks of one bucket overlap, which needed forwarding of links,
predecessor images and tail snapshots at commit.

The posted side (P, ``posted_unit``) visits operations in order, ahead of the
bucket side.

* For a RECEIVE it reserves one posted slot.
* For a HEADER it searches the committed posted store, first the head window
  and then RAM rows of four from the end of the window. A hit takes the
  receive and emits HDR_MATCHED at once. A hit in the window is compacted in
  registers. A hit behind the window is removed later by a row shift.
* A miss reserves a bucket slot in the header's bank (free slots of the bank
  less the slots already reserved, and stamp room) and puts the header in the
  waiting list.

A search of the RAM rows is a sweep, one row per cycle from the head. A
second header joins the sweep when the operation behind the first is a
header that misses the window, while rows of the first pass are still to be
read and while the removal queue has room for both.
Every row is then compared with both headers in the same cycle, and the
earlier header takes its first match in the row before the later one
chooses, so the later header never takes the receive that the earlier one
takes. A header that joined after the first rows had passed the compare
reads them again once the first pass has ended. A match found there lies
ahead of any match from the first pass, so it is taken instead. Each header
therefore takes the first receive by position that it satisfies and that
the earlier header did not take. A third header waits for the next sweep.

The two headers finish in operation order, the later at least two cycles
after the earlier, and each enters the waiting list or emits HDR_MATCHED when
it finishes. No append runs while a sweep is open, so rules E3 to E5
(Sequencing rules) hold as they do for one header. When the earlier header
fails its reservation, or misses with no reservation once P has caught up,
the later header is dropped without a result and is visited again
afterwards.

A receive taken behind the window enters a removal queue and is skipped by
every later search until its shift starts. A shift starts only while P is
idle, no other shift is running and neither the removal queue nor the array
head moved in the cycle before. It moves every entry from the head up
to the taken one a place toward the tail and advances the head, so queued
slots ahead of the taken one are rebased by one position at that moment.
From then on the store is read in the shifted layout. The rows not yet
rewritten are converted on every read from the raw row and the last entry
of the row before it, held in a register, and a read of the first such row
also writes it back. Shift reads use only cycles in which P is idle, and
they pause as soon as a header is read from the operation queue. A search
reads its rows in order from the head, so it passes the first unrewritten
row with the carry at hand and rewrites the rest of the shift as it goes. A
shift read is decided a cycle ahead, and a search or an append starts once
the shift reads already issued have returned, at most three cycles later.
A taken receive at the head needs no shift, and a refill that finds one at
the head drops it and reads again.

The limits of the sweep are given in the following table.

===========================================  ========================================
Item                                         Value
===========================================  ========================================
Headers in one sweep                         2
Removal queue                                4 slots
Room for a search to start                   1 removal slot
Room for a header to join                    2 removal slots
Earliest join                                1 cycle after the header reaches P's
                                             second fetch slot
Shift rate                                   1 row per idle read cycle
===========================================  ========================================

The bucket side (B, the sequencer in ``engine`` with ``bucket_unit``) retires
every operation strictly in operation order, one at a time.

* HEADER: B waits until P has visited it. If it hit or was claimed, nothing
  more is done. If it missed, B pops it from the waiting list and inserts it
  (HDR_STORED), or enters fallback when the bank is full or the stamp limit is
  reached (HDR_RETURNED).
* RECEIVE: B matches it in the bucket store. A hit gives RCV_MATCHED and
  releases its posted reservation. A miss appends it to the posted store as
  described under claims below, or enters fallback when the posted store is
  full (RCV_RETURNED).
* DRAIN and REARM: Modes, drain and re-arm.
* Every retired operation frees its queue slot, which returns its credit.

Because every access to the bucket store (insert, walk, removal) is made by B
in operation order, one at a time, a walk never overlaps an insert or another
removal of the same engine. P runs one sweep, append or refill at a time, and
a shift still in progress is seen by every read through the row conversion
and the removal queue. Neither side needs forwarding of in-flight writes.

Posted search pipeline
~~~~~~~~~~~~~~~~~~~~~~

A row read passes three register stages after its address cycle. The read
stage holds the raw row, converts it to the shifted layout and computes the
check bits of each raw lane, which the converted lanes then select. The check
stage holds each word with the one-hot decode of its syndrome, corrects the
word and compares it with both keys. The compare stage holds the lane
matches, and a match of the first header is taken and finished there. A
search of R rows therefore takes S = 2 + R + 3 cycles (Latency).

Several decisions are taken a cycle early from registers. Each register
equals the value that it replaces whenever it is used, for the reason given
in the following table.

=========================================  ==================================  ==========================================
Decision                                   Taken                               Why the register is exact
=========================================  ==================================  ==========================================
Row bounds and removal queue of a row      at the read stage                   the array does not change during a
                                                                               search, and the queue gains only the
                                                                               first header's slot
Slot of the first header, skipped by the   at the read stage, with a take in   the take reaches the stage registers a
second                                     the compare stage at that moment    cycle later
Window key                                 from the fetch RAM outputs          the key follows the state, and no search
                                                                               starts in the cycle after a sweep
Window hit and oldest window match         when the search starts              the window does not change during a
                                                                               search
Bank of the header being finished          when the search starts and when     the bank changes only with the key
                                           the second header takes over
Commit row, window choice and full flag    during the claim scan               the store does not change during the scan
Store level                                counted                             a commit adds one, a hit or a drained
                                                                               entry takes one, and a refill or a shift
                                                                               only moves an entry
Figures of the next shift                  every cycle                         a shift starts only after a cycle in
                                                                               which the queue and the head did not move
=========================================  ==================================  ==========================================

The following steps take effect a cycle later than the decision that causes
them. None of them changes a result.

* The reads of an ended sweep are dropped a cycle late and count as gone in
  that cycle, since only a search uses the compare stage.
* The search depth is reported a cycle after the finish.
* A shift can start a cycle later (Posted side and bucket side).
* No search starts in the cycle after an abandoned sweep.
* A miss whose reservation fails is pushed only when P had caught up a cycle
  earlier, and otherwise takes the retry of rule E1.

The lane RAMs also read the head row in every idle cycle without a write, so
their read enable does not wait for the search decision. Only the reads that
the sequencing asks for enter the pipeline.

Posted side alone
~~~~~~~~~~~~~~~~~

``make ooc`` places and routes ``posted_unit`` alone at 120 MHz, a third above
``core_clk``, on seeds 1 to 3 side by side (``POSTED_SEEDS`` of
flow/run_ooc.sh). The figures below come from flow/ooc.sh as flow/run_ooc.sh
calls it, and the other units of ``make ooc`` were not run. Synthesis is
flow/synth.tcl, as for the whole design. The results before and after the
pipeline above are given in the following table, both columns from the same
synthesis script and nextpnr options. The 93.31 MHz recorded earlier for seed
1 (Known issues, K15) came from an earlier run of the same RTL.

=========================================  ========================  ========================
Figure                                     RTL of commit 60baa13     RTL of this change
=========================================  ========================  ========================
LUT4                                       5,330                     5,287
CCU2C                                      258                       266
TRELLIS_FF                                 3,012                     3,167
TRELLIS_DPR16X4                            70                        70
DP16KD                                     12                        12
Most LUT levels between registers          11                        8
Logic cells, nextpnr                       6,520                     6,501
Routed Fmax, seed 1                        96.82 MHz                 127.57 MHz
Routed Fmax, seed 2                        88.45 MHz                 125.13 MHz
Routed Fmax, seed 3                        not run                   126.71 MHz
=========================================  ========================  ========================

The worst routed path of seed 1 runs from the one-hot syndrome of the check
stage through the correction, a tag part and the source field of the first
key's compare to the register of its lane choice, seven LUT levels and 7.84 ns
of which 75% is routing. Seed 3 is limited by the idle decisions (shift read,
pipe state, drain and append choice) into the state register, six LUT levels
and 7.89 ns. Before, the longest paths ran from the compare stage through the
finish of a header to the valid bits of the reads in flight and to the key
registers, eleven LUT levels.

LUT levels are counted on the synthesized netlist, with a carry chain or a
distributed RAM read as one level. The LUT mapper of Yosys trades depth for
area on every path up to the delay of the unit's longest one, so the key
compares and the check trees keep their intermediate nets (keep attribute),
which holds them to their own depth. A flattened synthesis counts LUTs as the
whole design does. The hierarchical synthesis that ``make unit-costs`` uses
(flow/synth_units.tcl), run on ``posted_unit`` alone, gives 6,082 LUT4 per
engine before and 5,602 after, of which the 17 key compares
(``posted_key_match``) take 867 and the five check trees 570. Before, the four
lane decoders took 1,552 there, because each computed its correction from a
full 100-bit word. The added flip-flops hold mainly the window key (63) and
the one-hot syndromes of the check stage (96), while the claimed header no
longer has a register of its own (83).

Waiting list and claims
-----------------------

The waiting list holds the headers that P has searched and missed and B has
not yet retired, in operation order. Every header in it is an operation
between B's retire pointer and P's visit pointer, so the list never holds
more than the 128 operations of the queue. It holds 128 headers, and P never
stops on it.

Entry i of the list lies in bank i mod 8 at row i / 8. Each of eight header
banks is distributed RAM of 16 rows (TRELLIS_DPR16X4) holding comm, src, tag,
payload handle and a live flag. Eight further banks of 16 rows hold each
entry's operation number, bucket, reservation flag and claimed flag. B reads
only the head entry, whose figures are read into registers in the cycle
before it becomes the head, so the bucket side's decisions see no RAM read.

When B appends a receive, P first offers it to the waiting list. The claim
scan reads one row of the header banks a cycle, starting at the row of the
oldest header, and compares the eight live headers of the row with the
receive. The matches of a row are registered, and the first row with a match
gives the claim, its lowest lane holding the oldest of them. The first
waiting header that the receive satisfies therefore claims it. B then emits
RCV_POSTED for the receive and HDR_MATCHED for the header, and the header
stays out of the bucket store. Otherwise the receive is written at the tail
of the posted store (RCV_POSTED). The commit cycle rewrites the claimed
header's live flag to zero from the row that it reads for the header's
fields, so no later append is offered that header. It stays in the list,
marked claimed, until B reaches it and retires it without a result, and its
bucket reservation is given back then.

The cycles of the claim scan before the commit cycle are given in the
following table, for a list of n headers whose oldest header lies in lane h
of its row. The 16-entry list that it replaces read one header a cycle, which
took n + 1 cycles for a receive that was posted (17 for a full list) and
j + 1 for a claim by its j-th header.

=======================================  ===============================  ===============
Outcome                                  Scan cycles                      n = 128, h = 7
=======================================  ===============================  ===============
List empty                               1                                -
Receive posted                           ceil((h + n) / 8) + 1            18
Claimed by a header of the k-th row read k + 1                            2 to 18
=======================================  ===============================  ===============

This keeps MPI order. Every header before the receive in operation order has
been retired by B and is in the bucket store, where the receive's own match
finds it. Every header after the receive that P searched before the append
and that has not matched is in the waiting list, and the oldest satisfying
one gets the receive. Every header searched after the append finds the
receive in the committed store. Since every append claims first, no posted
receive is ever left beside a waiting header that satisfies it.

Reservations and the stop rule
------------------------------

Capacity is reserved when P visits an operation. No operation is then handed
back after a later one has committed. P stops and waits for B whenever it
reaches a DRAIN, a REARM or a reservation that fails. The waiting list cannot
fill (Waiting list and claims). A bank's reserved count and the reserved
header count are eight bits, enough for every header of the queue.
After a failed reservation P waits until B has retired every earlier
operation and then visits the operation again. A header is searched again,
because receives appended meanwhile may now match it, and a hit needs no
slot. If the reservation still fails, P stays stopped until that operation
has retired too. B retires it without a slot. It enters fallback and hands
the operation back only if the slot is needed, so a receive that matches an
unexpected header is still matched. No later operation has been visited, so
none has committed before the engine knows whether it falls back.

Sequencing rules
----------------

The following rules were fixed when the engine was modelled (Model checking),
and each is checked by ``make model`` unless its statement says otherwise. E1
to E6 hold for the engine as built. E8 to E19 are the rules of the overlapped
bucket side, in which receives walk per-bank lanes while earlier operations
resolve. They were fixed by the model of that pipeline before its RTL is
written. Where a rule binds the lane (``match_lane``), it says so, and the
lane must meet it before ``engine`` instantiates it. The engine as built
still makes every bucket-store access in operation order, one at a time
(Posted side and bucket side).

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Rule
     - Statement
   * - E1
     - When a reservation fails, P stops until every earlier operation has
       retired, then visits the operation again, and a header searches again
       because an append may have landed. If the reservation fails again, P
       stays stopped until that operation has retired as well. The first
       model run found a later header committed behind a fallback trigger
       without this hold.
   * - E2
     - B retires an operation only after P has visited it, receives included,
       so every reservation is counted before B uses the store.
   * - E3
     - P runs header searches and appends one at a time. A header that misses
       enters the waiting list in the same step as its search, before any
       append can run, because an append in between would miss it.
   * - E4
     - An append compares the receive with the waiting list oldest first. The
       claimed header leaves the list and gives back its bucket reservation.
       Its HDR_MATCHED leaves directly behind the receive's RCV_POSTED, and
       it later retires with no result of its own. The design compares eight
       waiting headers a cycle and keeps the claimed header in the list,
       offered to no later append, until it retires, and its reservation is
       given back then. The later release can only fail a reservation that
       the model grants, which takes the path of E1.
   * - E5
     - A header is never stored while a posted receive satisfies it, and a
       header that hits in the posted store never takes a receive that an
       earlier waiting header satisfies.
   * - E6
     - In fallback every operation not yet committed is handed back in order,
       and its waiting-list entry and reservations are released.
   * - E7
     - Withdrawn. It made every bucket-store access in operation order, one
       at a time, because the first overlapped design let a later walk read a
       slot that an earlier receive had freed and an insert had reused. That
       order costs 11 to 27 cycles per receive against the budget of six.
       E8 to E19 replace it.
   * - E8
     - A lane has a pass unit and an update unit. Inserts and removals are
       queued ahead of every walk or resume that has not started, keep their
       order among themselves, and start one after another. An update that
       needs no bank read runs beside a running pass and uses only the write
       port. These are an insert, whose old tail word comes from the tail
       image, and a removal whose predecessor word is the window entry or the
       word that the lane wrote last. An update that reads the bank (a
       predecessor read or a window refill) waits until the running pass has
       ended. A pass starts only when no update is queued at the lane or in
       progress, so every removal queued before it is in the bank that it
       reads. A running pass can read words that later updates have
       rewritten. It then skips an entry removed after its marker, which the
       claim mask drops anyway (E12), or reaches an entry inserted after its
       marker, which ends the key at the horizon (E9). The model found no
       case that needs the pass to see the older words. The lane must
       forward a word still in its write stages to a read of the same slot,
       and must never read and write one bank address in the same cycle. The
       model holds no write stages, so this forwarding is not checked there.
   * - E9
     - Inserts and removals are numbered per lane, in the order in which the
       engine queues them there, in ``SEQ_BITS`` = 8 bits compared modulo
       256. A lane that starts a walk takes up to K walks from the head of
       its walk queue into one pass. A resume is a pass of its own. When a new
       pass starts, each key records its marker in that lane (the number of
       the last update that the lane has applied) and its horizon, which is
       the stamp of the lane's tail entry at that moment, or none when the
       bucket is empty. An update after the marker is one whose number is
       greater. An entry newer than the horizon, or any entry when there is
       none, ends the key without a compare. The lane takes the horizon from
       its own tail image and returns it in its records, and a RESUME carries
       it back. A horizon taken when the walk is sent misses an insert that
       overtakes the walk (design review OR-2), and the model then posts a
       receive that a stored header satisfies (overlap_horizon).
   * - E10
     - A new pass compares the head window in its first cycle and reads one
       entry per cycle behind it. The engine gives every key its own match
       limit and spare depth with the walk. Let c be the number of receives
       among the 2K - 1 sent just before it that are still unresolved and
       overlap it, which means that some header satisfies both. The key then
       reports at most min(c + 1, M) matches and compares at most min(c, S)
       entries behind its first match, so a key that overlaps no receive in
       flight stops at its first match. A key reports its first match and
       every match within its spare depth, and it stops at its match limit,
       at the end of its spare depth, at the tail, at the horizon or at its
       bound (E11). A match record carries the slot, stamp, predecessor slot
       and successor slot of the entry as read and a flag that the entry was
       the tail. The end is reported with its reason and the stamp of the
       entry where the key stopped. The lane must add the successor slot (9
       bits) and the tail flag to its records and take the match limit and
       spare depth of each key from the request.
   * - E11
     - The bound of an any-source receive is the oldest first match that its
       lanes have reported. It stops only the search for a first match, so
       the lane must not apply it to a key that already has a match, and
       that key still reports its spares. A lane applies a bound only to a
       pass that was running when the bound was presented, at most four
       cycles later. The model checks delays of two, three and four cycles, and
       at four no key meets its bound. When the
       receive resumes, reports taken by earlier receives are dropped, the
       bound restarts from the receive's current choice, or is cleared when
       there is none, and the RESUME request carries it. With the bound kept,
       the model found the resumed lane stopping at once and the receive
       resuming for ever.
   * - E12
     - A reported match is no candidate when the relink log holds a removal
       of its slot in that lane after the receive's marker in that lane (the
       claim mask).
   * - E13
     - A header retired as HDR_STORED stays in the waiting list with its slot
       and stamp (a recent insert) until its insert has been applied and no
       unresolved receive has a marker before the insert in that lane. It is
       a candidate of every receive of its lane whose marker precedes the
       insert, until one receive takes it and marks it taken. An append is
       offered only to waiting headers that have not retired. Recent inserts
       count against the waiting list, and P stops at a full list.
   * - E14
     - A receive resolves at its turn, once every lane of it has reported.
       Its choice is the oldest candidate, and it is final when every lane
       either offers an untaken report, or ended at its tail or horizon, or
       stopped at an entry newer than the choice. Otherwise each other lane
       resumes after the last match that it reported, or from the head when
       it reported none, with the receive's marker and horizon in that lane.
       The entry of an end record is never a resume point, because a key
       that ends at its horizon or bound has not compared it. The lane must
       accept a RESUME that starts at the head and compares the window. A
       receive with no candidate whose lanes all ended at the tail or horizon
       is appended (E4). A receive counts as resolved once it is matched or
       handed to P for its append.
   * - E15
     - Every insert and removal enters the relink log when it is queued. An
       insert records as its predecessor the tail left by the updates queued
       at its lane. A removal starts from the predecessor and successor of
       the report, or of the insert's log entry when it takes a recent
       insert, and then applies every later log entry of the lane in number
       order: a removal of the predecessor gives that entry's predecessor, a
       removal of the successor gives that entry's successor, and an insert
       behind the removed entry gives the successor that it lacked. An entry
       leaves the log once it has been applied and no unresolved receive has
       a marker before it in that lane.
   * - E16
     - A removed slot keeps its word and returns to its free chain, last in
       first out, once the removal has been applied and no unresolved receive
       has a marker before the removal in that lane. Slots waiting for
       release count as used when P reserves a slot. After a failed
       reservation P visits the operation again only when every earlier
       operation has retired, every lane has applied its queued updates and
       every slot that they free has been released. B checks the bank and the
       stamp room for that operation only at the same point. No later receive
       has been sent by then, so every held slot is released, and no header
       is handed back while a slot that it could use waits for release. The
       release and this wait are model-checked, the wait in the fallback run
       at a full bucket (overlap_fallback).
   * - E17
     - At most 2K receives are counted against a lane. A receive counts in
       every lane that it walks from the cycle its walk is sent until it
       resolves, and in the lane of its removal until that removal is queued
       there. B sends walks in operation order and stops at a receive whose
       lane is full. A key therefore meets at most 2K - 1 claims, which M =
       2K covers, and the walk queue of a lane needs 2K entries. After the
       oldest marker still in use there are at most 2K - 1 removals and 16
       inserts (E13), so the live update numbers of a lane span fewer than
       the 128 that the comparison of E9 allows. Model-checked at K = 1
       (overlap_lanes).
   * - E18
     - DRAIN and REARM start only when every earlier operation has retired,
       every lane is idle (both queues empty, no pass or update running) and
       every slot waiting for release has been released. Model-checked for
       DRAIN (overlap_drain).
   * - E19
     - When the engine fences, each lane applies the updates already queued,
       in order, and drops its walks and resumes. A removal whose predecessor
       word is uncorrectable leaves that word unwritten and sends its bucket
       to the slot scan (Fenced drain recovery). The live flag of a removed
       slot is cleared in the handle RAM when its receive resolves, so the
       slot scan never emits a header that was delivered, and every header
       answered HDR_STORED has its insert queued before the answer, so the
       drain finds it. Model-checked with one fence per run (overlap_fence).
       Clearing the live flag at release instead of at resolve also passed
       there, because the drain waits for every release.

The overlapped bucket side was checked with the parameters in the following
table. M and S are smaller than in the design so that a key stops short of
the tail of a three-entry bank, which is where a resume is needed. The design
figures of W, K, M and S are derived under Rates.

========================================  ================  ==========================
Parameter                                 Model             Design
========================================  ================  ==========================
Head window W                             1                 1
Keys per pass K                           2                 3
Match limit M, largest per key            2                 6 (2K)
Spare depth S, largest per key            1                 5 (2K - 1)
Claimers c counted per key (E10)          unresolved        unresolved among the
                                          receives          last 2K - 1 sent
Banks, one bucket each                    2                 8
Entries per bank                          3                 512
Receives counted per lane (E17)           3 per engine      2K = 6
Operations queued and not resolved        4                 128
Waiting list, recent inserts included     2                 16
Requests queued at one lane               4                 2K walks, 16 updates
Lane cycles per update                    1, 2 with a read  Rates
Updates beside a running pass             write-only ones   write-only ones
Horizon                                   tail entry        tail entry
Update numbers                            operation number  8 bits per lane
Delay of the bound to the lanes (cycles)  2                 at most 4
Corrected reads per run                   1                 any
Operations per run                        5                 unbounded
Headers stored before the run starts      0 to 3            any
Communicators                             1                 65,536
Tags                                      2                 2^31 and any-tag
========================================  ================  ==========================

Modes, drain and re-arm
-----------------------

An engine is in one of three modes. In matching mode it works as above. It
enters fallback when an operation needs a slot in a full bucket bank or a
full posted store, or when the stamp limit is reached. From then on it hands
back every HEADER (HDR_RETURNED) and RECEIVE (RCV_RETURNED) in order, until
the host drains and re-arms it. A double-bit error in any store of the engine
fences it at once (mode 2). A fenced engine hands back operations as in
fallback, flags bad entries when it drains, raises INT_STATUS[7:4] and counts
the error. DRAIN and REARM are carried out in every mode.

A DRAIN is reached in operation order, after every earlier operation has
been retired. The engine emits every posted receive in post order (DRAIN_RCV),
then every unexpected header oldest first (DRAIN_HDR), then DRAIN_DONE. The
stores are empty afterwards and the mode is unchanged. A REARM is accepted
only when both stores are empty. It reinitialises the stores, free chains and
stamp counter, returns the engine to matching mode and answers REARMED.
Otherwise it is answered REJECTED.

Each bucket holds at most 512 entries. An engine reaches its 4,096
unexpected headers only when the sources spread over the buckets. Fallback
starts at the first insert into a full bank (Conflicting figures).

Fenced drain recovery
---------------------

A drain walks a bucket through its links. When an uncorrectable error is
found in a link or stamp that the drain needs, the rest of that bucket can no
longer be reached by links, and a walk that followed the bad link could enter
a free slot, repeat entries, or never reach the tail. Such a bucket is
drained by a slot scan instead. Every slot of its bank whose handle word is
live is read, and the bucket's entries are emitted in stamp order together
with the other buckets' headers, oldest first. Each entry of a scanned bucket
costs one sweep of its 512 slots, at most 2.9 ms for a full bank. An entry
whose bank word or handle word is uncorrectable has no trustworthy stamp and
is emitted as DRAIN_HDR_BAD after all readable headers of the engine, in slot
order. A slot whose handle word is uncorrectable can therefore be reported as
a bad header although it was free, but a bad entry is never reported as good
and no entry is emitted twice. The posted store has no links. A drain reads
its positions in order and emits an unreadable receive as DRAIN_RCV_BAD in
its place.

A receive that takes an entry whose bank word or handle word is
uncorrectable is handed back (RCV_RETURNED) and fences the engine, and the
entry stays stored. The removal frees the slot at the decision, two cycles
before the check, and the slot is taken back one cycle after the check. Its
handle word is written live with two check bits inverted, so that it reads
as uncorrectable, and the bank's free-chain head, free count and chain
count, the live count and the bucket's scan flag are restored. An insert
that has taken a slot by then is handed back with a fault answer. The slot
scan loads a slot whose handle word is uncorrectable only after every
readable slot of its bank, lowest slot first, so the entry is emitted as
DRAIN_HDR_BAD.

Arrival stamps
--------------

Each stored header gets a 28-bit stamp from a counter that advances with
every insert. Stamp a is older than stamp b when (b - a) mod 2^28 lies in
[1, 2^27). This is correct while every live stamp lies within 2^27 of every
other. The oldest live header is always one of the eight bucket heads, and the
engine tracks the oldest live stamp from its head windows. An insert whose
stamp would lie 2^27 or more after the oldest live stamp puts the engine into
fallback instead (HDR_RETURNED). The window is 2^27 = 134,217,728 inserts,
which at 15 million headers per second is about 8.9 s. The limit is
reached only when one unexpected header has waited about 8.9 s at full rate.
REARM restarts the counter at 0.

ECC and scrub
-------------

Every stored word carries an extended Hamming code (SEC-DED): 8 check bits
over 100 data bits in the bucket and posted words, 8 over 88 in the queue, 8
over 109 in the replay buffer and 6 over 21 in the handle RAM. An all-zero
word has all-zero check bits. The top 16 data bits of a posted word are
written as zero and decoded as constant zero, so they lie outside the code.
A single-bit error is corrected on every read and counted (ENG_ECC_CORR,
LINK_ECC_CORR for the replay buffer). A double-bit error fences the engine
(ENG_ECC_UNCORR). An operation whose queue word is uncorrectable cannot be
trusted as to its opcode and is answered REJECTED or handed back with the
fields as read. A double-bit error in a flit before its sequence check is a
link error that replay covers. After the sequence check the ASIC has released
the flit, and the owning engine is fenced. An uncorrectable word in the replay
buffer is sent with an inverted CRC and is a fatal link error
(LINK_STATE[3]). The link then accepts no operation, and every engine is
fenced (``fence_all``) until a core reset.

A read does not write back the word that it corrects, except for a bucket
word that refills a head window or that a walk repairs, so the error is seen
and counted again at every later read. The posted lanes are swept by the
scrub described below. No scrubber is built for the bucket banks and the
handle RAM (Known issues), and their words are checked only when an
operation or a drain reads them.

Errors are injected for test through ENG_INJECT (interface document,
Registers). A write with the arm bit set selects a store, a bit group and a
single or double flip, and the flip is applied to the next word written to
that store. Writes that initialise a store after a reset or REARM do not
count, so an arm set during initialisation is kept for the first write that
the table names. A bit group is one field of the stored word. A single flip inverts
the lowest bit of the group, and a double flip also inverts the bit above it,
which for the one-bit fields (any_tag, live) is the lowest bit of the next
field. A group number without a field flips nothing. The groups are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Store
     - Next word written
     - Groups (bits of the stored word)
   * - 1 bucket bank
     - an insert's relink of its predecessor, or else the new entry, a
       removal's relink, a refill write-back
     - 0 check [7:0], 1 stamp [35:8], 2 next [44:36], 3 tag [75:45], 4 src
       [91:76], 5 comm [107:92]
   * - 2 posted lane
     - a receive appended behind the posted window, or else the lowest word
       that a shift moves, flipped one bit higher than the group gives
     - 0 check [7:0], 1 handle [27:8], 2 any_tag [28], 3 tag [59:29], 4 src
       [75:60], 5 comm [91:76]
   * - 3 handle RAM
     - an insert, or a removal's free-chain link
     - 0 check [5:0], 1 live [6], 2 handle [26:7]
   * - 4 operation queue
     - the next operation taken by the engine
     - 0 check [7:0], 1 handle [27:8], 2 any_tag [28], 3 tag [59:29], 4 src
       [75:60], 5 comm [91:76], 6 opcode [95:92]
   * - 5 replay buffer
     - the next new result sent, in any engine
     - 0 check [116:109], 1 bhandle [19:0], 2 phandle [39:20], 3 tag [70:40],
       4 src [86:71], 5 comm [102:87], 6 engine [104:103], 7 code [108:105]

A single flip must leave every result unchanged, raise the store's corrected
count, set INT_STATUS[11] and leave the engine in its mode. A double flip must
raise the uncorrectable count, fence the owning engine and set its
INT_STATUS[7:4] bit, and must not count as corrected. A double flip in the
replay buffer instead sets LINK_STATE[3], stops the link as fatal
(INT_STATUS[9]) and fences all four engines. The top-level tests ecc_bucket,
ecc_posted, ecc_handle, ecc_queue and ecc_replay apply both flips to every
group of their store and check these outcomes at the QSPI port and at
``irq_n``, with the scoreboard comparing every result. In the bucket case the
flipped word is the entry behind the head window, so a receive refills the
window from it and the next receives take the refilled entry and follow its
link. The replay case has the ASIC model drop the flit of the flipped result,
so that the result is replayed from the buffer.

Posted scrub
~~~~~~~~~~~~

P sweeps the rows of the posted array that hold receives, from the head row
to the last row and round again, one row per read cycle that no step needs.
A scrub read is issued only when P was idle in the cycle before with no
operation fetched from the queue, no removal queued and no shift running, so
no search, shift, refill or drain read wants the port in that cycle. It
passes the read, check and compare stages of a search read without counting
as one, so a search, append or drain that starts behind it does not wait.
Its live words are decided in the check stage from the array bounds, which
cannot move in the cycle of the read.

* A word with a single-bit error is written back corrected in its check
  stage, three cycles after the read, if P is still idle then. The row
  counts once (ENG_ECC_CORR). A search that would start in that cycle starts
  a cycle later, and the scrub reads already issued behind the write-back
  are dropped and made again.
* If P has left the idle state by the check stage, the write-back is dropped
  without a count, and the row is read again on a later sweep. An operation
  writes a live word only through a shift, which needs an array hit of a
  search that starts after the read, so no operation writes the word between
  a scrub read and its write-back.
* A double-bit error in a live word fences the engine as any other would
  (ENG_ECC_UNCORR).
* The scrub runs in matching mode and in fallback, including the cycles
  between the reads of a drain. A fenced engine is only drained, so its
  store is not swept, and a damaged word is flagged when the drain reads it.

A full store holds 1,016 receives behind the window in R = 255 rows when
its head is not in lane 0. The
sweep period is the time in which the scrub reads all R rows, given in the
following table. At idle every cycle can be a scrub read. At full load the
scrub reads in the cycles in which P has nothing fetched, whose share the
engine rate cases measure (S_FULL).

SCRUB_TABLE

A word moved by a shift carries its error with it, because the shift copies
rows as read. For test, a posted flip armed before a shift is made in the
lowest word that the shift writes, one bit above the bit that the group
table gives, so that it adds a second error to a word that already holds one
instead of cancelling it. The engine cases of the scrub are given in the
following table.

=================================  ==========================================================
Case                               Check
=================================  ==========================================================
engine_scrub_second_bit.txt        a flipped word that nothing reads is counted as corrected
                                   after an idle spell, and a second flip made by a shift
                                   then leaves it correctable
engine_scrub_double.txt            a word with two flipped bits that nothing reads fences the
                                   engine and drains as DRAIN_RCV_BAD
engine_scrub_race.txt              60 rounds in which a header that shifts a flipped word
                                   follows it after 20 to 79 cycles, so that searches start
                                   behind scrub reads of its row
engine_scrub_fallback.txt          a flipped word is corrected in fallback, where nothing
                                   reads the store, and the drain runs beside the scrub
engine_scrub_drain.txt             the scrub corrects the last of 300 receives while a slow
                                   drain empties the store
=================================  ==========================================================

Rates
=====

The link carries 16 x 600 Mb/s = 9.6 Gb/s, which is 60 million flits per
second, 15 million per engine when the traffic spreads evenly. At 90 MHz that
leaves six ``core_clk`` cycles per operation in each engine. The requirements
ask for this rate while matches lie within the first eight entries of each
list. Deeper searches, and misses over long lists, slow the link through
credits.

The cycle budget of B for each kind of operation is given in the following
table. P runs ahead of B and its work overlaps. W is ``WINDOW_DEPTH``. The
measured figures are core_clk cycles per operation in the rate segments of
the engine rate cases (tests/cases/engine_rate_*.txt), taken from the first
accepted operation of a segment to the last result, in the short run of
tb/run_engine_tests.sh with the engine RTL of commit 0d41d17 at the default
depth of one. The 20,000-operation replays made of these cases give the same
figures (runs/rates.rst).

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Operation
     - B cycles
     - Measured
   * - HEADER that hit a posted receive (window)
     - 1
     - 4.12 in a header burst (header_burst)
   * - HEADER stored (entry write, tail relink, window)
     - 3
     - 5 per INSERT of the bucket store; 9.03 in a run of stored
       headers (header_stored, K24)
   * - RECEIVE hit within the first W entries (compare, tree, removal,
       refill read, predecessor relink)
     - 5
     - 11.03 in a run of hits, specific or any-source (first_entry, K22);
       11.08 for distinct keys taken in order (distinct_keys, K22); 22.75
       for any-source hits behind older non-matching heads
       (anysource_heads, K16)
   * - RECEIVE hit at entries W + 1 to 8 (walk of the bank)
     - 18 + n
     - 22.02 at entry 3 (third_entry, K2); 27.02 at entry 8, specific or
       any-source (eighth_entry and anysource_eighth, K19); 16.08 for
       distinct keys in swapped pairs at entries 2 and 1 (distinct_keys,
       K22)
   * - RECEIVE hit at entry 1 alternating with a HEADER stored
     - 8 a pair
     - 10.05 (alternating, K22 and K24)
   * - RECEIVE missed, appended or claiming
     - 5
     - about 17 per receive that posts
   * - Budget per operation
     - 6
     -

A specific-source receive whose match lies within the head window needs no
walk. An any-source receive can still walk other buckets whose window holds
no match but whose newest window entry is older than its match (K16). B serialises
receives, so a later receive never chooses an entry that an earlier one is
taking and never resumes a walk. With the default depth of one, a receive
that matches at entries 2 to 8 walks the bank, one read per entry behind the
window, and its compare and tree stages follow the reads. Whether such
receives hold six cycles per operation is decided by the rate runs, and until
they show it this is a known issue. The eight-entry window, which would find
every such match in registers, does not fit the device (Resources). On the
posted side, a hit within the first eight positions is compacted in registers
with one refill read, about three P cycles.

The rates reached by full-length Verilator runs are recorded in runs/
(receive-only, any-source-heavy, single-bucket and header-only traffic, and
receives matching at the eighth entry). The short runs of tb/run_engine_tests.sh
at commit 0d41d17 give 4.12 cycles per operation for a header burst, and
11.03 for receives matching at the first entry, 22.02 at the third and 27.02
at the eighth, which miss the budget (Known issues). runs/rates.rst records
the full-length runs with the four-entry window and with the one-entry window.

Overlapped bucket side
----------------------

The overlapped bucket side (E8 to E19) is sized by the busiest lane, whose
read port carries the passes and the update reads. Its write port carries the
update writes beside a running pass (E8), the resolve takes one receive per
cycle through its two-stage tree, and P takes one cycle per receive, so
neither limits a run. The figures use W = 1, K = 3, M = 6 and S = 5, with
the match limit and spare depth of each key set from its claimers (E10).
Keys of identical receives meet up to 2K - 1 = 5 claims (E17) and report six
matches, and keys of distinct receives stop at their first match.

The budget assumes the lane figures given in the following table, in lane
cycles of the read port added to a pass. The present figures are those of the
second lane unit (Bucket lanes, commit 2292d6d), measured by its unit
testbench as steady-state averages over passes of three identical keys.

==============================================  ========================  ===================
Request                                         Figure assumed            Present lane
==============================================  ========================  ===================
Pass ending at bank entry n                     W + n + 3                 W + n + 3
INSERT                                          0, beside a pass          1.9
REMOVE, predecessor in the window               0, beside a pass          1.0
REMOVE, predecessor the word written last       0, beside a pass          1.4
REMOVE, predecessor read                        2, after the pass         5.7
REMOVE of the head, with refill                 3, after the pass         4.9
REMOVE of the head, another one queued behind   0, the later refills      1.8
==============================================  ========================  ===================

A predecessor word is held when it is the window entry or the word that the
lane wrote last. A refill reads the new head, which is in the window in the
third cycle after the read. A removal whose predecessor is that new head
waits for it and then takes one cycle to write. In a run of identical
receives every removal of a pass relinks the same predecessor after the
corrections of E15 (entry 7 for matches at entry 8), which is the word that
the lane wrote last, so no predecessor is read after the first removal of
the run.

The arithmetic for the rate cases is given in the following table, per run
of receives that share passes of three keys. A pass reads the bank from entry
2 to the entry at which its last key ends, and it still holds the entries of
the previous pass, whose receives resolve after it has started.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Case
     - Pass (cycles per three receives)
     - Update reads (cycles per three receives)
     - Lane cycles per receive
     - Resolve cycles per receive
   * - Match at entry 1, specific or any-source (first_entry)
     - 1 + 5 + 3 = 9, six matches at entries 1 to 6
     - 3, three head removals
     - 4.00
     - 1
   * - Match at entry 3, specific or any-source (third_entry)
     - 1 + 7 + 3 = 11
     - 0, predecessor entry 2 last written
     - 3.67
     - 1
   * - Match at entry 8, specific or any-source (eighth_entry, anysource_eighth)
     - 1 + 12 + 3 = 16
     - 0, predecessor entry 7 last written
     - 5.33
     - 1
   * - Any-source heads behind older non-matching heads (anysource_heads)
     - 1 + 7 + 3 = 11 in every lane, keys end at their bound, which is
       taken as eight cycles after the pass starts
     - 3 per eight receives in each lane, one head removal
     - 4.04
     - 1
   * - Distinct keys taken in order (distinct_keys)
     - 1 + 5 + 3 = 9, first matches at entries 4 to 6
     - 3, three head removals
     - 4.00
     - 1
   * - Distinct keys in swapped pairs (distinct_keys)
     - 10 and 9 in turn
     - 4 and 7 in turn, head removals and a write behind each refill
     - 5.00
     - 1
   * - RECEIVE at entry 1 alternating with a HEADER stored (alternating)
     - 1 + 0 + 3 = 4 per receive, 1 + 5 + 3 = 9 when five claimers overlap
     - 3 per receive, insert beside the pass
     - 3.50 per operation, 6.00 with five claimers
     - 1
   * - HEADER stored (header_stored)
     - none
     - 0, two writes per insert on the write port
     - 0 (write port 2)
     - 1
   * - HEADER that hits a posted receive (header_burst)
     - none
     - none
     - 0 (P 4.12 measured on the engine as built)
     - 1

Every case holds six cycles per operation by this arithmetic. The
alternating case reaches six exactly when five receives that overlap are
unresolved at once, and otherwise the matches at entry 8 leave the least
room (5.33). That figure depends on the removal taking its predecessor from
the word written last. With a predecessor read for every removal the same
run gives (16 + 3 x 2) / 3 = 7.33. K = 2 (M = 4, S = 3) gives
(1 + 10 + 3) / 2 = 7.00 even without any read, and K = 4 (M = 8, S = 7)
gives (1 + 14 + 3) / 4 = 4.50 for a fourth key in every lane. The engine
built with the lanes (``BUCKET_SIDE`` = 1) gives 4.12 to 8.59 cycles per
operation in the rate cases (Resolve stage, Measured rates), where the lane
costs of K27 stand against the figures assumed here. The second lane at K = 3 takes 2,270 logic cells (Bucket lanes), so
32 lanes take about 72,600 of the 83,640 of the device before the rest of
the design (Known issues, K26).

Latency
=======

Single header
-------------

A header that hits in a posted list of at most 64 receives, while no
any-source walk runs, must leave the pins as a result within 600 ns. The time
runs from the first bit of the header flit at the receive pins to the last
bit of the result flit at the transmit pins. Receives of the same engine that
are still walking do not delay it, because P runs ahead of B and emits
HDR_MATCHED at once. The removal runs after the result.

The worst case is a hit at position 63. The window covers positions 0 to 7,
and the RAM rows hold positions 8 to 63 from any lane. The search reads
ceil((L + 56) / 4) rows for a start lane L, which is 15 rows for L of 1 to 3.
The allocation is given in the following table. The link stages use the
cycle counts of ``link_core`` and the transmit FIFO depth set by ``TX_FILL``
(Link, Link layer parameters).

================================================  ======  =====  ==========
Stage                                             Cycles  ns     Measured
================================================  ======  =====  ==========
Flit arrival (10 bit times) and deserialize               30
Align, frame, FIFO X1 to ``core_clk``                     60
CRC, sequence check, dispatch, operation queue    4       45
P visit and window compare                        2       22
RAM rows (15)                                     15      167
Read, check, compare and resolve pipeline         3       33
Merge and flit build (last-stage takeover)        2       22
FIFO X3 and the flits ahead, gearbox                      80
Serialize (10 bit times) and output                       25
Total                                                     484    546.0
================================================  ======  =====  ==========

The measured figure is the worst of the four head lanes in the top-level
``latency`` test, 54.0 ns inside the limit and 62 ns above the allocated
total (runs named below the table of measured latencies). Engine k serves head lane k. The array head
moves one place each time the array loses an entry, by a refill of the
window or by a shift. The test therefore posts k receives ahead of the 64
and takes them from the window, and each of these hits refills the window
from the array head. It then reads the head pointer of the posted store and
fails when the lane is not the one intended. Lane 0 reads one row fewer than
lanes 1 to 3 and still measures highest, so the spread of the four figures
comes mostly from link phase. A run of the same test without the head moves,
which left every head in lane 0, gave figures within 0.1 ns of these, so the
extra row did not show in the result time. The allocation leaves 116 ns. Of
the allocated total, 262 ns is fixed path and the search takes S = 2 + R + 3
cycles for R RAM rows (S = 3 for a hit in the window).

A new result does not queue behind the idle flits in the transmit pipeline.
It takes the place of the idle flit in the last stage (Link, Link layer
parameters), reaches the transmit FIFO two cycles after the engine hands it
over instead of six, and no longer waits for a free issue cycle. It then
waits only for the flits already in the FIFO and for the crossing, 60 to
75 ns in the traced runs. A result that finds a data flit in the pipeline
takes the six-cycle path behind it. Before this, the single hits measured
590.9, 579.4, 584.6 and 589.9 ns (commit 2b7b01a).
``TX_FILL`` cannot be lowered to 9, because the gearbox then runs dry at some
phases of ``tx_clk``.

Headers that share a sweep
--------------------------

A header that arrives while an earlier header of its engine is searching
joins that sweep (Posted side and bucket side) and does not wait for it. It
finishes when its own search has ended and the earlier header has finished,
and at least two cycles after the earlier one, because both results leave
through one register. With arrival spacing D (at least one flit time,
16.7 ns), its latency is

   262 ns + max(S1 + 2, S2 + W) x 11.1 ns - D

where S1 and S2 are the two searches counted from the start of the sweep and
W is the number of rows that had passed the compare before the later header
joined. These rows are read again at the end of the first pass, which adds
nothing while the first header's search is the longer one. Two headers one
flit apart that hit positions 60 and 59 with the head in lane 0 give S1 =
S2 = 19, so the later one leaves after 262 + 21 x 11.1 - 16.7 = 478 ns. For
positions 63 and 62 with the head in lane 3, S1 = 20 and the later header
leaves after 490 ns.

A removal behind the window no longer delays a later search by its shift.
The shift uses idle read cycles, and a search waits at most three cycles for
the shift reads already issued (Posted side and bucket side).

The measured latencies by head lane are given in the following table. The
single hit is the top-level ``latency`` test, and both pairs are the
``latency_pair`` test, which times the later header of each pair. Both tests
ran on the RTL of commit 5d3d4e7 (the full top-level list, 1,305 passed and 0
failed). The third of three headers one flit apart was measured with a copy
of the top-level testbench on the RTL of commit 3dfadfa before its last
timing edits. That copy is not part of the repository, and the case was not
run again.

================================================  =========  =========  =========  =========
Case                                              Lane 0     Lane 1     Lane 2     Lane 3
================================================  =========  =========  =========  =========
Single hit at 63                                  524.2      546.0      534.5      539.7
Pair at 60 and 59, later header                   547.1      559.7      555.7      551.8
Pair at 63 and 62, later header                   557.6      570.2      549.6      545.6
Three at 63, 62 and 61, third header              819.9      822.9      843.6      798.9
================================================  =========  =========  =========  =========

Every pair meets the limit, the worst by 29.8 ns. Before the result took the
place of an idle flit, the pairs measured 597.2, 593.3, 589.4 and 602.2 ns
(60 and 59) and 590.9, 620.4, 599.8 and 596.0 ns (63 and 62) on the RTL of
commit 2b7b01a, and 940.9 ns (60 and 59, lane 0) before headers could join a
sweep. The stages of the two pairs that missed are given in the following
table, in ns from the first bit of the later header at the receive pins
(``+trace_latency`` of the top-level testbench).

==========================  ===============  ===============  ===============  ===============
Stage                       63/62 L1 before  63/62 L1 after   60/59 L3 before  60/59 L3 after
==========================  ===============  ===============  ===============  ===============
Operation at the engine     117.5            117.5            116.1            115.9
Result leaves the engine    439.8            439.6            438.3            426.7
Result issued               473.1            450.7            449.4            437.9
Flit written to the FIFO    528.7            461.8            505.0            449.0
Flit loaded by the gearbox  590.5            537.0            569.0            521.8
Last bit at the pins        620.4            570.2            602.2            551.8
==========================  ===============  ===============  ===============  ===============

The second result no longer waits behind the first one in the merge
register, which held it until a free issue cycle. The two pairs that the
estimate above covers measured 69 ns (60 and 59, lane 0) and 56 ns (63 and
62, lane 3) above it. A third header waits for the next sweep and misses the
limit. It starts its own search once the second header's result has left the
hit register, and it can first wait up to three cycles for shift reads that
were issued in between.

Header behind a long walk
-------------------------

A receive that walks a deep bucket holds B for about one cycle per entry,
and the headers behind it that miss the posted store wait in the waiting
list meanwhile. The list holds 128 headers, so P goes on searching, and a
later header that hits a posted receive is answered by P at once. The
16-entry list of earlier commits stopped P at the seventeenth missed header
until the walk had ended (design review DR-20).

The figures are given in the following table, from the header's acceptance
by the engine to its result, with one operation every six cycles. They are
the engine cases of the short run of tb/run_engine_tests.sh on the RTL of
commit fe3faab, and the same cases run on the RTL of commit 8a4768f for the
16-entry list. Both cases check the engine's share of the small-message
budget, 27 cycles. The top-level latency tests do not include this sequence.

==============================================================  ===================  ==================
Case                                                            16-entry list        128-entry list
==============================================================  ===================  ==================
500-entry walk, 17 missed headers, posted hit                   457 (5,078 ns)       10 (111 ns)
(engine_wait_long_walk.txt)
Two 500-entry walks, 125 missed headers, posted hit, 128        1,311 (14,568 ns)    10 (111 ns)
operations queued (engine_wait_full_queue.txt)
==============================================================  ===================  ==================

Conflicting figures
===================

Where two figures of the requirements conflict, the external figure is kept
and the arithmetic is recorded here.

One bucket per bank against 4,096 headers per engine. The requirements place
one bucket in each of eight banks and ask for 4,096 unexpected headers per
engine. Eight banks of 512 entries hold 4,096, but one bucket can use only its
own bank. Giving every bucket room for all 4,096 entries would need eight
banks of 4,096 x 108 bits, which is 8 x 8 x 3 = 192 blocks per engine, 768 for
four engines, against 208 in the device. The engine keeps 4,096 entries per
engine and 512 per bucket, and fallback starts at the first insert into a full
bank. Of 600 headers from one source, the 513th starts fallback with 3,584
slots free.

One PLL against the VCO range. The arithmetic is given under Clocks (Two
PLLs). Two PLLs are used and every external frequency is kept.

EBR and LUT estimates. The requirements estimate 154 blocks and 48,200 LUTs.
The Resources section derives 186 blocks and about 60,900 LUTs at the default
window depth of one and gives the causes.

Model checking
==============

The link's replay, credit and training protocol (model/link.m), the engine's
sequencing (model/engine.m), the overlapped bucket side
(model/engine_overlap.m) and the batched-pass bucket side
(model/engine_pass.m) are model-checked in Murphi with Rumur by
``make model``, outside CI. The generated C is compiled with -O2 -mcx16 and
runs on three threads, fields that carry no value are undefined so that idle
state does not multiply the states, and every run must finish within 300 s. A
model that must pass must report no error, and a variant that must fail must
stop with its own error text. The sizes checked, states, run times, the runs
that failed on the way and the counterexamples are given in the run record
(Model checks of the link and the engine).

The link model holds one FPGA and one ASIC link layer joined by two wires, at
sizes that stand for the link figures (4 sequence numbers for 1,024, 2
unacknowledged flits for 512, 2 engines with a queue of one). It carries data,
idle and training flits, go-back-N replay with nak edges and a replay timer,
cumulative per-engine credits, the result limit, CRC loss of any flit in
either direction, loss of the forwarded clock, a transmit reset, a retrain
request and an ASIC reset that keeps the host's sequence state. It checks
that no operation or result is lost, duplicated or reordered, that credits
stay within the queue depth, that results stay within the host's slots, that
neither the result limit nor a freed count moves back, and that every ack lies
inside the replay window. Progress is checked as an invariant: from every
state with both wires empty, a fixed fault-free schedule must reach a quiet
link (both sides active, everything acknowledged, every queue empty) within
24 rounds.

The engine model holds one engine cycle by cycle at the smallest size at
which requests collide (2 buckets of 3 entries, a posted store of 3, a
waiting list of 2, a queue of 4, runs of 5 operations). It has the operation
queue, P with reservations, the waiting list, the claim check on append and
the stop rule, and B with a linked list per bucket in RAM, a head entry in
registers, a tail image, walks one entry per cycle and removal with relink. A
linear-list model in the same state gives the expected result of each
operation. It checks each result code and partner against that model, the
order of results with the two exceptions of the interface document, that
every live entry is linked once in arrival order, that no store overfills,
that no operation commits after a fallback trigger, and that no state other
than the end is without a move.

The overlapped model holds the bucket side of rules E8 to E19 cycle by
cycle, at the parameters given with those rules and with every table that
the rules name. Each lane has its request queue, a bank of linked entries
with head window, tail image and free chain, a pass unit and an update
unit, and passes with markers, horizons taken from the
tail, per-key match limits, spare matches and the any-source bound. An
update that needs no bank read is applied in the cycle in which it starts,
while a pass runs too, and one that needs a read takes two cycles and waits
for the pass to end. The engine holds the claim mask, the recent
inserts with their taken marks, the relink log, the slots held for deferred
release and the resumes. The posted side is present only as far as the bucket
side needs it. A header that misses waits in the waiting list, and a receive
without a candidate is appended once the waiting headers that have not retired
have been offered it. One rule is one core cycle, in which every unit that is
not stalled takes its step. Its parameters are the arriving operation, whether
P stalls (a longer posted search), whether the resolve stalls (result
back-pressure) and whether a lane repeats a read after a correction, once per
run. The model checks every result against the linear-list model and the order
of results as above, that no entry is taken twice, that no walk or resume
reads a released or reused slot, that a new pass never reports an entry
claimed before it started, that the banks stay sound, that the stores agree
with the linear-list model when the engine is idle, that no receive resumes
more than three times, and that no cycle leaves every unit still while work is
pending. Each of the seven mechanisms of the overlapped bucket side, the
bound restart of E11 and the tail horizon of E9 has a variant that the model
must fail without it. The model passes with 2,231,026 states, which the
rule groups below leave unchanged while they are switched off (run record,
model file of this change).

The rule groups of E9, E11 and E16 to E19 are switched on by constants at the
top of the model file, and each is checked by a run of its own at the sizes
above unless stated otherwise.

* Lane count (E17). At K = 1, so that 2K = 2 with M = 2 and S = 1, B stops
  at a receive whose lane already counts two unresolved receives. The model
  checks at every resolve that no key has more than 2K - 1 of its reports
  removed by the claim mask, and that no walk queue holds more than 2K
  requests.
* Update numbers (E9). Each lane numbers its inserts and removals modulo 8
  from 6, so the numbers wrap within a run. Markers, the claim mask, the
  recent inserts, the relink log and the release use these numbers, and
  every modular compare is checked against the true update order.
* Bound delay (E11). The bound reaches a lane three or four cycles after
  the report, through stages of its own in each lane. A pass takes a bound
  only if it was running when the bound was presented, and a resume carries
  the restarted bound. At a delay of four no key of the model meets its
  bound, because a bank of three entries has been read before the bound
  arrives, so the bound takes effect only in the run at a delay of three.
* Fallback (E1, E16). A header may arrive for a full bucket, and the
  linear-list model then hands back that header and every later operation.
  P retries a failed reservation only once every earlier operation has
  retired, every lane has applied its queued updates and every slot that
  they free has been released.
* Drain (E18). One DRAIN per run stops P, and B starts it only once the
  lanes have settled in the same way. The drain reads every bucket through
  its links and must return the linear-list model's headers oldest first
  and its posted receives. The stores and free chains are then reset, as
  a re-arm leaves them.
* Fence (E19). A double-bit error may fence the engine once per run while
  an update is queued, in progress or about to be queued. It can lie in the
  predecessor word of the first queued removal, which then leaves that word
  unwritten and sends its bucket to the slot scan. The fenced engine hands
  back every operation not yet committed, each lane drops its walks,
  resumes and running pass and applies its queued updates, and every
  bucket, read through its links or by its live flags, must then hold
  exactly the headers answered HDR_STORED and not taken. Nothing else runs
  after a fence, so these steps are taken at once.

Each group has a variant that fails without its mechanism. Two parts of the
rules are not needed at the model's size, and each passes when removed. A
pass that takes bounds presented before it started shows no difference at
delays of four or six, and a live flag cleared at release instead of at
resolve gives the same drain, because the drain waits for every release.
Each run of a group that must pass explores 2.1 to 2.8 million states and
took at most 259 s on two threads (run record, model file of this change),
where every run is listed with its figures.

The runs of ``make model`` are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Run
     - Settings
     - Expected outcome
   * - link_operations
     - result traffic off
     - no error
   * - link_results
     - operation traffic off
     - no error
   * - link_limit
     - host grants half the sequence space
     - no progress (L1)
   * - link_early
     - an idle or data flit does not end TS2
     - no progress (L3)
   * - link_ts1
     - TS1 in TS2 ignored
     - no progress (L2)
   * - engine
     - every mechanism in place
     - no error
   * - engine_dr1
     - overlapped B, successor taken from the walk
     - DR-1
   * - engine_dr2
     - overlapped B, walks do not skip claims
     - DR-2
   * - engine_dr3
     - overlapped B, take from the table without an image
     - DR-3
   * - engine_walk
     - overlapped B with the plan's three repairs
     - walk reads a freed slot (SR-2, E7)
   * - engine_claim
     - no claim check on append
     - later header takes the receive (SR-1, E4)
   * - engine_stop
     - no stop at a failed reservation
     - operation committed after a fallback trigger (E1)
   * - overlap
     - every mechanism in place
     - no error
   * - overlap_overtake
     - updates queued behind walks that have not started
     - a new pass reports an entry claimed before it started (DR-15, E8)
   * - overlap_claim_mask
     - reported matches not checked against the claims
     - entry taken twice (DR-2, E12)
   * - overlap_recent
     - no recent inserts
     - receive posted while a stored header satisfies it (E13)
   * - overlap_claimed_mark
     - a taken recent insert is still offered
     - entry taken twice (DR-18, E13)
   * - overlap_log
     - relink log entered when the lane applies the update
     - bank list broken (DR-16, E15)
   * - overlap_release
     - slot released when its removal is applied
     - resume from a released slot (E16, the case behind E7)
   * - overlap_resume
     - no resume
     - receive posted while a stored header satisfies it (E14)
   * - overlap_bound
     - bound kept and taken reports kept on a resume
     - receive resumes without end (E11)
   * - overlap_horizon
     - horizon taken when the walk is sent
     - receive posted while a stored header satisfies it (OR-2, E9)
   * - overlap_lanes
     - K = 1 with the lane count of E17
     - no error
   * - overlap_lane_limit
     - K = 1, no lane count
     - a key meets more than 2K - 1 claims (E17)
   * - overlap_wrap
     - update numbers modulo 8
     - no error
   * - overlap_wrap_plain
     - update numbers modulo 8 compared as integers
     - entry taken twice, or receive posted while a stored header satisfies
       it (E9)
   * - overlap_wrap_narrow
     - update numbers modulo 4
     - modular compare disagrees with the update order (E9, E17)
   * - overlap_delay
     - bound delay of four cycles
     - no error
   * - overlap_delay3
     - bound delay of three cycles
     - no error
   * - overlap_delay3_carry
     - bound delay of three, a RESUME without the restarted bound
     - receive resumes without end (E11)
   * - overlap_fallback
     - headers may arrive for a full bucket
     - no error
   * - overlap_fallback_wait
     - failed reservation retried before the lanes settle
     - header handed back while a slot waits to be freed (E16)
   * - overlap_drain
     - one DRAIN per run
     - no error
   * - overlap_drain_wait
     - drain started before the lanes settle
     - drained headers differ from the linear-list model (E18)
   * - overlap_fence
     - one fence per run
     - no error
   * - overlap_fence_apply
     - fenced lanes drop their queued updates
     - a fenced bucket differs from the headers stored and not taken (E19)
   * - overlap_fence_answer
     - HDR_STORED leaves a cycle before its insert is queued
     - a fenced bucket differs from the headers stored and not taken (E19)
   * - pass
     - batched passes, K = 2
     - no error
   * - pass_insert_first
     - a waiting insert goes ahead of a pass start in its lane
     - no error
   * - pass_fence
     - one fence per run, queue of 4
     - no error
   * - pass_taken
     - a pass compares the entries taken by the older pass
     - a removal meets a predecessor that the reading pass holds, or an
       entry is taken twice
   * - pass_free
     - a key ends at its first match
     - a result differs from the linear-list model
   * - pass_limit
     - key k ends at its k-th match
     - a result differs from the linear-list model
   * - pass_window
     - headers whose insert the pass did not see are no candidates
     - a result differs from the linear-list model
   * - pass_remove
     - removal sent at the resolve, one fence, queue of 4
     - a fenced bucket differs from the headers stored and not taken
   * - pass_release
     - a removed slot is released at once
     - a walk reads a released slot
   * - pass_take
     - every key takes its mark at the resolve
     - no error (the turn is not needed)
   * - pass_insert_wait
     - an insert does not wait for open choices
     - a window header is taken after its insert
   * - pass_close_wait
     - a pass closes before its slots are released
     - an entry is taken twice
   * - pass_mark
     - a taken mark lasts until the pass closes
     - no error (not reached in five operations)
   * - pass_stamp
     - bank entries ranked before window headers
     - no error (not reached in five operations)

The link model runs operation traffic and result traffic separately. Each run
still carries acks, nak flags, credits and the result limit in both
directions on idle and training flits, but data in both directions at once,
with both replay buffers full during one error episode or one retrain, is not
checked. The combined model did not finish within five minutes at any size
tried. The replay timer fires only once every outstanding flit has been sent,
one flit fits on each wire, a run has at most two CRC errors and one retrain
event, and a clock loss is a single step. The sixteen-count stuck trigger is
one case of the retrain request. Lane alignment, double-bit errors and the
credit-violation path are not modelled. The model applies L2 without the
TS1 counts of the FPGA (Link, Protocol rules) and retrains on a transmit
reset, whereas the FPGA relies on nak and replay after one.

The engine model has one communicator. The posted search is one step,
because only P reads and writes the posted store, so its window and row reads
change latency only. The relative speed of P and B is left free, which covers
every search depth and arbitration order. Drain, re-arm, cancel, arrival
stamps and the stamp limit, error correction and fencing, the any-source stop
at an entry newer than the best match, and the credit return are not
modelled.

The overlapped model leaves out cancel and any-tag, and it has one
communicator. The posted store has no capacity limit and its search is one
step, so fallback starts only at a full bucket, and the stamp room is not
modelled. Fallback, drain and fence are checked in separate runs, so a drain
in fallback or after a fence is not modelled, and the re-arm is only the
reset that ends the drain. Stamps are the operation numbers, so their wrap
is not checked. The update numbers wrap only in overlap_wrap, and the lane
count of E17 binds only in overlap_lanes, at K = 1. A removal is queued in
the cycle in which its receive resolves, so a receive never counts against
the lane of a removal not yet queued. P waits at a failed reservation or a
DRAIN only after every earlier operation has retired and with no later
receive in flight, so every held slot is released as soon as its removal is
applied, and the wait for released slots is not separate from the wait for
applied updates. Error correction is one corrected read per run, a
double-bit error appears only as the fence of overlap_fence, which is
offered only while an update is pending, and scrub reads are left out. The
window refill is folded into the two cycles of a removal, and the resolve's
two-stage tree is one cycle. The bank read of an update and the write
stages are not modelled, so the forwarding of a word still in the write
stages (E8) is not checked. The rate is not checked. A run of six
operations did not finish within five minutes, so runs hold five.

While the overlapped model was written, it found a livelock in the bound
rule as first planned. An any-source receive whose bound named a match that
an earlier receive had taken resumed a lane that stopped again at once, and
did so for ever. E11 gives the fix, and overlap_bound keeps the case.

Without deferred release, and with freed words left in place, the model
reached no wrong result at S = 1. Only its direct check of a read from a
released or reused slot failed, because the horizon ends a resume at the
newer entry that reuses a slot. At S = 0 the same change gave wrong results:
a resume that starts from a reused slot skips the entries behind the slot's
old occupant. At the model's size 3 requests per lane queue suffice and 2
overflow.

The batched-pass model (model/engine_pass.m) holds the bucket side of
Batched passes cycle by cycle at two banks of three slots, K = 2, a queue of
five operations with up to three headers stored before the run, and a
waiting list of two. Each lane has its bank with tail image and free chain,
the records of two passes with their predecessors and successors, the taken
marks, one reading pass that skips taken entries, removals written beside a
reading pass and release once that pass has ended. B forms passes, ends
keys by the free rule and the (k + 1) limit, applies the any-source bound a
cycle late, resolves with window headers and answers at the turns, and P
keeps the waiting list and the claim of an append. It checks every result
and partner against the linear-list model, the order of results, that no
entry is taken twice, that no walk reads a released or reused slot, that
every removal relinks a live neighbour, that the banks stay sound and agree
with the model when idle, and that no cycle leaves every unit still while
work is pending. The full model passes with 3,494,555 states in 183 s on two
threads. It leaves out any-tag, a second communicator, ECC, drain and
re-arm, fallback and the stamp room, the limit of 16 records, the timing of
the lane's command port, the two-cycle resolve and the rate.

The batched-pass model settled five points that the pass rules left open.
An insert waits while a pass that did not see its header can still choose
it (pass_insert_wait fails without this), and a pass closes only when the
slots that it removed have been released (pass_close_wait). Taking the marks
of keys behind a window choice only at their turns is not needed, because a
window choice changes only when an append claims a header that has not
retired, and every bank entry that the pass read is older than such a
header (pass_take passes). A taken mark must end when its slot is released,
and candidates are ranked by stamp across lanes. These two were argued and
are guarded by variants, but five operations do not reach them.

Each engine counterexample is an engine test (tests/cases/model_*.txt), and
the design review names them. The link counterexamples are top-level tests
(Link, Protocol rules). The counterexamples of the batched-pass model are not
engine tests yet (Known issues, K38).

Known issues
============

Missed targets, failing tests and parts not yet built are listed in the
following table, each with its reason. The number of an issue that has been
closed is not reused.

.. list-table::
   :header-rows: 1
   :widths: 7 45 48

   * - No.
     - Issue
     - Reason and status
   * - K1
     - LUT use of the engines is above the plan. The estimate is about 60,900
       LUTs against the requirements' 48,200, and the synthesized figure is
       49,105 LUT4, 2,910 CCU2C and 37,279 FF at commit 0d41d17 (72% of the
       logic cells as nextpnr counts them). With four-entry windows (59,799
       LUT4, 84% of the logic cells) the whole design did not route
       (runs/full_pnr_window_depth.rst).
     - The head windows, the posted window and the waiting list, which the
       rate and order rules need, are not in the requirements' estimates. The
       bucket window was cut from eight entries to four to fit the device,
       and to one after neither four nor two entries finished routing (K15).
       At a depth of four the 32 bucket windows took 14,464 LUT4 in a
       synthesis without flattening (make unit-costs).
   * - K2
     - Receives that match at entries 2 to 8 of a bucket (beyond the default
       head window) do not hold six cycles per operation: 22.02 cycles per
       operation at the third entry (engine_rate_third_entry.txt) and 27.02
       at the eighth (engine_rate_eighth_entry.txt).
     - A match behind the window needs a walk of the bank. The eight-entry
       window that avoids it does not fit (K1). engine_rate_eighth_entry.txt
       checks the rate.
   * - K3
     - A third header one flit behind two headers that hit deep in the
       posted store leaves 798.9 to 843.6 ns after its first bit (hits at
       63, 62 and 61, head in lanes 0 to 3), against the limit of 600 ns.
       The back-to-back pairs of DR-11 and DR-17 meet the limit from commit
       5d3d4e7 on (545.6 to 570.2 ns, ``latency_pair``).
     - A sweep serves at most two headers, and the third waits for it. The
       three-header figures come from an uncommitted copy of the top-level
       testbench on older RTL (Latency), and no committed test covers three
       headers.
   * - K4
     - An append over a long waiting list takes up to 18 scan cycles against
       six cycles per operation, and the DR-20 sequence of missed headers
       behind a walk is checked only at the engine. Up to commit 8a4768f more
       than 16 missed headers stopped P, and a posted hit behind them waited
       for the walk (SR-5), 457 cycles in engine_wait_long_walk.txt.
     - The waiting list holds 128 headers from commit fe3faab on, and that
       hit takes 10 cycles with 17 and with 125 missed headers (Latency,
       Header behind a long walk). The scan compares eight headers a cycle
       (Waiting list and claims), and the list costs LIST_COST. The top-level
       latency tests do not include the sequence.
   * - K5
     - The link model is run in two directions separately.
     - The combined model did not finish within five minutes at any size.
   * - K6
     - The engine model leaves out drain, re-arm, arrival stamps, ECC and
       fencing. The model of the overlapped bucket side also leaves out
       fallback, drain, stamp and sequence wrap and any-tag, and runs five
       operations with M = 2 and S = 1 (Model checking).
     - Kept out to stay within five minutes. These paths are covered by
       engine tests only.
   * - K7
     - One DELAYF value is shared by all lanes, so every lane's sub-bit skew
       must stay within about ±510 ps of the frame lane.
     - ``link_rx_phy`` has a single delay setting. The figure is assumed for
       the ASIC and the board.
   * - K8
     - There is no eye search. The delay is the static value in
       CONTROL[12:8], 0 to 31 taps.
     - Not built. The host must set the value from the board's
       characterisation.
   * - K10
     - The edge clocks are not timed by nextpnr. IDDRX2F and ODDRX2F gearing,
       edge clock skew across the bridge and the LVDS pin timing are not
       analysed.
     - nextpnr reports no frequency for clocks that drive only IOLOGIC. The
       LVDS timing budget of the interface specification is arithmetic.
       The link PHYs placed on their own pins by flow/run_ooc.sh (commit
       8d045d3, edge clocks constrained at twice the 200 MHz unit target)
       show the same: nextpnr derives constraints for ``rx_eclk``,
       ``tx_eclk`` and ``tx_eclk90`` but gives no figure for them. The
       ``rx_clk`` and ``tx_clk`` sides of the IOLOGIC were not checked for
       timing arcs.
   * - K11
     - Nothing has been tried on a board.
     - No board is within the scope of the work.
   * - K12
     - Rule L2 is applied with a run of 64 TS1 and a minimum of 32 TS1 that
       the link model does not contain, and the ASIC must apply the same
       counts. Convergence with these counts is shown only by the top-level
       tests (link_ts1, link_early, retrain_bits), for the round trip of the
       testbench.
     - The model carries one flit on each wire, so the TS1 still in flight
       after a side enters TS2 does not arise in it. A far side that goes on
       sending TS1 for 64 flit times after the FPGA enters state 2 sends the
       FPGA back to TS1 on stale TS1, which costs a return but is not known
       to stop the link.
   * - K15
     - Timing is not met on the full device. With the sign-off settings
       (timing-driven placement, PLL constraints at placement and routing,
       no allow-fail), the netlist of commit 8d045d3 routed on seeds 1 to 4
       in 8,442 to 8,662 s and reaches core_clk 71.76 to 76.11 MHz against
       90 and tx_clk 139.31 to 141.90 MHz against 150, while rx_clk (168.52
       to 176.27 MHz) and reg_clk meet their targets
       (runs/full_pnr_signoff.rst). The RTL of commit 60baa13 (four seeds)
       and of commit 9a2a087 (two seeds, core reset copies), at 80% of the
       logic cells, did not finish routing: 11,346 to 18,082 arcs were
       still queued after 14,654 to 15,137 s, and they were stopped. No
       later RTL has been placed.
     - The core_clk paths start at the core reset register (2,819 sinks) or
       run through the serial bucket store and the engine's result logic, 12
       cells with about 80% routing, and the tx_clk path is the transmit
       FIFO read that commit 3feabe1 restructures. Units alone at 120 MHz:
       the second lane reaches 124.67 to 128.17 MHz and the posted store
       125.13 to 127.57 MHz (seeds 1 to 3, 93.31 MHz before its search
       pipeline), the link core 162.42 MHz. Routing takes about two
       and a half hours a seed at 71% logic fill, and the lane words and the
       write word of the serial bucket store take about 15% of the placed
       wire (flow/wire_by_unit.py). Router2 did not converge.
   * - K16
     - An any-source match found in the head windows takes 22.75 cycles per
       operation when older heads in other buckets do not match
       (engine_rate_anysource_heads.txt, listed miss; 11.03 with four-entry
       windows), and a match behind the window 18 + n cycles for n entries
       walked.
     - A bucket whose window holds no match but whose chain continues offers
       its newest window stamp as a bound, and a walk is needed whenever
       that bound is older than the best match.
   * - K19
     - The eighth-entry rate case (engine_rate_eighth_entry.txt) fails its
       bound of six cycles per operation: 27.02 cycles per operation.
     - It follows from K2 and K16 with the one-entry head window. The SR-6
       run of identical any-source receives with seven non-matching entries
       ahead in every bucket (engine_rate_anysource_eighth.txt) gives the
       same 27.02.
   * - K20
     - The link-active status crossing (X7) was fed by link_core's state
       decode through logic in the routed netlist of commit 8d045d3, which
       flow/check_timing.py reports as a synchronizer fed through logic.
     - link_active leaves a flop from commit 2a9b869 on, which has not been
       routed. Every other crossing of that run lies within its own bound,
       the lane summary (X9) at 1.26 ns and the handshake fields (X5) at
       1.43 ns (runs/full_pnr_signoff.rst), apart from the QSPI pins (K33).
   * - K22
     - A run of receives that each match within the head window takes 11.03
       cycles per operation, specific source and any source alike, against
       the budget of six (engine_rate_first_entry.txt, listed miss). With
       the four-entry window the third-entry case gave the same figure.
     - The engine issues a receive to the bucket store only after the answer
       to the previous one (state ``B_MATCH_WAIT`` in engine.v). The bucket
       store answers two cycles after its decision, which comes five settle
       cycles after it takes the key, and issue and acceptance add a cycle
       each, so the RTL gives about eleven cycles. The table of cycle budgets
       (Rates) counted only the bucket store's five. Distinct keys from a
       long bucket (engine_rate_distinct_keys.txt) take 11.08 in order and
       16.08 in swapped pairs, whose second-entry matches walk the bank (K2).
   * - K23
     - Hold is checked by the project's own analysis of the routed design
       (Hold and crossing analysis), not by nextpnr. On the four routed
       seeds of commit 8d045d3 it found no violation (worst slack 0.347 ns
       on every clock). The skew of the global clock spine, the edge-clock
       IOLOGIC inputs and the PLL and divider controls are not covered.
     - nextpnr prints no hold analysis for the ECP5, and the Trellis data
       holds no delay for the global spine.
   * - K24
     - A run of headers that miss the posted store and are inserted takes
       9.03 cycles per header against the budget of six
       (engine_rate_header_stored.txt, listed miss). Receives matching at
       the first entry alternating with stored headers take 10.05
       (engine_rate_alternating.txt), the mean of K22's 11.03 and 9.03.
     - B inserts one header at a time through the serial bucket store
       (Posted side and bucket side), whose insert takes five of its own
       cycles plus issue and answer.
   * - K25
     - The overlapped bucket side (rules E8 to E19) is built as
       ``bucket_side`` with eight second-version lanes and is selected by
       ``BUCKET_SIDE`` = 1, but it is not the default, has not been
       synthesized or placed, and does not fit the device (K26). With it the
       engine suite (``BUCKET_SIDE=1 tb/run_engine_tests.sh short``, commit
       04b842d) passes 66 runs, the OR-2 to OR-10 cases included, and fails
       the ECC cases of K35, one Icarus run (K37) and the rate misses below,
       while third_entry, alternating and header_stored, listed misses of
       the serial store, pass. The rate cases give 4.12 to 8.59 cycles per operation, of
       which first_entry (7.72), eighth_entry (6.12 in one segment),
       anysource_heads (8.59), anysource_eighth (6.68) and distinct_keys
       (7.63) miss six (Resolve stage, Measured rates). The default build
       keeps the serial ``bucket_unit``, so K2, K16, K19, K22 and K24 stand.
     - The lanes cost read-port cycles for updates that the rate
       arithmetic takes as free (K27), and a head removal is followed by a
       refill read before the next pass. The receive table, the relink log
       and the decision of ``bucket_side`` are flip-flop arrays searched by
       loops in combinational logic, with two copies of the decision, and
       are not expected to fit or to meet timing as written. A stand-alone
       synthesis of ``bucket_side`` (Yosys synth_ecp5, commit 04b842d) spent
       about ten minutes in resource sharing and was still mapping those
       arrays to flip-flops after 24 minutes, when it was stopped. Lint with
       ``BUCKET_SIDE`` = 1 reports 23 width and unused-bit warnings in
       ``bucket_side`` (``make lint`` covers the default build only). Its
       handle RAM holds the header's source as well (44 bits), which needs 10
       EBR per engine instead of 6, 202 of the 208 blocks for the device.
   * - K26
     - One ``match_lane`` of the second version takes 2,270 logic cells at
       K = 3 (1,618 LUT4, 91 CCU2C, 68 DPR16X4, 2,026 FF, 3 DP16KD; commit
       2292d6d, flow/ooc.sh), against 2,953 for the first version. 32 lanes
       need about 72,600 of the device's 83,640 logic cells and about 64,800
       flip-flops before the rest of the design, which takes about 36,000
       logic cells without the serial bucket store (commit 2b7b01a: 66,561
       in all, of which the four bucket stores take about 30,400). The
       overlapped bucket side as specified therefore does not fit the
       device.
     - Three attempts at 900 cells a lane reached 2,711 (one-key requests,
       queues in distributed RAM, shared compares), 2,254 (explicit update
       decode, queue read in place, drain from the check stage) and 2,227
       (cheaper correction, tail image from the write stage), and timing
       fixes brought it to 2,270. The rest is the queues (408 cells, a walk
       request of 155 bits of which 74 are bound and resume fields), the
       decoder (about 245), the bound checks and their multiplexers (about
       205), the key compares (about 180) and the encoder with the relink
       check bits (about 150). Fewer lanes than banks, or keys held outside
       the lanes, would change the architecture and need the review of the
       rules again. The batched passes (K38) and the head lists (K39) were
       built as two such changes, and neither fits (Choice of bucket store).
   * - K27
     - A pass that ends at bank entry n takes W + n + 3 cycles of the second
       lane, as assumed, but updates cost read-port cycles that the rate
       arithmetic takes as zero: an INSERT beside a pass 1.9 cycles per
       pass, a REMOVE with its predecessor in the window 1.0, a REMOVE of
       the word written last 1.4, a predecessor read 5.7 against 2, a head
       refill 4.9 against 3, and an INSERT followed by a REMOVE of the new
       tail 8.55 (Rates, Overlapped bucket side; tb_match_lane, commit
       2292d6d).
     - An update read passes the bank output, the decoder and the check
       stage before its write, rule E8 starts a pass only with no update
       queued or in progress, the update decode is registered for timing,
       and writes beside a pass go one at a time. The lane waits for the
       first write stage to empty instead of forwarding from it, which E8
       asks for.
   * - K28
     - The link PHYs placed alone (flow/run_ooc.sh unit ``ooc_link_phy``)
       miss the 200 MHz aimed at for ``rx_clk``: 175.28, 187.20 and 186.05
       MHz on seeds 1 to 3 (commit 3feabe1), while ``tx_clk`` reaches 223.11
       to 239.98 MHz (runs/link_timing.rst).
     - The wrapper loops the received words straight into the transmit
       FIFO, which pulls the 160-bit receive data path to the transmit side,
       away from the framer. With the loopback replaced, ``rx_clk`` reached
       216 to 227 MHz. The worst remaining paths are the framer's start to
       its marker check (three LUT levels, about 80% routing).
   * - K29
     - No scrubber is built. A stored word is checked only when an operation
       or a drain reads it, so a single-bit error in a word that stays unread
       can grow into a double-bit error.
     - Not built. The requirements' estimate counts the scrub logic under the
       free list and handle RAM.
   * - K30
     - With two uncorrectable handle words in one bank, an entry kept after
       a failed receive (Fenced drain recovery) can be lost: a free slot with
       a damaged handle word and a lower slot number is loaded first by the
       slot scan as a bad header, the bank's count then runs out, and the
       kept entry is not emitted. A bad entry found by the scan leaves by its
       bank and stamp, not after every readable header of the engine in slot
       order as Fenced drain recovery states.
     - Found by reading, not run. The single-fault cases
       (engine_ecc_own_word_bank, engine_ecc_own_word_handle and
       engine_ecc_own_word_handle_head, commit 1047150) fail on the RTL
       before that commit, where the removal freed the slot before the check
       and the header was lost, and pass after it. The testbench does not
       check where bad results fall in the drain.
   * - K31
     - E16 to E19, the lane count of E17 (at K = 1), the wrap of the update
       numbers (modulo 8) and bound delays of three and four cycles are
       model-checked, each in a run of its own, with one DRAIN or one fence
       per run and fallback only at a full bucket; at a delay of four no key
       meets its bound. Forwarding from the write stages, a drain in
       fallback or after a fence, the re-arm and the stamp room are not
       model-checked, and the groups were never run together. The
       overlap_horizon counterexample and design review OR-2 to OR-10 have
       engine cases, which pass on the serial engine and there check only
       order and content. No case covers the stamp room of OR-8, a bound
       landing on a resume (OR-5), a removal that meets a double-bit error
       in its predecessor (OR-10), the successor and tail flag of the lane's
       records (OR-3), or the new model counterexamples.
     - Each group alone takes 2.1 to 2.8 million states, up to 259 s on two
       threads, close to the five-minute limit of a model run. The engine
       cases can show an overlap only once the resolve stage is in the
       engine.
   * - K33
     - The QSPI pin paths exceeded the allocation of the interface budget on
       every routed seed of commit 8d045d3: 2.02 to 2.23 ns from the pins to
       the first flops against 2 ns, and 5.71 to 6.25 ns from the output
       register to the pins against 5 ns (X12). From commit 7501fe6 on, the
       first flop of each pin, the output register and a release register
       per pin are placed in the I/O cells, and the slave placed and routed
       alone on its pins (tests/cases/qspi_pins.v, seeds 1 to 4) gives 1.34
       ns and 2.93 to 3.36 ns, within the allocation.
     - The whole design has not been placed and routed with the I/O-cell
       registers, so the routed figure of the product is still that of
       8d045d3. A read that the master ends early releases the pins up to
       67 ns after CS_N rises (interface document, QSPI), and no test
       covers that release.
   * - K34
     - The unit testbench of the second lane (tb_match_lane, K = 3, W = 1)
       fails three of its 20 groups (commit 2292d6d, listed miss). In ecc
       single and ecc double a relink also rewrites stamp bit 0, and a
       corrected predecessor word is written back clean, where Errors and
       Updates say that a relink writes only the next link and check field
       and that a corrected predecessor is not written back. Pass timing
       fails on the update costs of K27.
     - The lane builds the relink word from held copies and writes the
       whole word. Which INSERT write counts as the word written last, the
       ECC pulses of a restart read that fails after its write-back, and
       the refill that is skipped when another head removal is queued are
       not stated in the specification, and the testbench takes one reading
       of each.
   * - K35
     - With ``BUCKET_SIDE`` = 1 four engine ECC cases fail (commit 04b842d):
       engine_ecc_single counts one corrected error where two are expected,
       engine_ecc_fence_middle posts a receive that must be handed back, and
       engine_ecc_fence_store and engine_ecc_fence_removal (OR-10) hand back
       a receive after REARM that must match, the latter after counts at
       rest that differ from its record.
     - The lane applies an armed fault only to a whole-word write, so the
       fault lands on an insert's new entry instead of the predecessor
       relink, and the next insert rewrites that word clean from the tail
       image. The lane's bad flag of its window survives a CLEAR, so the
       first walk after a re-arm ends with ERROR.
   * - K36
     - Rules E13, E16 and E19 are built in part in ``bucket_side``. Recent
       inserts are kept in the relink log and marked when taken, but they do
       not count against P's waiting list, because ``posted_unit`` does not
       take ``recent_count``. Instead of P's wait of E16, the free count shown
       to P includes slots waiting for release while P has caught up with B.
       The live flag is cleared at release rather than at resolve, and on a
       fence the lanes still run their queued walks, whose records are
       ignored.
     - ``posted_unit`` has no port for the count yet, and the lane has no
       request that drops its queued walks. The model passed with the live
       flag cleared at release (K31), and the other two departures are not
       model-checked.
   * - K37
     - With ``BUCKET_SIDE`` = 1 the case engine_same_side_claims stops under
       Icarus: the HDR_STORED result of operation 5 never leaves and the run
       times out (commit 04b842d). The same case passes under Verilator, and
       under Icarus with the serial store.
     - Not examined. A register of ``bucket_side`` or of the lane that
       starts unknown and is read before it is written would behave this
       way in a four-state simulation only.
   * - K38
     - The batched-pass bucket side (``BUCKET_SIDE`` = 2, Batched passes)
       does not fit the device, and it is not the default. One
       ``pass_lane`` takes 1,566 logic cells (1,270 LUT4, 61 CCU2C, 1,382 FF,
       29 DPR16X4, 3 DP16KD; 136.07, 127.19 and 130.98 MHz alone, commit
       c8c684c) against the 800 aimed at, and ``pass_side`` with its eight
       lanes 26,994, of which the central part alone is 10,838 LUT4 against
       2,600 cells aimed at. It has not been placed as a whole. With it the
       engine rate cases third_entry, eighth_entry and anysource_eighth stay
       above six cycles per operation (runs/bucket_side_fit.rst), and
       the engine cases engine_ecc_single, engine_ecc_fence_middle and the
       three engine_ecc_own_word cases fail (engine suite with
       ``BUCKET_SIDE`` = 2, commit dc38985: 75 runs pass).
       The unit testbench tb_pass_lane fails four of its 24 groups (listed
       miss): a relink keeps an armed fault only at bits 0, 8, 36 and 44,
       a head read after an insert into an empty bucket raises an extra ECC
       pulse, and a READ right after a head removal and an insert returns
       the old tail word. The counterexamples of its model are not engine
       cases, and OR-15 (a reservation retried before a removal is written)
       is neither modelled nor tested.
     - The lane's cells go to the decoder with inline correction (281),
       four key compares (214), the taken marks (181), the record store
       (255 with its write ports), the write data (174) and four bound
       compares (112). Two attempts took it from 1,756 cells. The central
       part keeps its tables in registers indexed in one sequencing block.
       A pass waits for the pass before the one in hand to close, the lane
       takes 11 cycles from PASS to its first record, and removals at the
       turns hold the lane's command port, which delays the marks. The ECC
       misses come from the lane's fault placement, as in K35, and
       ``pass_side`` does not keep a header whose own words fail the check
       (Fenced drain recovery).
   * - K39
     - The head-list store (``BUCKET_SIDE`` = 3, Head lists) does not fit
       the device and misses its clock alone: 10,917 logic cells (9,483
       LUT4, 325 CCU2C, 6,871 FF, 109 DPR16X4, 30 DP16KD) against 7,162
       for ``bucket_unit``, and 75.55 and 76.98 MHz on seeds 1 and 2
       against 120 (``bucket_unit``: 96.45 and 92.22 MHz by the same
       script, commit 9931a0e). With it any-source receives take 10.03
       cycles per operation, and receives from one source 6.03 at entries 1,
       3 and 8. It has no unit testbench.
     - The fingerprint compares of the 80 list entries take about 1,100
       LUT4, the order matrix and the first candidate of each list about
       900, the tree inputs about 500. The worst paths run from the
       candidate registers through the first-candidate logic and the entry
       RAM to a bank read address, 11 and 12 LUT levels. An any-source
       receive adds the oldest tree (3 cycles) and a command round trip.
