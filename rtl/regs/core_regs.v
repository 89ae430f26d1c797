// ============================================================================
// core_regs.v : core-clock counters, status and engine controls
// ============================================================================
`default_nettype none

module core_regs (
    input  wire         clk,
    input  wire         rst,
    input  wire         reg_rst_core,

    // access handshake from reg_clk
    input  wire         hs_req,
    input  wire         hs_write,
    // word addresses, and only the ENG_INJECT fields of the write data
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  hs_addr,
    input  wire [31:0]  hs_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          hs_ack,
    output reg  [31:0]  hs_rdata,

    // link status and events
    input  wire [2:0]   link_state,
    input  wire [7:0]   link_lane_summary,
    input  wire [9:0]   link_next_op_seq,
    input  wire [31:0]  link_crc_error_count,
    input  wire [31:0]  link_nak_count,
    input  wire [31:0]  link_replay_count,
    input  wire [31:0]  link_retrain_count,
    input  wire [31:0]  link_credit_violation_count,
    input  wire         link_retrained,
    input  wire         link_fatal,
    input  wire         link_ecc_corrected,
    input  wire         link_ecc_uncorrected,
    input  wire         retrain_toggle,
    output reg          link_retrain_request,

    // engines, four of each packed with engine 0 lowest
    input  wire [7:0]   eng_mode,
    input  wire [3:0]   eng_busy_drain,
    input  wire [51:0]  eng_unexpected_count,
    input  wire [43:0]  eng_posted_count,
    input  wire [31:0]  eng_event_pulses,
    input  wire [31:0]  eng_search_depth,
    input  wire [3:0]   eng_search_depth_valid,
    output reg  [15:0]  eng_inject_sel,
    output reg  [11:0]  eng_inject_group,
    output reg  [3:0]   eng_inject_double,
    output reg  [3:0]   eng_inject_arm,
    output reg  [2:0]   link_inject_group,
    output reg          link_inject_double,
    output reg          link_inject_arm,

    // interrupt events toward reg_clk
    output reg  [3:0]   fallback_toggle,
    output reg  [3:0]   fenced_toggle,
    output reg          retrained_toggle,
    output reg          fatal_toggle,
    output reg          ecc_corrected_toggle
);

    // ---------------------------------------------------------------- handshake receive
    (* async_reg = "true" *) reg [1:0] req_sync;
    (* async_reg = "true" *) reg [1:0] retrain_sync;
    reg retrain_seen;

    always @(posedge clk) begin
        req_sync     <= {req_sync[0], hs_req};
        retrain_sync <= {retrain_sync[0], retrain_toggle};
    end

    // Cleared together with the reg_clk half. No request is taken while either
    // half is in reset, because req_sync can still show a withdrawn request
    // and a write would then be repeated.
    wire hs_clear = rst || reg_rst_core;

    // The held request fields are copied once, on the first cycle the request
    // is seen, and the access is served from the copy in the next cycle. Only
    // this copy samples reg_clk flops.
    reg         request_taken;
    reg         request_write;
    reg  [15:2] request_addr;
    reg  [8:0]  request_inject;

    wire request_take = req_sync[1] && !hs_ack && !request_taken && !hs_clear;
    wire access       = request_taken && !hs_clear;

    always @(posedge clk) begin
        if (hs_clear)
            request_taken <= 1'b0;
        else
            request_taken <= request_take;
    end

    always @(posedge clk) begin
        if (request_take) begin
            request_write  <= hs_write;
            request_addr   <= hs_addr[15:2];
            request_inject <= {hs_wdata[14:12], hs_wdata[8], hs_wdata[4:0]};
        end
    end

    wire link_space = (request_addr[15:8] == 8'h00);

    // These wires only rename bits of the copy. flow/synth.tcl drops their
    // names, so nextpnr names the copy's flip-flops request_addr, as the
    // crossing table lists them.
    (* alias_only *) wire [1:0] engine_index = request_addr[7:6];
    (* alias_only *) wire [3:0] engine_reg   = request_addr[5:2];
    (* alias_only *) wire [5:0] link_reg     = request_addr[7:2];

    localparam [3:0] ENG_MODE       = 4'd0;
    localparam [3:0] ENG_POSTED     = 4'd1;
    localparam [3:0] ENG_OPS        = 4'd2;
    localparam [3:0] ENG_MATCHES    = 4'd3;
    localparam [3:0] ENG_HDR_STORED = 4'd4;
    localparam [3:0] ENG_RCV_POSTED = 4'd5;
    localparam [3:0] ENG_RETURNED   = 4'd6;
    localparam [3:0] ENG_DEPTH_MAX  = 4'd7;
    localparam [3:0] ENG_ECC_CORR   = 4'd8;
    localparam [3:0] ENG_ECC_UNCORR = 4'd9;
    localparam [3:0] ENG_INJECT     = 4'd10;

    localparam [5:0] LINK_STATE       = 6'h0C;
    localparam [5:0] LINK_CRC_ERRORS  = 6'h0D;
    localparam [5:0] LINK_NAKS        = 6'h0E;
    localparam [5:0] LINK_REPLAYS     = 6'h0F;
    localparam [5:0] LINK_RETRAINS    = 6'h10;
    localparam [5:0] LINK_CREDIT_VIOL = 6'h11;
    localparam [5:0] LINK_ECC_CORR    = 6'h12;

    localparam [3:0] STORE_REPLAY     = 4'd5;

    wire engine_read  = access && !request_write && !link_space;
    wire engine_write = access &&  request_write && !link_space;

    // ---------------------------------------------------------------- engine counters
    // event_pulses: [0] op done [1] match [2] stored [3] posted [4] handed back
    // [5] ecc corrected [6] ecc uncorrected [7] fallback entered
    wire [31:0] ops_count         [0:3];
    wire [31:0] match_count       [0:3];
    wire [31:0] stored_count      [0:3];
    wire [31:0] posted_ops_count  [0:3];
    wire [31:0] returned_count    [0:3];
    wire [31:0] corrected_count   [0:3];
    wire [31:0] uncorrected_count [0:3];
    wire [7:0]  depth_max         [0:3];
    wire [3:0]  fallback_entered;
    wire [3:0]  fenced_entered;

    // ---------------------------------------------------------------- engine inputs
    // The engines lie far from the counters, so their pulses, depths and modes
    // are registered here first and counted one cycle later.
    reg  [31:0] pulse_in;
    reg  [31:0] depth_in;
    reg  [3:0]  depth_valid_in;
    reg  [7:0]  mode_in;

    always @(posedge clk) begin
        pulse_in       <= rst ? 32'd0 : eng_event_pulses;
        depth_in       <= eng_search_depth;
        depth_valid_in <= rst ? 4'd0 : eng_search_depth_valid;
        mode_in        <= eng_mode;
    end

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : counters
            reg [31:0] ops;
            reg [31:0] matches_seen;
            reg [31:0] stored;
            reg [31:0] posted;
            reg [31:0] returned;
            reg [31:0] corrected;
            reg [31:0] uncorrected;
            reg [7:0]  depth;
            reg [1:0]  mode_last;

            wire [7:0] pulse     = pulse_in[8*e +: 8];
            wire [7:0] new_depth = depth_in[8*e +: 8];
            wire [1:0] mode      = mode_in[2*e +: 2];
            wire       depth_read = engine_read && engine_index == e && engine_reg == ENG_DEPTH_MAX;

            always @(posedge clk) begin
                if (rst) begin
                    ops          <= 32'd0;
                    matches_seen <= 32'd0;
                    stored       <= 32'd0;
                    posted       <= 32'd0;
                    returned     <= 32'd0;
                    corrected    <= 32'd0;
                    uncorrected  <= 32'd0;
                    depth        <= 8'd0;
                    mode_last    <= 2'd0;
                end else begin
                    ops          <= ops          + {31'd0, pulse[0]};
                    matches_seen <= matches_seen + {31'd0, pulse[1]};
                    stored       <= stored       + {31'd0, pulse[2]};
                    posted       <= posted       + {31'd0, pulse[3]};
                    returned     <= returned     + {31'd0, pulse[4]};
                    corrected    <= corrected    + {31'd0, pulse[5]};
                    uncorrected  <= uncorrected  + {31'd0, pulse[6]};
                    mode_last    <= mode;

                    // largest depth since the last read, a read clears it
                    if (depth_read)
                        depth <= depth_valid_in[e] ? new_depth : 8'd0;
                    else if (depth_valid_in[e] && new_depth > depth)
                        depth <= new_depth;
                end
            end

            assign ops_count[e]         = ops;
            assign match_count[e]       = matches_seen;
            assign stored_count[e]      = stored;
            assign posted_ops_count[e]  = posted;
            assign returned_count[e]    = returned;
            assign corrected_count[e]   = corrected;
            assign uncorrected_count[e] = uncorrected;
            assign depth_max[e]         = depth;
            assign fallback_entered[e]  = !rst && pulse[7];
            assign fenced_entered[e]    = !rst && mode == 2'd2 && mode_last != 2'd2;
        end
    endgenerate

    // ---------------------------------------------------------------- replay buffer errors
    // An uncorrectable word stops the link until a core reset, so one flag
    // records it.
    reg [31:0] replay_corrected;
    reg        replay_bad;

    always @(posedge clk) begin
        if (rst) begin
            replay_corrected <= 32'd0;
            replay_bad       <= 1'b0;
        end else begin
            replay_corrected <= replay_corrected + {31'd0, link_ecc_corrected};
            if (link_ecc_uncorrected)
                replay_bad <= 1'b1;
        end
    end

    // ---------------------------------------------------------------- read snapshot
    reg [31:0] engine_data;
    reg [31:0] link_data;

    always @(*) begin
        case (engine_reg)
            ENG_MODE:       engine_data = {3'd0, eng_unexpected_count[13*engine_index +: 13], 13'd0,
                                           eng_busy_drain[engine_index], mode_in[2*engine_index +: 2]};
            ENG_POSTED:     engine_data = {21'd0, eng_posted_count[11*engine_index +: 11]};
            ENG_OPS:        engine_data = ops_count[engine_index];
            ENG_MATCHES:    engine_data = match_count[engine_index];
            ENG_HDR_STORED: engine_data = stored_count[engine_index];
            ENG_RCV_POSTED: engine_data = posted_ops_count[engine_index];
            ENG_RETURNED:   engine_data = returned_count[engine_index];
            ENG_DEPTH_MAX:  engine_data = {24'd0, depth_max[engine_index]};
            ENG_ECC_CORR:   engine_data = corrected_count[engine_index];
            ENG_ECC_UNCORR: engine_data = uncorrected_count[engine_index];
            default:        engine_data = 32'd0;
        endcase

        case (link_reg)
            LINK_STATE:       link_data = {6'd0, link_next_op_seq, link_lane_summary, 4'd0, replay_bad, link_state};
            LINK_CRC_ERRORS:  link_data = link_crc_error_count;
            LINK_NAKS:        link_data = link_nak_count;
            LINK_REPLAYS:     link_data = link_replay_count;
            LINK_RETRAINS:    link_data = link_retrain_count;
            LINK_CREDIT_VIOL: link_data = link_credit_violation_count;
            LINK_ECC_CORR:    link_data = replay_corrected;
            default:          link_data = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (hs_clear)
            hs_ack <= 1'b0;
        else if (access)
            hs_ack <= 1'b1;
        else if (!req_sync[1])
            hs_ack <= 1'b0;
    end

    // The snapshot is held through a core reset. The reg_clk half can still
    // see the old acknowledge for two cycles after the reset clears it, and
    // then takes hs_rdata as valid.
    always @(posedge clk) begin
        if (reg_rst_core)
            hs_rdata <= 32'd0;
        else if (access)
            hs_rdata <= request_write ? 32'd0 : (link_space ? link_data : engine_data);
    end

    // ---------------------------------------------------------------- error injection
    // The replay buffer is shared, so store 5 is armed from any engine block.
    wire inject_write = engine_write && engine_reg == ENG_INJECT;

    always @(posedge clk) begin
        if (rst) begin
            eng_inject_sel     <= 16'd0;
            eng_inject_group   <= 12'd0;
            eng_inject_double  <= 4'd0;
            eng_inject_arm     <= 4'd0;
            link_inject_group  <= 3'd0;
            link_inject_double <= 1'b0;
            link_inject_arm    <= 1'b0;
        end else begin
            eng_inject_arm  <= 4'd0;
            link_inject_arm <= 1'b0;
            if (inject_write) begin
                eng_inject_sel[4*engine_index +: 4]   <= request_inject[3:0];
                eng_inject_group[3*engine_index +: 3] <= request_inject[8:6];
                eng_inject_double[engine_index]       <= request_inject[4];
                eng_inject_arm[engine_index]          <= request_inject[5];
                if (request_inject[3:0] == STORE_REPLAY) begin
                    link_inject_group  <= request_inject[8:6];
                    link_inject_double <= request_inject[4];
                    link_inject_arm    <= request_inject[5];
                end
            end
        end
    end

    // ---------------------------------------------------------------- retrain request
    always @(posedge clk) begin
        retrain_seen <= retrain_sync[1];
        link_retrain_request <= !rst && (retrain_sync[1] != retrain_seen);
    end

    // ---------------------------------------------------------------- interrupt events
    // Toggles carry no reset, so a core reset never looks like an event in
    // reg_clk.
    reg  fatal_last;
    wire ecc_any = pulse_in[5] | pulse_in[13] | pulse_in[21] | pulse_in[29] | link_ecc_corrected;

    initial begin
        fallback_toggle      = 4'd0;
        fenced_toggle        = 4'd0;
        retrained_toggle     = 1'b0;
        fatal_toggle         = 1'b0;
        ecc_corrected_toggle = 1'b0;
    end

    // Each toggle changes at most once per HOLD_CYCLES, so two events closer
    // than a reg_clk period set the sticky bit instead of cancelling. Events
    // that arrive during the hold are merged into one change.
    localparam [2:0] HOLD_CYCLES = 3'd7;

    wire [10:0] event_now = {ecc_any, link_fatal && !fatal_last, link_retrained,
                             fenced_entered, fallback_entered};
    reg  [10:0] event_pending;
    reg  [32:0] event_hold;
    wire [10:0] event_flip;

    genvar g;
    generate
        for (g = 0; g < 11; g = g + 1) begin : g_event
            assign event_flip[g] = (event_pending[g] || event_now[g]) && event_hold[3*g +: 3] == 3'd0;

            always @(posedge clk) begin
                if (rst) begin
                    event_pending[g]      <= 1'b0;
                    event_hold[3*g +: 3] <= 3'd0;
                end else if (event_flip[g]) begin
                    event_pending[g]      <= 1'b0;
                    event_hold[3*g +: 3] <= HOLD_CYCLES;
                end else begin
                    event_pending[g] <= event_pending[g] || event_now[g];
                    if (event_hold[3*g +: 3] != 3'd0)
                        event_hold[3*g +: 3] <= event_hold[3*g +: 3] - 3'd1;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        fatal_last <= !rst && link_fatal;
        if (!rst) begin
            fallback_toggle      <= fallback_toggle ^ event_flip[3:0];
            fenced_toggle        <= fenced_toggle ^ event_flip[7:4];
            retrained_toggle     <= retrained_toggle ^ event_flip[8];
            fatal_toggle         <= fatal_toggle ^ event_flip[9];
            ecc_corrected_toggle <= ecc_corrected_toggle ^ event_flip[10];
        end
    end

endmodule

`default_nettype wire
