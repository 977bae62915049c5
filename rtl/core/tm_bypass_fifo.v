// FIFO in block RAM with a two-entry register stage at its output. A word
// written while nothing is stored ahead of it goes straight into the stage,
// so it is valid at the output on the next cycle, and a backlog leaves at one
// word per cycle. A RAM read is issued only when the stage will have room for
// its data, so that data never needs a register of its own.

module tm_bypass_fifo #(
    parameter WIDTH = 144,
    parameter ADDR_BITS = 9
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire                 in_valid,
    output wire                 in_ready,
    input  wire [WIDTH-1:0]     in_data,

    output wire                 out_valid,
    input  wire                 out_ready,
    output wire [WIDTH-1:0]     out_data,

    output reg  [ADDR_BITS:0]   level,
    output wire                 full
);

    localparam [ADDR_BITS:0] CAPACITY = 1 << ADDR_BITS;

    reg  [ADDR_BITS:0]   ram_level;
    reg  [ADDR_BITS-1:0] write_address;
    reg  [ADDR_BITS-1:0] read_address;
    reg                  read_pending;
    reg  [1:0]           stage_level;
    reg  [WIDTH-1:0]     stage_head;
    reg  [WIDTH-1:0]     stage_next;
    wire [WIDTH-1:0]     ram_data;

    assign full = (level == CAPACITY);
    assign in_ready = ~rst & ~full;
    assign out_valid = ~rst & (stage_level != 2'd0);
    assign out_data = stage_head;

    wire push = in_valid & in_ready;
    wire pop = out_valid & out_ready;

    // Route the incoming word
    wire bypass = push & (ram_level == 0) & ~read_pending & (stage_level != 2'd2);
    wire ram_write = push & ~bypass;

    // Read only what the stage can take next cycle
    wire [2:0] stage_after = {1'b0, stage_level} + {2'b00, read_pending} - {2'b00, pop};
    wire ram_read = (ram_level != 0) & (stage_after <= 3'd1);

    wire arrive = read_pending | bypass;
    wire [WIDTH-1:0] arrive_data = read_pending ? ram_data : in_data;

    tm_core_ram #(
        .WIDTH(WIDTH),
        .ADDR_BITS(ADDR_BITS)
    ) storage (
        .clk(clk),
        .write_enable(ram_write),
        .write_address(write_address),
        .write_data(in_data),
        .read_enable(ram_read),
        .read_address(read_address),
        .read_data(ram_data)
    );

    // Pointers and levels
    always @(posedge clk) begin
        if (rst) begin
            write_address <= 0;
            read_address <= 0;
            read_pending <= 1'b0;
            ram_level <= 0;
            level <= 0;
            stage_level <= 2'd0;
        end else begin
            if (ram_write)
                write_address <= write_address + 1'b1;
            if (ram_read)
                read_address <= read_address + 1'b1;
            read_pending <= ram_read;
            ram_level <= ram_level + {{ADDR_BITS{1'b0}}, ram_write} - {{ADDR_BITS{1'b0}}, ram_read};
            level <= level + {{ADDR_BITS{1'b0}}, push} - {{ADDR_BITS{1'b0}}, pop};
            stage_level <= stage_level + {1'b0, arrive} - {1'b0, pop};
        end
    end

    // Output stage
    always @(posedge clk) begin
        if (pop) begin
            if (stage_level == 2'd2) begin
                stage_head <= stage_next;
                if (arrive)
                    stage_next <= arrive_data;
            end else if (arrive) begin
                stage_head <= arrive_data;
            end
        end else if (arrive) begin
            if (stage_level == 2'd0)
                stage_head <= arrive_data;
            else
                stage_next <= arrive_data;
        end
    end

endmodule
