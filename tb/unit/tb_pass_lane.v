// ============================================================================
// tb_pass_lane.v : pass lane against a one-bank model
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_pass_lane #(
    parameter SEED        = 1,
    parameter RANDOM_CMDS = 2500
);

    localparam KEYS    = 4;
    localparam RECORDS = 16;

    localparam OP_PASS   = 3'd0;
    localparam OP_TAKE   = 3'd1;
    localparam OP_REMOVE = 3'd2;
    localparam OP_INSERT = 3'd3;
    localparam OP_CLOSE  = 3'd4;
    localparam OP_READ   = 3'd5;
    localparam OP_CLEAR  = 3'd6;
    localparam OP_UNTAKE = 3'd7;

    localparam R_TAIL  = 2'd0;
    localparam R_BOUND = 2'd1;
    localparam R_LIMIT = 2'd2;
    localparam R_ERROR = 2'd3;

    // Allowances of this testbench, in cycles. A bound presented in cycle t
    // must have ended its key at a record that leaves by t + BOUND_SEEN. A
    // release must leave within RELEASE_WAIT of the end of the last pass that
    // blocks it, or of its REMOVE when none does.
    localparam BOUND_SEEN   = 8;
    localparam RELEASE_WAIT = 16;
    localparam CMD_WAIT     = 1000;
    localparam PASS_WAIT    = 4000;
    localparam QUIET        = 32;
    localparam WALK_LATENCY = 16;
    localparam NO_BOUND     = 100000;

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

    reg                 cmd_valid = 1'b0;
    reg  [2:0]          cmd_op = 3'd0;
    reg  [KEYS-1:0]     cmd_keys = 0;
    reg  [3:0]          cmd_record = 0;
    reg                 cmd_pass = 1'b0;
    reg  [8:0]          cmd_slot = 0;
    reg  [15:0]         cmd_comm = 0;
    reg  [15:0]         cmd_src = 0;
    reg  [30:0]         cmd_tag = 0;
    reg  [27:0]         cmd_stamp = 0;
    reg  [KEYS*16-1:0]  key_comm = 0;
    reg  [KEYS*16-1:0]  key_src = 0;
    reg  [KEYS*31-1:0]  key_tag = 0;
    reg  [KEYS-1:0]     key_any_src = 0;
    reg  [KEYS-1:0]     key_any_tag = 0;
    reg  [KEYS-1:0]     key_all = 0;
    reg  [KEYS-1:0]     bound_valid = 0;
    reg  [KEYS*28-1:0]  bound_stamp = 0;
    reg                 inject_arm = 1'b0;
    reg                 inject_double = 1'b0;
    reg  [2:0]          inject_select = 3'd0;

    wire                cmd_ready;
    wire                rec_valid;
    wire                rec_pass;
    wire [3:0]          rec_index;
    wire                rec_entry;
    wire [KEYS-1:0]     rec_match;
    wire [KEYS-1:0]     rec_free;
    wire [KEYS-1:0]     rec_end;
    wire [2*KEYS-1:0]   rec_reason;
    wire [8:0]          rec_slot;
    wire [27:0]         rec_stamp;
    wire [15:0]         rec_src;
    wire [30:0]         rec_tag;
    wire                pass_done;
    wire                release_valid;
    wire [8:0]          release_slot;
    wire [9:0]          count;
    wire                head_valid;
    wire [8:0]          head_slot;
    wire [27:0]         head_stamp;
    wire [8:0]          tail_slot;
    wire                idle;
    wire                ecc_corrected;
    wire                ecc_uncorrected;
    wire                read_valid;
    wire [107:0]        read_word;

    // Planted faults (+plant=N) show that the checks can fail: 1 stamps of
    // inserts, 2 TAKE sent as UNTAKE, 3 bounds withheld, 4 every fault
    // doubled, 5 tag of key 1, 6 READ of the next slot.
    wire [2:0]          lane_cmd_op = (plant == 2 && cmd_op == OP_TAKE) ? OP_UNTAKE : cmd_op;
    wire [27:0]         lane_cmd_stamp = (plant == 1) ? cmd_stamp + 28'd2 : cmd_stamp;
    wire [8:0]          lane_cmd_slot = (plant == 6 && cmd_op == OP_READ) ? cmd_slot + 9'd1 : cmd_slot;
    wire [KEYS-1:0]     lane_bound_valid = (plant == 3) ? {KEYS{1'b0}} : bound_valid;
    wire                lane_inject_double = (plant == 4) ? 1'b1 : inject_double;
    wire [KEYS*31-1:0]  lane_key_tag = (plant == 5) ? key_tag ^ {{(KEYS-2)*31{1'b0}}, 31'd1, 31'd0} : key_tag;

    pass_lane #(
        .KEYS    (KEYS),
        .RECORDS (RECORDS)
    ) dut (
        .clk             (clk),
        .rst             (rst),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (cmd_ready),
        .cmd_op          (lane_cmd_op),
        .cmd_keys        (cmd_keys),
        .cmd_record      (cmd_record),
        .cmd_pass        (cmd_pass),
        .cmd_slot        (lane_cmd_slot),
        .cmd_comm        (cmd_comm),
        .cmd_src         (cmd_src),
        .cmd_tag         (cmd_tag),
        .cmd_stamp       (lane_cmd_stamp),
        .key_comm        (key_comm),
        .key_src         (key_src),
        .key_tag         (lane_key_tag),
        .key_any_src     (key_any_src),
        .key_any_tag     (key_any_tag),
        .key_all         (key_all),
        .bound_valid     (lane_bound_valid),
        .bound_stamp     (bound_stamp),
        .rec_valid       (rec_valid),
        .rec_pass        (rec_pass),
        .rec_index       (rec_index),
        .rec_entry       (rec_entry),
        .rec_match       (rec_match),
        .rec_free        (rec_free),
        .rec_end         (rec_end),
        .rec_reason      (rec_reason),
        .rec_slot        (rec_slot),
        .rec_stamp       (rec_stamp),
        .rec_src         (rec_src),
        .rec_tag         (rec_tag),
        .pass_done       (pass_done),
        .release_valid   (release_valid),
        .release_slot    (release_slot),
        .count           (count),
        .head_valid      (head_valid),
        .head_slot       (head_slot),
        .head_stamp      (head_stamp),
        .tail_slot       (tail_slot),
        .idle            (idle),
        .ecc_corrected   (ecc_corrected),
        .ecc_uncorrected (ecc_uncorrected),
        .read_valid      (read_valid),
        .read_word       (read_word),
        .inject_arm      (inject_arm),
        .inject_double   (lane_inject_double),
        .inject_select   (inject_select)
    );

    // ------------------------------------------------------------------------
    // Check groups
    // ------------------------------------------------------------------------
    reg [8*32-1:0] group_name = "none";
    integer group_errors = 0;
    integer group_checks = 0;
    integer groups_passed = 0;
    integer groups_failed = 0;
    integer checks = 0;
    integer commands = 0;
    integer group_commands = 0;
    reg     abort = 1'b0;

    task fail;
        input [8*256-1:0] what;
        begin
            group_errors = group_errors + 1;
            if (group_errors <= 12)
                $display("ERROR cycle %0d [%0s]: %0s", cycle, group_name, what);
        end
    endtask

    task tick_check;
        begin
            group_checks = group_checks + 1;
            checks = checks + 1;
        end
    endtask

    task group_begin;
        input [8*32-1:0] name;
        begin
            group_name = name;
            group_errors = 0;
            group_checks = 0;
            group_commands = 0;
        end
    endtask

    task group_end;
        begin
            if (group_errors == 0 && group_checks > 0) begin
                $display("PASS %0s (%0d checks, %0d commands)", group_name, group_checks, group_commands);
                groups_passed = groups_passed + 1;
            end else begin
                $display("FAIL %0s (%0d errors in %0d checks, %0d commands)", group_name, group_errors,
                         group_checks, group_commands);
                groups_failed = groups_failed + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    reg [31:0] rng = 32'h2545_F491;
    integer    seed = SEED;
    integer    random_cmds = RANDOM_CMDS;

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
    // Stamp order and check bits
    // ------------------------------------------------------------------------
    function newer;
        input [27:0] a;
        input [27:0] b;
        reg   [27:0] d;
        begin
            d = b - a;
            newer = d[27];
        end
    endfunction

    integer dpos [0:99];

    task dpos_init;
        integer p, j;
        begin
            p = 2;
            for (j = 0; j < 100; j = j + 1) begin
                p = p + 1;
                while ((p & (p - 1)) == 0)
                    p = p + 1;
                dpos[j] = p;
            end
        end
    endtask

    function [7:0] check_bits;
        input [99:0] d;
        integer i, j;
        reg [7:0] c;
        begin
            c = 8'd0;
            for (i = 0; i < 7; i = i + 1)
                for (j = 0; j < 100; j = j + 1)
                    if (((dpos[j] >> i) & 1) != 0)
                        c[i] = c[i] ^ d[j];
            c[7] = (^d) ^ (^c[6:0]);
            check_bits = c;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Bank model
    // ------------------------------------------------------------------------
    reg  [15:0] w_comm  [0:511];
    reg  [15:0] w_src   [0:511];
    reg  [30:0] w_tag   [0:511];
    reg  [8:0]  w_next  [0:511];
    reg  [27:0] w_stamp [0:511];
    integer     flip_a  [0:511];
    integer     flip_b  [0:511];
    reg         live    [0:511];
    reg         taken   [0:511];
    integer     list    [0:511];
    integer     n_list = 0;
    reg  [27:0] stamp_next = 28'd0;
    integer     pend_a = -1;
    integer     pend_b = -1;
    integer     exp_corrected = 0;
    integer     exp_uncorrected = 0;
    integer     act_corrected = 0;
    integer     act_uncorrected = 0;
    integer     last_slot = 0;
    integer     removes_beside = 0;

    function [107:0] word_of;
        input integer slot;
        reg [99:0]  data;
        reg [107:0] w;
        begin
            data = {w_comm[slot], w_src[slot], w_tag[slot], w_next[slot], w_stamp[slot]};
            w = {data, check_bits(data)};
            if (flip_a[slot] >= 0)
                w[flip_a[slot]] = ~w[flip_a[slot]];
            if (flip_b[slot] >= 0)
                w[flip_b[slot]] = ~w[flip_b[slot]];
            word_of = w;
        end
    endfunction

    function integer flips;
        input integer slot;
        flips = (flip_a[slot] >= 0 ? 1 : 0) + (flip_b[slot] >= 0 ? 1 : 0);
    endfunction

    // every bank write takes an armed fault, a relink included
    task model_write;
        input integer slot;
        begin
            flip_a[slot] = pend_a;
            flip_b[slot] = pend_b;
            pend_a = -1;
            pend_b = -1;
        end
    endtask

    function integer position;
        input integer slot;
        integer i;
        begin
            position = -1;
            for (i = 0; i < n_list; i = i + 1)
                if (list[i] == slot)
                    position = i;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Held passes and their records
    // ------------------------------------------------------------------------
    // state of a record: 0 open, 1 TAKEN, 2 removed, 3 untaken
    reg         held     [0:1];
    integer     hr_n     [0:1];
    integer     hr_slot  [0:2*RECORDS-1];
    reg         hr_entry [0:2*RECORDS-1];
    reg  [3:0]  hr_match [0:2*RECORDS-1];
    integer     hr_state [0:2*RECORDS-1];
    integer     next_number = 0;

    // ------------------------------------------------------------------------
    // Reading pass
    // ------------------------------------------------------------------------
    reg         rd_active = 1'b0;
    integer     rd_number = 0;
    integer     rd_serial = 0;
    integer     pass_serial = 0;
    integer     pass_cycle = 0;
    reg         pass_finished = 1'b0;
    integer     done_at [0:63];
    reg         done_seen [0:63];

    reg  [3:0]  pk_active = 4'd0;
    reg  [15:0] pk_comm [0:3];
    reg  [15:0] pk_src  [0:3];
    reg  [30:0] pk_tag  [0:3];
    reg         pk_any_src [0:3];
    reg         pk_any_tag [0:3];
    reg         pk_all  [0:3];
    reg  [27:0] pk_bound [0:3];
    integer     pk_from  [0:3];
    integer     late_key = -1;
    integer     late_cycle = 0;

    integer     sn_n = 0;
    integer     sn_slot  [0:511];
    reg         sn_taken [0:511];
    integer     sn_err   [0:511];
    reg  [15:0] sn_comm  [0:511];
    reg  [15:0] sn_src   [0:511];
    reg  [30:0] sn_tag   [0:511];
    reg  [27:0] sn_stamp [0:511];
    reg         removed_during [0:511];

    // records captured from the lane
    localparam CAP = 64;
    integer     ac_n = 0;
    integer     ac_cycle [0:CAP-1];
    reg         ac_pass  [0:CAP-1];
    reg  [3:0]  ac_index [0:CAP-1];
    reg         ac_entry [0:CAP-1];
    reg  [3:0]  ac_m     [0:CAP-1];
    reg  [3:0]  ac_f     [0:CAP-1];
    reg  [3:0]  ac_e     [0:CAP-1];
    reg  [7:0]  ac_r     [0:CAP-1];
    reg  [8:0]  ac_slot  [0:CAP-1];
    reg  [27:0] ac_stamp [0:CAP-1];
    reg  [15:0] ac_src   [0:CAP-1];
    reg  [30:0] ac_tag   [0:CAP-1];
    reg         ac_done  [0:CAP-1];

    // records expected by the model
    integer     ex_n = 0;
    integer     ex_corr = 0;
    integer     ex_unc = 0;
    reg         ex_entry [0:CAP-1];
    reg         ex_error [0:CAP-1];
    integer     ex_pos   [0:CAP-1];
    reg  [3:0]  ex_m     [0:CAP-1];
    reg  [3:0]  ex_f     [0:CAP-1];
    reg  [3:0]  ex_e     [0:CAP-1];
    reg  [7:0]  ex_r     [0:CAP-1];
    reg  [8:0]  ex_slot  [0:CAP-1];
    reg  [27:0] ex_stamp [0:CAP-1];
    reg  [15:0] ex_src   [0:CAP-1];
    reg  [30:0] ex_tag   [0:CAP-1];

    // ------------------------------------------------------------------------
    // Releases and READs owed by the lane
    // ------------------------------------------------------------------------
    localparam PENDQ = 64;
    reg         pr_valid [0:PENDQ-1];
    integer     pr_slot  [0:PENDQ-1];
    integer     pr_block [0:PENDQ-1];
    integer     pr_cycle [0:PENDQ-1];
    reg         pend_release [0:511];

    localparam READQ = 64;
    integer     rq_wr = 0;
    integer     rq_rd = 0;
    integer     rq_slot [0:READQ-1];
    reg [107:0] rq_word [0:READQ-1];

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------
    integer m_i;
    reg [8*256-1:0] m_text;
    integer eligible;

    always @(posedge clk) begin
        if (!rst) begin
            // records
            if (rec_valid) begin
                if (!rd_active) begin
                    $sformat(m_text, "record (slot %0d) while no pass reads", rec_slot);
                    fail(m_text);
                end else begin
                    if (idle && !pass_done) begin
                        tick_check;
                        fail("idle asserted while a pass reads");
                    end
                    if (ac_n < CAP) begin
                        ac_cycle[ac_n] = cycle;
                        ac_pass[ac_n]  = rec_pass;
                        ac_index[ac_n] = rec_index;
                        ac_entry[ac_n] = rec_entry;
                        ac_m[ac_n]     = rec_match;
                        ac_f[ac_n]     = rec_free;
                        ac_e[ac_n]     = rec_end;
                        ac_r[ac_n]     = rec_reason;
                        ac_slot[ac_n]  = rec_slot;
                        ac_stamp[ac_n] = rec_stamp;
                        ac_src[ac_n]   = rec_src;
                        ac_tag[ac_n]   = rec_tag;
                        ac_done[ac_n]  = pass_done;
                        ac_n = ac_n + 1;
                    end
                    if (pass_done) begin
                        pass_finished = 1'b1;
                        rd_active = 1'b0;
                        done_at[rd_serial % 64] = cycle;
                        done_seen[rd_serial % 64] = 1'b1;
                    end
                end
            end

            // ECC pulses
            if (ecc_corrected)
                act_corrected = act_corrected + 1;
            if (ecc_uncorrected)
                act_uncorrected = act_uncorrected + 1;

            // releases
            if (release_valid) begin
                tick_check;
                eligible = -1;
                for (m_i = 0; m_i < PENDQ; m_i = m_i + 1)
                    if (pr_valid[m_i] && pr_slot[m_i] == release_slot)
                        eligible = m_i;
                if (eligible < 0) begin
                    $sformat(m_text, "release of slot %0d, which no REMOVE owes", release_slot);
                    fail(m_text);
                end else begin
                    if (pr_block[eligible] >= 0 && !done_seen[pr_block[eligible] % 64]) begin
                        $sformat(m_text, "slot %0d released while the pass that started before its REMOVE reads",
                                 release_slot);
                        fail(m_text);
                    end
                    pr_valid[eligible] = 1'b0;
                    pend_release[release_slot] = 1'b0;
                end
            end
            for (m_i = 0; m_i < PENDQ; m_i = m_i + 1)
                if (pr_valid[m_i]) begin
                    eligible = pr_cycle[m_i];
                    if (pr_block[m_i] >= 0)
                        eligible = done_seen[pr_block[m_i] % 64] ? done_at[pr_block[m_i] % 64] : cycle;
                    if (cycle > eligible + RELEASE_WAIT) begin
                        tick_check;
                        $sformat(m_text, "slot %0d not released %0d cycles after it could be", pr_slot[m_i],
                                 RELEASE_WAIT);
                        fail(m_text);
                        pr_valid[m_i] = 1'b0;
                        pend_release[pr_slot[m_i]] = 1'b0;
                    end
                end

            // READ words
            if (read_valid) begin
                tick_check;
                if (rq_rd == rq_wr)
                    fail("read_valid with no READ owed");
                else begin
                    if (read_word !== rq_word[rq_rd % READQ]) begin
                        $sformat(m_text, "READ of slot %0d: word %h, model %h", rq_slot[rq_rd % READQ],
                                 read_word, rq_word[rq_rd % READQ]);
                        fail(m_text);
                    end
                    rq_rd = rq_rd + 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Command driver
    // ------------------------------------------------------------------------
    reg        cmd_held = 1'b0;
    reg        keys_held = 1'b0;
    reg [2:0]  c_op;
    reg [3:0]  c_keys;
    integer    c_record;
    integer    c_pass;
    integer    c_slot;
    reg [15:0] c_comm;
    reg [15:0] c_src;
    reg [30:0] c_tag;
    reg [27:0] c_stamp;
    integer    accept_cycle = 0;
    integer    ready_waits = 0;

    task scramble_cmd;
        begin
            cmd_op     = urand(8);
            cmd_keys   = urand(16);
            cmd_record = urand(16);
            cmd_pass   = urand(2);
            cmd_slot   = urand(512);
            cmd_comm   = urand(65536);
            cmd_src    = urand(65536);
            cmd_tag    = {urand(2), rng[29:0]};
            cmd_stamp  = rng[27:0] ^ 28'h5A5_A5A5;
        end
    endtask

    task scramble_keys;
        integer k;
        begin
            for (k = 0; k < KEYS; k = k + 1) begin
                key_comm[k*16 +: 16] = urand(4);
                key_src[k*16 +: 16] = urand(8);
                key_tag[k*31 +: 31] = urand(8);
            end
            key_any_src = urand(16);
            key_any_tag = urand(16);
            key_all = urand(16);
        end
    endtask

    // keys and bounds of a PASS, presented with it
    task drive_keys;
        integer k;
        begin
            bound_valid = 4'd0;
            for (k = 0; k < KEYS; k = k + 1) begin
                bound_stamp[k*28 +: 28] = urand(1 << 20);
                if (pk_from[k] == 0 && k != late_key) begin
                    bound_valid[k] = 1'b1;
                    bound_stamp[k*28 +: 28] = pk_bound[k];
                end
                key_comm[k*16 +: 16] = pk_comm[k];
                key_src[k*16 +: 16] = pk_src[k];
                key_tag[k*31 +: 31] = pk_tag[k];
                key_any_src[k] = pk_any_src[k];
                key_any_tag[k] = pk_any_tag[k];
                key_all[k] = pk_all[k];
            end
        end
    endtask

    // Every wait goes through tick, which takes a command off the port in the
    // cycle after it was accepted.
    task tick;
        begin
            @(negedge clk);
            if (cmd_held) begin
                cmd_valid = 1'b0;
                scramble_cmd;
                cmd_held = 1'b0;
            end
            if (keys_held) begin
                scramble_keys;
                keys_held = 1'b0;
            end
        end
    endtask

    task send;
        integer waited;
        begin
            if (!abort) begin
                @(negedge clk);
                if (keys_held) begin
                    scramble_keys;
                    keys_held = 1'b0;
                end
                cmd_valid  = 1'b1;
                cmd_op     = c_op;
                cmd_keys   = c_keys;
                cmd_record = c_record;
                cmd_pass   = c_pass;
                cmd_slot   = c_slot;
                cmd_comm   = c_comm;
                cmd_src    = c_src;
                cmd_tag    = c_tag;
                cmd_stamp  = c_stamp;
                if (c_op == OP_PASS)
                    drive_keys;
                waited = 0;
                #1;
                while (!cmd_ready && waited < CMD_WAIT) begin
                    @(negedge clk);
                    #1;
                    waited = waited + 1;
                end
                ready_waits = ready_waits + waited;
                if (!cmd_ready) begin
                    tick_check;
                    fail("command not accepted (cmd_ready low)");
                    cmd_valid = 1'b0;
                    abort = 1'b1;
                end else begin
                    @(posedge clk);
                    accept_cycle = cycle;
                    cmd_held = 1'b1;
                    keys_held = (c_op == OP_PASS);
                    commands = commands + 1;
                    group_commands = group_commands + 1;
                    model_accept;
                end
            end
        end
    endtask

    task idle_bus;
        begin
            if (cmd_held || keys_held)
                tick;
        end
    endtask

    // ------------------------------------------------------------------------
    // Model side of each command, at its acceptance
    // ------------------------------------------------------------------------
    integer a_i, a_x, a_p;

    task model_accept;
        begin
            case (c_op)
                OP_PASS: begin
                    if (rd_active || held[next_number])
                        fail("testbench: PASS while a pass reads or two are held");
                    rd_active = 1'b1;
                    rd_number = next_number;
                    next_number = 1 - next_number;
                    rd_serial = pass_serial;
                    pass_serial = pass_serial + 1;
                    done_seen[rd_serial % 64] = 1'b0;
                    pass_cycle = accept_cycle;
                    held[rd_number] = 1'b1;
                    hr_n[rd_number] = 0;
                    pass_finished = 1'b0;
                    ac_n = 0;
                    sn_n = n_list;
                    for (a_i = 0; a_i < n_list; a_i = a_i + 1) begin
                        a_x = list[a_i];
                        sn_slot[a_i]  = a_x;
                        sn_taken[a_i] = taken[a_x];
                        sn_err[a_i]   = flips(a_x);
                        sn_comm[a_i]  = w_comm[a_x];
                        sn_src[a_i]   = w_src[a_x];
                        sn_tag[a_i]   = w_tag[a_x];
                        sn_stamp[a_i] = w_stamp[a_x];
                    end
                    for (a_i = 0; a_i < 512; a_i = a_i + 1)
                        removed_during[a_i] = 1'b0;
                end
                OP_TAKE, OP_UNTAKE: begin
                    a_x = c_pass * RECORDS + c_record;
                    if (!held[c_pass] || c_record >= hr_n[c_pass] || !hr_entry[a_x])
                        fail("testbench: TAKE or UNTAKE of no entry");
                    if (c_op == OP_TAKE) begin
                        hr_state[a_x] = 1;
                        taken[hr_slot[a_x]] = 1'b1;
                    end else begin
                        hr_state[a_x] = 3;
                        taken[hr_slot[a_x]] = 1'b0;
                    end
                end
                OP_REMOVE: begin
                    a_x = c_pass * RECORDS + c_record;
                    a_p = position(hr_slot[a_x]);
                    if (hr_state[a_x] != 1 || a_p < 0)
                        fail("testbench: REMOVE of an entry not TAKEN");
                    else begin
                        hr_state[a_x] = 2;
                        taken[hr_slot[a_x]] = 1'b0;
                        live[hr_slot[a_x]] = 1'b0;
                        if (rd_active) begin
                            removed_during[hr_slot[a_x]] = 1'b1;
                            removes_beside = removes_beside + 1;
                        end
                        if (a_p > 0) begin
                            w_next[list[a_p-1]] = (a_p == n_list - 1) ? list[a_p-1] : list[a_p+1];
                            model_write(list[a_p-1]);
                        end
                        for (a_i = a_p; a_i < n_list - 1; a_i = a_i + 1)
                            list[a_i] = list[a_i+1];
                        n_list = n_list - 1;
                        for (a_i = 0; a_i < PENDQ && pr_valid[a_i]; a_i = a_i + 1) begin
                        end
                        if (a_i == PENDQ)
                            fail("testbench: release queue full");
                        else begin
                            pr_valid[a_i] = 1'b1;
                            pr_slot[a_i]  = hr_slot[a_x];
                            pr_block[a_i] = rd_active ? rd_serial : -1;
                            pr_cycle[a_i] = accept_cycle;
                            pend_release[hr_slot[a_x]] = 1'b1;
                        end
                    end
                end
                OP_INSERT: begin
                    if (rd_active)
                        fail("testbench: INSERT while a pass reads");
                    if (n_list > 0 && pend_a >= 0)
                        fail("testbench: armed fault before a two-write INSERT");
                    w_comm[c_slot]  = c_comm;
                    w_src[c_slot]   = c_src;
                    w_tag[c_slot]   = c_tag;
                    w_stamp[c_slot] = c_stamp;
                    w_next[c_slot]  = c_slot;
                    model_write(c_slot);
                    if (n_list > 0) begin
                        w_next[list[n_list-1]] = c_slot;
                        model_write(list[n_list-1]);
                    end
                    list[n_list] = c_slot;
                    n_list = n_list + 1;
                    live[c_slot] = 1'b1;
                    taken[c_slot] = 1'b0;
                end
                OP_CLOSE: begin
                    for (a_i = 0; a_i < hr_n[c_pass]; a_i = a_i + 1)
                        if (hr_state[c_pass*RECORDS + a_i] == 1)
                            fail("testbench: CLOSE of a pass with a TAKEN entry");
                    held[c_pass] = 1'b0;
                    hr_n[c_pass] = 0;
                end
                OP_READ: begin
                    rq_slot[rq_wr % READQ] = c_slot;
                    rq_word[rq_wr % READQ] = word_of(c_slot);
                    rq_wr = rq_wr + 1;
                end
                OP_CLEAR: begin
                    for (a_i = 0; a_i < n_list; a_i = a_i + 1) begin
                        live[list[a_i]] = 1'b0;
                        taken[list[a_i]] = 1'b0;
                    end
                    n_list = 0;
                end
                default: ;
            endcase
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected records of the pass read from the snapshot
    // ------------------------------------------------------------------------
    // The walk ends at position cut (the tail, or an entry that became the
    // tail through a removal beside the pass). A late bound of late_key
    // applies from position late_from. A TAKEN entry is neither compared nor
    // checked against a bound, and a TAKEN tail ends every open key TAIL on
    // a record of its own. A match is FREE when no earlier key reports the
    // same entry. Only words that the walk reaches raise ECC pulses.
    function satisfies;
        input integer k;
        input integer i;
        satisfies = pk_all[k] ||
                    (sn_comm[i] == pk_comm[k] && (pk_any_src[k] || sn_src[i] == pk_src[k]) &&
                     (pk_any_tag[k] || sn_tag[i] == pk_tag[k]));
    endfunction

    integer    ew_count [0:3];

    task add_record;
        input integer i;
        input         entry;
        input         error;
        input [3:0]   m;
        input [3:0]   f;
        input [3:0]   e;
        input [7:0]   r;
        begin
            if (ex_n < CAP) begin
                ex_entry[ex_n] = entry;
                ex_error[ex_n] = error;
                ex_pos[ex_n]   = i;
                ex_m[ex_n]     = m;
                ex_f[ex_n]     = f;
                ex_e[ex_n]     = e;
                ex_r[ex_n]     = r;
                ex_slot[ex_n]  = entry ? sn_slot[i] : 0;
                ex_stamp[ex_n] = entry ? sn_stamp[i] : 0;
                ex_src[ex_n]   = entry ? sn_src[i] : 0;
                ex_tag[ex_n]   = entry ? sn_tag[i] : 0;
            end
            ex_n = ex_n + 1;
        end
    endtask

    task expect_walk;
        input integer cut;
        input integer late_from;
        integer i, k, from;
        reg [3:0] ended, m, f, e;
        reg [7:0] r;
        reg stop;
        begin
            ex_n = 0;
            ex_corr = 0;
            ex_unc = 0;
            ended = ~pk_active;
            for (k = 0; k < 4; k = k + 1)
                ew_count[k] = 0;
            if (sn_n == 0) begin
                add_record(0, 1'b0, 1'b0, 4'd0, 4'd0, pk_active, 8'd0);
            end else begin
                stop = 1'b0;
                for (i = 0; i <= cut && !stop; i = i + 1) begin
                    if (ended == 4'hF)
                        stop = 1'b1;
                    else if (sn_err[i] >= 2) begin
                        ex_unc = ex_unc + 1;
                        add_record(i, 1'b1, 1'b1, 4'd0, 4'd0, ~ended, {4{R_ERROR}});
                        stop = 1'b1;
                    end else begin
                        if (sn_err[i] == 1)
                            ex_corr = ex_corr + 1;
                        m = 4'd0;
                        e = 4'd0;
                        r = 8'd0;
                        if (!sn_taken[i])
                            for (k = 0; k < 4; k = k + 1)
                                if (!ended[k]) begin
                                    from = (k == late_key) ? late_from : pk_from[k];
                                    if (ew_count[k] == 0 && i >= from && newer(sn_stamp[i], pk_bound[k])) begin
                                        e[k] = 1'b1;
                                        r[2*k +: 2] = R_BOUND;
                                    end else if (satisfies(k, i))
                                        m[k] = 1'b1;
                                end
                        f = 4'd0;
                        for (k = 0; k < 4; k = k + 1)
                            if (m[k]) begin
                                f[k] = ((m & ((4'd1 << k) - 4'd1)) == 4'd0);
                                ew_count[k] = ew_count[k] + 1;
                                if (f[k] || ew_count[k] == k + 1) begin
                                    e[k] = 1'b1;
                                    r[2*k +: 2] = R_LIMIT;
                                end
                            end
                        if (i == cut)
                            for (k = 0; k < 4; k = k + 1)
                                if (!ended[k] && !e[k]) begin
                                    e[k] = 1'b1;
                                    r[2*k +: 2] = R_TAIL;
                                end
                        if (m != 4'd0 || e != 4'd0)
                            add_record(i, 1'b1, 1'b0, m, f, e, r);
                        ended = ended | e;
                        if (i == cut)
                            stop = 1'b1;
                    end
                end
            end
        end
    endtask

    // number of differences between the captured and the expected records
    integer cmp_bad;

    task compare_records;
        input loud;
        integer i, k;
        reg [7:0] mask;
        reg [8*256-1:0] line;
        begin
            cmp_bad = 0;
            for (i = 0; i < ex_n || i < ac_n; i = i + 1) begin
                if (i >= ac_n || i >= CAP) begin
                    cmp_bad = cmp_bad + 1;
                    if (loud && i < CAP) begin
                        $sformat(line, "record %0d missing: expected slot %0d m %b e %b r %b%0s", i, ex_slot[i],
                                 ex_m[i], ex_e[i], ex_r[i], ex_entry[i] ? "" : " (empty bucket)");
                        fail(line);
                    end
                end else if (i >= ex_n) begin
                    cmp_bad = cmp_bad + 1;
                    if (loud) begin
                        $sformat(line, "record %0d not expected: slot %0d m %b e %b r %b", i, ac_slot[i], ac_m[i],
                                 ac_e[i], ac_r[i]);
                        fail(line);
                    end
                end else begin
                    mask = 8'd0;
                    for (k = 0; k < 4; k = k + 1)
                        if (ex_e[i][k])
                            mask[2*k +: 2] = 2'b11;
                    if (ac_pass[i] !== rd_number[0] || ac_index[i] !== i[3:0] || ac_entry[i] !== ex_entry[i] ||
                        (ex_entry[i] && ac_slot[i] !== ex_slot[i]) ||
                        (ex_entry[i] && !ex_error[i] && (ac_stamp[i] !== ex_stamp[i] || ac_src[i] !== ex_src[i] ||
                                                         ac_tag[i] !== ex_tag[i])) ||
                        ac_m[i] !== ex_m[i] || ac_f[i] !== ex_f[i] || ac_e[i] !== ex_e[i] ||
                        (ac_r[i] & mask) !== (ex_r[i] & mask) || ac_done[i] !== (i == ex_n - 1)) begin
                        cmp_bad = cmp_bad + 1;
                        if (loud) begin
                            $sformat(line, "record %0d: pass %0d index %0d entry %0d slot %0d stamp %h m %b f %b e %b r %b done %0d; model pass %0d entry %0d slot %0d stamp %h m %b f %b e %b r %b done %0d",
                                     i, ac_pass[i], ac_index[i], ac_entry[i], ac_slot[i], ac_stamp[i], ac_m[i], ac_f[i],
                                     ac_e[i], ac_r[i], ac_done[i], rd_number, ex_entry[i], ex_slot[i], ex_stamp[i],
                                     ex_m[i], ex_f[i], ex_e[i], ex_r[i] & mask, (i == ex_n - 1));
                            fail(line);
                        end
                    end
                end
            end
        end
    endtask

    // list position of the first record that left BOUND_SEEN cycles or more
    // after a late bound was presented
    function integer bound_limit;
        input integer dummy;
        integer i, j, lim;
        begin
            lim = sn_n;
            for (i = ac_n - 1; i >= 0; i = i - 1)
                if (i < CAP && ac_cycle[i] >= late_cycle + BOUND_SEEN) begin
                    if (!ac_entry[i])
                        lim = 0;
                    else
                        for (j = 0; j < sn_n; j = j + 1)
                            if (sn_slot[j] == ac_slot[i])
                                lim = j;
                end
            bound_limit = lim;
        end
    endfunction

    integer pass_alternatives = 0;

    task check_pass;
        integer cut, lowest, from, limit, k;
        reg found, late;
        reg [8*256-1:0] line;
        begin
            tick_check;
            found = 1'b0;
            late = 1'b0;
            limit = (late_key >= 0) ? bound_limit(0) : 0;

            // lowest cut: every entry behind it was TAKEN and removed during the pass
            lowest = (sn_n > 0) ? sn_n - 1 : 0;
            while (lowest > 0 && sn_taken[lowest] && removed_during[sn_slot[lowest]])
                lowest = lowest - 1;

            for (cut = (sn_n > 0 ? sn_n - 1 : 0); cut >= lowest && !found; cut = cut - 1)
                for (from = 0; from <= (late_key >= 0 ? sn_n : 0) && !found; from = from + 1) begin
                    expect_walk(cut, from);
                    compare_records(1'b0);
                    if (cmp_bad == 0) begin
                        found = 1'b1;
                        if (late_key >= 0 && from > limit)
                            late = 1'b1;
                        if (cut != sn_n - 1)
                            pass_alternatives = pass_alternatives + 1;
                    end
                end
            if (!found) begin
                expect_walk(sn_n > 0 ? sn_n - 1 : 0, limit);
                $sformat(line, "pass %0d (%0d entries in the bucket, keys %b): records differ from the model",
                         rd_serial, sn_n, pk_active);
                fail(line);
                compare_records(1'b1);
            end else if (late) begin
                $sformat(line, "late bound of key %0d applied more than %0d cycles after it was presented",
                         late_key, BOUND_SEEN);
                fail(line);
            end
            exp_corrected = exp_corrected + ex_corr;
            exp_uncorrected = exp_uncorrected + ex_unc;

            // the held pass keeps the records as the model expects them
            hr_n[rd_number] = (ex_n > RECORDS) ? RECORDS : ex_n;
            for (k = 0; k < hr_n[rd_number]; k = k + 1) begin
                hr_slot[rd_number*RECORDS + k]  = ex_slot[k];
                hr_entry[rd_number*RECORDS + k] = ex_entry[k] && !ex_error[k];
                hr_match[rd_number*RECORDS + k] = ex_m[k];
                hr_state[rd_number*RECORDS + k] = 0;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Command helpers
    // ------------------------------------------------------------------------
    integer d [0:511];
    integer walk_cycles = 0;

    function integer free_slot;
        input integer dummy;
        integer s, tries;
        begin
            s = urand(512);
            tries = 0;
            while ((live[s] || pend_release[s]) && tries < 600) begin
                s = (s + 1) % 512;
                tries = tries + 1;
            end
            free_slot = (tries >= 600) ? -1 : s;
        end
    endfunction

    task ins;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        begin
            last_slot = free_slot(0);
            if (last_slot < 0)
                fail("testbench: no free slot");
            else begin
                c_op = OP_INSERT;
                c_slot = last_slot;
                c_comm = comm;
                c_src = src;
                c_tag = tag;
                c_stamp = stamp_next;
                stamp_next = stamp_next + 28'd2;
                send;
            end
        end
    endtask

    // n entries d[0..n-1] of communicator 1, source 3, tag 100 + i
    task fill;
        input integer n;
        integer i;
        begin
            for (i = 0; i < n; i = i + 1) begin
                ins(16'd1, 16'd3, 100 + i);
                d[i] = last_slot;
            end
        end
    endtask

    task keys_none;
        integer k;
        begin
            for (k = 0; k < 4; k = k + 1) begin
                pk_comm[k] = 16'd0;
                pk_src[k] = 16'd0;
                pk_tag[k] = 31'd0;
                pk_any_src[k] = 1'b0;
                pk_any_tag[k] = 1'b0;
                pk_all[k] = 1'b0;
                pk_bound[k] = 28'd0;
                pk_from[k] = NO_BOUND;
            end
            late_key = -1;
        end
    endtask

    task key;
        input integer k;
        input [15:0]  comm;
        input [15:0]  src;
        input [30:0]  tag;
        input         any_src;
        input         any_tag;
        begin
            pk_comm[k] = comm;
            pk_src[k] = src;
            pk_tag[k] = tag;
            pk_any_src[k] = any_src;
            pk_any_tag[k] = any_tag;
            pk_all[k] = 1'b0;
        end
    endtask

    // key k matches entry d[i] of a fill exactly
    task key_on;
        input integer k;
        input integer i;
        begin
            key(k, 16'd1, 16'd3, 100 + i, 1'b0, 1'b0);
        end
    endtask

    task bound_on;
        input integer k;
        input [27:0]  stamp;
        begin
            pk_bound[k] = stamp;
            pk_from[k] = 0;
        end
    endtask

    task start_pass;
        input [3:0] active;
        begin
            pk_active = active;
            c_op = OP_PASS;
            c_keys = active;
            send;
        end
    endtask

    // waits for the pass to end, with a late bound after late_delay cycles
    integer late_delay = -1;

    task finish_pass;
        integer waited;
        begin
            waited = 0;
            while (!pass_finished && waited < PASS_WAIT && !abort) begin
                tick;
                waited = waited + 1;
                if (late_key >= 0 && waited == late_delay) begin
                    bound_valid[late_key] = 1'b1;
                    bound_stamp[late_key*28 +: 28] = pk_bound[late_key];
                    late_cycle = cycle;
                end
            end
            if (!pass_finished) begin
                tick_check;
                fail("pass_done missing");
                rd_active = 1'b0;
                abort = 1'b1;
            end else begin
                if (late_key >= 0 && waited < late_delay)
                    late_cycle = cycle + 1000000;
                walk_cycles = done_at[rd_serial % 64] - pass_cycle;
                check_pass;
            end
            pass_finished = 1'b0;
            idle_bus;
            bound_valid = 4'd0;
            late_key = -1;
            late_delay = -1;
        end
    endtask

    task run_pass;
        input [3:0] active;
        begin
            start_pass(active);
            finish_pass;
        end
    endtask

    function integer record_of;
        input integer p;
        input integer slot;
        integer i;
        begin
            record_of = -1;
            for (i = hr_n[p] - 1; i >= 0; i = i - 1)
                if (hr_entry[p*RECORDS + i] && hr_slot[p*RECORDS + i] == slot)
                    record_of = i;
        end
    endfunction

    task record_cmd;
        input [2:0]   op;
        input integer p;
        input integer slot;
        integer r;
        begin
            r = record_of(p, slot);
            if (r < 0)
                fail("testbench: no record of that slot in the pass");
            else begin
                c_op = op;
                c_pass = p;
                c_record = r;
                send;
            end
        end
    endtask

    task take;
        input integer p;
        input integer slot;
        begin
            record_cmd(OP_TAKE, p, slot);
        end
    endtask

    task untake;
        input integer p;
        input integer slot;
        begin
            record_cmd(OP_UNTAKE, p, slot);
        end
    endtask

    task remove;
        input integer p;
        input integer slot;
        begin
            record_cmd(OP_REMOVE, p, slot);
        end
    endtask

    task close;
        input integer p;
        begin
            c_op = OP_CLOSE;
            c_pass = p;
            send;
        end
    endtask

    task clear;
        begin
            c_op = OP_CLEAR;
            send;
        end
    endtask

    task read_slot;
        input integer slot;
        begin
            c_op = OP_READ;
            c_slot = slot;
            send;
        end
    endtask

    // number of the pass started last
    function integer newest;
        input integer dummy;
        newest = 1 - next_number;
    endfunction

    task arm;
        input         double;
        input integer select;
        integer base;
        begin
            idle_bus;
            @(negedge clk);
            inject_arm = 1'b1;
            inject_double = double;
            inject_select = select;
            @(negedge clk);
            inject_arm = 1'b0;
            inject_double = urand(2);
            inject_select = urand(8);
            case (select)
                0: base = 0;
                1: base = 8;
                2: base = 35;
                3: base = 36;
                4: base = 44;
                5: base = 45;
                6: base = 76;
                default: base = 92;
            endcase
            pend_a = base;
            pend_b = double ? base + 1 : -1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Status checks
    // ------------------------------------------------------------------------
    reg [8*256-1:0] s_line;

    task check_status;
        begin
            tick_check;
            if (count !== n_list || head_valid !== (n_list > 0) ||
                (n_list > 0 && (head_slot !== list[0] || head_stamp !== w_stamp[list[0]] ||
                                tail_slot !== list[n_list-1]))) begin
                $sformat(s_line, "status: count %0d head %0d/%0d stamp %h tail %0d; model count %0d head %0d stamp %h tail %0d",
                         count, head_valid, head_slot, head_stamp, tail_slot, n_list,
                         n_list > 0 ? list[0] : -1, n_list > 0 ? w_stamp[list[0]] : 28'd0,
                         n_list > 0 ? list[n_list-1] : -1);
                fail(s_line);
            end
        end
    endtask

    task check_ecc;
        begin
            tick_check;
            if (act_corrected != exp_corrected || act_uncorrected != exp_uncorrected) begin
                $sformat(s_line, "ECC pulses: %0d corrected, %0d uncorrected; model %0d and %0d",
                         act_corrected, act_uncorrected, exp_corrected, exp_uncorrected);
                fail(s_line);
                act_corrected = exp_corrected;
                act_uncorrected = exp_uncorrected;
            end
        end
    endtask

    task quiet;
        integer i;
        begin
            idle_bus;
            repeat (QUIET) tick;
            check_status;
            check_ecc;
            tick_check;
            if (!held[0] && !held[1] && !rd_active && !idle)
                fail("idle not asserted with no pass held or reading");
            if (rq_rd != rq_wr) begin
                tick_check;
                fail("READ not answered");
                rq_rd = rq_wr;
            end
            for (i = 0; i < PENDQ; i = i + 1)
                if (pr_valid[i]) begin
                    $sformat(s_line, "slot %0d not released", pr_slot[i]);
                    fail(s_line);
                    pr_valid[i] = 1'b0;
                    pend_release[pr_slot[i]] = 1'b0;
                end
        end
    endtask

    // READ of every entry without an injected fault
    task read_all;
        integer i;
        begin
            for (i = 0; i < n_list; i = i + 1)
                if (flips(list[i]) == 0)
                    read_slot(list[i]);
            quiet;
        end
    endtask

    // PASS with one key that matches nothing, so the walk reads the whole list
    task walk_all;
        begin
            keys_none;
            key(0, 16'd77, 16'd0, 31'd0, 1'b1, 1'b1);
            run_pass(4'b0001);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------
    task fresh;
        integer i, waited;
        begin
            abort = 1'b0;
            idle_bus;
            @(negedge clk);
            rst = 1'b1;
            cmd_valid = 1'b0;
            bound_valid = 4'd0;
            inject_arm = 1'b0;
            repeat (4) @(negedge clk);
            rst = 1'b0;
            for (i = 0; i < 512; i = i + 1) begin
                live[i] = 1'b0;
                taken[i] = 1'b0;
                flip_a[i] = -1;
                flip_b[i] = -1;
                pend_release[i] = 1'b0;
                w_next[i] = i;
            end
            for (i = 0; i < PENDQ; i = i + 1)
                pr_valid[i] = 1'b0;
            n_list = 0;
            held[0] = 1'b0;
            held[1] = 1'b0;
            hr_n[0] = 0;
            hr_n[1] = 0;
            next_number = 0;
            rd_active = 1'b0;
            pass_finished = 1'b0;
            pend_a = -1;
            pend_b = -1;
            rq_rd = rq_wr;
            act_corrected = 0;
            act_uncorrected = 0;
            exp_corrected = 0;
            exp_uncorrected = 0;
            keys_none;
            waited = 0;
            while (!cmd_ready && waited < 2000) begin
                @(negedge clk);
                waited = waited + 1;
            end
            @(negedge clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Randomized traffic
    // ------------------------------------------------------------------------
    // The testbench acts as the central part: passes of random keys, TAKE of
    // the oldest match of each key, REMOVE of the older pass's entries beside
    // the next pass, UNTAKE now and then, CLOSE in pass order. The monitor
    // and the driver can act in either order within one edge, so one seed
    // gives different traffic in Icarus and in Verilator.
    integer rs_pass;
    integer rs_taken [0:3];

    task random_keys;
        integer k;
        reg [3:0] active;
        begin
            keys_none;
            active = 4'd0;
            while (active == 4'd0)
                active = urand(16);
            for (k = 0; k < 4; k = k + 1) begin
                key(k, 1 + urand(2), urand(4), urand(4), urand(10) < 3, urand(10) < 3);
                if (urand(5) == 0 && n_list > 0)
                    key(k, w_comm[list[n_list-1]], w_src[list[n_list-1]], w_tag[list[n_list-1]], 1'b0, 1'b0);
                pk_all[k] = (urand(40) == 0);
                if (urand(6) == 0 && n_list > 0) begin
                    pk_bound[k] = w_stamp[list[urand(n_list)]] + (urand(2) ? 28'd1 : -28'd1);
                    pk_from[k] = 0;
                end
            end
            if (urand(6) == 0) begin
                late_key = urand(4);
                pk_from[late_key] = NO_BOUND;
                pk_bound[late_key] = (n_list > 0) ? w_stamp[list[urand(n_list)]] + 28'd1 : 28'd0;
                late_delay = 1 + urand(30);
            end
            pk_active = active;
        end
    endtask

    // the central part's choice for every key of pass p
    task random_takes;
        input integer p;
        integer k, i, x;
        reg done;
        begin
            for (k = 0; k < 4; k = k + 1)
                if (urand(10) < 8) begin
                    done = 1'b0;
                    for (i = 0; i < hr_n[p] && !done; i = i + 1) begin
                        x = p * RECORDS + i;
                        if (hr_entry[x] && hr_match[x][k] && hr_state[x] == 0) begin
                            done = 1'b1;
                            c_op = OP_TAKE;
                            c_pass = p;
                            c_record = i;
                            send;
                        end
                    end
                end
        end
    endtask

    // REMOVE (or now and then UNTAKE) of one TAKEN entry of pass p, in random order
    task random_turn;
        input integer p;
        input         untake_too;
        integer i, n, pick, x;
        begin
            n = 0;
            for (i = 0; i < hr_n[p]; i = i + 1)
                if (hr_state[p*RECORDS + i] == 1)
                    n = n + 1;
            if (n > 0) begin
                pick = urand(n);
                for (i = 0; i < hr_n[p]; i = i + 1)
                    if (hr_state[p*RECORDS + i] == 1) begin
                        if (pick == 0)
                            x = i;
                        pick = pick - 1;
                    end
                c_op = (untake_too && urand(10) == 0) ? OP_UNTAKE : OP_REMOVE;
                c_pass = p;
                c_record = x;
                send;
            end
        end
    endtask

    function integer taken_left;
        input integer p;
        integer i, n;
        begin
            n = 0;
            for (i = 0; i < hr_n[p]; i = i + 1)
                if (hr_state[p*RECORDS + i] == 1)
                    n = n + 1;
            taken_left = held[p] ? n : 0;
        end
    endfunction

    task random_traffic;
        input integer total;
        integer start, n, i, older, waited, gap, iteration;
        begin
            start = group_commands;
            iteration = 0;
            while (group_commands - start < total && !abort) begin
                iteration = iteration + 1;

                // inserts and READs while no pass reads
                n = urand(4);
                if (n_list < 16)
                    n = n + 3;
                if (n_list > 160)
                    n = 0;
                for (i = 0; i < n; i = i + 1)
                    ins(1 + urand(2), urand(4), urand(4));
                if (urand(8) == 0)
                    for (i = 0; i < 3 && n_list > 0; i = i + 1) begin
                        n = list[urand(n_list)];
                        if (flips(n) == 0)
                            read_slot(n);
                    end

                // a pass, with the older pass's turns beside it
                older = newest(0);
                if (held[next_number]) begin
                    while (taken_left(next_number) > 0 && !abort)
                        random_turn(next_number, 1'b1);
                    close(next_number);
                    older = newest(0);
                end
                random_keys;
                start_pass(pk_active);
                waited = 0;
                gap = urand(6);
                while (!pass_finished && !abort && held[older] && taken_left(older) > 0 && waited < 200) begin
                    if (gap == 0) begin
                        random_turn(older, 1'b0);
                        gap = urand(6);
                    end else begin
                        tick;
                        gap = gap - 1;
                    end
                    waited = waited + 1;
                end
                finish_pass;
                rs_pass = newest(0);
                random_takes(rs_pass);

                // the older pass ends, then some turns of the new one
                if (held[older] && older != rs_pass) begin
                    while (taken_left(older) > 0 && !abort)
                        random_turn(older, 1'b1);
                    close(older);
                end
                n = urand(3);
                for (i = 0; i < n; i = i + 1)
                    random_turn(rs_pass, 1'b1);
                if (taken_left(rs_pass) == 0 && urand(3) == 0)
                    close(rs_pass);

                if (iteration % 16 == 0)
                    quiet;
            end
            if (held[next_number]) begin
                while (taken_left(next_number) > 0 && !abort)
                    random_turn(next_number, 1'b1);
                close(next_number);
            end
            if (held[newest(0)]) begin
                while (taken_left(newest(0)) > 0 && !abort)
                    random_turn(newest(0), 1'b1);
                close(newest(0));
            end
            quiet;
            read_all;
            walk_all;
            close(newest(0));
            quiet;
        end
    endtask

    // ------------------------------------------------------------------------
    // Groups
    // ------------------------------------------------------------------------
    integer i, n_before, n_passes, old_tail;

    initial begin
        if ($value$plusargs("plant=%d", plant))
            $display("planted fault %0d", plant);
        if ($value$plusargs("seed=%d", seed) | $value$plusargs("cmds=%d", random_cmds))
            $display("seed %0d, %0d random commands", seed, random_cmds);
        rng = rng ^ seed * 32'h9E37_79B9;
        if (rng == 0)
            rng = 32'h1;
        dpos_init;
        for (i = 0; i < 64; i = i + 1) begin
            done_seen[i] = 1'b0;
            done_at[i] = 0;
        end
        scramble_cmd;
        scramble_keys;

        // ---------------------------------------------------------------- insert and empty bucket
        group_begin("insert and empty bucket");
        fresh;
        quiet;
        keys_none;
        key(0, 16'd1, 16'd3, 31'd101, 1'b0, 1'b0);
        run_pass(4'b0001);
        close(0);
        ins(16'd1, 16'd3, 31'd100);
        d[0] = last_slot;
        quiet;
        run_pass(4'b0001);
        close(1);
        for (i = 1; i < 6; i = i + 1) begin
            ins(16'd1, 16'd3, 100 + i);
            d[i] = last_slot;
        end
        quiet;
        run_pass(4'b0001);
        keys_none;
        key(1, 16'd1, 16'd3, 31'd100, 1'b0, 1'b0);
        key(2, 16'd1, 16'd9, 31'd100, 1'b0, 1'b0);
        close(0);
        run_pass(4'b0110);
        close(1);
        read_all;
        group_end;

        // ---------------------------------------------------------------- identical keys
        group_begin("identical keys (k+1 limit)");
        fresh;
        for (i = 0; i < 10; i = i + 1)
            ins(16'd1, 16'd3, (i == 1 || i == 2 || i == 4 || i == 5 || i == 7) ? 31'd50 : 31'd60 + i);
        keys_none;
        for (i = 0; i < 4; i = i + 1)
            key(i, 16'd1, 16'd3, 31'd50, 1'b0, 1'b0);
        run_pass(4'b1111);
        close(0);
        fresh;
        for (i = 0; i < 6; i = i + 1)
            ins(16'd1, 16'd3, (i == 2 || i == 3) ? 31'd50 : 31'd60 + i);
        run_pass(4'b1111);
        run_pass(4'b0111);
        close(0);
        close(1);
        quiet;
        group_end;

        // ---------------------------------------------------------------- distinct keys
        group_begin("distinct keys (FREE)");
        fresh;
        fill(10);
        keys_none;
        key_on(0, 6);
        key_on(1, 1);
        key_on(2, 3);
        key_on(3, 12);
        run_pass(4'b1111);
        close(0);
        keys_none;
        key(0, 16'd1, 16'd3, 31'd0, 1'b0, 1'b1);
        key_on(1, 0);
        key_on(2, 4);
        key(3, 16'd1, 16'd0, 31'd105, 1'b1, 1'b0);
        run_pass(4'b1111);
        close(1);
        quiet;
        group_end;

        // ---------------------------------------------------------------- mixed
        group_begin("mixed keys");
        fresh;
        ins(16'd2, 16'd7, 31'd1);
        ins(16'd1, 16'd3, 31'd1);
        ins(16'd1, 16'd4, 31'd1);
        ins(16'd1, 16'd3, 31'd2);
        ins(16'd1, 16'd4, 31'd2);
        ins(16'd3, 16'd3, 31'd2);
        keys_none;
        key(1, 16'd1, 16'd0, 31'd2, 1'b1, 1'b0);
        key(3, 16'd1, 16'd4, 31'd0, 1'b0, 1'b1);
        run_pass(4'b1010);
        keys_none;
        key(0, 16'd1, 16'd3, 31'd0, 1'b0, 1'b1);
        key(1, 16'd1, 16'd3, 31'd1, 1'b0, 1'b0);
        pk_all[2] = 1'b1;
        key(3, 16'd1, 16'd0, 31'd0, 1'b1, 1'b1);
        close(0);
        run_pass(4'b1111);
        keys_none;
        pk_all[0] = 1'b1;
        close(1);
        run_pass(4'b0001);
        keys_none;
        key(0, 16'd2, 16'd7, 31'd1, 1'b0, 1'b0);
        pk_all[1] = 1'b1;
        key(2, 16'd3, 16'd0, 31'd0, 1'b1, 1'b1);
        close(0);
        run_pass(4'b0111);
        close(1);
        quiet;
        group_end;

        // ---------------------------------------------------------------- bound on
        group_begin("bound from the start");
        fresh;
        for (i = 0; i < 10; i = i + 1)
            ins(16'd1, 16'd3, (i == 2 || i == 8) ? 31'd40 : (i == 6) ? 31'd41 : 31'd60 + i);
        for (i = 0; i < 10; i = i + 1)
            d[i] = list[i];
        keys_none;
        key(0, 16'd1, 16'd3, 31'd41, 1'b0, 1'b0);
        bound_on(0, w_stamp[d[3]] + 28'd1);
        key(1, 16'd1, 16'd3, 31'd40, 1'b0, 1'b0);
        key(2, 16'd1, 16'd3, 31'd60, 1'b0, 1'b0);
        bound_on(2, w_stamp[d[0]] - 28'd1);
        key(3, 16'd1, 16'd3, 31'd40, 1'b0, 1'b0);
        bound_on(3, w_stamp[d[5]] + 28'd1);
        run_pass(4'b1111);
        keys_none;
        key(0, 16'd1, 16'd3, 31'd41, 1'b0, 1'b0);
        bound_on(0, w_stamp[d[7]] + 28'd1);
        key(1, 16'd1, 16'd3, 31'd99, 1'b0, 1'b0);
        bound_on(1, w_stamp[d[9]] + 28'd1);
        close(0);
        run_pass(4'b0011);
        close(1);
        quiet;
        group_end;

        // ---------------------------------------------------------------- bound late
        group_begin("bound late");
        fresh;
        fill(120);
        keys_none;
        key(0, 16'd1, 16'd3, 31'd999, 1'b0, 1'b0);
        late_key = 0;
        pk_bound[0] = w_stamp[d[0]] - 28'd1;
        late_delay = 40;
        run_pass(4'b0001);
        tick_check;
        if (ex_n != 1 || ex_r[0][1:0] != R_BOUND || ex_pos[0] < 1)
            fail("late bound: the key did not end BOUND behind the head");
        else if (ac_n > 0 && ac_cycle[ac_n-1] > late_cycle + BOUND_SEEN)
            fail("late bound: the BOUND record left too late");
        keys_none;
        key(0, 16'd1, 16'd3, 31'd999, 1'b0, 1'b0);
        key_on(1, 110);
        late_key = 1;
        pk_bound[1] = w_stamp[d[0]] - 28'd1;
        late_delay = 30;
        close(0);
        run_pass(4'b0011);
        keys_none;
        key_on(0, 0);
        key_on(1, 0);
        key(2, 16'd1, 16'd3, 31'd999, 1'b0, 1'b0);
        late_key = 1;
        pk_bound[1] = w_stamp[d[0]] - 28'd1;
        late_delay = 20;
        close(1);
        run_pass(4'b0111);
        keys_none;
        key(0, 16'd1, 16'd3, 31'd999, 1'b0, 1'b0);
        late_key = 0;
        pk_bound[0] = w_stamp[d[119]] + 28'd1;
        late_delay = 10;
        close(0);
        run_pass(4'b0001);
        close(1);
        quiet;
        group_end;

        // ---------------------------------------------------------------- take and skip
        group_begin("TAKE then a second pass skips");
        fresh;
        for (i = 0; i < 10; i = i + 1)
            ins(16'd1, 16'd3, (i == 2 || i == 5 || i == 6 || i == 8) ? 31'd50 : 31'd60 + i);
        for (i = 0; i < 10; i = i + 1)
            d[i] = list[i];
        keys_none;
        key(0, 16'd1, 16'd3, 31'd50, 1'b0, 1'b0);
        key(1, 16'd1, 16'd3, 31'd50, 1'b0, 1'b0);
        run_pass(4'b0011);
        take(0, d[2]);
        take(0, d[5]);
        run_pass(4'b0011);
        take(1, d[6]);
        remove(0, d[2]);
        remove(0, d[5]);
        close(0);
        keys_none;
        key(0, 16'd1, 16'd3, 31'd50, 1'b0, 1'b0);
        key(1, 16'd1, 16'd3, 31'd50, 1'b0, 1'b0);
        key(2, 16'd1, 16'd3, 31'd50, 1'b0, 1'b0);
        run_pass(4'b0111);
        remove(1, d[6]);
        close(1);
        close(0);
        quiet;
        read_all;
        group_end;

        // ---------------------------------------------------------------- TAKEN tail
        group_begin("TAKEN tail ends the walk");
        fresh;
        fill(6);
        keys_none;
        key_on(0, 5);
        run_pass(4'b0001);
        take(0, d[5]);
        keys_none;
        key_on(0, 5);
        key_on(1, 9);
        run_pass(4'b0011);
        remove(0, d[5]);
        close(0);
        close(1);
        walk_all;
        close(0);
        quiet;
        group_end;

        // ---------------------------------------------------------------- REMOVE head, middle, tail
        group_begin("REMOVE of head, middle and tail");
        fresh;
        fill(10);
        keys_none;
        key_on(0, 0);
        key_on(1, 5);
        key_on(2, 9);
        run_pass(4'b0111);
        take(0, d[0]);
        take(0, d[5]);
        take(0, d[9]);
        remove(0, d[5]);
        quiet;
        remove(0, d[0]);
        quiet;
        remove(0, d[9]);
        quiet;
        close(0);
        read_all;
        keys_none;
        key_on(0, 1);
        key_on(1, 6);
        key_on(2, 8);
        run_pass(4'b0111);
        take(1, d[8]);
        take(1, d[1]);
        take(1, d[6]);
        walk_all;
        remove(1, d[8]);
        remove(1, d[1]);
        remove(1, d[6]);
        close(1);
        close(0);
        quiet;
        read_all;
        walk_all;
        close(1);
        quiet;
        group_end;

        // ---------------------------------------------------------------- REMOVE adjacent
        group_begin("REMOVE of adjacent entries");
        fresh;
        fill(12);
        keys_none;
        key_on(0, 3);
        key_on(1, 4);
        key_on(2, 7);
        key_on(3, 6);
        run_pass(4'b1111);
        take(0, d[3]);
        take(0, d[4]);
        take(0, d[7]);
        take(0, d[6]);
        remove(0, d[3]);
        remove(0, d[4]);
        remove(0, d[7]);
        remove(0, d[6]);
        close(0);
        quiet;
        read_all;
        keys_none;
        key_on(0, 9);
        key_on(1, 10);
        key_on(2, 11);
        key_on(3, 0);
        run_pass(4'b1111);
        take(1, d[9]);
        take(1, d[10]);
        take(1, d[11]);
        take(1, d[0]);
        remove(1, d[10]);
        remove(1, d[11]);
        remove(1, d[9]);
        remove(1, d[0]);
        close(1);
        quiet;
        read_all;
        keys_none;
        key_on(0, 1);
        key_on(1, 2);
        key_on(2, 5);
        key_on(3, 8);
        run_pass(4'b1111);
        take(0, d[1]);
        take(0, d[2]);
        take(0, d[5]);
        take(0, d[8]);
        remove(0, d[2]);
        remove(0, d[1]);
        remove(0, d[8]);
        remove(0, d[5]);
        close(0);
        quiet;
        walk_all;
        close(1);
        quiet;
        group_end;

        // ---------------------------------------------------------------- REMOVE two held passes
        group_begin("REMOVE across two held passes");
        fresh;
        fill(12);
        keys_none;
        key_on(0, 3);
        key_on(1, 6);
        run_pass(4'b0011);
        take(0, d[3]);
        take(0, d[6]);
        keys_none;
        key_on(0, 2);
        key_on(1, 4);
        key_on(2, 7);
        key_on(3, 5);
        run_pass(4'b1111);
        take(1, d[4]);
        take(1, d[7]);
        take(1, d[2]);
        remove(0, d[3]);
        remove(0, d[6]);
        remove(1, d[4]);
        close(0);
        remove(1, d[7]);
        remove(1, d[2]);
        close(1);
        quiet;
        read_all;
        walk_all;
        close(0);
        fresh;
        fill(8);
        keys_none;
        key_on(0, 3);
        key_on(1, 7);
        run_pass(4'b0011);
        take(0, d[3]);
        take(0, d[7]);
        keys_none;
        key_on(0, 2);
        key_on(1, 4);
        key_on(2, 6);
        run_pass(4'b0111);
        take(1, d[2]);
        take(1, d[4]);
        take(1, d[6]);
        remove(0, d[7]);
        remove(0, d[3]);
        close(0);
        remove(1, d[2]);
        remove(1, d[6]);
        remove(1, d[4]);
        close(1);
        quiet;
        read_all;
        walk_all;
        close(0);
        quiet;
        group_end;

        // ---------------------------------------------------------------- INSERT behind a record tail
        group_begin("INSERT behind a record tail");
        fresh;
        fill(6);
        keys_none;
        key_on(0, 5);
        key_on(1, 4);
        run_pass(4'b0011);
        take(0, d[5]);
        ins(16'd1, 16'd3, 31'd106);
        d[6] = last_slot;
        keys_none;
        key_on(0, 5);
        key_on(1, 6);
        run_pass(4'b0011);
        remove(0, d[5]);
        close(0);
        quiet;
        read_all;
        take(1, d[6]);
        remove(1, d[6]);
        ins(16'd1, 16'd3, 31'd107);
        d[7] = last_slot;
        close(1);
        quiet;
        read_all;
        walk_all;
        close(0);
        keys_none;
        key_on(0, 7);
        run_pass(4'b0001);
        take(1, d[7]);
        ins(16'd1, 16'd3, 31'd108);
        d[8] = last_slot;
        ins(16'd1, 16'd3, 31'd109);
        d[9] = last_slot;
        remove(1, d[7]);
        close(1);
        quiet;
        read_all;
        walk_all;
        close(0);
        quiet;
        group_end;

        // ---------------------------------------------------------------- release timing
        group_begin("release timing");
        fresh;
        fill(200);
        keys_none;
        key_on(0, 1);
        key_on(1, 2);
        key_on(2, 199);
        run_pass(4'b0111);
        take(0, d[1]);
        take(0, d[2]);
        take(0, d[199]);
        keys_none;
        key(0, 16'd77, 16'd0, 31'd0, 1'b1, 1'b1);
        start_pass(4'b0001);
        repeat (20) tick;
        remove(0, d[1]);
        repeat (20) tick;
        remove(0, d[199]);
        n_passes = pass_alternatives;
        finish_pass;
        $display("release timing: the pass beside the tail REMOVE ended at %0s",
                 (pass_alternatives != n_passes) ? "the new tail" : "the removed tail");
        remove(0, d[2]);
        quiet;
        close(0);
        keys_none;
        key_on(0, 5);
        run_pass(4'b0001);
        take(0, d[5]);
        close(1);
        quiet;
        remove(0, d[5]);
        keys_none;
        key(0, 16'd77, 16'd0, 31'd0, 1'b1, 1'b1);
        start_pass(4'b0001);
        finish_pass;
        close(0);
        quiet;
        read_all;
        walk_all;
        close(1);
        close(0);
        quiet;
        group_end;

        // ---------------------------------------------------------------- UNTAKE
        group_begin("UNTAKE");
        fresh;
        fill(8);
        keys_none;
        key_on(0, 2);
        key_on(1, 4);
        key_on(2, 7);
        run_pass(4'b0111);
        take(0, d[2]);
        take(0, d[4]);
        take(0, d[7]);
        untake(0, d[2]);
        remove(0, d[4]);
        untake(0, d[7]);
        keys_none;
        key_on(0, 2);
        key_on(1, 7);
        key_on(2, 4);
        run_pass(4'b0111);
        close(0);
        take(1, d[2]);
        untake(1, d[2]);
        close(1);
        keys_none;
        key_on(0, 2);
        run_pass(4'b0001);
        close(0);
        quiet;
        group_end;

        // ---------------------------------------------------------------- CLOSE
        group_begin("CLOSE and pass numbers");
        fresh;
        fill(8);
        keys_none;
        key_on(0, 1);
        run_pass(4'b0001);
        take(0, d[1]);
        keys_none;
        key_on(0, 3);
        run_pass(4'b0001);
        take(1, d[3]);
        remove(0, d[1]);
        close(0);
        keys_none;
        key_on(0, 3);
        key_on(1, 5);
        run_pass(4'b0011);
        remove(1, d[3]);
        take(0, d[5]);
        close(1);
        walk_all;
        remove(0, d[5]);
        close(0);
        walk_all;
        close(1);
        walk_all;
        close(0);
        close(1);
        quiet;
        read_all;
        group_end;

        // ---------------------------------------------------------------- ECC single
        group_begin("single-bit error");
        fresh;
        arm(1'b0, 1);
        ins(16'd1, 16'd3, 31'd100);
        d[0] = last_slot;
        keys_none;
        key_on(0, 0);
        run_pass(4'b0001);
        quiet;
        close(0);
        run_pass(4'b0001);
        quiet;
        close(1);
        fresh;
        fill(8);
        keys_none;
        key_on(0, 3);
        run_pass(4'b0001);
        take(0, d[3]);
        arm(1'b0, 3);
        remove(0, d[3]);
        close(0);
        quiet;
        keys_none;
        key_on(0, 5);
        key_on(1, 7);
        key_on(2, 1);
        run_pass(4'b0111);
        quiet;
        close(1);
        arm(1'b0, 6);
        keys_none;
        key_on(0, 6);
        run_pass(4'b0001);
        take(0, d[6]);
        remove(0, d[6]);
        close(0);
        walk_all;
        close(1);
        quiet;
        group_end;

        // ---------------------------------------------------------------- ECC double
        group_begin("double-bit error");
        fresh;
        fill(8);
        keys_none;
        key_on(0, 3);
        run_pass(4'b0001);
        take(0, d[3]);
        arm(1'b1, 4);
        remove(0, d[3]);
        close(0);
        quiet;
        keys_none;
        key_on(0, 1);
        key_on(1, 5);
        key_on(2, 7);
        run_pass(4'b0111);
        quiet;
        close(1);
        keys_none;
        key_on(0, 6);
        run_pass(4'b0001);
        close(0);
        fresh;
        arm(1'b1, 0);
        ins(16'd1, 16'd3, 31'd100);
        keys_none;
        key_on(0, 0);
        key_on(3, 1);
        run_pass(4'b1001);
        close(0);
        quiet;
        group_end;

        // ---------------------------------------------------------------- ECC past the end
        group_begin("error behind the last entry read");
        fresh;
        fill(8);
        keys_none;
        key_on(0, 4);
        run_pass(4'b0001);
        take(0, d[4]);
        arm(1'b1, 7);
        remove(0, d[4]);
        close(0);
        keys_none;
        key_on(0, 2);
        run_pass(4'b0001);
        close(1);
        quiet;
        group_end;

        // ---------------------------------------------------------------- relink injection
        group_begin("fault in a relink write");
        fresh;
        fill(8);
        keys_none;
        key_on(0, 7);
        key_on(1, 0);
        key_on(2, 4);
        run_pass(4'b0111);
        take(0, d[7]);
        take(0, d[0]);
        take(0, d[4]);
        arm(1'b0, 2);
        remove(0, d[7]);
        arm(1'b0, 5);
        remove(0, d[0]);
        remove(0, d[4]);
        close(0);
        quiet;
        walk_all;
        close(1);
        quiet;
        ins(16'd1, 16'd3, 31'd120);
        walk_all;
        close(0);
        quiet;
        group_end;

        // ---------------------------------------------------------------- back-to-back commands
        group_begin("back-to-back commands");
        fresh;
        for (i = 0; i < 24; i = i + 1) begin
            ins(16'd1, 16'd3, (i % 5 == 2) ? 31'd50 : 31'd100 + i);
            d[i] = last_slot;
        end
        keys_none;
        for (i = 0; i < 4; i = i + 1)
            key(i, 16'd1, 16'd3, 31'd50, 1'b0, 1'b0);
        start_pass(4'b1111);
        finish_pass;
        take(0, d[2]);
        take(0, d[7]);
        take(0, d[12]);
        take(0, d[17]);
        start_pass(4'b1111);
        remove(0, d[12]);
        remove(0, d[2]);
        remove(0, d[17]);
        remove(0, d[7]);
        finish_pass;
        take(1, d[22]);
        close(0);
        start_pass(4'b0001);
        finish_pass;
        remove(1, d[22]);
        ins(16'd1, 16'd3, 31'd50);
        d[24] = last_slot;
        read_slot(d[23]);
        read_slot(d[24]);
        read_slot(d[21]);
        read_slot(d[0]);
        close(1);
        start_pass(4'b0011);
        finish_pass;
        take(1, d[24]);
        remove(1, d[24]);
        ins(16'd1, 16'd3, 31'd50);
        close(0);
        start_pass(4'b0011);
        finish_pass;
        close(1);
        close(0);
        quiet;
        read_all;
        keys_none;
        key_on(0, 0);
        run_pass(4'b0001);
        take(1, d[0]);
        old_tail = list[n_list-1];
        remove(1, d[0]);
        ins(16'd1, 16'd3, 31'd51);
        read_slot(old_tail);
        close(1);
        quiet;
        walk_all;
        close(0);
        quiet;
        group_end;

        // ---------------------------------------------------------------- CLEAR
        group_begin("CLEAR");
        fresh;
        fill(10);
        walk_all;
        walk_all;
        close(0);
        close(1);
        quiet;
        clear;
        quiet;
        walk_all;
        close(0);
        fill(3);
        walk_all;
        close(1);
        quiet;
        read_all;
        group_end;

        // ---------------------------------------------------------------- walk rate
        group_begin("one entry per cycle");
        fresh;
        fill(100);
        quiet;
        walk_all;
        tick_check;
        if (walk_cycles > 100 + WALK_LATENCY) begin
            $sformat(s_line, "a pass over 100 entries took %0d cycles from PASS to pass_done", walk_cycles);
            fail(s_line);
        end
        $display("walk: 100 entries in %0d cycles from PASS to pass_done", walk_cycles);
        close(0);
        quiet;
        group_end;

        // ---------------------------------------------------------------- full bucket
        group_begin("full bucket");
        fresh;
        fill(512);
        quiet;
        keys_none;
        key_on(0, 511);
        key_on(1, 0);
        key_on(2, 300);
        run_pass(4'b0111);
        take(0, d[511]);
        take(0, d[0]);
        take(0, d[300]);
        remove(0, d[300]);
        remove(0, d[0]);
        remove(0, d[511]);
        close(0);
        quiet;
        for (i = 0; i < 3; i = i + 1)
            ins(16'd1, 16'd3, 31'd700 + i);
        quiet;
        read_all;
        walk_all;
        close(1);
        quiet;
        group_end;

        // ---------------------------------------------------------------- random
        group_begin("random");
        fresh;
        stamp_next = 28'hFFF_FE00 + seed * 2;
        n_before = commands;
        n_passes = pass_serial;
        pass_alternatives = 0;
        removes_beside = 0;
        random_traffic(random_cmds);
        $display("random: %0d commands, %0d passes, %0d REMOVEs beside a pass, %0d passes ended early by one",
                 commands - n_before, pass_serial - n_passes, removes_beside, pass_alternatives);
        group_end;

        $display("%0d checks, %0d commands, %0d cycles of commands waiting for cmd_ready", checks, commands,
                 ready_waits);
        $display("%0d passed, %0d failed", groups_passed, groups_failed);
        if (groups_failed == 0)
            $display("PASS tb_pass_lane");
        else begin
            $display("FAIL tb_pass_lane");
            $fatal(1, "tb_pass_lane failed");
        end
        $finish;
    end

    initial begin
        #50000000;
        $display("ERROR: time-out in group %0s", group_name);
        $display("FAIL tb_pass_lane");
        $fatal(1, "time-out");
    end

endmodule

`default_nettype wire
