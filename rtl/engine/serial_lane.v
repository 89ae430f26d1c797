// ============================================================================
// serial_lane.v : one bank of the serial store with its walk
// ============================================================================
`default_nettype none

// Bank word: comm [107:92], src [91:76], tag [75:45], next [44:36],
// stamp [35:8], check [7:0].

module serial_lane (
    input  wire         clk,
    input  wire         rst,

    // bank write
    input  wire         write,
    input  wire [8:0]   write_addr,
    input  wire [107:0] write_word,

    // bank read
    input  wire         force_read,
    input  wire [8:0]   force_addr,
    input  wire [8:0]   park_addr,
    input  wire         read_clear,
    output wire [107:0] read_word,

    // walk control
    input  wire         walk_start,
    input  wire         walk_abort,
    input  wire [9:0]   walk_length,
    input  wire [9:0]   walk_number,

    // search key
    input  wire         key_any_src,
    input  wire         key_any_tag,
    input  wire [15:0]  key_comm,
    input  wire [15:0]  key_src,
    input  wire [30:0]  key_tag,
    input  wire         best_valid,
    input  wire [27:0]  best_stamp,

    // walk result
    output wire         busy,
    output reg          found,
    output reg  [8:0]   found_slot,
    output reg  [8:0]   found_pred,
    output reg          found_pred_window,
    output reg  [8:0]   found_next,
    output reg  [27:0]  found_stamp,
    output reg  [8:0]   found_pos,
    output reg          fault,
    output reg  [8:0]   fault_slot,
    output wire         step
);

    // ---------------------------------------------------------------- link follow
    reg        running;
    reg        stopped;
    reg  [8:0] current;
    reg  [8:0] previous;
    reg        previous_window;

    // Every walking lane reads one entry per cycle from a common start, so
    // one entry number, counted by the sequencer, serves every lane.
    wire       entry_valid  = walk_start || (running && !stopped);
    wire [8:0] entry_slot   = walk_start ? park_addr : current;
    wire [8:0] entry_pred   = walk_start ? 9'd0      : previous;
    wire       entry_pred_w = walk_start ? 1'b1      : previous_window;
    wire       entry_last   = walk_number == walk_length;
    wire       follow       = entry_valid && !walk_abort && !entry_last;
    wire [8:0] link         = read_word[44:36];

    wire [8:0] read_addr = force_read ? force_addr : follow ? link : park_addr;

    // The bank holds its read in every write cycle, so it never sees a read
    // and a write of one address together. The sequencer never needs a read
    // in such a cycle, which the check below confirms in simulation.
    serial_bank u_bank (
        .clk   (clk),
        .we    (write),
        .waddr (write_addr),
        .wdata (write_word),
        .re    (!write),
        .clear (read_clear),
        .raddr (read_addr),
        .rdata (read_word)
    );

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && write && (force_read || follow)) begin
            $display("ERROR: bucket_lane %m read needed in a write cycle");
            $stop;
        end

    // A cleared output is never followed or taken into the walk.
    reg cleared;

    always @(posedge clk) begin
        cleared <= read_clear;
        if (!rst && cleared && entry_valid && !walk_abort) begin
            $display("ERROR: bucket_lane %m walk uses a cleared bank output");
            $stop;
        end
    end
`endif

    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
        end else if (follow) begin
            running         <= 1'b1;
            current         <= link;
            previous        <= entry_slot;
            previous_window <= 1'b0;
        end else begin
            running <= 1'b0;
        end
    end

    // ---------------------------------------------------------------- entry stage
    reg [107:0] q_word;
    reg         q_valid;
    reg [8:0]   q_slot;
    reg [8:0]   q_pred;
    reg         q_pred_w;
    reg [8:0]   q_pos;
    reg         q_last;

    always @(posedge clk) begin
        q_valid  <= !rst && entry_valid && !walk_abort;
        q_word   <= read_word;
        q_slot   <= entry_slot;
        q_pred   <= entry_pred;
        q_pred_w <= entry_pred_w;
        q_pos    <= walk_number[8:0];
        q_last   <= entry_last;
    end

    // ---------------------------------------------------------------- check stage
    wire [7:0]  q_check;
    // verilator lint_off UNUSEDSIGNAL
    wire [27:0] q_age = q_word[35:8] - best_stamp;
    // verilator lint_on UNUSEDSIGNAL

    ecc_secded_enc #(.DW(100), .CW(8)) u_check (
        .data  (q_word[107:8]),
        .check (q_check)
    );

    reg        f_valid;
    reg        f_fault;
    reg        f_hit;
    reg        f_newer;
    reg        f_last;
    reg [8:0]  f_slot;
    reg [8:0]  f_pred;
    reg        f_pred_w;
    reg [8:0]  f_next;
    reg [27:0] f_stamp;
    reg [8:0]  f_pos;

    always @(posedge clk) begin
        f_valid  <= !rst && q_valid && !stopped && !walk_start && !walk_abort;
        f_fault  <= q_check != q_word[7:0];
        f_hit    <= q_word[107:92] == key_comm &&
                    (key_any_src || q_word[91:76] == key_src) &&
                    (key_any_tag || q_word[75:45] == key_tag);
        f_newer  <= best_valid && !q_age[27];
        f_last   <= q_last;
        f_slot   <= q_slot;
        f_pred   <= q_pred;
        f_pred_w <= q_pred_w;
        f_next   <= q_word[44:36];
        f_stamp  <= q_word[35:8];
        f_pos    <= q_pos;
    end

    // ---------------------------------------------------------------- lane decision
    wire decide = f_valid && !stopped && !walk_start;

    always @(posedge clk) begin
        if (rst) begin
            stopped  <= 1'b1;
            found    <= 1'b0;
            fault    <= 1'b0;
        end else if (walk_start) begin
            stopped  <= 1'b0;
            found    <= 1'b0;
            fault    <= 1'b0;
        end else if (walk_abort) begin
            stopped <= 1'b1;
        end else if (decide) begin
            if (f_fault) begin
                fault      <= 1'b1;
                fault_slot <= f_slot;
                stopped    <= 1'b1;
            end else if (f_hit && !f_newer) begin
                found             <= 1'b1;
                found_slot        <= f_slot;
                found_pred        <= f_pred;
                found_pred_window <= f_pred_w;
                found_next        <= f_next;
                found_stamp       <= f_stamp;
                found_pos         <= f_pos;
                stopped           <= 1'b1;
            end else if (f_newer || f_last) begin
                stopped <= 1'b1;
            end
        end
    end

    assign step = decide;
    assign busy = walk_start || (!stopped && (running || q_valid || f_valid));

