// Asynchronous FIFO with Gray pointers, flushed as one unit from either side.
//
// A reset of one side clears that side's pointer and sends a flush request
// to the other side, which clears its own pointer and acknowledges. Both
// sides stay busy (ready and valid low) until the four-phase handshake has
// completed, so neither side works against a stale copy of the other
// pointer. With READ_REGISTER set the read side has one output register and
// the FIFO holds 2**DEPTH_LOG2 + 1 words. Without it the head word is read
// from the memory without a register, one read-clock cycle earlier, and the
// FIFO holds 2**DEPTH_LOG2 words.
module async_fifo #(
    parameter WIDTH         = 8,
    parameter DEPTH_LOG2    = 4,
    parameter READ_REGISTER = 1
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

    reg [WIDTH-1:0] memory [0:DEPTH-1];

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
    (* ASYNC_REG = "TRUE" *) reg [1:0] wr_request_sync;
    (* ASYNC_REG = "TRUE" *) reg [1:0] wr_acknowledge_sync;

    initial begin
        wr_request          = 1'b0;
        wr_pending          = 1'b0;
        wr_acknowledge      = 1'b0;
        rd_request          = 1'b0;
        rd_pending          = 1'b0;
        rd_acknowledge      = 1'b0;
        rd_request_sync     = 2'b00;
        rd_acknowledge_sync = 2'b00;
        wr_request_sync     = 2'b00;
        wr_acknowledge_sync = 2'b00;
    end

    wire rd_request_seen     = rd_request_sync[1];
    wire rd_acknowledge_seen = rd_acknowledge_sync[1];
    wire wr_request_seen     = wr_request_sync[1];
    wire wr_acknowledge_seen = wr_acknowledge_sync[1];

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
        wr_busy_flops       <= wr_pending_next || wr_request_next || rd_request_seen;
    end

    wire wr_busy = wr_rst || wr_busy_flops || rd_acknowledge_seen || rd_request_seen;

    // Read side handshake
    wire rd_pending_next = rd_rst ? 1'b1 : (rd_request && wr_acknowledge_seen) ? 1'b0 : rd_pending;
    wire rd_request_next = (rd_request && wr_acknowledge_seen && !rd_rst) ? 1'b0 :
                           ((rd_pending || rd_rst) && !wr_acknowledge_seen) ? 1'b1 : rd_request;
    reg  rd_busy_flops;

    initial rd_busy_flops = 1'b0;

    always @(posedge rd_clk) begin
        wr_request_sync     <= {wr_request_sync[0], wr_request};
        wr_acknowledge_sync <= {wr_acknowledge_sync[0], wr_acknowledge};
        rd_pending          <= rd_pending_next;
        rd_request          <= rd_request_next;
        rd_acknowledge      <= wr_request_seen;
        rd_busy_flops       <= rd_pending_next || rd_request_next || wr_request_seen;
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
    (* ASYNC_REG = "TRUE" *) reg [DEPTH_LOG2:0] rd_gray_sync1;
    (* ASYNC_REG = "TRUE" *) reg [DEPTH_LOG2:0] rd_gray_sync2;
    reg  [DEPTH_LOG2:0] rd_gray;
    reg                 full;

    wire                write;
    wire                wr_clear = wr_rst || rd_request_seen;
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
            memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end

    // Read pointer and output register
    reg  [DEPTH_LOG2:0] rd_binary;
    (* ASYNC_REG = "TRUE" *) reg [DEPTH_LOG2:0] wr_gray_sync1;
    (* ASYNC_REG = "TRUE" *) reg [DEPTH_LOG2:0] wr_gray_sync2;

    wire [DEPTH_LOG2:0] rd_binary_next = rd_binary + 1'b1;
    wire not_empty = rd_gray != wr_gray_sync2;
    wire fetch;

    generate
        if (READ_REGISTER) begin : registered_read
            reg             output_valid;
            reg [WIDTH-1:0] read_data;

            assign fetch = not_empty && !rd_busy && (!output_valid || rd_ready);
            assign rd_valid = output_valid && !rd_busy;
            assign rd_data = read_data;

            always @(posedge rd_clk)
                if (rd_rst || wr_request_seen)
                    output_valid <= 1'b0;
                else if (fetch)
                    output_valid <= 1'b1;
                else if (rd_ready)
                    output_valid <= 1'b0;

            always @(posedge rd_clk)
                if (fetch)
                    read_data <= memory[rd_binary[DEPTH_LOG2-1:0]];
        end else begin : direct_read
            // The memory must map to distributed RAM, whose read is
            // asynchronous, so keep DEPTH_LOG2 small here.
            assign fetch = not_empty && !rd_busy && rd_ready;
            assign rd_valid = not_empty && !rd_busy;
            assign rd_data = memory[rd_binary[DEPTH_LOG2-1:0]];
        end
    endgenerate

    always @(posedge rd_clk) begin
        wr_gray_sync1 <= wr_gray;
        wr_gray_sync2 <= wr_gray_sync1;

        if (rd_rst || wr_request_seen) begin
            rd_binary <= {(DEPTH_LOG2 + 1){1'b0}};
            rd_gray   <= {(DEPTH_LOG2 + 1){1'b0}};
        end else if (fetch) begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

endmodule
