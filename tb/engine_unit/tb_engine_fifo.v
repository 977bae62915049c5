// Block-RAM FIFO: order under random push and pop, pass-through latency, full
`timescale 1ns/1ps

module tb_engine_fifo;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    reg         in_valid = 1'b0;
    wire        in_ready;
    reg  [63:0] in_data = 0;
    wire        out_valid;
    reg         out_ready = 1'b0;
    wire [63:0] out_data;
    wire [9:0]  stored;
    wire        empty;

    tm_engine_fifo #(.WIDTH(64), .ADDR_WIDTH(9)) dut (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
        .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data),
        .stored(stored), .empty(empty)
    );

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*48-1:0] name);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    integer seed = 9;
    integer pushed = 0;
    integer popped = 0;
    integer cycle, push_percent, pop_percent, accepted_full, deepest;
    reg order_ok;
    reg empty_ok;
    reg ready_seen;

    initial begin
        repeat (3) @(posedge clk);
        #1;
        check(!in_ready, "not ready in reset");
        rst = 1'b0;
        @(posedge clk);
        #1;
        check(empty, "empty after reset");

        // one word into an empty FIFO is at the output on the next cycle
        in_valid = 1'b1;
        in_data = 64'd0;
        #1;
        ready_seen = in_ready;
        @(posedge clk);
        #1;
        in_valid = 1'b0;
        check(ready_seen && out_valid && out_data == 64'd0, "pass-through in one cycle");
        check(!empty, "not empty while the output holds a word");
        out_ready = 1'b1;
        @(posedge clk);
        #1;
        out_ready = 1'b0;
        check(empty, "empty once the word has left");
        pushed = 1;
        popped = 1;

        // random traffic in phases that fill and drain the FIFO
        order_ok = 1'b1;
        empty_ok = 1'b1;
        accepted_full = 0;
        deepest = 0;
        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            push_percent = (cycle / 2000) % 2 ? 30 : 90;
            pop_percent = (cycle / 2000) % 2 ? 90 : 20;
            in_valid = ($unsigned($random(seed)) % 100) < push_percent;
            in_data = pushed;
            out_ready = ($unsigned($random(seed)) % 100) < pop_percent;
            #1;
            if (empty !== (pushed == popped))
                empty_ok = 1'b0;
            if (out_valid && out_ready) begin
                if (out_data !== popped)
                    order_ok = 1'b0;
                popped = popped + 1;
            end
            if (in_valid && in_ready)
                pushed = pushed + 1;
            if (stored > deepest)
                deepest = stored;
            if (in_valid && in_ready && stored == 10'd512)
                accepted_full = accepted_full + 1;
            @(posedge clk);
            #1;
        end
        check(order_ok, "words leave in order");
        check(empty_ok, "empty exactly while no word is held");
        check(pushed - popped > 0 || pushed > 5000, "traffic moved");
        check(accepted_full == 0, "no push accepted when full");
        check(deepest == 512, "FIFO filled to 512 words");

        $display("tb_engine_fifo: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
