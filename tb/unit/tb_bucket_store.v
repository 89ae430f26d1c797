// ============================================================================
// tb_bucket_store.v : lane bucket store at its command port
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_bucket_store #(
    parameter SEED        = 1,
    parameter RANDOM_CMDS = 250
);

    localparam [1:0]  OP_INSERT  = 2'd0;
    localparam [1:0]  OP_MATCH   = 2'd1;
    localparam [1:0]  OP_DRAIN   = 2'd2;
    localparam [1:0]  OP_INIT    = 2'd3;

    localparam [1:0]  SEL_BANK   = 2'd1;
    localparam [1:0]  SEL_HANDLE = 2'd2;

    localparam [15:0] ANY_SRC    = 16'hFFFF;

    localparam SLOTS       = 512;
    localparam ENTRIES     = 8192;
    localparam HALF        = 134217728;

    // Allowances of this testbench, in cycles
    localparam READY_WAIT  = 2000;
    localparam ANSWER_WAIT = 3000;
    localparam SETTLE_WAIT = 2000;
    localparam TIME_OUT    = 60000;
    localparam QUIET       = 20;

    // ------------------------------------------------------------------------
    // Clock, reset and store
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    reg         cmd_valid = 1'b0;
    reg  [1:0]  cmd_op = 2'd0;
    reg  [15:0] cmd_comm = 16'd0;
    reg  [15:0] cmd_src = 16'd0;
    reg  [30:0] cmd_tag = 31'd0;
    reg         cmd_any_tag = 1'b0;
    reg  [19:0] cmd_handle = 20'd0;
    reg         inject_arm = 1'b0;
    reg         inject_double = 1'b0;
    reg  [2:0]  inject_group = 3'd0;
    reg  [1:0]  inject_sel = 2'd0;

    wire        cmd_ready;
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
    wire        settled;

    bucket_store #(.STAMP_BITS(28)) dut (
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
        .settled         (settled),
        .inject_arm      (inject_arm),
        .inject_double   (inject_double),
        .inject_group    (inject_group),
        .inject_sel      (inject_sel)
    );

    // ------------------------------------------------------------------------
    // Check groups
    // ------------------------------------------------------------------------
    reg [8*56-1:0]  group_name = "none";
    reg [8*200-1:0] line;
    integer group_errors = 0;
    integer group_checks = 0;
    integer group_commands = 0;
    integer group_cycle = 0;
    integer groups_passed = 0;
    integer groups_failed = 0;
    integer checks = 0;
    integer commands = 0;
    reg     abort = 1'b0;

    task fail;
        input [8*200-1:0] what;
        begin
            group_errors = group_errors + 1;
            if (group_errors <= 12)
                $display("ERROR cycle %0d [%0s]: %0s", cycle, group_name, what);
        end
    endtask

    task check;
        input             ok;
        input [8*200-1:0] what;
        begin
            group_checks = group_checks + 1;
            checks = checks + 1;
            if (!ok)
                fail(what);
        end
    endtask

    task group_begin;
        input [8*56-1:0] name;
        begin
            group_name = name;
            group_errors = 0;
            group_checks = 0;
            group_commands = 0;
            group_cycle = cycle;
        end
    endtask

    task group_end;
        begin
            if (group_errors == 0 && group_checks > 0) begin
                $display("PASS %0s (%0d checks, %0d commands, %0d cycles)", group_name, group_checks,
                         group_commands, cycle - group_cycle);
                groups_passed = groups_passed + 1;
            end else begin
                $display("FAIL %0s (%0d errors in %0d checks, %0d commands, %0d cycles)", group_name,
                         group_errors, group_checks, group_commands, cycle - group_cycle);
                groups_failed = groups_failed + 1;
            end
            // a failed group leaves the store in an unknown state
            if (abort || group_errors > 0)
                recover;
        end
    endtask

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    reg [31:0] rng = 32'h2545_F491 ^ SEED;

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
    // Store model
    // ------------------------------------------------------------------------
    // Entries are numbered in insert order since the last INIT or reset, and
    // the number is the entry's arrival stamp. A damaged entry keeps the
    // fields that a drain reads back from it.
    reg  [15:0] e_comm   [0:ENTRIES-1];
    reg  [15:0] e_src    [0:ENTRIES-1];
    reg  [30:0] e_tag    [0:ENTRIES-1];
    reg  [19:0] e_handle [0:ENTRIES-1];
    reg  [15:0] r_comm   [0:ENTRIES-1];
    reg  [15:0] r_src    [0:ENTRIES-1];
    reg  [30:0] r_tag    [0:ENTRIES-1];
    reg  [19:0] r_handle [0:ENTRIES-1];
    integer     e_bucket [0:ENTRIES-1];
    reg         e_stored [0:ENTRIES-1];
    reg         e_bad    [0:ENTRIES-1];

    integer     n_ids = 0;
    integer     stamp_next = 0;
    integer     m_count [0:7];
    integer     m_total = 0;
    integer     last_id = -1;
    integer     last_found = -1;
    reg         fenced = 1'b0;
    reg         room_known = 1'b1;

    function [2:0] fold;
        input [15:0] src;
        fold = src[2:0] ^ src[5:3] ^ src[8:6] ^ src[11:9] ^ src[14:12] ^ {2'b00, src[15]};
    endfunction

    task model_empty;
        integer b;
        begin
            n_ids = 0;
            stamp_next = 0;
            m_total = 0;
            for (b = 0; b < 8; b = b + 1)
                m_count[b] = 0;
            fenced = 1'b0;
            room_known = 1'b1;
        end
    endtask

    task model_add;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        input [19:0] handle;
        integer id;
        begin
            id = n_ids;
            n_ids = n_ids + 1;
            e_comm[id] = comm;
            e_src[id] = src;
            e_tag[id] = tag;
            e_handle[id] = handle;
            r_comm[id] = comm;
            r_src[id] = src;
            r_tag[id] = tag;
            r_handle[id] = handle;
            e_bucket[id] = fold(src);
            e_stored[id] = 1'b1;
            e_bad[id] = 1'b0;
            stamp_next = stamp_next + 1;
            m_count[e_bucket[id]] = m_count[e_bucket[id]] + 1;
            m_total = m_total + 1;
            last_id = id;
        end
    endtask

    task model_remove;
        input integer id;
        begin
            e_stored[id] = 1'b0;
            m_count[e_bucket[id]] = m_count[e_bucket[id]] - 1;
            m_total = m_total - 1;
        end
    endtask

    // oldest stored entry that satisfies the key
    function integer model_find;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        input        any_tag;
        integer i;
        begin
            model_find = -1;
            for (i = n_ids - 1; i >= 0; i = i - 1)
                if (e_stored[i] && e_comm[i] == comm && (src == ANY_SRC || e_src[i] == src) &&
                    (any_tag || e_tag[i] == tag))
                    model_find = i;
        end
    endfunction

    // position in its bucket, counted from 1
    function integer position;
        input integer id;
        integer i;
        begin
            position = 0;
            for (i = 0; i <= id; i = i + 1)
                if (e_stored[i] && e_bucket[i] == e_bucket[id])
                    position = position + 1;
        end
    endfunction

    // readable entries oldest first, then damaged ones by bank
    function integer model_next_drain;
        input dummy;
        integer i;
        begin
            model_next_drain = -1;
            for (i = n_ids - 1; i >= 0; i = i - 1)
                if (e_stored[i] && !e_bad[i])
                    model_next_drain = i;
            if (model_next_drain < 0)
                for (i = n_ids - 1; i >= 0; i = i - 1)
                    if (e_stored[i] && e_bad[i] &&
                        (model_next_drain < 0 || e_bucket[i] <= e_bucket[model_next_drain]))
                        model_next_drain = i;
        end
    endfunction

    function integer oldest_stamp;
        input dummy;
        integer i;
        begin
            oldest_stamp = stamp_next;
            for (i = n_ids - 1; i >= 0; i = i - 1)
                if (e_stored[i])
                    oldest_stamp = i;
        end
    endfunction

    function integer longest_bucket;
        input dummy;
        integer b;
        begin
            longest_bucket = 0;
            for (b = 0; b < 8; b = b + 1)
                if (m_count[b] > longest_bucket)
                    longest_bucket = m_count[b];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Port monitor
    // ------------------------------------------------------------------------
    integer     outstanding = 0;
    integer     take_cycle = 0;
    integer     answers = 0;
    integer     answer_cycle = 0;
    integer     corr_total = 0;
    integer     uncorr_total = 0;
    integer     busy_ready = 0;
    integer     busy_settled = 0;
    integer     stray = 0;
    integer     unknowns = 0;
    integer     reset_leaks = 0;
    integer     release_cycle = 0;
    reg  [1:0]  a_status = 2'd0;
    reg         a_bad = 1'b0;
    reg  [15:0] a_comm = 16'd0;
    reg  [15:0] a_src = 16'd0;
    reg  [30:0] a_tag = 31'd0;
    reg  [19:0] a_handle = 20'd0;
    reg  [7:0]  a_depth = 8'd0;
    reg         verbose = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            outstanding = 0;
            if (cycle > 2 && (cmd_ready !== 1'b0 || rsp_valid !== 1'b0)) begin
                reset_leaks = reset_leaks + 1;
                if (reset_leaks <= 4)
                    fail("cmd_ready or rsp_valid high in reset");
            end
        end else if (cycle > release_cycle) begin
            // a command is in progress from the cycle after it is taken to its answer
            if (outstanding > 0 && rsp_valid !== 1'b1 && cmd_ready === 1'b1) begin
                busy_ready = busy_ready + 1;
                if (busy_ready <= 4)
                    fail("cmd_ready high while a command is in progress");
            end
            if (outstanding > 0 && cycle >= take_cycle + 2 && settled === 1'b1) begin
                busy_settled = busy_settled + 1;
                if (busy_settled <= 4)
                    fail("settled high while a command is in progress");
            end
            if (rsp_valid === 1'b1) begin
                if (outstanding == 0) begin
                    stray = stray + 1;
                    if (stray <= 4)
                        fail("answer with no command outstanding");
                end else
                    outstanding = outstanding - 1;
                a_status = rsp_status;
                a_bad = rsp_bad;
                a_comm = rsp_comm;
                a_src = rsp_src;
                a_tag = rsp_tag;
                a_handle = rsp_handle;
                a_depth = rsp_depth;
                answer_cycle = cycle;
                answers = answers + 1;
                if (verbose)
                    $display("%0d: answer status %0d bad %b %h %h %h %h depth %0d", cycle, rsp_status, rsp_bad,
                             rsp_comm, rsp_src, rsp_tag, rsp_handle, rsp_depth);
            end
            if (cmd_valid && cmd_ready === 1'b1) begin
                outstanding = outstanding + 1;
                take_cycle = cycle;
            end
            if (ecc_corrected === 1'b1)
                corr_total = corr_total + 1;
            if (ecc_uncorrected === 1'b1)
                uncorr_total = uncorr_total + 1;
            if (verbose && (ecc_corrected === 1'b1 || ecc_uncorrected === 1'b1))
                $display("%0d: ecc_corrected %b ecc_uncorrected %b", cycle, ecc_corrected, ecc_uncorrected);
            if ((^{cmd_ready, rsp_valid, settled, ecc_corrected, ecc_uncorrected}) === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns <= 4)
                    fail("unknown value on a control output");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------
    // Every task starts and ends at a falling edge. A command is driven for
    // one cycle once cmd_ready is seen high, and its fields are scrambled
    // after it, because the store must keep its own copy.
    reg  [1:0]  c_op;
    reg  [15:0] c_comm;
    reg  [15:0] c_src;
    reg  [30:0] c_tag;
    reg         c_any_tag;
    reg  [19:0] c_handle;
    reg         got = 1'b0;
    integer     latency = 0;
    integer     insert_latency_min = 1000000;
    integer     insert_latency_max = -1;

    task wait_ready;
        integer waited;
        begin
            waited = 0;
            while (cmd_ready !== 1'b1 && waited < READY_WAIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (cmd_ready !== 1'b1) begin
                fail("cmd_ready stays low");
                abort = 1'b1;
            end
        end
    endtask

    task send;
        integer waited, prior;
        begin
            got = 1'b0;
            if (!abort)
                wait_ready;
            if (!abort) begin
                prior = answers;
                cmd_valid = 1'b1;
                cmd_op = c_op;
                cmd_comm = c_comm;
                cmd_src = c_src;
                cmd_tag = c_tag;
                cmd_any_tag = c_any_tag;
                cmd_handle = c_handle;
                commands = commands + 1;
                group_commands = group_commands + 1;
                if (verbose)
                    $display("%0d: command %0d %h %h %h any_tag %b handle %h", cycle, c_op, c_comm, c_src, c_tag,
                             c_any_tag, c_handle);
                @(negedge clk);
                cmd_valid = 1'b0;
                cmd_op = ~c_op;
                cmd_comm = ~c_comm;
                cmd_src = ~c_src;
                cmd_tag = ~c_tag;
                cmd_any_tag = ~c_any_tag;
                cmd_handle = ~c_handle;
                waited = 0;
                while (answers == prior && waited < ANSWER_WAIT) begin
                    @(negedge clk);
                    waited = waited + 1;
                end
                if (answers == prior) begin
                    fail("no answer to the command");
                    abort = 1'b1;
                end else begin
                    got = 1'b1;
                    latency = answer_cycle - take_cycle;
                end
            end
        end
    endtask

    task counts_check;
        integer b, want_room;
        begin
            $sformat(line, "live_count %0d, wanted %0d", live_count, m_total);
            check(live_count == m_total, line);
            if (!fenced) begin
                for (b = 0; b < 8; b = b + 1) begin
                    $sformat(line, "bank_free of bank %0d is %0d, wanted %0d", b, bank_free[10*b +: 10],
                             SLOTS - m_count[b]);
                    check(bank_free[10*b +: 10] == SLOTS - m_count[b], line);
                end
                if (room_known || m_total == 0) begin
                    want_room = (m_total == 0) ? HALF : HALF - (stamp_next - oldest_stamp(0));
                    $sformat(line, "stamp_room %0d, wanted %0d", stamp_room, want_room);
                    check(stamp_room == want_room, line);
                end
            end
        end
    endtask

    task do_settle;
        integer waited;
        begin
            if (!abort) begin
                waited = 0;
                while (!(outstanding == 0 && settled === 1'b1 && cycle - answer_cycle >= 3) &&
                       waited < SETTLE_WAIT) begin
                    @(negedge clk);
                    waited = waited + 1;
                end
                if (!(outstanding == 0 && settled === 1'b1)) begin
                    fail("the store does not settle");
                    abort = 1'b1;
                end else
                    counts_check;
            end
        end
    endtask

    task idle;
        input integer n;
        begin
            repeat (n) @(negedge clk);
        end
    endtask

    task recover;
        begin
            $display("recovering by a reset after group %0s", group_name);
            rst = 1'b1;
            cmd_valid = 1'b0;
            inject_arm = 1'b0;
            arm_clear;
            idle(4);
            rst = 1'b0;
            release_cycle = cycle;
            abort = 1'b0;
            model_empty;
            wait_ready;
            abort = 1'b0;
        end
    endtask

    // ---------------------------------------------------------------- answers
    task check_entry;
        input [8*8-1:0] what;
        input integer   id;
        begin
            $sformat(line, "%0s: status %0d bad %b comm %h src %h tag %h handle %h, wanted 0 0 %h %h %h %h",
                     what, a_status, a_bad, a_comm, a_src, a_tag, a_handle,
                     e_comm[id], e_src[id], e_tag[id], e_handle[id]);
            check(a_status == 2'd0 && !a_bad && a_comm == e_comm[id] && a_src == e_src[id] &&
                  a_tag == e_tag[id] && a_handle == e_handle[id], line);
        end
    endtask

    task check_bad_entry;
        input integer id;
        begin
            $sformat(line, "DRAIN of a damaged entry: status %0d bad %b comm %h src %h tag %h handle %h, wanted 3 1 %h %h %h %h",
                     a_status, a_bad, a_comm, a_src, a_tag, a_handle,
                     r_comm[id], r_src[id], r_tag[id], r_handle[id]);
            check(a_status == 2'd3 && a_bad && a_comm == r_comm[id] && a_src == r_src[id] &&
                  a_tag == r_tag[id] && a_handle == r_handle[id], line);
        end
    endtask

    // ---------------------------------------------------------------- INSERT
    task do_insert;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        input [19:0] handle;
        integer want;
        begin
            last_id = -1;
            if (m_count[fold(src)] >= SLOTS)
                want = 1;
            else if (m_total > 0 && stamp_next - oldest_stamp(0) >= HALF)
                want = 2;
            else
                want = 0;
            c_op = OP_INSERT;
            c_comm = comm;
            c_src = src;
            c_tag = tag;
            c_any_tag = urand(2);
            c_handle = handle;
            send;
            if (got) begin
                $sformat(line, "INSERT %h %h %h: status %0d, wanted %0d", comm, src, tag, a_status, want);
                check(a_status == want, line);
                if (want == 0 && a_status == 2'd0)
                    model_add(comm, src, tag, handle);
                if (want != 0)
                    room_known = 1'b0;
                if (latency < insert_latency_min) insert_latency_min = latency;
                if (latency > insert_latency_max) insert_latency_max = latency;
            end
        end
    endtask

    // ---------------------------------------------------------------- MATCH
    task do_match;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        input        any_tag;
        integer id, depth, most;
        begin
            id = model_find(comm, src, tag, any_tag);
            depth = (id >= 0) ? position(id) : 0;
            most = longest_bucket(0);
            c_op = OP_MATCH;
            c_comm = comm;
            c_src = src;
            c_tag = tag;
            c_any_tag = any_tag;
            c_handle = urand(1 << 20);
            send;
            last_found = id;
            if (got) begin
                if (id >= 0) begin
                    check_entry("MATCH", id);
                    if (depth <= 255) begin
                        $sformat(line, "MATCH depth %0d, wanted the position %0d", a_depth, depth);
                        check(a_depth == depth, line);
                    end
                    model_remove(id);
                end else begin
                    $sformat(line, "MATCH %h %h %h any_tag %b: status %0d, wanted 1 (no match)", comm, src, tag,
                             any_tag, a_status);
                    check(a_status == 2'd1, line);
                    if (src != ANY_SRC) begin
                        $sformat(line, "MATCH miss depth %0d, wanted the bucket's %0d entries", a_depth,
                                 m_count[fold(src)]);
                        check(a_depth == m_count[fold(src)], line);
                    end else begin
                        $sformat(line, "any-source miss depth %0d, wanted one or two more than %0d", a_depth, most);
                        check(a_depth == most + 1 || a_depth == most + 2, line);
                    end
                end
            end
        end
    endtask

    // MATCH whose answer is a fault (status 3)
    task do_match_fault;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        begin
            c_op = OP_MATCH;
            c_comm = comm;
            c_src = src;
            c_tag = tag;
            c_any_tag = 1'b0;
            c_handle = 20'd0;
            send;
            if (got) begin
                $sformat(line, "MATCH over an uncorrectable word: status %0d, wanted 3", a_status);
                check(a_status == 2'd3, line);
            end
            fenced = 1'b1;
        end
    endtask

    // ---------------------------------------------------------------- DRAIN
    task do_drain_one;
        integer id;
        begin
            id = model_next_drain(0);
            c_op = OP_DRAIN;
            c_comm = urand(1 << 16);
            c_src = urand(1 << 16);
            c_tag = urand(1 << 30);
            c_any_tag = urand(2);
            c_handle = urand(1 << 20);
            send;
            last_found = id;
            if (got) begin
                if (id < 0) begin
                    $sformat(line, "DRAIN of an empty store: status %0d bad %b, wanted 1 0", a_status, a_bad);
                    check(a_status == 2'd1 && !a_bad, line);
                end else if (e_bad[id])
                    check_bad_entry(id);
                else
                    check_entry("DRAIN", id);
                if (id >= 0)
                    model_remove(id);
            end
        end
    endtask

    task do_drain_all;
        integer n, limit;
        begin
            limit = m_total + 1;
            last_found = 0;
            for (n = 0; n < limit && last_found >= 0 && !abort; n = n + 1)
                do_drain_one;
        end
    endtask

    // ---------------------------------------------------------------- INIT
    task do_init;
        integer taken;
        begin
            c_op = OP_INIT;
            c_comm = 16'd0;
            c_src = 16'd0;
            c_tag = 31'd0;
            c_any_tag = 1'b0;
            c_handle = 20'd0;
            send;
            taken = take_cycle;
            if (got) begin
                $sformat(line, "INIT: status %0d, wanted 0", a_status);
                check(a_status == 2'd0, line);
                wait_ready;
                $sformat(line, "INIT: cmd_ready back %0d cycles after the command, wanted at least 512", cycle - taken);
                check(cycle - taken >= 512, line);
            end
            model_empty;
        end
    endtask

    // ---------------------------------------------------------------- flips
    task arm;
        input [1:0] sel;
        input       double;
        input [2:0] group;
        begin
            inject_sel = sel;
            inject_double = double;
            inject_group = group;
            inject_arm = 1'b1;
            @(negedge clk);
            inject_arm = 1'b0;
            @(negedge clk);
        end
    endtask

    task arm_clear;
        begin
            inject_sel = 2'd0;
            inject_double = 1'b0;
            inject_group = 3'd0;
        end
    endtask

    task do_pulses_check;
        input [8*48-1:0] what;
        input integer    corr_mark;
        input integer    uncorr_mark;
        input integer    corr_least;
        input integer    corr_most;
        input integer    uncorr_least;
        input integer    uncorr_most;
        begin
            $sformat(line, "%0s: %0d ecc_corrected and %0d ecc_uncorrected pulses, wanted %0d to %0d and %0d to %0d",
                     what, corr_total - corr_mark, uncorr_total - uncorr_mark, corr_least, corr_most,
                     uncorr_least, uncorr_most);
            check(corr_total - corr_mark >= corr_least && corr_total - corr_mark <= corr_most &&
                  uncorr_total - uncorr_mark >= uncorr_least && uncorr_total - uncorr_mark <= uncorr_most, line);
        end
    endtask

    // empties the store by DRAIN, because an INIT takes 512 cycles
    task do_fresh;
        begin
            if (m_total > 0)
                do_drain_all;
            do_settle;
        end
    endtask

    // ------------------------------------------------------------------------
    // Command server
    // ------------------------------------------------------------------------
    // The group code asks this one process for every command, so that each
    // command routine is compiled once. Verilator inlines a task at every
    // call site, and the inlined copies doubled the build time.
    localparam [3:0] R_SETTLE  = 4'd0;
    localparam [3:0] R_INSERT  = 4'd1;
    localparam [3:0] R_MATCH   = 4'd2;
    localparam [3:0] R_FAULT   = 4'd3;
    localparam [3:0] R_DRAIN   = 4'd4;
    localparam [3:0] R_EMPTY   = 4'd5;
    localparam [3:0] R_INIT    = 4'd6;
    localparam [3:0] R_FRESH   = 4'd7;
    localparam [3:0] R_PULSES  = 4'd8;

    reg  [3:0]      req_kind = R_SETTLE;
    reg             req_busy = 1'b0;
    reg  [15:0]     q_comm = 16'd0;
    reg  [15:0]     q_src = 16'd0;
    reg  [30:0]     q_tag = 31'd0;
    reg             q_any_tag = 1'b0;
    reg  [19:0]     q_handle = 20'd0;
    reg  [8*48-1:0] q_what = "none";
    integer         q_marks [0:5];

    initial forever begin
        wait (req_busy === 1'b1);
        case (req_kind)
            R_SETTLE: do_settle;
            R_INSERT: do_insert(q_comm, q_src, q_tag, q_handle);
            R_MATCH:  do_match(q_comm, q_src, q_tag, q_any_tag);
            R_FAULT:  do_match_fault(q_comm, q_src, q_tag);
            R_DRAIN:  do_drain_one;
            R_EMPTY:  do_drain_all;
            R_INIT:   do_init;
            R_FRESH:  do_fresh;
            default:  do_pulses_check(q_what, q_marks[0], q_marks[1], q_marks[2], q_marks[3], q_marks[4],
                                      q_marks[5]);
        endcase
        req_busy = 1'b0;
    end

    task serve;
        input [3:0] kind;
        begin
            req_kind = kind;
            req_busy = 1'b1;
            wait (req_busy === 1'b0);
        end
    endtask

    task settle;
        serve(R_SETTLE);
    endtask

    task insert;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        input [19:0] handle;
        begin
            q_comm = comm;
            q_src = src;
            q_tag = tag;
            q_handle = handle;
            serve(R_INSERT);
        end
    endtask

    task match;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        input        any_tag;
        begin
            q_comm = comm;
            q_src = src;
            q_tag = tag;
            q_any_tag = any_tag;
            serve(R_MATCH);
        end
    endtask

    task match_fault;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        begin
            q_comm = comm;
            q_src = src;
            q_tag = tag;
            serve(R_FAULT);
        end
    endtask

    task drain_one;
        serve(R_DRAIN);
    endtask

    task drain_all;
        serve(R_EMPTY);
    endtask

    task init;
        serve(R_INIT);
    endtask

    task fresh;
        serve(R_FRESH);
    endtask

    task pulses_check;
        input [8*48-1:0] what;
        input integer    corr_mark;
        input integer    uncorr_mark;
        input integer    corr_least;
        input integer    corr_most;
        input integer    uncorr_least;
        input integer    uncorr_most;
        begin
            q_what = what;
            q_marks[0] = corr_mark;
            q_marks[1] = uncorr_mark;
            q_marks[2] = corr_least;
            q_marks[3] = corr_most;
            q_marks[4] = uncorr_least;
            q_marks[5] = uncorr_most;
            serve(R_PULSES);
        end
    endtask

    // after a fault answer, as a fenced engine would: drain, INIT, go on
    task go_on;
        input [15:0] comm;
        integer cm, um;
        begin
            init;
            settle;
            cm = corr_total;
            um = uncorr_total;
            insert(comm, 16'd6, 31'd77, 20'h0C0DE);
            insert(comm, 16'd1, 31'd77, 20'h0C0DF);
            insert(comm, 16'd6, 31'd78, 20'h0C0E0);
            settle;
            match(comm, ANY_SRC, 31'd77, 1'b0);
            match(comm, 16'd6, 31'd0, 1'b1);
            drain_all;
            settle;
            pulses_check("after INIT", cm, um, 0, 0, 0, 0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Groups
    // ------------------------------------------------------------------------
    integer i, g, d, cm, um, cm2, id_a, id_x, first_ready, t;
    reg [15:0] c;
    reg [30:0] tag_a;
    reg [19:0] want_handle;
    reg [8*56-1:0] name;

    // handle word of the third of five headers, flipped at its INSERT
    task handle_flip;
        input integer group;
        input         double;
        begin
            c = 16'h0400 + 2 * group + double;
            fresh;
            insert(c, 16'd5, 31'h10, 20'h0F001);
            insert(c, 16'd3, 31'h11, 20'h0F002);
            settle;
            cm = corr_total;
            um = uncorr_total;
            arm(SEL_HANDLE, double, group);
            insert(c, 16'd5, 31'h20, 20'hA5A58);
            id_x = last_id;
            arm_clear;
            insert(c, 16'd5, 31'h30, 20'h0F003);
            insert(c, 16'd3, 31'h40, 20'h0F004);
            settle;
            if (group <= 2 && double) begin
                match_fault(c, 16'd5, 31'h20);
                pulses_check("MATCH of the flipped entry", cm, um, 0, 0, 1, 1000);
                settle;
                want_handle = 20'hA5A58 ^ (group == 2 ? 20'h3 : group == 1 ? 20'h1 : 20'h0);
                if (id_x >= 0) begin
                    e_bad[id_x] = 1'b1;
                    r_handle[id_x] = want_handle;
                end
                drain_all;
                settle;
                pulses_check("drain", cm, um, 0, 0, 1, 1000);
                go_on(c);
            end else begin
                match(c, 16'd5, 31'h20, 1'b0);
                settle;
                drain_all;
                settle;
                if (group <= 2)
                    pulses_check("single flip", cm, um, 1, 1000, 0, 0);
                else
                    pulses_check("flip of a group without a field", cm, um, 0, 0, 0, 0);
            end
        end
    endtask

    // bank word of a new head, flipped once at its INSERT
    task bank_single;
        input integer group;
        begin
            c = 16'h0600 + group;
            tag_a = 31'h5A5A;

            // walked over by later matches of its bucket
            fresh;
            insert(c, 16'd2, tag_a, 20'h21001);
            settle;
            cm = corr_total;
            um = uncorr_total;
            arm(SEL_BANK, 1'b0, group);
            insert(c, 16'd5, tag_a, 20'h12340 + group);
            arm_clear;
            insert(c, 16'd2, tag_a, 20'h21002);
            insert(c, 16'd5, 31'h1000, 20'h21003);
            insert(c, 16'd5, 31'h2000, 20'h21004);
            settle;
            match(c, 16'd5, 31'h1000, 1'b0);
            pulses_check("MATCH behind the flipped word", cm, um, 1, 1, 0, 0);
            settle;
            cm2 = corr_total;
            match(c, 16'd5, 31'h2000, 1'b0);
            pulses_check("second MATCH over the repaired word", cm2, um, 0, 0, 0, 0);
            match(c, 16'd5, tag_a, 1'b0);
            match(c, ANY_SRC, tag_a, 1'b0);
            match(c, ANY_SRC, tag_a, 1'b0);
            settle;
            pulses_check("MATCH of the repaired entry", cm2, um, 0, 0, 0, 0);

            // Stamp order against neighbours in a lower bank. The oldest head
            // never matches, so no answer comes early from the head stamps
            // and the tree orders the stamps read from the words. The flipped
            // entry gets an even stamp, so a stamp read one higher would tie
            // with the newer neighbour.
            fresh;
            if (stamp_next % 2 == 0)
                insert(c ^ 16'h0200, 16'd0, tag_a, 20'h22000);
            insert(c ^ 16'h0200, 16'd0, tag_a, 20'h22005);
            insert(c, 16'd2, tag_a, 20'h22001);
            insert(c ^ 16'h0100, 16'd7, tag_a, 20'h22002);
            settle;
            cm = corr_total;
            um = uncorr_total;
            arm(SEL_BANK, 1'b0, group);
            insert(c, 16'd5, tag_a, 20'h12350 + group);
            arm_clear;
            insert(c, 16'd2, tag_a, 20'h22003);
            insert(c, 16'd5, 31'h1000, 20'h22004);
            settle;
            match(c, ANY_SRC, tag_a, 1'b0);
            match(c, ANY_SRC, tag_a, 1'b0);
            match(c, ANY_SRC, tag_a, 1'b0);
            drain_all;
            settle;
            pulses_check("any-source matches", cm, um, 1, 1000, 0, 0);

            // drained in order
            fresh;
            insert(c, 16'd2, tag_a, 20'h23001);
            insert(c ^ 16'h0100, 16'd7, tag_a, 20'h23002);
            settle;
            cm = corr_total;
            um = uncorr_total;
            arm(SEL_BANK, 1'b0, group);
            insert(c, 16'd5, tag_a, 20'h12360 + group);
            arm_clear;
            insert(c, 16'd2, tag_a, 20'h23003);
            insert(c, 16'd5, 31'h1000, 20'h23004);
            settle;
            drain_all;
            settle;
            pulses_check("drain", cm, um, 1, 1000, 0, 0);
        end
    endtask

    // bank word of a new head, flipped twice at its INSERT
    task bank_double;
        input integer group;
        begin
            c = 16'h0700 + group;
            tag_a = 31'h5A5A;
            fresh;
            insert(c, 16'd2, tag_a, 20'h31001);
            settle;
            cm = corr_total;
            um = uncorr_total;
            arm(SEL_BANK, 1'b1, group);
            insert(c, 16'd5, tag_a, 20'h13340 + group);
            id_a = last_id;
            arm_clear;
            insert(c, 16'd2, tag_a, 20'h31002);
            insert(c, 16'd5, 31'h1000, 20'h31003);
            settle;
            match_fault(c, 16'd5, 31'h1000);
            pulses_check("MATCH over the flipped word", cm, um, 0, 0, 1, 1000);
            settle;
            if (id_a >= 0) begin
                e_bad[id_a] = 1'b1;
                if (group == 3) r_tag[id_a] = r_tag[id_a] ^ 31'd3;
                if (group == 4) r_src[id_a] = r_src[id_a] ^ 16'd3;
                if (group == 5) r_comm[id_a] = r_comm[id_a] ^ 16'd3;
            end
            drain_all;
            settle;
            pulses_check("drain", cm, um, 0, 0, 1, 1000);
            go_on(c);
        end
    endtask

    // ---------------------------------------------------------------- random
    integer src_set [0:11];
    integer r, kind, n_random;
    reg [15:0] rc;
    reg [15:0] rs;
    reg [30:0] rt;

    task random_traffic;
        input integer n;
        begin
            src_set[0] = 16'h0000;  src_set[1] = 16'h0001;  src_set[2] = 16'h0005;
            src_set[3] = 16'h000C;  src_set[4] = 16'h0007;  src_set[5] = 16'h8006;
            src_set[6] = 16'h0123;  src_set[7] = 16'h0002;  src_set[8] = 16'h4003;
            src_set[9] = 16'h0030;  src_set[10] = 16'h7FFE; src_set[11] = 16'h0004;
            for (r = 0; r < n && !abort; r = r + 1) begin
                kind = urand(100);
                if (m_total > 120 && kind < 50)
                    kind = kind + 50;
                rc = 16'd1 + urand(2);
                rs = src_set[urand(12)];
                rt = (urand(8) == 0) ? 31'h7FFF_FFF0 : urand(4);
                if (kind < 48)
                    insert(rc, rs, rt, urand(1 << 20));
                else if (kind < 93) begin
                    if (urand(12) == 0)
                        rc = 16'd3;
                    case (urand(4))
                        0: match(rc, rs, rt, 1'b0);
                        1: match(rc, ANY_SRC, rt, 1'b0);
                        2: match(rc, rs, 31'd0, 1'b1);
                        default: match(rc, ANY_SRC, 31'd0, 1'b1);
                    endcase
                end else
                    drain_one;
                if (r % 64 == 63)
                    settle;
            end
            settle;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        if ($test$plusargs("verbose"))
            verbose = 1'b1;
        if (!$value$plusargs("random_cmds=%d", n_random))
            n_random = RANDOM_CMDS;
        model_empty;
        idle(8);

        // ---------------------------------------------------------------- reset
        group_begin("reset");
        $sformat(line, "in reset: cmd_ready %b rsp_valid %b, wanted 0 0", cmd_ready, rsp_valid);
        check(cmd_ready === 1'b0 && rsp_valid === 1'b0, line);
        rst = 1'b0;
        release_cycle = cycle;
        wait_ready;
        first_ready = cycle;
        $display("cmd_ready rises %0d cycles after reset", first_ready - release_cycle);
        counts_check;
        pulses_check("after reset", 0, 0, 0, 0, 0, 0);
        // an INSERT in the first cycle of cmd_ready, then its MATCH
        insert(16'h0101, 16'd4, 31'd1, 20'h11111);
        $sformat(line, "first INSERT taken %0d cycles after cmd_ready rose, wanted 0", take_cycle - first_ready);
        check(take_cycle == first_ready, line);
        match(16'h0101, 16'd4, 31'd1, 1'b0);
        settle;
        // reset in mid-traffic empties the store
        insert(16'h0102, 16'd4, 31'd2, 20'h11112);
        insert(16'h0102, 16'd3, 31'd2, 20'h11113);
        insert(16'h0102, 16'd9, 31'd2, 20'h11114);
        c_op = OP_INSERT; c_comm = 16'h0102; c_src = 16'd5; c_tag = 31'd3; c_handle = 20'h11115;
        wait_ready;
        cmd_valid = 1'b1;
        cmd_op = c_op; cmd_comm = c_comm; cmd_src = c_src; cmd_tag = c_tag; cmd_handle = c_handle;
        @(negedge clk);
        cmd_valid = 1'b0;
        rst = 1'b1;
        idle(4);
        rst = 1'b0;
        release_cycle = cycle;
        model_empty;
        wait_ready;
        settle;
        match(16'h0102, ANY_SRC, 31'd0, 1'b1);
        drain_one;
        settle;
        group_end;

        // ---------------------------------------------------------------- basic order
        group_begin("basic order");
        insert(16'h0103, 16'd4, 31'd4, 20'h11116);
        insert(16'h0103, 16'd0, 31'd4, 20'h11117);
        settle;
        init;
        settle;
        match(16'h0103, ANY_SRC, 31'd4, 1'b0);
        insert(16'h0011, 16'd7,  31'd100, 20'h00100);
        insert(16'h0011, 16'd6,  31'd100, 20'h00101);
        insert(16'h0011, 16'd3,  31'd200, 20'h00102);
        settle;
        insert(16'h0011, 16'd6,  31'd100, 20'h00103);
        insert(16'h0011, 16'd15, 31'd100, 20'h00104);
        insert(16'h0022, 16'd3,  31'd300, 20'h00105);
        insert(16'h0022, 16'd3,  31'd301, 20'h00106);
        settle;
        insert(16'h0011, 16'd0,  31'd200, 20'h00107);
        insert(16'h0033, 16'd5,  31'd400, 20'h00108);
        insert(16'h0033, 16'd1,  31'd401, 20'h00109);
        insert(16'h0044, 16'd6,  31'd100, 20'h0010A);
        insert(16'h0011, 16'd7,  31'd200, 20'h0010B);
        insert(16'h0022, 16'd3,  31'd302, 20'h0010C);
        insert(16'h0033, 16'd12, 31'd402, 20'h0010D);
        settle;
        // specific source, oldest of two in its bucket
        match(16'h0011, 16'd6, 31'd100, 1'b0);
        $sformat(line, "specific-source MATCH took entry %0d, wanted 1", last_found);
        check(last_found == 1, line);
        settle;
        // another source of the same bucket
        match(16'h0011, 16'd15, 31'd100, 1'b0);
        check(last_found == 4, "MATCH of source 15 did not take entry 4");
        settle;
        // any-source, oldest first by stamp across buckets
        match(16'h0011, ANY_SRC, 31'd200, 1'b0);
        check(last_found == 2, "any-source MATCH did not take entry 2");
        match(16'h0011, ANY_SRC, 31'd100, 1'b0);
        check(last_found == 0, "any-source MATCH did not take entry 0");
        settle;
        // any-tag, and both wildcards
        match(16'h0022, 16'd3, 31'd0, 1'b1);
        check(last_found == 5, "any-tag MATCH did not take entry 5");
        match(16'h0033, ANY_SRC, 31'd0, 1'b1);
        check(last_found == 8, "any-source any-tag MATCH did not take entry 8");
        settle;
        // misses
        match(16'h0011, 16'd6, 31'd999, 1'b0);
        match(16'h0055, ANY_SRC, 31'd0, 1'b1);
        match(16'h0011, 16'd6, 31'd200, 1'b0);
        match(16'h0044, 16'd7, 31'd100, 1'b0);
        check(last_found == -1, "a miss was expected");
        settle;
        insert(16'h0011, 16'd6, 31'd100, 20'h0010E);
        settle;
        // drain oldest first
        drain_all;
        settle;
        drain_one;
        match(16'h0011, ANY_SRC, 31'd0, 1'b1);
        settle;
        group_end;

        // ---------------------------------------------------------------- handle word
        for (d = 0; d < 2; d = d + 1)
            for (g = 0; g < 8; g = g + 1) begin
                $sformat(name, "handle word %0s flip, group %0d", d ? "double" : "single", g);
                group_begin(name);
                handle_flip(g, d);
                group_end;
            end

        group_begin("second arm before the write");
        fresh;
        cm = corr_total;
        um = uncorr_total;
        arm(SEL_HANDLE, 1'b1, 3'd2);
        arm(SEL_HANDLE, 1'b0, 3'd0);
        insert(16'h0480, 16'd3, 31'h21, 20'hA5A58);
        arm_clear;
        insert(16'h0480, 16'd3, 31'h22, 20'h0F005);
        settle;
        match(16'h0480, 16'd3, 31'h21, 1'b0);
        match(16'h0480, ANY_SRC, 31'h22, 1'b0);
        settle;
        pulses_check("single flip armed over a double one", cm, um, 1, 1000, 0, 0);
        group_end;

        // ---------------------------------------------------------------- bank word
        for (g = 0; g < 6; g = g + 1) begin
            $sformat(name, "bank word single flip, group %0d", g);
            group_begin(name);
            bank_single(g);
            group_end;
        end

        // Stamp, link and source groups only. A drain of a broken bucket
        // sweeps its 512 slots for every entry, which sets the run time.
        for (i = 0; i < 3; i = i + 1) begin
            g = (i == 0) ? 1 : (i == 1) ? 2 : 4;
            $sformat(name, "bank word double flip, group %0d", g);
            group_begin(name);
            bank_double(g);
            group_end;
        end

        // ---------------------------------------------------------------- timing
        group_begin("timing of a receive");
        fresh;
        insert(16'h0901, 16'd1, 31'd1, 20'h40010);
        for (i = 1; i <= 6; i = i + 1) begin
            insert(16'h0900, 16'd4, i, 20'h40000 + i);
            $sformat(line, "INSERT answered %0d cycles after it was taken, wanted 2", latency);
            check(latency == 2, line);
        end
        settle;
        for (i = 0; i < 4; i = i + 1) begin
            idle(QUIET);
            case (i)
                0: begin t = 3; match(16'h0900, 16'd4, 31'd3, 1'b0); end
                1: begin t = 5; match(16'h0900, 16'd4, 31'd6, 1'b0); end
                2: begin t = 1; match(16'h0900, 16'd4, 31'd1, 1'b0); end
                default: begin t = 3; match(16'h0900, 16'd4, 31'd5, 1'b0); end
            endcase
            $sformat(line, "MATCH at entry %0d answered %0d cycles after it was taken, wanted %0d", t, latency, 3 + t);
            check(latency == 3 + t, line);
            settle;
        end
        // any-source: the oldest head answers early, otherwise the tree adds three
        idle(QUIET);
        match(16'h0900, ANY_SRC, 31'd2, 1'b0);
        $sformat(line, "any-source MATCH behind an older head answered after %0d cycles, wanted 7", latency);
        check(latency == 7, line);
        settle;
        idle(QUIET);
        match(16'h0901, ANY_SRC, 31'd1, 1'b0);
        $sformat(line, "any-source MATCH at the oldest head answered after %0d cycles, wanted 4", latency);
        check(latency == 4, line);
        settle;
        drain_all;
        settle;
        group_end;

        // ---------------------------------------------------------------- random
        group_begin("random back-to-back traffic");
        fresh;
        cm = corr_total;
        um = uncorr_total;
        random_traffic(n_random);
        drain_all;
        settle;
        pulses_check("random traffic", cm, um, 0, 0, 0, 0);
        group_end;

        // ---------------------------------------------------------------- full bank
        // last, because emptying a full bank costs an INIT
        group_begin("full bank");
        fresh;
        t = n_ids;
        for (i = 0; i < SLOTS; i = i + 1)
            insert(16'h0A00, 16'd6, i, i);
        settle;
        insert(16'h0A00, 16'd6, 31'd999, 20'h0FFFF);
        insert(16'h0A00, 16'd15, 31'd999, 20'h0FFFE);
        settle;
        insert(16'h0A00, 16'd1, 31'd999, 20'h0FFFD);
        match(16'h0A00, 16'd6, 31'd300, 1'b0);
        settle;
        insert(16'h0A00, 16'd6, 31'd1000, 20'h0FFFC);
        settle;
        match(16'h0A00, ANY_SRC, 31'd0, 1'b1);
        check(last_found == t, "any-source any-tag MATCH did not take the oldest header");
        match(16'h0A00, 16'd6, 31'd1000, 1'b0);
        for (i = 0; i < 4; i = i + 1)
            drain_one;
        settle;
        group_end;

        $display("%0d checks, %0d commands, %0d ecc_corrected and %0d ecc_uncorrected pulses", checks, commands,
                 corr_total, uncorr_total);
        $display("INSERT answered %0d to %0d cycles after it was taken", insert_latency_min, insert_latency_max);
        $display("%0d passed, %0d failed", groups_passed, groups_failed);
        if (groups_failed == 0)
            $display("PASS tb_bucket_store");
        else begin
            $display("FAIL tb_bucket_store");
            $fatal(1, "tb_bucket_store failed");
        end
        $finish;
    end

    initial begin
        #(TIME_OUT * 10);
        $display("ERROR: time-out in group %0s", group_name);
        $display("%0d passed, %0d failed", groups_passed, groups_failed + 1);
        $display("FAIL tb_bucket_store");
        $fatal(1, "time-out");
    end

endmodule

`default_nettype wire
