// Simulation model only, never read by synthesis
`timescale 1ns/1ps
module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);
    // STOP takes effect while the clock is low, so the output never glitches.
    reg stopped = 1'b0;

    always @(negedge ECLKI)
        stopped <= STOP;

    assign ECLKO = ECLKI & ~stopped;
endmodule
