// Dispatcher: sequence check, input buffer, engine ports and link control

`timescale 1ns / 1ps

module tb_dispatcher;

    `include "core_check.vh"

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg          in_valid = 1'b0;
    wire         in_ready;
    reg  [159:0] in_word = 160'd0;
    wire [3:0]   event_valid;
    reg  [3:0]   event_ready = 4'hf;
    wire [2:0]   event_type;
    wire [127:0] event_record;
    wire [11:0]  inbound_ack;
    wire [11:0]  expected_sequence;
    wire         replay_pending;
    wire         state_lost;
    wire         inbound_frame;
    wire [9:0]   buffer_level;
    wire         control_valid;
    wire [9:0]   outbound_ack;
    wire         outbound_replay;
    wire         outbound_retrain;
    wire         count_accepted;
    wire         count_duplicate;
    wire         count_sequence_error;
    wire         count_crc_error;
    wire         count_protocol_error;

    tm_dispatcher dut (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_ready(in_ready), .in_word(in_word),
        .event_valid(event_valid), .event_ready(event_ready),
        .event_type(event_type), .event_record(event_record),
        .inbound_ack(inbound_ack), .expected_sequence(expected_sequence),
        .replay_pending(replay_pending), .state_lost(state_lost),
        .inbound_frame(inbound_frame), .buffer_level(buffer_level),
        .control_valid(control_valid), .outbound_ack(outbound_ack),
        .outbound_replay(outbound_replay), .outbound_retrain(outbound_retrain),
        .count_accepted(count_accepted), .count_duplicate(count_duplicate),
        .count_sequence_error(count_sequence_error), .count_crc_error(count_crc_error),
        .count_protocol_error(count_protocol_error)
    );

    // ASIC side: the record sent with each sequence, kept for replays
    reg  [2:0]   sent_type [0:4095];
    reg  [127:0] sent_record [0:4095];

    // Reference state, advanced on every word the dispatcher takes
    integer ref_expected = 0;
    integer ref_waiting = 0;
    integer ref_level = 0;
    integer ref_accepted = 0;
    integer ref_duplicate = 0;
    integer ref_sequence_error = 0;
    integer ref_crc_error = 0;
    integer ref_protocol_error = 0;
    integer ref_control = 0;
    integer ref_frames = 0;
    integer ref_idle = 0;

    // What the DUT reported
    integer got_accepted = 0;
    integer got_duplicate = 0;
    integer got_sequence_error = 0;
    integer got_crc_error = 0;
    integer got_protocol_error = 0;
    integer got_control = 0;
    integer got_frames = 0;
    integer replay_rises = 0;
    reg     replay_pending_q = 1'b0;

    // Accepted records in order, and what the engines have taken
    reg  [2:0]   queue_type [0:8191];
    reg  [127:0] queue_record [0:8191];
    integer queue_tail = 0;
    integer delivered = 0;
    integer delivered_to [0:3];
    integer delivery_errors = 0;
    integer port_errors = 0;
    integer last_take_cycle = -10;
    integer cycle = 0;

    reg [9:0] last_control_ack;
    reg       last_control_replay;
    reg       last_control_retrain;

    function [1:0] engine_of(input [2:0] kind, input [127:0] record);
        integer b;
        begin
            engine_of = 2'd0;
            if (kind == 3'd4) begin
                engine_of = record[1:0];
            end else begin
                for (b = 112; b < 128; b = b + 1)
                    engine_of[b % 2] = engine_of[b % 2] ^ record[b];
            end
        end
    endfunction

    initial begin : clear_counts
        integer e;
        for (e = 0; e < 4; e = e + 1) delivered_to[e] = 0;
    end

    always @(posedge clk) begin : monitor
        integer e;
        integer distance;
        cycle = cycle + 1;

        // Pulses of the previous take
        if (count_accepted) got_accepted = got_accepted + 1;
        if (count_duplicate) got_duplicate = got_duplicate + 1;
        if (count_sequence_error) got_sequence_error = got_sequence_error + 1;
        if (count_crc_error) got_crc_error = got_crc_error + 1;
        if (count_protocol_error) got_protocol_error = got_protocol_error + 1;
        if (inbound_frame) got_frames = got_frames + 1;
        if (control_valid) begin
            got_control = got_control + 1;
            last_control_ack = outbound_ack;
            last_control_replay = outbound_replay;
            last_control_retrain = outbound_retrain;
        end
        if (replay_pending && !replay_pending_q) replay_rises = replay_rises + 1;
        replay_pending_q = replay_pending;

        // Engine ports
        if (!rst) begin
            if ((event_valid & (event_valid - 4'd1)) != 4'd0) port_errors = port_errors + 1;
            for (e = 0; e < 4; e = e + 1) begin
                if (event_valid[e] && event_ready[e]) begin
                    if (delivered >= queue_tail) begin
                        delivery_errors = delivery_errors + 1;
                        $display("FAIL %0t: event delivered that was never accepted", $time);
                    end else if (event_type !== queue_type[delivered % 8192]
                                 || event_record !== queue_record[delivered % 8192]
                                 || e != engine_of(event_type, event_record)) begin
                        delivery_errors = delivery_errors + 1;
                        $display("FAIL %0t: event %0d wrong on engine %0d", $time, delivered, e);
                    end
                    delivered = delivered + 1;
                    delivered_to[e] = delivered_to[e] + 1;
                    ref_level = ref_level - 1;
                end
            end
        end else begin
            if (event_valid != 4'd0 || in_ready) port_errors = port_errors + 1;
        end

        // Reference for the word taken at this edge. A word with a CRC
        // syndrome is a lost frame whatever its type, and a good idle word
        // leaves no trace.
        if (!rst && in_valid && in_ready) begin
            last_take_cycle = cycle;
            distance = (in_word[139:128] - ref_expected + 4096) % 4096;
            if (in_word[159:144] != 16'd0) begin
                ref_frames = ref_frames + 1;
                ref_crc_error = ref_crc_error + 1;
                ref_waiting = 1;
            end else if (in_word[143:140] == 0) begin
                ref_idle = ref_idle + 1;
            end else if (in_word[143:140] >= 1 && in_word[143:140] <= 4) begin
                ref_frames = ref_frames + 1;
                if (distance == 0 && ref_level < 512) begin
                    ref_accepted = ref_accepted + 1;
                    queue_type[queue_tail % 8192] = in_word[142:140];
                    queue_record[queue_tail % 8192] = in_word[127:0];
                    queue_tail = queue_tail + 1;
                    ref_level = ref_level + 1;
                    ref_expected = (ref_expected + 1) % 4096;
                    ref_waiting = 0;
                end else if (distance >= 4096 - 512) begin
                    ref_duplicate = ref_duplicate + 1;
                end else begin
                    ref_sequence_error = ref_sequence_error + 1;
                    ref_waiting = 1;
                end
            end else if (in_word[143:140] == 5) begin
                ref_frames = ref_frames + 1;
                ref_control = ref_control + 1;
            end else begin
                ref_frames = ref_frames + 1;
                ref_protocol_error = ref_protocol_error + 1;
            end
        end
    end

    // Stimulus
    task send_word(input [3:0] kind, input [11:0] seq_number, input [127:0] record);
        begin
            in_valid <= 1'b1;
            in_word <= {16'd0, kind, seq_number, record};
            @(negedge clk);
            in_valid <= 1'b0;
        end
    endtask

    // A frame that failed its CRC: the receiver passes it on with the
    // syndrome, and its type and sequence may be anything, E included
    task send_corrupt(input [3:0] kind, input [11:0] seq_number);
        reg [15:0] syndrome;
        begin
            syndrome = $random;
            if (syndrome == 16'd0)
                syndrome = 16'h8000;
            in_valid <= 1'b1;
            in_word <= {syndrome, kind, seq_number, $random, $random, $random, $random};
            @(negedge clk);
            in_valid <= 1'b0;
        end
    endtask

    task make_frame(input integer seq_number);
        reg [2:0] kind;
        reg [127:0] record;
        begin
            kind = 3'd1 + ($unsigned($random) % 4);
            record = {$random, $random, $random, $random};
            if (kind == 3'd4) record = {126'd0, record[1:0]};
            sent_type[seq_number % 4096] = kind;
            sent_record[seq_number % 4096] = record;
        end
    endtask

    task send_frame(input integer seq_number);
        begin
            send_word({1'b0, sent_type[seq_number % 4096]}, seq_number[11:0], sent_record[seq_number % 4096]);
        end
    endtask

    task send_new(input integer first, input integer count);
        integer n;
        begin
            for (n = first; n < first + count; n = n + 1) begin
                make_frame(n);
                send_frame(n);
            end
        end
    endtask

    task idle(input integer cycles);
        begin
            repeat (cycles) @(negedge clk);
        end
    endtask

    task check_counts(input [8*96-1:0] message);
        begin
            check(got_accepted == ref_accepted && got_duplicate == ref_duplicate
                  && got_sequence_error == ref_sequence_error && got_crc_error == ref_crc_error
                  && got_protocol_error == ref_protocol_error && got_control == ref_control
                  && got_frames == ref_frames, message);
            if (got_accepted != ref_accepted || got_duplicate != ref_duplicate
                || got_sequence_error != ref_sequence_error || got_crc_error != ref_crc_error
                || got_protocol_error != ref_protocol_error || got_control != ref_control
                || got_frames != ref_frames)
                $display("  counts: accepted %0d/%0d duplicate %0d/%0d sequence %0d/%0d crc %0d/%0d protocol %0d/%0d control %0d/%0d frames %0d/%0d",
                         got_accepted, ref_accepted, got_duplicate, ref_duplicate, got_sequence_error, ref_sequence_error,
                         got_crc_error, ref_crc_error, got_protocol_error, ref_protocol_error, got_control, ref_control,
                         got_frames, ref_frames);
        end
    endtask

    task reset_reference;
        begin
            ref_expected = 0; ref_waiting = 0; ref_level = 0;
            ref_accepted = 0; ref_duplicate = 0; ref_sequence_error = 0;
            ref_crc_error = 0; ref_protocol_error = 0; ref_control = 0; ref_frames = 0; ref_idle = 0;
            got_accepted = 0; got_duplicate = 0; got_sequence_error = 0;
            got_crc_error = 0; got_protocol_error = 0; got_control = 0; got_frames = 0;
            replay_rises = 0;
            queue_tail = 0;
            delivered = 0;
        end
    endtask

    integer i;
    integer ack_before;
    integer rises_before;
    integer errors_before;
    integer e;
    integer next;

    initial begin
        repeat (4) @(negedge clk);
        check(in_ready === 1'b0 && event_valid === 4'd0, "nothing offered or taken in reset");
        check(state_lost === 1'b1, "state lost set by reset");

        // First cycle after reset: frame 0 passes straight through
        make_frame(0);
        rst <= 1'b0;
        in_valid <= 1'b1;
        in_word <= {16'd0, 1'b0, sent_type[0], 12'd0, sent_record[0]};
        #1;
        check(in_ready === 1'b1, "ready in the first cycle after reset");
        @(negedge clk);
        in_valid <= 1'b0;
        check(event_valid != 4'd0 && event_record === sent_record[0], "frame 0 at its engine one cycle after it is taken");
        check(state_lost === 1'b0 && expected_sequence == 12'd1, "first accepted frame clears state lost");
        idle(2);
        check(inbound_ack == 12'd1 && delivered == 1, "acknowledge follows the frame out of the buffer");

        // In-order frames, engines always ready
        send_new(1, 400);
        idle(5);
        check(delivered == 401 && delivery_errors == 0, "400 in-order frames reach their engines in order");
        check(delivered_to[0] > 50 && delivered_to[1] > 50 && delivered_to[2] > 50 && delivered_to[3] > 50,
              "every engine port used");
        check(inbound_ack == 12'd401 && expected_sequence == 12'd401, "acknowledge and E at 401");
        check(replay_pending === 1'b0 && replay_rises == 0, "no replay request for in-order frames");
        check_counts("event pulses match for in-order frames");

        // Duplicates: the 512 values before E
        send_frame(400);
        send_frame(100);
        send_word(4'd2, 12'd401 - 12'd512, 128'd0);
        idle(3);
        check(ref_duplicate == 3 && delivered == 401 && replay_rises == 0, "duplicates dropped without a replay request");
        check(expected_sequence == 12'd401, "E unchanged by duplicates");
        check_counts("duplicate pulses");

        // A gap: frame 401 lost, later frames dropped, one request
        make_frame(401);
        send_new(402, 6);
        idle(2);
        check(replay_pending === 1'b1 && replay_rises == 1, "lost frame raises one replay request");
        check(expected_sequence == 12'd401 && delivered == 401, "frames after the gap dropped");
        check(ref_sequence_error == 6, "each frame after the gap counts as a sequence error");
        send_frame(400);
        send_word(4'd5, 12'd0, {10'd77, 1'b0, 1'b0, 116'd0});
        idle(2);
        check(replay_pending === 1'b1 && replay_rises == 1, "request held through duplicates and link control");
        for (i = 401; i < 408; i = i + 1) send_frame(i);
        idle(3);
        check(replay_pending === 1'b0 && expected_sequence == 12'd408 && delivered == 408,
              "replay from E accepted and the request cleared");
        check(delivery_errors == 0, "replayed frames delivered in order");
        check_counts("gap pulses");

        // CRC error word, whose type and sequence would be accepted
        send_corrupt(4'd1, 12'd408);
        make_frame(408);
        make_frame(409);
        send_frame(409);
        idle(2);
        check(replay_pending === 1'b1 && replay_rises == 2, "CRC error raises a replay request");
        check(expected_sequence == 12'd408 && delivered == 408, "frame after the CRC error dropped while waiting");
        rises_before = replay_rises;
        send_corrupt(4'd0, 12'd0);
        idle(2);
        check(replay_rises == rises_before, "second CRC error while waiting asks nothing new");
        send_new(408, 3);
        idle(3);
        check(replay_pending === 1'b0 && delivered == 411, "replay after the CRC error accepted");
        check_counts("CRC error pulses");

        // Replay overlapping the acknowledge: some frames still in the buffer
        event_ready <= 4'h0;
        send_new(411, 20);
        idle(2);
        check(inbound_ack == 12'd411 && buffer_level == 10'd20, "20 frames held while the engines stall");
        event_ready <= 4'hf;
        idle(1);
        event_ready <= 4'h0;
        ack_before = inbound_ack;
        check(ack_before > 411 && ack_before < 431, "acknowledge part way through the held frames");
        for (i = 405; i < 431; i = i + 1) send_frame(i);
        send_new(431, 5);
        idle(2);
        event_ready <= 4'hf;
        idle(40);
        check(delivered == 436 && delivery_errors == 0, "replay over the acknowledge delivers each record once");
        check(replay_rises == 2 && replay_pending === 1'b0, "overlapping replay needs no request");
        check_counts("overlap pulses");

        // One engine stalls: the acknowledge stops and the buffer fills to 512
        next = 436;
        e = engine_of(3'd1, {16'h0003, 112'd0});
        event_ready <= ~(4'd1 << e);
        make_frame(next);
        sent_type[next] = 3'd1;
        sent_record[next] = {16'h0003, 112'd12345};
        send_frame(next);
        next = next + 1;
        ack_before = inbound_ack;
        errors_before = ref_sequence_error;
        send_new(next, 511);
        next = next + 511;
        idle(4);
        check(buffer_level == 10'd512 && inbound_ack == ack_before, "buffer holds 512 behind a stalled engine");
        check(got_sequence_error == ref_sequence_error && ref_sequence_error == errors_before, "all 512 accepted");
        send_word(4'd5, 12'd0, {10'd300, 1'b1, 1'b1, 116'd0});
        idle(2);
        check(got_control == ref_control && last_control_ack == 10'd300 && last_control_replay === 1'b1
              && last_control_retrain === 1'b1, "link control taken with a full buffer");
        make_frame(next);
        send_frame(next);
        send_word(4'd3, next[11:0] - 12'd600, 128'd0);
        idle(2);
        check(buffer_level == 10'd512 && replay_pending === 1'b1, "frame beyond the window dropped and replay asked");
        check(got_sequence_error == ref_sequence_error && ref_sequence_error == errors_before + 2,
              "frames beyond the window count as sequence errors");
        event_ready <= 4'hf;
        idle(520);
        check(delivered == 436 + 512 && delivery_errors == 0 && buffer_level == 0,
              "stalled buffer drains in order when the engine resumes");
        check(inbound_ack == expected_sequence, "acknowledge reaches E once the buffer is empty");
        send_frame(next);
        next = next + 1;
        idle(3);
        check(replay_pending === 1'b0 && delivered == 436 + 513, "replayed frame accepted after the drain");
        check_counts("stall pulses");

        // Link-control records, reserved types and idle frames
        rises_before = replay_rises;
        for (i = 0; i < 16; i = i + 1)
            if (i > 5) send_word(i[3:0], 12'd0, {$random, $random, $random, $random});
        send_word(4'd0, 12'd0, 128'd0);
        send_word(4'd0, 12'd0, 128'd0);
        send_word(4'd5, 12'd0, {10'd513, 1'b0, 1'b1, 116'd0});
        idle(2);
        check(last_control_ack == 10'd513 && last_control_replay === 1'b0 && last_control_retrain === 1'b1,
              "link-control fields handed over");
        check(ref_protocol_error == 10 && replay_rises == rises_before, "reserved types counted, no replay request");
        check(ref_idle == 2, "good idle words pass without a count or an inbound-frame pulse");
        check(expected_sequence == next[11:0] && delivered == 436 + 513, "reserved and control words leave E alone");
        check_counts("link-control and reserved pulses");

        // Random traffic with stalls, losses, duplicates and CRC errors
        begin : random_traffic
            integer sent_top;
            integer pick;
            sent_top = next;
            for (i = 0; i < 6000; i = i + 1) begin
                event_ready <= $random;
                pick = $unsigned($random) % 100;
                if (pick < 60) begin
                    if ((sent_top - ref_expected + 4096) % 4096 < 500 && ref_level < 400) begin
                        if (ref_waiting && ($unsigned($random) % 3 != 0)) begin
                            next = ref_expected;
                        end
                        if ($unsigned($random) % 20 == 0 && next < sent_top) next = next + 1;
                        if (next == sent_top) begin
                            make_frame(sent_top);
                            sent_top = sent_top + 1;
                        end
                        send_frame(next);
                        next = next + 1;
                    end else begin
                        idle(1);
                    end
                end else if (pick < 63) begin
                    send_corrupt($random, ref_expected[11:0]);
                end else if (pick < 66) begin
                    send_frame((ref_expected + 4096 - 1 - ($unsigned($random) % 100)) % 4096);
                end else if (pick < 70) begin
                    send_word(4'd5, 12'd0, {$random, $random, $random, $random});
                end else if (pick < 76) begin
                    send_word(4'd0, 12'd0, 128'd0);
                end else begin
                    idle(1);
                end
                if (next > sent_top) next = sent_top;
            end
            event_ready <= 4'hf;
            while (ref_waiting || ref_expected != sent_top % 4096) begin
                send_frame(ref_expected);
            end
            idle(600);
            $display("random traffic: %0d accepted, %0d duplicates, %0d sequence errors, %0d CRC errors, %0d link control, %0d idle",
                     ref_accepted, ref_duplicate, ref_sequence_error, ref_crc_error, ref_control, ref_idle);
        end
        check(delivery_errors == 0 && port_errors == 0, "random traffic: every record delivered once, in order");
        check(delivered == queue_tail && buffer_level == 0, "random traffic: buffer drained");
        check(inbound_ack == expected_sequence && replay_pending === 1'b0, "random traffic: acknowledge caught up");
        check_counts("random traffic pulses");

        // Reset in mid-traffic with frames held and a request pending
        event_ready <= 4'h0;
        send_new(next, 30);
        send_corrupt(4'd2, 12'd0);
        rst <= 1'b1;
        @(negedge clk);
        check(in_ready === 1'b0 && event_valid == 4'd0, "ports closed in reset");
        @(negedge clk);
        check(state_lost === 1'b1 && replay_pending === 1'b0 && expected_sequence == 12'd0
              && inbound_ack == 12'd0 && buffer_level == 0, "reset clears the link state and the buffer");
        reset_reference;
        event_ready <= 4'hf;
        make_frame(0);
        rst <= 1'b0;
        in_valid <= 1'b1;
        in_word <= {16'd0, 1'b0, sent_type[0], 12'd0, sent_record[0]};
        @(negedge clk);
        in_valid <= 1'b0;
        check(event_valid != 4'd0 && event_record === sent_record[0], "transfer in the first cycle after a mid-traffic reset");
        send_new(1, 10);
        idle(3);
        check(delivered == 11 && delivery_errors == 0 && state_lost === 1'b0, "traffic after reset starts from sequence 0");
        check_counts("pulses after reset");

        finish_summary;
    end

    initial begin
        #20_000_000;
        $display("FAIL time-out");
        finish_summary;
    end

endmodule
