==============================
MPI Matching Offload Interface
==============================

.. sectnum::
   :suffix: .

Overview
========

The offload has two external interfaces. The NIC ASIC sends operations over
an 18-pair LVDS link and receives one result for each operation over an
identical link in the other direction. The board controller reads and writes
32-bit registers through a QSPI slave and receives an interrupt. What is seen
at those ports is given here fully enough to verify the design from them,
together with the timing budget of every external interface. Sizes, pins and
internal rules are in the specification.

Ports
=====

The top-level ports of ``mpo_top`` are listed in the following table. Only the
true pin of each LVDS pair is a port. The pin, complement pin, bank, VCCIO and
termination of every port bit are given in the specification (Pins and
banks), where the table is generated from the LPF. The clock column gives the
clock that launches or samples the port inside the FPGA.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 11 21 40

   * - Port
     - Dir
     - Width
     - Standard
     - Clock
     - Function
   * - ``rx_clk_p``
     - in
     - 1
     - LVDS
     - is ``rx_eclk``
     - forwarded link clock, 300 MHz, on PCLKT6_0
   * - ``rx_frame_p``
     - in
     - 1
     - LVDS
     - ``rx_eclk``, both edges
     - receive frame lane, 1 in bit time 0 of each flit
   * - ``rx_data_p``
     - in
     - 16
     - LVDS
     - ``rx_eclk``, both edges
     - receive data lanes 0 to 15, 600 Mb/s each
   * - ``tx_clk_p``
     - out
     - 1
     - LVDS
     - ``tx_eclk90``
     - forwarded transmit clock, 300 MHz, edges in the middle of the data
       bits
   * - ``tx_frame_p``
     - out
     - 1
     - LVDS
     - ``tx_eclk``, both edges
     - transmit frame lane
   * - ``tx_data_p``
     - out
     - 16
     - LVDS
     - ``tx_eclk``, both edges
     - transmit data lanes 0 to 15, 600 Mb/s each
   * - ``osc_clk``
     - in
     - 1
     - LVCMOS33
     - is ``osc_clk``
     - 25 MHz board oscillator, on PCLKT1_0
   * - ``qspi_sck``
     - in
     - 1
     - LVCMOS33
     - sampled by ``reg_clk``
     - QSPI clock, at most 12.5 MHz, mode 0
   * - ``qspi_cs_n``
     - in
     - 1
     - LVCMOS33
     - sampled by ``reg_clk``
     - QSPI chip select, low for one frame
   * - ``qspi_io``
     - inout
     - 4
     - LVCMOS33
     - sampled and driven by ``reg_clk``
     - QSPI data, ``qspi_io[3]`` carries the MSB of each nibble
   * - ``irq_n``
     - out
     - 1
     - LVCMOS33
     - ``reg_clk``
     - interrupt, low while (INT_STATUS & INT_ENABLE) is not 0
   * - ``board_reset_n``
     - in
     - 1
     - LVCMOS33
     - asynchronous, released in ``osc_clk``
     - board reset, low resets every domain
   * - ``asic_reset_n``
     - in
     - 1
     - LVCMOS33
     - sampled by ``core_clk`` and ``reg_clk``
     - ASIC reset monitor, low while the ASIC is in reset
   * - ``status``
     - out
     - 4
     - LVCMOS33
     - ``reg_clk``
     - [0] both PLL locks trusted, [1] link active, [2] ``core_clk`` domain
       out of reset, [3] interrupt pending

No port accepts a transfer while the logic behind it is in reset. The ports
behave as follows from configuration and during the resets of the
specification (Resets).

* ``qspi_io`` is released from configuration, while the register domain is
  in reset and whenever no read nibble is due. ``irq_n`` is high and
  ``status`` is 0 from configuration until the register domain first leaves
  reset, and again during every reset of that domain, because the flops that
  drive them take their reset value at configuration.
* The receive pins are ignored while the receive domain is in reset, and
  received flits reach the link only once lanes are aligned.
* While the transmit domain is in reset the serializers are held in reset,
  so the data, frame and forwarded clock pairs stop. After it, and while the
  core is in reset, the transmit pairs carry filler flits (Flits). A lost
  PLL_CORE lock can stop ``core_clk`` before the core reset, which follows
  the fall of LOCK by three ``osc_clk`` cycles, and the fillers then begin
  once the flits already in the transmit FIFO have left. The link then
  sends TS1 and trains (Link protocol at the pins).

LVDS timing budget
------------------

Both links are source-synchronous at 600 Mb/s, so one bit time is 1,667 ps.
Data and frame lanes are captured by IDDRX2F and launched by ODDRX2F in the
I/O cells, and the fabric's routed delays do not enter either budget. Whole-bit
offsets between lanes, up to one bit either way, are removed by lane alignment
(specification, Lane alignment). The remaining fraction of a bit and the
receiver's sampling window must fit in one bit time, because every lane is
sampled by the one forwarded clock with one static DELAYF setting.

The receive budget is given in the following table. The receive interface is
taken as centred, with the forwarded clock 90 degrees from the data at the
pins, as the FPGA's own transmitter sends it.

===================================================================  ========  ===================================
Item (ASIC to FPGA)                                                  ps        Source
===================================================================  ========  ===================================
FPGA setup and hold at the pins, GDDRX2 centred receive              640       device figure, 320 + 320 at 800 Mb/s
ASIC output skew, forwarded clock to any data or frame lane          300       assumed, +/-150
ASIC error in centring the forwarded clock                           100       assumed, +/-50
Board mismatch, any pair to the clock pair (+/-5 mm at 7 ps/mm)      70        assumed, +/-35
Jitter between clock and data, peak to peak                          200       assumed
Total                                                                1,310
Margin in one bit time of 1,667 ps                                   357       0.21 bit time
===================================================================  ========  ===================================

Because one DELAYF value serves all 17 lanes, the sampling point sits at the
same place in every lane's bit. Each lane's eye must hold the 640 ps sampling
window at that point, so every data lane must lie within about +/-510 ps
((1,667 - 640) / 2) of the frame lane once whole bits are removed. This is an
assumed figure for the ASIC and the board together, of which the budget above
uses +/-185 ps (ASIC output skew and board mismatch).

