.. ============================================================================
.. lane_store_faults.rst : planted faults in the lane bucket store
.. ============================================================================

=======================================
Planted faults in the lane bucket store
=======================================

Cause and fix
=============

Two one-line faults in ``bucket_store.v`` passed every CI stage on commit
c1fc5d3, because CI ran no test of the lane store. The engine and top-level
selections use the serial store, and the planted-fault script gave a fault
drawn in ``bucket_store.v`` to the serial-store engine suite.

=====  ====  ==============================================================
Fault  Line  Change
=====  ====  ==============================================================
M5     713   ``handle_group <= inject_group;`` removed, so a handle flip
             keeps the group of reset
M6     246   ``== 7'd0`` made ``!= 7'd0`` in ``fix_check_error``, so a
             repair keeps a flipped check bit and writes the check bits of
             the uncorrected data for a flipped data bit
=====  ====  ==============================================================

The unit testbench tb_bucket_store (commit 3937182) drives the store's
ports and checks the outcomes of Check errors and ECC and scrub against a
list model. It is in ``make sim-units``. Both faults are rows of
flow/mutations.tsv with tb_bucket_store as their check, and the script now
gives every draw in ``bucket_store.v`` to it. The script also runs each
check once on the unchanged tree first. A check that fails there is
reported as a failure, because it would count every fault as caught. With
the testbench not yet written, this failed the run as intended::

   base1 fails with exit 1: tb/run_unit_tests.sh tb_bucket_store
   M5 caught: rtl/engine/bucket_store.v:713 drop_assign
   base1 check fails without a fault: tb/run_unit_tests.sh tb_bucket_store
   4 passed, 1 failed

Runs
====

``flow/mutate.py run --table flow/mutations.tsv``, working tree of commit
3937182 with the script of 67835c1 (RTL of 4312d15), six rows at a time,
2 min 48 s:

.. code-block:: text

   base0 passes: flow/check_lpf.py constraints/mpo_top.lpf rtl/mpo_top.v
   base1 passes: tb/run_unit_tests.sh tb_bucket_store
   base2 passes: tb/run_unit_tests.sh tb_link_core
   M1 caught: constraints/mpo_top.lpf:98 site_left
   M2 caught: rtl/link/link_core.v:211 zero_to_one
   M3 equivalent, listed: equivalent: a busy read already returns ...
   M4 caught: rtl/link/link_core.v:158 eq_to_ne
   M5 caught: rtl/engine/bucket_store.v:713 drop_assign
   M6 caught: rtl/engine/bucket_store.v:246 eq_to_ne
   5 passed, 0 failed

The testbench gives 31 passed, 0 failed on the unchanged RTL. Its first
errors with each fault are these.

.. code-block:: text

   M5: 19 passed, 12 failed
   ERROR cycle 2092 [handle word single flip, group 3]: flip of a group
     without a field: 1 ecc_corrected and 0 ecc_uncorrected pulses,
     wanted 0 to 0 and 0 to 0
   failed groups: handle word single flip 3 to 7, double flip 1 to 7

   M6: 26 passed, 5 failed
   ERROR cycle 7795 [bank word single flip, group 0]: MATCH: status 3 ...,
     wanted 0 0 0600 0005 00001000 21003
   ERROR cycle 7795 [bank word single flip, group 0]: MATCH behind the
     flipped word: 4 ecc_corrected and 0 ecc_uncorrected pulses, wanted 1 to 1
   failed groups: bank word single flip 0, 2, 3, 4 and 5

With M5 the handle flip acts on group 0 in Verilator, so a flip armed for a group
without a field flips a check bit, and a double flip of group 1 or 2 leaves
the handle intact where the drain must show it as read. With M6 a flipped
check bit survives three repair rounds and the MATCH answers status 3. A
single flip of bank word group 1 cannot show M6, because the store decodes
the word with the stamp that the lane has already corrected.

The lane engine suite (``BUCKET_STORE=1 tb/run_engine_tests.sh short``, not
in CI) was run on copies with each fault. With M5 it gives 117 passed, 2
failed beyond the listed misses (engine_drain_bad_handle_order under
Verilator, DRAIN_HDR_BAD out of slot order, and engine_ecc_single under
Icarus). With M6 the run was stopped after 3,000 s with 94 of 132 runs
finished. Every finished failure was a listed miss, and engine_ecc_single,
engine_ecc_walked_next and model_lane_scrub_command had printed scoreboard
errors but kept running after them.

Not covered
===========

The testbench has no case of the stamp limit or the stamp wrap, and applies
double flips to bank word groups 1, 2 and 4 only. A fault drawn in
``bucket_lane.v`` or ``bucket_tree.v`` is still given to the serial-store
engine suite (K53).

CI
==

``bash .ci/run`` in clean clones with an empty home folder, on the build
machine:

=======  =============================  =============  ==========
Commit   Planted faults                 Top-level      Total
                                        build
=======  =============================  =============  ==========
67835c1  after the other stages, 3 min  1,445 s        1,700 s
126d327  beside them, 4 min 20 s        1,602 s        1,672 s
=======  =============================  =============  ==========

Both gave 8 passed, 0 failed, with 7 passed, 0 failed in the unit stage
(tb_bucket_lane a listed miss) and 5 passed, 0 failed in the fault stage.
The total stays above twenty minutes because of the top-level build (K54).
