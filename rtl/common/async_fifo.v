// Asynchronous FIFO with Gray pointers, flushed as one unit from either side.
//
// A reset of one side sends a flush request to the other side, which turns
// busy (ready or valid low), clears its own pointer and acknowledges. The
// reset side clears its pointer only when it sees that acknowledge, so no
// side sees the far pointer jump while it is working. Each side stays busy
// until the four-phase handshake has completed and its copy of the far
// pointer reads zero, so both sides restart from empty. With READ_REGISTER
// set the read side has one output register and the FIFO holds
// 2**DEPTH_LOG2 + 1 words. Without it the head word is read from the memory
// without a register, one read-clock cycle earlier, and the FIFO holds
// 2**DEPTH_LOG2 words. REGISTERED_VALID, used only without the read
// register, makes rd_valid a flop, at the cost of one more read-clock cycle
// in the crossing. BLOCK_WIDTH, used only with the read register, puts the
// low BLOCK_WIDTH bits of each word in block RAM, which is read a cycle
// ahead so that the output register still loads on the same cycle.
module async_fifo #(
    parameter WIDTH            = 8,
    parameter DEPTH_LOG2       = 4,
    parameter READ_REGISTER    = 1,
    parameter REGISTERED_VALID = 0,
    parameter BLOCK_WIDTH      = 0
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    // The read side takes a third synchronizer stage when its valid is a
    // flop, which is then set from the second stage one cycle ahead.
    localparam READ_STAGES = (REGISTERED_VALID && !READ_REGISTER) ? 3 : 2;

    localparam LUT_LOW = (READ_REGISTER && BLOCK_WIDTH > 0) ? BLOCK_WIDTH : 0;

    reg [WIDTH-1:LUT_LOW] memory [0:DEPTH-1];

    // Flush handshake flops start at zero from configuration and are never
    // reset, because a reset in mid-handshake would break the four phases.
    reg wr_request;
    reg wr_pending;
    reg wr_acknowledge;
    reg rd_request;
    reg rd_pending;
    reg rd_acknowledge;

    (* ASYNC_REG = "TRUE" *) reg [1:0] rd_request_sync;
    (* ASYNC_REG = "TRUE" *) reg [1:0] rd_acknowledge_sync;
    (* ASYNC_REG = "TRUE" *) reg [READ_STAGES-1:0] wr_request_sync;
    (* ASYNC_REG = "TRUE" *) reg [READ_STAGES-1:0] wr_acknowledge_sync;
    (* ASYNC_REG = "TRUE" *) reg [DEPTH_LOG2:0] rd_gray_sync1;
    (* ASYNC_REG = "TRUE" *) reg [DEPTH_LOG2:0] rd_gray_sync2;
    (* ASYNC_REG = "TRUE" *) reg [DEPTH_LOG2:0] wr_gray_sync1;
    (* ASYNC_REG = "TRUE" *) reg [DEPTH_LOG2:0] wr_gray_sync2;

    initial begin
        wr_request          = 1'b0;
        wr_pending          = 1'b0;
        wr_acknowledge      = 1'b0;
        rd_request          = 1'b0;
        rd_pending          = 1'b0;
        rd_acknowledge      = 1'b0;
        rd_request_sync     = 2'b00;
        rd_acknowledge_sync = 2'b00;
        wr_request_sync     = {READ_STAGES{1'b0}};
        wr_acknowledge_sync = {READ_STAGES{1'b0}};
        rd_gray_sync1       = {(DEPTH_LOG2 + 1){1'b0}};
        rd_gray_sync2       = {(DEPTH_LOG2 + 1){1'b0}};
        wr_gray_sync1       = {(DEPTH_LOG2 + 1){1'b0}};
        wr_gray_sync2       = {(DEPTH_LOG2 + 1){1'b0}};
    end

    wire rd_request_seen     = rd_request_sync[1];
    wire rd_acknowledge_seen = rd_acknowledge_sync[1];
    wire wr_request_seen     = wr_request_sync[READ_STAGES-1];
    wire wr_acknowledge_seen = wr_acknowledge_sync[READ_STAGES-1];

    // Flush
    // A side clears its pointer only while the far side is busy, that is on
    // the far request or on the acknowledge of its own. Pointer and request
    // pass separate synchronizers that may be a cycle apart, so a busy flop
    // that is set stays set until the copy of the far pointer reads zero. A
    // clearing pointer only loses bits, so the copy reads zero only once every
    // bit has arrived. The far pointer stays at zero meanwhile, because a
    // reader moves it only after a write, and a writer only after the
    // handshake has come back to it through two more synchronizers.
    wire rd_gray_cleared = rd_gray_sync2 == {(DEPTH_LOG2 + 1){1'b0}};
    wire wr_gray_cleared = wr_gray_sync2 == {(DEPTH_LOG2 + 1){1'b0}};

    // Write side handshake
    // The local handshake flops are ORed into one flop from their next
    // values, which keeps the busy logic off the write enable of the memory.
    // The synchronized bits stay direct, so no first stage fans out.
    wire wr_pending_next = wr_rst ? 1'b1 : (wr_request && rd_acknowledge_seen) ? 1'b0 : wr_pending;
    wire wr_request_next = (wr_request && rd_acknowledge_seen && !wr_rst) ? 1'b0 :
                           ((wr_pending || wr_rst) && !rd_acknowledge_seen) ? 1'b1 : wr_request;
    reg  wr_busy_flops;

    initial wr_busy_flops = 1'b0;

    always @(posedge wr_clk) begin
        rd_request_sync     <= {rd_request_sync[0], rd_request};
        rd_acknowledge_sync <= {rd_acknowledge_sync[0], rd_acknowledge};
        wr_pending          <= wr_pending_next;
        wr_request          <= wr_request_next;
        wr_acknowledge      <= rd_request_seen;
        wr_busy_flops       <= wr_pending_next || wr_request_next || rd_request_seen ||
                               (wr_busy_flops && !rd_gray_cleared);
    end

    wire wr_busy = wr_rst || wr_busy_flops || rd_acknowledge_seen || rd_request_seen;

    // Read side handshake
    wire rd_pending_next = rd_rst ? 1'b1 : (rd_request && wr_acknowledge_seen) ? 1'b0 : rd_pending;
    wire rd_request_next = (rd_request && wr_acknowledge_seen && !rd_rst) ? 1'b0 :
                           ((rd_pending || rd_rst) && !wr_acknowledge_seen) ? 1'b1 : rd_request;
    reg  rd_busy_flops;
    wire rd_busy_flops_next = rd_pending_next || rd_request_next || wr_request_seen ||
                              (rd_busy_flops && !wr_gray_cleared);

    initial rd_busy_flops = 1'b0;

    always @(posedge rd_clk) begin
        wr_request_sync     <= {wr_request_sync[READ_STAGES-2:0], wr_request};
        wr_acknowledge_sync <= {wr_acknowledge_sync[READ_STAGES-2:0], wr_acknowledge};
        rd_pending          <= rd_pending_next;
        rd_request          <= rd_request_next;
        rd_acknowledge      <= wr_request_seen;
        rd_busy_flops       <= rd_busy_flops_next;
    end

    wire rd_busy = rd_rst || rd_busy_flops || wr_acknowledge_seen || wr_request_seen;

    // Write pointer
    // full is registered from the next write pointer and the synchronized
    // read pointer, so it lags that pointer by one cycle. The FIFO may look
    // full for a cycle after a read has freed a word, never the reverse.
    // The three possible next pointers are compared with the full mark from
    // registers, and write only selects among the results. That keeps the
    // write decision one LUT from full, because the placer may put this side
    // far from the writer, beside the memory and its reader.
    reg  [DEPTH_LOG2:0] wr_binary;
    reg  [DEPTH_LOG2:0] wr_gray;
    reg  [DEPTH_LOG2:0] wr_gray_step;
    reg  [DEPTH_LOG2:0] rd_gray;
    reg                 full;

    // A side's own reset does not clear its pointer, so the pointers take
    // their start value from configuration, like the handshake flops.
    initial begin
        wr_binary    = {(DEPTH_LOG2 + 1){1'b0}};
        wr_gray      = {(DEPTH_LOG2 + 1){1'b0}};
        wr_gray_step = {{DEPTH_LOG2{1'b0}}, 1'b1};
        rd_gray      = {(DEPTH_LOG2 + 1){1'b0}};
        full         = 1'b0;
    end

    wire                write;
    wire                wr_clear = rd_request_seen || rd_acknowledge_seen;
    wire [DEPTH_LOG2:0] wr_binary_step = wr_binary + 1'b1;
    wire [DEPTH_LOG2:0] wr_binary_skip = wr_binary + {{(DEPTH_LOG2 - 1){1'b0}}, 2'd2};
    wire [DEPTH_LOG2:0] wr_binary_next = wr_clear ? {(DEPTH_LOG2 + 1){1'b0}} : write ? wr_binary_step : wr_binary;
    wire [DEPTH_LOG2:0] wr_gray_skip = wr_binary_skip ^ (wr_binary_skip >> 1);
    wire [DEPTH_LOG2:0] full_mark = {~rd_gray_sync2[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_sync2[DEPTH_LOG2-2:0]};
    wire                full_if_clear = full_mark == {(DEPTH_LOG2 + 1){1'b0}};
    wire                full_if_write = wr_gray_step == full_mark;
    wire                full_if_hold = wr_gray == full_mark;

    assign wr_ready = !full && !wr_busy;
    assign write = wr_valid && wr_ready;

    always @(posedge wr_clk) begin
        rd_gray_sync1 <= rd_gray;
        rd_gray_sync2 <= rd_gray_sync1;
        wr_binary     <= wr_binary_next;
        if (wr_clear) begin
            wr_gray      <= {(DEPTH_LOG2 + 1){1'b0}};
            wr_gray_step <= {{DEPTH_LOG2{1'b0}}, 1'b1};
            full         <= full_if_clear;
        end else if (write) begin
            wr_gray      <= wr_gray_step;
            wr_gray_step <= wr_gray_skip;
            full         <= full_if_write;
        end else
            full         <= full_if_hold;
    end

    always @(posedge wr_clk) begin
        if (write)
            memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data[WIDTH-1:LUT_LOW];
    end

    // Read pointer and output register
    reg  [DEPTH_LOG2:0] rd_binary;
    wire [DEPTH_LOG2:0] wr_gray_seen;

    initial rd_binary = {(DEPTH_LOG2 + 1){1'b0}};

    wire                rd_clear = wr_request_seen || wr_acknowledge_seen;
    wire [DEPTH_LOG2:0] rd_binary_next = rd_binary + 1'b1;
    wire [DEPTH_LOG2:0] rd_gray_step = rd_binary_next ^ (rd_binary_next >> 1);
    wire not_empty = rd_gray != wr_gray_seen;
    wire fetch;

    generate
        if (READ_REGISTER && LUT_LOW > 0) begin : registered_read_block
            // The block RAM is read every cycle at the address that the read
            // pointer takes at that edge, so block_ahead always holds the
            // head word. A word is visible to the reader two read edges after
            // its write at the earliest, so that read is at least one read
            // period behind the write.
            (* ram_style = "block" *) reg [LUT_LOW-1:0] block_memory [0:DEPTH-1];
            reg [LUT_LOW-1:0]     block_ahead;
            reg                   output_valid;
            reg [WIDTH-1:LUT_LOW] read_data;
            reg [LUT_LOW-1:0]     read_block;

            wire [DEPTH_LOG2-1:0] rd_address = rd_clear ? {DEPTH_LOG2{1'b0}} :
                                               fetch ? rd_binary_next[DEPTH_LOG2-1:0] : rd_binary[DEPTH_LOG2-1:0];

            assign wr_gray_seen = wr_gray_sync2;
            assign fetch = not_empty && !rd_busy && (!output_valid || rd_ready);
            assign rd_valid = output_valid && !rd_busy;
            assign rd_data = {read_data, read_block};

            always @(posedge wr_clk)
                if (write)
                    block_memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data[LUT_LOW-1:0];

            always @(posedge rd_clk)
                block_ahead <= block_memory[rd_address];

            always @(posedge rd_clk)
                if (rd_rst || rd_clear)
                    output_valid <= 1'b0;
                else if (fetch)
                    output_valid <= 1'b1;
                else if (rd_ready)
                    output_valid <= 1'b0;

            always @(posedge rd_clk)
                if (fetch) begin
                    read_data  <= memory[rd_binary[DEPTH_LOG2-1:0]];
                    read_block <= block_ahead;
                end
        end else if (READ_REGISTER) begin : registered_read
            reg             output_valid;
            reg [WIDTH-1:0] read_data;

            assign wr_gray_seen = wr_gray_sync2;
            assign fetch = not_empty && !rd_busy && (!output_valid || rd_ready);
            assign rd_valid = output_valid && !rd_busy;
            assign rd_data = read_data;

            always @(posedge rd_clk)
                if (rd_rst || rd_clear)
                    output_valid <= 1'b0;
                else if (fetch)
                    output_valid <= 1'b1;
                else if (rd_ready)
                    output_valid <= 1'b0;

            always @(posedge rd_clk)
                if (fetch)
                    read_data <= memory[rd_binary[DEPTH_LOG2-1:0]];
        end else if (REGISTERED_VALID) begin : direct_read_valid_flop
            // head_valid is set from the second synchronizer stage to what the
            // direct read's valid is on the third. The read reset clears it
            // without a clock, because no word may be offered in the first
            // cycle of that reset and a clocked flop would see it a cycle late.
            (* ASYNC_REG = "TRUE" *) reg [DEPTH_LOG2:0] wr_gray_sync3;
            reg head_valid;

            wire [DEPTH_LOG2:0] rd_gray_next = rd_clear ? {(DEPTH_LOG2 + 1){1'b0}} : fetch ? rd_gray_step : rd_gray;
            wire                rd_busy_next = rd_busy_flops_next || wr_acknowledge_sync[1] || wr_request_sync[1];

            initial head_valid = 1'b0;

            always @(posedge rd_clk)
                wr_gray_sync3 <= wr_gray_sync2;

            always @(posedge rd_clk or posedge rd_rst)
                if (rd_rst)
                    head_valid <= 1'b0;
                else
                    head_valid <= !rd_busy_next && rd_gray_next != wr_gray_sync2;

            // The third pointer stage, rd_busy and not_empty are only the
            // reference that the FIFO testbench compares head_valid with.
            // Synthesis removes them.
            wire reference_unused = rd_busy || not_empty;

            assign wr_gray_seen = wr_gray_sync3;
            assign fetch = head_valid && rd_ready;
            assign rd_valid = head_valid;
            assign rd_data = memory[rd_binary[DEPTH_LOG2-1:0]];
        end else begin : direct_read
            // The memory must map to distributed RAM, whose read is
            // asynchronous, so keep DEPTH_LOG2 small here.
            assign wr_gray_seen = wr_gray_sync2;
            assign fetch = not_empty && !rd_busy && rd_ready;
            assign rd_valid = not_empty && !rd_busy;
            assign rd_data = memory[rd_binary[DEPTH_LOG2-1:0]];
        end
    endgenerate

    always @(posedge rd_clk) begin
        wr_gray_sync1 <= wr_gray;
        wr_gray_sync2 <= wr_gray_sync1;

        if (rd_clear) begin
            rd_binary <= {(DEPTH_LOG2 + 1){1'b0}};
            rd_gray   <= {(DEPTH_LOG2 + 1){1'b0}};
        end else if (fetch) begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_gray_step;
        end
    end

endmodule
