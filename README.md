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
| make pnr | one seed, judged by the same checks; `ALLOW_FAIL=1`, `ROUTER`, `PNR_PLACER`, `PNR_OPTIONS`, `PNR_THREADS`, `PNR_ROUTE_SETTINGS` (nextpnr settings without an option, such as `router2/bbMargin/x=8`) and `PNR_FLOORPLAN` (`ebr`, the default, `ebr-split`, `ebr-center` or `none`) make a trial run, which flow/check_timing.py never passes as sign-off when it relaxes a check |
| make bitstream | ecppack of the committed seed |
| make full | the full-size trial run: synthesis, block RAM floorplan, placement for wire length (`--no-tmdriv`), routing with `--timing-allow-fail` and the `FULL_*` router settings of the Makefile, ecppack, a placement picture and the timing checks, which report it as a trial run; it fails while routing does not complete or a clock misses. `TRIAL_WINDOW=<n>` builds a routability probe with n-entry bucket windows instead of the product (not simulated) |
| make pnr-selftest | the checks of make seeds on a small four-clock design (tests/cases/flow_two_clock.v) on four seeds, with faulty variants and damaged results that each must fail (flow/pnr_selftest.sh), a few minutes |
| make ooc | the bucket store, the engine, the posted store, the link core and the bucket lane (`match_lane`) placed and routed alone at 120 MHz, and the two link PHYs on their own pins at 200 MHz |
| make unit-costs | LUT, FF and EBR totals by unit from a synthesis without flattening (flow/unit_costs.py) |
| make rates | long engine and top-level runs that report operation rates and latency |
| make coverage | line coverage of the RTL under all testbenches (Verilator), failing below 90% |
| make netlist-smoke | the top-level smoke test on the synthesized netlist |
| make four-state | a short Icarus run that checks control outputs for unknowns after each reset |
| make model | the three Murphi models (link, engine, overlapped bucket side) and their failing variants |
| make release | all of the above |

`build/` holds every product. Each stage's folder is named by a hash of its inputs' content
(no file dates are compared), so an unchanged stage is not run again. Place and route runs in
two stages (flow/pnr.sh): placement writes placed.json, and routing reads it, so a router
setting can be changed without placing again. A third nextpnr reads the routed design and
writes routed_delays.json, the hold slack and crossing delays that flow/check_hold.py and
flow/check_timing.py judge (specification, Hold and crossing analysis).

## Status

Figures name the commit and run that made them. Runs outside CI are recorded in runs/.

