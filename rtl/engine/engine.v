// ============================================================================
// engine.v : match engine, operation queue and bucket-side sequencer
// ============================================================================
`default_nettype none

// ENGINE_ID is kept for the instance list; no result field carries it
/* verilator lint_off UNUSEDPARAM */
module engine #(
    parameter ENGINE_ID    = 0,
    parameter STAMP_BITS   = 28,
    parameter BUCKET_STORE = 0
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire         clk,
    input  wire         rst,
    input  wire         op_valid,
    output wire         op_ready,
    input  wire [87:0]  op_data,
    output wire         op_retired,
    output wire         res_valid,
    input  wire         res_ready,
    output wire [106:0] res_data,
    output wire [1:0]   mode,
    output wire         busy_drain,
    output wire [12:0]  unexpected_count,
    output wire [10:0]  posted_count,
    output wire [7:0]   event_pulses,
    output wire [7:0]   search_depth,
    output wire         search_depth_valid,
    input  wire [3:0]   inject_sel,
    input  wire [2:0]   inject_group,
    input  wire         inject_double,
    input  wire         inject_arm,
    input  wire         fence_all
);

    // ---------------------------------------------------------------- codes
    localparam [3:0] OP_HEADER  = 4'd0;
    localparam [3:0] OP_RECEIVE = 4'd1;
    localparam [3:0] OP_DRAIN   = 4'd2;
    localparam [3:0] OP_REARM   = 4'd3;

    localparam [3:0] R_HDR_MATCHED   = 4'd0;
    localparam [3:0] R_RCV_MATCHED   = 4'd1;
    localparam [3:0] R_HDR_STORED    = 4'd2;
    localparam [3:0] R_RCV_POSTED    = 4'd3;
    localparam [3:0] R_HDR_RETURNED  = 4'd4;
    localparam [3:0] R_RCV_RETURNED  = 4'd5;
    localparam [3:0] R_DRAIN_HDR     = 4'd6;
    localparam [3:0] R_DRAIN_RCV     = 4'd7;
    localparam [3:0] R_DRAIN_DONE    = 4'd8;
    localparam [3:0] R_REARMED       = 4'd9;
    localparam [3:0] R_DRAIN_HDR_BAD = 4'd10;
    localparam [3:0] R_DRAIN_RCV_BAD = 4'd11;
    localparam [3:0] R_REJECTED      = 4'd14;

    localparam [1:0] MODE_MATCHING = 2'd0;
    localparam [1:0] MODE_FALLBACK = 2'd1;
    localparam [1:0] MODE_FENCED   = 2'd2;

    localparam [1:0] CMD_INSERT = 2'd0;
    localparam [1:0] CMD_MATCH  = 2'd1;
    localparam [1:0] CMD_DRAIN  = 2'd2;
    localparam [1:0] CMD_INIT   = 2'd3;

    localparam [3:0] B_RUN          = 4'd0;
    localparam [3:0] B_INSERT_WAIT  = 4'd2;
    localparam [3:0] B_MATCH_WAIT   = 4'd4;
    localparam [3:0] B_APPEND       = 4'd5;
    localparam [3:0] B_CLAIM        = 4'd6;
    localparam [3:0] B_DRAIN_POSTED = 4'd7;
    localparam [3:0] B_DRAIN_BUCKET = 4'd8;
    localparam [3:0] B_DRAIN_WAIT   = 4'd9;
    localparam [3:0] B_INIT_WAIT    = 4'd11;
    localparam [3:0] B_REARM_CHECK  = 4'd12;

    // ---------------------------------------------------------------- mode
    reg  [1:0]  mode_q;
    assign mode = mode_q;
    wire        matching = (mode_q == MODE_MATCHING);

    // ---------------------------------------------------------------- error injection
    // flip by group: check, handle, any_tag, tag, src, comm, opcode
    reg         queue_armed;
    reg         queue_two;
    reg  [2:0]  queue_group;
    reg  [95:0] queue_flip;

    always @(*) begin
        case (queue_group)
            3'd0:    queue_flip = {94'd0, queue_two, 1'b1};
            3'd1:    queue_flip = {86'd0, queue_two, 1'b1, 8'd0};
            3'd2:    queue_flip = {66'd0, queue_two, 1'b1, 28'd0};
            3'd3:    queue_flip = {65'd0, queue_two, 1'b1, 29'd0};
            3'd4:    queue_flip = {34'd0, queue_two, 1'b1, 60'd0};
            3'd5:    queue_flip = {18'd0, queue_two, 1'b1, 76'd0};
            3'd6:    queue_flip = {2'd0, queue_two, 1'b1, 92'd0};
            default: queue_flip = 96'd0;
        endcase
    end

    // ---------------------------------------------------------------- operation queue
    reg  [7:0]  write_ptr;
    reg  [7:0]  retire_ptr;
    reg         started;

    wire [7:0]  queued   = write_ptr - retire_ptr;
    assign op_ready      = started && (queued != 8'd128);
    wire        op_take  = op_valid && op_ready;

    wire [7:0]  op_check;
    ecc_secded_enc #(.DW(88), .CW(8)) u_queue_enc (
        .data  (op_data),
        .check (op_check)
    );
    wire [95:0] op_word = {op_data, op_check} ^ (queue_armed ? queue_flip : 96'd0);

    wire        b_fetch_req;
    wire [6:0]  b_fetch_addr;
    wire        p_fetch_req;
    wire [6:0]  p_fetch_addr;
    wire        queue_re    = b_fetch_req || p_fetch_req;
    wire [6:0]  queue_raddr = b_fetch_req ? b_fetch_addr : p_fetch_addr;
    wire [95:0] queue_rdata;

    ram_sdp #(.WIDTH(96), .DEPTH(128), .ABITS(7), .NO_COLLISION(1)) u_queue (
        .clk   (clk),
        .we    (op_take),
        .waddr (write_ptr[6:0]),
        .wdata (op_word),
        .re    (queue_re),
        .raddr (queue_raddr),
        .rdata (queue_rdata)
    );

    // read stage: owner and slot follow the data
    reg         read_1_valid, read_1_bucket;
    reg  [6:0]  read_1_slot;
    reg         read_2_valid, read_2_bucket;
    reg  [6:0]  read_2_slot;
    reg  [95:0] read_2_word;

    // The word is checked after its register, not before, because the block
    // RAM output delay and the decoder do not fit one cycle together. The
    // corrected word is registered again before either side takes it, because
    // the decoder and the fetch decisions behind it do not fit one cycle at
    // 120 MHz.
    wire [87:0] read_2_data;
    wire        read_2_single, read_2_double;
    ecc_secded_dec #(.DW(88), .CW(8)) u_queue_dec (
        .data      (read_2_word[95:8]),
        .check     (read_2_word[7:0]),
        .corrected (read_2_data),
        .single    (read_2_single),
        .double    (read_2_double)
    );

    // corrected stage
    reg         read_3_valid, read_3_bucket;
    reg  [6:0]  read_3_slot;
    reg  [87:0] read_3_data;
    reg         read_3_single, read_3_double;

    always @(posedge clk) begin
        if (rst) begin
            write_ptr    <= 8'd0;
            started      <= 1'b0;
            read_1_valid <= 1'b0;
            read_2_valid <= 1'b0;
            read_3_valid <= 1'b0;
            queue_armed  <= 1'b0;
            queue_two    <= 1'b0;
            queue_group  <= 3'd0;
        end else begin
            started      <= 1'b1;
            if (op_take)
                write_ptr <= write_ptr + 8'd1;
            if (op_take && queue_armed)
                queue_armed <= 1'b0;
            if (inject_arm && inject_sel == 4'd4) begin
                queue_armed <= 1'b1;
                queue_two   <= inject_double;
                queue_group <= inject_group;
            end
            read_1_valid <= queue_re;
            read_2_valid <= read_1_valid;
            read_3_valid <= read_2_valid;
        end
        read_1_bucket <= b_fetch_req;
        read_1_slot   <= queue_raddr;
        read_2_bucket <= read_1_bucket;
        read_2_slot   <= read_1_slot;
        read_2_word   <= queue_rdata;
        read_3_bucket <= read_2_bucket;
        read_3_slot   <= read_2_slot;
        read_3_data   <= read_2_data;
        read_3_single <= read_2_single;
        read_3_double <= read_2_double;
    end

    // ---------------------------------------------------------------- bucket unit
    reg         cmd_valid;
    wire        cmd_ready;
    reg  [1:0]  cmd_op;
    reg  [15:0] cmd_comm;
    reg  [15:0] cmd_src;
    reg  [30:0] cmd_tag;
    reg         cmd_any_tag;
    reg  [19:0] cmd_handle;
    reg         issue;
    reg  [1:0]  issue_op;
    reg         issue_waiting;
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
    wire        bucket_corrected, bucket_uncorrected;

    wire        bucket_settled;

    // BUCKET_STORE 0 selects the serial store, which fits the device, and 1
    // the store of eight lanes, which does not yet (Known issues).
    generate
        if (BUCKET_STORE) begin : g_lanes
            bucket_store #(.STAMP_BITS(STAMP_BITS)) u_bucket (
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
                .ecc_corrected   (bucket_corrected),
                .ecc_uncorrected (bucket_uncorrected),
                .settled         (bucket_settled),
                .inject_arm      (inject_arm && (inject_sel == 4'd1 || inject_sel == 4'd3)),
                .inject_double   (inject_double),
                .inject_group    (inject_group),
                .inject_sel      ((inject_sel == 4'd3) ? 2'd2 : 2'd1)
            );
        end else begin : g_serial
            assign bucket_settled = 1'b1;

            bucket_unit u_bucket (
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
                .ecc_corrected   (bucket_corrected),
                .ecc_uncorrected (bucket_uncorrected),
                .inject_arm      (inject_arm && (inject_sel == 4'd1 || inject_sel == 4'd3)),
                .inject_double   (inject_double),
                .inject_group    (inject_group),
                .inject_sel      ((inject_sel == 4'd3) ? 2'd2 : 2'd1)
            );
        end
    endgenerate

    assign unexpected_count = live_count;

    // ---------------------------------------------------------------- posted unit
    localparam FETCH_BITS  = 2;
    localparam FETCH_LIMIT = 2;

    wire [87:0]  b_op_0;
    wire         b_bad_0;
    reg  [5:0]   b_count;
    reg          b_filled_1, b_filled_2;
    reg  [2:0]   b_outstanding;
    wire [7:0]   visit_ptr;
    wire         hit_valid;
    wire [106:0] hit_data;
    wire         hit_ready;
    wire         p_depth_valid;
    wire [7:0]   p_depth;
    wire         wait_valid;
    wire [7:0]   wait_index;
    wire         wait_claimed;
    reg          wait_pop;
    reg          pop_now;
    wire         append_valid;
    reg  [83:0]  append_entry;
    wire         append_done;
    wire [1:0]   append_status;
    wire [82:0]  append_header;
    reg          release_posted;
    reg          release_now;
    wire         drain_valid;
    wire         drain_done;
    wire         drain_empty;
    wire [83:0]  drain_entry;
    wire         drain_bad;
    reg          posted_init;
    reg          init_now;
    wire         posted_corrected, posted_uncorrected;

    posted_unit u_posted (
        .clk             (clk),
        .rst             (rst),
        .write_ptr       (write_ptr),
        .retire_ptr      (retire_ptr),
        .visit_ptr       (visit_ptr),
        .fetch_req       (p_fetch_req),
        .fetch_addr      (p_fetch_addr),
        .fetch_grant     (!b_fetch_req),
        .fetch_valid     (read_3_valid && !read_3_bucket),
        .fetch_slot      (read_3_slot),
        .fetch_data      (read_3_data),
        .fetch_double    (read_3_double),
        .mode            (mode_q),
        .bank_free       (bank_free),
        .stamp_room      (stamp_room),
        .bucket_settled  (bucket_settled),
        .hit_valid       (hit_valid),
        .hit_data        (hit_data),
        .hit_ready       (hit_ready),
        .depth_valid     (p_depth_valid),
        .depth           (p_depth),
        .wait_valid      (wait_valid),
        .wait_index      (wait_index),
        .wait_claimed    (wait_claimed),
        .wait_pop        (wait_pop),
        .append_valid    (append_valid),
        .append_entry    (append_entry),
        .append_done     (append_done),
        .append_status   (append_status),
        .append_header   (append_header),
        .release_posted  (release_posted),
        .drain_valid     (drain_valid),
        .drain_done      (drain_done),
        .drain_empty     (drain_empty),
        .drain_entry     (drain_entry),
        .drain_bad       (drain_bad),
        .init            (posted_init),
        .posted_count    (posted_count),
        .ecc_corrected   (posted_corrected),
        .ecc_uncorrected (posted_uncorrected),
        .inject_arm      (inject_arm && inject_sel == 4'd2),
        .inject_double   (inject_double),
        .inject_group    (inject_group)
    );

    // ---------------------------------------------------------------- result queue
    // A bucket-side result is written in the cycle after its decision, from
    // registers, so that the decision stays out of the queue's write data and
    // fill count. The room checks therefore ask for one entry more than the
    // results that they admit, for the write still pending. The room flags are
    // formed with the count, to keep a carry chain out of the retire decision.
    reg  [4:0]   res_wr, res_rd;
    reg  [4:0]   res_used;
    reg          res_room_3, res_room_4;
    reg          b_push;
    reg  [106:0] b_result;
    reg  [102:0] b_body;
    reg          b_push_q;
    reg  [106:0] b_result_q;

    // A posted hit is taken into a holding register first, so that hit_ready
    // depends on flip-flops only. It is written in any cycle without a pending
    // bucket-side write, so in a tie it goes ahead of a result decided in the
    // same cycle, which a posted hit may do.
    reg          skid_valid;
    reg  [106:0] skid_data;
    assign hit_ready = !skid_valid;
    wire         skid_push = skid_valid && !b_push_q && res_room_4;
    wire         res_push  = b_push_q || skid_push;
    wire [106:0] res_word  = b_push_q ? b_result_q : skid_data;

    ram_lut #(.WIDTH(107), .DEPTH(16), .ABITS(4)) u_results (
        .clk   (clk),
        .we    (res_push),
        .waddr (res_wr[3:0]),
        .wdata (res_word),
        .raddr (res_rd[3:0]),
        .rdata (res_data)
    );

    assign res_valid = (res_used != 5'd0);
    wire   res_pop   = res_valid && res_ready;

    wire [4:0] res_used_more = res_used + 5'd1;
    wire [4:0] res_used_less = res_used - 5'd1;

    always @(posedge clk) begin
        b_result_q <= {b_result[106:103], b_body};
        if (rst) begin
            res_wr     <= 5'd0;
            res_rd     <= 5'd0;
            res_used   <= 5'd0;
            res_room_3 <= 1'b1;
            res_room_4 <= 1'b1;
            skid_valid <= 1'b0;
            b_push_q   <= 1'b0;
        end else begin
            b_push_q <= b_push;
            if (skid_push)
                skid_valid <= 1'b0;
            if (hit_valid && hit_ready) begin
                skid_valid <= 1'b1;
                skid_data  <= hit_data;
            end
            if (res_push)
                res_wr <= res_wr + 5'd1;
            if (res_pop)
                res_rd <= res_rd + 5'd1;
            case ({res_push, res_pop})
                2'b10: begin
                    res_used   <= res_used_more;
                    res_room_3 <= res_used <= 5'd12;
                    res_room_4 <= res_used <= 5'd11;
                end
                2'b01: begin
                    res_used   <= res_used_less;
                    res_room_3 <= res_used <= 5'd14;
                    res_room_4 <= res_used <= 5'd13;
                end
                default: ;
            endcase
        end
    end

    // ---------------------------------------------------------------- bucket-side fetch
    // b_fill_ptr tracks retire_ptr + b_count and b_fetch_ptr adds b_outstanding.
    // Both are kept as registers so that the fetch request and the fill match
    // never wait on the retire decision.
    reg  [7:0]  b_fill_ptr;
    reg  [7:0]  b_fetch_ptr;
    // Fetches beyond the next two yield the queue port to P.
    wire        b_fetch_want = ({1'b0, b_count} + {4'd0, b_outstanding} < FETCH_LIMIT) &&
                               (b_fetch_ptr != write_ptr);
    wire        b_urgent     = ({1'b0, b_count} + {4'd0, b_outstanding} < 7'd2);
    assign b_fetch_req  = b_fetch_want && (b_urgent || !p_fetch_req);
    assign b_fetch_addr = b_fetch_ptr[6:0];

    // store emptiness for REARM, sampled in the cycle the operation reaches the head
    reg         stores_empty;

    reg         retire;
    reg  [3:0]  b_state;

    wire [3:0]  b_code   = b_op_0[87:84];
    // the posted side can trail by a few cycles after a return to matching mode
    wire [7:0]  visit_lead = visit_ptr - retire_ptr;
    wire        visited    = (visit_lead != 8'd0) && (visit_lead <= 8'd128);
    wire        at_head  = wait_valid && (wait_index == retire_ptr);

    // A receive at the head of B finds every earlier header retired, and both
    // stores count an insert no later than the cycle of its answer, which is
    // at least a cycle before the next operation reaches B_RUN. With no live
    // entry the walk can only miss, so the receive is appended without it.
    reg         store_empty;
    wire        b_go     = b_filled_1 && res_room_3 && (!matching || visited) &&
                           !wait_pop;

    // result word from operation fields
    /* verilator lint_off UNUSEDSIGNAL */
    function [106:0] result_op;
        input [3:0]  code;
        input [87:0] op;
        input [19:0] phandle;
        input [19:0] bhandle;
        begin
            result_op = {code, op[83:21], phandle, bhandle};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // result word from a waiting header (comm, src, tag, payload handle)
    function [106:0] result_hdr;
        input [3:0]  code;
        input [82:0] header;
        input [19:0] bhandle;
        begin
            result_hdr = {code, header[82:20], header[19:0], bhandle};
        end
    endfunction

    // ---------------------------------------------------------------- bucket-side decisions
    reg        fence_b;
    reg        fallback_b;
    reg        to_matching;
    reg [3:0]  b_next;
    reg        issue_next;
    wire       fast_receive;
    wire       fast_header;
    wire [83:0] fast_op;

    always @(*) begin
        b_push         = 1'b0;
        b_result       = 107'd0;
        retire         = 1'b0;
        pop_now        = 1'b0;
        release_now    = 1'b0;
        init_now       = 1'b0;
        issue          = 1'b0;
        issue_op       = CMD_MATCH;
        issue_waiting  = 1'b0;
        issue_next     = 1'b0;
        fence_b        = 1'b0;
        fallback_b     = 1'b0;
        to_matching    = 1'b0;
        b_next         = b_state;

        case (b_state)
            B_RUN: if (b_go) begin
                if (b_bad_0) begin
                    fence_b  = 1'b1;
                    b_push   = 1'b1;
                    b_result = result_op((b_code == OP_HEADER)  ? R_HDR_RETURNED :
                                         (b_code == OP_RECEIVE) ? R_RCV_RETURNED : R_REJECTED,
                                         b_op_0, (b_code == OP_RECEIVE) ? 20'd0 : b_op_0[19:0],
                                         (b_code == OP_RECEIVE) ? b_op_0[19:0] : 20'd0);
                    retire   = 1'b1;
                end else case (b_code)
                    OP_HEADER: begin
                        if (visited && at_head) begin
                            if (wait_claimed) begin
                                pop_now = 1'b1;
                                retire  = 1'b1;
                            end else if (matching) begin
                                // the waiting head is this operation, so the
                                // command takes its fields from the queue copy
                                issue         = 1'b1;
                                issue_op      = CMD_INSERT;
                                issue_waiting = 1'b1;
                                b_next        = B_INSERT_WAIT;
                            end else begin
                                b_push   = 1'b1;
                                b_result = result_op(R_HDR_RETURNED, b_op_0, b_op_0[19:0], 20'd0);
                                pop_now  = 1'b1;
                                retire   = 1'b1;
                            end
                        end else if (visited) begin
                            // a hit leaves through the posted side; hold retirement until
                            // its result has been queued so later results cannot pass it
                            retire = !hit_valid && !skid_valid;
                        end else begin
                            b_push   = 1'b1;
                            b_result = result_op(R_HDR_RETURNED, b_op_0, b_op_0[19:0], 20'd0);
                            retire   = 1'b1;
                        end
                    end
                    OP_RECEIVE: begin
                        if (matching && store_empty) begin
                            b_next = B_APPEND;
                        end else if (matching) begin
                            issue    = 1'b1;
                            issue_op = CMD_MATCH;
                            b_next   = B_MATCH_WAIT;
                        end else begin
                            b_push      = 1'b1;
                            b_result    = result_op(R_RCV_RETURNED, b_op_0, 20'd0, b_op_0[19:0]);
                            release_now = visited;
                            retire      = 1'b1;
                        end
                    end
                    OP_DRAIN:
                        b_next = B_DRAIN_POSTED;
                    OP_REARM:
                        b_next = B_REARM_CHECK;
                    default: begin
                        b_push   = 1'b1;
                        b_result = result_op(R_REJECTED, b_op_0, b_op_0[19:0], 20'd0);
                        retire   = 1'b1;
                    end
                endcase
            end

            B_INSERT_WAIT: if (rsp_valid) begin
                b_push   = 1'b1;
                pop_now  = 1'b1;
                retire   = 1'b1;
                b_next   = B_RUN;
                if (rsp_status == 2'd0) begin
                    b_result = result_op(R_HDR_STORED, b_op_0, b_op_0[19:0], 20'd0);
                    if (fast_receive) begin
                        issue      = 1'b1;
                        issue_op   = CMD_MATCH;
                        issue_next = 1'b1;
                        b_next     = B_MATCH_WAIT;
                    end
                end else begin
                    b_result   = result_op(R_HDR_RETURNED, b_op_0, b_op_0[19:0], 20'd0);
                    fence_b    = (rsp_status == 2'd3);
                    fallback_b = (rsp_status != 2'd3);
                end
            end

            B_MATCH_WAIT: if (rsp_valid) begin
                if (rsp_status == 2'd0) begin
                    b_push      = 1'b1;
                    b_result    = {R_RCV_MATCHED, rsp_comm, rsp_src, rsp_tag, rsp_handle, b_op_0[19:0]};
                    release_now = 1'b1;
                    retire      = 1'b1;
                    b_next      = B_RUN;
                    if (fast_receive) begin
                        issue      = 1'b1;
                        issue_op   = CMD_MATCH;
                        issue_next = 1'b1;
                        b_next     = B_MATCH_WAIT;
                    end else if (fast_header) begin
                        issue         = 1'b1;
                        issue_op      = CMD_INSERT;
                        issue_waiting = 1'b1;
                        issue_next    = 1'b1;
                        b_next        = B_INSERT_WAIT;
                    end
                end else if (rsp_status == 2'd1 && matching) begin
                    b_next = B_APPEND;
                end else begin
                    b_push      = 1'b1;
                    b_result    = result_op(R_RCV_RETURNED, b_op_0, 20'd0, b_op_0[19:0]);
                    release_now = 1'b1;
                    fence_b     = (rsp_status != 2'd1);
                    retire      = 1'b1;
                    b_next      = B_RUN;
                end
            end

            B_APPEND: begin
                if (append_done) begin
                    b_push = 1'b1;
                    case (append_status)
                        2'd0: begin
                            b_result = result_op(R_RCV_POSTED, b_op_0, 20'd0, b_op_0[19:0]);
                            retire   = 1'b1;
                            b_next   = B_RUN;
                        end
                        2'd1: begin
                            b_result = result_op(R_RCV_POSTED, b_op_0, 20'd0, b_op_0[19:0]);
                            b_next   = B_CLAIM;
                        end
                        default: begin
                            b_result   = result_op(R_RCV_RETURNED, b_op_0, 20'd0, b_op_0[19:0]);
                            fallback_b = 1'b1;
                            retire     = 1'b1;
                            b_next     = B_RUN;
                        end
                    endcase
                end
            end

            B_CLAIM: begin
                b_push   = 1'b1;
                b_result = result_hdr(R_HDR_MATCHED, append_header, b_op_0[19:0]);
                retire   = 1'b1;
                b_next   = B_RUN;
            end

            B_DRAIN_POSTED: begin
                if (drain_done) begin
                    if (drain_empty) begin
                        b_next = B_DRAIN_BUCKET;
                    end else begin
                        b_push   = 1'b1;
                        b_result = {drain_bad ? R_DRAIN_RCV_BAD : R_DRAIN_RCV,
                                    drain_entry[83:21], 20'd0, drain_entry[19:0]};
                    end
                end
            end

            B_DRAIN_BUCKET: if (res_room_3) begin
                issue    = 1'b1;
                issue_op = CMD_DRAIN;
                b_next   = B_DRAIN_WAIT;
            end

            B_DRAIN_WAIT: if (rsp_valid) begin
                b_push = 1'b1;
                if (rsp_status == 2'd1) begin
                    b_result = result_op(R_DRAIN_DONE, b_op_0, b_op_0[19:0], 20'd0);
                    retire   = 1'b1;
                    b_next   = B_RUN;
                end else begin
                    b_result = {(rsp_bad || rsp_status == 2'd3) ? R_DRAIN_HDR_BAD : R_DRAIN_HDR,
                                rsp_comm, rsp_src, rsp_tag, rsp_handle, 20'd0};
                    fence_b  = (rsp_status == 2'd3);
                    b_next   = B_DRAIN_BUCKET;
                end
            end

            B_REARM_CHECK: begin
                if (stores_empty) begin
                    issue    = 1'b1;
                    issue_op = CMD_INIT;
                    b_next   = B_INIT_WAIT;
                end else begin
                    b_push   = 1'b1;
                    b_result = result_op(R_REJECTED, b_op_0, b_op_0[19:0], 20'd0);
                    retire   = 1'b1;
                    b_next   = B_RUN;
                end
            end

            B_INIT_WAIT: if (rsp_valid) begin
                init_now    = 1'b1;
                to_matching = 1'b1;
                b_push      = 1'b1;
                b_result    = result_op(R_REARMED, b_op_0, b_op_0[19:0], 20'd0);
                retire      = 1'b1;
                b_next      = B_RUN;
            end

            default: b_next = B_RUN;
        endcase
    end

    // ---------------------------------------------------------------- result body
    // The fields of a bucket-side result follow from the state and the
    // operation alone. Only the code waits for the decision, so the decision
    // drives four of the result register's bits.
    wire        body_rsp   = (b_state == B_MATCH_WAIT && rsp_status == 2'd0) ||
                             (b_state == B_DRAIN_WAIT && rsp_status != 2'd1);
    wire        body_claim = b_state == B_CLAIM;
    wire        body_drain = b_state == B_DRAIN_POSTED;
    wire        body_op    = !body_rsp && !body_claim && !body_drain;

    // payload handle from the operation: headers, rejects and the drain's end
    wire        handle_op  = (b_state == B_DRAIN_WAIT && rsp_status == 2'd1) ||
                             (b_state == B_RUN && b_code != OP_RECEIVE) ||
                             !(b_state == B_MATCH_WAIT || b_state == B_APPEND || b_state == B_CLAIM ||
                               b_state == B_DRAIN_POSTED || b_state == B_DRAIN_WAIT || b_state == B_RUN);

    // buffer handle from the operation: receives
    wire        buffer_op  = b_state == B_MATCH_WAIT || b_state == B_APPEND || b_state == B_CLAIM ||
                             (b_state == B_RUN && b_code == OP_RECEIVE);

    // Each field is an AND-OR of its sources, which takes fewer cells than
    // the same choice written per state.
    always @(*) begin
        b_body[102:40] = ({63{body_rsp}}   & {rsp_comm, rsp_src, rsp_tag}) |
                         ({63{body_claim}} & append_header[82:20]) |
                         ({63{body_drain}} & drain_entry[83:21]) |
                         ({63{body_op}}    & b_op_0[83:21]);
        b_body[39:20]  = ({20{body_rsp}}   & rsp_handle) |
                         ({20{body_claim}} & append_header[19:0]) |
                         ({20{handle_op}}  & b_op_0[19:0]);
        b_body[19:0]   = ({20{buffer_op}}  & b_op_0[19:0]) |
                         ({20{body_drain}} & drain_entry[19:0]);
    end

    assign append_valid = (b_state == B_APPEND);
    assign drain_valid  = (b_state == B_DRAIN_POSTED) && res_room_3;

    assign busy_drain = (b_state == B_DRAIN_POSTED) || (b_state == B_DRAIN_BUCKET) ||
                        (b_state == B_DRAIN_WAIT);
    assign op_retired = retire;

    // ---------------------------------------------------------------- link fence
    // Written as a branch so that an undriven input reads as clear in a
    // four-state simulation.
    reg        fence_link;

    always @(posedge clk) begin
        if (rst)
            fence_link <= 1'b0;
        else if (fence_all)
            fence_link <= 1'b1;
        else
            fence_link <= 1'b0;
    end

    // ---------------------------------------------------------------- bucket-side state
    reg [5:0]  b_fill_count;
    reg        b_take;
    wire       b_returned = read_3_valid && read_3_bucket;

    wire       fence_queue = read_3_valid && read_3_double;
    wire       fence_other = fence_queue || posted_uncorrected || bucket_uncorrected || fence_link;
    wire       fence_any   = fence_b || fence_other;

    // Both neighbours of the count are formed from the register, so that the
    // retire decision only selects among them.
    wire [5:0] b_count_less = b_count - 6'd1;
    wire [5:0] b_count_more = b_count + 6'd1;

    always @(*) begin
        b_take = b_returned && (read_3_slot == b_fill_ptr[6:0]);
        case ({retire, b_take})
            2'b10:   b_fill_count = b_count_less;
            2'b01:   b_fill_count = b_count_more;
            default: b_fill_count = b_count;
        endcase
    end

    // ---------------------------------------------------------------- fetched operations
    // The head and the operation behind it are held in registers, so the
    // decisions never wait on a RAM read. The fetch limit keeps at most two
    // operations fetched, so no third word is held: a retirement moves the
    // second word to the head and leaves the second slot empty, and a fill
    // of a held slot is taken as it is written.
    wire [88:0] fill_word = {read_3_double, read_3_data};
    wire [1:0]  fill_slot = read_3_slot[FETCH_BITS-1:0];
    reg  [7:0]  next_ptr;
    reg  [88:0] head_word;
    reg  [88:0] second_word;

    always @(posedge clk) begin
        if (retire)
            head_word <= (b_take && fill_slot == next_ptr[1:0]) ? fill_word : second_word;
        else if (b_take && fill_slot == retire_ptr[1:0])
            head_word <= fill_word;
        if (retire || (b_take && fill_slot == next_ptr[1:0]))
            second_word <= fill_word;
    end

`ifndef SYNTHESIS
    // fetched words by queue index, for the check of the held words
    reg [88:0] fetched [0:(1 << FETCH_BITS) - 1];

    always @(posedge clk)
        if (b_take)
            fetched[fill_slot] <= fill_word;
