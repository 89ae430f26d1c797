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
| make seeds | place and route of the whole design on seeds 1 to 4 (seed 1 is committed), clock, hold and crossing checks |
| make pnr | one seed; `ALLOW_FAIL=1`, `ROUTER`, `PNR_PLACER`, `PNR_OPTIONS`, `PNR_THREADS`, `PNR_ROUTE_SETTINGS` (nextpnr settings without an option, such as `router2/bbMargin/x=8`) and `PNR_FLOORPLAN` (`ebr`, the default, `ebr-split`, `ebr-center` or `none`) make a trial run, which flow/check_timing.py never passes as sign-off |
| make bitstream | ecppack of the committed seed |
| make full | the full-size trial run: synthesis, block RAM floorplan, placement, routing with the `FULL_*` router settings of the Makefile, ecppack, a placement picture and the timing checks; it fails while routing does not complete or a clock misses. `TRIAL_WINDOW=<n>` builds a routability probe with n-entry bucket windows instead of the product (not simulated) |
| make ooc | the bucket store, the engine and the link core placed and routed alone at 120 MHz |
| make rates | long engine and top-level runs that report operation rates and latency |
| make coverage | line coverage of the RTL under all testbenches (Verilator), failing below 90% |
| make netlist-smoke | the top-level smoke test on the synthesized netlist |
| make four-state | a short Icarus run that checks control outputs for unknowns after each reset |
| make model | the two Murphi models and their failing variants |
| make release | all of the above |

`build/` holds every product. Each stage's folder is named by a hash of its inputs' content
(no file dates are compared), so an unchanged stage is not run again. Place and route runs in
two stages (flow/pnr.sh): placement writes placed.json, and routing reads it, so a router
setting can be changed without placing again.

## Status

Figures name the commit and run that made them. Runs outside CI are recorded in runs/.

| Target | Status | Figure, run and commit |
|---|---|---|
| Fits the device | met | 59,799 LUT4 (71.5%), 48,667 FF, 184 of 208 DP16KD, `make synth`, commit d652f9a; 70,927 logic cells (84%) in nextpnr (runs/full_pnr_routing.rst) |
| Every port on its pin and I/O standard | met | flow/check_lpf.py: 50 port bits, 0 errors (CI stage `constraints`) |
| Matching order against the linear-list model | met in the runs made | engine suite 37 runs pass plus one listed miss (DR-1 to DR-3, SR-1 to SR-5, the Murphi traces, overflow, drain, ECC), top-level CI selection 72 checks pass, `bash .ci/run` in a clean clone of commit 20a6f0b; full top-level list (`tb/run_top_tests.sh`, eleven tests) 256 checks pass plus the listed miss `latency_pair`, RTL of commit d652f9a; `make rates`: 20,000-operation runs of seven engine generators and the top-level smoke pass, the chain generator is a listed miss (runs/rates.rst) |
| 600 ns for a hit among 64 posted receives | met | worst 574.2 ns (head lanes 0 to 3: 574.2, 562.4, 550.7, 572.4 ns), top-level `latency` test, commit d652f9a |
| 600 ns for back-to-back deep hits | not met | 940.9 ns for the second of two hits at positions 60 and 59, top-level `latency_pair` test (listed miss), commit d652f9a (DR-11, K3) |
| Six core cycles per operation, matches within eight entries | not met | header bursts 4.12 cycles per operation; receives matching at the eighth entry 24.02 (listed miss K19); any-source window hits 13 (K16); `make rates`, commit 27ac128 (runs/rates.rst) |
| core_clk 90 MHz on the full device | not met | 36.1 to 55.1 MHz estimated after placement, d652f9a netlist, eight placements with and without the block RAM floorplan (runs/full_pnr_routing.rst, runs/full_pnr_floorplan.rst); the engine routed alone reaches 89.31 MHz and the bucket store 100.35 MHz against 120 |
| rx_clk 150 MHz on the full device | not met | 73.5 to 146.7 MHz estimated after placement, d652f9a netlist (146.7 with placement for wire length); the receive PHY alone reached 204 MHz (runs/engine_rework.rst) |
| tx_clk 150 MHz, reg_clk 50 MHz | open: estimates only | tx_clk 96.7 to 155.1 MHz (155.1 with the floorplan and timing-driven placement), reg_clk 79.0 to 143.6 MHz estimated after placement, d4f0ed0 and d652f9a netlists (runs/full_pnr_routing.rst, runs/full_pnr_floorplan.rst); no routed figure |
| Whole design routed; four seeds, hold and crossings checked | not met | no run of the product finished routing (d652f9a netlist). With the block RAM floorplan, router1 had 79,794 of 324,766 arcs queued after 7,200 s (114,083 without it) and 67,280 after 12,670 s, clearing about two a second (runs/full_pnr_floorplan.rst); router2 falls to about 50,000 overused wires and rises again with every setting tried, and does so at 71% fill as well; router1 had not finished a 71% probe after 5,289 s (K15); no bitstream |
| Line coverage of the RTL at least 90% | met | 97.70% (1,145 of 1,172 lines), `make coverage`, commit 27ac128 (RTL of d652f9a) |
| Murphi models | met | `make model`: both models pass and every failing variant reaches its error (runs/model/model_checks.rst); run again from a clean clone of commit adb9c66 in 7 min 33 s |
| Four-state run after each reset | met | `make four-state`: 24 passed, 0 failed, RTL of commit d652f9a |
| Netlist smoke test | met | `make netlist-smoke` (Verilator): 16 passed, 0 failed on the netlist of commit d652f9a, 29 min to build (runs/netlist_smoke.rst) |
| Planted faults | met | M1, M2 and M4 caught, M3 listed as equivalent (flow/mutations.tsv), CI of commit 555e88b |
| CI time | 19.2 minutes | `bash .ci/run` in a clean clone of commit 555e88b, 7 passed, 0 failed, on a machine also running six place-and-route runs (the commits after it change only documents, run records and flow scripts that CI does not run) |

## Known issues

The full list, with reasons, is the "Known issues" section of doc/specification.rst. The
main open items are listed here.

| Issue | Reason |
|---|---|
| Whole design not routed, timing not met (K15) | routing does not finish at 84% logic fill: router1 is still clearing a few arcs a second after hours, router2 turns upwards after its fifth to ninth iteration; the overuse lies around the EBR rows on the bucket stores' nets; no block reaches 120 MHz alone (engine 89.31 MHz, bucket store 100.35 MHz) |
| Receive rate beyond the head window and for any-source hits (K2, K16, K19) | the eight-entry bucket window did not fit, so the default window is four entries and deeper matches walk the bank at 18 + n cycles |
| Back-to-back deep posted hits over 600 ns (K3, DR-11) | one posted search at a time; 940.9 ns measured, test kept as a listed miss |
| More than 16 missed headers behind one walking receive (K4, SR-5) | the waiting list holds 16 headers |
| Training rules L2 and L3 not applied by link_core (K12) | a stalled training restarts by the 11.6 ms time-out |
| Chain-generator rate runs (K21), four-seed place and route, bitstream | the chain rate runs stop at their one-hour limit and are listed misses; place and route does not finish (K15) |
| Error injection reaches only the link bits of a bank word (K17) | a fault that drops the window reload after a corrected refill is not caught |
| Nothing tried on a board (K11) | out of scope |
