==========================================================================
Whole design at 93% of the logic cells, four seeds
==========================================================================

The netlist of commit 7c118e3 (serial bucket store, 128-header waiting list
and posted scrub) was placed and routed with ``make seeds`` on seeds 1 to 4
side by side, with the sign-off settings (static placer, block RAM
floorplan, router1, no allow-fail). Synthesis key 87d1a910332163e3.

The waiting list and the posted scrub raised the packed design from 67,612
logic cells (80%, commit 0f44e40) to 77,878 (93%), with 59,942 LUT4, 3,459
CCU2C, 41,354 FF, 1,472 TRELLIS_DPR16X4 and 184 DP16KD. Synthesized alone,
posted_unit grew from 5,594 LUT4 and 70 DPR16X4 per engine to 6,551 LUT4 and
246 DPR16X4 with the waiting list, and to 7,084 LUT4 with the scrub.

Placement finished on every seed. The placer's timing estimates are given in
the following table.

====  =========  ========  ========  ========
Seed  Placement  core_clk  rx_clk    reg_clk
====  =========  ========  ========  ========
1     1,318 s    52.98     100.82    127.50
2     1,310 s    51.96     101.45    116.54
3     1,530 s    52.81     96.59     117.22
4     1,566 s    53.85     109.66    117.30
====  =========  ========  ========  ========

Routing had not finished on any seed after about 2,500 to 2,800 s of
router1. The last progress lines read about 96,000 to 97,500 arcs still
queued, for example seed 1::

    Info:     673000 |   220688     451136 |  602   398 |     96354|      11.95    2774.94|

The runs were stopped when the work was handed in, so there are no routed
figures, no hold analysis and no crossing check for this netlist. The
placement estimates, about 53 MHz for core_clk against 90, and the queue
after 45 minutes, show that this fill cannot close timing. The area of the
posted store and of the serial bucket store has to come down first (Known
issues K1 and K15).
