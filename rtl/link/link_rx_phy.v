// ============================================================================
// link_rx_phy.v : X2 input deserializers, lane alignment and framing
// ============================================================================
`default_nettype none

module link_rx_phy (
    input  wire         rx_clk_pad,
    input  wire         rx_frame_pad,
    input  wire [15:0]  rx_data_pad,

    output wire         rx_clk,
    input  wire         rx_rst,
    input  wire [6:0]   delay_value,
    output wire         rx_activity,
    output wire         aligned,
    output wire [7:0]   lane_summary,

    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         fifo_reset_request,
    output wire         flit_valid,
    input  wire         flit_ready,
    output wire [159:0] flit_data,
    output wire         fifo_busy
);

    // ---------------------------------------------------------------- clocks
    wire rx_eclk;

    ECLKSYNCB edge_sync (
        .ECLKI (rx_clk_pad),
        .STOP  (1'b0),
        .ECLKO (rx_eclk)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) clock_divider (
        .CLKI    (rx_eclk),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .CDIVX   (rx_clk)
    );

    // ---------------------------------------------------------------- delay setting
    // DELAYF has no value input. LOADN low returns every lane to DEL_VALUE 0, then
    // one MOVE pulse per tap raises the delay (DIRECTION 0) to the requested value.
    (* async_reg = "true" *) reg [6:0] delay_meta;
    (* async_reg = "true" *) reg [6:0] delay_sync;

    reg  [1:0] delay_state;
    reg  [2:0] delay_phase;
    reg  [6:0] delay_steps;
    reg        delay_loadn;
    reg        delay_move;
    reg        delay_done;

    localparam [1:0] DELAY_LOAD = 2'd0;
    localparam [1:0] DELAY_STEP = 2'd1;
    localparam [1:0] DELAY_HOLD = 2'd2;

    always @(posedge rx_clk) begin
        delay_meta <= delay_value;
        delay_sync <= delay_meta;
    end

    always @(posedge rx_clk) begin
        if (rx_rst) begin
            delay_state <= DELAY_LOAD;
            delay_phase <= 3'd0;
            delay_steps <= 7'd0;
            delay_loadn <= 1'b0;
            delay_move  <= 1'b0;
            delay_done  <= 1'b0;
        end else begin
            delay_phase <= delay_phase + 3'd1;
            case (delay_state)
                DELAY_LOAD:
                    if (delay_phase == 3'd7) begin
                        delay_loadn <= 1'b1;
                        delay_steps <= delay_sync;
                        delay_state <= DELAY_STEP;
                    end
                DELAY_STEP: begin
                    delay_move <= (delay_phase[1:0] == 2'd0) && (delay_steps != 7'd0);
                    if (delay_phase[1:0] == 2'd3) begin
                        if (delay_steps == 7'd0)
                            delay_state <= DELAY_HOLD;
                        else
                            delay_steps <= delay_steps - 7'd1;
                    end
                end
                default: begin
                    delay_move <= 1'b0;
                    delay_done <= 1'b1;
                end
            endcase
        end
    end

    // ---------------------------------------------------------------- deserializers
    // Lane 16 is the frame lane. Q0 is the earliest of the four bits.
    wire [16:0] lane_pad = {rx_frame_pad, rx_data_pad};
    wire [3:0]  lane_bits [0:16];

    genvar lane;
    generate
        for (lane = 0; lane < 17; lane = lane + 1) begin : g_lane
            wire delayed;

            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (0)
            ) tap_delay (
                .A         (lane_pad[lane]),
                .LOADN     (delay_loadn),
                .MOVE      (delay_move),
                .DIRECTION (1'b0),
                .Z         (delayed),
                .CFLAG     ()
            );

            IDDRX2F lane_in (
                .D       (delayed),
                .SCLK    (rx_clk),
                .ECLK    (rx_eclk),
                .RST     (rx_rst),
                .ALIGNWD (1'b0),
                .Q0      (lane_bits[lane][0]),
                .Q1      (lane_bits[lane][1]),
                .Q2      (lane_bits[lane][2]),
                .Q3      (lane_bits[lane][3])
            );
        end
    endgenerate

    // ---------------------------------------------------------------- lane deskew
    // Each lane keeps the last two bits of the previous cycle. The frame lane is
    // delayed by one bit time, a data lane by 0 (it lags), 1 or 2 (it leads).
    // lane_pick holds each data lane's delay one-hot, a cycle behind measured,
    // which the two flits dropped after the measurement still cover.
    reg  [1:0]  history   [0:16];
    reg  [2:0]  lane_pick [0:15];
    reg  [16:0] column    [0:3];
    reg         measuring;

    wire [3:0]  frame_next = {lane_bits[16][2:0], history[16][1]};

    genvar bit_lane, col;
    generate
        for (bit_lane = 0; bit_lane < 17; bit_lane = bit_lane + 1) begin : g_history
            always @(posedge rx_clk)
                history[bit_lane] <= lane_bits[bit_lane][3:2];
        end

        for (col = 0; col < 4; col = col + 1) begin : g_column
            always @(posedge rx_clk)
                column[col][16] <= frame_next[col];
        end

        for (bit_lane = 0; bit_lane < 16; bit_lane = bit_lane + 1) begin : g_bit
            wire [5:0] window = {lane_bits[bit_lane], history[bit_lane]};
            for (col = 0; col < 4; col = col + 1) begin : g_pick
                always @(posedge rx_clk)
                    column[col][bit_lane] <= |(lane_pick[bit_lane] & {window[col], window[col + 1], window[col + 2]});
            end
        end
    endgenerate

    // ---------------------------------------------------------------- marker decode
    // The frame columns of the next cycle are decoded one cycle early. A start
    // agrees with them when its marker bit times hold the only ones. Starts 1 to
    // 6 expect no marker, starts 0, 9, 8 and 7 a marker in column 0, 1, 2 or 3.
    // hunt_next is the start that the first set column implies, and that start
    // agrees exactly when one column is set.
    reg  [9:0]  hunt_next;
    reg         marker_seen;

    always @(*) begin
        hunt_next = 10'd0;
        if (frame_next[0])
            hunt_next[0] = 1'b1;
        else if (frame_next[1])
            hunt_next[9] = 1'b1;
        else if (frame_next[2])
            hunt_next[8] = 1'b1;
        else
            hunt_next[7] = 1'b1;
    end

    wire marker_none  = (frame_next == 4'b0000);
    wire marker_0     = (frame_next == 4'b0001);
    wire marker_1     = (frame_next == 4'b0010);
    wire marker_2     = (frame_next == 4'b0100);
    wire marker_3     = (frame_next == 4'b1000);
    wire hunt_agrees  = marker_0 || marker_1 || marker_2 || marker_3;

    always @(posedge rx_clk)
        marker_seen <= |frame_next;

    // ---------------------------------------------------------------- framing
    // start is one-hot on the bit time of the first new column within its flit.
    // It advances by four bit times a cycle, or takes the hunt value again.
    localparam [1:0] FRAME_HUNT  = 2'd0;
    localparam [1:0] FRAME_CHECK = 2'd1;
    localparam [1:0] FRAME_LOCK  = 2'd2;

    reg  [1:0]   frame_state;
    reg  [3:0]   frame_good;
    reg  [9:0]   start;
    reg  [143:0] recent;
    reg          frame_hold;

    // Whether the markers agree with start is worked out a cycle ahead for both
    // choices of the next start, and took_hunt picks one. complete (start past
    // bit time 5) and hunt_risk are registers of their own. This keeps the loop
    // through start to four levels.
    reg          took_hunt;
    reg          step_agrees;
    reg          hunt_agreed;
    reg          hunt_risk;

    wire         markers_ok = took_hunt ? hunt_agreed : step_agrees;
    reg          complete;
    wire [9:0]   start_step = {start[5:0], start[9:6]};
    wire         hunt_idle  = (frame_state == FRAME_HUNT) && !marker_seen;
    wire         lose_frame = hunt_idle || (hunt_risk && !markers_ok);

    wire [207:0] window = {recent, column[0][15:0], column[1][15:0], column[2][15:0], column[3][15:0]};

    // The window holds the last nine columns and the four new ones, oldest in
    // the top bits. A flit whose bit time 9 is new column j starts at column j.
    reg  [159:0] completed;

    always @(*) begin
        case (1'b1)
            start[9]: completed = window[207:48];
            start[8]: completed = window[191:32];
            start[7]: completed = window[175:16];
            default:  completed = window[159:0];
        endcase
    end

    reg          flit_done;
    reg  [159:0] flit_word;
    reg  [1:0]   state_next;
    reg  [3:0]   good_next;
    reg          done_next;

    // Once locked, the start runs on by itself and only four bad cycles in a
    // row drop the lock, so a bit error on the frame lane costs one flit at most.
    always @(*) begin
        state_next = frame_state;
        good_next  = frame_good;
        done_next  = 1'b0;
        case (frame_state)
            FRAME_HUNT:
                if (marker_seen)
                    state_next = FRAME_CHECK;
            FRAME_CHECK: begin
                done_next = complete && markers_ok;
                if (!markers_ok) begin
                    state_next = FRAME_HUNT;
                    good_next  = 4'd0;
                end else if (complete) begin
                    good_next = frame_good + 4'd1;
                    if (frame_good == 4'd7) begin
                        state_next = FRAME_LOCK;
                        good_next  = 4'd0;
                    end
                end
            end
            default: begin
                done_next = complete;
                if (markers_ok)
                    good_next = 4'd0;
                else if (frame_good == 4'd3)
                    state_next = FRAME_HUNT;
                else
                    good_next = frame_good + 4'd1;
            end
        endcase
    end

    // hunt_risk of the next cycle, written out from the cases above
    wire risk_next = (frame_state == FRAME_HUNT  && marker_seen) ||
                     (frame_state == FRAME_CHECK && markers_ok && !(complete && frame_good == 4'd7)) ||
                     (frame_state == FRAME_LOCK  && !markers_ok && frame_good == 4'd2);

    always @(posedge rx_clk)
        frame_hold <= rx_rst || !delay_done;

    always @(posedge rx_clk) begin
        step_agrees <= (marker_none && |{start_step[6:1]}) ||
                       (marker_0 && start_step[0]) || (marker_1 && start_step[9]) ||
                       (marker_2 && start_step[8]) || (marker_3 && start_step[7]);
        hunt_agreed <= hunt_agrees;
        if (frame_hold) begin
            frame_state <= FRAME_HUNT;
            frame_good  <= 4'd0;
            start       <= hunt_next;
            complete    <= !frame_next[0];
            took_hunt   <= 1'b1;
            hunt_risk   <= 1'b0;
            flit_done   <= 1'b0;
        end else begin
            start       <= lose_frame ? hunt_next : start_step;
            complete    <= lose_frame ? !frame_next[0] : |start[5:2];
            took_hunt   <= lose_frame;
            frame_state <= state_next;
            frame_good  <= good_next;
            hunt_risk   <= risk_next;
            flit_done   <= done_next;
        end
    end

    always @(posedge rx_clk) begin
        recent    <= window[143:0];
        flit_word <= completed;
    end

    // ---------------------------------------------------------------- lane measurement
    // With every data lane delayed by two bit times, a TS1 shows each lane's single
    // one in slot 0 (lane leads), 1 (on time) or 2 (lags). The lanes are decoded in
    // the cycle after a flit is done and compared in two more. Each flit is compared
    // with the flit before it rather than with measured, which is the same while
    // repeats is not zero (the flit before was then taken into measured) and keeps
    // measured out of the pipeline.
    reg  [31:0] measured;
    reg  [3:0]  repeats;
    reg         lane_aligned;
    reg  [1:0]  holdoff;

    reg  [31:0] candidate;
    reg  [15:0] lane_quiet;
    reg  [15:0] lane_single;
    reg  [9:0]  lane_word;
    integer     l, t;

    reg         decode_done;
    reg  [15:0] decode_quiet;
    reg  [15:0] decode_single;
    reg  [31:0] decode_offset;

    reg         part_done;
    reg  [3:0]  part_ok;
    reg  [3:0]  part_same;
    reg  [31:0] part_offset;
    reg  [31:0] last_offset;

    reg         compare_done;
    reg         compare_ok;
    reg         compare_same;
    reg  [31:0] compare_offset;
    integer     k;

    // split decode of a lane: bit times 3 to 9 clear, one of bit times 0 to 2 set
    always @(*) begin
        for (l = 0; l < 16; l = l + 1) begin
            for (t = 0; t < 10; t = t + 1)
                lane_word[t] = flit_word[16 * (9 - t) + l];
            lane_quiet[l] = (lane_word[9:3] == 7'd0);
            case (lane_word[2:0])
                3'b001:  begin candidate[2 * l +: 2] = 2'd2; lane_single[l] = 1'b1; end
                3'b010:  begin candidate[2 * l +: 2] = 2'd1; lane_single[l] = 1'b1; end
                3'b100:  begin candidate[2 * l +: 2] = 2'd0; lane_single[l] = 1'b1; end
                default: begin candidate[2 * l +: 2] = 2'd0; lane_single[l] = 1'b0; end
            endcase
        end
    end

    always @(posedge rx_clk) begin
        decode_done   <= flit_done;
        decode_quiet  <= lane_quiet;
        decode_single <= lane_single;
        decode_offset <= candidate;

        part_done   <= decode_done;
        part_offset <= decode_offset;
        for (k = 0; k < 4; k = k + 1) begin
            part_ok[k]   <= &(decode_quiet[4 * k +: 4] & decode_single[4 * k +: 4]);
            part_same[k] <= (decode_offset[8 * k +: 8] == last_offset[8 * k +: 8]);
        end
        if (decode_done)
            last_offset <= decode_offset;

        compare_done   <= part_done;
        compare_ok     <= &part_ok;
        compare_same   <= &part_same;
        compare_offset <= part_offset;
    end

    always @(posedge rx_clk) begin
        if (rx_rst || frame_state != FRAME_LOCK) begin
            measuring    <= 1'b1;
            lane_aligned <= 1'b0;
            repeats      <= 4'd0;
            holdoff      <= 2'd0;
            measured     <= 32'd0;
        end else if (measuring) begin
            if (compare_done) begin
                if (!compare_ok || (repeats != 4'd0 && !compare_same))
                    repeats <= 4'd0;
                else begin
                    repeats  <= repeats + 4'd1;
                    measured <= compare_offset;
                    if (repeats == 4'd7)
                        measuring <= 1'b0;
                end
            end
        end else if (flit_done && !lane_aligned) begin
            // two flits straddle the change of lane delays and are dropped
            holdoff <= holdoff + 2'd1;
            if (holdoff == 2'd2)
                lane_aligned <= 1'b1;
        end
    end

    generate
        for (bit_lane = 0; bit_lane < 16; bit_lane = bit_lane + 1) begin : g_delay
            always @(posedge rx_clk)
                if (measuring)
                    lane_pick[bit_lane] <= 3'b100;
                else
                    case (measured[2 * bit_lane +: 2])
                        2'd0:    lane_pick[bit_lane] <= 3'b001;
                        2'd1:    lane_pick[bit_lane] <= 3'b010;
                        default: lane_pick[bit_lane] <= 3'b100;
                    endcase
        end
    endgenerate

    // ---------------------------------------------------------------- lane summary
    // Leading and lagging lanes are counted from measured in two steps, and the
    // count is loaded only between the end of the measurement and the rise of
    // aligned. measured is final when measuring falls and aligned follows three
    // flits (at least five cycles) later, so the summary settles at least two
    // cycles before aligned rises. It then holds until the next measurement
    // ends, at least sixteen flits after aligned falls. core_clk samples it only
    // while aligned is seen through its synchronizer.
    reg  [11:0] count_leading;
    reg  [11:0] count_lagging;
    reg  [11:0] group_leading;
    reg  [11:0] group_lagging;
    reg  [7:0]  summary;
    integer     g, m;

    always @(*)
        for (g = 0; g < 4; g = g + 1) begin
            count_leading[3 * g +: 3] = 3'd0;
            count_lagging[3 * g +: 3] = 3'd0;
            for (m = 4 * g; m < 4 * g + 4; m = m + 1) begin
                count_leading[3 * g +: 3] = count_leading[3 * g +: 3] + {2'd0, measured[2 * m +: 2] == 2'd2};
                count_lagging[3 * g +: 3] = count_lagging[3 * g +: 3] + {2'd0, measured[2 * m +: 2] == 2'd0};
            end
        end

    always @(posedge rx_clk) begin
        group_leading <= count_leading;
        group_lagging <= count_lagging;
    end

    wire [4:0] leading = {2'd0, group_leading[2:0]} + {2'd0, group_leading[5:3]} +
                         {2'd0, group_leading[8:6]} + {2'd0, group_leading[11:9]};
    wire [4:0] lagging = {2'd0, group_lagging[2:0]} + {2'd0, group_lagging[5:3]} +
                         {2'd0, group_lagging[8:6]} + {2'd0, group_lagging[11:9]};

    // no reset, so that a receive reset cannot change it while it is sampled
    initial summary = 8'd0;

    always @(posedge rx_clk)
        if (!measuring && !lane_aligned)
            summary <= {leading[4] ? 4'hF : leading[3:0], lagging[4] ? 4'hF : lagging[3:0]};

    // ---------------------------------------------------------------- status
    reg [3:0] activity_count;

    always @(posedge rx_clk) begin
        if (rx_rst)
            activity_count <= 4'd0;
        else
            activity_count <= activity_count + 4'd1;
    end

    assign rx_activity  = activity_count[3];
    assign aligned      = lane_aligned;
    assign lane_summary = summary;

    // ---------------------------------------------------------------- flit FIFO
    async_fifo #(
        .WIDTH (160),
        .DEPTH (16),
        .ABITS (4)
    ) rx_fifo (
        .reset_request (fifo_reset_request),
        .wr_clk        (rx_clk),
        .wr_rst        (rx_rst),
        .wr_valid      (flit_done && lane_aligned),
        .wr_ready      (),
        .wr_data       (flit_word),
        .wr_level      (),
        .wr_busy       (),
        .rd_clk        (core_clk),
        .rd_rst        (core_rst),
        .rd_valid      (flit_valid),
        .rd_ready      (flit_ready),
        .rd_data       (flit_data),
        .rd_busy       (fifo_busy)
    );

endmodule

`default_nettype wire
