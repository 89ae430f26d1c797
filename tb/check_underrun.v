// ============================================================================
// check_underrun.v : transmit gearbox never runs dry
// ============================================================================
`timescale 1ps/1ps

module check_underrun;

`ifndef NETLIST

    // ---------------------------------------------------------------- taps
    wire tx_clk    = tb_top.dut.link_tx.tx_clk;
    wire tx_rst    = tb_top.dut.link_tx.tx_rst;
    wire core_clk  = tb_top.dut.link_tx.core_clk;
    wire advance   = tb_top.dut.link_tx.advance;
    wire pop_valid = tb_top.dut.link_tx.pop_valid;
    wire pop_busy  = tb_top.dut.link_tx.pop_busy;

    // A lost PLL_CORE lock stops core_clk, and the PLL model drops LOCK at
    // the same time. The FIFO then runs empty before the core reset holds
    // it, so empty slots are allowed while core_clk is stopped, up to the
    // reach of the hold after its last edge. The reach is one core_clk
    // period to the fall of LOCK, three osc_clk periods (at -100 ppm) for
    // the lock monitor, three tx_clk periods for the read half to halt, and
    // 1 ns.
    localparam real CORE_PERIOD_PS = 11111.0;
    localparam real HOLD_REACH_PS  = CORE_PERIOD_PS + 3.0 * 40004.0 + 3.0 * 6667.0 + 1000.0;

    integer errors;
    integer flits;
    integer stopped_slots;
    reg     running;
    real    last_core_edge;

    initial begin
        errors         = 0;
        flits          = 0;
        stopped_slots  = 0;
        running        = 1'b0;
        last_core_edge = 0.0;
    end

    always @(posedge core_clk) last_core_edge = $realtime;

    // ---------------------------------------------------------------- empty slots
    // The FIFO starts empty whenever its read half starts, so a slot counts
    // only after the first flit of that run has left. core_clk counts as
    // stopped after two periods without a rising edge.
    always @(posedge tx_clk) begin : slot
        real quiet;
        quiet = $realtime - last_core_edge;
        if (tx_rst !== 1'b0 || pop_busy !== 1'b0) begin
            running <= 1'b0;
        end else if (advance === 1'b1) begin
            if (pop_valid === 1'b1) begin
                running <= 1'b1;
                flits   <= flits + 1;
            end else if (running && quiet > 2.0 * CORE_PERIOD_PS && quiet <= HOLD_REACH_PS) begin
                stopped_slots = stopped_slots + 1;
            end else if (running) begin
                errors        = errors + 1;
                tb_top.failed = tb_top.failed + 1;
                if (quiet > 2.0 * CORE_PERIOD_PS)
                    $display("FAIL at %0t ns: transmit FIFO not held %0.1f ns after the last core_clk edge",
                             $realtime / 1000.0, quiet / 1000.0);
                else
                    $display("FAIL at %0t ns: transmit underrun, no flit ready for the gearbox", $realtime / 1000.0);
            end
        end
    end

    // ---------------------------------------------------------------- summary
    final
        $display("underrun check: %0d flits, %0d underruns, %0d empty slots while core_clk was stopped",
                 flits, errors, stopped_slots);

`endif

endmodule
