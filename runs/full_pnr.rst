.. ============================================================================
.. full_pnr.rst : first place and route of the whole design
.. ============================================================================

=====================================
Whole design on the device, first run
=====================================

The whole design at commit e03a130 (four full-size engines, the link, the
register bus and the real pinout) was synthesised with ``make synth``
(15 min 3 s) and placed with ``flow/pnr.sh`` (nextpnr-ecp5 --placer static,
seed 1). Placement took about 38 minutes on a machine shared with other
runs. Routing with the default router1 was still running when this record
was written, and a second run of the same seed with ``--router router2`` was
started to see whether it routes sooner. Neither had finished, so the
figures below are nextpnr's estimates after placement, not routed figures.
Seeds 2 to 4 were stopped to leave the machine to seed 1.

Utilisation
===========

The device use after packing is given in the following table.

============  ======  ======  ====
Resource      Used    Device  Fill
============  ======  ======  ====
TRELLIS_COMB  70,908  83,640  84%
TRELLIS_FF    47,120  83,640  56%
DP16KD        184     208     88%
EHXPLLL       2       4       50%
TRELLIS_IO    50      365     13%
============  ======  ======  ====

Clocks after placement
======================

The estimated maximum frequency of each clock after placement is given in
the following table.

========  ======  ==============  =======
Clock     Target  Estimate (MHz)  Verdict
========  ======  ==============  =======
core_clk  90      43.57           fail
rx_clk    150     74.53           fail
tx_clk    150     173.46          pass
reg_clk   50      156.23          pass
osc_clk   25      93.28           pass
========  ======  ==============  =======

The placement-stage report lists these crossings between clocks:

::

   core_clk -> reg_clk  5.78 ns     osc_clk -> core_clk  7.68 ns
   core_clk -> rx_clk   2.10 ns     osc_clk -> reg_clk   7.43 ns
   core_clk -> tx_clk   7.77 ns     osc_clk -> rx_clk    4.15 ns
   reg_clk -> core_clk  7.30 ns     osc_clk -> tx_clk    3.65 ns
   reg_clk -> rx_clk    1.39 ns     rx_clk -> core_clk  23.60 ns
   rx_clk -> reg_clk    0.89 ns     tx_clk -> core_clk   1.14 ns

Causes
======

The engines at this commit are the ones of engine_rework.rst before their
timing passes: the bucket store alone routed at 85 MHz and the sequencer
alone at 65 MHz, against the 120 MHz that leaves a third for the device.
The later commits (7765957, 91e5eb1, adb9c66) raise the units alone to
101 MHz (bucket store), 100 MHz (sequencer and posted store) and 204 MHz
(receive PHY), which is still short of closing core_clk at 90 MHz on the
full device. The rx_clk to core_clk crossing of 23.60 ns is the receive
FIFO's distributed RAM read feeding the CRC check without a register, and
it exceeds both the 6.67 ns bound of flow/check_timing.py and the two
core_clk cycles that the Gray-pointer synchronizer gives the data. A
register at the FIFO output in core_clk is the fix.

Routing
=======

The routing progress at the last look before this record was committed is
given below: router1 after 3,104 s of routing with 176,470 of 322,991 arcs
still queued, and router2 after nine iterations with about 70,000 overused
wires and no clear downward trend.

::

   router1: 322000 |    72288     249496 |  288   711 |    176470|      17.66    3103.73|
   router2: iter=9 wires=1618984 overused=70478 overuse=72737 archfail=NA

Not checked
===========

No routed timing, hold figure or bitstream exists for the whole design yet,
and the four-seed check (make seeds) has not been run. The routing attempts
that followed are in full_pnr_routing.rst, with the placement picture.
