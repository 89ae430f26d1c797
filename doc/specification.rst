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
Posted head window and waiting list            4      2,000       2,300      1         4
Bucket store, walk and relink (8 x 512 x 108)  4      4,000       1,500      24        96
Bucket head windows (8 x 1 entry)              4      970         960        0         0
Any-source compare and oldest tree             4      2,500       1,000      0         0
Handle RAM, free chains, scrub (4096 x 27)     4      800         300        6         24
Result queue, merge and counters               1      2,000       2,000      2         2
Register bus, QSPI, fallback, health           1      2,500       1,200      0         0
Total                                                 60,900      36,100               190
Device (LFE5U-85F)                                    83,640      83,640               208
Synthesized (commit b5ff0e4)                          55,083      45,223               188
=============================================  =====  ==========  =========  ========  =========

EBR per engine
--------------

An engine uses 46 blocks. The eight bucket banks hold 512 entries of 108
bits each, which is three 512 x 36 blocks per bank (24). The four posted lanes
hold 256 entries of 108 bits, and a lane still needs three blocks for its
width (12). Lane 0 holds the 128 headers of the waiting list in its other
half, and the other lanes leave that half unused. The figures of the waiting
list for the bucket side take one block of 128 x 36 bits (1). The handle RAM of 4,096 x 27 bits
takes three 2K x 9 blocks in width and two in depth (6). The operation queue
of 128 x 96 bits takes three 512 x 36 blocks (3). The replay buffer holds 512
result payloads of 109 bits with 8 check bits, which is four blocks, and the
result queue takes two. The total is 4 x 46 + 4 + 2 = 190 of 208 blocks, a
fill of 91%. The result queues were built as 16-entry distributed RAMs in
each engine instead, so the synthesized design uses 188 blocks (90%).

The requirements estimate 154 blocks (74%). The difference of 36 blocks has
five causes. Because the posted row carries its buffer handle and check bits,
the lanes take 12 blocks per engine instead of 8 (+16). The handle RAM holds
20-bit handles with a live flag and six check bits, which needs 6 blocks per
engine instead of 4 (+8). The 128-entry operation queue of each engine is
held in EBR, which the estimate does not count (+12), and so is the waiting
list's block of figures (+4). The link needs only the
replay buffer, 4 blocks instead of 8 (-4). No store is padded to reach these
figures.

The EBR sites lie in four rows of 52 blocks (tile rows 22, 46, 70 and 82).
flow/floorplan.py fixes the site of every block, as given under Floorplan.
Without fixed sites the placer spread the three blocks of one bank over a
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
of about 88,100 LUTs would exceed the device. The posted window (8 entries of 84 bits) and the claim
scan of the waiting list add 9 of the 17 key compares of an engine's posted
store, and the window about 600 flip-flops.

The posted store is the largest unit above its estimate. ``make
unit-costs`` gives ``posted_unit`` 5,738 LUT4, 352 CCU2C, 3,655 FF, 21
TRELLIS_DPR16X4 and 13 blocks an engine at commit 889b378 (6,488 LUT4, 350
CCU2C, 3,528 FF and 221 TRELLIS_DPR16X4 at commit b4c975a), against 4,500
LUTs for the posted store, head window and waiting list in the table, of
which the 17 key compares take 867 LUT4. The waiting list gave up its 200
TRELLIS_DPR16X4 and seven of its eight compares when it moved into block
RAM (runs/posted_area_ebr.rst). The whole design packs into 76,437 logic cells
(91%) at commit cf51e11 (runs/posted_area.rst), into 78,789 (94%) at commit
e219c46, into 78,836 (94%) at commit b4c975a and into 71,207 (85%) at
commit 889b378 (``make synth pack``). The serial bucket store's shared read
register, window refill and count reads and the engine's fetched operations
and result body were made smaller at commits 07e3f59 to d985ae5, which alone
gives 74,982 logic cells (89%, runs/bucket_area.rst). With both changes the
design packs into 67,394 logic cells (80%, merge commit 61b8eaa), and with
the waiting list fixes of commit b5ff0e4 into 67,683 (80%), which gives the
synthesized row of the table.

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

The PLL settings are given in the following table, as ``clock_reset``
instantiates them (EHXPLLL, feedback from CLKOP, reset from the power-on and
board reset).

==========  ========  =========  =========  =========  ======  ===  ======  ======  ==============
PLL         CLKI_DIV  PFD (MHz)  CLKFB_DIV  VCO (MHz)  Output  DIV  CPHASE  FPHASE  Clock
==========  ========  =========  =========  =========  ======  ===  ======  ======  ==============
PLL_TX      1         25         12         600        CLKOP   2    1       0       300 MHz, 0°
PLL_TX      1         25         12         600        CLKOS   2    1       4       300 MHz, 90°
PLL_CORE    5         5          18         450        CLKOP   5    4       0       90 MHz, 0°
PLL_CORE    5         5          18         450        CLKOS   9    8       0       50 MHz, 0°
==========  ========  =========  =========  =========  ======  ===  ======  ======  ==============

The PFD runs at 25 MHz / CLKI_DIV. With feedback from CLKOP, CLKOP is the PFD
frequency times CLKFB_DIV (25 x 12 = 300 MHz, 5 x 18 = 90 MHz), and the VCO
runs at CLKOP times its divider (300 x 2 = 600 MHz, 90 x 5 = 450 MHz). Every
output is the VCO divided by its own DIV, so CLKOS of PLL_CORE is 450 / 9 =
50 MHz. A CPHASE of DIV - 1 gives no coarse shift. One FPHASE step is an
eighth of a VCO period (1.667 ns / 8 = 208 ps in PLL_TX), so FPHASE 4 delays
CLKOS by 833 ps, which is 90° of the 3.333 ns period of 300 MHz. The ECP5 PLL
allows a VCO of 400 to 800 MHz and a PFD of 3.125 to 400 MHz, and both PLLs
lie inside these ranges. The LPF fixes no PLL site. Packing puts PLL_TX in
the upper right PLL (EHXPLL_UR, X125/Y4), on the transmit side, and PLL_CORE
in the upper left (EHXPLL_UL, X1/Y4) (``make pack``, RTL of commit
6aef925).

A PLL lock is trusted after two synchronizer flops and 64 clean ``osc_clk``
cycles (2.6 us) and dropped on the first low sample, because LOCK can
chatter while the loop settles. A LOCK that falls is taken as lost three
``osc_clk`` cycles later (two synchronizer flops and the lock counter). For
PLL_CORE that asserts the ``core_clk`` and ``reg_clk`` resets at once, and
for PLL_TX the ``tx_clk`` reset one cycle later (Edge clocks).

A PLL_CORE that loses lock may stop ``core_clk`` before its reset is
asserted, and in the PLL model of the testbench it stops at the fall of
LOCK. The transmit FIFO then sends the flits it holds and runs empty, so the
gearbox sends filler flits from then on. The read half of the FIFO halts
three ``tx_clk`` cycles after the core reset (two synchronizer flops and its
state register) and holds the FIFO until the core leaves reset. The flits
that were in the FIFO leave whole, and no flit is cut. The top-level tests
pll_core_loss and pll_core_loss_qspi stop ``core_clk`` in this way for 3 us
(runs/board_reset_pins.rst).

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
start on the same edge clock cycle. The sequence is counted in ``osc_clk``
from the cycle in which the PLL_TX lock is trusted. The edge clocks are
stopped from cycle 8 to cycle 23, CLKDIVF leaves reset at cycle 16, and the
``tx_clk`` domain reset source ends at cycle 32. A lost lock puts CLKDIVF
back into reset one ``osc_clk`` cycle after it is seen (four after LOCK
falls), which stops ``tx_clk``, and the sequence runs again after the next
trusted lock.

On the receive side the ECLKSYNCB and the CLKDIVF are never stopped or reset,
so ``rx_clk`` takes either phase against the forwarded clock, and framing
finds the flit boundary in the phase it has (Link, Lane alignment).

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
crossing path that no row lists, on a row that no routed path reaches, on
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
the two routed seeds (2 and 3) of ``make seeds`` on commit 47e2873
(runs/full_pnr_47e2873_routed.rst).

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
     - 2.10
   * - X2
     - ``core_clk``
     - ``rx_clk``
     - read pointer of X1, FIFO halt
     - ``async_fifo``, Gray pointer, two flops
     - 6.67
     - gray-skew, sync-level
     - 1.13
   * - X3
     - ``core_clk``
     - ``tx_clk``
     - sent flit words, write pointer, FIFO reset handshake
     - ``async_fifo``, Gray pointer, two flops, distributed RAM
     - 6.67
     - gray-skew, fifo-word, sync-level
     - 4.16
   * - X4
     - ``tx_clk``
     - ``core_clk``
     - read pointer of X3, FIFO halt
     - ``async_fifo``, Gray pointer, two flops
     - 6.67, 11.11
     - gray-skew, sync-level
     - 1.12
   * - X5
     - ``reg_clk``
     - ``core_clk``
     - register request, address, write data
     - request level, two flops, fields held and copied once
     - 11.11, 22.22
     - sync-level, handshake-fields
     - 1.45
   * - X6
     - ``core_clk``
     - ``reg_clk``
     - acknowledge, read data
     - acknowledge level, two flops, data held
     - 20.00, 40.00
     - sync-level, handshake-fields
     - 3.32
   * - X7
     - ``core_clk``
     - ``reg_clk``
     - link active, link fatal, core in reset, interrupt events
     - two flops on levels, toggles for events
     - 20.00
     - sync-level
     - 2.18
   * - X8
     - ``reg_clk``
     - ``rx_clk``
     - DELAYF value (CONTROL[12:8])
     - two flops per bit, used only when the lane delays are loaded
     - 6.67
     - sync-level
     - 1.61
   * - X9
     - ``rx_clk``
     - ``core_clk``
     - activity toggle, aligned flag, lane summary
     - ``sync_bit``, summary register read only while aligned is seen
     - 11.11, 22.22
     - sync-level, lane-offsets
     - 1.57
   * - X10
     - ``core_clk``
     - ``rx_clk``
     - receive reset request
     - reset synchronizer of ``rx_clk``
     - 6.67
     - reset-assert
     - 3.31
   * - X11
     - ``reg_clk``
     - ``core_clk``
     - soft core reset, register reset, retrain request
     - reset synchronizer of ``core_clk`` (reset), toggle and two flops
       (retrain)
     - 11.11
     - reset-assert, sync-level
     - 2.45
   * - X12
     - pins
     - ``reg_clk``
     - ``qspi_sck``, ``qspi_cs_n``, ``qspi_io``
     - two flops each
     - 2.00, 5.00 (outputs)
     - qspi-input, qspi-output
     - 3.35
   * - X13
     - pin
     - ``core_clk``, ``reg_clk``
     - ``asic_reset_n``
     - two flops
     - 11.11, 20.00
     - sync-level
     - 8.40
   * - X14
     - pin, PLL lock, ``osc_clk``
     - every domain
     - ``board_reset_n``, PLL LOCK, domain resets
     - reset synchronizer per domain, asserted asynchronously
     - period of the domain
     - reset-assert, sync-level
     - 8.22
   * - X15
     - ``rx_clk``
     - ``reg_clk``
     - ``rx_clk`` / 16 (receive clock monitor)
     - three flops
     - 20.00
     - sync-level
     - 0.94
   * - X16
     - ``osc_clk``
     - ``reg_clk``
     - PLL locks after the lock filter
     - two flops
     - 20.00
     - sync-level
     - 2.96

Status levels (link active, link fatal, core in reset, PLL locks) cross
through two flops. Interrupt events (fallback or fence entered, link
retrained, link fatal, ECC error corrected) cross as toggles, one per event
source, and ``reg_block`` sets a status bit on every change that it samples.
Two changes of one toggle between two ``reg_clk`` samples would cancel, so
``core_regs`` changes each toggle at most once in eight ``core_clk`` cycles
(89 ns, more than four ``reg_clk`` periods). An event that arrives during that
hold is kept pending and changes the toggle when the hold ends, and several
pending events of one kind give one change. Every event therefore sets its
status bit, and a burst of corrected errors from several stores sets
INT_STATUS[11] once, while the error counters count every one. The unit
testbench ``tb_qspi`` sends pairs of corrected errors in adjacent cycles at
nine phases of ``reg_clk`` and checks the bit after each.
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
block RAM inputs, the slow-clock inputs of the IOLOGIC gearboxes (TXDATA,
LSR) and the inputs of the QSPI I/O-cell registers (PADDI, TXDATA0, TSDATA0,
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
with ``--timing-allow-fail``, a crossing bound cut to 0.1 ns, a listed
crossing that no path reaches, and a further row of a reached crossing that
names a ``core_clk`` register loaded from ``core_clk`` alone.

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

Start-up
--------

The ``osc_clk`` logic has no reset of its own. It holds the power-on reset
for 256 ``osc_clk`` cycles (10.2 us) after configuration and for 3 cycles
after ``board_reset_n`` rises, and ``board_reset_n`` low asserts it within
one ``osc_clk`` cycle. The power-on reset holds both PLLs in reset and is a
source of every domain reset. The order of events after it ends is given in
the following table. The PLL lock time is the device's and is not counted.

=====================================================  =========================================
Event                                                  Time after the previous event
=====================================================  =========================================
power-on reset ends                                    (configuration or ``board_reset_n`` high)
PLL_CORE and PLL_TX lock                               device lock time
each lock is trusted                                   2 + 64 ``osc_clk`` cycles (2.6 us)
``core_clk`` and ``reg_clk`` domains leave reset       16 cycles of their own clock (178, 320 ns)
transmit start sequence ends (Edge clocks)             32 ``osc_clk`` cycles after PLL_TX is trusted
``tx_clk`` domain leaves reset                         16 ``tx_clk`` cycles (107 ns)
link leaves state 0                                    66 ``core_clk`` cycles after the core reset,
                                                       later while ``asic_reset_n`` is low
receive reset request ends                             one ``core_clk`` cycle (request register)
``rx_clk`` domain leaves reset                         16 ``rx_clk`` cycles, once ``rx_clk`` runs
=====================================================  =========================================

Resets of one domain
--------------------

The sources of each domain's reset and the effect of that reset alone are
given in the following table. Power-on stands for the power-on reset above,
which ``board_reset_n`` also asserts.

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 38

   * - Domain
     - Sources
     - Cleared
     - Kept, and behaviour at the ports
   * - ``rx_clk``
     - power-on, and the link's receive reset request, which is raised in
       link state 0 for at least 65 ``core_clk`` cycles and while the ASIC
       reset monitor is asserted. State 0 is entered at every core reset,
       at every retrain from the active state and at every training abort
       (Link, Training)
     - gearing, lane delays, lane alignment, framing, flit FIFO X1
     - sequence state, replay buffer, queues and stores. Flits in the FIFO
       were never accepted, so the ASIC replays them. The reset ends only
       while the forwarded clock runs. A new DELAYF value (CONTROL[12:8])
       takes effect here.
   * - ``tx_clk``
     - power-on, PLL_TX lock lost
     - gearbox, flit FIFO X3
     - replay buffer and sequence state. The link stays active, and results
       wait in the engines while the FIFO is held. While the domain is in
       reset the serializers are held in reset, so the data, frame and
       forwarded clock pairs stop, and ``tx_clk`` itself stops while PLL_TX
       is unlocked. After the reset the gearbox sends filler flits with a
       bad CRC until the FIFO delivers again. Results that were in the FIFO
       are sent again from the replay buffer after the ASIC's NAK or the
       replay timer, because they were never acknowledged.
   * - ``core_clk``
     - power-on, PLL_CORE lock lost, soft reset (CONTROL[0])
     - link layer (sequence numbers to 0, replay buffer empty), queues,
       stores, counters, error injection, FIFOs X1 and X3, register
       handshake, and the ``rx_clk`` domain through the receive reset request
     - nothing. The transmit pairs carry filler flits while the FIFO is
       held, then TS1. After a lost PLL_CORE lock the fillers can begin
       before the reset, once the FIFO has run empty behind a stopped
       ``core_clk`` (PLL settings). Core register accesses are answered busy. Each engine
       takes operations into its queue and starts on them from the first
       cycle after its reset, but none arrive before the link has trained
       again. The serial bucket store writes its 4,096 handle words one a
       cycle, so an insert or a drain waits until 4,096 cycles (45.5 us)
       after the reset, 512 with the lane store. Posted hits are served
       meanwhile, and so are receives posted without a walk until the
       bucket side reaches the first operation that waits.
       INT_STATUS[10] is set when the reset ends while the register domain
       is out of reset.
   * - ``reg_clk``
     - power-on, PLL_CORE lock lost, QSPI reset frame (command byte 0x99
       alone)
     - QSPI slave, register bank (SCRATCH, CONTROL, INT_STATUS, INT_ENABLE,
       ACCESS_STATUS), register handshake
     - engines and link run on, and their counters are kept. ``qspi_io`` is
       released, ``irq_n`` is high and ``status`` is 0. Interrupt events
       during the reset are not recorded. A DELAYF value of 0 takes effect at
       the next receive reset. A core write already in the handshake is
       performed once or not at all.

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
is changed only by changing the script's rules. The two tables of this
section are generated by flow/pin_table.py from the LPF, the port list of
``mpo_top`` and the same database, and are not edited by hand. CI runs
``flow/pin_table.py check``, which fails when a table differs from what the
LPF gives, when the LPF differs from what flow/pinout.py writes, or when a
port lies in the configuration bank. The pad rules (standard and bank of
each port, true pads of LVDS pairs, A pads for the transmit drivers, free
complement pins, clock-capable pads for the two clock inputs, no mixed VCCIO
in a bank) are checked by flow/check_lpf.py in the same CI run.

The bank plan is given in the following table. Pads are the bonded user I/O
of a bank in this package, and the pads used count both pins of a
differential pair. A pair is counted only when both of its pads are bonded,
so bank 8, whose WRITEN pad (AL3) has no bonded partner, has six A/B pairs
for seven A pads. Bank 5 has no pads in CABGA756.

.. pin_table.py banks begin

====  ======  =====  ====  =========  =========  =========  =================================================
Bank  Side    VCCIO  Pads  A/B pairs  C/D pairs  Pads used  Signals
====  ======  =====  ====  =========  =========  =========  =================================================
0     top     3.3 V  56    28         0          0          none
1     top     3.3 V  48    24         0          8          osc_clk, qspi_sck, qspi_cs_n, qspi_io[3:0], irq_n
2     right   2.5 V  48    12         12         4          tx_data_p[1:0]
3     right   2.5 V  64    16         16         32         tx_clk_p, tx_frame_p, tx_data_p[15:2]
4     bottom  3.3 V  24    12         0          6          board_reset_n, asic_reset_n, status[3:0]
6     left    2.5 V  64    16         16         36         rx_clk_p, rx_frame_p, rx_data_p[15:0]
7     left    2.5 V  48    12         12         0          none
8     bottom  3.3 V  13    6          0          0          configuration pins
====  ======  =====  ====  =========  =========  =========  =================================================

.. pin_table.py banks end

The VCCIO of a bank that holds ports follows from their I/O standard, and
that of an unused bank from its side, as the requirements place the link at
2.5 V on the left and right and the board signals at 3.3 V on the top and
bottom. The routed bitstream sets VCCIO 3.3 V for banks 1 and 4 and 2.5 V for
banks 2 and 3 (run B, seed 1, commit 8d045d3). Bank 6 holds only LVDS inputs,
for which the bitstream sets no VCCIO, and the board supplies it at 2.5 V.
Bank 8 holds the dual-purpose configuration pins (SPI flash data, chip
selects, DOUT and WRITEN), which the design leaves to the configuration
logic. Its VCCIO is given as 3.3 V by the rule for the bottom side, and the
board's configuration flash must work at that level (assumed, because the
configuration interface is not part of this design).

