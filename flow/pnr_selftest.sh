#!/bin/bash
# ============================================================================
# pnr_selftest.sh : sign-off checks on the small flow test design
# ============================================================================
# usage: flow/pnr_selftest.sh <build folder>
set -u

build=$1
flow=$(cd "$(dirname "$0")" && pwd)
cases=$(cd "$flow/../tests/cases" && pwd)
rtl=$(cd "$flow/../rtl/common" && pwd)
lpf=$cases/flow_two_clock.lpf
table=$cases/flow_two_clock_crossings.tsv
export PNR_FLOORPLAN=none PNR_THREADS=1
passed=0
failed=0

expect() {
    # expect <pass|fail> <name> <command...>
    local want=$1 name=$2
    shift 2
    "$@" > "$build/$name.txt" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status = 0 ]; } || { [ "$want" = fail ] && [ $status != 0 ]; }; then
        echo "PASS $name (exit $status, expected $want)"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status, expected $want), see $build/$name.txt"
        failed=$((failed + 1))
    fi
}

mkdir -p "$build"

# ---------------------------------------------------------------- synthesis
for variant in good bad_hold bad_crossing bad_source slow; do
    defines=""
    [ $variant = bad_hold ] && defines="-DFLOW_BAD_HOLD"
    [ $variant = bad_crossing ] && defines="-DFLOW_BAD_CROSSING"
    [ $variant = bad_source ] && defines="-DFLOW_BAD_SOURCE"
    [ $variant = slow ] && defines="-DFLOW_SLOW"
    mkdir -p "$build/$variant"
    yosys -q -l "$build/$variant/yosys.log" -p "read_verilog $defines $cases/flow_two_clock.v $rtl/async_fifo.v \
        $rtl/sync_bit.v $rtl/ram_lut.v; synth_ecp5 -nowidelut -top flow_two_clock; \
        write_json $build/$variant/flow_two_clock.json" > /dev/null || exit 1
done

# ---------------------------------------------------------------- four seeds, two at a time
"$flow/seeds.sh" "$build/good/flow_two_clock.json" "$lpf" "$build/good" router1 1 2
"$flow/seeds.sh" "$build/good/flow_two_clock.json" "$lpf" "$build/good" router1 3 4
expect pass seeds_good "$flow/check_timing.py" --crossings "$table" --seeds 1 \
    "$build/good/seed1" "$build/good/seed2" "$build/good/seed3" "$build/good/seed4"

# ---------------------------------------------------------------- faulty designs
"$flow/seeds.sh" "$build/bad_hold/flow_two_clock.json" "$lpf" "$build/bad_hold" router1 1
expect fail hold_late_clock "$flow/check_hold.py" "$build/bad_hold/seed1/routed_delays.json"
"$flow/seeds.sh" "$build/bad_crossing/flow_two_clock.json" "$lpf" "$build/bad_crossing" router1 1
expect fail crossing_unsynchronized "$flow/check_timing.py" --crossings "$table" "$build/bad_crossing/seed1"

"$flow/seeds.sh" "$build/bad_source/flow_two_clock.json" "$lpf" "$build/bad_source" router1 1
expect fail crossing_logic_source "$flow/check_timing.py" --crossings "$table" "$build/bad_source/seed1"

# ---------------------------------------------------------------- missed clock without allow-fail
# nextpnr exits with 1 and still writes every file, and the figures are kept
"$flow/seeds.sh" "$build/slow/flow_two_clock.json" "$lpf" "$build/slow" router1 1
expect pass miss_exit_one test "$(cat "$build/slow/seed1/exit_status")" = 1
expect pass miss_files_written test -s "$build/slow/seed1/routed.json" -a -s "$build/slow/seed1/mpo_top.config" \
    -a -s "$build/slow/seed1/report.json" -a -s "$build/slow/seed1/routed_delays.json"
expect fail miss_judged "$flow/check_timing.py" --crossings "$table" "$build/slow/seed1"
expect pass miss_figures_kept grep -q "core_clk .* FAIL" "$build/miss_judged.txt"

# ---------------------------------------------------------------- damaged results
damaged() {
    # damaged <name> <python statement on the copied folder>
    local name=$1 edit=$2
    rm -rf "$build/damaged_$name"
    cp -r "$build/good/seed1" "$build/damaged_$name"
    python3 -c "import json, os, sys; folder = sys.argv[1]; $edit" "$build/damaged_$name" || exit 1
    expect fail "damaged_$name" "$flow/check_timing.py" --crossings "$table" "$build/damaged_$name"
}
damaged report_section "path = os.path.join(folder, 'report.json'); r = json.load(open(path)); del r['critical_paths']; json.dump(r, open(path, 'w'))"
damaged hold_section "path = os.path.join(folder, 'routed_delays.json'); r = json.load(open(path)); del r['hold']; json.dump(r, open(path, 'w'))"
damaged delays_missing "os.remove(os.path.join(folder, 'routed_delays.json'))"
damaged routing_incomplete "path = os.path.join(folder, 'nextpnr.log'); text = open(path).read(); open(path, 'w').write(text.replace('Routing complete', 'Routing stopped'))"
damaged clock_line "path = os.path.join(folder, 'nextpnr.log'); text = open(path).read(); open(path, 'w').write(text.replace(' MHz (PASS at', ' MHz (OK at', 1))"
damaged exit_status "os.remove(os.path.join(folder, 'exit_status'))"
damaged unrouted "path = os.path.join(folder, 'routed_delays.json'); r = json.load(open(path)); r['routed'] = False; json.dump(r, open(path, 'w'))"
damaged allow_fail "path = os.path.join(folder, 'command'); open(path, 'a').write(' --timing-allow-fail\n')"

# ---------------------------------------------------------------- tighter bound
sed 's/\t6.67\tgray-skew/\t0.10\tgray-skew/' "$table" > "$build/tight_crossings.tsv"
expect fail crossing_bound "$flow/check_timing.py" --crossings "$build/tight_crossings.tsv" "$build/good/seed1"

# ---------------------------------------------------------------- listed crossing without a path
{ cat "$table"; printf 'T9\tcore_clk\trx_clk\tno_such_register\tsync\t6.67\tsync-level\n'; } > "$build/extra_crossings.tsv"
expect fail crossing_missing "$flow/check_timing.py" --crossings "$build/extra_crossings.tsv" "$build/good/seed1"

# ---------------------------------------------------------------- listed row without a path
# core_sum is loaded from core_data in core_clk alone, so the row names no
# crossing, while T1 itself is reached by its other rows.
{ cat "$table"; printf 'T1\trx_clk\tcore_clk\tcore_sum[*]\theld\t11.11\tfifo-word\n'; } > "$build/unreached_crossings.tsv"
expect fail crossing_row_unreached "$flow/check_timing.py" --crossings "$build/unreached_crossings.tsv" "$build/good/seed1"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
