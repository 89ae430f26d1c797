// ============================================================================
// tb_link_core.v : link_core against a flit-level far-side model
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_link_core;

    // ---------------------------------------------------------------- settings
    localparam integer OPS_TOTAL    = 30000;
    localparam integer LINE_DELAY   = 12;
    localparam integer WATCHDOG     = 200000;
    localparam [159:0] TS1_FLIT     = {16'hFFFF, 144'd0};

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    integer cycle = 0;
    integer errors = 0;

    // ---------------------------------------------------------------- reference CRC
    function [15:0] crc_ref;
        input [143:0] body;
        integer i;
        reg [15:0] c;
        begin
            c = 16'hFFFF;
            for (i = 143; i >= 0; i = i - 1)
                c = {c[14:0], 1'b0} ^ ((c[15] ^ body[i]) ? 16'h1021 : 16'h0000);
            crc_ref = c;
        end
    endfunction

    function [159:0] seal;
        input [143:0] body;
        begin
            seal = {body, crc_ref(body)};
        end
    endfunction

    // ---------------------------------------------------------------- operation and result contents
    function [108:0] op_payload;
        input [1:0]  engine;
        input [31:0] number;
        reg   [31:0] mix;
        begin
            mix = number * 32'd2654435761 ^ {30'd0, engine};
            op_payload = {((number[3:0] * 4'd7) + {2'd0, engine}), engine,
                          mix[31:16], number[15:0] ^ 16'h3C3C, number[30:0],
                          number[0], mix[19:0], 19'd0};
        end
    endfunction

    function [106:0] result_word;
        input [1:0]  engine;
        input [31:0] number;
        reg   [31:0] mix;
        begin
            mix = number * 32'd40503 + {30'd0, engine};
            result_word = {number[3:0] % 4'd15, mix[15:0], number[15:0] ^ 16'h5A5A,
                           number[30:0], mix[19:0], number[19:0] ^ {18'd0, engine}};
        end
    endfunction

    // ---------------------------------------------------------------- DUT
    reg          rx_flit_valid = 1'b0;
    wire         rx_flit_ready;
    reg  [159:0] rx_flit_data  = 160'd0;
    reg          rx_fifo_busy  = 1'b1;
    wire         tx_flit_valid;
    wire         tx_flit_ready;
    wire [159:0] tx_flit_data;
    wire [4:0]   tx_fifo_level;
    wire         rx_reset_request;
    reg          rx_aligned    = 1'b0;
    reg          rx_activity   = 1'b0;
    reg          asic_reset    = 1'b0;
    reg          retrain_request = 1'b0;
    wire [3:0]   op_valid;
    wire [3:0]   op_ready;
    wire [351:0] op_data;
    reg  [3:0]   op_retired = 4'd0;
    wire [3:0]   res_valid;
    wire [3:0]   res_ready;
    wire [427:0] res_data;
    wire [2:0]   link_state;
    wire [7:0]   lane_summary;
    wire [9:0]   next_op_seq;
    wire         rx_alive, link_active, link_fatal, retrained;
    wire [31:0]  crc_error_count, nak_count, replay_count, retrain_count, credit_violation_count;

    link_core #(.TRAIN_TIMEOUT(20000)) dut (
        .clk (clk), .rst (rst),
        .rx_flit_valid (rx_flit_valid), .rx_flit_ready (rx_flit_ready),
        .rx_flit_data (rx_flit_data), .rx_fifo_busy (rx_fifo_busy),
        .tx_flit_valid (tx_flit_valid), .tx_flit_ready (tx_flit_ready),
        .tx_flit_data (tx_flit_data), .tx_fifo_level (tx_fifo_level), .tx_fifo_busy (1'b0),
        .rx_reset_request (rx_reset_request), .rx_aligned (rx_aligned),
        .rx_lane_summary (8'h0F), .rx_activity (rx_activity),
        .asic_reset (asic_reset), .retrain_request (retrain_request),
        .op_valid (op_valid), .op_ready (op_ready), .op_data (op_data), .op_retired (op_retired),
        .res_valid (res_valid), .res_ready (res_ready), .res_data (res_data),
        .link_state (link_state), .lane_summary (lane_summary), .next_op_seq (next_op_seq),
        .rx_alive (rx_alive), .link_active (link_active), .link_fatal (link_fatal),
        .retrained (retrained),
        .crc_error_count (crc_error_count), .nak_count (nak_count), .replay_count (replay_count),
        .retrain_count (retrain_count), .credit_violation_count (credit_violation_count),
        .inject_arm (1'b0), .inject_double (1'b0), .inject_group (3'd0),
        .ecc_corrected (), .ecc_uncorrected ()
    );

    // ---------------------------------------------------------------- test knobs
    integer corrupt_rx = 0;     // per mille, far side to link_core
    integer corrupt_tx = 0;     // per mille, link_core to far side
    integer drop_rx    = 0;
    integer drop_tx    = 0;
    integer engine_rate [0:3];  // percent chance per cycle of retiring an operation
    integer result_window = 200;
    integer rogue_engine  = -1; // engine whose credits the far side ignores
    reg     rx_clock_stopped = 1'b0;
    reg     far_silent       = 1'b0;
    reg     far_force_ts1    = 1'b0;
    reg     generate_ops     = 1'b1;
    reg     count_underruns  = 1'b0;
    reg     expect_fatal     = 1'b0;
    integer ops_limit        = OPS_TOTAL;

    // ---------------------------------------------------------------- engine stubs
    integer queue_count  [0:3];
    integer op_expected  [0:3];
    integer result_made  [0:3];
    integer result_head  [0:3];
    integer result_count [0:3];
    integer max_queue    [0:3];
    genvar  g;

    // Outputs seen by link_core change only through nonblocking assignments.
    reg [3:0]   op_ready_q  = 4'd0;
    reg [3:0]   res_valid_q = 4'd0;
    reg [427:0] res_data_q  = 428'd0;

    assign op_ready  = op_ready_q;
    assign res_valid = res_valid_q;
    assign res_data  = res_data_q;

    integer k;
    reg [108:0] expected_op;
    reg [87:0]  expected_word;

    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            op_retired[k] <= 1'b0;
            if (rst) begin
                queue_count[k]  = 0;
                op_expected[k]  = 0;
                result_made[k]  = 0;
                result_head[k]  = 0;
                result_count[k] = 0;
                max_queue[k]    = 0;
            end else begin
                if (res_valid[k] && res_ready[k]) begin
                    result_head[k]  = result_head[k] + 1;
                    result_count[k] = result_count[k] - 1;
                end
                if (op_valid[k]) begin
                    if (!op_ready[k]) begin
                        $display("ERROR %0d: operation offered to full engine %0d", cycle, k);
                        errors = errors + 1;
                    end
                    expected_op   = op_payload(k, op_expected[k]);
                    expected_word = {expected_op[108:105], expected_op[102:19]};
                    if (op_data[88 * k +: 88] !== expected_word) begin
                        $display("ERROR %0d: engine %0d got operation tag %0d, expected %0d",
                                 cycle, k, op_data[88 * k + 21 +: 31], op_expected[k]);
                        errors = errors + 1;
                    end
                    op_expected[k] = op_expected[k] + 1;
                    queue_count[k] = queue_count[k] + 1;
                    if (queue_count[k] > max_queue[k])
                        max_queue[k] = queue_count[k];
                end
                if (queue_count[k] > 0 && result_count[k] < 32 && ($urandom % 100) < engine_rate[k]) begin
                    queue_count[k]  = queue_count[k] - 1;
                    op_retired[k]  <= 1'b1;
                    result_made[k]  = result_made[k] + 1;
                    result_count[k] = result_count[k] + 1;
                end
            end
            op_ready_q[k]  <= (queue_count[k] < 128);
            res_valid_q[k] <= (result_count[k] > 0);
            res_data_q[107 * k +: 107] <= result_word(k, result_head[k]);
        end
    end

    // ---------------------------------------------------------------- transmit FIFO model
    reg  [159:0] txq [0:15];
    integer      txq_head = 0, txq_count = 0;
    integer      pops_recent [0:2];
    integer      underruns = 0;

    reg       tx_ready_q = 1'b1;
    reg [4:0] tx_level_q = 5'd0;

    assign tx_flit_ready = tx_ready_q;
    assign tx_fifo_level = tx_level_q;

    // ---------------------------------------------------------------- line pacing
    // Two flit slots every three cycles is 60 million flits per second at 90 MHz.
    integer slot_phase = 0;
    reg     slot;

    always @(posedge clk) begin
        slot_phase = (slot_phase + 2) % 3;
        slot      <= (slot_phase != 2);
    end

    // ---------------------------------------------------------------- line queues
    reg  [159:0] up_flit [0:63];      // far side to link_core
    integer      up_time [0:63];
    integer      up_head = 0, up_tail = 0;
    reg  [159:0] down_flit [0:63];    // link_core to far side
    integer      down_time [0:63];
    integer      down_head = 0, down_tail = 0;

    // ---------------------------------------------------------------- receive path model
    reg  [159:0] rxq [0:15];
    integer      rxq_head = 0, rxq_count = 0;
    integer      rx_hold = 0;
    integer      ts1_heard = 0;

    // ---------------------------------------------------------------- far side state
    localparam integer F_ACTIVE = 0, F_TS1 = 1, F_TS2 = 2;
    integer      f_state = F_TS1;
    reg  [9:0]   f_next = 0, f_send = 0, f_acked = 0;
    reg  [108:0] f_buffer [0:1023];
    integer      f_timer = 0;
    reg          f_nak_last = 1'b0;
    reg  [9:0]   f_expected = 0;
    reg          f_error = 1'b0;
    reg  [9:0]   f_max_limit = 0;
    reg  [9:0]   f_sent [0:3];
    reg  [9:0]   f_freed [0:3];
    integer      f_op_number [0:3];
    integer      f_result_number [0:3];
    integer      f_ts1_sent = 0, f_ts1_heard = 0, f_ts2_sent = 0;
    reg          f_ts2_heard = 1'b0;
    reg  [9:0]   f_ts2_ack = 0;
    integer      f_ops_made = 0;
    integer      f_engine_pick = 0;
    integer      f_retrains = 0;

    reg  [159:0] flit, line_flit;
    reg  [143:0] body;
    reg  [108:0] payload;
    reg  [9:0]   limit, seq, ack;
    reg          good, is_ts1;
    integer      e, tries, bit_index;
    reg          found;
    reg  [1:0]   res_engine;
    reg  [106:0] res_expected;

    initial begin
        for (k = 0; k < 4; k = k + 1) begin
            f_sent[k] = 0;
            f_freed[k] = 0;
            f_op_number[k] = 0;
            f_result_number[k] = 0;
            engine_rate[k] = 60;
            pops_recent[k % 3] = 0;
        end
    end

    function in_window;         // a <= b, both as offsets from base
        input [9:0] base, a, b;
        reg   [9:0] oa, ob;
        begin
            oa = a - base;
            ob = b - base;
            in_window = (oa <= ob);
        end
    endfunction

    always @(posedge clk) begin
        cycle = cycle + 1;
        retrain_request <= 1'b0;

        // rx clock activity
        if (!rx_clock_stopped && (cycle % 4 == 0))
            rx_activity <= ~rx_activity;

        // ------------------------------------------------ link_core to line (tx FIFO)
        pops_recent[2] = pops_recent[1];
        pops_recent[1] = pops_recent[0];
        pops_recent[0] = 0;
        if (tx_flit_valid && tx_flit_ready) begin
            txq[(txq_head + txq_count) % 16] = tx_flit_data;
            txq_count = txq_count + 1;
        end
        if (slot) begin
            if (txq_count > 0) begin
                line_flit = txq[txq_head];
                txq_head  = (txq_head + 1) % 16;
                txq_count = txq_count - 1;
                pops_recent[0] = 1;
            end else begin
                line_flit = {144'd0, ~crc_ref(144'd0)};
                if (count_underruns && link_active)
                    underruns = underruns + 1;
            end
            if (($urandom % 1000) < corrupt_tx) begin
                bit_index = $urandom % 160;
                line_flit[bit_index] = ~line_flit[bit_index];
            end
            if (($urandom % 1000) >= drop_tx) begin
                down_flit[down_tail % 64] = line_flit;
                down_time[down_tail % 64] = cycle + LINE_DELAY;
                down_tail = down_tail + 1;
            end
        end

        // ------------------------------------------------ far side receives
        while (down_head != down_tail && down_time[down_head % 64] <= cycle) begin
            flit = down_flit[down_head % 64];
            down_head = down_head + 1;
            is_ts1 = (flit == TS1_FLIT);
            good   = !is_ts1 && (crc_ref(flit[159:16]) == flit[15:0]);
            if (is_ts1) begin
                f_ts1_heard = f_ts1_heard + 1;
                // Back to TS1 also when link_core restarted training behind this side.
                if ((f_state == F_ACTIVE || (f_state == F_TS2 && f_ts2_sent > 64 && !f_ts2_heard)) && !far_silent) begin
                    f_state     = F_TS1;
                    f_ts1_sent  = 0;
                    f_ts1_heard = 1;
                end
            end else if (good && !far_silent) begin
                if (f_state == F_TS2 && flit[159:158] == 2'd3) begin
                    f_ts2_heard = 1'b1;
                    f_ts2_ack   = flit[146:137];
                end
                if (f_state == F_ACTIVE) begin
                    // credits
                    f_freed[flit[136:135]] = flit[134:125];
                    // acknowledge and NAK
                    ack = flit[146:137];
                    if (in_window(f_acked, ack, f_next)) begin
                        if (ack != f_acked)
                            f_timer = 0;
                        if (flit[157] && !f_nak_last)
                            f_send = ack;
                        else if (!in_window(f_acked, ack, f_send))
                            f_send = ack;
                        f_acked = ack;
                    end else begin
                        $display("ERROR %0d: acknowledge %0d outside window %0d..%0d", cycle, ack, f_acked, f_next);
                        errors = errors + 1;
                    end
                    f_nak_last = flit[157];
                    // results
                    if (flit[159:158] == 2'd1) begin
                        seq = flit[156:147];
                        limit = f_max_limit - seq;
                        if (((seq - f_expected) & 10'h3FF) < 512 && (limit == 0 || limit >= 512)) begin
                            $display("ERROR %0d: result %0d sent beyond limit %0d", cycle, seq, f_max_limit);
                            errors = errors + 1;
                        end
                        if (seq == f_expected) begin
                            f_expected = f_expected + 1;
                            f_error    = 1'b0;
                            res_engine = flit[120:119];
                            res_expected = result_word(res_engine, f_result_number[res_engine]);
                            if ({flit[124:121], flit[118:16]} !== res_expected) begin
                                $display("ERROR %0d: engine %0d result tag %0d, expected %0d", cycle,
                                         res_engine, flit[86:56], f_result_number[res_engine]);
                                errors = errors + 1;
                            end
                            f_result_number[res_engine] = f_result_number[res_engine] + 1;
                        end else
                            f_error = 1'b1;
                    end
                end
            end else if (!good && f_state == F_ACTIVE && !far_silent)
                f_error = 1'b1;
        end

        // ------------------------------------------------ far side replay timer
        if (f_state == F_ACTIVE && f_acked != f_next) begin
            f_timer = f_timer + 1;
            if (f_timer >= 2048) begin
                f_send  = f_acked;
                f_timer = 0;
            end
        end else
            f_timer = 0;

        if (far_force_ts1 && f_state == F_ACTIVE) begin
            f_state     = F_TS1;
            f_ts1_sent  = 0;
            f_ts1_heard = 0;
        end

        // ------------------------------------------------ far side sends
        if (slot && !far_silent) begin
            limit = f_expected + result_window[9:0];
            if (f_state == F_TS1) begin
                flit = TS1_FLIT;
                f_ts1_sent = f_ts1_sent + 1;
                if (f_ts1_sent >= 200 && f_ts1_heard >= 8) begin
                    f_state     = F_TS2;
                    f_ts2_sent  = 0;
                    f_ts2_heard = 1'b0;
                end
            end else if (f_state == F_TS2) begin
                flit = seal({2'd3, 1'b0, f_next, f_expected, 2'd0, limit, 109'd0});
                if (((limit - f_max_limit) & 10'h3FF) < 512)
                    f_max_limit = limit;
                f_ts2_sent = f_ts2_sent + 1;
                if (f_ts2_heard && f_ts2_sent >= 8) begin
                    if (!in_window(f_acked, f_ts2_ack, f_next)) begin
                        $display("ERROR %0d: training acknowledge %0d outside %0d..%0d",
                                 cycle, f_ts2_ack, f_acked, f_next);
                        errors = errors + 1;
                    end
                    f_acked    = f_ts2_ack;
                    f_send     = f_ts2_ack;
                    f_error    = 1'b0;
                    f_nak_last = 1'b0;
                    f_timer    = 0;
                    f_state    = F_ACTIVE;
                    f_ts1_heard = 0;
                end
            end else begin
                if (((limit - f_max_limit) & 10'h3FF) < 512)
                    f_max_limit = limit;
                if (f_send != f_next) begin
                    payload = f_buffer[f_send];
                    flit = seal({2'd1, f_error, f_send, f_expected, 2'd0, limit, payload});
                    f_send = f_send + 1;
                end else begin
                    found = 1'b0;
                    if (generate_ops && f_ops_made < ops_limit && (f_next - f_acked) < 500) begin
                        for (tries = 0; tries < 4 && !found; tries = tries + 1) begin
                            e = (f_engine_pick + tries) % 4;
                            if ((f_sent[e] - f_freed[e]) < 128 || e == rogue_engine)
                                found = 1'b1;
                        end
                        f_engine_pick = ($urandom % 4);
                    end
                    if (found) begin
                        payload = op_payload(e, f_op_number[e]);
                        f_op_number[e] = f_op_number[e] + 1;
                        f_sent[e] = f_sent[e] + 1;
                        f_buffer[f_next] = payload;
                        flit = seal({2'd1, f_error, f_next, f_expected, 2'd0, limit, payload});
                        f_next = f_next + 1;
                        f_send = f_next;
                        f_ops_made = f_ops_made + 1;
                    end else
                        flit = seal({2'd0, f_error, f_next, f_expected, 2'd0, limit, 109'd0});
                end
            end
            if (($urandom % 1000) < corrupt_rx) begin
                bit_index = 16 + ($urandom % 144);
                flit[bit_index] = ~flit[bit_index];
            end
            if (($urandom % 1000) >= drop_rx) begin
                up_flit[up_tail % 64] = flit;
                up_time[up_tail % 64] = cycle + LINE_DELAY;
                up_tail = up_tail + 1;
            end
        end

        // ------------------------------------------------ receive path into link_core
        if (rx_reset_request) begin
            rx_hold    = 6;
            rx_fifo_busy <= 1'b1;
            rx_aligned <= 1'b0;
            rxq_count  = 0;
            ts1_heard  = 0;
        end else if (rx_hold > 0) begin
            rx_hold = rx_hold - 1;
            rx_fifo_busy <= (rx_hold != 0);
        end

        while (up_head != up_tail && up_time[up_head % 64] <= cycle) begin
            flit = up_flit[up_head % 64];
            up_head = up_head + 1;
            if (!rx_clock_stopped && !rx_reset_request && rx_hold == 0) begin
                if (!rx_aligned) begin
                    if (flit == TS1_FLIT)
                        ts1_heard = ts1_heard + 1;
                    if (ts1_heard >= 12)
                        rx_aligned <= 1'b1;
                end else if (rxq_count < 16) begin
                    rxq[(rxq_head + rxq_count) % 16] = flit;
                    rxq_count = rxq_count + 1;
                end
            end
        end

        tx_ready_q <= (txq_count < 16);
        tx_level_q <= txq_count + pops_recent[0] + pops_recent[1] + pops_recent[2];

        if (rxq_count > 0) begin
            rx_flit_valid <= 1'b1;
            rx_flit_data  <= rxq[rxq_head];
            rxq_head  = (rxq_head + 1) % 16;
            rxq_count = rxq_count - 1;
        end else
            rx_flit_valid <= 1'b0;
    end

    // ---------------------------------------------------------------- sanity on every cycle
    integer active_falls = 0;
    reg     active_last  = 1'b0;

    always @(posedge clk) begin
        active_last <= link_active;
        if (active_last && !link_active)
            active_falls = active_falls + 1;
        if (cycle > 25 && (^{op_valid, res_ready, tx_flit_valid, rx_reset_request, link_state,
                              link_active, link_fatal, retrained, rx_alive}) === 1'bx) begin
            $display("ERROR %0d: unknown control output after reset", cycle);
            errors = errors + 1;
        end
        if (!rst && rx_flit_ready !== 1'b1) begin
            $display("ERROR %0d: receive path stalled", cycle);
            errors = errors + 1;
        end
        if (errors >= 20) begin
            $display("FAIL tb_link_core: stopped after %0d errors", errors);
            $finish;
        end
        if (link_fatal && !expect_fatal) begin
            $display("ERROR %0d: link fatal", cycle);
            errors = errors + 1;
            $finish;
        end
    end

    // ---------------------------------------------------------------- progress watchdog
    integer progress_mark = 0, progress_cycle = 0;

    always @(posedge clk) begin
        if (f_expected + f_acked != progress_mark) begin
            progress_mark  = f_expected + f_acked;
            progress_cycle = cycle;
        end else if (cycle - progress_cycle > WATCHDOG) begin
            $display("ERROR %0d: no progress for %0d cycles (state %0d, far %0d)", cycle,
                     WATCHDOG, link_state, f_state);
            errors = errors + 1;
            report;
            $finish;
        end
    end

    // ---------------------------------------------------------------- phases
    task wait_cycles;
        input integer n;
        begin
            repeat (n) @(posedge clk);
        end
    endtask

    task wait_active;
        begin
            while (!link_active || f_state != F_ACTIVE) @(posedge clk);
        end
    endtask

    integer results_total, ops_delivered, credit_before;
    reg [8:0] expected_fatal_entry;

    task report;
        begin
            results_total = 0;
            ops_delivered = 0;
            for (k = 0; k < 4; k = k + 1) begin
                results_total = results_total + f_result_number[k];
                ops_delivered = ops_delivered + op_expected[k];
            end
            $display("cycle %0d: ops made %0d delivered %0d, results made %0d+%0d+%0d+%0d received %0d",
                     cycle, f_ops_made, ops_delivered, result_made[0], result_made[1],
                     result_made[2], result_made[3], results_total);
            $display("  crc errors %0d, naks %0d, rewinds %0d, retrains %0d, credit violations %0d, underruns %0d",
                     crc_error_count, nak_count, replay_count, retrain_count,
                     credit_violation_count, underruns);
            $display("  queue peak %0d %0d %0d %0d, lane summary %h, next op seq %0d",
                     max_queue[0], max_queue[1], max_queue[2], max_queue[3], lane_summary, next_op_seq);
        end
    endtask

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_link_core.vcd");
            $dumpvars(0, tb_link_core);
        end
        wait_cycles(20);
        rst <= 1'b0;
        wait_active;
        $display("cycle %0d: link up", cycle);

        // clean traffic
        wait_cycles(3000);
        count_underruns = 1'b1;
        wait_cycles(5000);
        count_underruns = 1'b0;
        report;
        if (underruns != 0) begin
            $display("ERROR: %0d transmit underruns in steady traffic", underruns);
            errors = errors + 1;
        end

        // CRC errors on data and idle flits, dropped flits
        corrupt_rx = 20; corrupt_tx = 20; drop_rx = 10; drop_tx = 10;
        wait_cycles(20000);
        corrupt_rx = 0; corrupt_tx = 0; drop_rx = 0; drop_tx = 0;
        report;

        // slow engines, operation credits
        for (k = 0; k < 4; k = k + 1) engine_rate[k] = 3 + 4 * k;
        wait_cycles(15000);
        report;
        if (credit_violation_count != 0) begin
            $display("ERROR: credit violation while the far side keeps its credits");
            errors = errors + 1;
        end

        // far side ignores credits of engine 0
        rogue_engine = 0;
        engine_rate[0] = 1;
        wait_cycles(8000);
        rogue_engine = -1;
        for (k = 0; k < 4; k = k + 1) engine_rate[k] = 60;
        report;

        // small result window
        result_window = 3;
        for (k = 0; k < 4; k = k + 1) engine_rate[k] = 90;
        wait_cycles(6000);
        result_window = 200;
        report;

        // retrain from the register, traffic in flight
        retrain_request <= 1'b1;
        wait_cycles(2);
        wait_active;
        $display("cycle %0d: retrained after register request", cycle);
        wait_cycles(3000);

        // far side retrains on its own
        corrupt_rx = 5; corrupt_tx = 5;
        far_force_ts1 = 1'b1;
        wait_cycles(2);
        far_force_ts1 = 1'b0;
        wait_cycles(100);
        wait_active;
        $display("cycle %0d: retrained after far side TS1", cycle);
        corrupt_rx = 0; corrupt_tx = 0;
        wait_cycles(3000);

        // ASIC reset with its clock stopped
        asic_reset <= 1'b1;
        far_silent = 1'b1;
        rx_clock_stopped = 1'b1;
        wait_cycles(600);
        rx_clock_stopped = 1'b0;
        asic_reset <= 1'b0;
        far_silent = 1'b0;
        f_state = F_TS1;
        f_ts1_sent = 0;
        f_ts1_heard = 0;
        wait_cycles(10);
        wait_active;
        $display("cycle %0d: retrained after ASIC reset", cycle);
        wait_cycles(3000);

        // forwarded clock lost alone
        rx_clock_stopped = 1'b1;
        wait_cycles(300);
        rx_clock_stopped = 1'b0;
        wait_cycles(10);
        wait_active;
        $display("cycle %0d: retrained after clock loss", cycle);

        // run the remaining operations out
        while (f_ops_made < OPS_TOTAL) @(posedge clk);
        generate_ops = 1'b0;
        wait_cycles(20000);
        report;

        // ------------------------------------------------ final checks
        for (k = 0; k < 4; k = k + 1) begin
            if (op_expected[k] != f_op_number[k]) begin
                $display("ERROR: engine %0d received %0d operations of %0d", k, op_expected[k], f_op_number[k]);
                errors = errors + 1;
            end
            if (f_result_number[k] != result_made[k]) begin
                $display("ERROR: engine %0d delivered %0d results of %0d", k, f_result_number[k], result_made[k]);
                errors = errors + 1;
            end
        end
        if (f_acked != f_next) begin
            $display("ERROR: operations left unacknowledged");
            errors = errors + 1;
        end
        if (crc_error_count == 0 || nak_count == 0 || replay_count == 0) begin
            $display("ERROR: error recovery not exercised");
            errors = errors + 1;
        end
        if (credit_violation_count == 0) begin
            $display("ERROR: credit violation not counted");
            errors = errors + 1;
        end
        if (retrain_count < 4 || retrain_count != active_falls) begin
            $display("ERROR: retrain count %0d, link dropped %0d times", retrain_count, active_falls);
            errors = errors + 1;
        end

        // ------------------------------------------------ correctable replay words
        // Same set-up with one flipped bit in a data field and one in the check
        // bits. The replayed results must arrive intact.
        drop_tx = 1000;
        ops_limit = OPS_TOTAL + 10;
        generate_ops = 1'b1;
        wait_cycles(400);
        drop_tx = 0;
        expected_fatal_entry = dut.acked[8:0];
        dut.replay_buffer.g_old.mem[expected_fatal_entry] = dut.replay_buffer.g_old.mem[expected_fatal_entry] ^ (117'd1 << 57);
        expected_fatal_entry = expected_fatal_entry + 9'd1;
        dut.replay_buffer.g_old.mem[expected_fatal_entry] = dut.replay_buffer.g_old.mem[expected_fatal_entry] ^ (117'd1 << 112);
        wait_cycles(4000);
        for (k = 0; k < 4; k = k + 1)
            if (f_result_number[k] != result_made[k]) begin
                $display("ERROR: engine %0d delivered %0d results of %0d after replay correction",
                         k, f_result_number[k], result_made[k]);
                errors = errors + 1;
            end
        if (link_fatal) begin
            $display("ERROR: correctable replay word reported as fatal");
            errors = errors + 1;
        end
        $display("cycle %0d: corrected replay words delivered", cycle);

        // ------------------------------------------------ uncorrectable replay word
        // Results go out while the line to the far side drops every flit, then two
        // bits of the oldest unacknowledged word are flipped. The replay timer must
        // read it back, send it with a bad CRC and stop the link as fatal.
        expect_fatal = 1'b1;
        drop_tx = 1000;
        ops_limit = OPS_TOTAL + 30;
        generate_ops = 1'b1;
        wait_cycles(400);
        drop_tx = 0;
        expected_fatal_entry = dut.acked[8:0];
        if (dut.acked == dut.next_new) begin
            $display("ERROR: no unacknowledged result to corrupt");
            errors = errors + 1;
        end
        dut.replay_buffer.g_old.mem[expected_fatal_entry] = dut.replay_buffer.g_old.mem[expected_fatal_entry] ^ 117'h3;
        wait_cycles(3000);
        if (!link_fatal || link_state != 3'd4) begin
            $display("ERROR: uncorrectable replay word not reported (state %0d)", link_state);
            errors = errors + 1;
        end else
            $display("cycle %0d: uncorrectable replay word reported as fatal", cycle);
        report;

        if (errors == 0)
            $display("PASS tb_link_core");
        else
            $display("FAIL tb_link_core: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