The device figure holds for the data delay that the device applies in its
centred edge-clock receive mode. Here every DELAYF starts at zero after a
receive reset and is raised by the tap count in CONTROL[12:8], so the count
that centres the sampling point on the board must be found there and
written before the link trains. The delay from the forwarded clock pin
through the edge clock to the IDDRX2F is not analysed by nextpnr
(specification, Known issues K10), so the tap count is not derived here.

The transmit budget is given in the following table.

===================================================================  ========  ===================================
Item (FPGA to ASIC)                                                  ps        Source
===================================================================  ========  ===================================
FPGA output skew, data to forwarded clock, GDDRX2 transmit           320       device figure, +/-160 at 800 Mb/s
PLL_TX phase error of the 90 degree output                           100       assumed, +/-50
ASIC setup and hold                                                  600       assumed
Board mismatch (+/-5 mm at 7 ps/mm)                                  70        assumed, +/-35
Jitter, PLL_TX and board, peak to peak                               200       assumed
Total                                                                1,290
Margin in one bit time of 1,667 ps                                   377       0.23 bit time
===================================================================  ========  ===================================

The device figures come from the ECP5 and ECP5-5G High-Speed I/O Interface
technical note (FPGA-TN-02035-1.3, sections 5.13.2 and 5.13.3, receive and
transmit interfaces), which gives them at the 400 MHz edge clock limit. They apply at the 300 MHz edge
clock used here with more margin than the tables show, and the -8 grade
figures of the family data sheet, which were not available to this project,
must still be checked against them. The assumed figures must be replaced by
the ASIC's data sheet and the board's length report.

Transmit data and frame leave on ``tx_eclk`` and the forwarded clock on
``tx_eclk90``. The transmit pairs span banks 2 and 3, whose edge clocks are
joined through ECLKBRIDGECS, and the skew between the two banks' edge clocks
is not analysed by nextpnr, so it is not in the table above (specification,
Known issues K10).

The frame and credit-level timing of the links (flit slots, credits and
replay) is given under Link protocol at the pins.

Clock inputs
------------

The budget of the two clock inputs is given in the following table. Timing
is closed at the nominal frequencies. A clock that runs fast by its
tolerance shortens every period by the same fraction, 1.1 ps for 100 ppm at
``core_clk``, which the routed slack must cover.

==========================================  ==========================  ===========================================
Item                                        Figure                      Source
==========================================  ==========================  ===========================================
``osc_clk`` frequency                       25 MHz +/-100 ppm           assumed (board oscillator)
``osc_clk`` duty cycle                      40 to 60%                   assumed
``osc_clk`` jitter                          within the PLL input limit  device figure, not available to this project
Clocks derived from ``osc_clk``             nominal +/-100 ppm          follows the oscillator
``rx_clk_p`` frequency                      300 MHz +/-100 ppm          assumed (ASIC), timed at 300 MHz (LPF)
Flit rate into the core, largest            60.006 million a second     300 MHz x 2 / 10 bit times, +100 ppm
Flit rate that the core takes               90 million a second         one flit per ``core_clk`` cycle
==========================================  ==========================  ===========================================

The receive FIFO is emptied at one flit per ``core_clk`` cycle, so any
difference between the ASIC's clock and the oscillator is absorbed with a
third of the core's rate to spare. The transmit clock and ``core_clk`` both
come from the oscillator, so they keep their ratio.

Resets and status
-----------------

The budget of the reset inputs and of the status and interrupt outputs is
given in the following table. These pins have no timing relation to any
clock, so each figure is a least pulse width or a delay from the pin.

==============================================  ============================  ==========================================
Item                                            Figure                        Source
==============================================  ============================  ==========================================
``board_reset_n`` low to every domain reset     one ``osc_clk`` cycle, 40 ns  design: asserted asynchronously, one flop
``board_reset_n`` least low time                none                          design: any low level that passes the
                                                                              input buffer resets, so the board must
                                                                              keep the pin free of glitches
``board_reset_n`` high to PLL reset released    3 ``osc_clk`` cycles, 120 ns  design
PLL reset released to domains out of reset      PLL lock time + 2.6 us +      design (specification, Start-up); lock
                                                16 cycles of each clock,      time is a device figure
                                                ``tx_clk`` 1.28 us later,
                                                ``rx_clk`` 67 ``core_clk``
                                                cycles after ``core_clk``
Core reset or REARM to bucket store ready       4,096 ``core_clk`` cycles,    design: handle words initialised one a
                                                45.5 us, 512 with the lane    cycle, REARMED answered at the end
                                                store                         (specification, Resets of one domain)
``asic_reset_n`` least low time, link           2 ``core_clk`` cycles, 22 ns  design: two flops, sure to be sampled
``asic_reset_n`` least low time, HEALTH[4]      2 ``reg_clk`` cycles, 40 ns   design
``asic_reset_n`` low to link state 0            4 ``core_clk`` cycles, 44 ns  design: two flops and the state
``asic_reset_n`` held low                       whole ASIC reset              assumed (rule L8)
Core event to ``irq_n`` low                     6 ``reg_clk`` cycles, 120 ns  design: toggle, two flops, INT_STATUS,
                                                                              ``irq_n`` register
``irq_n`` to ``status[3]``                      one ``reg_clk`` cycle, 20 ns  design
``irq_n`` and ``status`` register to pin        not reported                  the flops are in the fabric, and the
                                                                              routed delay to the pad is not checked
Board controller sampling of the outputs        asynchronous level            assumed
==============================================  ============================  ==========================================

Flits
=====

A flit has 160 bits and takes 10 bit times on the 16 data lanes. Bit time k
(0 first) carries flit[16(9-k)+15 : 16(9-k)], and lane l carries bit
16(9-k)+l. The frame lane is 1 in bit time 0 and 0 in bit times 1 to 9. Flits
follow each other with no gap in both directions.

The flit fields are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 12 8 64

   * - Field
     - Bits
     - Width
     - Meaning
   * - kind
     - 159:158
     - 2
     - 0 idle, 1 data, 2 reserved (control), 3 training. The FPGA never
       sends kind 2, and of a good kind-2 flit it uses only nak, ack and
       credit_count
   * - nak
     - 157
     - 1
     - the sender's receiver is in the error state (training: 1 is TS1)
   * - seq
     - 156:147
     - 10
     - data: sequence number. Idle and training: the sender's next new sequence
       number
   * - ack
     - 146:137
     - 10
     - next data sequence number that the sender expects from the far side
   * - credit_sel
     - 136:135
     - 2
     - FPGA to ASIC: engine whose count is in credit_count. ASIC to FPGA:
       sent as 0 and ignored
   * - credit_count
     - 134:125
     - 10
     - FPGA to ASIC: cumulative freed operation-queue slots of engine
       credit_sel, mod 1024. ASIC to FPGA: result sequence limit
   * - payload
     - 124:16
     - 109
     - operation or result (payload bit p is flit bit 16 + p)
   * - crc
     - 15:0
     - 16
     - CRC-16, polynomial 0x1021, initial value 0xFFFF, not reflected, no final
       XOR, over flit[159:16] taken MSB first (CRC-16/IBM-3740, check value
       0x29B1)

