// Simulation model only, never read by synthesis
`timescale 1ns/1ps
module ODDRX1F (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output reg Q
);
    parameter GSR = "ENABLED";

    // D0 leaves while SCLK is high, D1 while it is low
    reg held = 1'b0;

    initial Q = 1'b0;

    always @(SCLK or posedge RST) begin
        if (RST) begin
            held <= 1'b0;
            Q <= 1'b0;
        end else if (SCLK === 1'b1) begin
            held <= D1;
            Q <= D0;
        end else if (SCLK === 1'b0) begin
            Q <= held;
        end
    end
endmodule