The receive pairs take PCLKT6_0 for the forwarded clock and then the true pads
of bank 6 nearest to it, so A/B and C/D pairs are mixed. Every receive lane
is then on the one edge clock of bank 6. IDDRX2F with X2 gearing was placed
and routed on the C/D pairs. True LVDS drivers exist only on A/B pairs, and
bank 3 has 16 of them, so the 18 transmit pairs fill bank 3 and take the two
A/B pairs of bank 2 nearest to it (rows 41 and 44). Four transmit pairs have
a clock-capable true pad (GR_PCLK2_1, PCLKT2_1, PCLKT3_1 and GR_PCLK3_0),
used as a plain output. The complements of ``rx_data_p[1]`` (V4) and
``tx_data_p[5]`` (V29) are the VREF1 pads of banks 6 and 3, so neither bank
can take a referenced standard. The forwarded transmit clock and the frame
sit in the middle of the transmit group. The oscillator is on PCLKT1_0, whose
pad enters the primary clock network through its own path, and both PLLs take
CLKI from that network. On the GPLL input of the upper right PLL it reached
PLL_CORE only through about 90 rows of general routing, because the
oscillator also clocks the power-on and lock logic.

Every port bit is given in the following table with its pin, the complement
pin of an LVDS pair, its bank, VCCIO, I/O standard and termination as the LPF
sets them. The site is the Trellis tile and PIO of the pad.

.. pin_table.py ports begin

=============  =====  ====  ==========  ====  =====  ========  ====================  ===========  ============
Port           Dir    Pin   Complement  Bank  VCCIO  Standard  Termination           Site         Pad function
=============  =====  ====  ==========  ====  =====  ========  ====================  ===========  ============
rx_clk_p       in     R7    T7          6     2.5 V  LVDS      100 ohm differential  R47C0 C/D    PCLKT6_0
rx_frame_p     in     R4    T5          6     2.5 V  LVDS      100 ohm differential  R53C0 A/B    -
rx_data_p[0]   in     T4    U5          6     2.5 V  LVDS      100 ohm differential  R53C0 C/D    -
rx_data_p[1]   in     U4    V4          6     2.5 V  LVDS      100 ohm differential  R56C0 A/B    -
rx_data_p[2]   in     V6    V7          6     2.5 V  LVDS      100 ohm differential  R56C0 C/D    -
rx_data_p[3]   in     P2    P3          6     2.5 V  LVDS      100 ohm differential  R59C0 A/B    -
rx_data_p[4]   in     R3    T3          6     2.5 V  LVDS      100 ohm differential  R59C0 C/D    -
rx_data_p[5]   in     N1    P1          6     2.5 V  LVDS      100 ohm differential  R62C0 A/B    -
rx_data_p[6]   in     U2    U3          6     2.5 V  LVDS      100 ohm differential  R62C0 C/D    -
rx_data_p[7]   in     R1    T2          6     2.5 V  LVDS      100 ohm differential  R65C0 A/B    -
rx_data_p[8]   in     W3    Y3          6     2.5 V  LVDS      100 ohm differential  R65C0 C/D    -
rx_data_p[9]   in     T1    U1          6     2.5 V  LVDS      100 ohm differential  R68C0 A/B    -
rx_data_p[10]  in     V1    W1          6     2.5 V  LVDS      100 ohm differential  R68C0 C/D    -
rx_data_p[11]  in     Y7    Y6          6     2.5 V  LVDS      100 ohm differential  R71C0 A/B    -
rx_data_p[12]  in     Y5    W5          6     2.5 V  LVDS      100 ohm differential  R71C0 C/D    -
rx_data_p[13]  in     Y4    W4          6     2.5 V  LVDS      100 ohm differential  R74C0 A/B    -
rx_data_p[14]  in     AB7   AC6         6     2.5 V  LVDS      100 ohm differential  R74C0 C/D    -
rx_data_p[15]  in     AB5   AB6         6     2.5 V  LVDS      100 ohm differential  R77C0 A/B    -
tx_clk_p       out    T32   U32         3     2.5 V  LVDS      none                  R68C126 A/B  -
tx_frame_p     out    R32   T31         3     2.5 V  LVDS      none                  R65C126 A/B  -
tx_data_p[0]   out    N30   N29         2     2.5 V  LVDS      none                  R41C126 A/B  GR_PCLK2_1
tx_data_p[1]   out    N27   N26         2     2.5 V  LVDS      none                  R44C126 A/B  PCLKT2_1
tx_data_p[2]   out    P28   P29         3     2.5 V  LVDS      none                  R47C126 A/B  PCLKT3_1
tx_data_p[3]   out    R27   T27         3     2.5 V  LVDS      none                  R50C126 A/B  GR_PCLK3_0
tx_data_p[4]   out    R29   T28         3     2.5 V  LVDS      none                  R53C126 A/B  -
tx_data_p[5]   out    U29   V29         3     2.5 V  LVDS      none                  R56C126 A/B  -
tx_data_p[6]   out    P31   P30         3     2.5 V  LVDS      none                  R59C126 A/B  -
tx_data_p[7]   out    N32   P32         3     2.5 V  LVDS      none                  R62C126 A/B  -
tx_data_p[8]   out    Y26   Y27         3     2.5 V  LVDS      none                  R71C126 A/B  -
tx_data_p[9]   out    Y29   W29         3     2.5 V  LVDS      none                  R74C126 A/B  -
tx_data_p[10]  out    AB28  AB27        3     2.5 V  LVDS      none                  R77C126 A/B  -
tx_data_p[11]  out    AD27  AE27        3     2.5 V  LVDS      none                  R80C126 A/B  -
tx_data_p[12]  out    AB30  AB29        3     2.5 V  LVDS      none                  R83C126 A/B  -
tx_data_p[13]  out    W31   Y32         3     2.5 V  LVDS      none                  R86C126 A/B  -
tx_data_p[14]  out    AC30  AB31        3     2.5 V  LVDS      none                  R89C126 A/B  -
tx_data_p[15]  out    AB32  AC32        3     2.5 V  LVDS      none                  R92C126 A/B  -
osc_clk        in     A18   -           1     3.3 V  LVCMOS33  none                  R0C71 A      PCLKT1_0
qspi_sck       in     A19   -           1     3.3 V  LVCMOS33  none                  R0C76 A      -
qspi_cs_n      in     B19   -           1     3.3 V  LVCMOS33  none                  R0C76 B      -
qspi_io[0]     inout  C19   -           1     3.3 V  LVCMOS33  none                  R0C78 A      -
qspi_io[1]     inout  D19   -           1     3.3 V  LVCMOS33  none                  R0C78 B      -
qspi_io[2]     inout  E19   -           1     3.3 V  LVCMOS33  none                  R0C80 A      -
qspi_io[3]     inout  F19   -           1     3.3 V  LVCMOS33  none                  R0C80 B      -
irq_n          out    A20   -           1     3.3 V  LVCMOS33  none                  R0C83 A      -
board_reset_n  in     AM28  -           4     3.3 V  LVCMOS33  none                  R95C96 A     -
asic_reset_n   in     AM29  -           4     3.3 V  LVCMOS33  none                  R95C96 B     -
status[0]      out    AL28  -           4     3.3 V  LVCMOS33  none                  R95C98 A     -
status[1]      out    AK28  -           4     3.3 V  LVCMOS33  none                  R95C98 B     -
status[2]      out    AK32  -           4     3.3 V  LVCMOS33  none                  R95C101 A    -
status[3]      out    AJ32  -           4     3.3 V  LVCMOS33  none                  R95C101 B    -
=============  =====  ====  ==========  ====  =====  ========  ====================  ===========  ============

.. pin_table.py ports end

Every LVDS input has the on-chip 100 ohm differential termination
(DIFFRESISTOR=100). The transmit pairs have none in the FPGA and are taken
to be terminated at the ASIC's receiver (assumed). The LPF sets no PULLMODE
on the LVCMOS33 pins, so each keeps the device default, a weak pull-down
(PULLMODE DOWN in the Trellis database). An undriven ``board_reset_n`` or
``asic_reset_n`` therefore reads as asserted and an undriven ``qspi_cs_n``
as selected, so the board must drive these inputs or pull them up.

Every pin of the table was placed and routed in the full design (commits
0d41d17 and 8d045d3, runs/full_pnr_signoff.rst, and 47e2873,
runs/full_pnr_47e2873_routed.rst), and the receive and
transmit groups were routed before that with placeholder units behind the
I/O.

Floorplan
=========

The floorplan fixes the site of every block RAM and leaves every other cell
to the placer. flow/floorplan.py writes a BEL attribute for each DP16KD into
a copy of the synthesized design, with the plan ``rows`` that flow/pnr.sh
uses by default, and the placer honours the sites. The logic is not bounded,
but it gathers around the block RAMs that it reads and writes, so the block
RAM sites set the region of each engine.

The device has 208 EBR sites in four rows of 52, at tile rows Y22, Y46, Y70
and Y82, in groups of four between columns X4 and X120. Each row is split at
its middle into a left half (X4 to X60) and a right half (X62 to X120) of 26
sites, and each half row is filled from the centre of the device outwards.
Rows Y70 and Y82 lie only 12 tiles apart, so a band around each single row
would leave the two lower engines little room, and each engine takes a
quadrant of two half rows instead. The row nearer the top or bottom edge of
the device is the engine's outer row.

The regions are given in the following table.

===========================  =====================  ============  ================================================
Unit                         EBR rows (outer,       Columns       Placement
                             inner)
===========================  =====================  ============  ================================================
engine 0                     Y22, Y46               X62 to X120   top right
engine 2                     Y22, Y46               X4 to X60     top left
engine 1                     Y82, Y70               X62 to X120   bottom right, beside the transmit pads
engine 3                     Y82, Y70               X4 to X60     bottom left, beside the receive pads
link, receive PHY            none                   X0            I/O cells of bank 6, Y47 to Y77
link, transmit PHY           none                   X126          I/O cells of banks 2 and 3, Y41 to Y92
link, replay buffer          Y70                    X114 to X120  outer end of engine 1's inner row (serial store)
link core and merge          none                   free          placed by the placer
register bus                 none                   free          QSPI pads at Y0, X71 to X83, resets and status
                                                                  at Y95, X96 to X101
===========================  =====================  ============  ================================================

Blocks of an engine
-------------------

The blocks of an engine depend on the bucket store and are given in the
following table. The serial store (``bucket_unit``), the default, keeps the
handles of all eight banks in one handle RAM of 4,096 x 27 bits (2K x 9
blocks, three wide and two deep). The lane store (``bucket_store``,
``BUCKET_STORE`` 1) gives each bank a handle block of 512 x 27 bits of its
own. The synthesized row is the EBR total of the four engines divided by
four, from ``make unit-costs`` on the RTL of commit 6aef925 for the serial
store and from the same hierarchical synthesis with ``BUCKET_STORE`` set to
1 for the lane store. The four engines take 180 blocks with the serial store
and 188 with the lane store, and the design 184 and 192 with the 4 blocks of
the replay buffer.

=========================================  ===========  =============  ==============  ===========  ============
Group                                      Blocks each  Serial, count  Serial, blocks  Lane, count  Lane, blocks
=========================================  ===========  =============  ==============  ===========  ============
bucket bank, 512 x 108                     3            8              24              8            24
handle RAM, 4,096 x 27                     6            1              6               0            0
handle block of a bank, 512 x 27           1            0              0               8            8
posted lane, 256 x 108                     3            4              12              4            12
operation queue, 128 x 96                  3            1              3               1            3
Engine                                                                 45                           47
Synthesized, one engine                                                45                           47
=========================================  ===========  =============  ==============  ===========  ============

Block sites
-----------

flow/floorplan.py groups an engine's blocks by bank. The outer row takes
banks 0 to 5, the blocks of each bank side by side with the bank's handle
block where it has one, and then the engine's other blocks, which with the
serial store are the six handle RAM blocks. The inner row takes banks 6 and
7, the operation queue and the four posted lanes. A bank of the lane store
takes four sites, so at most six banks fit in a half row of 26 and the banks
of an engine must span both of its rows. The replay buffer takes the free
sites at the outer end of engine 1's inner row and then of its outer row.

The sites that the script gives engine 0 are listed in the following table,
from the synthesized netlists of the RTL of commit 6aef925 (``make synth``,
synthesis keys 8dcb1c59e1bc0ed9 for the serial store and 9e76ca7745656e46
for the lane store) and the device's site list. Engine 1 has the same
columns in rows Y82 (outer) and Y70 (inner). Engines 2 and 3 take the same
order in the left half rows, mirrored from X60 outwards.

=========================  ==================  ==================  ==================  ==================
Group                      Serial, row         Serial, columns     Lane, row           Lane, columns
=========================  ==================  ==================  ==================  ==================
banks 0 to 5               Y22                 X62 to X102         Y22                 X62 to X116
handle RAM                 Y22                 X105 to X116        none                none
banks 6 and 7              Y46                 X62 to X75          Y46                 X62 to X80
operation queue            Y46                 X78 to X82          Y46                 X82 to X87
posted lanes 0 to 3        Y46                 X84 to X109         Y46                 X89 to X114
replay buffer (link)       Y70                 X114 to X120        Y70, Y82            X116 to X120, X120
=========================  ==================  ==================  ==================  ==================

An engine uses 24 and 21 of the 26 sites of its outer and inner half rows
with the serial store, and 24 and 23 with the lane store. The design uses
184 of the 208 sites (88%) with the serial store and 192 (92%) with the lane
store. The waiting list block of commit 724703f adds one block to each
engine's inner row, so the serial store uses 188 sites (90%) and leaves none
free beside engine 1 once the replay buffer is placed. With the lane store only three sites are free in engine 1's inner
row, so the fourth block of the replay buffer lies 12 rows away at the outer
end of Y82.

The placement picture runs/placement_47e2873.png shows seed 3 of ``make
seeds`` on commit 47e2873 with this plan, as routed (flow/placement_map.py
from placed.json, runs/full_pnr_47e2873_routed.rst), in the colours below.
The earlier picture
runs/placement_routed.png shows the routed design of run B, seed 1
(commit 8d045d3, runs/full_pnr_signoff.rst), which used the earlier plan
``rows`` of that commit (all eight banks and two handle RAM blocks in the
outer row). Engine 0 is blue, engine 1 red, engine 2 green and engine 3
purple, each dark for its bucket store and light for the rest, the link is
orange and the block RAMs are the bordered squares. The link core lies in
the band between rows Y46 and Y70 and along the right edge. No picture of
the lane store exists.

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
in which every TS2 of one side, every TS1 toward one side, or both are lost
must end within 100 us (``link_early``, ``link_ts2``) and 150 us
(``link_ts1``) in the top-level tests (Protocol rules).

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
     - to TS2 once at least 32 TS1 have been sent, otherwise discarded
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
good TS2 keeps two sides from waiting in TS1 in turn, since a side that hears
only TS2 in TS1 moves on. An ASIC that discards that TS2 never leaves TS1
while every TS1 toward it is lost, and the FPGA then returns to TS1 after
every 64 TS1 (``link_ts2``). The run that L2 needs must be longer than the
TS1 that a side sends before it takes a TS2, together with the TS1 still in
flight. Otherwise each side returns on the TS1 that its partner sends just
before moving on, and the two sides swap states for ever (model run
link_run). The model carries these counts only as a run of two TS1 and a
minimum of one (Known issues), and the ASIC must apply the full counts
(interface document, Link rules for the ASIC).

