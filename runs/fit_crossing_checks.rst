.. ============================================================================
.. fit_crossing_checks.rst : packed fit check and crossing rows
.. ============================================================================

==================================
Packed fit check and crossing rows
==================================

Two flow checks could pass a fault. ``make pack`` looked only for the word
"Packing" in nextpnr's log, and flow/check_synth.py compares LUT4 alone with
the device, so the carry and distributed-RAM cells were never judged. The
lane store build of commit c2ed988 passed both steps with 102,923 logic cells
(123%). flow/check_timing.py failed on a crossing number that no routed path
reached but let single rows of a reached crossing go unused, and three X5
rows named registers that ``core_regs`` loads from its ``core_clk`` copies
alone. In the synthesized netlist, three of the 24 ``core_clk`` copies of
the register request carried names made up by Yosys and four the name of an
RTL alias, so a routed run would have failed on three unlisted X5 crossings.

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
gives them. The walk found ``counters.req_sync[0]``, the 24 request copies
(14 of ``request_addr``, 9 of ``request_inject`` and ``request_write``) and
the X11 reset and retrain synchronizers. The rows ``hs_rdata[*]``,
``counters.depth_max*`` and ``eng_inject_*`` took none of them and were
removed. flow/check_timing.py now fails on every row that no routed path
reaches, and the self-test has a variant with such a row.

nextpnr names a net by the alphabetically first of its wire names, after
those with fewer ``$`` and fewer dots. No copy was merged with another flop,
but two kinds of alias won over the RTL names. synth_ecp5 maps each LUT
through a 4-bit internal input bus, which stays while one of its bits is the
best name of some net, and autoname then makes it public. So
``request_write`` was named
``counters.replay_bad_LUT4_B_Z_LUT4_D_Z_LUT4_Z_10_D[0]`` (lane store
``counters.inject_write_LUT4_Z_D[0]``) and ``request_addr[7:6]``
``counters.eng_inject_group_TRELLIS_FF_Q_DI_LUT4_Z_4_D[1]`` and ``[2]``.
The wire ``engine_reg`` of ``core_regs``, a plain slice of
``request_addr``, gave its name to ``request_addr[5:2]``. flow/synth.tcl now splits
the internal buses before autoname, so the pieces that only alias a named
net are removed, and drops the names of wires marked ``alias_only``, which
``core_regs`` sets on ``engine_index``, ``engine_reg`` and ``link_reg``.
The row ``counters.engine_*`` then took no copy and was removed. The logic
is unchanged.

flow/check_crossings_netlist.py is the walk, kept in the tree. ``make
synth`` runs it after flow/check_reset_copies.py. It takes the names as
nextpnr gives them, assigns every crossing into a flip-flop input to the
first row with the rule of flow/check_timing.py, and fails on an unlisted
crossing, an unreached row and a synchronizer fed by more than one
launching cell.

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

    make synth (serial store, commit 4d3a167)
    X5         reg_clk  core_clk  sync           1  counters.req_sync[*]
    X5         reg_clk  core_clk  held          24  counters.request_*

    check_crossings_netlist.py, serial netlist of commit e63c05b
    unlisted crossing reg_clk -> core_clk into
      counters.replay_bad_LUT4_B_Z_LUT4_D_Z_LUT4_Z_10_D[0]
      (counters.request_write_TRELLIS_FF_Q.DI)

Figures
=======

The results before and after the change are given in the following table.
The fit rows are ``make synth pack`` on the RTL of commit 68cb18d, and the
crossing rows are judged on seed 1 of the self-test design. The netlist rows
are flow/check_crossings_netlist.py with the crossing table of each side, on
the netlists of commit e63c05b (before) and 4d3a167 (after).

==========================================  ===========  ===========
Input                                       Before       After
==========================================  ===========  ===========
Serial store, 67,683 cells (80.9%)          pass         pass
Lane store, 95,544 cells (114.2%)           pass         fail
Self-test table with an unreached T1 row    pass         fail
Self-test, other 18 variants                as expected  as expected
Serial store netlist, unlisted X5 copies    3            0
Lane store netlist, unlisted X5 copies      3            0
Serial store, flip-flops named by autoname  5,233        149
Netlist, table without counters.request_*   no check     fail, 24
==========================================  ===========  ===========

``make synth pack`` of commit 4d3a167 gives the same cell counts as before
and 67,683 logic cells. nextpnr's own flip-flop output names, read by a
script, equal the check's names for all 45,223 and 51,095 flip-flops of the
two stores after import, and after packing for the 45,209 that stay in the
fabric of the serial store. The other 14 are the QSPI pin registers, which
packing moves into the I/O logic. The lane store was not compared after
packing. On the self-test design the check passes the good netlist and fails
the unsynchronized and the logic-fed synchronizer variants and the table
with the unreached row, as flow/check_timing.py does after routing.

Not checked
===========

The whole design was not placed and routed, so neither the new row rule nor
the new names have been applied to a routed run of it. The netlist check
takes flip-flop inputs alone. Crossings into RAM and IOLOGIC inputs are
judged only after routing. The RTL changes by the ``alias_only`` attribute
alone. ``make sim-units`` passed 6 testbenches, ``tb_qspi`` with
``core_regs`` among them, and failed none beyond the listed miss
``tb_bucket_lane``. ``make sim-engine``, ``make sim-top`` and ``make
netlist-smoke`` were not run on it.
