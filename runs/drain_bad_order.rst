.. ============================================================================
.. drain_bad_order.rst : bad headers of a fenced drain, serial store
.. ============================================================================

=====================================
Drain order of damaged bucket entries
=====================================

Cause and fix
=============

The interface document (Order of results) and the specification (Fenced
drain recovery) put every DRAIN_HDR_BAD after the readable headers of the
engine, in slot order. In the serial store the slot scan took every live
slot by its stamp as read, and held back only a slot whose handle word was
uncorrectable. A slot whose bank word was uncorrectable therefore left among
the readable headers. The same happened to a refill word with a double-bit
error, which was loaded into the head window and compared by its stamp, and
to a head whose own bank word or handle word failed when the drain read it.
The engine testbench did not check where bad results fell, so the cases with
damaged words passed.

The serial store now drops an uncorrectable refill word and scans the lane
instead, takes only readable slots as scan candidates, loads a damaged slot
only when no readable slot is left in its bank, and marks it bad in the head
window. The oldest tree takes a marked head only when no unmarked head is
left, and of several the lowest bank. A drain whose head fails the check
takes the slot back as a receive does and chooses again. The scoreboard now
fails a readable drain result after a DRAIN_HDR_BAD of the same drain, and
the O record of a case gives the order of the bad headers.

Runs
====

Commit cb9afcf holds the checks and the four cases engine_drain_bad_*.txt,
commit 58c507b the fix. The runs before the fix take the RTL of 68cb18d
(git archive, ENGINE_SOURCES) with the testbench of cb9afcf.

.. code-block:: text

   tb/run_engine_tests.sh short, serial store, RTL of 68cb18d
   failed runs: engine_drain_bad_bank_order engine_drain_bad_handle_order
     engine_drain_bad_slot_order engine_drain_bad_tag_order engine_ecc_fence_middle
     engine_ecc_fence_removal engine_ecc_fence_store engine_ecc_own_word_bank
     engine_ecc_own_word_handle engine_ecc_own_word_handle_head
   engine_drain_bad_bank_order: drain result after a DRAIN_HDR_BAD of the same drain
     (X3 and E4 after E3)

   tb/run_engine_tests.sh short, serial store, 58c507b
   119 passed, 0 failed (13 listed misses)

   BUCKET_STORE=1 tb/run_engine_tests.sh short, 58c507b
   116 passed, 0 failed (16 listed misses)

The results are given in the following table.

===========================================  ==============  ==============
Run                                          68cb18d         58c507b
===========================================  ==============  ==============
Engine suite, serial store                   109 passed,     119 passed,
                                             10 failed       0 failed
Engine suite, lane store                     116 passed,     116 passed,
                                             0 failed        0 failed
Top-level CI selection (make sim-top)        not run         89 passed,
                                                             0 failed
tb_bucket_unit                               32 errors       passes
bucket_unit LUT4 (flattened, alone)          5,807           5,855
bucket_unit FF                               5,447           5,465
===========================================  ==============  ==============

The lane store column of 68cb18d counts the listed misses of cb9afcf and
comes from two runs, the whole suite and the drain and ECC cases again after
the tag and slot cases were revised. The rate cases and the random runs take
the same cycles on both commits. make lint passes with BUCKET_STORE 0 and 1,
and make sim-units gives 6 passed besides the listed tb_bucket_lane, on
0156524, which adds a simulation check to 58c507b. The serial engine suite
gives 119 passed, 0 failed on 0156524 as well.
CCU2C (330), TRELLIS_DPR16X4 (34) and DP16KD (30) of ``bucket_unit`` are
unchanged. The size comes from flow/synth.tcl with SYNTH_TOP=bucket_unit on
the engine sources alone.

What failed or was not run
==========================

The lane store drains an entry whose handle word is uncorrectable by its
stamp, so four cases fail there on the new check and are listed under K30.
engine_ecc_two_fault still loses the kept header in the serial store (K30).
The whole design was not synthesized, placed or routed with the change, so
its fill and timing are not known. make unit-costs, the rates run (``make
rates``) and the top-level tests with the lane store were not run. The
top-level CI selection ran on 58c507b, before the simulation check of
0156524.
