# MPI matching offload, LFE5U-85F-8 production image

This repository holds the production image of an MPI matching offload for an HPC NIC card:
the RTL, constraints, flow, reference model, testbenches, protocol models and documents.
The image sits between the NIC ASIC's 18-pair LVDS links and four match engines, one per
process on the node, with a QSPI register slave for the board controller. The device is a
Lattice LFE5U-85F-8 in the CABGA756 package.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | units, resources, clocks and crossings, resets, pins and banks, link, engine, rates and latency, known issues |
| doc/interface.rst | ports and pins, flit and result formats, result order, QSPI protocol and timing, register map, contention outcomes |
| doc/design_review.rst | review findings with their fixes and covering tests |
| runs/ | records of the runs that decided something, with report excerpts and a placement picture |

## Build and test

The tools are Yosys (synth_ecp5), nextpnr-ecp5, ecppack, Verilator, Icarus Verilog and,
for the protocol models, rumur. `.ci/run` installs whatever of these is missing from
Debian's packages, and `make model` installs rumur.

The test command is

    bash .ci/run

which runs, side by side, `make lint`, the pin and bank check, `make sim-units` (the unit
testbenches, tb_bucket_store among them, the only CI test of `bucket_store`),
`make sim-engine` (the engine testbench against the linear-list reference model,
directed and generated cases), `make sim-top` (the CI selection of the bit-level
top-level testbench) and `make synth pack` (synthesis of the whole design and nextpnr
packing, both judged against the device, and the netlist's clock crossings judged against
flow/crossings.tsv), and then applies the planted faults of
flow/mutations.tsv, each in its own copy of the tree, after each check has passed on the
unchanged tree, failing unless every one is caught. Its last line is "N passed, M failed".

Full-size runs are make targets outside CI:

| Target | What it runs |
|---|---|
| make seeds | sign-off place and route of the whole design on seeds 1 to 4 side by side (flow/seeds.sh, one nextpnr each; seed 1 is committed), with timing-driven placement, the PLL clock constraints at placement and routing, router1 and no allow-fail, allow-unconstrained or trial setting, whatever the command line gives; flow/check_timing.py reports every clock against its target, hold, every crossing against its bound and the placement and routing time of each seed, and passes when seed 1 and at least one other meet all of them |
| make pnr | one seed, judged by the same checks; `ALLOW_FAIL=1`, `ROUTER`, `PNR_PLACER`, `PNR_OPTIONS`, `PNR_THREADS`, `PNR_ROUTE_SETTINGS` (nextpnr settings without an option, such as `router2/bbMargin/x=8`) and `PNR_FLOORPLAN` (`ebr`, the default, `ebr-center` or `none`) make a trial run, which flow/check_timing.py never passes as sign-off when it relaxes a check |
| make bitstream | ecppack of the committed seed |
| make full | the full-size trial run: synthesis, block RAM floorplan, placement for wire length (`--no-tmdriv`), routing with `--timing-allow-fail` and the `FULL_*` router settings of the Makefile, ecppack, a placement picture and the timing checks, which report it as a trial run; it fails while routing does not complete or a clock misses |
| make pnr-selftest | the checks of make seeds on a small four-clock design (tests/cases/flow_two_clock.v) on four seeds, with faulty variants and damaged results that each must fail (flow/pnr_selftest.sh), a few minutes |
| make ooc | the bucket store (`bucket_store`), its lane (`bucket_lane`), the engine and the posted store, each on seeds 1 to 3, and the link core placed and routed alone at 120 MHz, and the two link PHYs on their own pins at 200 MHz; the figures of each run are in runs/ (runs/engine_ooc.rst, runs/posted_area.rst, runs/lane_store_lean.rst, runs/release_1_0.rst) |
| make unit-costs | LUT, FF and EBR totals by unit from a synthesis without flattening (flow/unit_costs.py) |
| make rates | long engine and top-level runs that report operation rates and latency |
| make latency-bounds | `latency_triple` with both bucket stores at five phases of core_clk against tx_clk, walking every cell of arrivals, and the bound of K3 from flow/latency_bounds.py; `LATENCY_WALK=1` adds the cell walk of K4 (`latency_walk_cells`) in 80 parts for each store |
| make coverage | line coverage of the RTL under all testbenches (Verilator), failing below 90% |
| make netlist-smoke | the top-level smoke test on the synthesized netlist |
| make four-state | a short Icarus run that checks control outputs for unknowns after each reset |
| make model | the Murphi models of the link and the engine and their failing variants |
| make release | all of the above |

