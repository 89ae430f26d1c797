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

which runs, side by side, `make lint`, the pin and bank check, `make sim-units`,
`make sim-engine` (the engine testbench against the linear-list reference model,
directed and generated cases), `make sim-top` (the CI selection of the bit-level
top-level testbench) and `make synth pack` (synthesis of the whole design and nextpnr
packing), and then applies the planted faults of flow/mutations.tsv, failing unless every
one is caught. Its last line is "N passed, M failed".

Full-size runs are make targets outside CI:

| Target | What it runs |
|---|---|
| make seeds | sign-off place and route of the whole design on seeds 1 to 4 side by side (flow/seeds.sh, one nextpnr each; seed 1 is committed), with timing-driven placement, the PLL clock constraints at placement and routing, router1 and no allow-fail, allow-unconstrained or trial setting, whatever the command line gives; flow/check_timing.py reports every clock against its target, hold, every crossing against its bound and the placement and routing time of each seed, and passes when seed 1 and at least one other meet all of them |
| make pnr | one seed, judged by the same checks; `ALLOW_FAIL=1`, `ROUTER`, `PNR_PLACER`, `PNR_OPTIONS`, `PNR_THREADS`, `PNR_ROUTE_SETTINGS` (nextpnr settings without an option, such as `router2/bbMargin/x=8`) and `PNR_FLOORPLAN` (`ebr`, the default, `ebr-center` or `none`) make a trial run, which flow/check_timing.py never passes as sign-off when it relaxes a check |
| make bitstream | ecppack of the committed seed |
| make full | the full-size trial run: synthesis, block RAM floorplan, placement for wire length (`--no-tmdriv`), routing with `--timing-allow-fail` and the `FULL_*` router settings of the Makefile, ecppack, a placement picture and the timing checks, which report it as a trial run; it fails while routing does not complete or a clock misses |
| make pnr-selftest | the checks of make seeds on a small four-clock design (tests/cases/flow_two_clock.v) on four seeds, with faulty variants and damaged results that each must fail (flow/pnr_selftest.sh), a few minutes |
| make ooc | the bucket store (`bucket_store`), its lane (`bucket_lane`), the engine and the posted store, each on seeds 1 to 3, and the link core placed and routed alone at 120 MHz, and the two link PHYs on their own pins at 200 MHz; the `bucket_lane` entry was run alone (runs/lane_store_lean.rst), the `bucket_store` entry has not been run |
| make unit-costs | LUT, FF and EBR totals by unit from a synthesis without flattening (flow/unit_costs.py) |
| make rates | long engine and top-level runs that report operation rates and latency |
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

