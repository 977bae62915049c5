// Four counting filters, 1,024 counters of 16 bits each, one block RAM per filter

module tm_counting_filters (
    input             clk,
    input             rst,

    input             lookup_valid,
    output            lookup_ready,
    input  [1:0]      lookup_filter,
    input  [9:0]      lookup_index,
    output            lookup_zero,

    input             update_valid,
    output            update_ready,
    input             update_increment,
    input  [39:0]     update_index,

    output            unsafe
);

    localparam IDLE = 3'd0;
    localparam READ = 3'd1;
    localparam ADD = 3'd2;
    localparam WRITE = 3'd3;
    localparam CLEAR = 3'd4;
    localparam LATCH = 3'd5;

    reg [2:0]  state;
    reg [9:0]  clear_index;
    reg        increment;
    reg [39:0] index;
    reg [63:0] latched;
    reg [63:0] updated;
    reg [1:0]  lookup_selected;

    wire [63:0] counters;

    // A read-modify-write takes four cycles and the read port for one of them, when lookups wait.
    assign update_ready = !rst && state == IDLE;
    wire start_update = update_valid && update_ready;
    assign lookup_ready = !rst && state != READ;

    // The RAMs read in every cycle, the lookup index whenever no update reads,
    // and the selected filter is taken in every cycle too. A result is used
    // only two cycles after a lookup, so no enable waits for lookup_valid,
    // which comes late from the engine. The zero test is registered, so the
    // RAM's clock-to-output never reaches a decision.
    wire lookup_valid_unused = lookup_valid;

    // A lookup made while a count is about to change may read an old or
    // colliding value, so the caller treats it as not zero. The counters are
    // cleared one address per cycle after reset, and lookups are unsafe until then.
    assign unsafe = state != IDLE || update_valid;
    wire clearing = state == CLEAR;

    genvar f;
    generate
        for (f = 0; f < 4; f = f + 1) begin : filter
            tm_engine_ram #(.WIDTH(16), .ADDR_WIDTH(10)) counter_ram (
                .clk(clk),
                .write_enable(state == WRITE || clearing),
                .write_address(clearing ? clear_index : index[f * 10 +: 10]),
                .write_data(updated[f * 16 +: 16]),
                .read_enable(1'b1),
                .read_address(state == READ ? index[f * 10 +: 10] : lookup_index),
                .read_data(counters[f * 16 +: 16])
            );

            // The RAM output is registered before the adder to keep it off the RAM's slow clock-to-output.
            // One adder takes plus or minus one, or nothing at either end.
            wire [15:0] count = latched[f * 16 +: 16];
            wire        step = increment ? count != 16'hffff : count != 16'h0000;

            // The new count is held at zero while the RAMs are cleared, so it is the clearing value too.
            always @(posedge clk) begin
                if (state == LATCH)
                    latched[f * 16 +: 16] <= counters[f * 16 +: 16];
                if (rst || clearing)
                    updated[f * 16 +: 16] <= 16'h0000;
                else if (state == ADD)
                    updated[f * 16 +: 16] <= count + {{15{step && !increment}}, step};
            end
        end
    endgenerate

    reg lookup_zero_held;
    assign lookup_zero = lookup_zero_held;

    always @(posedge clk)
        lookup_zero_held <= counters[lookup_selected * 16 +: 16] == 16'h0000;

    always @(posedge clk) begin
        if (rst) begin
            state <= CLEAR;
            clear_index <= 10'd0;
        end else begin
            case (state)
                IDLE: if (start_update) state <= READ;
                READ: state <= LATCH;
                LATCH: state <= ADD;
                ADD: state <= WRITE;
                CLEAR: begin
                    clear_index <= clear_index + 1'b1;
                    if (clear_index == 10'h3ff)
                        state <= IDLE;
                end
                default: state <= IDLE;
            endcase
        end
        if (start_update) begin
            increment <= update_increment;
            index <= update_index;
        end
        lookup_selected <= lookup_filter;
    end

endmodule