The training flits are TS1 and TS2. TS1 is the fixed pattern flit[159:144] =
0xFFFF and flit[143:0] = 0, recognised by its pattern and never CRC-checked.
TS2 is kind 3 with nak = 0, normal seq, ack and credit fields, a zero
payload and a good CRC. The FPGA sends the control fields of TS2 as in
any other flit. The filler flit is an idle flit of all zeros with an
inverted CRC, and the far side drops it as a CRC error. The FPGA's gearbox
sends it whenever its FIFO has no flit ready, which happens after a reset of
the transmit domain or of the core until the FIFO delivers again, and behind
a ``core_clk`` stopped by a lost PLL_CORE lock until the core reset, because
idle flits fill the link at all other times (specification, Link layer
parameters).

Operations
==========

An operation is a data flit from the ASIC. Its payload is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Field
     - Payload bits
     - Flit bits
     - Content
   * - opcode
     - 108:105
     - 124:121
     - operation code, below
   * - engine
     - 104:103
     - 120:119
     - engine 0 to 3
   * - comm
     - 102:87
     - 118:103
     - communicator
   * - src
     - 86:71
     - 102:87
     - source rank. In a receive, 0xFFFF is any-source
   * - tag
     - 70:40
     - 86:56
     - tag
   * - any_tag
     - 39
     - 55
     - receive only, 1 matches any tag. Ignored in headers
   * - handle
     - 38:19
     - 54:35
     - header: payload handle. Receive: buffer handle
   * - reserved
     - 18:0
     - 34:16
     - sent as zero, ignored

The operation codes are given in the following table.

======  ==========  ==============================================================
Code    Name        Operation
======  ==========  ==============================================================
0       HEADER      an arriving message header
1       RECEIVE     a posted receive
2       DRAIN       empty the engine's stores in order
3       REARM       return the engine to matching mode, allowed when both stores
                    are empty
4       CANCEL      reserved for cancellation of posted receives, answered
                    REJECTED
5-15    reserved    answered REJECTED
======  ==========  ==============================================================

