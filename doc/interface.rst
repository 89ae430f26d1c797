.. |TBD-run| replace:: *not yet run*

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
at those ports is given here fully enough to verify the design from them.
Sizes, budgets and internal rules are in the specification.

Ports
=====

The top-level ports of ``mpo_top`` are listed in the following table. Only the
true pin of each LVDS pair is a port, and the complement pin is given in
parentheses for the board. The pins of the buses are given in the pin tables
below. Pins come from constraints/mpo_top.lpf, which flow/pinout.py writes.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 16 8 12 36

   * - Port
     - Dir
     - Width
     - Standard
     - Bank
     - Pin
     - Function
   * - ``rx_clk_p``
     - in
     - 1
     - LVDS, 100 ohm on-chip
     - 6
     - R7 (T7)
     - forwarded link clock, 300 MHz, on PCLKT6_0
   * - ``rx_frame_p``
     - in
     - 1
     - LVDS, 100 ohm on-chip
     - 6
     - R4 (T5)
     - receive frame lane, 1 in bit time 0 of each flit
   * - ``rx_data_p``
     - in
     - 16
     - LVDS, 100 ohm on-chip
     - 6
     - LVDS pin table
     - receive data lanes 0 to 15, 600 Mb/s each
   * - ``tx_clk_p``
     - out
     - 1
     - LVDS
     - 3
     - T32 (U32)
     - forwarded transmit clock, 300 MHz, 90° from the data
   * - ``tx_frame_p``
     - out
     - 1
     - LVDS
     - 3
     - R32 (T31)
     - transmit frame lane
   * - ``tx_data_p``
     - out
     - 16
     - LVDS
     - 2 (lanes 0 and 1), 3
     - LVDS pin table
     - transmit data lanes 0 to 15, 600 Mb/s each
   * - ``osc_clk``
     - in
     - 1
     - LVCMOS33
     - 1
     - A18
     - 25 MHz board oscillator, on PCLKT1_0
   * - ``qspi_sck``
     - in
     - 1
     - LVCMOS33
     - 1
     - A19
     - QSPI clock, at most 12.5 MHz, mode 0
   * - ``qspi_cs_n``
     - in
     - 1
     - LVCMOS33
     - 1
     - B19
     - QSPI chip select, low for one access
   * - ``qspi_io``
     - inout
     - 4
     - LVCMOS33
     - 1
     - C19, D19, E19, F19 (IO0 to IO3)
     - QSPI data, ``qspi_io[3]`` carries the MSB of each nibble
   * - ``irq_n``
     - out
     - 1
     - LVCMOS33
     - 1
     - A20
     - interrupt, low while (INT_STATUS & INT_ENABLE) is not 0
   * - ``board_reset_n``
     - in
     - 1
     - LVCMOS33
     - 4
     - AM28
     - board reset, low resets every domain
   * - ``asic_reset_n``
     - in
     - 1
     - LVCMOS33
     - 4
     - AM29
     - ASIC reset monitor, low while the ASIC is in reset
   * - ``status``
     - out
     - 4
     - LVCMOS33
     - 4
     - AL28, AK28, AK32, AJ32 ([0] to [3])
     - [0] both PLLs locked, [1] link active, [2] core running (``core_clk``
       domain out of reset), [3] interrupt pending

The banks with LVDS pairs run at 2.5 V and the others at 3.3 V. The status
outputs are driven from ``reg_clk`` and are 0 while the register domain is in
reset.

No port accepts a transfer while the logic behind it is in reset. While the
receive domain is in reset, the receive pins are ignored. While the transmit
domain or the core is in reset, the transmit pins carry filler flits with a
bad CRC. While the register domain is in reset, ``qspi_io`` is released,
``irq_n`` is high and ``status`` is 0.

LVDS pins
---------

