// SEC-DED check and correction, extended Hamming code

module secded_decode #(
    parameter DATA_WIDTH = 98,
    parameter CHECK_WIDTH = 8
) (
    input  [DATA_WIDTH-1:0]  data,
    input  [CHECK_WIDTH-1:0] check,
    output [DATA_WIDTH-1:0]  corrected,
    output                   single_error,
    output                   double_error
);

    localparam HAMMING_WIDTH = CHECK_WIDTH - 1;

    function integer data_position(input integer index);
        integer position, count;
        begin
            position = 2;
            count = -1;
            while (count < index) begin
                position = position + 1;
                if ((position & (position - 1)) != 0)
                    count = count + 1;
            end
            data_position = position;
        end
    endfunction

    function [DATA_WIDTH-1:0] check_mask(input integer bit_number);
        integer index, position;
        begin
            check_mask = {DATA_WIDTH{1'b0}};
            for (index = 0; index < DATA_WIDTH; index = index + 1) begin
                position = data_position(index);
                check_mask[index] = ((position >> bit_number) & 1) != 0;
            end
        end
    endfunction

    wire [HAMMING_WIDTH-1:0] syndrome;

    genvar i, j;
    generate
        for (i = 0; i < HAMMING_WIDTH; i = i + 1) begin : parity
            localparam [DATA_WIDTH-1:0] MASK = check_mask(i);
            assign syndrome[i] = ^(data & MASK) ^ check[i];
        end
    endgenerate

    wire parity_error = ^{data, check};

    // An odd error count with any syndrome is taken as one flipped bit. A
    // syndrome that names a check bit or no valid position leaves the data alone.
    assign single_error = parity_error;
    assign double_error = !parity_error && (syndrome != {HAMMING_WIDTH{1'b0}});

    generate
        for (j = 0; j < DATA_WIDTH; j = j + 1) begin : fix
            localparam integer POSITION = data_position(j);
            assign corrected[j] = data[j] ^ (parity_error && syndrome == POSITION[HAMMING_WIDTH-1:0]);
        end
    endgenerate

endmodule
