// ============================================================================
// pass_lane.v : one bucket bank walked by batched passes
// ============================================================================
`default_nettype none

// Bank word: comm [107:92], src [91:76], tag [75:45], next [44:36],
// stamp [35:8], check [7:0]. The tail links to itself. The bank is written
// in 9-bit lanes, and a relink writes lane 0 (check and stamp bit 0) and
// lane 4 (next) only.

module pass_lane #(
    parameter KEYS    = 4,
    parameter RECORDS = 16
) (
    input  wire                clk,
    input  wire                rst,

    // commands
    input  wire                cmd_valid,
    output wire                cmd_ready,
    input  wire [2:0]          cmd_op,
    input  wire [KEYS-1:0]     cmd_keys,
    input  wire [3:0]          cmd_record,
    input  wire                cmd_pass,
    input  wire [8:0]          cmd_slot,
    input  wire [15:0]         cmd_comm,
    input  wire [15:0]         cmd_src,
    input  wire [30:0]         cmd_tag,
    input  wire [27:0]         cmd_stamp,

    // key and bound buses
    input  wire [KEYS*16-1:0]  key_comm,
    input  wire [KEYS*16-1:0]  key_src,
    input  wire [KEYS*31-1:0]  key_tag,
    input  wire [KEYS-1:0]     key_any_src,
    input  wire [KEYS-1:0]     key_any_tag,
    input  wire [KEYS-1:0]     key_all,
    input  wire [KEYS-1:0]     bound_valid,
    input  wire [KEYS*28-1:0]  bound_stamp,

    // error injection
    input  wire                inject_arm,
    input  wire                inject_double,
    input  wire [2:0]          inject_select,

    // records
    output reg                 rec_valid,
    output reg                 rec_pass,
    output reg  [3:0]          rec_index,
    output reg                 rec_entry,
    output reg  [KEYS-1:0]     rec_match,
    output reg  [KEYS-1:0]     rec_free,
    output reg  [KEYS-1:0]     rec_end,
    output reg  [2*KEYS-1:0]   rec_reason,
    output reg  [8:0]          rec_slot,
    output reg  [27:0]         rec_stamp,
    output reg  [15:0]         rec_src,
    output reg  [30:0]         rec_tag,
    output reg                 pass_done,

    // slot release
    output reg                 release_valid,
    output reg  [8:0]          release_slot,

    // status
    output reg  [9:0]          count,
    output reg                 head_valid,
    output reg  [8:0]          head_slot,
    output reg  [27:0]         head_stamp,
    output reg  [8:0]          tail_slot,
    output reg                 idle,
    output reg                 ecc_corrected,
    output reg                 ecc_uncorrected,
    output wire                read_valid,
    output wire [107:0]        read_word
);

    localparam K = KEYS;

    localparam [2:0] OP_PASS   = 3'd0;
    localparam [2:0] OP_TAKE   = 3'd1;
    localparam [2:0] OP_REMOVE = 3'd2;
    localparam [2:0] OP_INSERT = 3'd3;
    localparam [2:0] OP_CLOSE  = 3'd4;
    localparam [2:0] OP_READ   = 3'd5;
    localparam [2:0] OP_CLEAR  = 3'd6;
    localparam [2:0] OP_UNTAKE = 3'd7;

    localparam [1:0] END_TAIL  = 2'd0;
    localparam [1:0] END_BOUND = 2'd1;
    localparam [1:0] END_LIMIT = 2'd2;
    localparam [1:0] END_ERROR = 2'd3;

    localparam [1:0] KIND_WALK    = 2'd0;
    localparam [1:0] KIND_READ    = 2'd1;
    localparam [1:0] KIND_REFRESH = 2'd2;

    // record store fields: predecessor side and successor side
    localparam PRED_BITS = 24;
    localparam NEXT_BITS = 15;

    integer k, bkey, key, step, m, t, mark;
    genvar g;

    generate
        if (KEYS < 1 || KEYS > 4 || RECORDS != 16) begin : g_unsupported
            initial begin
                $display("ERROR: pass_lane is built for KEYS 1 to 4 and RECORDS 16");
                $finish;
            end
        end
    endgenerate

    // ---------------------------------------------------------------- command register
    reg            q_valid;
    reg  [2:0]     q_op;
    reg  [K-1:0]   q_keys;
    reg  [3:0]     q_record;
    reg            q_pass;
    reg  [8:0]     q_slot;
    reg  [15:0]    q_comm;
    reg  [15:0]    q_src;
    reg  [30:0]    q_tag;
    reg  [27:0]    q_stamp;
    reg            q_second;

    reg            walking;
    reg            cur_pass;
    reg  [1:0]     held;
    reg            w_valid;
    reg            rw_rec_valid;
    reg            rw_next_valid;

    wire rw_pending = rw_rec_valid || rw_next_valid;

    // REMOVE reads its records in its first cycle and applies them in its
    // second. It waits while its own pass still writes records.
    wire remove_wait = q_pass == cur_pass && (walking || rw_pending);

    reg q_stall;
    always @(*) begin
        case (q_op)
        OP_PASS:   q_stall = walking || w_valid;
        OP_INSERT: q_stall = walking || w_valid || rw_pending;
        OP_READ:   q_stall = walking;
        OP_REMOVE: q_stall = !q_second || remove_wait || w_valid || rw_pending;
        default:   q_stall = 1'b0;
        endcase
    end

    wire q_go   = q_valid && !q_stall;
    wire accept = cmd_valid && cmd_ready;

    assign cmd_ready = !q_valid || !q_stall;

    wire go_pass   = q_go && q_op == OP_PASS;
    wire go_take   = q_go && q_op == OP_TAKE;
    wire go_remove = q_go && q_op == OP_REMOVE;
    wire go_insert = q_go && q_op == OP_INSERT;
    wire go_close  = q_go && q_op == OP_CLOSE;
    wire go_read   = q_go && q_op == OP_READ;
    wire go_clear  = q_go && q_op == OP_CLEAR;
    wire go_untake = q_go && q_op == OP_UNTAKE;

    always @(posedge clk) begin
        if (rst)
            q_valid <= 1'b0;
        else if (accept)
            q_valid <= 1'b1;
        else if (q_go)
            q_valid <= 1'b0;

        if (rst || accept)
            q_second <= 1'b0;
        else if (q_valid && q_op == OP_REMOVE && !remove_wait)
            q_second <= 1'b1;

        if (accept) begin
            q_op     <= cmd_op;
            q_keys   <= cmd_keys;
            q_record <= cmd_record;
            q_pass   <= cmd_pass;
            q_slot   <= cmd_slot;
            q_comm   <= cmd_comm;
            q_src    <= cmd_src;
            q_tag    <= cmd_tag;
            q_stamp  <= cmd_stamp;
        end
    end

    // ---------------------------------------------------------------- keys and bounds
    reg  [K*16-1:0] kc;
    reg  [K*16-1:0] ks;
    reg  [K*31-1:0] kt;
    reg  [K-1:0]    k_any_src;
    reg  [K-1:0]    k_any_tag;
    reg  [K-1:0]    k_all;
    reg  [K-1:0]    bounded;
    reg  [K*28-1:0] bound;

    wire accept_pass = accept && cmd_op == OP_PASS;

    always @(posedge clk) begin
        if (accept_pass) begin
            kc        <= key_comm;
            ks        <= key_src;
            kt        <= key_tag;
            k_any_src <= key_any_src;
            k_any_tag <= key_any_tag;
            k_all     <= key_all;
        end
        for (bkey = 0; bkey < K; bkey = bkey + 1) begin
            if (accept_pass)
                bounded[bkey] <= bound_valid[bkey];
            else if (bound_valid[bkey])
                bounded[bkey] <= 1'b1;
            if (bound_valid[bkey])
                bound[28*bkey +: 28] <= bound_stamp[28*bkey +: 28];
        end
    end

    // ---------------------------------------------------------------- bank
    reg          follow;
    reg          start_go;
    reg  [1:0]   start_kind;
    reg  [8:0]   start_addr;
    reg  [107:0] bank_word;

    // The walk loop: bank output, next field, this multiplexer, bank address.
    wire [8:0]   rd_addr = follow ? bank_word[44:36] : start_addr;
    wire         rd_en   = follow || start_go;

    // bank write port
    reg  [8:0]   w_addr;
    reg  [8:0]   w_next;
    reg  [7:0]   w_check;
    reg          w_stamp0;

    wire         direct_we;
    wire [107:0] direct_word;

    // The data and address of a write are chosen by the command in hand
    // alone, which is known from registers, and the enables follow later.
    wire         insert_data = q_valid && q_op == OP_INSERT && !w_valid;

    // A relink waits while a start read may take its slot, and while the
    // loop read matches the low four bits of its slot. Comparing four bits
    // keeps the hold two LUTs behind the bank output.
    (* keep *) wire [1:0] same_pair;
    assign same_pair[0] = bank_word[37:36] == w_addr[1:0];
    assign same_pair[1] = bank_word[39:38] == w_addr[3:2];

    (* keep *) wire relink_free = w_valid && !start_go;
    wire         w_write   = relink_free && !(follow && same_pair[0] && same_pair[1]);
    wire         lane_link = direct_we || w_write;

    // eight fixed fault positions spread over the fields
    reg          inject_pending;
    reg  [2:0]   inject_position;
    reg          inject_pair;
    reg  [107:0] inject_flip;

    always @(*) begin
        inject_flip = 108'd0;
        if (inject_pending)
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

    wire [8:0]   bank_addr  = insert_data ? q_slot : w_addr;
    wire [107:0] bank_data  = {direct_word[107:45], insert_data ? direct_word[44:36] : w_next, direct_word[35:9],
                               insert_data ? direct_word[8:0] : {w_stamp0, w_check}} ^ inject_flip;
    wire [11:0]  bank_lanes = {{7{direct_we}}, lane_link, {3{direct_we}}, lane_link};

    (* no_rw_check *) reg [107:0] bank [0:511];

`ifndef SYNTHESIS
    integer b;
    initial begin
        for (b = 0; b < 512; b = b + 1)
            bank[b] = 108'd0;
        bank_word = 108'd0;
    end

    always @(posedge clk)
        if (!rst && lane_link && rd_en && bank_addr == rd_addr) begin
            $display("ERROR: pass_lane %m read and write of bank address %0d in one cycle", rd_addr);
            $stop;
        end
