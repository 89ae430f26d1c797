// ============================================================================
// tb_pass_lane_smoke.v : directed checks of the pass lane
// ============================================================================
`timescale 1ns / 1ps
`default_nettype none

module tb_pass_lane_smoke;

    localparam K = 4;

    localparam [2:0] OP_PASS   = 3'd0;
    localparam [2:0] OP_TAKE   = 3'd1;
    localparam [2:0] OP_REMOVE = 3'd2;
    localparam [2:0] OP_INSERT = 3'd3;
    localparam [2:0] OP_CLOSE  = 3'd4;
    localparam [2:0] OP_READ   = 3'd5;

    localparam [1:0] TAIL  = 2'd0;
    localparam [1:0] LIMIT = 2'd2;
    localparam [1:0] ERROR = 2'd3;

    localparam [15:0] COMM = 16'h0042;
    localparam [15:0] SRC  = 16'h0003;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    // ---------------------------------------------------------------- lane
    reg              cmd_valid = 1'b0;
    reg  [2:0]       cmd_op = 3'd0;
    reg  [K-1:0]     cmd_keys = 0;
    reg  [3:0]       cmd_record = 0;
    reg              cmd_pass = 1'b0;
    reg  [8:0]       cmd_slot = 0;
    reg  [15:0]      cmd_comm = 0;
    reg  [15:0]      cmd_src = 0;
    reg  [30:0]      cmd_tag = 0;
    reg  [27:0]      cmd_stamp = 0;
    reg  [K*16-1:0]  key_comm = 0;
    reg  [K*16-1:0]  key_src = 0;
    reg  [K*31-1:0]  key_tag = 0;
    reg  [K-1:0]     key_any_src = 0;
    reg  [K-1:0]     key_any_tag = 0;
    reg  [K-1:0]     key_all = 0;
    reg  [K-1:0]     bound_valid = 0;
    reg  [K*28-1:0]  bound_stamp = 0;
    reg              inject_arm = 1'b0;
    reg              inject_double = 1'b0;
    reg  [2:0]       inject_select = 3'd0;

    wire             cmd_ready;
    wire             rec_valid;
    wire             rec_pass;
    wire [3:0]       rec_index;
    wire             rec_entry;
    wire [K-1:0]     rec_match;
    wire [K-1:0]     rec_free;
    wire [K-1:0]     rec_end;
    wire [2*K-1:0]   rec_reason;
    wire [8:0]       rec_slot;
    wire [27:0]      rec_stamp;
    wire [15:0]      rec_src;
    wire [30:0]      rec_tag;
    wire             pass_done;
    wire             release_valid;
    wire [8:0]       release_slot;
    wire [9:0]       count;
    wire             head_valid;
    wire [8:0]       head_slot;
    wire [27:0]      head_stamp;
    wire [8:0]       tail_slot;
    wire             idle;
    wire             ecc_corrected;
    wire             ecc_uncorrected;
    wire             read_valid;
    wire [107:0]     read_word;

    pass_lane #(.KEYS (K), .RECORDS (16)) dut (
        .clk             (clk),
        .rst             (rst),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (cmd_ready),
        .cmd_op          (cmd_op),
        .cmd_keys        (cmd_keys),
        .cmd_record      (cmd_record),
        .cmd_pass        (cmd_pass),
        .cmd_slot        (cmd_slot),
        .cmd_comm        (cmd_comm),
        .cmd_src         (cmd_src),
        .cmd_tag         (cmd_tag),
        .cmd_stamp       (cmd_stamp),
        .key_comm        (key_comm),
        .key_src         (key_src),
        .key_tag         (key_tag),
        .key_any_src     (key_any_src),
        .key_any_tag     (key_any_tag),
        .key_all         (key_all),
        .bound_valid     (bound_valid),
        .bound_stamp     (bound_stamp),
        .inject_arm      (inject_arm),
        .inject_double   (inject_double),
        .inject_select   (inject_select),
        .rec_valid       (rec_valid),
        .rec_pass        (rec_pass),
        .rec_index       (rec_index),
        .rec_entry       (rec_entry),
        .rec_match       (rec_match),
        .rec_free        (rec_free),
        .rec_end         (rec_end),
        .rec_reason      (rec_reason),
        .rec_slot        (rec_slot),
        .rec_stamp       (rec_stamp),
        .rec_src         (rec_src),
        .rec_tag         (rec_tag),
        .pass_done       (pass_done),
        .release_valid   (release_valid),
        .release_slot    (release_slot),
        .count           (count),
        .head_valid      (head_valid),
        .head_slot       (head_slot),
        .head_stamp      (head_stamp),
        .tail_slot       (tail_slot),
        .idle            (idle),
        .ecc_corrected   (ecc_corrected),
        .ecc_uncorrected (ecc_uncorrected),
        .read_valid      (read_valid),
        .read_word       (read_word)
    );

    // ---------------------------------------------------------------- reference code
    wire [99:0] code_data;
    wire [7:0]  code_check;

    ecc_secded_enc #(.DW(100), .CW(8)) u_code (
        .data  (code_data),
        .check (code_check)
    );

    assign code_data = read_word[107:8];

    // ---------------------------------------------------------------- capture
    reg  [8:0]   got_slot   [0:15];
    reg  [27:0]  got_stamp  [0:15];
    reg  [30:0]  got_tag    [0:15];
    reg  [3:0]   got_index  [0:15];
    reg          got_entry  [0:15];
    reg  [K-1:0] got_match  [0:15];
    reg  [K-1:0] got_free   [0:15];
    reg  [K-1:0] got_end    [0:15];
    reg  [7:0]   got_reason [0:15];
    reg          got_done   [0:15];
    reg          got_pass   [0:15];
    integer      records = 0;
    integer      releases = 0;
    reg  [8:0]   released [0:15];
    integer      corrected = 0;
    integer      uncorrected = 0;
    reg          read_seen = 1'b0;
    reg  [107:0] read_held = 0;

    always @(posedge clk) begin
        if (rec_valid && records < 16) begin
            got_slot[records]   <= rec_slot;
            got_stamp[records]  <= rec_stamp;
            got_tag[records]    <= rec_tag;
            got_index[records]  <= rec_index;
            got_entry[records]  <= rec_entry;
            got_match[records]  <= rec_match;
            got_free[records]   <= rec_free;
            got_end[records]    <= rec_end;
            got_reason[records] <= rec_reason;
            got_done[records]   <= pass_done;
            got_pass[records]   <= rec_pass;
            records             <= records + 1;
        end
        if (release_valid) begin
            released[releases[3:0]] <= release_slot;
            releases                <= releases + 1;
        end
        if (ecc_corrected)
            corrected <= corrected + 1;
        if (ecc_uncorrected)
            uncorrected <= uncorrected + 1;
        if (read_valid) begin
            read_seen <= 1'b1;
            read_held <= read_word;
        end
    end

    // ---------------------------------------------------------------- checks
    integer errors = 0;
    integer checks = 0;

    task check;
        input       ok;
        input [8*72-1:0] what;
        begin
            checks = checks + 1;
            if (!ok) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s", $time, what);
            end
        end
    endtask

    task expect_record;
        input integer    n;
        input [8:0]      slot;
        input [K-1:0]    match;
        input [K-1:0]    free;
        input [K-1:0]    ends;
        input [7:0]      reason;
        input            done;
        begin
            check(n < records, "record missing");
            if (n < records) begin
                check(got_entry[n] && got_index[n] == n[3:0], "record entry flag or index");
                check(got_slot[n] == slot, "record slot");
                check(got_match[n] == match, "record match bits");
                check(got_free[n] == free, "record FREE bits");
                check(got_end[n] == ends, "record end bits");
                check((got_reason[n] & mask(ends)) == (reason & mask(ends)), "record end reasons");
                check(got_done[n] == done, "pass_done");
                if (got_slot[n] != slot || got_match[n] != match || got_free[n] != free || got_end[n] != ends)
                    $display("  record %0d: slot %0d match %b free %b end %b reason %h, expected slot %0d %b %b %b %h",
                             n, got_slot[n], got_match[n], got_free[n], got_end[n], got_reason[n],
                             slot, match, free, ends, reason);
            end
        end
    endtask

    function [7:0] mask;
        input [K-1:0] ends;
        integer i;
        begin
            mask = 8'd0;
            for (i = 0; i < K; i = i + 1)
                if (ends[i])
                    mask[2*i +: 2] = 2'b11;
        end
    endfunction

    // ---------------------------------------------------------------- stimulus
    task send;
        input [2:0]   op;
        input [K-1:0] keys;
        input [3:0]   record;
        input         pass;
        input [8:0]   slot;
        input [30:0]  tag;
        input [27:0]  stamp;
        begin
            @(negedge clk);
            cmd_valid  = 1'b1;
            cmd_op     = op;
            cmd_keys   = keys;
            cmd_record = record;
            cmd_pass   = pass;
            cmd_slot   = slot;
            cmd_comm   = COMM;
            cmd_src    = SRC;
            cmd_tag    = tag;
            cmd_stamp  = stamp;
            @(posedge clk);
            while (!cmd_ready)
                @(posedge clk);
            @(negedge clk);
            cmd_valid  = 1'b0;
        end
    endtask

    task insert;
        input [8:0]  slot;
        input [30:0] tag;
        input [27:0] stamp;
        begin
            send(OP_INSERT, 0, 0, 0, slot, tag, stamp);
        end
    endtask

    task set_keys;
        input [30:0] tag0;
        input [30:0] tag1;
        input [30:0] tag2;
        input [30:0] tag3;
        begin
            key_comm    = {4{COMM}};
            key_src     = {4{SRC}};
            key_tag     = {tag3, tag2, tag1, tag0};
            key_any_src = 0;
            key_any_tag = 0;
            key_all     = 0;
        end
    endtask

    // one pass, records counted from zero
    task run_pass;
        input [K-1:0] keys;
        integer waited;
        begin
            records = 0;
            send(OP_PASS, keys, 0, 0, 0, 0, 0);
            waited = 0;
            while (!(rec_valid && pass_done) && waited < 200) begin
                @(posedge clk);
                waited = waited + 1;
            end
            check(waited < 200, "pass did not end");
            repeat (2) @(posedge clk);
        end
    endtask

    task settle;
        integer waited;
        begin
            waited = 0;
            @(posedge clk);
            while (!idle && waited < 100) begin
                @(posedge clk);
                waited = waited + 1;
            end
            check(idle, "lane did not settle");
        end
    endtask

    task read_slot;
        input [8:0] slot;
        begin
            read_seen = 1'b0;
            send(OP_READ, 0, 0, 0, slot, 0, 0);
            settle;
            check(read_seen, "READ returned nothing");
        end
    endtask

    reg pass_a;
    reg pass_b;

    initial begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        repeat (3) @(posedge clk);

        // ------------------------------------------------------------ inserts
        insert(10, 7, 100);
        insert(11, 5, 101);
        insert(12, 7, 102);
        insert(13, 9, 103);
        insert(14, 7, 104);
        insert(15, 5, 105);
        settle;
        check(count == 6 && head_valid && head_slot == 10 && tail_slot == 15 && head_stamp == 100,
              "count, head and tail after inserts");
        read_slot(12);
        check(read_held[44:36] == 13 && read_held[75:45] == 7 && read_held[35:8] == 102,
              "READ of a middle entry");
        check(read_held[7:0] == code_check, "check bits of an inserted word");
        read_slot(15);
        check(read_held[44:36] == 15 && read_held[7:0] == code_check, "tail links to itself");
        $display("insert: %0d errors", errors);

        // ------------------------------------------------------------ identical keys
        set_keys(7, 7, 7, 7);
        run_pass(4'b1111);
        pass_a = got_pass[0];
        check(records == 4, "identical keys: four records");
        expect_record(0, 10, 4'b1111, 4'b0001, 4'b0001, {2'd0, 2'd0, 2'd0, LIMIT}, 1'b0);
        expect_record(1, 12, 4'b1110, 4'b0010, 4'b0010, {2'd0, 2'd0, LIMIT, 2'd0}, 1'b0);
        expect_record(2, 14, 4'b1100, 4'b0100, 4'b0100, {2'd0, LIMIT, 2'd0, 2'd0}, 1'b0);
        expect_record(3, 15, 4'b0000, 4'b0000, 4'b1000, {TAIL, 2'd0, 2'd0, 2'd0}, 1'b1);
        check(got_stamp[1] == 102 && got_tag[1] == 7, "record stamp and tag");
        send(OP_CLOSE, 0, 0, pass_a, 0, 0, 0);
        $display("identical keys: %0d errors", errors);

        // ------------------------------------------------------------ distinct keys
        set_keys(5, 9, 7, 0);
        run_pass(4'b0111);
        pass_b = got_pass[0];
        check(pass_b != pass_a, "passes numbered modulo two");
        check(records == 3, "distinct keys: three records");
        expect_record(0, 10, 4'b0100, 4'b0100, 4'b0100, {2'd0, LIMIT, 2'd0, 2'd0}, 1'b0);
        expect_record(1, 11, 4'b0001, 4'b0001, 4'b0001, {2'd0, 2'd0, 2'd0, LIMIT}, 1'b0);
        expect_record(2, 13, 4'b0010, 4'b0010, 4'b0010, {2'd0, 2'd0, LIMIT, 2'd0}, 1'b1);
        send(OP_CLOSE, 0, 0, pass_b, 0, 0, 0);

        // an earlier key that matched the entry takes the FREE match
        set_keys(0, 7, 0, 0);
        key_any_tag = 4'b0001;
        run_pass(4'b0011);
        pass_a = got_pass[0];
        check(records == 2, "FREE rule: two records");
        expect_record(0, 10, 4'b0011, 4'b0001, 4'b0001, {2'd0, 2'd0, 2'd0, LIMIT}, 1'b0);
        expect_record(1, 12, 4'b0010, 4'b0010, 4'b0010, {2'd0, 2'd0, LIMIT, 2'd0}, 1'b1);
        send(OP_CLOSE, 0, 0, pass_a, 0, 0, 0);
        $display("distinct keys: %0d errors", errors);

        // ------------------------------------------------------------ TAKE and a later pass
        set_keys(7, 0, 0, 0);
        run_pass(4'b0001);
        pass_a = got_pass[0];
        expect_record(0, 10, 4'b0001, 4'b0001, 4'b0001, {2'd0, 2'd0, 2'd0, LIMIT}, 1'b1);
        send(OP_TAKE, 0, 0, pass_a, 0, 0, 0);
        run_pass(4'b0001);
        pass_b = got_pass[0];
        check(records == 1, "later pass: one record");
        expect_record(0, 12, 4'b0001, 4'b0001, 4'b0001, {2'd0, 2'd0, 2'd0, LIMIT}, 1'b1);
        $display("take and skip: %0d errors", errors);

        // ------------------------------------------------------------ REMOVE of head and middle
        releases = 0;
        send(OP_REMOVE, 0, 0, pass_a, 0, 0, 0);
        settle;
        check(releases == 1 && released[0] == 10, "head removal releases its slot");
        check(count == 5 && head_slot == 11 && head_stamp == 101, "head advances and its stamp is read");
        send(OP_CLOSE, 0, 0, pass_a, 0, 0, 0);
        send(OP_TAKE, 0, 0, pass_b, 0, 0, 0);
        send(OP_REMOVE, 0, 0, pass_b, 0, 0, 0);
        settle;
        check(releases == 2 && released[1] == 12, "middle removal releases its slot");
        send(OP_CLOSE, 0, 0, pass_b, 0, 0, 0);
        read_slot(11);
        check(read_held[44:36] == 13 && read_held[7:0] == code_check, "predecessor relinked with fresh check bits");
        check(corrected == 0 && uncorrected == 0, "no ECC event on relinked words");
        $display("remove head and middle: %0d errors", errors);

        // ------------------------------------------------------------ REMOVE of the tail
        set_keys(5, 5, 0, 0);
        run_pass(4'b0011);
        pass_a = got_pass[0];
        check(records == 2, "tail pass: two records");
        expect_record(0, 11, 4'b0011, 4'b0001, 4'b0001, {2'd0, 2'd0, 2'd0, LIMIT}, 1'b0);
        expect_record(1, 15, 4'b0010, 4'b0010, 4'b0010, {2'd0, 2'd0, LIMIT, 2'd0}, 1'b1);
        send(OP_TAKE, 0, 1, pass_a, 0, 0, 0);
        send(OP_REMOVE, 0, 1, pass_a, 0, 0, 0);
        settle;
        check(count == 3 && tail_slot == 14, "tail moves to its predecessor");
        check(releases == 3 && released[2] == 15, "tail removal releases its slot");
        send(OP_CLOSE, 0, 0, pass_a, 0, 0, 0);
        read_slot(14);
        check(read_held[44:36] == 14 && read_held[7:0] == code_check, "new tail links to itself");

        // the list as it stands, one record per entry
        set_keys(0, 0, 0, 0);
        key_all = 4'b1111;
        run_pass(4'b1111);
        pass_a = got_pass[0];
        check(records == 3, "list walk: three records");
        expect_record(0, 11, 4'b1111, 4'b0001, 4'b0001, {2'd0, 2'd0, 2'd0, LIMIT}, 1'b0);
        expect_record(1, 13, 4'b1110, 4'b0010, 4'b0010, {2'd0, 2'd0, LIMIT, 2'd0}, 1'b0);
        expect_record(2, 14, 4'b1100, 4'b0100, 4'b1100, {TAIL, LIMIT, 2'd0, 2'd0}, 1'b1);
        send(OP_CLOSE, 0, 0, pass_a, 0, 0, 0);
        $display("remove tail: %0d errors", errors);

        // ------------------------------------------------------------ corrected word
        @(negedge clk);
        inject_arm    = 1'b1;
        inject_double = 1'b0;
        inject_select = 3'd5;
        @(negedge clk);
        inject_arm    = 1'b0;
        insert(20, 8, 110);
        settle;
        set_keys(8, 0, 0, 0);
        run_pass(4'b0001);
        pass_a = got_pass[0];
        check(records == 1, "corrected word: one record");
        expect_record(0, 20, 4'b0001, 4'b0001, 4'b0001, {2'd0, 2'd0, 2'd0, LIMIT}, 1'b1);
        check(got_tag[0] == 8 && got_stamp[0] == 110, "corrected fields in the record");
        check(corrected == 1 && uncorrected == 0, "one corrected word counted");
        send(OP_CLOSE, 0, 0, pass_a, 0, 0, 0);
        $display("corrected word: %0d errors", errors);

        // ------------------------------------------------------------ double-bit word
        @(negedge clk);
        inject_arm    = 1'b1;
        inject_double = 1'b1;
        inject_select = 3'd6;
        @(negedge clk);
        inject_arm    = 1'b0;
        insert(21, 10, 111);
        settle;
        set_keys(10, 10, 0, 0);
        run_pass(4'b0011);
        pass_a = got_pass[0];
        check(records == 1, "double-bit word: one record");
        expect_record(0, 21, 4'b0000, 4'b0000, 4'b0011, {2'd0, 2'd0, ERROR, ERROR}, 1'b1);
        check(uncorrected == 1, "uncorrectable word counted");
        send(OP_CLOSE, 0, 0, pass_a, 0, 0, 0);
        $display("double-bit word: %0d errors", errors);

        settle;
        if (errors == 0)
            $display("PASS tb_pass_lane_smoke: %0d checks", checks);
        else
            $display("FAIL tb_pass_lane_smoke: %0d of %0d checks failed", errors, checks);
        $display("%0d passed, %0d failed", checks - errors, errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL tb_pass_lane_smoke: time-out");
        $finish;
    end

endmodule

`default_nettype wire
