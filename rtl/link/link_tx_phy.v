// ============================================================================
// link_tx_phy.v : transmit gearbox and X2 output serializers
// ============================================================================
`default_nettype none

module link_tx_phy (
    input  wire         tx_eclk,
    input  wire         tx_eclk90,
    input  wire         tx_clk,
    input  wire         tx_rst,

    output wire         tx_clk_pad,
    output wire         tx_frame_pad,
    output wire [15:0]  tx_data_pad,
    output wire [15:0]  underrun_count,

    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         fifo_reset_request,
    input  wire         flit_valid,
    output wire         flit_ready,
    input  wire [159:0] flit_data,
    output wire [4:0]   fifo_level,
    output wire         fifo_busy
);

    // ---------------------------------------------------------------- flit FIFO
    wire         pop_valid;
    wire         pop;
    wire [159:0] pop_data;
    wire         pop_busy;

    async_fifo #(
        .WIDTH       (160),
        .DEPTH       (16),
        .ABITS       (4),
        .EMPTY_STAGE (1)
    ) tx_fifo (
        .reset_request (fifo_reset_request),
        .wr_clk        (core_clk),
        .wr_rst        (core_rst),
        .wr_valid      (flit_valid),
        .wr_ready      (flit_ready),
        .wr_data       (flit_data),
        .wr_level      (fifo_level),
        .wr_busy       (fifo_busy),
        .rd_clk        (tx_clk),
        .rd_rst        (tx_rst),
        .rd_valid      (pop_valid),
        .rd_ready      (pop),
        .rd_data       (pop_data),
        .rd_busy       (pop_busy)
    );

    // ---------------------------------------------------------------- underrun filler
    // An idle flit with an inverted CRC keeps the frame lane running, and the far
    // side drops it as a CRC error.
    wire [15:0]  zero_crc;
    crc16_144 filler_crc (.data(144'd0), .crc(zero_crc));
    wire [159:0] filler = {144'd0, ~zero_crc};

    // ---------------------------------------------------------------- gearbox
    // Four bit times leave per tx_clk cycle, so two flits take five cycles and
    // the first bit time of a cycle steps through 0, 4, 8, 2, 6. phase is one-hot
    // on these five steps, in that order.
    reg  [159:0] current;
    reg  [4:0]   phase;
    reg  [15:0]  underruns;
    reg  [15:0]  underrun_gray;

    wire         advance = phase[2] | phase[4];
    assign       pop     = advance && pop_valid;

    // The FIFO output register is the next flit. Its first two bit times
    // leave in the cycle of the advance at step 8, so it is chosen at that
    // edge and taken whole. The filler replaces an empty slot, and the
    // select comes from the FIFO's valid register.
    wire [159:0] next_flit = pop_valid ? pop_data : filler;

    always @(posedge tx_clk) begin
        if (tx_rst) begin
            current   <= filler;
            phase     <= 5'b00001;
            underruns <= 16'd0;
        end else begin
            phase <= {phase[3:0], phase[4]};
            if (advance) begin
                current <= next_flit;
                if (!pop_valid && !pop_busy)
                    underruns <= underruns + 16'd1;
            end
        end
    end

    always @(posedge tx_clk)
        underrun_gray <= underruns ^ (underruns >> 1);

    assign underrun_count = underrun_gray;

    // ---------------------------------------------------------------- bit-time columns
    // Column c of this cycle is bit time start + c, taken from the next flit
    // once past bit time 9. Bit time k of a flit is flit[16*(9-k) +: 16].
    reg  [15:0] column_data  [0:3];
    reg  [3:0]  column_frame;
    reg  [15:0] next_data    [0:3];
    reg  [3:0]  next_frame;
    integer     col, step, bit_time;

    always @(*) begin
        for (col = 0; col < 4; col = col + 1) begin
            next_data[col]  = 16'd0;
            next_frame[col] = 1'b0;
            for (step = 0; step < 5; step = step + 1) begin
                bit_time = (4 * step) % 10 + col;
                if (phase[step]) begin
                    if (bit_time < 10)
                        next_data[col] = next_data[col] | current[16 * (9 - bit_time) +: 16];
                    else
                        next_data[col] = next_data[col] | next_flit[16 * (19 - bit_time) +: 16];
                    if (bit_time == 0 || bit_time == 10)
                        next_frame[col] = 1'b1;
                end
            end
        end
    end

    always @(posedge tx_clk) begin
        column_data[0] <= next_data[0];
        column_data[1] <= next_data[1];
        column_data[2] <= next_data[2];
        column_data[3] <= next_data[3];
        column_frame   <= next_frame;
    end

    // ---------------------------------------------------------------- serializers
    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_data
            ODDRX2F data_out (
                .SCLK (tx_clk),
                .ECLK (tx_eclk),
                .RST  (tx_rst),
                .D0   (column_data[0][lane]),
                .D1   (column_data[1][lane]),
                .D2   (column_data[2][lane]),
                .D3   (column_data[3][lane]),
                .Q    (tx_data_pad[lane])
            );
        end
    endgenerate

    ODDRX2F frame_out (
        .SCLK (tx_clk),
        .ECLK (tx_eclk),
        .RST  (tx_rst),
        .D0   (column_frame[0]),
        .D1   (column_frame[1]),
        .D2   (column_frame[2]),
        .D3   (column_frame[3]),
        .Q    (tx_frame_pad)
    );

    // Forwarded clock: a fixed 1010 pattern on the 90 degree edge clock puts its
    // edges in the middle of the data bits.
    // nextpnr hands out the right-side edge clocks in instance name order,
    // so this name must sort after the data and frame instances.
    ODDRX2F serial_clock (
        .SCLK (tx_clk),
        .ECLK (tx_eclk90),
        .RST  (tx_rst),
        .D0   (1'b1),
        .D1   (1'b0),
        .D2   (1'b1),
        .D3   (1'b0),
        .Q    (tx_clk_pad)
    );

endmodule

`default_nettype wire