`make synth pack BUCKET_STORE=1` and `make lint BUCKET_STORE=1` select the lane bucket store
(`BUCKET_STORE` parameter of `mpo_top`) instead of the serial store, in a synthesis folder of
its own, and `BUCKET_STORE=1 tb/run_engine_tests.sh short` runs the engine suite with it.

`build/` holds every product. Each stage's folder is named by a hash of its inputs' content
(no file dates are compared), so an unchanged stage is not run again. Place and route runs in
two stages (flow/pnr.sh): placement writes placed.json, and routing reads it, so a router
setting can be changed without placing again. A third nextpnr reads the routed design and
writes routed_delays.json, the hold slack and crossing delays that flow/check_hold.py and
flow/check_timing.py judge (specification, Hold and crossing analysis).

## Status

Release 1.0 has not been made. The current RTL is that of commit 4312d15. It differs from
commit 47e2873 only in the lane bucket store (`bucket_store`), which now drains a header with
an uncorrectable handle word after every readable header, as the serial store does
(runs/drain_bad_order_lanes.rst). In 47e2873 the register pins (`irq_n`, `status`,
`qspi_io`) take the register reset without a clock edge, the serial store drains damaged
entries after every readable header, and the fit and crossing checks judge what they name
(runs/board_reset_pins.rst, runs/drain_bad_order.rst, runs/fit_crossing_checks.rst). The
default build does not instantiate `bucket_store`. Its synthesized netlist on 4312d15 is that
of 47e2873 apart from the counters of generated names, and `make seeds` on 4312d15 placed every
cell of the four seeds on the site that the run of 47e2873 gave it. Its seed 3 routed to the
bitstream configuration of seed 3 of 47e2873, byte for byte, with the same timing report
(runs/drain_bad_order_lanes.rst). The place and route figures below are therefore those of
47e2873. CI, the full top-level list, both engine suites, the
four-state run, the netlist smoke test and line coverage were run on 47e2873 or on later
commits with the same RTL, each from a clean clone, and both engine suites and the full
top-level list with either store again on 4312d15. `make seeds` on 47e2873, with the sign-off
settings and no time limit, routed seeds 2 and 3 in 15,211 and 14,457 s of router1; seeds 1
and 4 held about 12,000 arcs for over 3,600 s and were stopped, so `make seeds` fails on the
committed seed as well as on core_clk (runs/full_pnr_47e2873_routed.rst). On the two routed
seeds core_clk misses (69.78 and 74.04 MHz against 90), every other clock meets its target,
hold is met and every crossing lies within its bound; ecppack, run by hand with the command
of `make bitstream`, wrote a bitstream from seed 3. Not run on the RTL of 47e2873: `make rates` and
`make ooc` apart from the match engine. Not run on 4312d15 either: line coverage, the four-state
run and the netlist smoke test.
Figures name the commit and run that made them, and runs outside CI are recorded in runs/.

