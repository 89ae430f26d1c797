// ============================================================================
// link_core.v : go-back-N link layer, credits and dispatch
// ============================================================================
`default_nettype none
`include "mpo_defs.vh"

module link_core #(
    parameter TX_FILL           = 10,
    parameter RESET_CYCLES      = 64,
    parameter ACTIVITY_TIMEOUT  = 90,
    parameter REPLAY_TIMEOUT    = 2048,
    parameter STUCK_LIMIT       = 16,
    parameter TRAIN_TIMEOUT     = 1048576,
    parameter TS1_MINIMUM       = 32,
    parameter TS1_RETURN        = 64
) (
    input  wire          clk,
    input  wire          rst,

    input  wire          rx_flit_valid,
    output wire          rx_flit_ready,
    input  wire [159:0]  rx_flit_data,
    input  wire          rx_fifo_busy,

    output wire          tx_flit_valid,
    input  wire          tx_flit_ready,
    output wire [159:0]  tx_flit_data,
    input  wire [4:0]    tx_fifo_level,
    input  wire          tx_fifo_busy,

    output wire          rx_reset_request,
    input  wire          rx_aligned,
    input  wire [7:0]    rx_lane_summary,
    input  wire          rx_activity,
    input  wire          asic_reset,
    input  wire          retrain_request,

    output wire [3:0]    op_valid,
    input  wire [3:0]    op_ready,
    output wire [351:0]  op_data,
    input  wire [3:0]    op_retired,
    input  wire [3:0]    res_valid,
    output wire [3:0]    res_ready,
    input  wire [427:0]  res_data,

    output wire [2:0]    link_state,
    output wire [7:0]    lane_summary,
    output wire [9:0]    next_op_seq,
    output wire          rx_alive,
    output wire          link_active,
    output wire          link_fatal,
    output wire          retrained,
    output wire [31:0]   crc_error_count,
    output wire [31:0]   nak_count,
    output wire [31:0]   replay_count,
    output wire [31:0]   retrain_count,
    output wire [31:0]   credit_violation_count,

    input  wire          inject_arm,
    input  wire          inject_double,
    input  wire [2:0]    inject_group,
    output reg           ecc_corrected,
    output reg           ecc_uncorrected
);

    localparam [2:0] ST_RESET  = 3'd0;
    localparam [2:0] ST_TS1    = 3'd1;
    localparam [2:0] ST_TS2    = 3'd2;
    localparam [2:0] ST_ACTIVE = 3'd3;
    localparam [2:0] ST_FATAL  = 3'd4;

    localparam [159:0] TS1_FLIT = {16'hFFFF, 144'd0};

    reg [2:0] state;

    // ---------------------------------------------------------------- synchronizers
    wire aligned_seen;
    wire activity_seen;
    wire asic_reset_seen;

    sync_bit sync_aligned  (.clk(clk), .rst(rst), .d(rx_aligned),  .q(aligned_seen));
    sync_bit sync_activity (.clk(clk), .rst(rst), .d(rx_activity), .q(activity_seen));
    sync_bit sync_asic     (.clk(clk), .rst(rst), .d(asic_reset),  .q(asic_reset_seen));

    // ---------------------------------------------------------------- rx clock monitor
    reg       activity_last;
    reg [7:0] quiet_cycles;

    always @(posedge clk) begin
        if (rst) begin
            activity_last <= 1'b0;
            quiet_cycles  <= ACTIVITY_TIMEOUT[7:0];
        end else begin
            activity_last <= activity_seen;
            // The receive domain is held in reset here, so the monitor starts
            // afresh and gives the clock 1 us to show itself after release.
            if (activity_seen != activity_last || state == ST_RESET)
                quiet_cycles <= 8'd0;
            else if (quiet_cycles != ACTIVITY_TIMEOUT[7:0])
                quiet_cycles <= quiet_cycles + 8'd1;
        end
    end

    assign rx_alive = (quiet_cycles != ACTIVITY_TIMEOUT[7:0]);

    // ---------------------------------------------------------------- lane offset summary
    // The receive PHY holds its summary register steady from before aligned
    // rises until long after it falls, so a sample while aligned_seen is safe.
    reg [7:0] summary;

    always @(posedge clk) begin
        if (rst)
            summary <= 8'd0;
        else if (aligned_seen)
            summary <= rx_lane_summary;
    end

    assign lane_summary = summary;

    // ---------------------------------------------------------------- receive pipeline
    assign rx_flit_ready = 1'b1;

    reg         r1_valid;
    reg [159:0] r1_flit;
    reg         c_valid;
    reg [159:0] c_flit;
    reg [15:0]  c_crc;
    reg         c_ts1_head;
    reg         c_ts1_body;
    reg         r2_valid;
    reg [159:0] r2_flit;
    reg         r2_crc_good;
    reg         r2_ts1;

    wire [15:0] rx_crc;
    crc16_144 rx_crc_calc (.data(r1_flit[159:16]), .crc(rx_crc));

    always @(posedge clk) begin
        if (rst) begin
            r1_valid <= 1'b0;
            c_valid  <= 1'b0;
            r2_valid <= 1'b0;
        end else begin
            r1_valid <= rx_flit_valid;
            c_valid  <= r1_valid;
            r2_valid <= c_valid;
        end
    end

    always @(posedge clk) begin
        if (rx_flit_valid)
            r1_flit <= rx_flit_data;
        c_flit      <= r1_flit;
        c_crc       <= rx_crc;
        c_ts1_head  <= (r1_flit[159:144] == TS1_FLIT[159:144]);
        c_ts1_body  <= (r1_flit[143:0] == 144'd0);
        r2_flit     <= c_flit;
        r2_crc_good <= (c_crc == c_flit[15:0]);
        r2_ts1      <= c_ts1_head && c_ts1_body;
    end

    // ---------------------------------------------------------------- receive decision
    wire [1:0] rx_kind   = r2_flit[`FLIT_KIND];
    wire       rx_ts1    = r2_valid && r2_ts1;
    wire       rx_good   = r2_valid && !r2_ts1 && r2_crc_good;
    wire       rx_bad    = r2_valid && !r2_ts1 && !r2_crc_good;
    wire       rx_ts2    = rx_good && (rx_kind == `KIND_TRAIN) && !r2_flit[`FLIT_NAK];
    wire       rx_data   = rx_good && (rx_kind == `KIND_DATA);
    wire       rx_idle   = rx_good && (rx_kind == `KIND_IDLE);
    wire       active    = (state == ST_ACTIVE);
    wire       early     = (state == ST_TS2) && (rx_data || rx_idle);
    wire       early_go;
    wire       rx_active = active || early_go;

    reg  [9:0] rx_expected;
    reg        rx_error;

    wire [1:0] rx_engine   = r2_flit[120:119];
    wire       seq_match   = (r2_flit[`FLIT_SEQ] == rx_expected);
    wire       engine_room = op_ready[rx_engine];
    wire       accept      = rx_active && rx_data && seq_match && engine_room;
    wire       violation   = rx_active && rx_data && seq_match && !engine_room;
    wire       error_flit  = rx_active && (rx_bad || (rx_data && !(seq_match && engine_room)));
    wire       episode     = error_flit && !rx_error;

    // ---------------------------------------------------------------- dispatch
    wire [87:0] op_word = {r2_flit[124:121], r2_flit[118:103], r2_flit[102:87],
                           r2_flit[86:56], r2_flit[55], r2_flit[54:35]};

    assign op_valid = accept ? (4'b0001 << rx_engine) : 4'b0000;
    assign op_data  = {4{op_word}};

    // ---------------------------------------------------------------- receiver state
    // Stuck detection counts episodes and every replay period spent in the error
    // state, because an episode only ends by accepting the expected flit.
    reg [11:0] error_cycles;
    reg [4:0]  stuck;
    wire       enter_active;

    always @(posedge clk) begin
        if (rst) begin
            rx_expected  <= 10'd0;
            rx_error     <= 1'b0;
            error_cycles <= 12'd0;
            stuck        <= 5'd0;
        end else begin
            if (accept)
                rx_expected <= rx_expected + 10'd1;

            if (accept)
                rx_error <= 1'b0;
            else if (error_flit)
                rx_error <= 1'b1;
            else if (enter_active)
                rx_error <= 1'b0;

            if (!rx_error || accept || error_cycles == REPLAY_TIMEOUT - 1)
                error_cycles <= 12'd0;
            else
                error_cycles <= error_cycles + 12'd1;

            if (accept || (enter_active && !episode))
                stuck <= 5'd0;
            else if ((episode || (rx_error && error_cycles == REPLAY_TIMEOUT - 1)) && stuck != STUCK_LIMIT)
                stuck <= stuck + 5'd1;
        end
    end

    wire stuck_trigger = (stuck == STUCK_LIMIT);

    assign next_op_seq = rx_expected;

    // ---------------------------------------------------------------- incoming header fields
    reg        h_valid;
    reg        h_nak;
    reg  [9:0] h_ack;

    always @(posedge clk) begin
        if (rst) begin
            h_valid <= 1'b0;
        end else begin
            h_valid <= rx_good && rx_active && !(rx_kind == `KIND_TRAIN && r2_flit[`FLIT_NAK]);
        end
    end

    always @(posedge clk) begin
        h_nak <= r2_flit[`FLIT_NAK];
        h_ack <= r2_flit[`FLIT_ACK];
    end

    reg [9:0] result_limit;

    always @(posedge clk) begin
        if (rst)
            result_limit <= 10'd0;
        else if (rx_good && (rx_active || rx_ts2))
            result_limit <= r2_flit[`FLIT_CREDIT_CNT];
    end

    // ---------------------------------------------------------------- operation credits
    reg [9:0] freed [0:3];
    integer   e;

    always @(posedge clk) begin
        for (e = 0; e < 4; e = e + 1)
            if (rst)
                freed[e] <= 10'd0;
            else if (op_retired[e])
                freed[e] <= freed[e] + 10'd1;
    end

    // ---------------------------------------------------------------- result merge
    wire         merge_valid;
    wire         merge_take;
    wire [108:0] merge_payload;

    result_merge merge (
        .clk         (clk),
        .rst         (rst),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_data    (res_data),
        .out_valid   (merge_valid),
        .out_ready   (merge_take),
        .out_payload (merge_payload)
    );

    // ---------------------------------------------------------------- transmit pointers
    reg  [9:0] acked;
    reg  [9:0] send_ptr;
    reg  [9:0] next_new;
    reg  [9:0] ts2_ack;
    reg        nak_last;
    reg [11:0] replay_timer;

    // Fewer than 512 results are ever unacknowledged, so serial comparison in
    // half the sequence space orders every pair of pointers.
    wire [9:0] new_offset   = next_new - acked;
    wire [9:0] ack_offset   = h_ack - acked;
    wire [9:0] ack_to_new   = next_new - h_ack;
    wire [9:0] ack_to_send  = h_ack - send_ptr;
    wire [9:0] ts2_offset   = ts2_ack - acked;
    wire [9:0] ts2_to_new   = next_new - ts2_ack;
    wire [9:0] early_ack    = r2_flit[`FLIT_ACK];
    wire [9:0] early_offset = early_ack - acked;
    wire       early_range  = (early_offset <= new_offset);
    wire [9:0] resume_ack   = early ? early_ack : ts2_ack;
    wire [9:0] limit_room   = result_limit - next_new;
    wire       ack_in_range = !ack_offset[9] && !ack_to_new[9];

    // ---------------------------------------------------------------- acknowledge stage
    // Acknowledges are checked against the window here and applied a cycle later.
    // Acknowledges only move forward and the window only grows, so the result of
    // the check still holds. A jump of send_ptr is taken only when the ack is at
    // least two ahead, which stays ahead of one more issued flit.
    reg        h2_valid;
    reg  [9:0] h2_ack;
    reg        h2_rewind;
    reg        h2_beyond;

    always @(posedge clk) begin
        if (rst || enter_active) begin
            h2_valid  <= 1'b0;
            h2_rewind <= 1'b0;
            h2_beyond <= 1'b0;
        end else begin
            h2_valid  <= h_valid && ack_in_range;
            h2_rewind <= h_valid && ack_in_range && h_nak && !nak_last;
            h2_beyond <= h_valid && ack_in_range && !ack_to_send[9] && (ack_to_send[8:1] != 8'd0);
        end
        h2_ack <= h_ack;
    end

    wire       nak_rewind   = h2_rewind;
    wire       timer_rewind = active && (replay_timer == REPLAY_TIMEOUT - 1);

    // ---------------------------------------------------------------- result window
    // Computed one cycle ahead for next_new and for next_new + 1. A limit that the
    // far side moves backward is honoured a cycle late.
    reg        window_now;
    reg        window_next;
    reg        issued_new;

    always @(posedge clk) begin
        window_now  <= (new_offset < 10'd512) && (limit_room != 10'd0) && (limit_room < 10'd512);
        window_next <= (new_offset < 10'd511) && (limit_room >= 10'd2) && (limit_room <= 10'd512);
    end

    wire       may_send_new = issued_new ? window_next : window_now;

    // ---------------------------------------------------------------- transmit issue
    localparam [2:0] TX_TS1    = 3'd0;
    localparam [2:0] TX_TS2    = 3'd1;
    localparam [2:0] TX_IDLE   = 3'd2;
    localparam [2:0] TX_REPLAY = 3'd3;
    localparam [2:0] TX_NEW    = 3'd4;

    // FIFO level plus the flits still in the pipeline grows by at most one per
    // cycle, so the room check is registered against one more than that sum.
    // The level is taken straight from the FIFO, whose read pointer is already
    // two cycles old, because every cycle of this loop costs fill and latency.
    // A flit that the FIFO refuses (only while it resets) is not counted.
    reg        p1_valid, p2_valid, p3_valid, p4_valid, p5_valid;
    reg  [2:0] p1_kind, p2_kind, p3_kind, p4_kind;
    reg        fifo_room;
    reg        fifo_primed;
    localparam [5:0] FILL = TX_FILL;

    wire [5:0] in_flight = {5'd0, p1_valid} + {5'd0, p2_valid} + {5'd0, p3_valid} +
                           {5'd0, p4_valid} + {5'd0, p5_valid && tx_flit_ready};
    wire       issue     = !tx_fifo_busy && fifo_room;

    // A takeover right after the FIFO leaves reset would reach the gearbox
    // four stages ahead of the flits issued behind it, and the gearbox would
    // then run dry for two slots. It waits until the FIFO holds two flits.
    always @(posedge clk) begin
        if (rst) begin
            fifo_room   <= 1'b0;
            fifo_primed <= 1'b0;
        end else begin
            fifo_room   <= ({1'b0, tx_fifo_level} + in_flight + 6'd1 < FILL);
            fifo_primed <= !tx_fifo_busy && (tx_fifo_level >= 5'd2);
        end
    end

    wire       replaying = (send_ptr != next_new);

    // ---------------------------------------------------------------- last-stage takeover
    // A new result is built straight into the flit register in place of the
    // idle flit in the last stage, or of an empty last stage in a cycle that
    // may issue, and that cycle then issues nothing. The result skips the
    // four stages that only the replay word needs. No data flit may lie
    // behind the slot, so sequence order holds. Empty stages carry the idle
    // kind.
    wire       data_behind = (p1_kind == TX_NEW || p1_kind == TX_REPLAY) ||
                             (p2_kind == TX_NEW || p2_kind == TX_REPLAY) ||
                             (p3_kind == TX_NEW || p3_kind == TX_REPLAY);
    wire       slot_free   = (p4_kind == TX_IDLE) && (p4_valid || issue);
    wire       takeover    = active && !replaying && merge_valid && may_send_new && !tx_fifo_busy &&
                             fifo_primed && slot_free && !data_behind;
    wire       takes_issue = takeover && !p4_valid;

    reg  [2:0] issue_kind;
    always @(*) begin
        case (state)
            ST_RESET, ST_TS1: issue_kind = TX_TS1;
            ST_TS2:           issue_kind = TX_TS2;
            ST_ACTIVE:        issue_kind = replaying ? TX_REPLAY :
                                           (merge_valid && may_send_new && !takeover) ? TX_NEW : TX_IDLE;
            default:          issue_kind = TX_IDLE;
        endcase
    end

    wire issue_replay = issue && (issue_kind == TX_REPLAY);
    wire issue_new    = issue && (issue_kind == TX_NEW);
    wire new_sent     = issue_new || takeover;

    assign merge_take = new_sent;

    // ---------------------------------------------------------------- replay error injection
    // flip by group: check, bhandle, phandle, tag, src, comm, engine, code
    reg          inject_armed;
    reg          inject_two;
    reg  [2:0]   inject_field;
    reg  [116:0] inject_flip;

    always @(*) begin
        case (inject_field)
            3'd0:    inject_flip = {6'd0, inject_two, 1'b1, 109'd0};
            3'd1:    inject_flip = {115'd0, inject_two, 1'b1};
            3'd2:    inject_flip = {95'd0, inject_two, 1'b1, 20'd0};
            3'd3:    inject_flip = {75'd0, inject_two, 1'b1, 40'd0};
            3'd4:    inject_flip = {44'd0, inject_two, 1'b1, 71'd0};
            3'd5:    inject_flip = {28'd0, inject_two, 1'b1, 87'd0};
            3'd6:    inject_flip = {12'd0, inject_two, 1'b1, 103'd0};
            default: inject_flip = {10'd0, inject_two, 1'b1, 105'd0};
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            inject_armed <= 1'b0;
            inject_two   <= 1'b0;
            inject_field <= 3'd0;
        end else begin
            if (new_sent)
                inject_armed <= 1'b0;
            if (inject_arm) begin
                inject_armed <= 1'b1;
                inject_two   <= inject_double;
                inject_field <= inject_group;
            end
        end
    end

    // ---------------------------------------------------------------- replay buffer
    wire [7:0]   new_check;
    wire [116:0] replay_word;

    ecc_secded_enc #(.DW(109), .CW(8)) replay_encode (
        .data  (merge_payload),
        .check (new_check)
    );

    ram_sdp #(.WIDTH(117), .DEPTH(512), .ABITS(9)) replay_buffer (
        .clk   (clk),
        .we    (new_sent),
        .waddr (next_new[8:0]),
        .wdata ({new_check, merge_payload} ^ (inject_armed ? inject_flip : 117'd0)),
        .re    (issue_replay),
        .raddr (send_ptr[8:0]),
        .rdata (replay_word)
    );

    // ---------------------------------------------------------------- pointer update
    wire [9:0] send_next = (issue_replay || new_sent) ? send_ptr + 10'd1 : send_ptr;

    always @(posedge clk) begin
        if (rst) begin
            acked        <= 10'd0;
            send_ptr     <= 10'd0;
            next_new     <= 10'd0;
            nak_last     <= 1'b0;
            replay_timer <= 12'd0;
            issued_new   <= 1'b0;
        end else if (enter_active) begin
            acked        <= resume_ack;
            send_ptr     <= resume_ack;
            nak_last     <= 1'b0;
            replay_timer <= 12'd0;
            issued_new   <= 1'b0;
        end else begin
            issued_new <= new_sent;
            if (new_sent)
                next_new <= next_new + 10'd1;

            if (h_valid)
                nak_last <= h_nak;

            if (h2_valid)
                acked <= h2_ack;

            if (nak_rewind)
                send_ptr <= h2_ack;
            else if (timer_rewind)
                send_ptr <= h2_valid ? h2_ack : acked;
            else if (h2_beyond)
                send_ptr <= h2_ack;
            else
                send_ptr <= send_next;

            if (!active || timer_rewind || (acked == next_new) || (h2_valid && h2_ack != acked))
                replay_timer <= 12'd0;
            else
                replay_timer <= replay_timer + 12'd1;
        end
    end

    // ---------------------------------------------------------------- transmit pipeline
    // The replay word is checked over two stages: syndrome and parity first, then
    // the correction, with the bit positions of ecc_secded.
    function integer data_position;
        input integer j;
        integer position, count;
        begin
            position = 2;
            count    = -1;
            while (count < j) begin
                position = position + 1;
                if ((position & (position - 1)) != 0)
                    count = count + 1;
            end
            data_position = position;
        end
    endfunction

    reg  [9:0]   p1_seq, p2_seq, p3_seq, p4_seq;
    reg  [108:0] p1_payload, p2_payload, p3_payload, p4_payload;
    reg  [116:0] p2_word;
    reg  [6:0]   p3_syndrome;
    reg          p3_parity;
    reg          p4_bad;

    wire [7:0]   replay_check;

    ecc_secded_enc #(.DW(109), .CW(8)) replay_recheck (
        .data  (p2_word[108:0]),
        .check (replay_check)
    );

    wire [108:0] replay_flip;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 109; bit_index = bit_index + 1) begin : g_fix
            assign replay_flip[bit_index] = p3_parity && ({25'd0, p3_syndrome} == data_position(bit_index));
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
            p3_valid <= 1'b0;
            p4_valid <= 1'b0;
        end else begin
            p1_valid <= issue && !takes_issue;
            p2_valid <= p1_valid;
            p3_valid <= p2_valid;
            p4_valid <= p3_valid;
        end
    end

    always @(posedge clk) begin
        p1_kind     <= issue ? issue_kind : TX_IDLE;
        p1_seq      <= (issue_kind == TX_REPLAY) ? send_ptr : next_new;
        p1_payload  <= merge_payload;

        p2_kind     <= p1_kind;
        p2_seq      <= p1_seq;
        p2_payload  <= p1_payload;
        p2_word     <= replay_word;

        p3_kind     <= p2_kind;
        p3_seq      <= p2_seq;
        p3_payload  <= (p2_kind == TX_REPLAY) ? p2_word[108:0] :
                       (p2_kind == TX_NEW)    ? p2_payload : 109'd0;
        p3_syndrome <= replay_check[6:0] ^ p2_word[115:109];
        p3_parity   <= ^p2_word;

        p4_kind     <= p3_kind;
        p4_seq      <= p3_seq;
        p4_payload  <= (p3_kind == TX_REPLAY) ? p3_payload ^ replay_flip : p3_payload;
        p4_bad      <= (p3_kind == TX_REPLAY) && !p3_parity && (p3_syndrome != 7'd0);
    end

    always @(posedge clk) begin
        ecc_corrected   <= !rst && p3_valid && (p3_kind == TX_REPLAY) && p3_parity;
        ecc_uncorrected <= !rst && p3_valid && (p3_kind == TX_REPLAY) && !p3_parity && (p3_syndrome != 7'd0);
    end

    // ---------------------------------------------------------------- flit build
    reg [1:0] credit_sel;

    wire [1:0] out_kind = (p4_kind == TX_TS2) ? `KIND_TRAIN :
                          (p4_kind == TX_IDLE) ? `KIND_IDLE : `KIND_DATA;
    wire       out_nak  = (p4_kind == TX_TS2) ? 1'b0 : rx_error;
    wire [9:0] out_seq  = (p4_kind == TX_REPLAY || p4_kind == TX_NEW) ? p4_seq : next_new;

    wire [143:0] out_body = {out_kind, out_nak, out_seq, rx_expected, credit_sel,
                             freed[credit_sel], p4_payload};
    wire [15:0]  out_crc;

    crc16_144 tx_crc_calc (.data(out_body), .crc(out_crc));

    // A takeover differs from the idle flit only in its kind and payload.
    // The CRC is affine, so the idle CRC is corrected by the CRC of that
    // change and the CRC of zero, which keeps the takeover decision off the
    // CRC tree.
    wire [143:0] take_change = {`KIND_DATA ^ `KIND_IDLE, 33'd0, merge_payload};
    wire [15:0]  change_crc;
    wire [15:0]  zero_crc;

    crc16_144 take_crc_calc (.data(take_change), .crc(change_crc));
    crc16_144 zero_crc_calc (.data(144'd0),      .crc(zero_crc));

    wire [159:0] take_flip = takeover ? {take_change, change_crc ^ zero_crc} : 160'd0;

    reg [159:0] out_flit;

    always @(posedge clk) begin
        if (rst) begin
            p5_valid   <= 1'b0;
            credit_sel <= 2'd0;
        end else begin
            p5_valid <= p4_valid || takeover;
            if ((p4_valid && p4_kind != TX_TS1) || takeover)
                credit_sel <= credit_sel + 2'd1;
        end
    end

    // A replay word that fails its check is sent with an inverted CRC so the far
    // side drops it, and the link stops as fatal.
    always @(posedge clk) begin
        if (p4_kind == TX_TS1)
            out_flit <= TS1_FLIT;
        else
            out_flit <= {out_body, p4_bad ? ~out_crc : out_crc} ^ take_flip;
    end

    assign tx_flit_valid = p5_valid;
    assign tx_flit_data  = out_flit;

`ifndef SYNTHESIS
    // Two paths reach the flit register, so every flit is checked for its
    // CRC and the first sending of each result for sequence order. The far
    // side would recover from either fault by replay, unseen.
    reg         out_first;
    reg         out_plain;
    reg  [9:0]  first_next;
    wire [15:0] sent_crc;

    crc16_144 sent_crc_calc (.data(out_flit[159:16]), .crc(sent_crc));

    always @(posedge clk) begin
        out_first <= takeover || (p4_valid && p4_kind == TX_NEW);
        out_plain <= (p4_kind != TX_TS1) && !p4_bad;
        if (rst) begin
            first_next <= 10'd0;
        end else if (p5_valid) begin
            if (out_plain && sent_crc != out_flit[15:0]) begin
                $display("ERROR: link_core %m sends a flit with a bad CRC");
                $stop;
            end
            if (out_first) begin
                if (out_flit[`FLIT_SEQ] != first_next) begin
                    $display("ERROR: link_core %m sends result %0d first, expected %0d",
                             out_flit[`FLIT_SEQ], first_next);
                    $stop;
                end
                first_next <= out_flit[`FLIT_SEQ] + 10'd1;
            end
        end
    end
`endif

    // ---------------------------------------------------------------- training
    reg  [9:0]  reset_cycles;
    reg  [20:0] train_cycles;
    reg  [3:0]  ts2_sent;
    reg         ts2_seen;
    reg  [5:0]  ts1_sent;
    reg  [6:0]  ts1_run;
    reg         fatal;
    reg         retrained_pulse;

    wire train_timeout  = (train_cycles == TRAIN_TIMEOUT - 1);
    wire ts1_heard      = !rx_fifo_busy && aligned_seen && (rx_ts1 || rx_ts2);
    wire ts1_quota      = (ts1_sent == TS1_MINIMUM[5:0]);
    reg         ts2_fresh;
    reg         ts2_in_range;
    wire ts2_done       = ts2_seen && !ts2_fresh && (ts2_sent >= 4'd8);
    // Loss of receive alignment also retrains, since only TS1 can restore it.
    wire retrain_cause  = !rx_alive || !aligned_seen || asic_reset_seen || stuck_trigger ||
                          rx_ts1 || retrain_request;
    wire fatal_cause    = p4_valid && p4_bad;
    wire train_abort    = asic_reset_seen || train_timeout || !rx_alive;

    // TS1 still in flight from the far side's own TS1 state arrives for about a
    // round trip after state 2 is entered. Only an unbroken run of TS1_RETURN
    // flits shows a far side that waits in TS1, which rule L2 answers.
    wire ts1_return     = (state == ST_TS2) && rx_ts1 && aligned_seen &&
                          (ts1_run == TS1_RETURN[6:0] - 7'd1);

    // A good idle or data flit in state 2 ends training at its own ack (rule L3),
    // and the flit is then received as in state 3.
    wire early_fatal    = early && !early_range;

    assign early_go     = early && early_range && !fatal_cause && !train_abort;
    assign enter_active = early_go || ((state == ST_TS2) && !early && !ts1_return && ts2_done &&
                                       ts2_in_range && !fatal_cause && !train_abort);

    always @(posedge clk) begin
        if (rst) begin
            state           <= ST_RESET;
            reset_cycles    <= 10'd0;
            train_cycles    <= 21'd0;
            ts2_sent        <= 4'd0;
            ts2_seen        <= 1'b0;
            ts2_fresh       <= 1'b0;
            ts2_in_range    <= 1'b0;
            ts2_ack         <= 10'd0;
            ts1_sent        <= 6'd0;
            ts1_run         <= 7'd0;
            fatal           <= 1'b0;
            retrained_pulse <= 1'b0;
        end else begin
            retrained_pulse <= 1'b0;

            ts2_fresh    <= 1'b0;
            ts2_in_range <= !ts2_offset[9] && !ts2_to_new[9];
            if (rx_ts2 && state == ST_TS2) begin
                ts2_seen  <= 1'b1;
                ts2_fresh <= 1'b1;
                ts2_ack   <= r2_flit[`FLIT_ACK];
            end

            if (p4_valid && p4_kind == TX_TS2 && ts2_sent != 4'd15)
                ts2_sent <= ts2_sent + 4'd1;

            if (state == ST_RESET && reset_cycles == 10'd0)
                ts1_sent <= 6'd0;
            else if (p4_valid && p4_kind == TX_TS1 && !ts1_quota)
                ts1_sent <= ts1_sent + 6'd1;

            // TS1 run in state 2
            if (state != ST_TS2 || (r2_valid && !r2_ts1))
                ts1_run <= 7'd0;
            else if (rx_ts1 && aligned_seen && ts1_run != TS1_RETURN[6:0] - 7'd1)
                ts1_run <= ts1_run + 7'd1;

            if (state == ST_TS1 || state == ST_TS2)
                train_cycles <= train_cycles + 21'd1;
            else
                train_cycles <= 21'd0;

            if (fatal_cause) begin
                state <= ST_FATAL;
                fatal <= 1'b1;
            end else begin
                case (state)
                    ST_RESET: begin
                        if (reset_cycles != RESET_CYCLES)
                            reset_cycles <= reset_cycles + 10'd1;
                        else if (!asic_reset_seen)
                            state <= ST_TS1;
                    end

                    ST_TS1: begin
                        if (train_abort) begin
                            state        <= ST_RESET;
                            reset_cycles <= 10'd0;
                        end else if (ts1_heard && ts1_quota) begin
                            state    <= ST_TS2;
                            ts2_sent <= 4'd0;
                            ts2_seen <= 1'b0;
                        end
                    end

                    ST_TS2: begin
                        if (train_abort) begin
                            state        <= ST_RESET;
                            reset_cycles <= 10'd0;
                        end else if (ts1_return) begin
                            state    <= ST_TS1;
                            ts1_sent <= 6'd0;
                        end else if (early_fatal) begin
                            state <= ST_FATAL;
                            fatal <= 1'b1;
                        end else if (enter_active) begin
                            state           <= ST_ACTIVE;
                            retrained_pulse <= 1'b1;
                        end else if (ts2_done && !ts2_in_range) begin
                            state <= ST_FATAL;
                            fatal <= 1'b1;
                        end
                    end

                    ST_ACTIVE: begin
                        if (retrain_cause) begin
                            state        <= ST_RESET;
                            reset_cycles <= 10'd0;
                        end
                    end

                    default: ;
                endcase
            end
        end
    end

    // link_active is sampled by a reg_clk synchronizer, so it must leave a
    // flop rather than the state decode, which can glitch between two states.
    reg active_reg;

    always @(posedge clk) begin
        if (rst)
            active_reg <= 1'b0;
        else
            active_reg <= active;
    end

    assign rx_reset_request = (state == ST_RESET);
    assign link_state       = state;
    assign link_active      = active_reg;
    assign link_fatal       = fatal;
    assign retrained        = retrained_pulse;

    // ---------------------------------------------------------------- counters
    reg [31:0] crc_errors;
    reg [31:0] naks;
    reg [31:0] replays;
    reg [31:0] retrains;
    reg [31:0] violations;

    always @(posedge clk) begin
        if (rst) begin
            crc_errors <= 32'd0;
            naks       <= 32'd0;
            replays    <= 32'd0;
            retrains   <= 32'd0;
            violations <= 32'd0;
        end else begin
            if (rx_bad && aligned_seen)
                crc_errors <= crc_errors + 32'd1;
            if (episode)
                naks <= naks + 32'd1;
            if (nak_rewind || timer_rewind)
                replays <= replays + 32'd1;
            if (active && retrain_cause && !fatal_cause)
                retrains <= retrains + 32'd1;
            if (violation)
                violations <= violations + 32'd1;
        end
    end

    assign crc_error_count        = crc_errors;
    assign nak_count              = naks;
    assign replay_count           = replays;
    assign retrain_count          = retrains;
    assign credit_violation_count = violations;

endmodule

`default_nettype wire
