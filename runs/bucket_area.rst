.. ============================================================================
.. bucket_area.rst : serial bucket store and engine made smaller
.. ============================================================================

===========================================
Serial bucket store and engine made smaller
===========================================

At commit b4c975a (the RTL of f0ab945 for the serial store) the whole design
packed into 78,836 logic cells (94% of TRELLIS_COMB) and did not route, and
about 80% is the most that has routed (runs/full_pnr_fill93.rst,
runs/full_pnr_routing.rst). There 72% of the routing overuse lay on the
bucket stores' nets, among them the lane words into the central read logic.
``make unit-costs`` gave ``bucket_unit`` 7,072 LUT4 an engine and the
engine's own logic about 1,620. The aim was at least 1,200 logic cells less
per engine with every result unchanged and the engine alone no slower.

1. Where the cells went
=======================

``bucket_unit`` was synthesised flattened (flow/synth.tcl) and packed alone
out of context: 7,321 logic cells, 6,357 LUT4, 330 CCU2C, 29
TRELLIS_DPR16X4 and 5,423 FF. Parts were cut out of a scratch copy, one at
a time, with the saving given in the following table.

=====================================================  ==========
Part cut out                                           Cells
=====================================================  ==========
eight-way select of the 108-bit lane words             624
SEC-DED decoder of the shared read register            284
bucket sweep (scrub)                                   282
select of the window load entry (four sources)         220
select of the tail image write data                    117
handle word decoder                                    87
compare of the refill word with the next key           44
=====================================================  ==========

The engine's own logic, synthesised with ``bucket_unit`` and
``posted_unit`` as black boxes, took 1,511 LUT4 and 50 TRELLIS_DPR16X4.
The result body took 327 LUT4, the result write select 127, the queue
decoder 218, its encoder 117 and the command field select 90. The fetched
copy of the queue words and its read of the third word took 261 LUT4 and 23
TRELLIS_DPR16X4.

2. Changes
==========

* 07e3f59. The window refill is loaded from the corrected word, so a refill
  with an error needs no second load, and the insert's key and the
  corrected word pass one shared select for both the window entry and the
  tail image. Every window load restarts the settle count, so the compare
  of the refill word with the next key is gone. A one-entry window takes
  its newest stamp from its entry. A command is no longer taken in the
  decision cycle of a window removal. Checked in simulation: a window load
  in ST_INS2 that is not the insert's stops the testbench.
* 5da08d5. The free and chain counts of the bank being changed are read
  from an 8 x 20 distributed RAM copy instead of two eight-way selects of
  the registers, which still feed the lanes and the posted side. The engine
  forms the result body as an AND-OR per field. Checked in simulation: the
  copy is compared with the registers in every cycle.
* e9eb1d9. The fetch limit keeps at most two operations fetched, so the
  engine holds the head and the second operation in registers and keeps no
  fetched copy. The copy remains as a simulation model for the held-word
  check, which also stops on a third fetched operation.
* a2d304c. The shared read register takes an OR of the eight bank outputs.
  Every word that it takes is a forced read, and in that cycle the outputs
  of the other banks are cleared through their block RAM output reset
  (``serial_bank``, RESETMODE SYNC, no LUT). The refill word became a forced
  read in the cycle after the decision (Head windows in the specification).
  Checked in simulation: a walk on a cleared output, two forced reads in
  one cycle.
* d985ae5. The clears follow the state and lane registers alone. On
  a2d304c they were formed from the forced-read decision, and that path
  into the output resets was the worst of seed 1 (11.35 ns, 11 LUT4). A
  check stops on a forced read of a cleared bank.

82c6b58 moves one declaration ahead of its use for Icarus and changes no
logic. At the port of ``bucket_unit`` a command that follows a window
removal is now taken four cycles after the decision at the earliest
instead of in the decision cycle. The bucket side sends it in the answer
cycle, three cycles after the decision, so no engine cycle changes.

Each new simulation check was seen to fail once on a planted fault in a
copy of the RTL, in ``tb_bucket_unit``: a chain count step added to the
copy's write data, the insert's window load planned one state early, a
sweep read allowed beside the refill read, the barrier exception of the
clears removed, and the clear of the removal states kept on the wrong
bank. Each stopped with its own message. The engine's check of the held
words stopped on a fetch limit raised by one (``gen_random`` under Icarus,
300 operations).

3. Results
==========

The whole design (``make synth pack`` in the worktree, not a clean clone)
is given in the following table.

=========  ============  ======  =====  =====  ======  =======================
Commit     TRELLIS_COMB  LUT4    CCU2C  DPR    FF      Note
=========  ============  ======  =====  =====  ======  =======================
b4c975a    78,836 (94%)  61,274  3,728  1,280  44,591  before
5da08d5    77,478 (92%)  59,794  3,729  1,300  44,583
a2d304c    75,017 (89%)  57,895  3,724  1,208  44,687
d985ae5    74,982 (89%)  57,870  3,721  1,208  44,687  after
=========  ============  ======  =====  =====  ======  =======================

