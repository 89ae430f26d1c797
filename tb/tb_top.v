// ============================================================================
// tb_top.v : top-level testbench at the pins
// ============================================================================
`timescale 1ps/1ps
`include "mpo_defs.vh"
`include "tb/check_handshake.v"
`include "tb/check_underrun.v"

module tb_top #(
    parameter integer BUCKET_STORE = 0
);

    // ---------------------------------------------------------------- register map
    localparam [15:0] REG_ID            = 16'h0000;
    localparam [15:0] REG_VERSION       = 16'h0004;
    localparam [15:0] REG_SCRATCH       = 16'h0008;
    localparam [15:0] REG_ACCESS_STATUS = 16'h000C;
    localparam [15:0] REG_CONTROL       = 16'h0010;
    localparam [15:0] REG_HEALTH        = 16'h0014;
    localparam [15:0] REG_INT_STATUS    = 16'h0020;
    localparam [15:0] REG_LINK_STATE    = 16'h0030;
    localparam [15:0] REG_LINK_CRC      = 16'h0034;
    localparam [15:0] REG_LINK_NAKS     = 16'h0038;
    localparam [15:0] REG_LINK_REPLAYS  = 16'h003C;
    localparam [15:0] REG_LINK_RETRAINS = 16'h0040;
    localparam [15:0] REG_LINK_CREDIT   = 16'h0044;
    localparam [15:0] REG_INT_ENABLE    = 16'h0024;
    localparam [15:0] REG_LINK_ECC_CORR = 16'h0048;
    localparam [15:0] REG_ENG_BASE      = 16'h0100;

    localparam [31:0] ID_VALUE      = 32'h4D50_4F31;
    localparam [31:0] VERSION_VALUE = 32'h0001_0000;
    localparam real   LATENCY_LIMIT_NS = 600.0;

    // Worst figures of the cases listed as misses (Known issues K3, K4 and
    // K49), one for each bucket store. K3 holds the bound of make
    // latency-bounds, the others the worst figures of the default runs of
    // their tests. A test fails on a figure above its held one, beside the
    // limit. A figure is held as printed, to 0.1 ns.
    localparam real   TRIPLE_HELD_SERIAL = 853.4;
    localparam real   TRIPLE_HELD_LANES  = 853.4;
    localparam real   WALK_HELD_SERIAL   = 1065.0;
    localparam real   WALK_HELD_LANES    = 1072.7;
    localparam real   RANDOM_HELD_SERIAL = 1056.1;
    localparam real   RANDOM_HELD_LANES  = 1056.1;

    // ---------------------------------------------------------------- settings
    reg [8*24:1] test_name;
    integer      fpga_ppm;
    integer      seed;
    integer      op_count;
    integer      passed;
    integer      failed;
    integer      prim_errors;

    initial begin
        test_name = "smoke";
        if ($value$plusargs("test=%s", test_name)) ;
        fpga_ppm = -100;
        if ($value$plusargs("fpga_ppm=%d", fpga_ppm)) ;
        seed = 1;
        if ($value$plusargs("seed=%d", seed)) ;
        op_count = 300;
        if ($value$plusargs("ops=%d", op_count)) ;
        passed = 0;
        failed = 0;
        prim_errors = 0;
    end

    // +core_shift_ps delays every edge of PLL_CORE against PLL_TX, which sets
    // the phase of core_clk against tx_clk that a start-up can take.
    real core_shift_ps;

`ifndef NETLIST
    initial begin : core_shift
        integer shift;
        core_shift_ps = 0.0;
        if ($value$plusargs("core_shift_ps=%d", shift)) core_shift_ps = shift;
        #(1);
        dut.clocks.pll_core.shift_ps = core_shift_ps;
    end
`endif

    // ---------------------------------------------------------------- board clock and reset
    reg osc_clk;
    reg board_reset_n;

    initial begin : oscillator
        real half;
        real t;
        half = 20000.0 / (1.0 + fpga_ppm * 1.0e-6);
        osc_clk = 1'b0;
        t = 0.0;
        forever begin
            t = t + half;
            #(t - $realtime);
            osc_clk = ~osc_clk;
        end
    end

    // ---------------------------------------------------------------- pins
    wire        rx_clk_p;
    wire        rx_frame_p;
    wire [15:0] rx_data_p;
    wire        tx_clk_p;
    wire        tx_frame_p;
    wire [15:0] tx_data_p;
    wire        qspi_sck;
    wire        qspi_cs_n;
    wire [3:0]  qspi_io;
    wire        irq_n;
    wire        asic_reset_n;
    wire [3:0]  status;
    wire        dut_reg_clk;

`ifdef NETLIST
    assign dut_reg_clk = 1'b0;
`else
    assign dut_reg_clk = dut.reg_clk;
    check_handshake handshake_check ();
    check_underrun underrun_check ();
