// ============================================================================
// tb_bucket_lane.v : bucket lane against a list model
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_bucket_lane #(
    parameter SEED        = 1,
    parameter RANDOM_CMDS = 4000
);

    localparam OP_WALK   = 3'd0;
    localparam OP_REMOVE = 3'd1;
    localparam OP_INSERT = 3'd2;
    localparam OP_READ   = 3'd3;
    localparam OP_CLEAR  = 3'd4;

    localparam END_MATCH    = 2'd0;
    localparam END_NONE     = 2'd1;
    localparam END_BANK     = 2'd2;
    localparam END_HANDLE   = 2'd3;

    localparam SLOTS        = 512;
    localparam ENTRIES      = 65536;
    localparam QUEUE        = 64;

    // Allowances of this testbench, in cycles
    localparam READY_WAIT   = 2000;
    localparam RESULT_WAIT  = 4000;
    localparam SETTLE_WAIT  = 4000;
    localparam START_WAIT   = 1200;
    localparam CLEAR_LEAST  = 512;
    localparam CLEAR_MOST   = 528;
    localparam SWEEP        = 1200;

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
    reg     verbose = 1'b0;

    reg         cmd_valid = 1'b0;
    reg  [2:0]  cmd_op = 3'd0;
    reg  [8:0]  cmd_slot = 9'd0;
    reg  [15:0] key_comm = 16'd0;
    reg  [15:0] key_src = 16'd0;
    reg  [30:0] key_tag = 31'd0;
    reg         key_any_src = 1'b0;
    reg         key_any_tag = 1'b0;
    reg         key_all = 1'b0;
    reg  [27:0] ins_stamp = 28'd0;
    reg  [19:0] ins_handle = 20'd0;
    reg         inject_bank = 1'b0;
    reg         inject_handle = 1'b0;
    reg         inject_double = 1'b0;
    reg  [2:0]  inject_group = 3'd0;
    reg         scrub_on = 1'b0;

    wire        ready;
    wire        res_valid;
    wire [1:0]  res_end;
    wire [8:0]  res_slot;
    wire [27:0] res_stamp;
    wire [15:0] res_comm;
    wire [15:0] res_src;
    wire [30:0] res_tag;
    wire [19:0] res_handle;
    wire        res_live;
    wire [8:0]  res_position;
    wire [9:0]  count;
    wire [9:0]  free_count;
    wire [27:0] head_stamp;
    wire        broken;
    wire        settled;
    wire        corrected;
    wire        uncorrected;

    // Planted faults (+plant=N) show that the checks can fail:
    //   1  tag bit 0 of every WALK key inverted        walks, wildcards
    //   2  insert stamps raised by one                 inserts, head stamp
    //   3  REMOVE withheld from the lane               removals
    //   4  commands sent whatever ready says           reset, full write queue
    //   5  READ of the next slot                       read
    //   6  CLEAR withheld from the lane                clear
    //   7  single flips sent as double                 single-bit groups
    //   8  flips withheld                              every error group
    //   9  scrub_on held low                           scrub, scrub race
    //  10  settled seen high throughout                settled
    //  11  results seen one cycle late                 timing
    // Faults inside the lane are planted in a copy of bucket_lane.v in the
    // build folder. Forwarding that never matches fails the forwarding,
    // back-to-back and random groups, and a scrub that keeps its write-back
    // beside a queued write to the slot fails the scrub race.
    wire        lane_cmd_valid = cmd_valid && !(plant == 3 && cmd_op == OP_REMOVE) &&
                                 !(plant == 6 && cmd_op == OP_CLEAR);
    wire [30:0] lane_key_tag = (plant == 1 && cmd_op == OP_WALK) ? key_tag ^ 31'd1 : key_tag;
    wire [27:0] lane_ins_stamp = (plant == 2) ? ins_stamp + 28'd1 : ins_stamp;
    wire [8:0]  lane_cmd_slot = (plant == 5 && cmd_op == OP_READ) ? cmd_slot + 9'd1 : cmd_slot;
    wire        lane_inject_bank = (plant == 8) ? 1'b0 : inject_bank;
    wire        lane_inject_handle = (plant == 8) ? 1'b0 : inject_handle;
    wire        lane_inject_double = (plant == 7) ? 1'b1 : inject_double;
    wire        lane_scrub_on = (plant == 9) ? 1'b0 : scrub_on;

    // The store encodes the new entry and sends its check bits with the
    // INSERT, so the testbench does the same.
    wire [7:0]  lane_ins_check;

    ecc_secded_enc #(.DW(100), .CW(8)) u_ins_check (
        .data  ({key_comm, key_src, key_tag, 9'd0, lane_ins_stamp}),
        .check (lane_ins_check)
    );

    bucket_lane dut (
        .clk           (clk),
        .rst           (rst),
        .cmd_valid     (lane_cmd_valid),
        .cmd_op        (cmd_op),
        .cmd_slot      (lane_cmd_slot),
        .key_comm      (key_comm),
        .key_src       (key_src),
        .key_tag       (lane_key_tag),
        .key_any_src   (key_any_src),
        .key_any_tag   (key_any_tag),
        .key_all       (key_all),
        .ins_stamp     (lane_ins_stamp),
        .ins_handle    (ins_handle),
        .ins_next      (9'd0),
        .ins_check     (lane_ins_check),
        .inject_bank   (lane_inject_bank),
        .inject_handle (lane_inject_handle),
        .inject_double (lane_inject_double),
        .inject_group  (inject_group),
        .scrub_on      (lane_scrub_on),
        .ready         (ready),
        .res_valid     (res_valid),
        .res_end       (res_end),
        .res_fix       (),
        .res_slot      (res_slot),
        .res_stamp     (res_stamp),
        .res_comm      (res_comm),
        .res_src       (res_src),
        .res_tag       (res_tag),
        .res_next      (),
        .res_check     (),
        .res_handle    (res_handle),
        .res_live      (res_live),
        .res_position  (res_position),
        .count         (count),
        .free_count    (free_count),
        .head_stamp    (head_stamp),
        .broken        (broken),
        .settled       (settled),
        .corrected     (corrected),
        .uncorrected   (uncorrected)
    );

    // results as the testbench sees them
    reg         late_valid = 1'b0;
    reg  [1:0]  late_end;
    reg  [8:0]  late_slot;
    reg  [27:0] late_stamp;
    reg  [15:0] late_comm;
    reg  [15:0] late_src;
    reg  [30:0] late_tag;
    reg  [19:0] late_handle;
    reg         late_live;
    reg  [8:0]  late_position;

    always @(posedge clk) begin
        late_valid    <= res_valid;
        late_end      <= res_end;
        late_slot     <= res_slot;
        late_stamp    <= res_stamp;
        late_comm     <= res_comm;
        late_src      <= res_src;
        late_tag      <= res_tag;
        late_handle   <= res_handle;
        late_live     <= res_live;
        late_position <= res_position;
    end

    wire        seen_late     = (plant == 11);
    wire        seen_valid    = seen_late ? late_valid : res_valid;
    wire [1:0]  seen_end      = seen_late ? late_end : res_end;
    wire [8:0]  seen_slot     = seen_late ? late_slot : res_slot;
    wire [27:0] seen_stamp    = seen_late ? late_stamp : res_stamp;
    wire [15:0] seen_comm     = seen_late ? late_comm : res_comm;
    wire [15:0] seen_src      = seen_late ? late_src : res_src;
    wire [30:0] seen_tag      = seen_late ? late_tag : res_tag;
    wire [19:0] seen_handle   = seen_late ? late_handle : res_handle;
    wire        seen_live     = seen_late ? late_live : res_live;
    wire [8:0]  seen_position = seen_late ? late_position : res_position;
    wire        seen_ready    = (plant == 4) ? 1'b1 : ready;
    wire        seen_settled  = (plant == 10) ? 1'b1 : settled;

    // ------------------------------------------------------------------------
    // Check groups
    // ------------------------------------------------------------------------
    integer exp_corrected = 0;
    integer exp_uncorrected = 0;
    integer act_corrected = 0;
    integer act_uncorrected = 0;
    integer last_cmd_cycle = -100;

    reg [8*40-1:0] group_name = "none";
    integer group_errors = 0;
    integer group_checks = 0;
    integer group_commands = 0;
    integer groups_passed = 0;
    integer groups_failed = 0;
    integer checks = 0;
    integer commands = 0;
    integer ready_waits = 0;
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
        input [8*40-1:0] name;
        begin
            group_name = name;
            group_errors = 0;
            group_checks = 0;
            group_commands = 0;
            abort = 1'b0;
            act_corrected = 0;
            act_uncorrected = 0;
            exp_corrected = 0;
            exp_uncorrected = 0;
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
    // Bucket model
    // ------------------------------------------------------------------------
    // Entries are numbered in insert order. The bucket is a list of entry
    // numbers, oldest first. Error marks are 0 none, 1 single, 2 double.
    reg  [15:0] e_comm   [0:ENTRIES-1];
    reg  [15:0] e_src    [0:ENTRIES-1];
    reg  [30:0] e_tag    [0:ENTRIES-1];
    reg  [27:0] e_stamp  [0:ENTRIES-1];
    reg  [19:0] e_handle [0:ENTRIES-1];
    integer     e_slot   [0:ENTRIES-1];
    integer     e_bank   [0:ENTRIES-1];
    integer     e_hword  [0:ENTRIES-1];
    integer     e_next = 0;

    integer     list [0:SLOTS-1];
    integer     n_list = 0;
    integer     owner [0:SLOTS-1];
    integer     free_mark [0:SLOTS-1];
    reg  [27:0] stamp_next = 28'h0FF_FF00;
    reg         exp_broken = 1'b0;
    reg         released [0:SLOTS-1];
    integer     last_insert_id = -1;

    task model_empty;
        integer s;
        begin
            n_list = 0;
            for (s = 0; s < SLOTS; s = s + 1) begin
                owner[s] = -1;
                free_mark[s] = 0;
                released[s] = 1'b0;
            end
        end
    endtask

    function key_fits;
        input integer     id;
        input [15:0]      comm;
        input [15:0]      src;
        input [30:0]      tag;
        input             any_src;
        input             any_tag;
        input             all;
        begin
            key_fits = all || (e_comm[id] == comm && (any_src || e_src[id] == src) &&
                              (any_tag || e_tag[id] == tag));
        end
    endfunction

    function integer first_fit;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        input        any_src;
        input        any_tag;
        input        all;
        integer i;
        begin
            first_fit = -1;
            for (i = n_list - 1; i >= 0; i = i - 1)
                if (key_fits(list[i], comm, src, tag, any_src, any_tag, all))
                    first_fit = i;
        end
    endfunction

    function integer index_of;
        input integer id;
        integer i;
        begin
            index_of = -1;
            for (i = 0; i < n_list; i = i + 1)
                if (list[i] == id)
                    index_of = i;
        end
    endfunction

    function integer mark_of;
        input double;
        input [2:0] group;
        input       handle_word;
        begin
            if (handle_word)
                mark_of = (group <= 3'd2) ? (double ? 2 : 1) : 0;
            else
                mark_of = (group <= 3'd5) ? (double ? 2 : 1) : 0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Expected results, in command order
    // ------------------------------------------------------------------------
    localparam K_WALK   = 0;
    localparam K_INSERT = 1;
    localparam K_READ   = 2;

    integer     q_kind   [0:QUEUE-1];
    integer     q_cycle  [0:QUEUE-1];
    integer     q_id     [0:QUEUE-1];
    integer     q_pos    [0:QUEUE-1];
    integer     q_end    [0:QUEUE-1];
    integer     q_slot   [0:QUEUE-1];
    integer     q_count  [0:QUEUE-1];
    reg  [27:0] q_hstamp [0:QUEUE-1];
    reg         q_timing [0:QUEUE-1];
    reg         q_ahead [0:QUEUE-1];

    // The head is read ahead when the lane was settled in the command's
    // cycle and the two cycles before it.
    reg  [1:0]  settled_history = 2'b00;

    always @(posedge clk)
        settled_history <= {settled_history[0], settled};
    integer     q_head = 0;
    integer     q_n = 0;

    // walk latency by match position, for the report
    integer     lat_match_min = 1000000;
    integer     lat_match_max = -1;
    integer     lat_insert_min = 1000000;
    integer     lat_insert_max = -1;
    integer     lat_none_last = -1;
    integer     lat_none_count = -1;
    integer     lat_checked = 0;
    integer     last_latency = 0;

    // Position 512 does not fit the 9 bits of res_position, so it is only
    // reported
    integer     position_full = -1;
    integer     lat_ahead = 0;

    task push_expect;
        input integer kind;
        input integer id;
        input integer pos;
        input integer end_code;
        input integer slot;
        input         timing;
        integer k;
        begin
            if (q_n >= QUEUE) begin
                fail("testbench: too many results outstanding");
            end else begin
                k = (q_head + q_n) % QUEUE;
                q_kind[k]   = kind;
                q_cycle[k]  = cycle;
                q_id[k]     = id;
                q_pos[k]    = pos;
                q_end[k]    = end_code;
                q_slot[k]   = slot;
                q_count[k]  = n_list;
                q_hstamp[k] = (n_list > 0) ? e_stamp[list[0]] : 28'd0;
                q_timing[k] = timing;
                q_ahead[k]  = settled_history == 2'b11 && settled === 1'b1;
                q_n = q_n + 1;
            end
        end
    endtask

    reg [8*200-1:0] line;

    task take_result;
        integer k, id, latency, s;
        begin
            if (q_n == 0) begin
                check(1'b0, "result with no command outstanding");
            end else begin
                k = q_head;
                q_head = (q_head + 1) % QUEUE;
                q_n = q_n - 1;
                id = q_id[k];
                latency = cycle - q_cycle[k];
                if (verbose)
                    $display("%0d: result end %0d slot %0d position %0d stamp %h tag %h live %b, %0d cycles",
                             cycle, seen_end, seen_slot, seen_position, seen_stamp, seen_tag, seen_live, latency);
                last_latency = latency;
                case (q_kind[k])
                    K_WALK: begin
                        $sformat(line, "WALK: end %0d, wanted %0d", seen_end, q_end[k]);
                        check(seen_end == q_end[k], line);
                        if (q_end[k] == END_MATCH && seen_end == END_MATCH) begin
                            $sformat(line, "WALK match: slot %0d stamp %h comm %h src %h tag %h handle %h position %0d, wanted %0d %h %h %h %h %h %0d",
                                     seen_slot, seen_stamp, seen_comm, seen_src, seen_tag, seen_handle, seen_position,
                                     e_slot[id], e_stamp[id], e_comm[id], e_src[id], e_tag[id], e_handle[id], q_pos[k]);
                            check(seen_slot == e_slot[id] && seen_stamp == e_stamp[id] && seen_comm == e_comm[id] &&
                                  seen_src == e_src[id] && seen_tag == e_tag[id] && seen_handle == e_handle[id] &&
                                  (seen_position == q_pos[k] || q_pos[k] == SLOTS), line);
                            if (q_pos[k] == SLOTS)
                                position_full = seen_position;
                            if (q_timing[k]) begin
                                $sformat(line, "WALK matching at entry %0d: result %0d cycles after the command, wanted %0d%s",
                                         q_pos[k], latency, 2 + q_pos[k], q_ahead[k] ? "" : " or one more");
                                check(latency == 2 + q_pos[k] || (!q_ahead[k] && latency == 3 + q_pos[k]), line);
                                if (q_ahead[k])
                                    lat_ahead = lat_ahead + 1;
                                lat_checked = lat_checked + 1;
                            end
                            if (latency < lat_match_min) lat_match_min = latency;
                            if (latency > lat_match_max) lat_match_max = latency;
                        end
                        if (q_end[k] == END_NONE && seen_end == END_NONE) begin
                            $sformat(line, "WALK without match: position %0d, wanted %0d", seen_position, q_pos[k]);
                            check(seen_position == q_pos[k] || q_pos[k] == SLOTS, line);
                            if (q_pos[k] == SLOTS)
                                position_full = seen_position;
                            lat_none_last = latency;
                            lat_none_count = q_pos[k];
                        end
                        if ((q_end[k] == END_BANK || q_end[k] == END_HANDLE) && seen_end == q_end[k]) begin
                            $sformat(line, "WALK check error: slot %0d, wanted %0d", seen_slot, e_slot[id]);
                            check(seen_slot == e_slot[id], line);
                        end
                        $sformat(line, "at the WALK result: count %0d, wanted %0d", count, q_count[k]);
                        check(count == q_count[k], line);
                        if (q_count[k] > 0) begin
                            $sformat(line, "at the WALK result: head stamp %h, wanted %h", head_stamp, q_hstamp[k]);
                            check(head_stamp == q_hstamp[k], line);
                        end
                    end
                    K_INSERT: begin
                        s = seen_slot;
                        $sformat(line, "INSERT given slot %0d, which holds entry %0d", s, owner[s]);
                        check(owner[s] < 0 || owner[s] == id, line);
                        if (q_slot[k] >= 0) begin
                            $sformat(line, "INSERT given slot %0d, wanted the slot released last, %0d", s, q_slot[k]);
                            check(s == q_slot[k], line);
                        end
                        e_slot[id] = s;
                        if (index_of(id) >= 0)
                            owner[s] = id;
                        free_mark[s] = 0;
                        released[s] = 1'b0;
                        if (latency < lat_insert_min) lat_insert_min = latency;
                        if (latency > lat_insert_max) lat_insert_max = latency;
                    end
                    K_READ: begin
                        $sformat(line, "READ of slot %0d: slot %0d end %0d live %0d", q_slot[k], seen_slot, seen_end, seen_live);
                        check(seen_slot == q_slot[k], line);
                        if (q_end[k] >= 2)
                            check(seen_end == q_end[k], line);
                        else if (id >= 0)
                            check(seen_end == END_MATCH && seen_live && seen_stamp == e_stamp[id] &&
                                  seen_comm == e_comm[id] && seen_src == e_src[id] && seen_tag == e_tag[id] &&
                                  seen_handle == e_handle[id], line);
                        else
                            check(seen_end < 2 && !seen_live, line);
                    end
                endcase
            end
        end
    endtask

    // results, ECC pulses and unknown outputs
    integer unknowns = 0;
    integer busy_settled = 0;
    integer stale_settled = 0;
    always @(posedge clk) begin
        if (!rst) begin
            if (seen_valid === 1'b1)
                take_result;
            if (verbose && (corrected === 1'b1 || uncorrected === 1'b1))
                $display("%0d: corrected %b uncorrected %b", cycle, corrected, uncorrected);
            if (corrected === 1'b1)
                act_corrected = act_corrected + 1;
            if (uncorrected === 1'b1)
                act_uncorrected = act_uncorrected + 1;
            if ((^{ready, res_valid, settled, corrected, uncorrected}) === 1'bx && cycle > START_WAIT) begin
                unknowns = unknowns + 1;
                if (unknowns <= 4)
                    $display("ERROR cycle %0d: unknown value on a control output", cycle);
            end
            // settled only with count and free_count in step with the model
            if (seen_settled === 1'b1 && seen_ready === 1'b1 && q_n == 0 && cycle - last_cmd_cycle >= 3 &&
                !abort && (count != n_list || free_count != SLOTS - n_list)) begin
                stale_settled = stale_settled + 1;
                if (stale_settled <= 4)
                    fail("settled high while count or free_count differs from the model");
            end
            // settled must fall while a command is in progress
            if (seen_settled === 1'b1 && q_n > 0 && cycle - last_cmd_cycle >= 2 && !abort) begin
                busy_settled = busy_settled + 1;
                if (busy_settled <= 4)
                    fail("settled high while a result is outstanding");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------
    // Every task starts and ends at a falling edge. A command is driven for
    // one cycle once ready is seen high in it.
    task wait_ready;
        integer waited;
        begin
            waited = 0;
            while (seen_ready !== 1'b1 && waited < READY_WAIT) begin
                @(negedge clk);
                waited = waited + 1;
                ready_waits = ready_waits + 1;
            end
            if (seen_ready !== 1'b1) begin
                fail("ready stays low");
                abort = 1'b1;
            end
        end
    endtask

    task drive;
        input [2:0] op;
        begin
            cmd_valid = 1'b1;
            cmd_op = op;
            last_cmd_cycle = cycle;
            if (verbose)
                $display("%0d: command %0d slot %0d key %h %h %h %b%b%b ready %b settled %b count %0d free %0d",
                         cycle, op, cmd_slot, key_comm, key_src, key_tag, key_any_src, key_any_tag, key_all,
                         ready, settled, count, free_count);
            commands = commands + 1;
            group_commands = group_commands + 1;
            @(negedge clk);
            cmd_valid = 1'b0;
            inject_bank = 1'b0;
            inject_handle = 1'b0;
            inject_double = 1'b0;
            inject_group = 3'd0;
            key_any_src = 1'b0;
            key_any_tag = 1'b0;
            key_all = 1'b0;
            cmd_op = 3'd7;
        end
    endtask

    // waits for the result of the last command, and returns in its cycle
    task wait_last;
        integer waited;
        begin
            waited = 0;
            while (!(seen_valid === 1'b1 && q_n == 1) && q_n > 0 && waited < RESULT_WAIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (q_n > 0 && !(seen_valid === 1'b1 && q_n == 1)) begin
                fail("no result for the last command");
                abort = 1'b1;
                q_n = 0;
            end
        end
    endtask

    task settle;
        integer waited;
        begin
            waited = 0;
            while (!(q_n == 0 && seen_settled === 1'b1 && cycle - last_cmd_cycle >= 3) && waited < SETTLE_WAIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (!(q_n == 0 && seen_settled === 1'b1)) begin
                fail("the lane does not settle");
                abort = 1'b1;
                q_n = 0;
            end else begin
                for (waited = 0; waited < SLOTS; waited = waited + 1)
                    released[waited] = 1'b0;
                $sformat(line, "settled: count %0d free_count %0d broken %0d, wanted %0d %0d %0d",
                         count, free_count, broken, n_list, SLOTS - n_list, exp_broken);
                check(count == n_list && free_count == SLOTS - n_list && broken == exp_broken, line);
                if (n_list > 0) begin
                    $sformat(line, "settled: head stamp %h, wanted %h", head_stamp, e_stamp[list[0]]);
                    check(head_stamp == e_stamp[list[0]], line);
                end
            end
        end
    endtask

    task counts_check;
        begin
            $sformat(line, "ECC pulses: corrected %0d uncorrected %0d, wanted %0d and at least %0d",
                     act_corrected, act_uncorrected, exp_corrected, exp_uncorrected);
            check(act_corrected == exp_corrected &&
                  (exp_uncorrected == 0 ? act_uncorrected == 0 : act_uncorrected >= exp_uncorrected), line);
        end
    endtask

    // INSERT of a new entry; inj 0 none, 1 bank word, 2 handle word
    task insert_full;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        input integer inj;
        input        double;
        input [2:0]  group;
        input integer want_slot;
        integer id, target;
        begin
            if (!abort) begin
                wait_ready;
                id = e_next;
                e_next = (e_next + 1) % ENTRIES;
                e_comm[id] = comm;
                e_src[id] = src;
                e_tag[id] = tag;
                e_stamp[id] = stamp_next;
                e_handle[id] = urand(1 << 20);
                e_slot[id] = -1;
                e_bank[id] = 0;
                e_hword[id] = 0;
                stamp_next = stamp_next + 28'd1 + urand(3);
                if (inj == 1) begin
                    target = (n_list > 0) ? list[n_list-1] : id;
                    if (mark_of(double, group, 1'b0) > e_bank[target])
                        e_bank[target] = mark_of(double, group, 1'b0);
                end
                if (inj == 2)
                    e_hword[id] = mark_of(double, group, 1'b1);
                list[n_list] = id;
                n_list = n_list + 1;
                last_insert_id = id;
                push_expect(K_INSERT, id, 0, 0, want_slot, 1'b0);
                key_comm = comm;
                key_src = src;
                key_tag = tag;
                ins_stamp = e_stamp[id];
                ins_handle = e_handle[id];
                inject_bank = (inj == 1);
                inject_handle = (inj == 2);
                inject_double = double;
                inject_group = group;
                drive(OP_INSERT);
            end
        end
    endtask

    task insert;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        begin
            insert_full(comm, src, tag, 0, 1'b0, 3'd0, -1);
        end
    endtask

    // WALK with the model's answer; returns in the cycle of the result with
    // the index of the entry found, -1 for none, -2 for a check error
    integer found;

    task walk_full;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        input        any_src;
        input        any_tag;
        input        all;
        integer i, last, id, end_code, bad, repaired;
        begin
            found = -1;
            if (!abort) begin
                wait_ready;
                found = first_fit(comm, src, tag, any_src, any_tag, all);
                last = (found >= 0) ? found : n_list - 1;
                end_code = (found >= 0) ? END_MATCH : END_NONE;
                bad = -1;
                repaired = 0;
                for (i = 0; i <= last && bad < 0; i = i + 1) begin
                    id = list[i];
                    if (e_bank[id] == 2) begin
                        bad = id;
                        end_code = END_BANK;
                    end else if (e_hword[id] == 2 && i == found) begin
                        bad = id;
                        end_code = END_HANDLE;
                    end else begin
                        if (e_hword[id] == 2)
                            fail("testbench: a walk passes an uncorrectable handle word");
                        if (e_bank[id] == 1) begin
                            e_bank[id] = 0;
                            exp_corrected = exp_corrected + 1;
                            repaired = 1;
                        end
                        if (e_hword[id] == 1) begin
                            e_hword[id] = 0;
                            exp_corrected = exp_corrected + 1;
                            repaired = 1;
                        end
                    end
                end
                if (bad >= 0) begin
                    exp_uncorrected = exp_uncorrected + 1;
                    if (end_code == END_BANK)
                        exp_broken = 1'b1;
                    push_expect(K_WALK, bad, 0, end_code, -1, 1'b0);
                    found = -2;
                end else begin
                    // the word read behind a match may be checked as well
                    if (found >= 0 && found + 1 < n_list)
                        if (e_bank[list[found+1]] != 0 || e_hword[list[found+1]] != 0)
                            repaired = 1;
                    push_expect(K_WALK, (found >= 0) ? list[found] : -1,
                                (found >= 0) ? found + 1 : n_list, end_code, -1, !repaired);
                end
                key_comm = comm;
                key_src = src;
                key_tag = tag;
                key_any_src = any_src;
                key_any_tag = any_tag;
                key_all = all;
                drive(OP_WALK);
                wait_last;
            end
        end
    endtask

    task walk;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        begin
            walk_full(comm, src, tag, 1'b0, 1'b0, 1'b0);
        end
    endtask

    // WALK for the entry at an index, by its own key
    task walk_at;
        input integer index;
        integer id;
        begin
            id = list[index];
            walk(e_comm[id], e_src[id], e_tag[id]);
        end
    endtask

    // REMOVE of the entry found by the last walk
    task remove_full;
        input integer inj;
        input         double;
        input [2:0]   group;
        integer id, i, pred;
        begin
            if (!abort) begin
                if (found < 0) begin
                    fail("testbench: REMOVE without a match");
                end else begin
                    wait_ready;
                    id = list[found];
                    pred = (found > 0) ? list[found-1] : -1;
                    if (inj == 1 && pred >= 0 && mark_of(double, group, 1'b0) > e_bank[pred])
                        e_bank[pred] = mark_of(double, group, 1'b0);
                    if (inj == 2 && e_slot[id] >= 0)
                        free_mark[e_slot[id]] = mark_of(double, group, 1'b1);
                    for (i = found; i < n_list - 1; i = i + 1)
                        list[i] = list[i+1];
                    n_list = n_list - 1;
                    if (e_slot[id] >= 0) begin
                        owner[e_slot[id]] = -1;
                        released[e_slot[id]] = 1'b1;
                    end
                    inject_bank = (inj == 1);
                    inject_handle = (inj == 2);
                    inject_double = double;
                    inject_group = group;
                    drive(OP_REMOVE);
                    found = -1;
                end
            end
        end
    endtask

    task remove;
        begin
            remove_full(0, 1'b0, 3'd0);
        end
    endtask

    // walk for the entry at an index and remove it in the cycle of the result
    task take_at;
        input integer index;
        begin
            walk_at(index);
            if (found >= 0)
                remove;
        end
    endtask

    task read_slot;
        input integer slot;
        integer id, end_code;
        begin
            if (!abort) begin
                wait_ready;
                id = owner[slot];
                end_code = 0;
                if (released[slot])
                    fail("testbench: READ of a slot whose release may be pending");
                if (id >= 0 && e_bank[id] == 2)
                    end_code = END_BANK;
                else if (id >= 0 && e_hword[id] == 2)
                    end_code = END_HANDLE;
                push_expect(K_READ, id, 0, end_code, slot, 1'b0);
                cmd_slot = slot;
                drive(OP_READ);
                wait_last;
            end
        end
    endtask

    integer clear_low = 0;

    task clear;
        integer waited;
        begin
            if (!abort) begin
                wait_ready;
                model_empty;
                exp_broken = 1'b0;
                drive(OP_CLEAR);
                waited = 1;
                while (seen_ready !== 1'b1 && waited < READY_WAIT) begin
                    @(negedge clk);
                    waited = waited + 1;
                end
                clear_low = waited;
                if (seen_ready !== 1'b1) begin
                    fail("ready stays low after CLEAR");
                    abort = 1'b1;
                end
            end
        end
    endtask

    // every entry walked for by its own key
    task verify_all;
        input integer stride;
        integer i;
        begin
            for (i = 0; i < n_list && !abort; i = i + stride)
                walk_at(i);
            if (n_list > 0 && !abort)
                walk_at(n_list - 1);
            walk(16'hDEAD, 16'hBEEF, 31'h7FFF_FFFF);
        end
    endtask

    task idle;
        input integer n;
        begin
            repeat (n) @(negedge clk);
        end
    endtask

    task fresh;
        begin
            abort = 1'b0;
            scrub_on = 1'b0;
            clear;
            settle;
        end
    endtask

    // fill to n entries with distinct tags from first_tag, back to back
    task fill;
        input integer n;
        input [30:0]  first_tag;
        integer i;
        begin
            for (i = 0; n_list < n && !abort; i = i + 1) begin
                if (SLOTS - n_list <= 8)
                    settle;
                insert(16'd1 + (i % 3 == 2), 16'd3 + 16'd8 * (i % 4), first_tag + i);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------
    task reset_lane;
        integer waited;
        begin
            rst = 1'b1;
            cmd_valid = 1'b0;
            scrub_on = 1'b0;
            repeat (8) @(negedge clk);
            rst = 1'b0;
            q_n = 0;
            model_empty;
            exp_broken = 1'b0;
            waited = 0;
            while (seen_ready !== 1'b1 && waited < START_WAIT) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (seen_ready !== 1'b1) begin
                fail("ready stays low after reset");
                abort = 1'b1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Random traffic
    // ------------------------------------------------------------------------
    task random_traffic;
        input integer n;
        integer i, r, burst, k, id, pick;
        begin
            for (i = 0; i < n && !abort; i = i + 1) begin
                r = urand(100);
                if ((n_list == 0 || r < 35) && n_list < 480) begin
                    burst = 1 + urand(4);
                    for (k = 0; k < burst && n_list < 480; k = k + 1)
                        insert(16'd1 + urand(2), 16'd3 + 16'd8 * urand(4), urand(8));
                end else if (r < 85) begin
                    pick = urand(100);
                    id = list[urand(n_list)];
                    if (pick < 50)
                        walk(e_comm[id], e_src[id], e_tag[id]);
                    else if (pick < 65)
                        walk_full(e_comm[id], 16'hFFFF, e_tag[id], 1'b1, 1'b0, 1'b0);
                    else if (pick < 75)
                        walk_full(e_comm[id], e_src[id], 31'd0, 1'b0, 1'b1, 1'b0);
                    else if (pick < 80)
                        walk_full(16'd0, 16'd0, 31'd0, 1'b0, 1'b0, 1'b1);
                    else
                        walk(16'd1 + urand(2), 16'd3 + 16'd8 * urand(5), urand(10));
                    if (found >= 0 && urand(100) < 75)
                        remove;
                end else if (r < 92) begin
                    k = urand(SLOTS);
                    if (urand(2) && n_list > 0)
                        read_slot(e_slot[list[urand(n_list)]]);
                    else if (!released[k])
                        read_slot(k);
                end else if (r < 98) begin
                    idle(urand(4));
                end else if (r < 99) begin
                    scrub_on = ~scrub_on;
                end else begin
                    settle;
                    if (urand(20) == 0) begin
                        clear;
                        settle;
                    end
                end
            end
            settle;
        end
    endtask

    // ------------------------------------------------------------------------
    // Scrub race
    // ------------------------------------------------------------------------
    // A carries a single-bit error in its next field with the scrub off.
    // The scrub is then started and B is inserted d cycles later, so that
    // for one d the scrub reads A in the cycle its relink to B leaves the
    // queue. The lane is reset for every d, so the sweep starts alike.
    integer race_early = 0;
    integer race_first_early = -1;
    integer race_trials = 0;

    task race_trial;
        input integer d;
        integer id_a, mark;
        begin
            reset_lane;
            settle;
            insert_full(16'd7, 16'd5, 31'd100, 1, 1'b0, 3'd2, -1);
            id_a = last_insert_id;
            settle;
            mark = act_corrected;
            scrub_on = 1'b1;
            idle(d);
            wait_ready;
            if (act_corrected != mark) begin
                race_early = race_early + 1;
                if (race_first_early < 0)
                    race_first_early = d;
            end
            insert(16'd7, 16'd5, 31'd101);
            settle;
            idle(64);
            scrub_on = 1'b0;
            settle;
            // A was repaired by the sweep or rewritten by the relink
            $sformat(line, "scrub race at %0d cycles: %0d corrections for one damaged word", d,
                     act_corrected - mark);
            check(act_corrected - mark <= 1, line);
            e_bank[id_a] = 0;
            exp_corrected = exp_corrected + (act_corrected - mark);
            walk(16'd7, 16'd5, 31'd101);
            walk(16'd7, 16'd5, 31'd100);
            walk(16'd7, 16'd5, 31'd102);
            settle;
            race_trials = race_trials + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Groups
    // ------------------------------------------------------------------------
    integer i, j, d, id, slot_a, slot_b, pos, mark, ready_low, n0;
    reg [27:0] stamp_a;

    initial begin
        verbose = $test$plusargs("verbose");
        if ($value$plusargs("plant=%d", plant))
            $display("planted fault %0d", plant);
        if ($value$plusargs("seed=%d", seed) | $value$plusargs("cmds=%d", random_cmds))
            $display("seed %0d, %0d random commands", seed, random_cmds);
        rng = rng ^ seed * 32'h9E37_79B9;
        if (rng == 0)
            rng = 32'h1;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            e_slot[i] = -1;
            e_bank[i] = 0;
            e_hword[i] = 0;
        end
        model_empty;
        @(negedge clk);

        // ---------------------------------------------------------------- reset
        group_begin("reset");
        reset_lane;
        $sformat(line, "after reset: count %0d free_count %0d broken %0d settled %0d",
                 count, free_count, broken, settled);
        check(count == 0 && free_count == SLOTS && broken == 1'b0 && settled == 1'b1, line);
        insert(16'd1, 16'd2, 31'd3);
        walk(16'd1, 16'd2, 31'd3);
        settle;
        counts_check;
        group_end;

        // ---------------------------------------------------------------- walks
        group_begin("walk at every position");
        fresh;
        walk(16'd1, 16'd3, 31'd5);
        $sformat(line, "empty bucket: found %0d", found);
        check(found == -1, line);
        walk_full(16'd0, 16'd0, 31'd0, 1'b0, 1'b0, 1'b1);
        fill(40, 31'd1000);
        settle;
        for (i = 0; i < n_list; i = i + 1)
            walk_at(i);
        walk(16'd1, 16'd3, 31'd999);
        walk(16'd3, 16'd3, 31'd1000);
        walk(16'd1, 16'd4, 31'd1000);
        // a key held by several entries gives the first
        insert(16'd1, 16'd3, 31'd1004);
        insert(16'd1, 16'd3, 31'd1000);
        walk(16'd1, 16'd3, 31'd1004);
        walk(16'd1, 16'd3, 31'd1000);
        settle;
        counts_check;
        group_end;

        group_begin("any-source, any-tag and match-all");
        fresh;
        for (i = 0; i < 24; i = i + 1)
            insert(16'd1 + (i % 2), 16'd3 + 16'd8 * (i % 3), 31'd50 + (i % 5));
        settle;
        for (i = 0; i < 6; i = i + 1) begin
            walk_full(16'd1 + (i % 2), 16'hFFFF, 31'd50 + i, 1'b1, 1'b0, 1'b0);
            walk_full(16'd1 + (i % 2), 16'd3 + 16'd8 * (i % 3), 31'd0, 1'b0, 1'b1, 1'b0);
            walk_full(16'd1 + (i % 2), 16'hFFFF, 31'd0, 1'b1, 1'b1, 1'b0);
        end
        walk_full(16'd9, 16'hFFFF, 31'd0, 1'b1, 1'b1, 1'b0);
        walk_full(16'd2, 16'd4, 31'd0, 1'b0, 1'b1, 1'b0);
        walk_full(16'd1, 16'hFFFF, 31'd99, 1'b1, 1'b0, 1'b0);
        walk_full(16'd9, 16'd9, 31'd9, 1'b0, 1'b0, 1'b1);
        // wildcards deep in the bucket
        insert(16'd5, 16'd11, 31'd77);
        walk_full(16'd5, 16'hFFFF, 31'd77, 1'b1, 1'b0, 1'b0);
        walk_full(16'd5, 16'd11, 31'd0, 1'b0, 1'b1, 1'b0);
        walk_full(16'd5, 16'd0, 31'd0, 1'b1, 1'b1, 1'b0);
        take_at(0);
        walk_full(16'd0, 16'd0, 31'd0, 1'b0, 1'b0, 1'b1);
        settle;
        counts_check;
        group_end;

        // ---------------------------------------------------------------- inserts
        group_begin("inserts");
        fresh;
        insert(16'd2, 16'd6, 31'd1);
        settle;
        walk(16'd2, 16'd6, 31'd1);
        insert(16'd2, 16'd6, 31'd2);
        settle;
        walk(16'd2, 16'd6, 31'd2);
        walk(16'd2, 16'd6, 31'd1);
        for (i = 3; i < 20; i = i + 1)
            insert(16'd2, 16'd6, i);
        settle;
        verify_all(1);
        // an insert into a bucket emptied by removals loads the head stamp
        while (n_list > 0 && !abort)
            take_at(0);
        settle;
        insert(16'd2, 16'd6, 31'd30);
        settle;
        insert(16'd2, 16'd6, 31'd31);
        walk(16'd2, 16'd6, 31'd31);
        settle;
        counts_check;
        group_end;

        // ---------------------------------------------------------------- timing
        group_begin("timing of a match at entry n");
        fresh;
        fill(SLOTS, 31'd20000);
        settle;
        for (i = 0; i < 12; i = i + 1)
            walk_at(i);
        // walks from a settled lane, whose head is read ahead
        for (i = 0; i < 4; i = i + 1) begin
            settle;
            repeat (2) @(negedge clk);
            walk_at(i);
        end
        walk_at(15);
        walk_at(63);
        walk_at(255);
        walk_at(SLOTS - 1);
        $display("timing: match at entry 1 in %0d cycles", lat_match_min);
        walk(16'd1, 16'd3, 31'd1);
        $display("timing: no match in %0d entries in %0d cycles (not checked)", lat_none_count, lat_none_last);
        walk_full(16'd0, 16'd0, 31'd0, 1'b0, 1'b0, 1'b1);
        $display("timing: match-all at entry 1 in %0d cycles", last_latency);
        $display("timing: res_position %0d for a walk of all 512 entries (not checked)", position_full);
        check(lat_checked > 0, "timing: no walk timed");
        check(lat_ahead > 0, "timing: no walk timed with the head read ahead");
        settle;
        counts_check;
        $display("timing: %0d walks timed (%0d with the head read ahead), match latency %0d to %0d cycles, INSERT result %0d to %0d cycles (not checked)",
                 lat_checked, lat_ahead, lat_match_min, lat_match_max, lat_insert_min, lat_insert_max);
        group_end;

        // ---------------------------------------------------------------- removals
        group_begin("removals at head, middle and tail");
        fresh;
        fill(12, 31'd300);
        settle;
        // head
        slot_a = e_slot[list[0]];
        take_at(0);
        settle;
        insert_full(16'd4, 16'd4, 31'd400, 0, 1'b0, 3'd0, slot_a);
        settle;
        verify_all(1);
        // middle
        slot_a = e_slot[list[5]];
        take_at(5);
        settle;
        insert_full(16'd4, 16'd4, 31'd401, 0, 1'b0, 3'd0, slot_a);
        settle;
        verify_all(1);
        // tail, then an insert behind the new tail
        take_at(n_list - 1);
        settle;
        insert(16'd4, 16'd4, 31'd402);
        settle;
        verify_all(1);
        take_at(n_list - 1);
        take_at(n_list - 1);
        settle;
        verify_all(1);
        // down to one entry, then the last
        while (n_list > 1 && !abort)
            take_at(n_list / 2);
        settle;
        take_at(0);
        settle;
        walk(16'd4, 16'd4, 31'd402);
        insert(16'd4, 16'd4, 31'd403);
        insert(16'd4, 16'd4, 31'd404);
        settle;
        verify_all(1);
        counts_check;
        group_end;

        // ---------------------------------------------------------------- back to back
        group_begin("back-to-back middle removals");
        fresh;
        fill(40, 31'd500);
        settle;
        // ascending: each predecessor relinked just before
        for (i = 0; i < 6; i = i + 1)
            take_at(8);
        // descending: each successor removed just before
        for (i = 0; i < 6; i = i + 1)
            take_at(20 - i);
        // with an insert into the walked bucket behind every removal
        for (i = 0; i < 8; i = i + 1) begin
            take_at(3 + 2 * i);
            insert(16'd6, 16'd6, 31'd600 + i);
            walk(16'd6, 16'd6, 31'd600 + i);
        end
        verify_all(1);
        settle;
        verify_all(1);
        counts_check;
        group_end;

        group_begin("removal behind a removal or an insert");
        fresh;
        fill(40, 31'd700);
        settle;
        for (i = 0; i < 4; i = i + 1) begin
            // removal of the successor right behind a removal
            take_at(4);
            take_at(4);
            // removal of the predecessor right behind a removal
            take_at(6);
            take_at(5);
            // two head removals
            take_at(0);
            take_at(0);
            // the old tail removed right behind an insert
            insert(16'd8, 16'd8, 31'd800 + 4 * i);
            take_at(n_list - 2);
            // the new tail removed right behind its insert
            insert(16'd8, 16'd8, 31'd801 + 4 * i);
            take_at(n_list - 1);
            insert(16'd8, 16'd8, 31'd802 + 4 * i);
            insert(16'd8, 16'd8, 31'd803 + 4 * i);
            take_at(n_list - 2);
            verify_all(1);
        end
        // a removal behind an insert into an empty bucket
        while (n_list > 0 && !abort)
            take_at(0);
        insert(16'd8, 16'd8, 31'd900);
        take_at(0);
        insert(16'd8, 16'd8, 31'd901);
        insert(16'd8, 16'd8, 31'd902);
        take_at(0);
        take_at(0);
        settle;
        verify_all(1);
        counts_check;
        group_end;

        // ---------------------------------------------------------------- forwarding
        group_begin("forwarding of queued writes");
        fresh;
        // walks right behind inserts into empty and non-empty buckets
        insert(16'd9, 16'd1, 31'd1);
        walk(16'd9, 16'd1, 31'd1);
        insert(16'd9, 16'd1, 31'd2);
        walk(16'd9, 16'd1, 31'd2);
        for (i = 3; i < 40; i = i + 1) begin
            insert(16'd9, 16'd1, i);
            if (i % 3 == 0)
                walk(16'd9, 16'd1, i);
            if (i % 5 == 0)
                walk(16'd9, 16'd1, i - 1);
        end
        // a walk through a predecessor whose relink is queued
        for (i = 0; i < 8; i = i + 1) begin
            take_at(2 + i);
            walk_at(n_list - 1);
            take_at(1 + i);
            walk_at(1 + i);
        end
        // queued inserts, removals and walks mixed
        for (i = 0; i < 20; i = i + 1) begin
            insert(16'd9, 16'd2, 31'd100 + i);
            insert(16'd9, 16'd2, 31'd200 + i);
            take_at(n_list - 2);
            walk_at(n_list - 1);
            take_at(urand(n_list));
        end
        settle;
        verify_all(1);
        counts_check;
        group_end;

        group_begin("full write queue");
        fresh;
        fill(3, 31'd40);
        settle;
        ready_low = 0;
        n0 = ready_waits;
        for (i = 0; i < 24; i = i + 1)
            insert(16'd3, 16'd3, 31'd50 + i);
        ready_low = ready_waits - n0;
        walk(16'd3, 16'd3, 31'd73);
        $display("full write queue: ready low for %0d cycles in a burst of 24 inserts", ready_low);
        check(ready_low > 0, "a burst of inserts never fills the write queue");
        walk(16'd3, 16'd3, 31'd50);
        verify_all(1);
        // bursts again with walks and removals behind them
        for (j = 0; j < 6; j = j + 1) begin
            for (i = 0; i < 10; i = i + 1)
                insert(16'd3, 16'd4, 31'd1000 + 10 * j + i);
            walk(16'd3, 16'd4, 31'd1000 + 10 * j + 9);
            if (found >= 0)
                remove;
            take_at(n_list - 3);
            for (i = 0; i < 6; i = i + 1)
                insert(16'd3, 16'd5, 31'd2000 + 10 * j + i);
            take_at(n_list - 1);
            take_at(0);
        end
        settle;
        verify_all(1);
        counts_check;
        group_end;

        // ---------------------------------------------------------------- read
        group_begin("READ of live and free slots");
        fresh;
        fill(20, 31'd3000);
        settle;
        for (i = 0; i < n_list; i = i + 1)
            read_slot(e_slot[list[i]]);
        j = 0;
        for (i = 0; i < SLOTS && j < 20; i = i + 7)
            if (owner[i] < 0) begin
                read_slot(i);
                j = j + 1;
            end
        slot_a = e_slot[list[4]];
        take_at(4);
        settle;
        read_slot(slot_a);
        // a READ right behind an insert and right behind a removal
        insert(16'd1, 16'd1, 31'd3100);
        wait_last;
        @(negedge clk);
        read_slot(e_slot[last_insert_id]);
        take_at(3);
        read_slot(e_slot[list[2]]);
        read_slot(e_slot[list[3]]);
        settle;
        for (i = 0; i < n_list; i = i + 1)
            read_slot(e_slot[list[i]]);
        counts_check;
        group_end;

        // ---------------------------------------------------------------- clear
        group_begin("CLEAR");
        fresh;
        fill(50, 31'd4000);
        take_at(20);
        clear;
        $display("CLEAR: ready low for %0d cycles", clear_low);
        $sformat(line, "CLEAR held ready low for %0d cycles, wanted %0d to %0d", clear_low, CLEAR_LEAST, CLEAR_MOST);
        check(clear_low >= CLEAR_LEAST && clear_low <= CLEAR_MOST, line);
        settle;
        walk(16'd1, 16'd3, 31'd4000);
        walk_full(16'd0, 16'd0, 31'd0, 1'b0, 1'b0, 1'b1);
        // every slot usable after CLEAR
        fill(SLOTS, 31'd5000);
        settle;
        verify_all(37);
        clear;
        settle;
        insert(16'd1, 16'd1, 31'd1);
        walk(16'd1, 16'd1, 31'd1);
        settle;
        counts_check;
        group_end;

        // ---------------------------------------------------------------- settled
        group_begin("settled");
        fresh;
        fill(10, 31'd6000);
        settle;
        for (i = 0; i < 6; i = i + 1) begin
            take_at(3);
            settle;
            take_at(0);
            settle;
            insert(16'd2, 16'd2, 31'd6100 + i);
            settle;
        end
        // free_count counts a released slot only once it is back
        walk_at(2);
        remove;
        mark = 0;
        for (i = 0; i < 40; i = i + 1) begin
            if (seen_settled === 1'b1 && cycle - last_cmd_cycle >= 3 && free_count != SLOTS - n_list)
                mark = mark + 1;
            @(negedge clk);
        end
        $sformat(line, "settled high in %0d cycles while free_count lacked a released slot", mark);
        check(mark == 0, line);
        settle;
        counts_check;
        group_end;

        // ---------------------------------------------------------------- single-bit errors
        group_begin("single-bit error in a bank word");
        fresh;
        fill(12, 31'd7000);
        settle;
        // each field of the predecessor's relink, walked through at once and later
        for (i = 0; i < 8; i = i + 1) begin
            insert_full(16'd5, 16'd5, 31'd7100 + i, 1, 1'b0, i, -1);
            settle;
            walk(16'd5, 16'd5, 31'd7100 + i);
            walk(16'd5, 16'd5, 31'd7100 + i);
        end
        settle;
        counts_check;
        // next field of a walked word, then walks and removals through it
        insert_full(16'd5, 16'd6, 31'd7200, 1, 1'b0, 3'd2, -1);
        insert(16'd5, 16'd6, 31'd7201);
        insert(16'd5, 16'd6, 31'd7202);
        settle;
        pos = n_list - 4;
        walk(16'd5, 16'd6, 31'd7201);
        walk(16'd5, 16'd6, 31'd7202);
        take_at(pos + 1);
        walk(16'd5, 16'd6, 31'd7201);
        take_at(pos + 1);
        take_at(pos);
        verify_all(1);
        // a removal's relink
        walk_at(6);
        remove_full(1, 1'b0, 3'd2);
        settle;
        verify_all(1);
        take_at(5);
        verify_all(1);
        // the new entry of an empty bucket
        while (n_list > 0 && !abort)
            take_at(0);
        insert_full(16'd5, 16'd7, 31'd7300, 1, 1'b0, 3'd4, -1);
        settle;
        walk(16'd5, 16'd7, 31'd7300);
        insert(16'd5, 16'd7, 31'd7301);
        walk(16'd5, 16'd7, 31'd7301);
        settle;
        counts_check;
        // the relink of a damaged tail rewrites the whole word from the tail image
        while (n_list > 0 && !abort)
            take_at(0);
        insert_full(16'd5, 16'd7, 31'd7302, 1, 1'b0, 3'd2, -1);
        e_bank[last_insert_id] = 0;
        insert(16'd5, 16'd7, 31'd7303);
        settle;
        walk(16'd5, 16'd7, 31'd7303);
        walk(16'd5, 16'd7, 31'd7302);
        settle;
        counts_check;
        group_end;

        group_begin("single-bit error in a handle word");
        fresh;
        fill(6, 31'd7500);
        for (i = 0; i < 3; i = i + 1)
            insert_full(16'd6, 16'd6, 31'd7600 + i, 2, 1'b0, i, -1);
        insert_full(16'd6, 16'd6, 31'd7603, 2, 1'b0, 3'd5, -1);
        insert(16'd6, 16'd6, 31'd7604);
        settle;
        // matched entry, then entries behind it
        walk(16'd6, 16'd6, 31'd7600);
        walk(16'd6, 16'd6, 31'd7604);
        walk(16'd6, 16'd6, 31'd7601);
        walk(16'd6, 16'd6, 31'd7602);
        settle;
        verify_all(1);
        counts_check;
        group_end;

        group_begin("stamp error behind a removed head");
        fresh;
        for (i = 0; i < 4; i = i + 1) begin
            fill(3, 31'd7700 + 10 * i);
            insert_full(16'd7, 16'd7, 31'd7800 + i, 1, 1'b0, 3'd1, -1);
            settle;
            // two heads go, and the second one's successor has stamp bit 0 flipped
            take_at(0);
            take_at(0);
            settle;
            walk_at(0);
            walk_at(1);
            settle;
            counts_check;
            while (n_list > 0 && !abort)
                take_at(0);
            settle;
        end
        group_end;

        group_begin("single-bit error in the free chain");
        fresh;
        fill(10, 31'd7900);
        settle;
        slot_a = e_slot[list[3]];
        slot_b = e_slot[list[6]];
        walk_at(3);
        remove_full(2, 1'b0, 3'd2);
        take_at(5);
        settle;
        insert_full(16'd8, 16'd8, 31'd7950, 0, 1'b0, 3'd0, slot_b);
        insert_full(16'd8, 16'd8, 31'd7951, 0, 1'b0, 3'd0, slot_a);
        insert(16'd8, 16'd8, 31'd7952);
        insert(16'd8, 16'd8, 31'd7953);
        settle;
        if (free_mark[slot_a] != 0)
            free_mark[slot_a] = 0;
        exp_corrected = exp_corrected + 1;
        verify_all(1);
        counts_check;
        group_end;

        // ---------------------------------------------------------------- double-bit errors
        group_begin("double-bit error in a bank word");
        fresh;
        fill(10, 31'd8000);
        insert_full(16'd1, 16'd9, 31'd8100, 1, 1'b1, 3'd4, -1);
        settle;
        walk_at(3);
        walk(16'd1, 16'd9, 31'd8100);
        $sformat(line, "a walk over a double-bit error gave %0d", found);
        check(found == -2, line);
        settle;
        for (i = 0; i < n_list; i = i + 1)
            read_slot(e_slot[list[i]]);
        settle;
        counts_check;
        clear;
        settle;
        // in the head word
        insert_full(16'd1, 16'd9, 31'd8200, 1, 1'b1, 3'd2, -1);
        insert(16'd1, 16'd9, 31'd8201);
        settle;
        walk(16'd1, 16'd9, 31'd8201);
        settle;
        counts_check;
        clear;
        settle;
        group_end;

        group_begin("double-bit error in a handle word");
        fresh;
        fill(8, 31'd8300);
        insert_full(16'd2, 16'd9, 31'd8400, 2, 1'b1, 3'd2, -1);
        insert_full(16'd2, 16'd9, 31'd8401, 2, 1'b1, 3'd1, -1);
        insert(16'd2, 16'd9, 31'd8402);
        settle;
        walk_at(2);
        walk(16'd2, 16'd9, 31'd8400);
        check(found == -2, "a walk to a matched entry with a double-bit handle error gave no check error");
        settle;
        read_slot(e_slot[list[8]]);
        read_slot(e_slot[list[9]]);
        read_slot(e_slot[list[7]]);
        take_at(6);
        walk(16'd2, 16'd9, 31'd8400);
        settle;
        counts_check;
        clear;
        settle;
        group_end;

        // ---------------------------------------------------------------- scrub
        group_begin("scrub of idle live slots");
        fresh;
        fill(40, 31'd9000);
        // a bank word and a handle word, neither walked
        insert_full(16'd3, 16'd9, 31'd9100, 1, 1'b0, 3'd3, -1);
        insert_full(16'd3, 16'd9, 31'd9101, 2, 1'b0, 3'd2, -1);
        settle;
        mark = act_corrected;
        scrub_on = 1'b1;
        idle(SWEEP);
        scrub_on = 1'b0;
        settle;
        $sformat(line, "scrub: %0d corrections in a sweep, wanted 2", act_corrected - mark);
        check(act_corrected - mark == 2, line);
        for (i = 0; i < n_list; i = i + 1) begin
            e_bank[list[i]] = 0;
            e_hword[list[i]] = 0;
        end
        exp_corrected = exp_corrected + 2;
        // a second sweep finds nothing, nor do walks
        scrub_on = 1'b1;
        idle(SWEEP);
        scrub_on = 1'b0;
        settle;
        verify_all(1);
        counts_check;
        // traffic with the scrub on
        scrub_on = 1'b1;
        for (i = 0; i < 30; i = i + 1) begin
            take_at(urand(n_list));
            insert(16'd3, 16'd10, 31'd9200 + i);
            idle(urand(6));
        end
        settle;
        idle(SWEEP);
        scrub_on = 1'b0;
        verify_all(1);
        counts_check;
        // a double-bit error found by the sweep
        insert_full(16'd3, 16'd11, 31'd9300, 1, 1'b1, 3'd5, -1);
        insert(16'd3, 16'd11, 31'd9301);
        settle;
        mark = act_uncorrected;
        scrub_on = 1'b1;
        idle(SWEEP);
        scrub_on = 1'b0;
        exp_broken = 1'b1;
        settle;
        $sformat(line, "scrub: %0d uncorrectable words reported for one", act_uncorrected - mark);
        check(act_uncorrected - mark >= 1, line);
        exp_uncorrected = exp_uncorrected + 1;
        clear;
        settle;
        counts_check;
        group_end;

        group_begin("scrub read beside a relink");
        for (d = 0; d < 600 && race_early < 3 && !abort; d = d + 1)
            race_trial(d);
        $display("scrub race: %0d trials, the sweep first reached A before B's insert at %0d cycles", race_trials,
                 race_first_early);
        check(race_first_early >= 0, "scrub race: the sweep never reached the damaged word");
        counts_check;
        group_end;

        // ---------------------------------------------------------------- random
        group_begin("random back-to-back traffic");
        reset_lane;
        settle;
        random_traffic(random_cmds);
        verify_all(1);
        counts_check;
        $display("random: %0d commands, %0d cycles of commands waiting for ready", commands, ready_waits);
        group_end;

        $display("%0d checks, %0d commands", checks, commands);
        $display("%0d passed, %0d failed", groups_passed, groups_failed);
        if (groups_failed == 0)
            $display("PASS tb_bucket_lane");
        else begin
            $display("FAIL tb_bucket_lane");
            $fatal(1, "tb_bucket_lane failed");
        end
        $finish;
    end

    initial begin
        #400000000;
        $display("ERROR: time-out in group %0s", group_name);
        $display("FAIL tb_bucket_lane");
        $fatal(1, "time-out");
    end

endmodule

`default_nettype wire
