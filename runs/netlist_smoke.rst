.. ============================================================================
.. netlist_smoke.rst : top-level smoke test on the synthesized netlist
.. ============================================================================

=====================================
Smoke test on the synthesized netlist
=====================================

The flattened netlist that ``make synth`` writes (``mpo_top_netlist.v``) was
built with ``tb/run_netlist_smoke.sh`` under Verilator, with the installed
Yosys ECP5 cell models, the I/O and clock primitive models of tb/prim and the
DP16KD and MULT18X18D models that the script writes. The testbench is the
bit-level top-level testbench with its ``smoke`` test and 200 operations.

An earlier attempt was stopped after 29 minutes of compiling. The builds
below were left to finish, took 25 and 29 minutes, and both passed.

The results are given in the following table.

=======  ================  ===========  =========  ===================
Commit   Synthesis key     Build (s)    Run (s)    Result
=======  ================  ===========  =========  ===================
0b55785  972a9c1b19616503  1,471        28         16 passed, 0 failed
d652f9a  f75b8568c37cdd28  1,715        38         16 passed, 0 failed
8120ec0  6ab9f0944016bfd6  1,589        72         16 passed, 0 failed
1e50cb3  b6476977c2779c62  1,691        25         16 passed, 0 failed
=======  ================  ===========  =========  ===================

The 8120ec0 netlist is the one-entry bucket window design (RTL of commit
0d41d17). The 1e50cb3 netlist adds the registered lane summary, the
pipelined framer, the restructured dual-clock FIFO, training rules L2 and
L3, error injection into every store and the shared posted sweep; its RTL
is that of every later commit in this record. Both were built and run while
four place-and-route runs and several simulations shared the machine, so
their times are not comparable with the rows above.

The build time is mostly
Verilator's own conversion and the C++ compile at -O1, as its report shows:

::

   Verilator: Walltime 1711.190 s (elab=45.683, cvt=853.847, bld=763.898);
   cpu 982.319 s on 15 threads; allocated 5215.156 MB

The smoke log of the d652f9a netlist ends with the same link figures as the
RTL run of the same test:

::

   ops 200, results 200, ASIC: 0 retrains, 0 rewinds, 8 CRC errors seen, 1 torn flits, 0 NAK flits
   16 passed, 0 failed

The smoke test is not part of CI because of its build time. No Icarus run of
the netlist was made. The netlist is the one before place and route, so it
carries no routed delays.