The pin of every LVDS port and its complement are given in the following
table, with the bank and the pair type of the I/O site.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 12 12

   * - Port
     - Pin
     - Complement
     - Bank
     - Pair
   * - ``rx_clk_p``
     - R7
     - T7
     - 6
     - C/D
   * - ``rx_frame_p``
     - R4
     - T5
     - 6
     - A/B
   * - ``rx_data_p[0]``
     - T4
     - U5
     - 6
     - C/D
   * - ``rx_data_p[1]``
     - U4
     - V4
     - 6
     - A/B
   * - ``rx_data_p[2]``
     - V6
     - V7
     - 6
     - C/D
   * - ``rx_data_p[3]``
     - P2
     - P3
     - 6
     - A/B
   * - ``rx_data_p[4]``
     - R3
     - T3
     - 6
     - C/D
   * - ``rx_data_p[5]``
     - N1
     - P1
     - 6
     - A/B
   * - ``rx_data_p[6]``
     - U2
     - U3
     - 6
     - C/D
   * - ``rx_data_p[7]``
     - R1
     - T2
     - 6
     - A/B
   * - ``rx_data_p[8]``
     - W3
     - Y3
     - 6
     - C/D
   * - ``rx_data_p[9]``
     - T1
     - U1
     - 6
     - A/B
   * - ``rx_data_p[10]``
     - V1
     - W1
     - 6
     - C/D
   * - ``rx_data_p[11]``
     - Y7
     - Y6
     - 6
     - A/B
   * - ``rx_data_p[12]``
     - Y5
     - W5
     - 6
     - C/D
   * - ``rx_data_p[13]``
     - Y4
     - W4
     - 6
     - A/B
   * - ``rx_data_p[14]``
     - AB7
     - AC6
     - 6
     - C/D
   * - ``rx_data_p[15]``
     - AB5
     - AB6
     - 6
     - A/B
   * - ``tx_clk_p``
     - T32
     - U32
     - 3
     - A/B
   * - ``tx_frame_p``
     - R32
     - T31
     - 3
     - A/B
   * - ``tx_data_p[0]``
     - N30
     - N29
     - 2
     - A/B
   * - ``tx_data_p[1]``
     - N27
     - N26
     - 2
     - A/B
   * - ``tx_data_p[2]``
     - P28
     - P29
     - 3
     - A/B
   * - ``tx_data_p[3]``
     - R27
     - T27
     - 3
     - A/B
   * - ``tx_data_p[4]``
     - R29
     - T28
     - 3
     - A/B
   * - ``tx_data_p[5]``
     - U29
     - V29
     - 3
     - A/B
   * - ``tx_data_p[6]``
     - P31
     - P30
     - 3
     - A/B
   * - ``tx_data_p[7]``
     - N32
     - P32
     - 3
     - A/B
   * - ``tx_data_p[8]``
     - Y26
     - Y27
     - 3
     - A/B
   * - ``tx_data_p[9]``
     - Y29
     - W29
     - 3
     - A/B
   * - ``tx_data_p[10]``
     - AB28
     - AB27
     - 3
     - A/B
   * - ``tx_data_p[11]``
     - AD27
     - AE27
     - 3
     - A/B
   * - ``tx_data_p[12]``
     - AB30
     - AB29
     - 3
     - A/B
   * - ``tx_data_p[13]``
     - W31
     - Y32
     - 3
     - A/B
   * - ``tx_data_p[14]``
     - AC30
     - AB31
     - 3
     - A/B
   * - ``tx_data_p[15]``
     - AB32
     - AC32
     - 3
     - A/B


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
     - 0 idle, 1 data, 2 reserved (control), 3 training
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
     - FPGA to ASIC: engine whose count is in credit_count. ASIC to FPGA: 0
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
payload and a good CRC. The filler flit is all zero with an inverted CRC, and
the far side drops it as a CRC error. The FPGA sends it only while its
transmit domain or its core is in reset and until the first flit after the
reset, because idle flits fill the link at all other times.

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
     - receive only, 1 matches any tag. 0 in headers
   * - handle
     - 38:19
     - 54:35
     - header: payload handle. Receive: buffer handle
   * - reserved
     - 18:0
     - 34:16
     - zero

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
earliest-arrived unexpected header of its engine that satisfies it.

Results
=======

A result is a data flit from the FPGA. Its payload is given in the following
table.

======================  ============  ==========================================
Field                   Payload bits  Content
======================  ============  ==========================================
code                    108:105       result code, below
engine                  104:103       engine 0 to 3
comm                    102:87        communicator
src                     86:71         source rank
tag                     70:40         tag
payload_handle          39:20         payload handle of the header
buffer_handle           19:0          buffer handle of the receive
======================  ============  ==========================================

