#!/bin/sh
# ============================================================================
# pnr.sh : nextpnr-ecp5 place and route of the top level
# ============================================================================
# usage: flow/pnr.sh <synth.json> <lpf> <out_dir> <seed> [router1|router2] [allow-fail]
#
# Sign-off runs leave out --timing-allow-fail. A trial run may pass allow-fail
# to get a routed configuration while a clock still misses, and its record must
# say so. PNR_PLACER picks the placer (static by default) and PNR_OPTIONS adds
# nextpnr options (for example --no-tmdriv).
set -eu

json=$1
lpf=$2
out=$3
seed=$4
router=${5:-router1}
allow=""
if [ "${6:-}" = "allow-fail" ]; then allow="--timing-allow-fail"; fi

mkdir -p "$out"

# ---------------------------------------------------------------- place and route
set -- --85k --package CABGA756 --speed 8 \
    --json "$json" --lpf "$lpf" \
    --placer "${PNR_PLACER:-static}" --router "$router" --seed "$seed" \
    $allow ${PNR_OPTIONS:-} \
    --textcfg "$out/mpo_top.config" \
    --report "$out/report.json" --detailed-timing-report \
    --placed-svg "$out/placed.svg" \
    --log "$out/nextpnr.log"
echo "nextpnr-ecp5 $*" > "$out/command"

set +e
nextpnr-ecp5 "$@" > "$out/stdout.txt" 2>&1
status=$?
set -e
echo "$status" > "$out/exit_status"
exit "$status"
