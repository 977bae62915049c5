// Completion arbiter against an ASIC model on a lossy outbound link

`timescale 1ns / 1ps

module tb_arbiter;

    `include "core_check.vh"

    localparam FIFO_DEPTH = 512;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;
    integer cycle = 0;
    always @(posedge clk) cycle = cycle + 1;

    reg  [3:0]   completion_valid = 4'd0;
    wire [3:0]   completion_ready;
    reg  [255:0] completion = 256'd0;
    reg  [11:0]  inbound_ack = 12'd0;
    reg  [11:0]  expected_sequence = 12'd0;
    reg          replay_pending = 1'b0;
    reg          state_lost = 1'b1;
    reg          inbound_frame = 1'b0;
    reg          inbound_trained = 1'b0;
    reg          control_valid = 1'b0;
    reg  [9:0]   outbound_ack = 10'd0;
    reg          outbound_replay = 1'b0;
    reg          outbound_retrain = 1'b0;
    reg          tx_restart = 1'b0;
    wire         out_valid;
    wire         out_ready;
    wire [87:0]  out_word;
    wire         retrain_request;
    wire         count_replay_sent;
    wire [7:0]   unacknowledged;

    tm_arbiter dut (
        .clk(clk), .rst(rst),
        .completion_valid(completion_valid), .completion_ready(completion_ready), .completion(completion),
        .inbound_ack(inbound_ack), .expected_sequence(expected_sequence), .replay_pending(replay_pending),
        .state_lost(state_lost), .inbound_frame(inbound_frame), .inbound_trained(inbound_trained),
        .control_valid(control_valid), .outbound_ack(outbound_ack), .outbound_replay(outbound_replay),
        .outbound_retrain(outbound_retrain), .tx_restart(tx_restart),
        .out_valid(out_valid), .out_ready(out_ready), .out_word(out_word),
        .retrain_request(retrain_request), .count_replay_sent(count_replay_sent),
        .unacknowledged(unacknowledged)
    );

    // Engines
    integer offered [0:3];
    integer taken [0:3];
    integer offer_percent = 0;
    integer last_take_cycle = 0;
    integer last_start_cycle = 0;
    integer last_end_cycle = 0;
    integer fifo_frames_written = 0;
    integer e_init;
    initial for (e_init = 0; e_init < 4; e_init = e_init + 1) begin
        offered[e_init] = 0;
        taken[e_init] = 0;
    end

    function [63:0] make_completion(input integer engine, input integer index);
        make_completion = {4'd1, engine[1:0], 2'd0, index[23:0], ~index[23:0], 8'd0};
    endfunction

    always @(posedge clk) begin : engines
        integer e;
        for (e = 0; e < 4; e = e + 1) begin
            if (completion_valid[e] && completion_ready[e]) begin
                taken[e] = taken[e] + 1;
                last_take_cycle = cycle;
                completion_valid[e] <= 1'b0;
            end
            if (!(completion_valid[e] && !completion_ready[e])) begin
                if (($unsigned($random) % 100) < offer_percent) begin
                    completion_valid[e] <= 1'b1;
                    completion[e*64 +: 64] <= make_completion(e, taken[e]);
                    offered[e] = taken[e] + 1;
                end else begin
                    completion_valid[e] <= 1'b0;
                end
            end
        end
    end

    // Outbound crossing FIFO and a link that sends one frame at a time
    reg  [87:0] fifo [0:FIFO_DEPTH-1];
    integer     fifo_count = 0;
    integer     fifo_frames = 0;
    integer     link_thirds = 0;
    reg         link_running = 1'b1;
    integer     drop_percent = 0;
    integer     drop_next = 0;
    reg         stall_in_frame = 1'b0;
    assign out_ready = (fifo_count < FIFO_DEPTH) && !stall_in_frame;

    // Writer-side monitor
    integer write_errors = 0;
    integer split_frames = 0;
    integer fifo_peak = 0;
    integer gap_errors = 0;
    integer in_frame = 0;
    integer slots_left = 0;
    integer frame_is_control = 0;
    integer control_frames = 0;
    integer last_control_cycle = 0;
    reg  [63:0] control_expected;
    reg  [63:0] last_control_word = 64'd0;
    integer frames_of [0:4];
    integer first_start_seen = 0;
    integer first_start_was_control = 0;
    integer newest_sequence = -1;
    integer asic_acked = 0;
    integer window_errors = 0;
    integer last_type1_sequence = -1;
    integer replay_words = 0;
    initial for (e_init = 0; e_init <= 4; e_init = e_init + 1) frames_of[e_init] = 0;

    always @(posedge clk) begin : writer
        if (!rst && in_frame && out_ready && !out_valid) begin
            gap_errors = gap_errors + 1;
            $display("FAIL %0t: bubble inside a frame", $time);
        end
        if (!rst && in_frame && !out_ready) split_frames = split_frames + 1;
        if (fifo_count > fifo_peak) fifo_peak = fifo_count;
        if (rst && (out_valid || completion_ready != 4'd0)) write_errors = write_errors + 1;
        if (!rst && out_valid && out_ready) begin
            fifo[(fifo_count) % FIFO_DEPTH] = out_word;
            fifo_count = fifo_count + 1;
            // The start word carries the head and the first slot
            if (out_word[87]) begin
                last_start_cycle = cycle;
                if (in_frame || out_word[79:64] == 16'd0) write_errors = write_errors + 1;
                if (!first_start_seen) begin
                    first_start_seen = 1;
                    first_start_was_control = (out_word[79:76] == 4'd2);
                end
                in_frame = 1;
                slots_left = out_word[65:64] + 1;
                frame_is_control = (out_word[79:76] == 4'd2);
                if (frame_is_control) begin
                    control_frames = control_frames + 1;
                    last_control_cycle = cycle;
                    control_expected = {inbound_ack, replay_pending, expected_sequence, inbound_trained,
                                        state_lost, 37'd0};
                end else begin
                    frames_of[slots_left] = frames_of[slots_left] + 1;
                    last_type1_sequence = out_word[75:66];
                    if ((out_word[75:66] - (newest_sequence + 1)) % 1024 == 0) newest_sequence = out_word[75:66];
                    if (((newest_sequence + 1 - asic_acked + 2048) % 1024) > 128) window_errors = window_errors + 1;
                end
            end else begin
                if (!in_frame || out_word[79:64] != 16'd0) write_errors = write_errors + 1;
            end
            if (in_frame) begin
                slots_left = slots_left - 1;
                if (out_word[86] != (slots_left == 0)) write_errors = write_errors + 1;
                if (frame_is_control) begin
                    last_control_word = out_word[63:0];
                    if (out_word[63:0] !== control_expected) begin
                        write_errors = write_errors + 1;
                        $display("FAIL %0t: link-control word %h, expected %h", $time, out_word[63:0], control_expected);
                    end
                end
                if (out_word[86]) begin
                    in_frame = 0;
                    last_end_cycle = cycle;
                    fifo_frames_written = fifo_frames_written + 1;
                    fifo_frames = fifo_frames + 1;
                end
            end
        end
    end

    // ASIC receiver
    integer asic_expected = 0;
    integer received [0:3];
    integer order_errors = 0;
    integer duplicates_seen = 0;
    integer losses_seen = 0;
    integer frames_accepted = 0;
    integer ack_enable = 1;
    integer last_ack_cycle = 0;
    integer requested_for = -1;
    integer requested_cycle = -1000;
    integer pending_ack = 0;
    integer pending_replay = 0;
    integer frames_dropped = 0;
    initial for (e_init = 0; e_init < 4; e_init = e_init + 1) received[e_init] = 0;

    task deliver_frame;
        integer n;
        integer slots;
        integer sequence_number;
        integer distance;
        integer e;
        reg [87:0] word;
        reg drop;
        begin
            word = fifo[0];
            slots = word[65:64] + 1;
            sequence_number = word[75:66];
            drop = (drop_next > 0) || (($unsigned($random) % 100) < drop_percent);
            if (drop_next > 0 && word[79:76] == 4'd1) drop_next = drop_next - 1;
            if (drop) frames_dropped = frames_dropped + 1;
            distance = (sequence_number - asic_expected + 1024) % 1024;
            if (!drop && word[79:76] == 4'd1) begin
                if (distance == 0) begin
                    for (n = 0; n < slots; n = n + 1) begin
                        e = fifo[n][59:58];
                        if (fifo[n][63:0] !== make_completion(e, received[e])) begin
                            order_errors = order_errors + 1;
                            $display("FAIL %0t: engine %0d completion %0d wrong or out of order", $time, e, received[e]);
                        end
                        received[e] = received[e] + 1;
                    end
                    asic_expected = (asic_expected + 1) % 1024;
                    frames_accepted = frames_accepted + 1;
                end else if (distance >= 1024 - 128) begin
                    duplicates_seen = duplicates_seen + 1;
                end else begin
                    losses_seen = losses_seen + 1;
                    if (requested_for != asic_expected || cycle - requested_cycle > 200) begin
                        requested_for = asic_expected;
                        requested_cycle = cycle;
                        pending_replay = 1;
                    end
                end
            end
            for (n = 0; n + slots < FIFO_DEPTH; n = n + 1) fifo[n] = fifo[n + slots];
            fifo_count = fifo_count - slots;
            fifo_frames = fifo_frames - 1;
            link_thirds = link_thirds + 3 * ((slots == 1) ? 4 : (slots == 2) ? 7 : (slots == 3) ? 10 : 12);
        end
    endtask

    always @(posedge clk) begin : link
        link_thirds = link_thirds - 5;
        if (!rst && link_running && fifo_frames > 0 && link_thirds <= 0) deliver_frame;
        if (link_thirds < 0) link_thirds = 0;
    end

    // ASIC link-control records, one cycle each
    reg manual_control = 1'b0;
    always @(posedge clk) begin : asic_control
        if (!manual_control) begin
            control_valid <= 1'b0;
            outbound_replay <= 1'b0;
            outbound_retrain <= 1'b0;
            if (!control_valid && ack_enable
                && (pending_replay || (asic_expected - asic_acked + 1024) % 1024 >= 16
                    || (asic_expected != asic_acked && cycle - last_ack_cycle >= 90))) begin
                control_valid <= 1'b1;
                outbound_ack <= asic_expected;
                outbound_replay <= pending_replay;
                asic_acked = asic_expected;
                last_ack_cycle = cycle;
                pending_replay = 0;
            end
        end
    end

    // Replay counter and retrain pulses
    integer replays_counted = 0;
    integer retrain_pulses = 0;
    integer last_retrain_cycle = -100;
    integer retrain_spacing_errors = 0;
    always @(posedge clk) begin
        if (count_replay_sent) replays_counted = replays_counted + 1;
        if (retrain_request) begin
            if (cycle - last_retrain_cycle < 4) retrain_spacing_errors = retrain_spacing_errors + 1;
            retrain_pulses = retrain_pulses + 1;
            last_retrain_cycle = cycle;
        end
    end

    task idle(input integer cycles);
        begin
            repeat (cycles) @(negedge clk);
        end
    endtask

    task drain(input integer limit);
        integer n;
        begin
            offer_percent = 0;
            n = 0;
            while (n < limit && (completion_valid != 4'd0 || dut.queue_count != 0 || fifo_count != 0
                                 || unacknowledged != 0 || dut.replay_wanted)) begin
                @(negedge clk);
                n = n + 1;
            end
            idle(20);
        end
    endtask

    function integer all_received;
        input dummy;
        all_received = (received[0] == taken[0]) && (received[1] == taken[1])
                    && (received[2] == taken[2]) && (received[3] == taken[3]);
    endfunction

    task manual_record(input [9:0] ack, input replay, input retrain);
        begin
            manual_control <= 1'b1;
            control_valid <= 1'b1;
            outbound_ack <= ack;
            outbound_replay <= replay;
            outbound_retrain <= retrain;
            @(negedge clk);
            control_valid <= 1'b0;
            outbound_replay <= 1'b0;
            outbound_retrain <= 1'b0;
            manual_control <= 1'b0;
        end
    endtask

    integer i;
    integer count_before;
    integer cycle_before;
    integer total;
    integer replay_start;
    integer saw_replay_start;

    initial begin
        // Reset, then a completion in the first cycle after it
        repeat (4) @(negedge clk);
        check(out_valid === 1'b0 && completion_ready == 4'd0, "no transfer offered in reset");
        completion_valid <= 4'b0100;
        completion[2*64 +: 64] <= make_completion(2, 0);
        rst <= 1'b0;
        #1;
        check((completion_ready & completion_valid) == 4'b0100, "completion taken in the first cycle after reset");
        idle(60);
        check(first_start_was_control == 1, "first frame after reset is link control");
        check(last_control_word[37] === 1'b1 && last_control_word[38] === 1'b0, "it reports state lost and untrained");
        check(received[2] == 1 && taken[2] == 1, "the first completion arrives");

        // All four engines, light and heavy load, lossless link
        inbound_trained <= 1'b1;
        state_lost <= 1'b0;
        offer_percent = 30;
        idle(3000);
        offer_percent = 100;
        for (i = 0; i < 5; i = i + 1) frames_of[i] = 0;
        idle(4000);
        check(frames_of[4] * 10 > (frames_of[1] + frames_of[2] + frames_of[3] + frames_of[4]) * 8,
              "a busy link carries mostly frames of four");
        check(fifo_peak <= 12 && split_frames == 0, "pacing keeps at most two frames in the crossing FIFO");
        $display("crossing FIFO peak %0d words, frames of 1/2/3/4: %0d/%0d/%0d/%0d", fifo_peak,
                 frames_of[1], frames_of[2], frames_of[3], frames_of[4]);
        offer_percent = 10;
        idle(3000);
        drain(4000);
        check(all_received(0) && order_errors == 0, "every completion delivered once, in engine order");
        check(frames_of[1] > 0 && frames_of[2] > 0 && frames_of[3] > 0 && frames_of[4] > 0,
              "frames of one to four completions");
        check(taken[0] > 500 && taken[1] > 500 && taken[2] > 500 && taken[3] > 500, "all four inputs served");
        check(write_errors == 0 && gap_errors == 0 && window_errors == 0, "framing, consecutive words, window");
        check(duplicates_seen == 0 && replays_counted == 0, "no replay on a clean link");

        // Latency of a lone completion on an idle link
        idle(200);
        count_before = fifo_frames_written;
        completion_valid[3] <= 1'b1;
        completion[3*64 +: 64] <= make_completion(3, taken[3]);
        idle(10);
        check(fifo_frames_written == count_before + 1 && last_start_cycle == last_take_cycle
              && last_end_cycle == last_take_cycle,
              "start word with its slot written in the cycle the completion is taken");
        idle(200);

        // Lost frame, replay from the acknowledge
        offer_percent = 40;
        idle(500);
        drop_next = 1;
        idle(2000);
        drain(6000);
        check(losses_seen > 0 && replays_counted > 0, "a lost frame is replayed");
        check(all_received(0) && order_errors == 0, "nothing lost or doubled after a replay");

        // Random losses over a long run
        count_before = replays_counted;
        offer_percent = 50;
        drop_percent = 3;
        idle(20000);
        drop_percent = 0;
        drain(20000);
        check(replays_counted > count_before && all_received(0) && order_errors == 0,
              "random losses recovered by replay, nothing lost or doubled");
        check(write_errors == 0 && gap_errors == 0 && window_errors == 0, "framing and window held under replays");

        // Replay requested while a replay runs
        offer_percent = 0;
        ack_enable = 0;
        offer_percent = 100;
        idle(300);
        offer_percent = 0;
        idle(300);
        total = unacknowledged;
        check(total > 20, "frames outstanding before the replay test");
        manual_record(asic_acked, 1'b1, 1'b0);
        idle(15);
        manual_record(asic_acked + 10'd3, 1'b1, 1'b0);
        saw_replay_start = 0;
        for (i = 0; i < 60 && !saw_replay_start; i = i + 1) begin
            @(posedge clk);
            if (out_valid && out_ready && out_word[87] && out_word[79:76] == 4'd1)
                saw_replay_start = 1;
            replay_start = out_word[75:66];
        end
        check(saw_replay_start && replay_start == (asic_acked + 3) % 1024,
              "a second request restarts the replay from its own acknowledge");
        asic_acked = (asic_acked + 3) % 1024;
        ack_enable = 1;
        drain(20000);
        check(all_received(0) && order_errors == 0, "overlapping replays deliver everything once");

        // Window of 128 frames
        // The load is light so that frames carry one or two completions and
        // 128 of them go out well within one period of the replay timer,
        // which restarts the replay from the acknowledge and holds new
        // frames back while no acknowledge arrives.
        ack_enable = 0;
        offer_percent = 6;
        idle(8000);
        check(unacknowledged == 8'd128 && window_errors == 0, "window stops at 128 unacknowledged frames");
        check(completion_ready == 4'd0 && completion_valid != 4'd0, "completions wait while the window is full");
        count_before = frames_accepted;
        ack_enable = 1;
        offer_percent = 0;
        drain(20000);
        check(all_received(0) && order_errors == 0 && unacknowledged == 0, "window reopens and drains");

        // Link-control rules
        idle(200);
        count_before = control_frames;
        idle(1000);
        check(control_frames == count_before, "no link-control frame while nothing changes");

        inbound_ack <= inbound_ack + 12'd1;
        idle(4);
        check(control_frames == count_before + 1, "acknowledge moved after a quiet microsecond: frame at once");
        idle(20);
        inbound_ack <= inbound_ack + 12'd32;
        idle(4);
        check(control_frames == count_before + 2, "acknowledge moved by 32: frame at once");

        cycle_before = last_control_cycle;
        inbound_ack <= inbound_ack + 12'd31;
        idle(80);
        check(control_frames == count_before + 2, "acknowledge moved by 31: no frame before 1 us");
        idle(40);
        check(control_frames == count_before + 3 && last_control_cycle - cycle_before >= 90
              && last_control_cycle - cycle_before <= 95, "acknowledge moved by 31: frame 1 us after the last");
        count_before = count_before + 1;

        idle(100);
        replay_pending <= 1'b1;
        expected_sequence <= 12'd700;
        idle(4);
        check(control_frames == count_before + 3 && last_control_word[51] === 1'b1
              && last_control_word[50:39] == 12'd700, "replay request: frame at once with E");
        idle(300);
        check(control_frames == count_before + 3, "a pending request is not repeated");
        replay_pending <= 1'b0;
        expected_sequence <= 12'd701;
        @(negedge clk);
        replay_pending <= 1'b1;
        idle(4);
        check(control_frames == count_before + 4 && last_control_word[50:39] == 12'd701,
              "a request for a new E is sent again");
        replay_pending <= 1'b0;
        idle(4);

        count_before = control_frames;
        inbound_trained <= 1'b0;
        idle(4);
        check(control_frames == count_before + 1 && last_control_word[38] === 1'b0, "trained change sent");
        inbound_trained <= 1'b1;
        idle(4);
        state_lost <= 1'b1;
        idle(4);
        state_lost <= 1'b0;
        idle(4);
        check(control_frames == count_before + 4 && last_control_word[37] === 1'b0
              && last_control_word[38] === 1'b1, "state-lost changes sent");

        idle(200);
        count_before = control_frames;
        for (i = 0; i < 63; i = i + 1) begin
            inbound_frame <= 1'b1;
            @(negedge clk);
            inbound_frame <= 1'b0;
        end
        idle(3);
        check(control_frames == count_before, "63 inbound frames without a move: no frame");
        inbound_frame <= 1'b1;
        @(negedge clk);
        inbound_frame <= 1'b0;
        idle(4);
        check(control_frames == count_before + 1, "64th inbound frame: frame sent");

        // Link control goes ahead of a full window
        ack_enable = 0;
        offer_percent = 6;
        idle(6000);
        check(unacknowledged == 8'd128, "window full again");
        count_before = control_frames;
        inbound_ack <= inbound_ack + 12'd40;
        idle(30);
        check(control_frames == count_before + 1, "link-control frame sent with the window full");
        ack_enable = 1;
        offer_percent = 0;
        drain(20000);
        check(all_received(0) && order_errors == 0, "drained after the window test");

        // Retrain requests
        count_before = retrain_pulses;
        manual_record(asic_acked, 1'b0, 1'b1);
        manual_record(asic_acked, 1'b0, 1'b1);
        idle(20);
        check(retrain_pulses == count_before + 2 && retrain_spacing_errors == 0,
              "two retrain requests give two pulses, four cycles apart");

        // Transmitter restart: link control, then everything unacknowledged again
        ack_enable = 0;
        offer_percent = 100;
        idle(200);
        offer_percent = 0;
        idle(400);
        total = unacknowledged;
        count_before = replays_counted;
        cycle_before = control_frames;
        tx_restart <= 1'b1;
        @(negedge clk);
        tx_restart <= 1'b0;
        idle(600);
        check(control_frames == cycle_before + 1, "restart sends a link-control frame");
        check(replays_counted - count_before == total, "restart resends every unacknowledged frame");
        ack_enable = 1;
        drain(20000);
        check(all_received(0) && order_errors == 0, "nothing lost or doubled after the restart");

        // Replay timer: the last frame lost and no request
        offer_percent = 0;
        idle(200);
        count_before = replays_counted;
        completion_valid[1] <= 1'b1;
        completion[64 +: 64] <= make_completion(1, taken[1]);
        drop_next = 1;
        idle(700);
        check(received[1] != taken[1], "last frame lost");
        idle(400);
        check(replays_counted == count_before + 1 && all_received(0), "replay timer resends the lost last frame");

        // Link stopped (training) with the FIFO filling in mid-frame
        link_running = 0;
        offer_percent = 100;
        idle(3000);
        // Whether the FIFO fills in mid-frame depends on the frame sizes, so
        // one frame is also held for a few cycles after its start word.
        check(fifo_count == FIFO_DEPTH, "crossing FIFO filled while the link was stopped");
        link_running = 1;
        wait (in_frame && out_valid && !rst);
        @(negedge clk);
        stall_in_frame = 1'b1;
        repeat (3) @(negedge clk);
        stall_in_frame = 1'b0;
        check(split_frames > 0, "a frame written across a stall");
        link_running = 1;
        offer_percent = 0;
        drain(30000);
        check(all_received(0) && order_errors == 0 && gap_errors == 0, "a full FIFO loses and splits nothing");

        // Reset in mid-traffic
        offer_percent = 100;
        idle(300);
        rst <= 1'b1;
        @(negedge clk);
        check(out_valid === 1'b0 && completion_ready == 4'd0, "ports closed during a mid-traffic reset");
        @(negedge clk);
        offer_percent = 0;
        @(negedge clk);
        first_start_seen = 0;
        in_frame = 0;
        fifo_count = 0;
        fifo_frames = 0;
        link_thirds = 0;
        asic_expected = 0;
        asic_acked = 0;
        newest_sequence = -1;
        for (i = 0; i < 4; i = i + 1) begin
            received[i] = 0;
            taken[i] = 0;
        end
        completion_valid <= 4'b0001;
        completion[63:0] <= make_completion(0, 0);
        rst <= 1'b0;
        #1;
        check((completion_ready & completion_valid) == 4'b0001, "completion taken in the first cycle after a mid-traffic reset");
        idle(100);
        check(first_start_was_control == 1 && unacknowledged == 0, "link control first after reset");
        check(received[0] == 1 && order_errors == 0, "sequence restarts at zero after reset");

        check(write_errors == 0 && gap_errors == 0 && window_errors == 0, "no framing or window error in the run");
        finish_summary;
    end

    initial begin
        #20_000_000;
        $display("FAIL time-out");
        finish_summary;
    end

endmodule
