// ============================================================================
// tb_tx_fill.v : transmit fill loop at every clock phase
// ============================================================================
`timescale 1ps/1ps
`default_nettype none

module tb_tx_fill;

    // ---------------------------------------------------------------- settings
    // core_clk steps through one of its periods against tx_clk, and every
    // core_clk edge can move at random to mix the synchronizer outcomes.
    localparam integer PHASES      = 45;
    localparam integer STEP_PS     = 250;
    localparam real    RUN_PS      = 4.0e6;
    localparam real    SETTLE_PS   = 1.0e6;
    localparam real    CORE_HALF   = 5555.5556;
    localparam real    ECLK_HALF   = 1666.6667;

    integer jitter_ps;

    initial begin
        jitter_ps = 0;
        if ($value$plusargs("jitter=%d", jitter_ps)) ;
    end

    // ---------------------------------------------------------------- clocks
    reg     core_clk  = 1'b0;
    reg     tx_eclk   = 1'b0;
    reg     tx_clk    = 1'b0;
    integer shift_ps  = 0;

    initial begin : core_clock
        real    t;
        integer wobble;
        t = 0.0;
        forever begin
            t        = t + CORE_HALF + shift_ps;
            shift_ps = 0;
            wobble   = 0;
            if (jitter_ps > 0) begin
                wobble = $urandom % (2 * jitter_ps + 1);
                wobble = wobble - jitter_ps;
            end
            #(t - $realtime + wobble);
            core_clk = ~core_clk;
        end
    end

    // tx_clk is the edge clock divided by two, as CLKDIVF gives it
    initial begin : edge_clock
        real t;
        t = 0.0;
        forever begin
            t = t + ECLK_HALF;
            #(t - $realtime);
            tx_eclk = ~tx_eclk;
            if (tx_eclk)
                tx_clk = ~tx_clk;
        end
    end

    // ---------------------------------------------------------------- design
    reg          core_rst = 1'b1;
    reg          tx_rst   = 1'b1;
    wire         flit_valid, flit_ready, fifo_busy;
    wire [159:0] flit_data;
    wire [4:0]   fifo_level;

    link_tx_phy phy (
        .tx_eclk            (tx_eclk),
        .tx_eclk90          (tx_eclk),
        .tx_clk             (tx_clk),
        .tx_rst             (tx_rst),
        .tx_clk_pad         (),
        .tx_frame_pad       (),
        .tx_data_pad        (),
        .underrun_count     (),
        .core_clk           (core_clk),
        .core_rst           (core_rst),
        .fifo_reset_request (1'b0),
        .flit_valid         (flit_valid),
        .flit_ready         (flit_ready),
        .flit_data          (flit_data),
        .fifo_level         (fifo_level),
        .fifo_busy          (fifo_busy)
    );

    // The link stays in training, which issues flits at the same fill as
    // any other state.
    link_core link (
        .clk                    (core_clk),
        .rst                    (core_rst),
        .rx_flit_valid          (1'b0),
        .rx_flit_ready          (),
        .rx_flit_data           (160'd0),
        .rx_fifo_busy           (1'b0),
        .tx_flit_valid          (flit_valid),
        .tx_flit_ready          (flit_ready),
        .tx_flit_data           (flit_data),
        .tx_fifo_level          (fifo_level),
        .tx_fifo_busy           (fifo_busy),
        .rx_reset_request       (),
        .rx_aligned             (1'b0),
        .rx_lane_summary        (8'd0),
        .rx_activity            (1'b0),
        .asic_reset             (1'b0),
        .retrain_request        (1'b0),
        .op_valid               (),
        .op_ready               (4'hF),
        .op_data                (),
        .op_retired             (4'd0),
        .res_valid              (4'd0),
        .res_ready              (),
        .res_data               (428'd0),
        .link_state             (),
        .lane_summary           (),
        .next_op_seq            (),
        .rx_alive               (),
        .link_active            (),
        .link_fatal             (),
        .retrained              (),
        .crc_error_count        (),
        .nak_count              (),
        .replay_count           (),
        .retrain_count          (),
        .credit_violation_count (),
        .inject_arm             (1'b0),
        .inject_double          (1'b0),
        .inject_group           (3'd0),
        .ecc_corrected          (),
        .ecc_uncorrected        ()
    );

    // ---------------------------------------------------------------- issue to gearbox
    // Flits leave the FIFO in issue order, so the n-th flit taken by the
    // gearbox is the n-th issued since the reset.
    real    issued [0:1023];
    integer issue_count;
    integer take_count;
    integer underruns;
    integer measured;
    reg     running;
    reg     measuring;
    real    transit, least, most, total;

    always @(posedge core_clk)
        if (!core_rst && link.issue) begin
            issued[issue_count % 1024] = $realtime;
            issue_count = issue_count + 1;
        end

    always @(posedge tx_clk)
        if (!tx_rst && phy.advance) begin
            if (phy.pop_valid) begin
                transit = $realtime - issued[take_count % 1024];
                if (measuring) begin
                    measured = measured + 1;
                    total    = total + transit;
                    if (transit < least) least = transit;
                    if (transit > most)  most  = transit;
                end
                take_count = take_count + 1;
                running    = 1'b1;
            end else if (running && !phy.pop_busy) begin
                underruns = underruns + 1;
            end
        end

    // ---------------------------------------------------------------- phases
    integer phase, dry_phases;
    real    worst, sum_of_means;

    initial begin
        dry_phases   = 0;
        worst        = 0.0;
        sum_of_means = 0.0;
        for (phase = 0; phase < PHASES; phase = phase + 1) begin
            core_rst    = 1'b1;
            tx_rst      = 1'b1;
            #(SETTLE_PS);
            shift_ps    = (phase == 0) ? 0 : STEP_PS;
            #(SETTLE_PS);
            issue_count = 0;
            take_count  = 0;
            underruns   = 0;
            measured    = 0;
            running     = 1'b0;
            measuring   = 1'b0;
            least       = 1.0e12;
            most        = 0.0;
            total       = 0.0;
            @(posedge tx_clk) tx_rst <= 1'b0;
            @(posedge core_clk) core_rst <= 1'b0;
            #(SETTLE_PS);
            measuring = 1'b1;
            #(RUN_PS);
            if (underruns != 0 || measured == 0)
                dry_phases = dry_phases + 1;
            if (most > worst)
                worst = most;
            if (measured != 0)
                sum_of_means = sum_of_means + total / measured;
            $display("phase %5d ps: %0d underruns, %0d flits, issue to gearbox %0.1f / %0.1f / %0.1f ns",
                     phase * STEP_PS, underruns, measured, least / 1000.0,
                     measured != 0 ? total / measured / 1000.0 : 0.0, most / 1000.0);
        end

        $display("%0d of %0d phases ran dry, issue to gearbox mean %0.1f ns, worst %0.1f ns",
                 dry_phases, PHASES, sum_of_means / PHASES / 1000.0, worst / 1000.0);
        if (dry_phases == 0)
            $display("PASS tb_tx_fill");
        else
            $display("FAIL tb_tx_fill: the gearbox ran dry");
        $finish;
    end

endmodule

`default_nettype wire