A header (c, s, t) satisfies a receive (c', s', t', any_tag) when c = c',
s' is 0xFFFF or s, and any_tag is 1 or t' = t. A header takes the
earliest-posted receive of its engine that it satisfies. A receive takes the
earliest-arrived unexpected header of its engine that satisfies it. Because
0xFFFF is any-source, a receive cannot name source rank 0xFFFF alone. DRAIN,
REARM and the reserved codes use no field, and their answers echo the fields
of the operation.

Results
=======

A result is a data flit from the FPGA. Its payload is given in the following
table.

======================  ============  =========  ==========================================
Field                   Payload bits  Flit bits  Content
======================  ============  =========  ==========================================
code                    108:105       124:121    result code, below
engine                  104:103       120:119    engine that produced the result
comm                    102:87        118:103    communicator
src                     86:71         102:87     source rank
tag                     70:40         86:56      tag
payload_handle          39:20         55:36      payload handle of the header
buffer_handle           19:0          35:16      buffer handle of the receive
======================  ============  =========  ==========================================

The result codes and the content of their fields are given in the following
table. Every operation gets exactly one result, and a drain also emits one
result for each entry that it removes. "Header" fields are those of the
unexpected or arriving header, and "receive" fields those of the posted or
arriving receive. "Operation" fields echo the operation as the engine read
it, with its handle in payload_handle.

.. list-table::
   :header-rows: 1
   :widths: 5 15 16 14 14 36

   * - Code
     - Name
     - comm, src, tag
     - payload_handle
     - buffer_handle
     - Meaning
   * - 0
     - HDR_MATCHED
     - header
     - header
     - receive
     - header matched a posted receive
   * - 1
     - RCV_MATCHED
     - header (actual source and tag)
     - header
     - receive
     - receive matched an unexpected header
   * - 2
     - HDR_STORED
     - header
     - header
     - 0
     - header stored as unexpected
   * - 3
     - RCV_POSTED
     - receive (src may be 0xFFFF)
     - 0
     - receive
     - receive posted
   * - 4
     - HDR_RETURNED
     - header
     - header
     - 0
     - header handed back unmatched: in fallback or fenced mode, as the
       header that found its bucket full or the stamp limit reached and
       started fallback, or as the header whose insert met an uncorrectable
       error and fenced the engine
   * - 5
     - RCV_RETURNED
     - receive
     - 0
     - receive
     - receive handed back: in fallback or fenced mode, as the receive that
       found the posted store full and started fallback, or as the receive
       whose matching entry was uncorrectable and fenced the engine
   * - 6
     - DRAIN_HDR
     - header
     - header
     - 0
     - drained unexpected header, in arrival order
   * - 7
     - DRAIN_RCV
     - receive, tag as stored
     - 0
     - receive
     - drained posted receive, in post order. any_tag is not carried
   * - 8
     - DRAIN_DONE
     - operation
     - operation
     - 0
     - answer to DRAIN, after every drained entry
   * - 9
     - REARMED
     - operation
     - operation
     - 0
     - answer to REARM
   * - 10
     - DRAIN_HDR_BAD
     - as read, unreliable
     - as read
     - 0
     - drained header whose entry had an uncorrectable error
   * - 11
     - DRAIN_RCV_BAD
     - as read, unreliable
     - 0
     - as read
     - drained receive whose entry had an uncorrectable error
   * - 12
     - CANCELLED
     - 
     - 
     - 
     - reserved, never sent
   * - 13
     - CANCEL_MISS
     - 
     - 
     - 
     - reserved, never sent
   * - 14
     - REJECTED
     - operation
     - operation
     - 0
     - opcode 4 to 15 (CANCEL included), or REARM with a store not empty
   * - 15
     - 
     - 
     - 
     - 
     - never sent

An operation whose word in the operation queue has an uncorrectable error is
answered from the word as read: HDR_RETURNED (fields as for a header) if its
opcode reads HEADER, RCV_RETURNED (as for a receive) if it reads RECEIVE,
and REJECTED otherwise. Its fields are unreliable. The engine is fenced as
soon as the word is read from the queue, which can be before the operations
ahead of it have their results, and those are then answered as in fenced
mode. The modes are specified in the specification (Modes, drain and
re-arm).

Order of results
----------------

Results of one engine leave in commit order. Every result leaves in operation
order, with two exceptions.

* HDR_MATCHED for a header whose posted search hit leaves as soon as the
  search resolves. It can overtake results of earlier operations of the same
  engine that are still in progress, but never another such HDR_MATCHED.
  Two headers that share one posted sweep finish in operation order, so the
  earlier header's HDR_MATCHED leaves first and the later one follows at
  least two ``core_clk`` cycles after it.
* HDR_MATCHED for a waiting header that an earlier receive claimed when it was
  appended leaves immediately after that receive's RCV_POSTED, ahead of the
  operations between the two.

The results of a drain (DRAIN_RCV and DRAIN_RCV_BAD in post order, then
DRAIN_HDR in arrival order, then DRAIN_HDR_BAD, then DRAIN_DONE) leave
together, in the DRAIN's place in operation order. With two uncorrectable
handle words in one bank a kept entry can be lost (specification, Known
issues K30).
Engines are independent, and the interleaving of different engines' results
on the link is free.

Link protocol at the pins
=========================

Normal operation
----------------

Both sides follow the same go-back-N rules, which the specification gives in
full (Link). At the pins they appear as follows.

* A data flit is accepted when its CRC is good and its seq is the expected
  number. The next outgoing flit carries the advanced number in ack.
* A flit with a bad CRC is ignored entirely. The nak, ack and credit fields of
  every flit with a good CRC are used, whatever its kind and seq.
* After a flit with a bad CRC or a data flit out of sequence, every outgoing
  flit carries nak = 1 until the expected flit is accepted. The sender rewinds
  to the ack once for each rising edge of the nak it receives.
* The FPGA keeps up to 512 unacknowledged results. It rewinds to the oldest
  of them when the ack has not moved for 2,048 ``core_clk`` cycles (22.8 us).
* The ASIC may send an operation for engine e while sent_e - freed_e (mod
  1024) is below 128. The FPGA sends freed_e for engines 0, 1, 2, 3 in turn,
  one in every flit except TS1, idle flits included. An operation for a full
  queue is not accepted and is counted in LINK_CREDIT_VIOL.
* The FPGA sends result s only while (limit - s) mod 1024 lies in [1, 512),
  where the limit is the credit_count of the ASIC's last good flit, and while
  fewer than 512 results are unacknowledged.

Training
--------

The FPGA trains when, with the link active, ``rx_clk`` activity is lost for
1 us, ``asic_reset_n`` is low, it receives TS1, its receive alignment is lost,
CONTROL[1] is written, or its stuck count reaches 16. The stuck count rises
with every NAK episode and with every 2,048 ``core_clk`` cycles spent in the
error state, and it is cleared when the expected flit is accepted. The
sequence at the pins is as follows.

1. The FPGA sends TS1 for at least 64 ``core_clk`` cycles, and for as long as
   ``asic_reset_n`` is low, while its receive domain is reset.
2. The FPGA sends TS1 until it has sent at least 32 and its receiver is
   aligned on the ASIC's TS1 and hears TS1 or a good TS2. Each data lane may
   lead or lag the frame lane by up to one bit time.
3. The FPGA sends TS2 until it has received a good TS2 and sent at least 8,
   or until it receives a good idle or data flit (L3). An unbroken run of 64
   TS1 received returns it to step 2 (L2). Its TS2 carries its next new
   result number in seq, its next expected operation number in ack and its
   credit counts.
4. The FPGA resumes sending results from the ack in the ASIC's last TS2,
   under their original numbers. If that ack lies outside the FPGA's replay
   window, the link is fatal (HEALTH[6], INT_STATUS[9]), sends idle flits
   only and accepts no operation until a core reset.
5. The ASIC resumes sending operations from the ack in the FPGA's TS2.

If steps 2 and 3 take more than 11.6 ms, or the receive clock or the ASIC
reset monitor is lost during them, the FPGA returns to step 1. The link also
becomes fatal when a replayed result fails its check (LINK_STATE[3]), and
that result is sent with an inverted CRC. A fatal link fences every engine
(ENG_MODE[1:0] = 2, INT_STATUS[7:4]), and no result leaves until a core
reset. Sequence
numbers are never restarted by training or by an ASIC reset. Only a core
reset of the FPGA restarts both sequence spaces at 0, and it also empties
every store (specification, Resets).

Link rules for the ASIC
-----------------------

The ASIC must follow the rules given in the following table. They were fixed
when the link was model-checked, and the model shows that the link can stop
or lose flits without them.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Rule
     - Statement
   * - L1
     - The result limit in credit_count must stay fewer than 512 ahead of the
       FPGA's next new result. A limit 512 or more ahead reads as behind, and
       no result is sent again.
   * - L2
     - In TS2, an unbroken run of 64 TS1 received returns the ASIC to TS1, and
       it then sends at least 32 TS1 before it leaves TS1 again. The ASIC
       must stop sending TS1 soon enough after the FPGA's first TS2 reaches
       it that the FPGA never receives 64 TS1 in a row from an ASIC that has
       moved on.
   * - L3
     - In TS2, a good idle or data flit ends training at once. Its ack is the
       point from which the ASIC resends operations, and the flit is then
       handled as in the active state.
   * - L4
     - Entering training clears the ASIC's receive error state and its memory
       of the last nak received. Its send pointer is set only from the ack of
       the FPGA's TS2 or of the flit that ends training, which must lie
       between its oldest unacknowledged and its next new operation.
   * - L5
     - An ack releases every operation before it, and a send pointer behind
       the new oldest operation moves up to it.
   * - L6
     - The ASIC must have a replay timer. Losing every nak-free flit between
       two error episodes hides the second episode from the nak edge.
   * - L7
     - An operation uses its credit once, at the first transmission of its
       sequence number. A replay uses none. The ASIC keeps its per-engine
       sent counts and its last freed counts through its own reset.
   * - L8
     - Through its own reset the ASIC keeps its next expected result number,
       its unacknowledged operations and its per-engine sent counts, and it
       holds ``asic_reset_n`` low while it is in reset (assumed behaviour of
       the ASIC).

In every link state the ASIC handles each flit kind as given in the following
table.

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

The FPGA applies L2, L3 and the TS2 entry of the TS1 row with the same counts.
Leaving TS1 on a good TS2 keeps the two sides from waiting in TS1 in turn.
The reasons for the counts are given in the specification (Link, Protocol
rules).

QSPI
====

Frames
------

The slave works in SPI mode 0. CS_N low frames one access. Four bits move per
SCK cycle on ``qspi_io``, high nibble first, with ``qspi_io[3]`` carrying the
MSB of each nibble. The master drives IO after each falling edge of SCK, and
the slave samples on the rising edge. The frames are given in the following
table, in SCK cycles.

======  =======  =========  =====  =====  ====  =====  ========================================
Access  Command  Address    Write  Dummy  Read  Total  Action
======  =======  =========  =====  =====  ====  =====  ========================================
read    0x0B, 2  16 bit, 4  0      6      8     20     32-bit read, MSB nibble first
write   0x02, 2  16 bit, 4  8      0      0     14     32-bit write after the last nibble
reset   0x99, 2  0          0      0      0     2      register domain reset when CS_N rises
======  =======  =========  =====  =====  ====  =====  ========================================

A frame with another command, or one that ends before its address is
complete, has no effect. The read of a read frame is requested when the last
address nibble has been sampled, and the write of a write frame when the last
write nibble has been sampled. Either is performed even if CS_N rises
before the frame's end, except a read whose request the register bus has not
yet taken, which is cancelled. Reads have no side effect except on
ENG_DEPTH_MAX, which a read clears. Nibbles after the last one of a frame
are ignored.

A reset frame carries the command byte 0x99 alone, and CS_N must rise right
after it. A frame with 0x99 followed by more nibbles has no effect. The
register domain reset is asserted 60 to 82 ns after CS_N rises and lasts 16
``reg_clk`` cycles plus the 16 of its release, so the domain leaves reset
0.70 to 0.72 us after CS_N rises. A frame begun while ``reg_clk`` is in reset
is ignored until CS_N rises, and the first frame whose CS_N falls after the
release is served.

The six dummy cycles (480 ns at 12.5 MHz) cover the request and acknowledge
through ``core_clk``, at most eight ``reg_clk`` cycles (160 ns) from the
request to the loaded answer. An answer that arrives after the first read
nibble has been launched is dropped, and the frame reads 0xFFFFFFFF. A core
register access while the ``core_clk`` domain is in reset is answered at
once (Registers).

The slave drives ``qspi_io`` only during the read data phase. It releases
the pins on the detected SCK edge after the last read nibble, at most 67 ns
after that edge at the pin. A read that ends early with CS_N high is
released at most 67 ns after CS_N rises, so the master must not drive
``qspi_io`` sooner (Timing budget).

Timing budget
-------------

The slave samples SCK, CS_N and IO through the same two ``reg_clk`` flops
(50 MHz, 20 ns), so data keeps its place relative to the detected SCK edge.
The first flop of each pin, the output register and the release register
(the buffer enable) are placed in the I/O cell of the pin (IREG, OREG and
TSREG of the ECP5 IOLOGIC). Each read nibble is launched from the detected
rising edge of SCK, a whole SCK period ahead of the master's sampling edge.
A launch from the falling edge would arrive 43 to 63 ns after that edge,
later than the master samples at 40 ns.

The budget for a read nibble at 12.5 MHz (80 ns period) is given in the
following table. Times are measured from the rising edge of SCK at the FPGA
pin. The release register of the first nibble follows the same path as the
data.

===========================================================  ========  =======================================
Item                                                         ns        Source
===========================================================  ========  =======================================
First sampling flop takes the edge                           0 to 20   one ``reg_clk`` period
Second flop, then edge detected                              +20
Output register loads the next nibble                        +20       latest 60
Input buffer to the first flop (I/O cell)                    0 to 2    allocation, routed 1.34
Output or release register to pin (I/O cell)                 1 to 5    allocation, routed 2.93 to 3.36
Data valid at the FPGA pin, latest                           67
Board flight, each way                                       1         assumed
Master's next sampling edge, in FPGA pin time                79        80 less the SCK flight
Master setup                                                 5         assumed
Setup margin                                                 6         79 - (67 + 1) - 5
Data change at the FPGA pin, earliest                        41        40 plus the output path
Master hold                                                  1         assumed
Hold margin                                                  42        (41 + 1) - (-1 + 1)
===========================================================  ========  =======================================

The budget for the master's command, address and write nibbles is given in
the following table. The slave uses the IO value sampled at the same instant
as the first SCK sample that reads 1, which lies 0 to 20 ns after the rising
edge.

===========================================================  ========  =======================================
Item                                                         ns        Source
===========================================================  ========  =======================================
IO stable before the rising edge (master drives at the       25        assumed: SCK low time of 35 less a
falling edge)                                                          master output delay of up to 10
IO needed stable before the rising edge                      2         SCK-to-IO skew (assumed)
Setup margin                                                 23
IO needed stable after the rising edge                       22        20 sampling window, 2 SCK-to-IO skew
                                                                       (assumed)
IO stable after the rising edge (until the next falling      35        assumed minimum SCK high time
edge)
Hold margin                                                  13
SCK high and low time needed, each                           22        one ``reg_clk`` period plus skew
SCK high and low time offered, each                          35        assumed
CS_N high between frames, needed                             40        two ``reg_clk`` periods
CS_N high after a read that ends early, needed               67        pins released, 2 + 20 + 40 + 5
CS_N high between frames, offered                            80        assumed
===========================================================  ========  =======================================

The release register is loaded from the synchronized CS_N and SCK, so a
release takes the same path as a read nibble. After the last read nibble the
pins are free at most 67 ns after the following SCK edge, and the master
drives again only after CS_N has been high and falls. A read that the master
ends early leaves 13 ns of margin against the assumed CS_N high time. A
master that drives ``qspi_io`` while CS_N is high is not supported.

The master's figures (output delay, setup, hold, minimum SCK high and low
times, CS_N high time) are assumed and must be checked against the board
controller's data sheet. The QSPI unit testbench (tb_qspi, run by
tb/run_unit_tests.sh) checks reads at 12.5 MHz against a master with 5 ns
setup and 1 ns hold, with 8 ns of pad and board delay on the slave's outputs.
The worst read setup it saw at the master was 12.4 ns (RTL of this change),
which agrees with a latest launch 60 ns after the edge plus the 8 ns delay.

