// Simple dual-port RAM with a registered read, inferred as block RAM

module tm_core_ram #(
    parameter WIDTH = 64,
    parameter ADDR_BITS = 9
) (
    input  wire                 clk,
    input  wire                 write_enable,
    input  wire [ADDR_BITS-1:0] write_address,
    input  wire [WIDTH-1:0]     write_data,
    input  wire                 read_enable,
    input  wire [ADDR_BITS-1:0] read_address,
    output reg  [WIDTH-1:0]     read_data
);

    reg [WIDTH-1:0] memory [0:(1 << ADDR_BITS) - 1];

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
    end

    always @(posedge clk) begin
        if (read_enable)
            read_data <= memory[read_address];
    end

endmodule
