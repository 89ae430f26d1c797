#!/usr/bin/env bash
# ============================================================================
# run_latency_bounds.sh : listed latency misses over every cell
# ============================================================================
# usage: tb/run_latency_bounds.sh [--walk] [BUILD_FOLDER]
# Runs latency_triple with both bucket stores at five phases of core_clk
# against tx_clk, one in each cell of that phase, and then
# flow/latency_bounds.py over the logs. --walk also runs latency_walk_cells,
# each phase in eight parts (two clock offsets, two parities, two kinds).
# The default phase lies 0.455 ns after the start of its cell, and the other
# four cells, 2.222 ns apart, are entered at their middles.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
walk=0
if [ "${1:-}" = --walk ]; then
    walk=1
    shift
fi
out=${1:-$root/build/latency_bounds}
mkdir -p "$out"

shifts=(0 2878 5100 7322 9544)
tests=()
for s in "${shifts[@]}"; do
    if [ "$s" = 0 ]; then
        tests+=(latency_triple)
    else
        tests+=("latency_triple@shift$s +core_shift_ps=$s")
    fi
    if [ $walk = 1 ]; then
        for pass in 0 1; do
            for parity in 0 1; do
                for kind in 1 2; do
                    tests+=("latency_walk_cells@shift${s}_$pass$parity$kind +core_shift_ps=$s +walk_pass=$pass +walk_parity=$parity +walk_kind=$kind")
                done
            done
        done
    fi
done

status=0
BUCKET_STORE=0 BUILD_DIR=$out JOBS=${JOBS:-8} tb/run_top_tests.sh "${tests[@]}" > "$out/serial.txt" 2>&1 &
serial=$!
BUCKET_STORE=1 BUILD_DIR=$out JOBS=${JOBS:-8} tb/run_top_tests.sh "${tests[@]}" > "$out/lanes.txt" 2>&1 &
lanes=$!
wait $serial || status=1
wait $lanes || status=1
tail -n 3 "$out/serial.txt" "$out/lanes.txt"

options=()
[ $walk = 1 ] && options+=(--walk)
flow/latency_bounds.py "${options[@]}" "$out/verilator" "$out/verilator_lanes" || status=1
[ $status -eq 0 ]
