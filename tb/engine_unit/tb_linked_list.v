// Linked list store: order, removal, refill-style walks, capacity, ECC
`timescale 1ns/1ps

module tb_linked_list;

    localparam DATA_WIDTH = 98;
    localparam ADDR_WIDTH = 11;
    localparam DEPTH = 1 << ADDR_WIDTH;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    reg                   append_valid = 1'b0;
    wire                  append_ready;
    reg [DATA_WIDTH-1:0]  append_data = 0;
    reg [1:0]             append_flip = 2'b00;
    reg                   walk_start = 1'b0;
    reg                   walk_resume = 1'b0;
    reg [ADDR_WIDTH-1:0]  resume_cursor = 0;
    reg [ADDR_WIDTH:0]    resume_skip = 0;
    reg                   walk_enable = 1'b0;
    wire                  item_valid;
    reg                   item_ready = 1'b0;
    wire [ADDR_WIDTH-1:0] item_index;
    wire [DATA_WIDTH-1:0] item_data;
    wire                  item_single, item_double, item_last;
    wire [ADDR_WIDTH-1:0] item_next;
    wire                  item_pointer_single, item_pointer_double;
    wire                  walk_done;
    reg                   remove_valid = 1'b0;
    reg [ADDR_WIDTH-1:0]  remove_index = 0;
    reg                   remove_has_previous = 1'b0;
    reg [ADDR_WIDTH-1:0]  remove_previous = 0;
    reg [ADDR_WIDTH-1:0]  remove_next = 0;
    reg                   truncate_valid = 1'b0;
    reg [ADDR_WIDTH-1:0]  truncate_index = 0;
    reg [ADDR_WIDTH:0]    truncate_count = 0;
    wire [ADDR_WIDTH:0]   count;
    wire                  free_single, free_double, tail_held;

    tm_linked_list #(.DATA_WIDTH(DATA_WIDTH), .CHECK_WIDTH(8), .ADDR_WIDTH(ADDR_WIDTH)) dut (
        .clk(clk), .rst(rst),
        .append_valid(append_valid), .append_ready(append_ready), .append_data(append_data),
        .append_flip(append_flip),
        .walk_start(walk_start), .walk_resume(walk_resume), .resume_cursor(resume_cursor),
        .resume_skip(resume_skip), .walk_enable(walk_enable),
        .item_valid(item_valid), .item_ready(item_ready), .item_index(item_index),
        .item_data(item_data), .item_single(item_single), .item_double(item_double),
        .item_next(item_next), .item_last(item_last),
        .item_pointer_single(item_pointer_single), .item_pointer_double(item_pointer_double),
        .walk_done(walk_done),
        .remove_valid(remove_valid), .remove_index(remove_index),
        .remove_has_previous(remove_has_previous), .remove_previous(remove_previous),
        .remove_next(remove_next),
        .truncate_valid(truncate_valid), .truncate_index(truncate_index), .truncate_count(truncate_count),
        .count(count), .free_single(free_single), .free_double(free_double), .tail_held(tail_held)
    );

    // Inputs change and outputs are sampled 1 ns after the clock edge.
    task tick;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    integer passed = 0;
    integer failed = 0;

    // The list keeps two compares registered, checked in every cycle.
    integer flag_errors = 0;
    always @(posedge clk)
        if (!rst && (dut.not_full !== (dut.count != DEPTH) || dut.use_fresh !== (dut.fresh != DEPTH)))
            flag_errors = flag_errors + 1;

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

    // Reference list
    reg [DATA_WIDTH-1:0] model [0:DEPTH-1];
    integer model_count = 0;
    integer seed = 7;

    function [DATA_WIDTH-1:0] random_data(input integer salt);
        begin
            random_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
            random_data[15:0] = salt[15:0];
        end
    endfunction

    task model_remove(input integer position);
        integer k;
        begin
            for (k = position; k < model_count - 1; k = k + 1)
                model[k] = model[k + 1];
            model_count = model_count - 1;
        end
    endtask

    task append_one(input [DATA_WIDTH-1:0] data, input [1:0] flip);
        begin
            append_valid <= 1'b1;
            append_data <= data;
            append_flip <= flip;
            #1;
            while (!append_ready) tick;
            tick;
            append_valid <= 1'b0;
            append_flip <= 2'b00;
            model[model_count] = data;
            model_count = model_count + 1;
        end
    endtask

    task start_walk;
        begin
            walk_start <= 1'b1;
            tick;
            walk_start <= 1'b0;
            walk_enable <= 1'b1;
        end
    endtask

    // Walk the whole list. Items whose bit 16 is set are removed one cycle
    // after they are taken, as a search does, when remove_marked is set.
    integer position;
    integer walked;
    reg previous_valid;
    reg [ADDR_WIDTH-1:0] previous_index;
    reg mismatch;

    task walk_all(input remove_marked, input integer stall_percent);
        integer guard;
        reg take;
        reg [ADDR_WIDTH-1:0] index_taken, next_taken;
        reg last_taken;
        reg marked;
        begin
            start_walk;
            position = 0;
            walked = 0;
            mismatch = 1'b0;
            previous_valid = 1'b0;
            guard = 0;
            while (!(walk_done && !item_valid) && guard < 20000) begin
                take = item_valid && (($random(seed) & 127) >= stall_percent);
                item_ready <= take;
                if (take) begin
                    if (position >= model_count || item_data !== model[position])
                        mismatch = 1'b1;
                    if (item_last !== (position == model_count - 1))
                        mismatch = 1'b1;
                    walked = walked + 1;
                    index_taken = item_index;
                    next_taken = item_next;
                    last_taken = item_last;
                    marked = item_data[16];
                end
                tick;
                item_ready <= 1'b0;
                remove_valid <= 1'b0;
                if (take) begin
                    if (remove_marked && marked) begin
                        remove_valid <= 1'b1;
                        remove_index <= index_taken;
                        remove_has_previous <= previous_valid;
                        remove_previous <= previous_index;
                        remove_next <= next_taken;
                        model_remove(position);
                    end else begin
                        previous_valid = 1'b1;
                        previous_index = index_taken;
                        position = position + 1;
                    end
                end
                guard = guard + 1;
            end
            tick;
            remove_valid <= 1'b0;
            walk_enable <= 1'b0;
            tick;
        end
    endtask

    // Take items from the head as refill does, appending at the same time.
    task refill_with_appends(input integer appends);
        integer guard, appended, taken;
        reg take, fire;
        begin
            start_walk;
            appended = 0;
            taken = 0;
            mismatch = 1'b0;
            guard = 0;
            while ((appended < appends || model_count != 0) && guard < 20000) begin
                take = item_valid && ($random(seed) & 1);
                item_ready <= take;
                remove_valid <= take;
                remove_index <= item_index;
                remove_has_previous <= 1'b0;
                remove_next <= item_next;
                if (appended < appends && ($random(seed) & 1)) begin
                    append_valid <= 1'b1;
                    append_data <= random_data(appended);
                end else
                    append_valid <= 1'b0;
                #1;
                fire = append_valid && append_ready;
                if (take) begin
                    if (model_count == 0 || item_data !== model[0] || item_last !== (model_count == 1))
                        mismatch = 1'b1;
                end
                tick;
                if (take) begin
                    model_remove(0);
                    taken = taken + 1;
                end
                if (fire) begin
                    model[model_count] = append_data;
                    model_count = model_count + 1;
                    appended = appended + 1;
                end
                item_ready <= 1'b0;
                remove_valid <= 1'b0;
                append_valid <= 1'b0;
                guard = guard + 1;
            end
            tick;
            walk_enable <= 1'b0;
            walked = taken;
        end
    endtask

    // Walk the first entries from the head and stop, keeping the corrected
    // next pointer of the last entry taken.
    reg [ADDR_WIDTH-1:0] stop_next;

    task walk_part(input integer length, input integer stall_percent);
        integer guard;
        reg take;
        begin
            start_walk;
            position = 0;
            mismatch = 1'b0;
            guard = 0;
            while (position < length && guard < 20000) begin
                take = item_valid && (($random(seed) & 127) >= stall_percent);
                item_ready <= take;
                if (take) begin
                    if (position >= model_count || item_data !== model[position]
                        || item_last !== (position == model_count - 1))
                        mismatch = 1'b1;
                    stop_next = item_next;
                    position = position + 1;
                end
                tick;
                item_ready <= 1'b0;
                guard = guard + 1;
            end
            walk_enable <= 1'b0;
            tick;
        end
    endtask

    // Remove entries at the head, as refill does when they land
    task remove_head(input integer number);
        integer guard, removed;
        reg take;
        begin
            start_walk;
            removed = 0;
            guard = 0;
            while (removed < number && guard < 20000) begin
                take = item_valid && ($random(seed) & 1);
                item_ready <= take;
                remove_valid <= take;
                remove_index <= item_index;
                remove_has_previous <= 1'b0;
                remove_next <= item_next;
                if (take && item_data !== model[0])
                    mismatch = 1'b1;
                tick;
                if (take) begin
                    model_remove(0);
                    removed = removed + 1;
                end
                item_ready <= 1'b0;
                remove_valid <= 1'b0;
                guard = guard + 1;
            end
            walk_enable <= 1'b0;
            tick;
        end
    endtask

    // Resume behind the first skip entries and take the rest of the list,
    // appending while the walk is still well short of the tail so that every
    // append must be read.
    task resume_walk(input integer skip, input [ADDR_WIDTH-1:0] cursor, input integer appends,
                     input integer stall_percent);
        integer guard, appended;
        reg take, fire;
        begin
            walk_resume <= 1'b1;
            resume_skip <= skip;
            resume_cursor <= cursor;
            walk_start <= 1'b1;
            tick;
            walk_start <= 1'b0;
            walk_resume <= 1'b0;
            resume_skip <= 0;
            resume_cursor <= 0;
            walk_enable <= 1'b1;
            position = skip;
            walked = 0;
            appended = 0;
            mismatch = 1'b0;
            guard = 0;
            while (!(walk_done && !item_valid && appended == appends) && guard < 20000) begin
                take = item_valid && (($random(seed) & 127) >= stall_percent);
                item_ready <= take;
                if (take) begin
                    if (position >= model_count || item_data !== model[position]
                        || item_last !== (position == model_count - 1))
                        mismatch = 1'b1;
                    walked = walked + 1;
                    position = position + 1;
                end
                if (appended < appends && model_count - position > 8 && ($random(seed) & 1)) begin
                    append_valid <= 1'b1;
                    append_data <= random_data(900 + appended);
                end else
                    append_valid <= 1'b0;
                #1;
                fire = append_valid && append_ready;
                tick;
                if (fire) begin
                    model[model_count] = append_data;
                    model_count = model_count + 1;
                    appended = appended + 1;
                end
                item_ready <= 1'b0;
                append_valid <= 1'b0;
                guard = guard + 1;
            end
            tick;
            walk_enable <= 1'b0;
            tick;
        end
    endtask

    integer i, k, corrected_count, lost_count;
    reg [DATA_WIDTH-1:0] expected;
    reg [8:0] slice_word;
    reg [ADDR_WIDTH-1:0] free_address;

    // Free-list error pulses
    integer free_single_count = 0;
    integer free_double_count = 0;
    always @(posedge clk) begin
        if (free_single) free_single_count = free_single_count + 1;
        if (free_double) free_double_count = free_double_count + 1;
    end

    initial begin
        repeat (4) tick;
        rst <= 1'b0;
        tick;

        // order after appends
        for (i = 0; i < 60; i = i + 1)
            append_one(random_data(i), 2'b00);
        tick;
        check(count == 60, "count after 60 appends");
        walk_all(1'b0, 40);
        check(!mismatch, "walk order and data");
        check(walked == 60, "walk length");

        // removal in the middle, at the head and at the tail during a walk
        refill_with_appends(0);
        check(!mismatch && count == 0, "emptied by head removals");
        for (i = 0; i < 60; i = i + 1) begin
            expected = random_data(100 + i);
            expected[16] = (i % 3 == 0) || (i == 59);
            append_one(expected, 2'b00);
        end
        tick;
        check(count == 60, "count before removals");
        walk_all(1'b1, 30);
        check(!mismatch, "walk with removals");
        check(count == model_count, "count after removals");
        walk_all(1'b0, 0);
        check(!mismatch, "order after removals");
        check(walked == model_count, "length after removals");

        // refill-style walk with appends behind it
        refill_with_appends(200);
        check(!mismatch, "refill order with appends");
        check(count == 0, "empty after refill");
        check(model_count == 0, "model empty after refill");

        // resume behind the k-th entry
        for (i = 0; i < 40; i = i + 1)
            append_one(random_data(200 + i), 2'b00);
        tick;
        walk_part(13, 30);
        check(!mismatch, "walk up to a stop");
        resume_walk(13, stop_next, 0, 30);
        check(!mismatch && walked == 27, "resume behind entry 13 gives the rest");
        walk_part(1, 0);
        resume_walk(1, stop_next, 0, 0);
        check(!mismatch && walked == 39, "resume behind entry 1 gives the rest");
        walk_part(39, 0);
        resume_walk(39, stop_next, 0, 0);
        check(!mismatch && walked == 1, "resume behind entry 39 gives the tail");

        // a skip of zero starts at the head whatever the cursor
        walk_part(20, 0);
        resume_walk(0, stop_next, 0, 30);
        check(!mismatch && walked == 40, "resume with skip 0 walks from the head");

        // head removals between the stop and the resume
        walk_part(20, 20);
        remove_head(7);
        check(!mismatch && count == 33, "head removals after a stop");
        resume_walk(13, stop_next, 0, 20);
        check(!mismatch && walked == 20, "resume after head removals, skip reduced");
        walk_part(5, 0);
        remove_head(5);
        resume_walk(0, stop_next, 0, 0);
        check(!mismatch && walked == 28, "resume after every passed entry was removed");

        // appends during the resumed walk
        walk_part(10, 0);
        resume_walk(10, stop_next, 12, 40);
        check(!mismatch && walked == 30 && model_count == 40, "appends read by a resumed walk");
        walk_part(12, 0);
        remove_head(4);
        resume_walk(8, stop_next, 16, 40);
        check(!mismatch && walked == 44 && model_count == 52, "appends read after removals and a resume");
        walk_all(1'b0, 0);
        check(!mismatch && walked == 52 && count == 52, "list intact after resumed walks");
        refill_with_appends(0);
        check(!mismatch && count == 0, "emptied after resumed walks");

        // capacity and free-slot reuse
        for (i = 0; i < DEPTH; i = i + 1)
            append_one(random_data(i), 2'b00);
        tick;
        check(count == DEPTH, "full count");
        append_valid <= 1'b1;
        repeat (3) tick;
        check(!append_ready, "append refused when full");
        append_valid <= 1'b0;
        tick;

        // a slot freed at full can be taken in the next cycle
        start_walk;
        while (!item_valid) tick;
        item_ready <= 1'b1;
        remove_valid <= 1'b1;
        remove_index <= item_index;
        remove_has_previous <= 1'b0;
        remove_next <= item_next;
        tick;
        item_ready <= 1'b0;
        remove_valid <= 1'b0;
        model_remove(0);
        check(count == DEPTH - 1 && append_ready, "room at once after a removal at full");

        refill_with_appends(300);
        check(!mismatch, "reuse of freed slots");
        check(count == 0, "empty after reuse");

        // free-list errors, one corrected and one discarded with its slot
        free_address = (dut.free_fifo.read_pointer + 1) & (DEPTH - 1);
        slice_word = dut.free_fifo.ram.slice[0].memory[free_address];
        dut.free_fifo.ram.slice[0].memory[free_address] = slice_word ^ 9'h001;
        free_address = (dut.free_fifo.read_pointer + 3) & (DEPTH - 1);
        slice_word = dut.free_fifo.ram.slice[0].memory[free_address];
        dut.free_fifo.ram.slice[0].memory[free_address] = slice_word ^ 9'h003;
        free_single_count = 0;
        free_double_count = 0;
        for (i = 0; i < 8; i = i + 1)
            append_one(random_data(500 + i), 2'b00);
        tick;
        check(free_single_count == 1, "one corrected free slot");
        check(free_double_count == 1, "one discarded free slot");
        walk_all(1'b0, 0);
        check(!mismatch && walked == 8, "order across free-list errors");
        for (i = 8; i < DEPTH - 1; i = i + 1)
            append_one(random_data(500 + i), 2'b00);
        tick;
        check(count == DEPTH - 1 && !append_ready, "discarded slot stays out of use");
        walk_all(1'b0, 0);
        check(!mismatch && walked == DEPTH - 1, "no slot handed out twice");
        refill_with_appends(0);
        check(count == 0 && free_single_count == 1 && free_double_count == 1, "free-list errors counted once");

        // injected entry errors
        append_one(random_data(1), 2'b00);
        append_one(random_data(2), 2'b01);
        append_one(random_data(3), 2'b11);
        append_one(random_data(4), 2'b00);
        start_walk;
        corrected_count = 0;
        lost_count = 0;
        mismatch = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            while (!item_valid) tick;
            if (item_single) corrected_count = corrected_count + 1;
            if (item_double) lost_count = lost_count + 1;
            if (!item_double && item_data !== model[i]) mismatch = 1'b1;
            if (i == 1 && !item_single) mismatch = 1'b1;
            if (i == 2 && (!item_double || item_data[23:0] !== model[2][23:0])) mismatch = 1'b1;
            item_ready <= 1'b1;
            tick;
            item_ready <= 1'b0;
            tick;
        end
        walk_enable <= 1'b0;
        check(corrected_count == 1, "one corrected entry");
        check(lost_count == 1, "one uncorrectable entry");
        check(!mismatch, "corrected data and flags");

        // a flipped pointer bit is corrected and the walk stays in order
        refill_with_appends(0);
        for (i = 0; i < 4; i = i + 1)
            append_one(random_data(40 + i), 2'b00);
        slice_word = dut.pointers.slice[0].memory[dut.head];
        dut.pointers.slice[0].memory[dut.head] = slice_word ^ 9'h004;
        walk_all(1'b0, 0);
        check(!mismatch, "walk across a corrected pointer");
        check(walked == 4, "length across a corrected pointer");

        // two flipped pointer bits stop the walk at that entry
        slice_word = dut.pointers.slice[0].memory[dut.head];
        dut.pointers.slice[0].memory[dut.head] = slice_word ^ 9'h007;
        start_walk;
        while (!item_valid) tick;
        check(item_pointer_double, "uncorrectable pointer reported");
        item_ready <= 1'b1;
        tick;
        item_ready <= 1'b0;
        repeat (8) tick;
        check(!item_valid && walk_done, "walk stops at a lost pointer");
        walk_enable <= 1'b0;

        check(flag_errors == 0, "full and fresh flags follow their counters");
        $display("tb_linked_list: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL time-out");
        $display("tb_linked_list: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
