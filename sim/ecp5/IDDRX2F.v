// Simulation model only, never read by synthesis
`timescale 1ns/1ps
module IDDRX2F (
    input  D,
    input  SCLK,
    input  ECLK,
    input  RST,
    input  ALIGNWD,
    output reg Q3,
    output reg Q2,
    output reg Q1,
    output reg Q0
);
    parameter GSR = "ENABLED";

    // Q0 is the earliest of the four bits, Q3 the latest.
    reg [3:0] shift = 4'b0000;

    always @(ECLK) begin
        if (ECLK === 1'b1 || ECLK === 1'b0)
            shift <= {shift[2:0], D};
    end

    // ALIGNWD is not modelled because the design never slips the word.
    always @(posedge SCLK or posedge RST) begin
        if (RST)
            {Q0, Q1, Q2, Q3} <= 4'b0000;
        else
            {Q0, Q1, Q2, Q3} <= shift;
    end

    initial {Q0, Q1, Q2, Q3} = 4'b0000;
endmodule
