# ============================================================================
# synth_units.tcl : hierarchical synthesis for cost by unit
# ============================================================================
# Environment: SYNTH_TOP, SYNTH_OUT (folder), SYNTH_SOURCES (space separated)

yosys -import

foreach source $::env(SYNTH_SOURCES) {
    read_verilog -I rtl $source
}

# The product netlist is flattened, which lets Yosys share logic across
# units, so these totals are somewhat above it.
synth_ecp5 -nowidelut -noflatten -top $::env(SYNTH_TOP)
tee -o $::env(SYNTH_OUT)/stat_units.txt stat
