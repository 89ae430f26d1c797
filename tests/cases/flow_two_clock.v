// ============================================================================
// flow_two_clock.v : small four-clock design for the sign-off checks
// ============================================================================
`default_nettype none

module flow_two_clock (
    input  wire osc_clk,
    input  wire mode,
    output wire core_out,
    output wire reg_out,
    output wire tx_out
);

    // ---------------------------------------------------------------- clocks
    wire core_clk;
    wire reg_clk;
    wire rx_clk;
    wire tx_clk;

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

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "150" *)
    (* FREQUENCY_PIN_CLKOS = "150" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (6),
        .FEEDBK_PATH  ("CLKOP"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (4),
        .CLKOP_CPHASE (3),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (4),
        .CLKOS_CPHASE (3)
    ) pll_link (
        .RST   (1'b0),
        .STDBY (1'b0),
        .CLKI  (osc_clk),
        .CLKOP (tx_clk),
        .CLKOS (rx_clk),
        .CLKFB (tx_clk)
    );

    // ---------------------------------------------------------------- rx_clk source
    reg [7:0] rx_pattern = 8'h01;
    wire      rx_ready;

    always @(posedge rx_clk)
        if (rx_ready)
            rx_pattern <= {rx_pattern[6:0], rx_pattern[7] ^ rx_pattern[5] ^ rx_pattern[4] ^ rx_pattern[3] ^ mode};

    // ---------------------------------------------------------------- rx_clk to core_clk
    wire       core_valid;
    wire [7:0] core_data;

    async_fifo #(
        .WIDTH (8),
        .DEPTH (16),
        .ABITS (4)
    ) rx_fifo (
        .reset_request (1'b0),
        .wr_clk        (rx_clk),
        .wr_rst        (1'b0),
        .wr_valid      (1'b1),
        .wr_ready      (rx_ready),
        .wr_data       (rx_pattern),
        .wr_level      (),
        .wr_busy       (),
        .rd_clk        (core_clk),
        .rd_rst        (1'b0),
        .rd_valid      (core_valid),
        .rd_ready      (1'b1),
        .rd_data       (core_data),
        .rd_busy       ()
    );

    reg [7:0] core_sum = 8'h00;

    always @(posedge core_clk)
        if (core_valid)
            core_sum <= core_sum + core_data;

    wire slow_bit;

    assign core_out = ^core_sum ^ slow_bit;

    // ---------------------------------------------------------------- core_clk to reg_clk
`ifdef FLOW_BAD_SOURCE
    wire core_flag = core_sum[7] & core_sum[6];
`else
    wire core_flag = core_sum[7];
`endif

    sync_bit core_flag_sync (
        .clk (reg_clk),
        .rst (1'b0),
        .d   (core_flag),
        .q   (reg_out)
    );

    // ---------------------------------------------------------------- tx_clk counter
    reg [3:0] tx_count = 4'd0;

    always @(posedge tx_clk)
        tx_count <= tx_count + {3'd0, mode};

    assign tx_out = tx_count[3];

`ifdef FLOW_SLOW
    // ---------------------------------------------------------------- long core_clk path
    reg  [31:0] slow_seed = 32'd1;
    reg  [31:0] slow_sum  = 32'd0;
    wire [31:0] slow_chain [0:12];

    assign slow_chain[0] = slow_seed;

    genvar level;
    generate
        for (level = 0; level < 12; level = level + 1) begin : slow
            assign slow_chain[level + 1] = (slow_chain[level] + slow_seed) ^ {slow_chain[level][30:0], mode};
        end
    endgenerate

    always @(posedge core_clk) begin
        slow_seed <= slow_seed + {24'd0, core_sum};
        slow_sum  <= slow_chain[12];
    end

    assign slow_bit = ^slow_sum;
`else
    assign slow_bit = 1'b0;
`endif

`ifdef FLOW_BAD_CROSSING
    // ---------------------------------------------------------------- unsynchronized sample
    (* keep *) reg stray_sample = 1'b0;

    always @(posedge core_clk)
        stray_sample <= rx_pattern[0] ^ core_sum[0];
`endif

`ifdef FLOW_BAD_HOLD
    // ---------------------------------------------------------------- capture on a late clock
    // The capture clock passes four LUTs, so it arrives after the launching
    // edge's data and the capture flop misses hold.
    wire [4:0] late_clk;
    assign late_clk[0] = core_clk;

    genvar stage;
    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : delay
            (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
                .A (late_clk[stage]), .B (1'b0), .C (1'b0), .D (1'b0), .Z (late_clk[stage + 1]));
        end
    endgenerate

    (* keep *) reg late_capture = 1'b0;

    always @(posedge late_clk[4])
        late_capture <= core_sum[1];
`endif

endmodule

`default_nettype wire
