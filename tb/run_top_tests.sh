#!/usr/bin/env bash
# ============================================================================
# run_top_tests.sh : build and run the top-level testbench
# ============================================================================
# usage: tb/run_top_tests.sh [ci] [--icarus] [--coverage] [test ...] [-- plusarg ...]
#   ci          short list for CI, C++ compiled at -O1 with --x-assign fast
#   --icarus    four-state simulation (Icarus) instead of Verilator
#   --coverage  Verilator line coverage, one coverage.dat per test
#   test        a test name, or a name with its own plusargs ("smoke +ops=200");
#               test@label runs the test under a log name of its own
# BUILD_DIR sets the build folder, RTL_DIR the RTL tree, JOBS the runs at a time,
# BUILD_JOBS the Verilator build threads (0: all cores). BUCKET_STORE=1 builds
# the lane bucket store, in a build folder of its own, and reads its listed
# misses from tests/known_misses_lanes.tsv.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

simulator=verilator
mode=full
coverage=0
tests=()
plusargs=()
while [ $# -gt 0 ]; do
    case "$1" in
        ci) mode=ci ;;
        --icarus) simulator=icarus ;;
        --coverage) coverage=1 ;;
        --) shift; plusargs=("$@"); break ;;
        *) tests+=("$1") ;;
    esac
    shift
done
if [ ${#tests[@]} -eq 0 ]; then
    if [ $mode = ci ]; then
        # link_errors keeps its full traffic, because its injected CRC errors
        # must each land on a data flit.
        tests=("smoke +ops=300" "link_errors" "reset_rx +ops=150" "registers" "link_ts1" board_reset_irq
               board_reset_qspi)
    else
        tests=(smoke registers link_errors asic_reset reset_rx reset_tx reset_core reset_reg board_reset_irq
               board_reset_qspi pll_core_loss pll_core_loss_qspi directed latency latency_pair
               latency_triple latency_walk_waiting "latency_load +limit_us=20000"
               "latency_load_window +limit_us=20000" latency_load_random
               ecc_bucket ecc_posted ecc_handle ecc_queue ecc_replay drain_handle_order
               link_limit link_early link_ts1 link_ts2 retrain_bits retrain_skew)
    fi
fi

store=${BUCKET_STORE:-0}
case $store in
    0) misses_file=tests/known_misses.tsv; suffix= ;;
    1) misses_file=tests/known_misses_lanes.tsv; suffix=_lanes ;;
    *) echo "BUCKET_STORE must be 0 or 1"; echo "0 passed, 1 failed"; exit 1 ;;
esac

