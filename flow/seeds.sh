#!/bin/sh
# ============================================================================
# seeds.sh : place and route of several seeds side by side
# ============================================================================
# usage: flow/seeds.sh <synth.json> <lpf> <root> <router> <seed> [<seed> ...]
set -eu

json=$1
lpf=$2
root=$3
router=$4
shift 4
flow=$(dirname "$0")

mkdir -p "$root"

# ---------------------------------------------------------------- one nextpnr per seed
# A seed with an exit_status has run already and is not started again.
for seed in "$@"; do
    if [ ! -f "$root/seed$seed/exit_status" ]; then
        "$flow/pnr.sh" "$json" "$lpf" "$root/seed$seed" "$seed" "$router" > "$root/seed$seed.out" 2>&1 &
    fi
done
wait

# ---------------------------------------------------------------- status
for seed in "$@"; do
    echo "seed $seed: exit $(cat "$root/seed$seed/exit_status" 2>/dev/null || echo none)"
done
