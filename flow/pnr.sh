#!/bin/sh
# ============================================================================
# pnr.sh : nextpnr-ecp5 place and route of the top level, in two stages
# ============================================================================
# usage: flow/pnr.sh <synth.json> <lpf> <out_dir> <seed> [router1|router2] [allow-fail]
#
# Stage 1 places the design and writes it as placed.json (--no-route --write).
# Stage 2 routes that placement (--no-place) and writes routed.json. Stage 3
# reads routed.json into nextpnr again and writes routed_delays.json, the hold
# slack and crossing delays (flow/routed_delays.py). A later call with the same
# placement command reuses placed.json, so a router or its settings can be
# changed without placing again. Both commands are recorded in <out_dir>/command.
#
# Sign-off runs leave out --timing-allow-fail. Without it nextpnr 0.11 still
# writes routed.json, the configuration and the report when a clock misses,
# and exits with 1, which exit_status keeps. A trial run may pass allow-fail,
# and its record must say so. Environment:
#   PNR_FLOORPLAN       ebr (default) or ebr-center: block RAM sites from
#                       flow/floorplan.py; none: the placer chooses them
#   PNR_PLACER          placer (static by default)
#   PNR_OPTIONS         further nextpnr options for both stages (e.g. --no-tmdriv)
#   PNR_THREADS         --threads for the routing stage
#   PNR_ROUTE_SETTINGS  key=value nextpnr settings for the routing stage that
#                       have no command-line option (e.g. router2/bbMargin/x=8);
#                       flow/pnr_settings.py adds them to a copy of placed.json
set -eu

json=$1
lpf=$2
out=$3
seed=$4
router=${5:-router1}
allow=""
if [ "${6:-}" = "allow-fail" ]; then allow="--timing-allow-fail"; fi
flow=$(dirname "$0")

mkdir -p "$out"
device="--85k --package CABGA756 --speed 8"

# ---------------------------------------------------------------- stage 0: floorplan
# PNR_FLOORPLAN=ebr (the default) fixes every block RAM's site with
# flow/floorplan.py (plan "rows"), ebr-center with its plan "center";
# PNR_FLOORPLAN=none leaves all sites to the placer.
case "${PNR_FLOORPLAN:-ebr}" in
ebr|ebr-center)
    if [ ! -s "$out/ebr_sites.txt" ]; then
        echo '{"modules":{"top":{"attributes":{"top":"00000000000000000000000000000001"},"ports":{},"cells":{},"netnames":{}}}}' \
            > "$out/empty.json"
        EBR_SITES_OUT="$out/ebr_sites.new" nextpnr-ecp5 $device --json "$out/empty.json" \
            --run "$flow/ebr_sites.py" > "$out/ebr_sites.log" 2>&1
        mv "$out/ebr_sites.new" "$out/ebr_sites.txt"
        rm -f "$out/empty.json"
    fi
    plan=rows
    if [ "${PNR_FLOORPLAN:-ebr}" = ebr-center ]; then plan=center; fi
    "$flow/floorplan.py" "$json" "$out/floorplan.json" "$out/ebr_sites.txt" "$plan" > "$out/floorplan.txt"
    json="$out/floorplan.json"
    ;;
none)
    echo "floorplan: none" > "$out/floorplan.txt"
    ;;
*)
    echo "pnr.sh: unknown PNR_FLOORPLAN ${PNR_FLOORPLAN}" >&2
    exit 2
    ;;
esac

# ---------------------------------------------------------------- stage 1: place
place="nextpnr-ecp5 $device --json $json --lpf $lpf --placer ${PNR_PLACER:-static} --seed $seed $allow ${PNR_OPTIONS:-} --no-route --write $out/placed.json --placed-svg $out/placed.svg --log $out/place.log"
# the floorplan's plan is part of what a reused placement must match
{ echo "$place"; cat "$out/floorplan.txt"; } > "$out/place_command.new"
if [ -f "$out/placed.json" ] && [ "$(cat "$out/place_status" 2>/dev/null)" = "0" ] &&
   cmp -s "$out/place_command.new" "$out/place_command"; then
    echo "pnr.sh: reusing the placement in $out/placed.json"
else
    rm -f "$out/placed.json" "$out/place_status" "$out/place_seconds"
    mv "$out/place_command.new" "$out/place_command"
    start=$(date +%s)
    set +e
    $place > "$out/place_stdout.txt" 2>&1
    status=$?
    set -e
    echo $(($(date +%s) - start)) > "$out/place_seconds"
    echo "$status" > "$out/place_status"
    if [ "$status" != 0 ]; then
        echo "$status" > "$out/exit_status"
        cp "$out/place_command" "$out/command"
        exit "$status"
    fi
fi
rm -f "$out/place_command.new"

# ---------------------------------------------------------------- stage 2: route
# The settings stored in placed.json are read after the command line and take
# its place, so the router and the thread count are written into them as well.
threads=""
thread_setting=""
if [ -n "${PNR_THREADS:-}" ]; then
    threads="--threads $PNR_THREADS"
    thread_setting="threads=$PNR_THREADS"
fi
# shellcheck disable=SC2086
"$flow/pnr_settings.py" "$out/placed.json" "$out/route_in.json" router="$router" $thread_setting \
    ${PNR_ROUTE_SETTINGS:-} > "$out/route_settings.txt"

# Packing derives the PLL and divider clock constraints, and a design read
# with --no-pack has none, so they are applied again from the placement log.
sed -n 's/^Info: *Derived frequency constraint of \([0-9.]*\) MHz for net \(.*\)$/\2 \1/p' \
    "$out/place.log" > "$out/clocks.txt"
if [ ! -s "$out/clocks.txt" ]; then
    echo "pnr.sh: no derived clock constraints in $out/place.log" >&2
    echo 1 > "$out/exit_status"
    exit 1
fi
export ROUTE_CLOCKS="$out/clocks.txt"
route="nextpnr-ecp5 $device --json $out/route_in.json --lpf $lpf --no-pack --no-place --router $router --seed $seed $allow ${PNR_OPTIONS:-} $threads --pre-route $flow/route_clocks.py --write $out/routed.json --textcfg $out/mpo_top.config --report $out/report.json --detailed-timing-report --log $out/nextpnr.log"
{
    cat "$out/place_command"
    echo "$route"
    sed 's/^pnr_settings: [^:]*: /setting /' "$out/route_settings.txt"
} > "$out/command"

rm -f "$out/routed.json" "$out/routed_delays.json"
start=$(date +%s)
set +e
$route > "$out/stdout.txt" 2>&1
status=$?
set -e
echo $(($(date +%s) - start)) > "$out/route_seconds"
rm -f "$out/route_in.json"

# ---------------------------------------------------------------- stage 3: routed delays
# A missing routed.json leaves no routed_delays.json, and the checks fail.
if [ -s "$out/routed.json" ]; then
    set +e
    ROUTED_DELAYS_OUT="$out/routed_delays.json" nextpnr-ecp5 $device --json "$out/routed.json" \
        --no-pack --no-place --no-route --run "$flow/routed_delays.py" > "$out/routed_delays.log" 2>&1
    echo $? > "$out/routed_delays_status"
    set -e
fi
echo "$status" > "$out/exit_status"
exit "$status"
