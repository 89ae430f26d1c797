// ============================================================================
// tb_async_fifo.v : dual-clock FIFO under drifting clocks and resets
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_async_fifo;

    fifo_check #(.EMPTY_STAGE (0), .SEED (11)) plain  ();
    fifo_check #(.EMPTY_STAGE (1), .SEED (23)) staged ();

    initial begin
        wait (plain.finished && staged.finished);
        if (plain.errors == 0 && staged.errors == 0)
            $display("PASS tb_async_fifo");
        else
            $display("FAIL tb_async_fifo: %0d and %0d errors", plain.errors, staged.errors);
        $finish;
    end

endmodule

// ============================================================================
// One FIFO with its own clocks, traffic, resets and scoreboard
// ============================================================================
module fifo_check #(
    parameter EMPTY_STAGE = 0,
    parameter SEED        = 11
);

    // ---------------------------------------------------------------- settings
    localparam integer WIDTH       = 160;
    localparam integer DEPTH       = 16;
    localparam integer ABITS       = 4;
    localparam real    RUN_NS      = 6000000.0;
    localparam real    DRAIN_NS    = 20000.0;
    localparam integer MAX_WORDS   = 1 << 20;
    localparam integer MAX_RUNS    = 1 << 12;
    localparam integer POP_HISTORY = 64;

    integer errors   = 0;
    reg     finished = 1'b0;

    task fail(input [8*80-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR %m at %0.3f ns: %0s", $realtime, what);
        end
    endtask

    // ---------------------------------------------------------------- drifting clocks
    // Each half-period walks between its bounds at its own rate, with a little
    // jitter, so the ratio of the two clocks sweeps from about 1:6 to 6:1.
    reg     wr_clk      = 1'b0;
    reg     rd_clk      = 1'b0;
    real    wr_half     = 5.5;
    real    rd_half     = 3.1;
    real    wr_step     = 0.0031;
    real    rd_step     = -0.0047;
    integer jitter_seed = SEED + 1;

    always begin
        #(wr_half + 0.001 * ($random(jitter_seed) % 40));
        wr_clk  = ~wr_clk;
        wr_half = wr_half + wr_step;
        if (wr_half > 9.0 || wr_half < 1.5)
            wr_step = -wr_step;
    end

    always begin
        #(rd_half + 0.001 * ($random(jitter_seed) % 40));
        rd_clk  = ~rd_clk;
        rd_half = rd_half + rd_step;
        if (rd_half > 9.0 || rd_half < 1.5)
            rd_step = -rd_step;
    end

    // ---------------------------------------------------------------- DUT
    reg              reset_request = 1'b0;
    reg              wr_rst        = 1'b1;
    reg              wr_valid      = 1'b0;
    wire             wr_ready;
    reg  [WIDTH-1:0] wr_data       = {WIDTH{1'b0}};
    wire [ABITS:0]   wr_level;
    wire             wr_busy;
    reg              rd_rst        = 1'b1;
    wire             rd_valid;
    reg              rd_ready      = 1'b0;
    wire [WIDTH-1:0] rd_data;
    wire             rd_busy;

    async_fifo #(
        .WIDTH       (WIDTH),
        .DEPTH       (DEPTH),
        .ABITS       (ABITS),
        .EMPTY_STAGE (EMPTY_STAGE)
    ) dut (
        .reset_request (reset_request),
        .wr_clk        (wr_clk),
        .wr_rst        (wr_rst),
        .wr_valid      (wr_valid),
        .wr_ready      (wr_ready),
        .wr_data       (wr_data),
        .wr_level      (wr_level),
        .wr_busy       (wr_busy),
        .rd_clk        (rd_clk),
        .rd_rst        (rd_rst),
        .rd_valid      (rd_valid),
        .rd_ready      (rd_ready),
        .rd_data       (rd_data),
        .rd_busy       (rd_busy)
    );

    // ---------------------------------------------------------------- word contents
    // A word carries its global number, its writer run and its index in that
    // run, and a check field over all three.
    function [WIDTH-1:0] make_word;
        input [31:0] number;
        input [31:0] run;
        input [31:0] index;
        reg   [63:0] check;
        begin
            check = {number * 32'd2654435761, (run ^ index) * 32'd40503 + number};
            make_word = {number, run, index, check};
        end
    endfunction

    // ---------------------------------------------------------------- scoreboard state
    real    accept_time [0:MAX_WORDS-1];
    integer run_first   [0:MAX_RUNS-1];
    real    pop_time    [0:POP_HISTORY-1];

    integer accepted      = 0;
    integer runs          = 0;
    integer run_index     = 0;
    integer run_popped    = 0;
    integer halt_run      = 0;
    integer reader_run    = 0;
    integer last_number   = -1;
    integer last_run      = -1;
    integer last_index    = -1;
    reg     halted_since  = 1'b1;
    reg     popped_in_run = 1'b0;
    reg     wr_busy_seen  = 1'b1;
    reg     rd_busy_seen  = 1'b1;
    real    wr_period     = 11.0;
    real    rd_period     = 6.2;
    real    wr_last_edge  = 0.0;
    real    rd_last_edge  = 0.0;
    real    reader_start  = 0.0;

    integer pops          = 0;
    integer discarded     = 0;
    integer full_cycles   = 0;
    integer empty_cycles  = 0;
    integer offers_busy   = 0;
    integer offers_full   = 0;
    integer resets_wr     = 0;
    integer resets_rd     = 0;
    integer resets_req    = 0;
    integer resets_both   = 0;
    integer i;

    // ---------------------------------------------------------------- write side monitor
    integer old_pops;
    integer lower;
    integer upper;

    always @(posedge wr_clk) begin
        wr_period    = $realtime - wr_last_edge;
        wr_last_edge = $realtime;

        // run boundaries
        if (wr_busy_seen && !wr_busy) begin
            runs       = runs + 1;
            run_index  = 0;
            run_popped = 0;
            run_first[runs % MAX_RUNS] = accepted;
        end
        wr_busy_seen = wr_busy;

        // Ready, level and full are checked against the words held. A pop of
        // the last three write periods may not have reached the write side.
        if (!wr_busy) begin
            old_pops = 0;
            for (i = 0; i < POP_HISTORY; i = i + 1)
                if (i < run_popped && pop_time[(run_popped - 1 - i) % POP_HISTORY] <
                        $realtime - 3.0 * wr_period - 1.0)
                    old_pops = old_pops + 1;
            if (run_popped > POP_HISTORY)
                old_pops = old_pops + run_popped - POP_HISTORY;
            upper = run_index - old_pops;
            lower = run_index - run_popped;
            if (wr_level > upper || wr_level < lower)
                fail("wr_level outside the words held");
            if (wr_ready != (wr_level != DEPTH))
                fail("wr_ready does not follow the level");
            if (lower > DEPTH)
                fail("more words held than DEPTH");
            if (!wr_ready)
                full_cycles = full_cycles + 1;
        end else if (wr_ready)
            fail("wr_ready while wr_busy");

        if (wr_valid && wr_busy)
            offers_busy = offers_busy + 1;
        if (wr_valid && !wr_busy && !wr_ready)
            offers_full = offers_full + 1;

        // accepted words
        if (wr_valid && wr_ready) begin
            if (wr_data != make_word(accepted, runs, run_index))
                fail("driver offered a wrong word");
            accept_time[accepted % MAX_WORDS] = $realtime;
            accepted  = accepted + 1;
            run_index = run_index + 1;
        end
    end

    // ---------------------------------------------------------------- read side monitor
    reg [WIDTH-1:0] held_data;
    reg             held_valid = 1'b0;
    integer         next_number;
    integer         word_run;
    integer         word_index;

    always @(posedge rd_clk) begin
        rd_period    = $realtime - rd_last_edge;
        rd_last_edge = $realtime;

        // halts of the read half, which drop every word written before
        if (!rd_busy_seen && rd_busy) begin
            halted_since = 1'b1;
            halt_run     = runs;
        end
        if (rd_busy_seen && !rd_busy) begin
            reader_run    = runs;
            reader_start  = $realtime;
            popped_in_run = 1'b0;
        end
        rd_busy_seen = rd_busy;

        if (rd_valid && rd_busy)
            fail("rd_valid while rd_busy");

        // output held while not taken
        if (held_valid && rd_valid && rd_data != held_data)
            fail("rd_data changed before it was taken");
        if (held_valid && !rd_valid && !rd_busy)
            fail("rd_valid fell before the word was taken");
        held_valid = rd_valid && !rd_ready;
        held_data  = rd_data;

        // The next word of this writer run must show within one write and
        // three read periods of its acceptance (write stage, two synchronizer
        // flops and the load), and one read period more with the empty stage.
        if (!rd_busy && !rd_valid) begin
            empty_cycles = empty_cycles + 1;
            next_number = popped_in_run ? last_number + 1 : run_first[reader_run % MAX_RUNS];
            if (reader_run == runs && reader_run > halt_run && next_number < accepted &&
                    accept_time[next_number % MAX_WORDS] <
                        $realtime - wr_period - (3.0 + EMPTY_STAGE) * rd_period - 0.5 &&
                    reader_start < $realtime - (3.0 + EMPTY_STAGE) * rd_period - 0.5)
                fail("rd_valid low after a word was written");
        end

        // order, loss and duplicates
        if (rd_valid && rd_ready) begin
            word_run   = rd_data[127:96];
            word_index = rd_data[95:64];
            if (rd_data != make_word(rd_data[159:128], word_run, word_index))
                fail("word corrupted");
            else if (halted_since) begin
                if (word_run <= halt_run || word_index != 0)
                    fail("first word after a halt is not the first of a new run");
                if (last_number >= 0)
                    discarded = discarded + rd_data[159:128] - last_number - 1;
            end else if (word_run != last_run || word_index != last_index + 1 ||
                         rd_data[159:128] != last_number + 1)
                fail("word lost, repeated or out of order");
            last_number   = rd_data[159:128];
            last_run      = word_run;
            last_index    = word_index;
            halted_since  = 1'b0;
            popped_in_run = 1'b1;
            if (word_run == runs) begin
                pop_time[run_popped % POP_HISTORY] = $realtime;
                run_popped = run_popped + 1;
            end
            pops = pops + 1;
        end
    end

    // ---------------------------------------------------------------- traffic
    integer seed        = SEED;
    integer push_chance = 50;
    integer pop_chance  = 50;
    reg     traffic     = 1'b1;
    reg     draining    = 1'b0;

    // Every input changes just after a clock edge, never on it, so both
    // simulators see the same order. The writer then also knows from wr_busy
    // whether the next edge opens a new run.
    reg new_run;

    always @(posedge wr_clk) begin
        #0.01;
        new_run  = wr_busy_seen && !wr_busy;
        wr_valid = traffic && ($unsigned($random(seed)) % 100 < push_chance);
        wr_data  = make_word(accepted, new_run ? runs + 1 : runs, new_run ? 0 : run_index);
    end

    always @(posedge rd_clk) begin
        #0.01;
        rd_ready = draining || ($unsigned($random(seed)) % 100 < pop_chance);
    end

    // Traffic phases: mostly writes (the FIFO fills), mostly reads (it runs
    // empty) and balanced rates.
    initial begin : phases
        integer pick;
        while (traffic) begin
            #(200 + $unsigned($random(seed)) % 1500);
            pick = $unsigned($random(seed)) % 5;
            case (pick)
                0:       begin push_chance = 95;  pop_chance = 10;  end
                1:       begin push_chance = 10;  pop_chance = 95;  end
                2:       begin push_chance = 100; pop_chance = 100; end
                3:       begin push_chance = 60;  pop_chance = 40;  end
                default: begin push_chance = 30;  pop_chance = 70;  end
            endcase
        end
    end

    // ---------------------------------------------------------------- resets in mid-traffic
    task hold_wr_reset(input integer cycles);
        integer c;
        begin
            @(posedge wr_clk) #0.01 wr_rst = 1'b1;
            for (c = 0; c < cycles; c = c + 1)
                @(posedge wr_clk);
            #0.01 wr_rst = 1'b0;
        end
    endtask

    task hold_rd_reset(input integer cycles);
        integer c;
        begin
            @(posedge rd_clk) #0.01 rd_rst = 1'b1;
            for (c = 0; c < cycles; c = c + 1)
                @(posedge rd_clk);
            #0.01 rd_rst = 1'b0;
        end
    endtask

    initial begin : resets
        integer kind;
        hold_wr_reset(20);
        hold_rd_reset(20);
        while (traffic) begin
            #(1500 + $unsigned($random(seed)) % 9000);
            kind = traffic ? $unsigned($random(seed)) % 4 : 4;

            // Writes are offered at full rate from here to the next traffic
            // phase. With the faster write clock this fills the RAM after the
            // reset before the read half has loaded its first word.
            push_chance = 100;
            case (kind)
                0: begin
                    resets_wr = resets_wr + 1;
                    hold_wr_reset(16 + $unsigned($random(seed)) % 32);
                end
                1: begin
                    resets_rd = resets_rd + 1;
                    hold_rd_reset(16 + $unsigned($random(seed)) % 32);
                end
                2: begin
                    resets_req = resets_req + 1;
                    reset_request = 1'b1;
                    #(20 + $unsigned($random(seed)) % 300);
                    reset_request = 1'b0;
                end
                3: begin
                    resets_both = resets_both + 1;
                    fork
                        hold_wr_reset(16 + $unsigned($random(seed)) % 32);
                        hold_rd_reset(16 + $unsigned($random(seed)) % 32);
                    join
                end
                default: ;
            endcase
        end
    end

    // ---------------------------------------------------------------- end of run
    initial begin
        #(RUN_NS);
        traffic = 1'b0;
        #(200);
        draining = 1'b1;
        #(DRAIN_NS);

        if (runs == 0 || run_index == 0)
            fail("last writer run accepted no word");
        else if (last_number != accepted - 1)
            fail("words of the last run not read out");
        if (rd_valid || wr_level != 0 || rd_busy || wr_busy)
            fail("FIFO not empty and running after the drain");

        $display("%m, EMPTY_STAGE %0d: accepted %0d, read %0d, dropped by resets %0d, writer runs %0d",
                 EMPTY_STAGE, accepted, pops, discarded, runs);
        $display("resets: write %0d, read %0d, request %0d, both %0d",
                 resets_wr, resets_rd, resets_req, resets_both);
        $display("full cycles %0d, empty cycles %0d, offers while busy %0d, while full %0d",
                 full_cycles, empty_cycles, offers_busy, offers_full);

        // each case must have occurred, or the run proves nothing
        if (resets_wr < 10 || resets_rd < 10 || resets_req < 10 || resets_both < 10)
            fail("too few resets of some kind");
        if (full_cycles < 1000 || empty_cycles < 1000 || offers_busy < 100 || offers_full < 1000)
            fail("full, empty or busy offers not exercised");
        if (discarded == 0)
            fail("no reset caught words in flight");
        if (pops < 150000)
            fail("too few words read");

        finished = 1'b1;
    end

endmodule

`default_nettype wire
