// Outbound link transmitter: frame collection, CRC and beat sequencing.
//
// A collector reads one frame's crossing words from the outbound FIFO into
// a 288-bit frame image, computing the CRC as the words arrive. The sender
// shifts the current frame out 24 bits per beat and, at every frame
// boundary, starts training, the collected frame or an idle frame, in that
// order of priority. A frame therefore never starts before all its words
// have arrived, and the collector fills the next frame while one is sent.
module link_tx #(
    parameter TRAINING_BEATS = 256
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        word_valid,
    output wire        word_ready,
    input  wire [71:0] word,

    input  wire        retrain_request,

    output reg  [23:0] beat,
    output reg  [3:0]  frame_bits,
    output reg         training,
    output reg         word_error
);

    // Collector
    reg  [287:0] image;
    reg  [15:0]  image_crc;
    reg  [2:0]   slots_expected;
    reg  [2:0]   slots_seen;
    reg          collecting;
    reg          padding;
    reg          image_ready;

    wire start = word[71];
    wire last  = word[70];

    wire [15:0] crc_head;
    wire [15:0] crc_slot;
    wire [15:0] crc_pad8;
    wire [15:0] crc_pad16;

    crc16_ccitt #(.WIDTH(16)) crc_head_bits (
        .crc_in(16'hffff), .data(word[63:48]), .crc_out(crc_head));

    crc16_ccitt #(.WIDTH(64)) crc_slot_bits (
        .crc_in(image_crc), .data(word[63:0]), .crc_out(crc_slot));

    crc16_ccitt #(.WIDTH(8)) crc_pad_short (
        .crc_in(image_crc), .data(8'd0), .crc_out(crc_pad8));

    crc16_ccitt #(.WIDTH(16)) crc_pad_long (
        .crc_in(image_crc), .data(16'd0), .crc_out(crc_pad16));

    assign word_ready = !image_ready && !padding && !rst;

    wire take = word_valid && word_ready;

    // Frame length in beats for 1 to 4 slots is 4, 7, 10 or 12
    function [3:0] beats_for;
        input [2:0] slots;
        case (slots)
            3'd1:    beats_for = 4'd4;
            3'd2:    beats_for = 4'd7;
            3'd3:    beats_for = 4'd10;
            default: beats_for = 4'd12;
        endcase
    endfunction

    // Sender
    reg  [287:0] shifter;
    reg  [3:0]   beats_left;
    reg  [8:0]   training_left;
    reg          training_pending;

    wire frame_end = beats_left == 4'd0;

    // Idle frame: type 0, sequence 0, one zero slot
    wire [15:0] idle_crc;

    crc16_ccitt #(.WIDTH(80)) crc_idle (
        .crc_in(16'hffff), .data(80'd0), .crc_out(idle_crc));

    always @(posedge clk) begin
        word_error <= 1'b0;

        // Collect
        if (take && word[69:64] != 6'd0)
            word_error <= 1'b1;

        if (take) begin
            if (start) begin
                image <= {word[63:48], 272'd0};
                image_crc <= crc_head;
                slots_expected <= {1'b0, word[49:48]} + 3'd1;
                slots_seen <= 3'd0;
                collecting <= !last;
                if (last || collecting)
                    word_error <= 1'b1;
            end else if (collecting) begin
                image[271 - 64 * slots_seen -: 64] <= word[63:0];
                image_crc <= crc_slot;
                slots_seen <= slots_seen + 3'd1;
                if (last) begin
                    collecting <= 1'b0;
                    if (slots_seen + 3'd1 == slots_expected)
                        padding <= 1'b1;
                    else
                        word_error <= 1'b1;
                end else if (slots_seen + 3'd1 == slots_expected) begin
                    collecting <= 1'b0;
                    word_error <= 1'b1;
                end
            end else
                word_error <= 1'b1;
        end

        // Pad and place the CRC in the last 16 bits of the last beat
        if (padding) begin
            padding <= 1'b0;
            image_ready <= 1'b1;
            case (slots_expected)
                3'd1: image[207:192] <= image_crc;
                3'd2: image[135:120] <= crc_pad8;
                3'd3: image[63:48]   <= crc_pad16;
                default: image[15:0] <= image_crc;
            endcase
        end

        // Send
        if (retrain_request)
            training_pending <= 1'b1;

        if (!frame_end) begin
            beats_left <= beats_left - 4'd1;
            beat <= shifter[287:264];
            shifter <= {shifter[263:0], 24'd0};
            frame_bits <= 4'h0;
        end

        if (frame_end) begin
            frame_bits <= 4'hf;
            if (training_pending || training_left != 9'd0) begin
                beat <= 24'hffffff;
                shifter <= {24'd0, 264'd0};
                beats_left <= 4'd1;
                training <= 1'b1;
                if (training_pending) begin
                    training_left <= TRAINING_BEATS - 2;
                    training_pending <= retrain_request;
                end else
                    training_left <= training_left - 9'd2;
            end else if (image_ready) begin
                beat <= image[287:264];
                shifter <= {image[263:0], 24'd0};
                beats_left <= beats_for(slots_expected) - 4'd1;
                image_ready <= 1'b0;
                training <= 1'b0;
            end else begin
                beat <= 24'd0;
                shifter <= {56'd0, idle_crc, 216'd0};
                beats_left <= 4'd3;
                training <= 1'b0;
            end
        end

        if (rst) begin
            collecting <= 1'b0;
            padding <= 1'b0;
            image_ready <= 1'b0;
            beats_left <= 4'd0;
            training <= 1'b1;
            training_pending <= 1'b1;
            training_left <= 9'd0;
            beat <= 24'd0;
            frame_bits <= 4'h0;
            word_error <= 1'b0;
        end
    end

endmodule
