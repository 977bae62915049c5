// Takes crossing words from the link receiver, checks the sequence of every
// header, post, cancel and resume against the expected sequence E, and keeps
// the accepted records in the input buffer until their engine takes them. A
// gap or a CRC error makes the dispatcher drop every sequenced frame until E
// arrives again, and replay_pending asks the ASIC for it meanwhile.
// Link-control records bypass the buffer and go to the arbiter at once.

module tm_dispatcher (
    input  wire         clk,
    input  wire         rst,

    // inbound crossing FIFO
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [159:0] in_word,

    // engine event ports, record and type shared
    output wire [3:0]   event_valid,
    input  wire [3:0]   event_ready,
    output wire [2:0]   event_type,
    output wire [127:0] event_record,

    // inbound link state
    output reg  [11:0]  inbound_ack,
    output reg  [11:0]  expected_sequence,
    output reg          replay_pending,
    output reg          state_lost,
    output reg          inbound_frame,
    output wire [9:0]   buffer_level,

    // outbound link control from the ASIC
    output reg          control_valid,
    output reg  [9:0]   outbound_ack,
    output reg          outbound_replay,
    output reg          outbound_retrain,

    // counter events
    output reg          count_accepted,
    output reg          count_duplicate,
    output reg          count_sequence_error,
    output reg          count_crc_error,
    output reg          count_protocol_error
);

    localparam [3:0] TYPE_IDLE = 4'd0;
    localparam [3:0] TYPE_CONTROL = 4'd5;

    wire [15:0]  word_syndrome = in_word[159:144];
    wire [3:0]   word_type = in_word[143:140];
    wire [11:0]  word_sequence = in_word[139:128];
    wire [127:0] word_record = in_word[127:0];

    assign in_ready = ~rst;
    wire take = in_valid & ~rst;

    // Sequence check. The word comes from the crossing FIFO's memory without
    // a register, so the accept path compares for equality rather than
    // waiting on the subtraction.
    wire [2:0] distance_high;
    wire [8:0] distance_low_unused;
    assign {distance_high, distance_low_unused} = word_sequence - expected_sequence;
    wire sequenced = (word_type >= 4'd1) & (word_type <= 4'd4);
    wire is_expected = (word_sequence == expected_sequence);
    wire is_duplicate = (distance_high == 3'b111);
    wire crc_good = (word_syndrome == 16'd0);
    wire buffer_full;
    wire buffer_ready;

    // The receiver writes every frame but training, with its CRC syndrome,
    // so a word whose syndrome is not zero is a frame lost on the link, and
    // a good idle frame is dropped here without a trace. A frame E that finds
    // the buffer full lies beyond the window the acknowledge allows, so it is
    // dropped like a lost frame and replayed.
    wire checked = take & crc_good;
    wire accept = checked & sequenced & is_expected & buffer_ready;
    wire duplicate = checked & sequenced & is_duplicate;
    wire out_of_sequence = checked & sequenced & ~is_duplicate & (~is_expected | buffer_full);
    wire crc_error = take & ~crc_good;
    wire link_control = checked & (word_type == TYPE_CONTROL);
    wire idle = checked & (word_type == TYPE_IDLE);
    wire reserved = checked & ~sequenced & (word_type != TYPE_CONTROL) & (word_type != TYPE_IDLE);

    // Input buffer
    wire [1:0] word_engine;
    wire [132:0] buffer_head;
    wire buffer_valid;
    wire [1:0] head_engine = buffer_head[132:131];
    wire pop = buffer_valid & event_ready[head_engine];

    tm_engine_select select (
        .event_type(word_type[2:0]),
        .ctx(word_record[127:112]),
        .resume_engine(word_record[1:0]),
        .engine(word_engine)
    );

    tm_bypass_fifo #(
        .WIDTH(133),
        .ADDR_BITS(9)
    ) buffer (
        .clk(clk),
        .rst(rst),
        .in_valid(accept),
        .in_ready(buffer_ready),
        .in_data({word_engine, word_type[2:0], word_record}),
        .out_valid(buffer_valid),
        .out_ready(event_ready[head_engine]),
        .out_data(buffer_head),
        .level(buffer_level),
        .full(buffer_full)
    );

    assign event_valid = buffer_valid ? (4'd1 << head_engine) : 4'd0;
    assign event_type = buffer_head[130:128];
    assign event_record = buffer_head[127:0];

    // Link sequence state
    always @(posedge clk) begin
        if (rst) begin
            expected_sequence <= 12'd0;
            inbound_ack <= 12'd0;
            replay_pending <= 1'b0;
            state_lost <= 1'b1;
        end else begin
            if (accept) begin
                expected_sequence <= expected_sequence + 12'd1;
                replay_pending <= 1'b0;
                state_lost <= 1'b0;
            end else if (out_of_sequence | crc_error) begin
                replay_pending <= 1'b1;
            end
            if (pop)
                inbound_ack <= inbound_ack + 12'd1;
        end
    end

    // Link control toward the arbiter
    always @(posedge clk) begin
        if (rst) begin
            control_valid <= 1'b0;
            outbound_ack <= 10'd0;
            outbound_replay <= 1'b0;
            outbound_retrain <= 1'b0;
        end else begin
            control_valid <= link_control;
            if (link_control) begin
                outbound_ack <= word_record[127:118];
                outbound_replay <= word_record[117];
                outbound_retrain <= word_record[116];
            end
        end
    end

    // Counter events
    always @(posedge clk) begin
        if (rst) begin
            inbound_frame <= 1'b0;
            count_accepted <= 1'b0;
            count_duplicate <= 1'b0;
            count_sequence_error <= 1'b0;
            count_crc_error <= 1'b0;
            count_protocol_error <= 1'b0;
        end else begin
            inbound_frame <= take & ~idle;
            count_accepted <= accept;
            count_duplicate <= duplicate;
            count_sequence_error <= out_of_sequence;
            count_crc_error <= crc_error;
            count_protocol_error <= reserved;
        end
    end

endmodule
