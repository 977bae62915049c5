// Link receiver testbench: pins driven bit by bit at 600 Mb/s with lane skew
`timescale 1ns/1ps
module tb_link_rx;

    parameter integer SEED = 1;
    parameter integer PHASE = 0;
    parameter real LATENCY_LIMIT = 35.2;

    localparam real UI = 10.0 / 6.0;
    localparam real BASE = 12.0 * UI;
    localparam real CORE_PERIOD = 100.0 / 9.0;
    localparam integer REACTION_FRAMES = 12;

    integer passed = 0;
    integer failed = 0;
    integer seed = SEED;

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

    // CRC-16/CCITT, bit by bit
    function [15:0] crc_of(input [143:0] bits);
        integer i;
        reg [15:0] crc;
        begin
            crc = 16'hffff;
            for (i = 143; i >= 0; i = i - 1)
                crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ bits[i]) ? 16'h1021 : 16'h0000);
            crc_of = crc;
        end
    endfunction

    // Pins
    reg  [20:0] lane_pin = 21'd0;
    reg         clock_pin = 1'b0;
    reg         clock_running = 1'b1;
    reg         phy_reset = 1'b1;
    reg         rx_reset_request = 1'b1;
    reg         clk_core = 1'b0;
    reg         core_reset_request = 1'b1;

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    // Receiver, clock monitor and inbound crossing FIFO, wired as at the top
    wire        clk_rx;
    wire [83:0] lane_bits;
    wire        rst_rx;
    wire        rst_core;
    wire        rx_clock_lost;
    wire        frame_valid;
    wire        frame_ready;
    wire [159:0] frame_word;
    wire        trained;
    wire [20:0] lane_aligned;
    wire        crc_error;
    wire        pattern_error;
    wire        retrain;
    wire        overrun;
    wire        core_valid;
    reg         core_ready = 1'b1;
    wire [159:0] core_word;

    link_rx_phy phy (
        .rx_clock_pin(clock_pin), .rx_data_pin(lane_pin[19:0]), .rx_frame_pin(lane_pin[20]),
        .phy_reset(phy_reset), .clk_rx(clk_rx), .lane_bits(lane_bits));

    reset_sync rx_reset (.clk(clk_rx), .rst_in(rx_reset_request || rx_clock_lost), .rst_out(rst_rx));
    reset_sync core_reset (.clk(clk_core), .rst_in(core_reset_request), .rst_out(rst_core));

    rx_clock_monitor monitor (
        .clk_rx(clk_rx), .clk_core(clk_core), .rst_core(rst_core), .rx_clock_lost(rx_clock_lost));

    link_rx dut (
        .clk(clk_rx), .rst(rst_rx), .lane_bits(lane_bits),
        .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_word(frame_word),
        .trained(trained), .lane_aligned(lane_aligned), .crc_error(crc_error),
        .pattern_error(pattern_error), .retrain(retrain), .overrun(overrun));

    async_fifo #(.WIDTH(160), .DEPTH_LOG2(9)) inbound (
        .wr_clk(clk_rx), .wr_rst(rst_rx), .wr_valid(frame_valid), .wr_ready(frame_ready),
        .wr_data(frame_word),
        .rd_clk(clk_core), .rd_rst(rst_core), .rd_valid(core_valid), .rd_ready(core_ready),
        .rd_data(core_word));

    // Lane skew: whole bits from -3 to +3 and up to a quarter bit either way
    integer skew [0:20];
    real    fraction [0:20];
    realtime t0;
    integer lane_index;

    function integer pick(input integer range);
        integer value;
        begin
            value = $random(seed);
            if (value < 0)
                value = -value;
            pick = value % range;
        end
    endfunction

    initial begin
        for (lane_index = 0; lane_index < 20; lane_index = lane_index + 1) begin
            if (SEED == 1)
                skew[lane_index] = lane_index % 2 ? 3 : -3;
            else
                skew[lane_index] = pick(7) - 3;
            fraction[lane_index] = (pick(51) - 25) / 100.0;
        end
        skew[20] = 0;
        fraction[20] = 0.0;
        t0 = 200.0 + PHASE * UI;
    end

    // Frame ring, filled one frame slot ahead of the pins
    reg [159:0] ring_data [0:63];
    reg [7:0]   ring_frame [0:63];
    integer     slot = 0;

    function lane_bit(input integer lane, input integer n);
        integer k;
        integer b;
        reg [79:0] beat_word;
        begin
            k = n / 8;
            b = n % 8;
            if (lane == 20)
                lane_bit = ring_frame[k % 64][7 - b];
            else begin
                beat_word = b < 4 ? ring_data[k % 64][159:80] : ring_data[k % 64][79:0];
                lane_bit = beat_word[79 - 4 * lane - b % 4];
            end
        end
    endfunction

    genvar lane;
    generate
        for (lane = 0; lane < 21; lane = lane + 1) begin : driver
            integer n;
            realtime when;
            initial begin
                #1;
                for (n = 0; n < 8000000; n = n + 1) begin
                    when = t0 + BASE + (n + skew[lane] + fraction[lane]) * UI;
                    if (when > $realtime)
                        #(when - $realtime);
                    wait (slot > n / 8);
                    lane_pin[lane] = lane_bit(lane, n);
                end
            end
        end
    endgenerate

    // Forwarded clock, centred on the frame lane bits
    initial begin : forwarded_clock
        integer n;
        realtime when;
        #1;
        for (n = 0; n < 8000000; n = n + 1) begin
            when = t0 + BASE + (n + 0.5) * UI;
            if (when > $realtime)
                #(when - $realtime);
            if (clock_running)
                clock_pin = ~clock_pin;
        end
    end

    // Expected frames, in order
    reg [143:0] expected_word [0:8191];
    reg         expected_bad [0:8191];
    reg         expected_optional [0:8191];
    reg         expected_overrun [0:8191];
    integer     expected_head = 0;
    integer     expected_tail = 0;
    integer     delivered = 0;
    integer     dropped_optional = 0;
    integer     dropped_overrun = 0;
    integer     crc_errors_delivered = 0;
    integer     idle_delivered = 0;

    task mark_pending_optional;
        integer i;
        begin
            for (i = expected_head; i < expected_tail; i = i + 1)
                expected_optional[i % 8192] = 1'b1;
        end
    endtask

    // ASIC model
    reg [11:0] sequence_number = 12'd0;
    reg        asic_trained = 1'b0;
    reg [REACTION_FRAMES-1:0] trained_seen = 0;
    reg        disturbed = 1'b1;
    reg        overrun_window = 1'b0;
    integer    inject_crc = 0;
    reg        inject_frame_lane = 1'b0;
    integer    idle_percent = 20;
    integer    data_frames = 0;
    realtime   frame_end [0:4095];

    task make_frame(output [159:0] data, output [7:0] frame_lane, output reg queued);
        reg [3:0] frame_type;
        reg [127:0] record;
        reg [143:0] body;
        integer bit_index;
        begin
            frame_lane = 8'hf0;
            queued = 1'b0;
            if (!asic_trained) begin
                data = {{80{1'b1}}, 80'd0};
            end else begin
                record = {$random(seed), $random(seed), $random(seed), $random(seed)};
                if (pick(100) < idle_percent) begin
                    frame_type = 4'd0;
                    body = {frame_type, 12'd0, 128'd0};
                end else begin
                    frame_type = 4'd1 + pick(5);
                    body = {frame_type, sequence_number, record};
                    sequence_number = sequence_number + 12'd1;
                    queued = 1'b1;
                end
                data = {body, crc_of(body)};
                if (inject_crc > 0 && queued) begin
                    bit_index = pick(160);
                    data[bit_index] = ~data[bit_index];
                    inject_crc = inject_crc - 1;
                    expected_bad[expected_tail % 8192] = 1'b1;
                end else
                    expected_bad[expected_tail % 8192] = 1'b0;
                if (inject_frame_lane) begin
                    frame_lane = 8'hff;
                    inject_frame_lane = 1'b0;
                end
                if (queued) begin
                    frame_end[body[139:128]] = t0 + BASE + 8.0 * (slot + 1) * UI;
                    expected_word[expected_tail % 8192] = body;
                    expected_optional[expected_tail % 8192] = disturbed || overrun_window;
                    expected_overrun[expected_tail % 8192] = overrun_window && !disturbed;
                    expected_tail = expected_tail + 1;
                    data_frames = data_frames + 1;
                end
            end
        end
    endtask

    reg [159:0] next_data;
    reg [7:0]   next_frame_lane;
    reg         next_queued;

    initial begin : generator
        realtime when;
        #1;
        forever begin
            when = t0 + 8.0 * slot * UI;
            if (when > $realtime)
                #(when - $realtime);
            trained_seen = {trained_seen[REACTION_FRAMES-2:0], trained};
            if (!trained)
                asic_trained = 1'b0;
            else if (&trained_seen)
                asic_trained = 1'b1;
            make_frame(next_data, next_frame_lane, next_queued);
            ring_data[slot % 64] = next_data;
            ring_frame[slot % 64] = next_frame_lane;
            slot = slot + 1;
        end
    end

    // Core side checker. Every frame but training is delivered with its CRC
    // syndrome in bits 159:144. Good idle frames are counted and passed over.
    function delivered_as(input [159:0] word, input integer index);
        delivered_as = expected_bad[index % 8192] ? word[159:144] != 16'd0
                                                  : word == {16'd0, expected_word[index % 8192]};
    endfunction

    always @(posedge clk_core) begin
        if (core_valid && core_ready && core_word[159:140] == 20'd0) begin
            idle_delivered = idle_delivered + 1;
        end else if (core_valid && core_ready) begin
            delivered = delivered + 1;
            while (expected_head < expected_tail && expected_optional[expected_head % 8192] &&
                   !delivered_as(core_word, expected_head)) begin
                if (expected_overrun[expected_head % 8192])
                    dropped_overrun = dropped_overrun + 1;
                dropped_optional = dropped_optional + 1;
                expected_head = expected_head + 1;
            end
            if (expected_head >= expected_tail)
                check(0, "word delivered with no frame outstanding");
            else if (expected_bad[expected_head % 8192]) begin
                check(core_word[159:144] != 16'd0, "corrupted frame delivered with a zero CRC syndrome");
                crc_errors_delivered = crc_errors_delivered + 1;
                expected_head = expected_head + 1;
            end else begin
                check(core_word == {16'd0, expected_word[expected_head % 8192]}, "delivered frame differs from the one sent");
                if (core_word != {16'd0, expected_word[expected_head % 8192]})
                    $display("     got %h\n     exp %h", core_word, expected_word[expected_head % 8192]);
                expected_head = expected_head + 1;
            end
        end
    end

    // Receiver events
    integer crc_error_count = 0;
    integer retrain_count = 0;
    integer pattern_error_count = 0;
    integer overrun_count = 0;

    always @(posedge clk_rx) begin
        if (!rst_rx) begin
            if (crc_error) crc_error_count = crc_error_count + 1;
            if (retrain) retrain_count = retrain_count + 1;
            if (pattern_error) pattern_error_count = pattern_error_count + 1;
            if (overrun) overrun_count = overrun_count + 1;
        end
        if (rst_rx)
            check(!(frame_valid && frame_ready), "frame accepted during rx reset");
    end

    // Latency, from the end of a frame on the frame lane to its crossing word
    realtime latency;
    realtime latency_min = 1.0e9;
    realtime latency_max = 0.0;

    always @(posedge clk_rx) begin
        if (!rst_rx && frame_valid && frame_word[143:140] != 4'd0 && frame_word[159:144] == 16'd0) begin
            latency = $realtime - frame_end[frame_word[139:128]];
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
        end
    end

    // Steps
    task wait_frames(input integer count);
        integer target;
        begin
            target = slot + count;
            wait (slot >= target);
        end
    endtask

    task wait_trained(input integer limit, input [8*40-1:0] what);
        integer target;
        begin
            target = slot + limit;
            wait (asic_trained || slot >= target);
            check(asic_trained, what);
            disturbed = 1'b0;
        end
    endtask

    task drain_and_check(input [8*40-1:0] what);
        integer saved;
        begin
            saved = idle_percent;
            idle_percent = 100;
            wait_frames(overrun_count > 0 ? 700 : 40);
            check(expected_head == expected_tail, what);
            idle_percent = saved;
        end
    endtask

    integer count_before;
    integer retrains_before;
    integer i;
    realtime stop_time;

    initial begin
        #100 phy_reset = 1'b0;
        #50 rx_reset_request = 1'b0;
        core_reset_request = 1'b0;

        // Training from power-up
        wait_trained(400, "link did not train after reset");
        check(lane_aligned == {21{1'b1}}, "lane alignment status not all set");
        wait_frames(400);
        drain_and_check("frames lost in clean traffic");

        // Single CRC errors, spread beyond the window
        count_before = crc_error_count;
        for (i = 0; i < 4; i = i + 1) begin
            inject_crc = 1;
            wait_frames(100);
        end
        drain_and_check("frames lost around spread CRC errors");
        check(crc_error_count == count_before + 4, "crc_error pulses do not match the errors");
        check(retrain_count == 0, "retrain after spread CRC errors");
        check(trained, "link dropped after spread CRC errors");

        // Three CRC errors inside 1 us do not retrain
        inject_crc = 3;
        wait_frames(200);
        check(retrain_count == 0, "retrain after three CRC errors");
        drain_and_check("frames lost around three close CRC errors");

        // Four inside 1 us retrain
        retrains_before = retrain_count;
        inject_crc = 4;
        wait (inject_crc == 0);
        disturbed = 1'b1;
        mark_pending_optional;
        wait_frames(REACTION_FRAMES + 4);
        check(retrain_count == retrains_before + 1, "no retrain after four CRC errors in 1 us");
        wait_trained(600, "link did not retrain after CRC errors");
        wait_frames(300);
        drain_and_check("frames lost after CRC retrain");

        // Frame-lane pattern error
        retrains_before = retrain_count;
        count_before = pattern_error_count;
        inject_frame_lane = 1'b1;
        wait (!inject_frame_lane);
        disturbed = 1'b1;
        mark_pending_optional;
        wait_frames(REACTION_FRAMES + 4);
        check(pattern_error_count == count_before + 1, "no pattern error for a broken frame lane");
        check(retrain_count == retrains_before + 1, "no retrain after a frame-lane error");
        wait_trained(600, "link did not retrain after a frame-lane error");
        wait_frames(300);
        drain_and_check("frames lost after frame-lane retrain");

        // rx reset in mid-traffic
        wait_frames(7);
        #(UI * 3.0);
        disturbed = 1'b1;
        mark_pending_optional;
        rx_reset_request = 1'b1;
        #40 rx_reset_request = 1'b0;
        wait_frames(REACTION_FRAMES + 4);
        wait_trained(600, "link did not retrain after an rx reset");
        wait_frames(300);
        drain_and_check("frames lost after rx reset");

        // Core side stalls until the crossing FIFO overflows
        overrun_window = 1'b1;
        core_ready = 1'b0;
        wait_frames(900);
        overrun_window = 1'b0;
        core_ready = 1'b1;
        wait_frames(300);
        drain_and_check("frames lost after the overrun window");
        check(overrun_count > 0, "FIFO never overflowed");
        check(overrun_count == dropped_overrun, "overrun count differs from the frames lost");
        if (overrun_count != dropped_overrun)
            $display("     overruns %0d, frames lost in the window %0d", overrun_count, dropped_overrun);

        // Forwarded clock stops for 2 us
        disturbed = 1'b1;
        mark_pending_optional;
        @(posedge clock_pin);
        clock_running = 1'b0;
        stop_time = $realtime;
        wait (rx_clock_lost || $realtime > stop_time + 3000.0);
        check(rx_clock_lost, "clock loss not detected");
        check($realtime - stop_time > 900.0 && $realtime - stop_time < 1300.0, "clock loss timeout outside 0.9 to 1.3 us");
        #(2000.0 - ($realtime - stop_time));
        clock_running = 1'b1;
        stop_time = $realtime;
        wait (!rx_clock_lost || $realtime > stop_time + 1000.0);
        check(!rx_clock_lost, "clock loss not released after the clock returned");
        check($realtime - stop_time < 300.0, "clock loss released late");
        wait_trained(600, "link did not retrain after clock loss");
        wait_frames(300);
        drain_and_check("frames lost after clock loss");

        check(dropped_optional < expected_tail / 2, "too many frames dropped");
        check(crc_errors_delivered >= 4, "too few CRC errors delivered with their syndrome");
        check(idle_delivered > 100, "idle frames delivered for the dispatcher to drop");
        check(latency_min <= latency_max, "no crossing word measured for latency");
        check(latency_max <= LATENCY_LIMIT, "crossing word later than the latency limit");
        $display("latency %0.2f to %0.2f ns, limit %0.2f ns", latency_min, latency_max, LATENCY_LIMIT);
        $display("seed %0d phase %0d: frames %0d delivered %0d idle %0d optional drops %0d overruns %0d crc errors %0d retrains %0d",
                 SEED, PHASE, data_frames, delivered, idle_delivered, dropped_optional, overrun_count, crc_error_count, retrain_count);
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