The result codes are given in the following table. Every operation gets
exactly one result, and a drain also emits one result for each entry that it
removes.

.. list-table::
   :header-rows: 1
   :widths: 6 18 76

   * - Code
     - Name
     - Meaning and fields
   * - 0
     - HDR_MATCHED
     - header matched a posted receive: the header's comm, src and tag, its
       payload handle and the receive's buffer handle
   * - 1
     - RCV_MATCHED
     - receive matched an unexpected header: the header's comm, src and tag
       (actual source and tag), both handles
   * - 2
     - HDR_STORED
     - header stored as unexpected: header fields, payload handle, buffer
       handle 0
   * - 3
     - RCV_POSTED
     - receive posted: receive fields (src may be 0xFFFF), payload handle 0,
       buffer handle
   * - 4
     - HDR_RETURNED
     - header handed back unmatched (fallback or fenced): header fields and
       payload handle
   * - 5
     - RCV_RETURNED
     - receive handed back (fallback or fenced): receive fields and buffer
       handle
   * - 6
     - DRAIN_HDR
     - drained unexpected header, in arrival order
   * - 7
     - DRAIN_RCV
     - drained posted receive, in post order. The tag field is as stored, and
       any_tag is not carried
   * - 8
     - DRAIN_DONE
     - answer to DRAIN, after every drained entry
   * - 9
     - REARMED
     - answer to REARM
   * - 10
     - DRAIN_HDR_BAD
     - drained header whose entry had an uncorrectable error, fields unreliable
   * - 11
     - DRAIN_RCV_BAD
     - drained receive whose entry had an uncorrectable error, fields
       unreliable
   * - 12
     - CANCELLED
     - reserved
   * - 13
     - CANCEL_MISS
     - reserved
   * - 14
     - REJECTED
     - unknown or reserved opcode, REARM with a store not empty, or an
       operation whose queue word was uncorrectable. Fields echo the operation
       as read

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
together, in the DRAIN's place in operation order. Engines are independent,
and the interleaving of different engines' results on the link is free.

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
reset monitor is lost during them, the FPGA returns to step 1. Sequence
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
     - discarded
     - discarded
     - discarded
   * - TS2
     - back to TS1
     - ack kept, TS2 seen
     - go active at its ack
     - discarded

The FPGA applies L2 and L3 with the same counts. It also leaves TS1 on a good
TS2, which keeps the two sides from waiting in TS1 in turn. The reasons for
the counts are given in the specification (Link, Protocol rules).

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

A frame with another command, or one that ends before its last nibble, has
no effect. A reset frame carries the command byte 0x99 alone, and CS_N must
rise right after it. A frame with 0x99 followed by more nibbles has no effect.
The reset request is stretched to 16 ``reg_clk`` cycles, and the register
domain leaves reset 16 ``reg_clk`` cycles after the request ends, about
0.66 us after CS_N rises. A frame begun while ``reg_clk`` is in reset is
ignored until CS_N rises, and the first frame whose CS_N falls after the
release is served. The six dummy cycles (480 ns at 12.5 MHz) cover the
request and acknowledge through ``core_clk``, about 150 ns. An answer that
arrives after the first read nibble has been launched is dropped, and the
frame reads 0xFFFFFFFF.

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
design has not been routed with the flops in the I/O cells.

Registers
=========

Registers are 32 bits wide at 16-bit byte addresses, and the two low address
bits are ignored. Registers marked "reg" are held in ``reg_clk``. Registers
marked "core" (0x0030 to 0x0048 and 0x0100 to 0x01FF) are reached through a
request and acknowledge handshake with ``core_clk``, and counters are read as
a snapshot taken when the request arrives. Counters are 32 bits and wrap. A
read of an unmapped address returns 0, a write to it or to a read-only
register has no effect, and a write-only register reads 0.

