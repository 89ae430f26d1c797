// ============================================================================
// ram_sdp.v : simple dual-port block RAM, registered read
// ============================================================================
`default_nettype none

module ram_sdp #(
    parameter WIDTH        = 36,
    parameter DEPTH        = 512,
    parameter ABITS        = 9,
    parameter NO_COLLISION = 0
) (
    input  wire             clk,
    input  wire             we,
    input  wire [ABITS-1:0] waddr,
    input  wire [WIDTH-1:0] wdata,
    input  wire             re,
    input  wire [ABITS-1:0] raddr,
    output reg  [WIDTH-1:0] rdata
);

    // With NO_COLLISION the user never reads an address in the cycle it is
    // written. Yosys then maps the block without its read-during-write
    // emulation, and the simulation check below stops on any collision.
    generate
        if (NO_COLLISION) begin : g_free
            (* no_rw_check *) reg [WIDTH-1:0] mem [0:DEPTH-1];

`ifndef SYNTHESIS
            integer i;
            initial begin
                for (i = 0; i < DEPTH; i = i + 1)
                    mem[i] = {WIDTH{1'b0}};
                rdata = {WIDTH{1'b0}};
            end

            always @(posedge clk)
                if (we && re && waddr == raddr) begin
                    $display("ERROR: ram_sdp %m read and write of address %0d in one cycle", raddr);
                    $stop;
                end
`endif

            always @(posedge clk)
                if (we)
                    mem[waddr] <= wdata;

            always @(posedge clk)
                if (re)
                    rdata <= mem[raddr];
        end else begin : g_old
            reg [WIDTH-1:0] mem [0:DEPTH-1];

`ifndef SYNTHESIS
            integer i;
            initial begin
                for (i = 0; i < DEPTH; i = i + 1)
                    mem[i] = {WIDTH{1'b0}};
                rdata = {WIDTH{1'b0}};
            end
`endif

            always @(posedge clk)
                if (we)
                    mem[waddr] <= wdata;

            always @(posedge clk)
                if (re)
                    rdata <= mem[raddr];
        end
    endgenerate

endmodule

`default_nettype wire

// ============================================================================
// ram_sdp_bytes : simple dual-port block RAM with 9-bit write enables
// ============================================================================
`default_nettype none

// Each 9-bit group of the word has its own write enable, which Yosys maps to
// the byte enables of a 512 x 36 block. The user never reads an address in
// the cycle it is written.
module ram_sdp_bytes #(
    parameter BYTES = 12,
    parameter DEPTH = 512,
    parameter ABITS = 9
) (
    input  wire               clk,
    input  wire               we,
    input  wire [BYTES-1:0]   wbyte,
    input  wire [ABITS-1:0]   waddr,
    input  wire [9*BYTES-1:0] wdata,
    input  wire               re,
    input  wire [ABITS-1:0]   raddr,
    output reg  [9*BYTES-1:0] rdata
);

    (* no_rw_check *) reg [9*BYTES-1:0] mem [0:DEPTH-1];
    integer b;

`ifndef SYNTHESIS
    integer i;
    initial begin
        for (i = 0; i < DEPTH; i = i + 1)
            mem[i] = {9 * BYTES{1'b0}};
        rdata = {9 * BYTES{1'b0}};
    end

    always @(posedge clk)
        if (we && re && waddr == raddr) begin
            $display("ERROR: ram_sdp_bytes %m read and write of address %0d in one cycle", raddr);
            $stop;
        end
`endif

    always @(posedge clk)
        if (we)
            for (b = 0; b < BYTES; b = b + 1)
                if (wbyte[b])
                    mem[waddr][9*b +: 9] <= wdata[9*b +: 9];

    always @(posedge clk)
        if (re)
            rdata <= mem[raddr];

endmodule

`default_nettype wire