The routed figures of the tables come from tests/cases/qspi_pins.v, the
slave on its own pins with the pins of ``mpo_top``, placed and routed by
nextpnr on seeds 1 to 4 and measured by flow/routed_delays.py (RTL of this
change). They are the same on every seed, because the flops sit in the I/O
cells and the paths use no general routing. With the flops in the fabric (RTL
of commit 60baa13), the same design gave 1.72 to 2.01 ns from the pins to
the first flops and 5.06 to 6.27 ns from the output enable register to the
pins on the same seeds, and the full design of commit 8d045d3 gave 2.02 to
2.23 ns and 5.71 to 6.25 ns (specification, Known issues K33). The full
design of commit 47e2873, with the flops in the I/O cells, gives 1.34 ns and
3.35 ns on its two routed seeds.

Registers
=========

Registers are 32 bits wide at 16-bit byte addresses. The registers of the
register domain ("reg", held in ``reg_clk``) decode the whole address, so an
address there that is not a multiple of four reads 0. The registers of the
core domain ("core", byte addresses 0x0030 to 0x0048 and 0x0100 to 0x01FF)
ignore the two low address bits. They are reached through a request and
acknowledge handshake with ``core_clk`` and read as a snapshot taken in the
``core_clk`` cycle that serves the access. A read of an unmapped address
returns 0, a write to it or to a read-only register has no effect, and a
write-only register reads 0. Register bits not listed read 0 and ignore
writes. Reset values are those after a reset of the register's own domain.

