// Block-RAM FIFO with a registered head that passes data straight through when empty

module tm_engine_fifo #(
    parameter WIDTH = 64,
    parameter ADDR_WIDTH = 9,
    parameter OUTPUT_REGISTER = 1
) (
    input                   clk,
    input                   rst,

    input                   in_valid,
    output                  in_ready,
    input  [WIDTH-1:0]      in_data,

    output                  out_valid,
    input                   out_ready,
    output [WIDTH-1:0]      out_data,

    output [ADDR_WIDTH:0]   stored,
    output                  empty
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    reg [ADDR_WIDTH:0]   ram_count;
    reg [ADDR_WIDTH-1:0] write_pointer;
    reg [ADDR_WIDTH-1:0] read_pointer;
    reg                  ram_out_valid;
    wire [WIDTH-1:0]     ram_out;
    reg                  head_valid;
    reg [WIDTH-1:0]      head_data;

    // Words are ordered output register, RAM output, RAM. Without the output
    // register the RAM output is the head, and a word written to an empty
    // FIFO appears two cycles later instead of one.
    wire pop = out_valid && out_ready;
    wire out_free = !head_valid || pop;
    wire take_ram_out = OUTPUT_REGISTER ? out_free && ram_out_valid : pop;
    wire push = in_valid && in_ready;
    wire bypass = OUTPUT_REGISTER && push && ram_count == 0 && !ram_out_valid && out_free;
    wire write_ram = push && !bypass;
    wire read_ram = ram_count != 0 && (!ram_out_valid || take_ram_out);

    assign in_ready = !rst && ram_count != DEPTH;
    assign stored = ram_count;
    assign empty = ram_count == 0 && !ram_out_valid && !head_valid;
    assign out_valid = OUTPUT_REGISTER ? head_valid : ram_out_valid;
    assign out_data = OUTPUT_REGISTER ? head_data : ram_out;

    tm_engine_ram #(.WIDTH(WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) ram (
        .clk(clk),
        .write_enable(write_ram),
        .write_address(write_pointer),
        .write_data(in_data),
        .read_enable(read_ram),
        .read_address(read_pointer),
        .read_data(ram_out)
    );

    always @(posedge clk) begin
        if (rst) begin
            ram_count <= 0;
            write_pointer <= 0;
            read_pointer <= 0;
            ram_out_valid <= 1'b0;
            head_valid <= 1'b0;
        end else begin
            ram_count <= ram_count + {{ADDR_WIDTH{1'b0}}, write_ram} - {{ADDR_WIDTH{1'b0}}, read_ram};
            if (write_ram)
                write_pointer <= write_pointer + 1'b1;
            if (read_ram)
                read_pointer <= read_pointer + 1'b1;
            ram_out_valid <= read_ram || (ram_out_valid && !take_ram_out);
            head_valid <= OUTPUT_REGISTER && (take_ram_out || bypass || (head_valid && !pop));
        end
    end

    always @(posedge clk)
        if (take_ram_out)
            head_data <= ram_out;
        else if (bypass)
            head_data <= in_data;

endmodule