The top-level tests of the link rules are given in the following table. The
first three replay the three link counterexamples. In each test the ASIC
model follows the rules of the interface document, apart from the limit that
``link_limit`` sets beyond L1 on purpose. Each test also runs traffic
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
       own while every TS1 toward it is lost until the first good TS2 and
       the FPGA's first 200 TS2 are lost too, so it waits in TS1 with the
       FPGA in state 2.
     - the ASIC and then the FPGA return to TS1, training completes, no
       time-out (L2)
   * - ``link_ts2``
     - The ASIC retrains on its own twice, first with operations queued and
       then with none, while every TS1 toward it and every TS2 that it sends
       are lost. It hears only TS2 in TS1, and the FPGA hears no TS2.
     - the ASIC leaves TS1 on a good TS2, the FPGA leaves state 2 on the
       ASIC's first idle or data flit, no return to TS1, no time-out (TS1
       row, L3)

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
The takeover waits until the FIFO holds two flits (a registered check of its
level). In the first cycles after the FIFO leaves reset a takeover would
reach the gearbox four stages ahead of the idle flits issued behind it, and
the gearbox would send two fillers before they arrived, which the top-level
test reset_tx showed once results came faster (commit a913421). That flit
keeps its place in the count below, and its CRC is the idle flit's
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
FIFO start (tb/check_underrun.v). An empty slot is allowed only while
``core_clk`` is stopped, from two of its periods after its last rising edge
until the reach of the FIFO hold, which is one ``core_clk`` period, three
``osc_clk`` periods and three ``tx_clk`` periods after that edge (152.1 ns
with 1 ns of tolerance). An empty slot after the reach with the FIFO still
not held fails as well.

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
(``bucket_lane``), one per bank, a wrap-aware oldest tree, the stamp counter,
one encoder and one corrector for the bank words, and the control that takes
commands from the bucket side in operation order. A lane is placed beside its
bank's three blocks and its handle block, and holds everything that touches a
bank or handle word, the free chain of its bank included. Only the key, the
insert or repair fields and the lane commands enter a lane, and only its
results leave it, all through registers at both ends.

The store runs one walk at a time. Inserts and removals do not wait for
their bank writes. A removal's relink is placed in its lane's write queue
when the command is taken, and the next command starts at once. A walk that
reads a slot with a queued relink takes the relink's groups instead of those
of the RAM word.

Engine port
~~~~~~~~~~~

The store keeps the command and answer port of the serial store, so the
bucket side of ``engine`` sends the same four commands. The command fields
are valid only in the cycle in which the store takes the command, and the
store keeps its own copy for the rest of the command, because the engine
forms its next command fields at once. Answers leave in command order, one
per command. A DRAIN drains one header, so the bucket side repeats it until
the store answers status 1. The command codes
and answer status values are given in the following table.

==========  =============================================  ==========================================
Command     Status 0                                       Status 1, 2, 3
==========  =============================================  ==========================================
INSERT      stored (HDR_STORED)                            1 bank full, 2 stamp limit, 3 fault (fence)
MATCH       matched, with the header's fields and handle   1 no match, 3 fault (fence)
DRAIN       one readable header, oldest first              1 store empty, 3 damaged entry, ``rsp_bad``
                                                           set (DRAIN_HDR_BAD)
INIT        store emptied, chains and stamp counter reset  none
==========  =============================================  ==========================================

A drained entry whose bank word or handle word is uncorrectable is found by
the slot scan (Fenced drain recovery) and answers status 3, and so does every
damaged entry of a scanned bucket. A word that still needs a repair after
three rounds also answers status 3 (Check errors).

The ports of ``bucket_store`` are given in the following table. A command
is taken in a cycle in which ``cmd_valid`` and ``cmd_ready`` are both high.

=====================  ===  =====  ===================================================================
Port                   Dir  Bits   Meaning
=====================  ===  =====  ===================================================================
``clk``, ``rst``       in   1      ``core_clk`` and its reset copy, active high
``cmd_valid``          in   1      command strobe
``cmd_ready``          out  1      a command can be taken in this cycle. Low in reset, while a
                                   command, INIT included, is in progress and until every lane is
                                   ready
``cmd_op``             in   2      0 INSERT, 1 MATCH, 2 DRAIN, 3 INIT
``cmd_comm``           in   16     INSERT: comm of the header; MATCH: key
``cmd_src``            in   16     INSERT: src; MATCH: key, 0xFFFF for any-source
``cmd_tag``            in   31     INSERT: tag; MATCH: key
``cmd_any_tag``        in   1      MATCH: any-tag
``cmd_handle``         in   20     INSERT: payload handle
``rsp_valid``          out  1      high for one cycle per answer
``rsp_status``         out  2      answer status, as in the command table
``rsp_bad``            out  1      DRAIN: the entry is damaged (DRAIN_HDR_BAD)
``rsp_comm``           out  16     MATCH with status 0 and DRAIN: comm of the header
``rsp_src``            out  16     the same for src
``rsp_tag``            out  31     the same for tag
``rsp_handle``         out  20     the same for the payload handle, corrected
``rsp_depth``          out  8      MATCH: search depth (interface document, ENG_DEPTH_MAX, which gives
                                   the figure of an any-source miss), taken from the walk's cycles
                                   less three on an any-source miss
``bank_free``          out  80     free slots of bank b in [10b+9:10b]
``stamp_room``         out  28     inserts left before the stamp limit, 2^(``STAMP_BITS`` - 1) while
                                   the store is empty, a lower bound while a head moves
``live_count``         out  13     headers stored, 0 to 4,096
``ecc_corrected``      out  1      one pulse for every cycle in which a lane reports a single-bit
                                   error
``ecc_uncorrected``    out  1      one pulse for every cycle in which a lane reports an uncorrectable
                                   bank or handle word
``settled``            out  1      no command in progress, every lane's write queue empty, every
                                   released slot back on its free chain and the stamp room exact
``inject_arm``         in   1      arm a flip of the next word written (ECC and scrub)
``inject_double``      in   1      flip two bits instead of one
``inject_group``       in   3      bit group of the flip
``inject_sel``         in   2      store of the flip, 1 bank word, 2 handle word
=====================  ===  =====  ===================================================================

The posted side retries a failed reservation only while ``settled`` is high
(Reservations and the stop rule).

The stamp width is the ``STAMP_BITS`` parameter of ``engine`` and
``bucket_store``, 28 by default. The bank word keeps its 28-bit field, and a
smaller width is used only by the engine tests of the stamp limit.

Oldest tree
~~~~~~~~~~~

The store has one wrap-aware oldest tree (``bucket_tree``) of three register
levels. It normally takes the head stamps of the lanes whose buckets are not
empty and not broken, and gives the oldest live stamp, from which the stamp
room is computed, and the lane of the oldest head, which an any-source or
drain walk needs for its early answer (Check errors). In the cycle in which
every lane of an any-source or drain walk has given its result, the tree
takes the stamps of the lanes that matched instead, and its output three
cycles later is the oldest match, from which the store answers the walk. The
stamp room is not updated from that output, and the cycle in which the
matches go in counts as a move of a head, so the early answer and an exact
stamp room wait until the tree gives the heads again. In simulation the
store stops with an error when its stamp room exceeds the room computed from
the live heads.

Bank word groups
~~~~~~~~~~~~~~~~

Each bank is three 512 x 36 blocks, written in twelve groups of 9 bits with
the blocks' byte enables. A relink changes only the next field, which is
group 4 (bits [44:36]), and the check bits, which lie in group 0 (bits [8:0],
check [7:0] and stamp [0]). The code is linear, so a relink writes groups 4
and 0 alone: the new next field is the old one XOR the change, and the new
check bits are the old ones XOR the check bits of the change. A relink
therefore needs only those 18 bits of the word that it changes, and an error
already in either group stays in the word. An insert's new entry and a
repaired word are written whole.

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
tail image        18     groups 4 and 0 of the newest entry
predecessor       18     slot and group 0 of the entry before the last match
key               66     comm, src, tag, any-source, any-tag and match-all flags
insert fields     65     stamp, next, check and handle of an INSERT or WRITE
broken            1      an uncorrectable word cuts the bucket's links
free head         27     first three slots of the free chain
free count        10     slots on the free chain, given as ``bank_free``
write queue       4      per entry: slot and groups 4 and 0 of a relink, oldest
                         written first
================  =====  ==========================================================

The lane commands are given in the following table.

=========  =========================================  ====================================================
Command    Fields                                     Action
=========  =========================================  ====================================================
WALK       key                                        read from the head, one entry per cycle, and stop at
                                                      the first match, after ``count`` entries or at a
                                                      check error
REMOVE     none                                       remove the entry found by the lane's last walk
INSERT     comm, src, tag, stamp, check, handle       write the new entry at the free head and queue the
                                                      old tail's relink
READ       slot                                       read one slot (drain scan)
CLEAR      none                                       empty the bucket (INIT)
WRITE      slot, comm, src, tag, next, stamp, check   write a repaired word whole
=========  =========================================  ====================================================

A walk is a loop of one RAM read per cycle, in which the next field of the
word read gives the next address through a 2:1 multiplexer. The compare
works on the word as read. The syndrome of every word is checked one stage
later, off the loop, and a walk ends only when its last entry has passed the
check. The walk reads one more entry after a match, because the loop does
not stop at the compare, and that word gives the successor's stamp for a
head removal. The lane corrects only the stamp field. The successor's stamp
is taken after correction, and a double-bit error in its word marks the lane
broken and raises ``uncorrected``, which fences the engine.

While the lane is idle it reads its head slot in every cycle, so that a WALK
finds the head word already read and compares it in the cycle after the
command (Timing of a receive). A refill read of the free chain goes first.
While a relink of the head slot is queued, idle cycles take turns between a
read of the head, which holds the relink back, and the relink's write, so
that neither waits for long.

The handle word of every walked slot is read from the lane's handle block
in the same cycle as its bank word and checked with it. The walk result
holds the end, the repair flag, the slot, the stamp, the bank word's comm,
src, tag, next and check fields as read, the corrected payload handle and the
position. The predecessor's slot and group 0, as read or forwarded, stay in
the lane for the removal, and its next field is the matched slot.

A removal of the head loads head and head stamp from the successor. A
removal behind the head queues the predecessor's relink, with the removed
entry's successor as its next field. A removal of the tail loads tail and
tail image from the predecessor's relink. An insert writes the new entry
(next field 0, check bits from the store) and, when the bucket was not empty,
queues the old tail's relink from the tail image with the new slot as its
next field. An insert into an empty bucket loads head and head stamp from the
new entry.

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
``cmd_op``             in   3      0 WALK, 1 REMOVE, 2 INSERT, 3 READ, 4 CLEAR, 5 WRITE
``cmd_slot``           in   9      READ and WRITE: slot
``key_comm``           in   16     WALK: key; INSERT and WRITE: comm of the word
``key_src``            in   16     WALK: key; INSERT and WRITE: src
``key_tag``            in   31     WALK: key; INSERT and WRITE: tag
``key_any_src``        in   1      WALK: any-source
``key_any_tag``        in   1      WALK: any-tag
``key_all``            in   1      WALK: every entry matches (drain)
``ins_stamp``          in   28     INSERT and WRITE: stamp
``ins_handle``         in   20     INSERT: payload handle
``ins_next``           in   9      INSERT: 0; WRITE: next field
``ins_check``          in   8      INSERT and WRITE: check bits of the word
``inject_bank``        in   1      INSERT or REMOVE: flip the bank word named under ECC and scrub
``inject_handle``      in   1      INSERT or REMOVE: flip the handle word named there
``inject_double``      in   1      flip two bits instead of one
``inject_group``       in   3      bit group of the flip
``scrub_on``           in   1      not used (K29)
``ready``              out  1      a command can be sent in this cycle
``res_valid``          out  1      one cycle per WALK, READ and INSERT, none for REMOVE, CLEAR and WRITE
``res_end``            out  2      0 match, 1 no match (tail reached, bucket empty or repair), 2
                                   uncorrectable bank word, 3 uncorrectable handle word
``res_fix``            out  1      the word of ``res_slot`` has a single-bit error and needs a repair
``res_slot``           out  9      slot of the match, of the READ, of the INSERT or of the bad word
``res_stamp``          out  28     stamp, corrected, of the match, of the READ or of the bad word
``res_comm``           out  16     comm as read
``res_src``            out  16     src as read
``res_tag``            out  31     tag as read
``res_next``           out  9      next field as read
``res_check``          out  8      check bits as read
``res_handle``         out  20     payload handle, corrected
``res_live``           out  1      READ: the handle word's live flag
``res_position``       out  9      entries read by the walk, the match included
``count``              out  10     entries in the bucket
``free_count``         out  10     slots on the free chain
``head_stamp``         out  28     stamp of the head entry, valid while ``count`` is not zero
``broken``             out  1      a double-bit error was found in this bank since CLEAR
``settled``            out  1      no command in progress, write queue empty
``corrected``          out  1      pulse per single-bit error found in a walked, read or refill word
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

Relinks enter the lane's write queue in command order and leave it one per
cycle, oldest first, on the bank's write port, which no read uses. A queue
entry holds the slot and groups 4 and 0 of the relink. A read of a slot is
compared with every relink still in the queue in the cycle of its address,
and the newest such relink supplies groups 4 and 0 in the next cycle, while
the RAM word supplies the other ten groups. A relink leaves only in a cycle
without a walk or drain read and without a forwarded word in use, so the RAM
part of a forwarded word is never read in the cycle of a write to its slot,
which the block RAM does not order. The forwarding decision is registered
with the address, so the loop itself adds only the choice between the queued
and the RAM groups.

An INSERT's new entry and a WRITE's repaired word are written whole, straight
from the command registers, in the cycle after the command, ahead of the
queue. Such a word waits, with ``ready`` low, while a queued relink still
names its slot, because a relink that landed after it would bring back the
older groups 4 and 0. This happens when a slot is freed with a relink of it
still queued and taken again at once.

A lane takes a command only when its queue has room for one entry. A walk
starts only after the choice of the walk before it has been queued in every
lane that the earlier walk used, and an insert or removal is queued only after
every earlier walk in its lane has ended and that walk's REMOVE, if it
matched, has been taken. Waiting for the end of the walk alone is not enough:
an insert taken between a head match and its REMOVE links the old head to the
new entry, and the removal then loads the successor that the walk read, none,
so the new entry is lost (Model checking, lane variants). Since one walk runs
at a time and the store sends a REMOVE as the next command to the lane after
a match, both rules hold by construction.

Handle block and free chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a handle block of 512 words of 27 bits (payload handle 20,
live 1, check 6), one 512 x 36 block. A free slot's word holds the next free
slot in its low nine handle bits. An insert takes the free head, and the
lane keeps the two slots behind it in registers, refilled by handle reads in
idle cycles, so that inserts into one lane can follow each other. The
insert's handle word (payload handle, live) is written when the INSERT is
taken.

A removed slot goes back to the free chain when its REMOVE is taken. The
slot's handle word is then written with the old free head, and the slot
counts in ``bank_free`` from that moment. No walk can reach the slot after
its REMOVE, because every later walk reads the predecessor through the
forwarding or after the relink has been written, and a new word for the slot
waits for that relink to leave the queue (Write queue and forwarding).

The plan's single handle RAM per engine (4,096 x 27 in DP16KD, indexed by
bank and slot) is not built (K41). Its one read port and one write port
would have to serve every case in which the lanes now use their handle
blocks at the same time. These cases and the port use that they need are
given in the following table.

=========================  ==========================================  ==============================================
Case                       Lanes now                                   One handle RAM
=========================  ==========================================  ==============================================
specific-source walk       the walking lane reads a word a cycle       read follows the walking lane's read slot
any-source or drain walk   every lane reads a word a cycle             read follows the lane of the oldest head, for
                                                                       the early answer; the match that the tree
                                                                       picks is read after the tree, two cycles more
                                                                       per answer
idle lane                  head word read ahead with its handle        no handle read
INSERT, REMOVE             one write in the target lane when the       one write a command, because the store sends
                           command is taken                            one lane command at a time
refill of a free chain     one read per INSERT, in the lane's own      one read in a cycle without a walk or READ,
                           idle cycles, several lanes at once          one bank at a time
READ (slot scan, fetch)    one lane at a time                          one read a cycle
CLEAR                      512 writes in every lane at once            4,096 writes (45.5 us), or a fresh-slot
                                                                       counter per bank
armed handle flip          goes with the next INSERT or REMOVE write   unchanged
=========================  ==========================================  ==============================================

The read port would be given, in this order, to the read of the walking
lane, to a READ, to the read of a picked match, and to refills, the lowest
bank first. A refill must not read a word in the cycle in which a REMOVE
writes it, and an INSERT to a bank waits until that bank's next free slot
is known. The write port is held by CLEAR alone, because the store sends no
other command while it runs, and otherwise takes the write of the command
taken in the cycle before. With a fresh-slot counter, a bank's slots at or
above the counter are free without a chain word, an INSERT takes the chain
first and then the counter, and the slot scan takes such a slot as free.

Check errors
~~~~~~~~~~~~

A walked word with a nonzero syndrome ends the walk. A single-bit error in a
bank word ends it with ``res_fix`` at that slot, and the lane counts the error
at once. When every lane of the walk has ended, the store takes the word of
each such lane as read, corrects it with its own decoder and sends it back as
a WRITE, and then sends the same WALK again to the lanes of the walk. A
repair costs about three cycles per repaired word and the walk again, and is
counted once. A word that
still needs a repair after three rounds in one command is taken as
uncorrectable, and the command is answered with status 3. An any-source walk
whose oldest head matches at once is answered without waiting for the other
lanes, and a single-bit error that one of them found is then counted but not
written back.

A double-bit error in a bank word ends the walk with a check error. The store
then answers the MATCH with status 3, which fences the engine, and the lane is
marked broken, so a drain recovers that bucket by a slot scan (Fenced drain
recovery). A double-bit error in the handle word of the matched entry also
answers status 3 and fences, but the bucket's links are intact. No removal is
queued, and the entry stays in its bucket, where a drain emits it as
DRAIN_HDR_BAD. A READ of the slot scan returns the fields as read with
``res_fix``, and the store corrects a fetched entry before it answers.

The unit testbench tb_bucket_store (``make sim-units``) checks these outcomes
at the store's ports. It applies single and double flips to every group of
the handle word, including the groups without a field, which must flip
nothing, and single flips to every group of a bank word that later walks
pass over. A repaired word must give no corrected pulse at its next walk and
must still match by its own key with its original fields. Double flips of
bank word groups 1, 2 and 4 are drained after the readable headers. The
testbench also checks command order, the counts and the answer timing of a
receive against a list model.

