.. ============================================================================
.. full_pnr_floorplan.rst : block RAM floorplan and routing of the whole design
.. ============================================================================

===================================================
Whole design on the device, floorplan and routing
===================================================

This record continues runs/full_pnr_routing.rst. Every run below uses the
netlist of commit d652f9a (synthesis key f75b8568c37cdd28; the RTL of every
later commit is the same) on the real pinout, and the two-stage flow of
flow/pnr.sh at commits 11d869f and 555e88b: placement with ``--no-route
--write placed.json``, then routing of that placement with ``--no-pack
--no-place``, so that one placement serves several router settings. All runs
use ``--timing-allow-fail``, so none is a sign-off run. The placer is
``static`` throughout.

Where the wire goes
===================

A placement of the whole design without a floorplan (--no-tmdriv, seed 1,
569,555 units of half-perimeter wire length) was read back from nextpnr's
placed design and its wire length summed by net name. The bucket stores hold
61% of it and the posted stores 19%. The largest single groups are the
eight 108-bit lane words of each engine that meet in its central read logic
(12.1%), the bank lanes' own nets (11.4%), the head windows (9.2%), the write
word broadcast to the eight banks (4.7%) and the posted lanes' raw words
(3.2%).

The bank lanes' read address (nine bits to the three block RAMs of one bank)
averaged 48 tiles per net. The placer had scattered the three block RAMs of
one 108-bit bank over a row or over two rows; engine 0's bank 0, for example,
sat at X64, X93 and X114 of row 22, and its bank 1 across rows 22 and 46.

Block RAM floorplan
===================

flow/floorplan.py fixes the site of every one of the 184 block RAMs (BEL
attributes in a copy of the synthesized design). Each engine takes half of two
EBR rows (engine 0 the right half of rows 22 and 46, engine 2 the left half,
engines 1 and 3 the halves of rows 70 and 82), and the three blocks of each
bank, each posted lane, the handle RAM and the operation queue sit side by
side. Three plans differ in which row holds the bucket banks: ``rows`` (banks
in the outer rows 22 and 82), ``center`` (banks in the middle rows 46 and 70)
and ``split`` (four banks in each row). The placer honours the sites. The
placement picture (flow/placement_map.py) shows the four engine quadrants,
each bucket store in a darker shade, the link in orange and the block RAMs
as squares. The picture kept in runs/ is now that of the routed design
(runs/full_pnr_window_depth.rst).

Placement results, static placer, seed 1, d652f9a netlist:

.. list-table::
   :header-rows: 1
   :widths: 28 14 12 12 12 12

   * - Placement
     - Wire length
     - core_clk
     - rx_clk
     - tx_clk
     - reg_clk
   * - no floorplan, --no-tmdriv
     - 569,555
     - 54.12
     - 146.65
     - 131.15
     - 127.70
   * - no floorplan, --no-tmdriv, seed 2
     - 565,473
     - 47.97
     - 133.32
     - 121.02
     - 118.33
   * - no floorplan, timing-driven
     - 624,433
     - 42.91
     - 73.52
     - 96.70
     - 143.62
   * - rows, --no-tmdriv
     - 508,596
     - 48.49
     - 119.67
     - 124.18
     - 127.70
   * - center, --no-tmdriv
     - 517,868
     - 40.46
     - 126.23
     - 120.47
     - 111.68
   * - split, --no-tmdriv
     - 534,731
     - 49.01
     - 132.45
     - 123.32
     - 123.93
   * - rows, timing-driven
     - 533,643
     - 55.12
     - 124.95
     - 155.11
     - 143.10

Clock figures are nextpnr's estimates after placement in MHz (targets
core_clk 90, rx_clk and tx_clk 150, reg_clk 50). The floorplan ``rows``
shortened the wire by 10.7%. In the same summary by net name, the lane words
fell from 69,197 to 48,821 units and the bank lanes' nets from 64,759 to
45,981.

Router2
=======

