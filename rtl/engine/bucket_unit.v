// ============================================================================
// bucket_unit.v : unexpected-header store of one match engine
// ============================================================================
`default_nettype none

module bucket_unit #(
    parameter WINDOW_DEPTH = 1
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

    input  wire         inject_arm,
    input  wire         inject_double,
    input  wire [2:0]   inject_group,
    input  wire [1:0]   inject_sel
);

    localparam OP_INSERT = 2'd0;
    localparam OP_MATCH  = 2'd1;
    localparam OP_DRAIN  = 2'd2;
    localparam OP_INIT   = 2'd3;

    localparam ST_INIT   = 5'd0;
    localparam ST_IDLE   = 5'd1;
    localparam ST_SETTLE = 5'd2;
    localparam ST_INS1   = 5'd3;
    localparam ST_INS2   = 5'd4;
    localparam ST_INS3   = 5'd5;
    localparam ST_WALK   = 5'd6;
    localparam ST_WFIX0  = 5'd7;
    localparam ST_WFIX1  = 5'd8;
    localparam ST_WFIX2  = 5'd9;
    localparam ST_DREM0  = 5'd10;
    localparam ST_DREM1  = 5'd11;
    localparam ST_DREM2  = 5'd12;
    localparam ST_SCAN   = 5'd13;
    localparam ST_SLOAD0 = 5'd14;
    localparam ST_SLOAD1 = 5'd15;
    localparam ST_SLOAD2 = 5'd16;
    localparam ST_SLOAD3 = 5'd17;
    localparam ST_INSW   = 5'd18;
    localparam ST_WSTART = 5'd19;
    localparam ST_WFIX3  = 5'd20;
    localparam ST_DREM3  = 5'd21;
    localparam ST_INSH   = 5'd22;

    localparam [27:0] STAMP_SPAN = 28'h800_0000;
    localparam [3:0]  WINDOW_FULL = WINDOW_DEPTH;

    // Pipeline from a window or key change to a settled oldest candidate:
    // compare, lane candidate, three tree levels.
    localparam [2:0]  SETTLE_DEPTH = 3'd5;

    function [2:0] fold;
        input [15:0] src;
        fold = src[2:0] ^ src[5:3] ^ src[8:6] ^ src[11:9] ^ src[14:12] ^ {2'b00, src[15]};
    endfunction

    integer l, m, n, t, u;

    // ---------------------------------------------------------------- state
    reg  [4:0]  state;
    reg  [2:0]  settle;
    reg  [11:0] init_count;
    reg         init_answer;

    reg  [1:0]  op_q;
    reg  [19:0] handle_q;
    reg  [2:0]  bucket_q;

    reg         key_all;
    reg         key_any_src;
    reg         key_any_tag;
    reg  [7:0]  key_mask;
    reg  [15:0] key_comm;
    reg  [15:0] key_src;
    reg  [30:0] key_tag;

    reg  [9:0]  chain_count [0:7];
    reg  [9:0]  free_count  [0:7];
    reg  [8:0]  chain_next [0:7];
    reg  [7:0]  chain_bad;
    reg  [7:0]  free_bad;
    reg  [7:0]  walked;

    reg  [27:0] next_stamp;
    reg  [12:0] live;
    reg  [27:0] oldest_stamp;
    reg         room_exact;

    // ---------------------------------------------------------------- lanes and windows
    wire [8*108-1:0] lane_word;
    wire [7:0]       lane_busy;
    wire [7:0]       walk_found;
    wire [8*9-1:0]   walk_slot;
    wire [8*9-1:0]   walk_pred;
    wire [7:0]       walk_pred_window;
    wire [8*9-1:0]   walk_next;
    wire [8*28-1:0]  walk_stamp;
    wire [8*9-1:0]   walk_pos;
    wire [7:0]       lane_fault;
    wire [8*9-1:0]   fault_slot;
    wire [7:0]       lane_step;
    reg  [9:0]       walk_number;

    wire [7:0]       cand_found;
    wire [7:0]       cand_barrier;
    wire [7:0]       cand_window;
    wire [7:0]       cand_last;
    wire [8*28-1:0]  cand_stamp;
    wire [8*9-1:0]   cand_slot;
    wire [8*3-1:0]   cand_index;
    wire [8*9-1:0]   cand_pos;
    wire [7:0]       window_found;
    wire [8*4-1:0]   occupancy;
    wire [8*3-1:0]   free_index;
    wire [7:0]       has_bad;

    reg  [7:0]       win_load;
    wire             refill_drop;
    reg              win_load_fresh;
    reg              win_load_bad;
    reg  [2:0]       win_load_index;
    reg  [99:0]      win_load_entry;
    reg  [7:0]       win_remove;
    reg  [2:0]       win_remove_index;
    reg              win_clear;

    reg  [7:0]       bank_write;
    reg  [8:0]       bank_write_addr;
    reg  [99:0]      bank_write_data;
    reg  [7:0]       write_lane;
    reg  [8:0]       write_addr;
    reg  [107:0]     write_word;

    reg  [7:0]       lane_force;
    reg  [8:0]       force_addr;
    reg  [7:0]       lane_clear;
    reg  [7:0]       walk_start;
    reg              walk_abort;

    wire             best_found;
    wire             best_spare;
    wire [27:0]      best_stamp;
    wire [22:0]      best_payload;
    wire [2:0]       best_lane;

    wire             best_barrier = best_payload[22];
    wire             best_window  = best_payload[21];
    wire [2:0]       best_index   = best_payload[20:18];
    wire [8:0]       best_slot    = best_payload[17:9];
    wire [8:0]       best_pos     = best_payload[8:0];

    wire [7:0]       lane_nonempty;
    wire [7:0]       window_full;
    wire [7:0]       broken_empty;
    reg  [7:0]       nonempty_q;

    // Registered lane flags: every change that moves them also restarts the
    // settle count, so they are current whenever a decision is taken.
    always @(posedge clk)
        nonempty_q <= lane_nonempty;

    // Window fill flags for the insertion, one cycle old. No window changes
    // in the cycle ahead of their use.
    reg  [7:0]       full_q;
    reg  [8*3-1:0]   free_q;

    always @(posedge clk) begin
        full_q <= window_full;
        free_q <= free_index;
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_lane
            assign lane_nonempty[g] = chain_count[g] != 10'd0;
            assign window_full[g]   = occupancy[4*g +: 4] == WINDOW_FULL;
            assign broken_empty[g]  = chain_count[g] != 10'd0 && occupancy[4*g +: 4] == 4'd0;

            serial_lane u_lane (
                .clk               (clk),
                .rst               (rst),
                .write             (write_lane[g]),
                .write_addr        (write_addr),
                .write_word        (write_word),
                .force_read        (lane_force[g]),
                .force_addr        (force_addr),
                .park_addr         (chain_next[g]),
                .read_clear        (lane_clear[g]),
                .read_word         (lane_word[108*g +: 108]),
                .walk_start        (walk_start[g]),
                .walk_abort        (walk_abort),
                .walk_length       (chain_count[g]),
                .walk_number       (walk_number),
                .key_any_src       (key_any_src),
                .key_any_tag       (key_any_tag),
                .key_comm          (key_comm),
                .key_src           (key_src),
                .key_tag           (key_tag),
                .best_valid        (best_found && !best_barrier),
                .best_stamp        (best_stamp),
                .busy              (lane_busy[g]),
                .found             (walk_found[g]),
                .found_slot        (walk_slot[9*g +: 9]),
                .found_pred        (walk_pred[9*g +: 9]),
                .found_pred_window (walk_pred_window[g]),
                .found_next        (walk_next[9*g +: 9]),
                .found_stamp       (walk_stamp[28*g +: 28]),
                .found_pos         (walk_pos[9*g +: 9]),
                .fault             (lane_fault[g]),
                .fault_slot        (fault_slot[9*g +: 9]),
                .step              (lane_step[g])
            );

            bucket_window #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_window (
                .clk          (clk),
                .clear        (win_clear),
                .load         (win_load[g] && !refill_drop),
                .load_fresh   (win_load_fresh),
                .load_bad     (win_load_bad),
                .load_index   (win_load_index),
                .load_entry   (win_load_entry),
                .remove       (win_remove[g]),
                .remove_index (win_remove_index),
                .lane_on      (key_mask[g]),
                .key_all      (key_all),
                .key_any_src  (key_any_src),
                .key_any_tag  (key_any_tag),
                .key_comm     (key_comm),
                .key_src      (key_src),
                .key_tag      (key_tag),
                .walk_found   (walked[g] && walk_found[g]),
                .walk_stamp   (walk_stamp[28*g +: 28]),
                .walk_slot    (walk_slot[9*g +: 9]),
                .walk_pos     (walk_pos[9*g +: 9]),
                .barrier_on   (!walked[g] && nonempty_q[g]),
                .cand_found   (cand_found[g]),
                .cand_barrier (cand_barrier[g]),
                .cand_window  (cand_window[g]),
                .cand_last    (cand_last[g]),
                .cand_stamp   (cand_stamp[28*g +: 28]),
                .cand_slot    (cand_slot[9*g +: 9]),
                .cand_index   (cand_index[3*g +: 3]),
                .cand_pos     (cand_pos[9*g +: 9]),
                .window_found (window_found[g]),
                .occupancy    (occupancy[4*g +: 4]),
                .free_index   (free_index[3*g +: 3]),
                .has_bad      (has_bad[g])
            );
        end
    endgenerate

    // ---------------------------------------------------------------- oldest tree
    wire [8*23-1:0] tree_payload;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_payload
            assign tree_payload[23*g +: 23] = {cand_barrier[g], cand_window[g], cand_index[3*g +: 3],
                                               cand_slot[9*g +: 9], cand_pos[9*g +: 9]};
        end
    endgenerate

    bucket_tree #(.PW(23)) u_tree (
        .clk          (clk),
        .found        (cand_found),
        .last         (cand_last),
        .stamp        (cand_stamp),
        .payload      (tree_payload),
        .best_found   (best_found),
        .best_last    (best_spare),
        .best_stamp   (best_stamp),
        .best_payload (best_payload),
        .best_lane    (best_lane)
    );

    // ---------------------------------------------------------------- shared read register
    // Every corrected bank read passes one register and one decoder. The
    // decoded word is registered again before it is written anywhere, which
    // keeps the decoder and the write encoder in separate cycles.
    reg  [107:0] read_q;
    reg  [107:0] read_mux;

    // Every bank word that the register takes is a forced read, and the
    // outputs of the other banks are cleared in that cycle, so the register
    // takes an OR of the eight outputs.
    always @(*) begin
        read_mux = 108'd0;
        for (l = 0; l < 8; l = l + 1)
            read_mux = read_mux | lane_word[108*l +: 108];
    end
    wire [99:0]  read_fixed;
    wire         read_single;
    wire         read_double;
    reg  [99:0]  fixed_q;
    reg          fixed_single;
    reg          fixed_double;

    always @(posedge clk) begin
        read_q       <= read_mux;
        fixed_q      <= read_fixed;
        fixed_single <= read_single;
        fixed_double <= read_double;
    end

    ecc_secded_dec #(.DW(100), .CW(8)) u_read_dec (
        .data      (read_q[107:8]),
        .check     (read_q[7:0]),
        .corrected (read_fixed),
        .single    (read_single),
        .double    (read_double)
    );

    wire [62:0] fixed_fields = fixed_q[99:37];
    wire [8:0]  fixed_next   = fixed_q[36:28];
    wire [27:0] fixed_stamp  = fixed_q[27:0];

    // ---------------------------------------------------------------- handle RAM
    reg          handle_write;
    reg  [11:0]  handle_write_addr;
    reg  [20:0]  handle_write_data;
    reg          handle_read;
    reg  [11:0]  handle_read_addr;
    wire [26:0]  handle_word;
    wire [5:0]   handle_check;
    wire [20:0]  handle_fixed;
    wire         handle_single;
    wire         handle_double;
    reg  [26:0]  handle_flip;
    reg          scrub_write;
    wire         slot_restore;

    ecc_secded_enc #(.DW(21), .CW(6)) u_handle_enc (
        .data  (handle_write_data),
        .check (handle_check)
    );

    ram_sdp #(.WIDTH(27), .DEPTH(4096), .ABITS(12)) u_handle (
        .clk   (clk),
        .we    (handle_write),
        .waddr (handle_write_addr),
        .wdata ({handle_write_data, handle_check} ^ handle_flip),
        .re    (handle_read),
        .raddr (handle_read_addr),
        .rdata (handle_word)
    );

    // The block RAM's clock-to-output leaves no time for the decoder, so
    // every handle read is registered first and used one cycle later.
    reg  [26:0]  handle_held;

    always @(posedge clk)
        handle_held <= handle_word;

    ecc_secded_dec #(.DW(21), .CW(6)) u_handle_dec (
        .data      (handle_held[26:6]),
        .check     (handle_held[5:0]),
        .corrected (handle_fixed),
        .single    (handle_single),
        .double    (handle_double)
    );

    wire [19:0] handle_value = handle_fixed[20:1];
    wire        handle_live  = handle_fixed[0];

    // ---------------------------------------------------------------- bank write path
    // Writes leave through two register stages, the first ahead of the
    // encoder, and reach the bank two cycles after they are issued.
    wire [7:0]   bank_check;
    reg  [107:0] bank_flip;
    reg  [7:0]   stage_lane;
    reg  [8:0]   stage_addr;
    reg  [99:0]  stage_data;
    reg  [107:0] stage_flip;

    always @(posedge clk) begin
        stage_lane <= rst ? 8'd0 : bank_write;
        stage_addr <= bank_write_addr;
        stage_data <= bank_write_data;
        stage_flip <= bank_flip;
    end

    ecc_secded_enc #(.DW(100), .CW(8)) u_bank_enc (
        .data  (stage_data),
        .check (bank_check)
    );

    always @(posedge clk) begin
        write_lane <= rst ? 8'd0 : stage_lane;
        write_addr <= stage_addr;
        write_word <= {stage_data, bank_check} ^ stage_flip;
    end

    // ---------------------------------------------------------------- tail images
    // An insert loads its window and its tail image in ST_INS2, from the
    // key. Every other window load and tail image takes the corrected word.
    wire        entry_from_key = state == ST_INS2;
    wire [90:0] entry_fields   = entry_from_key ? {key_comm, key_src, key_tag, next_stamp} :
                                                  {fixed_fields, fixed_stamp};

    reg          tail_write;
    reg  [2:0]   tail_write_lane;
    reg  [90:0]  tail_write_data;
    reg  [2:0]   tail_read_lane;
    wire [90:0]  tail_image;

    ram_lut #(.WIDTH(91), .DEPTH(8), .ABITS(3)) u_tail (
        .clk   (clk),
        .we    (tail_write),
        .waddr (tail_write_lane),
        .wdata (tail_write_data),
        .raddr (tail_read_lane),
        .rdata (tail_image)
    );

    // ---------------------------------------------------------------- error injection
    // bank flip by group: check, stamp, next, tag, src, comm
    // handle flip by group: check, live, handle
    reg        inject_bank;
    reg        bank_two;
    reg  [2:0] bank_field;
    reg        inject_handle;
    reg        handle_two;
    reg  [1:0] handle_field;

    // Initialisation writes after reset or REARM neither take nor clear a
    // handle arm. The arm waits for the first insert or free-chain link.
    wire       handle_init = state == ST_INIT;

    always @(*) begin
        bank_flip   = 108'd0;
        handle_flip = 27'd0;
        if (inject_bank)
            case (bank_field)
                3'd0:    bank_flip = {106'd0, bank_two, 1'b1};
                3'd1:    bank_flip = {98'd0, bank_two, 1'b1, 8'd0};
                3'd2:    bank_flip = {70'd0, bank_two, 1'b1, 36'd0};
                3'd3:    bank_flip = {61'd0, bank_two, 1'b1, 45'd0};
                3'd4:    bank_flip = {30'd0, bank_two, 1'b1, 76'd0};
                3'd5:    bank_flip = {14'd0, bank_two, 1'b1, 92'd0};
                default: bank_flip = 108'd0;
            endcase
        if (inject_handle && !handle_init)
            case (handle_field)
                2'd0:    handle_flip = {25'd0, handle_two, 1'b1};
                2'd1:    handle_flip = {19'd0, handle_two, 1'b1, 6'd0};
                2'd2:    handle_flip = {18'd0, handle_two, 1'b1, 7'd0};
                default: handle_flip = 27'd0;
            endcase

        // two check bits of a restored slot
        if (slot_restore)
            handle_flip = 27'h3;

        // an armed flip waits for an operation's write
        if (scrub_write) begin
            bank_flip   = 108'd0;
            handle_flip = 27'd0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            inject_bank   <= 1'b0;
            bank_two      <= 1'b0;
            bank_field    <= 3'd0;
            inject_handle <= 1'b0;
            handle_two    <= 1'b0;
            handle_field  <= 2'd0;
        end else begin
            if (bank_write != 8'd0 && !scrub_write)
                inject_bank <= 1'b0;
            if (handle_write && !handle_init && !scrub_write)
                inject_handle <= 1'b0;
            if (inject_arm && inject_sel == 2'd1) begin
                inject_bank <= 1'b1;
                bank_two    <= inject_double;
                bank_field  <= inject_group;
            end
            // groups above 2 of the handle word select no bit
            if (inject_arm && inject_sel == 2'd2) begin
                inject_handle <= 1'b1;
                handle_two    <= inject_double;
                handle_field  <= inject_group[2] ? 2'd3 : inject_group[1:0];
            end
        end
    end

    // ---------------------------------------------------------------- finishing stages
    // A window removal answers two cycles after the decision while the next
    // command is already settling. The refill check runs in the same stages.
    reg         fin1_valid;
    reg         fin1_refill;
    reg  [2:0]  fin1_lane;
    reg  [2:0]  fin1_index;
    reg  [8:0]  fin1_refill_slot;
    reg  [1:0]  fin1_op;
    reg  [8:0]  fin1_pos;
    reg         fin1_deep;
    reg  [8:0]  fin1_slot;
    reg  [8:0]  fin1_free;
    reg         fin1_spare;
    reg         fin2_valid;
    reg  [2:0]  fin2_lane;
    reg  [1:0]  fin2_op;
    reg  [8:0]  fin2_pos;
    reg         fin2_deep;
    reg  [8:0]  fin2_slot;
    reg  [8:0]  fin2_free;
    reg         fin2_spare;
    reg         fin3_valid;
    reg  [2:0]  fin3_lane;
    reg  [8:0]  fin3_slot;
    reg  [8:0]  fin3_free;
    reg  [19:0] fin3_handle;
    reg         fin3_keep;
    reg         fin3_drain;

    // The refill word is read in the cycle after the decision, once the
    // bank has given the removed entry's word, and reaches the window two
    // cycles after the answer.
    reg         refill2_valid;
    reg         refill3_valid;
    reg         refill4_valid;
    reg  [2:0]  refill2_lane, refill3_lane, refill4_lane;
    reg  [2:0]  refill2_index, refill3_index;
    reg  [8:0]  refill2_slot, refill3_slot, refill4_slot;

    wire        answer_free = !fin1_valid && !fin2_valid;
    wire        refill_read = fin1_valid && fin1_refill;
    wire        refill_fix  = refill4_valid && (fixed_single || fixed_double);

    // An uncorrectable refill word is not loaded. The entry stays counted
    // behind the window, so the lane is drained by the slot scan, which
    // takes the entry only after every readable one.
    assign refill_drop = refill4_valid && fixed_double;

    always @(posedge clk) begin
        refill2_valid <= !rst && refill_read;
        refill3_valid <= !rst && refill2_valid;
        refill4_valid <= !rst && refill3_valid;
        refill2_lane  <= fin1_lane;
        refill3_lane  <= refill2_lane;
        refill4_lane  <= refill3_lane;
        refill2_index <= fin1_index;
        refill3_index <= refill2_index;
        refill2_slot  <= fin1_refill_slot;
        refill3_slot  <= refill2_slot;
        refill4_slot  <= refill3_slot;
    end

    // A removal frees its slot in the cycle of the decision, two cycles
    // before the check of the words read for the answer. When the entry of
    // a receive or of a drain fails that check, the slot is taken back one
    // cycle after the check. Its handle word is written live with a
    // double-bit error, so the drain's slot scan loads the entry as bad, and
    // the counts, the free chain head and the lane's scan flag are restored.
    // An insert that has taken a slot by then is handed back instead. A
    // drain gives no answer and decides again after the restore. A bad entry
    // that the scan loaded is the drain's last and is not taken back.
    wire        fin2_failed = read_double || handle_double;
    wire        fin2_keep   = fin2_failed && !fin2_spare;

    assign slot_restore = fin3_valid && fin3_keep && state != ST_INIT;
    wire        drain_again = slot_restore && fin3_drain;

    // ---------------------------------------------------------------- walk, scan, removal registers
    reg  [2:0]  fix_lane;
    reg  [1:0]  fix_count;
    reg  [8:0]  fix_slot;
    reg  [2:0]  fix_prev_lane;
    reg  [8:0]  fix_prev_slot;
    reg  [2:0]  rem_lane;
    reg  [8:0]  rem_pred;
    reg  [8:0]  rem_next;
    reg         rem_pred_window;
    reg         rem_tail;
    reg  [8:0]  ins_slot;
    reg  [8:0]  ins_free;
    reg         ins_double;
    reg         ins_chain;
    reg         ins_window;
    reg         ins_last;
    reg  [7:0]  walk_go;

    reg  [2:0]  scan_lane;
    reg  [9:0]  scan_count;
    reg         scan1_valid;
    reg  [8:0]  scan1_slot;
    reg         scan2_valid;
    wire        scan2_live = handle_live && !handle_double;
    reg  [8:0]  scan2_slot;
    reg         scan3_valid;
    reg         scan3_live;
    reg         scan3_damaged;
    reg  [8:0]  scan3_slot;
    reg         scan_found;
    reg         scan_spare;
    reg  [8:0]  scan_spare_slot;
    reg         scan_pick_bad;
    reg  [8:0]  scan_slot;
    reg  [27:0] scan_stamp;
    // verilator lint_off UNUSEDSIGNAL
    wire [27:0] scan_age = scan_stamp - fixed_stamp;
    // verilator lint_on UNUSEDSIGNAL

    // ---------------------------------------------------------------- decision
    reg         mask_bad;
    reg         live_zero;
    reg         any_broken;
    reg  [7:0]  walk_lanes;

    always @(posedge clk) begin
        mask_bad   <= (key_mask & has_bad) != 8'd0;
        live_zero  <= live == 13'd0;
        any_broken <= broken_empty != 8'd0;
        walk_lanes <= key_mask & ~window_found & nonempty_q & ~walked;
    end

    wire        settle_ok = settle >= SETTLE_DEPTH;
    wire        deciding  = state == ST_SETTLE && settle_ok;
    wire        is_drain  = op_q == OP_DRAIN;
    wire        take      = best_found && !best_barrier;
    wire        walkable  = walk_lanes != 8'd0 && (walk_lanes & chain_bad) == 8'd0;

    wire d_empty   = deciding &&  is_drain &&  live_zero;
    wire d_scan    = deciding &&  is_drain && !live_zero &&  any_broken;
    wire d_lost    = deciding &&  is_drain && !live_zero && !any_broken && !(take && best_window);
    wire d_drained = deciding &&  is_drain && !live_zero && !any_broken &&  (take && best_window);
    wire m_ok      = deciding && !is_drain && !mask_bad;
    wire d_bad     = deciding && !is_drain &&  mask_bad;
    wire d_walk    = m_ok && best_found && best_barrier &&  walkable;
    wire d_nowalk  = m_ok && best_found && best_barrier && !walkable;
    wire d_matched = m_ok && take && best_window;
    wire d_deep    = m_ok && take && !best_window;
    wire d_miss    = m_ok && !best_found;

    wire d_window  = d_drained || d_matched;
    wire d_final   = d_empty || d_lost || d_bad || d_nowalk || d_window || d_miss;

    wire        refill = nonempty_q[best_lane] && !chain_bad[best_lane];
    wire        walk_idle = lane_busy == 8'd0;
    reg  [2:0]  fault_lane;

    always @(*) begin
        fault_lane = 3'd0;
        for (l = 7; l >= 0; l = l - 1)
            if (lane_fault[l] && walked[l])
                fault_lane = l[2:0];
    end

    reg  [2:0]  broken_lane;

    always @(*) begin
        broken_lane = 3'd0;
        for (m = 7; m >= 0; m = m - 1)
            if (broken_empty[m])
                broken_lane = m[2:0];
    end

    wire [2:0]  ins_lane = bucket_q;

    // ---------------------------------------------------------------- bank counters
    // One bank changes per cycle, so one adder and one write value serve all
    // eight. A refill repair can land in the same cycle on another bank, so
    // chain heads take it through a second input.
    wire        count_clear  = state == ST_INIT && init_count == 12'd0;
    wire        count_settle = state == ST_SETTLE && (d_window || d_deep);
    wire        count_insert = state == ST_INS2 && !ins_double;
    wire        count_empty  = state == ST_SCAN && scan_count[9] && !scan1_valid && !scan2_valid &&
                               !scan3_valid && !scan_found && !scan_spare;
    wire        count_load   = state == ST_SLOAD3;
    wire [2:0]  count_lane   = slot_restore ? fin3_lane :
                               refill_drop ? refill4_lane :
                               state == ST_SETTLE ? best_lane :
                               (state == ST_SCAN || state == ST_SLOAD3) ? scan_lane : ins_lane;
    wire [9:0]  free_now;
    wire [9:0]  chain_now;
    wire        free_change  = count_settle || count_insert || count_empty || slot_restore;
    wire        chain_change = (count_settle && (d_deep || refill)) || (count_insert && !ins_window) ||
                               count_empty || count_load || slot_restore || refill_drop;
    // Both steps are formed ahead of the decision, which only selects one.
    wire [9:0]  free_up      = free_now + 10'd1;
    wire [9:0]  free_down    = free_now - 10'd1;
    wire [9:0]  chain_up     = chain_now + 10'd1;
    wire [9:0]  chain_down   = chain_now - 10'd1;
    wire [9:0]  free_value   = count_empty ? 10'd512 : count_settle ? free_up : free_down;
    wire [9:0]  chain_value  = count_empty ? 10'd0 :
                               (count_insert || slot_restore || refill_drop) ? chain_up : chain_down;

    // The registers give the counts to the lanes and the posted side. The
    // bank being changed reads its counts from a distributed RAM copy, which
    // replaces two eight-way selects. It is cleared in the first eight
    // cycles of ST_INIT, when no count is read.
    wire        pointer_clear = state == ST_INIT && init_count[11:3] == 9'd0;

    ram_lut #(.WIDTH(20), .DEPTH(8), .ABITS(3)) u_counts (
        .clk   (clk),
        .we    (pointer_clear || free_change || chain_change),
        .waddr (pointer_clear ? init_count[2:0] : count_lane),
        .wdata (pointer_clear ? {10'd512, 10'd0} :
                {free_change ? free_value : free_now, chain_change ? chain_value : chain_now}),
        .raddr (count_lane),
        .rdata ({free_now, chain_now})
    );

    wire        head_refill  = refill3_valid;
    wire        head_relink  = state == ST_SETTLE && d_deep && walk_pred_window[best_lane];
    wire        head_insert  = count_insert && !ins_chain && ins_last;
    wire        head_change  = head_refill || head_relink || head_insert;
    wire [8:0]  head_value   = head_refill ? read_q[44:36] :
                               head_relink ? walk_next[9*best_lane +: 9] : ins_slot;
    wire [2:0]  head_lane    = head_refill ? refill3_lane :
                               state == ST_SETTLE ? best_lane : ins_lane;
    wire        head_fix     = refill_fix && fixed_single;

    always @(posedge clk) begin
        for (u = 0; u < 8; u = u + 1) begin
            if (count_clear) begin
                free_count[u]  <= 10'd512;
                chain_count[u] <= 10'd0;
                chain_next[u]  <= 9'd0;
            end else begin
                if (free_change && count_lane == u[2:0])
                    free_count[u] <= free_value;
                if (chain_change && count_lane == u[2:0])
                    chain_count[u] <= chain_value;
                if (head_fix && refill4_lane == u[2:0])
                    chain_next[u] <= fixed_next;
                else if (head_change && head_lane == u[2:0])
                    chain_next[u] <= head_value;
            end
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && state != ST_INIT &&
            (free_now != free_count[count_lane] || chain_now != chain_count[count_lane])) begin
            $display("ERROR: bucket_unit count copy of bank %0d differs from its registers", count_lane);
            $stop;
        end
`endif

    // insertion checks
    wire        ins_full    = free_now == 10'd0;
    wire [27:0] room        = {~oldest_stamp[27], oldest_stamp[26:0]} - next_stamp;
    wire        ins_room    = live == 13'd0 || room != 28'd0;
    wire        ins_refuse  = ins_full || free_bad[ins_lane] || (!ins_room && room_exact);

    wire        ready_idle  = state == ST_IDLE && !refill_read && !refill2_valid && !refill3_valid;
    wire        ready_ins3  = state == ST_INS3 && answer_free;
    wire        ready_drem3 = state == ST_DREM3;
    // A window removal's refill lands after its decision, so the next
    // command is taken from ST_IDLE, a cycle later.
    wire        d_ready     = d_empty || d_lost || d_bad || d_nowalk || d_miss;
    assign cmd_ready = !rst && (ready_idle || ready_ins3 || ready_drem3 || (deciding && d_ready));
    wire        accept = cmd_valid && cmd_ready;

    // search depth of a miss
    // Lanes walk in lockstep behind full windows, so the deepest bucket is the
    // fullest window plus the walk steps taken.
    reg  [8:0]  walk_steps;
    reg  [8:0]  miss_depth;
    reg  [3:0]  window_deepest;
    reg  [3:0]  deepest_q;

    always @(*) begin
        window_deepest = 4'd0;
        for (n = 1; n <= WINDOW_DEPTH; n = n + 1)
            for (t = 0; t < 8; t = t + 1)
                if (key_mask[t] && occupancy[4*t +: 4] >= n[3:0])
                    window_deepest = n[3:0];
    end

    always @(posedge clk) begin
        if (state == ST_WSTART)
            walk_steps <= 9'd0;
        else if ((lane_step & walked) != 8'd0 && !walk_steps[8])
            walk_steps <= walk_steps + 9'd1;
        if (d_walk)
            walk_number <= 10'd1;
        else if (walk_number != 10'h3FF)
            walk_number <= walk_number + 10'd1;
        deepest_q  <= window_deepest;
        miss_depth <= (walked != 8'd0 ? {5'd0, WINDOW_FULL} : {5'd0, deepest_q}) + walk_steps;
    end

    // ---------------------------------------------------------------- bank pointers
    // Tail slot and free-chain head of each bank, read by one lane at a time.
    wire        free_remove   = state == ST_SETTLE && (d_window || d_deep);
    wire        free_insert   = state == ST_INS2 && !ins_double;
    wire        tail_remove   = state == ST_DREM3 && !rem_pred_window && !fixed_double && rem_tail;
    wire [8:0]  free_head;
    wire [8:0]  tail_slot;

    ram_lut #(.WIDTH(9), .DEPTH(8), .ABITS(3)) u_free_head (
        .clk   (clk),
        .we    (pointer_clear || free_remove || free_insert || slot_restore),
        .waddr (pointer_clear ? init_count[2:0] : free_remove ? best_lane :
                slot_restore ? fin3_lane : ins_lane),
        .wdata (pointer_clear ? 9'd0 : free_remove ? best_slot : slot_restore ? fin3_free : ins_free),
        .raddr (state == ST_INS1 ? ins_lane : best_lane),
        .rdata (free_head)
    );

    ram_lut #(.WIDTH(9), .DEPTH(8), .ABITS(3)) u_tail_slot (
        .clk   (clk),
        .we    (pointer_clear || tail_remove || free_insert),
        .waddr (pointer_clear ? init_count[2:0] : tail_remove ? rem_lane : ins_lane),
        .wdata (pointer_clear ? 9'd0 : tail_remove ? rem_pred : ins_slot),
        .raddr (state == ST_INS2 ? ins_lane : best_lane),
        .rdata (tail_slot)
    );

    // ---------------------------------------------------------------- scrub
    // The sweep reads a bank word and its handle word together, bank by bank
    // and slot by slot, in cycles in which neither read port, the shared read
    // register nor the decoders are wanted. A MATCH or DRAIN needs them again
    // only after its five settle cycles, and an INSERT reads only its free
    // slot's handle word, so a sweep read and its write-back are over before
    // an operation uses them.
    reg  [11:0]  scrub_index;
    reg          scrub_halt;
    reg          scrub1_valid;
    reg          scrub2_valid;
    reg          scrub3_valid;
    reg  [11:0]  scrub1_index;
    reg  [11:0]  scrub2_index;
    reg  [11:0]  scrub3_index;
    reg          scrub1_hit;
    reg          scrub2_hit;
    reg          scrub3_hit;
    reg          scrub3_bank_fix;
    reg          scrub3_bank_bad;
    reg          scrub3_handle_fix;
    reg          scrub3_handle_bad;
    reg  [20:0]  scrub3_handle;
    reg          pulse_corrected;
    reg          pulse_uncorrected;
    wire [2:0]   scrub_lane = scrub_index[11:9];

    // An operation can be taken only in ST_IDLE and ST_INS3, so a waiting
    // command keeps the ports for itself there.
    wire         scrub_free  = (state == ST_IDLE || state == ST_INS3) ? !cmd_valid :
                               (state == ST_INSH || state == ST_INSW || state == ST_INS2);
    wire         scrub_issue = !rst && !scrub_halt && scrub_free && !fin1_valid && !fin2_valid &&
                               !fin3_valid && !write_lane[scrub_lane];

    // writes that make a sweep read stale
    function scrub_meets;
        input [11:0] index;
        input [7:0]  lanes;
        input [8:0]  addr;
        input        handle;
        input [11:0] handle_addr;
        scrub_meets = (lanes[index[11:9]] && addr == index[8:0]) || (handle && handle_addr == index);
    endfunction

    // The read of the issue cycle sees neither the bank write in the stage
    // register nor any write issued from then on. Each write is compared one
    // cycle after its issue, from the stage register and its handle copy,
    // because the write ports are formed late from the operation's decision.
    // The write of the write-back cycle's predecessor is compared there.
    reg          handle_last;
    reg  [11:0]  handle_last_addr;

    always @(posedge clk) begin
        handle_last      <= !rst && handle_write;
        handle_last_addr <= handle_write_addr;
    end

    wire         scrub0_hit = scrub_meets(scrub_index, stage_lane, stage_addr, 1'b0, 12'd0);
    wire         scrub1_new = scrub_meets(scrub1_index, stage_lane, stage_addr, handle_last, handle_last_addr);
    wire         scrub2_new = scrub_meets(scrub2_index, stage_lane, stage_addr, handle_last, handle_last_addr);
    wire         scrub3_new = scrub_meets(scrub3_index, stage_lane, stage_addr, handle_last, handle_last_addr);
    wire         scrub3_met = scrub3_hit || scrub3_new;

    // A free slot's bank word is stale and is written whole by the next
    // insert, so only a live slot's bank word is checked.
    wire         scrub_live  = handle_live && !handle_double;
    wire         scrub_fault = scrub3_valid && !scrub3_met && (scrub3_bank_bad || scrub3_handle_bad) &&
                               state != ST_INIT;

    always @(posedge clk) begin
        scrub1_valid      <= scrub_issue;
        scrub1_index      <= scrub_index;
        scrub1_hit        <= scrub0_hit;
        scrub2_valid      <= !rst && scrub1_valid;
        scrub2_index      <= scrub1_index;
        scrub2_hit        <= scrub1_hit || scrub1_new;
        scrub3_valid      <= !rst && scrub2_valid;
        scrub3_index      <= scrub2_index;
        scrub3_hit        <= scrub2_hit || scrub2_new;
        scrub3_bank_fix   <= scrub_live && read_single;
        scrub3_bank_bad   <= scrub_live && read_double;
        scrub3_handle_fix <= handle_single;
        scrub3_handle_bad <= handle_double;
        scrub3_handle     <= handle_fixed;

        if (rst)
            scrub_index <= 12'd0;
        else if (scrub_issue)
            scrub_index <= scrub_index + 12'd1;

        // The sweep stops at the first uncorrectable word, so a fenced
        // engine counts it once, and starts again after INIT.
        if (rst || state == ST_INIT)
            scrub_halt <= 1'b0;
        else if (pulse_uncorrected)
            scrub_halt <= 1'b1;
    end

    // ---------------------------------------------------------------- datapath control
    reg disturb;

    always @(*) begin
        win_remove       = 8'd0;
        win_remove_index = best_index;
        win_clear        = 1'b0;
        bank_write       = 8'd0;
        bank_write_addr  = 9'd0;
        bank_write_data  = {fixed_q[99:37], rem_next, fixed_q[27:0]};
        lane_force       = 8'd0;
        force_addr       = best_slot;
        walk_start       = 8'd0;
        walk_abort       = 1'b0;
        handle_write      = 1'b0;
        handle_write_addr = {best_lane, best_slot};
        handle_write_data = {11'd0, free_head, 1'b0};
        handle_read       = 1'b0;
        handle_read_addr  = {best_lane, best_slot};
        tail_write        = 1'b0;
        tail_write_lane   = ins_lane;
        tail_write_data   = entry_fields;
        tail_read_lane    = ins_lane;
        disturb           = 1'b0;

        case (state)
            ST_INIT: begin
                win_clear         = init_count == 12'd0;
                handle_write      = 1'b1;
                handle_write_addr = init_count;
                handle_write_data = {11'd0, init_count[8:0] + 9'd1, 1'b0};
                walk_abort        = 1'b1;
                disturb           = 1'b1;
            end

            ST_SETTLE: begin
                if (d_window)
                    win_remove[best_lane] = 1'b1;
                if (d_window || d_deep) begin
                    lane_force[best_lane] = 1'b1;
                    handle_write          = 1'b1;
                    handle_read           = 1'b1;
                    disturb               = 1'b1;
                end
                if (d_walk)
                    disturb = 1'b1;
            end

            ST_WSTART: begin
                walk_start = walk_go;
                disturb    = 1'b1;
            end

            ST_INS1: begin
                handle_read      = 1'b1;
                handle_read_addr = {ins_lane, free_head};
            end

            ST_INS2: begin
                if (!ins_double) begin
                    handle_write      = 1'b1;
                    handle_write_addr = {ins_lane, ins_slot};
                    handle_write_data = {handle_q, 1'b1};
                    tail_write        = 1'b1;
                    if (ins_chain) begin
                        bank_write[ins_lane] = 1'b1;
                        bank_write_addr      = tail_slot;
                        bank_write_data      = {tail_image[90:28], ins_slot, tail_image[27:0]};
                    end
                    disturb = 1'b1;
                end
            end

            ST_INS3: begin
                if (answer_free) begin
                    bank_write[ins_lane] = 1'b1;
                    bank_write_addr      = ins_slot;
                    bank_write_data      = {tail_image[90:28], 9'd0, tail_image[27:0]};
                    disturb              = 1'b1;
                end
            end

            ST_WALK: begin
                disturb = 1'b1;
            end

            ST_WFIX0: begin
                lane_force[fix_lane] = 1'b1;
                force_addr           = fix_slot;
                disturb              = 1'b1;
            end

            ST_WFIX3: begin
                if (!fixed_double) begin
                    bank_write[fix_lane] = 1'b1;
                    bank_write_addr      = fix_slot;
                    bank_write_data      = fixed_q;
                end
                disturb = 1'b1;
            end

            ST_DREM0: begin
                if (!rem_pred_window) begin
                    lane_force[rem_lane] = 1'b1;
                    force_addr           = rem_pred;
                end
            end

            ST_DREM3: begin
                if (!rem_pred_window && !fixed_double) begin
                    bank_write[rem_lane] = 1'b1;
                    bank_write_addr      = rem_pred;
                    if (rem_tail) begin
                        tail_write      = 1'b1;
                        tail_write_lane = rem_lane;
                    end
                end
                disturb = 1'b1;
            end

            ST_SCAN: begin
                if (!scan_count[9]) begin
                    lane_force[scan_lane] = 1'b1;
                    force_addr            = scan_count[8:0];
                    handle_read           = 1'b1;
                    handle_read_addr      = {scan_lane, scan_count[8:0]};
                end
                disturb = 1'b1;
            end

            ST_SLOAD0: begin
                lane_force[scan_lane] = 1'b1;
                force_addr            = scan_slot;
                disturb               = 1'b1;
            end

            ST_SLOAD3: begin
                disturb = 1'b1;
            end

            default: ;
        endcase

        // refill of the previous window removal
        if (refill_read) begin
            lane_force[fin1_lane] = 1'b1;
            force_addr            = fin1_refill_slot;
        end
        if (refill4_valid || drain_again)
            disturb = 1'b1;
        if (refill_fix && fixed_single) begin
            bank_write[refill4_lane] = 1'b1;
            bank_write_addr          = refill4_slot;
            bank_write_data          = fixed_q;
        end

        // sweep read
        if (scrub_issue) begin
            lane_force[scrub_lane] = 1'b1;
            force_addr             = scrub_index[8:0];
            handle_read            = 1'b1;
            handle_read_addr       = scrub_index;
        end

        // live again, and uncorrectable on purpose
        if (slot_restore) begin
            handle_write      = 1'b1;
            handle_write_addr = {fin3_lane, fin3_slot};
            handle_write_data = {fin3_handle, 1'b1};
        end

        // Sweep write-back, only into write ports that no operation takes.
        // A slot with a word that meets an operation's write is left for
        // the next sweep.
        scrub_write = scrub3_valid && !scrub3_met && (scrub3_bank_fix || scrub3_handle_fix) &&
                      !scrub3_bank_bad && !scrub3_handle_bad && bank_write == 8'd0 && !handle_write &&
                      state != ST_INIT;
        if (scrub_write && scrub3_bank_fix) begin
            bank_write[scrub3_index[11:9]] = 1'b1;
            bank_write_addr                = scrub3_index[8:0];
            bank_write_data                = fixed_q;
        end
        if (scrub_write && scrub3_handle_fix) begin
            handle_write      = 1'b1;
            handle_write_addr = scrub3_index;
            handle_write_data = scrub3_handle;
        end

        if (accept && (cmd_op != OP_INSERT || !key_all))
            disturb = 1'b1;
        if (!accept && state == ST_IDLE && !key_all)
            disturb = 1'b1;
    end

    // Bank outputs that the read register does not take are cleared. The
    // bank kept follows the state alone, from registers, because the clear
    // drives the block RAM output resets: the bank that the state may force,
    // the best candidate's bank at a decision, and no clear while a walk
    // starts or runs, or where a barrier won, because a walk starts from the
    // idle reads of its banks.
    reg  [2:0]  keep_lane;
    reg         clear_none;

    always @(*) begin
        clear_none = 1'b0;
        case (state)
            ST_SETTLE: begin
                keep_lane  = best_lane;
                clear_none = best_found && best_barrier;
            end
            ST_WSTART, ST_WALK: begin
                keep_lane  = best_lane;
                clear_none = 1'b1;
            end
            ST_WFIX0, ST_WFIX1, ST_WFIX2, ST_WFIX3:
                keep_lane = fix_lane;
            ST_DREM0, ST_DREM1, ST_DREM2, ST_DREM3:
                keep_lane = rem_lane;
            ST_SCAN, ST_SLOAD0, ST_SLOAD1, ST_SLOAD2, ST_SLOAD3:
                keep_lane = scan_lane;
            default:
                keep_lane = fin1_valid ? fin1_lane : scrub_lane;
        endcase
        lane_clear = clear_none ? 8'd0 : ~(8'd1 << keep_lane);
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && ((lane_force & (lane_force - 8'd1)) != 8'd0 || (lane_force & lane_clear) != 8'd0)) begin
            $display("ERROR: bucket_unit forced read of a cleared bank or of two banks in one cycle");
            $stop;
        end
`endif

    // ---------------------------------------------------------------- window load control
    // Every window load is known one cycle ahead, so lane, slot and source
    // leave registers and drive the slot enables through one decode. The
    // refill of a window removal lands two cycles behind the decision, from
    // the corrected bank word, so a refill with an error needs no second load.
    // Every load restarts the settle count in its own cycle.
    wire        plan_refill = refill3_valid;
    wire        plan_insert = state == ST_INSW && !slot_restore && !handle_double && chain_now == 10'd0 &&
                              !full_q[ins_lane];
    wire        plan_scan   = state == ST_SLOAD2;
    reg         win_load_scan;

    always @(posedge clk) begin
        win_load <= 8'd0;
        if (!rst) begin
            if (plan_refill)
                win_load[refill3_lane] <= 1'b1;
            if (plan_insert)
                win_load[ins_lane] <= 1'b1;
            if (plan_scan)
                win_load[scan_lane] <= 1'b1;
        end

        win_load_scan <= plan_scan;
        if (plan_scan)
            win_load_index <= free_q[3*scan_lane +: 3];
        else if (plan_insert)
            win_load_index <= free_q[3*ins_lane +: 3];
        else
            win_load_index <= refill3_index;
    end

    always @(*) begin
        win_load_fresh = 1'b1;
        win_load_entry = {entry_fields, win_load_scan ? scan_slot : entry_from_key ? ins_slot : refill4_slot};
        win_load_bad   = win_load_scan && scan_pick_bad;
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && {3'd0, plan_refill} + {3'd0, plan_insert} + {3'd0, plan_scan} > 4'd1) begin
            $display("ERROR: bucket_unit two window loads in one cycle");
            $stop;
        end

    // A drain that takes its slot back is still waiting for its answer, so
    // no command can be taken until it decides again.
    always @(posedge clk)
        if (!rst && drain_again && (state != ST_IDLE || accept)) begin
            $display("ERROR: bucket_unit drain taken back outside ST_IDLE or beside a command");
            $stop;
        end

    // The insert's load is the only one in ST_INS2, which the shared entry
    // select relies on.
    reg load_of_insert;

    always @(posedge clk) begin
        load_of_insert <= plan_insert;
        if (!rst && win_load != 8'd0 && entry_from_key != load_of_insert) begin
            $display("ERROR: bucket_unit window load in ST_INS2 that is not the insert's");
            $stop;
        end
    end
`endif

    // ---------------------------------------------------------------- sequencing
    always @(posedge clk) begin
        settle <= disturb ? 3'd0 : (settle == 3'd7 ? 3'd7 : settle + 3'd1);
        fin1_valid <= 1'b0;
        fin2_valid <= 1'b0;
        fin3_valid <= 1'b0;

        if (rst) begin
            state       <= ST_INIT;
            init_count  <= 12'd0;
            init_answer <= 1'b0;
            key_all     <= 1'b1;
            key_mask    <= 8'hFF;
            op_q        <= OP_INIT;
        end else begin
            case (state)
                // ---------------------------------------------------- initialisation
                ST_INIT: begin
                    if (init_count == 12'd0) begin
                        chain_bad    <= 8'd0;
                        free_bad     <= 8'd0;
                        walked       <= 8'd0;
                        next_stamp   <= 28'd0;
                        live         <= 13'd0;
                        oldest_stamp <= 28'd0;
                        room_exact   <= 1'b1;
                    end
                    init_count <= init_count + 12'd1;
                    if (init_count == 12'd4095)
                        state <= ST_IDLE;
                end

                // ---------------------------------------------------- search
                ST_SETTLE: begin
                    if (d_window || d_deep) begin
                        live                 <= live - 13'd1;
                        room_exact           <= 1'b0;
                        fin1_valid           <= 1'b1;
                        fin1_refill          <= d_window && refill;
                        fin1_lane            <= best_lane;
                        fin1_index           <= best_index;
                        fin1_refill_slot     <= chain_next[best_lane];
                        fin1_op              <= op_q;
                        fin1_pos             <= best_pos;
                        fin1_deep            <= d_deep;
                        fin1_slot            <= best_slot;
                        fin1_free            <= free_head;
                        fin1_spare           <= best_spare;
                    end
                    if (d_deep) begin
                        rem_lane        <= best_lane;
                        rem_pred        <= walk_pred[9*best_lane +: 9];
                        rem_next        <= walk_next[9*best_lane +: 9];
                        rem_pred_window <= walk_pred_window[best_lane];
                        rem_tail        <= best_slot == tail_slot;
                        state <= ST_DREM0;
                    end
                    if (d_walk) begin
                        walk_go <= walk_lanes;
                        state   <= ST_WSTART;
                    end
                    if (d_scan) begin
                        scan_lane  <= broken_lane;
                        scan_count <= 10'd0;
                        scan_found <= 1'b0;
                        scan_spare <= 1'b0;
                        state      <= ST_SCAN;
                    end
                    if (d_final)
                        state <= ST_IDLE;
                end

                // Mark the lanes walked together with the start, so a lane result
                // left from an earlier walk never reaches the tree.
                ST_WSTART: begin
                    walked <= walked | walk_go;
                    state  <= ST_WALK;
                end

                ST_WALK: begin
                    if (walk_idle) begin
                        if ((lane_fault & walked) != 8'd0) begin
                            fix_lane      <= fault_lane;
                            fix_slot      <= fault_slot[9*fault_lane +: 9];
                            fix_prev_lane <= fix_lane;
                            fix_prev_slot <= fix_slot;
                            state     <= ST_WFIX0;
                        end else begin
                            state <= ST_SETTLE;
                        end
                    end
                end

                // The repair count restarts on a new word. The comparison with
                // the word repaired before is made here, a cycle after the walk
                // ends, to keep it off the walk lanes' fault path.
                ST_WFIX0: begin
                    if (fix_lane != fix_prev_lane || fix_slot != fix_prev_slot)
                        fix_count <= 2'd0;
                    state <= ST_WFIX1;
                end
                ST_WFIX1: state <= ST_WFIX2;
                ST_WFIX2: state <= ST_WFIX3;

                // A word that still fails after three repairs in a row is taken
                // as a hard fault, which ends the retries. A chain can hold
                // several corrected words, so the count restarts on a new word.
                ST_WFIX3: begin
                    if (fixed_double) begin
                        chain_bad[fix_lane] <= 1'b1;
                        state               <= ST_IDLE;
                    end else if (fix_count == 2'd3) begin
                        state <= ST_IDLE;
                    end else begin
                        fix_count <= fix_count + 2'd1;
                        walked    <= 8'd0;
                        state     <= ST_SETTLE;
                    end
                end

                // ---------------------------------------------------- removal behind the window
                ST_DREM0: state <= ST_DREM1;
                ST_DREM1: state <= ST_DREM2;
                ST_DREM2: state <= ST_DREM3;

                ST_DREM3: begin
                    if (!rem_pred_window && fixed_double)
                        chain_bad[rem_lane] <= 1'b1;
                    state <= ST_IDLE;
                end

                // ---------------------------------------------------- insertion
                // A restore borrows the bank counters, so the checks wait.
                ST_INS1: begin
                    if (!slot_restore) begin
                        if (!ins_refuse) begin
                            if (ins_room) begin
                                ins_slot <= free_head;
                                state    <= ST_INSH;
                            end
                        end else if (answer_free) begin
                            state <= ST_IDLE;
                        end
                    end
                end

                ST_INSH: state <= slot_restore ? ST_IDLE : ST_INSW;

                ST_INSW: begin
                    ins_free   <= handle_value[8:0];
                    ins_double <= handle_double;
                    ins_chain  <= chain_now != 10'd0;
                    ins_last   <= full_q[ins_lane];
                    ins_window <= chain_now == 10'd0 && !full_q[ins_lane];
                    state      <= slot_restore ? ST_IDLE : ST_INS2;
                end

                ST_INS2: begin
                    if (ins_double) begin
                        if (answer_free) begin
                            free_bad[ins_lane] <= 1'b1;
                            state              <= ST_IDLE;
                        end
                    end else begin
                        live                <= live + 13'd1;
                        next_stamp          <= next_stamp + 28'd1;
                        if (!ins_chain)
                            chain_bad[ins_lane] <= 1'b0;
                        state <= ST_INS3;
                    end
                end

                ST_INS3: begin
                    if (answer_free)
                        state <= ST_IDLE;
                end

                // ---------------------------------------------------- recovery scan
                ST_SCAN: begin
                    if (!scan_count[9])
                        scan_count <= scan_count + 10'd1;
                    if (scan_count[9] && !scan1_valid && !scan2_valid && !scan3_valid) begin
                        if (scan_found || scan_spare) begin
                            if (!scan_found)
                                scan_slot <= scan_spare_slot;
                            scan_pick_bad <= !scan_found;
                            state         <= ST_SLOAD0;
                        end else begin
                            live                 <= live - {3'd0, chain_now};
                            chain_bad[scan_lane] <= 1'b0;
                            state                <= ST_SETTLE;
                        end
                    end
                    if (scan3_valid && scan3_live && !fixed_double && (!scan_found || !scan_age[27])) begin
                        scan_found <= 1'b1;
                        scan_slot  <= scan3_slot;
                        scan_stamp <= fixed_stamp;
                    end

                    // A slot whose handle word is uncorrectable may hold a
                    // live entry, and a live slot whose bank word is
                    // uncorrectable has no stamp to trust. Either is loaded
                    // only after every readable slot of the bank, lowest
                    // slot first, and the tree takes it after every
                    // readable head.
                    if (scan3_valid && (scan3_damaged || (scan3_live && fixed_double)) && !scan_spare) begin
                        scan_spare      <= 1'b1;
                        scan_spare_slot <= scan3_slot;
                    end
                end

                ST_SLOAD0: state <= ST_SLOAD1;
                ST_SLOAD1: state <= ST_SLOAD2;
                ST_SLOAD2: state <= ST_SLOAD3;
                ST_SLOAD3: state <= ST_SETTLE;

                default: state <= ST_IDLE;
            endcase

            // ---------------------------------------------------- finishing stages
            if (fin1_valid) begin
                fin2_valid       <= 1'b1;
                fin2_lane        <= fin1_lane;
                fin2_op          <= fin1_op;
                fin2_pos         <= fin1_pos;
                fin2_deep        <= fin1_deep;
                fin2_slot        <= fin1_slot;
                fin2_free        <= fin1_free;
                fin2_spare       <= fin1_spare;
            end
            if (fin2_valid) begin
                fin3_valid  <= 1'b1;
                fin3_lane   <= fin2_lane;
                fin3_slot   <= fin2_slot;
                fin3_free   <= fin2_free;
                fin3_handle <= handle_value;
                fin3_keep   <= fin2_keep;
                fin3_drain  <= fin2_op == OP_DRAIN;
            end
            if (drain_again)
                state <= ST_SETTLE;
            if (refill_fix && fixed_double)
                chain_bad[refill4_lane] <= 1'b1;
            if (slot_restore) begin
                live                 <= live + 13'd1;
                chain_bad[fin3_lane] <= 1'b1;
            end
            if (scrub_fault && scrub3_bank_bad)
                chain_bad[scrub3_index[11:9]] <= 1'b1;

            // ---------------------------------------------------- command acceptance
            if (accept) begin
                op_q        <= cmd_op;
                handle_q    <= cmd_handle;
                bucket_q    <= fold(cmd_src);
                key_comm    <= cmd_comm;
                key_src     <= cmd_src;
                key_tag     <= cmd_tag;
                key_any_tag <= cmd_any_tag;
                key_any_src <= cmd_src == 16'hFFFF;
                walked      <= 8'd0;
                fix_count   <= 2'd0;
                case (cmd_op)
                    OP_INSERT: begin
                        key_all  <= 1'b1;
                        key_mask <= 8'hFF;
                        state    <= ST_INS1;
                    end
                    OP_MATCH: begin
                        key_all  <= 1'b0;
                        key_mask <= cmd_src == 16'hFFFF ? 8'hFF : 8'd1 << fold(cmd_src);
                        state    <= ST_SETTLE;
                    end
                    OP_DRAIN: begin
                        key_all  <= 1'b1;
                        key_mask <= 8'hFF;
                        state    <= ST_SETTLE;
                    end
                    default: begin
                        key_all     <= 1'b1;
                        key_mask    <= 8'hFF;
                        init_count  <= 12'd0;
                        init_answer <= 1'b1;
                        state       <= ST_INIT;
                    end
                endcase
            end else if (state == ST_IDLE && !key_all) begin
                key_all  <= 1'b1;
                key_mask <= 8'hFF;
            end

            // ---------------------------------------------------- stamp room
            // The room is the oldest live stamp plus 2^27 less the next stamp.
            if (state == ST_INS2 && !ins_double) begin
                if (live == 13'd0) begin
                    oldest_stamp <= next_stamp;
                    room_exact   <= 1'b1;
                end
            end else if (key_all && settle_ok && !disturb) begin
                oldest_stamp <= best_found ? best_stamp : next_stamp;
                room_exact   <= 1'b1;
            end
            if ((state == ST_SETTLE && (d_window || d_deep)) || state == ST_SCAN)
                room_exact <= 1'b0;
        end
    end

    // scan pipeline
    always @(posedge clk) begin
        scan1_valid   <= !rst && state == ST_SCAN && !scan_count[9];
        scan1_slot    <= scan_count[8:0];
        scan2_valid   <= scan1_valid;
        scan2_slot    <= scan1_slot;
        scan3_valid   <= scan2_valid;
        scan3_slot    <= scan2_slot;
        scan3_live    <= scan2_live;
        scan3_damaged <= handle_double;
    end

    // ---------------------------------------------------------------- answers
    reg         answer_valid;
    reg  [1:0]  answer_status;
    reg         answer_bad;
    reg  [62:0] answer_fields;
    reg  [19:0] answer_handle;
    reg  [7:0]  answer_depth;

    function [7:0] saturate;
        input [8:0] value;
        saturate = value[8] ? 8'hFF : value[7:0];
    endfunction

    always @(posedge clk) begin
        answer_valid  <= 1'b0;
        answer_bad    <= 1'b0;
        answer_status <= 2'd0;
        if (rst) begin
            answer_valid <= 1'b0;
        end else if (fin2_valid) begin
            answer_valid  <= fin2_op != OP_DRAIN || !fin2_keep;
            answer_fields <= read_fixed[99:37];
            answer_handle <= handle_value;
            answer_depth  <= saturate(fin2_pos + (fin2_deep ? {5'd0, WINDOW_FULL} : 9'd1));
            answer_bad    <= fin2_failed || fin2_spare;
            answer_status <= (fin2_op == OP_MATCH && fin2_failed) ? 2'd3 : 2'd0;
        end else begin
            answer_depth  <= saturate(miss_depth);
            case (state)
                ST_INIT: begin
                    answer_valid <= init_count == 12'd4095 && init_answer;
                end
                ST_SETTLE: begin
                    answer_valid  <= d_empty || d_lost || d_bad || d_nowalk || d_miss;
                    answer_status <= (d_bad || d_nowalk) ? 2'd3 : 2'd1;
                end
                ST_INS1: begin
                    answer_valid  <= answer_free && !slot_restore && ins_refuse;
                    answer_status <= ins_full ? 2'd1 : free_bad[ins_lane] ? 2'd3 : 2'd2;
                    answer_depth  <= 8'd0;
                end
                ST_INSH, ST_INSW: begin
                    answer_valid  <= slot_restore;
                    answer_status <= 2'd3;
                    answer_depth  <= 8'd0;
                end
                ST_INS2: begin
                    answer_valid  <= answer_free && ins_double;
                    answer_status <= 2'd3;
                    answer_depth  <= 8'd0;
                end
                ST_INS3: begin
                    answer_valid <= answer_free;
                    answer_depth <= 8'd0;
                end
                ST_WFIX3: begin
                    answer_valid  <= fixed_double || fix_count == 2'd3;
                    answer_status <= 2'd3;
                end
                default: ;
            endcase
        end
    end

    // ecc event pulses
    wire bank_checked   = fin2_valid || state == ST_WFIX2 || (state == ST_DREM2 && !rem_pred_window) ||
                          state == ST_SLOAD2 || (state == ST_SCAN && scan2_valid && scan2_live);
    wire handle_checked = fin2_valid || state == ST_INSW || (state == ST_SCAN && scan2_valid);

    always @(posedge clk) begin
        pulse_corrected   <= !rst && ((bank_checked && read_single) || (handle_checked && handle_single) ||
                                      (refill4_valid && fixed_single) || scrub_write);
        pulse_uncorrected <= !rst && ((bank_checked && read_double) || (handle_checked && handle_double) ||
                                      (refill4_valid && fixed_double) || scrub_fault);
    end

`ifndef SYNTHESIS
    // The registered write compare must agree with one made in the issue cycle.
    reg shadow1_hit;
    reg shadow2_hit;
    reg shadow3_hit;

    always @(posedge clk) begin
        shadow1_hit <= scrub_meets(scrub_index, stage_lane, stage_addr, 1'b0, 12'd0) ||
                       scrub_meets(scrub_index, bank_write, bank_write_addr, handle_write, handle_write_addr);
        shadow2_hit <= shadow1_hit ||
                       scrub_meets(scrub1_index, bank_write, bank_write_addr, handle_write, handle_write_addr);
        shadow3_hit <= shadow2_hit ||
                       scrub_meets(scrub2_index, bank_write, bank_write_addr, handle_write, handle_write_addr);
        if (!rst && scrub3_valid && shadow3_hit != scrub3_met) begin
            $display("ERROR: bucket_unit sweep write compare differs from the issue-cycle compare");
            $stop;
        end
    end

    // Each pulse carries one event, so a sweep count must find no other.
    always @(posedge clk)
        if (!rst && scrub3_valid && (bank_checked || handle_checked || refill4_valid)) begin
            $display("ERROR: bucket_unit sweep check meets another check");
            $stop;
        end
`endif

    assign rsp_valid       = answer_valid;
    assign rsp_status      = answer_status;
    assign rsp_bad         = answer_bad;
    assign rsp_comm        = answer_fields[62:47];
    assign rsp_src         = answer_fields[46:31];
    assign rsp_tag         = answer_fields[30:0];
    assign rsp_handle      = answer_handle;
    assign rsp_depth       = answer_depth;
    assign ecc_corrected   = pulse_corrected;
    assign ecc_uncorrected = pulse_uncorrected;
    assign live_count      = live;
    assign stamp_room      = live == 13'd0 ? STAMP_SPAN : room;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_free
            assign bank_free[10*g +: 10] = free_count[g];
        end
    endgenerate

endmodule

`default_nettype wire
