// ============================================================================
// tb_posted_unit.v : posted unit smoke test against a linear list
// ============================================================================
`timescale 1ns/1ps
`default_nettype none

module tb_posted_unit;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    // ---------------------------------------------------------------- operation queue
    reg  [87:0]  ops [0:127];
    reg  [7:0]   write_ptr = 8'd0;
    reg  [7:0]   retire_ptr = 8'd0;
    wire [7:0]   visit_ptr;
    wire         fetch_req;
    wire [6:0]   fetch_addr;
    reg          fetch_1_valid = 1'b0, fetch_2_valid = 1'b0;
    reg  [6:0]   fetch_1_slot, fetch_2_slot;
    reg  [87:0]  fetch_2_data;

    always @(posedge clk) begin
        fetch_1_valid <= fetch_req && !rst;
        fetch_1_slot  <= fetch_addr;
        fetch_2_valid <= fetch_1_valid;
        fetch_2_slot  <= fetch_1_slot;
        fetch_2_data  <= ops[fetch_1_slot];
    end

    // ---------------------------------------------------------------- unit under test
    wire         hit_valid;
    wire [106:0] hit_data;
    wire         depth_valid;
    wire [7:0]   depth;
    wire         wait_valid, wait_claimed;
    wire [7:0]   wait_index;
    reg          wait_pop = 1'b0;
    reg          append_valid = 1'b0;
    reg  [83:0]  append_entry = 84'd0;
    wire         append_done;
    wire [1:0]   append_status;
    wire [82:0]  append_header;
    reg          drain_valid = 1'b0;
    wire         drain_done, drain_empty, drain_bad;
    wire [83:0]  drain_entry;
    wire [10:0]  posted_count;
    wire         ecc_corrected, ecc_uncorrected;

    posted_unit dut (
        .clk             (clk),
        .rst             (rst),
        .write_ptr       (write_ptr),
        .retire_ptr      (retire_ptr),
        .visit_ptr       (visit_ptr),
        .fetch_req       (fetch_req),
        .fetch_addr      (fetch_addr),
        .fetch_grant     (1'b1),
        .fetch_valid     (fetch_2_valid),
        .fetch_slot      (fetch_2_slot),
        .fetch_data      (fetch_2_data),
        .fetch_double    (1'b0),
        .mode            (2'd0),
        .bank_free       ({8{10'd512}}),
        .stamp_room      (28'd1000000),
        .hit_valid       (hit_valid),
        .hit_data        (hit_data),
        .hit_ready       (1'b1),
        .depth_valid     (depth_valid),
        .depth           (depth),
        .wait_valid      (wait_valid),
        .wait_index      (wait_index),
        .wait_claimed    (wait_claimed),
        .wait_pop        (wait_pop),
        .append_valid    (append_valid),
        .append_entry    (append_entry),
        .append_done     (append_done),
        .append_status   (append_status),
        .append_header   (append_header),
        .release_posted  (1'b0),
        .drain_valid     (drain_valid),
        .drain_done      (drain_done),
        .drain_empty     (drain_empty),
        .drain_entry     (drain_entry),
        .drain_bad       (drain_bad),
        .init            (1'b0),
        .posted_count    (posted_count),
        .ecc_corrected   (ecc_corrected),
        .ecc_uncorrected (ecc_uncorrected),
        .inject_arm      (1'b0),
        .inject_double   (1'b0),
        .inject_group    (3'd0)
    );

    // ---------------------------------------------------------------- reference list
    // Headers that miss leave for the bucket store, which receives never see here.
    reg  [83:0]  list [0:1023];
    integer      list_count = 0;
    reg  [19:0]  expected [0:4095];   // per header handle: receive handle, 0 for a miss
    reg  [19:0]  observed [0:4095];
    reg          seen [0:4095];
    integer      errors = 0;
    integer      i, k, hits, misses;
    integer      corrected = 0, uncorrected = 0, corrected_before, uncorrected_before;
    reg  [19:0]  next_handle = 20'd1;

    function satisfied;
        input [83:0] receive;
        input [87:0] header;
        begin
            satisfied = (receive[83:68] == header[83:68]) &&
                        (receive[67:52] == 16'hFFFF || receive[67:52] == header[67:52]) &&
                        (receive[20] || receive[51:21] == header[51:21]);
        end
    endfunction

    task issue;
        input [87:0] op;
        integer j, found;
        begin
            if (op[87:84] == 4'd1) begin
                list[list_count] = op[83:0];
                list_count = list_count + 1;
            end else begin
                found = -1;
                for (j = 0; j < list_count && found < 0; j = j + 1)
                    if (satisfied(list[j], op))
                        found = j;
                if (found >= 0) begin
                    expected[op[11:0]] = list[found][19:0];
                    for (j = found; j < list_count - 1; j = j + 1)
                        list[j] = list[j+1];
                    list_count = list_count - 1;
                end else begin
                    expected[op[11:0]] = 20'd0;
                end
            end
            while (write_ptr - retire_ptr >= 8'd128)
                @(posedge clk);
            ops[write_ptr[6:0]] = op;
            @(negedge clk);
            write_ptr = write_ptr + 8'd1;
        end
    endtask

    task receive_op;
        input [15:0] src;
        input [30:0] tag;
        input        any_tag;
        begin
            issue({4'd1, 16'd7, src, tag, any_tag, next_handle});
            next_handle = next_handle + 20'd1;
        end
    endtask

    task header_op;
        input [15:0] src;
        input [30:0] tag;
        begin
            seen[next_handle[11:0]] = 1'b0;
            issue({4'd0, 16'd7, src, tag, 1'b0, next_handle});
            next_handle = next_handle + 20'd1;
        end
    endtask

    // ---------------------------------------------------------------- check counts
    always @(posedge clk) begin
        if (ecc_corrected)   corrected   <= corrected + 1;
        if (ecc_uncorrected) uncorrected <= uncorrected + 1;
    end

    // ---------------------------------------------------------------- waiting list upsets
    // entry e of the list: its header in lane 0 at row 256 + e, its figures
    // for the bucket side in the meta block at row e
    task flip_header;
        input [6:0] entry;
        input integer bit_index;
        begin
            dut.u_lane_0.mem[{2'b10, entry}][bit_index] = ~dut.u_lane_0.mem[{2'b10, entry}][bit_index];
        end
    endtask

    task flip_meta;
        input [6:0] entry;
        input integer bit_index;
        begin
            dut.u_meta.mem[entry][bit_index] = ~dut.u_meta.mem[entry][bit_index];
        end
    endtask

    task wait_visited;
        begin
            while (visit_ptr != write_ptr)
                @(posedge clk);
            repeat (4) @(posedge clk);
        end
    endtask

    task wait_retired;
        begin
            while (retire_ptr != write_ptr)
                @(posedge clk);
            repeat (4) @(posedge clk);
        end
    endtask

    // ---------------------------------------------------------------- hit collection
    always @(posedge clk) begin
        if (hit_valid) begin
            observed[hit_data[31:20]] <= hit_data[19:0];
            seen[hit_data[31:20]]     <= 1'b1;
        end
    end

    // ---------------------------------------------------------------- retirement side
    reg        hold_retire = 1'b0;
    reg        return_allowed = 1'b0;
    integer    returned = 0;
    reg [87:0] current;
    initial begin : retire_side
        @(negedge rst);
        forever begin
            @(negedge clk);
            if (visit_ptr != retire_ptr && !hold_retire) begin
                current = ops[retire_ptr[6:0]];
                if (current[87:84] == 4'd1) begin
                    append_entry = current[83:0];
                    append_valid = 1'b1;
                    @(negedge clk);
                    while (!append_done)
                        @(negedge clk);
                    if (append_status == 2'd1) begin
                        observed[append_header[11:0]] = current[19:0];
                        seen[append_header[11:0]]     = 1'b1;
                    end else if (append_status == 2'd2 && return_allowed) begin
                        returned = returned + 1;
                    end else if (append_status != 2'd0) begin
                        errors = errors + 1;
                        $display("ERROR append status %0d", append_status);
                    end
                    append_valid = 1'b0;
                end else if (wait_valid && wait_index == retire_ptr) begin
                    if (!wait_claimed) begin
                        observed[current[11:0]] = 20'd0;
                        seen[current[11:0]]     = 1'b1;
                    end
                    wait_pop = 1'b1;
                    @(negedge clk);
                    wait_pop = 1'b0;
                end else begin
                    while (!seen[current[11:0]])
                        @(negedge clk);
                end
                retire_ptr = retire_ptr + 8'd1;
            end
        end
    end

    // ---------------------------------------------------------------- stimulus
    initial begin
        for (i = 0; i < 4096; i = i + 1) begin
            seen[i]     = 1'b0;
            expected[i] = 20'd0;
            observed[i] = 20'd0;
        end
        repeat (4) @(posedge clk);
        rst = 1'b0;

        // a refilled slot is the youngest, whatever its index
        for (i = 0; i < 10; i = i + 1)
            receive_op((i == 5 || i == 8) ? 300 : 100 + i, 7, 0);
        header_op(102, 7);
        header_op(300, 7);
        header_op(300, 7);
        for (i = 0; i < 10; i = i + 1)
            if (i != 2 && i != 5 && i != 8)
                header_op(100 + i, 7);

        // a receive claims the third waiting header
        while (retire_ptr != write_ptr)
            @(posedge clk);
        hold_retire = 1'b1;
        receive_op(500, 1, 0);
        header_op(501, 1);
        header_op(502, 1);
        header_op(500, 1);
        while (visit_ptr != write_ptr)
            @(posedge clk);
        repeat (4) @(posedge clk);
        hold_retire = 1'b0;

        // A single flip in the tag of the second waiting header, which the
        // receive must claim, and one in the figures of the entry behind the
        // head, which the first pop loads, are both corrected.
        wait_retired;
        hold_retire = 1'b1;
        receive_op(510, 1, 0);
        header_op(511, 1);
        header_op(510, 1);
        wait_visited;
        flip_header(dut.wait_head + 7'd1, 29);
        flip_meta(dut.wait_head + 7'd1, 4);
        corrected_before = corrected;
        hold_retire = 1'b0;
        wait_retired;
        if (corrected - corrected_before != 2 || uncorrected != 0) begin
            errors = errors + 1;
            $display("ERROR waiting list flips: %0d corrected, %0d uncorrected, expected 2 and 0",
                     corrected - corrected_before, uncorrected);
        end

        // equal receives in the window, the oldest must be taken
        receive_op(40, 5, 1);
        receive_op(40, 5, 0);
        receive_op(40, 5, 0);
        header_op(40, 5);
        header_op(40, 5);

        // window only, then a deep list with array hits and shifts
        for (i = 0; i < 6; i = i + 1) receive_op(i, 1, 0);
        header_op(3, 1);
        header_op(0, 1);
        for (i = 0; i < 90; i = i + 1) receive_op(i % 30, i / 30, (i % 17) == 0);
        for (i = 0; i < 60; i = i + 1) header_op(($random & 31), ($random & 3));

        // mixed traffic with claims by later receives
        for (i = 0; i < 600; i = i + 1) begin
            if (($random & 1) != 0)
                receive_op($random & 15, $random & 1, ($random & 7) == 0);
            else
                header_op($random & 15, $random & 1);
        end

        while (retire_ptr != write_ptr)
            @(posedge clk);
        repeat (20) @(posedge clk);

        // every header against the list
        hits = 0;
        misses = 0;
        for (i = 1; i < next_handle; i = i + 1) begin
            if (seen[i] && observed[i] != expected[i]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("ERROR header %0d took receive %0d, expected %0d", i, observed[i], expected[i]);
            end
            if (seen[i] && expected[i] != 20'd0) hits = hits + 1;
            if (seen[i] && expected[i] == 20'd0) misses = misses + 1;
        end

        // drain in post order
        if (posted_count != list_count[10:0]) begin
            errors = errors + 1;
            $display("ERROR posted count %0d, expected %0d", posted_count, list_count);
        end
        for (k = 0; k <= list_count; k = k + 1) begin
            @(negedge clk);
            drain_valid = 1'b1;
            #1;
            while (!drain_done) begin
                @(negedge clk);
                #1;
            end
            if (k == list_count) begin
                if (!drain_empty) begin
                    errors = errors + 1;
                    $display("ERROR drain not empty after %0d entries", k);
                end
            end else if (drain_empty || drain_entry !== list[k] || drain_bad) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("ERROR drain entry %0d is %h, expected %h", k, drain_entry, list[k]);
            end
            @(negedge clk);
            drain_valid = 1'b0;
        end

        // Two flips in a waiting header and two in one copy of the figures
        // behind the head are each reported as uncorrectable. The scan ends
        // at the bad header, so the receive is handed back instead of being
        // posted. The other results after them are not checked.
        hold_retire = 1'b1;
        return_allowed = 1'b1;
        receive_op(520, 1, 0);
        header_op(521, 1);
        header_op(520, 1);
        wait_visited;
        flip_header(dut.wait_head + 7'd1, 29);
        flip_header(dut.wait_head + 7'd1, 40);
        flip_meta(dut.wait_head + 7'd1, 1);
        flip_meta(dut.wait_head + 7'd1, 2);
        uncorrected_before = uncorrected;
        hold_retire = 1'b0;
        wait_retired;
        if (uncorrected - uncorrected_before != 2 || returned != 1) begin
            errors = errors + 1;
            $display("ERROR waiting list double flips: %0d uncorrectable, %0d receives handed back, expected 2 and 1",
                     uncorrected - uncorrected_before, returned);
        end

        $display("posted unit smoke: %0d hits, %0d misses, %0d drained, %0d errors",
                 hits, misses, list_count, errors);
        if (errors == 0 && hits > 50)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

    initial begin
        #2000000;
        $display("ERROR timeout");
        $display("FAIL");
        $finish;
    end

endmodule

`default_nettype wire