The register map is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 9 17 7 7 12 48

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - reg
     - 0x4D50_4F31
     - constant
   * - 0x0004
     - VERSION
     - RO
     - reg
     - 0x0001_0000
     - constant
   * - 0x0008
     - SCRATCH
     - RW
     - reg
     - 0
     - any value
   * - 0x000C
     - ACCESS_STATUS
     - RO
     - reg
     - 0
     - [0] the last core access was answered busy, [1] it was a write, which
       was dropped. Set by a busy answer and cleared by a served core
       access, and changed by nothing else
   * - 0x0010
     - CONTROL
     - RW
     - reg
     - 0
     - [0] soft core reset, [1] link retrain request, both acting on a write
       of 1 and read as 0. [12:8] DELAYF taps for every receive lane,
       loaded by every write of CONTROL, zero-extended to the 7-bit tap input
       and applied at the next receive reset
   * - 0x0014
     - HEALTH
     - RO
     - reg
     - live
     - [0] PLL_CORE lock trusted, [1] PLL_TX lock trusted, [2] receive clock
       alive, [3] ``core_clk`` domain in reset, [4] ASIC reset monitor
       asserted (``asic_reset_n`` low), [5] link active, [6] link fatal
   * - 0x0020
     - INT_STATUS
     - RW1C
     - reg
     - 0
     - [e] engine e entered fallback, [4 + e] engine e fenced, [8] link
       retrained, [9] link fatal, [10] core reset done, [11] ECC error
       corrected (any store). Writing 1 clears a bit
   * - 0x0024
     - INT_ENABLE
     - RW
     - reg
     - 0
     - [11:0] enable of the INT_STATUS bit of the same number
   * - 0x0030
     - LINK_STATE
     - RO
     - core
     - 0
     - [2:0] link state (0 reset, 1 TS1, 2 TS2, 3 active, 4 fatal), [3]
       fatal because a replayed word was uncorrectable, [11:8] data lanes
       that lag the frame lane, [15:12] data lanes that lead it (each
       saturating at 15, loaded while aligned and kept until the next
       alignment), [25:16] next expected operation sequence number
   * - 0x0034
     - LINK_CRC_ERRORS
     - RO
     - core
     - 0
     - flits other than TS1 received with a bad CRC while the receiver is
       aligned, in every link state
   * - 0x0038
     - LINK_NAKS
     - RO
     - core
     - 0
     - NAK episodes, entries into the receive error state (bad CRC,
       operation out of sequence or for a full queue) while active
   * - 0x003C
     - LINK_REPLAYS
     - RO
     - core
     - 0
     - rewinds of the result send pointer by a nak edge or the replay timer
   * - 0x0040
     - LINK_RETRAINS
     - RO
     - core
     - 0
     - trainings started from the active state
   * - 0x0044
     - LINK_CREDIT_VIOL
     - RO
     - core
     - 0
     - operations refused for a full queue, each arrival counted
   * - 0x0048
     - LINK_ECC_CORR
     - RO
     - core
     - 0
     - corrected single-bit errors in replayed words of the replay buffer

Each engine e has a block of registers at 0x0100 + 0x40 x e, given in the
following table as offsets into the block. Offsets 0x2C to 0x3C read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 17 7 7 12 48

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Content
   * - 0x00
     - ENG_MODE
     - RO
     - core
     - 0
     - [1:0] mode (0 matching, 1 fallback, 2 fenced), [2] drain in progress,
       [28:16] unexpected headers stored (0 to 4,096)
   * - 0x04
     - ENG_POSTED
     - RO
     - core
     - 0
     - [10:0] posted receives stored (0 to 1,024)
   * - 0x08
     - ENG_OPS
     - RO
     - core
     - 0
     - operations retired, each once (a DRAIN at DRAIN_DONE), which is the
       count of operation-queue slots freed
   * - 0x0C
     - ENG_MATCHES
     - RO
     - core
     - 0
     - HDR_MATCHED and RCV_MATCHED results
   * - 0x10
     - ENG_HDR_STORED
     - RO
     - core
     - 0
     - HDR_STORED results
   * - 0x14
     - ENG_RCV_POSTED
     - RO
     - core
     - 0
     - RCV_POSTED results
   * - 0x18
     - ENG_RETURNED
     - RO
     - core
     - 0
     - HDR_RETURNED and RCV_RETURNED results
   * - 0x1C
     - ENG_DEPTH_MAX
     - RC
     - core
     - 0
     - [7:0] largest search depth (entries examined, saturating at 255)
       since the last read. A header's search of the posted store gives the
       position of its hit, counted from 1, or on a miss the number of
       posted receives stored. A receive's search of the bucket store gives
       the position of its match in its bucket, counted from 1, or on a miss
       the number of entries compared in the longest bucket searched. With
       the lane store an any-source miss gives one or two more. No other
       operation gives a depth. A read clears it
   * - 0x20
     - ENG_ECC_CORR
     - RO
     - core
     - 0
     - corrected single-bit errors in the engine's operation queue, posted
       store and bucket store, found by operations and by the scrubs
   * - 0x24
     - ENG_ECC_UNCORR
     - RO
     - core
     - 0
     - uncorrectable errors in the same stores, found by operations and by
       the scrubs
   * - 0x28
     - ENG_INJECT
     - WO
     - core
     - 0
     - [3:0] store (0 none, 1 bucket bank, 2 posted lane, 3 handle, 4
       operation queue, 5 replay buffer), [4] flip two bits instead of one,
       [8] arm, [14:12] bit group (specification, ECC and scrub)