`endif

    assign b_bad_0 = head_word[88];
    assign b_op_0  = head_word[87:0];

    // ---------------------------------------------------------------- next command in the answer cycle
    // An answer that retires its operation also sends the next one, which the
    // second word gives. Only the cases that B_RUN would send at once are
    // taken.
    wire [83:0] issue_source = issue_next ? fast_op : b_op_0[83:0];
    wire [7:0]  next_lead    = visit_ptr - next_ptr;
    wire        next_visited = (next_lead != 8'd0) && (next_lead <= 8'd128);
    wire        next_bad     = second_word[88];
    wire [87:0] next_op      = second_word[87:0];

    // Command fields follow the state and the operation that it would send,
    // and only cmd_valid waits for the decision. An issue never finds
    // cmd_valid set (checked in simulation), so the fields load whenever it
    // is clear.
    wire        issue_answer    = (b_state == B_INSERT_WAIT) || (b_state == B_MATCH_WAIT);
    wire [87:0] issue_operation = issue_answer ? next_op : b_op_0;
    wire [1:0]  issue_kind      = (b_state == B_DRAIN_BUCKET) ? CMD_DRAIN :
                                  (b_state == B_REARM_CHECK)  ? CMD_INIT :
                                  (issue_operation[87:84] == OP_HEADER) ? CMD_INSERT : CMD_MATCH;

    // fence_b is never set in an answer that takes the fast path, so only the
    // other fence sources are checked here.
    wire next_ready = b_filled_2 && res_room_4 && matching && !fence_other && !wait_pop &&
                      !next_bad && next_visited;
    assign fast_op      = next_op[83:0];
    assign fast_receive = next_ready && (next_op[87:84] == OP_RECEIVE);
    assign fast_header  = next_ready && (next_op[87:84] == OP_HEADER) && wait_valid &&
                          (wait_index == next_ptr) && !wait_claimed;

    // The append copy of the head is taken a cycle late to keep the queue
    // read out of the store write path. B_APPEND is entered from B_RUN or
    // B_MATCH_WAIT of the same operation, so the copy has settled by then.
    always @(posedge clk)
        append_entry <= b_op_0[83:0];

    always @(posedge clk) begin
        if (rst) begin
            b_state       <= B_RUN;
            retire_ptr    <= 8'd0;
            next_ptr      <= 8'd1;
            b_count       <= 6'd0;
            b_filled_1    <= 1'b0;
            b_filled_2    <= 1'b0;
            b_outstanding <= 3'd0;
            b_fill_ptr    <= 8'd0;
            b_fetch_ptr   <= 8'd0;
            stores_empty  <= 1'b0;
            store_empty   <= 1'b0;
            mode_q        <= MODE_MATCHING;
            cmd_valid      <= 1'b0;
            wait_pop       <= 1'b0;
            release_posted <= 1'b0;
            posted_init    <= 1'b0;
        end else begin
            b_state <= b_next;

            wait_pop       <= pop_now;
            release_posted <= release_now;
            posted_init    <= init_now;
            if (!cmd_valid) begin
                cmd_op      <= issue_kind;
                cmd_comm    <= issue_operation[83:68];
                cmd_src     <= issue_operation[67:52];
                cmd_tag     <= issue_operation[51:21];
                cmd_any_tag <= (issue_kind != CMD_INSERT) && issue_operation[20];
                cmd_handle  <= issue_operation[19:0];
            end
            if (issue)
                cmd_valid <= 1'b1;
            else if (cmd_ready)
                cmd_valid <= 1'b0;

            if (retire) begin
                retire_ptr <= retire_ptr + 8'd1;
                next_ptr   <= next_ptr + 8'd1;
            end
            b_count <= b_fill_count;
            case ({retire, b_take})
                2'b10: begin
                    b_filled_1 <= b_count >= 6'd2;
                    b_filled_2 <= b_count >= 6'd3;
                end
                2'b01: begin
                    b_filled_1 <= 1'b1;
                    b_filled_2 <= b_count >= 6'd1;
                end
                default: ;
            endcase
            b_outstanding <= b_outstanding + {2'd0, b_fetch_req} - {2'd0, b_returned};
            if (b_take)
                b_fill_ptr <= b_fill_ptr + 8'd1;
            // a returned word that misses the fill slot is fetched again
            b_fetch_ptr  <= b_fetch_ptr + {7'd0, b_fetch_req} - {7'd0, b_returned && !b_take};
            stores_empty <= (posted_count == 11'd0) && (live_count == 13'd0) && !wait_valid;
            store_empty  <= (live_count == 13'd0);

            if (to_matching)
                mode_q <= MODE_MATCHING;
            else if (fence_any)
                mode_q <= MODE_FENCED;
            else if (fallback_b && mode_q == MODE_MATCHING)
                mode_q <= MODE_FALLBACK;
        end
    end

    // ---------------------------------------------------------------- events
    reg  [2:0] corrected_pending;
    reg  [2:0] uncorrected_pending;
    reg        fallback_event;
    reg        depth_hold_valid;
    reg  [7:0] depth_hold;
    reg        depth_out_valid;
    reg  [7:0] depth_out;

    wire       queue_corrected   = b_take && read_3_single;
    wire       queue_uncorrected = b_take && read_3_double;
    wire [2:0] corrected_new     = {2'd0, queue_corrected} + {2'd0, posted_corrected} +
                                   {2'd0, bucket_corrected};
    wire [2:0] uncorrected_new   = {2'd0, queue_uncorrected} + {2'd0, posted_uncorrected} +
                                   {2'd0, bucket_uncorrected};
    wire       b_depth_valid     = rsp_valid && (b_state == B_MATCH_WAIT);

    always @(posedge clk) begin
        if (rst) begin
            corrected_pending   <= 3'd0;
            uncorrected_pending <= 3'd0;
            fallback_event      <= 1'b0;
            depth_hold_valid    <= 1'b0;
            depth_out_valid     <= 1'b0;
        end else begin
            corrected_pending   <= corrected_pending + corrected_new -
                                   {2'd0, corrected_pending != 3'd0};
            uncorrected_pending <= uncorrected_pending + uncorrected_new -
                                   {2'd0, uncorrected_pending != 3'd0};
            fallback_event      <= fallback_b && matching && !fence_any;

            // a posted-side depth and a bucket-side depth can finish together
            depth_out_valid  <= p_depth_valid || b_depth_valid || depth_hold_valid;
            depth_hold_valid <= (p_depth_valid && b_depth_valid) ||
                                (depth_hold_valid && (p_depth_valid || b_depth_valid));
            if (p_depth_valid)
                depth_out <= p_depth;
            else if (depth_hold_valid)
                depth_out <= depth_hold;
            else
                depth_out <= rsp_depth;
            if (p_depth_valid && b_depth_valid)
                depth_hold <= rsp_depth;
            else if (depth_hold_valid && b_depth_valid)
                depth_hold <= rsp_depth;
        end
    end

    wire [3:0] pushed_code = res_word[106:103];

    assign event_pulses[0] = retire;
    assign event_pulses[1] = res_push && (pushed_code == R_HDR_MATCHED || pushed_code == R_RCV_MATCHED);
    assign event_pulses[2] = res_push && (pushed_code == R_HDR_STORED);
    assign event_pulses[3] = res_push && (pushed_code == R_RCV_POSTED);
    assign event_pulses[4] = res_push && (pushed_code == R_HDR_RETURNED || pushed_code == R_RCV_RETURNED);
    assign event_pulses[5] = (corrected_pending != 3'd0);
    assign event_pulses[6] = (uncorrected_pending != 3'd0);
    assign event_pulses[7] = fallback_event;

    assign search_depth       = depth_out;
    assign search_depth_valid = depth_out_valid;

`ifndef SYNTHESIS
    // ---------------------------------------------------------------- register copies
    // The count flags and the held head words stand in for the counts and the
    // fetched copy, so any disagreement stops the simulation.
    always @(posedge clk)
        if (!rst) begin
            if (b_filled_1 != (b_count != 6'd0) || b_filled_2 != (b_count >= 6'd2) ||
                res_room_3 != (res_used <= 5'd13) || res_room_4 != (res_used <= 5'd12)) begin
                $display("ERROR: engine count flags disagree with the counts");
                $stop;
            end
            if (issue && (cmd_valid || issue_kind != issue_op || issue_operation[83:0] != issue_source ||
                          issue_waiting != (issue_kind == CMD_INSERT))) begin
                $display("ERROR: engine command fields disagree with the decision");
                $stop;
            end
            if (b_push && b_result[102:0] != b_body) begin
                $display("ERROR: engine result body disagrees with the decision");
                $stop;
            end
            if (res_used > 5'd16 || (res_push && !res_pop && res_used == 5'd16)) begin
                $display("ERROR: engine result queue overfilled");
                $stop;
            end
            if ((b_filled_1 && head_word !== fetched[retire_ptr[1:0]]) ||
                (b_filled_2 && second_word !== fetched[next_ptr[1:0]]) ||
                next_ptr != retire_ptr + 8'd1 || {1'b0, b_count} + {4'd0, b_outstanding} > FETCH_LIMIT) begin
                $display("ERROR: engine held words disagree with the fetched copy");
                $stop;
            end

            // store_empty is a cycle old; a receive may skip its walk only
            // while the store is still empty in the cycle of the decision
            if (b_state == B_RUN && b_go && !b_bad_0 && b_code == OP_RECEIVE && matching &&
                store_empty && live_count != 13'd0) begin
                $display("ERROR: engine receive posted without a walk while the store holds %0d entries",
                         live_count);
                $stop;
            end
        end
`endif

    // ---------------------------------------------------------------- unused bits
    wire unused = &{1'b0, drain_entry[20]};

endmodule

`default_nettype wire
