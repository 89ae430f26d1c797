// ============================================================================
// async_fifo.v : dual-clock FIFO, Gray pointers, distributed RAM, registered output
// ============================================================================
`default_nettype none

// The read half leads the reset handshake. It halts, waits until the write half
// has halted and cleared its pointer, clears its own, and releases the write half
// only after the reset request has gone. Neither half ever sees the other
// pointer jump while it is running.

module async_fifo #(
    parameter WIDTH = 160,
    parameter DEPTH = 16,
    parameter ABITS = 4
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
    reg       halt     = 1'b1;
    reg       wr_ack = 1'b1;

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
            halt     <= 1'b1;
        end else begin
            case (rd_state)
                RD_RUN:
                    if (rd_reset_wanted) begin
                        rd_state <= RD_HALT;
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
                    if (!rd_ack_seen)
                        rd_state <= RD_RUN;
            endcase
        end
    end

    assign rd_busy = (rd_state != RD_RUN);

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

    assign wr_busy = wr_rst | wr_halt_sync[1] | wr_ack;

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

    always @(posedge wr_clk) begin
        if (wr_busy) begin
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

    // ---------------------------------------------------------------- read side
    (* async_reg = "true" *) reg [ABITS:0] rd_wr_gray_meta = {(ABITS + 1){1'b0}};
    (* async_reg = "true" *) reg [ABITS:0] rd_wr_gray      = {(ABITS + 1){1'b0}};

    // The output register loads the RAM word at the next read address on
    // every cycle, valid or not. A word becomes valid only at the edge where
    // the synchronized write pointer shows it, at least one rd_clk period
    // after its write, and the same edge reloads the register, so the data
    // read is settled without a cycle of latency (crossing bound X1 and X3).
    wire [ABITS:0]   rd_next = rd_binary + 1'b1;
    wire             read    = rd_valid & rd_ready;
    wire [ABITS-1:0] fetch   = read ? rd_next[ABITS-1:0] : rd_binary[ABITS-1:0];
    wire [WIDTH-1:0] ram_data;
    reg  [WIDTH-1:0] out_data;

    always @(posedge rd_clk) begin
        if (rd_state == RD_HALT && rd_ack_seen) begin
            rd_binary <= {(ABITS + 1){1'b0}};
            rd_gray   <= {(ABITS + 1){1'b0}};
        end else if (read) begin
            rd_binary <= rd_next;
            rd_gray   <= rd_next ^ (rd_next >> 1);
        end
    end

    always @(posedge rd_clk) begin
        if (rd_busy) begin
            rd_wr_gray_meta <= {(ABITS + 1){1'b0}};
            rd_wr_gray      <= {(ABITS + 1){1'b0}};
        end else begin
            rd_wr_gray_meta <= wr_gray;
            rd_wr_gray      <= rd_wr_gray_meta;
        end
    end

    always @(posedge rd_clk)
        out_data <= ram_data;

    assign rd_valid = !rd_busy && (rd_gray != rd_wr_gray);
    assign rd_data  = out_data;

    // ---------------------------------------------------------------- storage
    ram_lut #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH),
        .ABITS (ABITS)
    ) storage (
        .clk   (wr_clk),
        .we    (write),
        .waddr (wr_binary[ABITS-1:0]),
        .wdata (wr_data),
        .raddr (fetch),
        .rdata (ram_data)
    );

endmodule

`default_nettype wire