Access types are RO (read only), RW (read and write), RW1C (read, and write
1 to clear), RC (read, cleared by the read) and WO (write only, reads 0).

Counters
--------

Every counter (LINK_CRC_ERRORS to LINK_ECC_CORR, ENG_OPS to ENG_RETURNED,
ENG_ECC_CORR and ENG_ECC_UNCORR) is 32 bits wide, counts one per event, wraps
from 0xFFFF_FFFF to 0, and is cleared only by a reset of the ``core_clk``
domain. ENG_ECC_CORR counts a corrected word at every operation read that
finds it until the word is written again, and ENG_ECC_UNCORR counts an
uncorrectable word at every operation read that finds it, the reads of a
drain included, so one damaged word can count several times. An operation queue word is read by
both sides but counts once, when the bucket side takes it. The posted scrub
counts a row once and the bucket scrub a slot once, when they write it back,
and a write-back that they drop is not counted. A slot whose bank word and
handle word both held an error counts once, and the bank word of a free slot
is not checked. The bucket scrub stops at the first uncorrectable word that
the bucket store reports and starts again at the next REARM, so a fenced
engine's ENG_ECC_UNCORR does not grow while it waits for its drain. The posted
scrub counts every scrub read of an uncorrectable word issued before the fence
stops its sweep, which at idle is every read in the six cycles from the first,
so one word counts up to ceil(6 / R) times with R rows behind the posted
window, six times with one row. Events of one counter come at most one per
``core_clk`` cycle, and a read returns the count before the event of the
serving cycle. The register domain reset does not touch them. ENG_DEPTH_MAX is
the only register with a read side effect. It holds the largest depth that the
engine reported since the last read, a read returns it and restarts from the
depth reported in the same cycle, or 0. LINK_STATE[25:16] counts modulo 1,024
with the link's sequence numbers.

Error injection
---------------

A write to ENG_INJECT of engine e loads its store, double and group fields,
which are kept until the next write of that block or a core reset. A write
with [8] = 1 also arms the selected store once. The next word written to
that store after the arm is written with one bit of the group flipped, or
two with [4] = 1, and the arm is then spent. A word written in the same
cycle as the arm is not corrupted. A second arm before that write replaces
the first. Store 5 is the link's replay buffer, shared by all engines, and
is armed from any engine's block. Its corrupted word is the next result
written into the replay buffer, and the error is seen only when that result
is replayed. Store 0, or a store number above 5, arms nothing.

Interrupts
----------

A status bit of INT_STATUS is set by its event and cleared by writing 1 to
it. An event in the same cycle as the clearing write leaves the bit set. The
events are the following.

* [3:0] and [7:4]: engine e entered fallback or fenced mode. A fatal link
  fences every engine, so it sets each of [7:4] that was not already fenced.
* [8]: the link completed training and became active, which it does after
  every core reset as well.
* [9]: the link became fatal.
* [10]: the ``core_clk`` domain left reset while the register domain was out
  of reset. The start-up release does not set it, because the register
  domain leaves reset later.
* [11]: a corrected single-bit error in any engine's store or in a replayed
  word. A burst of corrected errors sets it once. The counters count every
  one.

Events that occur while the register domain is in reset are not recorded.
``irq_n`` is low while (INT_STATUS & INT_ENABLE) is not 0, from one
``reg_clk`` cycle after either register changes. A core event reaches
``irq_n`` within six ``reg_clk`` cycles (Resets and status).

The ``status`` pins are set as follows: [0] both PLL locks are trusted
(HEALTH[1:0] both 1), [1] the link is active, [2] the ``core_clk`` domain is
out of reset, [3] ``irq_n`` is low, one ``reg_clk`` cycle after ``irq_n``.
Each follows its source through the ``reg_clk`` synchronizers. The receive
clock counts as alive (HEALTH[2]) once ``rx_clk`` / 16 has changed within the
last 64 ``reg_clk`` cycles (1.28 us). It reads 0 from configuration until
``rx_clk`` first runs.

A core register access while the ``core_clk`` domain is in reset is answered
busy at once. A read returns 0xFFFF_FFFF, a write is dropped, and
ACCESS_STATUS records it until the next served core access.

Requests that meet
==================

