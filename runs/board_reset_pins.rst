.. ============================================================================
.. board_reset_pins.rst : register pins through a board reset
.. ============================================================================

===================================
Register pins through a board reset
===================================

A board reset holds PLL_CORE in reset, so ``reg_clk`` stops while ``reg_rst``
is asserted. ``irq_n``, ``status`` and the release registers of ``qspi_io``
took ``reg_rst`` only at a ``reg_clk`` edge, so they kept their old values for
the whole board reset and until ``reg_clk`` ran again. A board controller that
waits for ``status`` to show the register domain out of reset saw the old,
non-zero value at once, and a read cut by the reset left ``qspi_io`` driven.
A lost PLL_CORE lock asserts ``reg_rst`` in the same way.

Cause and fix
=============

The flops that drive the register pins now take ``reg_rst`` asynchronously:
``irq_n`` is set and ``status`` cleared in ``reg_block``, and in
``qspi_slave`` the release registers are set and the output registers
cleared. The three registers of a QSPI I/O cell share one LSR, so the IO
sample flops take the same reset. Without it nextpnr stops with
"IOLOGIC 'g_pad[0].pad$IOL' has conflicting LSR signals". Packed, each
``qspi_io`` cell is IREG_OREG with SRMODE ASYNC, TSREG.REGSET SET, OUTREG
and FF REGSET RESET and LSR on ``reg_rst``.

The transmit pairs are driven by ODDRX2F gearboxes with RST on ``tx_rst``,
whose sources (power-on and a lost PLL_TX lock) also stop or disturb the
edge clocks. The interface document asks only that the pairs stop during a
transmit reset. A stopped edge clock stops them by itself, and while the
edge clock runs unlocked the gearboxes are held in reset, so these pins
need no change. No other flop drives a pin.

The top-level tests ``board_reset_irq`` (the failing case, with the receive
clock idle and INT_STATUS[10] enabled) and ``board_reset_qspi`` (a board
reset in the data phase of a read) were added. Each places the fall 1 ns
after a rising edge of ``osc_clk`` and checks the pins 41 ns, 100 ns and
2 us into the reset and at every change until the register domain leaves
it.

Results
=======

The tests gave the following lines on the RTL of commit 68cb18d.

.. code-block:: text

   41.0 ns into the board reset: irq_n 0, status 1101, qspi_io zzzz
   41.0 ns into the board reset: irq_n 1, status 0111, qspi_io 0000
   3321.6 ns into the board reset: irq_n 1, status 0000, qspi_io 0000

The results before and after the fix (commit b96acb9) are given in the
following table, passed and failed checks under Verilator and Icarus.

===================================  ===============  ===============
Run                                  68cb18d          b96acb9
===================================  ===============  ===============
``board_reset_irq``, Verilator       14, 5 failed     19, 0 failed
``board_reset_irq``, Icarus          14, 5 failed     19, 0 failed
``board_reset_qspi``, Verilator      17, 5 failed     22, 0 failed
``board_reset_qspi``, Icarus         17, 5 failed     22, 0 failed
``make sim-top`` (CI selection)      not run          130, 0 failed
``make synth pack``, logic cells     67,683 (80%)     67,740 (80%)
``make synth pack``, LUT4 and FF     55,083, 45,223   55,152, 45,223
===================================  ===============  ===============

The synthesis figures before the fix are those of commit b5ff0e4, whose RTL
is that of 68cb18d. Under Verilator an undriven net reads 0, so there the
tests read the buffer enables and Icarus reads the pins.

tests/cases/qspi_pins.v, synthesized with the new slave and placed and
routed on seed 1 (``nextpnr-ecp5``, router1, no floorplan), gives the same
pin figures as before: 1.337 ns from the pins to the first flops and 2.926
to 3.355 ns from the output and release registers to the pins. The routed
delays list 496 ``reg_clk`` hold paths without violation, among them the
LSR inputs of the four ``qspi_io`` cells (hold slack 1.091 to 1.198 ns), and
no crossing besides the six pin inputs of X12.
``reg_rst`` is launched by the last flop of the reset chain in ``reg_clk``,
so its new asynchronous loads are hold and setup paths of that clock, and
the assertion from ``osc_clk`` stays the X14 row of ``reg_rst``. No row of
flow/crossings.tsv was added.

Not checked
===========

The whole design was not placed and routed, so the routed delay from the
reset chain through the LSR inputs to the pads is not known. The route to
the LSR inputs is bounded only by the ``reg_clk`` setup check, one
``reg_clk`` period, and the path from LSR to the pad is not timed, so the
pins follow the domain reset later than the 40 ns of the interface
document by these two delays. The netlist smoke test was not run on the
changed RTL.

