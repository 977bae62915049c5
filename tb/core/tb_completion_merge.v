// Completion merge: order per engine, round-robin fairness, queue limits

`timescale 1ns / 1ps

module tb_completion_merge;

    `include "core_check.vh"

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg  [3:0]   completion_valid = 4'd0;
    wire [3:0]   completion_ready;
    reg  [255:0] completion = 256'd0;
    wire [63:0]  head;
    wire [4:0]   level;
    reg          pop = 1'b0;

    tm_completion_merge dut (
        .clk(clk), .rst(rst),
        .completion_valid(completion_valid), .completion_ready(completion_ready),
        .completion(completion),
        .head(head), .level(level), .pop(pop)
    );

    // Sources: engine in bits 59:58, running index in bits 31:8
    integer sent [0:3];
    integer received [0:3];
    integer waited [0:3];
    integer worst_wait = 0;
    integer protocol_errors = 0;
    integer order_errors = 0;
    integer offer_rate = 2;
    integer k;

    function [63:0] make_completion(input integer engine, input integer index);
        make_completion = {4'd1, engine[1:0], 2'd0, index[23:0] ^ 24'h00a5a5, index[23:0], 8'd0};
    endfunction

    initial begin
        for (k = 0; k < 4; k = k + 1) begin
            sent[k] = 0;
            received[k] = 0;
            waited[k] = 0;
        end
    end

    // Drive the four ports: once valid, hold until taken
    always @(posedge clk) begin : drive
        integer e;
        for (e = 0; e < 4; e = e + 1) begin
            if (completion_valid[e] && completion_ready[e]) begin
                sent[e] = sent[e] + 1;
                completion_valid[e] <= 1'b0;
                waited[e] = 0;
            end else if (completion_valid[e]) begin
                waited[e] = waited[e] + (completion_ready != 4'd0 ? 1 : 0);
                if (waited[e] > worst_wait) worst_wait = waited[e];
            end
        end
        if (!rst) begin
            if (completion_ready & ~completion_valid) protocol_errors = protocol_errors + 1;
            if (completion_ready != 4'd0 && (completion_ready & (completion_ready - 4'd1)) != 4'd0)
                protocol_errors = protocol_errors + 1;
            if (level == 5'd16 && completion_ready != 4'd0) protocol_errors = protocol_errors + 1;
        end
        for (e = 0; e < 4; e = e + 1) begin
            if (!(completion_valid[e] && !completion_ready[e]) && ($random % offer_rate == 0)) begin
                completion_valid[e] <= 1'b1;
                completion[e*64 +: 64] <= make_completion(e, sent[e]);
            end else if (!(completion_valid[e] && !completion_ready[e])) begin
                completion_valid[e] <= 1'b0;
            end
        end
    end

    // Sink: check per-engine order
    always @(posedge clk) begin : sink
        integer e;
        if (!rst && pop) begin
            e = head[59:58];
            if (head !== make_completion(e, received[e])) begin
                order_errors = order_errors + 1;
                $display("FAIL %0t: engine %0d completion %0d wrong", $time, e, received[e]);
            end
            received[e] = received[e] + 1;
        end
    end

    integer i;
    integer total;

    initial begin
        repeat (3) @(negedge clk);
        rst <= 1'b0;

        // Heavy offer, random drain
        offer_rate = 1;
        for (i = 0; i < 20000; i = i + 1) begin
            @(negedge clk);
            pop <= (level != 0) && ($random % 3 != 0);
        end
        offer_rate = 1000000;
        for (i = 0; i < 200; i = i + 1) begin
            @(negedge clk);
            pop <= (level != 0);
        end
        pop <= 1'b0;
        @(negedge clk);
        total = received[0] + received[1] + received[2] + received[3];
        check(total == sent[0] + sent[1] + sent[2] + sent[3], "every taken completion comes out once");
        check(received[0] > 2000 && received[1] > 2000 && received[2] > 2000 && received[3] > 2000,
              "all four engines served under load");
        check(order_errors == 0, "each engine's completions leave in its own order");
        check(protocol_errors == 0, "ready only to one valid port and never when full");
        check(worst_wait <= 3, "a waiting port is passed over at most three times");

        // Queue full stops the ports
        offer_rate = 1;
        repeat (40) @(negedge clk);
        check(level == 16 && completion_ready == 4'd0, "queue stops at 16 entries");

        // Reset in mid-traffic, then a completion in the first cycle after it
        rst <= 1'b1;
        @(negedge clk);
        check(completion_ready == 4'd0, "no ready during reset");
        offer_rate = 1000000;
        @(negedge clk);
        for (k = 0; k < 4; k = k + 1) begin
            sent[k] = 0;
            received[k] = 0;
        end
        completion_valid <= 4'b0100;
        completion[2*64 +: 64] <= make_completion(2, 0);
        rst <= 1'b0;
        #1;
        check(completion_ready == 4'b0100, "completion taken in the first cycle after reset");
        @(negedge clk);
        check(level == 1 && head == make_completion(2, 0), "queue holds only the new completion");
        pop <= 1'b1;
        @(negedge clk);
        pop <= 1'b0;
        check(level == 0 && order_errors == 0, "queue empty afterwards");

        finish_summary;
    end

    initial begin
        #5_000_000;
        $display("FAIL time-out");
        finish_summary;
    end

endmodule
