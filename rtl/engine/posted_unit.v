// ============================================================================
// posted_unit.v : posted receive store, header search, waiting list
// ============================================================================
`default_nettype none

module posted_unit (
    input  wire         clk,
    input  wire         rst,

    // operation queue
    input  wire [7:0]   write_ptr,
    input  wire [7:0]   retire_ptr,
    output wire [7:0]   visit_ptr,
    output wire         fetch_req,
    output wire [6:0]   fetch_addr,
    input  wire         fetch_grant,
    input  wire         fetch_valid,
    input  wire [6:0]   fetch_slot,
    input  wire [87:0]  fetch_data,
    input  wire         fetch_double,

    input  wire [1:0]   mode,
    input  wire [79:0]  bank_free,
    input  wire [27:0]  stamp_room,

    // header hit result
    output wire         hit_valid,
    output wire [106:0] hit_data,
    input  wire         hit_ready,
    output reg          depth_valid,
    output reg  [7:0]   depth,

    // waiting list head
    output wire         wait_valid,
    output wire [7:0]   wait_index,
    output wire         wait_claimed,
    input  wire         wait_pop,

    // append from the bucket side
    input  wire         append_valid,
    input  wire [83:0]  append_entry,
    output wire         append_done,
    output wire [1:0]   append_status,
    output wire [82:0]  append_header,
    input  wire         release_posted,

    // drain
    input  wire         drain_valid,
    output reg          drain_done,
    output reg          drain_empty,
    output reg  [83:0]  drain_entry,
    output reg          drain_bad,

    input  wire         init,
    output wire [10:0]  posted_count,
    output reg          ecc_corrected,
    output reg          ecc_uncorrected,
    input  wire         inject_arm,
    input  wire         inject_double,
    input  wire [2:0]   inject_group
);

    // ---------------------------------------------------------------- helpers
    localparam [3:0] OP_HEADER  = 4'd0;
    localparam [3:0] OP_RECEIVE = 4'd1;
    localparam [3:0] OP_DRAIN   = 4'd2;
    localparam [3:0] OP_REARM   = 4'd3;

    localparam [2:0] ST_IDLE   = 3'd0;
    localparam [2:0] ST_SEARCH = 3'd1;
    localparam [2:0] ST_REFILL = 3'd2;
    localparam [2:0] ST_SHIFT  = 3'd3;
    localparam [2:0] ST_COMMIT = 3'd4;
    localparam [2:0] ST_CLAIM  = 3'd5;

    localparam [1:0] P_RUN    = 2'd0;
    localparam [1:0] P_SEARCH = 2'd1;
    localparam [1:0] P_RETRY  = 2'd2;

    // entry: comm [83:68] src [67:52] tag [51:21] any_tag [20] handle [19:0]
    /* verilator lint_off UNUSEDSIGNAL */
    function satisfies;
        input [83:0] entry;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        begin
            satisfies = (entry[83:68] == comm) &&
                        (entry[67:52] == 16'hFFFF || entry[67:52] == src) &&
                        (entry[20] || entry[51:21] == tag);
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function [2:0] bucket_of;
        input [15:0] src;
        begin
            bucket_of = src[2:0] ^ src[5:3] ^ src[8:6] ^ src[11:9] ^ src[14:12] ^ {2'b0, src[15]};
        end
    endfunction

    function [3:0] count_ones;
        input [7:0] bits;
        integer n;
        begin
            count_ones = 4'd0;
            for (n = 0; n < 8; n = n + 1)
                count_ones = count_ones + {3'd0, bits[n]};
        end
    endfunction

    integer b, i, j, l, m, n;
    genvar g;

    wire matching = (mode == 2'd0);

    // The fetch request leaves from flip-flops only, so the queue pointer and
    // mode are sampled here first. A stale pointer only delays a fetch.
    reg          matching_q;
    reg  [7:0]   write_ptr_q;

    always @(posedge clk) begin
        matching_q  <= matching && !rst;
        write_ptr_q <= rst ? 8'd0 : write_ptr;
    end

    // ---------------------------------------------------------------- store state
    reg  [2:0]   state;
    reg  [3:0]   window_count;
    reg  [9:0]   array_head;
    reg  [10:0]  array_count;

    wire [7:0]   head_row  = array_head[9:2];
    wire [1:0]   head_lane = array_head[1:0];
    wire [10:0]  stored    = {7'd0, window_count} + array_count;
    assign posted_count = stored;

    // ---------------------------------------------------------------- window slots
    // The window is an unordered set of eight slots. Row s of the age matrix
    // marks the slots older than slot s; every load is the youngest entry.
    reg  [671:0] slot_entry;
    reg  [7:0]   slot_valid;
    reg  [7:0]   slot_bad;
    reg  [63:0]  slot_older;

    wire [7:0]   slot_free = ~slot_valid & (slot_valid + 8'd1);

    // ---------------------------------------------------------------- waiting list
    reg  [3:0]   wait_head;
    reg  [4:0]   wait_count;
    reg  [15:0]  wait_claim;
    reg  [3:0]   scan_ptr;
    reg  [4:0]   scan_left;

    wire [3:0]   wait_tail = wait_head + wait_count[3:0];
    wire [3:0]   wait_read = (state == ST_CLAIM) ? scan_ptr : wait_head;
    wire [11:0]  wait_meta;
    wire         head_resv = wait_meta[0];
    wire [2:0]   head_bank = wait_meta[3:1];

    assign wait_valid   = (wait_count != 5'd0);
    assign wait_index   = wait_meta[11:4];
    assign wait_claimed = wait_claim[wait_head];

    // ---------------------------------------------------------------- reservations
    reg  [7:0]   resv_posted;
    reg  [39:0]  resv_bank;
    reg  [4:0]   resv_headers;
    reg          release_1_valid, release_2_valid;
    reg  [2:0]   release_1_bank, release_2_bank;

    // ---------------------------------------------------------------- visit side state
    reg  [7:0]   visit;
    reg  [1:0]   p_state;
    reg          stop;
    reg          unreserved;
    reg  [7:0]   unreserved_at;
    wire [87:0]  fetched_head;
    wire         fetched_head_bad;
    reg  [87:0]  fetched_0;
    reg          fetched_0_bad;
    reg          fetched_0_ok;
    reg  [1:0]   fetched_count;
    reg  [1:0]   fetch_outstanding;

    assign visit_ptr = visit;

    reg  [7:0] fill_ptr;
    wire [7:0] fetch_index = fill_ptr + {6'd0, fetch_outstanding};
    assign fetch_req  = matching_q && (fetched_count + fetch_outstanding < 2'd2) &&
                        (fetch_index != write_ptr_q);
    assign fetch_addr = fetch_index[6:0];

    wire [7:0] retire_lead = retire_ptr - visit;
    wire       jump        = (retire_lead != 8'd0) && !retire_lead[7];
    wire       caught_up   = (retire_ptr == visit);

    wire [3:0]  op_code   = fetched_0[87:84];
    wire        op_ready  = fetched_0_ok && !fetched_0_bad && matching &&
                            !stop && (p_state == P_RUN) && !jump;

    // ---------------------------------------------------------------- search key
    reg  [87:0]  key;
    wire [15:0]  key_comm = key[83:68];
    wire [15:0]  key_src  = key[67:52];
    wire [30:0]  key_tag  = key[51:21];
    wire [15:0]  start_comm = fetched_0[83:68];
    wire [15:0]  start_src  = fetched_0[67:52];
    wire [30:0]  start_tag  = fetched_0[51:21];
    wire [2:0]   key_bank = bucket_of(key_src);

    reg  [9:0]   free_sel;
    reg  [4:0]   resv_sel;
    always @(*) begin
        free_sel = 10'd0;
        resv_sel = 5'd0;
        for (b = 0; b < 8; b = b + 1)
            if (key_bank == b[2:0]) begin
                free_sel = bank_free[b*10 +: 10];
                resv_sel = resv_bank[b*5 +: 5];
            end
    end

    // The reservation check is registered, so a search may miss only from its
    // second cycle on, when the check has seen its own key.
    reg          reserve_ok;
    reg          key_settled;
    always @(posedge clk)
        reserve_ok <= ({1'b0, free_sel} > {6'd0, resv_sel}) &&
                      ((|stamp_room[27:5]) || (stamp_room[4:0] > resv_headers));
    wire         posted_room = ({1'b0, stored} + {4'd0, resv_posted}) < 12'd1024;

    // ---------------------------------------------------------------- window compare
    wire [7:0] window_match;
    wire [7:0] window_first;
    wire [7:0] window_oldest;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_window
            assign window_match[g]  = slot_valid[g] && !slot_bad[g] &&
                                      satisfies(slot_entry[g*84 +: 84], start_comm, start_src, start_tag);
            assign window_first[g]  = window_match[g] && !(|(window_match & slot_older[g*8 +: 8]));
            assign window_oldest[g] = slot_valid[g] && !(|(slot_valid & slot_older[g*8 +: 8]));
        end
    endgenerate

    // one-hot selections, one read mux for the hit handle and the drain
    reg  [7:0]   window_sel;
    reg  [7:0]   window_ahead;
    reg  [83:0]  picked_entry;
    wire [7:0]   slot_pick = (state == ST_SEARCH) ? window_sel : window_oldest;
    wire [19:0]  window_handle = picked_entry[19:0];
    always @(*) begin
        window_ahead = 8'd0;
        picked_entry = 84'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (window_sel[i])
                window_ahead = window_ahead | (slot_valid & slot_older[i*8 +: 8]);
            if (slot_pick[i])
                picked_entry = picked_entry | slot_entry[i*84 +: 84];
        end
    end

    // ---------------------------------------------------------------- lane RAMs
    reg          read_enable;
    reg  [7:0]   read_row;
    reg  [3:0]   write_enable;
    reg  [7:0]   write_row;
    reg  [431:0] write_data;
    wire [431:0] read_data;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_lane
            ram_sdp #(.WIDTH(108), .DEPTH(256), .ABITS(8), .NO_COLLISION(1)) u_lane (
                .clk   (clk),
                .we    (write_enable[g]),
                .waddr (write_row),
                .wdata (write_data[g*108 +: 108]),
                .re    (read_enable),
                .raddr (read_row),
                .rdata (read_data[g*108 +: 108])
            );
        end
    endgenerate

    // ---------------------------------------------------------------- read pipeline
    reg          issue_valid;
    reg  [7:0]   issue_k;
    reg          a_valid;
    reg  [7:0]   a_k;
    reg  [431:0] a_raw;
    reg          b_valid;
    reg  [7:0]   b_k;
    reg  [335:0] b_entry;
    reg  [3:0]   b_single, b_double;
    reg          c_valid;
    reg  [7:0]   c_k;
    reg          c_hit;
    reg  [1:0]   c_lane;
    reg  [19:0]  c_handle;
    reg          c_single, c_double;

    // The top 16 data bits of a lane word are always written as zero, so the
    // decoder is fed constant zeros there and a flip in them is never seen.
    wire [335:0] decoded;
    wire [3:0]   dec_single, dec_double;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_dec
            wire [99:0] fixed;
            ecc_secded_dec #(.DW(100), .CW(8)) u_dec (
                .data      ({16'd0, a_raw[g*108+8 +: 84]}),
                .check     (a_raw[g*108 +: 8]),
                .corrected (fixed),
                .single    (dec_single[g]),
                .double    (dec_double[g])
            );
            assign decoded[g*84 +: 84] = fixed[83:0];
            wire unused_lane = &{1'b0, fixed[99:84], a_raw[g*108+92 +: 16]};
        end
    endgenerate

    // lane l of row k holds array offset 4k + l - head_lane
    // The row bounds are registered, and compared one stage early, because
    // the array never changes while a search is in flight.
    wire [10:0] last_pos  = {9'd0, head_lane} + array_count - 11'd1;
    reg  [8:0]  last_row;
    reg  [1:0]  last_lane;
    reg         array_some;
    reg         row_first, row_last, row_some;
    always @(posedge clk) begin
        last_row   <= last_pos[10:2];
        last_lane  <= last_pos[1:0];
        array_some <= (array_count != 11'd0);
        row_first  <= (a_k == 8'd0);
        row_last   <= ({1'b0, a_k} == last_row);
        row_some   <= array_some && ({1'b0, a_k} <= last_row);
    end
    wire [3:0]  from_head = 4'b1111 << head_lane;
    wire [3:0]  to_last   = 4'b1111 >> (2'd3 - last_lane);

    wire [3:0] lane_live;
    wire [3:0] lane_match;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_cmp
            assign lane_live[g]  = row_some && (!row_first || from_head[g]) &&
                                   (!row_last || to_last[g]);
            assign lane_match[g] = lane_live[g] && !b_double[g] &&
                                   satisfies(b_entry[g*84 +: 84], key_comm, key_src, key_tag);
        end
    endgenerate

    reg [1:0]  lane_first;
    reg [19:0] lane_handle;
    reg [83:0] refill_entry;
    reg        refill_bad;
    reg        refill_single;
    always @(*) begin
        lane_first = 2'd0;
        for (l = 3; l >= 0; l = l - 1)
            if (lane_match[l])
                lane_first = l[1:0];
        case (lane_first)
            2'd0:    lane_handle = b_entry[19:0];
            2'd1:    lane_handle = b_entry[84 +: 20];
            2'd2:    lane_handle = b_entry[168 +: 20];
            default: lane_handle = b_entry[252 +: 20];
        endcase
        case (head_lane)
            2'd0:    refill_entry = b_entry[83:0];
            2'd1:    refill_entry = b_entry[84 +: 84];
            2'd2:    refill_entry = b_entry[168 +: 84];
            default: refill_entry = b_entry[252 +: 84];
        endcase
        refill_bad    = b_double[head_lane];
        refill_single = b_single[head_lane];
    end

    // ---------------------------------------------------------------- search control
    reg          search_abandon;
    reg  [8:0]   search_row;
    reg  [8:0]   search_rows;
    reg          window_hit;

    wire         window_ready = (state == ST_SEARCH);
    wire         pipe_busy    = issue_valid || a_valid || b_valid;
    wire         abandon_now  = search_abandon || (c_valid && c_double) || !matching || jump;
    wire         found_window = window_ready && window_hit;
    wire         found_array  = window_ready && !window_hit && c_valid && c_hit;
    wire         found_none   = window_ready && !window_hit && !(c_valid && c_hit) &&
                                (search_row == search_rows) && !pipe_busy && key_settled;
    wire         resolve      = found_window || found_array || found_none;
    wire         resolve_hit  = resolve && !abandon_now && (found_window || found_array);
    wire         resolve_miss = resolve && !abandon_now && found_none;

    wire [9:0]   hit_offset = {c_k, c_lane} - {8'd0, head_lane};

    // a hit leaves through a register; the next search waits until it is taken
    reg          hit_hold;
    reg  [106:0] hit_hold_data;
    wire [106:0] hit_word = {4'd0, key[83:21], key[19:0],
                             found_window ? window_handle : c_handle};
    assign hit_valid = hit_hold;
    assign hit_data  = hit_hold_data;
    wire [10:0]  miss_depth  = stored;
    wire [10:0]  array_depth = {7'd0, window_count} + {1'b0, hit_offset} + 11'd1;

    // ---------------------------------------------------------------- shift control
    reg  [9:0]   shift_end;
    reg  [8:0]   shift_rows;
    reg  [8:0]   shift_row;
    reg  [107:0] carry;
    reg          refill_issued;

    wire         refill_finish = (state == ST_REFILL) && b_valid && (b_k == 8'd0);
    wire         shift_finish  = (state == ST_SHIFT) && a_valid && ({1'b0, a_k} == shift_rows - 9'd1);

    // ---------------------------------------------------------------- append control
    reg          inject_armed;
    reg          inject_two;
    reg  [2:0]   inject_field;
    reg  [107:0] inject_flip;
    reg          claim_found;
    reg  [3:0]   claim_pos;
    reg  [82:0]  claim_header;

    wire [82:0]  scan_header;
    wire         scan_hit = (scan_left != 5'd0) && !wait_claim[scan_ptr] &&
                            satisfies(append_entry, scan_header[82:67], scan_header[66:51],
                                      scan_header[50:20]);

    wire         store_full = (stored >= 11'd1024);
    assign append_done   = (state == ST_COMMIT);
    assign append_status = claim_found ? 2'd1 : store_full ? 2'd2 : 2'd0;
    assign append_header = claim_header;

    wire [9:0]   tail      = array_head + array_count[9:0];
    wire         to_window = (array_count == 11'd0) && (window_count != 4'd8);
    wire [7:0]   append_check;
    ecc_secded_enc #(.DW(100), .CW(8)) u_enc (
        .data  ({16'd0, append_entry}),
        .check (append_check)
    );
    // flip by group: check, handle, any_tag, tag, src, comm
    always @(*) begin
        case (inject_field)
            3'd0:    inject_flip = {106'd0, inject_two, 1'b1};
            3'd1:    inject_flip = {98'd0, inject_two, 1'b1, 8'd0};
            3'd2:    inject_flip = {78'd0, inject_two, 1'b1, 28'd0};
            3'd3:    inject_flip = {77'd0, inject_two, 1'b1, 29'd0};
            3'd4:    inject_flip = {46'd0, inject_two, 1'b1, 60'd0};
            3'd5:    inject_flip = {30'd0, inject_two, 1'b1, 76'd0};
            default: inject_flip = 108'd0;
        endcase
    end

    wire [107:0] append_word = {16'd0, append_entry, append_check} ^
                               (inject_armed ? inject_flip : 108'd0);

    // ---------------------------------------------------------------- window loads
    wire         commit_store = (state == ST_COMMIT) && !claim_found && !store_full;
    wire         load_now     = refill_finish || (commit_store && to_window);
    wire [7:0]   slot_load    = load_now ? slot_free : 8'd0;
    wire [83:0]  load_entry   = (state == ST_REFILL) ? refill_entry : append_entry;
    wire         load_bad     = (state == ST_REFILL) && refill_bad;

    // ---------------------------------------------------------------- drain port
    wire         idle_drain  = (state == ST_IDLE) && !init && drain_valid && !drain_done;
    wire         search_req  = op_ready && (op_code == OP_HEADER) && (wait_count != 5'd16) && !hit_hold;
    wire         idle_search = (state == ST_IDLE) && !init && !drain_valid && !append_valid && search_req;

    wire [7:0]   slot_remove = (resolve_hit && found_window) ? window_sel :
                               idle_drain ? window_oldest : 8'd0;

    // ---------------------------------------------------------------- visit decisions
    wire         pass_receive = op_ready && (op_code == OP_RECEIVE) && (posted_room || caught_up);
    wire         hold_receive = pass_receive && !posted_room;
    wire         pass_barrier = op_ready && (op_code == OP_DRAIN || op_code == OP_REARM) && caught_up;
    wire         pass_other   = op_ready && (op_code != OP_HEADER) && (op_code != OP_RECEIVE) &&
                                (op_code != OP_DRAIN) && (op_code != OP_REARM);
    wire         miss_push    = resolve_miss && (reserve_ok || caught_up);
    wire         miss_hold    = miss_push && !reserve_ok;
    wire         pass         = pass_receive || pass_barrier || pass_other || resolve_hit || miss_push;

    // ---------------------------------------------------------------- waiting list RAMs
    ram_lut #(.WIDTH(83), .DEPTH(16), .ABITS(4)) u_wait_header (
        .clk   (clk),
        .we    (miss_push),
        .waddr (wait_tail),
        .wdata ({key[83:21], key[19:0]}),
        .raddr (wait_read),
        .rdata (scan_header)
    );

    ram_lut #(.WIDTH(12), .DEPTH(16), .ABITS(4)) u_wait_meta (
        .clk   (clk),
        .we    (miss_push),
        .waddr (wait_tail),
        .wdata ({visit, key_bank, reserve_ok}),
        .raddr (wait_head),
        .rdata (wait_meta)
    );

    // ---------------------------------------------------------------- read and write ports
    always @(*) begin
        l            = 0;
        read_enable  = 1'b0;
        read_row     = head_row;
        write_enable = 4'd0;
        write_row    = tail[9:2];
        write_data   = {4{append_word}};
        case (state)
            ST_IDLE: begin
                read_enable = idle_search && (array_count != 11'd0);
                read_row    = head_row;
            end
            ST_SEARCH: begin
                read_enable = (search_row != search_rows);
                read_row    = head_row + search_row[7:0];
            end
            ST_REFILL: begin
                read_enable = !refill_issued;
                read_row    = head_row;
            end
            ST_SHIFT: begin
                read_enable = (shift_row != shift_rows);
                read_row    = head_row + shift_row[7:0];
                write_row   = head_row + a_k;
                write_data  = {a_raw[323:0], carry};
                for (l = 0; l < 4; l = l + 1)
                    if (a_valid && (a_k != 8'd0 || l[1:0] > head_lane) &&
                        (a_k != shift_end[9:2] || l[1:0] <= shift_end[1:0]))
                        write_enable[l] = 1'b1;
            end
            ST_COMMIT: begin
                if (commit_store && !to_window)
                    write_enable[tail[1:0]] = 1'b1;
            end
            default: ;
        endcase
    end

    // a window hit keeps the head row read that the search already issued, and
    // the refill takes the head entry from it
    wire keep_head  = resolve_hit && found_window && (array_count != 11'd0);
    wire leave_pipe = (resolve && !keep_head) || refill_finish || shift_finish ||
                      ((state == ST_IDLE) && !idle_search);

    // ---------------------------------------------------------------- pipeline registers
    always @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            a_valid     <= 1'b0;
            b_valid     <= 1'b0;
            c_valid     <= 1'b0;
        end else begin
            issue_valid <= read_enable && !leave_pipe;
            a_valid     <= issue_valid && !leave_pipe;
            b_valid     <= a_valid && !leave_pipe && (state != ST_SHIFT);
            c_valid     <= b_valid && !leave_pipe && (state == ST_SEARCH);
        end
        issue_k  <= (state == ST_SHIFT)  ? shift_row[7:0]  :
                    (state == ST_SEARCH) ? search_row[7:0] : 8'd0;
        a_k      <= issue_k;
        a_raw    <= read_data;
        b_k      <= a_k;
        b_entry  <= decoded;
        b_single <= dec_single;
        b_double <= dec_double;
        c_k      <= b_k;
        c_hit    <= |lane_match;
        c_lane   <= lane_first;
        c_handle <= lane_handle;
        c_single <= |(b_single & lane_live);
        c_double <= |(b_double & lane_live);
    end

    // ---------------------------------------------------------------- window registers
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_slot
            always @(posedge clk)
                if (slot_load[g])
                    slot_entry[g*84 +: 84] <= load_entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst || (init && state == ST_IDLE)) begin
            slot_valid <= 8'd0;
        end else begin
            slot_valid <= (slot_valid & ~slot_remove) | slot_load;
        end
        for (j = 0; j < 8; j = j + 1) begin
            if (slot_load[j])
                slot_bad[j] <= load_bad;
            for (m = 0; m < 8; m = m + 1)
                slot_older[j*8 + m] <= slot_load[j] ? slot_valid[m] :
                                       (slot_older[j*8 + m] && !slot_load[m]);
        end
    end

    // ---------------------------------------------------------------- store sequencing
    always @(posedge clk) begin
        if (rst) begin
            state           <= ST_IDLE;
            window_count    <= 4'd0;
            array_head      <= 10'd0;
            array_count     <= 11'd0;
            search_abandon  <= 1'b0;
            search_row      <= 9'd0;
            search_rows     <= 9'd0;
            window_hit      <= 1'b0;
            refill_issued   <= 1'b0;
            shift_row       <= 9'd0;
            claim_found     <= 1'b0;
            inject_armed    <= 1'b0;
            inject_two      <= 1'b0;
            inject_field    <= 3'd0;
            hit_hold        <= 1'b0;
            depth_valid     <= 1'b0;
            drain_done      <= 1'b0;
            ecc_corrected   <= 1'b0;
            ecc_uncorrected <= 1'b0;
        end else begin
            depth_valid     <= 1'b0;
            drain_done      <= 1'b0;
            ecc_corrected   <= 1'b0;
            ecc_uncorrected <= 1'b0;

            if (hit_hold && hit_ready)
                hit_hold <= 1'b0;

            if (inject_arm) begin
                inject_armed <= 1'b1;
                inject_two   <= inject_double;
                inject_field <= inject_group;
            end

            case (state)
                ST_IDLE: begin
                    if (init) begin
                        window_count <= 4'd0;
                        array_head   <= 10'd0;
                        array_count  <= 11'd0;
                    end else if (idle_drain) begin
                        drain_done  <= 1'b1;
                        drain_empty <= (window_count == 4'd0);
                        drain_entry <= picked_entry;
                        drain_bad   <= |(window_oldest & slot_bad);
                        if (window_count != 4'd0) begin
                            window_count <= window_count - 4'd1;
                            if (array_count != 11'd0) begin
                                state         <= ST_REFILL;
                                refill_issued <= 1'b0;
                            end
                        end
                    end else if (drain_valid) begin
                        state <= ST_IDLE;
                    end else if (append_valid) begin
                        state       <= ST_CLAIM;
                        claim_found <= 1'b0;
                        scan_ptr    <= wait_head;
                        scan_left   <= wait_count;
                    end else if (search_req) begin
                        state          <= ST_SEARCH;
                        key            <= fetched_0;
                        key_settled    <= 1'b0;
                        search_abandon <= 1'b0;
                        search_row     <= (array_count == 11'd0) ? 9'd0 : 9'd1;
                        search_rows    <= (array_count == 11'd0) ? 9'd0 : last_pos[10:2] + 9'd1;
                        window_hit     <= |window_match;
                        window_sel     <= window_first;
                    end
                end

                ST_CLAIM: begin
                    if (scan_left == 5'd0) begin
                        state <= ST_COMMIT;
                    end else if (scan_hit) begin
                        state        <= ST_COMMIT;
                        claim_found  <= 1'b1;
                        claim_pos    <= scan_ptr;
                        claim_header <= scan_header;
                    end else begin
                        scan_ptr  <= scan_ptr + 4'd1;
                        scan_left <= scan_left - 5'd1;
                    end
                end

                ST_SEARCH: begin
                    key_settled <= 1'b1;
                    if (read_enable)
                        search_row <= search_row + 9'd1;
                    if (c_valid && c_double)
                        search_abandon <= 1'b1;
                    if (!matching || jump)
                        search_abandon <= 1'b1;
                    if (c_valid && c_single)
                        ecc_corrected <= 1'b1;
                    if (c_valid && c_double)
                        ecc_uncorrected <= 1'b1;

                    if (resolve) begin
                        state <= ST_IDLE;
                        if (!abandon_now) begin
                            depth_valid <= 1'b1;
                            if (found_window)
                                depth <= {4'd0, count_ones(window_ahead)} + 8'd1;
                            else if (found_array)
                                depth <= (array_depth > 11'd255) ? 8'd255 : array_depth[7:0];
                            else
                                depth <= (miss_depth > 11'd255) ? 8'd255 : miss_depth[7:0];
                        end
                        if (resolve_hit) begin
                            hit_hold      <= 1'b1;
                            hit_hold_data <= hit_word;
                        end
                        if (resolve_hit && found_window) begin
                            window_count <= window_count - 4'd1;
                            if (array_count != 11'd0) begin
                                state         <= ST_REFILL;
                                refill_issued <= 1'b1;
                            end
                        end
                        if (resolve_hit && found_array) begin
                            if (hit_offset == 10'd0) begin
                                array_head  <= array_head + 10'd1;
                                array_count <= array_count - 11'd1;
                            end else begin
                                array_count  <= array_count - 11'd1;
                                state        <= ST_SHIFT;
                                shift_end    <= {c_k, c_lane};
                                shift_rows   <= {1'b0, c_k} + 9'd1;
                                shift_row    <= 9'd0;
                            end
                        end
                    end
                end

                ST_REFILL: begin
                    refill_issued <= 1'b1;
                    if (refill_finish) begin
                        window_count    <= window_count + 4'd1;
                        array_head      <= array_head + 10'd1;
                        array_count     <= array_count - 11'd1;
                        ecc_corrected   <= refill_single;
                        ecc_uncorrected <= refill_bad;
                        state           <= ST_IDLE;
                    end
                end

                ST_SHIFT: begin
                    if (read_enable)
                        shift_row <= shift_row + 9'd1;
                    if (a_valid)
                        carry <= a_raw[431:324];
                    if (shift_finish) begin
                        array_head <= array_head + 10'd1;
                        state      <= ST_IDLE;
                    end
                end

                ST_COMMIT: begin
                    state <= ST_IDLE;
                    if (commit_store) begin
                        if (to_window) begin
                            window_count <= window_count + 4'd1;
                        end else begin
                            array_count <= array_count + 11'd1;
                            if (inject_armed && !inject_arm)
                                inject_armed <= 1'b0;
                        end
                    end
                end

                default: state <= ST_IDLE;
            endcase
        end
    end

    // ---------------------------------------------------------------- waiting list update
    wire wait_take = wait_pop && wait_valid;

    always @(posedge clk) begin
        if (rst || init) begin
            wait_head       <= 4'd0;
            wait_count      <= 5'd0;
            wait_claim      <= 16'd0;
            resv_bank       <= 40'd0;
            resv_headers    <= 5'd0;
            release_1_valid <= 1'b0;
            release_2_valid <= 1'b0;
        end else begin
            // bank reservations are returned two cycles after the pop, so that the
            // bucket unit's free count already reflects the insert that used them
            release_1_valid <= wait_take && head_resv;
            release_1_bank  <= head_bank;
            release_2_valid <= release_1_valid;
            release_2_bank  <= release_1_bank;

            for (n = 0; n < 8; n = n + 1)
                case ({miss_push && reserve_ok && key_bank == n[2:0],
                       release_2_valid && release_2_bank == n[2:0]})
                    2'b10:   resv_bank[n*5 +: 5] <= resv_bank[n*5 +: 5] + 5'd1;
                    2'b01:   resv_bank[n*5 +: 5] <= resv_bank[n*5 +: 5] - 5'd1;
                    default: ;
                endcase
            resv_headers <= resv_headers + ((miss_push && reserve_ok) ? 5'd1 : 5'd0)
                                         - (release_2_valid ? 5'd1 : 5'd0);

            if (state == ST_COMMIT && claim_found)
                wait_claim[claim_pos] <= 1'b1;
            if (miss_push)
                wait_claim[wait_tail] <= 1'b0;

            if (wait_take)
                wait_head <= wait_head + 4'd1;
            wait_count <= wait_count + {4'd0, miss_push} - {4'd0, wait_take};
        end
    end

    // ---------------------------------------------------------------- posted reservations
    // A release arrives the cycle after its receive retires; only the receive
    // passed without a reservation is skipped.
    wire [7:0] released_op      = retire_ptr - 8'd1;
    wire       release_reserved = release_posted && !(unreserved && unreserved_at == released_op);
    wire       append_reserved  = append_done && !(unreserved && unreserved_at == retire_ptr);

    // ---------------------------------------------------------------- visit sequencing
    // Fetched operations sit in a small RAM at their queue index modulo four.
    // An arrival is taken only for the slot after the last one held, and never
    // in the cycle of a jump, so the take does not wait for this cycle's pass.
    wire       fetch_take = fetch_valid && (fetch_slot == fill_ptr[6:0]) &&
                            (fetched_count != 2'd2) && !jump;

    ram_lut #(.WIDTH(89), .DEPTH(4), .ABITS(2)) u_fetched (
        .clk   (clk),
        .we    (fetch_take),
        .waddr (fetch_slot[1:0]),
        .wdata ({fetch_double, fetch_data}),
        .raddr (visit[1:0]),
        .rdata ({fetched_head_bad, fetched_head})
    );

    // The head operation is copied into flip-flops for the window compare. The
    // copy is used from the cycle after the visit pointer has settled.
    always @(posedge clk) begin
        fetched_0     <= fetched_head;
        fetched_0_bad <= fetched_head_bad;
        fetched_0_ok  <= !rst && (fetched_count != 2'd0) && !pass && !jump;
    end

    always @(posedge clk) begin
        if (rst) begin
            visit             <= 8'd0;
            fill_ptr          <= 8'd0;
            p_state           <= P_RUN;
            stop              <= 1'b0;
            unreserved        <= 1'b0;
            fetched_count     <= 2'd0;
            fetch_outstanding <= 2'd0;
            resv_posted       <= 8'd0;
        end else begin
            if (jump) begin
                fetched_count <= 2'd0;
                visit         <= retire_ptr;
                fill_ptr      <= retire_ptr;
            end else begin
                fetched_count <= fetched_count - {1'b0, pass} + {1'b0, fetch_take};
                if (pass)
                    visit <= visit + 8'd1;
                if (fetch_take)
                    fill_ptr <= fill_ptr + 8'd1;
            end
            fetch_outstanding <= fetch_outstanding + {1'b0, fetch_req && fetch_grant}
                                                   - {1'b0, fetch_valid};

            case (p_state)
                P_RUN:    if (idle_search) p_state <= P_SEARCH;
                P_SEARCH: if (resolve) p_state <= (resolve_miss && !miss_push) ? P_RETRY : P_RUN;
                P_RETRY:  if (caught_up || !matching || jump) p_state <= P_RUN;
                default:  p_state <= P_RUN;
            endcase

            if (stop && caught_up)
                stop <= 1'b0;
            if (unreserved && caught_up)
                unreserved <= 1'b0;
            if (hold_receive || miss_hold || pass_barrier)
                stop <= 1'b1;
            if (hold_receive) begin
                unreserved    <= 1'b1;
                unreserved_at <= visit;
            end
            if (jump) begin
                stop       <= 1'b0;
                unreserved <= 1'b0;
            end

            if (init)
                resv_posted <= 8'd0;
            else
                resv_posted <= resv_posted
                             + ((pass_receive && posted_room) ? 8'd1 : 8'd0)
                             - ((release_reserved || append_reserved) ? 8'd1 : 8'd0);
        end
    end

    // ---------------------------------------------------------------- unused bits
    wire unused = &{1'b0, key[87:84], key[20]};

endmodule

`default_nettype wire
