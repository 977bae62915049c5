// Merges the four engines' completions for the frame builder. Each engine
// has a queue of its own, whose ready is a flop, so the engines and the
// arbiter no longer form one combinational loop across the die. The head
// is taken round-robin from the non-empty queues and the completions that
// arrive in the cycle, starting after the engine served last, so a waiting
// engine is passed over at most three times.

module tm_completion_merge #(
    parameter ADDR_BITS = 4
) (
    input  wire         clk,
    input  wire         rst,

    input  wire [3:0]   completion_valid,
    output wire [3:0]   completion_ready,
    input  wire [255:0] completion,

    output wire [63:0]  head,
    output reg  [6:0]   stored,
    output wire         arriving,
    input  wire         pop
);

    localparam [ADDR_BITS:0] DEPTH = 1 << ADDR_BITS;

    reg  [1:0] last_served;
    wire [3:0] take = completion_valid & completion_ready;
    wire [3:0] not_empty;
    wire [3:0] served;
    wire [63:0] offered_word [0:3];

    assign arriving = |take;

    // Round-robin choice among the non-empty queues and the completions
    // taken this cycle. A completion whose queue is empty is offered at once
    // from the engine's output register, and it is written and read in the
    // same cycle when it is popped.
    wire [3:0] offered = not_empty | take;
    wire [7:0] doubled = {offered, offered};
    wire [2:0] rotated = doubled[last_served + 3'd1 +: 3];
    wire [1:0] pick_offset = rotated[0] ? 2'd0 :
                             rotated[1] ? 2'd1 :
                             rotated[2] ? 2'd2 : 2'd3;
    wire [1:0] pick = last_served + 2'd1 + pick_offset;

    // Each engine offers its queue head, or the completion arriving now when
    // its queue is empty, and the pick chooses among the four offers. This
    // maps to far fewer cells than one choice among all eight words.
    assign head = offered_word[pick];
    assign served = pop ? (4'd1 << pick) : 4'd0;

    // Engine queues
    genvar engine;
    generate
        for (engine = 0; engine < 4; engine = engine + 1) begin : queues
            reg [63:0]          entries [0:(1 << ADDR_BITS) - 1];
            reg [ADDR_BITS-1:0] write_address;
            reg [ADDR_BITS-1:0] read_address;
            reg [ADDR_BITS:0]   level;
            reg                 room;

            wire [ADDR_BITS:0] level_next = level + {{ADDR_BITS{1'b0}}, take[engine]}
                                                  - {{ADDR_BITS{1'b0}}, served[engine]};

            assign completion_ready[engine] = room & ~rst;
            assign not_empty[engine] = level != 0;
            assign offered_word[engine] = not_empty[engine] ? entries[read_address]
                                                            : completion[64 * engine +: 64];

            always @(posedge clk)
                if (take[engine])
                    entries[write_address] <= completion[64 * engine +: 64];

            always @(posedge clk) begin
                if (rst) begin
                    write_address <= 0;
                    read_address <= 0;
                    level <= 0;
                    room <= 1'b1;
                end else begin
                    if (take[engine])
                        write_address <= write_address + 1'b1;
                    if (served[engine])
                        read_address <= read_address + 1'b1;
                    level <= level_next;
                    room <= level_next != DEPTH;
                end
            end
        end
    endgenerate

    // Total held, for the frame builder's slot count
    wire [2:0] taken_count = {2'd0, take[0]} + {2'd0, take[1]} + {2'd0, take[2]} + {2'd0, take[3]};

    always @(posedge clk) begin
        if (rst) begin
            last_served <= 2'd3;
            stored <= 7'd0;
        end else begin
            if (pop)
                last_served <= pick;
            stored <= stored + {4'd0, taken_count} - {6'd0, pop};
        end
    end

endmodule
