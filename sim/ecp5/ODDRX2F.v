// Simulation model only, never read by synthesis
`timescale 1ns/1ps
module ODDRX2F (
    input  SCLK,
    input  ECLK,
    input  RST,
    input  D3,
    input  D2,
    input  D1,
    input  D0,
    output reg Q
);
    parameter GSR = "ENABLED";

    // D0 leaves first. The word is taken on the ECLK rising edge at which
    // SCLK rises, so SCLK must come from a CLKDIVF on the same ECLK.
    reg [3:0] word = 4'b0000;
    reg [1:0] slot = 2'd0;

    initial Q = 1'b0;

    always @(ECLK or posedge RST) begin
        if (RST) begin
            word <= 4'b0000;
            slot <= 2'd0;
            Q <= 1'b0;
        end else if (ECLK === 1'b1) begin
            if (SCLK == 1'b0) begin
                word <= {D0, D1, D2, D3};
                Q <= D0;
                slot <= 2'd1;
            end else begin
                Q <= word[1];
                slot <= 2'd3;
            end
        end else if (ECLK === 1'b0) begin
            if (slot == 2'd1)
                Q <= word[2];
            else
                Q <= word[0];
        end
    end
endmodule
