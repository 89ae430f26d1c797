// ============================================================================
// async_fifo.v : dual-clock FIFO, Gray pointers, distributed RAM, registered output
// ============================================================================
`default_nettype none

// The read half leads the reset handshake. It halts, waits until the write half
// has halted and cleared its pointer, clears its own, and releases the write half
// only after the reset request has gone. Neither half ever sees the other
// pointer jump while it is running.

module async_fifo #(
    parameter WIDTH       = 160,
    parameter DEPTH       = 16,
    parameter ABITS       = 4,
    parameter EMPTY_STAGE = 0
) (
    input  wire             reset_request,

    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    output wire [ABITS:0]   wr_level,
    output wire             wr_busy,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_busy
);

    function [ABITS:0] gray_to_binary;
        input [ABITS:0] gray;
        integer i;
        begin
            gray_to_binary[ABITS] = gray[ABITS];
            for (i = ABITS - 1; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    // ---------------------------------------------------------------- read half control
    localparam [1:0] RD_RUN     = 2'd0;
    localparam [1:0] RD_HALT    = 2'd1;
    localparam [1:0] RD_CLEARED = 2'd2;
    localparam [1:0] RD_RELEASE = 2'd3;

    (* async_reg = "true" *) reg [1:0] rd_request_sync = 2'b00;
    (* async_reg = "true" *) reg [1:0] rd_wr_rst_sync  = 2'b00;
    (* async_reg = "true" *) reg [1:0] rd_ack_sync     = 2'b00;

    reg [1:0] rd_state = RD_HALT;
    reg       running  = 1'b0;
    reg       halt     = 1'b1;
    reg       wr_ack   = 1'b1;

    always @(posedge rd_clk) begin
        rd_request_sync <= {rd_request_sync[0], reset_request};
        rd_wr_rst_sync  <= {rd_wr_rst_sync[0], wr_rst};
        rd_ack_sync     <= {rd_ack_sync[0], wr_ack};
    end

    wire rd_reset_wanted = rd_rst | rd_request_sync[1] | rd_wr_rst_sync[1];
    wire rd_ack_seen     = rd_ack_sync[1];

    always @(posedge rd_clk) begin
        if (rd_rst) begin
            rd_state <= RD_HALT;
            running  <= 1'b0;
            halt     <= 1'b1;
        end else begin
            case (rd_state)
                RD_RUN:
                    if (rd_reset_wanted) begin
                        rd_state <= RD_HALT;
                        running  <= 1'b0;
                        halt     <= 1'b1;
                    end
                RD_HALT:
                    if (rd_ack_seen)
                        rd_state <= RD_CLEARED;
                RD_CLEARED:
                    if (!rd_reset_wanted) begin
                        rd_state <= RD_RELEASE;
                        halt     <= 1'b0;
                    end
                default:
                    if (!rd_ack_seen) begin
                        rd_state <= RD_RUN;
                        running  <= 1'b1;
                    end
            endcase
        end
    end

    assign rd_busy = !running;

    // ---------------------------------------------------------------- write half control
    // Own reset only blocks writes. The pointer is cleared by the handshake, so
    // the read half never sees it move while running.
    // The write half may start before its clock runs, so its handshake flops
    // power up halted (device FFs take this value at configuration).
    (* async_reg = "true" *) reg [1:0] wr_halt_sync = 2'b11;

    always @(posedge wr_clk) begin
        wr_halt_sync <= {wr_halt_sync[0], halt};
        wr_ack       <= wr_halt_sync[1];
    end

    wire wr_halted = wr_halt_sync[1] | wr_ack;

    assign wr_busy = wr_rst | wr_halted;

    // ---------------------------------------------------------------- pointers
    // Pointers and their synchronizers power up empty (device FFs take this
    // value at configuration), so a half whose clock has not started yet
    // still shows a defined level to the other.
    reg  [ABITS:0] wr_binary = {(ABITS + 1){1'b0}};
    reg  [ABITS:0] rd_binary = {(ABITS + 1){1'b0}};
    reg  [ABITS:0] rd_gray   = {(ABITS + 1){1'b0}};
    reg  [ABITS:0] wr_gray   = {(ABITS + 1){1'b0}};

    // ---------------------------------------------------------------- write side
    (* async_reg = "true" *) reg [ABITS:0] wr_rd_gray_meta = {(ABITS + 1){1'b0}};
    (* async_reg = "true" *) reg [ABITS:0] wr_rd_gray      = {(ABITS + 1){1'b0}};

    wire [ABITS:0] wr_rd_binary = gray_to_binary(wr_rd_gray);
    wire [ABITS:0] level        = wr_binary - wr_rd_binary;
    wire           write        = wr_valid & wr_ready;
    wire [ABITS:0] wr_next      = wr_binary + 1'b1;

    always @(posedge wr_clk) begin
        if (wr_halt_sync[1]) begin
            wr_binary <= {(ABITS + 1){1'b0}};
            wr_gray   <= {(ABITS + 1){1'b0}};
        end else if (write) begin
            wr_binary <= wr_next;
            wr_gray   <= wr_next ^ (wr_next >> 1);
        end
    end

    // The read pointer copy is held at zero only while the read half is
    // halted, because its pointer jumps to zero then. During the write reset
    // alone it keeps following, so full stays exact for the write stage.
    always @(posedge wr_clk) begin
        if (wr_halted) begin
            wr_rd_gray_meta <= {(ABITS + 1){1'b0}};
            wr_rd_gray      <= {(ABITS + 1){1'b0}};
        end else begin
            wr_rd_gray_meta <= rd_gray;
            wr_rd_gray      <= wr_rd_gray_meta;
        end
    end

`ifndef SYNTHESIS
    initial
        if (DEPTH != (1 << ABITS)) begin
            $display("ERROR: async_fifo %m needs DEPTH = 2**ABITS");
            $stop;
        end