`endif

`ifdef NETLIST
    mpo_top dut (
`else
    mpo_top #(
        .BUCKET_STORE (BUCKET_STORE)
    ) dut (
`endif
        .rx_clk_p      (rx_clk_p),
        .rx_frame_p    (rx_frame_p),
        .rx_data_p     (rx_data_p),
        .tx_clk_p      (tx_clk_p),
        .tx_frame_p    (tx_frame_p),
        .tx_data_p     (tx_data_p),
        .osc_clk       (osc_clk),
        .qspi_sck      (qspi_sck),
        .qspi_cs_n     (qspi_cs_n),
        .qspi_io       (qspi_io),
        .irq_n         (irq_n),
        .board_reset_n (board_reset_n),
        .asic_reset_n  (asic_reset_n),
        .status        (status)
    );

    wire         op_toggle;
    wire [9:0]   op_seq;
    wire [108:0] op_payload;
    wire [63:0]  op_time_ps;
    wire         result_toggle;
    wire [9:0]   result_seq;
    wire [108:0] result_payload;
    wire [63:0]  result_time_ps;
    wire         restart_toggle;

    asic_model asic (
        .link_clk       (rx_clk_p),
        .link_frame     (rx_frame_p),
        .link_data      (rx_data_p),
        .back_clk       (tx_clk_p),
        .back_frame     (tx_frame_p),
        .back_data      (tx_data_p),
        .asic_rst_n     (asic_reset_n),
        .op_toggle      (op_toggle),
        .op_seq         (op_seq),
        .op_payload     (op_payload),
        .op_time_ps     (op_time_ps),
        .result_toggle  (result_toggle),
        .result_seq     (result_seq),
        .result_payload (result_payload),
        .result_time_ps (result_time_ps),
        .restart_toggle (restart_toggle)
    );

    qspi_master qspi (
        .sck  (qspi_sck),
        .cs_n (qspi_cs_n),
        .io   (qspi_io)
    );

    // ---------------------------------------------------------------- checking
    task check(input condition, input [8*120:1] text);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL at %0t ns: %0s", $realtime / 1000.0, text);
            end
        end
    endtask

    // ---------------------------------------------------------------- scoreboards
    // One scoreboard per engine on a 100 MHz bookkeeping clock. Results are
    // queued per engine and presented one per cycle.
    reg sb_clk;
    initial begin
        sb_clk = 1'b0;
        forever #5000 sb_clk = ~sb_clk;
    end

    reg  [3:0]   sb_accept;
    reg  [3:0]   sb_fire;
    reg  [106:0] sb_word [0:3];
    reg  [106:0] pending_word [0:4*1024-1];
    integer      pending_head [0:3];
    integer      pending_count [0:3];
    integer      ops_to_engine [0:3];
    integer      results_from_engine [0:3];
    integer      ops_before_restart [0:3];
    reg  [3:0]   accept_request;
    integer      e;

    initial begin
        sb_accept = 4'd0;
        sb_fire = 4'd0;
        accept_request = 4'd0;
        for (e = 0; e < 4; e = e + 1) begin
            sb_word[e] = 107'd0;
            pending_head[e] = 0;
            pending_count[e] = 0;
            ops_to_engine[e] = 0;
            results_from_engine[e] = 0;
            ops_before_restart[e] = 0;
        end
    end

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : engine_check
            scoreboard #(
                .ENGINE_ID (g),
                .TIMEOUT   (30000)
            ) sb (
                .clk       (sb_clk),
                .op_accept (sb_accept[g]),
                .res_fire  (sb_fire[g]),
                .res_word  (sb_word[g])
            );
        end
    endgenerate

    function [87:0] operation_word(input [108:0] payload);
        operation_word = {payload[108:105], payload[102:87], payload[86:71], payload[70:40],
                          payload[39], payload[38:19]};
    endfunction

    function [106:0] result_word(input [108:0] payload);
        result_word = {payload[108:105], payload[102:0]};
    endfunction

    task model_send(input integer engine, input [87:0] word, input [3:0] flags);
        case (engine)
            0: engine_check[0].sb.send_op(word, flags);
            1: engine_check[1].sb.send_op(word, flags);
            2: engine_check[2].sb.send_op(word, flags);
            default: engine_check[3].sb.send_op(word, flags);
        endcase
    endtask

    // Model flags for the next operation of each engine, which a test sets
    // when it knows that the engine fences there.
    reg [3:0] op_flags [0:3];
    initial for (e = 0; e < 4; e = e + 1) op_flags[e] = 4'd0;

    function integer model_pending(input integer engine);
        case (engine)
            0: model_pending = engine_check[0].sb.pending(0);
            1: model_pending = engine_check[1].sb.pending(0);
            2: model_pending = engine_check[2].sb.pending(0);
            default: model_pending = engine_check[3].sb.pending(0);
        endcase
    endfunction

    function integer model_errors(input integer engine);
        case (engine)
            0: model_errors = engine_check[0].sb.errors;
            1: model_errors = engine_check[1].sb.errors;
            2: model_errors = engine_check[2].sb.errors;
            default: model_errors = engine_check[3].sb.errors;
        endcase
    endfunction

    // The FPGA empties every list on a core reset, so the models restart
    // empty and the results still owed for operations it had accepted are
    // written off.
    task model_restart;
        begin
            engine_check[0].sb.model.reset_model;
            engine_check[1].sb.model.reset_model;
            engine_check[2].sb.model.reset_model;
            engine_check[3].sb.model.reset_model;
            `define FLUSH_SCOREBOARD(k) \
                engine_check[k].sb.queue_head = engine_check[k].sb.queue_tail; \
                for (e = 0; e < 1024; e = e + 1) engine_check[k].sb.table_valid[e] = 1'b0; \
                engine_check[k].sb.table_count = 0;
            `FLUSH_SCOREBOARD(0)
            `FLUSH_SCOREBOARD(1)
            `FLUSH_SCOREBOARD(2)
            `FLUSH_SCOREBOARD(3)
            `undef FLUSH_SCOREBOARD
            for (e = 0; e < 4; e = e + 1) begin
                pending_count[e] = 0;
                ops_before_restart[e] = ops_to_engine[e];
            end
        end
    endtask

    // operations in sequence order, as the FPGA accepts them
    reg trace_ops;
    initial trace_ops = $test$plusargs("trace_ops");

    always @(op_toggle) if ($realtime > 0.0) begin
        if (trace_ops)
            $display("op seq %0d engine %0d opcode %0d comm %h src %h tag %h any_tag %b handle %h", op_seq,
                     op_payload[104:103], op_payload[108:105], op_payload[102:87], op_payload[86:71],
                     op_payload[70:40], op_payload[39], op_payload[38:19]);
        model_send(op_payload[104:103], operation_word(op_payload), op_flags[op_payload[104:103]]);
        op_flags[op_payload[104:103]] = 4'd0;
        ops_to_engine[op_payload[104:103]] = ops_to_engine[op_payload[104:103]] + 1;
        accept_request[op_payload[104:103]] = 1'b1;
    end

    always @(result_toggle) if ($realtime > 0.0) begin : take_result
        integer engine;
        engine = result_payload[104:103];
        results_from_engine[engine] = results_from_engine[engine] + 1;
        pending_word[engine * 1024 + (pending_head[engine] + pending_count[engine]) % 1024] = result_word(result_payload);
        pending_count[engine] = pending_count[engine] + 1;
        note_latency(result_payload, result_time_ps);
        note_timed(result_payload, result_time_ps);
        note_drain(result_payload);
    end

    always @(restart_toggle) if ($realtime > 0.0) model_restart;

    always @(posedge sb_clk) begin : present
        integer engine;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            sb_accept[engine] <= accept_request[engine];
            accept_request[engine] = 1'b0;
            if (pending_count[engine] > 0) begin
                sb_fire[engine] <= 1'b1;
                sb_word[engine] <= pending_word[engine * 1024 + pending_head[engine]];
                pending_head[engine]  = (pending_head[engine] + 1) % 1024;
                pending_count[engine] = pending_count[engine] - 1;
            end else begin
                sb_fire[engine] <= 1'b0;
            end
        end
    end

    // ---------------------------------------------------------------- four-state check
    // From the fourth edge after a domain leaves reset, and on every edge of
    // its clock while it stays out, the control outputs of the domain must be
    // 0 or 1. Data buses count only while their valid or output enable is
    // high. Verilator is two-state, so only an Icarus run can fail here.
    integer    unknown_samples;
    integer    known_samples;
    integer    release_count [0:3];
    integer    settle [0:3];

    initial begin
        unknown_samples = 0;
        known_samples = 0;
        for (e = 0; e < 4; e = e + 1) begin
            release_count[e] = 0;
            settle[e] = -1;
        end
    end

    // The first sighting of each group is shown, later ones only counted.
    reg [8*48:1] reported [0:31];
    integer      reported_count;
    initial reported_count = 0;

    function first_report(input [8*48:1] what);
        integer k;
        begin
            first_report = 1'b1;
            for (k = 0; k < reported_count; k = k + 1)
                if (reported[k] == what) first_report = 1'b0;
            if (first_report && reported_count < 32) begin
                reported[reported_count] = what;
                reported_count = reported_count + 1;
            end
        end
    endfunction

    task note_known(input integer domain, input [511:0] value, input [8*48:1] what);
        begin
            if (^value === 1'bx) begin
                unknown_samples = unknown_samples + 1;
                if (first_report(what))
                    $display("FAIL at %0t ns: %0s is X or Z (%0b), %0d cycles after reset %0d released",
                             $realtime / 1000.0, what, value, settle[domain], domain);
            end else begin
                known_samples = known_samples + 1;
            end
        end
    endtask

    // Counts edges since the last release (0 rx, 1 tx, 2 core, 3 reg), or -1
    // while the domain is in reset or has never left it.
    task count_settle(input integer domain, input reset);
        begin
            if (reset !== 1'b0)
                settle[domain] = -1;
            else if (settle[domain] >= 0)
                settle[domain] = settle[domain] + 1;
        end
    endtask

`ifndef NETLIST
    always @(negedge dut.rx_rst)   begin release_count[0] = release_count[0] + 1; settle[0] = 0; end
    always @(negedge dut.tx_rst)   begin release_count[1] = release_count[1] + 1; settle[1] = 0; end
    always @(negedge dut.core_rst) begin release_count[2] = release_count[2] + 1; settle[2] = 0; end
    always @(negedge dut.reg_rst)  begin release_count[3] = release_count[3] + 1; settle[3] = 0; end

    // rx domain
    always @(posedge dut.rx_clk) begin
        count_settle(0, dut.rx_rst);
        if (settle[0] >= 4)
            note_known(0, {dut.rx_activity, dut.rx_aligned, dut.rx_lane_summary},
                       "link_rx activity, aligned, lane_summary");
    end

    // tx domain and transmit pins
    always @(posedge dut.tx_clk) begin
        count_settle(1, dut.tx_rst);
        if (settle[1] >= 4) begin
            note_known(1, {tx_clk_p, tx_frame_p, tx_data_p}, "tx_clk_p, tx_frame_p, tx_data_p");
            note_known(1, dut.tx_underrun_count, "link_tx underrun_count");
        end
    end

    // core domain, engines and link layer
    always @(posedge dut.core_clk) begin : core_known
        integer k;
        count_settle(2, dut.core_rst);
        if (settle[2] >= 4) begin
            note_known(2, {dut.op_ready, dut.res_valid, dut.op_retired, dut.eng_mode, dut.eng_busy_drain,
                          dut.eng_unexpected_count, dut.eng_posted_count, dut.eng_event_pulses,
                          dut.eng_search_depth_valid},
                       "engine control outputs");
            note_known(2, {dut.op_valid, dut.res_ready, dut.rx_flit_ready, dut.tx_flit_valid,
                          dut.rx_reset_request, dut.link_state, dut.lane_summary, dut.next_op_seq,
                          dut.link_active, dut.link_fatal, dut.link_retrained},
                       "link_core control outputs");
            note_known(2, {dut.crc_error_count, dut.nak_count, dut.replay_count, dut.retrain_count,
                          dut.credit_violation_count},
                       "link_core counters");
            note_known(2, {dut.rx_flit_valid, dut.rx_fifo_busy, dut.tx_flit_ready, dut.tx_fifo_level,
                          dut.tx_fifo_busy},
                       "link FIFO control outputs");
            note_known(2, {dut.hs_ack, dut.fallback_toggle, dut.fenced_toggle, dut.retrained_toggle,
                          dut.fatal_toggle, dut.ecc_corrected_toggle, dut.link_retrain_request},
                       "core_regs control outputs");
            for (k = 0; k < 4; k = k + 1) begin
                if (dut.res_valid[k] === 1'b1)
                    note_known(2, dut.res_data[107*k +: 107], "engine res_data while res_valid");
                if (dut.op_valid[k] === 1'b1)
                    note_known(2, dut.op_data[88*k +: 88], "link_core op_data while op_valid");
            end
            if (dut.tx_flit_valid === 1'b1)
                note_known(2, dut.tx_flit_data, "link_core tx_flit_data while tx_flit_valid");
            if (dut.rx_flit_valid === 1'b1)
                note_known(2, dut.rx_flit_data, "link_rx flit_data while flit_valid");
        end
    end

    // reg domain, board pins and QSPI
    always @(posedge dut.reg_clk) begin
        count_settle(3, dut.reg_rst);
        if (settle[3] >= 4) begin
            note_known(3, {irq_n, status}, "irq_n, status");
            note_known(3, dut.qspi_release, "QSPI output release");
            if (dut.qspi_release !== 4'hF)
                note_known(3, {qspi_io, dut.qspi_out}, "QSPI data while driven");
            note_known(3, {dut.bus_valid, dut.hs_req, dut.soft_core_reset, dut.retrain_toggle,
                          dut.qspi_reset, dut.delay_value, dut.pll_core_lock, dut.pll_tx_lock,
                          dut.rx_clock_alive},
                       "register bus control outputs");
            if (dut.bus_valid === 1'b1)
                note_known(3, {dut.bus_write, dut.bus_addr}, "bus_write, bus_addr while bus_valid");
        end
    end
`endif

    // ---------------------------------------------------------------- latency probe
    reg  [19:0] watch_handle;
    reg         watch_armed;
    real        watch_start;
    real        watch_latency;

    initial begin
        watch_armed = 1'b0;
        watch_handle = 20'd0;
        watch_start = 0.0;
        watch_latency = -1.0;
    end

    always @(op_toggle) if ($realtime > 0.0) begin
        if (watch_armed && op_payload[108:105] == `OP_HEADER && op_payload[38:19] == watch_handle)
            watch_start = op_time_ps;
    end

    task note_latency(input [108:0] payload, input [63:0] end_time);
        begin
            if (watch_armed && payload[108:105] == `RES_HDR_MATCHED && payload[39:20] == watch_handle) begin
                watch_latency = (end_time - watch_start) / 1000.0;
                watch_armed = 1'b0;
            end
        end
    endtask

    // ---------------------------------------------------------------- link phase
    // The FPGA's clocks repeat every three core_clk cycles (five tx_clk
    // cycles, two transmit flits), and the receive gearbox every two receive
    // flits. The arrival phase of a flit is therefore its first bit's time
    // within that three-cycle frame, counted from every third core_clk edge,
    // together with the parity of its number on the link.
    integer core_edges;
    real    core_frame_time;
    real    core_period;
    real    core_last_edge;

    initial begin
        core_edges      = 0;
        core_frame_time = 0.0;
        core_period     = 0.0;
        core_last_edge  = 0.0;
    end

    // Edges fall on whole picoseconds, so the period is the mean since the
    // clock last started, which a gap of more than 1 ns restarts.
    real    core_run_start;
    integer core_run_edges;

    // The transmit fill loop settles into a pattern of issue cycles that
    // repeats every six core_clk cycles, and start-up decides its place. The
    // cell walks therefore use a six-cycle frame (66.7 ns), and
    // fill_signature holds the issue pattern of the last frame.
    real    core_frame6_time;
    reg [5:0] issue_history;
    reg [5:0] fill_signature;

    initial begin
        core_run_start   = 0.0;
        core_run_edges   = 0;
        core_frame6_time = 0.0;
        issue_history    = 6'd0;
        fill_signature   = 6'd0;
    end

`ifndef NETLIST
    always @(posedge dut.core_clk) begin
        if (core_run_edges > 1 && ($realtime - core_last_edge > core_period + 1000.0 ||
                                   $realtime - core_last_edge < core_period - 1000.0))
            core_run_edges = 0;
        if (core_run_edges == 0) core_run_start = $realtime;
        core_run_edges = core_run_edges + 1;
        if (core_run_edges > 2)
            core_period = ($realtime - core_run_start) / (core_run_edges - 1);
        else if (core_edges > 0)
            core_period = $realtime - core_last_edge;
        core_last_edge = $realtime;
        if (core_edges % 3 == 0) core_frame_time = $realtime;
        if (core_edges % 6 == 0) begin
            core_frame6_time = $realtime;
            fill_signature   = issue_history;
        end
        issue_history = {issue_history[4:0], dut.link.issue};
        core_edges = core_edges + 1;
    end
`endif

    function real frame_ns(input dummy);
        frame_ns = 3.0 * core_period / 1000.0;
    endfunction

    function real frame6_ns(input dummy);
        frame6_ns = 6.0 * core_period / 1000.0;
    endfunction

    function real link_phase6(input real arrival_ps);
        real offset;
        begin
            offset = (arrival_ps - core_frame6_time) / 1000.0;
            link_phase6 = offset - frame6_ns(0) * $floor(offset / frame6_ns(0));
        end
    endfunction

    function real wrap_phase6(input real phase_ns);
        wrap_phase6 = phase_ns - frame6_ns(0) * $floor(phase_ns / frame6_ns(0));
    endfunction

    function real signed_phase6(input real phase_ns);
        begin
            signed_phase6 = wrap_phase6(phase_ns);
            if (signed_phase6 > frame6_ns(0) / 2.0) signed_phase6 = signed_phase6 - frame6_ns(0);
        end
    endfunction

    function real link_phase(input real arrival_ps);
        real offset;
        begin
            offset = (arrival_ps - core_frame_time) / 1000.0;
            link_phase = offset - frame_ns(0) * $floor(offset / frame_ns(0));
        end
    endfunction

    function real phase_distance6(input real a, input real b);
        real d;
        begin
            d = (a > b) ? a - b : b - a;
            phase_distance6 = (d > frame6_ns(0) / 2.0) ? frame6_ns(0) - d : d;
        end
    endfunction

    function real phase_distance(input real a, input real b);
        real d;
        begin
            d = (a > b) ? a - b : b - a;
            phase_distance = (d > frame_ns(0) / 2.0) ? frame_ns(0) - d : d;
        end
    endfunction

    // Returns just after the ASIC model has chosen a flit, when the next flit
    // has the parity asked for and its first bit reaches the pins at the
    // phase asked for (within 0.1 ns). An operation queued at once is sent
    // in that flit. The flits are moved by phase delays of the model.
    real    aligned_phase;
    integer aligned_parity;

    task align_link(input integer parity, input real phase_ns);
        real    error;
        reg     done;
        integer tries;
        begin
            done = 1'b0;
            for (tries = 0; tries < 4 && !done; tries = tries + 1) begin
                @(asic.flits_sent);
                #(1.0);
                if (asic.flits_sent % 2 != parity) begin
                    @(asic.flits_sent);
                    #(1.0);
                end
                aligned_phase  = link_phase(asic.flit_start_time + 10.0 * asic.unit_interval);
                aligned_parity = asic.flits_sent % 2;
                error = phase_ns - aligned_phase;
                if (error < 0.0) error = error + frame_ns(0);
                if (error < 0.1 || error > frame_ns(0) - 0.1) begin
                    done = 1'b1;
                end else begin
                    asic.phase_delay(error * 1000.0);
                    wait (asic.stretch_left == 0.0);
                end
            end
            check(done, "link moved to the arrival phase asked for");
        end
    endtask

    // Aligns as align_link does, on the six-cycle frame and to within 1 ps.
    // Flits of one parity come every three cycles, so they take the two
    // halves of the frame in turn. The link is first stretched to 0.45 ns
    // short of the phase within three cycles, which leaves room for the
    // drift of up to 0.12 ns over a long stretch, and a flit in the wrong
    // half is let pass. The rest is then a short delay that ends inside the
    // flit just chosen, before the flit that is aligned.
    task align_link_fine(input integer parity, input real phase_ns);
        real    rest;
        real    rest_half;
        reg     done;
        integer tries;
        begin
            done = 1'b0;
            for (tries = 0; tries < 12 && !done; tries = tries + 1) begin
                @(asic.flits_sent);
                #(1.0);
                if (asic.flits_sent % 2 != parity) begin
                    @(asic.flits_sent);
                    #(1.0);
                end
                aligned_phase  = link_phase6(asic.flit_start_time + 10.0 * asic.unit_interval);
                aligned_parity = asic.flits_sent % 2;
                rest      = wrap_phase6(phase_ns - aligned_phase);
                rest_half = wrap_phase(rest);
                if (rest < 0.9) begin
                    if (rest > 0.0) asic.phase_delay(rest * 1000.0);
                    aligned_phase = wrap_phase6(aligned_phase + rest);
                    done = 1'b1;
                end else if (rest_half >= 0.9) begin
                    asic.phase_delay((rest_half - 0.45) * 1000.0);
                    wait (asic.stretch_left == 0.0);
                end
            end
            check(done, "link moved to the arrival phase asked for");
        end
    endtask

    // ---------------------------------------------------------------- crossing probes
    // A received flit reaches core_clk when the receive FIFO publishes its
    // write pointer, and the core_clk edge at which the first synchronizer
    // flop takes the new pointer fixes every later cycle. rx_wait holds, by
    // link sequence number, the time from publication to that edge. The
    // transmit FIFO is watched in both directions, and the least and most
    // waits since the last clear are kept.
    real    rx_wait [0:1023];
    real    rx_published [0:31];
    real    rx_captured [0:31];
    reg [9:0] rx_published_seq [0:31];
    reg     rx_published_data [0:31];
    reg     rx_published_known [0:31];
    real    tx_written [0:31];
    real    tx_returned [0:31];
    real    tx_period;
    real    tx_last_edge;
    real    up_wait_least, up_wait_most;
    real    back_wait_least, back_wait_most;

    task clear_transmit_waits;
        begin
            up_wait_least   = 1.0e9;
            up_wait_most    = -1.0;
            back_wait_least = 1.0e9;
            back_wait_most  = -1.0;
        end
    endtask

    initial begin : crossing_clear
        integer k;
        for (k = 0; k < 1024; k = k + 1) rx_wait[k] = -1.0;
        for (k = 0; k < 32; k = k + 1) begin
            rx_published[k]       = -1.0;
            rx_captured[k]        = -1.0;
            rx_published_seq[k]   = 10'd0;
            rx_published_data[k]  = 1'b0;
            rx_published_known[k] = 1'b0;
            tx_written[k]        = -1.0;
            tx_returned[k]       = -1.0;
        end
        tx_period    = 0.0;
        tx_last_edge = -1.0;
        clear_transmit_waits();
    end

    function [4:0] gray_to_count(input [4:0] gray);
        integer i;
        begin
            gray_to_count[4] = gray[4];
            for (i = 3; i >= 0; i = i - 1)
                gray_to_count[i] = gray_to_count[i + 1] ^ gray[i];
        end
    endfunction

`ifndef NETLIST
    always @(posedge dut.tx_clk) begin
        if (tx_last_edge >= 0.0) tx_period = $realtime - tx_last_edge;
        tx_last_edge = $realtime;
    end

    // The RAM word is written at the same edge as the pointer, so it is read
    // 1 ps later. A capture at the same time stamp as the publication, or
    // before the word is read, is kept until the word is known.
    always @(dut.link_rx.rx_fifo.wr_gray_sent) begin : rx_publish
        reg [4:0]   gray;
        reg [3:0]   address;
        reg [159:0] word;
        real        when;
        gray    = dut.link_rx.rx_fifo.wr_gray_sent;
        when    = $realtime;
        address = gray_to_count(gray) - 5'd1;
        rx_published[gray]       = when;
        rx_published_known[gray] = 1'b0;
        #(1);
        word = dut.link_rx.rx_fifo.storage.mem[address];
        rx_published_seq[gray]   = word[`FLIT_SEQ];
        rx_published_data[gray]  = (word[`FLIT_KIND] == `KIND_DATA);
        rx_published_known[gray] = 1'b1;
        if (rx_captured[gray] >= when) begin
            if (rx_published_data[gray]) rx_wait[rx_published_seq[gray]] = rx_captured[gray] - when;
            rx_published[gray] = -1.0;
        end
    end

    always @(dut.link_rx.rx_fifo.rd_wr_gray_meta) begin : rx_capture
        reg [4:0] gray;
        gray = dut.link_rx.rx_fifo.rd_wr_gray_meta;
        if (rx_published[gray] >= 0.0 && rx_published_known[gray]) begin
            if (rx_published_data[gray]) rx_wait[rx_published_seq[gray]] = $realtime - rx_published[gray];
            rx_published[gray] = -1.0;
        end else begin
            rx_captured[gray] = $realtime;
        end
    end

    always @(dut.link_tx.tx_fifo.wr_gray_sent)
        tx_written[dut.link_tx.tx_fifo.wr_gray_sent] = $realtime;

    always @(dut.link_tx.tx_fifo.rd_wr_gray_meta) begin : tx_capture
        reg [4:0] gray;
        real      waited;
        gray = dut.link_tx.tx_fifo.rd_wr_gray_meta;
        if (tx_written[gray] >= 0.0) begin
            waited = $realtime - tx_written[gray];
            if (waited < up_wait_least) up_wait_least = waited;
            if (waited > up_wait_most)  up_wait_most  = waited;
        end
        tx_written[gray] = -1.0;
    end

    always @(dut.link_tx.tx_fifo.rd_gray)
        tx_returned[dut.link_tx.tx_fifo.rd_gray] = $realtime;

    always @(dut.link_tx.tx_fifo.wr_rd_gray_meta) begin : tx_return
        reg [4:0] gray;
        real      waited;
        gray = dut.link_tx.tx_fifo.wr_rd_gray_meta;
        if (tx_returned[gray] >= 0.0) begin
            waited = $realtime - tx_returned[gray];
            if (waited < back_wait_least) back_wait_least = waited;
            if (waited > back_wait_most)  back_wait_most  = waited;
        end
        tx_returned[gray] = -1.0;
    end
`endif

    // ---------------------------------------------------------------- timing table
    // Operations marked here are timed from the first bit of their flit at
    // the receive pins to the last bit of their result at the transmit pins.
    // An entry is {engine, handle[13:0]}, so a run can time 16,384
    // operations of an engine before an entry is used again.
    localparam integer TIMED_SIZE = 4 * 16384;

    reg     timed_mark  [0:TIMED_SIZE-1];
    real    timed_start [0:TIMED_SIZE-1];
    real    timed_ns    [0:TIMED_SIZE-1];
    real    timed_phase [0:TIMED_SIZE-1];
    integer timed_ahead [0:TIMED_SIZE-1];
    integer timed_burst [0:TIMED_SIZE-1];
    reg [9:0] timed_seq [0:TIMED_SIZE-1];

    // engines of the last 16 operations sent, newest in bits 1:0
    reg [31:0] recent_engines;
    integer    recent_count;
    initial begin
        recent_engines = 32'd0;
        recent_count   = 0;
    end

    function integer same_engine(input [31:0] engines, input integer count, input [1:0] engine);
        integer k;
        begin
            same_engine = 0;
            for (k = 0; k < 16 && k < count; k = k + 1)
                if (engines[2 * k +: 2] == engine) same_engine = same_engine + 1;
        end
    endfunction
    real    last_result_time;

    initial begin : timed_clear
        integer k;
        for (k = 0; k < TIMED_SIZE; k = k + 1) begin
            timed_mark[k]  = 1'b0;
            timed_start[k] = -1.0;
            timed_ns[k]    = -1.0;
            timed_phase[k] = -1.0;
            timed_ahead[k] = 0;
            timed_burst[k] = 0;
        end
        last_result_time = 0.0;
    end

    function integer timed_index(input [19:0] handle);
        timed_index = handle[19:18] * 16384 + handle[13:0];
    endfunction

    task mark_timed(input [19:0] handle);
        begin
            timed_mark[timed_index(handle)]  = 1'b1;
            timed_start[timed_index(handle)] = -1.0;
            timed_ns[timed_index(handle)]    = -1.0;
        end
    endtask

    // operations of the engine in the FPGA, this one included
    always @(op_toggle) if ($realtime > 0.0) begin : timed_op
        integer index;
        index = timed_index(op_payload[38:19]);
        timed_seq[index] = op_seq;
        if (timed_mark[index] && (op_payload[108:105] == `OP_HEADER || op_payload[108:105] == `OP_RECEIVE)) begin
            timed_start[index] = op_time_ps;
            timed_phase[index] = (core_period > 0.0) ? link_phase(op_time_ps) : -1.0;
            timed_ahead[index] = asic.outstanding(op_payload[104:103]);
            timed_burst[index] = same_engine(recent_engines, recent_count, op_payload[104:103]);
        end
        recent_engines = {recent_engines[29:0], op_payload[104:103]};
        recent_count   = recent_count + 1;
    end

    task note_timed(input [108:0] payload, input [63:0] end_time);
        integer index;
        begin
            last_result_time = end_time;
            case (payload[108:105])
                `RES_HDR_MATCHED, `RES_HDR_STORED: index = timed_index(payload[39:20]);
                `RES_RCV_MATCHED, `RES_RCV_POSTED: index = timed_index(payload[19:0]);
                default:                           index = -1;
            endcase
            if (index >= 0) begin
                if (timed_mark[index] && timed_start[index] >= 0.0) begin
                    timed_ns[index]   = (end_time - timed_start[index]) / 1000.0;
                    timed_mark[index] = 1'b0;
                end
            end
        end
    endtask

    // A run can tighten the limit of the new latency tests (+latency_limit_ns)
    // and the held figures (+held_ns) to see their checks fail, but never
    // ease them.
    real latency_limit;
    real triple_held;
    real walk_held;
    real random_held;
    initial begin : limit_setting
        integer tighter;
        latency_limit  = LATENCY_LIMIT_NS;
        triple_held = BUCKET_STORE ? TRIPLE_HELD_LANES : TRIPLE_HELD_SERIAL;
        walk_held   = BUCKET_STORE ? WALK_HELD_LANES : WALK_HELD_SERIAL;
        random_held = BUCKET_STORE ? RANDOM_HELD_LANES : RANDOM_HELD_SERIAL;
        if ($value$plusargs("latency_limit_ns=%d", tighter))
            if (tighter < LATENCY_LIMIT_NS) latency_limit = tighter;
        if ($value$plusargs("held_ns=%d", tighter)) begin
            if (tighter < triple_held) triple_held = tighter;
            if (tighter < walk_held)   walk_held   = tighter;
            if (tighter < random_held) random_held = tighter;
        end
    end

`ifndef NETLIST
    // ---------------------------------------------------------------- latency stage trace
    // +trace_latency prints, while a latency probe is armed, the time at which
    // each stage of the path holds a header or its matched result. It only
    // prints.
    reg trace_latency;
    initial trace_latency = $test$plusargs("trace_latency");

    function real since_start;
        input dummy;
        since_start = $realtime / 1000.0 - watch_start / 1000.0;
    endfunction

    always @(posedge dut.core_clk) if (trace_latency && watch_armed) begin : core_stages
        integer k;
        for (k = 0; k < 4; k = k + 1) begin
            if (dut.link.op_valid[k] && dut.link.op_data[88 * k + 84 +: 4] == `OP_HEADER)
                $display("trace op      engine %0d handle %h at %0.1f ns", k, dut.link.op_data[88 * k +: 20],
                         since_start(0));
            if (dut.link.res_valid[k] && dut.link.res_ready[k] && dut.link.res_data[107 * k + 103 +: 4] == `RES_HDR_MATCHED)
                $display("trace result  engine %0d handle %h at %0.1f ns", k, dut.link.res_data[107 * k + 20 +: 20],
                         since_start(0));
        end
        if (dut.link.merge_take)
            $display("trace issue   handle %h seq %0d at %0.1f ns, fifo level %0d", dut.link.merge_payload[39:20],
                     dut.link.next_new, since_start(0), dut.link.tx_fifo_level);
        if (dut.link.tx_flit_valid && dut.link.tx_flit_data[159:158] == 2'd1)
            $display("trace build   handle %h seq %0d at %0.1f ns", dut.link.tx_flit_data[55:36],
                     dut.link.tx_flit_data[156:147], since_start(0));
    end

    // posted side of each engine: fetch, search start, join, hit and sweep end
    genvar trace_engine;
    generate
        for (trace_engine = 0; trace_engine < 4; trace_engine = trace_engine + 1) begin : posted_trace
            reg [2:0] state_q;
            reg       join_q;
            reg       hit_q;
            initial begin
                state_q = 3'd0;
                join_q  = 1'b0;
                hit_q   = 1'b0;
            end
            always @(posedge dut.core_clk) begin
                if (trace_latency && watch_armed) begin
                    if (dut.match[trace_engine].engine.u_posted.fetch_valid)
                        $display("trace fetch   engine %0d handle %h at %0.1f ns", trace_engine,
                                 dut.match[trace_engine].engine.u_posted.fetch_data[19:0], since_start(0));
                    if (dut.match[trace_engine].engine.u_posted.state == 3'd1 && state_q != 3'd1)
                        $display("trace search  engine %0d handle %h at %0.1f ns", trace_engine,
                                 dut.match[trace_engine].engine.u_posted.key_1[19:0], since_start(0));
                    if (dut.match[trace_engine].engine.u_posted.key_2_on && !join_q)
                        $display("trace join    engine %0d handle %h at %0.1f ns", trace_engine,
                                 dut.match[trace_engine].engine.u_posted.key_2[19:0], since_start(0));
                    if (dut.match[trace_engine].engine.u_posted.hit_hold && !hit_q)
                        $display("trace hit     engine %0d handle %h at %0.1f ns", trace_engine,
                                 dut.match[trace_engine].engine.u_posted.hit_hold_data[39:20], since_start(0));
                    if (dut.match[trace_engine].engine.u_posted.sweep_end)
                        $display("trace end     engine %0d at %0.1f ns", trace_engine, since_start(0));
                end
                state_q <= dut.match[trace_engine].engine.u_posted.state;
                join_q  <= dut.match[trace_engine].engine.u_posted.key_2_on;
                hit_q   <= dut.match[trace_engine].engine.u_posted.hit_hold;
            end
        end
    endgenerate

    always @(posedge dut.tx_clk) if (trace_latency && watch_armed) begin
        if (dut.link_tx.advance && dut.link_tx.pop_valid && dut.link_tx.pop_data[159:158] == 2'd1)
            $display("trace gearbox handle %h seq %0d at %0.1f ns", dut.link_tx.pop_data[55:36],
                     dut.link_tx.pop_data[156:147], since_start(0));
    end
`endif

    // ---------------------------------------------------------------- operations
    reg [19:0] next_handle [0:3];
    initial for (e = 0; e < 4; e = e + 1) next_handle[e] = e * 20'h40000 + 20'h1;

    function [108:0] make_op(input [3:0] opcode, input integer engine, input [15:0] comm,
                             input [15:0] src, input [30:0] tag, input any_tag, input [19:0] handle);
        make_op = {opcode, engine[1:0], comm, src, tag, any_tag, handle, 19'd0};
    endfunction

    task send_op(input [3:0] opcode, input integer engine, input [15:0] comm, input [15:0] src,
                 input [30:0] tag, input any_tag);
        begin
            // long runs hold back while the ASIC model's host queue is full
            while (asic.queue_count[engine] >= asic.ENGINE_QUEUE)
                #(100000.0);
            asic.queue_op(make_op(opcode, engine, comm, src, tag, any_tag, next_handle[engine]));
            next_handle[engine] = next_handle[engine] + 20'd1;
        end
    endtask

    // Small key spaces give matches on both sides; a third of the receives
    // are any-source, a tenth any-tag.
    task random_ops(input integer count);
        integer k;
        integer engine;
        integer kind;
        reg [15:0] src;
        begin
            for (k = 0; k < count; k = k + 1) begin
                engine = ($random(seed) & 32'h7fff_ffff) % 4;
                kind   = ($random(seed) & 32'h7fff_ffff) % 100;
                src    = ($random(seed) & 32'h7fff_ffff) % 12;
                if (kind < 50)
                    send_op(`OP_HEADER, engine, 16'd1 + (kind % 2), src, ($random(seed) & 32'h7fff_ffff) % 4, 1'b0);
                else
                    send_op(`OP_RECEIVE, engine, 16'd1 + (kind % 2), (kind < 67) ? `ANY_SOURCE : src,
                            ($random(seed) & 32'h7fff_ffff) % 4, kind >= 90);
            end
        end
    endtask

    function integer owed(input integer dummy);
        integer k;
        begin
            owed = asic.host_pending(0);
            for (k = 0; k < 4; k = k + 1) owed = owed + model_pending(k) + pending_count[k];
        end
    endfunction

    task wait_idle(input integer limit_us, input [8*40:1] what);
        real deadline;
        begin
            deadline = $realtime + limit_us * 1.0e6;
            while (owed(0) != 0 && $realtime < deadline) #(100000.0);
            #(200000.0);
            check(owed(0) == 0, {"every result arrives: ", what});
            if (owed(0) != 0)
                $display("       owed %0d (host %0d, engines %0d %0d %0d %0d)", owed(0), asic.host_pending(0),
                         model_pending(0), model_pending(1), model_pending(2), model_pending(3));
        end
    endtask

    // ---------------------------------------------------------------- bring-up
    task wait_link(input integer limit_us, input [8*40:1] what);
        real deadline;
        begin
            deadline = $realtime + limit_us * 1.0e6;
            while (!(asic.state == 3 && dut_link_active(0)) && $realtime < deadline) #(100000.0);
            check(asic.state == 3 && dut_link_active(0), {"link active: ", what});
        end
    endtask

    // A synthesized netlist keeps no internal names, so there the link is
    // taken as active once the ASIC model sees it active.
    function dut_link_active(input integer dummy);
`ifdef NETLIST
        dut_link_active = 1'b1;
`else
        dut_link_active = dut.link_active;
`endif
    endfunction

    task power_on;
        begin
            board_reset_n = 1'b0;
            #(1000000.0);
            board_reset_n = 1'b1;
            #(2000000.0);
        end
    endtask

    task bring_up;
        begin
            power_on();
            asic.start();
            wait_link(200, "after power-on");
        end
    endtask

    // ---------------------------------------------------------------- register helpers
    task read_reg(input [15:0] address, output [31:0] data);
        qspi.read32(address, data);
    endtask

    task read_engine(input integer engine, input integer index, output [31:0] data);
        qspi.read32(REG_ENG_BASE + 16'h40 * engine + 4 * index, data);
    endtask

    // A read either returns the register or, while the core is in reset,
    // all ones with ACCESS_STATUS[0] set.
    real    core_release;
    real    request_rise;
    initial begin
        core_release = 0.0;
        request_rise = 0.0;
    end
    real    data_request;
    initial data_request = 0.0;

    task read_core_or_busy(input [15:0] address, output [31:0] data, output busy);
        reg [31:0] status_word;
        begin
            qspi.read32(address, data);
            data_request = request_rise;
            qspi.read32(REG_ACCESS_STATUS, status_word);
            busy = status_word[0];
            if (busy) check(data == 32'hFFFF_FFFF, "busy core read returns all ones");
        end
    endtask

    // ---------------------------------------------------------------- tests
    task test_smoke;
        begin
            asic.result_stalls = 1;
            random_ops(op_count);
            wait_idle(400 + op_count / 10, "smoke traffic");
            check_counters();
        end
    endtask

    // Engine counters against the models, and a clean link.
    task check_counters;
        reg [31:0] data;
        integer    engine;
        begin
            for (engine = 0; engine < 4; engine = engine + 1) begin
                read_engine(engine, 2, data);
                check(data == ops_to_engine[engine], "ENG_OPS equals operations sent");
                if (data != ops_to_engine[engine])
                    $display("       engine %0d ENG_OPS %0d sent %0d", engine, data, ops_to_engine[engine]);
            end
            read_reg(REG_LINK_CRC, data);
            check(data == 32'd0, "no CRC error on a clean link");
            read_reg(REG_LINK_CREDIT, data);
            check(data == 32'd0, "no credit violation");
        end
    endtask

    task test_registers;
        reg [31:0] data;
        integer    engine;
        begin
            qspi.read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
            qspi.read_check(REG_VERSION, VERSION_VALUE, 32'hFFFF_FFFF);
            qspi.write32(REG_SCRATCH, 32'hA5C3_0F96);
            qspi.read_check(REG_SCRATCH, 32'hA5C3_0F96, 32'hFFFF_FFFF);
            qspi.read_check(REG_HEALTH, 32'h0000_0027, 32'h0000_006F);
            random_ops(120);
            wait_idle(200, "register test traffic");
            for (engine = 0; engine < 4; engine = engine + 1) begin
                read_engine(engine, 3, data);
                check(data == matches_of(engine), "ENG_MATCHES equals the model");
                read_engine(engine, 4, data);
                check(data == stored_of(engine), "ENG_HDR_STORED equals the model");
                read_engine(engine, 5, data);
                check(data == posted_of(engine), "ENG_RCV_POSTED equals the model");
            end
            check_counters();
        end
    endtask

    function integer matches_of(input integer engine);
        case (engine)
            0: matches_of = engine_check[0].sb.model.total_matches;
            1: matches_of = engine_check[1].sb.model.total_matches;
            2: matches_of = engine_check[2].sb.model.total_matches;
            default: matches_of = engine_check[3].sb.model.total_matches;
        endcase
    endfunction

    function integer stored_of(input integer engine);
        case (engine)
            0: stored_of = engine_check[0].sb.model.total_stored;
            1: stored_of = engine_check[1].sb.model.total_stored;
            2: stored_of = engine_check[2].sb.model.total_stored;
            default: stored_of = engine_check[3].sb.model.total_stored;
        endcase
    endfunction

    function integer posted_of(input integer engine);
        case (engine)
            0: posted_of = engine_check[0].sb.model.total_posted;
            1: posted_of = engine_check[1].sb.model.total_posted;
            2: posted_of = engine_check[2].sb.model.total_posted;
            default: posted_of = engine_check[3].sb.model.total_posted;
        endcase
    endfunction

    task test_link_errors;
        reg [31:0] crc_before;
        reg [31:0] retrains_before;
        reg [31:0] data;
        integer    k;
        begin
            read_reg(REG_LINK_CRC, crc_before);
            read_reg(REG_LINK_RETRAINS, retrains_before);
            random_ops(op_count);
            for (k = 0; k < 3; k = k + 1) begin
                #(1500000.0);
                asic.inject_crc_data();
            end
            wait_idle(400, "after data CRC errors");
            for (k = 0; k < 3; k = k + 1) begin
                asic.inject_crc_idle();
                #(500000.0);
            end
            random_ops(op_count);
            #(2000000.0);
            asic.link_drop(3000);
            #(4000000.0);
            wait_link(200, "after a drop mid-flit");
            wait_idle(400, "after a drop mid-flit");
            read_reg(REG_LINK_CRC, data);
            check(data - crc_before >= 6, "LINK_CRC_ERRORS counts the corrupted flits");
            $display("       LINK_CRC_ERRORS rose by %0d for 6 corrupted flits and one torn flit", data - crc_before);
            read_reg(REG_LINK_RETRAINS, data);
            check(data != retrains_before, "LINK_RETRAINS counts the retrain");
            check(asic.retrains >= 1, "the ASIC saw TS1 after the drop");
        end
    endtask

    task test_asic_reset;
        begin
            random_ops(op_count);
            #(3000000.0);
            asic.asic_reset(2000);
            wait_link(200, "after an ASIC reset");
            random_ops(op_count / 2);
            wait_idle(400, "after an ASIC reset");
        end
    endtask

    // ---------------------------------------------------------------- domain resets
    task test_reset_rx;
        reg [31:0] data;
        begin
            random_ops(op_count);
            #(2000000.0);
            qspi.write32(REG_CONTROL, 32'h0000_0002);
            wait_release_rx();
            wait_link(200, "after an rx reset");
            wait_idle(400, "after an rx reset");
        end
    endtask

    task wait_release_rx;
        reg [31:0] data;
        real       deadline;
        begin
            deadline = $realtime + 20.0e6;
            while (dut_rx_rst(0) !== 1'b1 && $realtime < deadline) #(1000.0);
            check(dut_rx_rst(0) === 1'b1, "retrain request resets the rx domain");
            while (dut_rx_rst(0) === 1'b1 && $realtime < deadline) #(1000.0);
            read_reg(REG_LINK_STATE, data);
            check(data !== 32'hFFFF_FFFF, "LINK_STATE read right after the rx reset ends");
        end
    endtask

    function dut_rx_rst(input integer dummy);
`ifdef NETLIST
        dut_rx_rst = 1'b0;
`else
        dut_rx_rst = dut.rx_rst;
`endif
    endfunction

    function dut_tx_rst(input integer dummy);
`ifdef NETLIST
        dut_tx_rst = 1'b0;
`else
        dut_tx_rst = dut.tx_rst;
`endif
    endfunction

    function dut_core_rst(input integer dummy);
`ifdef NETLIST
        dut_core_rst = 1'b0;
`else
        dut_core_rst = dut.core_rst;
`endif
    endfunction

    function dut_reg_rst(input integer dummy);
`ifdef NETLIST
        dut_reg_rst = 1'b0;
`else
        dut_reg_rst = dut.reg_rst;
`endif
    endfunction

    // PLL_TX alone loses its input reference briefly, which the PLL model
    // treats as a loss of lock, so only the tx domain resets.
    task test_reset_tx;
        reg [31:0] data;
        real       deadline;
        begin
            random_ops(op_count);
            #(2000000.0);
`ifndef NETLIST
            dut.clocks.pll_tx.disturb(1000000.0);
`endif
            deadline = $realtime + 20.0e6;
            while (dut_tx_rst(0) !== 1'b1 && $realtime < deadline) #(1000.0);
            check(dut_tx_rst(0) === 1'b1, "PLL_TX unlock resets the tx domain");
            check(dut_core_rst(0) !== 1'b1, "the core stays out of reset");
            while (dut_tx_rst(0) === 1'b1 && $realtime < deadline) #(1000.0);
            read_reg(REG_LINK_STATE, data);
            check(data !== 32'hFFFF_FFFF, "LINK_STATE read right after the tx reset ends");
            wait_link(200, "after a tx reset");
            wait_idle(400, "after a tx reset");
        end
    endtask

    task test_reset_core;
        reg [31:0] data;
        reg        busy;
        begin
            random_ops(op_count);
            #(2000000.0);
            asic.announce_restart();
            qspi.write32(REG_CONTROL, 32'h0000_0001);
            read_core_or_busy(REG_ENG_BASE, data, busy);
            wait_link(200, "after a core reset");
            random_ops(op_count / 2);
            wait_idle(400, "after a core reset");
            qspi.read32(REG_INT_STATUS, data);
            check(data[10], "INT_STATUS records the core reset");
            first_cycle_core();
        end
    endtask

    // The register bus request of a read is placed around the end of a soft
    // core reset as the register port sees it, from 20 ns before to 20 ns
    // after. Each read must return the register or report busy.

`ifndef NETLIST
    // The register port's own view of the release: the first reg_clk cycle in
    // which it no longer answers core accesses busy.
    always @(negedge dut.registers.core_rst_reg) core_release = $realtime;
    always @(posedge dut.bus_valid) request_rise = $realtime;
`endif

    task first_cycle_core;
        real    reset_to_release;
        real    start_to_request;
        real    write_end;
        real    start;
        real    offset;
        real    correction;
        integer attempt;
        integer hits;
        reg [31:0] data;
        reg        busy;
        begin
            // measure the two delays once
            start = $realtime;
            qspi.read32(REG_ENG_BASE + 16'h08, data);
            start_to_request = request_rise - start;
            asic.announce_restart();
            qspi.write32(REG_CONTROL, 32'h0000_0001);
            write_end = $realtime;
            #(3000000.0);
            reset_to_release = core_release - write_end;
            wait_link(200, "after a timing core reset");
            hits = 0;
            // Each attempt corrects the aim by the miss of the one before, so
            // the requests close in on the release and then step across it.
            correction = 0.0;
            for (attempt = 0; attempt < 12; attempt = attempt + 1) begin
                asic.announce_restart();
                qspi.write32(REG_CONTROL, 32'h0000_0001);
                write_end = $realtime;
                offset = reset_to_release - start_to_request + correction
                         - 20000.0 + (attempt % 6) * 8000.0;
                if (offset > 0.0) #(offset);
                read_core_or_busy(REG_ENG_BASE + 16'h08, data, busy);
                if (!busy) check(data == 32'd0, "ENG_OPS reads zero after a core reset");
                $display("       request %0.1f ns from the core reset release: %0s", (data_request - core_release) / 1000.0,
                         busy ? "busy" : "served");
                if (data_request >= core_release - 25000.0 && data_request <= core_release + 25000.0)
                    hits = hits + 1;
                correction = correction - (data_request - core_release)
                             + (-20000.0 + (attempt % 6) * 8000.0);
                wait_link(200, "after a sweep core reset");
            end
            $display("       %0d of 12 reads placed their request within 25 ns of the core reset release", hits);
            check(hits > 0, "a read meets the first core cycles after reset");
        end
    endtask

    task test_reset_reg;
        reg [31:0] data;
        begin
            qspi.write32(REG_SCRATCH, 32'h1234_5678);
            random_ops(op_count);
            #(2000000.0);
            qspi.frame_start();
            qspi.send_command(8'h99);
            qspi.frame_end();
            wait_reset_pulse(3);
            @(posedge dut_reg_clk);
            #(1000.0);
            qspi.read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
            qspi.read_check(REG_SCRATCH, 32'h0000_0000, 32'hFFFF_FFFF);
            wait_idle(400, "traffic through a register reset");
        end
    endtask

    // Waits for a domain reset to rise and fall, 0 rx, 1 tx, 2 core, 3 reg.
    function domain_reset(input integer domain);
        case (domain)
            0: domain_reset = dut_rx_rst(0);
            1: domain_reset = dut_tx_rst(0);
            2: domain_reset = dut_core_rst(0);
            default: domain_reset = dut_reg_rst(0);
        endcase
    endfunction

    task wait_reset_pulse(input integer domain);
        real deadline;
        begin
            deadline = $realtime + 20.0e6;
            while (domain_reset(domain) !== 1'b1 && $realtime < deadline) #(1000.0);
            check(domain_reset(domain) === 1'b1, "the domain reset is asserted");
            while (domain_reset(domain) === 1'b1 && $realtime < deadline) #(1000.0);
            check(domain_reset(domain) === 1'b0, "the domain reset ends");
        end
    endtask


    // ---------------------------------------------------------------- board reset at the pins
    // From one osc_clk cycle after board_reset_n falls until the register
    // domain leaves reset, irq_n must be high, status 0 and qspi_io released.
    // The reach is one oscillator period (40 ns) plus 1 ns for its tolerance.
    localparam real BOARD_RESET_REACH_PS = 41000.0;

    reg          pin_watch;
    integer      pin_watch_faults;
    real         board_reset_fall;
    reg [8*24:1] pin_watch_cause;

    initial begin
        pin_watch = 1'b0;
        pin_watch_faults = 0;
        board_reset_fall = 0.0;
        pin_watch_cause = "board reset";
    end

    // An undriven net reads as 0 under Verilator, so there the buffer
    // enables are read instead of the pins. A netlist keeps no such name, and
    // a Verilator run of it fails these checks.
    wire qspi_released;
    wire qspi_driven;
`ifdef VERILATOR
`ifdef NETLIST
    assign qspi_released = 1'b0;
    assign qspi_driven   = 1'b0;
`else
    assign qspi_released = (dut.qspi_release == 4'hF);
    assign qspi_driven   = (dut.qspi_release == 4'h0);
`endif
`else
    assign qspi_released = (qspi_io === 4'bzzzz);
    assign qspi_driven   = (qspi_io[0] !== 1'bz) && (qspi_io[1] !== 1'bz) &&
                           (qspi_io[2] !== 1'bz) && (qspi_io[3] !== 1'bz);
`endif

    function pins_at_reset(input integer dummy);
        pins_at_reset = (irq_n === 1'b1) && (status === 4'd0) && qspi_released;
    endfunction

    always @(irq_n or status or qspi_io or qspi_released or pin_watch) begin
        if (pin_watch && !pins_at_reset(0)) begin
            pin_watch_faults = pin_watch_faults + 1;
            if (pin_watch_faults <= 4)
                $display("       %0.1f ns into the %0s: irq_n %b, status %b, qspi_io %b",
                         ($realtime - board_reset_fall) / 1000.0, pin_watch_cause, irq_n, status, qspi_io);
        end
    end

    // The fall is placed just after a rising edge of osc_clk, the latest
    // phase for the reset to reach the domains.
    task board_reset_fall_now;
        begin
            @(posedge osc_clk);
            #(1000.0);
            board_reset_fall = $realtime;
            board_reset_n = 1'b0;
        end
    endtask

    // Holds the board reset for hold_us, then waits for the register domain
    // to leave reset, watching the pins throughout.
    task board_reset_hold(input integer hold_us);
        real deadline;
        begin
            #(BOARD_RESET_REACH_PS - ($realtime - board_reset_fall));
            check(irq_n === 1'b1, "irq_n high one osc_clk cycle into the board reset");
            check(status === 4'd0, "status 0 one osc_clk cycle into the board reset");
            check(qspi_released, "qspi_io released one osc_clk cycle into the board reset");
            pin_watch = 1'b1;
            #(100000.0 - ($realtime - board_reset_fall));
            check(irq_n === 1'b1 && status === 4'd0, "irq_n high and status 0 100 ns into the board reset");
            #(2000000.0 - ($realtime - board_reset_fall));
            check(irq_n === 1'b1 && status === 4'd0, "irq_n high and status 0 2 us into the board reset");
            #(hold_us * 1.0e6 - ($realtime - board_reset_fall));
            board_reset_n = 1'b1;
            deadline = $realtime + 20.0e6;
            while (dut_reg_rst(0) !== 1'b0 && $realtime < deadline) #(1000.0);
            check(dut_reg_rst(0) === 1'b0, "the register domain leaves reset after the board reset");
            pin_watch = 1'b0;
            check(pin_watch_faults == 0, "irq_n, status and qspi_io held at reset until the register domain leaves it");
            $display("       register domain out of reset %0.1f ns after board_reset_n rose, %0d pin faults",
                     ($realtime - board_reset_fall - hold_us * 1.0e6) / 1000.0, pin_watch_faults);
        end
    endtask

    // Start-up with the receive clock idle. The soft core reset sets
    // INT_STATUS[10], so irq_n falls and status reads 0xD before the board
    // reset.
    task test_board_reset_irq;
        real deadline;
        begin
            deadline = $realtime + 20.0e6;
            while (status !== 4'h5 && $realtime < deadline) #(100000.0);
            check(status === 4'h5, "status shows PLLs locked and the core running");
            qspi.write32(REG_INT_STATUS, 32'h0000_0000);
            qspi.write32(REG_INT_ENABLE, 32'h0000_0400);
            qspi.write32(REG_CONTROL, 32'h0000_0001);
            deadline = $realtime + 20.0e6;
            while (!(irq_n === 1'b0 && status === 4'hD) && $realtime < deadline) #(100000.0);
            check(irq_n === 1'b0, "irq_n low after the soft core reset ends");
            check(status === 4'hD, "status 0xD after the soft core reset ends");

            board_reset_fall_now();
            board_reset_hold(5);

            qspi.read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
            qspi.read_check(REG_INT_ENABLE, 32'h0000_0000, 32'hFFFF_FFFF);
            check(irq_n === 1'b1, "irq_n high after the board reset");
        end
    endtask

    // A board reset in the data phase of a read, with the FPGA driving
    // qspi_io. The master stops the clock and keeps CS_N low until the
    // register domain is out of reset, so only the reset can release the pins.
    task test_board_reset_qspi;
        reg [3:0] nibble;
        integer   k;
        begin
            qspi.frame_start();
            qspi.send_header(8'h0B, REG_ID);
            for (k = 0; k < 6; k = k + 1) qspi.clock_in(nibble);
            qspi.sampling = 1'b1;
            for (k = 7; k >= 5; k = k - 1) begin
                qspi.clock_in(nibble);
                check(nibble == ID_VALUE[4 * k +: 4], "read nibble before the board reset");
            end
            #(10000.0);
            check(qspi_driven, "the FPGA drives qspi_io in the data phase");

            asic.announce_restart();
            board_reset_fall_now();
            board_reset_hold(3);
            qspi.frame_end();

            wait_link(200, "after a board reset");
            qspi.read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
            random_ops(40);
            wait_idle(200, "after a board reset");
        end
    endtask

    // ---------------------------------------------------------------- directed cases
    // The review cases DR-1 to DR-3 (and the waiting-header order case) are
    // replayed at the pins from the engine case files, each on one engine.
    // Operations, waits and state checks are taken. Stall, gap and pace
    // settings are ignored, because the link and its credits set the pace.
    task send_raw(input [3:0] opcode, input integer engine, input [15:0] comm, input [15:0] src,
                  input [30:0] tag, input any_tag, input [19:0] handle);
        asic.queue_op(make_op(opcode, engine, comm, src, tag, any_tag, handle));
    endtask

    function is_comment(input [8*16-1:0] word);
        integer k;
        reg     seen;
        begin
            is_comment = 1'b0;
            seen = 1'b0;
            for (k = 15; k >= 0; k = k - 1)
                if (!seen && word[8*k +: 8] != 8'd0) begin
                    seen = 1'b1;
                    is_comment = (word[8*k +: 8] == "#");
                end
        end
    endfunction

    task run_case(input [8*64:1] path, input integer engine);
        integer        fd;
        integer        status;
        integer        ch;
        integer        k;
        integer        records;
        reg [8*16-1:0] word;
        reg [8*16-1:0] name;
        reg [63:0]     count, comm, src, tag, any_tag, handle, value;
        reg [31:0]     data;
        reg            ok;
        begin
            fd = $fopen(path, "r");
            check(fd != 0, {"case file opens: ", path});
            records = 0;
            ok = (fd != 0);
            while (ok) begin
                word = 0;
                status = $fscanf(fd, "%s", word);
                if (status != 1) begin
                    ok = 1'b0;
                end else if (is_comment(word)) begin
                    ch = 0;
                    while (ch != 10 && ch != -1) ch = $fgetc(fd);
                end else begin
                    records = records + 1;
                    if (word == "H") begin
                        status = $fscanf(fd, "%h %h %h %h", comm, src, tag, handle);
                        send_raw(`OP_HEADER, engine, comm, src, tag, 1'b0, handle);
                    end else if (word == "HN") begin
                        status = $fscanf(fd, "%d %h %h %h %d %h", count, comm, src, tag, value, handle);
                        for (k = 0; k < count; k = k + 1)
                            send_raw(`OP_HEADER, engine, comm, src, tag + k * value, 1'b0, handle + k);
                    end else if (word == "R") begin
                        status = $fscanf(fd, "%h %h %h %h %h", comm, src, tag, any_tag, handle);
                        send_raw(`OP_RECEIVE, engine, comm, src, tag, any_tag[0], handle);
                    end else if (word == "RN") begin
                        status = $fscanf(fd, "%d %h %h %h %d %h %h", count, comm, src, tag, value, any_tag, handle);
                        for (k = 0; k < count; k = k + 1)
                            send_raw(`OP_RECEIVE, engine, comm, src, tag + k * value, any_tag[0], handle + k);
                    end else if (word == "D") begin
                        send_raw(`OP_DRAIN, engine, 16'd0, 16'd0, 31'd0, 1'b0, 20'd0);
                    end else if (word == "A") begin
                        send_raw(`OP_REARM, engine, 16'd0, 16'd0, 31'd0, 1'b0, 20'd0);
                    end else if (word == "W") begin
                        wait_idle(100, "case file wait");
                    end else if (word == "S") begin
                        status = $fscanf(fd, "%s %d", name, value);
                    end else if (word == "C") begin
                        status = $fscanf(fd, "%s %d", name, value);
                        wait_idle(100, "case file check");
                        if (name == "unexpected") begin
                            read_engine(engine, 0, data);
                            check(data[28:16] == value, "ENG_MODE unexpected count as the case states");
                        end else if (name == "posted") begin
                            read_engine(engine, 1, data);
                            check(data[10:0] == value, "ENG_POSTED count as the case states");
                        end else if (name == "mode") begin
                            read_engine(engine, 0, data);
                            check(data[1:0] == value, "ENG_MODE mode as the case states");
                        end else begin
                            check(1'b0, "case check record supported at top level");
                        end
                    end else begin
                        check(1'b0, "case record supported at top level");
                        ch = 0;
                        while (ch != 10 && ch != -1) ch = $fgetc(fd);
                    end
                end
            end
            if (fd != 0) $fclose(fd);
            wait_idle(100, "end of case file");
            $display("       case %0s: %0d records", path, records);
        end
    endtask

    task test_directed;
        begin
            run_case("tests/cases/engine_stale_successor.txt", 0);
            run_case("tests/cases/engine_same_side_claims.txt", 1);
            run_case("tests/cases/engine_take_in_flight.txt", 2);
            run_case("tests/cases/engine_waiting_header_order.txt", 3);
        end
    endtask

    // ---------------------------------------------------------------- posted head lane
    // The array head moves one place whenever the array loses an entry, by a
    // refill into the window or by a shift. Once the store is empty again the
    // head therefore sits at the number of entries that ever entered the
    // array, which the set-up and clean-up below keep for each engine.
    integer posted_head [0:3];
    initial for (e = 0; e < 4; e = e + 1) posted_head[e] = 0;

    task check_head_lane(input integer engine, input integer lane);
        integer seen;
        begin
`ifdef NETLIST
            seen = -1;
            check(1'b0, "posted head lane readable (not in a netlist)");
`else
            case (engine)
                0:       seen = dut.match[0].engine.u_posted.array_head[1:0];
                1:       seen = dut.match[1].engine.u_posted.array_head[1:0];
                2:       seen = dut.match[2].engine.u_posted.array_head[1:0];
                default: seen = dut.match[3].engine.u_posted.array_head[1:0];
            endcase
            check(seen == lane, "posted head in the intended lane");
`endif
            if (seen != lane)
                $display("       engine %0d: posted head in lane %0d, intended lane %0d", engine, seen, lane);
        end
    endtask

    // 64 receives (tags base to base + 63) on an empty posted store, with the
    // array head moved into the lane asked for. Fillers are posted ahead of
    // them and taken from the window, and each one taken refills the window
    // from the array head.
    task post_deep(input integer engine, input integer lane, input [30:0] base);
        integer fillers;
        integer k;
        begin
            fillers = (lane - posted_head[engine]) & 3;
            for (k = 0; k < fillers; k = k + 1)
                send_op(`OP_RECEIVE, engine, 16'd9, 16'd3, base + 31'd100 + k, 1'b0);
            for (k = 0; k < 64; k = k + 1)
                send_op(`OP_RECEIVE, engine, 16'd9, 16'd3, base + k, 1'b0);
            wait_idle(200, "deep posted list");

            for (k = 0; k < fillers; k = k + 1)
                send_op(`OP_HEADER, engine, 16'd9, 16'd3, base + 31'd100 + k, 1'b0);
            wait_idle(200, "fillers taken");
            posted_head[engine] = posted_head[engine] + fillers;
            check_head_lane(engine, lane);
        end
    endtask

    // Takes every receive of post_deep that is still posted, oldest first.
    // The 56 entries that the array held after the set-up all leave it.
    task take_rest(input integer engine, input [30:0] base, input [63:0] taken);
        integer k;
        begin
            for (k = 0; k < 64; k = k + 1)
                if (!taken[k])
                    send_op(`OP_HEADER, engine, 16'd9, 16'd3, base + k, 1'b0);
            wait_idle(200, "posted list emptied");
            posted_head[engine] = posted_head[engine] + 56;
        end
    endtask

    // ---------------------------------------------------------------- latency
    // Engine k serves head lane k. One header hits position 63 of 64 posted
    // receives.
    task test_latency;
        integer lane;
        real    worst;
        begin
            worst = 0.0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                post_deep(lane, lane, 31'd2000);
                #(2000000.0);

                watch_handle  = next_handle[lane];
                watch_armed   = 1'b1;
                watch_latency = -1.0;
                send_op(`OP_HEADER, lane, 16'd9, 16'd3, 31'd2063, 1'b0);
                wait_idle(200, "latency header");
                check(watch_latency > 0.0, "latency header matched");
                $display("       latency, hit at position 63, head in lane %0d: %0.1f ns", lane, watch_latency);
                if (watch_latency > worst) worst = watch_latency;
            end
            $display("       worst latency %0.1f ns against the specification's limit of %0.0f ns", worst, LATENCY_LIMIT_NS);
            check(worst > 0.0 && worst <= LATENCY_LIMIT_NS, "latency within 600 ns");
        end
    endtask

    // ---------------------------------------------------------------- back-to-back latency
    // Two headers back to back hit positions first and first - 1 of 64
    // posted receives, and the later one is timed.
    task latency_pair(input integer engine, input integer lane, input integer first, input [30:0] base,
                      output real latency);
        reg [63:0] taken;
        begin
            post_deep(engine, lane, base);
            #(2000000.0);

            watch_handle  = next_handle[engine] + 20'd1;
            watch_armed   = 1'b1;
            watch_latency = -1.0;
            send_op(`OP_HEADER, engine, 16'd9, 16'd3, base + first, 1'b0);
            send_op(`OP_HEADER, engine, 16'd9, 16'd3, base + first - 1, 1'b0);
            wait_idle(200, "latency pair headers");
            check(watch_latency > 0.0, "second header matched");
            $display("       latency of the second header, hits at positions %0d then %0d, head in lane %0d: %0.1f ns",
                     first, first - 1, lane, watch_latency);
            check(watch_latency > 0.0 && watch_latency <= LATENCY_LIMIT_NS, "back-to-back latency within 600 ns");
            latency = watch_latency;

            taken = 64'd0;
            taken[first] = 1'b1;
            taken[first - 1] = 1'b1;
            take_rest(engine, base, taken);
        end
    endtask

    // Engine k serves head lane k, the pair at 63 and 62 first, then the pair
    // at 60 and 59 on the emptied store.
    task test_latency_pair;
        integer lane;
        real    latency;
        real    worst_63;
        real    worst_60;
        begin
            worst_63 = 0.0;
            worst_60 = 0.0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                latency_pair(lane, lane, 63, 31'd3000, latency);
                if (latency > worst_63) worst_63 = latency;
                latency_pair(lane, lane, 60, 31'd4000, latency);
                if (latency > worst_60) worst_60 = latency;
            end
            $display("       worst second header, pair at 63 and 62: %0.1f ns, pair at 60 and 59: %0.1f ns, limit %0.0f ns",
                     worst_63, worst_60, LATENCY_LIMIT_NS);
        end
    endtask

    // ---------------------------------------------------------------- cells of one behaviour
    // Moving every arrival by the same small amount changes nothing inside
    // the FPGA until one of the timed flits reaches core_clk at another edge.
    // One arrival therefore stands for a cell of arrivals, from cell_early
    // before it to cell_late after it, and the latest result of the cell
    // leaves its figure plus cell_early after its first bit. Moving core_clk
    // against tx_clk acts the same way through the transmit FIFO crossings
    // (cell_shift_early and cell_shift_late), and it is set by +core_shift_ps.
    real    cell_figure;
    real    cell_phase;
    real    cell_early;
    real    cell_late;
    real    cell_shift_early;
    real    cell_shift_late;
    reg [5:0] trial_signature;
    reg     walk_fine;
    integer walk_missed;

    initial begin
        walk_missed = 17;
        walk_fine   = 1'b0;
    end

    // Idle flits only move the acknowledge, credit and replay counters of
    // link_core, which hold back no result while the result window stays
    // open and nothing is replayed, so a trial checks both.
    reg trial_window_shut;
    reg trial_replayed;

    initial begin
        trial_window_shut = 1'b0;
        trial_replayed    = 1'b0;
    end

`ifndef NETLIST
    always @(posedge dut.core_clk) begin
        if (dut.link.window_now !== 1'b1) trial_window_shut = 1'b1;
        if (dut.link.replaying !== 1'b0)  trial_replayed    = 1'b1;
    end
`endif

    task clear_crossings;
        integer k;
        begin
            trial_window_shut = 1'b0;
            trial_replayed    = 1'b0;
            trial_signature = fill_signature;
            for (k = 0; k < 1024; k = k + 1) rx_wait[k] = -1.0;
            clear_transmit_waits();
        end
    endtask

    // rooms of the flits of handles first to last of one engine
    task cell_rooms(input [19:0] first, input [19:0] last);
        reg [19:0] handle;
        real       waited;
        begin
            cell_early = 1.0e9;
            cell_late  = 1.0e9;
            for (handle = first; handle <= last; handle = handle + 20'd1) begin
                waited = rx_wait[timed_seq[timed_index(handle)]];
                check(waited >= 0.0 && waited <= core_period + 1.0, "timed flit seen crossing into core_clk");
                if (core_period - waited < cell_early) cell_early = core_period - waited;
                if (waited < cell_late) cell_late = waited;
            end
            cell_early = cell_early / 1000.0;
            cell_late  = cell_late / 1000.0;
            check(up_wait_most > 0.0 && back_wait_most > 0.0, "transmit FIFO crossings seen");
            check(!trial_window_shut && !trial_replayed, "result window open and no replay during the trial");
            cell_shift_early = tx_period - up_wait_most;
            if (back_wait_least < cell_shift_early) cell_shift_early = back_wait_least;
            cell_shift_late = core_period - back_wait_most;
            if (up_wait_least < cell_shift_late) cell_shift_late = up_wait_least;
            cell_shift_early = cell_shift_early / 1000.0;
            cell_shift_late  = cell_shift_late / 1000.0;
        end
    endtask

    // The ASIC's clock runs offset_ppm from the FPGA oscillator. The
    // interface allows +/-100 ppm for each, so +/-200 ppm apart at most.
    task set_link_offset(input integer offset_ppm);
        begin
            asic.ppm = fpga_ppm + offset_ppm;
            asic.unit_interval = 1.0e6 / (600.0 * (1.0 + asic.ppm * 1.0e-6));
            #(5000000.0);
            $display("       ASIC clock %0d ppm, %0d ppm from the FPGA oscillator (core_clk %0.3f ps, tx_clk %0.3f ps, core_clk shifted %0.0f ps)",
                     asic.ppm, offset_ppm, core_period, tx_period, core_shift_ps);
        end
    endtask

    // Worst cell of a walk kind: 0 three headers, 1 posted hit behind the
    // walk, 2 posted hit without the walk.
    real    kind_bound [0:2];
    real    kind_least [0:2];
    real    kind_most  [0:2];
    integer kind_cells [0:2];
    real    kind_phase [0:2];
    integer kind_parity [0:2];
    integer kind_lane  [0:2];
    integer kind_offset [0:2];
    real    kind_figure [0:2];
    real    lane_bound [0:3];
    real    shift_early_least;
    real    shift_late_least;
    integer link_offset;

    initial begin : kind_clear
        integer k;
        for (k = 0; k < 3; k = k + 1) begin
            kind_bound[k] = 0.0;
            kind_least[k] = 1.0e9;
            kind_most[k]  = 0.0;
            kind_cells[k] = 0;
            kind_phase[k] = 0.0;
            kind_parity[k] = 0;
            kind_lane[k]  = 0;
            kind_offset[k] = 0;
            kind_figure[k] = 0.0;
        end
        for (k = 0; k < 4; k = k + 1) lane_bound[k] = 0.0;
        shift_early_least = 1.0e9;
        shift_late_least  = 1.0e9;
        link_offset = 0;
    end

    function real wrap_phase(input real phase_ns);
        wrap_phase = phase_ns - frame_ns(0) * $floor(phase_ns / frame_ns(0));
    endfunction

    task cell_trial(input integer kind, input integer lane, input integer parity, input real phase_ns,
                    inout integer tag);
        begin
            if (kind == 0) begin
                latency_triple(lane, tag, parity, phase_ns, cell_figure);
                tag = tag + 200;
            end else begin
                walk_case(1, kind == 1, walk_missed, tag, parity, phase_ns, cell_figure);
                tag = tag + 1;
            end
        end
    endtask

    // Steps from cell to cell over one six-cycle frame at one parity, each
    // step 2 ps past the end of the last cell. A step that leaves a gap is
    // taken again 1 ps past that end, and a gap that remains fails the walk.
    // Clock edges fall on whole picoseconds, so a cell's ends are known to
    // about 1 ps, and a gap of up to 2.5 ps is taken as none; the narrowest
    // cells, those of clock drift, are about 6 ps wide.
    // The first arrival is run again at the end and must leave its result at
    // the same time, which checks that the engine starts every trial alike.
    reg [5:0] run_signature;
    reg       run_signature_set;

    initial run_signature_set = 1'b0;

    task note_cell(input integer kind, input integer lane, input integer parity, input real actual,
                   input [5:0] signature);
        real latest;
        begin
            latest = cell_figure + cell_early + cell_shift_early;
            $display("       cell at phase %0.4f ns (%0.4f to %0.4f), parity %0d: %0.2f ns, latest in the cell %0.2f ns, core_clk against tx_clk -%0.3f/+%0.3f ns, fill %b",
                     wrap_phase6(actual), wrap_phase6(actual - cell_early), wrap_phase6(actual + cell_late), parity,
                     cell_figure, latest, cell_shift_early, cell_shift_late, signature);
            if (!run_signature_set) begin
                run_signature     = signature;
                run_signature_set = 1'b1;
            end
            check(signature == run_signature, "transmit fill loop in the same six-cycle pattern");
            if (latest > kind_bound[kind]) begin
                kind_bound[kind]  = latest;
                kind_phase[kind]  = wrap_phase6(actual);
                kind_parity[kind] = parity;
                kind_lane[kind]   = lane;
                kind_offset[kind] = link_offset;
                kind_figure[kind] = cell_figure;
            end
            if (latest > lane_bound[lane]) lane_bound[lane] = latest;
            if (cell_figure < kind_least[kind]) kind_least[kind] = cell_figure;
            if (cell_figure > kind_most[kind])  kind_most[kind]  = cell_figure;
            kind_cells[kind] = kind_cells[kind] + 1;
            if (cell_shift_early < shift_early_least) shift_early_least = cell_shift_early;
            if (cell_shift_late < shift_late_least)   shift_late_least  = cell_shift_late;
        end
    endtask

    task cell_walk(input integer kind, input integer lane, input integer parity, inout integer tag);
        real    target;
        real    actual;
        real    first_low;
        real    first_leave;
        real    low;
        real    high;
        integer trials;
        integer stalls;
        reg     retried;
        reg     more;
        begin
            target    = 0.0;
            first_low = 0.0;
            high      = 0.0;
            trials    = 0;
            stalls    = 0;
            retried   = 1'b0;
            more      = 1'b1;
            while (more) begin
                cell_trial(kind, lane, parity, wrap_phase6(target), tag);
                trials = trials + 1;
                actual = target + signed_phase6(cell_phase - target);
                low    = actual - cell_early;
                note_cell(kind, lane, parity, actual, trial_signature);
                if (trials == 1) first_leave = actual + cell_figure;

                if (trials > 1 && low > high + 0.0025 && !retried) begin
                    retried = 1'b1;
                    target  = high + 0.001;
                end else begin
                    check(trials == 1 || low <= high + 0.0025, "cells of the walk meet");
                    retried = 1'b0;
                    if (trials == 1) first_low = low;
                    if (trials == 1 || actual + cell_late > high + 0.0005) begin
                        high   = actual + cell_late;
                        stalls = 0;
                    end else begin
                        stalls = stalls + 1;
                    end
                    target = high + 0.002;
                    more   = (high < first_low + frame6_ns(0)) && trials < 600 && stalls < 4;
                end
            end
            check(high >= first_low + frame6_ns(0), "walk covers the frame");

            cell_trial(kind, lane, parity, 0.0, tag);
            actual = signed_phase6(cell_phase);
            check(actual + cell_figure > first_leave - 0.003 && actual + cell_figure < first_leave + 0.003,
                  "first arrival of the walk leaves at the same time when run again");
        end
    endtask

    task report_kind(input integer kind, input [8*40:1] name);
        begin
            $display("       %0s: %0d cells, figures %0.2f to %0.2f ns, latest %0.2f ns (figure %0.2f ns at phase %0.4f ns, parity %0d, head lane %0d, link %0d ppm)",
                     name, kind_cells[kind], kind_least[kind], kind_most[kind], kind_bound[kind], kind_figure[kind],
                     kind_phase[kind], kind_parity[kind], kind_lane[kind], kind_offset[kind]);
        end
    endtask

    task report_shift;
        begin
            $display("       core_clk shifted %0.0f ps against tx_clk, cell from -%0.3f to +%0.3f ns, fill pattern %b",
                     core_shift_ps, shift_early_least, shift_late_least, run_signature);
        end
    endtask

    // ---------------------------------------------------------------- three headers in a row
    // Three headers one flit apart hit positions 63, 62 and 61 of 64 posted
    // receives, and each one is timed. The first arrives at the link phase
    // asked for.
    real triple_first, triple_second;

    task latency_triple(input integer lane, input [30:0] base, input integer parity, input real phase_ns,
                        output real third_ns);
        reg [63:0] taken;
        reg [19:0] first;
        integer    k;
        real       figure;
        begin
            post_deep(lane, lane, base);
            #(2000000.0);

            first = next_handle[lane];
            for (k = 0; k < 3; k = k + 1) mark_timed(first + k);
            align_link_fine(parity, phase_ns);
            clear_crossings();
            watch_handle  = first + 2;
            watch_armed   = 1'b1;
            watch_start   = 0.0;
            for (k = 0; k < 3; k = k + 1)
                send_op(`OP_HEADER, lane, 16'd9, 16'd3, base + 63 - k, 1'b0);
            wait_idle(200, "three headers");
            watch_armed   = 1'b0;
            cell_rooms(first, first + 2);
            cell_phase = link_phase6(timed_start[timed_index(first)]);

            $display("       head in lane %0d, first header at phase %0.4f ns, parity %0d: %0.1f, %0.1f, %0.1f ns (third arrived %0.1f ns after the first)",
                     lane, timed_phase[timed_index(first)], parity,
                     timed_ns[timed_index(first)], timed_ns[timed_index(first + 1)], timed_ns[timed_index(first + 2)],
                     (timed_start[timed_index(first + 2)] - timed_start[timed_index(first)]) / 1000.0);
            check(phase_distance6(cell_phase, phase_ns) < 0.003, "first header sent at the phase asked for");
            for (k = 0; k < 3; k = k + 1) begin
                figure = timed_ns[timed_index(first + k)];
                check(figure > 0.0 && figure <= latency_limit, "each of three back-to-back headers within 600 ns");
            end
            if (timed_ns[timed_index(first)] > triple_first)      triple_first  = timed_ns[timed_index(first)];
            if (timed_ns[timed_index(first + 1)] > triple_second) triple_second = timed_ns[timed_index(first + 1)];
            third_ns = timed_ns[timed_index(first + 2)];

            taken = 64'd0;
            taken[63] = 1'b1;
            taken[62] = 1'b1;
            taken[61] = 1'b1;
            take_rest(lane, base, taken);
        end
    endtask

    // Engine k serves head lane k. Every lane walks the cells at both link
    // parities, with the ASIC's clock 200 ppm above the FPGA oscillator and
    // then 200 ppm below it.
    task test_latency_triple;
        integer lane;
        integer parity;
        integer pass;
        integer tag_base;
        begin
            triple_first  = 0.0;
            triple_second = 0.0;
            tag_base      = 5000;
            for (pass = 0; pass < 2; pass = pass + 1) begin
                link_offset = pass ? -200 : 200;
                set_link_offset(link_offset);
                for (lane = 0; lane < 4; lane = lane + 1)
                    for (parity = 0; parity < 2; parity = parity + 1)
                        cell_walk(0, lane, parity, tag_base);
            end
            report_kind(0, "third header");
            $display("       third header, latest by head lane: %0.2f, %0.2f, %0.2f, %0.2f ns",
                     lane_bound[0], lane_bound[1], lane_bound[2], lane_bound[3]);
            report_shift();
            $display("       worst first header %0.1f ns, second %0.1f ns, limit %0.0f ns, held figure %0.1f ns",
                     triple_first, triple_second, latency_limit, triple_held);
            check(kind_bound[0] < triple_held + 0.05, "third header at most the held figure of the listed miss");
        end
    endtask

    // ---------------------------------------------------------------- posted hit behind a walk
    // Case DR-20 on engine 0. Source 2's bucket holds 500 headers, and a
    // receive from source 2 walks them all without a match. 17 headers that
    // miss the posted store follow it (+walk_missed), then a header that hits
    // posted position 0. The sequence runs once with the operations four
    // flit times apart (15 million a second, the rate of one engine), and
    // then one flit apart at several arrival phases, with the walking receive
    // and without it. Receives then take the missed headers, so that their
    // bank does not fill.
    task walk_case(input integer gap, input integer walking, input integer missed, input [30:0] tag,
                   input integer parity, input real phase_ns, output real hit_ns);
        integer    k;
        reg [19:0] walker;
        reg [19:0] hitter;
        reg [31:0] posted;
        real       flit_ps;
        begin
            send_op(`OP_RECEIVE, 0, 16'd12, 16'd1, tag, 1'b0);
            wait_idle(200, "receive for the hit");
            read_engine(0, 1, posted);
            check(posted[10:0] == 1, "the receive for the hit is the only one posted");
            #(2000000.0);

            // walk, missed headers and the hit
            flit_ps = 10.0 * asic.unit_interval;
            walker = next_handle[0];
            hitter = walker + missed + walking;
            mark_timed(walker);
            mark_timed(hitter);
            if (gap == 1 && walk_fine) align_link_fine(parity, phase_ns);
            else if (gap == 1) align_link(parity, phase_ns);
            clear_crossings();
            if (walking)
                send_op(`OP_RECEIVE, 0, 16'd12, 16'd2, 31'd7000 + tag, 1'b0);
            for (k = 0; k < missed; k = k + 1) begin
                if (gap > 1 && (walking || k > 0)) #(gap * flit_ps);
                send_op(`OP_HEADER, 0, 16'd12, 16'd3, tag * 100 + k, 1'b0);
            end
            if (gap > 1) #(gap * flit_ps);
            watch_handle  = hitter;
            watch_armed   = 1'b1;
            watch_start   = 0.0;
            send_op(`OP_HEADER, 0, 16'd12, 16'd1, tag, 1'b0);
            wait_idle(200, "walk and the headers behind it");
            watch_armed   = 1'b0;

            hit_ns = timed_ns[timed_index(hitter)];
            if (gap == 1 && walk_fine) begin
                cell_rooms(walker, hitter);
                cell_phase = link_phase6(timed_start[timed_index(walker)]);
            end
            if (walking)
                $display("       %0d flit times apart, walking receive answered %0.1f ns after its first bit",
                         gap, timed_ns[timed_index(walker)]);
            $display("       %0d flit times apart%0s, %0d missed headers, first at phase %0.2f ns, parity %0d: posted hit at position 0 arrived %0.1f ns after the first, %0.1f ns",
                     gap, walking ? " behind the walk" : ", no walk", missed, timed_phase[timed_index(walker)], parity,
                     (timed_start[timed_index(hitter)] - timed_start[timed_index(walker)]) / 1000.0, hit_ns);
            check(timed_ns[timed_index(walker)] > 0.0, "first operation of the sequence answered");
            if (gap == 1)
                check(walk_fine ? phase_distance6(link_phase6(timed_start[timed_index(walker)]), phase_ns) < 0.003 :
                                  phase_distance(timed_phase[timed_index(walker)], aligned_phase) < 0.2,
                      "first operation sent at the phase asked for");
            check(hit_ns > 0.0 && hit_ns <= latency_limit, "posted hit behind missed headers within 600 ns (DR-20)");

            // missed headers taken, and a header takes the walking receive
            for (k = 0; k < missed; k = k + 1)
                send_op(`OP_RECEIVE, 0, 16'd12, 16'd3, tag * 100 + k, 1'b0);
            if (walking)
                send_op(`OP_HEADER, 0, 16'd12, 16'd2, 31'd7000 + tag, 1'b0);
            wait_idle(200, "missed headers and the walking receive taken");
        end
    endtask

    // Sweep of the one-flit sequence over +phases arrival phases, each at
    // both link parities, then +refine halvings below the worst point.
    real sweep_worst;
    real sweep_least;
    real sweep_phase;
    integer sweep_parity;

    task walk_sweep(input integer walking, input integer missed, input integer phases, input integer refine,
                    inout integer tag);
        integer point;
        real    figure;
        real    coarse;
        real    coarse_phase;
        integer coarse_parity;
        real    low, high, middle;
        begin
            sweep_worst = 0.0;
            sweep_least = 1.0e9;
            coarse = 0.0;
            coarse_phase = 0.0;
            coarse_parity = 0;
            for (point = 0; point < 2 * phases + refine; point = point + 1) begin
                if (point < 2 * phases) begin
                    middle = (point / 2) * frame_ns(0) / phases;
                    walk_case(1, walking, missed, tag, point % 2, middle, figure);
                    if (figure > coarse) begin
                        coarse = figure;
                        coarse_phase = middle;
                        coarse_parity = point % 2;
                    end
                end else begin
                    if (point == 2 * phases) begin
                        low  = coarse_phase - frame_ns(0) / phases;
                        high = coarse_phase;
                    end
                    middle = (low + high) / 2.0;
                    walk_case(1, walking, missed, tag, coarse_parity, wrap_phase(middle), figure);
                    if (figure > coarse + (coarse_phase - middle) - 1.0) high = middle;
                    else low = middle;
                end
                tag = tag + 1;
                if (figure < sweep_least) sweep_least = figure;
                if (figure > sweep_worst) begin
                    sweep_worst  = figure;
                    sweep_phase  = aligned_phase;
                    sweep_parity = aligned_parity;
                end
            end
        end
    endtask

    task test_latency_walk_waiting;
        integer    missed;
        integer    phases;
        integer    refine;
        integer    tag;
        integer    k;
        reg [31:0] unexpected;
        real       rated_ns;
        real       walk_worst;
        begin
            missed = 17;
            if ($value$plusargs("walk_missed=%d", missed)) ;
            phases = 8;
            if ($value$plusargs("phases=%d", phases)) ;
            refine = 5;
            if ($value$plusargs("refine=%d", refine)) ;
            check(phases >= 1 && phases <= 64 && refine >= 0 && refine <= 10 && missed >= 1 && missed <= 100,
                  "walk settings in range");

            // 500 headers in bucket 2
            for (k = 0; k < 500; k = k + 1)
                send_op(`OP_HEADER, 0, 16'd12, 16'd2, 31'd1000 + k, 1'b0);
            wait_idle(200, "bucket of 500 headers");
            read_engine(0, 0, unexpected);
            check(unexpected[28:16] == 500, "500 headers stored");

            walk_case(4, 1, missed, 31'd1, 0, 0.0, rated_ns);
            tag = 2;
            walk_sweep(1, missed, phases, refine, tag);
            walk_worst = sweep_worst;
            $display("       behind the walk, one flit apart: %0.1f to %0.1f ns over %0d arrivals (worst at phase %0.2f ns, parity %0d)",
                     sweep_least, sweep_worst, 2 * phases + refine, sweep_phase, sweep_parity);
            walk_sweep(0, missed, phases, refine, tag);
            $display("       without the walk, one flit apart: %0.1f to %0.1f ns over %0d arrivals (worst at phase %0.2f ns, parity %0d)",
                     sweep_least, sweep_worst, 2 * phases + refine, sweep_phase, sweep_parity);
            if (walk_worst > sweep_worst) sweep_worst = walk_worst;
            $display("       posted hit behind %0d missed headers: %0.1f ns four flit times apart, worst %0.2f ns one flit apart, held figure %0.1f ns",
                     missed, rated_ns, sweep_worst, walk_held);
            check(sweep_worst < walk_held + 0.05, "posted hit behind missed headers at most the held figure of the listed miss");

            send_op(`OP_DRAIN, 0, 16'd0, 16'd0, 31'd0, 1'b0);
            wait_idle(200, "drain after the walks");
        end
    endtask

    // The same sequence over every cell of arrivals (Cells of one behaviour),
    // with the cells taken from every operation of the sequence. +walk_pass,
    // +walk_parity and +walk_kind (1 behind the walk, 2 without it) run one
    // part of the walk.
    task test_latency_walk_cells;
        integer    k;
        integer    tag;
        integer    pass;
        integer    parity;
        reg [31:0] unexpected;
        real       rated_ns;
        real       worst;
        integer    only_pass;
        integer    only_parity;
        integer    only_kind;
        begin
            walk_fine   = 1'b1;
            only_pass   = -1;
            only_parity = -1;
            only_kind   = -1;
            if ($value$plusargs("walk_pass=%d", only_pass)) ;
            if ($value$plusargs("walk_parity=%d", only_parity)) ;
            if ($value$plusargs("walk_kind=%d", only_kind)) ;
            walk_missed = 17;
            if ($value$plusargs("walk_missed=%d", walk_missed)) ;
            check(walk_missed >= 1 && walk_missed <= 100, "walk settings in range");

            // 500 headers in bucket 2
            for (k = 0; k < 500; k = k + 1)
                send_op(`OP_HEADER, 0, 16'd12, 16'd2, 31'd1000 + k, 1'b0);
            wait_idle(200, "bucket of 500 headers");
            read_engine(0, 0, unexpected);
            check(unexpected[28:16] == 500, "500 headers stored");

            walk_case(4, 1, walk_missed, 31'd1, 0, 0.0, rated_ns);
            tag = 2;
            for (pass = 0; pass < 2; pass = pass + 1)
                if (only_pass < 0 || only_pass == pass) begin
                    link_offset = pass ? -200 : 200;
                    set_link_offset(link_offset);
                    for (parity = 0; parity < 2; parity = parity + 1) begin
                        if ((only_parity < 0 || only_parity == parity) && (only_kind < 0 || only_kind == 1))
                            cell_walk(1, 0, parity, tag);
                        if ((only_parity < 0 || only_parity == parity) && (only_kind < 0 || only_kind == 2))
                            cell_walk(2, 0, parity, tag);
                    end
                end
            report_kind(1, "behind the walk, one flit apart");
            report_kind(2, "without the walk, one flit apart");
            report_shift();
            worst = (kind_bound[1] > kind_bound[2]) ? kind_bound[1] : kind_bound[2];
            $display("       posted hit behind %0d missed headers: %0.1f ns four flit times apart, latest %0.2f ns one flit apart, held figure %0.1f ns",
                     walk_missed, rated_ns, worst, walk_held);
            $display("       parts run: pass %0d, parity %0d, kind %0d (-1 all)", only_pass, only_parity, only_kind);

            send_op(`OP_DRAIN, 0, 16'd0, 16'd0, 31'd0, 1'b0);
            wait_idle(200, "drain after the walks");
        end
    endtask

    // ---------------------------------------------------------------- latency at the rated load
    // Operations are queued one each flit time (+load_gap flit times) in
    // engine order, so every engine takes one every fourth flit time, 15
    // million a second each and 60 million in all, receives and headers in
    // turn. Engines 0 and 2 start from 63
    // posted receives with a receive, 1 and 3 from 64 with a header, so every
    // header meets 64 posted receives. It hits one of positions 0 to
    // +load_depth, drawn at random, and is timed. The depth is 63 in
    // latency_load and 7 in latency_load_window, which keeps every hit in
    // the head window. No header is stored, so every receive is posted, and
    // none is any-source.
    localparam integer LOAD_LIST    = 128;
    localparam integer LOAD_HEADERS = 65536;
    localparam integer LOAD_BINS    = 5000;

    integer    load_tag      [0:4*LOAD_LIST-1];
    integer    load_count    [0:3];
    integer    load_next_tag [0:3];
    reg [19:0] load_handle   [0:LOAD_HEADERS-1];
    integer    load_position [0:LOAD_HEADERS-1];
    integer    load_bin      [0:LOAD_BINS];
    reg        load_turn     [0:3];

    task load_receive(input integer engine);
        begin
            load_tag[engine * LOAD_LIST + load_count[engine]] = load_next_tag[engine];
            load_count[engine] = load_count[engine] + 1;
            send_op(`OP_RECEIVE, engine, 16'd20, 16'd4, load_next_tag[engine], 1'b0);
            load_next_tag[engine] = load_next_tag[engine] + 1;
        end
    endtask

    // header for the receive at a position, which leaves the list
    task load_header(input integer engine, input integer position);
        integer k;
        begin
            send_op(`OP_HEADER, engine, 16'd20, 16'd4, load_tag[engine * LOAD_LIST + position], 1'b0);
            for (k = position; k < load_count[engine] - 1; k = k + 1)
                load_tag[engine * LOAD_LIST + k] = load_tag[engine * LOAD_LIST + k + 1];
            load_count[engine] = load_count[engine] - 1;
        end
    endtask

    // latency at which a share of the timed headers is reached
    function real load_share(input integer total, input real share);
        integer k;
        integer sum;
        begin
            load_share = -1.0;
            sum = 0;
            for (k = 0; k <= LOAD_BINS && load_share < 0.0; k = k + 1) begin
                sum = sum + load_bin[k];
                if (sum >= share * total) load_share = (k + 1) * 10.0;
            end
        end
    endfunction

    task test_latency_load(input integer depth_default);
        integer ops;
        integer depth;
        integer gap;
        integer engine;
        integer k;
        integer headers;
        integer position;
        integer timed;
        integer index;
        integer misses;
        integer ahead_most;
        integer backlog;
        real    flit_ps;
        real    start;
        real    paced_end;
        real    figure;
        real    worst;
        real    worst_late;
        real    worst_window;
        real    worst_deep;
        real    sum;
        real    ahead_sum;
        integer worst_position;
        integer worst_ahead;
        begin
            ops = 4000;
            if ($value$plusargs("load_ops=%d", ops)) ;
            depth = depth_default;
            if ($value$plusargs("load_depth=%d", depth)) ;
            gap = 1;
            if ($value$plusargs("load_gap=%d", gap)) ;
            check(ops > 0 && ops <= 16000 && depth >= 0 && depth <= 63 && gap >= 1, "load settings in range");
            asic.drain_every_flit = 1'b1;

            // posted lists of 63 and 64
            for (engine = 0; engine < 4; engine = engine + 1) begin
                load_count[engine] = 0;
                load_next_tag[engine] = 31'd100000;
                load_turn[engine] = engine % 2;
                for (k = 0; k < 63 + engine % 2; k = k + 1) load_receive(engine);
            end
            for (k = 0; k <= LOAD_BINS; k = k + 1) load_bin[k] = 0;
            wait_idle(200, "posted lists for the load");
            #(2000000.0);

            // paced operations, one each flit time in engine order
            flit_ps = 10.0 * asic.unit_interval;
            headers = 0;
            start = $realtime;
            for (k = 0; k < 4 * ops; k = k + 1) begin
                engine = k % 4;
                if (load_turn[engine]) begin
                    position = ($random(seed) & 32'h7fff_ffff) % ((depth < load_count[engine] - 1 ? depth : load_count[engine] - 1) + 1);
                    load_handle[headers] = next_handle[engine];
                    load_position[headers] = position;
                    headers = headers + 1;
                    mark_timed(next_handle[engine]);
                    load_header(engine, position);
                end else begin
                    load_receive(engine);
                end
                load_turn[engine] = !load_turn[engine];
                if (start + (k + 1) * gap * flit_ps > $realtime) #(start + (k + 1) * gap * flit_ps - $realtime);
            end
            paced_end = $realtime;
            backlog = asic.queue_count[0] + asic.queue_count[1] + asic.queue_count[2] + asic.queue_count[3];
            wait_idle(4000, "operations at the rated load");

            // distribution of the hit latencies
            timed = 0;
            misses = 0;
            worst = 0.0;
            worst_late = 0.0;
            worst_window = 0.0;
            worst_deep = 0.0;
            worst_position = -1;
            worst_ahead = 0;
            ahead_sum = 0.0;
            ahead_most = 0;
            sum = 0.0;
            for (k = 0; k < headers; k = k + 1) begin
                index = timed_index(load_handle[k]);
                figure = timed_ns[index];
                if (figure > 0.0) begin
                    timed = timed + 1;
                    sum = sum + figure;
                    ahead_sum = ahead_sum + timed_ahead[index];
                    if (timed_ahead[index] > ahead_most) ahead_most = timed_ahead[index];
                    if (figure > latency_limit) misses = misses + 1;
                    if (figure > worst) begin
                        worst = figure;
                        worst_position = load_position[k];
                        worst_ahead = timed_ahead[index];
                    end
                    if (k >= headers / 2 && figure > worst_late) worst_late = figure;
                    if (load_position[k] < 8 && figure > worst_window) worst_window = figure;
                    if (load_position[k] >= 8 && figure > worst_deep) worst_deep = figure;
                    if (figure / 10.0 >= LOAD_BINS)
                        load_bin[LOAD_BINS] = load_bin[LOAD_BINS] + 1;
                    else
                        load_bin[$rtoi(figure / 10.0)] = load_bin[$rtoi(figure / 10.0)] + 1;
                end
            end

            $display("       %0d operations per engine, one every %0d flit times on the link, hits at positions 0 to %0d",
                     ops, gap, depth);
            $display("       offered %0.2f million operations per second per engine, carried %0.2f (last result %0.1f us after the first operation)",
                     ops / ((paced_end - start) / 1.0e6), ops / ((last_result_time - start) / 1.0e6),
                     (last_result_time - start) / 1.0e6);
            $display("       host queue held %0d operations when the pacing ended", backlog);
            $display("       %0d of %0d headers timed, %0d above %0.0f ns", timed, headers, misses, latency_limit);
            $display("       hit latency mean %0.1f ns, median %0.0f, 90%% %0.0f, 99%% %0.0f, worst %0.1f ns (position %0d, %0d operations of its engine in the FPGA)",
                     sum / (timed > 0 ? timed : 1), load_share(timed, 0.5), load_share(timed, 0.9),
                     load_share(timed, 0.99), worst, worst_position, worst_ahead);
            $display("       worst in the second half %0.1f ns, at positions 0 to 7 %0.1f ns, at 8 to 63 %0.1f ns",
                     worst_late, worst_window, worst_deep);
            $display("       operations of the engine in the FPGA at a header's arrival: mean %0.1f, most %0d",
                     ahead_sum / (timed > 0 ? timed : 1), ahead_most);
            show_load_bins();
            check(timed == headers, "every header at the rated load timed");
            check(worst > 0.0 && worst <= latency_limit, "every posted hit at the rated load within 600 ns");
        end
    endtask

    // ---------------------------------------------------------------- rated load in any engine order
    // 64 receives posted on every engine, then rounds of +load_pairs pairs
    // per engine, a header that hits one of positions 0 to 7 and a receive
    // that posts at the tail. Each round is queued at once, so the link
    // carries one operation every flit time, 15 million a second for each
    // engine on average. The first round sends the engines strictly in turn;
    // in the +load_rounds rounds after it the ASIC model draws the engine of
    // each flit slot at random among those with operations and credit
    // (order drawn from +seed).
    localparam integer AHEAD_MOST = 32;

    real    ahead_worst [0:AHEAD_MOST];
    integer ahead_hits  [0:AHEAD_MOST];
    integer ahead_late  [0:AHEAD_MOST];
    real    burst_worst [0:16];
    integer burst_hits  [0:16];
    integer burst_late  [0:16];

    task load_round(input integer pairs, output integer hits, output integer late,
                    output real worst, output integer worst_ahead, output integer worst_burst);
        integer    engine;
        integer    pair;
        integer    k;
        integer    index;
        integer    ahead;
        real       figure;
        begin
            for (pair = 0; pair < pairs; pair = pair + 1)
                for (engine = 0; engine < 4; engine = engine + 1) begin
                    load_handle[pair * 4 + engine] = next_handle[engine];
                    load_position[pair * 4 + engine] = ($random(seed) & 32'h7fff_ffff) % 8;
                    mark_timed(next_handle[engine]);
                    load_header(engine, load_position[pair * 4 + engine]);
                    load_receive(engine);
                end
            wait_idle(400, "operations of a load round");

            hits = 0;
            late = 0;
            worst = 0.0;
            worst_ahead = 0;
            worst_burst = 0;
            for (k = 0; k < 4 * pairs; k = k + 1) begin
                index = timed_index(load_handle[k]);
                figure = timed_ns[index];
                if (figure > 0.0) begin
                    hits = hits + 1;
                    ahead = (timed_ahead[index] > AHEAD_MOST) ? AHEAD_MOST : timed_ahead[index];
                    ahead_hits[ahead] = ahead_hits[ahead] + 1;
                    if (figure > ahead_worst[ahead]) ahead_worst[ahead] = figure;
                    burst_hits[timed_burst[index]] = burst_hits[timed_burst[index]] + 1;
                    if (figure > burst_worst[timed_burst[index]]) burst_worst[timed_burst[index]] = figure;
                    if (figure > latency_limit) begin
                        late = late + 1;
                        ahead_late[ahead] = ahead_late[ahead] + 1;
                        burst_late[timed_burst[index]] = burst_late[timed_burst[index]] + 1;
                    end
                    if (figure > worst) begin
                        worst = figure;
                        worst_ahead = timed_ahead[index];
                        worst_burst = timed_burst[index];
                    end
                end
            end
        end
    endtask

    task clear_load_tables;
        integer k;
        begin
            for (k = 0; k <= AHEAD_MOST; k = k + 1) begin
                ahead_worst[k] = 0.0;
                ahead_hits[k]  = 0;
                ahead_late[k]  = 0;
            end
            for (k = 0; k <= 16; k = k + 1) begin
                burst_worst[k] = 0.0;
                burst_hits[k]  = 0;
                burst_late[k]  = 0;
            end
        end
    endtask

    task test_latency_load_random;
        integer pairs;
        integer rounds;
        integer round;
        integer engine;
        integer k;
        integer hits;
        integer late;
        integer worst_ahead;
        integer worst_burst;
        integer all_hits;
        integer all_late;
        integer held_ahead;
        integer held_burst;
        real    worst;
        real    turn_worst;
        real    random_worst;
        begin
            pairs = 60;
            if ($value$plusargs("load_pairs=%d", pairs)) ;
            rounds = 20;
            if ($value$plusargs("load_rounds=%d", rounds)) ;
            check(pairs >= 1 && pairs <= 1000 && rounds >= 1 && rounds <= 100, "load settings in range");
            asic.drain_every_flit = 1'b1;
            asic.order_seed = seed;
            clear_load_tables();

            for (engine = 0; engine < 4; engine = engine + 1) begin
                load_count[engine] = 0;
                load_next_tag[engine] = 31'd200000;
                for (k = 0; k < 64; k = k + 1) load_receive(engine);
            end
            wait_idle(200, "posted lists for the load");
            #(2000000.0);

            asic.random_order = 1'b0;
            load_round(pairs, hits, late, turn_worst, worst_ahead, worst_burst);
            $display("       engines in turn: %0d hits, %0d above %0.0f ns, worst %0.2f ns (%0d operations of its engine outstanding, %0d of the 16 operations before it)",
                     hits, late, latency_limit, turn_worst, worst_ahead, worst_burst);
            check(hits == 4 * pairs, "every header of the round in turn timed");
            check(turn_worst > 0.0 && turn_worst <= latency_limit, "engines in turn: every posted hit within 600 ns");
            clear_load_tables();

            asic.random_order = 1'b1;
            all_hits = 0;
            all_late = 0;
            random_worst = 0.0;
            for (round = 1; round <= rounds; round = round + 1) begin
                load_round(pairs, hits, late, worst, worst_ahead, worst_burst);
                $display("       random order, round %0d: %0d hits, %0d above %0.0f ns, worst %0.2f ns (%0d operations of its engine outstanding, %0d of the 16 operations before it)",
                         round, hits, late, latency_limit, worst, worst_ahead, worst_burst);
                check(hits == 4 * pairs, "every header of a random round timed");
                all_hits = all_hits + hits;
                all_late = all_late + late;
                if (worst > random_worst) random_worst = worst;
            end
            asic.random_order = 1'b0;

            // The largest count of outstanding operations up to which every
            // hit met the limit.
            held_ahead = -1;
            for (k = 0; k <= AHEAD_MOST && held_ahead == k - 1; k = k + 1)
                if (ahead_late[k] == 0) held_ahead = k;
            for (k = 0; k <= AHEAD_MOST; k = k + 1)
                if (ahead_hits[k] > 0)
                    $display("       %0d%0s operations of its engine outstanding at the header: %0d hits, %0d above %0.0f ns, worst %0.1f ns",
                             k, (k == AHEAD_MOST) ? " or more" : "", ahead_hits[k], ahead_late[k], latency_limit, ahead_worst[k]);
            held_burst = -1;
            for (k = 0; k <= 16 && held_burst == k - 1; k = k + 1)
                if (burst_late[k] == 0) held_burst = k;
            for (k = 0; k <= 16; k = k + 1)
                if (burst_hits[k] > 0)
                    $display("       %0d of the 16 operations before the header for its engine: %0d hits, %0d above %0.0f ns, worst %0.1f ns",
                             k, burst_hits[k], burst_late[k], latency_limit, burst_worst[k]);
            $display("       every hit within the limit up to %0d of the 16 operations before it for its engine", held_burst);
            $display("       random order over %0d rounds: %0d of %0d hits above %0.0f ns, worst %0.2f ns, every hit within the limit up to %0d outstanding, held figure %0.1f ns",
                     rounds, all_late, all_hits, latency_limit, random_worst, held_ahead, random_held);
            check(random_worst > 0.0 && random_worst <= latency_limit, "random engine order: every posted hit within 600 ns");
            check(random_worst < random_held + 0.05, "random engine order at most the held figure of the listed miss");
        end
    endtask

    // bin edges of the printed distribution, in 10 ns bins
    function integer load_edge(input integer step);
        case (step)
            0:       load_edge = 0;
            1:       load_edge = 40;
            2:       load_edge = 50;
            3:       load_edge = 60;
            4:       load_edge = 70;
            5:       load_edge = 80;
            6:       load_edge = 100;
            7:       load_edge = 150;
            8:       load_edge = 200;
            9:       load_edge = 300;
            10:      load_edge = 500;
            11:      load_edge = 1000;
            12:      load_edge = 2000;
            default: load_edge = LOAD_BINS + 1;
        endcase
    endfunction

    task show_load_bins;
        integer k;
        integer step;
        integer count;
        begin
            for (step = 0; step < 13; step = step + 1) begin
                count = 0;
                for (k = load_edge(step); k < load_edge(step + 1); k = k + 1) count = count + load_bin[k];
                if (step == 12)
                    $display("       from %0d ns: %0d", load_edge(step) * 10, count);
                else
                    $display("       %0d to %0d ns: %0d", load_edge(step) * 10, load_edge(step + 1) * 10, count);
            end
        end
    endtask

    // ---------------------------------------------------------------- error injection
    // Every bit group of every store, a single and a double flip each, one
    // engine after another. The flip lands in the next write to the store,
    // and the operations that follow read that word back in their results.
    localparam STORE_BUCKET = 1;
    localparam STORE_POSTED = 2;
    localparam STORE_HANDLE = 3;
    localparam STORE_QUEUE  = 4;
    localparam STORE_REPLAY = 5;

    localparam [3:0] FLAG_QUEUE_FENCE  = 4'd1;
    localparam [3:0] FLAG_FENCE_BEFORE = 4'd2;

    integer ecc_cases;
    initial ecc_cases = 0;

    task model_suspect(input integer engine, input is_receive, input [19:0] handle);
        case (engine)
            0: engine_check[0].sb.model.mark_suspect(is_receive, handle);
            1: engine_check[1].sb.model.mark_suspect(is_receive, handle);
            2: engine_check[2].sb.model.mark_suspect(is_receive, handle);
            default: engine_check[3].sb.model.mark_suspect(is_receive, handle);
        endcase
    endtask

    task read_ecc_counts(input integer store, input integer engine,
                         output [31:0] corrected, output [31:0] uncorrected);
        begin
            if (store == STORE_REPLAY) begin
                read_reg(REG_LINK_ECC_CORR, corrected);
                read_reg(REG_LINK_STATE, uncorrected);
                uncorrected = {31'd0, uncorrected[3]};
            end else begin
                read_engine(engine, 8, corrected);
                read_engine(engine, 9, uncorrected);
            end
        end
    endtask

    // The read that follows returns only after the write has reached the
    // core, so no operation sent afterwards can overtake the arm.
    task arm_injection(input integer store, input integer engine, input integer group, input two);
        reg [31:0] data;
        begin
            qspi.write32(REG_ENG_BASE + 16'h40 * engine + 16'h28,
                         {17'd0, group[2:0], 3'd0, 1'b1, 3'd0, two, store[3:0]});
            read_engine(engine, 0, data);
        end
    endtask

    // Waits for the link to stop as fatal, with no results owed but the lost one.
    task wait_fatal(input integer limit_us);
        reg [31:0] data;
        real       deadline;
        begin
            deadline = $realtime + limit_us * 1.0e6;
            data = 32'd0;
            while (!data[6] && $realtime < deadline) begin
                #(2000000.0);
                read_reg(REG_HEALTH, data);
            end
            check(data[6], "HEALTH shows the link fatal");
        end
    endtask

    task ecc_case(input integer store, input integer group, input two);
        integer    engine;
        integer    k;
        reg [15:0] comm;
        reg [19:0] handle;
        reg [31:0] corrected_before, uncorrected_before;
        reg [31:0] corrected_after, uncorrected_after;
        reg [31:0] status_word;
        reg [31:0] data;
        begin
            engine = ecc_cases % 4;
            comm   = 16'h0100 + ecc_cases;
            ecc_cases = ecc_cases + 1;

            wait_idle(200, "before an injection");
            read_ecc_counts(store, engine, corrected_before, uncorrected_before);
            qspi.write32(REG_INT_STATUS, 32'h0000_0FFF);
            read_reg(REG_INT_STATUS, status_word);
            check(status_word[11:0] == 12'd0, "INT_STATUS clear before an injection");
            check(irq_n === 1'b1, "irq_n high before an injection");

            // stores filled up to the word that the flip will land in
            case (store)
                STORE_BUCKET: begin
                    send_op(`OP_HEADER, engine, comm, 16'd5, 31'd0, 1'b0);
                    send_op(`OP_HEADER, engine, comm, 16'd5, 31'd1, 1'b0);
                end
                STORE_POSTED:
                    for (k = 0; k < 8; k = k + 1)
                        send_op(`OP_RECEIVE, engine, comm, 16'd7, k, 1'b0);
                default: ;
            endcase
            wait_idle(200, "injection set-up");

            arm_injection(store, engine, group, two);
            case (store)
                // The third header relinks the second, which sits in the bank
                // behind the window. Taking the first refills the window from
                // that word, and the next two receives read the refilled entry
                // and its link.
                STORE_BUCKET: begin
                    send_op(`OP_HEADER, engine, comm, 16'd5, 31'd2, 1'b0);
                    wait_idle(200, "header that relinks a damaged word");
                    send_op(`OP_RECEIVE, engine, comm, 16'd5, 31'd0, 1'b0);
                    if (!two) begin
                        send_op(`OP_RECEIVE, engine, comm, 16'd5, 31'd1, 1'b0);
                        send_op(`OP_RECEIVE, engine, comm, 16'd5, 31'd2, 1'b0);
                    end else begin
                        model_suspect(engine, 1'b0, next_handle[engine] - 20'd3);
                    end
                end

                // the ninth receive goes to the RAM behind the window
                STORE_POSTED: begin
                    handle = next_handle[engine];
                    send_op(`OP_RECEIVE, engine, comm, 16'd7, 31'd8, 1'b0);
                    wait_idle(200, "receive behind the posted window");
                    if (two) begin
                        model_suspect(engine, 1'b1, handle);
                        op_flags[engine] = FLAG_FENCE_BEFORE;
                    end
                    send_op(`OP_HEADER, engine, comm, 16'd7, 31'd8, 1'b0);
                end

                // a double flip is seen only when the drain reads the handle
                STORE_HANDLE: begin
                    handle = next_handle[engine];
                    send_op(`OP_HEADER, engine, comm, 16'd9, 31'd3, 1'b0);
                    wait_idle(200, "header with a damaged handle");
                    if (!two) begin
                        send_op(`OP_RECEIVE, engine, comm, 16'd9, 31'd3, 1'b0);
                    end else begin
                        model_suspect(engine, 1'b0, handle);
                        op_flags[engine] = FLAG_FENCE_BEFORE;
                        send_op(`OP_DRAIN, engine, 16'd0, 16'd0, 31'd0, 1'b0);
                    end
                end

                STORE_QUEUE: begin
                    if (two) op_flags[engine] = FLAG_QUEUE_FENCE;
                    send_op(`OP_HEADER, engine, comm, 16'd3, 31'd4, 1'b0);
                    wait_idle(200, "header with a damaged queue word");
                    if (!two) send_op(`OP_RECEIVE, engine, comm, 16'd3, 31'd4, 1'b0);
                end

                // The ASIC drops the result flit, so the link replays it from
                // the replay buffer.
                default: begin
                    asic.lose_next_result();
                    send_op(`OP_HEADER, engine, comm, 16'd11, 31'd5, 1'b0);
                    if (!two) begin
                        wait_idle(200, "result replayed from the buffer");
                        send_op(`OP_RECEIVE, engine, comm, 16'd11, 31'd5, 1'b0);
                    end
                end
            endcase
            if (store == STORE_REPLAY && two)
                wait_fatal(200);
            else
                wait_idle(200, "after an injection");

            // counters, interrupt and mode at the registers and the pin
            read_ecc_counts(store, engine, corrected_after, uncorrected_after);
            read_reg(REG_INT_STATUS, status_word);
            read_engine(engine, 0, data);
            if (!two) begin
                check(corrected_after - corrected_before >= 1, "a single flip is counted as corrected");
                check(uncorrected_after == uncorrected_before, "a single flip is not counted as uncorrectable");
                check(status_word[11] && status_word[7:0] == 8'd0, "INT_STATUS shows a corrected error only");
                check(data[1:0] == 2'd0, "a single flip leaves the engine matching");
            end else begin
                check(uncorrected_after - uncorrected_before >= 1, "a double flip is counted as uncorrectable");
                check(corrected_after == corrected_before, "a double flip is not counted as corrected");
                check(data[1:0] == 2'd2, "a double flip fences the engine");
                if (store == STORE_REPLAY)
                    check(status_word[9] && status_word[7:4] == 4'hF && !status_word[11],
                          "INT_STATUS shows the link fatal and every engine fenced");
                else
                    check(status_word[4 + engine] && status_word[11:0] == (12'd1 << (4 + engine)),
                          "INT_STATUS shows the engine fenced only");
            end
            check(irq_n === 1'b0, "irq_n low after an injection");
            $display("       store %0d group %0d %0s, engine %0d: corrected +%0d, uncorrectable +%0d, INT_STATUS %h, mode %0d",
                     store, group, two ? "double" : "single", engine, corrected_after - corrected_before,
                     uncorrected_after - uncorrected_before, status_word[11:0], data[1:0]);

            // back to matching mode with empty stores
            if (store == STORE_REPLAY && two) begin
                for (k = 0; k < 4; k = k + 1) begin
                    read_engine(k, 0, data);
                    check(data[1:0] == 2'd2, "a replay buffer double flip fences every engine");
                end
                asic.announce_restart();
                qspi.write32(REG_CONTROL, 32'h0000_0001);
                wait_reset_pulse(2);
                wait_link(200, "after the fatal link's core reset");
            end else begin
                if (store == STORE_BUCKET && two) op_flags[engine] = FLAG_FENCE_BEFORE;
                if (!(store == STORE_HANDLE && two))
                    send_op(`OP_DRAIN, engine, 16'd0, 16'd0, 31'd0, 1'b0);
                if (two) send_op(`OP_REARM, engine, 16'd0, 16'd0, 31'd0, 1'b0);
                wait_idle(200, "drain after an injection");
            end
            read_engine(engine, 0, data);
            check(data[1:0] == 2'd0 && data[28:16] == 13'd0, "the engine matches again with an empty store");
        end
    endtask

    // +ecc_group=<n> runs one group only
    task test_ecc(input integer store, input integer groups);
        integer group;
        integer only;
        integer two;
        begin
            only = -1;
            if ($value$plusargs("ecc_group=%d", only)) ;
            qspi.write32(REG_INT_ENABLE, 32'h0000_0FFF);
            for (group = 0; group < groups; group = group + 1)
                if (only < 0 || group == only)
                    for (two = 0; two < 2; two = two + 1)
                        ecc_case(store, group, two[0]);
            random_ops(40);
            wait_idle(200, "traffic after the injections");
        end
    endtask

    // ---------------------------------------------------------------- drain order behind a damaged handle
    // Source 5 folds to bucket 5 and source 3 to bucket 3.
    localparam [15:0] SOURCE_DAMAGED = 16'd5;
    localparam [15:0] SOURCE_OTHER   = 16'd3;

    integer    drain_cases;
    integer    drain_watch;
    integer    drain_count;
    reg [3:0]  drain_codes   [0:15];
    reg [19:0] drain_handles [0:15];
    initial begin
        drain_cases = 0;
        drain_watch = -1;
        drain_count = 0;
    end

    task model_bad_order(input integer engine, input [19:0] handle);
        case (engine)
            0: engine_check[0].sb.expect_bad_order(handle);
            1: engine_check[1].sb.expect_bad_order(handle);
            2: engine_check[2].sb.expect_bad_order(handle);
            default: engine_check[3].sb.expect_bad_order(handle);
        endcase
    endtask

    // drain results of the watched engine
    task note_drain(input [108:0] payload);
        reg [3:0] code;
        begin
            code = payload[`PL_CODE];
            if (drain_watch >= 0 && payload[`PL_ENGINE] == drain_watch[1:0] && drain_count < 16 &&
                (code == `RES_DRAIN_HDR || code == `RES_DRAIN_HDR_BAD || code == `RES_DRAIN_RCV ||
                 code == `RES_DRAIN_RCV_BAD || code == `RES_DRAIN_DONE)) begin
                drain_codes[drain_count]   = code;
                drain_handles[drain_count] = payload[`PL_PHANDLE];
                drain_count = drain_count + 1;
            end
        end
    endtask

    // Headers p0, d, p2 and p3 of one engine, a double flip in the handle
    // word of d, then DRAIN and REARM.
    task drain_order_case(input integer group, input [15:0] first_source);
        integer    engine;
        integer    k;
        integer    bad_count;
        integer    readable;
        integer    readable_after;
        reg [15:0] comm;
        reg [19:0] damaged;
        reg [19:0] as_read;
        reg [31:0] corrected_before, uncorrected_before;
        reg [31:0] corrected_after, uncorrected_after;
        reg [31:0] data;
        begin
            engine = drain_cases % 4;
            comm   = 16'h0200 + drain_cases;
            drain_cases = drain_cases + 1;

            wait_idle(200, "before a drain order case");
            read_ecc_counts(STORE_HANDLE, engine, corrected_before, uncorrected_before);

            send_op(`OP_HEADER, engine, comm, first_source, 31'd0, 1'b0);
            wait_idle(200, "first header stored");

            arm_injection(STORE_HANDLE, engine, group, 1'b1);
            damaged = next_handle[engine];
            send_op(`OP_HEADER, engine, comm, SOURCE_DAMAGED, 31'd1, 1'b0);
            send_op(`OP_HEADER, engine, comm, SOURCE_DAMAGED, 31'd2, 1'b0);
            send_op(`OP_HEADER, engine, comm, SOURCE_OTHER, 31'd3, 1'b0);
            wait_idle(200, "headers behind the damaged handle");

            // Group 1 flips the live flag and the lowest handle bit, group 2
            // the two lowest handle bits, and d drains with its handle as read.
            case (group)
                1:       as_read = damaged ^ 20'h1;
                2:       as_read = damaged ^ 20'h3;
                default: as_read = damaged;
            endcase
            model_suspect(engine, 1'b0, damaged);
            model_bad_order(engine, as_read);
            op_flags[engine] = FLAG_FENCE_BEFORE;
            drain_watch = engine;
            drain_count = 0;
            send_op(`OP_DRAIN, engine, 16'd0, 16'd0, 31'd0, 1'b0);
            wait_idle(200, "drain with a damaged handle");
            drain_watch = -1;

            // mode, counters and order of the drain
            read_ecc_counts(STORE_HANDLE, engine, corrected_after, uncorrected_after);
            read_engine(engine, 0, data);
            check(data[1:0] == 2'd2, "the damaged handle word fences the engine");
            check(uncorrected_after - uncorrected_before >= 1, "ENG_ECC_UNCORR rises");
            check(corrected_after == corrected_before, "the double flip is not counted as corrected");

            bad_count = 0;
            readable = 0;
            readable_after = 0;
            for (k = 0; k < drain_count; k = k + 1) begin
                if (drain_codes[k] == `RES_DRAIN_HDR_BAD) bad_count = bad_count + 1;
                if (drain_codes[k] == `RES_DRAIN_HDR) begin
                    readable = readable + 1;
                    if (bad_count > 0) readable_after = readable_after + 1;
                end
            end
            check(bad_count == 1, "exactly one DRAIN_HDR_BAD in the drain");
            check(bad_count == 1 && readable == 3 && readable_after == 0,
                  "the DRAIN_HDR_BAD follows the three DRAIN_HDR results");
            check(drain_count == 5 && drain_codes[4] == `RES_DRAIN_DONE, "DRAIN_DONE ends the drain");
            $write("       group %0d, first source %0d, engine %0d: uncorrectable +%0d, mode %0d, drain",
                   group, first_source, engine, uncorrected_after - uncorrected_before, data[1:0]);
            for (k = 0; k < drain_count; k = k + 1) $write(" %0d:%h", drain_codes[k], drain_handles[k]);
            $write("\n");

            send_op(`OP_REARM, engine, 16'd0, 16'd0, 31'd0, 1'b0);
            wait_idle(200, "re-arm after the drain");
            read_engine(engine, 0, data);
            check(data[1:0] == 2'd0 && data[28:16] == 13'd0, "the engine matches again with an empty store");

            // both buckets match again
            send_op(`OP_HEADER, engine, comm, SOURCE_DAMAGED, 31'd4, 1'b0);
            send_op(`OP_RECEIVE, engine, comm, SOURCE_DAMAGED, 31'd4, 1'b0);
            send_op(`OP_RECEIVE, engine, comm, `ANY_SOURCE, 31'd5, 1'b0);
            send_op(`OP_HEADER, engine, comm, SOURCE_OTHER, 31'd5, 1'b0);
            wait_idle(200, "traffic after the re-arm");
        end
    endtask

    task test_drain_handle_order;
        integer group;
        begin
            for (group = 0; group < 3; group = group + 1)
                drain_order_case(group, SOURCE_DAMAGED);
            for (group = 0; group < 3; group = group + 1)
                drain_order_case(group, SOURCE_OTHER);
            random_ops(40);
            wait_idle(200, "traffic after the drains");
        end
    endtask

    // ---------------------------------------------------------------- training moves
    // Moves of link_core out of state 2, counted for the training tests. A
    // netlist keeps no internal names, so there they stay at zero.
    integer ts2_returns;
    integer ts2_restarts;
    integer early_entries;
    integer early_on_data;
    integer longest_run;
    reg [2:0] state_last;
    reg       trace_training;
    integer   asic_state_last;

    initial begin
        trace_training = $test$plusargs("trace_training");
        asic_state_last = 0;
        ts2_returns = 0;
        ts2_restarts = 0;
        early_entries = 0;
        early_on_data = 0;
        longest_run = 0;
        state_last = 3'd0;
    end

`ifndef NETLIST
    always @(posedge dut.core_clk) begin
        if (state_last == 3'd2 && dut.link_state == 3'd1) ts2_returns = ts2_returns + 1;
        if (state_last == 3'd2 && dut.link_state == 3'd0) ts2_restarts = ts2_restarts + 1;
        if (dut.link.early_go) begin
            early_entries = early_entries + 1;
            if (dut.link.rx_data) early_on_data = early_on_data + 1;
        end
        if (dut.link.ts1_run > longest_run) longest_run = dut.link.ts1_run;
        if (trace_training && (dut.link_state != state_last || asic.state != asic_state_last))
            $display("%0t ns: link_core state %0d, aligned %b, ASIC state %0d", $realtime / 1000.0,
                     dut.link_state, dut.link.aligned_seen, asic.state);
        asic_state_last = asic.state;
        state_last = dut.link_state;
    end
`endif

    // ---------------------------------------------------------------- result limit
    // Counterexample link_limit: a limit exactly half the sequence space ahead
    // of the next result reads as behind, so no result may leave until the
    // host brings it back to 511 ahead.
    task test_link_limit;
        reg [31:0] retrains_before;
        reg [31:0] data;
        integer    results_before;
        integer    held;
        integer    engine;
        begin
            random_ops(op_count / 3);
            wait_idle(200, "before the limit is raised");
            read_reg(REG_LINK_RETRAINS, retrains_before);

            asic.result_window = 512;
            #(1000000.0);
            results_before = asic.results_received;
            random_ops(op_count);
            #(40000000.0);
            held = 0;
            for (engine = 0; engine < 4; engine = engine + 1) held = held + model_pending(engine);
            $display("       limit 512 ahead: %0d results received in 40 us, %0d owed by the engines",
                     asic.results_received - results_before, held);
            check(asic.results_received == results_before, "no result leaves while the limit is 512 ahead (L1)");
            check(held > 0, "operations were accepted and their results held back");

            asic.result_window = 511;
            wait_idle(400, "after the limit returns to 511 ahead");
            read_reg(REG_LINK_RETRAINS, data);
            check(data == retrains_before, "the link stays active while results are held");
        end
    endtask

    // ---------------------------------------------------------------- TS2 lost
    // Counterexample link_early. Every TS2 of one side is lost, and that side's
    // partner goes active on it anyway. The side left in TS2 must end training
    // on the first good idle or data flit (L3), well before the 11.6 ms
    // training time-out.
    task test_link_early;
        integer corrupted;
        integer entries;
        integer on_data;
        integer restarts;
        begin
            asic.follow_rules = 1'b1;
            entries  = early_entries;
            on_data  = early_on_data;
            restarts = ts2_restarts;

            // FPGA waits, data first
            random_ops(op_count);
            #(2000000.0);
            asic.corrupt_ts2 = 1000;
            asic.link_drop(3000);
            #(4000000.0);
            wait_link(100, "FPGA in TS2 ends training on a data flit");
            corrupted = asic.ts2_corrupted;
            asic.corrupt_ts2 = 0;
            $display("       %0d TS2 of the ASIC lost, %0d early entries (%0d on data)",
                     corrupted, early_entries - entries, early_on_data - on_data);
            check(corrupted >= 8, "every TS2 of the ASIC was lost");
            check(early_entries - entries == 1 && early_on_data - on_data == 1, "FPGA left TS2 on a data flit (L3)");
            wait_idle(400, "after training ended on a data flit");

            // FPGA waits, idle first
            asic.corrupt_ts2 = 1000;
            asic.link_drop(3000);
            #(4000000.0);
            wait_link(100, "FPGA in TS2 ends training on an idle flit");
            asic.corrupt_ts2 = 0;
            check(early_entries - entries == 2 && early_on_data - on_data == 1, "FPGA left TS2 on an idle flit (L3)");

            // ASIC waits, as in the model
            random_ops(op_count / 2);
            #(2000000.0);
            asic.lose_ts2 = 1000;
            asic.link_drop(3000);
            #(4000000.0);
            wait_link(100, "ASIC in TS2 ends training on the FPGA's flits");
            $display("       %0d TS2 of the FPGA lost, ASIC early entries %0d", asic.ts2_lost, asic.l3_entries);
            asic.lose_ts2 = 0;
            check(asic.ts2_lost >= 8 && asic.l3_entries == 1, "ASIC left TS2 on the FPGA's first idle or data flit");
            check(ts2_restarts == restarts, "no training restarted by its time-out");
            $display("       longest TS1 run in state 2: %0d flits", longest_run);
            wait_idle(400, "after the TS2 losses");
        end
    endtask

    // ---------------------------------------------------------------- TS1 never sent
    // Counterexample link_ts1. One side moves to TS2 before its partner has
    // heard any TS1 from it, and the partner waits in TS1. The side in TS2
    // must return to TS1 (L2).
    task test_link_ts1;
        integer returns;
        integer restarts;
        begin
            asic.follow_rules = 1'b1;
            returns  = ts2_returns;
            restarts = ts2_restarts;

            // ASIC moves on after two TS1, as in the model
            random_ops(op_count);
            #(2000000.0);
            asic.ts1_first = 0;
            asic.link_drop(3000);
            #(4000000.0);
            wait_link(150, "ASIC returns to TS1 for the FPGA");
            asic.ts1_first = asic.TS1_MINIMUM;
            $display("       ASIC returns to TS1: %0d", asic.l2_returns);
            check(asic.l2_returns >= 1, "ASIC in TS2 returned to TS1 on the FPGA's TS1");
            wait_idle(400, "after the ASIC's return to TS1");

            // FPGA moves on while every TS1 toward the ASIC is lost. The
            // FPGA's first TS2 are lost too, or the ASIC would leave TS1 on
            // the first of them by the TS1 row.
            random_ops(op_count);
            #(2000000.0);
            asic.lose_ts1 = 1'b1;
            asic.lose_ts2 = 200;
            asic.retrain();
            #(4000000.0);
            wait_link(150, "FPGA returns to TS1 for the ASIC");
            asic.lose_ts2 = 0;
            $display("       %0d TS1 and %0d TS2 of the FPGA lost, FPGA returns to TS1: %0d",
                     asic.ts1_lost, asic.ts2_lost, ts2_returns - returns);
            check(asic.ts1_lost > 0, "TS1 toward the ASIC were lost");
            check(ts2_returns > returns, "FPGA in TS2 returned to TS1 on the ASIC's TS1 (L2)");
            check(ts2_restarts == restarts, "no training restarted by its time-out");
            wait_idle(400, "after the FPGA's return to TS1");
        end
    endtask

    // ---------------------------------------------------------------- TS2 of the ASIC lost
    // Every TS1 toward the ASIC and every TS2 of the ASIC are lost. The ASIC
    // in TS1 then hears only the FPGA's TS2 and the FPGA in state 2 hears no
    // TS2, so only the TS2 entry of the TS1 row moves the ASIC on. An ASIC
    // that discards that TS2 (+discard_ts2_in_ts1) stays in TS1 while the
    // losses last, and the FPGA returns to TS1 after every 64 TS1.
    task test_link_ts2;
        integer entries;
        integer returns;
        integer restarts;
        integer moves;
        integer corrupted;
        integer round;
        begin
            asic.follow_rules = 1'b1;
            entries  = early_entries;
            returns  = ts2_returns;
            restarts = ts2_restarts;

            // with operations queued, then with none
            for (round = 0; round < 2; round = round + 1) begin
                moves     = asic.ts2_entries;
                corrupted = asic.ts2_corrupted;
                if (round == 0) random_ops(op_count);
                #(2000000.0);
                asic.lose_every_ts1 = 1'b1;
                asic.corrupt_ts2 = 1000;
                asic.retrain();
                #(4000000.0);
                wait_link(100, "ASIC leaves TS1 on the FPGA's TS2");
                asic.lose_every_ts1 = 1'b0;
                asic.corrupt_ts2 = 0;
                $display("       %0d TS1 toward the ASIC and %0d TS2 of the ASIC lost, FPGA returns to TS1: %0d",
                         asic.ts1_lost, asic.ts2_corrupted - corrupted, ts2_returns - returns);
                check(asic.ts2_corrupted - corrupted >= 8, "every TS2 of the ASIC was lost");
                check(asic.ts2_entries - moves == 1, "ASIC left TS1 on a good TS2 after its TS1 quota");
                check(early_entries - entries == round + 1, "FPGA left state 2 on the ASIC's first idle or data flit (L3)");
                wait_idle(400, "after the TS2 losses");
            end
            check(asic.ts1_lost > 0, "TS1 toward the ASIC were lost");
            check(ts2_returns == returns, "FPGA never returned to TS1");
            check(ts2_restarts == restarts, "no training restarted by its time-out");
        end
    endtask

    // ---------------------------------------------------------------- retraining with skew
    // Each engine holds headers and receives that nothing else matches. The
    // link then retrains in mid-traffic after a stopped forwarded clock and
    // after an ASIC reset, each time with new whole-bit lane skews. The lists
    // must come through both, and the stored entries are matched at the end.
    // After the reset, retrain_skew keeps five lanes within 300 ps of the
    // frame lane, and retrain_bits moves them one bit late.
    localparam [15:0] FIRST_LEAD  = 16'h5555;
    localparam [15:0] FIRST_LAG   = 16'hAAAA;
    localparam [15:0] SECOND_LEAD = 16'h07E0;
    localparam [15:0] SECOND_LAG  = 16'h001F;
    localparam [15:0] WHOLE_LAG   = 16'hF81F;
    localparam integer KEPT       = 24;

    task check_lane_summary(input [15:0] lead, input [15:0] lag, input [8*40:1] what);
        reg [31:0] data;
        integer    lane;
        integer    leading;
        integer    lagging;
        begin
            leading = 0;
            lagging = 0;
            for (lane = 0; lane < 16; lane = lane + 1) begin
                leading = leading + lead[lane];
                lagging = lagging + lag[lane];
            end
            read_reg(REG_LINK_STATE, data);
            $display("       LINK_STATE %h: %0d lanes lead, %0d lag (skew set %0d and %0d)",
                     data, data[15:12], data[11:8], leading, lagging);
            check(data[15:12] == leading && data[11:8] == lagging, {"lane offsets measured: ", what});
        end
    endtask

    task check_lists(input [8*40:1] what);
        reg [31:0] unexpected;
        reg [31:0] posted;
        integer    engine;
        integer    model_headers;
        integer    model_receives;
        begin
            for (engine = 0; engine < 4; engine = engine + 1) begin
                read_engine(engine, 0, unexpected);
                read_engine(engine, 1, posted);
                case (engine)
                    0: begin model_headers = engine_check[0].sb.model.hdr_n; model_receives = engine_check[0].sb.model.rcv_n; end
                    1: begin model_headers = engine_check[1].sb.model.hdr_n; model_receives = engine_check[1].sb.model.rcv_n; end
                    2: begin model_headers = engine_check[2].sb.model.hdr_n; model_receives = engine_check[2].sb.model.rcv_n; end
                    default: begin model_headers = engine_check[3].sb.model.hdr_n; model_receives = engine_check[3].sb.model.rcv_n; end
                endcase
                check(unexpected[28:16] == model_headers && posted[10:0] == model_receives,
                      {"lists equal the model: ", what});
                if (unexpected[28:16] != model_headers || posted[10:0] != model_receives)
                    $display("       engine %0d: %0d headers and %0d receives, model %0d and %0d", engine,
                             unexpected[28:16], posted[10:0], model_headers, model_receives);
            end
        end
    endtask

    task test_retrain_skew(input [15:0] second_lead, input [15:0] second_lag);
        integer engine;
        integer k;
        begin
            asic.follow_rules = 1'b1;

            // lists that only the final matches touch
            for (engine = 0; engine < 4; engine = engine + 1)
                for (k = 0; k < KEPT; k = k + 1) begin
                    send_op(`OP_HEADER,  engine, 16'd7, k % 12, 31'd500 + k, 1'b0);
                    send_op(`OP_RECEIVE, engine, 16'd8, (k % 3 == 0) ? `ANY_SOURCE : k % 12, 31'd600 + k, 1'b0);
                end
            wait_idle(200, "lists filled");
            check_lists("before retraining");

            // stopped forwarded clock
            random_ops(op_count);
            #(2000000.0);
            asic.drop_lead = FIRST_LEAD;
            asic.drop_lag = FIRST_LAG;
            asic.skew_after_drop = 1;
            asic.link_drop(5000);
            #(6000000.0);
            wait_link(150, "after a stopped clock with new skew");
            check_lane_summary(FIRST_LEAD, FIRST_LAG, "after the stopped clock");

            // ASIC reset
            random_ops(op_count);
            #(2000000.0);
            fork
                asic.asic_reset(2000);
                begin
                    #(500000.0);
                    asic.set_skew(second_lead, second_lag);
                end
            join
            wait_link(150, "after an ASIC reset with new skew");
            check_lane_summary(second_lead, second_lag, "after the ASIC reset");
            wait_idle(400, "traffic through both retrains");
            check_lists("after both retrains");

            // match what was kept
            for (engine = 0; engine < 4; engine = engine + 1)
                for (k = 0; k < KEPT; k = k + 1) begin
                    send_op(`OP_RECEIVE, engine, 16'd7, k % 12, 31'd500 + k, 1'b0);
                    send_op(`OP_HEADER,  engine, 16'd8, k % 12, 31'd600 + k, 1'b0);
                end
            wait_idle(200, "kept entries matched");
            check_lists("after the kept entries are matched");
        end
    endtask

    // ---------------------------------------------------------------- lost PLL_CORE lock
    // The PLL model stops core_clk and reg_clk and drops LOCK at once. The
    // lock monitor takes the lock as lost three osc_clk cycles later and
    // resets both domains, so the register pins have three oscillator
    // periods plus 1 ns for their tolerance.
    localparam real LOCK_LOSS_REACH_PS = 121000.0;
    localparam real LOCK_LOSS_PS       = 3000000.0;

    // Once the core has been in reset for 100 ns (six flit times) the
    // transmit FIFO is held, and the flits behind it have left the gearbox.
    localparam real FILLER_SETTLE_PS   = 100000.0;

    reg     flit_watch;
    reg     held_seen;
    reg     after_hold_seen;
    reg     after_hold_ts1;
    integer watch_fillers;
    integer watch_training;
    integer watch_good;
    integer watch_malformed;
    integer watch_held_other;
    integer watch_torn_before;
    integer tx_releases_before;
    real    core_reset_rise;
    real    core_reset_fall;
    real    reg_reset_fall;

    initial begin
        flit_watch = 1'b0;
        held_seen = 1'b0;
        after_hold_seen = 1'b0;
        after_hold_ts1 = 1'b0;
        watch_fillers = 0;
        watch_training = 0;
        watch_good = 0;
        watch_malformed = 0;
        watch_held_other = 0;
        watch_torn_before = 0;
        tx_releases_before = 0;
        core_reset_rise = 0.0;
        core_reset_fall = 0.0;
        reg_reset_fall = 0.0;
    end

`ifndef NETLIST
    always @(posedge dut.core_rst) core_reset_rise = $realtime;
    always @(negedge dut.core_rst) core_reset_fall = $realtime;
    always @(negedge dut.reg_rst)  reg_reset_fall = $realtime;
`endif

    function [159:0] filler_flit(input integer dummy);
        filler_flit = {144'd0, ~asic.crc16(144'd0)};
    endfunction

    // Flits at the transmit pins as the ASIC model frames them. Besides the
    // fillers only TS1 and flits with a good CRC may arrive, and once the
    // core has been held long enough only fillers until it leaves reset.
    // The first other flit after that must be TS1.
    always @(asic.flits_received) if (flit_watch) begin : sort_flit
        reg [159:0] flit;
        reg         held;
        flit = asic.rx_flit;
        held = (dut_core_rst(0) === 1'b1) && ($realtime - core_reset_rise >= FILLER_SETTLE_PS);
        if (held) held_seen = 1'b1;
        if (flit == filler_flit(0)) begin
            watch_fillers = watch_fillers + 1;
        end else begin
            if (flit[159:144] == 16'hFFFF && flit[143:0] == 144'd0) begin
                watch_training = watch_training + 1;
            end else if (asic.crc16(flit[159:16]) == flit[15:0] && flit[159:158] != 2'd2) begin
                watch_good = watch_good + 1;
            end else begin
                watch_malformed = watch_malformed + 1;
                if (watch_malformed <= 4)
                    $display("       %0.1f ns after LOCK fell: malformed flit %h at the transmit pins",
                             ($realtime - board_reset_fall) / 1000.0, flit);
            end
            if (held) begin
                watch_held_other = watch_held_other + 1;
                if (watch_held_other <= 4)
                    $display("       %0.1f ns after LOCK fell: flit %h while the core is held in reset",
                             ($realtime - board_reset_fall) / 1000.0, flit);
            end else if (held_seen && !after_hold_seen) begin
                after_hold_seen = 1'b1;
                after_hold_ts1  = (flit[159:144] == 16'hFFFF && flit[143:0] == 144'd0);
            end
        end
    end

    // Drops the lock 1 ns after a rising edge of osc_clk, the latest phase
    // for the lock monitor, and watches the register pins until the
    // register domain leaves reset. That domain leaves reset after the core
    // domain, so the caller's next QSPI frame, whose CS_N falls within 1 ns
    // of the release, is the first access after both resets.
    task lose_core_lock;
        real deadline;
        begin
            pin_watch_faults = 0;
            watch_fillers = 0;
            watch_training = 0;
            watch_good = 0;
            watch_malformed = 0;
            watch_held_other = 0;
            watch_torn_before = asic.torn_flits;
            tx_releases_before = release_count[1];
            held_seen = 1'b0;
            after_hold_seen = 1'b0;
            after_hold_ts1 = 1'b0;
            flit_watch = 1'b1;
            @(posedge osc_clk);
            #(1000.0);
            board_reset_fall = $realtime;
            pin_watch_cause = "lost PLL_CORE lock";
`ifndef NETLIST
            fork
                dut.clocks.pll_core.disturb(LOCK_LOSS_PS);
            join_none
`endif
            #(LOCK_LOSS_REACH_PS - ($realtime - board_reset_fall));
            check(dut_core_rst(0) === 1'b1 && dut_reg_rst(0) === 1'b1,
                  "the lost lock resets the core and register domains");
            check(irq_n === 1'b1, "irq_n high three osc_clk cycles after LOCK falls");
            check(status === 4'd0, "status 0 three osc_clk cycles after LOCK falls");
            check(qspi_released, "qspi_io released three osc_clk cycles after LOCK falls");
            pin_watch = 1'b1;
            #(2000000.0 - ($realtime - board_reset_fall));
            check(pins_at_reset(0), "irq_n high, status 0 and qspi_io released 2 us after LOCK falls");
            deadline = $realtime + 20.0e6;
            while (dut_reg_rst(0) !== 1'b0 && $realtime < deadline) #(1000.0);
            pin_watch = 1'b0;
            check(dut_reg_rst(0) === 1'b0, "the register domain leaves reset after the lock returns");
            check(dut_tx_rst(0) === 1'b0 && release_count[1] == tx_releases_before, "the transmit domain stays out of reset");
            check(pin_watch_faults == 0, "irq_n, status and qspi_io held at reset until the register domain leaves it");
            $display("       core domain out of reset %0.1f ns, register domain %0.1f ns after LOCK fell, %0d pin faults",
                     (core_reset_fall - board_reset_fall) / 1000.0, (reg_reset_fall - board_reset_fall) / 1000.0,
                     pin_watch_faults);
        end
    endtask

    task check_loss_flits;
        begin
            flit_watch = 1'b0;
            $display("       transmit pins through the lost lock: %0d fillers, %0d TS1, %0d others with a good CRC, %0d malformed, %0d torn",
                     watch_fillers, watch_training, watch_good, watch_malformed, asic.torn_flits - watch_torn_before);
            check(watch_malformed == 0, "no malformed flit at the transmit pins through the lost lock");
            check(asic.torn_flits == watch_torn_before, "no torn flit at the transmit pins through the lost lock");
            check(held_seen && watch_held_other == 0, "only fillers while the core is held in reset");
            check(after_hold_ts1, "TS1 follows the fillers after the core reset");
        end
    endtask

    // Engine counters count from the restart of the sequence spaces.
    task check_counters_since_restart;
        reg [31:0] data;
        integer    engine;
        begin
            for (engine = 0; engine < 4; engine = engine + 1) begin
                read_engine(engine, 2, data);
                check(data == ops_to_engine[engine] - ops_before_restart[engine],
                      "ENG_OPS counts the operations sent since the lost lock");
                if (data != ops_to_engine[engine] - ops_before_restart[engine])
                    $display("       engine %0d ENG_OPS %0d sent since the restart %0d", engine, data,
                             ops_to_engine[engine] - ops_before_restart[engine]);
            end
        end
    endtask

    // Lost lock in mid-traffic, with entries in every list that the core
    // reset must empty and INT_STATUS[8] of the start-up enabled, so that
    // irq_n and status are away from their reset values when LOCK falls.
    task test_pll_core_loss;
        reg [31:0] data;
        reg        busy;
        real       frame_fall;
        integer    engine;
        integer    k;
        begin
            for (engine = 0; engine < 4; engine = engine + 1)
                for (k = 0; k < KEPT; k = k + 1) begin
                    send_op(`OP_HEADER,  engine, 16'd7, k % 12, 31'd500 + k, 1'b0);
                    send_op(`OP_RECEIVE, engine, 16'd8, (k % 3 == 0) ? `ANY_SOURCE : k % 12, 31'd600 + k, 1'b0);
                end
            wait_idle(200, "lists filled");
            check_lists("before the lost lock");
            qspi.write32(REG_SCRATCH, 32'h1234_5678);
            qspi.write32(REG_INT_ENABLE, 32'h0000_0100);
            check(irq_n === 1'b0 && status === 4'hF, "irq_n low and status 0xF before the lost lock");

            random_ops(op_count);
            #(2000000.0);
            asic.announce_restart();
            lose_core_lock();

            // first access after both resets
            frame_fall = $realtime;
            read_core_or_busy(REG_ENG_BASE + 16'h08, data, busy);
            $display("       core read with CS_N low %0.1f ns after the register release, requested %0.1f ns after it: %0s",
                     (frame_fall - reg_reset_fall) / 1000.0, (data_request - reg_reset_fall) / 1000.0,
                     busy ? "busy" : "served");
            check(frame_fall - reg_reset_fall <= 1000.0, "the first frame's CS_N falls within 1 ns of the register release");
            check(!busy, "a core read begun in the first reg_clk cycle after the register reset is served");
            check(data == 32'd0, "ENG_OPS reads zero after the lost lock");
            qspi.read_check(REG_SCRATCH, 32'h0000_0000, 32'hFFFF_FFFF);
            qspi.read_check(REG_INT_ENABLE, 32'h0000_0000, 32'hFFFF_FFFF);

            wait_link(200, "after the lost PLL_CORE lock");
            check_loss_flits();
            qspi.read32(REG_INT_STATUS, data);
            check(data[8] && !data[10], "INT_STATUS records the retrain and no core reset done");
            check(irq_n === 1'b1 && status === 4'h7, "irq_n high and status 0x7 after the lost lock");
            wait_idle(400, "traffic through the lost lock");
            check_lists("after the lost lock");
            check_counters_since_restart();

            // The kept keys now find empty lists and are stored.
            for (engine = 0; engine < 4; engine = engine + 1)
                for (k = 0; k < KEPT; k = k + 1) begin
                    send_op(`OP_RECEIVE, engine, 16'd7, k % 12, 31'd500 + k, 1'b0);
                    send_op(`OP_HEADER,  engine, 16'd8, k % 12, 31'd600 + k, 1'b0);
                end
            wait_idle(200, "keys of the lost entries sent again");
            check_lists("after the keys of the lost entries");
        end
    endtask

    // Lost lock in the data phase of a read, with the FPGA driving qspi_io.
    // The master stops the clock and keeps CS_N low through the reset, and
    // the rest of the cut frame must find the pins released.
    task test_pll_core_loss_qspi;
        reg [3:0] nibble;
        integer   k;
        begin
            random_ops(op_count);
            #(2000000.0);
            qspi.frame_start();
            qspi.send_header(8'h0B, REG_ID);
            for (k = 0; k < 6; k = k + 1) qspi.clock_in(nibble);
            qspi.sampling = 1'b1;
            for (k = 7; k >= 5; k = k - 1) begin
                qspi.clock_in(nibble);
                check(nibble == ID_VALUE[4 * k +: 4], "read nibble before the lost lock");
            end
            #(10000.0);
            check(qspi_driven, "the FPGA drives qspi_io in the data phase");

            asic.announce_restart();
            lose_core_lock();

            qspi.sampling = 1'b0;
            for (k = 4; k >= 0; k = k - 1) begin
                qspi.clock_in(nibble);
                check(qspi_released, "qspi_io stays released for the rest of the cut frame");
            end
            #(40000.0);
            check(qspi_released, "qspi_io stays released for the rest of the cut frame");
            qspi.frame_end();
            qspi.read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);

            wait_link(200, "after the lost PLL_CORE lock");
            check_loss_flits();
            wait_idle(400, "traffic through the lost lock");
            check_counters_since_restart();
        end
    endtask

    // ---------------------------------------------------------------- four-state run
    // One reset of each domain with a little traffic around it, for Icarus.
    task test_fourstate;
        reg [31:0] data;
        begin
            random_ops(40);
            wait_idle(200, "four-state traffic");

            asic.announce_restart();
            qspi.write32(REG_CONTROL, 32'h0000_0001);
            wait_reset_pulse(2);
            wait_link(200, "after a core reset");

            qspi.write32(REG_CONTROL, 32'h0000_0002);
            wait_reset_pulse(0);
            wait_link(200, "after an rx reset");

            qspi.frame_start();
            qspi.send_command(8'h99);
            qspi.frame_end();
            wait_reset_pulse(3);
            @(posedge dut_reg_clk);
            qspi.read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);

`ifndef NETLIST
            dut.clocks.pll_tx.disturb(1000000.0);
`endif
            wait_reset_pulse(1);
            wait_link(200, "after a tx reset");

            random_ops(40);
            wait_idle(200, "four-state traffic after the resets");
            read_reg(REG_HEALTH, data);
            check(^data !== 1'bx, "HEALTH reads known");
        end
    endtask

    // ---------------------------------------------------------------- run
    initial begin : run
        integer engine;
        board_reset_n = 1'b0;
        #(1.0);
        $display("test %0s, FPGA oscillator %0d ppm, ASIC %0d ppm, seed %0d", test_name, fpga_ppm, asic.ppm, seed);
        if (test_name == "board_reset_irq") power_on();
        else bring_up();

        if (test_name == "smoke")                     test_smoke();
        else if (test_name == "registers")            test_registers();
        else if (test_name == "link_errors")          test_link_errors();
        else if (test_name == "asic_reset")           test_asic_reset();
        else if (test_name == "reset_rx")             test_reset_rx();
        else if (test_name == "reset_tx")             test_reset_tx();
        else if (test_name == "reset_core")           test_reset_core();
        else if (test_name == "reset_reg")            test_reset_reg();
        else if (test_name == "board_reset_irq")      test_board_reset_irq();
        else if (test_name == "board_reset_qspi")     test_board_reset_qspi();
        else if (test_name == "pll_core_loss")        test_pll_core_loss();
        else if (test_name == "pll_core_loss_qspi")   test_pll_core_loss_qspi();
        else if (test_name == "directed")             test_directed();
        else if (test_name == "latency")              test_latency();
        else if (test_name == "latency_pair")         test_latency_pair();
        else if (test_name == "latency_triple")       test_latency_triple();
        else if (test_name == "latency_walk_cells")   test_latency_walk_cells();
        else if (test_name == "latency_load")         test_latency_load(63);
        else if (test_name == "latency_load_window")  test_latency_load(7);
        else if (test_name == "latency_walk_waiting") test_latency_walk_waiting();
        else if (test_name == "latency_load_random")  test_latency_load_random();
        else if (test_name == "fourstate")            test_fourstate();
        else if (test_name == "ecc_bucket")           test_ecc(STORE_BUCKET, 6);
        else if (test_name == "ecc_posted")           test_ecc(STORE_POSTED, 6);
        else if (test_name == "ecc_handle")           test_ecc(STORE_HANDLE, 3);
        else if (test_name == "ecc_queue")            test_ecc(STORE_QUEUE, 7);
        else if (test_name == "ecc_replay")           test_ecc(STORE_REPLAY, 8);
        else if (test_name == "drain_handle_order")   test_drain_handle_order();
        else if (test_name == "link_limit")           test_link_limit();
        else if (test_name == "link_early")           test_link_early();
        else if (test_name == "link_ts1")             test_link_ts1();
        else if (test_name == "link_ts2")             test_link_ts2();
        else if (test_name == "retrain_skew")         test_retrain_skew(SECOND_LEAD, SECOND_LAG);
        else if (test_name == "retrain_bits")         test_retrain_skew(SECOND_LEAD, WHOLE_LAG);
        else check(1'b0, "known test name");

        finish_run();
    end

    task finish_run;
        integer engine;
        begin
            #(1000000.0);
            for (engine = 0; engine < 4; engine = engine + 1) begin
                case (engine)
                    0: engine_check[0].sb.final_check;
                    1: engine_check[1].sb.final_check;
                    2: engine_check[2].sb.final_check;
                    default: engine_check[3].sb.final_check;
                endcase
                check(model_errors(engine) == 0, "scoreboard clean");
            end
            check(asic.errors == 0, "ASIC model saw no protocol error");
            check(qspi.errors == 0, "QSPI master saw no error");
            check(prim_errors == 0, "no primitive timing violation");
            check(unknown_samples == 0, "no X or Z on a control output after reset");
`ifndef NETLIST
            $display("four-state check: %0d samples known, %0d unknown; releases rx %0d, tx %0d, core %0d, reg %0d",
                     known_samples, unknown_samples, release_count[0], release_count[1], release_count[2],
                     release_count[3]);
            if (test_name == "fourstate")
                check(release_count[0] >= 2 && release_count[1] >= 2 && release_count[2] >= 2 && release_count[3] >= 2,
                      "every domain released at power-up and once more after its own reset");
`endif
            $display("ops %0d, results %0d, ASIC: %0d retrains, %0d rewinds, %0d CRC errors seen, %0d torn flits, %0d NAK flits",
                     asic.ops_sent, asic.results_received, asic.retrains, asic.rewinds, asic.crc_errors_seen,
                     asic.torn_flits, asic.naks_sent);
            $display("%0d passed, %0d failed", passed, failed);
            $finish;
        end
    endtask

    // ---------------------------------------------------------------- watchdog
    initial begin : watchdog
        integer limit_us;
        limit_us = 5000;
        if ($value$plusargs("limit_us=%d", limit_us)) ;
        #(limit_us * 1.0e6);
        $display("FAIL: simulation time limit of %0d us reached", limit_us);
        failed = failed + 1;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
