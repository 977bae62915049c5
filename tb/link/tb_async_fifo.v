// Async FIFO testbench: the three read modes and the block RAM copy, random rates, resets of each side alone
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

    task automatic check(input condition, input [8*64-1:0] what);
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

            // Every FIFO is empty here, so the next one takes over cleanly.
            @(negedge wr_clk);
            mode = mode + 1;
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
