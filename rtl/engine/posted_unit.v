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
    input  wire         bucket_settled,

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
    localparam [2:0] ST_COMMIT = 3'd4;
    localparam [2:0] ST_CLAIM  = 3'd5;

    localparam [1:0] P_RUN    = 2'd0;
    localparam [1:0] P_SEARCH = 2'd1;
    localparam [1:0] P_RETRY  = 2'd2;

    // read kinds
    localparam [1:0] RD_FIRST  = 2'd0;
    localparam [1:0] RD_WRAP   = 2'd1;
    localparam [1:0] RD_REFILL = 2'd2;
    localparam [1:0] RD_SHIFT  = 2'd3;

    // entry: comm [83:68] src [67:52] tag [51:21] any_tag [20] handle [19:0]
    function [2:0] bucket_of;
        input [15:0] src;
        begin
            bucket_of = src[2:0] ^ src[5:3] ^ src[8:6] ^ src[11:9] ^ src[14:12] ^ {2'b0, src[15]};
        end
    endfunction

    // codeword position of data bit k, as ecc_secded numbers it
    function integer check_pos;
        input integer k;
        integer p, c;
        begin
            p = 2;
            c = -1;
            while (c < k) begin
                p = p + 1;
                if ((p & (p - 1)) != 0)
                    c = c + 1;
            end
            check_pos = p;
        end
    endfunction

    // data bits of a lane word that Hamming bit i covers, eight bits each in
    // ascending order, all ones past the last
    function [511:0] covered_list;
        input integer i;
        integer p, j, n;
        begin
            covered_list = {512{1'b1}};
            j = 0;
            n = 0;
            for (p = 3; j < 84; p = p + 1)
                if ((p & (p - 1)) != 0) begin
                    if (((p >> i) & 1) != 0) begin
                        covered_list[n*8 +: 8] = j[7:0];
                        n = n + 1;
                    end
                    j = j + 1;
                end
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

    /* verilator lint_off UNUSEDSIGNAL */
    function [1:0] first_lane;
        input [3:0] lanes;
        begin
            first_lane = lanes[0] ? 2'd0 : lanes[1] ? 2'd1 : lanes[2] ? 2'd2 : 2'd3;
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    integer b, d, f, h, i, j, k, l, m, n, q, r, u, w;
    genvar g, e, v;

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
    wire         in_idle   = (state == ST_IDLE);
    wire         in_search = (state == ST_SEARCH);
    wire         in_refill = (state == ST_REFILL);
    reg  [3:0]   window_count;
    reg  [9:0]   array_head;
    reg  [10:0]  array_count;

    wire [7:0]   head_row  = array_head[9:2];
    wire [1:0]   head_lane = array_head[1:0];

    // ---------------------------------------------------------------- removal queue
    // Array hits are removed later by a row shift. Until its shift starts, a
    // taken receive stays in the array and every search skips it.
    reg  [3:0]   removal_valid;
    reg  [39:0]  removal_slot;
    wire [2:0]   removal_count = {2'd0, removal_valid[0]} + {2'd0, removal_valid[1]} +
                                 {2'd0, removal_valid[2]} + {2'd0, removal_valid[3]};
    wire         removal_room_1 = (removal_valid != 4'b1111);
    wire         removal_room_2 = (removal_count <= 3'd2);
    wire [3:0]   removal_free   = {~removal_valid[3] & (&removal_valid[2:0]),
                                   ~removal_valid[2] & (&removal_valid[1:0]),
                                   ~removal_valid[1] & removal_valid[0], ~removal_valid[0]};
    wire [3:0]   removal_next   = {removal_valid[3] & ~(|removal_valid[2:0]),
                                   removal_valid[2] & ~(|removal_valid[1:0]),
                                   removal_valid[1] & ~removal_valid[0], removal_valid[0]};

    // The store level is counted. A commit adds one, and a hit or a drained
    // entry takes one. A refill or a shift only moves an entry.
    reg  [10:0]  stored;
    assign posted_count = stored;

    // ---------------------------------------------------------------- window slots
    // The window is an unordered set of eight slots. Row s of the age matrix
    // marks the slots older than slot s; every load is the youngest entry.
    // Only the compared fields sit in flip-flops. Whole entries are kept in
    // distributed RAM by slot, where the hit and the drain read them.
    reg  [511:0] slot_entry;
    reg  [7:0]   slot_valid;
    reg  [7:0]   slot_bad;
    reg  [63:0]  slot_older;

    wire [7:0]   slot_free = ~slot_valid & (slot_valid + 8'd1);

    // ---------------------------------------------------------------- waiting list
    // Entry i lies in lane 0 of the posted array at row 256 + i, behind the
    // 256 rows of receives, and its figures for the bucket side at row i of
    // the meta block. The list holds only headers that P has visited and B
    // has not retired, so it never holds more than the 128 operations of the
    // queue.
    reg  [6:0]   wait_head;
    reg  [7:0]   wait_count;
    reg          wait_some, wait_one;
    reg  [11:0]  head_meta;
    reg          head_claimed;

    wire [6:0]   wait_tail = wait_head + wait_count[6:0];
    wire         head_resv = head_meta[0];
    wire [2:0]   head_bank = head_meta[3:1];

    assign wait_valid   = wait_some;
    assign wait_index   = head_meta[11:4];
    assign wait_claimed = head_claimed;

    // ---------------------------------------------------------------- reservations
    reg  [7:0]   resv_posted;
    reg  [63:0]  resv_bank;
    reg  [7:0]   resv_headers;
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
    wire [87:0]  fetched_second;
    wire         fetched_second_bad;
    reg  [87:0]  fetched_0;
    reg          fetched_0_bad;
    reg          fetched_0_ok;
    reg  [87:0]  fetched_1;
    reg          fetched_1_bad;
    reg          fetched_1_ok;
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
    // The visit pointer trails the retire pointer only in the first cycle
    // after a return to matching mode, so matching_q stands in for !jump.
    wire        op_ready  = fetched_0_ok && !fetched_0_bad && matching && matching_q &&
                            !stop && (p_state == P_RUN);

    // ---------------------------------------------------------------- sweep keys
    // A sweep serves at most two headers: the one that started it and one
    // that joined while its first pass was still being read.
    reg  [87:0]  key_1;
    reg  [87:0]  key_2;
    reg          key_2_on;
    reg          finish_second;
    reg          window_hit;
    reg          hit_hold;
    reg  [106:0] hit_hold_data;

    // Each key's bank is a register of its own, loaded with the key.
    reg  [2:0]   key_1_bank, key_2_bank;
    wire [2:0]   finish_bank = finish_second ? key_2_bank : key_1_bank;
    wire [87:0]  finish_key  = finish_second ? key_2 : key_1;

    // every bank compared, then one result picked for each key
    reg  [7:0]   bank_room;
    reg          room_1, room_2;
    always @(*) begin
        room_1 = 1'b0;
        room_2 = 1'b0;
        for (b = 0; b < 8; b = b + 1) begin
            bank_room[b] = ({1'b0, bank_free[b*10 +: 10]} > {3'd0, resv_bank[b*8 +: 8]});
            if (key_1_bank == b[2:0])
                room_1 = bank_room[b];
            if (key_2_bank == b[2:0])
                room_2 = bank_room[b];
        end
    end
    wire         room_sel = finish_second ? room_2 : room_1;

    // The reservation check is registered, so a miss is taken only from the
    // second cycle after its key became the one being finished.
    reg          reserve_ok;
    reg          reserve_settled;
    always @(posedge clk)
        reserve_ok <= room_sel &&
                      ((|stamp_room[27:8]) || (stamp_room[7:0] > resv_headers));
    wire         posted_room = ({1'b0, stored} + {4'd0, resv_posted}) < 12'd1024;

    // ---------------------------------------------------------------- window compare
    // The compare serves the head operation when a search starts and the
    // second operation while a sweep runs, when it may join.
    reg  [83:21] window_key;
    wire [7:0]  window_match;
    wire [7:0]  window_first;
    reg  [7:0]  window_seen;
    wire [7:0]  window_oldest;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_window
            wire key_match;
            posted_key_match u_match (
                .entry  (slot_entry[g*64 +: 64]),
                .key    (window_key),
                .enable (slot_valid[g] && !slot_bad[g]),
                .match  (key_match)
            );
            assign window_match[g]  = key_match;
            assign window_first[g]  = window_seen[g] && !(|(window_seen & slot_older[g*8 +: 8]));
            assign window_oldest[g] = slot_valid[g] && !(|(slot_valid & slot_older[g*8 +: 8]));
        end
    endgenerate

    // One slot selection serves the hit and the drain, which never meet: a
    // hit is taken only in a search and a drain only in idle. The window
    // match is registered when a search starts and the oldest match is
    // chosen from that copy, because the window does not change until the
    // search ends.
    wire [7:0]   window_sel  = window_first;
    wire [7:0]   window_pick = in_search ? window_first : window_oldest;
    reg  [7:0]   window_ahead;
    reg  [2:0]   pick_index;
    wire [83:0]  picked_entry;
    always @(*) begin
        window_ahead = 8'd0;
        pick_index   = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (window_sel[i])
                window_ahead = window_ahead | (slot_valid & slot_older[i*8 +: 8]);
            if (window_pick[i])
                pick_index = pick_index | i[2:0];
        end
    end
    wire [19:0]  window_handle = picked_entry[19:0];

    // ---------------------------------------------------------------- lane RAMs
    reg          read_enable;
    wire         ram_read;
    wire         array_some_now = (array_count != 11'd0);
    reg  [7:0]   read_row;
    reg  [7:0]   read_rel;
    reg  [1:0]   read_kind;
    reg  [3:0]   write_enable;
    reg  [7:0]   write_row;
    reg  [431:0] write_data;
    wire [431:0] read_data;

    // Lane 0 also holds the waiting list in its upper half. A list word is
    // a lane word of the header with its live code in byte 11, which a
    // claim clears alone.
    reg          write_list;
    reg  [6:0]   write_entry;
    reg          write_live_only;
    wire         read_list;
    wire [6:0]   read_entry;
    wire [8:0]   list_write_row = write_list ? {2'b10, write_entry} : {1'b0, write_row};
    wire [8:0]   list_read_row  = read_list ? {2'b10, read_entry} : {1'b0, read_row};

    ram_sdp_bytes #(.BYTES(12), .DEPTH(512), .ABITS(9)) u_lane_0 (
        .clk   (clk),
        .we    (write_enable[0]),
        .wbyte (write_live_only ? 12'h800 : 12'hFFF),
        .waddr (list_write_row),
        .wdata (write_data[107:0]),
        .re    (ram_read),
        .raddr (list_read_row),
        .rdata (read_data[107:0])
    );

    generate
        for (g = 1; g < 4; g = g + 1) begin : g_lane
            ram_sdp #(.WIDTH(108), .DEPTH(256), .ABITS(8), .NO_COLLISION(1)) u_lane (
                .clk   (clk),
                .we    (write_enable[g]),
                .waddr (write_row),
                .wdata (write_data[g*108 +: 108]),
                .re    (ram_read),
                .raddr (read_row),
                .rdata (read_data[g*108 +: 108])
            );
        end
    endgenerate

    // ---------------------------------------------------------------- read pipeline
    reg          issue_valid;
    wire         issue_live, a_live;
    reg  [7:0]   issue_row, issue_rel;
    reg  [1:0]   issue_kind;
    reg          a_valid;
    reg  [7:0]   a_row, a_rel;
    reg  [1:0]   a_kind;
    reg  [431:0] a_raw;
    reg          b_valid;
    reg  [7:0]   b_row, b_rel;
    reg  [1:0]   b_kind;
    wire [335:0] b_entry;
    reg  [3:0]   b_single;
    wire [3:0]   b_double;
    reg          c_valid, c_first, c_wrap;
    reg  [7:0]   c_row, c_rel;
    reg          c_any_1;
    reg  [1:0]   c_lane_1;
    reg  [3:0]   c_match_2;
    reg          c_key_2;
    reg  [79:0]  c_handles;
    reg          c_single, c_double;

    // scrub reads pass the same stages beside the valid flags above
    reg          scrub_go;
    reg  [7:0]   scrub_row;
    wire         scrub_read;
    reg          issue_scrub, a_scrub, b_scrub;
    wire         scrub_write;
    wire [3:0]   scrub_lanes;
    wire [431:0] scrub_data;
    reg          scrub_put;
    reg  [3:0]   scrub_put_lanes;
    reg  [7:0]   scrub_put_row;
    reg  [431:0] scrub_put_data;

    // ---------------------------------------------------------------- pending shift
    // A removal behind the window moves every entry from the head up to the
    // taken one a place toward the tail. The view is shifted as soon as the
    // shift starts. Rows from shift_front to shift_end still hold the old
    // layout and are converted on every read, and a read of the front row
    // also writes the converted row back. A search always starts at or before
    // the front row, so the carry from the row before it is at hand.
    reg          shift_active;
    reg  [7:0]   shift_front;
    reg  [8:0]   shift_left;
    reg  [7:0]   shift_start_row;
    reg  [1:0]   shift_start_lane;
    reg  [7:0]   shift_end_row;
    reg  [1:0]   shift_end_lane;
    reg  [107:0] carry;

    // Whether a read is the front row, and which of its lanes move, is
    // decided one stage early, so the conversion adds one level to the decode.
    reg          a_front;
    reg  [3:0]   a_lanes;
    wire         front_here  = a_live && a_front && shift_active;
    wire [7:0]   front_after = front_here ? shift_front + 8'd1 : shift_front;
    wire         still_active = shift_active && !(front_here && shift_left == 9'd1);
    wire         issue_front = issue_valid && still_active && (issue_row == front_after);
    reg  [3:0]   issue_lanes;
    always @(*)
        for (l = 0; l < 4; l = l + 1)
            issue_lanes[l] = issue_front &&
                             (issue_row != shift_start_row || l[1:0] > shift_start_lane) &&
                             (issue_row != shift_end_row   || l[1:0] <= shift_end_lane);

    always @(posedge clk) begin
        a_front <= issue_front;
        a_lanes <= issue_lanes;
    end

    wire [3:0]   front_lanes = a_lanes & {4{front_here}};
    // Only moved lanes are written back, so their write data skips the view.
    // The top 16 bits of every lane word are zero and are written as such.
    wire [107:0] lane_bits = {16'd0, {92{1'b1}}};
    wire [431:0] a_moved   = {a_raw[323:0], carry} & {4{lane_bits}};
    reg  [431:0] a_view;
    always @(*) begin
        a_view = a_raw;
        if (a_lanes[0]) a_view[107:0]   = carry;
        if (a_lanes[1]) a_view[215:108] = a_raw[107:0];
        if (a_lanes[2]) a_view[323:216] = a_raw[215:108];
        if (a_lanes[3]) a_view[431:324] = a_raw[323:216];
    end

    // The top 16 data bits of a lane word are always written as zero, so the
    // check trees see constant zeros there and a flip in them is never seen.
    // The trees run on the raw lanes, and the view picks their results, so
    // the conversion adds no level to them. The carry keeps the figures of
    // the lane 3 word that it copies. The one-hot decode of the syndrome is
    // registered with the word, and the correction is made in the compare
    // stage, one level ahead of the compare.
    wire [27:0]  raw_syndrome;
    wire [3:0]   raw_parity;
    reg  [6:0]   carry_syndrome;
    reg          carry_parity;
    wire [3:0]   dec_single;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_check
            // Each syndrome bit is a tree of kept four-input nodes over the
            // covered data bits and its check bit, three levels for the 64
            // inputs at most. Left to the mapper, it became a chain of six.
            (* keep *) wire [6:0] syndrome;
            for (v = 0; v < 7; v = v + 1) begin : g_syndrome
                localparam [511:0] COVERED = covered_list(v);
                wire [63:0] terms;
                for (e = 0; e < 64; e = e + 1) begin : g_term
                    if (COVERED[e*8 +: 8] != 8'hFF) begin : g_data
                        assign terms[e] = a_raw[g*108 + 8 + COVERED[e*8 +: 8]];
                    end else if (COVERED[((e == 0) ? 0 : e*8 - 8) +: 8] != 8'hFF) begin : g_check_bit
                        assign terms[e] = a_raw[g*108 + v];
                    end else begin : g_zero
                        assign terms[e] = 1'b0;
                    end
                end
                (* keep *) wire [15:0] four;
                (* keep *) wire [3:0]  sixteen;
                for (e = 0; e < 16; e = e + 1) begin : g_four
                    assign four[e] = ^terms[e*4 +: 4];
                end
                for (e = 0; e < 4; e = e + 1) begin : g_sixteen
                    assign sixteen[e] = ^four[e*4 +: 4];
                end
                assign syndrome[v] = ^sixteen;
            end
            // parity as a tree of kept four-input nodes, to keep it at four levels
            (* keep *) wire [22:0] parity_four;
            (* keep *) wire [5:0]  parity_sixteen;
            for (e = 0; e < 23; e = e + 1) begin : g_four
                assign parity_four[e] = ^a_raw[g*108 + e*4 +: 4];
            end
            for (e = 0; e < 6; e = e + 1) begin : g_sixteen
                assign parity_sixteen[e] = ^parity_four[e*4 +: ((e == 5) ? 3 : 4)];
            end
            (* keep *) wire       parity   = ^parity_sixteen;
            assign raw_syndrome[g*7 +: 7] = syndrome;
            assign raw_parity[g]          = parity;
            wire unused_lane = &{1'b0, a_raw[g*108+92 +: 16]};
        end

        for (g = 0; g < 4; g = g + 1) begin : g_dec
            wire [83:0] word = a_view[g*108+8 +: 84];
            wire [6:0]  other_syndrome = (g == 0) ? carry_syndrome : raw_syndrome[(g-1)*7 +: 7];
            wire        other_parity   = (g == 0) ? carry_parity : raw_parity[g-1];
            (* keep *) wire [6:0]  syndrome = a_lanes[g] ? other_syndrome : raw_syndrome[g*7 +: 7];
            (* keep *) wire        parity   = a_lanes[g] ? other_parity : raw_parity[g];
            wire [15:0] low;
            wire [7:0]  high;
            for (e = 0; e < 16; e = e + 1) begin : g_low
                assign low[e] = (syndrome[3:0] == e[3:0]);
            end
            for (e = 0; e < 8; e = e + 1) begin : g_high
                assign high[e] = (syndrome[6:4] == e[2:0]);
            end

            reg  [83:0] b_word;
            reg  [15:0] b_low;
            reg  [7:0]  b_high;
            always @(posedge clk) begin
                b_word <= word;
                b_low  <= low;
                b_high <= high;
            end
            // The decode is not gated by the parity, which is applied here
            // with the correction, a level later and in the same LUT.
            wire [7:0]  fix_high = b_high & {8{b_single[g]}};
            for (e = 0; e < 84; e = e + 1) begin : g_fix
                assign b_entry[g*84 + e] = b_word[e] ^ (fix_high[check_pos(e) / 16] & b_low[check_pos(e) % 16]);
            end
            assign dec_single[g] = parity;
            assign b_double[g]   = !b_single[g] && !(b_high[0] && b_low[0]);

            // check bit i sits at codeword position 2^i, the overall parity at 0
            reg  [7:0]  b_check;
            always @(posedge clk)
                b_check <= a_view[g*108 +: 8];
            wire [7:0]  check_fix = {fix_high[0] & b_low[0], fix_high[4] & b_low[0], fix_high[2] & b_low[0],
                                     fix_high[1] & b_low[0], fix_high[0] & b_low[8], fix_high[0] & b_low[4],
                                     fix_high[0] & b_low[2], fix_high[0] & b_low[1]};
            assign scrub_data[g*108 +: 108] = {16'd0, b_entry[g*84 +: 84], b_check ^ check_fix};
            wire unused_view = &{1'b0, a_view[g*108+92 +: 16]};
        end
    endgenerate

    // lane l of row k holds array offset 4k + l - head_lane
    // The row bounds and the removal queue are compared one stage early,
    // because the array never changes while a search is in flight and the
    // queue only gains the first header's slot, which a_taken covers.
    wire [10:0] last_pos  = {9'd0, head_lane} + array_count - 11'd1;
    reg  [8:0]  last_row;
    reg  [1:0]  last_lane;
    reg         array_some;
    wire [3:0]  from_head = 4'b1111 << head_lane;
    wire [3:0]  to_last   = 4'b1111 >> (2'd3 - last_lane);

    wire        a_first = (a_rel == 8'd0);
    wire        a_last  = ({1'b0, a_rel} == last_row);
    wire        a_some  = array_some && ({1'b0, a_rel} <= last_row);
    reg  [3:0]  a_dead;
    always @(*) begin
        a_dead = 4'd0;
        for (d = 0; d < 4; d = d + 1)
            if (removal_valid[d] && removal_slot[d*10+2 +: 8] == a_row)
                a_dead[removal_slot[d*10 +: 2]] = 1'b1;
    end

    reg  [3:0]  a_in_array;
    always @(*)
        for (w = 0; w < 4; w = w + 1)
            a_in_array[w] = a_some && (!a_first || from_head[w]) && (!a_last || to_last[w]);

    reg  [3:0]  lane_live;
    reg  [3:0]  lane_ok_1, lane_ok_2;
    always @(posedge clk) begin
        last_row   <= last_pos[10:2];
        last_lane  <= last_pos[1:0];
        array_some <= (array_count != 11'd0);
        lane_live  <= a_in_array;
        lane_ok_1  <= a_in_array & ~a_dead;
    end

    // ---------------------------------------------------------------- row compare
    // done_1 and hit_1 record the first key's row results. A window hit is
    // held apart in window_hit, whose register loads only when a search
    // starts, so the window compare reaches it without a select.
    reg          hit_1, done_1;
    wire         done_any = done_1 || window_hit;
    wire         hit_any  = hit_1 || window_hit;
    reg  [9:0]   slot_1;

    wire [3:0] lane_match_1;
    wire [3:0] lane_match_2;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_cmp
            posted_key_match u_match_1 (
                .entry  (b_entry[g*84+20 +: 64]),
                .key    (key_1[83:21]),
                .enable (lane_ok_1[g] && !b_double[g]),
                .match  (lane_match_1[g])
            );
            posted_key_match u_match_2 (
                .entry  (b_entry[g*84+20 +: 64]),
                .key    (key_2[83:21]),
                .enable (lane_ok_2[g] && !b_double[g]),
                .match  (lane_match_2[g])
            );
        end
    endgenerate

    reg  [83:0] refill_entry;
    reg         refill_bad;
    reg         refill_single;
    always @(*) begin
        case (head_lane)
            2'd0:    refill_entry = b_entry[83:0];
            2'd1:    refill_entry = b_entry[84 +: 84];
            2'd2:    refill_entry = b_entry[168 +: 84];
            default: refill_entry = b_entry[252 +: 84];
        endcase
        refill_bad    = b_double[head_lane];
        refill_single = b_single[head_lane];
    end

    // ---------------------------------------------------------------- sweep control
    reg  [8:0]   first_row;
    reg  [8:0]   search_rows;
    reg          first_left;
    reg  [7:0]   first_phys;
    reg  [7:0]   wrap_row;
    reg  [7:0]   wrap_phys;
    reg  [19:0]  handle_1;

    reg          join_known;
    reg          join_zero, wrap_at_join, wrap_seen;
    reg  [7:0]   join_last;
    reg  [7:0]   wrap_left;
    reg          candidate_2, first_done_2, wrap_pick_2;
    reg  [9:0]   candidate_slot, wrap_slot;
    reg  [19:0]  candidate_handle, wrap_handle;

    wire         first_wanted = !done_any || (key_2_on && !candidate_2);
    wire         first_more   = (state == ST_SEARCH) && first_left && first_wanted;
    wire         wrap_more    = (state == ST_SEARCH) && !first_more && key_2_on && join_known &&
                                !wrap_pick_2 && !wrap_at_join;

    wire         first_in_pipe = (issue_valid && issue_kind == RD_FIRST) ||
                                 (a_valid && a_kind == RD_FIRST) ||
                                 (b_valid && b_kind == RD_FIRST) ||
                                 c_first;
    wire         first_over    = !first_more && !first_in_pipe;
    // rows are compared in order, so the wrap pass is over once its last row
    // has left the compare
    wire         wrap_over     = wrap_seen;

    // row decisions, earlier key first
    wire         take_1    = c_first && !done_any && c_any_1;
    wire [3:0]   match_2   = c_match_2 & ~(take_1 ? (4'b0001 << c_lane_1) : 4'b0000);
    wire         need_2f   = c_first && c_key_2 && !candidate_2;
    wire         need_2w   = c_wrap && !wrap_pick_2;
    wire         take_2    = (need_2f || need_2w) && (|match_2);
    wire [1:0]   lane_2    = first_lane(match_2);
    wire [9:0]   c_slot_1  = {c_row, c_lane_1};
    wire [9:0]   c_slot_2  = {c_row, lane_2};
    reg  [19:0]  c_handle_1, c_handle_2;
    always @(*) begin
        c_handle_1 = c_handles[c_lane_1*20 +: 20];
        c_handle_2 = c_handles[lane_2*20 +: 20];
    end

    // The second key skips the first key's slot. The check is made at the
    // read stage and includes a take in the compare stage at that moment,
    // whose slot the stage registers show only a cycle later.
    reg  [3:0]   a_taken;
    always @(*) begin
        a_taken = 4'd0;
        if (done_1 && hit_1 && !window_hit && slot_1[9:2] == a_row)
            a_taken[slot_1[1:0]] = 1'b1;
        if (take_1 && c_row == a_row)
            a_taken[c_lane_1] = 1'b1;
    end
    always @(posedge clk)
        lane_ok_2 <= a_in_array & ~a_dead & ~a_taken;

    // A hit of the first header finishes in the cycle its row is compared. A
    // miss, whose timing matters less, is finished from registered state.
    wire         final_1 = done_any || take_1;
    wire         found_1 = done_any ? hit_any : take_1;
    wire         final_2 = join_known &&
                           (wrap_pick_2 || ((candidate_2 || first_done_2) &&
                                            (join_zero || wrap_over)));

    // A jump only follows a change of mode, which closes the sweep first, so
    // its registered copy is enough here.
    reg          jump_q;
    always @(posedge clk)
        jump_q <= jump;
    wire         abandon_now  = (c_valid && c_double) || !matching || jump_q;

    // the key being finished, in operation order
    wire         finish_ready = (state == ST_SEARCH) && (finish_second ? final_2 : final_1) &&
                                !abandon_now;
    wire         finish_found = finish_second ? (wrap_pick_2 || candidate_2) : found_1;
    wire         finish_array = finish_second || !window_hit;
    wire [9:0]   finish_slot  = finish_second ? (wrap_pick_2 ? wrap_slot : candidate_slot) :
                                done_1 ? slot_1 : c_slot_1;
    wire [19:0]  finish_handle = finish_second ? (wrap_pick_2 ? wrap_handle : candidate_handle) :
                                 window_hit ? window_handle : done_1 ? handle_1 : c_handle_1;

    wire         resolve_hit  = finish_ready && finish_found && !hit_hold;
    reg          miss_ready;
    wire         resolve_miss = (state == ST_SEARCH) && miss_ready && reserve_settled && !abandon_now;
    // A miss whose reservation fails is pushed once P has caught up. The
    // registered check can lag a retire by a cycle, which only sends the
    // header through the retry path of rule E1.
    reg          caught_up_q;
    always @(posedge clk)
        caught_up_q <= caught_up;
    wire         miss_push    = resolve_miss && (reserve_ok || (caught_up_q && bucket_settled));
    wire         miss_hold    = miss_push && !reserve_ok;
    wire         miss_retry   = resolve_miss && !miss_push;
    wire         finish_next  = (resolve_hit || miss_push) && !finish_second && key_2_on && !miss_hold;
    wire         sweep_end    = (state == ST_SEARCH) &&
                                (abandon_now || miss_retry ||
                                 ((resolve_hit || miss_push) && !finish_next));

    reg          abandoned_q;

    always @(posedge clk)
        miss_ready <= (state == ST_SEARCH) && (finish_second ? final_2 : final_1) &&
                      !finish_found && !finish_next && !sweep_end;

    // a hit leaves through a register; the next search waits until it is taken
    wire [106:0] hit_word = {4'd0, finish_key[83:21], finish_key[19:0], finish_handle};
    assign hit_valid = hit_hold;
    assign hit_data  = hit_hold_data;

    // ---------------------------------------------------------------- search depth
    // The depth is reported a cycle after the finish, from a copy of what
    // decides it. An array hit leaves the window and the head unchanged.
    reg          depth_go;
    reg          depth_found, depth_array;
    reg  [7:0]   depth_ahead;
    reg  [9:0]   depth_slot;
    reg  [10:0]  depth_stored;
    wire [9:0]   hit_offset  = depth_slot - array_head;
    wire [10:0]  array_depth = {7'd0, window_count} + {1'b0, hit_offset} + 11'd1;

    always @(posedge clk) begin
        depth_go     <= !rst && (resolve_hit || miss_push);
        depth_found  <= finish_found;
        depth_array  <= finish_array;
        depth_ahead  <= window_ahead;
        depth_slot   <= finish_slot;
        depth_stored <= stored;
        depth_valid  <= !rst && depth_go;
        if (!depth_found)
            depth <= (depth_stored > 11'd255) ? 8'd255 : depth_stored[7:0];
        else if (!depth_array)
            depth <= {4'd0, count_ones(depth_ahead)} + 8'd1;
        else
            depth <= (array_depth > 11'd255) ? 8'd255 : array_depth[7:0];
    end

    // ---------------------------------------------------------------- joining header
    // The window compare of the second operation is registered, so a header
    // joins at the earliest one cycle after it reached the second slot.
    reg          second_checked, second_clear;
    always @(posedge clk) begin
        second_checked <= (state == ST_SEARCH) && fetched_1_ok;
        second_clear   <= !(|window_match);
    end

    // A join in the cycle that ends the sweep is undone there by the sweep end.
    wire         join_now = (state == ST_SEARCH) && !key_2_on && first_more &&
                            second_checked && second_clear && fetched_1_ok && !fetched_1_bad &&
                            (fetched_1[87:84] == OP_HEADER) && matching && matching_q && !stop &&
                            removal_room_2;

    // ---------------------------------------------------------------- append control
    reg          inject_armed;
    reg          inject_two;
    reg  [2:0]   inject_field;
    reg  [107:0] inject_flip;
    reg          claim_found;
    reg          refill_issued;

    // ---------------------------------------------------------------- claim scan
    // The scan reads one list entry a cycle, oldest first, through the read
    // and check stages of lane 0, and compares the corrected header with the
    // receive. The first entry that matches and is live gives the claim. Its
    // fields are kept in scan_word, which the engine takes after the commit.
    reg          scan_open, scan_more;
    reg  [7:0]   scan_issued, scan_compared;
    reg  [1:0]   scan_owed;
    reg          scan_ending;
    reg          list_issue, list_a, list_b;
    reg  [6:0]   list_issue_at, list_a_at, list_b_at;
    reg  [3:0]   b_live;
    reg          scan_hit, scan_fault;
    reg  [6:0]   scan_at;
    reg  [82:0]  scan_word;

    wire         in_claim   = (state == ST_CLAIM);

    // With no receive in the RAM rows a header search reads nothing, so the
    // scan goes on reading beside it in any state. Only a commit adds a row
    // entry, and the scan has closed by then. Otherwise the scan reads only
    // in ST_CLAIM. The list only grows during a scan, so whether entries are
    // left to read is registered from the count of the cycle before.
    reg          array_clear;
    always @(posedge clk)
        array_clear <= !rst && (array_count == 11'd0) && !shift_active && (state != ST_COMMIT);
    wire         scan_live  = scan_open && (in_claim || array_clear);
    assign       read_list  = scan_live && scan_more && !scan_hit;
    assign       read_entry = wait_head + scan_issued[6:0];

    // The live code is four copies of the flag, outside the check bits: one
    // flipped copy is corrected, two are uncorrectable.
    wire [2:0]   live_ones   = {2'd0, b_live[0]} + {2'd0, b_live[1]} + {2'd0, b_live[2]} + {2'd0, b_live[3]};
    wire         live_entry  = live_ones[2] || (live_ones == 3'd3);
    wire         live_single = (live_ones == 3'd1) || (live_ones == 3'd3);
    wire         live_double = (live_ones == 3'd2);
    wire         scan_counts = list_b && scan_live && !scan_hit;

    wire         entry_match;
    posted_key_match u_scan_match (
        .entry  (append_entry[83:20]),
        .key    (b_entry[83:21]),
        .enable (live_entry && !b_double[0]),
        .match  (entry_match)
    );
    wire         scan_match = scan_counts && entry_match;
    wire         scan_over  = !read_list && !list_issue && !list_a && !list_b;

    // The scan ends at an entry whose header word or live code cannot be
    // corrected, because a younger header must not take the receive past it.
    // The receive is then handed back with nothing claimed or posted, and
    // the engine fences on the error.
    wire         scan_bad   = scan_counts && (b_double[0] || live_double);

    reg          store_full;
    reg          claim_bad;
    assign append_done   = (state == ST_COMMIT);
    assign append_status = claim_found ? 2'd1 : (store_full || claim_bad) ? 2'd2 : 2'd0;
    assign append_header = scan_word;

    // The commit figures are registered while the claim scan runs, during
    // which the store does not change.
    reg  [9:0]   tail;
    reg          to_window;
    always @(posedge clk) begin
        tail       <= array_head + array_count[9:0];
        to_window  <= (array_count == 11'd0) && (window_count != 4'd8);
        store_full <= (stored >= 11'd1024);
    end
    // One encoder serves the append and the list push, which P never makes
    // in the same state. The word and its check bits are registered from the
    // key being finished during a search and from the receive otherwise.
    // Each is settled a cycle before its write: a key is loaded at least a
    // cycle before its finish, and the receive before the scan. A pushed
    // header has any_tag zero and the live code set, and carries no injected
    // flip.
    wire [83:0]  encode_next = in_search ? {finish_key[83:21], 1'b0, finish_key[19:0]} : append_entry;
    wire [7:0]   encode_next_check;
    reg  [83:0]  encode_entry;
    reg  [7:0]   encode_check;
    ecc_secded_enc #(.DW(100), .CW(8)) u_enc (
        .data  ({16'd0, encode_next}),
        .check (encode_next_check)
    );
    always @(posedge clk) begin
        encode_entry <= encode_next;
        encode_check <= encode_next_check;
    end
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

    wire [107:0] append_word = {5'd0, {4{in_search}}, 7'd0, encode_entry, encode_check} ^
                               ((inject_armed && !in_search) ? inject_flip : 108'd0);

    // A word moved by a shift takes the flip one bit higher, so that a flip
    // added to a word that already holds one does not cancel it.
    wire [3:0]   moved_lane = front_lanes & ~(front_lanes - 4'd1);
    reg  [431:0] moved_flip;
    always @(*)
        for (f = 0; f < 4; f = f + 1)
            moved_flip[f*108 +: 108] = (inject_armed && moved_lane[f]) ? {inject_flip[106:0], 1'b0} : 108'd0;

    // ---------------------------------------------------------------- refill
    // A refill that finds a taken receive at the head drops it and reads again.
    // The head compare is registered, because the head and the queue are
    // unchanged for at least two cycles before a refill read returns.
    wire         refill_finish = (state == ST_REFILL) && b_valid && (b_kind == RD_REFILL);
    reg  [3:0]   head_taken;
    always @(posedge clk)
        for (h = 0; h < 4; h = h + 1)
            head_taken[h] <= removal_valid[h] && (removal_slot[h*10 +: 10] == array_head);
    wire         refill_drop = refill_finish && (|head_taken);
    wire         refill_load = refill_finish && !(|head_taken);

    // ---------------------------------------------------------------- window loads
    wire         commit_store = (state == ST_COMMIT) && !claim_found && !store_full && !claim_bad;
    wire         load_now     = refill_load || (commit_store && to_window);
    wire [7:0]   slot_load    = load_now ? slot_free : 8'd0;
    wire [83:0]  load_entry   = (state == ST_REFILL) ? refill_entry : append_entry;
    wire         load_bad     = (state == ST_REFILL) && refill_bad;

    // A load takes the lowest free slot, which is never the one read.
    reg  [2:0]   load_index;
    always @(*) begin
        load_index = 3'd0;
        for (i = 0; i < 8; i = i + 1)
            if (slot_free[i])
                load_index = load_index | i[2:0];
    end

    ram_lut #(.WIDTH(84), .DEPTH(8), .ABITS(3)) u_window (
        .clk   (clk),
        .we    (load_now),
        .waddr (load_index),
        .wdata (load_entry),
        .raddr (pick_index),
        .rdata (picked_entry)
    );

    // ---------------------------------------------------------------- idle decisions
    // Every step that writes the array or starts a search waits until no
    // shift read is in flight, at most two cycles.
    wire         pipe_quiet  = !issue_live && !a_live;
    // A shift read is decided a cycle ahead, from registers only, and the
    // other steps give way to it.
    reg          shift_go;
    reg  [7:0]   shift_issue;
    reg  [8:0]   issue_left;
    reg          issue_more;
    wire         shift_read  = (state == ST_IDLE) && shift_go && shift_active && issue_more;

    wire         idle_drain  = (state == ST_IDLE) && !init && drain_valid && !drain_done && pipe_quiet &&
                               !shift_read;
    wire         search_req  = op_ready && (op_code == OP_HEADER) && !hit_hold && removal_room_1;
    // A header search goes ahead of an append and stops a claim scan, which
    // resumes after it (Waiting list and claims).
    wire         idle_search = (state == ST_IDLE) && !init && !drain_valid &&
                               search_req && pipe_quiet && !shift_read && !abandoned_q && !scrub_put;
    // The window key is the head operation, or the one behind it while a
    // sweep runs, taken from the fetch registers a cycle ahead of its copy.
    // In the cycle after a sweep it still holds the second operation, which
    // a search cannot use then, because the head has just been passed or the
    // sweep was abandoned (abandoned_q).
    always @(posedge clk) begin
        window_key  <= (in_search || idle_search) ? fetched_second[83:21] : fetched_head[83:21];
        abandoned_q <= in_search && abandon_now;
    end

    // A search goes first unless a claim is already found. With the rows
    // empty the scan goes on beside it. Otherwise the search stops the scan:
    // the entries in the read stages are dropped, the one in the check stage
    // too, and the scan resumes at the first of them. A resumed scan cannot
    // be stopped before it has compared two more entries, and a scan with at
    // most one entry left to read is never left, so that a stream of missed
    // headers, each adding an entry, does not hold it for good.
    wire         scan_leave = in_claim && search_req && !scan_hit && !scan_ending &&
                              (array_clear || scan_owed == 2'd0);
    wire         scan_stop  = scan_leave && !array_clear;

    wire         idle_append = (state == ST_IDLE) && !init && !drain_valid && append_valid && !search_req &&
                               pipe_quiet &&
                               !shift_read;

    // Shift reads stop while a header is on its way from the queue, so that a
    // search rarely waits for them.
    wire         header_coming = fetch_valid && (fetch_data[87:84] == OP_HEADER) && removal_room_1;
    wire         shift_allowed = (state == ST_IDLE) && !init && !drain_valid && !append_valid &&
                                 !search_req && !header_coming;
    reg          queue_still;
    wire         shift_start   = shift_allowed && !shift_active && (|removal_valid) && pipe_quiet &&
                                 !shift_read && queue_still;

    always @(posedge clk)
        shift_go <= shift_allowed;

    // The figures of the next shift are registered. A shift starts only when
    // the removal queue and the array head did not move at the last edge, so
    // the copies equal their sources.
    reg  [9:0]   start_now;
    always @(*) begin
        start_now = 10'd0;
        for (q = 0; q < 4; q = q + 1)
            if (removal_next[q])
                start_now = removal_slot[q*10 +: 10];
    end
    wire [9:0]   start_offset = start_now - array_head;

    reg  [9:0]   start_slot;
    reg          start_at_head;
    reg  [3:0]   start_next, start_rebase;
    always @(posedge clk) begin
        start_slot    <= start_now;
        start_at_head <= (start_now == array_head);
        start_next    <= removal_next;
        for (u = 0; u < 4; u = u + 1)
            start_rebase[u] <= removal_valid[u] && !removal_next[u] &&
                               ((removal_slot[u*10 +: 10] - array_head) < start_offset);
        queue_still   <= !rst && !init && !shift_start && !refill_finish &&
                         !(resolve_hit && finish_array);
    end

    wire [7:0]   slot_remove = window_pick & {8{(resolve_hit && !finish_array) || idle_drain}};

    always @(posedge clk) begin
        if (rst || (init && in_idle))
            stored <= 11'd0;
        else
            stored <= stored + {10'd0, commit_store} -
                      {10'd0, resolve_hit || (idle_drain && window_count != 4'd0)};
    end

    // ---------------------------------------------------------------- visit decisions
    wire         pass_receive = op_ready && (op_code == OP_RECEIVE) && (posted_room || caught_up);
    wire         hold_receive = pass_receive && !posted_room;
    wire         pass_barrier = op_ready && (op_code == OP_DRAIN || op_code == OP_REARM) && caught_up;
    wire         pass_other   = op_ready && (op_code != OP_HEADER) && (op_code != OP_RECEIVE) &&
                                (op_code != OP_DRAIN) && (op_code != OP_REARM);
    wire         pass         = pass_receive || pass_barrier || pass_other || resolve_hit || miss_push;

    // ---------------------------------------------------------------- waiting list figures
    wire         commit_claim = (state == ST_COMMIT) && claim_found;

    // The head's figures and claimed flag are kept in registers, so the
    // bucket side sees no RAM read in its decisions. The entry behind the
    // head is read from block RAM in every cycle into a register, from which
    // a pop loads it. Pops are at least two cycles apart, so the read of two
    // cycles before a pop is of the entry behind the head. A push of that
    // entry in either cycle is missing from the register, so its figures are
    // held for the pop instead. A claim of that entry is not written into
    // the block but held until the pop, so a read never meets a claim write.
    // The figures are stored twice, each copy with a parity bit, and the
    // claimed flag as four copies in a byte of its own, which a claim writes
    // alone.
    wire [11:0]  push_meta = {visit, finish_bank, reserve_ok};
    wire         wait_take = wait_pop && wait_some;
    wire [6:0]   next_head = wait_head + {6'd0, wait_take};
    wire [7:0]   next_count = wait_count + {7'd0, miss_push} - {7'd0, wait_take};
    wire [6:0]   head_after = wait_head + 7'd1;

    wire [6:0]   meta_read_at  = next_head + 7'd1;
    wire         push_behind   = miss_push && (wait_tail == meta_read_at);
    wire         claim_behind  = commit_claim && (scan_at == meta_read_at);
    wire         meta_write    = miss_push || (commit_claim && !claim_behind);
    wire [6:0]   meta_write_at = commit_claim ? scan_at : wait_tail;
    wire [35:0]  meta_word;

    ram_sdp_bytes #(.BYTES(4), .DEPTH(128), .ABITS(7)) u_meta (
        .clk   (clk),
        .we    (meta_write),
        .wbyte (commit_claim ? 4'b1000 : 4'b1111),
        .waddr (meta_write_at),
        .wdata ({{9{commit_claim}}, 1'b0, ^push_meta, push_meta, ^push_meta, push_meta}),
        .re    (!push_behind),
        .raddr (meta_read_at),
        .rdata (meta_word)
    );

    reg  [35:0]  meta_read;
    reg          fresh_1, fresh_2;
    reg  [11:0]  fresh_1_meta, fresh_2_meta;
    reg          held_claim;
    always @(posedge clk) begin
        meta_read    <= meta_word;
        fresh_1      <= push_behind;
        fresh_1_meta <= push_meta;
        fresh_2      <= fresh_1;
        fresh_2_meta <= fresh_1_meta;
    end
    wire         unused_meta = &{1'b0, meta_read[26]};

    // one copy with bad parity is replaced by the other, and two copies that
    // disagree with good parity, or two bad copies, are uncorrectable
    wire         fresh       = fresh_1 || fresh_2;
    wire [11:0]  meta_first  = meta_read[11:0];
    wire [11:0]  meta_second = meta_read[24:13];
    wire         first_ok    = !(^meta_read[12:0]);
    wire         second_ok   = !(^meta_read[25:13]);
    wire [11:0]  read_meta   = fresh_1 ? fresh_1_meta : fresh_2 ? fresh_2_meta :
                               first_ok ? meta_first : meta_second;
    // The claimed flag is nine copies, taken by majority, so that a header
    // already matched is never stored after up to four flips. One flip is
    // corrected, and two to seven disagreeing copies still fence the engine.
    reg  [3:0]   claim_ones;
    always @(*) begin
        claim_ones = 4'd0;
        for (k = 27; k < 36; k = k + 1)
            claim_ones = claim_ones + {3'd0, meta_read[k]};
    end
    wire         read_claimed = !fresh && (claim_ones >= 4'd5);
    wire         meta_used   = wait_take && !wait_one && !fresh;
    wire         meta_single = meta_used && ((first_ok != second_ok) ||
                                             (claim_ones == 4'd1) || (claim_ones == 4'd8));
    wire         meta_double = meta_used && ((!first_ok && !second_ok) ||
                                             (first_ok && second_ok && meta_first != meta_second) ||
                                             (claim_ones >= 4'd2 && claim_ones <= 4'd7));

    // a push or a claim of this cycle at the new head
    wire         push_at_next  = miss_push && (wait_take ? wait_one : !wait_some);
    wire         claim_at_next = commit_claim && (scan_at == (wait_take ? head_after : wait_head));

    // ---------------------------------------------------------------- scrub
    // A scrub read is issued only when P was idle in the cycle before with
    // nothing fetched and no removal queued, so no search, shift or refill
    // reads in the same cycle and the array does not move under the read.
    // Scrub reads do not count in pipe_quiet: a step that starts behind one
    // does not wait, and the read is then dropped. The row result is taken
    // in the check stage. A single-bit error is written back a cycle later
    // from registers, so that the port decisions see only flip-flops. The
    // write-back is decided only if P stays idle into the write cycle: idle,
    // no operation fetched, no append or drain asked. The reads behind it
    // are dropped and made again, and the write cycle reads nothing and
    // starts no search. A fenced engine is only drained, so its store is not
    // swept.
    wire [7:0]   scrub_rel  = scrub_row - head_row;
    wire         scrub_last = ({1'b0, scrub_rel} >= last_row);
    wire         scrub_valid  = b_scrub && !init;
    wire         scrub_double = scrub_valid && (|(b_double & lane_live));
    assign       scrub_lanes  = b_single & lane_live;
    assign       scrub_write  = scrub_valid && (|scrub_lanes) && in_idle && !fetched_0_ok &&
                                !append_valid && !drain_valid;

    always @(posedge clk) begin
        scrub_put       <= !rst && scrub_write;
        scrub_put_lanes <= scrub_lanes;
        scrub_put_row   <= b_row;
        scrub_put_data  <= scrub_data;
    end

    assign       scrub_read   = scrub_go && in_idle && !scrub_put;

    always @(posedge clk) begin
        scrub_go <= !rst && !init && in_idle && (mode != 2'd2) && array_some_now &&
                    (fetched_count == 2'd0) && !shift_active && (removal_valid == 4'd0);
        if (rst || init) begin
            scrub_row   <= 8'd0;
            issue_scrub <= 1'b0;
            a_scrub     <= 1'b0;
            b_scrub     <= 1'b0;
        end else begin
            issue_scrub <= scrub_read && !scrub_write;
            a_scrub     <= issue_scrub && !scrub_write;
            b_scrub     <= a_scrub && !scrub_write;
            if (scrub_write)
                scrub_row <= b_row + 8'd1;
            else if (scrub_read)
                scrub_row <= scrub_last ? head_row : scrub_row + 8'd1;
        end
    end

    // ---------------------------------------------------------------- read and write ports
    // The block RAMs read the head row in every idle cycle without a shift
    // read, scrub read or scrub write-back, so their enable does not wait for
    // the search decision. Only the reads in read_enable enter the pipeline.
    // The address takes the scrub row on scrub_go alone: no other idle read
    // is made beside scrub_go, and a write-back cycle reads nothing.
    assign ram_read = (in_idle && !scrub_put && (shift_read || scrub_read || (!a_valid && array_some_now))) ||
                      (in_search && (first_more || wrap_more)) ||
                      (in_refill && !refill_issued) || read_list;

    always @(*) begin
        read_enable  = 1'b0;
        read_row     = in_search ? (first_more ? first_phys : wrap_phys) :
                       shift_read ? shift_issue : (scrub_go && in_idle) ? scrub_row : head_row;
        read_rel     = (in_search && first_more) ? first_row[7:0] : in_search ? wrap_row :
                       scrub_read ? scrub_rel : 8'd0;
        read_kind    = in_refill ? RD_REFILL :
                       (in_search && !first_more) ? RD_WRAP :
                       (in_idle && (shift_start || shift_read)) ? RD_SHIFT : RD_FIRST;
        write_enable    = front_lanes;
        write_row       = a_row;
        write_data      = a_moved ^ moved_flip;
        write_list      = 1'b0;
        write_entry     = wait_tail;
        write_live_only = 1'b0;
        case (state)
            ST_IDLE: begin
                read_enable = (idle_search && array_some_now) || (shift_start && !start_at_head) ||
                              shift_read;
                if (scrub_put) begin
                    write_enable = scrub_put_lanes;
                    write_row    = scrub_put_row;
                    write_data   = scrub_put_data;
                end
            end
            ST_SEARCH: begin
                read_enable = first_more || wrap_more;
                // a missed header is pushed into the list in its finish cycle
                if (!front_lanes[0])
                    write_data[107:0] = append_word;
                if (miss_push) begin
                    write_enable[0] = 1'b1;
                    write_list      = 1'b1;
                end
            end
            ST_REFILL:
                read_enable = !refill_issued;
            ST_COMMIT: begin
                write_row    = tail[9:2];
                write_data   = {4{append_word}};
                write_enable = 4'd0;
                if (commit_store && !to_window)
                    write_enable[tail[1:0]] = 1'b1;
                // a claim clears the live code of its entry
                if (commit_claim) begin
                    write_enable[0] = 1'b1;
                    write_list      = 1'b1;
                    write_entry     = scan_at;
                    write_live_only = 1'b1;
                end
            end
            default: ;
        endcase
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && ((scrub_go && in_idle && read_enable) || (scrub_put && (!in_idle || ram_read)))) begin
            $display("ERROR: posted_unit %m idle read beside a scrub read or write-back");
            $stop;
        end

    // A push shares the write port with the rewrite of a shifted row, which a
    // search makes only during its first pass, before any miss is decided.
    always @(posedge clk)
        if (!rst && miss_push && (|front_lanes)) begin
            $display("ERROR: posted_unit %m list push beside a shifted row write");
            $stop;
        end

    // A scan beside a search relies on the search reading no row.
    always @(posedge clk)
        if (!rst && read_list && read_enable) begin
            $display("ERROR: posted_unit %m list read beside a row read");
            $stop;
        end

    // A scan that resumes relies on a list that only grows at its tail, and B
    // waits for the append, so it pops nothing meanwhile.
    always @(posedge clk)
        if (!rst && scan_open && wait_take) begin
            $display("ERROR: posted_unit %m waiting list popped during a claim scan");
            $stop;
        end

    // The figures a pop loads were read two cycles before it, which holds
    // only while pops are at least two cycles apart, and a held claim waits
    // for the next pop.
    reg wait_take_q;
    always @(posedge clk) begin
        wait_take_q <= wait_take && !rst;
        if (!rst && ((wait_take && wait_take_q) || (claim_behind && held_claim && !wait_take))) begin
            $display("ERROR: posted_unit %m waiting list pops in two cycles in a row, or two claims held");
            $stop;
        end
    end

    // the registered encoder input equals its source in every cycle that writes it
    always @(posedge clk)
        if (!rst && ((miss_push && encode_entry != {finish_key[83:21], 1'b0, finish_key[19:0]}) ||
                     (state == ST_COMMIT && encode_entry != append_entry))) begin
            $display("ERROR: posted_unit %m encoder input not settled at its write");
            $stop;
        end
`endif

    // a window hit keeps the head row read that the search already issued, and
    // the refill takes the head entry from it
    wire keep_head  = resolve_hit && !finish_array && (array_count != 11'd0);
    // The reads of an ended sweep are dropped a cycle late, from a register,
    // and count as gone in that cycle. Only a search reads the compare stage,
    // and the state has left the search by then.
    reg  kill_q;
    wire leave_pipe = kill_q || refill_finish;
    assign issue_live = issue_valid && !kill_q;
    assign a_live     = a_valid && !kill_q;

    // ---------------------------------------------------------------- pipeline registers
    always @(posedge clk) begin
        if (rst) begin
            kill_q      <= 1'b0;
            issue_valid <= 1'b0;
            a_valid     <= 1'b0;
            b_valid     <= 1'b0;
            c_valid     <= 1'b0;
            c_first     <= 1'b0;
            c_wrap      <= 1'b0;
        end else begin
            kill_q      <= sweep_end && !keep_head;
            issue_valid <= read_enable && !refill_finish;
            a_valid     <= issue_valid && !leave_pipe;
            b_valid     <= a_valid && !leave_pipe && (a_kind != RD_SHIFT);
            c_valid     <= b_valid && !leave_pipe && (b_kind != RD_REFILL);
            c_first     <= b_valid && !leave_pipe && (b_kind == RD_FIRST);
            c_wrap      <= b_valid && !leave_pipe && (b_kind == RD_WRAP);
        end
        issue_row  <= read_row;
        issue_rel  <= read_rel;
        issue_kind <= read_kind;
        a_row      <= issue_row;
        a_rel      <= issue_rel;
        a_kind     <= keep_head ? RD_REFILL : issue_kind;
        a_raw      <= read_data;
        b_row      <= a_row;
        b_rel      <= a_rel;
        b_kind     <= a_kind;
        b_single   <= dec_single;
        c_row      <= b_row;
        c_rel      <= b_rel;
        c_any_1    <= |lane_match_1;
        c_lane_1   <= first_lane(lane_match_1);
        c_match_2  <= key_2_on ? lane_match_2 : 4'd0;
        c_key_2    <= key_2_on;
        c_handles  <= {b_entry[252 +: 20], b_entry[168 +: 20], b_entry[84 +: 20], b_entry[19:0]};
        c_single   <= |(b_single & lane_live);
        c_double   <= |(b_double & lane_live);
    end

    // list reads pass the same stages beside the valid flags above
    always @(posedge clk) begin
        if (rst) begin
            list_issue <= 1'b0;
            list_a     <= 1'b0;
            list_b     <= 1'b0;
            scan_hit   <= 1'b0;
            scan_fault <= 1'b0;
        end else begin
            list_issue <= read_list && !scan_stop;
            list_a     <= list_issue && scan_live && !scan_hit && !scan_stop;
            list_b     <= list_a && scan_live && !scan_hit && !scan_stop;
            // a claim or a fault found beside a search waits for ST_CLAIM
            scan_hit   <= (scan_hit || ((scan_match || scan_bad) && !scan_stop)) && !(in_claim && scan_hit);
            scan_fault <= (scan_fault || (scan_bad && !scan_stop)) && !(in_claim && scan_hit);
        end

        // scan position
        if (rst) begin
            scan_issued   <= 8'd0;
            scan_compared <= 8'd0;
            scan_more     <= 1'b0;
            scan_ending   <= 1'b0;
            scan_owed     <= 2'd0;
        end else if (idle_append && !scan_open) begin
            scan_issued   <= 8'd0;
            scan_compared <= 8'd0;
            scan_more     <= (wait_count != 8'd0);
            scan_ending   <= (wait_count <= 8'd1);
            scan_owed     <= 2'd0;
        end else if (scan_stop) begin
            // The rows may empty while the scan is stopped, and it then goes
            // on beside the searches, so it is set back at the stop itself.
            scan_issued   <= scan_compared;
            scan_more     <= (scan_compared != wait_count);
            scan_ending   <= ((wait_count - scan_compared) <= 8'd1);
            scan_owed     <= 2'd2;
        end else begin
            if (read_list)
                scan_issued <= scan_issued + 8'd1;
            scan_more   <= ((scan_issued + {7'd0, read_list}) != wait_count);
            scan_ending <= ((wait_count - scan_issued - {7'd0, read_list}) <= 8'd1);
            if (scan_counts && !scan_stop)
                scan_compared <= scan_compared + 8'd1;
            if (scan_counts && scan_owed != 2'd0)
                scan_owed <= scan_owed - 2'd1;
        end
        list_issue_at <= read_entry;
        list_a_at     <= list_issue_at;
        list_b_at     <= list_a_at;
        b_live        <= a_raw[102:99];
        // The claimed header stays in the scan register for the engine. The
        // register follows every scan cycle until the claim is found, so its
        // enable needs no compare.
        if (scan_live && !scan_hit) begin
            scan_at   <= list_b_at;
            scan_word <= {b_entry[83:21], b_entry[19:0]};
        end
    end

    // ---------------------------------------------------------------- window registers
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_slot
            always @(posedge clk)
                if (slot_load[g])
                    slot_entry[g*64 +: 64] <= load_entry[83:20];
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

    // ---------------------------------------------------------------- shift and removal queue
    always @(posedge clk) begin
        if (rst || (init && state == ST_IDLE)) begin
            shift_active  <= 1'b0;
            removal_valid <= 4'd0;
        end else begin
            if (front_here) begin
                carry          <= a_raw[431:324];
                carry_syndrome <= raw_syndrome[27:21];
                carry_parity   <= raw_parity[3];
                shift_front <= shift_front + 8'd1;
                shift_left  <= shift_left - 9'd1;
                if (shift_left == 9'd1)
                    shift_active <= 1'b0;
            end

            // the issue pointer runs ahead of the front by the shift reads in
            // flight, and follows it when another read rewrites the front row
            if (shift_read || (front_here && a_kind != RD_SHIFT)) begin
                shift_issue <= shift_issue + 8'd1;
                issue_left  <= issue_left - 9'd1;
                issue_more  <= (issue_left != 9'd1);
            end

            // Starting a shift moves every other queued slot ahead of the
            // taken one a place toward the tail, as the shift will.
            if (shift_start) begin
                removal_valid <= removal_valid & ~start_next;
                if (!start_at_head) begin
                    shift_active     <= 1'b1;
                    shift_front      <= head_row;
                    shift_left       <= {1'b0, start_slot[9:2] - head_row} + 9'd1;
                    shift_issue      <= head_row + 8'd1;
                    issue_left       <= {1'b0, start_slot[9:2] - head_row};
                    issue_more       <= (start_slot[9:2] != head_row);
                    shift_start_row  <= head_row;
                    shift_start_lane <= head_lane;
                    shift_end_row    <= start_slot[9:2];
                    shift_end_lane   <= start_slot[1:0];
                    for (r = 0; r < 4; r = r + 1)
                        if (start_rebase[r])
                            removal_slot[r*10 +: 10] <= removal_slot[r*10 +: 10] + 10'd1;
                end
            end

            if (refill_drop)
                removal_valid <= removal_valid & ~head_taken;

            if (resolve_hit && finish_array) begin
                for (r = 0; r < 4; r = r + 1)
                    if (removal_free[r]) begin
                        removal_valid[r]         <= 1'b1;
                        removal_slot[r*10 +: 10] <= finish_slot;
                    end
            end
        end
    end

    // ---------------------------------------------------------------- store sequencing
    always @(posedge clk) begin
        if (rst) begin
            state           <= ST_IDLE;
            window_count    <= 4'd0;
            array_head      <= 10'd0;
            array_count     <= 11'd0;
            first_row       <= 9'd0;
            search_rows     <= 9'd0;
            window_hit      <= 1'b0;
            refill_issued   <= 1'b0;
            claim_found     <= 1'b0;
            claim_bad       <= 1'b0;
            scan_open       <= 1'b0;
            inject_armed    <= 1'b0;
            inject_two      <= 1'b0;
            inject_field    <= 3'd0;
            hit_hold        <= 1'b0;
            drain_done      <= 1'b0;
            ecc_corrected   <= 1'b0;
            ecc_uncorrected <= 1'b0;
            key_2_on        <= 1'b0;
            finish_second   <= 1'b0;
            done_1          <= 1'b0;
            hit_1           <= 1'b0;
            reserve_settled <= 1'b0;
        end else begin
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
                    end else if (idle_append) begin
                        state       <= ST_CLAIM;
                        claim_found <= 1'b0;
                        claim_bad   <= 1'b0;
                        scan_open   <= 1'b1;
                    end else if (idle_search) begin
                        state           <= ST_SEARCH;
                        key_1           <= fetched_0;
                        key_1_bank      <= bucket_of(fetched_0[67:52]);
                        key_2_on        <= 1'b0;
                        finish_second   <= 1'b0;
                        reserve_settled <= 1'b0;
                        first_row       <= (array_count == 11'd0) ? 9'd0 : 9'd1;
                        search_rows     <= (array_count == 11'd0) ? 9'd0 : last_pos[10:2] + 9'd1;
                        first_left      <= (array_count != 11'd0) && (last_pos[10:2] != 9'd0);
                        first_phys      <= head_row + 8'd1;
                        wrap_phys       <= head_row;
                        window_hit      <= |window_match;
                        window_seen     <= window_match;
                        done_1          <= 1'b0;
                        hit_1           <= 1'b0;
                        join_known      <= 1'b0;
                        wrap_seen       <= 1'b0;
                        candidate_2     <= 1'b0;
                        first_done_2    <= 1'b0;
                        wrap_pick_2     <= 1'b0;
                        wrap_row        <= 8'd0;
                    end else if (shift_start) begin
                        array_head  <= array_head + 10'd1;
                        array_count <= array_count - 11'd1;
                    end
                end

                ST_CLAIM: begin
                    if (scan_hit) begin
                        state       <= ST_COMMIT;
                        claim_found <= !scan_fault;
                        claim_bad   <= scan_fault;
                        scan_open   <= 1'b0;
                    end else if (scan_over) begin
                        state     <= ST_COMMIT;
                        scan_open <= 1'b0;
                    end else if (scan_leave) begin
                        state <= ST_IDLE;
                    end
                end

                ST_SEARCH: begin
                    reserve_settled <= 1'b1;
                    if (first_more) begin
                        first_row  <= first_row + 9'd1;
                        first_phys <= first_phys + 8'd1;
                        first_left <= (first_row + 9'd1 != search_rows);
                    end
                    if (wrap_more) begin
                        wrap_row     <= wrap_row + 8'd1;
                        wrap_phys    <= wrap_phys + 8'd1;
                        wrap_left    <= wrap_left - 8'd1;
                        wrap_at_join <= (wrap_left == 8'd1);
                    end
                    if (c_valid && c_single)
                        ecc_corrected <= 1'b1;
                    if (c_valid && c_double)
                        ecc_uncorrected <= 1'b1;

                    // joining header
                    if (join_now) begin
                        key_2      <= fetched_1;
                        key_2_bank <= bucket_of(fetched_1[67:52]);
                        key_2_on <= 1'b1;
                    end

                    // row results
                    if (take_1) begin
                        done_1   <= 1'b1;
                        hit_1    <= 1'b1;
                        slot_1   <= c_slot_1;
                        handle_1 <= c_handle_1;
                    end else if (first_over && !done_any) begin
                        done_1 <= 1'b1;
                    end
                    // wrap_row is still zero when the join row is found
                    if (c_first && c_key_2 && !join_known) begin
                        join_known   <= 1'b1;
                        join_zero    <= (c_rel == 8'd0);
                        join_last    <= c_rel - 8'd1;
                        wrap_left    <= c_rel;
                        wrap_at_join <= (c_rel == 8'd0);
                    end
                    if (take_2 && need_2f) begin
                        candidate_2      <= 1'b1;
                        candidate_slot   <= c_slot_2;
                        candidate_handle <= c_handle_2;
                    end
                    if (take_2 && need_2w) begin
                        wrap_pick_2 <= 1'b1;
                        wrap_slot   <= c_slot_2;
                        wrap_handle <= c_handle_2;
                    end
                    if (first_over && key_2_on)
                        first_done_2 <= 1'b1;
                    if (c_wrap && c_rel == join_last)
                        wrap_seen <= 1'b1;

                    // finish in operation order
                    if (resolve_hit) begin
                        hit_hold      <= 1'b1;
                        hit_hold_data <= hit_word;
                    end
                    if (finish_next) begin
                        finish_second   <= 1'b1;
                        reserve_settled <= 1'b0;
                    end

                    if (sweep_end) begin
                        state    <= ST_IDLE;
                        key_2_on <= 1'b0;
                        if (resolve_hit && !finish_array) begin
                            window_count <= window_count - 4'd1;
                            if (array_count != 11'd0) begin
                                state         <= ST_REFILL;
                                refill_issued <= 1'b1;
                            end
                        end
                    end
                end

                ST_REFILL: begin
                    refill_issued <= 1'b1;
                    if (refill_finish) begin
                        array_head      <= array_head + 10'd1;
                        array_count     <= array_count - 11'd1;
                        ecc_corrected   <= refill_load && refill_single;
                        ecc_uncorrected <= refill_load && refill_bad;
                        state           <= ST_IDLE;
                        if (refill_load) begin
                            window_count <= window_count + 4'd1;
                        end else if (array_count != 11'd1) begin
                            state         <= ST_REFILL;
                            refill_issued <= 1'b0;
                        end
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

            if (scrub_write || meta_single || (scan_counts && (b_single[0] || live_single)))
                ecc_corrected <= 1'b1;
            if (meta_double || scan_bad)
                ecc_uncorrected <= 1'b1;
            if (scrub_double)
                ecc_uncorrected <= 1'b1;
            if (inject_armed && (|front_lanes) && !inject_arm)
                inject_armed <= 1'b0;
        end
    end

    // ---------------------------------------------------------------- waiting list update
    always @(posedge clk) begin
        if (rst || init) begin
            wait_head       <= 7'd0;
            wait_count      <= 8'd0;
            wait_some       <= 1'b0;
            wait_one        <= 1'b0;
            head_meta       <= 12'd0;
            head_claimed    <= 1'b0;
            held_claim      <= 1'b0;
            resv_bank       <= 64'd0;
            resv_headers    <= 8'd0;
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
                case ({miss_push && reserve_ok && finish_bank == n[2:0],
                       release_2_valid && release_2_bank == n[2:0]})
                    2'b10:   resv_bank[n*8 +: 8] <= resv_bank[n*8 +: 8] + 8'd1;
                    2'b01:   resv_bank[n*8 +: 8] <= resv_bank[n*8 +: 8] - 8'd1;
                    default: ;
                endcase
            resv_headers <= resv_headers + ((miss_push && reserve_ok) ? 8'd1 : 8'd0)
                                         - (release_2_valid ? 8'd1 : 8'd0);

            // head copy, with the push and the claim of this cycle
            if (push_at_next) begin
                head_meta    <= push_meta;
                head_claimed <= 1'b0;
            end else if (wait_take) begin
                head_meta    <= read_meta;
                head_claimed <= claim_at_next || held_claim || read_claimed;
            end else if (claim_at_next) begin
                head_claimed <= 1'b1;
            end

            if (claim_behind)
                held_claim <= 1'b1;
            else if (wait_take)
                held_claim <= 1'b0;

            wait_head  <= next_head;
            wait_count <= next_count;
            wait_some  <= (next_count != 8'd0);
            wait_one   <= (next_count == 8'd1);
        end
    end

    // ---------------------------------------------------------------- posted reservations
    // A release arrives the cycle after its receive retires; only the receive
    // passed without a reservation is skipped.
    wire [7:0] released_op      = retire_ptr - 8'd1;
    wire       release_reserved = release_posted && !(unreserved && unreserved_at == released_op);
    wire       append_reserved  = append_done && !(unreserved && unreserved_at == retire_ptr);

    // ---------------------------------------------------------------- visit sequencing
    // Fetched operations sit in two registers by the parity of their queue
    // index. At most two are held, the visited one and the one behind it, so
    // a take never overwrites a held operation. An arrival is taken only for
    // the slot after the last one held, and never in the cycle of a jump, so
    // the take does not wait for this cycle's pass.
    wire       fetch_take = fetch_valid && (fetch_slot == fill_ptr[6:0]) &&
                            (fetched_count != 2'd2) && !jump;

    reg  [88:0]  fetched_even, fetched_odd;
    always @(posedge clk)
        if (fetch_take) begin
            if (fetch_slot[0])
                fetched_odd  <= {fetch_double, fetch_data};
            else
                fetched_even <= {fetch_double, fetch_data};
        end
    assign {fetched_head_bad, fetched_head}     = visit[0] ? fetched_odd : fetched_even;
    assign {fetched_second_bad, fetched_second} = visit[0] ? fetched_even : fetched_odd;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && fetch_take && (fill_ptr - visit) > 8'd1) begin
            $display("ERROR: posted_unit %m fetch taken over a held operation");
            $stop;
        end
`endif

    // The head operation and the one behind it are copied into flip-flops for
    // the window compare. A copy is used from the cycle after the visit
    // pointer has settled.
    always @(posedge clk) begin
        fetched_0     <= fetched_head;
        fetched_0_bad <= fetched_head_bad;
        fetched_0_ok  <= !rst && (fetched_count != 2'd0) && !pass && !jump;
        fetched_1     <= fetched_second;
        fetched_1_bad <= fetched_second_bad;
        fetched_1_ok  <= !rst && (fetched_count == 2'd2) && !pass && !jump;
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
                P_SEARCH: if (sweep_end) p_state <= miss_retry ? P_RETRY : P_RUN;
                P_RETRY:  if ((caught_up && bucket_settled) || !matching || jump) p_state <= P_RUN;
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
    wire unused = &{1'b0, finish_key[87:84], finish_key[20]};

endmodule

// ---------------------------------------------------------------- key compare
// header key against a posted receive
module posted_key_match (
    input  wire [83:20] entry,
    input  wire [62:0]  key,
    input  wire         enable,
    output wire         match
);

    // Bit pairs, parts of eight bits and the fields are kept as nets, so that
    // every part is two levels deep and the match four. Without them the LUT
    // mapper can stretch the compares up to the depth of the unit's longest
    // path.
    wire [30:0] tag_entry  = entry[51:21];
    wire [15:0] src_entry  = entry[67:52];
    wire [15:0] comm_entry = entry[83:68];
    wire [30:0] tag_key    = key[30:0];
    wire [15:0] src_key    = key[46:31];
    wire [15:0] comm_key   = key[62:47];

    (* keep *) wire [15:0] tag_pair;
    (* keep *) wire [7:0]  src_pair, comm_pair;
    (* keep *) wire [3:0]  src_ones;
    genvar k;
    generate
        for (k = 0; k < 15; k = k + 1) begin : g_tag_pair
            assign tag_pair[k] = (tag_entry[2*k +: 2] == tag_key[2*k +: 2]);
        end
        for (k = 0; k < 8; k = k + 1) begin : g_field_pair
            assign src_pair[k]  = (src_entry[2*k +: 2] == src_key[2*k +: 2]);
            assign comm_pair[k] = (comm_entry[2*k +: 2] == comm_key[2*k +: 2]);
        end
        for (k = 0; k < 4; k = k + 1) begin : g_ones
            assign src_ones[k] = &src_entry[4*k +: 4];
        end
    endgenerate
    assign tag_pair[15] = (tag_entry[30] == tag_key[30]);

    (* keep *) wire [1:0] comm_part, src_part;
    (* keep *) wire [3:0] tag_part;
    assign comm_part = {&comm_pair[7:4], &comm_pair[3:0]};
    assign src_part  = {&src_pair[7:4], &src_pair[3:0]};
    assign tag_part  = {&tag_pair[15:12], &tag_pair[11:8], &tag_pair[7:4], &tag_pair[3:0]};

    // fields
    (* keep *) wire comm_ok = enable && (&comm_part);
    (* keep *) wire src_ok  = (&src_ones) || (&src_part);
    (* keep *) wire tag_all = &tag_part;

    assign match = comm_ok && src_ok && (entry[20] || tag_all);

endmodule

`default_nettype wire
