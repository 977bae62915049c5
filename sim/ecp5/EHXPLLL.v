// Simulation model only, never read by synthesis
`timescale 1ns/1ps
module EHXPLLL (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output reg CLKOP,
    output reg CLKOS,
    output reg CLKOS2,
    output reg CLKOS3,
    output reg LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);
    parameter CLKI_DIV = 1;
    parameter CLKFB_DIV = 1;
    parameter CLKOP_DIV = 8;
    parameter CLKOS_DIV = 8;
    parameter CLKOS2_DIV = 8;
    parameter CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter CLKOP_CPHASE = 0;
    parameter CLKOS_CPHASE = 0;
    parameter CLKOS2_CPHASE = 0;
    parameter CLKOS3_CPHASE = 0;
    parameter CLKOP_FPHASE = 0;
    parameter CLKOS_FPHASE = 0;
    parameter CLKOS2_FPHASE = 0;
    parameter CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter PLL_LOCK_MODE = 0;
    parameter PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";

    // The feedback is taken as CLKOP whatever FEEDBK_PATH says, so
    // f(CLKOP) = f(CLKI) * CLKFB_DIV / CLKI_DIV and f(VCO) = f(CLKOP) * CLKOP_DIV.
    // Each output is delayed by (CPHASE + FPHASE / 8) VCO periods from a
    // common reference, so outputs with equal phase settings are aligned.
    // LOCK rises after LOCK_CYCLES reference cycles without a reset.
    localparam integer LOCK_CYCLES = 16;

    realtime last_edge = 0.0;
    realtime input_period = 0.0;
    realtime vco_period = 0.0;
    integer stable_cycles = 0;
    reg running = 1'b0;

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = CLKOP;

    initial begin
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK = 1'b0;
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            stable_cycles = 0;
            running = 1'b0;
            LOCK = 1'b0;
        end else begin
            if (last_edge > 0.0)
                input_period = $realtime - last_edge;
            last_edge = $realtime;
            if (input_period > 0.0) begin
                vco_period = input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
                if (stable_cycles < LOCK_CYCLES)
                    stable_cycles = stable_cycles + 1;
                if (stable_cycles == 2)
                    running = 1'b1;
                if (stable_cycles == LOCK_CYCLES)
                    LOCK = 1'b1;
            end
        end
    end

    // Edges are placed on absolute times from the reference edge, so the
    // 1 ps rounding of each delay never accumulates into drift.
    realtime reference = 0.0;

    always @(posedge running)
        reference = $realtime;

    task automatic run_output(input integer divider, input integer cphase, input integer fphase,
                              input integer which);
        realtime half;
        realtime next_edge;
        reg level;
        begin
            half = vco_period * divider / 2.0;
            next_edge = reference + vco_period * (cphase + fphase / 8.0);
            level = 1'b1;
            while (running) begin
                if (next_edge > $realtime)
                    #(next_edge - $realtime);
                case (which)
                    0: CLKOP = level;
                    1: CLKOS = level;
                    2: CLKOS2 = level;
                    default: CLKOS3 = level;
                endcase
                level = ~level;
                next_edge = next_edge + half;
            end
            case (which)
                0: CLKOP = 1'b0;
                1: CLKOS = 1'b0;
                2: CLKOS2 = 1'b0;
                default: CLKOS3 = 1'b0;
            endcase
        end
    endtask

    always begin
        wait (running);
        if (CLKOP_ENABLE == "ENABLED")
            run_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);
        else
            wait (!running);
    end

    always begin
        wait (running);
        if (CLKOS_ENABLE == "ENABLED")
            run_output(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 1);
        else
            wait (!running);
    end

    always begin
        wait (running);
        if (CLKOS2_ENABLE == "ENABLED")
            run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
        else
            wait (!running);
    end

    always begin
        wait (running);
        if (CLKOS3_ENABLE == "ENABLED")
            run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);
        else
            wait (!running);
    end
endmodule