`endif

    integer lane;

    always @(posedge clk) begin
        for (lane = 0; lane < 12; lane = lane + 1)
            if (bank_lanes[lane])
                bank[bank_addr][9*lane +: 9] <= bank_data[9*lane +: 9];
        if (rd_en)
            bank_word <= bank[rd_addr];
    end

    always @(posedge clk) begin
        if (rst) begin
            inject_pending <= 1'b0;
        end else if (inject_arm) begin
            inject_pending  <= 1'b1;
            inject_position <= inject_select;
            inject_pair     <= inject_double;
        end else if (lane_link) begin
            inject_pending <= 1'b0;
        end
    end

    // ---------------------------------------------------------------- read pipeline
    // b: bank output, e: word registered, f: corrected, d: compared
    reg          kill;

    reg          b_valid;
    reg  [1:0]   b_kind;
    reg  [8:0]   b_slot;

    reg          e_valid;
    reg  [1:0]   e_kind;
    reg  [8:0]   e_slot;
    reg          e_taken;
    reg  [107:0] e_word;

    reg          f_valid;
    reg  [1:0]   f_kind;
    reg  [8:0]   f_slot;
    reg          f_taken;
    reg          f_read;
    reg  [99:0]  f_data;
    reg  [7:0]   f_check;
    reg          f_single;
    reg          f_double;

    reg          d_valid;
    reg  [1:0]   d_kind;
    reg  [8:0]   d_slot;
    reg          d_taken;
    reg          d_single;
    reg          d_double;
    reg          d_tail;
    reg  [8:0]   d_next;
    reg  [27:0]  d_stamp;
    reg  [15:0]  d_src;
    reg  [30:0]  d_tag;
    reg  [7:0]   d_base;
    reg  [K-1:0] d_hit;
    reg  [K-1:0] d_newer;
    reg  [K-1:0] d_bounded;

    // TAKEN marks, compared with the read address as the bank reads it
    reg  [7:0]   t_valid;
    reg  [31:0]  t_record;
    reg  [71:0]  t_slot;
    reg  [7:0]   taken_hit;

    always @(*)
        for (t = 0; t < 8; t = t + 1)
            taken_hit[t] = t_valid[t] && t_slot[9*t +: 9] == b_slot;

    always @(posedge clk) begin
        if (rst) begin
            b_valid <= 1'b0;
            e_valid <= 1'b0;
            f_valid <= 1'b0;
            f_read  <= 1'b0;
            d_valid <= 1'b0;
        end else begin
            b_valid <= rd_en && !kill;
            e_valid <= b_valid && !kill;
            f_valid <= e_valid && !kill;
            f_read  <= e_valid && e_kind == KIND_READ;
            d_valid <= f_valid && !kill;
        end
        b_kind  <= follow ? KIND_WALK : start_kind;
        b_slot  <= rd_addr;
        e_kind  <= b_kind;
        e_slot  <= b_slot;
        e_taken <= taken_hit != 8'd0;
        e_word  <= bank_word;
    end

    // ---------------------------------------------------------------- decoder
    // The code of ecc_secded_dec, with the error position decoded in two
    // halves so that every bit is corrected by one LUT. The check field is
    // corrected as well, because the held check bits of a word come from it.
    function integer data_pos;
        input integer index;
        integer p, n;
        begin
            p = 2;
            n = -1;
            while (n < index) begin
                p = p + 1;
                if ((p & (p - 1)) != 0)
                    n = n + 1;
            end
            data_pos = p;
        end
    endfunction

    wire [7:0]  e_recomputed;
    wire [6:0]  e_syndrome = e_recomputed[6:0] ^ e_word[6:0];
    wire        e_parity   = e_recomputed[7] ^ e_word[7] ^ (^e_syndrome);
    reg  [15:0] e_high;
    reg  [7:0]  e_low;
    wire [99:0] e_fixed;
    wire [7:0]  e_check_fixed;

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
        for (g = 0; g < 7; g = g + 1) begin : g_check
            assign e_check_fixed[g] = e_word[g] ^ (e_high[(1 << g) / 8] & e_low[(1 << g) % 8]);
        end
    endgenerate

    assign e_check_fixed[7] = e_word[7] ^ (e_high[0] & e_low[0]);

    always @(posedge clk) begin
        f_kind   <= e_kind;
        f_slot   <= e_slot;
        f_taken  <= e_taken;
        f_data   <= e_fixed;
        f_check  <= e_check_fixed;
        f_single <= e_parity;
        f_double <= !e_parity && e_syndrome != 7'd0;
    end

    assign read_valid = f_read;
    assign read_word  = {f_data, f_check};

    // ---------------------------------------------------------------- compare stage
    wire [8:0]  f_next = f_data[36:28];
    wire [7:0]  f_next_code;

    // The check bits are linear, so a word's check bits with its link taken
    // out (its base) stay the same through every relink of that word.
    ecc_secded_enc #(.DW(100), .CW(8)) u_base (
        .data  ({63'd0, f_next, 28'd0}),
        .check (f_next_code)
    );

    // verilator lint_off UNUSEDSIGNAL
    wire [K*28-1:0] bound_diff;
    // verilator lint_on UNUSEDSIGNAL

    generate
        for (g = 0; g < K; g = g + 1) begin : g_bound
            assign bound_diff[28*g +: 28] = bound[28*g +: 28] - f_data[27:0];
        end
    endgenerate

    always @(posedge clk) begin
        for (key = 0; key < K; key = key + 1) begin
            d_hit[key]     <= k_all[key] ||
                              (f_data[99:84] == kc[16*key +: 16] &&
                               (k_any_src[key] || f_data[83:68] == ks[16*key +: 16]) &&
                               (k_any_tag[key] || f_data[67:37] == kt[31*key +: 31]));
            d_newer[key]   <= bound_diff[28*key + 27];
            d_bounded[key] <= bounded[key];
        end
        d_kind   <= f_kind;
        d_slot   <= f_slot;
        d_taken  <= f_taken;
        d_single <= f_single;
        d_double <= f_double;
        d_tail   <= f_next == f_slot;
        d_next   <= f_next;
        d_stamp  <= f_data[27:0];
        d_src    <= f_data[83:68];
        d_tag    <= f_data[67:37];
        d_base   <= f_check ^ f_next_code;
    end

    // ---------------------------------------------------------------- key decisions
    reg  [K-1:0]   key_active;
    reg  [2*K-1:0] key_count;

    reg  [K-1:0]   match_now;
    reg  [K-1:0]   free_now;
    reg  [K-1:0]   end_now;
    reg  [2*K-1:0] reason_now;
    reg            taken_lower;

    wire decide = d_valid && d_kind == KIND_WALK && walking;
    wire normal = key_active != {K{1'b0}};

    always @(*) begin
        match_now   = {K{1'b0}};
        free_now    = {K{1'b0}};
        end_now     = {K{1'b0}};
        reason_now  = {2*K{1'b0}};
        taken_lower = 1'b0;
        for (k = 0; k < K; k = k + 1) begin
            if (key_active[k]) begin
                if (d_double) begin
                    end_now[k]           = 1'b1;
                    reason_now[2*k +: 2] = END_ERROR;
                end else if (d_taken) begin
                    end_now[k]           = d_tail;
                    reason_now[2*k +: 2] = END_TAIL;
                end else if (key_count[2*k +: 2] == 2'd0 && d_bounded[k] && d_newer[k]) begin
                    end_now[k]           = 1'b1;
                    reason_now[2*k +: 2] = END_BOUND;
                end else if (d_hit[k]) begin
                    match_now[k]         = 1'b1;
                    free_now[k]          = !taken_lower;
                    taken_lower          = 1'b1;
                    if (!free_now[k] && {30'd0, key_count[2*k +: 2]} != k) begin
                        end_now[k]       = d_tail;
                    end else begin
                        end_now[k]           = 1'b1;
                        reason_now[2*k +: 2] = END_LIMIT;
                    end
                end else begin
                    end_now[k]           = d_tail;
                end
            end
        end
    end

    wire record_now = (match_now | end_now) != {K{1'b0}};
    wire over       = (key_active & ~end_now) == {K{1'b0}};

    // After the last key ends, the walk goes on past TAKEN entries until the
    // last record's successor is known, so that no record keeps a link to
    // an entry that an earlier pass removes.
    wire keep_walking = normal ? !over || (!d_taken && !d_double) : d_taken && !d_tail && !d_double;
    wire stop         = decide && !keep_walking;
    wire restart      = decide && keep_walking && d_single;

    // ---------------------------------------------------------------- walk state
    reg  [3:0] rec_count;
    reg  [8:0] prev_slot;
    reg        prev_head;
    reg  [7:0] prev_base;
    reg        prev_stamp0;
    reg        prev_tail;
    reg        prev_record;
    reg  [3:0] prev_index;

    reg  [1:0] last_tail;
    reg  [7:0] last_index;

    // successor write of the record before this entry
    wire link_write = decide && prev_record && (!d_taken || d_tail) && !(!normal && d_double);
    wire link_self  = d_taken || prev_tail;

    reg            refresh_pending;
    reg            fifo_walk;

    wire refresh_go = refresh_pending && !walking && !start_go && count != 10'd0 &&
                      !(q_valid && (q_op == OP_PASS || q_op == OP_READ));

    always @(*)
        kill = stop || restart;

    always @(posedge clk) begin
        if (rst) begin
            walking    <= 1'b0;
            follow     <= 1'b0;
            start_go   <= 1'b0;
            cur_pass   <= 1'b1;
            key_active <= {K{1'b0}};
        end else begin
            follow   <= !kill && (follow || (start_go && start_kind == KIND_WALK));
            start_go <= restart || (go_pass && count != 10'd0 && q_keys != {K{1'b0}}) ||
                        go_read || refresh_go;

            if (go_pass) begin
                cur_pass   <= !cur_pass;
                walking    <= count != 10'd0 && q_keys != {K{1'b0}};
                key_active <= count != 10'd0 ? q_keys : {K{1'b0}};
            end else begin
                if (stop)
                    walking <= 1'b0;
                if (decide)
                    key_active <= key_active & ~end_now;
            end
        end

        if (restart) begin
            start_addr <= d_next;
            start_kind <= KIND_WALK;
        end else if (go_pass || go_read || refresh_go) begin
            start_addr <= go_read ? q_slot : head_slot;
            start_kind <= go_pass ? KIND_WALK : go_read ? KIND_READ : KIND_REFRESH;
        end

        if (go_pass) begin
            key_count   <= {2*K{1'b0}};
            rec_count   <= 4'd0;
            prev_head   <= 1'b1;
            prev_record <= 1'b0;
            prev_tail   <= 1'b0;
        end else if (decide) begin
            for (step = 0; step < K; step = step + 1)
                if (match_now[step])
                    key_count[2*step +: 2] <= key_count[2*step +: 2] + 2'd1;
            if (record_now && normal)
                rec_count <= rec_count + 4'd1;
            if (!d_taken && normal) begin
                prev_slot   <= d_slot;
                prev_head   <= 1'b0;
                prev_base   <= d_base;
                prev_stamp0 <= d_stamp[0];
                prev_tail   <= d_tail;
                prev_record <= record_now;
                prev_index  <= rec_count;
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && decide && normal && record_now && rec_count == 4'd15 && !over) begin
            $display("ERROR: pass_lane %m more than %0d records in one pass", RECORDS);
            $stop;
        end
`endif

    // ---------------------------------------------------------------- records
    always @(posedge clk) begin
        if (rst)
            rec_valid <= 1'b0;
        else
            rec_valid <= (decide && normal && record_now) || (go_pass && (count == 10'd0 || q_keys == {K{1'b0}}));

        if (go_pass) begin
            rec_pass   <= !cur_pass;
            rec_index  <= 4'd0;
            rec_entry  <= 1'b0;
            rec_match  <= {K{1'b0}};
            rec_free   <= {K{1'b0}};
            rec_end    <= q_keys;
            rec_reason <= {2*K{1'b0}};
            pass_done  <= 1'b1;
        end else begin
            rec_pass   <= cur_pass;
            rec_index  <= rec_count;
            rec_entry  <= 1'b1;
            rec_match  <= match_now;
            rec_free   <= free_now;
            rec_end    <= end_now;
            rec_reason <= reason_now;
            pass_done  <= over;
        end
        rec_slot  <= d_slot;
        rec_stamp <= d_stamp;
        rec_src   <= d_src;
        rec_tag   <= d_tag;
    end

    // ---------------------------------------------------------------- record store
    // Each held pass has its own bank of records, written one cycle after the
    // decision. The predecessor side holds the predecessor's slot and the
    // base and stamp bit 0 of its word, the successor side the successor as
    // it now stands. Both sides link to the neighbouring records of the
    // pass, so that a removal can correct them.
    reg                 rw_bank;
    reg  [3:0]          rw_index;
    reg  [8:0]          rw_slot;
    reg  [PRED_BITS-1:0] rw_pred;
    reg  [3:0]          rw_next_index;
    reg  [NEXT_BITS-1:0] rw_next;

    always @(posedge clk) begin
        if (rst) begin
            rw_rec_valid  <= 1'b0;
            rw_next_valid <= 1'b0;
        end else begin
            rw_rec_valid  <= decide && normal && record_now;
            rw_next_valid <= link_write;
        end
        rw_bank       <= cur_pass;
        rw_index      <= rec_count;
        rw_slot       <= d_slot;
        rw_pred       <= {prev_slot, prev_head, prev_base, prev_stamp0, prev_record, prev_index};
        rw_next_index <= prev_index;
        rw_next       <= {d_taken ? prev_slot : d_slot, link_self, !d_taken && normal && record_now, rec_count};
    end

    // removal in hand
    reg  [8:0]           rm_slot;
    reg  [8:0]           rm_pred;
    reg                  rm_pred_head;
    reg  [7:0]           rm_base;
    reg                  rm_stamp0;
    reg                  rm_prev_valid;
    reg  [3:0]           rm_prev_index;
    reg  [8:0]           rm_next;
    reg                  rm_tail;
    reg                  rm_next_valid;
    reg  [3:0]           rm_next_index;

    wire [8:0]           rm_link = rm_tail ? rm_pred : rm_next;

    wire [17:0]          slot_out;
    wire [2*PRED_BITS-1:0] pred_out;
    wire [2*NEXT_BITS-1:0] next_out;

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_store
            wire                 own    = q_pass == g;
            wire                 rec_we = rw_rec_valid && rw_bank == g;
            wire                 pred_we;
            wire                 next_we;
            wire [3:0]           pred_addr;
            wire [3:0]           next_addr;
            wire [PRED_BITS-1:0] pred_in;
            wire [NEXT_BITS-1:0] next_in;

            assign pred_we   = rec_we || (go_remove && own && rm_next_valid);
            assign pred_addr = rw_rec_valid ? rw_index : rm_next_index;
            assign pred_in   = rw_rec_valid ? rw_pred
                                            : {rm_pred, rm_pred_head, rm_base, rm_stamp0, rm_prev_valid, rm_prev_index};

            assign next_we   = (rw_next_valid && rw_bank == g) || (go_remove && own && rm_prev_valid) ||
                               (go_insert && held[g] && last_tail[g]);
            assign next_addr = rw_next_valid ? rw_next_index : go_remove ? rm_prev_index : last_index[4*g +: 4];
            assign next_in   = rw_next_valid ? rw_next :
                               go_remove ? {rm_link, rm_tail, rm_next_valid, rm_next_index} : {q_slot, 6'd0};

            ram_lut #(.WIDTH(9), .DEPTH(16), .ABITS(4)) u_slot (
                .clk   (clk),
                .we    (rec_we),
                .waddr (rw_index),
                .wdata (rw_slot),
                .raddr (q_record),
                .rdata (slot_out[9*g +: 9])
            );

            ram_lut #(.WIDTH(PRED_BITS), .DEPTH(16), .ABITS(4)) u_pred (
                .clk   (clk),
                .we    (pred_we),
                .waddr (pred_addr),
                .wdata (pred_in),
                .raddr (q_record),
                .rdata (pred_out[PRED_BITS*g +: PRED_BITS])
            );

            ram_lut #(.WIDTH(NEXT_BITS), .DEPTH(16), .ABITS(4)) u_next (
                .clk   (clk),
                .we    (next_we),
                .waddr (next_addr),
                .wdata (next_in),
                .raddr (q_record),
                .rdata (next_out[NEXT_BITS*g +: NEXT_BITS])
            );
        end
    endgenerate

    wire [8:0] record_slot = q_pass ? slot_out[17:9] : slot_out[8:0];

    always @(posedge clk)
        if (q_valid && q_op == OP_REMOVE && !q_second) begin
            rm_slot <= record_slot;
            {rm_pred, rm_pred_head, rm_base, rm_stamp0, rm_prev_valid, rm_prev_index} <=
                q_pass ? pred_out[2*PRED_BITS-1:PRED_BITS] : pred_out[PRED_BITS-1:0];
            {rm_next, rm_tail, rm_next_valid, rm_next_index} <=
                q_pass ? next_out[2*NEXT_BITS-1:NEXT_BITS] : next_out[NEXT_BITS-1:0];
        end

    // ---------------------------------------------------------------- bucket updates
    reg  [7:0] tail_base;
    reg        tail_stamp0;

    wire [7:0] new_base;
    wire [7:0] link_code;
    wire [8:0] link_slot = q_op == OP_INSERT ? q_slot : rm_link;

    ecc_secded_enc #(.DW(100), .CW(8)) u_encode (
        .data  ({q_comm, q_src, q_tag, 9'd0, q_stamp}),
        .check (new_base)
    );

    ecc_secded_enc #(.DW(100), .CW(8)) u_encode_link (
        .data  ({63'd0, link_slot, 28'd0}),
        .check (link_code)
    );

    assign direct_we   = go_insert;
    assign direct_word = {q_comm, q_src, q_tag, q_slot, q_stamp, new_base ^ link_code};

    wire w_push = (go_insert && count != 10'd0) || (go_remove && !rm_pred_head);

    always @(posedge clk) begin
        if (rst)
            w_valid <= 1'b0;
        else
            w_valid <= w_push || (w_valid && !w_write);

        if (w_push) begin
            w_addr   <= q_op == OP_INSERT ? tail_slot : rm_pred;
            w_next   <= link_slot;
            w_check  <= (q_op == OP_INSERT ? tail_base : rm_base) ^ link_code;
            w_stamp0 <= q_op == OP_INSERT ? tail_stamp0 : rm_stamp0;
        end
    end

    always @(posedge clk) begin
        if (rst || go_clear) begin
            count           <= 10'd0;
            held            <= 2'b00;
            last_tail       <= 2'b00;
            refresh_pending <= 1'b0;
        end else begin
            if (go_insert || go_remove)
                count <= count + {{9{go_remove}}, 1'b1};
            if (go_insert)
                last_tail <= 2'b00;

            if (go_pass)
                held[!cur_pass] <= 1'b1;
            if (go_close) begin
                held[q_pass]      <= 1'b0;
                last_tail[q_pass] <= 1'b0;
            end

            if (go_pass)
                last_tail[!cur_pass] <= 1'b0;
            if (rw_next_valid && rw_next[5])
                last_tail[rw_bank] <= 1'b1;
            if (go_remove && rm_tail)
                last_tail[q_pass] <= rm_prev_valid;

            if ((go_remove && rm_pred_head && !rm_tail) || (go_insert && count == 10'd0))
                refresh_pending <= 1'b1;
            else if (refresh_go || (go_remove && rm_pred_head))
                refresh_pending <= 1'b0;
        end

        if (rw_next_valid && rw_next[5])
            last_index[4*rw_bank +: 4] <= rw_next_index;
        if (go_remove && rm_tail)
            last_index[4*q_pass +: 4] <= rm_prev_index;

        if (go_insert) begin
            tail_slot   <= q_slot;
            tail_base   <= new_base;
            tail_stamp0 <= q_stamp[0];
        end else if (go_remove && rm_tail) begin
            tail_slot   <= rm_pred;
            tail_base   <= rm_base;
            tail_stamp0 <= rm_stamp0;
        end

        if (go_insert && count == 10'd0)
            head_slot <= q_slot;
        else if (go_remove && rm_pred_head)
            head_slot <= rm_next;

        // the head's stamp from any word of the head read since it changed
        if (go_insert && count == 10'd0)
            head_stamp <= q_stamp;
        else if (d_valid && !d_double && d_slot == head_slot)
            head_stamp <= d_stamp;

        head_valid <= !rst && count != 10'd0;
    end

    // release queue pointers
    reg  [3:0] fifo_write;
    reg  [3:0] fifo_read;
    wire [8:0] release_head;

    wire       fifo_any   = fifo_write != fifo_read;
    wire       release_go = fifo_any && !(walking && fifo_walk);

    // ---------------------------------------------------------------- TAKEN marks
    // Pass p keeps its marks in places 4p to 4p + 3, in the order taken.
    // A mark ends when its slot is released or the next pass with that
    // number starts, because a header can reuse a released slot before
    // that pass and must not be skipped.
    reg  [3:0] take_count;
    reg  [7:0] t_owner;

    always @(*)
        for (m = 0; m < 8; m = m + 1)
            t_owner[m] = t_valid[m] && m[2] == q_pass && t_record[4*m +: 4] == q_record;

    wire       t_allocate = go_take || (go_remove && t_owner == 8'd0);
    wire [1:0] t_place    = take_count[2*q_pass +: 2];

    always @(posedge clk) begin
        for (mark = 0; mark < 8; mark = mark + 1) begin
            if (rst || go_clear || (go_pass && mark[2] != cur_pass)) begin
                t_valid[mark] <= 1'b0;
            end else if (t_allocate && mark[2] == q_pass && mark[1:0] == t_place) begin
                t_valid[mark]          <= 1'b1;
                t_record[4*mark +: 4]  <= q_record;
                t_slot[9*mark +: 9]    <= go_remove ? rm_slot : record_slot;
            end else if (go_untake && t_owner[mark]) begin
                t_valid[mark] <= 1'b0;
            end else if (release_go && t_slot[9*mark +: 9] == release_head) begin
                t_valid[mark] <= 1'b0;
            end
        end

        if (rst || go_clear)
            take_count <= 4'd0;
        else if (go_pass)
            take_count[2*!cur_pass +: 2] <= 2'd0;
        else if (t_allocate)
            take_count[2*q_pass +: 2] <= t_place + 2'd1;
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && t_allocate && t_valid[{q_pass, t_place}]) begin
            $display("ERROR: pass_lane %m more than four TAKEN entries in one pass");
            $stop;
        end
`endif

    // ---------------------------------------------------------------- slot release
    // A removed slot waits in this queue until no pass that started before
    // its removal is still reading.

    ram_lut #(.WIDTH(9), .DEPTH(16), .ABITS(4)) u_release (
        .clk   (clk),
        .we    (go_remove),
        .waddr (fifo_write),
        .wdata (rm_slot),
        .raddr (fifo_read),
        .rdata (release_head)
    );

    always @(posedge clk) begin
        if (rst) begin
            fifo_write    <= 4'd0;
            fifo_read     <= 4'd0;
            fifo_walk     <= 1'b0;
            release_valid <= 1'b0;
        end else begin
            if (go_remove)
                fifo_write <= fifo_write + 4'd1;
            if (release_go)
                fifo_read <= fifo_read + 4'd1;
            if (!walking)
                fifo_walk <= 1'b0;
            else if (go_remove)
                fifo_walk <= 1'b1;
            release_valid <= release_go;
        end
        release_slot <= release_head;
    end

    // ---------------------------------------------------------------- status
    // The walk reads a tail that ends a pass once more to link its record,
    // and that second read is not counted.
    wire repeat_read = d_kind == KIND_WALK && walking && !normal && prev_tail;

    always @(posedge clk) begin
        if (rst) begin
            ecc_corrected   <= 1'b0;
            ecc_uncorrected <= 1'b0;
            idle            <= 1'b0;
        end else begin
            ecc_corrected   <= d_valid && d_single && !repeat_read;
            ecc_uncorrected <= d_valid && d_double && !repeat_read;
            idle            <= !accept && !q_valid && !walking && !start_go && !b_valid && !e_valid && !f_valid &&
                               !d_valid && !w_valid && !rw_pending && !fifo_any && !refresh_pending;
        end
    end

endmodule

`default_nettype wire
