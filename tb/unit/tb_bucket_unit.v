// ============================================================================
// tb_bucket_unit.v : bucket unit against a linear-list model
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_bucket_unit #(
    parameter WINDOW_DEPTH = 1
);

    localparam OP_INSERT = 2'd0;
    localparam OP_MATCH  = 2'd1;
    localparam OP_DRAIN  = 2'd2;
    localparam OP_INIT   = 2'd3;

    // expectation kinds
    localparam EXACT   = 0;
    localparam CAPTURE = 1;
    localparam STATUS  = 2;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg         cmd_valid = 1'b0;
    wire        cmd_ready;
    reg  [1:0]  cmd_op = 2'd0;
    reg  [15:0] cmd_comm = 16'd0;
    reg  [15:0] cmd_src = 16'd0;
    reg  [30:0] cmd_tag = 31'd0;
    reg         cmd_any_tag = 1'b0;
    reg  [19:0] cmd_handle = 20'd0;
    wire        rsp_valid;
    wire [1:0]  rsp_status;
    wire        rsp_bad;
    wire [15:0] rsp_comm;
    wire [15:0] rsp_src;
    wire [30:0] rsp_tag;
    wire [19:0] rsp_handle;
    wire [7:0]  rsp_depth;
    wire [79:0] bank_free;
    wire [27:0] stamp_room;
    wire [12:0] live_count;
    wire        ecc_corrected;
    wire        ecc_uncorrected;
    reg         inject_arm = 1'b0;
    reg         inject_double = 1'b0;
    reg  [1:0]  inject_sel = 2'd0;

    bucket_unit #(.WINDOW_DEPTH(WINDOW_DEPTH)) dut (
        .clk             (clk),
        .rst             (rst),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (cmd_ready),
        .cmd_op          (cmd_op),
        .cmd_comm        (cmd_comm),
        .cmd_src         (cmd_src),
        .cmd_tag         (cmd_tag),
        .cmd_any_tag     (cmd_any_tag),
        .cmd_handle      (cmd_handle),
        .rsp_valid       (rsp_valid),
        .rsp_status      (rsp_status),
        .rsp_bad         (rsp_bad),
        .rsp_comm        (rsp_comm),
        .rsp_src         (rsp_src),
        .rsp_tag         (rsp_tag),
        .rsp_handle      (rsp_handle),
        .rsp_depth       (rsp_depth),
        .bank_free       (bank_free),
        .stamp_room      (stamp_room),
        .live_count      (live_count),
        .ecc_corrected   (ecc_corrected),
        .ecc_uncorrected (ecc_uncorrected),
        .inject_arm      (inject_arm),
        .inject_double   (inject_double),
        .inject_group    (3'd2),
        .inject_sel      (inject_sel)
    );

    // ---------------------------------------------------------------- bookkeeping
    integer errors = 0;
    integer cycle = 0;
    integer corrected_seen = 0;
    integer uncorrected_seen = 0;
    integer responses = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (ecc_corrected)
            corrected_seen <= corrected_seen + 1;
        if (ecc_uncorrected)
            uncorrected_seen <= uncorrected_seen + 1;
    end

    // ---------------------------------------------------------------- path coverage
    integer walks = 0;
    integer walk_repairs = 0;
    integer deep_relinks = 0;
    integer deep_tails = 0;
    integer deep_heads = 0;
    integer refill_repairs = 0;
    integer scans = 0;

    always @(posedge clk) begin
        if (dut.d_walk)
            walks <= walks + 1;
        if (dut.state == 5'd20 && !dut.fixed_double)
            walk_repairs <= walk_repairs + 1;
        if (dut.state == 5'd21 && !dut.rem_pred_window)
            deep_relinks <= deep_relinks + 1;
        if (dut.state == 5'd21 && !dut.rem_pred_window && dut.rem_tail)
            deep_tails <= deep_tails + 1;
        if (dut.state == 5'd21 && dut.rem_pred_window)
            deep_heads <= deep_heads + 1;
        if (dut.refill4_valid && dut.fixed_single)
            refill_repairs <= refill_repairs + 1;
        if (dut.d_scan)
            scans <= scans + 1;
    end

    task report_coverage;
        begin
            $display("paths: walks %0d, walk repairs %0d, deep relinks %0d (tail %0d), first-chain removals %0d, refill repairs %0d, scans %0d",
                     walks, walk_repairs, deep_relinks, deep_tails, deep_heads, refill_repairs, scans);
            if (walks == 0 || walk_repairs == 0 || deep_relinks == 0 || deep_tails == 0 ||
                deep_heads == 0 || refill_repairs == 0 || scans == 0) begin
                $display("ERROR: a path was never exercised");
                errors = errors + 1;
            end
        end
    endtask

    function [2:0] fold;
        input [15:0] src;
        fold = src[2:0] ^ src[5:3] ^ src[8:6] ^ src[11:9] ^ src[14:12] ^ {2'b00, src[15]};
    endfunction

    reg [31:0] rng = 32'h1234_5678;

    task next_random;
        output [31:0] value;
        begin
            rng = rng ^ (rng << 13);
            rng = rng ^ (rng >> 17);
            rng = rng ^ (rng << 5);
            value = rng;
        end
    endtask

    // ---------------------------------------------------------------- linear-list model
    reg [15:0] m_comm   [0:4095];
    reg [15:0] m_src    [0:4095];
    reg [30:0] m_tag    [0:4095];
    reg [19:0] m_handle [0:4095];
    integer    m_count = 0;
    integer    m_bank [0:7];

    task model_remove;
        input integer index;
        integer i;
        begin
            m_bank[fold(m_src[index])] = m_bank[fold(m_src[index])] - 1;
            for (i = index; i < m_count - 1; i = i + 1) begin
                m_comm[i]   = m_comm[i + 1];
                m_src[i]    = m_src[i + 1];
                m_tag[i]    = m_tag[i + 1];
                m_handle[i] = m_handle[i + 1];
            end
            m_count = m_count - 1;
        end
    endtask

    // A damaged entry drains after every readable one.
    task model_to_end;
        input integer index;
        reg [15:0] comm, src;
        reg [30:0] tag;
        reg [19:0] handle;
        begin
            comm   = m_comm[index];
            src    = m_src[index];
            tag    = m_tag[index];
            handle = m_handle[index];
            model_remove(index);
            m_comm[m_count]   = comm;
            m_src[m_count]    = src;
            m_tag[m_count]    = tag;
            m_handle[m_count] = handle;
            m_count = m_count + 1;
            m_bank[fold(src)] = m_bank[fold(src)] + 1;
        end
    endtask

    task model_clear;
        integer i;
        begin
            m_count = 0;
            for (i = 0; i < 8; i = i + 1)
                m_bank[i] = 0;
        end
    endtask

    // ---------------------------------------------------------------- expected answers
    reg [1:0]  e_status [0:255];
    reg [15:0] e_comm   [0:255];
    reg [15:0] e_src    [0:255];
    reg [30:0] e_tag    [0:255];
    reg [19:0] e_handle [0:255];
    integer    e_kind   [0:255];
    integer    e_cycle  [0:255];
    integer    e_head = 0;
    integer    e_tail = 0;

    reg [1:0]  last_status;
    reg        last_bad;
    reg [15:0] last_comm;
    reg [15:0] last_src;
    reg [30:0] last_tag;
    reg [19:0] last_handle;
    reg [7:0]  last_depth;
    integer    last_latency;

    task expect_answer;
        input integer    kind;
        input [1:0]      status;
        input [15:0]     comm;
        input [15:0]     src;
        input [30:0]     tag;
        input [19:0]     handle;
        begin
            e_kind[e_tail % 256]   = kind;
            e_status[e_tail % 256] = status;
            e_comm[e_tail % 256]   = comm;
            e_src[e_tail % 256]    = src;
            e_tag[e_tail % 256]    = tag;
            e_handle[e_tail % 256] = handle;
            e_cycle[e_tail % 256]  = cycle;
            e_tail = e_tail + 1;
        end
    endtask

    always @(negedge clk) begin
        if (rsp_valid) begin
            responses = responses + 1;
            if (e_head == e_tail) begin
                $display("ERROR cycle %0d: unexpected answer status %0d", cycle, rsp_status);
                errors = errors + 1;
            end else begin
                last_status  = rsp_status;
                last_bad     = rsp_bad;
                last_comm    = rsp_comm;
                last_src     = rsp_src;
                last_tag     = rsp_tag;
                last_handle  = rsp_handle;
                last_depth   = rsp_depth;
                last_latency = cycle - e_cycle[e_head % 256];
                if (e_kind[e_head % 256] == EXACT) begin
                    if (rsp_status != e_status[e_head % 256] || rsp_bad ||
                        (rsp_status == 2'd0 &&
                         (rsp_comm != e_comm[e_head % 256] || rsp_src != e_src[e_head % 256] ||
                          rsp_tag != e_tag[e_head % 256] || rsp_handle != e_handle[e_head % 256]))) begin
                        $display("ERROR cycle %0d: answer %0d status %0d bad %0d %h/%h/%h/%h, expected status %0d %h/%h/%h/%h",
                                 cycle, e_head, rsp_status, rsp_bad, rsp_comm, rsp_src, rsp_tag, rsp_handle,
                                 e_status[e_head % 256], e_comm[e_head % 256], e_src[e_head % 256],
                                 e_tag[e_head % 256], e_handle[e_head % 256]);
                        errors = errors + 1;
                    end
                end else if (e_kind[e_head % 256] == STATUS) begin
                    if (rsp_status != e_status[e_head % 256] || rsp_bad) begin
                        $display("ERROR cycle %0d: answer %0d status %0d bad %0d, expected status %0d",
                                 cycle, e_head, rsp_status, rsp_bad, e_status[e_head % 256]);
                        errors = errors + 1;
                    end
                end
                e_head = e_head + 1;
            end
        end
    end

    task wait_answers;
        integer timeout;
        begin
            timeout = 0;
            while (e_head != e_tail && timeout < 2000000) begin
                @(negedge clk);
                timeout = timeout + 1;
            end
            if (e_head != e_tail) begin
                $display("ERROR: answers missing (%0d outstanding)", e_tail - e_head);
                errors = errors + 1;
                e_head = e_tail;
            end
            @(negedge clk);
        end
    endtask

    // ---------------------------------------------------------------- command driver
    integer accept_cycle = 0;

    task issue;
        input [1:0]  op;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        input        any_tag;
        input [19:0] handle;
        input integer kind;
        integer i;
        integer hit;
        begin
            @(negedge clk);
            cmd_valid   = 1'b1;
            cmd_op      = op;
            cmd_comm    = comm;
            cmd_src     = src;
            cmd_tag     = tag;
            cmd_any_tag = any_tag;
            cmd_handle  = handle;
            while (!cmd_ready)
                @(negedge clk);
            accept_cycle = cycle;

            case (op)
                OP_INSERT: begin
                    if (m_bank[fold(src)] == 512 || kind == CAPTURE) begin
                        expect_answer(kind == EXACT ? STATUS : kind, 2'd1, 0, 0, 0, 0);
                    end else begin
                        m_comm[m_count]   = comm;
                        m_src[m_count]    = src;
                        m_tag[m_count]    = tag;
                        m_handle[m_count] = handle;
                        m_count = m_count + 1;
                        m_bank[fold(src)] = m_bank[fold(src)] + 1;
                        expect_answer(kind == EXACT ? STATUS : kind, 2'd0, 0, 0, 0, 0);
                    end
                end
                OP_MATCH: begin
                    hit = -1;
                    for (i = m_count - 1; i >= 0; i = i - 1)
                        if (m_comm[i] == comm && (src == 16'hFFFF || m_src[i] == src) &&
                            (any_tag || m_tag[i] == tag))
                            hit = i;
                    if (hit < 0) begin
                        expect_answer(kind, 2'd1, 0, 0, 0, 0);
                    end else begin
                        expect_answer(kind, 2'd0, m_comm[hit], m_src[hit], m_tag[hit], m_handle[hit]);
                        if (kind == EXACT)
                            model_remove(hit);
                    end
                end
                OP_DRAIN: begin
                    if (m_count == 0) begin
                        expect_answer(kind, 2'd1, 0, 0, 0, 0);
                    end else begin
                        expect_answer(kind, 2'd0, m_comm[0], m_src[0], m_tag[0], m_handle[0]);
                        if (kind == EXACT)
                            model_remove(0);
                    end
                end
                default: begin
                    model_clear;
                    expect_answer(kind == EXACT ? STATUS : kind, 2'd0, 0, 0, 0, 0);
                end
            endcase

            @(posedge clk);
            #1 cmd_valid = 1'b0;
        end
    endtask

    task insert;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        reg   [31:0] r;
        begin
            next_random(r);
            issue(OP_INSERT, comm, src, tag, 1'b0, r[19:0], EXACT);
        end
    endtask

    task match;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        input        any_tag;
        begin
            issue(OP_MATCH, comm, src, tag, any_tag, 20'd0, EXACT);
        end
    endtask

    task drain_all;
        integer guard;
        begin
            guard = 0;
            while (m_count > 0 && guard < 5000) begin
                issue(OP_DRAIN, 0, 0, 0, 0, 0, EXACT);
                guard = guard + 1;
            end
            issue(OP_DRAIN, 0, 0, 0, 0, 0, EXACT);
            wait_answers;
            check_counts;
        end
    endtask

    task check_counts;
        integer b;
        begin
            if (live_count != m_count[12:0]) begin
                $display("ERROR: live count %0d, model %0d", live_count, m_count);
                errors = errors + 1;
            end
            for (b = 0; b < 8; b = b + 1)
                if (bank_free[10*b +: 10] != 512 - m_bank[b]) begin
                    $display("ERROR: bank %0d free %0d, model %0d", b, bank_free[10*b +: 10], 512 - m_bank[b]);
                    errors = errors + 1;
                end
        end
    endtask

    task inject;
        input [1:0] select;
        input       double_bit;
        begin
            @(negedge clk);
            inject_arm    = 1'b1;
            inject_sel    = select;
            inject_double = double_bit;
            @(negedge clk);
            inject_arm    = 1'b0;
        end
    endtask

    // ---------------------------------------------------------------- traffic
    // sources chosen to cover every bucket
    reg [15:0] sources [0:11];
    initial begin
        sources[0]  = 16'd0;   sources[1]  = 16'd1;   sources[2]  = 16'd2;   sources[3]  = 16'd3;
        sources[4]  = 16'd4;   sources[5]  = 16'd5;   sources[6]  = 16'd6;   sources[7]  = 16'd7;
        sources[8]  = 16'd9;   sources[9]  = 16'd18;  sources[10] = 16'd100; sources[11] = 16'd4095;
    end

    task random_traffic;
        input integer operations;
        input integer insert_weight;
        input integer any_weight;
        integer n;
        reg [31:0] r;
        reg [31:0] s;
        begin
            for (n = 0; n < operations; n = n + 1) begin
                next_random(r);
                next_random(s);
                if (r[7:0] < insert_weight) begin
                    insert({15'd0, s[0]}, sources[s[11:8] % 12], {29'd0, s[5:4]});
                end else if (r[7:0] < 250) begin
                    match({15'd0, s[0]}, r[15:8] < any_weight ? 16'hFFFF : sources[s[11:8] % 12],
                          {29'd0, s[5:4]}, s[6] && s[7]);
                end else begin
                    issue(OP_DRAIN, 0, 0, 0, 0, 0, EXACT);
                end
            end
        end
    endtask

    // ---------------------------------------------------------------- rates
    integer first_accept;
    integer rate_count;

    // tag of the entry at a position of a bucket in the model, -1 if none
    function integer model_tag;
        input integer bucket;
        input integer position;
        integer i, seen;
        begin
            model_tag = -1;
            seen = 0;
            for (i = 0; i < m_count; i = i + 1)
                if (fold(m_src[i]) == bucket) begin
                    if (seen == position)
                        model_tag = m_tag[i];
                    seen = seen + 1;
                end
        end
    endfunction

    task report_rate;
        input [8*40-1:0] name;
        begin
            $display("RATE %0s: %0d commands in %0d cycles (%0d.%02d cycles each)",
                     name, 63, accept_cycle - first_accept, (accept_cycle - first_accept) / 63,
                     ((accept_cycle - first_accept) * 100 / 63) % 100);
        end
    endtask

    task rate_window_matches;
        integer b, k, position, tag;
        reg [31:0] r;
        begin
            // 24 entries per bucket with distinct tags
            for (k = 0; k < 24; k = k + 1)
                for (b = 0; b < 8; b = b + 1)
                    insert(16'd7, sources[b], k * 8 + b);
            wait_answers;
            repeat (20) @(negedge clk);

            // every match lies within the window of its bucket
            rate_count = walks;
            for (k = 0; k < 64; k = k + 1) begin
                next_random(r);
                position = r[9:8] % WINDOW_DEPTH;
                tag = model_tag(r[2:0], position);
                match(16'd7, 16'hFFFF, tag, 1'b0);
                if (k == 0)
                    first_accept = accept_cycle;
            end
            report_rate("any-source window MATCH");
            $display("  %0d walks", walks - rate_count);
            wait_answers;
            rate_count = walks;
            for (k = 0; k < 64; k = k + 1) begin
                next_random(r);
                position = r[9:8] % WINDOW_DEPTH;
                tag = model_tag(r[2:0], position);
                match(16'd7, sources[r[2:0]], tag, 1'b0);
                if (k == 0)
                    first_accept = accept_cycle;
            end
            report_rate("specific-source window MATCH");
            $display("  %0d walks", walks - rate_count);
            wait_answers;
            drain_all;

            for (k = 0; k < 64; k = k + 1) begin
                next_random(r);
                insert(16'd7, sources[r[3:0] % 12], {29'd0, r[5:4]});
                if (k == 0)
                    first_accept = accept_cycle;
            end
            report_rate("INSERT");
            for (k = 0; k < 64; k = k + 1) begin
                next_random(r);
                if (k[0])
                    insert(16'd7, sources[r[3:0] % 12], {29'd0, r[5:4]});
                else
                    match(16'd7, 16'hFFFF, 31'd0, 1'b1);
                if (k == 0)
                    first_accept = accept_cycle;
            end
            report_rate("alternating INSERT/MATCH");
            drain_all;
        end
    endtask

    // answer latency of a match by its depth in one bucket, and of a miss by chain length
    task rate_depth;
        integer k, depth;
        begin
            for (k = 0; k < 72; k = k + 1)
                insert(16'd2, 16'd5, k);
            wait_answers;
            for (depth = 1; depth <= 12; depth = depth + 1) begin
                match(16'd2, 16'd5, model_tag(fold(16'd5), depth - 1), 1'b0);
                wait_answers;
                $display("LATENCY specific MATCH at depth %0d: %0d cycles", depth, last_latency);
                insert(16'd2, 16'd5, 100 + depth);
                wait_answers;
            end
            for (depth = 1; depth <= 12; depth = depth + 1) begin
                match(16'd2, 16'hFFFF, model_tag(fold(16'd5), depth - 1), 1'b0);
                wait_answers;
                $display("LATENCY any-source MATCH at depth %0d: %0d cycles", depth, last_latency);
                insert(16'd2, 16'd5, 200 + depth);
                wait_answers;
            end
            match(16'd2, 16'd5, 31'd999, 1'b0);
            wait_answers;
            $display("LATENCY specific MATCH miss over %0d entries: %0d cycles", m_bank[fold(16'd5)], last_latency);
            for (k = 0; k < 8; k = k + 1)
                insert(16'd2, sources[k], 300 + k);
            match(16'd2, 16'hFFFF, 31'd999, 1'b0);
            wait_answers;
            $display("LATENCY any-source MATCH miss over %0d entries: %0d cycles", m_bank[fold(16'd5)], last_latency);
            drain_all;
        end
    endtask

    // ---------------------------------------------------------------- directed cases
    task deep_chain;
        integer k;
        reg [31:0] r;
        begin
            // one source, 120 entries, removals from the middle back to back
            for (k = 0; k < 120; k = k + 1)
                insert(16'd3, 16'd9, k);
            for (k = 0; k < 60; k = k + 1) begin
                next_random(r);
                match(16'd3, r[0] ? 16'd9 : 16'hFFFF, r[6:0] % 120, 1'b0);
            end
            for (k = 119; k >= 100; k = k - 1)
                match(16'd3, 16'd9, k, 1'b0);
            wait_answers;
            check_counts;
            drain_all;
        end
    endtask

    task full_bank;
        integer k;
        begin
            for (k = 0; k < 512; k = k + 1)
                insert(16'd1, 16'd2, k);
            insert(16'd1, 16'd2, 999);
            insert(16'd1, 16'd10, 999);
            wait_answers;
            if (last_status != 2'd0) begin
                $display("ERROR: insert into another bank refused");
                errors = errors + 1;
            end
            check_counts;
            match(16'd1, 16'd2, 511, 1'b0);
            match(16'd1, 16'hFFFF, 300, 1'b0);
            insert(16'd1, 16'd2, 1000);
            match(16'd1, 16'd2, 1000, 1'b0);
            wait_answers;
            check_counts;
            drain_all;
        end
    endtask

    task single_errors;
        integer k;
        integer reported;
        reg [31:0] r;
        begin
            reported = corrected_seen;

            // the first entry behind the window, relinked with a flipped bit, is refilled into it
            for (k = 0; k <= WINDOW_DEPTH; k = k + 1)
                insert(16'd5, 16'd6, k);
            wait_answers;
            inject(2'd1, 1'b0);
            insert(16'd5, 16'd6, WINDOW_DEPTH + 1);
            wait_answers;
            match(16'd5, 16'd6, 0, 1'b1);
            match(16'd5, 16'd6, WINDOW_DEPTH, 1'b0);
            match(16'd5, 16'hFFFF, WINDOW_DEPTH + 1, 1'b0);

            for (k = 0; k < 40; k = k + 1)
                insert(16'd5, 16'd1, k);
            for (k = 0; k < 30; k = k + 1) begin
                next_random(r);
                inject(r[0] ? 2'd1 : 2'd2, 1'b0);
                insert(16'd5, 16'd1, 40 + k);
                insert(16'd5, r[3:0], 70 + k);
                match(16'd5, r[1] ? 16'hFFFF : 16'd1, r[12:6] % 100, 1'b0);
            end
            random_traffic(200, 120, 160);
            wait_answers;
            check_counts;
            drain_all;
            if (corrected_seen == reported) begin
                $display("ERROR: no corrected error reported");
                errors = errors + 1;
            end
            $display("single-bit phase: %0d corrections reported", corrected_seen - reported);
        end
    endtask

    task double_link_error;
        integer k;
        integer reported;
        integer bad_seen;
        integer guard;
        reg [30:0] bad_tag;
        begin
            reported = uncorrected_seen;
            for (k = 0; k < 30; k = k + 1)
                insert(16'd4, 16'd3, k);
            for (k = 0; k < 10; k = k + 1)
                insert(16'd4, 16'd5, 100 + k);
            // the next bank write relinks tag 29, so its link becomes unusable
            wait_answers;
            inject(2'd1, 1'b1);
            bad_tag = 29;
            insert(16'd4, 16'd3, 30);
            for (k = 31; k < 50; k = k + 1)
                insert(16'd4, 16'd3, k);
            wait_answers;

            // a walk that meets the entry answers 3 and changes nothing
            issue(OP_MATCH, 16'd4, 16'd3, 45, 1'b0, 0, CAPTURE);
            wait_answers;
            if (last_status != 2'd3) begin
                $display("ERROR: walk over a double-bit error answered %0d", last_status);
                errors = errors + 1;
            end

            // drain returns the readable entries in order, then the damaged one flagged
            for (k = m_count - 1; k >= 0; k = k - 1)
                if (m_comm[k] == 16'd4 && m_src[k] == 16'd3 && m_tag[k] == bad_tag)
                    model_to_end(k);
            bad_seen = 0;
            guard = 0;
            while (m_count > 0 && guard < 200) begin
                issue(OP_DRAIN, 0, 0, 0, 0, 0, CAPTURE);
                wait_answers;
                if (last_status != 2'd0 || last_comm != m_comm[0] || last_src != m_src[0] ||
                    last_tag != m_tag[0] || last_handle != m_handle[0]) begin
                    $display("ERROR: drain after double-bit error returned %0d %h/%h/%h/%h, expected %h/%h/%h/%h",
                             last_status, last_comm, last_src, last_tag, last_handle,
                             m_comm[0], m_src[0], m_tag[0], m_handle[0]);
                    errors = errors + 1;
                end
                if (last_bad) begin
                    bad_seen = bad_seen + 1;
                    if (m_tag[0] != bad_tag || m_count != 1) begin
                        $display("ERROR: entry tag %0d flagged bad", m_tag[0]);
                        errors = errors + 1;
                    end
                end
                model_remove(0);
                guard = guard + 1;
            end
            issue(OP_DRAIN, 0, 0, 0, 0, 0, EXACT);
            wait_answers;
            check_counts;
            if (bad_seen != 1 || uncorrected_seen == reported) begin
                $display("ERROR: %0d bad entries drained, %0d uncorrectable reports", bad_seen,
                         uncorrected_seen - reported);
                errors = errors + 1;
            end
        end
    endtask

    task double_handle_error;
        integer reported;
        begin
            reported = uncorrected_seen;
            insert(16'd6, 16'd4, 1);
            wait_answers;
            inject(2'd2, 1'b1);
            insert(16'd6, 16'd4, 2);
            insert(16'd6, 16'd4, 3);
            wait_answers;
            issue(OP_MATCH, 16'd6, 16'd4, 2, 1'b0, 0, CAPTURE);
            wait_answers;
            if (last_status != 2'd3 || !last_bad) begin
                $display("ERROR: match over a bad handle answered %0d bad %0d", last_status, last_bad);
                errors = errors + 1;
            end

            // the model drops the entry, which must drain flagged after the others
            model_remove(1);
            issue(OP_DRAIN, 0, 0, 0, 0, 0, EXACT);
            issue(OP_DRAIN, 0, 0, 0, 0, 0, EXACT);
            issue(OP_DRAIN, 0, 0, 0, 0, 0, CAPTURE);
            wait_answers;
            if (last_status != 2'd0 || !last_bad || last_tag != 31'd2) begin
                $display("ERROR: drain after a bad handle answered %0d bad %0d tag %0d", last_status,
                         last_bad, last_tag);
                errors = errors + 1;
            end
            check_counts;

            // a damaged free link refuses the insert that meets it
            insert(16'd6, 16'd4, 3);
            wait_answers;
            inject(2'd2, 1'b1);
            match(16'd6, 16'd4, 3, 1'b0);
            wait_answers;
            issue(OP_INSERT, 16'd6, 16'd4, 4, 1'b0, 0, CAPTURE);
            wait_answers;
            if (last_status != 2'd3) begin
                $display("ERROR: insert over a bad free link answered %0d", last_status);
                errors = errors + 1;
            end
            if (uncorrected_seen - reported < 2) begin
                $display("ERROR: uncorrectable handle errors not reported");
                errors = errors + 1;
            end
            drain_all;
        end
    endtask

    task stamp_limit;
        begin
            insert(16'd8, 16'd1, 1);
            wait_answers;
            dut.next_stamp = 28'h7FF_FFFF;
            repeat (10) @(negedge clk);
            insert(16'd8, 16'd2, 2);
            wait_answers;
            if (stamp_room != 28'd0) begin
                $display("ERROR: stamp room %0d at the limit", stamp_room);
                errors = errors + 1;
            end
            issue(OP_INSERT, 16'd8, 16'd3, 3, 1'b0, 0, CAPTURE);
            wait_answers;
            if (last_status != 2'd2) begin
                $display("ERROR: insert at the stamp limit answered %0d", last_status);
                errors = errors + 1;
            end
            drain_all;
        end
    endtask

    // ---------------------------------------------------------------- sequence
    integer phase_start;
    integer b0;

    initial begin
        for (b0 = 0; b0 < 8; b0 = b0 + 1)
            m_bank[b0] = 0;
        if ($test$plusargs("seed2"))
            rng = 32'h9E37_79B9;
        repeat (5) @(negedge clk);
        rst = 1'b0;

        issue(OP_DRAIN, 0, 0, 0, 0, 0, EXACT);
        wait_answers;
        $display("phase reset done at cycle %0d", cycle);

        phase_start = cycle;
        random_traffic(3000, 110, 160);
        wait_answers;
        check_counts;
        $display("phase random (any-source heavy) done, live %0d, %0d cycles", live_count, cycle - phase_start);
        drain_all;

        random_traffic(2000, 140, 60);
        wait_answers;
        check_counts;
        $display("phase random (specific heavy) done, live %0d", live_count);
        issue(OP_INIT, 0, 0, 0, 0, 0, EXACT);
        wait_answers;
        check_counts;

        deep_chain;
        $display("phase deep chain done");
        rate_window_matches;
        rate_depth;
        full_bank;
        $display("phase full bank done");
        single_errors;
        double_link_error;
        $display("phase double-bit link done");
        double_handle_error;
        $display("phase double-bit handle done");
        issue(OP_INIT, 0, 0, 0, 0, 0, EXACT);
        stamp_limit;
        $display("phase stamp limit done");
        random_traffic(1000, 120, 200);
        drain_all;

        report_coverage;
        $display("%0d answers checked, %0d errors", responses, errors);
        if (errors == 0)
            $display("PASS tb_bucket_unit");
        else
            $display("FAIL tb_bucket_unit");
        $finish;
    end

    initial begin
        #50000000;
        $display("ERROR: time-out");
        $display("FAIL tb_bucket_unit");
        $finish;
    end

endmodule

`default_nettype wire
