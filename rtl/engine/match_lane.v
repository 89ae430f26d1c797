// ============================================================================
// match_lane.v : one bucket bank with its walks and relinks
// ============================================================================
`default_nettype none

// Bank word: comm [107:92], src [91:76], tag [75:45], next [44:36],
// stamp [35:8], check [7:0]. Data words drop the check field.

module match_lane #(
    parameter WINDOW_DEPTH = 1,
    parameter KEYS         = 2,
    parameter SPARE_DEPTH  = 3,
    parameter MATCH_LIMIT  = 4,
    parameter OP_BITS      = 7,
    parameter SEQ_BITS     = 8
) (
    input  wire                    clk,
    input  wire                    rst,

    // requests
    input  wire                    req_valid,
    input  wire [2:0]              req_op,
    input  wire [KEYS-1:0]         req_key_valid,
    input  wire [KEYS*OP_BITS-1:0] req_key_op,
    input  wire [KEYS-1:0]         req_key_all,
    input  wire [KEYS*16-1:0]      req_key_comm,
    input  wire [KEYS*16-1:0]      req_key_src,
    input  wire [KEYS-1:0]         req_key_any_src,
    input  wire [KEYS*31-1:0]      req_key_tag,
    input  wire [KEYS-1:0]         req_key_any_tag,
    input  wire [KEYS-1:0]         req_key_bounded,
    input  wire [KEYS*28-1:0]      req_key_bound,
    input  wire [27:0]             req_stamp,
    input  wire [8:0]              req_slot,
    input  wire [8:0]              req_pred,
    input  wire                    req_pred_head,
    input  wire [8:0]              req_next,
    input  wire                    req_next_none,
    input  wire [SEQ_BITS-1:0]     req_seq,

    // bound broadcast
    input  wire                    bound_valid,
    input  wire [OP_BITS-1:0]      bound_op,
    input  wire [27:0]             bound_stamp,

    // error injection
    input  wire                    inject_arm,
    input  wire                    inject_double,
    input  wire [2:0]              inject_select,

    // queue state
    output reg                     walk_ready,
    output reg                     update_ready,

    // match records
    output reg                     res_valid,
    output reg  [SEQ_BITS-1:0]     res_marker,
    output reg  [KEYS*OP_BITS-1:0] res_key_op,
    output reg  [KEYS-1:0]         res_key_match,
    output reg  [KEYS-1:0]         res_key_end,
    output reg  [KEYS*3-1:0]       res_key_reason,
    output reg                     res_entry,
    output reg  [8:0]              res_slot,
    output reg  [8:0]              res_pred,
    output reg                     res_pred_head,
    output reg  [27:0]             res_stamp,

    // drain and scrub beats
    output reg                     data_valid,
    output reg                     data_scrub,
    output reg  [1:0]              data_beat,
    output reg  [8:0]              data_slot,
    output reg  [35:0]             data_word,
    output reg                     data_single,
    output reg                     data_double,

    // bucket state
    output reg  [SEQ_BITS-1:0]     marker,
    output reg                     idle,
    output reg  [9:0]              count,
    output reg                     head_valid,
    output wire [8:0]              head_slot,
    output wire [27:0]             head_stamp,
    output reg  [8:0]              tail_slot,
    output reg                     ecc_corrected,
    output reg                     ecc_uncorrected
);

    localparam W = WINDOW_DEPTH;
    localparam K = KEYS;

    localparam [2:0] OP_WALK   = 3'd0;
    localparam [2:0] OP_RESUME = 3'd1;
    localparam [2:0] OP_INSERT = 3'd2;
    localparam [2:0] OP_REMOVE = 3'd3;
    localparam [2:0] OP_REFILL = 3'd4;
    localparam [2:0] OP_DRAIN  = 3'd5;
    localparam [2:0] OP_SCRUB  = 3'd6;

    localparam [2:0] END_TAIL    = 3'd0;
    localparam [2:0] END_HORIZON = 3'd1;
    localparam [2:0] END_BOUND   = 3'd2;
    localparam [2:0] END_LIMIT   = 3'd3;
    localparam [2:0] END_SPARE   = 3'd4;
    localparam [2:0] END_ERROR   = 3'd5;

    localparam [2:0] ST_IDLE   = 3'd0;
    localparam [2:0] ST_PASS   = 3'd1;
    localparam [2:0] ST_FIX    = 3'd2;
    localparam [2:0] ST_INSERT = 3'd3;
    localparam [2:0] ST_READ   = 3'd4;
    localparam [2:0] ST_DRAIN  = 3'd5;

    localparam [2:0] RD_PRED   = 3'd0;
    localparam [2:0] RD_REFILL = 3'd1;
    localparam [2:0] RD_RELOAD = 3'd2;
    localparam [2:0] RD_DRAIN  = 3'd3;
    localparam [2:0] RD_SCRUB  = 3'd4;

    localparam KEY_BITS    = 96 + OP_BITS;
    localparam WALK_BITS   = K * KEY_BITS + 38;
    localparam UPDATE_BITS = 123 + SEQ_BITS;

    localparam       LAST_VALUE = MATCH_LIMIT - 1;
    localparam [2:0] LAST_MATCH = LAST_VALUE[2:0];
    localparam [2:0] SPARE      = SPARE_DEPTH[2:0];
    localparam [3:0] WINDOW     = WINDOW_DEPTH[3:0];

    integer i, j, k, m, n;

    // ---------------------------------------------------------------- input registers
    reg                    q_valid;
    reg  [2:0]             q_op;
    reg  [K-1:0]           q_key_valid;
    reg  [K*OP_BITS-1:0]   q_key_op;
    reg  [K-1:0]           q_key_all;
    reg  [K*16-1:0]        q_key_comm;
    reg  [K*16-1:0]        q_key_src;
    reg  [K-1:0]           q_key_any_src;
    reg  [K*31-1:0]        q_key_tag;
    reg  [K-1:0]           q_key_any_tag;
    reg  [K-1:0]           q_key_bounded;
    reg  [K*28-1:0]        q_key_bound;
    reg  [27:0]            q_stamp;
    reg  [8:0]             q_slot;
    reg  [8:0]             q_pred;
    reg                    q_pred_head;
    reg  [8:0]             q_next;
    reg                    q_next_none;
    reg  [SEQ_BITS-1:0]    q_seq;
    reg                    q_bound_valid;
    reg  [OP_BITS-1:0]     q_bound_op;
    reg  [27:0]            q_bound_stamp;
    reg                    q_inject_arm;
    reg                    q_inject_double;
    reg  [2:0]             q_inject_select;

    always @(posedge clk) begin
        q_valid         <= !rst && req_valid;
        q_op            <= req_op;
        q_key_valid     <= req_key_valid;
        q_key_op        <= req_key_op;
        q_key_all       <= req_key_all;
        q_key_comm      <= req_key_comm;
        q_key_src       <= req_key_src;
        q_key_any_src   <= req_key_any_src;
        q_key_tag       <= req_key_tag;
        q_key_any_tag   <= req_key_any_tag;
        q_key_bounded   <= req_key_bounded;
        q_key_bound     <= req_key_bound;
        q_stamp         <= req_stamp;
        q_slot          <= req_slot;
        q_pred          <= req_pred;
        q_pred_head     <= req_pred_head;
        q_next          <= req_next;
        q_next_none     <= req_next_none;
        q_seq           <= req_seq;
        q_bound_valid   <= !rst && bound_valid;
        q_bound_op      <= bound_op;
        q_bound_stamp   <= bound_stamp;
        q_inject_arm    <= !rst && inject_arm;
        q_inject_double <= inject_double;
        q_inject_select <= inject_select;
    end

    wire q_walk   = q_valid && (q_op == OP_WALK || q_op == OP_RESUME);
    wire q_update = q_valid && !q_walk;

    // ---------------------------------------------------------------- queues
    // Read pointers belong to the sequencer, which pops an entry in the same
    // cycle in which it takes it. The update at the head is held in a
    // register, because the sequencer decodes it and the distributed RAM
    // read would lengthen every path from it.
    reg  [4:0]  walk_write_ptr;
    reg  [4:0]  walk_read_ptr;
    reg  [4:0]  update_write_ptr;
    reg  [4:0]  update_read_ptr;
    reg  [4:0]  update_read_next;

    wire [4:0]  walk_count    = walk_write_ptr - walk_read_ptr;
    wire [4:0]  update_count  = update_write_ptr - update_read_ptr;
    wire        walk_waiting   = walk_write_ptr != walk_read_ptr;
    wire        update_waiting = update_write_ptr != update_read_ptr;

    wire [WALK_BITS-1:0]   walk_in;
    wire [WALK_BITS-1:0]   walk_head;
    wire [UPDATE_BITS-1:0] update_in = {q_op, q_slot, q_pred, q_pred_head, q_next, q_next_none, q_seq,
                                        q_key_comm[15:0], q_key_src[15:0], q_key_tag[30:0], q_stamp};
    wire [UPDATE_BITS-1:0] update_after;
    reg  [UPDATE_BITS-1:0] update_head;

    genvar g;
    generate
        for (g = 0; g < K; g = g + 1) begin : g_walk_pack
            assign walk_in[KEY_BITS*g +: KEY_BITS] = {
                q_key_valid[g], q_key_all[g], q_key_any_src[g], q_key_any_tag[g], q_key_bounded[g],
                q_key_op[OP_BITS*g +: OP_BITS], q_key_comm[16*g +: 16], q_key_src[16*g +: 16],
                q_key_tag[31*g +: 31], q_key_bound[28*g +: 28]};
        end
    endgenerate

    assign walk_in[WALK_BITS-1 -: 38] = {q_op == OP_RESUME, q_slot, q_stamp};

    ram_lut #(.WIDTH(WALK_BITS), .DEPTH(16), .ABITS(4)) u_walk_queue (
        .clk   (clk),
        .we    (q_walk),
        .waddr (walk_write_ptr[3:0]),
        .wdata (walk_in),
        .raddr (walk_read_ptr[3:0]),
        .rdata (walk_head)
    );

    ram_lut #(.WIDTH(UPDATE_BITS), .DEPTH(16), .ABITS(4)) u_update_queue (
        .clk   (clk),
        .we    (q_update),
        .waddr (update_write_ptr[3:0]),
        .wdata (update_in),
        .raddr (update_read_next[3:0]),
        .rdata (update_after)
    );

    // The ready flags are computed from registers alone and leave room for
    // the request in the input register and two more, because the engine may
    // act on a ready flag one cycle late.
    always @(posedge clk) begin
        if (rst) begin
            walk_write_ptr   <= 5'd0;
            update_write_ptr <= 5'd0;
            walk_ready       <= 1'b0;
            update_ready     <= 1'b0;
        end else begin
            if (q_walk)
                walk_write_ptr <= walk_write_ptr + 5'd1;
            if (q_update)
                update_write_ptr <= update_write_ptr + 5'd1;
            walk_ready   <= walk_count + {4'd0, q_walk} <= 5'd13;
            update_ready <= update_count + {4'd0, q_update} <= 5'd13;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && ((q_walk && walk_count == 5'd16) || (q_update && update_count == 5'd16))) begin
            $display("ERROR: match_lane %m request queue overflow");
            $stop;
        end
`endif

    // current update
    wire [2:0]          u_op        = update_head[UPDATE_BITS-1 -: 3];
    wire [8:0]          u_slot      = update_head[UPDATE_BITS-4 -: 9];
    wire [8:0]          u_pred      = update_head[UPDATE_BITS-13 -: 9];
    wire                u_pred_head = update_head[UPDATE_BITS-22];
    wire [8:0]          u_next      = update_head[UPDATE_BITS-23 -: 9];
    wire                u_next_none = update_head[UPDATE_BITS-32];
    wire [SEQ_BITS-1:0] u_seq       = update_head[UPDATE_BITS-33 -: SEQ_BITS];
    wire [62:0]         u_fields    = update_head[90:28];
    wire [27:0]         u_stamp     = update_head[27:0];

    // the entry's own link marks it as the tail
    wire [99:0]         u_entry     = {u_fields, u_slot, u_stamp};
    wire [8:0]          u_link      = u_next_none ? u_pred : u_next;

    // ---------------------------------------------------------------- bucket state
    reg  [100*W-1:0] win_data;
    reg  [9*W-1:0]   win_slot;
    reg  [W-1:0]     win_bad;
    reg  [3:0]       win_count;
    reg  [90:0]      tail_data;

    assign head_slot  = win_slot[8:0];
    assign head_stamp = win_data[27:0];

    wire [8:0] window_last_next = win_data[100*(W-1)+28 +: 9];
    wire [8:0] window_last_slot = win_slot[9*(W-1) +: 9];
    wire       bank_more        = count > {6'd0, WINDOW};

    // positions of the removed entry and its predecessor in the window
    reg        x_in_window;
    reg  [3:0] x_index;
    reg        p_in_window;
    reg  [3:0] p_index;

    always @(*) begin
        x_in_window = u_pred_head;
        x_index     = 4'd0;
        p_in_window = 1'b0;
        p_index     = 4'd0;
        for (i = 1; i < W; i = i + 1)
            if (i < win_count && win_slot[9*i +: 9] == u_slot) begin
                x_in_window = 1'b1;
                x_index     = i[3:0];
            end
        for (i = 0; i < W; i = i + 1)
            if (i < win_count && win_slot[9*i +: 9] == u_pred && !u_pred_head) begin
                p_in_window = 1'b1;
                p_index     = i[3:0];
            end
    end

    reg  [90:0] p_window_fields;
    reg  [8:0]  refill_slot;

    always @(*) begin
        p_window_fields = 91'd0;
        for (i = 0; i < W; i = i + 1)
            if (p_index == i[3:0])
                p_window_fields = {win_data[100*i+37 +: 63], win_data[100*i +: 28]};
        refill_slot = x_index == WINDOW - 4'd1 ? u_next : window_last_next;
    end

    wire need_pred_read = !u_pred_head && !p_in_window;
    wire need_refill    = x_in_window && bank_more;

    // ---------------------------------------------------------------- pass keys
    reg  [K*OP_BITS-1:0] key_op;
    reg  [K-1:0]         key_all;
    reg  [K-1:0]         key_any_src;
    reg  [K-1:0]         key_any_tag;
    reg  [K*16-1:0]      key_comm;
    reg  [K*16-1:0]      key_src;
    reg  [K*31-1:0]      key_tag;
    reg  [K-1:0]         key_bounded;
    reg  [K*28-1:0]      key_bound;
    reg  [27:0]          pass_horizon;
    reg  [SEQ_BITS-1:0]  pass_marker;

    reg  [K-1:0]         key_active;
    reg  [K-1:0]         key_found;
    reg  [K*3-1:0]       key_matches;
    reg  [K*3-1:0]       key_spare;

    wire                 walk_resume  = walk_head[WALK_BITS-1];
    wire [8:0]           walk_slot    = walk_head[WALK_BITS-2 -: 9];
    wire [27:0]          walk_horizon = walk_head[WALK_BITS-11 -: 28];

    // ---------------------------------------------------------------- bank
    reg          follow;
    reg          start_go;
    reg          start_pass;
    reg  [8:0]   start_addr;
    reg  [8:0]   start_pred;
    reg          start_pred_head;
    reg          start_skip;
    reg          start_retry;

    reg          w1_valid;
    reg  [8:0]   w1_addr;
    reg  [99:0]  w1_data;
    reg          w2_valid;
    reg  [8:0]   w2_addr;
    reg  [107:0] w2_word;
    wire [7:0]   w1_check;
    wire [107:0] bank_word;

    // The walk loop: bank output, next field, this multiplexer, bank address.
    wire [8:0]   read_addr   = follow ? bank_word[44:36] : start_addr;
    wire         read_enable = follow || start_go;

    // Reads start only while read_allowed holds, so the bank never sees a
    // read and a write of one address together.
    ram_sdp #(.WIDTH(108), .DEPTH(512), .ABITS(9), .NO_COLLISION(1)) u_bank (
        .clk   (clk),
        .we    (w2_valid),
        .waddr (w2_addr),
        .wdata (w2_word),
        .re    (read_enable),
        .raddr (read_addr),
        .rdata (bank_word)
    );

    // A read reaches the bank one cycle after it is started, by which time a
    // write in the second stage has landed, so only the first stage blocks it.
    wire read_allowed = !w1_valid;
    wire writes_idle  = !w1_valid && !w2_valid;

    // ---------------------------------------------------------------- write path
    reg          inject_pending;
    reg  [107:0] inject_mask;
    reg  [107:0] inject_flip;

    // eight fixed positions spread over the fields
    always @(*) begin
        inject_flip = 108'd0;
        case (q_inject_select)
            3'd0:    inject_flip[1:0]   = {q_inject_double, 1'b1};
            3'd1:    inject_flip[9:8]   = {q_inject_double, 1'b1};
            3'd2:    inject_flip[36:35] = {q_inject_double, 1'b1};
            3'd3:    inject_flip[37:36] = {q_inject_double, 1'b1};
            3'd4:    inject_flip[45:44] = {q_inject_double, 1'b1};
            3'd5:    inject_flip[46:45] = {q_inject_double, 1'b1};
            3'd6:    inject_flip[77:76] = {q_inject_double, 1'b1};
            default: inject_flip[93:92] = {q_inject_double, 1'b1};
        endcase
    end

    ecc_secded_enc #(.DW(100), .CW(8)) u_encode (
        .data  (w1_data),
        .check (w1_check)
    );

    always @(posedge clk) begin
        w2_valid <= !rst && w1_valid;
        w2_addr  <= w1_addr;
        w2_word  <= {w1_data, w1_check} ^ (inject_pending ? inject_mask : 108'd0);

        if (rst) begin
            inject_pending <= 1'b0;
        end else if (q_inject_arm) begin
            inject_pending <= 1'b1;
            inject_mask    <= inject_flip;
        end else if (w1_valid) begin
            inject_pending <= 1'b0;
        end
    end

    // ---------------------------------------------------------------- read stage
    reg          r_valid;
    reg          r_pass;
    reg  [8:0]   r_slot;
    reg  [8:0]   r_pred;
    reg          r_pred_head;
    reg          r_skip;
    reg          r_retry;

    // ---------------------------------------------------------------- entry stage
    reg          e_valid;
    reg          e_pass;
    reg  [107:0] e_word;
    reg  [8:0]   e_slot;
    reg  [8:0]   e_pred;
    reg          e_pred_head;
    reg          e_skip;
    reg          e_retry;
    reg          e_trusted;
    reg          e_bad;
    reg          e_empty;

    reg          presenting;
    reg  [3:0]   present_index;
    reg  [107:0] present_word;
    reg  [8:0]   present_slot;
    reg  [8:0]   present_pred;
    reg          present_bad;

    always @(*) begin
        present_word = 108'd0;
        present_slot = 9'd0;
        present_pred = 9'd0;
        present_bad  = 1'b0;
        for (i = 0; i < W; i = i + 1)
            if (present_index == i[3:0]) begin
                present_word = {win_data[100*i +: 100], 8'd0};
                present_slot = win_slot[9*i +: 9];
                present_bad  = win_bad[i];
                if (i > 0)
                    present_pred = win_slot[9*(i-1) +: 9];
            end
    end

    // ---------------------------------------------------------------- check stage
    reg          c_valid;
    reg          c_pass;
    reg  [K-1:0] c_hit;
    reg  [K-1:0] c_past;
    reg          c_horizon;
    reg          c_tail;
    reg          c_single;
    reg          c_double;
    reg          c_bad;
    reg          c_empty;
    reg          c_skip;
    reg          c_retry;
    reg  [8:0]   c_slot;
    reg  [8:0]   c_pred;
    reg          c_pred_head;
    reg  [27:0]  c_stamp;
    reg  [99:0]  c_fixed;

    wire [99:0]  e_fixed;
    wire         e_single;
    wire         e_double;
    wire [27:0]  e_stamp = e_word[35:8];
    // verilator lint_off UNUSEDSIGNAL
    wire [27:0]  horizon_diff = e_stamp - pass_horizon;
    wire [K*28-1:0] bound_diff;
    // verilator lint_on UNUSEDSIGNAL

    generate
        for (g = 0; g < K; g = g + 1) begin : g_bound
            assign bound_diff[28*g +: 28] = key_bound[28*g +: 28] - e_stamp;
        end
    endgenerate

    ecc_secded_dec #(.DW(100), .CW(8)) u_decode (
        .data      (e_word[107:8]),
        .check     (e_word[7:0]),
        .corrected (e_fixed),
        .single    (e_single),
        .double    (e_double)
    );

    always @(posedge clk) begin
        if (e_valid) begin
            for (m = 0; m < K; m = m + 1) begin
                c_hit[m] <= key_all[m] ||
                            (e_word[107:92] == key_comm[16*m +: 16] &&
                             (key_any_src[m] || e_word[91:76] == key_src[16*m +: 16]) &&
                             (key_any_tag[m] || e_word[75:45] == key_tag[31*m +: 31]));
                c_past[m] <= key_bounded[m] && bound_diff[28*m + 27];
            end
            c_horizon   <= !horizon_diff[27];
            c_tail      <= e_word[44:36] == e_slot;
            c_single    <= !e_trusted && e_single;
            c_double    <= !e_trusted && e_double;
            c_bad       <= e_bad;
            c_empty     <= e_empty;
            c_skip      <= e_skip;
            c_retry     <= e_retry;
            c_slot      <= e_slot;
            c_pred      <= e_pred;
            c_pred_head <= e_pred_head;
            c_stamp     <= e_stamp;
            c_fixed     <= e_fixed;
        end
    end

    // ---------------------------------------------------------------- decision
    reg  [2:0] state;
    reg  [2:0] read_purpose;
    reg  [3:0] reload_index;
    reg  [3:0] reload_left;
    reg  [8:0] fix_slot;
    reg  [8:0] fix_pred;
    reg        fix_pred_head;
    reg        fix_skip;
    reg  [71:0] drain_rest;

    wire in_pass    = state == ST_PASS;
    wire c_entry   = c_valid && c_pass && in_pass;
    wire c_error   = c_double || c_bad || (c_single && c_retry);
    wire c_fix     = c_entry && c_single && !c_retry;
    wire c_decide  = c_entry && !c_fix;
    wire read_done = c_valid && !c_pass && state == ST_READ;

    reg  [K-1:0]   end_now;
    reg  [K-1:0]   match_now;
    reg  [K*3-1:0] reason_now;
    reg  [2:0]     matches_k;
    reg  [2:0]     spare_k;

    always @(*) begin
        end_now    = {K{1'b0}};
        match_now  = {K{1'b0}};
        reason_now = {K{END_TAIL}};
        for (k = 0; k < K; k = k + 1) begin
            matches_k = key_matches[3*k +: 3];
            spare_k   = key_spare[3*k +: 3];
            if (c_decide && key_active[k]) begin
                if (c_empty) begin
                    end_now[k] = 1'b1;
                end else if (c_error) begin
                    end_now[k] = 1'b1;
                    reason_now[3*k +: 3] = END_ERROR;
                end else if (c_skip) begin
                    end_now[k] = c_tail;
                end else if (c_horizon) begin
                    end_now[k] = 1'b1;
                    reason_now[3*k +: 3] = END_HORIZON;
                end else if (c_past[k]) begin
                    end_now[k] = 1'b1;
                    reason_now[3*k +: 3] = END_BOUND;
                end else begin
                    match_now[k] = c_hit[k];
                    if (c_tail) begin
                        end_now[k] = 1'b1;
                    end else if (c_hit[k] && matches_k == LAST_MATCH) begin
                        end_now[k] = 1'b1;
                        reason_now[3*k +: 3] = END_LIMIT;
                    end else if (key_found[k] ? spare_k == 3'd1 : (c_hit[k] && SPARE == 3'd0)) begin
                        end_now[k] = 1'b1;
                        reason_now[3*k +: 3] = END_SPARE;
                    end
                end
            end
        end
    end

    wire pass_over = c_decide && (key_active & ~end_now) == {K{1'b0}};
    wire kill      = pass_over || c_fix;

    // ---------------------------------------------------------------- records
    always @(posedge clk) begin
        res_valid      <= !rst && c_decide && (end_now | match_now) != {K{1'b0}};
        res_marker     <= pass_marker;
        res_key_op     <= key_op;
        res_key_match  <= match_now;
        res_key_end    <= end_now;
        res_key_reason <= reason_now;
        res_entry      <= !c_empty;
        res_slot       <= c_slot;
        res_pred       <= c_pred;
        res_pred_head  <= c_pred_head;
        res_stamp      <= c_stamp;
    end

    // ---------------------------------------------------------------- key state
    // The key copy follows the head of the walk queue in every idle cycle,
    // so its enable is the idle state alone and not the start decision.
    always @(posedge clk) begin
        if (rst) begin
            key_active <= {K{1'b0}};
        end else if (state == ST_IDLE) begin
            for (n = 0; n < K; n = n + 1) begin
                key_all[n]                 <= walk_head[KEY_BITS*n + KEY_BITS - 2];
                key_any_src[n]             <= walk_head[KEY_BITS*n + KEY_BITS - 3];
                key_any_tag[n]             <= walk_head[KEY_BITS*n + KEY_BITS - 4];
                key_bounded[n]             <= walk_head[KEY_BITS*n + KEY_BITS - 5];
                key_op[OP_BITS*n +: OP_BITS] <= walk_head[KEY_BITS*n + 91 +: OP_BITS];
                key_comm[16*n +: 16]       <= walk_head[KEY_BITS*n + 75 +: 16];
                key_src[16*n +: 16]        <= walk_head[KEY_BITS*n + 59 +: 16];
                key_tag[31*n +: 31]        <= walk_head[KEY_BITS*n + 28 +: 31];
                key_bound[28*n +: 28]      <= walk_head[KEY_BITS*n +: 28];
                key_active[n]              <= walk_head[KEY_BITS*n + KEY_BITS - 1];
                key_found[n]               <= 1'b0;
                key_matches[3*n +: 3]      <= 3'd0;
            end
            pass_horizon <= walk_horizon;
            pass_marker  <= marker;
        end else begin
            for (n = 0; n < K; n = n + 1) begin
                if (c_decide && key_active[n]) begin
                    key_active[n]         <= !end_now[n];
                    key_matches[3*n +: 3] <= key_matches[3*n +: 3] + {2'd0, match_now[n]};
                    if (!key_found[n] && match_now[n]) begin
                        key_found[n]        <= 1'b1;
                        key_spare[3*n +: 3] <= SPARE;
                    end else if (key_found[n] && !c_skip) begin
                        key_spare[3*n +: 3] <= key_spare[3*n +: 3] - 3'd1;
                    end
                end
                if ((in_pass || state == ST_FIX) && q_bound_valid && key_op[OP_BITS*n +: OP_BITS] == q_bound_op) begin
                    key_bounded[n]        <= 1'b1;
                    key_bound[28*n +: 28] <= q_bound_stamp;
                end
            end
        end
    end

    // ---------------------------------------------------------------- read and entry stages
    always @(posedge clk) begin
        if (rst) begin
            r_valid <= 1'b0;
            e_valid <= 1'b0;
            c_valid <= 1'b0;
        end else begin
            r_valid     <= read_enable && !kill;
            r_pass      <= follow || start_pass;
            r_slot      <= read_addr;
            r_pred      <= follow ? r_slot : start_pred;
            r_pred_head <= !follow && start_pred_head;
            r_skip      <= !follow && start_skip;
            r_retry     <= !follow && start_retry;

            if (presenting) begin
                e_valid     <= !kill;
                e_pass      <= 1'b1;
                e_word      <= present_word;
                e_slot      <= present_slot;
                e_pred      <= present_pred;
                e_pred_head <= present_index == 4'd0;
                e_skip      <= 1'b0;
                e_retry     <= 1'b0;
                e_trusted   <= 1'b1;
                e_bad       <= present_bad && win_count != 4'd0;
                e_empty     <= win_count == 4'd0;
            end else begin
                e_valid     <= r_valid && !kill;
                e_pass      <= r_pass;
                e_word      <= bank_word;
                e_slot      <= r_slot;
                e_pred      <= r_pred;
                e_pred_head <= r_pred_head;
                e_skip      <= r_skip;
                e_retry     <= r_retry;
                e_trusted   <= 1'b0;
                e_bad       <= 1'b0;
                e_empty     <= 1'b0;
            end

            c_valid <= e_valid && !kill;
            c_pass  <= e_pass;
        end
    end

    // ---------------------------------------------------------------- write source
    // Every bank write takes its word from one of four places, chosen by the
    // state alone, and the write register loads in every cycle.
    wire        from_check  = state == ST_PASS || state == ST_READ;
    wire        from_tail   = state == ST_IDLE && u_op == OP_INSERT && count != 10'd0;
    wire        from_window = state == ST_IDLE && u_op == OP_REMOVE;
    wire        link_write  = u_op == OP_REMOVE;
    wire        keep_link   = state == ST_PASS || (state == ST_READ && !link_write);

    reg  [90:0] write_fields;
    reg  [8:0]  write_next;
    reg  [8:0]  write_addr;

    always @(*) begin
        if (from_check)
            write_fields = {c_fixed[99:37], c_fixed[27:0]};
        else if (from_tail)
            write_fields = tail_data;
        else if (from_window)
            write_fields = p_window_fields;
        else
            write_fields = {u_fields, u_stamp};

        if (keep_link)
            write_next = c_fixed[36:28];
        else if (link_write)
            write_next = u_link;
        else
            write_next = u_slot;

        if (keep_link)
            write_addr = c_slot;
        else if (link_write)
            write_addr = u_pred;
        else if (from_tail)
            write_addr = tail_slot;
        else
            write_addr = u_slot;
    end

    always @(posedge clk) begin
        w1_addr <= write_addr;
        w1_data <= {write_fields[90:28], write_next, write_fields[27:0]};
    end

    // ---------------------------------------------------------------- update head
    // An update leaves the queue in the cycle in which the sequencer finishes
    // it. This decode follows the sequencer's finishing points.
    reg update_pop;

    always @(*) begin
        update_pop = 1'b0;
        case (state)
            ST_IDLE:
                if (update_waiting)
                    case (u_op)
                        OP_INSERT:          update_pop = count == 10'd0;
                        OP_REMOVE:          update_pop = read_allowed && !need_pred_read && !need_refill;
                        OP_REFILL:          update_pop = read_allowed && count == 10'd0;
                        OP_DRAIN, OP_SCRUB: update_pop = 1'b0;
                        default:            update_pop = 1'b1;
                    endcase
            ST_INSERT:
                update_pop = 1'b1;
            ST_READ:
                if (read_done)
                    case (read_purpose)
                        RD_RELOAD: update_pop = c_double || reload_left == 4'd0;
                        RD_DRAIN:  update_pop = 1'b0;
                        default:   update_pop = 1'b1;
                    endcase
            ST_DRAIN:
                update_pop = data_beat == 2'd1;
            default:
                update_pop = 1'b0;
        endcase
    end

    // The next head comes from the RAM, or from the input register when the
    // popped update was the only one and its successor is being written now.
    always @(posedge clk) begin
        if (rst) begin
            update_read_ptr  <= 5'd0;
            update_read_next <= 5'd1;
        end else if (update_pop) begin
            update_read_ptr  <= update_read_next;
            update_read_next <= update_read_next + 5'd1;
        end

        if (update_pop)
            update_head <= update_count == 5'd1 ? update_in : update_after;
        else if (update_count == 5'd0 && q_update)
            update_head <= update_in;
    end

    // ---------------------------------------------------------------- sequencer

    always @(posedge clk) begin
        w1_valid        <= 1'b0;
        data_valid      <= 1'b0;

        if (rst) begin
            state            <= ST_IDLE;
            walk_read_ptr    <= 5'd0;
            follow          <= 1'b0;
            start_go        <= 1'b0;
            presenting      <= 1'b0;
            count           <= 10'd0;
            win_count       <= 4'd0;
            marker          <= {SEQ_BITS{1'b0}};
            tail_slot       <= 9'd0;
        end else begin
            // one-shot start of a read
            start_go <= 1'b0;

            // ECC outcome of every read that completes
            ecc_corrected   <= c_valid && c_single && !c_retry;
            ecc_uncorrected <= c_valid && (c_double || (c_single && c_retry) || (c_pass && c_bad));

            case (state)
            // ------------------------------------------------ choose
            ST_IDLE: begin
                if (update_waiting) begin
                    case (u_op)
                    OP_INSERT: begin
                        if (count == 10'd0) begin
                            w1_valid             <= 1'b1;
                            win_data[99:0]       <= u_entry;
                            win_slot[8:0]        <= u_slot;
                            win_bad[0]           <= 1'b0;
                            win_count            <= 4'd1;
                            tail_slot            <= u_slot;
                            tail_data            <= {u_fields, u_stamp};
                            count                <= 10'd1;
                            marker               <= u_seq;
                        end else begin
                            w1_valid             <= 1'b1;
                            state                <= ST_INSERT;
                        end
                    end

                    OP_REMOVE: if (read_allowed) begin
                        if (need_pred_read) begin
                            start_go        <= 1'b1;
                            start_pass      <= 1'b0;
                            start_addr      <= u_pred;
                            start_pred_head <= 1'b0;
                            start_skip      <= 1'b0;
                            start_retry     <= 1'b0;
                            read_purpose    <= RD_PRED;
                            state           <= ST_READ;
                        end else begin
                            if (p_in_window) begin
                                w1_valid <= 1'b1;
                                win_data[100*p_index + 28 +: 9] <= u_link;
                                if (u_next_none) begin
                                    tail_slot <= u_pred;
                                    tail_data <= p_window_fields;
                                end
                            end
                            if (x_in_window) begin
                                for (j = 0; j < W - 1; j = j + 1)
                                    if (j >= x_index) begin
                                        win_data[100*j +: 100] <= win_data[100*(j+1) +: 100];
                                        win_slot[9*j +: 9]     <= win_slot[9*(j+1) +: 9];
                                        win_bad[j]             <= win_bad[j+1];
                                    end
                                win_count <= win_count - 4'd1;
                            end
                            count <= count - 10'd1;
                            if (need_refill) begin
                                start_go        <= 1'b1;
                                start_pass      <= 1'b0;
                                start_addr      <= refill_slot;
                                start_pred_head <= 1'b0;
                                start_skip      <= 1'b0;
                                start_retry     <= 1'b0;
                                read_purpose    <= RD_REFILL;
                                state           <= ST_READ;
                            end else begin
                                marker          <= u_seq;
                            end
                        end
                    end

                    OP_REFILL: if (read_allowed && count != 10'd0) begin
                        start_go        <= 1'b1;
                        start_pass      <= 1'b0;
                        start_addr      <= head_slot;
                        start_pred_head <= 1'b0;
                        start_skip      <= 1'b0;
                        start_retry     <= 1'b0;
                        read_purpose    <= RD_RELOAD;
                        reload_index    <= 4'd0;
                        reload_left     <= bank_more ? WINDOW - 4'd1 : count[3:0] - 4'd1;
                        state           <= ST_READ;
                    end

                    OP_DRAIN, OP_SCRUB: if (read_allowed) begin
                        start_go        <= 1'b1;
                        start_pass      <= 1'b0;
                        start_addr      <= u_slot;
                        start_pred_head <= 1'b0;
                        start_skip      <= 1'b0;
                        start_retry     <= 1'b0;
                        read_purpose    <= u_op == OP_DRAIN ? RD_DRAIN : RD_SCRUB;
                        state           <= ST_READ;
                    end

                    // clear
                    default: begin
                        count           <= 10'd0;
                        win_count       <= 4'd0;
                        marker          <= u_seq;
                    end
                    endcase
                end else if (walk_waiting && read_allowed) begin
                    walk_read_ptr <= walk_read_ptr + 5'd1;
                    state         <= ST_PASS;
                    present_index <= 4'd0;
                    presenting    <= !walk_resume;
                    start_pass    <= 1'b1;
                    start_retry   <= 1'b0;
                    if (walk_resume) begin
                        start_go        <= 1'b1;
                        start_addr      <= walk_slot;
                        start_pred      <= walk_slot;
                        start_pred_head <= 1'b0;
                        start_skip      <= 1'b1;
                    end else begin
                        start_go        <= bank_more && win_count == 4'd1;
                        start_addr      <= window_last_next;
                        start_pred      <= window_last_slot;
                        start_pred_head <= 1'b0;
                        start_skip      <= 1'b0;
                    end
                end
            end

            // ------------------------------------------------ pass
            ST_PASS: begin
                if (presenting) begin
                    present_index <= present_index + 4'd1;
                    presenting    <= !kill && present_index + 4'd1 < win_count;
                    start_go      <= !kill && bank_more && present_index + 4'd2 == win_count;
                end
                follow <= !kill && (follow || (start_go && start_pass));
                if (c_fix) begin
                    presenting    <= 1'b0;
                    w1_valid      <= 1'b1;
                    fix_slot      <= c_slot;
                    fix_pred      <= c_pred;
                    fix_pred_head <= c_pred_head;
                    fix_skip      <= c_skip;
                    state         <= ST_FIX;
                end else if (pass_over) begin
                    presenting <= 1'b0;
                    state      <= ST_IDLE;
                end
            end

            // ------------------------------------------------ restart after a corrected entry
            ST_FIX: begin
                if (read_allowed) begin
                    start_go        <= 1'b1;
                    start_pass      <= 1'b1;
                    start_addr      <= fix_slot;
                    start_pred      <= fix_pred;
                    start_pred_head <= fix_pred_head;
                    start_skip      <= fix_skip;
                    start_retry     <= 1'b1;
                    state           <= ST_PASS;
                end
            end

            // ------------------------------------------------ new entry behind the old tail
            ST_INSERT: begin
                w1_valid <= 1'b1;
                if (count <= {6'd0, WINDOW}) begin
                    for (j = 0; j < W; j = j + 1)
                        if ({6'd0, j[3:0]} + 10'd1 == count)
                            win_data[100*j + 28 +: 9] <= u_slot;
                end
                if (count < {6'd0, WINDOW}) begin
                    for (j = 0; j < W; j = j + 1)
                        if ({6'd0, j[3:0]} == count) begin
                            win_data[100*j +: 100] <= u_entry;
                            win_slot[9*j +: 9]     <= u_slot;
                            win_bad[j]             <= 1'b0;
                        end
                    win_count <= win_count + 4'd1;
                end
                tail_slot       <= u_slot;
                tail_data       <= {u_fields, u_stamp};
                count           <= count + 10'd1;
                marker          <= u_seq;
                state           <= ST_IDLE;
            end

            // ------------------------------------------------ single reads
            ST_READ: if (read_done) begin
                case (read_purpose)
                RD_PRED: begin
                    if (!c_double)
                        w1_valid <= 1'b1;
                    if (u_next_none) begin
                        tail_slot <= u_pred;
                        tail_data <= {c_fixed[99:37], c_fixed[27:0]};
                    end
                    count           <= count - 10'd1;
                    marker          <= u_seq;
                    state           <= ST_IDLE;
                end

                RD_REFILL: begin
                    win_data[100*(W-1) +: 100] <= c_fixed;
                    win_slot[9*(W-1) +: 9]     <= c_slot;
                    win_bad[W-1]               <= c_double;
                    win_count                  <= WINDOW;
                    marker                     <= u_seq;
                    state                      <= ST_IDLE;
                end

                RD_RELOAD: begin
                    for (j = 0; j < W; j = j + 1)
                        if (j[3:0] == reload_index) begin
                            win_data[100*j +: 100] <= c_fixed;
                            win_slot[9*j +: 9]     <= c_slot;
                            win_bad[j]             <= c_double;
                        end
                    win_count <= reload_index + 4'd1;
                    if (!c_double && reload_left != 4'd0) begin
                        start_go     <= 1'b1;
                        start_addr   <= c_fixed[36:28];
                        reload_index <= reload_index + 4'd1;
                        reload_left  <= reload_left - 4'd1;
                    end else begin
                        state           <= ST_IDLE;
                    end
                end

                RD_DRAIN: begin
                    data_valid  <= 1'b1;
                    data_scrub  <= 1'b0;
                    data_beat   <= 2'd0;
                    data_slot   <= c_slot;
                    data_word   <= c_fixed[99:64];
                    data_single <= c_single;
                    data_double <= c_double;
                    drain_rest  <= {c_fixed[63:0], 8'd0};
                    state       <= ST_DRAIN;
                end

                // scrub
                default: begin
                    if (c_single)
                        w1_valid <= 1'b1;
                    data_valid      <= 1'b1;
                    data_scrub      <= 1'b1;
                    data_beat       <= 2'd0;
                    data_slot       <= c_slot;
                    data_word       <= 36'd0;
                    data_single     <= c_single;
                    data_double     <= c_double;
                    state           <= ST_IDLE;
                end
                endcase
            end

            // ------------------------------------------------ drain beats
            ST_DRAIN: begin
                data_valid <= 1'b1;
                data_beat  <= data_beat + 2'd1;
                data_word  <= drain_rest[71:36];
                drain_rest <= {drain_rest[35:0], 36'd0};
                if (data_beat == 2'd1) begin
                    state           <= ST_IDLE;
                end
            end

            default: state <= ST_IDLE;
            endcase
        end
    end

    // ---------------------------------------------------------------- status
    always @(posedge clk) begin
        head_valid <= !rst && count != 10'd0;
        idle       <= !rst && state == ST_IDLE && !walk_waiting && !update_waiting &&
                      !q_valid && writes_idle;
    end

endmodule

`default_nettype wire