Scrub
~~~~~

The lanes have no scrub, and ``scrub_on`` is not used (K29). A
stored bank or handle word is checked only when a walk, a READ or a refill
reads it. The posted lanes are swept in their idle read cycles by the posted
side.

Timing of a receive
~~~~~~~~~~~~~~~~~~~

The lanes register the command directly from the bucket side's command
registers, and an idle lane has its head word read ahead (Lane). The cycles
of a specific-source receive that matches at entry n are given in the
following table, counted from the cycle in which the store takes the MATCH.

=====  ==============================================================
Cycle  Step
=====  ==============================================================
0      command taken, key registered in every lane of the walk, head
       word read ahead
1      head entry compared, second entry read
n      nth entry compared, next entry read
1 + n  syndromes of the nth bank and handle words checked, lane result
       registered
2 + n  answer registered, removal sent to the lane
3 + n  answer seen by the bucket side, which sends the next command
=====  ==============================================================

A lane result is therefore seen 2 + n cycles after the lane's command when
the lane was settled in the cycle of the command and in the two cycles
before it, because no refill read or queued relink of the head can then have
taken the idle read. Otherwise the head may be read in cycle 1, and every
later step comes one cycle later. An any-source receive adds three cycles for
the oldest tree, except the early answer at the oldest head (Check errors).
A header's INSERT is answered two cycles after it is taken.
The table was first written without the read-ahead, one cycle later from
cycle 1 on. The read-ahead was kept, because without it every receive takes
one cycle more and the engine rate case of matches at entry 1, which takes
5.03 cycles per operation with it, would exceed six.

Head windows
------------

Each bucket keeps its oldest entries in registers (the head window), ordered
by stamp, with their slots. The depth of the window is the ``WINDOW_DEPTH``
parameter of ``bucket_unit``, one by default and at most eight. A
specific-source match within the first ``WINDOW_DEPTH`` entries of a bucket
is found without a RAM read, and a removal from the window is refilled by one read of the entry
behind it. A match deeper in the bucket is found by a walk of the bank. The
posted store keeps its first eight positions in registers, compares them in
one cycle and compacts them on removal from the registers. Windows and tail
images are registers and carry no check bits. The waiting list is held in
block RAM with check bits (Waiting list and claims).

In the serial store every bank word that reaches the shared read register
and its decoder is a forced read of one bank. In the cycle of that read the
outputs of the other seven banks are cleared through their block RAM output
reset, so the register takes an OR of the eight bank outputs instead of a
selection. The bank that keeps its output follows the state and the lane
registers alone, because the clears drive the output resets: the bank that
the state may force, and while the store settles the best candidate's
bank. No bank is cleared while a walk starts or runs or while a barrier is
the best candidate, because a walk starts from the idle reads of its banks.
A simulation check stops when a walk takes a cleared output, when a forced
bank is cleared or when two banks are forced in one cycle.

A removal from the window reads the removed entry's word in the decision
cycle and the refill word behind it in the next cycle. The refill is loaded
into the window from the corrected word, so a refill with a single-bit error
needs no second load. A refill word with a double-bit error is not loaded
(Fenced drain recovery). The cycles of a window removal are given in the
following table, counted from the decision (D).

=====  ================================================================
Cycle  Step
=====  ================================================================
D      decision, read of the removed entry's word
D + 1  read of the refill word, removed entry's word in the register
D + 2  removed entry's word checked, answer registered
D + 3  answer seen by the bucket side, refill word in the register,
       chain head advanced
D + 4  refill word corrected and loaded into the window, settle count
       restarted, next command taken
=====  ================================================================

The bucket side sends its next command in the answer cycle at the
earliest, so it is taken in cycle D + 4 as before, and the rate cases of the
engine testbench are unchanged in cycles. Every window load restarts the
settle count in its own cycle, so a loaded entry is compared from the next
cycle on.

Choice of bucket store
----------------------

Three faster stores were built behind a parameter of ``engine``, measured and
removed, because none of them fits the device. The overlapped lanes
(``bucket_side`` with eight ``match_lane``, last at commit 04b842d) take 2,270
logic cells a lane and need 32 lanes, which brings the design above 110,500
cells (over 132%). A lane placed and routed alone at 120 MHz reaches 124.67 to
128.17 MHz, and the engine rate cases take 4.12 to 8.59 cycles per operation.
The batched passes (``pass_side`` with eight ``pass_lane``, last at commit
dc38985) take 26,994 cells (174%) and were not placed as a whole. A lane alone
reaches 127.19 to 136.07 MHz, and the rate cases take 4.12 to 7.03 cycles per
operation. The head lists (``list_store``, last at commit dc38985) take 10,917
cells (98%), reach 75.55 and 76.98 MHz alone against 120, and take 4.12 to
10.03 cycles per operation, 6.03 for receives of one source and 10.03 for
any-source receives. The runs are recorded in runs/bucket_side_fit.rst.

The cells that the device would need with each store are given in the
following table, from the whole design with the serial store (66,540 logic
cells, commit cafb75d), so 37,900 for the rest of the design.

==================================  ==============================  =======================  =========
Store                               Cells alone                     Design                   Fill
==================================  ==============================  =======================  =========
``bucket_unit``                     7,162 a store                   66,540                   79%
``list_store``                      10,917 a store                  81,570                   98%
``pass_side``                       26,994 with its eight lanes     145,900                  174%
``bucket_side``                     2,270 a lane, 32 lanes          more than 110,500        over 132%
``bucket_store``, first build       2,052 a lane, 19,285 a store    126,788                  151%
``bucket_store``, lean lanes         1,291 a lane, 14,099 a store    106,174                  127%
``bucket_store``, see Bucket store  1,291 a lane, 13,569 a store    102,923                  123%
==================================  ==============================  =======================  =========

Only the serial store fitted. The whole design with it did not finish
routing at 80% of the logic cells within about 15,000 s, and at 81.3%
(commit 47e2873) it routed on two of four seeds in about four hours (K15). The three ``bucket_store`` rows are
packed logic cells of the whole design with ``BUCKET_STORE=1`` at commits
4c4560b (first build), ac56586 and c2ed988, and the cells alone are packed
out of context (runs/lane_store_lean.rst). The lean lanes write relinks as
two 9-bit groups, and the store encodes new entries and repairs single-bit
errors once per engine. The last build also takes the slot scan through the
pick multiplexer and has one oldest tree instead of two, and its eight lanes
take 10,328 of the store's 13,569 cells. The posted store changed between
ac56586 and c2ed988, and at c2ed988's base (6aef925) the design with the
lane store took 104,935 cells. The lane store does not fit either (K41), so
``bucket_unit`` stays the default.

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

Both sides read the operation queue through its one read port. A read word
is registered at the block RAM output and again after the SEC-DED corrector,
so an operation reaches either side three cycles after its read is issued.
The second register keeps the corrector out of the fetch decisions of both
sides, with which it made a path of 12 LUT4 cells (runs/engine_ooc.rst). The bucket
side keeps its head operation and the one behind it in registers, and writes
each of its results into the 16-entry result queue in the cycle after the
decision that made it. It fetches at most two operations ahead, so no other
copy of the fetched operations is kept (a simulation check stops on a third). A posted hit waiting in the hit register is written in
any cycle without such a pending write.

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
  full (RCV_RETURNED). While the bucket store holds no live entry, B appends
  the receive at once without sending the MATCH (rule E20).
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
check bits of each raw lane, which the converted lanes then select. Each
syndrome bit and the parity are trees of four-input nodes, three and four
levels deep. The check stage holds each word with the one-hot decode of its
syndrome and the parity, corrects the word (the parity gates the correction
in the same LUT) and compares it with both keys. The compare stage holds
the lane matches, and a match of the first header is taken and finished there. A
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
Window key                                 from the fetch registers            the key follows the state, and no search
                                                                               starts in the cycle after a sweep
Window hit and oldest window match         when the search starts              the window does not change during a
                                                                               search
Bank of the header being finished          when the search starts and when     the bank changes only with the key
                                           the second header takes over
Commit row, window choice and full flag    during the claim scan               the store does not change in a cycle of
                                                                               ST_CLAIM, and the commit follows one
Store level                                counted                             a commit adds one, a hit or a drained
                                                                               entry takes one, and a refill or a shift
                                                                               only moves an entry
Figures of the next shift                  every cycle                         a shift starts only after a cycle in
                                                                               which the queue and the head did not move
Scrub write-back                           in the check stage, written a       it is decided only while P stays idle
                                           cycle later from registers          into the write cycle (Posted scrub)
Figures of the entry behind the list       read two cycles ahead from the      pops are at least two cycles apart, and a
head                                       meta block into a register          push or claim of the entry meanwhile is
                                                                               held (simulation check)
Waiting list empty and single              from the new count                  the count changes only at the edge
Encoder input of an append or a push       registered from the key being       a key is loaded a cycle or more before
                                           finished, or from the receive       its finish, and the receive before the
                                                                               scan (simulation check)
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
the sequencing asks for enter the pipeline. In idle the read address takes
the scrub row whenever a scrub read may be issued, before the check stage
has decided on a write-back, because no other idle read is made then and a
write-back cycle reads nothing. A simulation check in ``posted_unit`` stops
on any idle read beside a scrub read or a write-back.

Posted side alone
~~~~~~~~~~~~~~~~~

``make ooc`` places and routes ``posted_unit`` alone at 120 MHz, a third above
``core_clk``, on seeds 1 to 3 side by side (``POSTED_SEEDS`` of
flow/run_ooc.sh). The figures below come from flow/ooc.sh as flow/run_ooc.sh
calls it, and the other units of ``make ooc`` were not run. Synthesis is
flow/synth.tcl, as for the whole design. The results before and after the
area and timing changes of runs/posted_area.rst, and after the waiting list
moved into block RAM (runs/posted_area_ebr.rst), are given in the following
table, all columns from the same synthesis script and nextpnr options.

=========================================  ====================  ====================  ====================
Figure                                     RTL of aa72fe5        RTL of cf51e11        RTL of 889b378
=========================================  ====================  ====================  ====================
LUT4                                       6,579                 6,299                 5,601
CCU2C                                      315                   350                   352
TRELLIS_FF                                 3,199                 3,532                 3,655
TRELLIS_DPR16X4                            246                   221                   21
DP16KD                                     12                    12                    13
Logic cells, nextpnr                       8,975                 8,643                 6,749
LUT levels on the worst routed path        8                     7                     7
Routed Fmax, seed 1                        114.34 MHz            127.39 MHz            120.02 MHz
Routed Fmax, seed 2                        108.65 MHz            120.69 MHz            124.81 MHz
Routed Fmax, seed 3                        109.10 MHz            125.14 MHz            116.28 MHz
=========================================  ====================  ====================  ====================

At 889b378 seed 3 misses 120 MHz by 0.28 ns (K15). Its worst path runs from
the window match copy through the choice of the first window match and the
window RAM's read address to the hit register, seven LUT levels with 81%
routing. Seeds 1 and 2 end at the read address and read enable of lane 0,
six levels each.

The worst routed paths of seeds 1 and 2 run from the single-error flag of the
check stage through the correction and the first key's compare to the
register of its lane choice, seven LUT levels and 8.29 ns on seed 2, of which
76% is routing. Seed 3 is limited by the idle decisions (operation ready,
shift allowed) into the enable of the array head, seven LUT levels and
7.99 ns. Before, seeds 2 and 3 ran from the same flag through the scrub
write-back decision and the scrub read into the lane read address, and
seed 1 from the raw word through the check tree and the syndrome decode into
the double-error flag, eight LUT levels each.

LUT levels are counted on the routed path, with a carry chain or a
distributed RAM read as one level. The LUT mapper of Yosys trades depth for
area on every path up to the delay of the unit's longest one, so the key
compares, the syndrome and parity trees keep their intermediate nets (keep
attribute), which holds them to their own depth. Without it each syndrome
bit became a chain of six LUTs. The head window keeps only the 64 compared
bits of each of its eight slots in flip-flops. Whole entries are written
into an 8 x 84 distributed RAM at the slot that a load takes, and one slot
selection reads the hit's handle in a search and the drain word in idle.
The added flip-flops hold mainly the scrub write-back (368 data bits), while
the window slots gave up 160.

Waiting list and claims
-----------------------

The waiting list holds the headers that P has searched and missed and B has
not yet retired, in operation order. Every header in it is an operation
between B's retire pointer and P's visit pointer, so the list never holds
more than the 128 operations of the queue. It holds 128 headers, and P never
stops on it.

Entry i of the list is held in two block RAMs. Its header (comm, src, tag,
payload handle) is the word of posted lane 0 at row 256 + i, in the half of
the lane that the 256 rows of receives leave unused. The word has the layout
and the check bits of a posted entry with any_tag zero, and its live flag is
held as four copies in byte 11, which the check bits do not cover. The
figures that the bucket side needs (operation number, bucket, reservation
flag) and the claimed flag are the word at row i of a 128 x 36 block of
their own (the meta block). A header that misses is pushed in the finish
cycle of its search, into both blocks. The lane's write port is free in that
cycle, because a search rewrites shifted rows only in its first pass, before
any miss is decided, and a simulation check stops on a push beside such a
write.

B reads only the head entry, whose figures and claimed flag are held in
registers, so the bucket side's decisions see no RAM read. The meta block is
read in every cycle at the entry behind the head into a register, from which
a pop loads the figures. The block's output is registered because its
clock-to-output delay is 4.1 ns. B pops at most every second cycle, so the
read of two cycles before a pop is of the entry behind the head. A push of
that entry in either of those cycles is missing from the register, so its
figures are held in registers for the pop instead. A claim of that entry is
not written into the block but held until the next pop, so a read never
meets a claim write. A simulation check stops on pops in two cycles in a
row.

When B appends a receive, P first offers it to the waiting list. The claim
scan reads one entry a cycle, oldest first, through the read and check
stages of lane 0 (Posted search pipeline), and compares the corrected header
with the receive. The first live entry that the receive satisfies claims it.
B then emits RCV_POSTED for the receive and HDR_MATCHED for the header, and
the header stays out of the bucket store. Otherwise the receive is written at
the tail of the posted store (RCV_POSTED). The commit cycle clears the live
code of the claimed entry and sets its claimed flag, each a byte written
alone, so no later append is offered that header. It stays in the list,
marked claimed, until B reaches it and retires it without a result, and its
bucket reservation is given back then.

A header search goes ahead of an append, and the scan leaves ST_CLAIM for
it unless the claim is already found. While the posted store has no receive
in its RAM rows (all of them in the head window), a search reads no row, so
the scan keeps reading and comparing beside it in every state, and a claim
found meanwhile is committed when P returns to ST_CLAIM. Only a commit puts
a receive into the rows, and the scan has closed by then. With receives in
the rows the search stops the scan. The entries in the read stages and the
one in the compare stage are dropped, so a stop costs the scan at least four
cycles, and the scan resumes at its first entry not yet compared when P is
idle again. Meanwhile the list changes only by pushes at its tail, which the
scan reads, because B waits for the append and pops nothing (a simulation
check stops on a pop during a scan). A header searched before the append
meets the same receives as in operation order: the appended receive is the
newest posted one, so a header that it satisfies and that hits nothing
older misses, enters the list behind every older waiting header and is
offered the receive by the scan.

Two rules keep a stream of missed headers, each adding an entry, from
holding the scan for good. A resumed scan is not stopped before it has
compared two more entries, and a scan with at most one entry left to read
is not left at all. Either rule holds a search for at most five cycles
beyond the cycle in which it would otherwise have started: the last entry
read, or the second after a resume, is compared three cycles after its
read, and the scan leaves or commits in the cycle after that compare. A
posted hit therefore waits at most five cycles for a claim scan, plus five
for each header ahead of it in P that the scan holds in the same way. With
the rows empty only the end of the scan can hold a search.

The cycles of the claim scan before the commit cycle are given in the
following table, for a list of n headers, without the searches that stop
it. The receive being appended holds one of the 128 queue slots, so at most
127 headers wait. The list of commit b4c975a compared eight headers a cycle
from eight banks of distributed RAM, which took ceil((h + n) / 8) + 1 cycles
for a receive that was posted, with the oldest header in lane h of its row.

==========================================  ===================  ===============
Outcome                                     Scan cycles          n = 127
==========================================  ===================  ===============
List empty                                  1                    -
Receive posted                              n + 4                131
Claimed by the j-th header                  j + 4                5 to 131
==========================================  ===================  ===============

The cases with a stream of 120 missed headers six cycles apart behind a
receive that walks 100 entries and is then appended are given in the
following table, as the receive's cycles from acceptance to result. They
are engine cases of tb/run_engine_tests.sh with the serial store, and on
commit b5ff0e4 also with the lane store (``BUCKET_STORE=1``), whose walk is
shorter.

==============================================  ======  ===============  ===============  ===============
Case                                            Bound   c17655f, serial  b5ff0e4, serial  b5ff0e4, lanes
==============================================  ======  ===============  ===============  ===============
Rows empty (engine_wait_scan_stream.txt)        240     859              158              140
Four receives in the rows                       320     1,326            272              248
(engine_wait_scan_rows.txt)
==============================================  ======  ===============  ===============  ===============

This keeps MPI order. Every header before the receive in operation order has
been retired by B and is in the bucket store, where the receive's own match
finds it. Every header after the receive that P searched before the append
and that has not matched is in the waiting list, and the oldest satisfying
one gets the receive. Every header searched after the append finds the
receive in the committed store. Since every append claims first, no posted
receive is ever left beside a waiting header that satisfies it.

