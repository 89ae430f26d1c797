// ============================================================================
// tb_match_lane_smoke.v : bucket lane against a linear-list model
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_match_lane_smoke #(
    parameter WINDOW_DEPTH = 1,
    parameter KEYS         = 2,
    parameter OPERATIONS   = 4000,
    parameter SEED         = 1
);

    localparam K     = KEYS;
    localparam SPARE = 3;
    localparam LIMIT = 4;
    localparam OPB   = 7;
    localparam SEQB  = 8;
    localparam LONG  = 120;

    localparam OP_WALK   = 3'd0;
    localparam OP_RESUME = 3'd1;
    localparam OP_INSERT = 3'd2;
    localparam OP_REMOVE = 3'd3;
    localparam OP_REFILL = 3'd4;
    localparam OP_DRAIN  = 3'd5;
    localparam OP_SCRUB  = 3'd6;
    localparam OP_CLEAR  = 3'd7;

    localparam END_TAIL    = 0;
    localparam END_HORIZON = 1;
    localparam END_BOUND   = 2;
    localparam END_LIMIT   = 3;
    localparam END_SPARE   = 4;
    localparam END_ERROR   = 5;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    // ---------------------------------------------------------------- lane
    reg              req_valid = 1'b0;
    reg  [2:0]       req_op = 3'd0;
    reg  [K-1:0]     req_key_valid = 0;
    reg  [K*OPB-1:0] req_key_op = 0;
    reg  [K-1:0]     req_key_all = 0;
    reg  [K*16-1:0]  req_key_comm = 0;
    reg  [K*16-1:0]  req_key_src = 0;
    reg  [K-1:0]     req_key_any_src = 0;
    reg  [K*31-1:0]  req_key_tag = 0;
    reg  [K-1:0]     req_key_any_tag = 0;
    reg  [K-1:0]     req_key_bounded = 0;
    reg  [K*28-1:0]  req_key_bound = 0;
    reg  [27:0]      req_stamp = 0;
    reg  [8:0]       req_slot = 0;
    reg  [8:0]       req_pred = 0;
    reg              req_pred_head = 0;
    reg  [8:0]       req_next = 0;
    reg              req_next_none = 0;
    reg  [SEQB-1:0]  req_seq = 0;
    reg              bound_valid = 1'b0;
    reg  [OPB-1:0]   bound_op = 0;
    reg  [27:0]      bound_stamp = 0;
    reg              inject_arm = 1'b0;
    reg              inject_double = 1'b0;
    reg  [2:0]       inject_select = 3'd0;

    wire             walk_ready;
    wire             update_ready;
    wire             res_valid;
    wire [SEQB-1:0]  res_marker;
    wire [K*OPB-1:0] res_key_op;
    wire [K-1:0]     res_key_match;
    wire [K-1:0]     res_key_end;
    wire [K*3-1:0]   res_key_reason;
    wire             res_entry;
    wire [8:0]       res_slot;
    wire [8:0]       res_pred;
    wire             res_pred_head;
    wire [27:0]      res_stamp;
    wire             data_valid;
    wire             data_scrub;
    wire [1:0]       data_beat;
    wire [8:0]       data_slot;
    wire [35:0]      data_word;
    wire             data_single;
    wire             data_double;
    wire [SEQB-1:0]  marker;
    wire             idle;
    wire [9:0]       count;
    wire             head_valid;
    wire [8:0]       head_slot;
    wire [27:0]      head_stamp;
    wire [8:0]       tail_slot;
    wire             ecc_corrected;
    wire             ecc_uncorrected;

    match_lane #(
        .WINDOW_DEPTH (WINDOW_DEPTH),
        .KEYS         (K),
        .SPARE_DEPTH  (SPARE),
        .MATCH_LIMIT  (LIMIT),
        .OP_BITS      (OPB),
        .SEQ_BITS     (SEQB)
    ) dut (
        .clk             (clk),
        .rst             (rst),
        .req_valid       (req_valid),
        .req_op          (req_op),
        .req_key_valid   (req_key_valid),
        .req_key_op      (req_key_op),
        .req_key_all     (req_key_all),
        .req_key_comm    (req_key_comm),
        .req_key_src     (req_key_src),
        .req_key_any_src (req_key_any_src),
        .req_key_tag     (req_key_tag),
        .req_key_any_tag (req_key_any_tag),
        .req_key_bounded (req_key_bounded),
        .req_key_bound   (req_key_bound),
        .req_stamp       (req_stamp),
        .req_slot        (req_slot),
        .req_pred        (req_pred),
        .req_pred_head   (req_pred_head),
        .req_next        (req_next),
        .req_next_none   (req_next_none),
        .req_seq         (req_seq),
        .bound_valid     (bound_valid),
        .bound_op        (bound_op),
        .bound_stamp     (bound_stamp),
        .inject_arm      (inject_arm),
        .inject_double   (inject_double),
        .inject_select   (inject_select),
        .walk_ready      (walk_ready),
        .update_ready    (update_ready),
        .res_valid       (res_valid),
        .res_marker      (res_marker),
        .res_key_op      (res_key_op),
        .res_key_match   (res_key_match),
        .res_key_end     (res_key_end),
        .res_key_reason  (res_key_reason),
        .res_entry       (res_entry),
        .res_slot        (res_slot),
        .res_pred        (res_pred),
        .res_pred_head   (res_pred_head),
        .res_stamp       (res_stamp),
        .data_valid      (data_valid),
        .data_scrub      (data_scrub),
        .data_beat       (data_beat),
        .data_slot       (data_slot),
        .data_word       (data_word),
        .data_single     (data_single),
        .data_double     (data_double),
        .marker          (marker),
        .idle            (idle),
        .count           (count),
        .head_valid      (head_valid),
        .head_slot       (head_slot),
        .head_stamp      (head_stamp),
        .tail_slot       (tail_slot),
        .ecc_corrected   (ecc_corrected),
        .ecc_uncorrected (ecc_uncorrected)
    );

    // ---------------------------------------------------------------- bookkeeping
    integer errors = 0;
    integer checks = 0;
    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL cycle %0d: %0s", cycle, what);
        end
    endtask

    // ---------------------------------------------------------------- entries and views
    // Entry i is one inserted header, and views are lists of entry numbers.
    integer ent_comm  [0:16383];
    integer ent_src   [0:16383];
    integer ent_tag   [0:16383];
    integer ent_stamp [0:16383];
    integer ent_slot  [0:16383];
    integer ent_count = 0;

    integer view_len = 0;
    integer view_id [0:511];
    integer slot_used [0:511];
    integer slot_locked [0:511];
    integer slot_bad [0:511];

    // snapshot of the list after each update, by sequence number
    integer snap_len [0:255];
    integer snap_id  [0:255][0:LONG-1];

    integer seq = 0;
    integer stamp_counter = 100;

    task take_snapshot;
        integer i;
        begin
            snap_len[seq % 256] = view_len;
            for (i = 0; i < view_len; i = i + 1)
                snap_id[seq % 256][i] = view_id[i];
        end
    endtask

    // ---------------------------------------------------------------- outstanding passes
    integer pw_head = 0;
    integer pw_tail = 0;
    integer pw_resume   [0:63];
    integer pw_slot     [0:63];
    integer pw_horizon  [0:63];
    integer pw_seq      [0:63];
    integer pw_free     [0:63];
    integer pw_kvalid   [0:63][0:K-1];
    integer pw_kop      [0:63][0:K-1];
    integer pw_kall     [0:63][0:K-1];
    integer pw_kcomm    [0:63][0:K-1];
    integer pw_ksrc     [0:63][0:K-1];
    integer pw_kanysrc  [0:63][0:K-1];
    integer pw_ktag     [0:63][0:K-1];
    integer pw_kanytag  [0:63][0:K-1];
    integer pw_kbounded [0:63][0:K-1];
    integer pw_kbound   [0:63][0:K-1];

    integer op_tag = 0;

    // ---------------------------------------------------------------- stamps
    function older;
        input integer a;
        input integer b;
        reg [27:0] d;
        begin
            d = a[27:0] - b[27:0];
            older = d[27];
        end
    endfunction

    function satisfies;
        input integer w;
        input integer k;
        input integer e;
        begin
            satisfies = pw_kall[w][k] != 0 ||
                        (ent_comm[e] == pw_kcomm[w][k] &&
                         (pw_kanysrc[w][k] != 0 || ent_src[e] == pw_ksrc[w][k]) &&
                         (pw_kanytag[w][k] != 0 || ent_tag[e] == pw_ktag[w][k]));
        end
    endfunction

    // ---------------------------------------------------------------- expected records
    integer exp_n = 0;
    integer exp_at = 0;
    integer exp_match  [0:LONG+1];
    integer exp_end    [0:LONG+1];
    integer exp_reason [0:LONG+1][0:K-1];
    integer exp_entry  [0:LONG+1];
    integer exp_slot   [0:LONG+1];
    integer exp_pred   [0:LONG+1];
    integer exp_head   [0:LONG+1];
    integer exp_stamp  [0:LONG+1];
    integer pass_open = 0;
    integer pass_free = 0;

    task expect_pass;
        input integer w;
        input integer h;
        integer active;
        integer len, start, i, k, e, pred, head, m, en;
        integer reason [0:K-1];
        integer key_active  [0:K-1];
        integer key_found   [0:K-1];
        integer key_matches [0:K-1];
        integer key_spare   [0:K-1];
        begin
            exp_n = 0;
            exp_at = 0;
            len = snap_len[h];
            for (k = 0; k < K; k = k + 1) begin
                key_active[k]  = pw_kvalid[w][k];
                key_found[k]   = 0;
                key_matches[k] = 0;
                key_spare[k]   = 0;
            end
            start = 0;
            pred = 0;
            head = 1;
            if (pw_resume[w] != 0) begin
                // the named entry is read but not compared
                start = -1;
                for (i = 0; i < len; i = i + 1)
                    if (ent_slot[snap_id[h][i]] == pw_slot[w])
                        start = i + 1;
                head = 0;
                pred = pw_slot[w];
                if (start < 0 || start == len) begin
                    exp_match[0] = 0;
                    exp_end[0] = 0;
                    for (k = 0; k < K; k = k + 1)
                        if (key_active[k] != 0) begin
                            exp_end[0] = exp_end[0] | (1 << k);
                            exp_reason[0][k] = END_TAIL;
                        end
                    exp_entry[0] = 1;
                    exp_slot[0] = pw_slot[w];
                    exp_pred[0] = pw_slot[w];
                    exp_head[0] = 0;
                    exp_stamp[0] = -1;
                    exp_n = 1;
                    start = len + 1;
                end
            end else if (len == 0) begin
                exp_match[0] = 0;
                exp_end[0] = 0;
                for (k = 0; k < K; k = k + 1)
                    if (key_active[k] != 0) begin
                        exp_end[0] = exp_end[0] | (1 << k);
                        exp_reason[0][k] = END_TAIL;
                    end
                exp_entry[0] = 0;
                exp_slot[0] = -1;
                exp_pred[0] = -1;
                exp_head[0] = -1;
                exp_stamp[0] = -1;
                exp_n = 1;
            end

            for (i = start; i < len; i = i + 1) begin
                e = snap_id[h][i];
                m = 0;
                en = 0;
                for (k = 0; k < K; k = k + 1) begin
                    if (key_active[k] != 0) begin
                        if (slot_bad[ent_slot[e]] != 0 && i >= WINDOW_DEPTH) begin
                            en = en | (1 << k);
                            reason[k] = END_ERROR;
                        end else if (!older(ent_stamp[e], pw_horizon[w])) begin
                            en = en | (1 << k);
                            reason[k] = END_HORIZON;
                        end else if (pw_kbounded[w][k] != 0 && older(pw_kbound[w][k], ent_stamp[e])) begin
                            en = en | (1 << k);
                            reason[k] = END_BOUND;
                        end else begin
                            if (satisfies(w, k, e)) begin
                                m = m | (1 << k);
                                key_matches[k] = key_matches[k] + 1;
                            end
                            if (key_found[k] != 0)
                                key_spare[k] = key_spare[k] - 1;
                            else if (satisfies(w, k, e)) begin
                                key_found[k] = 1;
                                key_spare[k] = SPARE;
                            end
                            if (i == len - 1) begin
                                en = en | (1 << k);
                                reason[k] = END_TAIL;
                            end else if (key_matches[k] == LIMIT) begin
                                en = en | (1 << k);
                                reason[k] = END_LIMIT;
                            end else if (key_found[k] != 0 && key_spare[k] == 0) begin
                                en = en | (1 << k);
                                reason[k] = END_SPARE;
                            end
                        end
                    end
                end
                if ((m | en) != 0) begin
                    exp_match[exp_n] = m;
                    exp_end[exp_n] = en;
                    for (k = 0; k < K; k = k + 1) begin
                        exp_reason[exp_n][k] = reason[k];
                        if ((en >> k) & 1)
                            key_active[k] = 0;
                    end
                    exp_entry[exp_n] = 1;
                    exp_slot[exp_n] = ent_slot[e];
                    exp_pred[exp_n] = head ? -1 : pred;
                    exp_head[exp_n] = head;
                    exp_stamp[exp_n] = ent_stamp[e];
                    exp_n = exp_n + 1;
                end
                pred = ent_slot[e];
                head = 0;
                active = 0;
                for (k = 0; k < K; k = k + 1)
                    active = active | key_active[k];
                if (active == 0)
                    i = len;
            end
        end
    endtask

    // ---------------------------------------------------------------- record monitor
    integer records = 0;
    integer passes_done = 0;
    integer corrected_seen = 0;
    integer uncorrected_seen = 0;
    integer last_pass_end = 0;
    integer prev_pass_end = 0;
    integer first_pass_end = 0;

    // cycles at which the marker moved
    integer marker_moves = 0;
    integer marker_first = 0;
    integer marker_last = 0;
    reg [SEQB-1:0] marker_seen = 0;

    always @(posedge clk) begin
        #2;
        if (!rst && marker != marker_seen) begin
            marker_seen = marker;
            if (marker_moves == 0)
                marker_first = cycle;
            marker_last = cycle;
            marker_moves = marker_moves + 1;
        end
    end
    integer free_check = 1;

    always @(posedge clk) begin
        if (!rst && ecc_corrected)
            corrected_seen = corrected_seen + 1;
        if (!rst && ecc_uncorrected)
            uncorrected_seen = uncorrected_seen + 1;
    end

    integer free_records = 0;
    reg [K-1:0]   free_last_end;
    reg [K*3-1:0] free_last_reason;
    reg [8:0]     free_last_slot;
    reg [27:0]    free_last_stamp;
    reg [K-1:0]   free_seen_end = 0;

    function [K-1:0] pw_kvalid_mask;
        input integer w;
        integer k;
        begin
            pw_kvalid_mask = 0;
            for (k = 0; k < K; k = k + 1)
                if (pw_kvalid[w][k] != 0)
                    pw_kvalid_mask[k] = 1'b1;
        end
    endfunction

    task check_record;
        integer w, h, s, k, full;
        reg ok;
        begin
            records = records + 1;
            w = pw_head % 64;
            if (pw_head == pw_tail) begin
                fail("record without a pass");
            end else begin
                if (pass_open == 0) begin
                    // find the update sequence number behind the marker
                    full = -1;
                    for (s = pw_seq[w]; s <= seq; s = s + 1)
                        if ((s % 256) == res_marker)
                            full = s;
                    if (full < 0) begin
                        fail("marker outside the updates sent around the walk");
                        full = seq;
                    end
                    h = full % 256;
                    expect_pass(w, h);
                    pass_open = 1;
                    pass_free = pw_free[w];
                end
                if (pass_free == 0) begin
                    ok = 1;
                    if (exp_at >= exp_n) begin
                        ok = 0;
                    end else begin
                        if (res_key_match != exp_match[exp_at][K-1:0]) ok = 0;
                        if (res_key_end != exp_end[exp_at][K-1:0]) ok = 0;
                        for (k = 0; k < K; k = k + 1) begin
                            if (res_key_end[k] && res_key_reason[3*k +: 3] != exp_reason[exp_at][k]) ok = 0;
                            if (res_key_op[OPB*k +: OPB] != pw_kop[w][k][OPB-1:0] && pw_kvalid[w][k] != 0) ok = 0;
                        end
                        if (res_entry != exp_entry[exp_at][0]) ok = 0;
                        if (exp_entry[exp_at] != 0) begin
                            if (res_slot != exp_slot[exp_at][8:0]) ok = 0;
                            if (res_pred_head != exp_head[exp_at][0]) ok = 0;
                            if (exp_head[exp_at] == 0 && res_pred != exp_pred[exp_at][8:0]) ok = 0;
                            if (exp_stamp[exp_at] >= 0 && res_stamp != exp_stamp[exp_at][27:0]) ok = 0;
                        end
                    end
                    checks = checks + 1;
                    if (!ok) begin
                        fail("record differs from the list model");
                        $display("  pass %0d record %0d of %0d: got match %b end %b reason %h slot %0d pred %0d head %0d stamp %0d",
                                 pw_head, exp_at, exp_n, res_key_match, res_key_end, res_key_reason,
                                 res_slot, res_pred, res_pred_head, res_stamp);
                        if (exp_at < exp_n)
                            $display("  expected match %b end %b slot %0d pred %0d head %0d stamp %0d",
                                     exp_match[exp_at][K-1:0], exp_end[exp_at][K-1:0], exp_slot[exp_at],
                                     exp_pred[exp_at], exp_head[exp_at], exp_stamp[exp_at]);
                    end
                    exp_at = exp_at + 1;
                    if (exp_at >= exp_n) begin
                        pass_open = 0;
                        passes_done = passes_done + 1;
                        first_pass_end = passes_done == 1 ? cycle : first_pass_end;
                        prev_pass_end = last_pass_end;
                        last_pass_end = cycle;
                        if (pw_resume[w] != 0)
                            slot_locked[pw_slot[w]] = slot_locked[pw_slot[w]] - 1;
                        pw_head = pw_head + 1;
                    end
                end else begin
                    // free-form pass: records are collected by the directed case
                    free_records = free_records + 1;
                    free_last_end = res_key_end;
                    free_last_reason = res_key_reason;
                    free_last_slot = res_slot;
                    free_last_stamp = res_stamp;
                    if ((free_seen_end | res_key_end) == pw_kvalid_mask(w)) begin
                        pass_open = 0;
                        free_seen_end = 0;
                        passes_done = passes_done + 1;
                        last_pass_end = cycle;
                        pw_head = pw_head + 1;
                    end else begin
                        free_seen_end = free_seen_end | res_key_end;
                    end
                end
            end
        end
    endtask

    always @(posedge clk) begin
        #2;
        if (!rst && res_valid)
            check_record;
    end

    // ---------------------------------------------------------------- unknown control outputs
    // Only a four-state simulator can see these, because Verilator resolves them.
    integer unknown_reported = 0;

    always @(posedge clk) begin
        #2;
        if (!rst && cycle > 8 && unknown_reported == 0 &&
            ^{walk_ready, update_ready, res_valid, data_valid, idle, count, head_valid, marker,
              ecc_corrected, ecc_uncorrected} === 1'bx) begin
            unknown_reported = 1;
            fail("unknown value on a control output after reset");
        end
    end

    // ---------------------------------------------------------------- data monitor
    integer data_beats = 0;
    reg [107:0] data_collect;
    reg         data_collect_single;
    reg         data_collect_double;
    integer     scrub_answers = 0;
    reg         scrub_single;
    reg         scrub_double;

    always @(posedge clk) begin
        #2;
        if (!rst && data_valid) begin
            if (data_scrub) begin
                scrub_answers = scrub_answers + 1;
                scrub_single = data_single;
                scrub_double = data_double;
            end else begin
                data_collect[107 - 36 * data_beat -: 36] = data_word;
                if (data_beat != data_beats % 3)
                    fail("drain beats out of order");
                data_beats = data_beats + 1;
                data_collect_single = data_single;
                data_collect_double = data_double;
            end
        end
    end

    // ---------------------------------------------------------------- request driving
    reg walk_ready_prev = 1'b0;
    reg update_ready_prev = 1'b0;

    always @(posedge clk) begin
        walk_ready_prev <= walk_ready;
        update_ready_prev <= update_ready;
    end

    // Requests are presented 1 ns after a posedge. The lane allows a request
    // when its ready flag was high in this cycle or the one before.
    task present;
        input is_walk;
        begin
            while (!(is_walk ? (walk_ready || walk_ready_prev) : (update_ready || update_ready_prev))) begin
                @(posedge clk);
                #1;
            end
            req_valid = 1'b1;
            @(posedge clk);
            #1;
            req_valid = 1'b0;
        end
    endtask

    task wait_idle;
        integer n;
        begin
            n = 0;
            @(posedge clk);
            #1;
            while (!(idle && pw_head == pw_tail) && n < 20000) begin
                @(posedge clk);
                #1;
                n = n + 1;
            end
            if (n >= 20000)
                fail("lane never became idle");
            repeat (3) @(posedge clk);
            #1;
        end
    endtask

    // own generator, so that SEED gives the same sequence in every simulator
    reg [31:0] random_state = 32'd0;

    function integer random_below;
        input integer n;
        begin
            if (random_state == 32'd0)
                random_state = 32'h9E3779B9 ^ SEED;
            random_state = random_state * 32'd1664525 + 32'd1013904223;
            random_below = {1'b0, random_state[30:0]} % n;
        end
    endfunction

    function integer free_slot;
        input integer dummy;
        integer s;
        begin
            s = random_below(512);
            while (slot_used[s] != 0 || slot_locked[s] != 0 || slot_bad[s] != 0)
                s = (s + 1) % 512;
            free_slot = s + 0 * dummy;
        end
    endfunction

    task send_insert;
        input integer comm;
        input integer src;
        input integer tag;
        integer s, e;
        begin
            s = free_slot(0);
            e = ent_count;
            ent_count = ent_count + 1;
            ent_comm[e] = comm;
            ent_src[e] = src;
            ent_tag[e] = tag;
            ent_stamp[e] = stamp_counter;
            ent_slot[e] = s;
            stamp_counter = stamp_counter + 1;
            slot_used[s] = 1;
            view_id[view_len] = e;
            view_len = view_len + 1;
            seq = seq + 1;
            take_snapshot;
            req_op = OP_INSERT;
            req_slot = s[8:0];
            req_key_comm[15:0] = comm[15:0];
            req_key_src[15:0] = src[15:0];
            req_key_tag[30:0] = tag[30:0];
            req_stamp = ent_stamp[e][27:0];
            req_seq = seq[SEQB-1:0];
            present(0);
        end
    endtask

    task send_remove;
        input integer pos;
        integer i, e;
        begin
            e = view_id[pos];
            req_op = OP_REMOVE;
            req_slot = ent_slot[e][8:0];
            req_pred_head = pos == 0;
            req_pred = pos == 0 ? 9'd0 : ent_slot[view_id[pos - 1]][8:0];
            req_next_none = pos == view_len - 1;
            req_next = pos == view_len - 1 ? 9'd0 : ent_slot[view_id[pos + 1]][8:0];
            for (i = pos; i < view_len - 1; i = i + 1)
                view_id[i] = view_id[i + 1];
            view_len = view_len - 1;
            slot_used[ent_slot[e]] = 0;
            seq = seq + 1;
            take_snapshot;
            req_seq = seq[SEQB-1:0];
            present(0);
        end
    endtask

    task send_clear;
        integer i;
        begin
            for (i = 0; i < view_len; i = i + 1)
                slot_used[ent_slot[view_id[i]]] = 0;
            view_len = 0;
            seq = seq + 1;
            take_snapshot;
            req_op = OP_CLEAR;
            req_seq = seq[SEQB-1:0];
            present(0);
        end
    endtask

    // key k of the walk being built
    task set_key;
        input integer k;
        input integer valid;
        input integer all;
        input integer comm;
        input integer src;
        input integer any_src;
        input integer tag;
        input integer any_tag;
        input integer bounded;
        input integer bound;
        integer w;
        begin
            w = pw_tail % 64;
            pw_kvalid[w][k] = valid;
            pw_kop[w][k] = op_tag % 128;
            op_tag = op_tag + 1;
            pw_kall[w][k] = all;
            pw_kcomm[w][k] = comm;
            pw_ksrc[w][k] = src;
            pw_kanysrc[w][k] = any_src;
            pw_ktag[w][k] = tag;
            pw_kanytag[w][k] = any_tag;
            pw_kbounded[w][k] = bounded;
            pw_kbound[w][k] = bound;
            req_key_valid[k] = valid[0];
            req_key_op[OPB*k +: OPB] = pw_kop[w][k][OPB-1:0];
            req_key_all[k] = all[0];
            req_key_comm[16*k +: 16] = comm[15:0];
            req_key_src[16*k +: 16] = src[15:0];
            req_key_any_src[k] = any_src[0];
            req_key_tag[31*k +: 31] = tag[30:0];
            req_key_any_tag[k] = any_tag[0];
            req_key_bounded[k] = bounded[0];
            req_key_bound[28*k +: 28] = bound[27:0];
        end
    endtask

    task send_walk;
        input integer resume;
        input integer slot;
        input integer horizon;
        input integer free_form;
        integer w;
        begin
            w = pw_tail % 64;
            pw_resume[w] = resume;
            pw_slot[w] = slot;
            pw_horizon[w] = horizon;
            pw_seq[w] = seq;
            pw_free[w] = free_form;
            if (resume != 0)
                slot_locked[slot] = slot_locked[slot] + 1;
            pw_tail = pw_tail + 1;
            req_op = resume != 0 ? OP_RESUME : OP_WALK;
            req_slot = slot[8:0];
            req_stamp = horizon[27:0];
            present(1);
        end
    endtask

    // random key, usually built from a live entry so that passes find matches
    task random_key;
        input integer k;
        input integer valid;
        integer e, comm, src, tag, any_src, any_tag, all, bounded, bound;
        begin
            comm = 1 + random_below(2);
            src = 5 + random_below(3);
            tag = 9 + random_below(4);
            if (view_len > 0 && random_below(10) < 7) begin
                e = view_id[random_below(view_len)];
                comm = ent_comm[e];
                src = ent_src[e];
                tag = ent_tag[e];
            end
            any_src = random_below(10) < 3;
            any_tag = random_below(10) < 3;
            all = random_below(40) == 0;
            bounded = 0;
            bound = 0;
            if (view_len > 0 && random_below(10) < 2) begin
                bounded = 1;
                bound = ent_stamp[view_id[random_below(view_len)]];
            end
            set_key(k, valid, all, comm, src, any_src, tag, any_tag, bounded, bound);
        end
    endtask

    // ---------------------------------------------------------------- directed helpers
    task walk_all_keys_same;
        input integer comm;
        input integer src;
        input integer tag;
        integer k;
        begin
            for (k = 0; k < K; k = k + 1)
                set_key(k, 1, 0, comm, src, 0, tag, 0, 0, 0);
            send_walk(0, 0, stamp_counter, 0);
        end
    endtask

    task fill_bucket;
        input integer n;
        input integer tag_every;
        integer i;
        begin
            for (i = 0; i < n; i = i + 1)
                send_insert(1, 5, (tag_every != 0 && (i % tag_every) == tag_every - 1) ? 7 : 9);
        end
    endtask

    task empty_bucket;
        begin
            send_clear;
            wait_idle;
        end
    endtask

    task expect_equal;
        input integer got;
        input integer want;
        input [8*64-1:0] what;
        begin
            checks = checks + 1;
            if (got != want) begin
                fail(what);
                $display("  got %0d, expected %0d", got, want);
            end
        end
    endtask

    // ---------------------------------------------------------------- timing of requests
    integer t0, t1, i, j, n, k, pos, e, h, x;
    integer cycles_walk, cycles_resume, cycles_insert, cycles_remove_head, cycles_remove_deep;

    task time_passes;
        input integer depth;
        input integer passes;
        output integer per_pass;
        integer p;
        begin
            empty_bucket;
            fill_bucket(depth + WINDOW_DEPTH, 0);
            wait_idle;
            // keys that never match walk to the tail: depth entries behind the window
            passes_done = 0;
            for (p = 0; p < passes; p = p + 1) begin
                for (k = 0; k < K; k = k + 1)
                    set_key(k, 1, 0, 1, 5, 0, 3, 0, 0, 0);
                send_walk(0, 0, stamp_counter, 0);
            end
            wait_idle;
            per_pass = (last_pass_end - first_pass_end) / (passes - 1);
        end
    endtask

    // ---------------------------------------------------------------- test
    initial begin
        for (i = 0; i < 512; i = i + 1) begin
            slot_used[i] = 0;
            slot_locked[i] = 0;
            slot_bad[i] = 0;
        end
        take_snapshot;

        repeat (5) @(posedge clk);
        #1;
        rst = 1'b0;

        // ready flags stay low in the first cycle after reset
        expect_equal(walk_ready, 0, "walk_ready in the first cycle after reset");
        @(posedge clk);
        #1;

        // ------------------------------------------------ empty bucket
        walk_all_keys_same(1, 5, 9);
        wait_idle;

        // ------------------------------------------------ window and a short chain
        fill_bucket(6, 3);
        walk_all_keys_same(1, 5, 7);
        walk_all_keys_same(1, 5, 9);
        wait_idle;
        expect_equal(count, 6, "count after six inserts");

        // ------------------------------------------------ head, middle and tail removals
        send_remove(0);
        walk_all_keys_same(1, 5, 9);
        send_remove(2);
        send_remove(view_len - 1);
        walk_all_keys_same(1, 5, 7);
        wait_idle;
        expect_equal(count, view_len, "count after removals");
        expect_equal(head_slot, ent_slot[view_id[0]], "head slot after removals");
        expect_equal(tail_slot, ent_slot[view_id[view_len - 1]], "tail slot after removals");

        // ------------------------------------------------ resume from a live entry and from a removed tail
        x = ent_slot[view_id[1]];
        for (k = 0; k < K; k = k + 1)
            set_key(k, 1, 0, 1, 5, 0, 9, 0, 0, 0);
        send_walk(1, x, stamp_counter, 0);
        wait_idle;
        x = ent_slot[view_id[view_len - 1]];
        send_remove(view_len - 1);
        slot_locked[x] = 1;
        send_insert(1, 5, 9);
        wait_idle;
        // the removed tail still links to itself
        for (k = 0; k < K; k = k + 1)
            set_key(k, 1, 0, 1, 5, 0, 9, 0, 0, 0);
        send_walk(1, x, stamp_counter, 1);
        wait_idle;
        expect_equal(free_records, 1, "resume from a removed tail: one record");
        expect_equal(free_last_end, (1 << K) - 1, "resume from a removed tail: every key ends");
        expect_equal(free_last_reason[2:0], END_TAIL, "resume from a removed tail: reason TAIL");
        expect_equal(free_last_slot, x, "resume from a removed tail: entry");
        slot_locked[x] = 0;

        // ------------------------------------------------ horizon, bound, limit and spare depth
        empty_bucket;
        fill_bucket(12, 1);
        set_key(0, 1, 0, 1, 5, 0, 7, 0, 0, 0);
        if (K > 1)
            set_key(1, 1, 0, 1, 0, 1, 7, 0, 1, ent_stamp[view_id[2]]);
        for (k = 2; k < K; k = k + 1)
            set_key(k, 1, 0, 2, 5, 0, 7, 0, 0, 0);
        send_walk(0, 0, ent_stamp[view_id[9]], 0);
        set_key(0, 1, 0, 1, 5, 0, 9, 1, 0, 0);
        for (k = 1; k < K; k = k + 1)
            set_key(k, 1, 0, 1, 5, 0, 9, 0, 0, 0);
        send_walk(0, 0, stamp_counter, 0);
        wait_idle;

        // ------------------------------------------------ bound lowered while the pass runs
        empty_bucket;
        fill_bucket(40, 0);
        wait_idle;
        free_records = 0;
        set_key(0, 1, 0, 1, 0, 1, 3, 0, 0, 0);
        for (k = 1; k < K; k = k + 1)
            set_key(k, 0, 0, 0, 0, 0, 0, 0, 0, 0);
        send_walk(0, 0, stamp_counter, 1);
        repeat (8) @(posedge clk);
        #1;
        bound_valid = 1'b1;
        bound_op = pw_kop[(pw_tail - 1) % 64][0][OPB-1:0];
        // The walk is near entry 6 when the bound arrives, so a bound at entry 30
        // is in force long before the walk reaches it.
        bound_stamp = ent_stamp[view_id[30]][27:0];
        @(posedge clk);
        #1;
        bound_valid = 1'b0;
        wait_idle;
        expect_equal(free_records, 1, "lowered bound: one record");
        expect_equal(free_last_reason[2:0], END_BOUND, "lowered bound: reason BOUND");
        expect_equal(free_last_stamp, ent_stamp[view_id[31]], "lowered bound: ends at the first newer entry");

        // ------------------------------------------------ corrected and uncorrectable words
        empty_bucket;
        fill_bucket(WINDOW_DEPTH + 3, 0);
        wait_idle;
        // the next write is the old tail's relink, behind the window
        n = corrected_seen;
        inject_select = 3'd3;
        inject_double = 1'b0;
        inject_arm = 1'b1;
        @(posedge clk);
        #1;
        inject_arm = 1'b0;
        fill_bucket(4, 2);
        wait_idle;
        walk_all_keys_same(1, 5, 7);
        wait_idle;
        expect_equal(corrected_seen - n, 1, "one corrected word in a walk");
        walk_all_keys_same(1, 5, 7);
        wait_idle;
        expect_equal(corrected_seen - n, 1, "the corrected word was written back");

        n = uncorrected_seen;
        e = view_id[view_len - 1];
        inject_select = 3'd5;
        inject_double = 1'b1;
        inject_arm = 1'b1;
        @(posedge clk);
        #1;
        inject_arm = 1'b0;
        send_insert(1, 5, 9);
        wait_idle;
        slot_bad[ent_slot[e]] = 1;
        walk_all_keys_same(1, 5, 3);
        wait_idle;
        expect_equal(uncorrected_seen - n, 1, "one uncorrectable word in a walk");

        // scrub and drain of the damaged word
        req_op = OP_SCRUB;
        req_slot = ent_slot[e][8:0];
        n = scrub_answers;
        present(0);
        wait_idle;
        expect_equal(scrub_answers - n, 1, "scrub answers once");
        expect_equal(scrub_double, 1, "scrub reports the uncorrectable word");
        req_op = OP_DRAIN;
        req_slot = ent_slot[view_id[1]][8:0];
        data_beats = 0;
        present(0);
        wait_idle;
        expect_equal(data_beats, 3, "drain sends three beats");
        expect_equal(data_collect[107:92], ent_comm[view_id[1]], "drain comm");
        expect_equal(data_collect[91:76], ent_src[view_id[1]], "drain src");
        expect_equal(data_collect[75:45], ent_tag[view_id[1]], "drain tag");
        expect_equal(data_collect[44:36], ent_slot[view_id[2]], "drain next");
        expect_equal(data_collect[35:8], ent_stamp[view_id[1]], "drain stamp");
        slot_bad[ent_slot[e]] = 0;
        empty_bucket;

        // scrub of a corrected word writes it back
        fill_bucket(WINDOW_DEPTH + 2, 0);
        wait_idle;
        inject_select = 3'd7;
        inject_double = 1'b0;
        inject_arm = 1'b1;
        @(posedge clk);
        #1;
        inject_arm = 1'b0;
        send_insert(1, 6, 9);
        wait_idle;
        req_op = OP_SCRUB;
        req_slot = ent_slot[view_id[view_len - 2]][8:0];
        present(0);
        wait_idle;
        expect_equal(scrub_single, 1, "scrub finds the corrected word");
        present(0);
        wait_idle;
        expect_equal(scrub_single, 0, "scrub wrote the word back");

        // window reload
        req_op = OP_REFILL;
        present(0);
        walk_all_keys_same(1, 6, 9);
        wait_idle;
        empty_bucket;

        // ------------------------------------------------ request timing
        time_passes(8, 8, cycles_walk);
        $display("timing: walk of 8 entries behind the window, %0d cycles per pass", cycles_walk);
        time_passes(1, 8, cycles_walk);
        $display("timing: walk of 1 entry behind the window, %0d cycles per pass", cycles_walk);
        time_passes(0, 8, cycles_walk);
        $display("timing: walk of the window alone, %0d cycles per pass", cycles_walk);
        x = ent_slot[view_id[0]];
        passes_done = 0;
        for (i = 0; i < 8; i = i + 1) begin
            for (k = 0; k < K; k = k + 1)
                set_key(k, 1, 0, 1, 5, 0, 3, 0, 0, 0);
            send_walk(1, x, stamp_counter, 0);
        end
        wait_idle;
        cycles_resume = (last_pass_end - first_pass_end) / 7;
        $display("timing: resume from the tail, %0d cycles per pass", cycles_resume);
        empty_bucket;
        marker_moves = 0;
        fill_bucket(17, 0);
        wait_idle;
        cycles_insert = (marker_last - marker_first) / (marker_moves - 1);
        $display("timing: insert behind a tail, %0d cycles each", cycles_insert);
        marker_moves = 0;
        for (i = 0; i < 9; i = i + 1)
            send_remove(0);
        wait_idle;
        cycles_remove_head = (marker_last - marker_first) / (marker_moves - 1);
        $display("timing: head removal with refill, %0d cycles each", cycles_remove_head);
        marker_moves = 0;
        for (i = 0; i < 5; i = i + 1)
            send_remove(view_len - 1);
        wait_idle;
        cycles_remove_deep = (marker_last - marker_first) / (marker_moves - 1);
        $display("timing: tail removal with a predecessor read, %0d cycles each", cycles_remove_deep);
        empty_bucket;

        // ------------------------------------------------ random traffic
        // Single-bit faults must not show in any record. A fault is armed only
        // while the lane is idle and is taken by the insert that follows, because
        // a fault taken by the lane's own write-back would end a pass with ERROR.
        for (n = 0; n < OPERATIONS; n = n + 1) begin
            if (random_below(20) == 0 && view_len < LONG - 10) begin
                wait_idle;
                inject_select = random_below(8);
                inject_double = 1'b0;
                inject_arm = 1'b1;
                @(posedge clk);
                #1;
                inject_arm = 1'b0;
                send_insert(1 + random_below(2), 5 + random_below(3), 9 + random_below(4));
            end
            j = random_below(100);
            if (j < 34 && view_len < LONG - 10) begin
                send_insert(1 + random_below(2), 5 + random_below(3), 9 + random_below(4));
            end else if (j < 58 && view_len > 0) begin
                pos = random_below(10) < 4 ? 0 : random_below(10) < 5 ? view_len - 1 : random_below(view_len);
                if (slot_locked[ent_slot[view_id[pos]]] == 0)
                    send_remove(pos);
            end else if (j < 90) begin
                for (k = 0; k < K; k = k + 1)
                    random_key(k, k == 0 || random_below(4) != 0);
                h = stamp_counter;
                if (view_len > 0 && random_below(10) < 2)
                    h = ent_stamp[view_id[random_below(view_len)]];
                send_walk(0, 0, h, 0);
            end else if (j < 99 && view_len > 0) begin
                for (k = 0; k < K; k = k + 1)
                    random_key(k, k == 0 || random_below(4) != 0);
                send_walk(1, ent_slot[view_id[random_below(view_len)]], stamp_counter, 0);
            end else begin
                wait_idle;
            end
            if (random_below(8) == 0) begin
                @(posedge clk);
                #1;
            end
            // keep the outstanding work within the sequence window of the marker
            while (pw_tail - pw_head > 40) begin
                @(posedge clk);
                #1;
            end
        end
        wait_idle;
        expect_equal(count, view_len, "count after random traffic");
        checks = checks + 1;
        if (corrected_seen < 10)
            fail("random traffic corrected fewer than ten words");
        expect_equal(uncorrected_seen, 2, "no uncorrectable word in random traffic");

        $display("records %0d, passes %0d, checks %0d, corrected %0d, uncorrectable %0d",
                 records, passes_done, checks, corrected_seen, uncorrected_seen);
        if (errors == 0)
            $display("PASS tb_match_lane_smoke W=%0d K=%0d", WINDOW_DEPTH, K);
        else
            $display("FAIL tb_match_lane_smoke: %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL tb_match_lane_smoke: time-out");
        $finish;
    end

endmodule

`default_nettype wire