build=${BUILD_DIR:-$root/build/tb_top}/$simulator$suffix
[ $mode = ci ] && build=${BUILD_DIR:-$root/build/tb_top}/ci$suffix
[ $coverage = 1 ] && build=${BUILD_DIR:-$root/build/tb_top}/coverage$suffix
mkdir -p "$build"
rm -f "$build"/*.log "$build"/*.dat

# ---------------------------------------------------------------- sources
rtl_dir=${RTL_DIR:-rtl}
tb_files=(tb/prim/*.v tb/asic_model.v tb/qspi_master.v tb/ref_model.v tb/scoreboard.v tb/tb_top.v)
rtl_files=($(find "$rtl_dir" -name '*.v' | sort))
if [ ${#rtl_files[@]} -eq 0 ]; then
    echo "no RTL under $rtl_dir"
    echo "0 passed, 1 failed"
    exit 1
fi
for f in "${tb_files[@]}" "${rtl_files[@]}"; do
    if [ ! -f "$f" ]; then
        echo "missing source $f"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# ---------------------------------------------------------------- build
# CI compiles the model at -O1 instead of the default -Os because the build
# takes most of the CI time and the short tests run for under two minutes.
log=$build/build.log
start=$(date +%s)
if [ "$simulator" = verilator ]; then
    options=(--binary --timing -j "${BUILD_JOBS:-0}" --top-module tb_top --timescale 1ps/1ps
             -I"$rtl_dir" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -GBUCKET_STORE=$store
             +define+PRIM_ERROR_COUNTER=tb_top.prim_errors)
    if [ $mode = ci ]; then
        options+=(--x-assign fast --x-initial fast -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1)
    fi
    if [ $coverage = 1 ]; then
        options+=(--coverage-line -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1)
    fi
    verilator "${options[@]}" --Mdir "$build/obj" -o tb_top \
        "${tb_files[@]}" "${rtl_files[@]}" > "$log" 2>&1
    status=$?
    run=("$build/obj/tb_top")
else
    iverilog -g2012 -I"$rtl_dir" -s tb_top -Ptb_top.BUCKET_STORE=$store -DPRIM_ERROR_COUNTER=tb_top.prim_errors -o "$build/tb_top.vvp" \
        "${tb_files[@]}" "${rtl_files[@]}" > "$log" 2>&1
    status=$?
    run=(vvp -n "$build/tb_top.vvp")
fi
if [ $status -ne 0 ]; then
    tail -40 "$log"
    echo "build failed ($simulator), see $log"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "build ($simulator, $mode, BUCKET_STORE=$store): $(( $(date +%s) - start )) s"

# ---------------------------------------------------------------- run
# Tests run side by side, at most JOBS at a time. RUN_TIMEOUT (seconds of
# wall time) stops a run that hangs, which then counts as failed.
jobs=${JOBS:-8}
run_timeout=${RUN_TIMEOUT:-7200}
[ $mode = ci ] && run_timeout=${RUN_TIMEOUT:-540}
names=()
for entry in "${tests[@]}"; do
    read -r -a words <<< "$entry"
    t=${words[0]}
    names+=("$t")
    extra=("${words[@]:1}")
    [ $coverage = 1 ] && extra+=(+verilator+coverage+file+"$build/$t.dat")
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
    (
        begin=$(date +%s)
        timeout "$run_timeout" "${run[@]}" +test="${t%%@*}" "${extra[@]}" "${plusargs[@]}" > "$build/$t.log" 2>&1
        echo "exit $?, $(( $(date +%s) - begin )) s wall" >> "$build/$t.log"
    ) &
done
wait

# A test listed in the store's list of misses (as tb_top-<test>) that fails
# only its checks against the 600 ns limit is reported but does not fail the
# run. A listed test that passes fails it, and so does any other failed check
# of a listed test, such as its held worst figure or a scoreboard error.
listed=$(grep -v '^#' "$misses_file" 2>/dev/null | cut -f1)
misses=()

total_pass=0
total_fail=0
for t in "${names[@]}"; do
    out=$build/$t.log
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out" | tail -1)
    wall=$(grep -E '^exit [0-9]+, [0-9]+ s wall$' "$out" | tail -1)
    if [ -z "$line" ]; then
        echo "$t: no result line (crash or time-out, $wall), see $out"
        total_fail=$((total_fail + 1))
        continue
    fi
    p=${line%% passed*}
    f=${line#*, }; f=${f%% failed}
    if [ "${wall%%,*}" != "exit 0" ] && [ "$f" = 0 ]; then
        f=1
    fi
    echo "$t: $line ($wall)"
    if grep -qx "tb_top-${t%%@*}" <<< "$listed"; then
        limit_fails=$(grep -c '^FAIL at .*within 600 ns' "$out")
        if [ "$f" != 0 ] && [ "$f" -le "$limit_fails" ]; then
            misses+=("tb_top-$t")
            grep -E 'FAIL|ERROR' "$out" | head -4
        elif [ "$f" != 0 ]; then
            echo "$t: listed miss fails $f checks, of which $limit_fails against the limit"
            grep -E 'FAIL|ERROR' "$out" | grep -v 'within 600 ns' | head -12
            total_fail=$((total_fail + f - limit_fails))
        else
            echo "$t: listed miss now passes, remove it from $misses_file"
            total_fail=$((total_fail + 1))
        fi
        continue
    fi
    total_pass=$((total_pass + p))
    total_fail=$((total_fail + f))
    if [ "$f" != 0 ]; then
        grep -E 'FAIL|ERROR' "$out" | head -12
    fi
done

if [ ${#misses[@]} -ne 0 ]; then
    echo "listed misses (known issues): ${misses[*]}"
fi
echo "$total_pass passed, $total_fail failed"
[ $total_fail -eq 0 ]