Both words of an entry carry check bits, because the list is held in block
RAM like the other stores. A header word is corrected by the lane's check
stage before its compare, and its live code corrects one flipped copy and
reports two. The figures are stored twice, each copy with a parity bit. A
copy with bad parity is replaced by the other, and two copies that disagree
with good parity, or two bad copies, are uncorrectable. The claimed flag is
held as nine copies in byte 3 of the meta word and decided by majority. One
flipped copy is corrected, and two to seven disagreeing copies are
uncorrectable and fence the engine, while the majority still gives the flag
for up to four flips. B acts on a pop in the cycle in which the fence is
raised, so a header already matched is retired without a result instead of
being stored a second time. A corrected word counts in ENG_ECC_CORR each time
it is read and is not written back, and an uncorrectable one fences the
engine. The scan ends at a header whose word or live code is uncorrectable,
because a younger header that the receive satisfies must not take it past
an older one. The receive is then handed back (RCV_RETURNED) with nothing
claimed or posted, and the waiting headers are handed back by the fenced
engine in order. The scrub does not sweep the list, whose entries live only
until B retires their headers, and ENG_INJECT has no group for it. The unit
testbench flips stored bits directly, and the engine testbench flips them in
place with its ``U list`` and ``U meta`` records (engine_wait_list_double.txt,
engine_wait_claimed_double.txt).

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
to E6 and E20 hold for the engine as built. The engine as built still makes every
bucket-store access in operation order, one at a time (Posted side and
bucket side).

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
       append can run, because an append in between would miss it. The design
       lets a search stop an append's claim scan, or with the posted rows
       empty run beside it, and the scan reads the headers pushed meanwhile
       (Waiting list and claims). The model has neither.
   * - E4
     - An append compares the receive with the waiting list oldest first. The
       claimed header leaves the list and gives back its bucket reservation.
       Its HDR_MATCHED leaves directly behind the receive's RCV_POSTED, and
       it later retires with no result of its own. The design compares one
       waiting header a cycle and keeps the claimed header in the list,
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
       The overlapped stores built without it did not fit the device and
       were removed (Choice of bucket store).
   * - E20
     - A receive that reaches B while the bucket store's live count is zero
       is appended without a walk. Every header before it in operation order
       has then retired, so it is stored, matched or claimed, and a header
       still waiting or being inserted ahead of it would hold the receive
       behind it in B. Both stores count an insert no later than the cycle
       of its answer, and ``engine`` registers the zero count. B pops the
       waiting list in the answer cycle and takes no operation in the cycle
       after it, so the count is read two cycles or more after the answer. A
       removal that the count shows late only sends a receive through the
       walk. Headers after the receive are offered it by the claim scan, as
       for any append. The rule is not in the engine model. The engine cases
       catch a copy that appends every receive without the walk. A copy that
       registers the count twice passes them, as the margin above predicts.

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
Otherwise it is answered REJECTED. The reinitialisation takes as long as
after a core reset (Resets of one domain), and REARMED and the results of
later operations wait for its end.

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
whose bank word is uncorrectable has no trustworthy stamp, and one whose
handle word is uncorrectable has no trustworthy handle or live flag. Both are
emitted as DRAIN_HDR_BAD after all readable headers of the engine, in slot
order (bank 0 to 7, and slot order within a bank), with their fields as read.
A slot whose handle word is uncorrectable can therefore be reported as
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
that has taken a slot by then is handed back with a fault answer. A drain
that takes an entry from a head window and then finds its bank word or
handle word uncorrectable gives no answer for it. The slot is taken back in
the same way, and the drain chooses again.

In the serial store the bad entries are held back as follows. A refill
word that is uncorrectable is not loaded into the head window. The entry
stays counted behind the window, and the bucket is drained by the slot scan.
The slot scan takes the oldest slot whose handle word is live and whose
handle word and bank word are both readable. A slot with an uncorrectable
handle word, or a live slot with an uncorrectable bank word, is loaded only
when no such slot is left in the bank, lowest slot first, and is marked bad
in the head window. The oldest tree takes a marked head only when no
unmarked head is left, and of several marked heads the one of the lowest
bank. A marked head leaves as DRAIN_HDR_BAD and is not taken back. The
engine testbench checks that no readable drain result follows a
DRAIN_HDR_BAD of the same drain, and the engine_drain_bad_*.txt cases give
the order of the bad headers.

In the lane store a bucket is drained by the slot scan when its lane is
broken, and also when a drain walk ends at a head whose handle word is
uncorrectable. That lane is then left out of the walks until the drain ends.
The scan's oldest readable entry competes by stamp with the oldest head of
the walked lanes. A damaged slot is fetched only when neither is left,
lowest bank and slot first, and answers status 3. The top-level test
drain_handle_order drains a header with an uncorrectable handle word
between readable headers of its own bucket and of another.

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
A waiting list header takes the posted code, and the list's flags and
figures are held as copies instead (Waiting list and claims).
A single-bit error is corrected on every read and counted (ENG_ECC_CORR,
LINK_ECC_CORR for the replay buffer). An operation queue word is read by both
sides but counted once, when the bucket side takes it. A double-bit error
fences the engine (ENG_ECC_UNCORR). An operation whose queue word is
uncorrectable cannot be trusted as to its opcode and is answered REJECTED or
handed back with the fields as read. A double-bit error in a flit before its
sequence check is a link error that replay covers. After the sequence check
the ASIC has released the flit, and the owning engine is fenced. An
uncorrectable word in the replay buffer is sent with an inverted CRC and is a
fatal link error (LINK_STATE[3]). The link then accepts no operation, and
every engine is fenced (``fence_all``) until a core reset.

A read does not write back the word that it corrects, except for a bucket
word that refills a head window or that a walk repairs, so the error is seen
and counted again at every later read. The posted lanes are swept by the
scrub described below, and the bucket banks and handle RAM of the serial
store by the bucket scrub after it.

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
     - an insert's relink of a predecessor behind the head window, or else
       the new entry, a removal's relink, a refill write-back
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

With the lane store (``BUCKET_STORE`` 1), a relink writes only the next field
and the check bits (Bank word groups), so a flip armed for a relink must lie in
groups 0 and 2 or be a single flip of group 1. A flip of any other group is
applied to the new entry of the next insert instead, and a removal's relink
never carries it.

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

* A word with a single-bit error is decided for write-back in its check
  stage, three cycles after the read, if P is still idle then with no
  operation fetched and no append or drain asked, so that P stays idle in
  the next cycle. The corrected row is written in that next cycle from
  registers. The row counts once (ENG_ECC_CORR). The write cycle reads
  nothing and starts no search, and the scrub reads already issued behind
  the write-back are dropped and made again.
* If P has left the idle state by the check stage, or an operation is
  fetched or an append or a drain asked then, the write-back is dropped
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
engine rate cases can measure (S_FULL).

=========  ==========================  ===============================
Load       Scrub reads                 Sweep period at 90 MHz
=========  ==========================  ===============================
Idle       one row every cycle         255 cycles, 2.83 us
Full load  S_FULL of the cycles        255 / S_FULL cycles
=========  ==========================  ===============================

S_FULL has not been measured, so the sweep period at full load is not yet
given as a figure.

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

Bucket scrub
~~~~~~~~~~~~

The serial store (``bucket_unit``) sweeps its 4,096 slots in order, from
slot 0 of bank 0 to slot 511 of bank 7, and round again. A sweep read takes
the bank word and the handle word of one slot in the same cycle, through a
forced read of the slot's lane and the read port of the handle RAM, and
passes both through the shared read register and the two decoders. A sweep
read is issued in the following cycles, and only while no window removal is
answering (finishing stages 1 to 3) and the bank to be read is not being
written in that cycle.

* ST_IDLE, when no command is waiting.
* ST_INSH, ST_INSW and ST_INS2 of an insert, which uses neither read port
  after ST_INS1.
* ST_INS3, when no command is waiting.

An operation therefore never waits for the sweep. A MATCH or DRAIN taken
after a sweep read reaches a bank read port, the shared read register or a
decoder only after its five settle cycles, when the sweep read and its
write-back are over. An INSERT taken after it reads only its free slot's
handle word, in ST_INS1, and decodes it in ST_INSW, after the sweep's check.
The lane's check that stops the simulation on a read in a write cycle
covers the sweep reads as well, and a second check stops it when a sweep
check meets another check in one cycle, which would lose a count.

The words are checked two cycles after the read. The handle word's live
flag tells what the bank word holds. The bank word of a free slot is a stale
entry, never read before an insert writes it whole, so it is neither
corrected nor counted, and a double-bit error in it is ignored. The handle
word of every slot is checked, because a free slot's handle word holds its
free-chain link.

* A slot with a single-bit error in either word is written back corrected
  three cycles after the read, the bank word through the two write stages
  and the handle word directly. The slot counts once (ENG_ECC_CORR), also
  when both words held an error.
* The write-back is dropped without a count, and the slot is read again on
  the next sweep, when an operation writes a word of the slot from the cycle
  of the read to the cycle before the write-back, when the slot's bank write
  was in the write stage at the read, or when an operation's write takes
  the bank or handle write port in the write-back cycle. The operation's
  word is newer than the word read, so the drop keeps it (design review
  DR-21). The bank cannot be read in the cycle in which it is written, so a
  relink meets the sweep in the write stage, one cycle after it is issued.
* A double-bit error in a live slot's bank word or in any handle word, with
  no operation writing the slot in those cycles, counts as uncorrectable
  (ENG_ECC_UNCORR) and fences the engine as any other does. A bad bank word
  also marks its bucket, so that a drain recovers it by the slot scan
  (Fenced drain recovery).
* The sweep stops at the first uncorrectable word that the store reports,
  from a sweep read or an operation's read, so that a fenced engine counts
  the word once, and starts again after INIT (REARM). It runs in matching
  mode, in fallback, between the commands of a drain, and while the engine
  is fenced by another store.

A sweep write-back neither takes nor clears an armed ENG_INJECT flip, which
still lands in the operation's write that the group table names. The engine
cases that store a double-bit error and mark the operation at which the
engine fences (engine_ecc_fence_*.txt, engine_ecc_own_word_*.txt) read the
word before the sweep reaches its bank, which starts at bank 0 after reset,
so they pass with the sweep as before. A case that waits longer before that
operation must expect the fence from the sweep.

A sweep takes 4,096 reads. At idle every cycle is a sweep read, so the
sweep period is 4,096 cycles, 45.5 us at 90 MHz. Under load the sweep reads
only in the cycles listed above. The testbench counts the sweep reads of
each rate segment, and the period under a load is 4,096 cycles divided by
the share of sweep reads. The shares at the rates that the engine reaches
with each traffic mix are given in the following table, from the engine
rate cases of the short run of tb/run_engine_tests.sh on the RTL of commit
88bc83c (first segment of each case).

.. list-table::
   :header-rows: 1
   :widths: 40 22 10 28

   * - Traffic (rate case)
     - Sweep reads / cycles
     - Share
     - Sweep period at 90 MHz
   * - Idle
     - every cycle
     - 100%
     - 4,096 cycles, 45.5 us
   * - Headers that hit posted receives (engine_rate_header_burst)
     - 231 / 231
     - 100%
     - 4,096 cycles, 45.5 us
   * - Headers stored back to back (engine_rate_header_stored)
     - 2,172 / 2,890
     - 75%
     - 5,450 cycles, 60.6 us
   * - Receives that post (engine_rate_posted_receive)
     - 3,008 / 7,208
     - 42%
     - 9,815 cycles, 109 us
   * - Receives alternating with the headers that they take
       (engine_rate_alternating)
     - 480 / 1,644
     - 29%
     - 14,029 cycles, 156 us
   * - Receive streams (first, third and eighth entry, any-source heads
       and eighth entry, distinct keys)
     - 8 or 9 / 3,009 to 8,329
     - 0.3% or less
     - none while the stream lasts (K43)

A stream of receives keeps the store in its settle cycles, walks and
removals, and the next command is already waiting in nearly every idle
cycle, so the sweep reads only in the few cycles in which no command waits.
The rate figures of every rate case are the same as on the RTL before the
sweep (commit aa72fe5).

The sweep costs 911 LUT4, 25 CCU2C and 316 flip-flops for the four engines,
from 59,942 to 60,853 LUT4 and 41,354 to 41,670 flip-flops in the whole
design (``make synth pack``, commit 88bc83c against aa72fe5), and nextpnr's
packing grows from 77,878 to 78,855 logic cells (93% to 94%). No block RAM
is added.

The short run of tb/run_engine_tests.sh on the RTL and testbench of commit
c3de136 gives 108 passed, 0 failed with the serial store and 109 passed, 0
failed with the lane store (``BUCKET_STORE=1``), where the five cases below
are listed misses (commit 7a982b7). The top-level tests ecc_bucket (166
passed), ecc_handle (88 passed) and smoke (16 passed) pass with the sweep
under Verilator on the RTL of commit 88bc83c, and the unit testbench
tb_bucket_unit passes. The top-level CI selection (``tb/run_top_tests.sh
ci``) gives 89 passed, 0 failed on the same RTL. The other top-level tests
were not run with the sweep.

The engine cases of the bucket scrub are given in the following table. The
testbench flips bits of stored words in place (records U and V of
tb/tb_engine.v), as an upset would, because ENG_INJECT corrupts only a word
being written. Record U finds the word in either store. Record V watches the
serial store's write stage and sets its sweep address, so it is never met
in the lane store. The cases are listed misses of the lane store, whose
sweep is not built (K29). With the sweep switched off (no sweep read
issued), the second-bit, drain and fallback cases fail, and with the drop
removed (a write-back despite a meeting write), the relink and tail-link
cases fail, in runs under Icarus of the RTL and testbench of commit c3de136
with that one line changed.

======================================  =====================================================
Case                                    Check
======================================  =====================================================
engine_bucket_scrub_second_bit.txt      a bank word and a handle word with one flipped bit,
                                        which nothing reads, are counted as corrected after
                                        an idle spell longer than a sweep, and a second flip
                                        in each then leaves both correctable
engine_bucket_scrub_relink.txt          a sweep read of a predecessor with one flipped bit
                                        while its relink is in the write stage is dropped,
                                        and the relink is kept (DR-21)
engine_bucket_scrub_tail_link.txt       the same beside an insert's link of the old tail
engine_bucket_scrub_drain.txt           the handle words of eight free slots, which no
                                        drain reads, are corrected while a slow drain
                                        empties 320 headers
engine_bucket_scrub_fallback.txt        a bank word and a handle word are corrected in
                                        fallback, and a second flip in each then leaves
                                        the drain intact
======================================  =====================================================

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
figures (runs/rates.rst). The figures of posted_receive and spread_sources
come from the short run on the RTL of commit a913421, where the lane store
(``BUCKET_STORE`` 1) gives 4.01 and 12.03, and those of posted_window_hits
and posted_deep_hits from single runs of the same RTL, equal with both
stores.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Operation
     - B cycles
     - Measured
   * - HEADER that hit a posted receive (window)
     - 1
     - 4.12 in a header burst (header_burst); 4.52 alternating with
       receives that post (posted_window_hits)
   * - HEADER that hit a posted receive behind the window
     - 1
     - 10.51 at position 32 alternating with receives that post
       (posted_deep_hits, K45), where P's search of the rows sets the rate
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
       any-source (eighth_entry and anysource_eighth, K19); 26.03 at entry 8
       for eight sources in turn, one per bucket (spread_sources, K19);
       16.08 for distinct keys in swapped pairs at entries 2 and 1
       (distinct_keys, K22)
   * - RECEIVE hit at entry 1 alternating with a HEADER stored
     - 8 a pair
     - 10.05 (alternating, K22 and K24)
   * - RECEIVE missed, appended or claiming
     - 5, or 1 with no live header stored (E20)
     - 4.01 in a run of receives that post with no header stored
       (posted_receive), 12.01 before E20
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
CRC, sequence check, dispatch, operation queue    5       56
P visit and window compare                        2       22
RAM rows (15)                                     15      167
Read, check, compare and resolve pipeline         3       33
Merge and flit build (last-stage takeover)        2       22
FIFO X3 and the flits ahead, gearbox                      80
Serialize (10 bit times) and output                       25
Total                                                     495    560.4
================================================  ======  =====  ==========

The measured figure is the worst of the four head lanes in the top-level
``latency`` test, 39.6 ns inside the limit and 65 ns above the allocated
total (runs named below the table of measured latencies). Engine k serves head lane k. The array head
moves one place each time the array loses an entry, by a refill of the
window or by a shift. The test therefore posts k receives ahead of the 64
and takes them from the window, and each of these hits refills the window
from the array head. It then reads the head pointer of the posted store and
fails when the lane is not the one intended. Lane 0 reads one row fewer than
lanes 1 to 3 and still measures highest, so the spread of the four figures
comes mostly from link phase. A run of the same test without the head moves,
which left every head in lane 0, gave figures within 0.1 ns of these, so the
extra row did not show in the result time. The allocation leaves 105 ns. Of
the allocated total, 273 ns is fixed path and the search takes S = 2 + R + 3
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

   273 ns + max(S1 + 2, S2 + W) x 11.1 ns - D

where S1 and S2 are the two searches counted from the start of the sweep and
W is the number of rows that had passed the compare before the later header
joined. These rows are read again at the end of the first pass, which adds
nothing while the first header's search is the longer one. Two headers one
flit apart that hit positions 60 and 59 with the head in lane 0 give S1 =
S2 = 19, so the later one leaves after 273 + 21 x 11.1 - 16.7 = 489 ns. For
positions 63 and 62 with the head in lane 3, S1 = 20 and the later header
leaves after 501 ns.

A removal behind the window no longer delays a later search by its shift.
The shift uses idle read cycles, and a search waits at most three cycles for
the shift reads already issued (Posted side and bucket side).

The measured latencies by head lane are given in the following table. The
single hit is the top-level ``latency`` test, and both pairs are the
``latency_pair`` test, which times the later header of each pair. Both ran
in the full top-level list on commit e219c46, which holds the corrected-word
register of the operation queue (Posted side and bucket side) and the
receives posted without a walk. The register costs one flit slot of 16.7 ns
in most cases. On the RTL of commit aa72fe5, before it, the same tests gave
524.2, 546.0, 534.5 and 539.7 ns for the single hit, 547.1, 559.7, 555.7 and
551.8 ns for the pair at 60 and 59 and 557.6, 570.2, 549.6 and 545.6 ns for
the pair at 63 and 62, the figures of commit 5d3d4e7. On commit a4fb305 the
worst single hit was 562.7 ns and the worst pair 587.0 ns.

