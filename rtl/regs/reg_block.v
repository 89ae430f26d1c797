// ============================================================================
// reg_block.v : register-clock registers and core access bridge
// ============================================================================
`default_nettype none

module reg_block (
    input  wire        clk,
    input  wire        rst,

    input  wire        bus_valid,
    input  wire        bus_write,
    input  wire [15:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output wire        bus_accept,
    output reg         bus_done,
    output reg  [31:0] bus_rdata,

    // core access handshake
    input  wire        core_rst_reg,
    output reg         hs_req,
    output reg         hs_write,
    output reg  [15:0] hs_addr,
    output reg  [31:0] hs_wdata,
    input  wire        hs_ack,
    input  wire [31:0] hs_rdata,

    // health
    input  wire        pll_core_lock,
    input  wire        pll_tx_lock,
    input  wire        rx_clock_alive,
    input  wire        asic_reset_n,
    input  wire        link_active,
    input  wire        link_fatal,

    // interrupt sources, toggles from core_clk
    input  wire [3:0]  fallback_toggle,
    input  wire [3:0]  fenced_toggle,
    input  wire        retrained_toggle,
    input  wire        fatal_toggle,
    input  wire        ecc_corrected_toggle,

    output reg         soft_core_reset,
    output reg         retrain_toggle,
    output reg  [4:0]  delay_value,
    output reg         irq_n,
    output reg  [3:0]  status
);

    localparam [15:0] ADDR_ID            = 16'h0000;
    localparam [15:0] ADDR_VERSION       = 16'h0004;
    localparam [15:0] ADDR_SCRATCH       = 16'h0008;
    localparam [15:0] ADDR_ACCESS_STATUS = 16'h000C;
    localparam [15:0] ADDR_CONTROL       = 16'h0010;
    localparam [15:0] ADDR_HEALTH        = 16'h0014;
    localparam [15:0] ADDR_INT_STATUS    = 16'h0020;
    localparam [15:0] ADDR_INT_ENABLE    = 16'h0024;

    localparam [31:0] ID_VALUE      = 32'h4D50_4F31;
    localparam [31:0] VERSION_VALUE = 32'h0001_0000;

    // ---------------------------------------------------------------- synchronizers
    (* async_reg = "true" *) reg [1:0]  ack_sync;
    (* async_reg = "true" *) reg [1:0]  asic_sync;
    (* async_reg = "true" *) reg [1:0]  active_sync;
    (* async_reg = "true" *) reg [1:0]  fatal_sync;
    (* async_reg = "true" *) reg [10:0] event_meta;
    reg [10:0] event_sync;
    reg [10:0] event_seen;

    wire [10:0] event_toggle = {ecc_corrected_toggle, fatal_toggle, retrained_toggle,
                                fenced_toggle, fallback_toggle};

    always @(posedge clk) begin
        ack_sync    <= {ack_sync[0], hs_ack};
        asic_sync   <= {asic_sync[0], asic_reset_n};
        active_sync <= {active_sync[0], link_active};
        fatal_sync  <= {fatal_sync[0], link_fatal};
        event_meta  <= event_toggle;
        event_sync  <= event_meta;
    end

    // ---------------------------------------------------------------- address decode
    wire core_space = (bus_addr[15:8] == 8'h01) ||
                      (bus_addr[15:8] == 8'h00 && bus_addr[7:0] >= 8'h30 && bus_addr[7:0] <= 8'h48);

    // ---------------------------------------------------------------- registers
    reg [31:0] scratch;
    reg [1:0]  access_status;
    reg [11:0] int_status;
    reg [11:0] int_enable;
    reg        core_rst_seen;

    wire [31:0] health = {25'd0, fatal_sync[1], active_sync[1], !asic_sync[1],
                          core_rst_reg, rx_clock_alive, pll_tx_lock, pll_core_lock};

    reg [31:0] local_data;

    always @(*) begin
        case (bus_addr)
            ADDR_ID:            local_data = ID_VALUE;
            ADDR_VERSION:       local_data = VERSION_VALUE;
            ADDR_SCRATCH:       local_data = scratch;
            ADDR_ACCESS_STATUS: local_data = {30'd0, access_status};
            ADDR_CONTROL:       local_data = {19'd0, delay_value, 8'd0};
            ADDR_HEALTH:        local_data = health;
            ADDR_INT_STATUS:    local_data = {20'd0, int_status};
            ADDR_INT_ENABLE:    local_data = {20'd0, int_enable};
            default:            local_data = 32'd0;
        endcase
    end

    // ---------------------------------------------------------------- access sequencer
    localparam [1:0] IDLE      = 2'd0;
    localparam [1:0] ACK_CLEAR = 2'd1;
    localparam [1:0] ACK_WAIT  = 2'd2;

    reg [1:0] state;

    // The handshake half is cleared while core_clk is in reset, together
    // with the core half, so a held request never meets a stale acknowledge.
    wire hs_clear = rst || core_rst_reg;

    assign bus_accept = bus_valid && (state == IDLE) && !bus_done;

    wire local_write = bus_accept && bus_write && !core_space;
    wire busy_now    = bus_accept && core_space && core_rst_reg;
    wire answer_take = (state == ACK_WAIT) && ack_sync[1] && !core_rst_reg;

    always @(posedge clk) begin
        if (rst) begin
            bus_done        <= 1'b0;
            bus_rdata       <= 32'd0;
            scratch         <= 32'd0;
            access_status   <= 2'd0;
            delay_value     <= 5'd0;
            int_enable      <= 12'd0;
            soft_core_reset <= 1'b0;
            state           <= IDLE;
        end else begin
            bus_done        <= 1'b0;
            soft_core_reset <= 1'b0;

            // local registers
            if (bus_accept && !core_space) begin
                bus_done  <= 1'b1;
                bus_rdata <= bus_write ? 32'd0 : local_data;
            end

            if (local_write) begin
                case (bus_addr)
                    ADDR_SCRATCH:    scratch <= bus_wdata;
                    ADDR_CONTROL: begin
                        soft_core_reset <= bus_wdata[0];
                        delay_value     <= bus_wdata[12:8];
                    end
                    ADDR_INT_ENABLE: int_enable <= bus_wdata[11:0];
                    default: ;
                endcase
            end

            // core registers, answered busy while core_clk is in reset
            case (state)
                IDLE: begin
                    if (busy_now) begin
                        bus_done      <= 1'b1;
                        bus_rdata     <= 32'hFFFF_FFFF;
                        access_status <= {bus_write, 1'b1};
                    end else if (bus_accept && core_space) begin
                        state <= ACK_CLEAR;
                    end
                end
                ACK_CLEAR, ACK_WAIT: begin
                    if (core_rst_reg) begin
                        bus_done      <= 1'b1;
                        bus_rdata     <= 32'hFFFF_FFFF;
                        access_status <= {hs_write, 1'b1};
                        state         <= IDLE;
                    end else if (state == ACK_CLEAR) begin
                        if (!ack_sync[1])
                            state <= ACK_WAIT;
                    end else if (answer_take) begin
                        bus_done      <= 1'b1;
                        bus_rdata     <= hs_write ? 32'd0 : hs_rdata;
                        access_status <= 2'd0;
                        state         <= IDLE;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // ---------------------------------------------------------------- handshake request
    always @(posedge clk) begin
        if (hs_clear)
            hs_req <= 1'b0;
        else if (state == ACK_CLEAR && !ack_sync[1])
            hs_req <= 1'b1;
        else if (state == ACK_WAIT && ack_sync[1])
            hs_req <= 1'b0;
    end

    // The request fields carry no reset. The core half can still see the old
    // request for two cycles after a reset clears it, and must then find the
    // fields unchanged.
    always @(posedge clk) begin
        if (!hs_clear && state == IDLE && bus_accept && core_space) begin
            hs_write <= bus_write;
            hs_addr  <= bus_addr;
            hs_wdata <= bus_wdata;
        end
    end

    // ---------------------------------------------------------------- retrain request
    // The toggle carries no reset, so no reset can be taken for a request
    // on the core side.
    initial retrain_toggle = 1'b0;

    always @(posedge clk)
        if (!rst && local_write && bus_addr == ADDR_CONTROL && bus_wdata[1])
            retrain_toggle <= !retrain_toggle;

    // ---------------------------------------------------------------- interrupts
    wire [10:0] event_edge = event_sync ^ event_seen;

    always @(posedge clk) begin
        if (rst) begin
            event_seen    <= event_sync;
            core_rst_seen <= core_rst_reg;
            int_status    <= 12'd0;
        end else begin
            event_seen    <= event_sync;
            core_rst_seen <= core_rst_reg;

            if (local_write && bus_addr == ADDR_INT_STATUS)
                int_status <= (int_status & ~bus_wdata[11:0]) |
                              {event_edge[10], core_rst_seen && !core_rst_reg, event_edge[9:0]};
            else
                int_status <= int_status |
                              {event_edge[10], core_rst_seen && !core_rst_reg, event_edge[9:0]};
        end
    end

    // ---------------------------------------------------------------- pins
    // irq_n and status take rst without a clock edge, because a board reset
    // or a lost PLL_CORE lock stops clk while rst is held.
    // status: [0] both PLLs locked [1] link active [2] core running [3] interrupt pending
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            irq_n  <= 1'b1;
            status <= 4'd0;
        end else begin
            irq_n  <= !(|(int_status & int_enable));
            status <= {!irq_n, !core_rst_reg, active_sync[1], pll_core_lock && pll_tx_lock};
        end
    end

endmodule

`default_nettype wire
