// ============================================================================
// tb_match_lane.v : bucket lane against a one-bucket model
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_match_lane #(
    parameter WINDOW_DEPTH = 1,
    parameter KEYS         = 3,
    parameter SEED         = 1,
    parameter RANDOM_OPS   = 6000
);

    localparam OP_BITS  = 7;
    localparam SEQ_BITS = 8;
    localparam KMAX     = 4;
    localparam WQ       = 64;
    localparam RMAX     = 600;
    localparam PMAX     = 600;
    localparam UPDQ     = 2048;
    localparam WLOG     = 8192;
    localparam VMAX     = 24;
    localparam DATAQ    = 64;
    localparam PLOG     = 8192;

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

    integer plant = 0;
    reg     trace = 1'b0;

    reg                    req_valid = 1'b0;
    reg  [2:0]             req_op = 3'd0;
    reg  [OP_BITS-1:0]     req_tag_op = 0;
    reg                    req_all = 1'b0;
    reg  [15:0]            req_comm = 0;
    reg  [15:0]            req_src = 0;
    reg  [30:0]            req_tag = 0;
    reg                    req_any_src = 1'b0;
    reg                    req_any_tag = 1'b0;
    reg  [2:0]             req_limit = 3'd1;
    reg  [2:0]             req_spare = 3'd0;
    reg                    req_bounded = 1'b0;
    reg  [27:0]            req_bound = 0;
    reg                    req_head = 1'b0;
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
    wire [8:0]              res_next;
    wire                    res_tail;
    wire [27:0]             res_horizon;
    wire                    res_horizon_none;
    wire                    res_resume;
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
    wire [27:0]             tail_stamp;
    wire                    ecc_corrected;
    wire                    ecc_uncorrected;

    // Planted faults (+plant=N) show that each group of checks can fail:
    // 1 res_next of a tail, 2 LIMIT taken as SPARE, 3 key 2 dropped,
    // 4 horizon, 5 bounds lost, 6 stamps of inserts beside a pass, 7 reads
    // without forwarding, 8 res_resume, 9 res_pred, 10 ERROR taken as TAIL,
    // 11 drain data, 12 CLEAR sequence, 13 corrected pulses lost, 14 queues
    // of ten, 15 tail removals, 16 plain stamp order, 17 count of a full
    // bucket, 18 ready in reset, 19 one cycle more per pass.
    reg  beside_window = 1'b0;
    wire lane_bound_valid = bound_valid && plant != 5;
    wire [SEQ_BITS-1:0] lane_req_seq = (plant == 12 && req_op == OP_CLEAR) ? req_seq + 1'b1 : req_seq;
    wire lane_req_next_none = (plant == 15 && req_op == OP_REMOVE) ? 1'b0 : req_next_none;
    wire [27:0] lane_req_stamp = (plant == 6 && req_op == OP_INSERT && beside_window) ? req_stamp - 28'd400
                                                                                    : req_stamp;

    match_lane #(
        .WINDOW_DEPTH (WINDOW_DEPTH),
        .KEYS         (KEYS),
        .OP_BITS      (OP_BITS),
        .SEQ_BITS     (SEQ_BITS)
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
        .req_stamp        (lane_req_stamp),
        .req_slot         (req_slot),
        .req_pred         (req_pred),
        .req_pred_head    (req_pred_head),
        .req_next         (req_next),
        .req_next_none    (lane_req_next_none),
        .req_seq          (lane_req_seq),
        .bound_valid      (lane_bound_valid),
        .bound_op         (bound_op),
        .bound_stamp      (bound_stamp),
        .inject_arm       (inject_arm),
        .inject_double    (inject_double),
        .inject_select    (inject_select),
        .walk_ready       (walk_ready),
        .update_ready     (update_ready),
        .res_valid        (res_valid),
        .res_marker       (res_marker),
        .res_key_op       (res_key_op),
        .res_key_match    (res_key_match),
        .res_key_end      (res_key_end),
        .res_key_reason   (res_key_reason),
        .res_entry        (res_entry),
        .res_slot         (res_slot),
        .res_pred         (res_pred),
        .res_pred_head    (res_pred_head),
        .res_stamp        (res_stamp),
        .res_next         (res_next),
        .res_tail         (res_tail),
        .res_horizon      (res_horizon),
        .res_horizon_none (res_horizon_none),
        .res_resume       (res_resume),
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
    integer    seed = SEED;
    integer    random_ops = RANDOM_OPS;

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
    // Plant 16 swaps the serial comparison of the model for a plain one.
    function older;
        input [27:0] a;
        input [27:0] b;
        reg   [27:0] d;
        begin
            d = a - b;
            older = (plant == 16) ? (a < b) : d[27];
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
    integer     last_written = -1;

    function [15:0] f_comm;  input [99:0] w; f_comm  = w[99:84]; endfunction
    function [15:0] f_src;   input [99:0] w; f_src   = w[83:68]; endfunction
    function [30:0] f_tag;   input [99:0] w; f_tag   = w[67:37]; endfunction
    function [8:0]  f_next;  input [99:0] w; f_next  = w[36:28]; endfunction
    function [27:0] f_stamp; input [99:0] w; f_stamp = w[27:0];  endfunction

    function [99:0] relink;
        input [99:0] w;
        input [8:0]  next;
        relink = {w[99:37], next, w[27:0]};
    endfunction

    // write history, one row per bank word written by an update
    integer     wcount = 0;
    reg  [8:0]  wl_slot [0:WLOG-1];
    reg  [99:0] wl_old  [0:WLOG-1];
    reg  [99:0] wl_new  [0:WLOG-1];
    integer     w_written [0:511];

    // bucket after each numbered update (INSERT, REMOVE, CLEAR)
    integer     upd_abs = 0;
    integer     u_wc    [0:UPDQ-1];
    integer     u_count [0:UPDQ-1];
    reg  [8:0]  u_head  [0:UPDQ-1];
    reg  [27:0] u_tail_stamp [0:UPDQ-1];
    reg         u_reads [0:UPDQ-1];

    reg         slot_live [0:511];
    reg         slot_held [0:511];

    task note_update;
        input reads;
        integer x;
        begin
            x = upd_abs % UPDQ;
            u_wc[x] = wcount;
            u_count[x] = list_count;
            u_head[x] = list[0];
            u_tail_stamp[x] = (list_count > 0) ? f_stamp(mem[list[list_count-1]]) : 28'd0;
            u_reads[x] = reads;
        end
    endtask

    // bits flipped in the bank word of each slot, -1 for none
    integer     flip_a [0:511];
    integer     flip_b [0:511];
    integer     pend_a = -1;
    integer     pend_b = -1;

    function [1:0] flips;
        input integer a;
        input integer b;
        flips = (a >= 0 ? 2'd1 : 2'd0) + (b >= 0 ? 2'd1 : 2'd0);
    endfunction

    // a relink rewrites only the next link and the check field
    function integer after_relink;
        input integer bit_index;
        after_relink = (bit_index < 8 || (bit_index >= 36 && bit_index <= 44)) ? -1 : bit_index;
    endfunction

    task log_write;
        input [8:0]  slot;
        input [99:0] word;
        integer x;
        begin
            x = wcount % WLOG;
            wl_slot[x] = slot;
            wl_old[x] = mem[slot];
            wl_new[x] = word;
            wcount = wcount + 1;
            w_written[slot] = cycle;
            mem[slot] = word;
            last_written = slot;
        end
    endtask

    // full word: takes an armed fault
    task model_write;
        input [8:0]  slot;
        input [99:0] word;
        begin
            log_write(slot, word);
            flip_a[slot] = pend_a;
            flip_b[slot] = pend_b;
            pend_a = -1;
            pend_b = -1;
            inject_pending = 0;
            err[slot] = flips(flip_a[slot], flip_b[slot]);
        end
    endtask

    task model_relink;
        input [8:0] slot;
        input [8:0] next;
        begin
            log_write(slot, relink(mem[slot], next));
            flip_a[slot] = after_relink(flip_a[slot]);
            flip_b[slot] = after_relink(flip_b[slot]);
            err[slot] = flips(flip_a[slot], flip_b[slot]);
        end
    endtask

    // corrected word written back by a pass or a SCRUB
    task model_write_back;
        input [8:0] slot;
        begin
            flip_a[slot] = pend_a;
            flip_b[slot] = pend_b;
            pend_a = -1;
            pend_b = -1;
            inject_pending = 0;
            err[slot] = flips(flip_a[slot], flip_b[slot]);
            last_written = slot;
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

    // word of a slot after the first L writes
    function [99:0] word_at;
        input [8:0]   slot;
        input integer L;
        integer x;
        begin
            word_at = mem[slot];
            for (x = wcount - 1; x >= L && x >= 0 && x > wcount - WLOG; x = x - 1)
                if (wl_slot[x % WLOG] == slot)
                    word_at = wl_old[x % WLOG];
        end
    endfunction

    function [99:0] previous_word;
        input [8:0] slot;
        integer x;
        reg found;
        begin
            previous_word = mem[slot];
            found = 1'b0;
            for (x = wcount - 1; x >= 0 && x > wcount - WLOG && !found; x = x - 1)
                if (wl_slot[x % WLOG] == slot) begin
                    previous_word = wl_old[x % WLOG];
                    found = 1'b1;
                end
        end
    endfunction

    // versions of a slot that a read may return between writes L and vlimit
    integer     nv;
    reg  [99:0] vw [0:VMAX-1];
    integer     va [0:VMAX-1];

    task get_versions;
        input [8:0]   slot;
        input integer L;
        input integer vlimit;
        integer x;
        begin
            nv = 1;
            vw[0] = word_at(slot, L);
            va[0] = L;
            for (x = L; x < vlimit && nv < VMAX; x = x + 1)
                if (wl_slot[x % WLOG] == slot && wl_new[x % WLOG] != vw[nv-1]) begin
                    vw[nv] = wl_new[x % WLOG];
                    va[nv] = x + 1;
                    nv = nv + 1;
                end
        end
    endtask

    // ------------------------------------------------------------------------
    // Walks and resumes sent and not yet answered
    // ------------------------------------------------------------------------
    integer     wq_wr = 0;
    integer     wq_rd = 0;
    reg         w_resume  [0:WQ-1];
    reg         w_head    [0:WQ-1];
    reg  [OP_BITS-1:0] w_op [0:WQ-1];
    reg         w_all     [0:WQ-1];
    reg  [15:0] w_comm    [0:WQ-1];
    reg  [15:0] w_src     [0:WQ-1];
    reg         w_any_src [0:WQ-1];
    reg  [30:0] w_tag     [0:WQ-1];
    reg         w_any_tag [0:WQ-1];
    reg  [2:0]  w_limit   [0:WQ-1];
    reg  [2:0]  w_spare   [0:WQ-1];
    reg         w_bounded [0:WQ-1];
    reg  [27:0] w_bound   [0:WQ-1];
    reg  [27:0] w_stamp   [0:WQ-1];
    reg  [SEQ_BITS-1:0] w_seq [0:WQ-1];
    reg  [8:0]  w_slot    [0:WQ-1];
    integer     w_floor   [0:WQ-1];
    reg         w_bhas    [0:WQ-1];
    reg  [27:0] w_bstamp  [0:WQ-1];
    integer     w_bcycle  [0:WQ-1];
    integer     w_brec    [0:WQ-1];

    // key of the next WALK or RESUME
    reg         k_all = 1'b0;
    reg  [15:0] k_comm = 0;
    reg  [15:0] k_src = 0;
    reg         k_any_src = 1'b0;
    reg  [30:0] k_tag = 0;
    reg         k_any_tag = 1'b0;
    reg  [2:0]  k_limit = 3'd1;
    reg  [2:0]  k_spare = 3'd0;
    reg         k_bounded = 1'b0;
    reg  [27:0] k_bound = 0;
    integer     op_counter = 0;

    task key_set;
        input [15:0]  comm;
        input [15:0]  src;
        input [30:0]  tag;
        input         any_src;
        input         any_tag;
        input integer limit;
        input integer spare;
        begin
            k_all = 1'b0;
            k_comm = comm;
            k_src = src;
            k_tag = tag;
            k_any_src = any_src;
            k_any_tag = any_tag;
            k_limit = limit;
            k_spare = spare;
            k_bounded = 1'b0;
            k_bound = 0;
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
    reg         d_recent [0:DATAQ-1];
    reg  [107:0] d_stale [0:DATAQ-1];

    // ------------------------------------------------------------------------
    // Record of the open pass
    // ------------------------------------------------------------------------
    reg         cp_open = 1'b0;
    integer     cp_n = 0;
    reg  [SEQ_BITS-1:0] cp_marker = 0;
    reg  [27:0] cp_horizon = 0;
    reg         cp_hnone = 1'b0;
    reg         cp_resume = 1'b0;
    reg  [OP_BITS-1:0] cp_op [0:KMAX-1];
    integer     cp_nrec = 0;
    reg         key_rep [0:KMAX-1];
    reg         key_end [0:KMAX-1];

    reg         rc_entry [0:RMAX-1];
    reg  [8:0]  rc_slot  [0:RMAX-1];
    reg  [8:0]  rc_next  [0:RMAX-1];
    reg         rc_tail  [0:RMAX-1];
    reg  [8:0]  rc_pred  [0:RMAX-1];
    reg         rc_phead [0:RMAX-1];
    reg  [27:0] rc_stamp [0:RMAX-1];
    reg         rc_error [0:RMAX-1];
    integer     rc_cycle [0:RMAX-1];
    integer     rc_wc    [0:RMAX-1];
    integer     rc_upd   [0:RMAX-1];
    reg         rc_m     [0:KMAX*RMAX-1];
    reg         rc_e     [0:KMAX*RMAX-1];
    reg  [2:0]  rc_r     [0:KMAX*RMAX-1];

    // pass log for the cycle figures
    integer     passes_opened = 0;
    integer     passes_checked = 0;
    integer     records_seen = 0;
    integer     pass_first [0:PLOG-1];
    integer     pass_keys  [0:PLOG-1];
    integer     batch_count [0:KMAX];
    integer     last_walk_u = 0;

    // captured record
    reg  [SEQ_BITS-1:0] cap_marker;
    reg  [OP_BITS-1:0]  cap_op [0:KMAX-1];
    reg         cap_m [0:KMAX-1];
    reg         cap_e [0:KMAX-1];
    reg  [2:0]  cap_r [0:KMAX-1];
    reg         cap_entry;
    reg  [8:0]  cap_slot;
    reg  [8:0]  cap_next;
    reg         cap_tail;
    reg  [8:0]  cap_pred;
    reg         cap_phead;
    reg  [27:0] cap_stamp;
    reg  [27:0] cap_horizon;
    reg         cap_hnone;
    reg         cap_resume;

    // ------------------------------------------------------------------------
    // Path search over the versions a pass may read
    // ------------------------------------------------------------------------
    // A running pass may read either word of a slot that an update beside it
    // rewrites (rule E8), so the pass is checked against every path through
    // the versions that its reads could have returned, in time order.
    reg  [8:0]  ps_slot [0:PMAX-1];
    integer     ps_lin  [0:PMAX-1];
    integer     ps_rin  [0:PMAX-1];
    integer     ps_vi   [0:PMAX-1];
    reg  [99:0] ps_word [0:PMAX-1];
    integer     ps_rec  [0:PMAX-1];
    reg  [1:0]  ps_err  [0:PMAX-1];
    integer     plen = 0;
    reg         p_named = 1'b0;
    reg         p_window = 1'b0;
    integer     p_head_slot = 0;
    integer     p_vend = 0;
    reg         ex_m [0:PMAX-1];
    reg         ex_e [0:PMAX-1];
    reg  [2:0]  ex_r [0:PMAX-1];
    reg         diag_have = 1'b0;
    reg         diag_enable = 1'b0;
    reg         newer_seen = 1'b0;
    integer     passes_newer = 0;
    integer     diag_key = 0;

    task path_errors;
        integer i;
        reg first_single;
        begin
            first_single = 1'b1;
            for (i = 0; i < plen; i = i + 1) begin
                if (p_named && i == 0)
                    ps_err[i] = 2'd0;
                else if (p_window && i < WINDOW_DEPTH)
                    ps_err[i] = window_bad[i] ? 2'd2 : 2'd0;
                else begin
                    ps_err[i] = err[ps_slot[i]];
                    // a corrected entry restarts cleanly unless its write-back takes a fault
                    if (ps_err[i] == 2'd1) begin
                        ps_err[i] = (first_single && inject_pending != 0) ? 2'd2 : 2'd0;
                        first_single = 1'b0;
                    end
                end
            end
        end
    endtask

    // one key along the path, bound replaced from position bound_from on
    task sim_key;
        input integer idx;
        input integer bound_from;
        integer i, hits, compared;
        reg ended, first, bounded, hit, tail;
        reg [27:0] bound, stamp;
        begin
            hits = 0;
            compared = 0;
            first = 1'b0;
            ended = 1'b0;
            for (i = 0; i < plen; i = i + 1) begin
                ex_m[i] = 1'b0;
                ex_e[i] = 1'b0;
                ex_r[i] = R_TAIL;
                stamp = f_stamp(ps_word[i]);
                tail = (f_next(ps_word[i]) == ps_slot[i]);
                bounded = (i >= bound_from) ? 1'b1 : w_bounded[idx];
                bound = (i >= bound_from) ? w_bstamp[idx] : w_bound[idx];
                if (ended) begin
                end else if (p_named && i == 0) begin
                    if (tail) begin
                        ex_e[i] = 1'b1;
                        ex_r[i] = R_TAIL;
                    end
                end else if (ps_err[i] == 2'd2) begin
                    ex_e[i] = 1'b1;
                    ex_r[i] = R_ERROR;
                end else if (cp_hnone || older(cp_horizon, stamp)) begin
                    ex_e[i] = 1'b1;
                    ex_r[i] = R_HORIZON;
                end else if (!first && bounded && older(bound, stamp)) begin
                    ex_e[i] = 1'b1;
                    ex_r[i] = R_BOUND;
                end else begin
                    hit = w_all[idx] ||
                          (w_comm[idx] == f_comm(ps_word[i]) &&
                           (w_any_src[idx] || w_src[idx] == f_src(ps_word[i])) &&
                           (w_any_tag[idx] || w_tag[idx] == f_tag(ps_word[i])));
                    if (first)
                        compared = compared + 1;
                    if (hit) begin
                        ex_m[i] = 1'b1;
                        hits = hits + 1;
                        first = 1'b1;
                    end
                    if (tail) begin
                        ex_e[i] = 1'b1;
                        ex_r[i] = R_TAIL;
                    end else if (hits == w_limit[idx]) begin
                        ex_e[i] = 1'b1;
                        ex_r[i] = R_LIMIT;
                    end else if (first && compared == w_spare[idx]) begin
                        ex_e[i] = 1'b1;
                        ex_r[i] = R_SPARE;
                    end
                end
                ended = ended | ex_e[i];
            end
        end
    endtask

    function key_agrees;
        input integer k;
        integer i, r;
        reg am, ae;
        reg [2:0] ar;
        begin
            key_agrees = 1'b1;
            for (i = 0; i < plen; i = i + 1) begin
                r = ps_rec[i];
                am = (r >= 0) ? rc_m[k*RMAX + r] : 1'b0;
                ae = (r >= 0) ? rc_e[k*RMAX + r] : 1'b0;
                ar = (r >= 0) ? rc_r[k*RMAX + r] : 3'd0;
                if (ex_m[i] != am || ex_e[i] != ae || (ae && ex_r[i] != ar))
                    key_agrees = 1'b0;
            end
        end
    endfunction

    task show_key;
        input integer k;
        integer i, r;
        begin
            for (i = 0; i < plen; i = i + 1) begin
                r = ps_rec[i];
                if (ex_m[i] || ex_e[i] || r >= 0)
                    $display("  key %0d position %0d slot %0d stamp %h: expected m%0d e%0d r%0d, got m%0d e%0d r%0d",
                             k, i, ps_slot[i], f_stamp(ps_word[i]), ex_m[i], ex_e[i], ex_r[i],
                             (r >= 0) ? rc_m[k*RMAX + r] : 1'b0, (r >= 0) ? rc_e[k*RMAX + r] : 1'b0,
                             (r >= 0) ? rc_r[k*RMAX + r] : 3'd0);
            end
        end
    endtask

    // position on the path of the record with index r, or plen
    function integer rec_position;
        input integer r;
        integer i;
        begin
            rec_position = plen;
            for (i = plen - 1; i >= 0; i = i - 1)
                if (ps_rec[i] == r)
                    rec_position = i;
        end
    endfunction

    reg keys_agree;

    task check_keys;
        integer k, idx, low, high, j, r;
        reg ok;
        begin
            keys_agree = 1'b1;
            path_errors;
            for (k = 0; k < cp_n; k = k + 1) begin
                idx = (wq_rd + k) % WQ;
                if (w_bhas[idx]) begin
                    low = (w_brec[idx] > 0) ? rec_position(w_brec[idx] - 1) + 1 : 0;
                    high = plen;
                    for (r = cp_nrec - 1; r >= 0; r = r - 1)
                        if (rc_cycle[r] >= w_bcycle[idx] + BOUND_SEEN)
                            high = rec_position(r);
                    ok = 1'b0;
                    for (j = low; j <= high && !ok; j = j + 1) begin
                        sim_key(idx, j);
                        ok = key_agrees(k);
                    end
                end else begin
                    sim_key(idx, PMAX);
                    ok = key_agrees(k);
                end
                if (!ok) begin
                    keys_agree = 1'b0;
                    if (!diag_have && diag_enable) begin
                        diag_have = 1'b1;
                        diag_key = k;
                        if (loud) begin
                            $display("  first complete path, key %0d (op %0d limit %0d spare %0d bounded %0d bound %h, new bound %0d %h):",
                                     k, w_op[idx], w_limit[idx], w_spare[idx], w_bounded[idx], w_bound[idx],
                                     w_bhas[idx], w_bstamp[idx]);
                            show_key(k);
                        end
                    end
                end
            end
        end
    endtask

    task search_paths;
        input  integer start_slot;
        input  integer L0;
        output reg     found;
        integer depth, slot, lin, r, vlimit, j, l, rout, steps, i;
        reg     advanced, viable, tail, is_rec;
        reg [99:0] word;
        begin
            found = 1'b0;
            depth = 0;
            ps_slot[0] = start_slot;
            ps_lin[0] = L0;
            ps_rin[0] = 0;
            ps_vi[0] = -1;
            steps = 0;
            while (!found && depth >= 0 && steps < 100000) begin
                steps = steps + 1;
                slot = ps_slot[depth];
                lin = ps_lin[depth];
                r = ps_rin[depth];
                vlimit = p_vend;
                if (r < cp_nrec && rc_wc[r] < vlimit)
                    vlimit = rc_wc[r];
                get_versions(slot, lin, vlimit);
                j = ps_vi[depth] + 1;
                advanced = 1'b0;
                while (j < nv && !advanced) begin
                    word = vw[j];
                    l = (va[j] > lin) ? va[j] : lin;
                    tail = (f_next(word) == slot);
                    is_rec = (r < cp_nrec) && rc_entry[r] && (rc_slot[r] == slot);
                    viable = 1'b1;
                    if (is_rec) begin
                        if (!rc_error[r] && (rc_next[r] != f_next(word) || rc_tail[r] != tail ||
                                             rc_stamp[r] != f_stamp(word)))
                            viable = 1'b0;
                        if (depth == 0 && !p_named && !rc_phead[r])
                            viable = 1'b0;
                        if (depth == 0 && p_named && rc_pred[r] != slot)
                            viable = 1'b0;
                        if (depth > 0 && rc_pred[r] != ps_slot[depth-1])
                            viable = 1'b0;
                        if (depth > 0 && rc_phead[r] && slot != p_head_slot)
                            viable = 1'b0;
                    end else if (r < cp_nrec && !rc_error[r] && rc_entry[r] &&
                                 older(rc_stamp[r], f_stamp(word))) begin
                        viable = 1'b0;
                    end
                    if (viable) begin
                        ps_vi[depth] = j;
                        ps_word[depth] = word;
                        ps_rec[depth] = is_rec ? r : -1;
                        rout = r + (is_rec ? 1 : 0);
                        if (rout == cp_nrec) begin
                            plen = depth + 1;
                            check_keys;
                            if (keys_agree) begin
                                found = 1'b1;
                                advanced = 1'b1;
                                for (i = 0; i < plen; i = i + 1)
                                    if (ps_vi[i] > 0)
                                        newer_seen = 1'b1;
                            end else
                                j = j + 1;
                        end else if (tail || depth + 1 >= PMAX) begin
                            j = j + 1;
                        end else begin
                            ps_slot[depth+1] = f_next(word);
                            ps_lin[depth+1] = l;
                            ps_rin[depth+1] = rout;
                            ps_vi[depth+1] = -1;
                            depth = depth + 1;
                            advanced = 1'b1;
                        end
                    end else
                        j = j + 1;
                end
                if (!advanced)
                    depth = depth - 1;
            end
            if (steps >= 100000)
                $display("  path search stopped after %0d steps", steps);
        end
    endtask

    task show_pass;
        input integer u;
        integer i, k, s, n;
        reg [99:0] w;
        begin
            $display("  pass: marker %0d horizon %h none %0d resume %0d, %0d keys, %0d records, state after update %0d",
                     cp_marker, cp_horizon, cp_hnone, cp_resume, cp_n, cp_nrec, u);
            for (i = 0; i < cp_nrec && i < 10; i = i + 1) begin
                $write("  record %0d: entry %0d slot %0d next %0d tail %0d pred %0d head %0d stamp %h |",
                       i, rc_entry[i], rc_slot[i], rc_next[i], rc_tail[i], rc_pred[i], rc_phead[i], rc_stamp[i]);
                for (k = 0; k < cp_n; k = k + 1)
                    $write(" m%0d e%0d r%0d", rc_m[k*RMAX+i], rc_e[k*RMAX+i], rc_r[k*RMAX+i]);
                $write("\n");
            end
            s = u_head[u % UPDQ];
            n = 0;
            $write("  list at the marker:");
            while (n < u_count[u % UPDQ] && n < 14) begin
                w = word_at(s, u_wc[u % UPDQ]);
                $write(" %0d(%h %0d/%0d)", s, f_stamp(w), f_src(w), f_tag(w));
                s = f_next(w);
                n = n + 1;
            end
            $write("\n");
        end
    endtask

    // ------------------------------------------------------------------------
    // Checking one pass
    // ------------------------------------------------------------------------
    task check_empty_pass;
        output reg ok;
        integer k;
        begin
            ok = (cp_nrec == 1) && !rc_entry[0];
            for (k = 0; k < cp_n; k = k + 1)
                if (!(rc_e[k*RMAX] && !rc_m[k*RMAX] && rc_r[k*RMAX] == R_TAIL))
                    ok = 1'b0;
        end
    endtask

    task verify_pass;
        integer first, k, idx, u, ulo, uhi, x, i;
        reg resume, head_start, found, ok;
        begin
            first = wq_rd % WQ;
            resume = w_resume[first];
            head_start = !resume || w_head[first];
            diag_have = 1'b0;
            tick_check;
            if (cp_resume != resume)
                fail("res_resume differs from the request");

            // marker and horizon
            ulo = last_walk_u;
            for (k = 0; k < cp_n; k = k + 1)
                if (w_floor[(wq_rd + k) % WQ] > ulo)
                    ulo = w_floor[(wq_rd + k) % WQ];
            uhi = rc_upd[0];
            if (ulo > uhi)
                ulo = uhi;
            if (!resume) begin
                found = 1'b0;
                for (u = uhi; u >= ulo && !found; u = u - 1)
                    if (u % (1 << SEQ_BITS) == cp_marker) begin
                        found = 1'b1;
                        ulo = u;
                    end
                tick_check;
                if (!found) begin
                    fail("pass marker outside the updates it may have seen");
                    if (loud) $display("  marker %0d, allowed updates %0d to %0d (numbers %0d to %0d)", cp_marker,
                                       ulo % 256, uhi % 256, ulo, uhi);
                    ulo = uhi;
                end
                u = ulo;
                uhi = ulo;
                last_walk_u = u;
                tick_check;
                if (u_count[u % UPDQ] == 0 ? !cp_hnone
                                           : (cp_hnone || cp_horizon != u_tail_stamp[u % UPDQ])) begin
                    fail("horizon differs from the tail stamp at the marker");
                    if (loud) $display("  horizon %h none %0d, tail stamp %h of %0d entries", cp_horizon,
                                       cp_hnone, u_tail_stamp[u % UPDQ], u_count[u % UPDQ]);
                end
            end else begin
                tick_check;
                if (cp_marker != w_seq[first] || cp_horizon != w_stamp[first] || cp_hnone)
                    fail("RESUME record marker or horizon differs from the request");
            end

            // updates that read the bank wait for the pass, and so do the ones behind them
            p_vend = wcount;
            if (!resume)
                for (x = uhi + 1; x <= upd_abs; x = x + 1)
                    if (u_reads[x % UPDQ] && p_vend == wcount)
                        p_vend = u_wc[(x - 1) % UPDQ];

            // start states
            ok = 1'b0;
            newer_seen = 1'b0;
            p_named = !head_start;
            p_window = head_start;
            for (u = ulo; u <= uhi && !ok; u = u + 1) begin
                p_head_slot = u_head[u % UPDQ];
                if (head_start && u_count[u % UPDQ] == 0)
                    check_empty_pass(ok);
                else if (cp_nrec > 0 && rc_entry[0]) begin
                    search_paths(head_start ? u_head[u % UPDQ] : w_slot[first], u_wc[u % UPDQ], found);
                    ok = found;
                end
                if (resume && !head_start)
                    u = uhi;
            end
            tick_check;
            if (!ok) begin
                fail("no path through the bucket agrees with the records");
                if (loud) begin
                    show_pass(ulo);
                    diag_enable = 1'b1;
                    if (!(head_start && u_count[ulo % UPDQ] == 0))
                        search_paths(head_start ? u_head[ulo % UPDQ] : w_slot[first], u_wc[ulo % UPDQ], found);
                    diag_enable = 1'b0;
                end
            end else if (head_start && u_count[(u - 1) % UPDQ] == 0) begin
            end else begin
                // corrections made by the pass
                for (i = 0; i < plen; i = i + 1) begin
                    if (p_named && i == 0) begin
                    end else if (p_window && i < WINDOW_DEPTH) begin
                        if (window_bad[i])
                            exp_uncorrected = exp_uncorrected + 1;
                    end else if (err[ps_slot[i]] == 2'd2) begin
                        exp_uncorrected = exp_uncorrected + 1;
                    end else if (err[ps_slot[i]] == 2'd1) begin
                        exp_corrected = exp_corrected + 1;
                        if (ps_err[i] == 2'd2)
                            exp_uncorrected = exp_uncorrected + 1;
                        model_write_back(ps_slot[i]);
                    end
                end
            end
            passes_checked = passes_checked + 1;
            if (newer_seen)
                passes_newer = passes_newer + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------
    task open_pass;
        integer k, idx;
        begin
            cp_n = 0;
            for (k = 0; k < KEYS; k = k + 1) begin
                idx = wq_rd + k;
                if (idx < wq_wr && cp_n == k &&
                    !(k > 0 && (w_resume[idx % WQ] || w_resume[wq_rd % WQ])) &&
                    cap_op[k] == w_op[idx % WQ])
                    cp_n = k + 1;
            end
            if (cp_n == 0) begin
                fail("record of no waiting walk or resume");
                if (loud) $display("  op %0d, %0d waiting", cap_op[0], wq_wr - wq_rd);
            end else begin
                cp_open = 1'b1;
                cp_marker = cap_marker;
                cp_horizon = cap_horizon;
                cp_hnone = cap_hnone;
                cp_resume = cap_resume;
                for (k = 0; k < KMAX; k = k + 1) begin
                    cp_op[k] = cap_op[k];
                    key_rep[k] = 1'b0;
                    key_end[k] = 1'b0;
                end
                cp_nrec = 0;
                pass_first[passes_opened % PLOG] = cycle;
                passes_opened = passes_opened + 1;
            end
        end
    endtask

    task close_pass;
        integer n, k;
        begin
            n = cp_n;
            while (n > 0 && !key_rep[n-1])
                n = n - 1;
            tick_check;
            for (k = 0; k < n; k = k + 1) begin
                if (!key_rep[k])
                    fail("key inside a pass sent no record");
                else if (!key_end[k]) begin
                    fail("key of a pass did not end before the next pass");
                    if (loud) $display("  key %0d op %0d", k, cp_op[k]);
                end
            end
            cp_n = n;
            if (n > 0)
                verify_pass;
            pass_keys[(passes_opened - 1) % PLOG] = n;
            batch_count[n] = batch_count[n] + 1;
            wq_rd = wq_rd + n;
            cp_open = 1'b0;
        end
    endtask

    task capture_record;
        integer k;
        begin
            cap_marker = res_marker;
            for (k = 0; k < KMAX; k = k + 1) begin
                cap_op[k] = (k < KEYS) ? res_key_op[k*OP_BITS +: OP_BITS] : {OP_BITS{1'b1}};
                cap_m[k] = (k < KEYS) ? res_key_match[k] : 1'b0;
                cap_e[k] = (k < KEYS) ? res_key_end[k] : 1'b0;
                cap_r[k] = (k < KEYS) ? res_key_reason[k*3 +: 3] : 3'd0;
            end
            cap_entry = res_entry;
            cap_slot = res_slot;
            cap_next = res_next;
            cap_tail = res_tail;
            cap_pred = res_pred;
            cap_phead = res_pred_head;
            cap_stamp = res_stamp;
            cap_horizon = res_horizon;
            cap_hnone = res_horizon_none;
            cap_resume = res_resume;

            // planted faults on the record port
            if (plant == 1 && cap_tail)
                cap_next = cap_next + 1'b1;
            if (plant == 2)
                for (k = 0; k < KMAX; k = k + 1)
                    if (cap_r[k] == R_LIMIT)
                        cap_r[k] = R_SPARE;
            if (plant == 3 && KEYS > 2) begin
                cap_m[2] = 1'b0;
                cap_e[2] = 1'b0;
            end
            if (plant == 4)
                cap_horizon = cap_horizon + 1'b1;
            if (plant == 7 && cycle - w_written[cap_slot] < 6)
                cap_next = cap_slot;
            if (plant == 8 && cap_resume)
                cap_resume = 1'b0;
            if (plant == 9)
                cap_pred = cap_pred ^ 9'd1;
            if (plant == 10 && cap_e[0] && cap_r[0] == R_ERROR)
                cap_r[0] = R_TAIL;
        end
    endtask

    task take_record;
        integer k, i, first_bad;
        reg consistent, any_bit, all_ended, later;
        begin
            records_seen = records_seen + 1;
            tick_check;
            capture_record;
            if (trace)
                $display("record %0d: marker %0d hor %h/%0d res %0d op %0d %0d %0d | slot %0d next %0d tail %0d pred %0d/%0d stamp %h | m%0d%0d%0d e%0d%0d%0d r%0d%0d%0d",
                         cycle, cap_marker, cap_horizon, cap_hnone, cap_resume, cap_op[0], cap_op[1], cap_op[2],
                         cap_slot, cap_next, cap_tail, cap_pred, cap_phead, cap_stamp, cap_m[0], cap_m[1], cap_m[2],
                         cap_e[0], cap_e[1], cap_e[2], cap_r[0], cap_r[1], cap_r[2]);
            consistent = (cap_marker == cp_marker) && (cap_resume == cp_resume) &&
                         (cap_hnone == cp_hnone) && (cp_hnone || cap_horizon == cp_horizon) &&
                         (cap_op[0] == cp_op[0]);
            if (cp_open && !consistent)
                close_pass;
            if (!cp_open)
                open_pass;
            if (cp_open) begin
                // a key that has sent nothing and shows another tag was not taken
                first_bad = cp_n;
                for (k = cp_n - 1; k >= 1; k = k - 1)
                    if (cap_op[k] != cp_op[k])
                        first_bad = k;
                later = 1'b0;
                for (k = first_bad; k < cp_n; k = k + 1)
                    if (key_rep[k])
                        later = 1'b1;
                if (later)
                    fail("res_key_op changes within a pass");
                else
                    cp_n = first_bad;

                i = cp_nrec;
                if (i >= RMAX) begin
                    fail("more records in one pass than the testbench holds");
                    i = RMAX - 1;
                end else
                    cp_nrec = cp_nrec + 1;
                rc_entry[i] = cap_entry;
                rc_slot[i] = cap_slot;
                rc_next[i] = cap_next;
                rc_tail[i] = cap_tail;
                rc_pred[i] = cap_pred;
                rc_phead[i] = cap_phead;
                rc_stamp[i] = cap_stamp;
                rc_cycle[i] = cycle;
                rc_wc[i] = wcount;
                rc_upd[i] = upd_abs;
                rc_error[i] = 1'b0;
                any_bit = 1'b0;
                for (k = 0; k < KMAX; k = k + 1) begin
                    rc_m[k*RMAX + i] = 1'b0;
                    rc_e[k*RMAX + i] = 1'b0;
                    rc_r[k*RMAX + i] = 3'd0;
                    if (cap_m[k] || cap_e[k]) begin
                        any_bit = 1'b1;
                        if (k >= cp_n)
                            fail("key position outside the pass reported");
                        else begin
                            if (key_end[k])
                                fail("key reported after its end");
                            rc_m[k*RMAX + i] = cap_m[k];
                            rc_e[k*RMAX + i] = cap_e[k];
                            rc_r[k*RMAX + i] = cap_r[k];
                            key_rep[k] = 1'b1;
                            if (cap_e[k]) begin
                                key_end[k] = 1'b1;
                                if (cap_r[k] == R_ERROR)
                                    rc_error[i] = 1'b1;
                            end
                        end
                    end
                end
                if (!any_bit)
                    fail("record without a match or an end");
                all_ended = 1'b1;
                for (k = 0; k < cp_n; k = k + 1)
                    if (!key_end[k])
                        all_ended = 1'b0;
                if (all_ended)
                    close_request = 1'b1;
            end
        end
    endtask

    task take_beat;
        integer idx;
        reg [35:0] want;
        reg [107:0] stale;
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
                // plant 7 expects a read just behind a write to return the old word
                if (plant == 7 && d_recent[idx]) begin
                    stale = d_stale[idx];
                    want = (data_beats_seen == 0) ? stale[107:72] : (data_beats_seen == 1) ? stale[71:36]
                                                                                            : stale[35:0];
                end
                if (d_err[idx] != 2'd2 && (data_word ^ ((plant == 11) ? 36'd1 << 20 : 36'd0)) != want) begin
                    fail("data_word differs from the model");
                    if (loud) $display("  slot %0d beat %0d: %h, expected %h", data_slot, data_beats_seen,
                                       data_word, want);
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
    always @(posedge clk)
        rst_q <= rst;

    // Passes are closed from this block only, because every call site of the
    // checking tasks is compiled separately.
    reg close_request = 1'b0;

    always @(negedge clk) begin
        if (close_request) begin
            if (cp_open)
                close_pass;
            close_request = 1'b0;
        end
        if (!rst && !rst_q) begin
            if (res_valid)
                take_record;
            if (data_valid)
                take_beat;
            if (ecc_corrected && plant != 13)
                act_corrected = act_corrected + 1;
            if (ecc_uncorrected)
                act_uncorrected = act_uncorrected + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Request port
    // ------------------------------------------------------------------------
    reg walk_ready_q = 1'b0;
    reg update_ready_q = 1'b0;
    reg registered_ready = 1'b1;
    // plant 14 shows the testbench a lane whose queues take ten requests
    wire walk_ready_seen = walk_ready && !(plant == 14 && wq_wr - wq_rd > 9);
    wire update_ready_seen = update_ready && !(plant == 14 && data_wr - data_rd > 9);

    always @(posedge clk) begin
        walk_ready_q <= walk_ready_seen;
        update_ready_q <= update_ready_seen;
    end

    task wait_slot;
        input is_walk;
        integer n;
        begin
            @(negedge clk);
            n = 0;
            while (!(is_walk ? (walk_ready_q || (!registered_ready && walk_ready_seen))
                             : (update_ready_q || (!registered_ready && update_ready_seen)))
                   && n < 100000) begin
                @(negedge clk);
                n = n + 1;
            end
            if (n >= 100000) begin
                fail("ready never asserted");
                abort_run;
            end
        end
    endtask

    // a lane that stops taking requests ends the run
    task abort_run;
        begin
            group_end;
            $display("%0d checks, %0d passes checked", checks, passes_checked);
            $display("%0d passed, %0d failed, the groups after %0s not run", groups_passed, groups_failed,
                     group_name);
            $display("FAIL tb_match_lane");
            $fatal(1, "tb_match_lane stopped");
        end
    endtask

    task finish_request;
        begin
            if (trace && req_op > OP_RESUME)
                $display("issue %0d: op %0d slot %0d pred %0d/%0d next %0d/%0d seq %0d stamp %h", cycle, req_op,
                         req_slot, req_pred, req_pred_head, req_next, req_next_none, req_seq, req_stamp);
            req_valid = 1'b1;
            @(posedge clk);
            #1;
            req_valid = 1'b0;
        end
    endtask

    function tag_in_use;
        input [OP_BITS-1:0] tag;
        integer i;
        begin
            tag_in_use = 1'b0;
            for (i = wq_rd; i < wq_wr; i = i + 1)
                if (w_op[i % WQ] == tag)
                    tag_in_use = 1'b1;
            for (i = 0; i < KEYS; i = i + 1)
                if (res_key_op[i*OP_BITS +: OP_BITS] == tag || cp_op[i] == tag)
                    tag_in_use = 1'b1;
        end
    endfunction

    task issue_pass;
        input         resume;
        input         head;
        input [27:0]  horizon;
        input [8:0]   slot;
        input [SEQ_BITS-1:0] seq;
        integer idx;
        reg [OP_BITS-1:0] tag;
        begin
            wait_slot(1'b1);
            if (wq_wr - wq_rd >= WQ - 1)
                fail("walk list of the testbench overflows");
            tag = op_counter;
            while (tag_in_use(tag))
                tag = tag + 1'b1;
            op_counter = tag + 1;
            idx = wq_wr % WQ;
            w_resume[idx] = resume;
            w_head[idx] = head;
            w_op[idx] = tag;
            w_all[idx] = k_all;
            w_comm[idx] = k_comm;
            w_src[idx] = k_src;
            w_any_src[idx] = k_any_src;
            w_tag[idx] = k_tag;
            w_any_tag[idx] = k_any_tag;
            w_limit[idx] = k_limit;
            w_spare[idx] = k_spare;
            w_bounded[idx] = k_bounded;
            w_bound[idx] = k_bound;
            w_stamp[idx] = horizon;
            w_seq[idx] = seq;
            w_slot[idx] = slot;
            w_floor[idx] = upd_abs;
            w_bhas[idx] = 1'b0;
            wq_wr = wq_wr + 1;
            if (trace)
                $display("issue %0d: %0s op %0d after update %0d", cycle, resume ? "RESUME" : "WALK", tag, upd_abs);

            req_op = resume ? OP_RESUME : OP_WALK;
            req_tag_op = tag;
            req_all = k_all;
            req_comm = k_comm;
            req_src = k_src;
            req_tag = k_tag;
            req_any_src = k_any_src;
            req_any_tag = k_any_tag;
            req_limit = k_limit;
            req_spare = k_spare;
            req_bounded = k_bounded;
            req_bound = k_bound;
            req_head = head;
            req_stamp = horizon;
            req_slot = slot;
            req_seq = seq;
            finish_request;
        end
    endtask

    task issue_walk;
        begin
            issue_pass(1'b0, 1'b0, 28'd0, 9'd0, 0);
        end
    endtask

    task issue_resume;
        input         head;
        input [8:0]   slot;
        input [27:0]  horizon;
        input [SEQ_BITS-1:0] seq;
        begin
            issue_pass(1'b1, head, horizon, slot, seq);
        end
    endtask

    task issue_insert;
        input [8:0]  slot;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        reg   [8:0]  old_tail;
        begin
            wait_slot(1'b0);
            upd_abs = upd_abs + 1;
            req_op = OP_INSERT;
            req_slot = slot;
            req_stamp = stamp_next;
            req_comm = comm;
            req_src = src;
            req_tag = tag;
            req_seq = upd_abs % (1 << SEQ_BITS);
            old_tail = (list_count > 0) ? list[list_count-1] : 9'd0;
            model_write(slot, {comm, src, tag, slot, stamp_next});
            if (list_count > 0)
                model_relink(old_tail, slot);
            list[list_count] = slot;
            if (list_count < WINDOW_DEPTH)
                window_bad[list_count] = 1'b0;
            list_count = list_count + 1;
            slot_live[slot] = 1'b1;
            stamp_next = stamp_next + 1;
            note_update(1'b0);
            finish_request;
        end
    endtask

    task issue_remove;
        input integer position;
        reg   [8:0]   x;
        reg   [8:0]   p;
        reg           held;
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
            held = (position - 1 < WINDOW_DEPTH) || (p == last_written);
            if (position > 0) begin
                if (!held)
                    model_read(p);
                if (!held && err[p] == 2'd2)
                    ;
                else
                    model_relink(p, (position == list_count - 1) ? p : list[position+1]);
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
            note_update(position > 0 && !held);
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
            note_update(1'b0);
            finish_request;
        end
    endtask

    task issue_refill;
        begin
            wait_slot(1'b0);
            req_op = OP_REFILL;
            model_refill_from(0);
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
            d_recent[idx] = (cycle - w_written[slot] < 8);
            d_stale[idx] = {previous_word(slot), 8'd0};
            data_wr = data_wr + 1;
            model_read(slot);
            if (scrub && err[slot] == 2'd1)
                model_write_back(slot);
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
            if (trace)
                $display("inject %0d: double %0d select %0d", cycle, double, select);
            case (select)
                3'd0: pend_a = 0;
                3'd1: pend_a = 8;
                3'd2: pend_a = 35;
                3'd3: pend_a = 36;
                3'd4: pend_a = 44;
                3'd5: pend_a = 45;
                3'd6: pend_a = 76;
                default: pend_a = 92;
            endcase
            pend_b = double ? pend_a + 1 : -1;
            @(negedge clk);
            inject_arm = 1'b0;
        end
    endtask

    // lower the bound of key k of the open pass
    task send_bound;
        input integer k;
        input [27:0]  stamp;
        integer idx;
        begin
            @(negedge clk);
            if (cp_open && k < cp_n && !key_end[k]) begin
                idx = (wq_rd + k) % WQ;
                bound_valid = 1'b1;
                bound_op = w_op[idx];
                bound_stamp = stamp;
                if (!w_bhas[idx]) begin
                    w_bhas[idx] = 1'b1;
                    w_bstamp[idx] = stamp;
                    w_bcycle[idx] = cycle;
                    w_brec[idx] = cp_nrec;
                end
                @(negedge clk);
                bound_valid = 1'b0;
            end
        end
    endtask

    task wait_open_pass;
        integer n;
        begin
            n = 0;
            while (!cp_open && n < 4000) begin
                @(negedge clk);
                n = n + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Settling and state checks
    // ------------------------------------------------------------------------
    task check_state;
        begin
            tick_check;
            if (!idle)
                fail("idle not asserted after the last answer");
            if (count != list_count || (plant == 17 && list_count == 512)) begin
                fail("count differs from the model");
                if (loud) $display("  count %0d, expected %0d", count, list_count);
            end
            if (head_valid != (list_count != 0))
                fail("head_valid differs from the model");
            if (list_count != 0) begin
                if (head_slot != list[0] || head_stamp != f_stamp(mem[list[0]]))
                    fail("head_slot or head_stamp differs from the model");
                if (tail_slot != list[list_count-1] || tail_stamp != f_stamp(mem[list[list_count-1]]))
                    fail("tail_slot or tail_stamp differs from the model");
            end
            if (marker != upd_abs % (1 << SEQ_BITS))
                fail("marker differs from the last update");
        end
    endtask

    // A pass whose last records show fewer keys than were queued is closed
    // only after the lane has been idle for a while, because idle says
    // nothing about records still in the output stages.
    task close_open_pass;
        begin
            close_request = 1'b1;
            while (close_request)
                @(negedge clk);
        end
    endtask

    task settle;
        integer n, quiet;
        begin
            repeat (4) @(negedge clk);
            n = 0;
            quiet = 0;
            while (!(idle && wq_rd == wq_wr && data_rd == data_wr) && n < 40000) begin
                @(negedge clk);
                n = n + 1;
                quiet = (idle && !res_valid) ? quiet + 1 : 0;
                if (quiet > 20 && cp_open)
                    close_open_pass;
            end
            repeat (4) @(negedge clk);
            close_open_pass;
            if (wq_rd != wq_wr || data_rd != data_wr) begin
                tick_check;
                fail("answers missing when the lane settled");
                if (loud) $display("  %0d walks and %0d reads unanswered, idle %0d", wq_wr - wq_rd,
                                   data_wr - data_rd, idle);
                wq_rd = wq_wr;
                data_rd = data_wr;
                data_beats_seen = 0;
            end
            check_state;
        end
    endtask

    task check_ecc_counts;
        begin
            tick_check;
            if (trace)
                $display("ecc counts %0d: corrected %0d uncorrected %0d, expected %0d and %0d", cycle,
                         act_corrected, act_uncorrected, exp_corrected, exp_uncorrected);
            if (act_corrected != exp_corrected || act_uncorrected != exp_uncorrected) begin
                fail("ECC pulse counts differ from the model");
                if (loud) $display("  corrected %0d uncorrected %0d, expected %0d and %0d",
                                   act_corrected, act_uncorrected, exp_corrected, exp_uncorrected);
            end
            act_corrected = exp_corrected;
            act_uncorrected = exp_uncorrected;
        end
    endtask

    // removed slots are free again once nothing can name them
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
            if (walk_ready || update_ready || plant == 18)
                fail("ready asserted during reset");
            rst = 1'b0;
            tick_check;
            if (walk_ready || update_ready)
                fail("ready asserted in the first cycle after reset");
            @(negedge clk);
            cp_open = 1'b0;
            wq_rd = wq_wr;
            data_rd = data_wr;
            data_beats_seen = 0;
            for (i = 0; i < list_count; i = i + 1) begin
                slot_live[list[i]] = 1'b0;
                slot_held[list[i]] = 1'b1;
            end
            list_count = 0;
            for (i = 0; i < 8; i = i + 1)
                window_bad[i] = 1'b0;
            inject_pending = 0;
            pend_a = -1;
            pend_b = -1;
            last_written = -1;
            upd_abs = (upd_abs / (1 << SEQ_BITS) + 1) * (1 << SEQ_BITS);
            last_walk_u = upd_abs;
            note_update(1'b0);
            repeat (2) @(negedge clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Directed cases
    // ------------------------------------------------------------------------
    integer i, j, k, n, s, t, m;
    reg [27:0] stamp0;
    reg [8:0]  slot_a;
    reg [8:0]  slot_b;

    // fill the bucket: comm 1, src 10 + i % 3, tag i % tag_mod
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
        input [15:0]  comm;
        input [15:0]  src;
        input [30:0]  tag;
        input         any_src;
        input         any_tag;
        input integer limit;
        input integer spare;
        begin
            key_set(comm, src, tag, any_src, any_tag, limit, spare);
            issue_walk;
        end
    endtask

    // a pass that runs long: any-source key of a tag nobody carries
    task long_walk;
        begin
            walk_one(16'd1, 16'd0, 31'd999_999, 1'b1, 1'b0, 1, 0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Random traffic
    // ------------------------------------------------------------------------
    reg random_running = 1'b0;

    task random_key;
        integer kind;
        begin
            kind = urand(10);
            k_all = (kind == 0);
            k_comm = (urand(6) == 0) ? 16'd2 : 16'd1;
            k_src = 16'd10 + urand(3);
            k_tag = urand(5);
            k_any_src = (kind >= 1 && kind <= 3);
            k_any_tag = (kind >= 4 && kind <= 5);
            k_limit = 1 + urand(7);
            k_spare = urand(8);
            k_bounded = (urand(5) == 0);
            k_bound = stamp_next - 1 - urand(list_count + 4);
        end
    endtask

    task random_traffic;
        input integer ops;
        integer o, kind, pos, sl, c;
        reg [27:0] horizon;
        begin
            for (o = 0; o < ops; o = o + 1) begin
                kind = urand(100);
                if (kind < 26 && list_count < 500) begin
                    sl = free_slot(0);
                    if (sl >= 0)
                        issue_insert(sl, (urand(6) == 0) ? 16'd2 : 16'd1, 16'd10 + urand(3), urand(5));
                end else if (kind < 48 && list_count > 0) begin
                    c = urand(5);
                    pos = (c == 0) ? 0 : (c == 1) ? list_count - 1 : (c == 2) ? 1 : urand(list_count);
                    if (pos >= list_count)
                        pos = 0;
                    issue_remove(pos);
                end else if (kind < 80) begin
                    random_key;
                    issue_walk;
                end else if (kind < 88) begin
                    random_key;
                    sl = -1;
                    for (c = 0; c < 8 && sl < 0; c = c + 1) begin
                        pos = urand(512);
                        if (slot_live[pos] || slot_held[pos])
                            sl = pos;
                    end
                    horizon = (list_count > 0 && urand(3) != 0) ? f_stamp(mem[list[list_count-1]])
                                                                : stamp_next - 1 - urand(8);
                    if (urand(4) == 0 || sl < 0)
                        issue_resume(1'b1, 9'd0, horizon, urand(256));
                    else
                        issue_resume(1'b0, sl, horizon, urand(256));
                end else if (kind < 92) begin
                    issue_read(1'b0, urand(512));
                end else if (kind < 95) begin
                    issue_read(1'b1, list_count > 0 ? list[urand(list_count)] : urand(512));
                end else if (kind < 97) begin
                    issue_refill;
                end else begin
                    settle;
                    check_ecc_counts;
                    release_slots;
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
        integer k, idx;
        reg [27:0] stamp;
        begin
            bound_valid = 1'b0;
            if (cp_open && urand(6) == 0) begin
                k = urand(cp_n);
                idx = (wq_rd + k) % WQ;
                if (!key_end[k] && !w_bhas[idx] && list_count > 0) begin
                    stamp = f_stamp(mem[list[urand(list_count)]]) - 1;
                    if (!w_bounded[idx] || older(stamp, w_bound[idx])) begin
                        bound_valid = 1'b1;
                        bound_op = w_op[idx];
                        bound_stamp = stamp;
                        w_bhas[idx] = 1'b1;
                        w_bstamp[idx] = stamp;
                        w_bcycle[idx] = cycle;
                        w_brec[idx] = cp_nrec;
                    end
                end
            end
        end
    endtask

    always @(negedge clk)
        if (random_running)
            random_bound_step;

    // ------------------------------------------------------------------------
    // Helpers of the directed cases
    // ------------------------------------------------------------------------
    task wait_cycles;
        input integer cycles;
        begin
            repeat (cycles) @(negedge clk);
        end
    endtask

    // wait until the pass whose first key is walk number idx sends its first record
    task wait_pass_of;
        input integer idx;
        integer n;
        begin
            n = 0;
            while (!(cp_open && wq_rd == idx) && n < 4000) begin
                @(negedge clk);
                n = n + 1;
            end
            tick_check;
            if (n >= 4000)
                fail("pass of a walk did not start");
        end
    endtask

    task expect_keys;
        input integer pass_index;
        input integer keys;
        begin
            tick_check;
            if (pass_keys[pass_index % PLOG] != keys) begin
                fail("pass took another number of keys");
                if (loud) $display("  pass %0d took %0d keys, expected %0d", pass_index,
                                   pass_keys[pass_index % PLOG], keys);
            end
        end
    endtask

    // steady-state read-port cycles per pass of three identical keys
    integer stream_updates = 0;

    task stream;
        input integer passes;
        input integer mode;
        integer p, e, sl;
        begin
            for (p = 0; p < passes; p = p + 1) begin
                for (e = 0; e < KEYS; e = e + 1)
                    walk_one(16'd1, 16'd10, 31'd0, 1'b0, 1'b0, 1, 0);
                case (mode)
                    1: issue_insert(free_slot(0), 16'd1, 16'd10, 31'd1);
                    2: begin
                        sl = free_slot(0);
                        issue_insert(sl, 16'd1, 16'd10, 31'd1);
                        issue_remove(list_count - 1);
                    end
                    3: issue_remove(list_count - 3);
                    4: issue_remove(0);
                    5: begin
                        issue_remove(0);
                        issue_remove(0);
                    end
                    6: begin
                        issue_remove(20);
                        issue_remove(20);
                    end
                    7: issue_remove(1);
                    default: ;
                endcase
            end
        end
    endtask

    task timing_case;
        input [8*48-1:0] name;
        input integer    nonmatching;
        input integer    mode;
        input integer    expected;
        integer p0, p, centi, keys_ok;
        begin
            fresh;
            for (p = 0; p < nonmatching; p = p + 1)
                issue_insert(free_slot(0), 16'd1, 16'd10, 31'd1);
            for (p = 0; p < ((mode >= 4) ? 120 : 80); p = p + 1)
                issue_insert(free_slot(0), 16'd1, 16'd10, 31'd0);
            settle;
            p0 = passes_opened;
            stream(30, mode);
            settle;
            centi = (pass_first[(p0 + 26) % PLOG] - pass_first[(p0 + 6) % PLOG]) * 5;
            keys_ok = 1;
            for (p = p0 + 6; p < p0 + 26; p = p + 1)
                if (pass_keys[p % PLOG] != KEYS)
                    keys_ok = 0;
            if (plant == 19)
                centi = centi + 100;
            $display("timing: %0s: %0d.%02d cycles per pass, table %0d", name, centi / 100, centi % 100,
                     expected);
            tick_check;
            if (!keys_ok)
                fail("timing passes did not take K keys each");
            tick_check;
            if (centi < expected * 100 - 5 || centi > expected * 100 + 5)
                fail("cycles per pass differ from the Pass timing table");
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        if ($value$plusargs("plant=%d", plant))
            $display("planted fault %0d", plant);
        trace = $test$plusargs("trace");
        random_ops = RANDOM_OPS;
        seed = SEED;
        if ($value$plusargs("ops=%d", random_ops) | $value$plusargs("seed=%d", seed))
            $display("random run: seed %0d, %0d requests", seed, random_ops);
        rng = 32'h1234_5678 ^ seed;
        for (i = 0; i < 512; i = i + 1) begin
            mem[i] = 100'd0;
            err[i] = 2'd0;
            flip_a[i] = -1;
            flip_b[i] = -1;
            w_written[i] = 0;
            slot_live[i] = 1'b0;
            slot_held[i] = 1'b0;
        end
        for (i = 0; i < 8; i = i + 1)
            window_bad[i] = 1'b0;
        for (i = 0; i <= KMAX; i = i + 1)
            batch_count[i] = 0;
        for (i = 0; i < KMAX; i = i + 1)
            cp_op[i] = 0;
        note_update(1'b0);

        group_begin("reset release");
        repeat (4) @(negedge clk);
        tick_check;
        if (walk_ready || update_ready || plant == 18)
            fail("ready asserted during reset");
        rst = 1'b0;
        tick_check;
        if (walk_ready || update_ready)
            fail("ready asserted in the first cycle after reset");
        @(negedge clk);
        group_end;

        // ---------------------------------------------------------------- walk basics
        group_begin("walk");
        walk_one(16'd1, 16'd10, 31'd0, 1'b0, 1'b0, 1, 0);
        settle;
        fill(12, 6);
        settle;
        walk_one(16'd1, 16'd10, 31'd0, 1'b0, 1'b0, 1, 0);
        settle;
        walk_one(16'd1, 16'd11, 31'd1, 1'b0, 1'b0, 1, 0);
        settle;
        walk_one(16'd1, 16'd12, 31'd5, 1'b0, 1'b0, 2, 3);
        walk_one(16'd1, 16'd12, 31'd2, 1'b0, 1'b0, 7, 7);
        walk_one(16'd1, 16'd0,  31'd3, 1'b1, 1'b0, 3, 1);
        walk_one(16'd1, 16'd11, 31'd0, 1'b0, 1'b1, 7, 7);
        walk_one(16'd2, 16'd10, 31'd0, 1'b0, 1'b0, 1, 0);
        walk_one(16'd1, 16'd10, 31'd9, 1'b0, 1'b0, 1, 0);
        key_set(16'd0, 16'd0, 31'd0, 1'b0, 1'b0, 7, 7);
        k_all = 1'b1;
        issue_walk;
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1, 7, 7);
        settle;
        group_end;

        // ---------------------------------------------------------------- batching
        group_begin("batching");
        fresh;
        fill(60, 0);
        settle;
        // one key alone
        n = passes_opened;
        walk_one(16'd1, 16'd11, 31'd4, 1'b0, 1'b0, 1, 0);
        settle;
        expect_keys(n, 1);
        // two, three and four walks queued behind a long pass
        for (m = 2; m <= 4; m = m + 1) begin
            n = passes_opened;
            long_walk;
            wait_cycles(12);
            for (j = 0; j < m; j = j + 1)
                walk_one(16'd1, 16'd10 + j % 3, 31'd3 * j + 1, 1'b0, 1'b0, 1 + j, j);
            settle;
            expect_keys(n, 1);
            expect_keys(n + 1, (m > KEYS) ? KEYS : m);
            if (m > KEYS)
                expect_keys(n + 2, m - KEYS);
        end
        // a RESUME is a pass of its own, and a WALK behind it waits
        n = passes_opened;
        long_walk;
        wait_cycles(12);
        walk_one(16'd1, 16'd10, 31'd9, 1'b0, 1'b0, 1, 0);
        key_set(16'd1, 16'd0, 31'd20, 1'b1, 1'b0, 2, 2);
        issue_resume(1'b0, list[10], f_stamp(mem[list[59]]), 8'd77);
        walk_one(16'd1, 16'd11, 31'd25, 1'b0, 1'b0, 1, 0);
        walk_one(16'd1, 16'd12, 31'd26, 1'b0, 1'b0, 1, 0);
        key_set(16'd1, 16'd0, 31'd40, 1'b1, 1'b0, 1, 0);
        issue_resume(1'b1, 9'd0, f_stamp(mem[list[59]]), 8'd78);
        key_set(16'd1, 16'd0, 31'd41, 1'b1, 1'b0, 1, 0);
        issue_resume(1'b0, list[30], f_stamp(mem[list[59]]), 8'd79);
        settle;
        expect_keys(n, 1);
        expect_keys(n + 1, 1);
        expect_keys(n + 2, 1);
        expect_keys(n + 3, 2);
        expect_keys(n + 4, 1);
        expect_keys(n + 5, 1);
        $display("batching: passes of 1, 2, 3 and 4 keys: %0d, %0d, %0d, %0d", batch_count[1],
                 batch_count[2], batch_count[3], batch_count[4]);
        group_end;

        // ---------------------------------------------------------------- limit and spare
        group_begin("limit and spare");
        fresh;
        // entries of tag 0 at 0, 1, 5, 9, 10, 11, 12, 13, 14, 15, 20 and 23
        for (i = 0; i < 24; i = i + 1) begin
            t = (i == 0 || i == 1 || i == 5 || (i >= 9 && i <= 15) || i == 20 || i == 23) ? 0 : 7;
            issue_insert(free_slot(0), 16'd1, 16'd10, t);
        end
        settle;
        for (m = 1; m <= 7; m = m + 1)
            for (s = 0; s <= 7; s = s + 1) begin
                walk_one(16'd1, 16'd10, 31'd0, 1'b0, 1'b0, m, s);
                if (s % 3 == 0)
                    walk_one(16'd1, 16'd10, 31'd7, s[0], 1'b0, m, s);
            end
        settle;
        for (m = 1; m <= 7; m = m + 2) begin
            key_set(16'd1, 16'd10, 31'd0, 1'b0, 1'b0, m, 7 - m);
            issue_resume(1'b0, list[3 * m - 2], f_stamp(mem[list[23]]), m);
            key_set(16'd1, 16'd10, 31'd0, 1'b0, 1'b0, m, m - 1);
            issue_resume(1'b1, 9'd0, f_stamp(mem[list[23]]), m);
        end
        settle;
        // limit and tail on the same entry
        fresh;
        fill(4, 1);
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b0, 4, 7);
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b0, 5, 0);
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b0, 3, 7);
        settle;
        group_end;

        // ---------------------------------------------------------------- horizon
        group_begin("horizon");
        fresh;
        // empty bucket: no horizon
        walk_one(16'd1, 16'd10, 31'd0, 1'b0, 1'b0, 1, 0);
        settle;
        // the tail entry carries the horizon and is compared
        fill(20, 0);
        settle;
        walk_one(16'd1, 16'd0, 31'd19, 1'b1, 1'b0, 1, 0);
        walk_one(16'd1, 16'd0, 31'd19, 1'b1, 1'b0, 3, 7);
        walk_one(16'd1, 16'd0, 31'd18, 1'b1, 1'b0, 3, 7);
        settle;
        // an insert overtakes walks queued behind a running pass
        for (i = 0; i < 4; i = i + 1) begin
            long_walk;
            wait_cycles(6);
            for (j = 0; j <= i && j < KEYS; j = j + 1)
                walk_one(16'd1, 16'd12, 31'd500 + i, 1'b0, 1'b0, 2, 1);
            issue_insert(free_slot(0), 16'd1, 16'd12, 31'd500 + i);
            for (j = 0; j <= i && j < KEYS; j = j + 1)
                w_floor[(wq_wr - 1 - j) % WQ] = upd_abs;
            issue_insert(free_slot(0), 16'd1, 16'd12, 31'd500 + i);
            settle;
        end
        // RESUME horizons behind the tail
        stamp0 = f_stamp(mem[list[0]]);
        for (i = 0; i < 20; i = i + 4) begin
            key_set(16'd1, 16'd0, 31'd0, 1'b1, 1'b1, 7, 7);
            issue_resume(1'b1, 9'd0, stamp0 + i, 8'd5);
            key_set(16'd1, 16'd0, 31'd0, 1'b1, 1'b1, 7, 7);
            issue_resume(1'b0, list[2], stamp0 + i, 8'd6);
        end
        settle;
        group_end;

        // ---------------------------------------------------------------- bounds
        group_begin("bound");
        fresh;
        fill(120, 50);
        settle;
        stamp0 = f_stamp(mem[list[0]]);
        // bounds of the request
        for (i = 0; i < 4; i = i + 1) begin
            key_set(16'd1, 16'd0, 31'd7, 1'b1, 1'b0, 2, 3);
            k_bounded = 1'b1;
            k_bound = stamp0 + i * 20 + 3;
            issue_walk;
            key_set(16'd1, 16'd0, 31'd60, 1'b1, 1'b1, 7, 7);
            k_bounded = 1'b1;
            k_bound = stamp0 + i;
            issue_walk;
        end
        settle;
        // bound lowered in a running pass: the key without a match ends early
        for (i = 0; i < 3; i = i + 1) begin
            long_walk;
            wait_cycles(12);
            n = wq_wr;
            walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b0, 1, 0);
            key_set(16'd1, 16'd0, (i == 1) ? 31'd40 : 31'd77, 1'b1, 1'b0, 1, 0);
            if (i == 2) begin
                k_bounded = 1'b1;
                k_bound = stamp0 + 100;
            end
            issue_walk;
            wait_pass_of(n);
            send_bound(1, stamp0 + 60 + 10 * i);
            settle;
        end
        // a key that has a match ignores a lowered bound and still reports spares
        long_walk;
        wait_cycles(12);
        n = wq_wr;
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b0, 1, 0);
        walk_one(16'd1, 16'd0, 31'd3, 1'b1, 1'b0, 7, 7);
        wait_pass_of(n);
        j = 0;
        while (!key_rep[1] && j < 400) begin
            @(negedge clk);
            j = j + 1;
        end
        send_bound(1, stamp0 + 1);
        settle;
        // a bound that arrives before its pass starts is ignored
        n = wq_wr;
        long_walk;
        wait_cycles(12);
        key_set(16'd1, 16'd0, 31'd55, 1'b1, 1'b0, 1, 0);
        issue_walk;
        wait_cycles(6);
        bound_valid = 1'b1;
        bound_op = w_op[(n + 1) % WQ];
        bound_stamp = stamp0 + 30;
        @(negedge clk);
        bound_valid = 1'b0;
        settle;
        group_end;

        // ---------------------------------------------------------------- updates beside a pass
        group_begin("beside");
        for (i = 0; i < 24; i = i + 1) begin
            fresh;
            fill(60, 0);
            settle;
            // keys that see the removed entry and the inserted one if the pass reads them
            n = wq_wr;
            walk_one(16'd1, 16'd0, 31'd777, 1'b1, 1'b0, 1, 0);
            walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1, 7, 7);
            key_set(16'd1, 16'd0, 31'd0, 1'b1, 1'b1, 7, 7);
            k_all = 1'b1;
            issue_walk;
            wait_cycles(3 * i);
            beside_window = 1'b1;
            case (i % 4)
                0: begin
                    issue_insert(free_slot(0), 16'd1, 16'd10, 31'd777);
                    issue_remove(1);
                end
                1: begin
                    issue_insert(free_slot(0), 16'd1, 16'd10, 31'd777);
                    issue_remove(list_count - 1);
                    issue_remove(list_count - 1);
                end
                2: begin
                    issue_remove(1);
                    issue_remove(1);
                    issue_insert(free_slot(0), 16'd1, 16'd10, 31'd777);
                    issue_remove(30);
                    issue_insert(free_slot(0), 16'd1, 16'd11, 31'd777);
                end
                default: begin
                    issue_remove(3 + i);
                    issue_insert(free_slot(0), 16'd1, 16'd10, 31'd777);
                    issue_remove(1);
                end
            endcase
            beside_window = 1'b0;
            walk_one(16'd1, 16'd0, 31'd777, 1'b1, 1'b0, 7, 7);
            settle;
        end
        $display("beside: %0d passes so far read a word written after their marker", passes_newer);
        group_end;

        // ---------------------------------------------------------------- resume
        group_begin("resume");
        fresh;
        fill(30, 5);
        settle;
        for (i = 0; i < 30; i = i + 4) begin
            key_set(16'd1, 16'd0, 31'd2, 1'b1, 1'b0, 2, 2);
            issue_resume(1'b0, list[i], f_stamp(mem[list[29]]), i);
            key_set(16'd1, 16'd12, 31'd0, 1'b0, 1'b1, 7, 7);
            issue_resume(1'b0, list[i], f_stamp(mem[list[20]]), i + 1);
        end
        // named tail
        key_set(16'd1, 16'd0, 31'd2, 1'b1, 1'b0, 1, 0);
        issue_resume(1'b0, list[29], f_stamp(mem[list[29]]), 8'd200);
        // from the head, window compared
        key_set(16'd1, 16'd0, 31'd0, 1'b1, 1'b0, 3, 4);
        issue_resume(1'b1, 9'd0, f_stamp(mem[list[29]]), 8'd201);
        key_set(16'd1, 16'd0, 31'd4, 1'b1, 1'b0, 1, 0);
        issue_resume(1'b1, 9'd0, f_stamp(mem[list[10]]), 8'd202);
        settle;
        // removed middle entry and removed tail
        slot_a = list[10];
        slot_b = list[29];
        issue_remove(10);
        issue_remove(28);
        settle;
        key_set(16'd1, 16'd0, 31'd3, 1'b1, 1'b0, 7, 7);
        issue_resume(1'b0, slot_a, f_stamp(mem[list[27]]), 8'd203);
        issue_resume(1'b0, slot_b, f_stamp(mem[list[27]]), 8'd204);
        issue_insert(free_slot(0), 16'd1, 16'd10, 31'd3);
        issue_resume(1'b0, slot_b, f_stamp(mem[list[27]]), 8'd205);
        issue_resume(1'b0, list[list_count-2], f_stamp(mem[list[list_count-1]]), 8'd206);
        settle;
        // from the head of an empty bucket
        fresh;
        key_set(16'd1, 16'd0, 31'd3, 1'b1, 1'b0, 1, 0);
        issue_resume(1'b1, 9'd0, 28'd5, 8'd207);
        settle;
        group_end;

        // ---------------------------------------------------------------- forwarding
        group_begin("forwarding");
        fresh;
        for (i = 0; i < 6; i = i + 1) begin
            // reads of slots that the updates just ahead of them wrote
            fill(3, 0);
            slot_a = free_slot(0);
            issue_insert(slot_a, 16'd1, 16'd11, 31'd40 + i);
            issue_read(1'b0, slot_a);
            issue_read(1'b0, list[list_count-2]);
            walk_one(16'd1, 16'd11, 31'd40 + i, 1'b0, 1'b0, 1, 0);
            issue_insert(free_slot(0), 16'd1, 16'd12, 31'd60 + i);
            issue_insert(free_slot(0), 16'd1, 16'd12, 31'd61 + i);
            issue_remove(list_count - 2);
            walk_one(16'd1, 16'd12, 31'd61 + i, 1'b0, 1'b0, 1, 0);
            issue_remove(0);
            walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1, 2, 1);
            issue_read(1'b1, list[0]);
            issue_remove(1);
            issue_read(1'b0, list[0]);
            issue_remove(list_count - 1);
            key_set(16'd1, 16'd0, 31'd0, 1'b1, 1'b1, 7, 7);
            issue_resume(1'b0, list[list_count-1], f_stamp(mem[list[list_count-1]]), i);
        end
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
        walk_one(16'd1, 16'd0, 31'd1, 1'b1, 1'b0, 2, 2);
        for (i = 0; i < 6; i = i + 1)
            issue_remove(urand(list_count));
        walk_one(16'd1, 16'd0, 31'd2, 1'b1, 1'b0, 2, 2);
        issue_refill;
        walk_one(16'd1, 16'd0, 31'd3, 1'b1, 1'b0, 2, 2);
        for (i = 0; i < list_count; i = i + 1)
            issue_read(1'b0, list[i]);
        key_set(16'd1, 16'd0, 31'd99, 1'b1, 1'b0, 1, 0);
        issue_resume(1'b0, list[0], f_stamp(mem[list[list_count-1]]), 8'd1);
        while (list_count > 0)
            issue_remove(list_count - 1);
        walk_one(16'd1, 16'd0, 31'd2, 1'b1, 1'b0, 1, 0);
        settle;
        // head removals back to back
        fill(5, 0);
        issue_remove(0);
        issue_remove(0);
        issue_remove(0);
        walk_one(16'd1, 16'd0, 31'd2, 1'b1, 1'b1, 7, 7);
        issue_remove(0);
        issue_remove(0);
        walk_one(16'd1, 16'd0, 31'd2, 1'b1, 1'b1, 7, 7);
        settle;
        issue_refill;
        settle;
        // tail removed behind the window entry, then the window entry alone
        for (i = 0; i < 3; i = i + 1) begin
            fresh;
            fill(2, 0);
            settle;
            issue_remove(1);
            if (i > 0)
                settle;
            walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1, 7, 7);
            if (i == 2) begin
                issue_insert(free_slot(0), 16'd1, 16'd10, 31'd5);
                issue_remove(1);
                walk_one(16'd1, 16'd0, 31'd5, 1'b1, 1'b0, 7, 7);
            end
            settle;
        end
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
        for (s = 0; s < 8; s = s + 1) begin
            // a faulty new entry, relinked by the next insert
            fresh;
            fill(WINDOW_DEPTH + 6, 0);
            settle;
            inject(1'b0, s);
            fill(1, 0);
            slot_a = list[list_count-1];
            fill(6, 0);
            settle;
            walk_one(16'd1, 16'd0, WINDOW_DEPTH + 9, 1'b1, 1'b0, 1, 0);
            walk_one(16'd1, 16'd0, WINDOW_DEPTH + 5, 1'b1, 1'b0, 1, 0);
            settle;
            issue_read(1'b0, slot_a);
            issue_read(1'b1, slot_a);
            settle;
            check_ecc_counts;
        end
        // corrected predecessor read, not written back
        fresh;
        fill(WINDOW_DEPTH + 6, 0);
        settle;
        inject(1'b0, 3'd5);
        fill(1, 0);
        slot_a = list[list_count-1];
        fill(6, 0);
        settle;
        issue_remove(WINDOW_DEPTH + 7);
        settle;
        issue_read(1'b0, slot_a);
        issue_read(1'b1, slot_a);
        issue_read(1'b1, slot_a);
        settle;
        check_ecc_counts;
        // corrected refill word in the window
        fresh;
        fill(1, 0);
        settle;
        inject(1'b0, 3'd6);
        fill(1, 0);
        slot_a = list[1];
        fill(4, 0);
        settle;
        issue_remove(0);
        settle;
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1, 1, 0);
        walk_one(16'd1, 16'd0, 31'd3, 1'b1, 1'b0, 1, 0);
        settle;
        issue_read(1'b1, slot_a);
        settle;
        check_ecc_counts;
        // a fault taken by the write-back ends the pass with ERROR
        fresh;
        fill(WINDOW_DEPTH + 6, 0);
        settle;
        inject(1'b0, 3'd7);
        fill(1, 0);
        slot_a = list[list_count-1];
        fill(6, 0);
        settle;
        check_ecc_counts;
        n = act_corrected;
        inject(1'b0, 3'd1);
        long_walk;
        settle;
        tick_check;
        if (act_corrected == n)
            fail("no corrected pulse before the failed write-back");
        check_ecc_counts;
        issue_read(1'b1, slot_a);
        issue_read(1'b1, slot_a);
        settle;
        check_ecc_counts;
        group_end;

        // ---------------------------------------------------------------- double-bit errors
        group_begin("ecc double");
        for (s = 0; s < 8; s = s + 1) begin
            fresh;
            fill(WINDOW_DEPTH + 6, 0);
            settle;
            inject(1'b1, s);
            fill(1, 0);
            slot_a = list[list_count-1];
            fill(6, 0);
            settle;
            walk_one(16'd1, 16'd0, 31'd1, 1'b1, 1'b0, 1, 0);
            walk_one(16'd1, 16'd0, WINDOW_DEPTH + 9, 1'b1, 1'b0, 1, 0);
            issue_read(1'b0, slot_a);
            issue_read(1'b1, slot_a);
            settle;
            check_ecc_counts;
        end
        // predecessor word uncorrectable: left unwritten
        fresh;
        fill(WINDOW_DEPTH + 6, 0);
        settle;
        inject(1'b1, 3'd6);
        fill(1, 0);
        slot_a = list[list_count-1];
        fill(6, 0);
        settle;
        issue_remove(WINDOW_DEPTH + 7);
        settle;
        issue_read(1'b0, slot_a);
        walk_one(16'd1, 16'd0, 31'd999, 1'b1, 1'b0, 1, 0);
        settle;
        check_ecc_counts;
        // bad window entry from an uncorrectable refill word
        fresh;
        fill(1, 0);
        settle;
        inject(1'b1, 3'd7);
        fill(1, 0);
        fill(4, 0);
        settle;
        issue_remove(0);
        settle;
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1, 1, 0);
        settle;
        issue_refill;
        walk_one(16'd1, 16'd0, 31'd4, 1'b1, 1'b1, 1, 0);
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
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1, 1, 0);
        fill(3, 0);
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1, 7, 7);
        settle;
        release_slots;
        group_end;

        // ---------------------------------------------------------------- queues
        group_begin("queues");
        fresh;
        fill(300, 0);
        settle;
        long_walk;
        wait_cycles(8);
        // Presenting in every cycle that the rule allows, a ready that holds
        // while at most 13 requests are held admits 15, and one that lags the
        // count by its register stage admits 16, the depth of a queue. The
        // walk queue admits K more, which wait as the staged keys.
        registered_ready = 1'b0;
        n = 0;
        while ((walk_ready_seen || walk_ready_q) && n < 40) begin
            walk_one(16'd1, 16'd10, 31'd5 + n, 1'b0, 1'b0, 1, 0);
            n = n + 1;
        end
        tick_check;
        if (n < 15 + KEYS || n > 16 + KEYS || n < 2 * KEYS) begin
            fail("walk queue took a number of requests other than 15 + K or 16 + K");
            if (loud) $display("  took %0d", n);
        end
        j = n;
        n = 0;
        while ((update_ready_seen || update_ready_q) && n < 40) begin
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
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1, 1, 0);
        walk_one(16'd1, 16'd0, 31'd999, 1'b1, 1'b0, 1, 0);
        walk_one(16'd1, 16'd0, 31'd96, 1'b1, 1'b0, 7, 7);
        key_set(16'd1, 16'd0, 31'd96, 1'b1, 1'b0, 7, 7);
        issue_resume(1'b0, list[400], f_stamp(mem[list[511]]), 8'd9);
        settle;
        for (i = 0; i < 512; i = i + 1) begin
            c_remove;
            if (i % 128 == 0)
                walk_one(16'd1, 16'd0, 31'd50, 1'b1, 1'b0, 2, 5);
            if (i % 64 == 0)
                settle;
        end
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1, 1, 0);
        settle;
        release_slots;
        group_end;

        // ---------------------------------------------------------------- stamp wrap
        group_begin("stamp wrap");
        fresh;
        stamp_next = 28'hFFF_FFF0;
        fill(40, 6);
        settle;
        stamp0 = f_stamp(mem[list[0]]);
        walk_one(16'd1, 16'd0, 31'd2, 1'b1, 1'b0, 7, 7);
        walk_one(16'd1, 16'd11, 31'd0, 1'b0, 1'b1, 7, 7);
        for (i = 10; i < 40; i = i + 5) begin
            key_set(16'd1, 16'd0, 31'd5, 1'b1, 1'b0, 1, 0);
            k_bounded = 1'b1;
            k_bound = stamp0 + i;
            issue_walk;
            key_set(16'd1, 16'd0, 31'd1, 1'b1, 1'b1, 7, 7);
            issue_resume(1'b1, 9'd0, stamp0 + i + 3, i);
        end
        n = wq_wr;
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b0, 1, 0);
        walk_one(16'd1, 16'd0, 31'd999, 1'b1, 1'b0, 1, 0);
        wait_pass_of(n);
        send_bound(1, stamp0 + 25);
        settle;
        group_end;

        // ---------------------------------------------------------------- pass timing
        group_begin("pass timing");
        timing_case("WALK pass ending at the window entry (n = 0)", 0, 0, WINDOW_DEPTH + 0 + 3);
        timing_case("WALK pass ending at bank entry n = 1", 1, 0, WINDOW_DEPTH + 1 + 3);
        timing_case("WALK pass ending at bank entry n = 8", 8, 0, WINDOW_DEPTH + 8 + 3);
        timing_case("n = 8, one INSERT while each pass runs", 8, 1, WINDOW_DEPTH + 8 + 3);
        timing_case("n = 1, REMOVE with P the window entry", 1, 7, WINDOW_DEPTH + 1 + 3);
        timing_case("n = 8, INSERT, REMOVE of the new tail", 8, 2, WINDOW_DEPTH + 8 + 3);
        timing_case("n = 8, two REMOVEs with P last written", 8, 6, WINDOW_DEPTH + 8 + 3);
        timing_case("n = 8, one REMOVE with P read", 8, 3, WINDOW_DEPTH + 8 + 3 + 6);
        timing_case("n = 0, one REMOVE of the head", 0, 4, WINDOW_DEPTH + 0 + 3 + 5);
        timing_case("n = 0, two REMOVEs of the head", 0, 5, WINDOW_DEPTH + 0 + 3 + 5);
        group_end;

        // ---------------------------------------------------------------- random
        group_begin("random");
        fresh;
        stamp_next = 28'hFFF_FE00 + seed;
        random_running = 1'b1;
        random_traffic(random_ops);
        random_running = 1'b0;
        bound_valid = 1'b0;
        settle;
        check_ecc_counts;
        $display("random: %0d passes checked, %0d records, %0d updates", passes_checked, records_seen, upd_abs);
        $display("random: passes of 1, 2, 3 and 4 keys so far: %0d, %0d, %0d, %0d", batch_count[1],
                 batch_count[2], batch_count[3], batch_count[4]);
        group_end;

        // ---------------------------------------------------------------- reset in traffic
        group_begin("reset");
        fresh;
        fill(200, 0);
        long_walk;
        long_walk;
        issue_insert(free_slot(0), 16'd1, 16'd10, 31'd1);
        repeat (20) @(negedge clk);
        apply_reset;
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1, 1, 0);
        fill(5, 0);
        walk_one(16'd1, 16'd0, 31'd0, 1'b1, 1'b1, 7, 7);
        settle;
        group_end;

        $display("%0d checks, %0d passes checked, %0d of them read a word written after their marker",
                 checks, passes_checked, passes_newer);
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
        #20000000;
        $display("ERROR: time-out in group %0s", group_name);
        $display("FAIL tb_match_lane");
        $fatal(1, "time-out");
    end

endmodule

`default_nettype wire
