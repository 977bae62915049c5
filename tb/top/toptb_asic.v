// Adapter ASIC side of both links, driven bit by bit
module toptb_asic #(
    parameter SEED = 1,
    parameter real DRIFT_PPM = 200.0,
    parameter real DRIFT_PERIOD_NS = 40000.0,
    parameter MAX_SKEW = 3,
    parameter QUEUE_DEPTH = 16384
) (
    output reg        rx_clk,
    output reg        rx_frame,
    output reg [19:0] rx_data,
    input  wire       tx_clk,
    input  wire       tx_frame,
    input  wire [5:0] tx_data
);

`include "toptb_link.vh"

    localparam real REPLAY_TIMER_NS = 10000.0;
    localparam real REQUEST_GUARD_NS = 2000.0;

    // Knobs set by the testbench
    reg        stall = 1'b0;
    reg        clock_stop = 1'b0;
    reg        envelope_on = 1'b1;
    integer    corrupt_count = 0;       // sequenced frames to send with a bad CRC
    integer    drop_count = 0;          // sequenced frames to skip on the wire
    reg        frame_lane_break = 1'b0; // one frame with a wrong frame-lane pattern
    reg        outbound_retrain = 1'b0; // ask once for outbound training
    integer    control_interval = 16;   // outbound frames per acknowledge
    integer    ignore_requests = 0;     // replay requests to miss, so the timer acts
    reg        hold_after_loss = 1'b0;  // send idle frames after state lost until released

    // Event queue from the testbench
    reg [3:0]   queue_kind   [0:QUEUE_DEPTH-1];
    reg [127:0] queue_record [0:QUEUE_DEPTH-1];
    reg [2:0]   queue_mark   [0:QUEUE_DEPTH-1];
    integer     queue_write = 0;
    integer     queue_read = 0;

    // Inbound sequence state and replay buffer
    reg [3:0]   replay_kind   [0:4095];
    reg [127:0] replay_record [0:4095];
    reg         replay_completes [0:4095];
    reg [11:0]  next_new = 12'd0;
    reg [11:0]  send_pointer = 12'd0;
    reg [11:0]  acknowledge = 12'd0;
    reg         training = 1'b1;
    reg         inbound_trained_seen = 1'b0;
    reg         state_lost_seen = 1'b1;
    real        acknowledge_time = 0.0;
    real        request_time = -1.0e9;
    reg [11:0]  request_sequence = 12'd0;
    real        envelope_depth = 16.0;  // tokens of the arrival envelope, one per completing event
    real        envelope_period = 20.0; // ns to earn a token
    real        tokens = 16.0;
    real        token_time = 0.0;

    // Statistics
    integer frames_sent = 0;
    integer sequenced_sent = 0;
    integer replayed_frames = 0;
    integer replays_on_request = 0;
    integer replays_on_timer = 0;
    integer retrainings = 0;
    integer state_lost_events = 0;
    integer window_full_frames = 0;
    integer frames_dropped = 0;
    integer frames_corrupted = 0;
    integer acknowledge_backward = 0;

    // First bit of each event's first transmission, indexed by queue position
    real event_bit_time [0:QUEUE_DEPTH-1];
    reg  event_timed    [0:QUEUE_DEPTH-1];
    integer frame_event = -1;

    // Latency stamps, indexed by the low 16 bits of the header sequence
    real first_bit_time [0:65535];
    reg  header_resent  [0:65535];
    reg  header_sent    [0:65535];

    // Outbound receiver state
    reg [9:0]   outbound_expected = 10'd0;
    integer     outbound_accepted = 0;
    integer     outbound_duplicates = 0;
    integer     outbound_crc_errors = 0;
    integer     outbound_sequence_errors = 0;
    integer     outbound_framing_errors = 0;
    integer     outbound_protocol_errors = 0;
    integer     outbound_training_frames = 0;
    integer     outbound_idle_frames = 0;
    integer     outbound_control_frames = 0;
    integer     since_control = 0;
    real        outbound_request_time = -1.0e9;
    reg         outbound_request_pending = 1'b0;

    // Latest link-control word from the unit
    reg [11:0]  unit_acknowledge = 12'd0;
    reg         unit_replay_request = 1'b0;
    reg [11:0]  unit_expected = 12'd0;
    reg         unit_trained = 1'b0;
    reg         unit_state_lost = 1'b0;

    // Completions for the checker
    reg [63:0] completion_data [0:65535];
    real       completion_time [0:65535];
    real       completion_start [0:65535];
    real       outbound_frame_start = 0.0;
    integer    completion_write = 0;

    // Control record waiting for a frame slot
    reg        control_pending = 1'b0;
    reg        control_replay = 1'b0;

    // Lane skew, drawn once
    integer skew [0:20];
    integer earliest_delay;
    integer lane, random_state, s;

    initial begin
        random_state = SEED;
        earliest_delay = MAX_SKEW;
        skew[20] = 0;
        for (lane = 0; lane < 20; lane = lane + 1) begin
            skew[lane] = {$random(random_state)} % (2 * MAX_SKEW + 1);
            skew[lane] = skew[lane] - MAX_SKEW;
            if (MAX_SKEW + skew[lane] < earliest_delay)
                earliest_delay = MAX_SKEW + skew[lane];
        end
        // Extremes always present
        skew[0] = MAX_SKEW;
        skew[19] = -MAX_SKEW;
        earliest_delay = 0;
        for (s = 0; s < 65536; s = s + 1) begin
            header_resent[s] = 1'b0;
            header_sent[s] = 1'b0;
        end
        for (s = 0; s < QUEUE_DEPTH; s = s + 1)
            event_timed[s] = 1'b0;
    end

    function integer queue_level;
        input dummy;
        begin
            queue_level = queue_write - queue_read;
        end
    endfunction

    // Mark bit 0 corrupts the first transmission and bit 1 leaves it off the
    // wire. Bit 2 says that the event completes at once, so it takes a token
    // of the arrival envelope.
    task push;
        input [3:0]   kind;
        input [127:0] record;
        input [2:0]   mark;
        begin
            while (queue_write - queue_read >= QUEUE_DEPTH)
                #100;
            queue_kind[queue_write % QUEUE_DEPTH] = kind;
            queue_record[queue_write % QUEUE_DEPTH] = record;
            queue_mark[queue_write % QUEUE_DEPTH] = mark;
            event_timed[queue_write % QUEUE_DEPTH] = 1'b0;
            queue_write = queue_write + 1;
        end
    endtask

    function [11:0] unacknowledged;
        input dummy;
        begin
            unacknowledged = next_new - acknowledge;
        end
    endfunction

    // Inbound frame selection

    reg [159:0] frame_word;
    reg         frame_is_training;
    reg [3:0]   frame_type;
    reg [11:0]  frame_sequence;
    reg [127:0] frame_record;
    reg         frame_header_first;
    reg [2:0]   frame_mark;
    reg [15:0]  frame_header_index;
    real        now;

    task build_frame;
        input [3:0]   kind;
        input [11:0]  sequence_number;
        input [127:0] record;
        begin
            frame_word[159:16] = {kind, sequence_number, record};
            frame_word[15:0] = link_crc({144'd0, frame_word[159:16]}, 144);
        end
    endtask

    function envelope_allows;
        input completes;
        begin
            envelope_allows = !envelope_on || !completes || tokens >= 1.0;
        end
    endfunction

    task choose_frame;
        reg [11:0] sequence_number;
        reg        replaying;
        begin
            now = $realtime;
            tokens = tokens + (now - token_time) / envelope_period;
            if (tokens > envelope_depth)
                tokens = envelope_depth;
            token_time = now;
            frame_is_training = 1'b0;
            frame_header_first = 1'b0;
            frame_event = -1;
            frame_mark = 3'b000;
            frame_type = IN_IDLE;

            // Replay timer
            if (!training && unacknowledged(0) != 0 && now - acknowledge_time > REPLAY_TIMER_NS) begin
                send_pointer = acknowledge;
                acknowledge_time = now;
                replays_on_timer = replays_on_timer + 1;
            end

            if (training) begin
                frame_is_training = 1'b1;
                frame_word = {{20{4'hF}}, {20{4'h0}}};
            end else if (control_pending) begin
                build_frame(IN_CONTROL, 12'd0, {outbound_expected, control_replay, outbound_retrain, 116'd0});
                control_pending = 1'b0;
                outbound_retrain = 1'b0;
                frame_type = IN_CONTROL;
            end else begin
                replaying = send_pointer != next_new;
                sequence_number = send_pointer;
                if (stall) begin
                    build_frame(IN_IDLE, 12'd0, 128'd0);
                end else if (replaying && envelope_allows(replay_completes[sequence_number])) begin
                    frame_type = replay_kind[sequence_number];
                    frame_mark[2] = replay_completes[sequence_number];
                    frame_record = replay_record[sequence_number];
                    send_pointer = send_pointer + 12'd1;
                    replayed_frames = replayed_frames + 1;
                    if (frame_type == IN_HEADER)
                        header_resent[frame_record[47:32]] = 1'b1;
                end else if (!replaying && queue_read != queue_write && unacknowledged(0) < 12'd512
                             && envelope_allows(queue_mark[queue_read % QUEUE_DEPTH][2])) begin
                    frame_type = queue_kind[queue_read % QUEUE_DEPTH];
                    frame_record = queue_record[queue_read % QUEUE_DEPTH];
                    frame_mark = queue_mark[queue_read % QUEUE_DEPTH];
                    frame_event = queue_read;
                    queue_read = queue_read + 1;
                    replay_kind[sequence_number] = frame_type;
                    replay_record[sequence_number] = frame_record;
                    replay_completes[sequence_number] = frame_mark[2];
                    if (unacknowledged(0) == 12'd0)
                        acknowledge_time = now;
                    next_new = next_new + 12'd1;
                    send_pointer = next_new;
                    if (frame_type == IN_HEADER) begin
                        frame_header_first = 1'b1;
                        frame_header_index = frame_record[47:32];
                        header_sent[frame_record[47:32]] = 1'b1;
                    end
                end else begin
                    if (!replaying && queue_read != queue_write && unacknowledged(0) >= 12'd512)
                        window_full_frames = window_full_frames + 1;
                end

                if (frame_type == IN_IDLE) begin
                    build_frame(IN_IDLE, 12'd0, 128'd0);
                end else begin
                    if (frame_mark[2] && envelope_on)
                        tokens = tokens - 1.0;
                    build_frame(frame_type, sequence_number, frame_record);
                    sequenced_sent = sequenced_sent + 1;
                    if (drop_count > 0 || frame_mark[1]) begin
                        if (!frame_mark[1])
                            drop_count = drop_count - 1;
                        build_frame(IN_IDLE, 12'd0, 128'd0);
                        frame_header_first = 1'b0;
                        frames_dropped = frames_dropped + 1;
                    end else if (corrupt_count > 0 || frame_mark[0]) begin
                        if (!frame_mark[0])
                            corrupt_count = corrupt_count - 1;
                        frame_word[100] = ~frame_word[100];
                        frames_corrupted = frames_corrupted + 1;
                    end
                end
            end
        end
    endtask

    // Inbound serializer

    reg [20:0] history [0:2*MAX_SKEW];
    reg [20:0] logical_bits;
    real       bit_time;
    real       next_bit;
    real       drift;
    integer    beat, step, index, delay;

    function real drift_ppm;
        input real at;
        real phase;
        begin
            phase = at / DRIFT_PERIOD_NS;
            phase = phase - $floor(phase);
            if (phase < 0.5)
                drift_ppm = DRIFT_PPM * (4.0 * phase - 1.0);
            else
                drift_ppm = DRIFT_PPM * (3.0 - 4.0 * phase);
        end
    endfunction

    initial begin
        rx_clk = 1'b0;
        rx_frame = 1'b0;
        rx_data = 20'd0;
        for (index = 0; index <= 2 * MAX_SKEW; index = index + 1)
            history[index] = 21'd0;
        next_bit = 5.0;

        forever begin
            if (clock_stop) begin
                wait (!clock_stop);
                next_bit = $realtime + BIT_NS;
            end

            choose_frame;
            frames_sent = frames_sent + 1;

            for (beat = 0; beat < 2; beat = beat + 1) begin
                for (step = 0; step < 4; step = step + 1) begin
                    for (lane = 0; lane < 20; lane = lane + 1)
                        logical_bits[lane] = frame_word[159 - 80 * beat - 4 * lane - step];
                    logical_bits[20] = (beat == 0);
                    if (frame_lane_break && beat == 1 && step == 3) begin
                        logical_bits[20] = 1'b1;
                        frame_lane_break = 1'b0;
                    end
                    for (index = 2 * MAX_SKEW; index > 0; index = index - 1)
                        history[index] = history[index - 1];
                    history[0] = logical_bits;

                    drift = drift_ppm(next_bit);
                    bit_time = BIT_NS * (1.0 - drift * 1.0e-6);
                    if (next_bit > $realtime)
                        #(next_bit - $realtime);
                    if (beat == 0 && step == 0 && frame_header_first)
                        first_bit_time[frame_header_index] = $realtime + earliest_delay * bit_time;
                    if (beat == 0 && step == 0 && frame_event >= 0) begin
                        event_bit_time[frame_event % QUEUE_DEPTH] = $realtime + earliest_delay * bit_time;
                        event_timed[frame_event % QUEUE_DEPTH] = 1'b1;
                    end

                    for (lane = 0; lane < 21; lane = lane + 1) begin
                        delay = MAX_SKEW + skew[lane];
                        if (lane < 20)
                            rx_data[lane] = history[delay][lane];
                        else
                            rx_frame = history[delay][20];
                    end
                    #(bit_time / 2.0);
                    rx_clk = ~rx_clk;
                    next_bit = next_bit + bit_time;
                end
            end
        end
    end

    // Link-control word from the unit

    task take_control_word;
        input [63:0] word;
        reg [11:0] old_acknowledge;
        begin
            now = $realtime;
            old_acknowledge = acknowledge;
            unit_acknowledge = word[63:52];
            unit_replay_request = word[51];
            unit_expected = word[50:39];
            unit_trained = word[38];
            unit_state_lost = word[37];

            if (word[37] && !state_lost_seen) begin
                // Core reset: restart the inbound sequence, lose the replay buffer
                state_lost_events = state_lost_events + 1;
                next_new = 12'd0;
                send_pointer = 12'd0;
                acknowledge = 12'd0;
                outbound_expected = 10'd0;
                if (hold_after_loss)
                    stall = 1'b1;
            end
            state_lost_seen = word[37];

            // The acknowledge only moves forward within the window
            if (!word[37] && (next_new - word[63:52]) > (next_new - acknowledge))
                acknowledge_backward = acknowledge_backward + 1;
            if ((next_new - word[63:52]) <= (next_new - acknowledge)) begin
                acknowledge = word[63:52];
                if (acknowledge != old_acknowledge || acknowledge == next_new)
                    acknowledge_time = now;
            end

            if (training && word[38]) begin
                training = 1'b0;
                send_pointer = acknowledge;
            end else if (!training && !word[38] && inbound_trained_seen) begin
                training = 1'b1;
                retrainings = retrainings + 1;
            end
            inbound_trained_seen = word[38];

            if (!training && word[51]) begin
                if (word[50:39] != request_sequence || now - request_time > REQUEST_GUARD_NS) begin
                    if (ignore_requests > 0) begin
                        ignore_requests = ignore_requests - 1;
                    end else if ((next_new - word[50:39]) <= (next_new - acknowledge)) begin
                        send_pointer = word[50:39];
                        replays_on_request = replays_on_request + 1;
                    end
                    request_sequence = word[50:39];
                    request_time = now;
                end
            end
        end
    endtask

    // Outbound receiver

    reg [3:0]   lane_bits [0:6];
    reg [287:0] outbound_frame;
    integer     outbound_beats_seen = 0;
    integer     outbound_phase = -1;
    reg         previous_frame_bit = 1'b0;
    reg [23:0]  beat_word;
    reg [3:0]   frame_nibble;
    reg [6:0]   sample;
    integer     lane_index;
    real        last_bit_end;
    real        last_control_time = 0.0;

    task request_outbound_replay;
        begin
            if (!outbound_request_pending || $realtime - outbound_request_time > REQUEST_GUARD_NS) begin
                control_pending = 1'b1;
                control_replay = 1'b1;
                outbound_request_pending = 1'b1;
                outbound_request_time = $realtime;
            end
        end
    endtask

    task finish_outbound_frame;
        input integer beats;
        reg [3:0]  kind;
        reg [9:0]  sequence_number;
        reg [1:0]  count;
        reg [15:0] crc;
        integer    total, slot;
        begin
            total = 24 * beats;
            kind = outbound_frame[total-1 -: 4];
            sequence_number = outbound_frame[total-5 -: 10];
            count = outbound_frame[total-15 -: 2];
            if (kind == OUT_TRAINING) begin
                if (outbound_frame[47:0] != {24'hFFFFFF, 24'h000000})
                    outbound_framing_errors = outbound_framing_errors + 1;
                outbound_training_frames = outbound_training_frames + 1;
            end else if (kind == OUT_IDLE) begin
                // An idle frame has no CRC, so any bit set in its one beat
                // is treated as a corrupted frame and asks for a replay.
                if (outbound_frame[23:0] != 24'd0) begin
                    outbound_crc_errors = outbound_crc_errors + 1;
                    request_outbound_replay;
                end else
                    outbound_idle_frames = outbound_idle_frames + 1;
            end else begin
                crc = link_crc(outbound_frame >> 16, total - 16);
                if (crc != outbound_frame[15:0]) begin
                    outbound_crc_errors = outbound_crc_errors + 1;
                    request_outbound_replay;
                end else if (kind == OUT_CONTROL) begin
                    outbound_control_frames = outbound_control_frames + 1;
                    take_control_word(outbound_frame[total-17 -: 64]);
                end else if (kind == OUT_COMPLETIONS) begin
                    if (sequence_number == outbound_expected) begin
                        for (slot = 0; slot <= count; slot = slot + 1) begin
                            completion_data[completion_write % 65536] = outbound_frame[total-17-64*slot -: 64];
                            completion_time[completion_write % 65536] = last_bit_end;
                            completion_start[completion_write % 65536] = outbound_frame_start;
                            completion_write = completion_write + 1;
                        end
                        outbound_expected = outbound_expected + 10'd1;
                        outbound_accepted = outbound_accepted + 1;
                        outbound_request_pending = 1'b0;
                        control_replay = 1'b0;
                        since_control = since_control + 1;
                        if (since_control >= control_interval) begin
                            since_control = 0;
                            control_pending = 1'b1;
                            last_control_time = $realtime;
                        end
                    end else if (((outbound_expected - sequence_number) & 10'h3FF) <= 10'd128) begin
                        outbound_duplicates = outbound_duplicates + 1;
                    end else begin
                        outbound_sequence_errors = outbound_sequence_errors + 1;
                        request_outbound_replay;
                    end
                end else begin
                    outbound_protocol_errors = outbound_protocol_errors + 1;
                end
            end
        end
    endtask

    // Acknowledge the last outbound frames when the link goes quiet
    always #500 begin
        if (since_control > 0 && $realtime - last_control_time > 400.0) begin
            since_control = 0;
            control_pending = 1'b1;
            last_control_time = $realtime;
        end
    end

    always @(tx_clk) begin
        #(BIT_NS / 4.0);
        sample = {tx_frame, tx_data};
        last_bit_end = $realtime + 0.75 * BIT_NS;

        // A rising frame lane starts a beat
        if (sample[6] && !previous_frame_bit) begin
            if (outbound_phase >= 0 && outbound_phase != 0)
                outbound_framing_errors = outbound_framing_errors + 1;
            outbound_phase = 0;
        end
        previous_frame_bit = sample[6];

        if (outbound_phase >= 0) begin
            for (lane_index = 0; lane_index < 7; lane_index = lane_index + 1)
                lane_bits[lane_index] = {lane_bits[lane_index][2:0], sample[lane_index]};
            if (outbound_phase == 3) begin
                for (lane_index = 0; lane_index < 6; lane_index = lane_index + 1)
                    beat_word[23 - 4 * lane_index -: 4] = lane_bits[lane_index];
                frame_nibble = lane_bits[6];
                if (frame_nibble == 4'b1111) begin
                    outbound_frame_start = $realtime - 3.25 * BIT_NS;
                    if (outbound_beats_seen != 0)
                        outbound_framing_errors = outbound_framing_errors + 1;
                    outbound_frame = {264'd0, beat_word};
                    outbound_beats_seen = 1;
                end else if (frame_nibble == 4'b0000 && outbound_beats_seen != 0) begin
                    outbound_frame = {outbound_frame[263:0], beat_word};
                    outbound_beats_seen = outbound_beats_seen + 1;
                end else begin
                    // Every beat starts a frame or continues one, idle
                    // frames included, so a beat outside a frame is an error.
                    outbound_framing_errors = outbound_framing_errors + 1;
                    outbound_beats_seen = 0;
                end

                if (outbound_beats_seen != 0) begin
                    if (outbound_frame[24*outbound_beats_seen-1 -: 4] == OUT_TRAINING) begin
                        if (outbound_beats_seen == 2) begin
                            finish_outbound_frame(2);
                            outbound_beats_seen = 0;
                        end
                    end else if (outbound_frame[24*outbound_beats_seen-1 -: 4] == OUT_IDLE) begin
                        finish_outbound_frame(outbound_beats_seen);
                        outbound_beats_seen = 0;
                    end else if (outbound_beats_seen == outbound_beats(outbound_frame[24*outbound_beats_seen-15 -: 2])) begin
                        finish_outbound_frame(outbound_beats_seen);
                        outbound_beats_seen = 0;
                    end
                end
                outbound_phase = 0;
            end else begin
                outbound_phase = outbound_phase + 1;
            end
        end
    end

endmodule
