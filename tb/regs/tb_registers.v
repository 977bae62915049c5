// Unit testbench of the register block
`timescale 1ns / 1ps

module tb_registers #(
    parameter LOG_PERIOD_LOG2 = 16
);

    // Register map
    localparam [6:0] IDENT       = 7'h00;
    localparam [6:0] VERSION     = 7'h01;
    localparam [6:0] SCRATCH     = 7'h02;
    localparam [6:0] TIME        = 7'h03;
    localparam [6:0] CONTROL     = 7'h04;
    localparam [6:0] COMMAND     = 7'h05;
    localparam [6:0] LINK_STATUS = 7'h06;
    localparam [6:0] LINK_ERRORS = 7'h07;
    localparam [6:0] IRQ_STATUS  = 7'h08;
    localparam [6:0] IRQ_MASK    = 7'h09;
    localparam [6:0] IRQ_PENDING = 7'h0A;
    localparam [6:0] LOG_POINTER = 7'h0C;
    localparam [6:0] LOG_INDEX   = 7'h0D;
    localparam [6:0] LOG_TIME    = 7'h0E;
    localparam [6:0] LOG_EVENT   = 7'h0F;
    localparam [6:0] COUNTER0    = 7'h10;
    localparam [6:0] ACCEPTED    = 7'h1C;
    localparam [6:0] OCCUPANCY0  = 7'h20;
    localparam [6:0] LANES       = 7'h24;
    localparam [6:0] CORE_STATUS = 7'h25;

    localparam COUNTERS = 13;

    localparam real FAST = 50.0;
    localparam real SLOW = 1370.0;

    // Clocks and resets
    reg clk_ctrl = 1'b0;
    reg clk_core = 1'b0;

    always #10.0 clk_ctrl = ~clk_ctrl;
    always #5.556 clk_core = ~clk_core;

    // The two link clocks differ slightly, as the forwarded clock drifts
    // against the transmit PLL.
    reg clk_rx = 1'b0;
    reg clk_tx = 1'b0;

    always #3.333 clk_rx = ~clk_rx;
    always #3.351 clk_tx = ~clk_tx;

    reg rst_ctrl_request = 1'b1;
    reg rst_core_request = 1'b1;

    wire rst_ctrl;
    wire rst_core;
    wire soft_reset_rx;
    wire soft_reset_tx;
    wire soft_reset_core;
    wire soft_reset_sram;
    wire soft_reset_ctrl;

    reset_sync ctrl_reset (
        .clk     (clk_ctrl),
        .rst_in  (rst_ctrl_request || soft_reset_ctrl),
        .rst_out (rst_ctrl)
    );

    reset_sync core_reset (
        .clk     (clk_core),
        .rst_in  (rst_core_request || soft_reset_core),
        .rst_out (rst_core)
    );

    reg  rst_link_request = 1'b1;
    wire rst_rx;
    wire rst_tx;

    reset_sync rx_reset (
        .clk     (clk_rx),
        .rst_in  (rst_link_request || soft_reset_rx),
        .rst_out (rst_rx)
    );

    reset_sync tx_reset (
        .clk     (clk_tx),
        .rst_in  (rst_link_request || soft_reset_tx),
        .rst_out (rst_tx)
    );

    // Device under test
    reg spi_sck  = 1'b0;
    reg spi_cs_n = 1'b1;
    reg spi_mosi = 1'b0;
    wire spi_miso;
    wire spi_miso_enable;
    wire irq_n;

    wire [3:0] core_inject_single;
    wire [3:0] core_inject_double;

    reg [3:0]  match_arrival     = 4'd0;
    reg [3:0]  match_post        = 4'd0;
    reg [3:0]  header_stored     = 4'd0;
    reg [3:0]  header_overflow   = 4'd0;
    reg [3:0]  post_reject       = 4'd0;
    reg [3:0]  ecc_corrected     = 4'd0;
    reg [3:0]  ecc_uncorrectable = 4'd0;
    reg [3:0]  ecc_list_lost     = 4'd0;
    reg        crc_error         = 1'b0;
    reg        crc_burst         = 1'b0;
    reg        duplicate         = 1'b0;
    reg        sequence_error    = 1'b0;
    reg        protocol_error    = 1'b0;
    reg        replay_sent       = 1'b0;
    reg        inbound_trained   = 1'b0;
    reg        outbound_training = 1'b1;
    reg        state_lost        = 1'b1;
    reg [47:0] posted_occupancy     = 48'h123_7FF_800_001;
    reg [63:0] unexpected_occupancy = 64'h8421_0400_03FF_0000;
    reg        record_accepted      = 1'b0;
    reg [9:0]  buffer_level         = 10'h200;
    reg [7:0]  unacknowledged       = 8'h80;
    reg [3:0]  engine_overflow      = 4'h5;
    reg [3:0]  engine_post_reject   = 4'hA;
    reg [20:0] lane_aligned         = 21'h0A_5A5C;
    reg        rx_overrun           = 1'b0;
    reg        rx_crc_error         = 1'b0;
    reg        tx_word_error        = 1'b0;

    tm_registers #(
        .LOG_PERIOD_LOG2 (LOG_PERIOD_LOG2)
    ) dut (
        .clk_ctrl                  (clk_ctrl),
        .rst_ctrl                  (rst_ctrl),
        .spi_sck                   (spi_sck),
        .spi_cs_n                  (spi_cs_n),
        .spi_mosi                  (spi_mosi),
        .spi_miso                  (spi_miso),
        .spi_miso_enable           (spi_miso_enable),
        .irq_n                     (irq_n),
        .soft_reset_rx             (soft_reset_rx),
        .soft_reset_tx             (soft_reset_tx),
        .soft_reset_core           (soft_reset_core),
        .soft_reset_sram           (soft_reset_sram),
        .soft_reset_ctrl           (soft_reset_ctrl),
        .clk_core                  (clk_core),
        .rst_core                  (rst_core),
        .core_inject_single        (core_inject_single),
        .core_inject_double        (core_inject_double),
        .core_match_arrival        (match_arrival),
        .core_match_post           (match_post),
        .core_header_stored        (header_stored),
        .core_header_overflow      (header_overflow),
        .core_post_reject          (post_reject),
        .core_ecc_corrected        (ecc_corrected),
        .core_ecc_uncorrectable    (ecc_uncorrectable),
        .core_ecc_list_lost        (ecc_list_lost),
        .core_crc_error            (crc_error),
        .core_crc_burst            (crc_burst),
        .core_duplicate            (duplicate),
        .core_sequence_error       (sequence_error),
        .core_protocol_error       (protocol_error),
        .core_replay_sent          (replay_sent),
        .core_inbound_trained      (inbound_trained),
        .core_outbound_training    (outbound_training),
        .core_state_lost           (state_lost),
        .core_posted_occupancy     (posted_occupancy),
        .core_unexpected_occupancy (unexpected_occupancy),
        .core_record_accepted      (record_accepted),
        .core_buffer_level         (buffer_level),
        .core_unacknowledged       (unacknowledged),
        .core_engine_overflow      (engine_overflow),
        .core_engine_post_reject   (engine_post_reject),
        .clk_rx                    (clk_rx),
        .rst_rx                    (rst_rx),
        .rx_lane_aligned           (lane_aligned),
        .rx_overrun                (rx_overrun),
        .rx_crc_error              (rx_crc_error),
        .clk_tx                    (clk_tx),
        .rst_tx                    (rst_tx),
        .tx_word_error             (tx_word_error)
    );

    // Check counting
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*80-1:0] message);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0t: %0s", $time, message);
            end
        end
    endtask

    task check_value(input [31:0] actual, input [31:0] expected, input [8*80-1:0] message);
        begin
            if (actual === expected) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0t: %0s: read %h, expected %h", $time, message, actual, expected);
            end
        end
    endtask

    // SPI master, mode 0
    reg [31:0] read_word;

    task spi_frame(input is_read, input [6:0] address, input [31:0] data, input real half, input integer bits);
        reg [39:0] frame;
        integer b;
        begin
            frame = {is_read, address, data};
            read_word = 32'd0;
            spi_cs_n = 1'b0;
            spi_mosi = frame[39];
            #(half);
            for (b = 0; b < bits; b = b + 1) begin
                if (b >= 8)
                    read_word = {read_word[30:0], spi_miso};
                spi_sck = 1'b1;
                #(half);
                spi_sck = 1'b0;
                if (b < 39)
                    spi_mosi = frame[38-b];
                #(half);
            end
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #(2.0 * half);
        end
    endtask

    // Any number of bits up to 48, for transfers that are not one frame
    task spi_raw(input [47:0] bits, input integer count, input real half);
        integer b;
        begin
            spi_cs_n = 1'b0;
            spi_mosi = bits[47];
            #(half);
            for (b = 0; b < count; b = b + 1) begin
                spi_sck = 1'b1;
                #(half);
                spi_sck = 1'b0;
                if (b < 47)
                    spi_mosi = bits[46-b];
                #(half);
            end
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #(2.0 * half);
        end
    endtask

    task spi_read(input [6:0] address, input real half);
        spi_frame(1'b1, address, 32'd0, half, 40);
    endtask

    task spi_write(input [6:0] address, input [31:0] data, input real half);
        spi_frame(1'b0, address, data, half, 40);
    endtask

    task expect_read(input [6:0] address, input [31:0] expected, input [8*80-1:0] message);
        begin
            spi_read(address, FAST);
            check_value(read_word, expected, message);
        end
    endtask

    // MISO timing and level
    // MISO may change only 40 to 60 ns after a rising SCK edge, except when a
    // ctrl reset clears it.
    realtime last_rise = 0.0;
    integer  miso_late = 0;

    always @(posedge spi_sck)
        last_rise = $realtime;

    always @(spi_miso) begin
        if (!spi_cs_n && rst_ctrl === 1'b0 && $realtime > 1000.0) begin
            if ($realtime - last_rise < 39.99 || $realtime - last_rise > 60.01) begin
                miso_late = miso_late + 1;
                $display("FAIL %0t: MISO changed %0.2f ns after SCK rose", $time, $realtime - last_rise);
            end
        end
    end

    integer undefined_outputs = 0;
    integer idle_miso_high    = 0;
    integer enable_wrong      = 0;
    reg [2:0] cs_high_cycles = 3'd0;

    always @(posedge clk_ctrl) begin
        if ($realtime > 1000.0) begin
            if ((spi_miso !== 1'b0 && spi_miso !== 1'b1) || (irq_n !== 1'b0 && irq_n !== 1'b1))
                undefined_outputs = undefined_outputs + 1;
            if (spi_miso_enable !== !spi_cs_n)
                enable_wrong = enable_wrong + 1;
            if (cs_high_cycles == 3'd4 && spi_miso !== 1'b0)
                idle_miso_high = idle_miso_high + 1;
        end
        cs_high_cycles <= spi_cs_n ? (cs_high_cycles == 3'd4 ? 3'd4 : cs_high_cycles + 3'd1) : 3'd0;
    end

    // Core-domain event model
    // The expected counts follow the block's input register and counter
    // stages, and a core reset clears them.
    reg [31:0] expected [0:COUNTERS-1];
    reg [3:0]  model_q [0:COUNTERS-1];
    reg [3:0]  extra;
    reg        driving = 1'b0;
    reg        dense   = 1'b0;
    reg        saturate = 1'b0;
    integer    e;

    function [3:0] ones(input [3:0] bits);
        ones = {3'd0, bits[0]} + {3'd0, bits[1]} + {3'd0, bits[2]} + {3'd0, bits[3]};
    endfunction

    function [3:0] draw(input integer unused);
        reg [3:0] value;
        begin
            value = $urandom;
            if (saturate)
                value = 4'hF;
            else if (!dense)
                value = value & $urandom & $urandom;
            draw = value;
        end
    endfunction

    initial begin
        for (e = 0; e < COUNTERS; e = e + 1) begin
            expected[e] = 32'd0;
            model_q[e]  = 4'd0;
        end
    end

    always @(posedge clk_core) begin
        for (e = 0; e < COUNTERS; e = e + 1)
            expected[e] = rst_core ? 32'd0 : expected[e] + model_q[e];
        if (rst_core) begin
            for (e = 0; e < COUNTERS; e = e + 1)
                model_q[e] = 4'd0;
        end else begin
            model_q[0]  = ones(match_arrival);
            model_q[1]  = ones(match_post);
            model_q[2]  = ones(header_stored);
            model_q[3]  = ones(header_overflow);
            model_q[4]  = ones(post_reject);
            model_q[5]  = ones(ecc_corrected);
            model_q[6]  = ones(ecc_uncorrectable) + ones(ecc_list_lost);
            model_q[7]  = {3'd0, crc_error};
            model_q[8]  = {3'd0, duplicate};
            model_q[9]  = {3'd0, sequence_error};
            model_q[10] = {3'd0, replay_sent};
            model_q[11] = {3'd0, protocol_error};
            model_q[12] = {3'd0, record_accepted};
        end
        #1;
        if (driving) begin
            match_arrival     = draw(0);
            match_post        = draw(0);
            header_stored     = draw(0);
            header_overflow   = draw(0);
            post_reject       = draw(0);
            ecc_corrected     = draw(0);
            ecc_uncorrectable = draw(0);
            ecc_list_lost     = draw(0);
            {crc_error, duplicate, sequence_error, replay_sent} = draw(0);
            extra = draw(0);
            protocol_error = extra[0];
            record_accepted = extra[1];
        end
    end

    task stop_events;
        begin
            driving = 1'b0;
            @(posedge clk_core);
            #1;
            {match_arrival, match_post, header_stored, header_overflow} = 16'd0;
            {post_reject, ecc_corrected, ecc_uncorrectable, ecc_list_lost} = 16'd0;
            {crc_error, crc_burst, duplicate, sequence_error, protocol_error, replay_sent} = 6'd0;
            record_accepted = 1'b0;
        end
    endtask

    task check_counters(input [8*40-1:0] message);
        integer c;
        begin
            #(2000);
            for (c = 0; c < COUNTERS; c = c + 1) begin
                spi_read(COUNTER0 + c[6:0], FAST);
                check_value(read_word, expected[c], message);
            end
        end
    endtask

    // One-cycle event pulse in the core domain
    task core_pulse(input integer kind, input integer engine);
        begin
            @(posedge clk_core);
            #1;
            case (kind)
                0: ecc_corrected[engine]     = 1'b1;
                1: ecc_uncorrectable[engine] = 1'b1;
                2: ecc_list_lost[engine]     = 1'b1;
                3: header_overflow[engine]   = 1'b1;
                4: post_reject[engine]       = 1'b1;
                5: crc_error                 = 1'b1;
                6: crc_burst                 = 1'b1;
                7: sequence_error            = 1'b1;
                8: protocol_error            = 1'b1;
                default: ;
            endcase
            @(posedge clk_core);
            #1;
            ecc_corrected[engine]     = 1'b0;
            ecc_uncorrectable[engine] = 1'b0;
            ecc_list_lost[engine]     = 1'b0;
            header_overflow[engine]   = 1'b0;
            post_reject[engine]       = 1'b0;
            {crc_error, crc_burst, sequence_error, protocol_error} = 4'd0;
        end
    endtask

    // One-cycle event pulse in a link domain: 0 overrun, 1 CRC error, 2 word error
    task link_pulse(input integer kind);
        begin
            if (kind == 2) begin
                @(posedge clk_tx);
                #1;
                tx_word_error = 1'b1;
                @(posedge clk_tx);
                #1;
                tx_word_error = 1'b0;
            end else begin
                @(posedge clk_rx);
                #1;
                rx_overrun   = kind == 0;
                rx_crc_error = kind == 1;
                @(posedge clk_rx);
                #1;
                rx_overrun   = 1'b0;
                rx_crc_error = 1'b0;
            end
        end
    endtask

    // CORE_STATUS as read for the given level inputs
    function [31:0] core_status_word(input [25:0] levels);
        core_status_word = {levels[25:10], 6'd0, levels[9:0]};
    endfunction

    task drive_core_status(input [25:0] levels);
        begin
            @(posedge clk_core);
            #1;
            {engine_post_reject, engine_overflow, unacknowledged, buffer_level} = levels;
        end
    endtask

    task drive_lanes(input [20:0] lanes);
        begin
            @(posedge clk_rx);
            #1;
            lane_aligned = lanes;
        end
    endtask

    // Monitors of pulses toward the core and of soft resets
    integer inject_single_count [0:3];
    integer inject_double_count [0:3];
    integer inject_wide = 0;
    reg [7:0] inject_previous = 8'd0;

    initial begin
        for (e = 0; e < 4; e = e + 1) begin
            inject_single_count[e] = 0;
            inject_double_count[e] = 0;
        end
    end

    always @(posedge clk_core) begin : inject_monitor
        integer m;
        for (m = 0; m < 4; m = m + 1) begin
            if (core_inject_single[m])
                inject_single_count[m] = inject_single_count[m] + 1;
            if (core_inject_double[m])
                inject_double_count[m] = inject_double_count[m] + 1;
        end
        if (|({core_inject_double, core_inject_single} & inject_previous))
            inject_wide = inject_wide + 1;
        inject_previous = {core_inject_double, core_inject_single};
    end

    integer reset_length [0:4];
    integer reset_pulses [0:4];
    wire [4:0] soft_reset = {soft_reset_ctrl, soft_reset_sram, soft_reset_core, soft_reset_tx, soft_reset_rx};

    initial begin
        for (e = 0; e < 5; e = e + 1) begin
            reset_length[e] = 0;
            reset_pulses[e] = 0;
        end
    end

    always @(posedge clk_ctrl) begin : reset_monitor
        integer m;
        for (m = 0; m < 5; m = m + 1) begin
            if (soft_reset[m]) begin
                if (reset_length[m] == 0)
                    reset_pulses[m] = reset_pulses[m] + 1;
                reset_length[m] = reset_length[m] + 1;
            end
        end
    end

    task clear_reset_monitor;
        integer m;
        begin
            for (m = 0; m < 5; m = m + 1) begin
                reset_length[m] = 0;
                reset_pulses[m] = 0;
            end
        end
    endtask

    // Wait for a ctrl reset to end and return in its first free cycle
    task wait_ctrl_reset_end;
        begin
            while (rst_ctrl !== 1'b1)
                @(posedge clk_ctrl);
            while (rst_ctrl !== 1'b0)
                @(posedge clk_ctrl);
            #1;
        end
    endtask

    // Error log helpers
    task expect_log_entry(input [8:0] index, input [7:0] label, input [8*60-1:0] message);
        begin
            spi_write(LOG_INDEX, {23'd0, index}, FAST);
            spi_read(LOG_EVENT, FAST);
            check_value(read_word, {1'b1, 23'd0, label}, message);
        end
    endtask

    // Labels of the 24 kinds that come from the core domain, in table order
    function [7:0] core_kind_label(input integer kind);
        integer source;
        begin
            source = kind / 5;
            if (kind < 20)
                core_kind_label = source * 16 + kind % 5 + 1;
            else
                core_kind_label = 8'h83 + kind - 20;
        end
    endfunction

    // Wait until TIME[15:0] has just passed zero, so that a new log period has begun
    task wait_log_period;
        begin
            @(posedge clk_ctrl);
            while ((dut.time_count & ((32'd1 << LOG_PERIOD_LOG2) - 1)) != 32'd2)
                @(posedge clk_ctrl);
        end
    endtask

    // Tests
    integer i;
    integer k;
    reg [31:0] value;
    reg [31:0] previous;
    reg [31:0] pointer;
    integer first_pointer;
    realtime start_time;
    realtime latency;
    reg [8*60-1:0] name;
    reg [31:0] irq_expected;
    reg [25:0] status_levels;
    reg [20:0] lanes_value;
    integer seen_old;
    integer seen_new;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        #(200);
        rst_core_request = 1'b0;
        rst_link_request = 1'b0;
        #(100);
        rst_ctrl_request = 1'b0;
        wait_ctrl_reset_end;
        #(500);

        // Reset values
        expect_read(IDENT, 32'h50544D31, "IDENT");
        expect_read(VERSION, 32'h00010000, "VERSION");
        expect_read(SCRATCH, 32'h0, "SCRATCH reset");
        expect_read(CONTROL, 32'h3, "CONTROL reset");
        expect_read(COMMAND, 32'h0, "COMMAND reset");
        expect_read(LINK_STATUS, 32'h6, "LINK_STATUS follows its inputs");
        expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
        expect_read(IRQ_MASK, 32'h00FFFF1F, "IRQ_MASK reset");
        expect_read(IRQ_PENDING, 32'h0, "IRQ_PENDING reset");
        expect_read(LOG_POINTER, 32'h0, "LOG_POINTER reset");
        expect_read(LOG_INDEX, 32'h0, "LOG_INDEX reset");
        expect_read(LOG_TIME, 32'h0, "LOG_TIME reset");
        expect_read(LOG_EVENT, 32'h0, "LOG_EVENT reset");
        for (i = 0; i < COUNTERS; i = i + 1)
            expect_read(COUNTER0 + i[6:0], 32'h0, "counter reset");
        expect_read(OCCUPANCY0 + 7'd0, 32'h0000_0001, "OCCUPANCY_0");
        expect_read(OCCUPANCY0 + 7'd1, 32'h03FF_0800, "OCCUPANCY_1");
        expect_read(OCCUPANCY0 + 7'd2, 32'h0400_07FF, "OCCUPANCY_2");
        expect_read(OCCUPANCY0 + 7'd3, 32'h8421_0123, "OCCUPANCY_3");
        expect_read(LINK_ERRORS, 32'h0, "LINK_ERRORS reset");
        expect_read(LANES, 32'h000A_5A5C, "LANE_ALIGNED follows the receiver");
        expect_read(CORE_STATUS, 32'hA580_0200, "CORE_STATUS follows the core");
        for (i = 0; i < 128; i = i + 1) begin
            if (i == 11 || (i >= 29 && i < 32) || i >= 38) begin
                spi_read(i[6:0], FAST);
                check_value(read_word, 32'h0, "unused address reads zero");
            end
        end
        check(irq_n === 1'b1, "IRQ_N high after reset");

        // Time base
        spi_read(TIME, FAST);
        previous = read_word;
        spi_read(TIME, FAST);
        check(read_word - previous >= 32'd200 && read_word - previous <= 32'd260, "TIME advances one per ctrl cycle");

        // Reads and writes at 10 MHz and at a slow rate, with random phase
        for (i = 0; i < 40; i = i + 1) begin
            value = $urandom;
            #($urandom % 40);
            spi_write(SCRATCH, value, FAST);
            #($urandom % 40);
            spi_read(SCRATCH, FAST);
            check_value(read_word, value, "SCRATCH at 10 MHz");
        end
        for (i = 0; i < 4; i = i + 1) begin
            value = $urandom;
            spi_write(SCRATCH, value, SLOW);
            spi_read(SCRATCH, SLOW);
            check_value(read_word, value, "SCRATCH at 365 kHz");
            spi_read(IDENT, SLOW);
            check_value(read_word, 32'h50544D31, "IDENT at 365 kHz");
        end

        // A write frame returns the value before the write
        spi_write(SCRATCH, 32'hA5A5_0F0F, FAST);
        spi_write(SCRATCH, 32'h1234_5678, FAST);
        check_value(read_word, 32'hA5A5_0F0F, "write frame returns the old value");

        // A frame cut short writes nothing
        spi_frame(1'b0, SCRATCH, 32'hDEAD_BEEF, FAST, 39);
        expect_read(SCRATCH, 32'h1234_5678, "frame of 39 bits writes nothing");
        spi_frame(1'b0, SCRATCH, 32'hDEAD_BEEF, FAST, 12);
        expect_read(SCRATCH, 32'h1234_5678, "frame of 12 bits writes nothing");

        // Read-only registers ignore writes
        spi_write(IDENT, 32'h0, FAST);
        expect_read(IDENT, 32'h50544D31, "IDENT ignores writes");
        spi_write(COUNTER0, 32'hFFFF_FFFF, FAST);
        expect_read(COUNTER0, 32'h0, "counter ignores writes");
        spi_write(CONTROL, 32'hFFFF_FFFF, FAST);
        expect_read(CONTROL, 32'h3, "CONTROL keeps its two bits");
        spi_write(IRQ_MASK, 32'hFFFF_FFFF, FAST);
        expect_read(IRQ_MASK, 32'h00FFFF1F, "IRQ_MASK keeps its defined bits");
        spi_write(LOG_INDEX, 32'hFFFF_FFFF, FAST);
        expect_read(LOG_INDEX, 32'h1FF, "LOG_INDEX keeps nine bits");
        spi_write(LOG_INDEX, 32'h0, FAST);

        // Counters at full rate from the core domain, every input set on
        // every cycle and then at random
        saturate = 1'b1;
        driving = 1'b1;
        #(20000);
        stop_events;
        saturate = 1'b0;
        check(expected[0] > 32'd7000, "saturated traffic reached the counters");
        check_counters("counter after saturated traffic");
        dense = 1'b1;
        driving = 1'b1;
        #(30000);
        stop_events;
        check(expected[0] > 32'd5000, "dense traffic reached the counters");
        check_counters("counter after dense traffic");
        dense = 1'b0;
        driving = 1'b1;
        #(20000);
        stop_events;
        check_counters("counter after sparse traffic");

        // Frozen copies while REFRESH is 0
        spi_write(CONTROL, 32'h1, FAST);
        previous = expected[0];
        driving = 1'b1;
        #(5000);
        stop_events;
        #(2000);
        expect_read(COUNTER0, previous, "counter frozen while REFRESH is 0");
        spi_write(CONTROL, 32'h3, FAST);
        check_counters("counter after REFRESH is set again");

        // Clear
        spi_write(COMMAND, 32'h100, FAST);
        for (i = 0; i < COUNTERS; i = i + 1)
            expected[i] = 32'd0;
        check_counters("counter after CLEAR_COUNTERS");

        // Traffic through a core reset, counting again from its first cycle
        driving = 1'b1;
        #(3000);
        @(posedge clk_core);
        #1;
        rst_core_request = 1'b1;
        #(200);
        rst_core_request = 1'b0;
        #(4000);
        stop_events;
        check_counters("counter after core reset in traffic");

        // Occupancy follows its inputs
        posted_occupancy     = 48'hFFF_000_ABC_555;
        unexpected_occupancy = 64'hFFFF_0000_1234_8000;
        #(2000);
        expect_read(OCCUPANCY0 + 7'd0, 32'h8000_0555, "OCCUPANCY_0 update");
        expect_read(OCCUPANCY0 + 7'd3, 32'hFFFF_0FFF, "OCCUPANCY_3 update");

        // Core status levels and receiver lanes follow their inputs
        for (i = 0; i < 8; i = i + 1) begin
            status_levels = $urandom;
            lanes_value = $urandom;
            drive_core_status(status_levels);
            drive_lanes(lanes_value);
            #(1500);
            expect_read(CORE_STATUS, core_status_word(status_levels), "CORE_STATUS after a change");
            expect_read(LANES, {11'd0, lanes_value}, "LANE_ALIGNED after a change");
        end
        drive_core_status({4'hF, 4'hF, 8'h80, 10'h200});
        drive_lanes(21'h1F_FFFF);
        #(1500);
        expect_read(CORE_STATUS, 32'hFF80_0200, "CORE_STATUS at full scale");
        expect_read(LANES, 32'h001F_FFFF, "LANE_ALIGNED with every lane aligned");

        // A level that changes during the read gives the old or the new
        // value, never a mix. The change time is spread across the moment
        // that the slave loads its transmit register, so both outcomes occur.
        seen_old = 0;
        seen_new = 0;
        for (i = 0; i < 40; i = i + 1) begin
            status_levels = $urandom;
            drive_core_status(status_levels);
            #(1000);
            expect_read(CORE_STATUS, core_status_word(status_levels), "CORE_STATUS before the race");
            fork
                spi_read(CORE_STATUS, FAST);
                begin
                    #(300 + $urandom % 1000);
                    drive_core_status(~status_levels);
                end
            join
            if (read_word === core_status_word(status_levels))
                seen_old = seen_old + 1;
            else if (read_word === core_status_word(~status_levels))
                seen_new = seen_new + 1;
            check(read_word === core_status_word(status_levels) || read_word === core_status_word(~status_levels),
                  "CORE_STATUS read during a change is the old or the new value");
        end
        check(seen_old > 0 && seen_new > 0, "CORE_STATUS race gave both old and new values");
        $display("CORE_STATUS race: %0d old, %0d new", seen_old, seen_new);

        seen_old = 0;
        seen_new = 0;
        for (i = 0; i < 40; i = i + 1) begin
            lanes_value = $urandom;
            drive_lanes(lanes_value);
            #(1000);
            expect_read(LANES, {11'd0, lanes_value}, "LANE_ALIGNED before the race");
            fork
                spi_read(LANES, FAST);
                begin
                    #(300 + $urandom % 1000);
                    drive_lanes(~lanes_value);
                end
            join
            if (read_word === {11'd0, lanes_value})
                seen_old = seen_old + 1;
            else if (read_word === {11'd0, ~lanes_value})
                seen_new = seen_new + 1;
            check(read_word === {11'd0, lanes_value} || read_word === {11'd0, ~lanes_value},
                  "LANE_ALIGNED read during a change is the old or the new value");
        end
        check(seen_old > 0 && seen_new > 0, "LANE_ALIGNED race gave both old and new values");
        $display("LANE_ALIGNED race: %0d old, %0d new", seen_old, seen_new);

        // REFRESH freezes CORE_STATUS with the counters, but not LANE_ALIGNED
        drive_core_status(26'h155_5555);
        drive_lanes(21'h15_5555);
        #(1500);
        spi_write(CONTROL, 32'h1, FAST);
        drive_core_status(26'h2AA_AAAA);
        drive_lanes(21'h0A_AAAA);
        #(1500);
        expect_read(CORE_STATUS, core_status_word(26'h155_5555), "CORE_STATUS frozen while REFRESH is 0");
        expect_read(LANES, 32'h000A_AAAA, "LANE_ALIGNED follows while REFRESH is 0");
        spi_write(CONTROL, 32'h3, FAST);
        #(1000);
        expect_read(CORE_STATUS, core_status_word(26'h2AA_AAAA), "CORE_STATUS after REFRESH is set again");

        // Link errors, one event at a time
        expect_read(LINK_ERRORS, 32'h0, "LINK_ERRORS clear before events");
        spi_write(IRQ_STATUS, 32'hFFFF_FFFF, FAST);
        for (k = 0; k < 3; k = k + 1) begin
            for (i = 0; i < 4; i = i + 1) begin
                #($urandom % 500);
                link_pulse(k);
                #(1000);
                expect_read(LINK_ERRORS, 32'h1 << k, "LINK_ERRORS after one event");
                spi_write(LINK_ERRORS, 32'h1 << k, FAST);
                expect_read(LINK_ERRORS, 32'h0, "LINK_ERRORS after write one to clear");
            end
        end
        expect_read(IRQ_STATUS, 32'h0, "link errors set no interrupt cause");

        // Bursts at the frame rate and at every cycle
        @(posedge clk_rx);
        #1;
        for (i = 0; i < 200; i = i + 1) begin
            rx_crc_error = i[0];
            rx_overrun = i[0];
            @(posedge clk_rx);
            #1;
        end
        {rx_crc_error, rx_overrun} = 2'b00;
        @(posedge clk_tx);
        #1;
        tx_word_error = 1'b1;
        #(1000);
        @(posedge clk_tx);
        #1;
        tx_word_error = 1'b0;
        #(1000);
        expect_read(LINK_ERRORS, 32'h7, "LINK_ERRORS after bursts");

        // Write zero clears nothing, and a clear leaves the other bits
        spi_write(LINK_ERRORS, 32'h0, FAST);
        expect_read(LINK_ERRORS, 32'h7, "LINK_ERRORS after writing zero");
        spi_write(LINK_ERRORS, 32'hFFFF_FFFA, FAST);
        expect_read(LINK_ERRORS, 32'h5, "LINK_ERRORS after clearing bit 1");
        spi_write(LINK_ERRORS, 32'h5, FAST);
        expect_read(LINK_ERRORS, 32'h0, "LINK_ERRORS after clearing the rest");

        // An error that goes on keeps its bit through a clear
        @(posedge clk_rx);
        #1;
        rx_crc_error = 1'b1;
        #(1000);
        spi_write(LINK_ERRORS, 32'h2, FAST);
        expect_read(LINK_ERRORS, 32'h2, "active CRC error survives a clear");
        @(posedge clk_rx);
        #1;
        rx_crc_error = 1'b0;
        #(1000);
        spi_write(LINK_ERRORS, 32'h2, FAST);
        expect_read(LINK_ERRORS, 32'h0, "CRC error bit cleared once it stops");

        // Events during a link reset are ignored, and a flag set just
        // before one is kept.
        rst_link_request = 1'b1;
        #(100);
        link_pulse(0);
        link_pulse(2);
        rst_link_request = 1'b0;
        #(1000);
        expect_read(LINK_ERRORS, 32'h0, "no link error from events during a link reset");
        link_pulse(1);
        rst_link_request = 1'b1;
        #(100);
        rst_link_request = 1'b0;
        #(1000);
        expect_read(LINK_ERRORS, 32'h2, "CRC error kept through an rx reset");
        spi_write(LINK_ERRORS, 32'h2, FAST);

        // A ctrl reset clears LINK_ERRORS and keeps LANE_ALIGNED
        link_pulse(0);
        link_pulse(2);
        #(1000);
        expect_read(LINK_ERRORS, 32'h5, "LINK_ERRORS before a ctrl reset");
        rst_ctrl_request = 1'b1;
        #(200);
        rst_ctrl_request = 1'b0;
        wait_ctrl_reset_end;
        spi_read(LINK_ERRORS, FAST);
        check_value(read_word, 32'h0, "LINK_ERRORS in the first frame after a ctrl reset");
        expect_read(LANES, 32'h000A_AAAA, "LANE_ALIGNED after a ctrl reset");
        link_pulse(1);
        #(1000);
        expect_read(LINK_ERRORS, 32'h2, "LINK_ERRORS set again after a ctrl reset");
        spi_write(LINK_ERRORS, 32'h2, FAST);

        // Interrupt causes, one at a time
        spi_write(IRQ_STATUS, 32'hFFFF_FFFF, FAST);
        expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS clear before causes");
        for (k = 0; k < 9; k = k + 1) begin
            for (i = 0; i < 4; i = i + 1) begin
                if (k < 5 || i == 0) begin
                    core_pulse(k, i);
                    case (k)
                        0: irq_expected = 32'h100 << i;
                        1: irq_expected = 32'h1000 << i;
                        2: irq_expected = 32'h1000 << i;
                        3: irq_expected = 32'h10000 << i;
                        4: irq_expected = 32'h100000 << i;
                        5: irq_expected = 32'h0;
                        6: irq_expected = 32'h4;
                        7: irq_expected = 32'h0;
                        default: irq_expected = 32'h10;
                    endcase
                    #(1000);
                    check(irq_n === 1'b1, "IRQ_N stays high while masked");
                    expect_read(IRQ_STATUS, irq_expected, "IRQ_STATUS after one event");
                    spi_write(IRQ_STATUS, irq_expected, FAST);
                    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after write one to clear");
                end
            end
        end

        inbound_trained = 1'b1;
        #(1000);
        expect_read(IRQ_STATUS, 32'h2, "LINK_TRAINED");
        expect_read(LINK_STATUS, 32'h7, "LINK_STATUS trained");
        spi_write(IRQ_STATUS, 32'h2, FAST);
        inbound_trained = 1'b0;
        #(1000);
        expect_read(IRQ_STATUS, 32'h1, "LINK_LOST");
        spi_write(IRQ_STATUS, 32'h1, FAST);
        state_lost = 1'b0;
        #(1000);
        expect_read(IRQ_STATUS, 32'h0, "state lost falling sets nothing");
        state_lost = 1'b1;
        #(1000);
        expect_read(IRQ_STATUS, 32'h8, "STATE_LOST");
        spi_write(IRQ_STATUS, 32'h8, FAST);
        outbound_training = 1'b0;
        #(1000);
        expect_read(IRQ_STATUS, 32'h0, "outbound training sets nothing");
        expect_read(LINK_STATUS, 32'h4, "LINK_STATUS outbound trained");

        // Mask, IRQ_N and write one to clear
        core_pulse(0, 2);
        core_pulse(3, 1);
        #(1000);
        expect_read(IRQ_STATUS, 32'h0002_0400, "two causes set");
        check(irq_n === 1'b1, "IRQ_N high with every cause masked");
        spi_write(IRQ_MASK, ~32'h0000_0400, FAST);
        #(100);
        check(irq_n === 1'b0, "IRQ_N low with one cause unmasked");
        expect_read(IRQ_PENDING, 32'h0000_0400, "IRQ_PENDING");
        spi_write(IRQ_STATUS, 32'h0002_0000, FAST);
        #(100);
        check(irq_n === 1'b0, "IRQ_N low after clearing another bit");
        spi_write(IRQ_STATUS, 32'h0, FAST);
        expect_read(IRQ_STATUS, 32'h0000_0400, "writing zero clears nothing");
        spi_write(IRQ_STATUS, 32'h0000_0400, FAST);
        #(100);
        check(irq_n === 1'b1, "IRQ_N high after write one to clear");

        // Latency from a core event to IRQ_N
        for (i = 0; i < 8; i = i + 1) begin
            #($urandom % 300);
            start_time = $realtime;
            core_pulse(0, 2);
            while (irq_n !== 1'b0 && $realtime - start_time < 5000.0)
                @(posedge clk_ctrl);
            latency = $realtime - start_time;
            check(latency < 1000.0, "IRQ_N within 1 us of the event");
            if (i == 0)
                $display("interrupt latency %0.1f ns", latency);
            spi_write(IRQ_STATUS, 32'h0000_0400, FAST);
        end

        // A cause that stays active keeps its bit through a clear
        spi_write(IRQ_MASK, 32'h00FFFF1F, FAST);
        @(posedge clk_core);
        #1;
        header_overflow[0] = 1'b1;
        #(1000);
        spi_write(IRQ_STATUS, 32'h0001_0000, FAST);
        expect_read(IRQ_STATUS, 32'h0001_0000, "active cause survives a clear");
        stop_events;
        #(1000);
        spi_write(IRQ_STATUS, 32'h0001_0000, FAST);
        expect_read(IRQ_STATUS, 32'h0, "cause cleared once it stops");

        // Soft resets
        for (k = 0; k < 4; k = k + 1) begin
            clear_reset_monitor;
            spi_write(COMMAND, 32'h1 << k, FAST);
            #(1000);
            for (i = 0; i < 5; i = i + 1) begin
                check(reset_pulses[i] == (i == k ? 1 : 0), "one soft reset pulse on its own output");
                check(reset_length[i] == (i == k ? 16 : 0), "soft reset pulse of 16 cycles");
            end
        end
        clear_reset_monitor;
        spi_write(COMMAND, 32'h1F, FAST);
        #(1000);
        for (i = 0; i < 4; i = i + 1) begin
            check(reset_pulses[i] == 1, "one pulse each with every reset bit set");
            check(reset_length[i] == 16, "16 cycles each with every reset bit set");
        end
        check(reset_pulses[4] == 1 && reset_length[4] >= 1 && reset_length[4] <= 3, "ctrl soft reset ends on rst_ctrl");

        // The core reset in that command cleared the counters.
        for (i = 0; i < COUNTERS; i = i + 1)
            expected[i] = 32'd0;
        check_counters("counter after soft core reset");

        // The ctrl soft reset returned the registers to their defaults.
        spi_write(SCRATCH, 32'h5555_AAAA, FAST);
        spi_write(IRQ_MASK, 32'h0, FAST);
        spi_write(CONTROL, 32'h0, FAST);
        fork
            spi_write(COMMAND, 32'h10, FAST);
            begin
                wait_ctrl_reset_end;
                spi_read(SCRATCH, FAST);
            end
        join
        check_value(read_word, 32'h0, "SCRATCH after ctrl soft reset, first cycle");
        expect_read(IRQ_MASK, 32'h00FFFF1F, "IRQ_MASK after ctrl soft reset");
        expect_read(CONTROL, 32'h3, "CONTROL after ctrl soft reset");

        // Error injection pulses
        for (k = 0; k < 8; k = k + 1) begin
            spi_write(COMMAND, 32'h10000 << k, FAST);
            #(500);
        end
        spi_write(COMMAND, 32'h00FF_0000, FAST);
        #(500);
        for (i = 0; i < 4; i = i + 1) begin
            check(inject_single_count[i] == 2, "single injection pulses");
            check(inject_double_count[i] == 2, "double injection pulses");
        end
        check(inject_wide == 0, "injection pulses last one core cycle");

        // Ctrl reset in mid-transfer, then a write in the first cycle after it ends
        spi_write(SCRATCH, 32'h0BAD_F00D, FAST);
        fork
            spi_write(SCRATCH, 32'h7777_7777, FAST);
            begin
                #(2000);
                rst_ctrl_request = 1'b1;
                #(200);
                rst_ctrl_request = 1'b0;
            end
        join
        expect_read(SCRATCH, 32'h0, "no write from a frame cut by a ctrl reset");
        check(inject_single_count[0] == 2 && inject_double_count[0] == 2, "no injection pulse from a ctrl reset");

        // A reset during the first bit of a long transfer, whose bits 2 to 41
        // would form a write if the slave took the rest as a new frame
        spi_write(SCRATCH, 32'h0BAD_F00D, FAST);
        fork
            spi_raw({1'b1, 1'b0, SCRATCH, 32'hFACE_B00C, 7'd0}, 48, SLOW);
            begin
                #(SLOW + 200.0);
                rst_ctrl_request = 1'b1;
                #(200);
                rst_ctrl_request = 1'b0;
            end
        join
        expect_read(SCRATCH, 32'h0, "rest of a transfer after a ctrl reset is ignored");

        fork
            spi_read(IDENT, FAST);
            begin
                #(2500);
                rst_ctrl_request = 1'b1;
                #(60);
                rst_ctrl_request = 1'b0;
            end
        join
        check_value(read_word & 32'h0000_0FFF, 32'h0, "read cut by a ctrl reset returns zeros after it");

        spi_cs_n = 1'b0;
        rst_ctrl_request = 1'b1;
        #(300);
        rst_ctrl_request = 1'b0;
        #(400);
        spi_cs_n = 1'b1;
        #(100);
        rst_ctrl_request = 1'b1;
        #(200);
        rst_ctrl_request = 1'b0;
        wait_ctrl_reset_end;
        spi_write(SCRATCH, 32'hC0FF_EE00, FAST);
        expect_read(SCRATCH, 32'hC0FF_EE00, "write in the first cycle after a ctrl reset");
        rst_ctrl_request = 1'b1;
        #(200);
        rst_ctrl_request = 1'b0;
        wait_ctrl_reset_end;
        spi_read(IDENT, FAST);
        check_value(read_word, 32'h50544D31, "read in the first cycle after a ctrl reset");

        // Counters are kept through a ctrl reset.
        driving = 1'b1;
        #(3000);
        stop_events;
        #(2000);
        rst_ctrl_request = 1'b1;
        #(200);
        rst_ctrl_request = 1'b0;
        wait_ctrl_reset_end;
        check_counters("counter kept through a ctrl reset");

        // Error log
        expect_read(LOG_POINTER, 32'h0, "log empty after ctrl reset");
        wait_log_period;
        core_pulse(1, 3);
        #(1000);
        core_pulse(3, 0);
        #(1000);
        core_pulse(5, 0);
        #(1000);
        inbound_trained = 1'b1;
        #(1000);
        core_pulse(1, 3);
        core_pulse(5, 0);
        #(1000);
        expect_read(LOG_POINTER, 32'h4, "four entries, repeats suppressed");
        expect_log_entry(0, 8'h32, "log entry engine 3 entry lost");
        expect_log_entry(1, 8'h04, "log entry engine 0 overflow");
        expect_log_entry(2, 8'h83, "log entry CRC error");
        expect_log_entry(3, 8'h82, "log entry link trained");
        spi_write(LOG_INDEX, 32'h0, FAST);
        spi_read(LOG_TIME, FAST);
        previous = read_word;
        spi_write(LOG_INDEX, 32'h3, FAST);
        spi_read(LOG_TIME, FAST);
        check(read_word > previous && read_word - previous < 32'd500, "log time stamps in order");
        spi_write(LOG_INDEX, 32'h4, FAST);
        expect_read(LOG_EVENT, 32'h0, "unwritten entry reads zero");
        expect_read(LOG_TIME, 32'h0, "unwritten entry time reads zero");

        // The next period logs the same kind again.
        wait_log_period;
        core_pulse(1, 3);
        #(1000);
        expect_read(LOG_POINTER, 32'h5, "repeat kind logged in a new period");
        expect_log_entry(4, 8'h32, "log entry engine 3 entry lost again");

        // Every kind once, in table order when they arrive together
        wait_log_period;
        @(posedge clk_core);
        #1;
        ecc_corrected     = 4'hF;
        ecc_uncorrectable = 4'hF;
        ecc_list_lost     = 4'hF;
        header_overflow   = 4'hF;
        post_reject       = 4'hF;
        {crc_error, crc_burst, sequence_error, protocol_error} = 4'hF;
        @(posedge clk_core);
        #1;
        stop_events;
        #(1000);
        expect_read(LOG_POINTER, 32'd29, "24 kinds from the core domain");
        for (i = 0; i < 24; i = i + 1)
            expect_log_entry(5 + i, core_kind_label(i), "log entry of a core-domain kind");
        inbound_trained = 1'b0;
        outbound_training = 1'b1;
        #(500);
        outbound_training = 1'b0;
        state_lost = 1'b0;
        #(500);
        state_lost = 1'b1;
        #(1000);
        expect_read(LOG_POINTER, 32'd33, "link, outbound and state kinds");
        expect_log_entry(29, 8'h81, "log entry link lost");
        expect_log_entry(30, 8'h91, "log entry outbound training started");
        expect_log_entry(31, 8'h92, "log entry outbound training ended");
        expect_log_entry(32, 8'hA1, "log entry state lost");

        // Logging off
        spi_write(CONTROL, 32'h2, FAST);
        wait_log_period;
        core_pulse(0, 1);
        #(1000);
        expect_read(LOG_POINTER, 32'd33, "nothing logged while LOG_ENABLE is 0");
        spi_write(CONTROL, 32'h3, FAST);

        // Wrap around, 24 kinds per period
        if ($test$plusargs("wrap")) begin
            spi_read(LOG_POINTER, FAST);
            pointer = read_word;
            first_pointer = read_word;
            while (pointer < 32'd520) begin
                wait_log_period;
                @(posedge clk_core);
                #1;
                ecc_corrected     = 4'hF;
                ecc_uncorrectable = 4'hF;
                ecc_list_lost     = 4'hF;
                header_overflow   = 4'hF;
                post_reject       = 4'hF;
                {crc_error, crc_burst, sequence_error, protocol_error} = 4'hF;
                stop_events;
                pointer = pointer + 24;
            end
            #(1000);
            spi_read(LOG_POINTER, FAST);
            check_value(read_word, {1'b1, 22'd0, pointer[8:0]}, "LOG_POINTER wrapped");
            expect_log_entry(9'd0, core_kind_label((512 - first_pointer) % 24), "entry 0 overwritten after the wrap");
            spi_write(LOG_INDEX, {23'd0, pointer[8:0] - 9'd1}, FAST);
            expect_read(LOG_EVENT, 32'h8000_0086, "newest entry after the wrap");
        end

        rst_ctrl_request = 1'b1;
        #(200);
        rst_ctrl_request = 1'b0;
        wait_ctrl_reset_end;
        expect_read(LOG_POINTER, 32'h0, "ctrl reset empties the log");
        spi_write(LOG_INDEX, 32'h5, FAST);
        expect_read(LOG_EVENT, 32'h0, "old entry hidden after a ctrl reset");

        // Continuous monitors
        check(miso_late == 0, "MISO changes 40 to 60 ns after SCK rises");
        check(undefined_outputs == 0, "MISO and IRQ_N always defined");
        check(enable_wrong == 0, "MISO enable follows CS_N");
        check(idle_miso_high == 0, "MISO low while CS_N is high");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // About half again the longer of the two runs (9.9 ms), so that a
    // block that hangs fails in minutes rather than after the run's timeout
    initial begin
        #(15_000_000);
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
