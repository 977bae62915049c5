// Link constants and CRC shared by the top-level testbench models

localparam real BIT_NS = 1.0 / 0.6;

localparam [3:0] IN_IDLE     = 4'd0;
localparam [3:0] IN_HEADER   = 4'd1;
localparam [3:0] IN_POST     = 4'd2;
localparam [3:0] IN_CANCEL   = 4'd3;
localparam [3:0] IN_RESUME   = 4'd4;
localparam [3:0] IN_CONTROL  = 4'd5;
localparam [3:0] IN_TRAINING = 4'd15;

localparam [3:0] OUT_IDLE        = 4'd0;
localparam [3:0] OUT_COMPLETIONS = 4'd1;
localparam [3:0] OUT_CONTROL     = 4'd2;
localparam [3:0] OUT_TRAINING    = 4'd15;

// CRC-16/CCITT over bits [length-1:0] of data, most significant first
function [15:0] link_crc;
    input [287:0] data;
    input integer length;
    integer i;
    reg [15:0] crc;
    reg feedback;
    begin
        crc = 16'hFFFF;
        for (i = length - 1; i >= 0; i = i - 1) begin
            feedback = crc[15] ^ data[i];
            crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
        link_crc = crc;
    end
endfunction

function [1:0] engine_of_context;
    input [15:0] context_id;
    begin
        engine_of_context = context_id[1:0] ^ context_id[3:2] ^ context_id[5:4] ^ context_id[7:6]
                          ^ context_id[9:8] ^ context_id[11:10] ^ context_id[13:12] ^ context_id[15:14];
    end
endfunction

// Beats of an outbound frame with count+1 slots
function integer outbound_beats;
    input [1:0] count;
    begin
        outbound_beats = (32 + 64 * (count + 1) + 23) / 24;
    end
endfunction