The outcome wherever two requests can meet on one address or resource is
given in the following table. Where the order is free, every order gives one
of the outcomes listed, and the testbench accepts each of them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome
   * - Two operations of one engine that want one entry: two receives and
       one unexpected header, two headers and one posted receive, or a
       header and a receive that satisfy each other while both are in
       flight
     - Operation order decides, never timing. The content of every result
       is that of the engine performing its operations one at a time in
       operation order (the order of their sequence numbers), so the earlier
       operation takes the entry, and the later one takes the next entry
       that it satisfies or is stored. A receive posted while an earlier
       header that it satisfies is still in flight matches that header if
       no earlier receive took it. Only the order in which the results
       leave can differ from operation order (Order of results).
   * - Operations of different engines
     - Independent. No entry, count or mode of one engine depends on
       another's operations.
   * - A posted hit and a bucket-side result of one engine ready in the
       same cycle
     - The bucket-side result, which belongs to an earlier operation,
       enters the engine's result queue first, and the HDR_MATCHED follows
       in the first later cycle in which the bucket side queues nothing. No
       result of a later operation passes the hit, because the bucket side
       retires the hit header only once its result is queued.
   * - Results of several engines ready for one flit slot
     - One result leaves per slot. The merge takes, among the engines with a
       result waiting, the first after the engine it took last, in the order
       0, 1, 2, 3 (engine 0 first after a core reset). Each engine's own
       order is kept. The ASIC must not depend on the interleaving, which the
       testbench treats as free.
   * - A header whose bucket is full, or whose stamp would pass the stamp
       limit
     - Every earlier operation of the engine is answered first. The header
       is then looked up again among the posted receives. If a receive
       satisfies it, HDR_MATCHED. If an earlier receive freed an entry of
       its bucket, HDR_STORED. Otherwise HDR_RETURNED, and the engine enters
       fallback, so every later HEADER and RECEIVE is handed back until
       DRAIN and REARM.
   * - A receive that matches no unexpected header and finds the posted
       store full (1,024 receives)
     - RCV_RETURNED, and the engine enters fallback.
   * - A DRAIN while operations are queued or arriving
     - DRAIN takes its place in operation order. Every earlier operation is
       matched, stored or handed back first. The drain results follow, then
       DRAIN_DONE. Later operations are then handled in the engine's mode
       against the empty stores, matched or stored normally in matching mode
       and handed back in fallback or fenced mode.
   * - A REARM with a store not empty
     - REJECTED, and the mode is unchanged.
   * - An operation for a full queue
     - Not accepted. It is treated as lost. The FPGA sends NAK, the ASIC
       replays it, and LINK_CREDIT_VIOL counts it.
   * - An uncorrectable error in an engine's store or queue
     - The engine is fenced from the cycle in which the word is read.
       Operations without a result by then are handled as in fenced mode
       (Results).
   * - A counter read in the cycle of its event
     - The read returns the count before the event, and the next read
       includes it.
   * - An ENG_DEPTH_MAX read in the cycle of a new depth
     - The read returns the old maximum, and the new depth starts the next
       one.
   * - An interrupt event and a clearing write on one bit
     - The bit stays set.
   * - Two events of one INT_STATUS bit close together
     - The bit is set. Events of one bit that come within eight
       ``core_clk`` cycles (89 ns) of the last change of its toggle are
       merged into one change when that hold ends, so no event is lost and
       none cancels another. A bit cleared between the two is set again by
       the second.
   * - An INT_ENABLE write in the cycle of an INT_STATUS event
     - Both take effect, and ``irq_n`` follows the new AND of the two
       registers one ``reg_clk`` cycle later.
   * - A write to a counter or another read-only core register in the cycle
       of its event
     - The write has no effect, and the event is counted. A write to
       ENG_DEPTH_MAX neither clears nor sets it.
   * - CONTROL written with [0] and [1] both 1
     - The core is reset. The retrain request reaches the link before or
       during the reset (the order is free) and has no effect of its own,
       because the link trains after the reset in either case.
   * - An ENG_INJECT arm and a write of the armed store in the same cycle
     - That write is not corrupted. The next write of the store is.
   * - A bucket scrub write-back and an operation's write to the same bank
       or handle word, or an operation's write in the write-back cycle
     - The operation's word is kept. The write-back is dropped, not
       counted, and the slot is checked again on the next sweep
       (specification, Bucket scrub). A scrub write-back never takes an
       armed ENG_INJECT flip.
   * - A posted scrub write-back and an operation of the engine's posted
       side
     - The write-back is made only in a cycle in which the posted side
       stays idle with no operation fetched, and no operation writes a
       posted word between a scrub read and its write-back. If an
       operation is fetched, or an append or drain asks for the port, by the
       check stage of the scrub read, the write-back is dropped, not
       counted, and the row is read again on a later sweep (specification,
       Posted scrub).
   * - A core reset (soft reset, PLL_CORE lock lost) while operations and
       results are in flight
     - Every operation without a result, every result not yet
       acknowledged, every stored header and posted receive, and every
       counter is lost, and no result is sent for the lost operations.
       Flits in the receive FIFO are dropped. The transmit pairs carry
       filler flits and then TS1, and the FPGA's TS2 carries seq 0 and ack 0.
       The ASIC must restart its own sequence numbers and credits with it,
       because the FPGA accepts only an ack of 0 in the ASIC's TS2 (or in a
       flit that ends training) and otherwise makes the link fatal (state
       4) until the next core reset. INT_STATUS[10] is set when a soft
       reset ends (a lost PLL_CORE lock also resets the register domain, so
       it sets nothing), and [8] when the link is active again.
   * - A new result and a replay for one flit slot
     - The replay goes first. New results wait until every result from the
       rewound send pointer up to the next new number has been sent again.
   * - A core reset (soft reset, PLL_CORE lock lost) and a core register
       access in flight
     - The access is aborted and answered busy (a read returns 0xFFFF_FFFF),
       and ACCESS_STATUS records it. A write that reached ``core_clk`` before
       the reset has no lasting effect, because the reset clears every core
       register. A QSPI frame takes at least 480 ns from CS_N to its request,
       by which time a soft reset written in the frame before has started,
       so the next access is answered busy, or served once the reset has
       ended.
   * - A core register access during a core reset, or in the first cycle
       after it ends
     - Answered busy while the reset, seen through two ``reg_clk`` flops,
       lasts, and served normally after that. An access within three
       ``reg_clk`` cycles of the release gets either answer, and
       ACCESS_STATUS tells which. A register of the register domain is
       served normally throughout.
   * - A register domain reset (QSPI reset frame, PLL_CORE lock lost) and a
       core access in flight
     - The frame under way is abandoned, and a write not yet complete in
       its frame is not performed. A core write already in the handshake is
       performed once or not at all (the order is free). A read under way
       gets no answer, and the slave releases ``qspi_io``. The first frame
       whose CS_N falls after the release is served.
   * - A QSPI frame during a register domain reset
     - Ignored until CS_N rises.
   * - A retrain request (CONTROL[1]) while the link is not active, or
       while the core is in reset
     - No effect. Training continues from its state.
   * - A write of CONTROL[12:8] while the link is active
     - The value is held and used at the next receive reset. The lane delays
       do not change until then.
   * - A write of CONTROL[12:8] within a few cycles of the end of a receive
       reset
     - The delays take the value written before or after the write (the
       order is free). The receive domain samples the value through two
       flops eight ``rx_clk`` cycles after its reset ends.
   * - A read answer that arrives after the first read nibble has been
       launched
     - The frame reads 0xFFFF_FFFF, and the read has been performed. With
       SCK at 12.5 MHz or slower this cannot occur (QSPI).
