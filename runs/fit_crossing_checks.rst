.. ============================================================================
.. fit_crossing_checks.rst : packed fit check and unreached crossing rows
.. ============================================================================

============================================
Packed fit check and unreached crossing rows
============================================

Two flow checks could pass a fault. ``make pack`` looked only for the word
"Packing" in nextpnr's log, and flow/check_synth.py compares LUT4 alone with
the device, so the carry and distributed-RAM cells were never judged. The
lane store build of commit c2ed988 passed both steps with 102,923 logic cells
(123%). flow/check_timing.py failed on a crossing number that no routed path
reached but let single rows of a reached crossing go unused, and three X5
rows named registers that ``core_regs`` loads from its ``core_clk`` copies
alone.

Cause and fix
=============

nextpnr 0.11 prints a "Device utilisation" block after ``--pack-only`` with
the used and total count of each cell type. flow/check_pack.py reads the last
such block of pack.log and fails when a type exceeds its total, and when the
block, the TRELLIS_COMB line or the DP16KD line is missing or a line of the
block does not parse. ``make pack`` runs it after nextpnr.

The ``reg_clk`` to ``core_clk`` endpoints were found by walking both
synthesized netlists back from every flip-flop input through LUTs, carry
cells and distributed RAM, with the flip-flop output names that nextpnr
gives them after packing. The walk was a throwaway script and is not in the
tree. It found ``counters.req_sync[0]``, the 24 request copies (14 of
``request_addr``, 9 of ``request_inject`` and ``request_write``) and the X11
reset and retrain synchronizers. The rows ``hs_rdata[*]``,
``counters.depth_max*`` and ``eng_inject_*`` took none of them and were
removed. The row ``counters.engine_*`` takes the copies of
``request_addr[5:2]``, which nextpnr names by their alias
``counters.engine_reg``, and stays. flow/check_timing.py now fails on every
row that no routed path reaches, and the self-test has a variant with such
a row.

Report lines
============

::

    make pack BUCKET_STORE=1
    bel type            used  device    fill
    DP16KD               196     208   94.2%
    TRELLIS_COMB       95544   83640  114.2%
    check_pack: design does not fit the device (TRELLIS_COMB)

    make pnr-selftest
    PASS crossing_row_unreached (exit 1, expected fail)
    19 passed, 0 failed

Figures
=======

The results before and after the change are given in the following table.
The builds are ``make synth pack`` on the RTL of commit 68cb18d, and the
crossing rows are judged on seed 1 of the self-test design.

==========================================  ===========  ===========
Input                                       Before       After
==========================================  ===========  ===========
Serial store, 67,683 cells (80.9%)          pass         pass
Lane store, 95,544 cells (114.2%)           pass         fail
Self-test table with an unreached T1 row    pass         fail
Self-test, other 18 variants                as expected  as expected
==========================================  ===========  ===========

Not checked
===========

The whole design was not placed and routed, so the new row rule has not
been applied to a routed run of it. The netlist walk reaches every row of
flow/crossings.tsv with both stores. The same walk finds three request
copies whose output nets nextpnr names by Yosys's generated names
(``request_write`` and ``request_addr[7:6]``, such as
``counters.eng_inject_group_TRELLIS_FF_Q_DI_LUT4_Z_4_D[1]``). No row lists
them, so a routed run of this netlist would fail flow/check_timing.py on
three unlisted X5 crossings.
