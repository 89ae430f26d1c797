.. ============================================================================
.. engine_ooc.rst : match engine timed alone at 120 MHz
.. ============================================================================

=================================
Match engine timed out of context
=================================

The engine (``engine`` with the serial bucket store, ``BUCKET_STORE`` 0) was
synthesised with ``synth_ecp5 -nowidelut`` and placed and routed alone with
``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120
--placer static`` on seeds 1 to 3 side by side (flow/ooc.sh, the ``engine``
entry of flow/run_ooc.sh), a third above the 90 MHz of ``core_clk``. The
routed delays were written as SDF (``OOC_SDF=1``) and every failing endpoint
was grouped by its source and sink register with flow/path_groups.py.

1. Cause
========

On commit aa72fe5 the worst path of seed 1 ran from the operation queue's
read register (``read_2_word``) through the SEC-DED corrector into the posted
side's fetch decision (``header_coming``, ``shift_allowed``) and on to the
enable of ``array_count``, 11.75 ns with 12 LUT4 cells (2.56 ns logic, 9.20 ns
routing). The corrector alone took seven of the twelve. Below it lay the
engine's own bucket-side decision. The head operation was read through the
fetched copy's asynchronous read at ``retire_ptr``, and the decision drove the
result queue's write data (131 endpoints), the fill and room counts through
their adders, and the enables of the 130 command registers. The worst paths of
seeds 2 and 3 ran inside ``bucket_unit``, from its state register through the
settle decision, ``cmd_ready`` and ``accept`` to ``oldest_stamp`` (13 and 14
LUT4 cells).

2. Fix
======

Four commits change ``engine.v`` only.

* a3ee0d4. The corrected queue word is registered (``read_3_*``) before either
  side takes it, which adds one ``core_clk`` cycle to every fetch. The fast
  path checks only the fence sources that can be set in an answer cycle, and
  the fill and result counts select between neighbours formed from the
  register.
* a745014. The head operation and the one behind it are held in registers
  that follow the fetched copy (``head_word``, ``second_word``), the copy's one
  read port gives the word two ahead, ``next_ptr`` is a register, and the
  fill and room flags are formed with the counts.
* 6ebc983. A bucket-side result is registered and written into the result
  queue in the cycle after its decision. A posted hit in the hit register is
  written in any cycle without such a pending write.
* a4fb305. The result body and the command fields are formed from the state
  and the operation, apart from the decision, which then drives only the
  result code, ``cmd_valid`` and the pending write. The result queue counts
  written entries, and the room checks ask for one entry more.

Each register copy is checked against what it replaces in simulation (the
count flags, the held words, the result body, the command fields and the
result queue fill), so any disagreement stops the engine testbench. Each
check was seen to fail once on a planted fault in a copy of the RTL, with its
own message: the held head word without its fill bypass (6ebc983), the result
count stepping by one where two results were added (6ebc983, a check that
a4fb305 replaced), the handles of an appended receive's result swapped and a
header sent as a match (a4fb305), each in ``gen_random`` (Icarus, 300
operations), and a room flag one entry off (a4fb305) in ``gen_drain`` with
90% result stall. The short suite stalls results 25% of the time and does not
reach that room flag, so four generators (drain, random, anyheavy,
postedovf, 400 operations) were also run with 90% result stall on a4fb305,
and all passed. The drain run is now part of the short suite
(``gen_drain_stall``).

3. Results
==========

The routed figures per seed are given in the following table.

=========  =======  =======  =======  ==========================================
Commit     Seed 1   Seed 2   Seed 3   Worst path
=========  =======  =======  =======  ==========================================
aa72fe5    85.08    88.41    84.75    queue word to posted fetch (seed 1), 12 LUT4
a3ee0d4    81.83    87.78    84.55    ``bucket_unit`` state to ``room_exact``, 13 LUT4
a745014    83.74    stopped  85.29    ``bucket_unit`` state to ``room_exact``, 13 LUT4
6ebc983    86.90    87.29    89.21    ``bucket_unit`` state to its own enables, 12 LUT4
a4fb305    95.92    88.18    87.89    ``bucket_unit`` state to ``ins_slot`` enable, 11 LUT4
=========  =======  =======  =======  ==========================================

