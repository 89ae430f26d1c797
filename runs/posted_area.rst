==========================================================================
Posted store smaller and at 120 MHz alone
==========================================================================

At commit aa72fe5 the whole design packed into 77,878 logic cells (93%) and
did not route (runs/full_pnr_fill93.rst). ``make unit-costs`` gave
``posted_unit`` 28,240 LUT4 for the four engines, 7,060 an engine against the
requirements' 2,500 for the posted store and search, of which its 24 key
compares (``posted_key_match``) took 1,224. Placed alone at 120 MHz the unit
missed on every seed.

Cause and fix, area
===================

Flattened and packed alone, ``posted_unit`` took 8,965 logic cells an
engine. Cutting parts out of a copy showed where they went: the 84-bit
one-hot select of the drain word over the eight window slots about 430 LUT4,
the scrub write-back path into the lane write data about 410, the append
word about 430, the conversion of a shifted row about 370, the claim scan
with its banks about 1,900 logic cells. Three changes were kept.

* The hit handle and the drain word had separate one-hot selects over the
  window slots, although a hit is taken only in a search and a drain only
  in idle. One selection now serves both, and the slot removal too
  (commit b4bd801).
* The window slots held whole entries in flip-flops for that select. Only
  the 64 compared bits stay in flip-flops now. Whole entries are written
  into an 8 x 84 distributed RAM at the slot that a load takes and are read
  at the encoded selection, so the wide select is the RAM's own read mux
  (commit ed1fb9a).
* The two fetched operations sat in two 4 x 89 distributed RAMs, one per
  read port. At most two operations are held, so two registers chosen by
  the parity of the queue index replace them (commit 9e218a4). A
  simulation check stops on a take over a held operation.

Cause and fix, timing
=====================

Placed alone (flow/ooc.sh, as flow/run_ooc.sh runs it, seeds 1 to 3 side by
side), the RTL of commit aa72fe5 reached 114.34, 108.65 and 109.10 MHz. The
worst path of seed 2 ran from the check stage's single-error flags through
the scrub write-back decision and the scrub read to the lane read address,
eight LUT levels with 78% routing::

    Info:   clk-to-q  0.40  0.40 Source b_single_TRELLIS_FF_Q_2.Q
    Info:      logic  0.18  4.36 Source scrub_read_LUT4_Z.F
    Info:      logic  0.18  7.09 Source g_lane[0].u_lane.raddr_LUT4_Z_6.F
    Info:    routing  1.94  9.03 Net read_row[2] (71,47) -> (75,70)
    Info:      setup  0.17  9.20 Source g_lane[0].u_lane.g_free.mem.0.0.ADB7
    Info: 2.01 ns logic, 7.20 ns routing
    ERROR: Max frequency for clock 'clk': 108.65 MHz (FAIL at 120.00 MHz)

Seed 1 ran from the raw lane word through the check tree and the syndrome
decode into the double-error flag, also eight levels. Each fix was placed
again on the three seeds, and each run showed the next path, as the
following table gives. The rows between the first and the last are
uncommitted states of the RTL, each holding the changes above it, and from
the fourth row on also the fetch registers of commit 9e218a4.

==================================================  =================  ===============================
Change, cumulative                                  Seeds 1, 2, 3      Worst path left
==================================================  =================  ===============================
none (commit aa72fe5)                               114.34, 108.65,    scrub decision into the read
                                                    109.10             address; check tree into the
                                                                       double flag
read address takes the scrub row on ``scrub_go``,   116.92, 110.68,    check tree and parity decode
double flag from the registered single and nonzero  126.01             into the one-hot decode
flags
parity gating of the decode moved into the          122.06, 116.37,    syndrome as a chain of six
correction, scrub write-back dropped while an       120.02             LUTs; scrub decision into the
operation is fetched                                                   read enable
syndrome as a kept tree of three levels, scrub      115.05, 117.81,    waiting list pop through the
write-back made a cycle later from registers        118.93             head add and the meta read
waiting list banks read at rows registered from     125.85, 114.55,    bank room select and compare;
the head                                            119.03             search decision into the key
window key chosen after the operation copies        109.75, 118.46,    the choice before the eight
                                                    109.89             window compares, reverted
every bank's room compared, one result picked       127.39, 120.69,    met
(commit cf51e11)                                    125.14
==================================================  =================  ===============================

The kept changes are these.

* The lane read address takes the scrub row whenever ``scrub_go`` is set in
  idle, without the write-back decision: no other idle read is made beside
  ``scrub_go``, and a write-back cycle reads nothing. A simulation check
  stops on any idle read beside a scrub read or write-back.
* The one-hot syndrome decode is registered without the parity gating, and
  the check stage applies the parity in the correction LUT. The
  double-error flag is formed there from the single flag and the decode.
* Each syndrome bit is a tree of kept four-input nodes over the data bits
  that it covers, three levels, as the parity already was. The mapper had
  made it a chain of six.
* A scrub write-back is decided in the check stage and written a cycle
  later from registers (432 flip-flops of data, of which 368 are not
  constant). It is decided only while P stays idle into the write cycle:
  idle, no operation fetched, no append or drain asked. The write cycle
  reads nothing and starts no search. Otherwise the write-back is dropped
  without a count and the row is swept again, as before when P left idle.
* The eight meta banks of the waiting list read at rows registered from the
  head (each bank its first entry at or after it), and the list's nonzero
  and one-entry flags are registered, so a pop only moves the bank select.
