// ============================================================================
// qspi_slave.v : quad SPI register access slave
// ============================================================================
`default_nettype none

module qspi_slave (
    input  wire        clk,
    input  wire        rst,

    input  wire        sck,
    input  wire        cs_n,
    input  wire [3:0]  io_in,
    output wire [3:0]  io_out,
    output wire [3:0]  io_release,

    output reg         bus_valid,
    output reg         bus_write,
    output reg  [15:0] bus_addr,
    output reg  [31:0] bus_wdata,
    input  wire        bus_accept,
    input  wire        bus_done,
    input  wire [31:0] bus_rdata,

    output reg         qspi_reset
);

    localparam [7:0] CMD_READ  = 8'h0B;
    localparam [7:0] CMD_WRITE = 8'h02;
    localparam [7:0] CMD_RESET = 8'h99;

    // nibble positions in a frame
    localparam [4:0] LAST_ADDR  = 5'd5;
    localparam [4:0] LAST_DUMMY = 5'd11;
    localparam [4:0] LAST_READ  = 5'd18;
    localparam [4:0] LAST_WRITE = 5'd13;

    // ---------------------------------------------------------------- pin sampling
    // All pins pass through the same two stages, so data keeps its
    // position relative to the detected SCK edge. The first stage of each
    // pin sits in its I/O cell (syn_useioff), which keeps the pad-to-flop
    // path within the interface budget.
    (* syn_useioff, async_reg = "true" *) reg       sck_meta;
    (* syn_useioff, async_reg = "true" *) reg       cs_n_meta;
    (* syn_useioff, async_reg = "true" *) reg [3:0] io_meta;
    (* async_reg = "true" *)              reg       sck_sync;
    (* async_reg = "true" *)              reg       cs_n_sync;
    reg [3:0] io_sync;
    reg       sck_last;

    always @(posedge clk) begin
        sck_meta  <= sck;
        cs_n_meta <= cs_n;
        sck_sync  <= sck_meta;
        cs_n_sync <= cs_n_meta;
        io_sync   <= io_meta;
        sck_last  <= sck_sync;
    end

    // The IO samples sit in the I/O cells of the pin registers below and
    // share their reset.
    always @(posedge clk or posedge rst) begin
        if (rst)
            io_meta <= 4'd0;
        else
            io_meta <= io_in;
    end

    wire selected = !cs_n_sync;
    wire sck_rise = sck_sync && !sck_last;

    // ---------------------------------------------------------------- frame state
    reg        armed;
    reg [4:0]  nibble;
    reg [7:0]  command;
    reg [27:0] shift;
    reg        awaiting_read;
    reg [31:0] read_word;
    reg        driving;

    wire [31:0] shift_next = {shift[27:0], io_sync};
    wire        is_read    = (command == CMD_READ);
    wire        is_write   = (command == CMD_WRITE);
    wire        step       = selected && armed && sck_rise;

    wire [4:0]  nibble_next = !selected                 ? 5'd0 :
                              (step && nibble != 5'd31) ? nibble + 5'd1 : nibble;

    // Read nibbles leave on the detected rising edge, a whole SCK period
    // ahead of the master's sampling edge. The drivers are released on the
    // detected edge after the last nibble, or when CS_N is seen high.
    wire        read_launch  = step && is_read && nibble >= LAST_DUMMY && nibble <= LAST_READ;
    wire        read_end     = step && nibble == LAST_READ + 5'd1;
    wire        driving_next = !rst && selected && (read_launch || (driving && !read_end));

    // The answer is taken only up to the launch of the first read nibble, so
    // the output register never changes inside an SCK period.
    wire        answer_open  = nibble_next <= LAST_DUMMY;

    always @(posedge clk) begin
        if (rst) begin
            armed         <= 1'b0;
            nibble        <= 5'd0;
            command       <= 8'd0;
            shift         <= 28'd0;
            awaiting_read <= 1'b0;
            read_word     <= 32'hFFFF_FFFF;
            bus_valid     <= 1'b0;
            bus_write     <= 1'b0;
            bus_addr      <= 16'd0;
            bus_wdata     <= 32'd0;
            qspi_reset    <= 1'b0;
        end else begin
            qspi_reset <= 1'b0;
            nibble     <= nibble_next;

            if (bus_accept) begin
                bus_valid     <= 1'b0;
                awaiting_read <= !bus_write;
            end

            if (bus_done && awaiting_read && answer_open) begin
                read_word     <= bus_rdata;
                awaiting_read <= 1'b0;
            end

            // end of frame
            if (!selected) begin
                armed         <= 1'b1;
                awaiting_read <= 1'b0;
                read_word     <= 32'hFFFF_FFFF;
                if (bus_valid && !bus_write && !bus_accept)
                    bus_valid <= 1'b0;
                if (armed && nibble == 5'd2 && command == CMD_RESET)
                    qspi_reset <= 1'b1;
                command <= 8'd0;

            // one nibble per SCK rising edge
            end else if (step) begin
                shift <= shift_next[27:0];

                if (nibble == 5'd1)
                    command <= shift_next[7:0];

                if (nibble == LAST_ADDR) begin
                    bus_addr <= shift_next[15:0];
                    if (is_read) begin
                        bus_valid <= 1'b1;
                        bus_write <= 1'b0;
                    end
                end

                if (nibble == LAST_WRITE && is_write) begin
                    bus_wdata <= shift_next;
                    bus_valid <= 1'b1;
                    bus_write <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk)
        driving <= driving_next;

    // ---------------------------------------------------------------- pin registers
    // The output and release registers sit in the I/O cells and load every
    // cycle, without enable. The nibble in the output register is picked by
    // the next nibble count, which moves only at a detected edge. The
    // release registers take 1 at configuration and are set by rst without a
    // clock edge, because a board reset or a lost PLL_CORE lock stops clk
    // while rst is held. The three registers of one I/O cell share their
    // reset, so the output registers and the IO samples take it too.
    wire [2:0] read_position = nibble_next[2:0] - LAST_DUMMY[2:0] - 3'd1;

    (* syn_useioff *) reg [3:0] out_register;
    (* syn_useioff *) reg [3:0] release_register;

    initial release_register = 4'hF;

    always @(posedge clk or posedge rst) begin
        if (rst)
            out_register <= 4'd0;
        else
            out_register <= read_word[4 * (7 - read_position) +: 4];
    end

    // one release flop per pin, kept apart so that each fits its own I/O cell
    genvar pin;
    generate
        for (pin = 0; pin < 4; pin = pin + 1) begin : g_release
            (* keep *) always @(posedge clk or posedge rst) begin
                if (rst)
                    release_register[pin] <= 1'b1;
                else
                    release_register[pin] <= !driving_next;
            end
        end
    endgenerate

    assign io_out     = out_register;
    assign io_release = release_register;

endmodule

`default_nettype wire
