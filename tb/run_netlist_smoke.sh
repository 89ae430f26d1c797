#!/usr/bin/env bash
# ============================================================================
# run_netlist_smoke.sh : top-level smoke test on the synthesized netlist
# ============================================================================
# usage: tb/run_netlist_smoke.sh [--icarus] <netlist.v> [-- plusarg ...]
# Logic cells come from the installed Yosys ECP5 models, the I/O and clock
# primitives from tb/prim. BUILD_DIR sets the build folder.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)

simulator=verilator
netlist=
plusargs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --icarus) simulator=icarus ;;
        --) shift; plusargs=("$@"); break ;;
        *) netlist=$1 ;;
    esac
    shift
done

fail() {
    echo "FAIL: $1"
    echo "0 passed, 1 failed"
    exit 1
}

[ -n "$netlist" ] || fail "no netlist given"
[ -f "$netlist" ] || fail "netlist $netlist not found"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
cd "$root"

build=${BUILD_DIR:-$root/build/netlist_smoke}/$simulator
mkdir -p "$build"
rm -f "$build"/*.log

# ---------------------------------------------------------------- cell models
# cells_sim.v declares DP16KD as a black box and has no MULT18X18D, so the
# logic cells are read from the files it includes and those two are modelled
# below.
datdir=$(yosys-config --datdir 2>/dev/null) || fail "yosys-config not found"
cells=$datdir/ecp5
for f in common_sim.vh ccu2c_sim.vh cells_ff.vh cells_io.vh; do
    [ -f "$cells/$f" ] || fail "installed cell model $cells/$f missing"
done
grep -q '^module mpo_top' "$netlist" || fail "$netlist holds no module mpo_top"

# Cells of the netlist without a model fail here rather than as a black box.
used=$(grep -oE '^\s+\\?[A-Za-z_$][A-Za-z0-9_$]*\s+(#\(|\\?[A-Za-z_$][^ ]*\s+\()' "$netlist" |
       awk '{print $1}' | sed 's/^\\//' | sort -u)
prim_files=()
for cell in $used; do
    case $cell in
        LUT4|LUT2|PFUMX|L6MUX21|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|TRELLIS_IO|TRELLIS_COMB|INV|VLO|VHI) ;;
        DP16KD|MULT18X18D|'$_TBUF_') ;;
        EHXPLLL|CLKDIVF|ECLKSYNCB|ECLKBRIDGECS|DELAYF|DELAYG|IDDRX2F|ODDRX2F|DCCA)
            prim_files+=("tb/prim/$cell.v") ;;
        *) fail "netlist cell $cell has no simulation model" ;;
    esac
done
if awk '/^ *MULT18X18D #\(/ {cell = 1} cell && /^ *\) / {cell = 0} cell' "$netlist" | grep -q '"'; then
    fail "a MULT18X18D sets registers or modes, which the model below does not have"
fi
if grep -q 'INITVAL_[0-9A-F][0-9A-F] *(320.h[0-9a-fA-F]*[1-9a-fA-F]' "$netlist"; then
    fail "a DP16KD has a nonzero INITVAL, which the model below does not load"
fi

model=$build/dp16kd_model.v
cat > "$model" <<'EOF'
`timescale 1ps/1ps
// Widths 1 to 18 on either port, and the 36-bit mode that writes through
// port A (data {DIB, DIA}) and reads through port B (data {DOB, DOA}). x18
// and x36 writes take byte enables from the low address bits. Both ports
// address one flat bit array, which is exact while both use the same width.
// Contents start at zero, the INITVAL default.
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    // netlist parameters

    localparam SHIFT_A = DATA_WIDTH_A == 36 ? 5 : DATA_WIDTH_A == 18 ? 4 : DATA_WIDTH_A == 9 ? 3 :
                         DATA_WIDTH_A == 4 ? 2 : DATA_WIDTH_A == 2 ? 1 : 0;
    localparam SHIFT_B = DATA_WIDTH_B == 36 ? 5 : DATA_WIDTH_B == 18 ? 4 : DATA_WIDTH_B == 9 ? 3 :
                         DATA_WIDTH_B == 4 ? 2 : DATA_WIDTH_B == 2 ? 1 : 0;
    localparam WIDE = DATA_WIDTH_A == 36;

    function [2:0] decode(input [8*5:1] text);
        decode = {text[17], text[9], text[1]};
    endfunction

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [35:0] write_a = WIDE ? {dib, dia} : {18'd0, dia};
    wire        sel_a = CEA === 1'b1 && {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
    wire        sel_b = CEB === 1'b1 && {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

    reg  [18431:0] bits = 0;
    reg  [35:0]    read_a = 0;
    reg  [35:0]    read_b = 0;
    reg  [35:0]    out_a = 0;
    reg  [35:0]    out_b = 0;

    integer k;
    integer base_a;
    integer base_b;

    always @(posedge CLKA) begin
        base_a = (ada >> SHIFT_A) * DATA_WIDTH_A;
        if (RSTA === 1'b1)
            read_a <= 36'd0;
        else if (sel_a) begin
            if (!WIDE)
                for (k = 0; k < DATA_WIDTH_A; k = k + 1)
                    read_a[k] <= bits[base_a + k];
            if (WEA)
                for (k = 0; k < DATA_WIDTH_A; k = k + 1)
                    if (DATA_WIDTH_A < 18 || ada[k / 9])
                        bits[base_a + k] <= write_a[k];
        end
        if (RSTA === 1'b1) out_a <= 36'd0;
        else if (OCEA) out_a <= read_a;
    end

    always @(posedge CLKB) begin
        base_b = (adb >> SHIFT_B) * DATA_WIDTH_B;
        if (RSTB === 1'b1)
            read_b <= 36'd0;
        else if (sel_b) begin
            for (k = 0; k < DATA_WIDTH_B; k = k + 1)
                read_b[k] <= bits[base_b + k];
            if (WEB && DATA_WIDTH_B != 36)
                for (k = 0; k < DATA_WIDTH_B; k = k + 1)
                    if (DATA_WIDTH_B < 18 || adb[k / 9])
                        bits[base_b + k] <= dib[k];
        end
        if (RSTB === 1'b1) out_b <= 36'd0;
        else if (OCEB) out_b <= read_b;
    end

    wire [35:0] doa = REGMODE_A == "OUTREG" ? out_a : read_a;
    wire [35:0] dob = REGMODE_B == "OUTREG" ? out_b : read_b;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
        WIDE ? dob[17:0] : doa[17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
        WIDE ? dob[35:18] : dob[17:0];
endmodule
EOF

# MULT18X18D without registers, and the tristate buffer that Yosys leaves
# on the QSPI data pins
{
    echo 'module MULT18X18D ('
    for i in $(seq 0 17); do echo "    input A$i, B$i, C$i,"; done
    echo '    input SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,'
    for i in $(seq 0 34); do echo "    output P$i,"; done
    echo '    output P35'
    echo ');'
    echo "    wire [17:0] a = {$(for i in $(seq 17 -1 0); do printf 'A%d' $i; [ $i -gt 0 ] && printf ', '; done)};"
    echo "    wire [17:0] b = {$(for i in $(seq 17 -1 0); do printf 'B%d' $i; [ $i -gt 0 ] && printf ', '; done)};"
    echo '    wire [35:0] product = $signed({SIGNEDA & a[17], a}) * $signed({SIGNEDB & b[17], b});'
    echo "    assign {$(for i in $(seq 35 -1 0); do printf 'P%d' $i; [ $i -gt 0 ] && printf ', '; done)} = product;"
    echo 'endmodule'
    echo
    echo 'module \$_TBUF_ (input A, input E, output Y);'
    echo "    assign Y = E ? A : 1'bz;"
    echo 'endmodule'
    echo
    echo 'module SMOKE_IO (inout B, input I, input T, output O);'
    echo '    parameter DIR = "INPUT";'
    echo '    generate'
    echo "        if (DIR == \"INPUT\") begin assign B = 1'bz; assign O = B; end"
    echo "        else if (DIR == \"OUTPUT\") begin assign B = T ? 1'bz : I; assign O = 1'bx; end"
    echo "        else begin assign B = T ? 1'bz : I; assign O = B; end"
    echo '    endgenerate'
    echo 'endmodule'
} >> "$model"

# The installed TRELLIS_IO tests T against z, which Verilator takes for a
# tristate on the top-level pin, so the netlist's I/O cells are renamed to
# the plain model above.
netlist_copy=$build/netlist.v
sed -E 's/^( *)TRELLIS_IO #\(/\1SMOKE_IO #(/' "$netlist" > "$netlist_copy"
if grep -qE '^ *TRELLIS_IO ' "$netlist_copy"; then
    fail "a TRELLIS_IO of the netlist was not renamed"
fi

# Parameters that the model ignores (INITVAL, input and output muxes) are
# declared from the names the netlist sets.
ignored=$(awk '/^ *DP16KD #\(/ {cell = 1} cell && /^ *\) / {cell = 0} cell' "$netlist" |
          grep -oE '^ *\.[A-Z0-9_]+\(' | tr -d ' .(' | sort -u |
          grep -vxE 'DATA_WIDTH_[AB]|REGMODE_[AB]|RESETMODE|ASYNC_RESET_RELEASE|CSDECODE_[AB]|WRITEMODE_[AB]|GSR|INIT_DATA')
declarations=$(for name in $ignored; do printf '    parameter %s = 0;\\n' "$name"; done)
sed -i "s|^    // netlist parameters\$|$declarations|" "$model"

# ---------------------------------------------------------------- build
tb_files=(tb/asic_model.v tb/qspi_master.v tb/ref_model.v tb/scoreboard.v tb/tb_top.v)
sources=("$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$model" "${prim_files[@]}" "${tb_files[@]}" "$netlist_copy")
echo "cell models: $cells/common_sim.vh $cells/ccu2c_sim.vh (installed), ${prim_files[*]}, DP16KD MULT18X18D \$_TBUF_ SMOKE_IO in $model"
log=$build/build.log
start=$(date +%s)
if [ $simulator = verilator ]; then
    verilator --binary --timing -j 0 --top-module tb_top --timescale 1ps/1ps -I"$cells" -Irtl \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
        +define+NETLIST +define+PRIM_ERROR_COUNTER=tb_top.prim_errors \
        --x-assign fast --x-initial fast -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
        --Mdir "$build/obj" -o tb_top "${sources[@]}" > "$log" 2>&1
    status=$?
    run=("$build/obj/tb_top")
else
    iverilog -g2012 -I"$cells" -Irtl -s tb_top -DNETLIST -DPRIM_ERROR_COUNTER=tb_top.prim_errors \
        -o "$build/tb_top.vvp" "${sources[@]}" > "$log" 2>&1
    status=$?
    run=(vvp -n "$build/tb_top.vvp")
fi
if [ $status -ne 0 ]; then
    tail -30 "$log"
    fail "netlist build ($simulator) failed, see $log"
fi
echo "build ($simulator): $(( $(date +%s) - start )) s"

# ---------------------------------------------------------------- run
# Icarus runs gates slowly, so it gets fewer operations unless told.
ops=+ops=200
[ $simulator = icarus ] && ops=+ops=24
start=$(date +%s)
timeout "${RUN_TIMEOUT:-7200}" "${run[@]}" +test=smoke "$ops" "${plusargs[@]}" > "$build/smoke.log" 2>&1
status=$?
echo "run: exit $status, $(( $(date +%s) - start )) s"
grep -E 'FAIL|ERROR|^ops ' "$build/smoke.log" | head -20
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/smoke.log" | tail -1)
[ -n "$line" ] || fail "no result line (crash or time-out), see $build/smoke.log"
echo "$line"
[ $status -eq 0 ] && [[ "$line" == *" 0 failed" ]]
