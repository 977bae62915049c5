// Outbound link transmitter: frame collection, CRC and beat sequencing.
//
// A collector reads one frame's crossing words from the outbound FIFO into
// a 288-bit frame image, computing the CRC as the words arrive. The sender
// shifts the current frame out 24 bits per beat and, at every frame
// boundary, starts training, the collected frame or a one-beat idle frame,
// in that order of priority. A frame never starts before all its words have
// arrived, but the sender takes it in the cycle its last word arrives and
// adds the pad and CRC when the last beat goes out.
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
    reg          final_next;
    reg          image_ready;

    wire start = word[71];
    wire last  = word[70];

    wire [15:0] crc_head;
    wire [15:0] crc_slot;

    crc16_ccitt #(.WIDTH(16)) crc_head_bits (
        .crc_in(16'hffff), .data(word[63:48]), .crc_out(crc_head));

    crc16_ccitt #(.WIDTH(64)) crc_slot_bits (
        .crc_in(image_crc), .data(word[63:0]), .crc_out(crc_slot));

    wire take = word_valid && word_ready;
    wire final_slot = collecting && final_next;
    wire completes = take && !start && final_slot && last;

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
    reg          frame_end;
    reg  [8:0]   training_left;
    reg          training_running;
    reg          training_pending;
    reg          training_next;
    reg  [15:0]  send_crc;
    reg  [2:0]   send_slots;
    reg          send_checked;
    reg          catching_up;

    // training_next is training_pending or training_running, kept as its
    // own flop because it steers the load of the shifter.
    wire pending_next = (frame_end && training_pending) ? retrain_request : training_pending || retrain_request;
    wire running_next = (frame_end && training_next) ? training_pending || training_left != 9'd2 : training_running;
    wire load_ready = frame_end && !training_next && image_ready;
    wire load_direct = frame_end && !training_next && !image_ready && completes;

    assign word_ready = !image_ready && !rst;

    // A frame loaded with its last word sends its first beat from the image
    // and that word, and the shifter takes the image a cycle later, once the
    // word is in it. Only the first slot reaches into the first beat.
    wire [23:0] first_beat = (image_ready || slots_seen != 3'd0) ? image[287:264]
                                                                : {image[287:272], word[63:56]};

    // The CRC sits in the last 16 bits of the last beat. Frames of two and
    // three slots have 8 and 16 zero pad bits ahead of it.
    wire [15:0] crc_pad8;
    wire [15:0] crc_pad16;
    reg  [15:0] final_crc;

    crc16_ccitt #(.WIDTH(8)) crc_pad_short (
        .crc_in(send_crc), .data(8'd0), .crc_out(crc_pad8));

    crc16_ccitt #(.WIDTH(16)) crc_pad_long (
        .crc_in(send_crc), .data(16'd0), .crc_out(crc_pad16));

    always @(*) begin
        case (send_slots)
            3'd2:    final_crc = crc_pad8;
            3'd3:    final_crc = crc_pad16;
            default: final_crc = send_crc;
        endcase
    end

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
                final_next <= word[49:48] == 2'd0;
                collecting <= !last;
                if (last || collecting)
                    word_error <= 1'b1;
            end else if (collecting) begin
                image[271 - 64 * slots_seen -: 64] <= word[63:0];
                image_crc <= crc_slot;
                slots_seen <= slots_seen + 3'd1;
                final_next <= slots_seen + 3'd2 == slots_expected;
                if (last) begin
                    collecting <= 1'b0;
                    if (final_slot)
                        image_ready <= !load_direct;
                    else
                        word_error <= 1'b1;
                end else if (final_slot) begin
                    collecting <= 1'b0;
                    word_error <= 1'b1;
                end
            end else
                word_error <= 1'b1;
        end

        // Send
        training_pending <= pending_next;
        training_running <= running_next;
        training_next <= pending_next || running_next;

        // frame_end is kept as a flop beside beats_left, and training and
        // idle frames leave the shifter alone, to keep the load of 288 bits
        // short. The shifter is all zero at every frame boundary because
        // the image is zero beyond its frame.
        if (!frame_end) begin
            beats_left <= beats_left - 4'd1;
            frame_end <= beats_left == 4'd1;
            beat <= shifter[287:264] | ((beats_left == 4'd1 && send_checked) ? {8'd0, final_crc} : 24'd0);
            shifter <= {shifter[263:0], 24'd0};
            frame_bits <= 4'h0;
            if (catching_up) begin
                beat <= image[263:240];
                shifter <= {image[239:0], 48'd0};
                send_crc <= image_crc;
                catching_up <= 1'b0;
            end
        end

        if (frame_end) begin
            frame_bits <= 4'hf;
            send_checked <= 1'b0;
            if (training_next) begin
                beat <= 24'hffffff;
                beats_left <= 4'd1;
                frame_end <= 1'b0;
                training <= 1'b1;
                if (training_pending)
                    training_left <= TRAINING_BEATS - 2;
                else
                    training_left <= training_left - 9'd2;
            end else if (load_ready || load_direct) begin
                beat <= first_beat;
                beats_left <= beats_for(slots_expected) - 4'd1;
                frame_end <= 1'b0;
                send_slots <= slots_expected;
                send_checked <= 1'b1;
                training <= 1'b0;
                if (load_ready) begin
                    shifter <= {image[263:0], 24'd0};
                    send_crc <= image_crc;
                    image_ready <= 1'b0;
                end else
                    catching_up <= 1'b1;
            end else begin
                beat <= 24'd0;
                beats_left <= 4'd0;
                frame_end <= 1'b1;
                training <= 1'b0;
            end
        end

        if (rst) begin
            collecting <= 1'b0;
            image_ready <= 1'b0;
            beats_left <= 4'd0;
            frame_end <= 1'b1;
            training <= 1'b1;
            training_pending <= 1'b1;
            training_left <= 9'd0;
            training_running <= 1'b0;
            training_next <= 1'b1;
            shifter <= 288'd0;
            send_checked <= 1'b0;
            catching_up <= 1'b0;
            beat <= 24'd0;
            frame_bits <= 4'h0;
            word_error <= 1'b0;
        end
    end

endmodule
