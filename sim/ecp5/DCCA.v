// Simulation model only, never read by synthesis
`timescale 1ns/1ps
module DCCA (
    input  CLKI,
    input  CE,
    output CLKO
);
    reg enabled = 1'b1;

    // CE is taken while the clock is low, so the output never glitches
    always @(negedge CLKI)
        enabled <= CE;

    assign CLKO = CLKI & enabled;
endmodule