| Target | Status | Figure, run and commit |
|---|---|---|
| Fits the device | met | 49,105 LUT4 (58.7%), 37,279 FF, 184 of 208 DP16KD, `make synth`, commit 0d41d17 (one-entry bucket windows); 60,233 logic cells (72%) in nextpnr; with four-entry windows 59,799 LUT4 and 84% of the logic cells (runs/full_pnr_window_depth.rst) |
| Every port on its pin and I/O standard | met | flow/check_lpf.py: 50 port bits, 0 errors (CI stage `constraints`) |
| Matching order against the linear-list model | met in the runs made | RTL of commit 0d41d17: engine suite 37 runs pass plus the listed rate misses (DR-1 to DR-3, SR-1 to SR-5, the Murphi traces, overflow, drain, ECC), top-level CI selection 72 checks pass, full top-level list (`tb/run_top_tests.sh`, eleven tests) 256 checks pass plus the listed miss `latency_pair`; `make rates`: 20,000-operation runs of all eight engine generators and the top-level smoke pass (runs/rates.rst) |
| 600 ns for a hit among 64 posted receives | met | worst 574.2 ns (head lanes 0 to 3: 574.2, 562.4, 550.7, 572.4 ns), top-level `latency` test, commits d652f9a and 0d41d17 |
| 600 ns for back-to-back deep hits | not met | 940.9 ns for the second of two hits at positions 60 and 59, top-level `latency_pair` test (listed miss), commit d652f9a (DR-11, K3) |
| Six core cycles per operation, matches within eight entries | not met | header bursts 4.12 cycles per operation; receives matching at the first entry 11.03 (listed miss K22), at the third 22.02 (K2) and at the eighth 27.02 (K19), commit 0d41d17; `make rates` at the one-entry window: every generator run passes, chain generator 72.39 (runs/rates.rst) |
| core_clk 90 MHz on the full device | not met | routed 56.89, 47.48 and 49.14 MHz (seeds 1 to 3), commit 0d41d17, `make full` (runs/full_pnr_window_depth.rst); critical path inside a bucket store, walk decision to command acceptance and stamp room, 16 levels, 81% routing; the engine routed alone reaches 89.31 MHz and the bucket store 100.35 MHz against 120 |
| rx_clk 150 MHz on the full device | not met | routed 135.54, 142.57 and 135.67 MHz (seeds 1 to 3), commit 0d41d17; critical path the framing loop, six levels; the receive PHY alone reached 204 MHz (runs/engine_rework.rst) |
| tx_clk 150 MHz, reg_clk 50 MHz | tx_clk met on seed 1 only, reg_clk met | routed tx_clk 151.15, 134.97 and 134.83 MHz (seeds 1 to 3), reg_clk 113.12, 112.73 and 100.92 MHz, commit 0d41d17 |
| Whole design routed; four seeds, hold and crossings checked | routed; sign-off not met | commit 0d41d17 routed on seeds 1, 2 and 3 with router1 in 10,441, 10,352 and 11,538 s and packed by ecppack (`make full`, `--timing-allow-fail`); four-seed sign-off not run; hold unchecked, nextpnr printed no hold analysis (K23); two crossings over the check's one-period bound, rx_clk to core_clk 22.29 ns and reg_clk to core_clk 11.53 ns (K20). Four-entry windows (84% fill) and two-entry windows (78%) did not finish routing within 12,670 and 13,580 s (runs/full_pnr_window_depth.rst) |
| Line coverage of the RTL at least 90% | met | 97.70% (1,145 of 1,172 lines), `make coverage` on the RTL of commit 0d41d17, with the bucket unit bench still at its former depth of four; the same figure on the RTL of d652f9a (commit 27ac128) |
| Murphi models | met | `make model`: both models pass and every failing variant reaches its error (runs/model/model_checks.rst); run again from a clean clone of commit adb9c66 in 7 min 33 s |
| Four-state run after each reset | met | `make four-state`: 24 passed, 0 failed, RTL of commits d652f9a and 0d41d17 |
| Netlist smoke test | met on the four-entry netlist | `make netlist-smoke` (Verilator): 16 passed, 0 failed on the netlist of commit d652f9a, 29 min to build (runs/netlist_smoke.rst); not run on the one-entry netlist of 0d41d17 |
| Planted faults | met | M1, M2 and M4 caught, M3 listed as equivalent (flow/mutations.tsv), CI of commit 355c9d1 |
| CI time | 16.1 minutes | `bash .ci/run` in a clean clone of commit 355c9d1 with an empty HOME, 7 passed, 0 failed (the commits after it change only documents) |

## Known issues

The full list, with reasons, is the "Known issues" section of doc/specification.rst. The
main open items are listed here.

| Issue | Reason |
|---|---|
| Timing not met on the full device (K15) | routed core_clk 56.89 MHz against 90 and rx_clk 135.54 MHz against 150; the bucket store's decision, command acceptance and capacity checks form one cycle; no block reaches 120 MHz alone (engine 89.31 MHz, bucket store 100.35 MHz); routing takes about three hours and only completes with one-entry bucket windows |
| Receive rate (K2, K16, K19, K22) | receive hits take 11.03 cycles even at the first entry, because the engine issues the next receive only after the bucket store's answer; the default bucket window is one entry so that the design routes, and deeper matches walk the bank at 18 + n cycles |
| Crossings over their bound, hold unchecked (K20, K23) | the lane offset summary is sampled from unregistered rx_clk logic, the register handshake address path is 0.42 ns over one core period; nextpnr printed no hold analysis |
| Back-to-back deep posted hits over 600 ns (K3, DR-11) | one posted search at a time; 940.9 ns measured, test kept as a listed miss |
| More than 16 missed headers behind one walking receive (K4, SR-5) | the waiting list holds 16 headers |
| Training rules L2 and L3 not applied by link_core (K12) | a stalled training restarts by the 11.6 ms time-out |
| Four-seed place and route | three seeds routed, each in about three hours; sign-off needs four seeds with timing met |
| Nothing tried on a board (K11) | out of scope |
