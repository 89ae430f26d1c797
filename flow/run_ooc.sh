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
lane="$common rtl/engine/match_lane.v"
pass_lane="$common rtl/engine/pass_lane.v"
lanes="$engine flow/ooc_engine_lanes.v"
phy="$common rtl/common/async_fifo.v rtl/common/crc16_144.v rtl/regs/clock_reset.v
     rtl/link/link_rx_phy.v rtl/link/link_tx_phy.v flow/ooc_link_phy.v"

# ---------------------------------------------------------------- link PHY pins
# The PHYs keep their own pins, and every clock target is raised by a third
# (rx_clk and tx_clk 200 MHz, core_clk 120 MHz).
mkdir -p "$out"
grep -E '"(osc_clk|board_reset_n|rx_clk_p|rx_frame_p|rx_data_p|tx_clk_p|tx_frame_p|tx_data_p)[]["]' \
    constraints/mpo_top.lpf | grep -v FREQUENCY > "$out/link_phy.lpf"
cat >> "$out/link_phy.lpf" <<'LPF'
FREQUENCY PORT "osc_clk"  33.333333 MHz;
FREQUENCY PORT "rx_clk_p" 400.000000 MHz;
LPF

# ---------------------------------------------------------------- units side by side
flow/ooc.sh bucket_unit 120 "$out/bucket_unit" $engine > "$out.bucket_unit.txt" 2>&1 &
flow/ooc.sh engine      120 "$out/engine"      $engine > "$out.engine.txt" 2>&1 &
OOC_SEEDS=${POSTED_SEEDS:-1 2 3} \
    flow/ooc.sh posted_unit 120 "$out/posted_unit" $engine > "$out.posted_unit.txt" 2>&1 &
flow/ooc.sh link_core   120 "$out/link_core"   $link   > "$out.link_core.txt" 2>&1 &
OOC_LPF="$out/link_phy.lpf" \
    flow/ooc.sh ooc_link_phy 200 "$out/ooc_link_phy" $phy > "$out.ooc_link_phy.txt" 2>&1 &
wait

# ---------------------------------------------------------------- bucket lanes on three seeds
for seed in 1 2 3; do
    OOC_SEEDS=$seed flow/ooc.sh match_lane 120 "$out/match_lane_seed$seed" $lane \
        > "$out.match_lane_seed$seed.txt" 2>&1 &
done
OOC_SEEDS="1 2 3" flow/ooc.sh pass_lane 120 "$out/pass_lane" $pass_lane > "$out.pass_lane.txt" 2>&1 &
wait

# ---------------------------------------------------------------- overlapped bucket side
# The resolve stage with its eight lanes, and the engine built with it.
flow/ooc.sh bucket_side      120 "$out/bucket_side"      $engine > "$out.bucket_side.txt" 2>&1 &
flow/ooc.sh ooc_engine_lanes 120 "$out/ooc_engine_lanes" $lanes  > "$out.ooc_engine_lanes.txt" 2>&1 &
wait

# ---------------------------------------------------------------- summary
failed=0
for unit in bucket_unit engine posted_unit link_core ooc_link_phy pass_lane bucket_side ooc_engine_lanes; do
    echo "== $unit"
    python3 flow/check_synth.py "$out/$unit/stat.txt" || failed=1
    # clock figures after routing, every seed
    for dir in "$out/$unit" "$out/$unit"/seed*; do
        [ -d "$dir" ] || continue
        [ "$dir" = "$out/$unit" ] || echo "-- ${dir##*/}"
        awk '/Routing complete/ { routed = 1 } routed && /Max frequency/' "$dir/nextpnr.log" | grep . || failed=1
        [ "$(cat "$dir/exit_status" 2>/dev/null)" = 0 ] || failed=1
    done
done

# The lane passes when seed 1 and at least one other seed meet the clock.
lane_met=0
for seed in 1 2 3; do
    unit=match_lane_seed$seed
    echo "== $unit"
    python3 flow/check_synth.py "$out/$unit/stat.txt" || failed=1
    awk '/Routing complete/ { routed = 1 } routed && /Max frequency/' "$out/$unit/nextpnr.log" | grep . || failed=1
    if [ "$(cat "$out/$unit/exit_status" 2>/dev/null)" = 0 ]; then
        lane_met=$((lane_met + 1))
    elif [ "$seed" = 1 ]; then
        failed=1
    fi
done
[ "$lane_met" -ge 2 ] || failed=1
exit $failed
