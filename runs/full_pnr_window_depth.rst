.. ============================================================================
.. full_pnr_window_depth.rst : window depth, logic fill and the first routed design
.. ============================================================================

=====================================================
Whole design routed with a one-entry head window
=====================================================

No run of the design with four-entry bucket head windows finished routing
(runs/full_pnr_floorplan.rst). This record measures where the logic goes,
routes the design at three window depths side by side, and records the
first routed configuration of the whole design on the real pinout. The
default ``WINDOW_DEPTH`` of ``bucket_unit`` is now one (commit 0d41d17).

Every run below uses flow/pnr.sh with the block RAM floorplan ``rows``, the
static placer with ``--no-tmdriv``, router1 and ``--timing-allow-fail``
(``make full``), so none is a sign-off run.

Where the logic goes
====================

``make unit-costs`` synthesizes the design without flattening and sums each
unit with its submodules (flow/unit_costs.py). The totals over all four
engines at a window depth of four (RTL of commit d652f9a) are given in the
following table. They lie about 12% above the flattened product netlist,
because the flattened synthesis shares logic across units.

=============================  =======  ======  =======  ====
Unit (all instances)           LUT4     CCU2C   FF       EBR
=============================  =======  ======  =======  ====
Whole design                   66,792   2,921   49,524   184
Four engines                   61,168   2,144   44,608   180
Bucket stores                  37,748   1,256   33,048   120
of which 32 head windows       14,464   0       16,096   0
of which 32 bank lanes         7,456    448     9,728    96
of which 4 oldest trees        1,500    392     1,500    0
Posted stores                  19,012   764     9,612    48
Link, registers, clocks        5,624    777     4,916    4
=============================  =======  ======  =======  ====

The head windows are the largest single item. Their registers are loaded
from one bus and compared with one key broadcast, and the router2 heat map
of the earlier record put 31% of the overuse on the windows' and lanes'
nets and 7% on the key broadcast.

Window depth and routing
========================

The product was synthesized at three window depths and placed on seeds 1 to
3 (seeds 4 and 5 as well at depth two). The sizes and the arcs still queued
by router1 after 1,800 to 7,200 s of routing (flow/route_progress.py) are
given in the following table. Logic cells are nextpnr's count after packing.

.. list-table::
   :header-rows: 1
   :widths: 12 13 11 11 12 10 10 10 11

   * - Depth (commit)
     - LUT4, FF
     - Logic cells
     - Wire length
     - 1,800 s
     - 3,600 s
     - 5,400 s
     - 7,200 s
     - Routed
   * - 4 (d652f9a)
     - 59,799, 48,667
     - 84%
     - 507,120
     - 129,606
     - 103,492
     - 90,011
     - (79,853)
     - no
   * - 2 (trial)
     - 54,809, 41,651
     - 78%
     - 478,305
     - 93,140
     - 68,525
     - 55,320
     - 46,277
     - no, 24,570 after 13,582 s
   * - 1 (0d41d17)
     - 49,105, 37,279
     - 72%
     - 458,947
     - 66,657
     - 48,766
     - 34,052
     - 20,525
     - 10,441 s

The depth-two netlist is the RTL of commit b9441f1 with the default depth
set to two (synthesis key 3fedbb274122e561), a trial that is not on the main
line. The figures are seed 1 of each depth, except depth four, whose seed 1 is the
earlier run of the same netlist and placement (runs/full_pnr_floorplan.rst,
7,200 s figure in parentheses) and whose seed 2 is given here. At depth
one, seeds 2 and 3 routed in 10,352 and 11,538 s. At depth two, seeds 2 and 3
stood at 25,778 and 26,195 arcs after about 13,440 s, when the three runs
were stopped, and seeds 4 and 5 had been stopped after 2,700 s to free the
machine. The design holds 324,766 arcs at
depth four and 266,585 at depth one.

Two probes with one-entry and two-entry windows set through ``chparam``
(``make full TRIAL_WINDOW=n``, flow/synth_window.tcl) were routed as well.
Their netlists differ slightly from the product's at the same depth (2,925
and 2,930 CCU2C against 2,910 and 2,915). The one-entry probe finished
routing on seed 1 after 9,849 s and on seed 2 after 11,722 s, and packed
into a bitstream. The two-entry probe still had 17,368 arcs queued after
16,598 s when it was stopped.

Routed design
=============

The product with one-entry windows (commit 0d41d17, synthesis key
6ab9f0944016bfd6) routed on seeds 1, 2 and 3, and ecppack wrote a bitstream
for each. ``make full`` fails both runs at its timing check, as it must
while a clock misses. The routed frequencies are given in the following
table (flow/check_timing.py).

