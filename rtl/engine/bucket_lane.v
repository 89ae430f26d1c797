// ============================================================================
// bucket_lane.v : one bucket bank with its walk and writes
// ============================================================================
`default_nettype none

// Bank word: comm [107:92], src [91:76], tag [75:45], next [44:36],
// stamp [35:8], check [7:0]. Handle word: handle [26:7], live [6],
// check [5:0]; a free slot holds the next free slot in handle [8:0].
// The bank is written in 9-bit groups. A relink writes only group 4 (next)
// and group 0 (stamp [0] and check), so the queue and the images of the
// predecessor and the tail hold those two groups alone.

module bucket_lane (
    input  wire         clk,
    input  wire         rst,

    input  wire         cmd_valid,
    input  wire [2:0]   cmd_op,
    input  wire [8:0]   cmd_slot,
    input  wire [15:0]  key_comm,
    input  wire [15:0]  key_src,
    input  wire [30:0]  key_tag,
    input  wire         key_any_src,
    input  wire         key_any_tag,
    input  wire         key_all,
    input  wire [27:0]  ins_stamp,
    input  wire [19:0]  ins_handle,
    input  wire [8:0]   ins_next,
    input  wire [7:0]   ins_check,
    input  wire         inject_bank,
    input  wire         inject_handle,
    input  wire         inject_double,
    input  wire [2:0]   inject_group,
    input  wire         scrub_on,

    output wire         ready,
    output reg          res_valid,
    output reg  [1:0]   res_end,
    output reg          res_fix,
    output reg  [8:0]   res_slot,
    output reg  [27:0]  res_stamp,
    output reg  [15:0]  res_comm,
    output reg  [15:0]  res_src,
    output reg  [30:0]  res_tag,
    output reg  [8:0]   res_next,
    output reg  [7:0]   res_check,
    output reg  [19:0]  res_handle,
    output reg          res_live,
    output reg  [8:0]   res_position,
    output wire [9:0]   count,
    output wire [9:0]   free_count,
    output wire [27:0]  head_stamp,
    output wire         broken,
    output wire         settled,
    output reg          corrected,
    output reg          uncorrected
);

    localparam [2:0] OP_WALK   = 3'd0;
    localparam [2:0] OP_REMOVE = 3'd1;
    localparam [2:0] OP_INSERT = 3'd2;
    localparam [2:0] OP_READ   = 3'd3;
    localparam [2:0] OP_CLEAR  = 3'd4;
    localparam [2:0] OP_WRITE  = 3'd5;

    localparam [1:0] END_MATCH  = 2'd0;
    localparam [1:0] END_NONE   = 2'd1;
    localparam [1:0] END_BANK   = 2'd2;
    localparam [1:0] END_HANDLE = 2'd3;

    // kinds of a word in the read pipeline
    localparam [1:0] KIND_WALK   = 2'd0;
    localparam [1:0] KIND_SUCC   = 2'd1;
    localparam [1:0] KIND_READ   = 2'd2;
    localparam [1:0] KIND_REFILL = 2'd3;

    // groups written by a relink
    localparam [11:0] RELINK_GROUPS = 12'b0000_0001_0001;

    integer i;

    // ---------------------------------------------------------------- command register
    reg         c_valid;
    reg  [2:0]  c_op;
    reg  [8:0]  c_slot;
    reg  [15:0] k_comm;
    reg  [15:0] k_src;
    reg  [30:0] k_tag;
    reg         k_any_src;
    reg         k_any_tag;
    reg         k_all;
    reg  [27:0] c_stamp;
    reg  [19:0] c_handle;
    reg  [8:0]  c_next;
    reg  [7:0]  c_check;
    reg  [8:0]  direct_slot;
    reg         c_inject_bank;
    reg         c_inject_handle;
    reg         c_inject_double;
    reg  [2:0]  c_inject_group;
    reg         scrub_q;

    always @(posedge clk) begin
        c_valid <= !rst && cmd_valid;
        if (cmd_valid) begin
            c_op            <= cmd_op;
            c_slot          <= cmd_slot;
            k_comm          <= key_comm;
            k_src           <= key_src;
            k_tag           <= key_tag;
            k_any_src       <= key_any_src;
            k_any_tag       <= key_any_tag;
            k_all           <= key_all;
            c_stamp         <= ins_stamp;
            c_handle        <= ins_handle;
            c_next          <= ins_next;
            c_check         <= ins_check;
            c_inject_bank   <= inject_bank;
            c_inject_handle <= inject_handle;
            c_inject_double <= inject_double;
            c_inject_group  <= inject_group;
        end
        scrub_q <= scrub_on;
    end

    wire do_walk   = c_valid && c_op == OP_WALK;
    wire do_remove = c_valid && c_op == OP_REMOVE;
    wire do_insert = c_valid && c_op == OP_INSERT;
    wire do_read   = c_valid && c_op == OP_READ;
    wire do_clear  = c_valid && c_op == OP_CLEAR;
    wire do_write  = c_valid && c_op == OP_WRITE;

    // ---------------------------------------------------------------- bucket state
    reg  [9:0]   count_q;
    reg  [8:0]   head;
    reg  [27:0]  head_stamp_q;
    reg  [8:0]   tail;
    reg  [8:0]   tail_next;
    reg  [8:0]   tail_low;
    reg          broken_q;
    reg          clearing;
    reg  [8:0]   clear_slot;
    reg          walking;

    // ---------------------------------------------------------------- free chain
    // The first three slots of the chain are held, so that an insert never
    // waits for the handle read that finds the slot behind the one it takes.
    reg  [9:0]   free_count_q;
    reg  [8:0]   free_0, free_1, free_2;
    reg  [1:0]   free_known;
    reg          refill_busy;
    reg          refill_cancel;

    wire [8:0]   free_last = (free_known == 2'd3) ? free_2 : (free_known == 2'd2) ? free_1 : free_0;
    wire         free_ok   = broken_q || free_known[1] || (free_known != 2'd0 && free_count_q == 10'd1) ||
                             free_count_q == 10'd0;

    // slot of an INSERT's or a WRITE's whole-word write
    always @(posedge clk)
        if (cmd_valid)
            direct_slot <= (cmd_op == OP_INSERT) ? free_0 : cmd_slot;

    // ---------------------------------------------------------------- write queue
    reg  [3:0]   q_valid;
    reg  [8:0]   q_slot [0:3];
    reg  [1:0]   q_wr;
    reg  [1:0]   q_rd;
    reg  [2:0]   q_used;

    // ---------------------------------------------------------------- read pipeline
    // W stage: the word arrives from the bank or the queue and is compared.
    // K stage: its registered copy is checked and the walk decides.
    reg          w_valid;
    reg  [1:0]   w_kind;
    reg  [8:0]   w_slot;
    reg  [9:0]   w_pos;
    reg          w_last;
    reg          head_ready;
    reg  [3:0]   fwd_match;

    reg          k_valid;
    reg  [1:0]   k_kind;
    reg  [107:0] k_word;
    reg  [26:0]  k_hword;
    reg  [8:0]   k_slot;
    reg  [9:0]   k_pos;
    reg          k_last;
    reg          k_match;
    reg          k_found_prev;

    // walk memory for the removal
    reg  [8:0]   pred_low;
    reg  [8:0]   pred_slot;
    reg  [8:0]   found_slot;
    reg  [9:0]   found_pos;
    reg  [8:0]   found_next;
    reg          found_last;
    reg  [27:0]  succ_stamp;

    // ---------------------------------------------------------------- error injection
    // bank flip by group: check, stamp, next, tag, src, comm
    // handle flip by group: check, live, handle
    reg [107:0] bank_flip;
    reg [26:0]  handle_flip;

    always @(*) begin
        case (c_inject_group)
            3'd0:    bank_flip = {106'd0, c_inject_double, 1'b1};
            3'd1:    bank_flip = {98'd0, c_inject_double, 1'b1, 8'd0};
            3'd2:    bank_flip = {70'd0, c_inject_double, 1'b1, 36'd0};
            3'd3:    bank_flip = {61'd0, c_inject_double, 1'b1, 45'd0};
            3'd4:    bank_flip = {30'd0, c_inject_double, 1'b1, 76'd0};
            3'd5:    bank_flip = {14'd0, c_inject_double, 1'b1, 92'd0};
            default: bank_flip = 108'd0;
        endcase
        case (c_inject_group)
            3'd0:    handle_flip = {25'd0, c_inject_double, 1'b1};
            3'd1:    handle_flip = {19'd0, c_inject_double, 1'b1, 6'd0};
            3'd2:    handle_flip = {18'd0, c_inject_double, 1'b1, 7'd0};
            default: handle_flip = 27'd0;
        endcase
        if (!c_inject_bank)
            bank_flip = 108'd0;
        if (!c_inject_handle)
            handle_flip = 27'd0;
    end

    // A flip outside the two relink groups goes with the new entry.
    wire        flip_relinkable = bank_flip[107:45] == 63'd0 && bank_flip[35:9] == 27'd0;

    // ---------------------------------------------------------------- removal and insert decisions
    wire        remove_head  = found_pos == 10'd1;
    wire        insert_link  = count_q != 10'd0;
    wire        take_slot    = do_insert;
    wire [8:0]  new_slot     = free_0;

    // ---------------------------------------------------------------- relinks into the queue
    // A relink changes only the next field, so the next field and the check
    // bits are both updated by the change. An error already in either stays.
    wire        enq_insert_link = do_insert && insert_link;
    wire        enq_remove      = do_remove && !remove_head;
    wire        enq             = enq_insert_link || enq_remove;
    wire        flip_relink     = (do_insert && insert_link && flip_relinkable) || do_remove;

    wire [8:0]  enq_delta = do_insert ? new_slot : (found_slot ^ found_next);
    wire [8:0]  enq_next  = (do_insert ? tail_next : found_slot) ^ enq_delta ^
                            (flip_relink ? bank_flip[44:36] : 9'd0);
    wire [8:0]  enq_base  = do_insert ? tail_low : pred_low;
    wire [8:0]  enq_slot  = do_insert ? tail : pred_slot;
    wire [7:0]  delta_check;

    ecc_secded_enc #(.DW(100), .CW(8)) u_delta_enc (
        .data  ({63'd0, enq_delta, 28'd0}),
        .check (delta_check)
    );

    wire [8:0]  enq_low = enq_base ^ {1'b0, delta_check} ^ (flip_relink ? bank_flip[8:0] : 9'd0);

    wire [17:0] q_data;
    wire [1:0]  q_read_index;

    ram_lut #(.WIDTH(18), .DEPTH(4), .ABITS(2)) u_queue (
        .clk   (clk),
        .we    (enq),
        .waddr (q_wr),
        .wdata ({enq_next, enq_low}),
        .raddr (q_read_index),
        .rdata (q_data)
    );

    // ---------------------------------------------------------------- whole-word writes
    // An INSERT writes its new entry and a WRITE its repaired word straight to
    // the bank, ahead of the queue. Either waits while a queued relink still
    // names its slot, because that relink must not land on the newer word.
    // The slot is taken with the command: the free head cannot move while
    // ready is low.
    reg          direct_wait;

    wire         direct_want   = do_insert || do_write || direct_wait;
    reg  [3:0]   direct_match;

    always @(*)
        for (i = 0; i < 4; i = i + 1)
            direct_match[i] = q_valid[i] && q_slot[i] == direct_slot;

    wire         direct_go     = direct_want && direct_match == 4'd0;
    wire         flip_new      = c_op == OP_INSERT && !(insert_link && flip_relinkable);
    wire [107:0] direct_word   = {k_comm, k_src, k_tag, c_next, c_stamp, c_check} ^
                                 (flip_new ? bank_flip : 108'd0);

    // ---------------------------------------------------------------- read port use
    wire        hot_start   = do_walk && count_q != 10'd0 && head_ready;
    wire        cold_start  = do_walk && count_q != 10'd0 && !head_ready;
    wire        w_walk      = hot_start || (w_valid && w_kind == KIND_WALK);
    wire [8:0]  w_slot_now  = hot_start ? head : w_slot;
    wire [9:0]  w_pos_now   = hot_start ? 10'd1 : w_pos;
    wire        w_last_now  = hot_start ? (count_q == 10'd1) : w_last;
    wire        k_walk      = k_valid && k_kind == KIND_WALK;
    wire        loop_read   = w_walk && !w_last_now && !(k_walk && k_match);
    wire        head_read   = cold_start;

    // A forwarded relink brings only its two groups, so the rest of the
    // head word must come from a bank read that does not meet the relink's
    // write. While a relink of the head is queued, an idle cycle either reads
    // the head ahead, holding that relink back, or lets it leave, in turn.
    reg  [3:0]  head_match;

    always @(*)
        for (i = 0; i < 4; i = i + 1)
            head_match[i] = q_valid[i] && q_slot[i] == head;

    wire        refill_want = !refill_busy && free_known != 2'd3 && free_known != 2'd0 &&
                              {8'd0, free_known} < free_count_q && !broken_q;
    wire        quiet       = !c_valid && !walking && !clearing && !w_valid && !k_valid && !direct_wait;
    wire        refill_read = quiet && refill_want;
    // newest queued write to the slot read a cycle ago
    reg  [1:0]  fwd_index;
    reg  [1:0]  step;

    always @(*) begin
        fwd_index = q_rd;
        for (i = 0; i < 4; i = i + 1) begin
            step = q_rd + i[1:0];
            if (fwd_match[step])
                fwd_index = step;
        end
    end

    wire        fwd_now     = |fwd_match;
    wire        word_used     = w_valid || hot_start;

    // A queued relink leaves only in a cycle without a walk or drain read,
    // without a forwarded word in use and without a whole-word write, so the
    // bank never sees a read and a write of one slot together. The queue's
    // read port follows the forwarding, so an unused forward lets only the
    // oldest entry leave.
    wire        head_queued = head_match != 4'd0;
    wire        idle_read   = quiet && !refill_want && count_q != 10'd0 && !(head_queued && head_ready);
    wire        deq         = q_used != 3'd0 && !loop_read && !head_read && !do_read && !direct_go &&
                              !(idle_read && head_match[q_rd]) &&
                              (!fwd_now || (!word_used && fwd_index == q_rd));
    wire        bank_read   = loop_read || head_read || do_read || idle_read;

    assign q_read_index = fwd_now ? fwd_index : q_rd;

    // ---------------------------------------------------------------- bank and handle blocks
    wire [107:0] bank_data;
    wire [26:0]  hand_data;
    wire [107:0] word_now  = {bank_data[107:45], fwd_now ? q_data[17:9] : bank_data[44:36],
                              bank_data[35:9], fwd_now ? q_data[8:0] : bank_data[8:0]};
    wire [8:0]   loop_next = word_now[44:36];
    wire [8:0]   alt_addr  = do_read ? c_slot : head;
    wire [8:0]   read_addr = loop_read ? loop_next : alt_addr;

    wire [107:0] bank_wdata = {direct_word[107:45], direct_go ? direct_word[44:36] : q_data[17:9],
                               direct_word[35:9], direct_go ? direct_word[8:0] : q_data[8:0]};

    ram_sdp_bytes #(.BYTES(12), .DEPTH(512), .ABITS(9)) u_bank (
        .clk   (clk),
        .we    (deq || direct_go),
        .wbyte (direct_go ? 12'hFFF : RELINK_GROUPS),
        .waddr (direct_go ? direct_slot : q_slot[q_rd]),
        .wdata (bank_wdata),
        .re    (bank_read),
        .raddr (read_addr),
        .rdata (bank_data)
    );

    // handle writes go straight to the block when a command is taken, in a
    // cycle without a handle read
    reg          hand_we;
    reg  [8:0]   hand_waddr;
    reg  [20:0]  hand_wdata;
    reg  [26:0]  hand_wflip;
    wire [5:0]   hand_check;

    always @(*) begin
        hand_we    = 1'b0;
        hand_waddr = clear_slot;
        hand_wdata = {11'd0, clear_slot + 9'd1, 1'b0};
        hand_wflip = 27'd0;
        if (clearing) begin
            hand_we = 1'b1;
        end else if (do_insert) begin
            hand_we    = 1'b1;
            hand_waddr = new_slot;
            hand_wdata = {c_handle, 1'b1};
            hand_wflip = handle_flip;
        end else if (do_remove) begin
            hand_we    = 1'b1;
            hand_waddr = found_slot;
            hand_wdata = {11'd0, free_0, 1'b0};
            hand_wflip = handle_flip;
        end
    end

    ecc_secded_enc #(.DW(21), .CW(6)) u_hand_enc (
        .data  (hand_wdata),
        .check (hand_check)
    );

    wire [8:0] hand_raddr = refill_read ? free_last : read_addr;

    ram_sdp #(.WIDTH(27), .DEPTH(512), .ABITS(9), .NO_COLLISION(1)) u_handle (
        .clk   (clk),
        .we    (hand_we),
        .waddr (hand_waddr),
        .wdata ({hand_wdata, hand_check} ^ hand_wflip),
        .re    (bank_read || refill_read),
        .raddr (hand_raddr),
        .rdata (hand_data)
    );

    // ---------------------------------------------------------------- W stage compare
    wire match_now = k_all || (word_now[107:92] == k_comm &&
                               (k_any_src || word_now[91:76] == k_src) &&
                               (k_any_tag || word_now[75:45] == k_tag));

    // ---------------------------------------------------------------- K stage check
    // Only the stamp is corrected here, for a head removal's successor and
    // the drain scan. A walk word with a single-bit error ends the walk, and
    // the store repairs it through its own corrector.
    wire [99:0] k_data_fixed;
    wire        k_single;
    wire        k_double;

    ecc_secded_dec #(.DW(100), .CW(8)) u_bank_dec (
        .data      (k_word[107:8]),
        .check     (k_word[7:0]),
        .corrected (k_data_fixed),
        .single    (k_single),
        .double    (k_double)
    );

    wire [27:0] k_stamp = k_data_fixed[27:0];

    wire [20:0] k_hdata_fixed;
    wire        k_hsingle;
    wire        k_hdouble;

    ecc_secded_dec #(.DW(21), .CW(6)) u_hand_dec (
        .data      (k_hword[26:6]),
        .check     (k_hword[5:0]),
        .corrected (k_hdata_fixed),
        .single    (k_hsingle),
        .double    (k_hdouble)
    );

    wire        k_clean      = !k_single && !k_double;
    wire        walk_fix     = k_walk && k_single;
    wire        walk_bad     = k_walk && k_double;
    wire        walk_found   = k_walk && k_clean && k_match;
    wire        walk_none    = k_walk && k_clean && !k_match && k_last;
    wire        walk_on      = k_walk && k_clean && !k_match && !k_last;
    wire        walk_end     = walk_fix || walk_bad || walk_found || walk_none;
    wire        succ_check   = k_valid && k_kind == KIND_SUCC && k_found_prev;
    wire        read_done    = k_valid && k_kind == KIND_READ;
    wire        refill_done  = k_valid && k_kind == KIND_REFILL;
    wire        refill_take  = refill_done && !refill_cancel && !k_hdouble;

    // ---------------------------------------------------------------- pipeline registers
    always @(posedge clk) begin
        fwd_match <= 4'd0;
        for (i = 0; i < 4; i = i + 1)
            if (q_valid[i] && q_slot[i] == read_addr && bank_read)
                fwd_match[i] <= 1'b1;

        head_ready <= !rst && idle_read;

        // W stage
        w_valid <= !rst && !clearing &&
                   (((loop_read || head_read) && !(k_walk && !k_clean)) || do_read || refill_read);
        w_kind  <= do_read ? KIND_READ : refill_read ? KIND_REFILL : KIND_WALK;
        w_slot  <= refill_read ? free_last : read_addr;
        w_pos   <= loop_read ? w_pos_now + 10'd1 : 10'd1;
        w_last  <= loop_read ? (w_pos_now + 10'd1 == count_q) : (count_q == 10'd1);

        // K stage
        k_valid      <= !rst && !clearing && (w_valid || hot_start) && !(w_walk && k_walk && !k_clean);
        k_kind       <= (w_walk && k_walk && k_match) ? KIND_SUCC : hot_start ? KIND_WALK : w_kind;
        k_found_prev <= walk_found;
        k_word       <= word_now;
        k_hword      <= hand_data;
        k_slot       <= w_slot_now;
        k_pos        <= w_pos_now;
        k_last       <= w_last_now;
        k_match      <= match_now;
    end

    // ---------------------------------------------------------------- walk, removal and insert state
    always @(posedge clk) begin
        corrected   <= 1'b0;
        uncorrected <= 1'b0;
        res_valid   <= 1'b0;

        if (rst) begin
            clearing      <= 1'b1;
            clear_slot    <= 9'd0;
            walking       <= 1'b0;
            direct_wait   <= 1'b0;
            q_valid       <= 4'd0;
            q_wr          <= 2'd0;
            q_rd          <= 2'd0;
            q_used        <= 3'd0;
            count_q       <= 10'd0;
            free_count_q  <= 10'd0;
            free_known    <= 2'd0;
            refill_busy   <= 1'b0;
            broken_q      <= 1'b0;
            head_stamp_q  <= 28'd0;
        end else begin
            // ------------------------------------------------ queue
            if (enq) begin
                q_valid[q_wr] <= 1'b1;
                q_slot[q_wr]  <= enq_slot;
                q_wr          <= q_wr + 2'd1;
            end
            if (deq) begin
                q_valid[q_rd] <= 1'b0;
                q_rd          <= q_rd + 2'd1;
            end
            q_used <= q_used + {2'd0, enq} - {2'd0, deq};

            // ------------------------------------------------ whole-word write
            direct_wait <= direct_want && !direct_go;
            if (do_write && c_slot == tail) begin
                tail_next <= c_next;
                tail_low  <= {c_stamp[0], c_check};
            end

            // ------------------------------------------------ walk
            if (do_walk) begin
                if (count_q == 10'd0) begin
                    res_valid    <= 1'b1;
                    res_end      <= END_NONE;
                    res_fix      <= 1'b0;
                    res_position <= 9'd0;
                end else begin
                    walking <= 1'b1;
                end
            end

            if (walk_on) begin
                pred_low  <= k_word[8:0];
                pred_slot <= k_slot;
            end

            if (walk_end) begin
                walking      <= 1'b0;
                res_valid    <= 1'b1;
                res_fix      <= walk_fix;
                res_slot     <= k_slot;
                res_position <= k_pos[9] ? 9'h1FF : k_pos[8:0];
                found_slot   <= k_slot;
                found_pos    <= k_pos;
                found_next   <= k_word[44:36];
                found_last   <= k_last;
                if (walk_bad) begin
                    res_end     <= END_BANK;
                    broken_q    <= 1'b1;
                    uncorrected <= 1'b1;
                end else if (walk_fix) begin
                    res_end   <= END_NONE;
                    corrected <= 1'b1;
                end else if (walk_none) begin
                    res_end <= END_NONE;
                end else if (k_hdouble) begin
                    res_end     <= END_HANDLE;
                    uncorrected <= 1'b1;
                end else begin
                    res_end   <= END_MATCH;
                    corrected <= k_hsingle;
                end
            end

            // the successor's stamp for a head removal
            if (succ_check) begin
                succ_stamp <= k_stamp;
                if (k_double) begin
                    broken_q    <= 1'b1;
                    uncorrected <= 1'b1;
                end
            end

            // ------------------------------------------------ drain read
            if (read_done) begin
                res_valid    <= 1'b1;
                res_fix      <= k_single;
                res_slot     <= k_slot;
                res_position <= 9'd0;
                res_live     <= k_hdata_fixed[0];
                res_end      <= k_hdouble ? END_HANDLE : k_double ? END_BANK : END_MATCH;
                corrected    <= (k_single && k_hdata_fixed[0]) || k_hsingle;
                uncorrected  <= (k_double && k_hdata_fixed[0] && !k_hdouble) || k_hdouble;
            end

            // ------------------------------------------------ removal
            if (do_remove) begin
                count_q <= count_q - 10'd1;
                if (remove_head) begin
                    head         <= found_next;
                    head_stamp_q <= succ_stamp;
                end else if (found_last) begin
                    tail      <= pred_slot;
                    tail_next <= enq_next;
                    tail_low  <= enq_low;
                end
            end

            // ------------------------------------------------ insert
            if (do_insert) begin
                count_q      <= count_q + 10'd1;
                tail         <= new_slot;
                tail_next    <= direct_word[44:36];
                tail_low     <= direct_word[8:0];
                res_valid    <= 1'b1;
                res_end      <= END_MATCH;
                res_fix      <= 1'b0;
                res_slot     <= new_slot;
                res_position <= 9'd0;
                if (!insert_link) begin
                    head         <= new_slot;
                    head_stamp_q <= c_stamp;
                end
            end

            // ------------------------------------------------ free chain
            refill_cancel <= refill_cancel && refill_busy;
            if (refill_read) begin
                refill_busy   <= 1'b1;
                refill_cancel <= 1'b0;
            end
            if (refill_done) begin
                refill_busy <= 1'b0;
                corrected   <= k_hsingle;
                if (k_hdouble) begin
                    broken_q    <= 1'b1;
                    uncorrected <= 1'b1;
                end
            end

            if (take_slot) begin
                free_count_q <= free_count_q - 10'd1;
                free_0       <= free_1;
                free_1       <= free_2;
                free_known   <= free_known - 2'd1;
                refill_cancel <= 1'b1;
            end else if (do_remove) begin
                free_count_q  <= free_count_q + 10'd1;
                free_0        <= found_slot;
                free_1        <= free_0;
                free_2        <= free_1;
                free_known    <= (free_count_q == 10'd0) ? 2'd1 :
                                 (free_known == 2'd3) ? 2'd3 : free_known + 2'd1;
                refill_cancel <= 1'b1;
            end else if (refill_take) begin
                case (free_known)
                    2'd1:    free_1 <= k_hdata_fixed[9:1];
                    default: free_2 <= k_hdata_fixed[9:1];
                endcase
                free_known <= free_known + 2'd1;
            end

            // ------------------------------------------------ clear
            if (do_clear) begin
                clearing    <= 1'b1;
                clear_slot  <= 9'd0;
                walking     <= 1'b0;
                direct_wait <= 1'b0;
                q_valid     <= 4'd0;
                q_rd        <= q_wr;
                q_used      <= 3'd0;
            end
            if (clearing) begin
                clear_slot <= clear_slot + 9'd1;
                if (clear_slot == 9'd511) begin
                    clearing     <= 1'b0;
                    count_q      <= 10'd0;
                    free_count_q <= 10'd512;
                    free_0       <= 9'd0;
                    free_1       <= 9'd1;
                    free_2       <= 9'd2;
                    free_known   <= 2'd3;
                    refill_busy  <= 1'b0;
                    broken_q     <= 1'b0;
                end
            end
        end
    end

    // ---------------------------------------------------------------- result fields
    // The fields leave as read, with the stamp and handle corrected, so a
    // word that ends with res_fix is repaired by the store.
    always @(posedge clk) begin
        if ((k_walk && (k_match || k_last || k_single)) || read_done) begin
            res_comm   <= k_word[107:92];
            res_src    <= k_word[91:76];
            res_tag    <= k_word[75:45];
            res_next   <= k_word[44:36];
            res_check  <= k_word[7:0];
            res_stamp  <= k_stamp;
            res_handle <= k_hdata_fixed[20:1];
        end
    end

    // ---------------------------------------------------------------- outputs
    // A READ may follow a READ at once, for the drain's slot scan.
    assign ready      = !rst && !(c_valid && c_op != OP_READ) && !walking && !clearing && free_ok &&
                        !direct_wait && q_used != 3'd4;
    assign count      = count_q;
    assign free_count = free_count_q;
    assign head_stamp = head_stamp_q;
    assign broken     = broken_q;
    assign settled    = !c_valid && !walking && !clearing && !direct_wait && q_used == 3'd0 &&
                        !w_valid && !k_valid;

    wire unused = &{1'b0, scrub_q, k_hdata_fixed[20:10], k_data_fixed[99:28]};

endmodule

`default_nettype wire
