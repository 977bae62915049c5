// Link transmitter testbench: frames decoded from the pins and CRC-checked
`timescale 1ns/1ps
module tb_link_tx;

    parameter integer SEED = 1;
    parameter real LONE_WAIT_LIMIT = 41.7;
    // Percent of slot words after which the source pauses inside a frame,
    // which breaks the arbiter's rule and must starve a streamed frame
    parameter integer SPLIT_PERCENT = 0;

    localparam real UI = 10.0 / 6.0;
    localparam real CORE_PERIOD = 100.0 / 9.0;

    integer passed = 0;
    integer failed = 0;
    integer seed;

    task check(input condition, input [8*72-1:0] what);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0t %0s", $time, what);
            end
        end
    endtask

    function integer pick(input integer range);
        integer value;
        begin
            value = $random(seed);
            if (value < 0)
                value = -value;
            pick = value % range;
        end
    endfunction

    // PLL A: 25 MHz in, 600 MHz VCO, 300 MHz edge clock
    reg oscillator = 1'b0;
    reg pll_reset = 1'b1;
    wire clk_edge_pll;
    wire pll_lock;

    always #20 oscillator = ~oscillator;

    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOP_CPHASE(1)) pll_a (
        .CLKI(oscillator), .CLKFB(clk_edge_pll), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0),
        .PLLWAKESYNC(1'b0), .RST(pll_reset), .ENCLKOP(1'b1), .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(clk_edge_pll), .CLKOS(), .CLKOS2(),
        .CLKOS3(), .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());

    reg clk_core = 1'b0;
    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    reg tx_reset_request = 1'b1;
    reg core_reset_request = 1'b1;
    wire clk_tx, rst_tx, rst_core;

    reset_sync tx_reset (.clk(clk_tx), .rst_in(tx_reset_request || !pll_lock), .rst_out(rst_tx));
    reset_sync core_reset (.clk(clk_core), .rst_in(core_reset_request), .rst_out(rst_core));

    // Outbound crossing FIFO, transmitter and gearing
    reg         source_valid = 1'b0;
    reg  [87:0] source_word = 88'd0;
    wire        source_ready;
    wire        word_valid;
    wire        word_ready;
    wire [87:0] word;
    reg         retrain_request = 1'b0;
    wire [23:0] beat;
    wire [3:0]  frame_bits;
    wire        training;
    wire        word_error;
    wire [5:0]  data_pin;
    wire        frame_pin;
    wire        clock_pin;

    // The outbound FIFO as at the top level: 16 words, read without a
    // register, valid from a flop
    async_fifo #(.WIDTH(88), .DEPTH_LOG2(4), .READ_REGISTER(0), .REGISTERED_VALID(1)) outbound (
        .wr_clk(clk_core), .wr_rst(rst_core), .wr_valid(source_valid), .wr_ready(source_ready),
        .wr_data(source_word),
        .rd_clk(clk_tx), .rd_rst(rst_tx), .rd_valid(word_valid), .rd_ready(word_ready),
        .rd_data(word));

    link_tx dut (
        .clk(clk_tx), .rst(rst_tx), .word_valid(word_valid), .word_ready(word_ready), .word(word),
        .retrain_request(retrain_request), .beat(beat), .frame_bits(frame_bits),
        .training(training), .word_error(word_error));

    link_tx_phy phy (
        .clk_edge_pll(clk_edge_pll), .phy_reset(!pll_lock), .clk_tx(clk_tx), .beat(beat),
        .frame_bits(frame_bits), .tx_data_pin(data_pin), .tx_frame_pin(frame_pin),
        .tx_clock_pin(clock_pin));

    // Expected frames: head, slots, time the start word and the last word
    // were accepted, and whether the source paused inside the frame
    reg [15:0]  expected_head [0:4095];
    reg [255:0] expected_slots [0:4095];
    realtime    expected_ready [0:4095];
    realtime    expected_first [0:4095];
    reg         expected_split [0:4095];
    reg         expected_optional [0:4095];
    integer     queue_head = 0;
    integer     queue_tail = 0;
    integer     sent_frames = 0;

    // Completion arbiter model
    reg         pause_source = 1'b0;
    integer     slow_percent = 20;

    // Inputs change a little after the clock edge. A nonblocking assignment
    // made just after @(posedge) is already seen by that edge in Verilator,
    // which then takes a word early or loses it.
    localparam real DRIVE_DELAY = 1.0;

    // The arbiter writes the words of a frame on consecutive core cycles
    // while the FIFO has room, and may pause only between frames.
    task write_word(input [87:0] value, input pause_after);
        begin
            #(DRIVE_DELAY);
            source_valid = 1'b1;
            source_word = value;
            @(posedge clk_core);
            while (!source_ready)
                @(posedge clk_core);
            if (value[87])
                expected_first[(queue_tail - 1) % 4096] = $realtime;
            if (value[86])
                expected_ready[(queue_tail - 1) % 4096] = $realtime;
            #(DRIVE_DELAY);
            source_valid = 1'b0;
            if (pause_after)
                repeat (1 + pick(30)) @(posedge clk_core);
        end
    endtask

    task send_frame;
        reg [15:0] head;
        reg [255:0] slots;
        reg [9:0] sequence_number;
        reg [1:0] count_field;
        reg split;
        integer count;
        integer i;
        begin
            if (pick(5) == 0) begin
                count = 1;
                head = {4'd2, 10'd0, 2'd0};
            end else begin
                count = 1 + pick(4);
                sequence_number = pick(1024);
                count_field = count - 1;
                head = {4'd1, sequence_number, count_field};
            end
            slots = {$random(seed), $random(seed), $random(seed), $random(seed),
                     $random(seed), $random(seed), $random(seed), $random(seed)};
            split = count > 1 && pick(100) < SPLIT_PERCENT;
            expected_head[queue_tail % 4096] = head;
            expected_slots[queue_tail % 4096] = slots;
            expected_optional[queue_tail % 4096] = 1'b0;
            expected_ready[queue_tail % 4096] = 1.0e12;
            expected_first[queue_tail % 4096] = 1.0e12;
            expected_split[queue_tail % 4096] = split;
            queue_tail = queue_tail + 1;
            write_word({1'b1, count == 1, 6'd0, head, slots[255:192]}, split);
            for (i = 1; i < count; i = i + 1)
                write_word({1'b0, i == count - 1, 6'd0, 16'd0, slots[255 - 64 * i -: 64]}, 1'b0);
            sent_frames = sent_frames + 1;
            if (pick(100) < slow_percent)
                repeat (pick(30)) @(posedge clk_core);
        end
    endtask

    // Set the seed here, not in its declaration. A variable used by one
    // process only is made local to it by Verilator, which drops the
    // initializer, so every seed would run as seed 0.
    initial begin : source
        seed = SEED;
        wait (!rst_core);
        forever begin
            @(posedge clk_core);
            if (!pause_source)
                send_frame;
        end
    end

    // Pin decoder: sample every lane in the middle of each bit
    reg [3:0]  nibble [0:6];
    integer    bit_in_beat = -1;
    reg [23:0] beats [0:15];
    integer    beat_count = 0;
    realtime   frame_start_time;
    reg        frame_disturbed = 1'b0;
    reg        tx_disturbed = 1'b0;
    integer    training_run = 0;
    integer    training_runs [0:15];
    integer    runs_seen = 0;
    integer    idle_frames = 0;
    integer    checked_frames = 0;
    integer    cut_frames = 0;
    reg [287:0] bits;
    integer    lane_number;
    reg [6:0]  sample;
    reg [3:0]  previous_frame_bit;
    reg [23:0] beat_word;
    integer    frame_length = 0;
    integer    lone_frames = 0;
    integer    streamed_frames = 0;
    realtime   link_free_time = 0.0;
    realtime   previous_free_time;
    realtime   wait_time;
    realtime   longest_wait = 0.0;

    function [15:0] crc_over(input [287:0] vector, input integer length);
        integer i;
        reg [15:0] crc;
        begin
            crc = 16'hffff;
            for (i = 0; i < length; i = i + 1)
                crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ vector[287 - i]) ? 16'h1021 : 16'h0000);
            crc_over = crc;
        end
    endfunction

    task finish_frame;
        integer i;
        integer slot_count;
        integer length;
        reg [15:0] head;
        reg all_training;
        begin
            bits = 288'd0;
            for (i = 0; i < beat_count && i < 12; i = i + 1)
                bits[287 - 24 * i -: 24] = beats[i];
            head = bits[287:272];
            previous_free_time = link_free_time;
            if (head[15:12] != 4'd0 || frame_disturbed)
                link_free_time = frame_start_time + beat_count * 4 * UI;
            all_training = beat_count == 2 && beats[0] == 24'hffffff && beats[1] == 24'h000000;
            if (frame_disturbed)
                cut_frames = cut_frames + 1;
            else if (all_training)
                training_run = training_run + 1;
            else begin
                if (training_run > 0) begin
                    training_runs[runs_seen % 16] = training_run;
                    runs_seen = runs_seen + 1;
                    training_run = 0;
                end
                if (head[15:12] == 4'd0) begin
                    idle_frames = idle_frames + 1;
                    check(beats[0] == 24'd0, "idle beat not zero");
                end else begin
                    slot_count = head[1:0] + 1;
                    length = slot_count == 1 ? 4 : slot_count == 2 ? 7 : slot_count == 3 ? 10 : 12;
                    check(beat_count == length, "frame length does not match its count");
                    check(crc_over(bits, 24 * length - 16) == bits[287 - 24 * length + 16 -: 16], "frame CRC wrong");
                    checked_frames = checked_frames + 1;
                    while (queue_head < queue_tail && expected_optional[queue_head % 4096] &&
                           !(expected_head[queue_head % 4096] == head &&
                             expected_slots[queue_head % 4096][255 -: 64] == bits[271:208]))
                        queue_head = queue_head + 1;
                    if (queue_head >= queue_tail)
                        check(0, "frame on the pins that was never queued");
                    else begin
                        check(expected_head[queue_head % 4096] == head, "frame head differs");
                        for (i = 0; i < slot_count; i = i + 1)
                            check(expected_slots[queue_head % 4096][255 - 64 * i -: 64] == bits[271 - 64 * i -: 64],
                                  "frame slot differs");
                        // The start word carries the first slot, and a frame
                        // may leave before its later slots are written
                        check(frame_start_time > expected_first[queue_head % 4096],
                              "frame started before its start word was written");
                        if (expected_first[queue_head % 4096] > previous_free_time) begin
                            lone_frames = lone_frames + 1;
                            wait_time = frame_start_time - expected_first[queue_head % 4096];
                            if (wait_time > longest_wait)
                                longest_wait = wait_time;
                            check(wait_time <= LONE_WAIT_LIMIT, "frame on an idle link started late");
                        end
                        queue_head = queue_head + 1;
                    end
                end
            end
        end
    endtask

    // Length in beats that the first beat of a frame announces
    function integer announced_length(input [23:0] first_beat);
        begin
            case (first_beat[23:20])
                4'd0:    announced_length = 1;
                4'd15:   announced_length = 2;
                default: announced_length = first_beat[9:8] == 2'd0 ? 4 : first_beat[9:8] == 2'd1 ? 7
                                          : first_beat[9:8] == 2'd2 ? 10 : 12;
            endcase
        end
    endfunction

    // The first rising frame lane fixes the beat phase. From then on every
    // beat must be the first beat of a frame (frame lane 1111) or belong to
    // the frame in progress (0000), so idle frames follow each other with
    // the frame lane held high.
    always @(clock_pin) begin
        #(UI / 2.0);
        sample = {frame_pin, data_pin};
        if (sample[6] && !previous_frame_bit[0] && bit_in_beat < 0)
            bit_in_beat = 0;
        previous_frame_bit = {previous_frame_bit[2:0], sample[6]};
        if (bit_in_beat >= 0) begin
            for (lane_number = 0; lane_number < 7; lane_number = lane_number + 1)
                nibble[lane_number] = {nibble[lane_number][2:0], sample[lane_number]};
            bit_in_beat = bit_in_beat + 1;
            if (bit_in_beat == 4) begin
                bit_in_beat = 0;
                beat_word = {nibble[0], nibble[1], nibble[2], nibble[3], nibble[4], nibble[5]};
                if (nibble[6] == 4'hf) begin
                    if (beat_count > 0)
                        finish_frame;
                    beats[0] = beat_word;
                    beat_count = 1;
                    frame_length = announced_length(beat_word);
                    frame_start_time = $realtime - 3.5 * UI;
                    frame_disturbed = tx_disturbed;
                end else begin
                    check(nibble[6] == 4'h0, "frame lane pattern wrong");
                    if (beat_count > 0 && beat_count < frame_length) begin
                        if (beat_count < 16)
                            beats[beat_count] = beat_word;
                        beat_count = beat_count + 1;
                    end else if (!tx_disturbed && !frame_disturbed) begin
                        check(0, "beat outside a frame");
                    end
                end
                if (tx_disturbed)
                    frame_disturbed = 1'b1;
            end
        end
    end

    // A started frame must never lack a slot. The transmitter reports each
    // beat that did, and sends that frame with a bad CRC.
    integer starved_beats = 0;
    integer whole_after_refusal = 0;
    always @(posedge clk_tx) begin
        if (dut.starved)
            starved_beats = starved_beats + 1;
        if (dut.load && dut.image_arrived != dut.image_last_slot + 3'd1)
            streamed_frames = streamed_frames + 1;
        if (dut.load && !dut.image_streamable && dut.image_last_slot != 2'd0)
            whole_after_refusal = whole_after_refusal + 1;
    end

    // Steps
    // A frame cut by the tx reset leaves up to four slot words behind it,
    // so word errors are expected only in the microsecond after a reset.
    integer errors_seen = 0;
    integer errors_outside = 0;
    realtime reset_time = -1.0e9;
    always @(posedge clk_tx)
        if (word_error) begin
            errors_seen = errors_seen + 1;
            if ($realtime > reset_time + 1000.0)
                errors_outside = errors_outside + 1;
        end

    task wait_training_run(input [8*40-1:0] what);
        integer runs_before;
        begin
            runs_before = runs_seen;
            wait (runs_seen > runs_before);
            check(training_runs[runs_before % 16] == 128, what);
            if (training_runs[runs_before % 16] != 128)
                $display("     training frames %0d", training_runs[runs_before % 16]);
        end
    endtask

    task mark_queued_optional;
        integer i;
        begin
            for (i = queue_head; i < queue_tail; i = i + 1)
                expected_optional[i % 4096] = 1'b1;
        end
    endtask

    initial begin
        #100 pll_reset = 1'b0;
        core_reset_request = 1'b0;
        wait (pll_lock);
        #50 tx_reset_request = 1'b0;

        wait_training_run("not 128 training frames after reset");
        #20000;
        check(checked_frames > 100, "too few frames sent");

        // Slow source: frames must still leave whole
        slow_percent = 90;
        #20000;
        check(idle_frames > 10, "no idle frames while the source was slow");

        // Source about as fast as the link, so frames find the FIFO empty
        // and go out before their last word is written
        slow_percent = 50;
        #20000;
        slow_percent = 20;

        // Retrain request
        @(posedge clk_tx);
        #(DRIVE_DELAY) retrain_request = 1'b1;
        @(posedge clk_tx);
        #(DRIVE_DELAY) retrain_request = 1'b0;
        wait_training_run("not 128 training frames after a retrain request");
        #10000;

        // tx reset in mid-traffic
        @(negedge clk_tx);
        tx_disturbed = 1'b1;
        mark_queued_optional;
        tx_reset_request = 1'b1;
        reset_time = $realtime;
        #30 tx_reset_request = 1'b0;
        wait (!rst_tx);
        tx_disturbed = 1'b0;
        wait_training_run("not 128 training frames after a tx reset");
        #20000;

        // Drain
        pause_source = 1'b1;
        #5000;
        check(queue_head == queue_tail, "queued frames never sent");
        check(errors_outside == 0, "word errors outside the tx reset");
        check(starved_beats == 0, "started frame ran out of data");
        check(streamed_frames > 100, "frames started before their last slot had crossed");
        check(whole_after_refusal > 0, "frames held until whole after a refused word");
        $display("seed %0d: frames queued %0d checked %0d idle %0d cut by reset %0d training runs %0d word errors %0d",
                 SEED, queue_tail, checked_frames, idle_frames, cut_frames, runs_seen, errors_seen);
        $display("frames on an idle link %0d, longest from the start word written to the first bit %0.1f ns",
                 lone_frames, longest_wait);
        $display("frames streamed %0d, held until whole %0d, starved beats %0d",
                 streamed_frames, whole_after_refusal, starved_beats);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #400000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