================================================  =========  =========  =========  =========
Case                                              Lane 0     Lane 1     Lane 2     Lane 3
================================================  =========  =========  =========  =========
Single hit at 63                                  554.8      557.5      560.4      546.5
Pair at 60 and 59, later header                   542.0      566.7      574.9      566.5
Pair at 63 and 62, later header                   554.8      562.8      570.9      562.6
================================================  =========  =========  =========  =========

Every pair meets the limit, the worst by 25.1 ns. Before the result took the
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
limit (K3). It starts its own search once the second header's result has left the
hit register, and it can first wait up to three cycles for shift reads that
were issued in between. At the engine, with the operations two cycles apart
and the head in lane 0, the three headers take 26, about 26 and 47 cycles
from acceptance to result, so the third waits about 21 cycles for the first
sweep.

The top-level test ``latency_triple`` sends the three headers one flit apart
over every cell of arrivals at both link parities (Bounds over every
arrival). The latest result of any cell is given in the following table by
head lane, in ns from the first bit of the third header, over both bucket
stores and the five phases of ``core_clk`` against ``tx_clk`` (make
latency-bounds on commit 8766aee). The first and second headers left after
at most 585.3 and 590.9 ns, and the latest of their results in any cell,
worked out from figures printed to 0.1 ns, is about 586.4 and 592.0 ns.

==========================================  =========  =========  =========  =========
Case                                        Lane 0     Lane 1     Lane 2     Lane 3
==========================================  =========  =========  =========  =========
Three at 63, 62 and 61, third header        830.92     842.03     853.14     842.03
==========================================  =========  =========  =========  =========

The stages of one arrival (lane 2 at phase 8.3 ns of the three-cycle frame,
parity 0, 844.6 ns, commit 5f4d10c) are given in the following table, in ns
from the first bit of the third header (``+trace_latency``).

==========================================  =====  ================================
Stage of the third header                   ns     Step
==========================================  =====  ================================
Operation at the engine                     125.0  link receive and dispatch
Fetched by P                                425.1  after the first sweep, 27 cycles
Search started                              491.7  6 cycles after the fetch
Hit after 15 rows                           691.8  18 cycles
Result leaves the engine                    714.0
Result issued and flit built                736.2  merge, 2 cycles
Flit loaded by the gearbox                  811.3  transmit FIFO and crossing
Last bit at the pins                        844.6
==========================================  =====  ================================

P fetches at most two operations ahead, so the third header is not fetched
before the first has finished, and it waits in the operation queue for the
whole first sweep. Started at the end of that sweep instead of 89 ns later,
it would still leave after about 756 ns, so only a sweep of three headers,
or a shorter search, meets the limit (K3).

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
commit fe3faab, the same cases run on the RTL of commit 8a4768f for the
16-entry list, and on commit 889b378 for the list in block RAM. Both cases
check the engine's share of the small-message budget, 27 cycles. In the
second case both walking receives are appended behind the list. On commit
889b378 the hit's search stopped the claim scan of the first. From commit
b5ff0e4 on the scan reads beside the searches, because the posted store
holds no receive in its rows (Waiting list and claims), and both cases take
11 cycles.

==============================================================  =================  =============  =============
Case                                                            16-entry list      128, banks     128, EBR
==============================================================  =================  =============  =============
500-entry walk, 17 missed headers, posted hit                   457 (5,078 ns)     10 (111 ns)    11 (122 ns)
(engine_wait_long_walk.txt)
Two 500-entry walks, 125 missed headers, posted hit, 128        1,311 (14,568 ns)  10 (111 ns)    12 (133 ns)
operations queued (engine_wait_full_queue.txt)
==============================================================  =================  =============  =============

The top-level test ``latency_walk_waiting`` runs the first sequence from the
pins, once with the operations four flit times apart, and then one flit
apart at 21 sampled arrival phases behind the walk and 21 without the
walking receive (eight phases 4.17 ns apart at both parities and five
halvings below the worst). Receives take the missed headers after each run,
so that their bank does not fill. These figures are the largest of a sample
and not bounds (K4). The test ``latency_walk_cells`` runs the one-flit
sequences over every cell of arrivals instead (Bounds over every arrival),
with the cells taken from every operation of the sequence. The figures of the full top-level latency tests on commit 5f4d10c
(RTL of 68cb18d) are given in the following table, in ns from the first bit
of the hit. On commit e219c46, at one phase and with the walk, the hit left
after 359.6 and 1,048.0 ns.

=========================================  ==================  ==================
Sequence                                   Serial store        Lane store
=========================================  ==================  ==================
Walk, four flit times apart                359.6               368.1
Walk, one flit apart                       1,015.5 to 1,061.3  1,015.5 to 1,054.0
No walk, one flit apart                    1,011.3 to 1,065.0  1,036.3 to 1,072.7
=========================================  ==================  ==================

The walk is not the cause (K4). P takes five cycles for each header that
misses, from one search start to the next. A trace of posted_unit in a copy
of engine_wait_long_walk.txt with the operations one cycle apart shows the
five cycles for every missed header: the start cycle in ST_IDLE, a cycle in
which the reservation settles, a cycle in which the miss is registered
(Posted search pipeline), the push into the waiting list with the end of
the sweep, and a cycle in which the next header is not yet valid in the
fetch registers. Missed headers that arrive 1.5 cycles apart therefore build
up about 3.5 cycles of work each. In the top-level trace of an arrival
without the walk that left after 1,061.3 ns, the hit reaches the engine
119.6 ns after its first bit and is fetched by P at 841.9 ns, 65 cycles
later, and its result leaves the engine at 919.7 ns. Copies of
engine_wait_long_walk.txt with the operations 1, 2, 3, 4 and 6 cycles apart
gave the hit 79, 61, 44, 27 and 10 cycles, which is 10 cycles plus 17 for
every cycle of spacing below five. With the hit itself at about 360 ns,
the limit needs P to take at most about 2.7 cycles for each missed header.

Bounds over every arrival
-------------------------

A result leaves in a transmit flit slot, so the latency of a case is a step
function of the arrival time, and the largest figure of a sample of
arrivals is not its worst. The figure of K3, and that of K4 with the serial
store, are instead bounds over every arrival, clock offset and start-up
phase.

A received flit first meets ``core_clk`` at the receive FIFO, where the
first flop of the pointer synchronizer takes the published write pointer at
a ``core_clk`` edge. Every later step runs on ``core_clk`` and ``tx_clk``,
which come from one oscillator. A flit published at time x and taken at the
edge E is taken at the same edge for every x from E - T to E, where T is the
``core_clk`` period. Moving every arrival of a case by the same small amount
therefore changes nothing in the FPGA until one of its flits is taken at
another edge, and the result leaves in the same slot. One arrival thus
stands for a cell of arrivals, which reaches back by the least T - (E - x)
over the flits of the case (the early room) and forward by the least E - x.
The latest result of the cell, timed from the first bit of its own header,
is the figure of the arrival plus the early room. Idle flits between the
operations only move the acknowledge, credit and replay counters of
``link_core``, which hold back no result while the result window stays open
and nothing is replayed, and every trial checks both.

The phase of ``tx_clk`` against ``core_clk`` is fixed at each start-up but
can take any value (Link, Link layer parameters). The transmit FIFO
crossings, the write pointer into ``tx_clk`` and the read pointer back,
divide that phase into cells of 2.222 ns in the same way, five to a
``core_clk`` period, and the early room in that phase adds to the latest
result of a cell. The top-level testbench delays PLL_CORE by
``+core_shift_ps``, and the runs at 0, 2,878, 5,100, 7,322 and 9,544 ps lie
one in each cell. The transmit fill loop settles into a pattern of issue
cycles that repeats every six ``core_clk`` cycles, and start-up decides its
place in the 66.7 ns that it spans. The walks below therefore cover six
cycles, which holds every place of the pattern against the arrival, and
every trial checks that the pattern has not moved.

The test ``latency_triple`` walks the cells. Each trial sets the arrival of
the first header within 1 ps by stretching the ASIC model's bits, times the
three headers at the pins, and takes the waits E - x from the synchronizer
flops of the two FIFOs. The next trial lies 2 ps after the end of the cell
found, until the cells cover the six-cycle frame at each link parity. A
trial that leaves a gap is placed again 1 ps after the end of the last cell,
and a gap of more than 2.5 ps that remains fails the test. Clock edges fall
on whole picoseconds in the simulation, so the ends of a cell are known to
about 1 ps, and the narrowest cells, those of clock drift, are about 6 ps
wide. The first arrival of each walk is run again at its end and must leave
at the same time, which checks that every trial starts from the same engine
state. ``tb/run_latency_bounds.sh`` (make
latency-bounds) runs the test at the five phases of ``core_clk`` with both
bucket stores, and ``flow/latency_bounds.py`` checks that the five cells
cover a ``core_clk`` period and gives the bound. With ``LATENCY_WALK=1`` it
also runs ``latency_walk_cells`` in eight parts at each phase (two clock
offsets, two parities, two sequences).

The ASIC's clock and the FPGA oscillator may each be 100 ppm off, so the
flits drift against ``core_clk`` by up to 200 ppm, 6.7 ps over two flits.
Flits two apart can then reach ``core_clk`` one cycle further apart, or
closer, than without drift, in cells a few ps wide. Only the difference of
the two clocks decides which cells exist, and its sign decides which of the
two kinds of narrow cells. The publications of even and odd flits lie about
2.2 ns apart within a ``core_clk`` period, far more than the drift over a
case, so a smaller difference gives the same cells, narrower. The tests run
the FPGA oscillator at -100 ppm, the slowest, which gives the longest
``core_clk`` and ``tx_clk`` times, and the ASIC's clock 200 ppm above it
(+100 ppm) and then 200 ppm below it (-300 ppm). The second run is the pair
of -100 and +100 ppm slowed by 200 ppm, which only lengthens the FPGA's
part. Scaled to an FPGA oscillator at -100 ppm, any allowed pair has an
ASIC clock at most 200 ppm from one of the two runs. Inside a cell that
clock scales the time from the timed header's first bit to the publication
of each flit of the case, at most 430 ns, so the latest result moves by at
most 0.09 ns. The bound adds 0.2 ns for this and for event times on whole
picoseconds, and is rounded up to 0.1 ns.

``rx_clk`` takes either phase against the forwarded clock at start-up
(Clocks, Edge clocks). The other phase moves the flit boundaries by two bit
times within the four-bit columns of the receive gearbox, which exchanges
the two parities, so the walks at both parities cover it. This was read from
the RTL of ``link_rx_phy`` and not run.

The results of make latency-bounds on commit 8766aee are given in the
following table, in ns from the first bit of the third header at the
receive pins to the last bit of its result at the transmit pins.

==============================================  ============  ============
Figure                                          Serial store  Lane store
==============================================  ============  ============
Cells walked                                    1,441         1,441
Figures measured                                775.36 to     775.36 to
                                                852.03        852.03
Latest result of any cell                       853.14        853.14
Bound (0.2 ns added, rounded up)                853.4         853.4
==============================================  ============  ============

The latest result lies at the start of a cell 8.9 ns wide with the head in
lane 2, parity 0, ``core_clk`` shifted by 9,544 ps and the ASIC's clock
200 ppm below the FPGA oscillator. With the ASIC's clock 200 ppm above it, a
cell of drift 7 ps wide reaches the same time. Both stores gave the same
figure in every cell.

The 40 parts of ``latency_walk_cells`` with the serial store ran from the
build of commit 8766aee, with the settings of make latency-bounds
LATENCY_WALK=1. Their results are given in the following table, in ns from
the first bit of the hit. The lane store's parts were not run.

==============================================  ===============  ===============
Figure                                          Behind the walk  No walk
==============================================  ===============  ===============
Cells walked                                    2,280            2,165
Figures measured                                1,008.67 to      1,003.11 to
                                                1,063.21         1,068.77
Latest result of any cell                       1,064.32         1,069.88
Bound (0.2 ns added, rounded up)                1,064.6          1,070.1
==============================================  ===============  ===============

Both latest results lie at ``core_clk`` shifted by 9,544 ps with the ASIC's
clock 200 ppm above the FPGA oscillator.

Latency at the rated load
-------------------------

The rated load is 15 million operations a second for each engine, and the
order of engines is free at that rate, so the ASIC may send several operations
of one engine back to back while its credits allow. The top-level tests
``latency_load`` and ``latency_load_window`` offer this load with one
operation each flit time and the engines strictly in turn (0, 1, 2, 3), each
engine's receives and headers in turn, with 64 posted receives in front of
every header. No header is stored. The results in the full top-level list on
commit e219c46 are given in the following table, in ns from the header's first
bit. On the RTL of commit a913421 the
figures were 14.98 M/s, 458.5 and 511.9 ns within the window and 7.98 M/s,
15,326.3 and 17,789.3 ns with hits at 0 to 63.

=========================  ==============  ==========  =========  ===========  ==========
Test                       Hit positions   Carried     Mean       Worst        Above 600
=========================  ==============  ==========  =========  ===========  ==========
``latency_load_window``    0 to 7          14.98 M/s   474.9      528.5        0 of 8,000
``latency_load``           0 to 63         8.20 M/s    14,882.8   17,405.0     7,989 of 8,000
=========================  ==============  ==========  =========  ===========  ==========

Within the head window, with the engines in turn, the rate and the latency
both hold, which is the case to which the requirements tie the rate. With hits
spread over 64 positions P cannot keep up (K45). A hit behind the window
searches one RAM row a cycle (Posted search pipeline), and the engine cases of
posted hits between appends take 4.52 cycles per operation within the window,
6.02 at position 8, 10.51 at 32 and 14.38 at 63. The operation queue of each
engine then fills, and every header waits behind about 124 earlier operations.
At half the load (``+load_gap=2``, 7.5 million a second for each engine) the
engines carry the whole load, and 951 of 8,000 hits still leave after more
than 600 ns, the worst after 1,280.6 ns, because a header that arrives while
two others are searching waits for their sweep (K3).

The top-level test ``latency_load_random`` posts 64 receives on every engine and then queues
rounds of 60 pairs for each engine, a header that hits one of positions 0 to
7 and a receive that posts at the tail. A round is queued at once, so the
link carries one operation every flit time, 15 million a second for each
engine on average. The first round sends the engines in turn. In the 20
rounds after it the ASIC model draws the engine of each flit slot at random
among the engines with an operation and credit, from ``+seed``. The results
on commit 5f4d10c (RTL of 68cb18d, seed 1) are given in the following table,
in ns from the header's first bit. Both bucket stores gave the same figures,
since every receive is posted without a walk (rule E20).

===============================  ==========  =========  ==========
Engine order                     Hits        Worst      Above 600
===============================  ==========  =========  ==========
In turn, one round               240         425.1      0
At random, 20 rounds             4,800       1,056.1    525
===============================  ==========  =========  ==========

The latency at the rated load therefore holds with the engines in turn but
not for any order of engines at that rate (K49). An engine takes
a window hit and an append in about eight cycles (4.03 cycles per operation,
engine_rate_posted_window_hits.txt), and operations that reach it in
consecutive flit slots come 1.5 cycles apart, so each one that it takes in
a row adds about 2.5 cycles of work for the operations behind it, and the
backlog clears only at the rate of the spare cycles. In these runs every hit
that the ASIC sent with at most four operations of its engine outstanding,
this one included, left within 600 ns, and every hit sent with 15 or more
outstanding left after more than 600 ns. The hits that missed had a median
of 13 operations of their engine outstanding.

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
sequencing (model/engine.m) and the lanes of the bucket store
(model/engine_lanes.m) are model-checked in Murphi with Rumur by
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

The models of the overlapped bucket side and of the batched passes were
removed with their stores, and their runs stand in the run record.

The lane model holds the bucket side of one engine (Bucket store) cycle by
cycle at the smallest size at which requests collide: 2 banks of 3 slots,
write queues of 2 entries, and runs of 5 operations over 2 sources, 2 tags,
any-source and any-tag. Each lane has its bank RAM, count, head, head stamp,
tail, tail image and free chain, a write queue that writes its oldest entry
every cycle, the walk loop with one read per cycle, the compare on the word
as read, the syndrome check one stage later, the read after a match, the
restart after a correction, and the scrub read with its write-back. The
control takes commands in operation order, registers a walk's key in every
lane that the receive uses, chooses the oldest match one cycle after the last
lane result (three for any-source) and sends the REMOVE. A command is taken in
the first cycle that the rules of Write queue and forwarding allow, and the
bucket side may present the next operation in any later cycle, so every
slower store is covered. A read in the cycle of a write to the same slot gets
the old RAM word. One bank write per run may land with a single-bit error,
and the sweep may reach that word in any idle cycle. A linear-list model in
the same state gives the expected partner of each receive, and a receive
without a partner is dropped. The model checks each result against it, that
every word a walk reads is the slot's current word, that every live entry is
linked once in arrival order with head stamp and tail image in step, that
the free chain holds exactly the free slots, that no live word in the RAM
links a free slot, that no scrub write-back replaces a newer word, that no
write queue overflows, that the banks agree with the linear-list model when
idle, and that no cycle leaves every unit still while work is pending. Its
cover statements must all be hit, among them a full write queue, an insert
held for queue room and for a released slot, a walk served by the leaving
entry and by a queued entry, a corrected walk, a scrub write-back and a head
removal that takes its successor's stamp. The model passes with 3,364,191
states (run record, commit c85f6de).

The lane RTL departs from the model in three points, which the engine suite
covers and the model does not. A corrected walk ends, and the store writes
the repaired word back whole and walks again, where the model restarts the
walk inside the lane. Relinks carry only the next field and the check bits,
and a forwarded relink is merged with the RAM word (Write queue and
forwarding). The lanes have no scrub, so the scrub variants hold for the
model alone.

