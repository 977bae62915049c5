// Simulation model only, never read by synthesis
`timescale 1ns/1ps
module DELAYF (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output reg Z,
    output CFLAG
);
    parameter DEL_MODE = "USER_DEFINED";
    parameter DEL_VALUE = 0;

    // 25 ps per tap, 128 taps. Modes other than USER_DEFINED start at tap 0.
    localparam integer START = DEL_MODE == "USER_DEFINED" ? DEL_VALUE : 0;
    integer taps = START;

    initial Z = 1'b0;

    always @(negedge LOADN)
        taps = START;

    always @(posedge MOVE) begin
        if (LOADN) begin
            if (DIRECTION && taps > 0)
                taps = taps - 1;
            else if (!DIRECTION && taps < 127)
                taps = taps + 1;
        end
    end

    assign CFLAG = DIRECTION ? taps == 0 : taps == 127;

    always @(A)
        Z <= #(taps * 0.025) A;
endmodule