Seed 2 of a745014 was stopped while routing, to free its core for the next
run. The worst engine paths outside ``posted_unit`` and ``bucket_unit`` on
each run are given in the following table, in ns from the SDF.

=========  ============================================  =====  ====
Commit     Worst engine path (seed)                      ns     LUT4
=========  ============================================  =====  ====
aa72fe5    ``read_2_word`` to ``array_count`` (1)        11.75  12
a745014    posted ``wait_count`` to ``res_used`` (1)     11.21  12
6ebc983    posted ``visit`` to ``cmd_op`` (3)            10.97  10
a4fb305    ``mode_q`` to posted ``fetched_0_ok`` (3)     10.30  10
=========  ============================================  =====  ====

The last engine path of a4fb305 runs mostly inside ``posted_unit``, which
``mode_q`` reaches at its first cell. On seed 1 the worst one that ends in
``engine.v`` is the retire decision into the fill flags (``retire_ptr`` to
``b_filled_2``, 10.18 ns, 9 LUT4). A few lines of the report of seed 1 on
6ebc983 and on a4fb305 (flow/path_groups.py, ps, endpoints, LUT4):

.. code-block:: text

   6ebc983: 29804 endpoints, 1230 over 8333 ps in 80 groups, worst 11507 ps
    10311   102       9  retire_ptr -> b_result_q.DI
    10300     4       9  retire_ptr -> cmd_op.LSR
    10160     8      11  retire_ptr -> u_posted.resv_posted.DI
    10158     1      12  g_serial.u_bucket.live -> u_posted.reserve_ok.DI

   a4fb305: 29715 endpoints, 891 over 8333 ps in 71 groups, worst 10425 ps
    10425     9      11  g_serial.u_bucket.state -> g_serial.u_bucket.ins_slot.CE
    10280     8      11  g_serial.u_bucket.state -> g_serial.u_bucket.g_lane[].u_window.g_slot[].slot_load.DI
    10179     2       9  retire_ptr -> b_filled_2.DI
    10154    72      10  g_serial.u_bucket.state -> g_serial.u_bucket.chain_count[].M

The number of failing endpoints fell from 1,708 (a745014, seed 1) to 891
(a4fb305, seed 1).

4. What remains
===============

The engine alone does not reach 120 MHz. Its worst paths now lie inside
``bucket_unit``: from the state register through ``deciding``, ``d_final``,
``cmd_ready`` and ``accept`` to ``ins_slot``, the window loads, the bank
counters, ``room_exact``, ``oldest_stamp`` and the state enables, 10 to 12
LUT4 cells and up to 11.4 ns (K46). ``accept`` fans out to the command
registers of the unit, and the decision that forms ``cmd_ready`` is itself
about six cells deep. These paths cannot be shortened from ``engine.v``, and
``bucket_unit`` was left unchanged here. The engine's ``mode_q`` and
``posted_init`` enter ``posted_unit`` at its first cells and their paths run
inside it (up to 10.30 ns). The stamp room of the bucket unit (its room
subtraction) reaches the registered reservation check ``reserve_ok`` of the
posted side in 12 LUT4 cells (9.05 to 9.81 ns on a4fb305). Registering
``stamp_room`` or ``bank_free`` in the engine would let a reservation see a
count one cycle old, which the two-cycle release of the posted reservations
does not allow for, so this path was left as well.

5. Cost
=======

The added queue register delays every operation by one ``core_clk`` cycle,
and a bucket-side result leaves one cycle after its decision. The engine rate
cases of ``tb/run_engine_tests.sh short`` change by at most 0.02 cycles per
operation against aa72fe5 (for example 10.03 to 10.04 at the first entry,
4.12 to 4.14 for the header burst, 26.03 to 26.04 at the eighth entry). The
engine suite passes on a4fb305 with only the listed misses (103 runs), and so
does the top-level CI selection (89 checks). The top-level ``latency`` and
``latency_pair`` tests pass on 6ebc983 and on a4fb305 with the same figures,
a worst single hit of 562.7 ns (546.0 on aa72fe5) and a worst pair of
587.0 ns (570.2), because the result usually misses one flit slot of
16.7 ns.

6. Not run
==========

