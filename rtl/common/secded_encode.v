// SEC-DED check bits, extended Hamming code

module secded_encode #(
    parameter DATA_WIDTH = 98,
    parameter CHECK_WIDTH = 8
) (
    input  [DATA_WIDTH-1:0]  data,
    output [CHECK_WIDTH-1:0] check
);

    localparam HAMMING_WIDTH = CHECK_WIDTH - 1;

    // Data bit j sits at the (j+1)th Hamming position that is not a power of two.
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

    // Overall parity straight from the data: bit j enters it once for itself
    // and once for every Hamming bit that covers it.
    function [DATA_WIDTH-1:0] parity_mask(input integer unused_argument);
        integer index, position, bit_number, ones;
        begin
            parity_mask = {DATA_WIDTH{1'b0}};
            for (index = 0; index < DATA_WIDTH; index = index + 1) begin
                position = data_position(index);
                ones = 0;
                for (bit_number = 0; bit_number < HAMMING_WIDTH; bit_number = bit_number + 1)
                    ones = ones + ((position >> bit_number) & 1);
                parity_mask[index] = (ones % 2) == 0;
            end
        end
    endfunction

    localparam [DATA_WIDTH-1:0] PARITY_MASK = parity_mask(0);

    wire [HAMMING_WIDTH-1:0] hamming;

    genvar i;
    generate
        for (i = 0; i < HAMMING_WIDTH; i = i + 1) begin : parity
            localparam [DATA_WIDTH-1:0] MASK = check_mask(i);
            assign hamming[i] = ^(data & MASK);
        end
    endgenerate

    assign check = {^(data & PARITY_MASK), hamming};

endmodule
