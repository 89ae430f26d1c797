// ============================================================================
// list_store.v : unexpected-header store with bucket head lists
// ============================================================================
`default_nettype none

module list_store #(
    parameter LIST_DEPTH = 10,
    parameter PRINT_BITS = 12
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

    localparam D  = LIST_DEPTH;
    localparam F  = PRINT_BITS;
    localparam FC = F / 4;
    localparam FS = F / 4;
    localparam FT = F - FC - FS;

    localparam OP_INSERT = 2'd0;
    localparam OP_MATCH  = 2'd1;
    localparam OP_DRAIN  = 2'd2;

    localparam [4:0] ST_INIT   = 5'd0;
    localparam [4:0] ST_IDLE   = 5'd1;
    localparam [4:0] ST_LOOK   = 5'd2;
    localparam [4:0] ST_REJECT = 5'd3;
    localparam [4:0] ST_TREE0  = 5'd4;
    localparam [4:0] ST_TREE1  = 5'd5;
    localparam [4:0] ST_TREE2  = 5'd6;
    localparam [4:0] ST_TREE3  = 5'd7;
    localparam [4:0] ST_TREE4  = 5'd8;
    localparam [4:0] ST_CONF1  = 5'd9;
    localparam [4:0] ST_CONF2  = 5'd10;
    localparam [4:0] ST_CONF3  = 5'd11;
    localparam [4:0] ST_CONF4  = 5'd12;
    localparam [4:0] ST_REMOVE = 5'd13;
    localparam [4:0] ST_WPARK  = 5'd14;
    localparam [4:0] ST_WSTART = 5'd15;
    localparam [4:0] ST_WALK   = 5'd16;
    localparam [4:0] ST_WFIX0  = 5'd17;
    localparam [4:0] ST_WFIX3  = 5'd18;
    localparam [4:0] ST_DREM0  = 5'd19;
    localparam [4:0] ST_DREM3  = 5'd20;
    localparam [4:0] ST_INS1   = 5'd21;
    localparam [4:0] ST_INS4   = 5'd24;
    localparam [4:0] ST_SCAN   = 5'd25;
    localparam [4:0] ST_SLOAD0 = 5'd26;
    localparam [4:0] ST_SLOAD3 = 5'd27;
    localparam [4:0] ST_HOLD   = 5'd28;
    localparam [4:0] ST_PAUSE  = 5'd29;
    localparam [4:0] ST_ROOM   = 5'd30;

    // read kinds on the shared read path
    localparam [1:0] READ_CONFIRM = 2'd0;
    localparam [1:0] READ_REFILL  = 2'd1;
    localparam [1:0] READ_OTHER   = 2'd2;
    localparam [1:0] READ_SCAN    = 2'd3;

    // tree candidate kinds
    localparam [1:0] KIND_LIST    = 2'd0;
    localparam [1:0] KIND_WALK    = 2'd1;
    localparam [1:0] KIND_BARRIER = 2'd2;
    localparam [1:0] KIND_PENDING = 2'd3;

    localparam [27:0] STAMP_SPAN = 28'h800_0000;
    localparam [3:0]  LIST_FULL  = D;

    function [2:0] fold;
        input [15:0] src;
        fold = src[2:0] ^ src[5:3] ^ src[8:6] ^ src[11:9] ^ src[14:12] ^ {2'b00, src[15]};
    endfunction

    // Fingerprint: comm, src and tag folded apart, each chunk rotated by its
    // index before the XOR. A plain fold maps tags that differ by a whole
    // chunk onto each other, and its source part would repeat the bucket.
    function [F-1:0] print_of;
        input [15:0] comm;
        input [15:0] src;
        input [30:0] tag;
        integer i;
        begin
            print_of = {F{1'b0}};
            for (i = 0; i < 16; i = i + 1)
                print_of[FT + FS + (i + i / FC) % FC] = print_of[FT + FS + (i + i / FC) % FC] ^ comm[i];
            for (i = 0; i < 16; i = i + 1)
                print_of[FT + (i + i / FS) % FS] = print_of[FT + (i + i / FS) % FS] ^ src[i];
            for (i = 0; i < 31; i = i + 1)
                print_of[(i + i / FT) % FT] = print_of[(i + i / FT) % FT] ^ tag[i];
        end
    endfunction

    integer u, l, t, k, v;

    // ---------------------------------------------------------------- state
    reg  [4:0]  state;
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
    reg  [F-1:0] key_print;

    reg  [3:0]  list_len   [0:7];
    reg  [9:0]  deep_count [0:7];
    reg  [8:0]  next_slot  [0:7];
    reg  [9:0]  free_count [0:7];
    reg  [7:0]  refill_wait;
    reg  [7:0]  refill_sent;
    reg  [7:0]  landed;
    reg  [7:0]  chain_bad;
    reg  [7:0]  free_bad;
    reg  [7:0]  walked;
    reg  [D-1:0] reject [0:7];

    reg  [27:0] next_stamp;
    reg  [2:0]  scan_lane;
    reg  [9:0]  scan_count;
    wire        ins_relink;
    wire        stage_takes_arm;
    reg  [12:0] live;
    reg  [27:0] oldest_stamp;
    reg         room_exact;

    // ---------------------------------------------------------------- head-list ports
    // The entries of a list stay where they were put. Their order is kept
    // by a matrix of "ahead of" bits, since every put is the newest entry
    // of its list, and a removal only clears the entry.
    reg          drop_en;
    reg  [2:0]   drop_lane;
    reg  [3:0]   drop_entry;
    reg          put_en;
    reg  [2:0]   put_lane;
    reg  [8:0]   put_slot;
    reg  [F-1:0] put_print;
    reg  [27:0]  put_stamp;

    // Puts reach the lists a cycle after they are decided, which keeps the
    // refill check and the insert decision off the entry enables.
    reg          put_q_en;
    reg          put_q_refill;
    reg  [2:0]   put_q_lane;
    reg  [8:0]   put_q_slot;
    reg  [F-1:0] put_q_print;
    reg  [27:0]  put_q_stamp;
    wire         list_clear = state == ST_INIT && init_count == 12'd0;

    // Candidates are compared every cycle, against the command fields while
    // idle and against the held key otherwise. The key is selected once and
    // kept as a net, so that the selection is not copied into every compare.
    wire         from_cmd        = state == ST_IDLE;
    wire [F-1:0] cmd_print       = print_of(cmd_comm, cmd_src, cmd_tag);
    (* keep *)
    wire [F-1:0] compare_print   = from_cmd ? cmd_print : key_print;
    (* keep *)
    wire         compare_any_src = from_cmd ? cmd_src == 16'hFFFF : key_any_src;
    (* keep *)
    wire         compare_any_tag = from_cmd ? cmd_any_tag : key_any_tag;
    (* keep *)
    wire         compare_all     = from_cmd ? cmd_op != OP_MATCH : key_all;

    wire [7:0]      cand_any;
    wire [8*4-1:0]  first_entry;
    wire [8*9-1:0]  first_slot;
    wire [8*28-1:0] first_stamp;
    reg  [27:0]     edge_stamp [0:7];

    genvar g, p, q;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_list
            reg  [D-1:0]    used;
            reg  [D*F-1:0]  prints;
            reg  [D*D-1:0]  ahead;
            reg  [D-1:0]    cand_q;
            wire [D-1:0]    first;
            wire [D*D-1:0]  behind;
            reg  [3:0]      free_pick;
            reg  [3:0]      first_pick;
            wire [36:0]     entry_word;
            wire            put_here  = put_q_en && put_q_lane == g;
            wire            drop_here = drop_en && drop_lane == g;
            integer i;

            always @(*) begin
                free_pick = 4'd0;
                for (i = D - 1; i >= 0; i = i - 1)
                    if (!used[i])
                        free_pick = i[3:0];
            end

            for (p = 0; p < D; p = p + 1) begin : g_entry
                wire put_entry = put_here && free_pick == p;

                always @(posedge clk) begin
                    if (list_clear)
                        used[p] <= 1'b0;
                    else if (put_entry)
                        used[p] <= 1'b1;
                    else if (drop_here && drop_entry == p)
                        used[p] <= 1'b0;

                    if (put_entry)
                        prints[F*p +: F] <= put_q_print;

                    cand_q[p] <= used[p] && !(from_cmd ? 1'b0 : reject[g][p]) &&
                                 (compare_all ||
                                  (prints[F*p + FT + FS +: FC] == compare_print[FT + FS +: FC] &&
                                   (compare_any_src || prints[F*p + FT +: FS] == compare_print[FT +: FS]) &&
                                   (compare_any_tag || prints[F*p +: FT] == compare_print[FT-1:0])));
                end

                // a new entry lies behind every other entry of its list
                for (q = 0; q < D; q = q + 1) begin : g_order
                    if (p != q) begin : g_pair
                        always @(posedge clk)
                            if (put_here && (free_pick == p || free_pick == q))
                                ahead[D*p + q] <= free_pick == q;
                    end else begin : g_self
                        always @(posedge clk)
                            ahead[D*p + q] <= 1'b0;
                    end
                end

                for (q = 0; q < D; q = q + 1) begin : g_column
                    assign behind[D*p + q] = ahead[D*q + p];
                end

                assign first[p] = cand_q[p] && (cand_q & behind[D*p +: D]) == {D{1'b0}};
            end

            always @(*) begin
                first_pick = 4'd0;
                for (i = 0; i < D; i = i + 1)
                    if (first[i])
                        first_pick = first_pick | i[3:0];
            end

            // slot and stamp of each entry, read at the first candidate
            ram_lut #(.WIDTH(37), .DEPTH(16), .ABITS(4)) u_entries (
                .clk   (clk),
                .we    (put_here),
                .waddr (free_pick),
                .wdata ({put_q_slot, put_q_stamp}),
                .raddr (first_pick),
                .rdata (entry_word)
            );

            assign cand_any[g]              = cand_q != {D{1'b0}};
            assign first_entry[4*g +: 4]    = first_pick;
            assign first_slot[9*g +: 9]     = entry_word[36:28];
            assign first_stamp[28*g +: 28]  = entry_word[27:0];
        end
    endgenerate

    // ---------------------------------------------------------------- lanes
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
    reg  [7:0]       walk_start;
    reg              walk_abort;
    reg  [7:0]       lane_force;
    reg  [8:0]       fsm_addr;
    reg  [7:0]       write_lane;
    reg  [8:0]       write_addr;
    reg  [107:0]     write_word;

    wire             best_found;
    wire [27:0]      best_stamp;
    wire [19:0]      best_payload;
    wire [2:0]       best_lane;
    wire [1:0]       best_kind = best_payload[19:18];
    wire [8:0]       best_pos  = best_payload[17:9];
    wire [8:0]       best_slot = best_payload[8:0];

    reg              refill_issue;
    reg  [2:0]       refill_lane;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_lane
            wire [8:0] force_addr = (refill_issue && refill_lane == g) ? next_slot[g] :
                                    state == ST_LOOK ? first_slot[9*g +: 9] : fsm_addr;

            bucket_lane u_lane (
                .clk               (clk),
                .rst               (rst),
                .write             (write_lane[g]),
                .write_addr        (write_addr),
                .write_word        (write_word),
                .force_read        (lane_force[g]),
                .force_addr        (force_addr),
                .park_addr         (next_slot[g]),
                .read_word         (lane_word[108*g +: 108]),
                .walk_start        (walk_start[g]),
                .walk_abort        (walk_abort),
                .walk_length       (deep_count[g]),
                .walk_number       (walk_number),
                .key_any_src       (key_any_src),
                .key_any_tag       (key_any_tag),
                .key_comm          (key_comm),
                .key_src           (key_src),
                .key_tag           (key_tag),
                .best_valid        (best_found && !best_kind[1]),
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
        end
    endgenerate

    // ---------------------------------------------------------------- oldest tree
    // Inputs are loaded once per decision, so the result stays put while the
    // lanes walk against it.
    reg  [7:0]      tree_found;
    reg  [8*28-1:0] tree_stamp;
    reg  [8*20-1:0] tree_payload;
    reg  [7:0]      tree_cand;
    reg  [7:0]      tree_pending;

    bucket_tree #(.PW(20)) u_tree (
        .clk          (clk),
        .found        (tree_found),
        .stamp        (tree_stamp),
        .payload      (tree_payload),
        .best_found   (best_found),
        .best_stamp   (best_stamp),
        .best_payload (best_payload),
        .best_lane    (best_lane)
    );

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

    ecc_secded_enc #(.DW(21), .CW(6)) u_handle_enc (
        .data  (handle_write_data),
        .check (handle_check)
    );

    // A handle word is never read in the cycle in which it is written, so
    // the block needs no read-during-write logic.
    ram_sdp #(.WIDTH(27), .DEPTH(4096), .ABITS(12), .NO_COLLISION(1)) u_handle (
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

    // ---------------------------------------------------------------- shared read path
    // A read leaves the bank a cycle after its address, is registered,
    // decoded and registered again, so its word is used three cycles after
    // the address. Each stage carries the kind, lane and slot of its read.
    reg          rd1_valid, rd2_valid, rd3_valid;
    reg  [1:0]   rd1_kind, rd2_kind, rd3_kind;
    reg  [2:0]   rd1_lane, rd2_lane, rd3_lane;
    reg  [8:0]   rd1_slot, rd2_slot, rd3_slot;
    reg          fsm_read;
    reg  [2:0]   fsm_lane;
    reg  [1:0]   fsm_kind;

    reg  [107:0] read_q;
    reg  [107:0] read_mux;

    always @(*) begin
        read_mux = 108'd0;
        for (l = 0; l < 8; l = l + 1)
            if (rd1_lane == l[2:0])
                read_mux = read_mux | lane_word[108*l +: 108];
    end

    wire [99:0]  read_fixed;
    wire         read_single;
    wire         read_double;
    reg  [99:0]  fixed_q;
    reg          fixed_single;
    reg          fixed_double;

    ecc_secded_dec #(.DW(100), .CW(8)) u_read_dec (
        .data      (read_q[107:8]),
        .check     (read_q[7:0]),
        .corrected (read_fixed),
        .single    (read_single),
        .double    (read_double)
    );

    wire raw_hit = key_all || (read_q[107:92] == key_comm &&
                               (key_any_src || read_q[91:76] == key_src) &&
                               (key_any_tag || read_q[75:45] == key_tag));

    always @(posedge clk) begin
        rd1_valid <= !rst && (fsm_read || refill_issue);
        rd1_kind  <= fsm_read ? fsm_kind : READ_REFILL;
        rd1_lane  <= fsm_read ? fsm_lane : refill_lane;
        rd1_slot  <= fsm_read ? scan_count[8:0] : next_slot[refill_lane];
        rd2_valid <= !rst && rd1_valid;
        rd2_kind  <= rd1_kind;
        rd2_lane  <= rd1_lane;
        rd2_slot  <= rd1_slot;
        rd3_valid <= !rst && rd2_valid;
        rd3_kind  <= rd2_kind;
        rd3_lane  <= rd2_lane;
        rd3_slot  <= rd2_slot;
        read_q       <= read_mux;
        fixed_q      <= read_fixed;
        fixed_single <= read_single;
        fixed_double <= read_double;
    end

    wire [62:0] fixed_fields = fixed_q[99:37];
    wire [8:0]  fixed_next   = fixed_q[36:28];
    wire [27:0] fixed_stamp  = fixed_q[27:0];
    wire [F-1:0] fixed_print = print_of(fixed_q[99:84], fixed_q[83:68], fixed_q[67:37]);

    // confirm result, held until the decision takes it
    reg  [62:0] conf_fields;
    reg         conf_single;
    reg         conf_double;
    reg         conf_hit;
    reg  [19:0] conf_handle;
    reg         conf_handle_single;
    reg         conf_handle_double;

    always @(posedge clk) begin
        if (rd2_valid && rd2_kind == READ_CONFIRM) begin
            conf_fields <= read_fixed[99:37];
            conf_single <= read_single;
            conf_double <= read_double;
            conf_hit    <= raw_hit;
            conf_handle        <= handle_value;
            conf_handle_single <= handle_single;
            conf_handle_double <= handle_double;
        end else if (state == ST_CONF4) begin
            conf_single <= 1'b0;
            conf_hit    <= key_all || (conf_fields[62:47] == key_comm &&
                                       (key_any_src || conf_fields[46:31] == key_src) &&
                                       (key_any_tag || conf_fields[30:0] == key_tag));
        end
    end

    // ---------------------------------------------------------------- refill landing
    wire        land_now    = rd3_valid && rd3_kind == READ_REFILL;
    wire        land_clean  = land_now && !fixed_double;
    wire        land_repair = land_now && fixed_single;

    // ---------------------------------------------------------------- bank write path
    // Writes leave through two register stages, the first ahead of the
    // encoder, and reach the bank two cycles after they are issued.
    reg  [7:0]   bank_write;
    reg  [8:0]   bank_write_addr;
    reg  [99:0]  bank_write_data;
    reg          stage_skip;
    wire [7:0]   bank_check;
    reg  [107:0] bank_flip;
    reg  [7:0]   stage_lane;
    reg  [8:0]   stage_addr;
    reg  [99:0]  stage_data;

    always @(posedge clk) begin
        stage_lane <= rst ? 8'd0 : bank_write;
        stage_addr <= bank_write_addr;
        stage_data <= bank_write_data;
        stage_skip <= state == ST_INS1 && ins_relink;
    end

    ecc_secded_enc #(.DW(100), .CW(8)) u_bank_enc (
        .data  (stage_data),
        .check (bank_check)
    );

    always @(posedge clk) begin
        write_lane <= rst ? 8'd0 : stage_lane;
        write_addr <= stage_addr;
        write_word <= {stage_data, bank_check} ^ (stage_takes_arm ? bank_flip : 108'd0);
    end

    wire write_idle = bank_write == 8'd0 && stage_lane == 8'd0 && write_lane == 8'd0;

    // ---------------------------------------------------------------- tail images
    reg          tail_write;
    reg  [2:0]   tail_write_lane;
    reg  [90:0]  tail_write_data;
    wire [90:0]  tail_image;
    reg  [90:0]  tail_held;
    reg  [8:0]   ins_slot;
    reg  [8:0]   tail_slot_held;
    reg          tail_slot_write;
    reg  [2:0]   tail_slot_lane;
    reg  [8:0]   tail_slot_data;
    wire [8:0]   tail_slot;
    reg  [2:0]   tail_read_lane;

    ram_lut #(.WIDTH(91), .DEPTH(8), .ABITS(3)) u_tail (
        .clk   (clk),
        .we    (tail_write),
        .waddr (tail_write_lane),
        .wdata (tail_write_data),
        .raddr (bucket_q),
        .rdata (tail_image)
    );

    ram_lut #(.WIDTH(9), .DEPTH(8), .ABITS(3)) u_tail_slot (
        .clk   (clk),
        .we    (tail_slot_write),
        .waddr (tail_slot_lane),
        .wdata (tail_slot_data),
        .raddr (tail_read_lane),
        .rdata (tail_slot)
    );

    // ---------------------------------------------------------------- free chains
    // The link of each chain head is read ahead through the handle RAM, so
    // an insert needs no read of its own. A link read whose head has moved
    // by the time it returns is dropped.
    reg  [8:0]   free_head [0:7];
    reg  [8:0]   link_value [0:7];
    reg  [7:0]   link_known;
    reg  [7:0]   link_bad;
    reg  [7:0]   link_sent;
    reg          link_issue;
    reg  [2:0]   link_lane;
    reg          link1_valid, link2_valid;
    reg  [2:0]   link1_lane, link2_lane;
    reg  [8:0]   link1_slot, link2_slot;
    wire         link_back = link2_valid && link2_slot == free_head[link2_lane];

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
    end

    // The flip is applied at the second write stage. An insert that relinks
    // its old tail writes the new entry first, so the arm waits for the
    // relink, which the injection table names.
    assign     stage_takes_arm = inject_bank && stage_lane != 8'd0 && !stage_skip;

    always @(posedge clk) begin
        if (rst) begin
            inject_bank   <= 1'b0;
            bank_two      <= 1'b0;
            bank_field    <= 3'd0;
            inject_handle <= 1'b0;
            handle_two    <= 1'b0;
            handle_field  <= 2'd0;
        end else begin
            if (stage_takes_arm)
                inject_bank <= 1'b0;
            if (handle_write && !handle_init)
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

    // ---------------------------------------------------------------- decision registers
    reg  [2:0]  conf_lane;
    reg  [3:0]  conf_entry;
    reg  [8:0]  conf_slot;
    reg         conf_deep;
    reg  [8:0]  conf_depth;
    reg  [3:0]  examined;
    reg         rem_deep;
    reg  [2:0]  rem_lane;
    reg  [3:0]  rem_entry;
    reg  [8:0]  rem_slot;
    reg  [8:0]  rem_pred;
    reg  [8:0]  rem_next;
    reg         rem_pred_window;
    reg         rem_tail;
    reg  [7:0]  walk_go;
    reg  [2:0]  fix_lane;
    reg  [1:0]  fix_count;
    reg  [8:0]  fix_slot;
    reg  [2:0]  fix_prev_lane;
    reg  [8:0]  fix_prev_slot;
    reg  [1:0]  hold_count;
    reg         room_pass;

    reg         scan_found;
    reg  [8:0]  scan_slot;
    reg  [27:0] scan_stamp;
    reg         scan3_live;
    // verilator lint_off UNUSEDSIGNAL
    wire [27:0] scan_age = scan_stamp - fixed_stamp;
    // verilator lint_on UNUSEDSIGNAL
    wire        scan_busy = rd1_valid || rd2_valid || rd3_valid;

    // ---------------------------------------------------------------- bucket summaries
    wire [7:0] deep_any;
    wire [7:0] broken_empty;
    reg  [2:0] broken_lane;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_summary
            assign deep_any[g]     = deep_count[g] != 10'd0;
            assign broken_empty[g] = deep_count[g] != 10'd0 && list_len[g] == 4'd0;
        end
    endgenerate

    always @(*) begin
        broken_lane = 3'd0;
        for (l = 7; l >= 0; l = l - 1)
            if (broken_empty[l])
                broken_lane = l[2:0];
    end

    reg  [2:0] fault_lane;

    always @(*) begin
        fault_lane = 3'd0;
        for (l = 7; l >= 0; l = l - 1)
            if (lane_fault[l] && walked[l])
                fault_lane = l[2:0];
    end

    // A bucket whose chain continues behind an empty candidate set needs its
    // refill before a decision, because the refilled entry could match.
    wire [7:0] unknown    = key_mask & ~cand_any & (refill_wait | landed);
    wire [7:0] walk_lanes = key_mask & ~tree_cand & ~tree_pending & deep_any & ~walked;
    wire       walkable   = walk_lanes != 8'd0 && (walk_lanes & chain_bad) == 8'd0;
    wire       walk_idle  = lane_busy == 8'd0;
    wire       is_drain   = op_q == OP_DRAIN;
    wire       specific   = !key_all && !key_any_src;
    wire       refill_idle = refill_wait == 8'd0 && !rd1_valid && !rd2_valid && !rd3_valid;

    // insertion checks
    wire [9:0]  free_now    = free_count[bucket_q];
    // Bank figures for the insert decision, a cycle old. Every change to
    // them lies at least two cycles ahead of the next insert decision, and a
    // refill that ends marks its bucket landed for that cycle.
    reg  [7:0]  full_q;
    reg  [7:0]  deep_q;
    reg  [7:0]  list_free_q;

    always @(posedge clk)
        for (v = 0; v < 8; v = v + 1) begin
            full_q[v]      <= free_count[v] == 10'd0;
            deep_q[v]      <= deep_count[v] != 10'd0;
            list_free_q[v] <= list_len[v] != LIST_FULL;
        end

    // Bucket figures of the insert, two cycles old, and the refill marks
    // that cover those two cycles.
    reg         ins_full;
    reg         ins_bad;
    reg         ins_list;
    reg         ins_deep;
    reg  [7:0]  landed_prev;
    wire [2:0]  ins_bucket = state == ST_IDLE ? fold(cmd_src) : bucket_q;

    always @(posedge clk) begin
        ins_full    <= full_q[ins_bucket];
        ins_bad     <= free_bad[ins_bucket];
        ins_list    <= !deep_q[ins_bucket] && list_free_q[ins_bucket];
        ins_deep    <= deep_q[ins_bucket];
        landed_prev <= landed;
    end
    wire [27:0] room        = {~oldest_stamp[27], oldest_stamp[26:0]} - next_stamp;
    reg         ins_room;

    // One cycle old: the stamp and the oldest stamp do not change between
    // an insert and the next command.
    always @(posedge clk)
        ins_room <= live == 13'd0 || room != 28'd0;
    wire        ins_settled = state == ST_INS1 && !refill_wait[bucket_q] && !landed[bucket_q] &&
                              !landed_prev[bucket_q];
    wire        ins_refuse  = ins_settled && (ins_full || ins_bad || (!ins_room && room_exact));
    wire        ins_ready   = ins_settled && !ins_refuse && ins_room && link_known[bucket_q];
    wire        ins_commit  = ins_ready && !link_bad[bucket_q] && !land_now;
    assign      ins_relink  = ins_deep;

    // ---------------------------------------------------------------- command acceptance
    assign cmd_ready = !rst && state == ST_IDLE;
    wire   accept    = cmd_valid && cmd_ready;

    // ---------------------------------------------------------------- answers
    reg         answer_valid;
    reg  [1:0]  answer_status;
    reg         answer_bad;
    reg  [62:0] answer_fields;
    reg  [19:0] answer_handle;
    reg  [7:0]  answer_depth;

    function [7:0] saturate;
        input [9:0] value;
        saturate = value[9:8] != 2'd0 ? 8'hFF : value[7:0];
    endfunction

    // ---------------------------------------------------------------- decisions of the current state
    // An any-source search goes ahead of a pending refill, which offers the
    // stamp of the entry ahead of it as a bound, and waits only when that
    // bound wins.
    reg  retry;
    wire look_wait   = state == ST_LOOK && unknown != 8'd0 &&
                       (specific ? !cand_any[bucket_q] : retry);
    wire look_drain  = state == ST_LOOK && is_drain;
    wire look_fast   = state == ST_LOOK && specific && cand_any[bucket_q] && !write_lane[bucket_q];
    wire conf_ready  = state == ST_CONF3 && !conf_single;
    wire conf_match  = conf_ready && !conf_double && (conf_hit || conf_deep) && !conf_handle_double;
    // A removal waits for an earlier refill of its list, whose put may still
    // be on its way, because the refill after it reads the next slot.
    wire conf_lands  = put_q_en && put_q_refill && put_q_lane == conf_lane;
    wire conf_take   = conf_ready && (is_drain || conf_match) && (!refill_wait[conf_lane] || conf_lands);
    wire conf_bad    = conf_ready && !is_drain && (conf_double || ((conf_hit || conf_deep) && conf_handle_double));
    wire conf_reject = conf_ready && !is_drain && !conf_double && !conf_hit && !conf_deep;

    wire tree_list   = state == ST_TREE4 && !room_pass && best_found && best_kind == KIND_LIST;
    wire tree_walked = state == ST_TREE4 && !room_pass && best_found && best_kind == KIND_WALK;
    wire tree_read   = (tree_list || tree_walked) && !write_lane[best_lane];

    // ---------------------------------------------------------------- tree inputs
    // Loaded by the search cycle itself, or by ST_TREE0 after a walk.
    wire look_tree = state == ST_LOOK && !look_wait &&
                     (is_drain ? (live != 13'd0 && broken_empty == 8'd0) :
                      specific ? (!cand_any[bucket_q] && deep_any[bucket_q]) : 1'b1);
    wire room_start = ins_settled && !ins_full && !ins_bad && !ins_room && !room_exact;
    wire tree_load  = state == ST_TREE0 || look_tree || room_start;

    always @(posedge clk)
        if (tree_load) begin
            for (t = 0; t < 8; t = t + 1) begin
                tree_cand[t]    <= key_mask[t] && cand_any[t];
                tree_pending[t] <= key_mask[t] && !cand_any[t] && (refill_wait[t] || landed[t]);
                if (key_mask[t] && cand_any[t]) begin
                    tree_found[t]           <= 1'b1;
                    tree_stamp[28*t +: 28]  <= first_stamp[28*t +: 28];
                    tree_payload[20*t +: 20] <= {KIND_LIST, 5'd0, first_entry[4*t +: 4], first_slot[9*t +: 9]};
                end else if (key_mask[t] && (refill_wait[t] || landed[t])) begin
                    tree_found[t]           <= 1'b1;
                    tree_stamp[28*t +: 28]  <= edge_stamp[t];
                    tree_payload[20*t +: 20] <= {KIND_PENDING, 18'd0};
                end else if (key_mask[t] && walked[t] && walk_found[t]) begin
                    tree_found[t]           <= 1'b1;
                    tree_stamp[28*t +: 28]  <= walk_stamp[28*t +: 28];
                    tree_payload[20*t +: 20] <= {KIND_WALK, walk_pos[9*t +: 9], walk_slot[9*t +: 9]};
                end else if (key_mask[t] && !walked[t] && deep_any[t]) begin
                    tree_found[t]           <= 1'b1;
                    tree_stamp[28*t +: 28]  <= edge_stamp[t];
                    tree_payload[20*t +: 20] <= {KIND_BARRIER, 18'd0};
                end else begin
                    tree_found[t]           <= 1'b0;
                    tree_stamp[28*t +: 28]  <= edge_stamp[t];
                    tree_payload[20*t +: 20] <= {KIND_BARRIER, 18'd0};
                end
            end
        end

    // ---------------------------------------------------------------- datapath control
    always @(*) begin
        fsm_read          = 1'b0;
        fsm_lane          = bucket_q;
        fsm_kind          = READ_CONFIRM;
        fsm_addr          = best_slot;
        bank_write        = 8'd0;
        bank_write_addr   = rem_pred;
        bank_write_data   = {fixed_q[99:37], rem_next, fixed_q[27:0]};
        walk_start        = 8'd0;
        walk_abort        = 1'b0;
        handle_write      = 1'b0;
        handle_write_addr = {rem_lane, rem_slot};
        handle_write_data = {11'd0, free_head[rem_lane], 1'b0};
        handle_read       = 1'b0;
        handle_read_addr  = {conf_lane, conf_slot};
        tail_write        = 1'b0;
        tail_write_lane   = bucket_q;
        tail_write_data   = {key_comm, key_src, key_tag, next_stamp};
        tail_slot_write   = 1'b0;
        tail_slot_lane    = bucket_q;
        tail_slot_data    = free_head[bucket_q];
        tail_read_lane    = state == ST_TREE4 ? best_lane : bucket_q;
        drop_en           = 1'b0;
        drop_lane         = rem_lane;
        drop_entry        = rem_entry;
        put_en            = 1'b0;
        put_lane          = rd3_lane;
        put_slot          = rd3_slot;
        put_print         = fixed_print;
        put_stamp         = fixed_stamp;

        case (state)
            ST_INIT: begin
                handle_write      = 1'b1;
                handle_write_addr = init_count;
                handle_write_data = {11'd0, init_count[8:0] + 9'd1, 1'b0};
                walk_abort        = 1'b1;
                tail_slot_write   = init_count[11:3] == 9'd0;
                tail_slot_lane    = init_count[2:0];
                tail_slot_data    = 9'd0;
            end

            ST_LOOK: begin
                if (look_fast) begin
                    fsm_read         = 1'b1;
                    fsm_lane         = bucket_q;
                    handle_read      = 1'b1;
                    handle_read_addr = {bucket_q, first_slot[9*bucket_q +: 9]};
                end
            end

            ST_TREE4: begin
                if (tree_read) begin
                    fsm_read         = 1'b1;
                    fsm_lane         = best_lane;
                    fsm_addr         = best_slot;
                    handle_read      = 1'b1;
                    handle_read_addr = {best_lane, best_slot};
                end
            end

            ST_REMOVE: begin
                handle_write    = 1'b1;
                drop_en         = !rem_deep;
            end

            ST_WSTART: begin
                walk_start = walk_go;
            end

            ST_WFIX0: begin
                if (!write_lane[fix_lane]) begin
                    fsm_read = 1'b1;
                    fsm_lane = fix_lane;
                    fsm_kind = READ_OTHER;
                    fsm_addr = fix_slot;
                end
            end

            ST_WFIX3: begin
                if (!fixed_double) begin
                    bank_write[fix_lane] = 1'b1;
                    bank_write_addr      = fix_slot;
                    bank_write_data      = fixed_q;
                end
            end

            ST_DREM0: begin
                if (!rem_pred_window && !write_lane[rem_lane]) begin
                    fsm_read = 1'b1;
                    fsm_lane = rem_lane;
                    fsm_kind = READ_OTHER;
                    fsm_addr = rem_pred;
                end
            end

            ST_DREM3: begin
                if (!fixed_double) begin
                    bank_write[rem_lane] = 1'b1;
                    bank_write_addr      = rem_pred;
                    if (rem_tail) begin
                        tail_write      = 1'b1;
                        tail_write_lane = rem_lane;
                        tail_write_data = {fixed_fields, fixed_stamp};
                        tail_slot_write = 1'b1;
                        tail_slot_lane  = rem_lane;
                        tail_slot_data  = rem_pred;
                    end
                end
            end

            ST_INS1: begin
                if (ins_commit) begin
                    handle_write      = 1'b1;
                    handle_write_addr = {bucket_q, free_head[bucket_q]};
                    handle_write_data = {handle_q, 1'b1};
                    tail_write        = 1'b1;
                    tail_slot_write   = 1'b1;
                    bank_write[bucket_q] = 1'b1;
                    bank_write_addr   = free_head[bucket_q];
                    bank_write_data   = {key_comm, key_src, key_tag, 9'd0, next_stamp};
                    if (ins_list) begin
                        put_en    = 1'b1;
                        put_lane  = bucket_q;
                        put_slot  = free_head[bucket_q];
                        put_print = key_print;
                        put_stamp = next_stamp;
                    end
                end
            end

            ST_INS4: begin
                bank_write[bucket_q] = !land_repair;
                bank_write_addr      = tail_slot_held;
                bank_write_data      = {tail_held[90:28], ins_slot, tail_held[27:0]};
            end

            ST_SCAN: begin
                if (!scan_count[9]) begin
                    fsm_read         = 1'b1;
                    fsm_lane         = scan_lane;
                    fsm_kind         = READ_SCAN;
                    fsm_addr         = scan_count[8:0];
                    handle_read      = 1'b1;
                    handle_read_addr = {scan_lane, scan_count[8:0]};
                end
            end

            ST_SLOAD0: begin
                if (!write_lane[scan_lane]) begin
                    fsm_read = 1'b1;
                    fsm_lane = scan_lane;
                    fsm_kind = READ_OTHER;
                    fsm_addr = scan_slot;
                end
            end

            ST_SLOAD3: begin
                if (!land_now) begin
                    put_en    = 1'b1;
                    put_lane  = scan_lane;
                    put_slot  = scan_slot;
                    put_print = fixed_print;
                    put_stamp = fixed_stamp;
                end
            end

            default: ;
        endcase

        if (link_issue && !handle_read) begin
            handle_read      = 1'b1;
            handle_read_addr = {link_lane, free_head[link_lane]};
        end

        // refill landing: the list takes the word, and a corrected word is
        // written back
        if (land_clean) begin
            put_en    = 1'b1;
            put_lane  = rd3_lane;
            put_slot  = rd3_slot;
            put_print = fixed_print;
            put_stamp = fixed_stamp;
        end
        if (land_repair) begin
            bank_write           = 8'd0;
            bank_write[rd3_lane] = 1'b1;
            bank_write_addr      = rd3_slot;
            bank_write_data      = fixed_q;
        end
    end

    // Refill reads take the read port in every state in which the sequencer
    // never reads, while the bank is not written in that cycle.
    wire       refill_allowed = state != ST_INIT && state != ST_LOOK && state != ST_TREE4 &&
                                state != ST_WFIX0 && state != ST_DREM0 && state != ST_SCAN &&
                                state != ST_SLOAD0 && state != ST_WSTART && state != ST_WALK;
    reg  [7:0] refill_ready;

    always @(*) begin
        refill_ready = refill_wait & ~refill_sent & ~write_lane;
        refill_lane  = 3'd0;
        for (l = 7; l >= 0; l = l - 1)
            if (refill_ready[l])
                refill_lane = l[2:0];
        refill_issue = refill_ready != 8'd0 && refill_allowed;
    end

    // Link reads use the handle port in every state in which the sequencer
    // never reads it.
    reg  [7:0] link_ready;
    wire       link_allowed = state != ST_INIT && state != ST_SCAN && state != ST_LOOK && state != ST_TREE4;

    always @(*) begin
        for (l = 0; l < 8; l = l + 1)
            link_ready[l] = !link_known[l] && !link_sent[l] && free_count[l] != 10'd0;
        link_lane = 3'd0;
        for (l = 7; l >= 0; l = l - 1)
            if (link_ready[l])
                link_lane = l[2:0];
        link_issue = link_allowed && link_ready != 8'd0;
    end

    always @(posedge clk) begin
        link1_valid <= !rst && link_issue;
        link1_lane  <= link_lane;
        link1_slot  <= free_head[link_lane];
        link2_valid <= !rst && link1_valid;
        link2_lane  <= link1_lane;
        link2_slot  <= link1_slot;
    end

    always @(posedge clk) begin
        if (rst || list_clear) begin
            link_known <= 8'd0;
            link_bad   <= 8'd0;
            link_sent  <= 8'd0;
            for (k = 0; k < 8; k = k + 1)
                free_head[k] <= 9'd0;
        end else begin
            if (link_issue)
                link_sent[link_lane] <= 1'b1;
            if (link2_valid) begin
                link_sent[link2_lane]  <= 1'b0;
                link_known[link2_lane] <= link_back;
                link_bad[link2_lane]   <= handle_double;
                link_value[link2_lane] <= handle_value[8:0];
            end

            // a moved head drops its link
            if (state == ST_REMOVE) begin
                free_head[rem_lane]  <= rem_slot;
                link_known[rem_lane] <= 1'b0;
                link_sent[rem_lane]  <= 1'b0;
            end
            if (ins_commit) begin
                free_head[bucket_q]  <= link_value[bucket_q];
                link_known[bucket_q] <= 1'b0;
                link_sent[bucket_q]  <= 1'b0;
            end
        end
    end

    always @(*) begin
        lane_force = 8'd0;
        if (fsm_read)
            lane_force[fsm_lane] = 1'b1;
        if (refill_issue)
            lane_force[refill_lane] = 1'b1;
    end

    // Reads issued by WFIX0, DREM0 and SLOAD0 come back through ST_HOLD.
    reg [4:0] hold_return;

    always @(posedge clk)
        case (state)
            ST_WFIX0:  hold_return <= ST_WFIX3;
            ST_DREM0:  hold_return <= ST_DREM3;
            ST_SLOAD0: hold_return <= ST_SLOAD3;
            ST_SLOAD3: hold_return <= ST_REJECT;
            default: ;
        endcase

    always @(posedge clk)
        if (state == ST_PAUSE)
            walk_number <= 10'd1;
        else if (walk_number != 10'h3FF)
            walk_number <= walk_number + 10'd1;

    // ---------------------------------------------------------------- sequencing
    always @(posedge clk) begin
        if (rst) begin
            state        <= ST_INIT;
            init_count   <= 12'd0;
            init_answer  <= 1'b0;
            room_pass    <= 1'b0;
            key_all      <= 1'b1;
            key_mask     <= 8'hFF;
            op_q         <= 2'd3;
            refill_wait  <= 8'd0;
            refill_sent  <= 8'd0;
            landed       <= 8'd0;
            answer_valid <= 1'b0;
        end else begin
            answer_valid  <= 1'b0;
            answer_bad    <= 1'b0;
            answer_status <= 2'd1;
            landed        <= 8'd0;

            // ---------------------------------------------------- refills
            if (refill_issue)
                refill_sent[refill_lane] <= 1'b1;
            // A clean refill counts as landed once its put has reached the list.
            if (put_q_en && put_q_refill) begin
                refill_wait[put_q_lane] <= 1'b0;
                refill_sent[put_q_lane] <= 1'b0;
                landed[put_q_lane]      <= 1'b1;
            end
            if (land_now) begin
                next_slot[rd3_lane] <= fixed_next;
                if (fixed_double) begin
                    refill_wait[rd3_lane] <= 1'b0;
                    refill_sent[rd3_lane] <= 1'b0;
                    landed[rd3_lane]      <= 1'b1;
                    chain_bad[rd3_lane]  <= 1'b1;
                    list_len[rd3_lane]   <= list_len[rd3_lane] - 4'd1;
                    deep_count[rd3_lane] <= deep_count[rd3_lane] + 10'd1;
                end
            end

            case (state)
                // ---------------------------------------------------- initialisation
                ST_INIT: begin
                    if (init_count == 12'd0) begin
                        chain_bad   <= 8'd0;
                        free_bad    <= 8'd0;
                        walked      <= 8'd0;
                        next_stamp  <= 28'd0;
                        live        <= 13'd0;
                        refill_wait <= 8'd0;
                        refill_sent <= 8'd0;
                        for (u = 0; u < 8; u = u + 1) begin
                            list_len[u]   <= 4'd0;
                            deep_count[u] <= 10'd0;
                            next_slot[u]  <= 9'd0;
                            free_count[u] <= 10'd512;
                        end
                    end
                    init_count <= init_count + 12'd1;
                    if (init_count == 12'd4095) begin
                        answer_valid <= init_answer;
                        answer_status <= 2'd0;
                        state        <= ST_IDLE;
                    end
                end

                // ---------------------------------------------------- command
                ST_IDLE: begin
                    if (accept) begin
                        op_q        <= cmd_op;
                        handle_q    <= cmd_handle;
                        bucket_q    <= fold(cmd_src);
                        key_comm    <= cmd_comm;
                        key_src     <= cmd_src;
                        key_tag     <= cmd_tag;
                        key_any_tag <= cmd_any_tag;
                        key_any_src <= cmd_src == 16'hFFFF;
                        key_print   <= cmd_print;
                        key_all     <= cmd_op != OP_MATCH;
                        key_mask    <= (cmd_op == OP_MATCH && cmd_src != 16'hFFFF) ? 8'd1 << fold(cmd_src) : 8'hFF;
                        walked      <= 8'd0;
                        fix_count   <= 2'd0;
                        retry       <= 1'b0;
                        examined    <= 4'd0;
                        for (u = 0; u < 8; u = u + 1)
                            reject[u] <= {D{1'b0}};
                        case (cmd_op)
                            OP_INSERT: state <= ST_INS1;
                            OP_MATCH,
                            OP_DRAIN:  state <= ST_LOOK;
                            default: begin
                                init_count  <= 12'd0;
                                init_answer <= 1'b1;
                                state       <= ST_INIT;
                            end
                        endcase
                    end
                end

                // ---------------------------------------------------- search
                ST_LOOK: begin
                    if (look_drain) begin
                        if (live == 13'd0) begin
                            answer_valid  <= 1'b1;
                            answer_status <= 2'd1;
                            answer_depth  <= 8'd0;
                            state         <= ST_IDLE;
                        end else if (broken_empty != 8'd0) begin
                            if (refill_idle && write_idle) begin
                                scan_lane  <= broken_lane;
                                scan_count <= 10'd0;
                                scan_found <= 1'b0;
                                state      <= ST_SCAN;
                            end
                        end else if (look_tree) begin
                            state <= ST_TREE1;
                        end
                    end else if (look_fast) begin
                        conf_lane  <= bucket_q;
                        conf_entry <= first_entry[4*bucket_q +: 4];
                        conf_slot  <= first_slot[9*bucket_q +: 9];
                        conf_deep  <= 1'b0;
                        state      <= ST_CONF1;
                    end else if (specific && !cand_any[bucket_q] && !look_wait) begin
                        if (deep_any[bucket_q]) begin
                            state <= ST_TREE1;
                        end else begin
                            answer_valid  <= 1'b1;
                            answer_status <= 2'd1;
                            answer_depth  <= {4'd0, list_len[bucket_q]};
                            state         <= ST_IDLE;
                        end
                    end else if (!specific && !look_wait) begin
                        state <= ST_TREE1;
                    end
                end

                // A rejected candidate leaves the candidate registers a cycle later.
                ST_REJECT: state <= ST_LOOK;

                ST_TREE0: state <= ST_TREE1;
                ST_TREE1: state <= ST_TREE2;
                ST_TREE2: state <= ST_TREE3;
                ST_TREE3: state <= ST_TREE4;

                ST_TREE4: begin
                    if (room_pass) begin
                        room_pass <= 1'b0;
                        state     <= ST_ROOM;
                    end else if (!best_found) begin
                        answer_valid  <= 1'b1;
                        answer_status <= 2'd1;
                        answer_depth  <= walked != 8'd0 ? saturate({1'b0, walk_number[8:0]} + D) : {4'd0, LIST_FULL};
                        state         <= ST_IDLE;
                    end else if (best_kind == KIND_PENDING) begin
                        retry <= 1'b1;
                        state <= ST_LOOK;
                    end else if (best_kind == KIND_BARRIER) begin
                        if (walkable) begin
                            walk_go <= walk_lanes;
                            state   <= ST_WPARK;
                        end else begin
                            answer_valid  <= 1'b1;
                            answer_status <= 2'd3;
                            state         <= ST_IDLE;
                        end
                    end else if (tree_read) begin
                        conf_lane       <= best_lane;
                        conf_entry        <= best_pos[3:0];
                        conf_slot       <= best_slot;
                        conf_deep       <= best_kind == KIND_WALK;
                        conf_depth      <= best_pos + D;
                        rem_pred        <= walk_pred[9*best_lane +: 9];
                        rem_next        <= walk_next[9*best_lane +: 9];
                        rem_pred_window <= walk_pred_window[best_lane];
                        rem_tail        <= best_slot == tail_slot;
                        state           <= ST_CONF1;
                    end
                end

                // ---------------------------------------------------- confirm read
                // A list entry counts as examined when its word is read.
                ST_CONF1: begin
                    if (examined != 4'hF)
                        examined <= examined + 4'd1;
                    if (!conf_deep)
                        conf_depth <= {5'd0, examined} + 9'd1;
                    state <= ST_CONF2;
                end
                ST_CONF2: state <= ST_CONF3;

                ST_CONF3: begin
                    if (conf_single) begin
                        state <= ST_CONF4;
                    end else if (conf_take) begin
                        answer_valid  <= 1'b1;
                        answer_status <= 2'd0;
                        answer_bad    <= conf_double || conf_handle_double;
                        answer_fields <= conf_fields;
                        answer_handle <= conf_handle;
                        answer_depth  <= saturate({1'b0, conf_depth});
                        rem_deep      <= conf_deep;
                        rem_lane      <= conf_lane;
                        rem_entry       <= conf_entry;
                        rem_slot      <= conf_slot;
                        state         <= ST_REMOVE;
                    end else if (conf_bad) begin
                        answer_valid  <= 1'b1;
                        answer_status <= 2'd3;
                        answer_bad    <= 1'b1;
                        answer_fields <= conf_fields;
                        answer_handle <= conf_handle;
                        answer_depth  <= saturate({1'b0, conf_depth});
                        state         <= ST_IDLE;
                    end else if (conf_reject) begin
                        reject[conf_lane][conf_entry] <= 1'b1;
                        state <= ST_REJECT;
                    end
                end

                // corrected word: compare again with the corrected fields
                ST_CONF4: state <= ST_CONF3;

                ST_REMOVE: begin
                    live                 <= live - 13'd1;
                    free_count[rem_lane] <= free_count[rem_lane] + 10'd1;
                    if (rem_deep) begin
                        deep_count[rem_lane] <= deep_count[rem_lane] - 10'd1;
                        state                <= ST_DREM0;
                    end else begin
                        if (deep_any[rem_lane] && !chain_bad[rem_lane]) begin
                            refill_wait[rem_lane] <= 1'b1;
                            deep_count[rem_lane]  <= deep_count[rem_lane] - 10'd1;
                        end else begin
                            list_len[rem_lane] <= list_len[rem_lane] - 4'd1;
                        end
                        state <= ST_IDLE;
                    end
                end

                // ---------------------------------------------------- walk behind the lists
                // The lanes read their park address while nothing is written,
                // so the first entry is at hand when the walk starts.
                ST_WPARK: begin
                    if (refill_idle && write_idle)
                        state <= ST_PAUSE;
                end

                ST_PAUSE: state <= ST_WSTART;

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
                            state         <= ST_WFIX0;
                        end else begin
                            state <= ST_TREE0;
                        end
                    end
                end

                // The repair count restarts on a new word, because a chain can
                // hold several corrected words.
                ST_WFIX0: begin
                    if (!write_lane[fix_lane]) begin
                        if (fix_lane != fix_prev_lane || fix_slot != fix_prev_slot)
                            fix_count <= 2'd0;
                        hold_count <= 2'd0;
                        state      <= ST_HOLD;
                    end
                end

                // A word that still fails after three repairs in a row is taken
                // as a hard fault, which ends the retries.
                ST_WFIX3: begin
                    if (fixed_double) begin
                        chain_bad[fix_lane] <= 1'b1;
                        answer_valid        <= 1'b1;
                        answer_status       <= 2'd3;
                        state               <= ST_IDLE;
                    end else if (fix_count == 2'd3) begin
                        answer_valid  <= 1'b1;
                        answer_status <= 2'd3;
                        state         <= ST_IDLE;
                    end else begin
                        fix_count <= fix_count + 2'd1;
                        walked    <= 8'd0;
                        state     <= ST_TREE0;
                    end
                end

                // two cycles between a read and its decoded word
                ST_HOLD: begin
                    hold_count <= hold_count + 2'd1;
                    if (hold_count == 2'd1)
                        state <= hold_return;
                end

                // ---------------------------------------------------- removal behind the lists
                ST_DREM0: begin
                    if (rem_pred_window) begin
                        next_slot[rem_lane] <= rem_next;
                        state               <= ST_IDLE;
                    end else if (!write_lane[rem_lane]) begin
                        hold_count <= 2'd0;
                        state      <= ST_HOLD;
                    end
                end

                ST_DREM3: begin
                    if (fixed_double)
                        chain_bad[rem_lane] <= 1'b1;
                    state <= ST_IDLE;
                end

                // ---------------------------------------------------- insertion
                ST_INS1: begin
                    tail_held      <= tail_image;
                    tail_slot_held <= tail_slot;
                    ins_slot       <= free_head[bucket_q];
                    if (ins_refuse) begin
                        answer_valid  <= 1'b1;
                        answer_status <= ins_full ? 2'd1 : ins_bad ? 2'd3 : 2'd2;
                        answer_depth  <= 8'd0;
                        state         <= ST_IDLE;
                    end else if (room_start) begin
                        room_pass <= 1'b1;
                        state     <= ST_TREE1;
                    end else if (ins_ready && link_bad[bucket_q]) begin
                        free_bad[bucket_q] <= 1'b1;
                        answer_valid       <= 1'b1;
                        answer_status      <= 2'd3;
                        answer_depth       <= 8'd0;
                        state              <= ST_IDLE;
                    end else if (ins_commit) begin
                        answer_valid         <= 1'b1;
                        answer_status        <= 2'd0;
                        answer_depth         <= 8'd0;
                        live                 <= live + 13'd1;
                        next_stamp           <= next_stamp + 28'd1;
                        free_count[bucket_q] <= free_now - 10'd1;
                        if (ins_list) begin
                            list_len[bucket_q] <= list_len[bucket_q] + 4'd1;
                        end else begin
                            deep_count[bucket_q] <= deep_count[bucket_q] + 10'd1;
                            if (!ins_deep)
                                next_slot[bucket_q] <= free_head[bucket_q];
                        end
                        if (!ins_deep && list_len[bucket_q] == 4'd0)
                            chain_bad[bucket_q] <= 1'b0;
                        state <= ins_relink ? ST_INS4 : ST_IDLE;
                    end
                end

                // the room register follows the new oldest stamp a cycle later
                ST_ROOM: state <= ST_INS1;

                ST_INS4: begin
                    if (!land_repair)
                        state <= ST_IDLE;
                end

                // ---------------------------------------------------- recovery scan
                ST_SCAN: begin
                    if (!scan_count[9])
                        scan_count <= scan_count + 10'd1;
                    if (scan_count[9] && !scan_busy) begin
                        if (scan_found) begin
                            state <= ST_SLOAD0;
                        end else begin
                            live                  <= live - {3'd0, deep_count[scan_lane]};
                            deep_count[scan_lane] <= 10'd0;
                            free_count[scan_lane] <= 10'd512;
                            chain_bad[scan_lane]  <= 1'b0;
                            state                 <= ST_LOOK;
                        end
                    end
                    if (rd3_valid && rd3_kind == READ_SCAN && scan3_live &&
                        (!scan_found || !scan_age[27])) begin
                        scan_found <= 1'b1;
                        scan_slot  <= rd3_slot;
                        scan_stamp <= fixed_stamp;
                    end
                end

                ST_SLOAD0: begin
                    if (!write_lane[scan_lane]) begin
                        hold_count <= 2'd0;
                        state      <= ST_HOLD;
                    end
                end

                ST_SLOAD3: begin
                    if (!land_now) begin
                        list_len[scan_lane]   <= 4'd1;
                        deep_count[scan_lane] <= deep_count[scan_lane] - 10'd1;
                        hold_count            <= 2'd0;
                        state                 <= ST_HOLD;
                    end
                end

                default: state <= ST_IDLE;
            endcase
        end
    end

    // scan liveness, aligned with the bank word
    always @(posedge clk)
        scan3_live <= handle_live && !handle_double;

    // ---------------------------------------------------------------- stamp room
    // The oldest live stamp is held conservatively, so that a nonzero room is
    // always true. A removal leaves it older than the true oldest, and an
    // insert that meets a zero room first has the tree find the oldest head.
    always @(posedge clk) begin
        if (rst) begin
            room_exact   <= 1'b0;
            oldest_stamp <= 28'd0;
        end else begin
            if (state == ST_REMOVE || state == ST_SLOAD3 || state == ST_SCAN || state == ST_INIT)
                room_exact <= 1'b0;
            if (state == ST_TREE4 && room_pass) begin
                oldest_stamp <= best_found ? best_stamp : next_stamp;
                room_exact   <= 1'b1;
            end
            if (ins_commit && live == 13'd0) begin
                oldest_stamp <= next_stamp;
                room_exact   <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        put_q_en     <= !rst && put_en && !list_clear;
        put_q_refill <= land_clean;
        put_q_lane   <= put_lane;
        put_q_slot   <= put_slot;
        put_q_print  <= put_print;
        put_q_stamp  <= put_stamp;
        if (put_q_en)
            edge_stamp[put_q_lane] <= put_q_stamp;
    end

    // ---------------------------------------------------------------- ecc event pulses
    reg  pulse_corrected;
    reg  pulse_uncorrected;
    wire bank_checked   = rd2_valid && (rd2_kind != READ_SCAN || (handle_live && !handle_double));
    wire conf_checked   = state == ST_CONF3 && (conf_take || conf_bad) && !conf_double;
    wire handle_checked = (link2_valid && !handle_double) ||
                          (rd2_valid && rd2_kind == READ_SCAN);

    always @(posedge clk) begin
        pulse_corrected   <= !rst && ((bank_checked && read_single) || (handle_checked && handle_single) ||
                                      (conf_checked && conf_handle_single));
        pulse_uncorrected <= !rst && ((bank_checked && read_double) || (handle_checked && handle_double) ||
                                      (conf_checked && conf_handle_double) ||
                                      (ins_ready && link_bad[bucket_q]));
    end

    // ---------------------------------------------------------------- outputs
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

    // verilator lint_off UNUSEDSIGNAL
    wire unused = &{1'b0, lane_step, tail_slot, handle_init, best_stamp};
    // verilator lint_on UNUSEDSIGNAL

endmodule

`default_nettype wire
