// Behavioural model of the ECP5 PLL
//
// The outputs are rebuilt on every reference window of CLKI_DIV input periods,
// so they follow a drifting input edge for edge. Only CLKOP feedback and output
// counts that are whole numbers per window are modelled. LOCK rises after
// LOCK_WINDOWS steady windows and falls as soon as the reference stops.
`timescale 1ps/1ps

// Power-up values stand in for the reset at configuration.
// verilator lint_off PROCASSINIT
// Cell parameters the model ignores are kept so device instances elaborate.
// verilator lint_off UNUSEDPARAM
// Edge times are stored with blocking assignments so the watchdog reads them at once.
// verilator lint_off BLKSEQ
// Delays are computed at run time from taps or the measured reference.
// verilator lint_off ZERODLY
module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 7,
    parameter integer CLKOS_CPHASE = 7,
    parameter integer CLKOS2_CPHASE = 7,
    parameter integer CLKOS3_CPHASE = 7,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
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
    output reg  CLKOP = 1'b0,
    output reg  CLKOS = 1'b0,
    output reg  CLKOS2 = 1'b0,
    output reg  CLKOS3 = 1'b0,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    localparam integer LOCK_WINDOWS = 16;
    localparam integer VCO_PER_WINDOW = CLKFB_DIV * CLKOP_DIV;

    // Output cycles per reference window
    localparam integer OP_CYCLES = VCO_PER_WINDOW / CLKOP_DIV;
    localparam integer OS_CYCLES = VCO_PER_WINDOW / CLKOS_DIV;
    localparam integer OS2_CYCLES = VCO_PER_WINDOW / CLKOS2_DIV;
    localparam integer OS3_CYCLES = VCO_PER_WINDOW / CLKOS3_DIV;

    // Phase offsets in eighths of a VCO period
    localparam integer OP_PHASE = 8 * (CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE;
    localparam integer OS_PHASE = 8 * (CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE;
    localparam integer OS2_PHASE = 8 * (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE;
    localparam integer OS3_PHASE = 8 * (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE;

    initial begin
        if (FEEDBK_PATH != "CLKOP"
                || (CLKOS_ENABLE == "ENABLED" && VCO_PER_WINDOW % CLKOS_DIV != 0)
                || (CLKOS2_ENABLE == "ENABLED" && VCO_PER_WINDOW % CLKOS2_DIV != 0)
                || (CLKOS3_ENABLE == "ENABLED" && VCO_PER_WINDOW % CLKOS3_DIV != 0)
                || OP_PHASE < 0 || OS_PHASE < 0 || OS2_PHASE < 0 || OS3_PHASE < 0
                || 2 * OP_PHASE >= 8 * CLKOP_DIV || 2 * OS_PHASE >= 8 * CLKOS_DIV
                || 2 * OS2_PHASE >= 8 * CLKOS2_DIV || 2 * OS3_PHASE >= 8 * CLKOS3_DIV) begin
            $display("EHXPLLL %m: settings outside the model");
            $finish;
        end
    end

    // Reference windows and lock
    realtime last_start = 0.0;
    realtime window = 0.0;
    realtime last_edge = 0.0;
    integer  divider = 0;
    integer  steady = 0;
    reg      window_start = 1'b0;
    reg      locked = 1'b0;
    reg      stale = 1'b0;

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            locked <= 1'b0;
            steady <= 0;
            divider <= 0;
        end else begin
            last_edge = $realtime;
            if (divider == CLKI_DIV - 1) begin
                divider <= 0;
                if (window > 0.0 && $realtime - last_start < 1.01 * window
                        && $realtime - last_start > 0.99 * window) begin
                    if (steady < LOCK_WINDOWS)
                        steady <= steady + 1;
                    else
                        locked <= 1'b1;
                end else begin
                    steady <= 0;
                    locked <= 1'b0;
                end
                window = $realtime - last_start;
                last_start = $realtime;
                window_start <= ~window_start;
            end else begin
                divider <= divider + 1;
            end
        end
    end

    // Loss of reference drops LOCK within half a window
    always begin
        #(window > 0.0 ? window / 2.0 : 1000.0);
        stale <= window > 0.0 && $realtime - last_edge > 1.5 * window / CLKI_DIV;
    end

    assign LOCK = locked & ~stale;

    // Outputs, one process each, running while locked
    always @(window_start) begin : op_run
        integer k;
        if (LOCK && CLKOP_ENABLE == "ENABLED") begin
            #(window * OP_PHASE / (8.0 * VCO_PER_WINDOW));
            for (k = 0; k < OP_CYCLES; k = k + 1) begin
                CLKOP = 1'b1;
                #(window / (2.0 * OP_CYCLES));
                CLKOP = 1'b0;
                if (k < OP_CYCLES - 1)
                    #(window / (2.0 * OP_CYCLES));
            end
        end
    end

    always @(window_start) begin : os_run
        integer k;
        if (LOCK && CLKOS_ENABLE == "ENABLED") begin
            #(window * OS_PHASE / (8.0 * VCO_PER_WINDOW));
            for (k = 0; k < OS_CYCLES; k = k + 1) begin
                CLKOS = 1'b1;
                #(window / (2.0 * OS_CYCLES));
                CLKOS = 1'b0;
                if (k < OS_CYCLES - 1)
                    #(window / (2.0 * OS_CYCLES));
            end
        end
    end

    always @(window_start) begin : os2_run
        integer k;
        if (LOCK && CLKOS2_ENABLE == "ENABLED") begin
            #(window * OS2_PHASE / (8.0 * VCO_PER_WINDOW));
            for (k = 0; k < OS2_CYCLES; k = k + 1) begin
                CLKOS2 = 1'b1;
                #(window / (2.0 * OS2_CYCLES));
                CLKOS2 = 1'b0;
                if (k < OS2_CYCLES - 1)
                    #(window / (2.0 * OS2_CYCLES));
            end
        end
    end

    always @(window_start) begin : os3_run
        integer k;
        if (LOCK && CLKOS3_ENABLE == "ENABLED") begin
            #(window * OS3_PHASE / (8.0 * VCO_PER_WINDOW));
            for (k = 0; k < OS3_CYCLES; k = k + 1) begin
                CLKOS3 = 1'b1;
                #(window / (2.0 * OS3_CYCLES));
                CLKOS3 = 1'b0;
                if (k < OS3_CYCLES - 1)
                    #(window / (2.0 * OS3_CYCLES));
            end
        end
    end

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = CLKOP;

    wire unused = &{CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
                    STDBY, PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};

endmodule