The register map is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 18 7 7 58

   * - Address
     - Name
     - Access
     - Domain
     - Content
   * - 0x0000
     - ID
     - RO
     - reg
     - 0x4D50_4F31
   * - 0x0004
     - VERSION
     - RO
     - reg
     - 0x0001_0000
   * - 0x0008
     - SCRATCH
     - RW
     - reg
     - any value, reset 0
   * - 0x000C
     - ACCESS_STATUS
     - RO
     - reg
     - [0] last core access answered busy (core in reset), [1] last write
       dropped. Changed only by core-register accesses, and cleared by one
       that is served
   * - 0x0010
     - CONTROL
     - RW
     - reg
     - [0] soft core reset, [1] link retrain request, both self-clearing and
       read as 0. [12:8] DELAYF taps for every receive lane, zero-extended to
       the 7-bit tap input and applied at the next receive reset. Reset 0
   * - 0x0014
     - HEALTH
     - RO
     - reg
     - [0] PLL_CORE locked, [1] PLL_TX locked, [2] receive clock alive (low
       after 1.28 us without ``rx_clk``), [3] core in reset, [4] ASIC reset
       monitor asserted, [5] link active, [6] link fatal
   * - 0x0020
     - INT_STATUS
     - W1C
     - reg
     - [3:0] engine entered fallback, [7:4] engine fenced, [8] link retrained,
       [9] link fatal, [10] core reset done, [11] ECC error corrected (any
       store)
   * - 0x0024
     - INT_ENABLE
     - RW
     - reg
     - same bits as INT_STATUS, reset 0
   * - 0x0030
     - LINK_STATE
     - RO
     - core
     - [2:0] state (0 reset, 1 TS1, 2 TS2, 3 active, 4 fatal), [3] fatal
       because a replayed word was uncorrectable, [15:12] data
       lanes that lead the frame lane, [11:8] data lanes that lag it (each
       saturating at 15, taken while aligned), [25:16] next expected
       operation sequence number
   * - 0x0034
     - LINK_CRC_ERRORS
     - RO
     - core
     - flits received with a bad CRC
   * - 0x0038
     - LINK_NAKS
     - RO
     - core
     - NAK episodes (entries into the receive error state)
   * - 0x003C
     - LINK_REPLAYS
     - RO
     - core
     - rewinds of the result send pointer (nak and replay timer)
   * - 0x0040
     - LINK_RETRAINS
     - RO
     - core
     - training sequences started from the active state
   * - 0x0044
     - LINK_CREDIT_VIOL
     - RO
     - core
     - operations refused for a full queue
   * - 0x0048
     - LINK_ECC_CORR
     - RO
     - core
     - corrected single-bit errors in replayed words of the replay buffer

Each engine e has a block of registers at 0x0100 + 0x40 x e, given in the
following table as offsets into the block.

.. list-table::
   :header-rows: 1
   :widths: 10 18 7 7 58

   * - Offset
     - Name
     - Access
     - Domain
     - Content
   * - 0x00
     - ENG_MODE
     - RO
     - core
     - [1:0] mode (0 matching, 1 fallback, 2 fenced), [2] drain busy, [28:16]
       unexpected count
   * - 0x04
     - ENG_POSTED
     - RO
     - core
     - [10:0] posted count
   * - 0x08
     - ENG_OPS
     - RO
     - core
     - operations retired
   * - 0x0C
     - ENG_MATCHES
     - RO
     - core
     - HDR_MATCHED and RCV_MATCHED results
   * - 0x10
     - ENG_HDR_STORED
     - RO
     - core
     - HDR_STORED results
   * - 0x14
     - ENG_RCV_POSTED
     - RO
     - core
     - RCV_POSTED results
   * - 0x18
     - ENG_RETURNED
     - RO
     - core
     - HDR_RETURNED and RCV_RETURNED results
   * - 0x1C
     - ENG_DEPTH_MAX
     - RO
     - core
     - largest search depth (entries examined) since the last read, cleared
       by the read
   * - 0x20
     - ENG_ECC_CORR
     - RO
     - core
     - corrected single-bit errors
   * - 0x24
     - ENG_ECC_UNCORR
     - RO
     - core
     - uncorrectable errors
   * - 0x28
     - ENG_INJECT
     - WO
     - core
     - [3:0] store (0 none, 1 bucket bank, 2 posted lane, 3 handle, 4 queue,
       5 replay buffer), [4] flip two bits instead of one, [8] arm: corrupt
       the next word written to that store, [14:12] bit group (specification,
       ECC and scrub). Store 5 is shared and is armed from any engine's block

