#!/usr/bin/env bash
# ============================================================================
# run_coverage.sh : merged RTL line coverage of every testbench
# ============================================================================
# usage: tb/run_coverage.sh <build folder>
# Prints one "coverage <file> <hit> <total> <percent>" line per RTL file, then
# "coverage total <hit> <total> <percent>", and fails below LIMIT percent.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -ne 1 ]; then
    echo "usage: tb/run_coverage.sh <build folder>"
    exit 2
fi
mkdir -p "$1"
build=$(cd "$1" && pwd)
limit=${LIMIT:-90}
jobs=${JOBS:-8}
rm -rf "$build/dat" "$build/report"
mkdir -p "$build/dat" "$build/report"

failures=()
coverage_options=(--binary --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style -Irtl
                  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1)

# ---------------------------------------------------------------- top level
top_tests=(smoke "registers" "link_errors" "reset_core +ops=100" "reset_tx +ops=100"
           "reset_reg +ops=100" "asic_reset +ops=100" "directed")
(
    BUILD_DIR=$build/top JOBS=$jobs tb/run_top_tests.sh --coverage "${top_tests[@]}" > "$build/top.log" 2>&1
    echo $? > "$build/top.status"
) &
top_pid=$!

# ---------------------------------------------------------------- engine
# The suite runs once per bucket store, so the lane store's files (built only
# with BUCKET_STORE 1) are in the figure too. Each store has its own list of
# known misses.
engine_build() {
    local store=$1
    local part=$2
    local misses=$3
    verilator "${coverage_options[@]}" -j 0 --top-module tb_engine -GBUCKET_STORE=$store \
        -Mdir "$build/$part/obj" -o tb_engine \
        rtl/common/*.v rtl/engine/*.v tb/ref_model.v tb/scoreboard.v tb/tb_engine.v \
        > "$build/$part/build.log" 2>&1 || return 1

    # A case with a line "# stamp_bits: N" runs on a build with STAMP_BITS N,
    # as in the engine suite.
    local width
    for width in $(sed -n 's/^# stamp_bits: *\([0-9][0-9]*\) *$/\1/p' tests/cases/engine_*.txt | sort -u); do
        verilator "${coverage_options[@]}" -j 0 --top-module tb_engine -GBUCKET_STORE=$store \
            -GSTAMP_BITS=$width -Mdir "$build/$part/obj_stamp$width" -o tb_engine \
            rtl/common/*.v rtl/engine/*.v tb/ref_model.v tb/scoreboard.v tb/tb_engine.v \
            > "$build/$part/build_stamp$width.log" 2>&1 || return 1
    done

    local runs=()
    local gen
    local seed=1
    for gen in random anysource chain middle bucketovf postedovf drain wrap; do
        runs+=("gen_$gen +gen=$gen +ops=600 +stall=25 +gap=15 +seed=$seed")
        seed=$((seed + 1))
    done
    local file
    for file in tests/cases/engine_*.txt; do
        runs+=("$(basename "$file" .txt) +case=$file")
    done

    local entry
    local words
    for entry in "${runs[@]}"; do
        read -r -a words <<< "$entry"
        local binary=$build/$part/obj/tb_engine
        case ${words[1]} in
            +case=*)
                width=$(sed -n 's/^# stamp_bits: *\([0-9][0-9]*\) *$/\1/p' "${words[1]#+case=}" | head -n 1)
                [ -n "$width" ] && binary=$build/$part/obj_stamp$width/tb_engine
                ;;
        esac
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
        (
            timeout 1800 "$binary" "${words[@]:1}" \
                +verilator+coverage+file+"$build/dat/${part}_${words[0]}.dat" > "$build/$part/${words[0]}.log" 2>&1
            echo $? > "$build/$part/${words[0]}.status"
        ) &
    done
    wait

    # A run listed in the store's known misses still counts for coverage and
    # is reported, but its failure does not fail this script.
    local listed
    listed=$(grep -v '^#' "$misses" 2>/dev/null | cut -f1)
    local failed=0
    for entry in "${runs[@]}"; do
        read -r -a words <<< "$entry"
        local log=$build/$part/${words[0]}.log
        local summary
        summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
        if [ "$(cat "$build/$part/${words[0]}.status")" != 0 ] || [[ "$summary" != *" 0 failed" ]]; then
            if grep -qx "${words[0]}-verilator" <<< "$listed" && [ -n "$summary" ]; then
                echo "$part ${words[0]}: listed miss (${summary}), see $log"
                continue
            fi
            echo "$part ${words[0]}: FAIL (${summary:-no result line}), see $log"
            failed=1
        else
            echo "$part ${words[0]}: $summary"
        fi
    done
    return $failed
}
mkdir -p "$build/engine" "$build/engine_lanes"
( engine_build 0 engine tests/known_misses.tsv > "$build/engine.log" 2>&1
  echo $? > "$build/engine.status" ) &
engine_pid=$!
( engine_build 1 engine_lanes tests/known_misses_lanes.tsv > "$build/engine_lanes.log" 2>&1
  echo $? > "$build/engine_lanes.status" ) &
lanes_pid=$!

# ---------------------------------------------------------------- units
# Source lists as in the unit test script.
unit_build() {
    local common="rtl/common/ram_sdp.v rtl/common/ram_lut.v rtl/common/ecc_secded.v rtl/common/sync_bit.v"
    declare -A sources=(
        [tb_qspi]="rtl/regs/qspi_slave.v rtl/regs/reg_block.v rtl/regs/core_regs.v"
        [tb_link_core]="rtl/common/crc16_144.v rtl/common/async_fifo.v rtl/link/link_core.v rtl/link/result_merge.v"
        [tb_bucket_unit]="rtl/engine/bucket_unit.v rtl/engine/bucket_window.v rtl/engine/bucket_tree.v rtl/engine/serial_lane.v"
        [tb_posted_unit]="rtl/engine/posted_unit.v"
    )
    local failed=0
    local test
    for test in tb_qspi tb_link_core tb_bucket_unit tb_posted_unit; do
        (
            verilator "${coverage_options[@]}" -j 4 --top-module "$test" -Mdir "$build/units/$test" \
                "tb/unit/$test.v" $common ${sources[$test]} > "$build/units/$test.build.log" 2>&1 || exit 3
            timeout 1800 "$build/units/$test/V$test" +verilator+coverage+file+"$build/dat/unit_$test.dat" \
                > "$build/units/$test.log" 2>&1
            status=$?
            [ $status -eq 0 ] && grep -q '^PASS' "$build/units/$test.log" && ! grep -q '^FAIL' "$build/units/$test.log"
        )
        status=$?
        echo "$test $status" >> "$build/units/status"
    done
    while read -r test status; do
        if [ "$status" = 0 ]; then
            echo "unit $test: pass"
        else
            echo "unit $test: FAIL (status $status), see $build/units/$test.log"
            failed=1
        fi
    done < "$build/units/status"
    [ "$(wc -l < "$build/units/status")" -eq 4 ] || failed=1
    return $failed
}
mkdir -p "$build/units"
rm -f "$build/units/status"
( unit_build > "$build/units.log" 2>&1; echo $? > "$build/units.status" ) &
units_pid=$!

wait $top_pid $engine_pid $lanes_pid $units_pid

# ---------------------------------------------------------------- results
for part in top engine engine_lanes units; do
    status=$(cat "$build/$part.status" 2>/dev/null || echo missing)
    if [ "$status" != 0 ]; then
        failures+=("$part")
        echo "FAIL $part (status $status), see $build/$part.log"
        grep -E 'FAIL|failed' "$build/$part.log" | head -8 | sed 's/^/    /'
    fi
done
for file in "$build"/top/coverage/*.dat; do
    [ -f "$file" ] && cp "$file" "$build/dat/top_$(basename "$file")"
done

# ---------------------------------------------------------------- merge
dat_files=("$build"/dat/*.dat)
if [ ! -f "${dat_files[0]}" ]; then
    echo "FAIL no coverage data"
    echo "coverage total 0 0 0.00"
    exit 1
fi
if ! verilator_coverage --write "$build/report/merged.dat" "${dat_files[@]}" > "$build/report/merge.log" 2>&1; then
    cat "$build/report/merge.log"
    echo "FAIL verilator_coverage merge"
    exit 1
fi
verilator_coverage --annotate "$build/report/annotated" "$build/report/merged.dat" > "$build/report/annotate.log" 2>&1

python3 - "$build/report/merged.dat" "$root" "$limit" "${#dat_files[@]}" > "$build/report/coverage.txt" <<'EOF'
import os, re, sys
from collections import defaultdict

merged, root, limit, inputs = sys.argv[1], sys.argv[2], float(sys.argv[3]), int(sys.argv[4])
pattern = re.compile(r"^C '(.*)' (\d+)$")

# A source line counts as hit only if every line point spanning it was hit in
# some instance and some test.
line_hit = {}
for line in open(merged, encoding="latin-1"):
    line = line.rstrip("\n")
    if not line.startswith("C "):
        continue
    match = pattern.match(line)
    if not match:
        print("unparsed line: " + line[:120])
        sys.exit(1)
    fields = {}
    for item in match.group(1).split("\x01"):
        if "\x02" in item:
            key, value = item.split("\x02", 1)
            fields[key] = value
    if fields.get("t") != "line" or not fields.get("page", "").startswith("v_line"):
        continue
    path = fields["f"] if os.path.isabs(fields["f"]) else os.path.join(root, fields["f"])
    relative = os.path.relpath(os.path.normpath(path), root)
    if not relative.startswith("rtl" + os.sep):
        continue
    span = fields.get("S", fields.get("l", ""))
    if not re.fullmatch(r"\d+(-\d+)?(,\d+(-\d+)?)*", span):
        print("unparsed line span %r in %s" % (span, relative))
        sys.exit(1)
    key = (relative, fields.get("l"), span, fields.get("o", ""), fields.get("h", ""))
    count = int(match.group(2))
    for part in span.split(","):
        first, _, last = part.partition("-")
        for number in range(int(first), int(last or first) + 1):
            line_hit.setdefault((relative, number), {})
            points = line_hit[(relative, number)]
            points[key[:4]] = points.get(key[:4], 0) + count

hit = defaultdict(int)
total = defaultdict(int)
for (name, _), points in line_hit.items():
    total[name] += 1
    if all(count > 0 for count in points.values()):
        hit[name] += 1

# Files without procedural code (wiring, functions) have no line points.
rtl_files = sorted(os.path.relpath(os.path.join(d, f), root)
                   for d, _, names in os.walk(os.path.join(root, "rtl")) for f in names if f.endswith(".v"))
print("coverage inputs %d" % inputs)
for name in rtl_files:
    percent = "%7.2f" % (100.0 * hit[name] / total[name]) if total[name] else "    n/a"
    print("coverage %-32s %6d %6d %s" % (name, hit[name], total[name], percent))
all_hit = sum(hit.values())
all_total = sum(total.values())
percent = 100.0 * all_hit / all_total if all_total else 0.0
print("coverage %-32s %6d %6d %7.2f" % ("total", all_hit, all_total, percent))
if all_total == 0 or percent < limit:
    print("FAIL line coverage %.2f%% against a limit of %.0f%%" % (percent, limit))
    sys.exit(1)
print("PASS line coverage %.2f%% against a limit of %.0f%%" % (percent, limit))
EOF
report_status=$?
cat "$build/report/coverage.txt"
if [ $report_status -ne 0 ] || ! grep -q '^coverage total ' "$build/report/coverage.txt"; then
    failures+=("report")
fi

if [ ${#failures[@]} -ne 0 ]; then
    echo "FAIL: ${failures[*]}"
    exit 1
fi
echo "PASS"
