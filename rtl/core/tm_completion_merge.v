// Round-robin merge of the four engines' completions into one queue. Each
// cycle the first valid port after the last one served is taken, so a busy
// engine waits for at most three others. The queue sits in distributed RAM
// and its head is read without a clock, so the frame builder can start a
// frame in the cycle after a completion arrives.

module tm_completion_merge #(
    parameter ADDR_BITS = 4
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire [3:0]           completion_valid,
    output wire [3:0]           completion_ready,
    input  wire [255:0]         completion,

    output wire [63:0]          head,
    output reg  [ADDR_BITS:0]   level,
    input  wire                 pop
);

    localparam [ADDR_BITS:0] DEPTH = 1 << ADDR_BITS;

    reg [1:0] last_served;
    reg [ADDR_BITS-1:0] write_address;
    reg [ADDR_BITS-1:0] read_address;
    reg [63:0] queue [0:(1 << ADDR_BITS) - 1];

    // Rotate so that bit 0 is the port after the last one served
    wire [7:0] doubled = {completion_valid, completion_valid};
    wire [2:0] rotated = doubled[last_served + 3'd1 +: 3];
    wire [1:0] pick_offset = rotated[0] ? 2'd0 :
                             rotated[1] ? 2'd1 :
                             rotated[2] ? 2'd2 : 2'd3;
    wire [1:0] pick = last_served + 2'd1 + pick_offset;

    wire take = ~rst & (level != DEPTH) & (completion_valid != 4'd0);
    assign completion_ready = take ? (4'd1 << pick) : 4'd0;

    always @(posedge clk) begin
        if (take)
            queue[write_address] <= completion[{pick, 6'd0} +: 64];
    end

    assign head = queue[read_address];

    always @(posedge clk) begin
        if (rst) begin
            last_served <= 2'd3;
            write_address <= 0;
            read_address <= 0;
            level <= 0;
        end else begin
            if (take) begin
                last_served <= pick;
                write_address <= write_address + 1'b1;
            end
            if (pop)
                read_address <= read_address + 1'b1;
            level <= level + {{ADDR_BITS{1'b0}}, take} - {{ADDR_BITS{1'b0}}, pop};
        end
    end

endmodule
