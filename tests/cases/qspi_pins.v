// ============================================================================
// qspi_pins.v : QSPI slave on its own pins, for pin timing
// ============================================================================
`default_nettype none

module qspi_pins (
    input  wire       osc_clk,
    input  wire       qspi_sck,
    input  wire       qspi_cs_n,
    inout  wire [3:0] qspi_io,
    output wire       irq_n
);

    // ---------------------------------------------------------------- clocks
    wire core_clk;
    wire reg_clk;

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "90" *)
    (* FREQUENCY_PIN_CLKOS = "50" *)
    EHXPLLL #(
        .CLKI_DIV     (5),
        .CLKFB_DIV    (18),
        .FEEDBK_PATH  ("CLKOP"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (5),
        .CLKOP_CPHASE (4),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (9),
        .CLKOS_CPHASE (8)
    ) pll_core (
        .RST   (1'b0),
        .STDBY (1'b0),
        .CLKI  (osc_clk),
        .CLKOP (core_clk),
        .CLKOS (reg_clk),
        .CLKFB (core_clk)
    );

    // ---------------------------------------------------------------- reset
    // reg_rst comes from a flop, because the slave's pin registers take it
    // asynchronously and a decoded count can glitch.
    reg [3:0] reset_count = 4'd0;
    reg       reg_rst = 1'b1;

    always @(posedge reg_clk) begin
        if (reset_count != 4'hF)
            reset_count <= reset_count + 4'd1;
        reg_rst <= (reset_count != 4'hF);
    end

    // ---------------------------------------------------------------- slave
    wire        bus_valid;
    wire        bus_write;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    reg         bus_done;
    reg  [31:0] bus_rdata;
    wire        qspi_reset;
    wire [3:0]  qspi_in;
    wire [3:0]  qspi_out;
    wire [3:0]  qspi_release;

    qspi_slave qspi (
        .clk        (reg_clk),
        .rst        (reg_rst),
        .sck        (qspi_sck),
        .cs_n       (qspi_cs_n),
        .io_in      (qspi_in),
        .io_out     (qspi_out),
        .io_release (qspi_release),
        .bus_valid  (bus_valid),
        .bus_write  (bus_write),
        .bus_addr   (bus_addr),
        .bus_wdata  (bus_wdata),
        .bus_accept (bus_valid),
        .bus_done   (bus_done),
        .bus_rdata  (bus_rdata),
        .qspi_reset (qspi_reset)
    );

    genvar pin;
    generate
        for (pin = 0; pin < 4; pin = pin + 1) begin : g_pad
            BB pad (
                .I (qspi_out[pin]),
                .T (qspi_release[pin]),
                .O (qspi_in[pin]),
                .B (qspi_io[pin])
            );
        end
    endgenerate

    // ---------------------------------------------------------------- one register
    reg [31:0] scratch;

    always @(posedge reg_clk) begin
        bus_done <= bus_valid;
        if (bus_valid && bus_write)
            scratch <= bus_wdata;
        bus_rdata <= scratch ^ {16'd0, bus_addr};
    end

    assign irq_n = !qspi_reset;

endmodule

`default_nettype wire
