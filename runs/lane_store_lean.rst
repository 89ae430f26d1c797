.. ============================================================================
.. lane_store_lean.rst : lane bucket store cut down, size and speed
.. ============================================================================

==========================================
Lane store cut down: size, speed and tests
==========================================

The lane store (``bucket_store`` with eight ``bucket_lane``, engine parameter
``BUCKET_STORE`` 1) passed the engine suite but took 2,052 logic cells a lane
and 126,788 cells in the whole design (151%, K41). Its lanes held two 108-bit
word images (predecessor and tail), a write queue of 108-bit words with a
108-bit forwarding multiplexer, a full SEC-DED corrector and the new-entry
encoder, and sent every match field to the store.

Cause and fix
=============

A relink changes only the next field and the check bits. The next field is
the 9-bit group [44:36] of the bank word, and the check bits lie in the group
[8:0] with stamp bit 0, so a relink now writes those two groups alone with
the byte enables of the 512 x 36 blocks (``ram_sdp_bytes``, three DP16KD, 12
LUT4 for the enables in a test synthesis). The code is linear, so the new
check bits are the old ones XOR the code of the change. The predecessor and
tail images, the queue entries and the forwarding shrink to 18 bits. The new
entry is encoded once in the store and written whole from the lane's command
registers, waiting only while a queued relink names its slot. A walk that
meets a single-bit error ends there, and the store corrects the word with its
one decoder, writes it back whole through the lane (WRITE) and walks again,
so the lane corrects only the stamp field.

Two faults were found by the engine suite on the way. A head read ahead in
the cycle in which the head's relink left the queue skipped the RAM read,
which was right when a forward brought the whole word and wrong when it
brings two groups (engine_adjacent_removals and 19 more runs failed). A
relink built from the tail image's next field as 0, instead of the image's
field XOR the change, cleared an injected double-bit error in a tail's next
field (engine_ecc_own_word_bank). The read-ahead and the head's relink now
take turns, and the image keeps its next field.

Figures
=======

The figures are given in the following table. The lane and the store alone
are ``yosys`` with flow/synth.tcl and ``nextpnr-ecp5 --out-of-context
--pack-only``, and the whole design is ``make synth pack BUCKET_STORE=1``
(logic cells are TRELLIS_COMB of pack.log). The whole design with the
serial store, ``make synth pack`` at commit 3908cb4, is 59,726 LUT4, 41,354
FF, 184 DP16KD and 77,676 cells (92%), which this work does not change.

=========================  =======  ======  ======  ======  ============
Unit, commit               LUT4     FF      DP16KD  DPR     Logic cells
=========================  =======  ======  ======  ======  ============
lane, 4c4560b              1,782    910     4       27      2,052
lane, 3908cb4              1,164    752     4       5       1,294
lane, ac56586              1,161    752     4       5       1,291
store, 4c4560b             16,403   8,164   32      216     19,285
store, 3908cb4             12,348   7,042   32      40      14,104
store, ac56586             12,343   7,042   32      40      14,099
whole design, 4c4560b      101,006  52,638  192     2,220   126,788 (151%)
whole design, 3908cb4      85,074   48,150  192     1,516   106,348 (127%)
whole design, ac56586      84,900   48,150  192     1,516   106,174 (127%)
=========================  =======  ======  ======  ======  ============

Of the lane's cut, the relink groups with the smaller images and queue gave
about 600 LUT4 and the corrector's move to the store most of the rest. The
store's central part grew from about 2,900 to about 3,750 cells with its
decoder, encoder and the wider result multiplexer. Removing one group at a
time from the lane of commit 3908cb4 and synthesizing again gives about 180
LUT4 for the bank word's syndrome and stamp correction, about 60 for the
forwarding, about 170 for the handle block's code and free chain, and under
60 each for the key compare and the error injection. ABC moves such figures
by about 20 between runs.

The lane alone was placed and routed at 120 MHz (flow/ooc.sh, seeds 1 to 3
side by side). The results are given in the following table.

================  ===========================  ===============================================
Commit            Routed Fmax, seeds 1, 2, 3   Worst path
================  ===========================  ===============================================
3908cb4           114.81, 108.51, 105.94 MHz   write queue slot or forwarding select through
                                               the read address or bank write enable, 10 LUT
                                               levels, about 73% routing
