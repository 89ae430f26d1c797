// ============================================================================
// match_lane.v : one bucket bank with its passes and relinks
// ============================================================================
`default_nettype none

// Bank word: comm [107:92], src [91:76], tag [75:45], next [44:36],
// stamp [35:8], check [7:0]. The bank is written in 9-bit lanes, and a
// relink writes lane 0 (check and stamp bit 0) and lane 4 (next) only.

module match_lane #(
    parameter WINDOW_DEPTH = 1,
    parameter KEYS         = 3,
    parameter OP_BITS      = 7,
    parameter SEQ_BITS     = 8
) (
    input  wire                    clk,
    input  wire                    rst,

    // requests
    input  wire                    req_valid,
    input  wire [2:0]              req_op,
    input  wire [OP_BITS-1:0]      req_tag_op,
    input  wire                    req_all,
    input  wire [15:0]             req_comm,
    input  wire [15:0]             req_src,
    input  wire [30:0]             req_tag,
    input  wire                    req_any_src,
    input  wire                    req_any_tag,
    input  wire [2:0]              req_limit,
    input  wire [2:0]              req_spare,
    input  wire                    req_bounded,
    input  wire [27:0]             req_bound,
    input  wire                    req_head,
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
    output reg                     res_resume,
    output reg  [27:0]             res_horizon,
    output reg                     res_horizon_none,
    output reg  [KEYS*OP_BITS-1:0] res_key_op,
    output reg  [KEYS-1:0]         res_key_match,
    output reg  [KEYS-1:0]         res_key_end,
    output reg  [KEYS*3-1:0]       res_key_reason,
    output reg                     res_entry,
    output reg  [8:0]              res_slot,
    output reg  [8:0]              res_pred,
    output reg                     res_pred_head,
    output reg  [8:0]              res_next,
    output reg                     res_tail,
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
    output reg  [27:0]             tail_stamp,
    output reg                     ecc_corrected,
    output reg                     ecc_uncorrected
);

    localparam K = KEYS;
    localparam [2:0] STAGE_SLOTS = KEYS;

    localparam [2:0] OP_INSERT = 3'd2;
    localparam [2:0] OP_REMOVE = 3'd3;
    localparam [2:0] OP_REFILL = 3'd4;
    localparam [2:0] OP_DRAIN  = 3'd5;
    localparam [2:0] OP_CLEAR  = 3'd7;

    localparam [2:0] END_TAIL    = 3'd0;
    localparam [2:0] END_HORIZON = 3'd1;
    localparam [2:0] END_BOUND   = 3'd2;
    localparam [2:0] END_LIMIT   = 3'd3;
    localparam [2:0] END_SPARE   = 3'd4;
    localparam [2:0] END_ERROR   = 3'd5;

    localparam [1:0] P_IDLE  = 2'd0;
    localparam [1:0] P_PASS  = 2'd1;
    localparam [1:0] P_FIX   = 2'd2;
    localparam [1:0] P_RETRY = 2'd3;

    localparam [1:0] U_IDLE  = 2'd0;
    localparam [1:0] U_LINK  = 2'd1;
    localparam [1:0] U_READ  = 2'd2;
    localparam [1:0] U_DRAIN = 2'd3;

    localparam [1:0] RD_PRED   = 2'd0;
    localparam [1:0] RD_REFILL = 2'd1;
    localparam [1:0] RD_DRAIN  = 2'd2;
    localparam [1:0] RD_SCRUB  = 2'd3;

    // key fields, from bit 0: bound, bounded, spare, limit, tag, src, comm,
    // any_tag, any_src, all, operation tag
    localparam KEY_BITS    = OP_BITS + 101;
    localparam WALK_BITS   = KEY_BITS + 39 + SEQ_BITS;
    localparam UPDATE_BITS = 3 + 9 + SEQ_BITS + 91;

    integer k, n, key, place;
    genvar g;

    generate
        if (WINDOW_DEPTH != 1 || KEYS < 1 || KEYS > 4) begin : g_unsupported
            initial begin
                $display("ERROR: match_lane is built for WINDOW_DEPTH 1 and KEYS 1 to 4");
                $finish;
            end
        end
    endgenerate

    // ---------------------------------------------------------------- input register
    reg                    q_valid;
    reg  [2:0]             q_op;
    reg  [OP_BITS-1:0]     q_tag_op;
    reg                    q_all;
    reg  [15:0]            q_comm;
    reg  [15:0]            q_src;
    reg  [30:0]            q_tag;
    reg                    q_any_src;
    reg                    q_any_tag;
    reg  [2:0]             q_limit;
    reg  [2:0]             q_spare;
    reg                    q_bounded;
    reg  [27:0]            q_bound;
    reg                    q_head;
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
        q_tag_op        <= req_tag_op;
        q_all           <= req_all;
        q_comm          <= req_comm;
        q_src           <= req_src;
        q_tag           <= req_tag;
        q_any_src       <= req_any_src;
        q_any_tag       <= req_any_tag;
        q_limit         <= req_limit;
        q_spare         <= req_spare;
        q_bounded       <= req_bounded;
        q_bound         <= req_bound;
        q_head          <= req_head;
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

    wire q_walk   = q_valid && q_op[2:1] == 2'b00;
    wire q_update = q_valid && q_op[2:1] != 2'b00;

    // ---------------------------------------------------------------- queues
    reg  [4:0]  walk_write_ptr;
    reg  [4:0]  walk_read_ptr;
    reg  [4:0]  update_write_ptr;
    reg  [4:0]  update_read_ptr;
    reg  [4:0]  update_read_next;

    wire [4:0]  walk_count     = walk_write_ptr - walk_read_ptr;
    wire [4:0]  update_count   = update_write_ptr - update_read_ptr;
    wire        walk_waiting   = walk_write_ptr != walk_read_ptr;
    wire        update_waiting = update_write_ptr != update_read_ptr;

    wire [KEY_BITS-1:0] q_key = {q_tag_op, q_all, q_any_src, q_any_tag, q_comm, q_src, q_tag,
                                 q_limit, q_spare, q_bounded, q_bound};
    wire [WALK_BITS-1:0] walk_in = {q_key, q_op[0], q_head, q_slot, q_stamp, q_seq};
    wire [WALK_BITS-1:0] walk_head;

    // A REMOVE carries its links where an INSERT carries comm and src.
    wire                   q_remove  = q_op == OP_REMOVE;
    wire [19:0]            q_links   = q_remove ? {q_pred, q_pred_head, q_next, q_next_none}
                                                : {q_comm, q_src[15:12]};
    wire [UPDATE_BITS-1:0] update_in = {q_op, q_slot, q_seq, q_links, q_src[11:0], q_tag, q_stamp};
    wire [UPDATE_BITS-1:0] update_head;
    wire [3:0]             update_after;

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
        .raddr (update_read_ptr[3:0]),
        .rdata (update_head)
    );

    // second read port for the operation behind the head
    ram_lut #(.WIDTH(4), .DEPTH(16), .ABITS(4)) u_update_peek (
        .clk   (clk),
        .we    (q_update),
        .waddr (update_write_ptr[3:0]),
        .wdata ({q_op, q_pred_head}),
        .raddr (update_read_next[3:0]),
        .rdata (update_after)
    );

    // The ready flags leave room for the request in the input register and
    // two more, because the engine may act on a ready flag one cycle late.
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

    // update at the head of its queue
    wire [2:0]          u_op        = update_head[UPDATE_BITS-1 -: 3];
    wire [8:0]          u_slot      = update_head[UPDATE_BITS-4 -: 9];
    wire [SEQ_BITS-1:0] u_seq       = update_head[UPDATE_BITS-13 -: SEQ_BITS];
    wire [8:0]          u_pred      = update_head[90:82];
    wire                u_pred_head = update_head[81];
    wire [8:0]          u_next      = update_head[80:72];
    wire                u_next_none = update_head[71];
    wire [62:0]         u_fields    = update_head[90:28];
    wire [27:0]         u_stamp     = update_head[27:0];
    wire [8:0]          u_link      = u_next_none ? u_pred : u_next;

    wire head_chain = update_count >= 5'd2 && update_after == {OP_REMOVE, 1'b1};

    // ---------------------------------------------------------------- bucket state
    reg          win_valid;
    reg  [99:0]  win_data;
    reg  [7:0]   win_check;
    reg  [8:0]   win_slot;
    reg          win_bad;
    reg  [7:0]   tail_check;
    reg          last_valid;
    reg  [8:0]   last_slot;
    reg  [8:0]   last_next;
    reg  [7:0]   last_check;
    reg          last_stamp0;

    assign head_slot  = win_slot;
    assign head_stamp = win_data[27:0];

    wire [8:0] win_next = win_data[36:28];

    // ---------------------------------------------------------------- staged keys
    // Keys wait here for the next pass, so that a pass takes all of them in
    // one cycle while the walk queue is read one entry per cycle.
    reg  [K*KEY_BITS-1:0] stage_key;
    reg  [2:0]            stage_count;
    reg                   stage_resume;
    reg                   stage_head;
    reg  [8:0]            stage_slot;
    reg  [27:0]           stage_stamp;
    reg  [SEQ_BITS-1:0]   stage_seq;

    wire                  head_is_resume = walk_head[WALK_BITS-KEY_BITS-1];

    // ---------------------------------------------------------------- pass keys
    reg  [K*OP_BITS-1:0] key_op;
    reg  [K-1:0]         key_all;
    reg  [K-1:0]         key_any_src;
    reg  [K-1:0]         key_any_tag;
    reg  [K*16-1:0]      key_comm;
    reg  [K*16-1:0]      key_src;
    reg  [K*31-1:0]      key_tag;
    reg  [K*3-1:0]       key_spare;
    reg  [K-1:0]         key_bounded;
    reg  [K*28-1:0]      key_bound;
    reg  [K-1:0]         key_active;
    reg  [K-1:0]         key_found;
    reg  [K*3-1:0]       key_matches_left;
    reg  [K*3-1:0]       key_spare_left;

    reg                  pass_resume;
    reg  [27:0]          pass_horizon;
    reg                  pass_horizon_none;
    reg  [SEQ_BITS-1:0]  pass_marker;

    // ---------------------------------------------------------------- first write stage
    reg          w1_valid;
    reg          w1_write;
    reg          w1_full;
    reg  [8:0]   w1_addr;
    reg  [99:0]  w1_data;
    reg  [8:0]   w1_link_next;
    reg  [8:0]   w1_link_old;
    reg  [7:0]   w1_link_check;
    reg          w1_link_stamp0;
    reg          w1_to_window;
    reg          w1_to_head;
    reg          w1_to_tail;
    reg          w1_bad;

    // ---------------------------------------------------------------- bank
    reg          follow;
    reg          start_go;
    wire         start_go_next;
    reg          start_pass;
    reg  [8:0]   start_addr;
    reg  [8:0]   start_pred;
    reg          start_pred_head;
    reg          start_skip;
    reg          start_retry;

    reg          w2_valid;
    reg  [8:0]   w2_addr;
    reg  [107:0] w2_word;
    reg          w2_full;

    wire [107:0] bank_word;
    reg  [107:0] bank_read;

    // The walk loop: bank output, next field, this multiplexer, bank address.
    wire [8:0]   read_addr   = follow ? bank_word[44:36] : start_addr;
    wire         read_enable = follow || start_go;

    // A pass that reads the slot of the write in the second stage keeps the
    // word as it was, and the write waits one cycle. Writes beside a pass are
    // issued one at a time, so the first stage is then empty. To keep the
    // path from the bank output at two LUTs, a loop read holds the write when
    // the low four bits of the two slots agree, and a read that is not on the
    // loop holds it whatever its slot. A needless hold only delays the write.
    (* keep *) wire [1:0] same_pair;

    assign same_pair[0] = bank_word[37:36] == w2_addr[1:0];
    assign same_pair[1] = bank_word[39:38] == w2_addr[3:2];

    reg          w2_link_free;
    reg          w2_full_free;

    wire         loop_hit   = follow && same_pair[0] && same_pair[1];
    wire         bank_write = w2_link_free && !loop_hit;
    wire         full_write = w2_full_free && !loop_hit;
    wire         collide    = w2_valid && !bank_write;
    wire [11:0]  bank_lanes = {{7{full_write}}, bank_write, {3{full_write}}, bank_write};

    (* no_rw_check *) reg [107:0] bank [0:511];

`ifndef SYNTHESIS
    integer b;
    initial begin
        for (b = 0; b < 512; b = b + 1)
            bank[b] = 108'd0;
        bank_read = 108'd0;
    end

    always @(posedge clk)
        if (bank_write && read_enable && w2_addr == read_addr) begin
            $display("ERROR: match_lane %m read and write of bank address %0d in one cycle", read_addr);
            $stop;
        end

    always @(posedge clk)
        if (collide && w1_write) begin
            $display("ERROR: match_lane %m held write with a second write behind it");
            $stop;
        end