| Target | Status | Figure, run and commit |
|---|---|---|
| Fits the device | met with the serial bucket store, which routes at this fill on two of four seeds (runs/full_pnr_47e2873_routed.rst); not met with the lane store | 55,375 LUT4, 45,295 FF, 3,815 CCU2C, 408 TRELLIS_DPR16X4, 188 of 208 DP16KD and 67,959 of 83,640 logic cells (TRELLIS_COMB, 81.3%) after nextpnr's packing, `make synth pack` in the CI run of a clean clone of commit 47e2873; with the lane store (`make synth pack BUCKET_STORE=1`) 80,828 LUT4, 196 DP16KD and 95,544 logic cells (114.2%) on the RTL of commit 68cb18d, and `make pack` fails (K41, runs/fit_crossing_checks.rst). `make pack` runs flow/check_pack.py, which fails when the logic cells, the block RAMs or any other cell type in the utilisation that nextpnr prints after packing exceed the device totals given there, and when the logic cell or block RAM line is missing or unparsed; CI runs it on the serial store |
| Every port on its pin and I/O standard | met | flow/check_lpf.py and flow/pin_table.py check: 50 port bits, 0 errors (CI stages `constraints` and `pin-table`, commit e219c46) |
| Matching order against the linear-list model | met in the runs made | engine suite 119 passed, 0 failed plus the listed misses (serial store, CI in a clean clone of 47e2873); lane store 119 passed, 0 failed plus its 13 listed misses (4312d15); top-level CI selection 130 checks passed, 0 failed (47e2873); full top-level list (`tb/run_top_tests.sh`, 31 tests with `pll_core_loss` and `pll_core_loss_qspi`) 1,466 checks passed, 0 failed plus the four listed latency misses (clean clone of bc0af36, same RTL, 1,403 s; 1,382 on 6c51019 with 29 tests); on 4312d15 with `drain_handle_order` (32 tests) 1,554 passed, 0 failed plus the same four misses, and with the lane store 1,388 passed and 32 failed, all 32 in `ecc_bucket` (K52), plus the same four misses |
| 600 ns for a hit among 64 posted receives | met alone, and at the rated load within the head window with the engines in turn; not met at the rated load with the engine of each flit slot drawn at random (K49) or with deep hits, behind missed headers one flit apart, or behind a long stream of missed headers | single hit at 63: 554.8, 557.5, 560.4 and 546.5 ns (head in lanes 0 to 3, `latency`, one arrival each and not a bound over arrival phases); at 15 million operations a second per engine with hits at positions 0 to 7 and the engines in turn, worst 528.5 ns (`latency_load_window`); with the engine of each flit slot drawn at random, 525 of 4,800 hits above 600 ns, worst 1,056.1 ns (`latency_load_random`, K49, seed 1, both bucket stores, commit 5f4d10c, 425.1 ns in its round with the engines in turn); with hits at 0 to 63 the engines carry 8.51 million and hits wait up to 17.0 us (`latency_load`, commit 889b378, K45); behind 17 missed headers one flit apart up to 1,070.1 ns with the serial store, a bound over every cell (`latency_walk_cells`, build of 8766aee), and 1,072.7 ns with the lane store over 42 sampled arrivals, not a bound (`latency_walk_waiting`, K4, commit 5f4d10c); full top-level list on commit e219c46 and its latency tests on 889b378 with the same figures except `latency_load` (runs/latency_release.rst, runs/posted_area_ebr.rst); on 61b8eaa a stream of missed headers could hold an append for 859 cycles and a later posted hit for about 4 us (DR-24), fixed at b5ff0e4, where a header search waits at most five cycles for a claim scan |
| 600 ns for back-to-back deep hits | met for pairs, not met for a third header | the later of two hits leaves 542.0 to 574.9 ns after its first bit in all eight cases (`latency_pair`, commit e219c46, one arrival each), and the second of three headers within about 592.0 ns in every cell of `latency_triple`; a third header up to 853.4 ns, a bound over every arrival, clock offset within 100 ppm each and start-up phase of core_clk against tx_clk (the same with both bucket stores, 1,441 cells of each with figures of 775.36 to 852.03 ns and a latest of 853.14 ns, `make latency-bounds` on commit 8766aee, K3); the pair figures come from one arrival each and are not such bounds |
| Six core cycles per operation, matches within eight entries | not met with the serial store; met for first-entry matches, stored headers and alternation with the lane store, which does not fit | serial store (engine suite, CI, e219c46): header bursts 4.14 cycles per operation, stored headers 9.04 (K24), receives at the first entry 10.03 (K22), third 21.03 (K2), eighth 26.03 (K19), any-source heads 21.76 (K16), SR-6 run 26.03, distinct keys 10.11 and 15.11, alternating 8.57, receives that post 4.02, posted hits within the window 4.52 and at position 32 10.02 (K45), 4.03 and 9.52 with the waiting list in block RAM (commit 74115a9, whose random runs take up to 42% more cycles per operation, runs/posted_area_ebr.rst), eight sources at the eighth entry 26.03 (K19); lane store (RTL of 2259e2d): 4.14, 5.04, 5.03, 10.03, 15.03, 26.80, 15.03, 5.11 and 5.61, 5.56, 4.02, 4.52, 10.02 and 12.03 in the same order; 20,000-operation replays of `make rates` in the clean clone of 61b8eaa give the same figures as e219c46 except the posted hits (4.03 and 9.52), runs/release_1_0.rst, section 1 |
| core_clk 90 MHz on the full device | not met | routed 69.78 and 74.04 MHz (seeds 2 and 3, `make seeds` on commit 47e2873; seeds 1 and 4 did not finish routing), the worst path from the link core's TS2 range compare and flit accept to engine 3's operation queue, about 80% routing (runs/full_pnr_47e2873_routed.rst); 71.76 to 76.11 MHz on the netlist of commit 8d045d3 (runs/full_pnr_signoff.rst). Units alone at 120 MHz: match engine 91.01, 92.91 and 86.48 MHz on seeds 1 to 3 at commit 47e2873 (K46, runs/full_pnr_47e2873.rst; 89.29 to 94.31 MHz at d985ae5), posted store 120.02, 124.81 and 116.28 MHz at commit 889b378 (seed 3 misses, runs/posted_area_ebr.rst), link core 130.31 MHz (met, e219c46) |
| rx_clk 150 MHz on the full device | met | routed 175.59 and 160.72 MHz (seeds 2 and 3, commit 47e2873, runs/full_pnr_47e2873_routed.rst); the PHYs alone at 200 MHz reach rx_clk 185.63 MHz and tx_clk 252.08 MHz (`make ooc`, e219c46, K28) |
| tx_clk 150 MHz, reg_clk 50 MHz | met | routed tx_clk 240.56 and 229.67 MHz, reg_clk 135.91 and 121.61 MHz (seeds 2 and 3, commit 47e2873, runs/full_pnr_47e2873_routed.rst); tx_clk 139.31 to 141.90 MHz on 8d045d3, before the FIFO read was restructured |
| Whole design, four seeds with sign-off settings, hold and crossings checked | not met | `make seeds` on commit 47e2873 (81.3%, static timing-driven placement, floorplan `rows`, router1, no allow-fail, no time limit): seeds 2 and 3 routed in 15,211 and 14,457 s, seeds 1 and 4 held about 12,000 arcs from 12,600 s on and were stopped after 16,261 and 16,448 s, and two more seeds (5, 6) stopped at about 12,200 arcs; on seeds 2 and 3 only core_clk misses, hold is met (worst slack 0.347 ns on every clock) and every crossing row is reached and within its bound, the QSPI pins at 1.34 ns against 2 ns and 3.35 ns against 5 ns (runs/full_pnr_47e2873_routed.rst). Placement for wire length (`--no-tmdriv`, a trial setting) routed all four seeds in 10,763 to 13,344 s with core_clk 53.28 to 59.19 MHz and rx_clk missing on two seeds |
| Line coverage of the RTL at least 90% | met | 94.25% (1,884 of 1,999 lines, both bucket stores in the figure), `make coverage` in a clean clone of 7315f6d (RTL of 47e2873), 1,183 s; 93.90% on 61b8eaa |
| Murphi models | met for what they model | `make model` in a clean clone of commit 01b6e5c (models as at c0c00e4) with an empty home folder: 25 runs pass as judged, 859 s; on commit c0c00e4 in its working tree: 25 runs of the link, engine and lane models pass as judged, 740 s, with the link model following the TS1 row of the interface document (runs/model/model_checks.rst, section 11); 24 runs in the clean clone of 61b8eaa (792 s); the models do not cover the claim scan stopped by header searches (K48) |
| Four-state run after each reset | met | `make four-state`: 24 passed, 0 failed, clean clone of 47e2873 |
| Netlist smoke test | met | `make netlist-smoke` (Verilator) on the netlist of 47e2873: 16 passed, 0 failed, 790 s in a clean clone |
| Planted faults | met | M1, M2, M4, M5 and M6 caught, M3 listed as equivalent, M5 and M6 placed in the lane bucket store rather than drawn (flow/mutations.tsv, runs/lane_store_faults.rst), every check passing first on the unchanged tree, CI stage `mutants`, clean clone of 126d327 |
| CI time | 27.9 minutes on the build machine, not met (K54); 18.1 minutes for c1fc5d3 on the CI host | `bash .ci/run` in a clean clone of commit 126d327 (RTL of 4312d15) with an empty home folder: 8 passed, 0 failed, 1,672 s, of which 1,602 s is the Verilator build of the top-level CI selection, mostly one C++ file compiled on one core; 1,700 s for 67835c1 with the planted faults after the other stages; in a clean clone of commit abddd33 (RTL of 4312d15) with an empty home folder: 8 passed, 0 failed, 1,049 s while two seeds of `make seeds` were routing; in a clean clone of commit 01b6e5c (RTL of 47e2873) with an empty home folder: 8 passed, 0 failed, 892 s beside `make model`; in a clean clone of commit 47e2873 with an empty home folder: 8 passed, 0 failed, 526 s while the four seeds of `make seeds` were placing; on bc0af36, 8 passed, 0 failed in 949 s while the four seeds were routing |

