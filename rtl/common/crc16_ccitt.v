// CRC-16/CCITT next state over WIDTH bits, data[WIDTH-1] first
module crc16_ccitt #(
    parameter WIDTH = 8
) (
    input  wire [15:0]      crc_in,
    input  wire [WIDTH-1:0] data,
    output wire [15:0]      crc_out
);

    localparam TERMS = WIDTH + 16;

    // Each output bit is the parity of a fixed set of input bits. The sets
    // are worked out here by running the shift register on bit masks, so
    // synthesis sees flat XOR trees instead of a WIDTH-deep chain.
    function [TERMS-1:0] term_mask;
        input integer out_bit;
        integer step;
        integer k;
        reg [16*TERMS-1:0] state;
        reg [TERMS-1:0] feedback;
        begin
            state = {16*TERMS{1'b0}};
            for (k = 0; k < 16; k = k + 1)
                state[k * TERMS + k] = 1'b1;
            for (step = WIDTH - 1; step >= 0; step = step - 1) begin
                feedback = state[15 * TERMS +: TERMS];
                feedback[16 + step] = ~feedback[16 + step];
                for (k = 15; k > 0; k = k - 1) begin
                    if (k == 5 || k == 12)
                        state[k * TERMS +: TERMS] = state[(k - 1) * TERMS +: TERMS] ^ feedback;
                    else
                        state[k * TERMS +: TERMS] = state[(k - 1) * TERMS +: TERMS];
                end
                state[0 +: TERMS] = feedback;
            end
            term_mask = state[out_bit * TERMS +: TERMS];
        end
    endfunction

    wire [TERMS-1:0] terms = {data, crc_in};

    genvar j;
    generate
        for (j = 0; j < 16; j = j + 1) begin : parity
            localparam [TERMS-1:0] MASK = term_mask(j);
            assign crc_out[j] = ^(terms & MASK);
        end
    endgenerate

endmodule
