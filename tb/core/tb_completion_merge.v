// Completion merge: per-engine queues, registered ready, round-robin head with arriving completions, reset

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
    wire [6:0]   stored;
    wire         arriving;
    reg          pop = 1'b0;

    tm_completion_merge dut (
        .clk(clk), .rst(rst),
        .completion_valid(completion_valid), .completion_ready(completion_ready),
        .completion(completion),
        .head(head), .stored(stored), .arriving(arriving), .pop(pop)
    );

    localparam integer DEPTH = 16;
    localparam integer INDEX_LIMIT = 65536;
    localparam integer REPORT_LIMIT = 5;

    integer seed = 1;

    // Reference queues: engine in bits 63:62, per-engine index in bits 61:46
    reg [63:0] sent_data [0:4*INDEX_LIMIT-1];
    integer taken [0:3];
    integer popped [0:3];
    reg [1:0] last_popped;

    // Stimulus controls
    integer offer_percent [0:3];
    integer pop_percent = 0;
    integer late_percent = 50;
    reg     offer_all = 1'b0;

    reg [3:0] taken_last = 4'd0;
    reg [3:0] late_offer;
    reg       in_reset = 1'b1;
    reg       after_reset = 1'b0;

    // Samples taken just before the edge
    reg [3:0]  valid_sample;
    reg [3:0]  ready_sample;
    reg [3:0]  ready_early;
    reg        pop_sample;
    reg        rst_sample;
    reg [63:0] head_sample;
    reg [63:0] head_early;

    // Error counts, one per rule
    integer ready_errors = 0;
    integer ready_moved = 0;
    integer reset_ready_errors = 0;
    integer arriving_errors = 0;
    integer stored_errors = 0;
    integer head_moved = 0;
    integer order_errors = 0;
    integer once_errors = 0;
    integer round_robin_errors = 0;
    integer first_cycle_errors = 0;

    // Coverage of the random run
    integer cycles = 0;
    integer pops = 0;
    integer pops_all_busy = 0;
    integer pops_skipping = 0;
    integer full_with_others_taken = 0;
    integer four_taken = 0;
    integer full_and_popped = 0;
    integer late_raised_ready = 0;
    integer late_raised_blocked = 0;
    integer resets_in_traffic = 0;
    integer first_cycle_transfers = 0;
    integer peak_stored = 0;
    integer pops_from_port = 0;

    // Engines of the most recent pops, oldest first
    reg [1:0] pop_log [0:15];
    integer pop_log_count = 0;

    integer e;
    integer k;

    function integer held(input integer engine);
        held = taken[engine] - popped[engine];
    endfunction

    function integer held_total(input integer dummy);
        held_total = held(0) + held(1) + held(2) + held(3);
    endfunction

    function [1:0] round_robin(input [1:0] last);
        integer step;
        reg [1:0] candidate;
        reg found;
        begin
            round_robin = last + 2'd1;
            found = 1'b0;
            for (step = 1; step <= 4; step = step + 1) begin
                candidate = last + step[1:0];
                if (!found && (held(candidate) != 0 || taken_last[candidate])) begin
                    round_robin = candidate;
                    found = 1'b1;
                end
            end
        end
    endfunction

    function [3:0] expected_ready(input dummy);
        integer engine;
        begin
            for (engine = 0; engine < 4; engine = engine + 1)
                expected_ready[engine] = !rst && held(engine) < DEPTH;
        end
    endfunction

    // Segment rates: offers mostly light, pops mostly heavy, so queues both fill and run empty
    function integer rate(input for_pops);
        integer pick;
        begin
            pick = $unsigned($random(seed)) % 6;
            if (for_pops)
                rate = pick == 0 ? 0 : pick == 1 ? 30 : pick == 2 ? 60 : 100;
            else
                rate = pick == 0 ? 0 : pick == 1 ? 5 : pick == 2 ? 15 : pick == 3 ? 25 : pick == 4 ? 60 : 100;
        end
    endfunction

    function chance(input integer percent);
        chance = ($unsigned($random(seed)) % 100) < percent;
    endfunction

    task report(inout integer count, input [8*96-1:0] message);
        begin
            count = count + 1;
            if (count <= REPORT_LIMIT)
                $display("FAIL %0t: %0s", $time, message);
        end
    endtask

    task offer(input integer engine);
        reg [63:0] data;
        begin
            data = {$random(seed), $random(seed)};
            data[63:62] = engine[1:0];
            data[61:46] = taken[engine];
            sent_data[engine * INDEX_LIMIT + (taken[engine] % INDEX_LIMIT)] = data;
            completion[engine * 64 +: 64] = data;
            completion_valid[engine] = 1'b1;
        end
    endtask

    // One clock cycle: drive at the falling edge, check between edges, update the reference at the rising edge
    task cycle(input next_rst);
        reg [1:0] expected_engine;
        reg [1:0] engine;
        integer index;
        reg [3:0] full_before;
        begin
            @(negedge clk);
            rst = next_rst;

            // Offers
            late_offer = 4'd0;
            for (e = 0; e < 4; e = e + 1) begin
                if (taken_last[e])
                    completion_valid[e] = 1'b0;
                if (!completion_valid[e] && (offer_all || chance(offer_percent[e]))) begin
                    if (chance(late_percent))
                        late_offer[e] = 1'b1;
                    else
                        offer(e);
                end
            end

            // Outputs against the reference. A completion offered now may be
            // popped at once from its port.
            #1;
            pop = (stored != 7'd0 || (completion_valid & completion_ready) != 4'd0) && chance(pop_percent);
            ready_early = completion_ready;
            head_early = head;
            if (rst && completion_ready !== 4'd0)
                report(reset_ready_errors, "ready while reset is asserted");
            else if (completion_ready !== expected_ready(0))
                report(ready_errors, "ready differs from queue space");
            if (stored !== held_total(0))
                report(stored_errors, "stored differs from the reference count");
            if (arriving !== |(completion_valid & completion_ready))
                report(arriving_errors, "arriving differs from valid and ready");

            // Valid raised between edges
            #1;
            for (e = 0; e < 4; e = e + 1) begin
                if (late_offer[e]) begin
                    offer(e);
                    if (ready_early[e])
                        late_raised_ready = late_raised_ready + 1;
                    else
                        late_raised_blocked = late_raised_blocked + 1;
                end
            end

            #1;
            if (completion_ready !== ready_early)
                report(ready_moved, "ready moved between edges");
            if (arriving !== |(completion_valid & completion_ready))
                report(arriving_errors, "arriving differs from valid and ready after a late offer");
            // A late offer may be picked in front of the queues
            if (held_total(0) != 0 && late_offer == 4'd0 && head !== head_early)
                report(head_moved, "head moved between edges");

            #1;
            valid_sample = completion_valid;
            ready_sample = completion_ready;
            pop_sample = pop;
            rst_sample = rst;
            head_sample = head;
            for (e = 0; e < 4; e = e + 1)
                full_before[e] = held(e) >= DEPTH;

            @(posedge clk);
            cycles = cycles + 1;
            taken_last = valid_sample & ready_sample;

            if (rst_sample) begin
                for (e = 0; e < 4; e = e + 1) begin
                    if (taken_last[e])
                        taken[e] = taken[e] + 1;
                    popped[e] = taken[e];
                end
                last_popped = 2'd3;
                if (!in_reset)
                    resets_in_traffic = resets_in_traffic + 1;
                in_reset = 1'b1;
                after_reset = 1'b1;
            end else begin
                // Takes, then the pop, which may take a completion taken at this edge
                for (e = 0; e < 4; e = e + 1)
                    if (taken_last[e])
                        taken[e] = taken[e] + 1;

                if (pop_sample) begin
                    pops = pops + 1;
                    expected_engine = round_robin(last_popped);
                    if (held(0) != 0 && held(1) != 0 && held(2) != 0 && held(3) != 0)
                        pops_all_busy = pops_all_busy + 1;
                    if (expected_engine != last_popped + 2'd1)
                        pops_skipping = pops_skipping + 1;
                    if (full_before[expected_engine])
                        full_and_popped = full_and_popped + 1;
                    engine = head_sample[63:62];
                    if (^head_sample === 1'bx) begin
                        report(once_errors, "head unknown at a pop");
                        engine = expected_engine;
                    end else if (engine !== expected_engine) begin
                        report(round_robin_errors, "pop served the wrong engine");
                    end
                    if (held(engine) == 0) begin
                        report(once_errors, "pop of a completion that was never taken");
                    end else begin
                        if (held(engine) == 1 && taken_last[engine])
                            pops_from_port = pops_from_port + 1;
                        index = engine * INDEX_LIMIT + (popped[engine] % INDEX_LIMIT);
                        if (head_sample !== sent_data[index])
                            report(order_errors, "head is not the engine's oldest completion");
                        popped[engine] = popped[engine] + 1;
                    end
                    last_popped = engine;
                    pop_log[pop_log_count % 16] = engine;
                    pop_log_count = pop_log_count + 1;
                end

                if (taken_last == 4'b1111)
                    four_taken = four_taken + 1;
                if (full_before != 4'd0 && (taken_last & ~full_before) != 4'd0)
                    full_with_others_taken = full_with_others_taken + 1;
                if (after_reset) begin
                    if (valid_sample != 4'd0)
                        first_cycle_transfers = first_cycle_transfers + 1;
                    if ((valid_sample & ~ready_sample) != 4'd0)
                        report(first_cycle_errors, "offer not taken in the first cycle after reset");
                end
                after_reset = 1'b0;
                in_reset = 1'b0;
            end
            if (held_total(0) > peak_stored)
                peak_stored = held_total(0);
            #1;
        end
    endtask

    task run(input integer count);
        integer n;
        for (n = 0; n < count; n = n + 1)
            cycle(1'b0);
    endtask

    task set_offers(input integer p0, input integer p1, input integer p2, input integer p3);
        begin
            offer_percent[0] = p0;
            offer_percent[1] = p1;
            offer_percent[2] = p2;
            offer_percent[3] = p3;
        end
    endtask

    // Reset for a number of edges, then offer on every idle port in the first cycle after it
    task reset_pulse(input integer edges);
        integer n;
        begin
            for (n = 0; n < edges; n = n + 1)
                cycle(1'b1);
            offer_all = 1'b1;
            cycle(1'b0);
            offer_all = 1'b0;
        end
    endtask

    // Stop offering and pop until the queues and the ports are empty
    task drain;
        integer n;
        begin
            set_offers(0, 0, 0, 0);
            pop_percent = 100;
            for (n = 0; n < 200 && (held_total(0) != 0 || completion_valid != 4'd0); n = n + 1)
                cycle(1'b0);
            pop_percent = 0;
        end
    endtask

    // Engines of the last count pops, one hex digit each, oldest first
    function [31:0] recent_pops(input integer count);
        integer n;
        begin
            recent_pops = 32'd0;
            for (n = 0; n < count; n = n + 1)
                recent_pops = {recent_pops[27:0], 2'b00, pop_log[(pop_log_count - count + n) % 16]};
        end
    endfunction

    task pops_only(input integer count);
        integer n;
        begin
            set_offers(0, 0, 0, 0);
            pop_percent = 100;
            for (n = 0; n < count; n = n + 1)
                cycle(1'b0);
            pop_percent = 0;
        end
    endtask

    integer taken_before;
    integer segment;
    integer length;
    integer total_taken;
    integer total_popped;
    reg [3:0] ready_after;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (k = 0; k < 4; k = k + 1) begin
            taken[k] = 0;
            popped[k] = 0;
            offer_percent[k] = 0;
        end
        last_popped = 2'd3;

        // Reset with offers held on engines 0 and 1, then all four taken at the first edge
        late_percent = 0;
        cycle(1'b1);
        offer(0);
        offer(1);
        cycle(1'b1);
        cycle(1'b1);
        check(completion_ready == 4'd0 && arriving == 1'b0, "no ready and no arriving while reset is asserted");
        late_percent = 50;
        offer_all = 1'b1;
        cycle(1'b0);
        offer_all = 1'b0;
        check(taken_last == 4'b1111, "all four offers taken at the first edge after reset");
        check(stored == 7'd4, "stored counts four after the first edge");
        check(head[63:62] == 2'd0, "engine 0 is served first after reset");

        // Round-robin with every queue busy
        late_percent = 0;
        set_offers(100, 100, 100, 100);
        run(3);
        set_offers(0, 0, 0, 0);
        run(1);
        check(stored == 7'd16, "four completions held per engine");
        pops_only(8);
        check(recent_pops(8) == 32'h01230123, "pops rotate 0, 1, 2, 3 with every queue busy");
        pops_only(8);
        check(stored == 7'd0 && recent_pops(8) == 32'h01230123, "rotation continues and the queues drain");

        // Round-robin with empty queues passed over
        set_offers(0, 100, 0, 0);
        run(3);
        set_offers(0, 0, 0, 100);
        run(1);
        set_offers(0, 0, 0, 0);
        run(1);
        pops_only(4);
        check(recent_pops(4) == 32'h00001311, "pops pass over empty queues (1, 3, 1, 1)");
        set_offers(100, 0, 100, 0);
        run(1);
        set_offers(0, 0, 0, 0);
        run(1);
        pops_only(2);
        check(recent_pops(2) == 32'h00000020, "pops after engine 1 take 2 and then 0");

        // Limit of 16 on one engine, the others unaffected
        taken_before = taken[2];
        set_offers(0, 0, 100, 0);
        run(24);
        check(taken[2] - taken_before == 16 && stored == 7'd16, "engine 2 takes exactly 16 completions");
        check(completion_ready == 4'b1011 && completion_valid[2], "engine 2 alone is held off while full");
        taken_before = taken[0] + taken[1] + taken[3];
        set_offers(100, 100, 100, 100);
        run(1);
        check(taken_last == 4'b1011, "other engines are taken beside the full one");
        run(20);
        check(stored == 7'd64 && completion_ready == 4'd0, "every queue stops at 16 entries");
        check(taken[0] + taken[1] + taken[3] - taken_before == 48, "other engines take 16 each");
        pops_only(1);
        ready_after = completion_ready;
        check(recent_pops(1) == 32'd1 && ready_after == 4'b0010, "a pop frees space in its own engine at that edge");
        run(1);
        check(taken_last == 4'b0010, "the freed place is refilled in the next cycle");
        drain;
        check(stored == 7'd0 && held_total(0) == 0, "queues empty after the limit test");

        // Reset with full queues and pops in flight
        set_offers(100, 100, 100, 100);
        run(20);
        pop_percent = 100;
        reset_pulse(2);
        pop_percent = 0;
        check(taken_last == 4'b1111, "offers taken in the first cycle after a reset");
        check(stored == 7'd3 && head[63:62] == 2'd1,
              "only the first cycle's completions are held after reset, engine 0's popped from its port");
        drain;

        // A completion offered to empty queues is popped in the cycle it is taken
        set_offers(0, 0, 0, 0);
        run(2);
        taken_before = pops_from_port;
        offer(2);
        pop_percent = 100;
        run(1);
        pop_percent = 0;
        check(taken_last == 4'b0100 && stored == 7'd0 && pops_from_port == taken_before + 1,
              "a completion taken with every queue empty leaves at once and is not held");
        drain;

        // Random traffic with random pops and resets
        late_percent = 50;
        segment = 0;
        while (cycles < 20000 + 200) begin
            set_offers(rate(0), rate(0), rate(0), rate(0));
            pop_percent = rate(1);
            length = 20 + $unsigned($random(seed)) % 600;
            if (segment % 4 == 3) begin
                run(length / 2);
                reset_pulse(1 + $unsigned($random(seed)) % 3);
                run(length / 2);
            end else begin
                run(length);
            end
            segment = segment + 1;
        end
        drain;

        // Results
        total_taken = taken[0] + taken[1] + taken[2] + taken[3];
        total_popped = popped[0] + popped[1] + popped[2] + popped[3];
        $display("%0d cycles, %0d completions taken, %0d popped, %0d resets, peak stored %0d",
                 cycles, total_taken, pops, resets_in_traffic, peak_stored);
        $display("pops with all queues busy %0d, passing over an empty queue %0d, from a full queue %0d",
                 pops_all_busy, pops_skipping, full_and_popped);
        $display("edges with four takes %0d, with a full queue beside a take %0d", four_taken, full_with_others_taken);
        $display("late offers with ready high %0d, low %0d, first-cycle transfers %0d, pops from the port %0d",
                 late_raised_ready, late_raised_blocked, first_cycle_transfers, pops_from_port);
        check(ready_errors == 0, "ready equals space in the engine's own queue");
        check(ready_moved == 0, "ready changes only at clock edges");
        check(reset_ready_errors == 0, "ready low while reset is asserted");
        check(arriving_errors == 0, "arriving equals any valid with ready");
        check(stored_errors == 0, "stored equals the completions held");
        check(head_moved == 0, "head changes only at clock edges");
        check(round_robin_errors == 0, "pops follow the round-robin order");
        check(order_errors == 0, "each engine's completions leave in its own order");
        check(once_errors == 0, "no pop returns a completion that was not taken");
        check(first_cycle_errors == 0, "offers taken in the first cycle after every reset");
        check(stored == 7'd0 && held_total(0) == 0 && completion_valid == 4'd0, "everything drains at the end");
        check(total_popped == total_taken, "every completion taken comes out once");

        check(cycles >= 20000 && pops > 10000, "long random run completed");
        check(pops_all_busy > 100 && pops_skipping > 100, "pops seen with all queues busy and with empty queues");
        check(full_with_others_taken > 100 && full_and_popped > 10, "full queues seen beside other takes and pops");
        check(four_taken >= 20 && peak_stored == 64, "four takes at one edge and all queues full seen");
        check(late_raised_ready > 100 && late_raised_blocked > 100, "valid raised between edges with ready high and low");
        check(pops_from_port > 100, "completions popped in the cycle they were taken");
        check(resets_in_traffic >= 5 && first_cycle_transfers >= 5, "resets in traffic with offers in the first cycle");

        finish_summary;
    end

    initial begin
        #5_000_000;
        $display("FAIL time-out");
        finish_summary;
    end

endmodule
