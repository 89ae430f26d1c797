# ============================================================================
# flow_two_clock.lpf : pins and clock of the flow test design
# ============================================================================

# ---------------------------------------------------------------- clocks
FREQUENCY PORT "osc_clk" 25.000000 MHz;

# ---------------------------------------------------------------- pins
LOCATE COMP "osc_clk" SITE "A18";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "mode" SITE "A19";
IOBUF PORT "mode" IO_TYPE=LVCMOS33;
LOCATE COMP "core_out" SITE "C19";
IOBUF PORT "core_out" IO_TYPE=LVCMOS33;
LOCATE COMP "reg_out" SITE "D19";
IOBUF PORT "reg_out" IO_TYPE=LVCMOS33;
LOCATE COMP "tx_out" SITE "E19";
IOBUF PORT "tx_out" IO_TYPE=LVCMOS33;