The whole design was not placed and routed with this engine. The short
suite passes as a whole with ``gen_drain_stall`` on b1a1803 (104 runs, only
the listed misses). The lane store (``BUCKET_STORE`` 1) was neither
tested nor timed. The full top-level list was not run, only its CI selection
and the two latency tests. The netlist smoke test and coverage were not run.

7. Bucket unit, sweep compare and counter steps
===============================================

The bucket sweep was added to ``bucket_unit`` after a4fb305. On e219c46
the worst path of seed 1 ran from the state register through the settle
decision into the write ports of the bank and handle RAMs, and from them
through the sweep's stale-read compare (``scrub2_new``) into
``scrub3_hit``, 12.19 ns with 12 LUT4 cells (2.56 ns logic, 9.63 ns
routing). The write-back decision ``scrub_write`` also waits for the
operation's own writes, so the decision crossed the write address
multiplexer twice. The worst path of seed 3 ran from the state register
through the settle decision into the step operand of the free and chain
count adders, and on through the free count to the state enable of
``ST_INS1``, 11.27 ns with 11 LUT4 cells.

Commit f0ab945 changes ``bucket_unit.v`` only.

* Each write is compared with the pending sweep reads one cycle after its
  issue, from the bank's stage register (``stage_lane``, ``stage_addr``)
  and a registered copy of the handle write (``handle_last``,
  ``handle_last_addr``). The write of the cycle before the write-back is
  compared in the write-back cycle, from registers only. The sweep covers
  the same writes as before and its latency is unchanged.
* The free and chain counts form both their steps (plus and minus one)
  ahead of the decision, which then selects one.

In simulation the registered compare is checked against a shadow of the
issue-cycle compare on every sweep read, so any disagreement stops the
testbench. The check was seen to fail once in ``tb_bucket_unit`` on a copy
of the RTL whose second stage compared the first stage's index. No cycle
is added, and the 20 rate segments of the short suite are identical to those
of aa3dece (the serial store of main) in operations and cycles.

The routed figures of seeds 1 and 3 are given in the following table.

=========  =======  =======  ========================================================================================
Commit     Seed 1   Seed 3   Worst path (seed 1 / seed 3)
=========  =======  =======  ========================================================================================
e219c46    82.04    88.76    state to ``scrub3_hit``, 12 LUT4 / state to state enable, 11 LUT4
f0ab945    90.83    95.08    ``read_q`` to ``answer_status``, 12 LUT4 / state to ``ins_slot`` enable, 11 LUT4
=========  =======  =======  ========================================================================================

The new worst path of seed 1 runs from the bank's read register through
the SEC-DED decoder (``read_double``) into the answer status, 11.01 ns.
The state paths through the decision into ``ins_slot``, ``free_count`` and
the state enables follow at 10.3 to 11.0 ns. The first groups of seed 1
from flow/path_groups.py (ps, endpoints, LUT4):

.. code-block:: text

   f0ab945: 29662 endpoints, 1036 over 8333 ps in 72 groups, worst 11010 ps
    11010     2      12  g_serial.u_bucket.read_q -> g_serial.u_bucket.answer_status.DI
    10972     9      11  g_serial.u_bucket.state -> g_serial.u_bucket.ins_slot.CE
    10865    11      11  g_serial.u_bucket.bucket_q -> g_serial.u_bucket.u_handle.g_old.mem.DI
    10778    72      10  g_serial.u_bucket.state -> g_serial.u_bucket.free_count[].M
    10234     1      12  g_serial.u_bucket.live -> u_posted.reserve_ok.DI

On seed 3 the worst path runs from the state register through the
decision and the free count of the insert's bank into the enable of
``ins_slot``, 10.52 ns with 11 LUT4, and 752 endpoints fail in 56 groups.
No sweep group remains above 9.1 ns on seed 1. The stamp room into ``reserve_ok`` is
unchanged (10.23 ns, 12 LUT4) and was not worked on, because the posted
side's reservation check is outside this unit.

Lint, ``tb_bucket_unit``, the short engine suite (111 runs, only the listed
misses) and the top-level CI selection (89 passed) pass on f0ab945. Seed 2,
the lane store, the whole design, the full top-level list, the netlist
smoke test and coverage were not run. The routed delays of e219c46 were
not written as SDF, so its groups were not listed.