ac56586           111.84, 101.70, 106.27 MHz   block RAM output through the key compare to
                                               k_match, 7 LUT levels, 5.70 ns logic
b4c975a           116.36, 110.90, 115.73 MHz   seed 2: block RAM output through the key
(lane as ac56586)                              compare to k_match, 6 LUT levels, 5.34 ns
                                               logic; seed 3: forwarding match through
                                               the bank read address, 8 levels
================  ===========================  ===============================================

None reaches the 120 MHz aimed at, and every seed is above the 90 MHz of
``core_clk``. bucket_lane.v is the same at both commits, and the cause of
the higher figures of b4c975a was not looked into. ABC builds the 63-bit key compare as a chain of seven LUTs.

Tests
=====

* ``JOBS=3 BUCKET_STORE=1 tb/run_engine_tests.sh short`` at 3908cb4 and
  again at ac56586: 109 passed, 0 failed, with the listed rate misses of
  tests/known_misses_lanes.tsv (third entry 10.03, eighth entry 15.03,
  any-source heads 26.80, any-source eighth 15.03, receives that post 8.01
  cycles per operation). First entry 5.03, distinct keys 5.34 (worst segment
  5.59), alternating 5.55, header stored 5.03, header burst 4.12.
* ``JOBS=3 tb/run_engine_tests.sh short`` (serial store) at 3908cb4: 103
  passed, 0 failed, with its listed misses.
* tb_bucket_lane at 3908cb4: 14 of 22 groups pass (3 of 22 before), K42.
  Planted fault 11 (results one cycle late) still fails the timing group.
* ``make lint`` and ``make lint BUCKET_STORE=1``: no warnings.

Not run or not checked
======================

* The whole design with the lane store was not placed.
* The store alone was not placed and routed.
* The lane model (``make model``) was not changed for the store's repair or
  the relink groups and was not run again.
* The lanes have no scrub (K29).

Store centre cut down and handle RAM sizing
===========================================

The lane store's centre was cut down in two steps, and the plan's single
handle RAM per engine was sized but not built. The lane is unchanged. The
base is commit 6aef925, on which the posted store had changed since ac56586,
so its whole-design figure is taken again.

The lane-store engine suite did not build on 6aef925 (0 passed, 113
failed). The testbench's in-place upsets of bank words, added with the
bucket scrub cases, wrote ``u_bank.g_free.mem``, which the lane's bank no
longer has since it became ``ram_sdp_bytes``:

.. code-block:: text

   %Error: tb/tb_engine.v:1113:68: Can't find definition of 'g_free' in dotted
   scope/variable: 'dut.g_lanes.u_bucket.g_lane__BRA__??__KET__.u_lane.u_bank.g_free'

The upset now writes ``u_bank.mem`` (commit 5d7379c), and the suite builds
and runs again.

Cause and fix
-------------

The drain's slot scan took the scanned lane's stamp, slot, end, live flag
and valid through five multiplexers selected by the lane number, beside the
one-hot pick multiplexer that already carries the same fields. The scan now
sets the pick to its lane and reads the pick's outputs (commit 281449a).

The store had two oldest trees, one over the head stamps and one over the
stamps of a walk's matches, and the second was used only in the three
cycles after an any-source or drain walk ended. One tree now takes the
matches in the cycle in which the walk ends and the heads otherwise. The
stamp room is not updated from the tree's output in the cycle in which it
gives the match, and that cycle counts as a move of a head, so the early
answer and the exact stamp room wait for the heads again (commit c2ed988).
The answer comes in the same cycle as before, and no rate figure changed.

Figures
-------

The figures are given in the following table, measured as before: the lane
and the store alone with flow/synth.tcl and ``nextpnr-ecp5 --out-of-context
--pack-only``, the whole design with ``make synth BUCKET_STORE=1`` and the
pack target's ``nextpnr-ecp5 --pack-only`` command. ``make synth`` stopped
at the fit check on 6aef925 (83,865 LUT4), so nextpnr was run by hand there.
Commit 281449a was synthesized from an exported tree with the command of
the synth target. The store of 6aef925 took 14,073 cells here against
14,099 on ac56586 with the same store source.