Figures name the commit and run that made them. Runs outside CI are recorded in runs/.
The synthesized RTL last changed in the merges of this work: commit a913421 (a receive is posted without a walk while the bucket store holds no header), b0e8c78 (a result takes over the last transmit stage only once the transmit FIFO holds two flits), cf51e11 (posted store smaller and at 120 MHz alone, runs/posted_area.rst) and 88bc83c (bucket scrub of the serial store); before that in commit 7c118e3 (128-header waiting list, posted scrub) and in commit cafb75d (a new result takes the place of an idle flit in the link core's last transmit stage; a receive that meets an uncorrectable word of its own header keeps that header for the drain). Three faster bucket stores (overlapped lanes, batched passes and head lists) were built, measured and removed, because none of them fits the device (specification, Choice of bucket store).

| Target | Status | Figure, run and commit |
|---|---|---|
| Fits the device | met with the serial bucket store, but too full to route | 60,853 LUT4, 41,670 FF, 184 of 208 DP16KD, 78,855 logic cells (94%) in nextpnr's packing with the bucket scrub, `make synth pack`, commit 88bc83c; 58,695 LUT4 and 76,437 logic cells (91%) with the smaller posted store and without the bucket scrub, commit cf51e11 (77,878, 93%, on commit aa72fe5; 67,612, 80%, before the waiting list and the posted scrub on commit 0f44e40); with the lane store (`make synth pack BUCKET_STORE=1`) 82,749 LUT4, 102,923 logic cells (123%), commit c2ed988 (104,935 on its base 6aef925, 106,174 on commit ac56586, 126,788 on commit 4c4560b) (K41, runs/lane_store_lean.rst) |
| Every port on its pin and I/O standard | met | flow/check_lpf.py: 50 port bits, 0 errors (CI stage `constraints`) |
| Matching order against the linear-list model | met in the runs made | engine suite on commit dc38985: 82 runs pass plus 8 listed rate misses (DR-1 to DR-3, DR-14 to DR-18, SR-1 to SR-6, overlap_horizon and OR-2 to OR-10, the Murphi traces of both engine models, the head-list cases, the uncorrectable own-word cases, overflow, drain, ECC, the any-source-heavy and deep-chain generators); full top-level list (`tb/run_top_tests.sh`, 25 tests) 1,319 passed, 0 failed plus the three listed latency misses on commit b0e8c78 (runs/latency_release.rst); engine suite 105 passed (serial store) and 111 passed (lane store) plus the listed misses on the RTL of commit a913421; top-level CI selection 89 passed, 0 failed on commit 9931a0e |
| 600 ns for a hit among 64 posted receives | met alone and at the rated load within the head window; not met behind bursts or at the rated load with deep hits | worst 546.5 ns (head in lanes 0 to 3: 538.1, 540.9, 527.0, 546.5 ns), top-level `latency` test with a check of the head lane; at 15 million operations a second per engine with hits at positions 0 to 7, worst 511.9 ns (`latency_load_window`); with hits at 0 to 63 the engines carry 7.98 million and hits wait up to 17.8 us (`latency_load`, K45); behind 17 missed headers one flit apart 1,047.9 ns (`latency_walk_waiting`, K4); all commit a913421 (runs/latency_release.rst) |
| 600 ns for back-to-back deep hits | met for pairs, not met for a third header | the later of two hits leaves 538.1 to 570.8 ns after its first bit in all eight cases (63 and 62, 60 and 59, head in lanes 0 to 3), top-level `latency_pair`; a third header behind the pair 788.1 to 800.8 ns (`latency_triple`, K3); commit a913421 |
| Six core cycles per operation, matches within eight entries | not met | header bursts 4.12 cycles per operation; receives matching at the first entry 11.03 (K22), at the third 22.02 (K2), at the eighth 27.02 (K19), any-source heads 22.75 (K16), SR-6 run 27.02, distinct keys 11.08 and 16.08, stored headers 9.03 (K24), alternating 10.06, engine suite on commit 2b7b01a, unchanged on dc38985; receives that post 4.01, posted hits alternating with them 4.52 within the window and 10.51 at position 32 (K45), eight sources at the eighth entry 26.03 (K19), commit a913421; 20,000-operation replays on commit 1e50cb3 (runs/rates.rst) |
| core_clk 90 MHz on the full device | not met | routed 76.11, 74.31, 73.55 and 71.76 MHz (seeds 1 to 4), netlist of commit 8d045d3, sign-off settings (runs/full_pnr_signoff.rst); worst paths from the core reset register (2,819 sinks, split into copies from commit 9a2a087, not routed to the end) and through the serial bucket store and result logic, 12 cells, about 80% routing. Units alone at 120 MHz: posted store 127.39, 120.69 and 125.14 MHz (seeds 1 to 3, commit cf51e11, met; 114.34, 108.65 and 109.10 MHz at commit aa72fe5), link core 162.42 MHz, match engine 95.92, 88.18 and 87.89 MHz (seeds 1 to 3, commit a4fb305, not met, K46, runs/engine_ooc.rst; 85.08, 88.41 and 84.75 MHz at commit aa72fe5) |
| rx_clk 150 MHz on the full device | met on run B | routed 168.52, 171.88, 172.56 and 176.27 MHz (seeds 1 to 4), netlist of commit 8d045d3 (runs/full_pnr_signoff.rst); the PHYs alone at 200 MHz reach rx_clk 175.28 to 187.20 MHz (K28) |
| tx_clk 150 MHz, reg_clk 50 MHz | tx_clk not met, reg_clk met | routed tx_clk 140.73, 141.90, 141.40 and 139.31 MHz, reg_clk 128.12 to 143.43 MHz (seeds 1 to 4), netlist of commit 8d045d3; the tx_clk path is the FIFO read that commit 3feabe1 restructures (the PHYs alone then reach 223.11 to 239.98 MHz), not yet routed in the full design |
| Whole design, four seeds with sign-off settings, hold and crossings checked | not met | `make seeds` settings on four seeds (runs/full_pnr_signoff.rst): the netlist of commit 8d045d3 routed on seeds 1 to 4 in 8,442 to 8,662 s and packed by ecppack; no seed meets core_clk and tx_clk; hold met on every seed (worst slack 0.347 ns, project analysis, K23); every crossing within its bound except X7 (fixed in commit 2a9b869, not routed) and the QSPI pins X12 (K33). The RTL of commit 60baa13 (run C, four seeds) and of commit 9a2a087 (run D, two seeds, core reset copies) at 80% of the logic cells did not finish routing: 11,346 to 18,082 arcs still queued after 14,654 to 15,137 s (runs/full_pnr_signoff.rst); no later RTL has been placed |
| Line coverage of the RTL at least 90% | met for the default build | 95.80% (1,345 of 1,404 lines), `make coverage` on the RTL of commit dc38985 (95.94% on 6a95178) |
| Murphi models | met | `make model` on the RTL of commit 9dd3792: 37 runs of the link and engine models and of the overlapped bucket-side model, since removed with its store, and every failing variant reaches its error; run in two parts under load, the second from the variant whose accepted error text was widened, 3,507 s and 2,302 s (runs/model/model_checks.rst, section 8). `make model` has not been run since the removal |
| Four-state run after each reset | met | `make four-state`: 24 passed, 0 failed, RTL of commit dc38985 |
| Netlist smoke test | met | `make netlist-smoke` (Verilator): 16 passed, 0 failed on the netlist of commit 1e50cb3, 1,691 s to build (runs/netlist_smoke.rst) |
| Planted faults | met | M1, M2 and M4 caught, M3 listed as equivalent (flow/mutations.tsv), `flow/mutate.py run` on commit 75a9d7e |
| CI time | 17.2 minutes | `bash .ci/run` in a clean clone of commit de4426c with an empty home folder, 7 passed, 0 failed, in 1,034 s while the engine suites of the other bucket stores shared the machine; the commits after de4426c change only documents and records |

## Known issues

The full list, with reasons, is the "Known issues" section of doc/specification.rst. The
main open items are listed here.

| Issue | Reason |
|---|---|
| Timing not met on the full device (K15) | the serial bucket store's decision path and the engine's result logic limit core_clk to 71.76 to 76.11 MHz on the netlist of 8d045d3; the RTL at 79 to 80% of the logic cells routes far more slowly (runs/full_pnr_signoff.rst) |
| Receive rate (K2, K16, K19, K22, K24) | the serial bucket store makes every access one at a time, so the rate is not met |
| Three back-to-back deep posted hits (K3) | a pair shares one sweep and meets 600 ns; a third header waits for the next sweep, 788.1 to 800.8 ns |
| Device fill (K1, K15, K41) | the 128-header waiting list and the posted scrub brought the design to 93% of the logic cells, the bucket scrub adds about 1%, and the smaller posted store takes about 2% back (not placed); at 93% four seeds placed at about 53 MHz estimated core_clk and did not finish routing (runs/full_pnr_fill93.rst); the lane store does not fit (123% of the logic cells, commit c2ed988) |
| Posted hit behind missed headers (K4, SR-5) | the 128-header waiting list is built; the hit no longer waits for the walk, but P takes five cycles for each missed header, so 17 of them one flit apart delay it to 1,047.9 ns (359.5 ns four flit times apart) |
| Posted-side throughput at the rated load (K45) | hits behind the posted window are searched one RAM row a cycle; with hits at positions 0 to 63 the engines carry 7.98 million operations a second against 15 and the hits wait behind full operation queues; within the window the load is carried and met |
| Bucket scrub during receive streams (K43) | the serial store's sweep takes only idle and insert cycles, so a steady stream of receives leaves it almost none |
| Lane write queue never fills (K44) | the bucket side sends one command at a time, so a lane queues at most one write and the full-queue path is not exercised |
| Scrubber in the posted store and the serial bucket store, none in the lane store (K29); a kept header lost only with a second bad handle word in its bank (K30) | the lanes have no sweep, because the lane store does not fit yet; K30 found by reading |
| Hold coverage and the QSPI pins (K23, K33) | hold met on the routed seeds, but the global spine skew is not covered; the QSPI registers are now in the I/O cells and within budget alone, but the whole design has not been routed with them |
| Nothing tried on a board (K11) | out of scope |
