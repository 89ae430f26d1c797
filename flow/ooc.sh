#!/bin/sh
# ============================================================================
# ooc.sh : out-of-context synthesis and timing of one unit
# ============================================================================
# usage: flow/ooc.sh <top> <MHz> <out_dir> <source>...   (OOC_SEED, default 1)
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
# with its other ports on free pins.
context=--out-of-context
[ -n "${OOC_LPF:-}" ] && context="--lpf $OOC_LPF --lpf-allow-unconstrained"

set +e
nextpnr-ecp5 --85k --package CABGA756 --speed 8 $context \
    --json "$out/$top.json" --freq "$freq" \
    --placer static --seed "${OOC_SEED:-1}" \
    --report "$out/report.json" \
    --log "$out/nextpnr.log" > "$out/stdout.txt" 2>&1
status=$?
set -e
echo "$status" > "$out/exit_status"
grep -E "Max frequency|ERROR" "$out/nextpnr.log" || true
exit "$status"
