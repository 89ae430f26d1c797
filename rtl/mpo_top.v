// ============================================================================
// mpo_top.v : MPI matching offload top level
// ============================================================================
`default_nettype none

module mpo_top #(
    parameter BUCKET_STORE = 0
) (
    // link receive, bank 6, LVDS
    input  wire        rx_clk_p,
    input  wire        rx_frame_p,
    input  wire [15:0] rx_data_p,

    // link transmit, banks 2 and 3, LVDS
    output wire        tx_clk_p,
    output wire        tx_frame_p,
    output wire [15:0] tx_data_p,

    // board, 3.3 V
    input  wire        osc_clk,
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,
    output wire        irq_n,
    input  wire        board_reset_n,
    input  wire        asic_reset_n,
    output wire [3:0]  status
);

    // ---------------------------------------------------------------- clocks and resets
    wire core_clk;
    wire reg_clk;
    wire tx_eclk;
    wire tx_eclk90;
    wire tx_clk;
    wire rx_clk;

    wire rx_rst;
    wire tx_rst;
    wire core_rst;
    wire reg_rst;
    wire reg_rst_core;
    wire core_rst_reg;

    // The link units run their own FIFO reset handshake, so these views of
    // the neighbouring resets have no user yet.
    /* verilator lint_off UNUSEDSIGNAL */
    wire tx_gear_reset;
    wire rx_rst_core;
    wire tx_rst_core;
    wire core_rst_rx;
    wire core_rst_tx;
    /* verilator lint_on UNUSEDSIGNAL */

    wire pll_core_lock;
    wire pll_tx_lock;
    wire rx_clock_alive;

    wire soft_core_reset;
    wire qspi_reset;
    wire rx_reset_request;

    clock_reset clocks (
        .osc_clk            (osc_clk),
        .board_reset_n      (board_reset_n),
        .core_clk           (core_clk),
        .reg_clk            (reg_clk),
        .tx_eclk            (tx_eclk),
        .tx_eclk90          (tx_eclk90),
        .tx_clk             (tx_clk),
        .rx_clk             (rx_clk),
        .soft_core_reset    (soft_core_reset),
        .qspi_reset         (qspi_reset),
        .rx_reset_request   (rx_reset_request),
        .rx_rst             (rx_rst),
        .tx_rst             (tx_rst),
        .core_rst           (core_rst),
        .reg_rst            (reg_rst),
        .tx_gear_reset      (tx_gear_reset),
        .rx_rst_core        (rx_rst_core),
        .tx_rst_core        (tx_rst_core),
        .reg_rst_core       (reg_rst_core),
        .core_rst_rx        (core_rst_rx),
        .core_rst_tx        (core_rst_tx),
        .core_rst_reg       (core_rst_reg),
        .pll_core_lock_reg  (pll_core_lock),
        .pll_tx_lock_reg    (pll_tx_lock),
        .rx_clock_alive_reg (rx_clock_alive)
    );

    // ---------------------------------------------------------------- link receive
    wire [4:0]   delay_value;
    wire         rx_activity;
    wire         rx_aligned;
    wire [7:0]   rx_lane_summary;
    wire         rx_flit_valid;
    wire         rx_flit_ready;
    wire [159:0] rx_flit_data;
    wire         rx_fifo_busy;

    // CONTROL carries five delay bits, so the upper two taps stay zero.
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
        .flit_valid         (rx_flit_valid),
        .flit_ready         (rx_flit_ready),
        .flit_data          (rx_flit_data),
        .fifo_busy          (rx_fifo_busy)
    );

    // ---------------------------------------------------------------- link transmit
    wire         tx_flit_valid;
    wire         tx_flit_ready;
    wire [159:0] tx_flit_data;
    wire [4:0]   tx_fifo_level;
    wire         tx_fifo_busy;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]  tx_underrun_count;
    /* verilator lint_on UNUSEDSIGNAL */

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
        .flit_valid         (tx_flit_valid),
        .flit_ready         (tx_flit_ready),
        .flit_data          (tx_flit_data),
        .fifo_level         (tx_fifo_level),
        .fifo_busy          (tx_fifo_busy)
    );

    // ---------------------------------------------------------------- link layer
    wire [3:0]   op_valid;
    wire [3:0]   op_ready;
    wire [351:0] op_data;
    wire [3:0]   op_retired;
    wire [3:0]   res_valid;
    wire [3:0]   res_ready;
    wire [427:0] res_data;

    wire [2:0]   link_state;
    wire [7:0]   lane_summary;
    wire [9:0]   next_op_seq;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         link_rx_alive;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         link_active;
    wire         link_fatal;
    wire         link_retrained;
    wire [31:0]  crc_error_count;
    wire [31:0]  nak_count;
    wire [31:0]  replay_count;
    wire [31:0]  retrain_count;
    wire [31:0]  credit_violation_count;
    wire         link_retrain_request;
    wire         link_inject_arm;
    wire         link_inject_double;
    wire [2:0]   link_inject_group;
    wire         link_ecc_corrected;
    wire         link_ecc_uncorrected;

    // ---------------------------------------------------------------- core reset copies
    // core_rst reaches about 2,800 flip-flops. Each engine, the link core and
    // the counters take a copy of their own, set at once with core_rst and
    // released one cycle after it, and flow/synth.tcl keeps the copies from
    // being merged back into one register.
    reg link_reset_copy;
    reg counters_reset_copy;

    initial link_reset_copy = 1'b1;
    initial counters_reset_copy = 1'b1;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            link_reset_copy     <= 1'b1;
            counters_reset_copy <= 1'b1;
        end else begin
            link_reset_copy     <= 1'b0;
            counters_reset_copy <= 1'b0;
        end
    end

    link_core link (
        .clk                    (core_clk),
        .rst                    (link_reset_copy),
        .rx_flit_valid          (rx_flit_valid),
        .rx_flit_ready          (rx_flit_ready),
        .rx_flit_data           (rx_flit_data),
        .rx_fifo_busy           (rx_fifo_busy),
        .tx_flit_valid          (tx_flit_valid),
        .tx_flit_ready          (tx_flit_ready),
        .tx_flit_data           (tx_flit_data),
        .tx_fifo_level          (tx_fifo_level),
        .tx_fifo_busy           (tx_fifo_busy),
        .rx_reset_request       (rx_reset_request),
        .rx_aligned             (rx_aligned),
        .rx_lane_summary        (rx_lane_summary),
        .rx_activity            (rx_activity),
        .asic_reset             (!asic_reset_n),
        .retrain_request        (link_retrain_request),
        .op_valid               (op_valid),
        .op_ready               (op_ready),
        .op_data                (op_data),
        .op_retired             (op_retired),
        .res_valid              (res_valid),
        .res_ready              (res_ready),
        .res_data               (res_data),
        .link_state             (link_state),
        .lane_summary           (lane_summary),
        .next_op_seq            (next_op_seq),
        .rx_alive               (link_rx_alive),
        .link_active            (link_active),
        .link_fatal             (link_fatal),
        .retrained              (link_retrained),
        .crc_error_count        (crc_error_count),
        .nak_count              (nak_count),
        .replay_count           (replay_count),
        .retrain_count          (retrain_count),
        .credit_violation_count (credit_violation_count),
        .inject_arm             (link_inject_arm),
        .inject_double          (link_inject_double),
        .inject_group           (link_inject_group),
        .ecc_corrected          (link_ecc_corrected),
        .ecc_uncorrected        (link_ecc_uncorrected)
    );

    // ---------------------------------------------------------------- match engines
    wire [7:0]  eng_mode;
    wire [3:0]  eng_busy_drain;
    wire [51:0] eng_unexpected_count;
    wire [43:0] eng_posted_count;
    wire [31:0] eng_event_pulses;
    wire [31:0] eng_search_depth;
    wire [3:0]  eng_search_depth_valid;
    wire [15:0] eng_inject_sel;
    wire [11:0] eng_inject_group;
    wire [3:0]  eng_inject_double;
    wire [3:0]  eng_inject_arm;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : match
            reg reset_copy;

            initial reset_copy = 1'b1;

            always @(posedge core_clk or posedge core_rst) begin
                if (core_rst)
                    reset_copy <= 1'b1;
                else
                    reset_copy <= 1'b0;
            end

            engine #(
                .ENGINE_ID    (e),
                .BUCKET_STORE (BUCKET_STORE)
            ) engine (
                .clk                (core_clk),
                .rst                (reset_copy),
                .op_valid           (op_valid[e]),
                .op_ready           (op_ready[e]),
                .op_data            (op_data[88*e +: 88]),
                .op_retired         (op_retired[e]),
                .res_valid          (res_valid[e]),
                .res_ready          (res_ready[e]),
                .res_data           (res_data[107*e +: 107]),
                .mode               (eng_mode[2*e +: 2]),
                .busy_drain         (eng_busy_drain[e]),
                .unexpected_count   (eng_unexpected_count[13*e +: 13]),
                .posted_count       (eng_posted_count[11*e +: 11]),
                .event_pulses       (eng_event_pulses[8*e +: 8]),
                .search_depth       (eng_search_depth[8*e +: 8]),
                .search_depth_valid (eng_search_depth_valid[e]),
                .inject_sel         (eng_inject_sel[4*e +: 4]),
                .inject_group       (eng_inject_group[3*e +: 3]),
                .inject_double      (eng_inject_double[e]),
                .inject_arm         (eng_inject_arm[e]),
                .fence_all          (link_fatal)
            );
        end
    endgenerate

    // ---------------------------------------------------------------- register bus
    wire        bus_valid;
    wire        bus_write;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    wire        bus_accept;
    wire        bus_done;
    wire [31:0] bus_rdata;

    wire [3:0]  qspi_in;
    wire [3:0]  qspi_out;
    wire [3:0]  qspi_release;

    // The buffers are instantiated so that each release register drives T
    // directly. A tristate assignment puts an inverter there, and the
    // register could then not sit in the I/O cell.
    genvar pin;
    generate
        for (pin = 0; pin < 4; pin = pin + 1) begin : g_qspi_pad
            BB pad (
                .I (qspi_out[pin]),
                .T (qspi_release[pin]),
                .O (qspi_in[pin]),
                .B (qspi_io[pin])
            );
        end
    endgenerate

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
        .bus_accept (bus_accept),
        .bus_done   (bus_done),
        .bus_rdata  (bus_rdata),
        .qspi_reset (qspi_reset)
    );

    wire        hs_req;
    wire        hs_write;
    wire [15:0] hs_addr;
    wire [31:0] hs_wdata;
    wire        hs_ack;
    wire [31:0] hs_rdata;

    wire [3:0]  fallback_toggle;
    wire [3:0]  fenced_toggle;
    wire        retrained_toggle;
    wire        fatal_toggle;
    wire        ecc_corrected_toggle;
    wire        retrain_toggle;

    reg_block registers (
        .clk                  (reg_clk),
        .rst                  (reg_rst),
        .bus_valid            (bus_valid),
        .bus_write            (bus_write),
        .bus_addr             (bus_addr),
        .bus_wdata            (bus_wdata),
        .bus_accept           (bus_accept),
        .bus_done             (bus_done),
        .bus_rdata            (bus_rdata),
        .core_rst_reg         (core_rst_reg),
        .hs_req               (hs_req),
        .hs_write             (hs_write),
        .hs_addr              (hs_addr),
        .hs_wdata             (hs_wdata),
        .hs_ack               (hs_ack),
        .hs_rdata             (hs_rdata),
        .pll_core_lock        (pll_core_lock),
        .pll_tx_lock          (pll_tx_lock),
        .rx_clock_alive       (rx_clock_alive),
        .asic_reset_n         (asic_reset_n),
        .link_active          (link_active),
        .link_fatal           (link_fatal),
        .fallback_toggle      (fallback_toggle),
        .fenced_toggle        (fenced_toggle),
        .retrained_toggle     (retrained_toggle),
        .fatal_toggle         (fatal_toggle),
        .ecc_corrected_toggle (ecc_corrected_toggle),
        .soft_core_reset      (soft_core_reset),
        .retrain_toggle       (retrain_toggle),
        .delay_value          (delay_value),
        .irq_n                (irq_n),
        .status               (status)
    );

    core_regs counters (
        .clk                         (core_clk),
        .rst                         (counters_reset_copy),
        .reg_rst_core                (reg_rst_core),
        .hs_req                      (hs_req),
        .hs_write                    (hs_write),
        .hs_addr                     (hs_addr),
        .hs_wdata                    (hs_wdata),
        .hs_ack                      (hs_ack),
        .hs_rdata                    (hs_rdata),
        .link_state                  (link_state),
        .link_lane_summary           (lane_summary),
        .link_next_op_seq            (next_op_seq),
        .link_crc_error_count        (crc_error_count),
        .link_nak_count              (nak_count),
        .link_replay_count           (replay_count),
        .link_retrain_count          (retrain_count),
        .link_credit_violation_count (credit_violation_count),
        .link_retrained              (link_retrained),
        .link_fatal                  (link_fatal),
        .link_ecc_corrected          (link_ecc_corrected),
        .link_ecc_uncorrected        (link_ecc_uncorrected),
        .retrain_toggle              (retrain_toggle),
        .link_retrain_request        (link_retrain_request),
        .eng_mode                    (eng_mode),
        .eng_busy_drain              (eng_busy_drain),
        .eng_unexpected_count        (eng_unexpected_count),
        .eng_posted_count            (eng_posted_count),
        .eng_event_pulses            (eng_event_pulses),
        .eng_search_depth            (eng_search_depth),
        .eng_search_depth_valid      (eng_search_depth_valid),
        .eng_inject_sel              (eng_inject_sel),
        .eng_inject_group            (eng_inject_group),
        .eng_inject_double           (eng_inject_double),
        .eng_inject_arm              (eng_inject_arm),
        .link_inject_group           (link_inject_group),
        .link_inject_double          (link_inject_double),
        .link_inject_arm             (link_inject_arm),
        .fallback_toggle             (fallback_toggle),
        .fenced_toggle               (fenced_toggle),
        .retrained_toggle            (retrained_toggle),
        .fatal_toggle                (fatal_toggle),
        .ecc_corrected_toggle        (ecc_corrected_toggle)
    );

endmodule

`default_nettype wire