A lost PLL_CORE lock has no test in the list. It was run once under Icarus
from a scratch copy of the testbench, not part of the repository, which
calls the PLL model's ``disturb`` for 3 us in the data phase of a read. On
b96acb9 the pins were at their reset values 200 ns after the loss and held
until the register domain left reset. On 68cb18d they read ``status`` 0111
with ``qspi_io`` driven until ``reg_clk`` ran again 3.16 us after the loss.
On both, the transmit underrun check of the testbench also failed five
times while ``core_clk`` was stopped, and that was not followed further.

Lost PLL_CORE lock
==================

The transmit underrun check failed in the scratch run because it did not
allow for a stopped ``core_clk``. The PLL model stops ``core_clk`` and
``reg_clk`` and drops LOCK at once. The lock monitor asserts both resets
three ``osc_clk`` cycles later, from ``osc_clk`` and without a
``core_clk`` edge, and the read half of the transmit FIFO halts three
``tx_clk`` cycles after that. The flits already in the FIFO leave whole
before the hold, and the link's issue pipeline stops with ``core_clk``, so
the FIFO runs empty and the gearbox sends fillers, as the interface
document gives for an empty FIFO (Flits). No transmit-side
flop waits for a ``core_clk`` edge, so the RTL was not changed. The check
now passes an empty slot while ``core_clk`` has been quiet for two of its
periods, up to 152.1 ns after its last edge, and fails an empty slot after
that while the FIFO is still not held.

An instrumented scratch copy of the testbench gave the following events for
``pll_core_loss_qspi`` under Icarus, in ns after the last ``core_clk``
edge.

.. code-block:: text

   1.0    LOCK falls, write level 5, FIFO output valid
   41.8   last flit taken, FIFO output empty
   61.8   first of five empty slots, gearbox loads the filler
   120.0  core_locked falls, core_rst and reg_rst rise
   135.1  read half halted, FIFO held

The tests pll_core_loss (mid-traffic, lists filled, ``irq_n`` low) and
pll_core_loss_qspi (data phase of a read) gave these lines under Verilator
on commit 72c0839.

.. code-block:: text

   core domain out of reset 7968.7 ns, register domain 8102.0 ns after LOCK fell, 0 pin faults
   core read with CS_N low 1.0 ns after the register release, requested 520.1 ns after it: served
   transmit pins through the lost lock: 483 fillers, 80 TS1, 347 others with a good CRC, 0 malformed, 0 torn
   underrun check: 10919 flits, 0 underruns, 4 empty slots while core_clk was stopped

The results before and after are given in the following table, passed and
failed checks. The RTL is that of commit 47e2873 unless a row names
another. The planted faults were made in scratch copies of the RTL and run
under Icarus.

=============================================  ==================  ==================
Run                                            Old check           Testbench of
                                               (c10d1d9)           72c0839
=============================================  ==================  ==================
``pll_core_loss``, Verilator and Icarus        46, 4 failed        47, 0 failed
``pll_core_loss_qspi``, Verilator and Icarus   37, 5 failed        37, 0 failed
RTL of 68cb18d, ``pll_core_loss_qspi``         not run             33, 4 failed
``TX_FILL`` 6, ``smoke +ops=100``              not run             16, 1,302 failed
FIFO read half deaf to the write reset         not run             36, 477 failed
Filler with payload bit 0 set                  not run             34, 3 failed
QSPI CS_N synchronizer reset to selected       not run             45, 2 failed
=============================================  ==================  ==================

In the first two rows the old column ran the new tests, one check of the
first read short of their final form, with the underrun check of c10d1d9,
and every failure was an underrun. On 68cb18d ``status`` and
``qspi_io`` were not at reset 121 ns after LOCK fell. With the CS_N
synchronizer reset to selected the read whose CS_N falls 1 ns after the
register release is lost. reset_core, reset_tx, asic_reset,
board_reset_irq, board_reset_qspi and smoke passed under Verilator and
Icarus with the new check (205 passed, 0 failed each), and ``make
sim-top`` gave 130 passed, 0 failed on the testbench of 72c0839. With the
lane store (``BUCKET_STORE=1``) the two new tests passed under Icarus, 47
and 37 passed, 0 failed, and they were not run so under Verilator.

The core domain leaves reset 133 ns before the register domain, so no QSPI
frame can reach the first ``core_clk`` cycle after a lost lock, and the
first core access is the first frame after the register release. The PLL
model stops its outputs cleanly. A PLL that keeps ``core_clk`` running at
a wrong or irregular rate until LOCK falls is not modelled, and no test
runs a loss shorter than the PLL model's relock. The full top-level list
was not run.
