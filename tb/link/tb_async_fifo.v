// Async FIFO testbench: the three read modes and the block RAM copy, random rates, one-sided and skewed flushes
`timescale 1ns/1ps
module tb_async_fifo;

    parameter real WR_PERIOD = 6.667;
    parameter real RD_PERIOD = 11.111;
    parameter integer SEED = 1;

    localparam WIDTH = 32;
    localparam DEPTH_LOG2 = 4;
    localparam real SLOW_PERIOD = WR_PERIOD > RD_PERIOD ? WR_PERIOD : RD_PERIOD;

    // A reset on one side reaches the other side through two flops, so words
    // written or read within this window of a reset may go either way.
    localparam real WINDOW = 4.0 * SLOW_PERIOD;

    reg wr_clk = 0;
    reg rd_clk = 0;
    reg wr_rst = 1;
    reg rd_rst = 1;
    reg wr_valid = 0;
    reg [WIDTH-1:0] wr_data = 0;
    wire wr_ready;
    wire rd_valid;
    reg rd_ready = 0;
    wire [WIDTH-1:0] rd_data;

    always #(WR_PERIOD / 2) wr_clk = ~wr_clk;
    always #(RD_PERIOD / 2) rd_clk = ~rd_clk;

    // The FIFO with its read register serves the first third of the rounds,
    // the one that reads the memory directly the second third, and the one
    // that reads it directly with its valid in a flop the last third.
    localparam REGISTERED = 0;
    localparam DIRECT = 1;
    localparam VALID_FLOP = 2;

    integer mode = REGISTERED;
    wire direct = mode != REGISTERED;
    wire wr_ready_registered, wr_ready_direct, wr_ready_flop;
    wire rd_valid_registered, rd_valid_direct, rd_valid_flop;
    wire [WIDTH-1:0] rd_data_registered, rd_data_direct, rd_data_flop;

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid && mode == REGISTERED), .wr_ready(wr_ready_registered),
        .wr_data(wr_data), .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid_registered),
        .rd_ready(rd_ready && mode == REGISTERED), .rd_data(rd_data_registered)
    );

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .READ_REGISTER(0)) dut_direct (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid && mode == DIRECT), .wr_ready(wr_ready_direct),
        .wr_data(wr_data), .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid_direct),
        .rd_ready(rd_ready && mode == DIRECT), .rd_data(rd_data_direct)
    );

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .READ_REGISTER(0), .REGISTERED_VALID(1)) dut_flop (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid && mode == VALID_FLOP), .wr_ready(wr_ready_flop),
        .wr_data(wr_data), .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid_flop),
        .rd_ready(rd_ready && mode == VALID_FLOP), .rd_data(rd_data_flop)
    );

    // A copy of the registered FIFO with its low half in block RAM takes the
    // same inputs and must give the same outputs in every cycle.
    wire wr_ready_block;
    wire rd_valid_block;
    wire [WIDTH-1:0] rd_data_block;

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .BLOCK_WIDTH(WIDTH / 2)) dut_block (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid && mode == REGISTERED), .wr_ready(wr_ready_block),
        .wr_data(wr_data), .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid_block),
        .rd_ready(rd_ready && mode == REGISTERED), .rd_data(rd_data_block)
    );

    assign wr_ready = mode == VALID_FLOP ? wr_ready_flop : direct ? wr_ready_direct : wr_ready_registered;
    assign rd_valid = mode == VALID_FLOP ? rd_valid_flop : direct ? rd_valid_direct : rd_valid_registered;
    assign rd_data = mode == VALID_FLOP ? rd_data_flop : direct ? rd_data_direct : rd_data_registered;

    function [8*10-1:0] mode_name(input integer value);
        mode_name = value == VALID_FLOP ? "valid flop" : value == DIRECT ? "direct" : "registered";
    endfunction

    integer passed = 0;
    integer failed = 0;
    integer seed = SEED;

    task automatic check(input condition, input [8*128-1:0] what);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0t %0s", $time, what);
            end
        end
    endtask

    // Word format: serial 16, check 16
    function [15:0] scramble(input [15:0] tag);
        scramble = ~{tag[7:0], tag[15:8]} ^ 16'h3c5a;
    endfunction

    integer serial = 0;
    integer write_probability = 64;
    integer read_probability = 64;
    integer writes = 0;
    integer reads = 0;
    integer full_cycles = 0;
    integer flushed_words = 0;
    integer last_read = -1;
    realtime write_time [0:65535];
    realtime last_reset = -1.0e9;

    // Writer
    always @(posedge wr_clk) begin
        if (wr_rst)
            check(!wr_ready, "wr_ready high during wr_rst");
        if (wr_valid && wr_ready) begin
            write_time[serial] = $realtime;
            writes = writes + 1;
            serial = serial + 1;
        end
        if (wr_rst) begin
            wr_valid <= 1'b0;
        end else if (!wr_valid || wr_ready) begin
            if (($random(seed) & 127) < write_probability) begin
                wr_valid <= 1'b1;
                wr_data <= {serial[15:0], scramble(serial[15:0])};
            end else
                wr_valid <= 1'b0;
        end
        if (!wr_ready && wr_valid && !wr_rst)
            full_cycles = full_cycles + 1;
        check(wr_ready_block == wr_ready_registered, "block RAM copy differs in wr_ready");
    end

    // Reader
    // The valid flop must equal the valid that the plain direct read would
    // give from the third synchronizer stage, in every cycle of every mode.
    integer got;
    integer skipped;
    always @(posedge rd_clk) begin
        if (rd_rst)
            check(!rd_valid, "rd_valid high during rd_rst");
        check(rd_valid_flop == (!dut_flop.rd_busy && dut_flop.not_empty), "valid flop differs from its third stage");
        check(rd_valid_block == rd_valid_registered && (!rd_valid_block || rd_data_block === rd_data_registered),
              "block RAM copy differs in its read");
        if (rd_valid && rd_ready) begin
            got = rd_data[31:16];
            reads = reads + 1;
            check(rd_data[15:0] == scramble(rd_data[31:16]), "word corrupted");
            check(got > last_read, "word repeated or out of order");
            if (got < serial) begin
                check(!(write_time[got] < last_reset && $realtime > last_reset + WINDOW),
                      "stale word delivered after the flush");
            end
            if (got > last_read + 1) begin
                skipped = got - last_read - 1;
                flushed_words = flushed_words + skipped;
                check(write_time[got - 1] < last_reset + WINDOW, "word lost without a reset");
            end
            last_read = got;
        end
        rd_ready <= ($random(seed) & 127) < read_probability;
    end

    // Resets
    task reset_write_side(input integer cycles);
        begin
            @(negedge wr_clk);
            last_reset = $realtime;
            wr_rst = 1'b1;
            repeat (cycles) @(negedge wr_clk);
            wr_rst = 1'b0;
            wr_valid = 1'b1;
            wr_data = {serial[15:0], scramble(serial[15:0])};
        end
    endtask

    task reset_read_side(input integer cycles);
        begin
            @(negedge rd_clk);
            last_reset = $realtime;
            rd_rst = 1'b1;
            repeat (cycles) @(negedge rd_clk);
            rd_rst = 1'b0;
            rd_ready = 1'b1;
        end
    endtask

    // Late capture
    // A first synchronizer flop that took a change at an edge is set back to
    // its old value 1 ps later, so it takes the change one edge late, as it can
    // after metastability. No flop is held for two edges running. The flush
    // request and acknowledge and the chosen pointer bits are delayed this way
    // in both directions while a flush trial sets late_handshake or
    // late_pointer.
    reg                late_handshake = 0;
    reg [DEPTH_LOG2:0] late_pointer = 0;

`define LATE_CAPTURE(fifo, scope) \
    if (1) begin : scope \
        reg [DEPTH_LOG2:0] write_pointer_old, write_pointer_late = 0; \
        reg [DEPTH_LOG2:0] read_pointer_old, read_pointer_late = 0; \
        reg [1:0] write_flush_old, write_flush_late = 0; \
        reg [1:0] read_flush_old, read_flush_late = 0; \
        always @(posedge rd_clk) begin \
            write_pointer_old = fifo.wr_gray_sync1; \
            write_flush_old = {fifo.wr_acknowledge_sync[0], fifo.wr_request_sync[0]}; \
            #0.001; \
            write_pointer_late = (fifo.wr_gray_sync1 ^ write_pointer_old) & late_pointer & ~write_pointer_late; \
            write_flush_late = ({fifo.wr_acknowledge_sync[0], fifo.wr_request_sync[0]} ^ write_flush_old) \
                               & {2{late_handshake}} & ~write_flush_late; \
            fifo.wr_gray_sync1 = fifo.wr_gray_sync1 ^ write_pointer_late; \
            fifo.wr_request_sync[0] = fifo.wr_request_sync[0] ^ write_flush_late[0]; \
            fifo.wr_acknowledge_sync[0] = fifo.wr_acknowledge_sync[0] ^ write_flush_late[1]; \
        end \
        always @(posedge wr_clk) begin \
            read_pointer_old = fifo.rd_gray_sync1; \
            read_flush_old = {fifo.rd_acknowledge_sync[0], fifo.rd_request_sync[0]}; \
            #0.001; \
            read_pointer_late = (fifo.rd_gray_sync1 ^ read_pointer_old) & late_pointer & ~read_pointer_late; \
            read_flush_late = ({fifo.rd_acknowledge_sync[0], fifo.rd_request_sync[0]} ^ read_flush_old) \
                              & {2{late_handshake}} & ~read_flush_late; \
            fifo.rd_gray_sync1 = fifo.rd_gray_sync1 ^ read_pointer_late; \
            fifo.rd_request_sync[0] = fifo.rd_request_sync[0] ^ read_flush_late[0]; \
            fifo.rd_acknowledge_sync[0] = fifo.rd_acknowledge_sync[0] ^ read_flush_late[1]; \
        end \
    end

    `LATE_CAPTURE(dut, late_registered)
    `LATE_CAPTURE(dut_block, late_block)
    `LATE_CAPTURE(dut_direct, late_direct)
    `LATE_CAPTURE(dut_flop, late_flop)