## Known issues

The full list, with reasons, is the "Known issues" section of doc/specification.rst. The
main open items are listed here.

| Issue | Reason |
|---|---|
| Timing not met on the full device (K15, K46) | the match engine alone reaches 86.48 to 92.91 MHz at 120 MHz aimed (commit 47e2873), its worst paths inside the serial store's count select and state logic; the whole design routes at core_clk 69.78 and 74.04 MHz (seeds 2 and 3 of 47e2873) |
| Device fill (K1, K15, K41) | 81.3% of the logic cells with the serial store (47e2873); with the sign-off settings router1 needs 14,457 to 15,211 s and finishes on two of four seeds, the others holding about 12,000 arcs (runs/full_pnr_47e2873_routed.rst), with the overuse along the block RAM rows in the serial stores' lanes and lane words (runs/full_pnr_47e2873.rst); the lane store does not fit (114%) |
| Receive rate (K2, K16, K19, K22, K24) | the serial store makes every access one at a time; the lane store meets six cycles for first-entry matches but does not fit |
| Three back-to-back deep posted hits (K3) | a pair shares one sweep and meets 600 ns; a third header waits for the whole first sweep, up to 853.4 ns over every arrival, clock offset and start-up phase |
| Posted hit behind missed headers one flit apart (K4, SR-5) | P takes five cycles for each missed header; with the serial store up to 1,070.1 ns, a bound over every cell (the 40 serial-store parts of `make latency-bounds LATENCY_WALK=1`, run from the build of 8766aee, 1,064.6 ns behind the walk); with the lane store 1,072.7 ns over 42 sampled arrivals, not a bound, because its 40 parts were not run; 359.6 ns four flit times apart |
| Rated load in any engine order (K49) | an engine that takes several operations in a row falls behind at about four cycles an operation; with the engine of each flit slot drawn at random 525 of 4,800 hits within the head window miss 600 ns, the worst by 456.1 ns; met with the engines in turn |
| Posted-side throughput at the rated load (K45) | hits behind the posted window are searched one RAM row a cycle; with hits at 0 to 63 the engines carry 8.20 million operations a second against 15 |
| Waiting list in block RAM (K4, K48) | with receives in the posted rows each missed header's search can wait up to five cycles for the claim scan, and no case measures a posted hit behind such a stream; an uncorrectable word of waiting list figures fences the engine but leaves its operation number untrusted; the claim scan beside a search is not in the engine model; DR-24 to DR-27 found by review and fixed at b5ff0e4, placed and routed whole on 47e2873 |
| Scrub (K29, K43) | the lane store has no sweep; the serial store's sweep gets almost no cycles during a steady stream of receives |
| Lane store timing (K47) | the lane store alone routes at 56.06 to 62.85 MHz, because the command handshake between the store and its lanes is combinational both ways |
| Lane store tests (K42, K44) | the lane unit testbench fails 8 of 22 groups after the repair moved into the store; a lane's write queue never fills in the engine runs |
| A kept header lost with a second bad handle word in its bank (K30) | engine case listed for both bucket stores |
| Bucket ECC test with the lane store (K52) | the top-level test ecc_bucket aims its double flips at a relink, which the lane store applies only for groups 0 and 2, so four of its six groups fail with `BUCKET_STORE` 1 (listed) |
| CI test of the lane bucket store (K53) | tb_bucket_store (`make sim-units`) is the only CI test of `bucket_store`; it has no case of the stamp limit or the stamp wrap and double-flips bank word groups 1, 2 and 4 only, and a fault drawn in bucket_lane.v or bucket_tree.v is given to the engine suite, which runs the serial store |
| CI time (K54) | 1,672 s on the build machine for 126d327, the Verilator build of the top-level CI selection taking 1,602 s of it; the CI host took 1,088 s for c1fc5d3 |
| Error counts of the lane store (K50) | errors that several lanes report in one cycle count once |
| Hold coverage and the QSPI pins (K23, K33) | hold met on the routed seeds of 47e2873, the global spine skew and the edge-clock IOLOGIC inputs not covered; the QSPI pin paths lie within their allocation there (1.34 and 3.35 ns), and no test covers the release of a read that the master ends early |
| Nothing tried on a board (K11) | out of scope |