* The reservation check compares every bank's free count with its
  reservations and picks one result by the bank being finished, instead of
  selecting both counts first.

Moving the window key choice behind the operation copies took the search
decision off the 63 key flip-flops but put the choice in front of the eight
window compares, which made seeds 1 and 3 worse, so it was reverted.

The worst routed paths of the kept RTL, seeds 1 and 2, run from the single
flag of the check stage through the correction and the first key's compare
to the lane choice register of the compare stage, seven LUT levels::

    Info:   clk-to-q  0.40  0.40 Source b_single_TRELLIS_FF_Q.Q
    Info:      logic  0.18  2.64 Source g_cmp[0].u_match_1.src_entry_LUT4_Z_10.F
    Info:      logic  0.18  6.95 Source g_cmp[0].u_match_1.match_LUT4_Z.F
    Info:      setup  0.29  8.29 Source c_lane_1_TRELLIS_FF_Q_1.LSR
    Info: 1.94 ns logic, 6.34 ns routing
    Info: Max frequency for clock 'clk': 120.69 MHz (PASS at 120.00 MHz)

Seed 3 is limited by the idle decisions (operation ready, shift allowed)
into the array head enable, also seven LUT levels (7.99 ns).

Results
=======

The unit's cost at each commit is given in the following table, one engine,
from flow/synth.tcl on ``posted_unit`` and its three common modules,
followed by ``nextpnr-ecp5 --pack-only --out-of-context``. The LUT4 figures
differ from those of flow/ooc.sh, which reads every engine source, by about
ten.

=========================================  =======  =====  =====  ========  ===========
RTL                                        LUT4     CCU2C  FF     DPR16X4   Logic cells
=========================================  =======  =====  =====  ========  ===========
aa72fe5                                    6,569    315    3,199  246       8,965
b4bd801, one window selection              6,438    315    3,199  246       8,834
ed1fb9a, window entries in RAM             6,021    315    3,039  267       8,543
9e218a4, fetched operations in registers   6,185    315    3,213  221       8,431
cf51e11, timing changes                    6,285    350    3,532  221       8,629
=========================================  =======  =====  =====  ========  ===========

The timing changes cost 198 logic cells an engine: the kept syndrome trees
about 90, the per-bank room compares about 70 (35 CCU2C) and the waiting
list rows the rest. The whole design and the unit costs are given in the
following table, before the changes, after the area changes alone and after
both.

=========================================  ============  ============  ============
Figure                                     aa72fe5       9e218a4       cf51e11
=========================================  ============  ============  ============
LUT4, ``make synth pack``                  59,942        58,241        58,695
CCU2C                                      3,459         3,459         3,604
TRELLIS_FF                                 41,354        41,410        42,686
TRELLIS_DPR16X4                            1,472         1,372         1,372
Logic cells, nextpnr packing               77,878 (93%)  75,577 (90%)  76,437 (91%)
``posted_unit`` LUT4, ``make unit-costs``  28,240        not run       25,868
``posted_key_match`` LUT4 (24 per engine)  4,896         not run       4,896
Routed Fmax alone, seed 1                  114.34 MHz    not run       127.39 MHz
Routed Fmax alone, seed 2                  108.65 MHz    not run       120.69 MHz
Routed Fmax alone, seed 3                  109.10 MHz    not run       125.14 MHz
Most LUT levels on the worst paths         8             not run       7
=========================================  ============  ============  ============

The whole design was synthesized and packed with ``make synth pack``
(synthesis keys 87d1a910332163e3 for commit aa72fe5, 075eb05e2dc37e74 for
commit 9e218a4 from a clean export of the commit, and 0ccdb3447d7512e7 for
commit cf51e11), and the unit costs come from ``make unit-costs``. The area changes alone took 2,301 logic cells
from the whole design, and the timing changes gave 860 of them back.

Commit cf51e11 passed ``make lint``, ``JOBS=3 tb/run_engine_tests.sh
short`` (103 passed, 0 failed, only the listed misses, and every rate and
latency figure of the summary lines equal to those of commit ed1fb9a) and
``tb/run_top_tests.sh ci`` (89 passed, 0 failed). Commit ed1fb9a passed the
same engine suite and top-level selection. Commits b4bd801 and 9e218a4 were
not tested on their own, only within the later commits.
The two new simulation checks were seen to fail on bad copies in Icarus: a
scrub write-back decided without its idle conditions stopped
engine_scrub_race.txt with the read-beside-write error, and a fetch side
that may take a third operation stopped the random generator (seed 11) with
the take-over-held error.

Three further savings were looked at and left. The lane write data has
three sources (shift, scrub write-back, append), which costs about two LUT4
a bit over 368 bits, and removing one would change the shift or the scrub
rules. The payload handles of the waiting list (40 DPR16X4 an engine) could
move to one block RAM an engine, which needs four more of the 24 free
blocks and a new floorplan. Sharing the window compares with the claim scan
would need a two-way choice on both inputs of every compare, which costs
more than the compares.

Commit cf51e11 also passed ``JOBS=3 BUCKET_STORE=1 tb/run_engine_tests.sh
short`` (109 passed, 0 failed, only the listed misses of the lane store) and
``tb/run_unit_tests.sh`` (6 passed, 0 failed, tb_bucket_lane listed).

Not run: the whole design placed and routed, so the fill's effect on
routing is not known; the full top-level list with the latency tests; the
rate runs; the other units of ``make ooc``.
