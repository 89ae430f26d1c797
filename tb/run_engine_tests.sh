#!/usr/bin/env bash
# ============================================================================
# run_engine_tests.sh : engine testbench runs in Verilator and Icarus
# ============================================================================
# Usage: tb/run_engine_tests.sh [short|rates]
# ENGINE_SOURCES replaces the engine sources, BUILD_DIR the build folder,
# JOBS the number of runs at a time, CASES the list of case files.
# BUCKET_STORE=1 selects the store of eight lanes instead of the serial store,
# and its listed misses are read from tests/known_misses_lanes.tsv.
set -u
cd "$(dirname "$0")/.."

mode=${1:-short}
build=${BUILD_DIR:-build/engine_tests}
jobs=${JOBS:-4}
mkdir -p "$build"
rm -f "$build"/*.log "$build"/*.status

case $mode in
    short|rates) ;;
    *) echo "unknown mode $mode"; echo "0 passed, 1 failed"; exit 1 ;;
esac

if [ -z "${ENGINE_SOURCES:-}" ] && [ ! -f rtl/engine/engine.v ]; then
    echo "FAIL build: rtl/engine/engine.v not found"
    echo "0 passed, 1 failed"
    exit 1
fi
engine_sources=${ENGINE_SOURCES:-"$(ls rtl/common/*.v rtl/engine/*.v | tr '\n' ' ')"}
tb_sources="tb/ref_model.v tb/scoreboard.v tb/tb_engine.v"
store=${BUCKET_STORE:-0}
case $store in
    0) misses=tests/known_misses.tsv ;;
    1) misses=tests/known_misses_lanes.tsv ;;
    *) echo "BUCKET_STORE must be 0 or 1"; echo "0 passed, 1 failed"; exit 1 ;;
esac
echo "bucket store: BUCKET_STORE=$store"

# ---------------------------------------------------------------- build
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    -Irtl --top-module tb_engine -GBUCKET_STORE=$store -Mdir "$build/verilator" -o tb_engine \
    $engine_sources $tb_sources > "$build/build_verilator.out" 2>&1 &
verilator_pid=$!
iverilog -g2012 -Irtl -s tb_engine -Ptb_engine.BUCKET_STORE=$store -o "$build/tb_engine.vvp" \
    $engine_sources $tb_sources > "$build/build_icarus.out" 2>&1
icarus_ok=$?
wait $verilator_pid
verilator_ok=$?

# ---------------------------------------------------------------- run list
# Each line: tool name plusargs
runs=()
cases=${CASES:-$(ls tests/cases/engine_*.txt tests/cases/model_*.txt 2>/dev/null)}
for file in $cases; do
    runs+=("verilator $(basename "$file" .txt) +case=$file")
done

generators="random anysource chain middle bucketovf postedovf drain wrap anyheavy deepchain"
seed=1
for gen in $generators; do
    if [ "$mode" = rates ]; then
        runs+=("verilator rate_$gen +gen=$gen +ops=20000 +stall=0 +gap=0 +seed=$seed +maxcycles=40000000")
        runs+=("verilator long_$gen +gen=$gen +ops=20000 +stall=30 +gap=20 +seed=$((seed + 50)) +maxcycles=40000000")
    else
        runs+=("verilator gen_$gen +gen=$gen +ops=600 +stall=25 +gap=15 +seed=$seed")
    fi
    seed=$((seed + 1))
done

# every rate case again, replayed until its rate segments hold 20,000 operations
if [ "$mode" = rates ]; then
    for file in tests/cases/engine_rate_*.txt; do
        runs+=("verilator $(basename "$file" .txt)_20k +case=$file +rateops=20000 +maxcycles=40000000")
    done
fi

if [ "$mode" = short ]; then
    for name in engine_stale_successor engine_take_in_flight engine_same_side_claims \
                engine_dead_predecessor engine_ecc_fence engine_ecc_single; do
        [ -f "tests/cases/$name.txt" ] && runs+=("icarus $name +case=tests/cases/$name.txt")
    done
    runs+=("icarus gen_random +gen=random +ops=300 +stall=25 +gap=15 +seed=11")
    runs+=("verilator gen_random_fast +gen=random +ops=600 +stall=0 +gap=0 +seed=12")
    # results held back 90% of the time, so the result queue runs full
    runs+=("verilator gen_drain_stall +gen=drain +ops=400 +stall=90 +gap=0 +seed=5")
fi

# ---------------------------------------------------------------- reduced stamp width
# A case with a line "# stamp_bits: N" runs on its own build with STAMP_BITS N.
stamp_bits_of() { sed -n 's/^# stamp_bits: *\([0-9][0-9]*\) *$/\1/p' "$1" | head -n 1; }

for width in $(for file in $cases; do stamp_bits_of "$file"; done | sort -u); do
    rm -f "$build/verilator_stamp$width/tb_engine"
    verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        -Irtl --top-module tb_engine -GBUCKET_STORE=$store -GSTAMP_BITS=$width -Mdir "$build/verilator_stamp$width" -o tb_engine \
        $engine_sources $tb_sources > "$build/build_stamp$width.out" 2>&1
done

# ---------------------------------------------------------------- one run
run_one() {
    local tool=$1 name=$2
    shift 2
    local log="$build/$name.$tool.log"
    local status
    case $tool in
        verilator)
            local binary="$build/verilator/tb_engine" width=""
            case $1 in +case=*) width=$(stamp_bits_of "${1#+case=}") ;; esac
            [ -n "$width" ] && binary="$build/verilator_stamp$width/tb_engine"
            if [ $verilator_ok -ne 0 ] || [ ! -x "$binary" ]; then echo "build failed" > "$log"; status=2
            else timeout 3600 "$binary" "$@" > "$log" 2>&1; status=$?
            fi ;;
        icarus)
            if [ $icarus_ok -ne 0 ]; then echo "build failed" > "$log"; status=2
            else timeout 3600 vvp -n "$build/tb_engine.vvp" "$@" > "$log" 2>&1; status=$?
            fi ;;
    esac
    echo $status > "$build/$name.$tool.status"
}

running=0
for entry in "${runs[@]}"; do
    run_one $entry &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# ---------------------------------------------------------------- summary
passed=0
failed=0
failures=()
for tool in verilator icarus; do
    status=verilator_ok
    [ $tool = icarus ] && status=icarus_ok
    if [ "${!status}" -ne 0 ]; then
        echo "FAIL build ($tool): see $build/build_$tool.out"
        tail -5 "$build/build_$tool.out"
        failed=$((failed + 1))
        failures+=("build-$tool")
    fi
done
if [ -z "$cases" ]; then
    echo "FAIL cases: no tests/cases/engine_*.txt"
    failed=$((failed + 1))
fi

for entry in "${runs[@]}"; do
    set -- $entry
    tool=$1 name=$2
    log="$build/$name.$tool.log"
    status=$(cat "$build/$name.$tool.status" 2>/dev/null || echo missing)
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -1)
    figures=$(grep -E 'cycles per operation|latency' "$log" 2>/dev/null | sed 's/^tb_engine: //' | paste -sd ';' -)
    if [ "$status" = 0 ] && [ -n "$summary" ] && [[ $summary == *" 0 failed" ]]; then
        passed=$((passed + 1))
        echo "PASS $name ($tool): $summary; $figures"
    else
        failed=$((failed + 1))
        failures+=("$name-$tool")
        echo "FAIL $name ($tool): exit $status, ${summary:-no summary line}; $figures; log $log"
        grep -E 'ERROR|check failed' "$log" 2>/dev/null | head -6 | sed 's/^/    /'
    fi
done

# ---------------------------------------------------------------- listed misses
# A failure listed in tests/known_misses.tsv is reported but does not fail the
# suite; a listed run that passes does.
listed=$(grep -v '^#' "$misses" 2>/dev/null | cut -f1)
unexpected=()
expected=()
for name in "${failures[@]}"; do
    if grep -qx "$name" <<< "$listed"; then
        expected+=("$name")
    else
        unexpected+=("$name")
    fi
done
for name in $listed; do
    case " ${failures[*]} " in
        *" $name "*) ;;
        *) for entry in "${runs[@]}"; do
               set -- $entry
               if [ "$2-$1" = "$name" ]; then
                   unexpected+=("$name (listed miss now passes)")
               fi
           done ;;
    esac
done
if [ ${#expected[@]} -ne 0 ]; then
    echo "listed misses (known issues): ${expected[*]}"
fi
if [ ${#unexpected[@]} -ne 0 ]; then
    echo "failed runs: ${unexpected[*]}"
fi
failed=${#unexpected[@]}
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
