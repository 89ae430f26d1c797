// ============================================================================
// tb_match_lane_smoke.v : bucket lane against a linear-list model
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

// Each pass is checked entry by entry. The entries that the lane decides on
// are taken from its check stage, their order is checked against the list at
// the pass's marker, and the records are checked against the rules applied
// to that order. Updates run beside passes, so the list that a pass reads may
// lose entries removed after its marker and gain entries inserted after it.

module tb_match_lane_smoke #(
    parameter KEYS       = 3,
    parameter OPERATIONS = 6000,
    parameter SEED       = 1,
    parameter TRACE      = 0
);

    localparam K     = KEYS;
    localparam OPB   = 7;
    localparam SEQB  = 8;
    localparam LONG  = 120;
    localparam WQ    = 256;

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

    localparam NEVER = 32'h7fffffff;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    // ---------------------------------------------------------------- lane
    reg              req_valid = 1'b0;
    reg  [2:0]       req_op = 3'd0;
    reg  [OPB-1:0]   req_tag_op = 0;
    reg              req_all = 1'b0;
    reg  [15:0]      req_comm = 0;
    reg  [15:0]      req_src = 0;
    reg  [30:0]      req_tag = 0;
    reg              req_any_src = 1'b0;
    reg              req_any_tag = 1'b0;
    reg  [2:0]       req_limit = 3'd1;
    reg  [2:0]       req_spare = 3'd0;
    reg              req_bounded = 1'b0;
    reg  [27:0]      req_bound = 0;
    reg              req_head = 1'b0;
    reg  [27:0]      req_stamp = 0;
    reg  [8:0]       req_slot = 0;
    reg  [8:0]       req_pred = 0;
    reg              req_pred_head = 1'b0;
    reg  [8:0]       req_next = 0;
    reg              req_next_none = 1'b0;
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
    wire             res_resume;
    wire [27:0]      res_horizon;
    wire             res_horizon_none;
    wire [K*OPB-1:0] res_key_op;
    wire [K-1:0]     res_key_match;
    wire [K-1:0]     res_key_end;
    wire [K*3-1:0]   res_key_reason;
    wire             res_entry;
    wire [8:0]       res_slot;
    wire [8:0]       res_pred;
    wire             res_pred_head;
    wire [8:0]       res_next;
    wire             res_tail;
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
    wire [27:0]      tail_stamp;
    wire             ecc_corrected;
    wire             ecc_uncorrected;

    match_lane #(
        .WINDOW_DEPTH (1),
        .KEYS         (K),
        .OP_BITS      (OPB),
        .SEQ_BITS     (SEQB)
    ) dut (
        .clk              (clk),
        .rst              (rst),
        .req_valid        (req_valid),
        .req_op           (req_op),
        .req_tag_op       (req_tag_op),
        .req_all          (req_all),
        .req_comm         (req_comm),
        .req_src          (req_src),
        .req_tag          (req_tag),
        .req_any_src      (req_any_src),
        .req_any_tag      (req_any_tag),
        .req_limit        (req_limit),
        .req_spare        (req_spare),
        .req_bounded      (req_bounded),
        .req_bound        (req_bound),
        .req_head         (req_head),
        .req_stamp        (req_stamp),
        .req_slot         (req_slot),
        .req_pred         (req_pred),
        .req_pred_head    (req_pred_head),
        .req_next         (req_next),
        .req_next_none    (req_next_none),
        .req_seq          (req_seq),
        .bound_valid      (bound_valid),
        .bound_op         (bound_op),
        .bound_stamp      (bound_stamp),
        .inject_arm       (inject_arm),
        .inject_double    (inject_double),
        .inject_select    (inject_select),
        .walk_ready       (walk_ready),
        .update_ready     (update_ready),
        .res_valid        (res_valid),
        .res_marker       (res_marker),
        .res_resume       (res_resume),
        .res_horizon      (res_horizon),
        .res_horizon_none (res_horizon_none),
        .res_key_op       (res_key_op),
        .res_key_match    (res_key_match),
        .res_key_end      (res_key_end),
        .res_key_reason   (res_key_reason),
        .res_entry        (res_entry),
        .res_slot         (res_slot),
        .res_pred         (res_pred),
        .res_pred_head    (res_pred_head),
        .res_next         (res_next),
        .res_tail         (res_tail),
        .res_stamp        (res_stamp),
        .data_valid       (data_valid),
        .data_scrub       (data_scrub),
        .data_beat        (data_beat),
        .data_slot        (data_slot),
        .data_word        (data_word),
        .data_single      (data_single),
        .data_double      (data_double),
        .marker           (marker),
        .idle             (idle),
        .count            (count),
        .head_valid       (head_valid),
        .head_slot        (head_slot),
        .head_stamp       (head_stamp),
        .tail_slot        (tail_slot),
        .tail_stamp       (tail_stamp),
        .ecc_corrected    (ecc_corrected),
        .ecc_uncorrected  (ecc_uncorrected)
    );

    // ---------------------------------------------------------------- bookkeeping
    integer errors = 0;
    integer checks = 0;
    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task fail;
        input [8*72-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL cycle %0d: %0s", cycle, what);
        end
    endtask

    task expect_equal;
        input integer got;
        input integer want;
        input [8*72-1:0] what;
        begin
            checks = checks + 1;
            if (got != want) begin
                fail(what);
                if (errors <= 20)
                    $display("  got %0d, expected %0d", got, want);
            end
        end
    endtask

    // ---------------------------------------------------------------- entries and the list
    // Entry e is one inserted header, and the list holds entry numbers.
    integer ent_comm    [0:16383];
    integer ent_src     [0:16383];
    integer ent_tag     [0:16383];
    integer ent_stamp   [0:16383];
    integer ent_slot    [0:16383];
    integer ent_added   [0:16383];
    integer ent_removed [0:16383];
    integer ent_count = 0;

    integer view_len = 0;
    integer view_id [0:511];
    integer slot_entry [0:511];
    integer slot_used  [0:511];
    integer slot_cool  [0:511];
    integer slot_hold  [0:511];
    integer slot_bad   [0:511];

    // the list after each update, by sequence number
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

    function older;
        input integer a;
        input integer b;
        reg [27:0] d;
        begin
            d = a[27:0] - b[27:0];
            older = d[27];
        end
    endfunction

    // ---------------------------------------------------------------- walk requests
    integer wq_sent = 0;
    integer wq_started = 0;
    integer wq_done = 0;
    integer wq_resume  [0:WQ-1];
    integer wq_head    [0:WQ-1];
    integer wq_slot    [0:WQ-1];
    integer wq_stamp   [0:WQ-1];
    integer wq_seq     [0:WQ-1];
    integer wq_sent_at [0:WQ-1];
    integer wq_free    [0:WQ-1];
    integer wq_op      [0:WQ-1];
    integer wq_all     [0:WQ-1];
    integer wq_comm    [0:WQ-1];
    integer wq_src     [0:WQ-1];
    integer wq_any_src [0:WQ-1];
    integer wq_tag     [0:WQ-1];
    integer wq_any_tag [0:WQ-1];
    integer wq_limit   [0:WQ-1];
    integer wq_spare   [0:WQ-1];
    integer wq_bounded [0:WQ-1];
    integer wq_bound   [0:WQ-1];
    integer op_tag = 0;

    function satisfies;
        input integer w;
        input integer e;
        begin
            satisfies = wq_all[w] != 0 ||
                        (ent_comm[e] == wq_comm[w] &&
                         (wq_any_src[w] != 0 || ent_src[e] == wq_src[w]) &&
                         (wq_any_tag[w] != 0 || ent_tag[e] == wq_tag[w]));
        end
    endfunction

    // ---------------------------------------------------------------- pass in progress
    integer pass_open = 0;
    integer pass_free = 0;
    integer pass_first = 0;
    integer pass_keys = 0;
    integer pass_seq = 0;
    integer pass_snap = 0;
    integer pass_resume = 0;
    integer pass_horizon = 0;
    integer pass_horizon_none = 0;
    integer pass_marker = 0;
    integer pass_at = 0;
    integer pass_prev = -1;
    integer pass_entries = 0;
    integer pass_beyond = 0;
    integer pass_loose = 0;
    integer passes = 0;
    integer pass_start_cycle = 0;
    integer pass_end_cycle = 0;
    integer key_active  [0:K-1];
    integer key_found   [0:K-1];
    integer key_matches [0:K-1];
    integer key_spare   [0:K-1];

    // expected records
    integer xq_put = 0;
    integer xq_get = 0;
    integer xq_match  [0:63];
    integer xq_end    [0:63];
    integer xq_reason [0:63][0:K-1];
    integer xq_entry  [0:63];
    integer xq_slot   [0:63];
    integer xq_pred   [0:63];
    integer xq_head   [0:63];
    integer xq_stamp  [0:63];
    integer xq_tail   [0:63];
    integer xq_next   [0:63];
    integer xq_free   [0:63];
    integer records = 0;

    // timing marks
    integer gap_sum = 0;
    integer gap_count = 0;
    integer go_count = 0;
    integer go_first = 0;
    integer go_last = 0;

    function integer full_seq;
        input integer low;
        input integer from;
        integer s;
        begin
            full_seq = -1;
            for (s = from; s <= seq; s = s + 1)
                if ((s % 256) == low)
                    full_seq = s;
        end
    endfunction

    function integer list_position;
        input integer snap;
        input integer slot;
        integer i;
        begin
            list_position = -1;
            for (i = 0; i < snap_len[snap]; i = i + 1)
                if (ent_slot[snap_id[snap][i]] == slot)
                    list_position = i;
        end
    endfunction

    task open_pass;
        integer k, full, w;
        begin
            if (pass_open != 0)
                fail("pass started before the previous one ended");
            pass_first = wq_started;
            pass_keys = dut.stage_count;
            if (pass_keys < 1 || pass_keys > K || wq_started + pass_keys > wq_sent)
                fail("pass takes keys that were not sent");
            for (k = 0; k < pass_keys; k = k + 1) begin
                w = (pass_first + k) % WQ;
                if (wq_resume[w] != 0 && pass_keys != 1)
                    fail("RESUME shares a pass");
                key_active[k] = 1;
                key_found[k] = 0;
                key_matches[k] = 0;
                key_spare[k] = 0;
            end
            for (k = pass_keys; k < K; k = k + 1)
                key_active[k] = 0;
            wq_started = wq_started + pass_keys;
            w = pass_first % WQ;
            pass_resume = wq_resume[w];
            pass_free = wq_free[w];
            full = full_seq(dut.marker, wq_seq[w]);
            if (full < 0) begin
                fail("lane marker outside the updates sent around the walk");
                full = seq;
            end
            pass_seq = full;
            pass_snap = full % 256;
            if (pass_resume != 0) begin
                pass_horizon = wq_stamp[w];
                pass_horizon_none = 0;
                pass_marker = wq_seq[w] % 256;
            end else begin
                pass_horizon_none = snap_len[pass_snap] == 0;
                pass_horizon = pass_horizon_none ? 0 : ent_stamp[snap_id[pass_snap][snap_len[pass_snap] - 1]];
                pass_marker = full % 256;
            end
            pass_at = 0;
            pass_prev = -1;
            pass_entries = 0;
            pass_beyond = 0;
            pass_loose = 0;
            if (pass_resume != 0 && wq_head[w] == 0) begin
                pass_at = list_position(pass_snap, wq_slot[w]);
                if (pass_at < 0)
                    pass_loose = 1;
                else
                    pass_at = pass_at + 1;
            end
            pass_open = 1;
            passes = passes + 1;
            if (go_count > 0) begin
                gap_sum = gap_sum + cycle - pass_end_cycle;
                gap_count = gap_count + 1;
            end
            pass_start_cycle = cycle;
            if (go_count == 0)
                go_first = cycle;
            go_last = cycle;
            go_count = go_count + 1;
        end
    endtask

    function integer active_mask;
        input integer dummy;
        integer k;
        begin
            active_mask = 0;
            for (k = 0; k < K; k = k + 1)
                if (key_active[k] != 0)
                    active_mask = active_mask | (1 << k);
            active_mask = active_mask + 0 * dummy;
        end
    endfunction

    task close_pass;
        input integer dummy;
        integer k, w;
        begin
            pass_open = 0;
            wq_done = wq_done + pass_keys;
            pass_end_cycle = cycle - dummy;
            for (k = 0; k < pass_keys; k = k + 1) begin
                w = (pass_first + k) % WQ;
                if (wq_resume[w] != 0 && wq_head[w] == 0)
                    slot_hold[wq_slot[w]] = slot_hold[wq_slot[w]] - 1;
            end
        end
    endtask

    // one entry decided by the lane
    task decide_entry;
        input integer slot;
        input integer skip;
        input integer empty;
        input integer tail;
        integer e, k, w, m, en, newer_entry, any_active, x;
        integer reason [0:K-1];
        begin
            if (pass_open == 0) begin
                fail("lane decided an entry outside a pass");
            end else if (pass_free != 0) begin
                pass_entries = pass_entries + 1;
            end else begin
                m = 0;
                en = 0;
                for (k = 0; k < K; k = k + 1)
                    reason[k] = END_TAIL;
                e = slot_entry[slot];
                newer_entry = 0;
                if (empty != 0) begin
                    if (snap_len[pass_snap] != 0 || pass_entries != 0)
                        fail("record without an entry from a list that is not empty");
                end else if (skip != 0) begin
                    if (pass_entries != 0 || pass_resume == 0)
                        fail("named entry of a RESUME out of place");
                    if (slot != wq_slot[pass_first % WQ])
                        fail("RESUME read another entry than the one named");
                end else if (pass_loose == 0) begin
                    // order against the list at the marker
                    while (pass_at < snap_len[pass_snap] && snap_id[pass_snap][pass_at] != e) begin
                        x = snap_id[pass_snap][pass_at];
                        if (ent_removed[x] <= pass_seq || ent_removed[x] == NEVER) begin
                            fail("pass passed over an entry that was not removed after its marker");
                            if (errors <= 20)
                                $display("  pass %0d skipped slot %0d (entry %0d) for slot %0d", passes, ent_slot[x], x, slot);
                        end
                        pass_at = pass_at + 1;
                    end
                    if (pass_at < snap_len[pass_snap]) begin
                        pass_at = pass_at + 1;
                    end else begin
                        newer_entry = 1;
                        if (ent_added[e] <= pass_seq || pass_beyond != 0) begin
                            fail("pass read an entry that is not in its list");
                            if (errors <= 20)
                                $display("  pass %0d slot %0d entry %0d", passes, slot, e);
                        end
                        pass_beyond = 1;
                    end
                    if (tail != 0 && pass_at < snap_len[pass_snap]) begin
                        for (x = pass_at; x < snap_len[pass_snap]; x = x + 1)
                            if (ent_removed[snap_id[pass_snap][x]] <= pass_seq ||
                                ent_removed[snap_id[pass_snap][x]] == NEVER)
                                fail("entry read as a tail with live entries behind it");
                    end
                end

                for (k = 0; k < pass_keys; k = k + 1) begin
                    w = (pass_first + k) % WQ;
                    if (key_active[k] != 0) begin
                        if (empty != 0) begin
                            en = en | (1 << k);
                        end else if (slot_bad[slot] != 0 && pass_entries != 0) begin
                            en = en | (1 << k);
                            reason[k] = END_ERROR;
                        end else if (skip != 0) begin
                            if (tail != 0)
                                en = en | (1 << k);
                        end else if (pass_horizon_none != 0 || older(pass_horizon, ent_stamp[e])) begin
                            en = en | (1 << k);
                            reason[k] = END_HORIZON;
                        end else if (key_found[k] == 0 && wq_bounded[w] != 0 && older(wq_bound[w], ent_stamp[e])) begin
                            en = en | (1 << k);
                            reason[k] = END_BOUND;
                        end else begin
                            if (satisfies(w, e)) begin
                                m = m | (1 << k);
                                key_matches[k] = key_matches[k] + 1;
                            end
                            if (key_found[k] != 0) begin
                                key_spare[k] = key_spare[k] - 1;
                            end else if (satisfies(w, e)) begin
                                key_found[k] = 1;
                                key_spare[k] = wq_spare[w];
                            end
                            if (tail != 0) begin
                                en = en | (1 << k);
                            end else if (key_matches[k] == wq_limit[w] && satisfies(w, e)) begin
                                en = en | (1 << k);
                                reason[k] = END_LIMIT;
                            end else if (key_found[k] != 0 && key_spare[k] == 0) begin
                                en = en | (1 << k);
                                reason[k] = END_SPARE;
                            end
                        end
                    end
                end
                if (newer_entry != 0 && (m != 0 || en != active_mask(0)))
                    fail("entry inserted after the marker did not end the keys at the horizon");

                if ((m | en) != 0) begin
                    x = xq_put % 64;
                    xq_match[x] = m;
                    xq_end[x] = en;
                    for (k = 0; k < K; k = k + 1)
                        xq_reason[x][k] = reason[k];
                    xq_entry[x] = empty == 0;
                    xq_slot[x] = slot;
                    xq_pred[x] = skip != 0 ? slot : pass_prev;
                    xq_head[x] = pass_entries == 0 && pass_resume == 0 ? 1 : 0;
                    if (pass_resume != 0 && wq_head[pass_first % WQ] != 0 && pass_entries == 0)
                        xq_head[x] = 1;
                    xq_stamp[x] = (empty == 0 && slot_bad[slot] == 0) ? ent_stamp[e] : -1;
                    xq_tail[x] = tail;
                    xq_next[x] = -1;
                    if (tail != 0)
                        xq_next[x] = slot;
                    xq_free[x] = pass_free;
                    xq_put = xq_put + 1;
                end
                for (k = 0; k < K; k = k + 1)
                    if ((en >> k) & 1)
                        key_active[k] = 0;
                pass_prev = slot;
                pass_entries = pass_entries + 1;
                any_active = 0;
                for (k = 0; k < K; k = k + 1)
                    any_active = any_active | key_active[k];
                if (any_active == 0)
                    close_pass(0);
            end
        end
    endtask


    // ---------------------------------------------------------------- record check
    // pass facts for the records, latched when the pass starts
    integer rec_first = 0;
    integer rec_keys = 0;
    integer rec_resume = 0;
    integer rec_horizon = 0;
    integer rec_horizon_none = 0;
    integer rec_marker = 0;

    integer free_records = 0;
    integer free_ended = 0;
    integer free_last_end = 0;
    integer free_last_reason = 0;
    integer free_last_slot = 0;
    integer free_last_stamp = 0;
    integer last_res_slot = -1;

    task check_record;
        integer x, k, w;
        reg ok;
        begin
            records = records + 1;
            if (xq_get == xq_put && pass_open != 0 && pass_free != 0) begin
                // free-form pass: the directed case judges its records
                free_records = free_records + 1;
                free_last_end = res_key_end;
                free_last_reason = res_key_reason;
                free_last_slot = res_slot;
                free_last_stamp = res_stamp;
                free_ended = free_ended | res_key_end;
                if (free_ended == (1 << pass_keys) - 1) begin
                    free_ended = 0;
                    close_pass(0);
                end
            end else if (xq_get == xq_put) begin
                fail("record that the model does not expect");
            end else begin
                x = xq_get % 64;
                xq_get = xq_get + 1;
                if (xq_free[x] != 0) begin
                    free_records = free_records + 1;
                    free_last_end = res_key_end;
                    free_last_reason = res_key_reason;
                    free_last_slot = res_slot;
                    free_last_stamp = res_stamp;
                end else begin
                    ok = 1;
                    if (res_key_match != xq_match[x][K-1:0]) ok = 0;
                    if (res_key_end != xq_end[x][K-1:0]) ok = 0;
                    for (k = 0; k < K; k = k + 1)
                        if (res_key_end[k] && res_key_reason[3*k +: 3] != xq_reason[x][k]) ok = 0;
                    if (res_entry != xq_entry[x][0]) ok = 0;
                    if (xq_entry[x] != 0) begin
                        if (res_slot != xq_slot[x][8:0]) ok = 0;
                        if (res_pred_head != xq_head[x][0]) ok = 0;
                        if (xq_head[x] == 0 && res_pred != xq_pred[x][8:0]) ok = 0;
                        if (xq_stamp[x] >= 0 && res_stamp != xq_stamp[x][27:0]) ok = 0;
                        if (res_tail != xq_tail[x][0]) ok = 0;
                        if (res_tail && res_next != res_slot) ok = 0;
                        if (!res_tail && res_next == res_slot) ok = 0;
                    end
                    if (res_marker != rec_marker[SEQB-1:0]) ok = 0;
                    checks = checks + 1;
                    if (!ok) begin
                        fail("record differs from the list model");
                        if (errors <= 20) begin
                            $display("  pass %0d: got match %b end %b reason %o entry %0d slot %0d pred %0d head %0d stamp %0d tail %0d next %0d marker %0d",
                                     passes, res_key_match, res_key_end, res_key_reason, res_entry, res_slot, res_pred,
                                     res_pred_head, res_stamp, res_tail, res_next, res_marker);
                            $display("  expected match %b end %b slot %0d pred %0d head %0d stamp %0d tail %0d",
                                     xq_match[x][K-1:0], xq_end[x][K-1:0], xq_slot[x], xq_pred[x], xq_head[x],
                                     xq_stamp[x], xq_tail[x]);
                        end
                    end
                end
                for (k = 0; k < K; k = k + 1) begin
                    w = (rec_first + k) % WQ;
                    if (k < rec_keys && res_key_op[OPB*k +: OPB] != wq_op[w][OPB-1:0])
                        fail("record names another operation tag");
                end
                if (res_resume != rec_resume[0])
                    fail("res_resume differs");
                if (rec_resume == 0) begin
                    if (res_horizon_none != rec_horizon_none[0] ||
                        (rec_horizon_none == 0 && res_horizon != rec_horizon[27:0]))
                        fail("horizon of a WALK pass is not the tail stamp");
                end else if (res_horizon != rec_horizon[27:0] || res_horizon_none) begin
                    fail("horizon of a RESUME pass is not its request's");
                end
            end
        end
    endtask

    // ---------------------------------------------------------------- monitor
    integer corrected_seen = 0;
    integer writes_beside = 0;
    integer held_writes = 0;
    integer stale_fixes = 0;
    integer uncorrected_seen = 0;
    integer marker_moves = 0;
    integer marker_first = 0;
    integer marker_last = 0;
    reg [SEQB-1:0] marker_seen = 0;
    integer data_beats = 0;
    reg [107:0] data_collect;
    integer scrub_answers = 0;
    reg scrub_single = 1'b0;
    reg scrub_double = 1'b0;
    integer unknown_reported = 0;

    always @(negedge clk) begin
        if (!rst) begin
            // records first: the last record of a pass can meet the next start
            if (TRACE != 0 && res_valid)
                $display("%0d record match %b end %b reason %o entry %0d slot %0d tail %0d", cycle, res_key_match,
                         res_key_end, res_key_reason, res_entry, res_slot, res_tail);
            if (TRACE != 0 && dut.c_decide)
                $display("%0d decide slot %0d skip %0d empty %0d tail %0d", cycle, dut.c_slot, dut.c_skip,
                         dut.c_empty, dut.c_tail);
            if (TRACE > 1)
                $display("%0d   state %0d/%0d read %0d@%0d r %0d@%0d e %0d@%0d c %0d@%0d single %0d retry %0d w1 %0d w2 %0d@%0d",
                         cycle, dut.pass_state, dut.update_state, dut.read_enable, dut.read_addr, dut.r_valid,
                         dut.r_slot, dut.e_valid, dut.e_slot, dut.c_valid, dut.c_slot, dut.c_single, dut.c_retry,
                         dut.w1_valid, dut.w2_valid, dut.w2_addr);
            if (TRACE != 0 && dut.pass_go)
                $display("%0d pass %0d keys, marker %0d", cycle, dut.stage_count, dut.marker);
            if (res_valid)
                check_record;
            if (dut.c_decide)
                decide_entry(dut.c_slot, dut.c_skip, dut.c_empty, dut.c_tail);
            if (dut.pass_go) begin
                open_pass;
                rec_first = pass_first;
                rec_keys = pass_keys;
                rec_resume = pass_resume;
                rec_horizon = pass_horizon;
                rec_horizon_none = pass_horizon_none;
                rec_marker = pass_marker;
            end
            if (dut.w1_write && dut.pass_state != 2'd0)
                writes_beside = writes_beside + 1;
            if (dut.collide)
                held_writes = held_writes + 1;
            if (dut.pass_state == 2'd2 && dut.fix_stale)
                stale_fixes = stale_fixes + 1;
            if (ecc_corrected)
                corrected_seen = corrected_seen + 1;
            if (ecc_uncorrected)
                uncorrected_seen = uncorrected_seen + 1;
            if (marker != marker_seen) begin
                marker_seen = marker;
                if (marker_moves == 0)
                    marker_first = cycle;
                marker_last = cycle;
                marker_moves = marker_moves + 1;
            end
            if (data_valid) begin
                if (data_scrub) begin
                    scrub_answers = scrub_answers + 1;
                    scrub_single = data_single;
                    scrub_double = data_double;
                end else begin
                    data_collect[107 - 36 * data_beat -: 36] = data_word;
                    if (data_beat != data_beats % 3)
                        fail("drain beats out of order");
                    data_beats = data_beats + 1;
                end
            end
            if (cycle > 8 && unknown_reported == 0 &&
                ^{walk_ready, update_ready, res_valid, data_valid, idle, count, head_valid, marker,
                  ecc_corrected, ecc_uncorrected} === 1'bx) begin
                unknown_reported = 1;
                fail("unknown value on a control output after reset");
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

    // Requests are presented 1 ns after a clock edge, while the ready flag of
    // their queue is set in this cycle or was in the one before.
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
            while (!(idle && wq_done == wq_sent && xq_get == xq_put) && n < 20000) begin
                @(posedge clk);
                #1;
                n = n + 1;
            end
            if (n >= 20000) begin
                fail("lane never became idle");
                $display("  sent %0d started %0d done %0d, records expected %0d seen %0d", wq_sent, wq_started,
                         wq_done, xq_put, xq_get);
            end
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

    // A removed slot is used again only when every walk sent before its
    // removal has ended, because such a walk may still read it.
    function integer free_slot;
        input integer dummy;
        integer s, tries;
        begin
            s = random_below(512);
            tries = 0;
            while ((slot_used[s] != 0 || slot_hold[s] != 0 || slot_bad[s] != 0 || slot_cool[s] > wq_done) &&
                   tries < 1024) begin
                s = (s + 1) % 512;
                tries = tries + 1;
            end
            if (tries >= 1024)
                s = -1;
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
            while (s < 0) begin
                @(posedge clk);
                #1;
                s = free_slot(0);
            end
            e = ent_count;
            ent_count = ent_count + 1;
            ent_comm[e] = comm;
            ent_src[e] = src;
            ent_tag[e] = tag;
            ent_stamp[e] = stamp_counter;
            ent_slot[e] = s;
            stamp_counter = stamp_counter + 1;
            slot_used[s] = 1;
            slot_entry[s] = e;
            view_id[view_len] = e;
            view_len = view_len + 1;
            seq = seq + 1;
            ent_added[e] = seq;
            ent_removed[e] = NEVER;
            take_snapshot;
            req_op = OP_INSERT;
            req_slot = s[8:0];
            req_comm = comm[15:0];
            req_src = src[15:0];
            req_tag = tag[30:0];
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
            slot_cool[ent_slot[e]] = wq_sent;
            seq = seq + 1;
            ent_removed[e] = seq;
            take_snapshot;
            req_seq = seq[SEQB-1:0];
            present(0);
        end
    endtask

    task send_clear;
        integer i;
        begin
            for (i = 0; i < view_len; i = i + 1) begin
                slot_used[ent_slot[view_id[i]]] = 0;
                slot_cool[ent_slot[view_id[i]]] = wq_sent;
                ent_removed[view_id[i]] = seq + 1;
            end
            view_len = 0;
            seq = seq + 1;
            take_snapshot;
            req_op = OP_CLEAR;
            req_seq = seq[SEQB-1:0];
            present(0);
        end
    endtask

    // key of the next walk request
    task set_key;
        input integer all;
        input integer comm;
        input integer src;
        input integer any_src;
        input integer tag;
        input integer any_tag;
        input integer limit;
        input integer spare;
        input integer bounded;
        input integer bound;
        integer w;
        begin
            w = wq_sent % WQ;
            wq_op[w] = op_tag % 128;
            op_tag = op_tag + 1;
            wq_all[w] = all;
            wq_comm[w] = comm;
            wq_src[w] = src;
            wq_any_src[w] = any_src;
            wq_tag[w] = tag;
            wq_any_tag[w] = any_tag;
            wq_limit[w] = limit;
            wq_spare[w] = spare;
            wq_bounded[w] = bounded;
            wq_bound[w] = bound;
            req_tag_op = wq_op[w][OPB-1:0];
            req_all = all[0];
            req_comm = comm[15:0];
            req_src = src[15:0];
            req_any_src = any_src[0];
            req_tag = tag[30:0];
            req_any_tag = any_tag[0];
            req_limit = limit[2:0];
            req_spare = spare[2:0];
            req_bounded = bounded[0];
            req_bound = bound[27:0];
        end
    endtask

    task send_walk;
        input integer resume;
        input integer head;
        input integer slot;
        input integer horizon;
        input integer free_form;
        integer w;
        begin
            w = wq_sent % WQ;
            wq_resume[w] = resume;
            wq_head[w] = head;
            wq_slot[w] = slot;
            wq_stamp[w] = horizon;
            wq_seq[w] = seq;
            wq_free[w] = free_form;
            wq_sent_at[w] = cycle;
            if (resume != 0 && head == 0)
                slot_hold[slot] = slot_hold[slot] + 1;
            wq_sent = wq_sent + 1;
            req_op = resume != 0 ? OP_RESUME : OP_WALK;
            req_head = head[0];
            req_slot = slot[8:0];
            req_stamp = horizon[27:0];
            req_seq = seq[SEQB-1:0];
            present(1);
        end
    endtask

    task walk_key;
        input integer comm;
        input integer src;
        input integer tag;
        input integer limit;
        input integer spare;
        begin
            set_key(0, comm, src, 0, tag, 0, limit, spare, 0, 0);
            send_walk(0, 0, 0, 0, 0);
        end
    endtask

    // random key, usually built from a live entry so that passes find matches
    task random_key;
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
            set_key(all, comm, src, any_src, tag, any_tag, 1 + random_below(7), random_below(8), bounded, bound);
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

    // ---------------------------------------------------------------- timing
    // Passes run back to back with the walk queue never empty. A pass ends at
    // the first entry with tag 7, which sits at bank entry depth, and the gap
    // is the time from the end of one pass to the start of the next.

    task time_passes;
        input integer depth;
        input integer keys;
        input integer update_kind;
        output integer per_pass;
        output integer gap;
        integer p, k, gap_from;
        begin
            empty_bucket;
            fill_bucket(depth, 0);
            for (p = 0; p < 40; p = p + 1)
                send_insert(1, 5, 7);
            wait_idle;
            go_count = 0;
            gap_from = 0;
            for (p = 0; p < 12; p = p + 1) begin
                for (k = 0; k < keys; k = k + 1) begin
                    set_key(0, 1, 5, 0, 7, 0, 7, 0, 0, 0);
                    send_walk(0, 0, 0, 0, 0);
                end
                if (p == 1) begin
                    gap_sum = 0;
                    gap_count = 0;
                    gap_from = 1;
                end
                case (update_kind)
                    1: send_insert(1, 6, 9);
                    2: send_remove(1);
                    3: send_remove(view_len - 2);
                    4: send_remove(0);
                    5: begin
                        send_remove(0);
                        send_remove(0);
                    end
                    6: begin
                        send_remove(3);
                        send_remove(3);
                    end
                    default: ;
                endcase
            end
            wait_idle;
            per_pass = (go_last - go_first) / (go_count - 1);
            gap = gap_count > 0 ? (10 * gap_sum) / gap_count : -1;
        end
    endtask

    // ---------------------------------------------------------------- test
    integer i, j, n, k, pos, e, h, x, limit_cycles;
    integer cycles_walk [0:3];
    integer t_base;
    integer t_update [0:7];

    initial begin
        for (i = 0; i < 512; i = i + 1) begin
            slot_used[i] = 0;
            slot_cool[i] = 0;
            slot_hold[i] = 0;
            slot_bad[i] = 0;
            slot_entry[i] = 0;
        end
        take_snapshot;

        repeat (5) @(posedge clk);
        #1;
        rst = 1'b0;

        expect_equal(walk_ready, 0, "walk_ready in the first cycle after reset");
        @(posedge clk);
        #1;

        // ------------------------------------------------ empty bucket
        for (k = 0; k < K; k = k + 1)
            walk_key(1, 5, 9, 1, 0);
        wait_idle;

        // ------------------------------------------------ window and a short chain
        fill_bucket(6, 3);
        walk_key(1, 5, 7, 2, 1);
        walk_key(1, 5, 9, 4, 3);
        walk_key(1, 5, 9, 7, 7);
        wait_idle;
        expect_equal(count, 6, "count after six inserts");
        expect_equal(tail_stamp, ent_stamp[view_id[5]], "tail stamp after six inserts");

        // ------------------------------------------------ head, middle and tail removals
        send_remove(0);
        walk_key(1, 5, 9, 7, 7);
        send_remove(2);
        send_remove(view_len - 1);
        walk_key(1, 5, 7, 7, 7);
        wait_idle;
        expect_equal(count, view_len, "count after removals");
        expect_equal(head_slot, ent_slot[view_id[0]], "head slot after removals");
        expect_equal(tail_slot, ent_slot[view_id[view_len - 1]], "tail slot after removals");
        expect_equal(tail_stamp, ent_stamp[view_id[view_len - 1]], "tail stamp after removals");

        // ------------------------------------------------ tail removal behind the window entry
        // P is the window entry and is read, because it becomes the tail.
        empty_bucket;
        fill_bucket(2, 0);
        send_remove(1);
        walk_key(1, 5, 3, 1, 0);
        walk_key(1, 5, 9, 7, 7);
        send_insert(1, 5, 9);
        send_remove(1);
        walk_key(1, 5, 9, 7, 7);
        wait_idle;

        // ------------------------------------------------ resumes: from a slot, from the head, from a removed tail
        set_key(0, 1, 5, 0, 9, 0, 7, 7, 0, 0);
        send_walk(1, 0, ent_slot[view_id[1]], stamp_counter, 0);
        set_key(0, 1, 5, 0, 9, 0, 7, 7, 0, 0);
        send_walk(1, 1, 0, ent_stamp[view_id[1]], 0);
        wait_idle;
        x = ent_slot[view_id[view_len - 1]];
        send_remove(view_len - 1);
        slot_hold[x] = 1;
        send_insert(1, 5, 9);
        wait_idle;
        free_records = 0;
        set_key(0, 1, 5, 0, 9, 0, 7, 7, 0, 0);
        send_walk(1, 0, x, stamp_counter, 1);
        wait_idle;
        expect_equal(free_records, 1, "resume from a removed tail: one record");
        expect_equal(free_last_end, 1, "resume from a removed tail: the key ends");
        expect_equal(free_last_reason[2:0], END_TAIL, "resume from a removed tail: reason TAIL");
        expect_equal(free_last_slot, x, "resume from a removed tail: entry");
        slot_hold[x] = 0;

        // ------------------------------------------------ horizon, bound, limit and spare depth
        empty_bucket;
        fill_bucket(12, 1);
        set_key(0, 1, 5, 0, 7, 0, 4, 3, 0, 0);
        send_walk(0, 0, 0, 0, 0);
        set_key(0, 1, 0, 1, 7, 0, 7, 7, 1, ent_stamp[view_id[2]]);
        send_walk(0, 0, 0, 0, 0);
        set_key(0, 2, 5, 0, 7, 0, 7, 7, 0, 0);
        send_walk(0, 0, 0, 0, 0);
        set_key(0, 1, 5, 0, 9, 1, 2, 0, 0, 0);
        send_walk(0, 0, 0, 0, 0);
        set_key(0, 1, 5, 0, 9, 1, 7, 0, 0, 0);
        send_walk(1, 1, 0, ent_stamp[view_id[9]], 0);
        wait_idle;

        // ------------------------------------------------ bound lowered while the pass runs
        empty_bucket;
        fill_bucket(40, 0);
        wait_idle;
        free_records = 0;
        set_key(0, 1, 0, 1, 3, 0, 7, 7, 0, 0);
        send_walk(0, 0, 0, 0, 1);
        repeat (8) @(posedge clk);
        #1;
        bound_valid = 1'b1;
        bound_op = wq_op[(wq_sent - 1) % WQ][OPB-1:0];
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
        fill_bucket(4, 0);
        wait_idle;
        // The next full write is a new entry behind the window. Its stamp bit 27
        // is not in the two lanes that a relink rewrites.
        n = corrected_seen;
        inject_select = 3'd2;
        inject_double = 1'b0;
        inject_arm = 1'b1;
        @(posedge clk);
        #1;
        inject_arm = 1'b0;
        fill_bucket(4, 2);
        wait_idle;
        walk_key(1, 5, 7, 7, 7);
        wait_idle;
        expect_equal(corrected_seen - n, 1, "one corrected word in a walk");
        walk_key(1, 5, 7, 7, 7);
        wait_idle;
        expect_equal(corrected_seen - n, 1, "the corrected word was written back");

        n = uncorrected_seen;
        inject_select = 3'd5;
        inject_double = 1'b1;
        inject_arm = 1'b1;
        @(posedge clk);
        #1;
        inject_arm = 1'b0;
        send_insert(1, 5, 9);
        wait_idle;
        e = view_id[view_len - 1];
        slot_bad[ent_slot[e]] = 1;
        walk_key(1, 5, 3, 7, 7);
        wait_idle;
        expect_equal(uncorrected_seen - n, 1, "one uncorrectable word in a walk");

        // scrub and drain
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
        fill_bucket(3, 0);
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
        req_slot = ent_slot[view_id[view_len - 1]][8:0];
        present(0);
        wait_idle;
        expect_equal(scrub_single, 1, "scrub finds the corrected word");
        present(0);
        wait_idle;
        expect_equal(scrub_single, 0, "scrub wrote the word back");

        // window reload
        req_op = OP_REFILL;
        present(0);
        walk_key(1, 6, 9, 1, 0);
        wait_idle;
        empty_bucket;

        // ------------------------------------------------ writes beside a pass at every offset
        // The INSERT's relink of the old tail meets the pass at the tail, which
        // the pass reads again until it ends, so some offsets hold the write.
        n = held_writes;
        for (i = 0; i < 24; i = i + 1) begin
            empty_bucket;
            fill_bucket(10, 0);
            wait_idle;
            walk_key(1, 5, 3, 1, 0);
            repeat (i) @(posedge clk);
            #1;
            send_insert(1, 5, 3);
            walk_key(1, 5, 3, 1, 0);
            wait_idle;
        end
        checks = checks + 1;
        if (held_writes == n)
            fail("no write was held by a read of its slot");
        empty_bucket;

        // ------------------------------------------------ corrected word relinked beside the pass
        // A RESUME reads the head word, which holds a corrected error, while a
        // REMOVE relinks that word from the window. At some offsets the relink
        // lands between the read and the write-back, which is then left out.
        n = stale_fixes;
        for (i = 0; i < 12; i = i + 1) begin
            empty_bucket;
            inject_select = 3'd2;
            inject_double = 1'b0;
            inject_arm = 1'b1;
            @(posedge clk);
            #1;
            inject_arm = 1'b0;
            fill_bucket(6, 0);
            wait_idle;
            set_key(0, 1, 5, 0, 3, 0, 1, 0, 0, 0);
            send_walk(1, 0, ent_slot[view_id[0]], stamp_counter, 0);
            repeat (i) @(posedge clk);
            #1;
            send_remove(1);
            wait_idle;
        end
        checks = checks + 1;
        if (stale_fixes == n)
            fail("no write-back was left out after a relink beside the pass");
        empty_bucket;

        // ------------------------------------------------ request timing
        time_passes(8, 1, 0, cycles_walk[0], x);
        $display("timing: pass to bank entry 8, one key: %0d cycles per pass, gap %0d.%0d", cycles_walk[0], x / 10, x % 10);
        time_passes(8, K, 0, cycles_walk[1], t_base);
        $display("timing: pass to bank entry 8, %0d keys: %0d cycles per pass, gap %0d.%0d", K, cycles_walk[1],
                 t_base / 10, t_base % 10);
        time_passes(1, K, 0, cycles_walk[2], x);
        $display("timing: pass to bank entry 1, %0d keys: %0d cycles per pass, gap %0d.%0d", K, cycles_walk[2], x / 10, x % 10);
        time_passes(0, K, 0, cycles_walk[3], x);
        $display("timing: pass ending at the window entry, %0d keys: %0d cycles per pass, gap %0d.%0d", K, cycles_walk[3],
                 x / 10, x % 10);
        for (j = 1; j <= 6; j = j + 1) begin
            time_passes(8, K, j, t_update[j], x);
            $display("timing: %0s before every pass: gap %0d.%0d cycles, %0d.%0d more than without",
                     j == 1 ? "INSERT" : j == 2 ? "REMOVE with P the window entry" :
                     j == 3 ? "REMOVE with P read" : j == 4 ? "head REMOVE with refill" :
                     j == 5 ? "two head REMOVEs" : "two REMOVEs with P the last written word",
                     x / 10, x % 10, (x - t_base) / 10, (x - t_base) % 10);
        end
        // resumes from the head entry, ending at the eighth entry behind it
        empty_bucket;
        fill_bucket(8, 0);
        for (i = 0; i < 20; i = i + 1)
            send_insert(1, 5, 7);
        wait_idle;
        go_count = 0;
        x = ent_slot[view_id[0]];
        for (i = 0; i < 12; i = i + 1) begin
            set_key(0, 1, 5, 0, 7, 0, 7, 0, 0, 0);
            send_walk(1, 0, x, stamp_counter, 0);
        end
        wait_idle;
        $display("timing: RESUME from a slot ending at the eighth entry behind it: %0d cycles per pass",
                 (go_last - go_first) / (go_count - 1));
        empty_bucket;
        marker_moves = 0;
        fill_bucket(17, 0);
        wait_idle;
        $display("timing: INSERT behind a tail, no pass, %0d cycles each",
                 (marker_last - marker_first) / (marker_moves - 1));
        marker_moves = 0;
        for (i = 0; i < 6; i = i + 1)
            send_remove(view_len - 2);
        wait_idle;
        $display("timing: REMOVE with P read, no pass, %0d cycles each",
                 (marker_last - marker_first) / (marker_moves - 1));
        empty_bucket;

        // ------------------------------------------------ random traffic
        // Single-bit faults must not show in any record. A fault is armed only
        // while the lane is idle and is taken by the insert that follows.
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
            if (j < 30 && view_len < LONG - 10) begin
                send_insert(1 + random_below(2), 5 + random_below(3), 9 + random_below(4));
            end else if (j < 55 && view_len > 0) begin
                pos = random_below(10) < 3 ? 0 : random_below(10) < 3 ? view_len - 1 :
                      random_below(10) < 5 ? (view_len > 1 ? 1 : 0) : random_below(view_len);
                if (slot_hold[ent_slot[view_id[pos]]] == 0)
                    send_remove(pos);
            end else if (j < 90) begin
                random_key;
                send_walk(0, 0, 0, 0, 0);
            end else if (j < 98 && view_len > 0) begin
                random_key;
                h = random_below(3) == 0;
                x = view_id[random_below(view_len)];
                send_walk(1, h, ent_slot[x], ent_stamp[view_id[view_len - 1]], 0);
            end else begin
                wait_idle;
            end
            if (random_below(6) == 0) begin
                @(posedge clk);
                #1;
            end
            // keep the outstanding work within the sequence window of the marker
            while (wq_sent - wq_done > 40) begin
                @(posedge clk);
                #1;
            end
        end
        wait_idle;
        expect_equal(count, view_len, "count after random traffic");
        if (view_len > 0) begin
            expect_equal(head_slot, ent_slot[view_id[0]], "head after random traffic");
            expect_equal(tail_slot, ent_slot[view_id[view_len - 1]], "tail after random traffic");
        end
        checks = checks + 1;
        if (corrected_seen < 10)
            fail("random traffic corrected fewer than ten words");
        expect_equal(uncorrected_seen, 2, "no uncorrectable word in random traffic");

        $display("records %0d, passes %0d, checks %0d, corrected %0d, uncorrectable %0d",
                 records, passes, checks, corrected_seen, uncorrected_seen);
        $display("bank writes beside a pass %0d, writes held by a read %0d, write-backs left out %0d",
                 writes_beside, held_writes, stale_fixes);
        if (errors == 0)
            $display("PASS tb_match_lane_smoke K=%0d", K);
        else
            $display("FAIL tb_match_lane_smoke: %0d errors", errors);
        $finish;
    end

    initial begin
        #3000000;
        $display("FAIL tb_match_lane_smoke: time-out");
        $finish;
    end

endmodule

`default_nettype wire
