# ============================================================================
# qspi_pins.lpf : pins and clock of the QSPI pin timing design
# ============================================================================

# ---------------------------------------------------------------- clocks
FREQUENCY PORT "osc_clk" 25.000000 MHz;

# ---------------------------------------------------------------- pins
LOCATE COMP "osc_clk" SITE "A18";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "qspi_sck" SITE "A19";
IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "qspi_cs_n" SITE "B19";
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "qspi_io[0]" SITE "C19";
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "qspi_io[1]" SITE "D19";
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "qspi_io[2]" SITE "E19";
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "qspi_io[3]" SITE "F19";
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "irq_n" SITE "A20";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33;