The design is 3,854 logic cells smaller, about 964 an engine.
``bucket_unit`` packed alone took 7,321, 7,066, 6,957 and 6,786 logic cells
at b4c975a, 07e3f59, 5da08d5 and a2d304c. The engine's own logic, with its
sub-units as black boxes, fell to 1,173 LUT4 and 27 TRELLIS_DPR16X4 at
e9eb1d9.

``make unit-costs`` (hierarchical synthesis) gives the figures per engine in
the following table, in LUT4 unless named.

======================================  =======  =======
Unit, per engine                        b4c975a  d985ae5
======================================  =======  =======
``bucket_unit``                         7,072    6,160
``bucket_unit`` flip-flops              5,834    5,639
``bucket_unit`` TRELLIS_DPR16X4         29       34
``serial_lane`` x8                      1,936    1,856
``bucket_window`` x8                    992      744
``bucket_tree``                         375      375
``engine`` own logic                    1,621    1,299
``engine`` own TRELLIS_DPR16X4          50       27
======================================  =======  =======

``bucket_unit`` and ``engine`` together take 1,234 LUT4 less an engine in
this synthesis, and 964 logic cells less in the flattened and packed
design, where the unchanged netlist had already shared part of the cut
logic.

The engine alone at 120 MHz (flow/ooc.sh ``engine``, seeds side by side,
routed delays grouped by flow/path_groups.py) is given in the following
table in MHz.

=========  =======  =======  =======  ====================================================
Commit     Seed 1   Seed 2   Seed 3   Worst path (seed 1)
=========  =======  =======  =======  ====================================================
f0ab945    90.83    88.94    95.08    ``read_q`` to ``answer_status``, 11.01 ns, 12 LUT4
a2d304c    88.07    89.05    86.07    ``state`` into the bank output resets, 11.35 ns, 11 LUT4
d985ae5    89.29    91.65    94.31    ``state`` to ``state``, 11.20 ns, 11 LUT4
=========  =======  =======  =======  ====================================================

The first groups of seed 1 on d985ae5 (ps, endpoints, LUT4):

.. code-block:: text

   d985ae5: 29308 endpoints, 856 over 8333 ps in 46 groups, worst 11199 ps
    11199     9      11  g_serial.u_bucket.state -> g_serial.u_bucket.state.DI
    10764     9       9  g_serial.u_bucket.state -> g_serial.u_bucket.ins_slot.CE
    10684     9      11  g_serial.u_bucket.state -> g_serial.u_bucket.u_handle.g_old.mem.DI
    10546    28      12  g_serial.u_bucket.state -> g_serial.u_bucket.oldest_stamp.DI

Against f0ab945 seed 1 is 1.54 MHz lower, seed 2 2.71 MHz higher and seed
3 0.77 MHz lower, a mean of 91.75 MHz against 91.62. The path from the read
register through the decoder into the answer status falls from 11.01 ns to
9.16 ns on seed 1. The worst paths are the store's decision paths that K46
names, and on seed 1 the decision reads the bank counts through the new
distributed RAM copy. Seed 2 of f0ab945 was placed for this record on the
RTL of b4c975a, whose engine sources are those of f0ab945 for the serial
store.

The short engine suite (``JOBS=3 tb/run_engine_tests.sh short``) gives 111
passed, 0 failed with the listed misses only on 82c6b58, a2d304c and
d985ae5. On 07e3f59 its Icarus build failed (104 passed, 8 failed: the
build and its seven Icarus runs), because a wire was used ahead of its
declaration, which 82c6b58 fixes. Every
rate segment of the 13 rate cases, sweep reads included, and the
operations, results and cycles of every Verilator run are the same on
d985ae5 as in the same suite on b4c975a (111 passed, 0 failed). The
top-level CI selection (``tb/run_top_tests.sh ci``) gives 89 passed, 0
failed on a2d304c and on d985ae5. Lint passes on d985ae5 with either store,
and the unit testbenches pass there (6 passed, ``tb_bucket_lane`` a listed
miss, K42).

4. What remains
===============

The cut is about 964 logic cells an engine in the packed design, short of
the 1,200 aimed at, although the hierarchical figure is 1,234 LUT4. The
largest items left are the lanes' own syndrome checks (eight times about
117 LUT4), the eight window and eight lane key compares (about 45 LUT4
each), the OR of the lane words (about 330), the decoder and the sweep. The
lane words still reach the central logic, 864 wires an engine, so the wire
count between the lanes and the central logic is not lower, only the logic
behind it.

5. Not run
==========

The short engine suite with the lane store (``BUCKET_STORE=1``), which
takes the changed ``engine.v``, gives 112 passed, 0 failed with the listed
misses of tests/known_misses_lanes.tsv on the RTL of d985ae5. The whole
design was not placed or routed, so the routing congestion was not
measured again. The full top-level list, coverage, the netlist smoke test
and the four-state run were not run.
