// Outbound link transmitter: frame collection, CRC and beat sequencing.
//
// Crossing words go straight from the outbound FIFO into a frame image, and
// a started frame moves to a send register so that the image can take the
// next one. A frame starts once its start word, which carries the first
// slot, is in and its later slots follow while its first beats leave, but
// only if the FIFO was seen empty since a word was last refused. Otherwise
// it waits until whole. A frame that ever lacks a slot goes out with an
// inverted CRC.
module link_tx #(
    parameter TRAINING_BEATS = 256
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        word_valid,
    output wire        word_ready,
    input  wire [87:0] word,

    input  wire        retrain_request,

    output reg  [23:0] beat,
    output reg  [3:0]  frame_bits,
    output reg         training,
    output reg         word_error
);

    // Frame length in beats for 1 to 4 slots is 4, 7, 10 or 12
    function [3:0] last_beat_of;
        input [1:0] last_slot;
        case (last_slot)
            2'd0:    last_beat_of = 4'd3;
            2'd1:    last_beat_of = 4'd6;
            2'd2:    last_beat_of = 4'd9;
            default: last_beat_of = 4'd11;
        endcase
    endfunction

    // Slots that must be in before beat n is loaded. Slot k holds frame bits
    // 16 + 64k to 79 + 64k, counted from the first bit sent.
    function [2:0] slots_for_beat;
        input [3:0] beat_number;
        case (beat_number)
            4'd0, 4'd1, 4'd2:  slots_for_beat = 3'd1;
            4'd3, 4'd4, 4'd5:  slots_for_beat = 3'd2;
            4'd6, 4'd7:        slots_for_beat = 3'd3;
            default:           slots_for_beat = 3'd4;
        endcase
    endfunction

    wire        start = word[87];
    wire        last  = word[86];
    wire [1:0]  count = word[65:64];
    wire        take  = word_valid && word_ready;

    // Image of the next frame. image_ready says that it may start, whole or
    // from its first slot, and is a flop because it steers the load.
    reg  [287:0] image;
    reg          image_held;
    reg  [1:0]   image_last_slot;
    reg  [2:0]   image_arrived;
    reg          image_ready;

    // Frame on the wire
    reg  [263:0] send_data;
    reg  [1:0]   send_last_slot;
    reg  [2:0]   send_arrived;
    reg          sending_frame;
    reg          spoiled;
    reg  [3:0]   beat_number;
    reg  [3:0]   final_beat;
    reg          at_final;
    reg          frame_end;

    // Collector
    reg          collecting;
    reg          collect_in_send;
    reg          stream_ok;

    // Training
    reg  [8:0]   training_left;
    reg          training_running;
    reg          training_pending;
    reg          training_next;

    // Nothing in the design reads these two, and the testbenches count
    // them: a pulse for every beat that needed a slot that had not arrived,
    // and whether the frame in the image may start from its first slot.
    /* verilator lint_off UNUSEDSIGNAL */
    reg          starved;
    reg          image_streamable;
    /* verilator lint_on UNUSEDSIGNAL */

    assign word_ready = collecting || !image_held;

    // training_next is training_pending or training_running, kept as its
    // own flop because it steers the load of the beat.
    wire pending_next = (frame_end && training_pending) ? retrain_request : training_pending || retrain_request;
    wire running_next = (frame_end && training_next) ? training_pending || training_left != 9'd2 : training_running;
    wire load = frame_end && !training_next && image_ready;

    // Where the word taken now goes. The slot number and the last slot of
    // the frame being collected are kept apart from the image and the send
    // register, so that the slot write enables start at flops.
    reg  [2:0] slot_index;
    reg  [1:0] collect_last_slot;
    wire       final_slot = slot_index[1:0] == collect_last_slot;
    wire       slot_taken = take && !start && collecting;
    wire       on_wire = collect_in_send || load;

    // A slot taken at the load edge lands in the image, and the next cycle
    // moves it to the send register. No beat before beat 3 needs it.
    reg        late_slot;
    reg  [1:0] late_index;
    wire       start_bad = last != (count == 2'd0);

    // CRC of the frame being collected, one cycle behind its words. When
    // the next frame starts, the CRC of the one before, which is then on the
    // wire, moves to send_crc.
    reg  [79:0] crc_word;
    reg         crc_first;
    reg         crc_slot;
    reg  [15:0] collect_crc;
    reg  [15:0] send_crc;
    reg         collect_is_send;

    wire [15:0] crc_first_value;
    wire [15:0] crc_slot_value;

    crc16_ccitt #(.WIDTH(80)) crc_first_bits (
        .crc_in(16'hffff), .data(crc_word), .crc_out(crc_first_value));

    crc16_ccitt #(.WIDTH(64)) crc_slot_bits (
        .crc_in(collect_crc), .data(crc_word[63:0]), .crc_out(crc_slot_value));

    wire [15:0] frame_crc = collect_is_send ? collect_crc : send_crc;

    // The CRC sits in the last 16 bits of the last beat. Frames of two and
    // three slots have 8 and 16 zero pad bits ahead of it. It is registered
    // a cycle before the last beat needs it.
    wire [15:0] crc_pad8;
    wire [15:0] crc_pad16;
    reg  [15:0] final_crc;
    reg         final_crc_good;

    crc16_ccitt #(.WIDTH(8)) crc_pad_short (
        .crc_in(frame_crc), .data(8'd0), .crc_out(crc_pad8));

    crc16_ccitt #(.WIDTH(16)) crc_pad_long (
        .crc_in(frame_crc), .data(16'd0), .crc_out(crc_pad16));

    // Beat windows of the send register
    reg  [23:0] window;

    always @(*) begin
        case (beat_number)
            4'd1:    window = send_data[263:240];
            4'd2:    window = send_data[239:216];
            4'd3:    window = send_data[215:192];
            4'd4:    window = send_data[191:168];
            4'd5:    window = send_data[167:144];
            4'd6:    window = send_data[143:120];
            4'd7:    window = send_data[119:96];
            4'd8:    window = send_data[95:72];
            4'd9:    window = send_data[71:48];
            4'd10:   window = send_data[47:24];
            4'd11:   window = send_data[23:0];
            default: window = 24'd0;
        endcase
    end

    wire [2:0] send_slots = {1'b0, send_last_slot} + 3'd1;
    wire [2:0] slots_needed = (slots_for_beat(beat_number) > send_slots) ? send_slots : slots_for_beat(beat_number);

    // The CRC word of the last beat is made a cycle ahead, together with
    // the check that the CRC was complete, and is zero in every other beat
    reg  [15:0] crc_term;
    reg         crc_term_good;

    wire       slot_missing = at_final ? !crc_term_good : send_arrived < slots_needed;
    wire       final_next = sending_frame && !frame_end && beat_number + 4'd1 == final_beat;

    always @(posedge clk) begin
        word_error <= 1'b0;
        starved <= 1'b0;

        // Collect
        if (take && word[85:80] != 6'd0)
            word_error <= 1'b1;

        if (word_valid && !word_ready)
            stream_ok <= 1'b0;
        else if (!word_valid)
            stream_ok <= 1'b1;

        crc_first <= 1'b0;
        crc_slot <= 1'b0;
        if (take)
            crc_word <= word[79:0];

        if (take && start) begin
            // A start word inside a frame cuts that frame. A cut frame in the
            // send register is finished with a bad CRC, and one in the image
            // is replaced.
            if (collecting || start_bad)
                word_error <= 1'b1;
            if (collecting && collect_in_send)
                spoiled <= 1'b1;
            image <= {word[79:0], 208'd0};
            image_held <= !start_bad;
            image_ready <= !start_bad && (last || stream_ok);
            image_last_slot <= count;
            image_arrived <= 3'd1;
            image_streamable <= stream_ok;
            slot_index <= 3'd1;
            collect_last_slot <= count;
            collecting <= !last && !start_bad;
            collect_in_send <= 1'b0;
            crc_first <= 1'b1;
        end

        if (take && !start && !collecting)
            word_error <= 1'b1;

        if (slot_taken) begin
            image[271 - 64 * slot_index[1:0] -: 64] <= word[63:0];
            slot_index <= slot_index + 3'd1;
            if (!collect_in_send) begin
                image_arrived <= image_arrived + 3'd1;
                if (last && final_slot)
                    image_ready <= 1'b1;
            end
            crc_slot <= 1'b1;
            if (last || final_slot) begin
                collecting <= 1'b0;
                if (last != final_slot) begin
                    // A frame whose last word is wrong is dropped, or
                    // finished with a bad CRC when it is already on the wire
                    word_error <= 1'b1;
                    if (on_wire)
                        spoiled <= 1'b1;
                    else begin
                        image_held <= 1'b0;
                        image_ready <= 1'b0;
                    end
                end
            end
        end

        if (crc_first) begin
            send_crc <= collect_crc;
            collect_crc <= crc_first_value;
            collect_is_send <= 1'b0;
        end

        if (crc_slot)
            collect_crc <= crc_slot_value;

        // Send
        training_pending <= pending_next;
        training_running <= running_next;
        training_next <= pending_next || running_next;

        case (send_last_slot)
            2'd1:    final_crc <= crc_pad8;
            2'd2:    final_crc <= crc_pad16;
            default: final_crc <= frame_crc;
        endcase
        final_crc_good <= send_arrived == send_slots && !(crc_slot && collect_is_send);
        crc_term <= final_next ? final_crc ^ {16{spoiled || slot_missing || !final_crc_good}} : 16'd0;
        crc_term_good <= final_crc_good;

        if (!frame_end) begin
            beat_number <= beat_number + 4'd1;
            at_final <= beat_number + 4'd1 == final_beat;
            frame_end <= at_final;
            frame_bits <= 4'h0;
            beat <= window | {8'd0, crc_term};
            if (sending_frame) begin
                if (slot_missing) begin
                    starved <= 1'b1;
                    spoiled <= 1'b1;
                    word_error <= 1'b1;
                end
                if (at_final)
                    sending_frame <= 1'b0;
            end
        end

        if (frame_end) begin
            frame_bits <= 4'hf;
            if (training_next) begin
                beat <= 24'hffffff;
                beat_number <= 4'd15;
                final_beat <= 4'd15;
                at_final <= 1'b1;
                frame_end <= 1'b0;
                sending_frame <= 1'b0;
                training <= 1'b1;
                if (training_pending)
                    training_left <= TRAINING_BEATS - 2;
                else
                    training_left <= training_left - 9'd2;
            end else if (load) begin
                beat <= image[287:264];
                beat_number <= 4'd1;
                final_beat <= last_beat_of(image_last_slot);
                at_final <= 1'b0;
                frame_end <= 1'b0;
                sending_frame <= 1'b1;
                spoiled <= 1'b0;
                training <= 1'b0;
                send_data <= image[263:0];
                send_last_slot <= image_last_slot;
                send_arrived <= image_arrived + {2'd0, slot_taken};
                collect_is_send <= 1'b1;
                image_held <= 1'b0;
                image_ready <= 1'b0;
                collect_in_send <= collecting;
            end else begin
                beat <= 24'd0;
                frame_end <= 1'b1;
                training <= 1'b0;
            end
        end

        // A slot taken at the load edge goes to the send register as well,
        // and so does a CRC step that ends there
        late_slot <= slot_taken && load;
        late_index <= slot_index[1:0];
        if (late_slot) begin
            case (late_index)
                2'd1:    send_data[207:144] <= image[207:144];
                2'd2:    send_data[143:80] <= image[143:80];
                default: send_data[79:16] <= image[79:16];
            endcase
        end

        if (slot_taken && collect_in_send) begin
            case (slot_index[1:0])
                2'd1:    send_data[207:144] <= word[63:0];
                2'd2:    send_data[143:80] <= word[63:0];
                default: send_data[79:16] <= word[63:0];
            endcase
            send_arrived <= slot_index + 3'd1;
        end

        if (rst) begin
            image_held <= 1'b0;
            image_ready <= 1'b0;
            collecting <= 1'b0;
            collect_in_send <= 1'b0;
            stream_ok <= 1'b1;
            crc_first <= 1'b0;
            crc_slot <= 1'b0;
            frame_end <= 1'b1;
            sending_frame <= 1'b0;
            spoiled <= 1'b0;
            training <= 1'b1;
            training_pending <= 1'b1;
            training_left <= 9'd0;
            training_running <= 1'b0;
            training_next <= 1'b1;
            beat <= 24'd0;
            frame_bits <= 4'h0;
            word_error <= 1'b0;
            starved <= 1'b0;
        end
    end

endmodule
