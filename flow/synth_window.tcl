# ============================================================================
# synth_window.tcl : synthesis of a routability probe with another window depth
# ============================================================================
# Environment: as flow/synth.tcl, and SYNTH_WINDOW_DEPTH, the depth of the
# bucket head windows (the WINDOW_DEPTH parameter of bucket_unit). The product
# is synthesized by flow/synth.tcl with the RTL default; this script exists to
# measure how routing depends on logic fill, and its netlists are not
# simulated.

yosys -import

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)

foreach source $::env(SYNTH_SOURCES) {
    read_verilog -I rtl $source
}
chparam -set WINDOW_DEPTH $::env(SYNTH_WINDOW_DEPTH) bucket_unit

# reset copies kept apart, as in flow/synth.tcl
synth_ecp5 -nowidelut -top $top -run :coarse
yosys proc
setattr -set keep 1 w:*reset_copy {%ci1:+$adff[Q]} w:*reset_copy %d
synth_ecp5 -nowidelut -top $top -run coarse:
tee -o $out_dir/stat.txt stat
write_json $out_dir/$top.json
write_verilog -noattr $out_dir/${top}_netlist.v
