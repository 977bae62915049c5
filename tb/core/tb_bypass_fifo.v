// Input buffer FIFO: pass-through, order, rate, capacity and reset

`timescale 1ns / 1ps

module tb_bypass_fifo;

    `include "core_check.vh"

    localparam WIDTH = 144;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg              in_valid = 1'b0;
    wire             in_ready;
    reg  [WIDTH-1:0] in_data = 0;
    wire             out_valid;
    reg              out_ready = 1'b0;
    wire [WIDTH-1:0] out_data;
    wire [9:0]       level;
    wire             full;

    tm_bypass_fifo #(.WIDTH(WIDTH), .ADDR_BITS(9)) dut (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
        .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data),
        .level(level), .full(full)
    );

    // Scoreboard
    reg [WIDTH-1:0] expected [0:8191];
    integer head = 0;
    integer tail = 0;
    integer pushes = 0;
    integer pops = 0;
    integer order_errors = 0;
    reg [31:0] stamp = 0;

    function [WIDTH-1:0] make_word(input [31:0] n);
        make_word = {n, ~n, n ^ 32'h5a5a_1234, 16'hbeef, n[15:0] * 16'd7, n};
    endfunction

    always @(posedge clk) begin
        if (!rst && in_valid && in_ready) begin
            expected[tail % 8192] <= in_data;
            tail <= tail + 1;
            pushes <= pushes + 1;
        end
        if (!rst && out_valid && out_ready) begin
            if (out_data !== expected[head % 8192]) begin
                order_errors <= order_errors + 1;
                $display("FAIL %0t: word %0d out of order", $time, head);
            end
            head <= head + 1;
            pops <= pops + 1;
        end
    end

    task clear_scoreboard;
        begin
            head = 0;
            tail = 0;
        end
    endtask

    task push_one;
        begin
            in_valid <= 1'b1;
            in_data <= make_word(stamp);
            stamp = stamp + 1;
        end
    endtask

    integer i;
    integer cycles;
    integer accepted;
    integer start_pops;
    reg [WIDTH-1:0] word;

    initial begin
        repeat (3) @(negedge clk);
        rst <= 1'b0;

        // Pass-through when empty
        @(negedge clk);
        check(in_ready === 1'b1 && out_valid === 1'b0, "ready and empty after reset");
        word = make_word(32'hcafe);
        in_valid <= 1'b1;
        in_data <= word;
        @(negedge clk);
        in_valid <= 1'b0;
        check(out_valid === 1'b1 && out_data === word, "word valid one cycle after write into empty FIFO");
        check(level == 1, "level one after the pass-through write");
        out_ready <= 1'b1;
        @(negedge clk);
        out_ready <= 1'b0;
        check(out_valid === 1'b0 && level == 0, "empty after the pass-through word is taken");
        clear_scoreboard;

        // Random traffic
        for (i = 0; i < 20000; i = i + 1) begin
            if ($random % 3 != 0) push_one; else in_valid <= 1'b0;
            out_ready <= ($random % 4 != 0);
            @(negedge clk);
        end
        in_valid <= 1'b0;
        out_ready <= 1'b1;
        repeat (600) @(negedge clk);
        check(order_errors == 0, "random traffic leaves in order");
        check(pushes == pops && pushes > 10000, "random traffic: every word written is read");
        check(out_valid === 1'b0 && level == 0, "random traffic drains to empty");

        // One word per cycle from a backlog
        out_ready <= 1'b0;
        for (i = 0; i < 100; i = i + 1) begin
            push_one;
            @(negedge clk);
        end
        in_valid <= 1'b0;
        start_pops = pops;
        out_ready <= 1'b1;
        for (i = 0; i < 300; i = i + 1) begin
            push_one;
            @(negedge clk);
        end
        in_valid <= 1'b0;
        check(pops - start_pops == 300, "backlog drains at one word per cycle while writes go on");
        repeat (120) @(negedge clk);
        check(level == 0 && order_errors == 0, "backlog drained in order");

        // Capacity
        out_ready <= 1'b0;
        accepted = 0;
        for (i = 0; i < 600; i = i + 1) begin
            push_one;
            @(posedge clk);
            if (in_ready) accepted = accepted + 1;
            @(negedge clk);
        end
        in_valid <= 1'b0;
        check(accepted == 512, "exactly 512 words accepted while the output stalls");
        check(full === 1'b1 && level == 512 && in_ready === 1'b0, "full flag and level at 512");
        start_pops = pops;
        out_ready <= 1'b1;
        cycles = 0;
        while (out_valid && cycles < 1000) begin
            @(negedge clk);
            cycles = cycles + 1;
        end
        check(pops - start_pops == 512 && cycles == 512, "512 stored words leave on 512 cycles");
        check(order_errors == 0, "stored words leave in order");

        // Reset in mid-traffic
        out_ready <= 1'b0;
        for (i = 0; i < 40; i = i + 1) begin
            push_one;
            @(negedge clk);
        end
        in_valid <= 1'b0;
        rst <= 1'b1;
        @(negedge clk);
        check(in_ready === 1'b0 && out_valid === 1'b0, "no transfer offered during reset");
        @(negedge clk);
        rst <= 1'b0;
        clear_scoreboard;
        word = make_word(32'h1000_0001);
        in_valid <= 1'b1;
        in_data <= word;
        #1;
        check(in_ready === 1'b1, "ready in the first cycle after reset");
        @(negedge clk);
        in_valid <= 1'b0;
        check(out_valid === 1'b1 && out_data === word && level == 1, "first-cycle write after reset passes through alone");
        out_ready <= 1'b1;
        @(negedge clk);
        check(out_valid === 1'b0 && level == 0, "nothing from before the reset remains");
        check(order_errors == 0, "no order errors after reset");

        finish_summary;
    end

    initial begin
        #5_000_000;
        $display("FAIL time-out");
        finish_summary;
    end

endmodule
