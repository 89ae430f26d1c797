.. ============================================================================
.. bucket_side_fit.rst : bucket stores timed alone and their rates
.. ============================================================================

=======================================
Bucket stores alone: size, speed, rates
=======================================

Four bucket stores were built for the engine, each selected by the
``BUCKET_SIDE`` parameter of ``engine``. The serial store (``bucket_unit``,
0) is the default. The overlapped side with per-bank lanes (``bucket_side``
with ``match_lane``, 1), the batched-pass side (``pass_side`` with
``pass_lane``, 2) and the head-list store (``list_store``, 3) were built to
reach six cycles per operation. Each unit was synthesized with
flow/synth.tcl and placed and routed alone by flow/ooc.sh at 120 MHz, a
third above ``core_clk``, with seeds side by side.

Size and speed
==============

The figures alone are given in the following table. A lane is one of the
eight banks of an engine, so its cells count 32 times in the device.

============================  ===========  ======  =====  ======  ============  ======================  =======
Unit                          Logic cells  LUT4    CCU2C  FF      DPR16X4, EBR  Fmax, seeds (MHz)       Commit
============================  ===========  ======  =====  ======  ============  ======================  =======
bucket_unit (whole store)     7,162        6,242   314    5,290   29, 30        96.45, 92.22            9931a0e
list_store (whole store)      10,917       9,483   325    6,871   109, 30       75.55, 76.98            9931a0e
pass_side (with eight lanes)  26,994       21,090  1,110  13,030  519, 30       not placed              8a79bb2
match_lane (one lane, K = 3)  2,270        1,618   91     2,026   68, 3         128.17, 126.12, 124.67  2292d6d
pass_lane (one lane, K = 4)   1,566        1,270   61     1,382   29, 3         136.07, 127.19, 130.98  c8c684c
============================  ===========  ======  =====  ======  ============  ======================  =======

The whole design with the serial store packs into 66,540 of the 83,640
logic cells (79%) at commit cafb75d (``make synth pack``), so the rest of
the design takes about 66,540 - 4 x 7,162 = 37,900 cells. With the other
stores the device would need the following. The central part of the
overlapped side was never synthesized, so its figure counts the lanes only.

====================  =====================================  ===========  ======
Store                 Bucket sides                           Total        Fill
====================  =====================================  ===========  ======
Serial                4 x 7,162 = 28,648                     66,540       79%
Head lists            4 x 10,917 = 43,668                    81,570       98%
Batched passes        4 x 26,994 = 107,976                   145,900      174%
Overlapped lanes      32 x 2,270 = 72,640, plus 4 centrals   > 110,500    > 132%
====================  =====================================  ===========  ======

At 80% and 84% of the logic cells the whole design did not finish routing
within a session (full_pnr_signoff.rst, full_pnr_window_depth.rst). Only
the serial store fits.

The pass lane's cells go to the decoder with inline correction (281), the
four key compares (214), the marks of entries taken by the older pass (181),
the record store (174, with 81 for its write ports), the bank write data
(174), walk control and records (151), removal and bucket state (143) and
the four bound compares (112), counted by the forward cone of each group in
the routed netlist and checked by synthesizing with the group removed. Two
attempts took it from 1,756 to 1,566 cells. The head-list store's extra
cells go to the fingerprint compares of its 80 list entries (about 1,100
LUT4), the order matrix and first candidate of each list (about 900), the
tree inputs (about 500) and the slots and stamps (80 DPR16X4). Its worst
paths run from the candidate registers through the first-candidate logic
and the entry RAM to a bank read address, 11 and 12 LUT levels.

Rates
=====

The rate cases of the engine testbench (tb/run_engine_tests.sh short,
Verilator) give the cycles per operation in the following table, against the
budget of six. Two figures are the two segments of one case. The
20,000-operation replays were not run for any store but the serial one.

============================  ============  ==========  ==========  ===========
Case                          Serial        Overlapped  Batched     Head lists
============================  ============  ==========  ==========  ===========
engine_rate_first_entry       11.03, 11.03  7.72, 7.28  5.49, 5.08  10.03, 6.03
engine_rate_third_entry       22.02, 22.03  5.44, 5.10  6.24, 5.83  10.03, 6.03
engine_rate_eighth_entry      27.02, 27.03  5.79, 6.12  7.03, 6.60  10.03, 6.03
engine_rate_anysource_heads   22.75         8.59        5.83        10.03
engine_rate_anysource_eighth  27.02         6.68        7.03        10.03
engine_rate_distinct_keys     11.08, 16.08  7.63, 7.63  5.24, 5.24  6.09, 6.09
engine_rate_alternating       10.06, 10.06  4.62, 4.71  4.12, 4.23  4.56, 6.56
engine_rate_header_stored     9.03, 9.03    5.03, 5.03  5.03, 5.03  5.03, 5.03
engine_rate_header_burst      4.12, 4.12    4.12, 4.12  4.12, 4.12  4.12, 4.12
Commit                        dc38985       04b842d     dc38985     dc38985
============================  ============  ==========  ==========  ===========

With the batched passes a lane starts a pass only when the pass before the
one in hand has closed, the lane takes 11 cycles from PASS to its first
record, and removals at the turns hold its command port. The head-list
store takes six cycles for every receive of one source
(confirm read 3, decision and answer 2, command 1) and ten for an
any-source receive, whose oldest tree takes three more and whose command
round trip two. The first segment of first_entry, third_entry and
eighth_entry is any-source.

Not run or not checked
======================

* No store but the serial one has been placed in the whole design.
* ``pass_side`` was synthesized and packed, not placed. Its central part
  alone takes 10,838 LUT4 and 2,705 FF in a synthesis without flattening.
  The overlapped side's stand-alone synthesis did not finish.
* With ``BUCKET_SIDE`` = 2 the engine suite (commit dc38985) passes 75
  runs. engine_ecc_single, engine_ecc_fence_middle and the three
  engine_ecc_own_word cases fail, besides the three rate cases above six
  (specification, Known issues K38). With ``BUCKET_SIDE`` = 3 every case
  passes (83 runs).
* The head-list store has no unit testbench of its own. It runs the engine
  suite and the head-list cases (engine_hl_*.txt).
