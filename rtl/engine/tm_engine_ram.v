// Simple dual-port block RAM, one write port and one registered read port

module tm_engine_ram #(
    parameter WIDTH = 36,
    parameter ADDR_WIDTH = 9
) (
    input                   clk,
    input                   write_enable,
    input  [ADDR_WIDTH-1:0] write_address,
    input  [WIDTH-1:0]      write_data,
    input                   read_enable,
    input  [ADDR_WIDTH-1:0] read_address,
    output [WIDTH-1:0]      read_data
);

    // Split into slices as wide as one DP16KD at this depth, so that every
    // slice maps to exactly one block RAM with no output multiplexer.
    localparam SLICE = (ADDR_WIDTH >= 11) ? 9 : (ADDR_WIDTH == 10) ? 18 : 36;
    localparam SLICES = (WIDTH + SLICE - 1) / SLICE;

    genvar s;
    generate
        for (s = 0; s < SLICES; s = s + 1) begin : slice
            localparam BITS = (WIDTH - s * SLICE < SLICE) ? WIDTH - s * SLICE : SLICE;

            // The read and write ports never meet on one address, so the
            // collision behaviour is left undefined and no bypass is built.
            (* no_rw_check *)
            reg [BITS-1:0] memory [0:(1 << ADDR_WIDTH) - 1];
            reg [BITS-1:0] data_out;

            always @(posedge clk)
                if (write_enable)
                    memory[write_address] <= write_data[s * SLICE +: BITS];

            always @(posedge clk)
                if (read_enable)
                    data_out <= memory[read_address];

            assign read_data[s * SLICE +: BITS] = data_out;
        end
    endgenerate

endmodule
