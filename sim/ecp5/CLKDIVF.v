// Simulation model only, never read by synthesis
`timescale 1ns/1ps
module CLKDIVF (
    input  CLKI,
    input  RST,
    input  ALIGNWD,
    output reg CDIVX
);
    parameter GSR = "DISABLED";
    parameter DIV = "2.0";

    reg align_seen = 1'b0;
    reg slip = 1'b0;

    initial begin
        CDIVX = 1'b0;
        if (DIV != "2.0")
            $display("ERROR CLKDIVF model supports DIV \"2.0\" only");
    end

    // ALIGNWD holds the output for one CLKI cycle, slipping it by one
    // edge-clock period.
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            CDIVX <= 1'b0;
            align_seen <= 1'b0;
            slip <= 1'b0;
        end else begin
            align_seen <= ALIGNWD;
            if (ALIGNWD && !align_seen && !slip)
                slip <= 1'b1;
            else begin
                slip <= 1'b0;
                CDIVX <= ~CDIVX;
            end
        end
    end
endmodule
