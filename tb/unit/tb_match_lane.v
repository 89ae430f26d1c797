// ============================================================================
// tb_match_lane.v : bucket lane against a one-bucket model
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_match_lane #(
    parameter WINDOW_DEPTH = 1,
    parameter KEYS         = 2,
    parameter SPARE_DEPTH  = 3,
    parameter MATCH_LIMIT  = 4,
    parameter SEED         = 1,
    parameter RANDOM_OPS   = 6000
);

    localparam OP_BITS  = 7;
    localparam SEQ_BITS = 8;
    localparam KMAX     = 4;
    localparam PASSQ    = 64;
    localparam SNAPS    = 64;
    localparam DATAQ    = 64;
    localparam SEQMAX   = 520;

    localparam OP_WALK   = 3'd0;
    localparam OP_RESUME = 3'd1;
    localparam OP_INSERT = 3'd2;
    localparam OP_REMOVE = 3'd3;
    localparam OP_REFILL = 3'd4;
    localparam OP_DRAIN  = 3'd5;
    localparam OP_SCRUB  = 3'd6;
    localparam OP_CLEAR  = 3'd7;

    localparam R_TAIL    = 3'd0;
    localparam R_HORIZON = 3'd1;
    localparam R_BOUND   = 3'd2;
    localparam R_LIMIT   = 3'd3;
    localparam R_SPARE   = 3'd4;
    localparam R_ERROR   = 3'd5;

    // A bound presented in cycle t must hold for every entry whose record
    // leaves in cycle t + BOUND_SEEN or later: four cycles to take effect and
    // up to three stages between the stamp check and the record port.
    localparam BOUND_SEEN = 7;

    // ------------------------------------------------------------------------
    // Clock, reset and lane
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    reg                    req_valid = 1'b0;
    reg  [2:0]             req_op = 3'd0;
    reg  [KEYS-1:0]        req_key_valid = 0;
    reg  [KEYS*OP_BITS-1:0] req_key_op = 0;
    reg  [KEYS-1:0]        req_key_all = 0;
    reg  [KEYS*16-1:0]     req_key_comm = 0;
    reg  [KEYS*16-1:0]     req_key_src = 0;
    reg  [KEYS-1:0]        req_key_any_src = 0;
    reg  [KEYS*31-1:0]     req_key_tag = 0;
    reg  [KEYS-1:0]        req_key_any_tag = 0;
    reg  [KEYS-1:0]        req_key_bounded = 0;
    reg  [KEYS*28-1:0]     req_key_bound = 0;
    reg  [27:0]            req_stamp = 0;
    reg  [8:0]             req_slot = 0;
    reg  [8:0]             req_pred = 0;
    reg                    req_pred_head = 1'b0;
    reg  [8:0]             req_next = 0;
    reg                    req_next_none = 1'b0;
    reg  [SEQ_BITS-1:0]    req_seq = 0;
    reg                    bound_valid = 1'b0;
    reg  [OP_BITS-1:0]     bound_op = 0;
    reg  [27:0]            bound_stamp = 0;
    reg                    inject_arm = 1'b0;
    reg                    inject_double = 1'b0;
    reg  [2:0]             inject_select = 3'd0;

    wire                    walk_ready;
    wire                    update_ready;
    wire                    res_valid;
    wire [SEQ_BITS-1:0]     res_marker;
    wire [KEYS*OP_BITS-1:0] res_key_op;
    wire [KEYS-1:0]         res_key_match;
    wire [KEYS-1:0]         res_key_end;
    wire [KEYS*3-1:0]       res_key_reason;
    wire                    res_entry;
    wire [8:0]              res_slot;
    wire [8:0]              res_pred;
    wire                    res_pred_head;
    wire [27:0]             res_stamp;
    wire                    data_valid;
    wire                    data_scrub;
    wire [1:0]              data_beat;
    wire [8:0]              data_slot;
    wire [35:0]             data_word;
    wire                    data_single;
    wire                    data_double;
    wire [SEQ_BITS-1:0]     marker;
    wire                    idle;
    wire [9:0]              count;
    wire                    head_valid;
    wire [8:0]              head_slot;
    wire [27:0]             head_stamp;
    wire [8:0]              tail_slot;
    wire                    ecc_corrected;
    wire                    ecc_uncorrected;

    match_lane #(
        .WINDOW_DEPTH (WINDOW_DEPTH),
        .KEYS         (KEYS),
        .SPARE_DEPTH  (SPARE_DEPTH),
        .MATCH_LIMIT  (MATCH_LIMIT),
        .OP_BITS      (OP_BITS),
        .SEQ_BITS     (SEQ_BITS)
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

    // ------------------------------------------------------------------------
    // Check groups
    // ------------------------------------------------------------------------
    reg [8*24-1:0] group_name = "none";
    integer group_errors = 0;
    reg     loud = 1'b1;
    integer group_checks = 0;
    integer groups_passed = 0;
    integer groups_failed = 0;
    integer checks = 0;

    task fail;
        input [8*80-1:0] what;
        begin
            group_errors = group_errors + 1;
            loud = (group_errors <= 12);
            if (loud)
                $display("ERROR cycle %0d [%0s]: %0s", cycle, group_name, what);
        end
    endtask

    task group_begin;
        input [8*24-1:0] name;
        begin
            group_name = name;
            group_errors = 0;
            group_checks = 0;
        end
    endtask

    task group_end;
        begin
            if (group_errors == 0 && group_checks > 0) begin
                $display("PASS %0s (%0d checks)", group_name, group_checks);
                groups_passed = groups_passed + 1;
            end else begin
                $display("FAIL %0s (%0d errors in %0d checks)", group_name, group_errors, group_checks);
                groups_failed = groups_failed + 1;
            end
        end
    endtask

    task tick_check;
        begin
            group_checks = group_checks + 1;
            checks = checks + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    reg [31:0] rng = 32'h1234_5678 ^ SEED;

    function integer urand;
        input integer range;
        begin
            rng = rng ^ (rng << 13);
            rng = rng ^ (rng >> 17);
            rng = rng ^ (rng << 5);
            urand = (range <= 1) ? 0 : ({1'b0, rng[30:0]} % range);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stamp order
    // ------------------------------------------------------------------------
    function older;
        input [27:0] a;
        input [27:0] b;
        reg   [27:0] d;
        begin
            d = a - b;
            older = d[27];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Bucket model
    // ------------------------------------------------------------------------
    // entry words without check bits (comm, src, tag, next, stamp)
    reg  [99:0] mem      [0:511];
    reg  [1:0]  err      [0:511];
    reg  [8:0]  list     [0:511];
    integer     list_count = 0;
    reg         window_bad [0:7];
    reg  [27:0] stamp_next = 28'd0;
    integer     inject_pending = 0;
    integer     exp_corrected = 0;
    integer     exp_uncorrected = 0;
    integer     act_corrected = 0;
    integer     act_uncorrected = 0;

    function [15:0] f_comm;  input [99:0] w; f_comm  = w[99:84]; endfunction
    function [15:0] f_src;   input [99:0] w; f_src   = w[83:68]; endfunction
    function [30:0] f_tag;   input [99:0] w; f_tag   = w[67:37]; endfunction
    function [8:0]  f_next;  input [99:0] w; f_next  = w[36:28]; endfunction
    function [27:0] f_stamp; input [99:0] w; f_stamp = w[27:0];  endfunction

    // update history by update number, whose low bits are the seq
    integer     upd_abs = 0;
    reg  [8:0]  snap_list  [0:SNAPS*512-1];
    reg  [99:0] snap_mem   [0:SNAPS*512-1];
    integer     snap_count [0:SNAPS-1];
    integer     snap_cycle [0:SNAPS-1];

    // slots
    reg         slot_live  [0:511];
    reg         slot_held  [0:511];
    reg         slot_named [0:511];

    task snapshot;
        integer i, base;
        begin
            base = (upd_abs % SNAPS) * 512;
            for (i = 0; i < 512; i = i + 1) begin
                snap_mem[base + i] = mem[i];
                snap_list[base + i] = (i < list_count) ? list[i] : 9'd0;
            end
            snap_count[upd_abs % SNAPS] = list_count;
            snap_cycle[upd_abs % SNAPS] = cycle;
        end
    endtask

    task model_write;
        input [8:0]  slot;
        input [99:0] word;
        begin
            mem[slot] = word;
            err[slot] = inject_pending;
            inject_pending = 0;
        end
    endtask

    task model_read;
        input [8:0] slot;
        begin
            if (err[slot] == 2'd1)
                exp_corrected = exp_corrected + 1;
            else if (err[slot] == 2'd2)
                exp_uncorrected = exp_uncorrected + 1;
        end
    endtask

    task model_refill_from;
        input integer position;
        integer p;
        begin
            for (p = position; p < WINDOW_DEPTH && p < list_count; p = p + 1) begin
                model_read(list[p]);
                window_bad[p] = (err[list[p]] == 2'd2);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Passes in flight
    // ------------------------------------------------------------------------
    integer     pass_wr = 0;
    integer     pass_rd = 0;
    reg  [2:0]  p_op      [0:PASSQ-1];
    reg  [27:0] p_horizon [0:PASSQ-1];
    reg  [8:0]  p_slot    [0:PASSQ-1];
    integer     p_lo      [0:PASSQ-1];
    integer     p_cycle   [0:PASSQ-1];
    reg         p_valid   [0:PASSQ*KMAX-1];
    reg  [OP_BITS-1:0] p_kop [0:PASSQ*KMAX-1];
    reg         p_all     [0:PASSQ*KMAX-1];
    reg  [15:0] p_comm    [0:PASSQ*KMAX-1];
    reg  [15:0] p_src     [0:PASSQ*KMAX-1];
    reg         p_any_src [0:PASSQ*KMAX-1];
    reg  [30:0] p_tag     [0:PASSQ*KMAX-1];
    reg         p_any_tag [0:PASSQ*KMAX-1];
    reg         p_bounded [0:PASSQ*KMAX-1];
    reg  [27:0] p_bound   [0:PASSQ*KMAX-1];
    reg         b_has     [0:PASSQ*KMAX-1];
    reg  [27:0] b_stamp   [0:PASSQ*KMAX-1];
    integer     b_cycle   [0:PASSQ*KMAX-1];
    integer     b_low     [0:PASSQ*KMAX-1];

    // key staging for the next WALK or RESUME
    reg         k_valid   [0:KMAX-1];
    reg  [OP_BITS-1:0] k_op [0:KMAX-1];
    reg         k_all     [0:KMAX-1];
    reg  [15:0] k_comm    [0:KMAX-1];
    reg  [15:0] k_src     [0:KMAX-1];
    reg         k_any_src [0:KMAX-1];
    reg  [30:0] k_tag     [0:KMAX-1];
    reg         k_any_tag [0:KMAX-1];
    reg         k_bounded [0:KMAX-1];
    reg  [27:0] k_bound   [0:KMAX-1];
    integer     op_counter = 0;

    task keys_clear;
        integer k;
        begin
            for (k = 0; k < KMAX; k = k + 1) begin
                k_valid[k] = 1'b0;
                k_op[k] = (op_counter * KMAX + k) % (1 << OP_BITS);
                k_all[k] = 1'b0;
                k_comm[k] = 0;
                k_src[k] = 0;
                k_any_src[k] = 1'b0;
                k_tag[k] = 0;
                k_any_tag[k] = 1'b0;
                k_bounded[k] = 1'b0;
                k_bound[k] = 0;
            end
            op_counter = op_counter + 1;
        end
    endtask

    task key_set;
        input integer k;
        input [15:0]  comm;
        input [15:0]  src;
        input [30:0]  tag;
        input         any_src;
        input         any_tag;
        begin
            k_valid[k] = 1'b1;
            k_comm[k] = comm;
            k_src[k] = src;
            k_tag[k] = tag;
            k_any_src[k] = any_src;
            k_any_tag[k] = any_tag;
        end
    endtask

    // ------------------------------------------------------------------------
    // Data beats in flight
    // ------------------------------------------------------------------------
    integer     data_wr = 0;
    integer     data_rd = 0;
    integer     data_beats_seen = 0;
    reg         d_scrub  [0:DATAQ-1];
    reg  [8:0]  d_slot   [0:DATAQ-1];
    reg  [107:0] d_word  [0:DATAQ-1];
    reg  [1:0]  d_err    [0:DATAQ-1];

    // ------------------------------------------------------------------------
    // Request port
    // ------------------------------------------------------------------------
    reg walk_ready_q = 1'b0;
    reg update_ready_q = 1'b0;
    reg registered_ready = 1'b1;
    always @(posedge clk) begin
        walk_ready_q <= walk_ready;
        update_ready_q <= update_ready;
    end

    integer last_update_cycle = 0;

    task wait_slot;
        input is_walk;
        integer n;
        begin
            @(negedge clk);
            n = 0;
            while (!(is_walk ? (walk_ready_q || (!registered_ready && walk_ready))
                             : (update_ready_q || (!registered_ready && update_ready)))
                   && n < 100000) begin
                @(negedge clk);
                n = n + 1;
            end
            if (n >= 100000)
                fail("ready never asserted");
        end
    endtask

    task finish_request;
        begin
            req_valid = 1'b1;
            @(posedge clk);
            #1;
            req_valid = 1'b0;
        end
    endtask

    task issue_pass;
        input [2:0]  op;
        input [27:0] horizon;
        input [8:0]  slot;
        integer k, idx;
        begin
            wait_slot(1'b1);
            if (pass_wr - pass_rd >= PASSQ - 1)
                fail("pass queue of the testbench overflows");
            req_op = op;
            req_stamp = horizon;
            req_slot = slot;
            for (k = 0; k < KEYS; k = k + 1) begin
                req_key_valid[k] = k_valid[k];
                req_key_op[k*OP_BITS +: OP_BITS] = k_op[k];
                req_key_all[k] = k_all[k];
                req_key_comm[k*16 +: 16] = k_comm[k];
                req_key_src[k*16 +: 16] = k_src[k];
                req_key_any_src[k] = k_any_src[k];
                req_key_tag[k*31 +: 31] = k_tag[k];
                req_key_any_tag[k] = k_any_tag[k];
                req_key_bounded[k] = k_bounded[k];
                req_key_bound[k*28 +: 28] = k_bound[k];
            end
            idx = pass_wr % PASSQ;
            p_op[idx] = op;
            p_horizon[idx] = horizon;
            p_slot[idx] = slot;
            p_lo[idx] = upd_abs;
            p_cycle[idx] = cycle;
            for (k = 0; k < KMAX; k = k + 1) begin
                p_valid[idx*KMAX + k] = (k < KEYS) ? k_valid[k] : 1'b0;
                p_kop[idx*KMAX + k] = k_op[k];
                p_all[idx*KMAX + k] = k_all[k];
                p_comm[idx*KMAX + k] = k_comm[k];
                p_src[idx*KMAX + k] = k_src[k];
                p_any_src[idx*KMAX + k] = k_any_src[k];
                p_tag[idx*KMAX + k] = k_tag[k];
                p_any_tag[idx*KMAX + k] = k_any_tag[k];
                p_bounded[idx*KMAX + k] = k_bounded[k];
                p_bound[idx*KMAX + k] = k_bound[k];
                b_has[idx*KMAX + k] = 1'b0;
            end
            pass_wr = pass_wr + 1;
            finish_request;
        end
    endtask

    task issue_walk;
        input [27:0] horizon;
        begin
            issue_pass(OP_WALK, horizon, 9'd0);
        end
    endtask

    task issue_resume;
        input [27:0] horizon;
        input [8:0]  slot;
        begin
            issue_pass(OP_RESUME, horizon, slot);
        end
    endtask

    task issue_insert;
        input [8:0]  slot;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        reg   [99:0] word;
        begin
            wait_slot(1'b0);
            upd_abs = upd_abs + 1;
            req_op = OP_INSERT;
            req_slot = slot;
            req_stamp = stamp_next;
            req_key_comm[15:0] = comm;
            req_key_src[15:0] = src;
            req_key_tag[30:0] = tag;
            req_seq = upd_abs % (1 << SEQ_BITS);
            word = {comm, src, tag, slot, stamp_next};
            model_write(slot, word);
            if (list_count > 0)
                model_write(list[list_count-1],
                            {mem[list[list_count-1]][99:37], slot, mem[list[list_count-1]][27:0]});
            list[list_count] = slot;
            if (list_count < WINDOW_DEPTH)
                window_bad[list_count] = 1'b0;
            list_count = list_count + 1;
            slot_live[slot] = 1'b1;
            slot_named[slot] = 1'b0;
            stamp_next = stamp_next + 1;
            snapshot;
            last_update_cycle = cycle;
            finish_request;
        end
    endtask

    task issue_remove;
        input integer position;
        reg   [8:0]   x;
        reg   [8:0]   p;
        integer       i;
        begin
            wait_slot(1'b0);
            upd_abs = upd_abs + 1;
            x = list[position];
            p = (position > 0) ? list[position-1] : 9'd0;
            req_op = OP_REMOVE;
            req_slot = x;
            req_pred = p;
            req_pred_head = (position == 0);
            req_next = (position < list_count - 1) ? list[position+1] : 9'd0;
            req_next_none = (position == list_count - 1);
            req_seq = upd_abs % (1 << SEQ_BITS);
            if (position > 0) begin
                if (position - 1 >= WINDOW_DEPTH)
                    model_read(p);
                if (position - 1 >= WINDOW_DEPTH && err[p] == 2'd2)
                    ;
                else
                    model_write(p, {mem[p][99:37],
                                    (position == list_count - 1) ? p : list[position+1],
                                    mem[p][27:0]});
            end
            for (i = position; i < list_count - 1; i = i + 1)
                list[i] = list[i+1];
            list_count = list_count - 1;
            if (position < WINDOW_DEPTH) begin
                for (i = position; i < WINDOW_DEPTH - 1; i = i + 1)
                    window_bad[i] = window_bad[i+1];
                model_refill_from(WINDOW_DEPTH - 1);
            end
            slot_live[x] = 1'b0;
            slot_held[x] = 1'b1;
            snapshot;
            last_update_cycle = cycle;
            finish_request;
        end
    endtask

    task issue_clear;
        integer i;
        begin
            wait_slot(1'b0);
            upd_abs = upd_abs + 1;
            req_op = OP_CLEAR;
            req_seq = upd_abs % (1 << SEQ_BITS);
            for (i = 0; i < list_count; i = i + 1) begin
                slot_live[list[i]] = 1'b0;
                slot_held[list[i]] = 1'b1;
            end
            list_count = 0;
            for (i = 0; i < 8; i = i + 1)
                window_bad[i] = 1'b0;
            snapshot;
            last_update_cycle = cycle;
            finish_request;
        end
    endtask

    task issue_refill;
        begin
            wait_slot(1'b0);
            req_op = OP_REFILL;
            model_refill_from(0);
            last_update_cycle = cycle;
            finish_request;
        end
    endtask

    task issue_read;
        input         scrub;
        input [8:0]   slot;
        integer       idx;
        begin
            wait_slot(1'b0);
            req_op = scrub ? OP_SCRUB : OP_DRAIN;
            req_slot = slot;
            idx = data_wr % DATAQ;
            d_scrub[idx] = scrub;
            d_slot[idx] = slot;
            d_word[idx] = {mem[slot], 8'd0};
            d_err[idx] = err[slot];
            data_wr = data_wr + 1;
            model_read(slot);
            if (scrub && err[slot] == 2'd1)
                model_write(slot, mem[slot]);
            last_update_cycle = cycle;
            finish_request;
        end
    endtask

    task inject;
        input         double;
        input [2:0]   select;
        begin
            @(negedge clk);
            inject_arm = 1'b1;
            inject_double = double;
            inject_select = select;
            inject_pending = double ? 2 : 1;
            @(negedge clk);
            inject_arm = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Current pass: walk sequence and records
    // ------------------------------------------------------------------------
    reg         cp_started = 1'b0;
    integer     cp_update = 0;
    integer     cp_len = 0;
    integer     cp_last = -1;
    integer     cp_records = 0;
    reg         cp_named_tail = 1'b0;
    integer     last_pass_update = 0;
    integer     last_record_cycle = 0;
    reg  [8:0]  sq_slot   [0:SEQMAX-1];
    reg  [99:0] sq_word   [0:SEQMAX-1];
    reg         sq_tail   [0:SEQMAX-1];
    reg         sq_window [0:SEQMAX-1];
    reg  [1:0]  sq_err    [0:SEQMAX-1];
    reg  [1:0]  sq_eff    [0:SEQMAX-1];
    reg  [8:0]  sq_pred   [0:SEQMAX-1];
    reg         sq_head   [0:SEQMAX-1];
    integer     rc_index  [0:SEQMAX-1];
    integer     rc_cycle  [0:SEQMAX-1];
    reg         act_m     [0:KMAX*SEQMAX-1];
    reg         act_e     [0:KMAX*SEQMAX-1];
    reg  [2:0]  act_r     [0:KMAX*SEQMAX-1];
    reg         key_ended [0:KMAX-1];
    integer     key_end_at [0:KMAX-1];
    reg         ex_m      [0:SEQMAX-1];
    reg         ex_e      [0:SEQMAX-1];
    reg  [2:0]  ex_r      [0:SEQMAX-1];
    integer     passes_checked = 0;
    integer     records_seen = 0;

    task build_sequence;
        input integer idx;
        integer       base, i, n;
        reg   [8:0]   s;
        reg   [8:0]   prev;
        reg           first_single;
        begin
            base = (cp_update % SNAPS) * 512;
            cp_named_tail = 1'b0;
            if (p_op[idx] == OP_WALK) begin
                cp_len = snap_count[cp_update % SNAPS];
                for (i = 0; i < cp_len; i = i + 1) begin
                    sq_slot[i] = snap_list[base + i];
                    sq_word[i] = snap_mem[base + sq_slot[i]];
                    sq_tail[i] = (i == cp_len - 1);
                    sq_window[i] = (i < WINDOW_DEPTH);
                    sq_pred[i] = (i > 0) ? sq_slot[i-1] : 9'd0;
                    sq_head[i] = (i == 0);
                end
            end else begin
                s = p_slot[idx];
                if (f_next(snap_mem[base + s]) == s) begin
                    cp_named_tail = 1'b1;
                    cp_len = 1;
                    sq_slot[0] = s;
                    sq_word[0] = snap_mem[base + s];
                    sq_tail[0] = 1'b1;
                    sq_window[0] = 1'b0;
                    sq_pred[0] = s;
                    sq_head[0] = 1'b0;
                end else begin
                    n = 0;
                    prev = s;
                    s = f_next(snap_mem[base + s]);
                    while (n < 512) begin
                        sq_slot[n] = s;
                        sq_word[n] = snap_mem[base + s];
                        sq_window[n] = 1'b0;
                        sq_pred[n] = prev;
                        sq_head[n] = (snap_count[cp_update % SNAPS] > 0 && snap_list[base] == s);
                        sq_tail[n] = (f_next(sq_word[n]) == s);
                        n = n + 1;
                        if (sq_tail[n-1])
                            break;
                        prev = s;
                        s = f_next(sq_word[n-1]);
                    end
                    cp_len = n;
                    if (!sq_tail[n-1])
                        fail("RESUME chain of the model does not end");
                end
            end

            first_single = 1'b1;
            for (i = 0; i < cp_len; i = i + 1) begin
                if (sq_window[i])
                    sq_err[i] = window_bad[i] ? 2'd2 : 2'd0;
                else
                    sq_err[i] = err[sq_slot[i]];
                sq_eff[i] = sq_err[i];
                if (sq_err[i] == 2'd1) begin
                    sq_eff[i] = (first_single && inject_pending != 0) ? 2'd2 : 2'd0;
                    first_single = 1'b0;
                end
            end
        end
    endtask

    task start_pass;
        integer idx, hi, lo, u, k, i;
        reg found;
        begin
            idx = pass_rd % PASSQ;
            hi = upd_abs;
            lo = p_lo[idx];

            // every update presented well before the previous pass ended is applied
            for (u = lo + 1; u <= hi; u = u + 1)
                if (snap_cycle[u % SNAPS] + 10 <= last_record_cycle && u > lo)
                    lo = u;
            found = 1'b0;
            for (u = hi; u >= lo && !found; u = u - 1)
                if (u % (1 << SEQ_BITS) == res_marker) begin
                    found = 1'b1;
                    cp_update = u;
                end
            tick_check;
            if (!found) begin
                fail("pass marker outside the updates it may have seen");
                if (loud) $display("  marker %0d, allowed updates %0d to %0d", res_marker, lo % 256, hi % 256);
                cp_update = hi;
            end else if (cp_update < last_pass_update) begin
                fail("pass sees fewer updates than the pass before it");
            end
            last_pass_update = cp_update;
            build_sequence(idx);
            cp_started = 1'b1;
            cp_last = -1;
            cp_records = 0;
            for (k = 0; k < KMAX; k = k + 1) begin
                key_ended[k] = !p_valid[idx*KMAX + k];
                key_end_at[k] = -1;
                for (i = 0; i < SEQMAX; i = i + 1) begin
                    act_m[k*SEQMAX + i] = 1'b0;
                    act_e[k*SEQMAX + i] = 1'b0;
                    act_r[k*SEQMAX + i] = 3'd0;
                end
            end
        end
    endtask

    // one key through the pass, bound replaced from entry bound_from on
    task sim_key;
        input integer idx;
        input integer k;
        input integer bound_from;
        integer i, hits, compared;
        reg ended, first, bounded, hit;
        reg [27:0] bound, stamp;
        integer q;
        begin
            q = idx*KMAX + k;
            hits = 0;
            compared = 0;
            first = 1'b0;
            ended = 1'b0;
            for (i = 0; i < cp_len; i = i + 1) begin
                ex_m[i] = 1'b0;
                ex_e[i] = 1'b0;
                ex_r[i] = 3'd0;
                if (!ended) begin
                    stamp = f_stamp(sq_word[i]);
                    bounded = (i >= bound_from) ? 1'b1 : p_bounded[q];
                    bound = (i >= bound_from) ? b_stamp[q] : p_bound[q];
                    if (cp_named_tail) begin
                        ex_e[i] = 1'b1;
                        ex_r[i] = R_TAIL;
                    end else if (sq_eff[i] == 2'd2) begin
                        ex_e[i] = 1'b1;
                        ex_r[i] = R_ERROR;
                    end else if (!older(stamp, p_horizon[idx])) begin
                        ex_e[i] = 1'b1;
                        ex_r[i] = R_HORIZON;
                    end else if (bounded && older(bound, stamp)) begin
                        ex_e[i] = 1'b1;
                        ex_r[i] = R_BOUND;
                    end else begin
                        hit = p_all[q] ||
                              (p_comm[q] == f_comm(sq_word[i]) &&
                               (p_any_src[q] || p_src[q] == f_src(sq_word[i])) &&
                               (p_any_tag[q] || p_tag[q] == f_tag(sq_word[i])));
                        if (first)
                            compared = compared + 1;
                        if (hit) begin
                            ex_m[i] = 1'b1;
                            hits = hits + 1;
                            first = 1'b1;
                        end
                        if (sq_tail[i]) begin
                            ex_e[i] = 1'b1;
                            ex_r[i] = R_TAIL;
                        end else if (hits == MATCH_LIMIT) begin
                            ex_e[i] = 1'b1;
                            ex_r[i] = R_LIMIT;
                        end else if (first && compared == SPARE_DEPTH) begin
                            ex_e[i] = 1'b1;
                            ex_r[i] = R_SPARE;
                        end
                    end
                    ended = ex_e[i];
                end
            end
        end
    endtask

    function key_agrees;
        input integer k;
        integer i;
        begin
            key_agrees = 1'b1;
            for (i = 0; i < cp_len; i = i + 1)
                if (ex_m[i] != act_m[k*SEQMAX + i] || ex_e[i] != act_e[k*SEQMAX + i] ||
                    (ex_e[i] && ex_r[i] != act_r[k*SEQMAX + i]))
                    key_agrees = 1'b0;
        end
    endfunction

    task show_key;
        input integer k;
        integer i;
        begin
            for (i = 0; i < cp_len; i = i + 1)
                if (ex_m[i] || ex_e[i] || act_m[k*SEQMAX + i] || act_e[k*SEQMAX + i])
                    if (loud) $display("  key %0d entry %0d slot %0d stamp %h: expected m%0d e%0d r%0d, got m%0d e%0d r%0d",
                             k, i, sq_slot[i], f_stamp(sq_word[i]), ex_m[i], ex_e[i], ex_r[i],
                             act_m[k*SEQMAX + i], act_e[k*SEQMAX + i], act_r[k*SEQMAX + i]);
        end
    endtask

    task finish_pass;
        integer idx, k, q, j, low, high, r, last_entry, i;
        reg ok, first_single;
        begin
            idx = pass_rd % PASSQ;
            last_entry = 0;
            for (k = 0; k < KEYS; k = k + 1) begin
                q = idx*KMAX + k;
                if (p_valid[q] && cp_len > 0) begin
                    tick_check;
                    if (key_end_at[k] > last_entry)
                        last_entry = key_end_at[k];
                    if (b_has[q]) begin
                        low = b_low[q];
                        high = cp_len;
                        for (r = cp_records - 1; r >= 0; r = r - 1)
                            if (rc_cycle[r] >= b_cycle[q] + BOUND_SEEN)
                                high = rc_index[r];
                        ok = 1'b0;
                        for (j = low; j <= high && !ok; j = j + 1) begin
                            sim_key(idx, k, j);
                            ok = key_agrees(k);
                        end
                        if (!ok) begin
                            fail("key events differ under every allowed bound arrival");
                            if (loud) $display("  pass %0d key %0d bound %h presented in cycle %0d, entries %0d to %0d",
                                     pass_rd, k, b_stamp[q], b_cycle[q], low, high);
                            sim_key(idx, k, high);
                            if (loud) show_key(k);
                        end
                    end else begin
                        sim_key(idx, k, SEQMAX);
                        if (!key_agrees(k)) begin
                            fail("key events differ from the model");
                            if (loud) $display("  pass %0d op %0d key %0d marker update %0d horizon %h",
                                     pass_rd, p_op[idx], k, cp_update, p_horizon[idx]);
                            if (loud) show_key(k);
                        end
                    end
                end
            end

            // corrections made by the pass
            first_single = 1'b1;
            for (i = 0; i < cp_len && i <= last_entry; i = i + 1) begin
                if (sq_window[i] && sq_err[i] == 2'd2)
                    exp_uncorrected = exp_uncorrected + 1;
                if (!sq_window[i] && sq_err[i] == 2'd2)
                    exp_uncorrected = exp_uncorrected + 1;
                if (!sq_window[i] && sq_err[i] == 2'd1) begin
                    exp_corrected = exp_corrected + 1;
                    if (first_single && inject_pending != 0) begin
                        err[sq_slot[i]] = inject_pending;
                        inject_pending = 0;
                        exp_uncorrected = exp_uncorrected + 1;
                    end else
                        err[sq_slot[i]] = 2'd0;
                    first_single = 1'b0;
                end
            end

            passes_checked = passes_checked + 1;
            cp_started = 1'b0;
            pass_rd = pass_rd + 1;
        end
    endtask

    task take_record;
        integer idx, k, i, q;
        reg any_error, any_bit;
        reg [2:0] reason;
        begin
            records_seen = records_seen + 1;
            idx = pass_rd % PASSQ;
            if (!cp_started)
                start_pass;
            tick_check;
            if (res_marker != cp_update % (1 << SEQ_BITS))
                fail("marker changes within a pass");
            for (k = 0; k < KEYS; k = k + 1)
                if (p_valid[idx*KMAX + k] && res_key_op[k*OP_BITS +: OP_BITS] != p_kop[idx*KMAX + k])
                    fail("res_key_op differs from the request");

            any_bit = |(res_key_match | res_key_end);
            if (!any_bit)
                fail("record without a match or an end");

            if (cp_len == 0) begin
                // empty bucket
                if (res_entry)
                    fail("empty bucket record names an entry");
                for (k = 0; k < KEYS; k = k + 1) begin
                    q = idx*KMAX + k;
                    if (p_valid[q] && (!res_key_end[k] || res_key_match[k] ||
                                       res_key_reason[k*3 +: 3] != R_TAIL))
                        fail("empty bucket key does not end with TAIL");
                    if (!p_valid[q] && (res_key_end[k] || res_key_match[k]))
                        fail("invalid key reported");
                    key_ended[k] = 1'b1;
                end
            end else begin
                i = cp_last + 1;
                while (i < cp_len && sq_slot[i] != res_slot)
                    i = i + 1;
                if (!res_entry)
                    fail("record without an entry in a non-empty pass");
                if (i >= cp_len) begin
                    fail("record slot not ahead in the walk order");
                    if (loud) $display("  slot %0d after entry %0d of %0d", res_slot, cp_last, cp_len);
                end else begin
                    cp_last = i;
                    rc_index[cp_records] = i;
                    rc_cycle[cp_records] = cycle;
                    cp_records = cp_records + 1;
                    any_error = 1'b0;
                    for (k = 0; k < KEYS; k = k + 1)
                        if (res_key_end[k] && res_key_reason[k*3 +: 3] == R_ERROR)
                            any_error = 1'b1;
                    if (!any_error && res_stamp != f_stamp(sq_word[i]))
                        fail("res_stamp differs from the entry");
                    if (sq_head[i] && p_op[idx] == OP_WALK && !res_pred_head)
                        fail("head entry without res_pred_head");
                    if (!sq_head[i] && res_pred_head)
                        fail("res_pred_head on an entry that is not the head");
                    if (!(sq_head[i] && p_op[idx] == OP_WALK) && res_pred != sq_pred[i]) begin
                        fail("res_pred differs from the predecessor in the walk");
                        if (loud) $display("  slot %0d pred %0d, expected %0d", res_slot, res_pred, sq_pred[i]);
                    end
                    for (k = 0; k < KEYS; k = k + 1) begin
                        q = idx*KMAX + k;
                        if (!p_valid[q]) begin
                            if (res_key_end[k] || res_key_match[k])
                                fail("invalid key reported");
                        end else begin
                            if ((res_key_end[k] || res_key_match[k]) && key_ended[k])
                                fail("key reported after its end");
                            act_m[k*SEQMAX + i] = res_key_match[k];
                            act_e[k*SEQMAX + i] = res_key_end[k];
                            act_r[k*SEQMAX + i] = res_key_reason[k*3 +: 3];
                            if (res_key_end[k]) begin
                                key_ended[k] = 1'b1;
                                key_end_at[k] = i;
                            end
                        end
                    end
                end
            end

            any_bit = 1'b1;
            for (k = 0; k < KMAX; k = k + 1)
                if (!key_ended[k])
                    any_bit = 1'b0;
            last_record_cycle = cycle;
            if (any_bit)
                finish_pass;
        end
    endtask

    task take_beat;
        integer idx;
        reg [35:0] want;
        begin
            tick_check;
            if (data_rd == data_wr) begin
                fail("data beat without a DRAIN or SCRUB");
            end else begin
                idx = data_rd % DATAQ;
                if (data_scrub != d_scrub[idx] || data_slot != d_slot[idx])
                    fail("data beat for another request");
                if (data_beat != (d_scrub[idx] ? 2'd0 : data_beats_seen))
                    fail("data_beat out of order");
                if (data_single != (d_err[idx] == 2'd1) || data_double != (d_err[idx] == 2'd2)) begin
                    fail("data_single or data_double differs");
                    if (loud) $display("  slot %0d single %0d double %0d, expected error %0d",
                             data_slot, data_single, data_double, d_err[idx]);
                end
                case (data_beats_seen)
                    0: want = d_word[idx][107:72];
                    1: want = d_word[idx][71:36];
                    default: want = d_word[idx][35:0];
                endcase
                if (d_scrub[idx])
                    want = 36'd0;
                if (d_err[idx] != 2'd2 && data_word != want) begin
                    fail("data_word differs from the model");
                    if (loud) $display("  slot %0d beat %0d: %h, expected %h", data_slot, data_beats_seen, data_word, want);
                end
                if (d_scrub[idx] || data_beats_seen == 2) begin
                    data_beats_seen = 0;
                    data_rd = data_rd + 1;
                end else
                    data_beats_seen = data_beats_seen + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------
    reg rst_q = 1'b1;
    always @(posedge clk) begin
        rst_q <= rst;
        if (!rst && !rst_q) begin
            if (res_valid) begin
                if (pass_rd == pass_wr) begin
                    tick_check;
                    fail("record without a pass");
                end else
                    take_record;
            end
            if (data_valid)
                take_beat;
            if (ecc_corrected)
                act_corrected = act_corrected + 1;
            if (ecc_uncorrected)
                act_uncorrected = act_uncorrected + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Settling and state checks
    // ------------------------------------------------------------------------
    task check_state;
        begin
            tick_check;
            if (!idle)
                fail("idle not asserted after the last answer");
            if (count != list_count) begin
                fail("count differs from the model");
                if (loud) $display("  count %0d, expected %0d", count, list_count);
            end
            if (head_valid != (list_count != 0))
                fail("head_valid differs from the model");
            if (list_count != 0) begin
                if (head_slot != list[0] || head_stamp != f_stamp(mem[list[0]]))
                    fail("head_slot or head_stamp differs from the model");
                if (tail_slot != list[list_count-1])
                    fail("tail_slot differs from the model");
            end
            if (marker != upd_abs % (1 << SEQ_BITS))
                fail("marker differs from the last update");
        end
    endtask

    task settle;
        integer n;
        begin
            repeat (4) @(negedge clk);
            n = 0;
            while (!(idle && pass_rd == pass_wr && data_rd == data_wr) && n < 40000) begin
                @(negedge clk);
                n = n + 1;
            end
            repeat (4) @(negedge clk);
            if (pass_rd != pass_wr || data_rd != data_wr) begin
                fail("answers missing when the lane settled");
                if (loud) $display("  %0d passes and %0d reads unanswered, idle %0d", pass_wr - pass_rd,
                         data_wr - data_rd, idle);
                pass_rd = pass_wr;
                data_rd = data_wr;
                data_beats_seen = 0;
                cp_started = 1'b0;
            end
            check_state;
        end
    endtask

    task check_ecc_counts;
        begin
            tick_check;
            if (act_corrected != exp_corrected || act_uncorrected != exp_uncorrected) begin
                fail("ECC pulse counts differ from the model");
                if (loud) $display("  corrected %0d uncorrected %0d, expected %0d and %0d",
                         act_corrected, act_uncorrected, exp_corrected, exp_uncorrected);
            end
            act_corrected = exp_corrected;
            act_uncorrected = exp_uncorrected;
        end
    endtask

    // release removed slots once nothing can name them
    task release_slots;
        integer s;
        begin
            for (s = 0; s < 512; s = s + 1)
                slot_held[s] = 1'b0;
        end
    endtask

    function integer free_slot;
        input integer dummy;
        integer s, start;
        begin
            free_slot = -1;
            start = urand(512);
            for (s = 0; s < 512 && free_slot < 0; s = s + 1)
                if (!slot_live[(start + s) % 512] && !slot_held[(start + s) % 512])
                    free_slot = (start + s) % 512;
        end
    endfunction

    task apply_reset;
        integer i;
        begin
            @(negedge clk);
            rst = 1'b1;
            repeat (3) @(negedge clk);
            tick_check;
            if (walk_ready || update_ready)
                fail("ready asserted during reset");
            // rst is low from this cycle on, the first cycle after reset
            rst = 1'b0;
            tick_check;
            if (walk_ready || update_ready)
                fail("ready asserted in the first cycle after reset");
            @(negedge clk);
            pass_rd = pass_wr;
            data_rd = data_wr;
            data_beats_seen = 0;
            cp_started = 1'b0;
            for (i = 0; i < list_count; i = i + 1) begin
                slot_live[list[i]] = 1'b0;
                slot_held[list[i]] = 1'b1;
            end
            list_count = 0;
            for (i = 0; i < 8; i = i + 1)
                window_bad[i] = 1'b0;
            inject_pending = 0;
            upd_abs = (upd_abs / (1 << SEQ_BITS) + 1) * (1 << SEQ_BITS);
            last_pass_update = upd_abs;
            snapshot;
            repeat (2) @(negedge clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Directed cases
    // ------------------------------------------------------------------------
    integer i, j, k, n, s, t;
    reg [27:0] stamp0;
    reg [27:0] horizon_all;
    reg [8:0]  slot_a;
    reg [8:0]  slot_b;

    // fill the bucket with n entries: comm 1, src 10 + i % 3, tag i % tag_mod
    task fill;
        input integer entries;
        input integer tag_mod;
        integer e, sl;
        begin
            for (e = 0; e < entries; e = e + 1) begin
                sl = free_slot(0);
                issue_insert(sl, 16'd1, 16'd10 + (e % 3), (tag_mod > 0) ? (e % tag_mod) : e);
            end
        end
    endtask

    task fresh;
        begin
            settle;
            issue_clear;
            settle;
            release_slots;
        end
    endtask

    task walk_one;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        input        any_src;
        input        any_tag;
        begin
            keys_clear;
            key_set(0, comm, src, tag, any_src, any_tag);
            issue_walk(stamp_next);
        end
    endtask

    task send_bound;
        input integer key;
        input [27:0]  stamp;
        integer idx, q;
        begin
            idx = pass_rd % PASSQ;
            q = idx*KMAX + key;
            bound_valid = 1'b1;
            bound_op = p_kop[q];
            bound_stamp = stamp;
            if (cp_started && pass_rd != pass_wr && !b_has[q]) begin
                b_has[q] = 1'b1;
                b_stamp[q] = stamp;
                b_cycle[q] = cycle;
                b_low[q] = cp_last + 1;
            end
            @(negedge clk);
            bound_valid = 1'b0;
        end
    endtask

    task wait_first_record;
        integer n;
        begin
            @(negedge clk);
            n = 0;
            while (!cp_started && n < 2000) begin
                @(negedge clk);
                n = n + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Random traffic
    // ------------------------------------------------------------------------
    reg random_running = 1'b0;

    task random_keys;
        integer k, kind;
        begin
            keys_clear;
            for (k = 0; k < KEYS; k = k + 1) begin
                k_valid[k] = (k == 0) || (urand(3) != 0);
                kind = urand(10);
                k_all[k] = (kind == 0);
                k_comm[k] = (urand(6) == 0) ? 16'd2 : 16'd1;
                k_src[k] = 16'd10 + urand(3);
                k_tag[k] = urand(5);
                k_any_src[k] = (kind >= 1 && kind <= 3);
                k_any_tag[k] = (kind >= 4 && kind <= 5);
                k_bounded[k] = (urand(5) == 0);
                k_bound[k] = stamp_next - 1 - urand(list_count + 4);
            end
        end
    endtask

    task random_traffic;
        input integer ops;
        integer o, kind, pos, sl, c;
        reg [27:0] horizon;
        begin
            for (o = 0; o < ops; o = o + 1) begin
                kind = urand(100);
                if (kind < 28 && list_count < 500) begin
                    sl = free_slot(0);
                    if (sl >= 0)
                        issue_insert(sl, (urand(6) == 0) ? 16'd2 : 16'd1, 16'd10 + urand(3), urand(5));
                end else if (kind < 50 && list_count > 0) begin
                    c = urand(4);
                    pos = (c == 0) ? 0 : (c == 1) ? list_count - 1 : urand(list_count);
                    issue_remove(pos);
                end else if (kind < 80) begin
                    random_keys;
                    horizon = (urand(4) == 0 && list_count > 0) ? f_stamp(mem[list[urand(list_count)]])
                                                               : stamp_next;
                    issue_walk(horizon);
                end else if (kind < 88) begin
                    random_keys;
                    sl = -1;
                    for (c = 0; c < 8 && sl < 0; c = c + 1) begin
                        pos = urand(512);
                        if (slot_live[pos] || (slot_held[pos] && slot_named[pos]))
                            sl = pos;
                    end
                    if (sl < 0 && list_count > 0)
                        sl = list[urand(list_count)];
                    if (sl >= 0)
                        issue_resume(stamp_next, sl);
                end else if (kind < 93) begin
                    issue_read(1'b0, urand(512));
                end else if (kind < 96) begin
                    issue_read(1'b1, list_count > 0 ? list[urand(list_count)] : urand(512));
                end else if (kind < 98) begin
                    issue_refill;
                end else begin
                    settle;
                    check_ecc_counts;
                    release_slots;
                    for (sl = 0; sl < 512; sl = sl + 1)
                        slot_named[sl] = slot_live[sl];
                    if (urand(8) == 0) begin
                        issue_clear;
                        settle;
                        release_slots;
                    end
                end
                if (urand(5) == 0)
                    @(negedge clk);
            end
        end
    endtask

    // lowers bounds of running keys while random traffic runs
    task random_bound_step;
        integer idx, k, q, target;
        reg [27:0] stamp;
        begin
            bound_valid = 1'b0;
            if (cp_started && pass_rd != pass_wr && urand(6) == 0) begin
                idx = pass_rd % PASSQ;
                k = urand(KEYS);
                q = idx*KMAX + k;
                target = cp_last + 2 + urand(12);
                if (p_valid[q] && !key_ended[k] && !b_has[q] && target < cp_len) begin
                    stamp = f_stamp(sq_word[target]) - 1;
                    if (!p_bounded[q] || older(stamp, p_bound[q])) begin
                        bound_valid = 1'b1;
                        bound_op = p_kop[q];
                        bound_stamp = stamp;
                        b_has[q] = 1'b1;
                        b_stamp[q] = stamp;
                        b_cycle[q] = cycle;
                        b_low[q] = cp_last + 1;
                    end
                end
            end
        end
    endtask

    always @(negedge clk)
        if (random_running)
            random_bound_step;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        for (i = 0; i < 512; i = i + 1) begin
            mem[i] = 100'd0;
            err[i] = 2'd0;
            slot_live[i] = 1'b0;
            slot_held[i] = 1'b0;
            slot_named[i] = 1'b0;
        end
        for (i = 0; i < 8; i = i + 1)
            window_bad[i] = 1'b0;
        snapshot;
        group_begin("reset release");
        repeat (4) @(negedge clk);
        tick_check;
        if (walk_ready || update_ready)
            fail("ready asserted during reset");
        rst = 1'b0;
        tick_check;
        if (walk_ready || update_ready)
            fail("ready asserted in the first cycle after reset");
        @(negedge clk);
        group_end;

        // ---------------------------------------------------------------- walk basics
        group_begin("walk");
        walk_one(16'd1, 16'd10, 31'd0, 1'b0, 1'b0);
        settle;
        fill(12, 6);
        settle;
        walk_one(16'd1, 16'd10, 31'd0, 1'b0, 1'b0);
        walk_one(16'd1, 16'd11, 31'd1, 1'b0, 1'b0);
        walk_one(16'd1, 16'd12, 31'd5, 1'b0, 1'b0);
        walk_one(16'd1, 16'd12, 31'd2, 1'b0, 1'b0);
        walk_one(16'd1, 16'd0,  31'd3, 1'b1, 1'b0);
        walk_one(16'd1, 16'd11, 31'd0, 1'b0, 1'b1);
        walk_one(16'd2, 16'd10, 31'd0, 1'b0, 1'b0);
        walk_one(16'd1, 16'd10, 31'd9, 1'b0, 1'b0);
        keys_clear;
        k_valid[0] = 1'b1;
        k_all[0] = 1'b1;
        issue_walk(stamp_next);
        for (k = 1; k < KEYS; k = k + 1) begin
            keys_clear;
            key_set(k, 16'd1, 16'd11, 31'd4, 1'b0, 1'b0);
            issue_walk(stamp_next);
            keys_clear;
            key_set(0, 16'd1, 16'd10, 31'd0, 1'b0, 1'b0);
            key_set(k, 16'd1, 16'd12, 31'd5, 1'b0, 1'b0);
            issue_walk(stamp_next);
        end
        settle;
        group_end;

        // ---------------------------------------------------------------- spare depth and match limit
        group_begin("spare and limit");
        fresh;
        // entries of tag 0 at 0, 1, 5, 9, 10, 11, 12, 20
        for (i = 0; i < 24; i = i + 1) begin
            t = (i == 0 || i == 1 || i == 5 || i == 9 || i == 10 || i == 11 || i == 12 || i == 20) ? 0 : 7;
            issue_insert(free_slot(0), 16'd1, 16'd10, t);
        end
        for (i = 0; i < 6; i = i + 1) begin
            keys_clear;
            key_set(0, 16'd1, 16'd10, 31'd0, 1'b0, 1'b0);
            key_set(KEYS - 1, 16'd1, 16'd10, 31'd7, i[0], 1'b0);
            if (i >= 2)
                issue_resume(stamp_next, list[i*3]);
            else
                issue_walk(stamp_next);
        end
        keys_clear;
        k_valid[0] = 1'b1;
        k_all[0] = 1'b1;
        issue_resume(stamp_next, list[21]);
        settle;
        // match limit at the tail
        fresh;
        for (i = 0; i < MATCH_LIMIT; i = i + 1)
            issue_insert(free_slot(0), 16'd1, 16'd10, 31'd0);
        walk_one(16'd1, 16'd10, 31'd0, 1'b0, 1'b0);
        settle;
        issue_insert(free_slot(0), 16'd1, 16'd10, 31'd0);
        issue_insert(free_slot(0), 16'd1, 16'd10, 31'd0);
        walk_one(16'd1, 16'd10, 31'd0, 1'b0, 1'b0);
        keys_clear;
        key_set(0, 16'd1, 16'd10, 31'd0, 1'b0, 1'b0);
        key_set(KEYS - 1, 16'd1, 16'd10, 31'd0, 1'b1, 1'b1);
        issue_resume(stamp_next, list[0]);
        settle;
        group_end;

        // ---------------------------------------------------------------- horizon
        group_begin("horizon");
        fresh;
        fill(20, 4);
        stamp0 = f_stamp(mem[list[0]]);
        for (i = 0; i < 20; i = i + 3) begin
            keys_clear;
            key_set(0, 16'd1, 16'd10, 31'd1, 1'b1, 1'b0);
            key_set(KEYS - 1, 16'd1, 16'd11, 31'd0, 1'b0, 1'b1);
            issue_walk(stamp0 + i);
        end
        // horizon at the oldest stamp plus 2^27 still admits every entry
        keys_clear;
        k_valid[0] = 1'b1;
        k_all[0] = 1'b1;
        issue_walk(stamp0 + 28'h800_0000);
        keys_clear;
        key_set(0, 16'd1, 16'd10, 31'd3, 1'b1, 1'b1);
        issue_walk(stamp0 + 28'h800_0001);
        settle;
        group_end;

        // ---------------------------------------------------------------- bounds
        group_begin("bound");
        fresh;
        fill(120, 50);
        stamp0 = f_stamp(mem[list[0]]);
        // request bounds
        for (i = 0; i < 4; i = i + 1) begin
            keys_clear;
            key_set(0, 16'd1, 16'd0, 31'd7, 1'b1, 1'b0);
            k_bounded[0] = 1'b1;
            k_bound[0] = stamp0 + i * 20 + 3;
            key_set(KEYS - 1, 16'd1, 16'd0, 31'd60, 1'b1, 1'b1);
            k_bounded[KEYS - 1] = 1'b1;
            k_bound[KEYS - 1] = stamp0 + i;
            issue_walk(stamp_next);
        end
        settle;
        // bound lowered during the walk: key 0 finds no match before the new bound
        for (i = 0; i < 3; i = i + 1) begin
            keys_clear;
            key_set(0, 16'd1, 16'd0, (i == 1) ? 31'd40 : 31'd55, 1'b1, 1'b0);
            if (i == 2) begin
                k_bounded[0] = 1'b1;
                k_bound[0] = stamp0 + 100;
            end
            key_set(KEYS - 1, 16'd1, 16'd0, 31'd0, 1'b1, 1'b0);
            issue_walk(stamp_next);
            wait_first_record;
            send_bound(0, stamp0 + 60 + 10 * i);
            settle;
        end
        // a bound that arrives before its pass starts is ignored
        keys_clear;
        key_set(0, 16'd1, 16'd0, 31'd99, 1'b1, 1'b0);
        key_set(KEYS - 1, 16'd1, 16'd0, 31'd0, 1'b1, 1'b0);
        issue_walk(stamp_next);
        keys_clear;
        key_set(0, 16'd1, 16'd0, 31'd55, 1'b1, 1'b0);
        issue_walk(stamp_next);
        n = pass_wr - 1;
        wait_first_record;
        repeat (6) @(negedge clk);
        @(negedge clk);
        bound_valid = 1'b1;
        bound_op = p_kop[(n % PASSQ) * KMAX];
        bound_stamp = stamp0 + 30;
        @(negedge clk);
        bound_valid = 1'b0;
        settle;
        group_end;

        // ---------------------------------------------------------------- updates overtake walks
        group_begin("overtake");
        fresh;
        fill(150, 0);
        for (i = 0; i < 4; i = i + 1) begin
            // a long pass holds the lane while a walk and updates queue behind it
            keys_clear;
            key_set(0, 16'd1, 16'd0, 31'd999, 1'b1, 1'b0);
            issue_walk(stamp_next);
            keys_clear;
            key_set(0, 16'd1, 16'd10, 31'd140, 1'b1, 1'b0);
            key_set(KEYS - 1, 16'd1, 16'd0, 31'd777, 1'b1, 1'b0);
            issue_walk(stamp_next);
            issue_insert(free_slot(0), 16'd1, 16'd10, 31'd777);
            issue_remove(i == 0 ? 0 : i == 1 ? list_count - 2 : i == 2 ? 70 : list_count - 1);
            issue_remove(1);
            keys_clear;
            key_set(0, 16'd1, 16'd0, 31'd777, 1'b1, 1'b0);
            issue_walk(stamp_next);
            issue_insert(free_slot(0), 16'd1, 16'd11, 31'd777);
            settle;
            release_slots;
        end
        group_end;

        // ---------------------------------------------------------------- resume
        group_begin("resume");
        fresh;
        fill(30, 5);
        for (i = 0; i < 30; i = i + 4) begin
            keys_clear;
            key_set(0, 16'd1, 16'd0, 31'd2, 1'b1, 1'b0);
            key_set(KEYS - 1, 16'd1, 16'd12, 31'd0, 1'b0, 1'b1);
            issue_resume(stamp_next, list[i]);
        end
        keys_clear;
        key_set(0, 16'd1, 16'd0, 31'd2, 1'b1, 1'b0);
        issue_resume(stamp_next, list[29]);
        settle;
        // removed middle entry and removed tail
        slot_a = list[10];
        slot_b = list[29];
        issue_remove(10);
        issue_remove(28);
        settle;
        keys_clear;
        key_set(0, 16'd1, 16'd0, 31'd3, 1'b1, 1'b0);
        issue_resume(stamp_next, slot_a);
        issue_resume(stamp_next, slot_b);
        issue_insert(free_slot(0), 16'd1, 16'd10, 31'd3);
        issue_resume(stamp_next, slot_b);
        issue_resume(stamp_next, list[list_count-2]);
        settle;
        group_end;

        // ---------------------------------------------------------------- removals
        group_begin("removal");
        fresh;
        fill(16, 4);
        issue_remove(0);
        settle;
        issue_remove(list_count - 1);
        settle;
        issue_remove(WINDOW_DEPTH);
        settle;
        issue_remove(WINDOW_DEPTH + 3);
        settle;
        if (WINDOW_DEPTH > 1) begin
            issue_remove(WINDOW_DEPTH - 1);
            settle;
        end
        walk_one(16'd1, 16'd0, 31'd1, 1'b1, 1'b0);
        for (i = 0; i < 6; i = i + 1)
            issue_remove(urand(list_count));
        walk_one(16'd1, 16'd0, 31'd2, 1'b1, 1'b0);
        issue_refill;
        walk_one(16'd1, 16'd0, 31'd3, 1'b1, 1'b0);
        for (i = 0; i < list_count; i = i + 1)
            issue_read(1'b0, list[i]);
        keys_clear;
        key_set(0, 16'd1, 16'd0, 31'd99, 1'b1, 1'b0);
        issue_resume(stamp_next, list[0]);
        while (list_count > 0)
            issue_remove(list_count - 1);
        walk_one(16'd1, 16'd0, 31'd2, 1'b1, 1'b0);
        settle;
        fill(3, 0);
        issue_remove(0);
        issue_remove(0);
        issue_remove(0);
        walk_one(16'd1, 16'd0, 31'd2, 1'b1, 1'b1);
        settle;
        group_end;

        // ---------------------------------------------------------------- drain and scrub reads
        group_begin("drain and scrub");
        fresh;
        fill(10, 0);
        for (i = 0; i < 10; i = i + 1)
            issue_read(1'b0, list[i]);
        issue_read(1'b0, 9'd511);
        for (i = 0; i < 10; i = i + 3)
            issue_read(1'b1, list[i]);
        issue_remove(4);
        issue_read(1'b0, list[3]);
        settle;
        check_ecc_counts;
        group_end;

        // ---------------------------------------------------------------- single-bit errors
        group_begin("ecc single");
        fresh;
        for (s = 0; s < 8; s = s + 1) begin
            fresh;
            fill(WINDOW_DEPTH + 12, 0);
            settle;
            inject(1'b0, s);
            issue_remove(WINDOW_DEPTH + 6);
            settle;
            slot_a = list[WINDOW_DEPTH + 5];
            // walk across the faulty word, then read it back clean
            keys_clear;
            key_set(0, 16'd1, 16'd0, WINDOW_DEPTH + 9, 1'b1, 1'b0);
            key_set(KEYS - 1, 16'd1, 16'd0, WINDOW_DEPTH + 5, 1'b1, 1'b0);
            issue_walk(stamp_next);
            settle;
            issue_read(1'b0, slot_a);
            issue_read(1'b1, slot_a);
            settle;
            check_ecc_counts;
        end
        // corrected predecessor read, corrected refill and a scrub write-back
        fresh;
        fill(WINDOW_DEPTH + 12, 0);
        settle;
        inject(1'b0, 3'd4);
        issue_remove(WINDOW_DEPTH + 6);
        settle;
        issue_remove(WINDOW_DEPTH + 6);
        settle;
        issue_read(1'b1, list[WINDOW_DEPTH + 5]);
        inject(1'b0, 3'd2);
        issue_remove(WINDOW_DEPTH + 1);
        settle;
        issue_remove(0);
        settle;
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1);
        issue_read(1'b1, list[WINDOW_DEPTH - 1]);
        issue_read(1'b1, list[WINDOW_DEPTH - 1]);
        settle;
        check_ecc_counts;
        // a fault taken by the write-back ends the pass with ERROR
        fresh;
        fill(WINDOW_DEPTH + 12, 0);
        settle;
        inject(1'b0, 3'd6);
        issue_remove(WINDOW_DEPTH + 6);
        settle;
        check_ecc_counts;
        n = act_corrected;
        inject(1'b0, 3'd1);
        walk_one(16'd1, 16'd0, 31'd999, 1'b1, 1'b0);
        settle;
        tick_check;
        if (act_corrected == n)
            fail("no corrected pulse before the failed write-back");
        act_corrected = exp_corrected;
        act_uncorrected = exp_uncorrected;
        issue_read(1'b1, list[WINDOW_DEPTH + 5]);
        issue_read(1'b1, list[WINDOW_DEPTH + 5]);
        settle;
        check_ecc_counts;
        group_end;

        // ---------------------------------------------------------------- double-bit errors
        group_begin("ecc double");
        for (s = 0; s < 8; s = s + 1) begin
            fresh;
            fill(WINDOW_DEPTH + 12, 0);
            settle;
            inject(1'b1, s);
            issue_remove(WINDOW_DEPTH + 6);
            settle;
            keys_clear;
            key_set(0, 16'd1, 16'd0, 31'd1, 1'b1, 1'b0);
            key_set(KEYS - 1, 16'd1, 16'd0, WINDOW_DEPTH + 9, 1'b1, 1'b0);
            issue_walk(stamp_next);
            issue_read(1'b0, list[WINDOW_DEPTH + 5]);
            issue_read(1'b1, list[WINDOW_DEPTH + 5]);
            settle;
            check_ecc_counts;
        end
        // predecessor word uncorrectable: left unwritten
        issue_remove(WINDOW_DEPTH + 6);
        settle;
        issue_read(1'b0, list[WINDOW_DEPTH + 5]);
        settle;
        check_ecc_counts;
        // bad window entry from an uncorrectable refill word
        fresh;
        fill(WINDOW_DEPTH + 6, 0);
        settle;
        inject(1'b1, 3'd7);
        issue_remove(WINDOW_DEPTH + 1);
        settle;
        issue_remove(0);
        settle;
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1);
        settle;
        issue_refill;
        walk_one(16'd1, 16'd0, 31'd4, 1'b1, 1'b1);
        settle;
        check_ecc_counts;
        group_end;

        // ---------------------------------------------------------------- clear
        group_begin("clear");
        fresh;
        fill(9, 0);
        settle;
        issue_clear;
        settle;
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1);
        fill(3, 0);
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1);
        settle;
        release_slots;
        group_end;

        // ---------------------------------------------------------------- queues
        group_begin("queues");
        fresh;
        fill(300, 0);
        settle;
        keys_clear;
        key_set(0, 16'd1, 16'd0, 31'd999, 1'b1, 1'b0);
        issue_walk(stamp_next);
        repeat (8) @(negedge clk);
        // Presenting in every cycle that the rule allows, a ready that holds
        // while at most 13 requests are held admits 15, and one that lags the
        // count by its register stage admits 16, the depth of a queue.
        registered_ready = 1'b0;
        n = 0;
        while (walk_ready || walk_ready_q) begin
            keys_clear;
            key_set(0, 16'd1, 16'd10, 31'd5 + n, 1'b0, 1'b0);
            issue_walk(stamp_next);
            n = n + 1;
        end
        tick_check;
        if (n < 15 || n > 16) begin
            fail("walk queue took a number of requests other than 15 or 16");
            if (loud) $display("  took %0d", n);
        end
        j = n;
        n = 0;
        while (update_ready || update_ready_q) begin
            issue_read(1'b0, list[n]);
            n = n + 1;
        end
        tick_check;
        if (n < 15 || n > 16) begin
            fail("update queue took a number of requests other than 15 or 16");
            if (loud) $display("  took %0d", n);
        end
        registered_ready = 1'b1;
        settle;
        $display("queues: walk queue took %0d, update queue took %0d", j, n);
        group_end;

        // ---------------------------------------------------------------- full bucket
        group_begin("full bucket");
        fresh;
        for (i = 0; i < 512; i = i + 1)
            issue_insert((i * 37 + 5) % 512, 16'd1, 16'd10 + (i % 3), i % 97);
        settle;
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1);
        walk_one(16'd1, 16'd0, 31'd999, 1'b1, 1'b0);
        keys_clear;
        key_set(0, 16'd1, 16'd0, 31'd96, 1'b1, 1'b0);
        issue_resume(stamp_next, list[400]);
        settle;
        for (i = 0; i < 512; i = i + 1) begin
            c_remove;
            if (i % 128 == 0)
                walk_one(16'd1, 16'd0, 31'd50, 1'b1, 1'b0);
            if (i % 64 == 0)
                settle;
        end
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1);
        settle;
        release_slots;
        group_end;

        // ---------------------------------------------------------------- stamp wrap
        group_begin("stamp wrap");
        fresh;
        stamp_next = 28'hFFF_FFF0;
        fill(40, 6);
        stamp0 = f_stamp(mem[list[0]]);
        keys_clear;
        key_set(0, 16'd1, 16'd0, 31'd2, 1'b1, 1'b0);
        key_set(KEYS - 1, 16'd1, 16'd11, 31'd0, 1'b0, 1'b1);
        issue_walk(stamp_next);
        for (i = 10; i < 40; i = i + 5) begin
            keys_clear;
            key_set(0, 16'd1, 16'd0, 31'd5, 1'b1, 1'b0);
            k_bounded[0] = 1'b1;
            k_bound[0] = stamp0 + i;
            key_set(KEYS - 1, 16'd1, 16'd0, 31'd1, 1'b1, 1'b1);
            issue_walk(stamp0 + i + 3);
        end
        keys_clear;
        key_set(0, 16'd1, 16'd0, 31'd999, 1'b1, 1'b0);
        key_set(KEYS - 1, 16'd1, 16'd0, 31'd0, 1'b1, 1'b0);
        issue_walk(stamp_next);
        wait_first_record;
        send_bound(0, stamp0 + 25);
        settle;
        group_end;

        // ---------------------------------------------------------------- random
        group_begin("random");
        fresh;
        stamp_next = 28'hFFF_FE00 + SEED;
        random_running = 1'b1;
        random_traffic(RANDOM_OPS);
        random_running = 1'b0;
        bound_valid = 1'b0;
        settle;
        check_ecc_counts;
        $display("random: %0d passes checked, %0d records, %0d updates", passes_checked, records_seen, upd_abs);
        group_end;

        // ---------------------------------------------------------------- reset in traffic
        group_begin("reset");
        fresh;
        fill(200, 0);
        keys_clear;
        key_set(0, 16'd1, 16'd0, 31'd999, 1'b1, 1'b0);
        issue_walk(stamp_next);
        issue_walk(stamp_next);
        issue_insert(free_slot(0), 16'd1, 16'd10, 31'd1);
        repeat (20) @(negedge clk);
        apply_reset;
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1);
        fill(5, 0);
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1);
        settle;
        group_end;

        $display("%0d checks, %0d passes checked", checks, passes_checked);
        $display("%0d passed, %0d failed", groups_passed, groups_failed);
        if (groups_failed == 0)
            $display("PASS tb_match_lane");
        else begin
            $display("FAIL tb_match_lane");
            $fatal(1, "tb_match_lane failed");
        end
        $finish;
    end

    // removal pattern of the full-bucket case: head, tail, window, middle
    task c_remove;
        integer c;
        begin
            c = urand(4);
            if (list_count > 0)
                issue_remove(c == 0 ? 0 : c == 1 ? list_count - 1 :
                             c == 2 ? (list_count > WINDOW_DEPTH ? WINDOW_DEPTH : 0) : urand(list_count));
        end
    endtask

    initial begin
        #6000000;
        $display("ERROR: time-out in group %0s", group_name);
        $display("FAIL tb_match_lane");
        $fatal(1, "time-out");
    end

endmodule

`default_nettype wire