`undef LATE_CAPTURE

    // A lone word written into the empty FIFO passes two synchronizer flops
    // and is taken on the next read edge, or one edge later with the read
    // register or the valid flop, with the reader always ready.
    realtime lone_delay;
    integer lone_serial;

    task lone_word;
        begin
            @(negedge wr_clk);
            write_probability = 128;
            @(posedge wr_clk);
            #0.1;
            write_probability = 0;
            lone_serial = serial;
            wait (last_read == lone_serial);
            lone_delay = $realtime - write_time[lone_serial];
            $display("lone word read %0.2f ns after its write, %0s read", lone_delay, mode_name(mode));
            check(lone_delay > (mode == DIRECT ? 2 : 3) * RD_PERIOD && lone_delay <= (mode == DIRECT ? 3 : 4) * RD_PERIOD + 0.01,
                  "lone word read in the wrong read cycle");
        end
    endtask

    // Flush trials
    // Each trial brings both pointers to a chosen value with the FIFO empty and
    // then resets one side alone with the late capture on. A write reset finds
    // the FIFO caught up, so no word may be offered until the first write after
    // it. A read reset finds it full, so the write side has no room until the
    // flush has reached it, and every word it accepts after the reset must
    // arrive once and in order.
    reg            trial_active = 0;
    reg            trial_early;
    reg            trial_stale;
    reg            trial_disorder;
    integer        trial_first;
    integer        trial_next;
    reg [8*48-1:0] trial_name;

    always @(posedge rd_clk)
        if (trial_active && rd_valid) begin
            if (serial == trial_first)
                trial_early = 1'b1;
            if (rd_data[31:16] < trial_first)
                trial_stale = 1'b1;
            else if (rd_ready) begin
                if (rd_data[31:16] != trial_next)
                    trial_disorder = 1'b1;
                trial_next = rd_data[31:16] + 1;
            end
        end

    task automatic trial_check(input condition, input [8*56-1:0] what);
        reg [8*128-1:0] text;
        begin
            $sformat(text, "%0s read, %0s: %0s", mode_name(mode), trial_name, what);
            check(condition, text);
        end
    endtask

    task drain;
        integer cycles;
        begin
            write_probability = 0;
            read_probability = 128;
            for (cycles = 0; cycles < 2000 && (wr_valid || last_read != serial - 1); cycles = cycles + 1)
                @(posedge rd_clk);
            repeat (8) @(posedge rd_clk);
            repeat (8) @(posedge wr_clk);
        end
    endtask

    task write_words(input integer count);
        integer final_serial;
        integer cycles;
        begin
            final_serial = serial + count - 1;
            @(posedge wr_clk);
            #0.1;
            write_probability = 128;
            for (cycles = 0; cycles < 4000 && !(wr_valid && serial == final_serial); cycles = cycles + 1) begin
                @(posedge wr_clk);
                #0.1;
            end
            write_probability = 0;
        end
    endtask

    // ahead holds the pointer bits that may arrive ahead of the flush
    // handshake, and zero makes the whole pointer arrive behind it.
    task flush_trial(input write_side, input integer position, input [DEPTH_LOG2:0] ahead);
        begin
            if (ahead == 0)
                $sformat(trial_name, "%0s reset at %0d, pointer behind", write_side ? "write" : "read", position);
            else if (&ahead)
                $sformat(trial_name, "%0s reset at %0d, pointer ahead", write_side ? "write" : "read", position);
            else
                $sformat(trial_name, "%0s reset at %0d, pointer bits %b ahead", write_side ? "write" : "read",
                         position, ahead);

            // Both pointers at position
            drain;
            fork
                begin @(negedge wr_clk); wr_rst = 1'b1; repeat (3) @(negedge wr_clk); wr_rst = 1'b0; end
                begin @(negedge rd_clk); rd_rst = 1'b1; repeat (3) @(negedge rd_clk); rd_rst = 1'b0; end
            join
            write_words(32 + position);
            drain;

            // Full FIFO for a read reset
            if (!write_side) begin
                read_probability = 0;
                repeat (2) @(posedge rd_clk);
                write_probability = 128;
                repeat (64) @(posedge wr_clk);
                #0.1;
                trial_check(wr_valid && !wr_ready, "FIFO not full before the read reset");
            end

            // One side reset alone
            trial_early = 1'b0;
            trial_stale = 1'b0;
            trial_disorder = 1'b0;
            late_handshake = ahead != 0;
            late_pointer = ahead != 0 ? ~ahead : {(DEPTH_LOG2 + 1){1'b1}};
            fork
                if (write_side) reset_write_side(3); else reset_read_side(3);
                begin
                    wait (wr_rst || rd_rst);
                    trial_first = serial;
                    trial_next = serial;
                    trial_active = 1'b1;
                end
            join
            write_probability = 128;
            read_probability = 128;
            repeat (300) @(posedge wr_clk);
            late_handshake = 1'b0;
            late_pointer = 0;
            drain;
            trial_active = 1'b0;

            trial_check(!trial_early, "word offered before the first write after the reset");
            trial_check(!trial_stale, "word written before the reset offered after it");
            trial_check(!trial_disorder && trial_next == serial, "word accepted after the reset lost or repeated");
            trial_check(trial_next - trial_first >= 32, "fewer than 32 words after the flush");
        end
    endtask

    task flush_trials;
        begin
            flush_trial(1, 21, 5'b11111);
            flush_trial(1, 21, 5'b01010);
            flush_trial(1, 6, 5'b00001);
            flush_trial(1, 21, 5'b00000);
            flush_trial(0, 21, 5'b11111);
            flush_trial(0, 21, 5'b01010);
            flush_trial(0, 21, 5'b00000);
        end
    endtask

    integer round;
    integer third;
    initial begin
        repeat (5) @(negedge wr_clk);
        fork
            begin @(negedge wr_clk); wr_rst = 1'b0; end
            begin @(negedge rd_clk); rd_rst = 1'b0; end
        join

        for (third = 0; third < 3; third = third + 1) begin
            full_cycles = 0;
            flushed_words = 0;
            for (round = 0; round < 80; round = round + 1) begin
                write_probability = 8 + ($random(seed) & 127) % 120;
                read_probability = 8 + ($random(seed) & 127) % 120;
                repeat (150 + ($random(seed) & 255)) @(posedge wr_clk);
                case (round % 4)
                    0: reset_write_side(2 + (round % 5));
                    1: reset_read_side(2 + (round % 3));
                    2: fork reset_write_side(3); reset_read_side(2); join
                    3: ;
                endcase
            end

            write_probability = 0;
            read_probability = 128;
            repeat (200) @(posedge rd_clk);
            check(last_read == serial - 1, "last word written was not delivered");
            check(full_cycles > 100, "FIFO never filled");
            check(flushed_words > 0, "no reset found words to flush");
            $display("%0s read: writes %0d reads %0d flushed %0d full cycles %0d", mode_name(mode),
                     writes, reads, flushed_words, full_cycles);
            lone_word;
            flush_trials;

            // Every FIFO is empty here, so the next one takes over cleanly.
            @(negedge wr_clk);
            mode = mode + 1;
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