The router2 runs of the earlier record were stopped after seven iterations
(about 23 minutes). This time router2 was left to run, with four threads,
on the placements above. Its overused-wire count after each iteration falls
to a minimum at the fifth to seventh iteration and then rises again, while
the total of wires in use grows by about 1% per iteration. The following
table gives the minimum and the last iteration seen.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14

   * - Placement and router2 settings
     - Minimum (iteration)
     - Last seen (iteration)
     - Wires at minimum
   * - no floorplan, seed 1, default
     - 60,598 (5)
     - 74,038 (9)
     - 1,564,756
   * - no floorplan, seed 2, default
     - 63,660 (5)
     - 68,444 (7)
     - 1,566,134
   * - no floorplan, seed 1, bbMargin 8
     - 59,134 (5)
     - 82,712 (11)
     - 1,566,439
   * - no floorplan, seed 2, bbMargin 8
     - 62,146 (5)
     - 74,774 (9)
     - 1,568,070
   * - no floorplan, seed 1, bbMargin 20
     - 60,285 (5)
     - 60,285 (5)
     - 1,571,280
   * - no floorplan, timing-driven, bbMargin 8
     - 62,760 (6)
     - 66,149 (8)
     - 1,583,638
   * - rows, bbMargin 8
     - 55,747 (6)
     - 70,215 (10)
     - 1,569,580
   * - rows, timing-driven, bbMargin 8
     - 56,428 (6)
     - 57,023 (7)
     - 1,547,833
   * - split, bbMargin 8
     - 56,138 (4)
     - 56,138 (4)
     - 1,532,364
   * - center, bbMargin 8
     - 54,826 (5)
     - 54,826 (5)
     - 1,553,028
   * - rows, bbMargin 8, estimateWeight 1.0
     - 52,036 (5)
     - 54,498 (7)
     - 1,542,579
   * - rows, bbMargin 8, estimateWeight 1.0, currCongWeightMult 1.3
     - 49,566 (7)
     - 52,308 (9)
     - 1,546,227

The best of them (floorplan ``rows``, bbMargin 8, estimateWeight 1.0,
currCongWeightMult 1.3), as nextpnr logged it:

::

   iter=4 wires=1497517 overused=58671 overuse=61016
   iter=5 wires=1515721 overused=52948 overuse=54693
   iter=6 wires=1531311 overused=49751 overuse=51214
   iter=7 wires=1546227 overused=49566 overuse=50895
   iter=8 wires=1559897 overused=50241 overuse=51545
   iter=9 wires=1572674 overused=52308 overuse=53632

bbMargin is router2's search margin around a net's bounding box (3 tiles by
default) and estimateWeight the weight of its distance estimate (1.25 by
default; 1.0 makes the search admissible), and currCongWeightMult the factor
by which the weight of present congestion grows each iteration (2.0 by
default). None of them changes the pattern. The floorplan lowers the minimum
by about 8%, the admissible estimate by a further 7% and the slower growth by
a further 5%, and each run still turns upwards after its minimum.

A heat map of the ``rows`` placement at router2's fifth iteration
(``router2/heatmap``) puts the overuse around the EBR rows: tile rows 16 to 27
(around row 22) and 72 to 92 (around rows 70 and 82) carry most of it, while
rows 28 to 66 carry little. By net, 31% of the overuse is on the windows' and
lanes' nets, 10% on the lane words, 5% on the window load entry, 4% on the
store write word and 7% on the key broadcast. By wire type, the third
iteration of the earlier heat map showed 57,054 unused against 6,507 overused
length-2 horizontal wires, so the overuse is local and not a shortage of wire
over the device.

Router1
=======

