// ============================================================================
// check_underrun.v : transmit gearbox never runs dry
// ============================================================================
`timescale 1ps/1ps

module check_underrun;

`ifndef NETLIST

    // ---------------------------------------------------------------- taps
    wire tx_clk    = tb_top.dut.link_tx.tx_clk;
    wire tx_rst    = tb_top.dut.link_tx.tx_rst;
    wire advance   = tb_top.dut.link_tx.advance;
    wire pop_valid = tb_top.dut.link_tx.pop_valid;
    wire pop_busy  = tb_top.dut.link_tx.pop_busy;

    integer errors;
    integer flits;
    reg     running;

    initial begin
        errors  = 0;
        flits   = 0;
        running = 1'b0;
    end

    // ---------------------------------------------------------------- empty slots
    // The FIFO starts empty whenever its read half starts, so a slot counts
    // only after the first flit of that run has left.
    always @(posedge tx_clk) begin
        if (tx_rst !== 1'b0 || pop_busy !== 1'b0) begin
            running <= 1'b0;
        end else if (advance === 1'b1) begin
            if (pop_valid === 1'b1) begin
                running <= 1'b1;
                flits   <= flits + 1;
            end else if (running) begin
                errors        = errors + 1;
                tb_top.failed = tb_top.failed + 1;
                $display("FAIL at %0t ns: transmit underrun, no flit ready for the gearbox", $realtime / 1000.0);
            end
        end
    end

    // ---------------------------------------------------------------- summary
    final
        $display("underrun check: %0d flits, %0d underruns", flits, errors);

`endif

endmodule
