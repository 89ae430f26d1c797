.. ============================================================================
.. drain_bad_order_lanes.rst : bad headers of a fenced drain, lane store
.. ============================================================================

==========================================
Drain order of damaged entries, lane store
==========================================

Cause and fix
=============

The specification (Fenced drain recovery) and the interface document (Order
of results) put every DRAIN_HDR_BAD after the readable headers of the
engine, in slot order. The lane store (``BUCKET_STORE`` 1) took a head whose
handle word was uncorrectable as a hit of the drain walk, because its stamp
in the bank word was still trustworthy. The entry was then drained by its
stamp with status 0 and ``rsp_bad``, and its DRAIN_HDR_BAD left among the
readable headers. Three lane-store engine cases failed the drain-order check
of the scoreboard and were listed under K30, with an exception for the lane
store in the Order of results paragraph.

A drain walk that ends at such a head now holds that lane back for the slot
scan, in the same way as a lane with an uncorrectable bank word. The held
lanes are left out of the later walks of the drain. The scan's oldest
readable entry competes by stamp with the oldest head of the walked lanes,
and a damaged slot is fetched only when neither is left, lowest bank and
slot first, with status 3. The early answer of a drain is not taken while a
lane is scanned. Only ``bucket_store`` changed, and the default build does
not instantiate it.

Runs
====

Commit 4312d15 holds the fix. The run before it is the lane engine suite on
e624f11.

.. code-block:: text

   BUCKET_STORE=1 tb/run_engine_tests.sh short, e624f11
   116 passed, 0 failed (16 listed misses, among them
     engine_drain_bad_handle_order, engine_ecc_own_word_handle,
     engine_ecc_own_word_handle_head, engine_ecc_two_fault)

   BUCKET_STORE=1 tb/run_engine_tests.sh short, 4312d15, list of e624f11
   failed runs: engine_drain_bad_handle_order-verilator (listed miss now passes)
     engine_ecc_own_word_handle-verilator (listed miss now passes)
     engine_ecc_own_word_handle_head-verilator (listed miss now passes)
   119 passed, 3 failed

   BUCKET_STORE=1 tb/run_engine_tests.sh short, 4312d15
   119 passed, 0 failed (13 listed misses)

engine_ecc_two_fault still fails with the lane store, now for the reason it
fails with the serial store (K30). A free slot below the kept header whose
handle word is uncorrectable is emitted first as a bad header.

.. code-block:: text

       bad only code 10 comm 0001 src 0005 tag 00000200 phandle 00001 bhandle 00000
       suspect code 6 comm 0001 src 0005 tag 00000201 phandle 00e10 bhandle 00000
   scoreboard 0: ERROR at cycle 1190: entries drained as bad differ from the suspect ones

The top-level test drain_handle_order (commit 992467d) drains p0, d, p2
and p3, where d has a double flip in its handle word (groups 0 to 2) and p0
lies in d's bucket or in the other one. With the RTL of e624f11 the lane
store gives 78 passed, 10 failed, with d leaving right after p0.

.. code-block:: text

   BUCKET_STORE=1, RTL of e624f11
   scoreboard 0: ERROR at cycle 2638: drain result after a DRAIN_HDR_BAD of the same drain
   FAIL at 32040 ns: the DRAIN_HDR_BAD follows the three DRAIN_HDR results
   drain 6:00001 10:00002 6:00003 6:00004 8:00005
   drain_handle_order: 78 passed, 10 failed

   BUCKET_STORE=0 and 1, 4312d15
   drain 6:00001 6:00003 6:00004 10:00002 8:00005
   drain_handle_order: 88 passed, 0 failed (both stores)

The full top-level list (tb/run_top_tests.sh, 32 tests) on 4312d15 gives
the following results.

=============  ===========================================================
Store          Result
=============  ===========================================================
serial         1,554 passed, 0 failed, four listed latency misses
lane           1,388 passed, 32 failed, all in ecc_bucket (K52), four
               listed latency misses
=============  ===========================================================

ecc_bucket with the lane store fails the same seven checks in groups 1 and
3, run alone, with the RTL of e624f11 and of 4312d15 (the logs are equal
apart from the wall time). Its double flips of groups 1, 3, 4 and 5 land on
the new entry of the insert, because the lane store's relink writes only
groups 0 and 2, and the test expects them in the relinked word. CI in a
clean clone of abddd33 passed (8 passed, 0 failed, 1,049 s).

Default build
=============

``make synth`` on 4312d15 (synthesis key 7960c44caa04847c) gives the netlist
of 47e2873 (key 83b6edcbd56f8696) with the same cell count and stat.txt.
The JSON netlists are equal once the counters of generated names (``$``
followed by digits) are replaced, and differ without it, because Yosys
reads ``bucket_store`` before the modules that it keeps. ``make seeds`` on
4312d15 placed every one of the 113,944 cells of each of the four seeds on
the same site as the run of 47e2873, and the routing progress lines of
router1 match those of 47e2873 line for line. Seed 3 finished routing in
15,040 s. Its bitstream configuration (mpo_top.config) is byte for byte that
of seed 3 of 47e2873, and flow/check_timing.py prints the same report apart
from the run folder.

.. code-block:: text

   run build/pnr/7960c44caa04847c-ca322bf8332a7dd9/seed3: exit 1, placement 655 s, routing 15,040 s
     core_clk         74.04     90.00  FAIL              90.00
     reg_clk         121.61     50.00  PASS              50.00
     rx_clk          160.72    150.00  PASS             150.01
     tx_clk          229.67    150.00  PASS             150.01

Seeds 1 and 4 were stopped after about 20 minutes of routing, with the
same progress lines as 47e2873, whose seeds 1 and 4 did not finish. Seed 2
was still routing when this record was written, with 1,101 progress lines
equal to those of 47e2873.

What failed or was not run
==========================

The lane store's size and its timing alone (K41, K47) were not measured
again. The rates runs (``make rates``) were not run. ecc_bucket with the
lane store was not run before this change over all groups at once, and its
run over all groups on 4312d15 took 3,533 s.
