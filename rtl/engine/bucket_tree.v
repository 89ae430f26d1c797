// ============================================================================
// bucket_tree.v : pipelined wrap-aware oldest-stamp tree
// ============================================================================
`default_nettype none

module bucket_tree #(
    parameter PW         = 23,
    parameter STAMP_BITS = 28
) (
    input  wire            clk,
    input  wire [7:0]      found,
    input  wire [7:0]      last,
    input  wire [8*28-1:0] stamp,
    input  wire [8*PW-1:0] payload,
    output reg             best_found,
    output reg             best_last,
    output reg  [27:0]     best_stamp,
    output reg  [PW-1:0]   best_payload,
    output reg  [2:0]      best_lane
);

    // A wins unless B is present and A is strictly newer. Live stamps lie
    // within half the stamp space of each other, so the top bit of B - A
    // gives the order. An entry marked last loses to every unmarked one
    // whatever its stamp, and of two marked entries A wins.
    function a_wins;
        input        a_found;
        input        a_last;
        input [27:0] a_stamp;
        input        b_found;
        input        b_last;
        input [27:0] b_stamp;
        // verilator lint_off UNUSEDSIGNAL
        reg   [27:0] diff;
        // verilator lint_on UNUSEDSIGNAL
        begin
            diff   = b_stamp - a_stamp;
            a_wins = a_found && (!b_found || b_last || (!a_last && !diff[STAMP_BITS-1]));
        end
    endfunction

    // ---------------------------------------------------------------- level 1
    reg [3:0]      l1_found;
    reg [3:0]      l1_last;
    reg [4*28-1:0] l1_stamp;
    reg [4*PW-1:0] l1_payload;
    reg [3:0]      l1_lane;

    integer i, j;
    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (a_wins(found[2*i], last[2*i], stamp[56*i +: 28],
                       found[2*i+1], last[2*i+1], stamp[56*i+28 +: 28])) begin
                l1_found[i]            <= found[2*i];
                l1_last[i]             <= last[2*i];
                l1_stamp[28*i +: 28]   <= stamp[56*i +: 28];
                l1_payload[PW*i +: PW] <= payload[2*PW*i +: PW];
                l1_lane[i]             <= 1'b0;
            end else begin
                l1_found[i]            <= found[2*i+1];
                l1_last[i]             <= last[2*i+1];
                l1_stamp[28*i +: 28]   <= stamp[56*i+28 +: 28];
                l1_payload[PW*i +: PW] <= payload[2*PW*i+PW +: PW];
                l1_lane[i]             <= 1'b1;
            end
        end
    end

    // ---------------------------------------------------------------- level 2
    reg [1:0]      l2_found;
    reg [1:0]      l2_last;
    reg [2*28-1:0] l2_stamp;
    reg [2*PW-1:0] l2_payload;
    reg [3:0]      l2_lane;

    always @(posedge clk) begin
        for (j = 0; j < 2; j = j + 1) begin
            if (a_wins(l1_found[2*j], l1_last[2*j], l1_stamp[56*j +: 28],
                       l1_found[2*j+1], l1_last[2*j+1], l1_stamp[56*j+28 +: 28])) begin
                l2_found[j]            <= l1_found[2*j];
                l2_last[j]             <= l1_last[2*j];
                l2_stamp[28*j +: 28]   <= l1_stamp[56*j +: 28];
                l2_payload[PW*j +: PW] <= l1_payload[2*PW*j +: PW];
                l2_lane[2*j +: 2]      <= {1'b0, l1_lane[2*j]};
            end else begin
                l2_found[j]            <= l1_found[2*j+1];
                l2_last[j]             <= l1_last[2*j+1];
                l2_stamp[28*j +: 28]   <= l1_stamp[56*j+28 +: 28];
                l2_payload[PW*j +: PW] <= l1_payload[2*PW*j+PW +: PW];
                l2_lane[2*j +: 2]      <= {1'b1, l1_lane[2*j+1]};
            end
        end
    end

    // ---------------------------------------------------------------- level 3
    always @(posedge clk) begin
        if (a_wins(l2_found[0], l2_last[0], l2_stamp[27:0], l2_found[1], l2_last[1], l2_stamp[55:28])) begin
            best_found   <= l2_found[0];
            best_last    <= l2_last[0];
            best_stamp   <= l2_stamp[27:0];
            best_payload <= l2_payload[PW-1:0];
            best_lane    <= {1'b0, l2_lane[1:0]};
        end else begin
            best_found   <= l2_found[1];
            best_last    <= l2_last[1];
            best_stamp   <= l2_stamp[55:28];
            best_payload <= l2_payload[2*PW-1:PW];
            best_lane    <= {1'b1, l2_lane[3:2]};
        end
    end

endmodule

`default_nettype wire