`endif

    // Full is taken straight from the Gray pointers, which keeps the level
    // subtraction off the write-enable path. DEPTH must be 2**ABITS.
    wire full = (wr_gray == {~wr_rd_gray[ABITS:ABITS-1], wr_rd_gray[ABITS-2:0]});
    assign wr_ready = !wr_busy && !full;
    assign wr_level = level;

    // ---------------------------------------------------------------- write stage
    // The RAM is written one cycle after the word is accepted, from registers,
    // and the pointer seen by the read half moves at that same edge. The stage
    // takes every offered word while its slot is free, accepted or not, which
    // keeps the domain reset and the handshake off the write enables. A word
    // that is not accepted leaves the pointer in place, so its slot stays
    // unpublished and is written again by the next accepted word.
    reg  [WIDTH-1:0] stage_data;
    reg  [ABITS-1:0] stage_address = {ABITS{1'b0}};
    reg              stage_store   = 1'b0;
    reg  [ABITS:0]   wr_gray_sent  = {(ABITS + 1){1'b0}};

    always @(posedge wr_clk) begin
        stage_data    <= wr_data;
        stage_address <= wr_binary[ABITS-1:0];
        stage_store   <= wr_valid & !full;
        wr_gray_sent  <= wr_gray;
    end

    // ---------------------------------------------------------------- read side
    (* async_reg = "true" *) reg [ABITS:0] rd_wr_gray_meta = {(ABITS + 1){1'b0}};
    (* async_reg = "true" *) reg [ABITS:0] rd_wr_gray      = {(ABITS + 1){1'b0}};

    always @(posedge rd_clk) begin
        if (rd_busy) begin
            rd_wr_gray_meta <= {(ABITS + 1){1'b0}};
            rd_wr_gray      <= {(ABITS + 1){1'b0}};
        end else begin
            rd_wr_gray_meta <= wr_gray_sent;
            rd_wr_gray      <= rd_wr_gray_meta;
        end
    end

    // ---------------------------------------------------------------- output register
    // The output register holds the oldest word and fetch addresses the word
    // behind it, so the RAM read address and the consumer's valid and data all
    // come from registers. The read pointer counts the words the consumer has
    // taken, so the word in the output register still counts in the write
    // level and keeps its RAM slot.
    localparam [ABITS:0] ONE = 1;

    reg  [ABITS-1:0] fetch_address   = {ABITS{1'b0}};
    reg  [ABITS:0]   fetch_gray      = {(ABITS + 1){1'b0}};
    reg  [ABITS:0]   fetch_next      = ONE;
    reg  [ABITS:0]   fetch_next_gray = ONE;
    reg              out_valid       = 1'b0;
    reg              ahead_stored    = 1'b0;
    reg  [WIDTH-1:0] out_data;
    wire [WIDTH-1:0] ram_data;

    wire [ABITS:0]   rd_next     = rd_binary + 1'b1;
    wire [ABITS:0]   fetch_after = fetch_next + 1'b1;
    wire             stored      = (fetch_gray != rd_wr_gray);
    wire             read        = out_valid & rd_ready;
    wire             load;
    wire             rd_clearing = (rd_state == RD_HALT) && rd_ack_seen;

    // EMPTY_STAGE = 1 takes the load decision from a register that compares
    // the next fetch address with the synchronized pointer of the cycle
    // before. This removes the pointer compare from the 160 output enables,
    // and a word written into an empty FIFO shows one read cycle later.
    always @(posedge rd_clk)
        ahead_stored <= load ? (fetch_next_gray != rd_wr_gray) : stored;

    assign load = running & (EMPTY_STAGE ? ahead_stored : stored) & (!out_valid | rd_ready);

    always @(posedge rd_clk) begin
        if (rd_clearing) begin
            rd_binary <= {(ABITS + 1){1'b0}};
            rd_gray   <= {(ABITS + 1){1'b0}};
        end else if (read) begin
            rd_binary <= rd_next;
            rd_gray   <= rd_next ^ (rd_next >> 1);
        end
    end

    // The next fetch address has registers of its own, so no adder lies
    // before the compare of the empty stage.
    always @(posedge rd_clk) begin
        if (rd_clearing) begin
            fetch_address   <= {ABITS{1'b0}};
            fetch_gray      <= {(ABITS + 1){1'b0}};
            fetch_next      <= ONE;
            fetch_next_gray <= ONE;
        end else if (load) begin
            fetch_address   <= fetch_next[ABITS-1:0];
            fetch_gray      <= fetch_next_gray;
            fetch_next      <= fetch_after;
            fetch_next_gray <= fetch_after ^ (fetch_after >> 1);
        end
    end

    always @(posedge rd_clk)
        out_valid <= !rd_reset_wanted && (load || (out_valid && !rd_ready));

    always @(posedge rd_clk)
        if (load)
            out_data <= ram_data;

    assign rd_valid = out_valid;
    assign rd_data  = out_data;

    // ---------------------------------------------------------------- storage
    ram_lut #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH),
        .ABITS (ABITS)
    ) storage (
        .clk   (wr_clk),
        .we    (stage_store),
        .waddr (stage_address),
        .wdata (stage_data),
        .raddr (fetch_address),
        .rdata (ram_data)
    );

endmodule

`default_nettype wire
