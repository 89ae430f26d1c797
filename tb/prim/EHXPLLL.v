// ============================================================================
// EHXPLLL.v : behavioural ECP5 PLL for simulation
// ============================================================================
`timescale 1ps/1ps

// Output frequency follows the divider parameters from the measured CLKI
// period. Feedback is taken as internal from the output named by FEEDBK_PATH,
// so CLKFB is not used. Phase of an output is
// ((CPHASE - (DIV - 1)) + FPHASE / 8) VCO periods after its zero phase.
// LOCK rises LOCK_DELAY_PS after the input has been stable for four periods,
// which is far shorter than the silicon lock time to keep runs short.
module EHXPLLL #(
    parameter integer CLKI_DIV         = 1,
    parameter integer CLKFB_DIV        = 1,
    parameter integer CLKOP_DIV        = 8,
    parameter integer CLKOS_DIV        = 8,
    parameter integer CLKOS2_DIV       = 8,
    parameter integer CLKOS3_DIV       = 8,
    parameter         CLKOP_ENABLE     = "ENABLED",
    parameter         CLKOS_ENABLE     = "DISABLED",
    parameter         CLKOS2_ENABLE    = "DISABLED",
    parameter         CLKOS3_ENABLE    = "DISABLED",
    parameter integer CLKOP_CPHASE     = 0,
    parameter integer CLKOS_CPHASE     = 0,
    parameter integer CLKOS2_CPHASE    = 0,
    parameter integer CLKOS3_CPHASE    = 0,
    parameter integer CLKOP_FPHASE     = 0,
    parameter integer CLKOS_FPHASE     = 0,
    parameter integer CLKOS2_FPHASE    = 0,
    parameter integer CLKOS3_FPHASE    = 0,
    parameter         FEEDBK_PATH      = "CLKOP",
    parameter         CLKOP_TRIM_POL   = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter         CLKOS_TRIM_POL   = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter         OUTDIVIDER_MUXA  = "DIVA",
    parameter         OUTDIVIDER_MUXB  = "DIVB",
    parameter         OUTDIVIDER_MUXC  = "DIVC",
    parameter         OUTDIVIDER_MUXD  = "DIVD",
    parameter integer PLL_LOCK_MODE    = 0,
    parameter integer PLL_LOCK_DELAY   = 200,
    parameter         STDBY_ENABLE     = "DISABLED",
    parameter         REFIN_RESET      = "DISABLED",
    parameter         SYNC_ENABLE      = "DISABLED",
    parameter         INT_LOCK_STICKY  = "ENABLED",
    parameter         DPHASE_SOURCE    = "DISABLED",
    parameter         PLLRST_ENA       = "DISABLED",
    parameter         INTFB_WAKE       = "DISABLED",
    parameter real    LOCK_DELAY_PS    = 2000000.0
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output reg  INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;

    // ---------------------------------------------------------------- input period
    real    last_edge;
    real    in_period;
    real    locked_period;
    integer stable_edges;
    reg     running;
    real    t_base;
    real    t_vco;
    integer epoch;
    reg     disturbed;
    real    shift_ps = 0.0;

    initial begin
        CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0;
        LOCK = 1'b0; INTLOCK = 1'b0;
        last_edge = -1.0; in_period = 0.0; locked_period = 0.0;
        stable_edges = 0; running = 1'b0; t_base = 0.0; t_vco = 1.0; epoch = 0;
        disturbed = 1'b0;
    end

    function real feedback_div_period(input real period_in);
        real f_out;
        begin
            f_out = CLKFB_DIV * 1.0 / (period_in * CLKI_DIV);
            if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")
                feedback_div_period = 1.0 / (f_out * CLKOS_DIV);
            else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
                feedback_div_period = 1.0 / (f_out * CLKOS2_DIV);
            else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")
                feedback_div_period = 1.0 / (f_out * CLKOS3_DIV);
            else
                feedback_div_period = 1.0 / (f_out * CLKOP_DIV);
        end
    endfunction

    function real rel_diff(input real a, input real b);
        rel_diff = (a > b) ? (a - b) / b : (b - a) / b;
    endfunction

    task lose_lock;
        begin
            running      = 1'b0;
            stable_edges = 0;
            LOCK         = 1'b0;
            INTLOCK      = 1'b0;
        end
    endtask

    always @(posedge CLKI or posedge RST) begin
        if (RST || disturbed) begin
            lose_lock();
            last_edge = -1.0;
        end else begin
            if (last_edge >= 0.0) begin
                in_period = $realtime - last_edge;
                if (running && rel_diff(in_period, locked_period) > 0.005) begin
                    lose_lock();
                end else if (!running) begin
                    stable_edges = stable_edges + 1;
                    if (stable_edges >= 4) begin
                        locked_period = in_period;
                        t_vco         = feedback_div_period(in_period);
                        t_base        = $realtime + t_vco;
                        epoch         = epoch + 1;
                        running       = 1'b1;
                    end
                end
            end
            last_edge = $realtime;
        end
    end

    // ---------------------------------------------------------------- input loss
    initial forever begin
        #(1000.0);
        if (running && last_edge >= 0.0 && ($realtime - last_edge) > 4.0 * locked_period) begin
            lose_lock();
            last_edge = -1.0;
        end
    end

    // ---------------------------------------------------------------- test hooks
    // The reference is treated as lost for length_ps, so the outputs stop and
    // LOCK drops, then the loop locks again. shift_ps delays every output
    // edge, which sets this loop's phase against another one on the same
    // reference; it is set before the first lock.
    task disturb(input real length_ps);
        begin
            disturbed = 1'b1;
            lose_lock();
            #(length_ps);
            disturbed = 1'b0;
        end
    endtask

    // ---------------------------------------------------------------- lock
    initial forever begin : lock_timer
        integer my_epoch;
        wait (running);
        my_epoch = epoch;
        #(LOCK_DELAY_PS);
        if (running && epoch == my_epoch) begin
            LOCK    = 1'b1;
            INTLOCK = 1'b1;
        end
        wait (!running || epoch != my_epoch);
    end

    // ---------------------------------------------------------------- outputs
    function real phase_of(input integer cphase, input integer fphase, input integer div);
        phase_of = ((cphase - (div - 1)) + fphase / 8.0) * t_vco;
    endfunction

    // ENCLKOP..ENCLKOS3 act only with dynamic clock enables, which are not
    // modelled, so the ENABLE parameters alone select the outputs.
    function enabled(input integer which);
        case (which)
            0: enabled = (CLKOP_ENABLE  == "ENABLED");
            1: enabled = (CLKOS_ENABLE  == "ENABLED");
            2: enabled = (CLKOS2_ENABLE == "ENABLED");
            default: enabled = (CLKOS3_ENABLE == "ENABLED");
        endcase
    endfunction

    task automatic run_output(input integer which, input integer div, input integer cphase, input integer fphase);
        real    period;
        real    phase;
        real    t;
        integer n;
        integer my_epoch;
        begin
            wait (running);
            my_epoch = epoch;
            period   = t_vco * div;
            phase    = phase_of(cphase, fphase, div);
            while (phase < 0.0) phase = phase + period;
            n = 0;
            while (running && epoch == my_epoch) begin
                t = t_base + phase + shift_ps + n * period;
                if (t > $realtime) #(t - $realtime);
                if (running && epoch == my_epoch && enabled(which) && STDBY !== 1'b1)
                    set_output(which, 1'b1);
                t = t + period / 2.0;
                if (t > $realtime) #(t - $realtime);
                set_output(which, 1'b0);
                n = n + 1;
            end
        end
    endtask

    task set_output(input integer which, input value);
        case (which)
            0: CLKOP  = value;
            1: CLKOS  = value;
            2: CLKOS2 = value;
            default: CLKOS3 = value;
        endcase
    endtask

    initial forever run_output(0, CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE);
    initial forever run_output(1, CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE);
    initial forever run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
    initial forever run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

endmodule
