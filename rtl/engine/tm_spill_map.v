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

    reg [1:0]           state;
    reg [RING_BITS:0]   position;
    reg [RING_BITS:0]   limit;
    reg [WORD_BITS:0]   last_word;
    reg [4:0]           last_offset;
    reg                 last;
    reg [31:0]          mask;
    reg                 deleted;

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
    // The block RAM output feeds only a masked OR and the first-live encoder.
    // Which word is the last one and which of its bits lie below the limit is
    // known from registers, and the next word is read whether the walk ends
    // or not, so no compare or read enable waits for the RAM.

    wire [31:0] live = ~word & mask;

    // First live bit as a tree of 4-bit groups, a few levels deep, because
    // it follows the block RAM's slow output in the same cycle. The top bit
    // of a group is taken when none of the three below is set.
    function [1:0] lowest(input [2:0] bits);
        lowest = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
    endfunction

    wire [7:0]  group_live;
    wire [15:0] group_first;
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : group
            assign group_live[g] = |live[g * 4 +: 4];
            assign group_first[g * 2 +: 2] = lowest(live[g * 4 +: 3]);
        end
    endgenerate

    wire [1:0] low_group = lowest(group_live[2:0]);
    wire [1:0] high_group = lowest(group_live[6:4]);
    wire [1:0] low_bit = group_first[{1'b0, low_group, 1'b0} +: 2];
    wire [1:0] high_bit = group_first[{1'b1, high_group, 1'b0} +: 2];
    wire       low_live = |group_live[3:0];
    wire [4:0] first = low_live ? {1'b0, low_group, low_bit} : {1'b1, high_group, high_bit};
    wire       live_found = |group_live;

    wire               walk_end = live_found || last;
    wire [WORD_BITS:0] next_word = position[RING_BITS:5] + {{WORD_BITS{1'b0}}, 1'b1};
    wire [RING_BITS:0] op_last = op_limit - {{RING_BITS{1'b0}}, 1'b1};
    wire               op_single = op_position[RING_BITS:5] == op_last[RING_BITS:5];

    // Bits up to the limit in the last word, from one decoder for the start
    // of an operation and for the walk
    wire [4:0]  last_bit = state == IDLE ? op_last[4:0] : last_offset;
    wire [31:0] up_to_last = 32'hffff_ffff >> (5'd31 - last_bit);

    assign op_ready = !rst && state == IDLE;
    wire start_op = op_valid && op_ready;
    wire empty_walk = op_walk && op_position == op_limit;

    assign read_enable = start_op || state == WALK;
    assign read_address = state == WALK ? next_word[WORD_BITS-1:0] : op_position[RING_BITS-1:5];

    always @(posedge clk) begin
        done_valid <= 1'b0;
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:
                    if (start_op) begin
                        position <= op_position;
                        limit <= op_limit;
                        last_word <= op_last[RING_BITS:5];
                        last_offset <= op_last[4:0];
                        last <= op_single;
                        mask <= (32'hffff_ffff << op_position[4:0]) & (up_to_last | {32{!op_single}});
                        deleted <= op_deleted;
                        if (empty_walk) begin
                            done_valid <= 1'b1;
                            done_found <= 1'b0;
                            done_position <= op_limit;
                        end else begin
                            state <= op_walk ? WALK : MODIFY;
                        end
                    end
                // The result is taken in every walk cycle and is read only with
                // done_valid, so the RAM's late word drives no enable.
                WALK: begin
                    done_found <= live_found;
                    done_position <= live_found ? {position[RING_BITS:5], first} : limit;
                    if (walk_end) begin
                        done_valid <= 1'b1;
                        state <= IDLE;
                    end
                    position <= {next_word, 5'd0};
                    last <= next_word == last_word;
                    mask <= up_to_last | {32{next_word != last_word}};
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