Router1 (single thread) was run on the floorplanned placements. The arcs
still queued after 1,800, 3,600, 5,400 and 7,200 s of routing are given in
the following table, with the earlier run without a floorplan (d652f9a,
--no-tmdriv, seed 1, runs/full_pnr_routing.rst) for comparison. Every run
starts with about 325,000 arcs. "Last" is the last line seen when this
record was written (arcs, seconds).

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - Placement
     - 1,800 s
     - 3,600 s
     - 5,400 s
     - 7,200 s
     - Last
   * - no floorplan, --no-tmdriv
     - 164,284
     - 140,417
     - 126,086
     - 114,083
     - 95,371 (11,839)
   * - rows, --no-tmdriv
     - 127,559
     - 103,892
     - 90,540
     - 79,794
     - 67,280 (12,670)
   * - split, --no-tmdriv
     - 131,110
     - 106,563
     - 96,327
     - 86,000
     - 73,916 (11,333)
   * - center, --no-tmdriv
     - 132,074
     - 104,981
     - 91,792
     - 82,079
     - 74,162 (10,062)
   * - rows, timing-driven
     - 163,233
     - 
     - 
     - 
     - 157,819 (2,023), stopped

The last lines of the ``rows`` run (iterations, arcs rerouted with and
without rip-up, arcs queued, seconds):

::

   Info:     800000 |   270383     527880 |  463   537 |     67280|      25.13   12670.48|
   Info:     801000 |   270796     528466 |  413   586 |     67065|      18.87   12689.35|

With the floorplan, router1 reaches a given queue length in about half the
time, and the three plans are within a few percent of each other. The
timing-driven placement routes no faster than placement without a
floorplan, and its run was stopped to free the machine. Every run clears
arcs more and more slowly: the ``rows`` run cleared about 13 arcs a second
in its second hour, about 6 in its third and about 2 in its fourth. The
runs were still going when this record was written, and none was near the
end of its queue.

Window-depth probe
==================

To see how routing depends on logic fill, the same RTL was synthesized with
bucket head windows of two entries and of one entry instead of four (``make
full TRIAL_WINDOW=2`` and ``TRIAL_WINDOW=1``, flow/synth_window.tcl,
synthesis keys 9e30df807f1a55e1-window2 and -window1). These netlists are not
the product and have not been simulated. Each was placed with the floorplan
``rows`` (--no-tmdriv, seed 1).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Netlist
     - LUT4
     - FF
     - Logic cells
     - Wire length
     - Router2 minimum (iteration), last
   * - product (four entries)
     - 59,799
     - 48,667
     - 70,927 (84%)
     - 508,596
     - 49,566 (7), 52,308 (9) [1]_
   * - two entries
     - 54,809
     - 41,651
     - 65,993 (78%)
     - 479,608
     - 27,210 (9), 27,905 (10) [1]_
   * - one entry
     - 48,917
     - 37,279
     - 60,087 (71%)
     - 457,572
     - 18,362 (8), 19,571 (10) [2]_

.. [1] bbMargin 8, estimateWeight 1.0, currCongWeightMult 1.3.
.. [2] bbMargin 8, estimateWeight 1.0.

With two-entry windows router2 also reached 31,951 overused wires (bbMargin 8
alone) and 28,518 (with estimateWeight 1.0) before turning upwards. Even at
71% fill router2 turns upwards after its minimum, so in this nextpnr router2
does not finish this design at any of the fills tried, and the remaining
attempts are with router1, nextpnr's default router for this device.

Router1 was also run on both probes' placements. When this record was
written, the two-entry probe had 47,735 of 293,073 arcs queued after
7,213 s, and the one-entry probe 29,211 of 266,503 after 5,289 s (seed 2 of
the same probe: 61,638 after 2,362 s). Both were still clearing arcs, more
slowly every hour, and neither had finished.

What limits routing
===================

Routing, not placement, is the limit, and it is local: the overuse sits in
the tile rows around the EBR rows that hold the bucket banks and their
logic. Each bank's 108-bit read word goes both to its lane's registers,
check and compare and to the engine's central read logic; the store's
108-bit write word and address go to all eight banks; and each bucket's
window loads its 400 flip-flops from one 100-bit bus and compares them with
the 63-bit key. At 84% logic fill these nets crowd the slices next to the
block RAMs. The floorplan halves router1's time to a given queue length but
not the slowing of its last hours, and smaller windows lower router2's
minimum roughly in proportion to the logic removed without making it
finish. The next steps are in the design rather than in the tools: keep the
lane words and the write word local to each pair of banks instead of
meeting in one central read and write path, and register the key once per
lane and window instead of broadcasting it to 40 compares per engine.