=========  ========  ============  ============  ============
Clock      Target    Seed 1 (MHz)  Seed 2 (MHz)  Seed 3 (MHz)
=========  ========  ============  ============  ============
core_clk   90        56.89         47.48         49.14
rx_clk     150       135.54        142.57        135.67
tx_clk     150       151.15        134.97        134.83
reg_clk    50        113.12        112.73        100.92
=========  ========  ============  ============  ============

Routing took 10,441, 10,352 and 11,538 s.

From the log of seed 1:

::

   Info: Routing complete.
   Info: Router1 time 10441.35s
   Info: Max frequency for clock                '$glbnet$rx_clk': 135.54 MHz (PASS at 12.00 MHz)
   Info: Max frequency for clock                '$glbnet$tx_clk': 151.15 MHz (PASS at 12.00 MHz)
   Info: Max frequency for clock               '$glbnet$reg_clk': 113.12 MHz (PASS at 12.00 MHz)
   Info: Max frequency for clock              '$glbnet$core_clk': 56.89 MHz (PASS at 12.00 MHz)
   Info: Max delay posedge $glbnet$reg_clk               -> posedge $glbnet$core_clk             : 11.53 ns
   Info: Max delay posedge $glbnet$rx_clk                -> posedge $glbnet$core_clk             : 22.29 ns

nextpnr's verdicts in these lines are against 12 MHz (see below).

The ``core_clk`` critical path of seed 1 (17.58 ns, 3.28 ns of it logic in
16 levels) runs inside engine 3's bucket store from the walk-lane register
through the walk decision, the bad-mask check, command acceptance and the
settle restart to the stamp-room check and the oldest stamp. The store's
decision, its acceptance of the next command and the capacity checks form
one cycle, and 81% of the delay is routing across the engine's quadrant.
The ``rx_clk`` path (7.38 ns, six levels) is the framing loop from the
frame start through the marker check back to the start register.

Two crossings exceed the one-period bound of flow/check_timing.py. The
``rx_clk`` to ``core_clk`` path (22.29 ns on seed 1, 22.03 and 22.26 ns on
seeds 2 and 3) starts at the receive PHY's lane
offset measurement and ends at link_core's lane summary register through
the offset compare logic, unregistered at its source. The offsets are
sampled only while the aligned flag is seen, so the value is static when it
is taken, but the path is not registered in ``rx_clk``. The ``reg_clk`` to
``core_clk`` path (11.53, 11.49 and 11.78 ns against 11.11 ns) is the register handshake
address, which the handshake holds while the core side reads it. Both are
listed as K20.

The placement picture of seed 1 was kept as runs/placement_routed.png
until the sign-off runs replaced it (runs/full_pnr_signoff.rst).

Rates at each depth
===================

The window depth changes only which receives need a walk of the bank. The
short engine cases give the following rates (cycles per operation, six
allowed), for any-source and single-source runs alike.

=============================  =========  =========  =========
Case                           Depth 4    Depth 2    Depth 1
=============================  =========  =========  =========
Match at the first entry       11.03      11.03      11.03
Match at the third entry       11.03      21.02      22.02
Match at the eighth entry      24.02      24.02      27.02
Any-source, heads as barriers  11.03      11.03      22.75
Header burst                   4.12       4.12       4.12
=============================  =========  =========  =========

The fourth case (engine_rate_anysource_heads.txt) has any-source receives
that each match a bucket head while older heads in other buckets do not
match. With one entry each such head is a barrier, and its bucket is walked.
Every receive case misses the budget at every depth (K2, K16, K19, K22), so the
one-entry window trades a slower match at entries two to four for a design
that routes. The engine suite (37 runs and the listed misses) and the
top-level CI selection (72 checks) pass at depths two and one.

Not run or not checked
======================

* The routing stage read the packed design without the clock constraints
  that packing derives from the PLLs, so nextpnr timed the runs above
  against its default of 12 MHz. The achieved frequencies do not depend on
  the target, and flow/check_timing.py now judges them against the
  project's targets. flow/pnr.sh applies the derived constraints again from
  commit 130f702 on, after these runs had started.
* nextpnr printed no hold analysis, and hold is unchecked.
* The bucket unit testbench ran at its own default depth of four until its
  default was set to one with this record, and no depth-four unit run is
  kept beside it.
* Three seeds of the product routed. The four-seed sign-off was not run,
  and every run used ``--timing-allow-fail``.
* The engine part of ``make rates`` was run at depth one (all 16 generator
  runs pass; both chain runs now finish, 72.39 and 73.60 cycles per
  operation, which closes K21), and its top-level part (latency 22 checks,
  smoke 16 checks with 20,000 operations) passes at depth one as well.