A core register access while ``core_clk`` is in reset is answered busy at
once. A read returns 0xFFFF_FFFF, a write is dropped, and ACCESS_STATUS
records it until the next core access.

``irq_n`` is low while (INT_STATUS & INT_ENABLE) is not 0, one ``reg_clk``
cycle after the change. A status bit is set by its event and cleared by
writing 1 to it. An event in the same cycle as the clearing write leaves the
bit set. INT_STATUS[11] is set by a corrected error in any engine's store or
in a replayed word.

The ``status`` pins are set as follows: [0] both PLL locks are held, [1] the
link is active, [2] the ``core_clk`` domain is out of reset, [3] ``irq_n`` is
low. They follow their sources through the ``reg_clk`` synchronizers.

Requests that meet
==================

The outcome wherever two requests can meet on one address or resource is
given in the following table. Where the order is free, every order gives one
of the outcomes listed, and the testbench accepts each of them.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Outcome
   * - Two receives of one engine want one header
     - The earlier receive in operation order takes it. The later receive
       takes the next oldest header that it satisfies, or is posted. The bucket
       side retires receives one at a time, and the later one never sees the
       taken header.
   * - Two headers of one engine want one receive
     - The earlier header in operation order takes it. Two headers in one
       posted sweep compare each row together, and the earlier one chooses
       first. A receive taken by an earlier sweep is skipped until it is
       removed, and a waiting header claims before any later search, so the
       later header never takes the taken receive.
   * - A claim on append and a later header's search
     - The posted side performs a header's search with its entry into the
       waiting list as one step, and an append's compare with the waiting list
       with its write as one step, and never interleaves them. If the search
       comes first, the header waits and the append claims the oldest waiting
       header that the receive satisfies. If the append comes first, the
       header finds the receive in the store unless an older waiting header
       claimed it. In both orders the receive goes to the earliest header
       after it that satisfies it.
   * - A walk and a relink on one entry
     - Cannot occur. Every insert, walk and removal in one engine's bucket
       store is made by the bucket side in operation order, one at a time.
       Engines have separate stores.
   * - A scrub write and a commit on one word
     - The commit wins. The scrubber writes a corrected word back only in a
       cycle with no other write to that port, and only if no write reached
       that word after its scrub read. Otherwise the corrected value is
       dropped and the word is scrubbed again on the next sweep.
   * - An insert into a full bank with reservations outstanding
     - A header's slot is reserved when the posted side visits it, against
       the bank's free slots less the slots already reserved. When that fails,
       the posted side waits until every earlier operation has retired, then
       searches the header again. A hit is matched. A miss with a free slot
       now is stored. Otherwise the header is handed back (HDR_RETURNED) and
       the engine enters fallback. No later operation has been visited.
   * - A register access and a reset
     - A ``core_clk`` reset aborts a core access in flight, which is answered
       busy. An access in the first cycle after the core reset ends is either
       answered busy (if the release has not yet crossed into ``reg_clk``,
       up to three ``reg_clk`` cycles) or served normally. ACCESS_STATUS tells
       which. A ``reg_clk`` reset abandons the frame under way. A register write
       not yet complete in its frame is not performed, and a core write already
       in the handshake is performed once or not at all (the order is free).
       The first frame whose CS_N falls after the release is served.
   * - A drain while operations are queued
     - DRAIN takes its place in operation order. Every earlier operation is
       matched, stored or handed back first. The drain results follow, then
       DRAIN_DONE. Later operations are then handled in the engine's mode
       against the empty stores, matched normally in matching mode and handed
       back in fallback or fenced mode.
   * - A REARM with a store not empty
     - REJECTED, and the mode is unchanged.
   * - An operation for a full queue
     - Not accepted. It is treated as lost. The FPGA sends NAK, the ASIC
       replays it, and LINK_CREDIT_VIOL counts it.
   * - Results of several engines for one flit slot
     - The order between engines is free. Each engine's own order is kept.
   * - An interrupt event and a clearing write on one bit
     - The bit stays set.
   * - A retrain request (CONTROL[1]) while the link is not active
     - No effect. Training continues from its state.
   * - A write of CONTROL[12:8] while the link is active
     - The value is held and used at the next receive reset. The lane delays
       do not change until then.
