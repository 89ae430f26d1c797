// ============================================================================
// pass_side.v : batched-pass bucket side, central part
// ============================================================================
`default_nettype none

module pass_side #(
    parameter KEYS = 4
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

    localparam LANES    = 8;
    localparam RECEIVES = 16;
    localparam PASSES   = 8;
    localparam WINDOW   = 32;
    localparam FIFO_W   = 93;

    localparam [1:0] OP_INSERT = 2'd0;
    localparam [1:0] OP_MATCH  = 2'd1;
    localparam [1:0] OP_DRAIN  = 2'd2;

    localparam [2:0] L_PASS   = 3'd0;
    localparam [2:0] L_TAKE   = 3'd1;
    localparam [2:0] L_REMOVE = 3'd2;
    localparam [2:0] L_INSERT = 3'd3;
    localparam [2:0] L_CLOSE  = 3'd4;
    localparam [2:0] L_READ   = 3'd5;
    localparam [2:0] L_CLEAR  = 3'd6;
    localparam [2:0] L_UNTAKE = 3'd7;

    localparam [1:0] END_ERROR = 2'd3;

    localparam [27:0] STAMP_SPAN = 28'h800_0000;

    localparam [4:0] S_INIT_WAIT = 5'd0;
    localparam [4:0] S_INIT      = 5'd1;
    localparam [4:0] S_IDLE      = 5'd2;
    localparam [4:0] S_INSERT    = 5'd3;
    localparam [4:0] S_MATCH     = 5'd4;
    localparam [4:0] S_WINDOW    = 5'd5;
    localparam [4:0] S_WTAKE     = 5'd6;
    localparam [4:0] S_DR_WAIT   = 5'd7;
    localparam [4:0] S_DR_PICK   = 5'd8;
    localparam [4:0] S_DR_READ   = 5'd9;
    localparam [4:0] S_DR_PASS   = 5'd10;
    localparam [4:0] S_DR_RECORD = 5'd11;
    localparam [4:0] S_DR_REMOVE = 5'd12;
    localparam [4:0] S_DR_CLOSE  = 5'd13;
    localparam [4:0] S_DR_FINISH = 5'd14;
    localparam [4:0] S_SCAN      = 5'd15;
    localparam [4:0] S_SCAN_WAIT = 5'd16;
    localparam [4:0] S_SCAN_READ = 5'd17;
    localparam [4:0] S_DR_CLEAR  = 5'd18;

    localparam [1:0] OWN_COMMAND = 2'd0;
    localparam [1:0] OWN_REFILL  = 2'd1;
    localparam [1:0] OWN_FETCH   = 2'd2;

    function [2:0] fold;
        input [15:0] src;
        fold = src[2:0] ^ src[5:3] ^ src[8:6] ^ src[11:9] ^ src[14:12] ^ {2'b00, src[15]};
    endfunction

    // a is older than b when the difference lies in the upper half
    /* verilator lint_off UNUSEDSIGNAL */
    function older;
        input [27:0] a;
        input [27:0] b;
        reg   [27:0] d;
        begin
            d     = a - b;
            older = d[27];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    genvar g;

    // ---------------------------------------------------------------- lane command bus
    // One command leaves per cycle. PASS, CLOSE and CLEAR can address several
    // lanes at once, and each lane drops its valid bit when it takes it.
    reg  [LANES-1:0]      lc_valid;
    reg  [2:0]            lc_op;
    reg  [LANES*KEYS-1:0] lc_keys;
    reg  [3:0]            lc_record;
    reg  [LANES-1:0]      lc_pass;
    reg  [8:0]            lc_slot;
    reg  [15:0]           lc_comm;
    reg  [15:0]           lc_src;
    reg  [30:0]           lc_tag;
    reg  [27:0]           lc_stamp;
    reg  [LANES-1:0]      lc_inject;
    reg                   lc_inject_double;
    reg  [2:0]            lc_inject_select;

    // ---------------------------------------------------------------- key and bound buses
    reg  [15:0]       kb_comm    [0:KEYS-1];
    reg  [15:0]       kb_src     [0:KEYS-1];
    reg  [30:0]       kb_tag     [0:KEYS-1];
    reg  [KEYS-1:0]   kb_any_src;
    reg  [KEYS-1:0]   kb_any_tag;
    reg  [KEYS-1:0]   kb_all;
    reg  [LANES-1:0]  kb_lanes   [0:KEYS-1];
    reg  [KEYS-1:0]   bd_keys;
    reg  [KEYS-1:0]   bd_on;
    reg  [27:0]       bd_stamp   [0:KEYS-1];

    wire [16*KEYS-1:0] key_comm_bus;
    wire [16*KEYS-1:0] key_src_bus;
    wire [31*KEYS-1:0] key_tag_bus;
    wire [28*KEYS-1:0] bound_stamp_bus;

    generate
        for (g = 0; g < KEYS; g = g + 1) begin : g_keys
            assign key_comm_bus[16*g +: 16]    = kb_comm[g];
            assign key_src_bus[16*g +: 16]     = kb_src[g];
            assign key_tag_bus[31*g +: 31]     = kb_tag[g];
            assign bound_stamp_bus[28*g +: 28] = bd_stamp[g];
        end
    endgenerate

    // ---------------------------------------------------------------- lanes
    wire [LANES-1:0]        ln_cmd_ready;
    wire [LANES-1:0]        ln_rec_valid;
    wire [LANES*4-1:0]      ln_rec_index;
    wire [LANES*KEYS-1:0]   ln_rec_match;
    wire [LANES*KEYS-1:0]   ln_rec_free;
    wire [LANES*KEYS-1:0]   ln_rec_end;
    wire [LANES*KEYS*2-1:0] ln_rec_reason;
    wire [LANES*9-1:0]      ln_rec_slot;
    wire [LANES*28-1:0]     ln_rec_stamp;
    wire [LANES*16-1:0]     ln_rec_src;
    wire [LANES*31-1:0]     ln_rec_tag;
    wire [LANES-1:0]        ln_pass_done;
    wire [LANES-1:0]        ln_release_valid;
    wire [LANES*9-1:0]      ln_release_slot;
    wire [LANES-1:0]        ln_head_valid;
    wire [LANES*9-1:0]      ln_head_slot;
    wire [LANES*28-1:0]     ln_head_stamp;
    wire [LANES-1:0]        ln_idle;
    wire [LANES-1:0]        ln_corrected;
    wire [LANES-1:0]        ln_uncorrected;
    wire [LANES-1:0]        ln_read_valid;
    wire [LANES*108-1:0]    ln_read_word;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            /* verilator lint_off PINCONNECTEMPTY */
            pass_lane #(
                .KEYS    (KEYS),
                .RECORDS (16)
            ) u_lane (
                .clk             (clk),
                .rst             (rst),
                .cmd_valid       (lc_valid[g]),
                .cmd_ready       (ln_cmd_ready[g]),
                .cmd_op          (lc_op),
                .cmd_keys        (lc_keys[KEYS*g +: KEYS]),
                .cmd_record      (lc_record),
                .cmd_pass        (lc_pass[g]),
                .cmd_slot        (lc_slot),
                .cmd_comm        (lc_comm),
                .cmd_src         (lc_src),
                .cmd_tag         (lc_tag),
                .cmd_stamp       (lc_stamp),
                .key_comm        (key_comm_bus),
                .key_src         (key_src_bus),
                .key_tag         (key_tag_bus),
                .key_any_src     (kb_any_src),
                .key_any_tag     (kb_any_tag),
                .key_all         (kb_all),
                .bound_valid     (bd_on),
                .bound_stamp     (bound_stamp_bus),
                .rec_valid       (ln_rec_valid[g]),
                .rec_pass        (),
                .rec_index       (ln_rec_index[4*g +: 4]),
                .rec_entry       (),
                .rec_match       (ln_rec_match[KEYS*g +: KEYS]),
                .rec_free        (ln_rec_free[KEYS*g +: KEYS]),
                .rec_end         (ln_rec_end[KEYS*g +: KEYS]),
                .rec_reason      (ln_rec_reason[2*KEYS*g +: 2*KEYS]),
                .rec_slot        (ln_rec_slot[9*g +: 9]),
                .rec_stamp       (ln_rec_stamp[28*g +: 28]),
                .rec_src         (ln_rec_src[16*g +: 16]),
                .rec_tag         (ln_rec_tag[31*g +: 31]),
                .pass_done       (ln_pass_done[g]),
                .release_valid   (ln_release_valid[g]),
                .release_slot    (ln_release_slot[9*g +: 9]),
                .count           (),
                .head_valid      (ln_head_valid[g]),
                .head_slot       (ln_head_slot[9*g +: 9]),
                .head_stamp      (ln_head_stamp[28*g +: 28]),
                .tail_slot       (),
                .idle            (ln_idle[g]),
                .ecc_corrected   (ln_corrected[g]),
                .ecc_uncorrected (ln_uncorrected[g]),
                .read_valid      (ln_read_valid[g]),
                .read_word       (ln_read_word[108*g +: 108]),
                .inject_arm      (lc_inject[g]),
                .inject_double   (lc_inject_double),
                .inject_select   (lc_inject_select)
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    // ---------------------------------------------------------------- record queues
    // Each lane's records with a match, and the last record of a pass, are
    // queued in arrival order. A lane reads one pass at a time and its next
    // pass waits for the resolve, so a queue never holds two passes.
    // Entry: source, tag, done, record index, slot, stamp, matches.
    reg  [4:0]              fq_wr [0:LANES-1];
    reg  [4:0]              fq_rd [0:LANES-1];
    wire [LANES*FIFO_W-1:0] fq_head;
    wire [LANES-1:0]        fq_push;
    wire [LANES*KEYS-1:0]   rec_error;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_queue
            wire [KEYS-1:0] error_keys;
            genvar k;
            for (k = 0; k < KEYS; k = k + 1) begin : g_error
                assign error_keys[k] = ln_rec_end[KEYS*g + k] &&
                                       ln_rec_reason[2*(KEYS*g + k) +: 2] == END_ERROR;
            end
            assign rec_error[KEYS*g +: KEYS] = ln_rec_valid[g] ? error_keys : {KEYS{1'b0}};

            // an entry with an uncorrectable word is never a candidate
            wire [KEYS-1:0] kept = (error_keys != 0) ? {KEYS{1'b0}} : ln_rec_match[KEYS*g +: KEYS];
            assign fq_push[g] = ln_rec_valid[g] && (kept != 0 || ln_pass_done[g]);

            ram_lut #(.WIDTH(FIFO_W), .DEPTH(16), .ABITS(4)) u_records (
                .clk   (clk),
                .we    (fq_push[g]),
                .waddr (fq_wr[g][3:0]),
                .wdata ({ln_rec_src[16*g +: 16], ln_rec_tag[31*g +: 31], ln_pass_done[g],
                         ln_rec_index[4*g +: 4], ln_rec_slot[9*g +: 9], ln_rec_stamp[28*g +: 28], kept}),
                .raddr (fq_rd[g][3:0]),
                .rdata (fq_head[FIFO_W*g +: FIFO_W])
            );
        end
    endgenerate

    // ---------------------------------------------------------------- release queues
    reg  [4:0]           rq_wr [0:LANES-1];
    reg  [4:0]           rq_rd [0:LANES-1];
    wire [LANES*9-1:0]   rq_head;
    reg  [LANES-1:0]     rq_any;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_release
            ram_lut #(.WIDTH(9), .DEPTH(16), .ABITS(4)) u_releases (
                .clk   (clk),
                .we    (ln_release_valid[g]),
                .waddr (rq_wr[g][3:0]),
                .wdata (ln_release_slot[9*g +: 9]),
                .raddr (rq_rd[g][3:0]),
                .rdata (rq_head[9*g +: 9])
            );
        end
    endgenerate

    always @(*) begin : release_flags
        integer b;
        for (b = 0; b < LANES; b = b + 1)
            rq_any[b] = rq_wr[b] != rq_rd[b];
    end

    // ---------------------------------------------------------------- receive table
    // A receive sits at its issue number modulo 16 from issue until its pass
    // closes. Pointers: issue (ri), turn (tp), fetch (fp), free (rf).
    reg  [4:0]          ri, tp, fp, rf;
    reg  [6:0]          r_qidx   [0:RECEIVES-1];
    reg  [2:0]          r_pass   [0:RECEIVES-1];
    reg  [2:0]          r_home   [0:RECEIVES-1];
    reg  [RECEIVES-1:0] r_any_src;
    reg  [RECEIVES-1:0] r_any_tag;
    reg  [RECEIVES-1:0] r_started;
    reg  [RECEIVES-1:0] r_wait;
    reg  [RECEIVES-1:0] r_bank;
    reg  [RECEIVES-1:0] r_taken;
    reg  [2:0]          r_lane   [0:RECEIVES-1];
    reg  [3:0]          r_index  [0:RECEIVES-1];
    reg  [8:0]          r_slot   [0:RECEIVES-1];
    reg  [RECEIVES-1:0] r_drop;
    reg  [RECEIVES-1:0] r_hok;

    wire [4:0] r_used = ri - rf;
    assign issued_valid = tp != ri;
    assign issued_op    = r_qidx[tp[3:0]];

    // ---------------------------------------------------------------- pass table
    // Passes in operation order: [ph, ps) started, ps the forming pass when
    // pa differs from it, pr the next to resolve.
    reg  [3:0]          ph, pr, ps, pa;
    reg  [4:0]          p_first  [0:PASSES-1];
    reg  [2:0]          p_count  [0:PASSES-1];
    reg  [LANES-1:0]    p_lanes  [0:PASSES-1];
    reg  [LANES-1:0]    p_bits   [0:PASSES-1];
    reg  [PASSES-1:0]   p_resolved;
    reg  [KEYS-1:0]     p_error  [0:PASSES-1];

    wire        forming   = ps != pa;
    wire [2:0]  fm        = ps[2:0];
    wire [3:0]  pass_used = pa - ph;

    // ---------------------------------------------------------------- lane state
    reg  [LANES-1:0]  reading;
    reg  [2:0]        rd_pass [0:LANES-1];
    reg  [LANES-1:0]  unsettled;
    reg  [1:0]        held    [0:LANES-1];
    reg  [LANES-1:0]  lbit;
    reg  [LANES-1:0]  fin;
    reg  [5:0]        win_lane [0:LANES-1];
    reg  [9:0]        freed_wait [0:LANES-1];

    // ---------------------------------------------------------------- free chains
    reg  [8:0]       free_head    [0:LANES-1];
    reg  [8:0]       free_next    [0:LANES-1];
    reg  [9:0]       free_count   [0:LANES-1];
    reg  [LANES-1:0] free_next_ok;
    reg  [LANES-1:0] refill_pending;
    reg  [LANES-1:0] free_bad;

    reg  [27:0] next_stamp;
    reg  [12:0] live;

    // ---------------------------------------------------------------- window headers
    // Stored headers whose INSERT has not gone to their lane, in stamp order.
    // Stamps run without gaps, so an entry's stamp follows from its place.
    // Entry: slot, comm, src, tag. Every held header retired after the
    // oldest receive that holds it was fetched, at most 28 operations
    // earlier, so 32 entries never fill and an insert never waits on a
    // receive behind it.
    reg  [5:0]          wl_head, wl_tail;
    reg  [WINDOW-1:0]   wl_taken;
    reg  [5:0]          ws;
    wire [71:0]         wl_word;
    wire [5:0]          wl_count = wl_tail - wl_head;

    // ---------------------------------------------------------------- command state
    reg  [4:0]   state;
    reg  [11:0]  init_count;
    reg          init_answer;
    reg  [15:0]  key_comm;
    reg  [15:0]  key_src;
    reg  [30:0]  key_tag;
    reg  [19:0]  key_handle;
    reg  [6:0]   key_op_tag;
    wire [2:0]   key_lane = fold(key_src);

    // ---------------------------------------------------------------- insert checks
    wire [27:0] room;
    wire        next_known = free_next_ok[key_lane] || free_count[key_lane] == 10'd1;
    wire        ins_go = state == S_INSERT && wl_count != WINDOW && free_count[key_lane] != 10'd0 &&
                         !free_bad[key_lane] && (live == 13'd0 || room != 28'd0) && next_known;

    ram_lut #(.WIDTH(72), .DEPTH(WINDOW), .ABITS(5)) u_window (
        .clk   (clk),
        .we    (ins_go),
        .waddr (wl_tail[4:0]),
        .wdata ({free_head[key_lane], key_comm, key_src, key_tag}),
        .raddr ((state == S_WINDOW) ? ws[4:0] : wl_head[4:0]),
        .rdata (wl_word)
    );

    wire [8:0]  wl_slot  = wl_word[71:63];
    wire [15:0] wl_comm  = wl_word[62:47];
    wire [15:0] wl_src   = wl_word[46:31];
    wire [30:0] wl_tagf  = wl_word[30:0];
    wire [2:0]  wl_lane  = fold(wl_src);

    // ---------------------------------------------------------------- handle RAM
    // Layout: payload handle 20 (free slot: next free slot in [8:0]), live 1,
    // check 6, as in the serial store.
    reg          h_write;
    reg  [11:0]  h_write_addr;
    reg  [20:0]  h_write_data;
    reg          h_write_init;
    reg          h_read;
    reg  [11:0]  h_read_addr;
    reg  [1:0]   h_owner;
    reg  [3:0]   h_tag;
    wire [26:0]  h_word;
    wire [5:0]   h_check;
    reg  [26:0]  h_flip;
    reg  [26:0]  h_held;
    wire [20:0]  h_fixed;
    wire         h_single, h_double;

    ecc_secded_enc #(.DW(21), .CW(6)) u_handle_enc (
        .data  (h_write_data),
        .check (h_check)
    );

    ram_sdp #(.WIDTH(27), .DEPTH(4096), .ABITS(12)) u_handle (
        .clk   (clk),
        .we    (h_write),
        .waddr (h_write_addr),
        .wdata ({h_write_data, h_check} ^ h_flip),
        .re    (h_read),
        .raddr (h_read_addr),
        .rdata (h_word)
    );

    // The block RAM output is registered before the decoder, so a read is
    // decoded two cycles after it is issued.
    reg          h_read_1, h_read_2;
    reg  [1:0]   h_owner_1, h_owner_2;
    reg  [11:0]  h_addr_1, h_addr_2;
    reg  [3:0]   h_tag_1, h_tag_2;
    reg          h_ready;
    reg  [19:0]  h_value;
    reg          h_live;
    reg          h_bad;

    always @(posedge clk)
        h_held <= h_word;

    ecc_secded_dec #(.DW(21), .CW(6)) u_handle_dec (
        .data      (h_held[26:6]),
        .check     (h_held[5:0]),
        .corrected (h_fixed),
        .single    (h_single),
        .double    (h_double)
    );

    always @(posedge clk) begin
        h_read_1  <= !rst && h_read;
        h_read_2  <= !rst && h_read_1;
        h_owner_1 <= h_owner;
        h_owner_2 <= h_owner_1;
        h_addr_1  <= h_read_addr;
        h_addr_2  <= h_addr_1;
        h_tag_1   <= h_tag;
        h_tag_2   <= h_tag_1;
    end

    wire fetch_reads = (h_read && h_owner == OWN_FETCH) || (h_read_1 && h_owner_1 == OWN_FETCH) ||
                       (h_read_2 && h_owner_2 == OWN_FETCH);

    // handle words read ahead for each matched receive
    wire         fh_we = h_read_2 && h_owner_2 == OWN_FETCH;
    wire [20:0]  fh_word;
    ram_lut #(.WIDTH(21), .DEPTH(16), .ABITS(4)) u_fetched_handle (
        .clk   (clk),
        .we    (fh_we),
        .waddr (h_tag_2),
        .wdata ({h_double, h_fixed[20:1]}),
        .raddr (tp[3:0]),
        .rdata (fh_word)
    );

    // ---------------------------------------------------------------- bank reads
    // One READ is outstanding at a time. The lane returns the corrected word
    // and counts its errors. Its uncorrectable pulse for the READ comes one
    // cycle after the word, so the word waits a cycle for it. A walk that
    // starts right behind the READ can pulse in the same cycle, and the word
    // is then taken as bad, which the fence of that walk's error makes moot.
    reg          rd_busy;
    reg  [2:0]   rd_lane;
    reg          rw_early;
    reg  [99:0]  rw_early_data;
    reg          rw_valid;
    reg  [99:0]  rw_fixed;
    wire         rw_double = ln_uncorrected[rd_lane];

    always @(posedge clk) begin
        rw_early      <= !rst && rd_busy && ln_read_valid[rd_lane];
        rw_early_data <= ln_read_word[108*rd_lane + 8 +: 100];
        rw_valid      <= !rst && rw_early;
        rw_fixed      <= rw_early_data;
    end

    // source and tag of each receive's bank entry, for wildcard results
    wire         ff_we;
    wire [3:0]   ff_addr;
    wire [46:0]  ff_data;
    wire [46:0]  ff_word;
    ram_lut #(.WIDTH(47), .DEPTH(16), .ABITS(4)) u_entry_fields (
        .clk   (clk),
        .we    (ff_we),
        .waddr (ff_addr),
        .wdata (ff_data),
        .raddr (tp[3:0]),
        .rdata (ff_word)
    );

    // ---------------------------------------------------------------- error injection
    reg        arm_bank;
    reg        arm_bank_two;
    reg  [2:0] arm_bank_select;
    reg        arm_handle;
    reg        arm_handle_two;
    reg  [1:0] arm_handle_field;

    // bank fault position for the lanes: check, stamp, next, tag, src, comm
    reg  [2:0] bank_select;
    reg        bank_field;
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

    // handle flip by group: check, live, handle
    always @(*) begin
        h_flip = 27'd0;
        if (arm_handle && !h_write_init)
            case (arm_handle_field)
                2'd0:    h_flip = {25'd0, arm_handle_two, 1'b1};
                2'd1:    h_flip = {19'd0, arm_handle_two, 1'b1, 6'd0};
                2'd2:    h_flip = {18'd0, arm_handle_two, 1'b1, 7'd0};
                default: h_flip = 27'd0;
            endcase
    end

    // ---------------------------------------------------------------- resolve
    // The records of the oldest unresolved pass are merged across its lanes
    // oldest entry first. Each entry goes to the first key of the pass that
    // matched it and has no entry yet, which gives every key the oldest match
    // that no earlier key took. A lane's head record is used only when every
    // other lane of the pass has a useful head or has ended, and records that
    // no open key matched are dropped on the way.
    wire [2:0]       mp       = pr[2:0];
    wire             mg_on    = pr != ps && !p_resolved[mp];
    wire [LANES-1:0] mg_lanes = p_lanes[mp];
    reg  [KEYS-1:0]  asg;
    reg  [KEYS-1:0]  tk_pend;

    reg  [LANES-1:0] mg_useful;
    reg  [LANES-1:0] mg_junk;
    reg  [LANES-1:0] mg_wait;
    reg  [LANES-1:0] mg_open;

    always @(*) begin : merge_heads
        integer b;
        for (b = 0; b < LANES; b = b + 1) begin
            mg_open[b]   = mg_on && mg_lanes[b] && !fin[b];
            mg_useful[b] = mg_open[b] && fq_wr[b] != fq_rd[b] &&
                           (fq_head[FIFO_W*b +: KEYS] & ~asg) != 0;
            mg_junk[b]   = mg_open[b] && fq_wr[b] != fq_rd[b] &&
                           (fq_head[FIFO_W*b +: KEYS] & ~asg) == 0;
            mg_wait[b]   = mg_open[b] && !mg_useful[b];
        end
    end

    // oldest useful head, three levels
    reg  [3:0]  t1_on;
    reg  [2:0]  t1_lane [0:3];
    reg  [27:0] t1_stamp [0:3];
    reg  [1:0]  t2_on;
    reg  [2:0]  t2_lane [0:1];
    reg  [27:0] t2_stamp [0:1];
    reg  [2:0]  mg_lane;

    always @(*) begin : merge_tree
        integer j;
        reg [27:0] sa, sb;
        for (j = 0; j < 4; j = j + 1) begin
            sa = fq_head[FIFO_W*(2*j) + 4 +: 28];
            sb = fq_head[FIFO_W*(2*j+1) + 4 +: 28];
            t1_on[j] = mg_useful[2*j] || mg_useful[2*j+1];
            if (!mg_useful[2*j] || (mg_useful[2*j+1] && older(sb, sa))) begin
                t1_lane[j]  = 3'd1 + 3'd2 * j[2:0];
                t1_stamp[j] = sb;
            end else begin
                t1_lane[j]  = 3'd2 * j[2:0];
                t1_stamp[j] = sa;
            end
        end
        for (j = 0; j < 2; j = j + 1) begin
            t2_on[j] = t1_on[2*j] || t1_on[2*j+1];
            if (!t1_on[2*j] || (t1_on[2*j+1] && older(t1_stamp[2*j+1], t1_stamp[2*j]))) begin
                t2_lane[j]  = t1_lane[2*j+1];
                t2_stamp[j] = t1_stamp[2*j+1];
            end else begin
                t2_lane[j]  = t1_lane[2*j];
                t2_stamp[j] = t1_stamp[2*j];
            end
        end
        if (!t2_on[0] || (t2_on[1] && older(t2_stamp[1], t2_stamp[0])))
            mg_lane = t2_lane[1];
        else
            mg_lane = t2_lane[0];
    end

    wire [FIFO_W-1:0] mg_rec   = fq_head[FIFO_W*mg_lane +: FIFO_W];
    wire [KEYS-1:0]   mg_open_keys = mg_rec[KEYS-1:0] & ~asg;
    reg  [1:0]        mg_key;

    always @(*) begin : first_key
        integer k;
        mg_key = 2'd0;
        for (k = KEYS - 1; k >= 0; k = k - 1)
            if (mg_open_keys[k])
                mg_key = k[1:0];
    end

    wire        mg_step     = mg_on && mg_wait == 0 && mg_useful != 0;
    wire        mg_complete = mg_on && (mg_lanes & ~fin) == 0 && tk_pend == 0;
    wire [4:0]  mg_recv     = p_first[mp] + {3'd0, mg_key};
    assign      ff_we       = mg_step;
    assign      ff_addr     = mg_recv[3:0];
    assign      ff_data     = mg_rec[92:46];

    reg  [1:0]  tk_key;
    always @(*) begin : take_key
        integer k;
        tk_key = 2'd0;
        for (k = KEYS - 1; k >= 0; k = k - 1)
            if (tk_pend[k])
                tk_key = k[1:0];
    end
    wire [4:0]  tk_recv = p_first[mp] + {3'd0, tk_key};
    wire [2:0]  tk_lane = r_lane[tk_recv[3:0]];

    // ---------------------------------------------------------------- window holds
    // A stored header stays a window header while a started receive of its
    // lane is unresolved or resolved without a bank entry, because that
    // receive may still take it at its turn.
    reg  [LANES-1:0] lane_hold;
    always @(*) begin : holds
        integer b, i;
        for (b = 0; b < LANES; b = b + 1) begin
            lane_hold[b] = 1'b0;
            for (i = 0; i < RECEIVES; i = i + 1)
                if (r_started[i] && r_wait[i] && (r_any_src[i] || r_home[i] == b[2:0]))
                    lane_hold[b] = 1'b1;
        end
    end

    // ---------------------------------------------------------------- pass start
    reg  [LANES-1:0] start_free;
    always @(*) begin : start_lanes
        integer b;
        for (b = 0; b < LANES; b = b + 1)
            start_free[b] = !reading[b] && !unsettled[b] && held[b] != 2'd2 && win_lane[b] == 6'd0;
    end
    reg  [RECEIVES-1:0] start_member;
    always @(*) begin : start_receives
        integer i;
        reg [3:0] offset;
        for (i = 0; i < RECEIVES; i = i + 1) begin
            offset = i[3:0] - p_first[fm][3:0];
            start_member[i] = offset < {1'b0, p_count[fm]};
        end
    end
    wire             start_want = forming && (p_lanes[fm] & ~start_free) == 0;

    reg  [LANES*KEYS-1:0] start_keys;
    always @(*) begin : start_key_masks
        integer b, k;
        for (b = 0; b < LANES; b = b + 1)
            for (k = 0; k < KEYS; k = k + 1)
                start_keys[KEYS*b + k] = kb_lanes[k][b] && (k < p_count[fm]);
    end

    // ---------------------------------------------------------------- issue
    wire             is_any_src = issue_src == 16'hFFFF;
    wire [2:0]       is_home    = fold(issue_src);
    wire [LANES-1:0] is_lanes   = is_any_src ? {LANES{1'b1}} : ({{(LANES-1){1'b0}}, 1'b1} << is_home);
    wire [1:0]       is_key     = forming ? p_count[fm][1:0] : 2'd0;
    wire             pass_on_bus = lc_valid != 0 && lc_op == L_PASS;

    assign issue_ready = !rst && state != S_INIT && state != S_INIT_WAIT && r_used != 5'd16 &&
                         !pass_on_bus &&
                         (forming ? p_count[fm] != KEYS : pass_used != PASSES);
    wire   issue_take  = issue_valid && issue_ready;

    // ---------------------------------------------------------------- turns and fetches
    reg         tc_pend;
    reg  [2:0]  tc_lane;
    reg         tc_bit;
    reg  [3:0]  tc_index;
    reg         tc_inject;

    wire [3:0]  tr      = tp[3:0];
    wire [2:0]  tr_pass = r_pass[tr];
    wire [4:0]  tr_key  = tp - p_first[tr_pass];
    // A MATCH is answered in the cycle it is taken when its receive is
    // ready, so the turn fields come from the command port in S_IDLE.
    wire [6:0]  tn_op_tag = (state == S_IDLE) ? cmd_op_tag : key_op_tag;
    wire [15:0] tn_comm   = (state == S_IDLE) ? cmd_comm   : key_comm;
    wire [15:0] tn_src    = (state == S_IDLE) ? cmd_src    : key_src;
    wire [30:0] tn_tag    = (state == S_IDLE) ? cmd_tag    : key_tag;
    wire        tr_here  = issued_valid && r_qidx[tr] == tn_op_tag && r_started[tr];
    wire        tr_ready = tr_here && p_resolved[tr_pass];
    wire        tr_error = p_error[tr_pass][tr_key[1:0]];
    wire        tr_fetched = r_hok[tr];
    // A bank entry is final once its key has it and its TAKE is out, so the
    // turn need not wait for the rest of the pass.
    wire        tn_bank    = tr_here && !tr_error && r_bank[tr] && r_taken[tr] && tr_fetched && !tc_pend &&
                             (state == S_MATCH || (state == S_IDLE && cmd_valid && cmd_op == OP_MATCH));

    wire [4:0]  fp_lead  = fp - tp;
    wire [4:0]  ri_lead  = ri - tp;
    wire        fp_stale = fp_lead > ri_lead;
    wire [3:0]  fr       = fp[3:0];
    wire        f_on     = !fp_stale && fp != ri && r_started[fr] && (r_bank[fr] || p_resolved[r_pass[fr]]);

    // ---------------------------------------------------------------- pass close
    wire [2:0]  mh       = ph[2:0];
    wire [4:0]  fin_done = tp - p_first[mh];
    reg  [2:0]  fk;
    wire [4:0]  fk_recv  = p_first[mh] + {2'd0, fk};
    wire        close_on = ph != ps && p_resolved[mh] && fin_done >= {2'd0, p_count[mh]} &&
                           !tc_pend && !fetch_reads;

    // ---------------------------------------------------------------- stamp room
    reg  [3:0]  os_index;
    reg         os_on;
    reg  [27:0] os_min;
    reg  [27:0] os_base;
    reg  [27:0] oldest_q;
    wire [27:0] wl_stamp = next_stamp - {22'd0, wl_count};
    assign      room     = {~oldest_q[27], oldest_q[26:0]} - next_stamp;

    // ---------------------------------------------------------------- settling
    reg  [2:0]  quiet;
    reg         held_none;
    always @(*) begin : held_scan
        integer b;
        held_none = 1'b1;
        for (b = 0; b < LANES; b = b + 1)
            if (freed_wait[b] != 10'd0 || held[b] != 2'd0)
                held_none = 1'b0;
    end
    wire side_quiet = pass_used == 4'd0 && wl_count == 6'd0 && rq_any == 0 && lc_valid == 0 &&
                      (&ln_idle) && !rd_busy && !tc_pend && held_none && quiet == 3'd7;
    assign settled = side_quiet;

    // ---------------------------------------------------------------- drain registers
    reg  [LANES-1:0] broken;
    reg  [2:0]   d_lane;
    reg  [8:0]   d_slot;
    reg          d_ok;
    reg          d_bit;
    reg  [3:0]   d_index;
    reg  [62:0]  word_fields;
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
            if (ln_head_valid[b] && !broken[b] &&
                (!gp_on || older(ln_head_stamp[28*b +: 28], ln_head_stamp[28*gp_lane +: 28]))) begin
                gp_on   = 1'b1;
                gp_lane = b[2:0];
            end
    end

    // ---------------------------------------------------------------- answers
    reg          a_valid;
    reg  [1:0]   a_status;
    reg          a_bad;
    reg  [62:0]  a_fields;
    reg  [19:0]  a_handle;

    // ---------------------------------------------------------------- ECC counts
    reg  [2:0]   ecc_pending_c, ecc_pending_u;
    reg  [3:0]   pulses_c, pulses_u;

    always @(*) begin : pulse_sum
        integer b;
        pulses_c = 4'd0;
        pulses_u = 4'd0;
        for (b = 0; b < LANES; b = b + 1) begin
            pulses_c = pulses_c + {3'd0, ln_corrected[b]};
            pulses_u = pulses_u + {3'd0, ln_uncorrected[b]};
        end
        pulses_c = pulses_c + {3'd0, h_read_2 && h_single};
        pulses_u = pulses_u + {3'd0, h_read_2 && h_double};
    end

    wire accept = cmd_valid && cmd_ready;
    assign cmd_ready = !rst && state == S_IDLE;

    // ---------------------------------------------------------------- sequencing
    always @(posedge clk) begin : sequencing
        integer b, i, k;
        reg       bus_taken;
        reg       hw_taken;
        reg       hr_taken;
        reg [2:0] rl;
        reg       rl_on;
        reg       refill_on;
        reg [2:0] refill_bank;
        reg       seen;
        reg [2:0] from;
        reg [KEYS*PASSES-1:0] errors;
        reg [9:0] freed_new [0:LANES-1];
        reg [5:0] win_new   [0:LANES-1];

        bus_taken = !(((lc_valid & ~ln_cmd_ready) == 0));
        hw_taken  = 1'b0;
        hr_taken  = 1'b0;

        a_valid   <= 1'b0;
        lc_valid  <= lc_valid & ~ln_cmd_ready;
        lc_inject <= {LANES{1'b0}};
        h_write   <= 1'b0;
        h_write_init <= 1'b0;
        h_read    <= 1'b0;
        h_owner   <= OWN_COMMAND;

        // ---------------------------------------------------- handle read returns
        if (h_read_2 && h_owner_2 == OWN_COMMAND) begin
            h_ready <= 1'b1;
            h_value <= h_fixed[20:1];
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
        if (fh_we)
            r_hok[h_tag_2] <= 1'b1;

        if (rst) begin
            state          <= S_INIT;
            init_count     <= 12'd0;
            init_answer    <= 1'b0;
            lc_valid       <= {LANES{1'b0}};
            h_ready        <= 1'b0;
            refill_pending <= {LANES{1'b0}};
            quiet          <= 3'd0;
            ri <= 5'd0; tp <= 5'd0; fp <= 5'd0; rf <= 5'd0;
            ph <= 4'd0; pr <= 4'd0; ps <= 4'd0; pa <= 4'd0;
            r_started  <= {RECEIVES{1'b0}};
            r_wait     <= {RECEIVES{1'b0}};
            p_resolved <= {PASSES{1'b0}};
            reading    <= {LANES{1'b0}};
            unsettled  <= {LANES{1'b0}};
            lbit       <= {LANES{1'b0}};
            fin        <= {LANES{1'b0}};
            asg        <= {KEYS{1'b0}};
            tk_pend    <= {KEYS{1'b0}};
            bd_on      <= {KEYS{1'b0}};
            bd_keys    <= {KEYS{1'b0}};
            kb_all     <= {KEYS{1'b0}};
            tc_pend    <= 1'b0;
            fk         <= 3'd0;
            rd_busy    <= 1'b0;
            wl_head    <= 6'd0;
            wl_tail    <= 6'd0;
            wl_taken   <= {WINDOW{1'b0}};
            arm_bank   <= 1'b0;
            arm_handle <= 1'b0;
            ecc_pending_c <= 3'd0;
            ecc_pending_u <= 3'd0;
            broken     <= {LANES{1'b0}};
            sc_known   <= 1'b0;
            os_index   <= 4'd0;
            os_on      <= 1'b0;
            for (b = 0; b < LANES; b = b + 1) begin
                held[b]       <= 2'd0;
                win_lane[b]   <= 6'd0;
                freed_wait[b] <= 10'd0;
                fq_wr[b] <= 5'd0; fq_rd[b] <= 5'd0;
                rq_wr[b] <= 5'd0; rq_rd[b] <= 5'd0;
            end
        end else begin
            for (b = 0; b < LANES; b = b + 1) begin
                freed_new[b] = freed_wait[b];
                win_new[b]   = win_lane[b];
            end

            // ---------------------------------------------------- error arming
            if (h_write && arm_handle && !h_write_init)
                arm_handle <= 1'b0;
            if (inject_arm && inject_sel == 2'd1) begin
                arm_bank        <= bank_field;
                arm_bank_two    <= inject_double;
                arm_bank_select <= bank_select;
            end
            if (inject_arm && inject_sel == 2'd2) begin
                arm_handle       <= inject_group <= 3'd2;
                arm_handle_two   <= inject_double;
                arm_handle_field <= inject_group[1:0];
            end

            ecc_pending_c <= ecc_pending_c + pulses_c[2:0] - {2'd0, ecc_pending_c != 3'd0};
            ecc_pending_u <= ecc_pending_u + pulses_u[2:0] - {2'd0, ecc_pending_u != 3'd0};

            if (lc_valid != 0)
                quiet <= 3'd0;
            else if (quiet != 3'd7)
                quiet <= quiet + 3'd1;

            // ---------------------------------------------------- records
            for (b = 0; b < LANES; b = b + 1) begin
                if (fq_push[b])
                    fq_wr[b] <= fq_wr[b] + 5'd1;
                if (ln_rec_valid[b] && ln_pass_done[b])
                    reading[b] <= 1'b0;
                if (ln_release_valid[b])
                    rq_wr[b] <= rq_wr[b] + 5'd1;
            end

            for (i = 0; i < PASSES; i = i + 1)
                errors[KEYS*i +: KEYS] = p_error[i];
            for (b = 0; b < LANES; b = b + 1)
                errors[KEYS*rd_pass[b] +: KEYS] = errors[KEYS*rd_pass[b] +: KEYS] | rec_error[KEYS*b +: KEYS];
            for (i = 0; i < PASSES; i = i + 1)
                p_error[i] <= errors[KEYS*i +: KEYS];

            // bound of each any-source key, from the lowest lane reporting it
            for (k = 0; k < KEYS; k = k + 1) begin
                seen = 1'b0;
                from = 3'd0;
                for (b = LANES - 1; b >= 0; b = b - 1)
                    if (ln_rec_valid[b] && ln_rec_free[KEYS*b + k]) begin
                        seen = 1'b1;
                        from = b[2:0];
                    end
                if (seen && bd_keys[k] &&
                    (!bd_on[k] || older(ln_rec_stamp[28*from +: 28], bd_stamp[k]))) begin
                    bd_on[k]    <= 1'b1;
                    bd_stamp[k] <= ln_rec_stamp[28*from +: 28];
                end
            end

            // ---------------------------------------------------- resolve
            for (b = 0; b < LANES; b = b + 1)
                if (mg_junk[b] || (mg_step && mg_lane == b[2:0])) begin
                    fq_rd[b] <= fq_rd[b] + 5'd1;
                    if (fq_head[FIFO_W*b + 45])
                        fin[b] <= 1'b1;
                end
            if (mg_step) begin
                asg[mg_key]     <= 1'b1;
                tk_pend[mg_key] <= 1'b1;
                r_bank[mg_recv[3:0]]  <= 1'b1;
                r_lane[mg_recv[3:0]]  <= mg_lane;
                r_index[mg_recv[3:0]] <= mg_rec[44:41];
                r_slot[mg_recv[3:0]]  <= mg_rec[40:32];
            end
            if (mg_complete) begin
                p_resolved[mp] <= 1'b1;
                unsettled      <= unsettled & ~mg_lanes;
                asg            <= {KEYS{1'b0}};
                pr             <= pr + 4'd1;
                for (i = 0; i < RECEIVES; i = i + 1)
                    if (r_started[i] && r_pass[i] == mp && r_bank[i])
                        r_wait[i] <= 1'b0;
            end

            // ---------------------------------------------------- issue
            if (issue_take) begin
                r_qidx[ri[3:0]]    <= issue_op;
                r_home[ri[3:0]]    <= is_home;
                r_any_src[ri[3:0]] <= is_any_src;
                r_any_tag[ri[3:0]] <= issue_any_tag;
                r_started[ri[3:0]] <= 1'b0;
                r_wait[ri[3:0]]    <= 1'b1;
                r_bank[ri[3:0]]    <= 1'b0;
                r_taken[ri[3:0]]   <= 1'b0;
                r_drop[ri[3:0]]    <= 1'b0;
                r_hok[ri[3:0]]     <= 1'b0;
                kb_comm[is_key]    <= issue_comm;
                kb_src[is_key]     <= issue_src;
                kb_tag[is_key]     <= issue_tag;
                kb_any_src[is_key] <= is_any_src;
                kb_any_tag[is_key] <= issue_any_tag;
                kb_all[is_key]     <= 1'b0;
                kb_lanes[is_key]   <= is_lanes;
                ri <= ri + 5'd1;
                if (forming) begin
                    r_pass[ri[3:0]] <= fm;
                    p_count[fm]     <= p_count[fm] + 3'd1;
                    p_lanes[fm]     <= p_lanes[fm] | is_lanes;
                end else begin
                    r_pass[ri[3:0]]     <= pa[2:0];
                    p_first[pa[2:0]]    <= ri;
                    p_count[pa[2:0]]    <= 3'd1;
                    p_lanes[pa[2:0]]    <= is_lanes;
                    p_resolved[pa[2:0]] <= 1'b0;
                    p_error[pa[2:0]]    <= {KEYS{1'b0}};
                    pa <= pa + 4'd1;
                end
            end

            // ---------------------------------------------------- drop
            // A receive handed back before its turn. A bank entry that its
            // pass took is untaken when the pass closes.
            if (issue_drop && issued_valid) begin
                r_drop[tr] <= 1'b1;
                r_wait[tr] <= 1'b0;
                tp         <= tp + 5'd1;
            end

            // ---------------------------------------------------- commands
            case (state)
                S_INIT_WAIT: begin
                    if (side_quiet)
                        state <= S_INIT;
                end

                S_INIT: begin
                    if (init_count == 12'd0) begin
                        next_stamp     <= 28'd0;
                        live           <= 13'd0;
                        free_bad       <= {LANES{1'b0}};
                        broken         <= {LANES{1'b0}};
                        sc_known       <= 1'b0;
                        free_next_ok   <= {LANES{1'b1}};
                        refill_pending <= {LANES{1'b0}};
                        wl_head        <= 6'd0;
                        wl_tail        <= 6'd0;
                        wl_taken       <= {WINDOW{1'b0}};
                        for (b = 0; b < LANES; b = b + 1) begin
                            free_head[b]  <= 9'd0;
                            free_next[b]  <= 9'd1;
                            free_count[b] <= 10'd512;
                            win_new[b]    = 6'd0;
                        end
                    end
                    if (init_count == 12'd8 && !bus_taken) begin
                        bus_taken = 1'b1;
                        lc_valid <= {LANES{1'b1}};
                        lc_op    <= L_CLEAR;
                        init_count <= init_count + 12'd1;
                    end else if (init_count != 12'd8) begin
                        init_count <= init_count + 12'd1;
                    end
                    hw_taken = 1'b1;
                    h_write      <= 1'b1;
                    h_write_init <= 1'b1;
                    h_write_addr <= init_count;
                    h_write_data <= {11'd0, init_count[8:0] + 9'd1, 1'b0};
                    if (init_count == 12'd4095) begin
                        state    <= S_IDLE;
                        a_valid  <= init_answer;
                        a_status <= 2'd0;
                        a_bad    <= 1'b0;
                    end
                end

                S_IDLE: begin
                    if (accept) begin
                        key_comm   <= cmd_comm;
                        key_src    <= cmd_src;
                        key_tag    <= cmd_tag;
                        key_handle <= cmd_handle;
                        key_op_tag <= cmd_op_tag;
                        case (cmd_op)
                            OP_INSERT: state <= S_INSERT;
                            OP_MATCH:  state <= tn_bank ? S_IDLE : S_MATCH;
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
                // The header becomes a window header and is answered at once.
                S_INSERT: begin
                    if (ins_go) begin
                        hw_taken = 1'b1;
                        h_write      <= 1'b1;
                        h_write_addr <= {key_lane, free_head[key_lane]};
                        h_write_data <= {key_handle, 1'b1};
                        free_head[key_lane]    <= free_next[key_lane];
                        free_next_ok[key_lane] <= 1'b0;
                        free_count[key_lane]   <= free_count[key_lane] - 10'd1;
                        next_stamp <= next_stamp + 28'd1;
                        live       <= live + 13'd1;
                        wl_tail      <= wl_tail + 6'd1;
                        wl_taken[wl_tail[4:0]] <= 1'b0;
                        win_new[key_lane] = win_new[key_lane] + 6'd1;
                        a_valid  <= 1'b1;
                        a_status <= 2'd0;
                        a_bad    <= 1'b0;
                        state    <= S_IDLE;
                    end else if (free_count[key_lane] == 10'd0 && freed_wait[key_lane] == 10'd0) begin
                        a_valid  <= 1'b1;
                        a_status <= 2'd1;
                        a_bad    <= 1'b0;
                        state    <= S_IDLE;
                    end else if (free_count[key_lane] != 10'd0 && free_bad[key_lane]) begin
                        a_valid  <= 1'b1;
                        a_status <= 2'd3;
                        a_bad    <= 1'b0;
                        state    <= S_IDLE;
                    end else if (free_count[key_lane] != 10'd0 && live != 13'd0 && room == 28'd0) begin
                        a_valid  <= 1'b1;
                        a_status <= 2'd2;
                        a_bad    <= 1'b0;
                        state    <= S_IDLE;
                    end
                end

                // ---------------------------------------------------- turn of a receive
                S_MATCH: begin
                    if (tr_ready && tr_error) begin
                        r_drop[tr] <= 1'b1;
                        r_wait[tr] <= 1'b0;
                        tp         <= tp + 5'd1;
                        a_valid    <= 1'b1;
                        a_status   <= 2'd3;
                        a_bad      <= 1'b0;
                        state      <= S_IDLE;
                    end else if (tn_bank) begin
                        state <= S_IDLE;
                    end else if (tr_ready && !r_bank[tr]) begin
                        ws    <= wl_head;
                        state <= S_WINDOW;
                    end
                end

                // Window headers oldest first, one per cycle.
                S_WINDOW: begin
                    if (ws == wl_tail) begin
                        r_wait[tr] <= 1'b0;
                        tp         <= tp + 5'd1;
                        a_valid    <= 1'b1;
                        a_status   <= 2'd1;
                        a_bad      <= 1'b0;
                        state      <= S_IDLE;
                    end else if (!wl_taken[ws[4:0]] && wl_comm == key_comm &&
                                 (key_src == 16'hFFFF || wl_src == key_src) &&
                                 (r_any_tag[tr] || wl_tagf == key_tag)) begin
                        wl_taken[ws[4:0]]  <= 1'b1;
                        win_new[wl_lane] = win_new[wl_lane] - 6'd1;
                        d_lane   <= wl_lane;
                        d_slot   <= wl_slot;
                        a_fields <= {wl_comm, wl_src, wl_tagf};
                        hr_taken = 1'b1;
                        h_read      <= 1'b1;
                        h_ready     <= 1'b0;
                        h_read_addr <= {wl_lane, wl_slot};
                        state       <= S_WTAKE;
                    end else begin
                        ws <= ws + 6'd1;
                    end
                end

                // The taken window header is never inserted, and its slot
                // goes straight back to the free chain.
                S_WTAKE: begin
                    if (h_ready) begin
                        hw_taken = 1'b1;
                        h_write      <= 1'b1;
                        h_write_addr <= {d_lane, d_slot};
                        h_write_data <= {11'd0, free_head[d_lane], 1'b0};
                        free_head[d_lane]    <= d_slot;
                        free_next[d_lane]    <= free_head[d_lane];
                        free_next_ok[d_lane] <= 1'b1;
                        free_count[d_lane]   <= free_count[d_lane] + 10'd1;
                        live       <= live - 13'd1;
                        r_wait[tr] <= 1'b0;
                        tp         <= tp + 5'd1;
                        a_valid    <= 1'b1;
                        a_handle   <= h_value;
                        a_bad      <= h_bad;
                        a_status   <= h_bad ? 2'd3 : 2'd0;
                        state      <= S_IDLE;
                    end
                end

                // ---------------------------------------------------- drain
                S_DR_WAIT: begin
                    if (side_quiet)
                        state <= S_DR_PICK;
                end

                S_DR_PICK: begin
                    if (broken != {LANES{1'b0}} && !sc_known) begin
                        scan_lane <= bk_first;
                        scan_slot <= 9'd0;
                        sc_on     <= 1'b0;
                        sc_bad_on <= 1'b0;
                        state     <= S_SCAN;
                    end else if (sc_on && (!gp_on || older(sc_stamp, ln_head_stamp[28*gp_lane +: 28]))) begin
                        hw_taken = 1'b1;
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
                        if (!bus_taken) begin
                            bus_taken = 1'b1;
                            d_lane   <= gp_lane;
                            d_slot   <= ln_head_slot[9*gp_lane +: 9];
                            lc_valid <= {{(LANES-1){1'b0}}, 1'b1} << gp_lane;
                            lc_op    <= L_READ;
                            lc_slot  <= ln_head_slot[9*gp_lane +: 9];
                            rd_busy  <= 1'b1;
                            rd_lane  <= gp_lane;
                            kb_all   <= {{(KEYS-1){1'b0}}, 1'b1};
                            state    <= S_DR_READ;
                        end
                    end else if (sc_bad_on) begin
                        hw_taken = 1'b1;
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
                        state <= S_DR_CLEAR;
                    end else begin
                        a_valid  <= 1'b1;
                        a_status <= 2'd1;
                        a_bad    <= 1'b0;
                        state    <= S_IDLE;
                    end
                end

                // every entry of the scanned banks is out, so their lanes are emptied
                S_DR_CLEAR: begin
                    if (!bus_taken) begin
                        bus_taken = 1'b1;
                        lc_valid <= broken;
                        lc_op    <= L_CLEAR;
                        broken   <= {LANES{1'b0}};
                        sc_known <= 1'b0;
                        state    <= S_DR_WAIT;
                    end
                end

                S_DR_READ: begin
                    if (rw_valid) begin
                        rd_busy     <= 1'b0;
                        word_fields <= rw_fixed[99:37];
                        if (rw_double) begin
                            broken[d_lane] <= 1'b1;
                            sc_known       <= 1'b0;
                            state          <= S_DR_WAIT;
                        end else begin
                            hr_taken = 1'b1;
                            h_read      <= 1'b1;
                            h_ready     <= 1'b0;
                            h_read_addr <= {d_lane, d_slot};
                            state       <= S_DR_PASS;
                        end
                    end
                end

                S_DR_PASS: begin
                    if (!bus_taken) begin
                        bus_taken = 1'b1;
                        lc_valid  <= {{(LANES-1){1'b0}}, 1'b1} << d_lane;
                        lc_op     <= L_PASS;
                        lc_keys   <= {{(LANES*KEYS-1){1'b0}}, 1'b1} << (KEYS * d_lane);
                        bd_on     <= {KEYS{1'b0}};
                        bd_keys   <= {KEYS{1'b0}};
                        reading[d_lane] <= 1'b1;
                        held[d_lane]    <= held[d_lane] + 2'd1;
                        d_bit           <= lbit[d_lane];
                        lbit[d_lane]    <= !lbit[d_lane];
                        state     <= S_DR_RECORD;
                    end
                end

                // A head whose handle word reads as a free slot is not trusted,
                // and its bank goes to the slot scan without a REMOVE, because
                // removing it would return that slot to the free chain twice.
                S_DR_RECORD: begin
                    if (fq_wr[d_lane] != fq_rd[d_lane] && h_ready) begin
                        fq_rd[d_lane] <= fq_rd[d_lane] + 5'd1;
                        d_ok          <= fq_head[FIFO_W*d_lane] && (h_live || h_bad);
                        d_index       <= fq_head[FIFO_W*d_lane + 41 +: 4];
                        state         <= (fq_head[FIFO_W*d_lane] && (h_live || h_bad)) ? S_DR_REMOVE : S_DR_CLOSE;
                    end
                end

                S_DR_REMOVE: begin
                    if (!bus_taken) begin
                        bus_taken = 1'b1;
                        lc_valid  <= {{(LANES-1){1'b0}}, 1'b1} << d_lane;
                        lc_op     <= L_REMOVE;
                        lc_record <= d_index;
                        lc_pass[d_lane] <= d_bit;
                        freed_new[d_lane] = freed_new[d_lane] + 10'd1;
                        state     <= S_DR_CLOSE;
                    end
                end

                S_DR_CLOSE: begin
                    if (!bus_taken) begin
                        bus_taken = 1'b1;
                        lc_valid  <= {{(LANES-1){1'b0}}, 1'b1} << d_lane;
                        lc_op     <= L_CLOSE;
                        lc_pass[d_lane] <= d_bit;
                        held[d_lane] <= held[d_lane] - 2'd1;
                        if (d_ok) begin
                            state <= S_DR_FINISH;
                        end else begin
                            broken[d_lane] <= 1'b1;
                            sc_known       <= 1'b0;
                            state          <= S_DR_WAIT;
                        end
                    end
                end

                S_DR_FINISH: begin
                    if (h_ready) begin
                        a_valid  <= 1'b1;
                        a_fields <= word_fields;
                        a_handle <= h_value;
                        a_bad    <= h_bad;
                        a_status <= 2'd0;
                        live     <= live - 13'd1;
                        state    <= S_IDLE;
                    end
                end

                // ---------------------------------------------------- fenced slot scan
                S_SCAN: begin
                    hr_taken = 1'b1;
                    h_read      <= 1'b1;
                    h_ready     <= 1'b0;
                    h_read_addr <= {scan_lane, scan_slot};
                    state       <= S_SCAN_WAIT;
                end

                S_SCAN_WAIT: begin
                    if (h_ready) begin
                        scan_handle <= h_value;
                        if (h_bad) begin
                            if (!sc_bad_on) begin
                                sc_bad_on     <= 1'b1;
                                sc_bad_lane   <= scan_lane;
                                sc_bad_slot   <= scan_slot;
                                sc_bad_word   <= 63'd0;
                                sc_bad_handle <= h_value;
                            end
                            state <= S_SCAN_READ;
                        end else if (h_live) begin
                            if (!bus_taken) begin
                                bus_taken = 1'b1;
                                lc_valid <= {{(LANES-1){1'b0}}, 1'b1} << scan_lane;
                                lc_op    <= L_READ;
                                lc_slot  <= scan_slot;
                                rd_busy  <= 1'b1;
                                rd_lane  <= scan_lane;
                                state    <= S_SCAN_READ;
                            end
                        end else begin
                            state <= S_SCAN_READ;
                        end
                    end
                end

                // one slot done when its word is in, or at once when it was not read
                S_SCAN_READ: begin
                    if (!rd_busy || rw_valid) begin
                        rd_busy <= 1'b0;
                        if (rw_valid) begin
                            if (rw_double) begin
                                if (!sc_bad_on) begin
                                    sc_bad_on     <= 1'b1;
                                    sc_bad_lane   <= scan_lane;
                                    sc_bad_slot   <= scan_slot;
                                    sc_bad_word   <= rw_fixed[99:37];
                                    sc_bad_handle <= scan_handle;
                                end
                            end else if (!sc_on || older(rw_fixed[27:0], sc_stamp)) begin
                                sc_on     <= 1'b1;
                                sc_lane   <= scan_lane;
                                sc_slot   <= scan_slot;
                                sc_stamp  <= rw_fixed[27:0];
                                sc_word   <= rw_fixed[99:37];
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
                    end
                end

                default: state <= S_IDLE;
            endcase

            // ---------------------------------------------------- turn with a bank entry
            if (tn_bank && (state == S_MATCH || accept)) begin
                tc_pend   <= 1'b1;
                tc_lane   <= r_lane[tr];
                tc_bit    <= p_bits[tr_pass][r_lane[tr]];
                tc_index  <= r_index[tr];
                tc_inject <= arm_bank;
                arm_bank  <= 1'b0;
                freed_new[r_lane[tr]] = freed_new[r_lane[tr]] + 10'd1;
                live      <= live - 13'd1;
                r_wait[tr] <= 1'b0;
                tp        <= tp + 5'd1;
                a_valid   <= 1'b1;
                a_handle  <= fh_word[19:0];
                a_fields  <= {tn_comm,
                              r_any_src[tr] ? ff_word[46:31] : tn_src,
                              r_any_tag[tr] ? ff_word[30:0]  : tn_tag};
                a_bad     <= fh_word[20];
                a_status  <= fh_word[20] ? 2'd3 : 2'd0;
            end

            // ---------------------------------------------------- TAKE
            if (tk_pend != 0 && !bus_taken) begin
                bus_taken = 1'b1;
                tk_pend[tk_key] <= 1'b0;
                r_taken[tk_recv[3:0]] <= 1'b1;
                lc_valid  <= {{(LANES-1){1'b0}}, 1'b1} << tk_lane;
                lc_op     <= L_TAKE;
                lc_record <= r_index[tk_recv[3:0]];
                lc_pass[tk_lane] <= p_bits[mp][tk_lane];
            end

            // ---------------------------------------------------- turn command (REMOVE)
            if (tc_pend && !bus_taken) begin
                bus_taken = 1'b1;
                tc_pend   <= 1'b0;
                lc_valid  <= {{(LANES-1){1'b0}}, 1'b1} << tc_lane;
                lc_op     <= L_REMOVE;
                lc_record <= tc_index;
                lc_pass[tc_lane] <= tc_bit;
                if (tc_inject) begin
                    lc_inject[tc_lane] <= 1'b1;
                    lc_inject_double   <= arm_bank_two;
                    lc_inject_select   <= arm_bank_select;
                end
            end

            // ---------------------------------------------------- pass close
            // UNTAKE for every receive handed back after its pass took an
            // entry for it, then CLOSE in each lane of the pass.
            if (close_on) begin
                if (fk < p_count[mh]) begin
                    if (r_drop[fk_recv[3:0]] && r_bank[fk_recv[3:0]]) begin
                        if (!bus_taken) begin
                            bus_taken = 1'b1;
                            lc_valid  <= {{(LANES-1){1'b0}}, 1'b1} << r_lane[fk_recv[3:0]];
                            lc_op     <= L_UNTAKE;
                            lc_record <= r_index[fk_recv[3:0]];
                            lc_pass[r_lane[fk_recv[3:0]]] <= p_bits[mh][r_lane[fk_recv[3:0]]];
                            fk <= fk + 3'd1;
                        end
                    end else begin
                        fk <= fk + 3'd1;
                    end
                end else if (!bus_taken) begin
                    bus_taken = 1'b1;
                    lc_valid  <= p_lanes[mh];
                    lc_op     <= L_CLOSE;
                    lc_pass   <= p_bits[mh];
                    for (b = 0; b < LANES; b = b + 1)
                        if (p_lanes[mh][b])
                            held[b] <= held[b] - 2'd1;
                    for (i = 0; i < RECEIVES; i = i + 1)
                        if (r_pass[i] == mh)
                            r_started[i] <= 1'b0;
                    rf <= rf + {2'd0, p_count[mh]};
                    ph <= ph + 4'd1;
                    fk <= 3'd0;
                end
            end

            // ---------------------------------------------------- handle RAM reads ahead
            // A free read cycle goes first to a bank whose next free slot is
            // unknown, then to the receive being fetched.
            refill_on   = 1'b0;
            refill_bank = 3'd0;
            for (b = LANES - 1; b >= 0; b = b - 1)
                if (!free_next_ok[b] && !refill_pending[b] && free_count[b] > 10'd1) begin
                    refill_on   = 1'b1;
                    refill_bank = b[2:0];
                end
            if (!hr_taken && state != S_INIT && refill_on) begin
                hr_taken = 1'b1;
                h_read      <= 1'b1;
                h_owner     <= OWN_REFILL;
                h_read_addr <= {refill_bank, free_head[refill_bank]};
                refill_pending[refill_bank] <= 1'b1;
            end

            // ---------------------------------------------------- fetch ahead
            // Each matched receive gets its handle word before its turn.
            if (fp_stale) begin
                fp <= tp;
            end else if (f_on && (!r_bank[fr] || r_drop[fr])) begin
                fp <= fp + 5'd1;
            end else if (f_on && !hr_taken) begin
                hr_taken = 1'b1;
                h_read      <= 1'b1;
                h_owner     <= OWN_FETCH;
                h_tag       <= fr;
                h_read_addr <= {r_lane[fr], r_slot[fr]};
                fp          <= fp + 5'd1;
            end

            // ---------------------------------------------------- window header INSERT
            if (state != S_WINDOW && wl_count != 6'd0) begin
                if (wl_taken[wl_head[4:0]]) begin
                    wl_head <= wl_head + 6'd1;
                    wl_taken[wl_head[4:0]] <= 1'b0;
                end else if (!reading[wl_lane] && !lane_hold[wl_lane] && !unsettled[wl_lane] &&
                             !bus_taken) begin
                    bus_taken = 1'b1;
                    lc_valid <= {{(LANES-1){1'b0}}, 1'b1} << wl_lane;
                    lc_op    <= L_INSERT;
                    lc_slot  <= wl_slot;
                    lc_comm  <= wl_comm;
                    lc_src   <= wl_src;
                    lc_tag   <= wl_tagf;
                    lc_stamp <= wl_stamp;
                    if (arm_bank) begin
                        lc_inject[wl_lane] <= 1'b1;
                        lc_inject_double   <= arm_bank_two;
                        lc_inject_select   <= arm_bank_select;
                        arm_bank           <= 1'b0;
                    end
                    win_new[wl_lane] = win_new[wl_lane] - 6'd1;
                    wl_head <= wl_head + 6'd1;
                end
            end

            // ---------------------------------------------------- pass start
            // A pass closes and starts when its lanes are free and no receive
            // joins it in this cycle.
            if (start_want && !issue_take && !bus_taken && state != S_INIT && state != S_INIT_WAIT) begin
                bus_taken = 1'b1;
                lc_valid <= p_lanes[fm];
                lc_op    <= L_PASS;
                lc_keys  <= start_keys;
                bd_on    <= {KEYS{1'b0}};
                for (k = 0; k < KEYS; k = k + 1)
                    bd_keys[k] <= kb_any_src[k] && (k < p_count[fm]);
                for (b = 0; b < LANES; b = b + 1)
                    if (p_lanes[fm][b]) begin
                        reading[b]   <= 1'b1;
                        rd_pass[b]   <= fm;
                        unsettled[b] <= 1'b1;
                        held[b]      <= held[b] + 2'd1;
                        lbit[b]      <= !lbit[b];
                        fin[b]       <= 1'b0;
                    end
                p_bits[fm] <= lbit;
                for (i = 0; i < RECEIVES; i = i + 1)
                    if (r_pass[i] == fm && start_member[i])
                        r_started[i] <= 1'b1;
                ps <= ps + 4'd1;
            end

            // ---------------------------------------------------- releases into the free chains
            rl_on = 1'b0;
            rl    = 3'd0;
            for (b = LANES - 1; b >= 0; b = b - 1)
                if (rq_any[b]) begin
                    rl_on = 1'b1;
                    rl    = b[2:0];
                end
            if (rl_on && !hw_taken && !(state == S_INSERT && key_lane == rl)) begin
                hw_taken = 1'b1;
                h_write      <= 1'b1;
                h_write_addr <= {rl, rq_head[9*rl +: 9]};
                h_write_data <= {11'd0, free_head[rl], 1'b0};
                free_head[rl]    <= rq_head[9*rl +: 9];
                free_next[rl]    <= free_head[rl];
                free_next_ok[rl] <= 1'b1;
                free_count[rl]   <= free_count[rl] + 10'd1;
                freed_new[rl]    = freed_new[rl] - 10'd1;
                rq_rd[rl]        <= rq_rd[rl] + 5'd1;
            end

            for (b = 0; b < LANES; b = b + 1) begin
                freed_wait[b] <= freed_new[b];
                win_lane[b]   <= win_new[b];
            end

            // ---------------------------------------------------- oldest live stamp
            // One source per cycle: the eight lane heads, then the oldest window
            // header. A round that found nothing keeps the next stamp of its
            // start, which no later header precedes.
            if (os_index == 4'd8) begin
                if (wl_count != 6'd0 && (!os_on || older(wl_stamp, os_min)))
                    oldest_q <= wl_stamp;
                else if (os_on)
                    oldest_q <= os_min;
                else
                    oldest_q <= os_base;
                os_index <= 4'd0;
                os_on    <= 1'b0;
                os_base  <= next_stamp;
            end else begin
                if (ln_head_valid[os_index[2:0]] &&
                    (!os_on || older(ln_head_stamp[28*os_index[2:0] +: 28], os_min))) begin
                    os_on  <= 1'b1;
                    os_min <= ln_head_stamp[28*os_index[2:0] +: 28];
                end
                os_index <= os_index + 4'd1;
            end
        end
    end

    // ---------------------------------------------------------------- outputs
    wire unused = &{1'b0, cmd_any_tag, rw_fixed[36:28], h_addr_2[8:0], mg_rec[45], mg_rec[31:4],
                    mg_recv[4], tk_recv[4], tr_key[4:2], fk_recv[4]};

    assign rsp_valid    = a_valid;
    assign rsp_status   = a_status;
    assign rsp_bad      = a_bad;
    assign rsp_comm     = a_fields[62:47];
    assign rsp_src      = a_fields[46:31];
    assign rsp_tag      = a_fields[30:0];
    assign rsp_handle   = a_handle;
    assign rsp_depth    = 8'd0;
    assign recent_count = wl_count;
    assign live_count   = live;
    assign stamp_room   = (live == 13'd0) ? STAMP_SPAN : room;
    assign ecc_corrected   = ecc_pending_c != 3'd0;
    assign ecc_uncorrected = ecc_pending_u != 3'd0;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_free
            assign bank_free[10*g +: 10] = free_count[g] + (caught_up ? freed_wait[g] : 10'd0);
        end
    endgenerate

endmodule

`default_nettype wire
