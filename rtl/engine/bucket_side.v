// ============================================================================
// bucket_side.v : overlapped bucket side, lanes and resolve stage
// ============================================================================
`default_nettype none

module bucket_side #(
    parameter KEYS          = 3,
    parameter MATCH_LIMIT   = 6,
    parameter SPARE_DEPTH   = 5,
    parameter LANE_RECEIVES = 6,
    parameter LOG_DEPTH     = 32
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
    input  wire [6:0]   cmd_op_tag,

    output wire         rsp_valid,
    output wire [1:0]   rsp_status,
    output wire         rsp_bad,
    output wire [15:0]  rsp_comm,
    output wire [15:0]  rsp_src,
    output wire [30:0]  rsp_tag,
    output wire [19:0]  rsp_handle,
    output wire [7:0]   rsp_depth,

    input  wire         issue_valid,
    output wire         issue_ready,
    input  wire [6:0]   issue_op,
    input  wire [15:0]  issue_comm,
    input  wire [15:0]  issue_src,
    input  wire [30:0]  issue_tag,
    input  wire         issue_any_tag,
    input  wire         issue_drop,
    output wire         issued_valid,
    output wire [6:0]   issued_op,

    input  wire         caught_up,
    output wire         settled,
    output wire [5:0]   recent_count,

    output wire [79:0]  bank_free,
    output wire [27:0]  stamp_room,
    output wire [12:0]  live_count,
    output wire         ecc_corrected,
    output wire         ecc_uncorrected,

    input  wire         inject_arm,
    input  wire         inject_double,
    input  wire [2:0]   inject_group,
    input  wire [1:0]   inject_sel
);

    localparam OP_BITS  = 7;
    localparam SEQ_BITS = 8;
    localparam LANES    = 8;
    localparam FLIGHT   = 8;
    localparam LOG_BITS = $clog2(LOG_DEPTH);

    localparam [1:0] OP_INSERT = 2'd0;
    localparam [1:0] OP_MATCH  = 2'd1;
    localparam [1:0] OP_DRAIN  = 2'd2;

    localparam [2:0] REQ_WALK   = 3'd0;
    localparam [2:0] REQ_RESUME = 3'd1;
    localparam [2:0] REQ_INSERT = 3'd2;
    localparam [2:0] REQ_REMOVE = 3'd3;
    localparam [2:0] REQ_DRAIN  = 3'd5;
    localparam [2:0] REQ_CLEAR  = 3'd7;

    localparam [2:0] END_TAIL    = 3'd0;
    localparam [2:0] END_HORIZON = 3'd1;
    localparam [2:0] END_ERROR   = 3'd5;

    localparam [27:0] STAMP_SPAN = 28'h800_0000;

    localparam [3:0] S_INIT_WAIT  = 4'd0;
    localparam [3:0] S_INIT       = 4'd1;
    localparam [3:0] S_IDLE       = 4'd2;
    localparam [3:0] S_INS_CHECK  = 4'd3;
    localparam [3:0] S_RES_WAIT   = 4'd4;
    localparam [3:0] S_RES_RESUME = 4'd5;
    localparam [3:0] S_RES_FIELDS = 4'd6;
    localparam [3:0] S_RES_FINISH = 4'd7;
    localparam [3:0] S_DR_WAIT    = 4'd8;
    localparam [3:0] S_DR_PICK    = 4'd9;
    localparam [3:0] S_DR_BEATS   = 4'd10;
    localparam [3:0] S_DR_FINISH  = 4'd11;
    localparam [3:0] S_SCAN       = 4'd12;
    localparam [3:0] S_SCAN_WAIT  = 4'd13;
    localparam [3:0] S_SCAN_BEATS = 4'd14;

    function [2:0] fold;
        input [15:0] src;
        fold = src[2:0] ^ src[5:3] ^ src[8:6] ^ src[11:9] ^ src[14:12] ^ {2'b00, src[15]};
    endfunction

    // a is after b in update numbers modulo 256
    function after;
        input [7:0] a;
        input [7:0] b;
        reg   [7:0] d;
        begin
            d     = a - b;
            after = (d != 8'd0) && !d[7];
        end
    endfunction

    function older;
        input [27:0] a;
        input [27:0] b;
        reg   [27:0] d;
        begin
            d     = a - b;
            older = d[27];
        end
    endfunction

    // ---------------------------------------------------------------- lane requests
    // One source drives the request registers in a cycle: the command in
    // progress, or else the walk of a new receive. The key fields are shared
    // by every lane addressed in that cycle.
    reg  [LANES-1:0]  lq_valid;
    reg  [2:0]        lq_op;
    reg  [OP_BITS-1:0] lq_tag_op;
    reg               lq_all;
    reg  [15:0]       lq_comm;
    reg  [15:0]       lq_src;
    reg  [30:0]       lq_tag;
    reg               lq_any_src;
    reg               lq_any_tag;
    reg  [2:0]        lq_limit;
    reg  [2:0]        lq_spare;
    reg               lq_bounded;
    reg  [27:0]       lq_bound;
    reg  [LANES-1:0]  lq_head;
    reg  [27:0]       lq_stamp [0:LANES-1];
    reg  [8:0]        lq_slot  [0:LANES-1];
    reg  [8:0]        lq_pred;
    reg               lq_pred_head;
    reg  [8:0]        lq_next;
    reg               lq_next_none;
    reg  [SEQ_BITS-1:0] lq_seq [0:LANES-1];
    reg  [LANES-1:0]  lq_inject;
    reg               lq_inject_double;
    reg  [2:0]        lq_inject_select;

    reg               bc_valid;
    reg  [OP_BITS-1:0] bc_op;
    reg  [27:0]       bc_stamp;

    // ---------------------------------------------------------------- lanes
    wire [LANES-1:0]         ln_res_valid;
    wire [LANES*8-1:0]       ln_res_marker;
    wire [LANES*KEYS*7-1:0]  ln_res_key_op;
    wire [LANES*KEYS-1:0]    ln_res_key_match;
    wire [LANES*KEYS-1:0]    ln_res_key_end;
    wire [LANES*KEYS*3-1:0]  ln_res_key_reason;
    wire [LANES-1:0]         ln_res_entry;
    wire [LANES*9-1:0]       ln_res_slot;
    wire [LANES*9-1:0]       ln_res_pred;
    wire [LANES-1:0]         ln_res_pred_head;
    wire [LANES*28-1:0]      ln_res_stamp;
    wire [LANES*9-1:0]       ln_res_next;
    wire [LANES-1:0]         ln_res_tail;
    wire [LANES*28-1:0]      ln_res_horizon;
    wire [LANES-1:0]         ln_res_horizon_none;
    wire [LANES-1:0]         ln_data_valid;
    wire [LANES*2-1:0]       ln_data_beat;
    wire [LANES*36-1:0]      ln_data_word;
    wire [LANES-1:0]         ln_data_double;
    wire [LANES*8-1:0]       ln_marker;
    wire [LANES-1:0]         ln_idle;
    wire [LANES*10-1:0]      ln_count;
    wire [LANES-1:0]         ln_head_valid;
    wire [LANES*9-1:0]       ln_head_slot;
    wire [LANES*28-1:0]      ln_head_stamp;
    wire [LANES-1:0]         ln_corrected;
    wire [LANES-1:0]         ln_uncorrected;

    genvar g;
    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            /* verilator lint_off PINCONNECTEMPTY */
            match_lane #(
                .WINDOW_DEPTH (1),
                .KEYS         (KEYS),
                .OP_BITS      (OP_BITS),
                .SEQ_BITS     (SEQ_BITS)
            ) u_lane (
                .clk              (clk),
                .rst              (rst),
                .req_valid        (lq_valid[g]),
                .req_op           (lq_op),
                .req_tag_op       (lq_tag_op),
                .req_all          (lq_all),
                .req_comm         (lq_comm),
                .req_src          (lq_src),
                .req_tag          (lq_tag),
                .req_any_src      (lq_any_src),
                .req_any_tag      (lq_any_tag),
                .req_limit        (lq_limit),
                .req_spare        (lq_spare),
                .req_bounded      (lq_bounded),
                .req_bound        (lq_bound),
                .req_head         (lq_head[g]),
                .req_stamp        (lq_stamp[g]),
                .req_slot         (lq_slot[g]),
                .req_pred         (lq_pred),
                .req_pred_head    (lq_pred_head),
                .req_next         (lq_next),
                .req_next_none    (lq_next_none),
                .req_seq          (lq_seq[g]),
                .bound_valid      (bc_valid),
                .bound_op         (bc_op),
                .bound_stamp      (bc_stamp),
                .inject_arm       (lq_inject[g]),
                .inject_double    (lq_inject_double),
                .inject_select    (lq_inject_select),
                .walk_ready       (),
                .update_ready     (),
                .res_valid        (ln_res_valid[g]),
                .res_marker       (ln_res_marker[8*g +: 8]),
                .res_key_op       (ln_res_key_op[KEYS*7*g +: KEYS*7]),
                .res_key_match    (ln_res_key_match[KEYS*g +: KEYS]),
                .res_key_end      (ln_res_key_end[KEYS*g +: KEYS]),
                .res_key_reason   (ln_res_key_reason[KEYS*3*g +: KEYS*3]),
                .res_entry        (ln_res_entry[g]),
                .res_slot         (ln_res_slot[9*g +: 9]),
                .res_pred         (ln_res_pred[9*g +: 9]),
                .res_pred_head    (ln_res_pred_head[g]),
                .res_stamp        (ln_res_stamp[28*g +: 28]),
                .res_next         (ln_res_next[9*g +: 9]),
                .res_tail         (ln_res_tail[g]),
                .res_horizon      (ln_res_horizon[28*g +: 28]),
                .res_horizon_none (ln_res_horizon_none[g]),
                .res_resume       (),
                .data_valid       (ln_data_valid[g]),
                .data_scrub       (),
                .data_beat        (ln_data_beat[2*g +: 2]),
                .data_slot        (),
                .data_word        (ln_data_word[36*g +: 36]),
                .data_single      (),
                .data_double      (ln_data_double[g]),
                .marker           (ln_marker[8*g +: 8]),
                .idle             (ln_idle[g]),
                .count            (ln_count[10*g +: 10]),
                .head_valid       (ln_head_valid[g]),
                .head_slot        (ln_head_slot[9*g +: 9]),
                .head_stamp       (ln_head_stamp[28*g +: 28]),
                .tail_slot        (),
                .tail_stamp       (),
                .ecc_corrected    (ln_corrected[g]),
                .ecc_uncorrected  (ln_uncorrected[g])
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    // ---------------------------------------------------------------- lane outputs, registered on arrival
    reg  [LANES-1:0]  rr_valid;
    reg  [7:0]        rr_marker  [0:LANES-1];
    reg  [KEYS*7-1:0] rr_key_op  [0:LANES-1];
    reg  [KEYS-1:0]   rr_match   [0:LANES-1];
    reg  [KEYS-1:0]   rr_end     [0:LANES-1];
    reg  [KEYS*3-1:0] rr_reason  [0:LANES-1];
    reg  [8:0]        rr_slot    [0:LANES-1];
    reg  [8:0]        rr_pred    [0:LANES-1];
    reg  [LANES-1:0]  rr_pred_head;
    reg  [27:0]       rr_stamp   [0:LANES-1];
    reg  [8:0]        rr_next    [0:LANES-1];
    reg  [LANES-1:0]  rr_tail;
    reg  [27:0]       rr_horizon [0:LANES-1];
    reg  [LANES-1:0]  rr_horizon_none;
    reg  [LANES-1:0]  dd_valid;
    reg  [1:0]        dd_beat    [0:LANES-1];
    reg  [35:0]       dd_word    [0:LANES-1];
    reg  [LANES-1:0]  dd_double;
    reg  [7:0]        st_marker  [0:LANES-1];
    reg  [LANES-1:0]  st_idle;
    reg  [9:0]        st_count   [0:LANES-1];
    reg  [LANES-1:0]  st_head_valid;
    reg  [8:0]        st_head_slot  [0:LANES-1];
    reg  [27:0]       st_head_stamp [0:LANES-1];
    reg  [LANES-1:0]  st_corrected;
    reg  [LANES-1:0]  st_uncorrected;

    always @(posedge clk) begin : arrival
        integer b;
        for (b = 0; b < LANES; b = b + 1) begin
            rr_valid[b]        <= !rst && ln_res_valid[b];
            rr_marker[b]       <= ln_res_marker[8*b +: 8];
            rr_key_op[b]       <= ln_res_key_op[KEYS*7*b +: KEYS*7];
            rr_match[b]        <= ln_res_key_match[KEYS*b +: KEYS];
            rr_end[b]          <= ln_res_key_end[KEYS*b +: KEYS];
            rr_reason[b]       <= ln_res_key_reason[KEYS*3*b +: KEYS*3];
            rr_slot[b]         <= ln_res_slot[9*b +: 9];
            rr_pred[b]         <= ln_res_pred[9*b +: 9];
            rr_pred_head[b]    <= ln_res_pred_head[b];
            rr_stamp[b]        <= ln_res_stamp[28*b +: 28];
            rr_next[b]         <= ln_res_next[9*b +: 9];
            rr_tail[b]         <= ln_res_tail[b];
            rr_horizon[b]      <= ln_res_horizon[28*b +: 28];
            rr_horizon_none[b] <= ln_res_horizon_none[b];
            dd_valid[b]        <= !rst && ln_data_valid[b];
            dd_beat[b]         <= ln_data_beat[2*b +: 2];
            dd_word[b]         <= ln_data_word[36*b +: 36];
            dd_double[b]       <= ln_data_double[b];
            st_marker[b]       <= ln_marker[8*b +: 8];
            st_idle[b]         <= !rst && ln_idle[b];
            st_count[b]        <= ln_count[10*b +: 10];
            st_head_valid[b]   <= !rst && ln_head_valid[b];
            st_head_slot[b]    <= ln_head_slot[9*b +: 9];
            st_head_stamp[b]   <= ln_head_stamp[28*b +: 28];
            st_corrected[b]    <= !rst && ln_corrected[b];
            st_uncorrected[b]  <= !rst && ln_uncorrected[b];
        end
    end

    // ---------------------------------------------------------------- receive table
    // A receive in flight sits at its issue number modulo 8, and that issue
    // number is its operation tag in the lanes. Per lane it keeps the state
    // of its key and the matches reported, in list order.
    reg  [FLIGHT-1:0]  t_valid;
    reg  [6:0]         t_qidx   [0:FLIGHT-1];
    reg  [6:0]         t_op     [0:FLIGHT-1];
    reg  [15:0]        t_comm   [0:FLIGHT-1];
    reg  [15:0]        t_src    [0:FLIGHT-1];
    reg  [30:0]        t_tagf   [0:FLIGHT-1];
    reg  [FLIGHT-1:0]  t_any_src;
    reg  [FLIGHT-1:0]  t_any_tag;
    reg  [LANES-1:0]   t_lanes  [0:FLIGHT-1];
    reg  [2:0]         t_limit  [0:FLIGHT-1];
    reg  [2:0]         t_spare  [0:FLIGHT-1];
    reg  [FLIGHT-1:0]  t_bound_on;
    reg  [27:0]        t_bound  [0:FLIGHT-1];
    reg  [FLIGHT-1:0]  t_bound_new;

    reg  [FLIGHT*LANES-1:0] w_done;
    reg  [7:0]         w_marker  [0:FLIGHT*LANES-1];
    reg  [27:0]        w_horizon [0:FLIGHT*LANES-1];
    reg  [2:0]         w_count   [0:FLIGHT*LANES-1];
    reg  [2:0]         w_reason  [0:FLIGHT*LANES-1];
    reg  [27:0]        w_last    [0:FLIGHT*LANES-1];

    localparam MATCHES = FLIGHT*LANES*MATCH_LIMIT;
    reg  [8:0]         m_slot  [0:MATCHES-1];
    reg  [27:0]        m_stamp [0:MATCHES-1];
    reg  [8:0]         m_pred  [0:MATCHES-1];
    reg  [MATCHES-1:0] m_phead;
    reg  [8:0]         m_next  [0:MATCHES-1];
    reg  [MATCHES-1:0] m_tail;
    reg  [MATCHES-1:0] m_claim;

    reg  [6:0]         issue_count;
    reg  [2:0]         t_head;
    reg  [3:0]         t_used;

    assign issued_valid = (t_used != 4'd0);
    assign issued_op    = t_qidx[t_head];

    // ---------------------------------------------------------------- relink log
    // Inserts and removals in the order queued. Insert entries carry the
    // header's fields and stamp, so the recent inserts live here as well.
    reg  [LOG_BITS-1:0] lg_head;
    reg  [LOG_BITS:0]   lg_used;
    reg  [2:0]          lg_lane  [0:LOG_DEPTH-1];
    reg  [LOG_DEPTH-1:0] lg_remove;
    reg  [8:0]          lg_slot  [0:LOG_DEPTH-1];
    reg  [8:0]          lg_pred  [0:LOG_DEPTH-1];
    reg  [LOG_DEPTH-1:0] lg_phead;
    reg  [8:0]          lg_succ  [0:LOG_DEPTH-1];
    reg  [LOG_DEPTH-1:0] lg_snone;
    reg  [7:0]          lg_seq   [0:LOG_DEPTH-1];
    reg  [62:0]         lg_fields [0:LOG_DEPTH-1];
    reg  [27:0]         lg_stamp [0:LOG_DEPTH-1];
    reg  [LOG_DEPTH-1:0] lg_taken;
    reg  [LOG_DEPTH-1:0] lg_live;

    always @(*) begin : lg_live_scan
        integer j;
        lg_live = {LOG_DEPTH{1'b0}};
        for (j = 0; j < LOG_DEPTH; j = j + 1)
            if (j < lg_used)
                lg_live[(lg_head + j) % LOG_DEPTH] = 1'b1;
    end

    wire log_full = (lg_used == LOG_DEPTH);

    // ---------------------------------------------------------------- per-lane queued state
    reg  [7:0]  q_seq   [0:LANES-1];
    reg  [9:0]  q_count [0:LANES-1];
    reg  [8:0]  q_tail  [0:LANES-1];

    // ---------------------------------------------------------------- free chains and counts
    reg  [8:0]  free_head  [0:LANES-1];
    reg  [9:0]  free_count [0:LANES-1];
    reg  [LANES-1:0] free_bad;
    reg  [9:0]  held [0:LANES-1];
    reg  [5:0]  recent_n;

    always @(*) begin : held_scan
        integer b, j;
        for (b = 0; b < LANES; b = b + 1)
            held[b] = 10'd0;
        recent_n = 6'd0;
        for (j = 0; j < LOG_DEPTH; j = j + 1)
            if (lg_live[j]) begin
                if (lg_remove[j])
                    held[lg_lane[j]] = held[lg_lane[j]] + 10'd1;
                else
                    recent_n = recent_n + 6'd1;
            end
    end

    reg  [27:0] next_stamp;
    reg  [12:0] live;

    // ---------------------------------------------------------------- handle RAM
    // The handle word also holds the header's source rank, so that an
    // any-source receive gets its header's fields without a bank read.
    // Layout: source 16, payload handle 20 (free slot: next free slot in
    // [8:0]), live 1, check 7.
    reg          h_write;
    reg  [11:0]  h_write_addr;
    reg  [36:0]  h_write_data;
    reg          h_read;
    reg  [11:0]  h_read_addr;
    reg  [1:0]   h_owner;
    wire [43:0]  h_word;
    wire [6:0]   h_check;
    reg  [43:0]  h_flip;
    reg  [43:0]  h_held;
    wire [36:0]  h_fixed;
    wire         h_single, h_double;

    localparam [1:0] OWN_COMMAND  = 2'd0;
    localparam [1:0] OWN_REFILL   = 2'd1;
    localparam [1:0] OWN_PREFETCH = 2'd2;

    ecc_secded_enc #(.DW(37), .CW(7)) u_handle_enc (
        .data  (h_write_data),
        .check (h_check)
    );

    ram_sdp #(.WIDTH(44), .DEPTH(4096), .ABITS(12)) u_handle (
        .clk   (clk),
        .we    (h_write),
        .waddr (h_write_addr),
        .wdata ({h_write_data, h_check} ^ h_flip),
        .re    (h_read),
        .raddr (h_read_addr),
        .rdata (h_word)
    );

    // The block RAM output is registered before the decoder, as in the
    // serial store, and a read is decoded three cycles after it is issued.
    reg          h_read_1, h_read_2;
    reg  [1:0]   h_owner_1, h_owner_2;
    reg  [11:0]  h_addr_1, h_addr_2;
    reg          h_ready;
    reg  [19:0]  h_value;
    reg  [15:0]  h_src;
    reg          h_live;
    reg          h_bad;

    always @(posedge clk)
        h_held <= h_word;

    ecc_secded_dec #(.DW(37), .CW(7)) u_handle_dec (
        .data      (h_held[43:7]),
        .check     (h_held[6:0]),
        .corrected (h_fixed),
        .single    (h_single),
        .double    (h_double)
    );

    always @(posedge clk) begin
        h_read_1  <= !rst && h_read;
        h_read_2  <= h_read_1;
        h_owner_1 <= h_owner;
        h_owner_2 <= h_owner_1;
        h_addr_1  <= h_read_addr;
        h_addr_2  <= h_addr_1;
    end

    // ---------------------------------------------------------------- error injection
    reg        arm_bank;
    reg        arm_bank_two;
    reg  [2:0] arm_bank_select;
    reg        arm_handle;
    reg        arm_handle_two;
    reg  [1:0] arm_handle_field;

    // handle flip by group: check, live, handle, source
    always @(*) begin
        h_flip = 44'd0;
        if (arm_handle)
            case (arm_handle_field)
                2'd0:    h_flip = {42'd0, arm_handle_two, 1'b1};
                2'd1:    h_flip = {35'd0, arm_handle_two, 1'b1, 7'd0};
                2'd2:    h_flip = {34'd0, arm_handle_two, 1'b1, 8'd0};
                default: h_flip = {14'd0, arm_handle_two, 1'b1, 28'd0};
            endcase
    end

    // ---------------------------------------------------------------- command state
    reg  [3:0]   state;
    reg  [11:0]  init_count;
    reg          init_answer;
    reg  [15:0]  key_comm;
    reg  [15:0]  key_src;
    reg  [30:0]  key_tag;
    reg  [19:0]  key_handle;
    reg  [6:0]   key_op_tag;
    wire [2:0]   key_lane = fold(key_src);

    reg  [2:0]   quiet;
    wire         lanes_idle = (&st_idle) && (quiet == 3'd7);
    assign settled = lanes_idle && (lg_used == 0) && (t_used == 4'd0);

    // decision registers
    reg  [2:0]   d_lane;
    reg  [8:0]   d_slot;
    reg          d_fields;
    reg          d_any_src;
    reg  [LANES-1:0] d_stuck;
    reg          d_best_on;
    reg  [27:0]  d_best;
    reg  [1:0]   beats;
    reg  [107:0] word_q;
    reg          word_bad;

    // answer registers
    reg          a_valid;
    reg  [1:0]   a_status;
    reg          a_bad;
    reg  [62:0]  a_fields;
    reg  [19:0]  a_handle;

    // ---------------------------------------------------------------- resolve decision
    wire [2:0]   rt = t_head;
    reg  [LANES-1:0] c_on;
    reg  [2:0]   c_index [0:LANES-1];
    reg          best_on;
    reg  [27:0]  best_stamp;
    reg  [2:0]   best_lane;
    reg  [2:0]   best_index;
    reg          best_recent;
    reg  [LOG_BITS-1:0] best_log;
    reg          recent_on;
    reg  [LOG_BITS-1:0] recent_at;
    reg  [LANES-1:0] stuck;
    reg          any_error;
    reg          all_done;
    reg  [2:0]   reason;
    reg          log_ok;
    reg  [8:0]   cb_slot;
    reg  [8:0]   cb_pred;
    reg          cb_phead;
    reg  [8:0]   cb_succ;
    reg          cb_snone;
    reg  [7:0]   cb_since;

    always @(*) begin : decision
        integer b, i, j, n, w, m;
        n           = 0;
        w           = 0;
        m           = 0;
        log_ok      = 1'b0;
        reason      = END_TAIL;
        c_on        = {LANES{1'b0}};
        best_on     = 1'b0;
        best_stamp  = 28'd0;
        best_lane   = 3'd0;
        best_index  = 3'd0;
        best_recent = 1'b0;
        best_log    = {LOG_BITS{1'b0}};
        recent_on   = 1'b0;
        recent_at   = {LOG_BITS{1'b0}};
        stuck       = {LANES{1'b0}};
        any_error   = 1'b0;
        all_done    = 1'b1;

        for (b = 0; b < LANES; b = b + 1) begin
            c_index[b] = 3'd0;
            w = rt * LANES + b;
            if (t_lanes[rt][b]) begin
                if (!w_done[w])
                    all_done = 1'b0;
                for (i = MATCH_LIMIT - 1; i >= 0; i = i - 1)
                    if (i < w_count[w] && !m_claim[w * MATCH_LIMIT + i]) begin
                        c_on[b]    = 1'b1;
                        c_index[b] = i[2:0];
                    end
                if (c_on[b]) begin
                    m = w * MATCH_LIMIT + c_index[b];
                    if (!best_on || older(m_stamp[m], best_stamp)) begin
                        best_on    = 1'b1;
                        best_stamp = m_stamp[m];
                        best_lane  = b[2:0];
                        best_index = c_index[b];
                    end
                end
                if (w_reason[w] == END_ERROR)
                    any_error = 1'b1;
            end
        end

        // recent inserts, oldest first in log order
        for (j = LOG_DEPTH - 1; j >= 0; j = j - 1) begin
            n = (lg_head + j) % LOG_DEPTH;
            log_ok = j < lg_used && !lg_remove[n] && !lg_taken[n] && t_lanes[rt][lg_lane[n]] &&
                     after(lg_seq[n], w_marker[rt * LANES + lg_lane[n]]) &&
                     lg_fields[n][62:47] == t_comm[rt] &&
                     (t_any_src[rt] || lg_fields[n][46:31] == t_src[rt]) &&
                     (t_any_tag[rt] || lg_fields[n][30:0] == t_tagf[rt]);
            if (log_ok) begin
                recent_on = 1'b1;
                recent_at = n[LOG_BITS-1:0];
            end
        end
        if (recent_on && (!best_on || older(lg_stamp[recent_at], best_stamp))) begin
            best_on     = 1'b1;
            best_stamp  = lg_stamp[recent_at];
            best_lane   = lg_lane[recent_at];
            best_recent = 1'b1;
            best_log    = recent_at;
        end

        m = (rt * LANES + best_lane) * MATCH_LIMIT + best_index;
        if (best_recent) begin
            cb_slot  = lg_slot[best_log];
            cb_pred  = lg_pred[best_log];
            cb_phead = lg_phead[best_log];
            cb_succ  = lg_slot[best_log];
            cb_snone = 1'b1;
            cb_since = lg_seq[best_log];
        end else begin
            cb_slot  = m_slot[m];
            cb_pred  = m_pred[m];
            cb_phead = m_phead[m];
            cb_succ  = m_next[m];
            cb_snone = m_tail[m];
            cb_since = w_marker[rt * LANES + best_lane];
        end

        for (b = 0; b < LANES; b = b + 1) begin
            w = rt * LANES + b;
            reason = w_reason[w];
            if (t_lanes[rt][b] && !c_on[b] && reason != END_TAIL && reason != END_HORIZON &&
                (!best_on || older(w_last[w], best_stamp)))
                stuck[b] = 1'b1;
        end
    end

    // ---------------------------------------------------------------- choice of the next receive
    // The receive behind the head gets its handle word read ahead as well.
    // Its choice is taken as if the head's choice were already claimed.
    wire [2:0]   nt = t_head + 3'd1;
    reg          nx_on;
    reg  [27:0]  nx_stamp;
    reg  [2:0]   nx_lane;
    reg  [8:0]   nx_slot;

    always @(*) begin : decision_next
        integer b, i, j, n, w, m;
        reg found;
        reg ok;
        n        = 0;
        w        = 0;
        m        = 0;
        found    = 1'b0;
        ok       = 1'b0;
        nx_on    = 1'b0;
        nx_stamp = 28'd0;
        nx_lane  = 3'd0;
        nx_slot  = 9'd0;
        if (t_used > 4'd1) begin
            for (b = 0; b < LANES; b = b + 1) begin
                w = nt * LANES + b;
                found = 1'b0;
                if (t_lanes[nt][b])
                    for (i = 0; i < MATCH_LIMIT; i = i + 1) begin
                        m = w * MATCH_LIMIT + i;
                        if (!found && i < w_count[w] && !m_claim[m] &&
                            !(best_on && best_lane == b[2:0] && cb_slot == m_slot[m])) begin
                            found = 1'b1;
                            if (!nx_on || older(m_stamp[m], nx_stamp)) begin
                                nx_on    = 1'b1;
                                nx_stamp = m_stamp[m];
                                nx_lane  = b[2:0];
                                nx_slot  = m_slot[m];
                            end
                        end
                    end
            end
            found = 1'b0;
            for (j = 0; j < LOG_DEPTH; j = j + 1) begin
                n = (lg_head + j) % LOG_DEPTH;
                ok = j < lg_used && !lg_remove[n] && !lg_taken[n] && t_lanes[nt][lg_lane[n]] &&
                     !(best_on && best_recent && best_log == n[LOG_BITS-1:0]) &&
                     after(lg_seq[n], w_marker[nt * LANES + lg_lane[n]]) &&
                     lg_fields[n][62:47] == t_comm[nt] &&
                     (t_any_src[nt] || lg_fields[n][46:31] == t_src[nt]) &&
                     (t_any_tag[nt] || lg_fields[n][30:0] == t_tagf[nt]);
                if (!found && ok) begin
                    found = 1'b1;
                    if (!nx_on || older(lg_stamp[n], nx_stamp)) begin
                        nx_on    = 1'b1;
                        nx_stamp = lg_stamp[n];
                        nx_lane  = lg_lane[n];
                        nx_slot  = lg_slot[n];
                    end
                end
            end
        end
    end

    // ---------------------------------------------------------------- relink (E15)
    reg  [8:0]   rl_pred;
    reg          rl_phead;
    reg  [8:0]   rl_succ;
    reg          rl_snone;

    always @(*) begin : relink
        integer j, n;
        rl_pred  = cb_pred;
        rl_phead = cb_phead;
        rl_succ  = cb_succ;
        rl_snone = cb_snone;
        for (j = 0; j < LOG_DEPTH; j = j + 1) begin
            n = (lg_head + j) % LOG_DEPTH;
            if (j < lg_used && lg_lane[n] == best_lane && after(lg_seq[n], cb_since)) begin
                if (lg_remove[n]) begin
                    if (!rl_phead && lg_slot[n] == rl_pred) begin
                        rl_pred  = lg_pred[n];
                        rl_phead = lg_phead[n];
                    end else if (!rl_snone && lg_slot[n] == rl_succ) begin
                        rl_succ  = lg_succ[n];
                        rl_snone = lg_snone[n];
                    end
                end else if (rl_snone && !lg_phead[n] && lg_pred[n] == cb_slot) begin
                    rl_succ  = lg_slot[n];
                    rl_snone = 1'b0;
                end
            end
        end
    end

    // ---------------------------------------------------------------- claim mask on arrival
    reg  [LANES-1:0] arrive_claimed;
    reg              claim_now;
    reg  [2:0]       claim_lane;
    reg  [8:0]       claim_slot;

    always @(*) begin : arrival_claims
        integer b, j;
        for (b = 0; b < LANES; b = b + 1) begin
            arrive_claimed[b] = claim_now && claim_lane == b[2:0] && claim_slot == rr_slot[b];
            for (j = 0; j < LOG_DEPTH; j = j + 1)
                if (lg_live[j] && lg_remove[j] && lg_lane[j] == b[2:0] && lg_slot[j] == rr_slot[b] &&
                    after(lg_seq[j], rr_marker[b]))
                    arrive_claimed[b] = 1'b1;
        end
    end

    // ---------------------------------------------------------------- issue
    wire         is_any_src = (issue_src == 16'hFFFF);
    wire [LANES-1:0] is_lanes = is_any_src ? {LANES{1'b1}} : ({{(LANES-1){1'b0}}, 1'b1} << fold(issue_src));
    reg  [3:0]   lane_used [0:LANES-1];
    reg          lanes_room;
    reg  [2:0]   claimers;
    reg  [2:0]   pt;

    always @(*) begin : issue_room
        integer b, t;
        for (b = 0; b < LANES; b = b + 1) begin
            lane_used[b] = 4'd0;
            for (t = 0; t < FLIGHT; t = t + 1)
                if (t_valid[t] && t_lanes[t][b])
                    lane_used[b] = lane_used[b] + 4'd1;
        end
        lanes_room = 1'b1;
        for (b = 0; b < LANES; b = b + 1)
            if (is_lanes[b] && lane_used[b] >= LANE_RECEIVES)
                lanes_room = 1'b0;

        // claimers among the 2K - 1 receives sent before
        claimers = 3'd0;
        for (t = 1; t < 2 * KEYS; t = t + 1) begin
            pt = issue_count[2:0] - t[2:0];
            if (t_valid[pt] && t_op[pt] == issue_count - t[6:0] &&
                t_comm[pt] == issue_comm &&
                (t_any_src[pt] || is_any_src || t_src[pt] == issue_src) &&
                (t_any_tag[pt] || issue_any_tag || t_tagf[pt] == issue_tag))
                claimers = claimers + 3'd1;
        end
    end

    wire [2:0]   is_limit = (claimers + 3'd1 > MATCH_LIMIT) ? MATCH_LIMIT[2:0] : claimers + 3'd1;
    wire [2:0]   is_spare = (claimers > SPARE_DEPTH) ? SPARE_DEPTH[2:0] : claimers;

    reg          cmd_bus;
    assign issue_ready = !rst && state != S_INIT && state != S_INIT_WAIT && !cmd_bus &&
                         (t_used != FLIGHT) && lanes_room;
    wire         issue_take = issue_valid && issue_ready;

    // ---------------------------------------------------------------- log exit and release
    wire [LOG_BITS-1:0] ex = lg_head;
    reg          ex_held;
    reg          exit_block;

    always @(*) begin : exit_hold
        integer t;
        ex_held = 1'b0;
        for (t = 0; t < FLIGHT; t = t + 1)
            if (t_valid[t] && t_lanes[t][lg_lane[ex]] && after(lg_seq[ex], w_marker[t * LANES + lg_lane[ex]]))
                ex_held = 1'b1;
    end

    wire ex_applied = !after(lg_seq[ex], st_marker[lg_lane[ex]]);
    wire ex_go      = (lg_used != 0) && ex_applied && !ex_held && !exit_block;

    // ---------------------------------------------------------------- stamp room
    reg          oldest_on;
    reg  [27:0]  oldest;
    reg  [27:0]  oldest_q;

    always @(*) begin : oldest_scan
        integer b, j;
        oldest_on = 1'b0;
        oldest    = 28'd0;
        for (b = 0; b < LANES; b = b + 1)
            if (st_head_valid[b] && (!oldest_on || older(st_head_stamp[b], oldest))) begin
                oldest_on = 1'b1;
                oldest    = st_head_stamp[b];
            end
        for (j = 0; j < LOG_DEPTH; j = j + 1)
            if (lg_live[j] && !lg_remove[j] && (!oldest_on || older(lg_stamp[j], oldest))) begin
                oldest_on = 1'b1;
                oldest    = lg_stamp[j];
            end
    end

    always @(posedge clk)
        if (oldest_on)
            oldest_q <= oldest;

    wire [27:0] room = {~oldest_q[27], oldest_q[26:0]} - next_stamp;

    // ---------------------------------------------------------------- command sequencing
    wire         accept = cmd_valid && cmd_ready;
    assign cmd_ready = !rst && state == S_IDLE;

    // An insert takes the free chain's head and the next free slot read
    // ahead, so it needs no handle read of its own.
    reg  [8:0]       free_next [0:LANES-1];
    reg  [LANES-1:0] free_next_ok;
    reg  [LANES-1:0] refill_pending;
    wire             next_known = free_next_ok[key_lane] || free_count[key_lane] == 10'd1;

    wire         ins_go = (state == S_INS_CHECK) && !log_full && free_count[key_lane] != 10'd0 &&
                          !free_bad[key_lane] && (live == 13'd0 || room != 28'd0) && next_known;

    wire         res_ready  = (state == S_RES_WAIT) && (t_used != 4'd0) && (t_qidx[t_head] == key_op_tag) &&
                              all_done;
    wire         res_commit = res_ready && !any_error && (stuck == {LANES{1'b0}}) && best_on;
    wire         res_free   = res_ready && (any_error || (stuck == {LANES{1'b0}}));

    // handle words of the choices of the head receive and the next one,
    // read ahead into two entries
    reg  [1:0]   pf_valid;
    reg  [1:0]   pf_pending;
    reg  [2:0]   pf_lane   [0:1];
    reg  [8:0]   pf_slot   [0:1];
    reg  [19:0]  pf_handle [0:1];
    reg  [15:0]  pf_src    [0:1];
    reg  [1:0]   pf_bad;

    wire [1:0]   pf_is_head = {pf_lane[1] == best_lane && pf_slot[1] == cb_slot,
                               pf_lane[0] == best_lane && pf_slot[0] == cb_slot};
    wire [1:0]   pf_is_next = {pf_lane[1] == nx_lane && pf_slot[1] == nx_slot,
                               pf_lane[0] == nx_lane && pf_slot[0] == nx_slot};
    wire         pf_hit     = (t_used != 4'd0) && best_on && |(pf_valid & pf_is_head);
    wire         pf_use     = pf_valid[1] && pf_is_head[1];
    wire         head_want  = (t_used != 4'd0) && best_on && !(|((pf_valid | pf_pending) & pf_is_head));
    wire         next_want  = nx_on && !(|((pf_valid | pf_pending) & pf_is_next));
    wire [1:0]   pf_keep    = ((pf_valid | pf_pending) & pf_is_head & {2{best_on && t_used != 4'd0}}) |
                              ((pf_valid | pf_pending) & pf_is_next & {2{nx_on}});
    wire         pf_victim  = pf_keep[0];
    wire         pf_want    = (head_want || next_want) && !(&pf_keep);
    wire [2:0]   pf_want_lane = head_want ? best_lane : nx_lane;
    wire [8:0]   pf_want_slot = head_want ? cb_slot : nx_slot;

    wire         need_drain = !best_recent && t_any_tag[rt];

    always @(*) begin
        exit_block = state == S_INIT || ins_go;
        cmd_bus    = state == S_INIT || state == S_RES_RESUME || res_commit || state == S_RES_FIELDS ||
                     ins_go || state == S_DR_PICK || (state == S_DR_FINISH && h_ready) ||
                     state == S_SCAN_WAIT;
    end

    wire [7:0]   seq_new = q_seq[d_lane] + 8'd1;
    wire [7:0]   seq_rem = q_seq[best_lane] + 8'd1;
    wire [7:0]   seq_ins = q_seq[key_lane] + 8'd1;
    wire [LOG_BITS-1:0] lg_tail = lg_head + lg_used[LOG_BITS-1:0];

    // bank fault selection for the lanes: check, stamp, next, tag, src, comm
    reg  [2:0]   bank_select;
    reg          bank_field;
    always @(*) begin
        bank_field = 1'b1;
        case (inject_group)
            3'd0:    bank_select = 3'd0;
            3'd1:    bank_select = 3'd1;
            3'd2:    bank_select = 3'd3;
            3'd3:    bank_select = 3'd5;
            3'd4:    bank_select = 3'd6;
            3'd5:    bank_select = 3'd7;
            default: begin bank_select = 3'd0; bank_field = 1'b0; end
        endcase
    end

    // ---------------------------------------------------------------- fenced slot scan
    // A bank whose chain met an uncorrectable word is drained by reading the
    // handle word of every slot. The oldest readable live entry of all such
    // banks is held as a candidate beside the lane heads, and the first
    // unreadable one in slot order is emitted once no readable one is left.
    reg  [LANES-1:0] broken;
    reg  [2:0]   scan_lane;
    reg  [8:0]   scan_slot;
    reg          sc_known;
    reg          sc_on;
    reg  [2:0]   sc_lane;
    reg  [8:0]   sc_slot;
    reg  [27:0]  sc_stamp;
    reg  [62:0]  sc_word;
    reg  [19:0]  sc_handle;
    reg          sc_bad_on;
    reg  [2:0]   sc_bad_lane;
    reg  [8:0]   sc_bad_slot;
    reg  [62:0]  sc_bad_word;
    reg  [19:0]  sc_bad_handle;
    reg  [19:0]  scan_handle;

    reg          gp_on;
    reg  [2:0]   gp_lane;
    reg          bk_more;
    reg  [2:0]   bk_next;
    reg  [2:0]   bk_first;

    always @(*) begin : good_pick
        integer b;
        gp_on    = 1'b0;
        gp_lane  = 3'd0;
        bk_more  = 1'b0;
        bk_next  = 3'd0;
        bk_first = 3'd0;
        for (b = LANES - 1; b >= 0; b = b - 1) begin
            if (broken[b])
                bk_first = b[2:0];
            if (broken[b] && b > scan_lane) begin
                bk_more = 1'b1;
                bk_next = b[2:0];
            end
        end
        for (b = 0; b < LANES; b = b + 1)
            if (st_head_valid[b] && !broken[b] &&
                (!gp_on || older(st_head_stamp[b], st_head_stamp[gp_lane]))) begin
                gp_on   = 1'b1;
                gp_lane = b[2:0];
            end
    end

    reg  [2:0]   ecc_pending_c, ecc_pending_u;
    reg  [3:0]   pulses_c, pulses_u;

    always @(*) begin : pulse_sum
        integer b;
        pulses_c = 4'd0;
        pulses_u = 4'd0;
        for (b = 0; b < LANES; b = b + 1) begin
            pulses_c = pulses_c + {3'd0, st_corrected[b]};
            pulses_u = pulses_u + {3'd0, st_uncorrected[b]};
        end
        pulses_c = pulses_c + {3'd0, h_read_2 && h_single};
        pulses_u = pulses_u + {3'd0, h_read_2 && h_double};
    end

    always @(posedge clk) begin : sequencing
        integer b, k, t, w, m, i;
        reg     fsm_read;
        reg     refill_on;
        reg [2:0] refill_bank;
        fsm_read     = 1'b0;
        a_valid     <= 1'b0;
        lq_valid    <= {LANES{1'b0}};
        lq_inject   <= {LANES{1'b0}};
        bc_valid    <= 1'b0;
        h_write     <= 1'b0;
        h_read      <= 1'b0;
        h_owner     <= OWN_COMMAND;
        claim_now   <= 1'b0;

        // ---------------------------------------------------- handle read returns
        if (h_read_2 && h_owner_2 == OWN_COMMAND) begin
            h_ready <= 1'b1;
            h_value <= h_fixed[20:1];
            h_src   <= h_fixed[36:21];
            h_live  <= h_fixed[0];
            h_bad   <= h_double;
        end
        if (h_read_2 && h_owner_2 == OWN_REFILL) begin
            refill_pending[h_addr_2[11:9]] <= 1'b0;
            if (free_head[h_addr_2[11:9]] == h_addr_2[8:0] && !free_next_ok[h_addr_2[11:9]]) begin
                free_next[h_addr_2[11:9]]    <= h_fixed[9:1];
                free_next_ok[h_addr_2[11:9]] <= !h_double;
                if (h_double)
                    free_bad[h_addr_2[11:9]] <= 1'b1;
            end
        end
        for (i = 0; i < 2; i = i + 1) begin
            if (h_read_2 && h_owner_2 == OWN_PREFETCH && pf_pending[i] && h_addr_2 == {pf_lane[i], pf_slot[i]}) begin
                pf_pending[i] <= 1'b0;
                pf_valid[i]   <= 1'b1;
                pf_handle[i]  <= h_fixed[20:1];
                pf_src[i]     <= h_fixed[36:21];
                pf_bad[i]     <= h_double;
            end
            // a handle word rewritten under a read ahead
            if (h_write && h_write_addr == {pf_lane[i], pf_slot[i]}) begin
                pf_valid[i]   <= 1'b0;
                pf_pending[i] <= 1'b0;
            end
        end

        if (rst) begin
            h_ready     <= 1'b0;
            pf_valid    <= 2'd0;
            pf_pending  <= 2'd0;
            refill_pending <= {LANES{1'b0}};
            state       <= S_INIT;
            init_count  <= 12'd0;
            init_answer <= 1'b0;
            quiet       <= 3'd0;
            t_valid     <= {FLIGHT{1'b0}};
            t_used      <= 4'd0;
            t_head      <= 3'd0;
            issue_count <= 7'd0;
            lg_used     <= 0;
            lg_head     <= 0;
            arm_bank    <= 1'b0;
            arm_handle  <= 1'b0;
            ecc_pending_c <= 3'd0;
            ecc_pending_u <= 3'd0;
            broken      <= {LANES{1'b0}};
            sc_known    <= 1'b0;
        end else begin
            // ---------------------------------------------------- error arming
            if (inject_arm && inject_sel == 2'd1) begin
                arm_bank        <= bank_field;
                arm_bank_two    <= inject_double;
                arm_bank_select <= bank_select;
            end
            if (h_write && arm_handle)
                arm_handle <= 1'b0;
            if (inject_arm && inject_sel == 2'd2) begin
                arm_handle       <= inject_group <= 3'd3;
                arm_handle_two   <= inject_double;
                arm_handle_field <= inject_group[1:0];
            end

            ecc_pending_c <= ecc_pending_c + pulses_c[2:0] - {2'd0, ecc_pending_c != 3'd0};
            ecc_pending_u <= ecc_pending_u + pulses_u[2:0] - {2'd0, ecc_pending_u != 3'd0};

            if (lq_valid != {LANES{1'b0}})
                quiet <= 3'd0;
            else if (quiet != 3'd7)
                quiet <= quiet + 3'd1;

            // ---------------------------------------------------- records
            // A key position without a match or end bit can still carry the
            // tag of an earlier pass, so it is not read.
            for (b = 0; b < LANES; b = b + 1)
                if (rr_valid[b])
                    for (k = 0; k < KEYS; k = k + 1) begin
                        t = rr_key_op[b][7*k +: 3];
                        w = t * LANES + b;
                        if ((rr_match[b][k] || rr_end[b][k]) && t_valid[t] && t_op[t] == rr_key_op[b][7*k +: 7] &&
                            t_lanes[t][b] && !w_done[w]) begin
                            w_marker[w]  <= rr_marker[b];
                            w_horizon[w] <= rr_horizon[b];
                            if (rr_match[b][k] && w_count[w] < MATCH_LIMIT) begin
                                m = w * MATCH_LIMIT + w_count[w];
                                m_slot[m]  <= rr_slot[b];
                                m_stamp[m] <= rr_stamp[b];
                                m_pred[m]  <= rr_pred[b];
                                m_phead[m] <= rr_pred_head[b];
                                m_next[m]  <= rr_next[b];
                                m_tail[m]  <= rr_tail[b];
                                m_claim[m] <= arrive_claimed[b];
                                w_count[w] <= w_count[w] + 3'd1;
                                if (t_any_src[t] && w_count[w] == 3'd0 &&
                                    (!t_bound_on[t] || older(rr_stamp[b], t_bound[t]))) begin
                                    t_bound_on[t]  <= 1'b1;
                                    t_bound[t]     <= rr_stamp[b];
                                    t_bound_new[t] <= 1'b1;
                                end
                            end
                            if (rr_end[b][k]) begin
                                w_done[w]   <= 1'b1;
                                w_reason[w] <= rr_reason[b][3*k +: 3];
                                w_last[w]   <= rr_stamp[b];
                            end
                        end
                    end

            // claims of a removal queued in the previous cycle
            if (claim_now)
                for (t = 0; t < FLIGHT; t = t + 1)
                    for (i = 0; i < MATCH_LIMIT; i = i + 1) begin
                        w = t * LANES + claim_lane;
                        if (i < w_count[w] && m_slot[w * MATCH_LIMIT + i] == claim_slot)
                            m_claim[w * MATCH_LIMIT + i] <= 1'b1;
                    end

            // ---------------------------------------------------- bound broadcast
            begin : bound_pick
                reg found;
                found = 1'b0;
                for (t = 0; t < FLIGHT; t = t + 1)
                    if (!found && t_bound_new[t] && t_valid[t]) begin
                        found          = 1'b1;
                        bc_valid       <= 1'b1;
                        bc_op          <= t_op[t];
                        bc_stamp       <= t_bound[t];
                        t_bound_new[t] <= 1'b0;
                    end
            end

            // ---------------------------------------------------- walks
            if (issue_take) begin
                t = issue_count[2:0];
                t_valid[t]     <= 1'b1;
                t_qidx[t]      <= issue_op;
                t_op[t]        <= issue_count;
                t_comm[t]      <= issue_comm;
                t_src[t]       <= issue_src;
                t_tagf[t]      <= issue_tag;
                t_any_src[t]   <= is_any_src;
                t_any_tag[t]   <= issue_any_tag;
                t_lanes[t]     <= is_lanes;
                t_limit[t]     <= is_limit;
                t_spare[t]     <= is_spare;
                t_bound_on[t]  <= 1'b0;
                t_bound_new[t] <= 1'b0;
                for (b = 0; b < LANES; b = b + 1) begin
                    w_done[t * LANES + b]   <= 1'b0;
                    w_count[t * LANES + b]  <= 3'd0;
                    w_marker[t * LANES + b] <= st_marker[b];
                    w_reason[t * LANES + b] <= END_TAIL;
                end
                issue_count <= issue_count + 7'd1;
                lq_valid    <= is_lanes;
                lq_op       <= REQ_WALK;
                lq_tag_op   <= issue_count;
                lq_all      <= 1'b0;
                lq_comm     <= issue_comm;
                lq_src      <= issue_src;
                lq_tag      <= issue_tag;
                lq_any_src  <= is_any_src;
                lq_any_tag  <= issue_any_tag;
                lq_limit    <= is_limit;
                lq_spare    <= is_spare;
                lq_bounded  <= 1'b0;
                lq_head     <= {LANES{1'b0}};
            end

            // ---------------------------------------------------- log exit
            if (ex_go) begin
                lg_head <= lg_head + 1'b1;
                if (lg_remove[ex]) begin
                    h_write      <= 1'b1;
                    h_write_addr <= {lg_lane[ex], lg_slot[ex]};
                    h_write_data <= {27'd0, free_head[lg_lane[ex]], 1'b0};
                    free_head[lg_lane[ex]]    <= lg_slot[ex];
                    free_next[lg_lane[ex]]    <= free_head[lg_lane[ex]];
                    free_next_ok[lg_lane[ex]] <= 1'b1;
                    free_count[lg_lane[ex]]   <= free_count[lg_lane[ex]] + 10'd1;
                end
            end
            lg_used <= lg_used - {{LOG_BITS{1'b0}}, ex_go} +
                       {{LOG_BITS{1'b0}}, ins_go || res_commit ||
                                          (state == S_DR_FINISH && h_ready && !word_bad)};

            if (issue_drop && t_used != 4'd0) begin
                t_valid[t_head] <= 1'b0;
                t_head          <= t_head + 3'd1;
            end
            t_used <= t_used + {3'd0, issue_take} - {3'd0, (issue_drop && t_used != 4'd0) || res_free};

            // ---------------------------------------------------- commands
            case (state)
                S_INIT_WAIT: begin
                    if (settled)
                        state <= S_INIT;
                end

                S_INIT: begin
                    if (init_count == 12'd8) begin
                        lq_valid <= {LANES{1'b1}};
                        lq_op    <= REQ_CLEAR;
                    end
                    if (init_count == 12'd0) begin
                        lg_used    <= 0;
                        lg_head    <= 0;
                        next_stamp <= 28'd0;
                        live       <= 13'd0;
                        free_bad   <= {LANES{1'b0}};
                        broken     <= {LANES{1'b0}};
                        sc_known   <= 1'b0;
                        free_next_ok   <= {LANES{1'b1}};
                        refill_pending <= {LANES{1'b0}};
                        pf_valid       <= 2'd0;
                        pf_pending     <= 2'd0;
                        for (b = 0; b < LANES; b = b + 1) begin
                            lq_seq[b]     <= 8'd0;
                            q_seq[b]      <= 8'd0;
                            q_count[b]    <= 10'd0;
                            q_tail[b]     <= 9'd0;
                            free_head[b]  <= 9'd0;
                            free_next[b]  <= 9'd1;
                            free_count[b] <= 10'd512;
                        end
                    end
                    h_write      <= 1'b1;
                    h_write_addr <= init_count;
                    h_write_data <= {27'd0, init_count[8:0] + 9'd1, 1'b0};
                    init_count   <= init_count + 12'd1;
                    if (init_count == 12'd4095) begin
                        state   <= S_IDLE;
                        a_valid <= init_answer;
                        a_status <= 2'd0;
                    end
                end

                S_IDLE: begin
                    if (accept) begin
                        key_comm    <= cmd_comm;
                        key_src     <= cmd_src;
                        key_tag     <= cmd_tag;
                        key_handle  <= cmd_handle;
                        key_op_tag  <= cmd_op_tag;
                        case (cmd_op)
                            OP_INSERT: state <= S_INS_CHECK;
                            OP_MATCH:  state <= S_RES_WAIT;
                            OP_DRAIN:  state <= S_DR_WAIT;
                            default: begin
                                init_count  <= 12'd0;
                                init_answer <= 1'b1;
                                state       <= S_INIT_WAIT;
                            end
                        endcase
                    end
                end

                // ---------------------------------------------------- insert
                S_INS_CHECK: begin
                    if (ins_go) begin
                        h_write      <= 1'b1;
                        h_write_addr <= {key_lane, free_head[key_lane]};
                        h_write_data <= {key_src, key_handle, 1'b1};
                        free_head[key_lane]    <= free_next[key_lane];
                        free_next_ok[key_lane] <= 1'b0;
                        free_count[key_lane]   <= free_count[key_lane] - 10'd1;
                        next_stamp <= next_stamp + 28'd1;
                        live       <= live + 13'd1;

                        lg_lane[lg_tail]   <= key_lane;
                        lg_remove[lg_tail] <= 1'b0;
                        lg_slot[lg_tail]   <= free_head[key_lane];
                        lg_pred[lg_tail]   <= q_tail[key_lane];
                        lg_phead[lg_tail]  <= q_count[key_lane] == 10'd0;
                        lg_succ[lg_tail]   <= free_head[key_lane];
                        lg_snone[lg_tail]  <= 1'b1;
                        lg_seq[lg_tail]    <= seq_ins;
                        lg_fields[lg_tail] <= {key_comm, key_src, key_tag};
                        lg_stamp[lg_tail]  <= next_stamp;
                        lg_taken[lg_tail]  <= 1'b0;
                        q_seq[key_lane]    <= seq_ins;
                        q_tail[key_lane]   <= free_head[key_lane];
                        q_count[key_lane]  <= q_count[key_lane] + 10'd1;

                        lq_valid[key_lane] <= 1'b1;
                        lq_op              <= REQ_INSERT;
                        lq_comm            <= key_comm;
                        lq_src             <= key_src;
                        lq_tag             <= key_tag;
                        lq_stamp[key_lane] <= next_stamp;
                        lq_slot[key_lane]  <= free_head[key_lane];
                        lq_seq[key_lane]   <= seq_ins;
                        if (arm_bank) begin
                            lq_inject[key_lane] <= 1'b1;
                            lq_inject_double    <= arm_bank_two;
                            lq_inject_select    <= arm_bank_select;
                            arm_bank            <= 1'b0;
                        end

                        a_valid  <= 1'b1;
                        a_status <= 2'd0;
                        state    <= S_IDLE;
                    end else if (!log_full && free_count[key_lane] == 10'd0 && held[key_lane] == 10'd0) begin
                        a_valid  <= 1'b1;
                        a_status <= 2'd1;
                        state    <= S_IDLE;
                    end else if (!log_full && free_count[key_lane] != 10'd0 && free_bad[key_lane]) begin
                        a_valid  <= 1'b1;
                        a_status <= 2'd3;
                        state    <= S_IDLE;
                    end else if (!log_full && free_count[key_lane] != 10'd0 && live != 13'd0 &&
                                 room == 28'd0) begin
                        a_valid  <= 1'b1;
                        a_status <= 2'd2;
                        state    <= S_IDLE;
                    end
                end

                // ---------------------------------------------------- resolve
                // The decision is taken in the cycle in which every lane of
                // the receive has ended, and a match is removed at once.
                S_RES_WAIT: begin
                    d_stuck   <= stuck;
                    d_best_on <= best_on;
                    d_best    <= best_stamp;
                    if (res_ready && any_error) begin
                        t_valid[rt] <= 1'b0;
                        t_head      <= t_head + 3'd1;
                        a_valid     <= 1'b1;
                        a_status    <= 2'd3;
                        a_bad       <= 1'b0;
                        state       <= S_IDLE;
                    end else if (res_ready && stuck != {LANES{1'b0}}) begin
                        state <= S_RES_RESUME;
                    end else if (res_commit) begin
                        lg_lane[lg_tail]   <= best_lane;
                        lg_remove[lg_tail] <= 1'b1;
                        lg_slot[lg_tail]   <= cb_slot;
                        lg_pred[lg_tail]   <= rl_pred;
                        lg_phead[lg_tail]  <= rl_phead;
                        lg_succ[lg_tail]   <= rl_succ;
                        lg_snone[lg_tail]  <= rl_snone;
                        lg_seq[lg_tail]    <= seq_rem;
                        lg_taken[lg_tail]  <= 1'b0;
                        q_seq[best_lane]   <= seq_rem;
                        q_count[best_lane] <= q_count[best_lane] - 10'd1;
                        if (rl_snone)
                            q_tail[best_lane] <= rl_pred;
                        if (best_recent)
                            lg_taken[best_log] <= 1'b1;
                        claim_now  <= 1'b1;
                        claim_lane <= best_lane;
                        claim_slot <= cb_slot;
                        live       <= live - 13'd1;

                        lq_valid[best_lane] <= 1'b1;
                        lq_op               <= REQ_REMOVE;
                        lq_slot[best_lane]  <= cb_slot;
                        lq_pred             <= rl_pred;
                        lq_pred_head        <= rl_phead;
                        lq_next             <= rl_succ;
                        lq_next_none        <= rl_snone;
                        lq_seq[best_lane]   <= seq_rem;
                        if (arm_bank) begin
                            lq_inject[best_lane] <= 1'b1;
                            lq_inject_double     <= arm_bank_two;
                            lq_inject_select     <= arm_bank_select;
                            arm_bank             <= 1'b0;
                        end

                        t_valid[rt] <= 1'b0;
                        t_head      <= t_head + 3'd1;
                        d_lane      <= best_lane;
                        d_slot      <= cb_slot;
                        d_fields    <= need_drain;
                        d_any_src   <= !best_recent && t_any_src[rt];
                        a_fields    <= best_recent ? lg_fields[best_log] : {t_comm[rt], t_src[rt], t_tagf[rt]};
                        beats       <= 2'd0;
                        word_bad    <= 1'b0;
                        if (pf_hit && !need_drain) begin
                            a_valid  <= 1'b1;
                            a_handle <= pf_handle[pf_use];
                            a_bad    <= pf_bad[pf_use];
                            a_status <= pf_bad[pf_use] ? 2'd3 : 2'd0;
                            if (!best_recent && t_any_src[rt])
                                a_fields[46:31] <= pf_src[pf_use];
                            state    <= S_IDLE;
                        end else begin
                            if (pf_hit) begin
                                h_ready <= 1'b1;
                                h_value <= pf_handle[pf_use];
                                h_src   <= pf_src[pf_use];
                                h_bad   <= pf_bad[pf_use];
                            end else begin
                                fsm_read = 1'b1;
                                h_read      <= 1'b1;
                                h_ready     <= 1'b0;
                                h_read_addr <= {best_lane, cb_slot};
                            end
                            state <= need_drain ? S_RES_FIELDS : S_RES_FINISH;
                        end
                    end else if (res_ready) begin
                        t_valid[rt] <= 1'b0;
                        t_head      <= t_head + 3'd1;
                        a_valid     <= 1'b1;
                        a_status    <= 2'd1;
                        a_bad       <= 1'b0;
                        state       <= S_IDLE;
                    end
                end

                S_RES_RESUME: begin
                    lq_valid   <= d_stuck;
                    lq_op      <= REQ_RESUME;
                    lq_tag_op  <= t_op[rt];
                    lq_all     <= 1'b0;
                    lq_comm    <= t_comm[rt];
                    lq_src     <= t_src[rt];
                    lq_tag     <= t_tagf[rt];
                    lq_any_src <= t_any_src[rt];
                    lq_any_tag <= t_any_tag[rt];
                    lq_limit   <= t_limit[rt];
                    lq_spare   <= t_spare[rt];
                    lq_bounded <= t_any_src[rt] && d_best_on;
                    lq_bound   <= d_best;
                    t_bound_on[rt]  <= t_any_src[rt] && d_best_on;
                    t_bound[rt]     <= d_best;
                    t_bound_new[rt] <= 1'b0;
                    for (b = 0; b < LANES; b = b + 1) begin
                        w = rt * LANES + b;
                        lq_head[b]  <= w_count[w] == 3'd0;
                        lq_slot[b]  <= m_slot[w * MATCH_LIMIT + ((w_count[w] == 3'd0) ? 0 : w_count[w] - 3'd1)];
                        lq_stamp[b] <= w_horizon[w];
                        lq_seq[b]   <= w_marker[w];
                        if (d_stuck[b]) begin
                            w_done[w]  <= 1'b0;
                            w_count[w] <= 3'd0;
                        end
                    end
                    state <= S_RES_WAIT;
                end

                // The header's tag is read back for an any-tag receive. The
                // DRAIN waits behind the removal in the lane.
                S_RES_FIELDS: begin
                    lq_valid[d_lane] <= 1'b1;
                    lq_op            <= REQ_DRAIN;
                    lq_slot[d_lane]  <= d_slot;
                    beats            <= 2'd0;
                    state            <= S_RES_FINISH;
                end

                S_RES_FINISH: begin
                    if (d_fields && dd_valid[d_lane]) begin
                        case (dd_beat[d_lane])
                            2'd0: word_q[107:72] <= dd_word[d_lane];
                            2'd1: word_q[71:36]  <= dd_word[d_lane];
                            default: word_q[35:0] <= dd_word[d_lane];
                        endcase
                        if (dd_double[d_lane])
                            word_bad <= 1'b1;
                        beats <= beats + 2'd1;
                        if (dd_beat[d_lane] == 2'd1)
                            a_fields <= {word_q[107:72], dd_word[d_lane][35:9]};
                    end
                    if (h_ready && (!d_fields || beats == 2'd3)) begin
                        a_valid  <= 1'b1;
                        a_handle <= h_value;
                        if (d_any_src && !d_fields)
                            a_fields[46:31] <= h_src;
                        a_bad    <= h_bad || word_bad;
                        a_status <= (h_bad || word_bad) ? 2'd3 : 2'd0;
                        state    <= S_IDLE;
                    end
                end

                // ---------------------------------------------------- drain
                S_DR_WAIT: begin
                    if (settled)
                        state <= S_DR_PICK;
                end

                S_DR_PICK: begin
                    if (broken != {LANES{1'b0}} && !sc_known) begin
                        scan_lane <= bk_first;
                        scan_slot <= 9'd0;
                        sc_on     <= 1'b0;
                        sc_bad_on <= 1'b0;
                        state     <= S_SCAN;
                    end else if (sc_on && (!gp_on || older(sc_stamp, st_head_stamp[gp_lane]))) begin
                        a_valid      <= 1'b1;
                        a_status     <= 2'd0;
                        a_bad        <= 1'b0;
                        a_fields     <= sc_word;
                        a_handle     <= sc_handle;
                        h_write      <= 1'b1;
                        h_write_addr <= {sc_lane, sc_slot};
                        h_write_data <= {sc_handle, 1'b0};
                        live         <= live - 13'd1;
                        sc_known     <= 1'b0;
                        state        <= S_IDLE;
                    end else if (gp_on) begin
                        d_lane <= gp_lane;
                        d_slot <= st_head_slot[gp_lane];
                        lq_valid[gp_lane] <= 1'b1;
                        lq_op             <= REQ_DRAIN;
                        lq_slot[gp_lane]  <= st_head_slot[gp_lane];
                        beats    <= 2'd0;
                        word_bad <= 1'b0;
                        state    <= S_DR_BEATS;
                    end else if (sc_bad_on) begin
                        a_valid      <= 1'b1;
                        a_status     <= 2'd0;
                        a_bad        <= 1'b1;
                        a_fields     <= sc_bad_word;
                        a_handle     <= sc_bad_handle;
                        h_write      <= 1'b1;
                        h_write_addr <= {sc_bad_lane, sc_bad_slot};
                        h_write_data <= {sc_bad_handle, 1'b0};
                        live         <= live - 13'd1;
                        sc_known     <= 1'b0;
                        state        <= S_IDLE;
                    end else if (broken != {LANES{1'b0}}) begin
                        // every entry of the scanned banks is out, so their lanes are emptied
                        lq_valid <= broken;
                        lq_op    <= REQ_CLEAR;
                        for (b = 0; b < LANES; b = b + 1)
                            if (broken[b]) begin
                                lq_seq[b]   <= q_seq[b] + 8'd1;
                                q_seq[b]    <= q_seq[b] + 8'd1;
                                q_count[b]  <= 10'd0;
                            end
                        broken   <= {LANES{1'b0}};
                        sc_known <= 1'b0;
                        state    <= S_DR_WAIT;
                    end else begin
                        a_valid  <= 1'b1;
                        a_status <= 2'd1;
                        a_bad    <= 1'b0;
                        state    <= S_IDLE;
                    end
                end

                S_SCAN: begin
                    fsm_read = 1'b1;
                    h_read      <= 1'b1;
                    h_ready     <= 1'b0;
                    h_read_addr <= {scan_lane, scan_slot};
                    state       <= S_SCAN_WAIT;
                end

                S_SCAN_WAIT: begin
                    if (h_ready) begin
                        scan_handle <= h_value;
                        beats       <= 2'd0;
                        word_bad    <= 1'b0;
                        if (h_bad) begin
                            if (!sc_bad_on) begin
                                sc_bad_on     <= 1'b1;
                                sc_bad_lane   <= scan_lane;
                                sc_bad_slot   <= scan_slot;
                                sc_bad_word   <= 63'd0;
                                sc_bad_handle <= h_value;
                            end
                            state <= S_SCAN_BEATS;
                        end else if (h_live) begin
                            lq_valid[scan_lane] <= 1'b1;
                            lq_op               <= REQ_DRAIN;
                            lq_slot[scan_lane]  <= scan_slot;
                            state               <= S_SCAN_BEATS;
                        end else begin
                            state <= S_SCAN_BEATS;
                        end
                    end
                end

                // one slot done when its word is in, or at once when it was
                // not read
                S_SCAN_BEATS: begin
                    if (dd_valid[scan_lane]) begin
                        case (dd_beat[scan_lane])
                            2'd0: word_q[107:72] <= dd_word[scan_lane];
                            2'd1: word_q[71:36]  <= dd_word[scan_lane];
                            default: word_q[35:0] <= dd_word[scan_lane];
                        endcase
                    end
                    if (!h_live || h_bad || (dd_valid[scan_lane] && dd_beat[scan_lane] == 2'd2)) begin
                        if (h_live && !h_bad) begin
                            if (dd_double[scan_lane] || word_bad) begin
                                if (!sc_bad_on) begin
                                    sc_bad_on     <= 1'b1;
                                    sc_bad_lane   <= scan_lane;
                                    sc_bad_slot   <= scan_slot;
                                    sc_bad_word   <= word_q[107:45];
                                    sc_bad_handle <= scan_handle;
                                end
                            end else if (!sc_on || older(dd_word[scan_lane][35:8], sc_stamp)) begin
                                sc_on     <= 1'b1;
                                sc_lane   <= scan_lane;
                                sc_slot   <= scan_slot;
                                sc_stamp  <= dd_word[scan_lane][35:8];
                                sc_word   <= word_q[107:45];
                                sc_handle <= scan_handle;
                            end
                        end
                        scan_slot <= scan_slot + 9'd1;
                        if (scan_slot != 9'd511) begin
                            state <= S_SCAN;
                        end else if (bk_more) begin
                            scan_lane <= bk_next;
                            state     <= S_SCAN;
                        end else begin
                            sc_known <= 1'b1;
                            state    <= S_DR_WAIT;
                        end
                    end else if (dd_valid[scan_lane] && dd_double[scan_lane]) begin
                        word_bad <= 1'b1;
                    end
                end

                S_DR_BEATS: begin
                    if (dd_valid[d_lane]) begin
                        case (dd_beat[d_lane])
                            2'd0: word_q[107:72] <= dd_word[d_lane];
                            2'd1: word_q[71:36]  <= dd_word[d_lane];
                            default: word_q[35:0] <= dd_word[d_lane];
                        endcase
                        if (dd_double[d_lane])
                            word_bad <= 1'b1;
                        if (dd_beat[d_lane] == 2'd2) begin
                            fsm_read = 1'b1;
                            h_read      <= 1'b1;
                        h_ready     <= 1'b0;
                            h_read_addr <= {d_lane, d_slot};
                            state       <= S_DR_FINISH;
                        end
                    end
                end

                S_DR_FINISH: begin
                    if (h_ready && word_bad) begin
                        broken[d_lane] <= 1'b1;
                        sc_known       <= 1'b0;
                        state          <= S_DR_WAIT;
                    end else if (h_ready) begin
                        a_valid  <= 1'b1;
                        a_fields <= word_q[107:45];
                        a_handle <= h_value;
                        a_bad    <= h_bad || word_bad;
                        a_status <= word_bad ? 2'd3 : 2'd0;
                        live     <= live - 13'd1;
                        state    <= S_IDLE;
                        if (!word_bad) begin
                            lg_lane[lg_tail]   <= d_lane;
                            lg_remove[lg_tail] <= 1'b1;
                            lg_slot[lg_tail]   <= d_slot;
                            lg_pred[lg_tail]   <= d_slot;
                            lg_phead[lg_tail]  <= 1'b1;
                            lg_succ[lg_tail]   <= word_q[44:36];
                            lg_snone[lg_tail]  <= word_q[44:36] == d_slot;
                            lg_seq[lg_tail]    <= seq_new;
                            lg_taken[lg_tail]  <= 1'b0;
                            q_seq[d_lane]      <= seq_new;
                            q_count[d_lane]    <= q_count[d_lane] - 10'd1;
                            lq_valid[d_lane]   <= 1'b1;
                            lq_op              <= REQ_REMOVE;
                            lq_slot[d_lane]    <= d_slot;
                            lq_pred_head       <= 1'b1;
                            lq_pred            <= d_slot;
                            lq_next            <= word_q[44:36];
                            lq_next_none       <= word_q[44:36] == d_slot;
                            lq_seq[d_lane]     <= seq_new;
                        end
                    end
                end

                default: state <= S_IDLE;
            endcase

            // ---------------------------------------------------- reads ahead
            // A free read cycle of the handle RAM goes to a bank whose next
            // free slot is unknown, or else to the head receive's choice.
            refill_on   = 1'b0;
            refill_bank = 3'd0;
            for (b = LANES - 1; b >= 0; b = b - 1)
                if (!free_next_ok[b] && !refill_pending[b] && free_count[b] > 10'd1) begin
                    refill_on   = 1'b1;
                    refill_bank = b[2:0];
                end
            if (!fsm_read && state != S_INIT && refill_on) begin
                h_read      <= 1'b1;
                h_owner     <= OWN_REFILL;
                h_read_addr <= {refill_bank, free_head[refill_bank]};
                refill_pending[refill_bank] <= 1'b1;
            end else if (!fsm_read && state != S_INIT && pf_want && !res_commit) begin
                h_read      <= 1'b1;
                h_owner     <= OWN_PREFETCH;
                h_read_addr <= {pf_want_lane, pf_want_slot};
                pf_valid[pf_victim]   <= 1'b0;
                pf_pending[pf_victim] <= 1'b1;
                pf_lane[pf_victim]    <= pf_want_lane;
                pf_slot[pf_victim]    <= pf_want_slot;
            end
        end
    end

    // ---------------------------------------------------------------- outputs
    // The any-tag flag of a receive arrives with its walk.
    wire unused = &{1'b0, cmd_any_tag, ln_res_entry, rr_horizon_none, st_count[0], word_q[35:0]};

    assign rsp_valid    = a_valid;
    assign rsp_status   = a_status;
    assign rsp_bad      = a_bad;
    assign rsp_comm     = a_fields[62:47];
    assign rsp_src      = a_fields[46:31];
    assign rsp_tag      = a_fields[30:0];
    assign rsp_handle   = a_handle;
    assign rsp_depth    = 8'd0;
    assign recent_count = recent_n;
    assign live_count   = live;
    assign stamp_room   = (live == 13'd0) ? STAMP_SPAN : room;
    assign ecc_corrected   = ecc_pending_c != 3'd0;
    assign ecc_uncorrected = ecc_pending_u != 3'd0;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_free
            assign bank_free[10*g +: 10] = free_count[g] + (caught_up ? held[g] : 10'd0);
        end
    endgenerate

endmodule

`default_nettype wire
