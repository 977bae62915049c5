// Deleted map of a spill ring, one bit per record in words of 32 bits in
// block RAM. A set marks one record deleted or live by read-modify-write of
// its word. A walk looks for the first live record from a start position up
// to a limit and passes over a whole word of deleted records per cycle.
// Positions carry one wrap bit above the ring index.

module tm_spill_map #(
    parameter RING_BITS = 15
) (
    input                    clk,
    input                    rst,

    input                    op_valid,
    output                   op_ready,
    input                    op_walk,
    input                    op_deleted,
    input  [RING_BITS:0]     op_position,
    input  [RING_BITS:0]     op_limit,

    output reg               done_valid,
    output reg               done_found,
    output reg [RING_BITS:0] done_position
);

    localparam WORD_BITS = RING_BITS - 5;

    localparam IDLE = 2'd0;
    localparam WALK = 2'd1;
    localparam MODIFY = 2'd2;

    reg [1:0]         state;
    reg [RING_BITS:0] start;
    reg [RING_BITS:0] span;
    reg [RING_BITS:0] position;
    reg               deleted;

    wire [31:0] word;
    wire        read_enable;
    wire [WORD_BITS-1:0] read_address;
    wire        write_enable = state == MODIFY;
    wire [31:0] write_word = deleted ? word | (32'd1 << position[4:0]) : word & ~(32'd1 << position[4:0]);

    tm_engine_ram #(.WIDTH(32), .ADDR_WIDTH(WORD_BITS)) words (
        .clk(clk),
        .write_enable(write_enable),
        .write_address(position[RING_BITS-1:5]),
        .write_data(write_word),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(word)
    );

    // Walk step
    // Live records of the current word at or above the position, the first
    // of them, and the start of the next word.

    wire [31:0] live = ~word & (32'hffff_ffff << position[4:0]);

    reg [4:0] first;
    integer k;
    always @(*) begin
        first = 5'd0;
        for (k = 31; k >= 0; k = k - 1)
            if (live[k])
                first = k[4:0];
    end

    wire [RING_BITS:0] candidate = {position[RING_BITS:5], first};
    wire [RING_BITS:0] next_word = {position[RING_BITS:5] + {{(WORD_BITS){1'b0}}, 1'b1}, 5'd0};
    wire               live_found = live != 32'd0 && candidate - start < span;
    wire               walk_end = live_found || next_word - start >= span;

    assign op_ready = !rst && state == IDLE;
    wire start_op = op_valid && op_ready;
    wire empty_walk = op_walk && op_position == op_limit;

    assign read_enable = (start_op && !empty_walk) || (state == WALK && !walk_end);
    assign read_address = state == WALK ? next_word[RING_BITS-1:5] : op_position[RING_BITS-1:5];

    always @(posedge clk) begin
        done_valid <= 1'b0;
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:
                    if (start_op) begin
                        start <= op_position;
                        span <= op_limit - op_position;
                        position <= op_position;
                        deleted <= op_deleted;
                        if (empty_walk) begin
                            done_valid <= 1'b1;
                            done_found <= 1'b0;
                            done_position <= op_limit;
                        end else begin
                            state <= op_walk ? WALK : MODIFY;
                        end
                    end
                WALK:
                    if (walk_end) begin
                        done_valid <= 1'b1;
                        done_found <= live_found;
                        done_position <= live_found ? candidate : start + span;
                        state <= IDLE;
                    end else begin
                        position <= next_word;
                    end
                default: begin
                    done_valid <= 1'b1;
                    done_found <= 1'b0;
                    done_position <= position;
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
