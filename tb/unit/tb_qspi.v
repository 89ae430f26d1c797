// ============================================================================
// tb_qspi.v : QSPI slave, registers and core handshake
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_qspi;

    // ---------------------------------------------------------------- settings
    // The master's input setup and hold and the slave's output path (pad,
    // board and master input) are assumed figures.
    localparam real SCK_HALF     = 40.0;
    localparam real MASTER_SETUP = 5.0;
    localparam real MASTER_HOLD  = 1.0;
    localparam real OUTPUT_DELAY = 8.0;
    localparam real CS_SETUP     = 20.0;
    localparam real CS_GAP       = 100.0;

    localparam [15:0] ADDR_ID            = 16'h0000;
    localparam [15:0] ADDR_VERSION       = 16'h0004;
    localparam [15:0] ADDR_SCRATCH       = 16'h0008;
    localparam [15:0] ADDR_ACCESS_STATUS = 16'h000C;
    localparam [15:0] ADDR_CONTROL       = 16'h0010;
    localparam [15:0] ADDR_HEALTH        = 16'h0014;
    localparam [15:0] ADDR_INT_STATUS    = 16'h0020;
    localparam [15:0] ADDR_INT_ENABLE    = 16'h0024;
    localparam [15:0] ADDR_LINK_STATE    = 16'h0030;
    localparam [15:0] ADDR_LINK_CRC      = 16'h0034;
    localparam [15:0] ADDR_LINK_CREDIT   = 16'h0044;

    // ---------------------------------------------------------------- clocks
    reg reg_clk  = 1'b0;
    reg core_clk = 1'b0;

    always #10.0   reg_clk  = ~reg_clk;
    always #5.5556 core_clk = ~core_clk;

    integer errors = 0;
    integer checks = 0;

    // ---------------------------------------------------------------- resets
    // Both resets and their neighbour views behave as in clock_reset: a held
    // source, then a two-flop view in the other domain.
    reg reg_rst_source  = 1'b1;
    reg core_rst_source = 1'b1;
    reg reg_rst  = 1'b1;
    reg core_rst = 1'b1;
    reg [1:0] core_rst_reg_sync = 2'b11;
    reg [1:0] reg_rst_core_sync = 2'b11;

    always @(posedge reg_clk or posedge reg_rst_source)
        if (reg_rst_source) reg_rst <= 1'b1; else reg_rst <= 1'b0;

    always @(posedge core_clk or posedge core_rst_source)
        if (core_rst_source) core_rst <= 1'b1; else core_rst <= 1'b0;

    always @(posedge reg_clk)  core_rst_reg_sync <= {core_rst_reg_sync[0], core_rst};
    always @(posedge core_clk) reg_rst_core_sync <= {reg_rst_core_sync[0], reg_rst};

    wire core_rst_reg = core_rst_reg_sync[1];
    wire reg_rst_core = reg_rst_core_sync[1];

    // ---------------------------------------------------------------- pins
    reg        sck  = 1'b0;
    reg        cs_n = 1'b1;
    reg  [3:0] master_out   = 4'd0;
    reg        master_drive = 1'b0;
    wire [3:0] slave_out;
    wire [3:0] slave_release;
    wire       slave_oe = !slave_release[0];
    reg  [3:0] slave_out_pin = 4'd0;
    reg        slave_oe_pin  = 1'b0;
    wire [3:0] io;

    always @(slave_out) slave_out_pin <= #(OUTPUT_DELAY) slave_out;
    always @(slave_oe)  slave_oe_pin  <= #(OUTPUT_DELAY) slave_oe;

    assign io = master_drive ? master_out :
                slave_oe_pin ? slave_out_pin : 4'bzzzz;

    // ---------------------------------------------------------------- design
    wire        bus_valid, bus_write, bus_accept, bus_done;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata, bus_rdata;
    wire        qspi_reset;

    wire        hs_req, hs_write, hs_ack;
    wire [15:0] hs_addr;
    wire [31:0] hs_wdata, hs_rdata;

    wire [3:0]  fallback_toggle, fenced_toggle;
    wire        retrained_toggle, fatal_toggle, ecc_corrected_toggle, retrain_toggle;
    wire        soft_core_reset, irq_n, link_retrain_request;
    wire [4:0]  delay_value;
    wire [3:0]  status;

    reg  [2:0]  link_state    = 3'd3;
    reg  [7:0]  lane_summary  = 8'h21;
    reg  [9:0]  next_op_seq   = 10'h155;
    reg  [31:0] crc_count     = 32'h0BAD_F00D;
    reg  [31:0] credit_count  = 32'h0000_0007;
    reg         link_retrained = 1'b0;
    reg         link_fatal    = 1'b0;
    reg         link_active   = 1'b1;
    reg         asic_reset_n  = 1'b1;

    reg  [7:0]  eng_mode          = 8'd0;
    reg  [31:0] eng_event_pulses  = 32'd0;
    reg  [31:0] eng_search_depth  = 32'd0;
    reg  [3:0]  eng_depth_valid   = 4'd0;
    wire [15:0] eng_inject_sel;
    wire [3:0]  eng_inject_double, eng_inject_arm;

    qspi_slave qspi (
        .clk (reg_clk), .rst (reg_rst),
        .sck (sck), .cs_n (cs_n), .io_in (io), .io_out (slave_out), .io_release (slave_release),
        .bus_valid (bus_valid), .bus_write (bus_write), .bus_addr (bus_addr), .bus_wdata (bus_wdata),
        .bus_accept (bus_accept), .bus_done (bus_done), .bus_rdata (bus_rdata),
        .qspi_reset (qspi_reset)
    );

    reg_block registers (
        .clk (reg_clk), .rst (reg_rst),
        .bus_valid (bus_valid), .bus_write (bus_write), .bus_addr (bus_addr), .bus_wdata (bus_wdata),
        .bus_accept (bus_accept), .bus_done (bus_done), .bus_rdata (bus_rdata),
        .core_rst_reg (core_rst_reg),
        .hs_req (hs_req), .hs_write (hs_write), .hs_addr (hs_addr), .hs_wdata (hs_wdata),
        .hs_ack (hs_ack), .hs_rdata (hs_rdata),
        .pll_core_lock (1'b1), .pll_tx_lock (1'b1), .rx_clock_alive (1'b1),
        .asic_reset_n (asic_reset_n), .link_active (link_active), .link_fatal (link_fatal),
        .fallback_toggle (fallback_toggle), .fenced_toggle (fenced_toggle),
        .retrained_toggle (retrained_toggle), .fatal_toggle (fatal_toggle),
        .ecc_corrected_toggle (ecc_corrected_toggle),
        .soft_core_reset (soft_core_reset), .retrain_toggle (retrain_toggle),
        .delay_value (delay_value), .irq_n (irq_n), .status (status)
    );

    core_regs counters (
        .clk (core_clk), .rst (core_rst), .reg_rst_core (reg_rst_core),
        .hs_req (hs_req), .hs_write (hs_write), .hs_addr (hs_addr), .hs_wdata (hs_wdata),
        .hs_ack (hs_ack), .hs_rdata (hs_rdata),
        .link_state (link_state), .link_lane_summary (lane_summary), .link_next_op_seq (next_op_seq),
        .link_crc_error_count (crc_count), .link_nak_count (32'd2), .link_replay_count (32'd3),
        .link_retrain_count (32'd4), .link_credit_violation_count (credit_count),
        .link_retrained (link_retrained), .link_fatal (link_fatal),
        .link_ecc_corrected (1'b0), .link_ecc_uncorrected (1'b0),
        .retrain_toggle (retrain_toggle), .link_retrain_request (link_retrain_request),
        .eng_mode (eng_mode), .eng_busy_drain (4'b0100),
        .eng_unexpected_count ({13'd4000, 13'd300, 13'd20, 13'd1}),
        .eng_posted_count ({11'd1024, 11'd64, 11'd8, 11'd0}),
        .eng_event_pulses (eng_event_pulses), .eng_search_depth (eng_search_depth),
        .eng_search_depth_valid (eng_depth_valid),
        .eng_inject_sel (eng_inject_sel), .eng_inject_double (eng_inject_double),
        .eng_inject_arm (eng_inject_arm), .eng_inject_group (), .link_inject_group (),
        .link_inject_double (), .link_inject_arm (),
        .fallback_toggle (fallback_toggle), .fenced_toggle (fenced_toggle),
        .retrained_toggle (retrained_toggle), .fatal_toggle (fatal_toggle),
        .ecc_corrected_toggle (ecc_corrected_toggle)
    );

    // ---------------------------------------------------------------- checks
    task check(input condition, input [8*72:1] text);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("ERROR %0t ns: %0s", $realtime, text);
            end
        end
    endtask

    task check_word(input [31:0] got, input [31:0] want, input [8*48:1] text);
        begin
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                $display("ERROR %0t ns: %0s read %08h, expected %08h", $realtime, text, got, want);
            end
        end
    endtask

    // The master samples at its rising edge, so every read nibble must have
    // settled MASTER_SETUP before it and stay MASTER_HOLD after it.
    real last_io_change = 0.0;
    real last_sample    = -1000.0;
    reg  sampling       = 1'b0;
    reg  timing_checks  = 1'b1;
    real worst_setup    = 1000.0;

    always @(io) begin
        if (timing_checks && sampling && ($realtime - last_sample) < MASTER_HOLD) begin
            errors = errors + 1;
            $display("ERROR %0t ns: read data changed %0.1f ns after the sampling edge",
                     $realtime, $realtime - last_sample);
        end
        last_io_change = $realtime;
    end

    always @(posedge reg_clk)
        if (master_drive && slave_oe) begin
            errors = errors + 1;
            $display("ERROR %0t ns: master and slave drive IO together", $realtime);
        end

    // ---------------------------------------------------------------- master
    task sck_cycle(input drive, input [3:0] nibble, output [3:0] sampled);
        begin
            if (drive) begin
                master_out   = nibble;
                master_drive = 1'b1;
            end else begin
                master_drive = 1'b0;
            end
            #(SCK_HALF);
            sck = 1'b1;
            if (sampling && timing_checks) begin
                checks = checks + 1;
                if ($realtime - last_io_change < worst_setup)
                    worst_setup = $realtime - last_io_change;
                if ($realtime - last_io_change < MASTER_SETUP || ^io === 1'bx) begin
                    errors = errors + 1;
                    $display("ERROR %0t ns: read nibble %h settled only %0.1f ns before the edge",
                             $realtime, io, $realtime - last_io_change);
                end
                last_sample = $realtime;
            end
            sampled = io;
            #(SCK_HALF);
            sck = 1'b0;
        end
    endtask

    task frame_begin;
        begin
            cs_n = 1'b0;
            #(CS_SETUP);
        end
    endtask

    task frame_end;
        begin
            master_drive = 1'b0;
            sampling     = 1'b0;
            #(CS_SETUP);
            cs_n = 1'b1;
            #(CS_GAP);
        end
    endtask

    task send_header(input [7:0] command, input [15:0] addr);
        reg [3:0] unused;
        integer n;
        begin
            sck_cycle(1'b1, command[7:4], unused);
            sck_cycle(1'b1, command[3:0], unused);
            for (n = 3; n >= 0; n = n - 1)
                sck_cycle(1'b1, addr[4*n +: 4], unused);
        end
    endtask

    task qspi_write(input [15:0] addr, input [31:0] data);
        reg [3:0] unused;
        integer n;
        begin
            frame_begin;
            send_header(8'h02, addr);
            for (n = 7; n >= 0; n = n - 1)
                sck_cycle(1'b1, data[4*n +: 4], unused);
            frame_end;
        end
    endtask

    task qspi_read(input [15:0] addr, output [31:0] data);
        reg [3:0] nibble;
        integer n;
        begin
            frame_begin;
            send_header(8'h0B, addr);
            for (n = 0; n < 6; n = n + 1)
                sck_cycle(1'b0, 4'd0, nibble);
            sampling = 1'b1;
            for (n = 7; n >= 0; n = n - 1) begin
                sck_cycle(1'b0, 4'd0, nibble);
                data[4*n +: 4] = nibble;
            end
            frame_end;
        end
    endtask

    task qspi_command(input [7:0] command);
        reg [3:0] unused;
        begin
            frame_begin;
            sck_cycle(1'b1, command[7:4], unused);
            sck_cycle(1'b1, command[3:0], unused);
            frame_end;
        end
    endtask

    task read_expect(input [15:0] addr, input [31:0] want, input [8*48:1] text);
        reg [31:0] got;
        begin
            qspi_read(addr, got);
            check_word(got, want, text);
        end
    endtask

    // ---------------------------------------------------------------- stimulus helpers
    integer pair;

    task pulse_event(input integer bit_index, input integer count);
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                @(posedge core_clk) eng_event_pulses[bit_index] <= 1'b1;
                @(posedge core_clk) eng_event_pulses[bit_index] <= 1'b0;
            end
        end
    endtask

    task search(input integer engine, input [7:0] depth);
        begin
            @(posedge core_clk) begin
                eng_search_depth[8*engine +: 8] <= depth;
                eng_depth_valid[engine] <= 1'b1;
            end
            @(posedge core_clk) eng_depth_valid[engine] <= 1'b0;
        end
    endtask

    task core_reset_hold(input real length);
        begin
            core_rst_source = 1'b1;
            #(length);
            core_rst_source = 1'b0;
        end
    endtask

    // Soft resets and the QSPI reset command stretch like clock_reset does.
    always @(posedge reg_clk)
        if (soft_core_reset)
            fork core_reset_hold(320.0); join_none

    always @(posedge reg_clk)
        if (qspi_reset)
            fork begin reg_rst_source = 1'b1; #(320.0); reg_rst_source = 1'b0; end join_none

    integer inject_arms = 0;
    always @(posedge core_clk)
        if (eng_inject_arm != 4'd0)
            inject_arms = inject_arms + 1;

    integer retrain_requests = 0;
    always @(posedge core_clk)
        if (link_retrain_request)
            retrain_requests = retrain_requests + 1;

    // ---------------------------------------------------------------- sequence
    reg [31:0] word;
    integer    phase;
    integer    arms_before;
    integer    busy_seen;
    integer    value_seen;

    initial begin
        $timeformat(-9, 1, "", 8);
        #200.3;
        reg_rst_source  = 1'b0;
        core_rst_source = 1'b0;
        #400.0;

        // identification and scratch, several SCK phases against reg_clk
        for (phase = 0; phase < 10; phase = phase + 1) begin
            #(1.7 * phase + 0.31);
            read_expect(ADDR_ID, 32'h4D50_4F31, "ID");
        end
        read_expect(ADDR_VERSION, 32'h0001_0000, "VERSION");
        qspi_write(ADDR_SCRATCH, 32'hA5C3_0F96);
        read_expect(ADDR_SCRATCH, 32'hA5C3_0F96, "SCRATCH");
        qspi_write(ADDR_SCRATCH, 32'h1234_5678);
        read_expect(ADDR_SCRATCH, 32'h1234_5678, "SCRATCH");
        read_expect(16'h0018, 32'd0, "unmapped address");
        read_expect(ADDR_HEALTH, 32'h0000_0027, "HEALTH");

        // core registers through the handshake
        read_expect(ADDR_LINK_CRC, 32'h0BAD_F00D, "LINK_CRC_ERRORS");
        read_expect(ADDR_LINK_CREDIT, 32'h0000_0007, "LINK_CREDIT_VIOL");
        read_expect(ADDR_LINK_STATE, {6'd0, 10'h155, 8'h21, 5'd0, 3'd3}, "LINK_STATE");
        read_expect(16'h0180, {3'd0, 13'd300, 13'd0, 1'b1, 2'd0}, "ENG_MODE engine 2");
        read_expect(16'h01C4, 32'd1024, "ENG_POSTED engine 3");
        pulse_event(8*2 + 1, 5);
        pulse_event(8*0 + 0, 3);
        read_expect(16'h018C, 32'd5, "ENG_MATCHES engine 2");
        read_expect(16'h0108, 32'd3, "ENG_OPS engine 0");
        read_expect(16'h014C, 32'd0, "ENG_MATCHES engine 1");
        read_expect(ADDR_ACCESS_STATUS, 32'd0, "ACCESS_STATUS clean");

        // depth maximum clears on read
        search(1, 8'd7);
        search(1, 8'd42);
        search(1, 8'd9);
        read_expect(16'h015C, 32'd42, "ENG_DEPTH_MAX engine 1");
        read_expect(16'h015C, 32'd0, "ENG_DEPTH_MAX after read");

        // error injection write
        qspi_write(16'h0168, 32'h0000_0113);
        #200.0;
        check(eng_inject_sel[7:4] == 4'd3 && eng_inject_double[1] && inject_arms == 1,
              "ENG_INJECT engine 1 fields and one arm pulse");
        read_expect(16'h0168, 32'd0, "ENG_INJECT reads zero");

        // control register
        qspi_write(ADDR_CONTROL, 32'h0000_1502);
        #200.0;
        check(retrain_requests == 1, "CONTROL retrain request reaches core_clk once");
        read_expect(ADDR_CONTROL, 32'h0000_1500, "CONTROL reads delay only");
        check(delay_value == 5'h15, "DELAYF value");

        // interrupts
        qspi_write(ADDR_INT_STATUS, 32'h0000_0FFF);
        read_expect(ADDR_INT_STATUS, 32'd0, "INT_STATUS cleared");
        qspi_write(ADDR_INT_ENABLE, 32'h0000_0808);
        pulse_event(8*3 + 7, 1);
        #200.0;
        check(!irq_n, "irq_n low on engine 3 fallback");
        read_expect(ADDR_INT_STATUS, 32'h0000_0008, "INT_STATUS fallback engine 3");
        qspi_write(ADDR_INT_STATUS, 32'h0000_0008);
        #100.0;
        check(irq_n, "irq_n high after W1C");
        @(negedge core_clk) eng_mode[5:4] <= 2'd2;
        pulse_event(8*2 + 5, 1);
        #200.0;
        read_expect(ADDR_INT_STATUS, 32'h0000_0840, "INT_STATUS fenced 2 and ECC");
        @(negedge core_clk) eng_mode[5:4] <= 2'd0;
        qspi_write(ADDR_INT_STATUS, 32'h0000_0FFF);

        // two corrected errors in adjacent cycles, at every phase of reg_clk
        for (pair = 0; pair < 9; pair = pair + 1) begin
            repeat (pair + 1) @(posedge core_clk);
            @(posedge core_clk) eng_event_pulses[5] <= 1'b1;
            @(posedge core_clk) begin
                eng_event_pulses[5]  <= 1'b0;
                eng_event_pulses[13] <= 1'b1;
            end
            @(posedge core_clk) eng_event_pulses[13] <= 1'b0;
            #300.0;
            read_expect(ADDR_INT_STATUS, 32'h0000_0800, "INT_STATUS ECC pair");
            qspi_write(ADDR_INT_STATUS, 32'h0000_0FFF);
        end

        // ---------------------------------------------------------------- core reset
        core_rst_source = 1'b1;
        #100.0;
        read_expect(ADDR_LINK_CRC, 32'hFFFF_FFFF, "core read during core reset");
        read_expect(ADDR_ACCESS_STATUS, 32'h0000_0001, "ACCESS_STATUS busy read");
        qspi_write(16'h0128, 32'h0000_0104);
        read_expect(ADDR_ACCESS_STATUS, 32'h0000_0003, "ACCESS_STATUS busy write");
        check(inject_arms == 1 && eng_inject_sel[3:0] == 4'd0, "write during core reset dropped");
        read_expect(ADDR_SCRATCH, 32'h1234_5678, "SCRATCH during core reset");
        read_expect(ADDR_HEALTH, 32'h0000_002F, "HEALTH core in reset");
        core_rst_source = 1'b0;
        #200.0;
        read_expect(ADDR_INT_STATUS, 32'h0000_0400, "INT_STATUS core reset done");
        read_expect(16'h018C, 32'd0, "ENG_MATCHES cleared by core reset");
        read_expect(ADDR_ACCESS_STATUS, 32'd0, "ACCESS_STATUS after good access");

        // First access after a core reset: the reset ends at several points
        // around the moment the read request reaches reg_block. Each answer
        // must be busy or the true value, and the sweep must see both.
        busy_seen  = 0;
        value_seen = 0;
        for (phase = 0; phase < 16; phase = phase + 1) begin
            core_rst_source = 1'b1;
            fork
                begin
                    #(CS_SETUP + 6.0 * 2.0 * SCK_HALF - 120.0 + 13.0 * phase);
                    core_rst_source = 1'b0;
                end
                qspi_read(ADDR_LINK_CRC, word);
            join
            checks = checks + 1;
            if (word === 32'hFFFF_FFFF)
                busy_seen = busy_seen + 1;
            else if (word === 32'h0BAD_F00D)
                value_seen = value_seen + 1;
            else begin
                errors = errors + 1;
                $display("ERROR %0t ns: read at core reset end returned %08h", $realtime, word);
            end
            #300.0;
        end
        check(busy_seen > 0 && value_seen > 0, "core reset end sweep saw busy and data");
        $display("core reset end sweep: %0d busy, %0d data", busy_seen, value_seen);

        // core reset in the middle of a core read
        for (phase = 0; phase < 8; phase = phase + 1) begin
            fork
                begin
                    #(CS_SETUP + 6.0 * 2.0 * SCK_HALF + 20.0 + 11.0 * phase);
                    core_reset_hold(400.0);
                end
                qspi_read(ADDR_LINK_CREDIT, word);
            join
            check(word === 32'h0000_0007 || word === 32'hFFFF_FFFF, "read across core reset");
            if (word !== 32'h0000_0007 && word !== 32'hFFFF_FFFF) $display("  phase %0d read %08h", phase, word);
            #600.0;
            read_expect(ADDR_LINK_CREDIT, 32'h0000_0007, "read after mid-access core reset");
        end

        // soft reset through CONTROL
        pulse_event(8*1 + 1, 2);
        qspi_write(ADDR_CONTROL, 32'h0000_0001);
        #600.0;
        read_expect(16'h014C, 32'd0, "ENG_MATCHES cleared by soft reset");

        // ---------------------------------------------------------------- reg reset
        qspi_write(ADDR_SCRATCH, 32'hCAFE_0001);
        reg_rst_source = 1'b1;
        #100.0;
        qspi_write(ADDR_SCRATCH, 32'hDEAD_0002);
        #100.0;
        // the first access starts in the first cycle after the reset ends
        @(posedge reg_clk) reg_rst_source = 1'b0;
        @(negedge reg_rst);
        #0.5;
        read_expect(ADDR_SCRATCH, 32'd0, "SCRATCH first access after reg reset");
        read_expect(ADDR_LINK_CRC, 32'h0BAD_F00D, "core read after reg reset");

        // Reg reset in the middle of a core read. The slave drops the frame,
        // so the master's timing checks are off for these reads.
        timing_checks = 1'b0;
        for (phase = 0; phase < 6; phase = phase + 1) begin
            fork
                begin
                    #(CS_SETUP + 6.0 * 2.0 * SCK_HALF + 15.0 + 17.0 * phase);
                    reg_rst_source = 1'b1;
                    #(320.0);
                    reg_rst_source = 1'b0;
                end
                qspi_read(ADDR_LINK_CREDIT, word);
            join
            #400.0;
            timing_checks = 1'b1;
            read_expect(ADDR_LINK_CREDIT, 32'h0000_0007, "read after mid-access reg reset");
            timing_checks = 1'b0;
        end
        timing_checks = 1'b1;

        // A reg reset around the end of a core write must never repeat it.
        timing_checks = 1'b0;
        for (phase = 0; phase < 24; phase = phase + 1) begin
            arms_before = inject_arms;
            fork
                begin
                    #(CS_SETUP + 13.0 * 2.0 * SCK_HALF + 60.0 + 10.0 * phase);
                    reg_rst_source = 1'b1;
                    #(320.0);
                    reg_rst_source = 1'b0;
                end
                qspi_write(16'h01A8, 32'h0000_0101);
            join
            #600.0;
            check(inject_arms - arms_before <= 1, "core write repeated across a reg reset");
        end
        timing_checks = 1'b1;

        // frame begun during reg reset is ignored
        reg_rst_source = 1'b1;
        #60.0;
        frame_begin;
        #100.0;
        reg_rst_source = 1'b0;
        #100.0;
        send_header(8'h02, ADDR_SCRATCH);
        begin : ignored_write
            reg [3:0] unused;
            integer n;
            for (n = 7; n >= 0; n = n - 1)
                sck_cycle(1'b1, 4'h7, unused);
        end
        frame_end;
        read_expect(ADDR_SCRATCH, 32'd0, "frame begun in reset ignored");

        // QSPI reset command
        qspi_write(ADDR_SCRATCH, 32'h5555_AAAA);
        qspi_command(8'h99);
        #500.0;
        read_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after QSPI reset command");
        read_expect(ADDR_ID, 32'h4D50_4F31, "ID after QSPI reset command");

        // ---------------------------------------------------------------- result
        $display("worst read setup at the master: %0.1f ns (%0.1f ns required)", worst_setup, MASTER_SETUP);
        if (errors == 0)
            $display("PASS tb_qspi (%0d checks)", checks);
        else
            $display("FAIL tb_qspi (%0d errors in %0d checks)", errors, checks);
        $finish;
    end

    initial begin
        #2000000.0;
        $display("FAIL tb_qspi (watchdog)");
        $finish;
    end

endmodule

`default_nettype wire
