#!/bin/sh
# ============================================================================
# ooc.sh : out-of-context synthesis and timing of one unit
# ============================================================================
# usage: flow/ooc.sh <top> <MHz> <out_dir> <source>...
set -eu

top=$1
freq=$2
out=$3
shift 3

mkdir -p "$out"

# ---------------------------------------------------------------- synthesis
SYNTH_TOP=$top SYNTH_OUT=$out SYNTH_SOURCES="$*" \
    yosys -q -l "$out/yosys.log" -c flow/synth.tcl > /dev/null

# ---------------------------------------------------------------- timing alone
# A unit with I/O primitives cannot be placed out of context. OOC_LPF names
# the pins and clocks it keeps, and it is placed as a whole design instead,
# with its other ports on free pins. OOC_SEEDS places it on several seeds side
# by side. The first seed writes into the unit's folder and the others into
# seed<n>/ below it. OOC_SDF=1 also writes the routed delays (routed.sdf) for
# flow/path_groups.py.
context=--out-of-context
[ -n "${OOC_LPF:-}" ] && context="--lpf $OOC_LPF --lpf-allow-unconstrained"
seeds=${OOC_SEEDS:-1}
first=${seeds%% *}
rm -rf "$out"/seed*

set +e
pids=""
for seed in $seeds; do
    dir=$out
    [ "$seed" = "$first" ] || dir=$out/seed$seed
    mkdir -p "$dir"
    sdf=""
    [ "${OOC_SDF:-0}" = 1 ] && sdf="--sdf $dir/routed.sdf"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 $context \
        --json "$out/$top.json" --freq "$freq" \
        --placer static --seed "$seed" \
        --report "$dir/report.json" $sdf \
        --log "$dir/nextpnr.log" > "$dir/stdout.txt" 2>&1 &
    pids="$pids $!:$dir"
done

failed=0
for entry in $pids; do
    wait "${entry%%:*}"
    status=$?
    echo "$status" > "${entry#*:}/exit_status"
    [ "$status" = 0 ] || failed=1
done
set -e
for seed in $seeds; do
    dir=$out
    [ "$seed" = "$first" ] || dir=$out/seed$seed
    echo "seed $seed"
    grep -E "Max frequency|ERROR" "$dir/nextpnr.log" || true
done
exit "$failed"
