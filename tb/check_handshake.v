// ============================================================================
// check_handshake.v : held fields of the register handshake
// ============================================================================
`timescale 1ps/1ps

module check_handshake;

`ifndef NETLIST

    // ---------------------------------------------------------------- taps
    wire        reg_clk       = tb_top.dut.registers.clk;
    wire        reg_rst       = tb_top.dut.registers.rst;
    wire        core_clk      = tb_top.dut.counters.clk;
    wire        core_rst      = tb_top.dut.counters.rst;

    wire        hs_req        = tb_top.dut.registers.hs_req;
    wire        hs_write      = tb_top.dut.registers.hs_write;
    wire [15:0] hs_addr       = tb_top.dut.registers.hs_addr;
    wire [31:0] hs_wdata      = tb_top.dut.registers.hs_wdata;
    wire [1:0]  ack_sync      = tb_top.dut.registers.ack_sync;
    wire        answer_take   = tb_top.dut.registers.answer_take;

    wire        reg_rst_core  = tb_top.dut.counters.reg_rst_core;
    wire        hs_ack        = tb_top.dut.counters.hs_ack;
    wire [31:0] hs_rdata      = tb_top.dut.counters.hs_rdata;
    wire [1:0]  req_sync      = tb_top.dut.counters.req_sync;
    wire        request_take  = tb_top.dut.counters.request_take;

    integer     errors;
    integer     requests;
    integer     answers;

    initial begin
        errors   = 0;
        requests = 0;
        answers  = 0;
    end

    task report(input [8*80:1] text);
        begin
            errors = errors + 1;
            tb_top.failed = tb_top.failed + 1;
            $display("FAIL at %0t ns: handshake, %0s", $realtime / 1000.0, text);
        end
    endtask

    // ---------------------------------------------------------------- request fields, reg_clk to core_clk
    // A request is open from the edge that raises hs_req. It closes when
    // hs_req falls after core_clk has taken it, or, for a request withdrawn
    // by a reset, once core_clk no longer sees it.
    reg         req_last;
    reg         request_open;
    reg  [31:0] request_number;
    reg  [31:0] taken_number;
    reg         held_write;
    reg  [15:0] held_addr;
    reg  [31:0] held_wdata;

    initial begin
        req_last       = 1'b0;
        request_open   = 1'b0;
        request_number = 0;
        taken_number   = 0;
    end

    wire fields_held = (hs_write === held_write) && (hs_addr === held_addr) && (hs_wdata === held_wdata);

    always @(posedge reg_clk) begin
        if (request_open && !fields_held)
            report("request fields changed while the request is open");

        if (hs_req === 1'b1 && req_last !== 1'b1) begin
            if (request_open)
                report("request raised while the previous one is open");
            request_open   <= 1'b1;
            request_number <= request_number + 1;
            requests       <= requests + 1;
            held_write     <= hs_write;
            held_addr      <= hs_addr;
            held_wdata     <= hs_wdata;
        end else if (request_open && hs_req !== 1'b1) begin
            if (taken_number == request_number || req_sync === 2'b00)
                request_open <= 1'b0;
        end
        req_last <= hs_req;
    end

    always @(posedge core_clk) begin
        if (request_take === 1'b1) begin
            if (!request_open)
                report("core_clk took the request fields outside a request");
            else if (taken_number == request_number)
                report("core_clk took the request fields twice");
            else if (!fields_held)
                report("core_clk took request fields that differ from those raised");
            taken_number <= request_number;
        end
    end

    // ---------------------------------------------------------------- read data, core_clk to reg_clk
    // The answer is open from the edge that raises hs_ack until hs_ack falls
    // after reg_clk has taken it. One withdrawn by a reset closes once reg_clk
    // no longer sees it, or at once for a reset of reg_clk, because reg_clk then
    // takes nothing until it has seen the acknowledge low.
    reg         ack_last;
    reg         answer_open;
    reg  [31:0] answer_number;
    reg  [31:0] answer_taken_number;
    reg  [31:0] held_rdata;

    initial begin
        ack_last            = 1'b0;
        answer_open         = 1'b0;
        answer_number       = 0;
        answer_taken_number = 0;
    end

    wire answer_ends = (hs_ack !== 1'b1) &&
                       (answer_taken_number == answer_number || ack_sync === 2'b00 ||
                        reg_rst === 1'b1 || reg_rst_core === 1'b1);

    always @(posedge core_clk) begin
        if (answer_open && !answer_ends && hs_rdata !== held_rdata)
            report("read data changed while the answer is open");

        if (hs_ack === 1'b1 && ack_last !== 1'b1) begin
            if (answer_open)
                report("acknowledge raised while the previous answer is open");
            answer_open   <= 1'b1;
            answer_number <= answer_number + 1;
            answers       <= answers + 1;
            held_rdata    <= hs_rdata;
        end else if (answer_open && answer_ends) begin
            answer_open <= 1'b0;
        end
        ack_last <= hs_ack;
    end

    always @(posedge reg_clk) begin
        if (answer_take === 1'b1 && reg_rst !== 1'b1) begin
            if (!answer_open)
                report("reg_clk took the read data outside an answer");
            else if (answer_taken_number == answer_number)
                report("reg_clk took the read data twice");
            else if (hs_rdata !== held_rdata)
                report("reg_clk took read data that differs from that acknowledged");
            answer_taken_number <= answer_number;
        end
    end

    // ---------------------------------------------------------------- summary
    final
        $display("handshake check: %0d requests, %0d answers, %0d errors", requests, answers, errors);

`endif

endmodule