`endif

    integer lane;

    always @(posedge clk) begin
        for (lane = 0; lane < 12; lane = lane + 1)
            if (bank_lanes[lane])
                bank[w2_addr][9*lane +: 9] <= w2_word[9*lane +: 9];
        if (read_enable)
            bank_read <= bank[read_addr];
    end

    assign bank_word = bank_read;

    // ---------------------------------------------------------------- write stages
    wire [7:0]   w1_encoded;
    wire [7:0]   w1_link_delta;

    ecc_secded_enc #(.DW(100), .CW(8)) u_encode (
        .data  (w1_data),
        .check (w1_encoded)
    );

    // The check bits are linear, so a changed link changes them by the code
    // of the difference alone.
    ecc_secded_enc #(.DW(100), .CW(8)) u_encode_link (
        .data  ({63'd0, w1_link_old ^ w1_link_next, 28'd0}),
        .check (w1_link_delta)
    );

    wire [8:0]   form_next   = w1_full ? w1_data[36:28] : w1_link_next;
    wire [7:0]   form_check  = w1_full ? w1_encoded : w1_link_check ^ w1_link_delta;
    wire         form_stamp0 = w1_full ? w1_data[0] : w1_link_stamp0;

    // eight fixed fault positions spread over the fields
    reg          inject_pending;
    reg  [2:0]   inject_position;
    reg          inject_pair;
    reg  [107:0] inject_flip;

    always @(*) begin
        inject_flip = 108'd0;
        if (inject_pending && w1_full)
            case (inject_position)
                3'd0:    inject_flip[1:0]   = {inject_pair, 1'b1};
                3'd1:    inject_flip[9:8]   = {inject_pair, 1'b1};
                3'd2:    inject_flip[36:35] = {inject_pair, 1'b1};
                3'd3:    inject_flip[37:36] = {inject_pair, 1'b1};
                3'd4:    inject_flip[45:44] = {inject_pair, 1'b1};
                3'd5:    inject_flip[46:45] = {inject_pair, 1'b1};
                3'd6:    inject_flip[77:76] = {inject_pair, 1'b1};
                default: inject_flip[93:92] = {inject_pair, 1'b1};
            endcase
    end

    // The write stage as it will stand in the next cycle. Each flag is split
    // into the part known before the bank output and the loop hit, so that
    // it is one LUT behind the compare.
    (* keep *) wire stay_valid = w1_write || (w2_valid && !w2_link_free);
    (* keep *) wire stay_full  = (w1_write && w1_full) || (w2_full && !w2_link_free);
    (* keep *) wire hit_valid  = w2_valid && follow;
    (* keep *) wire hit_full   = w2_full && follow;
    (* keep *) wire stay_link_free = stay_valid && !start_go_next;
    (* keep *) wire stay_full_free = stay_full && !start_go_next;
    (* keep *) wire hit_link_free  = hit_valid && !start_go_next;
    (* keep *) wire hit_full_free  = hit_full && !start_go_next;

    wire pair_hit = same_pair[0] && same_pair[1];

    always @(posedge clk) begin
        if (rst) begin
            w2_valid       <= 1'b0;
            w2_full        <= 1'b0;
            w2_link_free   <= 1'b0;
            w2_full_free   <= 1'b0;
            inject_pending <= 1'b0;
            last_valid     <= 1'b0;
        end else begin
            w2_valid     <= stay_valid || (hit_valid && pair_hit);
            w2_full      <= stay_full || (hit_full && pair_hit);
            w2_link_free <= stay_link_free || (hit_link_free && pair_hit);
            w2_full_free <= stay_full_free || (hit_full_free && pair_hit);
            if (q_inject_arm) begin
                inject_pending  <= 1'b1;
                inject_position <= q_inject_select;
                inject_pair     <= q_inject_double;
            end else if (w1_write && w1_full) begin
                inject_pending <= 1'b0;
            end
            if (w1_write)
                last_valid <= 1'b1;
        end

        // bank write
        if (w1_write) begin
            w2_addr     <= w1_addr;
            w2_word     <= {w1_data[99:37], form_next, w1_data[27:1], form_stamp0, form_check} ^ inject_flip;
            last_slot   <= w1_addr;
            last_next   <= form_next;
            last_check  <= form_check;
            last_stamp0 <= form_stamp0;
        end

        // copies follow the words as written
        if (w1_valid && (w1_to_window || w1_to_head)) begin
            win_data[36:28] <= form_next;
            win_check       <= form_check;
        end
        if (w1_valid && w1_to_window) begin
            win_data[99:37] <= w1_data[99:37];
            win_data[27:0]  <= w1_data[27:0];
            win_bad         <= w1_bad;
        end
        if (w1_valid && w1_to_tail) begin
            tail_slot  <= w1_addr;
            tail_check <= form_check;
            tail_stamp <= w1_data[27:0];
        end
    end

    // ---------------------------------------------------------------- read and entry stages
    reg          r_valid;
    reg          r_pass;
    reg  [8:0]   r_slot;
    reg  [8:0]   r_pred;
    reg          r_pred_head;
    reg          r_skip;
    reg          r_retry;
    reg          e_stale;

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
    reg          c_stale;
    reg  [8:0]   c_slot;
    reg  [8:0]   c_pred;
    reg          c_pred_head;
    reg  [99:0]  c_fixed;

    // ---------------------------------------------------------------- control state
    reg  [1:0] pass_state;
    reg  [1:0] update_state;
    reg  [1:0] read_purpose;
    reg  [8:0] fix_slot;
    reg  [8:0] fix_pred;
    reg        fix_pred_head;
    reg        fix_skip;
    reg        fix_stale;

    wire pass_busy = pass_state != P_IDLE;
    wire in_pass   = pass_state == P_PASS;
    wire c_entry   = c_valid && c_pass && in_pass;
    wire c_error   = c_double || c_bad || (c_single && c_retry);
    wire c_fix     = c_entry && c_single && !c_retry;
    wire c_decide  = c_entry && !c_fix;
    wire read_done = c_valid && !c_pass && update_state == U_READ;

    // a write to this slot is in the first write stage
    function write_at;
        input [8:0] slot;
        begin
            write_at = w1_write && w1_addr == slot;
        end
    endfunction

    wire [99:0]  e_fixed;
    wire         e_single;
    wire         e_double;
    wire [27:0]  e_stamp = e_word[35:8];
    // verilator lint_off UNUSEDSIGNAL
    wire [27:0]  horizon_diff = pass_horizon - e_stamp;
    wire [K*28-1:0] bound_diff;
    // verilator lint_on UNUSEDSIGNAL

    generate
        for (g = 0; g < K; g = g + 1) begin : g_bound
            assign bound_diff[28*g +: 28] = key_bound[28*g +: 28] - e_stamp;
        end
    endgenerate

    // ---------------------------------------------------------------- decoder
    // The code of ecc_secded_dec, with the overall parity taken from the
    // syndrome and the error position decoded in two halves, so that every
    // data bit is corrected by one LUT.
    function integer data_pos;
        input integer index;
        integer p, m;
        begin
            p = 2;
            m = -1;
            while (m < index) begin
                p = p + 1;
                if ((p & (p - 1)) != 0)
                    m = m + 1;
            end
            data_pos = p;
        end
    endfunction

    wire [7:0]  e_recomputed;
    wire [6:0]  e_syndrome = e_recomputed[6:0] ^ e_word[6:0];
    wire        e_parity   = e_recomputed[7] ^ e_word[7] ^ (^e_syndrome);
    reg  [15:0] e_high;
    reg  [7:0]  e_low;

    ecc_secded_enc #(.DW(100), .CW(8)) u_syndrome (
        .data  (e_word[107:8]),
        .check (e_recomputed)
    );

    integer v;

    always @(*) begin
        for (v = 0; v < 16; v = v + 1)
            e_high[v] = e_syndrome[6:3] == v[3:0];
        for (v = 0; v < 8; v = v + 1)
            e_low[v] = e_parity && e_syndrome[2:0] == v[2:0];
    end

    generate
        for (g = 0; g < 100; g = g + 1) begin : g_correct
            assign e_fixed[g] = e_word[8 + g] ^ (e_high[data_pos(g) / 8] & e_low[data_pos(g) % 8]);
        end
    endgenerate

    assign e_single = e_parity;
    assign e_double = !e_parity && e_syndrome != 7'd0;

    // The stage holds a corrected entry for its write-back.
    always @(posedge clk) begin
        if (e_valid && !c_fix) begin
            for (key = 0; key < K; key = key + 1) begin
                c_hit[key]  <= key_all[key] ||
                               (e_word[107:92] == key_comm[16*key +: 16] &&
                                (key_any_src[key] || e_word[91:76] == key_src[16*key +: 16]) &&
                                (key_any_tag[key] || e_word[75:45] == key_tag[31*key +: 31]));
                c_past[key] <= key_bounded[key] && bound_diff[28*key + 27];
            end
            c_horizon   <= pass_horizon_none || horizon_diff[27];
            c_tail      <= e_word[44:36] == e_slot;
            c_single    <= !e_trusted && e_single;
            c_double    <= !e_trusted && e_double;
            c_bad       <= e_bad;
            c_empty     <= e_empty;
            c_skip      <= e_skip;
            c_retry     <= e_retry;
            c_stale     <= e_stale || write_at(e_slot);
            c_slot      <= e_slot;
            c_pred      <= e_pred;
            c_pred_head <= e_pred_head;
            c_fixed     <= e_fixed;
        end
    end

    // ---------------------------------------------------------------- decision
    reg  [K-1:0]   end_now;
    reg  [K-1:0]   match_now;
    reg  [K*3-1:0] reason_now;

    always @(*) begin
        end_now    = {K{1'b0}};
        match_now  = {K{1'b0}};
        reason_now = {K{END_TAIL}};
        for (k = 0; k < K; k = k + 1) begin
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
                end else if (!key_found[k] && c_past[k]) begin
                    end_now[k] = 1'b1;
                    reason_now[3*k +: 3] = END_BOUND;
                end else begin
                    match_now[k] = c_hit[k];
                    if (c_tail) begin
                        end_now[k] = 1'b1;
                    end else if (c_hit[k] && key_matches_left[3*k +: 3] == 3'd1) begin
                        end_now[k] = 1'b1;
                        reason_now[3*k +: 3] = END_LIMIT;
                    end else if (key_found[k] ? key_spare_left[3*k +: 3] == 3'd1
                                              : c_hit[k] && key_spare[3*k +: 3] == 3'd0) begin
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
        res_valid        <= !rst && c_decide && (end_now | match_now) != {K{1'b0}};
        res_marker       <= pass_marker;
        res_resume       <= pass_resume;
        res_horizon      <= pass_horizon;
        res_horizon_none <= pass_horizon_none;
        res_key_op       <= key_op;
        res_key_match    <= match_now;
        res_key_end      <= end_now;
        res_key_reason   <= reason_now;
        res_entry        <= !c_empty;
        res_slot         <= c_slot;
        res_pred         <= c_pred;
        res_pred_head    <= c_pred_head;
        res_next         <= c_fixed[36:28];
        res_tail         <= c_tail;
        res_stamp        <= c_fixed[27:0];
    end

    // ---------------------------------------------------------------- pass start
    wire read_allowed = !w1_valid;
    // A pass may start while a refill word is in the first write stage, because
    // the window takes it at the end of that cycle and the pass presents the
    // window one cycle later. Its first read then follows the refill word.
    wire window_loading = w1_valid && w1_to_window && !w1_write;
    wire pass_go      = pass_state == P_IDLE && stage_count != 3'd0 && !update_waiting &&
                        update_state == U_IDLE && (read_allowed || window_loading);
    wire stage_take   = walk_waiting && !pass_go && stage_count != STAGE_SLOTS && !stage_resume &&
                        (stage_count == 3'd0 || !head_is_resume);

    always @(posedge clk) begin
        if (rst) begin
            walk_read_ptr <= 5'd0;
            stage_count   <= 3'd0;
            stage_resume  <= 1'b0;
        end else if (pass_go) begin
            stage_count   <= 3'd0;
            stage_resume  <= 1'b0;
        end else if (stage_take) begin
            walk_read_ptr <= walk_read_ptr + 5'd1;
            stage_count   <= stage_count + 3'd1;
            stage_resume  <= head_is_resume;
        end

        for (place = 0; place < K; place = place + 1)
            if (stage_take && stage_count == place[2:0])
                stage_key[KEY_BITS*place +: KEY_BITS] <= walk_head[WALK_BITS-1 -: KEY_BITS];
        if (stage_take && stage_count == 3'd0) begin
            stage_head  <= walk_head[WALK_BITS-KEY_BITS-2];
            stage_slot  <= walk_head[SEQ_BITS+28 +: 9];
            stage_stamp <= walk_head[SEQ_BITS +: 28];
            stage_seq   <= walk_head[SEQ_BITS-1:0];
        end
    end

    // ---------------------------------------------------------------- key state
    always @(posedge clk) begin
        if (rst) begin
            key_active <= {K{1'b0}};
        end else if (pass_go) begin
            for (n = 0; n < K; n = n + 1) begin
                key_op[OP_BITS*n +: OP_BITS]  <= stage_key[KEY_BITS*n + 101 +: OP_BITS];
                key_all[n]                    <= stage_key[KEY_BITS*n + 100];
                key_any_src[n]                <= stage_key[KEY_BITS*n + 99];
                key_any_tag[n]                <= stage_key[KEY_BITS*n + 98];
                key_comm[16*n +: 16]          <= stage_key[KEY_BITS*n + 82 +: 16];
                key_src[16*n +: 16]           <= stage_key[KEY_BITS*n + 66 +: 16];
                key_tag[31*n +: 31]           <= stage_key[KEY_BITS*n + 35 +: 31];
                key_matches_left[3*n +: 3]    <= stage_key[KEY_BITS*n + 32 +: 3];
                key_spare[3*n +: 3]           <= stage_key[KEY_BITS*n + 29 +: 3];
                key_bounded[n]                <= stage_key[KEY_BITS*n + 28];
                key_bound[28*n +: 28]         <= stage_key[KEY_BITS*n +: 28];
                key_active[n]                 <= n[2:0] < stage_count;
                key_found[n]                  <= 1'b0;
            end
            pass_resume       <= stage_resume;
            pass_horizon      <= stage_resume ? stage_stamp : tail_stamp;
            pass_horizon_none <= !stage_resume && count == 10'd0;
            pass_marker       <= stage_resume ? stage_seq : marker;
        end else begin
            for (n = 0; n < K; n = n + 1) begin
                if (c_decide && key_active[n]) begin
                    key_active[n] <= !end_now[n];
                    if (match_now[n])
                        key_matches_left[3*n +: 3] <= key_matches_left[3*n +: 3] - 3'd1;
                    if (!key_found[n] && match_now[n]) begin
                        key_found[n]             <= 1'b1;
                        key_spare_left[3*n +: 3] <= key_spare[3*n +: 3];
                    end else if (key_found[n] && !c_skip) begin
                        key_spare_left[3*n +: 3] <= key_spare_left[3*n +: 3] - 3'd1;
                    end
                end
                if (pass_busy && q_bound_valid && key_op[OP_BITS*n +: OP_BITS] == q_bound_op) begin
                    key_bounded[n]        <= 1'b1;
                    key_bound[28*n +: 28] <= q_bound_stamp;
                end
            end
        end
    end

    // ---------------------------------------------------------------- read pipeline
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

            // the window entry takes the bank word's place in the first cycle
            if (presenting) begin
                e_valid     <= !kill;
                e_pass      <= 1'b1;
                e_word      <= {win_data, win_check};
                e_slot      <= win_slot;
                e_pred      <= 9'd0;
                e_pred_head <= 1'b1;
                e_skip      <= 1'b0;
                e_retry     <= 1'b0;
                e_stale     <= 1'b0;
                e_trusted   <= 1'b1;
                e_bad       <= win_bad && win_valid;
                e_empty     <= !win_valid;
            end else begin
                e_valid     <= r_valid && !kill;
                e_pass      <= r_pass;
                e_word      <= bank_word;
                e_slot      <= r_slot;
                e_pred      <= r_pred;
                e_pred_head <= r_pred_head;
                e_skip      <= r_skip;
                e_retry     <= r_retry;
                e_stale     <= write_at(r_slot) || (w2_valid && w2_addr == r_slot);
                e_trusted   <= 1'b0;
                e_bad       <= 1'b0;
                e_empty     <= 1'b0;
            end

            c_valid <= e_valid && !kill;
            c_pass  <= e_pass;
        end
    end

    // ---------------------------------------------------------------- update decode
    // Writes beside a pass are issued one at a time (see collide).
    wire write_free = pass_busy ? !w1_valid && !w2_valid && pass_state != P_FIX : 1'b1;
    wire read_free  = pass_state == P_IDLE && read_allowed;

    // A predecessor word is held in the window or as the last written word.
    // P becomes the tail when X is the tail, and then it is read for its stamp.
    // The slot compares are registered, so an update starts only when its
    // queue entry and the bucket state have stood for a cycle (u_settled).
    reg  p_window;
    reg  p_last;
    reg  chain_behind;
    reg  u_settled;

    wire p_held     = !u_next_none && (p_window || p_last);
    wire u_start    = update_state == U_IDLE && u_settled && !w1_valid;
    wire u_insert   = u_op == OP_INSERT;
    wire u_remove   = u_op == OP_REMOVE;
    wire u_quiet    = u_remove ? u_pred_head && (count == 10'd1 || chain_behind)
                               : u_op == OP_CLEAR || (u_op == OP_REFILL && count == 10'd0);
    wire u_writes   = u_insert || (u_remove && !u_pred_head && p_held);
    wire u_reads    = !u_quiet && !u_writes;

    wire issue_write  = u_start && u_writes && write_free;
    wire issue_insert = issue_write && u_insert;
    wire issue_relink = issue_write && u_remove;
    wire issue_read   = u_start && u_reads && read_free;
    wire issue_quiet  = u_start && u_quiet;
    wire link_issue   = update_state == U_LINK && write_free;
    wire read_back    = update_state == U_READ && read_done;
    wire fix_issue    = pass_state == P_FIX && !fix_stale && !w1_valid && !w2_valid;
    wire retry_go     = pass_state == P_RETRY && read_allowed;

    wire [8:0] u_read_addr = u_remove ? (u_pred_head ? u_next : u_pred) :
                             u_op == OP_REFILL ? win_slot : u_slot;
    wire [1:0] u_purpose   = u_remove ? (u_pred_head ? RD_REFILL : RD_PRED) :
                             u_op == OP_REFILL ? RD_REFILL : u_op == OP_DRAIN ? RD_DRAIN : RD_SCRUB;

    wire from_read  = read_back || fix_issue;
    wire w1_issue   = issue_write || link_issue || fix_issue || (read_back && read_purpose != RD_DRAIN);
    wire w1_relink  = issue_relink || link_issue;
    wire w1_data_go = issue_insert || from_read;

    wire update_pop = (issue_write && !(u_insert && count != 10'd0)) || issue_quiet || link_issue ||
                      (read_back && read_purpose != RD_DRAIN) || (update_state == U_DRAIN && data_beat == 2'd1);

    always @(posedge clk) begin
        if (rst) begin
            update_read_ptr  <= 5'd0;
            update_read_next <= 5'd1;
        end else if (update_pop) begin
            update_read_ptr  <= update_read_next;
            update_read_next <= update_read_next + 5'd1;
        end

        p_window     <= win_valid && win_slot == u_pred;
        p_last       <= last_valid && last_slot == u_pred;
        chain_behind <= head_chain;
        u_settled    <= !rst && update_waiting && !update_pop && !w1_issue && !w1_valid;
    end

    // ---------------------------------------------------------------- first write stage
    reg  [8:0] link_slot;
    reg  [7:0] link_check;
    reg        link_stamp0;
    reg        link_head;


    always @(posedge clk) begin
        w1_valid <= !rst && w1_issue;
        w1_write <= !rst && (issue_write || link_issue || fix_issue ||
                             (read_back && (read_purpose == RD_PRED ? !c_double :
                                            read_purpose == RD_SCRUB && c_single)));

        if (w1_issue) begin
            w1_full      <= !w1_relink;
            w1_addr      <= from_read ? c_slot : link_issue ? link_slot : u_insert ? u_slot : u_pred;
            w1_bad       <= c_double;
            w1_to_window <= (issue_insert && count == 10'd0) || (read_back && read_purpose == RD_REFILL);
            w1_to_head   <= (issue_relink && p_window) || (link_issue && link_head) ||
                            (read_back && read_purpose == RD_PRED && p_window);
            w1_to_tail   <= issue_insert || (read_back && read_purpose == RD_PRED && u_next_none);
        end

        if (w1_data_go)
            w1_data <= issue_insert ? {u_fields, u_slot, u_stamp} :
                       {c_fixed[99:37], read_back && read_purpose == RD_PRED ? u_link : c_fixed[36:28],
                        c_fixed[27:0]};

        if (w1_relink) begin
            w1_link_next   <= link_issue ? u_slot : u_link;
            w1_link_old    <= link_issue ? link_slot : p_window ? win_next : last_next;
            w1_link_check  <= link_issue ? link_check : p_window ? win_check : last_check;
            w1_link_stamp0 <= link_issue ? link_stamp0 : p_window ? win_data[0] : last_stamp0;
        end

        // the old tail, linked by the second write of an INSERT
        if (issue_insert) begin
            link_slot   <= tail_slot;
            link_check  <= tail_check;
            link_stamp0 <= tail_stamp[0];
            link_head   <= count == 10'd1;
        end
    end

    // ---------------------------------------------------------------- bucket bookkeeping
    wire head_removal = (issue_quiet || issue_read) && u_remove && u_pred_head;
    wire count_up     = (issue_insert && count == 10'd0) || link_issue;
    wire count_down   = head_removal || issue_relink || (read_back && read_purpose == RD_PRED);
    wire applied      = (issue_insert && count == 10'd0) || link_issue || issue_relink ||
                        (issue_quiet && u_op != OP_REFILL) ||
                        (read_back && u_remove);

    always @(posedge clk) begin
        if (w1_valid && w1_to_window)
            win_slot <= w1_addr;
        else if (head_removal)
            win_slot <= u_next;

        if (rst) begin
            count     <= 10'd0;
            win_valid <= 1'b0;
            marker    <= {SEQ_BITS{1'b0}};
        end else begin
            if (issue_quiet && u_op == OP_CLEAR)
                count <= 10'd0;
            else if (count_up != count_down)
                count <= count_up ? count + 10'd1 : count - 10'd1;

            if ((issue_insert && count == 10'd0) || (read_back && read_purpose == RD_REFILL))
                win_valid <= 1'b1;
            else if (head_removal || (issue_quiet && u_op == OP_CLEAR))
                win_valid <= 1'b0;

            if (applied)
                marker <= u_seq;
        end
    end

    // ---------------------------------------------------------------- read starts
    wire pass_from_slot = stage_resume && !stage_head;
    assign start_go_next = (pass_go && (pass_from_slot || count > 10'd1)) || retry_go || issue_read;

    always @(posedge clk) begin
        if (rst)
            start_go <= 1'b0;
        else
            start_go <= start_go_next;

        if (pass_go || retry_go || issue_read) begin
            start_pass      <= !issue_read;
            start_addr      <= pass_go ? (pass_from_slot ? stage_slot : window_loading ? w1_data[36:28] : win_next) :
                               retry_go ? fix_slot : u_read_addr;
            start_pred      <= pass_go ? (pass_from_slot ? stage_slot : window_loading ? w1_addr : win_slot) :
                               fix_pred;
            start_pred_head <= retry_go && fix_pred_head;
            start_skip      <= pass_go ? pass_from_slot : retry_go && fix_skip;
            start_retry     <= retry_go && !fix_stale;
        end

        if (issue_read)
            read_purpose <= u_purpose;
    end

    // ---------------------------------------------------------------- pass and update states
    always @(posedge clk) begin
        if (rst) begin
            pass_state   <= P_IDLE;
            update_state <= U_IDLE;
            follow       <= 1'b0;
            presenting   <= 1'b0;
        end else begin
            presenting <= pass_go && !pass_from_slot;

            case (pass_state)
            P_IDLE:
                if (pass_go)
                    pass_state <= P_PASS;

            P_PASS: begin
                follow <= !kill && (follow || (start_go && start_pass));
                if (c_fix)
                    pass_state <= P_FIX;
                else if (pass_over)
                    pass_state <= P_IDLE;
            end

            // Write back the corrected word, then read it again. A word that
            // was written beside the pass since it was read is read again
            // without a write-back, because the write-back would undo that write.
            P_FIX:
                if (fix_stale || fix_issue)
                    pass_state <= P_RETRY;

            default:
                if (retry_go)
                    pass_state <= P_PASS;
            endcase

            case (update_state)
            U_IDLE:
                if (issue_insert && count != 10'd0)
                    update_state <= U_LINK;
                else if (issue_read)
                    update_state <= U_READ;

            U_LINK:
                if (link_issue)
                    update_state <= U_IDLE;

            U_READ:
                if (read_back)
                    update_state <= read_purpose == RD_DRAIN ? U_DRAIN : U_IDLE;

            default:
                if (data_beat == 2'd1)
                    update_state <= U_IDLE;
            endcase
        end

        if (c_fix) begin
            fix_slot      <= c_slot;
            fix_pred      <= c_pred;
            fix_pred_head <= c_pred_head;
            fix_skip      <= c_skip;
            fix_stale     <= c_stale || write_at(c_slot);
        end
    end

    // ---------------------------------------------------------------- drain, scrub and ECC outputs
    always @(posedge clk) begin
        if (rst) begin
            data_valid      <= 1'b0;
            ecc_corrected   <= 1'b0;
            ecc_uncorrected <= 1'b0;
        end else begin
            data_valid      <= (read_back && read_purpose[1]) || update_state == U_DRAIN;
            ecc_corrected   <= c_valid && c_single && !c_retry;
            ecc_uncorrected <= c_valid && (c_double || (c_single && c_retry) || (c_pass && c_bad));
        end

        if (read_back) begin
            data_scrub  <= read_purpose == RD_SCRUB;
            data_beat   <= 2'd0;
            data_slot   <= c_slot;
            data_word   <= read_purpose == RD_SCRUB ? 36'd0 : c_fixed[99:64];
            data_single <= c_single;
            data_double <= c_double;
        end else if (update_state == U_DRAIN) begin
            data_beat   <= data_beat + 2'd1;
            data_word   <= data_beat == 2'd0 ? c_fixed[63:28] : {c_fixed[27:0], 8'd0};
        end
    end

    // ---------------------------------------------------------------- status
    always @(posedge clk) begin
        head_valid <= !rst && count != 10'd0;
        idle       <= !rst && pass_state == P_IDLE && update_state == U_IDLE && stage_count == 3'd0 &&
                      !walk_waiting && !update_waiting && !q_valid && !w1_valid && !w2_valid;
    end

endmodule

`default_nettype wire
