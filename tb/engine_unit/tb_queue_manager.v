// Queue manager on chip: filters against exact counts, scans oldest first, chip capacity, ECC
`timescale 1ns/1ps

module tb_queue_manager;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    reg          insert_valid = 1'b0;
    wire         insert_ready;
    reg  [127:0] insert_header = 0;
    reg          lookup_valid = 1'b0;
    wire         lookup_ready;
    reg  [1:0]   lookup_filter = 0;
    reg  [9:0]   lookup_index = 0;
    wire         lookup_zero;
    wire         filter_unsafe;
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
    wire         spill_request_valid, spill_request_write, spill_request_epoch;
    wire [14:0]  spill_request_index;
    wire [143:0] spill_request_data;

    tm_queue_manager dut (
        .clk(clk), .rst(rst),
        .insert_valid(insert_valid), .insert_ready(insert_ready), .insert_header(insert_header),
        .lookup_valid(lookup_valid), .lookup_ready(lookup_ready), .lookup_filter(lookup_filter),
        .lookup_index(lookup_index), .lookup_zero(lookup_zero), .filter_unsafe(filter_unsafe),
        .scan_valid(scan_valid), .scan_ready(scan_ready), .scan_key(scan_key),
        .scan_any_source(scan_any_source), .scan_any_tag(scan_any_tag),
        .scan_done(scan_done), .scan_hit(scan_hit), .scan_sequence(scan_sequence),
        .scan_corrected(scan_corrected),
        .lost_valid(lost_valid), .lost_ready(1'b1), .lost_sequence(lost_sequence),
        .count(count), .full(full), .ecc_single(ecc_single), .ecc_double(ecc_double),
        .spill_request_valid(spill_request_valid), .spill_request_ready(1'b1),
        .spill_request_write(spill_request_write), .spill_request_index(spill_request_index),
        .spill_request_epoch(spill_request_epoch), .spill_request_data(spill_request_data),
        .spill_response_valid(1'b0), .spill_response_index(15'd0), .spill_response_epoch(1'b0),
        .spill_response_data(144'd0)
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

    task tick;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    // Reference list of stored headers, oldest first
    reg [127:0] model [0:2047];
    integer model_count = 0;
    integer seed = 11;

    task model_remove(input integer position);
        integer k;
        begin
            for (k = position; k < model_count - 1; k = k + 1)
                model[k] = model[k + 1];
            model_count = model_count - 1;
        end
    endtask

    // Hash of a probe key, from the same function as the design
    reg  [15:0] probe_context;
    reg  [23:0] probe_source;
    reg  [31:0] probe_tag;
    wire [9:0]  probe_full, probe_source_index, probe_tag_index, probe_context_index;
    tm_filter_hash probe (
        .context_id(probe_context), .source(probe_source), .tag(probe_tag),
        .index_full(probe_full), .index_source(probe_source_index),
        .index_tag(probe_tag_index), .index_context(probe_context_index)
    );

    function [9:0] pick_index(input [1:0] filter);
        begin
            case (filter)
                2'd0: pick_index = probe_full;
                2'd1: pick_index = probe_source_index;
                2'd2: pick_index = probe_tag_index;
                default: pick_index = probe_context_index;
            endcase
        end
    endfunction

    // Exact count of stored headers whose counter is the probe's counter
    integer expected_count;
    task count_colliding(input [1:0] filter, input [9:0] index);
        integer k;
        reg [15:0] c; reg [23:0] s; reg [31:0] t;
        begin
            c = probe_context; s = probe_source; t = probe_tag;
            expected_count = 0;
            for (k = 0; k < model_count; k = k + 1) begin
                probe_context = model[k][127:112];
                probe_source = model[k][111:88];
                probe_tag = model[k][87:56];
                #0.01;
                if (pick_index(filter) == index)
                    expected_count = expected_count + 1;
            end
            probe_context = c; probe_source = s; probe_tag = t;
            #0.01;
        end
    endtask

    function [127:0] header(input [15:0] context_id, input [23:0] source, input [31:0] tag, input [23:0] number);
        header = {context_id, source, tag, number, 32'hdead_0000 | number[15:0]};
    endfunction

    task insert(input [127:0] value);
        begin
            insert_valid <= 1'b1;
            insert_header <= value;
            #1;
            while (!insert_ready) tick;
            tick;
            insert_valid <= 1'b0;
            model[model_count] = value;
            model_count = model_count + 1;
        end
    endtask

    reg zero_seen;
    task lookup(input [1:0] filter, input [9:0] index);
        begin
            lookup_valid <= 1'b1;
            lookup_filter <= filter;
            lookup_index <= index;
            #1;
            while (!lookup_ready) tick;
            tick;
            lookup_valid <= 1'b0;
            tick;
            #0.5;
            zero_seen = lookup_zero;
        end
    endtask

    // Post probe: random key from the small key space, checked against the filter
    integer unsafe_seen;
    task probe_filters;
        integer f;
        begin
            for (f = 0; f < 4; f = f + 1) begin
                while (filter_unsafe) tick;
                lookup(f, pick_index(f));
                count_colliding(f, pick_index(f));
                check(zero_seen == (expected_count == 0), "filter count zero exactly when no header");
            end
        end
    endtask

    reg hit_seen;
    reg [23:0] sequence_seen;
    task scan(input [15:0] context_id, input [23:0] source, input [31:0] tag, input any_source, input any_tag);
        integer k, found;
        begin
            found = -1;
            for (k = 0; k < model_count && found < 0; k = k + 1)
                if (model[k][127:112] == context_id && (any_source || model[k][111:88] == source)
                    && (any_tag || model[k][87:56] == tag))
                    found = k;
            scan_valid <= 1'b1;
            scan_key <= {context_id, source, tag};
            scan_any_source <= any_source;
            scan_any_tag <= any_tag;
            #1;
            while (!scan_ready) tick;
            tick;
            scan_valid <= 1'b0;
            while (!scan_done) tick;
            hit_seen = scan_hit;
            sequence_seen = scan_sequence;
            check(hit_seen == (found >= 0), "scan finds a header exactly when one matches");
            if (found >= 0) begin
                check(sequence_seen == model[found][55:32], "scan takes the oldest matching header");
                model_remove(found);
            end
            tick;
        end
    endtask

    integer i, errors_single, errors_double, lost_count;
    reg [23:0] lost_last;
    reg [17:0] word;
    reg [14:0] free_word;
    reg [9:0]  free_address;
    reg [9:0]  corrected_slot;

    always @(posedge clk) begin
        if (ecc_single) errors_single = errors_single + 1;
        if (ecc_double) errors_double = errors_double + 1;
        if (lost_valid) begin
            lost_count = lost_count + 1;
            lost_last = lost_sequence;
        end
        if (dut.list.free_single)
            corrected_slot = dut.list.alloc_index;
    end

    initial begin
        errors_single = 0;
        errors_double = 0;
        lost_count = 0;
        repeat (4) tick;
        rst <= 1'b0;
        tick;
        check(filter_unsafe, "filters unsafe while clearing");
        repeat (1100) tick;
        check(!filter_unsafe, "filters cleared");
        check(!spill_request_valid, "spill request idle");

        // random traffic over a small key space
        for (i = 0; i < 300; i = i + 1) begin
            probe_context = 16'h0100 + ($random(seed) & 1);
            probe_source = $random(seed) & 3;
            probe_tag = $random(seed) & 3;
            #0.01;
            if (($random(seed) & 3) != 0 || model_count == 0)
                insert(header(probe_context, probe_source, probe_tag, i));
            else begin
                probe_filters;
                scan(probe_context, probe_source, probe_tag, $random(seed) & 1, $random(seed) & 1);
            end
        end
        tick;
        check(count == model_count, "count matches stored headers");

        // wildcard scans drain everything in arrival order
        while (model_count != 0)
            scan(model[0][127:112], 0, 0, 1'b1, 1'b1);
        check(count == 0, "empty after drain");
        probe_context = 16'h0100; probe_source = 0; probe_tag = 0;
        #0.01;
        probe_filters;

        // capacity
        for (i = 0; i < 1024; i = i + 1)
            insert(header(16'h0200, i, i, 24'h100000 + i));
        while (dut.insert_count != 0) tick;
        check(!full && count == 1022 && dut.list_count == 1024, "1,024 headers on chip, count saturated");
        check(!spill_request_valid, "nothing spilled with the chip just full");
        scan(16'h0200, 24'd500, 32'd500, 1'b0, 1'b0);
        check(dut.list_count == 1023, "room on chip after a hit");
        insert(header(16'h0200, 24'd5000, 32'd5000, 24'h200000));
        while (dut.insert_count != 0) tick;
        check(dut.list_count == 1024 && !spill_request_valid, "freed slot reused on chip");
        while (model_count != 0)
            scan(16'h0200, 0, 0, 1'b1, 1'b1);
        check(count == 0, "empty after capacity drain");

        // a single flipped bit is corrected, two lose the header with its sequence
        insert(header(16'h0300, 1, 1, 24'h000301));
        insert(header(16'h0300, 2, 2, 24'h000302));
        insert(header(16'h0300, 3, 3, 24'h000303));
        tick;
        word = dut.list.entries.slice[7].memory[dut.list.head];
        dut.list.entries.slice[7].memory[dut.list.head] = word ^ 18'h00010;
        word = dut.list.entries.slice[6].memory[dut.list.tail];
        dut.list.entries.slice[6].memory[dut.list.tail] = word ^ 18'h00300;
        errors_single = 0;
        errors_double = 0;
        scan(16'h0300, 1, 1, 1'b0, 1'b0);
        check(hit_seen && sequence_seen == 24'h000301, "hit on a corrected header");
        check(errors_single == 1, "one corrected error counted");
        model_remove(1);
        scan(16'h0300, 9, 9, 1'b0, 1'b0);
        check(lost_count == 1 && lost_last == 24'h000303, "lost header reported with its sequence");
        check(errors_double == 1, "one uncorrectable error counted");
        check(count == 1, "lost header removed");

        // a flipped bit in the free list is corrected and counted when its slot is taken
        check(!dut.list.use_fresh && dut.list.free_fifo.ram_count > 3, "slots come from the free list");
        free_address = dut.list.free_fifo.read_pointer;
        free_word = dut.list.free_fifo.ram.slice[0].memory[free_address];
        dut.list.free_fifo.ram.slice[0].memory[free_address] = free_word ^ 15'h0004;
        errors_single = 0;
        errors_double = 0;
        corrected_slot = ~free_word[9:0];
        for (i = 0; i < 6; i = i + 1)
            insert(header(16'h0400, i, i, 24'h000400 + i));
        while (dut.insert_count != 0) tick;
        repeat (4) tick;
        check(dut.list_count == 7 && count == 7, "headers stored on chip past a free-list error");
        check(corrected_slot == free_word[9:0], "free slot taken with its corrected number");
        check(errors_single == 1, "corrected free-list error counted once");
        check(errors_double == 0, "no uncorrectable error from the free list");
        for (i = 5; i >= 0; i = i - 1)
            scan(16'h0400, i, i, 1'b0, 1'b0);
        check(count == 1 && errors_single == 1 && errors_double == 0, "free-list headers returned, no error counted");

        $display("tb_queue_manager: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #50000000;
        $display("FAIL time-out");
        $display("tb_queue_manager: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
