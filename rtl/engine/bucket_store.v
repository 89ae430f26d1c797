// ============================================================================
// bucket_store.v : unexpected-header store of eight bucket lanes
// ============================================================================
`default_nettype none

module bucket_store #(
    parameter STAMP_BITS = 28
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [1:0]   cmd_op,
    input  wire [15:0]  cmd_comm,
    input  wire [15:0]  cmd_src,
    input  wire [30:0]  cmd_tag,
    input  wire         cmd_any_tag,
    input  wire [19:0]  cmd_handle,

    output wire         rsp_valid,
    output wire [1:0]   rsp_status,
    output wire         rsp_bad,
    output wire [15:0]  rsp_comm,
    output wire [15:0]  rsp_src,
    output wire [30:0]  rsp_tag,
    output wire [19:0]  rsp_handle,
    output wire [7:0]   rsp_depth,

    output wire [79:0]  bank_free,
    output wire [27:0]  stamp_room,
    output wire [12:0]  live_count,
    output wire         ecc_corrected,
    output wire         ecc_uncorrected,
    output wire         settled,

    input  wire         inject_arm,
    input  wire         inject_double,
    input  wire [2:0]   inject_group,
    input  wire [1:0]   inject_sel
);

    localparam SB = STAMP_BITS;

    localparam [1:0] OP_INSERT = 2'd0;
    localparam [1:0] OP_MATCH  = 2'd1;
    localparam [1:0] OP_DRAIN  = 2'd2;

    localparam [2:0] LANE_WALK   = 3'd0;
    localparam [2:0] LANE_REMOVE = 3'd1;
    localparam [2:0] LANE_INSERT = 3'd2;
    localparam [2:0] LANE_READ   = 3'd3;
    localparam [2:0] LANE_CLEAR  = 3'd4;
    localparam [2:0] LANE_WRITE  = 3'd5;

    localparam [1:0] END_MATCH  = 2'd0;
    localparam [1:0] END_NONE   = 2'd1;
    localparam [1:0] END_BANK   = 2'd2;

    localparam [3:0] ST_START    = 4'd0;
    localparam [3:0] ST_IDLE     = 4'd1;
    localparam [3:0] ST_INSERT   = 4'd2;
    localparam [3:0] ST_WALK     = 4'd3;
    localparam [3:0] ST_TREE     = 4'd4;
    localparam [3:0] ST_REWALK   = 4'd5;
    localparam [3:0] ST_SCAN     = 4'd6;
    localparam [3:0] ST_PICK     = 4'd7;
    localparam [3:0] ST_FETCH    = 4'd8;
    localparam [3:0] ST_CLEAR    = 4'd9;
    localparam [3:0] ST_CLEARING = 4'd10;
    localparam [3:0] ST_FIX      = 4'd11;
    localparam [3:0] ST_FIX_SEND = 4'd12;
    localparam [3:0] ST_AGAIN    = 4'd13;
    localparam [3:0] ST_FETCH_FIX = 4'd14;

    // The oldest head is exact this many cycles after the last command that
    // could move a head: lane register, three tree levels. The stamp room
    // takes one cycle more.
    localparam [2:0] HEAD_EXACT = 3'd4;
    localparam [2:0] ROOM_EXACT = 3'd5;

    localparam [SB-1:0] HALF = {1'b1, {(SB - 1){1'b0}}};

    function [2:0] fold;
        input [15:0] src;
        fold = src[2:0] ^ src[5:3] ^ src[8:6] ^ src[11:9] ^ src[14:12] ^ {2'b00, src[15]};
    endfunction

    // a before b in arrival order
    function older;
        input [SB-1:0] a;
        input [SB-1:0] b;
        reg   [SB-1:0] diff;
        begin
            diff  = b - a;
            older = diff != {SB{1'b0}} && !diff[SB-1];
        end
    endfunction

    integer l;
    genvar g;

    // ---------------------------------------------------------------- state
    reg  [3:0]   state;
    reg  [1:0]   op_q;
    reg          any_q;
    reg  [7:0]   target;
    reg  [7:0]   walk_mask;
    reg  [7:0]   got;
    reg  [8:0]   walk_cycles;
    reg  [1:0]   tree_wait;

    reg  [SB-1:0] next_stamp;
    reg  [12:0]  live;
    reg  [2:0]   quiet;

    reg          bank_arm;
    reg          bank_two;
    reg  [2:0]   bank_group;
    reg          handle_arm;
    reg          handle_two;
    reg  [2:0]   handle_group;

    // drain recovery by slot scan
    reg          floor_valid;
    reg  [SB-1:0] floor;
    reg          bad_floor_valid;
    reg  [11:0]  bad_floor;
    reg  [7:0]   scan_left;
    reg  [7:0]   scan_mask;
    reg          scan_kept;
    reg  [2:0]   scan_lane;
    reg  [9:0]   scan_issue;
    reg  [9:0]   scan_back;
    reg          scan_found;
    reg  [SB-1:0] scan_stamp;
    reg  [2:0]   scan_best_lane;
    reg  [8:0]   scan_best_slot;
    reg          bad_found;
    reg  [11:0]  bad_at;
    reg          walk_found;
    reg  [2:0]   walk_lane;
    reg  [SB-1:0] walk_stamp;
    reg          fetch_bad;
    reg  [2:0]   fetch_lane;
    reg  [8:0]   fetch_slot;
    reg          fetch_sent;
    reg  [7:0]   held;

    // repair of walked words
    reg  [7:0]   fix_mask;
    reg  [1:0]   fix_tries;
    reg  [2:0]   fix_lane;
    reg  [8:0]   fix_slot;
    reg  [107:0] fix_raw;

    // ---------------------------------------------------------------- lanes
    reg  [7:0]   lane_valid;
    reg  [2:0]   lane_op;
    reg  [8:0]   lane_slot;
    reg          lane_all;
    reg          lane_bank;
    reg          lane_handle;

    wire [7:0]   lane_ready;
    wire [7:0]   res_valid;
    wire [15:0]  res_end;
    wire [7:0]   res_fix;
    wire [71:0]  res_next;
    wire [63:0]  res_check;
    wire [71:0]  res_slot;
    wire [223:0] res_stamp;
    wire [127:0] res_comm;
    wire [127:0] res_src;
    wire [247:0] res_tag;
    wire [159:0] res_handle;
    wire [7:0]   res_live;
    wire [71:0]  res_position;
    wire [79:0]  lane_count;
    wire [79:0]  lane_free;
    wire [223:0] head_stamp;
    wire [7:0]   lane_broken;
    wire [7:0]   lane_settled;
    wire [7:0]   lane_corrected;
    wire [7:0]   lane_uncorrected;

    // ---------------------------------------------------------------- command fields
    // The engine may move its command ports on after the take, so inserts
    // and walks made again after a repair use the copy taken here.
    reg  [15:0]  held_comm;
    reg  [15:0]  held_src;
    reg  [30:0]  held_tag;
    reg          held_any_tag;
    reg  [19:0]  held_handle;

    wire         taking      = state == ST_IDLE;
    wire [15:0]  key_comm    = taking ? cmd_comm    : held_comm;
    wire [15:0]  key_src     = taking ? cmd_src     : held_src;
    wire [30:0]  key_tag     = taking ? cmd_tag     : held_tag;
    wire         key_any_tag = taking ? cmd_any_tag : held_any_tag;
    wire [19:0]  key_handle  = taking ? cmd_handle  : held_handle;

    always @(posedge clk)
        if (cmd_valid && cmd_ready) begin
            held_comm    <= cmd_comm;
            held_src     <= cmd_src;
            held_tag     <= cmd_tag;
            held_any_tag <= cmd_any_tag;
            held_handle  <= cmd_handle;
        end

    wire         key_any_src = key_src == 16'hFFFF;
    wire [27:0]  new_stamp   = {{(28 - SB){1'b0}}, next_stamp};

    // ---------------------------------------------------------------- new entry and repair words
    // The new entry is encoded here once for the eight lanes. A repaired word
    // reaches its lane over the same key and insert fields.
    wire [7:0]   new_check;

    ecc_secded_enc #(.DW(100), .CW(8)) u_new_enc (
        .data  ({key_comm, key_src, key_tag, 9'd0, new_stamp}),
        .check (new_check)
    );

    wire [99:0]  fix_data;
    wire         fix_single;
    wire         fix_double;
    wire [7:0]   fix_recomputed;

    ecc_secded_dec #(.DW(100), .CW(8)) u_fix_dec (
        .data      (fix_raw[107:8]),
        .check     (fix_raw[7:0]),
        .corrected (fix_data),
        .single    (fix_single),
        .double    (fix_double)
    );

    ecc_secded_enc #(.DW(100), .CW(8)) u_fix_enc (
        .data  (fix_raw[107:8]),
        .check (fix_recomputed)
    );

    // A single error in the check bits leaves the data intact, and the
    // recomputed check bits are then the right ones.
    wire [6:0]   fix_syndrome    = fix_recomputed[6:0] ^ fix_raw[6:0];
    wire         fix_check_error = fix_single && (fix_syndrome & (fix_syndrome - 7'd1)) == 7'd0;
    wire [7:0]   fix_check       = fix_check_error ? fix_recomputed : fix_raw[7:0];
    wire         fix_send        = state == ST_FIX_SEND;

    wire [15:0]  lane_comm   = fix_send ? fix_data[99:84] : key_comm;
    wire [15:0]  lane_src    = fix_send ? fix_data[83:68] : key_src;
    wire [30:0]  lane_tag    = fix_send ? fix_data[67:37] : key_tag;
    wire [27:0]  lane_stamp  = fix_send ? fix_data[27:0] : new_stamp;
    wire [8:0]   lane_next   = fix_send ? fix_data[36:28] : 9'd0;
    wire [7:0]   lane_check  = fix_send ? fix_check : new_check;
    wire         lane_two    = lane_bank ? bank_two : handle_two;

    // groups that a relink writes: check, the lowest stamp bit and next
    wire         bank_relinkable = bank_group == 3'd0 || bank_group == 3'd2 ||
                                   (bank_group == 3'd1 && !bank_two);
    wire [2:0]   lane_group  = lane_bank ? bank_group : handle_group;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_lane
            bucket_lane u_lane (
                .clk           (clk),
                .rst           (rst),
                .cmd_valid     (lane_valid[g]),
                .cmd_op        (lane_op),
                .cmd_slot      (lane_slot),
                .key_comm      (lane_comm),
                .key_src       (lane_src),
                .key_tag       (lane_tag),
                .key_any_src   (key_any_src),
                .key_any_tag   (key_any_tag),
                .key_all       (lane_all),
                .ins_stamp     (lane_stamp),
                .ins_handle    (key_handle),
                .ins_next      (lane_next),
                .ins_check     (lane_check),
                .inject_bank   (lane_bank),
                .inject_handle (lane_handle),
                .inject_double (lane_two),
                .inject_group  (lane_group),
                .scrub_on      (1'b0),
                .ready         (lane_ready[g]),
                .res_valid     (res_valid[g]),
                .res_end       (res_end[2*g +: 2]),
                .res_fix       (res_fix[g]),
                .res_slot      (res_slot[9*g +: 9]),
                .res_stamp     (res_stamp[28*g +: 28]),
                .res_comm      (res_comm[16*g +: 16]),
                .res_src       (res_src[16*g +: 16]),
                .res_tag       (res_tag[31*g +: 31]),
                .res_next      (res_next[9*g +: 9]),
                .res_check     (res_check[8*g +: 8]),
                .res_handle    (res_handle[20*g +: 20]),
                .res_live      (res_live[g]),
                .res_position  (res_position[9*g +: 9]),
                .count         (lane_count[10*g +: 10]),
                .free_count    (lane_free[10*g +: 10]),
                .head_stamp    (head_stamp[28*g +: 28]),
                .broken        (lane_broken[g]),
                .settled       (lane_settled[g]),
                .corrected     (lane_corrected[g]),
                .uncorrected   (lane_uncorrected[g])
            );
        end
    endgenerate

    // ---------------------------------------------------------------- oldest head
    wire [7:0]   head_live;
    wire [223:0] head_key;
    wire [223:0] found_key;
    wire [7:0]   walk_hit;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_keys
            assign head_live[g]          = lane_count[10*g +: 10] != 10'd0 && !lane_broken[g];
            assign head_key[28*g +: 28]  = {{(28 - SB){1'b0}}, head_stamp[28*g +: SB]};
            assign found_key[28*g +: 28] = {{(28 - SB){1'b0}}, res_stamp[28*g +: SB]};
            assign walk_hit[g]           = walk_mask[g] && res_end[2*g +: 2] == END_MATCH;
        end
    endgenerate

    wire         oldest_found;
    wire [27:0]  oldest_key;
    wire [2:0]   oldest_lane;

    // One tree serves the heads and the walk's matches. The matches go in
    // in the cycle in which an any-source or drain walk ends, and come out
    // three cycles later, when ST_TREE decides. In that cycle the output is
    // not the oldest head, so the stamp room holds and the head view counts
    // as moved.
    wire         borrow;
    reg  [2:0]   borrow_pipe;
    wire         borrowed = borrow_pipe[2];

    always @(posedge clk)
        borrow_pipe <= rst ? 3'd0 : {borrow_pipe[1:0], borrow};

    bucket_tree #(.PW(1), .STAMP_BITS(SB)) u_oldest (
        .clk          (clk),
        .found        (borrow ? walk_hit : head_live),
        .last         (8'd0),
        .stamp        (borrow ? found_key : head_key),
        .payload      (8'd0),
        .best_found   (oldest_found),
        .best_last    (),
        .best_stamp   (oldest_key),
        .best_payload (),
        .best_lane    (oldest_lane)
    );

    wire         best_found = oldest_found;
    wire [27:0]  best_key   = oldest_key;
    wire [2:0]   best_lane  = oldest_lane;

    // ---------------------------------------------------------------- stamp room
    // The room is the oldest live stamp plus half the stamp space less the
    // next stamp. While a head has just moved it is a lower bound.
    // Right after an insert into the empty store the tree has no head yet,
    // and the stamp of that insert stands in for it.
    reg  [SB-1:0] room;
    reg  [SB-1:0] first_stamp;

    always @(posedge clk)
        if (!borrowed)
            room <= (oldest_found ? oldest_key[SB-1:0] : first_stamp) + HALF - next_stamp;

    wire room_exact = quiet >= ROOM_EXACT;
    wire head_exact = quiet >= HEAD_EXACT;

`ifndef SYNTHESIS
    // The room must stay a lower bound of the room from the live heads,
    // also in the cycle in which the tree gives a walk's match.
    integer      check_lane;
    reg          check_found;
    reg [SB-1:0] check_oldest;
    reg [SB-1:0] check_next;

    always @(*) begin
        check_found  = 1'b0;
        check_oldest = {SB{1'b0}};
        for (check_lane = 0; check_lane < 8; check_lane = check_lane + 1)
            if (head_live[check_lane] &&
                (!check_found || older(head_stamp[28*check_lane +: SB], check_oldest))) begin
                check_found  = 1'b1;
                check_oldest = head_stamp[28*check_lane +: SB];
            end
    end

    always @(posedge clk) begin
        check_next <= next_stamp;
        if (!rst && live != 13'd0 && check_found && room > check_oldest + HALF - check_next) begin
            $display("ERROR: bucket_store %m stamp room %0d above %0d", room, check_oldest + HALF - check_next);
            $stop;
        end
    end
`endif

    // ---------------------------------------------------------------- per-lane views
    reg  [9:0]   target_free;
    reg          target_broken;
    reg          target_ready;
    reg  [7:0]   walk_held;

    always @(*) begin
        target_free   = 10'd0;
        target_broken = 1'b0;
        target_ready  = 1'b0;
        for (l = 0; l < 8; l = l + 1)
            if (target[l]) begin
                target_free   = target_free   | lane_free[10*l +: 10];
                target_broken = target_broken | lane_broken[l];
                target_ready  = target_ready  | lane_ready[l];
            end
        for (l = 0; l < 8; l = l + 1)
            walk_held[l] = op_q == OP_DRAIN && walk_mask[l] && got[l] && res_end[2*l +: 2] == 2'd3;
    end

    // A drain that meets an uncorrectable handle word at a head holds that
    // lane back for the slot scan, which emits the entry only after every
    // readable header, as for a broken lane.
    wire [7:0]  scan_set    = lane_broken | held;
    wire [7:0]  scan_now    = scan_set | walk_held;

    wire        all_ready   = &lane_ready;
    wire        any_broken  = |lane_broken;
    wire [7:0]  oldest_hot  = 8'd1 << oldest_lane;
    wire [7:0]  got_now     = got | (res_valid & walk_mask);
    wire        walk_done   = (got_now & walk_mask) == walk_mask;

    // a walk result that needs no tree: the lane of the oldest head matched
    // at its head
    reg  [7:0]  early_hit;
    reg  [7:0]  walk_error;
    reg  [7:0]  walk_broke;

    always @(*) begin
        for (l = 0; l < 8; l = l + 1) begin
            early_hit[l]  = res_valid[l] && oldest_hot[l] && walk_mask[l] && walk_hit[l] &&
                            res_position[9*l +: 9] == 9'd1;
            walk_error[l] = walk_mask[l] && res_end[2*l + 1];
            walk_broke[l] = walk_mask[l] && res_end[2*l +: 2] == END_BANK;
        end
    end

    wire        early       = (any_q || op_q == OP_DRAIN) && head_exact && oldest_found && scan_set == 8'd0 &&
                              early_hit != 8'd0;
    wire        target_hit  = (res_valid & target) != 8'd0;
    wire        target_fix  = (res_valid & res_fix & target) != 8'd0;
    wire [7:0]  fix_now     = fix_mask | (res_valid & res_fix & walk_mask);
    wire        fix_limit   = fix_tries == 2'd3;
    reg  [2:0]  fix_first;

    always @(*) begin
        fix_first = 3'd0;
        for (l = 7; l >= 0; l = l - 1)
            if (fix_mask[l])
                fix_first = l[2:0];
    end
    wire        walk_faults = (walk_error & got_now) != 8'd0;

    assign borrow = state == ST_WALK && (any_q || op_q == OP_DRAIN) && walk_done;

    // ---------------------------------------------------------------- answer
    reg          ans_valid;
    reg  [1:0]   ans_status;
    reg          ans_bad;
    reg  [15:0]  ans_comm;
    reg  [15:0]  ans_src;
    reg  [30:0]  ans_tag;
    reg  [19:0]  ans_handle;
    reg  [7:0]   ans_depth;

    reg  [7:0]   pick;
    reg  [15:0]  pick_comm;
    reg  [15:0]  pick_src;
    reg  [30:0]  pick_tag;
    reg  [19:0]  pick_handle;
    reg  [8:0]   pick_position;
    reg  [1:0]   pick_end;
    reg  [8:0]   pick_slot;
    reg  [8:0]   pick_next;
    reg  [27:0]  pick_stamp;
    reg  [7:0]   pick_check;
    reg          pick_live;

    always @(*) begin
        pick_comm     = 16'd0;
        pick_src      = 16'd0;
        pick_tag      = 31'd0;
        pick_handle   = 20'd0;
        pick_position = 9'd0;
        pick_end      = 2'd0;
        pick_slot     = 9'd0;
        pick_next     = 9'd0;
        pick_stamp    = 28'd0;
        pick_check    = 8'd0;
        pick_live     = 1'b0;
        for (l = 0; l < 8; l = l + 1)
            if (pick[l]) begin
                pick_slot     = pick_slot     | res_slot[9*l +: 9];
                pick_next     = pick_next     | res_next[9*l +: 9];
                pick_stamp    = pick_stamp    | res_stamp[28*l +: 28];
                pick_check    = pick_check    | res_check[8*l +: 8];
                pick_comm     = pick_comm     | res_comm[16*l +: 16];
                pick_src      = pick_src      | res_src[16*l +: 16];
                pick_tag      = pick_tag      | res_tag[31*l +: 31];
                pick_handle   = pick_handle   | res_handle[20*l +: 20];
                pick_position = pick_position | res_position[9*l +: 9];
                pick_end      = pick_end      | res_end[2*l +: 2];
                pick_live     = pick_live     | res_live[l];
            end
    end

    function [7:0] saturate;
        input [8:0] value;
        saturate = value[8] ? 8'hFF : value[7:0];
    endfunction

    // ---------------------------------------------------------------- scan results
    // The scanned lane's result comes through the pick multiplexer.
    wire [SB-1:0] scan_res_stamp = pick_stamp[SB-1:0];
    wire [1:0]    scan_res_end   = pick_end;
    wire [8:0]    scan_res_slot  = pick_slot;
    wire          scan_res_live  = pick_live;
    wire          scan_res_valid = (res_valid & pick) != 8'd0;
    wire          scan_cand      = scan_res_end == END_MATCH && scan_res_live &&
                                   (!floor_valid || older(floor, scan_res_stamp)) &&
                                   (!scan_found || older(scan_res_stamp, scan_stamp));
    wire          scan_damaged   = (scan_res_end == END_BANK && scan_res_live) || scan_res_end == 2'd3;
    wire          scan_bad_new   = scan_damaged && !bad_found &&
                                   (!bad_floor_valid || {scan_lane, scan_res_slot} > bad_floor);
    wire [7:0]    scan_rest      = scan_left & ~(8'd1 << scan_lane);
    reg  [2:0]    scan_next;

    always @(*) begin
        scan_next = 3'd0;
        for (l = 7; l >= 0; l = l - 1)
            if (scan_rest[l])
                scan_next = l[2:0];
    end

    reg  [2:0]   first_scan;

    always @(*) begin
        first_scan = 3'd0;
        for (l = 7; l >= 0; l = l - 1)
            if (scan_now[l])
                first_scan = l[2:0];
    end

    // ---------------------------------------------------------------- sequencing
    wire take = cmd_valid && cmd_ready;

    always @(*) begin
        lane_valid  = 8'd0;
        lane_op     = LANE_WALK;
        lane_slot   = scan_issue[8:0];
        lane_all    = op_q == OP_DRAIN;
        lane_bank   = 1'b0;
        lane_handle = 1'b0;

        case (state)
            ST_IDLE: if (take) begin
                lane_all = cmd_op == OP_DRAIN;
                if (cmd_op == OP_MATCH)
                    lane_valid = key_any_src ? 8'hFF : 8'd1 << fold(cmd_src);
                else if (cmd_op == OP_DRAIN && live != 13'd0)
                    lane_valid = ~scan_set;
                else if (cmd_op == 2'd3) begin
                    lane_valid = 8'hFF;
                    lane_op    = LANE_CLEAR;
                end
            end

            ST_INSERT: begin
                lane_op = LANE_INSERT;
                if (!target_broken && target_free != 10'd0 && target_ready &&
                    (live == 13'd0 || room != {SB{1'b0}})) begin
                    lane_valid  = target;
                    lane_bank   = bank_arm;
                    lane_handle = handle_arm && !bank_arm;
                end
            end

            // the removal leaves with the answer
            ST_WALK: begin
                lane_op = LANE_REMOVE;
                if (!any_q && op_q == OP_MATCH) begin
                    if (target_hit && !target_fix && pick_end == END_MATCH && !target_broken)
                        lane_valid = target;
                end else if (early) begin
                    lane_valid = early_hit;
                end
                lane_bank   = bank_arm && bank_relinkable && pick_position != 9'd1;
                lane_handle = handle_arm && !lane_bank;
            end

            ST_TREE: begin
                lane_op = LANE_REMOVE;
                if (tree_wait == 2'd0 && fix_mask == 8'd0 && best_found && !walk_faults && scan_set == 8'd0)
                    lane_valid = 8'd1 << best_lane;
                lane_bank   = bank_arm && bank_relinkable && pick_position != 9'd1;
                lane_handle = handle_arm && !lane_bank;
            end

            ST_REWALK: begin
                lane_all = 1'b1;
                if (all_ready)
                    lane_valid = ~scan_set;
            end

            ST_SCAN: begin
                lane_op = LANE_READ;
                if (!scan_issue[9] && lane_ready[scan_lane])
                    lane_valid = 8'd1 << scan_lane;
            end

            ST_PICK: begin
                lane_op = LANE_REMOVE;
                if (walk_found && (!scan_found || older(walk_stamp, scan_stamp)))
                    lane_valid = 8'd1 << walk_lane;
                lane_bank   = bank_arm && bank_relinkable && pick_position != 9'd1;
                lane_handle = handle_arm && !lane_bank;
            end

            ST_FETCH: begin
                lane_op   = LANE_READ;
                lane_slot = fetch_slot;
                if (!fetch_sent && lane_ready[fetch_lane])
                    lane_valid = 8'd1 << fetch_lane;
            end

            ST_FIX_SEND: begin
                lane_op   = LANE_WRITE;
                lane_slot = fix_slot;
                if (lane_ready[fix_lane])
                    lane_valid = 8'd1 << fix_lane;
            end

            ST_AGAIN: begin
                if (all_ready)
                    lane_valid = walk_mask;
            end

            ST_CLEAR: begin
                lane_op = LANE_CLEAR;
                if (all_ready)
                    lane_valid = op_q == OP_DRAIN ? scan_set : 8'hFF;
            end

            default: ;
        endcase
    end

    assign cmd_ready = !rst && state == ST_IDLE && all_ready;

    always @(*) begin
        pick = target;
        case (state)
            ST_WALK:  pick = any_q || op_q == OP_DRAIN ? early_hit : target;
            ST_TREE:  pick = 8'd1 << best_lane;
            ST_SCAN:  pick = 8'd1 << scan_lane;
            ST_PICK:  pick = 8'd1 << walk_lane;
            ST_FETCH: pick = 8'd1 << fetch_lane;
            ST_FIX:   pick = 8'd1 << fix_first;
            ST_FETCH_FIX: pick = 8'd1 << fetch_lane;
            default:  pick = target;
        endcase
    end

    wire remove_sent = lane_valid != 8'd0 && lane_op == LANE_REMOVE;
    wire moves_head  = lane_valid != 8'd0 && (lane_op == LANE_REMOVE || lane_op == LANE_INSERT ||
                                              lane_op == LANE_CLEAR);

    always @(posedge clk) begin
        ans_valid  <= 1'b0;
        ans_bad    <= 1'b0;

        if (rst) begin
            state           <= ST_START;
            live            <= 13'd0;
            next_stamp      <= {SB{1'b0}};
            quiet           <= 3'd0;
            bank_arm        <= 1'b0;
            handle_arm      <= 1'b0;
            floor_valid     <= 1'b0;
            bad_floor_valid <= 1'b0;
            scan_kept       <= 1'b0;
            held            <= 8'd0;
            op_q            <= OP_INSERT;
            first_stamp     <= {SB{1'b0}};
        end else begin
            quiet <= (moves_head || borrow) ? 3'd0 : (quiet == 3'd7 ? 3'd7 : quiet + 3'd1);

            if (remove_sent || (lane_valid != 8'd0 && lane_op == LANE_INSERT)) begin
                if (lane_bank)
                    bank_arm <= 1'b0;
                if (lane_handle)
                    handle_arm <= 1'b0;
            end
            if (inject_arm && inject_sel == 2'd1) begin
                bank_arm   <= 1'b1;
                bank_two   <= inject_double;
                bank_group <= inject_group;
            end
            if (inject_arm && inject_sel == 2'd2) begin
                handle_arm   <= 1'b1;
                handle_two   <= inject_double;
                handle_group <= inject_group;
            end

            walk_cycles <= walk_cycles == 9'h1FF ? walk_cycles : walk_cycles + 9'd1;
            got         <= got_now;

            case (state)
                // lanes clear themselves after a reset
                ST_START:
                    if (all_ready)
                        state <= ST_IDLE;

                ST_IDLE: if (take) begin
                    fix_mask    <= 8'd0;
                    fix_tries   <= 2'd0;
                    op_q        <= cmd_op;
                    any_q       <= key_any_src && cmd_op == OP_MATCH;
                    target      <= 8'd1 << fold(cmd_src);
                    walk_cycles <= 9'd0;
                    got         <= 8'd0;
                    case (cmd_op)
                        OP_INSERT: state <= ST_INSERT;
                        OP_MATCH: begin
                            walk_mask <= key_any_src ? 8'hFF : 8'd1 << fold(cmd_src);
                            state     <= ST_WALK;
                        end
                        OP_DRAIN: begin
                            walk_mask  <= ~scan_set;
                            walk_found <= 1'b0;
                            if (live == 13'd0) begin
                                ans_valid  <= 1'b1;
                                ans_status <= 2'd1;
                                ans_depth  <= 8'd0;
                                held       <= 8'd0;
                            end else begin
                                state <= ST_WALK;
                            end
                        end
                        default: begin
                            live            <= 13'd0;
                            next_stamp      <= {SB{1'b0}};
                            floor_valid     <= 1'b0;
                            bad_floor_valid <= 1'b0;
                            scan_kept       <= 1'b0;
                            held            <= 8'd0;
                            state           <= ST_CLEARING;
                        end
                    endcase
                end

                // ------------------------------------------------ insert
                ST_INSERT: begin
                    ans_depth  <= 8'd0;
                    if (target_broken) begin
                        ans_valid  <= 1'b1;
                        ans_status <= 2'd3;
                        state      <= ST_IDLE;
                    end else if (target_free == 10'd0) begin
                        ans_valid  <= 1'b1;
                        ans_status <= 2'd1;
                        state      <= ST_IDLE;
                    end else if (live != 13'd0 && room == {SB{1'b0}}) begin
                        if (room_exact) begin
                            ans_valid  <= 1'b1;
                            ans_status <= 2'd2;
                            state      <= ST_IDLE;
                        end
                    end else if (target_ready) begin
                        ans_valid  <= 1'b1;
                        ans_status <= 2'd0;
                        live       <= live + 13'd1;
                        if (live == 13'd0)
                            first_stamp <= next_stamp;
                        next_stamp <= next_stamp + {{(SB - 1){1'b0}}, 1'b1};
                        state      <= ST_IDLE;
                    end
                end

                // ------------------------------------------------ walk results
                ST_WALK: begin
                    fix_mask <= fix_now;
                    if (!any_q && op_q == OP_MATCH) begin
                        if (target_fix) begin
                            if (fix_limit) begin
                                ans_valid  <= 1'b1;
                                ans_status <= 2'd3;
                                ans_depth  <= saturate(pick_position);
                                state      <= ST_IDLE;
                            end else begin
                                state <= ST_FIX;
                            end
                        end else if (target_hit) begin
                            ans_valid  <= 1'b1;
                            ans_status <= target_broken ? 2'd3 : pick_end == END_MATCH ? 2'd0 :
                                          pick_end == END_NONE ? 2'd1 : 2'd3;
                            ans_comm   <= pick_comm;
                            ans_src    <= pick_src;
                            ans_tag    <= pick_tag;
                            ans_handle <= pick_handle;
                            ans_depth  <= saturate(pick_position);
                            if (pick_end == END_MATCH && !target_broken)
                                live <= live - 13'd1;
                            state      <= ST_IDLE;
                        end
                    end else if (early && op_q == OP_MATCH) begin
                        ans_valid  <= 1'b1;
                        ans_status <= pick_end == END_MATCH ? 2'd0 : 2'd3;
                        ans_comm   <= pick_comm;
                        ans_src    <= pick_src;
                        ans_tag    <= pick_tag;
                        ans_handle <= pick_handle;
                        ans_depth  <= 8'd1;
                        if (pick_end == END_MATCH)
                            live <= live - 13'd1;
                        state      <= ST_IDLE;
                    end else if (early) begin
                        ans_valid   <= 1'b1;
                        ans_status  <= 2'd0;
                        ans_comm    <= pick_comm;
                        ans_src     <= pick_src;
                        ans_tag     <= pick_tag;
                        ans_handle  <= pick_handle;
                        ans_depth   <= 8'd1;
                        live        <= live - 13'd1;
                        floor       <= oldest_key[SB-1:0];
                        floor_valid <= 1'b1;
                        state       <= ST_IDLE;
                    end else if (walk_done) begin
                        tree_wait <= 2'd2;
                        state     <= ST_TREE;
                    end
                end

                // wait for the tree, then answer or go on to the scan
                ST_TREE: begin
                    if (tree_wait != 2'd0) begin
                        tree_wait <= tree_wait - 2'd1;
                    end else if (fix_mask != 8'd0 && fix_limit) begin
                        // a word that needs a fourth repair in one command
                        ans_valid  <= 1'b1;
                        ans_status <= 2'd3;
                        ans_bad    <= op_q == OP_DRAIN;
                        ans_depth  <= 8'd0;
                        state      <= ST_IDLE;
                    end else if (fix_mask != 8'd0) begin
                        state <= ST_FIX;
                    end else if (op_q == OP_MATCH) begin
                        ans_valid  <= 1'b1;
                        ans_comm   <= pick_comm;
                        ans_src    <= pick_src;
                        ans_tag    <= pick_tag;
                        ans_handle <= pick_handle;
                        if (walk_faults || any_broken) begin
                            ans_status <= 2'd3;
                            ans_depth  <= saturate(walk_cycles);
                        end else if (best_found) begin
                            ans_status <= 2'd0;
                            ans_depth  <= saturate(pick_position);
                            live       <= live - 13'd1;
                        end else begin
                            ans_status <= 2'd1;
                            ans_depth  <= walk_cycles < 9'd3 ? 8'd0 : saturate(walk_cycles - 9'd3);
                        end
                        state <= ST_IDLE;
                    end else if ((walk_broke & got) != 8'd0) begin
                        // a bank word failed: that bucket joins the scan
                        held  <= held | walk_held;
                        state <= ST_REWALK;
                    end else if (scan_now == 8'd0) begin
                        ans_valid  <= 1'b1;
                        ans_depth  <= 8'd1;
                        if (best_found) begin
                            ans_status  <= 2'd0;
                            ans_comm    <= pick_comm;
                            ans_src     <= pick_src;
                            ans_tag     <= pick_tag;
                            ans_handle  <= pick_handle;
                            live        <= live - 13'd1;
                            floor       <= best_key[SB-1:0];
                            floor_valid <= 1'b1;
                        end else begin
                            ans_status  <= 2'd1;
                            live        <= 13'd0;
                            floor_valid <= 1'b0;
                        end
                        state <= ST_IDLE;
                    end else begin
                        walk_found <= best_found;
                        walk_lane  <= best_lane;
                        walk_stamp <= best_key[SB-1:0];
                        held       <= held | walk_held;
                        if (scan_kept && scan_mask == scan_now) begin
                            state <= ST_PICK;
                        end else begin
                            scan_found <= 1'b0;
                            bad_found  <= 1'b0;
                            scan_mask  <= scan_now;
                            scan_left  <= scan_now;
                            scan_lane  <= first_scan;
                            scan_issue <= 10'd0;
                            scan_back  <= 10'd0;
                            state      <= ST_SCAN;
                        end
                    end
                end

                // ------------------------------------------------ repair of single-bit errors
                // Each walked word with a single-bit error is corrected here,
                // written back whole by its lane, and the walk is made again.
                ST_FIX: begin
                    fix_lane <= fix_first;
                    fix_slot <= pick_slot;
                    fix_raw  <= {pick_comm, pick_src, pick_tag, pick_next, pick_stamp, pick_check};
                    state    <= ST_FIX_SEND;
                end

                ST_FIX_SEND: begin
                    if (lane_valid != 8'd0) begin
                        fix_mask[fix_lane] <= 1'b0;
                        if ((fix_mask & ~(8'd1 << fix_lane)) == 8'd0) begin
                            fix_tries <= fix_tries + 2'd1;
                            state     <= ST_AGAIN;
                        end else begin
                            state <= ST_FIX;
                        end
                    end
                end

                ST_AGAIN: begin
                    if (all_ready) begin
                        got         <= 8'd0;
                        walk_cycles <= 9'd0;
                        state       <= ST_WALK;
                    end
                end

                ST_REWALK: begin
                    if (all_ready) begin
                        walk_mask   <= ~scan_set;
                        got         <= 8'd0;
                        walk_cycles <= 9'd0;
                        state       <= ST_WALK;
                    end
                end

                // ------------------------------------------------ slot scan of broken buckets
                ST_SCAN: begin
                    if (lane_valid != 8'd0)
                        scan_issue <= scan_issue + 10'd1;
                    if (scan_res_valid) begin
                        scan_back <= scan_back + 10'd1;
                        if (scan_cand) begin
                            scan_found     <= 1'b1;
                            scan_stamp     <= scan_res_stamp;
                            scan_best_lane <= scan_lane;
                            scan_best_slot <= scan_res_slot;
                        end
                        if (scan_bad_new) begin
                            bad_found <= 1'b1;
                            bad_at    <= {scan_lane, scan_res_slot};
                        end
                    end
                    if (scan_back == 10'd512 && lane_ready[scan_lane]) begin
                        scan_left <= scan_rest;
                        if (scan_rest == 8'd0) begin
                            scan_kept <= 1'b1;
                            state     <= ST_PICK;
                        end else begin
                            scan_lane  <= scan_next;
                            scan_issue <= 10'd0;
                            scan_back  <= 10'd0;
                        end
                    end
                end

                ST_PICK: begin
                    fetch_sent <= 1'b0;
                    if (walk_found && (!scan_found || older(walk_stamp, scan_stamp))) begin
                        ans_valid   <= 1'b1;
                        ans_status  <= 2'd0;
                        ans_comm    <= pick_comm;
                        ans_src     <= pick_src;
                        ans_tag     <= pick_tag;
                        ans_handle  <= pick_handle;
                        ans_depth   <= 8'd1;
                        live        <= live - 13'd1;
                        floor       <= walk_stamp;
                        floor_valid <= 1'b1;
                        state       <= ST_IDLE;
                    end else if (scan_found) begin
                        scan_kept  <= 1'b0;
                        fetch_lane <= scan_best_lane;
                        fetch_slot <= scan_best_slot;
                        fetch_bad  <= 1'b0;
                        floor       <= scan_stamp;
                        floor_valid <= 1'b1;
                        state      <= ST_FETCH;
                    end else if (bad_found) begin
                        scan_kept       <= 1'b0;
                        fetch_lane      <= bad_at[11:9];
                        fetch_slot      <= bad_at[8:0];
                        fetch_bad       <= 1'b1;
                        bad_floor       <= bad_at;
                        bad_floor_valid <= 1'b1;
                        state           <= ST_FETCH;
                    end else begin
                        // everything is out: the broken buckets are emptied
                        ans_valid       <= 1'b1;
                        ans_status      <= 2'd1;
                        ans_depth       <= 8'd0;
                        live            <= 13'd0;
                        floor_valid     <= 1'b0;
                        bad_floor_valid <= 1'b0;
                        scan_kept       <= 1'b0;
                        state           <= ST_CLEAR;
                    end
                end

                ST_FETCH: begin
                    if (lane_valid != 8'd0)
                        fetch_sent <= 1'b1;
                    if (fetch_sent && res_valid[fetch_lane] && res_fix[fetch_lane]) begin
                        fix_raw <= {pick_comm, pick_src, pick_tag, pick_next, pick_stamp, pick_check};
                        state   <= ST_FETCH_FIX;
                    end else if (fetch_sent && res_valid[fetch_lane]) begin
                        ans_valid  <= 1'b1;
                        ans_status <= fetch_bad ? 2'd3 : 2'd0;
                        ans_bad    <= fetch_bad;
                        ans_comm   <= pick_comm;
                        ans_src    <= pick_src;
                        ans_tag    <= pick_tag;
                        ans_handle <= pick_handle;
                        ans_depth  <= 8'd0;
                        if (live != 13'd0)
                            live <= live - 13'd1;
                        state      <= ST_IDLE;
                    end
                end

                // the fetched word had a single-bit error
                ST_FETCH_FIX: begin
                    ans_valid  <= 1'b1;
                    ans_status <= fetch_bad ? 2'd3 : 2'd0;
                    ans_bad    <= fetch_bad;
                    ans_comm   <= fix_data[99:84];
                    ans_src    <= fix_data[83:68];
                    ans_tag    <= fix_data[67:37];
                    ans_handle <= pick_handle;
                    ans_depth  <= 8'd0;
                    if (live != 13'd0)
                        live <= live - 13'd1;
                    state      <= ST_IDLE;
                end

                // ------------------------------------------------ INIT, and broken buckets after a drain
                ST_CLEAR:
                    if (all_ready) begin
                        held  <= 8'd0;
                        state <= ST_IDLE;
                    end

                ST_CLEARING:
                    if (all_ready && quiet >= 3'd2) begin
                        if (op_q == 2'd3) begin
                            ans_valid  <= 1'b1;
                            ans_status <= 2'd0;
                            ans_depth  <= 8'd0;
                        end
                        state <= ST_IDLE;
                    end

                default: state <= ST_IDLE;
            endcase
        end
    end

    // ---------------------------------------------------------------- pulses and settling
    reg pulse_corrected;
    reg pulse_uncorrected;
    reg settled_q;

    always @(posedge clk) begin
        pulse_corrected   <= !rst && lane_corrected != 8'd0;
        pulse_uncorrected <= !rst && lane_uncorrected != 8'd0;
        settled_q         <= !rst && state == ST_IDLE && !take && &lane_settled && room_exact &&
                             lane_valid == 8'd0;
    end

    // ---------------------------------------------------------------- outputs
    assign rsp_valid       = ans_valid;
    assign rsp_status      = ans_status;
    assign rsp_bad         = ans_bad;
    assign rsp_comm        = ans_comm;
    assign rsp_src         = ans_src;
    assign rsp_tag         = ans_tag;
    assign rsp_handle      = ans_handle;
    assign rsp_depth       = ans_depth;
    assign bank_free       = lane_free;
    assign live_count      = live;
    assign stamp_room      = {{(28 - SB){1'b0}}, live == 13'd0 ? HALF : room};
    assign ecc_corrected   = pulse_corrected;
    assign ecc_uncorrected = pulse_uncorrected;
    assign settled         = settled_q;

    wire unused = &{1'b0, oldest_key, best_key, head_stamp, fix_double};

endmodule

`default_nettype wire
