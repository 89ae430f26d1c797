# ============================================================================
# synth.tcl : Yosys synthesis of one top module for the LFE5U-85F
# ============================================================================
# Environment: SYNTH_TOP, SYNTH_OUT (folder), SYNTH_SOURCES (space separated),
# SYNTH_BUCKET_STORE (optional, 0 or 1, mpo_top only)

yosys -import

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)

# ---------------------------------------------------------------- read
foreach source $::env(SYNTH_SOURCES) {
    read_verilog -I rtl $source
}

# ---------------------------------------------------------------- parameters
if {[info exists ::env(SYNTH_BUCKET_STORE)] && $top eq "mpo_top"} {
    chparam -set BUCKET_STORE $::env(SYNTH_BUCKET_STORE) mpo_top
}

# ---------------------------------------------------------------- map
# The reset copies of mpo_top must stay apart, and opt_merge would fold them
# into one register again.
synth_ecp5 -nowidelut -top $top -run :coarse
yosys proc
setattr -set keep 1 w:*reset_copy {%ci1:+$adff[Q]} w:*reset_copy %d
synth_ecp5 -nowidelut -top $top -run coarse:check

# ---------------------------------------------------------------- net names
# nextpnr names a net by the alphabetically first of its wire names, and the
# crossing table lists capturing registers by their RTL names. Internal buses
# are split before autoname, so a generated name is never left on a named net,
# and the wires marked alias_only in the RTL lose their names.
splitnets {w:$*}
yosys rename -hide w:* a:alias_only %i
opt_clean
synth_ecp5 -nowidelut -top $top -run check:
tee -o $out_dir/stat.txt stat
write_json $out_dir/$top.json
write_verilog -noattr $out_dir/${top}_netlist.v
