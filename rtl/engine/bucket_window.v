// ============================================================================
// bucket_window.v : head window of one bucket
// ============================================================================
`default_nettype none

// Entry layout on the load bus: comm [99:84], src [83:68], tag [67:37],
// stamp [36:9], slot [8:0].

module bucket_window #(
    parameter WINDOW_DEPTH = 4
) (
    input  wire        clk,
    input  wire        clear,

    // load and removal
    input  wire        load,
    input  wire        load_fresh,
    input  wire        load_bad,
    input  wire [2:0]  load_index,
    input  wire [99:0] load_entry,
    input  wire        remove,
    input  wire [2:0]  remove_index,

    // search key
    input  wire        lane_on,
    input  wire        key_all,
    input  wire        key_any_src,
    input  wire        key_any_tag,
    input  wire [15:0] key_comm,
    input  wire [15:0] key_src,
    input  wire [30:0] key_tag,

    // candidate from behind the window
    input  wire        walk_found,
    input  wire [27:0] walk_stamp,
    input  wire [8:0]  walk_slot,
    input  wire [8:0]  walk_pos,
    input  wire        barrier_on,

    // lane candidate
    output reg         cand_found,
    output reg         cand_barrier,
    output reg         cand_window,
    output reg         cand_last,
    output reg  [27:0] cand_stamp,
    output reg  [8:0]  cand_slot,
    output reg  [2:0]  cand_index,
    output reg  [8:0]  cand_pos,
    output reg         window_found,

    // occupancy
    output wire [3:0]  occupancy,
    output reg  [2:0]  free_index,
    output wire        has_bad
);

    localparam W = WINDOW_DEPTH;

    function [3:0] count_bits;
        input [W-1:0] bits;
        integer c;
        begin
            count_bits = 4'd0;
            for (c = 0; c < W; c = c + 1)
                count_bits = count_bits + {3'd0, bits[c]};
        end
    endfunction

    wire [100*W-1:0] entry;
    wire [W*W-1:0]   older;
    wire [W-1:0]     valid;
    wire [W-1:0]     bad;
    wire [W-1:0]     hit;
    reg  [27:0]      newest_stamp;
    reg  [W-1:0]     match;

    // ---------------------------------------------------------------- slots
    genvar g;
    generate
        for (g = 0; g < W; g = g + 1) begin : g_slot
            reg  [99:0] slot_entry;
            reg         slot_valid;
            reg         slot_bad;
            reg  [W-1:0] slot_older;
            // A one-entry window is always loaded at index 0.
            wire        slot_load = load && (W == 1 || load_index == g);

            always @(posedge clk) begin
                if (slot_load) begin
                    slot_entry <= load_entry;
                    slot_bad   <= load_bad;
                end

                if (clear)
                    slot_valid <= 1'b0;
                else if (slot_load)
                    slot_valid <= 1'b1;
                else if (remove && remove_index == g)
                    slot_valid <= 1'b0;
            end

            // ages: a fresh entry is younger than every other slot
            integer j;
            always @(posedge clk) begin
                for (j = 0; j < W; j = j + 1) begin
                    if (load && load_fresh && load_index == g)
                        slot_older[j] <= 1'b0;
                    else if (load && load_fresh && load_index == j[2:0])
                        slot_older[j] <= 1'b1;
                end
            end

            assign entry[100*g +: 100] = slot_entry;
            assign older[W*g +: W]     = slot_older;
            assign valid[g]            = slot_valid;
            assign bad[g]              = slot_bad;

            assign hit[g] = slot_valid && (key_all ||
                            (!slot_bad && slot_entry[99:84] == key_comm &&
                             (key_any_src || slot_entry[83:68] == key_src) &&
                             (key_any_tag || slot_entry[67:37] == key_tag)));
        end
    endgenerate

    // A one-entry window's newest stamp is the stamp of its entry.
    generate
        if (W == 1) begin : g_newest_entry
            always @(*)
                newest_stamp = entry[36:9];
        end else begin : g_newest_load
            always @(posedge clk)
                if (load)
                    newest_stamp <= load_entry[36:9];
        end
    endgenerate

    // ---------------------------------------------------------------- compare stage
    // The store restarts its settle count in every load cycle, so a loaded
    // slot is compared from the next cycle on.
    always @(posedge clk)
        match <= hit;

    // ---------------------------------------------------------------- first match
    reg [W-1:0] first;
    reg [W-1:0] ahead;
    reg [27:0] first_stamp;
    reg [8:0]  first_slot;
    reg [2:0]  first_index;
    reg [3:0]  first_pos;

    integer i, k;
    always @(*) begin
        for (i = 0; i < W; i = i + 1) begin
            first[i] = match[i];
            for (k = 0; k < W; k = k + 1)
                if (k != i && match[k] && older[W*k+i])
                    first[i] = 1'b0;
        end

        first_stamp = 28'd0;
        first_slot  = 9'd0;
        first_index = 3'd0;
        ahead       = {W{1'b0}};
        for (i = 0; i < W; i = i + 1) begin
            if (first[i]) begin
                first_stamp = first_stamp | entry[100*i+9 +: 28];
                first_slot  = first_slot | entry[100*i +: 9];
                first_index = first_index | i[2:0];
            end
            for (k = 0; k < W; k = k + 1)
                if (k != i && first[i] && older[W*k+i])
                    ahead[k] = 1'b1;
        end

        first_pos = count_bits(ahead & valid);
    end

    // ---------------------------------------------------------------- lane candidate
    // Without a window match, a bucket whose chain continues offers the stamp
    // of its newest window entry as a barrier. Everything behind the window
    // is newer, so only a winning barrier makes a walk of the chain necessary.
    // A bad entry, which only a drain matches, has no stamp to trust and is
    // marked to be taken last.
    always @(posedge clk) begin
        window_found <= lane_on && match != {W{1'b0}};
        cand_window  <= 1'b0;
        cand_barrier <= 1'b0;
        cand_last    <= 1'b0;
        cand_index   <= first_index;
        if (lane_on && match != {W{1'b0}}) begin
            cand_found  <= 1'b1;
            cand_window <= 1'b1;
            cand_last   <= (first & bad) != {W{1'b0}};
            cand_stamp  <= W == 1 ? entry[36:9] : first_stamp;
            cand_slot   <= W == 1 ? entry[8:0] : first_slot;
            cand_pos    <= {5'd0, first_pos};
        end else if (lane_on && walk_found) begin
            cand_found  <= 1'b1;
            cand_stamp  <= walk_stamp;
            cand_slot   <= walk_slot;
            cand_pos    <= walk_pos;
        end else if (lane_on && barrier_on) begin
            cand_found   <= 1'b1;
            cand_barrier <= 1'b1;
            cand_stamp   <= newest_stamp;
            cand_slot    <= walk_slot;
            cand_pos     <= walk_pos;
        end else begin
            cand_found  <= 1'b0;
            cand_stamp  <= newest_stamp;
            cand_slot   <= walk_slot;
            cand_pos    <= walk_pos;
        end
    end

    // ---------------------------------------------------------------- occupancy
    assign occupancy = count_bits(valid);

    always @(*) begin
        free_index = 3'd0;
        for (i = W - 1; i >= 0; i = i - 1)
            if (!valid[i])
                free_index = i[2:0];
    end

    assign has_bad = (valid & bad) != {W{1'b0}};

endmodule

`default_nettype wire
