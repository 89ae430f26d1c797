// ============================================================================
// ooc_link_phy.v : link PHYs in loopback, timed with their pins
// ============================================================================
`default_nettype none

// The PHYs' DELAYF, IDDRX2F and ODDRX2F need real pins and edge clocks, so
// they are placed on their own pins with the clock unit, and the received
// flits are sent back through the transmit PHY to keep both FIFOs in use.
// The status outputs are folded onto two free pins, which keeps the placer
// from spreading the PHYs toward many unconstrained pins.
module ooc_link_phy (
    input  wire        osc_clk,
    input  wire        board_reset_n,
    input  wire        rx_clk_p,
    input  wire        rx_frame_p,
    input  wire [15:0] rx_data_p,
    output wire        tx_clk_p,
    output wire        tx_frame_p,
    output wire [15:0] tx_data_p,

    input  wire [4:0]  delay_value,
    input  wire        rx_reset_request,
    input  wire        soft_core_reset,
    output wire        rx_status,
    output wire        tx_status
);

    // ---------------------------------------------------------------- clocks and resets
    wire core_clk;
    wire tx_eclk;
    wire tx_eclk90;
    wire tx_clk;
    wire rx_clk;
    wire rx_rst;
    wire tx_rst;
    wire core_rst;

    clock_reset clocks (
        .osc_clk            (osc_clk),
        .board_reset_n      (board_reset_n),
        .core_clk           (core_clk),
        .reg_clk            (),
        .tx_eclk            (tx_eclk),
        .tx_eclk90          (tx_eclk90),
        .tx_clk             (tx_clk),
        .rx_clk             (rx_clk),
        .soft_core_reset    (soft_core_reset),
        .qspi_reset         (1'b0),
        .rx_reset_request   (rx_reset_request),
        .rx_rst             (rx_rst),
        .tx_rst             (tx_rst),
        .core_rst           (core_rst),
        .reg_rst            (),
        .tx_gear_reset      (),
        .rx_rst_core        (),
        .tx_rst_core        (),
        .reg_rst_core       (),
        .core_rst_rx        (),
        .core_rst_tx        (),
        .core_rst_reg       (),
        .pll_core_lock_reg  (),
        .pll_tx_lock_reg    (),
        .rx_clock_alive_reg ()
    );

    // ---------------------------------------------------------------- receive
    wire         flit_valid;
    wire         flit_ready;
    wire [159:0] flit_data;
    wire         rx_activity;
    wire         rx_aligned;
    wire [7:0]   rx_lane_summary;
    wire         rx_fifo_busy;

    link_rx_phy link_rx (
        .rx_clk_pad         (rx_clk_p),
        .rx_frame_pad       (rx_frame_p),
        .rx_data_pad        (rx_data_p),
        .rx_clk             (rx_clk),
        .rx_rst             (rx_rst),
        .delay_value        ({2'b00, delay_value}),
        .rx_activity        (rx_activity),
        .aligned            (rx_aligned),
        .lane_summary       (rx_lane_summary),
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .fifo_reset_request (rx_reset_request),
        .flit_valid         (flit_valid),
        .flit_ready         (flit_ready),
        .flit_data          (flit_data),
        .fifo_busy          (rx_fifo_busy)
    );

    assign rx_status = ^{rx_activity, rx_aligned, rx_lane_summary, rx_fifo_busy};

    // ---------------------------------------------------------------- transmit
    wire [15:0] tx_underrun_count;
    wire [4:0]  tx_fifo_level;
    wire        tx_fifo_busy;

    link_tx_phy link_tx (
        .tx_eclk            (tx_eclk),
        .tx_eclk90          (tx_eclk90),
        .tx_clk             (tx_clk),
        .tx_rst             (tx_rst),
        .tx_clk_pad         (tx_clk_p),
        .tx_frame_pad       (tx_frame_p),
        .tx_data_pad        (tx_data_p),
        .underrun_count     (tx_underrun_count),
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .fifo_reset_request (1'b0),
        .flit_valid         (flit_valid),
        .flit_ready         (flit_ready),
        .flit_data          (flit_data),
        .fifo_level         (tx_fifo_level),
        .fifo_busy          (tx_fifo_busy)
    );

    assign tx_status = ^{tx_underrun_count, tx_fifo_level, tx_fifo_busy};

endmodule

`default_nettype wire
