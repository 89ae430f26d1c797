#!/bin/bash
# ============================================================================
# run_ooc.sh : each unit timed alone, about a third above its clock
# ============================================================================
# usage: flow/run_ooc.sh <build folder>
set -uo pipefail

out=$1
common="rtl/common/ram_sdp.v rtl/common/ram_lut.v rtl/common/ecc_secded.v rtl/common/sync_bit.v"
engine="$common $(ls rtl/engine/*.v)"
link="$common rtl/common/async_fifo.v rtl/common/crc16_144.v rtl/link/link_core.v rtl/link/result_merge.v"

# ---------------------------------------------------------------- units side by side
flow/ooc.sh bucket_unit 120 "$out/bucket_unit" $engine > "$out.bucket_unit.txt" 2>&1 &
flow/ooc.sh engine      120 "$out/engine"      $engine > "$out.engine.txt" 2>&1 &
flow/ooc.sh posted_unit 120 "$out/posted_unit" $engine > "$out.posted_unit.txt" 2>&1 &
flow/ooc.sh link_core   120 "$out/link_core"   $link   > "$out.link_core.txt" 2>&1 &
wait

# ---------------------------------------------------------------- summary
failed=0
for unit in bucket_unit engine posted_unit link_core; do
    echo "== $unit"
    python3 flow/check_synth.py "$out/$unit/stat.txt" || failed=1
    grep "Max frequency" "$out/$unit/nextpnr.log" | tail -1 || failed=1
    [ "$(cat "$out/$unit/exit_status" 2>/dev/null)" = 0 ] || failed=1
done
exit $failed