endmodule

`default_nettype wire

// ============================================================================
// serial_bank : bank block RAM with a clearable read output
// ============================================================================
`default_nettype none

module serial_bank (
    input  wire         clk,
    input  wire         we,
    input  wire [8:0]   waddr,
    input  wire [107:0] wdata,
    input  wire         re,
    input  wire         clear,
    input  wire [8:0]   raddr,
    output reg  [107:0] rdata
);

    // The store never reads an address in the cycle it is written, which the
    // check below confirms. The clear maps onto the block's synchronous
    // output reset, which acts whatever the read enable.
    generate
        if (1) begin : g_free
            (* no_rw_check *) reg [107:0] mem [0:511];

`ifndef SYNTHESIS
            integer i;
            initial begin
                for (i = 0; i < 512; i = i + 1)
                    mem[i] = 108'd0;
                rdata = 108'd0;
            end

            always @(posedge clk)
                if (we && re && waddr == raddr) begin
                    $display("ERROR: serial_bank %m read and write of address %0d in one cycle", raddr);
                    $stop;
                end
`endif

            always @(posedge clk)
                if (we)
                    mem[waddr] <= wdata;

            always @(posedge clk)
                if (clear)
                    rdata <= 108'd0;
                else if (re)
                    rdata <= mem[raddr];
        end
    endgenerate

endmodule

`default_nettype wire