Each mechanism has a switch at the top of the model file. The variants and
what each shows are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Switch set to false
     - Error reached
     - What it shows
   * - ``FORWARD_RELINK``
     - walk read a predecessor without its relink
     - A receive right behind a removal behind the head reads the
       predecessor in the cycle in which its relink leaves the queue. A
       relink is never met behind another write, because the queue drains
       during the walk, so this case is also a read in the cycle of a write.
   * - ``FORWARD_LINK``
     - walk read an old tail without its new link
     - Two headers and a receive of one bucket back to back. The tail link
       is the only write that a walk meets behind another one.
   * - ``FORWARD_LEAVING``
     - walk read the slot of a new entry before its word was written
     - A receive right behind a header reads the new slot in the cycle of
       its write.
   * - ``INSERT_WAIT``
     - bank list broken
     - An insert queued while a walk of its lane runs links the old tail,
       and the head removal then takes the successor that the walk read, so
       the new header is lost.
   * - ``INSERT_CHOICE``
     - bank list broken
     - The same loss when the insert waits for the walk to end but not for
       its choice to be queued.
   * - ``RELEASE_AT_WRITE``
     - free slot still linked in the bank RAM
     - A slot freed when its removal is taken is still linked by its
       predecessor's RAM word. No walk reads that word, because the relink
       is forwarded, so with this check removed the variant passes.
   * - ``SCRUB_COMPARE``
     - none, passes
     - The scrub reads only with an empty write queue, so the compare never
       meets a write (same states as the model).
   * - ``SCRUB_EMPTY``
     - none, passes
     - The compare alone keeps a stale word out (4,198,741 states).
   * - ``SCRUB_COMPARE`` and ``SCRUB_EMPTY``
     - scrub wrote back a word that a queued write replaces
     - The sweep reads a predecessor while its new link is queued, and the
       corrected old word unlinks the new header.
   * - ``SCRUB_COMMAND``
     - scrub wrote back over a write queued after its read
     - An insert taken between the scrub read and its write-back links the
       word, and the write-back restores the old tail.

With ``DEPTH`` set to 1 the model stops with work pending, because an insert
into a bucket that is not empty queues two writes in one cycle.

The model settled the following rules, which the RTL must meet.

* An insert or removal is queued only after the choice of every earlier walk
  in its lane has been queued, and the end of that walk is not enough.
* The next walk can read its first word in the cycle in which the previous
  walk's relink leaves the queue, so the forwarding compare must include the
  leaving entry.
* An INSERT is taken only when the queue has room for its writes after the
  entry that leaves in that cycle, two writes into a bucket that is not
  empty and one otherwise, and the queue holds at least two entries.
* A REMOVE and a walk's corrected word always find room, because the queue
  drains while the walk runs, and need no room check of their own.
* A head removal queues an entry that holds only the release of its slot, so
  every release leaves the queue in order with the writes, one per cycle.
* A walk that corrects a word queues the corrected word in its check cycle
  and reads the head again in the next cycle, which the leaving entry serves.
* The live bit of a slot is set when its INSERT is taken and cleared when its
  REMOVE is taken, so the sweep never reads a slot that waits for release.
* A scrub read is dropped when the lane takes any command after the read, a
  walk's first read included, up to and including the cycle of the
  write-back.
* An INSERT for a lane that the running walk does not use may be taken while
  that walk runs.
* The handle write of an insert is forwarded together with its bank word,
  from the same queue entry.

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
   * - link_run
     - L2 after a single TS1, no longer than the TS1 minimum
     - no progress (L2 counts)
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
   * - lanes
     - every mechanism in place
     - no error
   * - lanes_relink
     - queued relink not forwarded
     - walk reads a predecessor without its relink
   * - lanes_link
     - tail link not forwarded
     - walk reads an old tail without its new link
   * - lanes_leaving
     - leaving entry not forwarded, RAM word taken
     - walk reads a new entry's slot before its word
   * - lanes_insert
     - insert queued while a walk of its lane runs
     - bank list broken
   * - lanes_choice
     - insert waits for the walk's end, not its choice
     - bank list broken
   * - lanes_release
     - slot freed when its removal is taken
     - free slot linked in the bank RAM
   * - lanes_scrub
     - scrub read not compared with the queue
     - no error (the queue is empty)
   * - lanes_scrub_empty
     - scrub reads with writes queued
     - no error
   * - lanes_scrub_both
     - both of the above
     - scrub write-back replaces a queued write
   * - lanes_scrub_command
     - command does not drop the scrub read
     - scrub write-back replaces a later write
   * - lanes_depth
     - write queue of one entry
     - stops with work pending

The link model runs operation traffic and result traffic separately. Each run
still carries acks, nak flags, credits and the result limit in both
directions on idle and training flits, but data in both directions at once,
with both replay buffers full during one error episode or one retrain, is not
checked. The combined model did not finish within five minutes at any size
tried. The replay timer fires only once every outstanding flit has been sent,
one flit fits on each wire, a run has at most two CRC errors and one retrain
event, and a clock loss is a single step. The sixteen-count stuck trigger is
one case of the retrain request. Double-bit errors and the credit-violation
path are not modelled, and lane alignment is only a flag that a TS1 sets on
the FPGA after its receive reset. The model applies L2 after a run of
two TS1 and lets a TS2 end TS1 after one TS1 sent, in place of the counts of
64 and 32 (Link, Protocol rules), and a TS1 received in TS1 still moves a
side on at once. The FPGA takes that TS2 only after a return from TS2,
since every other training starts with a receive reset and only TS1
restores lane alignment. The model retrains on a transmit reset, whereas the
FPGA relies on nak and replay after one. Because lost flits are limited to
two in a run and the progress check follows a fault-free schedule, the model
finds no error with the TS2 entry removed (TS2_ENTRY=false), and the endless
exchange that the entry prevents is shown by the top-level test
``link_ts2`` only.

The engine model has one communicator. The posted search is one step,
because only P reads and writes the posted store, so its window and row reads
change latency only. The relative speed of P and B is left free, which covers
every search depth and arbitration order. Drain, re-arm, cancel, arrival
stamps and the stamp limit, error correction and fencing, the any-source stop
at an entry newer than the best match, and the credit return are not
modelled.

The lane model has one communicator and one engine. It leaves out the
handle block as a store of its own (the payload handle travels in the bank
word), the refill read of the free chain, double-bit errors and the fence,
CLEAR, READ and the drain, the stamp room and fallback (a header arrives only
for a bucket with room), the answer port and the order of answers, the posted
side and the rate. Stamps are the operation numbers, so the wrap compare of
the oldest tree is not checked. A run has at most one single-bit error, which
lands on a bank write, the sweep reads only that word, and an error in the
word read after a match is not modelled. Runs of six operations were not
tried, because five take about three minutes on two threads.

Each engine counterexample is an engine test (tests/cases/model_*.txt), and
the design review names those of the first engine model. Each counterexample
of the lane model is a case tests/cases/model_lane_*.txt, which sends its
operations back to back and, for the scrub, repeats them at several
operation spacings after a single-bit error is injected. The link
counterexamples are top-level tests (Link, Protocol rules).

Known issues
============

