#!/bin/bash
# ============================================================================
# run_unit_tests.sh : unit testbenches in Verilator
# ============================================================================
# usage: tb/run_unit_tests.sh [test ...]
# JOBS sets the number of testbenches built and run at a time.
# A test passes only if the simulator exits 0 and prints a PASS line and no
# FAIL line; a build error or a time-out is a failure.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}/units
mkdir -p "$build"
common="rtl/common/ram_sdp.v rtl/common/ram_lut.v rtl/common/ecc_secded.v rtl/common/sync_bit.v"

# ---------------------------------------------------------------- test list
declare -A sources=(
    [tb_qspi]="rtl/regs/qspi_slave.v rtl/regs/reg_block.v rtl/regs/core_regs.v"
    [tb_link_core]="rtl/common/crc16_144.v rtl/common/async_fifo.v rtl/link/link_core.v rtl/link/result_merge.v"
    [tb_bucket_unit]="rtl/engine/bucket_unit.v rtl/engine/bucket_window.v rtl/engine/bucket_tree.v rtl/engine/serial_lane.v"
    [tb_posted_unit]="rtl/engine/posted_unit.v"
    [tb_async_fifo]="rtl/common/async_fifo.v"
    [tb_tx_fill]="rtl/common/crc16_144.v rtl/common/async_fifo.v rtl/link/link_core.v rtl/link/result_merge.v rtl/link/link_tx_phy.v tb/prim/ODDRX2F.v"
    [tb_bucket_lane]="rtl/engine/bucket_lane.v"
    [tb_bucket_store]="rtl/engine/bucket_store.v rtl/engine/bucket_lane.v rtl/engine/bucket_tree.v"
)

# ---------------------------------------------------------------- one test
run_one() {
    local test=$1
    local log="$build/$test.log"
    if [ ! -f "tb/unit/$test.v" ]; then
        echo "FAIL $test: tb/unit/$test.v missing" > "$build/$test.verdict"
        return
    fi
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Irtl \
            --Mdir "$build/$test" --top-module "$test" \
            "tb/unit/$test.v" $common ${sources[$test]} > "$log.build" 2>&1; then
        echo "FAIL $test: does not build (see $log.build)" > "$build/$test.verdict"
        return
    fi
    timeout 1200 "$build/$test/V$test" > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then
        echo "pass $test" > "$build/$test.verdict"
    else
        echo "FAIL $test (exit $status, see $log)" > "$build/$test.verdict"
    fi
}

tests=${*:-"tb_qspi tb_link_core tb_bucket_unit tb_posted_unit tb_async_fifo tb_tx_fill tb_bucket_lane tb_bucket_store"}
rm -f "$build"/*.verdict
jobs=${JOBS:-4}
running=0
for test in $tests; do
    run_one "$test" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# ---------------------------------------------------------------- summary
# A bench listed in tests/known_misses.tsv (as tb_unit-<bench>) that runs to
# its result line with failing checks is reported but does not fail the run.
# A listed bench that passes, crashes or does not build does.
listed=$(grep -v '^#' tests/known_misses.tsv 2>/dev/null | cut -f1)
misses=()

passed=0
failed=0
for test in $tests; do
    verdict=$(cat "$build/$test.verdict" 2>/dev/null || echo "FAIL $test: no verdict")
    echo "$verdict"
    if grep -qx "tb_unit-$test" <<< "$listed"; then
        result=$(grep -E '^[0-9]+ passed, [1-9][0-9]* failed$' "$build/$test.log" 2>/dev/null | tail -1)
        case $verdict in
            pass*)
                echo "$test: listed miss now passes, remove it from tests/known_misses.tsv"
                failed=$((failed + 1)) ;;
            *"(exit "*)
                if [ -n "$result" ]; then
                    misses+=("tb_unit-$test")
                    grep -E '^FAIL' "$build/$test.log" | head -4
                else
                    failed=$((failed + 1))
                fi ;;
            *) failed=$((failed + 1)) ;;
        esac
        continue
    fi
    case $verdict in
        pass*) passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
done

if [ ${#misses[@]} -ne 0 ]; then
    echo "listed misses (known issues): ${misses[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
