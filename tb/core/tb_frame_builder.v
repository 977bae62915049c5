// Frame builder: frame format with the first slot in the start word, slot counts, replay store and priorities

`timescale 1ns / 1ps

module tb_frame_builder;

    `include "core_check.vh"

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    // Completion queue model
    reg  [63:0] queue [0:4095];
    integer     queue_head_index = 0;
    integer     queue_tail_index = 0;
    wire [4:0]  queue_level = (queue_tail_index - queue_head_index > 16) ? 5'd16
                                                                       : queue_tail_index - queue_head_index;
    wire [63:0] queue_head = queue[queue_head_index % 4096];
    wire        queue_pop;

    reg         new_allowed = 1'b1;
    reg  [9:0]  new_sequence = 10'd0;
    reg         replay_wanted = 1'b0;
    reg  [9:0]  replay_sequence = 10'd0;
    reg  [9:0]  replay_target = 10'd0;
    reg         replay_set = 1'b0;
    reg         control_wanted = 1'b0;
    reg  [63:0] control_word = 64'd0;
    wire        started_new;
    wire        started_replay;
    wire        started_control;

    wire        out_valid;
    reg         out_ready = 1'b1;
    wire [87:0] out_word;

    tm_frame_builder dut (
        .clk(clk), .rst(rst),
        .queue_head(queue_head), .queue_level(queue_level), .queue_pop(queue_pop),
        .new_allowed(new_allowed), .new_sequence(new_sequence),
        .replay_wanted(replay_wanted), .replay_sequence(replay_sequence),
        .replay_moves(started_new | started_replay | replay_set),
        .control_wanted(control_wanted), .control_word(control_word),
        .started_new(started_new), .started_replay(started_replay), .started_control(started_control),
        .out_valid(out_valid), .out_ready(out_ready), .out_word(out_word)
    );

    // Sequence counters kept by the testbench in place of the arbiter control
    always @(posedge clk) begin
        if (queue_pop) queue_head_index <= queue_head_index + 1;
        if (started_new) new_sequence <= new_sequence + 10'd1;
        // The replay pointer moves only at a clock edge, and the arbiter
        // tells the builder in the cycle before, as here
        if (replay_set) begin
            replay_sequence <= replay_target;
            replay_wanted <= 1'b1;
            replay_set <= 1'b0;
        end else if (started_replay) begin
            replay_sequence <= replay_sequence + 10'd1;
        end
    end

    // Frame monitor
    reg  [63:0] sent_slot [0:1023][0:3];
    integer     sent_count [0:1023];
    integer     format_errors = 0;
    integer     gap_errors = 0;
    integer     replay_errors = 0;
    integer     control_frames = 0;
    integer     new_frames = 0;
    integer     replay_frames = 0;
    integer     frames_of [1:4];
    integer     level_at_start;
    integer     expected_slots;
    integer     slot_index = 0;
    integer     frame_type = 0;
    integer     frame_sequence = 0;
    integer     in_frame = 0;
    integer     is_replay = 0;
    reg         gap_check = 1'b1;
    reg  [63:0] last_control = 64'd0;
    integer     m;

    initial for (m = 1; m <= 4; m = m + 1) frames_of[m] = 0;

    always @(posedge clk) begin
        if (!rst && in_frame && !(out_valid && out_ready) && gap_check) begin
            gap_errors = gap_errors + 1;
            $display("FAIL %0t: gap inside a frame", $time);
        end
        if (!rst && out_valid && out_ready) begin
            if (out_word[85:80] != 6'd0) format_errors = format_errors + 1;
            if (out_word[87]) begin
                // Start word: head and the first slot
                if (in_frame) begin
                    format_errors = format_errors + 1;
                    $display("FAIL %0t: start word inside a frame %h", $time, out_word);
                end
                frame_type = out_word[79:76];
                frame_sequence = out_word[75:66];
                expected_slots = out_word[65:64] + 1;
                slot_index = 0;
                in_frame = 1;
                is_replay = started_replay;
                if (frame_type == 2) begin
                    control_frames = control_frames + 1;
                    if (expected_slots != 1 || out_word[75:66] != 0 || !started_control) format_errors = format_errors + 1;
                end else if (frame_type == 1 && started_new) begin
                    new_frames = new_frames + 1;
                    level_at_start = (queue_level > 4) ? 4 : queue_level;
                    if (expected_slots != level_at_start) begin
                        format_errors = format_errors + 1;
                        $display("FAIL %0t: frame of %0d slots with %0d queued", $time, expected_slots, queue_level);
                    end
                    frames_of[expected_slots] = frames_of[expected_slots] + 1;
                    sent_count[frame_sequence] = expected_slots;
                end else if (frame_type == 1 && started_replay) begin
                    replay_frames = replay_frames + 1;
                    if (sent_count[frame_sequence] != expected_slots) begin
                        replay_errors = replay_errors + 1;
                        $display("FAIL %0t: replay of %0d has %0d slots", $time, frame_sequence, expected_slots);
                    end
                end else begin
                    format_errors = format_errors + 1;
                    $display("FAIL %0t: start word without a start request", $time);
                end
            end else begin
                if (!in_frame) begin
                    format_errors = format_errors + 1;
                    $display("FAIL %0t: slot outside a frame", $time);
                end
                if (out_word[79:64] != 16'd0) format_errors = format_errors + 1;
            end
            if (in_frame) begin
                if (frame_type == 2) begin
                    last_control = out_word[63:0];
                end else if (is_replay) begin
                    if (out_word[63:0] !== sent_slot[frame_sequence][slot_index]) begin
                        replay_errors = replay_errors + 1;
                        $display("FAIL %0t: replay of %0d slot %0d differs", $time, frame_sequence, slot_index);
                    end
                end else begin
                    if (!queue_pop || out_word[63:0] !== queue_head) format_errors = format_errors + 1;
                    sent_slot[frame_sequence][slot_index] = out_word[63:0];
                end
                if (out_word[86] != (slot_index == expected_slots - 1)) begin
                    format_errors = format_errors + 1;
                    $display("FAIL %0t: last flag wrong at slot %0d of %0d", $time, slot_index, expected_slots);
                end
                slot_index = slot_index + 1;
                if (out_word[86]) in_frame = 0;
            end
        end
    end

    task add_completions(input integer count);
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                queue[queue_tail_index % 4096] = {4'd1, 2'd0, 2'd0, queue_tail_index[23:0], ~queue_tail_index[23:0], 8'd0};
                queue_tail_index = queue_tail_index + 1;
            end
        end
    endtask

    integer i;

    initial begin
        repeat (3) @(negedge clk);
        rst <= 1'b0;
        @(negedge clk);
        check(out_valid === 1'b0, "nothing offered with an empty queue");

        // One completion starts a frame in the same cycle
        add_completions(1);
        #1;
        check(out_valid === 1'b1 && out_word[87] === 1'b1 && out_word[86] === 1'b1 && out_word[65:64] == 2'd0
              && out_word[63:0] === queue_head, "start word with its slot offered in the cycle the queue holds a completion");
        repeat (4) @(negedge clk);

        // Frames of one to four
        for (m = 2; m <= 6; m = m + 1) begin
            add_completions(m);
            repeat (8) @(negedge clk);
        end
        for (i = 0; i < 3000; i = i + 1) begin
            if ($random % 5 == 0) add_completions(1 + ($unsigned($random) % 5));
            @(negedge clk);
        end
        repeat (40) @(negedge clk);
        check(queue_head_index == queue_tail_index, "every queued completion was sent");
        check(frames_of[1] > 0 && frames_of[2] > 0 && frames_of[3] > 0 && frames_of[4] > 0,
              "frames of one, two, three and four slots seen");
        check(format_errors == 0, "start and last flags, counts and slot data correct");
        check(gap_errors == 0, "words of a frame on consecutive cycles");

        // Replay from a stored sequence, while new completions wait
        new_allowed <= 1'b0;
        add_completions(3);
        replay_target <= new_sequence - 10'd40;
        replay_set <= 1'b1;
        wait (replay_sequence == new_sequence);
        @(negedge clk);
        replay_wanted <= 1'b0;
        repeat (10) @(negedge clk);
        check(replay_frames == 40 && replay_errors == 0, "40 frames replayed with their stored slots");
        check(queue_tail_index - queue_head_index == 3, "new completions wait while new frames are not allowed");
        new_allowed <= 1'b1;
        repeat (10) @(negedge clk);
        check(queue_head_index == queue_tail_index, "new frames resume after the replay");

        // Control frame ahead of queued completions
        new_allowed <= 1'b0;
        add_completions(2);
        @(negedge clk);
        control_word <= 64'h1234_5678_9abc_def0;
        control_wanted <= 1'b1;
        new_allowed <= 1'b1;
        @(posedge clk);
        #1;
        control_wanted <= 1'b0;
        repeat (8) @(negedge clk);
        check(control_frames == 1 && last_control == 64'h1234_5678_9abc_def0, "control frame carries its word");
        check(queue_head_index == queue_tail_index, "queued completions follow the control frame");

        // Ready held low between frames only
        gap_check = 1'b1;
        for (i = 0; i < 2000; i = i + 1) begin
            if ($random % 5 == 0) add_completions(1 + ($unsigned($random) % 4));
            if (!in_frame && !(out_valid && !out_word[87])) out_ready <= ($random % 3 != 0);
            else out_ready <= 1'b1;
            @(negedge clk);
        end
        out_ready <= 1'b1;
        repeat (60) @(negedge clk);
        check(gap_errors == 0 && format_errors == 0, "frames stay whole when ready drops between frames");

        // Ready dropping inside frames must lose nothing
        gap_check = 1'b0;
        for (i = 0; i < 2000; i = i + 1) begin
            if ($random % 6 == 0) add_completions(1 + ($unsigned($random) % 4));
            out_ready <= ($random % 3 != 0);
            @(negedge clk);
        end
        out_ready <= 1'b1;
        repeat (60) @(negedge clk);
        replay_target <= new_sequence - 10'd100;
        replay_set <= 1'b1;
        for (i = 0; i < 1000 && replay_sequence != new_sequence; i = i + 1) begin
            out_ready <= ($random % 3 != 0);
            @(negedge clk);
        end
        replay_wanted <= 1'b0;
        out_ready <= 1'b1;
        repeat (20) @(negedge clk);
        check(format_errors == 0 && replay_errors == 0 && queue_head_index == queue_tail_index,
              "stalls inside frames lose and corrupt nothing, replay included");

        // Reset in mid-frame, start in the first cycle after it
        add_completions(4);
        @(negedge clk);
        @(negedge clk);
        rst <= 1'b1;
        #1;
        check(out_valid === 1'b0, "nothing offered during reset");
        @(negedge clk);
        queue_head_index = queue_tail_index;
        in_frame = 0;
        add_completions(1);
        rst <= 1'b0;
        #1;
        check(out_valid === 1'b1 && out_word[87] === 1'b1, "frame starts in the first cycle after reset");
        repeat (5) @(negedge clk);
        check(queue_head_index == queue_tail_index && format_errors == 0, "frame after reset complete");

        finish_summary;
    end

    initial begin
        #5_000_000;
        $display("FAIL time-out");
        finish_summary;
    end

endmodule