Missed targets, failing tests and parts not yet built are listed in the
following table, each with its reason. An issue closed because its part left
the product keeps a row marked closed, and the number of a closed issue is not
reused.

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
       (runs/full_pnr_window_depth.rst). The waiting list and the posted
       scrub raised the fill to 77,878 logic cells (93%, commit aa72fe5),
       and the smaller posted store of commit cf51e11 brings it to 76,437
       (91%). The RTL of commit 6aef925 packs into 77,597 (93%, 59,793
       LUT4 and 43,007 FF), and that of commit e219c46 into 78,789 (94%,
       61,329 LUT4 and 44,587 FF). With the waiting list in block RAM the
       RTL of commit 889b378 packs into 71,207 (85%, 58,423 LUT4, 45,083 FF
       and 188 blocks), 7,629 fewer than at commit b4c975a, and the smaller
       serial store of commit d985ae5 alone into 74,982 (89%,
       runs/bucket_area.rst). Both together pack into 67,394 (80%,
       55,034 LUT4, 45,179 FF, 3,741 CCU2C, 408 TRELLIS_DPR16X4, merge of
       889b378 and d985ae5), and with the scan fixes of commit b5ff0e4 into
       67,683 (80%, 55,083 LUT4, 45,223 FF, 3,819 CCU2C, 188 blocks). The
       RTL of commit 47e2873 packs into 67,959 (81.3%) and routes on two of
       four seeds with the sign-off settings, in about four hours a seed
       (runs/full_pnr_47e2873_routed.rst).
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
     - Not met. A third header one flit behind two headers that hit deep
       in the posted store leaves up to 853.4 ns after its first bit (hits
       at 63, 62 and 61, head in lanes 0 to 3), against the limit of
       600 ns. The figure bounds every arrival phase and link parity, every
       offset of the two clocks within 100 ppm each and every start-up
       phase of ``core_clk`` against ``tx_clk``, and both bucket stores
       give it (Latency, Bounds over every arrival, make latency-bounds on
       commit 8766aee). The top-level test ``latency_triple`` walks the
       cells and is listed, holding 853.4 ns. The first two headers of the
       case leave within the limit in every cell, at most about 592.0 ns
       after their first bits. The back-to-back pairs of DR-11 and DR-17
       meet the limit (542.0 to 574.9 ns, ``latency_pair``, commit
       e219c46), but those figures and the single hits of ``latency`` come
       from one arrival each and are not bounds in this sense.
     - A sweep serves at most two headers, and P fetches at most two
       operations ahead. The third is fetched when the first has finished
       and starts its own search after the first sweep, so it waits in the
       operation queue for about 27 core_clk cycles (300 ns) and then
       searches 15 rows (Headers that share a sweep). At the engine the
       three take 26, about 26 and 47 cycles from acceptance to result with
       the operations two cycles apart. Only a sweep of three headers or a
       shorter search meets the limit.
   * - K4
     - An append over a long waiting list takes up to 131 scan cycles
       against six cycles per operation (n + 4 for n waiting headers, at most
       127 during an append, 18 at
       most up to commit b4c975a), and the DR-20 sequence of missed headers
       behind a walk is checked only at the engine. Up to commit 8a4768f more
       than 16 missed headers stopped P, and a posted hit behind them waited
       for the walk (SR-5), 457 cycles in engine_wait_long_walk.txt.
     - The waiting list holds 128 headers from commit fe3faab on, and that
       hit takes 10 cycles with 17 and with 125 missed headers (Latency,
       Header behind a long walk), and 11 and 12 cycles at commit 889b378
       (engine_wait_long_walk.txt, engine_wait_full_queue.txt), and 11 and
       11 from commit b5ff0e4 on. The scan compares one header a cycle from
       block RAM. A header search goes first, and the scan reads beside it
       while the posted rows are empty or is stopped otherwise, so the hit
       waits at most five cycles for the scan (Waiting list and claims).
       The random engine runs take up to 42%
       more cycles per operation than with the eight-wide scan of commit
       b4c975a (runs/posted_area_ebr.rst). The eight-wide list cost 957 LUT4
       and 176 TRELLIS_DPR16X4 per engine (``posted_unit`` synthesized alone
       without flattening, commit 0f44e40 against fe3faab). The top-level test
       latency_walk_waiting runs the sequence. Not met: a posted hit behind
       17 missed headers one flit apart leaves up to 1,065.0 ns after its
       first bit with the serial store and up to 1,072.7 ns with the lane
       store (1,061.3 and 1,054.0 ns behind the walk, 21 arrivals of each
       kind), against 600 ns, and 359.6 ns (368.1 ns) with the operations
       four flit times apart (full top-level latency tests on commit
       5f4d10c, RTL of 68cb18d). The test is listed and holds 1,065.0 ns
       (serial) and 1,072.7 ns (lanes), which are the largest of a sample
       of arrivals. The test ``latency_walk_cells`` walks every cell of both
       sequences (Latency, Bounds over every arrival) and is listed without
       a held figure. With the serial store its 40 parts ran from the build
       of commit 8766aee, and the hit leaves up to 1,070.1 ns after its
       first bit, a bound in the sense of K3 (1,070.1 ns without the walk,
       1,064.6 ns behind it), above the sampled 1,065.0 ns. The 40 parts of
       the lane store were not run, so its 1,072.7 ns is still a sample.
       The walk does not delay the hit. P takes five
       cycles for each header that misses, so 17 misses that
       arrive 1.5 cycles apart leave about 60 cycles of work ahead of the
       hit (Header behind a long walk), and the limit needs at most about
       2.7 cycles for each.
       Up to commit c17655f a stream of missed headers six cycles apart
       stopped the scan before its first compare every time, and an append
       behind it was answered after 859 cycles against 240 (DR-24). From
       commit b5ff0e4 on it is answered after 158 cycles with the posted
       rows empty (engine_wait_scan_stream.txt) and after 272 against 320
       with four receives in the rows (engine_wait_scan_rows.txt). There
       each header search reads a row, so the stream keeps P busy and the
       scan advances by at least one entry for each missed header. Each of
       those searches can then wait up to five cycles for the scan, so a
       posted hit queued behind such a stream waits five cycles for each
       header ahead of it. No case measures that hit.
   * - K5
     - The link model is run in two directions separately.
     - The combined model did not finish within five minutes at any size.
   * - K6
     - The engine model leaves out drain, re-arm, arrival stamps, ECC and
       fencing (Model checking).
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
     - Rule L2 is applied with a run of 64 TS1 and a minimum of 32 TS1, which
       the link model carries only as a run of two and a minimum of one, and
       the ASIC must apply the same counts. Convergence with the full counts
       is shown only by the top-level tests (link_ts1, link_ts2, link_early,
       retrain_bits), for the round trip of the testbench.
     - The model carries one flit on each wire, so the TS1 still in flight
       after a side enters TS2 does not arise in it. A far side that goes on
       sending TS1 for 64 flit times after the FPGA enters state 2 sends the
       FPGA back to TS1 on stale TS1, which costs a return but is not known
       to stop the link.
   * - K15
     - Timing is not met on the full device. With the sign-off settings
       (timing-driven placement, PLL constraints at placement and routing,
       no allow-fail), ``make seeds`` on commit 47e2873 (81.3% of the logic
       cells) routed seeds 2 and 3 in 15,211 and 14,457 s of router1 and
       reaches core_clk 69.78 and 74.04 MHz against 90, while rx_clk
       (175.59 and 160.72 MHz), tx_clk (240.56 and 229.67 MHz) and reg_clk
       meet their targets. Seeds 1 and 4 held about 12,000 arcs from 12,600
       s on and were stopped after 16,261 and 16,448 s, and seeds 5 and 6
       reached the same level (runs/full_pnr_47e2873_routed.rst). The
       netlist of commit 8d045d3 (71%) routed on seeds 1 to 4 in 8,442 to
       8,662 s at core_clk 71.76 to 76.11 MHz (runs/full_pnr_signoff.rst).
       Router2 turns upwards after its sixth iteration on 47e2873, and its
       heat map puts the overuse along the block RAM rows, mostly on the
       serial stores' lanes and lane words (runs/full_pnr_47e2873.rst).
     - On both routed seeds of 47e2873 the worst core_clk path runs from
       the link core's TS2 range compare and flit accept, at the right edge
       of the device, to engine 3's operation queue in the lower left
       quadrant, 13.5 to 14.3 ns with about 80% of it routing. On 8d045d3
       the worst paths started at the core reset register (2,819 sinks) or
       ran through the serial bucket store and the engine's result logic.
       Units alone at 120 MHz:
       the posted store reaches 120.69 to 127.39 MHz (seeds 1 to 3, commit
       cf51e11, against 108.65 to 114.34 MHz with the waiting list and the
       scrub at commit aa72fe5, runs/posted_area.rst) and, with the waiting
       list in block RAM, 120.02, 124.81 and 116.28 MHz (commit 889b378,
       110.67 and 116.27 MHz on seeds 4 and 5, runs/posted_area_ebr.rst),
       and 117.95, 116.69 and 113.58 MHz with the scan fixes of commit
       b5ff0e4, all three limited by the window compare and pick, and the
       link core 162.42 MHz. Routing takes about two and a half hours a seed at 71%
       logic fill and about four at 81%, and the lane words and the write word of the serial
       bucket store take about 15% of the placed wire
       (flow/wire_by_unit.py). Router2 did not converge.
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
       same 27.02. Receives from eight sources in turn, each matching at
       the eighth entry of its own bucket (engine_rate_spread_sources.txt),
       take 26.03 with the serial store and 12.03 with the lane store
       (commit a913421), because one walk runs at a time and the overlap of
       walks in different buckets is not built.
   * - K20
     - The link-active status crossing (X7) was fed by link_core's state
       decode through logic in the routed netlist of commit 8d045d3, which
       flow/check_timing.py reports as a synchronizer fed through logic.
     - Closed. link_active leaves a flop from commit 2a9b869 on. On the two
       routed seeds of commit 47e2873 flow/check_timing.py reports no
       synchronizer fed through logic, and X7 lies within its bound at 2.18
       ns against 20 ns (runs/full_pnr_47e2873_routed.rst).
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
       (Hold and crossing analysis), not by nextpnr. On the two routed
       seeds of commit 47e2873 (runs/full_pnr_47e2873_routed.rst), as on the
       four of commit 8d045d3, it found no violation (worst slack 0.347 ns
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
     - The overlapped bucket side (``bucket_side``, rules E8 to E19) left the
       product, and its figures are in Choice of bucket store.
     - Closed.
   * - K26
     - The lane of the overlapped bucket side (``match_lane``) left the product
       with it, and its figures are in Choice of bucket store.
     - Closed.
   * - K27
     - The update costs of ``match_lane`` went with the lane, which left the
       product (Choice of bucket store).
     - Closed.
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
     - The lane store (``BUCKET_STORE`` 1) does not sweep its banks and
       handle blocks, so there a single-bit error in a word that stays
       unread can grow into a double-bit error, against Scrub and the plan's
       handle RAM section (DR-21). A word of a bank or handle block is
       checked only when a walk, a READ or a refill reads it. The bucket
       scrub cases (engine_bucket_scrub_*.txt) are listed misses of
       tests/known_misses_lanes.tsv.
     - Not built in the lane, because the lane store does not fit the
       device yet (K41). A sweep needs a live bit per slot (512 bits of
       distributed RAM a lane), a slot counter, the forwarding compare of the
       scrub read and a write-back through the store's corrector. The serial
       store, the default, sweeps every bank and handle word (Bucket scrub),
       and the posted lanes are swept in both stores (Posted scrub).
   * - K30
     - With two uncorrectable handle words in one bank, an entry kept after
       a failed receive (Fenced drain recovery) can be lost: a free slot with
       a damaged handle word and a lower slot number is loaded first by the
       slot scan as a bad header, the bank's count then runs out, and the
       kept entry is not emitted. This holds for both bucket stores.
     - engine_ecc_two_fault holds the case and is a listed miss of
       tests/known_misses.tsv and tests/known_misses_lanes.tsv. Both stores
       hold every other bad entry back until the readable headers of the
       engine have left, and emit the bad ones in slot order
       (engine_drain_bad_*.txt, the top-level test drain_handle_order,
       runs/drain_bad_order.rst).
   * - K31
     - Rules E8 to E19 and their model left the product with the overlapped
       bucket side (Choice of bucket store), and the engine cases of OR-2 to
       OR-10 stay as cases of the matching rules.
     - Closed.
   * - K32
     - The top-level test ecc_handle failed three checks in its first case
       (commit eadf69d), because the handle RAM initialisation took the
       armed flip.
     - Closed. Initialisation writes neither take nor clear an armed flip
       from commit cceef2b on. The test passes in the full top-level list
       (88 passed, 0 failed, RTL of commit a913421, run of commit 01ff098).
   * - K33
     - The QSPI pin paths exceeded the allocation of the interface budget on
       every routed seed of commit 8d045d3: 2.02 to 2.23 ns from the pins to
       the first flops against 2 ns, and 5.71 to 6.25 ns from the output
       register to the pins against 5 ns (X12). From commit 7501fe6 on, the
       first flop of each pin, the output register and a release register
       per pin are placed in the I/O cells, and the slave placed and routed
       alone on its pins (tests/cases/qspi_pins.v, seeds 1 to 4) gives 1.34
       ns and 2.93 to 3.36 ns, within the allocation.
     - The pin paths are closed: the whole design of commit 47e2873, routed
       on seeds 2 and 3, gives 1.34 ns and 3.35 ns, within the allocation
       (runs/full_pnr_47e2873_routed.rst). Open: a read that the master
       ends early releases the pins up to 67 ns after CS_N rises (interface
       document, QSPI), and no test covers that release.
   * - K34
     - The unit testbench of ``match_lane`` was removed with the lane, which
       left the product (Choice of bucket store).
     - Closed.
   * - K35
     - The ECC misses of the overlapped bucket side went with the store, which
       left the product (Choice of bucket store).
     - Closed.
   * - K36
     - The rules that ``bucket_side`` built in part went with it, and the store
       left the product (Choice of bucket store).
     - Closed.
   * - K37
     - The Icarus stop of engine_same_side_claims with the overlapped bucket
       side went with the store, which left the product (Choice of bucket
       store).
     - Closed.
   * - K38
     - The batched-pass bucket side (``pass_side`` with ``pass_lane``) left the
       product, and its figures are in Choice of bucket store.
     - Closed.
   * - K39
     - The head-list store (``list_store``) left the product, and its figures
       are in Choice of bucket store.
     - Closed.
   * - K40
     - The serial store keeps 28-bit stamps whatever ``STAMP_BITS`` is, so
       engine_stamp_head_removal.txt (DR-23, 6-bit stamps) fails on it. The
       lane store passes the case.
     - The serial store's stamp limit was not made a parameter, because the
       reduced width is only a test setting. Listed in
       tests/known_misses.tsv.
   * - K41
     - The lane store does not fit the device. The whole design with
       ``BUCKET_STORE`` 1 packs into 102,923 logic cells (123% of 83,640),
       with 82,749 LUT4, 48,643 FF and 192 DP16KD, at commit c2ed988
       (104,935 cells at its base 6aef925, 106,174 at commit ac56586 and
       126,788 in the first build, commit 4c4560b). One lane alone takes
       1,161 LUT4, 752 FF, 4 DP16KD and 1,291 cells (first build 1,782
       LUT4, 910 FF, 2,052 cells), and the store with its eight lanes
       13,569 cells (first build 19,285). The lane alone routes at 116.36,
       110.90 and 115.73 MHz on seeds 1 to 3 against the 120 MHz aimed at
       (``make ooc`` entry, RTL of commit b4c975a, lane unchanged since
       ac56586, where it gave 111.84, 101.70 and 106.27 MHz), limited by the
       block RAM output and the key compare (6 LUT levels on seed 2) and by
       the forwarding match into the bank read (8 levels on seed 3). The
       runs are recorded in runs/lane_store_lean.rst.
     - The plan leaves about 7,000 cells per engine for the whole store,
       which needs lanes of about 650 to 800 cells. Of the lane's 1,161
       LUT4, the syndrome check of the bank word and the stamp correction
       take about 180, the forwarding about 60, and the rest is the walk,
       queue and command control. A lane without its handle block takes
       1,114 cells and 3 DP16KD instead of 1,291 and 4, and removing the
       error injection or the handle correction alone saves under 15 LUT4.
       One handle RAM per engine, as the plan's handle RAM section has it,
       is the largest step left (about 180 cells a lane less the store's
       share) and is not built. Its port use and order are given in Handle
       block and free chain. The any-source walk reads a handle word in
       every lane and every cycle, so with one port an answer that the tree
       picks needs one more read. With an estimated 400 LUT4 a store for
       the shared RAM's logic, the step takes off about 4,000 cells, and the
       design would stay near 118%. The serial store stays the default. The lane store
       passes the engine suite (111 runs plus the listed misses of
       tests/known_misses_lanes.tsv, commit c2ed988).
   * - K42
     - The lane unit testbench (tb_bucket_lane.v) fails 8 of its 22 groups
       on commit ac56586 and again on c2ed988, where the lane is unchanged
       (19 on commit 7c118e3): the single-bit error groups
       of bank words and of the stamp behind a removed head, because a walk
       now ends at the damaged word for the store to repair it (Check
       errors); the double-bit error group, because a flip of a group that a
       relink does not write now goes with the new entry (ECC and scrub);
       the two scrub groups (K29); one count each in the handle word and free
       chain groups, where the testbench expects a handle word to be
       repaired when it is read; and one READ of slot 511 in the random
       traffic, which the testbench records as slot -1.
     - The testbench was written from the specification before the repair
       moved to the store and has not been brought up to that change. Its
       walk timing follows the head read-ahead rule of Timing of a receive
       and passes. The engine suite, which checks results and order, passes
       with the lane store. Listed in tests/known_misses.tsv.
   * - K43
     - The bucket scrub of the serial store reads almost nothing while
       receives follow each other at the bucket side: 8 or 9 sweep reads in
       rate segments of 3,009 to 8,329 cycles (Bucket scrub). A word is then swept only when the stream pauses or
       headers are stored.
     - The sweep uses only idle cycles and the insert's last four cycles.
       A sweep read during a receive's settle cycles would write back in or
       after its decision cycle, in which the store reads the bank, and a
       walk uses the read ports and the shared read register throughout.
   * - K44
     - The write queue of a bucket lane never holds more than one write in
       the engine runs, so the path in which a full queue holds back a
       command is not exercised. engine_write_queue_fill.txt drives
       inserts and removals into one bucket back to back and checks that the
       queue reaches three writes. It reaches one (lane store, commit
       a913421) and is listed, and with the serial store, which has no such
       queue, its check cannot run.
     - The bucket side sends a command only after the answer to the one
       before, and the queue writes one word in each cycle without a walk
       read, so it empties before the next walk starts.
   * - K45
     - At the rated load (top-level test ``latency_load``, one operation
       each flit time over the four engines, receives and headers in turn,
       hits at positions 0 to 63 of 64 posted receives) the engines carry
       8.20 million operations a second against 15 offered, the operation
       queues fill, and the hits leave 14.9 us after their first bit on
       average and 17.4 us at worst, against 600 ns (full top-level list on
       commit e219c46; 7.98 million and 17.8 us on commit a913421; 8.51
       million, 14.2 and 17.0 us on commit 889b378, latency tests alone).
     - P cannot keep up with deep hits. A header that hits behind the window
       searches the RAM rows one a cycle, and the engine cases of posted
       hits between appends take one cycle more per header for each row
       (4.52 cycles per operation within the window, 10.51 at position 32,
       14.38 at 63; 4.03 and 9.52 within the window and at 32 from commit
       74115a9 on, where a search goes ahead of an append). With hits spread over 64 positions a receive and a
       header take about 22.6 cycles together against 12.
       The requirements hold the rate only for matches within the first
       eight entries, and deeper matches slow the link through credits, but
       once the 128-entry operation queue is full every hit waits behind it.
       With hits at positions 0 to 7 and the engines in turn the engines
       carry 14.98 million operations a second and the worst hit leaves
       after 528.5 ns (``latency_load_window``, Latency at the rated load,
       commit e219c46). With the engine of each flit slot drawn at random
       the hits miss the limit (K49).
   * - K46
     - The match engine placed and routed alone at 120 MHz, a third above
       ``core_clk``, reaches 89.29, 91.65 and 94.31 MHz on seeds 1 to 3 at
       commit d985ae5 (90.83, 88.94 and 95.08 MHz at f0ab945, 82.04 and
       88.76 MHz on seeds 1 and 3 at e219c46), with the serial bucket store
       (runs/engine_ooc.rst, runs/bucket_area.rst). At commit 47e2873, with
       the drain order of damaged entries, it reaches 91.01, 92.91 and
       86.48 MHz (runs/full_pnr_47e2873.rst).
     - On 47e2873 the worst path of every seed (10.76 to 11.56 ns, 2.56 to
       2.78 ns of it logic) passes the select of the bank whose counts
       change (``count_lane``, which now also takes the lane of a refill
       word that is not loaded), from the refill word's check (seeds 1 and
       3) or the restore of a taken-back slot (seed 2), into the counts copy
       and the answer status. Forming that select from registered terms has
       not been tried. The worst paths of d985ae5 run inside
       ``bucket_unit``, from its state register
       through the settle decision into the next state, ``ins_slot``, the
       handle RAM write data, ``oldest_stamp`` and ``room_exact`` (10.5 to
       11.2 ns, 11 to 13 LUT4 on d985ae5). On seed 1 the decision reads the
       bank counts through their distributed RAM copy. The path from the
       read register through the decoder into the answer status, the worst
       of seed 1 at f0ab945 (11.01 ns), takes 9.16 ns, and the stamp room
       into the posted side's ``reserve_ok`` (10.23 ns there) no longer
       fails. The paths that start
       or end in ``engine.v``
       reach 9.35 ns at most on seed 1 of d985ae5 (``append_entry`` into
       the posted lanes, then ``retire_ptr`` into the posted side).
   * - K47
     - The lane store placed and routed alone (``bucket_store`` with its
       eight lanes, ``make ooc`` entry run by hand on the RTL of commit
       e219c46, seeds 1 to 3) reaches 62.85, 56.06 and 58.09 MHz against
       the 120 MHz aimed at.
     - The worst path runs from a lane's free count through its ready
       output into the store's choice of the lanes' command valid, back
       into the lanes and on to the store's repair and scan state (15 LUT4,
       12.71 ns of routing in 15.91 ns on seed 1). The command handshake
       between the store and its lanes is combinational in both directions.
       The lane alone reaches 110.90 to 116.36 MHz (K41).
   * - K48
     - An uncorrectable word of waiting list figures (both copies bad, or
       two good copies that differ) fences the engine, but the head's
       operation number is then not trustworthy, and B can retire that
       header as a posted hit, without a result. The stop of a claim scan
       by a header search, and the scan beside a search, are not in the
       engine model.
     - The figures are checked only when a pop loads them, after which no
       copy of them is left in the engine. The order argument for the stop
       and the scan beside a search is given under Waiting list and claims,
       and the engine cases with headers behind walks
       (engine_wait_full_queue.txt, engine_wait_scan_stream.txt,
       engine_wait_scan_rows.txt and others) and the random runs check it
       against the linear-list model. The faults of DR-25 and DR-26 (a bad
       header word passed over by the scan, a bad claimed flag storing a
       matched header again) are fixed from commit b5ff0e4 on and covered
       by engine_wait_list_double.txt and engine_wait_claimed_double.txt.
       No case flips the figures of a waiting entry in the engine.
   * - K49
     - Not met. At the rated load with hits within the head window, 15
       million operations a second for each engine on average and the
       engine of each flit slot drawn at random among the engines with an
       operation and credit, 525 of 4,800 hits leave after more than
       600 ns, the worst after 1,056.1 ns, with both bucket stores
       (top-level test ``latency_load_random``, listed, 20 rounds of 60
       pairs for each engine, seed 1, which holds 1,056.1 ns, full
       top-level latency tests on commit 5f4d10c with the RTL of 68cb18d).
       With the engines in turn the same load leaves every hit within
       425.1 ns, so the target at the rated load is met in that order but
       not in any order.
     - An engine takes a window hit and an append in about eight cycles,
       and operations that it receives in consecutive flit slots arrive
       1.5 cycles apart, so a run of them builds a backlog that its spare
       cycles clear slowly (Latency at the rated load). Every hit sent with
       at most four operations of its engine outstanding met the limit in
       these runs. The limit in any order needs a faster posted side or a
       rule for the ASIC that spaces each engine's operations.
   * - K50
     - With the lane store, ENG_ECC_CORR and ENG_ECC_UNCORR count one event
       for each cycle in which any lane reports an error, so errors that
       several lanes report in the same cycle (an any-source walk, which
       reads the eight banks in lockstep) count once.
     - ``bucket_store`` forms one pulse from the OR of its eight lanes'
       reports, and a counter takes at most one event a cycle. No case
       checks the count of errors in two lanes at once, and the serial
       store, which also forms one pulse from several checks, has not been
       examined for two events in one cycle.
   * - K51
     - A lost PLL_CORE lock had no test in the top-level list, and in a run
       from a scratch copy of the testbench the transmit underrun check
       failed five times while ``core_clk`` was stopped.
     - Closed. The check was at fault. The PLL model stops ``core_clk`` at
       the fall of LOCK, and the transmit FIFO runs empty before the core
       reset, three ``osc_clk`` cycles later, holds it, so the gearbox sends
       the fillers that the interface document asks for (PLL settings). No
       transmit-side flop waits for a ``core_clk`` edge. The check allows
       these slots from commit 72cc46d on (Link layer parameters). The
       top-level tests pll_core_loss and pll_core_loss_qspi pass under
       Verilator and Icarus (47 and 37 passed, 0 failed, commit 72c0839,
       runs/board_reset_pins.rst). A PLL that keeps an irregular
       ``core_clk`` running after it loses lock is not modelled.
   * - K52
     - Not met with the lane store. The top-level test ecc_bucket fails
       seven checks in each of groups 1, 3, 4 and 5 with ``BUCKET_STORE``
       1, on commit 4312d15 and on e624f11 alike (one group a run,
       ``+ecc_group``). Its double flip is aimed at the relink of the word
       behind the head window. The lane store's relink writes only groups
       0 and 2, so it applies any other double flip to the new entry of the
       same insert (ECC and scrub). No receive reads that entry before the
       drain, so the engine is not fenced when the test expects it, and the
       drain emits the new entry as DRAIN_HDR_BAD where the test's model
       expects a readable header. Run over all six groups at once, the
       result that the model still owes makes every later wait fail too
       (78 passed, 32 failed, 4312d15).
     - The test's sequence and its suspect entry are those of the serial
       store, and the test has no sequence for the lane store. The drain
       emits the flipped entry as bad after every readable header, as ECC
       and scrub and Fenced drain recovery give. The run is a listed miss of
       tests/known_misses_lanes.tsv, and tb/run_top_tests.sh still fails it,
       because only checks against the 600 ns limit pass there as listed.
   * - K53
     - CI ran no test of ``bucket_store`` before commit 3937182, because the
       engine and top-level selections use the serial store. The unit
       testbench tb_bucket_store now runs in ``make sim-units``. On the RTL
       of 4312d15 it gives 31 passed, 0 failed, and it fails with the
       planted faults M5 (12 of 31 groups) and M6 (5 of 31 groups) of
       flow/mutations.tsv. It takes about 2.5 minutes alone, 97 s of it
       the Verilator build.
     - Open for what the testbench leaves out. It has no case of the stamp
       limit (status 2) or of the stamp counter's wrap, because a second
       store with a small ``STAMP_BITS`` doubled its build time, and it
       applies double flips to bank word groups 1, 2 and 4 only. A single
       flip of bank word group 1 cannot show M6, because the store decodes
       the word with the stamp that the lane has already corrected
       (``bucket_store.v``, the load of ``fix_raw``). The planted-fault
       script still gives a fault drawn in ``bucket_lane.v`` or
       ``bucket_tree.v`` to the engine suite, which runs the serial store
       and cannot see a ``bucket_lane.v`` fault. The engine suite with
       ``BUCKET_STORE`` 1, which also fails with M5 and M6, runs outside
       CI.
   * - K54
     - Not met on the build machine. ``bash .ci/run`` in a clean clone of
       commit 126d327 with an empty home folder took 1,672 s against the
       aim of twenty minutes (8 passed, 0 failed). The Verilator build of
       the top-level CI selection took 1,602 s of it, most of that one
       generated C++ file compiled on one core. The CI host took 1,088 s
       for commit c1fc5d3, whose top-level build is the same.
     - The top-level build was not changed. The planted faults, which
       took 3 minutes after the other stages on commit 67835c1 (1,700 s in
       all), run beside them from commit 126d327 on.
