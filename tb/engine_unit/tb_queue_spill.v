// Queue manager at full size with an SRAM model behind its spill port
`timescale 1ns/1ps

module tb_queue_spill;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    reg          insert_valid = 1'b0;
    wire         insert_ready;
    reg  [127:0] insert_header = 0;
    reg          scan_valid = 1'b0;
    wire         scan_ready;
    reg  [71:0]  scan_key = 0;
    reg          scan_any_source = 1'b0;
    reg          scan_any_tag = 1'b0;
    wire         scan_done, scan_hit, scan_corrected;
    wire [23:0]  scan_sequence;
    wire         lost_valid;
    wire [23:0]  lost_sequence;
    wire [10:0]  count;
    wire         full;
    wire         ecc_single, ecc_double;
    wire         lookup_ready_unused, lookup_zero_unused, filter_unsafe;

    wire         spill_request_valid, spill_request_ready, spill_request_write, spill_request_epoch;
    wire [14:0]  spill_request_index;
    wire [143:0] spill_request_data;
    wire         spill_response_valid, spill_response_epoch;
    wire [14:0]  spill_response_index;
    wire [143:0] spill_response_data;

    reg          sram_reset = 1'b0;
    reg  [6:0]   stall_percent = 7'd20;

    tm_queue_manager dut (
        .clk(clk), .rst(rst),
        .insert_valid(insert_valid), .insert_ready(insert_ready), .insert_header(insert_header),
        .lookup_valid(1'b0), .lookup_ready(lookup_ready_unused), .lookup_filter(2'd0),
        .lookup_index(10'd0), .lookup_zero(lookup_zero_unused), .filter_unsafe(filter_unsafe),
        .scan_valid(scan_valid), .scan_ready(scan_ready), .scan_key(scan_key),
        .scan_any_source(scan_any_source), .scan_any_tag(scan_any_tag),
        .scan_done(scan_done), .scan_hit(scan_hit), .scan_sequence(scan_sequence),
        .scan_corrected(scan_corrected),
        .lost_valid(lost_valid), .lost_ready(1'b1), .lost_sequence(lost_sequence),
        .count(count), .full(full), .ecc_single(ecc_single), .ecc_double(ecc_double),
        .spill_request_valid(spill_request_valid), .spill_request_ready(spill_request_ready),
        .spill_request_write(spill_request_write), .spill_request_index(spill_request_index),
        .spill_request_epoch(spill_request_epoch), .spill_request_data(spill_request_data),
        .spill_response_valid(spill_response_valid), .spill_response_index(spill_response_index),
        .spill_response_epoch(spill_response_epoch), .spill_response_data(spill_response_data)
    );

    tb_spill_sram sram (
        .clk(clk), .rst(rst), .sram_reset(sram_reset), .stall_percent(stall_percent),
        .request_valid(spill_request_valid), .request_ready(spill_request_ready),
        .request_write(spill_request_write), .request_index(spill_request_index),
        .request_epoch(spill_request_epoch), .request_data(spill_request_data),
        .response_valid(spill_response_valid), .response_index(spill_response_index),
        .response_epoch(spill_response_epoch), .response_data(spill_response_data)
    );

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                if (failed < 40) begin
                    $display("FAIL %0s at %0t", name, $time);
                    $fflush;
                end
                // planted-fault runs may stop at the first failure, which can hang the rest
                if ($test$plusargs("first_failure")) begin
                    $display("tb_queue_spill: %0d passed, %0d failed", passed, failed);
                    $finish;
                end
            end
        end
    endtask

    task tick;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    // Reference: every stored header in arrival order, as a linked list of slots

    localparam SLOTS = 70000;
    reg [127:0] stored [0:SLOTS-1];
    integer     next_slot [0:SLOTS-1];
    integer     previous_slot [0:SLOTS-1];
    integer     first = -1;
    integer     last = -1;
    integer     slots_used = 0;
    integer     model_count = 0;

    task model_clear;
        begin
            first = -1;
            last = -1;
            slots_used = 0;
            model_count = 0;
        end
    endtask

    task model_add(input [127:0] value);
        begin
            stored[slots_used] = value;
            next_slot[slots_used] = -1;
            previous_slot[slots_used] = last;
            if (last >= 0)
                next_slot[last] = slots_used;
            else
                first = slots_used;
            last = slots_used;
            slots_used = slots_used + 1;
            model_count = model_count + 1;
        end
    endtask

    task model_remove(input integer slot);
        begin
            if (previous_slot[slot] >= 0)
                next_slot[previous_slot[slot]] = next_slot[slot];
            else
                first = next_slot[slot];
            if (next_slot[slot] >= 0)
                previous_slot[next_slot[slot]] = previous_slot[slot];
            else
                last = previous_slot[slot];
            model_count = model_count - 1;
        end
    endtask

    function integer model_find(input [71:0] key, input any_source, input any_tag);
        integer slot;
        begin
            model_find = -1;
            slot = first;
            while (slot >= 0 && model_find < 0) begin
                if (stored[slot][127:112] == key[71:56] && (any_source || stored[slot][111:88] == key[55:32])
                    && (any_tag || stored[slot][87:56] == key[31:0]))
                    model_find = slot;
                slot = next_slot[slot];
            end
        end
    endfunction

    // Stimulus

    integer sequence_number = 0;
    function [127:0] header(input [15:0] context_id, input [23:0] source, input [31:0] tag);
        begin
            header = {context_id, source, tag, sequence_number[23:0], 32'hd000_0000 | sequence_number};
            sequence_number = sequence_number + 1;
        end
    endfunction

    integer watchdog;

    task insert(input [127:0] value);
        begin
            insert_valid <= 1'b1;
            insert_header <= value;
            #1;
            watchdog = 0;
            while (!insert_ready && watchdog < 200000) begin
                tick;
                watchdog = watchdog + 1;
            end
            check(insert_ready, "insert taken");
            tick;
            insert_valid <= 1'b0;
            model_add(value);
        end
    endtask

    reg        hit_seen;
    reg [23:0] sequence_seen;
    integer    scan_cycles;
    integer    expected_slot;

    // A post's scan, checked against the oldest matching header of the reference
    task post(input [15:0] context_id, input [23:0] source, input [31:0] tag, input any_source, input any_tag);
        begin
            expected_slot = model_find({context_id, source, tag}, any_source, any_tag);
            scan_valid <= 1'b1;
            scan_key <= {context_id, source, tag};
            scan_any_source <= any_source;
            scan_any_tag <= any_tag;
            #1;
            watchdog = 0;
            while (!scan_ready && watchdog < 200000) begin
                tick;
                watchdog = watchdog + 1;
            end
            tick;
            scan_valid <= 1'b0;
            scan_cycles = 0;
            while (!scan_done && scan_cycles < 1000000) begin
                tick;
                scan_cycles = scan_cycles + 1;
            end
            check(scan_done, "scan ends");
            hit_seen = scan_hit;
            sequence_seen = scan_sequence;
            check(hit_seen == (expected_slot >= 0), "scan hits exactly when a stored header matches");
            if (expected_slot >= 0) begin
                check(sequence_seen == stored[expected_slot][55:32], "scan takes the oldest matching header");
                model_remove(expected_slot);
            end
        end
    endtask

    task settle(input integer cycles);
        integer k;
        begin
            for (k = 0; k < cycles; k = k + 1)
                tick;
        end
    endtask

    task wait_quiet;
        begin
            watchdog = 0;
            while ((dut.job != 0 || dut.insert_count != 0 || dut.log_valid || dut.compacting || dut.walk_start
                    || dut.start_head || dut.start_return || dut.start_compact) && watchdog < 2000000) begin
                tick;
                watchdog = watchdog + 1;
            end
            check(watchdog < 2000000, "queue manager settles");
        end
    endtask

    task restart_all;
        begin
            rst <= 1'b1;
            sram_reset <= 1'b0;
            settle(4);
            rst <= 1'b0;
            settle(1100);
            model_clear;
        end
    endtask

    // Stored headers in the list, the insert queue and the ring. The queue
    // manager keeps its own running total and two flags on it, which must
    // agree with these counters in every cycle.
    wire [15:0] stored_total = {5'd0, dut.list_count} + {14'd0, dut.insert_count} + {1'b0, dut.live};
    integer total_errors = 0;
    // The list walk and the ring answers share one decoder pair.
    integer decoder_errors = 0;
    // The sequencer chooses its jobs from registered ring flags. In an idle
    // cycle those from the job steps must equal the present state, and the
    // one-cycle-old ones must do so in the second idle cycle in a row.
    integer flag_errors = 0;
    wire [15:0] ring_used = dut.tail - dut.head;
    wire [15:0] ring_dead = ring_used - dut.live;
    wire [15:0] ring_limit = dut.compacting ? dut.move_write : dut.tail;

    always @(posedge clk) begin
        if (!rst && (dut.stored !== stored_total || dut.at_capacity !== (stored_total >= 16'd33792)
                     || dut.one_short !== (stored_total >= 16'd33791)))
            total_errors = total_errors + 1;
        if (!rst && dut.answer_valid && (dut.job == 5'd2 || dut.stall))
            decoder_errors = decoder_errors + 1;
        if (!rst && dut.job == 5'd0
            && (dut.head_at_tail !== (dut.head == dut.tail) || dut.ring_full !== (ring_used == 16'd32768)
                || dut.head_open !== (dut.head != ring_limit) || dut.chasing_tail !== (dut.tail - dut.move_read <= 16'd16)))
            flag_errors = flag_errors + 1;
        if (!rst && dut.job == 5'd0 && dut.was_idle
            && dut.compact_due !== (ring_dead > 16'd16384 || (ring_used == 16'd32768 && ring_dead != 16'd0)))
            flag_errors = flag_errors + 1;
    end

    task check_count(input [8*64-1:0] name);
        begin
            check(stored_total == model_count, name);
            check(total_errors == 0, "running total and full flags equal the counters");
            check(decoder_errors == 0, "no ring answer during a list walk or a stall");
            check(flag_errors == 0, "ring flags equal the ring state when idle");
            check(full == (model_count >= 33792), "full exactly at 33,792 headers");
            check(count == (model_count >= 33792 ? 1024 : model_count == 33791 ? 1023
                            : model_count >= 1022 ? 1022 : model_count), "count port saturates as specified");
        end
    endtask

    // Every header of the reference taken by wildcard posts, oldest first
    task drain(input [15:0] context_id);
        begin
            while (model_find({context_id, 56'd0}, 1'b1, 1'b1) >= 0)
                post(context_id, 0, 0, 1'b1, 1'b1);
            post(context_id, 0, 0, 1'b1, 1'b1);
        end
    endtask

    // Counters

    integer returns = 0;
    integer spills = 0;
    integer compactions = 0;
    integer moves = 0;
    integer singles = 0;
    integer doubles = 0;
    integer lost_count = 0;
    integer dead_after_compaction = -1;
    reg [23:0] lost_last;
    reg compacting_before = 1'b0;

    always @(posedge clk) begin
        if (dut.return_append)
            returns = returns + 1;
        if (dut.store_ring)
            spills = spills + 1;
        if (dut.compacting && !compacting_before)
            compactions = compactions + 1;
        if (!dut.compacting && compacting_before)
            dead_after_compaction = (dut.tail - dut.head) - dut.live;
        compacting_before = dut.compacting;
        if (dut.job == 17 && !dut.log_valid)
            moves = moves + 1;
        if (ecc_single)
            singles = singles + 1;
        if (ecc_double)
            doubles = doubles + 1;
        if (lost_valid) begin
            lost_count = lost_count + 1;
            lost_last = lost_sequence;
        end
    end

    // Ring bookkeeping against the deleted map after the queue manager settles
    integer position, live_seen;

    function map_bit(input integer where);
        integer word_number, bit_number;
        begin
            word_number = (where % 32768) / 32;
            bit_number = where % 32;
            if (bit_number < 18)
                map_bit = dut.map.words.slice[0].memory[word_number][bit_number];
            else
                map_bit = dut.map.words.slice[1].memory[word_number][bit_number - 18];
        end
    endfunction

    task check_ring(input [8*64-1:0] name);
        begin
            live_seen = 0;
            for (position = dut.head; position != dut.tail; position = (position + 1) % 65536)
                if (!map_bit(position))
                    live_seen = live_seen + 1;
            check(live_seen == dut.live, name);
        end
    endtask

    integer i, k, ended, writes_before, reads_before, restarts_before, cycles_before;
    reg [8*16-1:0] only;

    // +case=NAME runs one case alone, +full every case, and by default the
    // short ones run, because the 32,768 pairs take hours in Icarus
    function selected(input [8*16-1:0] name);
        if ($value$plusargs("case=%s", only))
            selected = only == name;
        else
            selected = $test$plusargs("full") || name == "basic" || name == "r6" || name == "r3";
    endfunction
    reg [127:0] value;
    reg [143:0] record;

    initial begin
        restart_all;
        check(!spill_request_valid, "spill port idle after reset");

        // Stored headers past the chip spill in order and come back as posts free room
        if (selected("basic")) begin
            for (i = 0; i < 1024 + 300; i = i + 1)
                insert(header(16'h0100, i % 7, i));
            wait_quiet;
            check(spills == 300, "headers past 1,024 spill");
            check(dut.list_count == 1024 && dut.live == 300, "1,024 on chip and 300 in the ring");
            check_count("stored count with 300 spilled");

            // the oldest spilled headers and a few deeper ones taken in the ring
            for (i = 1024; i < 1060; i = i + 1)
                post(16'h0100, i % 7, i, 1'b0, 1'b0);
            for (i = 1200; i < 1210; i = i + 1)
                post(16'h0100, i % 7, i, 1'b0, 1'b0);
            wait_quiet;
            check(dut.live == 254 && dut.tail - dut.head == 264, "deleted records at the ring head passed over");
            check_ring("live count agrees with the deleted map");
            for (i = 0; i < 200; i = i + 1)
                post(16'h0100, i % 5, 0, 1'b0, 1'b1);
            wait_quiet;
            check(returns > 0, "spilled headers return to the chip");
            check_count("stored count after posts");
            drain(16'h0100);
            check(model_count == 0 && stored_total == 0, "empty after drain");
            wait_quiet;
            check(dut.head == dut.tail, "ring empty after drain");
        end

        // R6: a post takes a spilled header whose delete never reaches the SRAM,
        // and a second post with the same key follows at once
        if (selected("r6")) begin
            restart_all;
            for (i = 0; i < 1024; i = i + 1)
                insert(header(16'h0200, 24'h0f0000 + i, 32'h7000_0000 + i));
            insert(header(16'h0201, 24'd5, 32'd9));
            insert(header(16'h0201, 24'd5, 32'd9));
            insert(header(16'h0201, 24'd5, 32'd9));
            wait_quiet;
            settle(200);
            writes_before = sram.writes;
            post(16'h0201, 24'd5, 32'd9, 1'b0, 1'b0);
            post(16'h0201, 24'd5, 32'd9, 1'b0, 1'b0);
            check(hit_seen, "second post with the same key takes the next spilled header");
            post(16'h0201, 24'd5, 32'd9, 1'b0, 1'b0);
            post(16'h0201, 24'd5, 32'd9, 1'b0, 1'b0);
            check(!hit_seen, "third spilled header taken once only");
            settle(200);
            check(sram.writes == writes_before, "a delete writes nothing to the SRAM");

            // R6: a header spills and is read back while its write group is open
            stall_percent = 0;
            writes_before = sram.writes;
            insert(header(16'h0202, 24'd1, 32'd1));
            settle(3);
            check(dut.log.tail != dut.log.issue && sram.writes == writes_before, "spilled write still in its group");
            post(16'h0202, 24'd1, 32'd1, 1'b0, 1'b0);
            check(hit_seen, "header read back before its group was flushed");
            check(scan_cycles < 1024 + 200, "read back without waiting for the flush");

            // R6: a lone spilled write leaves after the flush time
            writes_before = sram.writes;
            insert(header(16'h0203, 24'd2, 32'd2));
            settle(40);
            check(sram.writes == writes_before, "lone write held in its group");
            settle(60);
            check(sram.writes == writes_before + 1, "lone write flushed after 64 cycles");
            stall_percent = 20;

            // ECC: one flipped bit is corrected, two lose the header with its sequence
            insert(header(16'h0204, 24'd3, 32'd3));
            insert(header(16'h0204, 24'd4, 32'd4));
            wait_quiet;
            settle(200);
            record = sram.memory[(dut.tail - 2) % 32768];
            sram.memory[(dut.tail - 2) % 32768] = record ^ (144'd1 << 77);
            record = sram.memory[(dut.tail - 1) % 32768];
            sram.memory[(dut.tail - 1) % 32768] = record ^ (144'd3 << 20);
            singles = 0;
            doubles = 0;
            lost_count = 0;
            post(16'h0204, 24'd3, 32'd3, 1'b0, 1'b0);
            check(hit_seen && singles == 1, "spilled header with one flipped bit corrected");
            value = stored[last];
            model_remove(last);
            post(16'h0204, 24'd4, 32'd4, 1'b0, 1'b0);
            check(!hit_seen && lost_count == 1 && lost_last == value[55:32] && doubles == 1,
                  "spilled header with two flipped bits lost with its sequence");
            wait_quiet;
            check_count("stored count after the lost header");
            drain(16'h0200);
            drain(16'h0201);
            drain(16'h0202);
            drain(16'h0203);

            // two flipped bits in the third record of a return group: the two
            // before it join the list, it is lost, and the rest return later
            for (i = 0; i < 1024 + 12; i = i + 1)
                insert(header(16'h0205, i, i));
            wait_quiet;
            settle(200);
            record = sram.memory[(dut.head + 2) % 32768];
            sram.memory[(dut.head + 2) % 32768] = record ^ (144'd3 << 20);
            k = model_find({16'h0205, 24'd1026, 32'd1026}, 1'b0, 1'b0);
            value = stored[k];
            model_remove(k);
            doubles = 0;
            lost_count = 0;
            for (i = 0; i < 12; i = i + 1)
                post(16'h0205, i, i, 1'b0, 1'b0);
            wait_quiet;
            check(lost_count == 1 && lost_last == value[55:32] && doubles == 1,
                  "return group drops a lost record and reports its sequence");
            check_count("stored count after the lost return");
            drain(16'h0205);
            check(stored_total == 0, "empty after the R6 cases");
        end

        // R3: an SRAM reset alone while writes and a scan read are in flight,
        // and the first ready cycle after the restart must carry a request
        if (selected("r3")) begin
            restart_all;
            stall_percent = 20;
            for (i = 0; i < 1024; i = i + 1)
                insert(header(16'h0500, 24'h0e0000 + i, 32'h5000_0000 + i));
            wait_quiet;
            for (i = 0; i < 20; i = i + 1)
                insert(header(16'h0501, i, i));
            restarts_before = sram.restarts;
            doubles = 0;
            fork
                post(16'h0501, 24'd0, 32'd0, 1'b0, 1'b0);
                begin
                    watchdog = 0;
                    while (!(dut.job == 4 && dut.scan_outstanding != 0) && watchdog < 100000) begin
                        tick;
                        watchdog = watchdog + 1;
                    end
                    settle(4);
                    check(dut.log.stored != 0 && dut.scan_outstanding != 0, "requests in flight when the SRAM reset starts");
                    sram_reset <= 1'b1;
                    settle(40);
                    sram_reset <= 1'b0;
                end
            join
            check(hit_seen, "scan read across the SRAM reset completes");
            wait_quiet;
            check(sram.restarts == restarts_before + 1 && dut.log.epoch == 1'b1, "restart flips the epoch");
            check(sram.first_checked && sram.first_had_request, "request in the first ready cycle after the restart");
            for (i = 1; i < 20; i = i + 1)
                post(16'h0501, i, i, 1'b0, 1'b0);
            check(sram.failures == 0, "no request with a stale epoch");

            // the same with spill writes on the bus
            for (i = 0; i < 12; i = i + 1)
                insert(header(16'h0502, i, i));
            watchdog = 0;
            while (sram.queue_head == sram.queue_tail && watchdog < 100000) begin
                tick;
                watchdog = watchdog + 1;
            end
            sram_reset <= 1'b1;
            settle(40);
            sram_reset <= 1'b0;
            settle(20);
            wait_quiet;
            check(sram.restarts == restarts_before + 2, "second restart");
            for (i = 0; i < 12; i = i + 1)
                post(16'h0502, i, i, 1'b0, 1'b0);
            check(doubles == 0 && sram.failures == 0, "spilled writes issued again after the SRAM reset");
            drain(16'h0500);
            check(stored_total == 0, "empty after the R3 cases");
        end

        // Capacity: 1,024 on chip and 32,768 live in the ring is full
        if (selected("capacity")) begin
            restart_all;
            stall_percent = 10;
            for (i = 0; i < 1024 + 32768; i = i + 1)
                insert(header(16'h0600 + i[15:14], i, i));
            wait_quiet;
            check_count("stored count at capacity");
            check(full && dut.live == 32768, "full with 32,768 live records spilled");

            // a post that matches nothing walks the list and the whole ring
            post(16'h0604, 24'd1, 32'd1, 1'b0, 1'b0);
            $display("list and full ring scanned in %0d cycles", scan_cycles);
            check(scan_cycles < 1024 + 32768 * 3 + 512, "full ring scanned at one record per three cycles");

            // one header taken from the middle of the ring, then one more stored:
            // the ring is full of records, one of them deleted, and must compact
            post(16'h0601, 24'd20000, 32'd20000, 1'b0, 1'b0);
            check(hit_seen && !full, "room after one spilled header is taken");
            compactions = 0;
            moves = 0;
            insert(header(16'h0610, 24'd1, 32'd1));

            // the map between two steps of the move
            watchdog = 0;
            while (!(dut.compacting && dut.job == 0 && moves > 100) && watchdog < 1000000) begin
                tick;
                watchdog = watchdog + 1;
            end
            check_ring("live count agrees with the deleted map while records move");
            wait_quiet;
            check(compactions == 1 && moves > 12000, "full ring with one deleted record compacts");
            check(full && dut.live == 32768 && dut.tail - dut.head == 32768, "full again after the compaction");
            check_ring("live count agrees with the deleted map");

            // the oldest header taken on chip, then one more stored: the ring
            // is full of live records and the list has one place, so the
            // store needs a return of one record before the next post can scan
            post(16'h0600, 24'd0, 32'd0, 1'b0, 1'b0);
            check(hit_seen && !full, "room after the oldest header is taken on chip");
            insert(header(16'h0611, 24'd1, 32'd1));
            post(16'h0611, 24'd1, 32'd1, 1'b0, 1'b0);
            check(hit_seen, "header stored into a full ring found by the next post");
            drain(16'h0600);
            drain(16'h0601);
            drain(16'h0602);
            drain(16'h0603);
            drain(16'h0610);
            check(stored_total == 0 && !full, "empty after draining the capacity case");
        end

        // R7: 1,024 stale headers on chip, then 32,768 header and post pairs
        // that spill and are taken at once, then one more header
        if (selected("r7")) begin
            restart_all;
            stall_percent = 20;
            for (i = 0; i < 1024; i = i + 1)
                insert(header(16'h0700, 24'h0d0000 + i, 32'h6000_0000 + i));
            compactions = 0;
            spills = 0;
            for (i = 0; i < 32768; i = i + 1) begin
                insert(header(16'h0701, i, i));
                post(16'h0701, i, i, 1'b0, 1'b0);
            end
            insert(header(16'h0701, 24'd1, 32'd1));
            wait_quiet;
            check(spills == 32769, "every pair spilled");
            check(!full && stored_total == 1025 && dut.live == 1, "no overflow after 32,768 pairs");
            check(compactions == 0, "deleted records at the head need no compaction");
            check_count("stored count after the pairs");
            drain(16'h0701);
            drain(16'h0700);
        end

        // S5: one live record at the ring head and deleted records behind it.
        // A few records are left live among them, so that compaction moves
        // them while posts keep scanning.
        if (selected("s5")) begin
            restart_all;
            for (i = 0; i < 1024; i = i + 1)
                insert(header(16'h0800, 24'h0c0000 + i, 32'h4000_0000 + i));
            insert(header(16'h0803, 24'd3, 32'd3));
            compactions = 0;
            moves = 0;
            k = 0;
            ended = -1;
            for (i = 0; i < 32768; i = i + 1) begin
                if (i % 3000 == 2999) begin
                    insert(header(16'h0802, i, i));
                end else begin
                    insert(header(16'h0801, i, i));
                    post(16'h0801, i, i, 1'b0, 1'b0);
                end
                if (dut.compacting && moves > 0 && k == 0) begin
                    // a scan during the move takes the oldest straggler once
                    check(dut.move_write != dut.move_read, "posts scan while records move");
                    value = stored[model_find({16'h0802, 56'd0}, 1'b1, 1'b1)];
                    post(16'h0802, 0, 0, 1'b1, 1'b1);
                    check(hit_seen && sequence_seen == value[55:32], "scan during the move takes the oldest straggler");
                    post(16'h0802, value[111:88], value[87:56], 1'b0, 1'b0);
                    check(!hit_seen, "moved record seen once only");
                    post(16'h0802, 0, 32'hffff_ffff, 1'b0, 1'b0);
                    k = 1;
                end
                if (compactions != 0 && !dut.compacting && ended < 0)
                    ended = i;
            end
            insert(header(16'h0801, 24'd1, 32'd1));
            wait_quiet;
            check(k == 1, "a scan ran while records moved");
            check(ended >= 0, "compaction ends while pairs go on");
            check(compactions >= 1 && moves > 0, "deleted records behind a live head compact");
            check(!full && dut.live == model_count - 1024, "no overflow after the pairs");
            check(dead_after_compaction >= 0 && dead_after_compaction < 8, "ring dense after compaction");
            check_ring("live count agrees with the deleted map after compaction");
            check_count("stored count after compaction");
            post(16'h0803, 24'd3, 32'd3, 1'b0, 1'b0);
            check(hit_seen, "live head record kept through the compaction");
            drain(16'h0802);
            drain(16'h0801);
            drain(16'h0800);
            check(stored_total == 0, "empty after the S5 case");
        end

        $display("spill model: %0d writes, %0d reads, %0d restarts", sram.writes, sram.reads, sram.restarts);
        $display("tb_queue_spill: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
