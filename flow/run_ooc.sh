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
OOC_SEEDS="1 2 3" flow/ooc.sh engine 120 "$out/engine" $engine > "$out.engine.txt" 2>&1 &
OOC_SEEDS=${POSTED_SEEDS:-1 2 3} \
    flow/ooc.sh posted_unit 120 "$out/posted_unit" $engine > "$out.posted_unit.txt" 2>&1 &
flow/ooc.sh link_core 120 "$out/link_core" $link > "$out.link_core.txt" 2>&1 &
OOC_LPF="$out/link_phy.lpf" \
    flow/ooc.sh ooc_link_phy 200 "$out/ooc_link_phy" $phy > "$out.ooc_link_phy.txt" 2>&1 &
wait

# ---------------------------------------------------------------- bucket store and lane
OOC_SEEDS="1 2 3" flow/ooc.sh bucket_store 120 "$out/bucket_store" $engine > "$out.bucket_store.txt" 2>&1 &
OOC_SEEDS="1 2 3" flow/ooc.sh bucket_lane  120 "$out/bucket_lane"  $engine > "$out.bucket_lane.txt" 2>&1 &
wait

# ---------------------------------------------------------------- summary
failed=0
for unit in engine posted_unit link_core ooc_link_phy bucket_store bucket_lane; do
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
exit $failed
