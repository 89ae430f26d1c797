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
