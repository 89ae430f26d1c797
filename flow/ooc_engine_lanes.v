// ============================================================================
// ooc_engine_lanes.v : engine with the lanes, for timing alone
// ============================================================================
`default_nettype none

module ooc_engine_lanes (
    input  wire         clk,
    input  wire         rst,
    input  wire         op_valid,
    output wire         op_ready,
    input  wire [87:0]  op_data,
    output wire         op_retired,
    output wire         res_valid,
    input  wire         res_ready,
    output wire [106:0] res_data,
    output wire [1:0]   mode,
    output wire         busy_drain,
    output wire [12:0]  unexpected_count,
    output wire [10:0]  posted_count,
    output wire [7:0]   event_pulses,
    output wire [7:0]   search_depth,
    output wire         search_depth_valid,
    input  wire [3:0]   inject_sel,
    input  wire [2:0]   inject_group,
    input  wire         inject_double,
    input  wire         inject_arm,
    input  wire         fence_all
);

    engine #(.ENGINE_ID(0), .BUCKET_SIDE(1)) u_engine (
        .clk                (clk),
        .rst                (rst),
        .op_valid           (op_valid),
        .op_ready           (op_ready),
        .op_data            (op_data),
        .op_retired         (op_retired),
        .res_valid          (res_valid),
        .res_ready          (res_ready),
        .res_data           (res_data),
        .mode               (mode),
        .busy_drain         (busy_drain),
        .unexpected_count   (unexpected_count),
        .posted_count       (posted_count),
        .event_pulses       (event_pulses),
        .search_depth       (search_depth),
        .search_depth_valid (search_depth_valid),
        .inject_sel         (inject_sel),
        .inject_group       (inject_group),
        .inject_double      (inject_double),
        .inject_arm         (inject_arm),
        .fence_all          (fence_all)
    );

endmodule

`default_nettype wire