=========================  =======  ======  ======  ======  ============
Unit, commit               LUT4     FF      DP16KD  CCU2C   Logic cells
=========================  =======  ======  ======  ======  ============
lane, 6aef925              1,161    752     4       35      1,291
store, 6aef925             12,319   7,042   32      589     14,073
store, 281449a             12,023   7,042   32      589     13,777
store, c2ed988             12,039   6,831   32      491     13,569
whole design, 6aef925      83,865   49,487  192     4,702   104,935 (125%)
whole design, 281449a      82,560   49,487  192     4,701   103,628 (123%)
whole design, c2ed988      82,749   48,643  192     4,310   102,923 (123%)
=========================  =======  ======  ======  ======  ============

The scan's multiplexers took 296 cells a store, and the whole design fell
by 1,307 without them. The second tree took 455 (a store without it,
13,618), and the choice of the tree's inputs takes back about 250 of them,
so the merge gave 208 a store and 705 in the whole design, where ABC spent
189 more LUT4 and 391 fewer carry cells. Four stores give 2,016, and the
whole design fell by 2,012 in all.

The lane was measured with parts removed, on 6aef925, to size the next step.

=================================================  =======  ======  ======  ============
Lane variant                                       LUT4     FF      DP16KD  Logic cells
=================================================  =======  ======  ======  ============
as built                                           1,161    752     4       1,291
payload handle not corrected                       1,148    752     4       1,278
no error injection                                 1,147    746     4       1,277
no handle block (RAM, encoder, decoder; free       984      683     3       1,114
chain registers kept)
=================================================  =======  ======  ======  ============

A single handle RAM would therefore save about 180 cells and one DP16KD a
lane, and would cost one decoder, one encoder, eight free heads and counts,
the choice of the walking lane's slot and the port arbitration in the store.
Its port use is worked out in the specification (Handle block and free
chain). The case that costs most is the any-source walk, in which every lane
reads a handle word in every cycle: one port can follow only the lane of the
oldest head, so an answer picked by the tree needs one more handle read. It
was not built in this step, because it changes the lane's port, the store's
walk, tree, scan, fetch and clear, and the unit testbench's handle groups
at once.

Tests
-----

* ``JOBS=3 BUCKET_STORE=1 tb/run_engine_tests.sh short`` at c2ed988: 111
  passed, 0 failed, with the listed misses of tests/known_misses_lanes.tsv.
  Rate figures are those of ac56586: third entry 10.03, eighth entry 15.03,
  any-source heads 26.80, any-source eighth 15.03, spread sources 12.03,
  first entry 5.03, header stored 5.03, header burst 4.12, posted receive
  4.01.
* ``JOBS=3 tb/run_engine_tests.sh short`` (serial store) at c2ed988 and
  again at 3b1da6b: 110 passed, 0 failed, with the listed misses of
  tests/known_misses.tsv.
* ``tb/run_unit_tests.sh`` at c2ed988: 6 passed, 0 failed, and
  tb_bucket_lane, the listed miss K42, passes 14 of its 22 groups as on
  ac56586. The lane and its testbench are unchanged.
* ``make lint`` and ``make lint BUCKET_STORE=1`` at c2ed988 and 3b1da6b:
  no warnings.
* ``make synth`` (serial store, the default) at c2ed988: the cell counts of
  stat.txt are identical to those of 6aef925 (59,793 LUT4, 43,007 FF, 184
  DP16KD, 3,627 CCU2C).
* The tree merge was checked against two faulty copies of the store with
  the lane-store suite. With the tree never taking the matches, 11 of 21
  runs of an any-source and drain selection failed against the model. With
  the stamp room updated from the match output, the whole suite still passed
  (111 passed), so no case saw the one cycle of a too large room. A
  simulation check in the store now stops a run when the room exceeds the
  room of the live heads (commit 3b1da6b). With it the same faulty copy
  fails 42 runs (engine_adjacent_removals first, ``stamp room 134217720
  above 134217712``), and the store as built passes the suite with it (111
  passed, listed misses only, figures unchanged).

Not run or not checked
----------------------

* The whole design was not placed, and the store alone was not placed and
  routed. The tree's input choice adds a path from the lanes' result
  registers through the walk's end and about 230 multiplexers to the tree's
  first level, whose timing is not known.
* The whole-design synthesis was not run again at 3b1da6b, whose change is
  read only in simulation.
* The lane model (``make model``) and the top-level tests were not run.
* The single handle RAM is not built (K41).
