// ============================================================================
// asic_model.v : NIC ASIC link partner at bit level
// ============================================================================
`timescale 1ps/1ps

module asic_model #(
    parameter integer PPM_DEFAULT      = 300,
    parameter real    BASE_DELAY_PS    = 2000.0,
    parameter real    RX_SETUP_PS      = 200.0,
    parameter real    RX_HOLD_PS       = 200.0,
    parameter integer RESULT_WINDOW    = 64,
    parameter integer ENGINE_QUEUE     = 4096,
    parameter integer REPLAY_TIMEOUT   = 1500,
    parameter integer TRAIN_TIMEOUT_NS = 200000
) (
    // FPGA receive pins
    output reg         link_clk,
    output reg         link_frame,
    output reg  [15:0] link_data,

    // FPGA transmit pins
    input  wire        back_clk,
    input  wire        back_frame,
    input  wire [15:0] back_data,

    // ASIC reset as seen by the FPGA monitor (active low)
    output reg         asic_rst_n,

    // operation first sent under a sequence number
    output reg         op_toggle,
    output reg  [9:0]  op_seq,
    output reg  [108:0] op_payload,
    output reg  [63:0] op_time_ps,

    // result accepted in sequence
    output reg         result_toggle,
    output reg  [9:0]  result_seq,
    output reg  [108:0] result_payload,
    output reg  [63:0] result_time_ps,

    // sequence space of the FPGA cleared (core reset)
    output reg         restart_toggle
);

    // ---------------------------------------------------------------- flit helpers
    localparam [1:0] KIND_IDLE  = 2'd0;
    localparam [1:0] KIND_DATA  = 2'd1;
    localparam [1:0] KIND_CTRL  = 2'd2;
    localparam [1:0] KIND_TRAIN = 2'd3;

    localparam integer ST_RESET  = 0;
    localparam integer ST_TS1    = 1;
    localparam integer ST_TS2    = 2;
    localparam integer ST_ACTIVE = 3;

    function [15:0] crc16(input [143:0] bits);
        integer i;
        reg [15:0] c;
        reg        feedback;
        begin
            c = 16'hFFFF;
            for (i = 143; i >= 0; i = i - 1) begin
                feedback = c[15] ^ bits[i];
                c = {c[14:0], 1'b0};
                if (feedback) c = c ^ 16'h1021;
            end
            crc16 = c;
        end
    endfunction

    function [159:0] seal(input [159:0] flit);
        seal = {flit[159:16], crc16(flit[159:16])};
    endfunction

    function [159:0] make_flit(input [1:0] kind, input nak, input [9:0] seq, input [9:0] ack,
                               input [9:0] credit, input [108:0] payload);
        make_flit = seal({kind, nak, seq, ack, 2'd0, credit, payload, 16'd0});
    endfunction

    // distance from a to b, mod 1024
    function [9:0] ahead(input [9:0] b, input [9:0] a);
        ahead = b - a;
    endfunction

    // ---------------------------------------------------------------- settings
    integer ppm;
    real    unit_interval;
    real    lane_skew [0:15];
    integer seed;
    integer result_stalls;
    integer corrupt_result;
    integer result_window;
    integer i;

    initial begin
        ppm = PPM_DEFAULT;
        if ($value$plusargs("asic_ppm=%d", ppm)) ;
        unit_interval = 1.0e6 / (600.0 * (1.0 + ppm * 1.0e-6));
        seed = 7;
        if ($value$plusargs("seed=%d", seed)) ;
        result_stalls = 0;
        if ($value$plusargs("result_stalls=%d", result_stalls)) ;
        corrupt_result = -1;
        if ($value$plusargs("corrupt_result=%d", corrupt_result)) ;
        result_window = RESULT_WINDOW;
        for (i = 0; i < 16; i = i + 1) lane_skew[i] = 0.0;
        configure_skew();
    end

    // Skew of a data lane against the frame lane. Mode 1 draws whole bits of
    // -1, 0 or +1 plus up to 300 ps, which keeps every lane inside the
    // receiver's assumed sampling window with a common delay setting.
    task configure_skew;
        integer mode;
        integer lane;
        integer skew_ps;
        integer whole;
        begin
            mode = 1;
            if ($value$plusargs("skew_mode=%d", mode)) ;
            for (lane = 0; lane < 16; lane = lane + 1) begin
                case (mode)
                    0: lane_skew[lane] = 0.0;
                    2: lane_skew[lane] = (lane % 2) ? unit_interval : -unit_interval;
                    default: begin
                        whole   = ($random(seed) & 32'h7fff_ffff) % 3 - 1;
                        skew_ps = ($random(seed) & 32'h7fff_ffff) % 601 - 300;
                        lane_skew[lane] = whole * unit_interval + skew_ps;
                        if (lane_skew[lane] >  unit_interval) lane_skew[lane] =  unit_interval;
                        if (lane_skew[lane] < -unit_interval) lane_skew[lane] = -unit_interval;
                    end
                endcase
            end
            if ($value$plusargs("skew_lane=%d", lane) && $value$plusargs("skew_ps=%d", skew_ps))
                lane_skew[lane] = skew_ps;
        end
    endtask

    // Lanes in lag_mask trail the frame lane by one bit, lanes in lead_mask
    // run one bit ahead, and the rest keep up to 300 ps either way. Only
    // called while the transmitter is stopped, so no edge is reordered.
    task set_skew(input [15:0] lead_mask, input [15:0] lag_mask);
        integer lane;
        integer skew_ps;
        begin
            for (lane = 0; lane < 16; lane = lane + 1) begin
                // through a signed integer, since the masked draw is unsigned
                skew_ps = ($random(seed) & 32'h7fff_ffff) % 601 - 300;
                if (lag_mask[lane])
                    lane_skew[lane] = unit_interval;
                else if (lead_mask[lane])
                    lane_skew[lane] = -unit_interval;
                else
                    lane_skew[lane] = skew_ps;
            end
            $write("       lane skew (ps):");
            for (lane = 0; lane < 16; lane = lane + 1) $write(" %0.0f", lane_skew[lane]);
            $write("\n");
        end
    endtask

    // ---------------------------------------------------------------- state
    // host state, kept through an ASIC reset
    reg  [108:0] op_buffer [0:1023];
    reg  [1:0]   op_engine [0:1023];
    reg  [9:0]   op_next_new;
    reg  [9:0]   op_send;
    reg  [9:0]   op_acked;
    reg  [9:0]   sent_count  [0:3];
    reg  [9:0]   freed_count [0:3];
    reg          freed_known [0:3];
    reg          rebase_credit [0:3];
    reg  [9:0]   result_expected;
    reg  [9:0]   result_consumed;
    reg  [9:0]   limit_sent;

    reg  [108:0] engine_queue [0:4*ENGINE_QUEUE-1];
    integer      queue_head [0:3];
    integer      queue_count [0:3];
    integer      next_engine;

    // link state, cleared by an ASIC reset
    integer      state;
    reg          rx_error;
    reg          last_rx_nak;
    integer      ts1_seen;
    integer      ts2_sent;
    reg          ts2_seen;
    reg  [9:0]   peer_ack;
    reg  [9:0]   peer_next;
    integer      idle_since_ack;
    integer      train_start_ns;
    reg          expect_restart;

    // training by the rules of the interface document, when follow_rules is set
    localparam integer TS1_MINIMUM = 32;
    localparam integer TS1_RETURN  = 64;
    reg          follow_rules;
    integer      ts1_first;
    integer      ts1_quota;
    integer      ts1_sent;
    integer      ts1_run;
    integer      l2_returns;
    integer      l3_entries;
    integer      ts2_entries;

    // Set by +discard_ts2_in_ts1, which discards a good TS2 in TS1 against
    // the TS1 row, so that link_ts2 can be seen to fail.
    reg          discard_ts2_in_ts1;

    // fault injection
    reg          corrupt_data;
    reg          corrupt_idle;
    reg          drop_pending;
    real         drop_length;
    reg          lose_result;
    reg          transmit_hold;
    integer      corrupt_ts2;
    integer      lose_ts2;
    reg          lose_ts1;
    reg          lose_every_ts1;
    integer      skew_after_drop;
    reg  [15:0]  drop_lead;
    reg  [15:0]  drop_lag;
    integer      ts2_corrupted;
    integer      ts2_lost;
    integer      ts1_lost;

    // statistics and checks
    integer      errors;
    integer      crc_errors_seen;
    integer      sequence_gaps;
    integer      naks_sent;
    integer      rewinds;
    integer      retrains;
    integer      torn_flits;
    integer      results_received;
    integer      ops_sent;
    integer      flits_sent;
    integer      flits_received;
    integer      sample_violations;
    integer      trainings_done;

    initial begin
        link_clk = 1'b0; link_frame = 1'b0; link_data = 16'd0;
        asic_rst_n = 1'b0;
        op_toggle = 1'b0; op_seq = 10'd0; op_payload = 109'd0; op_time_ps = 64'd0;
        result_toggle = 1'b0; result_seq = 10'd0; result_payload = 109'd0; result_time_ps = 64'd0;
        restart_toggle = 1'b0;
        op_next_new = 10'd0; op_send = 10'd0; op_acked = 10'd0;
        for (i = 0; i < 4; i = i + 1) begin
            sent_count[i] = 10'd0; freed_count[i] = 10'd0; freed_known[i] = 1'b0;
            rebase_credit[i] = 1'b0;
            queue_head[i] = 0; queue_count[i] = 0;
        end
        next_engine = 0;
        result_expected = 10'd0; result_consumed = 10'd0; limit_sent = 10'd0;
        state = ST_RESET; rx_error = 1'b0; last_rx_nak = 1'b0;
        ts1_seen = 0; ts2_sent = 0; ts2_seen = 1'b0; peer_ack = 10'd0; peer_next = 10'd0;
        idle_since_ack = 0; train_start_ns = 0; expect_restart = 1'b0;
        corrupt_data = 1'b0; corrupt_idle = 1'b0; drop_pending = 1'b0; drop_length = 0.0;
        lose_result = 1'b0;
        transmit_hold = 1'b1;
        follow_rules = 1'b0; ts1_first = TS1_MINIMUM; ts1_quota = TS1_MINIMUM; ts1_sent = 0; ts1_run = 0;
        l2_returns = 0; l3_entries = 0; ts2_entries = 0;
        discard_ts2_in_ts1 = $test$plusargs("discard_ts2_in_ts1");
        corrupt_ts2 = 0; lose_ts2 = 0; lose_ts1 = 1'b0; lose_every_ts1 = 1'b0; skew_after_drop = 0; drop_lead = 16'd0; drop_lag = 16'd0;
        ts2_corrupted = 0; ts2_lost = 0; ts1_lost = 0;
        errors = 0; crc_errors_seen = 0; sequence_gaps = 0; naks_sent = 0; rewinds = 0;
        retrains = 0; torn_flits = 0; results_received = 0; ops_sent = 0; flits_sent = 0;
        flits_received = 0; sample_violations = 0; trainings_done = 0;
    end

    task report_error(input [8*64:1] text);
        begin
            errors = errors + 1;
            if (errors <= 20) $display("ERROR: asic_model at %0t ps: %0s", $realtime, text);
        end
    endtask

    // ---------------------------------------------------------------- host interface
    task queue_op(input [108:0] payload);
        integer engine;
        begin
            engine = payload[104:103];
            if (queue_count[engine] >= ENGINE_QUEUE) begin
                report_error("host queue overflow");
            end else begin
                engine_queue[engine * ENGINE_QUEUE + (queue_head[engine] + queue_count[engine]) % ENGINE_QUEUE] = payload;
                queue_count[engine] = queue_count[engine] + 1;
            end
        end
    endtask

    function integer host_pending(input integer dummy);
        host_pending = queue_count[0] + queue_count[1] + queue_count[2] + queue_count[3]
                     + ahead(op_next_new, op_acked);
    endfunction

    function integer outstanding(input integer engine);
        outstanding = ahead(sent_count[engine], freed_count[engine]);
    endfunction

    // ---------------------------------------------------------------- control tasks
    task start;
        begin
            asic_rst_n    = 1'b1;
            transmit_hold = 1'b0;
            enter_training();
        end
    endtask

    task enter_training;
        begin
            if (expect_restart) restart_sequences();
            state          = ST_TS1;
            ts1_seen       = 0;
            ts2_sent       = 0;
            ts2_seen       = 1'b0;
            rx_error       = 1'b0;
            last_rx_nak    = 1'b0;
            train_start_ns = $realtime / 1000.0;
            ts1_sent       = 0;
            ts1_quota      = ts1_first;
            ts1_run        = 0;
        end
    endtask

    // The ASIC starts training for a cause of its own, such as its stuck count.
    task retrain;
        begin
            retrains = retrains + 1;
            enter_training();
        end
    endtask

    task inject_crc_data;
        corrupt_data = 1'b1;
    endtask

    task inject_crc_idle;
        corrupt_idle = 1'b1;
    endtask

    // The next result flit in sequence is taken as received with a bad CRC.
    task lose_next_result;
        lose_result = 1'b1;
    endtask

    task link_drop(input integer stop_ns);
        begin
            drop_length  = stop_ns * 1000.0;
            drop_pending = 1'b1;
        end
    endtask

    // The host keeps its sequence numbers, its unacknowledged operations, its
    // result count and its operation counts. Only the credit counts of the
    // FPGA are relearned, from the rotating cumulative counts.
    task asic_reset(input integer hold_ns);
        integer engine;
        begin
            transmit_hold = 1'b1;
            asic_rst_n    = 1'b0;
            state         = ST_RESET;
            rx_error      = 1'b0;
            for (engine = 0; engine < 4; engine = engine + 1) freed_known[engine] = 1'b0;
            #(hold_ns * 1000.0);
            asic_rst_n    = 1'b1;
            transmit_hold = 1'b0;
            enter_training();
        end
    endtask

    task announce_restart;
        expect_restart = 1'b1;
    endtask

    // ---------------------------------------------------------------- engine order and link phase
    // With random_order set, each new operation comes from an engine picked
    // at random (order_seed) among those with an operation queued and credit
    // left. A phase delay stretches the following bits by up to 100 ps each
    // until it is used up, which moves the flits against the FPGA's clocks
    // like a brief frequency offset, without a gap in the link clock.
    reg     random_order;
    integer order_seed;
    real    stretch_left;

    initial begin
        random_order = 1'b0;
        order_seed   = 1;
        stretch_left = 0.0;
    end

    task phase_delay(input real delay_ps);
        stretch_left = stretch_left + delay_ps;
    endtask

    // ---------------------------------------------------------------- result credit
    // The host drains its result buffer at a random pace, with long pauses
    // when result stalls are enabled, so the limit it returns holds back the
    // FPGA. With drain_every_flit set it takes one result every flit time,
    // which keeps up with the link, for runs at the rated flit rate.
    reg drain_every_flit;
    initial drain_every_flit = 1'b0;

    initial begin : drain_results
        integer pause;
        forever begin
            #(10.0 * unit_interval);
            if (result_stalls != 0 && ($random(seed) & 255) == 0) begin
                pause = ($random(seed) & 32'h7fff_ffff) % 3000;
                #(pause * 1000.0);
            end
            if (drain_every_flit) begin
                if (result_consumed != result_expected)
                    result_consumed = result_consumed + 10'd1;
            end else if (result_consumed != result_expected && ($random(seed) & 3) != 0) begin
                result_consumed = result_consumed + 10'd1;
            end
        end
    end

    // ---------------------------------------------------------------- flit choice
    task next_flit(output [159:0] flit, output is_new, output [9:0] new_seq);
        integer   tries;
        integer   engine;
        integer   ready;
        integer   pick;
        reg       found;
        reg [9:0] limit;
        begin
            is_new  = 1'b0;
            new_seq = 10'd0;
            limit   = result_consumed + result_window[9:0];
            // The rules leave TS1 on TS1 heard, once the quota of TS1 is sent.
            if (follow_rules && state == ST_TS1 && ts1_seen >= 2 && ts1_sent >= ts1_quota) begin
                state    = ST_TS2;
                ts2_sent = 0;
                ts2_seen = 1'b0;
                ts1_run  = 0;
            end
            if (state == ST_TS1) begin
                flit = {16'hFFFF, 144'd0};
                ts1_sent = ts1_sent + 1;
            end else if (state == ST_TS2) begin
                flit = make_flit(KIND_TRAIN, 1'b0, op_next_new, result_expected, limit, 109'd0);
                if (corrupt_ts2 > 0) begin
                    flit[100]     = ~flit[100];
                    corrupt_ts2   = corrupt_ts2 - 1;
                    ts2_corrupted = ts2_corrupted + 1;
                end
                ts2_sent = ts2_sent + 1;
                if (ts2_seen && ts2_sent >= 8) go_active();
            end else if (op_send != op_next_new) begin
                flit    = make_flit(KIND_DATA, rx_error, op_send, result_expected, limit, op_buffer[op_send]);
                op_send = op_send + 10'd1;
            end else begin
                found = 1'b0;
                if (random_order) begin
                    ready = 0;
                    for (tries = 0; tries < 4; tries = tries + 1)
                        if (queue_count[tries] > 0 && freed_known[tries] && outstanding(tries) < 128) ready = ready + 1;
                    if (ready > 0) begin
                        pick = ($random(order_seed) & 32'h7fff_ffff) % ready;
                        for (tries = 0; tries < 4; tries = tries + 1)
                            if (queue_count[tries] > 0 && freed_known[tries] && outstanding(tries) < 128) begin
                                if (pick == 0) next_engine = tries;
                                pick = pick - 1;
                            end
                    end
                end
                if (ahead(op_next_new, op_acked) < 10'd512) begin
                    for (tries = 0; tries < 4; tries = tries + 1) begin
                        engine = (next_engine + tries) % 4;
                        if (!found && queue_count[engine] > 0 && freed_known[engine] && outstanding(engine) < 128) begin
                            found       = 1'b1;
                            next_engine = (engine + 1) % 4;
                            op_buffer[op_next_new] = engine_queue[engine * ENGINE_QUEUE + queue_head[engine]];
                            op_engine[op_next_new] = engine;
                            queue_head[engine]  = (queue_head[engine] + 1) % ENGINE_QUEUE;
                            queue_count[engine] = queue_count[engine] - 1;
                            sent_count[engine]  = sent_count[engine] + 10'd1;
                        end
                    end
                end
                if (found) begin
                    flit        = make_flit(KIND_DATA, rx_error, op_next_new, result_expected, limit, op_buffer[op_next_new]);
                    is_new      = 1'b1;
                    new_seq     = op_next_new;
                    op_next_new = op_next_new + 10'd1;
                    op_send     = op_next_new;
                    ops_sent    = ops_sent + 1;
                end else begin
                    flit = make_flit(KIND_IDLE, rx_error, op_next_new, result_expected, limit, 109'd0);
                end
            end
            limit_sent = limit;
            if (state == ST_ACTIVE && rx_error) naks_sent = naks_sent + 1;

            // fault injection
            if (corrupt_data && flit[159:158] == KIND_DATA && state == ST_ACTIVE) begin
                flit[100]    = ~flit[100];
                corrupt_data = 1'b0;
            end else if (corrupt_idle && flit[159:158] == KIND_IDLE && state == ST_ACTIVE) begin
                flit[60]     = ~flit[60];
                corrupt_idle = 1'b0;
            end
        end
    endtask

    // After a core reset of the FPGA both sequence spaces restart at 0. The
    // host learns of the reset from the FPGA's interrupt (announce_restart),
    // renumbers its unacknowledged operations from 0 and sends them again as
    // new, because the FPGA lost every operation it had not yet finished.
    task restart_sequences;
        integer   engine;
        reg [9:0] seq;
        begin
            seq = op_next_new;
            while (seq != op_acked) begin
                seq    = seq - 10'd1;
                engine = op_engine[seq];
                queue_head[engine]  = (queue_head[engine] + ENGINE_QUEUE - 1) % ENGINE_QUEUE;
                queue_count[engine] = queue_count[engine] + 1;
                engine_queue[engine * ENGINE_QUEUE + queue_head[engine]] = op_buffer[seq];
            end
            for (engine = 0; engine < 4; engine = engine + 1) begin
                freed_known[engine]   = 1'b0;
                rebase_credit[engine] = 1'b1;
            end
            op_acked        = 10'd0;
            op_send         = 10'd0;
            op_next_new     = 10'd0;
            result_expected = 10'd0;
            result_consumed = 10'd0;
            expect_restart  = 1'b0;
            restart_toggle  = ~restart_toggle;
        end
    endtask

    // Training ends with the send pointer at the ack of the FPGA's TS2, which
    // must lie inside the unacknowledged window.
    task go_active;
        begin
            state = ST_ACTIVE;
            trainings_done = trainings_done + 1;
            if (ahead(peer_ack, op_acked) <= ahead(op_next_new, op_acked)) begin
                op_acked = peer_ack;
                op_send  = peer_ack;
            end else begin
                report_error("TS2 ack outside the unacknowledged window");
                op_send = op_acked;
            end
            idle_since_ack = 0;
        end
    endtask

    // ---------------------------------------------------------------- transmitter
    reg  [15:0] ideal_data;
    reg         ideal_frame;
    reg         ideal_clock;
    real        flit_start_time;

    initial begin : transmitter
        reg [159:0] flit;
        reg         is_new;
        reg [9:0]   new_seq;
        integer     bit_time;
        real        t;
        real        stretch;
        ideal_data  = 16'd0;
        ideal_frame = 1'b0;
        ideal_clock = 1'b0;
        t = 0.0;
        forever begin
            if (transmit_hold) begin
                if (t > $realtime) #(t - $realtime);
                ideal_data  = 16'd0;
                ideal_frame = 1'b0;
                wait (!transmit_hold);
                t = $realtime;
            end
            next_flit(flit, is_new, new_seq);
            flits_sent = flits_sent + 1;
            flit_start_time = t + BASE_DELAY_PS;
            if (is_new) begin
                op_seq     = new_seq;
                op_payload = op_buffer[new_seq];
                op_time_ps = flit_start_time;
                op_toggle  = ~op_toggle;
            end
            for (bit_time = 0; bit_time < 10; bit_time = bit_time + 1) begin
                if (drop_pending && bit_time == 5) begin
                    drop_pending = 1'b0;
                    t = t + drop_length;
                    if (skew_after_drop != 0) begin
                        #(10000.0);
                        set_skew(drop_lead, drop_lag);
                        skew_after_drop = 0;
                    end
                end
                if (t > $realtime) #(t - $realtime);
                ideal_data  = flit[16 * (9 - bit_time) +: 16];
                ideal_frame = (bit_time == 0);
                if (stretch_left > 0.0) begin
                    stretch = (stretch_left > 100.0) ? 100.0 : stretch_left;
                    stretch_left = stretch_left - stretch;
                    t = t + stretch;
                end
                t = t + unit_interval / 2.0;
                #(t - $realtime);
                ideal_clock = ~ideal_clock;
                t = t + unit_interval / 2.0;
            end
            if (state == ST_ACTIVE && op_acked != op_next_new) begin
                idle_since_ack = idle_since_ack + 1;
                if (idle_since_ack >= REPLAY_TIMEOUT) begin
                    op_send        = op_acked;
                    rewinds        = rewinds + 1;
                    idle_since_ack = 0;
                end
            end
            if ((state == ST_TS1 || state == ST_TS2) && ($realtime / 1000.0 - train_start_ns) > TRAIN_TIMEOUT_NS) begin
                report_error("training did not complete");
                train_start_ns = $realtime / 1000.0;
            end
        end
    end

    // ---------------------------------------------------------------- pin delays
    // Every pin is a transport delay of BASE_DELAY_PS, data lanes plus their
    // own skew, so a lane can lead the frame lane as well as lag it.
    genvar lane;
    generate
        for (lane = 0; lane < 18; lane = lane + 1) begin : pin
            real    when  [0:31];
            reg     value [0:31];
            integer written;
            integer taken;
            wire    source = (lane < 16) ? ideal_data[lane % 16] : (lane == 16) ? ideal_frame : ideal_clock;

            initial begin
                written = 0;
                taken   = 0;
            end

            always @(source) begin
                when[written % 32]  = $realtime + BASE_DELAY_PS + ((lane < 16) ? lane_skew[lane % 16] : 0.0);
                value[written % 32] = source;
                written = written + 1;
            end

            initial forever begin
                wait (taken != written);
                if (when[taken % 32] > $realtime) #(when[taken % 32] - $realtime);
                if (lane < 16)       link_data[lane % 16] = value[taken % 32];
                else if (lane == 16) link_frame           = value[taken % 32];
                else                 link_clk             = value[taken % 32];
                taken = taken + 1;
            end
        end
    endgenerate

    // ---------------------------------------------------------------- receiver sampling
    real    last_back_change;
    real    last_back_edge;
    reg [159:0] rx_flit;
    integer rx_bits;

    initial begin
        last_back_change = -1.0e9;
        last_back_edge   = -1.0e9;
        rx_flit = 160'd0;
        rx_bits = 0;
    end

    always @(back_data or back_frame) begin
        if ($realtime - last_back_edge < RX_HOLD_PS && $realtime > 0.0) begin
            sample_violations = sample_violations + 1;
            report_error("hold violation on the FPGA transmit pins");
        end
        last_back_change = $realtime;
    end

    always @(posedge back_clk or negedge back_clk) begin
        if ((back_clk === 1'b1 || back_clk === 1'b0) && $realtime > 0.0) begin
            last_back_edge = $realtime;
            if ($realtime - last_back_change < RX_SETUP_PS) begin
                sample_violations = sample_violations + 1;
                report_error("setup violation on the FPGA transmit pins");
            end
            take_bit(back_frame === 1'b1, back_data);
        end
    end

    task take_bit(input frame, input [15:0] data);
        begin
            if (frame) begin
                if (rx_bits != 0) torn_flits = torn_flits + 1;
                rx_bits = 0;
            end
            if (frame || rx_bits != 0) begin
                rx_flit[16 * (9 - rx_bits) +: 16] = data;
                rx_bits = rx_bits + 1;
                if (rx_bits == 10) begin
                    rx_bits = 0;
                    flits_received = flits_received + 1;
                    receive_flit(rx_flit, $realtime + unit_interval / 2.0);
                end
            end
        end
    endtask

    // ---------------------------------------------------------------- receiver protocol
    task receive_flit(input [159:0] flit_in, input real end_time);
        reg [159:0] flit;
        reg [9:0]   ack;
        reg [1:0]   engine;
        reg         is_ts1;
        reg         is_other;
        begin
            // flits lost on the way in
            flit   = flit_in;
            is_ts1 = (flit[159:144] == 16'hFFFF && flit[143:0] == 144'd0);
            if (is_ts1 && (lose_ts1 || lose_every_ts1)) begin
                flit[100] = ~flit[100];
                ts1_lost  = ts1_lost + 1;
            end else if (!is_ts1 && lose_ts2 > 0 && flit[159:158] == KIND_TRAIN
                         && crc16(flit[159:16]) == flit[15:0]) begin
                flit[100] = ~flit[100];
                lose_ts2  = lose_ts2 - 1;
                ts2_lost  = ts2_lost + 1;
            end
            is_ts1   = (flit[159:144] == 16'hFFFF && flit[143:0] == 144'd0);
            is_other = !is_ts1 && crc16(flit[159:16]) == flit[15:0]
                       && (flit[159:158] == KIND_IDLE || flit[159:158] == KIND_DATA);
            if (!is_ts1) ts1_run = 0;

            if (is_ts1) begin
                ts1_seen = ts1_seen + 1;
                if (state == ST_ACTIVE) begin
                    retrains = retrains + 1;
                    enter_training();
                    ts1_seen = 1;
                end else if (follow_rules && state == ST_TS2) begin
                    // rule L2, after an unbroken run that outlasts a round trip
                    ts1_run = ts1_run + 1;
                    if (ts1_run >= TS1_RETURN) begin
                        state      = ST_TS1;
                        ts1_sent   = 0;
                        ts1_quota  = TS1_MINIMUM;
                        ts1_seen   = 0;
                        ts1_run    = 0;
                        l2_returns = l2_returns + 1;
                    end
                end
            end else if (crc16(flit[159:16]) != flit[15:0] ||
                         (lose_result && state == ST_ACTIVE && flit[159:158] == KIND_DATA &&
                          flit[156:147] == result_expected)) begin
                // a lost result must also miss the active-state handling below
                if (crc16(flit[159:16]) == flit[15:0]) lose_result = 1'b0;
                is_other        = 1'b0;
                crc_errors_seen = crc_errors_seen + 1;
                if (state == ST_ACTIVE) rx_error = 1'b1;
            end else if (flit[159:158] == KIND_TRAIN) begin
                lose_ts1 = 1'b0;
                if (state == ST_TS1 && !follow_rules) state = ST_TS2;
                if (state == ST_TS2) begin
                    ts2_seen  = 1'b1;
                    peer_ack  = flit[146:137];
                    peer_next = flit[156:147];
                end else if (state == ST_TS1 && !discard_ts2_in_ts1 && ts1_sent >= ts1_quota) begin
                    // As in link_core, the TS2 that ends TS1 does not count as seen.
                    state       = ST_TS2;
                    ts2_sent    = 0;
                    ts2_seen    = 1'b0;
                    ts1_run     = 0;
                    ts2_entries = ts2_entries + 1;
                end
                take_credit(flit);
            end else if (flit[159:158] == KIND_CTRL) begin
                report_error("reserved control flit received");
            end else if (state == ST_TS2 && follow_rules) begin
                // rule L3, then handled below as in the active state
                peer_ack   = flit[146:137];
                l3_entries = l3_entries + 1;
                go_active();
            end

            if (is_other && state == ST_ACTIVE) begin
                ack = flit[146:137];
                if (ahead(ack, op_acked) <= ahead(op_next_new, op_acked)) begin
                    if (ack != op_acked) idle_since_ack = 0;
                    op_acked = ack;
                    if (ahead(op_send, op_acked) > ahead(op_next_new, op_acked)) op_send = op_acked;
                end else begin
                    report_error("ack outside the unacknowledged window");
                end
                if (flit[157] && !last_rx_nak) begin
                    op_send = op_acked;
                    rewinds = rewinds + 1;
                end
                last_rx_nak = flit[157];
                take_credit(flit);
                if (flit[159:158] == KIND_DATA) begin
                    if (flit[156:147] == result_expected) begin
                        if (ahead(limit_sent, flit[156:147]) == 10'd0 || ahead(limit_sent, flit[156:147]) >= 10'd512)
                            report_error("result sent beyond the result credit limit");
                        result_seq       = flit[156:147];
                        result_payload   = flit[124:16];
                        // checker self-test: one result handed on with a flipped bit
                        if (results_received == corrupt_result) result_payload[50] = ~result_payload[50];
                        result_time_ps   = end_time;
                        result_toggle    = ~result_toggle;
                        result_expected  = result_expected + 10'd1;
                        results_received = results_received + 1;
                        rx_error         = 1'b0;
                    end else begin
                        sequence_gaps = sequence_gaps + 1;
                        rx_error      = 1'b1;
                    end
                end
            end
        end
    endtask

    task take_credit(input [159:0] flit);
        reg [1:0] engine;
        reg [9:0] count;
        begin
            engine = flit[136:135];
            count  = flit[134:125];
            if (rebase_credit[engine]) begin
                sent_count[engine]    = count;
                rebase_credit[engine] = 1'b0;
            end else if (freed_known[engine]) begin
                if (ahead(count, freed_count[engine]) >= 10'd512)
                    report_error("cumulative credit count moved backwards");
                else if (ahead(count, freed_count[engine]) > ahead(sent_count[engine], freed_count[engine]))
                    report_error("credit returned for an operation never sent");
            end else if (ahead(sent_count[engine], count) >= 10'd512 && !expect_restart) begin
                report_error("credit count ahead of operations sent");
            end
            freed_count[engine] = count;
            freed_known[engine] = 1'b1;
        end
    endtask

endmodule
